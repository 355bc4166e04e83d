module recip_tb;

  logic        clk = 1'b0;
  logic        rst = 1'b1;
  logic        start = 1'b0;
  logic [31:0] divisor = '0;
  logic        busy;
  logic        done;
  logic [31:0] result;
  logic        invalid;
  logic        zero_pivot;

  recip_unit dut (.*);

  always #5 clk = ~clk;

  int errors;
  int checked;
  int longest;
  int shortest = 1000;

  task automatic fail(input string message);
    errors++;
    if (errors <= 10) $display("%s", message);
  endtask

  // HANDSHAKE RULES
  // done is a single-cycle pulse, and result and the flags only move on
  // start or while busy.
  logic [31:0] last_result;
  logic        last_invalid;
  logic        last_pivot;
  logic        last_done;
  logic        last_active;

  always @(posedge clk) begin
    if (!rst) begin
      if (done && last_done) fail("done held for two cycles");
      if (!last_active && {result, invalid, zero_pivot} !== {last_result, last_invalid, last_pivot})
        fail($sformatf("result moved while idle: %h -> %h", last_result, result));
    end
    last_done   <= done;
    last_result  <= result;
    last_invalid <= invalid;
    last_pivot   <= zero_pivot;
    last_active <= start || busy;
  end

  // One division, launched after the given idle gap. The bench samples
  // 1 ns after each edge, so with no gap the start falls in the cycle of the
  // previous done.
  task automatic divide(input logic [31:0] value, input logic [31:0] want,
                        input logic want_invalid, input logic want_pivot, input int gap);
    int cycles;
    repeat (gap) begin
      @(posedge clk);
      #1;
    end
    while (busy) begin
      @(posedge clk);
      #1;
    end
    divisor = value;
    start   = 1'b1;
    @(posedge clk);
    #1;
    start   = 1'b0;
    divisor = 'x;
    cycles  = 1;
    while (!done && cycles <= 40) begin
      @(posedge clk);
      #1;
      cycles++;
    end
    checked++;
    if (cycles > longest)  longest  = cycles;
    if (cycles < shortest) shortest = cycles;
    if (!done) fail($sformatf("recip %h: no done within 40 cycles", value));
    else if (result !== want || invalid !== want_invalid || zero_pivot !== want_pivot)
      fail($sformatf("recip %h: got %h %b %b, want %h %b %b", value, result, invalid, zero_pivot,
                     want, want_invalid, want_pivot));
  endtask

  initial begin
    string       folder;
    string       name;
    string       line;
    int          file;
    logic [31:0] value;
    logic [31:0] want;
    logic        want_invalid;
    logic        want_pivot;

    if (!$value$plusargs("vectors=%s", folder)) folder = "build/units/vectors";
    if (!$value$plusargs("set=%s", name)) name = "recip";

    repeat (3) @(posedge clk);
    #1;
    rst = 1'b0;

    // RESET IN FLIGHT
    divisor = 32'h4040_0000;
    start   = 1'b1;
    @(posedge clk);
    #1;
    start   = 1'b0;
    repeat (5) @(posedge clk);
    #1;
    rst = 1'b1;
    @(posedge clk);
    #1;
    rst = 1'b0;
    if (busy || done) fail("reset left busy or done set");
    repeat (40) begin
      @(posedge clk);
      #1;
      if (done) fail("done after reset");
    end

    // VECTORS
    file = $fopen({folder, "/", name, ".hex"}, "r");
    if (file == 0) $fatal(1, "no %s.hex in %s", name, folder);
    while ($fgets(line, file) > 0) begin
      if ($sscanf(line, "%h %h %h %h", value, want, want_invalid, want_pivot) != 4) continue;
      divide(value, want, want_invalid, want_pivot, checked % 3 == 0 ? 0 : checked % 5);
    end
    $fclose(file);

    $display("latency from start to done: %0d to %0d cycles", shortest, longest);
    if (errors == 0) $display("PASS %s: %0d divisions", name, checked);
    else             $display("FAIL %s: %0d errors in %0d divisions", name, errors, checked);
    $finish;
  end

endmodule
