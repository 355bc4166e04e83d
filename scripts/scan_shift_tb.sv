// Shifts a pseudo-random pattern through all scan chains of the netlist and prints what goes in and comes out.
`timescale 1ns/1ps
module scan_shift_tb;

  logic         clk = 1'b0;
  logic [15:0]  scan_in = '0;
  wire  [15:0]  scan_out;
  wire          in_ready;
  wire          out_valid;
  wire  [159:0] out_data;
  wire          tc_done;
  wire          tc_error;

  trsm_tile dut (
    .clk       (clk),
    .rst_n     (1'b1),
    .in_valid  (1'b0),
    .in_ready  (in_ready),
    .in_data   ('0),
    .out_valid (out_valid),
    .out_ready (1'b0),
    .out_data  (out_data),
    .tc_done   (tc_done),
    .tc_error  (tc_error),
    .scan_en   (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  real         period_ns;
  int unsigned cycles;
  logic [31:0] state = 32'h1d2c_3b4a;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 5.0;
    if (!$value$plusargs("cycles=%d", cycles)) cycles = 700;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // SHIFT
  // scan_out is sampled and scan_in changed on the falling edge, half a
  // period clear of the capturing edge.
  initial begin
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      state = state ^ (state << 13);
      state = state ^ (state >> 17);
      state = state ^ (state << 5);
      $display("SHIFT %0d %b %b", cycle, scan_in, scan_out);
      scan_in = state[15:0];
    end
    $display("SHIFT DONE");
    $finish;
  end

endmodule
