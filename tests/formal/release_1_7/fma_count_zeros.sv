// Leading-zero count of a word of 2^LEVELS bits by a binary tree.
module fma_count_zeros #(
  parameter int LEVELS = 7
) (
  input  logic [2**LEVELS-1:0] word,
  output logic [LEVELS-1:0]    count,
  output logic                 none    // the word is zero
);

  localparam int WIDTH = 2 ** LEVELS;

  // Node i of a level covers 2^level bits, counted from the top.
  logic              found [LEVELS+1][WIDTH];
  logic [LEVELS-1:0] place [LEVELS+1][WIDTH];

  always_comb begin
    for (int i = 0; i < WIDTH; i++) begin
      found[0][i] = word[WIDTH-1-i];
      place[0][i] = '0;
    end
    for (int level = 1; level <= LEVELS; level++) begin
      for (int i = 0; i < WIDTH; i++) begin
        found[level][i] = 1'b0;
        place[level][i] = '0;
      end
      for (int i = 0; i < (WIDTH >> level); i++) begin
        found[level][i] = found[level-1][2*i] | found[level-1][2*i+1];
        place[level][i] = found[level-1][2*i] ? place[level-1][2*i]
                        : place[level-1][2*i+1] | LEVELS'(1 << (level - 1));
      end
    end
    count = place[LEVELS][0];
    none  = ~found[LEVELS][0];
  end

endmodule
