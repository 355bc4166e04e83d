// FP32 multiply-add lane with an eight-cycle accumulator loop, a hold register and an eight-word T register.
module fma_lane (
  input  logic        clk,
  input  logic        rst,
  input  logic        issue_term,       // 1: a * b + c, 0: pass slot
  input  logic [31:0] issue_a,
  input  logic        issue_b_load,     // load the hold register, used at once
  input  logic        issue_b_from_t,
  input  logic [2:0]  issue_b_index,
  input  logic [31:0] issue_b_data,
  input  logic        issue_c_init,     // addend from the inputs, not the loop
  input  logic        issue_c_from_t,
  input  logic [2:0]  issue_c_index,
  input  logic [31:0] issue_c_data,
  input  logic        issue_t_capture,  // value into T as it leaves the loop
  input  logic [2:0]  issue_t_index,
  input  logic        issue_result,
  input  logic        t_load,
  input  logic [2:0]  t_load_index,
  input  logic [31:0] t_load_data,
  output logic        out_valid,        // nine cycles after a result slot
  output logic [31:0] out_word,
  output logic        out_invalid,
  output logic        out_overflow
);

  // Sign-extension constant of the Booth rows, which row 0 of the carry-save
  // tree keeps above the product.
  localparam logic [74:0] EXTENSION = 75'd0 - (75'h55_5555 << 25);

  // OPERAND SELECT
  logic [31:0] t_word [8];
  logic [31:0] hold;
  logic [31:0] b_source;
  logic [31:0] c_source;
  logic [31:0] loop_value;
  logic        loop_overflow;

  assign b_source = issue_b_from_t ? t_word[issue_b_index] : issue_b_data;
  assign c_source = issue_c_from_t ? t_word[issue_c_index] : issue_c_data;

  always_ff @(posedge clk) begin
    if (issue_b_load) hold <= b_source;
  end

  // The addend's class is found on both sources ahead of the select, which
  // moves that work out of stage 2 into the short loop-exit stage.
  logic        source_zero;
  logic        source_infinite;
  logic        source_nan;
  logic        loop_zero;
  logic        loop_infinite;
  logic        loop_nan;

  fma_classify u_source_class (
    .word     (c_source[30:0]),
    .zero     (source_zero),
    .infinite (source_infinite),
    .nan      (source_nan)
  );

  fma_classify u_loop_class (
    .word     (loop_value[30:0]),
    .zero     (loop_zero),
    .infinite (loop_infinite),
    .nan      (loop_nan)
  );

  // STAGE 1
  logic [31:0] stage1_a;
  logic [31:0] stage1_b;
  logic [31:0] stage1_c;
  logic        stage1_c_zero;
  logic        stage1_c_infinite;
  logic        stage1_c_nan;
  logic        stage1_term;
  logic        stage1_capture;
  logic [2:0]  stage1_index;
  logic        stage1_result;

  always_ff @(posedge clk) begin
    stage1_a     <= issue_a;
    stage1_b     <= issue_b_load ? b_source : hold;
    stage1_c     <= issue_c_init ? c_source : loop_value;
    {stage1_c_zero, stage1_c_infinite, stage1_c_nan}
      <= issue_c_init ? {source_zero, source_infinite, source_nan} : {loop_zero, loop_infinite, loop_nan};
    stage1_index <= issue_t_index;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      stage1_term    <= 1'b0;
      stage1_capture <= 1'b0;
      stage1_result  <= 1'b0;
    end else begin
      stage1_term    <= issue_term;
      stage1_capture <= issue_t_capture;
      stage1_result  <= issue_result;
    end
  end

  // DECODE AND EXPONENTS
  logic        special;
  logic [31:0] special_word;
  logic        invalid;
  logic [23:0] c_significand;
  logic [23:0] c_reversed;
  logic [4:0]  c_trailing;
  logic [6:0]  shift;
  logic signed [9:0] reference;

  fma_special u_special (
    .term         (stage1_term),
    .a            (stage1_a),
    .b            (stage1_b),
    .c            (stage1_c),
    .c_zero       (stage1_c_zero),
    .c_infinite   (stage1_c_infinite),
    .c_nan        (stage1_c_nan),
    .special      (special),
    .word         (special_word),
    .invalid      (invalid)
  );

  assign c_significand = stage1_c_zero ? 24'd0 : {1'b1, stage1_c[22:0]};
  assign c_reversed    = {<<{{1'b1, stage1_c[22:0]}}};

  /* verilator lint_off PINCONNECTEMPTY */
  fma_count_zeros #(.LEVELS(5)) u_c_trailing (
    .word  ({c_reversed, 8'd0}),
    .count (c_trailing),
    .none  ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  fma_exponent u_exponent (
    .a_exponent (stage1_a[30:23]),
    .b_exponent (stage1_b[30:23]),
    .c_exponent (stage1_c[30:23]),
    .c_zero     (stage1_c_zero),
    .shift      (shift),
    .reference  (reference)
  );

  // STAGE 2
  logic [22:0] stage2_a_fraction;
  logic [22:0] stage2_b_fraction;
  logic [23:0] stage2_c_significand;
  logic [4:0]  stage2_c_trailing;
  logic [6:0]  stage2_shift;
  logic signed [9:0] stage2_reference;
  logic        stage2_sign;
  logic        stage2_subtract;
  logic        stage2_special;
  logic [31:0] stage2_special_word;
  logic        stage2_invalid;
  logic        stage2_term;
  logic        stage2_capture;
  logic [2:0]  stage2_index;
  logic        stage2_result;

  always_ff @(posedge clk) begin
    stage2_a_fraction    <= stage1_a[22:0];
    stage2_b_fraction    <= stage1_b[22:0];
    stage2_c_significand <= c_significand;
    stage2_c_trailing    <= c_trailing;
    stage2_shift         <= shift;
    stage2_reference     <= reference;
    stage2_sign          <= stage1_a[31] ^ stage1_b[31];
    stage2_subtract      <= stage1_a[31] ^ stage1_b[31] ^ stage1_c[31];
    stage2_special       <= special;
    stage2_special_word  <= special_word;
    stage2_invalid       <= invalid;
    stage2_index         <= stage1_index;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      stage2_term    <= 1'b0;
      stage2_capture <= 1'b0;
      stage2_result  <= 1'b0;
    end else begin
      stage2_term    <= stage1_term;
      stage2_capture <= stage1_capture;
      stage2_result  <= stage1_result;
    end
  end

  // PARTIAL PRODUCTS, CARRY-SAVE LEVELS 1 TO 3, ADDEND ALIGNMENT
  // An effective subtraction adds the ones' complement of the addend, and
  // the missing one goes in only when nothing fell below the window. With a
  // tail the true sum lies strictly between the truncated sum and the next
  // integer, which the sticky bit records.
  logic [74:0] partial [13];
  logic [74:0] level1 [9];
  logic [74:0] level2 [6];
  logic [74:0] level3 [4];
  logic [73:0] aligned;
  logic        tail;

  fma_booth u_booth (
    .multiplicand ({1'b1, stage2_a_fraction}),
    .multiplier   ({1'b1, stage2_b_fraction}),
    .rows         (partial)
  );

  for (genvar i = 0; i < 4; i++) begin : g_level1
    fma_csa u_csa (
      .x        (partial[3*i]),
      .y        (partial[3*i+1]),
      .z        (partial[3*i+2]),
      .carry_in (1'b0),
      .sum      (level1[2*i]),
      .carry    (level1[2*i+1])
    );
  end
  assign level1[8] = partial[12];

  for (genvar i = 0; i < 3; i++) begin : g_level2
    fma_csa u_csa (
      .x        (level1[3*i]),
      .y        (level1[3*i+1]),
      .z        (level1[3*i+2]),
      .carry_in (1'b0),
      .sum      (level2[2*i]),
      .carry    (level2[2*i+1])
    );
  end

  for (genvar i = 0; i < 2; i++) begin : g_level3
    fma_csa u_csa (
      .x        (level2[3*i]),
      .y        (level2[3*i+1]),
      .z        (level2[3*i+2]),
      .carry_in (1'b0),
      .sum      (level3[2*i]),
      .carry    (level3[2*i+1])
    );
  end

  fma_align u_align (
    .significand (stage2_c_significand),
    .trailing    (stage2_c_trailing),
    .shift       (stage2_shift),
    .aligned     (aligned),
    .tail        (tail)
  );

  // STAGE 3
  logic [41:0] stage3_row0;
  logic [41:3] stage3_row1;
  logic [47:11] stage3_row2;
  logic [48:17] stage3_row3;
  logic [74:0] stage3_addend;
  logic        stage3_carry_in;
  logic        stage3_tail;
  logic signed [9:0] stage3_reference;
  logic        stage3_sign;
  logic        stage3_special;
  logic [31:0] stage3_special_word;
  logic        stage3_invalid;
  logic        stage3_term;
  logic        stage3_capture;
  logic [2:0]  stage3_index;
  logic        stage3_result;

  always_ff @(posedge clk) begin
    stage3_row0         <= level3[0][41:0];
    stage3_row1         <= level3[1][41:3];
    stage3_row2         <= level3[2][47:11];
    stage3_row3         <= level3[3][48:17];
    stage3_addend       <= {1'b0, aligned} ^ {75{stage2_subtract}};
    stage3_carry_in     <= stage2_subtract & ~tail;
    stage3_tail         <= tail;
    stage3_reference    <= stage2_reference;
    stage3_sign         <= stage2_sign;
    stage3_special      <= stage2_special;
    stage3_special_word <= stage2_special_word;
    stage3_invalid      <= stage2_invalid;
    stage3_index        <= stage2_index;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      stage3_term    <= 1'b0;
      stage3_capture <= 1'b0;
      stage3_result  <= 1'b0;
    end else begin
      stage3_term    <= stage2_term;
      stage3_capture <= stage2_capture;
      stage3_result  <= stage2_result;
    end
  end

  // The places of the tree rows that stage 3 drops are constant.
  always @(posedge clk) begin
    if (stage2_term) begin
      assert (level3[0][74:42] == EXTENSION[74:42]);
      assert (level3[1][74:42] == '0 && level3[1][2:0] == '0);
      assert (level3[2][74:48] == '0 && level3[2][10:0] == '0);
      assert (level3[3][74:49] == '0 && level3[3][16:0] == '0);
    end
  end

  // CARRY-SAVE LEVELS 4 TO 6, ADDEND MERGE, LOW SUM
  // The low sum covers 16 places; the carry network of places 16 to 23
  // belongs to the high sum of stage 5.
  logic [74:0] rows [4];
  logic [74:0] level4 [3];
  logic [74:0] level5 [2];
  logic [74:0] sum_x;
  logic [74:0] sum_y;
  logic [15:0] low_sum;
  logic        low_carry;

  assign rows[0] = {EXTENSION[74:42], stage3_row0};
  assign rows[1] = {33'd0, stage3_row1, 3'd0};
  assign rows[2] = {27'd0, stage3_row2, 11'd0};
  assign rows[3] = {26'd0, stage3_row3, 17'd0};

  fma_csa u_level4 (
    .x        (rows[0]),
    .y        (rows[1]),
    .z        (rows[2]),
    .carry_in (1'b0),
    .sum      (level4[0]),
    .carry    (level4[1])
  );
  assign level4[2] = rows[3];

  fma_csa u_level5 (
    .x        (level4[0]),
    .y        (level4[1]),
    .z        (level4[2]),
    .carry_in (1'b0),
    .sum      (level5[0]),
    .carry    (level5[1])
  );

  fma_csa u_level6 (
    .x        (level5[0]),
    .y        (level5[1]),
    .z        (stage3_addend),
    .carry_in (stage3_carry_in),
    .sum      (sum_x),
    .carry    (sum_y)
  );

  assign {low_carry, low_sum} = {1'b0, sum_x[15:0]} + {1'b0, sum_y[15:0]};

  // STAGE 4
  logic [49:16] stage4_x;
  logic [50:16] stage4_y;
  logic [74:50] stage4_addend;
  logic [15:0] stage4_low;
  logic        stage4_low_carry;
  logic        stage4_tail;
  logic signed [9:0] stage4_reference;
  logic        stage4_sign;
  logic        stage4_special;
  logic [31:0] stage4_special_word;
  logic        stage4_invalid;
  logic        stage4_term;
  logic        stage4_capture;
  logic [2:0]  stage4_index;
  logic        stage4_result;

  always_ff @(posedge clk) begin
    stage4_x            <= sum_x[49:16];
    stage4_y            <= sum_y[50:16];
    stage4_addend       <= stage3_addend[74:50];
    stage4_low          <= low_sum;
    stage4_low_carry    <= low_carry;
    stage4_tail         <= stage3_tail;
    stage4_reference    <= stage3_reference;
    stage4_sign         <= stage3_sign;
    stage4_special      <= stage3_special;
    stage4_special_word <= stage3_special_word;
    stage4_invalid      <= stage3_invalid;
    stage4_index        <= stage3_index;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      stage4_term    <= 1'b0;
      stage4_capture <= 1'b0;
      stage4_result  <= 1'b0;
    end else begin
      stage4_term    <= stage3_term;
      stage4_capture <= stage3_capture;
      stage4_result  <= stage3_result;
    end
  end

  // HIGH SUM
  // Above place 49 the product rows hold only the constant, so the two sum
  // vectors there are the addend and its complement, and stage 4 keeps the
  // addend alone.
  logic [74:0] total;

  always @(posedge clk) begin
    if (stage3_term) assert (sum_x[74:50] == ~stage3_addend[74:50] && sum_y[74:51] == stage3_addend[73:50]);
  end

  assign total = {{~stage4_addend, stage4_x} + {stage4_addend[73:50], stage4_y} + {58'd0, stage4_low_carry},
                  stage4_low};

  // STAGE 5
  logic [74:0] stage5_total;
  logic        stage5_tail;
  logic signed [9:0] stage5_reference;
  logic        stage5_sign;
  logic        stage5_special;
  logic [31:0] stage5_special_word;
  logic        stage5_invalid;
  logic        stage5_term;
  logic        stage5_capture;
  logic [2:0]  stage5_index;
  logic        stage5_result;

  always_ff @(posedge clk) begin
    stage5_total        <= total;
    stage5_tail         <= stage4_tail;
    stage5_reference    <= stage4_reference;
    stage5_sign         <= stage4_sign;
    stage5_special      <= stage4_special;
    stage5_special_word <= stage4_special_word;
    stage5_invalid      <= stage4_invalid;
    stage5_index        <= stage4_index;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      stage5_term    <= 1'b0;
      stage5_capture <= 1'b0;
      stage5_result  <= 1'b0;
    end else begin
      stage5_term    <= stage4_term;
      stage5_capture <= stage4_capture;
      stage5_result  <= stage4_result;
    end
  end

  // MAGNITUDE
  // The sum's magnitude is below 2^74, so its low 74 places hold it.
  logic        negative;
  logic [73:0] magnitude;

  assign negative  = stage5_total[74];
  assign magnitude = negative ? 74'(-stage5_total) : stage5_total[73:0];

  // STAGE 6
  logic [73:0] stage6_magnitude;
  logic        stage6_tail;
  logic signed [9:0] stage6_reference;
  logic        stage6_sign;
  logic        stage6_special;
  logic [31:0] stage6_special_word;
  logic        stage6_invalid;
  logic        stage6_term;
  logic        stage6_capture;
  logic [2:0]  stage6_index;
  logic        stage6_result;

  always_ff @(posedge clk) begin
    stage6_magnitude    <= magnitude;
    stage6_tail         <= stage5_tail;
    stage6_reference    <= stage5_reference;
    stage6_sign         <= stage5_sign ^ negative;
    stage6_special      <= stage5_special;
    stage6_special_word <= stage5_special_word;
    stage6_invalid      <= stage5_invalid;
    stage6_index        <= stage5_index;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      stage6_term    <= 1'b0;
      stage6_capture <= 1'b0;
      stage6_result  <= 1'b0;
    end else begin
      stage6_term    <= stage5_term;
      stage6_capture <= stage5_capture;
      stage6_result  <= stage5_result;
    end
  end

  // NORMALIZATION, COARSE, AND TRAILING ZEROS
  // The shift by multiples of 16 leaves the leading one in the top 16
  // places, so 39 places below the top keep the fraction and the round bit.
  // Negation keeps the trailing zeros, so they are counted on the magnitude.
  logic [6:0]  leading;
  logic        sum_zero;
  logic [38:0] coarse;
  logic [73:0] magnitude_reversed;
  logic [6:0]  sum_trailing;

  fma_count_zeros #(.LEVELS(7)) u_leading (
    .word  ({stage6_magnitude, 54'd0}),
    .count (leading),
    .none  (sum_zero)
  );

  assign coarse = 39'((stage6_magnitude << {leading[6:4], 4'd0}) >> 34);

  assign magnitude_reversed = {<<{stage6_magnitude}};

  /* verilator lint_off PINCONNECTEMPTY */
  fma_count_zeros #(.LEVELS(7)) u_sum_trailing (
    .word  ({magnitude_reversed, 54'd0}),
    .count (sum_trailing),
    .none  ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // STAGE 7
  logic [38:0] stage7_top;
  logic [6:0]  stage7_leading;
  logic        stage7_zero;
  logic [6:0]  stage7_trailing;
  logic        stage7_tail;
  logic signed [9:0] stage7_reference;
  logic        stage7_sign;
  logic        stage7_special;
  logic [31:0] stage7_special_word;
  logic        stage7_invalid;
  logic        stage7_term;
  logic        stage7_capture;
  logic [2:0]  stage7_index;
  logic        stage7_result;

  always_ff @(posedge clk) begin
    stage7_top          <= coarse;
    stage7_leading      <= leading;
    stage7_zero         <= sum_zero;
    stage7_trailing     <= sum_trailing;
    stage7_tail         <= stage6_tail;
    stage7_reference    <= stage6_reference;
    stage7_sign         <= stage6_sign;
    stage7_special      <= stage6_special;
    stage7_special_word <= stage6_special_word;
    stage7_invalid      <= stage6_invalid;
    stage7_index        <= stage6_index;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      stage7_term    <= 1'b0;
      stage7_capture <= 1'b0;
      stage7_result  <= 1'b0;
    end else begin
      stage7_term    <= stage6_term;
      stage7_capture <= stage6_capture;
      stage7_result  <= stage6_result;
    end
  end

  // NORMALIZATION, FINE, EXPONENT
  // The shift by up to 15 places puts the leading one above the 24 places
  // kept.
  logic [23:0] fine;      // fraction and round bit
  logic signed [9:0] exponent;

  assign fine     = 24'((stage7_top << stage7_leading[3:0]) >> 15);
  assign exponent = stage7_reference - $signed({3'b000, stage7_leading});

  // STAGE 8
  logic [22:0] stage8_fraction;
  logic        stage8_round;
  logic [6:0]  stage8_leading;
  logic [6:0]  stage8_trailing;
  logic        stage8_tail;
  logic        stage8_zero;
  logic signed [9:0] stage8_exponent;
  logic        stage8_sign;
  logic        stage8_special;
  logic [31:0] stage8_special_word;
  logic        stage8_invalid;
  logic        stage8_term;
  logic        stage8_capture;
  logic [2:0]  stage8_index;
  logic        stage8_result;

  always_ff @(posedge clk) begin
    stage8_fraction     <= fine[23:1];
    stage8_round        <= fine[0];
    stage8_leading      <= stage7_leading;
    stage8_trailing     <= stage7_trailing;
    stage8_tail         <= stage7_tail;
    stage8_zero         <= stage7_zero;
    stage8_exponent     <= exponent;
    stage8_sign         <= stage7_sign;
    stage8_special      <= stage7_special;
    stage8_special_word <= stage7_special_word;
    stage8_invalid      <= stage7_invalid;
    stage8_index        <= stage7_index;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      stage8_term    <= 1'b0;
      stage8_capture <= 1'b0;
      stage8_result  <= 1'b0;
    end else begin
      stage8_term    <= stage7_term;
      stage8_capture <= stage7_capture;
      stage8_result  <= stage7_result;
    end
  end

  // ROUNDING AND LOOP EXIT
  fma_round u_round (
    .sign         (stage8_sign),
    .exponent     (stage8_exponent),
    .fraction     (stage8_fraction),
    .round        (stage8_round),
    .leading      (stage8_leading),
    .trailing     (stage8_trailing),
    .tail         (stage8_tail),
    .zero         (stage8_zero),
    .special      (stage8_special),
    .special_word (stage8_special_word),
    .value        (loop_value),
    .overflow     (loop_overflow)
  );

  // T REGISTER
  // The sequencer never loads and captures in the same cycle.
  always_ff @(posedge clk) begin
    for (int i = 0; i < 8; i++) begin
      if (t_load && t_load_index == 3'(i))
        t_word[i] <= t_load_data;
      else if (stage8_capture && stage8_index == 3'(i))
        t_word[i] <= loop_value;
    end
  end

  // OUTPUTS
  always_ff @(posedge clk) begin
    if (stage8_result) out_word <= loop_value;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid    <= 1'b0;
      out_invalid  <= 1'b0;
      out_overflow <= 1'b0;
    end else begin
      out_valid    <= stage8_result;
      out_invalid  <= stage8_term & stage8_invalid;
      out_overflow <= stage8_term & loop_overflow;
    end
  end

endmodule
