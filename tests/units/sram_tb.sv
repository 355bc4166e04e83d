module sram_tb;

  logic         clk = 1'b0;
  logic         enable = 1'b0;
  logic         write = 1'b0;
  logic [7:0]   address = '0;
  logic [127:0] wide_write = '0;
  logic [31:0]  narrow_write = '0;
  logic [127:0] wide_read;
  logic [31:0]  narrow_read;

  sram_256x128 wide (
    .clk        (clk),
    .enable     (enable),
    .write      (write),
    .address    (address),
    .write_data (wide_write),
    .read_data  (wide_read)
  );

  sram_256x32 narrow (
    .clk        (clk),
    .enable     (enable),
    .write      (write),
    .address    (address),
    .write_data (narrow_write),
    .read_data  (narrow_read)
  );

  always #5 clk = ~clk;

  int errors;
  int checked;

  function automatic logic [127:0] pattern(input logic [7:0] row, input int pass);
    return {4{32'h9E37_79B9 * (32'(row) + 1) ^ 32'(pass * 32'h0101_0101)}} ^ {120'd0, row};
  endfunction

  task automatic cycle(input logic do_enable, input logic do_write, input logic [7:0] row,
                       input logic [127:0] value);
    enable       = do_enable;
    write        = do_write;
    address      = row;
    wide_write   = value;
    narrow_write = value[31:0];
    @(posedge clk);
    #1;
  endtask

  task automatic expect_read(input logic [127:0] want, input string what);
    checked++;
    if (wide_read !== want || narrow_read !== want[31:0]) begin
      errors++;
      if (errors <= 10) $display("%s: got %h %h, want %h", what, wide_read, narrow_read, want);
    end
  endtask

  initial begin
    @(posedge clk);
    #1;

    // WRITE AND READ BACK
    for (int row = 0; row < 256; row++) cycle(1'b1, 1'b1, 8'(row), pattern(8'(row), 0));
    for (int row = 0; row < 256; row++) begin
      cycle(1'b1, 1'b0, 8'(row), 'x);
      expect_read(pattern(8'(row), 0), $sformatf("read row %0d", row));
    end

    // OVERWRITE CLEARS BITS
    // A write returns the row's old contents on the read port.
    for (int row = 0; row < 256; row += 17) begin
      cycle(1'b1, 1'b1, 8'(row), ~pattern(8'(row), 0));
      expect_read(pattern(8'(row), 0), $sformatf("old value on write to row %0d", row));
      cycle(1'b1, 1'b0, 8'(row), 'x);
      expect_read(~pattern(8'(row), 0), $sformatf("overwritten row %0d", row));
    end

    // HOLD WHILE DISABLED
    cycle(1'b1, 1'b0, 8'd5, 'x);
    for (int step = 0; step < 8; step++) begin
      cycle(1'b0, step[0], 8'(step * 31), pattern(8'(step), 3));
      expect_read(pattern(8'd5, 0), "hold while disabled");
    end
    cycle(1'b1, 1'b0, 8'd0, 'x);
    expect_read(~pattern(8'd0, 0), "row 0 after disabled writes");
    cycle(1'b1, 1'b0, 8'd31, 'x);
    expect_read(pattern(8'd31, 0), "row 31 after disabled writes");

    if (errors == 0) $display("PASS sram: %0d checks", checked);
    else             $display("FAIL sram: %0d of %0d checks", errors, checked);
    $finish;
  end

endmodule
