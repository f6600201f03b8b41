`timescale 1ns/1ps

module tb_eq_precision;
  import dsb_model_pkg::*;

  localparam int WINDOW = 8;

  function automatic longint drop_bits(longint value, int bits, bit nearest);
    if (bits <= 0)
      return value;
    if (nearest)
      return (value + (longint'(1) <<< (bits - 1))) >>> bits;
    return value >>> bits;
  endfunction

  // equalizer at chosen widths
  class eq_arith;
    string name;
    int r_drop;
    bit r_nearest;
    bit r_at_end;
    int z_drop;
    bit z_nearest;
    int product_drop;
    int filter_drop;

    longint tap_re[TAPS];
    longint tap_im[TAPS];
    longint line_re[TAPS];
    longint line_im[TAPS];
    longint corr_re[TAPS];
    longint corr_im[TAPS];
    longint sum_re;
    longint sum_im;
    longint exact_re;
    longint exact_im;
    longint out_re[CODES];
    longint out_im[CODES];
    longint last_e_re;
    longint last_e_im;
    real error_power[$];

    function new(string name_value);
      name = name_value;
      r_drop = 0;
      r_nearest = 1;
      r_at_end = 0;
      z_drop = 0;
      z_nearest = 1;
      product_drop = 0;
      filter_drop = 0;
      for (int k = 0; k < TAPS; k++) begin
        tap_re[k] = 0;
        tap_im[k] = 0;
        line_re[k] = 0;
        line_im[k] = 0;
      end
      tap_re[0] = 16384;
    endfunction

    function int r_width();
      return r_at_end ? 20 : 20 - r_drop;
    endfunction

    function int e_width();
      return 25 - z_drop;
    endfunction

    function int product_width();
      return (20 - r_drop) + (25 - z_drop) + 1 - product_drop;
    endfunction

    function int filter_width();
      return 32 - filter_drop;
    endfunction

    function void chip(int n, int code, longint x_re, longint x_im);
      longint acc_re;
      longint acc_im;
      longint y_re;
      longint y_im;
      for (int k = TAPS - 1; k > 0; k--) begin
        line_re[k] = line_re[k - 1];
        line_im[k] = line_im[k - 1];
      end
      line_re[0] = x_re;
      line_im[0] = x_im;

      // filter
      acc_re = 0;
      acc_im = 0;
      for (int k = 0; k < TAPS; k++) begin
        acc_re += drop_bits(tap_re[k] * line_re[k], filter_drop, 0) - drop_bits(tap_im[k] * line_im[k], filter_drop, 0);
        acc_im += drop_bits(tap_re[k] * line_im[k], filter_drop, 0) + drop_bits(tap_im[k] * line_re[k], filter_drop, 0);
      end
      y_re = saturate(acc_re >>> (10 - filter_drop), 16);
      y_im = saturate(acc_im >>> (10 - filter_drop), 16);
      out_re[n] = y_re;
      out_im[n] = y_im;

      // despread sum and tap correlations
      if (n == 0) begin
        sum_re = 0;
        sum_im = 0;
        exact_re = 0;
        exact_im = 0;
        for (int k = 0; k < TAPS; k++) begin
          corr_re[k] = 0;
          corr_im[k] = 0;
        end
      end
      sum_re += code * drop_bits(y_re, z_drop, z_nearest);
      sum_im += code * drop_bits(y_im, z_drop, z_nearest);
      exact_re += code * y_re;
      exact_im += code * y_im;
      for (int k = 0; k < TAPS; k++) begin
        corr_re[k] += code * (r_at_end ? line_re[k] : drop_bits(line_re[k], r_drop, r_nearest));
        corr_im[k] += code * (r_at_end ? line_im[k] : drop_bits(line_im[k], r_drop, r_nearest));
      end
    endfunction

    function void update(bit pilot_mode, longint pilot_re, longint pilot_im, longint amp, int step);
      longint d_re;
      longint d_im;
      longint e_re;
      longint e_im;
      longint r_re;
      longint r_im;
      longint u_re;
      longint u_im;
      int shift;

      // The measure uses the exact despread sum of this equalizer's own outputs, so that
      // a narrow word is judged by the chips it gives and not by its own rounding.
      if (pilot_mode) begin
        d_re = pilot_re * 128;
        d_im = pilot_im * 128;
      end else begin
        d_re = ((exact_re >= 0) ? amp : -amp) * 128;
        d_im = ((exact_im >= 0) ? amp : -amp) * 128;
      end
      error_power.push_back(real'(d_re - exact_re) ** 2 + real'(d_im - exact_im) ** 2);

      // error at the kept width, exact in d for up to 7 dropped bits
      if (pilot_mode) begin
        d_re = drop_bits(pilot_re * 128, z_drop, 0);
        d_im = drop_bits(pilot_im * 128, z_drop, 0);
      end else begin
        d_re = drop_bits(((sum_re >= 0) ? amp : -amp) * 128, z_drop, 0);
        d_im = drop_bits(((sum_im >= 0) ? amp : -amp) * 128, z_drop, 0);
      end
      e_re = d_re - sum_re;
      e_im = d_im - sum_im;
      last_e_re = e_re;
      last_e_im = e_im;

      shift = step - r_drop - z_drop - product_drop;
      if (shift < 0)
        shift = 0;
      for (int k = 0; k < TAPS; k++) begin
        r_re = r_at_end ? drop_bits(corr_re[k], r_drop, r_nearest) : corr_re[k];
        r_im = r_at_end ? drop_bits(corr_im[k], r_drop, r_nearest) : corr_im[k];
        u_re = drop_bits(e_re * r_re, product_drop, 0) + drop_bits(e_im * r_im, product_drop, 0);
        u_im = drop_bits(e_im * r_re, product_drop, 0) - drop_bits(e_re * r_im, product_drop, 0);
        tap_re[k] = saturate(tap_re[k] + (u_re >>> shift), 16);
        tap_im[k] = saturate(tap_im[k] + (u_im >>> shift), 16);
      end
    endfunction
  endclass

  // chip source
  class chip_source;
    dsb_random rng;
    int amp;
    int noise;
    int ref_code;
    int quiet_count;
    bit pilot_mode;
    int echo_delay[$];
    int echo_re[$];
    int echo_im[$];
    longint clean_re_past[TAPS];
    longint clean_im_past[TAPS];
    longint x_re[CODES];
    longint x_im[CODES];

    function new(longint seed);
      rng = new(seed);
      for (int k = 0; k < TAPS; k++) begin
        clean_re_past[k] = 0;
        clean_im_past[k] = 0;
      end
    endfunction

    function void interval(int hop);
      longint symbol_re[CODES];
      longint symbol_im[CODES];
      bit [31:0] bits;
      for (int q = 0; q < CODES; q++) begin
        bits = rng.next();
        symbol_re[q] = bits[0] ? amp : -amp;
        symbol_im[q] = bits[1] ? amp : -amp;
        if ((q - ref_code - 2 + CODES) % CODES < quiet_count) begin
          symbol_re[q] = 0;
          symbol_im[q] = 0;
        end
        if (q == ref_code && pilot_mode) begin
          symbol_re[q] = amp;
          symbol_im[q] = -amp;
        end
      end
      for (int n = 0; n < CODES; n++) begin
        longint clean_re;
        longint clean_im;
        longint value_re;
        longint value_im;
        clean_re = 0;
        clean_im = 0;
        for (int q = 0; q < CODES; q++) begin
          if (code_sign((q + hop) % CODES, n) > 0) begin
            clean_re += symbol_re[q];
            clean_im += symbol_im[q];
          end else begin
            clean_re -= symbol_re[q];
            clean_im -= symbol_im[q];
          end
        end
        for (int k = TAPS - 1; k > 0; k--) begin
          clean_re_past[k] = clean_re_past[k - 1];
          clean_im_past[k] = clean_im_past[k - 1];
        end
        clean_re_past[0] = clean_re;
        clean_im_past[0] = clean_im;
        value_re = clean_re;
        value_im = clean_im;
        foreach (echo_delay[j]) begin
          value_re += (echo_re[j] * clean_re_past[echo_delay[j]] - echo_im[j] * clean_im_past[echo_delay[j]]) >>> 10;
          value_im += (echo_re[j] * clean_im_past[echo_delay[j]] + echo_im[j] * clean_re_past[echo_delay[j]]) >>> 10;
        end
        if (noise > 0) begin
          value_re += rng.range(-noise, noise);
          value_im += rng.range(-noise, noise);
        end
        x_re[n] = saturate(value_re, 12);
        x_im[n] = saturate(value_im, 12);
      end
    endfunction
  endclass

  // scenarios
  string scenario_name[$];
  int scenario_amp[$];
  int scenario_noise[$];
  int scenario_quiet[$];
  bit scenario_pilot[$];
  int scenario_step[$];
  string scenario_echo[$];

  function automatic void add_scenario(string name, int amp, int noise, int quiet, bit pilot, int step, string echo);
    scenario_name.push_back(name);
    scenario_amp.push_back(amp);
    scenario_noise.push_back(noise);
    scenario_quiet.push_back(quiet);
    scenario_pilot.push_back(pilot);
    scenario_step.push_back(step);
    scenario_echo.push_back(echo);
  endfunction

  // Echo text holds groups of delay, I gain and Q gain, the gains in units of 1/1024.
  function automatic void set_echo(chip_source source, string echo);
    int delay;
    int gain_re;
    int gain_im;
    int position;
    string rest;
    rest = echo;
    while (rest.len() > 0) begin
      if ($sscanf(rest, "%d:%d:%d", delay, gain_re, gain_im) != 3)
        $fatal(1, "bad echo text %s", echo);
      source.echo_delay.push_back(delay);
      source.echo_re.push_back(gain_re);
      source.echo_im.push_back(gain_im);
      position = 0;
      while (position < rest.len() && rest[position] != ",")
        position++;
      rest = (position < rest.len()) ? rest.substr(position + 1, rest.len() - 1) : "";
    end
  endfunction

  function automatic void make_scenarios();
    add_scenario("bench_pilot",    24,  8, 7, 1, 16, "1:300:150");
    add_scenario("bench_slicer",   24,  8, 7, 0, 16, "1:160:-120");
    add_scenario("two_echo_pilot", 24, 32, 7, 1, 16, "1:-200:260,3:120:-80");
    add_scenario("multipath_full", 16, 64, 0, 1, 18, "1:400:-100,2:-150:200,5:90:60");
    add_scenario("full_slicer",    24, 16, 0, 0, 18, "1:250:180,2:-60:90");
    add_scenario("strong_pilot",   48, 16, 7, 1, 18, "1:-300:-200,4:100:100");
    add_scenario("weak_pilot",      6,  4, 7, 1, 12, "1:300:150,2:-100:80");
    add_scenario("weak_slicer",     6,  2, 7, 0, 12, "1:200:-250");
    add_scenario("light_pilot",    24,  8, 112, 1, 16, "1:300:150,3:-80:60");
    add_scenario("light_slicer",   12,  4, 120, 0, 14, "1:-250:200");
  endfunction

  int proposal_r = 4;
  int proposal_z = 4;
  int proposal_product = 0;
  int proposal_filter = 0;

  function automatic eq_arith make_variant(string name);
    int value;
    eq_arith v;
    v = new(name);
    if (name == "unrounded") begin
    end else if (name == "spec") begin
      // chips and outputs rounded by 4 bits
      v.r_drop = 4;
      v.z_drop = 4;
    end else if ($sscanf(name, "r_round%d", value) == 1) begin
      v.r_drop = value;
    end else if ($sscanf(name, "r_trunc%d", value) == 1) begin
      v.r_drop = value;
      v.r_nearest = 0;
    end else if ($sscanf(name, "r_end%d", value) == 1) begin
      v.r_drop = value;
      v.r_at_end = 1;
    end else if ($sscanf(name, "z_round%d", value) == 1) begin
      v.z_drop = value;
    end else if ($sscanf(name, "z_trunc%d", value) == 1) begin
      v.z_drop = value;
      v.z_nearest = 0;
    end else if ($sscanf(name, "product%d", value) == 1) begin
      v.product_drop = value;
    end else if ($sscanf(name, "filter%d", value) == 1) begin
      v.filter_drop = value;
    end else if (name == "proposal") begin
      v.r_drop = proposal_r;
      v.z_drop = proposal_z;
      v.product_drop = proposal_product;
      v.filter_drop = proposal_filter;
    end else begin
      $fatal(1, "unknown variant %s", name);
    end
    return v;
  endfunction

  function automatic int interval_hop(int start, int i);
    return (start + 3 * (i + 1)) % CODES;
  endfunction

  function automatic int reference_sign(int ref_code, int hop, int n);
    return code_sign((ref_code + hop) % CODES, n);
  endfunction

  // comparison with the model
  task automatic check_against_model(int intervals, int seeds, string variant);
    int mismatches;
    int compared;
    mismatches = 0;
    compared = 0;
    for (int s = 0; s < scenario_name.size(); s++) begin
      for (int seed = 1; seed <= seeds; seed++) begin
        dsb_model model;
        dsb_channel ch;
        chip_source source;
        eq_arith own;
        int ref_code;
        int start_hop;
        model = new();
        ch = model.channels[0];
        source = new(seed * 1000 + s);
        ref_code = 10 + 7 * s;
        start_hop = source.rng.range(0, CODES - 1);
        source.amp = scenario_amp[s];
        source.noise = scenario_noise[s];
        source.quiet_count = scenario_quiet[s];
        source.ref_code = ref_code;
        source.pilot_mode = scenario_pilot[s];
        set_echo(source, scenario_echo[s]);
        ch.aligned = 1;
        ch.ctrl = scenario_pilot[s] ? 3'd7 : 3'd3;
        ch.ref_code = ref_code;
        ch.pilot_re = 16 * scenario_amp[s];
        ch.pilot_im = -16 * scenario_amp[s];
        ch.eq_amp = 16 * scenario_amp[s];
        ch.eq_step = scenario_step[s] + seed - 1;
        ch.hop = start_hop;
        ch.hop_step = 3;
        ch.frame_len = 64;
        own = make_variant(variant);
        for (int i = 0; i < intervals; i++) begin
          int hop;
          hop = interval_hop(start_hop, i);
          source.interval(hop);
          for (int n = 0; n < CODES; n++) begin
            model.accept_chip(0, {(n == 0), 12'(source.x_re[n]), 12'(source.x_im[n])}, n == 0, 0.0);
            own.chip(n, reference_sign(ref_code, hop, n), source.x_re[n], source.x_im[n]);
          end
          own.update(scenario_pilot[s], ch.pilot_re, ch.pilot_im, ch.eq_amp, ch.eq_step);
          if (ch.interval_hop != hop)
            $fatal(1, "hop of the model %0d, own %0d", ch.interval_hop, hop);
          for (int n = 0; n < CODES; n++) begin
            compared += 2;
            if (ch.eq_re[n] != own.out_re[n] || ch.eq_im[n] != own.out_im[n]) begin
              mismatches++;
              if (mismatches <= 10)
                $display("MISMATCH %s seed %0d interval %0d chip %0d: y model %0d %0d, own %0d %0d",
                         scenario_name[s], seed, i, n, ch.eq_re[n], ch.eq_im[n], own.out_re[n], own.out_im[n]);
            end
          end
          for (int k = 0; k < TAPS; k++) begin
            compared += 2;
            if (ch.equalizer.tap_re[k] != own.tap_re[k] || ch.equalizer.tap_im[k] != own.tap_im[k]) begin
              mismatches++;
              if (mismatches <= 10)
                $display("MISMATCH %s seed %0d interval %0d tap %0d: model %0d %0d, own %0d %0d",
                         scenario_name[s], seed, i, k, ch.equalizer.tap_re[k], ch.equalizer.tap_im[k],
                         own.tap_re[k], own.tap_im[k]);
            end
          end
          compared++;
          if (ch.error_power[i] != own.error_power[i]) begin
            mismatches++;
            if (mismatches <= 10)
              $display("MISMATCH %s seed %0d interval %0d error power: model %0.6e, own %0.6e",
                       scenario_name[s], seed, i, ch.error_power[i], own.error_power[i]);
          end
        end
      end
    end
    if (mismatches == 0)
      $display("variant %s matched the model exactly: %0d values over %0d scenarios, %0d seeds, %0d intervals",
               variant, compared, scenario_name.size(), seeds, intervals);
    else
      $error("variant %s differs from the model in %0d of %0d values", variant, mismatches, compared);
  endtask

  // sweep
  function automatic real steady(eq_arith v, int intervals);
    real total;
    total = 0.0;
    for (int i = intervals / 2; i < intervals; i++)
      total += v.error_power[i];
    return total / real'(intervals - intervals / 2);
  endfunction

  function automatic int converged_at(eq_arith v, real level);
    real total;
    total = 0.0;
    foreach (v.error_power[i]) begin
      total += v.error_power[i];
      if (i >= WINDOW)
        total -= v.error_power[i - WINDOW];
      if (i >= WINDOW - 1 && total / WINDOW <= level)
        return i + 1;
    end
    return v.error_power.size() + 1;
  endfunction

  real total_steady[string][string];
  bit judged[string];
  int total_converged[string][string];
  string widths[string];

  task automatic sweep(int intervals, int seeds, string variants[$], int step_offsets[$], int first, int last);
    for (int s = first; s <= last && s < scenario_name.size(); s++) begin
      foreach (step_offsets[o]) begin
        string point;
        real reference_first;
        real reference_steady;
        int step;
        step = scenario_step[s] + step_offsets[o];
        point = $sformatf("%s/%0d", scenario_name[s], step);
        reference_first = 0.0;
        reference_steady = 0.0;
        for (int seed = 1; seed <= seeds; seed++) begin
          chip_source source;
          eq_arith runs[$];
          int ref_code;
          int start_hop;
          real wide_level;
          source = new(seed * 1000 + s);
          ref_code = 10 + 7 * s;
          start_hop = source.rng.range(0, CODES - 1);
          source.amp = scenario_amp[s];
          source.noise = scenario_noise[s];
          source.quiet_count = scenario_quiet[s];
          source.ref_code = ref_code;
          source.pilot_mode = scenario_pilot[s];
          set_echo(source, scenario_echo[s]);
          foreach (variants[j])
            runs.push_back(make_variant(variants[j]));
          for (int i = 0; i < intervals; i++) begin
            int hop;
            hop = interval_hop(start_hop, i);
            source.interval(hop);
            foreach (runs[j]) begin
              for (int n = 0; n < CODES; n++)
                runs[j].chip(n, reference_sign(ref_code, hop, n), source.x_re[n], source.x_im[n]);
              runs[j].update(scenario_pilot[s], 16 * scenario_amp[s], -16 * scenario_amp[s], 16 * scenario_amp[s], step);
            end
          end

          // levels and convergence
          wide_level = steady(runs[0], intervals);
          reference_first += (runs[0].error_power[0] + runs[0].error_power[1] + runs[0].error_power[2]) / 3.0;
          reference_steady += wide_level;
          foreach (runs[j]) begin
            string name;
            name = runs[j].name;
            if (!total_steady.exists(name) || !total_steady[name].exists(point)) begin
              total_steady[name][point] = 0.0;
              total_converged[name][point] = 0;
            end
            total_steady[name][point] += steady(runs[j], intervals);
            total_converged[name][point] += converged_at(runs[j], 2.0 * wide_level);
            widths[name] = $sformatf("%0d %0d %0d %0d", runs[j].r_width(), runs[j].e_width(),
                                     runs[j].product_width(), runs[j].filter_width());
          end
        end
        judged[point] = (reference_steady * 3.0 < reference_first);
        $display("POINT %s step %0d first %0.3e steady %0.3e gain %0.2f dB converged after %0.1f intervals%s",
                 scenario_name[s], step, reference_first / seeds, reference_steady / seeds,
                 10.0 * $log10(reference_first / reference_steady), real'(total_converged["unrounded"][point]) / seeds,
                 judged[point] ? "" : ", not judged");
      end
    end
  endtask

  // worst point of each variant
  function automatic int summarize(real loss_limit, real slow_limit);
    int failures;
    failures = 0;
    foreach (total_steady[name]) begin
      real worst_loss;
      real worst_slow;
      string loss_point;
      string slow_point;
      bit pass;
      worst_loss = -1.0e9;
      worst_slow = -1.0e9;
      foreach (total_steady[name][point]) begin
        real loss;
        real slow;
        if (!judged[point])
          continue;
        loss = 10.0 * $log10(total_steady[name][point] / total_steady["unrounded"][point]);
        slow = real'(total_converged[name][point]) / real'(total_converged["unrounded"][point]);
        if (loss > worst_loss) begin
          worst_loss = loss;
          loss_point = point;
        end
        if (slow > worst_slow) begin
          worst_slow = slow;
          slow_point = point;
        end
      end
      pass = (worst_loss <= loss_limit) && (worst_slow <= slow_limit);
      $display("SUMMARY %s widths %s loss %0.3f dB at %s convergence x%0.3f at %s %s",
               name, widths[name], worst_loss, loss_point, worst_slow, slow_point, pass ? "within" : "OUTSIDE");
      if (name == "proposal" && !pass)
        failures++;
    end
    return failures;
  endfunction

  initial begin
    string mode;
    string variant;
    string list;
    string variants[$];
    int step_offsets[$];
    int intervals;
    int seeds;
    int first;
    int last;
    make_scenarios();
    if (!$value$plusargs("mode=%s", mode))
      mode = "check";
    if (!$value$plusargs("intervals=%d", intervals))
      intervals = 60;
    if (!$value$plusargs("seeds=%d", seeds))
      seeds = 2;
    void'($value$plusargs("proposal_r=%d", proposal_r));
    void'($value$plusargs("proposal_z=%d", proposal_z));
    void'($value$plusargs("proposal_product=%d", proposal_product));
    void'($value$plusargs("proposal_filter=%d", proposal_filter));
    if (mode == "check") begin
      if (!$value$plusargs("variant=%s", variant))
        variant = "spec";
      check_against_model(intervals, seeds, variant);
    end else begin
      if (!$value$plusargs("variants=%s", list))
        list = "unrounded";
      while (list.len() > 0) begin
        int position;
        position = 0;
        while (position < list.len() && list[position] != ",")
          position++;
        variants.push_back(list.substr(0, position - 1));
        list = (position < list.len()) ? list.substr(position + 1, list.len() - 1) : "";
      end
      if (variants[0] != "unrounded")
        $fatal(1, "the first variant must be unrounded, the measure's reference");
      step_offsets = '{0, 2, 4};
      if (!$value$plusargs("first=%d", first))
        first = 0;
      if (!$value$plusargs("last=%d", last))
        last = scenario_name.size() - 1;
      sweep(intervals, seeds, variants, step_offsets, first, last);
      if (summarize(0.1, 1.1) > 0)
        $error("the proposed widths miss the margin of 0.1 dB and 10%% slower convergence");
    end
    $finish;
  end

endmodule
