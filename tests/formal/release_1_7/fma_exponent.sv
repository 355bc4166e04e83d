// Addend shift and the exponent of the top place of the sum window.
module fma_exponent (
  input  logic [7:0]       a_exponent,
  input  logic [7:0]       b_exponent,
  input  logic [7:0]       c_exponent,
  input  logic             c_zero,
  output logic [6:0]       shift,       // right shift of the addend, 0 to 74
  output logic signed [9:0] reference   // biased exponent of window place 73
);

  // The product's unit place sits at window place 46 and the addend's at
  // 73 - shift, so the top of the window is the product exponent plus 27.
  // An addend whose exponent is more than 27 above the product's stays at
  // the top. The whole product then lies two places or more below the
  // addend's last place, where it rounds the same as at its true place.
  logic signed [9:0] product_top;
  logic signed [9:0] difference;

  assign product_top = $signed({2'b00, a_exponent}) + $signed({2'b00, b_exponent}) - 10'sd100;
  assign difference  = product_top - $signed({2'b00, c_exponent});

  always_comb begin
    if (c_zero) begin
      shift     = 7'd74;
      reference = product_top;
    end else if (difference < 0) begin
      shift     = 7'd0;
      reference = $signed({2'b00, c_exponent});
    end else if (difference > 10'sd74) begin
      shift     = 7'd74;
      reference = product_top;
    end else begin
      shift     = difference[6:0];
      reference = product_top;
    end
  end

endmodule
