module cells_tb;

  logic clk = 1'b0;
  logic enable = 1'b0;
  logic test_enable = 1'b0;
  logic gated_clk;
  logic d = 1'b0;
  logic q;

  clock_gate gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  sync_cell sync (
    .clk (clk),
    .d   (d),
    .q   (q)
  );

  always #5 clk = ~clk;

  int errors;
  int checked;

  task automatic check(input logic condition, input string what);
    checked++;
    if (!condition) begin
      errors++;
      if (errors <= 10) $display("%s at %0t", what, $time);
    end
  endtask

  // GATED DOMAIN
  // A counter on clk feeds a register on the gated clock, which must take
  // the value from before the edge.
  logic [7:0] count = '0;
  logic [7:0] captured = '0;
  int         gated_edges;

  always @(posedge clk)       count <= count + 1;
  always @(posedge gated_clk) captured <= count;
  always @(posedge gated_clk) gated_edges++;

  // No gated edge outside a clock edge, and no fall while clk is high.
  always @(gated_clk) begin
    if (gated_clk) check(clk === 1'b1, "gated rise without clk");
    else           check(clk === 1'b0 || $time == 0, "gated clock cut short");
  end

  initial begin
    int edges_before;

    // ENABLE
    @(negedge clk);
    enable = 1'b1;
    @(posedge clk);
    #1;
    check(captured == count - 1, "gated register missed the value from before the edge");
    repeat (3) @(posedge clk);
    #1;
    check(captured == count - 1, "gated register out of step");

    // DISABLE, ALSO WHILE CLK IS HIGH
    edges_before = gated_edges;
    #2;
    enable = 1'b0;
    repeat (4) @(posedge clk);
    #1;
    check(gated_edges == edges_before, "gated clock ran after enable fell");
    edges_before = gated_edges;
    #2;
    enable = 1'b1;
    #1;
    check(gated_clk === 1'b0, "enable raised during the high phase opened the clock");
    enable = 1'b0;
    repeat (3) @(posedge clk);
    #1;
    check(gated_edges == edges_before, "gated clock ran while disabled");

    // TEST ENABLE
    test_enable = 1'b1;
    repeat (3) @(posedge clk);
    #1;
    check(gated_edges == edges_before + 3, "test enable did not open the gate");
    test_enable = 1'b0;

    // SYNCHRONISER
    @(negedge clk);
    d = 1'b1;
    @(posedge clk);
    #1;
    check(q == 1'b0, "synchroniser passed d after one edge");
    @(posedge clk);
    #1;
    check(q == 1'b1, "synchroniser held d after two edges");
    d = 1'b0;
    repeat (2) @(posedge clk);
    #1;
    check(q == 1'b0, "synchroniser did not clear");

    if (errors == 0) $display("PASS cells: %0d checks", checked);
    else             $display("FAIL cells: %0d of %0d checks", errors, checked);
    $finish;
  end

endmodule
