`timescale 1ns/1ps

package dsb_bench_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  import dsb_model_pkg::*;

  localparam int KIND_WRITE = 0;
  localparam int KIND_READ = 1;
  localparam int KIND_GRANT = 2;
  localparam int KIND_OTHER = 3;

  localparam int REG_CTRL = 0;
  localparam int REG_REF_CODE = 1;
  localparam int REG_PILOT = 2;
  localparam int REG_EQ_STEP = 3;
  localparam int REG_EQ_AMP = 4;
  localparam int REG_FRAME_LEN = 5;
  localparam int REG_HOP_STEP = 6;
  localparam int REG_ALIGN = 7;
  localparam int REG_DROPS = 8;
  localparam int REG_SKIPS = 9;
  localparam int REG_INTERVALS = 10;

  localparam bit [15:0] TOP_ID = 16'h4000;
  localparam bit [15:0] TOP_HOLD_TIMEOUT = 16'h4001;
  localparam bit [15:0] TOP_GRANTS = 16'h4010;
  localparam bit [15:0] TOP_GRANT_ERRORS = 16'h4011;
  localparam bit [15:0] TOP_HOLD_TIMEOUTS = 16'h4012;
  localparam bit [15:0] TOP_BAD_PACKETS = 16'h4013;
  localparam bit [15:0] TOP_SYMBOLS = 16'h4014;
  localparam bit [15:0] TOP_UNGRANTED = 16'h4015;

  // a reset reaches the ports of another clock domain through that domain's two-stage synchronizer
  localparam int FAR_RESET_EDGES = 3;

  // bound on the read of GRANTS behind a grant whose list is free
  localparam int GRANT_PROMPT_CYCLES = 1000;

  // 16384 turned by 30 degree steps
  localparam int ROTATION [12][2] = '{
    '{16384, 0}, '{14189, 8192}, '{8192, 14189}, '{0, 16384}, '{-8192, 14189}, '{-14189, 8192},
    '{-16384, 0}, '{-14189, -8192}, '{-8192, -14189}, '{0, -16384}, '{8192, -14189}, '{14189, -8192}};

  class dsb_bench;

    real core_period;
    real fe_period;
    real mac_period;
    real fe_phase;
    real mac_phase;

    // the module samples the outputs into pin_ before each edge call, and drives the inputs from drive_ after it
    event core_edge;
    event fe_edge;
    event mac_edge;
    event pins_changed;
    logic rst_core_value;
    logic rst_fe_value;
    logic rst_mac_value;
    logic [3:0] pin_fe_ready;
    logic pin_dm_valid;
    logic [47:0] pin_dm_data;
    logic pin_mac_in_ready;
    logic edge_mac_in_ready;
    logic early_mac_in_ready;
    real mac_sample_lead;
    logic pin_mac_out_valid;
    logic [31:0] pin_mac_out_data;
    logic [3:0] drive_fe_valid;
    logic [23:0] drive_fe_data [4];
    logic [1:0] drive_fe_chan [4];
    logic [3:0] drive_fe_first;
    logic drive_dm_ready;
    logic drive_mac_in_valid;
    logic [31:0] drive_mac_in_data;
    logic drive_mac_out_ready;

    dsb_model model;
    dsb_random rng;
    string test_name;
    int seed;
    realtime deadline;
    bit concluded;
    bit armed;
    bit run_done;
    realtime core_reset_at;
    realtime fe_reset_at;
    realtime mac_reset_at;
    realtime core_release_at;
    realtime fe_release_at;
    longint core_reset_mac_cycle;
    longint core_reset_fe_cycle;

    // front end: each chip is {gap, first, data}, and a gap other than 0 replaces the channel's chip period
    bit [32:0] chip_queue [CHANNELS][$];
    int chip_period [CHANNELS];
    longint last_accept [CHANNELS];
    longint fe_cycle;
    bit fe_busy [4];
    int fe_turn [4];
    int fe_channel;
    int fe_pick;
    int fe_candidate;
    int chips_accepted [CHANNELS];

    // channel plans and the numbering on the air
    bit plan_active [CHANNELS];
    bit plan_configured [CHANNELS];
    int plan_intervals [CHANNELS];
    real plan_start_ns [CHANNELS];
    int plan_amp [CHANNELS];
    int plan_noise [CHANNELS];
    int plan_echo_re [CHANNELS];
    int plan_echo_im [CHANNELS];
    int plan_pilot_code [CHANNELS];
    int plan_quiet_from [CHANNELS];
    int plan_quiet_count [CHANNELS];
    int plan_pilot_re [CHANNELS];
    int plan_pilot_im [CHANNELS];
    int plan_short [CHANNELS][int];
    int plan_stop_at [CHANNELS];
    int plan_stop_chip [CHANNELS];
    int plan_first_gap [CHANNELS][int];
    int plan_last_gap [CHANNELS][int];
    // keyed by 256 times the ordinal plus the chip
    int plan_chip_gap [CHANNELS][int];
    int plan_frame_len [CHANNELS];
    int plan_hop_step [CHANNELS];
    int plan_ctrl [CHANNELS];
    int plan_ref_code [CHANNELS];
    bit [31:0] plan_pilot_register [CHANNELS];
    int plan_eq_step [CHANNELS];
    int plan_eq_amp [CHANNELS];
    bit [31:0] plan_taps [CHANNELS][TAPS];
    bit plan_random_chips [CHANNELS];
    int plan_trk_step [4];
    bit [31:0] plan_trk_init [4];
    int plan_trk_amp [4];
    int plan_out_shift [4];

    int air_frame [CHANNELS];
    int air_index [CHANNELS];
    int air_hop [CHANNELS];
    int started_frame [CHANNELS];
    int start_chip [CHANNELS];
    int pushed [CHANNELS];
    bit hold_request [CHANNELS];
    bit hold_at_frame [CHANNELS];
    bit held [CHANNELS];
    bit producer_done [CHANNELS];
    bit producer_running [CHANNELS];
    longint echo_prev_re [CHANNELS];
    longint echo_prev_im [CHANNELS];
    longint symbol_re [CODES];
    longint symbol_im [CODES];

    // grants
    string grant_mode;
    bit grant_early;
    bit grant_enable;
    bit grant_threads_active;
    int grant_next [CHANNELS];
    int first_frame [CHANNELS];
    int grant_queued_upto [CHANNELS];
    int grants_queued [int];
    int grants_accepted [int];
    int permutation [int];
    int invalid_percent;

    // link to the block
    bit [31:0] build_words [$];
    bit [31:0] tx_word [$];
    int tx_tag [$];
    bit tx_last [$];
    bit tx_presenting;
    int tx_entry_tag;
    bit tx_entry_last;
    int packet_count;
    int packet_kind [int];
    int packet_reference [int];
    int packet_sent_words [int];
    bit packet_finished [int];
    int mac_gap_percent;
    bit mac_hold_valid;

    // link from the block
    int read_count;
    bit [15:0] read_address [int];
    realtime read_issued [int];
    bit read_done [int];
    bit read_lost [int];
    bit read_in_core_reset [int];
    bit [31:0] read_data [int];
    bit [31:0] read_status [int];
    bit read_check [int];
    bit [31:0] read_expect [int];
    bit [31:0] read_mask [int];
    bit read_optional [int];
    bit read_required [int];
    string read_what [int];
    int reads_outstanding [$];
    int rx_stage;
    int rx_id;
    bit rx_abort;
    int rx_abort_stage;
    int rx_words_total;
    int rx_limit;
    int mac_out_percent;
    bit rx_hold_valid;
    logic [31:0] rx_hold_data;

    // burst demodulator
    longint core_cycle;
    longint mac_cycle;
    int dm_ready_percent;
    bit dm_force_low;
    int dm_stop_channel;
    int dm_stop_ordinal;
    int dm_burst_left;
    int dm_burst_percent;
    int dm_burst_length;
    bit dm_hold_valid;
    logic [47:0] dm_hold_data;
    realtime last_word_time;
    dsb_entry dm_entry;
    int figure_key;
    longint figure_first [int];
    longint figure_last [int];
    bit figure_enable;
    bit check_drops;
    int counter_stride;
    bit skip_alignment_check;

    function new(real period, int seed_value, string name);
      core_period = period;
      fe_period = core_period * 1.25;
      mac_period = core_period * 2.56;
      seed = seed_value;
      test_name = name;
      init_bench();
      model = new();
      model.core_period = core_period;
      rng = new(seed * 7919 + test_name.len());
      fe_phase = 0.01 * real'(rng.range(1, 90)) * fe_period;
      mac_phase = 0.01 * real'(rng.range(1, 90)) * mac_period;
    endfunction

    task automatic run();
      fork
        watchdog();
      join_none

      // two power-up pulses: in a two-state start every synchronized reset is already low, and registers
      // that act only on its falling edge are reset by the second pulse
      for (int pulse = 0; pulse < 2; pulse++) begin
        #(1.0 + 400.0 * real'(pulse));
        rst_core_value = 1'b0;
        rst_fe_value = 1'b0;
        rst_mac_value = 1'b0;
        -> pins_changed;
        #(250.0);
        if (pulse == 0) begin
          rst_core_value = 1'b1;
          rst_fe_value = 1'b1;
          rst_mac_value = 1'b1;
          -> pins_changed;
        end
      end
      rst_core_value = 1'b1;
      rst_fe_value = 1'b1;
      rst_mac_value = 1'b1;
      -> pins_changed;
      core_release_at = $realtime;
      fe_release_at = $realtime;
      armed = 1;
      wait_core(20);

      $display("test %s seed %0d core period %0.4f ns", test_name, seed, core_period);
      case (test_name)
        "workload": test_workload();
        "small_grants": test_small_grants();
        "phases": test_phases();
        "equalizer": test_equalizer();
        "grant_window": test_grant_window();
        "mac_cuts": test_mac_cuts();
        "overrun": test_overrun();
        "drops": test_drops();
        "resets": test_resets();
        "reset_all": test_reset_all();
        "holds": test_holds();
        default: model.error($sformatf("unknown test %s", test_name));
      endcase
      conclude();
    endtask

    task automatic watchdog();
      forever begin
        #(2000.0);
        if ($realtime > deadline && !concluded) begin
          model.error($sformatf("watchdog: the run did not end by %0.0f ns", deadline));
          for (int c = 0; c < CHANNELS; c++)
            if (plan_active[c])
              $display("channel %0d: %0d of %0d intervals sent, next frame %0d, its grants %s, %0d chips queued", c, pushed[c],
                       plan_intervals[c], air_frame[c], grants_in(c, air_frame[c]) ? "in" : "not in", chip_queue[c].size());
          for (int g = 0; g < 4; g++)
            $display("group %0d: valid %b ready %b channel %0d, busy %0d", g, drive_fe_valid[g], pin_fe_ready[g], drive_fe_chan[g], fe_busy[g]);
          $display("link: %0d words to send, %0d reads outstanding, mac_in_ready %b, %0d words expected on dm_",
                   tx_word.size(), reads_outstanding.size(), pin_mac_in_ready, model.outstanding_words());
          conclude();
        end
      end
    endtask

    function void init_bench();
      rst_core_value = 1'b1;
      rst_fe_value = 1'b1;
      rst_mac_value = 1'b1;
      pin_fe_ready = '0;
      pin_dm_valid = 1'b0;
      pin_dm_data = '0;
      pin_mac_in_ready = 1'b0;
      edge_mac_in_ready = 1'b0;
      early_mac_in_ready = 1'b0;
      mac_sample_lead = 0.0;
      pin_mac_out_valid = 1'b0;
      pin_mac_out_data = '0;
      drive_fe_valid = '0;
      drive_fe_first = '0;
      for (int g = 0; g < 4; g++) begin
        drive_fe_data[g] = '0;
        drive_fe_chan[g] = '0;
      end
      drive_dm_ready = 1'b0;
      drive_mac_in_valid = 1'b0;
      drive_mac_in_data = '0;
      drive_mac_out_ready = 1'b0;
      concluded = 0;
      armed = 0;
      run_done = 0;
      core_reset_at = 0.0;
      fe_reset_at = 0.0;
      mac_reset_at = 0.0;
      core_release_at = 0.0;
      fe_release_at = 0.0;
      core_reset_mac_cycle = 0;
      core_reset_fe_cycle = 0;
      fe_cycle = 0;
      for (int g = 0; g < 4; g++) begin
        fe_busy[g] = 0;
        fe_turn[g] = 0;
      end
      fe_channel = 0;
      fe_pick = 0;
      fe_candidate = 0;
      for (int c = 0; c < CHANNELS; c++) begin
        chip_queue[c].delete();
        chip_period[c] = 20;
        last_accept[c] = -1000;
        chips_accepted[c] = 0;
        echo_prev_re[c] = 0;
        echo_prev_im[c] = 0;
        hold_request[c] = 0;
        hold_at_frame[c] = 0;
        held[c] = 0;
        producer_done[c] = 0;
        producer_running[c] = 0;
        pushed[c] = 0;
        grant_next[c] = 0;
        grant_queued_upto[c] = -1;
        started_frame[c] = -10;
        start_chip[c] = 0;
      end
      for (int q = 0; q < CODES; q++) begin
        symbol_re[q] = 0;
        symbol_im[q] = 0;
      end
      plan_defaults();
      grant_mode = "whole";
      grant_early = 1;
      grant_enable = 1;
      grant_threads_active = 0;
      invalid_percent = 0;
      build_words.delete();
      tx_word.delete();
      tx_tag.delete();
      tx_last.delete();
      tx_presenting = 0;
      tx_entry_tag = 0;
      tx_entry_last = 0;
      packet_count = 0;
      mac_gap_percent = 0;
      mac_hold_valid = 0;
      read_count = 0;
      reads_outstanding.delete();
      rx_stage = 0;
      rx_id = -1;
      rx_abort = 0;
      rx_abort_stage = 0;
      rx_words_total = 0;
      rx_limit = -1;
      mac_out_percent = 100;
      rx_hold_valid = 0;
      rx_hold_data = '0;
      core_cycle = 0;
      mac_cycle = 0;
      dm_ready_percent = 100;
      dm_force_low = 0;
      dm_stop_channel = -1;
      dm_stop_ordinal = 0;
      dm_burst_left = 0;
      dm_burst_percent = 0;
      dm_burst_length = 0;
      dm_hold_valid = 0;
      dm_hold_data = '0;
      last_word_time = 0.0;
      figure_key = 0;
      figure_enable = 0;
      check_drops = 1;
      counter_stride = 1;
      skip_alignment_check = 0;
    endfunction

    function void plan_defaults();
      for (int c = 0; c < CHANNELS; c++) begin
        plan_active[c] = 0;
        plan_configured[c] = 0;
        plan_intervals[c] = 0;
        plan_start_ns[c] = 0.0;
        plan_amp[c] = 24;
        plan_noise[c] = 0;
        plan_echo_re[c] = 0;
        plan_echo_im[c] = 0;
        plan_pilot_code[c] = -1;
        plan_quiet_from[c] = 0;
        plan_quiet_count[c] = 0;
        plan_pilot_re[c] = 0;
        plan_pilot_im[c] = 0;
        plan_short[c].delete();
        plan_stop_at[c] = -1;
        plan_stop_chip[c] = 0;
        plan_first_gap[c].delete();
        plan_last_gap[c].delete();
        plan_chip_gap[c].delete();
        plan_frame_len[c] = 2;
        plan_hop_step[c] = 1;
        plan_ctrl[c] = 1;
        plan_ref_code[c] = 0;
        plan_pilot_register[c] = 0;
        plan_eq_step[c] = 24;
        plan_eq_amp[c] = 0;
        for (int k = 0; k < TAPS; k++)
          plan_taps[c][k] = (k == 0) ? 32'h40000000 : 32'h0;
        plan_random_chips[c] = 0;
        air_frame[c] = 0;
        air_index[c] = 0;
        air_hop[c] = 0;
      end
      for (int p = 0; p < 4; p++) begin
        plan_trk_step[p] = 20;
        plan_trk_init[p] = 32'h40000000;
        plan_trk_amp[p] = 2048 * 24;
        plan_out_shift[p] = 8;
      end
    endfunction

    // end of a run

    task automatic conclude();
      if (concluded)
        return;
      concluded = 1;
      run_done = 1;
      $display("words received %0d, checked %0d, errors %0d", model.words_received, model.words_checked, model.errors);
      if (model.errors == 0) begin
        $display("BENCH PASS");
      end else begin
        $display("BENCH FAIL (%0d errors)", model.errors);
        $error("the bench found %0d errors", model.errors);
      end
      $finish;
    endtask

    // long waits sleep through most of their cycles and count only the last few edges
    // each case of a run gives its own verdict line, and the next case reports its own mismatches
    function void case_verdict(string name, int errors_before);
      if (model.errors > errors_before)
        $display("BENCH FAIL %s: %0d errors", name, model.errors - errors_before);
      model.reported = 0;
    endfunction

    // rst_core_n alone between the cases of a run, so that no list, slot or grant of one case meets the next
    task automatic next_case();
      pulse_resets(1, 0, 0, 200.0);
      wait_core(100);
      new_phase();
      for (int c = 0; c < CHANNELS; c++) begin
        chips_accepted[c] = 0;
        hold_request[c] = 0;
        hold_at_frame[c] = 0;
        held[c] = 0;
        started_frame[c] = -10;
        start_chip[c] = 0;
      end
    endtask

    task automatic wait_core(int cycles);
      longint target;
      target = core_cycle + cycles;
      if (cycles > 4)
        #(real'(cycles - 3) * core_period);
      while (core_cycle < target)
        @(core_edge);
    endtask

    task automatic wait_mac(int cycles);
      longint target;
      target = mac_cycle + cycles;
      if (cycles > 4)
        #(real'(cycles - 3) * mac_period);
      while (mac_cycle < target)
        @(mac_edge);
    endtask

    task automatic wait_fe(int cycles);
      longint target;
      target = fe_cycle + cycles;
      if (cycles > 4)
        #(real'(cycles - 3) * fe_period);
      while (fe_cycle < target)
        @(fe_edge);
    endtask

    task automatic wait_queue(int channel, int level);
      while (chip_queue[channel].size() > level && !run_done)
        #(real'((chip_queue[channel].size() - level) * chip_period[channel]) * fe_period);
    endtask

    function automatic bit [15:0] channel_address(int channel, int offset);
      return {4'(channel / 4), 12'((channel % 4) * 16 + offset)};
    endfunction

    function automatic bit [15:0] tap_address(int channel, int k);
      return {4'(channel / 4), 12'('h080 + 8 * (channel % 4) + k)};
    endfunction

    function automatic bit [15:0] coef_address(int channel, int code);
      return {4'(channel / 4), 12'('h800 + 128 * (channel % 4) + code)};
    endfunction

    function automatic bit [15:0] partition_address(int part, int offset);
      return {4'(part), 12'(offset)};
    endfunction

    // front-end groups

    function int head_gap(int channel);
      int gap;
      gap = chip_queue[channel][0][32:25];
      return (gap != 0) ? gap : chip_period[channel];
    endfunction

    function void front_end();
      fe_cycle = fe_cycle + 1;
      for (int g = 0; g < 4; g++) begin
        if (drive_fe_valid[g] === 1'b1 && pin_fe_ready[g] === 1'b1) begin
          fe_channel = 4 * g + int'(drive_fe_chan[g]);
          model.accept_chip(fe_channel, drive_fe_data[g], drive_fe_first[g], $realtime);
          chips_accepted[fe_channel]++;
          last_accept[fe_channel] = fe_cycle;
          void'(chip_queue[fe_channel].pop_front());
          fe_busy[g] = 0;
        end
        if (!fe_busy[g]) begin
          fe_pick = -1;
          // a chip that follows its channel's last one early goes first, so that its gap is exact
          for (int k = 0; k < 4; k++) begin
            fe_candidate = 4 * g + (fe_turn[g] + k) % 4;
            if (fe_pick < 0 && chip_queue[fe_candidate].size() > 0 && head_gap(fe_candidate) < chip_period[fe_candidate]
                && fe_cycle + 1 - last_accept[fe_candidate] >= longint'(head_gap(fe_candidate)))
              fe_pick = fe_candidate;
          end
          for (int k = 0; k < 4; k++) begin
            fe_candidate = 4 * g + (fe_turn[g] + k) % 4;
            if (fe_pick < 0 && chip_queue[fe_candidate].size() > 0
                && fe_cycle + 1 - last_accept[fe_candidate] >= longint'(head_gap(fe_candidate)))
              fe_pick = fe_candidate;
          end
          if (fe_pick >= 0) begin
            fe_busy[g] = 1;
            fe_turn[g] = (fe_pick % 4 + 1) % 4;
            drive_fe_valid[g] = 1'b1;
            drive_fe_data[g] = chip_queue[fe_pick][0][23:0];
            drive_fe_first[g] = chip_queue[fe_pick][0][24];
            drive_fe_chan[g] = 2'(fe_pick % 4);
          end else begin
            drive_fe_valid[g] = 1'b0;
          end
        end
      end
    endfunction

    // no port takes a transfer while the logic behind it is in reset
    function void fe_reset_check();
      if (armed) begin
        for (int g = 0; g < 4; g++) begin
          if ((rst_fe_value === 1'b0 && $realtime > fe_reset_at + 0.1)
              || (rst_core_value === 1'b0 && fe_cycle - core_reset_fe_cycle > FAR_RESET_EDGES)) begin
            if (pin_fe_ready[g] !== 1'b0)
              model.error($sformatf("fe%0d_ready is %b while the front-end crossing is in reset", g, pin_fe_ready[g]));
          end else if ($isunknown(pin_fe_ready[g])) begin
            model.error($sformatf("fe%0d_ready is unknown after reset", g));
          end else if (pin_fe_ready[g] !== 1'b1 && $realtime > fe_release_at + 64.0 * fe_period
                       && $realtime > core_release_at + 64.0 * fe_period && rst_fe_value === 1'b1 && rst_core_value === 1'b1) begin
            model.error($sformatf("fe%0d_ready is low outside reset", g));
          end
        end
      end
    endfunction

    function void mac_reset_check();
      mac_cycle = mac_cycle + 1;
      if (armed) begin
        if ((rst_mac_value === 1'b0 && $realtime > mac_reset_at + 0.1)
            || (rst_core_value === 1'b0 && mac_cycle - core_reset_mac_cycle > FAR_RESET_EDGES)) begin
          if (edge_mac_in_ready !== 1'b0)
            model.error($sformatf("mac_in_ready is %b while the link is in reset", edge_mac_in_ready));
        end else if ($isunknown(edge_mac_in_ready)) begin
          model.error("mac_in_ready is unknown after reset");
        end
        if (rst_mac_value === 1'b0 && $realtime > mac_reset_at + 0.1) begin
          if (pin_mac_out_valid !== 1'b0)
            model.error($sformatf("mac_out_valid is %b while rst_mac_n is asserted", pin_mac_out_valid));
        end else if ($isunknown(pin_mac_out_valid)) begin
          model.error("mac_out_valid is unknown after reset");
        end else if (pin_mac_out_valid === 1'b1 && $isunknown(pin_mac_out_data)) begin
          model.error("mac_out_data is unknown while mac_out_valid is high");
        end
      end
    endfunction

    function void core_reset_check();
      if (armed) begin
        if (rst_core_value === 1'b0 && $realtime > core_reset_at + 0.1) begin
          if (pin_dm_valid !== 1'b0)
            model.error($sformatf("dm_valid is %b while rst_core_n is asserted", pin_dm_valid));
        end else if ($isunknown(pin_dm_valid)) begin
          model.error("dm_valid is unknown after reset");
        end else if (pin_dm_valid === 1'b1 && $isunknown(pin_dm_data)) begin
          model.error("dm_data is unknown while dm_valid is high");
        end
      end
    endfunction

    // burst demodulator

    function void demodulator();
      core_cycle = core_cycle + 1;
      if (armed && rst_core_value === 1'b1 && pin_dm_valid === 1'b1 && drive_dm_ready === 1'b1) begin
        last_word_time = $realtime;
        dm_entry = model.receive_word(pin_dm_data, $realtime);
        if (figure_enable && dm_entry != null) begin
          figure_key = (dm_entry.source.channel / 4) * 65536 + dm_entry.source.ordinal;
          if (!figure_first.exists(figure_key))
            figure_first[figure_key] = core_cycle;
          figure_last[figure_key] = core_cycle;
        end
        if (dm_entry != null && dm_entry.source.channel == dm_stop_channel && dm_entry.source.ordinal >= dm_stop_ordinal)
          dm_force_low = 1;
      end
      if (armed && dm_hold_valid && rst_core_value === 1'b1) begin
        if (pin_dm_valid !== 1'b1)
          model.error("dm_valid fell before its word was taken");
        else if (pin_dm_data !== dm_hold_data)
          model.error($sformatf("dm_data changed from %h to %h before it was taken", dm_hold_data, pin_dm_data));
      end
      dm_hold_valid = (rst_core_value === 1'b1 && pin_dm_valid === 1'b1 && drive_dm_ready !== 1'b1);
      dm_hold_data = pin_dm_data;
      if (dm_burst_left > 0)
        dm_burst_left--;
      else if (dm_burst_percent > 0 && rng.range(0, 9999) < dm_burst_percent)
        dm_burst_left = dm_burst_length;
      if (!armed)
        drive_dm_ready = 1'b0;
      else if (dm_force_low || dm_burst_left > 0)
        drive_dm_ready = 1'b0;
      else if (dm_ready_percent >= 100)
        drive_dm_ready = 1'b1;
      else
        drive_dm_ready = rng.chance(dm_ready_percent);
      if (core_cycle % 32 == 0)
        model.tick();
    endfunction

    // link to the block

    function void queue_built(int kind, int reference);
      int id;
      id = packet_count;
      packet_count++;
      packet_kind[id] = kind;
      packet_reference[id] = reference;
      packet_sent_words[id] = 0;
      packet_finished[id] = 0;
      foreach (build_words[i]) begin
        tx_word.push_back(build_words[i]);
        tx_tag.push_back(id);
        tx_last.push_back(i == build_words.size() - 1);
      end
      build_words.delete();
    endfunction

    function void link_in();
      if (armed && rst_mac_value === 1'b1 && drive_mac_in_valid === 1'b1 && pin_mac_in_ready === 1'b1) begin
        tx_entry_tag = tx_tag.pop_front();
        tx_entry_last = tx_last.pop_front();
        void'(tx_word.pop_front());
        packet_sent_words[tx_entry_tag]++;
        // a read taken at the clk_mac edges after rst_core_n fell, before the link's clk_mac side is in
        // reset, is lost with the crossing's contents
        if (packet_kind[tx_entry_tag] == KIND_READ && packet_sent_words[tx_entry_tag] == 1) begin
          if (rst_core_value === 1'b0) begin
            read_lost[packet_reference[tx_entry_tag]] = 1;
            read_done[packet_reference[tx_entry_tag]] = 1;
            read_in_core_reset[packet_reference[tx_entry_tag]] = 1;
          end else begin
            reads_outstanding.push_back(packet_reference[tx_entry_tag]);
          end
        end
        tx_presenting = 0;
        if (tx_entry_last) begin
          packet_finished[tx_entry_tag] = 1;
          if (packet_kind[tx_entry_tag] == KIND_GRANT) begin
            if (grants_accepted.exists(packet_reference[tx_entry_tag]))
              grants_accepted[packet_reference[tx_entry_tag]]++;
            else
              grants_accepted[packet_reference[tx_entry_tag]] = 1;
          end
        end
      end
      if (armed && mac_hold_valid && rst_mac_value === 1'b1 && rst_core_value === 1'b1 && drive_mac_in_valid !== 1'b1)
        model.error("bench fault: mac_in_valid fell before its word was taken");
      mac_hold_valid = (drive_mac_in_valid === 1'b1 && pin_mac_in_ready !== 1'b1);
      if (rst_mac_value !== 1'b1 || !armed) begin
        drive_mac_in_valid = 1'b0;
        tx_presenting = 0;
      end else if (!tx_presenting) begin
        if (tx_word.size() > 0 && (mac_gap_percent == 0 || !rng.chance(mac_gap_percent))) begin
          tx_presenting = 1;
          drive_mac_in_valid = 1'b1;
          drive_mac_in_data = tx_word[0];
        end else begin
          drive_mac_in_valid = 1'b0;
        end
      end
    endfunction

    // the scheduler abandons its partial packets when the link is reset
    function void link_reset();
      if (armed) begin
        mac_reset_at = $realtime;
        drop_partial_packet(0);
        foreach (reads_outstanding[i]) begin
          read_lost[reads_outstanding[i]] = 1;
          read_done[reads_outstanding[i]] = 1;
        end
        reads_outstanding.delete();
        if (rx_stage != 0 && rx_id >= 0) begin
          read_lost[rx_id] = 1;
          read_done[rx_id] = 1;
        end
        rx_stage = 0;
        rx_id = -1;
        rx_abort = 0;
      end
    endfunction

    // a core reset loses every read in flight but the one whose read-back has been offered: its words
    // offered so far keep their values, and the later ones come as data 0 and status 1. rx_abort_stage is
    // the first word replaced (1 data, 2 status, 3 none). A word that rose at the last edge is not in the
    // sample, so a read with nothing offered yet may still be completed that way
    function void link_core_reset();
      if (armed) begin
        core_reset_at = $realtime;
        core_reset_mac_cycle = mac_cycle;
        core_reset_fe_cycle = fe_cycle;
        if (rx_stage != 0) begin
          rx_abort = 1;
          rx_abort_stage = rx_stage + (rx_hold_valid ? 1 : 0);
        end
        foreach (reads_outstanding[i]) begin
          if (i == 0 && rx_stage == 0) begin
            read_optional[reads_outstanding[i]] = 1;
            read_required[reads_outstanding[i]] = rx_hold_valid;
          end else begin
            read_lost[reads_outstanding[i]] = 1;
            read_done[reads_outstanding[i]] = 1;
          end
        end
        if (reads_outstanding.size() > 0 && rx_stage == 0)
          reads_outstanding = reads_outstanding[0:0];
        else
          reads_outstanding.delete();
      end
    endfunction

    function void drop_partial_packet(bit even_unstarted);
      int tag;
      if (tx_tag.size() == 0)
        return;
      tag = tx_tag[0];
      if (packet_sent_words[tag] == 0 && !even_unstarted)
        return;
      while (tx_tag.size() > 0 && tx_tag[0] == tag) begin
        void'(tx_tag.pop_front());
        void'(tx_last.pop_front());
        void'(tx_word.pop_front());
      end
      tx_presenting = 0;
    endfunction

    // link from the block

    function void link_out();
      if (armed && rst_mac_value === 1'b1 && pin_mac_out_valid === 1'b1 && drive_mac_out_ready === 1'b1) begin
        rx_words_total++;
        receive_link_word(pin_mac_out_data);
      end
      if (armed && rx_hold_valid && rst_mac_value === 1'b1 && rst_core_value === 1'b1) begin
        if (pin_mac_out_valid !== 1'b1)
          model.error("mac_out_valid fell before its word was taken");
        else if (pin_mac_out_data !== rx_hold_data)
          model.error($sformatf("mac_out_data changed from %h to %h before it was taken", rx_hold_data, pin_mac_out_data));
      end
      rx_hold_valid = (rst_mac_value === 1'b1 && rst_core_value === 1'b1 && pin_mac_out_valid === 1'b1 && drive_mac_out_ready !== 1'b1);
      rx_hold_data = pin_mac_out_data;
      if (!armed)
        drive_mac_out_ready = 1'b0;
      else if (rx_limit >= 0)
        drive_mac_out_ready = (rx_words_total < rx_limit);
      else if (mac_out_percent >= 100)
        drive_mac_out_ready = 1'b1;
      else
        drive_mac_out_ready = rng.chance(mac_out_percent);
    endfunction

    function void receive_link_word(bit [31:0] word);
      case (rx_stage)
        0: begin
          while (reads_outstanding.size() > 0 && read_optional[reads_outstanding[0]]
                 && read_address[reads_outstanding[0]] != word[15:0]) begin
            if (read_required[reads_outstanding[0]])
              model.error($sformatf("the read-back of %h, offered when rst_core_n was asserted, was not completed",
                                    read_address[reads_outstanding[0]]));
            read_lost[reads_outstanding[0]] = 1;
            read_done[reads_outstanding[0]] = 1;
            void'(reads_outstanding.pop_front());
          end
          if (reads_outstanding.size() == 0) begin
            model.error($sformatf("read-back header %h with no read outstanding", word));
            rx_id = -1;
          end else begin
            rx_id = reads_outstanding.pop_front();
            if (word != {4'h3, 4'h2, 8'h00, read_address[rx_id]})
              model.error($sformatf("read-back header %h for the read of %h, expected %h",
                                    word, read_address[rx_id], {4'h3, 4'h2, 8'h00, read_address[rx_id]}));
            if (read_optional[rx_id]) begin
              rx_abort = 1;
              rx_abort_stage = 1;
              read_required[rx_id] = 0;
            end else begin
              rx_abort = 0;
            end
          end
          rx_stage = 1;
        end
        1: begin
          if (rx_id >= 0)
            read_data[rx_id] = word;
          rx_stage = 2;
        end
        default: begin
          if (rx_id >= 0) begin
            read_status[rx_id] = word;
            finish_read(rx_id);
          end
          rx_stage = 0;
          rx_abort = 0;
        end
      endcase
    endfunction

    function void finish_read(int id);
      if (rx_abort && rx_abort_stage <= 2) begin
        if (rx_abort_stage <= 1 && read_data[id] != 0)
          model.error($sformatf("read-back of %h cut by rst_core_n gave data %h, expected 0", read_address[id], read_data[id]));
        if (read_status[id] != 1)
          model.error($sformatf("read-back of %h cut by rst_core_n gave status %h, expected 1", read_address[id], read_status[id]));
        read_lost[id] = 1;
      end else begin
        if (read_status[id] != 0)
          model.error($sformatf("read-back of %h gave status %h", read_address[id], read_status[id]));
        if (read_check[id] && (read_data[id] & read_mask[id]) != (read_expect[id] & read_mask[id]))
          model.error($sformatf("read of %h (%s) gave %h, expected %h under mask %h", read_address[id], read_what[id],
                                read_data[id], read_expect[id], read_mask[id]));
        if (read_address[id][15:12] < 4)
          model.partition_answered(read_address[id][15:12], read_issued[id]);
      end
      read_done[id] = 1;
    endfunction

    // packets

    task automatic mac_write(bit [15:0] address, bit [31:0] data);
      model.write(address, data);
      build_words.push_back({4'h2, 4'h1, 8'h00, address});
      build_words.push_back(data);
      queue_built(KIND_WRITE, 0);
    endtask

    task automatic issue_read(bit [15:0] address, bit check, string what, output int id);
      bit [31:0] value;
      bit known;
      id = read_count;
      read_count++;
      read_address[id] = address;
      read_issued[id] = $realtime;
      read_done[id] = 0;
      read_lost[id] = 0;
      read_in_core_reset[id] = 0;
      read_optional[id] = 0;
      read_required[id] = 0;
      read_data[id] = 0;
      read_status[id] = 0;
      read_what[id] = what;
      read_check[id] = 0;
      read_expect[id] = 0;
      read_mask[id] = 32'hFFFFFFFF;
      if (check) begin
        model.predict(address, value, known);
        read_check[id] = known;
        read_expect[id] = value;
      end
      build_words.push_back({4'h3, 4'h0, 8'h00, address});
      queue_built(KIND_READ, id);
    endtask

    task automatic issue_read_expect(bit [15:0] address, bit [31:0] expected, bit [31:0] mask, string what);
      int id;
      issue_read(address, 0, what, id);
      read_check[id] = 1;
      read_expect[id] = expected;
      read_mask[id] = mask;
    endtask

    task automatic mac_read(bit [15:0] address, output bit [31:0] data, output bit answered);
      int id;
      issue_read(address, 0, "", id);
      while (!read_done[id])
        @(mac_edge);
      data = read_data[id];
      answered = !read_lost[id];
    endtask

    task automatic expect_read(bit [15:0] address, bit [31:0] expected, bit [31:0] mask, string what);
      bit [31:0] data;
      bit answered;
      mac_read(address, data, answered);
      if (!answered)
        model.error($sformatf("read of %h (%s) got no read-back", address, what));
      else if ((data & mask) != (expected & mask))
        model.error($sformatf("read of %h (%s) gave %h, expected %h under mask %h", address, what, data, expected, mask));
    endtask

    task automatic check_register(bit [15:0] address, string what);
      bit [31:0] value;
      bit known;
      model.predict(address, value, known);
      if (known)
        expect_read(address, value, 32'hFFFFFFFF, what);
    endtask

    task automatic wait_reads();
      while (reads_outstanding.size() > 0 || rx_stage != 0 || tx_word.size() > 0)
        @(mac_edge);
    endtask

    task automatic send_grant(int modem, int channel, int frame, int first, int last);
      int key;
      key = channel * 65536 + frame;
      void'(model.add_grant(modem, channel, frame % 256, first, last));
      if (grants_queued.exists(key))
        grants_queued[key]++;
      else
        grants_queued[key] = 1;
      build_words.push_back({4'h1, 4'h1, 8'(frame % 256), 4'(channel), 3'b000, 9'(modem)});
      build_words.push_back({17'd0, 7'(last), 1'b0, 7'(first)});
      queue_built(KIND_GRANT, key);
    endtask

    function automatic bit grants_in(int channel, int frame);
      int key;
      key = channel * 65536 + frame;
      if (!grants_queued.exists(key))
        return 1;
      if (!grants_accepted.exists(key))
        return 0;
      return grants_accepted[key] >= grants_queued[key];
    endfunction

    // channel set-up

    // writes a setting only where the block does not hold it already
    task automatic set_register(bit [15:0] address, bit [31:0] value);
      bit [31:0] current;
      bit known;
      model.predict(address, current, known);
      if (!known || current != value)
        mac_write(address, value);
    endtask

    task automatic configure_channel(int channel);
      set_register(channel_address(channel, REG_CTRL), 32'h0);
      set_register(channel_address(channel, REG_FRAME_LEN), 32'(plan_frame_len[channel]));
      set_register(channel_address(channel, REG_HOP_STEP), 32'(plan_hop_step[channel]));
      set_register(channel_address(channel, REG_REF_CODE), 32'(plan_ref_code[channel]));
      set_register(channel_address(channel, REG_PILOT), plan_pilot_register[channel]);
      set_register(channel_address(channel, REG_EQ_STEP), 32'(plan_eq_step[channel]));
      set_register(channel_address(channel, REG_EQ_AMP), 32'(plan_eq_amp[channel]));
      for (int k = 0; k < TAPS; k++)
        set_register(tap_address(channel, k), plan_taps[channel][k]);
      set_register(channel_address(channel, REG_CTRL), 32'(plan_ctrl[channel]));
    endtask

    task automatic configure_partition(int part);
      set_register(partition_address(part, 'h0C0), 32'(plan_trk_step[part]));
      set_register(partition_address(part, 'h0C1), plan_trk_init[part]);
      set_register(partition_address(part, 'h0C2), 32'(plan_trk_amp[part]));
      set_register(partition_address(part, 'h0C3), 32'(plan_out_shift[part]));
    endtask

    function automatic bit [31:0] align_value(int channel);
      return {1'b0, 7'(air_hop[channel]), 8'h00, 8'(air_frame[channel] % 256), 2'b00, 6'(air_index[channel])};
    endfunction

    // the load takes effect at the next fe_first, which the producer holds back until the read-back
    task automatic align_channel(int channel);
      mac_write(channel_address(channel, REG_ALIGN), align_value(channel));
    endtask

    task automatic check_pending_alignment(int channel);
      issue_read_expect(channel_address(channel, REG_ALIGN), 32'h40000000, 32'hC0000000,
                        $sformatf("ALIGN of channel %0d with its load pending", channel));
    endtask

    // chips

    task automatic push_interval(int channel, int ordinal, int chips, int first_gap, int last_gap);
      int gap;
      longint clean_re;
      longint clean_im;
      longint x_re;
      longint x_im;
      bit [31:0] bits;
      for (int q = 0; q < CODES; q++) begin
        bits = rng.next();
        symbol_re[q] = bits[0] ? plan_amp[channel] : -plan_amp[channel];
        symbol_im[q] = bits[1] ? plan_amp[channel] : -plan_amp[channel];
        if ((q - plan_quiet_from[channel] + CODES) % CODES < plan_quiet_count[channel]) begin
          symbol_re[q] = 0;
          symbol_im[q] = 0;
        end
        if (q == plan_pilot_code[channel]) begin
          symbol_re[q] = plan_pilot_re[channel];
          symbol_im[q] = plan_pilot_im[channel];
        end
      end
      for (int n = 0; n < chips; n++) begin
        clean_re = 0;
        clean_im = 0;
        if (plan_random_chips[channel]) begin
          clean_re = rng.range(-1500, 1500);
          clean_im = rng.range(-1500, 1500);
        end else begin
          for (int q = 0; q < CODES; q++) begin
            if (code_sign((q + air_hop[channel]) % CODES, n) > 0) begin
              clean_re += symbol_re[q];
              clean_im += symbol_im[q];
            end else begin
              clean_re -= symbol_re[q];
              clean_im -= symbol_im[q];
            end
          end
        end
        x_re = clean_re + ((plan_echo_re[channel] * echo_prev_re[channel] - plan_echo_im[channel] * echo_prev_im[channel]) >>> 10);
        x_im = clean_im + ((plan_echo_re[channel] * echo_prev_im[channel] + plan_echo_im[channel] * echo_prev_re[channel]) >>> 10);
        echo_prev_re[channel] = clean_re;
        echo_prev_im[channel] = clean_im;
        if (plan_noise[channel] > 0) begin
          x_re += rng.range(-plan_noise[channel], plan_noise[channel]);
          x_im += rng.range(-plan_noise[channel], plan_noise[channel]);
        end
        x_re = saturate(x_re, 12);
        x_im = saturate(x_im, 12);
        gap = 0;
        if (n == 0)
          gap = first_gap;
        else if (plan_chip_gap[channel].exists(256 * ordinal + n))
          gap = plan_chip_gap[channel][256 * ordinal + n];
        else if (n == chips - 1)
          gap = last_gap;
        chip_queue[channel].push_back({8'(gap), (n == 0), 12'(x_re), 12'(x_im)});
      end
    endtask

    task automatic advance_air(int channel);
      air_index[channel]++;
      if (air_index[channel] >= plan_frame_len[channel]) begin
        air_index[channel] = 0;
        air_frame[channel]++;
      end
      air_hop[channel] = (air_hop[channel] + plan_hop_step[channel]) % CODES;
    endtask

    task automatic produce(int channel);
      int ordinal;
      int chips;
      bit stop;
      producer_running[channel] = 1;
      if (plan_start_ns[channel] > 0.0)
        #(plan_start_ns[channel]);
      ordinal = 0;
      while (ordinal < plan_intervals[channel] && !run_done) begin
        while (hold_request[channel] || (hold_at_frame[channel] && air_index[channel] == 0)) begin
          held[channel] = (chip_queue[channel].size() == 0);
          #(4.0 * fe_period);
        end
        held[channel] = 0;
        if (grant_threads_active)
          while (grant_queued_upto[channel] < air_frame[channel] && !run_done)
            #(8.0 * fe_period);
        while (!grants_in(channel, air_frame[channel]) && !run_done)
          #(8.0 * fe_period);
        chips = CODES;
        stop = 0;
        if (plan_short[channel].exists(ordinal))
          chips = plan_short[channel][ordinal];
        if (ordinal == plan_stop_at[channel]) begin
          chips = plan_stop_chip[channel];
          stop = 1;
        end
        start_chip[channel] = chips_accepted[channel] + chip_queue[channel].size();
        push_interval(channel, ordinal, chips, plan_first_gap[channel].exists(ordinal) ? plan_first_gap[channel][ordinal] : 0,
                      plan_last_gap[channel].exists(ordinal) ? plan_last_gap[channel][ordinal] : 0);
        started_frame[channel] = air_frame[channel];
        pushed[channel]++;
        advance_air(channel);
        ordinal++;
        if (stop)
          break;
        wait_queue(channel, 8);
      end
      wait_queue(channel, 0);
      producer_done[channel] = 1;
      producer_running[channel] = 0;
    endtask

    // grant plans

    task automatic grant_frame(int channel, int frame);
      if (grant_mode == "whole")
        send_grant(channel, channel, frame, 0, CODES - 1);
      else if (grant_mode == "quarters")
        for (int k = 0; k < 4; k++)
          send_grant(4 * channel + k, channel, frame, 32 * k, 32 * k + 31);
      else if (grant_mode == "half")
        half_grants(channel, frame);
      else if (grant_mode == "narrow")
        // a modem of its own for each frame, because whole intervals may be missing and words carry no frame.
        // The first channel of each group holds every code, so that a chip pair overwritten before its last
        // pass shows in a word
        send_grant(channel + 16 * ((frame - first_frame[channel]) % 8), channel, frame,
                   (channel % 4 == 0) ? 0 : 16 * (channel % 8), (channel % 4 == 0) ? CODES - 1 : 16 * (channel % 8) + 15);
      else if (grant_mode == "small")
        small_grants(channel, frame);
      else if (grant_mode == "window")
        window_grants(channel, frame);
      if (frame > grant_queued_upto[channel])
        grant_queued_upto[channel] = frame;
    endtask

    task automatic half_grants(int channel, int frame);
      int first;
      int last;
      first = rng.range(0, 12);
      for (int k = 0; k < 3; k++) begin
        last = first + rng.range(8, 30);
        if (last > CODES - 1)
          last = CODES - 1;
        send_grant(64 + 3 * channel + k, channel, frame, first, last);
        first = last + rng.range(4, 16);
        if (first > CODES - 1)
          break;
      end
    endtask

    // 512 modems spread over the 16 channels in an order drawn afresh for each frame, counted from the first
    // frame of each channel, so that a modem stands in one list of a parity at a time
    task automatic small_grants(int channel, int frame_number);
      int code;
      int size;
      int count;
      int modem;
      int frame;
      frame = frame_number - first_frame[channel];
      if (!permutation.exists(frame * MODEMS)) begin
        for (int m = 0; m < MODEMS; m++)
          permutation[frame * MODEMS + m] = m;
        for (int m = MODEMS - 1; m > 0; m--) begin
          int other;
          int swap;
          other = rng.range(0, m);
          swap = permutation[frame * MODEMS + m];
          permutation[frame * MODEMS + m] = permutation[frame * MODEMS + other];
          permutation[frame * MODEMS + other] = swap;
        end
      end
      code = rng.range(0, 2);
      count = 0;
      while (count < 32 && code < CODES) begin
        size = rng.range(1, 4);
        if (code + size > CODES)
          size = CODES - code;
        modem = permutation[frame * MODEMS + 32 * channel + count];
        if (invalid_percent > 0 && rng.chance(invalid_percent)) begin
          if (rng.chance(50) || count == 0)
            send_grant(modem, channel, frame_number, code + 1, code);
          else
            send_grant(modem, channel, frame_number, code - 1, code + size - 1);
        end
        send_grant(modem, channel, frame_number, code, code + size - 1);
        code = code + size + rng.range(0, 2);
        count++;
      end
    endtask

    // modem 7 moves from channel 0 to channel 5 in the parity it shares with channel 0's frame 0
    task automatic window_grants(int channel, int frame);
      if (channel == 0) begin
        if (frame % 2 == 0) begin
          send_grant((frame == 0) ? 7 : 17, 0, frame, 0, 39);
          send_grant(8, 0, frame, 40, 79);
          send_grant(9, 0, frame, 80, 127);
        end else begin
          send_grant(7, 0, frame, 0, 63);
          send_grant(9, 0, frame, 64, 127);
        end
      end else if (channel == 5) begin
        if (frame % 2 == 1) begin
          send_grant(40, 5, frame, 0, 127);
        end else if (frame != 30) begin
          send_grant(7, 5, frame, 10, 50);
          send_grant(41, 5, frame, 60, 100);
        end
      end else begin
        half_grants(channel, frame);
      end
    endtask

    function automatic int last_air_frame(int channel);
      return air_frame[channel] + (air_index[channel] + plan_intervals[channel] - 1) / plan_frame_len[channel];
    endfunction

    // The grants of F+2 go out once the first chip of F+1 has been taken, or with grant_early from the
    // start of F, where a single grant of each channel waits aside until F's list is released.
    function automatic bit grant_due(int channel, int frame);
      if (grant_early)
        return started_frame[channel] >= frame - 2;
      return started_frame[channel] > frame - 1
             || (started_frame[channel] == frame - 1 && chips_accepted[channel] > start_chip[channel]);
    endfunction

    task automatic grant_thread(int channel, int last_frame);
      int frame;
      while (!run_done) begin
        frame = grant_next[channel];
        if (frame > last_frame)
          break;
        while (!run_done && !(grant_enable && grant_due(channel, frame)))
          #(16.0 * mac_period);
        if (run_done)
          break;
        if (grant_next[channel] != frame)
          continue;
        grant_frame(channel, frame);
        grant_next[channel] = frame + 1;
      end
    endtask

    // a whole traffic phase: set-up, alignment, first grants, then producers and grant threads

    task automatic start_traffic();
      int last_frame [CHANNELS];
      int last_read;
      for (int p = 0; p < 4; p++)
        configure_partition(p);
      for (int c = 0; c < CHANNELS; c++) begin
        if (plan_configured[c]) begin
          chip_period[c] = (chip_period[c] < 20) ? 20 : chip_period[c];
          configure_channel(c);
          align_channel(c);
        end
      end
      for (int c = 0; c < CHANNELS; c++)
        if (plan_configured[c])
          check_pending_alignment(c);
      last_read = read_count - 1;
      for (int c = 0; c < CHANNELS; c++)
        first_frame[c] = air_frame[c];
      for (int c = 0; c < CHANNELS; c++) begin
        last_frame[c] = last_air_frame(c);
        if (plan_configured[c] && grant_mode != "none") begin
          grant_frame(c, air_frame[c]);
          if (last_frame[c] > air_frame[c] || !plan_active[c])
            grant_frame(c, air_frame[c] + 1);
          grant_next[c] = air_frame[c] + 2;
        end
      end
      // the alignment read-backs are answered in order, so the loads are in; the grants may still be on
      // the link, and each producer waits for those of its own frame
      if (last_read >= 0)
        while (!read_done[last_read])
          @(mac_edge);
      grant_threads_active = (grant_mode != "none");
      for (int c = 0; c < CHANNELS; c++) begin
        if (plan_active[c]) begin
          automatic int channel = c;
          automatic int frame = last_frame[c];
          producer_done[channel] = 0;
          fork
            produce(channel);
          join_none
          if (grant_mode != "none")
            fork
              grant_thread(channel, frame);
            join_none
        end
      end
    endtask

    task automatic wait_producers();
      bit busy;
      busy = 1;
      while (busy) begin
        wait_core(64);
        busy = 0;
        for (int c = 0; c < CHANNELS; c++)
          if (plan_active[c] && !producer_done[c])
            busy = 1;
      end
    endtask

    // waits for the last words, or for quiet where whole intervals may be missing
    task automatic drain(int quiet_cycles);
      realtime since;
      since = $realtime;
      while (1) begin
        wait_core(64);
        model.tick();
        if (model.outstanding_words() == 0)
          break;
        if ($realtime - ((last_word_time > since) ? last_word_time : since) > real'(quiet_cycles) * core_period)
          break;
      end
      wait_core(800);
      model.tick();
    endtask

    task automatic finish_traffic(int quiet_cycles);
      wait_producers();
      drain(quiet_cycles);
      model.finish();
    endtask

    // counters and alignment against the model once every outcome is known
    task automatic check_counters();
      bit [31:0] value;
      bit known;
      int id;
      for (int c = 0; c < CHANNELS; c++) begin
        if (!plan_configured[c] || c % counter_stride != 0)
          continue;
        if (check_drops && model.channels[c].drops_slack == 0)
          issue_read(channel_address(c, REG_DROPS), 1, $sformatf("DROPS of channel %0d", c), id);
        if (model.channels[c].skips_slack == 0)
          issue_read(channel_address(c, REG_SKIPS), 1, $sformatf("SKIPS of channel %0d", c), id);
        issue_read(channel_address(c, REG_INTERVALS), 1, $sformatf("INTERVALS of channel %0d", c), id);
        if (!skip_alignment_check) begin
          if (model.channels[c].aligned)
            issue_read_expect(channel_address(c, REG_ALIGN),
                              {2'b10, 7'd0, 7'(model.channels[c].hop), 8'(model.channels[c].frame), 2'd0, 6'(model.channels[c].index)},
                              32'hFFFFFFFF, $sformatf("ALIGN of channel %0d", c));
          else
            issue_read_expect(channel_address(c, REG_ALIGN), {1'b0, model.channels[c].load_pending, 30'd0}, 32'hC0000000,
                              $sformatf("ALIGN of channel %0d", c));
        end
      end
      issue_read(TOP_GRANTS, 1, "GRANTS", id);
      issue_read(TOP_GRANT_ERRORS, 1, "GRANT_ERRORS", id);
      issue_read(TOP_HOLD_TIMEOUTS, 1, "HOLD_TIMEOUTS", id);
      issue_read(TOP_BAD_PACKETS, 1, "BAD_PACKETS", id);
      issue_read(TOP_UNGRANTED, 1, "UNGRANTED", id);
      issue_read(TOP_SYMBOLS, 1, "SYMBOLS", id);
      wait_reads();
      for (int c = 0; c < CHANNELS; c++) begin
        if (!plan_configured[c] || c % counter_stride != 0 || !check_drops || model.channels[c].drops_slack == 0)
          continue;
        begin
          bit [31:0] data;
          bit answered;
          model.predict(channel_address(c, REG_DROPS), value, known);
          mac_read(channel_address(c, REG_DROPS), data, answered);
          if (!answered || data < value || data > value + model.channels[c].drops_slack)
            model.error($sformatf("DROPS of channel %0d is %0d, expected %0d, or up to %0d more", c, data, value,
                                  model.channels[c].drops_slack));
        end
      end
      for (int c = 0; c < CHANNELS; c++) begin
        if (!plan_configured[c] || c % counter_stride != 0 || model.channels[c].skips_slack == 0)
          continue;
        begin
          bit [31:0] data;
          bit answered;
          model.predict(channel_address(c, REG_SKIPS), value, known);
          mac_read(channel_address(c, REG_SKIPS), data, answered);
          if (!answered || data > value || data + model.channels[c].skips_slack < value)
            model.error($sformatf("SKIPS of channel %0d is %0d, expected %0d, or up to %0d less", c, data, value,
                                  model.channels[c].skips_slack));
        end
      end
    endtask

    // clears of one counter at a time in every partition, once the counters are still: a clear zeroes its own
    // counter and leaves the same counter of every other channel as it was
    task automatic check_counter_clears();
      int first_read [4];
      bit [31:0] previous;
      for (int part = 0; part < 4; part++) begin
        for (int r = REG_DROPS; r <= REG_INTERVALS; r++) begin
          for (int local_channel = 0; local_channel < 4; local_channel++)
            issue_read(channel_address(4 * part + local_channel, r), 0, "", first_read[local_channel]);
          wait_reads();
          for (int local_channel = 0; local_channel < 4; local_channel++)
            if (r == REG_INTERVALS && read_data[first_read[local_channel]] == 0)
              model.error($sformatf("INTERVALS of channel %0d is 0 before its clear", 4 * part + local_channel));
          for (int cleared = 0; cleared < 4; cleared++) begin
            mac_write(channel_address(4 * part + cleared, r), rng.next());
            for (int local_channel = 0; local_channel < 4; local_channel++) begin
              previous = read_data[first_read[local_channel]];
              issue_read_expect(channel_address(4 * part + local_channel, r), (local_channel <= cleared) ? 32'd0 : previous,
                                32'hFFFFFFFF, $sformatf("register %0d of channel %0d after clearing channel %0d", r,
                                                        4 * part + local_channel, 4 * part + cleared));
            end
          end
        end
        wait_reads();
      end
    endtask

    task automatic check_coefficients(int channel, int count);
      int id;
      for (int q = 0; q < count; q++)
        issue_read(coef_address(channel, q), 1, $sformatf("COEF %0d of channel %0d", q, channel), id);
      wait_reads();
    endtask

    task automatic check_taps(int channel);
      for (int k = 0; k < TAPS; k++)
        check_register(tap_address(channel, k), $sformatf("TAP %0d of channel %0d", k, channel));
    endtask

    // resets

    task automatic pulse_resets(bit core, bit fe, bit mac, real length);
      if (core) begin
        model.core_reset_asserted();
        rst_core_value = 1'b0;
      end
      if (fe) begin
        model.fe_reset_asserted($realtime);
        fe_reset_at = $realtime;
        rst_fe_value = 1'b0;
      end
      if (mac)
        rst_mac_value = 1'b0;
      -> pins_changed;
      if (mac)
        link_reset();
      if (core)
        link_core_reset();
      #(length);
      if (core) begin
        rst_core_value = 1'b1;
        core_release_at = $realtime;
      end
      if (fe) begin
        rst_fe_value = 1'b1;
        fe_release_at = $realtime;
      end
      if (mac)
        rst_mac_value = 1'b1;
      -> pins_changed;
    endtask

    // a time in the middle of a clk_mac cycle, away from every edge of that clock
    task automatic mid_mac_cycle();
      @(mac_edge);
      #(0.4 * mac_period);
    endtask

    task automatic hold_all(bit at_frame);
      for (int c = 0; c < CHANNELS; c++) begin
        if (plan_active[c]) begin
          if (at_frame)
            hold_at_frame[c] = 1;
          else
            hold_request[c] = 1;
        end
      end
    endtask

    task automatic wait_held();
      bit waiting;
      waiting = 1;
      while (waiting) begin
        wait_fe(4);
        waiting = 0;
        for (int c = 0; c < CHANNELS; c++)
          if (plan_active[c] && producer_running[c] && !held[c])
            waiting = 1;
      end
    endtask

    // the front end stops sending the rest of a cut interval; the chip on the port stays until it is taken,
    // and the numbering moves on as the air interface would, to the next interval or the next frame
    task automatic abandon_queued(bit to_frame);
      for (int c = 0; c < CHANNELS; c++) begin
        bit presented;
        if (!plan_active[c] || !producer_running[c])
          continue;
        presented = fe_busy[c / 4] && drive_fe_chan[c / 4] == 2'(c % 4) && chip_queue[c].size() > 0;
        while (chip_queue[c].size() > (presented ? 1 : 0))
          void'(chip_queue[c].pop_back());
        // a frame left for the next one counts as started, so that the grants two frames on it are due
        if (to_frame) begin
          while (air_index[c] != 0)
            advance_air(c);
          start_chip[c] = -1;
        end
      end
    endtask

    task automatic release_all();
      for (int c = 0; c < CHANNELS; c++) begin
        hold_request[c] = 0;
        hold_at_frame[c] = 0;
      end
    endtask

    // waits until every channel in the plan is between chip 40 and chip 90 of an interval
    task automatic wait_mid_interval();
      bit ready;
      ready = 0;
      while (!ready) begin
        @(fe_edge);
        ready = 1;
        for (int c = 0; c < CHANNELS; c++)
          if (plan_active[c] && producer_running[c]
              && !(model.channels[c].in_interval && model.channels[c].count >= 40 && model.channels[c].count <= 90))
            ready = 0;
      end
      #(0.3 * fe_period);
    endtask

    task automatic realign_held();
      for (int c = 0; c < CHANNELS; c++)
        if (plan_active[c] && producer_running[c])
          align_channel(c);
      for (int c = 0; c < CHANNELS; c++)
        if (plan_active[c] && producer_running[c])
          check_pending_alignment(c);
      wait_reads();
    endtask

    task automatic full_load_plan(int intervals, int frame_len);
      for (int c = 0; c < CHANNELS; c++) begin
        plan_active[c] = 1;
        plan_configured[c] = 1;
        plan_intervals[c] = intervals;
        plan_frame_len[c] = frame_len;
        chip_period[c] = 20;
        air_frame[c] = c * 3;
        air_index[c] = 0;
        air_hop[c] = rng.range(0, CODES - 1);
        plan_hop_step[c] = rng.range(0, CODES - 1);
        plan_start_ns[c] = real'(c % 4) * fe_period * 5.0;
      end
    endtask

    // runs

    task automatic test_workload();
      deadline = 1.0e6;
      full_load_plan(4, 2);
      // the reference code is physical code 0, whose chips are all +1, in the third interval of every channel
      for (int c = 0; c < CHANNELS; c++) begin
        plan_ctrl[c] = 3;
        plan_eq_amp[c] = 16 * plan_amp[c];
        plan_eq_step[c] = 30;
        plan_ref_code[c] = (CODES - (air_hop[c] + 2 * plan_hop_step[c]) % CODES) % CODES;
        plan_noise[c] = 16;
        if (c % 3 == 0) begin
          plan_echo_re[c] = 160;
          plan_echo_im[c] = -90;
        end
      end
      for (int p = 0; p < 4; p++) begin
        plan_trk_amp[p] = 2048 * 24;
        plan_trk_step[p] = 22;
      end
      grant_mode = "whole";
      grant_early = 1;
      figure_enable = 1;
      counter_stride = 5;
      start_traffic();
      for (int p = 0; p < 4; p++) begin
        automatic int part = p;
        fork
          init_writes(part);
        join_none
      end
      finish_traffic(4000);
      report_figure();
      check_counters();
      for (int c = 0; c < CHANNELS; c += 5)
        check_taps(c);
      check_coefficients(6, 16);
    endtask

    // TRK_INIT turned to a new multiple of 30 degrees and read back while the tracker works on the
    // partition's first intervals 0. A gap of three 64-cycle passes and 5 cycles moves each write 5 cycles
    // further into a pass, so that the writes meet every beat of a code.
    task automatic init_writes(int part);
      int id;
      int angle;
      bit started;
      started = 0;
      while (!started) begin
        wait_core(16);
        for (int c = 4 * part; c < 4 * part + 4; c++)
          foreach (model.channels[c].records[i])
            if (model.channels[c].records[i].index == 0 && model.channels[c].records[i].words_seen > 0)
              started = 1;
      end
      for (int i = 0; i < 11; i++) begin
        wait_core(197);
        angle = 1 + (2 + 5 * i) % 11;
        mac_write(partition_address(part, 'h0C1), {16'(ROTATION[angle][0]), 16'(ROTATION[angle][1])});
        issue_read(partition_address(part, 'h0C1), 1, "TRK_INIT", id);
      end
    endtask

    task automatic report_figure();
      longint largest;
      largest = 0;
      foreach (figure_first[key])
        if (figure_last[key] - figure_first[key] > largest)
          largest = figure_last[key] - figure_first[key];
      $display("FIGURE interval_cycles %0d", largest);
      if (largest == 0)
        model.error("no interval was timed");
      if (largest > 3200)
        model.error($sformatf("interval_cycles %0d is over 3200", largest));
    endtask

    task automatic send_bad_packets();
      // wrong types and lengths, with words after them that would parse as packets
      build_words.push_back(32'h00000000);
      queue_built(KIND_OTHER, 0);
      build_words.push_back(32'h72000000);
      build_words.push_back({4'h3, 4'h0, 8'h00, TOP_ID});
      build_words.push_back({4'h3, 4'h0, 8'h00, TOP_ID});
      queue_built(KIND_OTHER, 0);
      build_words.push_back({4'h1, 4'h2, 8'h05, 4'h1, 3'b000, 9'd300});
      build_words.push_back(32'h00007F00);
      build_words.push_back({4'h2, 4'h1, 8'h00, TOP_HOLD_TIMEOUT});
      queue_built(KIND_OTHER, 0);
      build_words.push_back({4'h3, 4'h1, 8'h00, TOP_ID});
      build_words.push_back({4'h3, 4'h0, 8'h00, TOP_ID});
      queue_built(KIND_OTHER, 0);
      build_words.push_back({4'h2, 4'h0, 8'h00, TOP_HOLD_TIMEOUT});
      queue_built(KIND_OTHER, 0);
      build_words.push_back(32'hFF000000);
      for (int i = 0; i < 15; i++)
        build_words.push_back({4'h2, 4'h1, 8'h00, TOP_HOLD_TIMEOUT});
      queue_built(KIND_OTHER, 0);
      model.bad_packets += 6;
    endtask

    task automatic test_small_grants();
      deadline = 1.5e6;
      full_load_plan(4, 2);
      counter_stride = 5;
      for (int c = 0; c < CHANNELS; c++)
        air_frame[c] = 6 * c;
      grant_mode = "small";
      grant_early = 0;
      invalid_percent = 4;
      // a cut interval of channel 14 that must free its slot, which the fourth interval after it takes
      plan_intervals[14] = 6;
      plan_short[14][1] = 60;
      send_bad_packets();
      check_register(TOP_BAD_PACKETS, "BAD_PACKETS after the bad headers");
      check_register(TOP_HOLD_TIMEOUT, "HOLD_TIMEOUT after the bad headers");
      start_traffic();
      finish_traffic(4000);
      check_counters();
    endtask

    // channels offset in phase at mixed chip rates, one idle; a skipped last interval of a frame releases
    // its list, and a channel that stops is released by the hold time-out
    task automatic test_phases();
      int periods [5];
      int frame;
      deadline = 1.5e6;
      periods[0] = 20;
      periods[1] = 23;
      periods[2] = 27;
      periods[3] = 31;
      periods[4] = 40;
      for (int c = 0; c < CHANNELS; c++) begin
        plan_active[c] = 1;
        plan_configured[c] = 1;
        chip_period[c] = periods[(c * 3 + seed) % 5];
        plan_intervals[c] = (chip_period[c] <= 23) ? 4 : ((chip_period[c] <= 31) ? 3 : 2);
        plan_frame_len[c] = 2 + 2 * (c % 2);
        air_frame[c] = 100 + c;
        air_index[c] = 0;
        air_hop[c] = rng.range(0, CODES - 1);
        plan_hop_step[c] = rng.range(0, CODES - 1);
        plan_start_ns[c] = real'(rng.range(0, 2400)) * core_period;
      end
      // three channels start in the middle of a frame, on coefficients written beforehand, one of them at
      // interval 7 of a frame of 10
      air_index[3] = 1;
      air_index[8] = 1;
      air_index[1] = 7;
      plan_frame_len[1] = 10;
      for (int q = 0; q < CODES; q++) begin
        mac_write(coef_address(3, q), {16'(rng.range(8000, 20000)), 16'(rng.range(-6000, 6000))});
        mac_write(coef_address(8, q), {16'(rng.range(8000, 20000)), 16'(rng.range(-6000, 6000))});
        mac_write(coef_address(1, q), {16'(rng.range(8000, 20000)), 16'(rng.range(-6000, 6000))});
      end
      // one channel stays idle, aligned and enabled
      plan_active[6] = 0;
      plan_intervals[0] = 4;
      plan_short[0][1] = 100;
      plan_intervals[5] = 4;
      plan_stop_at[5] = 2;
      plan_stop_chip[5] = 50;
      // a running channel must never look quiet, so the time-out exceeds an interval at 40 clk_fe cycles a chip (6,400 core cycles)
      mac_write(TOP_HOLD_TIMEOUT, 32'd8000);
      grant_mode = "half";
      grant_early = 0;
      start_traffic();

      while (!producer_done[5])
        wait_core(32);
      frame = air_frame[5] - ((air_index[5] == 0) ? 1 : 0);
      // the list of channel 5 for this frame stays in use, so the grant for two frames on waits for the time-out
      model.release_list(5, frame % 256);
      model.hold_timeouts++;
      grant_frame(5, frame + 2);
      mac_write(channel_address(5, REG_CTRL), 32'h0);
      check_register(channel_address(5, REG_CTRL), "CTRL of channel 5 behind the waiting grant");
      wait_core(2 * 8000 + 400);
      check_register(TOP_HOLD_TIMEOUTS, "HOLD_TIMEOUTS after the time-out of the stopped channel");
      finish_traffic(2500);
      check_counters();
    endtask

    task automatic test_equalizer();
      real first_power;
      real late_power;
      int adapting;
      deadline = 2.0e6;
      full_load_plan(8, 2);
      // every channel steps the hop offset by one from 8c, so that the run passes all 128 offsets
      for (int c = 0; c < CHANNELS; c++) begin
        air_hop[c] = 8 * c;
        plan_hop_step[c] = 1;
        air_frame[c] = (c < 8) ? 250 + c % 3 : 120 + c;
      end
      for (int c = 0; c < CHANNELS; c++) begin
        plan_noise[c] = 8;
        if (c < 8) begin
          plan_echo_re[c] = 300 - 20 * c;
          plan_echo_im[c] = 150 - 40 * c;
          // the reference and the code above it stay clear of physical codes 0 and 127 over the hop sweep
          plan_ref_code[c] = 10 + 3 * c;
          plan_eq_step[c] = 16;
          // codes two to eight above the reference are silent, so that only the echo of the next code drives the taps
          plan_quiet_from[c] = plan_ref_code[c] + 2;
          plan_quiet_count[c] = 7;
          if (c < 4) begin
            plan_ctrl[c] = 7;
            plan_pilot_code[c] = plan_ref_code[c];
            plan_pilot_re[c] = 24;
            plan_pilot_im[c] = -24;
            plan_pilot_register[c] = {16'(16 * 24), 16'(-16 * 24)};
          end else begin
            plan_ctrl[c] = 3;
            plan_eq_amp[c] = 16 * plan_amp[c];
          end
        end
      end
      grant_mode = "quarters";
      start_traffic();
      finish_traffic(4000);
      check_counters();
      for (int c = 0; c < 8; c++)
        check_taps(c);
      // the reference error power must fall by a factor of three: the mean of the first three intervals against
      // the median of the last five, which passes over a single interval whose error is not yet reduced
      for (int c = 0; c < 8; c++) begin
        real late [$];
        adapting = model.channels[c].error_power.size();
        if (adapting < 8) begin
          model.error($sformatf("channel %0d adapted in only %0d intervals", c, adapting));
          continue;
        end
        first_power = 0.0;
        for (int i = 0; i < 3; i++)
          first_power += model.channels[c].error_power[i] / 3.0;
        for (int i = adapting - 5; i < adapting; i++)
          late.push_back(model.channels[c].error_power[i]);
        late.sort();
        late_power = late[2];
        $display("channel %0d reference error power %0.3e over the first three intervals, median %0.3e over the last five",
                 c, first_power, late_power);
        if (!(late_power < first_power / 3.0))
          model.error($sformatf("reference error power of channel %0d fell only from %0.3e to %0.3e", c, first_power, late_power));
      end
    endtask

    // grants of F+2 sent at the start of F+1 while F drains under back-pressure, a modem moved between
    // channels, and reads of settled registers that share the tracker's port
    task automatic test_grant_window();
      int id;
      deadline = 1.5e6;
      full_load_plan(5, 2);
      counter_stride = 5;
      air_frame[0] = 0;
      air_frame[5] = 30;
      plan_active[15] = 0;
      grant_mode = "window";
      grant_early = 0;
      dm_ready_percent = 55;
      dm_burst_percent = 10;
      dm_burst_length = 200;
      mac_out_percent = 40;
      mac_gap_percent = 30;
      for (int q = 0; q < CODES; q++)
        mac_write(coef_address(15, q), {16'(rng.range(-20000, 20000)), 16'(rng.range(-20000, 20000))});
      start_traffic();
      while (!producer_done[1]) begin
        issue_read(coef_address(15, rng.range(0, CODES - 1)), 1, "COEF of the idle channel", id);
        issue_read(channel_address(rng.range(0, 14), REG_FRAME_LEN), 1, "FRAME_LEN", id);
        issue_read(tap_address(rng.range(0, 15), rng.range(0, 7)), 1, "TAP", id);
        wait_reads();
        wait_core(rng.range(200, 800));
      end
      finish_traffic(2500);
      mac_out_percent = 100;
      mac_gap_percent = 0;
      check_counters();
      check_coefficients(15, 32);
      check_coefficients(3, 32);
    endtask

    // link packets cut by each reset

    task automatic wait_presenting(int tag, int word);
      bit found;
      found = 0;
      while (!found) begin
        @(mac_edge);
        #(0.3 * mac_period);
        if (word < 0)
          found = packet_finished[tag];
        else
          found = (drive_mac_in_valid === 1'b1 && tx_tag.size() > 0 && tx_tag[0] == tag && packet_sent_words[tag] == word);
      end
    endtask

    task automatic cut_write(int kind, int word, bit [15:0] address, bit [31:0] reset_value);
      bit [31:0] old_value;
      bit [31:0] new_value;
      bit [31:0] data;
      bit answered;
      int tag;
      old_value = 32'(rng.range(1, 1000)) * 8;
      new_value = old_value + 4;
      if (address == TOP_HOLD_TIMEOUT) begin
        old_value = old_value & 32'h00FFFFFF;
        new_value = new_value & 32'h00FFFFFF;
      end else begin
        old_value = old_value & 32'h3F;
        new_value = (old_value + 1) & 32'h3F;
      end
      mac_write(address, old_value);
      expect_read(address, old_value, 32'hFFFFFFFF, "register before the cut");
      mac_write(address, new_value);
      tag = packet_count - 1;
      wait_presenting(tag, (word >= 2) ? -1 : word);
      if (kind == 0) begin
        drop_partial_packet(1);
        pulse_resets(0, 0, 1, 200.0);
      end else if (kind == 1) begin
        pulse_resets(1, 0, 0, 200.0);
      end else begin
        pulse_resets(0, 1, 0, 200.0);
      end
      // the next packet is presented from the first clk_mac cycle after the release
      mac_read(address, data, answered);
      if (!answered) begin
        model.error($sformatf("read after a cut write (reset %0d word %0d) got no read-back", kind, word));
      end else if (kind == 0) begin
        if (word < 2 && data != old_value)
          model.error($sformatf("write cut by rst_mac_n in word %0d took effect: %h, expected %h", word, data, old_value));
        if (word >= 2 && data != old_value && data != new_value)
          model.error($sformatf("register after a write in flight at rst_mac_n is %h, expected %h or %h", data, old_value, new_value));
        model.write(address, data);
      end else if (kind == 1) begin
        if (data != reset_value)
          model.error($sformatf("register after a write cut by rst_core_n in word %0d is %h, expected its reset value %h",
                                word, data, reset_value));
        model.write(address, data);
      end else begin
        if (data != new_value)
          model.error($sformatf("write across rst_fe_n in word %0d gave %h, expected %h", word, data, new_value));
      end
    endtask

    task automatic cut_readback(int kind, int word, bit [15:0] address);
      int id;
      int start;
      bit [31:0] data;
      bit [31:0] value;
      bit answered;
      bit known;
      start = rx_words_total;
      rx_limit = start + word;
      issue_read(address, 1, "read-back cut by a reset", id);
      while (!(rx_hold_valid && rx_words_total == start + word && rx_stage == word))
        @(mac_edge);
      #(0.3 * mac_period);
      if (kind == 0)
        pulse_resets(0, 0, 1, 200.0);
      else if (kind == 1)
        pulse_resets(1, 0, 0, 200.0);
      else
        pulse_resets(0, 1, 0, 200.0);
      rx_limit = -1;
      if (address == TOP_ID)
        address = partition_address(rng.range(0, 3), 'h0C0);
      else
        address = TOP_ID;
      model.predict(address, value, known);
      mac_read(address, data, answered);
      if (!answered)
        model.error($sformatf("read after a cut read-back (reset %0d word %0d) got no read-back", kind, word));
      else if (data != value)
        model.error($sformatf("read after a cut read-back (reset %0d word %0d) gave %h, expected %h", kind, word, data, value));
      if (kind == 2 && (!read_done[id] || read_lost[id]))
        model.error("a read-back was lost across rst_fe_n");
      if (kind == 0 && !read_lost[id])
        model.error("a read-back continued across rst_mac_n");
      if (kind == 1 && !read_done[id])
        model.error($sformatf("a read-back cut by rst_core_n in word %0d was not completed", word));
    endtask

    task automatic register_test();
      bit [31:0] value;
      int part;
      int id;
      part = rng.range(0, 3);
      check_register(TOP_ID, "ID");
      mac_write(TOP_ID, 32'h12345678);
      check_register(TOP_ID, "ID after a write");
      value = rng.next();
      mac_write(TOP_HOLD_TIMEOUT, value);
      check_register(TOP_HOLD_TIMEOUT, "HOLD_TIMEOUT");
      mac_write(TOP_HOLD_TIMEOUT, HOLD_TIMEOUT_RESET);
      for (int r = 'h010; r <= 'h015; r++) begin
        mac_write({4'h4, 12'(r)}, 32'hFFFFFFFF);
        check_register({4'h4, 12'(r)}, "top counter");
      end
      mac_write(16'h4002, 32'hFFFFFFFF);
      check_register(16'h4002, "unused top address");
      check_register(16'h4016, "unused top address");
      check_register(16'h4FFF, "unused top address");
      check_register(16'h5000, "unused target");
      check_register(16'h9123, "unused target");
      check_register(16'hF001, "unused target");
      for (int c = 4 * part; c < 4 * part + 4; c++) begin
        for (int r = 0; r < 16; r++) begin
          if (r == REG_ALIGN)
            continue;
          mac_write(channel_address(c, r), rng.next());
          check_register(channel_address(c, r), $sformatf("register %0d of channel %0d", r, c));
        end
        mac_write(channel_address(c, REG_ALIGN), rng.next());
        check_pending_alignment(c);
        for (int k = 0; k < TAPS; k++) begin
          mac_write(tap_address(c, k), rng.next());
          check_register(tap_address(c, k), "TAP");
        end
        value = rng.next();
        mac_write(coef_address(c, rng.range(0, CODES - 1)), value);
      end

      // every channel of every partition: a write changes only its own register, and a read changes none
      for (int c = 0; c < CHANNELS; c++) begin
        for (int r = 0; r < REG_ALIGN; r++)
          mac_write(channel_address(c, r), rng.next());
        for (int k = 0; k < TAPS; k++)
          mac_write(tap_address(c, k), rng.next());
        for (int pass = 0; pass < 2; pass++) begin
          for (int r = 0; r < REG_ALIGN; r++)
            issue_read(channel_address(c, r), 1, $sformatf("register %0d of channel %0d, read %0d", r, c, pass), id);
          for (int k = 0; k < TAPS; k++)
            issue_read(tap_address(c, k), 1, $sformatf("TAP %0d of channel %0d, read %0d", k, c, pass), id);
        end
      end
      wait_reads();
      for (int r = 'h0C0; r <= 'h0C3; r++) begin
        mac_write(partition_address(part, r), rng.next());
        check_register(partition_address(part, r), "tracker setting");
      end
      for (int q = 0; q < 4; q++) begin
        mac_write(coef_address(4 * part + q, 3 * q + 1), rng.next());
        check_register(coef_address(4 * part + q, 3 * q + 1), "COEF");
      end
      check_register(partition_address(part, 'h040), "unused partition address");
      check_register(partition_address(part, 'h0A0), "unused partition address");
      check_register(partition_address(part, 'h0C4), "unused partition address");
      check_register(partition_address(part, 'h7FF), "unused partition address");
      mac_write(partition_address(part, 'hA00), 32'hFFFFFFFF);
      check_register(partition_address(part, 'hA00), "unused partition address");
      check_register(partition_address(part, 'hFFF), "unused partition address");
    endtask

    task automatic test_mac_cuts();
      int errors;
      deadline = 1.0e6;
      register_test();
      send_bad_packets();
      check_register(TOP_BAD_PACKETS, "BAD_PACKETS");
      for (int kind = 0; kind < 3; kind++) begin
        for (int word = 0; word < 3; word++) begin
          cut_write(kind, word, TOP_HOLD_TIMEOUT, HOLD_TIMEOUT_RESET);
          cut_write(kind, word, channel_address(rng.range(0, 15), REG_EQ_STEP), 32'd24);
        end
        for (int word = 0; word < 3; word++) begin
          cut_readback(kind, word, TOP_ID);
          cut_readback(kind, word, partition_address(rng.range(0, 3), 'h0C3));
        end
      end
      // reset between packets, with the next packet waiting from the first cycle
      for (int kind = 0; kind < 3; kind++) begin
        int id;
        mid_mac_cycle();
        pulse_resets(kind == 1, kind == 2, kind == 0, 200.0);
        issue_read(TOP_ID, 1, "ID after a reset", id);
        wait_reads();
      end
      check_counters();
      case_verdict("mac_cuts", 0);

      errors = model.errors;
      link_frame();
      case_verdict("link_frame", errors);
    endtask

    // lost intervals

    // a stall that loses slots, short intervals each followed by one that must be despread, and a
    // front-end reset in the middle of an interval. A cut interval's slot is taken over only while every
    // spare entry of its channel is empty, so each short interval comes once its channel's spare markers
    // have left
    task automatic test_overrun();
      int id;
      int errors;
      deadline = 2.5e6;
      full_load_plan(9, 4);
      // the last channel of each group counts frames above 127, where a marker with the reset fields of a
      // spare entry (frame 0) would be a later frame and release the channel's lists too early
      for (int c = 3; c < CHANNELS; c += 4)
        air_frame[c] = 200 + c;
      // the first channel of each group starts last, so that after the stall the other channels release
      // each slot number before it
      for (int c = 0; c < CHANNELS; c++)
        plan_start_ns[c] = real'((c + 3) % 4) * fe_period * 5.0;

      // interval 3 is cut in the stall, so interval 4 takes over its slot and interval 5 finds none, and both
      // markers wait in the spare entries at once. The cut interval ends a frame of 4 and the refused one a
      // frame of 3, so the grants two frames later wait for that marker or for a word of the next frame
      for (int c = 0; c < CHANNELS; c++) begin
        plan_short[c][3] = 100;
        if ((c % 4 + c / 4) % 2 == 1) begin
          plan_frame_len[c] = 3;
          plan_intervals[c] = 10;
        end
      end
      grant_mode = "narrow";
      grant_early = 1;
      plan_short[9][6] = 1;
      plan_short[2][6] = 70;
      plan_short[13][6] = 1;

      // Channel 2 cuts interval 8 after 39 chips so that the fe_first of interval 9 takes over its slot in the
      // cycle where the read side takes the older spare marker, with both spare entries busy. The gap and the
      // later phase of channel 0, which would otherwise hold the equalizer in that cycle, were found by
      // simulation and hold only for this seed.
      plan_first_gap[0][7] = 28;
      plan_intervals[2] = 10;
      plan_short[2][8] = 39;
      plan_first_gap[2][9] = 32;
      // holds in this run last up to about 22,000 cycles, so a list that no marker releases shows as a time-out
      mac_write(TOP_HOLD_TIMEOUT, 32'd50000);
      start_traffic();

      while (pushed[0] < 1)
        wait_core(32);
      model.overrun_from = $realtime;
      dm_force_low = 1;
      wait_core(5 * 3200);
      dm_force_low = 0;
      model.overrun_to = $realtime + 2.0 * 3200.0 * core_period;
      while (pushed[0] < 9)
        wait_core(32);
      issue_read(TOP_HOLD_TIMEOUTS, 1, "HOLD_TIMEOUTS once the spare markers have left", id);
      wait_mid_interval();
      pulse_resets(0, 1, 0, 200.0);
      finish_traffic(2500);
      skip_alignment_check = 1;
      check_counters();
      check_coefficients(1, 64);
      check_coefficients(14, 32);
      check_counter_clears();
      case_verdict("overrun", 0);

      errors = model.errors;
      next_case();
      lone_refusal();
      case_verdict("lone_refusal", errors);
    endtask

    // Once the channel has stopped, a grant two frames on finds its list released by the frame's last marker or
    // an abandon marker, or by a word of a later frame, and is written at once. Otherwise it waits aside for
    // the time-out of a quiet channel, which comes within twice HOLD_TIMEOUT. On a release the read of GRANTS
    // behind the grant must come back within GRANT_PROMPT_CYCLES and show it.
    task automatic probe_frame_end(int channel, int frame);
      bit [31:0] grants_before;
      bit [31:0] grants_after;
      bit [31:0] timeouts_before;
      bit [31:0] timeouts_after;
      bit answered [4];
      bit released;
      int expected;
      longint sent;
      released = model.list_released(channel, frame);
      expected = released ? 0 : 1;
      model.hold_timeouts += expected;
      mac_read(TOP_GRANTS, grants_before, answered[0]);
      mac_read(TOP_HOLD_TIMEOUTS, timeouts_before, answered[1]);
      send_grant(channel, channel, frame + 2, 0, CODES - 1);
      sent = core_cycle;
      wait_core(100);
      mac_read(TOP_GRANTS, grants_after, answered[2]);
      if (released && (!answered[2] || grants_after - grants_before != 1 || core_cycle - sent > GRANT_PROMPT_CYCLES))
        model.error($sformatf("the grant of channel %0d frame %0d was not written at once (GRANTS rose by %0d, read back %0d core cycles after the grant), although %s released frame %0d's list",
                              channel, frame + 2, grants_after - grants_before, core_cycle - sent,
                              model.frame_marker.exists(channel * 256 + frame % 256) ? "its last marker" : "a later frame", frame));
      wait_core(2 * int'(model.hold_timeout) + 400 - int'(core_cycle - sent));
      mac_read(TOP_HOLD_TIMEOUTS, timeouts_after, answered[3]);
      if (!answered[1] || !answered[3] || timeouts_after - timeouts_before != expected)
        model.error($sformatf("HOLD_TIMEOUTS rose by %0d behind the grant of channel %0d frame %0d, expected %0d, since frame %0d %s",
                              timeouts_after - timeouts_before, channel, frame + 2, expected, frame,
                              released ? "released its list" : "gives no marker and no later frame"));
    endtask

    // The last chip of channel 1's first interval comes late, so that the equalizer holds no chip of the channel
    // before it. Two one-chip intervals and the fe_first of a third then follow it one clk_fe cycle apart, while
    // that interval's update keeps the first of them waiting, so the third fe_first finds two intervals in the
    // equalizer. The dropped interval ends frame 4.
    // Channel 5 is alone in partition 1, so its chips wait for nothing but its own. Its second interval runs on
    // for three chips past the 128th, which wait behind the update, and the next fe_first finds the queue full
    // while an ALIGN load written during that interval is pending. The load makes the dropped interval the last
    // and only one of frame 21.
    // Channel 10 is alone in partition 2. Its second interval starts one clk_fe cycle after the 128th chip of the
    // first, and its chips 1 to 3 come 1, 4 and 1 cycles apart, so chip 3 finds the fe_first and chips 1 and 2
    // queued behind the update and is dropped, with every later chip of the interval.
    task automatic test_drops();
      bit [31:0] realigned;
      deadline = 1.0e6;
      for (int c = 0; c < 4; c++) begin
        plan_active[c] = 1;
        plan_configured[c] = 1;
        plan_intervals[c] = 4;
        plan_frame_len[c] = 6;
        air_frame[c] = 3 * c + 1;
        air_hop[c] = rng.range(0, CODES - 1);
        plan_hop_step[c] = rng.range(0, CODES - 1);
        plan_start_ns[c] = real'(c) * fe_period * 5.0;
        plan_ctrl[c] = 3;
        plan_eq_amp[c] = 16 * plan_amp[c];
        plan_eq_step[c] = 30;
        plan_noise[c] = 16;
      end

      // an echo and a second tap on channel 1, so that the outputs after the drop show which chips the delay line holds
      plan_echo_re[1] = 160;
      plan_echo_im[1] = -90;
      plan_taps[1][1] = 32'h0C00F400;
      plan_intervals[1] = 6;
      plan_frame_len[1] = 4;
      plan_last_gap[1][0] = 60;
      plan_short[1][1] = 1;
      plan_short[1][2] = 1;
      for (int ordinal = 1; ordinal <= 3; ordinal++)
        plan_first_gap[1][ordinal] = 1;

      // channel 5
      plan_active[5] = 1;
      plan_configured[5] = 1;
      plan_intervals[5] = 5;
      plan_frame_len[5] = 2;
      air_frame[5] = 20;
      air_hop[5] = rng.range(0, CODES - 1);
      plan_hop_step[5] = rng.range(1, CODES - 1);
      plan_start_ns[5] = fe_period * 7.0;
      plan_ctrl[5] = 3;
      plan_eq_amp[5] = 16 * plan_amp[5];
      plan_eq_step[5] = 30;
      plan_noise[5] = 16;
      plan_echo_re[5] = -120;
      plan_echo_im[5] = 70;
      plan_taps[5][1] = 32'hF4000A00;
      plan_short[5][1] = CODES + 3;
      plan_chip_gap[5][256 + CODES] = 1;
      plan_chip_gap[5][256 + CODES + 1] = 1;
      plan_chip_gap[5][256 + CODES + 2] = 5;
      plan_first_gap[5][2] = 1;
      // the first chip of the dropped interval comes late, so that its drop cannot fall in the cycle in which the
      // writer drops the last chip past the 128th, where the two would count as one
      plan_chip_gap[5][512 + 1] = 40;

      // channel 10
      plan_active[10] = 1;
      plan_configured[10] = 1;
      plan_intervals[10] = 4;
      plan_frame_len[10] = 2;
      air_frame[10] = 40;
      air_hop[10] = rng.range(0, CODES - 1);
      plan_hop_step[10] = rng.range(1, CODES - 1);
      plan_start_ns[10] = fe_period * 9.0;
      plan_ctrl[10] = 3;
      plan_eq_amp[10] = 16 * plan_amp[10];
      plan_eq_step[10] = 30;
      plan_noise[10] = 16;
      plan_echo_re[10] = 140;
      plan_echo_im[10] = 60;
      plan_taps[10][1] = 32'h0A00F600;
      plan_taps[10][3] = 32'hFA000600;
      plan_first_gap[10][1] = 1;
      plan_chip_gap[10][256 + 1] = 1;
      plan_chip_gap[10][256 + 2] = 4;
      plan_chip_gap[10][256 + 3] = 1;

      // The grant of channel 5 frame 22 waits about 900 cycles for the marker that ends frame 20, and no other grant
      // of this run waits, so a frame-ending marker that never comes shows as a time-out.
      mac_write(TOP_HOLD_TIMEOUT, 32'd3000);
      grant_mode = "whole";
      grant_early = 0;
      start_traffic();

      // realign channel 5 while its second interval is on the air: a new hop offset, and one interval index skipped
      while (pushed[5] < 2 || chips_accepted[5] < CODES + 4)
        wait_core(16);
      air_hop[5] = (air_hop[5] + 37) % CODES;
      air_index[5]++;
      realigned = align_value(5);
      align_channel(5);
      issue_read_expect(channel_address(5, REG_ALIGN), 32'hC0000000, 32'hC0000000, "ALIGN of channel 5 with its realignment pending");
      wait_reads();
      if (pushed[5] > 2)
        model.error("the realignment of channel 5 was read back after its next interval had been sent");

      // the dropped fe_first has taken the load
      while (model.channels[5].input_drops == 0)
        wait_core(16);
      issue_read_expect(channel_address(5, REG_ALIGN), {2'b10, 7'd0, realigned[30:24], realigned[15:0]}, 32'hFFFFFFFF,
                        "ALIGN of channel 5 after its dropped fe_first");
      wait_reads();
      if (!model.channels[5].discarding)
        model.error("ALIGN of channel 5 was read back after the fe_first that follows the dropped one");

      finish_traffic(4000);
      if (model.channels[1].input_drops != CODES)
        model.error($sformatf("the model dropped %0d chips of channel 1 at the equalizer input, where the sequence aims at %0d",
                              model.channels[1].input_drops, CODES));
      if (model.channels[5].input_drops != CODES || model.channels[5].late_drops != 3)
        model.error($sformatf("the model dropped %0d chips of channel 5 at the equalizer input and %0d past the 128th, where the sequence aims at %0d and 3",
                              model.channels[5].input_drops, model.channels[5].late_drops, CODES));
      if (model.channels[10].input_drops != CODES - 3)
        model.error($sformatf("the model dropped %0d chips of channel 10 at the equalizer input, where the sequence aims at %0d",
                              model.channels[10].input_drops, CODES - 3));
      if (model.frame_marker.exists(256 + 4) || model.frame_marker.exists(5 * 256 + 21))
        model.error("the model gives a marker to frame 4 of channel 1 or frame 21 of channel 5, which end on a dropped interval");
      check_register(TOP_HOLD_TIMEOUTS, "HOLD_TIMEOUTS once the traffic has ended");

      // frame 4 of channel 1 and frame 21 of channel 5 end on a dropped interval, frame 40 of channel 10 on the one
      // that lost a chip, and the others on a despread interval
      mac_write(TOP_HOLD_TIMEOUT, 32'd200);
      probe_frame_end(1, 4);
      probe_frame_end(5, 21);
      probe_frame_end(5, 22);
      probe_frame_end(10, 40);
      probe_frame_end(10, 41);
      check_counters();
      for (int c = 0; c < 4; c++)
        check_taps(c);
      check_taps(5);
      check_taps(10);
    endtask

    task automatic stop_grants();
      grant_enable = 0;
      wait_mac(4);
      wait_reads();
      while (tx_word.size() > 0)
        @(mac_edge);
      wait_mac(40);
    endtask

    task automatic test_resets();
      int id;
      deadline = 2.5e6;
      full_load_plan(7, 2);
      grant_mode = "quarters";
      grant_early = 0;
      // holds in this run last at most about 2,500 cycles, so a list that no marker releases shows as a time-out
      mac_write(TOP_HOLD_TIMEOUT, 32'd6000);
      start_traffic();

      // the link alone, with a read outstanding
      while (pushed[0] < 1)
        wait_core(32);
      stop_grants();
      issue_read(TOP_HOLD_TIMEOUT, 0, "read lost to rst_mac_n", id);
      while (packet_sent_words[packet_count - 1] == 0)
        @(mac_edge);
      #(0.5 * mac_period);
      pulse_resets(0, 0, 1, 200.0);
      issue_read(TOP_ID, 1, "ID in the first cycle after rst_mac_n", id);
      wait_reads();
      grant_enable = 1;

      // the front end alone, just after the fe_first of interval 2, then aligned again to the next frame.
      // The partitions abandon the frame that the reset cut with a last marker, which releases its list, so
      // the scheduler moves every channel on to the next frame
      while (pushed[0] < 3)
        wait_core(32);
      while (!(model.channels[0].in_interval && model.channels[0].count == 1))
        @(fe_edge);
      #(0.2 * fe_period);
      for (int c = 0; c < CHANNELS; c++)
        if (model.channels[c].in_interval && model.channels[c].count < 10)
          model.channels[c].skips_slack++;
      hold_all(0);
      pulse_resets(0, 1, 0, 200.0);
      abandon_queued(1);
      wait_held();
      realign_held();
      release_all();

      // every frame that the reset cut gave its last marker, so no list waited for the time-out
      while (pushed[0] < 5)
        wait_core(32);
      check_register(TOP_HOLD_TIMEOUTS, "HOLD_TIMEOUTS after the front-end reset");

      // the core alone, in the middle of interval 4, then everything sent again from the next frame
      stop_grants();
      wait_mid_interval();
      hold_all(1);
      pulse_resets(1, 0, 0, 200.0);
      abandon_queued(1);
      reconfigure_after_core_reset();
      finish_traffic(2500);
      check_counters();
    endtask

    // after rst_core_n every setting, grant and alignment is sent again, the first packet in the first cycle
    task automatic reconfigure_after_core_reset();
      for (int p = 0; p < 4; p++)
        configure_partition(p);
      for (int c = 0; c < CHANNELS; c++)
        if (plan_configured[c])
          configure_channel(c);
      wait_held();
      for (int c = 0; c < CHANNELS; c++) begin
        if (plan_active[c] && producer_running[c]) begin
          grant_frame(c, air_frame[c]);
          grant_frame(c, air_frame[c] + 1);
          grant_next[c] = air_frame[c] + 2;
        end
      end
      realign_held();
      grant_enable = 1;
      release_all();
    endtask

    task automatic random_configuration();
      int channel;
      for (int i = 0; i < 60; i++) begin
        channel = rng.range(0, 15);
        case (rng.range(0, 9))
          0: mac_write(channel_address(channel, REG_CTRL), 32'(rng.range(0, 7)));
          1: mac_write(channel_address(channel, REG_FRAME_LEN), 32'(2 * rng.range(1, 3)));
          2: mac_write(channel_address(channel, REG_HOP_STEP), rng.next());
          3: mac_write(channel_address(channel, REG_ALIGN), rng.next());
          4: mac_write(tap_address(channel, rng.range(0, 7)), {16'(rng.range(-3000, 3000)), 16'(rng.range(-3000, 3000))});
          5: mac_write(channel_address(channel, REG_EQ_STEP), 32'(rng.range(10, 30)));
          6: send_grant(rng.range(0, MODEMS - 1), channel, rng.range(0, 3), rng.range(0, 60), rng.range(40, 127));
          7: begin
            int id;
            issue_read(channel_address(channel, rng.range(0, 10)), 0, "", id);
          end
          8: mac_write(partition_address(channel / 4, 'h0C0 + rng.range(0, 3)), rng.next());
          default: mac_write(channel_address(channel, REG_CTRL), 32'h3);
        endcase
      end
    endtask

    task automatic new_phase();
      plan_defaults();
      for (int c = 0; c < CHANNELS; c++) begin
        producer_done[c] = 0;
        pushed[c] = 0;
        last_accept[c] = -1000;
      end
    endtask

    task automatic check_reset_values();
      int id;
      check_register(TOP_ID, "ID after reset");
      for (int r = 'h001; r <= 'h015; r++)
        if (r == 1 || r >= 'h010)
          issue_read({4'h4, 12'(r)}, 1, "top register after reset", id);
      for (int c = 0; c < CHANNELS; c++) begin
        for (int r = 0; r < 11; r++)
          issue_read(channel_address(c, r), 1, $sformatf("register %0d of channel %0d after reset", r, c), id);
        issue_read_expect(channel_address(c, REG_ALIGN), 32'h0, 32'hFFFFFFFF, "ALIGN after reset");
        if (c % 5 == 0)
          for (int k = 0; k < TAPS; k++)
            issue_read(tap_address(c, k), 1, "TAP after reset", id);
      end
      for (int p = 0; p < 4; p++)
        for (int r = 'h0C0; r <= 'h0C3; r++)
          issue_read(partition_address(p, r), 1, "tracker setting after reset", id);
      wait_reads();
    endtask

    task automatic test_reset_all();
      int id;
      int words_before;
      bit [31:0] data;
      bit answered;
      deadline = 1.5e6;

      // a random state: settings, grants, reads and chips, none of them judged
      model.tracking = 0;
      for (int c = 0; c < CHANNELS; c++) begin
        plan_active[c] = rng.chance(70);
        plan_configured[c] = 0;
        plan_random_chips[c] = 1;
        plan_intervals[c] = 3;
        chip_period[c] = 20 + rng.range(0, 10);
        plan_start_ns[c] = real'(rng.range(0, 2000));
      end
      grant_mode = "none";
      dm_ready_percent = 60;
      mac_out_percent = 60;
      mac_gap_percent = 20;
      random_configuration();
      for (int c = 0; c < CHANNELS; c++) begin
        if (plan_active[c]) begin
          automatic int channel = c;
          fork
            produce(channel);
          join_none
        end
      end
      wait_core(rng.range(2000, 4000));
      random_configuration();
      wait_core(rng.range(100, 2000));
      #(real'(rng.range(0, 100)) * 0.1);
      pulse_resets(1, 1, 1, 200.0);
      tx_word.delete();
      tx_tag.delete();
      tx_last.delete();
      tx_presenting = 0;
      run_done = 1;
      wait_fe(2);
      for (int c = 0; c < CHANNELS; c++)
        chip_queue[c].delete();
      wait_fe(30);
      run_done = 0;
      model.tracking = 1;
      dm_ready_percent = 100;
      mac_out_percent = 100;
      mac_gap_percent = 0;
      wait_core(100);
      check_reset_values();
      words_before = model.words_received;

      // all three resets at each cycle of a read crossing the link both ways, and of a chip
      for (int offset = 0; offset < 24; offset++) begin
        mid_mac_cycle();
        issue_read(partition_address(offset % 4, 'h0C0), 0, "read cut by the resets", id);
        chip_queue[4 * (offset % 4)].push_back({8'd0, 1'b1, 24'h123456});
        while (packet_sent_words[packet_count - 1] == 0)
          @(mac_edge);
        wait_core(offset);
        #(0.25 * core_period);
        pulse_resets(1, 1, 1, 200.0);
        while (chip_queue[4 * (offset % 4)].size() > 0)
          @(fe_edge);
        issue_read(TOP_ID, 1, "ID in the first cycle after the resets", id);
        issue_read(partition_address(3 - offset % 4, 'h0C0), 1, "TRK_STEP after the resets", id);
        if (offset % 8 == 0)
          issue_read(TOP_BAD_PACKETS, 1, "BAD_PACKETS after the resets", id);
        wait_reads();
      end
      if (model.words_received != words_before)
        model.error($sformatf("%0d symbol words came out with no channel aligned", model.words_received - words_before));

      // rst_core_n alone while the demodulator holds every partition's results a few codes before the end
      // of an interval, by a different number of codes in each partition, and no interval may count after it
      new_phase();
      for (int p = 0; p < 4; p++) begin
        plan_active[4 * p + 2] = 1;
        plan_configured[4 * p + 2] = 1;
        plan_intervals[4 * p + 2] = 1;
        air_frame[4 * p + 2] = 60;
        send_grant(200 + p, 4 * p + 2, 60, (p == 2) ? 121 : 123, CODES - 1);
      end
      grant_mode = "none";
      dm_force_low = 1;
      start_traffic();
      wait_producers();
      wait_core(1500);
      pulse_resets(1, 0, 0, 200.0);
      dm_force_low = 0;
      wait_core(200);
      for (int p = 0; p < 4; p++)
        check_register(channel_address(4 * p + 2, REG_INTERVALS), "INTERVALS after rst_core_n with results held");

      // and a clean phase behind it
      new_phase();
      for (int c = 1; c < CHANNELS; c += 4) begin
        plan_active[c] = 1;
        plan_configured[c] = 1;
        plan_intervals[c] = 1;
        air_frame[c] = 40;
        air_hop[c] = rng.range(0, CODES - 1);
        chip_period[c] = 20;
      end
      grant_mode = "quarters";
      start_traffic();
      finish_traffic(4000);
      check_counters();
    endtask

    // link framing across rst_core_n alone

    // waits for every read and packet on the link, at most the given number of clk_mac cycles
    task automatic wait_reads_within(int cycles, output bit settled);
      int left;
      left = cycles;
      while ((reads_outstanding.size() > 0 || rx_stage != 0 || tx_word.size() > 0) && left > 0) begin
        @(mac_edge);
        left--;
      end
      settled = (left > 0);
    endtask

    // the scheduler starts afresh from rst_mac_n when the link is lost
    task automatic resynchronize_link(string what);
      bit settled;
      model.error($sformatf("BENCH: %s, so the block lost a packet or is out of frame", what));
      pulse_resets(0, 0, 1, 200.0);
      wait_reads_within(400, settled);
    endtask

    // rst_core_n falls 2.5 ns before the clk_mac edge at which a word of a write is offered, and the scheduler
    // counts that word as sent from mac_in_ready sampled 3 ns before the edge
    task automatic link_cut(int word, real length);
      int tag;
      int id;
      bit settled;
      mac_write(TOP_HOLD_TIMEOUT, 32'h30004001);
      tag = packet_count - 1;
      // a second write's header, whose length is 1, waits on mac_in while the link is in reset
      mac_write(TOP_HOLD_TIMEOUT, 32'h00006000 + 32'(word));
      issue_read(TOP_ID, 1, $sformatf("ID after rst_core_n cut a write in word %0d", word), id);
      do
        @(mac_edge);
      while (!(drive_mac_in_valid === 1'b1 && tx_tag.size() > 0 && tx_tag[0] == tag && packet_sent_words[tag] == word));
      #(mac_period - 2.5);
      pulse_resets(1, 0, 0, length);
      if (packet_sent_words[tag] <= word)
        model.error($sformatf("BENCH: the scheduler saw mac_in_ready low 3 ns before the edge at word %0d of the cut write", word));
      wait_reads_within(400, settled);
      if (read_in_core_reset[id]) begin
        // taken before the link's clk_mac side entered reset, so lost with the packet that the reset cut
      end else if (!settled || !read_done[id] || read_lost[id]) begin
        resynchronize_link($sformatf("the read of ID sent after rst_core_n cut word %0d of a write got no read-back", word));
        return;
      end else if (read_data[id] != ID_VALUE)
        model.error($sformatf("BENCH: the read of ID after rst_core_n cut word %0d of a write gave %h", word, read_data[id]));

      // later packets stay in frame: two writes and reads of both kinds behind them
      for (int k = 0; k < 2; k++) begin
        mac_write(TOP_HOLD_TIMEOUT, 32'h00012340 + 32'(16 * word + k));
        issue_read(TOP_HOLD_TIMEOUT, 1, "HOLD_TIMEOUT after the cut", id);
        issue_read(TOP_ID, 1, "ID after the cut", id);
      end
      wait_reads_within(400, settled);
      if (!settled || !read_done[id] || read_lost[id])
        resynchronize_link($sformatf("the packets after rst_core_n cut word %0d of a write got no read-back", word));
    endtask

    task automatic link_frame();
      deadline += 2.0e5;
      wait_reads();
      mac_sample_lead = 3.0;
      wait_mac(4);
      check_register(TOP_ID, "ID before the cuts");
      link_cut(0, 230.0);
      link_cut(1, 280.0);
      // cuts of other lengths end the link's reset on the other parity of the cycles in which the
      // scheduler keeps offering the next write's header
      link_cut(0, 250.0);
      link_cut(1, 270.0);
      check_counters();
      mac_sample_lead = 0.0;
    endtask

    // Channel 2 runs alone at full rate while dm_ready stays low, so the reassembler fills and stalls partition 0
    // as intervals 0 to 7 arrive. Intervals 0 to 3 take the four slots and the rest are refused. The demodulator
    // then takes words up to the first of interval 1, after which interval 0's marker has left and freed its
    // slot, and holds again. Interval 8 takes that slot and interval 9, the last of frame 4, finds none. The
    // channel stops there, so nothing but interval 9's skipped marker releases frame 4's list before the time-out.
    task automatic lone_refusal();
      int channel;
      int first_record;
      channel = 2;
      deadline += 1.5e6;
      plan_active[channel] = 1;
      plan_configured[channel] = 1;
      plan_intervals[channel] = 10;
      plan_frame_len[channel] = 2;
      air_frame[channel] = 0;
      air_hop[channel] = rng.range(0, CODES - 1);
      plan_hop_step[channel] = rng.range(1, CODES - 1);
      grant_mode = "none";
      send_grant(20, channel, 0, 0, CODES - 1);
      send_grant(21, channel, 1, 0, 63);

      model.overrun_from = $realtime;
      model.overrun_to = -1.0;
      first_record = model.channels[channel].records.size();
      dm_force_low = 1;
      start_traffic();
      while (pushed[channel] < 8)
        wait_core(32);
      hold_request[channel] = 1;
      wait_held();
      wait_core(400);

      dm_stop_channel = channel;
      dm_stop_ordinal = first_record + 1;
      dm_force_low = 0;
      while (!dm_force_low)
        wait_core(16);
      dm_stop_channel = -1;

      send_grant(22, channel, 4, 0, CODES - 1);
      hold_request[channel] = 0;
      wait_producers();
      wait_core(400);
      dm_force_low = 0;
      finish_traffic(4000);

      // intervals 0 to 3 and 8 are despread, and interval 9 shows no word
      for (int ordinal = 0; ordinal < 10; ordinal++) begin
        bit present;
        present = model.channels[channel].records[first_record + ordinal].present;
        if ((ordinal < 4 || ordinal == 8) && !present || ordinal == 9 && present)
          model.error($sformatf("BENCH: interval %0d of channel %0d was %s, expected %s", ordinal, channel,
                                present ? "despread" : "refused", present ? "refused" : "despread"));
      end

      mac_write(TOP_HOLD_TIMEOUT, 32'd2000);
      probe_frame_end(channel, 4);
      check_counters();
    endtask

    // grant holds and list releases

    // Frame 10 lasts 134,400 core cycles. The grant of frame 12 goes out after frame 10's first chip and waits
    // aside, so the read behind it is answered at once and the list of frame 10 lasts to its end.
    task automatic long_frame();
      int id;
      longint sent;
      deadline += 3.0e6;
      plan_active[0] = 1;
      plan_configured[0] = 1;
      plan_intervals[0] = 42;
      plan_frame_len[0] = 42;
      air_frame[0] = 10;
      air_hop[0] = rng.range(0, CODES - 1);
      plan_hop_step[0] = rng.range(1, CODES - 1);
      grant_mode = "none";
      send_grant(30, 0, 10, 0, CODES - 1);
      send_grant(31, 0, 11, 0, CODES - 1);
      check_register(TOP_HOLD_TIMEOUT, "HOLD_TIMEOUT at its reset value");
      start_traffic();
      while (chips_accepted[0] == 0)
        wait_core(4);
      send_grant(32, 0, 12, 0, CODES - 1);
      issue_read_expect(TOP_HOLD_TIMEOUTS, 32'd0, 32'hFFFFFFFF, "HOLD_TIMEOUTS behind the grant of frame 12");
      id = read_count - 1;
      sent = core_cycle;
      while (!read_done[id])
        wait_core(16);
      $display("FIGURE hold_read_cycles %0d", core_cycle - sent);
      if (core_cycle - sent > 2000)
        model.error($sformatf("BENCH: the read behind the grant of frame 12 was answered %0d core cycles after it was sent, so the grant held the link",
                              core_cycle - sent));
      finish_traffic(4000);
      check_counters();
    endtask

    // Channel 0 (FRAME_LEN 6) and channel 6 (FRAME_LEN 2) each send one grant two frames on at the start of a
    // frame. Channel 6's grant must not wait for the end of channel 0's frame.
    task automatic held_other();
      int other;
      longint accepted_at;
      longint first_chip_at;
      other = 6;
      deadline += 1.0e6;
      for (int k = 0; k < 2; k++) begin
        int c;
        c = (k == 0) ? 0 : other;
        plan_active[c] = 1;
        plan_configured[c] = 1;
        plan_intervals[c] = 6;
        air_hop[c] = rng.range(0, CODES - 1);
        plan_hop_step[c] = rng.range(1, CODES - 1);
      end
      plan_frame_len[0] = 6;
      plan_frame_len[other] = 2;
      air_frame[0] = 20;
      air_frame[other] = 40;
      plan_start_ns[other] = 1300.0 * core_period;
      mac_write(TOP_HOLD_TIMEOUT, 32'hFFFFFF);
      grant_mode = "none";
      send_grant(50, 0, 20, 0, CODES - 1);
      send_grant(60, other, 40, 0, 63);
      send_grant(61, other, 40, 64, CODES - 1);
      send_grant(60, other, 41, 0, CODES - 1);
      start_traffic();
      while (chips_accepted[0] == 0)
        wait_core(4);
      send_grant(50, 0, 22, 0, CODES - 1);
      while (chips_accepted[other] == 0)
        wait_core(4);
      send_grant(62, other, 42, 0, CODES - 1);
      while (!grants_in(other, 42))
        wait_core(4);
      accepted_at = core_cycle;
      while (pushed[other] < 5 || chips_accepted[other] <= 4 * CODES)
        wait_core(4);
      first_chip_at = core_cycle;
      $display("FIGURE grant_lead_cycles %0d", first_chip_at - accepted_at);
      finish_traffic(4000);
      check_counters();
    endtask

    // rst_fe_n cuts interval 0 of frame 30, and the channel is aligned again to frame 32 with the grants of 32
    // and 33 in before its first chip
    task automatic cut_frames();
      int channel;
      channel = 1;
      deadline += 4.0e6;
      plan_active[channel] = 1;
      plan_configured[channel] = 1;
      plan_intervals[channel] = 5;
      plan_frame_len[channel] = 2;
      air_frame[channel] = 30;
      air_hop[channel] = rng.range(0, CODES - 1);
      plan_hop_step[channel] = rng.range(1, CODES - 1);
      grant_mode = "none";
      send_grant(70, channel, 30, 0, CODES - 1);
      send_grant(71, channel, 31, 0, CODES - 1);
      start_traffic();
      while (!(model.channels[channel].in_interval && model.channels[channel].count >= 40))
        wait_core(4);
      hold_all(0);
      pulse_resets(0, 1, 0, 250.0);
      abandon_queued(0);
      wait_held();
      air_frame[channel] = 32;
      air_index[channel] = 0;
      realign_held();
      send_grant(70, channel, 32, 0, CODES - 1);
      send_grant(72, channel, 33, 0, 95);
      while (!grants_in(channel, 33))
        wait_core(4);
      release_all();
      finish_traffic(4000);
      check_register(TOP_HOLD_TIMEOUTS, "HOLD_TIMEOUTS after the cut frames");
      check_counters();
    endtask

    // Modem 100 stands in channel 4's list of frame 50, which ends. Channel 4 then runs frame 66 with another
    // modem, and modem 100 is granted on channel 9 for frame 70, of the same parity and frame bits 3:1, about
    // 2,000 core cycles before that frame's first chip. Channel 4's list does not hold the modem.
    task automatic slot_alias();
      int first;
      int second;
      first = 4;
      second = 9;
      deadline += 1.0e6;
      for (int k = 0; k < 2; k++) begin
        int c;
        c = (k == 0) ? first : second;
        plan_active[c] = 1;
        plan_configured[c] = 1;
        plan_frame_len[c] = 2;
        air_hop[c] = rng.range(0, CODES - 1);
        plan_hop_step[c] = rng.range(1, CODES - 1);
      end
      plan_intervals[first] = 4;
      plan_intervals[second] = 2;
      air_frame[first] = 50;
      air_frame[second] = 70;
      mac_write(TOP_HOLD_TIMEOUT, 32'hFFFFFF);
      grant_mode = "none";
      send_grant(100, first, 50, 0, CODES - 1);
      hold_request[second] = 1;
      start_traffic();

      // frame 50 ends and its list is released, then the channel is aligned to frame 66
      while (pushed[first] < 2)
        wait_core(32);
      hold_request[first] = 1;
      while (model.outstanding_words() > 0 || !held[first])
        wait_core(32);
      wait_core(200);
      air_frame[first] = 66;
      air_index[first] = 0;
      send_grant(200, first, 66, 0, CODES - 1);
      align_channel(first);
      issue_read_expect(channel_address(first, REG_ALIGN), 32'hC0000000, 32'hC0000000,
                        $sformatf("ALIGN of channel %0d with its new load pending", first));
      wait_reads();
      hold_request[first] = 0;

      // the grant on the second channel once frame 66 runs
      while (!(model.channels[first].in_interval && model.channels[first].interval_frame == 66))
        wait_core(8);
      send_grant(100, second, 70, 0, 63);
      send_grant(201, second, 70, 64, CODES - 1);
      while (!grants_in(second, 70))
        wait_core(4);
      wait_core(1990);
      hold_request[second] = 0;
      finish_traffic(4000);
      check_counters();
    endtask


    // the four cases of grant holds, each from rst_core_n
    // The four channels of partition 0 run three intervals of frame 40, of four, with the demodulator holding
    // the results back, so that two of them wait in the partition's queue at once, and stop. A front-end reset
    // then finds each frame open with no interval being written. In the first part every result has left by
    // then, so the partition ends each frame with a marker of its own; in the second the results are still
    // held, so the bit goes on the marker of interval 2, still queued. The channels stay silent, so only those
    // markers can release the lists of frame 40 before the quiet-channel time-out: each grant of frame 42 must
    // be written at once.
    task automatic abandon_silent();
      mac_write(TOP_HOLD_TIMEOUT, 32'd4000);
      for (int part = 0; part < 2; part++) begin
        if (part == 1)
          next_case();
        deadline += 1.5e6;
        grant_mode = "none";
        for (int channel = 0; channel < 4; channel++) begin
          plan_active[channel] = 1;
          plan_configured[channel] = 1;
          plan_intervals[channel] = 3;
          plan_frame_len[channel] = 4;
          air_frame[channel] = 40;
          air_index[channel] = 0;
          air_hop[channel] = rng.range(0, CODES - 1);
          plan_hop_step[channel] = rng.range(1, CODES - 1);
          send_grant(60 + channel, channel, 40, 0, CODES - 1);
        end
        dm_force_low = 1;
        start_traffic();
        wait_producers();
        wait_core(3000);
        if (part == 0) begin
          dm_force_low = 0;
          while (model.outstanding_words() > 0)
            wait_core(32);
          wait_core(400);
        end
        pulse_resets(0, 1, 0, 250.0);
        wait_core(200);
        dm_force_low = 0;
        while (model.outstanding_words() > 0)
          wait_core(32);
        wait_core(400);
        for (int channel = 0; channel < 4; channel++)
          probe_frame_end(channel, 40);
        finish_traffic(2000);
        for (int channel = 0; channel < 4; channel++) begin
          plan_active[channel] = 0;
          plan_configured[channel] = 0;
        end
      end
    endtask

    // returns at the clk_fe edge that takes the given chip of the channel, counted from 1 since the case began
    task automatic wait_chip(int channel, int chip);
      while (chips_accepted[channel] < chip - 8)
        wait_fe(100);
      while (chips_accepted[channel] < chip)
        @(fe_edge);
    endtask

    // The four channels of partition 0 end frame 10 within four clk_fe cycles, channel 3 last, and channel 5 of
    // partition 1 begins frame 22 about 195 core cycles after channel 3 begins frame 11. At that first chip the
    // scheduler sends channel 3's two grants of frame 12, channel 5's grant of frame 22 and a read, while the
    // demodulator holds every word back for 3,694 cycles, so that frame 10's results leave late. Channel 3's
    // first grant stands aside until then, and its second must not keep the other two packets in the parser.
    task automatic second_aside();
      int channel;
      int other;
      int id;
      longint start;
      longint accepted_at;
      longint other_first_at;
      longint answered_at;
      channel = 3;
      other = 5;
      deadline += 6.0e5;
      grant_mode = "none";
      for (int c = 0; c < 4; c++) begin
        plan_active[c] = 1;
        plan_configured[c] = 1;
        plan_intervals[c] = (c == channel) ? 6 : 4;
        plan_frame_len[c] = 2;
        air_frame[c] = 10;
        air_hop[c] = rng.range(0, CODES - 1);
        plan_hop_step[c] = rng.range(1, CODES - 1);
        // channel 5 starts at once, so its frame 22 begins 156 clk_fe cycles (195 core cycles) after frame 11 here
        plan_start_ns[c] = real'(4961 + c) * fe_period;
        send_grant(80 + 2 * c, c, 10, 0, CODES - 1);
        send_grant(81 + 2 * c, c, 11, 0, CODES - 1);
      end
      plan_active[other] = 1;
      plan_configured[other] = 1;
      plan_intervals[other] = 6;
      plan_frame_len[other] = 2;
      air_frame[other] = 20;
      air_hop[other] = rng.range(0, CODES - 1);
      plan_hop_step[other] = rng.range(1, CODES - 1);
      send_grant(90, other, 20, 0, CODES - 1);
      send_grant(91, other, 21, 0, CODES - 1);
      mac_write(TOP_HOLD_TIMEOUT, 32'hFFFFFF);
      start_traffic();

      // cycle 0 is channel 3's first chip of frame 11
      wait_chip(channel, 2 * CODES + 1);
      start = core_cycle;
      dm_force_low = 1;
      send_grant(88, channel, 12, 0, 63);
      send_grant(89, channel, 12, 64, CODES - 1);
      send_grant(92, other, 22, 0, CODES - 1);
      issue_read_expect(TOP_HOLD_TIMEOUTS, 32'd0, 32'hFFFFFFFF, "HOLD_TIMEOUTS behind the grant of channel 5 frame 22");
      id = read_count - 1;
      accepted_at = -1;
      other_first_at = -1;
      answered_at = -1;
      while ((core_cycle - start < 3694 || !read_done[id]) && core_cycle - start < 20000) begin
        wait_core(2);
        if (core_cycle - start >= 3694)
          dm_force_low = 0;
        if (accepted_at < 0 && grants_in(other, 22))
          accepted_at = core_cycle - start;
        if (other_first_at < 0 && chips_accepted[other] > 4 * CODES)
          other_first_at = core_cycle - start;
        if (answered_at < 0 && read_done[id])
          answered_at = core_cycle - start;
      end
      dm_force_low = 0;
      $display("FIGURE aside_grant_cycles %0d", accepted_at);
      $display("FIGURE aside_frame_cycles %0d", other_first_at);
      $display("FIGURE aside_read_cycles %0d", answered_at);
      if (accepted_at < 0 || other_first_at < 100 || other_first_at > 300 || accepted_at >= other_first_at)
        model.error($sformatf("BENCH: channel %0d's grant of frame 22 was accepted at cycle %0d and its frame began at cycle %0d, where the case needs about 16 and 195",
                              other, accepted_at, other_first_at));
      if (answered_at < 0 || answered_at > GRANT_PROMPT_CYCLES)
        model.error($sformatf("BENCH: the read behind channel %0d's grant of frame 22 was answered at cycle %0d, so channel %0d's second grant of frame 12 held the link",
                              other, answered_at, channel));
      finish_traffic(4000);
      check_counters();
    endtask

    // channel 1 of partition 0 at full rate in frames of two intervals, disabled in the first
    task automatic start_then_disable(int frame, int modem, bit grant_next);
      int channel;
      channel = 1;
      plan_active[channel] = 1;
      plan_configured[channel] = 1;
      plan_intervals[channel] = 6;
      plan_frame_len[channel] = 2;
      air_frame[channel] = frame;
      air_hop[channel] = rng.range(0, CODES - 1);
      plan_hop_step[channel] = rng.range(1, CODES - 1);
      grant_mode = "none";
      send_grant(modem, channel, frame, 0, CODES - 1);
      if (grant_next)
        send_grant(modem + 1, channel, frame + 1, 0, CODES - 1);
      check_register(TOP_HOLD_TIMEOUT, "HOLD_TIMEOUT at its reset value");
      start_traffic();

      // the first interval is cut
      wait_chip(channel, 1);
      wait_core(1200);
      mac_write(channel_address(channel, REG_CTRL), 32'h0);
    endtask

    // Channel 1 is disabled in interval 0 of frame 30 and enabled again 3,400 cycles into frame 31, with no new
    // alignment, so frame 30 ends on no last marker. The grants of frame 32 follow the enabling write and are
    // accepted about 2,900 cycles before that frame's first chip, so they must be written in time.
    task automatic disabled_frame();
      int channel;
      longint accepted_at;
      longint lead;
      bit [31:0] grants_before;
      bit [31:0] grants_after;
      bit answered [2];
      channel = 1;
      deadline += 4.0e5;
      start_then_disable(30, 110, 1);

      wait_chip(channel, 2 * CODES + 1);
      wait_core(3400);
      mac_write(channel_address(channel, REG_CTRL), 32'h1);
      issue_read_expect(channel_address(channel, REG_CTRL), 32'h1, 32'hFFFFFFFF, "CTRL of channel 1 enabled again");
      mac_read(TOP_GRANTS, grants_before, answered[0]);
      send_grant(112, channel, 32, 0, 63);
      send_grant(113, channel, 32, 64, CODES - 1);
      while (!grants_in(channel, 32))
        wait_core(4);
      accepted_at = core_cycle;

      // frame 30 can no longer end once its last interval has passed the disabled channel, so its
      // list is free and the grants are written at once, long before a word of frame 32 could
      // release it
      wait_core(200);
      mac_read(TOP_GRANTS, grants_after, answered[1]);
      if (!answered[0] || !answered[1] || grants_after - grants_before != 2)
        model.error($sformatf("BENCH: GRANTS rose by %0d within 200 core cycles of the grants of frame 32, where the list of frame 30 should be free",
                              grants_after - grants_before));
      wait_chip(channel, 4 * CODES + 1);
      lead = core_cycle - accepted_at;
      $display("FIGURE disabled_grant_lead_cycles %0d", lead);
      if (lead < 2200 || lead > 3100)
        model.error($sformatf("BENCH: the grants of frame 32 were accepted %0d core cycles before its first chip, where the case needs 2,200 to 3,100",
                              lead));
      finish_traffic(4000);
      check_counters();
    endtask

    // As disabled_frame, but the grants of frame 42 go out at the first chip of frame 41, with the write that
    // enables the channel again right behind them and a read behind that. The write must take effect within
    // frame 41, and the read must come back at once.
    task automatic enable_behind();
      int channel;
      int id;
      longint start;
      longint answered_at;
      channel = 1;
      deadline += 4.0e5;
      // frame 41 is left without a grant, since its last interval is despread on a tracker
      // state that no interval 0 has set since rst_core_n
      start_then_disable(40, 120, 0);

      wait_chip(channel, 2 * CODES + 1);
      start = core_cycle;
      send_grant(122, channel, 42, 0, 63);
      send_grant(123, channel, 42, 64, CODES - 1);
      mac_write(channel_address(channel, REG_CTRL), 32'h1);
      issue_read_expect(channel_address(channel, REG_CTRL), 32'h1, 32'hFFFFFFFF, "CTRL of channel 1 behind the grants of frame 42");
      id = read_count - 1;
      while (!read_done[id] && chips_accepted[channel] <= 4 * CODES)
        wait_core(4);
      answered_at = read_done[id] ? core_cycle - start : -1;
      $display("FIGURE enable_read_cycles %0d", answered_at);
      if (!read_done[id])
        model.error("BENCH: the write that enables channel 1 behind the grants of frame 42 had no read-back by frame 42's first chip, so it did not take effect in frame 41");
      else if (answered_at > GRANT_PROMPT_CYCLES)
        model.error($sformatf("BENCH: the read behind the enabling write was answered %0d core cycles after frame 41 began, so the second grant of frame 42 held the link",
                              answered_at));
      finish_traffic(4000);

      // a held link would keep every read of the counters
      if (read_done[id])
        check_counters();
      else
        $display("enable_behind: the counters are not read, because the link still holds the read of CTRL");
    endtask

    // Channels 0 and 1 of partition 0 and channel 6 of partition 1 stay silent for more than two periods of
    // HOLD_TIMEOUT after their first grants, then channels 0 and 1 begin frames 10 and 20 together. Channel 0's
    // grant of frame 12 waits for the list of frame 10, and modem 44's grant on channel 6 for frame 30 waits while
    // channel 1's list of frame 20 holds it. The chips of the two running frames must keep both lists from timing
    // out, so each grant is written only once its list is released.
    task automatic quiet_start();
      int first;
      int second;
      int third;
      int id;
      longint set_up;
      longint start;
      longint silence;
      longint sent [2];
      longint written [2];
      bit [31:0] grants;
      bit answered;
      first = 0;
      second = 1;
      third = 6;
      deadline += 6.0e5;
      set_up = core_cycle;
      grant_mode = "none";
      for (int k = 0; k < 3; k++) begin
        int c;
        c = (k == 0) ? first : (k == 1) ? second : third;
        plan_active[c] = 1;
        plan_configured[c] = 1;
        plan_frame_len[c] = 2;
        air_hop[c] = rng.range(0, CODES - 1);
        plan_hop_step[c] = rng.range(1, CODES - 1);
      end
      plan_intervals[first] = 6;
      plan_intervals[second] = 2;
      plan_intervals[third] = 4;
      air_frame[first] = 10;
      air_frame[second] = 20;
      air_frame[third] = 29;

      // 8,000 cycles stays above the 3,200-cycle interval at full rate and lets the 20,000 silent cycles
      // before the first chip span more than two periods, where the reset value would need 262,144
      mac_write(TOP_HOLD_TIMEOUT, 32'd8000);
      plan_start_ns[first] = 20000.0 * core_period;
      plan_start_ns[second] = 20000.0 * core_period;
      plan_start_ns[third] = 22500.0 * core_period;
      send_grant(40, first, 10, 0, CODES - 1);
      send_grant(41, first, 11, 0, CODES - 1);
      send_grant(43, second, 20, 0, 63);
      send_grant(44, second, 20, 64, CODES - 1);
      send_grant(45, third, 29, 0, CODES - 1);
      start_traffic();

      // cycle 0 is channel 0's first chip of frame 10
      wait_chip(first, 1);
      start = core_cycle;
      silence = start - set_up;
      wait_core(100);
      send_grant(42, first, 12, 0, CODES - 1);
      sent[0] = core_cycle - start;
      wait_chip(third, 1);
      wait_core(100);
      send_grant(44, third, 30, 0, CODES - 1);
      sent[1] = core_cycle - start;
      issue_read_expect(TOP_HOLD_TIMEOUTS, 32'd0, 32'hFFFFFFFF, "HOLD_TIMEOUTS behind the grant of channel 6 frame 30");
      id = read_count - 1;
      issue_read_expect(TOP_GRANTS, 32'd5, 32'hFFFFFFFF, "GRANTS while the lists of frames 10 and 20 are in use");
      wait_reads();
      $display("FIGURE quiet_start_silence_cycles %0d", silence);
      $display("FIGURE quiet_start_aside_sent_cycles %0d", sent[0]);
      $display("FIGURE quiet_start_moved_sent_cycles %0d", sent[1]);
      $display("FIGURE quiet_start_timeouts %0d", read_data[id]);
      if (silence <= 2 * 8000)
        model.error($sformatf("BENCH: the channels were silent for %0d core cycles, not more than two periods of HOLD_TIMEOUT",
                              silence));

      // GRANTS until both waiting grants are in, which must be before frame 30's first interval is complete
      written[0] = -1;
      written[1] = -1;
      while (written[1] < 0 && chips_accepted[third] < 3 * CODES) begin
        mac_read(TOP_GRANTS, grants, answered);
        if (answered && grants > 5 && (chips_accepted[first] < 2 * CODES || chips_accepted[second] < 2 * CODES))
          model.error($sformatf("BENCH: GRANTS read %0d at cycle %0d, before the last chips of frames 10 and 20, so a waiting grant was written while its list was in use",
                                grants, core_cycle - start));
        if (answered && grants >= 6 && written[0] < 0)
          written[0] = core_cycle - start;
        if (answered && grants >= 7)
          written[1] = core_cycle - start;
        wait_core(200);
      end
      $display("FIGURE quiet_start_first_written_cycles %0d", written[0]);
      $display("FIGURE quiet_start_both_written_cycles %0d", written[1]);
      if (written[1] < 0)
        model.error("BENCH: the grants of channel 0 frame 12 and channel 6 frame 30 were not both written before frame 30's first interval was complete");
      finish_traffic(4000);
      check_counters();
    endtask

    task automatic test_holds();
      int errors;
      errors = model.errors;
      long_frame();
      case_verdict("long_frame", errors);

      next_case();
      errors = model.errors;
      held_other();
      case_verdict("held_other", errors);

      next_case();
      errors = model.errors;
      cut_frames();
      case_verdict("cut_frames", errors);

      next_case();
      errors = model.errors;
      slot_alias();
      case_verdict("slot_alias", errors);

      next_case();
      errors = model.errors;
      abandon_silent();
      case_verdict("abandon_silent", errors);

      next_case();
      errors = model.errors;
      second_aside();
      case_verdict("second_aside", errors);

      next_case();
      errors = model.errors;
      disabled_frame();
      case_verdict("disabled_frame", errors);

      next_case();
      errors = model.errors;
      enable_behind();
      case_verdict("enable_behind", errors);

      next_case();
      errors = model.errors;
      quiet_start();
      case_verdict("quiet_start", errors);
    endtask

  endclass

endpackage
