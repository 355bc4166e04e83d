// Results of the multiply-add that bypass the rounded sum, and of the pass slot.
module fma_special (
  input  logic        term,      // 0: pass slot, the addend goes through
  input  logic [31:0] a,
  input  logic [31:0] b,
  input  logic [31:0] c,
  input  logic        c_zero,
  input  logic        c_infinite,
  input  logic        c_nan,
  output logic        special,   // word replaces the rounded sum
  output logic [31:0] word,
  output logic        invalid
);

  localparam logic [31:0] CANONICAL_NAN = 32'h7FC0_0000;

  // CLASSES
  logic a_zero, a_infinite, a_nan;
  logic b_zero, b_infinite, b_nan;
  logic signalling;
  logic product_sign;

  fma_classify u_a (
    .word     (a[30:0]),
    .zero     (a_zero),
    .infinite (a_infinite),
    .nan      (a_nan)
  );

  fma_classify u_b (
    .word     (b[30:0]),
    .zero     (b_zero),
    .infinite (b_infinite),
    .nan      (b_nan)
  );

  // A NaN with fraction bit 22 clear is signalling
  assign signalling   = (a_nan && !a[22]) || (b_nan && !b[22]) || (c_nan && !c[22]);
  assign product_sign = a[31] ^ b[31];

  // PRECEDENCE
  always_comb begin
    special = 1'b1;
    word    = c;
    invalid = 1'b0;
    if (!term) begin
      word = c;
    end else if ((a_zero && b_infinite) || (a_infinite && b_zero)) begin
      word    = CANONICAL_NAN;
      invalid = 1'b1;
    end else if (a_nan || b_nan || c_nan) begin
      word    = CANONICAL_NAN;
      invalid = signalling;
    end else if (a_infinite || b_infinite) begin
      if (c_infinite && c[31] != product_sign) begin
        word    = CANONICAL_NAN;
        invalid = 1'b1;
      end else begin
        word = {product_sign, 8'hFF, 23'd0};
      end
    end else if (c_infinite) begin
      word = c;
    end else if (a_zero || b_zero) begin
      word = c_zero ? {product_sign & c[31], 31'd0} : c;
    end else begin
      special = 1'b0;
    end
  end

endmodule
