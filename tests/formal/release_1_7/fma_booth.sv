// Radix-4 Booth partial products of two 24-bit significands, summing to their product modulo 2^75.
module fma_booth (
  input  logic [23:0] multiplicand,
  input  logic [23:0] multiplier,
  output logic [74:0] rows [13]
);

  // Each negative row is written as its ones' complement with the sign
  // inverted, so the sign extension becomes the constant -2^25 (4^12 - 1) / 3.
  // That constant joins row 0 above its sign place.
  localparam logic [74:0] EXTENSION = 75'd0 - (75'h55_5555 << 25);
  localparam logic [49:0] TOP_NEGATIVE = EXTENSION[74:25];
  localparam logic [49:0] TOP_POSITIVE = EXTENSION[74:25] + 50'd1;

  // RECODING
  logic [26:0] padded;
  logic [11:0] one;
  logic [11:0] two;
  logic [11:0] negative;
  logic [25:0] partial [12];

  assign padded = {2'b00, multiplier, 1'b0};

  always_comb begin
    for (int i = 0; i < 12; i++) begin
      one[i]      = padded[2*i+1] ^ padded[2*i];
      two[i]      = (padded[2*i+2] & ~padded[2*i+1] & ~padded[2*i])
                  | (~padded[2*i+2] & padded[2*i+1] & padded[2*i]);
      negative[i] = padded[2*i+2];
      partial[i]  = ({1'b0, {25{one[i]}} & {1'b0, multiplicand}}
                  | {1'b0, {25{two[i]}} & {multiplicand, 1'b0}})
                  ^ {26{negative[i]}};
    end
  end

  // ROWS
  // The digit of row 12 is the top multiplier bit alone, never negative.
  always_comb begin
    rows[0] = {negative[0] ? TOP_NEGATIVE : TOP_POSITIVE, partial[0][24:0]};
    for (int i = 1; i < 12; i++) begin
      rows[i] = '0;
      rows[i][2*i+:26]  = {~partial[i][25], partial[i][24:0]};
      rows[i][2*i-2]    = negative[i-1];
    end
    rows[12]        = '0;
    rows[12][47:24] = multiplier[23] ? multiplicand : 24'd0;
    rows[12][22]    = negative[11];
  end

endmodule
