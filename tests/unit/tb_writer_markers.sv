`timescale 1ns / 1ps

module tb_writer_markers;

  logic clk = 1'b0;
  always #5 clk = !clk;

  logic                          rst_n;
  logic [3:0]                    eq_valid;
  logic [3:0][31:0]              eq_chip;
  logic [3:0]                    eq_first;
  logic [3:0]                    eq_live;
  dsb_pkg::interval_info_t [3:0] eq_info;
  logic [3:0]                    eq_cut;
  logic [3:0]                    align_taken;
  logic [1:0]                    wr_request;
  logic [1:0]                    wr_grant;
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
  logic [1:0]                    release_slot;
  logic [3:0]                    drop_event;
  logic [3:0]                    skip_event;

  dsb_chip_writer u_dut (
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
    .wr_grant     (wr_grant),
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
    .release_chan (2'd0),
    .release_slot (release_slot),
    .drop_event   (drop_event),
    .skip_event   (skip_event)
  );

  assign wr_grant = wr_request;

  // read side: pops while allowed, and frees a read slot 8 cycles after its pop
  logic pops_on;
  int   cycle;
  int   release_due[$];
  int   release_of[$];
  int   popped_frame[$];
  int   popped_interval[$];
  bit   popped_skip[$];
  bit   popped_last[$];
  int   skips;
  int   errors;

  assign desc_ready = pops_on;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n && desc_valid && desc_ready) begin
      popped_frame.push_back(int'(desc_info.frame));
      popped_interval.push_back(int'(desc_info.interval));
      popped_skip.push_back(desc_skip);
      popped_last.push_back(desc_info.frame_last);
      $display("%0t pop frame %0d interval %0d skip %0b last %0b", $time, desc_info.frame,
               desc_info.interval, desc_skip, desc_info.frame_last);
      if (!desc_skip) begin
        release_due.push_back(cycle + 8);
        release_of.push_back(int'(desc_slot));
      end
    end
    if (rst_n && skip_event[0]) begin
      skips++;
    end
  end

  always @(negedge clk) begin
    slot_release = 1'b0;
    if (release_due.size() != 0 && cycle >= release_due[0]) begin
      slot_release = 1'b1;
      release_slot = 2'(release_of[0]);
      void'(release_due.pop_front());
      void'(release_of.pop_front());
    end
  end

  // channel 0 gives a chip every four cycles, the closest that the equalizer allows
  task automatic chip(input bit first, input int frame, input int interval, input bit frame_last);
    @(negedge clk);
    eq_valid   = 4'b0001;
    eq_first   = {3'b000, first};
    eq_live    = 4'b0001;
    eq_chip[0] = 32'(interval);
    eq_info[0] = '{hop: 7'd0, frame: 8'(frame), interval: 6'(interval), frame_last: frame_last};
    @(negedge clk);
    eq_valid = '0;
    eq_first = '0;
    eq_live  = '0;
    repeat (2) @(negedge clk);
  endtask

  task automatic interval_of(input int frame, input int interval, input int chips, input bit frame_last = 1'b0);
    chip(1'b1, frame, interval, frame_last);
    for (int n = 1; n < chips; n++) begin
      chip(1'b0, frame, interval, frame_last);
    end
  endtask

  // the crossing takes the load at the fe_first, a few cycles before the chip leaves the equalizer
  task automatic take_load();
    @(negedge clk);
    align_taken = 4'b0001;
    @(negedge clk);
    align_taken = '0;
    repeat (6) @(negedge clk);
  endtask

  task automatic front_end_reset(input int cycles);
    @(negedge clk);
    eq_cut = 4'b0001;
    repeat (cycles) @(negedge clk);
    eq_cut = '0;
  endtask

  task automatic restart(input bit pops);
    @(negedge clk);
    rst_n   = 1'b0;
    pops_on = pops;
    popped_frame.delete();
    popped_interval.delete();
    popped_skip.delete();
    popped_last.delete();
    release_due.delete();
    release_of.delete();
    repeat (2) @(negedge clk);
    rst_n = 1'b1;
    skips = 0;
    repeat (2) @(negedge clk);
  endtask

  task automatic drain();
    pops_on = 1'b1;
    repeat (200) @(negedge clk);
  endtask

  // the popped descriptors, as frame.interval with s for skipped and l for the last-interval bit
  function automatic string popped_list();
    string text = "";
    foreach (popped_interval[i]) begin
      text = {text, $sformatf(" %0d.%0d%s%s", popped_frame[i], popped_interval[i],
                              popped_skip[i] ? "s" : "", popped_last[i] ? "l" : "")};
    end
    return text;
  endfunction

  task automatic expect_list(input string name, input string expected, input int expected_skips);
    string found;
    found = popped_list();
    if (found != expected) begin
      $display("MISMATCH %s: popped%s, expected%s", name, found, expected);
      errors++;
    end
    if (skips != expected_skips) begin
      $display("MISMATCH %s: %0d skip events, expected %0d", name, skips, expected_skips);
      errors++;
    end
    $display("%s: popped%s, %0d skip events", name, found, skips);
  endtask

  initial begin
    rst_n        = 1'b0;
    eq_valid     = '0;
    eq_chip      = '0;
    eq_first     = '0;
    eq_live      = '0;
    eq_info      = '0;
    eq_cut       = '0;
    align_taken  = '0;
    slot_release = 1'b0;
    release_slot = '0;
    pops_on      = 1'b0;
    cycle        = 0;
    errors       = 0;

    // A lone refusal after a run. Intervals 0 to 3 fill the slots, 4 to 7 are refused and
    // only the marker of 4 must be kept. Interval 0 then leaves, 8 takes its slot, and 9 is
    // the first refusal of a new run, so its marker must come.
    restart(1'b0);
    for (int i = 0; i < 8; i++) begin
      interval_of(1, i, 128);
    end
    pops_on = 1'b1;
    wait (popped_interval.size() == 1);
    @(negedge clk);
    pops_on = 1'b0;
    repeat (20) @(negedge clk);
    interval_of(1, 8, 128);
    interval_of(1, 9, 128);
    drain();
    expect_list("lone refusal", " 1.0 1.1 1.2 1.3 1.4s 1.8 1.9s", 5);

    // a take that cuts the interval in progress: that interval's own marker ends frame 5
    restart(1'b1);
    interval_of(5, 0, 128);
    interval_of(5, 1, 128);
    interval_of(5, 2, 40);
    take_load();
    interval_of(9, 0, 128);
    drain();
    expect_list("take in mid-interval", " 5.0 5.1 5.2sl 9.0", 1);

    // a take between intervals: one skipped marker ends frame 5 behind interval 1
    restart(1'b1);
    interval_of(5, 0, 128);
    interval_of(5, 1, 128);
    repeat (40) @(negedge clk);
    take_load();
    interval_of(9, 0, 128);
    drain();
    expect_list("take between intervals", " 5.0 5.1 5.2sl 9.0", 0);

    // the same while interval 1 still waits to be read: its own marker ends the frame
    restart(1'b0);
    interval_of(5, 0, 128);
    interval_of(5, 1, 128);
    take_load();
    interval_of(9, 0, 128);
    drain();
    expect_list("take behind a queued interval", " 5.0 5.1l 9.0", 0);

    // a front-end reset in mid-interval, held for several cycles
    restart(1'b1);
    interval_of(5, 0, 128);
    interval_of(5, 1, 60);
    front_end_reset(30);
    drain();
    expect_list("front-end reset in mid-interval", " 5.0 5.1sl", 1);

    // a front-end reset between intervals
    restart(1'b1);
    interval_of(5, 0, 128);
    interval_of(5, 1, 128);
    repeat (40) @(negedge clk);
    front_end_reset(30);
    drain();
    expect_list("front-end reset between intervals", " 5.0 5.1 5.2sl", 0);

    // a front-end reset after a refusal, whose waiting marker takes the bit
    restart(1'b0);
    for (int i = 0; i < 5; i++) begin
      interval_of(5, i, 128);
    end
    front_end_reset(30);
    drain();
    expect_list("front-end reset behind a refusal", " 5.0 5.1 5.2 5.3 5.4sl", 1);

    // a frame that has ended gets no marker of its own from a take or a reset
    restart(1'b1);
    interval_of(5, 2, 128);
    interval_of(5, 3, 128, 1'b1);
    repeat (40) @(negedge clk);
    front_end_reset(30);
    take_load();
    interval_of(6, 0, 128);
    interval_of(6, 1, 128, 1'b1);
    take_load();
    interval_of(9, 0, 128);
    drain();
    expect_list("ended frames", " 5.2 5.3l 6.0 6.1l 9.0", 0);

    if (errors != 0) begin
      $error("%0d mismatches", errors);
    end else begin
      $display("every descriptor matched the model");
    end
    $finish;
  end

endmodule
