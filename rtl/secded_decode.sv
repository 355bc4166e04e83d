// Single-error correction and double-error detection for one stored word.
module secded_decode (
  input  logic [31:0] data,
  input  logic [6:0]  check,
  output logic [31:0] corrected,
  output logic        single_error,
  output logic        double_error
);

  // Same column table as the encoder.
  function automatic logic [5:0] data_column(input int index);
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

  function automatic logic [31:0][5:0] column_table();
    logic [31:0][5:0] columns;
    for (int i = 0; i < 32; i++) columns[i] = data_column(i);
    return columns;
  endfunction

  localparam logic [31:0][5:0] COLUMNS = column_table();

  // SYNDROME AND PARITY
  /* verilator lint_off UNUSEDSIGNAL */
  logic [6:0] expected;   // c6 unused because the parity tree covers all 39 bits
  /* verilator lint_on UNUSEDSIGNAL */
  logic [5:0] syndrome;
  logic       parity;

  secded_encode recompute (
    .data  (data),
    .check (expected)
  );

  assign syndrome = check[5:0] ^ expected[5:0];
  assign parity   = ^{data, check};

  // BIT FLIP
  logic [31:0] flip;

  always_comb begin
    for (int i = 0; i < 32; i++) flip[i] = parity && (syndrome == COLUMNS[i]);
  end

  assign corrected = data ^ flip;

  // OUTCOME
  // The 32 data columns take every value from 3 to 38 that is not a power of
  // two, so a syndrome above 38 points at no bit.
  logic beyond;

  assign beyond       = syndrome > 6'd38;
  assign single_error = parity && !beyond;
  assign double_error = parity ? beyond : |syndrome;

endmodule
