  // TERM FLAGS INVARIANT
  // After a first reset, and with every later reset at least eight cycles
  // long, a slot that leaves stage 8 is a term or a special case without an
  // invalid flag. The term bits of stages 5 to 8 then never change a flag.
  logic [3:0] formal_held = 4'd0;
  logic       formal_started = 1'b0;

  always_ff @(posedge clk) begin
    formal_held <= !rst ? 4'd0 : formal_held == 4'd8 ? 4'd8 : formal_held + 4'd1;
    if (formal_held == 4'd8) formal_started <= 1'b1;
  end

  always_comb begin
    if (!formal_started || (formal_held != 4'd0 && formal_held < 4'd8)) assume (rst);
    if (formal_started && !rst) assert (stage8_term || (stage8_special && !stage8_invalid));
  end
