// Proof harness for the exclusion of STATUS snapshots and tile count events.
module status_clear_check (
  input logic         clk,
  input logic         rst_n,
  input logic         in_valid,
  input logic [159:0] in_data,
  input logic         out_ready,
  input logic         scan_en
);

  localparam logic [3:0] CONFIG     = 4'h1;
  localparam logic [3:0] FACTOR     = 4'h2;
  localparam logic [3:0] RHS        = 4'h3;
  localparam logic [3:0] STATUS_REQ = 4'h4;

  logic         in_ready;
  logic         out_valid;
  logic [159:0] out_data;
  logic         tc_done;
  logic         tc_error;
  logic [15:0]  scan_out;

  trsm_tile dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (in_valid),
    .in_ready  (in_ready),
    .in_data   (in_data),
    .out_valid (out_valid),
    .out_ready (out_ready),
    .out_data  (out_data),
    .tc_done   (tc_done),
    .tc_error  (tc_error),
    .scan_en   (scan_en),
    .scan_in   (16'h0000),
    .scan_out  (scan_out)
  );

  // FIRST RESET
  logic [2:0] start_count = 3'd0;
  logic       started;
  logic       settled;

  assign started = start_count == 3'd7;
  assign settled = started && !dut.reset_handshake;

  always_ff @(posedge clk) begin
    if (!started) start_count <= start_count + 3'd1;
  end

  always_comb begin
    if (!started) assume (!rst_n);
  end

  // EXCLUSION
  logic status_request;
  logic count_event;

  assign status_request = dut.status_request;
  assign count_event    = dut.last_taken || dut.config_discard || dut.packet_dropped;

  always_comb begin
    if (started) assert (!(status_request && count_event));
  end

  // TILE STAGES
  // A tile holds its slot from its first RHS beat to the cycle after its
  // last RESULT beat is taken, and sits in exactly one stage meanwhile.
  logic       loading;
  logic [1:0] loaded;
  logic       solving;
  logic [1:0] solved;
  logic       drain_start;
  logic       draining;
  logic       port_last;
  logic       flight_last;
  logic       read_last;
  logic [2:0] queued_last;
  logic       skid_last;
  logic       out_last;
  logic       finishing;
  logic [3:0] tiles;
  logic [3:0] drain_tiles;
  logic [1:0] busy;

  assign loading     = dut.u_stream_in.packet_active && dut.u_stream_in.packet_kind == RHS && dut.u_stream_in.packet_keep;
  assign loaded      = dut.u_sequencer.loaded;
  assign solving     = dut.u_sequencer.solving;
  assign solved      = dut.u_sequencer.solved;
  assign drain_start = dut.u_sequencer.drain_start;
  assign draining    = dut.u_rhs_bank.drain_active;
  assign port_last   = dut.u_rhs_bank.drain_port_read && dut.u_rhs_bank.drain_port_last;
  assign flight_last = dut.u_rhs_bank.drain_flight_read && dut.u_rhs_bank.drain_flight_last;
  assign read_last   = dut.u_rhs_bank.drain_read && dut.u_rhs_bank.drain_read_last;
  assign skid_last   = dut.u_stream_out.skid_valid && dut.u_stream_out.skid_last;
  assign out_last    = dut.u_stream_out.out_valid && dut.u_stream_out.out_last;
  assign finishing   = dut.u_stream_out.tile_finished;
  assign busy        = dut.u_stream_in.busy;

  always_comb begin
    queued_last = 3'd0;
    for (int e = 0; e < 4; e++) begin
      if (2'(e - 32'(dut.u_rhs_bank.queue_head)) < dut.u_rhs_bank.queue_count && dut.u_rhs_bank.queue_last[e]) begin
        queued_last = queued_last + 3'd1;
      end
    end
  end

  assign drain_tiles = 4'(drain_start) + 4'(draining) + 4'(port_last) + 4'(flight_last) + 4'(read_last)
                     + 4'(queued_last) + 4'(skid_last) + 4'(out_last) + 4'(finishing);
  assign tiles       = 4'(loading) + 4'(loaded[0]) + 4'(loaded[1]) + 4'(solving) + 4'(solved[0]) + 4'(solved[1])
                     + drain_tiles;

  // HELPER INVARIANTS
  // The slot pointers differ by the parity of the tiles between them, and
  // every group clock is open while its drain or output work is pending.
  logic drain_pending;
  logic output_pending;

  assign drain_pending  = drain_start || draining || dut.u_rhs_bank.drain_port_read || dut.u_rhs_bank.drain_flight_read
                       || dut.u_rhs_bank.drain_read || dut.u_rhs_bank.queue_count != 3'd0;
  assign output_pending = dut.u_rhs_bank.queue_count != 3'd0 || dut.u_stream_out.out_valid || dut.u_stream_out.skid_valid
                       || dut.u_stream_out.status_valid || finishing;

  always_comb begin
    if (settled) begin
      assert (tiles == 4'(busy[0]) + 4'(busy[1]));
      assert (busy == 2'b00 || busy[dut.u_stream_in.finish_slot]);
      assert ((dut.u_stream_in.load_slot ^ dut.u_sequencer.solve_next) == ^loaded);
      assert ((dut.u_sequencer.solve_next ^ dut.u_sequencer.drain_next) == (solving ^ ^solved));
      assert ((dut.u_sequencer.drain_next ^ dut.u_stream_in.finish_slot) == drain_tiles[0]);
      assert (loaded == 2'b00 || loaded[dut.u_sequencer.solve_next]);
      assert (!solving || dut.u_sequencer.solve_slot != dut.u_sequencer.solve_next);
      assert (solved == 2'b00 || solved[dut.u_sequencer.drain_next]);
      assert (!(drain_start && draining));
      assert (dut.u_sequencer.solve_phase <= 3'd5);
      assert (4'(dut.u_rhs_bank.credit) + 4'(dut.u_rhs_bank.drain_port_read) + 4'(dut.u_rhs_bank.drain_flight_read)
              + 4'(dut.u_rhs_bank.drain_read) + 4'(dut.u_rhs_bank.queue_count) == 4'd4);
      assert (dut.u_rhs_bank.queue_tail == dut.u_rhs_bank.queue_head + dut.u_rhs_bank.queue_count[1:0]);
      assert (!drain_pending || dut.u_group_rhs.enable);
      assert (!output_pending || dut.u_group_output.enable);
    end
  end

  // COVERS
  logic       head_valid;
  logic [3:0] head_kind;
  logic       status_head;
  logic       dropped_rhs;
  logic       discard_before;
  logic       finished_before;

  assign head_valid  = dut.u_stream_in.head_valid;
  assign head_kind   = dut.u_stream_in.kind;
  assign status_head = head_valid && head_kind == STATUS_REQ;
  assign dropped_rhs = dut.u_stream_in.packet_active && dut.u_stream_in.packet_kind == RHS && !dut.u_stream_in.packet_keep;

  always_ff @(posedge clk) begin
    discard_before  <= dut.config_discard;
    finished_before <= dut.tile_finished;
  end

`ifdef TILE_SCRIPT
  // TILE SCRIPT
  // These assumptions only narrow the inputs and cut points, so whatever the
  // tile runs reach is reachable in the proof. One CONFIG (nb = 1), a factor
  // of 16 beats and a tile of 32 beats come first, then STATUS_REQ beats.
  // With STATUS_GAPS the input may pause after the tile, so a request can
  // fall on any output cycle.
  logic [6:0] beat_count = 7'd0;

  always_ff @(posedge clk) begin
    if (in_valid && in_ready && beat_count != 7'd127) beat_count <= beat_count + 7'd1;
  end

  always_comb begin
    assume (!scan_en);
    assume (in_data[155:0] == 156'd0);
    if (started) assume (rst_n && out_ready);
`ifdef STATUS_GAPS
    if (started && beat_count <= 7'd48) assume (in_valid);
`else
    if (started) assume (in_valid);
`endif
    if (beat_count == 7'd0)       assume (in_data[159:156] == CONFIG);
    else if (beat_count <= 7'd16) assume (in_data[159:156] == FACTOR);
    else if (beat_count <= 7'd48) assume (in_data[159:156] == RHS);
    else                          assume (in_data[159:156] == STATUS_REQ);
  end

  always_comb begin
    assume (dut.u_stream_in.config_nb == 3'd1 && !dut.u_stream_in.config_uncorrectable);
    assume (dut.u_sequencer.position == 3'd7 && dut.u_sequencer.group == 3'd7);
    assume (dut.u_sequencer.pass == 3'd3 && dut.u_sequencer.block_row == 3'd0);
    assume (dut.u_sequencer.epilogue_count == 4'd15);
    assume (dut.u_sequencer.column == 3'd7 && dut.u_sequencer.count == 4'd0);
    assume (dut.u_sequencer.half && dut.u_sequencer.invert_block == 3'd0);
    assume (dut.recip_done && !dut.factor_bank_pending && !dut.recip_pending);
    assume (dut.lane_valid == '0);
    assume (!dut.u_rhs_bank.tile_corrected && !dut.u_rhs_bank.tile_uncorrectable);
    assume (!dut.u_rhs_bank.drain_corrected && !dut.u_rhs_bank.drain_uncorrectable);
  end

  always_comb begin
    if (started) begin
      cover (status_head && !dut.u_stream_in.packet_active && dut.last_taken);
      cover (status_request && finished_before);
    end
  end
`else
  always_comb begin
    if (started) begin
      cover (status_request);
      cover (status_head && dropped_rhs && dut.beat_dropped);
      cover (status_head && dropped_rhs && dut.beat_dropped && dut.u_stream_in.packet_end);
      cover (status_head && discard_before);
    end
  end
`endif

endmodule
