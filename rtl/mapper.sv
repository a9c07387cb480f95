module mapper
  import peacock_pkg::*;
(
  input  logic clk_core,
  input  logic core_rst_n,
  input  logic scan_en,
  input  logic core_eth_up,
  input  logic [LINKS-1:0] link_run,
  input  logic [63:0] offset [LINKS],

  input  logic [LINKS-1:0] rx_valid,
  input  logic [15:0] rx_pair [LINKS],
  input  logic [LINKS-1:0] rx_first,
  input  logic [4:0] rx_index [LINKS],
  input  logic [63:0] rx_stamp [LINKS],
  input  logic [LINKS-1:0] rx_stamp_valid,
  input  logic [LINKS-1:0] rx_resync,
  input  logic [LINKS-1:0] rx_sync,

  output logic [LINKS-1:0] tx_payload,

  input  logic clk_eth,
  input  logic eth_rst_n,
  input  logic eth_core_up,
  input  logic [47:0] dst_mac,
  input  logic [47:0] src_mac,
  input  logic [7:0] subtype,

  output logic [127:0] eth_tx_data,
  output logic eth_tx_valid,
  output logic eth_tx_sop,
  output logic eth_tx_eop,
  input  logic eth_tx_ready,
  output logic tx_packet
);

  localparam int SLOTS = LINKS * EGRESS_SLOTS;
  localparam int HANDOVER_STAGES = 3;

  logic [1:0] settle;
  logic egress_up;
  logic [SLOTS-1:0] filled;
  logic [SLOTS-1:0] freed;
  logic [SLOTS-1:0] freed_sync;
  logic [SLOTS-1:0] slot_free;
  logic [SLOTS-1:0] meta_load;

  logic [31:0] meta_sequence [LINKS];
  logic [63:0] meta_presentation_time [LINKS];
  logic [4:0] meta_index [LINKS];
  logic [LINKS-1:0] meta_resync;
  slot_meta_t slot_meta [SLOTS];

  logic [LINKS-1:0] write_request;
  logic [LINKS-1:0] write_last;
  logic [LINKS-1:0] write_grant;
  logic [1:0] write_slot [LINKS];
  logic [3:0] write_word [LINKS];
  logic [127:0] write_data [LINKS];
  logic [1:0] turn;
  logic buffer_write;
  logic [EGRESS_ROW_BITS-1:0] buffer_write_row;
  logic [127:0] buffer_write_data;

  logic [HANDOVER_STAGES-1:0] handover_valid;
  logic [3:0] handover_slot [HANDOVER_STAGES];

  logic buffer_read;
  logic [EGRESS_ROW_BITS-1:0] buffer_read_row;
  logic [127:0] buffer_read_data;

  // the freed flags need two cycles after a core reset to show slots still held by the egress side
  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      settle <= '0;
    end else begin
      settle <= {settle[0], 1'b1};
    end
  end

  assign egress_up = core_eth_up && settle[1];

  cdc_sync #(
    .WIDTH(SLOTS)
  ) u_freed_sync (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .d(freed),
    .q(freed_sync)
  );

  assign slot_free = ~(filled ^ freed_sync);

  // payload assembly
  for (genvar n = 0; n < LINKS; n++) begin : g_link
    mapper_link u_link (
      .clk(clk_core),
      .rst_n(core_rst_n),
      .scan_en(scan_en),
      .run(link_run[n]),
      .egress_up(egress_up),
      .rx_valid(rx_valid[n]),
      .rx_pair(rx_pair[n]),
      .rx_first(rx_first[n]),
      .rx_index(rx_index[n]),
      .rx_stamp(rx_stamp[n]),
      .rx_stamp_valid(rx_stamp_valid[n]),
      .rx_resync(rx_resync[n]),
      .rx_sync(rx_sync[n]),
      .offset(offset[n]),
      .slot_free(slot_free[EGRESS_SLOTS*n +: EGRESS_SLOTS]),
      .meta_load(meta_load[EGRESS_SLOTS*n +: EGRESS_SLOTS]),
      .meta_sequence(meta_sequence[n]),
      .meta_presentation_time(meta_presentation_time[n]),
      .meta_index(meta_index[n]),
      .meta_resync(meta_resync[n]),
      .write_request(write_request[n]),
      .write_slot(write_slot[n]),
      .write_word(write_word[n]),
      .write_last(write_last[n]),
      .write_data(write_data[n]),
      .write_grant(write_grant[n])
    );
  end

  // slot metadata, one gated bank per slot
  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    logic slot_clk;
    slot_meta_t held;

    clock_gate u_clock_gate (
      .clk(clk_core),
      .enable(meta_load[s]),
      .scan_en(scan_en),
      .gated_clk(slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      held.sequence_number <= meta_sequence[s/EGRESS_SLOTS];
      held.presentation_time <= meta_presentation_time[s/EGRESS_SLOTS];
      held.payload_index <= meta_index[s/EGRESS_SLOTS];
      held.resync <= meta_resync[s/EGRESS_SLOTS];
    end

    assign held.fill = 1'b0;
    assign held.generation = 1'b0;
    assign slot_meta[s] = held;
  end

  // buffer write port, cycle n serves link n mod 4
  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      turn <= '0;
    end else begin
      turn <= turn + 2'd1;
    end
  end

  always_comb begin
    write_grant = '0;
    write_grant[turn] = write_request[turn];
  end

  assign buffer_write = write_request[turn];
  assign buffer_write_row = {turn, write_slot[turn], write_word[turn]};
  assign buffer_write_data = write_data[turn];

  // hand-over once the last word is in the macro
  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      handover_valid <= '0;
      for (int i = 0; i < HANDOVER_STAGES; i++) begin
        handover_slot[i] <= '0;
      end
      filled <= '0;
      tx_payload <= '0;
    end else if (!egress_up) begin
      handover_valid <= '0;
      filled <= '0;
      tx_payload <= '0;
    end else begin
      handover_valid <= {handover_valid[HANDOVER_STAGES-2:0], buffer_write && write_last[turn]};
      handover_slot[0] <= {turn, write_slot[turn]};
      for (int i = 1; i < HANDOVER_STAGES; i++) begin
        handover_slot[i] <= handover_slot[i-1];
      end

      tx_payload <= '0;
      if (handover_valid[HANDOVER_STAGES-1]) begin
        filled[handover_slot[HANDOVER_STAGES-1]] <= !filled[handover_slot[HANDOVER_STAGES-1]];
        tx_payload[handover_slot[HANDOVER_STAGES-1][3:2]] <= 1'b1;
      end
    end
  end

  egress_buffer u_buffer (
    .clk_write(clk_core),
    .write_enable(buffer_write),
    .write_row(buffer_write_row),
    .write_data(buffer_write_data),
    .clk_read(clk_eth),
    .read_enable(buffer_read),
    .read_row(buffer_read_row),
    .read_data(buffer_read_data)
  );

  egress_stream u_stream (
    .clk_eth(clk_eth),
    .eth_rst_n(eth_rst_n),
    .eth_core_up(eth_core_up),
    .scan_en(scan_en),
    .dst_mac(dst_mac),
    .src_mac(src_mac),
    .subtype(subtype),
    .slot_filled_toggle(filled),
    .slot_meta(slot_meta),
    .slot_freed_toggle(freed),
    .read_enable(buffer_read),
    .read_row(buffer_read_row),
    .read_data(buffer_read_data),
    .eth_tx_data(eth_tx_data),
    .eth_tx_valid(eth_tx_valid),
    .eth_tx_sop(eth_tx_sop),
    .eth_tx_eop(eth_tx_eop),
    .eth_tx_ready(eth_tx_ready),
    .tx_packet(tx_packet)
  );

endmodule
