// Partition bench: decision valid bits under the core reset, and the clock
// phase of the gated registers
//
// The specification's design review (DR-2) has the decision valid bits reset
// with the core. Since release 1.3 they run on their channel's gated clock,
// which the core reset does not stop, so this bench holds them to that: a hit
// is placed in every channel's window, the core reset is asserted at each of
// the cycles in which the hit passes through the window, and every valid bit
// must read 0 for as long as the reset is low. Every gated register takes the
// rising edge of clk, so the compare, window and decision registers must hold
// from just after a falling edge to just before the next rising edge. It runs
// beside the locked bench as make valid_reset-strip_group, on the RTL with the
// kit's cell models.

`timescale 1ns/1ps

module sg_valid_reset_tb;

  localparam real CLK_PERIOD = 13.333;
  localparam real RING_PERIOD = 50.0;

  logic         clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic         run = 1'b0;
  logic [383:0] disc_hit = '0;
  logic [1:0]   scan_out;
  logic [35:0]  edge_w_out;
  logic [35:0]  edge_e_out;
  logic         evt_valid;
  logic [9:0]   evt_data;
  logic         ring_sdo;
  int           checked = 0;
  int           seen_valid = 0;
  int           errors = 0;

  always #(CLK_PERIOD / 2) clk = ~clk;
  always #(RING_PERIOD / 2) ring_clk = ~ring_clk;

  strip_group dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .ring_clk   (ring_clk),
    .ring_rst_n (ring_rst_n),
    .scan_en    (1'b0),
    .scan_mode  (1'b0),
    .scan_in    (2'b00),
    .scan_out   (scan_out),
    .disc_hit   (disc_hit),
    .edge_w_in  (36'd0),
    .edge_e_in  (36'd0),
    .edge_w_out (edge_w_out),
    .edge_e_out (edge_e_out),
    .evt_valid  (evt_valid),
    .evt_data   (evt_data),
    .evt_ready  (1'b1),
    .run        (run),
    .ring_sdi   (1'b0),
    .ring_shift (1'b0),
    .ring_upd   (1'b0),
    .ring_sdo   (ring_sdo)
  );

  // Every valid bit reads 0 while the core reset is low, sampled 3 ns after
  // each clock edge, after the reset's own changes 1 ns after an edge
  always @(posedge clk or negedge clk) begin
    #3;
    if (!rst_n) begin
      checked++;
      if (dut.decision_valid !== '0) begin
        errors++;
        $error("decision valid bits %h while the core reset is low at %0t", dut.decision_valid, $time);
      end
    end
  end

  // The gated registers change only at rising edges: compare what they hold
  // 2 ns after each falling edge with what they hold 1 ns before the next
  // rising edge
  logic [2*3-2:0][95:0] window_at_fall;
  logic [2*3-2:0][95:0] neighbour_at_fall;
  logic [95:0]          valid_at_fall;
  int                   phase_checked = 0;
  always @(negedge clk) begin
    #2;
    window_at_fall = dut.window_hit;
    neighbour_at_fall = dut.window_neighbour_hit;
    valid_at_fall = dut.decision_valid;
    #(CLK_PERIOD / 2 - 3);
    phase_checked++;
    if (dut.window_hit !== window_at_fall || dut.window_neighbour_hit !== neighbour_at_fall ||
        dut.decision_valid !== valid_at_fall) begin
      errors++;
      $error("a gated register changed between a falling and a rising edge at %0t", $time);
    end
  end

  // Count the valid decisions that the hits make, so that the run shows that
  // they reach the decision register
  always @(posedge clk) begin
    if (rst_n && dut.decision_valid !== '0) begin
      seen_valid++;
    end
  end

  // One hit of the highest code on every third channel, so that no channel's
  // neighbours beat it
  task automatic hit_every_third_channel();
    disc_hit = '0;
    for (int channel = 0; channel < 96; channel += 3) begin
      disc_hit[4*channel +: 4] = 4'b1111;
    end
    @(posedge clk);
    #1 disc_hit = '0;
  endtask

  // The core reset as the top gives it: run falls with it, and rises a few
  // cycles after its release
  task automatic core_reset(int cycles);
    #1;
    rst_n = 1'b0;
    run = 1'b0;
    repeat (cycles) @(posedge clk);
    #1 rst_n = 1'b1;
    repeat (3) @(posedge clk);
    #1 run = 1'b1;
  endtask

  initial begin
    repeat (4) @(posedge ring_clk);
    #1 ring_rst_n = 1'b1;
    core_reset(12);
    repeat (10) @(posedge clk);

    // Assert the reset at each cycle from the hit's capture to well past its
    // decision
    for (int offset = 0; offset < 10; offset++) begin
      hit_every_third_channel();
      repeat (offset) @(posedge clk);
      core_reset(12);
      repeat (12) @(posedge clk);
    end

    // The hits made decisions when no reset cut them
    hit_every_third_channel();
    repeat (12) @(posedge clk);

    if (seen_valid == 0) begin
      errors++;
      $error("no valid decision was seen, so the bench tests nothing");
    end
    if (phase_checked == 0) begin
      errors++;
      $error("no clock phase was checked");
    end
    if (checked == 0) begin
      errors++;
      $error("no sample was taken under reset");
    end
    if (errors == 0) begin
      $display("sg_valid_reset_tb: PASS, %0d samples under reset, %0d cycles with a valid decision", checked, seen_valid);
    end else begin
      $display("sg_valid_reset_tb: FAIL, %0d errors", errors);
    end
    $finish;
  end

endmodule
