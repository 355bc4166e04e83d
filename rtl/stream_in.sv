// Input stream skid buffer, beat handling in stream order and configuration decode.
module stream_in (
  input  logic         clk,
  input  logic         rst,
  input  logic         handshake_rst,

  input  logic         in_valid,
  output logic         in_ready,
  input  logic [159:0] in_data,

  input  logic         configured,
  input  logic         factor_resident,
  input  logic [2:0]   nb,
  input  logic         tile_finished,
  input  logic         inversion_done,
  input  logic         status_ready,
  input  logic         output_idle,
  input  logic         done_pending,
  input  logic         factor_ready,      // group clocks open for the first write
  input  logic         rhs_ready,
  input  logic         output_ready,
  output logic         factor_pending,
  output logic         tile_pending,
  output logic         status_pending,

  output logic [155:0] beat_data,
  output logic         factor_write,
  output logic [8:0]   factor_row,
  output logic         rhs_write,
  output logic         rhs_slot,
  output logic [7:0]   rhs_row,

  output logic         factor_start,
  output logic         factor_loaded,
  output logic         tile_start,
  output logic         tile_loaded,
  output logic         beat_dropped,
  output logic         packet_dropped,
  output logic         status_request,

  output logic         config_apply,
  output logic         config_discard,
  output logic         config_corrected,
  output logic         config_uncorrectable,
  output logic         config_shape,
  output logic [2:0]   config_nb,
  output logic         config_inject,
  output logic [31:0]  config_data_mask,
  output logic [6:0]   config_check_mask,
  output logic [7:0]   config_row,
  output logic [1:0]   config_word
);

  localparam logic [3:0] CONFIG     = 4'h1;
  localparam logic [3:0] FACTOR     = 4'h2;
  localparam logic [3:0] RHS        = 4'h3;
  localparam logic [3:0] STATUS_REQ = 4'h4;

  // SKID BUFFER
  logic         head_valid;
  logic [159:0] head;
  logic         skid_valid;
  logic [159:0] skid;
  logic         accept;
  logic         consume;
  logic         head_from_skid;
  logic         head_from_port;
  logic         skid_from_port;
  logic         skid_valid_next;

  assign accept         = in_valid && in_ready;
  assign head_from_skid = consume && skid_valid;
  assign head_from_port = accept && (!head_valid || (consume && !skid_valid));
  assign skid_from_port = accept && head_valid && !consume;

  always_comb begin
    skid_valid_next = skid_valid;
    if (head_from_skid) skid_valid_next = 1'b0;
    if (skid_from_port) skid_valid_next = 1'b1;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      head_valid <= head_from_skid || head_from_port || (head_valid && !consume);
      skid_valid <= skid_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (handshake_rst) in_ready <= 1'b0;
    else               in_ready <= !skid_valid_next;
  end

  always_ff @(posedge clk) begin
    if (head_from_skid)      head <= skid;
    else if (head_from_port) head <= in_data;
  end

  always_ff @(posedge clk) begin
    if (skid_from_port) skid <= in_data;
  end

  // CONFIGURATION DECODE
  // The corrected words are registered, so a CONFIG at the head is applied
  // one cycle after it arrives there and the decoders stay off the consume
  // path.
  logic [31:0] corrected_word [4];
  logic [3:0]  single_error;
  logic [3:0]  double_error;
  logic        head_is_config;
  logic        head_loaded;
  logic        config_fresh;
  logic        config_valid;
  logic [31:0] config_field [3];

  assign head_is_config = head_valid && head[159:156] == CONFIG;
  assign head_loaded    = head_from_skid || head_from_port;

  for (genvar w = 0; w < 4; w++) begin : u_config_word
    secded_decode u_decode (
      .data         (head[32*w +: 32]),
      .check        (head[128 + 7*w +: 7]),
      .corrected    (corrected_word[w]),
      .single_error (single_error[w]),
      .double_error (double_error[w])
    );
  end

  always_ff @(posedge clk) begin
    if (rst) config_fresh <= 1'b0;
    else     config_fresh <= head_is_config && !head_loaded;
  end

  always_ff @(posedge clk) begin
    if (head_is_config) begin
      config_field[0]      <= corrected_word[0];
      config_field[1]      <= corrected_word[1];
      config_field[2]      <= corrected_word[2];
      config_corrected     <= |single_error;
      config_uncorrectable <= |double_error;
    end
  end

  assign config_shape      = config_field[0][0];
  assign config_nb         = config_field[0][3:1];
  assign config_data_mask  = config_field[1];
  assign config_check_mask = config_field[2][6:0];
  assign config_row        = config_field[2][15:8];
  assign config_word       = config_field[2][17:16];
  assign config_inject     = config_field[2][31];
  assign config_valid      = !config_uncorrectable && config_nb != 3'd0;

  // PACKET STATE
  logic       packet_active;
  logic [3:0] packet_kind;
  logic       packet_keep;
  logic [8:0] packet_count;
  logic [8:0] packet_last;
  logic       inversion_wait;
  logic       load_slot;
  logic       finish_slot;
  logic [1:0] busy;
  logic [8:0] factor_last;

  always_comb begin
    unique case (nb)
      3'd1:    factor_last = 9'd15;
      3'd2:    factor_last = 9'd47;
      3'd3:    factor_last = 9'd95;
      3'd4:    factor_last = 9'd159;
      3'd5:    factor_last = 9'd239;
      3'd6:    factor_last = 9'd335;
      3'd7:    factor_last = 9'd447;
      default: factor_last = 9'd0;
    endcase
  end

  // HEAD BEAT
  logic [3:0] kind;
  logic       tiles_idle;
  logic       in_kind;
  logic       packet_end;
  logic       start_factor;
  logic       start_keep;
  logic       start_drop;
  logic       take_config;
  logic       events_clear;

  assign kind       = head[159:156];
  assign tiles_idle = busy == 2'b00;
  assign in_kind    = kind == packet_kind;
  assign packet_end = packet_count == packet_last;

  // A refused CONFIG or RHS packet reports with tc_done, which must follow
  // any STATUS beat still on its way out and never touch another tc_done.
  assign events_clear = output_idle && !done_pending;

  always_comb begin
    consume        = 1'b0;
    beat_dropped   = 1'b0;
    start_factor   = 1'b0;
    start_keep     = 1'b0;
    start_drop     = 1'b0;
    take_config    = 1'b0;
    status_request = 1'b0;
    if (head_valid && !inversion_wait) begin
      if (packet_active) begin
        consume      = !(in_kind && packet_end && packet_kind == RHS && !packet_keep) || events_clear;
        beat_dropped = !in_kind;
      end else begin
        unique case (kind)
          CONFIG: begin
            consume     = config_fresh && tiles_idle && (config_valid || events_clear);
            take_config = config_fresh && tiles_idle && (config_valid || events_clear);
          end
          FACTOR: begin
            consume      = !configured || (tiles_idle && factor_ready);
            beat_dropped = !configured;
            start_factor = configured && tiles_idle && factor_ready;
          end
          RHS: begin
            consume      = !configured || !factor_resident || (!busy[load_slot] && rhs_ready);
            beat_dropped = !configured;
            start_drop   = configured && !factor_resident;
            start_keep   = configured && factor_resident && !busy[load_slot] && rhs_ready;
          end
          STATUS_REQ: begin
            consume        = tiles_idle && status_ready && output_ready;
            status_request = tiles_idle && status_ready && output_ready;
          end
          default: begin
            consume      = 1'b1;
            beat_dropped = 1'b1;
          end
        endcase
      end
    end
  end

  assign config_apply   = take_config && config_valid;
  assign config_discard = take_config && !config_valid;
  assign factor_start   = start_factor;
  assign tile_start     = start_keep;

  // BANK WRITES
  logic packet_beat;

  assign packet_beat    = packet_active && consume && in_kind;
  assign beat_data      = head[155:0];
  assign factor_write   = start_factor || (packet_beat && packet_kind == FACTOR);
  assign rhs_write      = start_keep || (packet_beat && packet_kind == RHS && packet_keep);
  assign factor_row     = packet_active ? packet_count : 9'd0;
  assign rhs_row        = packet_active ? packet_count[7:0] : 8'd0;
  assign rhs_slot       = load_slot;
  assign factor_loaded  = packet_beat && packet_end && packet_kind == FACTOR;
  assign tile_loaded    = packet_beat && packet_end && packet_kind == RHS && packet_keep;
  assign packet_dropped = packet_beat && packet_end && packet_kind == RHS && !packet_keep;

  always_ff @(posedge clk) begin
    if (rst) begin
      packet_active <= 1'b0;
      packet_kind   <= 4'h0;
      packet_keep   <= 1'b0;
      packet_count  <= 9'd0;
      packet_last   <= 9'd0;
    end else if (start_factor || start_keep || start_drop) begin
      packet_active <= 1'b1;
      packet_kind   <= start_factor ? FACTOR : RHS;
      packet_keep   <= start_keep;
      packet_count  <= 9'd1;
      packet_last   <= start_factor ? factor_last : {1'b0, nb - 3'd1, 5'b11111};
    end else if (packet_beat) begin
      packet_active <= !packet_end;
      packet_count  <= packet_count + 9'd1;
    end
  end

  // GROUP WAKE-UP
  // A packet at the head opens the clock groups that it writes, and a
  // packet in progress keeps them open. The heads that wait for a group
  // stand in the skid buffer until it is ready.
  logic head_waiting;

  assign head_waiting   = head_valid && !packet_active;
  assign factor_pending = (head_waiting && kind == FACTOR) || (packet_active && packet_kind == FACTOR);
  assign tile_pending   = (head_waiting && kind == RHS) || (packet_active && packet_kind == RHS && packet_keep);
  assign status_pending = head_waiting && kind == STATUS_REQ;

  // INVERSION WAIT
  always_ff @(posedge clk) begin
    if (rst)                 inversion_wait <= 1'b0;
    else if (factor_loaded)  inversion_wait <= 1'b1;
    else if (inversion_done) inversion_wait <= 1'b0;
  end

  // SLOT OCCUPANCY
  // Tiles finish in the order they load, so a second pointer follows the
  // first one round the two slots.
  always_ff @(posedge clk) begin
    if (rst) begin
      load_slot   <= 1'b0;
      finish_slot <= 1'b0;
      busy        <= 2'b00;
    end else begin
      if (tile_loaded)   load_slot   <= !load_slot;
      if (tile_finished) finish_slot <= !finish_slot;
      for (int s = 0; s < 2; s++) begin
        if (start_keep && load_slot == 1'(s))          busy[s] <= 1'b1;
        else if (tile_finished && finish_slot == 1'(s)) busy[s] <= 1'b0;
      end
    end
  end

endmodule
