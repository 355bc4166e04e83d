// Row of 3:2 carry-save adders, with the carries moved up one place.
module fma_csa #(
  parameter int WIDTH = 75
) (
  input  logic [WIDTH-1:0] x,
  input  logic [WIDTH-1:0] y,
  input  logic [WIDTH-1:0] z,
  input  logic             carry_in,   // fills the free lowest place of carry
  output logic [WIDTH-1:0] sum,
  output logic [WIDTH-1:0] carry
);

  logic [WIDTH-2:0] majority;

  assign sum      = x ^ y ^ z;
  assign majority = (x[WIDTH-2:0] & y[WIDTH-2:0])
                  | (x[WIDTH-2:0] & z[WIDTH-2:0])
                  | (y[WIDTH-2:0] & z[WIDTH-2:0]);
  assign carry    = {majority, carry_in};

endmodule
