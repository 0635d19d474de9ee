{
  "top": "count_core",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/sg_clock_gate_1.sv",
    "rtl/sg_clock_gate_2.sv",
    "rtl/sg_clock_gate_4.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/sg_capture.sv",
    "rtl/sg_compare.sv",
    "rtl/sg_window.sv",
    "rtl/sg_decide.sv",
    "rtl/sg_strip_queue.sv",
    "rtl/sg_event_port.sv",
    "rtl/sg_event_counter.sv",
    "rtl/sg_config_sync.sv",
    "rtl/sg_status_sync.sv",
    "rtl/sg_ring_node.sv",
    "rtl/strip_group.sv",
    "rtl/sram_bank.sv",
    "rtl/cc_voq.sv",
    "rtl/cc_lane_arbiter.sv",
    "rtl/cc_crossbar.sv",
    "rtl/cc_bank_pipeline.sv",
    "rtl/cc_view_control.sv",
    "rtl/cc_readout.sv",
    "rtl/cc_output_fifo.sv",
    "rtl/cc_status_hold.sv",
    "rtl/cc_ring_node.sv",
    "rtl/count_core.sv"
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
  "model": "tb/cc_model.sv",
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
      "tb/cc_model.sv",
      "tb/count_core_tb.sv"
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
      "+test=shift_mode +seed=11"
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
