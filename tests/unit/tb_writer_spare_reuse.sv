`timescale 1ns / 1ps

module tb_writer_spare_reuse;

  logic clk = 1'b0;
  always #5 clk = !clk;

  logic                          rst_n;
  logic [3:0]                    eq_valid;
  logic [3:0][31:0]              eq_chip;
  logic [3:0]                    eq_first;
  logic [3:0]                    eq_live;
  dsb_pkg::interval_info_t [3:0] eq_info;
  logic [3:0]                    eq_cut;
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
    .align_taken  (4'b0000),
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

  // the read side never holds a write back in this case
  assign wr_grant = wr_request;

  // one chip of channel 0 every four cycles, the closest that the equalizer gives;
  // a read that ends in the chip's cycle takes the next descriptor then and
  // releases its slot in the next cycle
  task automatic chip(input bit first, input int interval, input bit pop = 1'b0,
                      input bit free_slot = 1'b0, input int slot = 0);
    @(negedge clk);
    eq_valid   = 4'b0001;
    eq_first   = {3'b000, first};
    eq_live    = 4'b0001;
    eq_chip[0] = 32'(interval);
    eq_info[0] = '{hop: 7'd0, frame: 8'(interval), interval: 6'(interval), frame_last: 1'b0};
    desc_ready = pop;
    @(negedge clk);
    eq_valid     = '0;
    eq_first     = '0;
    eq_live      = '0;
    desc_ready   = 1'b0;
    slot_release = free_slot;
    release_slot = 2'(slot);
    @(negedge clk);
    slot_release = 1'b0;
    @(negedge clk);
  endtask

  task automatic interval_of(input int interval, input int chips);
    chip(1'b1, interval);
    for (int n = 1; n < chips; n++) begin
      chip(1'b0, interval);
    end
  endtask

  task automatic pop_one();
    @(negedge clk);
    desc_ready = 1'b1;
    @(negedge clk);
    desc_ready = 1'b0;
  endtask

  // the end of a read: the next descriptor is taken, the slot is free a cycle later
  task automatic finish_read(input int slot);
    pop_one();
    slot_release = 1'b1;
    release_slot = 2'(slot);
    @(negedge clk);
    slot_release = 1'b0;
  endtask

  // popped descriptors
  int popped_interval[$];
  bit popped_skip[$];
  int errors = 0;

  always @(posedge clk) begin
    if (rst_n && desc_valid && desc_ready) begin
      popped_interval.push_back(int'(desc_info.interval));
      popped_skip.push_back(desc_skip);
      $display("%0t pop channel %0d interval %0d skip %0b", $time, desc_chan, desc_info.interval, desc_skip);
    end
  end

  initial begin
    int expect_interval[$];
    bit expect_skip[$];

    eq_valid     = '0;
    eq_chip      = '0;
    eq_first     = '0;
    eq_live      = '0;
    eq_info      = '0;
    eq_cut       = '0;
    desc_ready   = 1'b0;
    slot_release = 1'b0;
    release_slot = '0;
    rst_n        = 1'b0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;

    // whole intervals 0 to 2 in slots 0 to 2
    interval_of(0, 128);
    interval_of(1, 128);
    interval_of(2, 128);

    // interval 3 is cut in slot 3 while slot 0 is busy and interval 4 takes over its slot.
    // Interval 4 is cut too while the marker of interval 3 waits, so interval 5 is refused
    // and its marker is the second one waiting.
    interval_of(3, 10);
    interval_of(4, 10);
    interval_of(5, 10);

    // interval 0 is read, then interval 1, and interval 6 starts in the freed slot 0
    pop_one();
    repeat (64) @(negedge clk);
    finish_read(0);
    interval_of(6, 10);

    // interval 1 ends, interval 2 is read, and interval 7 starts in slot 1
    repeat (64) @(negedge clk);
    finish_read(1);
    interval_of(7, 10);

    // the read of interval 2 ends in the cycle of the fe_first of interval 8. Slot 2 is
    // still busy and markers wait, so interval 7 is pushed as cut and the marker of
    // interval 8 is written in the cycle where the marker of interval 3 leaves.
    repeat (64) @(negedge clk);
    if (!(desc_valid && desc_skip && desc_info.interval == 6'd3)) begin
      $display("MISMATCH the head is not the spare marker of interval 3");
      errors++;
    end
    chip(1'b1, 8, 1'b1, 1'b1, 2);
    for (int n = 1; n < 10; n++) begin
      chip(1'b0, 8);
    end

    // the marker of interval 4 is taken, then results stall the read side
    pop_one();

    // intervals 9 and 10 start in slots 2 and 3, and interval 11 finds slot 0 busy
    interval_of(9, 10);
    interval_of(10, 10);
    interval_of(11, 10);

    repeat (12) pop_one();
    repeat (4) @(negedge clk);

    // interval 11 is the first refusal of its run, so its marker is kept
    expect_interval = '{0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11};
    expect_skip     = '{0, 0, 0, 1, 1, 1, 1, 1, 1, 1, 1, 1};

    if (popped_interval.size() != expect_interval.size()) begin
      $display("MISMATCH %0d descriptors popped, %0d expected", popped_interval.size(), expect_interval.size());
      errors++;
    end
    for (int i = 0; i < popped_interval.size() && i < expect_interval.size(); i++) begin
      if (popped_interval[i] != expect_interval[i] || popped_skip[i] != expect_skip[i]) begin
        $display("MISMATCH descriptor %0d: interval %0d skip %0b, expected interval %0d skip %0b",
                 i, popped_interval[i], popped_skip[i], expect_interval[i], expect_skip[i]);
        errors++;
      end
    end

    if (errors != 0) begin
      $error("%0d mismatches", errors);
    end else begin
      $display("every descriptor matched the model");
    end
    $finish;
  end

endmodule
