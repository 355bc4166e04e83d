// Class of an FP32 magnitude, with subnormals counted as zeros.
module fma_classify (
  input  logic [30:0] word,       // exponent and fraction fields
  output logic        zero,
  output logic        infinite,
  output logic        nan
);

  assign zero     = word[30:23] == 8'h00;
  assign infinite = word[30:23] == 8'hFF && word[22:0] == '0;
  assign nan      = word[30:23] == 8'hFF && word[22:0] != '0;

endmodule
