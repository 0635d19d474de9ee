// Status hold under the core reset

`timescale 1ns/1fs

`ifndef STATUS_TOP_BITS
`define STATUS_TOP_BITS 32
`endif

// Checks of one status crossing
module status_hold_monitor #(
  parameter string NAME = "pair",
  parameter int    BITS = 32
) (
  input logic            ring_clk,
  input logic            request,
  input logic            request_sync,
  input logic            acknowledge,
  input logic            acknowledge_sync,
  input logic [BITS-1:0] status_hold,
  input logic [BITS-1:0] status_copy
);

  localparam int PHASES = 9;
  localparam int CRITICAL = 1;
  localparam int REPORTED = 6;

  // Phases by {request, request_sync, acknowledge, acknowledge_sync} at the fall
  function automatic string phase_name(int phase);
    case (phase)
      0: return "1000 request up";
      1: return "1100 request synchronised, clk edge before the copy";
      2: return "1100 request synchronised, copy before a clk edge";
      3: return "1110 acknowledge up";
      4: return "1111 acknowledge synchronised";
      5: return "0111 request down";
      6: return "0011 request low synchronised";
      7: return "0001 acknowledge down";
      8: return "0000 idle";
      default: return "outside the round trip";
    endcase
  endfunction

  // Results
  int hits [PHASES];
  int stable_failed_in [PHASES];
  int copy_failed_in [PHASES];
  int other_hits = 0;
  int critical_nonzero = 0;
  int stable_checked = 0;
  int copy_checked = 0;
  int stable_failures = 0;
  int copy_failures = 0;
  int reported = 0;

  // Trial state
  logic            in_trial = 1'b0;
  logic            guard = 1'b0;
  logic [3:0]      pattern;
  int              phase;
  realtime         fall_time;
  logic [BITS-1:0] held_at_fall;
  bit              trial_stable_failed;
  bit              trial_copy_failed;
  string           trial_stable_text;
  string           trial_copy_text;

  // Held word from the synchronised request to the copy edge
  logic            window = 1'b0;
  logic            window_changed = 1'b0;
  logic [BITS-1:0] held_at_sync;
  logic [BITS-1:0] changed_to;
  realtime         sync_time;
  realtime         change_time;
  logic            copy_pending = 1'b0;
  realtime         copy_time;

  initial begin
    for (int p = 0; p < PHASES; p++) begin
      hits[p] = 0;
      stable_failed_in[p] = 0;
      copy_failed_in[p] = 0;
    end
  end

  task automatic report(string text);
    reported++;
    if (reported <= REPORTED) begin
      $error("status_hold_tb: %s: %s", NAME, text);
    end
  endtask

  task automatic stable_failed(string text);
    stable_failures++;
    if (in_trial) begin
      if (!trial_stable_failed) trial_stable_text = text;
      trial_stable_failed = 1'b1;
    end else begin
      report(text);
    end
  endtask

  task automatic copy_failed(string text);
    copy_failures++;
    if (in_trial) begin
      if (!trial_copy_failed) trial_copy_text = text;
      trial_copy_failed = 1'b1;
    end else begin
      report(text);
    end
  endtask

  // Open the window as request_sync rises
  always @(posedge request_sync) begin
    window = 1'b1;
    window_changed = 1'b0;
    held_at_sync = status_hold;
    sync_time = $realtime;
  end

  always @(status_hold) begin
    if (window && !window_changed) begin
      window_changed = 1'b1;
      changed_to = status_hold;
      change_time = $realtime;
    end
  end

  // Read the signals as they stand before the edge
  always @(posedge ring_clk) begin
    // Compare the copy that the edge before loaded under the reset
    if (copy_pending) begin
      copy_pending = 1'b0;
      copy_checked++;
      if (status_copy !== held_at_fall) begin
        copy_failed($sformatf("copy at %0.3f ns brought %h, the held word was %h at the reset fall",
                              copy_time, status_copy, held_at_fall));
      end
    end

    // Close the window at the copy edge
    if (request_sync && !acknowledge) begin
      if (window) begin
        stable_checked++;
        if (window_changed || status_hold !== held_at_sync) begin
          stable_failed($sformatf("held word changed from %h to %h at %0.3f ns, between request_sync rising at %0.3f ns and the copy at %0.3f ns",
                                  held_at_sync, changed_to, change_time, sync_time, $realtime));
        end
      end
      window = 1'b0;
      if (guard) begin
        copy_pending = 1'b1;
        copy_time = $realtime;
      end
    end
  end

  // End the guard with the first request after the release
  always @(posedge request) begin
    guard = 1'b0;
  end

  // Take the handshake state and the held word as the reset falls
  task automatic start_trial();
    pattern = {request, request_sync, acknowledge, acknowledge_sync};
    held_at_fall = status_hold;
    fall_time = $realtime;
    guard = 1'b1;
    in_trial = 1'b1;
    trial_stable_failed = 1'b0;
    trial_copy_failed = 1'b0;
  endtask

  task automatic classify(bit clk_first);
    case (pattern)
      4'b1000: phase = 0;
      4'b1100: phase = clk_first ? 1 : 2;
      4'b1110: phase = 3;
      4'b1111: phase = 4;
      4'b0111: phase = 5;
      4'b0011: phase = 6;
      4'b0001: phase = 7;
      4'b0000: phase = 8;
      default: phase = -1;
    endcase
  endtask

  task automatic end_trial(int trial);
    in_trial = 1'b0;
    if (phase < 0) begin
      other_hits++;
      report($sformatf("trial %0d: handshake state %b at the reset fall at %0.3f ns", trial, pattern, fall_time));
      return;
    end
    hits[phase]++;
    if (phase == CRITICAL && held_at_fall != '0) critical_nonzero++;

    // Report the first failing trial of each phase
    if (stable_failed_in[phase] + copy_failed_in[phase] == 0) begin
      if (trial_stable_failed) begin
        $error("status_hold_tb: %s: trial %0d, reset fall at %0.3f ns in phase %s: %s",
               NAME, trial, fall_time, phase_name(phase), trial_stable_text);
      end
      if (trial_copy_failed) begin
        $error("status_hold_tb: %s: trial %0d, reset fall at %0.3f ns in phase %s: %s",
               NAME, trial, fall_time, phase_name(phase), trial_copy_text);
      end
    end
    if (trial_stable_failed) stable_failed_in[phase]++;
    if (trial_copy_failed) copy_failed_in[phase]++;
  endtask

  function automatic string padded(string text, int width);
    padded = text;
    while (padded.len() < width) padded = {padded, " "};
  endfunction

  // Print the phase table
  task automatic summary();
    for (int p = 0; p < PHASES; p++) begin
      $display("status_hold_tb: %s phase %s %4d trials, held word changed in %0d, wrong copy in %0d",
               padded(NAME, 9), padded(phase_name(p), 52), hits[p], stable_failed_in[p], copy_failed_in[p]);
    end
    $display("status_hold_tb: %s %0d copy edges with a held word compared, %0d copies under the reset compared, %0d critical trials with a nonzero held word",
             padded(NAME, 9), stable_checked, copy_checked, critical_nonzero);
  endtask

  // Collect what failed, for the verdict line
  task automatic judge(input int critical_minimum, output string faults);
    faults = "";
    for (int p = 0; p < PHASES; p++) begin
      if (hits[p] == 0) faults = {faults, $sformatf(", %s: phase %s never hit", NAME, phase_name(p))};
    end
    if (other_hits != 0) faults = {faults, $sformatf(", %s: %0d falls outside the round trip", NAME, other_hits)};
    if (critical_nonzero < critical_minimum) begin
      faults = {faults, $sformatf(", %s: critical phase hit %0d times with a nonzero held word, fewer than %0d",
                                  NAME, critical_nonzero, critical_minimum)};
    end
    if (stable_checked == 0) faults = {faults, $sformatf(", %s: no copy edge compared", NAME)};
    if (copy_checked == 0) faults = {faults, $sformatf(", %s: no copy under the reset compared", NAME)};
    if (stable_failures != 0) faults = {faults, $sformatf(", %s: held word check failed %0d times", NAME, stable_failures)};
    if (copy_failures != 0) faults = {faults, $sformatf(", %s: copy check failed %0d times", NAME, copy_failures)};
  endtask

endmodule

module status_hold_tb;

  localparam int  TOP_BITS = `STATUS_TOP_BITS;
  localparam int  COUNTERS = 2 + TOP_BITS / 16;
  localparam real RING_PERIOD = 50.0;
  localparam real RESET_LENGTH = 200.0;
  localparam int  CRITICAL_MINIMUM = 20;

  // Place every kind of edge on its own femtosecond grid, so that no two ever
  // coincide. clk rises on whole picoseconds and falls on half picoseconds,
  // ring_clk switches 250 fs and the reset 750 fs past a picosecond.
  localparam real CLK_START = 1.0;
  localparam real RING_START = 3.70025;
  localparam real RESET_SHIFT = 0.00075;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n;
  logic ring_rst_n;
  logic core_rst_n;

  real clk_period = 13.333;
  real step = 1.3;
  int  trials = 400;

  // Read the run settings
  initial begin
    void'($value$plusargs("period_ns=%f", clk_period));
    void'($value$plusargs("step_ns=%f", step));
    void'($value$plusargs("trials=%d", trials));

    // Round to whole picoseconds, which the edge grids need
    clk_period = $rtoi(clk_period * 1000.0 + 0.5) / 1000.0;
    step = $rtoi(step * 1000.0 + 0.5) / 1000.0;
  end

  // Clocks
  initial begin
    #(CLK_START);
    forever begin
      clk = 1'b1;
      #(clk_period / 2.0);
      clk = 1'b0;
      #(clk_period / 2.0);
    end
  end

  initial begin
    #(RING_START);
    forever begin
      ring_clk = 1'b1;
      #(RING_PERIOD / 2.0);
      ring_clk = 1'b0;
      #(RING_PERIOD / 2.0);
    end
  end

  // Core reset synchroniser of the top
  reset_sync u_core_reset (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_mode (1'b0),
    .rst_n_out (core_rst_n)
  );

  // Saturating event counts, cleared with the core
  logic [15:0] counts [COUNTERS];

  always @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      for (int i = 0; i < COUNTERS; i++) counts[i] <= '0;
    end else begin
      for (int i = 0; i < COUNTERS; i++) begin
        if ($urandom_range(1) == 1 && counts[i] != 16'hffff) counts[i] <= counts[i] + 16'd1;
      end
    end
  end

  logic [TOP_BITS-1:0] top_status;

  always_comb begin
    for (int i = 0; i < TOP_BITS / 16; i++) top_status[16*i +: 16] = counts[2 + i];
  end

  // Partition pair
  logic        partition_request;
  logic        partition_acknowledge;
  logic [31:0] partition_hold;

  sg_status_sync u_partition_hold (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (1'b0),
    .lost_events        (counts[0]),
    .discarded_events   (counts[1]),
    .status_acknowledge (partition_acknowledge),
    .status_request     (partition_request),
    .status_hold        (partition_hold)
  );

  sg_ring_node u_partition_node (
    .ring_clk           (ring_clk),
    .ring_rst_n         (ring_rst_n),
    .rst_n              (core_rst_n),
    .scan_en            (1'b0),
    .scan_mode          (1'b0),
    .ring_sdi           (1'b0),
    .ring_shift         (1'b0),
    .ring_upd           (1'b0),
    .ring_sdo           (),
    .config_hold        (),
    .config_request     (),
    .config_acknowledge (1'b0),
    .status_hold        (partition_hold),
    .status_request     (partition_request),
    .status_acknowledge (partition_acknowledge)
  );

  // Top pair
  logic                top_request;
  logic                top_acknowledge;
  logic [TOP_BITS-1:0] top_hold;

  cc_status_hold u_top_hold (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (1'b0),
    .status             (top_status),
    .status_acknowledge (top_acknowledge),
    .status_request     (top_request),
    .status_hold        (top_hold)
  );

  cc_ring_node u_top_node (
    .ring_clk           (ring_clk),
    .ring_rst_n         (ring_rst_n),
    .scan_en            (1'b0),
    .ring_sdi           (1'b0),
    .ring_shift         (1'b0),
    .ring_upd           (1'b0),
    .ring_sdo           (),
    .status_request     (top_request),
    .status_hold        (top_hold),
    .status_acknowledge (top_acknowledge)
  );

  // Checks of each pair
  status_hold_monitor #(.NAME("partition"), .BITS(32)) u_partition_monitor (
    .ring_clk         (ring_clk),
    .request          (partition_request),
    .request_sync     (u_partition_node.request_sync),
    .acknowledge      (partition_acknowledge),
    .acknowledge_sync (u_partition_hold.acknowledge_sync),
    .status_hold      (partition_hold),
    .status_copy      (u_partition_node.status_copy)
  );

  status_hold_monitor #(.NAME("top"), .BITS(TOP_BITS)) u_top_monitor (
    .ring_clk         (ring_clk),
    .request          (top_request),
    .request_sync     (u_top_node.request_sync),
    .acknowledge      (top_acknowledge),
    .acknowledge_sync (u_top_hold.acknowledge_sync),
    .status_hold      (top_hold),
    .status_copy      (u_top_node.status_copy)
  );

  // Wait for one whole transfer of each pair
  task automatic round_trip();
    fork
      begin
        wait (u_partition_hold.acknowledge_sync);
        wait (!u_partition_hold.acknowledge_sync);
      end
      begin
        wait (u_top_hold.acknowledge_sync);
        wait (!u_top_hold.acknowledge_sync);
      end
    join
  endtask

  realtime release_time;
  realtime first_rise;
  realtime reference;
  realtime fall_time;
  realtime clk_after;
  realtime ring_after;
  real     round_trip_longest = 0.0;
  real     round_trip_shortest = 1.0e9;
  int      start_edges_fewest = 1000;
  int      start_edges_most = 0;
  string   faults;
  string   pair_faults;

  initial begin
    #0;
    $display("status_hold_tb: clk %0.3f ns, ring_clk %0.1f ns, top status %0d bits, %0d trials %0.2f ns apart",
             clk_period, RING_PERIOD, TOP_BITS, trials, step);

    // Stop a run that hangs
    fork
      begin
        #(trials * 4000.0 + 20000.0);
        $display("status_hold_tb: FAIL, time-out at %0.1f ns", $realtime);
        $fatal(1, "status_hold_tb: time-out");
      end
    join_none

    // Power up both domains in reset
    #(RESET_SHIFT);
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #(RESET_LENGTH + 100.0);
    ring_rst_n = 1'b1;
    rst_n = 1'b1;
    round_trip();

    for (int trial = 0; trial < trials; trial++) begin
      // Take the reference at a request of the top
      @(posedge top_request);
      reference = $realtime;
      if (trial > 0) begin
        if (reference - first_rise > round_trip_longest) round_trip_longest = reference - first_rise;
        if (reference - first_rise < round_trip_shortest) round_trip_shortest = reference - first_rise;
      end

      // Assert the core reset at this trial's offset
      #(trial * step + RESET_SHIFT);
      fall_time = $realtime;
      u_partition_monitor.start_trial();
      u_top_monitor.start_trial();
      rst_n = 1'b0;

      // Find which clock has the next rising edge
      fork
        begin
          @(posedge clk);
          clk_after = $realtime;
        end
        begin
          @(posedge ring_clk);
          ring_after = $realtime;
        end
      join
      u_partition_monitor.classify(clk_after < ring_after);
      u_top_monitor.classify(clk_after < ring_after);

      // Release the reset and let the first transfer after it complete
      #(fall_time + RESET_LENGTH - $realtime);
      rst_n = 1'b1;
      @(posedge core_rst_n);
      release_time = $realtime;
      @(posedge top_request);
      first_rise = $realtime;
      if ($rtoi((first_rise - release_time) / clk_period + 0.5) < start_edges_fewest)
        start_edges_fewest = $rtoi((first_rise - release_time) / clk_period + 0.5);
      if ($rtoi((first_rise - release_time) / clk_period + 0.5) > start_edges_most)
        start_edges_most = $rtoi((first_rise - release_time) / clk_period + 0.5);
      round_trip();
      u_partition_monitor.end_trial(trial);
      u_top_monitor.end_trial(trial);

      if ((trial + 1) % 50 == 0 || trial + 1 == trials) begin
        $display("status_hold_tb: trial %0d of %0d at %0.1f ns, failures: partition %0d, top %0d",
                 trial + 1, trials, $realtime,
                 u_partition_monitor.stable_failures + u_partition_monitor.copy_failures,
                 u_top_monitor.stable_failures + u_top_monitor.copy_failures);
      end
    end

    // Report each pair's phases
    u_partition_monitor.summary();
    u_top_monitor.summary();
    $display("status_hold_tb: round trip %0.3f to %0.3f ns, offsets swept over %0.3f ns, first request %0d to %0d clk edges after the release",
             round_trip_shortest, round_trip_longest, trials * step, start_edges_fewest, start_edges_most);

    // Verdict
    faults = "";
    if ($bits(u_top_hold.status_hold) != TOP_BITS || $bits(u_top_node.status_copy) != TOP_BITS) begin
      faults = {faults, $sformatf(", the top pair holds %0d bits, not %0d", $bits(u_top_hold.status_hold), TOP_BITS)};
    end
    if (trials * step < 10 * RING_PERIOD || trials * step < round_trip_longest) begin
      faults = {faults, $sformatf(", offsets swept over %0.3f ns only", trials * step)};
    end
    u_partition_monitor.judge(CRITICAL_MINIMUM, pair_faults);
    faults = {faults, pair_faults};
    u_top_monitor.judge(CRITICAL_MINIMUM, pair_faults);
    faults = {faults, pair_faults};
    if (faults == "") begin
      $display("status_hold_tb: PASS, %0d trials in each pair", trials);
      $finish;
    end else begin
      $display("status_hold_tb: FAIL%s", faults);
      $fatal(1, "status_hold_tb: FAIL");
    end
  end

endmodule
