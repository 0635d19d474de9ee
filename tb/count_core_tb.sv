// Counting core testbench

`timescale 1ns/1ps

module count_core_tb;

  import cc_model_pkg::*;

  // Device ports
  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic ring_clk = 1'b0;
  logic ring_rst_n = 1'b1;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;
  logic [4*CHANNELS-1:0] disc_hit = '0;
  logic view_trig = 1'b0;
  logic [31:0] rd_data;
  logic rd_valid;
  logic rd_last;
  logic rd_ready = 1'b1;
  logic ring_sdi = 1'b0;
  logic ring_shift = 1'b0;
  logic ring_upd = 1'b0;
  logic ring_sdo;

  count_core dut (.*);

  // Run settings
  real clk_half = 6.667;
  real ring_half = 25.0;
  real ring_start = 3.0;
  string test_name = "";
  int seed = 1;
  cc_random random = null;
  cc_model model = null;

  // Check bookkeeping
  int compared [string];
  int mismatched [string];
  string required [$];
  int failures = 0;
  string first_failure = "";
  bit finished = 0;

  function automatic void check(string name, bit ok, string message);
    if (!compared.exists(name)) begin
      compared[name] = 0;
      mismatched[name] = 0;
    end
    compared[name]++;
    if (!ok) begin
      mismatched[name]++;
      failures++;
      if (first_failure == "")
        first_failure = $sformatf("%s: %s", name, message);
      if (mismatched[name] <= 8)
        $display("[%0t ns, edge %0d] FAIL %s: %s", $time, edge_count, name, message);
    end
  endfunction

  function automatic void fail(string message);
    check("bench", 0, message);
  endfunction

  function automatic void require(string name);
    foreach (required[i])
      if (required[i] == name)
        return;
    required.push_back(name);
  endfunction

  task automatic finish_run();
    string reason = first_failure;
    finished = 1;
    $display("Summary of checks:");
    foreach (compared[name])
      $display("  %s: %0d compared, %0d mismatches", name, compared[name], mismatched[name]);
    foreach (required[i])
      if (!compared.exists(required[i]) || compared[required[i]] == 0) begin
        failures++;
        if (reason == "")
          reason = $sformatf("check '%s' compared nothing", required[i]);
      end
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d failures, first: %s", failures, reason);
    $finish;
  endtask

  // Watchdog in simulated time
  real watchdog_ns = 1.0e6;

  initial begin : watchdog
    #1;
    #(watchdog_ns);
    if (!finished) begin
      fail($sformatf("watchdog expired after %0.0f ns in test %s", watchdog_ns, test_name));
      finish_run();
    end
  end

  // Reset synchronisers as the specification times them
  logic core_sync1 = 1'b0;
  logic core_sync2 = 1'b0;
  logic ring_sync1 = 1'b0;
  logic ring_sync2 = 1'b0;
  logic ring_core1 = 1'b0;
  logic ring_core2 = 1'b0;

  always @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      core_sync1 <= 1'b0;
      core_sync2 <= 1'b0;
    end
    else begin
      core_sync1 <= 1'b1;
      core_sync2 <= core_sync1;
    end

  always @(posedge ring_clk or negedge ring_rst_n)
    if (!ring_rst_n) begin
      ring_sync1 <= 1'b0;
      ring_sync2 <= 1'b0;
    end
    else begin
      ring_sync1 <= 1'b1;
      ring_sync2 <= ring_sync1;
    end

  always @(posedge ring_clk or negedge core_sync2)
    if (!core_sync2) begin
      ring_core1 <= 1'b0;
      ring_core2 <= 1'b0;
    end
    else begin
      ring_core1 <= 1'b1;
      ring_core2 <= ring_core1;
    end

  // Scan mode passes the reset ports through every synchroniser
  logic core_released;
  logic ring_released;
  logic ring_core_released;

  assign core_released = scan_mode ? rst_n : core_sync2;
  assign ring_released = scan_mode ? ring_rst_n : ring_sync2;
  assign ring_core_released = scan_mode ? rst_n : ring_core2;

  // Clock edges
  int edge_count = 0;
  real edge_time = 0.0;
  bit active_at_edge = 0;
  int current_edge = 0;
  event cycle_done;
  bit core_reset_fell = 0;
  bit judging = 0;

  // Configuration transfers on their way to the core
  typedef struct {
    int edge_number;
    logic [PARTITIONS*CONFIG_BITS-1:0] words;
  } apply_t;

  apply_t applies [$];
  bit transfer_flag = 0;
  config_word_t hold_word [PARTITIONS];
  int unsettled_first [$];
  int unsettled_last [$];
  bit allow_unsettled = 0;
  bit clear_readout_slack = 0;

  always @(posedge clk) begin : edge_counter
    edge_count <= edge_count + 1;
    edge_time <= $realtime;
    active_at_edge <= core_released && rst_n;
    if (transfer_flag) begin
      apply_t item;
      transfer_flag = 0;
      item.edge_number = edge_count + 1 + 4;
      for (int p = 0; p < PARTITIONS; p++)
        item.words[p*CONFIG_BITS +: CONFIG_BITS] = hold_word[p];
      applies.push_back(item);
      unsettled_first.push_back(edge_count + 1 - WINDOW - 3);
      unsettled_last.push_back(edge_count + 1 + 7);
    end
  end

  always @(negedge rst_n) begin
    core_reset_fell = 1;
    transfer_flag = 0;
    applies.delete();
  end

  // Stimulus schedule
  logic [4*CHANNELS-1:0] hit_schedule [int];
  bit trigger_schedule [int];
  bit trigger_level = 0;
  logic [4*CHANNELS-1:0] applied_disc = '0;
  bit applied_trigger = 0;
  bit applied_ready = 1;
  int ready_mode = 0;
  int ready_low_percent = 0;
  int ready_low_first = -1;
  int ready_low_last = -1;

  function automatic void add_hit_bits(int sample, int channel, logic [3:0] bits);
    logic [4*CHANNELS-1:0] frame;

    // Read the schedule only where a key exists, because a read creates the key
    if (sample <= current_edge + 1)
      fail($sformatf("hit for edge %0d scheduled at edge %0d", sample, current_edge));
    frame = '0;
    if (hit_schedule.exists(sample))
      frame = hit_schedule[sample];
    frame[4*channel +: 4] = frame[4*channel +: 4] | bits;
    hit_schedule[sample] = frame;
  endfunction

  function automatic void add_hit(int sample, int channel, int code);
    add_hit_bits(sample, channel, code_bits(code));
  endfunction

  function automatic void schedule_trigger(int sample);
    if (sample <= current_edge + 1)
      fail($sformatf("trigger for edge %0d scheduled at edge %0d", sample, current_edge));
    trigger_schedule[sample] = 1;
  endfunction

  function automatic bit unsettled(int k);
    foreach (unsettled_first[i])
      if (k >= unsettled_first[i] && k <= unsettled_last[i])
        return 1;
    if (model.was_active && k >= model.clear_end - 24 && k <= model.clear_end + 16)
      return 1;
    return 0;
  endfunction

  // Readout monitor
  class cc_observed;
    int unsigned words [WORDS];
    int view;
    int tag;
    int first_edge;
    int mismatches;
    int events [PARTITIONS];
    int boundary_margin;
  endclass

  bit unchecked [WORDS];

  cc_readout readout_expected = null;

  // Track the open readout in a bit: the simulator got a null test wrong for a handle
  // assigned in another function
  bit readout_open = 0;
  cc_observed observed [int];
  cc_observed observing = null;
  int readout_sequence = 0;
  int readout_word = 0;
  int readout_first_edge = 0;
  int readout_first_transfer = 0;
  int readout_mismatches = 0;
  bit readout_contiguous = 1;
  int last_ready_low_edge = -1000;
  bit previous_valid = 0;
  bit previous_taken = 0;
  logic [31:0] previous_data = '0;
  logic previous_last = 1'b0;
  int readout_cycles_max = 0;
  bit late_reported = 0;
  bit unexpected_readout = 0;
  longint lost_counts = 0;

  // Choose between two texts without padding them to one width
  function automatic string choose(bit condition, string when_true, string when_false);
    if (condition)
      return when_true;
    return when_false;
  endfunction

  function automatic string set_name(int tag);
    return choose(tag == 0, "A", "B");
  endfunction

  function automatic void abort_readout(string why);
    if (readout_open)
      $display("[edge %0d] readout of view %0d cut at word %0d by %s", current_edge,
               readout_expected.view, readout_word, why);
    readout_open = 0;
    readout_expected = null;
    observing = null;
    previous_valid = 0;
    previous_taken = 0;
    late_reported = 0;
    unexpected_readout = 0;
  endfunction

  function automatic void compare_word(int k);
    int i = readout_word;
    int clean = int'(rd_data[15:0]);
    int merged = int'(rd_data[31:16]);
    bit ok = unchecked[i] ||
             (clean >= readout_expected.clean_low[i] && clean <= readout_expected.clean_high[i] &&
              merged >= readout_expected.merged_low[i] && merged <= readout_expected.merged_high[i]);
    observing.words[i] = rd_data;
    if (!ok) begin
      readout_mismatches++;
      if (readout_mismatches <= 6)
        $display("[edge %0d] readout view %0d word %0d (channel %0d level %0d): expected clean %0d merged %0d (%0d and %0d with no queue loss), seen clean %0d merged %0d",
                 k, readout_expected.view, i, i / LEVELS, i % LEVELS,
                 readout_expected.clean[i], readout_expected.merged[i], readout_expected.clean_lossless[i],
                 readout_expected.merged_lossless[i], clean, merged);
    end
    if (clean < readout_expected.clean_lossless[i])
      lost_counts += readout_expected.clean_lossless[i] - clean;
    if (merged < readout_expected.merged_lossless[i])
      lost_counts += readout_expected.merged_lossless[i] - merged;
    check("rd_last on word 1535 only", rd_last === (i == WORDS - 1),
          $sformatf("word %0d rd_last %b", i, rd_last));
  endfunction

  function automatic void start_readout_check(int k);
    int expected_edge;
    readout_expected = model.readouts.pop_front();
    readout_open = 1;
    observing = new();
    observing.view = readout_expected.view;
    observing.tag = readout_expected.tag;
    observing.first_edge = k;
    observing.boundary_margin = readout_expected.boundary_margin;
    for (int p = 0; p < PARTITIONS; p++)
      observing.events[p] = readout_expected.events[p];
    readout_word = 0;
    readout_first_edge = k;
    readout_mismatches = 0;
    readout_contiguous = 1;
    expected_edge = readout_expected.start_edge + READOUT_FIRST_WORD;
    if (last_ready_low_edge < readout_expected.start_edge && !late_reported)
      check("readout start edge",
            k >= expected_edge - readout_expected.start_early && k <= expected_edge + readout_expected.start_late,
            $sformatf("view %0d: first rd_valid at edge %0d, expected %0d (release edge %0d, allowed -%0d/+%0d)",
                      readout_expected.view, k, expected_edge, readout_expected.start_edge,
                      readout_expected.start_early, readout_expected.start_late));
    if (k != expected_edge)
      model.readout_end_at(k - READOUT_FIRST_WORD + READOUT_FINISH);
    late_reported = 0;
  endfunction

  function automatic void finish_readout_check(int k);
    cc_observed done = observing;
    int cycles = k - readout_first_transfer + 1;
    done.mismatches = readout_mismatches;
    observed[readout_sequence] = done;
    $display("[edge %0d] readout view %0d (set %s): %0d words compared, %0d mismatches, %0d cycles first to last word%s",
               k, done.view, set_name(done.tag), WORDS, readout_mismatches, cycles,
               choose(readout_contiguous, "", " (rd_ready stalls)"));
    check("readout words", readout_mismatches == 0,
          $sformatf("view %0d: %0d of %0d words differ from the model", done.view, readout_mismatches, WORDS));
    if (readout_contiguous && cycles > readout_cycles_max)
      readout_cycles_max = cycles;
    if (model.readout_finish < 0)
      model.readout_end_at(k);
    readout_sequence++;
    readout_open = 0;
    readout_expected = null;
    observing = null;
  endfunction

  function automatic void monitor(int k);
    bit valid_now = rd_valid === 1'b1;
    bit new_word;
    if (!judging)
      return;
    if (!rst_n || !core_released) begin
      check("rd_valid low in reset", rd_valid === 1'b0, "rd_valid high while the core reset is asserted");
      if (readout_open || unexpected_readout)
        abort_readout("the core reset");
      late_reported = 0;
      model.readouts.delete();
      return;
    end
    if (previous_valid && !previous_taken)
      check("rd_valid and rd_data held until taken",
            valid_now && rd_data === previous_data && rd_last === previous_last,
            $sformatf("valid %b data %h last %b after valid %b data %h last %b", rd_valid, rd_data, rd_last,
                      previous_valid, previous_data, previous_last));
    new_word = valid_now && (!previous_valid || previous_taken);
    if (new_word) begin
      if (!readout_open && !unexpected_readout) begin
        if (model.readouts.size() == 0) begin
          fail($sformatf("rd_valid at edge %0d with no readout due; its words are not compared", k));
          unexpected_readout = 1;
        end
        else
          start_readout_check(k);
      end
      if (readout_open) begin
        if (readout_word > 0 && k != readout_first_edge + readout_word)
          readout_contiguous = 0;
        compare_word(k);
      end
    end

    // A late readout is reported once and still compared when it comes
    if (!readout_open && model.readouts.size() != 0 && !late_reported &&
        k > model.readouts[0].start_edge + READOUT_FIRST_WORD + model.readouts[0].start_late) begin
      check("readout start edge", 0, $sformatf("view %0d: no rd_valid by edge %0d, expected at edge %0d",
                                             model.readouts[0].view, k,
                                             model.readouts[0].start_edge + READOUT_FIRST_WORD));
      late_reported = 1;
    end
    if (!readout_open && model.readouts.size() != 0 && late_reported &&
        k > model.readouts[0].start_edge + READOUT_FIRST_WORD + 4000) begin
      fail($sformatf("view %0d: no readout came", model.readouts[0].view));
      void'(model.readouts.pop_front());
      late_reported = 0;
    end
    previous_valid = valid_now;
    previous_data = rd_data;
    previous_last = rd_last;
  endfunction

  function automatic bit next_ready(int k);
    if (ready_low_first >= 0 && k >= ready_low_first && k <= ready_low_last)
      return 0;
    if (ready_mode == 1)
      return !random.chance(ready_low_percent);
    return 1;
  endfunction

  // Per-cycle driver: model, monitor, next inputs
  always @(negedge clk) begin : cycle_driver
    int k;
    k = edge_count;
    model.edge_step(k, active_at_edge, applied_disc, applied_trigger);
    if (core_reset_fell || !rst_n) begin
      model.edge_step(k, 0, '0, 0);
      core_reset_fell = 0;
      hold_transfer_cancel();
    end
    while (applies.size() != 0 && applies[0].edge_number <= k + 1) begin
      apply_t item;
      item = applies.pop_front();
      for (int p = 0; p < PARTITIONS; p++)
        model.config_in_force[p] = item.words[p*CONFIG_BITS +: CONFIG_BITS];
    end

    // The clear's last edge is not fixed to the cycle, so a trigger held by it gets a window
    if (clear_readout_slack)
      foreach (model.readouts[i])
        if (model.readouts[i].start_late == 0 && model.readouts[i].start_edge <= model.clear_end + 8) begin
          model.readouts[i].start_early = 4;
          model.readouts[i].start_late = 12;
        end
    monitor(k);

    // inputs for the next edge
    applied_disc = '0;
    if (hit_schedule.exists(k + 1)) begin
      applied_disc = hit_schedule[k + 1];
      hit_schedule.delete(k + 1);
      if (applied_disc != '0 && !allow_unsettled && unsettled(k + 1))
        fail($sformatf("hits driven for edge %0d inside a window where the core configuration or run changes", k + 1));
    end
    begin
      int key;
      while (hit_schedule.first(key) && key <= k + 1)
        hit_schedule.delete(key);
    end
    applied_trigger = trigger_level;
    if (trigger_schedule.exists(k + 1)) begin
      applied_trigger = 1;
      trigger_schedule.delete(k + 1);
    end
    applied_ready = next_ready(k + 1);
    if (!applied_ready) begin
      last_ready_low_edge = k + 1;
      if (model.readout_active)
        model.readout_end_unknown();
      if (readout_open)
        readout_contiguous = 0;
    end
    previous_taken = previous_valid && applied_ready;
    if (previous_taken && unexpected_readout && rd_last === 1'b1)
      unexpected_readout = 0;
    if (previous_taken && readout_open) begin
      if (readout_word == 0)
        readout_first_transfer = k + 1;
      readout_word++;
      if (readout_word == WORDS)
        finish_readout_check(k + 1);
    end
    disc_hit = applied_disc;
    view_trig = applied_trigger;
    rd_ready = applied_ready;
    current_edge = k;
    -> cycle_done;
  end

  // Register ring
  typedef struct packed {
    bit mark;
    bit shift;
    bit update;
    bit data;
  } ring_op_t;

  ring_op_t ring_ops [$];
  bit ring_image [RING_BITS];
  bit ring_known [RING_BITS];
  bit ring_status_check = 0;
  bit ring_recording = 0;
  bit ring_reads [$];
  config_word_t ring_words [PARTITIONS];
  real ring_mark_time = 0.0;
  int ring_marks = 0;

  function automatic int node_base(int p);
    return (PARTITIONS - 1 - p) * NODE_BITS;
  endfunction

  function automatic void hold_transfer_cancel();
    applies.delete();
  endfunction

  function automatic void ring_update_effect();
    logic [15:0] top_low = 16'(model.dropped_counter);
    logic [15:0] top_high = 16'(model.view_counter);
    for (int p = 0; p < PARTITIONS; p++) begin
      int base = node_base(p);
      logic [15:0] lost = 16'(model.lost_counter[p]);
      logic [15:0] discarded = 16'(model.discarded_counter[p]);
      for (int i = 0; i < 16; i++) begin
        ring_image[base + LOST_LSB + i] = lost[i];
        ring_known[base + LOST_LSB + i] = ring_status_check;
        ring_image[base + DISCARDED_LSB + i] = discarded[i];
        ring_known[base + DISCARDED_LSB + i] = ring_status_check;
      end
      for (int i = 0; i < CONFIG_BITS; i++)
        hold_word[p][i] = ring_image[base + i];
    end
    for (int i = 0; i < 16; i++) begin
      ring_image[PARTITIONS * NODE_BITS + i] = top_low[i];
      ring_image[PARTITIONS * NODE_BITS + 16 + i] = top_high[i];
      ring_known[PARTITIONS * NODE_BITS + i] = ring_status_check;
      ring_known[PARTITIONS * NODE_BITS + 16 + i] = ring_status_check;
    end
    if (ring_core_released)
      transfer_flag = 1;
  endfunction

  always @(posedge ring_clk) begin : ring_effect
    if (ring_released && ring_rst_n) begin
      if (ring_upd)
        ring_update_effect();
      else if (ring_shift) begin
        for (int j = 0; j < RING_BITS - 1; j++) begin
          ring_image[j] = ring_image[j + 1];
          ring_known[j] = ring_known[j + 1];
        end
        ring_image[RING_BITS - 1] = ring_sdi;
        ring_known[RING_BITS - 1] = 1;
      end
    end
  end

  always @(negedge ring_rst_n) begin
    for (int j = 0; j < RING_BITS; j++) begin
      ring_image[j] = 0;
      ring_known[j] = 1;
    end
  end

  always @(negedge ring_clk) begin : ring_driver
    ring_op_t op;
    op = '0;
    if (judging && ring_known[0])
      check("ring read-back bits", ring_sdo === ring_image[0],
            $sformatf("ring_sdo %b, expected %b", ring_sdo, ring_image[0]));
    if (ring_ops.size() != 0)
      op = ring_ops.pop_front();
    if (op.mark) begin
      ring_mark_time = $realtime;
      ring_marks++;
    end
    if (op.shift && ring_recording)
      ring_reads.push_back(ring_sdo === 1'b1);
    ring_shift = op.shift;
    ring_upd = op.update;
    ring_sdi = op.data;
  end

  // Ring operations
  function automatic void ring_queue_idle(int cycles);
    for (int i = 0; i < cycles; i++)
      ring_ops.push_back('0);
  endfunction

  function automatic void ring_queue_shift(bit data);
    ring_op_t op = '0;
    op.shift = 1;
    op.data = data;
    ring_ops.push_back(op);
  endfunction

  function automatic void ring_queue_update();
    ring_op_t op = '0;
    op.update = 1;
    op.mark = 1;
    ring_ops.push_back(op);
  endfunction

  function automatic void ring_queue_image(config_word_t words [PARTITIONS]);
    bit stream [RING_BITS];
    for (int j = 0; j < RING_BITS; j++)
      stream[j] = 0;
    for (int p = 0; p < PARTITIONS; p++) begin
      ring_words[p] = words[p];
      for (int i = 0; i < CONFIG_BITS; i++)
        stream[node_base(p) + i] = words[p][i];
    end
    for (int j = 0; j < RING_BITS; j++)
      ring_queue_shift(stream[j]);
  endfunction

  // Status fields: lost and discarded of each partition, then dropped triggers and views
  localparam int STATUS_FIELDS = 2 * PARTITIONS + 2;

  typedef int status_t [STATUS_FIELDS];

  function automatic void decode_status(output status_t seen);
    for (int f = 0; f < STATUS_FIELDS; f++)
      seen[f] = -1;
    if (ring_reads.size() != RING_BITS)
      return;
    for (int f = 0; f < STATUS_FIELDS; f++)
      seen[f] = 0;
    for (int i = 0; i < 16; i++) begin
      for (int p = 0; p < PARTITIONS; p++) begin
        seen[2 * p] |= int'(ring_reads[node_base(p) + LOST_LSB + i]) << i;
        seen[2 * p + 1] |= int'(ring_reads[node_base(p) + DISCARDED_LSB + i]) << i;
      end
      seen[2 * PARTITIONS] |= int'(ring_reads[PARTITIONS * NODE_BITS + i]) << i;
      seen[2 * PARTITIONS + 1] |= int'(ring_reads[PARTITIONS * NODE_BITS + 16 + i]) << i;
    end
  endfunction

  function automatic void model_status(output status_t fields);
    for (int p = 0; p < PARTITIONS; p++) begin
      fields[2 * p] = model.lost_counter[p];
      fields[2 * p + 1] = model.discarded_counter[p];
    end
    fields[2 * PARTITIONS] = model.dropped_counter;
    fields[2 * PARTITIONS + 1] = model.view_counter;
  endfunction

  function automatic string status_text(status_t fields);
    string text = $sformatf("dropped %0d, views %0d, lost", fields[2 * PARTITIONS], fields[2 * PARTITIONS + 1]);
    for (int p = 0; p < PARTITIONS; p++)
      text = $sformatf("%s %0d", text, fields[2 * p]);
    text = {text, ", discarded"};
    for (int p = 0; p < PARTITIONS; p++)
      text = $sformatf("%s %0d", text, fields[2 * p + 1]);
    return text;
  endfunction

  // Model counts after each clk edge, with the edge's time
  typedef struct {
    real at;
    status_t fields;
  } status_sample_t;

  status_sample_t status_history [$];

  function automatic bit status_before(real t, bit inclusive, output status_t fields);
    for (int i = status_history.size() - 1; i >= 0; i--)
      if (status_history[i].at < t || (inclusive && status_history[i].at == t)) begin
        fields = status_history[i].fields;
        return 1;
      end
    return 0;
  endfunction

  // Hand-computed expectations
  function automatic void expect_word(int readout_number, int channel, int level, int clean, int merged, string what);
    int unsigned word;
    if (!observed.exists(readout_number)) begin
      check("directed expectations", 0, $sformatf("%s: readout %0d missing", what, readout_number));
      return;
    end
    word = observed[readout_number].words[channel * LEVELS + level];
    check("directed expectations", word[15:0] == clean && word[31:16] == merged,
          $sformatf("%s: channel %0d level %0d expected clean %0d merged %0d, seen clean %0d merged %0d",
                    what, channel, level, clean, merged, word[15:0], word[31:16]));
  endfunction

  function automatic int channel_total(int readout_number, int channel);
    int total = 0;
    for (int level = 0; level < LEVELS; level++) begin
      int unsigned word = observed[readout_number].words[channel * LEVELS + level];
      total += int'(word[15:0]) + int'(word[31:16]);
    end
    return total;
  endfunction

  function automatic int view_total(int readout_number);
    int total = 0;
    for (int w = 0; w < WORDS; w++)
      total += int'(observed[readout_number].words[w][15:0]) + int'(observed[readout_number].words[w][31:16]);
    return total;
  endfunction

  // Global channel from partition, local strip and segment
  function automatic int place(int p, int local_strip, int segment);
    return channel_of(LOCAL_STRIPS * p + local_strip, segment);
  endfunction

  initial begin : judge_start
    #2;
    repeat (2)
      @(posedge clk);
    judging = 1;
  end

  // Test procedures sit in a class so that each compiles to a function of its own, which
  // keeps the build short
  class cc_tests;

    // Flags shared with forked processes
    bit trials_done;
    bit hot_done;
    bit stop_traffic;
    bit status_done;
    bit status_recording;

    // Status fields decoded from the last ring read
    status_t status_seen;

    task ring_wait();
      while (ring_ops.size() != 0)
        @(negedge ring_clk);
      @(negedge ring_clk);
    endtask

    task wait_applied();
      ring_wait();
      repeat (3)
        @(cycle_done);
      while (transfer_flag || applies.size() != 0)
        @(cycle_done);
      repeat (4)
        @(cycle_done);
    endtask

    // Shift a configuration in, update, and wait until the core uses it
    task ring_write(config_word_t words [PARTITIONS]);
      ring_queue_image(words);
      ring_queue_update();
      ring_queue_idle(16);
      wait_applied();
    endtask

    // Load the status fields and shift them out, keeping the configuration
    task ring_read_status(string label);
      int bits_before = compared.exists("ring read-back bits") ? compared["ring read-back bits"] : 0;
      int failed_before = mismatched.exists("ring read-back bits") ? mismatched["ring read-back bits"] : 0;
      int bits_after;
      int failed_after;
      status_t seen;
      ring_wait();
      repeat (40)
        @(negedge ring_clk);
      ring_status_check = 1;
      ring_queue_update();
      ring_queue_idle(2);
      ring_wait();
      ring_status_check = 0;
      ring_reads.delete();
      ring_recording = 1;
      ring_queue_image(ring_words);
      ring_queue_idle(14);
      ring_wait();
      ring_recording = 0;
      decode_status(seen);
      bits_after = compared["ring read-back bits"];
      failed_after = mismatched["ring read-back bits"];
      $display("[edge %0d] ring status read (%s): dropped %0d, views %0d, lost %0d %0d %0d %0d, discarded %0d %0d %0d %0d (model: %0d, %0d, lost %0d %0d %0d %0d, discarded %0d %0d %0d %0d)",
               current_edge, label, seen[8], seen[9], seen[0], seen[2], seen[4], seen[6], seen[1], seen[3], seen[5], seen[7],
               model.dropped_counter, model.view_counter,
               model.lost_counter[0], model.lost_counter[1], model.lost_counter[2], model.lost_counter[3],
               model.discarded_counter[0], model.discarded_counter[1], model.discarded_counter[2],
               model.discarded_counter[3]);
      status_seen = seen;
      check("ring status read", bits_after - bits_before >= RING_BITS && failed_after == failed_before,
            $sformatf("%s: %0d bits compared, %0d mismatches", label, bits_after - bits_before, failed_after - failed_before));
    endtask

    // Waiting
    task wait_edges(int count);
      repeat (count)
        @(cycle_done);
    endtask

    task wait_until_edge(int k);
      while (current_edge < k)
        @(cycle_done);
    endtask

    task wait_clear();
      while (!model.was_active)
        @(cycle_done);
      wait_until_edge(model.clear_end + 20);
    endtask

    task wait_readout(int readout_number);
      int limit = current_edge + 8000;
      while (readout_sequence <= readout_number && current_edge < limit)
        @(cycle_done);
      if (readout_sequence <= readout_number)
        fail($sformatf("readout %0d did not complete by edge %0d", readout_number, limit));
    endtask

    task wait_idle();
      int limit = current_edge + 8000;
      while ((!model.idle(current_edge) || readout_open || model.readouts.size() != 0 ||
              hit_schedule.size() != 0) && current_edge < limit)
        @(cycle_done);
      if (current_edge >= limit)
        fail($sformatf("core did not return to idle: held %0d release %0d readout %0d queues %0d monitor %0d records %0d stimulus %0d",
                       model.held, model.release_pending, model.readout_active, model.queues_empty(), readout_open,
                       model.readouts.size(), hit_schedule.size()));
      wait_edges(4);
    endtask

    // End a view with a trigger and check its readout
    task end_view(output int readout_number);
      int t;
      wait_edges(1);
      t = current_edge + 2;
      readout_number = readout_sequence;
      schedule_trigger(t);
      wait_readout(readout_number);
    endtask

    // Reset control
    task power_up(real reset_ns);
      #1;
      rst_n = 1'b0;
      ring_rst_n = 1'b0;
      #(reset_ns);
      ring_rst_n = 1'b1;
      #(clk_half * 0.7);
      rst_n = 1'b1;
      wait_clear();
    endtask

    // Workload stimulus
    function void add_photon(int sample, int channel);
      int code = random.range(1, 4);
      logic [3:0] bits = code_bits(code);
      if (random.chance(10))
        bits = 4'(1 << (code - 1));
      add_hit_bits(sample, channel, bits);
      if (code > 1 && random.chance(25))
        add_hit(sample, model.neighbours[channel][random.below(model.neighbours[channel].size())],
                random.range(1, code - 1));
      if (random.chance(20))
        add_hit(sample + 1, channel, random.range(1, code));
    endfunction

    // Photons on random channels, steered to a rate of events per partition
    function void generate_load(int sample, real rate, int first_sample, int base [PARTITIONS]);
      for (int p = 0; p < PARTITIONS; p++) begin
        real deficit = rate * real'(sample - first_sample - 6) - real'(model.partition_events[p] - base[p]);
        int permille = 340 + int'(deficit * 15.0);
        if (permille < 100)
          permille = 100;
        if (permille > 650)
          permille = 650;
        for (int trial = 0; trial < 3; trial++)
          if (random.below(1000) < permille)
            add_photon(sample, LOCAL_CHANNELS * p + random.below(LOCAL_CHANNELS));
      end
    endfunction

    function void generate_light(int sample, int permille);
      for (int p = 0; p < PARTITIONS; p++)
        if (random.below(1000) < permille)
          add_photon(sample, LOCAL_CHANNELS * p + random.below(LOCAL_CHANNELS));
    endfunction

    // Traffic whose counts tell the reset configuration from images X and Z
    task discriminator_traffic();
      int s = current_edge + 4;
      for (int p = 0; p < PARTITIONS; p++) begin
        add_hit(s, place(p, 0, 10), 2);
        add_hit(s + 6, place(p, 1, 8), 2);
        add_hit(s + 12, place(p, 3, 4), 2);
        add_hit(s + 14, place(p, 3, 4), 3);
        add_hit(s + 20, place(p, 5, 0), 1);
      end
      wait_until_edge(s + 40);
    endtask

    function config_word_t image_x();
      config_word_t word = with_length(with_mask(default_config(), 10, 1), 2);
      return with_entry(word, binmap_index(0, 0, 0), 1, 6);
    endfunction

    function config_word_t image_z();
      config_word_t word = with_length(with_mask(default_config(), 20, 1), 3);
      return with_entry(word, binmap_index(0, 0, 0), 1, 4);
    endfunction

    function bit config_is_default();
      for (int p = 0; p < PARTITIONS; p++)
        if (model.config_in_force[p] !== default_config())
          return 0;
      return 1;
    endfunction

    // Twenty full-load views compared word by word
    task test_workload();
      localparam int VIEWS = 20;
      localparam int VIEW_CYCLES = 1600;
      // Hits stop 48 cycles before each trigger. An event reaches its queue write at the
      // crossbar 9 edges after its sample at the earliest, and later when it waits in the
      // partition queue. Only writes up to the edge after the trigger count in the old view,
      // so without the gap a hit near the trigger could fall in either view. The model
      // checks the margin that each view kept.
      localparam int QUIET = 48;
      int first_sequence;
      int start;
      int full_views = 0;
      int base [PARTITIONS];
      watchdog_ns = 2.0 * clk_half * 42000.0;
      require("readout words");
      require("readout start edge");
      require("ring status read");
      require("full-load views");
      power_up(250.0);
      first_sequence = readout_sequence;
      start = current_edge + 4;
      for (int v = 0; v < VIEWS; v++) begin
        int view_first = start + v * VIEW_CYCLES;
        int trigger_edge = view_first + VIEW_CYCLES - 1;
        wait_until_edge(view_first - 2);
        for (int p = 0; p < PARTITIONS; p++)
          base[p] = model.partition_events[p];
        for (int n = view_first; n < trigger_edge - QUIET; n++) begin
          wait_until_edge(n - 2);
          generate_load(n, 0.79, view_first, base);
        end
        wait_until_edge(trigger_edge - 2);
        schedule_trigger(trigger_edge);
        if (v % 5 == 4)
          $display("[edge %0d] workload: %0d views driven", current_edge, v + 1);
      end
      status_done = 0;
      fork
        begin
          ring_read_status("after the workload");
          status_done = 1;
        end
      join_none
      wait_readout(first_sequence + VIEWS - 1);
      while (!status_done)
        @(cycle_done);
      for (int v = 0; v < VIEWS; v++) begin
        real rate [PARTITIONS];
        bit full;
        if (!observed.exists(first_sequence + v))
          continue;
        full = observed[first_sequence + v].mismatches == 0;
        for (int p = 0; p < PARTITIONS; p++) begin
          rate[p] = real'(observed[first_sequence + v].events[p]) / real'(VIEW_CYCLES);
          if (rate[p] < 0.75)
            full = 0;
        end
        check("quiet gap before each trigger", observed[first_sequence + v].boundary_margin >= 4,
              $sformatf("view %0d: last event of the view reached the crossbar %0d edges before the view flip",
                        v, observed[first_sequence + v].boundary_margin));
        $display("view %0d: events per partition per cycle %0.3f %0.3f %0.3f %0.3f, last crossbar write %0d edges before the flip%s",
                 v, rate[0], rate[1], rate[2], rate[3], observed[first_sequence + v].boundary_margin,
                 choose(full, "", ", not a full-load view"));
        if (full)
          full_views++;
      end
      check("full-load views", full_views == VIEWS, $sformatf("%0d of %0d views at full load and matching", full_views, VIEWS));
      $display("workload: %0d events, %0d lost in the partition queues, %0d counts short in the readouts",
               model.events_total, model.events_lost, lost_counts);
      $display("FIGURE lost_counts %0d", lost_counts);
      $display("FIGURE full_load_views %0d", full_views);
      $display("FIGURE readout_cycles %0d", readout_cycles_max);
    endtask

    // Four increments per cycle on spread addresses, then rd_ready stalls
    task test_throughput();
      localparam int SAMPLES = 1024;
      int n0;
      int n_last;
      int readout_number;
      int w_first;
      int w_last;
      int total;
      real per_cycle;
      watchdog_ns = 2.0 * clk_half * 9000.0;
      require("readout words");
      require("readout start edge");
      require("throughput burst");
      require("rd_valid and rd_data held until taken");
      power_up(250.0);
      n0 = current_edge + 10;
      for (int i = 0; i < SAMPLES; i++)
        for (int p = 0; p < PARTITIONS; p++)
          add_hit(n0 + i, place(p, (p + i) % LOCAL_STRIPS, (3 * i + 6 * p) % SEGMENTS), 1 + (i + p) % 4);
      n_last = n0 + SAMPLES - 1;
      readout_number = readout_sequence;
      schedule_trigger(n_last + 10);
      $display("[edge %0d] spread-address burst: %0d samples from edge %0d, one event per partition per sample, four lanes each cycle",
               current_edge, SAMPLES, n0);
      wait_readout(readout_number);
      w_first = n0 + WINDOW + 4 + 5;
      w_last = observed[readout_number].first_edge - READOUT_FIRST_WORD - 1;
      total = view_total(readout_number);
      per_cycle = real'(total) / real'(w_last - w_first + 1);
      check("throughput burst", total == PARTITIONS * SAMPLES,
            $sformatf("%0d counts read for %0d events", total, PARTITIONS * SAMPLES));
      check("throughput burst", w_last == n_last + WINDOW + 9,
            $sformatf("last write at edge %0d, expected edge %0d", w_last, n_last + WINDOW + 9));
      $display("spread-address burst: %0d increments written from edge %0d to edge %0d", total, w_first, w_last);
      $display("FIGURE incr_per_cycle %0.3f", per_cycle);

      // rd_ready stalls
      wait_idle();
      begin
        int first = current_edge + 4;
        for (int n = first; n < first + 300; n++) begin
          wait_until_edge(n - 2);
          generate_light(n, 400);
        end
        wait_until_edge(first + 340);
        readout_number = readout_sequence;
        schedule_trigger(current_edge + 2);
        ready_mode = 1;
        ready_low_percent = 40;
        ready_low_first = current_edge + 600;
        ready_low_last = current_edge + 800;
        $display("[edge %0d] readout with rd_ready low in 40%% of cycles and for 200 cycles from edge %0d",
                 current_edge, ready_low_first);
        wait_readout(readout_number);
        ready_mode = 0;
        ready_low_first = -1;
        wait_edges(20);
      end
    endtask

    // One photon over two samples, and codes held, each counted once
    function void single_pulse_cases(int s);
      add_hit(s, place(1, 1, 5), 2);
      add_hit(s + 1, place(1, 1, 5), 4);
      add_hit(s, place(1, 1, 6), 1);
      add_hit(s + 10, place(2, 3, 7), 3);
      add_hit(s + 11, place(2, 3, 7), 3);
      add_hit(s + 20, place(3, 5, 2), 4);
      add_hit(s + 20 + WINDOW - 1, place(3, 5, 2), 4);
      add_hit(s + 30, place(3, 2, 9), 2);
      add_hit(s + 30 + WINDOW, place(3, 2, 9), 2);
      add_hit_bits(s + 40, place(2, 6, 0), 4'b0100);
      add_hit_bits(s + 50, place(2, 6, 3), 4'b1010);
      add_hit(s + 60, place(1, 4, 3), 1);
      add_hit(s + 62, place(1, 4, 3), 3);
      add_hit(s + 63, place(1, 4, 3), 2);
      add_hit(s + 70, place(0, 6, 11), 4);
      add_hit(s + 71, place(0, 6, 11), 2);
      add_hit(s + 80, place(0, 3, 4), 2);
      add_hit(s + 80, place(0, 3, 5), 2);
    endfunction

    function void single_pulse_expectations(int readout_number);
      expect_word(readout_number, place(1, 1, 5), 3, 0, 1, "pulse rising over two samples");
      check("directed expectations", channel_total(readout_number, place(1, 1, 5)) == 1 &&
            channel_total(readout_number, place(1, 1, 6)) == 0, "pulse rising over two samples counted more than once");
      expect_word(readout_number, place(2, 3, 7), 2, 1, 0, "code held for two samples");
      check("directed expectations", channel_total(readout_number, place(2, 3, 7)) == 1, "code held for two samples counted twice");
      expect_word(readout_number, place(3, 5, 2), 3, 1, 0, "equal codes one sample closer than the window depth");
      expect_word(readout_number, place(3, 2, 9), 1, 2, 0, "equal codes the window depth apart");
      expect_word(readout_number, place(2, 6, 0), 2, 1, 0, "threshold bit 2 alone");
      expect_word(readout_number, place(2, 6, 3), 3, 1, 0, "threshold bits 3 and 1");
      expect_word(readout_number, place(1, 4, 3), 2, 1, 0, "peak in the middle of three samples");
      check("directed expectations", channel_total(readout_number, place(1, 4, 3)) == 1, "three-sample pulse counted more than once");
      expect_word(readout_number, place(0, 6, 11), 3, 1, 0, "pulse falling over two samples");
      expect_word(readout_number, place(0, 3, 4), 1, 0, 1, "equal neighbours, lower channel");
      check("directed expectations", channel_total(readout_number, place(0, 3, 5)) == 0, "equal neighbours, higher channel counted");
    endfunction

    // Event port to counter write latency at each bank. The write edge w is taken from the
    // readout: for the last event of a view the first rd_valid comes at w+5.
    task test_latency();
      int latency_max = 0;
      int reuse_channel = -1;
      int readout_numbers [8];
      watchdog_ns = 2.0 * clk_half * 16000.0;
      require("increment latency");
      require("directed expectations");
      require("readout words");
      require("readout start edge");
      power_up(250.0);
      for (int v = 0; v < 8; v++) begin
        int lane = v / 2;
        int p = (v + lane) % PARTITIONS;
        int channel = place(p, lane + 4 * (v % 2), random.below(SEGMENTS));
        int n;
        int e0;
        int w;
        int latency;
        wait_idle();
        n = current_edge + 20;
        if (v == 0) begin
          single_pulse_cases(n);
          n += 120;
          reuse_channel = channel;
          add_hit(n - 16, channel, 3);
          add_hit(n - 8, channel, 3);
        end
        if (v == 2) begin
          add_hit(n, reuse_channel, 3);
          n += 30;
        end
        add_hit(n, channel, 3);
        e0 = n + WINDOW + 4;
        readout_numbers[v] = readout_sequence;
        schedule_trigger(e0 + 1);
        wait_readout(readout_numbers[v]);
        w = observed[readout_numbers[v]].first_edge - READOUT_FIRST_WORD - 1;
        latency = w - e0;
        check("increment latency", latency == 5 && observed[readout_numbers[v]].tag == v % 2,
              $sformatf("partition %0d to bank %s%0d: event port edge %0d, write edge %0d, latency %0d, set %s",
                        p, set_name(v % 2), lane, e0, w, latency, set_name(observed[readout_numbers[v]].tag)));
        $display("latency: partition %0d to bank %s%0d, event port edge %0d, write edge %0d, %0d cycles",
                 p, set_name(v % 2), lane, e0, w, latency);
        if (latency > latency_max)
          latency_max = latency;
      end
      single_pulse_expectations(readout_numbers[0]);
      expect_word(readout_numbers[0], reuse_channel, 2, 3, 0, "three increments before the readout");
      expect_word(readout_numbers[2], reuse_channel, 2, 1, 0, "first increment of the set after its readout");
      $display("FIGURE incr_latency_max %0d", latency_max);
    endtask
    // Masks, bin map, Compton flag, partition edges, window lengths, close increments
    function void mask_cases(int s);
      add_hit(s, place(0, 0, 5), 4);
      add_hit(s, place(0, 0, 6), 2);
      add_hit(s + 10, place(0, 4, 2), 3);
      add_hit(s + 20, place(2, 7, 11), 4);
      add_hit(s + 20, place(3, 0, 11), 2);
      add_hit(s + 30, place(2, 0, 0), 3);
      add_hit(s + 30, place(1, 7, 0), 1);
    endfunction

    function void binmap_cases(int s);
      add_hit(s, place(1, 2, 3), 2);
      add_hit(s + 10, place(1, 5, 4), 1);
      add_hit(s + 10, place(1, 5, 5), 1);
      add_hit(s + 20, place(1, 6, 1), 3);
      add_hit(s + 20, place(1, 6, 8), 2);
    endfunction

    function void compton_cases(int s);
      add_hit(s, place(2, 4, 2), 2);
      add_hit(s + 2, place(2, 4, 6), 2);
      add_hit(s + 20, place(2, 1, 2), 2);
      add_hit(s + 23, place(2, 1, 7), 2);
      add_hit(s + 40, place(3, 2, 0), 3);
      add_hit(s + 43, place(3, 2, 5), 1);
    endfunction

    function void boundary_cases(int s);
      add_hit(s, place(0, 7, 6), 3);
      add_hit(s, place(1, 0, 6), 3);
      add_hit(s + 10, place(1, 0, 2), 3);
      add_hit(s + 11, place(0, 7, 2), 3);
      add_hit(s + 20, place(0, 7, 9), 3);
      add_hit(s + 21, place(1, 0, 9), 3);
      add_hit(s + 30, place(1, 7, 4), 2);
      add_hit(s + 30, place(2, 0, 5), 4);
      add_hit(s + 40, place(2, 7, 8), 4);
      add_hit(s + 41, place(3, 0, 7), 4);
      add_hit(s + 50, place(2, 7, 3), 1);
      add_hit(s + 50, place(3, 0, 4), 2);
    endfunction

    function void length_cases(int s);
      add_hit(s, place(1, 3, 10), 2);
      add_hit(s + WINDOW - 1, place(1, 3, 10), 2);
      add_hit(s + 20, place(3, 6, 6), 3);
      add_hit(s + 25, place(3, 6, 6), 3);
      add_hit(s + 40, place(2, 5, 5), 2);
      add_hit(s + 43, place(2, 5, 5), 2);
    endfunction

    function void spacing_cases(int s);
      int target = place(0, 2, 4);
      int neighbour = place(0, 2, 5);
      add_hit(s, target, 2);
      add_hit(s + 1, target, 2);
      add_hit(s + 10, target, 2);
      add_hit(s + 12, target, 2);
      add_hit(s + 20, target, 2);
      add_hit(s + 23, target, 2);
      for (int i = 0; i < 4; i++)
        add_hit(s + 30 + i, target, 2);
      for (int i = 0; i < 4; i++) begin
        add_hit(s + 40 + i, target, 2);
        if (i % 2 == 1)
          add_hit(s + 40 + i, neighbour, 1);
      end
    endfunction

    function void merge_expectations(int readout_number);
      expect_word(readout_number, place(0, 0, 6), 1, 1, 0, "neighbour of a masked channel");
      check("directed expectations", channel_total(readout_number, place(0, 0, 5)) == 0 &&
            channel_total(readout_number, place(0, 4, 2)) == 0 && channel_total(readout_number, place(2, 7, 11)) == 0 &&
            channel_total(readout_number, place(2, 0, 0)) == 0, "a masked channel was counted");
      expect_word(readout_number, place(3, 0, 11), 1, 1, 0, "neighbour of a masked channel across strips 23 and 24");
      expect_word(readout_number, place(1, 7, 0), 0, 1, 0, "neighbour of a masked channel across strips 15 and 16");
      expect_word(readout_number, place(1, 2, 3), 0, 1, 0, "clean level 1 mapped to level 0");
      check("directed expectations", channel_total(readout_number, place(1, 2, 3)) == 1, "remapped event counted twice");
      check("directed expectations", channel_total(readout_number, place(1, 5, 4)) == 0 &&
            channel_total(readout_number, place(1, 5, 5)) == 0, "discarded bin counted");
      expect_word(readout_number, place(1, 6, 1), 3, 0, 1, "Compton event mapped to level 3 merged");
      expect_word(readout_number, place(1, 6, 8), 3, 0, 1, "Compton event mapped to level 3 merged");
      check("directed expectations", channel_total(readout_number, place(2, 4, 2)) == 0 &&
            channel_total(readout_number, place(2, 4, 6)) == 0, "discarded Compton events counted");
      expect_word(readout_number, place(2, 1, 2), 1, 1, 0, "segments three samples apart with length 3");
      expect_word(readout_number, place(2, 1, 7), 1, 1, 0, "segments three samples apart with length 3");
      expect_word(readout_number, place(3, 2, 0), 2, 1, 0, "Compton event with the default map");
      expect_word(readout_number, place(3, 2, 5), 0, 1, 0, "Compton event with the default map");
      expect_word(readout_number, place(0, 7, 6), 2, 0, 1, "equal codes across strips 7 and 8");
      check("directed expectations", channel_total(readout_number, place(1, 0, 6)) == 0, "equal codes across strips 7 and 8: both counted");
      expect_word(readout_number, place(1, 0, 2), 2, 0, 1, "strip 8 before strip 7, lengths 4 and 1");
      expect_word(readout_number, place(0, 7, 2), 2, 1, 0, "strip 7 after strip 8, length 1");
      expect_word(readout_number, place(0, 7, 9), 2, 1, 0, "strip 7 before strip 8, length 1");
      check("directed expectations", channel_total(readout_number, place(1, 0, 9)) == 0, "later equal code across strips 7 and 8 counted");
      expect_word(readout_number, place(2, 0, 5), 3, 0, 1, "larger code across strips 15 and 16");
      check("directed expectations", channel_total(readout_number, place(1, 7, 4)) == 0, "smaller code across strips 15 and 16 counted");
      expect_word(readout_number, place(2, 7, 8), 3, 0, 1, "earlier equal code across strips 23 and 24");
      check("directed expectations", channel_total(readout_number, place(3, 0, 7)) == 0, "later equal code across strips 23 and 24 counted");
      expect_word(readout_number, place(3, 0, 4), 1, 0, 1, "diagonal across strips 23 and 24");
      check("directed expectations", channel_total(readout_number, place(2, 7, 3)) == 0, "smaller diagonal code counted");
      expect_word(readout_number, place(1, 3, 10), 0, 1, 0, "length 0 taken as the window depth");
      check("directed expectations", channel_total(readout_number, place(1, 3, 10)) == 1, "length 0: two events");
      expect_word(readout_number, place(3, 6, 6), 2, 2, 0, "length 7 taken as the window depth");
      expect_word(readout_number, place(2, 5, 5), 1, 2, 0, "equal codes three samples apart with length 3");
      expect_word(readout_number, place(0, 2, 4), 1, 12, 2, "increments to one word 1, 2 and 3 cycles apart");
      check("directed expectations", channel_total(readout_number, place(0, 2, 5)) == 0, "smaller neighbour counted");
    endfunction

    task test_merge();
      config_word_t words [PARTITIONS];
      config_word_t changed [PARTITIONS];
      int s;
      int readout_number;
      int cluster_channel [$];
      int cluster_sample [$];
      int update_edge;
      watchdog_ns = 2.0 * clk_half * 22000.0;
      require("directed expectations");
      require("readout words");
      require("ring read-back bits");
      require("ring status read");
      require("window change allowance");
      power_up(250.0);
      words[0] = with_length(with_mask(with_mask(default_config(), 5, 1), 50, 1), 1);
      words[1] = with_length(default_config(), 0);
      for (int i = 8; i < 16; i++)
        words[1] = with_entry(words[1], i, 1, 7);
      words[1] = with_entry(words[1], binmap_index(0, 1, 0), 0, 0);
      words[1] = with_entry(words[1], binmap_index(0, 0, 1), 1, 0);
      words[2] = with_length(with_mask(with_mask(default_config(), 0, 1), 95, 1), 3);
      for (int i = 8; i < 16; i++)
        words[2] = with_entry(words[2], i, 0, 0);
      words[3] = with_length(default_config(), 7);
      ring_write(words);
      $display("[edge %0d] configuration written: lengths 1, 0, 3, 7, masks, bin map remaps and discards", current_edge);
      s = current_edge + 10;
      mask_cases(s);
      binmap_cases(s + 100);
      compton_cases(s + 200);
      boundary_cases(s + 300);
      length_cases(s + 400);
      spacing_cases(s + 500);
      wait_until_edge(s + 600);
      end_view(readout_number);
      merge_expectations(readout_number);
      check("directed expectations", model.discarded_counter[1] == 1 && model.discarded_counter[2] == 2 &&
            model.discarded_counter[0] == 0 && model.discarded_counter[3] == 0,
            $sformatf("model discarded counters %0d %0d %0d %0d, expected 0 1 2 0", model.discarded_counter[0],
                      model.discarded_counter[1], model.discarded_counter[2], model.discarded_counter[3]));
      ring_read_status("after the bin map cases");

      // Window-length change in mid-traffic
      stop_traffic = 0;
      changed = words;
      changed[2] = with_length(words[2], 1);
      changed[3] = with_length(words[3], 2);
      ring_queue_image(changed);
      ring_queue_update();
      ring_queue_idle(16);
      while (ring_ops.size() > 80)
        @(negedge ring_clk);
      #1;
      begin
        int position = ring_ops.size() - 17;
        real next_negedge = ring_start + ring_half +
                            2.0 * ring_half * $ceil(($realtime - ring_start - ring_half) / (2.0 * ring_half));
        real sample_time = next_negedge + 2.0 * ring_half * real'(position) + ring_half;
        update_edge = edge_count + $rtoi($ceil((sample_time - edge_time) / (2.0 * clk_half)));
        model.allow_length_change(update_edge - 2 * WINDOW - 6, update_edge + WINDOW + 8, 2, 3, 1);
        model.allow_length_change(update_edge - 2 * WINDOW - 6, update_edge + WINDOW + 8, 3, WINDOW, 2);
        allow_unsettled = 1;
      end
      fork
        begin
          int j = 0;
          int n = current_edge + 4;
          while (!stop_traffic && j < 90) begin
            int c2 = LOCAL_CHANNELS * 2 + (j % 94) + 1;
            int c3 = LOCAL_CHANNELS * 3 + j;
            wait_until_edge(n - 2);
            if (stop_traffic)
              break;
            add_hit(n, c2, 2);
            add_hit(n + 1, c2, 3);
            add_hit(n, c3, 2);
            add_hit(n + 2, c3, 3);
            cluster_channel.push_back(c2);
            cluster_sample.push_back(n);
            cluster_channel.push_back(c3);
            cluster_sample.push_back(n);
            n += 6;
            j++;
          end
        end
      join_none
      wait_applied();
      $display("[edge %0d] window lengths of partitions 2 and 3 changed from 3 and %0d to 1 and 2 near edge %0d, with traffic running",
               current_edge, WINDOW, update_edge);
      wait_edges(150);
      stop_traffic = 1;
      wait_edges(20);
      allow_unsettled = 0;
      end_view(readout_number);
      begin
        int near_count = 0;
        int doubled = 0;
        int wrong = 0;
        foreach (cluster_channel[i]) begin
          int total = channel_total(readout_number, cluster_channel[i]);
          bit near = cluster_sample[i] >= update_edge - 2 * WINDOW - 8 && cluster_sample[i] <= update_edge + WINDOW + 8;
          bit after = cluster_sample[i] > update_edge + WINDOW + 8;
          if (near) begin
            near_count++;
            if (total == 2)
              doubled++;
            if (total < 1 || total > 2)
              wrong++;
          end
          else if (total != (after ? 2 : 1))
            wrong++;
        end
        check("window change allowance", wrong == 0 && near_count > 0,
              $sformatf("%0d clusters outside the allowance gave the wrong count, %0d clusters near the change", wrong, near_count));
        $display("window change: %0d clusters, %0d near the change (%0d gave two events), the rest exact",
                 cluster_channel.size(), near_count, doubled);
      end
    endtask

    // A stalled lane holds the free lane of the same partition
    function int lane_zero_channel(int p, int i);
      return place(p, (i % 2) * 4, ((i / 2) * 5) % SEGMENTS);
    endfunction

    task test_queue();
      int s0;
      int late;
      longint key;
      cc_model twin;
      int voq_edge;
      int stall;
      int readout_number;
      int lost_seen;
      int lost_channels [$];
      watchdog_ns = 2.0 * clk_half * 14000.0;
      require("directed expectations");
      require("readout words");
      require("readout start edge");
      require("stalled lane");
      require("lost events");
      require("ring status read");
      power_up(250.0);
      model.tracing = 1;

      // Set every round-robin pointer by events that meet no others
      s0 = current_edge + 10;
      for (int p = 0; p < PARTITIONS - 1; p++)
        add_hit(s0 + 10 * p, place(p, 7, 5), 2);
      for (int l = 0; l < LANES; l++)
        add_hit(s0 + 30 + 10 * l, place(PARTITIONS - 1, (l == LANES - 1) ? 7 : l, 5), 2);
      wait_until_edge(s0 + 100);

      s0 = current_edge + 10;
      for (int i = 0; i < 24; i++)
        for (int p = 1; p < PARTITIONS; p++)
          add_hit(s0 + i, lane_zero_channel(p, i), 3);
      for (int i = 0; i < 12; i++)
        add_hit(s0 + i, lane_zero_channel(0, i), 3);
      late = place(0, 1, 6);
      add_hit(s0 + 12, late, 3);
      key = model.trace_key(late, s0 + 12);

      // Look ahead for the crossbar write of the lane-1 event
      twin = model.twin();
      twin.tracing = 1;
      voq_edge = -1;
      for (int k = current_edge + 1; k < s0 + 300 && voq_edge < 0; k++) begin
        logic [4*CHANNELS-1:0] frame = '0;
        if (k == current_edge + 1)
          frame = applied_disc;
        else if (hit_schedule.exists(k))
          frame = hit_schedule[k];
        twin.edge_step(k, 1, frame, 0);
        if (twin.trace.exists(key))
          voq_edge = twin.trace[key].voq_edge;
      end
      stall = twin.trace.exists(key) ? twin.trace[key].stall_cycles : 0;
      check("stalled lane", voq_edge > current_edge + 3 && stall >= 1,
            $sformatf("lane-1 event: crossbar write at edge %0d after %0d cycles held at the event port", voq_edge, stall));
      $display("[edge %0d] stalled lane: the lane-1 event of partition 0 waits %0d cycles at its event port while lane 0 is full, crossbar write at edge %0d; trigger at edge %0d moves it to the next view",
               current_edge, stall, voq_edge, voq_edge - 2);
      readout_number = readout_sequence;
      schedule_trigger(voq_edge - 2);
      wait_readout(readout_number);
      wait_edges(60);
      end_view(readout_number);
      expect_word(readout_number - 1, late, 2, 0, 0, "lane-1 event held by the registered ready");
      expect_word(readout_number, late, 2, 1, 0, "lane-1 event held by the registered ready");
      check("stalled lane", model.trace.exists(key) && model.trace[key].voq_edge == voq_edge,
            "model run and look-ahead disagree");

      // Overload one strip until events are lost
      wait_idle();
      s0 = current_edge + 10;
      for (int r = 0; r < 40; r++)
        for (int g = 0; g < SEGMENTS; g += 2)
          add_hit(s0 + 4 * r, place(2, 3, g), 3);
      for (int g = 0; g < SEGMENTS; g += 2)
        lost_channels.push_back(place(2, 3, g));
      wait_until_edge(s0 + 200);

      // Overload two strips that share the event port
      s0 = current_edge + 10;
      for (int r = 0; r < 40; r++)
        for (int g = 0; g < SEGMENTS; g += 2) begin
          add_hit(s0 + 4 * r, place(1, 2, g), 3);
          add_hit(s0 + 4 * r + 2, place(1, 5, g + 1), 2);
        end
      for (int g = 0; g < SEGMENTS; g += 2) begin
        lost_channels.push_back(place(1, 2, g));
        lost_channels.push_back(place(1, 5, g + 1));
      end
      wait_until_edge(s0 + 200);
      end_view(readout_number);
      lost_seen = 0;
      foreach (lost_channels[i])
        lost_seen += 40 - channel_total(readout_number, lost_channels[i]);
      check("lost events", model.lost_counter[1] > 0 && model.lost_counter[2] > 0 &&
            lost_seen == model.lost_counter[1] + model.lost_counter[2],
            $sformatf("%0d counts missing from the readout, model lost-event counters %0d and %0d", lost_seen,
                      model.lost_counter[1], model.lost_counter[2]));
      $display("overloaded strips: 720 events, %0d lost in the partition queues", lost_seen);
      ring_read_status("after the overloaded strip");
      check("lost events", status_seen[2] + status_seen[4] == lost_seen,
            $sformatf("lost-event counters read over the ring %0d and %0d, counts missing from the readout %0d",
                      status_seen[2], status_seen[4], lost_seen));
    endtask

    // Triggers during the clear, a drain and a readout
    task test_trigger();
      int views_before;
      int t1;
      int t2;
      int d1;
      int d2;
      int readout_number;
      watchdog_ns = 2.0 * clk_half * 32000.0;
      require("readout words");
      require("readout start edge");
      require("ring status read");
      require("trigger cases");
      require("directed expectations");
      #1;
      rst_n = 1'b0;
      ring_rst_n = 1'b0;
      #(250.0);
      ring_rst_n = 1'b1;
      #(clk_half * 0.7);
      rst_n = 1'b1;
      while (!model.was_active)
        @(cycle_done);
      readout_number = readout_sequence;
      schedule_trigger(current_edge + 100);
      clear_readout_slack = 1;
      $display("[edge %0d] trigger at edge %0d, during the clear", current_edge, current_edge + 100);
      wait_readout(readout_number);
      check("trigger cases", observed.exists(readout_number) && observed[readout_number].tag == 0 &&
            observed[readout_number].first_edge > model.first_active_edge + CLEAR_CYCLES,
            "trigger during the clear did not read set A after the clear");

      // One event, with the trigger at each edge around its crossbar write
      for (int offset = -2; offset <= 5; offset++) begin
        int n;
        int e0;
        int channel = place(offset & 3, 2, 3 + (offset & 1));
        bit old_view = offset >= 0;
        int expected_load;
        wait_idle();
        n = current_edge + 10;
        e0 = n + WINDOW + 4;
        add_hit(n, channel, 2);
        schedule_trigger(e0 + offset);
        readout_number = readout_sequence;
        expected_load = (e0 + offset + 2 > e0 + 6 ? e0 + offset + 2 : e0 + 6) + READOUT_FIRST_WORD;
        if (!old_view)
          expected_load = e0 + offset + 2 + READOUT_FIRST_WORD;
        wait_readout(readout_number);
        if (old_view)
          expect_word(readout_number, channel, 1, 1, 0, $sformatf("trigger %0d edges after the event port load", offset));
        else begin
          expect_word(readout_number, channel, 1, 0, 0, $sformatf("trigger %0d edges after the event port load", offset));
          wait_edges(20);
          end_view(readout_number);
          expect_word(readout_number, channel, 1, 1, 0, $sformatf("trigger %0d edges after the event port load", offset));
          readout_number--;
        end
        $display("view boundary: trigger %0d edges after the event port load (edge %0d): event counted in the %s view (specification: %s), first word of the trigger's readout at edge %0d (specification %0d)",
                 offset, e0, choose(channel_total(readout_number, channel) != 0, "old", "new"), choose(old_view, "old", "new"),
                 observed[readout_number].first_edge, expected_load);
      end

      // Trigger during a drain
      wait_idle();
      views_before = model.view_counter;
      t1 = current_edge + 60;
      for (int p = 0; p < PARTITIONS; p++)
        for (int j = 0; j < 3; j++)
          add_hit(t1 - 10 + j, place(p, 0, 1 + 4 * j), 3);
      readout_number = readout_sequence;
      schedule_trigger(t1);
      t2 = t1 + 4;
      schedule_trigger(t2);
      wait_until_edge(t2 + 2);
      check("trigger cases", model.held && model.release_pending,
            $sformatf("second trigger at edge %0d did not meet a drain", t2));
      while (!readout_open)
        @(cycle_done);
      d1 = readout_expected.start_edge;
      $display("[edge %0d] trigger at edge %0d during the drain of view %0d (release at edge %0d): held",
               current_edge, t2, readout_expected.view, d1);

      // Trigger during the readout while one is held: dropped
      wait_until_edge(d1 + 400);
      schedule_trigger(d1 + 402);
      wait_until_edge(d1 + 404);
      check("trigger cases", model.dropped_counter == 1, "trigger while one was held not dropped");
      wait_readout(readout_number);
      while (!readout_open)
        @(cycle_done);
      d2 = readout_expected.start_edge;
      $display("[edge %0d] held trigger took effect after the readout: release of view %0d at edge %0d",
               current_edge, readout_expected.view, d2);

      // Trigger during a readout: held, then another dropped
      wait_until_edge(d2 + 300);
      schedule_trigger(d2 + 302);
      wait_until_edge(d2 + 600);
      schedule_trigger(d2 + 602);
      wait_until_edge(d2 + 604);
      check("trigger cases", model.dropped_counter == 2 && model.held, "trigger during a readout not held");
      wait_readout(readout_number + 1);
      wait_readout(readout_number + 2);
      check("trigger cases", model.view_counter == views_before + 3 && model.dropped_counter == 2,
            $sformatf("model views %0d dropped %0d, expected %0d and 2", model.view_counter, model.dropped_counter,
                      views_before + 3));
      ring_read_status("after the held and dropped triggers");
    endtask
    // Counter saturation on hot channels, with ring resets during the long view
    task test_saturation();
      localparam int TRIALS = 10;
      localparam int HOT_SAMPLES = 65560;
      config_word_t image [2][PARTITIONS];
      int slots [$];
      int hot_clean;
      int hot_merged;
      int hot_neighbour;
      int old_word [TRIALS];
      int new_word [TRIALS];
      real offset [TRIALS];
  
      int h0;
      int readout_number;
      watchdog_ns = 2.0 * clk_half * 110000.0;
      require("readout words");
      require("readout start edge");
      require("directed expectations");
      require("ring read-back bits");
      require("ring status read");
      require("ring reset during a transfer");
      require("ring access after ring_rst_n");
      hot_clean = place(0, 1, 3);
      hot_merged = place(1, 6, 8);
      hot_neighbour = place(1, 6, 9);
      for (int strip = 0; strip < LOCAL_STRIPS; strip++)
        if (strip % 4 == 0 || strip % 4 == 3)
          for (int g = 0; g < SEGMENTS; g++)
            slots.push_back(strip * SEGMENTS + g);
      for (int w = 0; w < 2; w++) begin
        image[w][0] = with_length(default_config(), 1);
        image[w][1] = with_length(default_config(), 1);
        for (int p = 2; p < PARTITIONS; p++) begin
          image[w][p] = with_length(default_config(), (w == 0) ? 2 : 3);
          for (int i = 0; i < TRIALS; i++)
            image[w][p] = with_mask(image[w][p], slots[3 * i + w], 1);
        end
      end
      trials_done = 0;
      hot_done = 0;
      for (int i = 0; i < TRIALS; i++)
        offset[i] = (i < 5) ? 5.0 + 2.0 * clk_half * real'(i) : 2.0 * ring_half * real'(i - 3) + 7.0;
      power_up(250.0);
      ring_write(image[0]);

      // Every update in this run carries the same words for partitions 0 and 1, which hold the
      // hot channels, so their traffic may run through the updates
      allow_unsettled = 1;
      h0 = current_edge + 4;
      $display("[edge %0d] hot channels %0d (clean) and %0d (merged) from edge %0d, one event per cycle each",
               current_edge, hot_clean, hot_merged, h0);
      fork
        begin
          int n = h0;
          while (n < h0 + HOT_SAMPLES || !trials_done) begin
            wait_until_edge(n - 2);
            add_hit(n, hot_clean, 2);
            add_hit(n, hot_merged, 3);
            add_hit(n, hot_neighbour, 1);
            if ((n - h0) % 16384 == 16383)
              $display("[edge %0d] hot channels: %0d samples driven", current_edge, n - h0 + 1);
            n++;
          end
          hot_done = 1;
        end
      join_none

      for (int i = 0; i <= TRIALS; i++) begin
        int x = (i % 2 == 0) ? 0 : 1;
        int marks;
        real update_time;
        if (i > 0) begin
          ring_reads.delete();
          ring_recording = (i == 1 || i == 2);
          ring_queue_image(image[x]);
          ring_wait();
          ring_recording = 0;
          if (i == 1) begin
            int ones = 0;
            foreach (ring_reads[j])
              ones += ring_reads[j];
            check("ring access after ring_rst_n", ring_reads.size() == RING_BITS && ones == 0,
                  $sformatf("shift at the first ring_clk edge after ring_rst_n: %0d ones in %0d bits read back", ones, ring_reads.size()));
          end
          if (i == 2) begin
            int ones = 0;
            foreach (ring_reads[j])
              ones += ring_reads[j];
            check("ring access after ring_rst_n", ring_reads.size() == RING_BITS && ones == 1 && ring_reads[RING_BITS - 1],
                  $sformatf("shift at the third ring_clk edge after ring_rst_n: %0d ones in %0d bits, last bit %0d",
                            ones, ring_reads.size(), ring_reads.size() == RING_BITS ? int'(ring_reads[RING_BITS - 1]) : -1));
          end
          ring_status_check = 1;
          ring_queue_update();
          ring_queue_idle(4);
          ring_wait();
          ring_status_check = 0;
          ring_queue_idle(12);
          wait_applied();
        end
        if (i == TRIALS)
          break;

        // Transfer of the other image, cut by ring_rst_n
        ring_queue_image(image[1 - x]);
        ring_wait();
        marks = ring_marks;
        ring_queue_update();
        ring_queue_idle(16);
        wait (ring_marks != marks);
        update_time = ring_mark_time + ring_half;
        #(update_time + offset[i] - $realtime);
        ring_rst_n = 1'b0;
        #(8.0 * ring_half);
        ring_rst_n = 1'b1;
        ring_ops.delete();
        if (i == 0) begin
          ring_queue_shift(1);
          ring_queue_idle(1);
        end
        if (i == 1) begin
          ring_queue_idle(2);
          ring_queue_shift(1);
        end
        if (i == 5) begin
          ring_queue_idle(1);
          ring_queue_update();
        end
        old_word[i] = x;
        new_word[i] = 1 - x;
        $display("[edge %0d] trial %0d: ring_rst_n %0.1f ns after the ring_clk edge of the update (image %s to %s)",
                 current_edge, i, offset[i], choose(x == 0, "P", "Q"), choose(x == 0, "Q", "P"));
        ring_wait();
        wait_edges(20);

        // Traffic that tells image P from image Q
        begin
          int s = current_edge + 4;
          for (int p = 2; p < PARTITIONS; p++) begin
            int a = LOCAL_CHANNELS * p + slots[3 * i];
            int b = LOCAL_CHANNELS * p + slots[3 * i + 1];
            int c = LOCAL_CHANNELS * p + slots[3 * i + 2];
            add_hit(s, a, 2);
            add_hit(s + 6, b, 2);
            add_hit(s + 12, c, 2);
            add_hit(s + 14, c, 3);
            for (int level = 0; level < LEVELS; level++) begin
              unchecked[a * LEVELS + level] = 1;
              unchecked[b * LEVELS + level] = 1;
              unchecked[c * LEVELS + level] = 1;
            end
          end
          wait_until_edge(s + 30);
        end
      end
      trials_done = 1;
      while (!hot_done)
        @(cycle_done);
      wait_edges(30);
      end_view(readout_number);

      // Saturated counters
      expect_word(readout_number, hot_clean, 1, 65535, 0, "clean counter saturated");
      expect_word(readout_number, hot_merged, 2, 0, 65535, "merged counter saturated");
      check("directed expectations", channel_total(readout_number, hot_neighbour) == 0, "neighbour of the hot channel counted");

      // Which image each ring reset left in the core
      for (int i = 0; i < TRIALS; i++)
        for (int p = 2; p < PARTITIONS; p++) begin
          int a = observed[readout_number].words[(LOCAL_CHANNELS * p + slots[3 * i]) * LEVELS + 1][15:0];
          int b = observed[readout_number].words[(LOCAL_CHANNELS * p + slots[3 * i + 1]) * LEVELS + 1][15:0];
          int c1 = observed[readout_number].words[(LOCAL_CHANNELS * p + slots[3 * i + 2]) * LEVELS + 1][15:0];
          int c2 = observed[readout_number].words[(LOCAL_CHANNELS * p + slots[3 * i + 2]) * LEVELS + 2][15:0];
          int outcome = -1;
          string which = "neither";
          if (a == 0 && b == 1 && c1 == 1 && c2 == 1)
            outcome = 0;
          if (a == 1 && b == 0 && c1 == 0 && c2 == 1)
            outcome = 1;
          check("ring reset during a transfer", outcome == old_word[i] || outcome == new_word[i],
                $sformatf("trial %0d partition %0d: counts %0d %0d %0d %0d match neither image", i, p, a, b, c1, c2));
          if (outcome == old_word[i])
            which = "old";
          else if (outcome == new_word[i])
            which = "new";
          $display("trial %0d, ring_rst_n %0.1f ns after the update: partition %0d runs the %s word",
                   i, offset[i], p, which);
        end
      for (int w = 0; w < WORDS; w++)
        unchecked[w] = 0;

      // First increments after the readout
      for (int v = 0; v < 2; v++) begin
        int s = current_edge + 4;
        for (int j = 0; j < 20; j++) begin
          add_hit(s + j, hot_clean, 2);
          add_hit(s + j, hot_merged, 3);
          add_hit(s + j, hot_neighbour, 1);
        end
        wait_until_edge(s + 40);
        end_view(readout_number);
        expect_word(readout_number, hot_clean, 1, 20, 0, "increments after the saturated readout");
        expect_word(readout_number, hot_merged, 2, 0, 20, "increments after the saturated readout");
      end
      ring_read_status("after the saturation view");
    endtask

    // Core reset cases
    // Wait out the clear after a core reset and count the readouts that
    // followed it, one if a trigger is expected
    task readouts_after_reset(int readout_number, bit expect_readout, string stimulus);
      wait_clear();
      if (expect_readout)
        wait_readout(readout_number);
      else
        wait_edges(40);
      check("reset cases", (readout_sequence - readout_number) == int'(expect_readout),
            $sformatf("%s: %0d readouts, expected %0d", stimulus, readout_sequence - readout_number, expect_readout));
      $display("[edge %0d] %s: %0d readouts", current_edge, stimulus, readout_sequence - readout_number);
      clear_readout_slack = 0;
    endtask

    task trigger_at_release(int offset, bit level, bit expect_readout);
      int readout_number;
      int k1;
      wait_idle();
      readout_number = readout_sequence;
      trigger_level = level;
      @(cycle_done);
      rst_n = 1'b0;
      hit_schedule.delete();
      trigger_schedule.delete();
      wait_edges(16);
      k1 = current_edge + 2;
      if (!level)
        schedule_trigger(k1 + offset);
      clear_readout_slack = expect_readout;
      wait_until_edge(k1);
      rst_n = 1'b1;
      wait_until_edge(k1 + 8);
      trigger_level = 0;
      readouts_after_reset(readout_number, expect_readout,
                           $sformatf("view_trig %s at edge %0d after the release of rst_n",
                                     choose(level, "held high", "pulsed"), offset));
    endtask

    // view_trig sampled high at the edge before rst_n falls, held high through
    // the reset and low from edge low_edge after its release. The reset clears
    // both trigger samples, so the level counts only if it is still high at
    // edge 3, where the core first acts.
    task trigger_across_reset(int low_edge, bit expect_readout);
      int readout_number;
      int k1;
      wait_idle();
      readout_number = readout_sequence;
      trigger_level = 1;
      wait_edges(2);
      rst_n = 1'b0;
      hit_schedule.delete();
      trigger_schedule.delete();
      wait_edges(16);
      k1 = current_edge + 2;
      if (low_edge <= 1) begin
        wait_until_edge(k1 - 1);
        trigger_level = 0;
      end
      clear_readout_slack = expect_readout;
      wait_until_edge(k1);
      rst_n = 1'b1;
      if (low_edge > 1) begin
        wait_until_edge(k1 + low_edge - 2);
        trigger_level = 0;
      end
      readouts_after_reset(readout_number, expect_readout,
                           $sformatf("view_trig high before rst_n falls and low from edge %0d after its release",
                                     low_edge));
    endtask

    task ring_update_at_release(int ring_edge_number);
      real second_edge;
      real first_ring_edge;
      real next_negedge;
      int idle;
      int readout_number;
      wait_idle();
      ring_wait();
      @(cycle_done);
      rst_n = 1'b0;
      hit_schedule.delete();
      trigger_schedule.delete();
      wait_edges(16);
      forever begin
        real distance;
        @(cycle_done);
        second_edge = edge_time + 4.0 * clk_half;
        distance = second_edge - (ring_start + 2.0 * ring_half * real'($rtoi((second_edge - ring_start) / (2.0 * ring_half) + 0.5)));
        if (distance < 0.0)
          distance = -distance;
        if (distance >= 3.0)
          break;
      end
      rst_n = 1'b1;
      #1;
      first_ring_edge = ring_start + 2.0 * ring_half * $ceil((second_edge - ring_start) / (2.0 * ring_half));
      next_negedge = ring_start + ring_half + 2.0 * ring_half * $ceil(($realtime - ring_start - ring_half) / (2.0 * ring_half));
      idle = $rtoi((first_ring_edge + 2.0 * ring_half * real'(ring_edge_number - 1) - ring_half - next_negedge) / (2.0 * ring_half) + 0.5);
      if (idle < 0)
        fail("ring_upd after rst_n: ring edge already passed");
      ring_queue_idle(idle);
      ring_queue_update();
      ring_queue_idle(16);
      wait_clear();
      discriminator_traffic();
      end_view(readout_number);
      check("reset cases", config_is_default() == (ring_edge_number < 3),
            $sformatf("ring_upd at ring_clk edge %0d after the core reset: configuration %s", ring_edge_number,
                      choose(config_is_default(), "at reset values", "updated")));
      $display("[edge %0d] ring_upd at ring_clk edge %0d after the synchronised core reset releases: %s", current_edge,
               ring_edge_number, choose(config_is_default(), "ignored", "applied"));
    endtask

    task test_reset_core();
      localparam int TRIALS = 12;
      config_word_t x [PARTITIONS];
      config_word_t z [PARTITIONS];
      watchdog_ns = 2.0 * clk_half * 56000.0;
      require("readout words");
      require("readout start edge");
      require("rd_valid low in reset");
      require("directed expectations");
      require("ring status read");
      require("reset cases");
      require("core reset during a transfer");
      power_up(250.0);
      for (int p = 0; p < PARTITIONS; p++) begin
        x[p] = image_x();
        z[p] = image_z();
      end
      ring_write(x);

      // Core reset in mid-traffic, during a readout
      begin
        int hot = place(1, 2, 6);
        int first = current_edge + 4;
        int reset_edge = first + 700;
        int readout_number = readout_sequence;
        for (int n = first; n < reset_edge; n++) begin
          wait_until_edge(n - 2);
          if (n < first + 400 - 48 || n > first + 400)
            generate_light(n, 500);
          if ((n - first) % 4 == 0)
            add_hit(n, hot, 3);
          if (n == first + 400)
            schedule_trigger(n);
        end
        wait_until_edge(reset_edge - 1);
        #(real'(random.below(1000)) * clk_half / 500.0);
        rst_n = 1'b0;
        hit_schedule.delete();
        trigger_schedule.delete();
        $display("[edge %0d] rst_n asserted for 200 ns in mid-traffic during the readout of view 0", current_edge);
        #(200.0);
        rst_n = 1'b1;
        wait_clear();
        check("reset cases", readout_sequence == readout_number && config_is_default(),
              "readout not cut or configuration not at reset values after rst_n");
        begin
          int s = current_edge + 4;
          for (int j = 0; j < 5; j++)
            add_hit(s + 4 * j, hot, 3);
          wait_until_edge(s + 24);
        end
        discriminator_traffic();
        end_view(readout_number);
        expect_word(readout_number, hot, 2, 5, 0, "first increments after rst_n");
      end

      // Inputs in the cycles after the release of rst_n
      trigger_at_release(1, 0, 0);
      trigger_at_release(2, 0, 0);
      trigger_at_release(3, 0, 1);
      trigger_at_release(3, 1, 1);
      trigger_across_reset(1, 0);
      trigger_across_reset(3, 0);
      trigger_across_reset(4, 1);
      ring_update_at_release(2);
      ring_update_at_release(3);

      // Core reset in each cycle of a configuration transfer
      for (int i = 0; i < TRIALS; i++) begin
        real delay = (i < 6) ? 5.0 + 2.0 * clk_half * real'(i) : 2.0 * ring_half * real'(i - 4) + 7.0;
        bit read_status = (i % 3 == 2);
        int marks;
        int readout_number;
        real update_time;
        wait_idle();
        ring_wait();
        marks = ring_marks;
        ring_status_check = read_status;
        ring_queue_update();
        ring_queue_idle(16);
        wait (ring_marks != marks);
        update_time = ring_mark_time + ring_half;
        #(update_time + delay - $realtime);
        rst_n = 1'b0;
        hit_schedule.delete();
        trigger_schedule.delete();
        #(200.0);
        rst_n = 1'b1;
        ring_status_check = 0;
        if (read_status) begin
          if (i % 2 == 0)
            ring_queue_image(z);
          else
            ring_queue_image(x);
          ring_queue_idle(16);
        end
        wait_clear();
        discriminator_traffic();
        check("core reset during a transfer", config_is_default(),
              $sformatf("trial %0d: configuration not at reset values after rst_n", i));
        end_view(readout_number);
        $display("[edge %0d] trial %0d: rst_n %0.1f ns after the ring_clk edge of the update, reset configuration in all partitions",
                 current_edge, i, delay);
      end
      wait_idle();
      ring_read_status("after the core reset trials");
    endtask

    // Resets at their minimum length from a random start and in random activity
    task reset_in_activity(int kind, config_word_t words [PARTITIONS]);
      int first = current_edge + 4;
      int readout_number = readout_sequence;
      int reset_edge = first + 600 + random.below(200);
      real core_delay = (kind == 2) ? real'(random.below(150)) : 0.0;
      string name = choose(kind == 0, "rst_n", choose(kind == 1, "ring_rst_n", "rst_n and ring_rst_n"));
      ring_queue_image(words);
      for (int n = first; n < first + 900; n++) begin
        wait_until_edge(n - 2);
        if (n == reset_edge) begin
          fork
            begin
              #(real'(random.below(1000)) * clk_half / 500.0);
              $display("[edge %0d] %s asserted for 200 ns in mid-traffic, ring shifting%s", current_edge, name,
                       choose(kind == 1, "", ", readout running"));
              if (kind != 0)
                ring_rst_n = 1'b0;
              if (kind != 1) begin
                #(core_delay);
                rst_n = 1'b0;
                hit_schedule.delete();
                trigger_schedule.delete();
              end
              #(200.0 - core_delay);
              ring_rst_n = 1'b1;
              #(core_delay);
              rst_n = 1'b1;
            end
          join_none
          if (kind != 1) begin
            wait (!rst_n);
            wait (rst_n);
            break;
          end
        end

        // Hits stop before the trigger, so that each event's view is fixed
        if (n < first + 300 - 48 || n > first + 300)
          generate_light(n, 500);
        if (n == first + 300)
          schedule_trigger(n);
      end
      if (kind != 1) begin
        wait_clear();
        check("reset cases", readout_sequence == readout_number && config_is_default(), "core reset did not cut the readout");
        discriminator_traffic();
      end
      else
        wait_readout(readout_number);
      ring_wait();
      if (kind != 0)
        ring_write(words);
      wait_edges(20);
      end_view(readout_number);
      ring_read_status($sformatf("after %s in mid-traffic", name));
    endtask

    task test_reset_both();
      localparam int TRIALS = 8;
      config_word_t x [PARTITIONS];
      config_word_t z [PARTITIONS];
      int readout_number;
      watchdog_ns = 2.0 * clk_half * 180000.0;
      require("readout words");
      require("readout start edge");
      require("rd_valid low in reset");
      require("ring read-back bits");
      require("ring status read");
      require("reset cases");
      require("both resets during a transfer");
      require("status read near a counter change");
      require("status read after ring_rst_n");
      require("status read after both resets");
      require("status read after rst_n");
      require("status read early after ring_rst_n");
      require("status read after ring_rst_n at each phase");
      require("status read after rst_n at each phase");
      for (int p = 0; p < PARTITIONS; p++) begin
        x[p] = image_x();
        z[p] = image_z();
      end

      // Both resets at their minimum length from the random start
      #1;
      rst_n = 1'b0;
      ring_rst_n = 1'b0;
      #(200.0);
      rst_n = 1'b1;
      ring_rst_n = 1'b1;
      $display("both resets held 200 ns from the start");
      wait_clear();
      discriminator_traffic();
      end_view(readout_number);
      ring_write(x);
      discriminator_traffic();
      end_view(readout_number);
      ring_read_status("after the start");

      // Each reset, and both, in random activity
      reset_in_activity(0, z);
      reset_in_activity(1, x);
      reset_in_activity(2, z);

      // Both resets in each cycle of a configuration transfer
      ring_queue_image(x);
      for (int i = 0; i < TRIALS; i++) begin
        real delay = (i < 4) ? 5.0 + 2.0 * clk_half * real'(i) : 2.0 * ring_half * real'(i - 2) + 7.0;
        int marks;
        real update_time;
        ring_wait();
        wait_idle();
        marks = ring_marks;
        ring_queue_update();
        ring_queue_idle(16);
        wait (ring_marks != marks);
        update_time = ring_mark_time + ring_half;
        #(update_time + delay - $realtime);
        rst_n = 1'b0;
        ring_rst_n = 1'b0;
        hit_schedule.delete();
        trigger_schedule.delete();
        #(200.0);
        rst_n = 1'b1;
        ring_rst_n = 1'b1;
        ring_ops.delete();
        if (i % 2 == 0)
          ring_queue_image(z);
        else
          ring_queue_image(x);
        wait_clear();
        discriminator_traffic();
        check("both resets during a transfer", config_is_default(),
              $sformatf("trial %0d: configuration not at reset values", i));
        end_view(readout_number);
        $display("[edge %0d] trial %0d: both resets %0.1f ns after the ring_clk edge of the update", current_edge, i, delay);
      end
      ring_wait();
      ring_queue_update();
      ring_queue_idle(16);
      wait_applied();
      discriminator_traffic();
      end_view(readout_number);
      ring_read_status("after the trials");
      status_near_changes();
    endtask

    // Hit every local channel once in each partition, four samples apart
    function void every_channel(int s, int rotation = 0);
      for (int c = 0; c < LOCAL_CHANNELS; c++)
        for (int p = 0; p < PARTITIONS; p++)
          add_hit(s + (WINDOW + 1) * c, LOCAL_CHANNELS * p + c, 1 + ((c + rotation) % LEVELS));
    endfunction

    // Masks, keep bits and discard counts on every channel
    task test_channels();
      config_word_t words [PARTITIONS];
      int s;
      int readout_number;
      int silent;
      int single;
      watchdog_ns = 2.0 * clk_half * 24000.0;
      require("directed expectations");
      require("readout words");
      require("ring status read");
      power_up(250.0);

      // Mask every channel
      for (int p = 0; p < PARTITIONS; p++) begin
        words[p] = default_config();
        for (int c = 0; c < LOCAL_CHANNELS; c++)
          words[p] = with_mask(words[p], c, 1);
      end
      ring_write(words);
      $display("[edge %0d] every channel masked", current_edge);
      s = current_edge + 10;
      every_channel(s);
      wait_until_edge(s + (WINDOW + 1) * LOCAL_CHANNELS + 20);
      end_view(readout_number);
      check("directed expectations", view_total(readout_number) == 0,
            $sformatf("all channels masked: %0d counts seen", view_total(readout_number)));

      // Discard clean events of levels 0 and 2 by the bin map
      // Keeping the odd levels makes the keep bit depend on every bit of the index.
      for (int p = 0; p < PARTITIONS; p++) begin
        words[p] = default_config();
        for (int level = 0; level < LEVELS; level += 2) begin
          words[p] = with_entry(words[p], binmap_index(0, 0, level), 0, 0);
          words[p] = with_entry(words[p], binmap_index(1, 0, level), 0, 0);
        end
      end
      ring_write(words);
      $display("[edge %0d] clean events of levels 0 and 2 discarded by the bin map", current_edge);

      // A second pass with the levels moved by one gives every channel an odd and an even level
      s = current_edge + 10;
      every_channel(s);
      every_channel(s + (WINDOW + 1) * LOCAL_CHANNELS + 10, 1);
      wait_until_edge(s + 2 * (WINDOW + 1) * LOCAL_CHANNELS + 30);
      end_view(readout_number);
      check("directed expectations", view_total(readout_number) == CHANNELS,
            $sformatf("levels 0 and 2 discarded: %0d counts seen, expected %0d", view_total(readout_number), CHANNELS));
      for (int p = 0; p < PARTITIONS; p++)
        check("directed expectations", model.discarded_counter[p] == LOCAL_CHANNELS,
              $sformatf("partition %0d: model discarded %0d events, expected %0d", p, model.discarded_counter[p], LOCAL_CHANNELS));
      ring_read_status("after half the channels were discarded");

      // Count every channel once with the default configuration
      for (int p = 0; p < PARTITIONS; p++)
        words[p] = default_config();
      ring_write(words);
      $display("[edge %0d] default configuration", current_edge);
      s = current_edge + 10;
      every_channel(s);
      wait_until_edge(s + (WINDOW + 1) * LOCAL_CHANNELS + 20);
      end_view(readout_number);
      silent = 0;
      single = 0;
      for (int c = 0; c < CHANNELS; c++)
        if (channel_total(readout_number, c) == 1)
          single++;
        else
          silent++;
      check("directed expectations", single == CHANNELS,
            $sformatf("every channel once: %0d channels counted once, %0d not", single, silent));
    endtask

    // Status reads close to counter changes and resets
    task record_status();
      status_history.delete();
      while (status_recording) begin
        status_sample_t sample;
        @(cycle_done);
        sample.at = edge_time;
        model_status(sample.fields);
        status_history.push_back(sample);
      end
    endtask

    // One isolated clean level-0 hit per partition every four samples, or every sample,
    // which the discard image and the zero word both discard
    task discard_stream(int spacing = 4);
      int j = 0;
      int n = current_edge + 4;
      while (!stop_traffic) begin
        wait_until_edge(n - 2);
        if (stop_traffic)
          break;
        for (int p = 0; p < PARTITIONS; p++)
          add_hit(n, place(p, j % LOCAL_STRIPS, (5 * j) % SEGMENTS), 1);
        n += spacing;
        j++;
      end
    endtask

    // Update at the end of the queued operations, then shift the fields out
    task status_read_now(output real update_time, output status_t seen);
      int marks = ring_marks;
      ring_queue_update();
      ring_queue_idle(2);
      ring_wait();
      update_time = ring_mark_time + ring_half;
      if (ring_marks == marks)
        fail("status read: the update did not go out");
      status_shift_out(seen);
    endtask

    // Shift the fields that the last update loaded out, and the configuration image back in
    task status_shift_out(output status_t seen);
      ring_reads.delete();
      ring_recording = 1;
      ring_queue_image(ring_words);
      ring_queue_idle(4);
      ring_wait();
      ring_recording = 0;
      decode_status(seen);
    endtask

    function bit status_within(status_t seen, status_t low, status_t high);
      for (int f = 0; f < STATUS_FIELDS; f++)
        if (seen[f] < low[f] || seen[f] > high[f])
          return 0;
      return 1;
    endfunction

    // Ring edge number of an update, counted from a reset that rose at release_time
    function int ring_edge_after(real release_time, real update_time);
      int number = 0;
      real next_edge = ring_start + 2.0 * ring_half * $ceil((release_time - ring_start) / (2.0 * ring_half));
      if (next_edge <= release_time)
        next_edge += 2.0 * ring_half;
      while (next_edge <= update_time + 0.001) begin
        number++;
        next_edge += 2.0 * ring_half;
      end
      return number;
    endfunction

    task wait_ring(int cycles);
      repeat (cycles)
        @(negedge ring_clk);
    endtask

    // Counts as the counters show them after the last clk edge at or before t. A counter
    // shows a discard two edges after the model counts it at the pending stage.
    function bit status_shown(real t, output status_t fields);
      for (int i = status_history.size() - 1; i >= 2; i--)
        if (status_history[i].at <= t) begin
          fields = status_history[i - 2].fields;
          return 1;
        end
      return 0;
    endfunction

    // Pulse ring_rst_n for its minimum length, releasing after a falling ring_clk edge
    task ring_reset_pulse(output real fall_time, output real release_time);
      ring_rst_n = 1'b0;
      fall_time = $realtime;
      #(200.0);
      @(negedge ring_clk);
      #1;
      ring_rst_n = 1'b1;
      release_time = $realtime;
    endtask

    // Status reads after ring resets
    task status_after_ring_resets();
      localparam int PHASES = 8;
      localparam int GAP = RING_BITS + 48;
      status_t seen;
      status_t held;
      status_t low;
      status_t high;
      real update_time;
      real fall_time;
      real release_time;
      int edge_number;
      bit ok;

      // Update at the fifth ring_clk edge after the release, which still reads 0
      stop_traffic = 1;
      wait_ring(24);
      model_status(held);
      #(real'(random.below(1000)) * clk_half / 500.0);
      ring_reset_pulse(fall_time, release_time);
      ring_ops.delete();
      ring_queue_idle(3);
      status_read_now(update_time, seen);
      edge_number = ring_edge_after(release_time, update_time);
      for (int f = 0; f < STATUS_FIELDS; f++)
        low[f] = 0;
      check("status read early after ring_rst_n", edge_number == 5 && status_within(seen, low, low) &&
            held[1] != 0 && held[3] != 0 && held[5] != 0 && held[7] != 0,
            $sformatf("update at ring_clk edge %0d after the release: %s, before the reset %s", edge_number,
                      status_text(seen), status_text(held)));
      $display("[edge %0d] ring_rst_n with the counters held, update at ring_clk edge %0d after it rises: %s (before the reset %s)",
               current_edge, edge_number, status_text(seen), status_text(held));

      // Reset at eight consecutive phases of the status refresh. A ring reset restarts the
      // refresh, so resets GAP + i edges after the previous release cover every phase of a
      // round trip of up to 8 ring_clk cycles. Each falls 1 ns after its edge, and with a
      // discard in every sample a capture later than the fourth clk edge reads a newer count.
      stop_traffic = 0;
      fork
        discard_stream(1);
      join_none
      for (int i = 0; i < PHASES; i++) begin
        int edges_left = GAP + i - ring_edge_after(release_time, $realtime);
        real fourth_edge = 0.0;
        int later = 0;
        if (edges_left < 20)
          fail($sformatf("ring reset at phase %0d: only %0d ring_clk edges left", i, edges_left));
        repeat (edges_left)
          @(posedge ring_clk);
        #1;
        ring_reset_pulse(fall_time, release_time);

        // Update at the eighth ring_clk edge after the release
        ring_ops.delete();
        ring_queue_idle(6);
        status_read_now(update_time, seen);
        edge_number = ring_edge_after(release_time, update_time);
        foreach (status_history[j])
          if (status_history[j].at > fall_time && later < 4) begin
            later++;
            fourth_edge = status_history[j].at;
          end
        ok = later == 4 && status_shown(fall_time - 16.0 * 2.0 * ring_half, low) && status_shown(fourth_edge, high);
        check("status read after ring_rst_n at each phase", ok && edge_number == 8 && status_within(seen, low, high),
              $sformatf("phase %0d, update at ring_clk edge %0d after the release: %s, allowed from %s to %s",
                        i, edge_number, status_text(seen), status_text(low), status_text(high)));
        $display("[edge %0d] ring_rst_n at phase %0d of the refresh, update at ring_clk edge %0d: %s (counts shown four clk edges after the fall: %s)",
                 current_edge, i, edge_number, status_text(seen), status_text(high));
      end
      stop_traffic = 1;
      ring_queue_update();
      ring_queue_idle(16);
      wait_applied();
    endtask

    // Status reads after core resets at eight phases of the status refresh. A core reset
    // restarts the refresh, so resets GAP + i ring_clk edges after the previous release
    // cover every phase of a round trip of up to 8 cycles, among them the resets that fall
    // after the ring side has seen the request and before it copies the held word.
    task status_after_core_resets(real first_release);
      localparam int PHASES = 8;
      localparam int GAP = RING_BITS + 160;
      localparam int ROUNDS = 24;
      status_t seen;
      status_t held;
      real update_time;
      real fall_time;
      real release_time = first_release;
      int edge_number;
      int marks;
      int kept = 0;
      for (int i = 0; i < PHASES; i++) begin
        int edges_left;
        int position = i % 4;
        int s;
        int t;
        bit counted;
        string update_text;

        // Restore the discard image that the last read shifted back in
        wait_clear();
        ring_queue_update();
        ring_queue_idle(16);
        wait_applied();

        // Lose events on one strip of each partition, each strip on its own lane
        s = current_edge + 4;
        for (int r = 0; r < ROUNDS; r++)
          for (int p = 0; p < PARTITIONS; p++)
            for (int g = 0; g < SEGMENTS; g += 2)
              add_hit(s + 4 * r, place(p, p, g), 3);
        wait_until_edge(s + 4 * ROUNDS + 20);

        // Discard events, then flip the view and drop a trigger
        stop_traffic = 0;
        fork
          discard_stream();
        join_none
        wait_ring(20);
        stop_traffic = 1;
        wait_edges(4);
        t = current_edge + 4;
        schedule_trigger(t);
        schedule_trigger(t + 4);
        schedule_trigger(t + 8);
        wait_ring(24);
        model_status(held);
        counted = held[2 * PARTITIONS] != 0 && held[2 * PARTITIONS + 1] != 0;
        for (int p = 0; p < PARTITIONS; p++)
          if (held[2 * p] == 0 || held[2 * p + 1] == 0)
            counted = 0;

        // Assert rst_n 1 ns after the phase's ring_clk edge, with the update queued for the
        // fourth edge after the fall, while rst_n is low, or for edge 1, 2 or 3 after the release
        edges_left = GAP + i - ring_edge_after(release_time, $realtime);
        if (edges_left < 20)
          fail($sformatf("core reset at phase %0d: only %0d ring_clk edges left", i, edges_left));
        repeat (edges_left)
          @(posedge ring_clk);
        #1;
        rst_n = 1'b0;
        fall_time = $realtime;
        hit_schedule.delete();
        trigger_schedule.delete();
        marks = ring_marks;
        ring_ops.delete();
        ring_queue_idle(3 + position);
        ring_queue_update();
        ring_queue_idle(2);
        #(200.0);
        @(negedge ring_clk);
        #1;
        rst_n = 1'b1;
        release_time = $realtime;
        ring_wait();
        update_time = ring_mark_time + ring_half;
        if (ring_marks == marks)
          fail($sformatf("core reset at phase %0d: the update did not go out", i));
        status_shift_out(seen);
        edge_number = ring_edge_after(release_time, update_time);
        update_text = (position == 0) ? "while rst_n is low" :
                      $sformatf("at ring_clk edge %0d after the release", edge_number);
        if (status_within(seen, held, held))
          kept++;
        check("status read after rst_n at each phase",
              counted && edge_number == position && update_time > fall_time && status_within(seen, held, held),
              $sformatf("phase %0d, update %s: %s, before the fall %s", i, update_text, status_text(seen),
                        status_text(held)));
        $display("[edge %0d] rst_n at phase %0d of the refresh for %0.1f ns, update %s: %s (before the fall: %s)",
                 current_edge, i, release_time - fall_time, update_text, status_text(seen), status_text(held));
      end
      $display("[edge %0d] rst_n at %0d phases of the refresh: %0d reads gave the counts from before the fall",
               current_edge, PHASES, kept);
    endtask

    task status_near_changes();
      config_word_t discard_image [PARTITIONS];
      status_t seen;
      status_t low;
      status_t high;
      status_t held;
      status_t at_update;
      real update_time;
      real fall_time;
      real release_time;
      int edge_number;
      bit ok;
      for (int p = 0; p < PARTITIONS; p++)
        discard_image[p] = with_entry(default_config(), binmap_index(0, 0, 0), 0, 0);
      ring_write(discard_image);
      $display("[edge %0d] clean level-0 events discarded, discard stream of one event per partition every 4 cycles",
               current_edge);
      status_recording = 1;
      stop_traffic = 0;
      allow_unsettled = 1;
      fork
        record_status();
        discard_stream();
      join_none

      // Reads while the counters change. The model counts a discard at the pending stage,
      // and a counter that shows it later only widens the range allowed here.
      for (int r = 0; r < 2; r++) begin
        wait_ring(20 + 3 * r);
        status_read_now(update_time, seen);
        ok = status_before(update_time - 16.0 * 2.0 * ring_half, 1, low) &&
             status_before(update_time - 3.0 * 2.0 * ring_half, 0, high);
        check("status read near a counter change", ok && status_within(seen, low, high),
              $sformatf("read %0d: %s, allowed from %s to %s", r, status_text(seen), status_text(low), status_text(high)));
        $display("[edge %0d] status read %0d with the counters changing: %s (counts 3 ring_clk edges before the update: %s)",
                 current_edge, r, status_text(seen), status_text(high));
      end

      // Ring reset with the counters steady, then changing
      stop_traffic = 1;
      wait_ring(24);
      #(real'(random.below(1000)) * clk_half / 500.0);
      ring_rst_n = 1'b0;
      fall_time = $realtime;
      stop_traffic = 0;
      fork
        discard_stream();
      join_none
      #(200.0);
      @(negedge ring_clk);
      #1;
      ring_rst_n = 1'b1;
      release_time = $realtime;

      // Update at the eighth ring_clk edge after the release
      ring_ops.delete();
      ring_queue_idle(6);
      status_read_now(update_time, seen);
      edge_number = ring_edge_after(release_time, update_time);
      begin
        int later = 0;
        real fourth_edge = fall_time;
        foreach (status_history[i])
          if (status_history[i].at > fall_time && later < 4) begin
            later++;
            fourth_edge = status_history[i].at;
          end
        ok = later == 4 && status_before(fall_time - 16.0 * 2.0 * ring_half, 1, low) &&
             status_before(fourth_edge, 1, high);
      end
      if (!status_before(update_time, 1, at_update))
        ok = 0;
      check("status read after ring_rst_n", ok && edge_number == 8 && status_within(seen, low, high),
            $sformatf("update at ring_clk edge %0d after the release: %s, allowed from %s to %s",
                      edge_number, status_text(seen), status_text(low), status_text(high)));
      $display("[edge %0d] ring_rst_n for %0.1f ns with the counters changing, update at ring_clk edge %0d: %s (counts four clk edges after the fall: %s, at the update: %s)",
               current_edge, release_time - fall_time, edge_number, status_text(seen), status_text(high), status_text(at_update));

      // The update sent the zero word, so restore the discard image shifted in by the read
      ring_queue_update();
      ring_queue_idle(16);
      wait_applied();
      status_after_ring_resets();

      // Core reset inside a ring reset
      stop_traffic = 1;
      wait_ring(24);
      model_status(held);
      #(real'(random.below(1000)) * clk_half / 500.0);
      ring_rst_n = 1'b0;
      #(100.0);
      rst_n = 1'b0;
      hit_schedule.delete();
      trigger_schedule.delete();
      #(200.0);
      @(negedge ring_clk);
      #1;
      rst_n = 1'b1;
      ring_rst_n = 1'b1;
      release_time = $realtime;

      // Update at the eighth ring_clk edge after both rise
      ring_ops.delete();
      ring_queue_idle(6);
      status_read_now(update_time, seen);
      edge_number = ring_edge_after(release_time, update_time);
      for (int f = 0; f < STATUS_FIELDS; f++)
        low[f] = 0;
      check("status read after both resets", edge_number == 8 && status_within(seen, low, low) &&
            held[1] != 0 && held[2 * PARTITIONS + 1] != 0,
            $sformatf("update at ring_clk edge %0d after the release: %s, before the resets %s", edge_number,
                      status_text(seen), status_text(held)));
      $display("[edge %0d] rst_n inside ring_rst_n, update at ring_clk edge %0d after both rise: %s (before the resets %s)",
               current_edge, edge_number, status_text(seen), status_text(held));
      wait_clear();
      ring_queue_update();
      ring_queue_idle(16);
      wait_applied();

      // Core reset alone, after new discards
      stop_traffic = 0;
      fork
        discard_stream();
      join_none
      wait_ring(30);
      stop_traffic = 1;
      wait_ring(24);
      model_status(held);
      #(real'(random.below(1000)) * clk_half / 500.0);
      rst_n = 1'b0;
      hit_schedule.delete();
      trigger_schedule.delete();
      #(200.0);
      @(negedge ring_clk);
      #1;
      rst_n = 1'b1;
      release_time = $realtime;

      // Update at the seventh ring_clk edge after the release
      ring_ops.delete();
      ring_queue_idle(5);
      status_read_now(update_time, seen);
      edge_number = ring_edge_after(release_time, update_time);
      check("status read after rst_n", edge_number == 7 && status_within(seen, low, low) && held[1] != 0,
            $sformatf("update at ring_clk edge %0d after the release: %s, before the reset %s", edge_number,
                      status_text(seen), status_text(held)));
      $display("[edge %0d] rst_n alone, update at ring_clk edge %0d after it rises: %s (before the reset %s)",
               current_edge, edge_number, status_text(seen), status_text(held));
      status_recording = 0;
      status_after_core_resets(release_time);
      allow_unsettled = 0;
      wait_clear();
      ring_queue_update();
      ring_queue_idle(16);
      wait_applied();
    endtask

    // Shift mode: 40 ns clk, reset synchronisers bypassed, and each update followed at
    // once by the shifts of the next image, then ring traffic while the scan chains shift
    task test_shift_mode();
      config_word_t x [PARTITIONS];
      config_word_t z [PARTITIONS];
      int readout_number;
      int marks;
      watchdog_ns = 2.0 * clk_half * 16000.0;
      require("readout words");
      require("readout start edge");
      require("directed expectations");
      require("ring read-back bits");
      require("ring status read");
      power_up(250.0);
      for (int p = 0; p < PARTITIONS; p++) begin
        x[p] = image_x();
        z[p] = image_z();
      end
      ring_queue_image(x);
      for (int i = 0; i < 2; i++) begin
        marks = ring_marks;
        ring_queue_update();
        ring_queue_image((i == 0) ? z : x);
        wait (ring_marks != marks);
        repeat (3)
          @(cycle_done);
        while (transfer_flag || applies.size() != 0)
          @(cycle_done);
        wait_edges(12);
        $display("[edge %0d] image %s applied, the next image shifting in from the ring_clk edge after the update",
                 current_edge, choose(i == 0, "X", "Z"));
        discriminator_traffic();
        end_view(readout_number);
        for (int p = 0; p < PARTITIONS; p++) begin
          int masked = (i == 0) ? 10 : 20;
          expect_word(readout_number, place(p, masked / SEGMENTS, masked % SEGMENTS), 1, 0, 0,
                      $sformatf("masked channel %0d in shift mode", masked));
          expect_word(readout_number, place(p, 5, 0), (i == 0) ? 3 : 2, 1, 0,
                      "clean level 0 in its mapped bin in shift mode");
        end
        ring_wait();
      end
      ring_read_status("in shift mode");

      // Update and shift the ring while the scan chains shift
      // Nothing is promised while scan_en is 1, and on a netlist every chain then shifts
      // from scan_in at 0, so the checks rest until both resets have acted.
      ring_wait();
      @(negedge clk);
      judging = 0;
      scan_en = 1'b1;
      for (int r = 0; r < 4; r++) begin
        ring_queue_update();
        for (int s = 0; s < 10; s++)
          ring_queue_shift((r + s) % 2 == 0);
        ring_queue_idle(2);
      end
      ring_wait();
      wait_edges(4);
      @(negedge clk);
      scan_en = 1'b0;
      $display("[edge %0d] scan_en high for 4 ring updates, each followed by 10 shifts of alternating ring_sdi",
               current_edge);

      // Reset both domains a quarter period after the falling edge, then configure and count again
      // The monitor samples at the falling edge, so a reset asserted in that time step races
      // the netlist's reset tree.
      #(clk_half / 2.0);
      rst_n = 1'b0;
      ring_rst_n = 1'b0;
      hit_schedule.delete();
      trigger_schedule.delete();
      judging = 1;
      #(200.0);
      @(negedge ring_clk);
      #1;
      rst_n = 1'b1;
      ring_rst_n = 1'b1;
      wait_clear();
      ring_write(x);
      $display("[edge %0d] both resets after the scan shift, image X applied", current_edge);
      discriminator_traffic();
      end_view(readout_number);
      for (int p = 0; p < PARTITIONS; p++) begin
        expect_word(readout_number, place(p, 10 / SEGMENTS, 10 % SEGMENTS), 1, 0, 0,
                    "masked channel 10 after the scan shift");
        expect_word(readout_number, place(p, 5, 0), 3, 1, 0, "clean level 0 in its mapped bin after the scan shift");
      end
      ring_read_status("after the scan shift");
    endtask

    task run_test();
      case (test_name)
        "workload": test_workload();
        "throughput": test_throughput();
        "latency": test_latency();
        "merge": test_merge();
        "queue": test_queue();
        "trigger": test_trigger();
        "saturation": test_saturation();
        "reset_core": test_reset_core();
        "reset_both": test_reset_both();
        "channels": test_channels();
        "shift_mode": test_shift_mode();
        default: fail($sformatf("unknown test '%s'", test_name));
      endcase
    endtask

  endclass

  // Test selection
  initial begin : main
    real period_ns = 13.333;
    cc_tests tests;

    // Empty every collection, since a random start also fills the bench's own storage
    compared.delete();
    mismatched.delete();
    required.delete();
    observed.delete();
    hit_schedule.delete();
    trigger_schedule.delete();
    applies.delete();
    unsettled_first.delete();
    unsettled_last.delete();
    ring_ops.delete();
    ring_reads.delete();
    for (int w = 0; w < WORDS; w++)
      unchecked[w] = 0;
    for (int j = 0; j < RING_BITS; j++) begin
      ring_image[j] = 0;
      ring_known[j] = 0;
    end
    if ($value$plusargs("period_ns=%f", period_ns))
      clk_half = period_ns / 2.0;
    void'($value$plusargs("test=%s", test_name));

    // Shift mode runs clk at 25 MHz with scan_mode high
    if (test_name == "shift_mode") begin
      clk_half = 20.0;
      scan_mode = 1'b1;
    end
    void'($value$plusargs("seed=%d", seed));
    random = new(longint'(seed));
    model = new();
    ring_start = 2.0 + real'((seed * 7) % 19);
    fork
      forever begin
        #(clk_half) clk = 1'b1;
        #(clk_half) clk = 1'b0;
      end
      begin
        #(ring_start);
        forever begin
          ring_clk = 1'b1;
          #(ring_half);
          ring_clk = 1'b0;
          #(ring_half);
        end
      end
    join_none
    $display("test %s, seed %0d, clk period %0.3f ns, ring_clk period %0.1f ns", test_name, seed,
             2.0 * clk_half, 2.0 * ring_half);
    tests = new();
    tests.run_test();
    finish_run();
  end

endmodule
