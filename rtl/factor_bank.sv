// Factor memories with their read correction, broadcast words and inversion write path.
module factor_bank #(
  parameter int LANES = 4
) (
  input  logic                   clk,              // free, for the SRAM gates
  input  logic                   bank_clk,
  input  logic                   recip_clk,
  input  logic                   rst,
  input  logic                   scan_en,

  input  logic                   load_write,
  input  logic [8:0]             load_row,
  input  logic [155:0]           load_data,

  input  logic                   read,
  input  logic [8:0]             read_address,
  input  logic [1:0]             read_kind,
  input  logic [1:0]             read_word,
  input  logic [2:0]             read_index,

  input  logic                   column_write,
  input  logic [8:0]             column_address,
  input  logic                   column_clear,
  input  logic [2:0]             column_row,
  input  logic                   result_row_load,
  input  logic                   inverting,
  input  logic                   lane_valid,
  input  logic [31:0]            lane_word,

  input  logic [LANES-1:0]       broadcast_load,
  input  logic [1:0]             broadcast_word,
  input  logic                   broadcast_negate,
  input  logic                   broadcast_reciprocal,
  input  logic [2:0]             reciprocal_index,

  output logic [LANES-1:0][31:0] broadcast,
  output logic [31:0]            reciprocal_word,
  output logic                   recip_done,

  output logic                   tile_corrected,
  output logic                   tile_uncorrectable,
  output logic                   factor_corrected,
  output logic                   factor_damaged,
  output logic                   factor_invalid,
  output logic                   factor_zero_pivot,

  output logic                   bank_pending,
  output logic                   recip_pending
);

  localparam logic [1:0] SOLVE = 2'd1;
  localparam logic [1:0] TERM  = 2'd2;
  localparam logic [1:0] RECIP = 2'd3;

  // COLUMN BUFFER
  // One column of the inverted block, indexed by stored row.
  logic [31:0] column_word [8];
  logic [2:0]  result_row;
  logic [31:0] reciprocal_file [8];

  assign reciprocal_word = reciprocal_file[reciprocal_index];

  always_ff @(posedge bank_clk) begin
    if (result_row_load) result_row <= column_row;
  end

  // A new column starts as +0.0 with its reciprocal on the diagonal, and the
  // products fill in the rest of the triangle.
  for (genvar r = 0; r < 8; r++) begin : u_column
    always_ff @(posedge bank_clk) begin
      if (column_clear) begin
        column_word[r] <= column_row == 3'(r) ? reciprocal_word : 32'd0;
      end else if (inverting && lane_valid && result_row == 3'(r)) begin
        column_word[r] <= lane_word;
      end
    end
  end

  // WRITE ENCODE
  logic [127:0] column_half;
  logic [27:0]  column_checks;

  assign column_half = column_address[0]
                     ? {column_word[7], column_word[6], column_word[5], column_word[4]}
                     : {column_word[3], column_word[2], column_word[1], column_word[0]};

  for (genvar w = 0; w < 4; w++) begin : u_encode
    secded_encode u_encode (
      .data  (column_half[32*w +: 32]),
      .check (column_checks[7*w +: 7])
    );
  end

  // PORT REGISTERS
  logic [1:0]   port_enable;
  logic         port_write;
  logic [7:0]   port_address;
  logic [127:0] port_data;
  logic [27:0]  port_check;
  logic         port_pair;
  logic [1:0]   port_kind;
  logic [1:0]   port_word;
  logic [2:0]   port_index;
  logic         access;
  logic [8:0]   access_row;

  assign access     = load_write || column_write || read;
  assign access_row = load_write ? load_row : (column_write ? column_address : read_address);

  always_ff @(posedge bank_clk) begin
    if (rst) begin
      port_enable <= 2'b00;
      port_write  <= 1'b0;
      port_kind   <= 2'd0;
    end else begin
      port_enable <= {access && access_row[8], access && !access_row[8]};
      port_write  <= load_write || column_write;
      port_kind   <= (read && !load_write && !column_write) ? read_kind : 2'd0;
    end
  end

  always_ff @(posedge bank_clk) begin
    if (access) begin
      port_address <= access_row[7:0];
      port_pair    <= access_row[8];
      port_word    <= read_word;
      port_index   <= read_index;
    end
  end

  always_ff @(posedge bank_clk) begin
    if (load_write) begin
      port_data  <= load_data[127:0];
      port_check <= load_data[155:128];
    end else if (column_write) begin
      port_data  <= column_half;
      port_check <= column_checks;
    end
  end

  // MACRO PAIRS
  logic [127:0] pair_data [2];
  logic [31:0]  pair_check [2];

  // Each macro takes an edge only where it samples an asserted enable, and
  // none in shift.
  for (genvar p = 0; p < 2; p++) begin : u_pair
    logic sram_enable;
    logic data_clk;
    logic check_clk;

    assign sram_enable = port_enable[p] && !scan_en;

    clock_gate u_data_gate (
      .clk         (clk),
      .enable      (sram_enable),
      .test_enable (1'b0),
      .gated_clk   (data_clk)
    );

    clock_gate u_check_gate (
      .clk         (clk),
      .enable      (sram_enable),
      .test_enable (1'b0),
      .gated_clk   (check_clk)
    );

    sram_256x128 u_data (
      .clk        (data_clk),
      .enable     (port_enable[p]),
      .write      (port_write),
      .address    (port_address),
      .write_data (port_data),
      .read_data  (pair_data[p])
    );

    sram_256x32 u_check (
      .clk        (check_clk),
      .enable     (port_enable[p]),
      .write      (port_write),
      .address    (port_address),
      .write_data ({4'd0, port_check}),
      .read_data  (pair_check[p])
    );
  end

  // RAW CAPTURE
  logic [1:0]   flight_kind;
  logic         flight_pair;
  logic [1:0]   flight_word;
  logic [2:0]   flight_index;
  logic [1:0]   raw_kind;
  logic [1:0]   raw_word;
  logic [2:0]   raw_index;
  logic [127:0] raw_data;
  logic [27:0]  raw_check;

  always_ff @(posedge bank_clk) begin
    if (rst) begin
      flight_kind <= 2'd0;
      raw_kind    <= 2'd0;
    end else begin
      flight_kind <= port_kind;
      raw_kind    <= flight_kind;
    end
  end

  always_ff @(posedge bank_clk) begin
    if (port_kind != 2'd0) begin
      flight_pair  <= port_pair;
      flight_word  <= port_word;
      flight_index <= port_index;
    end
  end

  always_ff @(posedge bank_clk) begin
    if (flight_kind != 2'd0) begin
      raw_data  <= pair_data[flight_pair];
      raw_check <= pair_check[flight_pair][27:0];
      raw_word  <= flight_word;
      raw_index <= flight_index;
    end
  end

  // CORRECTION
  logic [31:0]  corrected [4];
  logic [3:0]   single_error;
  logic [3:0]   double_error;

  for (genvar w = 0; w < 4; w++) begin : u_decode
    secded_decode u_decode (
      .data         (raw_data[32*w +: 32]),
      .check        (raw_check[7*w +: 7]),
      .corrected    (corrected[w]),
      .single_error (single_error[w]),
      .double_error (double_error[w])
    );
  end

  logic [31:0] decoded [4];
  logic [1:0]  decoded_kind;
  logic [1:0]  decoded_word;
  logic [2:0]  decoded_index;
  logic        word_single;
  logic        word_double;

  assign word_single = single_error[raw_word];
  assign word_double = double_error[raw_word];

  always_ff @(posedge bank_clk) begin
    if (raw_kind != 2'd0) begin
      decoded       <= corrected;
      decoded_word  <= raw_word;
      decoded_index <= raw_index;
    end
  end

  always_ff @(posedge bank_clk) begin
    if (rst) begin
      decoded_kind       <= 2'd0;
      tile_corrected     <= 1'b0;
      tile_uncorrectable <= 1'b0;
      factor_corrected   <= 1'b0;
      factor_damaged     <= 1'b0;
    end else begin
      decoded_kind       <= raw_kind;
      tile_corrected     <= raw_kind == SOLVE && |single_error;
      tile_uncorrectable <= raw_kind == SOLVE && |double_error;
      factor_corrected   <= (raw_kind == TERM || raw_kind == RECIP) && word_single;
      factor_damaged     <= (raw_kind == TERM || raw_kind == RECIP) && word_double;
    end
  end

  // RECIPROCALS
  logic        recip_busy;
  logic [31:0] recip_result;
  logic        recip_invalid;
  logic        recip_zero_pivot;
  logic [2:0]  recip_index;
  logic        recip_start;

  assign recip_start = decoded_kind == RECIP;

  recip_unit u_recip (
    .clk        (recip_clk),
    .rst        (rst),
    .start      (recip_start),
    .divisor    (decoded[decoded_word]),
    .busy       (recip_busy),
    .done       (recip_done),
    .result     (recip_result),
    .invalid    (recip_invalid),
    .zero_pivot (recip_zero_pivot)
  );

  always_ff @(posedge bank_clk) begin
    if (recip_start) recip_index <= decoded_index;
  end

  always_ff @(posedge bank_clk) begin
    if (recip_done) reciprocal_file[recip_index] <= recip_result;
  end

  assign factor_invalid    = recip_done && recip_invalid;
  assign factor_zero_pivot = recip_done && recip_zero_pivot;
  assign recip_pending     = recip_busy || recip_done;

  // PENDING WORK
  // Reads in flight and the flags that they raise keep the bank clocked.
  assign bank_pending = port_enable != 2'b00 || port_write || port_kind != 2'd0 || flight_kind != 2'd0
                     || raw_kind != 2'd0 || decoded_kind != 2'd0 || tile_corrected || tile_uncorrectable
                     || factor_corrected || factor_damaged;

  // BROADCAST
  logic [31:0] broadcast_next;

  assign broadcast_next = broadcast_reciprocal ? reciprocal_word
                                               : decoded[broadcast_word] ^ {broadcast_negate, 31'd0};

  for (genvar l = 0; l < LANES; l++) begin : u_broadcast
    always_ff @(posedge bank_clk) begin
      if (broadcast_load[l]) broadcast[l] <= broadcast_next;
    end
  end

endmodule
