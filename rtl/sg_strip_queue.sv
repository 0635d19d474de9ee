// Strip event queue

module sg_strip_queue (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [63:0]      bin_map,
  input  logic [11:0]      decision_valid,
  input  logic [11:0]      decision_compton,
  input  logic [11:0]      decision_merged,
  input  logic [11:0][1:0] decision_level,
  input  logic             pop,
  output logic             head_valid,
  output logic [6:0]       head_entry,
  output logic [3:0]       occupied_count,
  output logic             occupied_freed,
  output logic [3:0]       discard_count
);

  logic [11:0][3:0] decision_index;
  logic [11:0]      keep;
  logic [11:0]      slot_valid;
  logic [11:0][3:0] slot_index;
  logic [11:0]      pick;
  logic [11:0]      move_out;
  logic [11:0]      accept;
  logic [11:0]      occupied;
  logic [11:0]      discard;
  logic             lower_valid;
  logic             room;
  logic             push;
  logic [3:0]       pick_segment;
  logic [3:0]       pick_index;
  logic [2:0]       pick_bin;
  logic [3:0]       next_occupied_count;
  logic [3:0]       next_discard_count;
  logic [3:0]       write_pointer;
  logic [3:0]       read_pointer;
  logic [7:0][6:0]  fifo_entry;
  logic             state_clk;

  // Look up the keep bit, indexed by {compton, merged, level}
  for (genvar segment = 0; segment < 12; segment++) begin : g_keep
    assign decision_index[segment] = {decision_compton[segment], decision_merged[segment], decision_level[segment]};
    assign keep[segment] = bin_map[4*decision_index[segment] + 3];
  end

  // Pick the lowest pending segment
  always_comb begin
    lower_valid = 1'b0;
    for (int segment = 0; segment < 12; segment++) begin
      pick[segment] = slot_valid[segment] & ~lower_valid;
      lower_valid = lower_valid | slot_valid[segment];
    end
  end

  // Move the pick out while the FIFO has a free entry. Room is judged before
  // the edge, so a head that leaves at the same edge frees none. This keeps
  // the event port's grant out of the slot path.
  assign room = write_pointer != {~read_pointer[3], read_pointer[2:0]};
  assign push = lower_valid & room;
  assign move_out = pick & {12{room}};

  // Select the segment and map index of the pick
  always_comb begin
    pick_segment = 4'd0;
    pick_index = 4'd0;
    for (int segment = 0; segment < 12; segment++) begin
      pick_segment = pick_segment | ({4{pick[segment]}} & 4'(segment));
      pick_index = pick_index | ({4{pick[segment]}} & slot_index[segment]);
    end
  end

  // Look up the bin of the pick. An event that waits in its slot across a
  // bin map update is kept by the old map and binned by the new one.
  assign pick_bin = bin_map[4*pick_index +: 3];

  // Accept into a free or emptying slot, else the event is lost
  assign occupied = decision_valid & keep & slot_valid;
  assign accept = decision_valid & keep & (~slot_valid | move_out);
  assign discard = decision_valid & ~keep;

  // Clock the queue's state on a gate of its own: the slot valid bits, the
  // loss and discard counts and the FIFO pointers. Each changes only with a
  // valid decision, a pending slot or a pop, or loads zero over a non-zero
  // count, so the clock stops while there is none of these, when they would
  // load what they hold. The registers are reset, so the gate takes no force.
  sg_clock_gate_1 u_state_gate (
    .clk       (clk),
    .enable    ((|decision_valid) | (|slot_valid) | pop | (|occupied_count) | occupied_freed | (|discard_count)),
    .scan_en   (scan_en),
    .gated_clk (state_clk)
  );

  always_ff @(posedge state_clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_valid <= '0;
    end else begin
      slot_valid <= accept | (slot_valid & ~move_out);
    end
  end

  // Load a slot's index on its own gated clock when it accepts
  for (genvar segment = 0; segment < 12; segment++) begin : g_slot
    logic       slot_clk;
    logic [3:0] stored_index;

    sg_clock_gate_1 u_gate (
      .clk       (clk),
      .enable    (accept[segment]),
      .scan_en   (scan_en),
      .gated_clk (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      stored_index <= decision_index[segment];
    end

    assign slot_index[segment] = stored_index;
  end

  // Count lost and discarded events of this strip. Every kept event that
  // meets an occupied slot is counted, and the one whose slot is moved out at
  // the same edge is flagged for the event counter to take off. This keeps
  // the pick out of the count's path.
  always_comb begin
    next_occupied_count = 4'd0;
    next_discard_count = 4'd0;
    for (int segment = 0; segment < 12; segment++) begin
      next_occupied_count = next_occupied_count + 4'(occupied[segment]);
      next_discard_count = next_discard_count + 4'(discard[segment]);
    end
  end

  always_ff @(posedge state_clk or negedge rst_n) begin
    if (!rst_n) begin
      occupied_count <= '0;
      occupied_freed <= 1'b0;
      discard_count <= '0;
    end else begin
      occupied_count <= next_occupied_count;
      occupied_freed <= |(occupied & move_out);
      discard_count <= next_discard_count;
    end
  end

  // Advance the FIFO pointers
  always_ff @(posedge state_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 4'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 4'd1;
      end
    end
  end

  // Write the FIFO entry on its own gated clock at a push
  for (genvar entry = 0; entry < 8; entry++) begin : g_entry
    logic       entry_clk;
    logic [6:0] stored_entry;

    sg_clock_gate_2 u_gate (
      .clk       (clk),
      .enable    (push & (write_pointer[2:0] == 3'(entry))),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored_entry <= {pick_segment, pick_bin};
    end

    assign fifo_entry[entry] = stored_entry;
  end

  // Read the head
  assign head_valid = write_pointer != read_pointer;
  assign head_entry = fifo_entry[read_pointer[2:0]];

  // Check the queue rules
  assert property (@(posedge clk) disable iff (!rst_n) pop |-> head_valid);

endmodule
