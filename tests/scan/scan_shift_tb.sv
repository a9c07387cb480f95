`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int CHECKED_BITS = 320;
  localparam realtime PERIOD = 40.0;

  logic clock = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  int length [CHAINS];
  logic sent [CHAINS][$];
  logic [15:0] lfsr [CHAINS];
  int checked [CHAINS];
  int mismatches [CHAINS];
  int first_mismatch [CHAINS];
  int longest;
  int failures;

  // every clock port shifts at the same 25 MHz, and the resets are held off through the scan_mode bypass
  peacock dut (
    .clk_core(clock),
    .clk_eth(clock),
    .clk_reg(clock),
    .rst_core_n(1'b1),
    .rst_eth_n(1'b1),
    .rst_reg_n(1'b1),
    .scan_en(1'b1),
    .scan_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .phy_rx_data('0),
    .phy_rx_valid('0),
    .phy_tx_data(),
    .phy_tx_valid(),
    .phy_tx_trim(),
    .eth_tx_data(),
    .eth_tx_valid(),
    .eth_tx_sop(),
    .eth_tx_eop(),
    .eth_tx_ready(1'b0),
    .eth_rx_data('0),
    .eth_rx_valid(1'b0),
    .eth_rx_sop(1'b0),
    .eth_rx_eop(1'b0),
    .eth_rx_empty('0),
    .eth_rx_error(1'b0),
    .eth_rx_ready(),
    .ptp_time('0),
    .reg_req(1'b0),
    .reg_write(1'b0),
    .reg_addr('0),
    .reg_wdata('0),
    .reg_rdata(),
    .reg_ack()
  );

  // chain lengths from the stitch's chain file
  task automatic read_chains(input string path);
    int file;
    int fields;
    int chain;
    string line;
    string clock_name;
    string flop;
    int line_number;

    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "scan shift: cannot open the chain file %s", path);
    end
    while ($fgets(line, file)) begin
      line_number++;
      fields = $sscanf(line, "%d %s %s", chain, clock_name, flop);
      if (fields != 3 || chain < 0 || chain >= CHAINS) begin
        $fatal(1, "scan shift: %s line %0d not understood: %s", path, line_number, line);
      end
      length[chain]++;
    end
    $fclose(file);
    for (int c = 0; c < CHAINS; c++) begin
      if (length[c] == 0) begin
        $fatal(1, "scan shift: chain %0d has no flip-flops in %s", c, path);
      end
    end
  endtask

  initial begin
    string chain_file;
    int stop_cycles;

    if (!$value$plusargs("chains=%s", chain_file)) begin
      $fatal(1, "scan shift: no +chains=FILE given");
    end
    read_chains(chain_file);
    longest = 0;
    for (int c = 0; c < CHAINS; c++) begin
      longest = length[c] > longest ? length[c] : longest;
      lfsr[c] = 16'hACE1 ^ (16'h1357 * (c + 1));
    end

    for (int cycle = 0; cycle < longest + CHECKED_BITS; cycle++) begin

      // next pattern bit, driven while the clock is low
      for (int c = 0; c < CHAINS; c++) begin
        lfsr[c] = {lfsr[c][14:0], lfsr[c][15] ^ lfsr[c][13] ^ lfsr[c][12] ^ lfsr[c][10]};
        sent[c].push_back(lfsr[c][0]);
        scan_in[c] = lfsr[c][0];
      end
      #(PERIOD / 2) clock = 1'b1;
      #(PERIOD / 2) clock = 1'b0;

      // after cycle + 1 edges the last flip-flop holds the bit sent length edges ago
      for (int c = 0; c < CHAINS; c++) begin
        int index;
        index = cycle + 1 - length[c];
        if (index >= 0 && index < CHECKED_BITS) begin
          checked[c]++;
          if (scan_out[c] !== sent[c][index]) begin
            if (mismatches[c] == 0) begin
              first_mismatch[c] = index;
            end
            mismatches[c]++;
          end
        end
      end
    end

    failures = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if (mismatches[c] != 0 || checked[c] != CHECKED_BITS) begin
        failures++;
        $display("FAIL chain %0d: %0d flip-flops, %0d of %0d bits wrong, first at bit %0d", c, length[c], mismatches[c],
                 checked[c], first_mismatch[c]);
      end else begin
        $display("chain %0d: %0d flip-flops, %0d bits intact after exactly %0d shifts", c, length[c], checked[c], length[c]);
      end
    end
    if (failures != 0) begin
      $fatal(1, "scan shift: %0d of %0d chains failed", failures, CHAINS);
    end
    $display("scan shift: PASS, %0d chains", CHAINS);
    $finish;
  end

endmodule
