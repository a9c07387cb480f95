`timescale 1ns/1ps

module mapper_tb;
  import peacock_pkg::*;

  typedef struct {
    logic [31:0] sequence_number;
    logic [63:0] presentation_time;
    logic [4:0] payload_index;
    logic resync;
    int payload;
    bit optional;
  } expected_t;

  logic clk_core = 1'b0;
  logic clk_eth = 1'b0;
  logic core_rst_n = 1'b0;
  logic eth_rst_n = 1'b0;
  logic core_eth_up = 1'b0;
  logic eth_core_up = 1'b0;
  logic [LINKS-1:0] link_run = '0;
  logic [63:0] offset [LINKS];

  logic [LINKS-1:0] rx_valid = '0;
  logic [15:0] rx_pair [LINKS];
  logic [LINKS-1:0] rx_first = '0;
  logic [4:0] rx_index [LINKS];
  logic [63:0] rx_stamp [LINKS];
  logic [LINKS-1:0] rx_stamp_valid = '0;
  logic [LINKS-1:0] rx_resync = '0;
  logic [LINKS-1:0] rx_sync = '0;
  logic [LINKS-1:0] tx_payload;

  logic [47:0] dst_mac = 48'h02_11_22_33_44_55;
  logic [47:0] src_mac = 48'h02_66_77_88_99_AA;
  logic [7:0] subtype = 8'h02;
  logic [127:0] eth_tx_data;
  logic eth_tx_valid;
  logic eth_tx_sop;
  logic eth_tx_eop;
  logic eth_tx_ready = 1'b0;
  logic tx_packet;

  always #6.510 clk_core = !clk_core;
  always #6.4 clk_eth = !clk_eth;

  mapper dut (
    .clk_core(clk_core),
    .core_rst_n(core_rst_n),
    .scan_en(1'b0),
    .core_eth_up(core_eth_up),
    .link_run(link_run),
    .offset(offset),
    .rx_valid(rx_valid),
    .rx_pair(rx_pair),
    .rx_first(rx_first),
    .rx_index(rx_index),
    .rx_stamp(rx_stamp),
    .rx_stamp_valid(rx_stamp_valid),
    .rx_resync(rx_resync),
    .rx_sync(rx_sync),
    .tx_payload(tx_payload),
    .clk_eth(clk_eth),
    .eth_rst_n(eth_rst_n),
    .eth_core_up(eth_core_up),
    .dst_mac(dst_mac),
    .src_mac(src_mac),
    .subtype(subtype),
    .eth_tx_data(eth_tx_data),
    .eth_tx_valid(eth_tx_valid),
    .eth_tx_sop(eth_tx_sop),
    .eth_tx_eop(eth_tx_eop),
    .eth_tx_ready(eth_tx_ready),
    .tx_packet(tx_packet)
  );

  int errors = 0;
  expected_t expected [LINKS][$];

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      errors++;
      $error("%0t: %s", $time, message);
    end
  endtask

  function automatic logic [15:0] pair_value(int link, int payload, int pair);
    return {2'(link), 7'(payload), 7'(pair)};
  endfunction

  // rx_front stand-in: pairs in four of five cycles, 128 pairs a payload, 32 payloads a hyperframe
  bit generate_sync [LINKS];
  longint unsigned core_cycle = 0;
  int phase [LINKS];
  int pair_number [LINKS];
  int payload_number [LINKS];
  int hyperframe_index [LINKS];
  bit resync_pending [LINKS];
  bit in_payload [LINKS];
  logic [31:0] model_sequence [LINKS];
  int model_gap [LINKS];
  expected_t building [LINKS];

  always @(posedge clk_core) begin
    core_cycle <= core_cycle + 1;
    for (int l = 0; l < LINKS; l++) begin
      rx_valid[l] <= 1'b0;
      rx_first[l] <= 1'b0;
      rx_sync[l] <= generate_sync[l] && link_run[l];
      if (!core_rst_n || !link_run[l]) begin
        model_sequence[l] = 0;
        model_gap[l] = 0;
        in_payload[l] = 0;
        resync_pending[l] = 1;
        pair_number[l] = 0;
        hyperframe_index[l] = 0;
      end else if (!generate_sync[l]) begin
        in_payload[l] = 0;
        resync_pending[l] = 1;
        pair_number[l] = 0;
        hyperframe_index[l] = 0;
        if (model_gap[l] == PAYLOAD_CYCLES - 1) begin
          model_gap[l] = 0;
          model_sequence[l]++;
        end else begin
          model_gap[l]++;
        end
      end else begin
        model_gap[l] = 0;
        phase[l] = (phase[l] + 1) % 5;
        if (phase[l] != 4) begin
          rx_valid[l] <= 1'b1;
          rx_pair[l] <= pair_value(l, payload_number[l], pair_number[l]);
          if (pair_number[l] == 0) begin
            rx_first[l] <= 1'b1;
            rx_index[l] <= 5'(hyperframe_index[l]);
            rx_stamp[l] <= 64'h0000_0000_FFFF_0000 + core_cycle * 13;
            rx_stamp_valid[l] <= 1'b1;
            rx_resync[l] <= resync_pending[l];
            building[l].sequence_number = model_sequence[l];
            building[l].presentation_time = 64'h0000_0000_FFFF_0000 + core_cycle * 13 + offset[l];
            building[l].payload_index = 5'(hyperframe_index[l]);
            building[l].resync = resync_pending[l];
            building[l].payload = payload_number[l];
            building[l].optional = 0;
            model_sequence[l]++;
            resync_pending[l] = 0;
            in_payload[l] = 1;
          end
          // a payload that sees the Ethernet side in reset may be lost
          if (!core_eth_up) begin
            building[l].optional = 1;
          end
          if (pair_number[l] == PAYLOAD_PAIRS - 1) begin
            if (in_payload[l]) begin
              expected[l].push_back(building[l]);
            end
            in_payload[l] = 0;
            pair_number[l] = 0;
            payload_number[l]++;
            hyperframe_index[l] = (hyperframe_index[l] + 1) % PAYLOADS_PER_HYPERFRAME;
          end else begin
            pair_number[l]++;
          end
        end
      end
    end
  end

  // MAC stand-in: a word is taken on every edge with valid and ready high
  int ready_mode = 0;
  int ready_timer = 0;

  always @(posedge clk_eth) begin
    ready_timer <= ready_timer + 1;
    case (ready_mode)
      0: eth_tx_ready <= #1 1'b1;
      1: eth_tx_ready <= #1 ($urandom_range(0, 99) < 70);
      default: eth_tx_ready <= #1 (ready_timer % 400) >= 40;
    endcase
  end

  logic [127:0] words [PACKET_WORDS];
  int word_count = 0;
  bit in_packet = 0;
  int packets = 0;
  int packet_pulses = 0;
  int payload_pulses = 0;
  int valid_cycles = 0;
  int measured_cycles = 0;
  bit measuring = 0;
  int max_held [LINKS];

  task automatic check_packet();
    logic [1:0] link;
    logic [31:0] sequence_number;
    expected_t want;
    link = words[0][1:0];
    sequence_number = words[1][111:80];
    check(words[0] == {dst_mac, src_mac, ETHERTYPE, subtype, 6'd0, link}, "header word 0");
    check(words[1][127:112] == 16'd256, "payload length");
    check(words[1][7:2] == 6'd0, "reserved flag bits");
    check(words[1][FLAG_FILL] == 1'b0, "fill flag set on the egress side");
    while (expected[link].size() > 0 && expected[link][0].optional && expected[link][0].sequence_number != sequence_number) begin
      void'(expected[link].pop_front());
    end
    if (expected[link].size() == 0) begin
      check(0, $sformatf("link %0d packet %0d not expected", link, sequence_number));
      return;
    end
    want = expected[link].pop_front();
    check(sequence_number == want.sequence_number, $sformatf("link %0d sequence %0d, expected %0d", link, sequence_number, want.sequence_number));
    check(words[1][79:16] == want.presentation_time, $sformatf("link %0d presentation time", link));
    check(words[1][12:8] == want.payload_index && words[1][15:13] == 3'd0, $sformatf("link %0d payload index", link));
    check(words[1][FLAG_RESYNC] == want.resync, $sformatf("link %0d resync flag", link));
    for (int w = 0; w < PAYLOAD_WORDS; w++) begin
      for (int p = 0; p < 8; p++) begin
        check(words[w+2][127-16*p -: 16] == pair_value(link, want.payload, 8*w + p), $sformatf("link %0d sequence %0d word %0d pair %0d", link, sequence_number, w, p));
      end
    end
  endtask

  always @(posedge clk_eth) begin
    if (measuring) begin
      measured_cycles++;
      valid_cycles += int'(eth_tx_valid && eth_tx_ready);
    end
    if (tx_packet) begin
      packet_pulses++;
    end
    if (!eth_rst_n) begin
      in_packet = 0;
      word_count = 0;
    end else if (eth_tx_valid && eth_tx_ready) begin
      check(eth_tx_sop == !in_packet, "sop out of place");
      if (eth_tx_sop) begin
        in_packet = 1;
        word_count = 0;
      end
      if (in_packet) begin
        words[word_count] = eth_tx_data;
        word_count++;
        check(eth_tx_eop == (word_count == PACKET_WORDS), "eop out of place");
        if (eth_tx_eop || word_count == PACKET_WORDS) begin
          in_packet = 0;
          packets++;
          check_packet();
        end
      end
    end
  end

  // valid stays high from an offered sop to the taken eop, and a frame under full ready takes one cycle a word
  bit frame_open = 0;
  bit frame_ready = 0;
  int frame_cycles = 0;
  int full_rate_frames = 0;

  always @(posedge clk_eth) begin
    if (!eth_rst_n) begin
      frame_open = 0;
    end else begin
      if (!frame_open && eth_tx_valid && eth_tx_sop) begin
        frame_open = 1;
        frame_ready = 1;
        frame_cycles = 0;
      end
      if (frame_open) begin
        frame_cycles++;
        frame_ready &= eth_tx_ready;
        check(eth_tx_valid, $sformatf("eth_tx_valid low %0d cycles after sop", frame_cycles - 1));
        if (eth_tx_valid && eth_tx_ready && eth_tx_eop) begin
          frame_open = 0;
          if (frame_ready) begin
            full_rate_frames++;
            check(frame_cycles == PACKET_WORDS, $sformatf("frame took %0d cycles with ready high", frame_cycles));
          end
        end
      end
    end
  end

  always @(posedge clk_core) begin
    for (int l = 0; l < LINKS; l++) begin
      int held;
      payload_pulses += int'(tx_payload[l]);
      held = 0;
      for (int s = 0; s < EGRESS_SLOTS; s++) begin
        held += int'(dut.filled[EGRESS_SLOTS*l + s] != dut.freed_sync[EGRESS_SLOTS*l + s]);
      end
      if (measuring && held > max_held[l]) begin
        max_held[l] = held;
      end
    end
  end

  task automatic mark_optional();
    for (int l = 0; l < LINKS; l++) begin
      foreach (expected[l][i]) begin
        expected[l][i].optional = 1;
      end
    end
  endtask

  task automatic wait_core(int cycles);
    repeat (cycles) @(posedge clk_core);
  endtask

  task automatic check_drained(string step);
    wait_core(300);
    for (int l = 0; l < LINKS; l++) begin
      foreach (expected[l][i]) begin
        check(expected[l][i].optional || i == expected[l].size() - 1, $sformatf("%s: link %0d sequence %0d never sent", step, l, expected[l][i].sequence_number));
      end
    end
  endtask

  // peer views follow each reset with a two-cycle release
  // the receive side needs a while to find sync again after a core reset
  task automatic core_reset(int cycles);
    for (int l = 0; l < LINKS; l++) begin
      generate_sync[l] = 0;
    end
    core_rst_n <= 1'b0;
    eth_core_up <= 1'b0;
    wait_core(cycles);
    @(posedge clk_core) core_rst_n <= 1'b1;
    repeat (2) @(posedge clk_eth);
    @(posedge clk_eth) eth_core_up <= 1'b1;
    wait_core(PAYLOAD_CYCLES * 2);
    for (int l = 0; l < LINKS; l++) begin
      generate_sync[l] = 1;
    end
  endtask

  task automatic eth_reset(int cycles);
    eth_rst_n <= 1'b0;
    core_eth_up <= 1'b0;
    repeat (cycles) @(posedge clk_eth);
    @(posedge clk_eth) eth_rst_n <= 1'b1;
    repeat (2) @(posedge clk_core);
    @(posedge clk_core) core_eth_up <= 1'b1;
  endtask

  initial begin
    int sent_before;
    int frames_before;
    for (int l = 0; l < LINKS; l++) begin
      offset[l] = 64'h0000_0000_0001_0000 + 64'(l) * 64'd1000;
      generate_sync[l] = 0;
      phase[l] = l;
      payload_number[l] = 0;
      rx_pair[l] = '0;
      rx_index[l] = '0;
      rx_stamp[l] = '0;
      max_held[l] = 0;
    end

    // reset and start
    repeat (5) @(posedge clk_eth);
    @(posedge clk_eth) eth_rst_n <= 1'b1;
    @(posedge clk_core) core_rst_n <= 1'b1;
    core_eth_up <= 1'b1;
    @(posedge clk_eth) eth_core_up <= 1'b1;
    wait_core(10);
    link_run <= '1;
    wait_core(20);
    for (int l = 0; l < LINKS; l++) begin
      generate_sync[l] = 1;
    end

    // full load, random ready
    ready_mode = 1;
    wait_core(PAYLOAD_CYCLES * 4);
    measuring = 1;
    wait_core(PAYLOAD_CYCLES * 64);
    measuring = 0;
    $display("full load: %0d of %0d stream cycles carry a word, most slots held by one link %0d %0d %0d %0d", valid_cycles, measured_cycles, max_held[0], max_held[1], max_held[2], max_held[3]);
    for (int l = 0; l < LINKS; l++) begin
      check(max_held[l] < EGRESS_SLOTS, $sformatf("link %0d held all its slots", l));
    end
    check(valid_cycles * 100 > measured_cycles * 40, "stream carries less than the four links deliver");
    check_drained("random ready");

    // full load, ready held high
    ready_mode = 0;
    wait_core(PAYLOAD_CYCLES);
    frames_before = full_rate_frames;
    wait_core(PAYLOAD_CYCLES * 16);
    $display("ready high: %0d frames of %0d cycles each", full_rate_frames - frames_before, PACKET_WORDS);
    check(full_rate_frames - frames_before >= 60, "too few frames with ready held high");
    check_drained("ready high");

    // ready low in long bursts
    ready_mode = 2;
    wait_core(PAYLOAD_CYCLES * 16);
    check_drained("ready bursts");

    // sync loss on link 1 in mid-payload
    ready_mode = 1;
    wait_core(PAYLOAD_CYCLES / 2);
    generate_sync[1] = 0;
    wait_core(PAYLOAD_CYCLES * 3 + 37);
    generate_sync[1] = 1;
    wait_core(PAYLOAD_CYCLES * 6);
    check_drained("sync loss");

    // core reset while a packet is on the stream
    ready_mode = 0;
    @(posedge clk_eth iff (eth_tx_valid && eth_tx_ready && eth_tx_sop));
    frames_before = full_rate_frames;
    repeat (5) @(posedge clk_eth iff (eth_tx_valid && eth_tx_ready));
    sent_before = packets;
    check(in_packet, "no packet in flight at the core reset");
    mark_optional();
    core_reset(20);
    check(!in_packet || packets == sent_before, "packet state");
    wait_core(PAYLOAD_CYCLES * 8);
    check(packets > sent_before, "started packet not finished after the core reset");
    check(full_rate_frames > frames_before, "no frame under full ready around the core reset");
    check_drained("core reset");

    // core reset while a packet is on the stream and ready toggles
    ready_mode = 1;
    @(posedge clk_eth iff (eth_tx_valid && eth_tx_ready && eth_tx_sop));
    repeat (3) @(posedge clk_eth iff (eth_tx_valid && eth_tx_ready));
    sent_before = packets;
    check(in_packet, "no packet in flight at the core reset under random ready");
    mark_optional();
    core_reset(20);
    wait_core(PAYLOAD_CYCLES * 8);
    check(packets > sent_before, "started packet not finished after the core reset under random ready");
    check_drained("core reset under random ready");

    // Ethernet reset alone
    ready_mode = 1;
    wait_core(PAYLOAD_CYCLES / 3);
    mark_optional();
    eth_reset(30);
    wait_core(PAYLOAD_CYCLES * 8);
    check_drained("Ethernet reset");

    // link 2 disabled in mid-payload, then enabled again
    wait_core(PAYLOAD_CYCLES / 4);
    link_run[2] <= 1'b0;
    wait_core(200);
    link_run[2] <= 1'b1;
    wait_core(PAYLOAD_CYCLES * 8);
    check_drained("link disable");

    // every payload handed over leaves as one packet
    for (int l = 0; l < LINKS; l++) begin
      generate_sync[l] = 0;
    end
    wait_core(PAYLOAD_CYCLES * 2);
    for (int l = 0; l < LINKS; l++) begin
      check(expected[l].size() == 0, $sformatf("link %0d left %0d payloads", l, expected[l].size()));
    end
    check(packet_pulses == packets, $sformatf("%0d packet pulses for %0d packets", packet_pulses, packets));
    check(packets > 300, "too few packets");
    $display("%0d packets, %0d payload pulses, %0d errors", packets, payload_pulses, errors);
    if (errors == 0) begin
      $display("mapper_tb PASS");
    end else begin
      $fatal(1, "mapper_tb FAIL");
    end
    $finish;
  end

  initial begin
    #10ms;
    $fatal(1, "mapper_tb FAIL, watchdog");
  end

endmodule
