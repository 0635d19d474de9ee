// Status hold

module sg_status_sync (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [15:0] lost_events,
  input  logic [15:0] discarded_events,
  input  logic        status_acknowledge,
  output logic        status_request,
  output logic [31:0] status_hold
);

  logic acknowledge_sync;
  logic request_low;
  logic idle;
  logic request_next;
  logic status_clk;

  // Synchronise the acknowledge
  sync_2ff u_acknowledge_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (status_acknowledge),
    .q     (acknowledge_sync)
  );

  // Start a new transfer whenever idle
  // Idle takes the request from request_low, which the core reset clears,
  // not from the request itself. A reset then closes the gate below instead
  // of opening it, so the held word keeps its counts while the ring side may
  // still copy it, and the first transfer starts one edge after the release.
  assign idle = request_low & ~acknowledge_sync;
  assign request_next = idle | (status_request & ~acknowledge_sync);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_request <= 1'b0;
      request_low <= 1'b0;
    end else begin
      status_request <= request_next;
      request_low <= ~request_next;
    end
  end

  // Hold the counters while the request is up
  clock_gate u_status_gate (
    .clk       (clk),
    .enable    (idle),
    .scan_en   (scan_en),
    .gated_clk (status_clk)
  );

  always_ff @(posedge status_clk) begin
    status_hold <= {discarded_events, lost_events};
  end

endmodule
