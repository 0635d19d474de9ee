// Strip group partition

module strip_group #(
  parameter int W = 3
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [1:0]   scan_in,
  output logic [1:0]   scan_out,
  input  logic [383:0] disc_hit,
  input  logic [35:0]  edge_w_in,
  input  logic [35:0]  edge_e_in,
  output logic [35:0]  edge_w_out,
  output logic [35:0]  edge_e_out,
  output logic         evt_valid,
  output logic [9:0]   evt_data,
  input  logic         evt_ready,
  input  logic         run,
  input  logic         ring_sdi,
  input  logic         ring_shift,
  input  logic         ring_upd,
  output logic         ring_sdo
);

  logic [95:0]               channel_mask;
  logic [2:0]                window_length;
  logic [63:0]               bin_map;
  logic [95:0][2:0]          capture_code;
  logic [95:0]               channel_clk;
  logic [95:0]               input_active;
  logic [95:0]               compare_active;
  logic [95:0]               window_active;
  logic [95:0]               decision_active;
  logic [95:0]               compare_own_active;
  logic [95:0]               window_own_active;
  logic [95:0]               entry_hit;
  logic [95:0]               entry_neighbour_hit;
  logic [95:0]               entry_beaten;
  logic [95:0][3:1]          entry_region_above;
  logic [95:0][1:0]          entry_level;
  logic [2*W-2:0][95:0]      window_hit;
  logic [2*W-2:0][95:0]      window_neighbour_hit;
  logic [2*W-2:0][95:0][3:1] window_region_above;
  logic [W-1:0][95:0]        window_beaten;
  logic [W-1:0][95:0][1:0]   window_level;
  logic [95:0]               decision_valid;
  logic [95:0]               decision_compton;
  logic [95:0]               decision_merged;
  logic [95:0][1:0]          decision_level;
  logic [7:0]                head_valid;
  logic [7:0][6:0]           head_entry;
  logic [7:0]                pop;
  logic [7:0][3:0]           occupied_count;
  logic [7:0]                occupied_freed;
  logic [7:0][3:0]           discard_count;
  logic [15:0]               lost_events;
  logic [15:0]               discarded_events;
  logic [162:0]              config_hold;
  logic                      config_request;
  logic                      config_acknowledge;
  logic [31:0]               status_hold;
  logic                      status_request;
  logic                      status_acknowledge;

  // Tie scan outputs low until stitching
  assign scan_out = 2'b00;

  // Capture the samples
  sg_capture u_capture (
    .clk          (clk),
    .rst_n        (rst_n),
    .run          (run),
    .scan_en      (scan_en),
    .disc_hit     (disc_hit),
    .channel_mask (channel_mask),
    .capture_code (capture_code)
  );

  // Drive the edge strips' codes
  assign edge_w_out = capture_code[11:0];
  assign edge_e_out = capture_code[95:84];

  // Gate each channel's compare, window and decision registers. A channel's
  // clock stops when its neighbourhood holds no code and its registers hold
  // zeros, so that they would load the zeros they hold. The gates stay open
  // while run is 0, so that the reset's flush reaches every position.
  for (genvar channel = 0; channel < 96; channel++) begin : g_channel_gate
    sg_clock_gate_1 u_gate (
      .clk       (clk),
      .enable    (~run | input_active[channel] | compare_active[channel] | window_active[channel] |
                  decision_active[channel]),
      .scan_en   (scan_en),
      .gated_clk (channel_clk[channel])
    );
  end

  // Compare with the neighbours
  sg_compare u_compare (
    .channel_clk   (channel_clk),
    .capture_code  (capture_code),
    .edge_w_in     (edge_w_in),
    .edge_e_in     (edge_e_in),
    .hit           (entry_hit),
    .neighbour_hit (entry_neighbour_hit),
    .beaten        (entry_beaten),
    .region_above  (entry_region_above),
    .level         (entry_level),
    .input_active  (input_active),
    .stored_active (compare_active),
    .own_active    (compare_own_active)
  );

  // Hold the window
  sg_window #(
    .W (W)
  ) u_window (
    .channel_clk         (channel_clk),
    .entry_hit           (entry_hit),
    .entry_neighbour_hit (entry_neighbour_hit),
    .entry_beaten        (entry_beaten),
    .entry_region_above  (entry_region_above),
    .entry_level         (entry_level),
    .hit                 (window_hit),
    .neighbour_hit       (window_neighbour_hit),
    .region_above        (window_region_above),
    .beaten              (window_beaten),
    .level               (window_level),
    .stored_active       (window_active),
    .own_active          (window_own_active)
  );

  // Decide each candidate
  sg_decide #(
    .W (W)
  ) u_decide (
    .clk              (clk),
    .rst_n            (rst_n),
    .run              (run),
    .scan_en          (scan_en),
    .channel_clk      (channel_clk),
    .channel_own_active (compare_own_active | window_own_active),
    .window_length    (window_length),
    .hit              (window_hit),
    .neighbour_hit    (window_neighbour_hit),
    .region_above     (window_region_above),
    .beaten           (window_beaten),
    .level            (window_level),
    .decision_valid   (decision_valid),
    .decision_compton (decision_compton),
    .decision_merged  (decision_merged),
    .decision_level   (decision_level),
    .stored_active    (decision_active)
  );

  // Queue the events per strip
  for (genvar strip = 0; strip < 8; strip++) begin : g_strip
    sg_strip_queue u_queue (
      .clk              (clk),
      .rst_n            (rst_n),
      .scan_en          (scan_en),
      .bin_map          (bin_map),
      .decision_valid   (decision_valid[12*strip +: 12]),
      .decision_compton (decision_compton[12*strip +: 12]),
      .decision_merged  (decision_merged[12*strip +: 12]),
      .decision_level   (decision_level[12*strip +: 12]),
      .pop              (pop[strip]),
      .head_valid       (head_valid[strip]),
      .head_entry       (head_entry[strip]),
      .occupied_count   (occupied_count[strip]),
      .occupied_freed   (occupied_freed[strip]),
      .discard_count    (discard_count[strip])
    );
  end

  // Send one event per cycle
  sg_event_port u_event_port (
    .clk        (clk),
    .rst_n      (rst_n),
    .head_valid (head_valid),
    .head_entry (head_entry),
    .pop        (pop),
    .evt_valid  (evt_valid),
    .evt_data   (evt_data),
    .evt_ready  (evt_ready)
  );

  // Count lost and discarded events
  sg_event_counter u_lost_counter (
    .clk            (clk),
    .rst_n          (rst_n),
    .strip_count    (occupied_count),
    .strip_excluded (occupied_freed),
    .count          (lost_events)
  );

  sg_event_counter u_discard_counter (
    .clk            (clk),
    .rst_n          (rst_n),
    .strip_count    (discard_count),
    .strip_excluded (8'h00),
    .count          (discarded_events)
  );

  // Synchronise configuration and status
  sg_config_sync #(
    .W (W)
  ) u_config_sync (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .config_hold        (config_hold),
    .config_request     (config_request),
    .config_acknowledge (config_acknowledge),
    .channel_mask       (channel_mask),
    .window_length      (window_length),
    .bin_map            (bin_map)
  );

  sg_status_sync u_status_sync (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .lost_events        (lost_events),
    .discarded_events   (discarded_events),
    .status_acknowledge (status_acknowledge),
    .status_request     (status_request),
    .status_hold        (status_hold)
  );

  // Shift the register ring
  sg_ring_node u_ring_node (
    .ring_clk           (ring_clk),
    .ring_rst_n         (ring_rst_n),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .scan_mode          (scan_mode),
    .ring_sdi           (ring_sdi),
    .ring_shift         (ring_shift),
    .ring_upd           (ring_upd),
    .ring_sdo           (ring_sdo),
    .config_hold        (config_hold),
    .config_request     (config_request),
    .config_acknowledge (config_acknowledge),
    .status_hold        (status_hold),
    .status_request     (status_request),
    .status_acknowledge (status_acknowledge)
  );

endmodule
