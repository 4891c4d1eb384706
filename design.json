{
  "top": "yardarm_dsb",
  "files": [
    "rtl/dsb_gf_pkg.sv",
    "rtl/dsb_buffer.sv",
    "rtl/dsb_buffer_merge.sv",
    "rtl/dsb_c1_berlekamp.sv",
    "rtl/dsb_c1_chien.sv",
    "rtl/dsb_c1_decoder.sv",
    "rtl/dsb_c1_fifo.sv",
    "rtl/dsb_c1_forney.sv",
    "rtl/dsb_c1_patch.sv",
    "rtl/dsb_c1_syndrome.sv",
    "rtl/dsb_c2_decoder.sv",
    "rtl/dsb_c2_erasure_locator.sv",
    "rtl/dsb_c2_forney.sv",
    "rtl/dsb_c2_key_schedule.sv",
    "rtl/dsb_c2_lane.sv",
    "rtl/dsb_c2_patch_queue.sv",
    "rtl/dsb_clock_gate.sv",
    "rtl/dsb_counters.sv",
    "rtl/dsb_ingest.sv",
    "rtl/dsb_ingest_arbiter.sv",
    "rtl/dsb_lane_rx.sv",
    "rtl/dsb_mbist.sv",
    "rtl/dsb_mbist_collar.sv",
    "rtl/dsb_reset_sync.sv",
    "rtl/dsb_ring_core_side.sv",
    "rtl/dsb_ring_node.sv",
    "rtl/dsb_sequencer.sv",
    "rtl/dsb_sram.sv",
    "rtl/dsb_streamer.sv",
    "rtl/dsb_streamer_fifo.sv",
    "rtl/dsb_sync.sv",
    "rtl/dsb_tap.sv",
    "rtl/yardarm_dsb.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.695,
      "target_ns": 8.695
    },
    {
      "port": "ring_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    },
    {
      "port": "tck",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "yardarm_dsb_tb",
    "files": [
      "tb/dsb_tb_pkg.sv",
      "tb/dsb_lane_driver.sv",
      "tb/dsb_ring_master.sv",
      "tb/dsb_stream_monitor.sv",
      "tb/dsb_tap_master.sv",
      "tb/dsb_lane_meter.sv",
      "tb/yardarm_dsb_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=decode",
      "+test=backpressure",
      "+test=headers",
      "+test=ring",
      "+test=tap",
      "+test=mbist_midstream",
      "+test=resets",
      "+test=scan",
      "+test=cutoffs",
      "+test=reset_sweep",
      "+test=mbist_faults +sram_stuck_at_0=0:37 +sram_stuck_at_1=11:5 +sram_address_stuck=6:4 +sram_transition=13:300:60"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/block.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/setup.tcl",
    "sdc": [
      "constraints/yardarm_dsb_func.sdc",
      "constraints/yardarm_dsb_shift.sdc",
      "constraints/yardarm_dsb_bist.sdc"
    ]
  },
  "goal": {
    "figure": "bench_drain_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
