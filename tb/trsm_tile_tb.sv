`timescale 1ns/1ps

module trsm_tile_tb;

  localparam int RESET_CYCLES = 16;
  localparam int RESET_QUIET_FROM = 3;     // samples after the fall that may still carry traffic
  localparam int READY_WITHIN = 6;
  localparam int MAX_ERRORS = 10;

  localparam int TRIGGER_NONE = 0;
  localparam int TRIGGER_FACTOR = 1;
  localparam int TRIGGER_SOLVE = 2;
  localparam int TRIGGER_DRAIN = 3;
  localparam int TRIGGER_INVERSION = 4;

  // PORTS
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         in_valid = 1'b0;
  logic [159:0] in_data = '0;
  logic         out_ready = 1'b0;
  wire          in_ready;
  wire          out_valid;
  wire  [159:0] out_data;
  wire          tc_done;
  wire          tc_error;
  wire  [15:0]  scan_out;

  trsm_tile dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (in_valid),
    .in_ready  (in_ready),
    .in_data   (in_data),
    .out_valid (out_valid),
    .out_ready (out_ready),
    .out_data  (out_data),
    .tc_done   (tc_done),
    .tc_error  (tc_error),
    .scan_en   (1'b0),
    .scan_in   (16'h0000),
    .scan_out  (scan_out)
  );

  // OPTIONS
  string       test_name;
  string       case_list;
  string       case_dir;
  string       stall_mode;
  int unsigned seed;
  int          cycle_scale;
  int          idle_limit;
  int          max_cycles;
  int          drain_cycles;
  real         period_ns;

  // CLOCK
  real high_ns;
  real low_ns;

  initial begin
    int period_ps;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.833;
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    high_ns = (period_ps / 2) / 1000.0;
    low_ns = (period_ps - period_ps / 2) / 1000.0;
    forever begin
      #(low_ns) clk = 1'b1;
      #(high_ns) clk = 1'b0;
    end
  end

  // RANDOM NUMBERS
  // A private xorshift generator keeps the stimulus identical in every simulator for one seed.
  int unsigned random_state;

  function automatic int unsigned random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random_word() % (high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return int'(random_word() % 100) < percent;
  endfunction

  // CASE DATA
  string        case_name;
  logic [159:0] in_beats [$];
  logic [3:0]   expected_kind [$];
  logic [159:0] expected_data [$];
  int           factor_beats [$];      // input index of every FACTOR beat
  int           tile_ends [$];         // input index just past every RHS packet
  int           factor_ends [$];       // input index just past every FACTOR packet
  int           idle_cycles [int];     // input index -> cycles with in_valid low before it
  int           idle_events [int];     // input index -> events seen before those cycles count
  int           expected_beats;
  logic [163:0] file_words [$];

  // RUN STATE
  int unsigned cycle = 0;
  int          errors = 0;
  bit          running = 1'b0;
  bit          all_seen = 1'b0;
  bit          case_finished = 1'b0;
  int          in_next = 0;
  int          expected_next = 0;
  int          drain_left = 0;
  int          idle_index = -1;
  int          idle_left = 0;
  int unsigned last_activity = 0;
  bit          reset_acted = 1'b0;

  int          pass_beats_in;
  int          pass_beats_out;
  int          pass_done;
  int          pass_error;
  int unsigned pass_start;

  // STREAM PROFILE
  int          in_percent = 100;
  int          out_percent = 100;
  int unsigned phase_end = 0;
  bit          offer_pending = 1'b0;

  // RESET CONTROL
  bit          reset_active = 1'b1;
  int          reset_count = 0;
  int          reset_length = 20;
  bit          reset_request = 1'b0;
  bit          restart_on_release = 1'b0;
  int          resets_done = 0;
  int unsigned release_cycle = 0;
  bit          first_beat_pending = 1'b0;
  int          trigger_kind = TRIGGER_NONE;
  int          trigger_count = 0;
  int          trigger_delay = 0;

  // WORKLOAD TIMES
  int unsigned done_cycles [$];
  real         done_times [$];
  real         first_valid_after [$];
  int unsigned factor_first_cycle = 0;
  int unsigned factor_next_cycle = 0;
  bit          factor_seen = 1'b0;
  bit          factor_ended = 1'b0;
  int          beats_after_factor = 0;

  // PREVIOUS CYCLE
  logic         last_out_valid = 1'b0;
  logic         last_out_ready = 1'b0;
  logic [159:0] last_out_data = '0;
  logic         last_done = 1'b0;

  // REPORTING
  // The simulator lets the calling process run on after $finish, so stopped mutes everything after it.
  bit stopped = 1'b0;

  task automatic finish_fail(input string reason);
    if (stopped) return;
    stopped = 1'b1;
    $display("%s", reason);
    $display("BENCH FAIL");
    $finish;
  endtask

  task automatic fail(input string message);
    if (stopped) return;
    errors++;
    $display("ERROR at %0.3f ns (cycle %0d): %s", $realtime, cycle, message);
    if (errors >= MAX_ERRORS) finish_fail($sformatf("stopping after %0d errors", errors));
  endtask

  function automatic string describe(logic [3:0] kind, logic [159:0] data);
    case (kind)
      4'd0: return $sformatf("beat %040h", data);
      4'd1: return "tc_done with tc_error low";
      4'd2: return "tc_done with tc_error high";
      default: return $sformatf("event of kind %0d", kind);
    endcase
  endfunction

  function automatic string word_differences(logic [159:0] expected, logic [159:0] actual);
    string text = "";
    for (int w = 0; w < 4; w++)
      if (expected[32*w +: 32] !== actual[32*w +: 32] || expected[128 + 7*w +: 7] !== actual[128 + 7*w +: 7])
        text = {text, $sformatf(" word %0d %08h/%02h expected %08h/%02h,", w, actual[32*w +: 32],
                                actual[128 + 7*w +: 7], expected[32*w +: 32], expected[128 + 7*w +: 7])};
    if (expected[159:156] !== actual[159:156])
      text = {text, $sformatf(" type %h expected %h,", actual[159:156], expected[159:156])};
    return text;
  endfunction

  // CASE FILES
  function automatic bit is_hex(byte c);
    return (c >= "0" && c <= "9") || (c >= "a" && c <= "f") || (c >= "A" && c <= "F");
  endfunction

  function automatic bit is_space(byte c);
    return c == " " || c == "\t" || c == "\n" || c == "\r";
  endfunction

  // IDLE DIRECTIVE
  // A line "//idle CYCLES EVENTS" holds in_valid low before the next beat until the case has
  // shown EVENTS events, and then for CYCLES cycles more.
  task automatic read_idle(input string path, input int line_number, input string text);
    int cycles;
    int events;
    if ($sscanf(text, "%d %d", cycles, events) != 2 || cycles < 1 || events < 0) begin
      finish_fail($sformatf("%s line %0d: bad idle directive", path, line_number));
      return;
    end
    if (file_words.size() == 0) begin
      finish_fail($sformatf("%s line %0d: idle directive before the first beat", path, line_number));
      return;
    end
    idle_cycles[file_words.size()] = cycles;
    idle_events[file_words.size()] = events;
  endtask

  task automatic read_hex(input string path, input int digits);
    int           fd;
    int           line_number;
    string        line;
    int           first;
    int           last;
    logic [163:0] value;

    file_words.delete();
    fd = $fopen(path, "r");
    if (fd == 0) begin
      finish_fail($sformatf("cannot open %s", path));
      return;
    end
    line_number = 0;
    while ($fgets(line, fd) != 0) begin
      line_number++;
      first = 0;
      last = line.len() - 1;
      while (first <= last && is_space(line.getc(first))) first++;
      while (last >= first && is_space(line.getc(last))) last--;
      if (first > last) continue;
      if (last > first && line.getc(first) == "/" && line.getc(first + 1) == "/") begin
        if (digits == 40 && last >= first + 5 && line.substr(first, first + 5) == "//idle")
          read_idle(path, line_number, line.substr(first + 6, last));
        continue;
      end
      if (last - first + 1 != digits)
        finish_fail($sformatf("%s line %0d: %0d digits, expected %0d", path, line_number, last - first + 1, digits));
      for (int i = first; i <= last; i++)
        if (!is_hex(line.getc(i)))
          finish_fail($sformatf("%s line %0d: not a hex digit", path, line_number));
      if (stopped) break;
      value = '0;
      void'($sscanf(line.substr(first, last), "%h", value));
      file_words.push_back(value);
    end
    $fclose(fd);
  endtask

  task automatic load_case(input string name);
    logic [2:0] nb;
    int         rhs_count;
    int         factor_count;

    if (stopped) return;
    case_name = name;
    in_beats.delete();
    expected_kind.delete();
    expected_data.delete();
    factor_beats.delete();
    tile_ends.delete();
    factor_ends.delete();
    idle_cycles.delete();
    idle_events.delete();

    read_hex({case_dir, "/", name, ".in.hex"}, 40);
    foreach (file_words[i]) in_beats.push_back(file_words[i][159:0]);
    read_hex({case_dir, "/", name, ".exp.hex"}, 41);
    expected_beats = 0;
    foreach (file_words[i]) begin
      if (file_words[i][163:160] > 4'd2 || (file_words[i][163:160] != 4'd0 && file_words[i][159:0] != '0))
        finish_fail($sformatf("%s.exp.hex: bad event %041h", name, file_words[i]));
      expected_kind.push_back(file_words[i][163:160]);
      expected_data.push_back(file_words[i][159:0]);
      if (file_words[i][163:160] == 4'd0) expected_beats++;
    end
    if (in_beats.size() == 0) finish_fail($sformatf("%s.in.hex holds no beat", name));
    foreach (idle_cycles[index])
      if (index >= in_beats.size() || idle_events[index] > expected_kind.size())
        finish_fail($sformatf("%s.in.hex: idle directive before beat %0d waits for event %0d of %0d",
                              name, index, idle_events[index], expected_kind.size()));

    // Packet boundaries for reset points, from the raw CONFIG field
    nb = 3'd0;
    rhs_count = 0;
    factor_count = 0;
    foreach (in_beats[i]) begin
      case (in_beats[i][159:156])
        4'h1: if (in_beats[i][3:1] != 3'd0) nb = in_beats[i][3:1];
        4'h2: begin
          factor_beats.push_back(i);
          if (nb != 3'd0) begin
            factor_count++;
            if (factor_count == 8 * nb * (nb + 1)) begin
              factor_ends.push_back(i + 1);
              factor_count = 0;
            end
          end
        end
        4'h3: if (nb != 3'd0) begin
          rhs_count++;
          if (rhs_count == 32 * nb) begin
            tile_ends.push_back(i + 1);
            rhs_count = 0;
          end
        end
        default: ;
      endcase
    end
  endtask

  // EVENT CHECK
  task automatic check_event(input logic [3:0] kind, input logic [159:0] data);
    last_activity = cycle;
    if (kind == 4'd0) pass_beats_out++;
    else begin
      pass_done++;
      if (kind == 4'd2) pass_error++;
    end

    if (!running || expected_next >= expected_kind.size()) begin
      fail($sformatf("case %s: extra event %s", case_name, describe(kind, data)));
      return;
    end

    if (expected_kind[expected_next] !== kind)
      fail($sformatf("case %s event %0d of %0d: got %s, expected %s", case_name, expected_next,
                     expected_kind.size(), describe(kind, data),
                     describe(expected_kind[expected_next], expected_data[expected_next])));
    else if (kind == 4'd0 && expected_data[expected_next] !== data)
      fail($sformatf("case %s event %0d of %0d: beat %040h differs from %040h:%s", case_name,
                     expected_next, expected_kind.size(), data, expected_data[expected_next],
                     word_differences(expected_data[expected_next], data)));
    expected_next++;
  endtask

  // PASS CONTROL
  task automatic start_pass();
    in_next = 0;
    expected_next = 0;
    idle_index = -1;
    idle_left = 0;
    all_seen = 1'b0;
    case_finished = 1'b0;
    drain_left = drain_cycles;
    pass_beats_in = 0;
    pass_beats_out = 0;
    pass_done = 0;
    pass_error = 0;
    pass_start = cycle;
    last_activity = cycle;
    running = 1'b1;
    first_beat_pending = 1'b1;
    offer_pending = 1'b0;
    done_cycles.delete();
    done_times.delete();
    first_valid_after.delete();
  endtask

  function automatic string pass_summary();
    return $sformatf("%0d beats in, %0d events checked (%0d beats, %0d tc_done, %0d with tc_error), %0d cycles",
                     pass_beats_in, pass_beats_out + pass_done, pass_beats_out, pass_done, pass_error,
                     cycle - pass_start);
  endfunction

  function automatic bit trigger_fires();
    case (trigger_kind)
      TRIGGER_FACTOR: return in_next > trigger_count;
      TRIGGER_SOLVE, TRIGGER_INVERSION: begin
        if (in_next >= trigger_count) trigger_delay--;
        return trigger_delay < 0;
      end
      TRIGGER_DRAIN: return out_valid === 1'b1 && pass_beats_out >= trigger_count;
      default: return 1'b0;
    endcase
  endfunction

  // STREAM DRIVERS
  task automatic new_phase();
    int choice;
    if (stall_mode == "none") begin
      in_percent = 100;
      out_percent = 100;
      phase_end = cycle + 1000;
      return;
    end
    choice = random_range(0, 9);
    in_percent = choice < 3 ? 100 : choice < 6 ? 70 : choice < 8 ? 40 : 10;
    choice = random_range(0, 9);
    out_percent = choice < 3 ? 100 : choice < 6 ? 70 : choice < 8 ? 35 : 0;
    phase_end = cycle + random_range(16, 256);
    if (stall_mode == "long" && random_range(0, 2) == 0) begin
      out_percent = 0;
      phase_end = cycle + random_range(400, 3000);
    end
  endtask

  // Once every expected event is in, out_ready stays high so that a stray beat is taken and shown.
  task automatic drive_output();
    if (phase_end <= cycle) new_phase();
    out_ready = all_seen || chance(out_percent);
  endtask

  // A beat behind an idle directive is offered in the first cycle after the gap.
  task automatic drive_input();
    bit hold;
    if (offer_pending) return;
    hold = 1'b0;
    if (running && !reset_active && idle_cycles.exists(in_next)) begin
      if (idle_index != in_next) begin
        idle_index = in_next;
        idle_left = idle_cycles[in_next];
      end
      if (idle_left > 0) begin
        if (expected_next >= idle_events[in_next]) idle_left--;
        hold = 1'b1;
      end
    end
    if (!hold && running && !reset_active && in_next < in_beats.size()
        && (first_beat_pending || idle_index == in_next || chance(in_percent))) begin
      in_valid = 1'b1;
      in_data = in_beats[in_next];
      offer_pending = 1'b1;
    end else begin
      in_valid = 1'b0;
      if (running && stall_mode != "none") in_data = {random_word(), random_word(), random_word(), random_word(), random_word()};
      else in_data = '0;
    end
  endtask

  // CYCLE MONITOR
  // Everything is sampled and driven at the falling edge. The outputs come from registers and
  // in_ready never depends on in_valid, so a transfer at the next rising edge is known here.
  always @(negedge clk) begin
    logic         ready_now;
    logic         valid_now;
    logic [159:0] data_now;
    logic         done_now;
    logic         error_now;

    if (!stopped) begin
      cycle++;
      ready_now = in_ready;
      valid_now = out_valid;
      data_now = out_data;
      done_now = tc_done;
      error_now = tc_error;

      // Unknowns
      if (reset_acted) begin
        if ($isunknown({ready_now, valid_now, done_now}))
          fail($sformatf("unknown control output: in_ready %b out_valid %b tc_done %b", ready_now, valid_now, done_now));
        else if (done_now && $isunknown(error_now))
          fail("tc_error unknown while tc_done is high");
      end

      // Stream rules
      if (last_out_valid === 1'b1 && last_out_ready === 1'b0 && !reset_active) begin
        if (valid_now !== 1'b1) fail("out_valid fell before the beat was taken");
        else if (data_now !== last_out_data) fail("out_data changed while out_valid was high and out_ready low");
      end
      if (reset_acted && last_done === 1'b1 && done_now === 1'b1) fail("tc_done high for more than one cycle");

      // Reset sequence
      if (reset_active) begin
        reset_count++;
        if (reset_count >= RESET_QUIET_FROM) begin
          reset_acted = 1'b1;
          if ({ready_now, valid_now, done_now, error_now} !== 4'b0000)
            fail($sformatf("%0d cycles into reset: in_ready %b out_valid %b tc_done %b tc_error %b",
                           reset_count, ready_now, valid_now, done_now, error_now));
        end
        if (reset_count >= reset_length) begin
          rst_n = 1'b1;
          reset_active = 1'b0;
          release_cycle = cycle;
          running = 1'b0;
          in_valid = 1'b0;
          offer_pending = 1'b0;
          if (restart_on_release) begin
            restart_on_release = 1'b0;
            start_pass();
          end
        end
      end else if (reset_request || (trigger_kind != TRIGGER_NONE && running && trigger_fires())) begin
        rst_n = 1'b0;
        reset_active = 1'b1;
        reset_count = 0;
        reset_length = RESET_CYCLES;
        reset_request = 1'b0;
        trigger_kind = TRIGGER_NONE;
        resets_done++;
      end

      // Events of this cycle
      // Nothing is judged before the first reset has acted, because gate-level runs start from random state.
      if (reset_acted && !(reset_active && reset_count >= RESET_QUIET_FROM)) begin
        if (done_now === 1'b1) begin
          check_event(error_now === 1'b1 ? 4'd2 : 4'd1, '0);
          done_cycles.push_back(cycle);
          done_times.push_back($realtime);
          first_valid_after.push_back(-1.0);
        end
        if (valid_now === 1'b1 && first_valid_after.size() > 0 && first_valid_after[$] < 0.0)
          first_valid_after[$] = $realtime;

        drive_output();
        if (valid_now === 1'b1 && out_ready) check_event(4'd0, data_now);

        drive_input();
        if (in_valid && ready_now === 1'b1) begin
          // Load and inversion time: first FACTOR beat to the next beat of another type
          if (in_data[159:156] == 4'h2 && !factor_seen) begin
            factor_seen = 1'b1;
            factor_first_cycle = cycle;
          end
          // The two-entry skid buffer takes two more beats, so the third
          // waits for the end of the inversion.
          if (in_data[159:156] != 4'h2 && factor_seen && !factor_ended) begin
            beats_after_factor++;
            if (beats_after_factor == 3) begin
              factor_ended = 1'b1;
              factor_next_cycle = cycle;
            end
          end
          first_beat_pending = 1'b0;
          offer_pending = 1'b0;
          in_next++;
          pass_beats_in++;
          last_activity = cycle;
        end
      end else begin
        out_ready = chance(50);
      end

      // Case completion and time-outs
      if (running && !reset_active) begin
        if (first_beat_pending && cycle - release_cycle == READY_WITHIN)
          fail($sformatf("first beat after reset not taken within %0d cycles of rst_n rising", READY_WITHIN));
        if (in_next >= in_beats.size() && expected_next >= expected_kind.size()) begin
          all_seen = 1'b1;
          if (drain_left > 0) drain_left--;
          else begin
            running = 1'b0;
            case_finished = 1'b1;
          end
        end else if (cycle - last_activity > idle_limit) begin
          if (expected_next < expected_kind.size())
            $display("case %s: waiting for event %0d of %0d (%s), %0d of %0d beats in", case_name, expected_next,
                     expected_kind.size(), describe(expected_kind[expected_next], expected_data[expected_next]),
                     in_next, in_beats.size());
          else
            $display("case %s: input stalled at beat %0d of %0d", case_name, in_next, in_beats.size());
          finish_fail($sformatf("no progress for %0d cycles", idle_limit));
        end
      end
      if (cycle > max_cycles) finish_fail($sformatf("watchdog: %0d cycles", max_cycles));

      last_out_valid = valid_now;
      last_out_ready = out_ready;
      last_out_data = data_now;
      last_done = done_now;
    end
  end

  // SEQUENCES
  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic run_case(input string name);
    load_case(name);
    @(posedge clk);
    restart_on_release = 1'b1;
    if (!reset_active) reset_request = 1'b1;
    wait (running);
    wait (case_finished);
    @(posedge clk);
    $display("case %s: %s", name, pass_summary());
  endtask

  task automatic reset_pass(input int kind, input string label);
    int resets_before;
    int pick;

    resets_before = resets_done;
    case (kind)
      TRIGGER_FACTOR: begin
        if (factor_beats.size() < 2) begin
          finish_fail($sformatf("case %s has no FACTOR packet to interrupt", case_name));
          return;
        end
        pick = random_range(0, factor_beats.size() - 2);
        trigger_count = factor_beats[pick];
      end
      TRIGGER_INVERSION: begin
        if (factor_ends.size() == 0) begin
          finish_fail($sformatf("case %s has no whole FACTOR packet to interrupt", case_name));
          return;
        end
        trigger_count = factor_ends[random_range(0, factor_ends.size() - 1)];
        trigger_delay = random_range(4, 256);
      end
      TRIGGER_SOLVE: begin
        if (tile_ends.size() == 0) begin
          finish_fail($sformatf("case %s has no RHS packet to interrupt", case_name));
          return;
        end
        trigger_count = tile_ends[random_range(0, tile_ends.size() - 1)];
        trigger_delay = random_range(4, 160);
      end
      TRIGGER_DRAIN: begin
        if (expected_beats < 2) begin
          finish_fail($sformatf("case %s has no drain to interrupt", case_name));
          return;
        end
        trigger_count = random_range(0, expected_beats - 2 < 48 ? expected_beats - 2 : 48);
      end
      default: ;
    endcase
    trigger_kind = kind;
    restart_on_release = 1'b1;
    wait (resets_done != resets_before || case_finished);
    @(posedge clk);
    if (case_finished) begin
      finish_fail($sformatf("case %s ended before the reset %s", case_name, label));
      return;
    end
    $display("case %s: reset %s after %s", case_name, label, pass_summary());
    wait (!reset_active);
  endtask

  task automatic run_reset(input string name);
    load_case(name);
    restart_on_release = 1'b1;
    wait (running);

    reset_pass(TRIGGER_FACTOR, "during a factor load");
    reset_pass(TRIGGER_INVERSION, "during an inversion");
    reset_pass(TRIGGER_SOLVE, "during a solve");
    reset_pass(TRIGGER_DRAIN, "during a drain with out_valid high");

    wait (case_finished);
    @(posedge clk);
    $display("case %s: %s", name, pass_summary());

    // Minimum reset with both streams idle
    if (out_valid !== 1'b0 || in_valid !== 1'b0) begin
      finish_fail("streams not idle before the idle reset");
      return;
    end
    restart_on_release = 1'b1;
    reset_request = 1'b1;
    wait (running);
    wait (case_finished);
    @(posedge clk);
    $display("case %s after an idle reset: %s", name, pass_summary());
  endtask

  task automatic run_workload(input string name);
    real idle_start;
    real idle_end;
    int  count;

    drain_cycles = 100 + 2400 + 100;
    load_case(name);
    restart_on_release = 1'b1;
    wait (running);
    wait (all_seen);
    wait_cycles(100);
    idle_start = $realtime;
    wait_cycles(2400);
    idle_end = $realtime;
    wait (case_finished);
    @(posedge clk);
    $display("case %s: %s", name, pass_summary());

    count = done_cycles.size();
    if (count < 2 || first_valid_after[count - 2] <= done_times[count - 2] + 1.0) begin
      finish_fail("workload: no solve window between the last two tiles");
      return;
    end
    $display("FIGURE tile_cycles %0d", done_cycles[count - 1] - done_cycles[count - 2]);
    if (factor_ended) $display("FIGURE factor_cycles %0d", factor_next_cycle - factor_first_cycle);
    $display("FIGURE busy_start_ns %0d", $rtoi(done_times[count - 2]) + 1);
    $display("FIGURE busy_end_ns %0d", $rtoi(first_valid_after[count - 2]));
    $display("FIGURE idle_start_ns %0d", $rtoi(idle_start) + 1);
    $display("FIGURE idle_end_ns %0d", $rtoi(idle_end));
  endtask

  // The cases lie in tests/cases beside the folder of this file, so a patched copy of the
  // sources reads its own cases from wherever the bench is run.
  function automatic string source_root();
    string path;
    int    slashes;
    path = `__FILE__;
    slashes = 0;
    for (int i = path.len() - 1; i >= 0; i--)
      if (path.getc(i) == "/") begin
        slashes++;
        if (slashes == 2) return path.substr(0, i);
      end
    return "";
  endfunction

  // MAIN
  initial begin
    string names [$];
    string part;

    if (!$value$plusargs("test=%s", test_name)) test_name = "cases";
    if (!$value$plusargs("cases=%s", case_list)) case_list = test_name == "workload" ? "workload" : "nb_lower";
    if (!$value$plusargs("case_dir=%s", case_dir)) case_dir = {source_root(), "tests/cases"};
    if (!$value$plusargs("stall=%s", stall_mode)) stall_mode = test_name == "workload" ? "none" : "mixed";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("cycle_scale=%d", cycle_scale)) cycle_scale = 1;
    idle_limit = 30000 * cycle_scale;
    if (!$value$plusargs("max_cycles=%d", max_cycles)) max_cycles = 1500000 * cycle_scale;
    drain_cycles = 400;
    random_state = 32'h9E3779B9 ^ (seed * 32'h85EBCA6B);
    if (random_state == 0) random_state = 1;

    part = "";
    for (int i = 0; i < case_list.len(); i++) begin
      if (case_list.getc(i) == ",") begin
        if (part.len() > 0) names.push_back(part);
        part = "";
      end else part = {part, case_list.substr(i, i)};
    end
    if (part.len() > 0) names.push_back(part);

    $display("run test=%s cases=%s seed=%0d stall=%s period %0.3f ns", test_name, case_list, seed, stall_mode, period_ns);

    case (test_name)
      "cases":    foreach (names[i]) run_case(names[i]);
      "reset":    foreach (names[i]) run_reset(names[i]);
      "workload": run_workload(names[0]);
      default:    finish_fail($sformatf("unknown test %s", test_name));
    endcase

    if (errors != 0) finish_fail($sformatf("%0d errors", errors));
    if (!stopped) begin
      $display("BENCH PASS");
      $finish;
    end
  end

endmodule
