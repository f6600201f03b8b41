`timescale 1ns / 1ps

module tb_tracker_stalls;

  parameter int LANES = 12;

  logic clk = 1'b0;
  always #5 clk = !clk;

  logic                    rst_n;
  logic                    hold_valid;
  logic                    hold_release;
  logic [1:0]              hold_chan;
  logic [6:0]              hold_code_base;
  logic [5:0]              hold_code_count;
  logic                    hold_skip;
  logic                    hold_interval_end;
  dsb_pkg::interval_info_t hold_info;
  logic [LANES-1:0][22:0]  hold_i;
  logic [LANES-1:0][22:0]  hold_q;
  logic [5:0]              trk_step;
  logic [31:0]             trk_init;
  logic [22:0]             trk_amp;
  logic [3:0]              out_shift;
  logic                    trk_req;
  logic                    trk_write;
  logic [8:0]              trk_addr;
  logic [31:0]             trk_wdata;
  logic                    trk_ack;
  logic [31:0]             trk_rdata;
  logic [3:0]              interval_event;
  logic                    res_valid;
  logic                    res_ready;
  logic [50:0]             res_data;

  dsb_tracker #(.LANES(LANES)) u_dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (1'b0),
    .hold_valid        (hold_valid),
    .hold_release      (hold_release),
    .hold_chan         (hold_chan),
    .hold_code_base    (hold_code_base),
    .hold_code_count   (hold_code_count),
    .hold_skip         (hold_skip),
    .hold_interval_end (hold_interval_end),
    .hold_info         (hold_info),
    .hold_i            (hold_i),
    .hold_q            (hold_q),
    .trk_step          (trk_step),
    .trk_init          (trk_init),
    .trk_amp           (trk_amp),
    .out_shift         (out_shift),
    .trk_req           (trk_req),
    .trk_write         (trk_write),
    .trk_addr          (trk_addr),
    .trk_wdata         (trk_wdata),
    .trk_ack           (trk_ack),
    .trk_rdata         (trk_rdata),
    .interval_event    (interval_event),
    .res_valid         (res_valid),
    .res_ready         (res_ready),
    .res_data          (res_data)
  );

  int          errors = 0;
  int          checked = 0;
  logic [31:0] coefficient [512];
  logic [50:0] expected [$];

  function automatic longint saturate(input longint value, input int bits);
    longint high;
    longint low;
    high = (longint'(1) <<< (bits - 1)) - 1;
    low  = -(longint'(1) <<< (bits - 1));
    if (value > high) begin
      return high;
    end
    if (value < low) begin
      return low;
    end
    return value;
  endfunction

  // one code, with the arithmetic of the code tracker section
  function automatic void model_code(input int chan, input int code, input int interval, input int frame,
                                     input logic [22:0] despread_i, input logic [22:0] despread_q);
    logic [8:0]  address;
    logic [31:0] g;
    longint      xr;
    longint      xi;
    longint      gr;
    longint      gi;
    longint      vr;
    longint      vi;
    longint      amplitude;
    longint      er;
    longint      ei;
    longint      updated_r;
    longint      updated_i;
    longint      symbol_r;
    longint      symbol_i;

    address   = {chan[1:0], code[6:0]};
    g         = (interval == 0) ? trk_init : coefficient[address];
    xr        = longint'(signed'(despread_i));
    xi        = longint'(signed'(despread_q));
    gr        = longint'(signed'(g[31:16]));
    gi        = longint'(signed'(g[15:0]));
    vr        = saturate((xr * gr - xi * gi) >>> 14, 24);
    vi        = saturate((xr * gi + xi * gr) >>> 14, 24);
    symbol_r  = saturate(vr >>> out_shift, 13);
    symbol_i  = saturate(vi >>> out_shift, 13);
    amplitude = longint'(trk_amp);
    er        = ((vr < 0) ? -amplitude : amplitude) - vr;
    ei        = ((vi < 0) ? -amplitude : amplitude) - vi;
    updated_r = saturate(gr + ((er * xr + ei * xi) >>> trk_step), 16);
    updated_i = saturate(gi + ((ei * xr - er * xi) >>> trk_step), 16);

    coefficient[address] = {16'(updated_r), 16'(updated_i)};
    expected.push_back({2'b00, chan[1:0], code[6:0], interval[5:0], frame[7:0], 13'(symbol_r), 13'(symbol_i)});
  endfunction

  function automatic void model_marker(input int chan, input int interval, input int frame,
                                       input bit frame_last, input bit skipped);
    expected.push_back({1'b1, skipped, chan[1:0], 6'd0, frame_last, interval[5:0], frame[7:0], 26'd0});
  endfunction

  // result words
  always @(posedge clk) begin
    if (rst_n && res_valid && res_ready) begin
      if (expected.size() == 0) begin
        $display("MISMATCH word %h came with none expected", res_data);
        errors++;
      end else begin
        logic [50:0] want;
        want = expected.pop_front();
        checked++;
        if (want !== res_data) begin
          $display("MISMATCH word %0d is %h, expected %h", checked, res_data, want);
          errors++;
        end
      end
    end
  end

  // how often the stalls met the pipeline
  int configuration_by_beat [4];
  int blocked_cycles = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      if (u_dut.cfg_take && u_dut.busy) begin
        configuration_by_beat[u_dut.beat]++;
      end
      if (u_dut.out_block) begin
        blocked_cycles++;
      end
    end
  end

  int ready_percent = 100;

  always @(negedge clk) begin
    res_ready = ($urandom_range(99) < ready_percent);
  end

  task automatic configuration_access(input bit write, input logic [8:0] address, input logic [31:0] data,
                                      output logic [31:0] read_data);
    @(negedge clk);
    trk_req   = 1'b1;
    trk_write = write;
    trk_addr  = address;
    trk_wdata = data;
    do begin
      @(posedge clk);
    end while (!trk_ack);
    read_data = trk_rdata;
    @(negedge clk);
    trk_req = 1'b0;
  endtask

  // random accesses to channel 3, which no pass uses
  int configuration_percent = 0;
  bit configuration_stop = 1'b0;

  initial begin
    trk_req   = 1'b0;
    trk_write = 1'b0;
    trk_addr  = '0;
    trk_wdata = '0;
    wait (rst_n);
    wait (configuration_percent != 0);
    forever begin
      @(negedge clk);
      if (!configuration_stop && $urandom_range(99) < configuration_percent) begin
        bit          write;
        logic [8:0]  address;
        logic [31:0] data;
        logic [31:0] read_data;
        write   = $urandom_range(1);
        address = {2'd3, 7'($urandom_range(127))};
        data    = $urandom;
        configuration_access(write, address, data, read_data);
        if (write) begin
          coefficient[address] = data;
        end else if (read_data !== coefficient[address]) begin
          $display("MISMATCH coefficient %0d read as %h, expected %h", address, read_data, coefficient[address]);
          errors++;
        end
      end
    end
  end

  // one hold entry, released as the read side would see it
  task automatic hold_entry(input int chan, input int base, input int count, input bit skip, input bit last_pass,
                            input int interval, input int frame, input bit frame_last, input int gap);
    @(negedge clk);
    hold_chan         = chan;
    hold_code_base    = base;
    hold_code_count   = count;
    hold_skip         = skip;
    hold_interval_end = last_pass;
    hold_info         = '{hop: 7'($urandom), frame: frame[7:0], interval: interval[5:0], frame_last: frame_last};
    for (int lane = 0; lane < LANES; lane++) begin
      if ($urandom_range(3) == 0) begin
        hold_i[lane] = $urandom_range(1) ? 23'h3fffff : 23'h400000;
      end else begin
        hold_i[lane] = 23'($urandom);
      end
      hold_q[lane] = 23'($urandom);
    end

    if (!skip) begin
      for (int lane = 0; lane < count; lane++) begin
        model_code(chan, base + lane, interval, frame, hold_i[lane], hold_q[lane]);
      end
    end
    if (skip || last_pass) begin
      model_marker(chan, interval, frame, frame_last, skip);
    end

    hold_valid = 1'b1;
    do begin
      @(posedge clk);
    end while (!hold_release);
    @(negedge clk);
    hold_valid = 1'b0;
    hold_i     = '0;
    hold_q     = '0;
    repeat (gap) @(negedge clk);
  endtask

  initial begin
    logic [31:0] read_data;

    rst_n             = 1'b0;
    hold_valid        = 1'b0;
    hold_chan         = '0;
    hold_code_base    = '0;
    hold_code_count   = '0;
    hold_skip         = 1'b0;
    hold_interval_end = 1'b0;
    hold_info         = '0;
    hold_i            = '0;
    hold_q            = '0;
    trk_step          = 6'd20;
    trk_init          = 32'h40000000;
    trk_amp           = 23'd300000;
    out_shift         = 4'd8;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;

    for (int address = 0; address < 512; address++) begin
      logic [31:0] value;
      value = $urandom;
      configuration_access(1'b1, address[8:0], value, read_data);
      coefficient[address] = value;
    end

    // the settings change only once the tracker has drained, because a code in flight
    // would take a new value in one part and the old one in the other
    for (int round = 0; round < 6; round++) begin
      while (expected.size() != 0) begin
        @(negedge clk);
      end
      repeat (20) @(negedge clk);
      ready_percent         = (round % 3 == 0) ? 100 : ((round % 3 == 1) ? 30 : 70);
      configuration_percent = (round < 2) ? 0 : 20;
      trk_step              = 6'(10 + 4 * round);
      out_shift             = 4'(4 + round);

      for (int interval = 0; interval < 3; interval++) begin
        for (int chan = 0; chan < 3; chan++) begin
          if ($urandom_range(9) == 0) begin
            hold_entry(chan, 0, 0, 1'b1, 1'b1, interval, round, interval == 2, $urandom_range(5));
          end else begin
            for (int base = 0; base < 128; base += LANES) begin
              int count;
              count = (base + LANES > 128) ? 128 - base : LANES;
              hold_entry(chan, base, count, 1'b0, base + LANES >= 128, interval, round, interval == 2,
                         $urandom_range(6));
            end
          end
        end
      end
    end

    configuration_stop = 1'b1;
    ready_percent      = 100;
    repeat (400) @(negedge clk);

    for (int address = 0; address < 512; address++) begin
      configuration_access(1'b0, address[8:0], 32'd0, read_data);
      if (read_data !== coefficient[address]) begin
        $display("MISMATCH coefficient %0d is %h, expected %h", address, read_data, coefficient[address]);
        errors++;
      end
    end
    if (expected.size() != 0) begin
      $display("MISMATCH %0d words never came", expected.size());
      errors++;
    end

    $display("%0d words checked; configuration accesses in beats 0 to 3 of a busy pipeline: %0d %0d %0d %0d; %0d cycles blocked by res_ready",
             checked, configuration_by_beat[0], configuration_by_beat[1], configuration_by_beat[2],
             configuration_by_beat[3], blocked_cycles);
    if (errors != 0) begin
      $error("%0d mismatches", errors);
    end else begin
      $display("every word and coefficient matched the model");
    end
    $finish;
  end

endmodule
