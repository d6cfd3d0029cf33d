{
  "top": "barbtail_dir",
  "files": [
    "rtl/barbtail_pkg.sv",
    "rtl/barbtail_clock_gate.sv",
    "rtl/barbtail_clock_mux.sv",
    "rtl/barbtail_sync.sv",
    "rtl/barbtail_reset_sync.sv",
    "rtl/barbtail_sync_plain.sv",
    "rtl/barbtail_link_leader.sv",
    "rtl/barbtail_rr_arbiter.sv",
    "rtl/barbtail_popcount.sv",
    "rtl/barbtail_ecc_encode.sv",
    "rtl/barbtail_ecc_decode.sv",
    "rtl/barbtail_dir_sram.sv",
    "rtl/barbtail_ingress.sv",
    "rtl/barbtail_snoop_queue.sv",
    "rtl/barbtail_ack_port.sv",
    "rtl/barbtail_scheduler.sv",
    "rtl/barbtail_tracker_entry.sv",
    "rtl/barbtail_tracker.sv",
    "rtl/barbtail_dir_pipe.sv",
    "rtl/barbtail_grant.sv",
    "rtl/barbtail_l2_out.sv",
    "rtl/barbtail_error_counters.sv",
    "rtl/barbtail_ring_node.sv",
    "rtl/barbtail_ring_bridge.sv",
    "rtl/barbtail_ring.sv",
    "rtl/barbtail_dir.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 12.82,
      "target_ns": 12.82
    },
    {
      "port": "ring_clk",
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
    }
  ],
  "bench": {
    "top": "barbtail_dir_tb",
    "files": [
      "tb/barbtail_bench_pkg.sv",
      "tb/barbtail_report.sv",
      "model/barbtail_dir_model.sv",
      "tb/barbtail_l2_model.sv",
      "tb/barbtail_core_model.sv",
      "tb/barbtail_dir_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 5,
    "plusargs": [
      "+test=workload +seed=1 +slice=1",
      "+test=stress +seed=10",
      "+test=idle +seed=2",
      "+test=latency +seed=3",
      "+test=resets +seed=4",
      "+test=backpressure +seed=5",
      "+test=review +seed=6",
      "+test=misstime +seed=7",
      "+test=ring +seed=8 +slice=1",
      "+test=ecc +seed=9 +slice=1",
      "+test=testmode +seed=11",
      "+test=replays +seed=12"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/barbtail_dir_model.sv",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/barbtail_dir.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lookup_rate_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
