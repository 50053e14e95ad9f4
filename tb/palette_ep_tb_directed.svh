// Runs and directed checks

  // pilot command for the bench's own symbols
  function automatic logic [63:0] pilot_command(input int carrier, input bit start);
    logic [15:0] in_phase = 16'($urandom);
    logic [15:0] quadrature = 16'($urandom);

    return {COMMAND_PILOT, 10'd0, 1'b0, start, 1'($urandom), 15'(carrier), quadrature, in_phase};
  endfunction

  // pilots at positions first, first + step, ... of a window at carrier 0 with Dx = 3
  task automatic send_positions(input int first, input int last, input int step, input int skipped,
                                input bit start);
    bit opened = 1'b0;

    for (int position = first; position <= last; position += step) begin
      if (position == skipped) continue;
      present_pilot(pilot_command(3 * position, start && !opened));
      opened = 1'b1;
    end
  endtask

  // expect a report of a symbol built by the bench; its taps are checked for form only
  task automatic expect_directed(input int symbol, input int dy, input bit closed, input bit closed_known,
                                 input bit valid = 1'b0, input bit overrun = 1'b0);
    logic [63:0] header;
    logic [63:0] mask = '1;

    header = {16'hEC40, 8'(expected_taps < 0 ? 0 : expected_taps), 5'd0, overrun, closed, valid,
              16'(symbol - dy + 1), 16'(symbol)};
    if (expected_taps < 0) mask[47:40] = 8'd0;
    if (!closed_known) mask[33] = 1'b0;
    directed_header.push_back(header);
    directed_mask.push_back(mask);
  endtask

  task automatic wait_directed_reports(input string what);
    int waited = 0;

    while (directed_header.size() != 0 || rx_word != 0) begin
      @(fabric_tick);
      waited++;
      if (waited > 40_000) fail($sformatf("%s: %0d report(s) never arrived", what, directed_header.size()));
    end
  endtask

  task automatic expect_counters(input int pilots, input int errors, input int missing, input int reports,
                                 input int invalid, input string what);
    reg_expect(ADDR_PILOT_COUNT, 32'(pilots), '1, {what, ", PILOT_COUNT"});
    reg_expect(ADDR_PATTERN_ERROR_COUNT, 32'(errors), '1, {what, ", PATTERN_ERROR_COUNT"});
    reg_expect(ADDR_MISSING_COUNT, 32'(missing), '1, {what, ", MISSING_COUNT"});
    reg_expect(ADDR_REPORT_COUNT, 32'(reports), '1, {what, ", REPORT_COUNT"});
    reg_expect(ADDR_INVALID_COUNT, 32'(invalid), '1, {what, ", INVALID_COUNT"});
    reg_expect(ADDR_REPORT_DROP_COUNT, 32'd0, '1, {what, ", REPORT_DROP_COUNT"});
    reg_expect(ADDR_OVERRUN_COUNT, 32'd0, '1, {what, ", OVERRUN_COUNT"});
  endtask

  task automatic expect_reset_configuration(input string what);
    reg_expect(ADDR_PATTERN, 32'h0000_0403, '1, what);
    reg_expect(ADDR_WINDOW_BASE, 32'd0, '1, what);
    reg_expect(ADDR_POSITION_COUNT, 32'd1024, '1, what);
    reg_expect(ADDR_DELAY_WINDOW_START, 32'd0, '1, what);
    reg_expect(ADDR_PILOT_GAIN, 32'h0000_8000, '1, what);
  endtask

  // plain replay of the case
  task automatic run_plain();
    compare_mode = COMPARE_CASE;
    tracking = 1'b1;
    measure_latency = 1'b1;
    replay_until(stim_length);
  endtask

  // A clear followed at once by reads of the cells that the last MAP command saw filled. The
  // cells are taken from the top of the map, which the clear reaches last.
  localparam int CLEAR_READS = 4;

  task automatic check_clear_behind_reads();
    logic [15:0] cell_address [CLEAR_READS];
    int found = 0;

    for (int index = MAP_CELLS - 1; index >= 0 && found < CLEAR_READS && map_cursor >= MAP_CELLS; index--) begin
      if (map_words[map_cursor - MAP_CELLS + index][31:0] != 32'd0) begin
        cell_address[found] = ADDR_MAP + 16'(4 * index);
        found++;
      end
    end
    for (int i = found; i < CLEAR_READS; i++) cell_address[i] = ADDR_MAP + 16'd4 * 16'(33 + i);

    // read right behind the clear command, during the clear and after it
    reg_write(ADDR_IRQ_STATUS, 32'h0000_0020, 1'b0, "clear IRQ_STATUS bit 5");
    ahb_acquire();
    load_transfer(0, 1'b1, ADDR_COMMAND, 32'h0000_0001);
    for (int i = 0; i < CLEAR_READS; i++) load_transfer(1 + i, 1'b0, cell_address[i], 32'd0);
    load_transfer(1 + CLEAR_READS, 1'b0, ADDR_STATUS, 32'd0);
    ahb_run(2 + CLEAR_READS);
    ahb_release();
    if (transfer_error[0]) fail("clear command got ERROR");
    for (int i = 0; i < CLEAR_READS; i++) begin
      if (transfer_error[1 + i] || transfer_rdata[1 + i] !== 32'd0) begin
        fail($sformatf("map read of 0x%04h right behind the clear command gave 0x%08h", cell_address[i],
                       transfer_rdata[1 + i]));
      end
    end
    if (transfer_error[1 + CLEAR_READS] || transfer_rdata[1 + CLEAR_READS][0] !== 1'b1) begin
      fail($sformatf("STATUS right behind the clear command reads 0x%08h", transfer_rdata[1 + CLEAR_READS]));
    end
    reg_expect(cell_address[0], 32'd0, '1, "map read during a clear");
    wait_status_clear(32'h1, 2000, "map clear");
    reg_expect(ADDR_IRQ_STATUS, 32'h20, 32'h20, "IRQ_STATUS bit 5 after the clear");
    foreach (cell_address[i]) reg_expect(cell_address[i], 32'd0, '1, "map read after the clear");
    reg_expect(ADDR_MAP + 16'h1FFC, 32'd0, '1, "last map cell after the clear");
    note($sformatf("map clear: %0d filled cells read 0 right behind the clear, during it and after it", found));
  endtask

  // case, then a clear with reads behind it
  task automatic run_clear_after_case();
    run_plain();
    finish_pilots();
    wait_reports(report_count, "end of case");
    check_clear_behind_reads();
  endtask

  // hold echo_ready low over a whole symbol, then stall at random
  task automatic control_echo_ready();
    int held_from;
    int waited = 0;
    int after_end = 0;
    bit status_checked = 1'b0;

    while (reports_received < 1 || rx_word != 0) @(fabric_tick);
    ready_policy = READY_HELD;
    ready_hold_active = 1'b1;
    held_from = symbols_ended;
    note("echo_ready held low");

    // hold past two more symbol ends, and long enough for the second report to be built
    forever begin
      @(fabric_tick);
      waited++;
      if (!status_checked && seen_echo_valid === 1'b1 && waited > 64) begin
        status_checked = 1'b1;
        reg_expect(ADDR_STATUS, 32'h4, 32'h4, "STATUS bit 2 with a report waiting");
      end
      if (symbols_ended >= held_from + 2) after_end++;
      if (after_end >= 10_000) break;
      if (sync_waiting && waited >= 20_000) break;
    end
    ready_policy = READY_RANDOM;
    ready_hold_active = 1'b0;
    note($sformatf("echo_ready released after %0d cycles, random stalls from now on", waited));
  endtask

  task automatic run_echo();
    compare_mode = COMPARE_CASE;
    tracking = 1'b1;
    drops_allowed = 1'b1;
    skip_echo_counter_compare = 1'b1;
    if (case_symbols < 4) fail("the echo case needs at least four symbols for the echo_ready hold");
    fork
      control_echo_ready();
    join_none
    replay_until(stim_length);
  endtask

  task automatic finish_echo();
    logic [31:0] drops;

    reg_read(ADDR_REPORT_DROP_COUNT, drops, "REPORT_DROP_COUNT");
    if (reports_dropped == 0) fail("the echo_ready hold dropped no report");
    if (int'(drops) != reports_dropped) begin
      fail($sformatf("REPORT_DROP_COUNT reads %0d, %0d report(s) missing from the stream", drops, reports_dropped));
    end
    reg_expect(ADDR_IRQ_STATUS, 32'h4, 32'h4, "IRQ_STATUS bit 2 after dropped reports");
    note($sformatf("%0d report(s) dropped and counted", reports_dropped));
  endtask

  // present case pilots until the current reset pulse ends
  task automatic pilots_during_reset(input int pulses_before);
    while (reset_pulses_ended == pulses_before && stim[pc][63:60] == COMMAND_PILOT) begin
      present_pilot(stim[pc]);
      pc++;
    end
    finish_pilots();
  endtask

  // a write whose data phase is pending when the fabric reset is asserted
  task automatic write_pending_over_reset(input logic [15:0] address, input logic [31:0] data);
    ahb_acquire();
    @(fabric_tick);
    // Let the pin fall a cycle ahead, so that the reset is asserted at the edge that takes the address.
    #(1.0);
    fork
      pulse_resets(1'b1, 1'b0, RESET_MINIMUM);
    join_none
    @(fabric_tick);
    ahb_hsel <= 1'b1;
    ahb_htrans <= 2'b10;
    ahb_haddr <= address;
    ahb_hwrite <= 1'b1;
    ahb_hsize <= 3'd2;
    do @(fabric_tick); while (seen_hready !== 1'b1);
    ahb_hwdata <= data;
    ahb_hsel <= 1'b0;
    ahb_htrans <= 2'b00;
    ahb_hwrite <= 1'b0;
    do @(fabric_tick); while (seen_hready !== 1'b1);
    if (seen_hresp !== 1'b1) fail("write pending across the fabric reset was answered with OKAY");
    ahb_release();
    note("write pending across the fabric reset ended with ERROR");
  endtask

  // an access whose address phase falls in the first cycle after the fabric reset
  task automatic access_after_release(input bit write, input logic [15:0] address, input logic [31:0] data,
                                      output logic [31:0] read_data);
    bit error;

    while (fabric_rst_n) @(fabric_tick);
    while (!fabric_rst_n || fabric_edges_since_release != 1) @(fabric_tick);
    ahb_access(write, address, 3'd2, data, read_data, error);
    if (error) fail("access in the first cycle after the fabric reset got ERROR");
  endtask

  // an access whose address phase is taken while the fabric reset is held
  task automatic access_during_reset(input logic [15:0] address);
    bit error;
    logic [31:0] unused_data;

    while (fabric_rst_n) @(fabric_tick);
    ahb_access(1'b0, address, 3'd2, 32'd0, unused_data, error);
    if (!error) fail("read taken during the fabric reset was answered with OKAY");
  endtask

  // fabric cycles from the end of a symbol to a reset; -1 waits for its report
  int transform_offsets [3] = '{400, 3000, -1};

  task automatic run_reset_fabric();
    int reset_pc;
    int pulses_before;
    int valid_symbol;
    int end_pc;
    logic [31:0] unused_data;

    compare_mode = COMPARE_CASE;
    tracking = 1'b1;
    reset_pc = find_symbol_middle(1, 8);
    if (reset_pc < 0) reset_pc = find_symbol_middle(0, 8);
    if (reset_pc < 0) fail("the case has no symbol of 16 back-to-back pilots to reset in");

    // reset with a write in its data phase
    replay_until(reset_pc);
    note($sformatf("fabric reset in symbol %0d with a write pending", symbols_opened - 1));
    pulses_before = reset_pulses_ended;
    fork
      write_pending_over_reset(ADDR_WINDOW_BASE, 32'h0000_1A5C);
      pilots_during_reset(pulses_before);
    join
    wait_release();
    repeat (40) @(fabric_tick);
    expect_reset_configuration("configuration after a fabric reset");
    reg_expect(ADDR_IRQ_ENABLE, 32'd0, '1, "IRQ_ENABLE after a fabric reset");
    expect_counters(0, 0, 0, 0, 0, "pilots presented during the fabric reset");

    // reset with a write in the first cycle after the release
    restart_case();
    replay_until(reset_pc);
    note($sformatf("fabric reset in symbol %0d with a write in the first cycle after it", symbols_opened - 1));
    pulses_before = reset_pulses_ended;
    fork
      pulse_resets(1'b1, 1'b0, RESET_MINIMUM);
      pilots_during_reset(pulses_before);
      access_after_release(1'b1, ADDR_IRQ_ENABLE, 32'h0000_007F, unused_data);
    join
    wait_release();
    reg_expect(ADDR_IRQ_ENABLE, 32'h7F, '1, "write in the first cycle after the fabric reset");
    reg_write(ADDR_IRQ_ENABLE, 32'd0, 1'b0, "IRQ_ENABLE");
    expect_reset_configuration("configuration after a fabric reset");
    expect_counters(0, 0, 0, 0, 0, "pilots presented during the fabric reset");

    // resets inside the interpolation and the delay transform of the first valid symbol, and at its report
    valid_symbol = first_valid_symbol();
    end_pc = find_symbol_end(valid_symbol);
    if (end_pc < 0) fail("the case has no valid symbol to reset inside");
    foreach (transform_offsets[i]) begin
      restart_case();
      replay_until(end_pc + 1);
      finish_pilots();
      if (transform_offsets[i] >= 0) begin
        repeat (transform_offsets[i]) @(fabric_tick);
        note($sformatf("fabric reset %0d cycles after the end of symbol %0d", transform_offsets[i], valid_symbol));
      end else begin
        while (seen_echo_valid !== 1'b1) @(fabric_tick);
        note($sformatf("fabric reset as the report of symbol %0d starts", valid_symbol));
      end
      pulse_resets(1'b1, 1'b0, RESET_MINIMUM);
      wait_release();
    end

    // whole case from the reset state
    note("case replayed from the start after the fabric reset");
    restart_case();
    measure_latency = 1'b1;
    replay_until(stim_length);
  endtask

  // symbol of the first valid report of the case
  function automatic int first_valid_symbol();
    for (int i = 0; i < report_count; i++) begin
      if (report_words[report_start[i]][32]) return report_symbol[i];
    end
    return -1;
  endfunction

  // command index of the pilot that ends a symbol
  function automatic int find_symbol_end(input int symbol);
    int count = -1;

    for (int i = 0; i < stim_length; i++) begin
      if (stim[i][63:60] == COMMAND_PILOT && stim[i][48]) count++;
      if (stim[i][63:60] == COMMAND_PILOT && stim[i][49] && count == symbol) return i;
    end
    return -1;
  endfunction

  // reads that a sample reset must not disturb
  task automatic check_during_sample_reset();
    while (sample_rst_n) @(fabric_tick);
    reg_expect(ADDR_ID, ID_VALUE, '1, "ID during a sample reset");
    reg_expect(ADDR_PATTERN, shadow_written[ADDR_PATTERN >> 2] ? shadow_value[ADDR_PATTERN >> 2] :
               32'h0000_0403, '1, "PATTERN during a sample reset");
  endtask

  // sample reset before a start pilot, which is presented in the first cycle after the release
  task automatic sample_reset_before_start();
    int pulses_before = reset_pulses_ended;

    finish_pilots();
    restart_symbols.push_back(symbols_opened);
    note($sformatf("sample reset before symbol %0d, its start pilot in the first cycle after", symbols_opened));
    fork
      pulse_resets(1'b0, 1'b1, RESET_MINIMUM);
    join_none
    while (reset_pulses_ended == pulses_before) @(sample_tick);
    while (sample_edges_since_release < 2) @(sample_tick);
    drive_pilot(stim[pc]);
    pc++;
  endtask

  task automatic run_reset_sample();
    int reset_pc;
    int second_symbol;
    int second_pc;

    compare_mode = COMPARE_CASE;
    tracking = 1'b1;
    reset_pc = find_symbol_middle(1, 12);
    if (reset_pc < 0) reset_pc = find_symbol_middle(0, 12);
    if (reset_pc < 0) fail("the case has no symbol of 24 back-to-back pilots to reset in");

    // sample reset in the middle of a symbol, pilots running on
    replay_until(reset_pc);
    restart_symbols.push_back(symbols_opened);
    unresolved_restart = symbols_opened;
    skip_counter_compare = 1'b1;
    skip_map_compare = 1'b1;
    note($sformatf("sample reset in symbol %0d, new subframe from symbol %0d", symbols_opened - 1,
                   symbols_opened));
    fork
      pulse_resets(1'b0, 1'b1, RESET_MINIMUM);
      check_during_sample_reset();
    join_none

    // second reset twelve symbols later, or at the last start of the case
    second_symbol = symbols_opened + 12;
    if (second_symbol >= case_symbols) second_symbol = case_symbols - 1;
    if (second_symbol <= symbols_opened + 1) fail("the case is too short for a second sample reset");
    second_pc = find_symbol_start(second_symbol);
    replay_until(second_pc);
    sample_reset_before_start();
    replay_until(stim_length);
  endtask

  // a random pilot that no window expects
  function automatic logic [63:0] junk_pilot();
    return pilot_command(int'($urandom_range(0, 32767)), 1'b0);
  endfunction

  // both resets at their minimum length, released at an offset from a pilot in flight
  task automatic reset_both_at_offset(input int offset_index);
    real offset;
    int pulses_before;
    logic [31:0] identification;

    // a stream of junk pilots keeps the FIFO moving
    present_pilot(junk_pilot());
    @(sample_tick);
    drive_pilot(junk_pilot());
    offset = (real'(offset_index) + 0.5) * 0.8 * fabric_period;
    compare_mode = COMPARE_DIRECTED;
    directed_header.delete();
    directed_mask.delete();
    pulses_before = reset_pulses_ended;
    fork
      begin
        #(offset);
        pulse_resets(1'b1, 1'b1, RESET_MINIMUM);
      end
      begin
        if (offset_index % 2 == 0) begin
          access_during_reset(ADDR_ID);
        end else begin
          access_after_release(1'b0, ADDR_ID, 32'd0, identification);
          if (identification !== ID_VALUE) fail($sformatf("ID read after both resets gave 0x%08h", identification));
        end
      end
    join_none

    forever begin
      @(sample_tick);
      if (reset_pulses_ended > pulses_before && sample_edges_since_release >= 2) break;
      drive_pilot(junk_pilot());
    end

    // open a whole symbol under the reset pattern in the first cycle after the release
    expect_directed(0, 4, 1'b0, 1'b1);
    drive_pilot(pilot_command(0, 1'b1));
    fork
      send_positions(4, 1020, 4, -1, 1'b0);
      expect_reset_configuration("configuration after both resets");
    join
    finish_pilots();
    wait_directed_reports("symbol after both resets");
    expect_counters(256, 0, 0, 1, 1, "symbol after both resets");
    note($sformatf("both resets, offset %0.2f ns: first pilot taken, counters match", offset));
  endtask

  task automatic run_reset_both();
    compare_mode = COMPARE_FORMAT;
    tracking = 1'b0;

    // sweep the release over a FIFO transfer, each time from a random state
    for (int offset_index = 0; offset_index < 10; offset_index++) begin
      compare_mode = COMPARE_FORMAT;
      restore_shadow();
      replay_cycles(int'($urandom_range(300, 6000)));
      reset_both_at_offset(offset_index);
    end

    // last reset from a random state, then the whole case
    compare_mode = COMPARE_FORMAT;
    restore_shadow();
    replay_cycles(int'($urandom_range(300, 6000)));
    finish_pilots();
    pulse_resets(1'b1, 1'b1, RESET_MINIMUM);
    wait_release();
    note("case replayed from the start after both resets");
    restart_case();
    compare_mode = COMPARE_CASE;
    tracking = 1'b1;
    measure_latency = 1'b1;
    replay_until(stim_length);
  endtask

  // reset values
  task automatic check_reset_values();
    reg_expect(ADDR_IRQ_STATUS, 32'd0, '1, "IRQ_STATUS reset value");
    reg_expect(ADDR_ID, ID_VALUE, '1, "ID");
    expect_reset_configuration("reset value");
    reg_expect(ADDR_COMMAND, 32'd0, '1, "COMMAND reads zero");
    reg_expect(ADDR_IRQ_ENABLE, 32'd0, '1, "IRQ_ENABLE reset value");
    reg_expect(ADDR_STATUS, 32'd0, 32'hFFFF_FFFE, "STATUS reset value");
    for (int address = ADDR_PILOT_COUNT; address <= ADDR_OVERRUN_COUNT; address += 4) begin
      reg_expect(16'(address), 32'd0, '1, "counter reset value");
    end
    if (seen_irq !== 1'b0) fail("irq is high after reset");
    wait_status_clear(32'h1, 1000, "map clear after reset");
    reg_expect(ADDR_IRQ_STATUS, 32'h20, '1, "IRQ_STATUS after the clear that follows reset");
    reg_expect(ADDR_STATUS, 32'd0, '1, "STATUS when idle");
    reg_expect(ADDR_MAP, 32'd0, '1, "first map cell after reset");
    reg_expect(ADDR_MAP + 16'h1FFC, 32'd0, '1, "last map cell after reset");
    note("registers: reset values match");
  endtask

  // values that PATTERN and POSITION_COUNT refuse
  int illegal_dx [5] = '{0, 1, 2, 33, 63};
  int illegal_dy [6] = '{0, 1, 3, 5, 6, 7};
  int illegal_count [4] = '{0, 7, 1025, 2047};

  task automatic legal_values(input logic [15:0] address, input logic [31:0] values [4]);
    foreach (values[i]) begin
      reg_write(address, values[i], 1'b0, "legal value");
      reg_expect(address, values[i], '1, "legal value read back");
    end
  endtask

  // write reserved bits, then put the register back
  task automatic reserved_bits(input logic [15:0] address, input logic [31:0] value, input logic [31:0] fields,
                               input logic [31:0] previous);
    logic [31:0] data;
    bit error;

    ahb_access(1'b1, address, 3'd2, value, data, error);
    reg_expect(address, error ? previous : (value & fields), '1, "register after a write to reserved bits");
    reg_write(address, previous, 1'b0, "restore after reserved bits");
  endtask

  // access rules
  task automatic check_access_rules();
    logic [15:0] unmapped [14] = '{16'h0028, 16'h002C, 16'h0030, 16'h003C, 16'h0064, 16'h0068, 16'h0100,
                                   16'h4000, 16'h7FFC, 16'hA000, 16'hC000, 16'hFFFC, 16'h0006, 16'h8002};
    logic [31:0] data;
    bit error;

    // read-only registers refuse writes and keep their values
    reg_write(ADDR_ID, 32'h1234_5678, 1'b1, "write to ID");
    reg_expect(ADDR_ID, ID_VALUE, '1, "ID after a refused write");
    reg_write(ADDR_STATUS, 32'hFFFF_FFFF, 1'b1, "write to STATUS");
    reg_expect(ADDR_STATUS, 32'd0, '1, "STATUS after a refused write");
    for (int address = ADDR_PILOT_COUNT; address <= ADDR_OVERRUN_COUNT; address += 4) begin
      reg_write(16'(address), 32'h0000_1234, 1'b1, "write to a counter");
      reg_expect(16'(address), 32'd0, '1, "counter after a refused write");
    end
    reg_write(ADDR_MAP, 32'h0000_0055, 1'b1, "write to the map");
    reg_write(ADDR_MAP + 16'h1FFC, 32'h0000_0055, 1'b1, "write to the map");
    reg_expect(ADDR_MAP, 32'd0, '1, "map cell after a refused write");

    // unmapped addresses
    foreach (unmapped[i]) begin
      ahb_access(1'b0, unmapped[i], 3'd2, 32'd0, data, error);
      if (!error) fail($sformatf("read of unmapped 0x%04h got OKAY", unmapped[i]));
      reg_write(unmapped[i], 32'hFFFF_FFFF, 1'b1, "write to an unmapped address");
    end

    // byte and halfword transfers
    for (int size = 0; size < 2; size++) begin
      ahb_access(1'b1, ADDR_PATTERN, 3'(size), 32'h0000_0205, data, error);
      if (!error) fail($sformatf("write of size %0d got OKAY", size));
      ahb_access(1'b0, ADDR_ID, 3'(size), 32'd0, data, error);
      if (!error) fail($sformatf("read of size %0d got OKAY", size));
      ahb_access(1'b0, ADDR_MAP, 3'(size), 32'd0, data, error);
      if (!error) fail($sformatf("map read of size %0d got OKAY", size));
    end
    reg_expect(ADDR_PATTERN, 32'h0000_0403, '1, "PATTERN after refused narrow writes");
    note("registers: read-only, map, unmapped and narrow transfers refused");

    // legal values read back
    legal_values(ADDR_PATTERN, '{32'h0000_0203, 32'h0000_0420, 32'h0000_0211, 32'h0000_0403});
    legal_values(ADDR_WINDOW_BASE, '{32'h0000_7FFF, 32'h0000_1234, 32'h0000_0001, 32'h0000_0000});
    legal_values(ADDR_POSITION_COUNT, '{32'd8, 32'd513, 32'd1023, 32'd1024});
    legal_values(ADDR_DELAY_WINDOW_START, '{32'h0000_03FF, 32'h0000_0155, 32'h0000_0001, 32'h0000_0000});
    legal_values(ADDR_PILOT_GAIN, '{32'h0000_FFFF, 32'h0000_0001, 32'h0000_0000, 32'h0000_8000});
    legal_values(ADDR_IRQ_ENABLE, '{32'h0000_007F, 32'h0000_002A, 32'h0000_0055, 32'h0000_0000});

    // illegal values are refused
    foreach (illegal_dx[i]) begin
      reg_write(ADDR_PATTERN, 32'h0000_0400 | 32'(illegal_dx[i]), 1'b1, "PATTERN with an illegal Dx");
    end
    foreach (illegal_dy[i]) begin
      reg_write(ADDR_PATTERN, 32'h0000_0003 | (32'(illegal_dy[i]) << 8), 1'b1, "PATTERN with an illegal Dy");
    end
    reg_expect(ADDR_PATTERN, 32'h0000_0403, '1, "PATTERN after illegal values");
    foreach (illegal_count[i]) begin
      reg_write(ADDR_POSITION_COUNT, 32'(illegal_count[i]), 1'b1, "POSITION_COUNT out of range");
    end
    reg_expect(ADDR_POSITION_COUNT, 32'd1024, '1, "POSITION_COUNT after illegal values");

    // reserved bits read as zero, whether the write is taken or refused
    reserved_bits(ADDR_PATTERN, 32'hFFFF_FCC3, 32'h0000_073F, 32'h0000_0403);
    reserved_bits(ADDR_WINDOW_BASE, 32'hFFFF_8123, 32'h0000_7FFF, 32'd0);
    reserved_bits(ADDR_POSITION_COUNT, 32'hFFFF_F900, 32'h0000_07FF, 32'd1024);
    reserved_bits(ADDR_DELAY_WINDOW_START, 32'hFFFF_FCAB, 32'h0000_03FF, 32'd0);
    reserved_bits(ADDR_PILOT_GAIN, 32'hFFFF_4000, 32'h0000_FFFF, 32'h0000_8000);
    reserved_bits(ADDR_IRQ_ENABLE, 32'hFFFF_FF81, 32'h0000_007F, 32'd0);
    note("registers: legal values read back, illegal values refused");
  endtask

  task automatic load_transfer(input int index, input bit write, input logic [15:0] address,
                               input logic [31:0] data);
    transfer_write[index] = write;
    transfer_address[index] = address;
    transfer_size[index] = 3'd2;
    transfer_wdata[index] = data;
  endtask

  // bus cases
  task automatic check_bus_cases();
    bit error;

    // an IDLE transfer and a transfer to another slave change nothing
    for (int other_slave = 0; other_slave < 2; other_slave++) begin
      ahb_acquire();
      @(fabric_tick);
      ahb_hsel <= other_slave == 0;
      ahb_htrans <= other_slave == 0 ? 2'b00 : 2'b10;
      ahb_haddr <= ADDR_WINDOW_BASE;
      ahb_hwrite <= 1'b1;
      ahb_hsize <= 3'd2;
      @(fabric_tick);
      ahb_hwdata <= 32'h0000_0BAD;
      ahb_hsel <= 1'b0;
      ahb_htrans <= 2'b00;
      ahb_hwrite <= 1'b0;
      @(fabric_tick);
      ahb_release();
      reg_expect(ADDR_WINDOW_BASE, 32'd0, '1, "WINDOW_BASE after an IDLE or another slave's transfer");
    end

    // back-to-back write and read of one register, and a read before a write
    ahb_acquire();
    load_transfer(0, 1'b1, ADDR_WINDOW_BASE, 32'h0000_0456);
    load_transfer(1, 1'b0, ADDR_WINDOW_BASE, 32'd0);
    load_transfer(2, 1'b0, ADDR_PILOT_GAIN, 32'd0);
    load_transfer(3, 1'b1, ADDR_PILOT_GAIN, 32'h0000_1111);
    load_transfer(4, 1'b0, ADDR_PILOT_GAIN, 32'd0);
    load_transfer(5, 1'b1, ADDR_ID, 32'd0);
    load_transfer(6, 1'b0, ADDR_ID, 32'd0);
    ahb_run(7);
    ahb_release();
    if (transfer_error[0] || transfer_error[1] || transfer_rdata[1] !== 32'h0000_0456) begin
      fail($sformatf("read right after a write gave 0x%08h", transfer_rdata[1]));
    end
    if (transfer_error[2] || transfer_rdata[2] !== 32'h0000_8000 || transfer_rdata[4] !== 32'h0000_1111) begin
      fail($sformatf("read, write, read of PILOT_GAIN gave 0x%08h, 0x%08h", transfer_rdata[2], transfer_rdata[4]));
    end
    if (!transfer_error[5] || transfer_error[6] || transfer_rdata[6] !== ID_VALUE) begin
      fail($sformatf("refused write then read of ID gave %s, %s 0x%08h", response_text(transfer_error[5]),
                     response_text(transfer_error[6]), transfer_rdata[6]));
    end
    reg_write(ADDR_WINDOW_BASE, 32'd0, 1'b0, "WINDOW_BASE");
    reg_write(ADDR_PILOT_GAIN, 32'h0000_8000, 1'b0, "PILOT_GAIN");

    // address phase held while another slave inserts wait states
    ahb_acquire();
    @(fabric_tick);
    ahb_hsel <= 1'b0;
    ahb_htrans <= 2'b10;
    ahb_haddr <= 16'h1000;
    ahb_hwrite <= 1'b0;
    @(fabric_tick);
    foreign_busy <= 1'b1;
    ahb_hsel <= 1'b1;
    ahb_haddr <= ADDR_PATTERN;
    ahb_hwrite <= 1'b1;
    repeat (3) @(fabric_tick);
    foreign_busy <= 1'b0;
    @(fabric_tick);
    ahb_hwdata <= 32'h0000_0400;
    ahb_hsel <= 1'b0;
    ahb_htrans <= 2'b00;
    ahb_hwrite <= 1'b0;
    do @(fabric_tick); while (seen_hready !== 1'b1);
    error = seen_hresp;
    ahb_release();
    if (!error) fail("illegal write after another slave's wait states got OKAY");
    reg_expect(ADDR_PATTERN, 32'h0000_0403, '1, "PATTERN after the refused write");
    note("registers: IDLE, other slave, back-to-back and wait-state cases pass");
  endtask

  // IRQ_STATUS, IRQ_ENABLE and irq
  task automatic check_interrupts();
    // a pilot with no symbol open is a pattern error
    present_pilot(pilot_command(0, 1'b0));
    finish_pilots();
    repeat (40) @(fabric_tick);
    reg_expect(ADDR_IRQ_STATUS, 32'h08, 32'hFFFF_FFDF, "IRQ_STATUS after a pattern error");
    reg_expect(ADDR_PATTERN_ERROR_COUNT, 32'd1, '1, "PATTERN_ERROR_COUNT after a stray pilot");
    if (seen_irq !== 1'b0) fail("irq is high with IRQ_ENABLE clear");
    reg_write(ADDR_COMMAND, 32'h02, 1'b0, "counter clear");
    reg_expect(ADDR_PATTERN_ERROR_COUNT, 32'd0, '1, "PATTERN_ERROR_COUNT after the clear command");
    reg_expect(ADDR_IRQ_STATUS, 32'h08, 32'h08, "IRQ_STATUS bit 3 kept by the counter clear");

    // irq follows the enable
    reg_write(ADDR_IRQ_ENABLE, 32'h08, 1'b0, "IRQ_ENABLE");
    repeat (2) @(fabric_tick);
    if (seen_irq !== 1'b1) fail("irq is low with IRQ_STATUS bit 3 set and enabled");
    reg_write(ADDR_IRQ_STATUS, 32'h00, 1'b0, "IRQ_STATUS write of zero");
    reg_expect(ADDR_IRQ_STATUS, 32'h08, 32'h08, "IRQ_STATUS after writing zero");
    reg_write(ADDR_IRQ_STATUS, 32'h08, 1'b0, "IRQ_STATUS write of one");
    reg_expect(ADDR_IRQ_STATUS, 32'h00, 32'h08, "IRQ_STATUS after writing one");
    repeat (2) @(fabric_tick);
    if (seen_irq !== 1'b0) fail("irq is high after IRQ_STATUS was cleared");

    // map clear done
    reg_write(ADDR_IRQ_STATUS, 32'h7F, 1'b0, "IRQ_STATUS clear all");
    reg_expect(ADDR_IRQ_STATUS, 32'h00, '1, "IRQ_STATUS after clearing every bit");
    reg_write(ADDR_IRQ_ENABLE, 32'h20, 1'b0, "IRQ_ENABLE");
    reg_write(ADDR_COMMAND, 32'h01, 1'b0, "map clear");
    reg_expect(ADDR_STATUS, 32'h01, 32'h01, "STATUS bit 0 after the clear command");
    reg_expect(ADDR_MAP + 16'd400, 32'd0, '1, "map read during a clear");
    if (seen_irq !== 1'b0) fail("irq is high before the clear is done");
    wait_status_clear(32'h1, 2000, "map clear");
    reg_expect(ADDR_IRQ_STATUS, 32'h20, '1, "IRQ_STATUS after the clear");
    repeat (2) @(fabric_tick);
    if (seen_irq !== 1'b1) fail("irq is low with the clear-done bit set and enabled");
    reg_write(ADDR_IRQ_ENABLE, 32'h00, 1'b0, "IRQ_ENABLE");
    repeat (2) @(fabric_tick);
    if (seen_irq !== 1'b0) fail("irq is high with IRQ_ENABLE clear");
    reg_write(ADDR_IRQ_STATUS, 32'h20, 1'b0, "IRQ_STATUS");
    note("registers: IRQ_STATUS, IRQ_ENABLE and irq pass");
  endtask

  // counters from the bench's own symbols (Dx 3, Dy 4, window of 1,024 at carrier 0)
  task automatic check_counters();
    logic [31:0] value;

    reg_write(ADDR_COMMAND, 32'h02, 1'b0, "counter clear");
    for (int address = ADDR_PILOT_COUNT; address <= ADDR_OVERRUN_COUNT; address += 4) begin
      reg_expect(16'(address), 32'd0, '1, "counter after the clear command");
    end

    // symbol 0 misses position 8; a pilot after its end is a pattern error
    expect_directed(0, 4, 1'b0, 1'b1);
    send_positions(0, 1020, 4, 8, 1'b1);
    present_pilot(pilot_command(3000, 1'b0));
    pilot_gap(200);

    // symbol 1 at phase 1 with pilots off the phase, off the Dx grid and behind the expected position
    expect_directed(1, 4, 1'b1, 1'b1);
    present_pilot(pilot_command(3, 1'b1));
    present_pilot(pilot_command(15, 1'b0));
    present_pilot(pilot_command(18, 1'b0));
    present_pilot(pilot_command(28, 1'b0));
    present_pilot(pilot_command(15, 1'b0));
    send_positions(9, 101, 4, -1, 1'b0);
    pilot_gap(200);

    // Symbol 2 closes symbol 1, has a pilot beyond the window in its middle and ends at position
    // 1022. The ingest stalls for about 130 cycles after that pilot, so a pause keeps the FIFO from
    // overflowing behind it.
    expect_directed(2, 4, 1'b0, 1'b1);
    send_positions(2, 498, 4, -1, 1'b1);
    present_pilot(pilot_command(3 * 1026, 1'b0));
    pilot_gap(100);
    send_positions(502, 1022, 4, -1, 1'b0);
    pilot_gap(200);

    // symbol 3 starts off the phase, so all its pilots are pattern errors
    expect_directed(3, 4, 1'b1, 1'b1);
    send_positions(4, 12, 4, -1, 1'b1);
    pilot_gap(200);

    // symbol 4 closes symbol 3
    expect_directed(4, 4, 1'b0, 1'b1);
    send_positions(0, 1020, 4, -1, 1'b1);
    finish_pilots();
    wait_directed_reports("directed symbols");
    expect_counters(255 + 26 + 256 + 256, 1 + 3 + 1 + 3, 1, 5, 5, "directed symbols");
    reg_expect(ADDR_BLOCK_COUNT, 32'd0, '1, "BLOCK_COUNT");
    reg_expect(ADDR_BLOCK_SKIP_COUNT, 32'd0, '1, "BLOCK_SKIP_COUNT");
    note("registers: counters match five directed symbols");

    // a jump of 449 positions at Dy 2 fills the FIFO behind it
    reg_write(ADDR_PATTERN, 32'h0000_0203, 1'b0, "PATTERN Dy 2");
    reg_write(ADDR_COMMAND, 32'h02, 1'b0, "counter clear");
    expect_directed(5, 2, 1'b0, 1'b0);
    present_pilot(pilot_command(0, 1'b1));
    send_positions(900, 1022, 2, -1, 1'b0);
    pilot_gap(400);

    // symbol 6 closes symbol 5 if its last pilot was lost, and ends at position 1023
    expect_directed(6, 2, 1'b0, 1'b1);
    send_positions(1, 1023, 2, -1, 1'b1);
    finish_pilots();
    wait_directed_reports("FIFO overflow symbols");
    reg_expect(ADDR_IRQ_STATUS, 32'h40, 32'h40, "IRQ_STATUS bit 6 after a FIFO overflow");
    reg_read(ADDR_MISSING_COUNT, value, "MISSING_COUNT");
    if (value <= 32'd449) fail($sformatf("MISSING_COUNT %0d after a FIFO overflow, expected above 449", value));
    reg_read(ADDR_PILOT_COUNT, value, "PILOT_COUNT");
    if (value >= 32'd62 + 32'd512) fail($sformatf("PILOT_COUNT %0d counts every pilot of a FIFO overflow", value));
    note("registers: FIFO overflow counted");

    // counters saturate
    reg_write(ADDR_COMMAND, 32'h02, 1'b0, "counter clear");
    for (int i = 0; i < 65540; i++) begin
      present_pilot(pilot_command(0, 1'b0));
      if (i % 16384 == 16383) note($sformatf("%0d stray pilots", i + 1));
    end
    finish_pilots();
    repeat (40) @(fabric_tick);
    reg_expect(ADDR_PATTERN_ERROR_COUNT, 32'h0000_FFFF, '1, "PATTERN_ERROR_COUNT saturated");
    reg_write(ADDR_COMMAND, 32'h02, 1'b0, "counter clear");
    reg_expect(ADDR_PATTERN_ERROR_COUNT, 32'd0, '1, "PATTERN_ERROR_COUNT after the clear command");
    note("registers: PATTERN_ERROR_COUNT saturates at 0xFFFF");
  endtask

  // symbols that end while the engine is busy (Dx 3, Dy 2, 8 positions)
  localparam int LONG_OVERRUNS = 300;

  task automatic check_overruns();
    int received_before;
    int seen;
    int dropped;
    int unseen;
    logic [31:0] value;

    pulse_resets(1'b1, 1'b1, RESET_MINIMUM);
    wait_release();
    wait_status_clear(32'h1, 1000, "map clear after reset");
    reg_write(ADDR_PATTERN, 32'h0000_0203, 1'b0, "PATTERN Dy 2");
    reg_write(ADDR_POSITION_COUNT, 32'd8, 1'b0, "POSITION_COUNT 8");
    received_before = reports_received;

    // symbols 0 and 1 open the subframe, symbol 2 is valid and transformed
    expect_directed(0, 2, 1'b0, 1'b1);
    expect_directed(1, 2, 1'b0, 1'b1);
    expect_directed(2, 2, 1'b0, 1'b1, 1'b1);
    for (int symbol = 0; symbol < 3; symbol++) begin
      send_positions(symbol % 2, 7, 2, -1, 1'b1);
      pilot_gap(symbol < 2 ? 300 : INTERPOLATION_GAP);
    end

    // six more end behind it, so the queue fills and later reports are lost
    directed_skips_allowed = 1'b1;
    directed_skipped = 0;
    for (int symbol = 3; symbol < 9; symbol++) begin
      expect_directed(symbol, 2, 1'b0, 1'b1, 1'b0, 1'b1);
      send_positions(symbol % 2, 7, 2, -1, 1'b1);
      pilot_gap(2);
    end
    finish_pilots();
    wait_status_clear(32'h2, 20_000, "transform behind the overruns");
    repeat (200) @(fabric_tick);
    directed_skips_allowed = 1'b0;
    seen = reports_received - received_before - 3;
    unseen = directed_skipped + directed_header.size();
    directed_header.delete();
    directed_mask.delete();

    // every symbol of the six is counted, whether its report was sent, dropped or lost
    reg_expect(ADDR_OVERRUN_COUNT, 32'd6, '1, "OVERRUN_COUNT after six symbols behind a transform");
    reg_expect(ADDR_REPORT_COUNT, 32'(3 + seen), '1, "REPORT_COUNT after the overruns");
    reg_read(ADDR_REPORT_DROP_COUNT, value, "REPORT_DROP_COUNT");
    dropped = int'(value);
    if (seen + unseen != 6 || unseen - dropped < 1 || unseen - dropped > 3) begin
      fail($sformatf("of six overrun symbols %0d were sent, %0d dropped on the stream and %0d lost in the queue",
                     seen, dropped, unseen - dropped));
    end
    reg_expect(ADDR_INVALID_COUNT, 32'(2 + seen + dropped), '1, "INVALID_COUNT after the overruns");
    reg_expect(ADDR_IRQ_STATUS, 32'h10, 32'h10, "IRQ_STATUS bit 4 after the overruns");
    note($sformatf("registers: six overruns counted, %0d sent, %0d dropped, %0d lost at the full queue", seen,
                   dropped, unseen - dropped));

    // Run OVERRUN_COUNT past 255 behind one more transform, so every bit of a counter above the
    // low byte is seen to count.
    expect_directed(9, 2, 1'b0, 1'b1, 1'b1);
    send_positions(1, 7, 2, -1, 1'b1);
    pilot_gap(INTERPOLATION_GAP);
    directed_skips_allowed = 1'b1;
    for (int symbol = 10; symbol < 10 + LONG_OVERRUNS; symbol++) begin
      expect_directed(symbol, 2, 1'b0, 1'b1, 1'b0, 1'b1);
      send_positions(symbol % 2, 7, 2, -1, 1'b1);
      pilot_gap(2);
    end
    finish_pilots();
    wait_status_clear(32'h2, 20_000, "transform behind the long run of overruns");
    repeat (200) @(fabric_tick);
    directed_skips_allowed = 1'b0;
    directed_header.delete();
    directed_mask.delete();
    reg_expect(ADDR_OVERRUN_COUNT, 32'(6 + LONG_OVERRUNS), '1, "OVERRUN_COUNT after a long run of overruns");
    note($sformatf("registers: %0d overruns behind one transform counted", LONG_OVERRUNS));
  endtask

  // Take the report, invalid, drop, pattern error, overrun and block skip counters past 255, so
  // that the upper bits of each are seen to count. Runs on from the overrun check (Dx 3, Dy 2,
  // 8 positions).
  localparam int LONG_RUN = 300;
  localparam int LONG_SKIPS = 256;

  task automatic check_long_counters();
    int phase = 0;

    compare_mode = COMPARE_FORMAT;
    reg_write(ADDR_COMMAND, 32'h02, 1'b0, "counter clear");

    // symbols without a phase, each closed by the next start
    for (int symbol = 0; symbol <= LONG_RUN; symbol++) begin
      present_pilot(pilot_command(12, 1'b1));
      pilot_gap(40);
    end
    repeat (200) @(fabric_tick);
    reg_expect(ADDR_REPORT_COUNT, 32'(LONG_RUN), '1, "REPORT_COUNT after symbols without a phase");
    reg_expect(ADDR_INVALID_COUNT, 32'(LONG_RUN), '1, "INVALID_COUNT after symbols without a phase");
    reg_expect(ADDR_PATTERN_ERROR_COUNT, 32'(LONG_RUN + 1), '1, "PATTERN_ERROR_COUNT after symbols without a phase");

    // the same with the stream held, so all reports but the first are dropped
    ready_policy = READY_HELD;
    for (int symbol = 0; symbol < LONG_RUN; symbol++) begin
      present_pilot(pilot_command(12, 1'b1));
      pilot_gap(40);
    end
    repeat (200) @(fabric_tick);
    ready_policy = READY_HIGH;
    repeat (200) @(fabric_tick);
    reg_expect(ADDR_REPORT_DROP_COUNT, 32'(LONG_RUN - 1), '1, "REPORT_DROP_COUNT with the stream held");
    reg_expect(ADDR_REPORT_COUNT, 32'(LONG_RUN + 1), '1, "REPORT_COUNT with the stream held");
    reg_expect(ADDR_INVALID_COUNT, 32'(2 * LONG_RUN), '1, "INVALID_COUNT with the stream held");
    note($sformatf("registers: %0d reports sent and %0d dropped, all counted", LONG_RUN + 1, LONG_RUN - 1));

    // A new subframe, then one valid row at a time, each discarded by the overrun symbol behind it.
    reg_write(ADDR_COMMAND, 32'h02, 1'b0, "counter clear");
    for (int symbol = 0; symbol < 2; symbol++) begin
      send_positions(phase, 7, 2, -1, 1'b1);
      phase ^= 1;
      pilot_gap(300);
    end
    for (int block = 0; block < LONG_SKIPS; block++) begin
      send_positions(phase, 7, 2, -1, 1'b1);
      phase ^= 1;
      pilot_gap(INTERPOLATION_GAP);
      send_positions(phase, 7, 2, -1, 1'b1);
      phase ^= 1;
      finish_pilots();
      wait_status_clear(32'h2, 20_000, "transform of a row");
      repeat (100) @(fabric_tick);
      if (block % 64 == 63) note($sformatf("%0d rows discarded by overruns", block + 1));
    end
    reg_expect(ADDR_BLOCK_SKIP_COUNT, 32'(LONG_SKIPS), '1, "BLOCK_SKIP_COUNT after rows discarded by overruns");
    reg_expect(ADDR_BLOCK_COUNT, 32'd0, '1, "BLOCK_COUNT after rows discarded by overruns");
    reg_expect(ADDR_OVERRUN_COUNT, 32'(LONG_SKIPS), '1, "OVERRUN_COUNT after rows discarded by overruns");
    reg_expect(ADDR_INVALID_COUNT, 32'(3 + LONG_SKIPS), '1, "INVALID_COUNT after rows discarded by overruns");
    note($sformatf("registers: %0d blocks skipped and counted", LONG_SKIPS));
  endtask

  task automatic run_registers();
    compare_mode = COMPARE_DIRECTED;
    tracking = 1'b0;
    check_reset_values();
    check_access_rules();
    check_bus_cases();
    check_interrupts();
    check_counters();
    check_overruns();
    check_long_counters();

    // the case from a fresh reset
    pulse_resets(1'b1, 1'b1, RESET_MINIMUM);
    wait_release();
    note("case replayed after both resets");
    restart_case();
    compare_mode = COMPARE_CASE;
    tracking = 1'b1;
    measure_latency = 1'b1;
    replay_until(stim_length);
  endtask

  // end of every run
  task automatic finish_run();
    finish_pilots();
    wait_reports(report_count, "end of case");
    repeat (500) @(fabric_tick);
    if (rx_word != 0) fail("a report was still incomplete at the end");
    if (test_name == "echo") finish_echo();
    if (test_name == "workload") begin
      if (latency_reports == 0) fail("the workload gave no valid report to measure");
      $display("FIGURE latency_cycles %0d", worst_latency);
    end else if (latency_reports > 0) begin
      note($sformatf("worst latency %0d cycles over %0d valid reports", worst_latency, latency_reports));
    end
    note($sformatf("%0d reports received, %0d pilots taken", reports_received, pilots_taken));
    if (failed) $finish;
    $display("BENCH PASS");
    $finish;
  endtask
