// Coincidence window

module sg_window #(
  parameter int W = 4
) (
  input  logic [95:0]               channel_clk,
  input  logic [95:0]               entry_hit,
  input  logic [95:0]               entry_neighbour_hit,
  input  logic [95:0]               entry_beaten,
  input  logic [95:0][3:1]          entry_region_above,
  input  logic [95:0][1:0]          entry_level,
  output logic [2*W-2:0][95:0]      hit,
  output logic [2*W-2:0][95:0]      neighbour_hit,
  output logic [2*W-2:0][95:0][3:1] region_above,
  output logic [W-1:0][95:0]        beaten,
  output logic [W-1:0][95:0][1:0]   level,
  output logic [95:0]               stored_active,
  output logic [95:0]               own_active
);

  for (genvar channel = 0; channel < 96; channel++) begin : g_channel
    logic [2*W-2:1]      stored_hit;
    logic [2*W-2:1]      stored_neighbour_hit;
    logic [2*W-2:1][3:1] stored_region_above;
    logic [W-1:1]        stored_beaten;
    logic [W-1:1][1:0]   stored_level;

    // Shift one position per sample on the channel's gated clock. The
    // candidate's own fields are needed only up to the candidate position
    // W-1, so they stop there. No reset: the gate is held open while run is
    // 0, when capture holds zero, so the minimum reset length flushes every
    // position.
    always_ff @(posedge channel_clk[channel]) begin
      for (int position = 1; position <= 2*W-2; position++) begin
        stored_hit[position] <= hit[position-1][channel];
        stored_neighbour_hit[position] <= neighbour_hit[position-1][channel];
        stored_region_above[position] <= region_above[position-1][channel];
      end
      for (int position = 1; position <= W-1; position++) begin
        stored_beaten[position] <= beaten[position-1][channel];
        stored_level[position] <= level[position-1][channel];
      end
    end

    // Take position 0 from the compare register
    assign hit[0][channel] = entry_hit[channel];
    assign neighbour_hit[0][channel] = entry_neighbour_hit[channel];
    assign region_above[0][channel] = entry_region_above[channel];
    assign beaten[0][channel] = entry_beaten[channel];
    assign level[0][channel] = entry_level[channel];

    for (genvar position = 1; position <= 2*W-2; position++) begin : g_position
      assign hit[position][channel] = stored_hit[position];
      assign neighbour_hit[position][channel] = stored_neighbour_hit[position];
      assign region_above[position][channel] = stored_region_above[position];
    end

    for (genvar position = 1; position <= W-1; position++) begin : g_candidate
      assign beaten[position][channel] = stored_beaten[position];
      assign level[position][channel] = stored_level[position];
    end

    // Flag a channel that holds anything, and one that holds a hit or level of
    // its own code
    assign stored_active[channel] = (|stored_hit) | (|stored_neighbour_hit) | (|stored_region_above) | (|stored_beaten) | (|stored_level);
    assign own_active[channel] = (|stored_hit) | (|stored_level);
  end

endmodule
