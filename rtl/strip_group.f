rtl/clock_gate.sv
rtl/sg_clock_gate_1.sv
rtl/sg_clock_gate_2.sv
rtl/sg_clock_gate_4.sv
rtl/sync_2ff.sv
rtl/reset_sync.sv
rtl/sg_capture.sv
rtl/sg_compare.sv
rtl/sg_window.sv
rtl/sg_decide.sv
rtl/sg_strip_queue.sv
rtl/sg_event_port.sv
rtl/sg_event_counter.sv
rtl/sg_config_sync.sv
rtl/sg_status_sync.sv
rtl/sg_ring_node.sv
rtl/strip_group.sv
