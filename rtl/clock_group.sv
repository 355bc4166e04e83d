// Clock gate of one group, with its enable registered one cycle ahead.
module clock_group (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic wake,       // group needed in the next cycle
  output logic gated_clk,
  output logic ready       // the gate passed the last edge and passes the next
);

  logic enable;
  logic opened;

  // The reset copy opens the gate, so the group clocks through its own reset.
  always_ff @(posedge clk) begin
    enable <= wake || rst;
    opened <= enable;
  end

  assign ready = enable && opened;

  clock_gate u_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

endmodule
