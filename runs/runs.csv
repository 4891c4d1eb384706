run,stage reached,setup WNS ns,setup TNS ns,hold WNS ns,tracks over the routing reserve,DRC count,cell area um2,timed by
place,placement,0.427,0.000,,,,1657284,flow at placement with ideal clocks
route1,GDS,0.784,0.000,0.045,68,0,,sign-off slack and electrical
full1,sign-off,0.784,0.000,0.062,68,0,1769950,whole sign-off
tree02,GDS,1.034,0.000,0.097,836,0,1764404,flow on extracted wires
full2,sign-off,0.933,0.000,0.080,17,0,1804822,whole sign-off
full3,routed ECO and finish (sign-off ended early),1.246,0.000,0.095,5,0,1884853,flow on extracted wires
full4,sign-off,1.279,0.000,0.083,5,0,1884900,whole sign-off
release,sign-off,1.135,0.000,0.083,,0,1859354,whole sign-off (SIGNOFF PASS)
main1,sign-off (electrical failed: slew at 5 pins),0.584,0.000,0.042,,0,1914740,whole sign-off of the fixed RTL
release1.0,sign-off with the release bars,0.583,0.000,0.042,,0,1914811,whole sign-off (SIGNOFF PASS)
record2a,sign-off (electrical failed: load at 1 pin),0.729,0.000,0.069,,0,1890055,whole sign-off of the BIST result fix
record2,sign-off,0.914,0.000,0.069,,0,1890079,whole sign-off after the ECO load margin (SIGNOFF PASS)
drc_extra5,extra DRC rules on the record2 layout,,,,,0,,kit DRC with extra rules (PASS)
record3,sign-off,1.218,0.000,0.044,,0,1874714,whole sign-off with release 1.0's pins (SIGNOFF PASS)
release1.1,sign-off with the release bars,1.218,0.000,0.044,,0,1874714,whole sign-off (SIGNOFF PASS)
stream3,power and IR of the stream window on the release 1.1 layout,,,,,,,sign-off power and ir
drc_extra6,extra DRC rules on the release 1.1 layout,,,,,0,,kit DRC with extra rules (PASS)
eco-layout1,TAP ECO on release 1.1's routed database with the first RTL patch,-4.841,,0.047,,0,,sign-off slack and electrical (trst_n recovery and tdo at the falling edge missed)
eco-layout3,TAP ECO with the update stages released at a rising edge,1.218,0.000,0.044,,0,1873805,sign-off slack and electrical (PASS)
eco-record1,TAP ECO whole sign-off with --record,1.218,0.000,0.044,,0,1873805,whole sign-off (FAIL: the node result into the TAP unlisted in shift mode)
eco-crossings1,TAP ECO crossings with the shift-mode entry,,,,,,,sign-off crossings (PASS)
release1.2-base,sign-off with the release bars of release 1.1's layout in the release clone,1.218,0.000,0.044,,0,1874714,whole sign-off (SIGNOFF PASS)
release1.2-eco,sign-off with the release bars of the TAP ECO,1.218,0.000,0.044,,0,1873805,whole sign-off (SIGNOFF PASS)
speed1,GDS at 140 MHz with the capture nodes sized after the tree,0.107,0.000,0.069,,0,,sign-off slack and electrical (PASS); own skew check 0.700 ns (FAIL)
speed2,GDS at 140 MHz with the chains sized again on the routed tree,0.055,0.000,0.077,,0,1893018,flow on extracted wires; own skew check 0.581 ns (PASS)
speed3,GDS at 140 MHz with a 0.38 ns offset,-0.004,,0.189,,,,flow on extracted wires (setup missed; dropped)
stream140,power and IR of the stream window at 140 MHz on the speed2 layout,,,,,,,sign-off power and ir (PASS)
record140,sign-off at 140 MHz with --record on the speed2 layout,0.061,0.000,0.076,,0,1893018,"whole sign-off (FAIL: crossings, 3 TAP entries missing; crossings alone passed after they were listed)"
record115,sign-off at 115 MHz with --record on the speed2 layout,,,,,,,whole sign-off (ended by the kernel for memory after crossings)
record115b,sign-off at 115 MHz with --record on the speed2 layout,1.614,0.000,0.076,,0,1893018,whole sign-off (SIGNOFF PASS)
release2.0-140,sign-off at 140 MHz with the release bars in the release clone,0.061,0.000,0.076,,0,1893018,whole sign-off (SIGNOFF PASS)
release2.0-115,sign-off at 115 MHz with the release bars in the release clone,1.614,0.000,0.076,,0,1893018,whole sign-off (SIGNOFF PASS)
drc_extra9,extra DRC rules on the release layout beside the release run,,,,,,,kit DRC with extra rules (ended by the kernel for memory after 2093 s; no result)
drc_extra10,extra DRC rules on the release layout alone in the release clone,,,,,,,kit DRC with extra rules (failed: the extra deck had not ended at the 180-minute time-out; 11111 s; no rule result)
drc_extra11,extra DRC rules on the release layout alone in the release clone with patience 5,,,,,,,kit DRC with extra rules (started 09:40 UTC 2026-12-25; ended with the machine before it reported; no result)
close1,GDS with rows landing with their last byte and release 2.0's flow,0.030,0.000,0.010,,0,,flow on extracted wires; own skew check 0.998 ns (FAIL); sign-off hold -0.074 ns at the fast corner
close2,GDS with capture nodes kept within 250 um,0.025,0.000,0.104,,0,,flow on extracted wires; own skew check 0.615 ns (FAIL)
close3,GDS with chains sized to 0.02 ns and an allowance of 0.02 ns,0.033,0.000,0.077,,0,,flow on extracted wires; own skew check 0.601 ns (FAIL)
close4,GDS with chains sized to 0.02 ns and an allowance of 0.03 ns,0.025,0.000,0.104,,0,,flow on extracted wires; the same layout as close2
close5,GDS with the macros 0.02 ns ahead and an allowance of 0.02 ns,0.042,0.000,0.073,,0,,flow on extracted wires; own skew check 0.601 ns (FAIL)
close6,GDS with the macros 0.02 ns ahead and an allowance of 0.03 ns,0.039,0.000,0.080,,0,,flow on extracted wires; own skew check 0.575 ns; sign-off recovery -0.068 ns (FAIL)
close6b,close6 with a capture offset of 0.39 ns,0.031,0.000,0.078,,0,,flow on extracted wires; own skew check 0.590 ns (not taken)
close7,close6 with the reset rebuffer chains taken out in the routed ECO,0.039,0.000,0.080,,0,1901772,flow on extracted wires; own skew check 0.574 ns; sign-off slack and electrical at 140 MHz (PASS)
drc_extra12,extra DRC rules on the close1 layout,,,,,,,kit DRC with extra rules (stopped when the layout changed; no result)
drc_extra13,extra DRC rules on the close6 layout,,,,,,,kit DRC with extra rules (stopped when the layout changed; no result)
drc_extra14,extra DRC rules on the release 2.1 layout beside the release run,,,,,,,kit DRC with extra rules (extra deck ended by the kernel for memory after 2036 s; no rule result)
release2.1-run1,sign-off at 140 MHz with the release bars at 7391a64,0.043,0.000,0.077,,0,1901800,"whole sign-off (FAIL: faults, two fault patches did not run; record, excepted endpoints 39020 against 38836)"
release2.1-run2,own checks at 9cb75aa on the release 2.1 layout,,,,,,,own checks (PASS); both sign-offs refused --release with --record
record21,record of the exceptions check at both grades,,,,,,,signoff --record --only exceptions (excepted endpoints 39020)
release2.1-140,sign-off at 140 MHz with the release bars,0.043,0.000,0.077,,0,1901772,whole sign-off (SIGNOFF PASS)
release2.1-115,sign-off at 115 MHz with the release bars,1.596,0.000,0.077,,0,1901772,whole sign-off (SIGNOFF PASS)
drc_extra15,extra DRC rules on the release 2.1 layout,,,,,,,kit DRC with extra rules (stopped after 35 minutes for the release runs' memory; no result)
r22a,GDS of the mended RTL at 36c8ed0 with release 2.1's flow,0.072,0.000,0.029,,0,1898621,flow on extracted wires; own skew check 0.560 ns
r22a-slack,sign-off slack clocks and electrical at 140 MHz on r22a,0.086,0.000,0.091,,0,,sign-off slack clocks electrical (PASS)
record22,record of the exceptions check at both grades on r22a,,,,,,,signoff --record --only exceptions (excepted endpoints 39048)
drc_extra16,extra DRC rules on the r22a layout beside the release runs,,,,,,,kit DRC with extra rules (extra deck ended by the kernel for memory after 2695 s; no rule result)
release2.2-own,own checks at 4f0f806 on the release 2.2 layout,,,,,,,own checks (PASS)
release2.2-140,sign-off at 140 MHz with the release bars,0.086,0.000,0.091,,0,1898621,whole sign-off (SIGNOFF PASS)
release2.2-115,sign-off at 115 MHz with the release bars,1.481,0.000,0.091,,0,1898621,whole sign-off (SIGNOFF PASS)
stream22,power and IR of the stream window at 140 MHz on the release 2.2 layout,,,,,,,sign-off power and ir (PASS; 84.8 mW; 0.46% on VDD)
ci22,dry run of .ci/run in a clean clone of 1961ce8 with no home folder,,,,,,,make ci (PASS in 21 minutes)
drc_extra17,extra DRC rules on the release 2.2 layout,,,,,,,kit DRC with extra rules (stopped unfinished after 3 h 20 min of the extra deck; no result)
ci23,dry run of .ci/run in a clean clone of 555aea3 with no home folder,,,,,,,make ci (PASS in 21 minutes)
drc_extra18,extra DRC rules on the release 2.2 layout alone with -j 4,,,,,0,,kit DRC with extra rules (PASS; 862 rules; 6793 s)
replays23,timed replays of release 2.2's netlist with seeds 2 and 3,,,,,,,make timed-replays (PASS; eight lines equal to seed 1's)
ci24,dry run of .ci/run in a clean clone of db3af26 with no home folder,,,,,,,make ci (PASS in 18 minutes)
