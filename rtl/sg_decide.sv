// Window decision

module sg_decide #(
  parameter int W = 4
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      run,
  input  logic                      scan_en,
  input  logic [95:0]               channel_clk,
  input  logic [95:0]               channel_own_active,
  input  logic [2:0]                window_length,
  input  logic [2*W-2:0][95:0]      hit,
  input  logic [2*W-2:0][95:0]      neighbour_hit,
  input  logic [2*W-2:0][95:0][3:1] region_above,
  input  logic [W-1:0][95:0]        beaten,
  input  logic [W-1:0][95:0][1:0]   level,
  output logic [95:0]               decision_valid,
  output logic [95:0]               decision_compton,
  output logic [95:0]               decision_merged,
  output logic [95:0][1:0]          decision_level,
  output logic [95:0]               stored_active
);

  localparam int CANDIDATE = W - 1;

  logic [W-1:1] distance_enable;
  logic [95:0]  window_hit;
  logic [95:0]  next_valid;
  logic [95:0]  next_compton;
  logic [95:0]  next_merged;

  // Enable the samples less than L away. A length of 0 counts as W, and one
  // above W enables every distance anyway.
  for (genvar distance = 1; distance < W; distance++) begin : g_distance
    assign distance_enable[distance] = (window_length == 3'd0) | (3'(distance) < window_length);
  end

  // Decide each candidate against its window
  for (genvar channel = 0; channel < 96; channel++) begin : g_channel
    logic [3:0] own_above;
    logic [3:0] later_above;
    logic [3:0] earlier_above;
    logic       later_wins;
    logic       earlier_wins;
    logic       merged;
    logic       own_window_hit;

    // Expand the candidate's code
    assign own_above[0] = hit[CANDIDATE][channel];
    assign own_above[1] = |level[CANDIDATE][channel];
    assign own_above[2] = level[CANDIDATE][channel][1];
    assign own_above[3] = &level[CANDIDATE][channel];

    // Gather the later and earlier samples in range
    always_comb begin
      later_above = 4'b0000;
      earlier_above = 4'b0000;
      merged = neighbour_hit[CANDIDATE][channel];
      own_window_hit = hit[CANDIDATE][channel];
      for (int distance = 1; distance < W; distance++) begin
        later_above = later_above | ({4{distance_enable[distance]}} & {region_above[CANDIDATE-distance][channel], hit[CANDIDATE-distance][channel] | neighbour_hit[CANDIDATE-distance][channel]});
        earlier_above = earlier_above | ({4{distance_enable[distance]}} & {region_above[CANDIDATE+distance][channel], hit[CANDIDATE+distance][channel] | neighbour_hit[CANDIDATE+distance][channel]});
        merged = merged | (distance_enable[distance] & (neighbour_hit[CANDIDATE-distance][channel] | neighbour_hit[CANDIDATE+distance][channel]));
        own_window_hit = own_window_hit | (distance_enable[distance] & (hit[CANDIDATE-distance][channel] | hit[CANDIDATE+distance][channel]));
      end
    end

    // Give ties to the earlier sample
    assign later_wins = |(later_above & ~own_above);
    assign earlier_wins = |(earlier_above & ~{1'b0, own_above[3:1]});

    assign next_valid[channel] = hit[CANDIDATE][channel] & ~beaten[CANDIDATE][channel] & ~later_wins & ~earlier_wins;
    assign next_merged[channel] = merged;
    assign window_hit[channel] = own_window_hit;
  end

  // Flag hits two or more segments apart in the same strip
  for (genvar strip = 0; strip < 8; strip++) begin : g_strip
    for (genvar segment = 0; segment < 12; segment++) begin : g_segment
      logic [11:0] distant;
      for (genvar other = 0; other < 12; other++) begin : g_other
        if (other <= segment - 2 || other >= segment + 2) begin : g_far
          assign distant[other] = window_hit[12*strip + other];
        end else begin : g_near
          assign distant[other] = 1'b0;
        end
      end
      assign next_compton[12*strip + segment] = |distant;
    end
  end

  // Register each candidate's valid bit, merged flag and level on its
  // channel's gated clock. They are computed from the channel's own compare
  // and window registers, so they are zero while these hold zeros; the
  // channel's gate stays open while they hold anything, and while run is 0.
  // The flags and level are read only with a valid decision, so they need no
  // reset.
  for (genvar channel = 0; channel < 96; channel++) begin : g_register
    logic       stored_valid;
    logic       stored_merged;
    logic [1:0] stored_level;

    always_ff @(posedge channel_clk[channel] or negedge rst_n) begin
      if (!rst_n) begin
        stored_valid <= 1'b0;
      end else begin
        stored_valid <= next_valid[channel];
      end
    end

    always_ff @(posedge channel_clk[channel]) begin
      stored_merged <= next_merged[channel];
      stored_level <= level[CANDIDATE][channel];
    end

    assign decision_valid[channel] = stored_valid;
    assign decision_merged[channel] = stored_merged;
    assign decision_level[channel] = stored_level;
    assign stored_active[channel] = stored_valid | stored_merged | (|stored_level);
  end

  // Register each strip's Compton flags on the strip's gated clock. A flag
  // reads the window hits of the strip's other channels, so the clock stops
  // while every channel of the strip holds zeros in the hit and level fields
  // of its compare and window registers and the flags are zero, when it would
  // load the zeros it holds.
  // The gate stays open while run is 0, since the flags have no reset.
  for (genvar strip = 0; strip < 8; strip++) begin : g_compton
    logic        compton_clk;
    logic [11:0] stored_compton;

    sg_clock_gate_4 u_gate (
      .clk       (clk),
      .enable    (~run | (|channel_own_active[12*strip +: 12]) | (|stored_compton)),
      .scan_en   (scan_en),
      .gated_clk (compton_clk)
    );

    always_ff @(posedge compton_clk) begin
      stored_compton <= next_compton[12*strip +: 12];
    end

    assign decision_compton[12*strip +: 12] = stored_compton;
  end

endmodule
