// Host interface unit testbench

`timescale 1ns/1ps

module host_tb;

  localparam real PERIOD = 8.333;
  localparam int SLOTS = 64;

  // event bits, in the order of the ev_* ports
  localparam int EV_PILOT = 0;
  localparam int EV_PATTERN_ERROR = 1;
  localparam int EV_MISSING = 2;
  localparam int EV_FIFO_OVERFLOW = 3;
  localparam int EV_REPORT_SENT = 4;
  localparam int EV_REPORT_DROPPED = 5;
  localparam int EV_INVALID_REPORT = 6;
  localparam int EV_BLOCK_SUMMED = 7;
  localparam int EV_BLOCK_SKIPPED = 8;
  localparam int EV_OVERRUN = 9;
  localparam int EV_CLEAR_DONE = 10;

  // register addresses
  localparam logic [15:0] ADDRESS_ID = 16'h0000;
  localparam logic [15:0] ADDRESS_PATTERN = 16'h0004;
  localparam logic [15:0] ADDRESS_WINDOW_BASE = 16'h0008;
  localparam logic [15:0] ADDRESS_POSITION_COUNT = 16'h000C;
  localparam logic [15:0] ADDRESS_DELAY_WINDOW_START = 16'h0010;
  localparam logic [15:0] ADDRESS_PILOT_GAIN = 16'h0014;
  localparam logic [15:0] ADDRESS_COMMAND = 16'h0018;
  localparam logic [15:0] ADDRESS_STATUS = 16'h001C;
  localparam logic [15:0] ADDRESS_IRQ_STATUS = 16'h0020;
  localparam logic [15:0] ADDRESS_IRQ_ENABLE = 16'h0024;
  localparam logic [15:0] ADDRESS_COUNTERS = 16'h0040;
  localparam logic [15:0] ADDRESS_MAP = 16'h8000;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        ahb_hsel = 1'b0;
  logic [15:0] ahb_haddr = 16'd0;
  logic [1:0]  ahb_htrans = 2'd0;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize = 3'd0;
  logic [31:0] ahb_hwdata = 32'd0;
  logic        ahb_hready;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic        irq;
  logic [5:0]  cfg_dx;
  logic        cfg_dy4;
  logic [14:0] cfg_window_base;
  logic [10:0] cfg_position_count;
  logic [15:0] cfg_pilot_gain;
  logic        cfg_pattern_write;
  logic [9:0]  cfg_delay_window_start;
  logic        cfg_window_write;
  logic        cmd_map_clear;
  logic        map_read_request;
  logic [10:0] map_read_cell;
  logic        map_read_done = 1'b0;
  logic [31:0] map_read_data = 32'd0;
  logic        status_clear_busy = 1'b0;
  logic        status_engine_busy = 1'b0;
  logic        status_report_waiting = 1'b0;
  logic [4:0]  status_block_rows = 5'd0;
  logic [10:0] slot_event_drive = 11'd0;
  logic [10:0] background_events = 11'd0;
  logic [10:0] events;

  // bench interconnect: a default slave answers when the DUT has no data phase
  logic bench_data_phase = 1'b0;

  assign ahb_hready = bench_data_phase ? ahb_hreadyout : 1'b1;
  assign events = slot_event_drive | background_events;

  pe_host dut (
    .clk                    (clk),
    .rst_n                  (rst_n),
    .ahb_hsel               (ahb_hsel),
    .ahb_haddr              (ahb_haddr),
    .ahb_htrans             (ahb_htrans),
    .ahb_hwrite             (ahb_hwrite),
    .ahb_hsize              (ahb_hsize),
    .ahb_hwdata             (ahb_hwdata),
    .ahb_hready             (ahb_hready),
    .ahb_hreadyout          (ahb_hreadyout),
    .ahb_hresp              (ahb_hresp),
    .ahb_hrdata             (ahb_hrdata),
    .irq                    (irq),
    .cfg_dx                 (cfg_dx),
    .cfg_dy4                (cfg_dy4),
    .cfg_window_base        (cfg_window_base),
    .cfg_position_count     (cfg_position_count),
    .cfg_pilot_gain         (cfg_pilot_gain),
    .cfg_pattern_write      (cfg_pattern_write),
    .cfg_delay_window_start (cfg_delay_window_start),
    .cfg_window_write       (cfg_window_write),
    .cmd_map_clear          (cmd_map_clear),
    .map_read_request       (map_read_request),
    .map_read_cell          (map_read_cell),
    .map_read_done          (map_read_done),
    .map_read_data          (map_read_data),
    .ev_pilot               (events[EV_PILOT]),
    .ev_pattern_error       (events[EV_PATTERN_ERROR]),
    .ev_missing             (events[EV_MISSING]),
    .ev_fifo_overflow       (events[EV_FIFO_OVERFLOW]),
    .ev_report_sent         (events[EV_REPORT_SENT]),
    .ev_report_dropped      (events[EV_REPORT_DROPPED]),
    .ev_invalid_report      (events[EV_INVALID_REPORT]),
    .ev_block_summed        (events[EV_BLOCK_SUMMED]),
    .ev_block_skipped       (events[EV_BLOCK_SKIPPED]),
    .ev_overrun             (events[EV_OVERRUN]),
    .ev_clear_done          (events[EV_CLEAR_DONE]),
    .status_clear_busy      (status_clear_busy),
    .status_engine_busy     (status_engine_busy),
    .status_report_waiting  (status_report_waiting),
    .status_block_rows      (status_block_rows)
  );

  always #(PERIOD / 2.0) clk = ~clk;

  // cycle count, failures
  int cycle = 0;
  int checks = 0;
  int failures = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic check(input logic condition, input string message);
    checks = checks + 1;
    if (condition !== 1'b1) begin
      failures = failures + 1;
      $display("[host] FAIL at cycle %0d: %s", cycle, message);
    end
  endtask

  // transfer slots for the master
  logic [15:0] slot_address      [0:SLOTS-1];
  logic        slot_write        [0:SLOTS-1];
  logic [2:0]  slot_size         [0:SLOTS-1];
  logic [31:0] slot_wdata        [0:SLOTS-1];
  logic        slot_expect_error [0:SLOTS-1];
  logic        slot_compare      [0:SLOTS-1];
  logic [31:0] slot_expect       [0:SLOTS-1];
  logic [10:0] slot_events       [0:SLOTS-1];
  logic [31:0] slot_rdata        [0:SLOTS-1];
  logic        slot_error        [0:SLOTS-1];
  int          slot_waits        [0:SLOTS-1];
  int          slot_accept       [0:SLOTS-1];
  int          slot_count = 0;

  task automatic add_transfer(input logic [15:0] address, input logic write, input logic [2:0] size, input logic [31:0] data,
                              input logic expect_error, input logic compare, input logic [10:0] slot_event_mask);
    slot_address[slot_count] = address;
    slot_write[slot_count] = write;
    slot_size[slot_count] = size;
    slot_wdata[slot_count] = write ? data : 32'd0;
    slot_expect[slot_count] = write ? 32'd0 : data;
    slot_expect_error[slot_count] = expect_error;
    slot_compare[slot_count] = compare;
    slot_events[slot_count] = slot_event_mask;
    slot_waits[slot_count] = 0;
    slot_accept[slot_count] = -1;
    slot_count = slot_count + 1;
  endtask

  task automatic add_write(input logic [15:0] address, input logic [31:0] data);
    add_transfer(address, 1'b1, 3'd2, data, 1'b0, 1'b0, 11'd0);
  endtask

  task automatic add_write_error(input logic [15:0] address, input logic [31:0] data);
    add_transfer(address, 1'b1, 3'd2, data, 1'b1, 1'b0, 11'd0);
  endtask

  task automatic add_read(input logic [15:0] address, input logic [31:0] expected);
    add_transfer(address, 1'b0, 3'd2, expected, 1'b0, 1'b1, 11'd0);
  endtask

  task automatic add_read_error(input logic [15:0] address);
    add_transfer(address, 1'b0, 3'd2, 32'd0, 1'b1, 1'b0, 11'd0);
  endtask

  task automatic present(input int index);
    if (index < slot_count) begin
      ahb_hsel = 1'b1;
      ahb_haddr = slot_address[index];
      ahb_htrans = 2'b10;
      ahb_hwrite = slot_write[index];
      ahb_hsize = slot_size[index];
    end else begin
      ahb_hsel = 1'b0;
      ahb_haddr = 16'd0;
      ahb_htrans = 2'b00;
      ahb_hwrite = 1'b0;
      ahb_hsize = 3'd0;
    end
  endtask

  task automatic judge(input int index);
    string kind;
    kind = slot_write[index] ? "write" : "read";
    check(slot_error[index] == slot_expect_error[index],
          $sformatf("%s of 0x%04h size %0d: response %s, expected %s", kind, slot_address[index], slot_size[index],
                    slot_error[index] ? "ERROR" : "OKAY", slot_expect_error[index] ? "ERROR" : "OKAY"));
    if (slot_compare[index] && !slot_error[index]) begin
      check(slot_rdata[index] === slot_expect[index],
            $sformatf("read of 0x%04h: 0x%08h, expected 0x%08h", slot_address[index], slot_rdata[index], slot_expect[index]));
    end
  endtask

  // Run the queued transfers back to back, in pipelined AHB-Lite order. Call
  // and return just after a rising edge.
  task automatic run_transfers();
    int issue;
    int current;
    int finished;
    logic hready_now;
    issue = 0;
    current = -1;
    finished = 0;
    present(issue);
    while (finished < slot_count) begin
      @(negedge clk);
      hready_now = ahb_hready;
      if (current >= 0) begin
        if (!ahb_hreadyout) begin
          slot_waits[current] = slot_waits[current] + 1;
        end
        if (ahb_hready) begin
          slot_error[current] = ahb_hresp;
          slot_rdata[current] = ahb_hrdata;
          judge(current);
          finished = finished + 1;
        end
      end
      @(posedge clk);
      #1;
      slot_event_drive = 11'd0;
      if (hready_now) begin
        if (issue < slot_count) begin
          current = issue;
          slot_accept[current] = cycle;
          ahb_hwdata = slot_wdata[current];
          slot_event_drive = slot_events[current];
          issue = issue + 1;
        end else begin
          current = -1;
        end
        bench_data_phase = (current >= 0);
        present(issue);
      end
    end
    slot_count = 0;
  endtask

  task automatic idle(input int count);
    repeat (count) @(posedge clk);
    #1;
  endtask

  // map unit model
  int map_latency = 3;
  int map_wait = 0;
  int map_requests = 0;
  logic map_responded = 1'b0;
  logic [10:0] map_cell_seen = 11'd0;

  function automatic logic [31:0] map_value(input logic [10:0] cell_index);
    map_value = {5'b10101, cell_index, 5'b01100, ~cell_index};
  endfunction

  always @(posedge clk) begin
    #1;
    map_read_done = 1'b0;
    if (!map_read_request) begin
      map_wait = 0;
      map_responded = 1'b0;
    end else if (!map_responded) begin
      if (map_wait == 0) begin
        map_requests = map_requests + 1;
        map_cell_seen = map_read_cell;
      end
      check(map_read_cell == map_cell_seen, "map_read_cell changed while the request was held");
      if (map_wait == map_latency) begin
        map_read_done = 1'b1;
        map_read_data = map_value(map_read_cell);
        map_responded = 1'b1;
      end else begin
        map_wait = map_wait + 1;
      end
    end
  end

  // pulse counters
  int pattern_pulses = 0;
  int window_pulses = 0;
  int clear_pulses = 0;

  always @(negedge clk) begin
    if (rst_n === 1'b1) begin
      if (cfg_pattern_write) pattern_pulses = pattern_pulses + 1;
      if (cfg_window_write) window_pulses = window_pulses + 1;
      if (cmd_map_clear) clear_pulses = clear_pulses + 1;
    end
  end

  // protocol monitor
  logic monitor_armed = 1'b0;
  logic previous_first_error = 1'b0;
  logic [6:0] control_outputs;

  assign control_outputs = {ahb_hreadyout, ahb_hresp, irq, map_read_request, cfg_pattern_write, cfg_window_write, cmd_map_clear};

  always @(negedge clk) begin
    if (monitor_armed) begin
      check(!$isunknown(control_outputs), $sformatf("unknown control output %b", control_outputs));
      if (!rst_n) begin
        check(!ahb_hreadyout, "hreadyout high during reset");
        previous_first_error = 1'b0;
      end else begin
        if (previous_first_error) begin
          check(ahb_hreadyout && ahb_hresp, "ERROR response without its second cycle");
        end else if (ahb_hreadyout && ahb_hresp) begin
          check(1'b0, "ERROR second cycle without the first");
        end
        if (!bench_data_phase) begin
          check(ahb_hreadyout && !ahb_hresp, "hreadyout low or hresp high with no data phase");
        end
        check(!(map_read_request && cmd_map_clear), "map read requested together with a map clear");
        previous_first_error = !ahb_hreadyout && ahb_hresp;
      end
    end
  end

  // register model, by word index
  logic [31:0] expected_value [0:24];
  logic        index_exists   [0:24];
  int          expected_counter [0:8];

  task automatic model_reset();
    for (int index = 0; index < 25; index++) begin
      expected_value[index] = 32'd0;
      index_exists[index] = (index <= 9) || (index >= 16 && index <= 24);
    end
    expected_value[0] = 32'h5045_0100;
    expected_value[1] = 32'h0000_0403;
    expected_value[3] = 32'd1024;
    expected_value[5] = 32'h0000_8000;
    for (int index = 0; index < 9; index++) begin
      expected_counter[index] = 0;
    end
  endtask

  task automatic read_all_registers();
    for (int index = 0; index < 25; index++) begin
      if (index >= 16) begin
        expected_value[index] = expected_counter[index - 16];
      end
      if (index_exists[index]) begin
        add_read(16'(index * 4), expected_value[index]);
      end
    end
    run_transfers();
  endtask

  task automatic check_config();
    check(cfg_dx == expected_value[1][5:0], $sformatf("cfg_dx %0d", cfg_dx));
    check(cfg_dy4 == expected_value[1][10], $sformatf("cfg_dy4 %0d", cfg_dy4));
    check(cfg_window_base == expected_value[2][14:0], $sformatf("cfg_window_base %0d", cfg_window_base));
    check(cfg_position_count == expected_value[3][10:0], $sformatf("cfg_position_count %0d", cfg_position_count));
    check(cfg_delay_window_start == expected_value[4][9:0], $sformatf("cfg_delay_window_start %0d", cfg_delay_window_start));
    check(cfg_pilot_gain == expected_value[5][15:0], $sformatf("cfg_pilot_gain 0x%04h", cfg_pilot_gain));
  endtask

  // Hold events for a number of cycles and count them in the model.
  task automatic hold_events(input logic [10:0] mask, input int count);
    background_events = mask;
    repeat (count) @(posedge clk);
    #1;
    background_events = 11'd0;
    model_count(mask, count);
  endtask

  task automatic model_count(input logic [10:0] mask, input int count);
    int steps [0:8];
    steps[0] = int'(mask[EV_PILOT]);
    steps[1] = int'(mask[EV_PATTERN_ERROR]);
    steps[2] = int'(mask[EV_MISSING]) + int'(mask[EV_FIFO_OVERFLOW]);
    steps[3] = int'(mask[EV_REPORT_SENT]);
    steps[4] = int'(mask[EV_REPORT_DROPPED]);
    steps[5] = int'(mask[EV_INVALID_REPORT]);
    steps[6] = int'(mask[EV_BLOCK_SUMMED]);
    steps[7] = int'(mask[EV_BLOCK_SKIPPED]);
    steps[8] = int'(mask[EV_OVERRUN]);
    expected_value[8] = expected_value[8] | {25'd0, irq_bits(mask)};
    for (int index = 0; index < 9; index++) begin
      expected_counter[index] = expected_counter[index] + steps[index] * count;
      if (expected_counter[index] > 65535) begin
        expected_counter[index] = 65535;
      end
    end
  endtask

  function automatic logic [6:0] irq_bits(input logic [10:0] mask);
    irq_bits = {mask[EV_FIFO_OVERFLOW], mask[EV_CLEAR_DONE], mask[EV_OVERRUN], mask[EV_PATTERN_ERROR],
                mask[EV_REPORT_DROPPED], mask[EV_BLOCK_SKIPPED], mask[EV_BLOCK_SUMMED]};
  endfunction

  // Assert the reset just after a rising edge, as the synchronizer does.
  task automatic reset_for(input int count);
    #1;
    rst_n = 1'b0;
    repeat (count) @(posedge clk);
    #1;
    rst_n = 1'b1;
    model_reset();
  endtask

  int release_cycle;
  int pulses_before;
  logic [31:0] saved;

  initial begin
    model_reset();

    // power-up reset from unknown state
    $display("[host] reset and first access");
    repeat (2) @(posedge clk);
    #1;
    monitor_armed = 1'b1;
    repeat (4) @(posedge clk);
    #1;
    check(!ahb_hreadyout, "hreadyout high during reset");
    rst_n = 1'b1;
    release_cycle = cycle;
    add_read(ADDRESS_ID, 32'h5045_0100);
    run_transfers();
    check(slot_accept[0] == release_cycle + 1, "transfer in the first cycle after the release was not accepted");
    check_config();
    check(!irq && !map_read_request, "irq or map_read_request set after reset");

    // reset values
    $display("[host] reset values of every register");
    read_all_registers();
    add_read(ADDRESS_COMMAND, 32'd0);
    run_transfers();
    check(slot_waits[0] == 1, "register read does not take one wait state");

    // read-write registers
    $display("[host] read-write registers and write pulses");
    pulses_before = pattern_pulses;
    add_write(ADDRESS_PATTERN, 32'h0000_0220);
    add_write(ADDRESS_WINDOW_BASE, 32'hFFFF_FFFF);
    add_write(ADDRESS_POSITION_COUNT, 32'hFFFF_F808);
    add_write(ADDRESS_PILOT_GAIN, 32'hFFFF_1234);
    add_write(ADDRESS_DELAY_WINDOW_START, 32'hFFFF_FFFF);
    add_write(ADDRESS_IRQ_ENABLE, 32'hFFFF_FFFF);
    run_transfers();
    expected_value[1] = 32'h0000_0220;
    expected_value[2] = 32'h0000_7FFF;
    expected_value[3] = 32'd8;
    expected_value[5] = 32'h0000_1234;
    expected_value[4] = 32'h0000_03FF;
    expected_value[9] = 32'h0000_007F;
    idle(1);
    check(pattern_pulses == pulses_before + 4, $sformatf("%0d pattern pulses for 4 writes", pattern_pulses - pulses_before));
    check(window_pulses == 1, $sformatf("%0d window pulses for 1 write", window_pulses));
    check(clear_pulses == 0, "map clear pulse without a command");
    check_config();
    read_all_registers();

    // unchanged values still pulse
    add_write(ADDRESS_PILOT_GAIN, 32'h0000_1234);
    add_write(ADDRESS_WINDOW_BASE, 32'h0000_7FFF);
    add_write(ADDRESS_DELAY_WINDOW_START, 32'h0000_03FF);
    run_transfers();
    idle(1);
    check(pattern_pulses == pulses_before + 6, "write of an unchanged value did not pulse cfg_pattern_write");
    check(window_pulses == 2, "write of an unchanged value did not pulse cfg_window_write");

    // legal limits
    $display("[host] legal and illegal values");
    add_write(ADDRESS_PATTERN, 32'h0000_0403);
    add_read(ADDRESS_PATTERN, 32'h0000_0403);
    add_write(ADDRESS_PATTERN, 32'hFFFF_FCE0);
    add_read(ADDRESS_PATTERN, 32'h0000_0420);
    add_write(ADDRESS_POSITION_COUNT, 32'd1024);
    add_read(ADDRESS_POSITION_COUNT, 32'd1024);
    add_write(ADDRESS_POSITION_COUNT, 32'd8);
    add_read(ADDRESS_POSITION_COUNT, 32'd8);
    add_write(ADDRESS_PATTERN, 32'h0000_0205);
    run_transfers();
    check(slot_waits[0] == 1, "checked write does not take one wait state");
    expected_value[1] = 32'h0000_0205;
    expected_value[3] = 32'd8;
    check_config();
    check(cfg_dy4 == 1'b0, "Dy of 2 gives cfg_dy4");

    // illegal values change nothing
    idle(1);
    pulses_before = pattern_pulses;
    add_write_error(ADDRESS_PATTERN, 32'h0000_0202);
    add_write_error(ADDRESS_PATTERN, 32'h0000_0221);
    add_write_error(ADDRESS_PATTERN, 32'h0000_0200);
    add_write_error(ADDRESS_PATTERN, 32'h0000_023F);
    add_write_error(ADDRESS_PATTERN, 32'h0000_0005);
    add_write_error(ADDRESS_PATTERN, 32'h0000_0105);
    add_write_error(ADDRESS_PATTERN, 32'h0000_0305);
    add_write_error(ADDRESS_PATTERN, 32'h0000_0505);
    add_write_error(ADDRESS_PATTERN, 32'h0000_0605);
    add_write_error(ADDRESS_PATTERN, 32'h0000_0705);
    add_write_error(ADDRESS_POSITION_COUNT, 32'd7);
    add_write_error(ADDRESS_POSITION_COUNT, 32'd0);
    add_write_error(ADDRESS_POSITION_COUNT, 32'd1025);
    add_write_error(ADDRESS_POSITION_COUNT, 32'd2047);
    add_write_error(ADDRESS_POSITION_COUNT, 32'hFFFF_FC07);
    run_transfers();
    check(slot_waits[0] == 2, "illegal value does not take a wait state and an ERROR cycle");
    idle(1);
    check(pattern_pulses == pulses_before, "illegal value pulsed cfg_pattern_write");
    check_config();
    read_all_registers();

    // other errors
    $display("[host] sizes, unmapped addresses, read-only registers and the map");
    add_transfer(ADDRESS_PILOT_GAIN, 1'b1, 3'd0, 32'h0000_0001, 1'b1, 1'b0, 11'd0);
    add_transfer(ADDRESS_PILOT_GAIN, 1'b1, 3'd1, 32'h0000_0002, 1'b1, 1'b0, 11'd0);
    add_transfer(ADDRESS_PILOT_GAIN, 1'b1, 3'd3, 32'h0000_0003, 1'b1, 1'b0, 11'd0);
    add_transfer(ADDRESS_PATTERN, 1'b1, 3'd1, 32'h0000_0403, 1'b1, 1'b0, 11'd0);
    add_transfer(ADDRESS_IRQ_ENABLE, 1'b1, 3'd0, 32'h0000_0000, 1'b1, 1'b0, 11'd0);
    add_transfer(ADDRESS_COMMAND, 1'b1, 3'd1, 32'h0000_0003, 1'b1, 1'b0, 11'd0);
    add_transfer(ADDRESS_ID, 1'b0, 3'd0, 32'd0, 1'b1, 1'b0, 11'd0);
    add_transfer(ADDRESS_ID, 1'b0, 3'd1, 32'd0, 1'b1, 1'b0, 11'd0);
    add_transfer(ADDRESS_ID, 1'b0, 3'd4, 32'd0, 1'b1, 1'b0, 11'd0);
    add_transfer(ADDRESS_MAP, 1'b0, 3'd1, 32'd0, 1'b1, 1'b0, 11'd0);
    add_write_error(16'h0016, 32'h0000_0001);
    add_read_error(16'h0001);
    add_read_error(16'h0028);
    add_read_error(16'h003C);
    add_read_error(16'h0064);
    add_read_error(16'h007C);
    add_read_error(16'h0080);
    add_read_error(16'h00A4);
    add_read_error(16'h7FFC);
    add_read_error(16'hA000);
    add_read_error(16'hFFFC);
    add_read_error(16'h8002);
    add_write_error(16'h0028, 32'hFFFF_FFFF);
    add_write_error(16'h00A4, 32'hFFFF_FFFF);
    add_write_error(ADDRESS_ID, 32'h0000_0000);
    add_write_error(ADDRESS_STATUS, 32'hFFFF_FFFF);
    for (int index = 0; index < 9; index++) begin
      add_write_error(16'(ADDRESS_COUNTERS + 4 * index), 32'h0000_0000);
    end
    add_write_error(ADDRESS_MAP, 32'h0000_0000);
    add_write_error(16'h9FFC, 32'h0000_0000);
    run_transfers();
    idle(1);
    check(pattern_pulses == pulses_before, "rejected transfer pulsed cfg_pattern_write");
    check(clear_pulses == 0, "rejected transfer pulsed cmd_map_clear");
    check(map_requests == 0, "rejected transfer requested a map read");
    read_all_registers();

    // other slaves, idle and busy transfers
    $display("[host] transfers not addressed to the block");
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b1;
    ahb_hsize = 3'd2;
    ahb_haddr = ADDRESS_PILOT_GAIN;
    idle(1);
    ahb_hwdata = 32'h0000_4444;
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b00;
    idle(1);
    ahb_htrans = 2'b01;
    idle(1);
    ahb_htrans = 2'b00;
    ahb_hsel = 1'b0;
    idle(2);
    read_all_registers();

    // command register
    $display("[host] COMMAND and STATUS");
    add_write(ADDRESS_COMMAND, 32'h0000_0001);
    add_read(ADDRESS_STATUS, 32'h0000_0001);
    add_read(ADDRESS_STATUS, 32'h0000_0000);
    add_write(ADDRESS_COMMAND, 32'h0000_0000);
    add_write(ADDRESS_COMMAND, 32'h0000_0002);
    add_read(ADDRESS_COMMAND, 32'h0000_0000);
    run_transfers();
    idle(1);
    check(clear_pulses == 1, $sformatf("%0d map clear pulses for one command", clear_pulses));
    status_clear_busy = 1'b1;
    status_report_waiting = 1'b1;
    status_block_rows = 5'd21;
    add_read(ADDRESS_STATUS, 32'h0000_00AD);
    run_transfers();
    status_clear_busy = 1'b0;
    status_report_waiting = 1'b0;
    status_engine_busy = 1'b1;
    status_block_rows = 5'd31;
    add_read(ADDRESS_STATUS, 32'h0000_00FA);
    run_transfers();
    status_engine_busy = 1'b0;
    status_block_rows = 5'd0;

    // read after write, back to back
    $display("[host] read after write in consecutive cycles");
    add_write(ADDRESS_PILOT_GAIN, 32'h0000_ABCD);
    add_read(ADDRESS_PILOT_GAIN, 32'h0000_ABCD);
    add_write(ADDRESS_IRQ_ENABLE, 32'h0000_0055);
    add_read(ADDRESS_IRQ_ENABLE, 32'h0000_0055);
    add_write(ADDRESS_POSITION_COUNT, 32'd100);
    add_read(ADDRESS_POSITION_COUNT, 32'd100);
    add_write(ADDRESS_IRQ_ENABLE, 32'h0000_0000);
    run_transfers();
    expected_value[5] = 32'h0000_ABCD;
    expected_value[3] = 32'd100;
    expected_value[9] = 32'd0;

    // counters
    $display("[host] event counters");
    for (int bit_index = 0; bit_index < 11; bit_index++) begin
      hold_events(11'(1 << bit_index), bit_index + 1);
    end
    hold_events(11'h7FF, 10);
    read_all_registers();

    // clear wins over an event in the same cycle
    $display("[host] counter clear against events");
    add_transfer(ADDRESS_COMMAND, 1'b1, 3'd2, 32'h0000_0002, 1'b0, 1'b0, 11'h7FF);
    run_transfers();
    for (int index = 0; index < 9; index++) begin
      expected_counter[index] = 0;
    end
    read_all_registers();
    hold_events(11'h7FF, 1);
    read_all_registers();

    // read counters right behind the clear
    $display("[host] counter reads right behind a clear");
    hold_events(11'h7FF, 5);
    add_write(ADDRESS_COMMAND, 32'h0000_0002);
    add_read(ADDRESS_COUNTERS, 32'd0);
    add_read(ADDRESS_COUNTERS + 16'd8, 32'd0);
    add_read(ADDRESS_COUNTERS + 16'd32, 32'd0);
    run_transfers();
    for (int index = 0; index < 9; index++) begin
      expected_counter[index] = 0;
    end
    read_all_registers();

    // saturation
    $display("[host] counters saturate at 0xFFFF");
    hold_events(11'h7FF, 65533);
    read_all_registers();
    hold_events(11'h7FF, 1);
    read_all_registers();
    hold_events(11'h7FF, 3);
    read_all_registers();
    add_write(ADDRESS_COMMAND, 32'h0000_0002);
    run_transfers();
    for (int index = 0; index < 9; index++) begin
      expected_counter[index] = 0;
    end
    read_all_registers();
    check(clear_pulses == 1, "counter clear pulsed cmd_map_clear");

    // interrupt status and enable
    $display("[host] IRQ_STATUS, IRQ_ENABLE and irq");
    add_write(ADDRESS_IRQ_STATUS, 32'h0000_007F);
    add_read(ADDRESS_IRQ_STATUS, 32'h0000_0000);
    run_transfers();
    for (int bit_index = 0; bit_index < 11; bit_index++) begin
      add_write(ADDRESS_IRQ_STATUS, 32'h0000_007F);
      run_transfers();
      hold_events(11'(1 << bit_index), 1);
      add_read(ADDRESS_IRQ_STATUS, {25'd0, irq_bits(11'(1 << bit_index))});
      run_transfers();
      idle(2);
      check(!irq, "irq raised with IRQ_ENABLE clear");
    end
    expected_value[8] = 32'd0;
    add_write(ADDRESS_IRQ_STATUS, 32'h0000_007F);
    add_write(ADDRESS_IRQ_ENABLE, 32'h0000_0010);
    run_transfers();
    hold_events(11'd1 << EV_BLOCK_SUMMED, 1);
    idle(2);
    check(!irq, "irq raised by a bit that is not enabled");
    hold_events(11'd1 << EV_OVERRUN, 1);
    idle(2);
    check(irq, "irq not raised by an enabled bit");
    add_read(ADDRESS_IRQ_STATUS, 32'h0000_0011);
    add_write(ADDRESS_IRQ_STATUS, 32'h0000_0001);
    add_read(ADDRESS_IRQ_STATUS, 32'h0000_0010);
    run_transfers();
    idle(2);
    check(irq, "irq dropped by clearing another bit");
    add_write(ADDRESS_IRQ_STATUS, 32'h0000_0010);
    run_transfers();
    idle(2);
    check(!irq, "irq still high after its bit was cleared");

    // event wins over a write of 1 in the same cycle
    $display("[host] IRQ_STATUS event against a clear");
    hold_events(11'h7FF, 1);
    add_transfer(ADDRESS_IRQ_STATUS, 1'b1, 3'd2, 32'h0000_007F, 1'b0, 1'b0, 11'd1 << EV_OVERRUN);
    add_read(ADDRESS_IRQ_STATUS, 32'h0000_0010);
    run_transfers();
    model_count(11'd1 << EV_OVERRUN, 1);
    idle(2);
    check(irq, "irq lost with an event against a clear");
    add_write(ADDRESS_IRQ_STATUS, 32'h0000_0010);
    add_write(ADDRESS_IRQ_ENABLE, 32'h0000_0000);
    run_transfers();
    expected_value[8] = 32'd0;
    expected_value[9] = 32'd0;
    read_all_registers();

    // map reads
    $display("[host] map reads with a wait");
    for (int latency = 0; latency <= 40; latency = latency + 8) begin
      map_latency = latency;
      add_read(ADDRESS_MAP + 16'(4 * latency), map_value(11'(latency)));
      run_transfers();
      check(slot_waits[0] == latency + 1, $sformatf("map read at latency %0d took %0d wait cycles", latency, slot_waits[0]));
    end
    map_latency = 2;
    add_read(ADDRESS_MAP, map_value(11'd0));
    add_read(16'h9FFC, map_value(11'd2047));
    add_read(16'h8000 + 16'(4 * 1234), map_value(11'd1234));
    add_read(ADDRESS_PILOT_GAIN, 32'h0000_ABCD);
    add_read(16'h8000 + 16'(4 * 33), map_value(11'd33));
    run_transfers();
    check(map_requests == 10, $sformatf("%0d map requests for 10 map reads", map_requests));

    // map read right behind a clear command
    $display("[host] map read behind a map clear");
    add_write(ADDRESS_COMMAND, 32'h0000_0001);
    add_read(ADDRESS_MAP + 16'd12, map_value(11'd3));
    add_write(ADDRESS_COMMAND, 32'h0000_0001);
    add_read(ADDRESS_STATUS, 32'h0000_0001);
    add_read(ADDRESS_MAP + 16'd16, map_value(11'd4));
    run_transfers();
    check(slot_waits[1] == map_latency + 2, $sformatf("map read behind a clear took %0d wait cycles", slot_waits[1]));
    check(slot_waits[4] == map_latency + 1, $sformatf("map read after a clear took %0d wait cycles", slot_waits[4]));
    check(clear_pulses == 3, $sformatf("%0d map clear pulses for three commands", clear_pulses));

    // reset during a map read
    $display("[host] fabric reset across a waiting map read");
    map_latency = 1000;
    add_write(ADDRESS_IRQ_ENABLE, 32'h0000_0033);
    add_write(ADDRESS_DELAY_WINDOW_START, 32'h0000_0123);
    add_read_error(ADDRESS_MAP + 16'd8);
    fork
      run_transfers();
      begin
        wait (map_read_request === 1'b1);
        repeat (3) @(posedge clk);
        reset_for(6);
        check(!map_read_request, "map_read_request held across the reset");
      end
    join
    check(slot_waits[2] > 6, "reset did not hold the map read");
    map_latency = 3;
    read_all_registers();
    check_config();

    // reset during a zero-wait write
    $display("[host] fabric reset in the data phase of a write");
    add_write(ADDRESS_IRQ_ENABLE, 32'h0000_0044);
    add_transfer(ADDRESS_IRQ_ENABLE, 1'b1, 3'd2, 32'h0000_007F, 1'b1, 1'b0, 11'd0);
    pulses_before = pattern_pulses;
    fork
      run_transfers();
      begin
        wait (bench_data_phase === 1'b1);
        @(posedge clk);
        reset_for(4);
      end
    join
    read_all_registers();

    // reset during a checked write
    $display("[host] fabric reset in the data phase of a checked write");
    add_transfer(ADDRESS_PATTERN, 1'b1, 3'd2, 32'h0000_0207, 1'b1, 1'b0, 11'd0);
    fork
      run_transfers();
      begin
        wait (bench_data_phase === 1'b1);
        reset_for(5);
      end
    join
    idle(1);
    check(pattern_pulses == pulses_before, "write pending across the reset pulsed cfg_pattern_write");
    read_all_registers();
    check_config();

    // reset in the last cycle of a checked write
    $display("[host] fabric reset in the last cycle of a checked write");
    add_transfer(ADDRESS_POSITION_COUNT, 1'b1, 3'd2, 32'd16, 1'b1, 1'b0, 11'd0);
    fork
      run_transfers();
      begin
        wait (bench_data_phase === 1'b1);
        @(posedge clk);
        reset_for(5);
      end
    join
    idle(1);
    check(pattern_pulses == pulses_before, "write cut by the reset pulsed cfg_pattern_write");
    read_all_registers();
    check_config();

    // reset in the last cycle of a read
    $display("[host] fabric reset in the last cycle of a read");
    add_transfer(ADDRESS_ID, 1'b0, 3'd2, 32'd0, 1'b1, 1'b0, 11'd0);
    fork
      run_transfers();
      begin
        wait (bench_data_phase === 1'b1);
        @(posedge clk);
        reset_for(3);
      end
    join

    // reset in the first cycle of an ERROR response
    $display("[host] fabric reset during an ERROR response");
    add_read_error(16'h0028);
    fork
      run_transfers();
      begin
        wait (bench_data_phase === 1'b1);
        reset_for(2);
      end
    join

    // address phase taken by the bus while the block is in reset
    $display("[host] transfer addressed during the reset");
    #1;
    rst_n = 1'b0;
    idle(2);
    add_transfer(ADDRESS_IRQ_ENABLE, 1'b1, 3'd2, 32'h0000_007F, 1'b1, 1'b0, 11'd0);
    fork
      run_transfers();
      begin
        idle(4);
        rst_n = 1'b1;
        model_reset();
      end
    join
    read_all_registers();

    // access in the first cycle after a release
    $display("[host] access in the first cycle after a reset in mid-traffic");
    add_write(ADDRESS_PILOT_GAIN, 32'h0000_0101);
    add_read(ADDRESS_PILOT_GAIN, 32'h0000_0101);
    add_write(ADDRESS_WINDOW_BASE, 32'h0000_0202);
    run_transfers();
    reset_for(3);
    release_cycle = cycle;
    add_write(ADDRESS_PILOT_GAIN, 32'h0000_0303);
    add_read(ADDRESS_PILOT_GAIN, 32'h0000_0303);
    run_transfers();
    expected_value[5] = 32'h0000_0303;
    check(slot_accept[0] == release_cycle + 1, "transfer in the first cycle after the release was not accepted");
    read_all_registers();
    check_config();

    idle(4);
    $display("[host] %0d checks, %0d failures", checks, failures);
    if (failures == 0) begin
      $display("[host] PASS");
    end else begin
      $display("[host] FAIL");
    end
    $finish;
  end

  // watchdog
  initial begin
    #10ms;
    $display("[host] FAIL: watchdog expired");
    $finish;
  end

endmodule
