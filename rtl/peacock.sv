module peacock
  import peacock_pkg::*;
(
  input  logic clk_core,
  input  logic rst_core_n,
  input  logic clk_eth,
  input  logic rst_eth_n,
  input  logic clk_reg,
  input  logic rst_reg_n,

  input  logic [79:0] phy_rx_data,
  input  logic [3:0] phy_rx_valid,
  output logic [79:0] phy_tx_data,
  output logic [3:0] phy_tx_valid,
  output logic [63:0] phy_tx_trim,

  output logic [127:0] eth_tx_data,
  output logic eth_tx_valid,
  output logic eth_tx_sop,
  output logic eth_tx_eop,
  input  logic eth_tx_ready,

  input  logic [127:0] eth_rx_data,
  input  logic eth_rx_valid,
  input  logic eth_rx_sop,
  input  logic eth_rx_eop,
  input  logic [3:0] eth_rx_empty,
  input  logic eth_rx_error,
  output logic eth_rx_ready,

  input  logic [63:0] ptp_time,

  input  logic reg_req,
  input  logic reg_write,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,
  output logic reg_ack,

  input  logic scan_en,
  input  logic scan_mode,
  input  logic [7:0] scan_in,
  output logic [7:0] scan_out
);

  // scan chains are stitched after placement
  assign scan_out = '0;

  // domain resets
  logic core_rst_n;
  logic eth_rst_n;
  logic reg_rst_n;

  reset_sync u_core_reset (
    .clk(clk_core),
    .rst_n(rst_core_n),
    .scan_mode(scan_mode),
    .rst_sync_n(core_rst_n)
  );

  reset_sync u_eth_reset (
    .clk(clk_eth),
    .rst_n(rst_eth_n),
    .scan_mode(scan_mode),
    .rst_sync_n(eth_rst_n)
  );

  reset_sync u_reg_reset (
    .clk(clk_reg),
    .rst_n(rst_reg_n),
    .scan_mode(scan_mode),
    .rst_sync_n(reg_rst_n)
  );

  // peer views
  // each view takes the other domain's reset port at the viewing clock in both directions, because the units read it
  // as data. its last two stages have no reset, to keep a domain's own reset from changing its view of the others.
  logic core_eth_up;
  logic core_reg_up;
  logic eth_core_up;
  logic eth_reg_up;
  logic reg_core_up;
  logic reg_eth_up;

  reset_view u_core_eth_view (
    .clk(clk_core),
    .rst_n(rst_eth_n),
    .up(core_eth_up)
  );

  reset_view u_core_reg_view (
    .clk(clk_core),
    .rst_n(rst_reg_n),
    .up(core_reg_up)
  );

  reset_view u_eth_core_view (
    .clk(clk_eth),
    .rst_n(rst_core_n),
    .up(eth_core_up)
  );

  reset_view u_eth_reg_view (
    .clk(clk_eth),
    .rst_n(rst_reg_n),
    .up(eth_reg_up)
  );

  reset_view u_reg_core_view (
    .clk(clk_reg),
    .rst_n(rst_core_n),
    .up(reg_core_up)
  );

  reset_view u_reg_eth_view (
    .clk(clk_reg),
    .rst_n(rst_eth_n),
    .up(reg_eth_up)
  );

  // time base
  logic [TIME_BITS-1:0] core_time;
  logic time_valid;
  logic time_load;

  time_base u_time_base (
    .clk_eth(clk_eth),
    .eth_rst_n(eth_rst_n),
    .scan_en(scan_en),
    .eth_core_up(eth_core_up),
    .ptp_time(ptp_time),
    .clk_core(clk_core),
    .core_rst_n(core_rst_n),
    .core_eth_up(core_eth_up),
    .core_time(core_time),
    .time_valid(time_valid),
    .time_load(time_load)
  );

  // register port
  logic core_request_valid;
  logic core_request_write;
  logic [9:0] core_request_address;
  logic [31:0] core_request_data;
  logic core_response_send;
  logic [31:0] core_response_data;
  logic eth_request_valid;
  logic eth_request_write;
  logic [9:0] eth_request_address;
  logic [31:0] eth_request_data;
  logic eth_response_send;
  logic [31:0] eth_response_data;

  reg_port u_reg_port (
    .clk_reg(clk_reg),
    .reg_rst_n(reg_rst_n),
    .scan_en(scan_en),
    .reg_core_up(reg_core_up),
    .reg_eth_up(reg_eth_up),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_rdata(reg_rdata),
    .reg_ack(reg_ack),
    .clk_core(clk_core),
    .core_rst_n(core_rst_n),
    .core_reg_up(core_reg_up),
    .core_request_valid(core_request_valid),
    .core_request_write(core_request_write),
    .core_request_address(core_request_address),
    .core_request_data(core_request_data),
    .core_response_send(core_response_send),
    .core_response_data(core_response_data),
    .clk_eth(clk_eth),
    .eth_rst_n(eth_rst_n),
    .eth_reg_up(eth_reg_up),
    .eth_request_valid(eth_request_valid),
    .eth_request_write(eth_request_write),
    .eth_request_address(eth_request_address),
    .eth_request_data(eth_request_data),
    .eth_response_send(eth_response_send),
    .eth_response_data(eth_response_data)
  );

  logic [LINKS-1:0] link_enable;
  logic [LINKS-1:0][63:0] offset;
  logic [LINKS-1:0][4:0] proportional_shift;
  logic [LINKS-1:0][4:0] integral_shift;
  logic [LINKS-1:0] loop_enable;
  logic [LINKS-1:0] hyperframe_sync;
  logic [LINKS-1:0] release_running;
  logic [LINKS-1:0][15:0] trim;
  logic [LINKS-1:0][15:0] phase_error;
  logic [LINKS-1:0] code_error;
  logic [LINKS-1:0] sync_loss;
  logic [LINKS-1:0] tx_payload;
  logic [LINKS-1:0] fill_payload;
  logic [LINKS-1:0] late_payload;
  logic [LINKS-1:0] restart;

  core_registers u_core_registers (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .request_valid(core_request_valid),
    .request_write(core_request_write),
    .request_address(core_request_address),
    .request_data(core_request_data),
    .response_send(core_response_send),
    .response_data(core_response_data),
    .link_enable(link_enable),
    .offset(offset),
    .proportional_shift(proportional_shift),
    .integral_shift(integral_shift),
    .loop_enable(loop_enable),
    .hyperframe_sync(hyperframe_sync),
    .release_running(release_running),
    .time_valid(time_valid),
    .time_load(time_load),
    .trim(trim),
    .phase_error(phase_error),
    .code_error(code_error),
    .sync_loss(sync_loss),
    .tx_payload(tx_payload),
    .fill_payload(fill_payload),
    .late_payload(late_payload),
    .restart(restart)
  );

  logic [47:0] destination_mac;
  logic [47:0] source_mac;
  logic [7:0] subtype;
  logic tx_packet;
  logic rx_packet;
  logic drop_header;
  logic [LINKS-1:0] rx_payload;
  logic [LINKS-1:0] drop_window;
  logic [LINKS-1:0] drop_slot;

  eth_registers u_eth_registers (
    .clk(clk_eth),
    .rst_n(eth_rst_n),
    .scan_en(scan_en),
    .request_valid(eth_request_valid),
    .request_write(eth_request_write),
    .request_address(eth_request_address),
    .request_data(eth_request_data),
    .response_send(eth_response_send),
    .response_data(eth_response_data),
    .destination_mac(destination_mac),
    .source_mac(source_mac),
    .subtype(subtype),
    .tx_packet(tx_packet),
    .rx_packet(rx_packet),
    .drop_header(drop_header),
    .rx_payload(rx_payload),
    .drop_window(drop_window),
    .drop_slot(drop_slot)
  );

  // per-link receive, release and transmit
  logic [LINKS-1:0] link_clk;
  logic [LINKS-1:0] link_clock_enable;
  logic [LINKS-1:0] link_run;
  logic [LINKS-1:0] rx_valid;
  logic [15:0] rx_pair [LINKS];
  logic [LINKS-1:0] rx_first;
  logic [4:0] rx_index [LINKS];
  logic [63:0] rx_stamp [LINKS];
  logic [LINKS-1:0] rx_stamp_valid;
  logic [LINKS-1:0] rx_resync;
  logic [63:0] link_offset [LINKS];

  logic [LINKS-1:0][JITTER_SLOTS-1:0] slot_filled_toggle;
  logic [LINKS-1:0][JITTER_SLOTS-1:0] data_filled_toggle;
  slot_meta_t [LINKS-1:0][JITTER_SLOTS-1:0] slot_meta;
  logic [LINKS-1:0][JITTER_SLOTS-1:0] slot_freed_toggle;
  logic [LINKS-1:0][JITTER_SLOTS-1:0] data_freed_toggle;
  logic [LINKS-1:0] reacquire_toggle;
  logic [LINKS-1:0] position_send;
  logic [LINKS-1:0][34:0] position_data;
  logic [LINKS-1:0] position_busy;
  logic [LINKS-1:0] read_request;
  logic [LINKS-1:0][6:0] read_row;
  logic [LINKS-1:0] read_turn;
  logic [LINKS-1:0] read_valid;
  logic [127:0] jitter_read_data;

  for (genvar link = 0; link < LINKS; link++) begin : g_link
    logic tx_strobe;
    logic [15:0] tx_pair;
    logic tx_k;
    logic [15:0] link_trim;
    logic [1:0] position_mode;
    logic position_generation;
    logic [31:0] position;

    link_control u_link_control (
      .clk(clk_core),
      .rst_n(core_rst_n),
      .enable(link_enable[link]),
      .clock_enable(link_clock_enable[link]),
      .run(link_run[link])
    );

    clock_gate u_link_gate (
      .clk(clk_core),
      .enable(link_clock_enable[link]),
      .scan_en(scan_en),
      .gated_clk(link_clk[link])
    );

    rx_front u_rx_front (
      .clk(link_clk[link]),
      .rst_n(core_rst_n),
      .scan_en(scan_en),
      .run(link_run[link]),
      .phy_rx_data(phy_rx_data[20*link +: 20]),
      .phy_rx_valid(phy_rx_valid[link]),
      .core_time(core_time),
      .time_valid(time_valid),
      .rx_valid(rx_valid[link]),
      .rx_pair(rx_pair[link]),
      .rx_first(rx_first[link]),
      .rx_index(rx_index[link]),
      .rx_stamp(rx_stamp[link]),
      .rx_stamp_valid(rx_stamp_valid[link]),
      .rx_resync(rx_resync[link]),
      .rx_sync(hyperframe_sync[link]),
      .code_error(code_error[link]),
      .sync_loss(sync_loss[link])
    );

    release_link u_release (
      .clk(link_clk[link]),
      .rst_n(core_rst_n),
      .scan_en(scan_en),
      .run(link_run[link]),
      .core_time(core_time),
      .time_valid(time_valid),
      .core_eth_up(core_eth_up),
      .slot_filled_toggle(slot_filled_toggle[link]),
      .data_filled_toggle(data_filled_toggle[link]),
      .slot_meta(slot_meta[link]),
      .slot_freed_toggle(slot_freed_toggle[link]),
      .data_freed_toggle(data_freed_toggle[link]),
      .reacquire_toggle(reacquire_toggle[link]),
      .position_send(position_send[link]),
      .position_mode(position_mode),
      .position_generation(position_generation),
      .position(position),
      .position_busy(position_busy[link]),
      .read_request(read_request[link]),
      .read_row(read_row[link]),
      .read_turn(read_turn[link]),
      .read_valid(read_valid[link]),
      .read_data(jitter_read_data),
      .kp_shift(proportional_shift[link]),
      .ki_shift(integral_shift[link]),
      .loop_enable(loop_enable[link]),
      .tx_strobe(tx_strobe),
      .tx_pair(tx_pair),
      .tx_k(tx_k),
      .trim(link_trim),
      .fill_pulse(fill_payload[link]),
      .late_pulse(late_payload[link]),
      .restart_pulse(restart[link]),
      .running(release_running[link]),
      .phase_error(phase_error[link])
    );

    assign position_data[link] = {position_mode, position_generation, position};
    assign trim[link] = link_trim;
    assign link_offset[link] = offset[link];

    tx_back u_tx_back (
      .clk(link_clk[link]),
      .rst_n(core_rst_n),
      .run(link_run[link]),
      .tx_strobe(tx_strobe),
      .tx_pair(tx_pair),
      .tx_k(tx_k),
      .trim(link_trim),
      .phy_tx_data(phy_tx_data[20*link +: 20]),
      .phy_tx_valid(phy_tx_valid[link]),
      .phy_tx_trim(phy_tx_trim[16*link +: 16])
    );
  end

  // mapper with the egress buffer and stream
  mapper u_mapper (
    .clk_core(clk_core),
    .core_rst_n(core_rst_n),
    .scan_en(scan_en),
    .core_eth_up(core_eth_up),
    .link_run(link_run),
    .offset(link_offset),
    .rx_valid(rx_valid),
    .rx_pair(rx_pair),
    .rx_first(rx_first),
    .rx_index(rx_index),
    .rx_stamp(rx_stamp),
    .rx_stamp_valid(rx_stamp_valid),
    .rx_resync(rx_resync),
    .rx_sync(hyperframe_sync),
    .tx_payload(tx_payload),
    .clk_eth(clk_eth),
    .eth_rst_n(eth_rst_n),
    .eth_core_up(eth_core_up),
    .dst_mac(destination_mac),
    .src_mac(source_mac),
    .subtype(subtype),
    .eth_tx_data(eth_tx_data),
    .eth_tx_valid(eth_tx_valid),
    .eth_tx_sop(eth_tx_sop),
    .eth_tx_eop(eth_tx_eop),
    .eth_tx_ready(eth_tx_ready),
    .tx_packet(tx_packet)
  );

  // demapper with the jitter buffer's write side
  logic jitter_write_enable;
  logic [JITTER_ROW_BITS-1:0] jitter_write_row;
  logic [127:0] jitter_write_data;

  demapper u_demapper (
    .clk_eth(clk_eth),
    .eth_rst_n(eth_rst_n),
    .eth_core_up(eth_core_up),
    .scan_en(scan_en),
    .subtype(subtype),
    .eth_rx_data(eth_rx_data),
    .eth_rx_valid(eth_rx_valid),
    .eth_rx_sop(eth_rx_sop),
    .eth_rx_eop(eth_rx_eop),
    .eth_rx_empty(eth_rx_empty),
    .eth_rx_error(eth_rx_error),
    .eth_rx_ready(eth_rx_ready),
    .write_enable(jitter_write_enable),
    .write_row(jitter_write_row),
    .write_data(jitter_write_data),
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

  // jitter buffer and its shared read port
  logic jitter_read_enable;
  logic [JITTER_ROW_BITS-1:0] jitter_read_row;

  jitter_reader u_jitter_reader (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .read_request(read_request),
    .read_row(read_row),
    .read_turn(read_turn),
    .read_valid(read_valid),
    .buffer_read_enable(jitter_read_enable),
    .buffer_read_row(jitter_read_row)
  );

  jitter_buffer u_jitter_buffer (
    .clk_write(clk_eth),
    .write_enable(jitter_write_enable),
    .write_row(jitter_write_row),
    .write_data(jitter_write_data),
    .clk_read(clk_core),
    .read_enable(jitter_read_enable),
    .read_row(jitter_read_row),
    .read_data(jitter_read_data)
  );

endmodule
