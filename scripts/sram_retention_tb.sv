// Loads a factor into the netlist, shifts every scan chain and reads the eight SRAM arrays back.
`timescale 1ns/1ps
module sram_retention_tb;

  localparam int CHAINS = 16;
  localparam int MACROS = 8;
  localparam int ROWS = 256;
  localparam int MAX_LENGTH = 2048;
  localparam int MAX_BEATS = 1024;
  localparam int RESET_CYCLES = 20;
  localparam int RESET_RELEASE_CYCLES = 20;
  localparam int SETTLE_CYCLES = 64;
  localparam int FUNCTIONAL_CYCLES = 200;
  localparam int LOAD_TIMEOUT = 40000;

  // PORTS
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         in_valid = 1'b0;
  logic [159:0] in_data = '0;
  logic         out_ready = 1'b1;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  wire          in_ready;
  wire          out_valid;
  wire  [159:0] out_data;
  wire          tc_done;
  wire          tc_error;
  wire  [15:0]  scan_out;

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
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // OPTIONS
  string       mode;
  string       beats_file;
  int          beat_count;
  real         func_period_ns;
  real         shift_period_ns;
  int          chain_length [CHAINS];
  logic [15:0] inverting;
  int          longest;

  // CLOCK
  // A new period takes effect from the edge after the one already scheduled.
  real half_ns;

  initial begin
    if (!$value$plusargs("func_period_ns=%f", func_period_ns)) func_period_ns = 0.833;
    if (!$value$plusargs("shift_period_ns=%f", shift_period_ns)) shift_period_ns = 5.0;
    half_ns = func_period_ns / 2.0;
    forever #(half_ns) clk = ~clk;
  end

  // SRAM ARRAYS
  function automatic string macro_name(int macro);
    case (macro)
      0: return "u_factor_bank.u_pair[0].u_data.ram";
      1: return "u_factor_bank.u_pair[0].u_check.ram";
      2: return "u_factor_bank.u_pair[1].u_data.ram";
      3: return "u_factor_bank.u_pair[1].u_check.ram";
      4: return "u_rhs_bank.u_slot[0].u_data.ram";
      5: return "u_rhs_bank.u_slot[0].u_check.ram";
      6: return "u_rhs_bank.u_slot[1].u_data.ram";
      default: return "u_rhs_bank.u_slot[1].u_check.ram";
    endcase
  endfunction

  function automatic int macro_width(int macro);
    return macro % 2 == 0 ? 128 : 32;
  endfunction

  function automatic logic [127:0] read_row(int macro, int row);
    case (macro)
      0: return dut.\u_factor_bank.u_pair[0].u_data.ram .rows[row];
      1: return {96'd0, dut.\u_factor_bank.u_pair[0].u_check.ram .rows[row]};
      2: return dut.\u_factor_bank.u_pair[1].u_data.ram .rows[row];
      3: return {96'd0, dut.\u_factor_bank.u_pair[1].u_check.ram .rows[row]};
      4: return dut.\u_rhs_bank.u_slot[0].u_data.ram .rows[row];
      5: return {96'd0, dut.\u_rhs_bank.u_slot[0].u_check.ram .rows[row]};
      6: return dut.\u_rhs_bank.u_slot[1].u_data.ram .rows[row];
      default: return {96'd0, dut.\u_rhs_bank.u_slot[1].u_check.ram .rows[row]};
    endcase
  endfunction

  task automatic write_row(int macro, int row, logic [127:0] value);
    case (macro)
      0: dut.\u_factor_bank.u_pair[0].u_data.ram .rows[row] = value;
      1: dut.\u_factor_bank.u_pair[0].u_check.ram .rows[row] = value[31:0];
      2: dut.\u_factor_bank.u_pair[1].u_data.ram .rows[row] = value;
      3: dut.\u_factor_bank.u_pair[1].u_check.ram .rows[row] = value[31:0];
      4: dut.\u_rhs_bank.u_slot[0].u_data.ram .rows[row] = value;
      5: dut.\u_rhs_bank.u_slot[0].u_check.ram .rows[row] = value[31:0];
      6: dut.\u_rhs_bank.u_slot[1].u_data.ram .rows[row] = value;
      default: dut.\u_rhs_bank.u_slot[1].u_check.ram .rows[row] = value[31:0];
    endcase
  endtask

  // SRAM CLOCK PINS
  localparam int PHASE_NONE = 0;
  localparam int PHASE_SHIFT = 1;
  localparam int PHASE_FUNCTIONAL = 2;

  wire [MACROS-1:0] sram_clk = {
    dut.\u_rhs_bank.u_slot[1].u_check.ram .clk,
    dut.\u_rhs_bank.u_slot[1].u_data.ram .clk,
    dut.\u_rhs_bank.u_slot[0].u_check.ram .clk,
    dut.\u_rhs_bank.u_slot[0].u_data.ram .clk,
    dut.\u_factor_bank.u_pair[1].u_check.ram .clk,
    dut.\u_factor_bank.u_pair[1].u_data.ram .clk,
    dut.\u_factor_bank.u_pair[0].u_check.ram .clk,
    dut.\u_factor_bank.u_pair[0].u_data.ram .clk
  };

  int phase = PHASE_NONE;
  int shift_edges [MACROS];
  int functional_edges [MACROS];
  int unknown_clock [MACROS];

  for (genvar m = 0; m < MACROS; m++) begin : watch
    always @(posedge sram_clk[m]) begin
      if (phase == PHASE_SHIFT) shift_edges[m]++;
      if (phase == PHASE_FUNCTIONAL) functional_edges[m]++;
    end
    always @(sram_clk[m])
      if (phase != PHASE_NONE && $isunknown(sram_clk[m])) unknown_clock[m]++;
  end

  // RANDOM NUMBERS
  int unsigned random_state = 32'h5a17_c3e9;

  function automatic int unsigned random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  // SAVED STATE
  logic [127:0] preload [MACROS][ROWS];
  logic [127:0] recorded [MACROS][ROWS];
  logic         reset_bits [CHAINS][MAX_LENGTH];
  logic [159:0] beats [MAX_BEATS];

  task automatic cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic reset_block();
    @(negedge clk);
    rst_n = 1'b0;
    cycles(RESET_CYCLES);
    rst_n = 1'b1;
    cycles(RESET_RELEASE_CYCLES);
  endtask

  // Shifts the reset state out, or the final state in check mode, and
  // prints what scan_out showed before each edge.
  task automatic read_chains(string label, bit keep);
    string line [CHAINS];
    @(negedge clk);
    scan_en = 1'b1;
    half_ns = shift_period_ns / 2.0;
    scan_in = '0;
    for (int c = 0; c < CHAINS; c++) line[c] = "";
    for (int k = 0; k < longest; k++) begin
      if (k > 0) @(negedge clk);
      for (int c = 0; c < CHAINS; c++) begin
        if (keep) reset_bits[c][k] = scan_out[c];
        line[c] = {line[c], $sformatf("%b", scan_out[c])};
      end
    end
    @(negedge clk);
    scan_en = 1'b0;
    half_ns = func_period_ns / 2.0;
    for (int c = 0; c < CHAINS; c++) $display("%s %0d %s", label, c, line[c]);
  endtask

  // The pattern that leaves flop j of chain c (j = 0 next to scan_in) at
  // its reset value is the bit it showed at scan_out after length - 1 - j
  // edges, inverted when the chain inverts. A flop without a reset value
  // may hold anything after a reset, so it gets a random bit.
  function automatic logic [15:0] reset_pattern(int t);
    logic [15:0] value = random_word();
    for (int c = 0; c < CHAINS; c++) begin
      int flop = longest - 1 - t;
      if (flop < chain_length[c]) begin
        logic bit_out = reset_bits[c][chain_length[c] - 1 - flop];
        if (!$isunknown(bit_out)) value[c] = bit_out ^ inverting[c];
      end
    end
    return value;
  endfunction

  task automatic count_arrays(output int unknown_rows [MACROS], output int changed_rows [MACROS],
                              input bit against_preload);
    for (int m = 0; m < MACROS; m++) begin
      unknown_rows[m] = 0;
      changed_rows[m] = 0;
      for (int r = 0; r < ROWS; r++) begin
        logic [127:0] value = read_row(m, r);
        if ($isunknown(value)) unknown_rows[m]++;
        if (value !== (against_preload ? preload[m][r] : recorded[m][r])) changed_rows[m]++;
      end
    end
  endtask

  initial begin
    int unknown_loaded [MACROS];
    int loaded_rows [MACROS];
    int unknown_after [MACROS];
    int changed_after [MACROS];
    int wait_cycles;
    int sent;
    int shift_cycle;
    bit taken;

    if (!$value$plusargs("mode=%s", mode)) mode = "restore";
    if ($value$plusargs("seed=%d", random_state) && random_state == 0) random_state = 1;
    if (!$value$plusargs("beats=%s", beats_file) || !$value$plusargs("beat_count=%d", beat_count)) begin
      $display("BENCH ERROR no beats file given");
      $finish;
    end
    if (!$value$plusargs("inverting=%h", inverting)) inverting = '0;
    longest = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", c), chain_length[c])) chain_length[c] = 0;
      if (chain_length[c] > longest) longest = chain_length[c];
    end
    if (longest == 0 || longest > MAX_LENGTH || beat_count > MAX_BEATS) begin
      $display("BENCH ERROR chain lengths or beat count out of range");
      $finish;
    end
    $readmemh(beats_file, beats, 0, beat_count - 1);

    // PRELOAD
    // The arrays start from a known pattern, so that rows which the design
    // never writes can be compared too.
    for (int m = 0; m < MACROS; m++)
      for (int r = 0; r < ROWS; r++) begin
        preload[m][r] = {random_word(), random_word(), random_word(), random_word()};
        if (macro_width(m) == 32) preload[m][r][127:32] = '0;
        write_row(m, r, preload[m][r]);
      end

    // RESET STATE
    reset_block();
    $display("RESET in_ready %b out_valid %b", in_ready, out_valid);
    read_chains("RESET", 1'b1);
    reset_block();

    // LOAD
    // in_ready comes from a register, so its value at the falling edge
    // tells whether the beat on offer is taken at the next rising edge.
    sent = 0;
    wait_cycles = 0;
    @(negedge clk);
    while (sent < beat_count && wait_cycles < LOAD_TIMEOUT) begin
      in_valid = 1'b1;
      in_data = beats[sent];
      taken = in_ready === 1'b1;
      @(negedge clk);
      wait_cycles++;
      if (taken) sent++;
    end
    in_valid = 1'b0;
    in_data = '0;
    while (out_valid !== 1'b1 && wait_cycles < LOAD_TIMEOUT) begin
      @(negedge clk);
      wait_cycles++;
    end
    if (out_valid !== 1'b1) begin
      $display("LOAD TIMEOUT %0d of %0d beats sent, no status beat after %0d cycles", sent, beat_count, wait_cycles);
      $display("BENCH DONE");
      $finish;
    end
    $display("LOAD %0d beats sent, status beat %040h after %0d cycles", sent, out_data, wait_cycles);
    cycles(SETTLE_CYCLES);
    count_arrays(unknown_loaded, loaded_rows, 1'b1);
    for (int m = 0; m < MACROS; m++)
      for (int r = 0; r < ROWS; r++) recorded[m][r] = read_row(m, r);

    // RANDOM SHIFT
    phase = PHASE_SHIFT;
    shift_cycle = 0;
    scan_en = 1'b1;
    half_ns = shift_period_ns / 2.0;
    for (int t = 0; t < longest; t++) begin
      if (t > 0) @(negedge clk);
      scan_in = random_word();
      $display("SHIFT %0d %b %b", shift_cycle++, scan_in, scan_out);
    end

    // RESET PATTERN
    if (mode == "restore")
      for (int t = 0; t < longest; t++) begin
        @(negedge clk);
        scan_in = reset_pattern(t);
        $display("SHIFT %0d %b %b", shift_cycle++, scan_in, scan_out);
      end

    // FUNCTIONAL CYCLES
    @(negedge clk);
    $display("SHIFT %0d %b %b", shift_cycle, scan_in, scan_out);
    scan_en = 1'b0;
    scan_in = '0;
    half_ns = func_period_ns / 2.0;
    phase = PHASE_FUNCTIONAL;
    cycles(FUNCTIONAL_CYCLES);
    phase = PHASE_NONE;
    $display("AFTER %0d functional cycles with in_valid low, in_ready %b out_valid %b tc_done %b",
             FUNCTIONAL_CYCLES, in_ready, out_valid, tc_done);

    // READ BACK
    count_arrays(unknown_after, changed_after, 1'b0);
    for (int m = 0; m < MACROS; m++) begin
      $display("ARRAY %0d %s width %0d unknown_loaded %0d loaded %0d unknown_after %0d changed %0d",
               m, macro_name(m), macro_width(m), unknown_loaded[m], loaded_rows[m], unknown_after[m],
               changed_after[m]);
      $display("CLOCK %0d %s shift %0d functional %0d unknown %0d",
               m, macro_name(m), shift_edges[m], functional_edges[m], unknown_clock[m]);
    end

    // STATE AFTER THE FUNCTIONAL CYCLES
    if (mode == "restore") read_chains("STATE", 1'b0);
    $display("BENCH DONE");
    $finish;
  end

endmodule
