// FP32 reciprocal by a radix-2 restoring digit recurrence, rounded to nearest even.
module recip_unit (
  input  logic        clk,
  input  logic        rst,
  input  logic        start,
  input  logic [31:0] divisor,
  output logic        busy,
  output logic        done,
  output logic [31:0] result,
  output logic        invalid,
  output logic        zero_pivot
);

  typedef enum logic [2:0] {
    ROUNDED,
    FLUSHED,           // below 2^-126
    ZERO_DIVISOR,
    INFINITE_DIVISOR,
    NAN_DIVISOR,
    SIGNALLING_DIVISOR // NaN with fraction bit 22 clear
  } outcome_t;

  // DIVISOR FIELDS
  logic        sign_in;
  logic [7:0]  exponent_in;
  logic [22:0] fraction_in;
  logic        power_in;
  logic [8:0]  scale_in;
  outcome_t    outcome_in;

  assign {sign_in, exponent_in, fraction_in} = divisor;
  assign power_in = fraction_in == '0;

  // RESULT EXPONENT
  // The quotient 2/1.f (or 1/1.0) lies in [1, 2), so the biased exponent of
  // the result is 253 - E, or 254 - E for a power of two. Zero or below
  // means the rounded magnitude is under 2^-126, because rounding 2/1.f can
  // never carry up to 2.
  assign scale_in = 9'd253 - {1'b0, exponent_in} + {8'd0, power_in};

  always_comb begin
    if (exponent_in == 8'hFF && power_in)   outcome_in = INFINITE_DIVISOR;
    else if (exponent_in == 8'hFF)          outcome_in = fraction_in[22] ? NAN_DIVISOR : SIGNALLING_DIVISOR;
    else if (exponent_in == 8'h00)          outcome_in = ZERO_DIVISOR;   // subnormals count as zero
    else if (scale_in[8] || scale_in == '0) outcome_in = FLUSHED;
    else                                    outcome_in = ROUNDED;
  end

  // RECURRENCE
  // The partial remainder starts at 2.0 (1.0 for a power of two) in units of
  // 2^-23 and stays below twice the divisor significand. It is always even,
  // so the register holds it halved. The first digit is always 1, so the
  // leading one of the quotient also counts the steps. It reaches bit 24
  // with the 25th digit, and the next cycle rounds.
  logic        sign;
  logic [7:0]  scale;
  outcome_t    outcome;
  logic [22:0] fraction;
  logic [23:0] remainder;
  logic [24:0] quotient;

  /* verilator lint_off UNUSEDSIGNAL */
  logic [25:0] difference;  // below 2^24 whenever it is taken
  /* verilator lint_on UNUSEDSIGNAL */
  logic [24:0] partial;
  logic        digit;
  logic        rounding;

  assign partial    = {remainder, 1'b0};
  assign difference = {1'b0, partial} - {2'b01, fraction};
  assign digit      = !difference[25];
  assign rounding   = quotient[24];

  always_ff @(posedge clk) begin
    if (start) begin
      sign      <= sign_in;
      scale     <= scale_in[7:0];
      outcome   <= outcome_in;
      fraction  <= fraction_in;
      remainder <= power_in ? 24'h40_0000 : 24'h80_0000;
      quotient  <= '0;
    end else if (busy && !rounding) begin
      remainder <= digit ? difference[23:0] : partial[23:0];
      quotient  <= {quotient[23:0], digit};
    end
  end

  // ROUNDING
  // No sticky bit is kept. For a significand other than 1.0 the quotient
  // 2/1.f never ends in binary, so the remainder is never zero and a set
  // round digit always means above the halfway point. Ties cannot occur, and
  // nearest-even reduces to adding the round digit.
  logic [30:0] magnitude;

  assign magnitude = {scale, quotient[23:1]} + 31'(quotient[0]);

  always_ff @(posedge clk) begin
    if (busy && rounding) begin
      invalid    <= outcome == SIGNALLING_DIVISOR;
      zero_pivot <= outcome == FLUSHED || outcome == ZERO_DIVISOR || outcome == INFINITE_DIVISOR;
      unique case (outcome)
        ROUNDED:            result <= {sign, magnitude};
        ZERO_DIVISOR:       result <= {sign, 8'hFF, 23'd0};
        NAN_DIVISOR:        result <= 32'h7FC0_0000;
        SIGNALLING_DIVISOR: result <= 32'h7FC0_0000;
        default:            result <= {sign, 31'd0};
      endcase
    end
  end

  // CONTROL
  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      done <= 1'b0;
    end else begin
      done <= busy && rounding;
      if (start)                 busy <= 1'b1;
      else if (busy && rounding) busy <= 1'b0;
    end
  end

endmodule
