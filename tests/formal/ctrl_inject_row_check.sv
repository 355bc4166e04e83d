// Two copies of ctrl_status, one with the mutated reset value of inject_row, on the same inputs.
module ctrl_inject_row_check (
  input  logic        clk,
  input  logic        rst,
  input  logic        handshake_rst,
  input  logic        config_apply,
  input  logic        config_discard,
  input  logic        config_corrected,
  input  logic        config_uncorrectable,
  input  logic        config_shape,
  input  logic [2:0]  config_nb,
  input  logic        config_inject,
  input  logic [31:0] config_data_mask,
  input  logic [6:0]  config_check_mask,
  input  logic [7:0]  config_row,
  input  logic [1:0]  config_word,
  input  logic        factor_start,
  input  logic        inversion_done,
  input  logic        beat_dropped,
  input  logic        packet_dropped,
  input  logic        tile_start,
  input  logic        tile_slot,
  input  logic        inverting,
  input  logic        solve_slot,
  input  logic [3:0]  lane_invalid,
  input  logic [3:0]  lane_overflow,
  input  logic        factor_tile_corrected,
  input  logic        factor_tile_uncorrectable,
  input  logic        factor_corrected,
  input  logic        factor_damaged,
  input  logic        factor_invalid,
  input  logic        factor_zero_pivot,
  input  logic        rhs_tile_corrected,
  input  logic        rhs_tile_uncorrectable,
  input  logic        drain_corrected,
  input  logic        drain_uncorrectable,
  input  logic        drain_flag_slot,
  input  logic        last_taken,
  input  logic        status_request
);

  logic [128:0] gold_out, mutant_out;
  logic [7:0]   gold_row, mutant_row;
  logic         gold_inject, mutant_inject;

  ctrl_status gold (
    .inject_row (gold_row),
    .inject     (gold_inject),
    .configured (gold_out[0]), .factor_resident (gold_out[1]), .shape (gold_out[2]), .nb (gold_out[5:3]),
    .inject_data_mask (gold_out[37:6]), .inject_check_mask (gold_out[44:38]), .inject_word (gold_out[46:45]),
    .status_flags (gold_out[53:47]), .status_state (gold_out[59:54]), .status_factor (gold_out[66:60]),
    .status_counts (gold_out[98:67]), .tc_done (gold_out[99]), .tc_error (gold_out[100]),
    .*
  );

  ctrl_status_mutant mutant (
    .inject_row (mutant_row),
    .inject     (mutant_inject),
    .configured (mutant_out[0]), .factor_resident (mutant_out[1]), .shape (mutant_out[2]), .nb (mutant_out[5:3]),
    .inject_data_mask (mutant_out[37:6]), .inject_check_mask (mutant_out[44:38]), .inject_word (mutant_out[46:45]),
    .status_flags (mutant_out[53:47]), .status_state (mutant_out[59:54]), .status_factor (mutant_out[66:60]),
    .status_counts (mutant_out[98:67]), .tc_done (mutant_out[99]), .tc_error (mutant_out[100]),
    .*
  );

  assign gold_out[128:101]   = '0;
  assign mutant_out[128:101] = '0;

  // The RHS bank reads inject_row only together with inject. Both copies
  // start in reset, as the block's synchroniser holds them for 16 cycles.
  logic started = 1'b0;
  always_ff @(posedge clk) started <= 1'b1;
  always_comb if (!started) assume (rst && handshake_rst);

  always_comb begin
    if (started) begin
      assert (gold_out == mutant_out);
      assert (gold_inject == mutant_inject);
      assert (!gold_inject || gold_row == mutant_row);
    end
  end

endmodule
