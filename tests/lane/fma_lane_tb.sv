// Cycle-by-cycle testbench of fma_lane against vectors from the Python model.
module fma_lane_tb;

  logic        clk = 1'b0;
  logic        rst = 1'b1;
  logic        issue_term = 1'b0;
  logic [31:0] issue_a = '0;
  logic        issue_b_load = 1'b0;
  logic        issue_b_from_t = 1'b0;
  logic [2:0]  issue_b_index = '0;
  logic [31:0] issue_b_data = '0;
  logic        issue_c_init = 1'b0;
  logic        issue_c_from_t = 1'b0;
  logic [2:0]  issue_c_index = '0;
  logic [31:0] issue_c_data = '0;
  logic        issue_t_capture = 1'b0;
  logic [2:0]  issue_t_index = '0;
  logic        issue_result = 1'b0;
  logic        t_load = 1'b0;
  logic [2:0]  t_load_index = '0;
  logic [31:0] t_load_data = '0;
  logic        out_valid;
  logic [31:0] out_word;
  logic        out_invalid;
  logic        out_overflow;

  fma_lane dut (.*);

  always #5 clk = ~clk;

  int passed;
  int errors;
  int cycle;
  int held_cycles;
  int held_passed;
  int held_errors;

  // The first few failures of the held rows case print even after twenty others.
  task automatic fail(input string message, input logic held = 1'b0);
    errors++;
    if (held) begin
      held_errors++;
      if (errors <= 20 || held_errors <= 5) $display("%s (held rows)", message);
    end else if (errors <= 20) begin
      $display("%s", message);
    end
  endtask

  task automatic pass(input logic held);
    passed++;
    if (held) held_passed++;
  endtask

  // OUTPUT LATENCY
  // A result slot comes out exactly nine cycles after its issue, one
  // register after the eight-cycle loop, unless a reset came between.
  logic [8:0] pending = '0;

  always @(posedge clk) pending <= rst ? 9'd0 : {pending[7:0], issue_result};

  assert property (@(posedge clk) disable iff (rst) out_valid == pending[8])
    else fail($sformatf("out_valid %b, but a result slot nine cycles before is %b", out_valid, pending[8]));

  initial begin
    string       folder;
    string       line;
    int          file;
    int          fields;
    logic [31:0] value [25];
    logic        loop_known;
    logic [31:0] loop_want;
    logic        loop_held;
    logic [8:0]  held_history;

    if (!$value$plusargs("vectors=%s", folder)) folder = "build/lane/vectors";
    file = $fopen({folder, "/lane.hex"}, "r");
    if (file == 0) $fatal(1, "no lane.hex in %s", folder);

    cycle        = 0;
    loop_known   = 1'b0;
    loop_want    = '0;
    loop_held    = 1'b0;
    held_history = '0;
    while ($fgets(line, file) > 0) begin
      fields = $sscanf(line, "%h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h",
                       value[0], value[1], value[2], value[3], value[4], value[5], value[6],
                       value[7], value[8], value[9], value[10], value[11], value[12], value[13],
                       value[14], value[15], value[16], value[17], value[18], value[19],
                       value[20], value[21], value[22], value[23], value[24]);
      if (fields == 25) begin
        // LOOP LATENCY
        // The addend that the last edge took from the loop must be the value
        // of the slot issued eight cycles before it.
        if (loop_known) begin
          assert (dut.stage1_c === loop_want) pass(loop_held);
          else fail($sformatf("cycle %0d: loop addend %h, want %h (slot %0d)",
                              cycle - 1, dut.stage1_c, loop_want, cycle - 9), loop_held);
        end

        // OUTPUTS OF THIS CYCLE
        if (value[17][0]) begin
          if (out_valid !== value[18][0] || out_invalid !== value[20][0] || out_overflow !== value[21][0])
            fail($sformatf("cycle %0d: valid %b invalid %b overflow %b, want %b %b %b", cycle,
                           out_valid, out_invalid, out_overflow, value[18][0], value[20][0], value[21][0]),
                 held_history[8]);
          else if (value[18][0] && out_word !== value[19])
            fail($sformatf("cycle %0d: word %h, want %h (slot %0d)", cycle, out_word, value[19], cycle - 9),
                 held_history[8]);
          else if (value[18][0] || value[20][0] || value[21][0])
            pass(held_history[8]);
        end

        // INPUTS OF THIS CYCLE
        rst             = value[0][0];
        issue_term      = value[1][0];
        issue_a         = value[2];
        issue_b_load    = value[3][0];
        issue_b_from_t  = value[4][0];
        issue_b_index   = value[5][2:0];
        issue_b_data    = value[6];
        issue_c_init    = value[7][0];
        issue_c_from_t  = value[8][0];
        issue_c_index   = value[9][2:0];
        issue_c_data    = value[10];
        issue_t_capture = value[11][0];
        issue_t_index   = value[12][2:0];
        issue_result    = value[13][0];
        t_load          = value[14][0];
        t_load_index    = value[15][2:0];
        t_load_data     = value[16];
        loop_known      = value[22][0];
        loop_want       = value[23];
        loop_held       = value[24][0];

        // The outputs of a slot show nine lines after its issue.
        held_history    = {held_history[7:0], value[24][0]};
        held_cycles    += int'(value[24][0]);

        @(posedge clk);
        #1;
        cycle++;
      end
    end
    $fclose(file);

    if (cycle == 0) fail("no vectors read");
    if (held_cycles == 0) fail("no held rows case in the vectors");
    $display("held rows case: %0d cycles, %0d checks passed, %0d failed",
             held_cycles, held_passed, held_errors);
    $display("%0d cycles, %0d checks passed, %0d failed", cycle, passed, errors);
    if (errors == 0) $display("PASS fma_lane");
    else             $display("FAIL fma_lane");
    $finish;
  end

endmodule
