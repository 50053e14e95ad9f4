// Case files and their replay

  localparam int STIM_LIMIT = 1 << 20;
  localparam int MAP_LIMIT = 1 << 17;

  localparam logic [3:0] COMMAND_END   = 4'h0;
  localparam logic [3:0] COMMAND_PILOT = 4'h1;
  localparam logic [3:0] COMMAND_IDLE  = 4'h2;
  localparam logic [3:0] COMMAND_WRITE = 4'h3;
  localparam logic [3:0] COMMAND_READ  = 4'h4;
  localparam logic [3:0] COMMAND_SYNC  = 4'h5;
  localparam logic [3:0] COMMAND_MAP   = 4'h6;

  logic [63:0] stim [STIM_LIMIT];
  logic [32:0] map_words [MAP_LIMIT];
  int stim_length = 0;
  int map_length = 0;
  int case_symbols = 0;

  // replay position
  int pc = 0;
  int idle_left = 0;
  int map_cursor = 0;

  // reads whose data the bench cannot predict in this run
  bit skip_counter_compare = 1'b0;
  bit skip_echo_counter_compare = 1'b0;
  bit skip_map_compare = 1'b0;

  // symbols of the case as the block sees them
  bit     tracking = 1'b0;
  int     symbols_opened = 0;
  int     symbols_ended = 0;
  int     unresolved_restart = -1;
  longint pilots_taken = 0;

  // last value written to each configuration register
  logic [31:0] shadow_value [10];
  bit          shadow_written [10];

  task automatic load_case(input string name);
    string base;
    logic [63:0] header;
    int previous;
    logic [15:0] step;
    int symbol;
    int taps;
    int index;
    int map_count = 0;
    real sample_cycles = 0.0;
    real fabric_cycles = 0.0;

    base = {"tests/cases/", name};
    foreach (stim[i]) stim[i] = '1;
    foreach (report_words[i]) report_words[i] = '1;
    foreach (map_words[i]) map_words[i] = '1;
    $readmemh({base, ".stim.hex"}, stim);
    $readmemh({base, ".reports.hex"}, report_words);
    $readmemh({base, ".map.hex"}, map_words);

    // command stream up to END
    if (stim[0] === '1) fail($sformatf("%s.stim.hex is missing or empty", base));
    stim_length = -1;
    for (int i = 0; i < STIM_LIMIT; i++) begin
      if (stim[i] === '1) fail($sformatf("%s.stim.hex has no END command", base));
      case (stim[i][63:60])
        COMMAND_END: begin
          stim_length = i;
          break;
        end
        COMMAND_PILOT: begin
          sample_cycles += 1.0;
          if (stim[i][48]) case_symbols++;
        end
        COMMAND_IDLE: sample_cycles += real'(stim[i][31:0]);
        COMMAND_WRITE, COMMAND_READ: fabric_cycles += 4.0;
        COMMAND_SYNC: fabric_cycles += 20000.0;
        COMMAND_MAP: begin
          map_count++;
          fabric_cycles += 4.0 * MAP_CELLS;
        end
        default: fail($sformatf("%s.stim.hex line %0d has unknown command 0x%016h", base, i + 1, stim[i]));
      endcase
    end
    if (stim_length < 0) fail($sformatf("%s.stim.hex does not fit the bench's %0d lines", base, STIM_LIMIT));

    // reports, split at their headers
    index = 0;
    previous = -1;
    while (index < REPORT_LIMIT && report_words[index] !== '1) begin
      header = report_words[index];
      if (header[63:48] !== 16'hEC40) begin
        fail($sformatf("%s.reports.hex word %0d is not a header: 0x%016h", base, index, header));
      end
      taps = int'(header[47:40]);
      if (expected_taps < 0) expected_taps = taps;
      if (taps != expected_taps) fail($sformatf("%s.reports.hex word %0d gives TAPS %0d", base, index, taps));
      step = header[15:0] - previous[15:0];
      symbol = previous < 0 ? int'(header[15:0]) : previous + int'(step);
      if (previous >= 0 && step == 16'd0) begin
        fail($sformatf("%s.reports.hex repeats symbol %0d at word %0d", base, symbol, index));
      end
      report_start.push_back(index);
      report_symbol.push_back(symbol);
      previous = symbol;
      index += taps + 1;
    end
    report_count = report_start.size();

    // map cells
    while (map_length < MAP_LIMIT && map_words[map_length][32] == 1'b0) map_length++;
    if (map_length != MAP_CELLS * map_count) begin
      fail($sformatf("%s.map.hex holds %0d cells for %0d MAP commands", base, map_length, map_count));
    end

    // Allow four times the case's own length, and 30 ms for the bench's directed steps.
    watchdog_ns = 4.0 * (sample_cycles * SAMPLE_PERIOD + fabric_cycles * fabric_period) + 30.0e6;
    note($sformatf("case %s: %0d commands, %0d symbols, %0d reports of %0d taps, %0d map reads", name,
                   stim_length, case_symbols, report_count, expected_taps, map_count));
  endtask

  // follow the symbols of the case through the pilots the block takes
  task automatic pilot_taken(input bit start, input bit ends, input bit lost);
    pilots_taken++;
    if (!tracking) return;
    if (lost) begin
      if (start) fail("a reset from the bench covered a symbol start");
      return;
    end
    if (start) begin
      symbols_ended = symbols_opened;
      symbols_opened++;
      unresolved_restart = -1;
    end
    if (ends) begin
      symbols_ended = symbols_opened;
      end_take_cycle[symbols_opened - 1] = fabric_cycle;
    end
  endtask

  // restart the case and the comparison from the first command
  task automatic restart_case();
    pc = 0;
    idle_left = 0;
    map_cursor = 0;
    rx_next = 0;
    rx_word = 0;
    symbols_opened = 0;
    symbols_ended = 0;
    unresolved_restart = -1;
    end_take_cycle.delete();
    foreach (shadow_written[i]) shadow_written[i] = 1'b0;
  endtask

  // Reports that the ended symbols must have produced. A symbol cut by a sample reset may end at
  // its last pilot or at the next start, so its report is not waited for until that start.
  function automatic int reports_expected_so_far();
    int limit = symbols_ended;
    int count = 0;

    if (unresolved_restart >= 0 && limit > unresolved_restart - 1) limit = unresolved_restart - 1;
    while (count < report_count && report_symbol[count] < limit) count++;
    return count;
  endfunction

  // pilots, driven after a sample_clk edge and taken at the next
  task automatic drive_pilot(input logic [63:0] command);
    carrier_valid <= 1'b1;
    carrier_i <= command[15:0];
    carrier_q <= command[31:16];
    carrier_index <= command[46:32];
    carrier_ref <= command[47];
    carrier_symbol_start <= command[48];
    pilot_ends <= command[49];
  endtask

  task automatic present_pilot(input logic [63:0] command);
    @(sample_tick);
    drive_pilot(command);
  endtask

  task automatic pilot_gap(input int cycles);
    repeat (cycles) begin
      @(sample_tick);
      carrier_valid <= 1'b0;
      carrier_symbol_start <= 1'b0;
      pilot_ends <= 1'b0;
    end
  endtask

  task automatic finish_pilots();
    if (carrier_valid) pilot_gap(1);
  endtask

  // configuration shadow for restoring after a fabric reset
  task automatic shadow_update(input logic [15:0] address, input logic [31:0] data);
    int slot = int'(address[15:2]);

    if (address == ADDR_PATTERN || address == ADDR_WINDOW_BASE || address == ADDR_POSITION_COUNT ||
        address == ADDR_DELAY_WINDOW_START || address == ADDR_PILOT_GAIN || address == ADDR_IRQ_ENABLE) begin
      shadow_value[slot] = data;
      shadow_written[slot] = 1'b1;
    end
  endtask

  task automatic restore_shadow();
    foreach (shadow_written[i]) begin
      if (shadow_written[i]) reg_write(16'(i * 4), shadow_value[i], 1'b0, "restore configuration");
    end
  endtask

  function automatic bit read_compare_allowed(input logic [15:0] address);
    if (address >= ADDR_MAP) return !skip_map_compare;
    if (skip_counter_compare && (address == ADDR_STATUS || address == ADDR_IRQ_STATUS ||
                                 (address >= ADDR_PILOT_COUNT && address <= ADDR_OVERRUN_COUNT))) begin
      return 1'b0;
    end
    if (skip_echo_counter_compare && (address == ADDR_STATUS || address == ADDR_IRQ_STATUS ||
                                      address == ADDR_REPORT_COUNT || address == ADDR_REPORT_DROP_COUNT)) begin
      return 1'b0;
    end
    return 1'b1;
  endfunction

  task automatic case_write(input logic [63:0] command);
    logic [15:0] address = command[47:32];
    logic [31:0] data = command[31:0];

    finish_pilots();
    reg_write(address, data, command[48], $sformatf("case line %0d", pc + 1));
    if (!command[48]) shadow_update(address, data);
  endtask

  task automatic case_read(input logic [63:0] command);
    logic [15:0] address = command[47:32];
    logic [31:0] data;
    bit error;

    finish_pilots();
    ahb_access(1'b0, address, 3'd2, 32'd0, data, error);
    if (error != command[48]) begin
      fail($sformatf("case line %0d: read of 0x%04h got %s, expected %s", pc + 1, address, response_text(error),
                     response_text(command[48])));
    end
    if (!error && command[49] && read_compare_allowed(address) && data !== command[31:0]) begin
      fail($sformatf("case line %0d: read of 0x%04h gave 0x%08h, expected 0x%08h", pc + 1, address, data,
                     command[31:0]));
    end
  endtask

  // poll STATUS until the bits under the mask are clear
  task automatic wait_status_clear(input logic [31:0] mask, input int limit, input string what);
    logic [31:0] status;
    int waited = 0;

    forever begin
      reg_read(ADDR_STATUS, status, what);
      if ((status & mask) == 32'd0) break;
      repeat (16) @(fabric_tick);
      waited += 18;
      if (waited > limit) fail($sformatf("%s: STATUS stayed 0x%08h", what, status));
    end
  endtask

  bit sync_waiting = 1'b0;
  bit ready_hold_active = 1'b0;

  // wait for the reports of every ended symbol and an idle engine
  task automatic wait_reports(input int target, input string what);
    int waited = 0;
    logic [31:0] status;
    logic [31:0] drops;

    sync_waiting = 1'b1;
    while (rx_next < target || rx_word != 0) begin
      @(fabric_tick);
      waited++;

      // Reports dropped at a full buffer leave no trace on the stream, so count them from the
      // register once the stream is idle.
      if (drops_allowed && !ready_hold_active && waited % 64 == 0 && rx_word == 0) begin
        reg_read(ADDR_STATUS, status, what);
        if (status[2:0] == 3'd0) begin
          reg_read(ADDR_REPORT_DROP_COUNT, drops, what);
          if (rx_next < target && rx_next + int'(drops) - reports_dropped >= target) begin
            note($sformatf("%0d report(s) dropped at the end of the stream", target - rx_next));
            reports_dropped += target - rx_next;
            rx_next = target;
          end
        end
      end
      if (waited > 150_000) begin
        fail($sformatf("%s: %0d of %0d reports arrived", what, rx_next, target));
      end
    end
    wait_status_clear(32'h3, 100_000, what);
    sync_waiting = 1'b0;
  endtask

  task automatic case_sync();
    finish_pilots();
    wait_reports(reports_expected_so_far(), $sformatf("SYNC at case line %0d", pc + 1));
    note($sformatf("SYNC at case line %0d: %0d reports, engine idle", pc + 1, rx_next));
  endtask

  // read the whole map and compare it with the next cells of the map file
  localparam int MAP_BATCH = 256;

  task automatic case_map();
    int mismatches = 0;
    int index;

    finish_pilots();
    ahb_acquire();
    for (int base = 0; base < MAP_CELLS; base += MAP_BATCH) begin
      for (int i = 0; i < MAP_BATCH; i++) begin
        transfer_write[i] = 1'b0;
        transfer_address[i] = ADDR_MAP + 16'((base + i) * 4);
        transfer_size[i] = 3'd2;
        transfer_wdata[i] = 32'd0;
      end
      ahb_run(MAP_BATCH);
      for (int i = 0; i < MAP_BATCH; i++) begin
        index = base + i;
        if (transfer_error[i]) fail($sformatf("map read of cell %0d got ERROR", index));
        if (!skip_map_compare && transfer_rdata[i] !== map_words[map_cursor + index][31:0]) begin
          mismatches++;
          if (mismatches <= 8) begin
            note($sformatf("map cell %0d (d %0d, k %0d): expected 0x%08h, seen 0x%08h", index, index / 32,
                           index % 32, map_words[map_cursor + index][31:0], transfer_rdata[i]));
          end
        end
      end
    end
    ahb_release();
    if (mismatches > 0) fail($sformatf("MAP at case line %0d: %0d cells differ", pc + 1, mismatches));
    if (skip_map_compare) begin
      note($sformatf("MAP at case line %0d: %0d cells read, not compared after a reset", pc + 1, MAP_CELLS));
    end else begin
      note($sformatf("MAP at case line %0d: %0d cells match", pc + 1, MAP_CELLS));
    end
    map_cursor += MAP_CELLS;
  endtask

  // run one command; a random phase leaves out the steps that compare or wait
  task automatic run_command(input logic [63:0] command, input bit random_phase);
    case (command[63:60])
      COMMAND_PILOT: present_pilot(command);
      COMMAND_IDLE:  pilot_gap(int'(command[31:0]));
      COMMAND_WRITE: case_write(command);
      COMMAND_READ:  if (!random_phase) case_read(command);
      COMMAND_SYNC:  if (!random_phase) case_sync();
      COMMAND_MAP: begin
        if (random_phase) begin
          map_cursor += MAP_CELLS;
        end else begin
          case_map();
        end
      end
      default: fail($sformatf("case line %0d: unknown command 0x%016h", pc + 1, command));
    endcase
  endtask

  // replay up to a command index or to END
  task automatic replay_until(input int stop_pc);
    while (pc < stop_pc && stim[pc][63:60] != COMMAND_END) begin
      run_command(stim[pc], 1'b0);
      pc++;
    end
  endtask

  // replay for a number of sample_clk cycles, wrapping at END
  task automatic replay_cycles(input int budget);
    int used = 0;
    int cycles;
    int step;

    while (used < budget) begin
      if (stim[pc][63:60] == COMMAND_END) begin
        pc = 0;
        map_cursor = 0;
      end
      if (stim[pc][63:60] == COMMAND_IDLE) begin
        cycles = idle_left > 0 ? idle_left : int'(stim[pc][31:0]);
        step = cycles < budget - used ? cycles : budget - used;
        pilot_gap(step);
        used += step;
        idle_left = cycles - step;
        if (idle_left == 0) pc++;
      end else begin
        if (stim[pc][63:60] == COMMAND_PILOT) used++;
        run_command(stim[pc], 1'b1);
        pc++;
      end
    end
  endtask

  // a pilot in the middle of the back-to-back pilots that open a symbol
  function automatic int find_symbol_middle(input int first_symbol, input int margin);
    int symbol = -1;
    int run;

    for (int i = 0; i < stim_length; i++) begin
      if (stim[i][63:60] == COMMAND_PILOT && stim[i][48]) begin
        symbol++;
        run = 1;
        while (i + run < stim_length && stim[i + run][63:60] == COMMAND_PILOT && !stim[i + run][48]) run++;
        if (symbol >= first_symbol && run >= 2 * margin) return i + run / 2;
      end
    end
    return -1;
  endfunction

  // command index of the start pilot of a symbol
  function automatic int find_symbol_start(input int symbol);
    int count = 0;

    for (int i = 0; i < stim_length; i++) begin
      if (stim[i][63:60] == COMMAND_PILOT && stim[i][48]) begin
        if (count == symbol) return i;
        count++;
      end
    end
    return -1;
  endfunction
