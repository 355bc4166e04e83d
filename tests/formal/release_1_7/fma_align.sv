// Addend alignment into the 74-bit sum window, with the sticky of the places shifted out.
module fma_align (
  input  logic [23:0] significand,  // zero for a zero addend
  input  logic [4:0]  trailing,     // trailing zeros of the significand
  input  logic [6:0]  shift,
  output logic [73:0] aligned,
  output logic        tail          // nonzero places fell below the window
);

  logic [73:0] placed;
  logic [6:0]  lowest;

  assign placed  = {significand, 50'd0};
  assign aligned = placed >> shift;

  // The lowest one sits at place 50 + trailing before the shift.
  assign lowest = 7'd50 + {2'b00, trailing};
  assign tail   = significand[23] && shift > lowest;

endmodule
