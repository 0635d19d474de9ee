{
  "top": "count_core",
  "files": [
    "build/eco/src/rtl/clock_gate.sv",
    "build/eco/src/rtl/sg_clock_gate_1.sv",
    "build/eco/src/rtl/sg_clock_gate_2.sv",
    "build/eco/src/rtl/sg_clock_gate_4.sv",
    "build/eco/src/rtl/sync_2ff.sv",
    "build/eco/src/rtl/reset_sync.sv",
    "build/eco/src/rtl/sg_capture.sv",
    "build/eco/src/rtl/sg_compare.sv",
    "build/eco/src/rtl/sg_window.sv",
    "build/eco/src/rtl/sg_decide.sv",
    "build/eco/src/rtl/sg_strip_queue.sv",
    "build/eco/src/rtl/sg_event_port.sv",
    "build/eco/src/rtl/sg_event_counter.sv",
    "build/eco/src/rtl/sg_config_sync.sv",
    "build/eco/src/rtl/sg_status_sync.sv",
    "build/eco/src/rtl/sg_ring_node.sv",
    "build/eco/src/rtl/strip_group.sv",
    "build/eco/src/rtl/sram_bank.sv",
    "build/eco/src/rtl/cc_voq.sv",
    "build/eco/src/rtl/cc_lane_arbiter.sv",
    "build/eco/src/rtl/cc_crossbar.sv",
    "build/eco/src/rtl/cc_bank_pipeline.sv",
    "build/eco/src/rtl/cc_view_control.sv",
    "build/eco/src/rtl/cc_readout.sv",
    "build/eco/src/rtl/cc_output_fifo.sv",
    "build/eco/src/rtl/cc_status_hold.sv",
    "build/eco/src/rtl/cc_ring_node.sv",
    "build/eco/src/rtl/cc_saturation_count.sv",
    "build/eco/src/rtl/count_core.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 12.121,
      "target_ns": 12.121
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
  "spec": "doc/spec.rst",
  "model": "build/eco/src/tb/cc_model.sv",
  "platform": "sky130hd",
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "bench": {
    "top": "count_core_tb",
    "files": [
      "build/eco/src/tb/cc_model.sv",
      "build/eco/src/tb/count_core_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=throughput +seed=2",
      "+test=latency +seed=3",
      "+test=merge +seed=4",
      "+test=queue +seed=5",
      "+test=trigger +seed=6",
      "+test=saturation +seed=7",
      "+test=reset_core +seed=8",
      "+test=reset_both +seed=9 +verilator+rand+reset+2 +verilator+seed+9",
      "+test=channels +seed=10",
      "+test=shift_mode +seed=11",
      "+test=ring_length+four_lanes+drain+forwarding+views+field_resets +seed=12"
    ]
  },
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "strip_group"
  ],
  "flow": {
    "config": "Makefile",
    "sdc": [
      "sdc/count_core_func.sdc"
    ]
  }
}
