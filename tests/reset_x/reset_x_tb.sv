`timescale 1ns/1ps

module reset_x_tb;

  localparam int RESET_CYCLES = 16;
  localparam int IDLE_CYCLES = 8;
  localparam int READY_WITHIN = 6;
  localparam int TAIL_CYCLES = 40;

  // PORTS
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         in_valid = 1'b0;
  logic [159:0] in_data = '0;
  logic         out_ready = 1'b1;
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
    .scan_en   (1'b0),
    .scan_in   (16'h0000),
    .scan_out  (scan_out)
  );

  // CLOCK
  real period_ns;

  initial begin
    int period_ps;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.833;
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    forever begin
      #((period_ps - period_ps / 2) / 1000.0) clk = 1'b1;
      #((period_ps / 2) / 1000.0) clk = 1'b0;
    end
  end

  // CHECK CODE
  function automatic logic [6:0] check_bits(logic [31:0] data);
    logic [6:0] check = '0;
    int         bit_index = 0;
    for (int column = 3; column < 64 && bit_index < 32; column++) begin
      if ($countones(column) < 2) continue;
      for (int j = 0; j < 6; j++)
        if (column[j]) check[j] ^= data[bit_index];
      bit_index++;
    end
    check[6] = ^data ^ ^check[5:0];
    return check;
  endfunction

  function automatic logic [159:0] make_beat(logic [3:0] kind, logic [31:0] w0, logic [31:0] w1,
                                             logic [31:0] w2, logic [31:0] w3);
    return {kind, check_bits(w3), check_bits(w2), check_bits(w1), check_bits(w0), w3, w2, w1, w0};
  endfunction

  // CONTROL OUTPUTS
  int  check_from;
  int  cycle = 0;
  int  errors = 0;
  bit  in_reset = 1'b1;

  task automatic report(input string message);
    errors++;
    $error("cycle %0d after rst_n fell: %s", cycle, message);
  endtask

  always @(negedge clk) begin
    cycle++;
    if (cycle >= check_from && $isunknown({in_ready, out_valid, tc_done, tc_error}))
      report($sformatf("unknown control output: in_ready %b out_valid %b tc_done %b tc_error %b",
                       in_ready, out_valid, tc_done, tc_error));
    else if (in_reset && cycle >= 3 && {in_ready, out_valid, tc_done, tc_error} !== 4'b0000)
      report($sformatf("control output high in reset: in_ready %b out_valid %b tc_done %b tc_error %b",
                       in_ready, out_valid, tc_done, tc_error));
    else if (!in_reset && (out_valid !== 1'b0 || tc_done !== 1'b0))
      report("an output event after a valid CONFIG");
  end

  // SEQUENCE
  initial begin
    int waited;

    if (!$value$plusargs("check_from=%d", check_from)) check_from = 3;

    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    in_reset = 1'b0;
    repeat (IDLE_CYCLES) @(negedge clk);

    // One valid CONFIG, lower with NB = 1
    in_valid = 1'b1;
    in_data = make_beat(4'h1, 32'h0000_0002, 32'h0, 32'h0, 32'h0);
    waited = 0;
    while (in_ready !== 1'b1 && waited < READY_WITHIN + IDLE_CYCLES) begin
      @(negedge clk);
      waited++;
    end
    if (in_ready !== 1'b1) report("CONFIG not taken");
    @(negedge clk);
    in_valid = 1'b0;
    in_data = '0;

    repeat (TAIL_CYCLES) @(negedge clk);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

  initial begin
    #(2000.0 * 5.0);
    $error("watchdog");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
