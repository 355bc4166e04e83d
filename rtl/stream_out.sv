// Output stream of RESULT and STATUS beats behind a two-entry skid buffer.
module stream_out (
  input  logic         clk,              // free, for out_valid
  input  logic         datapath_clk,
  input  logic         rst,
  input  logic         handshake_rst,

  output logic         out_valid,
  input  logic         out_ready,
  output logic [159:0] out_data,

  input  logic         result_valid,
  input  logic [127:0] result_data,
  input  logic         result_last,
  output logic         result_ready,

  input  logic         status_request,
  input  logic [6:0]   status_flags,
  input  logic [5:0]   status_state,
  input  logic [6:0]   status_factor,
  input  logic [31:0]  status_counts,
  output logic         status_ready,
  output logic         output_idle,

  output logic         last_taken,
  output logic         tile_finished
);

  localparam logic [3:0] RESULT = 4'h8;
  localparam logic [3:0] STATUS = 4'h9;

  // STATUS BEAT
  logic         status_valid;
  logic [127:0] status_words;
  logic         take_status;

  always_ff @(posedge datapath_clk) begin
    if (rst)                 status_valid <= 1'b0;
    else if (status_request) status_valid <= 1'b1;
    else if (take_status)    status_valid <= 1'b0;
  end

  always_ff @(posedge datapath_clk) begin
    if (status_request) begin
      status_words <= {25'd0, status_factor, 26'd0, status_state, status_counts, 25'd0, status_flags};
    end
  end

  assign status_ready = !status_valid;

  // BEAT ASSEMBLY
  logic         skid_valid;
  logic         upstream_ready;
  logic         take_result;
  logic         upstream_take;
  logic [127:0] words;
  logic [27:0]  checks;
  logic [159:0] upstream_beat;

  assign upstream_ready = !skid_valid;
  // A waiting STATUS beat is always older than every queued result, because
  // it is requested only when no tile is in flight.
  assign result_ready   = upstream_ready && !status_valid;
  assign take_result    = result_valid && result_ready;
  assign take_status    = status_valid && upstream_ready;
  assign upstream_take  = take_result || take_status;
  assign words          = status_valid ? status_words : result_data;

  for (genvar w = 0; w < 4; w++) begin : u_word
    secded_encode u_encode (
      .data  (words[32*w +: 32]),
      .check (checks[7*w +: 7])
    );
  end

  assign upstream_beat = {status_valid ? STATUS : RESULT, checks, words};

  // SKID BUFFER
  logic [159:0] skid_data;
  logic         skid_last;
  logic         out_last;
  logic         load_out;

  assign load_out = !out_valid || out_ready;

  always_ff @(posedge datapath_clk) begin
    if (rst)                skid_valid <= 1'b0;
    else if (load_out)      skid_valid <= 1'b0;
    else if (upstream_take) skid_valid <= 1'b1;
  end

  always_ff @(posedge datapath_clk) begin
    if (!load_out && upstream_take) begin
      skid_data <= upstream_beat;
      skid_last <= take_result && result_last;
    end
  end

  // out_valid stays on the free clock, so it falls in the first reset cycle
  // whatever state the output group's gate is in.
  always_ff @(posedge clk) begin
    if (handshake_rst) out_valid <= 1'b0;
    else               out_valid <= skid_valid || upstream_take || (out_valid && !out_ready);
  end

  always_ff @(posedge datapath_clk) begin
    if (load_out && skid_valid) begin
      out_data <= skid_data;
      out_last <= skid_last;
    end else if (load_out && upstream_take) begin
      out_data <= upstream_beat;
      out_last <= take_result && result_last;
    end
  end

  assign output_idle = !status_valid && !skid_valid && !out_valid;

  // TILE END
  assign last_taken = out_valid && out_ready && out_last;

  always_ff @(posedge datapath_clk) begin
    if (rst) tile_finished <= 1'b0;
    else     tile_finished <= last_taken;
  end

endmodule
