// Unit bench of the tile counts of ctrl_status: saturation, clears, reset and
// the read (status_request), which returns both counts to zero at its edge.
module status_counts_tb;

  localparam int LIMIT = 65535;
  localparam int PAST_LIMIT = 90;

  // PORTS
  logic        clk = 1'b0;
  logic        rst = 1'b1;
  logic        handshake_rst = 1'b1;
  logic        config_apply = 1'b0;
  logic        config_discard = 1'b0;
  logic        config_uncorrectable = 1'b0;
  logic        factor_start = 1'b0;
  logic        inversion_done = 1'b0;
  logic        packet_dropped = 1'b0;
  logic        tile_start = 1'b0;
  logic        tile_slot = 1'b0;
  logic        factor_corrected = 1'b0;
  logic        drain_corrected = 1'b0;
  logic        drain_uncorrectable = 1'b0;
  logic        drain_flag_slot = 1'b0;
  logic        last_taken = 1'b0;
  logic        status_request = 1'b0;
  logic [6:0]  status_flags;
  logic [31:0] status_counts;
  logic        tc_done;
  logic        tc_error;

  /* verilator lint_off PINCONNECTEMPTY */
  ctrl_status dut (
    .clk                       (clk),
    .rst                       (rst),
    .handshake_rst             (handshake_rst),
    .config_apply              (config_apply),
    .config_discard            (config_discard),
    .config_corrected          (1'b0),
    .config_uncorrectable      (config_uncorrectable),
    .config_shape              (1'b0),
    .config_nb                 (3'd1),
    .config_inject             (1'b0),
    .config_data_mask          (32'd0),
    .config_check_mask         (7'd0),
    .config_row                (8'd0),
    .config_word               (2'd0),
    .factor_start              (factor_start),
    .inversion_done            (inversion_done),
    .beat_dropped              (1'b0),
    .packet_dropped            (packet_dropped),
    .tile_start                (tile_start),
    .tile_slot                 (tile_slot),
    .inverting                 (1'b0),
    .solve_slot                (1'b0),
    .lane_invalid              (4'd0),
    .lane_overflow             (4'd0),
    .factor_tile_corrected     (1'b0),
    .factor_tile_uncorrectable (1'b0),
    .factor_corrected          (factor_corrected),
    .factor_damaged            (1'b0),
    .factor_zero_pivot         (1'b0),
    .rhs_tile_corrected        (1'b0),
    .rhs_tile_uncorrectable    (1'b0),
    .drain_corrected           (drain_corrected),
    .drain_uncorrectable       (drain_uncorrectable),
    .drain_flag_slot           (drain_flag_slot),
    .last_taken                (last_taken),
    .status_request            (status_request),
    .configured                (),
    .factor_resident           (),
    .shape                     (),
    .nb                        (),
    .inject                    (),
    .inject_data_mask          (),
    .inject_check_mask         (),
    .inject_row                (),
    .inject_word               (),
    .status_flags              (status_flags),
    .status_state              (),
    .status_factor             (),
    .status_counts             (status_counts),
    .tc_done                   (tc_done),
    .tc_error                  (tc_error)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  always #0.5 clk = ~clk;

  // EXPECTED STATE
  int          errors;
  int          checked;
  int unsigned error_count;
  int unsigned corrected_count;
  bit          factor_holds_corrected;
  bit          next_slot;

  task automatic check(input logic condition, input string what);
    checked++;
    if (!condition) begin
      errors++;
      if (errors <= 10) $display("ERROR %s at %0t", what, $time);
    end
  endtask

  task automatic check_counts(input string what);
    check(status_counts === {16'(error_count), 16'(corrected_count)},
          $sformatf("%s: counts %08h, expected %04h%04h", what, status_counts, 16'(error_count),
                    16'(corrected_count)));
  endtask

  function automatic int unsigned step(input int unsigned count);
    return count < LIMIT ? count + 1 : count;
  endfunction

  // COMPLETIONS
  // Inputs change at the falling edge. The counts must step at the edge that
  // raises tc_done, so they are checked in the cycle before and in the tc_done cycle.
  task automatic complete(input bit error, input bit corrected, input string what);
    check_counts({what, ", cycle before"});
    @(negedge clk);
    last_taken = 1'b0;
    config_discard = 1'b0;
    config_uncorrectable = 1'b0;
    packet_dropped = 1'b0;
    if (error) error_count = step(error_count);
    if (corrected) corrected_count = step(corrected_count);
    check(tc_done === 1'b1 && tc_error === error, $sformatf("%s: tc_done %b tc_error %b", what, tc_done, tc_error));
    check_counts(what);
    @(negedge clk);
    check(tc_done === 1'b0, {what, ": tc_done high for two cycles"});
  endtask

  // The block fills its two slots in turn, starting from slot 0 after reset.
  task automatic tile(input bit corrected, input bit uncorrectable);
    tile_start = 1'b1;
    tile_slot = next_slot;
    @(negedge clk);
    tile_start = 1'b0;
    drain_corrected = corrected;
    drain_uncorrectable = uncorrectable;
    drain_flag_slot = next_slot;
    @(negedge clk);
    drain_corrected = 1'b0;
    drain_uncorrectable = 1'b0;
    last_taken = 1'b1;
    complete(uncorrectable, corrected || factor_holds_corrected,
             $sformatf("tile corrected %b uncorrectable %b", corrected, uncorrectable));
    next_slot = !next_slot;
  endtask

  task automatic discard();
    config_discard = 1'b1;
    config_uncorrectable = 1'b1;
    complete(1'b1, 1'b0, "discarded CONFIG");
  endtask

  task automatic drop();
    packet_dropped = 1'b1;
    complete(1'b1, 1'b0, "dropped RHS packet");
  endtask

  // CONFIGURATION AND FACTOR
  task automatic apply_config();
    check_counts("valid CONFIG, cycle before");
    config_apply = 1'b1;
    @(negedge clk);
    config_apply = 1'b0;
    error_count = 0;
    corrected_count = 0;
    factor_holds_corrected = 1'b0;
    check(tc_done === 1'b0, "valid CONFIG gave tc_done");
    check_counts("valid CONFIG");
  endtask

  task automatic load_factor(input bit corrected);
    factor_start = 1'b1;
    @(negedge clk);
    factor_start = 1'b0;
    factor_corrected = corrected;
    @(negedge clk);
    factor_corrected = 1'b0;
    inversion_done = 1'b1;
    @(negedge clk);
    inversion_done = 1'b0;
    factor_holds_corrected = corrected;
    check_counts("factor loaded");
  endtask

  task automatic reset_block();
    rst = 1'b1;
    handshake_rst = 1'b1;
    repeat (4) @(negedge clk);
    rst = 1'b0;
    handshake_rst = 1'b0;
    error_count = 0;
    corrected_count = 0;
    factor_holds_corrected = 1'b0;
    next_slot = 1'b0;
    @(negedge clk);
    check_counts("after reset");
  endtask

  // READS
  // A STATUS request loads the beat's words from status_counts at the edge
  // that ends the cycle in which status_request is high, and that edge
  // returns both counts to zero. So the counts must still hold the events
  // of the span in that cycle, and be zero in the cycle after it. The
  // status union (word 0) runs on from the last valid CONFIG.
  task automatic read(input string what);
    logic [6:0] flags_before;
    flags_before = status_flags;
    status_request = 1'b1;
    check_counts({what, ", cycle of the request (the value loaded)"});
    @(negedge clk);
    status_request = 1'b0;
    error_count = 0;
    corrected_count = 0;
    check_counts({what, ", cycle after the request"});
    check(status_flags === flags_before,
          $sformatf("%s: status union %02h after the read, %02h before", what, status_flags, flags_before));
    check(tc_done === 1'b0, {what, ": read gave tc_done"});
    @(negedge clk);
    check_counts({what, ", second cycle after the request"});
  endtask

  // Every round has a corrected tile and one error completion of each kind in turn.
  task automatic saturate();
    for (int round = 0; round < LIMIT + PAST_LIMIT; round++) begin
      tile(1'b1, 1'b0);
      case (round % 3)
        0: tile(1'b0, 1'b1);
        1: discard();
        default: drop();
      endcase
    end
    check(status_counts === 32'hFFFF_FFFF, "both counts held at 65,535");
  endtask

  // SEQUENCE
  initial begin
    errors = 0;
    checked = 0;
    reset_block();
    apply_config();
    load_factor(1'b0);

    // SATURATION
    saturate();

    // CLEARS
    discard();
    check(status_counts === 32'hFFFF_FFFF, "discarded CONFIG cleared a count at the limit");
    apply_config();
    load_factor(1'b0);
    tile(1'b1, 1'b0);
    discard();
    check(status_counts === 32'h0001_0001, "discarded CONFIG counted other than once");
    drop();
    tile(1'b1, 1'b1);
    check(status_counts === 32'h0003_0002, "tile with both flags");

    // CORRECTED FACTOR FLAGS
    load_factor(1'b1);
    tile(1'b0, 1'b0);
    tile(1'b0, 1'b1);
    check(status_counts === 32'h0004_0004, "tiles behind a corrected factor");

    // RESET
    reset_block();
    discard();
    check(status_counts === 32'h0001_0000, "discarded CONFIG after reset");

    // READ AT THE LIMIT
    // Both counts saturate again, a read returns both to zero at its edge,
    // and they count from zero after it.
    apply_config();
    load_factor(1'b0);
    tile(1'b1, 1'b1);
    saturate();
    read("read at the limit");
    check(status_counts === 32'h0000_0000, "read at the limit left a count");
    tile(1'b1, 1'b0);
    check(status_counts === 32'h0000_0001, "corrected tile after the read");
    discard();
    check(status_counts === 32'h0001_0001, "discarded CONFIG after the read");
    drop();
    tile(1'b0, 1'b1);
    check(status_counts === 32'h0003_0001, "error completions after the read");

    // READS BELOW THE LIMIT
    // A read with both counts above zero, a read at once behind it, a read
    // with one count at zero, and a valid CONFIG between two reads.
    read("read of 3 error completions and 1 corrected tile");
    read("read right behind a read");
    load_factor(1'b1);
    tile(1'b0, 1'b0);
    tile(1'b0, 1'b0);
    check(status_counts === 32'h0000_0002, "tiles behind a corrected factor after a read");
    read("read of corrected tiles alone");
    drop();
    check(status_counts === 32'h0001_0000, "dropped RHS packet after a read");
    read("read of one error completion alone");
    tile(1'b1, 1'b1);
    apply_config();
    drop();
    read("read behind a valid CONFIG and a dropped RHS packet");

    // RESET BETWEEN READS
    load_factor(1'b0);
    tile(1'b1, 1'b1);
    read("read ahead of a reset");
    tile(1'b1, 1'b1);
    discard();
    reset_block();
    read("first read after a reset");

    if (errors == 0) $display("PASS status_counts: %0d checks", checked);
    else             $display("FAIL status_counts: %0d of %0d checks", errors, checked);
    $finish;
  end

endmodule
