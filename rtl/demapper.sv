module demapper
  import peacock_pkg::*;
#(
  parameter int DEPTH = QUEUE_DEPTH
) (
  input  logic clk_eth,
  input  logic eth_rst_n,
  input  logic eth_core_up,
  input  logic scan_en,
  input  logic [7:0] subtype,

  input  logic [127:0] eth_rx_data,
  input  logic eth_rx_valid,
  input  logic eth_rx_sop,
  input  logic eth_rx_eop,
  input  logic [3:0] eth_rx_empty,
  input  logic eth_rx_error,
  output logic eth_rx_ready,

  output logic write_enable,
  output logic [JITTER_ROW_BITS-1:0] write_row,
  output logic [127:0] write_data,

  input  logic clk_core,
  input  logic core_rst_n,
  input  logic core_eth_up,
  input  logic [LINKS-1:0] position_send,
  input  logic [LINKS-1:0][34:0] position_data,
  output logic [LINKS-1:0] position_busy,

  input  logic [LINKS-1:0][JITTER_SLOTS-1:0] slot_freed_toggle,
  input  logic [LINKS-1:0][JITTER_SLOTS-1:0] data_freed_toggle,
  output logic [LINKS-1:0][JITTER_SLOTS-1:0] slot_filled_toggle,
  output logic [LINKS-1:0][JITTER_SLOTS-1:0] data_filled_toggle,
  output slot_meta_t [LINKS-1:0][JITTER_SLOTS-1:0] slot_meta,
  output logic [LINKS-1:0] reacquire_toggle,

  output logic rx_packet,
  output logic drop_header,
  output logic [LINKS-1:0] rx_payload,
  output logic [LINKS-1:0] drop_window,
  output logic [LINKS-1:0] drop_slot
);

  localparam logic [1:0] MODE_ACQUIRE = 2'd1;
  localparam logic [1:0] MODE_RUNNING = 2'd2;

  // parser
  logic [31:0] window_start;
  logic [1:0] header_link;
  logic [2:0] header_entry;
  logic [2:0] header_data_slot;
  slot_meta_t header_meta;
  logic [31:0] sequence_offset;
  logic header_valid;
  logic header_fault;
  logic payload_valid;
  logic [3:0] payload_word;
  logic [127:0] payload_data;
  logic packet_end;
  logic packet_good;
  logic packet_abort;

  demapper_parser #(
    .DEPTH(DEPTH)
  ) u_parser (
    .clk(clk_eth),
    .rst_n(eth_rst_n),
    .eth_rx_data(eth_rx_data),
    .eth_rx_valid(eth_rx_valid),
    .eth_rx_sop(eth_rx_sop),
    .eth_rx_eop(eth_rx_eop),
    .eth_rx_empty(eth_rx_empty),
    .eth_rx_error(eth_rx_error),
    .eth_rx_ready(eth_rx_ready),
    .subtype(subtype),
    .window_start(window_start),
    .header_link(header_link),
    .header_entry(header_entry),
    .header_data_slot(header_data_slot),
    .header_meta(header_meta),
    .sequence_offset(sequence_offset),
    .header_valid(header_valid),
    .header_fault(header_fault),
    .payload_valid(payload_valid),
    .payload_word(payload_word),
    .payload_data(payload_data),
    .packet_end(packet_end),
    .packet_good(packet_good),
    .packet_abort(packet_abort)
  );

  // per-link state
  logic [LINKS-1:0] link_load;
  logic [LINKS-1:0] link_fill;
  logic [LINKS-1:0] link_written;
  logic [LINKS-1:0] link_generation;
  logic [LINKS-1:0] link_window_miss;
  logic [LINKS-1:0] link_window_hit;
  logic [LINKS-1:0][1:0] link_mode;
  logic [LINKS-1:0][31:0] link_window_start;
  logic [LINKS-1:0] link_base_valid;
  logic [LINKS-1:0][JITTER_SLOTS-1:0] link_entry_free;
  logic [LINKS-1:0][JITTER_SLOTS-1:0] link_data_free;
  slot_meta_t load_meta;
  logic accept_generation;
  logic [1:0] written_link;
  logic [2:0] written_entry;
  logic [2:0] written_data_slot;

  always_comb begin
    load_meta = header_meta;
    load_meta.generation = accept_generation;
  end

  for (genvar link = 0; link < LINKS; link++) begin : g_link
    demapper_link #(
      .DEPTH(DEPTH)
    ) u_link (
      .clk(clk_eth),
      .rst_n(eth_rst_n),
      .core_up(eth_core_up),
      .scan_en(scan_en),
      .clk_core(clk_core),
      .core_rst_n(core_rst_n),
      .core_eth_up(core_eth_up),
      .position_send(position_send[link]),
      .position_data(position_data[link]),
      .position_busy(position_busy[link]),
      .slot_freed_toggle(slot_freed_toggle[link]),
      .data_freed_toggle(data_freed_toggle[link]),
      .slot_filled_toggle(slot_filled_toggle[link]),
      .data_filled_toggle(data_filled_toggle[link]),
      .slot_meta(slot_meta[link]),
      .header_entry(header_entry),
      .header_meta(load_meta),
      .load(link_load[link]),
      .fill(link_fill[link]),
      .written(link_written[link]),
      .written_entry(written_entry),
      .written_data_slot(written_data_slot),
      .window_miss(link_window_miss[link]),
      .window_hit(link_window_hit[link]),
      .mode(link_mode[link]),
      .generation(link_generation[link]),
      .window_start(link_window_start[link]),
      .base_valid(link_base_valid[link]),
      .entry_free(link_entry_free[link]),
      .data_free(link_data_free[link]),
      .reacquire_toggle(reacquire_toggle[link])
    );
  end

  assign window_start = link_window_start[header_link];

  // accept decision, taken while the second header word is in the second stage
  logic [1:0] current_mode;
  logic current_free;
  logic written_busy;
  logic written;
  logic in_window;
  logic decide_accept;
  logic decide_window;

  assign current_mode = link_mode[header_link];
  // the entry and data slot whose last word is still on its way into the macro stay busy
  assign written_busy = written && written_link == header_link && (written_entry == header_entry || written_data_slot == header_data_slot);
  assign current_free = link_entry_free[header_link][header_entry] && link_data_free[header_link][header_data_slot] && !written_busy;
  assign in_window = sequence_offset < 32'(DEPTH);

  always_comb begin
    decide_accept = 1'b0;
    decide_window = 1'b0;
    if (current_mode == MODE_RUNNING || (current_mode == MODE_ACQUIRE && link_base_valid[header_link])) begin
      decide_window = !in_window;
      decide_accept = in_window && current_free;
    end else if (current_mode == MODE_ACQUIRE) begin
      decide_accept = current_free;
    end
  end

  logic packet_accept;
  logic packet_window;
  logic accept_load;

  always_ff @(posedge clk_eth or negedge eth_rst_n) begin
    if (!eth_rst_n) begin
      packet_accept <= 1'b0;
      packet_window <= 1'b0;
      accept_load <= 1'b0;
      accept_generation <= 1'b0;
    end else if (!eth_core_up) begin
      packet_accept <= 1'b0;
      packet_window <= 1'b0;
      accept_load <= 1'b0;
      accept_generation <= 1'b0;
    end else begin
      accept_load <= header_valid && !header_fault && decide_accept;
      if (header_valid) begin
        accept_generation <= link_generation[header_link];
        packet_accept <= !header_fault && decide_accept;
        packet_window <= decide_window;
      end else if (packet_end || packet_abort) begin
        packet_accept <= 1'b0;
      end
    end
  end

  // jitter buffer write, registered inside the buffer
  assign write_enable = payload_valid && packet_accept;
  assign write_row = {header_link, header_data_slot, payload_word};
  assign write_data = payload_data;

  // end of packet
  logic complete;

  assign complete = packet_end && packet_good;

  // the filled toggles wait one cycle for the macro to write the last word from the wrapper register
  always_ff @(posedge clk_eth or negedge eth_rst_n) begin
    if (!eth_rst_n) begin
      written <= 1'b0;
      written_link <= '0;
      written_entry <= '0;
      written_data_slot <= '0;
    end else if (!eth_core_up) begin
      written <= 1'b0;
      written_link <= '0;
      written_entry <= '0;
      written_data_slot <= '0;
    end else begin
      written <= complete && packet_accept;
      written_link <= header_link;
      written_entry <= header_entry;
      written_data_slot <= header_data_slot;
    end
  end

  always_comb begin
    for (int link = 0; link < LINKS; link++) begin
      link_load[link] = accept_load && header_link == 2'(link);
      link_fill[link] = complete && packet_accept && header_link == 2'(link);
      link_written[link] = written && written_link == 2'(link);
      link_window_miss[link] = complete && packet_window && header_link == 2'(link);
      link_window_hit[link] = complete && !packet_window && header_link == 2'(link);
    end
  end

  // event pulses
  always_ff @(posedge clk_eth or negedge eth_rst_n) begin
    if (!eth_rst_n) begin
      rx_packet <= 1'b0;
      drop_header <= 1'b0;
      rx_payload <= '0;
      drop_window <= '0;
      drop_slot <= '0;
    end else begin
      rx_packet <= packet_end;
      drop_header <= packet_abort || (packet_end && !packet_good);
      rx_payload <= link_fill;
      drop_window <= link_window_miss;
      drop_slot <= link_window_hit & ~link_fill;
    end
  end

endmodule
