// Two right-hand-side slots with lane operands, result write-back and the drain.
module rhs_bank #(
  parameter int LANES = 4
) (
  input  logic                   clk,              // free, for the SRAM gates
  input  logic                   bank_clk,
  input  logic                   rst,
  input  logic                   scan_en,
  input  logic [2:0]             nb,

  input  logic                   load_write,
  input  logic                   load_slot,
  input  logic [7:0]             load_row,
  input  logic [155:0]           load_data,

  input  logic                   solving,
  input  logic                   solve_slot,
  input  logic                   read,
  input  logic [7:0]             read_address,
  input  logic                   read_merge,
  input  logic                   read_high,
  input  logic [2:0]             read_row,
  input  logic                   reciprocal_load,
  input  logic [31:0]            reciprocal_word,
  output logic [LANES-1:0][31:0] operand,
  output logic                   tile_corrected,
  output logic                   tile_uncorrectable,

  input  logic                   lane_valid,
  input  logic [LANES-1:0][31:0] lane_word,
  input  logic [7:0]             write_address,
  input  logic                   write_high,
  input  logic [2:0]             write_row,
  input  logic                   inject,
  input  logic [31:0]            inject_data_mask,
  input  logic [6:0]             inject_check_mask,
  input  logic [7:0]             inject_row,
  input  logic [1:0]             inject_word,

  input  logic                   drain_start,
  input  logic                   drain_slot_start,
  output logic                   drain_busy,
  output logic                   result_valid,
  output logic [127:0]           result_data,
  output logic                   result_last,
  input  logic                   result_ready,
  output logic                   drain_corrected,
  output logic                   drain_uncorrectable,
  output logic                   drain_flag_slot,

  output logic                   solve_pending,
  output logic                   drain_pending
);

  localparam logic [1:0] OPERAND = 2'd1;
  localparam logic [1:0] MERGE   = 2'd2;
  localparam int QUEUE = 4;

  // RESULT WORDS
  // Word w of a written row holds lane w, or with two lanes lane l sits in
  // word 2l + high and the other two words come back from the merge register.
  logic [3:0]   result_word;
  logic [127:0] merged_data;
  logic [27:0]  merged_check;
  logic [127:0] write_data;
  logic [27:0]  write_check;
  logic [38:0]  merge_entry [8][2];

  always_comb begin
    result_word  = 4'b1111;
    merged_data  = '0;
    merged_check = '0;
    if (LANES == 4) begin
      for (int w = 0; w < 4; w++) merged_data[32*w +: 32] = lane_word[w % LANES];
    end else begin
      result_word = write_high ? 4'b1010 : 4'b0101;
      for (int l = 0; l < 2; l++) begin
        merged_data[64*l + 32*(write_high ? 1 : 0) +: 32]  = lane_word[l % LANES];
        merged_data[64*l + 32*(write_high ? 0 : 1) +: 32]  = merge_entry[write_row][l][31:0];
        merged_check[14*l + 7*(write_high ? 0 : 1) +: 7]   = merge_entry[write_row][l][38:32];
      end
    end
  end

  for (genvar w = 0; w < 4; w++) begin : u_result
    logic [6:0] check;
    logic       hit;

    secded_encode u_encode (
      .data  (merged_data[32*w +: 32]),
      .check (check)
    );

    assign hit = inject && result_word[w] && write_address == inject_row && inject_word == 2'(w);

    assign write_data[32*w +: 32] = merged_data[32*w +: 32] ^ (hit ? inject_data_mask : 32'd0);
    assign write_check[7*w +: 7]  = result_word[w] ? check ^ (hit ? inject_check_mask : 7'd0)
                                                   : merged_check[7*w +: 7];
  end

  // DRAIN CONTROL
  logic       drain_active;
  logic       drain_slot;
  logic [7:0] drain_row;
  logic [2:0] credit;
  logic       drain_issue;
  logic       drain_end;
  logic       pop;

  assign pop         = result_valid && result_ready;
  assign drain_issue = drain_active && (credit != 3'd0 || pop);
  assign drain_end   = drain_row == {nb - 3'd1, 5'b11111};
  assign drain_busy  = drain_active;

  always_ff @(posedge bank_clk) begin
    if (rst) begin
      drain_active <= 1'b0;
      drain_slot   <= 1'b0;
      drain_row    <= 8'd0;
    end else if (drain_start) begin
      drain_active <= 1'b1;
      drain_slot   <= drain_slot_start;
      drain_row    <= 8'd0;
    end else if (drain_issue) begin
      drain_active <= !drain_end;
      drain_row    <= drain_row + 8'd1;
    end
  end

  // A read is issued only against a free queue entry, counting the reads
  // still on their way.
  always_ff @(posedge bank_clk) begin
    if (rst)                     credit <= 3'(QUEUE);
    else if (drain_issue != pop) credit <= drain_issue ? credit - 3'd1 : credit + 3'd1;
  end

  // SLOTS
  logic [127:0] macro_data [2];
  logic [31:0]  macro_check [2];
  logic         solve_request;

  logic [1:0]   port_busy;

  assign solve_request = solving && read;

  for (genvar s = 0; s < 2; s++) begin : u_slot
    logic         load_here;
    logic         result_here;
    logic         read_here;
    logic         drain_here;
    logic         port_enable;
    logic         port_write;
    logic [7:0]   port_address;
    logic [127:0] port_data;
    logic [27:0]  port_check;

    assign load_here    = load_write && load_slot == 1'(s);
    assign result_here  = solving && solve_slot == 1'(s) && lane_valid;
    assign read_here    = solve_request && solve_slot == 1'(s);
    assign drain_here   = drain_issue && drain_slot == 1'(s);
    assign port_busy[s] = port_enable || port_write;

    always_ff @(posedge bank_clk) begin
      if (rst) begin
        port_enable <= 1'b0;
        port_write  <= 1'b0;
      end else begin
        port_enable <= load_here || result_here || read_here || drain_here;
        port_write  <= load_here || result_here;
      end
    end

    always_ff @(posedge bank_clk) begin
      if (load_here)        port_address <= load_row;
      else if (result_here) port_address <= write_address;
      else if (read_here)   port_address <= read_address;
      else if (drain_here)  port_address <= drain_row;
    end

    always_ff @(posedge bank_clk) begin
      if (load_here) begin
        port_data  <= load_data[127:0];
        port_check <= load_data[155:128];
      end else if (result_here) begin
        port_data  <= write_data;
        port_check <= write_check;
      end
    end

    // The macro takes an edge only where it samples an asserted enable, and
    // none in shift.
    logic sram_enable;
    logic data_clk;
    logic check_clk;

    assign sram_enable = port_enable && !scan_en;

    clock_gate u_data_gate (
      .clk         (clk),
      .enable      (sram_enable),
      .test_enable (1'b0),
      .gated_clk   (data_clk)
    );

    clock_gate u_check_gate (
      .clk         (clk),
      .enable      (sram_enable),
      .test_enable (1'b0),
      .gated_clk   (check_clk)
    );

    sram_256x128 u_data (
      .clk        (data_clk),
      .enable     (port_enable),
      .write      (port_write),
      .address    (port_address),
      .write_data (port_data),
      .read_data  (macro_data[s])
    );

    sram_256x32 u_check (
      .clk        (check_clk),
      .enable     (port_enable),
      .write      (port_write),
      .address    (port_address),
      .write_data ({4'd0, port_check}),
      .read_data  (macro_check[s])
    );
  end

  // READ TAGS
  // Solve and drain reads each keep their own tag and raw register, so the
  // slot is chosen at the capture and the decode starts from a register.
  logic [1:0] solve_port_kind;
  logic       solve_port_high;
  logic [2:0] solve_port_row;
  logic [1:0] solve_flight_kind;
  logic       solve_flight_high;
  // The merge row is used with two lanes only.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [2:0] solve_flight_row;
  /* verilator lint_on UNUSEDSIGNAL */
  logic       solve_flight_slot;
  logic       drain_port_read;
  logic       drain_port_last;
  logic       drain_port_slot;
  logic       drain_flight_read;
  logic       drain_flight_last;
  logic       drain_flight_slot;

  always_ff @(posedge bank_clk) begin
    if (rst) begin
      solve_port_kind   <= 2'd0;
      solve_flight_kind <= 2'd0;
      drain_port_read   <= 1'b0;
      drain_flight_read <= 1'b0;
    end else begin
      solve_port_kind   <= solve_request ? (read_merge ? MERGE : OPERAND) : 2'd0;
      solve_flight_kind <= solve_port_kind;
      drain_port_read   <= drain_issue;
      drain_flight_read <= drain_port_read;
    end
  end

  always_ff @(posedge bank_clk) begin
    if (solve_request) begin
      solve_port_high <= read_high;
      solve_port_row  <= read_row;
    end
  end

  always_ff @(posedge bank_clk) begin
    if (solve_port_kind != 2'd0) begin
      solve_flight_high <= solve_port_high;
      solve_flight_row  <= solve_port_row;
      solve_flight_slot <= solve_slot;
    end
  end

  always_ff @(posedge bank_clk) begin
    if (drain_issue) begin
      drain_port_last <= drain_end;
      drain_port_slot <= drain_slot;
    end
  end

  always_ff @(posedge bank_clk) begin
    if (drain_port_read) begin
      drain_flight_last <= drain_port_last;
      drain_flight_slot <= drain_port_slot;
    end
  end

  // RAW CAPTURE
  logic [127:0] solve_data;
  logic [27:0]  solve_check;
  logic [1:0]   solve_kind;
  logic         solve_high;
  logic [127:0] drain_data;
  logic [27:0]  drain_check;
  logic         drain_read;
  logic         drain_read_last;
  logic         drain_read_slot;

  always_ff @(posedge bank_clk) begin
    if (rst) begin
      solve_kind <= 2'd0;
      drain_read <= 1'b0;
    end else begin
      solve_kind <= solve_flight_kind;
      drain_read <= drain_flight_read;
    end
  end

  always_ff @(posedge bank_clk) begin
    if (solve_flight_kind != 2'd0) begin
      solve_data  <= macro_data[solve_flight_slot];
      solve_check <= macro_check[solve_flight_slot][27:0];
      solve_high  <= solve_flight_high;
    end
  end

  always_ff @(posedge bank_clk) begin
    if (drain_flight_read) begin
      drain_data      <= macro_data[drain_flight_slot];
      drain_check     <= macro_check[drain_flight_slot][27:0];
      drain_read_last <= drain_flight_last;
      drain_read_slot <= drain_flight_slot;
    end
  end

  // LANE OPERANDS
  logic [LANES-1:0][31:0] operand_word;
  logic [LANES-1:0]       operand_single;
  logic [LANES-1:0]       operand_double;

  for (genvar l = 0; l < LANES; l++) begin : u_operand
    logic [1:0] word;

    assign word = LANES == 4 ? 2'(l) : {1'(l), solve_high};

    secded_decode u_decode (
      .data         (solve_data[32*word +: 32]),
      .check        (solve_check[7*word +: 7]),
      .corrected    (operand_word[l]),
      .single_error (operand_single[l]),
      .double_error (operand_double[l])
    );

    if (l == 0) begin : u_first
      always_ff @(posedge bank_clk) begin
        if (reciprocal_load) operand[l] <= reciprocal_word;
        else if (solve_kind == OPERAND) operand[l] <= operand_word[l];
      end
    end else begin : u_other
      always_ff @(posedge bank_clk) begin
        if (solve_kind == OPERAND) operand[l] <= operand_word[l];
      end
    end
  end

  always_ff @(posedge bank_clk) begin
    if (rst) begin
      tile_corrected     <= 1'b0;
      tile_uncorrectable <= 1'b0;
    end else begin
      tile_corrected     <= solve_kind == OPERAND && |operand_single;
      tile_uncorrectable <= solve_kind == OPERAND && |operand_double;
    end
  end

  // MERGE REGISTER
  // Holds the two words of each row that belong to the other half of the
  // passes, with their checks as stored.
  if (LANES == 2) begin : u_merge
    logic [2:0] solve_row;

    always_ff @(posedge bank_clk) begin
      if (solve_flight_kind != 2'd0) solve_row <= solve_flight_row;
    end

    for (genvar r = 0; r < 8; r++) begin : u_row
      for (genvar h = 0; h < 2; h++) begin : u_word
        always_ff @(posedge bank_clk) begin
          if (solve_kind == MERGE && solve_row == 3'(r)) begin
            merge_entry[r][h] <= solve_high ? {solve_check[14*h +: 7], solve_data[64*h +: 32]}
                                            : {solve_check[14*h + 7 +: 7], solve_data[64*h + 32 +: 32]};
          end
        end
      end
    end
  end else begin : u_no_merge
    for (genvar r = 0; r < 8; r++) begin : u_row
      assign merge_entry[r][0] = '0;
      assign merge_entry[r][1] = '0;
    end
  end

  // DRAIN DECODE
  logic [127:0] drain_word;
  logic [3:0]   drain_single;
  logic [3:0]   drain_double;

  for (genvar w = 0; w < 4; w++) begin : u_drain
    secded_decode u_decode (
      .data         (drain_data[32*w +: 32]),
      .check        (drain_check[7*w +: 7]),
      .corrected    (drain_word[32*w +: 32]),
      .single_error (drain_single[w]),
      .double_error (drain_double[w])
    );
  end

  always_ff @(posedge bank_clk) begin
    if (rst) begin
      drain_corrected     <= 1'b0;
      drain_uncorrectable <= 1'b0;
    end else begin
      drain_corrected     <= drain_read && |drain_single;
      drain_uncorrectable <= drain_read && |drain_double;
    end
  end

  always_ff @(posedge bank_clk) begin
    if (drain_read) drain_flag_slot <= drain_read_slot;
  end

  // RESULT QUEUE
  // Four entries cover the loop from a pop through the next read to the
  // queue, so the drain keeps one beat a cycle.
  logic [127:0] queue_data [QUEUE];
  logic         queue_last [QUEUE];
  logic [1:0]   queue_head;
  logic [1:0]   queue_tail;
  logic [2:0]   queue_count;

  always_ff @(posedge bank_clk) begin
    if (rst) begin
      queue_head  <= 2'd0;
      queue_tail  <= 2'd0;
      queue_count <= 3'd0;
    end else begin
      if (drain_read) queue_tail <= queue_tail + 2'd1;
      if (pop)        queue_head <= queue_head + 2'd1;
      if (drain_read != pop) queue_count <= drain_read ? queue_count + 3'd1 : queue_count - 3'd1;
    end
  end

  for (genvar e = 0; e < QUEUE; e++) begin : u_queue
    always_ff @(posedge bank_clk) begin
      if (drain_read && queue_tail == 2'(e)) begin
        queue_data[e] <= drain_word;
        queue_last[e] <= drain_read_last;
      end
    end
  end

  assign result_valid = queue_count != 3'd0;

  // PENDING WORK
  // Reads in flight, queued results and the flags that they raise keep the
  // bank clocked.
  assign solve_pending = |port_busy || solve_port_kind != 2'd0 || solve_flight_kind != 2'd0
                      || solve_kind != 2'd0 || tile_corrected || tile_uncorrectable;
  assign drain_pending = drain_active || drain_port_read || drain_flight_read || drain_read
                      || queue_count != 3'd0 || drain_corrected || drain_uncorrectable;
  assign result_data  = queue_data[queue_head];
  assign result_last  = queue_last[queue_head];

endmodule
