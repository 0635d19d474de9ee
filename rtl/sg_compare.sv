// Neighbour compare

module sg_compare (
  input  logic [95:0]      channel_clk,
  input  logic [95:0][2:0] capture_code,
  input  logic [35:0]      edge_w_in,
  input  logic [35:0]      edge_e_in,
  output logic [95:0]      hit,
  output logic [95:0]      neighbour_hit,
  output logic [95:0]      beaten,
  output logic [95:0][3:1] region_above,
  output logic [95:0][1:0] level,
  output logic [95:0]      input_active,
  output logic [95:0]      stored_active,
  output logic [95:0]      own_active
);

  // Bit k of a grid cell is set when its code exceeds k. Row 0 is the west
  // neighbour strip, row 9 the east one, and columns 0 and 13 are empty pads.
  logic [9:0][13:0][3:0] above;
  logic [9:0][11:0][3:0] span_above;

  logic [95:0]      next_hit;
  logic [95:0]      next_neighbour_hit;
  logic [95:0]      next_beaten;
  logic [95:0][3:1] next_region_above;
  logic [95:0][1:0] next_level;

  // Convert codes to thermometer form
  for (genvar row = 0; row < 10; row++) begin : g_row
    assign above[row][0] = 4'b0000;
    assign above[row][13] = 4'b0000;
    for (genvar segment = 0; segment < 12; segment++) begin : g_segment
      logic [2:0] code;
      if (row == 0) begin : g_west
        assign code = edge_w_in[3*segment +: 3];
      end else if (row == 9) begin : g_east
        assign code = edge_e_in[3*segment +: 3];
      end else begin : g_local
        assign code = capture_code[12*(row-1) + segment];
      end
      assign above[row][segment+1][0] = |code;
      assign above[row][segment+1][1] = code[2] | code[1];
      assign above[row][segment+1][2] = code[2] | (code[1] & code[0]);
      assign above[row][segment+1][3] = code[2];
    end
  end

  // Merge each cell with the segments either side of it. A channel's
  // preceding neighbours are the segment before it and such a span of the
  // strip before, its following ones the segment after it and the span of
  // the strip after.
  for (genvar row = 0; row < 10; row++) begin : g_row_merge
    for (genvar segment = 0; segment < 12; segment++) begin : g_segment
      assign span_above[row][segment] = above[row][segment] | above[row][segment+1] | above[row][segment+2];
    end
  end

  // Compare each channel with its eight neighbours
  for (genvar strip = 0; strip < 8; strip++) begin : g_strip
    for (genvar segment = 0; segment < 12; segment++) begin : g_channel
      localparam int CHANNEL = 12*strip + segment;
      localparam int ROW = strip + 1;
      localparam int COLUMN = segment + 1;
      logic [3:0] own_above;
      logic [3:0] preceding_above;
      logic [3:0] following_above;
      logic       preceding_wins;
      logic       following_wins;

      assign own_above = above[ROW][COLUMN];

      // Give ties to earlier channels
      assign preceding_above = above[ROW][COLUMN-1] | span_above[ROW-1][segment];
      assign following_above = above[ROW][COLUMN+1] | span_above[ROW+1][segment];
      assign preceding_wins = |(preceding_above & ~{1'b0, own_above[3:1]});
      assign following_wins = |(following_above & ~own_above);

      assign next_hit[CHANNEL] = own_above[0];
      assign next_neighbour_hit[CHANNEL] = preceding_above[0] | following_above[0];
      assign next_beaten[CHANNEL] = preceding_wins | following_wins;
      assign next_region_above[CHANNEL] = own_above[3:1] | preceding_above[3:1] | following_above[3:1];
      assign next_level[CHANNEL][1] = own_above[2];
      assign next_level[CHANNEL][0] = own_above[3] | (own_above[1] & ~own_above[2]);
    end
  end

  // Flag channels with a code in their neighbourhood. Every next field is
  // zero without one, since each is an OR of thermometer bits of those codes.
  assign input_active = next_hit | next_neighbour_hit;

  // Register window position 0 on each channel's gated clock. No reset: the
  // gate is held open while run is 0, when capture holds zero, so the minimum
  // reset length flushes the window.
  for (genvar channel = 0; channel < 96; channel++) begin : g_register
    logic       stored_hit;
    logic       stored_neighbour_hit;
    logic       stored_beaten;
    logic [3:1] stored_region_above;
    logic [1:0] stored_level;

    always_ff @(posedge channel_clk[channel]) begin
      stored_hit <= next_hit[channel];
      stored_neighbour_hit <= next_neighbour_hit[channel];
      stored_beaten <= next_beaten[channel];
      stored_region_above <= next_region_above[channel];
      stored_level <= next_level[channel];
    end

    assign hit[channel] = stored_hit;
    assign neighbour_hit[channel] = stored_neighbour_hit;
    assign beaten[channel] = stored_beaten;
    assign region_above[channel] = stored_region_above;
    assign level[channel] = stored_level;
    assign stored_active[channel] = stored_hit | stored_neighbour_hit | stored_beaten | (|stored_region_above) | (|stored_level);
    assign own_active[channel] = stored_hit | (|stored_level);
  end

endmodule
