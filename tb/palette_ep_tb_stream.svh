// Echo stream checks and report comparison

  typedef enum int {READY_HIGH, READY_HELD, READY_RANDOM} ready_policy_t;
  typedef enum int {COMPARE_CASE, COMPARE_DIRECTED, COMPARE_FORMAT} compare_mode_t;
  typedef enum int {RULE_EXACT, RULE_NOT_VALID, RULE_LOOSE} report_rule_t;

  ready_policy_t ready_policy = READY_HIGH;
  int ready_percent = 60;

  task automatic drive_echo_ready();
    case (ready_policy)
      READY_HIGH: echo_ready <= 1'b1;
      READY_HELD: echo_ready <= 1'b0;
      default:    echo_ready <= ($urandom_range(99) < ready_percent);
    endcase
  endtask

  // expected reports, filled from the case
  localparam int REPORT_LIMIT = 1 << 18;
  logic [63:0] report_words [REPORT_LIMIT];
  int report_count = 0;
  int report_start [$];
  int report_symbol [$];

  // report on the stream
  compare_mode_t compare_mode = COMPARE_CASE;
  int            expected_taps = -1;
  int            rx_word = 0;
  int            rx_taps = 0;
  logic [63:0]   rx_header = '0;
  int            rx_report = -1;
  report_rule_t  rx_rule = RULE_EXACT;
  int            rx_next = 0;
  logic [31:0]   rx_last_power = '0;
  logic [9:0]    rx_last_bin = '0;
  bit            rx_tap_seen = 1'b0;
  bit            rx_empty_seen = 1'b0;
  int            reports_received = 0;
  int            reports_dropped = 0;
  bit            drops_allowed = 1'b0;

  // bench-built expectations for directed symbols; an overrun report may never be sent
  logic [63:0] directed_header [$];
  logic [63:0] directed_mask [$];
  bit          directed_skips_allowed = 1'b0;
  int          directed_skipped = 0;

  // subframes restarted by a sample reset (symbol numbers of the case)
  int restart_symbols [$];

  // latency of valid reports
  bit          measure_latency = 1'b0;
  int          worst_latency = -1;
  int          latency_reports = 0;
  longint      end_take_cycle [int];

  // stream protocol at every edge
  bit          stream_waiting = 1'b0;
  logic [63:0] stream_held_data = '0;
  logic        stream_held_last = 1'b0;

  task automatic check_stream();
    if (fabric_held()) begin
      if (seen_echo_valid !== 1'b0) fail("echo_valid is high during the fabric reset");
      stream_waiting = 1'b0;
      rx_word = 0;
      return;
    end

    if (stream_waiting) begin
      if (seen_echo_valid !== 1'b1) fail("echo_valid fell before its word was accepted");
      if (seen_echo_data !== stream_held_data || seen_echo_last !== stream_held_last) begin
        fail($sformatf("echo word changed from 0x%016h to 0x%016h before it was accepted", stream_held_data,
                       seen_echo_data));
      end
    end

    if (seen_echo_valid === 1'b1 && seen_echo_ready === 1'b1) begin
      receive_word(seen_echo_data, seen_echo_last);
    end
    stream_waiting = seen_echo_valid === 1'b1 && seen_echo_ready !== 1'b1;
    stream_held_data = seen_echo_data;
    stream_held_last = seen_echo_last;
  endtask

  function automatic string word_mismatch(input int index, input logic [63:0] expected, input logic [63:0] seen);
    return $sformatf("echo word %0d: expected 0x%016h, seen 0x%016h", index, expected, seen);
  endfunction

  // Dy of a case report, from n - t + 1 in its header
  function automatic int report_dy(input int index);
    logic [15:0] distance;

    distance = report_words[report_start[index]][15:0] - report_words[report_start[index]][31:16] + 16'd1;
    return int'(distance);
  endfunction

  // how a case report is compared after the sample resets of the run
  function automatic report_rule_t rule_for(input int index);
    int symbol = report_symbol[index];

    foreach (restart_symbols[i]) begin
      if (symbol >= restart_symbols[i] - 4 && symbol < restart_symbols[i]) return RULE_LOOSE;
    end
    foreach (restart_symbols[i]) begin
      if (symbol >= restart_symbols[i] && symbol < restart_symbols[i] + 2 * report_dy(index) - 2) begin
        return RULE_NOT_VALID;
      end
    end
    return RULE_EXACT;
  endfunction

  function automatic logic [63:0] expected_word(input int index, input int word);
    logic [63:0] model_word = report_words[report_start[index] + word];

    case (rx_rule)
      RULE_NOT_VALID: return word == 0 ? (model_word & ~(64'd1 << 32)) : 64'd0;
      RULE_LOOSE:     return (word == 0 || rx_header[32]) ? model_word : 64'd0;
      default:        return model_word;
    endcase
  endfunction

  // find the case report for a header
  task automatic match_case_header(input logic [63:0] header);
    int index = rx_next;
    logic [63:0] expected;

    if (index >= report_count) begin
      fail($sformatf("report of symbol %0d arrived after all %0d expected reports", header[15:0],
                     report_count));
    end
    if (drops_allowed) begin
      while (index < report_count && report_words[report_start[index]][15:0] !== header[15:0]) index++;
      if (index == report_count) begin
        fail(word_mismatch(report_start[rx_next], report_words[report_start[rx_next]], header));
      end
      if (index > rx_next) begin
        note($sformatf("%0d report(s) dropped before symbol %0d", index - rx_next, header[15:0]));
        reports_dropped += index - rx_next;
      end
    end
    rx_report = index;
    rx_next = index + 1;
    rx_rule = rule_for(index);
    expected = expected_word(index, 0);

    // A report near a sample reset may lose its valid bit or be closed, but keeps its numbers.
    if (rx_rule == RULE_LOOSE && header[32] !== 1'b1) begin
      if ({header[63:35], header[31:0]} !== {expected[63:35], expected[31:0]}) begin
        fail(word_mismatch(report_start[index], expected, header));
      end
    end else if (header !== expected) begin
      fail(word_mismatch(report_start[index], expected, header));
    end
  endtask

  task automatic begin_report(input logic [63:0] header);
    logic [63:0] expected;
    logic [63:0] mask;

    rx_header = header;
    if (header[63:48] !== 16'hEC40) fail($sformatf("header 0x%016h has no 0xEC40 marker", header));
    if (header[39:35] !== 5'd0) fail($sformatf("header 0x%016h has reserved bits set", header));
    rx_taps = int'(header[47:40]);
    if (expected_taps < 0) begin
      if (rx_taps < 4 || rx_taps > 16) fail($sformatf("header 0x%016h gives TAPS %0d", header, rx_taps));
      expected_taps = rx_taps;
    end else if (rx_taps != expected_taps) begin
      fail($sformatf("header 0x%016h gives TAPS %0d, expected %0d", header, rx_taps, expected_taps));
    end
    rx_tap_seen = 1'b0;
    rx_empty_seen = 1'b0;

    case (compare_mode)
      COMPARE_CASE: begin
        match_case_header(header);
      end
      COMPARE_DIRECTED: begin
        if (directed_header.size() == 0) fail($sformatf("unexpected report 0x%016h", header));
        expected = directed_header.pop_front();
        mask = directed_mask.pop_front();
        while (directed_skips_allowed && expected[34] && directed_header.size() != 0 &&
               expected[15:0] !== header[15:0]) begin
          directed_skipped++;
          expected = directed_header.pop_front();
          mask = directed_mask.pop_front();
        end
        if ((header & mask) !== (expected & mask)) begin
          fail($sformatf("directed report: expected 0x%016h under mask 0x%016h, seen 0x%016h", expected,
                         mask, header));
        end
      end
      default: begin
      end
    endcase
  endtask

  task automatic check_tap(input logic [63:0] word);
    logic [63:0] expected;

    if (word[47:42] !== 6'd0 || word[63:49] !== 15'd0) begin
      fail($sformatf("tap word 0x%016h has reserved bits set", word));
    end
    if (word[48] !== 1'b1 && word !== 64'd0) fail($sformatf("empty tap word 0x%016h is not zero", word));
    if (rx_header[32] !== 1'b1 && word !== 64'd0) begin
      fail($sformatf("tap word 0x%016h in a report that is not valid", word));
    end

    // strongest first, lower bin first among equal powers, empty entries last
    if (word[48] === 1'b1) begin
      if (rx_empty_seen) fail("tap follows an empty entry");
      if (rx_tap_seen && (word[31:0] > rx_last_power || (word[31:0] == rx_last_power &&
                                                          word[41:32] <= rx_last_bin))) begin
        fail($sformatf("taps out of order: power %0d bin %0d after power %0d bin %0d", word[31:0],
                       word[41:32], rx_last_power, rx_last_bin));
      end
      rx_tap_seen = 1'b1;
      rx_last_power = word[31:0];
      rx_last_bin = word[41:32];
    end else begin
      rx_empty_seen = 1'b1;
    end

    if (compare_mode == COMPARE_CASE) begin
      expected = expected_word(rx_report, rx_word);
      if (word !== expected) fail(word_mismatch(report_start[rx_report] + rx_word, expected, word));
    end
  endtask

  task automatic end_report();
    int symbol;
    int latency;
    string text;

    reports_received++;
    text = $sformatf("report of symbol %0d", rx_header[15:0]);
    if (rx_header[32] !== 1'b1) text = {text, ", not valid"};
    if (rx_header[33] === 1'b1) text = {text, ", closed"};
    if (rx_header[34] === 1'b1) text = {text, ", overrun"};
    if (compare_mode == COMPARE_CASE) begin
      symbol = report_symbol[rx_report];
      text = $sformatf("%s, %0d of %0d expected", text, rx_report + 1, report_count);
      if (measure_latency && rx_header[32] === 1'b1) begin
        if (!end_take_cycle.exists(symbol)) begin
          fail($sformatf("valid report of symbol %0d has no pilot marked as its last", symbol));
        end
        latency = int'(fabric_cycle - end_take_cycle[symbol]);
        latency_reports++;
        if (latency > worst_latency) worst_latency = latency;
        text = $sformatf("%s, latency %0d cycles", text, latency);
        if (latency >= LATENCY_LIMIT) begin
          fail($sformatf("report of symbol %0d took %0d fabric_clk cycles, limit %0d", symbol, latency,
                         LATENCY_LIMIT));
        end
      end
    end
    note(text);
  endtask

  task automatic receive_word(input logic [63:0] word, input logic last);
    if (rx_word == 0) begin
      begin_report(word);
    end else begin
      check_tap(word);
    end
    if (last !== (rx_word == rx_taps)) begin
      fail($sformatf("echo_last is %b on word %0d of a report with %0d taps", last, rx_word, rx_taps));
    end
    if (rx_word == rx_taps) begin
      end_report();
      rx_word = 0;
    end else begin
      rx_word++;
    end
  endtask
