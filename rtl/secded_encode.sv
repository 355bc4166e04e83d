// Check bits of the (39,32) extended Hamming code for one data word.
module secded_encode (
  input  logic [31:0] data,
  output logic [6:0]  check
);

  // Data bit i takes the (i+1)-th smallest 6-bit value with two or more bits
  // set, after "Novel Error Correcting Strategy for Low Power Fault-Tolerant
  // Bus", sections 2 and 2.1.
  function automatic logic [5:0] column(input int index);
    int found;
    found = -1;
    for (int value = 3; value < 64; value++) begin
      if ($countones(value) >= 2) begin
        found++;
        if (found == index) return 6'(value);
      end
    end
    return 6'd0;
  endfunction

  // COVERAGE MASKS
  // The overall parity c6 is folded into one tree over the data bits whose
  // column has even weight, which equals all data bits XOR c0 to c5. The
  // masks are constants so that simulation does not rebuild them each time.
  function automatic logic [6:0][31:0] coverage_table();
    logic [6:0][31:0] masks;
    for (int j = 0; j < 7; j++) begin
      for (int i = 0; i < 32; i++) begin
        if (j < 6) masks[j][i] = column(i)[j];
        else       masks[j][i] = ~^column(i);
      end
    end
    return masks;
  endfunction

  localparam logic [6:0][31:0] COVERAGE = coverage_table();

  // CHECK BITS
  always_comb begin
    for (int j = 0; j < 7; j++) check[j] = ^(data & COVERAGE[j]);
  end

endmodule
