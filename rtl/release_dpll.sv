module release_dpll
  import peacock_pkg::*;
#(
  // time error in 64.16 ns, of which the bits from 1/16 ns up are taken
  parameter int ERROR_BITS = 60,
  parameter int ERROR_SHIFT = 12
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic run,

  input  logic active,
  input  logic start,
  input  logic measure,
  input  logic [ERROR_BITS-1:ERROR_SHIFT] time_error,

  input  logic [4:0] kp_shift,
  input  logic [4:0] ki_shift,
  input  logic loop_enable,

  output logic strobe,
  output logic [15:0] phase_error,
  output logic limit_exceeded,
  output logic [15:0] trim
);

  // offset from nominal in units of 2^12 of the word, which trim bits 23:8 carry
  localparam int OFFSET_BITS = 24;
  localparam int TERM_BITS = 36;

  // resync limit in phase error units of 1/16 ns
  localparam logic signed [15:0] LIMIT = 16'(RESYNC_LIMIT_NS * 16);

  // clamp to the offset range, which the trim word covers
  function automatic logic signed [OFFSET_BITS-1:0] saturate_offset(input logic signed [TERM_BITS-1:0] value);
    logic [TERM_BITS-OFFSET_BITS:0] upper;
    upper = value[TERM_BITS-1:OFFSET_BITS-1];
    if (&upper || ~|upper) begin
      return value[OFFSET_BITS-1:0];
    end else if (value[TERM_BITS-1]) begin
      return {1'b1, {(OFFSET_BITS - 1){1'b0}}};
    end else begin
      return {1'b0, {(OFFSET_BITS - 1){1'b1}}};
    end
  endfunction

  function automatic logic signed [TERM_BITS-1:0] widen(input logic signed [OFFSET_BITS-1:0] value);
    return {{(TERM_BITS - OFFSET_BITS){value[OFFSET_BITS-1]}}, value};
  endfunction

  // a start loads half a word, so each strobe falls on the cycle nearest its ideal time; from zero the
  // nominal payload edge sat on a carry, and the slightest negative trim moved a first pair by a cycle
  localparam logic [NCO_BITS-1:0] START_PHASE = NCO_NOMINAL >> 1;

  logic [NCO_BITS-1:0] accumulator;
  // the low 12 bits of the word are those of the nominal word
  logic [NCO_BITS-13:0] frequency;

  // nco, the only per-cycle loop
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accumulator <= '0;
      strobe <= 1'b0;
    end else if (!run) begin
      accumulator <= '0;
      strobe <= 1'b0;
    end else if (start) begin
      accumulator <= START_PHASE;
      strobe <= 1'b1;
    end else if (active) begin
      {strobe, accumulator} <= {1'b0, accumulator} + {1'b0, frequency, NCO_NOMINAL[11:0]};
    end else begin
      accumulator <= '0;
      strobe <= 1'b0;
    end
  end

  // phase error in units of 1/16 ns, saturated to 16 bits
  logic error_in_range;
  logic measured;

  assign error_in_range = &time_error[ERROR_BITS-1:ERROR_SHIFT+15] || ~|time_error[ERROR_BITS-1:ERROR_SHIFT+15];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      measured <= 1'b0;
    end else begin
      measured <= run && measure;
    end
  end

  logic phase_error_clk;

  clock_gate u_phase_error_gate (
    .clk(clk),
    .enable(!run || measure),
    .scan_en(scan_en),
    .gated_clk(phase_error_clk)
  );

  always_ff @(posedge phase_error_clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_error <= '0;
    end else if (!run) begin
      phase_error <= '0;
    end else if (error_in_range) begin
      phase_error <= time_error[ERROR_SHIFT+15:ERROR_SHIFT];
    end else begin
      phase_error <= {time_error[ERROR_BITS-1], {15{!time_error[ERROR_BITS-1]}}};
    end
  end

  // loop error against the reference taken at a start
  logic reference_pending;
  logic signed [15:0] reference;
  logic signed [16:0] error_difference;
  logic signed [15:0] loop_error;
  logic beyond_limit;
  logic [3:0] update_step;

  assign error_difference = $signed(phase_error) - reference;
  assign beyond_limit = $signed(phase_error) > LIMIT || $signed(phase_error) < -LIMIT;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reference_pending <= 1'b0;
      limit_exceeded <= 1'b0;
      update_step <= '0;
    end else if (!run) begin
      reference_pending <= 1'b0;
      limit_exceeded <= 1'b0;
      update_step <= '0;
    end else begin
      limit_exceeded <= measured && beyond_limit;
      update_step <= {update_step[2:0], measured && !beyond_limit};
      if (start) begin
        reference_pending <= 1'b1;
      end else if (measured) begin
        reference_pending <= 1'b0;
      end
    end
  end

  logic loop_error_clk;

  clock_gate u_loop_error_gate (
    .clk(clk),
    .enable(measured),
    .scan_en(scan_en),
    .gated_clk(loop_error_clk)
  );

  always_ff @(posedge loop_error_clk or negedge rst_n) begin
    if (!rst_n) begin
      reference <= '0;
      loop_error <= '0;
    end else begin
      if (reference_pending) begin
        reference <= phase_error;
        loop_error <= '0;
      end else if (error_difference > 17'sd32767) begin
        loop_error <= 16'sh7FFF;
      end else if (error_difference < -17'sd32768) begin
        loop_error <= 16'sh8000;
      end else begin
        loop_error <= error_difference[15:0];
      end
    end
  end

  // pi update, one registered step per cycle, once per payload
  logic [4:0] shift;
  logic signed [TERM_BITS-1:0] shifted;
  logic signed [OFFSET_BITS-1:0] term;
  logic signed [OFFSET_BITS-1:0] integral;
  logic signed [OFFSET_BITS-1:0] offset;
  logic signed [OFFSET_BITS-1:0] sum;

  // one shifter serves both gains, the error weighs 2^(32 - shift) units of the word
  assign shift = update_step[1] ? kp_shift : ki_shift;
  assign shifted = $signed({loop_error, 20'd0}) >>> shift;

  // one adder serves both sums, the integral term first and the proportional term next
  assign sum = saturate_offset(widen(integral) + widen(term));

  logic term_clk;

  clock_gate u_term_gate (
    .clk(clk),
    .enable(update_step[0] || update_step[1]),
    .scan_en(scan_en),
    .gated_clk(term_clk)
  );

  always_ff @(posedge term_clk or negedge rst_n) begin
    if (!rst_n) begin
      term <= '0;
    end else begin
      term <= saturate_offset(shifted);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      integral <= '0;
      offset <= '0;
      frequency <= NCO_NOMINAL[NCO_BITS-1:12];
    end else if (!run || !loop_enable) begin
      integral <= '0;
      offset <= '0;
      frequency <= NCO_NOMINAL[NCO_BITS-1:12];
    end else begin
      if (update_step[1]) begin
        integral <= sum;
      end
      if (update_step[2]) begin
        offset <= sum;
      end
      if (update_step[3]) begin
        frequency <= NCO_NOMINAL[NCO_BITS-1:12] + {{(NCO_BITS - OFFSET_BITS - 12){offset[OFFSET_BITS-1]}}, offset};
      end
    end
  end

  assign trim = offset[OFFSET_BITS-1:OFFSET_BITS-16];

endmodule
