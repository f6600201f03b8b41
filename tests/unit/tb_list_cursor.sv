`timescale 1ns / 1ps

module tb_list_cursor;

  logic clk = 1'b0;
  always #5 clk = !clk;

  logic             rst_n;
  logic             res_valid;
  logic             res_ready;
  logic [50:0]      res_data;
  logic [7:0]       list_in_use;
  logic [7:0][7:0]  list_frame;
  logic [7:0][8:0]  list_head;
  logic [7:0]       list_release;
  logic [7:0]       list_settling;
  logic [3:0]       channel_active;
  logic             read_request;
  logic             read_parity;
  logic [8:0]       read_modem;
  logic             read_grant;
  logic             read_done;
  logic [1:0][31:0] read_slot;
  logic             word_valid;
  logic [47:0]      word_data;
  logic             ungranted;

  dsb_list_cursor #(
    .PARTITION (2'd0)
  ) u_dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .res_valid      (res_valid),
    .res_ready      (res_ready),
    .res_data       (res_data),
    .list_in_use    (list_in_use),
    .list_frame     (list_frame),
    .list_head      (list_head),
    .list_release   (list_release),
    .list_settling  (list_settling),
    .channel_active (channel_active),
    .read_request   (read_request),
    .read_parity    (read_parity),
    .read_modem     (read_modem),
    .read_grant     (read_grant),
    .read_done      (read_done),
    .read_slot      (read_slot),
    .word_valid     (word_valid),
    .word_ready     (1'b1),
    .word_data      (word_data),
    .ungranted_room (1'b1),
    .ungranted      (ungranted)
  );

  localparam int CHANNEL = 1;
  localparam int SETTLE = 30;

  int errors = 0;
  int words = 0;
  int misses = 0;
  int word_modem = -1;

  task automatic mismatch(input string text);
    $display("MISMATCH %s", text);
    errors++;
  endtask

  // the table's read port: a request is granted at once and its slot returns two cycles
  // later, holding a grant of codes 0 to 127 of the channel with no next modem
  logic [1:0] read_stage;

  assign read_grant = read_request;
  assign read_done  = read_stage[1];

  always_ff @(posedge clk) begin
    read_stage <= {read_stage[0], read_request & rst_n};
    read_slot  <= '{default: {1'b1, 2'd0, 2'(CHANNEL), 7'd0, 7'd127, 1'b0, 9'd0, 3'd0}};
    if (rst_n && word_valid) begin
      words      <= words + 1;
      word_modem <= int'(word_data[47:39]);
    end
    if (rst_n && ungranted) begin
      misses <= misses + 1;
    end
  end

  // the table's side of a release: the list is free one cycle after the release and stays
  // settling while the grants aside are tried, and the grant of the new frame is written
  // before the settling ends
  task automatic table_side(input int index, input int frame, input int modem, input bit released);
    if (!released) begin
      while (!list_release[index]) begin
        @(negedge clk);
      end
      @(negedge clk);
      list_in_use[index]   = 1'b0;
      list_settling[index] = 1'b1;
    end
    repeat (SETTLE) @(negedge clk);
    list_in_use[index] = 1'b1;
    list_frame[index]  = 8'(frame);
    list_head[index]   = 9'(modem);
    @(negedge clk);
    list_settling[index] = 1'b0;
  endtask

  task automatic offer(input logic [50:0] data);
    @(negedge clk);
    res_valid = 1'b1;
    res_data  = data;
    while (!res_ready) begin
      @(negedge clk);
    end
    @(negedge clk);
    res_valid = 1'b0;
  endtask

  // an interval of the channel with one result, code 0, and its marker, which does not end
  // the frame
  task automatic send_result(input int frame);
    logic [50:0] data;
    data = '0;
    data[48:47] = 2'(CHANNEL);
    data[33:26] = 8'(frame);
    data[25:0]  = 26'h0123456;
    offer(data);
    data[50]    = 1'b1;
    data[46:40] = 7'd0;
    offer(data);
  endtask

  task automatic expect_word(input int words_before, input int misses_before, input int modem, input string text);
    repeat (SETTLE + 20) @(negedge clk);
    if (words != words_before + 1 || word_modem != modem || misses != misses_before) begin
      mismatch($sformatf("%s: %0d words, last of modem %0d, %0d ungranted results, expected one word of modem %0d",
                         text, words - words_before, word_modem, misses - misses_before, modem));
    end
  endtask

  initial begin
    int words_before;
    int misses_before;
    res_valid     = 1'b0;
    res_data      = '0;
    list_in_use   = '0;
    list_frame    = '0;
    list_head     = '0;
    list_settling = '0;
    rst_n         = 1'b0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);

    // a result of frame 12 finds the list of its parity still holding frame 10: it releases
    // that list and waits until the grant of frame 12 that stood aside has been written
    words_before  = words;
    misses_before = misses;
    list_in_use[2 * CHANNEL] = 1'b1;
    list_frame[2 * CHANNEL]  = 8'd10;
    list_head[2 * CHANNEL]   = 9'd7;
    fork
      send_result(12);
      table_side(2 * CHANNEL, 12, 33, 0);
    join
    expect_word(words_before, misses_before, 33, "result of frame 12 behind the list of frame 10");

    // a result of frame 13 that comes while its list settles after a release by a marker
    // waits for the grants aside as well
    @(negedge clk);
    words_before  = words;
    misses_before = misses;
    list_settling[2 * CHANNEL + 1] = 1'b1;
    fork
      send_result(13);
      table_side(2 * CHANNEL + 1, 13, 44, 1);
    join
    expect_word(words_before, misses_before, 44, "result of frame 13 while its list settles");

    if (errors != 0) begin
      $error("%0d mismatches", errors);
    end else begin
      $display("every word matched the model");
    end
    $finish;
  end

endmodule
