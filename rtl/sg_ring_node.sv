// Register ring node

module sg_ring_node (
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic         ring_sdi,
  input  logic         ring_shift,
  input  logic         ring_upd,
  output logic         ring_sdo,
  output logic [162:0] config_hold,
  output logic         config_request,
  input  logic         config_acknowledge,
  input  logic [31:0]  status_hold,
  input  logic         status_request,
  output logic         status_acknowledge
);

  logic [194:0] shift_word;
  logic [31:0]  status_copy;
  logic         core_rst_sync_n;
  logic         transfer_rst_n;
  logic         acknowledge_sync;
  logic         idle;
  logic         deferred;
  logic         start;
  logic         hold_clk;
  logic         request_sync;
  logic         status_load;
  logic         status_gate_enable;
  logic         status_clk;

  // Shift, or load the status on update
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      shift_word <= '0;
    end else if (ring_upd) begin
      shift_word <= {status_copy, shift_word[162:0]};
    end else if (ring_shift) begin
      shift_word <= {ring_sdi, shift_word[194:1]};
    end
  end

  assign ring_sdo = shift_word[0];

  // Synchronise the core reset to the ring. While the core is in reset no
  // transfer may start or wait, so it clears the request and the deferral.
  reset_sync u_core_reset_sync (
    .clk       (ring_clk),
    .rst_n     (rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (core_rst_sync_n)
  );

  assign transfer_rst_n = ring_rst_n & core_rst_sync_n;

  // Synchronise the acknowledge
  sync_2ff u_acknowledge_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (config_acknowledge),
    .q     (acknowledge_sync)
  );

  // Start a transfer when idle, else defer the update
  assign idle = ~config_request & ~acknowledge_sync;
  assign start = idle & (ring_upd | deferred);

  always_ff @(posedge ring_clk or negedge transfer_rst_n) begin
    if (!transfer_rst_n) begin
      config_request <= 1'b0;
      deferred <= 1'b0;
    end else if (start) begin
      config_request <= 1'b1;
      deferred <= 1'b0;
    end else begin
      if (acknowledge_sync) begin
        config_request <= 1'b0;
      end
      if (ring_upd) begin
        deferred <= 1'b1;
      end
    end
  end

  // Hold the configuration while a transfer runs
  clock_gate u_hold_gate (
    .clk       (ring_clk),
    .enable    (start),
    .scan_en   (scan_en),
    .gated_clk (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    config_hold <= shift_word[162:0];
  end

  // Load the status copy on the rising request
  sync_2ff u_request_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (status_request),
    .q     (request_sync)
  );

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      status_acknowledge <= 1'b0;
    end else begin
      status_acknowledge <= request_sync;
    end
  end

  // Open the gate during reset too, as for the core configuration
  assign status_load = request_sync & ~status_acknowledge;
  assign status_gate_enable = status_load | ~ring_rst_n;

  clock_gate u_status_gate (
    .clk       (ring_clk),
    .enable    (status_gate_enable),
    .scan_en   (scan_en),
    .gated_clk (status_clk)
  );

  always_ff @(posedge status_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      status_copy <= '0;
    end else begin
      status_copy <= status_hold;
    end
  end

  // Keep the held word while a transfer runs
  // Scan shift opens the gate, and nothing is promised while the chains shift.
  assert property (@(posedge ring_clk) disable iff (!transfer_rst_n || scan_en)
    config_request |=> $stable(config_hold));

endmodule
