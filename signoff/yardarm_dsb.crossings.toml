# Clock and reset domain crossings

# Core and ring reset release
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func", "bist"]
reason = "Each reset asserts asynchronously and reaches only the two-flop release synchronizer of its own clock (u_core_reset, u_ring_reset), whose second stage resets the logic behind it. Test mode is low in these modes, so the bypass mux in dsb_reset_sync selects that stage."

# Core and ring resets in test mode
[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "In test mode dsb_reset_sync passes rst_n and ring_rst_n straight to their registers, so the tester drives them like any other scan input and holds them high while shifting. The release synchronizers are held in reset meanwhile, and leaving test mode resets the core and the ring node through them."

# TAP reset
[[crossing]]
scheme = "other"
from = ["trst_n"]
reason = "trst_n clears the TAP registers directly and asserts at any time. It is released with tms high, and in Test-Logic-Reset with tms high the next state of every TAP register equals its reset value, so a release close to a tck edge cannot move the controller. The two synchronizers that trst_n also clears take foreign inputs by design."

# TAP to ring node handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_tap.ring_request_q", "u_ring.tap_ack_q"]
reason = "Four-phase request and acknowledge between the TAP and the ring node. Each is one register bit into a dsb_sync two-flop synchronizer (u_ring.u_tap_sync, u_tap.u_ring_sync) and changes only after the other side's synchronized answer."

# Ring node to core handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.loop_request_q", "u_ring.u_core_side.ack_q"]
reason = "Four-phase request and acknowledge of the transfer loop. Each is one register bit into a dsb_sync two-flop synchronizer (u_ring.u_core_side.u_request_sync, u_ring.u_loop_sync) and changes only after the other side's synchronized answer."

# BIST request and status
[[crossing]]
scheme = "synchroniser"
from = ["u_tap.mbist_request_q", "u_mbist.done_q", "u_mbist.bist_active_q"]
reason = "The MBIST request is a TAP register bit into u_mbist.u_request_sync. Done and BIST-active are clk register bits into separate stages of u_tap.u_mbist_sync. BIST-active is only reported in Capture-DR, so its order against done is not relied on."

# TAP command into the ring node
[[crossing]]
scheme = "qualified"
from = ["u_tap.ring_write_q", "u_tap.ring_address_q", "u_tap.ring_wdata_q"]
reason = "The TAP loads the command in the tck edge that raises ring_request_q and holds it until it has seen the acknowledge. The command registers have no reset, so trst_n drops the request but leaves the command that the node may still take in the next two ring_clk edges. The node acts on it only on tap_go, which follows from the synchronized request, and a frame access in that cycle switches access_address and write_data to the frame's own fields. data_q[7:0] takes read_value only in a read frame addressed to this node, when access_address is the frame's own."

# Ring node result into the TAP in test mode
[[crossing]]
scheme = "other"
from = ["u_ring.tap_rdata_q", "u_ring.tap_error_q"]
modes = ["shift"]
reason = "In test mode the node's registers hold scan data, so the TAP takes no acknowledge from the node and the RING data register reads an undefined result, as the interface states. The select that qualifies the result outside test mode is then held."

# Ring node result into the TAP
[[crossing]]
scheme = "qualified"
from = ["u_ring.tap_rdata_q", "u_ring.tap_error_q"]
reason = "The node loads the result in the ring_clk edge that raises tap_ack_q and changes it only on the next tap_go, which needs a new request. The TAP reads it only in Capture-DR and only while the access is done, which ring_request_q decides from the synchronized acknowledge, and it raises the next request only after an Update-DR has cleared done. Capture-DR loads 0 in place of the result while done is 0."

# Node and core resets into the TAP's synchronizers
[[crossing]]
scheme = "other"
from = ["u_ring_reset.stage2_q", "u_core_reset.stage2_q"]
reason = "The node's and the core's resets clear the TAP's acknowledge and BIST status synchronizers, so that an acknowledge or done that the reset dropped is never seen later however long tck stops. Each synchronizer's input is the dropped signal, which is low from the assertion until after the release, so a release close to a tck edge loads 0 into a register that already holds 0. The assertion reaches nothing but the two stages of each synchronizer."

# Ring configuration into the core
[[crossing]]
scheme = "qualified"
from = ["u_ring.snap_enable_q", "u_ring.snap_idle_limit_q"]
reason = "The node loads the snapshot in the ring_clk edge that raises loop_request_q and changes it only at the next rise, which waits until the core has dropped its acknowledge. The snapshot registers have no reset, so ring_rst_n drops the request but leaves the values that the core may still take in the next two clk edges. The core side takes it once, in the first clk edge with the synchronized request high and ack_q low."

# Counters and half states into the ring node
[[crossing]]
scheme = "qualified"
from = ["u_ring.u_core_side.counters_q", "u_ring.u_core_side.half_state_q"]
reason = "The core side loads the counters and the half states in the clk edge that raises ack_q and holds them until the next request. These registers have no reset, so rst_n drops the acknowledge but leaves the values that the node may still copy in the next two ring_clk edges, and the core makes no exchange for 16 clk cycles after rst_n, so a short reset cannot reload them under an acknowledge that the node still sees from before it. The node copies them when the synchronized acknowledge is high while loop_request_q is still up, and drops the request in that edge."

# BIST pass bits into the TAP
[[crossing]]
scheme = "qualified"
from = ["u_mbist.g_collar[*].u_collar.pass_q"]
reason = "The last compare of a run updates the pass bits in the clk edge that raises done_q, and they stay until run_start of the next run, at least five cycles after done_q has fallen. The TAP loads mbist_pass_q once, in the first tck cycle in which the synchronized done is high."
