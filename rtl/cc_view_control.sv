// View swap control

module cc_view_control (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        view_trig,
  input  logic [2:0]  transfer_count,
  input  logic [2:0]  write_count [2],
  input  logic        sweep_done,
  output logic        view,
  output logic        clearing,
  output logic        release_now,
  output logic        run,
  output logic        run_next,
  output logic [15:0] view_count,
  output logic [15:0] dropped_count
);

  typedef enum logic [1:0] {
    CLEAR = 2'd0,
    IDLE  = 2'd1,
    DRAIN = 2'd2,
    READ  = 2'd3
  } set_state_t;

  set_state_t  state;
  set_state_t  state_next;
  logic        trigger_sample;
  logic        trigger_previous;
  logic        trigger;
  logic        held;
  logic        flip;
  logic        drop;
  logic [6:0]  in_flight [2];
  logic [6:0]  settled [2];
  logic [6:0]  with_transfers [2][8];

  // Sample the trigger and find its rising edge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trigger_sample <= 1'b0;
      trigger_previous <= 1'b0;
    end else begin
      trigger_sample <= view_trig;
      trigger_previous <= trigger_sample;
    end
  end

  assign trigger = trigger_sample && !trigger_previous;

  // Flip now, hold one trigger, drop a second
  assign flip = state == IDLE && (held || trigger);
  assign drop = trigger && held;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held <= 1'b0;
    end else if (held) begin
      held <= state != IDLE;
    end else begin
      held <= trigger && state != IDLE;
    end
  end

  // Release the old set once nothing of its view is in flight
  assign release_now = state == DRAIN && in_flight[!view] == '0;

  // Step the set state
  always_comb begin
    state_next = state;
    case (state)
      CLEAR: begin
        if (sweep_done) begin
          state_next = IDLE;
        end
      end
      IDLE: begin
        if (flip) begin
          state_next = DRAIN;
        end
      end
      DRAIN: begin
        if (release_now) begin
          state_next = READ;
        end
      end
      READ: begin
        if (sweep_done) begin
          state_next = IDLE;
        end
      end
    endcase
  end

  assign run_next = state_next != CLEAR;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= CLEAR;
      run <= 1'b0;
      view <= 1'b0;
    end else begin
      state <= state_next;
      run <= run_next;
      view <= view ^ flip;
    end
  end

  assign clearing = state == CLEAR;

  // Count events in flight per view tag
  // The transfer count comes from the event ports late in the cycle, so every
  // sum that it can make is formed from the registered count and the writes
  // beforehand, and the transfer count only selects one of them.
  always_comb begin
    for (int tag = 0; tag < 2; tag++) begin
      settled[tag] = in_flight[tag] - 7'(write_count[tag]);
      for (int transfers = 0; transfers < 8; transfers++) begin
        with_transfers[tag][transfers] = settled[tag] + 7'(transfers);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_flight[0] <= '0;
      in_flight[1] <= '0;
    end else begin
      in_flight[0] <= view ? settled[0] : with_transfers[0][transfer_count];
      in_flight[1] <= view ? with_transfers[1][transfer_count] : settled[1];
    end
  end

  // Count views and dropped triggers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      view_count <= '0;
      dropped_count <= '0;
    end else begin
      view_count <= view_count + 16'(flip);
      if (drop && dropped_count != 16'hffff) begin
        dropped_count <= dropped_count + 16'd1;
      end
    end
  end

  // Check that a released set takes no increment and no count goes below zero
  assert property (@(posedge clk) disable iff (!rst_n) state == READ |-> write_count[!view] == '0);
  assert property (@(posedge clk) disable iff (!rst_n) in_flight[0] >= 7'(write_count[0]));
  assert property (@(posedge clk) disable iff (!rst_n) in_flight[1] >= 7'(write_count[1]));

endmodule
