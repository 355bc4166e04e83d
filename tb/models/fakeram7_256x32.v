module fakeram7_256x32 (
  output reg  [31:0]  rd_out,
  input  wire [7:0]   addr_in,
  input  wire         we_in,
  input  wire [31:0]  wd_in,
  input  wire         clk,
  input  wire         ce_in
);

  reg [31:0] rows [0:255];

  // A write also reads, so rd_out takes the row's old value.
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) rows[addr_in] <= wd_in;
      rd_out <= rows[addr_in];
    end
  end

endmodule
