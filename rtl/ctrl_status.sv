// Configuration, flag sets, status union and the tile controller lines.
module ctrl_status #(
  parameter int LANES = 4
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             handshake_rst,

  input  logic             config_apply,
  input  logic             config_discard,
  input  logic             config_corrected,
  input  logic             config_uncorrectable,
  input  logic             config_shape,
  input  logic [2:0]       config_nb,
  input  logic             config_inject,
  input  logic [31:0]      config_data_mask,
  input  logic [6:0]       config_check_mask,
  input  logic [7:0]       config_row,
  input  logic [1:0]       config_word,
  input  logic             factor_start,
  input  logic             inversion_done,
  input  logic             beat_dropped,
  input  logic             packet_dropped,
  input  logic             tile_start,
  input  logic             tile_slot,

  input  logic             inverting,
  input  logic             solve_slot,
  input  logic [LANES-1:0] lane_invalid,
  input  logic [LANES-1:0] lane_overflow,
  input  logic             factor_tile_corrected,
  input  logic             factor_tile_uncorrectable,
  input  logic             factor_corrected,
  input  logic             factor_damaged,
  input  logic             factor_invalid,     // reciprocal of a signalling NaN
  input  logic             factor_zero_pivot,
  input  logic             rhs_tile_corrected,
  input  logic             rhs_tile_uncorrectable,
  input  logic             drain_corrected,
  input  logic             drain_uncorrectable,
  input  logic             drain_flag_slot,
  input  logic             last_taken,
  input  logic             status_request,

  output logic             configured,
  output logic             factor_resident,
  output logic             shape,
  output logic [2:0]       nb,
  output logic             inject,
  output logic [31:0]      inject_data_mask,
  output logic [6:0]       inject_check_mask,
  output logic [7:0]       inject_row,
  output logic [1:0]       inject_word,
  output logic [6:0]       status_flags,
  output logic [5:0]       status_state,
  output logic [6:0]       status_factor,
  output logic [31:0]      status_counts,
  output logic             tc_done,
  output logic             tc_error
);

  localparam int CORRECTED     = 3;
  localparam int UNCORRECTABLE = 4;
  localparam int PROTOCOL      = 6;
  localparam logic [6:0] ERROR_FLAGS = 7'b111_0111;

  // CONFIGURATION
  always_ff @(posedge clk) begin
    if (rst) begin
      configured <= 1'b0;
    end else if (config_apply || config_discard) begin
      configured <= config_apply;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      factor_resident <= 1'b0;
    end else if (config_apply || config_discard || factor_start || inversion_done) begin
      factor_resident <= inversion_done;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      shape             <= 1'b0;
      nb                <= 3'd0;
      inject            <= 1'b0;
      inject_data_mask  <= 32'd0;
      inject_check_mask <= 7'd0;
      inject_row        <= 8'd0;
      inject_word       <= 2'd0;
    end else if (config_apply) begin
      shape             <= config_shape;
      nb                <= config_nb;
      inject            <= config_inject;
      inject_data_mask  <= config_data_mask;
      inject_check_mask <= config_check_mask;
      inject_row        <= config_row;
      inject_word       <= config_word;
    end
  end

  // FLAG SOURCES
  logic invalid_seen;
  logic overflow_seen;
  logic tile_invalid;
  logic tile_overflow;

  assign invalid_seen  = |lane_invalid;
  assign overflow_seen = |lane_overflow;
  assign tile_invalid  = invalid_seen && !inverting;
  assign tile_overflow = overflow_seen && !inverting;

  // SLOT FLAG SETS
  // Each slot keeps invalid, overflow, corrected and uncorrectable, in that order.
  logic [3:0] slot_flags [2];
  logic [3:0] solve_set;
  logic [3:0] drain_set;

  assign solve_set = {factor_tile_uncorrectable || rhs_tile_uncorrectable,
                      factor_tile_corrected || rhs_tile_corrected,
                      tile_overflow,
                      tile_invalid};
  assign drain_set = {drain_uncorrectable, drain_corrected, 2'b00};

  for (genvar s = 0; s < 2; s++) begin : u_slot
    logic [3:0] set;

    assign set = (solve_slot == 1'(s) ? solve_set : 4'd0) | (drain_flag_slot == 1'(s) ? drain_set : 4'd0);

    always_ff @(posedge clk) begin
      if (rst) begin
        slot_flags[s] <= 4'd0;
      end else if (tile_start && tile_slot == 1'(s)) begin
        slot_flags[s] <= 4'd0;
      end else if (|set) begin
        slot_flags[s] <= slot_flags[s] | set;
      end
    end
  end

  // FACTOR FLAG SET
  // Kept as invalid, overflow, zero_pivot, corrected and factor_damaged.
  logic [4:0] factor_flags;
  logic [4:0] factor_set;

  assign factor_set = {factor_damaged,
                       factor_corrected,
                       factor_zero_pivot,
                       overflow_seen && inverting,
                       (invalid_seen && inverting) || factor_invalid};

  always_ff @(posedge clk) begin
    if (rst) begin
      factor_flags <= 5'd0;
    end else if (config_apply || factor_start) begin
      factor_flags <= 5'd0;
    end else if (|factor_set) begin
      factor_flags <= factor_flags | factor_set;
    end
  end

  // REPORTED FLAGS
  logic       report_slot;
  logic [3:0] report_set;
  logic [6:0] factor_full;
  logic [6:0] reported;
  logic       tile_error;

  assign report_set  = slot_flags[report_slot];
  assign factor_full = {1'b0, factor_flags[4], 1'b0, factor_flags[3:0]};
  assign reported    = factor_full | {2'b00, report_set[3:2], 1'b0, report_set[1:0]};
  assign tile_error  = |(reported & ERROR_FLAGS);

  always_ff @(posedge clk) begin
    if (rst)             report_slot <= 1'b0;
    else if (last_taken) report_slot <= !report_slot;
  end

  // STATUS UNION
  logic [6:0] status_union;
  logic [6:0] union_set;

  always_comb begin
    union_set = 7'd0;
    if (config_discard) begin
      union_set[PROTOCOL]      = 1'b1;
      union_set[UNCORRECTABLE] = config_uncorrectable;
    end
    if (beat_dropped || packet_dropped) union_set[PROTOCOL] = 1'b1;
    if (last_taken) union_set = union_set | reported;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      status_union <= 7'd0;
    end else if (config_apply) begin
      status_union <= 7'(config_corrected) << CORRECTED;
    end else if (|union_set) begin
      status_union <= status_union | union_set;
    end
  end

  // TILE COUNTS
  // They step on the events at which the union takes a tile's flags or a
  // refused packet's protocol flag. Each saturates at 65,535. Both return
  // to zero at each STATUS beat's snapshot, the edge at which
  // status_request loads the beat's words, so a beat carries the events
  // since the previous snapshot, or since the last reset or valid CONFIG.
  logic [15:0] corrected_count;
  logic [15:0] error_count;
  logic        count_corrected;
  logic        count_error;
  logic        count_clear;

  assign count_corrected = last_taken && reported[CORRECTED];
  assign count_error     = last_taken ? tile_error : (config_discard || packet_dropped);
  assign count_clear     = rst || config_apply || status_request;

  always_ff @(posedge clk) begin
    if (count_clear) begin
      corrected_count <= 16'd0;
    end else if (count_corrected && !(&corrected_count)) begin
      corrected_count <= corrected_count + 16'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (count_clear) begin
      error_count <= 16'd0;
    end else if (count_error && !(&error_count)) begin
      error_count <= error_count + 16'd1;
    end
  end

  // The clear wins over a count event, which would otherwise be lost. No
  // count event meets status_request: a request needs a STATUS_REQ head with
  // no packet in progress and both slots idle. The proof of ECO 2 shows it,
  // and this assertion holds it on every simulated run.
  always @(posedge clk) begin
    if (!rst) begin
      assert (!(status_request && (last_taken || config_discard || packet_dropped)));
    end
  end

  assign status_flags  = status_union | factor_full;
  assign status_state  = {factor_resident, configured, nb, shape};
  assign status_factor = factor_full;
  assign status_counts = {error_count, corrected_count};

  // TILE CONTROLLER LINES
  always_ff @(posedge clk) begin
    if (handshake_rst) begin
      tc_done  <= 1'b0;
      tc_error <= 1'b0;
    end else begin
      tc_done  <= last_taken || config_discard || packet_dropped;
      tc_error <= last_taken ? tile_error : (config_discard || packet_dropped);
    end
  end

endmodule
