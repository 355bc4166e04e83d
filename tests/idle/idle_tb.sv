// Wake-up, reset and shift benches for the idle clocking of trsm_tile.
`timescale 1ns/1ps

module idle_tb;

  localparam int LANES = 4;
  localparam int GROUPS = 5;
  localparam int SRAMS = 8;
  localparam int RESET_CYCLES = 16;
  localparam int RESET_QUIET_FROM = 3;     // samples after the fall that may still carry traffic
  localparam int READY_WITHIN = 6;
  localparam int RESET_SETTLED = 8;        // samples after the rise by which every reset copy is low
  localparam int PROGRESS_LIMIT = 30000;
  localparam int MAX_ERRORS = 10;
  localparam int WAKE_BUDGET = 2;          // cycles a packet may lose to the wake-up

  localparam logic [3:0] TYPE_CONFIG = 4'h1;
  localparam logic [3:0] TYPE_FACTOR = 4'h2;
  localparam logic [3:0] TYPE_RHS = 4'h3;
  localparam logic [3:0] TYPE_STATUS_REQ = 4'h4;
  localparam logic [3:0] TYPE_STATUS = 4'h9;

  localparam logic [3:0] EVENT_BEAT = 4'd0;
  localparam logic [3:0] EVENT_DONE = 4'd1;
  localparam logic [3:0] EVENT_ERROR = 4'd2;

  // PORTS
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         in_valid = 1'b0;
  logic [159:0] in_data = '0;
  logic         out_ready = 1'b1;
  logic         scan_en = 1'b0;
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
    .scan_en   (scan_en),
    .scan_in   (16'h0000),
    .scan_out  (scan_out)
  );

  // OPTIONS
  string       test_name;
  string       case_name;
  string       case_list;
  string       case_dir;
  string       latency_out;
  string       latency_ref;
  int          latency_bias;
  int          idle_cycles;
  int          corrupt_event;
  bit          corrupted = 1'b0;
  int          first_delay;
  int          last_delay;
  int          max_cycles;
  bit          hold_open;
  bit          probe_idle;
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

  // PROBES
  // Order of the groups: factor, recip, rhs, output, schedule. The recip
  // unit sits in the factor bank and shares its reset copy.
  wire [GROUPS-1:0] group_enable = {dut.u_group_schedule.enable, dut.u_group_output.enable,
                                    dut.u_group_rhs.enable, dut.u_group_recip.enable,
                                    dut.u_group_factor.enable};
  wire [GROUPS-1:0] group_clock = {dut.schedule_clk, dut.output_clk, dut.rhs_clk, dut.recip_clk,
                                   dut.factor_clk};
  wire [GROUPS-1:0] group_reset = {dut.reset_sequencer, dut.reset_stream_out, dut.reset_rhs,
                                   dut.reset_factor, dut.reset_factor};
  wire [LANES-1:0]  lane_enable;
  wire [LANES-1:0]  lane_clock;
  wire [LANES-1:0]  lane_reset = dut.reset_lane;
  wire [SRAMS-1:0]  sram_clock = {dut.u_rhs_bank.u_slot[1].u_check.ram.clk,
                                  dut.u_rhs_bank.u_slot[1].u_data.ram.clk,
                                  dut.u_rhs_bank.u_slot[0].u_check.ram.clk,
                                  dut.u_rhs_bank.u_slot[0].u_data.ram.clk,
                                  dut.u_factor_bank.u_pair[1].u_check.ram.clk,
                                  dut.u_factor_bank.u_pair[1].u_data.ram.clk,
                                  dut.u_factor_bank.u_pair[0].u_check.ram.clk,
                                  dut.u_factor_bank.u_pair[0].u_data.ram.clk};

  for (genvar l = 0; l < LANES; l++) begin : lane_probe
    assign lane_enable[l] = dut.u_lane[l].gate_enable;
    assign lane_clock[l] = dut.u_lane[l].u_gate.gate.GCLK;
  end

  string group_names [GROUPS] = '{"factor", "recip", "rhs", "output", "schedule"};
  string sram_names [SRAMS] = '{"factor pair 0 data", "factor pair 0 check", "factor pair 1 data",
                                "factor pair 1 check", "rhs slot 0 data", "rhs slot 0 check",
                                "rhs slot 1 data", "rhs slot 1 check"};

  // EDGE COUNTERS
  int unsigned group_edges [GROUPS];
  int unsigned lane_edges [LANES];
  int unsigned sram_edges [SRAMS];
  int unsigned clk_edges = 0;

  /* verilator lint_off MULTIDRIVEN */
  for (genvar g = 0; g < GROUPS; g++) begin : group_count
    initial group_edges[g] = 0;
    always @(posedge group_clock[g]) group_edges[g]++;
  end
  for (genvar l = 0; l < LANES; l++) begin : lane_count
    initial lane_edges[l] = 0;
    always @(posedge lane_clock[l]) lane_edges[l]++;
  end
  for (genvar s = 0; s < SRAMS; s++) begin : sram_count
    initial sram_edges[s] = 0;
    always @(posedge sram_clock[s]) sram_edges[s]++;
  end
  /* verilator lint_on MULTIDRIVEN */
  always @(posedge clk) clk_edges++;

  // CASE DATA
  logic [159:0] in_beats [$];
  logic [3:0]   case_kind [$];
  logic [159:0] case_data [$];
  logic [163:0] file_words [$];
  int           packet_first [$];      // first input beat of every packet
  int           packet_size [$];
  logic [3:0]   packet_type [$];
  int           packet_nb [$];         // NB in force for the packet
  int           packet_event_first [$];
  int           packet_events [$];

  // EXPECTED EVENTS
  logic [3:0]   want_kind [$];
  logic [159:0] want_data [$];
  logic [159:0] want_mask [$];
  bit           want_optional [$];     // may be cut off by a reset
  int unsigned  want_cycle [$];        // when it was seen
  int           want_next = 0;

  // OFFERS
  // Every beat carries the record of its packet, which keeps its offer and transfer cycles.
  logic [159:0] offer_beats [$];
  int           offer_record [$];
  int           record_offer [$];
  int           record_first_taken [$];
  int           record_last_taken [$];
  int           record_taken [$];

  // RUN STATE
  int unsigned cycle = 0;
  int          errors = 0;
  int unsigned last_activity = 0;
  bit          stopped = 1'b0;

  // RESET CONTROL
  bit          reset_active = 1'b1;
  int          reset_count = 0;
  int          reset_length = 20;
  bit          reset_request = 1'b0;
  int          reset_record = -1;        // reset once this record has been offered for reset_delay cycles
  int          reset_delay = 0;
  int          resets_done = 0;
  int unsigned release_cycle = 0;
  bit          ready_pending = 1'b0;
  int          ready_sample = 0;
  bit          reset_settling = 1'b0;
  int          group_reset_edges [GROUPS];
  int          lane_reset_edges [LANES];
  int unsigned group_edges_seen [GROUPS];
  int unsigned lane_edges_seen [LANES];
  logic [GROUPS-1:0] group_reset_seen = '0;
  logic [LANES-1:0]  lane_reset_seen = '0;

  // QUIET PROBE
  // From the release of a reset until the first offer, no input reaches the
  // block, which rests in the idle state as soon as its reset copies fall.
  bit          probe_quiet;
  bit          probe_reset_edges = 1'b1;
  bit          reset_quiet = 1'b0;
  int          group_quiet_edges [GROUPS];
  int          lane_quiet_edges [LANES];
  int unsigned quiet_sram_base [SRAMS];

  // IDLE PROBE
  bit          idle_check = 1'b0;
  bit          idle_armed = 1'b0;
  bit          idle_failed = 1'b0;
  int          idle_windows = 0;
  int unsigned idle_group_base [GROUPS];
  int unsigned idle_lane_base [LANES];
  int unsigned idle_sram_base [SRAMS];

  // SHIFT PROBE
  bit          shift_request = 1'b0;
  bit          shift_check = 1'b0;
  int          shift_cycles;
  int          shift_count = 0;
  bit          ignore_events = 1'b0;     // traffic that a shift has spoilt
  int unsigned shift_clk_base;
  int unsigned shift_group_base [GROUPS];
  int unsigned shift_lane_base [LANES];
  int unsigned shift_sram_base [SRAMS];

  // REPORTING
  // The simulator lets the calling process run on after $finish, so stopped mutes everything after it.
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
      EVENT_BEAT: return $sformatf("beat %040h", data);
      EVENT_DONE: return "tc_done with tc_error low";
      EVENT_ERROR: return "tc_done with tc_error high";
      default: return $sformatf("event of kind %0d", kind);
    endcase
  endfunction

  function automatic string type_name(logic [3:0] kind);
    case (kind)
      TYPE_CONFIG: return "CONFIG";
      TYPE_FACTOR: return "FACTOR";
      TYPE_RHS: return "RHS";
      TYPE_STATUS_REQ: return "STATUS_REQ";
      default: return $sformatf("type %h", kind);
    endcase
  endfunction

  // CASE FILES
  function automatic bit is_hex(byte c);
    return (c >= "0" && c <= "9") || (c >= "a" && c <= "f") || (c >= "A" && c <= "F");
  endfunction

  function automatic bit is_space(byte c);
    return c == " " || c == "\t" || c == "\n" || c == "\r";
  endfunction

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
      if (last > first && line.getc(first) == "/" && line.getc(first + 1) == "/") continue;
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

  // CHECK CODE
  // The column of data bit i is the (i+1)-th smallest 6-bit value with two or more bits set.
  function automatic logic [5:0] data_column(input int bit_index);
    int found = -1;
    for (int value = 3; value < 64; value++)
      if ($countones(value) >= 2) begin
        found++;
        if (found == bit_index) return 6'(value);
      end
    return 6'd0;
  endfunction

  // Returns 0 for a clean word, 1 for a corrected one and 2 for an uncorrectable one.
  function automatic int decode_word(input logic [31:0] data, input logic [6:0] check, output logic [31:0] fixed);
    logic [5:0] syndrome = check[5:0];
    logic       parity = ^data ^ ^check;
    for (int i = 0; i < 32; i++)
      if (data[i]) syndrome ^= data_column(i);
    fixed = data;
    if (!parity) return syndrome == 6'd0 ? 0 : 2;
    if (syndrome == 6'd0 || $countones(syndrome) == 1) return 1;
    for (int i = 0; i < 32; i++)
      if (syndrome == data_column(i)) begin
        fixed[i] = !fixed[i];
        return 1;
      end
    return 2;
  endfunction

  // NB of a CONFIG beat that is applied, or 0 for one that is discarded.
  function automatic int config_nb(input logic [159:0] beat);
    logic [31:0] fixed;
    logic [31:0] word0;
    for (int w = 0; w < 4; w++) begin
      if (decode_word(beat[32*w +: 32], beat[128 + 7*w +: 7], fixed) == 2) return 0;
      if (w == 0) word0 = fixed;
    end
    return int'(word0[3:1]);
  endfunction

  // CASE PACKETS
  // Splits the case into packets, each from a head beat to the last beat
  // of its own type (foreign beats inside it are dropped), and counts the
  // events that each causes from the rules of the interface. The sum must
  // match the case's file.
  task automatic load_case(input string name);
    int         nb;
    bit         configured;
    bit         resident;
    int         index;
    int         size;
    int         own;
    int         events;
    int         event_total;
    logic [3:0] kind;

    in_beats.delete();
    case_kind.delete();
    case_data.delete();
    packet_first.delete();
    packet_size.delete();
    packet_type.delete();
    packet_nb.delete();
    packet_event_first.delete();
    packet_events.delete();

    read_hex({case_dir, "/", name, ".in.hex"}, 40);
    foreach (file_words[i]) in_beats.push_back(file_words[i][159:0]);
    read_hex({case_dir, "/", name, ".exp.hex"}, 41);
    foreach (file_words[i]) begin
      if (file_words[i][163:160] > EVENT_ERROR || (file_words[i][163:160] != EVENT_BEAT && file_words[i][159:0] != '0))
        finish_fail($sformatf("%s.exp.hex: bad event %041h", name, file_words[i]));
      case_kind.push_back(file_words[i][163:160]);
      case_data.push_back(file_words[i][159:0]);
    end
    if (stopped) return;
    if (corrupt_event >= 0 && corrupt_event < case_kind.size()) begin
      if (case_kind[corrupt_event] == EVENT_BEAT) case_data[corrupt_event][0] ^= 1'b1;
      else case_kind[corrupt_event] = case_kind[corrupt_event] == EVENT_DONE ? EVENT_ERROR : EVENT_DONE;
      $display("event %0d of %s changed on purpose", corrupt_event, name);
      corrupted = 1'b1;
    end

    nb = 0;
    configured = 1'b0;
    resident = 1'b0;
    index = 0;
    event_total = 0;
    while (index < in_beats.size()) begin
      kind = in_beats[index][159:156];
      own = 1;
      events = 0;
      case (kind)
        TYPE_CONFIG: begin
          resident = 1'b0;
          configured = config_nb(in_beats[index]) != 0;
          if (configured) nb = config_nb(in_beats[index]);
          else events = 1;
        end
        TYPE_FACTOR: if (configured) own = 8 * nb * (nb + 1);
        TYPE_RHS: if (configured) begin
          own = 32 * nb;
          events = resident ? 32 * nb + 1 : 1;
        end
        TYPE_STATUS_REQ: events = 1;
        default: ;
      endcase
      size = 0;
      while (own > 0) begin
        if (index + size >= in_beats.size()) begin
          finish_fail($sformatf("%s: packet at beat %0d is cut short", name, index));
          return;
        end
        if (in_beats[index + size][159:156] == kind) own--;
        size++;
      end
      if (kind == TYPE_FACTOR && configured) resident = 1'b1;
      packet_first.push_back(index);
      packet_size.push_back(size);
      packet_type.push_back(kind);
      packet_nb.push_back(nb);
      packet_event_first.push_back(event_total);
      packet_events.push_back(events);
      event_total += events;
      index += size;
    end
    if (event_total != case_kind.size())
      finish_fail($sformatf("%s: the packets give %0d events, the file holds %0d", name, event_total,
                            case_kind.size()));
    else
      $display("case %s: %0d beats, %0d packets, %0d events", name, in_beats.size(), packet_first.size(),
               event_total);
  endtask

  // EXPECTATIONS
  task automatic expect_event(input logic [3:0] kind, input logic [159:0] data, input logic [159:0] mask,
                              input bit optional);
    want_kind.push_back(kind);
    want_data.push_back(data);
    want_mask.push_back(mask);
    want_optional.push_back(optional);
    want_cycle.push_back(0);
  endtask

  task automatic expect_packet(input int packet);
    for (int e = packet_event_first[packet]; e < packet_event_first[packet] + packet_events[packet]; e++)
      expect_event(case_kind[e], case_data[e], '1, 1'b0);
  endtask

  function automatic int new_record();
    record_offer.push_back(-1);
    record_first_taken.push_back(-1);
    record_last_taken.push_back(-1);
    record_taken.push_back(0);
    return record_offer.size() - 1;
  endfunction

  // Queues the beats of a case packet and returns its record.
  function automatic int offer_packet(input int packet);
    int record = new_record();
    for (int i = packet_first[packet]; i < packet_first[packet] + packet_size[packet]; i++) begin
      offer_beats.push_back(in_beats[i]);
      offer_record.push_back(record);
    end
    return record;
  endfunction

  task automatic take_event(input logic [3:0] kind, input logic [159:0] data);
    last_activity = cycle;
    if (want_next >= want_kind.size()) begin
      fail($sformatf("extra event %s", describe(kind, data)));
      return;
    end
    if (want_kind[want_next] !== kind)
      fail($sformatf("event %0d: got %s, expected %s", want_next, describe(kind, data),
                     describe(want_kind[want_next], want_data[want_next])));
    else if (kind == EVENT_BEAT && ((data ^ want_data[want_next]) & want_mask[want_next]) !== '0)
      fail($sformatf("event %0d: beat %040h differs from %040h (mask %040h)", want_next, data,
                     want_data[want_next], want_mask[want_next]));
    want_cycle[want_next] = cycle;
    want_next++;
  endtask

  // PROBE CHECKS
  task automatic check_idle();
    if (!idle_armed) begin
      idle_armed = 1'b1;
      idle_failed = 1'b0;
      idle_windows++;
      idle_group_base = group_edges;
      idle_lane_base = lane_edges;
      idle_sram_base = sram_edges;
    end
    if (idle_failed) return;
    for (int g = 0; g < GROUPS; g++) begin
      if (group_enable[g] !== 1'b0) begin
        fail($sformatf("gate open in idle: %s group enable is %b", group_names[g], group_enable[g]));
        idle_failed = 1'b1;
      end else if (group_edges[g] != idle_group_base[g]) begin
        fail($sformatf("clock edge in idle: %s group clock", group_names[g]));
        idle_failed = 1'b1;
      end
    end
    for (int l = 0; l < LANES; l++) begin
      if (lane_enable[l] !== 1'b0) begin
        fail($sformatf("gate open in idle: lane %0d gate enable is %b", l, lane_enable[l]));
        idle_failed = 1'b1;
      end else if (lane_edges[l] != idle_lane_base[l]) begin
        fail($sformatf("clock edge in idle: lane %0d clock", l));
        idle_failed = 1'b1;
      end
    end
    for (int s = 0; s < SRAMS; s++)
      if (sram_edges[s] != idle_sram_base[s]) begin
        fail($sformatf("clock edge in idle: %s SRAM clock pin", sram_names[s]));
        idle_failed = 1'b1;
      end
  endtask

  task automatic check_reset_edges();
    string counts = "";
    for (int g = 0; g < GROUPS; g++) begin
      counts = {counts, $sformatf(" %s %0d", group_names[g], group_reset_edges[g])};
      if (group_reset_edges[g] == 0 && probe_reset_edges)
        fail($sformatf("reset %0d: %s group clock passed no edge while its reset copy was asserted",
                       resets_done, group_names[g]));
    end
    for (int l = 0; l < LANES; l++) begin
      counts = {counts, $sformatf(" lane%0d %0d", l, lane_reset_edges[l])};
      if (lane_reset_edges[l] == 0 && probe_reset_edges)
        fail($sformatf("reset %0d: lane %0d clock passed no edge while its reset copy was asserted",
                       resets_done, l));
    end
    $display("reset %0d: edges under reset%s, in_ready high %0d edges after the rise", resets_done, counts,
             ready_sample);
    // The gates must be closed once the reset copies have fallen: the block
    // is then idle and no input has come.
    if (reset_quiet) begin
      int quiet_errors = errors;
      reset_quiet = 1'b0;
      for (int g = 0; g < GROUPS; g++)
        if (group_quiet_edges[g] != 0)
          fail($sformatf("reset %0d: %s group clock passed %0d edges after its reset copy fell, with no input",
                         resets_done, group_names[g], group_quiet_edges[g]));
      for (int l = 0; l < LANES; l++)
        if (lane_quiet_edges[l] != 0)
          fail($sformatf("reset %0d: lane %0d clock passed %0d edges after its reset copy fell, with no input",
                         resets_done, l, lane_quiet_edges[l]));
      for (int s = 0; s < SRAMS; s++)
        if (sram_edges[s] != quiet_sram_base[s])
          fail($sformatf("reset %0d: %s SRAM clock pin rose %0d times after the reset, with no input",
                         resets_done, sram_names[s], sram_edges[s] - quiet_sram_base[s]));
      if (errors == quiet_errors)
        $display("reset %0d: no gated or SRAM clock edge after the reset copies fell, before the first input",
                 resets_done);
    end
  endtask

  // CYCLE MONITOR
  // Everything is sampled and driven at the falling edge. The outputs come
  // from registers, so a transfer at the next rising edge is known here.
  always @(negedge clk) begin
    logic         ready_now;
    logic         valid_now;
    logic [159:0] data_now;
    logic         done_now;
    logic         error_now;
    int           record;

    if (!stopped) begin
      cycle++;
      ready_now = in_ready;
      valid_now = out_valid;
      data_now = out_data;
      done_now = tc_done;
      error_now = tc_error;

      // Edges under reset
      // A gated register sees at a rising edge the reset copy of the falling edge before.
      for (int g = 0; g < GROUPS; g++)
        if (group_edges[g] != group_edges_seen[g] && group_reset_seen[g]) group_reset_edges[g]++;
      for (int l = 0; l < LANES; l++)
        if (lane_edges[l] != lane_edges_seen[l] && lane_reset_seen[l]) lane_reset_edges[l]++;
      // Edges after the reset copy has fallen, before any input
      if (reset_quiet) begin
        for (int g = 0; g < GROUPS; g++)
          if (group_edges[g] != group_edges_seen[g] && !group_reset_seen[g]) group_quiet_edges[g]++;
        for (int l = 0; l < LANES; l++)
          if (lane_edges[l] != lane_edges_seen[l] && !lane_reset_seen[l]) lane_quiet_edges[l]++;
      end
      // First writes
      // A packet's first write into the factor bank, the RHS bank or
      // stream_out loads at the next rising edge. The gate must pass that
      // edge and must have passed the one before it.
      if (!scan_en) begin
        if (dut.u_stream_in.start_factor === 1'b1 &&
            !(group_enable[0] === 1'b1 && group_edges[0] != group_edges_seen[0]))
          fail("first FACTOR write at an edge that the factor gate did not follow");
        if (dut.u_stream_in.start_keep === 1'b1 &&
            !(group_enable[2] === 1'b1 && group_edges[2] != group_edges_seen[2]))
          fail("first RHS write at an edge that the RHS gate did not follow");
        if (dut.u_stream_in.status_request === 1'b1 &&
            !(group_enable[3] === 1'b1 && group_edges[3] != group_edges_seen[3]))
          fail("STATUS request at an edge that the output gate did not follow");
      end
      group_edges_seen = group_edges;
      lane_edges_seen = lane_edges;
      group_reset_seen = group_reset;
      lane_reset_seen = lane_reset;

      // Reset sequence
      if (reset_active) begin
        reset_count++;
        if (reset_count >= RESET_QUIET_FROM && {ready_now, valid_now, done_now, error_now} !== 4'b0000)
          fail($sformatf("%0d cycles into reset: in_ready %b out_valid %b tc_done %b tc_error %b",
                         reset_count, ready_now, valid_now, done_now, error_now));
        // Whatever has not come out by now is cut off by the reset.
        if (reset_count == RESET_QUIET_FROM) begin
          while (want_next < want_kind.size()) begin
            if (!want_optional[want_next])
              fail($sformatf("event %0d (%s) cut off by a reset", want_next,
                             describe(want_kind[want_next], want_data[want_next])));
            want_next++;
          end
          offer_beats.delete();
          offer_record.delete();
          ignore_events = 1'b0;
        end
        if (reset_count >= reset_length) begin
          rst_n <= 1'b1;
          reset_active = 1'b0;
          release_cycle = cycle;
          ready_pending = 1'b1;
          reset_settling = 1'b1;
          reset_quiet = probe_quiet;
          for (int g = 0; g < GROUPS; g++) group_quiet_edges[g] = 0;
          for (int l = 0; l < LANES; l++) lane_quiet_edges[l] = 0;
          quiet_sram_base = sram_edges;
          last_activity = cycle;
        end
      end else if (ready_pending) begin
        if (ready_now === 1'b1) begin
          ready_pending = 1'b0;
          ready_sample = cycle - release_cycle;
        end else if (cycle - release_cycle >= READY_WITHIN) begin
          fail($sformatf("in_ready still low %0d edges after rst_n rose", cycle - release_cycle));
          ready_pending = 1'b0;
        end
      end
      if (reset_settling && !reset_active && cycle - release_cycle == RESET_SETTLED) begin
        reset_settling = 1'b0;
        check_reset_edges();
      end

      // Idle and shift probes
      if (idle_check) check_idle();
      else idle_armed = 1'b0;
      if (shift_check) begin
        shift_count++;
        for (int g = 0; g < GROUPS; g++)
          if (group_edges[g] - shift_group_base[g] != clk_edges - shift_clk_base)
            fail($sformatf("shift: %s group clock passed %0d of %0d edges", group_names[g],
                           group_edges[g] - shift_group_base[g], clk_edges - shift_clk_base));
        for (int l = 0; l < LANES; l++)
          if (lane_edges[l] - shift_lane_base[l] != clk_edges - shift_clk_base)
            fail($sformatf("shift: lane %0d clock passed %0d of %0d edges", l,
                           lane_edges[l] - shift_lane_base[l], clk_edges - shift_clk_base));
        for (int s = 0; s < SRAMS; s++)
          if (sram_edges[s] != shift_sram_base[s])
            fail($sformatf("shift: edge on the %s SRAM clock pin", sram_names[s]));
        if (shift_count >= shift_cycles) begin
          scan_en <= 1'b0;
          shift_check = 1'b0;
        end
      end else if (shift_request) begin
        shift_request = 1'b0;
        scan_en <= 1'b1;
        shift_check = 1'b1;
        shift_count = 0;
        shift_clk_base = clk_edges;
        shift_group_base = group_edges;
        shift_lane_base = lane_edges;
        shift_sram_base = sram_edges;
      end

      // Events of this cycle
      if (ignore_events) last_activity = cycle;
      else if (!(reset_active && reset_count >= RESET_QUIET_FROM)) begin
        if (done_now === 1'b1) take_event(error_now === 1'b1 ? EVENT_ERROR : EVENT_DONE, '0);
        if (valid_now === 1'b1 && out_ready) take_event(EVENT_BEAT, data_now);
      end

      // Input
      if (offer_beats.size() > 0 && !(reset_active && reset_count >= RESET_QUIET_FROM)) begin
        record = offer_record[0];
        reset_quiet = 1'b0;
        in_valid <= 1'b1;
        in_data <= offer_beats[0];
        if (record_offer[record] < 0) begin
          record_offer[record] = cycle;
          idle_check = 1'b0;
        end
        if (ready_now === 1'b1) begin
          if (record_first_taken[record] < 0) record_first_taken[record] = cycle;
          record_last_taken[record] = cycle;
          record_taken[record]++;
          void'(offer_beats.pop_front());
          void'(offer_record.pop_front());
          last_activity = cycle;
        end
      end else begin
        in_valid <= 1'b0;
        in_data <= '0;
      end

      if (cycle > max_cycles) finish_fail($sformatf("watchdog: %0d cycles", max_cycles));

      // Reset start
      if (!reset_active && (reset_request || (reset_record >= 0 && record_offer[reset_record] >= 0 &&
                                              cycle - record_offer[reset_record] == reset_delay))) begin
        rst_n <= 1'b0;
        reset_active = 1'b1;
        reset_count = 0;
        reset_length = RESET_CYCLES;
        reset_request = 1'b0;
        reset_record = -1;
        idle_check = 1'b0;
        resets_done++;
        for (int g = 0; g < GROUPS; g++) group_reset_edges[g] = 0;
        for (int l = 0; l < LANES; l++) lane_reset_edges[l] = 0;
      end
    end
  end

  // SEQUENCES
  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_events();
    while (!stopped && (want_next < want_kind.size() || offer_beats.size() > 0)) begin
      @(posedge clk);
      if (cycle - last_activity > PROGRESS_LIMIT) begin
        if (want_next < want_kind.size())
          finish_fail($sformatf("no progress for %0d cycles, waiting for event %0d (%s)", PROGRESS_LIMIT,
                                want_next, describe(want_kind[want_next], want_data[want_next])));
        else
          finish_fail($sformatf("no progress for %0d cycles, %0d beats not taken", PROGRESS_LIMIT,
                                offer_beats.size()));
      end
    end
  endtask

  task automatic wait_reset_done();
    wait (reset_active);
    wait (!reset_active && !reset_settling);
  endtask

  // The gates are probed for the whole window when probe_idle is set, and
  // the next packet is offered in the first cycle after it.
  task automatic idle_window(input int count);
    if (probe_idle) idle_check = 1'b1;
    wait_cycles(count);
  endtask

  // Cycles a packet needs after its last event before the block rests:
  // the inversion after a factor, a few cycles after anything else.
  function automatic int settle_cycles(input int packet);
    if (packet < 0) return 64;
    if (packet_type[packet] == TYPE_FACTOR && packet_nb[packet] != 0) return 1500 * packet_nb[packet];
    return 64;
  endfunction

  task automatic drain_check();
    wait_cycles(400);
    if (want_next < want_kind.size()) fail($sformatf("%0d events never came", want_kind.size() - want_next));
  endtask

  // The reset and shift benches take the case's first three packets (a
  // configuration, a factor and one tile) and its STATUS_REQ.
  function automatic bit first_tile_found();
    return packet_type.size() >= 3 && packet_type[0] == TYPE_CONFIG && packet_type[1] == TYPE_FACTOR &&
           packet_type[2] == TYPE_RHS && packet_events[2] > 1;
  endfunction

  task automatic run_first_tile(input int last_packet);
    int record;
    for (int p = 0; p <= last_packet; p++) begin
      record = offer_packet(p);
      expect_packet(p);
    end
    wait_events();
  endtask

  function automatic int find_packet(input logic [3:0] kind);
    foreach (packet_type[p])
      if (packet_type[p] == kind) return p;
    return -1;
  endfunction

  // BENCH 1: WAKE-UP
  // Every packet is offered in the first cycle after a long idle stretch,
  // and every case starts from a reset. The same run with the five group
  // enables forced high gives the reference latencies.
  task automatic run_wake();
    string       names [$];
    string       part;
    int          records [$];
    int          values [$];
    int          event_base;
    int          fd;
    int          case_number;
    int          number;
    int          count;
    int          reference;
    int          worst [5];
    int          best [5];
    int          slot;
    int          compared;
    int          packets;
    string       line;

    part = "";
    for (int i = 0; i < case_list.len(); i++) begin
      if (case_list.getc(i) == ",") begin
        if (part.len() > 0) names.push_back(part);
        part = "";
      end else part = {part, case_list.substr(i, i)};
    end
    if (part.len() > 0) names.push_back(part);

    if (latency_out != "" && latency_ref != "") begin
      finish_fail("+latency_out and +latency_ref exclude each other");
      return;
    end
    fd = 0;
    if (latency_out != "") fd = $fopen(latency_out, "w");
    if (latency_ref != "") fd = $fopen(latency_ref, "r");
    if ((latency_out != "" || latency_ref != "") && fd == 0) begin
      finish_fail($sformatf("cannot open %s%s", latency_out, latency_ref));
      return;
    end
    for (int k = 0; k < 5; k++) begin
      worst[k] = -1000000;
      best[k] = 1000000;
    end
    compared = 0;
    packets = 0;

    wait (!reset_active);
    foreach (names[c]) begin
      if (c > 0) begin
        reset_request = 1'b1;
        wait_reset_done();
      end
      load_case(names[c]);
      if (stopped) return;
      records.delete();
      event_base = want_kind.size();
      wait_cycles(settle_cycles(-1));
      foreach (packet_first[p]) begin
        idle_window(idle_cycles);
        records.push_back(offer_packet(p));
        expect_packet(p);
        wait_events();
        wait_cycles(settle_cycles(p));
      end
      idle_window(idle_cycles);
      idle_check = 1'b0;
      drain_check();
      if (stopped) return;
      $display("case %s: %0d packets, %0d events checked, each packet after %0d idle cycles", names[c],
               packet_first.size(), want_kind.size() - event_base, idle_cycles);
      packets += packet_first.size();

      // Latencies from the cycle the first beat was offered
      foreach (records[p]) begin
        values.delete();
        values.push_back(record_first_taken[records[p]] - record_offer[records[p]]);
        values.push_back(record_last_taken[records[p]] - record_offer[records[p]]);
        for (int e = packet_event_first[p]; e < packet_event_first[p] + packet_events[p]; e++)
          values.push_back(int'(want_cycle[event_base + e]) - record_offer[records[p]]);
        if (latency_out != "") begin
          line = $sformatf("%0d %0d %0d", c, p, values.size());
          foreach (values[i]) line = {line, $sformatf(" %0d", values[i])};
          $fdisplay(fd, "%s", line);
        end
        if (latency_ref != "") begin
          if ($fscanf(fd, "%d %d %d", case_number, number, count) != 3 || case_number != c || number != p ||
              count != values.size()) begin
            finish_fail($sformatf("%s: no figures for packet %0d of %s", latency_ref, p, names[c]));
            return;
          end
          slot = packet_type[p] >= TYPE_CONFIG && packet_type[p] <= TYPE_STATUS_REQ ? int'(packet_type[p]) - 1 : 4;
          for (int i = 0; i < count; i++) begin
            if ($fscanf(fd, "%d", reference) != 1) begin
              finish_fail($sformatf("%s: packet %0d of %s is cut short", latency_ref, p, names[c]));
              return;
            end
            reference -= latency_bias;
            if (values[i] - reference > worst[slot]) worst[slot] = values[i] - reference;
            if (values[i] - reference < best[slot]) best[slot] = values[i] - reference;
            if (values[i] - reference > WAKE_BUDGET)
              fail($sformatf("wake-up cost of %s packet %0d of %s: figure %0d is %0d cycles, %0d with the gates open",
                             type_name(packet_type[p]), p, names[c], i, values[i], reference));
            compared++;
          end
        end
      end
    end
    if (fd != 0) $fclose(fd);
    if (corrupt_event >= 0 && !corrupted) begin
      finish_fail($sformatf("+corrupt_event=%0d lies past the events of every case", corrupt_event));
      return;
    end
    $display("wake: %0d cases, %0d packets, %0d events checked", names.size(), packets, want_next);
    if (latency_ref != "") begin
      $display("wake: %0d latencies compared with %s", compared, latency_ref);
      for (int k = 0; k < 5; k++)
        if (worst[k] > -1000000)
          $display("FIGURE wake_cost %s %0d to %0d cycles", k < 4 ? type_name(4'(k + 1)) : "other", best[k],
                   worst[k]);
    end
  endtask

  // BENCH 2: RESET WITH EVERY GATE CLOSED
  task automatic run_reset_idle();
    int last;
    int status;
    int record;

    load_case(case_name);
    last = 2;
    status = find_packet(TYPE_STATUS_REQ);
    if (!first_tile_found() || status < 0) begin
      finish_fail($sformatf("case %s must start with a CONFIG, a FACTOR and an RHS packet and hold a STATUS_REQ",
                            case_name));
      return;
    end
    wait (!reset_active);
    run_first_tile(last);
    wait_cycles(settle_cycles(last));
    idle_window(idle_cycles);
    reset_request = 1'b1;
    wait_reset_done();

    // The reset state, then a whole tile
    record = offer_packet(status);
    expect_event(EVENT_BEAT, {TYPE_STATUS, 156'h0}, '1, 1'b0);
    run_first_tile(last);
    wait_cycles(settle_cycles(last));
    idle_window(idle_cycles);
    idle_check = 1'b0;
    drain_check();
    $display("reset_idle: %0d events checked", want_next);
  endtask

  // BENCH 3: RESET IN EVERY CYCLE OF THE WAKE-UP
  task automatic run_reset_wake();
    logic [3:0]   targets [3] = '{TYPE_FACTOR, TYPE_RHS, TYPE_STATUS_REQ};
    int           last;
    int           status;
    int           target;
    int           record;
    logic [159:0] status_mask;
    logic [159:0] status_data;
    int           escaped;
    string        note;

    load_case(case_name);
    last = 2;
    status = find_packet(TYPE_STATUS_REQ);
    if (!first_tile_found() || status < 0) begin
      finish_fail($sformatf("case %s must start with a CONFIG, a FACTOR and an RHS packet and hold a STATUS_REQ",
                            case_name));
      return;
    end
    // A status that a reset lets out can only be matched on its type and the configuration fields.
    status_mask = '0;
    status_mask[159:156] = '1;
    status_mask[95:32] = '1;
    status_data = '0;
    status_data[159:156] = TYPE_STATUS;
    status_data[64] = in_beats[packet_first[0]][0];
    status_data[67:65] = in_beats[packet_first[0]][3:1];
    status_data[69:68] = 2'b11;
    wait (!reset_active);

    foreach (targets[t])
      for (int k = 0; k <= last_delay; k++) begin
        target = targets[t] == TYPE_STATUS_REQ ? status : find_packet(targets[t]);
        for (int p = 0; p <= last && packet_type[p] != targets[t]; p++) begin
          record = offer_packet(p);
          expect_packet(p);
        end
        wait_events();
        wait_cycles(settle_cycles(targets[t] == TYPE_RHS ? 1 : last));
        idle_window(idle_cycles);
        reset_delay = k;
        target = offer_packet(target);
        reset_record = target;
        escaped = want_kind.size();
        if (targets[t] == TYPE_STATUS_REQ) expect_event(EVENT_BEAT, status_data, status_mask, 1'b1);
        wait_reset_done();
        note = "";
        if (targets[t] == TYPE_STATUS_REQ) begin
          if (want_cycle[escaped] != 0) note = ", its STATUS beat out";
          else note = ", no STATUS beat";
        end

        record = offer_packet(status);
        expect_event(EVENT_BEAT, {TYPE_STATUS, 156'h0}, '1, 1'b0);
        run_first_tile(last);
        if (stopped) return;
        $display("reset_wake: %s packet, reset %0d cycles after its first beat was offered, %0d of its beats taken%s",
                 type_name(targets[t]), k, record_taken[target], note);
      end
    wait_cycles(settle_cycles(last));
    idle_window(idle_cycles);
    idle_check = 1'b0;
    drain_check();
    $display("reset_wake: %0d resets after the first, %0d events checked", resets_done, want_next);
  endtask

  // BENCH 5: RESET DURING THE INVERSION
  // The case holds a CONFIG and a FACTOR whose every pivot is zero, then a
  // CONFIG, a clean FACTOR, an RHS packet and a STATUS_REQ. For every k from
  // first_delay to last_delay, the first half is offered and the reset falls
  // k cycles after the offer of its FACTOR; the second half follows as soon
  // as rst_n rises. Nothing of the first factor may reach the tile or the
  // status: the reset must stop the reciprocal that runs.
  task automatic run_reset_recip();
    int record;
    int target;

    // This bench judges the outputs alone.
    probe_reset_edges = 1'b0;
    load_case(case_name);
    if (packet_type.size() != 6 || packet_type[0] != TYPE_CONFIG || packet_type[1] != TYPE_FACTOR ||
        packet_type[2] != TYPE_CONFIG || packet_type[3] != TYPE_FACTOR || packet_type[4] != TYPE_RHS ||
        packet_type[5] != TYPE_STATUS_REQ || packet_events[0] != 0 || packet_events[1] != 0) begin
      finish_fail($sformatf("case %s must hold CONFIG, FACTOR, CONFIG, FACTOR, RHS and STATUS_REQ, %s",
                            case_name, "the first two without events"));
      return;
    end
    wait (!reset_active);
    for (int k = first_delay; k <= last_delay; k++) begin
      record = offer_packet(0);
      target = offer_packet(1);
      reset_delay = k;
      reset_record = target;
      wait (reset_active);
      wait (!reset_active);
      for (int p = 2; p <= 5; p++) begin
        record = offer_packet(p);
        expect_packet(p);
      end
      wait_events();
      if (stopped) return;
    end
    drain_check();
    $display("reset_recip: %0d resets after the first, at %0d to %0d cycles into the FACTOR, %0d events checked",
             resets_done, first_delay, last_delay, want_next);
  endtask

  // BENCH 4: SHIFT IN THE MIDDLE OF A SOLVE
  // Every group and lane clock must pass every edge and no SRAM clock pin
  // may see one. The solve is lost, so its events are not judged, and a
  // reset and a whole tile follow.
  task automatic run_shift();
    int last;
    int status;
    int record;
    int active;

    load_case(case_name);
    last = 2;
    status = find_packet(TYPE_STATUS_REQ);
    if (!first_tile_found() || status < 0) begin
      finish_fail($sformatf("case %s must start with a CONFIG, a FACTOR and an RHS packet and hold a STATUS_REQ",
                            case_name));
      return;
    end
    wait (!reset_active);
    run_first_tile(1);
    wait_cycles(settle_cycles(1));
    ignore_events = 1'b1;
    record = offer_packet(last);
    wait (offer_beats.size() == 0);
    // The probe proves something only while the macros are in use.
    active = 0;
    foreach (sram_edges[s]) active -= sram_edges[s];
    wait_cycles(16);
    foreach (sram_edges[s]) active += sram_edges[s];
    if (active == 0) fail("shift: no SRAM clock edge in the 16 cycles before the shift");
    shift_request = 1'b1;
    wait (shift_check);
    wait (!shift_check);
    reset_request = 1'b1;
    wait_reset_done();

    record = offer_packet(status);
    expect_event(EVENT_BEAT, {TYPE_STATUS, 156'h0}, '1, 1'b0);
    run_first_tile(last);
    wait_cycles(settle_cycles(last));
    idle_window(idle_cycles);
    idle_check = 1'b0;
    drain_check();
    $display("shift: %0d SRAM edges in the 16 cycles before, %0d cycles with scan_en high, %0d events checked",
             active, shift_cycles, want_next);
  endtask

  // MAIN
  initial begin
    int    value;
    string options;

    if (!$value$plusargs("test=%s", test_name)) test_name = "wake";
    if (!$value$plusargs("cases=%s", case_list)) case_list = "nb_lower";
    case_name = case_list;
    if (!$value$plusargs("case_dir=%s", case_dir)) case_dir = "tests/cases";
    if (!$value$plusargs("latency_out=%s", latency_out)) latency_out = "";
    if (!$value$plusargs("latency_ref=%s", latency_ref)) latency_ref = "";
    if (!$value$plusargs("latency_bias=%d", latency_bias)) latency_bias = 0;
    if (!$value$plusargs("idle=%d", idle_cycles)) idle_cycles = 2000;
    if (!$value$plusargs("corrupt_event=%d", corrupt_event)) corrupt_event = -1;
    if (!$value$plusargs("first_delay=%d", first_delay)) first_delay = 0;
    if (!$value$plusargs("last_delay=%d", last_delay)) last_delay = 15;
    if (!$value$plusargs("shift_cycles=%d", shift_cycles)) shift_cycles = 64;
    if (!$value$plusargs("max_cycles=%d", max_cycles)) max_cycles = 1000000;
    hold_open = $test$plusargs("hold_open");
    probe_idle = !hold_open;
    if ($value$plusargs("probe_idle=%d", value)) probe_idle = value != 0;
    probe_quiet = !hold_open;
    if ($value$plusargs("probe_quiet=%d", value)) probe_quiet = value != 0;

    options = "";
    if (hold_open) options = {options, " hold_open"};
    if (probe_idle) options = {options, " probed"};
    $display("run test=%s cases=%s idle=%0d%s period %0.3f ns", test_name, case_name, idle_cycles, options,
             period_ns);

    // The reference run keeps every group gate open.
    if (hold_open) begin
      force dut.u_group_factor.enable = 1'b1;
      force dut.u_group_recip.enable = 1'b1;
      force dut.u_group_rhs.enable = 1'b1;
      force dut.u_group_output.enable = 1'b1;
      force dut.u_group_schedule.enable = 1'b1;
    end
    if ($test$plusargs("hold_closed")) force dut.u_group_factor.enable = 1'b0;

    case (test_name)
      "wake":       run_wake();
      "reset_idle": run_reset_idle();
      "reset_wake": run_reset_wake();
      "shift":      run_shift();
      "reset_recip": run_reset_recip();
      default:      finish_fail($sformatf("unknown test %s", test_name));
    endcase

    if (errors != 0) finish_fail($sformatf("%0d errors", errors));
    if (!stopped) begin
      $display("BENCH PASS");
      $finish;
    end
  end

endmodule
