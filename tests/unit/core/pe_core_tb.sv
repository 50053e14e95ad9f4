// Engine cluster unit bench

`timescale 1ns/1ps

module pe_core_tb;

  localparam int MAX_COMMANDS = 1024;
  localparam int MAX_TRANSFORMS = 512;
  localparam int MAX_REPORTS = 1024;
  localparam int MAX_MAPS = 8;
  localparam int MAP_CELLS = 2048;
  localparam int CYCLE_LIMIT = 4_000_000;
  localparam int READ_LIMIT = 40;

  // command codes, bits 63:60
  localparam logic [3:0] END = 4'h0;
  localparam logic [3:0] SYMBOL = 4'h1;
  localparam logic [3:0] WINDOW = 4'h2;
  localparam logic [3:0] INVALIDATE = 4'h3;
  localparam logic [3:0] WAIT_TAP = 4'h4;
  localparam logic [3:0] CLEAR = 4'h5;
  localparam logic [3:0] WAIT_IDLE = 4'h6;
  localparam logic [3:0] MAP_CHECK = 4'h7;
  localparam logic [3:0] PROBE = 4'h8;
  localparam logic [3:0] ZERO_READ = 4'h9;
  localparam logic [3:0] WAIT_CYCLES = 4'hA;
  localparam logic [3:0] WAIT_REPORTS = 4'hB;
  localparam logic [3:0] EXPECT_ROWS = 4'hC;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #4.1665 clk = ~clk;

  // dut ports
  logic        sym_end = 1'b0;
  logic [15:0] sym_number = '0;
  logic [15:0] sym_t = '0;
  logic        sym_ok = 1'b0;
  logic        sym_closed = 1'b0;
  logic        sym_invalidate = 1'b0;
  logic        interp_start;
  logic        point_valid = 1'b0;
  logic [8:0]  point_word = '0;
  logic [31:0] point_even = '0;
  logic [31:0] point_odd = '0;
  logic        interp_done = 1'b0;
  logic        tap_valid;
  logic [8:0]  tap_index;
  logic [31:0] tap_power_low;
  logic [31:0] tap_power_high;
  logic        report_request;
  logic [15:0] report_n;
  logic [15:0] report_t;
  logic        report_valid;
  logic        report_closed;
  logic        report_overrun;
  logic        tracker_ready = 1'b1;
  logic [9:0]  cfg_delay_window_start = '0;
  logic        cfg_window_write = 1'b0;
  logic        cmd_map_clear = 1'b0;
  logic        map_read_request = 1'b0;
  logic [10:0] map_read_cell = '0;
  logic        map_read_done;
  logic [31:0] map_read_data;
  logic        ev_block_summed;
  logic        ev_block_skipped;
  logic        ev_overrun;
  logic        ev_clear_done;
  logic        status_clear_busy;
  logic        status_engine_busy;
  logic [4:0]  status_block_rows;

  pe_core dut (
    .clk                    (clk),
    .rst_n                  (rst_n),
    .scan_en                (1'b0),
    .sym_end                (sym_end),
    .sym_number             (sym_number),
    .sym_t                  (sym_t),
    .sym_ok                 (sym_ok),
    .sym_closed             (sym_closed),
    .sym_invalidate         (sym_invalidate),
    .interp_start           (interp_start),
    .point_valid            (point_valid),
    .point_word             (point_word),
    .point_even             (point_even),
    .point_odd              (point_odd),
    .interp_done            (interp_done),
    .tap_valid              (tap_valid),
    .tap_index              (tap_index),
    .tap_power_low          (tap_power_low),
    .tap_power_high         (tap_power_high),
    .report_request         (report_request),
    .report_n               (report_n),
    .report_t               (report_t),
    .report_valid           (report_valid),
    .report_closed          (report_closed),
    .report_overrun         (report_overrun),
    .tracker_ready          (tracker_ready),
    .cfg_delay_window_start (cfg_delay_window_start),
    .cfg_window_write       (cfg_window_write),
    .cmd_map_clear          (cmd_map_clear),
    .map_read_request       (map_read_request),
    .map_read_cell          (map_read_cell),
    .map_read_done          (map_read_done),
    .map_read_data          (map_read_data),
    .ev_block_summed        (ev_block_summed),
    .ev_block_skipped       (ev_block_skipped),
    .ev_overrun             (ev_overrun),
    .ev_clear_done          (ev_clear_done),
    .status_clear_busy      (status_clear_busy),
    .status_engine_busy     (status_engine_busy),
    .status_block_rows      (status_block_rows)
  );

  // load the case
  logic [63:0] commands [MAX_COMMANDS];
  logic [63:0] point_words [MAX_TRANSFORMS * 512];
  logic [63:0] tap_words [MAX_TRANSFORMS * 512];
  logic [63:0] report_words [MAX_REPORTS];
  logic [31:0] map_words [MAX_MAPS * MAP_CELLS];
  logic [31:0] summary [6];
  logic [31:0] last_map [MAP_CELLS];

  int errors = 0;
  int cycle = 0;
  int transform_count = 0;
  int tap_transform = 0;
  int tap_next = 0;
  int report_count = 0;
  int map_index = 0;
  int overrun_count = 0;
  int skipped_count = 0;
  int summed_count = 0;
  int clear_done_count = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("tb: ERROR at cycle %0d: %s", cycle, message);
    end
  endtask

  // count cycles and stop a run that hangs
  always @(negedge clk) begin
    cycle++;
    if (cycle == CYCLE_LIMIT) begin
      $display("tb: ERROR watchdog at cycle %0d", cycle);
      $display("pe_core unit test: FAIL");
      $finish;
    end
  end

  // act as the interpolator
  initial begin
    forever begin
      @(negedge clk);
      if (interp_start) begin
        if (transform_count >= int'(summary[4])) begin
          fail("interpolation started for a symbol that is not transformed");
        end
        repeat (2) @(negedge clk);
        for (int w = 0; w < 512; w++) begin
          point_valid = 1'b1;
          point_word = 9'(w);
          {point_odd, point_even} = point_words[transform_count * 512 + w];
          @(negedge clk);
        end
        point_valid = 1'b0;
        interp_done = 1'b1;
        @(negedge clk);
        interp_done = 1'b0;
        transform_count++;
      end
    end
  end

  // check the profile powers in butterfly order
  always @(negedge clk) begin
    if (rst_n && tap_valid) begin
      logic [63:0] expected;
      expected = tap_words[tap_transform * 512 + int'(tap_index)];
      if (int'(tap_index) != tap_next) begin
        fail($sformatf("tap index %0d, expected %0d", tap_index, tap_next));
      end
      if ({tap_power_high, tap_power_low} != expected) begin
        fail($sformatf("transform %0d tap %0d: powers %0d %0d, expected %0d %0d", tap_transform,
                       tap_index, tap_power_low, tap_power_high, expected[31:0], expected[63:32]));
      end
      if (tap_index == 9'd511) begin
        tap_transform++;
        tap_next = 0;
      end else begin
        tap_next++;
      end
    end
  end

  // act as a tracker that is busy for 12 cycles after each request
  int ready_hold = 0;

  always @(negedge clk) begin
    if (rst_n && report_request) begin
      logic [63:0] expected;
      expected = report_words[report_count];
      if (!tracker_ready) begin
        fail("report requested while the tracker was not ready");
      end
      if ({report_overrun, report_closed, report_valid, report_t, report_n} != expected[34:0]) begin
        fail($sformatf("report %0d: n %0d t %0d valid %0d closed %0d overrun %0d, expected %09h",
                       report_count, report_n, report_t, report_valid, report_closed,
                       report_overrun, expected[34:0]));
      end
      if (report_valid && tap_next != 0) begin
        fail("report requested before the last tap");
      end
      report_count++;
      ready_hold = 12;
      tracker_ready = 1'b0;
    end else if (ready_hold > 0) begin
      ready_hold--;
      tracker_ready = ready_hold == 0;
    end
  end

  // count events
  always @(negedge clk) begin
    if (rst_n) begin
      overrun_count += int'(ev_overrun);
      skipped_count += int'(ev_block_skipped);
      summed_count += int'(ev_block_summed);
      clear_done_count += int'(ev_clear_done);
    end
  end

  // measure how soon a transform bank word is read after it is written
  int last_write [2][512];
  int closest_read [2] = '{1 << 30, 1 << 30};

  initial begin
    for (int bank = 0; bank < 2; bank++) begin
      for (int word = 0; word < 512; word++) begin
        last_write[bank][word] = -(1 << 30);
      end
    end
  end

  always @(posedge clk) begin
    if (rst_n) begin
      for (int bank = 0; bank < 2; bank++) begin
        int word;
        int distance;
        int pass;
        pass = int'(dut.u_transform.pass_doppler);
        if (dut.u_transform.bank_read_enable[bank]) begin
          word = int'(dut.u_transform.bank_read_address[bank]);
          distance = cycle - last_write[bank][word];
          if (distance < closest_read[pass]) begin
            closest_read[pass] = distance;
          end
          if (distance < 1) begin
            fail($sformatf("bank %0d word %0d read in the cycle of its write", bank, word));
          end
        end
        if (dut.u_transform.bank_write_enable[bank]) begin
          last_write[bank][int'(dut.u_transform.bank_write_address[bank])] = cycle;
        end
      end
    end
  end

  task automatic map_read(input int map_cell, output logic [31:0] data, output int cycles);
    map_read_request = 1'b1;
    map_read_cell = 11'(map_cell);
    cycles = 0;
    do begin
      @(negedge clk);
      cycles++;
    end while (!map_read_done && cycles < 200);
    data = map_read_data;
    map_read_request = 1'b0;
    if (!map_read_done) begin
      fail($sformatf("map read of cell %0d not answered", map_cell));
    end
  endtask

  task automatic run_symbol(input logic [63:0] command);
    logic wait_idle;
    wait_idle = command[34];
    if (wait_idle) begin
      while (status_engine_busy) begin
        @(negedge clk);
      end
    end else if (!status_engine_busy) begin
      fail("symbol meant to overrun found the engine idle");
    end
    sym_end = 1'b1;
    sym_number = command[15:0];
    sym_t = command[31:16];
    sym_ok = command[32];
    sym_closed = command[33];
    @(negedge clk);
    sym_end = 1'b0;
    sym_ok = 1'b0;
    sym_closed = 1'b0;
    if (wait_idle && command[32]) begin
      if (!interp_start) begin
        @(negedge clk);
        if (!interp_start) begin
          fail($sformatf("no interp_start within 2 cycles of symbol %0d", command[15:0]));
        end
      end
    end
  endtask

  task automatic run_map_check();
    logic [31:0] data;
    int cycles;
    int mismatches;
    mismatches = 0;
    for (int map_cell = 0; map_cell < MAP_CELLS; map_cell++) begin
      map_read(map_cell, data, cycles);
      if (data != map_words[map_index * MAP_CELLS + map_cell]) begin
        mismatches++;
        if (mismatches <= 5) begin
          fail($sformatf("map %0d cell %0d (d %0d, k %0d): %0d, expected %0d", map_index, map_cell,
                         map_cell / 32, map_cell % 32, data, map_words[map_index * MAP_CELLS + map_cell]));
        end
      end
      last_map[map_cell] = data;
      @(negedge clk);
    end
    if (mismatches > 5) begin
      fail($sformatf("map %0d: %0d cells differ", map_index, mismatches));
    end
    $display("tb: map %0d checked, %0d of %0d cells differ, cycle %0d", map_index, mismatches,
             MAP_CELLS, cycle);
    map_index++;
  endtask

  // read cells while a pass is summed, each giving the old or the new sum
  task automatic run_probe();
    logic [31:0] data;
    int cycles;
    int map_cell;
    int reads;
    int longest;
    int start_count;
    map_cell = 5;
    reads = 0;
    longest = 0;
    start_count = summed_count;
    while (summed_count == start_count) begin
      map_read(map_cell, data, cycles);
      if (data != last_map[map_cell] && data != map_words[map_index * MAP_CELLS + map_cell]) begin
        fail($sformatf("cell %0d read %0d during a pass, neither %0d nor %0d", map_cell, data,
                       last_map[map_cell], map_words[map_index * MAP_CELLS + map_cell]));
      end
      if (cycles > longest) begin
        longest = cycles;
      end
      reads++;
      map_cell = (map_cell + 523) % MAP_CELLS;
      @(negedge clk);
    end
    if (longest > READ_LIMIT) begin
      fail($sformatf("a map read during the pass took %0d cycles", longest));
    end
    $display("tb: %0d map reads during the pass, longest %0d cycles", reads, longest);
  endtask

  task automatic run_zero_read(input int map_cell);
    logic [31:0] data;
    int cycles;
    if (!status_clear_busy) begin
      fail("no clear pending for a read that should return 0");
    end
    map_read(map_cell, data, cycles);
    if (data != 32'd0 || cycles > 2) begin
      fail($sformatf("read of cell %0d during a clear gave %0d after %0d cycles", map_cell, data, cycles));
    end
    @(negedge clk);
  endtask

  // replay the commands
  initial begin
    string data_dir;
    logic [63:0] command;
    int position;
    bit running;

    if (!$value$plusargs("data=%s", data_dir)) begin
      data_dir = "build/unit_core";
    end
    $readmemh({data_dir, "/stim.hex"}, commands);
    $readmemh({data_dir, "/points.hex"}, point_words);
    $readmemh({data_dir, "/taps.hex"}, tap_words);
    $readmemh({data_dir, "/reports.hex"}, report_words);
    $readmemh({data_dir, "/map.hex"}, map_words);
    $readmemh({data_dir, "/summary.hex"}, summary);
    for (int map_cell = 0; map_cell < MAP_CELLS; map_cell++) begin
      last_map[map_cell] = '0;
    end
    $display("tb: %0d transforms, %0d reports expected", summary[4], summary[5]);

    // hold the reset from power-up, as the top level does
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    if (!status_clear_busy) begin
      fail("no map clear after reset");
    end
    run_zero_read(100);

    position = 0;
    running = 1'b1;
    while (running) begin
      command = commands[position];
      position++;
      case (command[63:60])
        END: begin
          running = 1'b0;
        end
        SYMBOL: begin
          run_symbol(command);
        end
        WINDOW: begin
          cfg_delay_window_start = command[9:0];
          cfg_window_write = 1'b1;
          @(negedge clk);
          cfg_window_write = 1'b0;
        end
        INVALIDATE: begin
          sym_invalidate = 1'b1;
          @(negedge clk);
          sym_invalidate = 1'b0;
        end
        WAIT_TAP: begin
          while (!(tap_valid && tap_index == command[8:0])) begin
            @(negedge clk);
          end
          @(negedge clk);
        end
        CLEAR: begin
          cmd_map_clear = 1'b1;
          @(negedge clk);
          cmd_map_clear = 1'b0;
          @(negedge clk);
        end
        WAIT_IDLE: begin
          while (report_count < int'(command[31:0]) || status_engine_busy || status_clear_busy) begin
            @(negedge clk);
          end
          repeat (20) @(negedge clk);
          if (report_count != int'(command[31:0])) begin
            fail($sformatf("%0d reports, expected %0d", report_count, command[31:0]));
          end
          $display("tb: idle after %0d transforms and %0d reports, cycle %0d", transform_count,
                   report_count, cycle);
        end
        MAP_CHECK: begin
          run_map_check();
        end
        PROBE: begin
          run_probe();
        end
        ZERO_READ: begin
          run_zero_read(int'(command[10:0]));
        end
        WAIT_CYCLES: begin
          repeat (int'(command[31:0])) @(negedge clk);
        end
        WAIT_REPORTS: begin
          while (report_count < int'(command[31:0])) begin
            @(negedge clk);
          end
        end
        EXPECT_ROWS: begin
          if (status_block_rows != command[4:0]) begin
            fail($sformatf("%0d rows in the block, expected %0d", status_block_rows, command[4:0]));
          end
        end
        default: begin
          fail($sformatf("unknown command %016h", command));
          running = 1'b0;
        end
      endcase
    end

    // compare the totals
    if (transform_count != int'(summary[4]) || tap_transform != int'(summary[4])) begin
      fail($sformatf("%0d transforms and %0d tap sets, expected %0d", transform_count,
                     tap_transform, summary[4]));
    end
    if (report_count != int'(summary[5])) begin
      fail($sformatf("%0d reports, expected %0d", report_count, summary[5]));
    end
    if (overrun_count != int'(summary[0])) begin
      fail($sformatf("%0d overrun events, expected %0d", overrun_count, summary[0]));
    end
    if (skipped_count != int'(summary[1])) begin
      fail($sformatf("%0d skipped blocks, expected %0d", skipped_count, summary[1]));
    end
    if (summed_count != int'(summary[2])) begin
      fail($sformatf("%0d summed blocks, expected %0d", summed_count, summary[2]));
    end
    if (clear_done_count != int'(summary[3])) begin
      fail($sformatf("%0d clears done, expected %0d", clear_done_count, summary[3]));
    end

    $display("tb: closest read after a write of the same word: %0d cycles in delay passes, %0d in Doppler passes",
             closest_read[0], closest_read[1]);
    $display("tb: %0d cycles, %0d transforms, %0d reports, %0d blocks summed, %0d skipped, %0d overruns",
             cycle, transform_count, report_count, summed_count, skipped_count, overrun_count);
    if (errors == 0) begin
      $display("pe_core unit test: PASS");
    end else begin
      $display("tb: %0d errors", errors);
      $display("pe_core unit test: FAIL");
    end
    $finish;
  end

endmodule
