// Rounding increment, exponent range and result selection at the loop exit.
module fma_round (
  input  logic              sign,
  input  logic signed [9:0] exponent,     // biased, before the rounding carry
  input  logic [22:0]       fraction,     // below the leading one
  input  logic              round,
  input  logic [6:0]        leading,      // normalization shift of the sum
  input  logic [6:0]        trailing,     // trailing zeros of the sum
  input  logic              tail,         // addend places below the window
  input  logic              zero,         // the exact sum is zero
  input  logic              special,
  input  logic [31:0]       special_word,
  output logic [31:0]       value,
  output logic              overflow
);

  logic        sticky;
  logic        increment;
  logic        carry;
  logic [22:0] rounded;
  logic signed [9:0] final_exponent;
  logic        too_large;
  logic        too_small;

  // A one below the round place remains after the shift when the lowest one
  // of the sum ends up at place 48 or lower.
  assign sticky           = tail || ({1'b0, trailing} + {1'b0, leading} <= 8'd48);
  assign increment        = round & (sticky | fraction[0]);
  assign {carry, rounded} = {1'b0, fraction} + {23'd0, increment};
  assign final_exponent   = exponent + {9'd0, carry};
  assign too_large        = final_exponent >= 10'sd255;
  assign too_small        = final_exponent <= 10'sd0;

  // A carry out of the fraction leaves it zero, which is the fraction of the
  // next power of two.
  always_comb begin
    overflow = 1'b0;
    if (special) begin
      value = special_word;
    end else if (zero) begin
      value = 32'd0;
    end else if (too_large) begin
      value    = {sign, 8'hFF, 23'd0};
      overflow = 1'b1;
    end else if (too_small) begin
      value = {sign, 31'd0};
    end else begin
      value = {sign, final_exponent[7:0], rounded};
    end
  end

endmodule
