// Resets at random phases and the interpolation race

  // reports as the stream delivered them, cut reports left out
  logic [63:0] logged_header [$];
  logic [63:0] logged_tap [$];
  logic [63:0] partial_report [$];

  // Symbol numbering on the stream, checked while the flag is set. A report that is ready while
  // the previous one is still on the stream is dropped, so the numbers skipped since the last
  // fabric reset must add up to REPORT_DROP_COUNT.
  bit numbering_checked = 1'b0;
  bit numbering_restarted = 1'b1;
  int last_symbol = -1;
  int numbers_skipped = 0;

  always @(fabric_tick) begin
    if (fabric_held()) begin
      partial_report.delete();
      numbering_restarted = 1'b1;
    end else if (seen_echo_valid === 1'b1 && seen_echo_ready === 1'b1) begin
      partial_report.push_back(seen_echo_data);
      if (seen_echo_last === 1'b1) log_report();
    end
  end

  task automatic log_report();
    int symbol = int'(partial_report[0][15:0]);
    int skipped;

    if (numbering_checked && numbering_restarted) begin
      if (symbol != 0) fail($sformatf("first report after a fabric reset is of symbol %0d, expected 0", symbol));
      numbers_skipped = 0;
    end else if (numbering_checked && last_symbol >= 0) begin
      skipped = int'(16'(symbol - last_symbol - 1));
      if (skipped > 256) fail($sformatf("report of symbol %0d follows symbol %0d", symbol, last_symbol));
      numbers_skipped += skipped;
    end
    numbering_restarted = 1'b0;
    last_symbol = symbol;
    logged_header.push_back(partial_report[0]);
    for (int i = 1; i < partial_report.size(); i++) logged_tap.push_back(partial_report[i]);
    partial_report.delete();
  endtask

  // a reset start and length at least 0.3 ns from every rising edge, random to the picosecond
  task automatic random_pulse_timing(input bit longer, output real start, output real length);
    int period_ps = $rtoi(fabric_period * 1000.0 + 0.5);

    do begin
      start = $realtime + real'($urandom_range(period_ps - 1)) / 1000.0;
      length = RESET_MINIMUM;
      if (longer) length += real'($urandom_range(1, $rtoi(2000.0 * SAMPLE_PERIOD + 0.5))) / 1000.0;
    end while (edge_distance(start) < 0.3 || edge_distance(start + length) < 0.3);
  endtask

  // AHB state at the edge that asserts each fabric reset
  int asserted_in_wait = 0;
  int asserted_in_last = 0;
  int asserted_on_stream = 0;
  bit phase_accounting = 1'b0;

  always @(fabric_tick) begin
    if (phase_accounting && !fabric_rst_n && fabric_edges_in_reset == 2) begin
      if (data_phase_to_block && seen_hreadyout === 1'b0) asserted_in_wait++;
      if (data_phase_to_block && seen_hreadyout === 1'b1) asserted_in_last++;
      if (seen_echo_valid === 1'b1 || rx_word != 0) asserted_on_stream++;
    end
  end

  // traffic while a pass runs
  bit traffic_on = 1'b0;

  // A symbol at phase 0 whose pilots each skip two positions. The ingest steps over those one per
  // cycle, so the FIFO backs up behind pilots at the full rate.
  task automatic phase_symbol(input bit pause);
    present_pilot(pilot_command(0, 1'b1));
    if (pause) pilot_gap(30);
    send_positions(6, 60, 6, -1, 1'b0);
    present_pilot(pilot_command(3 * 62, 1'b0));
  endtask

  task automatic phase_pilots();
    while (traffic_on) begin
      phase_symbol(1'b0);
      pilot_gap(8);
    end
  endtask

  // IRQ_STATUS and ID read back to back. Only a read pending over a fabric reset may end with ERROR.
  task automatic phase_reads(input bit fabric);
    while (traffic_on) begin
      ahb_acquire();
      for (int i = 0; i < 4; i++) load_transfer(i, 1'b0, i % 2 == 0 ? ADDR_IRQ_STATUS : ADDR_ID, 32'd0);
      ahb_run(4);
      ahb_release();
      for (int i = 0; i < 4; i++) begin
        if (transfer_error[i] && !fabric) fail("read got ERROR during a sample reset");
        if (!transfer_error[i] && i % 2 == 1 && transfer_rdata[i] !== ID_VALUE) begin
          fail($sformatf("ID read in traffic gave 0x%08h", transfer_rdata[i]));
        end
      end
    end
  endtask

  // Every symbol has phase 0 and starts a subframe, so its report is not valid.
  task automatic phase_configure();
    wait_status_clear(32'h1, 2000, "map clear");
    reg_write(ADDR_PATTERN, 32'h0000_0203, 1'b0, "PATTERN Dx 3 Dy 2");
    reg_write(ADDR_POSITION_COUNT, 32'd64, 1'b0, "POSITION_COUNT 64");
    reg_write(ADDR_IRQ_ENABLE, 32'h20, 1'b0, "IRQ_ENABLE bit 5");
    repeat (4) @(fabric_tick);
    if (seen_irq !== 1'b1) fail("irq is low with IRQ_STATUS bit 5 set and enabled");
  endtask

  localparam int PHASE_PASSES = 12;

  // one reset in traffic, then the block must answer and report again
  task automatic reset_phase_pass(input int kind, input int pass);
    bit fabric = kind != 0;
    bit sample = kind != 1;
    real start;
    real length;
    int reports_before;

    traffic_on = 1'b1;
    fork
      phase_pilots();
      phase_reads(fabric);
      begin
        repeat ($urandom_range(12, 40)) @(sample_tick);

        // In every third fabric pass the pin falls in the cycle after the first word of a report,
        // so that the reset is asserted while the stream is busy.
        if (fabric && pass % 3 == 0) begin
          do @(fabric_tick); while (seen_echo_valid !== 1'b1 || seen_echo_ready !== 1'b1 || rx_word != 1);
        end else begin
          @(fabric_tick);
        end
        random_pulse_timing(pass % 2 == 1, start, length);
        #(start - $realtime);
        pulse_resets(fabric, sample, length);
        wait_release();
        repeat ($urandom_range(8, 30)) @(sample_tick);
        traffic_on = 1'b0;
      end
    join
    finish_pilots();
    repeat (100) @(fabric_tick);

    // configuration after the reset
    if (fabric) begin
      expect_reset_configuration("configuration after a fabric reset in traffic");
      reg_expect(ADDR_IRQ_ENABLE, 32'd0, '1, "IRQ_ENABLE after a fabric reset in traffic");
      phase_configure();
    end else begin
      reg_expect(ADDR_PATTERN, 32'h0000_0203, '1, "PATTERN after a sample reset in traffic");
      reg_expect(ADDR_POSITION_COUNT, 32'd64, '1, "POSITION_COUNT after a sample reset in traffic");
      if (seen_irq !== 1'b1) fail("irq fell during a sample reset");
    end

    // Three symbols after the reset give three reports, numbered on. The first start closes the
    // symbol that the reset cut, and the pause after it lets that report leave, so that the next
    // report is not dropped.
    reports_before = logged_header.size();
    for (int symbol = 0; symbol < 3; symbol++) begin
      phase_symbol(1'b1);
      pilot_gap(30);
    end
    finish_pilots();
    repeat (200) @(fabric_tick);
    if (logged_header.size() - reports_before < 3) begin
      fail($sformatf("%0d report(s) from three symbols after the reset", logged_header.size() - reports_before));
    end
    for (int i = logged_header.size() - 3; i < logged_header.size(); i++) begin
      if (logged_header[i][34:32] !== 3'b000) fail($sformatf("report 0x%016h after the reset", logged_header[i]));
    end
    reg_expect(ADDR_REPORT_DROP_COUNT, 32'(numbers_skipped), '1, "REPORT_DROP_COUNT against the symbol numbers skipped");
  endtask

  // wait for every report of the case before the steps below
  task automatic close_case();
    finish_pilots();
    wait_reports(report_count, "end of case");
    note("case complete, directed steps follow");
  endtask

  task automatic wait_logged(input int count, input string what);
    int waited = 0;

    while (logged_header.size() < count) begin
      @(fabric_tick);
      waited++;
      if (waited > 40_000) fail($sformatf("%s: %0d of %0d reports arrived", what, logged_header.size(), count));
    end
  endtask

  task automatic run_reset_phase();
    int first;

    compare_mode = COMPARE_FORMAT;
    tracking = 1'b0;
    measure_latency = 1'b0;
    ready_policy = READY_HIGH;
    finish_pilots();

    // a map clear sets IRQ_STATUS bit 5 for irq, and the counters start at zero
    reg_write(ADDR_COMMAND, 32'h0000_0003, 1'b0, "clear of the map and the counters");
    phase_configure();
    numbers_skipped = 0;
    numbering_checked = 1'b1;
    phase_accounting = 1'b1;

    // each reset alone, then both
    for (int kind = 0; kind < 3; kind++) begin
      for (int pass = 0; pass < PHASE_PASSES; pass++) reset_phase_pass(kind, pass);
      note($sformatf("reset_phase: %0d %s resets in traffic, the block answers and reports after each",
                     PHASE_PASSES, kind == 0 ? "sample" : kind == 1 ? "fabric" : "double"));
    end
    phase_accounting = 1'b0;
    if (asserted_in_wait == 0 || asserted_in_last == 0 || asserted_on_stream == 0) begin
      fail($sformatf("fabric resets asserted in %0d wait cycles, %0d last cycles of a read and %0d reports",
                     asserted_in_wait, asserted_in_last, asserted_on_stream));
    end

    // phases 0, 1, 0 of a new subframe, so the third report is valid
    first = logged_header.size();
    for (int symbol = 0; symbol < 3; symbol++) begin
      send_positions(symbol % 2, 63, 2, -1, 1'b1);
      pilot_gap(300);
    end
    finish_pilots();
    wait_logged(first + 3, "valid symbol after the resets");
    if (logged_header[first + 2][34:32] !== 3'b001) begin
      fail($sformatf("third symbol of a subframe after the resets reported 0x%016h", logged_header[first + 2]));
    end
    numbering_checked = 1'b0;
    reg_expect(ADDR_OVERRUN_COUNT, 32'd0, '1, "OVERRUN_COUNT after the resets in traffic");
    note($sformatf("reset_phase: fabric resets asserted in %0d wait cycles and %0d last cycles of a read, %0d in a report",
                   asserted_in_wait, asserted_in_last, asserted_on_stream));
  endtask

  // Symbols of the race, with values that depend only on the symbol of the subframe and the
  // position, so that every try writes the same history before symbol n.
  localparam int RACE_TRIES = 16;
  localparam int RACE_POSITIONS = 8;

  logic [15:0] race_in_phase [10][RACE_POSITIONS];
  logic [15:0] race_quadrature [10][RACE_POSITIONS];
  bit          race_sign [10][RACE_POSITIONS];
  logic [63:0] race_reference_taps [$];
  int          race_next_symbol = -1;

  function automatic int race_first_phase(input int dy);
    return ((3 - 2 * dy) % dy + dy) % dy;
  endfunction

  // symbol l of a try has phase (first + l) mod Dy, and carrier 15p is position p
  task automatic race_symbol(input int dy, input int symbol);
    int phase = (race_first_phase(dy) + symbol) % dy;

    for (int position = phase; position < RACE_POSITIONS; position += dy) begin
      present_pilot({COMMAND_PILOT, 10'd0, 1'b0, position == phase, race_sign[symbol][position],
                     15'(15 * position), race_quadrature[symbol][position], race_in_phase[symbol][position]});
    end
  endtask

  // one subframe of 2*Dy - 2 opening symbols, then n alone or n, n + 1 and n + 2 back to back
  task automatic race_try(input int dy, input int index, input bit race);
    int opening = 2 * dy - 2;
    int expected = opening + (race ? 3 : 1);
    int first_report = logged_header.size();
    int first_tap = logged_tap.size();
    int waited = 0;
    int received;
    int dropped;
    int overruns = 0;
    int offset;
    int previous = -1;
    bit n_seen = 1'b0;
    logic [31:0] drops_before;
    logic [31:0] overruns_before;
    logic [31:0] value;
    logic [63:0] header;
    real phase;
    string what;

    what = race ? $sformatf("race try %0d at Dy %0d", index, dy) : $sformatf("reference at Dy %0d", dy);
    reg_read(ADDR_REPORT_DROP_COUNT, drops_before, what);
    reg_read(ADDR_OVERRUN_COUNT, overruns_before, what);
    reg_write(ADDR_PILOT_GAIN, 32'h0000_8000, 1'b0, "PILOT_GAIN for a new subframe");

    // opening symbols, each ended with the engine idle
    for (int symbol = 0; symbol < opening; symbol++) begin
      race_symbol(dy, symbol);
      pilot_gap(40);
    end

    // Let the edge that takes the start of n fall in the try's sixteenth of the fabric_clk cycle.
    if (race) begin
      do begin
        @(sample_tick);
        phase = ($realtime + 2.0 * SAMPLE_PERIOD - FABRIC_START) / fabric_period;
        phase -= $floor(phase);
      end while (int'($floor(phase * RACE_TRIES)) != index);
    end
    race_symbol(dy, opening);
    if (race) begin
      race_symbol(dy, opening + 1);
      race_symbol(dy, opening + 2);
    end
    finish_pilots();

    // every report arrived or was dropped, and the block is idle
    forever begin
      repeat (64) @(fabric_tick);
      waited += 64;
      if (waited > 40_000) fail($sformatf("%s: %0d reports arrived", what, logged_header.size() - first_report));
      reg_read(ADDR_REPORT_DROP_COUNT, value, what);
      dropped = int'(value - drops_before);
      received = logged_header.size() - first_report;
      if (received + dropped < expected || rx_word != 0) continue;
      reg_read(ADDR_STATUS, value, what);
      if (value[2:0] == 3'd0) break;
    end
    if (received + dropped != expected) fail($sformatf("%s: %0d reports and %0d drops from %0d symbols", what,
                                                      received, dropped, expected));

    // headers in order, by symbol of the subframe
    for (int i = 0; i < received; i++) begin
      header = logged_header[first_report + i];
      offset = int'(16'(header[15:0] - logged_header[first_report][15:0]));
      if (i == 0 && race_next_symbol >= 0 && int'(header[15:0]) != race_next_symbol) begin
        fail($sformatf("%s: first report of symbol %0d, expected %0d", what, header[15:0], race_next_symbol));
      end
      if (offset <= previous || offset >= expected) fail($sformatf("%s: report 0x%016h out of order", what, header));
      if (header[31:16] !== 16'(header[15:0] - dy + 1)) fail($sformatf("%s: header 0x%016h gives the wrong t", what, header));
      if (offset < opening && (offset != i || header[34:32] !== 3'b000)) begin
        fail($sformatf("%s: opening symbol reported 0x%016h", what, header));
      end
      if (offset == opening) begin
        n_seen = 1'b1;
        if (header[34:33] !== 2'b00) fail($sformatf("%s: report of symbol n is 0x%016h", what, header));
        if (!race && header[32] !== 1'b1) fail($sformatf("%s: report of symbol n is not valid", what));
        if (header[32] === 1'b1) race_compare(what, header, first_tap + i * expected_taps);
        // Symbol n + 1 ends two sample_clk cycles after n, through the same pipeline, and the
        // interpolation of n takes at least 1,023 cycles, so n + 1 always ends during it.
        if (race && header[32] === 1'b1) begin
          fail($sformatf("%s: report of symbol %0d is valid with the reference's taps, but symbol n + 1 ended during its interpolation",
                         what, header[15:0]));
        end
      end
      if (offset == opening + 1 && header[33:32] !== 2'b00) begin
        fail($sformatf("%s: report of symbol n + 1 is 0x%016h, expected not valid", what, header));
      end
      if (offset == opening + 2 && (header[33] !== 1'b0 || header[32] === header[34])) begin
        fail($sformatf("%s: report of symbol n + 2 is 0x%016h, expected valid or an overrun", what, header));
      end
      if (header[34] === 1'b1) overruns++;
      previous = offset;
    end
    if (!n_seen) fail($sformatf("%s: the report of symbol n never arrived", what));
    race_next_symbol = int'(16'(logged_header[first_report][15:0] + expected));

    // dropped reports may or may not have been overruns
    reg_read(ADDR_OVERRUN_COUNT, value, what);
    if (int'(value - overruns_before) < overruns || int'(value - overruns_before) > overruns + dropped) begin
      fail($sformatf("%s: OVERRUN_COUNT rose by %0d with %0d overrun bits and %0d drops", what,
                     value - overruns_before, overruns, dropped));
    end
  endtask

  // the reference is the first valid report of n; later valid ones must equal it
  task automatic race_compare(input string what, input logic [63:0] header, input int tap_index);
    if (race_reference_taps.size() == 0) begin
      for (int i = 0; i < expected_taps; i++) race_reference_taps.push_back(logged_tap[tap_index + i]);
      if (race_reference_taps[0][48] !== 1'b1) fail($sformatf("%s: report of symbol n has no tap", what));
      note($sformatf("%s: report of symbol %0d, strongest tap at bin %0d", what, header[15:0],
                     race_reference_taps[0][41:32]));
      return;
    end
    for (int i = 0; i < expected_taps; i++) begin
      if (logged_tap[tap_index + i] !== race_reference_taps[i]) begin
        fail($sformatf("%s: report of symbol %0d is valid, but tap word %0d is 0x%016h, without the race 0x%016h",
                       what, header[15:0], i + 1, logged_tap[tap_index + i], race_reference_taps[i]));
      end
    end
  endtask

  task automatic run_race();
    int dy_list [2] = '{4, 2};
    int only_dy = 0;

    compare_mode = COMPARE_FORMAT;
    tracking = 1'b0;
    measure_latency = 1'b0;
    ready_policy = READY_HIGH;
    numbering_checked = 1'b0;
    finish_pilots();
    foreach (race_in_phase[i, j]) begin
      race_in_phase[i][j] = 16'($urandom);
      race_quadrature[i][j] = 16'($urandom);
      race_sign[i][j] = 1'($urandom);
    end

    // +race_dy=2 or +race_dy=4 runs one half alone, by hand
    void'($value$plusargs("race_dy=%d", only_dy));
    foreach (dy_list[k]) begin
      if (only_dy != 0 && only_dy != dy_list[k]) continue;
      reg_write(ADDR_PATTERN, 32'h0000_000F | (32'(dy_list[k]) << 8), 1'b0, "PATTERN Dx 15");
      reg_write(ADDR_WINDOW_BASE, 32'd0, 1'b0, "WINDOW_BASE");
      reg_write(ADDR_POSITION_COUNT, 32'd8, 1'b0, "POSITION_COUNT 8");
      reg_write(ADDR_PILOT_GAIN, 32'h0000_8000, 1'b0, "PILOT_GAIN");
      race_reference_taps.delete();
      race_next_symbol = -1;
      race_try(dy_list[k], -1, 1'b0);
      for (int index = 0; index < RACE_TRIES; index++) race_try(dy_list[k], index, 1'b1);
      note($sformatf("race at Dy %0d: report n not valid in all %0d tries", dy_list[k], RACE_TRIES));
    end
  endtask
