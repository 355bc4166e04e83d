// Blocked triangular-solve tile with its reset tree, clock groups, lane clock gates and units.
module trsm_tile #(
  parameter int LANES = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         in_valid,
  output logic         in_ready,
  input  logic [159:0] in_data,
  output logic         out_valid,
  input  logic         out_ready,
  output logic [159:0] out_data,
  output logic         tc_done,
  output logic         tc_error,
  input  logic         scan_en,
  // Placement stitches the chains, so scan_in has no load in the RTL.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out
);

  // RESET TREE
  logic reset_synced_n;
  logic reset_first;
  logic reset_stage1;
  logic reset_handshake_hold;
  logic reset_handshake;
  logic reset_stream_in;
  logic reset_stream_out;
  logic reset_status;
  logic reset_sequencer;
  logic reset_factor;
  logic reset_rhs;
  logic reset_release;
  logic [LANES-1:0] reset_lane;

  sync_cell u_reset_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (reset_synced_n)
  );

  assign reset_first = !reset_synced_n;

  always_ff @(posedge clk) begin
    reset_stage1     <= reset_first;
    reset_stream_in  <= reset_stage1;
    reset_stream_out <= reset_stage1;
    reset_status     <= reset_stage1;
    reset_sequencer  <= reset_stage1;
    reset_factor     <= reset_stage1;
    reset_rhs        <= reset_stage1;
    reset_release    <= reset_stage1;
    reset_lane       <= {LANES{reset_stage1}};
  end

  // The handshake registers enter reset straight from the synchroniser and
  // leave it one cycle after the copies, so neither port takes a transfer
  // while the logic behind it is in reset.
  always_ff @(posedge clk) begin
    reset_handshake_hold <= reset_first || reset_stage1 || reset_release;
  end

  assign reset_handshake = reset_first || reset_handshake_hold;

  // CLOCK GROUPS
  // Each group that rests in the idle state has a gate near the root. Its
  // wake term covers every cycle in which a register of the group may load,
  // one cycle ahead, and the first write of a packet waits for ready.
  logic factor_pending;
  logic tile_pending;
  logic status_pending;
  logic tile_waiting;
  logic drain_waiting;
  logic factor_bank_pending;
  logic recip_pending;
  logic rhs_solve_pending;
  logic rhs_drain_pending;
  logic output_idle;
  logic tile_finished;
  logic solving;
  logic inverting;
  logic factor_clk;
  logic recip_clk;
  logic rhs_clk;
  logic output_clk;
  logic schedule_clk;
  logic factor_ready;
  logic rhs_ready;
  logic output_ready;
  logic job_active;

  assign job_active = solving || inverting;

  clock_group u_group_factor (
    .clk       (clk),
    .rst       (reset_stage1),
    .scan_en   (scan_en),
    .wake      (factor_pending || tile_pending || tile_waiting || job_active || factor_bank_pending),
    .gated_clk (factor_clk),
    .ready     (factor_ready)
  );

  // The reciprocal unit and the schedule first load many cycles after their
  // wake terms rise, so nothing waits for their ready.
  /* verilator lint_off PINCONNECTEMPTY */
  clock_group u_group_recip (
    .clk       (clk),
    .rst       (reset_stage1),
    .scan_en   (scan_en),
    .wake      (inverting || recip_pending),
    .gated_clk (recip_clk),
    .ready     ()
  );

  clock_group u_group_rhs (
    .clk       (clk),
    .rst       (reset_stage1),
    .scan_en   (scan_en),
    .wake      (tile_pending || tile_waiting || job_active || drain_waiting || rhs_solve_pending || rhs_drain_pending),
    .gated_clk (rhs_clk),
    .ready     (rhs_ready)
  );

  clock_group u_group_output (
    .clk       (clk),
    .rst       (reset_stage1),
    .scan_en   (scan_en),
    .wake      (status_pending || !output_idle || tile_finished || drain_waiting || rhs_drain_pending),
    .gated_clk (output_clk),
    .ready     (output_ready)
  );

  clock_group u_group_schedule (
    .clk       (clk),
    .rst       (reset_stage1),
    .scan_en   (scan_en),
    .wake      (factor_pending || tile_pending || tile_waiting || job_active),
    .gated_clk (schedule_clk),
    .ready     ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // UNITS
  logic [155:0] beat_data;
  logic         load_factor_write;
  logic [8:0]   load_factor_row;
  logic         load_rhs_write;
  logic         load_rhs_slot;
  logic [7:0]   load_rhs_row;
  logic         factor_start;
  logic         factor_loaded;
  logic         tile_start;
  logic         tile_loaded;
  logic         beat_dropped;
  logic         packet_dropped;
  logic         status_request;
  logic         status_ready;
  logic         config_apply;
  logic         config_discard;
  logic         config_corrected;
  logic         config_uncorrectable;
  logic         config_shape;
  logic [2:0]   config_nb;
  logic         config_inject;
  logic [31:0]  config_data_mask;
  logic [6:0]   config_check_mask;
  logic [7:0]   config_row;
  logic [1:0]   config_word;
  logic         configured;
  logic         factor_resident;
  logic         shape;
  logic [2:0]   nb;
  logic         inject;
  logic [31:0]  inject_data_mask;
  logic [6:0]   inject_check_mask;
  logic [7:0]   inject_row;
  logic [1:0]   inject_word;
  logic [6:0]   status_flags;
  logic [5:0]   status_state;
  logic [6:0]   status_factor;
  logic [31:0]  status_counts;
  logic         last_taken;
  logic         inversion_done;
  logic         solve_slot;
  logic         drain_busy;
  logic         drain_start;
  logic         drain_slot;
  logic         result_valid;
  logic [127:0] result_data;
  logic         result_last;
  logic         result_ready;

  stream_in u_stream_in (
    .clk                  (clk),
    .rst                  (reset_stream_in),
    .handshake_rst        (reset_handshake),
    .in_valid             (in_valid),
    .in_ready             (in_ready),
    .in_data              (in_data),
    .configured           (configured),
    .factor_resident      (factor_resident),
    .nb                   (nb),
    .tile_finished        (tile_finished),
    .inversion_done       (inversion_done),
    .status_ready         (status_ready),
    .output_idle          (output_idle),
    .done_pending         (tc_done),
    .factor_ready         (factor_ready),
    .rhs_ready            (rhs_ready),
    .output_ready         (output_ready),
    .factor_pending       (factor_pending),
    .tile_pending         (tile_pending),
    .status_pending       (status_pending),
    .beat_data            (beat_data),
    .factor_write         (load_factor_write),
    .factor_row           (load_factor_row),
    .rhs_write            (load_rhs_write),
    .rhs_slot             (load_rhs_slot),
    .rhs_row              (load_rhs_row),
    .factor_start         (factor_start),
    .factor_loaded        (factor_loaded),
    .tile_start           (tile_start),
    .tile_loaded          (tile_loaded),
    .beat_dropped         (beat_dropped),
    .packet_dropped       (packet_dropped),
    .status_request       (status_request),
    .config_apply         (config_apply),
    .config_discard       (config_discard),
    .config_corrected     (config_corrected),
    .config_uncorrectable (config_uncorrectable),
    .config_shape         (config_shape),
    .config_nb            (config_nb),
    .config_inject        (config_inject),
    .config_data_mask     (config_data_mask),
    .config_check_mask    (config_check_mask),
    .config_row           (config_row),
    .config_word          (config_word)
  );

  // LANE CONTROL
  logic [LANES-1:0]       lane_active;
  logic [LANES-1:0]       issue_term;
  logic [LANES-1:0]       issue_b_load;
  logic [LANES-1:0]       issue_b_from_t;
  logic [LANES-1:0][2:0]  issue_b_index;
  logic [LANES-1:0]       issue_c_init;
  logic [LANES-1:0]       issue_c_from_t;
  logic [LANES-1:0][2:0]  issue_c_index;
  logic [LANES-1:0]       issue_t_capture;
  logic [LANES-1:0][2:0]  issue_t_index;
  logic [LANES-1:0]       issue_result;
  logic [LANES-1:0]       t_load;
  logic [LANES-1:0][2:0]  t_load_index;
  logic [LANES-1:0][31:0] broadcast;
  logic [LANES-1:0][31:0] operand;
  // Every lane raises out_valid in the same cycle, so lane 0 stands for all.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [LANES-1:0]       lane_valid;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [LANES-1:0][31:0] lane_word;
  logic [LANES-1:0]       lane_invalid;
  logic [LANES-1:0]       lane_overflow;

  // FACTOR AND RHS REQUESTS
  logic             factor_read;
  logic [8:0]       factor_address;
  logic [1:0]       factor_kind;
  logic [1:0]       factor_word;
  logic [2:0]       factor_index;
  logic             column_write;
  logic [8:0]       column_address;
  logic             column_clear;
  logic [2:0]       column_row;
  logic             result_row_load;
  logic [LANES-1:0] broadcast_load;
  logic [1:0]       broadcast_word;
  logic             broadcast_negate;
  logic             broadcast_reciprocal;
  logic [2:0]       reciprocal_index;
  logic [31:0]      reciprocal_word;
  logic             recip_done;
  logic             rhs_read;
  logic [7:0]       rhs_address;
  logic             rhs_merge;
  logic             rhs_high;
  logic [2:0]       rhs_row;
  logic             reciprocal_load;
  logic [7:0]       write_address;
  logic             write_high;
  logic [2:0]       write_row;

  // FLAGS
  logic factor_tile_corrected;
  logic factor_tile_uncorrectable;
  logic factor_corrected;
  logic factor_damaged;
  logic factor_invalid;
  logic factor_zero_pivot;
  logic rhs_tile_corrected;
  logic rhs_tile_uncorrectable;
  logic drain_corrected;
  logic drain_uncorrectable;
  logic drain_flag_slot;

  sequencer #(
    .LANES (LANES)
  ) u_sequencer (
    .clk                  (clk),
    .schedule_clk         (schedule_clk),
    .rst                  (reset_sequencer),
    .shape                (shape),
    .nb                   (nb),
    .factor_loaded        (factor_loaded),
    .inversion_done       (inversion_done),
    .tile_loaded          (tile_loaded),
    .tile_slot            (load_rhs_slot),
    .solving              (solving),
    .inverting            (inverting),
    .solve_slot           (solve_slot),
    .drain_busy           (drain_busy),
    .drain_start          (drain_start),
    .drain_slot           (drain_slot),
    .tile_waiting         (tile_waiting),
    .drain_waiting        (drain_waiting),
    .lane_active          (lane_active),
    .issue_term           (issue_term),
    .issue_b_load         (issue_b_load),
    .issue_b_from_t       (issue_b_from_t),
    .issue_b_index        (issue_b_index),
    .issue_c_init         (issue_c_init),
    .issue_c_from_t       (issue_c_from_t),
    .issue_c_index        (issue_c_index),
    .issue_t_capture      (issue_t_capture),
    .issue_t_index        (issue_t_index),
    .issue_result         (issue_result),
    .t_load               (t_load),
    .t_load_index         (t_load_index),
    .lane_result          (lane_valid[0]),
    .factor_read          (factor_read),
    .factor_address       (factor_address),
    .factor_kind          (factor_kind),
    .factor_word          (factor_word),
    .factor_index         (factor_index),
    .column_write         (column_write),
    .column_address       (column_address),
    .column_clear         (column_clear),
    .column_row           (column_row),
    .result_row_load      (result_row_load),
    .broadcast_load       (broadcast_load),
    .broadcast_word       (broadcast_word),
    .broadcast_negate     (broadcast_negate),
    .broadcast_reciprocal (broadcast_reciprocal),
    .reciprocal_index     (reciprocal_index),
    .recip_done           (recip_done),
    .rhs_read             (rhs_read),
    .rhs_address          (rhs_address),
    .rhs_merge            (rhs_merge),
    .rhs_high             (rhs_high),
    .rhs_row              (rhs_row),
    .reciprocal_load      (reciprocal_load),
    .write_address        (write_address),
    .write_high           (write_high),
    .write_row            (write_row)
  );

  factor_bank #(
    .LANES (LANES)
  ) u_factor_bank (
    .clk                  (clk),
    .bank_clk             (factor_clk),
    .recip_clk            (recip_clk),
    .rst                  (reset_factor),
    .scan_en              (scan_en),
    .load_write           (load_factor_write),
    .load_row             (load_factor_row),
    .load_data            (beat_data),
    .read                 (factor_read),
    .read_address         (factor_address),
    .read_kind            (factor_kind),
    .read_word            (factor_word),
    .read_index           (factor_index),
    .column_write         (column_write),
    .column_address       (column_address),
    .column_clear         (column_clear),
    .column_row           (column_row),
    .result_row_load      (result_row_load),
    .inverting            (inverting),
    .lane_valid           (lane_valid[0]),
    .lane_word            (lane_word[0]),
    .broadcast_load       (broadcast_load),
    .broadcast_word       (broadcast_word),
    .broadcast_negate     (broadcast_negate),
    .broadcast_reciprocal (broadcast_reciprocal),
    .reciprocal_index     (reciprocal_index),
    .broadcast            (broadcast),
    .reciprocal_word      (reciprocal_word),
    .recip_done           (recip_done),
    .tile_corrected       (factor_tile_corrected),
    .tile_uncorrectable   (factor_tile_uncorrectable),
    .factor_corrected     (factor_corrected),
    .factor_damaged       (factor_damaged),
    .factor_invalid       (factor_invalid),
    .factor_zero_pivot    (factor_zero_pivot),
    .bank_pending         (factor_bank_pending),
    .recip_pending        (recip_pending)
  );

  rhs_bank #(
    .LANES (LANES)
  ) u_rhs_bank (
    .clk                 (clk),
    .bank_clk            (rhs_clk),
    .rst                 (reset_rhs),
    .scan_en             (scan_en),
    .nb                  (nb),
    .load_write          (load_rhs_write),
    .load_slot           (load_rhs_slot),
    .load_row            (load_rhs_row),
    .load_data           (beat_data),
    .solving             (solving),
    .solve_slot          (solve_slot),
    .read                (rhs_read),
    .read_address        (rhs_address),
    .read_merge          (rhs_merge),
    .read_high           (rhs_high),
    .read_row            (rhs_row),
    .reciprocal_load     (reciprocal_load),
    .reciprocal_word     (reciprocal_word),
    .operand             (operand),
    .tile_corrected      (rhs_tile_corrected),
    .tile_uncorrectable  (rhs_tile_uncorrectable),
    .lane_valid          (lane_valid[0]),
    .lane_word           (lane_word),
    .write_address       (write_address),
    .write_high          (write_high),
    .write_row           (write_row),
    .inject              (inject),
    .inject_data_mask    (inject_data_mask),
    .inject_check_mask   (inject_check_mask),
    .inject_row          (inject_row),
    .inject_word         (inject_word),
    .drain_start         (drain_start),
    .drain_slot_start    (drain_slot),
    .drain_busy          (drain_busy),
    .result_valid        (result_valid),
    .result_data         (result_data),
    .result_last         (result_last),
    .result_ready        (result_ready),
    .drain_corrected     (drain_corrected),
    .drain_uncorrectable (drain_uncorrectable),
    .drain_flag_slot     (drain_flag_slot),
    .solve_pending       (rhs_solve_pending),
    .drain_pending       (rhs_drain_pending)
  );

  stream_out u_stream_out (
    .clk            (clk),
    .datapath_clk   (output_clk),
    .rst            (reset_stream_out),
    .handshake_rst  (reset_handshake),
    .out_valid      (out_valid),
    .out_ready      (out_ready),
    .out_data       (out_data),
    .result_valid   (result_valid),
    .result_data    (result_data),
    .result_last    (result_last),
    .result_ready   (result_ready),
    .status_request (status_request),
    .status_flags   (status_flags),
    .status_state   (status_state),
    .status_factor  (status_factor),
    .status_counts  (status_counts),
    .status_ready   (status_ready),
    .output_idle    (output_idle),
    .last_taken     (last_taken),
    .tile_finished  (tile_finished)
  );

  ctrl_status #(
    .LANES (LANES)
  ) u_ctrl_status (
    .clk                       (clk),
    .rst                       (reset_status),
    .handshake_rst             (reset_handshake),
    .config_apply              (config_apply),
    .config_discard            (config_discard),
    .config_corrected          (config_corrected),
    .config_uncorrectable      (config_uncorrectable),
    .config_shape              (config_shape),
    .config_nb                 (config_nb),
    .config_inject             (config_inject),
    .config_data_mask          (config_data_mask),
    .config_check_mask         (config_check_mask),
    .config_row                (config_row),
    .config_word               (config_word),
    .factor_start              (factor_start),
    .inversion_done            (inversion_done),
    .beat_dropped              (beat_dropped),
    .packet_dropped            (packet_dropped),
    .tile_start                (tile_start),
    .tile_slot                 (load_rhs_slot),
    .inverting                 (inverting),
    .solve_slot                (solve_slot),
    .lane_invalid              (lane_invalid),
    .lane_overflow             (lane_overflow),
    .factor_tile_corrected     (factor_tile_corrected),
    .factor_tile_uncorrectable (factor_tile_uncorrectable),
    .factor_corrected          (factor_corrected),
    .factor_damaged            (factor_damaged),
    .factor_invalid            (factor_invalid),
    .factor_zero_pivot         (factor_zero_pivot),
    .rhs_tile_corrected        (rhs_tile_corrected),
    .rhs_tile_uncorrectable    (rhs_tile_uncorrectable),
    .drain_corrected           (drain_corrected),
    .drain_uncorrectable       (drain_uncorrectable),
    .drain_flag_slot           (drain_flag_slot),
    .last_taken                (last_taken),
    .status_request            (status_request),
    .configured                (configured),
    .factor_resident           (factor_resident),
    .shape                     (shape),
    .nb                        (nb),
    .inject                    (inject),
    .inject_data_mask          (inject_data_mask),
    .inject_check_mask         (inject_check_mask),
    .inject_row                (inject_row),
    .inject_word               (inject_word),
    .status_flags              (status_flags),
    .status_state              (status_state),
    .status_factor             (status_factor),
    .status_counts             (status_counts),
    .tc_done                   (tc_done),
    .tc_error                  (tc_error)
  );

  // LANES
  // Each lane gate opens one cycle after its enable is registered, and the
  // enable takes the reset copy one stage early so the lane clocks through
  // its own reset.
  for (genvar l = 0; l < LANES; l++) begin : u_lane
    logic gate_enable;
    logic gated_clk;

    always_ff @(posedge clk) begin
      gate_enable <= lane_active[l] || reset_stage1;
    end

    clock_gate u_gate (
      .clk         (clk),
      .enable      (gate_enable),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    fma_lane lane (
      .clk             (gated_clk),
      .rst             (reset_lane[l]),
      .issue_term      (issue_term[l]),
      .issue_a         (broadcast[l]),
      .issue_b_load    (issue_b_load[l]),
      .issue_b_from_t  (issue_b_from_t[l]),
      .issue_b_index   (issue_b_index[l]),
      .issue_b_data    (operand[l]),
      .issue_c_init    (issue_c_init[l]),
      .issue_c_from_t  (issue_c_from_t[l]),
      .issue_c_index   (issue_c_index[l]),
      .issue_c_data    (32'h8000_0000),
      .issue_t_capture (issue_t_capture[l]),
      .issue_t_index   (issue_t_index[l]),
      .issue_result    (issue_result[l]),
      .t_load          (t_load[l]),
      .t_load_index    (t_load_index[l]),
      .t_load_data     (operand[l]),
      .out_valid       (lane_valid[l]),
      .out_word        (lane_word[l]),
      .out_invalid     (lane_invalid[l]),
      .out_overflow    (lane_overflow[l])
    );
  end

  // SCAN
  // Placement builds the chains, so the ports are tied here.
  assign scan_out = 16'h0000;

endmodule
