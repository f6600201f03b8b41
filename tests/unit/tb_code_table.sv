`timescale 1ns / 1ps

module tb_code_table;

  logic clk = 1'b0;
  always #5 clk = !clk;

  logic              rst_n;
  logic              grant_valid;
  logic              grant_ready;
  logic [8:0]        grant_modem;
  logic [3:0]        grant_chan;
  logic [7:0]        grant_frame;
  logic [6:0]        grant_first;
  logic [6:0]        grant_last;
  logic [23:0]       hold_timeout;
  logic              grant_event;
  logic              grant_error_event;
  logic              hold_timeout_event;
  logic [31:0]       list_in_use;
  logic [31:0][7:0]  list_frame;
  logic [31:0][8:0]  list_head;
  logic [31:0]       list_release;
  logic [31:0]       list_settling;
  logic [15:0]       channel_active;
  logic [15:0]       channel_chips;
  logic [3:0]        read_request;
  logic [3:0]        read_parity;
  logic [3:0][8:0]   read_modem;
  logic [3:0]        read_grant;
  logic [3:0]        read_done;
  logic [1:0][31:0]  read_slot;

  dsb_code_table u_dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (1'b0),
    .grant_valid        (grant_valid),
    .grant_ready        (grant_ready),
    .grant_modem        (grant_modem),
    .grant_chan         (grant_chan),
    .grant_frame        (grant_frame),
    .grant_first        (grant_first),
    .grant_last         (grant_last),
    .hold_timeout       (hold_timeout),
    .grant_event        (grant_event),
    .grant_error_event  (grant_error_event),
    .hold_timeout_event (hold_timeout_event),
    .list_in_use        (list_in_use),
    .list_frame         (list_frame),
    .list_head          (list_head),
    .list_release       (list_release),
    .list_settling      (list_settling),
    .channel_active     (channel_active),
    .channel_chips      (channel_chips),
    .read_request       (read_request),
    .read_parity        (read_parity),
    .read_modem         (read_modem),
    .read_grant         (read_grant),
    .read_done          (read_done),
    .read_slot          (read_slot)
  );

  localparam int PERIOD = 300;
  localparam int ACK_LIMIT = 64;

  int errors = 0;
  int grants = 0;
  int timeouts = 0;
  int cycle = 0;
  int timeout_cycle = -1;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n && grant_event) begin
      grants <= grants + 1;
    end
    if (rst_n && hold_timeout_event) begin
      timeouts <= timeouts + 1;
      timeout_cycle <= cycle;
    end
  end

  task automatic mismatch(input string text);
    $display("MISMATCH %s", text);
    errors++;
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  // a grant is offered as the parser does and stays offered until it is taken; acked tells
  // whether that happened within the limit
  task automatic offer(input int modem, input int chan, input int frame, input int first, input int last,
                       input int limit, output bit acked);
    int waited;
    @(negedge clk);
    grant_valid = 1'b1;
    grant_modem = 9'(modem);
    grant_chan  = 4'(chan);
    grant_frame = 8'(frame);
    grant_first = 7'(first);
    grant_last  = 7'(last);
    acked       = 1'b0;
    waited      = 0;
    while (!acked && waited < limit) begin
      if (grant_ready) begin
        acked = 1'b1;
      end else begin
        @(negedge clk);
        waited++;
      end
    end
    if (acked) begin
      @(negedge clk);
      grant_valid = 1'b0;
    end
  endtask

  // the grant on offer is left to be taken, as a parser that holds the link does
  task automatic finish_offer(input int limit, output bit acked);
    int waited;
    acked  = 1'b0;
    waited = 0;
    while (!acked && waited < limit) begin
      if (grant_ready) begin
        acked = 1'b1;
      end else begin
        @(negedge clk);
        waited++;
      end
    end
    @(negedge clk);
    grant_valid = 1'b0;
  endtask

  task automatic grant_now(input int modem, input int chan, input int frame, input int first, input int last);
    bit acked;
    int written;
    written = grants;
    offer(modem, chan, frame, first, last, ACK_LIMIT, acked);
    if (!acked) begin
      mismatch($sformatf("grant of modem %0d channel %0d frame %0d not taken within %0d cycles", modem, chan, frame, ACK_LIMIT));
      finish_offer(1 << 20, acked);
    end
    wait_cycles(3);
    if (grants != written + 1) begin
      mismatch($sformatf("grant of modem %0d channel %0d frame %0d not written", modem, chan, frame));
    end
  endtask

  task automatic release_list(input int chan, input int parity);
    @(negedge clk);
    list_release[2 * chan + parity] = 1'b1;
    @(negedge clk);
    list_release = '0;
  endtask

  // slot read through the last cursor port
  task automatic read_table(input int parity, input int modem, output logic [31:0] slot);
    @(negedge clk);
    read_request[3] = 1'b1;
    read_parity[3]  = 1'(parity);
    read_modem[3]   = 9'(modem);
    while (!read_grant[3]) begin
      @(negedge clk);
    end
    @(negedge clk);
    read_request[3] = 1'b0;
    while (!read_done[3]) begin
      @(negedge clk);
    end
    slot = read_slot[parity];
  endtask

  task automatic expect_list(input int chan, input int parity, input int frame, input int head, input string text);
    int index;
    index = 2 * chan + parity;
    if (!list_in_use[index] || list_frame[index] != 8'(frame) || list_head[index] != 9'(head)) begin
      mismatch($sformatf("%s: list (%0d, %0d) in use %0b frame %0d head %0d, expected frame %0d head %0d",
                         text, chan, parity, list_in_use[index], list_frame[index], list_head[index], frame, head));
    end
  endtask

  task automatic expect_link(input int parity, input int modem, input int next, input string text);
    logic [31:0] slot;
    read_table(parity, modem, slot);
    if (!slot[12] || slot[11:3] != 9'(next)) begin
      mismatch($sformatf("%s: slot of modem %0d links %0b to %0d, expected modem %0d", text, modem, slot[12], slot[11:3], next));
    end
  endtask

  initial begin
    bit          acked;
    int          written;
    int          timeouts_before;
    int          quiet_from;
    int          settle_from;
    logic [31:0] slot;

    grant_valid    = 1'b0;
    grant_modem    = '0;
    grant_chan     = '0;
    grant_frame    = '0;
    grant_first    = '0;
    grant_last     = '0;
    hold_timeout   = 24'(PERIOD);
    list_release   = '0;
    channel_active = '1;
    channel_chips  = '0;
    read_request   = '0;
    read_parity    = '0;
    read_modem     = '0;
    rst_n          = 1'b0;
    wait_cycles(4);
    rst_n = 1'b1;

    // the slots are cleared first
    wait_cycles(520);

    // a grant for a list of another frame is set aside, and the next grant of another channel
    // is written while it waits
    grant_now(1, 0, 0, 0, 9);
    expect_list(0, 0, 0, 1, "first grant of channel 0");
    written = grants;
    offer(2, 0, 2, 0, 9, ACK_LIMIT, acked);
    if (!acked) begin
      mismatch("grant of channel 0 frame 2 behind the list of frame 0 not set aside");
      finish_offer(1 << 20, acked);
    end
    wait_cycles(3);
    if (grants != written) begin
      mismatch("grant of channel 0 frame 2 written while the list holds frame 0");
    end
    grant_now(3, 1, 0, 0, 5);
    expect_list(1, 0, 0, 3, "grant of channel 1 behind the waiting one");
    expect_list(0, 0, 0, 1, "list of channel 0 while its grant waits");

    // a second grant of the waiting channel joins it aside, and a grant of another channel
    // behind it is written at once
    written = grants;
    offer(4, 0, 2, 10, 19, ACK_LIMIT, acked);
    if (!acked) begin
      mismatch("second grant of channel 0 not set aside behind the first");
      finish_offer(1 << 20, acked);
    end
    wait_cycles(3);
    if (grants != written) begin
      mismatch("second grant of channel 0 written while the first waits");
    end
    grant_now(5, 1, 1, 0, 5);
    expect_list(1, 1, 1, 5, "grant of channel 1 behind the two that wait");

    // the release of frame 0 writes the two grants in the order sent, and the list stays
    // settling until both have been tried
    written = grants;
    release_list(0, 0);
    if (!list_settling[0]) begin
      mismatch("list (0, 0) not settling after its release while grants of channel 0 wait");
    end
    wait_cycles(40);
    if (grants != written + 2) begin
      mismatch($sformatf("%0d grants written after the release of channel 0, expected 2", grants - written));
    end
    if (list_settling[0]) begin
      mismatch("list (0, 0) still settling once the grants of channel 0 are written");
    end
    expect_list(0, 0, 2, 2, "channel 0 after the release");
    expect_link(0, 2, 4, "channel 0 frame 2");

    // a slot whose frame bits alias a later frame of its old list does not hold the grant:
    // modem 20 was in frame 1 of channel 2, which now runs frame 17 with modems 21 to 23
    grant_now(20, 2, 1, 0, 3);
    release_list(2, 1);
    grant_now(21, 2, 17, 0, 3);
    grant_now(22, 2, 17, 4, 7);
    grant_now(23, 2, 17, 8, 11);
    expect_list(2, 1, 17, 21, "channel 2 frame 17");
    expect_link(1, 21, 22, "channel 2 frame 17");
    expect_link(1, 22, 23, "channel 2 frame 17");
    written = grants;
    offer(20, 3, 5, 0, 3, ACK_LIMIT, acked);
    if (!acked) begin
      mismatch("grant of modem 20 on channel 3 held by the list of channel 2 frame 17, which does not hold it");
      finish_offer(1 << 20, acked);
    end
    wait_cycles(3);
    if (grants != written + 1) begin
      mismatch("grant of modem 20 on channel 3 not written");
    end
    expect_list(3, 1, 5, 20, "channel 3 frame 5");

    // the walk finds modem 23 at the tail, so its grant on channel 4 waits aside until that
    // list is released
    written = grants;
    offer(23, 4, 5, 0, 3, ACK_LIMIT, acked);
    if (!acked) begin
      mismatch("grant of modem 23 on channel 4 not set aside");
      finish_offer(1 << 20, acked);
    end
    wait_cycles(3);
    if (grants != written || list_in_use[9]) begin
      mismatch("grant of modem 23 on channel 4 written while modem 23 stands in the list of channel 2");
    end
    release_list(2, 1);
    wait_cycles(20);
    if (grants != written + 1) begin
      mismatch("grant of modem 23 on channel 4 not written after the release of channel 2");
    end
    expect_list(4, 1, 5, 23, "channel 4 after the release of channel 2");

    // a list of a channel that is still heard is never timed out, and once the channel has
    // been quiet for a whole period the waiting grant releases it
    grant_now(30, 5, 0, 0, 3);
    timeouts_before = timeouts;
    written = grants;
    offer(31, 5, 2, 0, 3, ACK_LIMIT, acked);
    if (!acked) begin
      mismatch("grant of channel 5 frame 2 not set aside");
      finish_offer(1 << 20, acked);
    end
    for (int n = 0; n < 20; n++) begin
      @(negedge clk);
      channel_active[5] = 1'b1;
      @(negedge clk);
      channel_active[5] = 1'b0;
      quiet_from = cycle;
      wait_cycles(PERIOD / 2);
    end
    if (timeouts != timeouts_before || grants != written) begin
      mismatch($sformatf("list of channel 5 timed out while the channel was heard every %0d cycles", PERIOD / 2));
    end
    wait_cycles(2 * PERIOD);
    if (timeouts != timeouts_before + 1) begin
      mismatch($sformatf("%0d time-outs after channel 5 fell quiet, expected 1", timeouts - timeouts_before));
    end else if (timeout_cycle - quiet_from < PERIOD || timeout_cycle - quiet_from > 2 * PERIOD + 16) begin
      mismatch($sformatf("time-out %0d cycles after channel 5 fell quiet, expected %0d to %0d", timeout_cycle - quiet_from, PERIOD, 2 * PERIOD + 16));
    end
    if (grants != written + 1) begin
      mismatch("grant of channel 5 frame 2 not written after the time-out");
    end
    expect_list(5, 0, 2, 31, "channel 5 after the time-out");
    channel_active[5] = 1'b1;

    // a channel that has been quiet for two periods begins a frame: its chips alone keep a
    // grant that waits for its list from timing out, and once they stop the list times out
    grant_now(32, 5, 1, 0, 3);
    channel_active[5] = 1'b0;
    wait_cycles(2 * PERIOD + 16);
    timeouts_before = timeouts;
    written = grants;
    fork
      begin
        for (int n = 0; n < 3 * PERIOD / 25; n++) begin
          @(negedge clk);
          channel_chips[5] = 1'b1;
          @(negedge clk);
          channel_chips[5] = 1'b0;
          quiet_from = cycle;
          wait_cycles(23);
        end
      end
      begin
        wait_cycles(5);
        offer(33, 5, 3, 0, 3, ACK_LIMIT, acked);
        if (!acked) begin
          mismatch("grant of channel 5 frame 3 not set aside");
          finish_offer(1 << 20, acked);
        end
      end
    join
    if (timeouts != timeouts_before || grants != written) begin
      mismatch("list of channel 5 timed out while chips of its frame were arriving after two quiet periods");
    end
    wait_cycles(2 * PERIOD + 16);
    if (timeouts != timeouts_before + 1) begin
      mismatch($sformatf("%0d time-outs after the chips of channel 5 stopped, expected 1", timeouts - timeouts_before));
    end
    if (grants != written + 1) begin
      mismatch("grant of channel 5 frame 3 not written after the time-out");
    end
    expect_list(5, 1, 3, 33, "channel 5 after its chips stopped");
    channel_active[5] = 1'b1;

    // every entry of the store aside in use: channel 6 fills it behind its list of frame 0, a
    // grant of channel 7 for a free list is still written at once, and the next grant of
    // channel 6 and every packet behind it stay in the parser until the store drains
    grant_now(40, 6, 0, 0, 0);
    written = grants;
    for (int n = 0; n < u_dut.ASIDE; n++) begin
      offer(100 + n, 6, 2, n, n, ACK_LIMIT, acked);
      if (!acked) begin
        mismatch($sformatf("grant %0d of channel 6 frame 2 not set aside", n));
        finish_offer(1 << 20, acked);
      end
    end
    wait_cycles(3);
    if (grants != written) begin
      mismatch("grants of channel 6 frame 2 written while the list holds frame 0");
    end
    grant_now(50, 7, 0, 0, 3);
    expect_list(7, 0, 0, 50, "channel 7 beside the full store");
    written = grants;
    offer(99, 6, 2, 100, 100, 200, acked);
    if (acked) begin
      mismatch("grant of channel 6 taken while every entry aside is in use");
    end
    release_list(6, 0);
    finish_offer(20 * u_dut.ASIDE, acked);
    if (!acked) begin
      mismatch("grant of channel 6 not taken once the store drained");
    end
    wait_cycles(20);
    if (grants != written + u_dut.ASIDE + 1) begin
      mismatch($sformatf("%0d grants written after the release of channel 6, expected %0d", grants - written, u_dut.ASIDE + 1));
    end
    expect_list(6, 0, 2, 100, "channel 6 after its store drained");
    expect_link(0, 100 + u_dut.ASIDE - 1, 99, "channel 6 frame 2, last link");

    // a grant of a channel without grants aside that must wait while the store is full stays
    // in the parser, and is written once its own list is released
    grant_now(60, 8, 0, 0, 0);
    for (int n = 0; n < u_dut.ASIDE; n++) begin
      offer(200 + n, 6, 4, n, n, ACK_LIMIT, acked);
    end
    written = grants;
    offer(61, 8, 2, 0, 0, 200, acked);
    if (acked) begin
      mismatch("grant of channel 8 that must wait taken while every entry aside is in use");
    end
    release_list(8, 0);
    finish_offer(ACK_LIMIT, acked);
    if (!acked) begin
      mismatch("grant of channel 8 not taken once its list was released");
    end
    wait_cycles(3);
    if (grants != written + 1) begin
      mismatch("grant of channel 8 not written once its list was released");
    end
    expect_list(8, 0, 2, 61, "channel 8 after the release of its list");

    // a list settles for one attempt of its channel picked after the release, however often
    // other lists are released meanwhile: channels 9 to 15 each have a grant aside behind
    // their list of frame 0, and list (15, 1) is released while another list is released
    // every fourth cycle
    release_list(6, 0);
    wait_cycles(20 * u_dut.ASIDE);
    for (int c = 9; c < 16; c++) begin
      grant_now(300 + c, c, 0, 0, 0);
      offer(320 + c, c, 2, 0, 0, ACK_LIMIT, acked);
    end
    wait_cycles(100);
    fork
      begin
        for (int n = 0; n < 100; n++) begin
          @(negedge clk);
          list_release[17] = 1'b1;
          @(negedge clk);
          list_release[17] = 1'b0;
          wait_cycles(2);
        end
      end
      begin
        wait_cycles(20);
        @(negedge clk);
        list_release[31] = 1'b1;
        @(negedge clk);
        list_release[31] = 1'b0;
        settle_from = cycle;
        wait_cycles(1);
        while (list_settling[31] && cycle - settle_from < 300) begin
          @(negedge clk);
        end
        if (list_settling[31]) begin
          mismatch("list (15, 1) still settling 300 cycles after its release, while other lists are released every fourth cycle");
        end
      end
    join

    if (errors != 0) begin
      $error("%0d mismatches", errors);
    end else begin
      $display("every grant matched the model");
    end
    $finish;
  end

endmodule
