module secded_tb;

  logic [31:0] data;
  logic [6:0]  check;
  logic [31:0] received_data;
  logic [6:0]  received_check;
  logic [31:0] corrected;
  logic        single_error;
  logic        double_error;

  secded_encode encoder (
    .data  (data),
    .check (check)
  );

  secded_decode decoder (
    .data         (received_data),
    .check        (received_check),
    .corrected    (corrected),
    .single_error (single_error),
    .double_error (double_error)
  );

  int errors;
  int checked;
  int positions = 39;

  task automatic expect_decode(input logic [38:0] pattern, input logic [31:0] want,
                               input logic want_single, input logic want_double);
    {received_check, received_data} = pattern;
    #1;
    checked++;
    if (corrected !== want || single_error !== want_single || double_error !== want_double) begin
      errors++;
      if (errors <= 10)
        $display("decode %h %h: got %h %b %b, want %h %b %b", received_data, received_check,
                 corrected, single_error, double_error, want, want_single, want_double);
    end
  endtask

  initial begin
    string       folder;
    string       line;
    int          file;
    logic [31:0] word;
    logic [6:0]  want_check;
    logic [31:0] want_data;
    logic        want_single;
    logic        want_double;
    logic [38:0] code;

    if (!$value$plusargs("vectors=%s", folder)) folder = "build/units/vectors";

    // ENCODER, CLEAN WORDS AND INJECTED ERRORS
    file = $fopen({folder, "/secded_words.hex"}, "r");
    if (file == 0) $fatal(1, "no secded_words.hex in %s", folder);
    while ($fgets(line, file) > 0) begin
      if ($sscanf(line, "%h %h", word, want_check) != 2) continue;
      data = word;
      #1;
      checked++;
      if (check !== want_check) begin
        errors++;
        if (errors <= 10) $display("encode %h: got %h, want %h", word, check, want_check);
      end
      code = {want_check, word};

      expect_decode(code, word, 1'b0, 1'b0);
      for (int first = 0; first < positions; first++) begin
        expect_decode(code ^ (39'd1 << first), word, 1'b1, 1'b0);
        for (int second = first + 1; second < positions; second++)
          expect_decode(code ^ (39'd1 << first) ^ (39'd1 << second),
                        word ^ 32'((39'd1 << first) ^ (39'd1 << second)), 1'b0, 1'b1);
      end
    end
    $fclose(file);

    // ARBITRARY RECEIVED WORDS
    file = $fopen({folder, "/secded_received.hex"}, "r");
    if (file == 0) $fatal(1, "no secded_received.hex in %s", folder);
    while ($fgets(line, file) > 0) begin
      if ($sscanf(line, "%h %h %h %h %h", word, want_check, want_data, want_single, want_double) != 5)
        continue;
      expect_decode({want_check, word}, want_data, want_single, want_double);
    end
    $fclose(file);

    if (errors == 0) $display("PASS secded: %0d checks", checked);
    else             $display("FAIL secded: %0d of %0d checks", errors, checked);
    $finish;
  end

endmodule
