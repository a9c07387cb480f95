module demapper_parser
  import peacock_pkg::*;
#(
  parameter int DEPTH = QUEUE_DEPTH
) (
  input  logic clk,
  input  logic rst_n,

  input  logic [127:0] eth_rx_data,
  input  logic eth_rx_valid,
  input  logic eth_rx_sop,
  input  logic eth_rx_eop,
  input  logic [3:0] eth_rx_empty,
  input  logic eth_rx_error,
  output logic eth_rx_ready,

  input  logic [7:0] subtype,
  input  logic [31:0] window_start,

  output logic [1:0] header_link,
  output logic [2:0] header_entry,
  output logic [2:0] header_data_slot,
  output slot_meta_t header_meta,
  output logic [31:0] sequence_offset,
  output logic header_valid,
  output logic header_fault,

  output logic payload_valid,
  output logic [3:0] payload_word,
  output logic [127:0] payload_data,

  output logic packet_end,
  output logic packet_good,
  output logic packet_abort
);

  localparam int LAST_WORD = PACKET_WORDS - 1;
  localparam int HEADER_WORDS = PACKET_WORDS - PAYLOAD_WORDS;

  // queue entry of a sequence number, sequence % DEPTH
  function automatic logic [2:0] entry_of(input logic [31:0] sequence_number);
    int weight;
    logic [9:0] sum;
    if ((DEPTH & (DEPTH - 1)) == 0) begin
      return sequence_number[2:0] & 3'(DEPTH - 1);
    end
    // other depths: fold the nibbles with their weights 16**i % DEPTH first, so only a 10-bit remainder is left
    weight = 1;
    sum = '0;
    for (int i = 0; i < 8; i++) begin
      sum = sum + 10'(sequence_number[4*i +: 4]) * 10'(weight);
      weight = (weight * 16) % DEPTH;
    end
    return 3'(sum % 10'(DEPTH));
  endfunction

  // edge registers
  logic in_valid;
  logic in_sop;
  logic in_eop;
  logic [3:0] in_empty;
  logic in_error;
  logic [127:0] in_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      eth_rx_ready <= 1'b0;
      in_valid <= 1'b0;
      in_sop <= 1'b0;
      in_eop <= 1'b0;
      in_empty <= '0;
      in_error <= 1'b0;
    end else begin
      eth_rx_ready <= 1'b1;
      in_valid <= eth_rx_valid && eth_rx_ready;
      in_sop <= eth_rx_sop;
      in_eop <= eth_rx_eop;
      in_empty <= eth_rx_empty;
      in_error <= eth_rx_error;
    end
  end

  always_ff @(posedge clk) begin
    in_data <= eth_rx_data;
  end

  // word position
  logic in_packet;
  logic [4:0] word_count;
  logic word_take;
  logic word_abort;
  logic [4:0] word_index;

  assign word_take = in_valid && (in_sop || in_packet);
  assign word_abort = in_valid && in_sop && in_packet;
  assign word_index = in_sop ? 5'd0 : word_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_packet <= 1'b0;
      word_count <= '0;
    end else if (word_take) begin
      in_packet <= !in_eop;
      if (word_index != 5'(PACKET_WORDS)) begin
        word_count <= word_index + 5'd1;
      end
    end
  end

  // header and format checks
  logic [15:0] field_ethertype;
  logic [7:0] field_subtype;
  logic [7:0] field_flow;
  logic [15:0] field_length;
  logic [31:0] field_sequence;
  logic [63:0] field_time;
  logic [7:0] field_index;
  logic [7:0] field_flags;

  assign field_ethertype = in_data[31:16];
  assign field_subtype = in_data[15:8];
  assign field_flow = in_data[7:0];
  assign field_length = in_data[127:112];
  assign field_sequence = in_data[111:80];
  assign field_time = in_data[79:16];
  assign field_index = in_data[15:8];
  assign field_flags = in_data[7:0];

  logic first_word_bad;
  logic second_word_bad;
  logic framing_bad;
  logic word_bad;

  assign first_word_bad = field_ethertype != ETHERTYPE || field_subtype != subtype || field_flow >= 8'(LINKS);
  assign second_word_bad = field_length != 16'(PAYLOAD_BYTES) || field_index >= 8'(PAYLOADS_PER_HYPERFRAME);
  assign framing_bad = in_eop ? (word_index != 5'(LAST_WORD) || in_empty != 4'd0) : (word_index == 5'(LAST_WORD));

  always_comb begin
    word_bad = in_error || framing_bad;
    if (word_index == 5'd0) begin
      word_bad = word_bad || first_word_bad;
    end
    if (word_index == 5'd1) begin
      word_bad = word_bad || second_word_bad;
    end
  end

  logic packet_fault;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      packet_fault <= 1'b0;
    end else if (word_take) begin
      packet_fault <= (packet_fault && word_index != 5'd0) || word_bad;
    end
  end

  // header capture
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      header_link <= '0;
      header_entry <= '0;
      header_data_slot <= '0;
      header_meta <= '0;
      sequence_offset <= '0;
    end else if (word_take) begin
      if (word_index == 5'd0) begin
        header_link <= field_flow[1:0];
      end
      if (word_index == 5'd1) begin
        header_entry <= entry_of(field_sequence);
        header_data_slot <= field_sequence[2:0];
        header_meta.sequence_number <= field_sequence;
        header_meta.presentation_time <= field_time;
        header_meta.payload_index <= field_index[4:0];
        header_meta.fill <= field_flags[FLAG_FILL];
        header_meta.resync <= field_flags[FLAG_RESYNC];
        sequence_offset <= field_sequence - window_start;
      end
    end
  end

  // second stage
  logic word_valid;
  logic word_last;
  logic word_cut;
  logic [4:0] word_position;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
      word_last <= 1'b0;
      word_cut <= 1'b0;
      word_position <= '0;
    end else begin
      word_valid <= word_take;
      word_last <= in_eop;
      word_cut <= word_abort;
      word_position <= word_index;
    end
  end

  always_ff @(posedge clk) begin
    payload_data <= in_data;
  end

  assign header_valid = word_valid && word_position == 5'd1;
  assign header_fault = packet_fault;
  assign payload_valid = word_valid && word_position >= 5'(HEADER_WORDS) && word_position <= 5'(LAST_WORD);
  assign payload_word = 4'(word_position - 5'(HEADER_WORDS));
  assign packet_end = word_valid && word_last;
  assign packet_good = !packet_fault;
  assign packet_abort = word_valid && word_cut;

endmodule
