// Inversion and solve schedules, slot order and the per-lane issue registers.
module sequencer #(
  parameter int LANES = 4
) (
  input  logic                  clk,
  input  logic                  schedule_clk,     // gated: positions, front and issue
  input  logic                  rst,
  input  logic                  shape,
  input  logic [2:0]            nb,

  input  logic                  factor_loaded,
  output logic                  inversion_done,
  input  logic                  tile_loaded,
  input  logic                  tile_slot,
  output logic                  solving,
  output logic                  inverting,
  output logic                  solve_slot,
  input  logic                  drain_busy,
  output logic                  drain_start,
  output logic                  drain_slot,
  output logic                  tile_waiting,
  output logic                  drain_waiting,

  output logic [LANES-1:0]      lane_active,
  output logic [LANES-1:0]      issue_term,
  output logic [LANES-1:0]      issue_b_load,
  output logic [LANES-1:0]      issue_b_from_t,
  output logic [LANES-1:0][2:0] issue_b_index,
  output logic [LANES-1:0]      issue_c_init,
  output logic [LANES-1:0]      issue_c_from_t,
  output logic [LANES-1:0][2:0] issue_c_index,
  output logic [LANES-1:0]      issue_t_capture,
  output logic [LANES-1:0][2:0] issue_t_index,
  output logic [LANES-1:0]      issue_result,
  output logic [LANES-1:0]      t_load,
  output logic [LANES-1:0][2:0] t_load_index,
  input  logic                  lane_result,

  output logic                  factor_read,
  output logic [8:0]            factor_address,
  output logic [1:0]            factor_kind,
  output logic [1:0]            factor_word,
  output logic [2:0]            factor_index,
  output logic                  column_write,
  output logic [8:0]            column_address,
  output logic                  column_clear,
  output logic [2:0]            column_row,
  output logic                  result_row_load,
  output logic [LANES-1:0]      broadcast_load,
  output logic [1:0]            broadcast_word,
  output logic                  broadcast_negate,
  output logic                  broadcast_reciprocal,
  output logic [2:0]            reciprocal_index,
  input  logic                  recip_done,

  output logic                  rhs_read,
  output logic [7:0]            rhs_address,
  output logic                  rhs_merge,
  output logic                  rhs_high,
  output logic [2:0]            rhs_row,
  output logic                  reciprocal_load,
  output logic [7:0]            write_address,
  output logic                  write_high,
  output logic [2:0]            write_row
);

  localparam int PASSES = LANES == 4 ? 4 : 8;
  localparam logic [2:0] LAST_PASS = 3'(PASSES - 1);
  localparam logic [1:0] SOLVE = 2'd1;
  localparam logic [1:0] TERM  = 2'd2;
  localparam logic [1:0] RECIP = 2'd3;

  typedef struct packed {
    logic       term;
    logic       b_load;
    logic       b_from_t;
    logic [2:0] b_index;
    logic       c_init;
    logic       c_from_t;
    logic [2:0] c_index;
    logic       t_capture;
    logic [2:0] t_index;
    logic       result;
    logic       t_load;
    logic [2:0] t_load_index;
    logic       broadcast;
    logic [1:0] word;
    logic       negate;
    logic       reciprocal;
    logic [2:0] reciprocal_index;
    logic       reciprocal_load;
    logic       column_clear;
    logic [2:0] column_row;
    logic       first_lane;
  } slot_t;

  typedef enum logic [2:0] {
    SOLVE_IDLE,
    SOLVE_PROLOGUE,
    SOLVE_OFFDIAG,
    SOLVE_BUBBLE,
    SOLVE_DIAG,
    SOLVE_EPILOGUE
  } solve_phase_t;

  typedef enum logic [3:0] {
    INVERT_IDLE,
    INVERT_RECIP_READ,
    INVERT_RECIP_WAIT,
    INVERT_LOAD,
    INVERT_TERM,
    INVERT_GAP,
    INVERT_PRODUCT,
    INVERT_WAIT,
    INVERT_WRITE,
    INVERT_FINISH
  } invert_phase_t;

  // MIRRORING
  // An upper factor runs the lower schedule with every index reversed.
  logic [2:0] flip;
  logic [4:0] block_step;
  logic [4:0] first_block;

  assign flip       = {3{shape}};
  assign block_step = shape ? 5'h1F : 5'h01;

  always_comb begin
    unique case ({shape, nb})
      4'b1_001: first_block = 5'd0;
      4'b1_010: first_block = 5'd2;
      4'b1_011: first_block = 5'd5;
      4'b1_100: first_block = 5'd9;
      4'b1_101: first_block = 5'd14;
      4'b1_110: first_block = 5'd20;
      4'b1_111: first_block = 5'd27;
      default:  first_block = 5'd0;
    endcase
  end

  // Stored block rows step from one end of the slot towards the other.
  logic [2:0] stored_start;
  logic [2:0] stored_step;

  assign stored_start = shape ? nb - 3'd1 : 3'd0;
  assign stored_step  = shape ? 3'b111 : 3'b001;

  // JOB CONTROL
  solve_phase_t  solve_phase;
  invert_phase_t invert_phase;
  logic [1:0]    loaded;
  logic [1:0]    solved;
  logic          solve_next;
  logic          drain_next;
  logic          tile_begin;
  logic          tile_end;
  logic          front_active;

  assign solving      = solve_phase != SOLVE_IDLE;
  assign inverting    = invert_phase != INVERT_IDLE;
  assign front_active = solving || inverting;
  assign tile_begin   = solve_phase == SOLVE_IDLE && !inverting && loaded[solve_next];

  assign tile_waiting  = |loaded;
  assign drain_waiting = |solved || drain_start;

  for (genvar l = 0; l < LANES; l++) begin : u_active
    assign lane_active[l] = solving || (inverting && l == 0);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      loaded      <= 2'b00;
      solved      <= 2'b00;
      solve_next  <= 1'b0;
      solve_slot  <= 1'b0;
      drain_next  <= 1'b0;
      drain_slot  <= 1'b0;
      drain_start <= 1'b0;
    end else begin
      drain_start <= 1'b0;
      if (tile_loaded) loaded[tile_slot] <= 1'b1;
      if (tile_begin) begin
        loaded[solve_next] <= 1'b0;
        solve_slot         <= solve_next;
        solve_next         <= !solve_next;
      end
      if (tile_end) solved[solve_slot] <= 1'b1;
      if (!drain_busy && !drain_start && solved[drain_next]) begin
        drain_start        <= 1'b1;
        drain_slot         <= drain_next;
        solved[drain_next] <= 1'b0;
        drain_next         <= !drain_next;
      end
    end
  end

  // SOLVE POSITION
  logic [2:0] block_row;
  logic [2:0] pass;
  logic [2:0] off_block;
  logic [2:0] group;
  logic [2:0] position;
  logic [3:0] epilogue_count;
  logic [4:0] row_first_block;
  logic [4:0] block_number;
  logic [2:0] row_stored;
  logic [2:0] off_stored;
  logic [2:0] next_row_stored;
  logic       last_pass;
  logic       more;
  logic       first_pass;
  logic [2:0] next_pass;
  logic       group_end;
  logic       block_end;

  assign last_pass       = pass == LAST_PASS;
  assign more            = !(last_pass && block_row == nb - 3'd1);
  assign first_pass      = block_row == 3'd0 && pass == 3'd0;
  assign next_row_stored = last_pass ? row_stored + stored_step : row_stored;
  assign next_pass       = last_pass ? 3'd0 : pass + 3'd1;
  assign group_end       = position == 3'd7;
  assign block_end       = group_end && group == 3'd7;
  assign tile_end        = solve_phase == SOLVE_EPILOGUE && epilogue_count == 4'd15;

  // The phases stay on the free clock, so an idle sequencer still sees a
  // loaded tile or factor. The positions below run on the schedule clock.
  always_ff @(posedge clk) begin
    if (rst) begin
      solve_phase <= SOLVE_IDLE;
    end else begin
      unique case (solve_phase)
        SOLVE_IDLE:     if (tile_begin) solve_phase <= SOLVE_PROLOGUE;
        SOLVE_PROLOGUE: solve_phase <= SOLVE_DIAG;
        SOLVE_OFFDIAG:  if (block_end && off_block == block_row - 3'd1) solve_phase <= SOLVE_BUBBLE;
        SOLVE_BUBBLE:   solve_phase <= SOLVE_DIAG;
        SOLVE_DIAG: begin
          if (block_end) begin
            if (!more)          solve_phase <= SOLVE_EPILOGUE;
            else if (last_pass) solve_phase <= SOLVE_OFFDIAG;
            else                solve_phase <= block_row == 3'd0 ? SOLVE_DIAG : SOLVE_OFFDIAG;
          end
        end
        SOLVE_EPILOGUE: if (tile_end) solve_phase <= SOLVE_IDLE;
        default:        solve_phase <= SOLVE_IDLE;
      endcase
    end
  end

  always_ff @(posedge schedule_clk) begin
    if (rst) begin
      block_row       <= 3'd0;
      pass            <= 3'd0;
      off_block       <= 3'd0;
      group           <= 3'd0;
      position        <= 3'd0;
      epilogue_count  <= 4'd0;
      row_first_block <= 5'd0;
      block_number    <= 5'd0;
      row_stored      <= 3'd0;
      off_stored      <= 3'd0;
    end else begin
      unique case (solve_phase)
        SOLVE_IDLE: begin
          if (tile_begin) begin
            block_row       <= 3'd0;
            pass            <= 3'd0;
            off_block       <= 3'd0;
            group           <= 3'd0;
            position        <= 3'd0;
            row_first_block <= first_block;
            block_number    <= first_block;
            row_stored      <= stored_start;
            off_stored      <= stored_start;
          end
        end

        SOLVE_OFFDIAG: begin
          position <= position + 3'd1;
          if (group_end) group <= group + 3'd1;
          if (block_end) begin
            block_number <= block_number + block_step;
            if (off_block != block_row - 3'd1) begin
              off_block  <= off_block + 3'd1;
              off_stored <= off_stored + stored_step;
            end
          end
        end

        SOLVE_DIAG: begin
          position <= position + 3'd1;
          if (group_end) group <= group + 3'd1;
          if (block_end) begin
            off_block  <= 3'd0;
            off_stored <= stored_start;
            if (!more) begin
              epilogue_count <= 4'd0;
            end else if (last_pass) begin
              block_row       <= block_row + 3'd1;
              row_stored      <= row_stored + stored_step;
              pass            <= 3'd0;
              block_number    <= block_number + block_step;
              row_first_block <= block_number + block_step;
            end else begin
              pass         <= pass + 3'd1;
              block_number <= row_first_block;
            end
          end
        end

        SOLVE_EPILOGUE: begin
          epilogue_count <= epilogue_count + 4'd1;
        end

        default: ;
      endcase
    end
  end

  // INVERSION POSITION
  logic [2:0] invert_block;
  logic [4:0] diagonal_block;
  logic [2:0] column;
  logic [2:0] row;
  logic [2:0] inner;
  logic [3:0] count;
  logic       half;
  logic       last_term;

  assign last_term = inner == row - 3'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      invert_phase   <= INVERT_IDLE;
      inversion_done <= 1'b0;
    end else begin
      inversion_done <= 1'b0;
      unique case (invert_phase)
        INVERT_IDLE:       if (factor_loaded) invert_phase <= INVERT_RECIP_READ;
        INVERT_RECIP_READ: invert_phase <= INVERT_RECIP_WAIT;
        INVERT_RECIP_WAIT: if (recip_done) invert_phase <= column == 3'd7 ? INVERT_LOAD : INVERT_RECIP_READ;
        INVERT_LOAD:       invert_phase <= column == 3'd7 ? INVERT_WAIT : INVERT_TERM;
        INVERT_TERM:       invert_phase <= INVERT_GAP;
        INVERT_GAP:        if (count == 4'd0) invert_phase <= last_term ? INVERT_PRODUCT : INVERT_TERM;
        INVERT_PRODUCT:    invert_phase <= row == 3'd7 ? INVERT_WAIT : INVERT_TERM;
        INVERT_WAIT:       if (count == 4'd0) invert_phase <= INVERT_WRITE;
        INVERT_WRITE: begin
          if (half) begin
            if (column != 3'd7)                 invert_phase <= INVERT_LOAD;
            else if (invert_block == nb - 3'd1) invert_phase <= INVERT_FINISH;
            else                                invert_phase <= INVERT_RECIP_READ;
          end
        end
        INVERT_FINISH: begin
          if (count == 4'd0) begin
            invert_phase   <= INVERT_IDLE;
            inversion_done <= 1'b1;
          end
        end
        default: invert_phase <= INVERT_IDLE;
      endcase
    end
  end

  always_ff @(posedge schedule_clk) begin
    if (rst) begin
      invert_block   <= 3'd0;
      diagonal_block <= 5'd0;
      column         <= 3'd0;
      row            <= 3'd0;
      inner          <= 3'd0;
      count          <= 4'd0;
      half           <= 1'b0;
    end else begin
      unique case (invert_phase)
        INVERT_IDLE: begin
          if (factor_loaded) begin
            invert_block   <= 3'd0;
            diagonal_block <= 5'd0;
            column         <= 3'd0;
          end
        end

        INVERT_RECIP_WAIT: begin
          if (recip_done) column <= column + 3'd1;
        end

        INVERT_LOAD: begin
          row   <= column + 3'd1;
          inner <= column;
          count <= 4'd14;
        end

        // A term waits eight cycles for the loop to bring its sum back, and
        // the product nine, for the captured sum to reach the T register.
        INVERT_TERM: begin
          count <= last_term ? 4'd7 : 4'd6;
        end

        INVERT_GAP: begin
          count <= count - 4'd1;
          if (count == 4'd0) inner <= inner + 3'd1;
        end

        INVERT_PRODUCT: begin
          row   <= row + 3'd1;
          inner <= column;
          count <= 4'd14;
        end

        // The column is written back once the last product has left the
        // lane and reached the column buffer, fifteen slots on.
        INVERT_WAIT: begin
          count <= count - 4'd1;
          if (count == 4'd0) half <= 1'b0;
        end

        INVERT_WRITE: begin
          half <= 1'b1;
          if (half) begin
            column <= column + 3'd1;
            if (column == 3'd7 && invert_block == nb - 3'd1) begin
              count <= 4'd7;
            end else if (column == 3'd7) begin
              invert_block   <= invert_block + 3'd1;
              diagonal_block <= diagonal_block + (shape ? 5'(nb - invert_block) : 5'(invert_block) + 5'd2);
            end
          end
        end

        INVERT_FINISH: begin
          count <= count - 4'd1;
        end

        default: ;
      endcase
    end
  end

  // FRONT
  // The front runs five slots ahead of the lanes. Factor reads leave from
  // here, RHS reads one register later, and the slot itself reaches the
  // lanes through the delay stages below.
  slot_t      front;
  logic       read_factor;
  logic [8:0] read_factor_address;
  logic [1:0] read_factor_kind;
  logic [1:0] read_factor_word;
  logic       write_factor;
  logic       read_rhs;
  logic [7:0] read_rhs_address;
  logic       read_rhs_merge;
  logic       read_rhs_high;
  logic [2:0] read_rhs_row;
  logic [2:0] group_before;
  logic [2:0] stored_group;
  logic [2:0] stored_position;

  assign group_before    = group - 3'd1;
  assign stored_group    = group ^ flip;
  assign stored_position = position ^ flip;

  always_comb begin
    front               = '0;
    read_factor         = 1'b0;
    read_factor_address = {block_number, stored_group, stored_position[2]};
    read_factor_kind    = SOLVE;
    read_factor_word    = stored_position[1:0];
    write_factor        = 1'b0;
    read_rhs            = 1'b0;
    read_rhs_address    = {off_stored, stored_group, pass[1:0]};
    read_rhs_merge      = 1'b0;
    read_rhs_high       = pass[2];
    read_rhs_row        = group_before;

    unique case (solve_phase)
      SOLVE_PROLOGUE: begin
        front.t_load     = 1'b1;
        read_rhs         = 1'b1;
        read_rhs_address = {row_stored, flip, 2'd0};
        read_rhs_high    = 1'b0;
      end

      SOLVE_OFFDIAG: begin
        front.term      = 1'b1;
        front.b_load    = position == 3'd0;
        front.c_init    = off_block == 3'd0 && group == 3'd0;
        front.c_from_t  = 1'b1;
        front.c_index   = position;
        front.t_capture = off_block == block_row - 3'd1 && group == 3'd7;
        front.t_index   = position;
        front.broadcast = 1'b1;
        front.word      = stored_position[1:0];
        front.negate    = 1'b1;
        read_factor     = position[1:0] == 2'd0;

        // The held operand of the second group is read right behind the
        // first one, ahead of its turn, because the result writes of the
        // previous pass hold the port from the third to the tenth cycle.
        if (position == 3'd0 && !(off_block == 3'd0 && group == 3'd1)) begin
          read_rhs = 1'b1;
        end
        if (position == 3'd1 && off_block == 3'd0 && group == 3'd0) begin
          read_rhs         = 1'b1;
          read_rhs_address = {off_stored, 3'd1 ^ flip, pass[1:0]};
        end
      end

      SOLVE_DIAG: begin
        front.term      = group <= position;
        front.b_load    = position == 3'd0;
        front.b_from_t  = 1'b1;
        front.b_index   = group;
        front.c_init    = group == 3'd0;
        front.result    = group == 3'd7;
        front.broadcast = 1'b1;
        front.word      = stored_position[1:0];
        read_factor     = position[1:0] == 2'd0;

        // Initial addends of the next pass go into T behind the held operands
        // of this product, clear of the result writes of the last pass.
        if (first_pass && group == 3'd0 && position != 3'd0) begin
          front.t_load       = 1'b1;
          front.t_load_index = position;
          read_rhs           = 1'b1;
          read_rhs_address   = {row_stored, stored_position, 2'd0};
          read_rhs_high      = 1'b0;
        end else if (more && group != 3'd0 && position == 3'd5) begin
          front.t_load       = 1'b1;
          front.t_load_index = group_before;
          read_rhs           = 1'b1;
          read_rhs_address   = {next_row_stored, group_before ^ flip, next_pass[1:0]};
          read_rhs_high      = next_pass[2];
        end else if (more && group == 3'd7 && position == 3'd1) begin
          front.t_load       = 1'b1;
          front.t_load_index = 3'd7;
          read_rhs           = 1'b1;
          read_rhs_address   = {next_row_stored, ~flip, next_pass[1:0]};
          read_rhs_high      = next_pass[2];
        end

        // With two lanes the rows of this pass are read once more for the
        // merge register, after the previous pass has written its own rows.
        if (LANES == 2 && group != 3'd0 && position == 3'd6) begin
          read_rhs         = 1'b1;
          read_rhs_merge   = 1'b1;
          read_rhs_address = {row_stored, group_before ^ flip, pass[1:0]};
        end
        if (LANES == 2 && group == 3'd7 && position == 3'd2) begin
          read_rhs         = 1'b1;
          read_rhs_merge   = 1'b1;
          read_rhs_address = {row_stored, ~flip, pass[1:0]};
          read_rhs_row     = 3'd7;
        end
      end

      default: ;
    endcase

    unique case (invert_phase)
      INVERT_RECIP_READ: begin
        read_factor         = 1'b1;
        read_factor_address = {diagonal_block, column ^ flip, column[2] ^ shape};
        read_factor_kind    = RECIP;
        read_factor_word    = column[1:0] ^ flip[1:0];
      end

      INVERT_LOAD: begin
        front.first_lane       = 1'b1;
        front.t_load           = 1'b1;
        front.t_load_index     = column;
        front.reciprocal_load  = 1'b1;
        front.reciprocal_index = column;
        front.column_clear     = 1'b1;
        front.column_row       = column ^ flip;
      end

      INVERT_TERM: begin
        front.first_lane    = 1'b1;
        front.term          = 1'b1;
        front.broadcast     = 1'b1;
        front.word          = row[1:0] ^ flip[1:0];
        front.negate        = 1'b1;
        front.b_load        = 1'b1;
        front.b_from_t      = 1'b1;
        front.b_index       = inner;
        front.c_init        = inner == column;
        front.t_capture     = last_term;
        front.t_index       = row;
        read_factor         = 1'b1;
        read_factor_address = {diagonal_block, inner ^ flip, row[2] ^ shape};
        read_factor_kind    = TERM;
        read_factor_word    = row[1:0] ^ flip[1:0];
      end

      INVERT_PRODUCT: begin
        front.first_lane       = 1'b1;
        front.term             = 1'b1;
        front.broadcast        = 1'b1;
        front.reciprocal       = 1'b1;
        front.reciprocal_index = row;
        front.b_load           = 1'b1;
        front.b_from_t         = 1'b1;
        front.b_index          = row;
        front.c_init           = 1'b1;
        front.t_capture        = 1'b1;
        front.t_index          = row;
        front.result           = 1'b1;
        front.column_row       = row ^ flip;
      end

      INVERT_WRITE: begin
        write_factor = 1'b1;
      end

      default: ;
    endcase
  end

  // FACTOR PORT REQUESTS
  assign factor_read    = read_factor;
  assign factor_address = read_factor_address;
  assign factor_kind    = read_factor_kind;
  assign factor_word    = read_factor_word;
  assign factor_index   = column;
  assign column_write   = write_factor;
  assign column_address = {diagonal_block, column ^ flip, half};

  // RHS PORT REQUESTS
  always_ff @(posedge schedule_clk) begin
    if (rst) rhs_read <= 1'b0;
    else     rhs_read <= read_rhs;
  end

  always_ff @(posedge schedule_clk) begin
    if (read_rhs) begin
      rhs_address <= read_rhs_address;
      rhs_merge   <= read_rhs_merge;
      rhs_high    <= read_rhs_high;
      rhs_row     <= read_rhs_row;
    end
  end

  // DELAY STAGES
  slot_t stage [4];

  always_ff @(posedge schedule_clk) begin
    if (rst) begin
      for (int d = 0; d < 4; d++) stage[d] <= '0;
    end else if (front_active) begin
      stage[0] <= front;
      for (int d = 1; d < 4; d++) stage[d] <= stage[d-1];
    end
  end

  // Controls for the cycle before the slot issues.
  slot_t last;

  assign last                 = stage[3];
  assign broadcast_word       = last.word;
  assign broadcast_negate     = last.negate;
  assign broadcast_reciprocal = last.reciprocal;
  assign reciprocal_index     = last.reciprocal_index;
  assign reciprocal_load      = last.reciprocal_load;
  assign column_clear         = last.column_clear;
  assign column_row           = last.column_row;
  assign result_row_load      = last.result && last.first_lane;

  // ISSUE REGISTERS
  for (genvar l = 0; l < LANES; l++) begin : u_issue
    logic on;

    assign on                = !last.first_lane || l == 0;
    assign broadcast_load[l] = last.broadcast && on;

    always_ff @(posedge schedule_clk) begin
      if (rst) begin
        issue_term[l]      <= 1'b0;
        issue_b_load[l]    <= 1'b0;
        issue_b_from_t[l]  <= 1'b0;
        issue_b_index[l]   <= 3'd0;
        issue_c_init[l]    <= 1'b0;
        issue_c_from_t[l]  <= 1'b0;
        issue_c_index[l]   <= 3'd0;
        issue_t_capture[l] <= 1'b0;
        issue_t_index[l]   <= 3'd0;
        issue_result[l]    <= 1'b0;
        t_load[l]          <= 1'b0;
        t_load_index[l]    <= 3'd0;
      end else if (front_active) begin
        issue_term[l]      <= last.term && on;
        issue_b_load[l]    <= last.b_load && on;
        issue_b_from_t[l]  <= last.b_from_t;
        issue_b_index[l]   <= last.b_index;
        issue_c_init[l]    <= last.c_init && on;
        issue_c_from_t[l]  <= last.c_from_t;
        issue_c_index[l]   <= last.c_index;
        issue_t_capture[l] <= last.t_capture && on;
        issue_t_index[l]   <= last.t_index;
        issue_result[l]    <= last.result && on;
        t_load[l]          <= last.t_load && on;
        t_load_index[l]    <= last.t_load_index;
      end
    end
  end

  // RESULT ROWS
  // Results leave the lanes one row a cycle in solve order, so a counter
  // names the row that each one is written to.
  logic [2:0] result_stored;
  logic [2:0] result_pass;
  logic [2:0] result_row;

  always_ff @(posedge schedule_clk) begin
    if (rst) begin
      result_stored <= 3'd0;
      result_pass   <= 3'd0;
      result_row    <= 3'd0;
    end else if (tile_begin) begin
      result_stored <= stored_start;
      result_pass   <= 3'd0;
      result_row    <= 3'd0;
    end else if (solving && lane_result) begin
      result_row <= result_row + 3'd1;
      if (result_row == 3'd7) begin
        result_pass <= result_pass == LAST_PASS ? 3'd0 : result_pass + 3'd1;
        if (result_pass == LAST_PASS) result_stored <= result_stored + stored_step;
      end
    end
  end

  assign write_address = {result_stored, result_row ^ flip, result_pass[1:0]};
  assign write_high    = result_pass[2];
  assign write_row     = result_row;

endmodule
