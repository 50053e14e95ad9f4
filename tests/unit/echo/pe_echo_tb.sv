// Echo cluster unit testbench

`timescale 1ns/1ps

module pe_echo_tb;

  parameter int TAPS = 8;

  localparam int BINS = 1024;
  localparam int READY_LIMIT = TAPS + 8;
  localparam int LATENCY_LIMIT = 2 * TAPS + 7;

  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        scan_en = 1'b0;
  logic        tap_valid = 1'b0;
  logic [8:0]  tap_index = 9'd0;
  logic [31:0] tap_power_low = 32'd0;
  logic [31:0] tap_power_high = 32'd0;
  logic        report_request = 1'b0;
  logic [15:0] report_n = 16'd0;
  logic [15:0] report_t = 16'd0;
  logic        report_valid = 1'b0;
  logic        report_closed = 1'b0;
  logic        report_overrun = 1'b0;
  logic        tracker_ready;
  logic        echo_valid;
  logic        echo_ready = 1'b1;
  logic        echo_last;
  logic [63:0] echo_data;
  logic        ev_report_sent;
  logic        ev_report_dropped;
  logic        ev_invalid_report;
  logic        status_report_waiting;

  pe_echo #(
    .TAPS (TAPS)
  ) dut (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .scan_en               (scan_en),
    .tap_valid             (tap_valid),
    .tap_index             (tap_index),
    .tap_power_low         (tap_power_low),
    .tap_power_high        (tap_power_high),
    .report_request        (report_request),
    .report_n              (report_n),
    .report_t              (report_t),
    .report_valid          (report_valid),
    .report_closed         (report_closed),
    .report_overrun        (report_overrun),
    .tracker_ready         (tracker_ready),
    .echo_valid            (echo_valid),
    .echo_ready            (echo_ready),
    .echo_last             (echo_last),
    .echo_data             (echo_data),
    .ev_report_sent        (ev_report_sent),
    .ev_report_dropped     (ev_report_dropped),
    .ev_invalid_report     (ev_invalid_report),
    .status_report_waiting (status_report_waiting)
  );

  // 120 MHz fabric clock
  always #4.1665 clk = ~clk;

  logic [31:0] profile [BINS];
  logic [64:0] expected_words [$];
  int          peaks [$];
  bit          streamed = 1'b0;
  int          ready_mode = 0;
  int          errors = 0;
  int          words_checked = 0;
  int          reports_expected = 0;
  int          reports_taken = 0;
  int          drops_expected = 0;
  int          invalid_expected = 0;
  int          taps_reported = 0;
  int          ties_reported = 0;
  int          latency;
  int          cycle = 0;
  int          last_tap_cycle = 0;
  int          last_word_cycle = 0;
  int          seed;
  int          symbols;
  int          dump_file = 0;
  string       dump_name;
  int          end_bins_reported [4] = '{0, 0, 0, 0};
  bit          sent_due = 1'b0;
  bit          dropped_due = 1'b0;
  bit          sent_late = 1'b0;
  bit          dropped_late = 1'b0;
  bit          invalid_due = 1'b0;
  bit          holding = 1'b0;
  logic [63:0] held_data;
  logic        held_last;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("[%0t] ERROR %s", $time, message);
    end
  endtask

  // reference of the tap rule
  function automatic bit stronger(input int a, input int b);
    return profile[a] > profile[b] || (profile[a] == profile[b] && a < b);
  endfunction

  task automatic build_report(input logic valid, input logic [15:0] n, input logic [15:0] t,
                              input logic closed, input logic overrun, input bit taps_present);
    int best;
    logic [63:0] word;
    logic [31:0] previous_power;
    logic [64:0] queued;

    expected_words.push_back({1'b0, 16'hEC40, 8'(TAPS), 5'd0, overrun, closed, valid, t, n});

    peaks.delete();
    if (valid && taps_present) begin
      for (int b = 0; b < BINS; b++) begin
        if (profile[b] > profile[(b + BINS - 1) % BINS] && profile[b] >= profile[(b + 1) % BINS]) begin
          peaks.push_back(b);
        end
      end
    end

    previous_power = 32'd0;
    for (int k = 0; k < TAPS; k++) begin
      best = -1;
      for (int i = 0; i < peaks.size(); i++) begin
        if (best < 0 || stronger(peaks[i], peaks[best])) begin
          best = i;
        end
      end
      word = 64'd0;
      if (best >= 0) begin
        word = {15'd0, 1'b1, 6'd0, 10'(peaks[best]), profile[peaks[best]]};
        if (k > 0 && profile[peaks[best]] == previous_power) begin
          ties_reported++;
        end
        previous_power = profile[peaks[best]];
        taps_reported++;
        case (peaks[best])
          0: end_bins_reported[0]++;
          511: end_bins_reported[1]++;
          512: end_bins_reported[2]++;
          1023: end_bins_reported[3]++;
          default: ;
        endcase
        peaks.delete(best);
      end
      expected_words.push_back({k == TAPS - 1, word});
    end

    // write the profile and its words for the cross-check with the model
    if (dump_file != 0 && valid && taps_present) begin
      $fwrite(dump_file, "%0d", TAPS);
      for (int b = 0; b < BINS; b++) begin
        $fwrite(dump_file, " %h", profile[b]);
      end
      for (int i = expected_words.size() - TAPS; i < expected_words.size(); i++) begin
        queued = expected_words[i];
        $fwrite(dump_file, " %h", queued[63:0]);
      end
      $fwrite(dump_file, "\n");
    end
  endtask

  // check the stream, predict drops and count events
  always @(posedge clk) begin
    logic [64:0] expected;
    bit          taken;

    cycle++;
    if (tap_valid && tap_index == 9'd511) begin
      last_tap_cycle = cycle;
    end
    if (echo_valid && echo_ready && echo_last) begin
      last_word_cycle = cycle;
    end

    if (!rst_n) begin
      if (echo_valid !== 1'b0) begin
        fail("echo_valid not low during reset");
      end
      holding = 1'b0;
      sent_due = 1'b0;
      dropped_due = 1'b0;
      sent_late = 1'b0;
      dropped_late = 1'b0;
      invalid_due = 1'b0;
    end else begin
      if ((^{echo_valid, echo_last, tracker_ready, status_report_waiting, ev_report_sent, ev_report_dropped, ev_invalid_report}) === 1'bx) begin
        fail("control output unknown after reset");
      end

      if (status_report_waiting !== (expected_words.size() != 0)) begin
        fail($sformatf("status_report_waiting %0d with %0d words outstanding", status_report_waiting, expected_words.size()));
      end

      if (holding && (echo_valid !== 1'b1 || echo_data !== held_data || echo_last !== held_last)) begin
        fail("echo word changed before it was accepted");
      end
      holding = echo_valid && !echo_ready;
      held_data = echo_data;
      held_last = echo_last;

      if (echo_valid && echo_ready) begin
        if (expected_words.size() == 0) begin
          fail($sformatf("unexpected echo word %h", echo_data));
        end else begin
          expected = expected_words.pop_front();
          words_checked++;
          if (echo_data !== expected[63:0] || echo_last !== expected[64]) begin
            fail($sformatf("echo word %h last %0d, expected %h last %0d", echo_data, echo_last, expected[63:0], expected[64]));
          end
        end
      end

      taken = 1'b0;
      if (report_request) begin
        reports_expected++;
        if (!report_valid) begin
          invalid_expected++;
        end
        taken = expected_words.size() == 0;
        if (taken) begin
          reports_taken++;
          build_report(report_valid, report_n, report_t, report_closed, report_overrun, streamed);
        end else begin
          drops_expected++;
        end
        streamed = 1'b0;
      end

      // the sent and dropped events leave two cycles after their cause, the invalid one a cycle after
      if (ev_report_sent !== sent_late || ev_report_dropped !== dropped_late || ev_invalid_report !== invalid_due) begin
        fail($sformatf("events sent %0d dropped %0d invalid %0d, expected %0d %0d %0d", ev_report_sent,
                       ev_report_dropped, ev_invalid_report, sent_late, dropped_late, invalid_due));
      end
      sent_late = sent_due;
      dropped_late = dropped_due;
      sent_due = echo_valid && echo_ready && echo_last;
      dropped_due = report_request && !taken;
      invalid_due = report_request && !report_valid;
    end
  end

  // drive echo_ready by mode: always, half, mostly, never
  always @(negedge clk) begin
    case (ready_mode)
      0: echo_ready = 1'b1;
      1: echo_ready = 1'($urandom_range(0, 1));
      2: echo_ready = $urandom_range(0, 9) != 0;
      default: echo_ready = 1'b0;
    endcase
  end

  // fill the profile by kind
  task automatic make_profile(input int kind);
    logic [31:0] level;
    logic [31:0] low_level;
    logic [31:0] high_level;
    logic [31:0] pick [4];
    int run;
    int phase;

    level = $urandom();
    case (kind)
      // uniform 32-bit powers
      0: begin
        for (int b = 0; b < BINS; b++) profile[b] = $urandom();
      end
      // four levels, many ties and plateaus
      1: begin
        for (int b = 0; b < BINS; b++) profile[b] = $urandom_range(0, 3);
      end
      // plateaus of random length
      2: begin
        run = 0;
        for (int b = 0; b < BINS; b++) begin
          if (run == 0) begin
            level = $urandom_range(0, 7);
            run = $urandom_range(1, 20);
          end
          profile[b] = level;
          run--;
        end
      end
      // all equal
      3: begin
        for (int b = 0; b < BINS; b++) profile[b] = level;
      end
      // all zero
      4: begin
        for (int b = 0; b < BINS; b++) profile[b] = 32'd0;
      end
      // every other bin a peak, with one level per half
      5: begin
        low_level = $urandom_range(1, 3);
        high_level = $urandom_range(1, 3);
        phase = $urandom_range(0, 1);
        for (int b = 0; b < BINS; b++) begin
          profile[b] = ((b % 2) == phase) ? (b < 512 ? low_level : high_level) : 32'd0;
        end
      end
      // small levels around both lane ends, random elsewhere
      6: begin
        level = ($urandom_range(0, 1) == 1) ? 32'($urandom_range(2, 9)) : $urandom();
        if (level < 32'd2 || level == 32'hFFFF_FFFF) begin
          level = 32'd2;
        end
        pick[0] = 32'd0;
        pick[1] = level - 1;
        pick[2] = level;
        pick[3] = level + 1;
        for (int b = 0; b < BINS; b++) profile[b] = $urandom() % level;
        for (int b = 1021; b < 1027; b++) profile[b % BINS] = pick[$urandom_range(0, 3)];
        for (int b = 509; b < 515; b++) profile[b] = pick[$urandom_range(0, 3)];
      end
      // full scale
      7: begin
        pick[0] = 32'hFFFF_FFFF;
        pick[1] = 32'hFFFF_FFFE;
        pick[2] = 32'h8000_0000;
        pick[3] = 32'd0;
        for (int b = 0; b < BINS; b++) profile[b] = pick[$urandom_range(0, 3)];
      end
      // two levels, many taps of equal power in both lanes
      8: begin
        for (int b = 0; b < BINS; b++) profile[b] = ($urandom_range(0, 1) == 1) ? level : 32'd0;
      end
      // sparse peaks over zero
      9: begin
        for (int b = 0; b < BINS; b++) profile[b] = ($urandom_range(0, 63) == 0) ? $urandom() : 32'd0;
      end
      // a single rise and fall
      default: begin
        phase = $urandom_range(0, BINS - 1);
        for (int b = 0; b < BINS; b++) profile[(phase + b) % BINS] = (b < 512) ? 32'(b) : 32'(BINS - b);
      end
    endcase
  endtask

  // stream the profile, with gaps
  task automatic send_profile(input int gap_percent);
    for (int j = 0; j < 512; j++) begin
      while ($urandom_range(0, 99) < gap_percent) begin
        @(negedge clk);
        tap_valid = 1'b0;
      end
      @(negedge clk);
      tap_valid = 1'b1;
      tap_index = 9'(j);
      tap_power_low = profile[j];
      tap_power_high = profile[j + 512];
    end
    @(negedge clk);
    tap_valid = 1'b0;
    tap_power_low = $urandom();
    tap_power_high = $urandom();
    streamed = 1'b1;
  endtask

  // issue one request and check that the tracker is ready again in time
  task automatic request_report(input logic valid);
    int waited;

    while (!tracker_ready) begin
      @(negedge clk);
    end
    report_request = 1'b1;
    report_n = 16'($urandom());
    report_t = 16'($urandom());
    report_valid = valid;
    report_closed = 1'($urandom_range(0, 1));
    report_overrun = 1'($urandom_range(0, 1));
    @(negedge clk);
    report_request = 1'b0;
    waited = 1;
    while (!tracker_ready) begin
      @(negedge clk);
      waited++;
      if (waited > READY_LIMIT) begin
        fail($sformatf("tracker_ready low for more than %0d cycles", READY_LIMIT));
        break;
      end
    end
  endtask

  task automatic symbol(input int kind, input int gap_percent, input logic valid);
    make_profile(kind);
    send_profile(gap_percent);
    repeat ($urandom_range(0, 3)) @(negedge clk);
    request_report(valid);
  endtask

  task automatic drain();
    int waited;

    waited = 0;
    while (expected_words.size() != 0 && waited < 100000) begin
      @(negedge clk);
      waited++;
    end
    repeat (4) @(negedge clk);
  endtask

  task automatic apply_reset(input int cycles);
    rst_n = 1'b0;
    tap_valid = 1'b0;
    report_request = 1'b0;
    expected_words.delete();
    streamed = 1'b0;
    repeat (cycles) @(negedge clk);
    rst_n = 1'b1;
  endtask

  // report the totals of a phase
  task automatic check_events(input string phase);
    $display("[%0t] %s: %0d reports, %0d dropped, %0d invalid, %0d words checked, %0d errors",
             $time, phase, reports_expected, drops_expected, invalid_expected, words_checked, errors);
  endtask

  // release the next request in the cycle that the last word is accepted, or one cycle earlier
  task automatic request_at_last_word(input int early);
    int guard;

    ready_mode = 0;
    request_report(1'b1);
    guard = 0;
    while (guard < 1000) begin
      @(negedge clk);
      guard++;
      if (echo_valid && expected_words.size() == early + 1) begin
        break;
      end
    end
    request_report(1'b1);
  endtask

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("symbols=%d", symbols)) begin
      symbols = 200;
    end
    $display("pe_echo unit test, TAPS %0d, seed %0d", TAPS, seed);
    void'($urandom(seed));
    if ($value$plusargs("dump=%s", dump_name)) begin
      dump_file = $fopen(dump_name, "w");
    end

    // Assert the reset with an edge, as the synchronizer does. The tracker
    // sits behind a clock gate and would not see a level alone.
    #1;
    apply_reset(5);

    // report after reset, in the first cycle after its release
    apply_reset(3);
    request_report(1'b1);
    drain();
    check_events("first request after reset");

    // profiles of every kind at full rate
    for (int kind = 0; kind <= 10; kind++) begin
      for (int i = 0; i < 4; i++) begin
        symbol(kind, 0, 1'b1);
      end
    end
    drain();
    check_events("every profile kind");

    // random kinds, gaps and stalls
    for (int i = 0; i < symbols; i++) begin
      ready_mode = $urandom_range(0, 2);
      symbol($urandom_range(0, 10), ($urandom_range(0, 1) == 1) ? 0 : $urandom_range(1, 30), $urandom_range(0, 7) != 0);
      if ($urandom_range(0, 3) == 0) begin
        request_report(1'($urandom_range(0, 1)));
      end
      if (i % 50 == 49) begin
        check_events($sformatf("random symbols %0d", i + 1));
      end
    end
    ready_mode = 0;
    drain();
    check_events("random symbols");

    // held stream drops the reports behind it
    ready_mode = 3;
    symbol(0, 0, 1'b1);
    repeat (20) @(negedge clk);
    symbol(1, 5, 1'b1);
    request_report(1'b0);
    symbol(8, 0, 1'b1);
    ready_mode = 0;
    drain();
    symbol(6, 0, 1'b1);
    drain();
    check_events("held stream");

    // back-to-back requests on a stalling stream
    for (int i = 0; i < 200; i++) begin
      ready_mode = $urandom_range(1, 2);
      request_report(1'($urandom_range(0, 1)));
    end
    ready_mode = 0;
    drain();
    check_events("back-to-back requests");

    // a request in the cycle of the last accept is taken, one cycle earlier it is dropped
    request_at_last_word(0);
    drain();
    request_at_last_word(1);
    drain();
    check_events("request at the last word");

    // measure from the last tap to the last word, with the request two cycles after the tap
    ready_mode = 0;
    make_profile(0);
    send_profile(0);
    @(negedge clk);
    request_report(1'b1);
    drain();
    latency = last_word_cycle - last_tap_cycle;
    $display("[%0t] latency from the last tap to the last word: %0d cycles", $time, latency);
    if (latency > LATENCY_LIMIT) begin
      fail($sformatf("latency %0d cycles over %0d", latency, LATENCY_LIMIT));
    end

    // reset in the middle of a stream and of a report
    make_profile(0);
    fork
      send_profile(0);
      begin
        repeat ($urandom_range(10, 500)) @(negedge clk);
        apply_reset(4);
      end
    join_any
    disable fork;
    tap_valid = 1'b0;
    streamed = 1'b0;
    symbol(6, 0, 1'b1);
    ready_mode = 3;
    symbol(5, 0, 1'b1);
    repeat (5) @(negedge clk);
    apply_reset(2);
    ready_mode = 0;
    symbol(1, 0, 1'b1);
    drain();
    $display("[%0t] reset in mid-traffic: %0d errors", $time, errors);

    $display("pe_echo TAPS %0d: %0d reports, %0d taken, %0d dropped, %0d taps (%0d after an equal power), %0d words",
             TAPS, reports_expected, reports_taken, drops_expected, taps_reported, ties_reported, words_checked);
    $display("taps reported at bins 0, 511, 512, 1023: %0d %0d %0d %0d",
             end_bins_reported[0], end_bins_reported[1], end_bins_reported[2], end_bins_reported[3]);
    if (drops_expected < 3 || ties_reported == 0 || reports_taken < 100) begin
      fail("the run did not reach drops, equal powers or enough reports");
    end
    for (int i = 0; i < 4; i++) begin
      if (end_bins_reported[i] == 0) begin
        fail("the run reported no tap at one of the lane ends");
      end
    end
    if (dump_file != 0) begin
      $fclose(dump_file);
    end
    if (errors == 0) begin
      $display("PASS pe_echo TAPS %0d", TAPS);
    end else begin
      $display("FAIL pe_echo TAPS %0d: %0d errors", TAPS, errors);
    end
    $finish;
  end

  // stop a hung run
  initial begin
    #50ms;
    $display("FAIL pe_echo TAPS %0d: watchdog", TAPS);
    $finish;
  end

endmodule
