`timescale 1ns/1ps

package dsb_model_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int CODES = 128;
  localparam int CHANNELS = 16;
  localparam int MODEMS = 512;
  localparam int TAPS = 8;

  localparam bit [31:0] ID_VALUE = 32'h0D5B0102;
  localparam bit [31:0] HOLD_TIMEOUT_RESET = 32'h00020000;

  // a record completed less than this before a front-end reset may still have been in flight
  localparam realtime SETTLE_NS = 1000.0;

  // equalizer input, in core cycles
  localparam int INPUT_DEPTH = 3;
  localparam int FILTER_CYCLES = 4;
  localparam int UPDATE_CYCLES = 10;
  localparam int CROSSING_JITTER = 2;
  localparam int LONGEST_WAIT = 45;
  localparam int LEAST_CHIP_GAP = 25;

  typedef int index_list[$];

  // arithmetic

  function automatic longint saturate(longint value, int bits);
    longint high;
    longint low;
    high = (longint'(1) <<< (bits - 1)) - 1;
    low = -(longint'(1) <<< (bits - 1));
    if (value > high)
      return high;
    if (value < low)
      return low;
    return value;
  endfunction

  function automatic longint sign_extend(longint value, int bits);
    longint mask;
    longint field;
    mask = (longint'(1) <<< bits) - 1;
    field = value & mask;
    if (field[bits - 1])
      field = field - (longint'(1) <<< bits);
    return field;
  endfunction

  // codes

  function automatic bit [126:0] base_sequence();
    bit [126:0] s;
    s = '0;
    for (int n = 0; n < 7; n++)
      s[n] = 1'b1;
    for (int n = 0; n < 120; n++)
      s[n + 7] = s[n + 1] ^ s[n];
    return s;
  endfunction

  localparam bit [126:0] BASE = base_sequence();

  function automatic int code_sign(int code, int chip);
    if (chip == 127 || code == 0)
      return 1;
    return BASE[(chip + code - 1) % 127] ? 1 : -1;
  endfunction

  // pseudo-random numbers, seeded from the plusargs so that both simulators draw alike

  class dsb_random;
    bit [63:0] state;

    function new(longint seed);
      state = 64'h9E3779B97F4A7C15 ^ (64'(seed) * 64'hBF58476D1CE4E5B9);
      if (state == 0)
        state = 1;
      void'(next());
    endfunction

    function bit [31:0] next();
      bit [63:0] mixed;
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      mixed = state * 64'h2545F4914F6CDD1D;
      return mixed[63:32];
    endfunction

    function int range(int low, int high);
      bit [31:0] span;
      if (high <= low)
        return low;
      span = 32'(high - low + 1);
      return low + int'(next() % span);
    endfunction

    function bit chance(int percent);
      return range(0, 99) < percent;
    endfunction
  endclass

  // equalizer

  class dsb_equalizer;
    longint tap_re[TAPS];
    longint tap_im[TAPS];
    longint line_re[TAPS];
    longint line_im[TAPS];

    function new();
      reset_taps();
      clear_line();
    endfunction

    function void reset_taps();
      for (int k = 0; k < TAPS; k++) begin
        tap_re[k] = 0;
        tap_im[k] = 0;
      end
      tap_re[0] = 16384;
    endfunction

    function void clear_line();
      for (int k = 0; k < TAPS; k++) begin
        line_re[k] = 0;
        line_im[k] = 0;
      end
    endfunction

    function void filter(longint in_re, longint in_im, output longint out_re, output longint out_im);
      longint acc_re;
      longint acc_im;
      for (int k = TAPS - 1; k > 0; k--) begin
        line_re[k] = line_re[k - 1];
        line_im[k] = line_im[k - 1];
      end
      line_re[0] = in_re;
      line_im[0] = in_im;
      acc_re = 0;
      acc_im = 0;
      for (int k = 0; k < TAPS; k++) begin
        acc_re += tap_re[k] * line_re[k] - tap_im[k] * line_im[k];
        acc_im += tap_re[k] * line_im[k] + tap_im[k] * line_re[k];
      end
      out_re = saturate(acc_re >>> 10, 16);
      out_im = saturate(acc_im >>> 10, 16);
    endfunction
  endclass

  // one despread interval of one channel

  typedef class dsb_entry;

  class dsb_interval;
    int channel;
    int ordinal;
    int frame;
    int index;
    int hop;
    bit last_of_frame;
    realtime completed_at;
    longint despread_re[CODES];
    longint despread_im[CODES];

    int grant_modem[$];
    int grant_first[$];
    int grant_last[$];
    int covered;

    bit may_absent;
    bit overrun_window;
    bit may_partial;
    bit counted;
    bit observed;
    bit resolved;
    bit present;
    int words_seen;
    int seen_by_modem[int];

    int trk_step;
    longint trk_amp;
    int out_shift;

    bit [25:0] symbol[CODES];
    bit symbol_known[CODES];

    // in interval 0, the TRK_INIT write that each code was seen to take, -1 while its word leaves that open
    int init_choice[CODES];

    dsb_entry entries[$];
  endclass

  class dsb_entry;
    dsb_interval source;
    int modem;
    int code;
    int position;
    bit matched;
    bit absent;
    bit closed;
    bit [47:0] word;
    realtime arrived;

    function bit [47:0] expected_word();
      return {9'(modem), 6'(source.index), 7'(position), source.symbol[code]};
    endfunction
  endclass

  // a chip taken into the equalizer, with the earliest and latest times at which it can leave the filter
  class dsb_queued_chip;
    bit first;
    bit alone;
    realtime earliest;
    realtime latest;
    realtime latest_shared;
  endclass

  // grants of one channel and frame, in code order

  class dsb_grant_list;
    int modem[$];
    int first[$];
    int last[$];
    bit released;
  endclass

  // partition channel

  class dsb_channel;
    int number;
    bit [2:0] ctrl;
    int ref_code;
    longint pilot_re;
    longint pilot_im;
    int eq_step;
    longint eq_amp;
    int frame_len;
    int hop_step;

    bit aligned;
    bit load_pending;
    int load_hop;
    int load_frame;
    int load_index;
    int hop;
    int frame;
    int index;

    dsb_equalizer equalizer;
    dsb_queued_chip queued[$];
    bit discarding;
    bit update_follows;
    realtime last_chip_at;
    realtime last_earliest;
    realtime last_latest;
    realtime last_shared;
    bit active;
    realtime outside_rules_until;
    int input_drops;
    int late_drops;
    bit after_last;
    // an enable in mid-interval drops the chips up to the next fe_first, counted once a later read of the
    // partition shows that the write had taken effect
    bit enable_waits;
    realtime enable_sent;
    realtime enable_confirmed;
    int enable_drops;
    bit in_interval;
    // frame of the last interval written or cut, while that interval was not the frame's last
    bit frame_open;
    int open_frame;
    int count;
    int interval_hop;
    int interval_frame;
    int interval_index;
    longint history_re[TAPS];
    longint history_im[TAPS];
    longint chip_re[CODES];
    longint chip_im[CODES];
    longint eq_re[CODES];
    longint eq_im[CODES];

    // despread references and their outcome
    dsb_interval records[$];
    int next_resolve;

    // counter bases since the last clear
    int cut_intervals;
    int present_intervals;
    int absent_intervals;
    int overrun_absent;
    int ungranted;
    int skips_slack;
    int drops_slack;

    // error power of each adapting interval, for the convergence check
    real error_power[$];

    longint coef_re[CODES];
    longint coef_im[CODES];
    bit coef_known[CODES];

    // the interval 0 whose g' the coefficient is, until its word decides which TRK_INIT it rests on
    dsb_interval coef_from[CODES];

    function new(int number_value);
      number = number_value;
      equalizer = new();
      for (int q = 0; q < CODES; q++) begin
        coef_known[q] = 0;
        coef_from[q] = null;
      end
      reset_config();
      records.delete();
      next_resolve = 0;
    endfunction

    function void reset_config();
      ctrl = 0;
      ref_code = 0;
      pilot_re = 0;
      pilot_im = 0;
      eq_step = 24;
      eq_amp = 0;
      frame_len = 2;
      hop_step = 1;
      aligned = 0;
      load_pending = 0;
      in_interval = 0;
      count = 0;
      queued.delete();
      discarding = 0;
      update_follows = 0;
      last_chip_at = -1.0e9;
      last_earliest = -1.0e9;
      last_latest = -1.0e9;
      last_shared = -1.0e9;
      active = 0;
      outside_rules_until = -1.0e9;
      after_last = 0;
      enable_waits = 0;
      enable_sent = 0.0;
      enable_confirmed = 0.0;
      frame_open = 0;
      open_frame = 0;
      equalizer.reset_taps();
      equalizer.clear_line();
      clear_counters();
    endfunction

    function void clear_counters();
      cut_intervals = 0;
      present_intervals = 0;
      absent_intervals = 0;
      overrun_absent = 0;
      ungranted = 0;
      skips_slack = 0;
      drops_slack = 0;
      input_drops = 0;
      late_drops = 0;
      enable_drops = 0;
    endfunction
  endclass

  // the whole block

  class dsb_model;
    dsb_channel channels[CHANNELS];
    dsb_grant_list lists[int];

    // frames whose last interval gives a marker, or that a partition abandons with one, by channel * 256 + frame
    bit frame_marker[int];

    // frames of which a result or marker reaches the reassembler, by channel * 256 + frame
    bit frame_seen[int];

    // partition tracker settings
    int trk_step[4];
    longint trk_amp[4];
    int out_shift[4];

    // TRK_INIT of each partition, every value in the order it was sent, with the time at which a later
    // read of the same partition answered, by which the write had taken effect (-1 until then)
    longint init_re[4][$];
    longint init_im[4][$];
    realtime init_sent[4][$];
    realtime init_confirmed[4][$];

    // top registers and counters
    bit [31:0] hold_timeout;
    int grants;
    int grant_errors;
    int hold_timeouts;
    int bad_packets;
    int symbols;

    // words waiting for their match, per modem
    dsb_entry pending[MODEMS][$];

    int errors;
    int reported;
    int report_limit;
    int words_received;
    int words_checked;
    realtime core_period;
    bit tracking;
    realtime overrun_from;
    realtime overrun_to;

    function new();
      for (int c = 0; c < CHANNELS; c++)
        channels[c] = new(c);
      errors = 0;
      reported = 0;
      report_limit = 40;
      words_received = 0;
      words_checked = 0;
      overrun_from = -1.0;
      overrun_to = -1.0;
      core_period = 7.8125;
      tracking = 1;
      reset_core();
    endfunction

    function void error(string text);
      errors++;
      if (reported < report_limit) begin
        reported++;
        $display("mismatch at %0.3f ns: %s", $realtime, text);
      end
    endfunction

    // reset of the core domain

    function void reset_core();
      for (int c = 0; c < CHANNELS; c++) begin
        channels[c].reset_config();
        for (int q = 0; q < CODES; q++) begin
          channels[c].coef_known[q] = 0;
          channels[c].coef_from[q] = null;
        end
      end
      for (int p = 0; p < 4; p++) begin
        trk_step[p] = 20;
        trk_amp[p] = 0;
        out_shift[p] = 8;
        add_init(p, 16384, 0);
        for (int k = 0; k < init_confirmed[p].size(); k++)
          if (init_confirmed[p][k] < 0.0)
            init_confirmed[p][k] = $realtime;
      end
      lists.delete();
      frame_marker.delete();
      frame_seen.delete();
      hold_timeout = HOLD_TIMEOUT_RESET;
      grants = 0;
      grant_errors = 0;
      hold_timeouts = 0;
      bad_packets = 0;
      symbols = 0;
    endfunction

    // results in flight are lost at a core reset, so every open record is closed

    function void core_reset_asserted();
      for (int c = 0; c < CHANNELS; c++) begin
        dsb_channel ch = channels[c];
        foreach (ch.records[i]) begin
          dsb_interval r = ch.records[i];
          r.counted = 0;
          r.may_partial = 1;
          if (!r.resolved && !r.observed)
            r.may_absent = 1;
          foreach (r.entries[j])
            if (!r.entries[j].matched)
              r.entries[j].closed = 1;
        end
        resolve(c, 1);
      end
      reset_core();
    endfunction

    function void fe_reset_asserted(realtime now);
      for (int c = 0; c < CHANNELS; c++) begin
        dsb_channel ch = channels[c];
        if (ch.in_interval)
          cut_interval(ch);
        if (ch.aligned)
          abandon_frame(ch);
        ch.in_interval = 0;
        ch.after_last = 0;
        ch.aligned = 0;
        ch.load_pending = 0;
        foreach (ch.records[i])
          if (!ch.records[i].resolved && now < ch.records[i].completed_at + SETTLE_NS)
            ch.records[i].may_absent = 1;
      end
    endfunction

    // configuration writes and reads

    function void write(bit [15:0] address, bit [31:0] data);
      int target;
      int offset;
      target = address[15:12];
      offset = address[11:0];
      if (target == 4)
        write_top(offset, data);
      else if (target < 4)
        write_partition(target, offset, data);
    endfunction

    function void write_top(int offset, bit [31:0] data);
      case (offset)
        'h001: hold_timeout = {8'h00, data[23:0]};
        'h010: grants = 0;
        'h011: grant_errors = 0;
        'h012: hold_timeouts = 0;
        'h013: bad_packets = 0;
        'h014: symbols = 0;
        'h015: clear_ungranted();
        default: ;
      endcase
    endfunction

    function void clear_ungranted();
      for (int c = 0; c < CHANNELS; c++)
        channels[c].ungranted = 0;
    endfunction

    function void write_partition(int part, int offset, bit [31:0] data);
      if (offset < 'h040) begin
        dsb_channel ch = channels[4 * part + offset / 16];
        case (offset % 16)
          0: begin
            if (data[0] && !ch.ctrl[0]) begin
              ch.enable_waits = 1;
              ch.enable_sent = $realtime;
              ch.enable_confirmed = -1.0;
            end
            ch.ctrl = data[2:0];
          end
          1: ch.ref_code = data[6:0];
          2: begin
            ch.pilot_re = sign_extend(data[31:16], 16);
            ch.pilot_im = sign_extend(data[15:0], 16);
          end
          3: ch.eq_step = data[5:0];
          4: ch.eq_amp = data[15:0];
          5: ch.frame_len = data[6:0];
          6: ch.hop_step = data[6:0];
          7: begin
            ch.load_pending = 1;
            ch.load_hop = data[30:24];
            ch.load_frame = data[15:8];
            ch.load_index = data[5:0];
          end
          8, 9, 10: clear_channel_counter(ch, offset % 16);
          default: ;
        endcase
      end else if (offset >= 'h080 && offset < 'h0A0) begin
        dsb_channel ch = channels[4 * part + (offset - 'h080) / 8];
        ch.equalizer.tap_re[offset % 8] = sign_extend(data[31:16], 16);
        ch.equalizer.tap_im[offset % 8] = sign_extend(data[15:0], 16);
      end else if (offset == 'h0C0) begin
        trk_step[part] = data[5:0];
      end else if (offset == 'h0C1) begin
        add_init(part, sign_extend(data[31:16], 16), sign_extend(data[15:0], 16));
      end else if (offset == 'h0C2) begin
        trk_amp[part] = data[22:0];
      end else if (offset == 'h0C3) begin
        out_shift[part] = data[3:0];
      end else if (offset >= 'h800 && offset < 'hA00) begin
        dsb_channel ch = channels[4 * part + (offset - 'h800) / 128];
        int q;
        q = offset % 128;
        ch.coef_re[q] = sign_extend(data[31:16], 16);
        ch.coef_im[q] = sign_extend(data[15:0], 16);
        ch.coef_known[q] = 1;
        ch.coef_from[q] = null;
      end
    endfunction

    function bit [31:0] init_value(int part, int k);
      return {16'(init_re[part][k]), 16'(init_im[part][k])};
    endfunction

    function void add_init(int part, longint value_re, longint value_im);
      init_re[part].push_back(value_re);
      init_im[part].push_back(value_im);
      init_sent[part].push_back($realtime);
      init_confirmed[part].push_back(-1.0);
    endfunction

    // a read of the partition waits for every write to it that was sent before
    function void partition_answered(int part, realtime issued);
      for (int k = 0; k < init_sent[part].size(); k++)
        if (init_confirmed[part][k] < 0.0 && init_sent[part][k] <= issued)
          init_confirmed[part][k] = $realtime;
      for (int c = 4 * part; c < 4 * part + 4; c++)
        if (channels[c].enable_confirmed < 0.0 && channels[c].enable_sent <= issued)
          channels[c].enable_confirmed = $realtime;
    endfunction

    // the TRK_INIT values that a code of interval 0 can have taken, once the interval's 128th chip was in
    // and before the time given, at the latest when its word was seen
    function index_list init_candidates(dsb_interval r, realtime latest);
      index_list list;
      int part;
      part = r.channel / 4;
      for (int k = 0; k < init_sent[part].size(); k++) begin
        if (init_sent[part][k] > latest)
          break;
        if (k + 1 < init_sent[part].size() && init_confirmed[part][k + 1] >= 0.0
            && init_confirmed[part][k + 1] < r.completed_at)
          continue;
        list.push_back(k);
      end
      return list;
    endfunction

    // drop counts rest on the records of the overrun window and on the equalizer input
    function void clear_channel_counter(dsb_channel ch, int which);
      if (which == 8) begin
        ch.overrun_absent = 0;
        ch.input_drops = 0;
        ch.late_drops = 0;
        ch.enable_drops = 0;
      end
      else if (which == 9) begin
        ch.cut_intervals = 0;
        ch.absent_intervals = 0;
      end else
        ch.present_intervals = 0;
    endfunction

    // expected read value: known is 0 where the value depends on timing
    function void predict(bit [15:0] address, output bit [31:0] value, output bit known);
      int target;
      int offset;
      target = address[15:12];
      offset = address[11:0];
      value = 0;
      known = 1;
      if (target == 4) begin
        case (offset)
          'h000: value = ID_VALUE;
          'h001: value = hold_timeout;
          'h010: value = 32'(counter16(grants));
          'h011: value = 32'(counter16(grant_errors));
          'h012: value = 32'(counter16(hold_timeouts));
          'h013: value = 32'(counter16(bad_packets));
          'h014: value = 32'(counter16(symbols));
          'h015: value = 32'(counter16(total_ungranted()));
          default: value = 0;
        endcase
      end else if (target < 4) begin
        predict_partition(target, offset, value, known);
      end
    endfunction

    function int total_ungranted();
      int sum;
      sum = 0;
      for (int c = 0; c < CHANNELS; c++)
        sum += channels[c].ungranted;
      return sum;
    endfunction

    function int counter16(int count);
      return (count > 65535) ? 65535 : count;
    endfunction

    function void predict_partition(int part, int offset, output bit [31:0] value, output bit known);
      value = 0;
      known = 1;
      if (offset < 'h040) begin
        dsb_channel ch = channels[4 * part + offset / 16];
        case (offset % 16)
          0: value = 32'(ch.ctrl);
          1: value = 32'(ch.ref_code);
          2: value = {16'(ch.pilot_re), 16'(ch.pilot_im)};
          3: value = 32'(ch.eq_step);
          4: value = 32'(ch.eq_amp);
          5: value = 32'(ch.frame_len);
          6: value = 32'(ch.hop_step);
          7: begin
            value = {ch.aligned, ch.load_pending, 7'd0, 7'(ch.hop), 8'(ch.frame), 2'd0, 6'(ch.index)};
            known = 0;
          end
          8: value = 32'(counter16(128 * ch.overrun_absent + ch.input_drops + ch.late_drops + ch.enable_drops));
          9: value = 32'(counter16(ch.cut_intervals + ch.absent_intervals));
          10: value = 32'(counter16(ch.present_intervals));
          default: value = 0;
        endcase
      end else if (offset >= 'h080 && offset < 'h0A0) begin
        dsb_channel ch = channels[4 * part + (offset - 'h080) / 8];
        value = {16'(ch.equalizer.tap_re[offset % 8]), 16'(ch.equalizer.tap_im[offset % 8])};
      end else if (offset == 'h0C0) begin
        value = 32'(trk_step[part]);
      end else if (offset == 'h0C1) begin
        value = init_value(part, init_re[part].size() - 1);
      end else if (offset == 'h0C2) begin
        value = 32'(trk_amp[part]);
      end else if (offset == 'h0C3) begin
        value = 32'(out_shift[part]);
      end else if (offset >= 'h800 && offset < 'hA00) begin
        dsb_channel ch = channels[4 * part + (offset - 'h800) / 128];
        int q;
        q = offset % 128;
        value = {16'(ch.coef_re[q]), 16'(ch.coef_im[q])};
        known = ch.coef_known[q];
      end
    endfunction

    // grants, applied in the order they were sent, as the parser will once every hold has ended

    function bit add_grant(int modem, int channel, int frame, int first, int last);
      int key;
      dsb_grant_list l;
      key = channel * 256 + (frame % 256);
      if (!lists.exists(key) || lists[key].released) begin
        l = new();
        lists[key] = l;
      end
      l = lists[key];
      if (first > last || (l.last.size() > 0 && first <= l.last[$])) begin
        grant_errors++;
        return 0;
      end
      l.modem.push_back(modem);
      l.first.push_back(first);
      l.last.push_back(last);
      grants++;
      return 1;
    endfunction

    function void release_list(int channel, int frame);
      int key;
      key = channel * 256 + (frame % 256);
      if (lists.exists(key))
        lists[key].released = 1;
    endfunction

    // A list is released without the time-out by its frame's last marker, by the marker of an abandoned
    // frame, or by a word of a later frame of the channel (up to 127 frames on).
    function bit list_released(int channel, int frame);
      if (frame_marker.exists(channel * 256 + frame % 256))
        return 1;
      for (int later = 1; later < 128; later++)
        if (frame_seen.exists(channel * 256 + (frame + later) % 256))
          return 1;
      return 0;
    endfunction

    // a channel that loses its alignment or takes a new one in mid-frame sends a last marker for that frame
    function void abandon_frame(dsb_channel ch);
      if (!ch.frame_open)
        return;
      frame_marker[ch.number * 256 + ch.open_frame] = 1;
      release_list(ch.number, ch.open_frame);
      ch.frame_open = 0;
    endfunction

    // front-end chips, in the order the ports accepted them

    function void accept_chip(int channel, bit [23:0] data, bit first, realtime now);
      dsb_channel ch;
      longint x_re;
      longint x_im;
      longint y_re;
      longint y_im;
      if (!tracking)
        return;
      ch = channels[channel];
      x_re = sign_extend(data[23:12], 12);
      x_im = sign_extend(data[11:0], 12);

      // a dropped fe_first still moves the numbering on and takes a pending load, but it neither cuts the
      // interval before it nor starts one, and the delay line keeps the chips taken before it
      if (!enter_equalizer(ch, first, now)) begin
        if (first) begin
          ch.after_last = 0;
          next_interval(ch, 0);
        end
        return;
      end

      // chips after the 128th and before the next fe_first are filtered, then dropped and counted
      if (first)
        ch.after_last = 0;
      else if (ch.after_last)
        ch.late_drops++;

      // chips of an enabled channel that has not seen an fe_first since its enable
      if (first) begin
        ch.enable_waits = 0;
      end else if (ch.enable_waits && ch.aligned && ch.ctrl[0] && !ch.after_last) begin
        if (ch.enable_confirmed >= 0.0)
          ch.enable_drops++;
        else
          ch.drops_slack++;
      end

      if (first) begin
        if (ch.in_interval) begin
          cut_interval(ch);
          // a cut interval that began while slots were short may have had its chips dropped as well
          if (overrun_from >= 0.0 && now >= overrun_from && (overrun_to < 0.0 || now <= overrun_to))
            ch.drops_slack += ch.count;
        end
        ch.in_interval = 0;
        next_interval(ch, 1);
        if (ch.aligned && ch.ctrl[0]) begin
          ch.in_interval = 1;
          ch.count = 0;
          ch.interval_hop = ch.hop;
          ch.interval_frame = ch.frame;
          ch.interval_index = ch.index;
          for (int k = 0; k < TAPS; k++) begin
            ch.history_re[k] = ch.equalizer.line_re[k];
            ch.history_im[k] = ch.equalizer.line_im[k];
          end
        end
      end
      if (ch.in_interval && !ch.ctrl[0]) begin
        cut_interval(ch);
        ch.in_interval = 0;
      end
      ch.equalizer.filter(x_re, x_im, y_re, y_im);
      if (ch.in_interval) begin
        ch.chip_re[ch.count] = x_re;
        ch.chip_im[ch.count] = x_im;
        ch.eq_re[ch.count] = y_re;
        ch.eq_im[ch.count] = y_im;
        ch.count++;
        if (ch.count == CODES) begin
          ch.update_follows = ch.ctrl[1];
          complete_interval(ch, now);
          ch.in_interval = 0;
          ch.after_last = 1;
        end
      end
    endfunction

    // a cut interval is skipped and still gives its marker
    function void cut_interval(dsb_channel ch);
      ch.cut_intervals++;
      frame_seen[ch.number * 256 + ch.interval_frame] = 1;
      ch.open_frame = ch.interval_frame;
      ch.frame_open = (ch.interval_index != ch.frame_len - 1);
      if (!ch.frame_open)
        frame_marker[ch.number * 256 + ch.interval_frame] = 1;
    endfunction

    function void next_interval(dsb_channel ch, bit clear_line);
      if (ch.load_pending) begin
        if (ch.aligned)
          abandon_frame(ch);
        ch.aligned = 1;
        ch.load_pending = 0;
        ch.hop = ch.load_hop;
        ch.frame = ch.load_frame;
        ch.index = ch.load_index;
        if (clear_line)
          ch.equalizer.clear_line();
      end else if (ch.aligned) begin
        ch.index++;
        if (ch.index >= ch.frame_len) begin
          ch.index = 0;
          ch.frame = (ch.frame + 1) % 256;
        end
        ch.hop = (ch.hop + ch.hop_step) % 128;
      end
    endfunction

    // The model has no cycle timing, so it bounds when each chip taken leaves the filter: no earlier than 4
    // cycles after its arrival and after the chip before it (10 more behind an update), and no later than 49
    // cycles after arrival within the front-end rules, or else 44 cycles after the later of its arrival and the
    // chip before it. A chip is dropped only if the input is full under every timing within those bounds, and
    // one whose fate the bounds leave open is reported.
    // While no other channel of the partition has taken a chip since the core reset, a chip waits only for its
    // own channel, so it leaves no later than 4 cycles after the later of its arrival and the chip before it
    // (10 more behind an update). The first chip that another channel takes puts every chip that may still
    // wait back on the shared bound.
    function bit enter_equalizer(dsb_channel ch, bit first, realtime now);
      realtime latest_arrival;
      realtime free_at;
      realtime own_latest;
      int certain_chips;
      int certain_intervals;
      int possible_chips;
      int possible_intervals;
      bit within_rules;
      bit certainly_full;
      bit possibly_full;
      dsb_queued_chip chip;

      latest_arrival = now + CROSSING_JITTER * core_period;
      within_rules = (now - ch.last_chip_at >= (LEAST_CHIP_GAP - 0.5) * core_period) && now >= ch.outside_rules_until;
      ch.last_chip_at = now;
      while (ch.queued.size() > 0 && ch.queued[0].latest <= now)
        void'(ch.queued.pop_front());

      // after a drop every chip up to a taken fe_first is dropped
      if (ch.discarding && !first) begin
        ch.input_drops++;
        return 0;
      end

      certain_chips = 0;
      certain_intervals = 0;
      possible_chips = 0;
      possible_intervals = 0;
      foreach (ch.queued[i]) begin
        if (ch.queued[i].earliest > latest_arrival) begin
          certain_chips++;
          certain_intervals += ch.queued[i].first;
        end
        if (ch.queued[i].latest > now) begin
          possible_chips++;
          possible_intervals += ch.queued[i].first;
        end
      end
      certainly_full = certain_chips >= INPUT_DEPTH || (first && certain_intervals >= 2);
      possibly_full = possible_chips >= INPUT_DEPTH || (first && possible_intervals >= 2);
      if (certainly_full) begin
        ch.input_drops++;
        ch.discarding = 1;
        return 0;
      end
      if (possibly_full)
        error($sformatf("chip of channel %0d%s at %0.3f ns finds %0d chips and %0d intervals that may still be in the equalizer, so whether it is dropped is left to timing",
                        ch.number, first ? " with fe_first" : "", now, possible_chips, possible_intervals));

      chip = new();
      chip.first = first;
      free_at = ch.last_earliest;
      if (ch.update_follows)
        free_at += UPDATE_CYCLES * core_period;
      chip.earliest = ((now > free_at) ? now : free_at) + FILTER_CYCLES * core_period;
      if (within_rules) begin
        chip.latest_shared = latest_arrival + (LONGEST_WAIT + FILTER_CYCLES) * core_period;
      end else begin
        chip.latest_shared = ((latest_arrival > ch.last_shared) ? latest_arrival : ch.last_shared)
                             + (4 * UPDATE_CYCLES + FILTER_CYCLES) * core_period;
        if (chip.latest_shared > ch.outside_rules_until)
          ch.outside_rules_until = chip.latest_shared;
      end
      chip.latest = chip.latest_shared;
      chip.alone = partition_alone(ch);
      if (chip.alone) begin
        free_at = ch.last_latest;
        if (ch.update_follows)
          free_at += UPDATE_CYCLES * core_period;
        own_latest = ((latest_arrival > free_at) ? latest_arrival : free_at) + FILTER_CYCLES * core_period;
        if (own_latest < chip.latest)
          chip.latest = own_latest;
      end
      ch.queued.push_back(chip);
      ch.last_earliest = chip.earliest;
      ch.last_latest = chip.latest;
      ch.last_shared = chip.latest_shared;
      ch.active = 1;
      ch.update_follows = 0;
      if (first)
        ch.discarding = 0;
      share_datapath(ch, now);
      return 1;
    endfunction

    function bit partition_alone(dsb_channel ch);
      for (int c = 4 * (ch.number / 4); c < 4 * (ch.number / 4) + 4; c++)
        if (c != ch.number && channels[c].active)
          return 0;
      return 1;
    endfunction

    // the chip just taken may go ahead of any chip of another channel that is still waiting
    function void share_datapath(dsb_channel ch, realtime now);
      for (int c = 4 * (ch.number / 4); c < 4 * (ch.number / 4) + 4; c++) begin
        dsb_channel other;
        other = channels[c];
        if (c == ch.number)
          continue;
        foreach (other.queued[i]) begin
          if (other.queued[i].alone && other.queued[i].latest > now) begin
            other.queued[i].alone = 0;
            other.queued[i].latest = other.queued[i].latest_shared;
          end
        end
        other.last_latest = other.last_shared;
      end
    endfunction

    function longint delayed_chip_re(dsb_channel ch, int n);
      if (n >= 0)
        return ch.chip_re[n];
      return ch.history_re[-n - 1];
    endfunction

    function longint delayed_chip_im(dsb_channel ch, int n);
      if (n >= 0)
        return ch.chip_im[n];
      return ch.history_im[-n - 1];
    endfunction

    function void complete_interval(dsb_channel ch, realtime now);
      dsb_interval r;
      int part;
      int key;
      part = ch.number / 4;
      r = new();
      r.channel = ch.number;
      r.ordinal = ch.records.size();
      r.frame = ch.interval_frame;
      r.index = ch.interval_index;
      r.hop = ch.interval_hop;
      r.last_of_frame = (ch.interval_index == ch.frame_len - 1);
      if (r.last_of_frame)
        frame_marker[ch.number * 256 + r.frame] = 1;
      frame_seen[ch.number * 256 + r.frame] = 1;
      ch.open_frame = r.frame;
      ch.frame_open = !r.last_of_frame;
      r.completed_at = now;
      r.counted = 1;
      r.may_absent = 0;
      r.overrun_window = (overrun_from >= 0.0 && now >= overrun_from && (overrun_to < 0.0 || now <= overrun_to));
      if (r.overrun_window)
        r.may_absent = 1;

      // despreading
      for (int q = 0; q < CODES; q++) begin
        int p;
        longint sum_re;
        longint sum_im;
        p = (q + ch.interval_hop) % CODES;
        sum_re = 0;
        sum_im = 0;
        for (int n = 0; n < CODES; n++) begin
          if (code_sign(p, n) > 0) begin
            sum_re += ch.eq_re[n];
            sum_im += ch.eq_im[n];
          end else begin
            sum_re -= ch.eq_re[n];
            sum_im -= ch.eq_im[n];
          end
        end
        r.despread_re[q] = sum_re;
        r.despread_im[q] = sum_im;
      end

      if (ch.ctrl[1])
        adapt(ch, r);

      r.trk_step = trk_step[part];
      r.trk_amp = trk_amp[part];
      r.out_shift = out_shift[part];

      // reassembly by the list of this frame
      key = ch.number * 256 + r.frame;
      r.covered = 0;
      if (lists.exists(key) && !lists[key].released) begin
        dsb_grant_list l;
        l = lists[key];
        foreach (l.modem[g]) begin
          r.grant_modem.push_back(l.modem[g]);
          r.grant_first.push_back(l.first[g]);
          r.grant_last.push_back(l.last[g]);
          for (int q = l.first[g]; q <= l.last[g]; q++) begin
            dsb_entry e;
            e = new();
            e.source = r;
            e.modem = l.modem[g];
            e.code = q;
            e.position = q - l.first[g];
            r.entries.push_back(e);
            pending[e.modem].push_back(e);
            r.covered++;
          end
        end
      end
      ch.records.push_back(r);
    endfunction

    // code-domain LMS on the reference code
    function void adapt(dsb_channel ch, dsb_interval r);
      int p;
      int shift;
      longint z_re;
      longint z_im;
      longint d_re;
      longint d_im;
      longint e_re;
      longint e_im;
      longint c_re[TAPS];
      longint c_im[TAPS];
      p = (ch.ref_code + ch.interval_hop) % CODES;

      // despread sum and tap correlations of rounded words
      z_re = 0;
      z_im = 0;
      for (int k = 0; k < TAPS; k++) begin
        c_re[k] = 0;
        c_im[k] = 0;
      end
      for (int n = 0; n < CODES; n++) begin
        int sign;
        sign = code_sign(p, n);
        z_re += sign * rounded(ch.eq_re[n]);
        z_im += sign * rounded(ch.eq_im[n]);
        for (int k = 0; k < TAPS; k++) begin
          c_re[k] += sign * rounded(delayed_chip_re(ch, n - k));
          c_im[k] += sign * rounded(delayed_chip_im(ch, n - k));
        end
      end

      // decision and error
      if (ch.ctrl[2]) begin
        d_re = ch.pilot_re * 8;
        d_im = ch.pilot_im * 8;
      end else begin
        d_re = ((z_re >= 0) ? ch.eq_amp : -ch.eq_amp) * 8;
        d_im = ((z_im >= 0) ? ch.eq_amp : -ch.eq_amp) * 8;
      end
      e_re = d_re - z_re;
      e_im = d_im - z_im;
      record_error_power(ch, r);

      // tap update
      shift = (ch.eq_step > 8) ? ch.eq_step - 8 : 0;
      for (int k = 0; k < TAPS; k++) begin
        longint u_re;
        longint u_im;
        u_re = e_re * c_re[k] + e_im * c_im[k];
        u_im = e_im * c_re[k] - e_re * c_im[k];
        ch.equalizer.tap_re[k] = saturate(ch.equalizer.tap_re[k] + (u_re >>> shift), 16);
        ch.equalizer.tap_im[k] = saturate(ch.equalizer.tap_im[k] + (u_im >>> shift), 16);
      end
    endfunction

    // each part of a chip or filter output loses 4 bits before it enters a sum, a tie going up
    function longint rounded(longint value);
      return (value + 8) >>> 4;
    endfunction

    // The error power is taken from the unrounded despread output and a decision 128 times PILOT or EQ_AMP,
    // so that it measures the equalized chips and not the rounding inside the update.
    function void record_error_power(dsb_channel ch, dsb_interval r);
      longint z_re;
      longint z_im;
      longint d_re;
      longint d_im;
      z_re = r.despread_re[ch.ref_code];
      z_im = r.despread_im[ch.ref_code];
      if (ch.ctrl[2]) begin
        d_re = ch.pilot_re * 128;
        d_im = ch.pilot_im * 128;
      end else begin
        d_re = ((z_re >= 0) ? ch.eq_amp : -ch.eq_amp) * 128;
        d_im = ((z_im >= 0) ? ch.eq_amp : -ch.eq_amp) * 128;
      end
      ch.error_power.push_back(real'(d_re - z_re) * real'(d_re - z_re) + real'(d_im - z_im) * real'(d_im - z_im));
    endfunction

    // tracker, run once the outcome of every earlier interval of the channel is known. In interval 0 the
    // latest TRK_INIT stands in until the code's word shows which value it took.

    function void track(dsb_channel ch, dsb_interval r);
      for (int q = 0; q < CODES; q++) begin
        longint g_re;
        longint g_im;
        bit known;
        if (r.index == 0) begin
          index_list list;
          int part;
          part = r.channel / 4;
          list = init_candidates(r, $realtime);
          g_re = init_re[part][list[list.size() - 1]];
          g_im = init_im[part][list[list.size() - 1]];
          known = 1;
          r.init_choice[q] = -1;
        end else begin
          g_re = ch.coef_re[q];
          g_im = ch.coef_im[q];
          known = ch.coef_known[q];
          if (ch.coef_from[q] != null && init_candidates(ch.coef_from[q], $realtime).size() > 1)
            known = 0;
        end
        track_code(r, q, g_re, g_im, r.symbol[q], ch.coef_re[q], ch.coef_im[q]);
        r.symbol_known[q] = known;
        ch.coef_known[q] = known;
        ch.coef_from[q] = (r.index == 0) ? r : null;
      end
    endfunction

    function void track_code(dsb_interval r, int q, longint g_re, longint g_im,
                             output bit [25:0] symbol, output longint next_re, output longint next_im);
      longint x_re;
      longint x_im;
      longint v_re;
      longint v_im;
      longint d_re;
      longint d_im;
      longint e_re;
      longint e_im;
      longint u_re;
      longint u_im;
      x_re = r.despread_re[q];
      x_im = r.despread_im[q];
      v_re = saturate((x_re * g_re - x_im * g_im) >>> 14, 24);
      v_im = saturate((x_re * g_im + x_im * g_re) >>> 14, 24);
      symbol = {13'(saturate(v_re >>> r.out_shift, 13)), 13'(saturate(v_im >>> r.out_shift, 13))};
      d_re = (v_re >= 0) ? r.trk_amp : -r.trk_amp;
      d_im = (v_im >= 0) ? r.trk_amp : -r.trk_amp;
      e_re = d_re - v_re;
      e_im = d_im - v_im;
      u_re = e_re * x_re + e_im * x_im;
      u_im = e_im * x_re - e_re * x_im;
      next_re = saturate(g_re + (u_re >>> r.trk_step), 16);
      next_im = saturate(g_im + (u_im >>> r.trk_step), 16);
    endfunction

    function void resolve(int channel, bit final_pass);
      dsb_channel ch;
      realtime now;
      ch = channels[channel];
      now = $realtime;
      while (ch.next_resolve < ch.records.size()) begin
        dsb_interval r;
        bit present;
        r = ch.records[ch.next_resolve];
        if (r.observed)
          present = 1;
        else if (!r.may_absent && (final_pass || now >= r.completed_at + SETTLE_NS))
          present = 1;
        else if (final_pass)
          present = 0;
        else
          break;
        apply(ch, r, present);
        ch.next_resolve++;
      end
    endfunction

    function void apply(dsb_channel ch, dsb_interval r, bit present);
      r.resolved = 1;
      r.present = present;
      if (present) begin
        track(ch, r);
        if (r.counted) begin
          ch.present_intervals++;
          ch.ungranted += CODES - r.covered;
        end
        foreach (r.entries[i]) begin
          dsb_entry e;
          e = r.entries[i];
          if (e.matched)
            check_value(e);
          else if (e.absent)
            report_missing(e);
        end
      end else begin
        if (r.counted) begin
          ch.absent_intervals++;
          if (r.overrun_window)
            ch.overrun_absent++;
        end
        foreach (r.entries[i])
          r.entries[i].absent = 1;
      end
    endfunction

    function string describe(dsb_entry e);
      return $sformatf("modem %0d channel %0d frame %0d interval %0d code %0d position %0d",
                       e.modem, e.source.channel, e.source.frame, e.source.index, e.code, e.position);
    endfunction

    function void check_value(dsb_entry e);
      bit [47:0] expected;
      if (e.source.index == 0) begin
        check_init_word(e);
        return;
      end
      if (!e.source.symbol_known[e.code]) begin
        error($sformatf("word %h of %s arrived at %0.3f ns, but the tracker state it rests on is unknown",
                        e.word, describe(e), e.arrived));
        return;
      end
      expected = e.expected_word();
      words_checked++;
      if (e.word != expected)
        error($sformatf("%s arrived at %0.3f ns as %h, expected %h (I %0d Q %0d, expected I %0d Q %0d)%s",
                        describe(e), e.arrived, e.word, expected,
                        sign_extend(e.word[25:13], 13), sign_extend(e.word[12:0], 13),
                        sign_extend(expected[25:13], 13), sign_extend(expected[12:0], 13),
                        (reported < report_limit) ? source_of(e.word[25:0]) : ""));
    endfunction

    // a word of interval 0 must be the symbol of one TRK_INIT value that the code can have taken, in both
    // parts, and no code may have taken an older value than a code before it in the interval
    function void check_init_word(dsb_entry e);
      dsb_interval r;
      dsb_channel ch;
      index_list list;
      index_list fits;
      int part;
      int q;
      int low;
      int high;
      int low_code;
      int high_code;
      int late;
      string offered;
      bit [25:0] symbol[$];
      longint next_re[$];
      longint next_im[$];
      longint single_re;
      longint single_im;
      r = e.source;
      ch = channels[r.channel];
      part = r.channel / 4;
      q = e.code;
      words_checked++;

      // the values that the codes before and after it took
      low = 0;
      high = init_sent[part].size();
      low_code = -1;
      high_code = -1;
      late = -1;
      for (int c = 0; c < CODES; c++) begin
        if (r.init_choice[c] < 0)
          continue;
        if (c < q && r.init_choice[c] >= low) begin
          low = r.init_choice[c];
          low_code = c;
        end else if (c > q && r.init_choice[c] < high) begin
          high = r.init_choice[c];
          high_code = c;
        end
      end

      list = init_candidates(r, e.arrived);
      offered = "";
      foreach (list[i]) begin
        bit [25:0] candidate;
        longint candidate_re;
        longint candidate_im;
        track_code(r, q, init_re[part][list[i]], init_im[part][list[i]], candidate, candidate_re, candidate_im);
        offered = {offered, $sformatf("%s%h gives I %0d Q %0d", (i == 0) ? "" : ", ", init_value(part, list[i]),
                                      sign_extend(candidate[25:13], 13), sign_extend(candidate[12:0], 13))};
        if ({9'(e.modem), 6'(r.index), 7'(e.position), candidate} != e.word)
          continue;
        if (list[i] >= low && list[i] <= high) begin
          fits.push_back(list[i]);
          symbol.push_back(candidate);
          next_re.push_back(candidate_re);
          next_im.push_back(candidate_im);
        end else begin
          late = list[i];
        end
      end
      if (fits.size() == 0) begin
        if (late >= 0) begin
          error($sformatf("%s arrived at %0.3f ns as %h, the symbol of TRK_INIT %h, which was written %s the value %h that code %0d took",
                          describe(e), e.arrived, e.word, init_value(part, late), (late < low) ? "before" : "after",
                          init_value(part, (late < low) ? low : high), (late < low) ? low_code : high_code));
        end else if (list.size() == 1) begin
          bit [47:0] expected;
          track_code(r, q, init_re[part][list[0]], init_im[part][list[0]], r.symbol[q], single_re, single_im);
          expected = e.expected_word();
          error($sformatf("%s arrived at %0.3f ns as %h, expected %h (I %0d Q %0d, expected I %0d Q %0d)%s",
                          describe(e), e.arrived, e.word, expected,
                          sign_extend(e.word[25:13], 13), sign_extend(e.word[12:0], 13),
                          sign_extend(expected[25:13], 13), sign_extend(expected[12:0], 13),
                          (reported < report_limit) ? source_of(e.word[25:0]) : ""));
        end else begin
          error($sformatf("%s arrived at %0.3f ns as %h (I %0d Q %0d), the symbol of no TRK_INIT value that it can have taken: %s",
                          describe(e), e.arrived, e.word, sign_extend(e.word[25:13], 13), sign_extend(e.word[12:0], 13), offered));
        end

        // with one value to take, later intervals go on from its g' as for any other word
        if (ch.coef_from[q] == r) begin
          if (list.size() == 1) begin
            ch.coef_re[q] = single_re;
            ch.coef_im[q] = single_im;
          end
          ch.coef_known[q] = (list.size() == 1);
          ch.coef_from[q] = null;
        end
        return;
      end

      // a word that two values give leaves the order open, and its g' too if those differ
      if (fits.size() == 1) begin
        r.init_choice[q] = fits[0];
        r.symbol[q] = symbol[0];
      end
      if (ch.coef_from[q] == r) begin
        ch.coef_re[q] = next_re[0];
        ch.coef_im[q] = next_im[0];
        ch.coef_known[q] = 1;
        foreach (fits[i])
          if (next_re[i] != next_re[0] || next_im[i] != next_im[0])
            ch.coef_known[q] = 0;
        ch.coef_from[q] = null;
      end
    endfunction

    // whether a word can be that of an entry of interval 0, with the values sent so far
    function bit init_word_allowed(dsb_entry e, bit [47:0] word);
      index_list list;
      int part;
      part = e.source.channel / 4;
      list = init_candidates(e.source, $realtime);
      foreach (list[i]) begin
        bit [25:0] candidate;
        longint candidate_re;
        longint candidate_im;
        track_code(e.source, e.code, init_re[part][list[i]], init_im[part][list[i]], candidate, candidate_re, candidate_im);
        if ({9'(e.modem), 6'(e.source.index), 7'(e.position), candidate} == word)
          return 1;
      end
      return 0;
    endfunction

    // where a wrong symbol may have come from: the first despread code that gave it
    function string source_of(bit [25:0] symbol);
      for (int c = 0; c < CHANNELS; c++)
        foreach (channels[c].records[i]) begin
          dsb_interval r;
          r = channels[c].records[i];
          if (r.resolved && r.present)
            for (int q = 0; q < CODES; q++)
              if (r.symbol_known[q] && r.symbol[q] == symbol)
                return $sformatf(", the value of channel %0d frame %0d interval %0d code %0d", c, r.frame, r.index, q);
        end
      return "";
    endfunction

    function void report_missing(dsb_entry e);
      if (e.closed)
        return;
      error($sformatf("no word for %s, whose interval was despread", describe(e)));
    endfunction

    // a word from dm_

    function dsb_entry receive_word(bit [47:0] word, realtime now);
      int modem;
      int index;
      int position;
      dsb_entry found;
      int found_at;
      int channels_seen[int];
      modem = word[47:39];
      index = word[38:33];
      position = word[32:26];
      words_received++;
      symbols++;
      if (!tracking)
        return null;
      trim(modem);
      found = null;
      found_at = -1;

      // strict match: the next word of one of the modem's channels, past whole intervals that may be missing;
      // a modem granted on two channels in the two parities gives words that differ only in value
      for (int i = 0; i < pending[modem].size(); i++) begin
        dsb_entry e;
        int at;
        e = pending[modem][i];
        if (e.matched || e.absent || e.closed)
          continue;
        if (channels_seen.exists(e.source.channel))
          continue;
        channels_seen[e.source.channel] = 1;
        resolve(e.source.channel, 0);
        at = strict_candidate(modem, i, index, position);
        if (at < 0)
          continue;
        if (found == null || candidate_rank(pending[modem][at], word) > candidate_rank(found, word)) begin
          found = pending[modem][at];
          found_at = at;
        end
      end

      if (found != null) begin
        skip_absent(modem, found_at);
      end else begin
        // loose match, to report what was lost or reordered
        for (int i = 0; i < pending[modem].size(); i++) begin
          dsb_entry e;
          e = pending[modem][i];
          if (!e.matched && !e.absent && !e.closed && e.source.index == index && e.position == position) begin
            found = e;
            found_at = i;
            break;
          end
        end
        if (found == null) begin
          error($sformatf("unexpected word %h (modem %0d interval %0d position %0d)", word, modem, index, position));
          return null;
        end
        for (int i = 0; i < found_at; i++) begin
          dsb_entry e;
          e = pending[modem][i];
          if (e.source.channel == found.source.channel && !e.matched && !e.absent && !e.closed) begin
            e.absent = 1;
            if (!e.source.may_absent || e.source.seen_by_modem.exists(modem) || e.source.resolved)
              error($sformatf("word of %s is missing, word %h came first", describe(e), word));
          end
        end
      end

      found.matched = 1;
      found.word = word;
      found.arrived = now;
      found.source.observed = 1;
      found.source.words_seen++;
      if (found.source.seen_by_modem.exists(modem))
        found.source.seen_by_modem[modem]++;
      else
        found.source.seen_by_modem[modem] = 1;
      if (found.source.resolved) begin
        if (!found.source.present)
          error($sformatf("word %h of %s, whose interval was taken as skipped", word, describe(found)));
        else
          check_value(found);
      end
      resolve(found.source.channel, 0);
      trim(modem);
      return found;
    endfunction

    // 2 when the expected value is known and equal, 1 while it is not known yet, 0 when it differs
    function int candidate_rank(dsb_entry e, bit [47:0] word);
      if (!e.source.resolved || !e.source.symbol_known[e.code])
        return 1;
      if (e.source.index == 0)
        return init_word_allowed(e, word) ? 2 : 0;
      return (e.expected_word() == word) ? 2 : 0;
    endfunction

    function int strict_candidate(int modem, int start, int index, int position);
      int channel;
      int i;
      channel = pending[modem][start].source.channel;
      i = start;
      while (i < pending[modem].size()) begin
        dsb_entry e;
        e = pending[modem][i];
        if (e.source.channel != channel || e.matched || e.absent || e.closed) begin
          i++;
          continue;
        end
        if (e.source.index == index && e.position == position)
          return i;
        if (e.source.may_absent && !e.source.resolved && !e.source.seen_by_modem.exists(modem)) begin
          dsb_interval skipped;
          skipped = e.source;
          while (i < pending[modem].size() && pending[modem][i].source == skipped)
            i++;
          continue;
        end
        return -1;
      end
      return -1;
    endfunction

    function void skip_absent(int modem, int limit);
      dsb_entry target;
      target = pending[modem][limit];
      for (int i = 0; i < limit; i++) begin
        dsb_entry e;
        e = pending[modem][i];
        if (e.source.channel == target.source.channel && !e.matched && !e.absent && !e.closed)
          e.absent = 1;
      end
    endfunction

    function void trim(int modem);
      while (pending[modem].size() > 0) begin
        dsb_entry e;
        e = pending[modem][0];
        if (!(e.matched || e.absent || e.closed))
          break;
        void'(pending[modem].pop_front());
      end
    endfunction

    function void tick();
      for (int c = 0; c < CHANNELS; c++)
        resolve(c, 0);
    endfunction

    // end of a run: every record is decided and every expected word accounted for
    function void finish();
      for (int c = 0; c < CHANNELS; c++)
        resolve(c, 1);
      for (int c = 0; c < CHANNELS; c++) begin
        dsb_channel ch;
        ch = channels[c];
        foreach (ch.records[i]) begin
          dsb_interval r;
          int missing;
          r = ch.records[i];
          missing = 0;
          foreach (r.entries[j])
            if (!r.entries[j].matched && !r.entries[j].closed)
              missing++;
          if (r.present && missing > 0 && !r.may_partial) begin
            int shown;
            shown = 0;
            foreach (r.entries[j]) begin
              if (!r.entries[j].matched && !r.entries[j].closed && !r.entries[j].absent && shown < 4) begin
                report_missing(r.entries[j]);
                shown++;
              end
            end
            error($sformatf("channel %0d frame %0d interval %0d gave %0d of its %0d words",
                            c, r.frame, r.index, r.words_seen, r.entries.size()));
          end
        end
      end
    endfunction

    function int outstanding_words();
      int count;
      count = 0;
      for (int m = 0; m < MODEMS; m++)
        foreach (pending[m][i])
          if (!pending[m][i].matched && !pending[m][i].absent && !pending[m][i].closed)
            count++;
      return count;
    endfunction
  endclass

endpackage
