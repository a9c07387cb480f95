package peacock_pkg;

  // sizing
  parameter int QUEUE_DEPTH = 4;
  parameter int LINKS = 4;

  // jitter buffer: eight slots per link, 16 words of 128 bits per slot
  parameter int JITTER_SLOTS = 8;
  parameter int JITTER_ROW_BITS = 9;

  // egress buffer: four slots per link
  parameter int EGRESS_SLOTS = 4;
  parameter int EGRESS_ROW_BITS = 8;

  // payload and packet
  parameter int PAYLOAD_BYTES = 256;
  parameter int PAYLOAD_WORDS = 16;
  parameter int PAYLOAD_PAIRS = 128;
  parameter int PAYLOADS_PER_HYPERFRAME = 32;
  parameter int PACKET_WORDS = 18;
  parameter int PAYLOAD_CYCLES = 160;
  parameter logic [15:0] ETHERTYPE = 16'hFC3D;

  // core time base, 64.16 fixed-point nanoseconds
  parameter int TIME_FRACTION_BITS = 16;
  parameter int TIME_BITS = 64 + TIME_FRACTION_BITS;
  // 13.0208333 ns in 64.16
  parameter logic [31:0] CORE_PERIOD_FIXED = 32'd853333;

  // release and digital PLL
  parameter int NCO_BITS = 48;
  // 0.8 x 2^48
  parameter logic [47:0] NCO_NOMINAL = 48'hCCCC_CCCC_CCCD;
  parameter int RELEASE_LATENCY = 4;
  // half a payload, 1042 ns
  parameter int RESYNC_LIMIT_NS = 1042;

  // payload metadata carried with each slot across the clock domains
  typedef struct packed {
    logic [31:0] sequence_number;
    logic [63:0] presentation_time;
    logic [4:0] payload_index;
    logic fill;
    logic resync;
    // release generation at acceptance, jitter buffer only
    logic generation;
  } slot_meta_t;

  parameter int SLOT_META_BITS = $bits(slot_meta_t);

  // header flag bits, byte 31
  parameter int FLAG_FILL = 0;
  parameter int FLAG_RESYNC = 1;

endpackage
