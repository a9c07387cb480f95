module rx_front_tb;
  import peacock_pkg::*;
  import line_code_reference::*;

  localparam longint HYPERFRAME = longint'(PAYLOAD_PAIRS * PAYLOADS_PER_HYPERFRAME);
  localparam longint PAYLOAD = longint'(PAYLOAD_PAIRS);
  localparam longint NONE = -1;
  localparam int INVALID_SIX = 0;
  localparam int INVALID_FOUR = 1;
  localparam int STRAY_COMMA = 2;
  localparam int SPLIT_COMMA = 3;
  localparam int SPLIT_TAIL = 4;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic run = 1'b0;
  logic [19:0] phy_rx_data = '0;
  logic phy_rx_valid = 1'b0;
  logic [TIME_BITS-1:0] core_time;
  logic time_valid = 1'b1;
  logic rx_valid;
  logic [15:0] rx_pair;
  logic rx_first;
  logic [4:0] rx_index;
  logic [63:0] rx_stamp;
  logic rx_stamp_valid;
  logic rx_resync;
  logic rx_sync;
  logic code_error;
  logic sync_loss;

  rx_front u_dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .run(run),
    .phy_rx_data(phy_rx_data),
    .phy_rx_valid(phy_rx_valid),
    .core_time(core_time),
    .time_valid(time_valid),
    .rx_valid(rx_valid),
    .rx_pair(rx_pair),
    .rx_first(rx_first),
    .rx_index(rx_index),
    .rx_stamp(rx_stamp),
    .rx_stamp_valid(rx_stamp_valid),
    .rx_resync(rx_resync),
    .rx_sync(rx_sync),
    .code_error(code_error),
    .sync_loss(sync_loss)
  );

  always #5 clk = ~clk;

  // the integer nanoseconds of core_time count cycles
  longint cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  assign core_time = {cycle, 16'h0000};

  int failures = 0;

  task automatic check(input logic condition, input string message);
    if (!condition) begin
      failures++;
      if (failures <= 20) begin
        $error("cycle %0d: %s", cycle, message);
      end
    end
  endtask

  // line stream
  logic line [$];
  longint bits_pushed;
  longint bits_driven;
  longint next_push;
  logic disparity;
  logic [15:0] sent [longint];
  longint start_pair [$];
  longint start_last_bit [$];
  longint start_cycle [longint];
  longint gap_phase;
  longint case_start;
  logic streaming = 1'b0;

  // damage injected into the stream
  longint misplace_at;
  longint misplaced_pair;
  longint slip_at;
  longint missing_from;
  longint missing_to;
  int damage_kind [longint];
  int damage_place [longint];
  int damage_polarity [longint];
  logic expect_error [longint];
  logic [19:0] history;
  logic [19:0] tail_bits;
  logic [15:0] split_bytes;
  logic [9:0] comma [2];

  initial begin
    logic [10:0] symbol;
    for (int polarity = 0; polarity < 2; polarity++) begin
      symbol = encode(8'hBC, 1'b1, 1'(polarity));
      comma[polarity] = symbol[9:0];
    end
  end

  // true when a K28.5 other than one placed at bit allowed ends in the width new bits, or can end in the pair after them
  function automatic logic stray_comma(input logic [39:0] bits, input int width, input int allowed);
    logic [59:0] recent;
    logic match;
    recent = {bits, history};
    for (int start = 11; start <= width + 10; start++) begin
      if ((allowed == NONE || start != allowed + 20) && (recent[start +: 10] == comma[0] || recent[start +: 10] == comma[1])) begin
        return 1'b1;
      end
    end

    // a data symbol starts with at most three equal bits, so only a tail of four or more comma bits can be completed
    for (int start = width + 11; start <= width + 16; start++) begin
      for (int polarity = 0; polarity < 2; polarity++) begin
        match = 1'b1;
        for (int position = start; position < width + 20; position++) begin
          if (recent[position] != comma[polarity][position - start]) begin
            match = 1'b0;
          end
        end
        if (match) begin
          return 1'b1;
        end
      end
    end
    return 1'b0;
  endfunction

  // disparity after one received symbol by the sub-block rule
  function automatic logic symbol_disparity(input logic [9:0] symbol, input logic incoming);
    logic [9:0] written;
    written = line_order(symbol);
    return block_disparity(6'(written[3:0]), 4, block_disparity(written[9:4], 6, incoming));
  endfunction

  // one damaged pair, after which the line is back at the disparity of the transmitter
  function automatic logic [19:0] damaged_pair(input int kind, input int place);
    logic [10:0] first;
    logic [10:0] second;
    logic [19:0] bits;
    logic [9:0] symbol;
    logic [9:0] written;
    logic incoming;
    logic after;
    int ones;
    for (int tries = 0; tries < 10000; tries++) begin
      if (kind == STRAY_COMMA) begin
        // a K28.5 at bit place, the other bits random with each symbol leaving the disparity as it was
        bits = 20'($urandom);
        bits[place +: 10] = comma[$urandom % 2];
        after = disparity;
        if (symbol_disparity(bits[9:0], disparity) != disparity || symbol_disparity(bits[19:10], disparity) != disparity) begin
          continue;
        end
      end else begin
        first = encode(8'($urandom), 1'b0, disparity);
        second = encode(8'($urandom), 1'b0, first[10]);
        bits = {second[9:0], first[9:0]};
        after = second[10];
        symbol = (place == 0) ? first[9:0] : second[9:0];
        incoming = (place == 0) ? disparity : first[10];
        if (kind == INVALID_SIX) begin
          // written 111100 for a 5b/6b block with more ones and 000011 for one with more zeros, here in line order
          ones = $countones(symbol[5:0]);
          if (ones == 4) begin
            symbol[5:0] = 6'b001111;
          end else if (ones == 2) begin
            symbol[5:0] = 6'b110000;
          end else begin
            continue;
          end
        end else begin
          // a balanced 3b/4b block becomes 0000 or 1111 at the disparity that the 5b/6b block left
          if ($countones(symbol[9:6]) != 2) begin
            continue;
          end
          written = line_order(symbol);
          symbol[9:6] = {4{block_disparity(written[9:4], 6, incoming)}};
        end
        bits[10 * place +: 10] = symbol;
      end
      if (!stray_comma(40'(bits), 20, (kind == STRAY_COMMA) ? place : int'(NONE))) begin
        disparity = after;
        return bits;
      end
    end
    $fatal(1, "no damaged pair of kind %0d at %0d", kind, place);
  endfunction

  // a K28.5 from bit place of one pair into the next. the first pair is valid data at the running disparity,
  // so that only the comma mark can count it, and the comma leaves the next pair a code or disparity error
  function automatic logic [39:0] split_comma(input int place, input int polarity);
    logic [10:0] first;
    logic [10:0] second;
    logic [10:0] third;
    logic [39:0] bits;
    logic [39:0] marked;
    logic [15:0] values;
    for (int tries = 0; tries < 10000; tries++) begin
      values = 16'($urandom);
      first = encode(values[15:8], 1'b0, disparity);
      second = encode(values[7:0], 1'b0, first[10]);
      bits = {20'($urandom), second[9:0], first[9:0]};
      marked = bits;
      marked[place +: 10] = comma[polarity];
      if (marked[19:0] != bits[19:0]) begin
        continue;
      end

      third = encode(8'($urandom), 1'b0, symbol_disparity(marked[29:20], second[10]));
      marked[39:30] = third[9:0];
      if (!stray_comma(marked, 40, place)) begin
        disparity = third[10];
        split_bytes = values;
        return marked;
      end
    end
    $fatal(1, "no comma split at %0d", place);
  endfunction

  task automatic push_pair();
    longint number;
    logic head;
    logic [7:0] first_byte;
    logic [7:0] second_byte;
    logic [10:0] first;
    logic [10:0] second;
    logic [19:0] bits;
    logic corrupt;
    number = next_push;
    head = (number % HYPERFRAME == 0);
    if (damage_kind.exists(number)) begin
      if (damage_kind[number] == SPLIT_COMMA) begin
        {tail_bits, bits} = split_comma(damage_place[number], damage_polarity[number]);
        sent[number] = split_bytes;
        damage_kind[number + 1] = SPLIT_TAIL;
      end else if (damage_kind[number] == SPLIT_TAIL) begin
        bits = tail_bits;
      end else begin
        bits = damaged_pair(damage_kind[number], damage_place[number]);
      end
      expect_error[number] = 1'b1;
    end else begin
      first_byte = head ? 8'hBC : 8'($urandom);
      second_byte = 8'($urandom);

      // D3.3 then D12.0 at negative disparity, where one bit error forms a K28.5 six bits in
      corrupt = (misplace_at != NONE) && (number >= misplace_at) && !head && !disparity && (misplaced_pair == NONE);
      if (corrupt) begin
        first_byte = 8'h63;
        second_byte = 8'h0C;
        misplaced_pair = number;
      end
      first = encode(first_byte, head && !(number >= missing_from && number <= missing_to), disparity);
      second = encode(second_byte, 1'b0, first[10]);
      disparity = second[10];
      bits = {second[9:0], first[9:0]};
      if (corrupt) begin
        bits[12] = !bits[12];
      end
      sent[number] = {first_byte, second_byte};
    end
    if (number % PAYLOAD == 0) begin
      start_pair.push_back(number);
      start_last_bit.push_back(bits_pushed + 9);
    end
    for (int position = 0; position < 20; position++) begin
      line.push_back(bits[position]);
    end
    history = bits;
    bits_pushed += 20;
    if (number == slip_at) begin
      line.push_back(1'b0);
      history = {1'b0, history[19:1]};
      bits_pushed += 1;
    end
    next_push++;
  endtask

  // drive on the falling edge, four valid cycles in five
  always @(negedge clk) begin
    logic valid;
    logic [19:0] word;
    valid = streaming && ((cycle - case_start) % 5 != gap_phase);
    word = 20'($urandom);
    if (valid) begin
      while (line.size() < 20) begin
        push_pair();
      end
      for (int position = 0; position < 20; position++) begin
        word[position] = line.pop_front();
      end
      while (start_last_bit.size() > 0 && start_last_bit[0] < bits_driven + 20) begin
        start_cycle[start_pair[0]] = cycle + 1;
        void'(start_pair.pop_front());
        void'(start_last_bit.pop_front());
      end
      bits_driven += 20;
    end
    phy_rx_data <= word;
    phy_rx_valid <= valid;
  end

  // output checker
  logic in_stream;
  longint next_pair;
  longint expect_resync;
  longint damaged_from;
  longint damaged_to;
  longint loss_before;
  int resyncs;
  int losses;
  int errors;
  int firsts;
  longint latency = NONE;
  longint last_loss_pair;
  longint taken;
  logic complete [longint];

  function automatic logic damaged(input longint number);
    return number >= damaged_from && number <= damaged_to;
  endfunction

  always @(negedge clk) begin
    longint number;
    longint measured;
    if (run) begin
      check(!(code_error && !rx_valid), "code error without a pair");
      if (rx_valid) begin
        if (rx_resync) begin
          check(rx_first && rx_index == 0, "resync away from payload 0");
          check(expect_resync != NONE, "resync not expected");
          in_stream = 1'b1;
          next_pair = expect_resync;
          expect_resync = NONE;
          resyncs++;
        end
        check(in_stream, "pair before resync");
        check(rx_sync, "pair while rx_sync low");
        number = next_pair;
        next_pair++;
        if (expect_error.exists(number)) begin
          check(code_error, $sformatf("no code error on damaged pair %0d", number));
          if (sent.exists(number)) begin
            check(rx_pair == sent[number], $sformatf("damaged pair %0d: got %04x, sent %04x", number, rx_pair, sent[number]));
          end
        end else if (!damaged(number)) begin
          check(rx_pair == sent[number], $sformatf("pair %0d: got %04x, sent %04x", number, rx_pair, sent[number]));
          check(!code_error, $sformatf("code error on clean pair %0d", number));
        end
        check(rx_first == (number % PAYLOAD == 0), $sformatf("rx_first %0d on pair %0d", rx_first, number));
        if (rx_first) begin
          firsts++;
          check(rx_index == 5'((number / PAYLOAD) % PAYLOADS_PER_HYPERFRAME), $sformatf("index %0d on pair %0d", rx_index, number));
          check(rx_stamp_valid, "stamp without time");
          check(start_cycle.exists(number), $sformatf("no input cycle for pair %0d", number));
          // capture edge counted from the cycle the last comma bit is in the input register
          measured = longint'(rx_stamp) - start_cycle[number] + 1;
          if (latency == NONE) begin
            latency = measured;
          end
          check(measured == latency, $sformatf("stamp latency %0d on pair %0d, earlier %0d", measured, number, latency));
          start_cycle.delete(number);
        end
        if (code_error) begin
          errors++;
        end

        // payloads as the mapper takes them, 128 pairs from rx_first while rx_sync holds
        taken = rx_first ? 1 : ((taken > 0) ? taken + 1 : 0);
        if (taken == PAYLOAD) begin
          complete[number / PAYLOAD] = 1'b1;
        end
        sent.delete(number);
      end
      if (!rx_sync) begin
        taken = 0;
      end
      if (sync_loss) begin
        losses++;
        last_loss_pair = next_pair;
        check(!rx_sync, "rx_sync high with sync_loss");
        check(loss_before != NONE && next_pair < loss_before, $sformatf("sync lost at pair %0d", next_pair));
        in_stream = 1'b0;
      end
    end
  end

  task automatic start_case(input int offset, input int phase, input logic start_disparity);
    streaming = 1'b0;
    run = 1'b0;
    repeat (3) @(posedge clk);
    line.delete();
    sent.delete();
    start_pair.delete();
    start_last_bit.delete();
    start_cycle.delete();
    bits_pushed = 0;
    bits_driven = 0;
    next_push = 0;
    disparity = start_disparity;
    misplace_at = NONE;
    misplaced_pair = NONE;
    slip_at = NONE;
    missing_from = NONE;
    missing_to = NONE;
    damage_kind.delete();
    damage_place.delete();
    damage_polarity.delete();
    expect_error.delete();
    for (int position = 0; position < offset; position++) begin
      line.push_back(1'(position % 2));
      history = {1'(position % 2), history[19:1]};
      bits_pushed++;
    end
    in_stream = 1'b0;
    next_pair = 0;
    expect_resync = HYPERFRAME;
    damaged_from = NONE;
    damaged_to = NONE;
    loss_before = NONE;
    last_loss_pair = NONE;
    resyncs = 0;
    losses = 0;
    errors = 0;
    firsts = 0;
    taken = 0;
    complete.delete();
    gap_phase = longint'(phase);
    @(posedge clk);
    case_start = cycle;
    run = 1'b1;
    streaming = 1'b1;
  endtask

  // the words held for the comma search survive a stop, so a reset keeps the last word of the case before from
  // forming a false comma with the first word of this one
  task automatic reset_case(input int offset, input int phase, input logic start_disparity);
    streaming = 1'b0;
    rst_n = 1'b0;
    @(posedge clk);
    rst_n = 1'b1;
    start_case(offset, phase, start_disparity);
  endtask

  task automatic verdict();
    if (failures == 0) begin
      $display("rx_front_tb PASS after %0d cycles, stamp latency %0d cycles", cycle, latency);
    end else begin
      $fatal(1, "rx_front_tb FAIL, %0d failures", failures);
    end
    $finish;
  endtask

  task automatic wait_for_pair(input longint number);
    while (!(in_stream && next_pair > number)) begin
      @(posedge clk);
      if (cycle - case_start > 2 * (number + HYPERFRAME)) begin
        check(1'b0, $sformatf("timeout waiting for pair %0d, next %0d", number, next_pair));
        verdict();
      end
    end
  endtask

  initial begin
    int stray_errors;
    int split_errors;
    int loss_errors;
    longint last_error;
    repeat (2) @(posedge clk);
    rst_n = 1'b1;

    // every comma offset and gap phase: acquire and stamp four payloads
    for (int offset = 0; offset < 20; offset++) begin
      for (int phase = 0; phase < 5; phase++) begin
        start_case(offset, phase, 1'((offset + phase) % 2));
        wait_for_pair(HYPERFRAME + 3 * PAYLOAD);
        check(resyncs == 1 && losses == 0 && errors == 0 && firsts == 4,
              $sformatf("offset %0d phase %0d: %0d resyncs %0d losses %0d errors %0d firsts", offset, phase, resyncs, losses, errors, firsts));
      end
    end
    check(latency == 2, $sformatf("stamp latency %0d cycles, the capture is at 2", latency));
    $display("sweep: 20 offsets x 5 gap phases, stamp latency %0d cycles", latency);

    // a comma at another offset while in sync is a line error and keeps the alignment
    start_case(13, 3, 1'b0);
    misplace_at = HYPERFRAME + 1000;
    damaged_from = misplace_at - 1;
    damaged_to = misplace_at + 40;
    wait_for_pair(HYPERFRAME + 1200);
    check(misplaced_pair != NONE && misplaced_pair < misplace_at + 20, "no pair at negative disparity for the bit error");
    check(errors > 0 && losses == 0 && rx_sync, $sformatf("misplaced comma: %0d errors %0d losses", errors, losses));
    $display("misplaced comma at pair %0d: %0d code errors, still in sync", misplaced_pair, errors);

    // three missing commas keep sync, the fourth loses it, two more reacquire
    missing_from = 2 * HYPERFRAME;
    missing_to = 5 * HYPERFRAME;
    loss_before = 5 * HYPERFRAME + 1;
    expect_resync = 7 * HYPERFRAME;
    wait_for_pair(7 * HYPERFRAME + 10);
    check(losses == 1 && last_loss_pair == 5 * HYPERFRAME && resyncs == 2 && firsts == 129,
          $sformatf("missing commas: %0d losses at pair %0d, %0d resyncs, %0d firsts", losses, last_loss_pair, resyncs, firsts));
    $display("missing commas: sync lost at pair %0d, reacquired at pair %0d", last_loss_pair, 7 * HYPERFRAME);

    // a bit slip in sync: code errors lose sync, the new offset is acquired
    slip_at = 7 * HYPERFRAME + 2000;
    damaged_from = slip_at;
    damaged_to = 8 * HYPERFRAME;
    loss_before = 8 * HYPERFRAME;
    expect_resync = 9 * HYPERFRAME;
    wait_for_pair(9 * HYPERFRAME + PAYLOAD);
    check(losses == 2 && last_loss_pair > slip_at && last_loss_pair < slip_at + 40 && resyncs == 3,
          $sformatf("slip: %0d losses, last at pair %0d, %0d resyncs", losses, last_loss_pair, resyncs));
    $display("bit slip: sync lost at pair %0d, reacquired at pair %0d", last_loss_pair, 9 * HYPERFRAME);

    // an invalid 5b/6b block of the sign it replaces is one code error, in its own pair
    start_case(7, 2, 1'b1);
    for (int n = 0; n < 16; n++) begin
      damage_kind[HYPERFRAME + 300 + 1500 * n + 37 * n] = INVALID_SIX;
      damage_place[HYPERFRAME + 300 + 1500 * n + 37 * n] = n % 2;
    end
    wait_for_pair(HYPERFRAME + 300 + 1537 * 16);
    check(errors == 16 && losses == 0 && rx_sync, $sformatf("invalid 5b/6b blocks: %0d errors for 16, %0d losses", errors, losses));
    $display("invalid 5b/6b blocks: %0d code errors for 16 damaged pairs", errors);

    // a K28.5 inside one pair at every bit offset from 1 to 9 of that pair, at every alignment
    stray_errors = 0;
    for (int offset = 0; offset < 20; offset++) begin
      reset_case(offset, offset % 5, 1'(offset % 2));
      for (int place = 1; place < 10; place++) begin
        damage_kind[HYPERFRAME + 700 * place] = STRAY_COMMA;
        damage_place[HYPERFRAME + 700 * place] = place;
      end
      wait_for_pair(HYPERFRAME + 700 * 9 + 10);
      check(errors == 9 && losses == 0 && rx_sync, $sformatf("offset %0d: %0d errors for 9 stray commas, %0d losses", offset, errors, losses));
      stray_errors += errors;
    end
    $display("stray commas: %0d code errors for 180 damaged pairs", stray_errors);

    // a K28.5 from bits 16 to 19 of a valid pair into the next, both polarities, at every alignment
    split_errors = 0;
    for (int offset = 0; offset < 20; offset++) begin
      reset_case(offset, offset % 5, 1'(offset % 2));
      for (int n = 0; n < 8; n++) begin
        damage_kind[HYPERFRAME + 300 + 1001 * n] = SPLIT_COMMA;
        damage_place[HYPERFRAME + 300 + 1001 * n] = 16 + n % 4;
        damage_polarity[HYPERFRAME + 300 + 1001 * n] = n / 4;
      end
      wait_for_pair(HYPERFRAME + 300 + 1001 * 7 + 10);
      check(errors == 16 && losses == 0 && rx_sync, $sformatf("offset %0d: %0d errors for 8 split commas, %0d losses", offset, errors, losses));
      split_errors += errors;
    end
    $display("split commas: %0d code errors for 160 commas over 320 pairs", split_errors);

    // the 16th code error of a hyperframe at the end of a payload, alone and with errored pairs behind it
    loss_errors = 0;
    for (int place = 124; place < 128; place++) begin
      for (int extra = 0; extra < 4; extra++) begin
        reset_case((place + 5 * extra) % 20, (place + extra) % 5, 1'(extra % 2));
        last_error = HYPERFRAME + 20 * PAYLOAD + place;
        for (int n = 0; n < 15; n++) begin
          damage_kind[HYPERFRAME + (2 + n) * PAYLOAD + 50 + n] = INVALID_FOUR;
          damage_place[HYPERFRAME + (2 + n) * PAYLOAD + 50 + n] = n % 2;
        end
        for (int n = 0; n <= extra; n++) begin
          damage_kind[last_error + n] = INVALID_FOUR;
          damage_place[last_error + n] = (place + n) % 2;
        end
        wait_for_pair(HYPERFRAME);
        loss_before = last_error + 2;
        expect_resync = 3 * HYPERFRAME;
        wait_for_pair(3 * HYPERFRAME + PAYLOAD);
        check(errors == 16 && losses == 1 && last_loss_pair == last_error + 1 && resyncs == 2,
              $sformatf("16th error at pair %0d with %0d behind: %0d errors, %0d losses, last at pair %0d, %0d resyncs",
                        place, extra, errors, losses, last_loss_pair, resyncs));
        check(complete.exists(last_error / PAYLOAD) == (place == PAYLOAD - 1),
              $sformatf("16th error at pair %0d with %0d behind: payload taken %0d", place, extra, complete.exists(last_error / PAYLOAD)));
        loss_errors += errors;
      end
    end
    $display("16th code error: %0d code errors counted over 16 cases of 16 errors each", loss_errors);

    verdict();
  end

endmodule
