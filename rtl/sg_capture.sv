// Hit capture

module sg_capture (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             run,
  input  logic             scan_en,
  input  logic [383:0]     disc_hit,
  input  logic [95:0]      channel_mask,
  output logic [95:0][2:0] capture_code
);

  logic [95:0][2:0] next_code;

  // Encode the highest threshold crossed
  always_comb begin
    for (int channel = 0; channel < 96; channel++) begin
      next_code[channel] = 3'd0;
      if (run && !channel_mask[channel]) begin
        casez (disc_hit[4*channel +: 4])
          4'b1???: next_code[channel] = 3'd4;
          4'b01??: next_code[channel] = 3'd3;
          4'b001?: next_code[channel] = 3'd2;
          4'b0001: next_code[channel] = 3'd1;
          default: next_code[channel] = 3'd0;
        endcase
      end
    end
  end

  // Register each strip's codes on a gated clock. A strip's clock stops while
  // none of its discriminators fires and its codes are zero, when it would
  // load the zeros it holds. The codes are reset, so the gate takes no force.
  for (genvar strip = 0; strip < 8; strip++) begin : g_strip
    logic             active;
    logic             strip_clk;
    logic [11:0][2:0] strip_code;

    assign active = (|disc_hit[48*strip +: 48]) | (|strip_code);

    sg_clock_gate_1 u_gate (
      .clk       (clk),
      .enable    (active),
      .scan_en   (scan_en),
      .gated_clk (strip_clk)
    );

    always_ff @(posedge strip_clk or negedge rst_n) begin
      if (!rst_n) begin
        strip_code <= '0;
      end else begin
        strip_code <= next_code[12*strip +: 12];
      end
    end

    assign capture_code[12*strip +: 12] = strip_code;
  end

endmodule
