`timescale 1ns / 1ps

module tb_equalizer;

  logic clk = 1'b0;
  always #5 clk = !clk;

  logic                          rst_n;
  logic [3:0]                    chip_valid;
  logic [23:0]                   chip_data;
  logic                          chip_first;
  logic                          chip_live;
  dsb_pkg::interval_info_t [3:0] chip_info;
  logic [3:0]                    align_taken;
  logic                          fe_reset;
  logic [3:0]                    adapt;
  logic [3:0]                    pilot_mode;
  logic [3:0][6:0]               ref_code;
  logic [3:0][31:0]              pilot;
  logic [3:0][5:0]               step;
  logic [3:0][15:0]              amp;
  logic [3:0]                    tap_write;
  logic [2:0]                    tap_index;
  logic [31:0]                   tap_wdata;
  logic [3:0][7:0][31:0]         taps;
  logic [3:0]                    eq_valid;
  logic [3:0][31:0]              eq_chip;
  logic [3:0]                    eq_first;
  logic [3:0]                    eq_live;
  dsb_pkg::interval_info_t [3:0] eq_info;
  logic [3:0]                    eq_cut;
  logic [3:0]                    overflow;
  logic [1:0]                    wr_request;
  logic [1:0][8:0]               wr_addr;
  logic [1:0][31:0]              wr_even;
  logic [1:0][31:0]              wr_odd;
  logic                          desc_valid;
  logic                          desc_ready;
  logic [1:0]                    desc_chan;
  logic [1:0]                    desc_slot;
  logic                          desc_skip;
  dsb_pkg::interval_info_t       desc_info;
  logic                          slot_release;
  logic [1:0]                    release_chan;
  logic [1:0]                    release_slot;
  logic [3:0]                    drop_event;
  logic [3:0]                    skip_event;

  dsb_equalizer u_eq (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .chip_valid  (chip_valid),
    .chip_data   (chip_data),
    .chip_first  (chip_first),
    .chip_live   (chip_live),
    .chip_info   (chip_info),
    .align_taken (align_taken),
    .fe_reset    (fe_reset),
    .adapt       (adapt),
    .pilot_mode  (pilot_mode),
    .ref_code    (ref_code),
    .pilot       (pilot),
    .step        (step),
    .amp         (amp),
    .tap_write   (tap_write),
    .tap_index   (tap_index),
    .tap_wdata   (tap_wdata),
    .taps        (taps),
    .eq_valid    (eq_valid),
    .eq_chip     (eq_chip),
    .eq_first    (eq_first),
    .eq_live     (eq_live),
    .eq_info     (eq_info),
    .eq_cut      (eq_cut),
    .overflow    (overflow)
  );

  // every write is granted at once, as when the read side is idle
  dsb_chip_writer u_writer (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .eq_valid     (eq_valid),
    .eq_chip      (eq_chip),
    .eq_first     (eq_first),
    .eq_live      (eq_live),
    .eq_info      (eq_info),
    .eq_cut       (eq_cut),
    .align_taken  (align_taken),
    .wr_request   (wr_request),
    .wr_grant     (wr_request),
    .wr_addr      (wr_addr),
    .wr_even      (wr_even),
    .wr_odd       (wr_odd),
    .desc_valid   (desc_valid),
    .desc_ready   (desc_ready),
    .desc_chan    (desc_chan),
    .desc_slot    (desc_slot),
    .desc_skip    (desc_skip),
    .desc_info    (desc_info),
    .slot_release (slot_release),
    .release_chan (release_chan),
    .release_slot (release_slot),
    .drop_event   (drop_event),
    .skip_event   (skip_event)
  );

  // internal probes
  logic [3:0]      probe_push;
  logic [3:0][2:0] probe_count;
  logic [3:0]      probe_update_due;

  for (genvar c = 0; c < 4; c++) begin : g_probe
    assign probe_push[c]       = u_eq.g_channel[c].u_channel.push;
    assign probe_count[c]      = 3'(u_eq.g_channel[c].u_channel.count);
    assign probe_update_due[c] = u_eq.g_channel[c].u_channel.update_due;
  end

  // options
  int  rounds = 40;
  int  chip_spacing = 20;
  int  wait_bound = 45;
  int  update_bound = 44;
  int  accept_bound = 56;
  int  max_errors = 20;
  bit  take_over_unlimited = 1'b0;

  int errors = 0;
  int cycle = 0;
  int last_activity = 0;
  bit running = 1'b0;
  string part = "";

  task automatic finish_run();
    if (errors > 0)
      $error("equalizer: %0d mismatches against the model", errors);
    else
      $display("equalizer: every part matched the model");
    $finish;
  endtask

  task automatic mismatch(string text);
    errors++;
    if (errors <= max_errors)
      $display("MISMATCH cycle %0d, %s: %s", cycle, part, text);
    if (errors == max_errors) begin
      $display("stopped at the limit of %0d mismatches", max_errors);
      finish_run();
    end
  endtask

  // chip data, the same for every replay of a seed
  int unsigned data_seed = 1;

  function automatic logic [23:0] chip_word(int chan, int interval, int index);
    int unsigned x;
    x = data_seed ^ (chan * 32'h9e3779b9) ^ (interval * 32'h85ebca6b) ^ (index * 32'hc2b2ae35);
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    x = x ^ (x >> 11);
    return x[23:0];
  endfunction

  function automatic dsb_pkg::interval_info_t interval_info(int chan, int interval);
    dsb_pkg::interval_info_t info;
    info.hop = 7'(interval * 37 + chan * 11);
    info.frame = 8'(16 * chan + interval / 64);
    info.interval = 6'(interval);
    info.frame_last = 1'b0;
    return info;
  endfunction

  // the plan of chips, in core cycles
  typedef struct {
    int cycle;
    int chan;
    bit first;
    bit taken;
    int interval;
    int index;
  } chip_t;

  typedef struct {
    longint fe;
    int     chan;
    bit     first;
    bit     taken;
    int     interval;
    int     index;
  } word_t;

  chip_t plan [$];
  word_t words [$];

  // a word written at clk_fe edge k is read at core cycle 5k/4 + 3, one later when the
  // synchronizer resolves late, and one cycle after the word before it at the latest
  task automatic schedule_words(bit jitter);
    int origin = cycle + 8;
    int last = -1;
    words.sort() with (item.fe);
    foreach (words[i]) begin
      chip_t chip;
      int    arrival = origin + int'((words[i].fe * 5) / 4) + 3 + (jitter ? $urandom_range(1, 0) : 0);
      if (arrival <= last)
        arrival = last + 1;
      last = arrival;
      chip.cycle = arrival;
      chip.chan = words[i].chan;
      chip.first = words[i].first;
      chip.taken = words[i].taken;
      chip.interval = words[i].interval;
      chip.index = words[i].index;
      plan.push_back(chip);
    end
    words.delete();
  endtask

  function automatic void add_interval(int chan, int interval, longint start, int spacing, int length, bit taken);
    for (int n = 0; n < length; n++) begin
      word_t word;
      word.fe = start + longint'(spacing) * n;
      word.chan = chan;
      word.first = (n == 0);
      word.taken = taken && n == 0;
      word.interval = interval;
      word.index = n;
      words.push_back(word);
    end
  endfunction

  // chips in core cycles, for the parts outside the front-end rules
  function automatic void add_direct(int chan, int interval, int start, int spacing, int length, bit taken = 1'b0);
    for (int n = 0; n < length; n++) begin
      chip_t chip;
      chip.cycle = start + spacing * n;
      chip.chan = chan;
      chip.first = (n == 0);
      chip.taken = taken && n == 0;
      chip.interval = interval;
      chip.index = n;
      plan.push_back(chip);
    end
  endfunction

  // records
  typedef struct {
    int                      chan;
    int                      slot;
    bit                      skip;
    dsb_pkg::interval_info_t info;
  } descriptor_t;

  // the interval of a chip out of the equalizer is only valid with its first chip
  typedef struct {
    bit first;
    int interval;
  } output_t;

  int          pushes [4][$];
  int          chips_in_interval [4];
  int          last_chip_push [4];
  int          decision_cycle [4];
  int          update_start [4];
  int          overflows [4];
  int          drops [4];
  int          skips [4];
  int          updates [4];
  int          outputs [4];
  int          longest_wait;
  int          longest_queue;
  int          longest_update_lag;
  int          longest_update_after_accept;
  int          tap_write_cycle [8];
  logic [31:0] taps_at_update [8];
  descriptor_t descriptors [$];
  output_t     output_log [4][$];
  logic [31:0] output_words [4][$];
  logic [7:0][31:0] start_taps [4][$];
  int          start_cycles [4][$];
  int          first_pushes [4][$];
  int          releases_chan [$];
  int          releases_slot [$];

  function automatic void clear_records();
    for (int c = 0; c < 4; c++) begin
      pushes[c].delete();
      output_log[c].delete();
      output_words[c].delete();
      start_taps[c].delete();
      start_cycles[c].delete();
      first_pushes[c].delete();
      chips_in_interval[c] = 0;
      last_chip_push[c] = -1;
      decision_cycle[c] = -1;
      update_start[c] = -1;
      overflows[c] = 0;
      drops[c] = 0;
      skips[c] = 0;
      updates[c] = 0;
      outputs[c] = 0;
    end
    for (int k = 0; k < 8; k++)
      tap_write_cycle[k] = -1;
    longest_wait = 0;
    longest_queue = 0;
    longest_update_lag = 0;
    longest_update_after_accept = 0;
    descriptors.delete();
    releases_chan.delete();
    releases_slot.delete();
  endfunction

  // samples of the cycle that ends at this edge
  always @(posedge clk) begin
    cycle++;
    if (running) begin
      for (int c = 0; c < 4; c++) begin
        if (probe_push[c]) begin
          pushes[c].push_back(cycle);
          if (chip_first)
            first_pushes[c].push_back(cycle);
          chips_in_interval[c] = chip_first ? 1 : chips_in_interval[c] + 1;
          if (chips_in_interval[c] == 128)
            last_chip_push[c] = cycle;
        end
        if (u_eq.start_chip[c]) begin
          int wait_cycles;
          start_taps[c].push_back(taps[c]);
          start_cycles[c].push_back(cycle);
          if (pushes[c].size() == 0) begin
            mismatch($sformatf("channel %0d started a chip that was never pushed", c));
          end else begin
            wait_cycles = cycle - pushes[c].pop_front();
            if (wait_cycles > longest_wait)
              longest_wait = wait_cycles;
          end
          last_activity = cycle;
        end
        if (probe_update_due[c] && decision_cycle[c] < 0)
          decision_cycle[c] = cycle - 1;
        if (u_eq.start_update[c]) begin
          int lag;
          updates[c]++;
          update_start[c] = cycle;
          lag = cycle + 10 - decision_cycle[c];
          if (lag > longest_update_lag)
            longest_update_lag = lag;
          lag = cycle + 10 - last_chip_push[c];
          if (lag > longest_update_after_accept)
            longest_update_after_accept = lag;
          decision_cycle[c] = -1;
          if (c == 3)
            for (int k = 0; k < 8; k++)
              taps_at_update[k] = taps[3][k];
          last_activity = cycle;
        end
        if (u_eq.update_write[c] && c == 3)
          tap_write_cycle[u_eq.update_tap] = cycle;
        if (int'(probe_count[c]) > longest_queue)
          longest_queue = probe_count[c];
        if (overflow[c])
          overflows[c]++;
        if (drop_event[c])
          drops[c]++;
        if (skip_event[c])
          skips[c]++;
        if (eq_valid[c]) begin
          output_t record;
          record.first = eq_first[c];
          record.interval = eq_first[c] ? int'(eq_info[c].interval) : -1;
          output_log[c].push_back(record);
          output_words[c].push_back(eq_chip[c]);
          outputs[c]++;
          last_activity = cycle;
        end
      end
      if (desc_valid && desc_ready) begin
        descriptor_t record;
        record.chan = desc_chan;
        record.slot = desc_slot;
        record.skip = desc_skip;
        record.info = desc_info;
        descriptors.push_back(record);
        if (!desc_skip) begin
          releases_chan.push_back(desc_chan);
          releases_slot.push_back(desc_slot);
        end
        last_activity = cycle;
      end
      if (cycle > 4000000) begin
        mismatch("watchdog: the run took over 4,000,000 cycles");
        finish_run();
      end
    end
  end

  // chips and slot releases, driven for the next cycle
  always @(negedge clk) begin
    chip_valid = '0;
    align_taken = '0;
    chip_first = 1'b0;
    if (plan.size() > 0 && plan[0].cycle < cycle + 1) begin
      mismatch($sformatf("chip planned for cycle %0d was not driven", plan[0].cycle));
      plan.delete();
    end
    if (plan.size() > 0 && plan[0].cycle == cycle + 1) begin
      chip_t chip;
      chip = plan.pop_front();
      chip_valid = 4'b0001 << chip.chan;
      chip_first = chip.first;
      chip_data = chip_word(chip.chan, chip.interval, chip.index);
      if (chip.first)
        chip_info[chip.chan] = interval_info(chip.chan, chip.interval);
      align_taken = 4'(chip.taken) << chip.chan;
    end
    slot_release = 1'b0;
    if (releases_chan.size() > 0) begin
      slot_release = 1'b1;
      release_chan = 2'(releases_chan.pop_front());
      release_slot = 2'(releases_slot.pop_front());
    end
  end

  task automatic reset_dut();
    running = 1'b0;
    plan.delete();
    words.delete();
    rst_n = 1'b0;
    chip_live = 1'b1;
    chip_info = '0;
    fe_reset = 1'b0;
    adapt = '1;
    pilot_mode = '1;
    ref_code = {7'd5, 7'd77, 7'd0, 7'd31};
    pilot = '0;
    step = {4{6'd24}};
    amp = '0;
    tap_write = '0;
    tap_index = '0;
    tap_wdata = '0;
    desc_ready = 1'b1;
    clear_records();
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
    running = 1'b1;
  endtask

  task automatic wait_idle();
    do
      @(negedge clk);
    while (plan.size() > 0 || cycle - last_activity < 200);
  endtask

  // full rate on all four channels: intervals of 128 chips, 20 clk_fe cycles apart, with the
  // 128th chips of the channels within 4, 8 or 20 clk_fe cycles of each other, and one channel
  // starting its next interval 20 cycles after its 128th chip
  task automatic full_rate_part();
    int     offset [4];
    int     next_offset [4];
    int     width;
    longint base = 0;
    int     sent [4];
    int     valid [4];

    part = "full rate";
    reset_dut();
    for (int c = 0; c < 4; c++)
      sent[c] = 0;

    for (int r = 0; r <= rounds; r++) begin
      int pool [$];
      longint advance = 0;
      width = (r % 3 == 0) ? 20 : ((r % 3 == 1) ? 8 : 4);
      for (int k = 0; k < width; k++)
        pool.push_back(k);
      pool.shuffle();
      for (int c = 0; c < 4; c++)
        next_offset[c] = pool[c];
      if (r > 0) begin
        for (int c = 0; c < 4; c++)
          if (offset[c] - next_offset[c] > advance)
            advance = offset[c] - next_offset[c];
        base = base + 128 * chip_spacing + advance;
      end
      if (r == rounds)
        break;
      for (int c = 0; c < 4; c++) begin
        offset[c] = next_offset[c];
        add_interval(c, r, base + offset[c], chip_spacing, 128, r == 0);
        sent[c] += 128;
      end
    end
    schedule_words(1'b1);
    wait_idle();

    for (int c = 0; c < 4; c++) begin
      valid[c] = 0;
      foreach (descriptors[i])
        if (descriptors[i].chan == c && !descriptors[i].skip)
          valid[c]++;
      if (overflows[c] != 0)
        mismatch($sformatf("channel %0d: %0d overflows at the equalizer input", c, overflows[c]));
      if (drops[c] != 0 || skips[c] != 0)
        mismatch($sformatf("channel %0d: %0d drops and %0d skips at the writer", c, drops[c], skips[c]));
      if (outputs[c] != sent[c])
        mismatch($sformatf("channel %0d: %0d chips out of the equalizer, %0d sent", c, outputs[c], sent[c]));
      if (updates[c] != rounds)
        mismatch($sformatf("channel %0d: %0d tap updates, model %0d", c, updates[c], rounds));
      if (valid[c] != rounds)
        mismatch($sformatf("channel %0d: %0d intervals ready, model %0d", c, valid[c], rounds));
    end
    if (longest_wait > wait_bound)
      mismatch($sformatf("a chip waited %0d cycles in its queue, bound %0d", longest_wait, wait_bound));
    if (longest_update_lag > update_bound)
      mismatch($sformatf("an update ended %0d cycles after its 128th chip entered the filter, bound %0d",
                         longest_update_lag, update_bound));
    if (longest_update_after_accept > accept_bound)
      mismatch($sformatf("an update ended %0d cycles after its 128th chip was accepted, bound %0d",
                         longest_update_after_accept, accept_bound));
    $display("full rate: %0d rounds of 4 x 128 chips every %0d clk_fe cycles, longest wait %0d cycles, longest queue %0d chips",
             rounds, chip_spacing, longest_wait, longest_queue);
    $display("full rate: updates end at most %0d cycles after the 128th chip enters the filter and %0d after it is accepted",
             longest_update_lag, longest_update_after_accept);
  endtask

  // a pending update of channel 3, the last of four bunched updates, met by a CTRL write,
  // TAP writes or a front-end reset
  typedef enum { UNDISTURBED, ADAPT_BEFORE, ADAPT_AFTER, TAP_WRITES, FRONT_END_RESET } pending_t;

  localparam logic [31:0] TAP_VALUE_0 = {16'd1000, 16'hf830};
  localparam logic [31:0] TAP_VALUE_3 = {16'h0123, 16'h0456};
  localparam logic [31:0] TAP_VALUE_7 = {16'hfc18, 16'd700};

  function automatic logic [15:0] add16(logic [15:0] value, int term);
    int sum = int'($signed(value)) + term;
    if (sum > 32767)
      return 16'h7fff;
    if (sum < -32768)
      return 16'h8000;
    return 16'(sum);
  endfunction

  task automatic write_tap(int index, logic [31:0] value);
    tap_write = 4'b1000;
    tap_index = 3'(index);
    tap_wdata = value;
    @(negedge clk);
    tap_write = '0;
  endtask

  task automatic run_pending(pending_t kind, output logic [31:0] original [8], output logic [31:0] after [8]);
    bit acted = 1'b0;
    data_seed = 7;
    reset_dut();
    for (int c = 0; c < 4; c++)
      add_interval(c, 0, c, 20, 128, 1'b1);
    schedule_words(1'b0);

    while (plan.size() > 0 || cycle - last_activity < 200) begin
      @(negedge clk);
      if (acted)
        continue;
      case (kind)
        ADAPT_BEFORE: begin
          if (last_chip_push[3] >= 0) begin
            if (decision_cycle[3] >= 0 || updates[3] > 0)
              mismatch("the 128th chip entered the filter in the cycle that it was pushed");
            adapt[3] = 1'b0;
            acted = 1'b1;
          end
        end
        ADAPT_AFTER: begin
          if (decision_cycle[3] >= 0) begin
            if (updates[3] > 0)
              mismatch("the update started before the CTRL write could reach it");
            adapt[3] = 1'b0;
            acted = 1'b1;
          end
        end
        FRONT_END_RESET: begin
          if (decision_cycle[3] >= 0) begin
            fe_reset = 1'b1;
            repeat (4) @(negedge clk);
            fe_reset = 1'b0;
            acted = 1'b1;
          end
        end
        TAP_WRITES: begin
          if (update_start[3] >= 0) begin
            // tap 0 before the update reaches it, tap 7 in the cycle of its update, tap 3 after it
            write_tap(0, TAP_VALUE_0);
            @(negedge clk);
            write_tap(7, TAP_VALUE_7);
            if (tap_write_cycle[7] != cycle)
              mismatch($sformatf("the write of tap 7 at cycle %0d missed the update's own write at %0d",
                                 cycle, tap_write_cycle[7]));
            repeat (4) @(negedge clk);
            write_tap(3, TAP_VALUE_3);
            if (tap_write_cycle[3] < 0 || tap_write_cycle[3] >= cycle)
              mismatch("the write of tap 3 did not follow the update's own write");
            acted = 1'b1;
          end
        end
        default: ;
      endcase
    end

    if (kind != UNDISTURBED && kind != ADAPT_BEFORE && !acted)
      mismatch($sformatf("scenario %s never met its update", kind.name()));
    for (int k = 0; k < 8; k++) begin
      original[k] = taps_at_update[k];
      after[k] = taps[3][k];
    end
    if (kind == ADAPT_BEFORE)
      for (int k = 0; k < 8; k++)
        original[k] = (k == 0) ? 32'h40000000 : 32'h0;
  endtask

  task automatic pending_update_part();
    logic [31:0] original [8];
    logic [31:0] reference [8];
    logic [31:0] after [8];
    logic [31:0] unused [8];
    int          term_re [8];
    int          term_im [8];
    bit          moved = 1'b0;

    part = "pending update, undisturbed";
    run_pending(UNDISTURBED, original, reference);
    for (int k = 0; k < 8; k++) begin
      term_re[k] = int'($signed(reference[k][31:16])) - int'($signed(original[k][31:16]));
      term_im[k] = int'($signed(reference[k][15:0])) - int'($signed(original[k][15:0]));
      if (term_re[k] != 0 || term_im[k] != 0)
        moved = 1'b1;
    end
    if (updates[3] != 1 || !moved)
      mismatch("the undisturbed update of channel 3 moved no tap");

    part = "pending update, CTRL bit 1 cleared after the 128th chip entered the filter";
    run_pending(ADAPT_AFTER, unused, after);
    for (int k = 0; k < 8; k++)
      if (after[k] !== reference[k])
        mismatch($sformatf("tap %0d is %h, model %h (the update is made)", k, after[k], reference[k]));

    part = "pending update, CTRL bit 1 cleared before the 128th chip entered the filter";
    run_pending(ADAPT_BEFORE, original, after);
    if (updates[3] != 0)
      mismatch("channel 3 updated its taps with adaptation off at its 128th chip");
    for (int k = 0; k < 8; k++)
      if (after[k] !== original[k])
        mismatch($sformatf("tap %0d is %h, model %h (no update)", k, after[k], original[k]));

    part = "pending update, TAP writes";
    run_pending(TAP_WRITES, unused, after);
    for (int k = 0; k < 8; k++) begin
      logic [31:0] expected = reference[k];
      if (k == 0)
        expected = {add16(TAP_VALUE_0[31:16], term_re[0]), add16(TAP_VALUE_0[15:0], term_im[0])};
      else if (k == 3)
        expected = TAP_VALUE_3;
      else if (k == 7)
        expected = TAP_VALUE_7;
      if (after[k] !== expected)
        mismatch($sformatf("tap %0d is %h, model %h", k, after[k], expected));
    end

    part = "pending update, front-end reset";
    run_pending(FRONT_END_RESET, unused, after);
    for (int k = 0; k < 8; k++)
      if (after[k] !== reference[k])
        mismatch($sformatf("tap %0d is %h, model %h (the update is made)", k, after[k], reference[k]));

    $display("pending update: the update adds %0d and %0d to tap 0, %0d and %0d to tap 3, %0d and %0d to tap 7",
             term_re[0], term_im[0], term_re[3], term_im[3], term_re[7], term_im[7]);
  endtask

  function automatic logic [15:0] clamp16(longint value);
    if (value > 32767)
      return 16'h7fff;
    if (value < -32768)
      return 16'h8000;
    return 16'(value);
  endfunction

  // y[n] of the filter, with x[n - k] in history[k]
  function automatic logic [31:0] filter_model(logic [7:0][31:0] w, logic [23:0] history [8]);
    longint acc_re = 0;
    longint acc_im = 0;
    for (int k = 0; k < 8; k++) begin
      longint w_re = longint'($signed(w[k][31:16]));
      longint w_im = longint'($signed(w[k][15:0]));
      longint x_re = longint'($signed(history[k][23:12]));
      longint x_im = longint'($signed(history[k][11:0]));
      acc_re += w_re * x_re - w_im * x_im;
      acc_im += w_re * x_im + w_im * x_re;
    end
    return {clamp16(acc_re >>> 10), clamp16(acc_im >>> 10)};
  endfunction

  // every output of two intervals against the filter, with the taps that each chip started
  // with and the delay line cleared at each chip that took a load
  task automatic check_filter(int chan, bit second_load);
    logic [23:0] history [8];
    int          index = 0;

    if (output_words[chan].size() != 256 || start_taps[chan].size() != 256) begin
      mismatch($sformatf("channel %0d: %0d chips started and %0d left the filter, model 256",
                         chan, start_taps[chan].size(), output_words[chan].size()));
      return;
    end
    for (int interval = 0; interval < 2; interval++) begin
      for (int n = 0; n < 128; n++) begin
        logic [31:0] expected;
        string       note = "";
        if (n == 0 && (interval == 0 || second_load))
          for (int k = 0; k < 8; k++)
            history[k] = '0;
        for (int k = 7; k > 0; k--)
          history[k] = history[k - 1];
        history[0] = chip_word(chan, interval, n);
        expected = filter_model(start_taps[chan][index], history);
        if (interval == 0 && n == 127)
          note = ", filtered with the chips of its own interval";
        else if (interval == 1 && n == 0 && second_load)
          note = ", filtered with the delay line cleared";
        if (output_words[chan][index] !== expected)
          mismatch($sformatf("channel %0d, chip %0d of interval %0d is %h, model %h%s",
                             chan, n, interval, output_words[chan][index], expected, note));
        index++;
      end
    end
  endtask

  // echo taps, so that every output depends on the delay line
  function automatic logic [31:0] echo_tap(int k);
    case (k)
      0: return {16'd16384, 16'd0};
      1: return {16'd2400, -16'sd1200};
      2: return {-16'sd900, 16'd700};
      3: return {16'd450, 16'd300};
      4: return {-16'sd200, -16'sd350};
      5: return {16'd120, -16'sd80};
      6: return {16'd60, 16'd150};
      default: return {-16'sd40, 16'd90};
    endcase
  endfunction

  // two intervals on every channel at full rate. The 128th chips of channels 0 to 2 come at T
  // to T+2, and that of channel 3 at T+15, once the datapath has passed it, so it waits behind
  // the three updates. Interval 1 of channel 3 takes a load, load_delay cycles after full rate.
  task automatic run_queued_load(int load_delay, output int origin);
    int start;
    int offset [4] = '{0, 1, 2, 15};

    data_seed = 11;
    reset_dut();
    tap_write = '1;
    for (int k = 0; k < 8; k++) begin
      tap_index = 3'(k);
      tap_wdata = echo_tap(k);
      @(negedge clk);
    end
    tap_write = '0;
    start = cycle + 8;
    origin = start + 25 * 127;
    for (int c = 0; c < 4; c++) begin
      add_direct(c, 0, start + offset[c], 25, 128, 1'b1);
      add_direct(c, 1, start + offset[c] + 25 * 128 + (c == 3 ? load_delay : 0), 25, 128, c == 3);
    end
    plan.sort() with (item.cycle);
    wait_idle();

    for (int c = 0; c < 4; c++) begin
      if (overflows[c] != 0)
        mismatch($sformatf("channel %0d: %0d overflows at the equalizer input", c, overflows[c]));
      if (updates[c] != 2)
        mismatch($sformatf("channel %0d: %0d tap updates, model 2", c, updates[c]));
      check_filter(c, c == 3);
    end
    if (first_pushes[3].size() != 2 || start_cycles[3].size() != 256)
      mismatch($sformatf("channel 3: %0d first chips taken and %0d chips started, model 2 and 256",
                         first_pushes[3].size(), start_cycles[3].size()));
  endtask

  task automatic queued_load_part();
    int               origin;
    int               load_push;
    int               last_start;
    logic [31:0]      reference_words [4][$];
    logic [7:0][31:0] reference_between;
    logic [7:0][31:0] reference_after;

    part = "queued load, undisturbed";
    run_queued_load(50, origin);
    if (start_cycles[3].size() != 256 || first_pushes[3].size() != 2)
      return;
    if (first_pushes[3][1] <= start_cycles[3][127])
      mismatch("the load reached channel 3 before its 128th chip had entered the filter");
    for (int c = 0; c < 4; c++)
      reference_words[c] = output_words[c];
    reference_between = start_taps[3][128];
    reference_after = taps[3];

    part = "queued load behind the 128th chip";
    run_queued_load(0, origin);
    if (start_cycles[3].size() != 256 || first_pushes[3].size() != 2)
      return;
    load_push = first_pushes[3][1] - origin;
    last_start = start_cycles[3][127] - origin;
    if (load_push >= last_start)
      mismatch($sformatf("the load was taken at T+%0d, after the 128th chip of channel 3 entered the filter at T+%0d",
                         load_push, last_start));
    for (int c = 0; c < 4; c++) begin
      if (output_words[c].size() != 256 || reference_words[c].size() != 256)
        continue;
      for (int interval = 0; interval < 2; interval++)
        for (int n = 0; n < 128; n++) begin
          int i = 128 * interval + n;
          if (output_words[c][i] !== reference_words[c][i]) begin
            mismatch($sformatf("channel %0d, chip %0d of interval %0d is %h, undisturbed %h",
                               c, n, interval, output_words[c][i], reference_words[c][i]));
            break;
          end
        end
    end
    for (int k = 0; k < 8; k++) begin
      if (start_taps[3][128][k] !== reference_between[k])
        mismatch($sformatf("tap %0d after interval 0 is %h, undisturbed %h", k, start_taps[3][128][k],
                           reference_between[k]));
      if (taps[3][k] !== reference_after[k])
        mismatch($sformatf("tap %0d after interval 1 is %h, undisturbed %h", k, taps[3][k], reference_after[k]));
    end
    $display("queued load: with channel 0's 128th chip at T, channel 3's was taken at T+15 and entered the filter at T+%0d, its load was taken at T+%0d",
             last_start, load_push);
  endtask

  // outside the front-end rules: one-chip intervals 1 and 2 on channel 3, then interval 3,
  // whose fe_first finds both in the equalizer, then interval 4
  task automatic dropped_first_part();
    int start;
    output_t expected [$];

    part = "dropped fe_first";
    reset_dut();
    start = cycle + 8;
    add_direct(3, 1, start, 1, 1);
    add_direct(3, 2, start + 1, 1, 1);
    add_direct(3, 3, start + 2, 8, 128);
    add_direct(3, 4, start + 2 + 8 * 128, 8, 128);
    wait_idle();

    if (overflows[3] != 128)
      mismatch($sformatf("%0d chips of channel 3 dropped at the equalizer input, model 128", overflows[3]));
    expected.push_back('{first: 1'b1, interval: 1});
    expected.push_back('{first: 1'b1, interval: 2});
    expected.push_back('{first: 1'b1, interval: 4});
    for (int n = 1; n < 128; n++)
      expected.push_back('{first: 1'b0, interval: -1});
    if (output_log[3].size() != expected.size())
      mismatch($sformatf("%0d chips of channel 3 left the equalizer, model %0d", output_log[3].size(), expected.size()));
    foreach (expected[i]) begin
      if (i >= output_log[3].size())
        break;
      if (output_log[3][i] != expected[i]) begin
        mismatch($sformatf("chip %0d out of the equalizer is first %b of interval %0d, model first %b of interval %0d",
                           i, output_log[3][i].first, output_log[3][i].interval, expected[i].first,
                           expected[i].interval));
        break;
      end
    end
    check_descriptors('{1, 2, 4}, '{1'b1, 1'b1, 1'b0});
    if (drops[3] != 0 || skips[3] != 2)
      mismatch($sformatf("writer counted %0d drops and %0d skips, model 0 and 2", drops[3], skips[3]));
    if (updates[3] != 1)
      mismatch($sformatf("%0d tap updates on channel 3, model 1 (interval 4)", updates[3]));
    $display("dropped fe_first: %0d chips dropped at the input, %0d intervals queued, %0d skips, %0d tap updates",
             overflows[3], descriptors.size(), skips[3], updates[3]);
  endtask

  task automatic check_descriptors(int intervals [$], bit skipped [$]);
    if (descriptors.size() != intervals.size())
      mismatch($sformatf("%0d intervals queued, model %0d", descriptors.size(), intervals.size()));
    foreach (intervals[i]) begin
      if (i >= descriptors.size())
        break;
      if (descriptors[i].info.interval != 6'(intervals[i]) || descriptors[i].skip != skipped[i])
        mismatch($sformatf("queued interval %0d is %0d with skip %b, model %0d with skip %b", i,
                           descriptors[i].info.interval, descriptors[i].skip, intervals[i], skipped[i]));
    end
  endtask

  // take-over on channel 0 with nothing read: intervals 0 to 2 fill three slots and 3 to 6 have
  // 10 chips each. Interval 4 takes over the slot of 3, but 5 finds the marker of 3 still
  // waiting, so 4 is queued as cut and 5 and 6 are refused with their chips dropped.
  task automatic take_over_part();
    int start;

    part = "take-over";
    reset_dut();
    desc_ready = 1'b0;
    start = cycle + 8;
    for (int interval = 0; interval < 7; interval++) begin
      int length = interval < 3 ? 128 : 10;
      add_direct(0, interval, start, 8, length);
      start += 8 * length;
    end
    wait_idle();
    desc_ready = 1'b1;
    wait_idle();

    if (take_over_unlimited) begin
      check_descriptors('{0, 1, 2, 3, 4}, '{1'b0, 1'b0, 1'b0, 1'b1, 1'b1});
      if (drops[0] != 0 || skips[0] != 3)
        mismatch($sformatf("writer counted %0d drops and %0d skips, model 0 and 3", drops[0], skips[0]));
    end else begin
      check_descriptors('{0, 1, 2, 3, 4, 5}, '{1'b0, 1'b0, 1'b0, 1'b1, 1'b1, 1'b1});
      if (drops[0] != 20 || skips[0] != 4)
        mismatch($sformatf("writer counted %0d drops and %0d skips, model 20 and 4", drops[0], skips[0]));
    end
    $display("take-over: %0d intervals queued, %0d skips, %0d drops", descriptors.size(), skips[0], drops[0]);
  endtask

  initial begin
    void'($value$plusargs("rounds=%d", rounds));
    void'($value$plusargs("chip_spacing=%d", chip_spacing));
    void'($value$plusargs("wait_bound=%d", wait_bound));
    void'($value$plusargs("update_bound=%d", update_bound));
    void'($value$plusargs("accept_bound=%d", accept_bound));
    void'($value$plusargs("max_errors=%d", max_errors));
    take_over_unlimited = $test$plusargs("model_take_over_unlimited");

    chip_valid = '0;
    chip_data = '0;
    chip_first = 1'b0;
    align_taken = '0;
    slot_release = 1'b0;
    release_chan = '0;
    release_slot = '0;

    full_rate_part();
    pending_update_part();
    queued_load_part();
    dropped_first_part();
    take_over_part();
    finish_run();
  end

endmodule
