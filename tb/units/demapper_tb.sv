`timescale 1ns / 1ps

module demapper_tb
  import peacock_pkg::*;
#(
  parameter int DEPTH = QUEUE_DEPTH
);

  localparam logic [1:0] MODE_DISABLED = 2'd0;
  localparam logic [1:0] MODE_ACQUIRE = 2'd1;
  localparam logic [1:0] MODE_RUNNING = 2'd2;
  localparam logic [7:0] SUBTYPE = 8'h02;
  localparam int REACQUIRE_COUNT = 4;

  // clocks and resets
  logic clk_eth = 1'b0;
  logic clk_core = 1'b0;
  logic eth_rst_n = 1'b0;
  logic core_rst_n = 1'b0;
  logic eth_core_up = 1'b0;
  logic core_eth_up = 1'b0;

  always #6.4 clk_eth = !clk_eth;
  always #6.51 clk_core = !clk_core;

  // device under test
  logic [127:0] eth_rx_data = '0;
  logic eth_rx_valid = 1'b0;
  logic eth_rx_sop = 1'b0;
  logic eth_rx_eop = 1'b0;
  logic [3:0] eth_rx_empty = '0;
  logic eth_rx_error = 1'b0;
  logic eth_rx_ready;
  logic write_enable;
  logic [JITTER_ROW_BITS-1:0] write_row;
  logic [127:0] write_data;
  logic [LINKS-1:0] position_send = '0;
  logic [LINKS-1:0][34:0] position_data = '0;
  logic [LINKS-1:0] position_busy;
  logic [LINKS-1:0][JITTER_SLOTS-1:0] slot_freed_toggle = '0;
  logic [LINKS-1:0][JITTER_SLOTS-1:0] data_freed_toggle = '0;
  logic [LINKS-1:0][JITTER_SLOTS-1:0] slot_filled_toggle;
  logic [LINKS-1:0][JITTER_SLOTS-1:0] data_filled_toggle;
  slot_meta_t [LINKS-1:0][JITTER_SLOTS-1:0] slot_meta;
  logic [LINKS-1:0] reacquire_toggle;
  logic rx_packet;
  logic drop_header;
  logic [LINKS-1:0] rx_payload;
  logic [LINKS-1:0] drop_window;
  logic [LINKS-1:0] drop_slot;

  demapper #(
    .DEPTH(DEPTH)
  ) dut (
    .clk_eth(clk_eth),
    .eth_rst_n(eth_rst_n),
    .eth_core_up(eth_core_up),
    .scan_en(1'b0),
    .subtype(SUBTYPE),
    .eth_rx_data(eth_rx_data),
    .eth_rx_valid(eth_rx_valid),
    .eth_rx_sop(eth_rx_sop),
    .eth_rx_eop(eth_rx_eop),
    .eth_rx_empty(eth_rx_empty),
    .eth_rx_error(eth_rx_error),
    .eth_rx_ready(eth_rx_ready),
    .write_enable(write_enable),
    .write_row(write_row),
    .write_data(write_data),
    .clk_core(clk_core),
    .core_rst_n(core_rst_n),
    .core_eth_up(core_eth_up),
    .position_send(position_send),
    .position_data(position_data),
    .position_busy(position_busy),
    .slot_freed_toggle(slot_freed_toggle),
    .data_freed_toggle(data_freed_toggle),
    .slot_filled_toggle(slot_filled_toggle),
    .data_filled_toggle(data_filled_toggle),
    .slot_meta(slot_meta),
    .reacquire_toggle(reacquire_toggle),
    .rx_packet(rx_packet),
    .drop_header(drop_header),
    .rx_payload(rx_payload),
    .drop_window(drop_window),
    .drop_slot(drop_slot)
  );

  // results
  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $error("FAIL %s", what);
    end
  endtask

  // event counters and jitter buffer image
  int count_packet = 0;
  int count_header = 0;
  int count_payload [LINKS];
  int count_window [LINKS];
  int count_slot [LINKS];
  int count_reacquire [LINKS];
  int writes = 0;
  int writes_outside = 0;
  int writes_owned = 0;
  logic [127:0] buffer [512];
  logic [JITTER_ROW_BITS-1:0] expected_row_base = '0;
  bit row_check = 1'b1;

  initial begin
    for (int link = 0; link < LINKS; link++) begin
      count_payload[link] = 0;
      count_window[link] = 0;
      count_slot[link] = 0;
      count_reacquire[link] = 0;
    end
  end

  // filled toggle against the macro write of the last word, which the wrapper makes one edge after it takes the word
  int eth_cycle = 0;
  int last_word_cycle [LINKS][JITTER_SLOTS];
  logic [LINKS-1:0][JITTER_SLOTS-1:0] filled_seen = '0;
  int filled_early = 0;
  int filled_changes = 0;

  // data slots handed to the release, from the filled toggle of their entry until the stand-in returns them
  logic [LINKS-1:0][JITTER_SLOTS-1:0] data_held = '0;

  initial begin
    for (int link = 0; link < LINKS; link++) begin
      for (int slot = 0; slot < JITTER_SLOTS; slot++) begin
        last_word_cycle[link][slot] = -100;
      end
    end
  end

  always @(posedge clk_eth) begin
    int slot;
    eth_cycle++;
    for (int link = 0; link < LINKS; link++) begin
      for (int entry = 0; entry < JITTER_SLOTS; entry++) begin
        if (eth_core_up && slot_filled_toggle[link][entry] != filled_seen[link][entry]) begin
          slot = int'(slot_meta[link][entry].sequence_number[2:0]);
          filled_changes++;
          data_held[link][slot] = 1'b1;
          if (eth_cycle - last_word_cycle[link][slot] < 2) begin
            filled_early++;
            $error("FAIL filled toggle of link %0d entry %0d %0d cycles after its last word", link, entry, eth_cycle - last_word_cycle[link][slot]);
          end
        end
      end
    end
    filled_seen = slot_filled_toggle;
    if (write_enable && write_row[3:0] == 4'd15) begin
      last_word_cycle[write_row[8:7]][write_row[6:4]] = eth_cycle;
    end
  end

  // reacquire edges, so that two toggles never pass for none
  logic [LINKS-1:0] reacquire_seen = '0;

  always @(posedge clk_eth) begin
    for (int link = 0; link < LINKS; link++) begin
      if (eth_core_up && reacquire_toggle[link] != reacquire_seen[link]) count_reacquire[link]++;
    end
    reacquire_seen = reacquire_toggle;
  end

  always @(posedge clk_eth) begin
    if (rx_packet) count_packet++;
    if (drop_header) count_header++;
    for (int link = 0; link < LINKS; link++) begin
      if (rx_payload[link]) count_payload[link]++;
      if (drop_window[link]) count_window[link]++;
      if (drop_slot[link]) count_slot[link]++;
    end
    if (write_enable) begin
      writes++;
      buffer[write_row] = write_data;
      if (row_check && write_row[JITTER_ROW_BITS-1:4] != expected_row_base[JITTER_ROW_BITS-1:4]) writes_outside++;
      if (data_held[write_row[8:7]][write_row[6:4]]) writes_owned++;
    end
  end

  // release side stand-in, core clock
  logic [LINKS-1:0] generation = '0;

  task automatic send_position(input int link, input logic [1:0] mode, input logic [31:0] position);
    @(posedge clk_core);
    while (position_busy[link]) @(posedge clk_core);
    position_send[link] <= 1'b1;
    position_data[link] <= {mode, generation[link], position};
    @(posedge clk_core);
    position_send[link] <= 1'b0;
    repeat (12) @(posedge clk_core);
  endtask

  // the release hands an entry back at its commit and its data slot after the last read, or both at once
  task automatic free_entry(input int link, input logic [31:0] sequence_number);
    @(posedge clk_core);
    slot_freed_toggle[link][entry_of(sequence_number)] <= !slot_freed_toggle[link][entry_of(sequence_number)];
    repeat (6) @(posedge clk_eth);
  endtask

  task automatic free_data(input int link, input logic [31:0] sequence_number);
    @(posedge clk_core);
    data_freed_toggle[link][data_slot_of(sequence_number)] <= !data_freed_toggle[link][data_slot_of(sequence_number)];
    data_held[link][data_slot_of(sequence_number)] = 1'b0;
    repeat (6) @(posedge clk_eth);
  endtask

  task automatic free_payload(input int link, input logic [31:0] sequence_number);
    @(posedge clk_core);
    slot_freed_toggle[link][entry_of(sequence_number)] <= !slot_freed_toggle[link][entry_of(sequence_number)];
    data_freed_toggle[link][data_slot_of(sequence_number)] <= !data_freed_toggle[link][data_slot_of(sequence_number)];
    data_held[link][data_slot_of(sequence_number)] = 1'b0;
    repeat (6) @(posedge clk_eth);
  endtask

  // packet source
  typedef struct {
    logic [15:0] ethertype;
    logic [7:0] subtype;
    logic [7:0] flow;
    logic [15:0] length;
    logic [7:0] index;
    logic [7:0] flags;
    int words;
    int error_word;
    int sop_word;
    logic [3:0] empty;
    int gap_percent;
    bit ends;
  } shape_t;

  function automatic shape_t good_shape(input int link);
    shape_t shape;
    shape.ethertype = ETHERTYPE;
    shape.subtype = SUBTYPE;
    shape.flow = 8'(link);
    shape.length = 16'(PAYLOAD_BYTES);
    shape.index = 8'd7;
    shape.flags = 8'h02;
    shape.words = PACKET_WORDS;
    shape.error_word = -1;
    shape.sop_word = -1;
    shape.empty = 4'd0;
    shape.gap_percent = 0;
    shape.ends = 1'b1;
    return shape;
  endfunction

  function automatic logic [127:0] payload_word(input logic [31:0] sequence_number, input int word);
    return {sequence_number, 8'(word), 24'hC0FFEE, ~sequence_number, 32'(word * 32'h01010101) ^ 32'h5A5A_A5A5};
  endfunction

  function automatic logic [63:0] time_of(input logic [31:0] sequence_number);
    return 64'h0000_0123_0000_0000 + 64'(sequence_number) * 64'd2083;
  endfunction

  task automatic send_packet(input shape_t shape, input logic [31:0] sequence_number, input bit back_to_back = 1'b0);
    logic [127:0] word0;
    logic [127:0] word1;
    word0 = {48'h0200_0000_0001, 48'h0200_0000_0002, shape.ethertype, shape.subtype, shape.flow};
    word1 = {shape.length, sequence_number, time_of(sequence_number), shape.index, shape.flags};
    for (int word = 0; word < shape.words; word++) begin
      while ($urandom_range(99) < shape.gap_percent) begin
        @(posedge clk_eth);
        eth_rx_valid <= 1'b0;
      end
      @(posedge clk_eth);
      eth_rx_valid <= 1'b1;
      eth_rx_sop <= word == 0 || word == shape.sop_word;
      eth_rx_eop <= shape.ends && word == shape.words - 1;
      eth_rx_empty <= word == shape.words - 1 ? shape.empty : 4'd0;
      eth_rx_error <= word == shape.error_word;
      eth_rx_data <= word == 0 ? word0 : word == 1 ? word1 : payload_word(sequence_number, word - 2);
    end
    @(posedge clk_eth);
    eth_rx_valid <= 1'b0;
    eth_rx_sop <= 1'b0;
    eth_rx_eop <= 1'b0;
    eth_rx_error <= 1'b0;
    eth_rx_empty <= 4'd0;
    if (!back_to_back) begin
      repeat (6) @(posedge clk_eth);
    end
  endtask

  function automatic int entry_of(input logic [31:0] sequence_number);
    return int'(sequence_number % 32'(DEPTH));
  endfunction

  function automatic int data_slot_of(input logic [31:0] sequence_number);
    return int'(sequence_number % 32'(JITTER_SLOTS));
  endfunction

  // send one well-formed packet and check its outcome: 0 accepted, 1 window, 2 slot
  typedef enum int {ACCEPT, WINDOW, SLOT, HEADER} outcome_t;

  task automatic expect_packet(input int link, input logic [31:0] sequence_number, input outcome_t outcome, input string what,
                               input int gap_percent = 0);
    shape_t shape;
    int entry;
    int slot;
    int writes_before;
    int payload_before;
    int window_before;
    int slot_before;
    int header_before;
    logic filled_before;
    logic [JITTER_SLOTS-1:0] data_before;
    shape = good_shape(link);
    shape.gap_percent = gap_percent;
    entry = entry_of(sequence_number);
    slot = data_slot_of(sequence_number);
    writes_before = writes;
    payload_before = count_payload[link];
    window_before = count_window[link];
    slot_before = count_slot[link];
    header_before = count_header;
    filled_before = slot_filled_toggle[link][entry];
    data_before = data_filled_toggle[link];
    expected_row_base = JITTER_ROW_BITS'({2'(link), 3'(slot), 4'd0});
    send_packet(shape, sequence_number);
    check(count_payload[link] - payload_before == (outcome == ACCEPT ? 1 : 0), {what, ": payload count"});
    check(count_window[link] - window_before == (outcome == WINDOW ? 1 : 0), {what, ": window count"});
    check(count_slot[link] - slot_before == (outcome == SLOT ? 1 : 0), {what, ": slot count"});
    check(count_header == header_before, {what, ": header count"});
    if (outcome == ACCEPT) begin
      check(writes - writes_before == PAYLOAD_WORDS, {what, ": sixteen writes"});
      check(slot_filled_toggle[link][entry] != filled_before, {what, ": filled toggled"});
      check((data_filled_toggle[link] ^ data_before) == JITTER_SLOTS'(1) << slot, {what, ": data slot filled toggled"});
      check(slot_meta[link][entry].sequence_number == sequence_number, {what, ": sequence in metadata"});
      check(slot_meta[link][entry].presentation_time == time_of(sequence_number), {what, ": time in metadata"});
      check(slot_meta[link][entry].payload_index == 5'd7 && slot_meta[link][entry].resync && !slot_meta[link][entry].fill,
            {what, ": index and flags in metadata"});
      check(slot_meta[link][entry].generation == generation[link], {what, ": generation in metadata"});
      for (int word = 0; word < PAYLOAD_WORDS; word++) begin
        check(buffer[{2'(link), 3'(slot), 4'(word)}] == payload_word(sequence_number, word), {what, ": payload data"});
      end
    end else begin
      check(writes == writes_before, {what, ": no write"});
      check(slot_filled_toggle[link][entry] == filled_before, {what, ": filled unchanged"});
      check(data_filled_toggle[link] == data_before, {what, ": data slots unchanged"});
    end
  endtask

  // malformed packet: counted as a header drop and never handed over
  task automatic expect_header_drop(input shape_t shape, input logic [31:0] sequence_number, input int packets, input string what);
    int header_before;
    int packet_before;
    logic [LINKS-1:0][JITTER_SLOTS-1:0] filled_before;
    int payload_total;
    header_before = count_header;
    packet_before = count_packet;
    filled_before = slot_filled_toggle;
    payload_total = count_payload[0] + count_payload[1] + count_payload[2] + count_payload[3];
    expected_row_base = JITTER_ROW_BITS'({shape.flow[1:0], 3'(data_slot_of(sequence_number)), 4'd0});
    send_packet(shape, sequence_number);
    check(count_header - header_before == 1, {what, ": header drop counted"});
    check(count_packet - packet_before == packets, {what, ": packet count"});
    check(slot_filled_toggle == filled_before, {what, ": nothing handed over"});
    check(count_payload[0] + count_payload[1] + count_payload[2] + count_payload[3] == payload_total, {what, ": no payload counted"});
  endtask

  task automatic core_down();
    @(posedge clk_eth);
    eth_core_up <= 1'b0;
    core_eth_up <= 1'b0;
    core_rst_n <= 1'b0;
    slot_freed_toggle <= '0;
    data_freed_toggle <= '0;
    data_held = '0;
    repeat (8) @(posedge clk_eth);
  endtask

  task automatic core_up();
    @(posedge clk_core);
    core_rst_n <= 1'b1;
    repeat (2) @(posedge clk_core);
    core_eth_up <= 1'b1;
    @(posedge clk_eth);
    eth_core_up <= 1'b1;
    repeat (4) @(posedge clk_eth);
  endtask

  // misses on a running link, each checked for the number of reacquires it has caused so far
  task automatic expect_misses(input int link, input logic [31:0] numbers [$], input int stop_after, input string what);
    int edges_before;
    edges_before = count_reacquire[link];
    for (int miss = 0; miss < numbers.size(); miss++) begin
      expect_packet(link, numbers[miss], WINDOW, what);
      check(count_reacquire[link] - edges_before == (stop_after > 0 && miss + 1 >= stop_after ? 1 : 0),
            $sformatf("%s: reacquires after miss %0d", what, miss + 1));
    end
  endtask

  // an acquire report clears the count and a pending reacquire
  task automatic rearm(input int link, input logic [31:0] position);
    send_position(link, MODE_ACQUIRE, 32'd0);
    send_position(link, MODE_RUNNING, position);
  endtask

  // watchdog
  initial begin
    #2ms;
    $error("FAIL watchdog");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

  logic [LINKS-1:0][JITTER_SLOTS-1:0] filled_snapshot;
  slot_meta_t held_meta;
  logic reacquire_before;
  int packet_before;
  int header_before;
  shape_t shape;
  logic [31:0] position;
  logic [31:0] restart;
  logic [31:0] ahead;
  logic [31:0] behind;
  int edges_before;
  int stop_packet;
  bit reacquired;
  int packet_number;

  initial begin
    $display("queue depth %0d", DEPTH);

    // reset
    repeat (4) @(posedge clk_eth);
    check(!eth_rx_ready, "ready low in reset");
    eth_rst_n <= 1'b1;
    core_up();
    check(eth_rx_ready, "ready high after reset");

    // disabled link drops
    expect_packet(0, 32'd5, SLOT, "disabled link");

    // acquire takes the first packet as its base
    send_position(0, MODE_ACQUIRE, 32'd0);
    expect_packet(0, 32'd100, ACCEPT, "acquire first");
    expect_packet(0, 32'(100 + DEPTH), WINDOW, "acquire outside base window");
    expect_packet(0, 32'd101, ACCEPT, "acquire second");
    expect_packet(0, 32'd101, SLOT, "duplicate");
    expect_packet(0, 32'd99, WINDOW, "behind base");

    // metadata held while the slot is owned
    held_meta = slot_meta[0][entry_of(32'd100)];
    expect_packet(0, 32'd100, SLOT, "duplicate of owned slot");
    check(slot_meta[0][entry_of(32'd100)] == held_meta, "metadata held while owned");

    // running window follows the release position
    send_position(0, MODE_RUNNING, 32'd100);
    expect_packet(0, 32'(100 + DEPTH), WINDOW, "running, one past the window");
    free_payload(0, 32'd100);
    send_position(0, MODE_RUNNING, 32'd101);
    expect_packet(0, 32'(100 + DEPTH), ACCEPT, "running, freed slot reused");
    expect_packet(0, 32'd102, ACCEPT, "running, inside window", 40);

    // a payload returned late frees its slot for the next turn
    free_payload(0, 32'd101);
    free_payload(0, 32'd102);
    send_position(0, MODE_RUNNING, 32'd103);
    expect_packet(0, 32'(102 + DEPTH), ACCEPT, "slot returned late, reused");

    // malformed packets on link 1
    send_position(1, MODE_ACQUIRE, 32'd0);
    shape = good_shape(1);
    shape.ethertype = 16'h0800;
    expect_header_drop(shape, 32'd40, 1, "ethertype");
    shape = good_shape(1);
    shape.subtype = 8'h03;
    expect_header_drop(shape, 32'd40, 1, "subtype");
    shape = good_shape(1);
    shape.flow = 8'd4;
    expect_header_drop(shape, 32'd40, 1, "flow");
    shape = good_shape(1);
    shape.length = 16'd255;
    expect_header_drop(shape, 32'd40, 1, "length");
    shape = good_shape(1);
    shape.index = 8'd32;
    expect_header_drop(shape, 32'd40, 1, "payload index");
    shape = good_shape(1);
    shape.error_word = 17;
    expect_header_drop(shape, 32'd40, 1, "error on last word");
    shape = good_shape(1);
    shape.empty = 4'd1;
    expect_header_drop(shape, 32'd40, 1, "empty on last word");
    shape = good_shape(1);
    shape.words = 10;
    expect_header_drop(shape, 32'd40, 1, "short");
    shape = good_shape(1);
    shape.words = 19;
    expect_header_drop(shape, 32'd40, 1, "long");
    // a packet cut by the next sop ends without eop
    shape = good_shape(1);
    shape.words = 8;
    shape.ends = 1'b0;
    packet_before = count_packet;
    header_before = count_header;
    filled_snapshot = slot_filled_toggle;
    row_check = 1'b0;
    send_packet(shape, 32'd43, 1'b1);
    send_packet(good_shape(1), 32'd40);
    row_check = 1'b1;
    check(count_header - header_before == 1, "cut packet counted as a header drop");
    check(count_packet - packet_before == 1, "cut packet not counted as received");
    check(slot_filled_toggle[1][entry_of(32'd40)] != filled_snapshot[1][entry_of(32'd40)], "slot still free after malformed packets");
    check(slot_filled_toggle[1][entry_of(32'd43)] == filled_snapshot[1][entry_of(32'd43)], "cut packet not handed over");
    for (int word = 0; word < PAYLOAD_WORDS; word++) begin
      check(buffer[{2'd1, 3'(data_slot_of(32'd40)), 4'(word)}] == payload_word(32'd40, word), "packet after a cut: data");
    end
    expect_packet(1, 32'd41, ACCEPT, "second packet after a cut");
    expect_packet(1, 32'd43, ACCEPT, "cut sequence number sent again");

    // back to back packets on two links
    send_position(3, MODE_ACQUIRE, 32'd0);
    filled_snapshot = slot_filled_toggle;
    row_check = 1'b0;
    packet_before = count_packet;
    send_packet(good_shape(3), 32'd7, 1'b1);
    send_packet(good_shape(0), 32'(103 + DEPTH), 1'b1);
    send_packet(good_shape(3), 32'd8, 1'b1);
    repeat (6) @(posedge clk_eth);
    row_check = 1'b1;
    check(count_packet - packet_before == 3, "back to back: three packets");
    check(slot_filled_toggle[3][entry_of(32'd7)] != filled_snapshot[3][entry_of(32'd7)], "back to back: link 3 first");
    check(slot_filled_toggle[3][entry_of(32'd8)] != filled_snapshot[3][entry_of(32'd8)], "back to back: link 3 second");
    check(slot_filled_toggle[0] == filled_snapshot[0], "back to back: link 0 outside window");
    for (int word = 0; word < PAYLOAD_WORDS; word++) begin
      check(buffer[{2'd3, 3'(data_slot_of(32'd8)), 4'(word)}] == payload_word(32'd8, word), "back to back: data");
    end

    // an acquiring release that reports a position moves the window
    send_position(3, MODE_ACQUIRE, 32'd10);
    expect_packet(3, 32'(10 + DEPTH), WINDOW, "acquire, past the window of the release");
    expect_packet(3, 32'(9 + DEPTH), ACCEPT, "acquire, window from the release");
    expect_packet(3, 32'd9, WINDOW, "acquire, behind the release");

    // reacquire after four sequential packets outside the window
    send_position(2, MODE_RUNNING, 32'd1000000);
    reacquire_before = reacquire_toggle[2];
    expect_packet(2, 32'd5, WINDOW, "far end restarted, 5");
    expect_packet(2, 32'd6, WINDOW, "far end restarted, 6");
    expect_packet(2, 32'd7, WINDOW, "far end restarted, 7");
    expect_packet(2, 32'd20, WINDOW, "far end restarted, 20");
    check(reacquire_toggle[2] == reacquire_before, "no reacquire on a broken run");
    expect_packet(2, 32'd21, WINDOW, "far end restarted, 21");
    expect_packet(2, 32'd22, WINDOW, "far end restarted, 22");
    check(reacquire_toggle[2] == reacquire_before, "no reacquire after three");
    expect_packet(2, 32'd23, WINDOW, "far end restarted, 23");
    check(reacquire_toggle[2] != reacquire_before, "reacquire after four");
    expect_packet(2, 32'd24, WINDOW, "far end restarted, 24");
    expect_packet(2, 32'd25, WINDOW, "far end restarted, 25");
    expect_packet(2, 32'd26, WINDOW, "far end restarted, 26");
    expect_packet(2, 32'd27, WINDOW, "far end restarted, 27");
    check(reacquire_toggle[2] != reacquire_before, "one reacquire until the release answers");
    send_position(2, MODE_ACQUIRE, 32'd0);
    send_position(2, MODE_ACQUIRE, 32'd0);
    expect_packet(2, 32'd28, ACCEPT, "reacquired, first packet");
    expect_packet(2, 32'd29, ACCEPT, "reacquired, second packet");
    send_position(2, MODE_RUNNING, 32'd28);
    expect_packet(2, 32'd30, ACCEPT, "running after reacquire");

    // a running report after every payload neither breaks the count nor sends a second reacquire
    reacquire_before = reacquire_toggle[2];
    for (int number = 500; number < 504; number++) begin
      expect_packet(2, 32'(number), WINDOW, "second restart");
      send_position(2, MODE_RUNNING, 32'd29);
    end
    check(reacquire_toggle[2] != reacquire_before, "second restart: reacquire after four");
    send_position(2, MODE_RUNNING, 32'd29);
    for (int number = 504; number < 509; number++) begin
      expect_packet(2, 32'(number), WINDOW, "second restart, release still running");
    end
    check(reacquire_toggle[2] != reacquire_before, "second restart: no other reacquire before acquire mode");

    // new generation: the base comes from the first packet, a swapped second packet falls behind it
    for (int number = 28; number < 31; number++) begin
      free_payload(2, 32'(number));
    end
    generation[2] = !generation[2];
    send_position(2, MODE_ACQUIRE, 32'd0);
    expect_packet(2, 32'd511, ACCEPT, "swapped pair, second number first");
    expect_packet(2, 32'd510, WINDOW, "swapped pair, first number behind the base");
    send_position(2, MODE_ACQUIRE, 32'd511);
    expect_packet(2, 32'd600, WINDOW, "acquire report of the same generation keeps the base");
    expect_packet(2, 32'd512, ACCEPT, "acquire report of the same generation, inside the window");
    reacquire_before = reacquire_toggle[2];
    for (int number = 601; number < 606; number++) begin
      expect_packet(2, 32'(number), WINDOW, "acquiring: misses do not count");
    end
    check(reacquire_toggle[2] == reacquire_before, "acquiring: no reacquire");

    // a packet keeps the generation of its acceptance when the release stops during its write
    free_payload(2, 32'd511);
    free_payload(2, 32'd512);
    filled_snapshot = slot_filled_toggle;
    expected_row_base = JITTER_ROW_BITS'({2'd2, 3'(data_slot_of(32'd513)), 4'd0});
    fork
      send_packet(good_shape(2), 32'd513);
      begin
        repeat (8) @(posedge clk_eth);
        generation[2] = !generation[2];
        send_position(2, MODE_ACQUIRE, 32'd0);
      end
    join
    check(slot_filled_toggle[2][entry_of(32'd513)] != filled_snapshot[2][entry_of(32'd513)], "stop during a write: packet handed over");
    check(slot_meta[2][entry_of(32'd513)].generation != generation[2], "stop during a write: old generation in metadata");
    expect_packet(2, 32'd900, ACCEPT, "new generation takes a new base");
    check(slot_meta[2][entry_of(32'd900)].generation == generation[2], "new generation in metadata");

    // back-to-back duplicates: the second finds the slot busy
    free_payload(2, 32'd513);
    packet_before = writes;
    header_before = count_payload[2];
    reacquire_before = count_slot[2];
    filled_snapshot = slot_filled_toggle;
    expected_row_base = JITTER_ROW_BITS'({2'd2, 3'(data_slot_of(32'd901)), 4'd0});
    send_packet(good_shape(2), 32'd901, 1'b1);
    send_packet(good_shape(2), 32'd901);
    check(writes - packet_before == PAYLOAD_WORDS, "back-to-back duplicate: one payload written");
    check(count_payload[2] - header_before == 1 && count_slot[2] - reacquire_before == 1, "back-to-back duplicate: one accepted, one dropped");
    check(slot_filled_toggle[2][entry_of(32'd901)] != filled_snapshot[2][entry_of(32'd901)], "back-to-back duplicate: one hand-over");

    // a slot returned while the next packet for it is already arriving
    send_position(2, MODE_RUNNING, 32'd901);
    free_payload(2, 32'd900);
    expect_packet(2, 32'd904, ACCEPT, "running again after the new base");
    send_position(2, MODE_RUNNING, 32'd902);
    filled_snapshot = slot_filled_toggle;
    expected_row_base = JITTER_ROW_BITS'({2'd2, 3'(data_slot_of(32'd905)), 4'd0});
    fork
      send_packet(good_shape(2), 32'd905, 1'b1);
      begin
        @(posedge clk_core);
        slot_freed_toggle[2][entry_of(32'd901)] <= !slot_freed_toggle[2][entry_of(32'd901)];
        data_freed_toggle[2][data_slot_of(32'd901)] <= !data_freed_toggle[2][data_slot_of(32'd901)];
        data_held[2][data_slot_of(32'd901)] = 1'b0;
      end
    join
    repeat (6) @(posedge clk_eth);
    check(slot_filled_toggle[2][entry_of(32'd905)] != filled_snapshot[2][entry_of(32'd905)], "slot returned with no gap: accepted");
    for (int word = 0; word < PAYLOAD_WORDS; word++) begin
      check(buffer[{2'd2, 3'(data_slot_of(32'd905)), 4'(word)}] == payload_word(32'd905, word), "slot returned with no gap: data");
    end

    // the entry comes back at the commit and the data slot after the last read; a duplicate that arrives between the
    // entry's return and the position that moves the window finds its data slot still being read
    send_position(2, MODE_RUNNING, 32'd904);
    free_entry(2, 32'd904);
    expect_packet(2, 32'd904, SLOT, "duplicate under the old window, data slot being read");
    expect_packet(2, 32'd908, WINDOW, "entry free, one past the old window");
    send_position(2, MODE_RUNNING, 32'd905);
    expect_packet(2, 32'd904, WINDOW, "duplicate after the window moved");
    expect_packet(2, 32'd908, ACCEPT, "entry reused while its last payload is read");
    expect_packet(2, 32'd908, SLOT, "duplicate of the payload that reused the entry");
    for (int word = 0; word < PAYLOAD_WORDS; word++) begin
      check(buffer[{2'd2, 3'(data_slot_of(32'd904)), 4'(word)}] == payload_word(32'd904, word), "data slot being read untouched");
    end
    free_data(2, 32'd904);
    free_payload(2, 32'd905);
    send_position(2, MODE_RUNNING, 32'd906);
    expect_packet(2, 32'd909, ACCEPT, "entry and data slot both returned");
    expect_packet(2, 32'd906, ACCEPT, "inside the window after the returns");

    // core reset returns the crossing to idle
    core_down();
    check(slot_filled_toggle == '0 && data_filled_toggle == '0, "core down: toggles clear");
    check(reacquire_toggle == '0, "core down: reacquire clear");
    expect_packet(0, 32'd110, SLOT, "core down: nothing accepted");
    core_up();
    expect_packet(0, 32'd110, SLOT, "core up: link disabled until the release reports");
    send_position(0, MODE_ACQUIRE, 32'd0);
    expect_packet(0, 32'd110, ACCEPT, "core up: acquire");

    // core reset in mid-packet stops the writes
    expected_row_base = JITTER_ROW_BITS'({2'd0, 3'(data_slot_of(32'd111)), 4'd0});
    fork
      send_packet(good_shape(0), 32'd111);
      begin
        repeat (10) @(posedge clk_eth);
        core_down();
      end
    join
    check(slot_filled_toggle == '0 && data_filled_toggle == '0, "core down mid-packet: nothing handed over");
    core_up();

    // misses within DEPTH of the previous one advance the count either way, and a repeated number holds it
    rearm(1, 32'd100);
    expect_misses(1, '{32'd5000, 32'(5000 + (DEPTH + 1)), 32'(5000 + 2 * (DEPTH + 1)), 32'(5000 + 3 * (DEPTH + 1)),
                       32'(5000 + 4 * (DEPTH + 1))}, 0, "steps of DEPTH + 1");
    expect_misses(1, '{32'd5100, 32'(5100 + DEPTH), 32'(5100 + 2 * DEPTH), 32'(5100 + 3 * DEPTH)}, REACQUIRE_COUNT, "steps of DEPTH ahead");
    rearm(1, 32'd100);
    expect_misses(1, '{32'd5200, 32'(5200 - DEPTH), 32'(5200 - 2 * DEPTH), 32'(5200 - 3 * DEPTH)}, REACQUIRE_COUNT, "steps of DEPTH back");
    rearm(1, 32'd100);
    expect_misses(1, '{32'd5300, 32'd5300, 32'd5300, 32'd5300, 32'd5300}, 0, "one number repeated");
    expect_misses(1, '{32'd5301, 32'd5301, 32'd5302}, 0, "repeated numbers in a run");
    expect_misses(1, '{32'd5303}, 1, "repeated numbers in a run, fourth step");
    rearm(1, 32'd100);
    expect_misses(1, '{32'd5400, 32'd5401, 32'd5402}, 0, "three misses before a hit");
    expect_packet(1, 32'd100, ACCEPT, "hit clears the count");
    expect_misses(1, '{32'd5403, 32'd5404, 32'd5405, 32'd5406}, REACQUIRE_COUNT, "four misses after a hit");

    // far end in step with swapped pairs, strays and duplicates
    position = 32'd300;
    send_position(3, MODE_ACQUIRE, 32'd0);
    expect_packet(3, position, ACCEPT, "in step: base");
    send_position(3, MODE_RUNNING, position);
    edges_before = count_reacquire[3];
    for (int pair = 0; pair < 10; pair++) begin
      ahead = position + 32'd2;
      behind = position + 32'd1;
      expect_packet(3, ahead, ACCEPT, "in step: second number first");
      expect_packet(3, behind, ACCEPT, "in step: first number second");
      if (pair % 3 == 0) expect_packet(3, position - 32'd1, WINDOW, "in step: late duplicate");
      if (pair % 3 == 1) expect_packet(3, position + 32'd2000, WINDOW, "in step: stray number");
      if (pair % 3 == 2) expect_packet(3, ahead, SLOT, "in step: duplicate of an owned payload");
      free_payload(3, position);
      free_payload(3, behind);
      position = position + 32'd2;
      send_position(3, MODE_RUNNING, position);
    end
    check(count_reacquire[3] == edges_before, "in step: no reacquire");

    // far end restarts 1,000,000 higher and sends the second number of every pair first
    free_payload(3, position);
    position = position + 32'd1;
    send_position(3, MODE_RUNNING, position);
    restart = position + 32'd1000000;
    edges_before = count_reacquire[3];
    stop_packet = 0;
    packet_number = 0;
    reacquired = 1'b0;
    for (int pair = 0; pair < 20; pair++) begin
      ahead = restart + 32'(2 * pair + 1);
      behind = restart + 32'(2 * pair);
      if (stop_packet == 0) begin
        // fills are played meanwhile, one running report each
        for (int half = 0; half < 2; half++) begin
          packet_number++;
          expect_packet(3, half == 0 ? ahead : behind, WINDOW, "restart: dropped before the stop");
          send_position(3, MODE_RUNNING, position);
          position = position + 32'd1;
          if (stop_packet == 0 && count_reacquire[3] != edges_before) stop_packet = packet_number;
        end
        if (stop_packet != 0) begin
          generation[3] = !generation[3];
          send_position(3, MODE_ACQUIRE, 32'd0);
        end
      end else if (!reacquired) begin
        reacquired = 1'b1;
        expect_packet(3, ahead, ACCEPT, "restart: base of the new acquisition");
        expect_packet(3, behind, WINDOW, "restart: first number behind the base");
        send_position(3, MODE_RUNNING, ahead);
        free_payload(3, ahead);
        position = ahead + 32'd1;
        send_position(3, MODE_RUNNING, position);
      end else begin
        expect_packet(3, ahead, ACCEPT, "restart: running, second number first");
        expect_packet(3, behind, ACCEPT, "restart: running, first number second");
        free_payload(3, behind);
        free_payload(3, ahead);
        position = position + 32'd2;
        send_position(3, MODE_RUNNING, position);
      end
    end
    check(stop_packet == REACQUIRE_COUNT, $sformatf("restart with swapped pairs: reacquire at packet %0d", stop_packet));
    check(count_reacquire[3] - edges_before == 1, "restart with swapped pairs: one reacquire in 40 payloads");

    check(writes_outside == 0, "every write inside the slot chosen");
    check(writes_owned == 0, "no write into a slot owned by the release");
    check(filled_changes > 20 && filled_early == 0, "every filled toggle after the macro write of the last word");
    $display("%0d passed, %0d failed", passed, failed);
    if (failed == 0) begin
      $display("demapper_tb PASS");
    end else begin
      $error("demapper_tb FAIL");
    end
    $finish;
  end

endmodule
