// Four-state simulation of palette_ep

`timescale 1ns/1ps

module four_state_tb;

  localparam real FABRIC_PERIOD = 8.333;
  localparam real SAMPLE_PERIOD = 18.084;
  localparam int RESET_SAMPLE_CYCLES = 8;
  localparam int SYMBOLS = 6;
  localparam int SYMBOL_SAMPLE_CYCLES = 5600;
  localparam int DX = 3;
  localparam int DY = 2;
  localparam int POSITIONS = 64;
  localparam int WINDOW_BASE = 120;

  logic        sample_clk = 1'b0;
  logic        sample_rst_n;
  logic        carrier_valid = 1'b0;
  logic        carrier_symbol_start = 1'b0;
  logic [14:0] carrier_index = 15'd0;
  logic        carrier_ref = 1'b0;
  logic [15:0] carrier_i = 16'd0;
  logic [15:0] carrier_q = 16'd0;
  logic        fabric_clk = 1'b0;
  logic        fabric_rst_n;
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
  logic        echo_valid;
  logic        echo_ready = 1'b0;
  logic        echo_last;
  logic [63:0] echo_data;
  logic [7:0]  scan_out;

  // Drive hready from a default slave while the block has no data phase, as a
  // multi-slave interconnect does. The data-phase flag of the block has no
  // reset and takes its first value at an edge with hready high.
  logic bench_data_phase = 1'b0;

  assign ahb_hready = bench_data_phase ? ahb_hreadyout : 1'b1;

  palette_ep dut (
    .sample_clk           (sample_clk),
    .sample_rst_n         (sample_rst_n),
    .carrier_valid        (carrier_valid),
    .carrier_symbol_start (carrier_symbol_start),
    .carrier_index        (carrier_index),
    .carrier_ref          (carrier_ref),
    .carrier_i            (carrier_i),
    .carrier_q            (carrier_q),
    .fabric_clk           (fabric_clk),
    .fabric_rst_n         (fabric_rst_n),
    .ahb_hsel             (ahb_hsel),
    .ahb_haddr            (ahb_haddr),
    .ahb_htrans           (ahb_htrans),
    .ahb_hwrite           (ahb_hwrite),
    .ahb_hsize            (ahb_hsize),
    .ahb_hwdata           (ahb_hwdata),
    .ahb_hready           (ahb_hready),
    .ahb_hreadyout        (ahb_hreadyout),
    .ahb_hresp            (ahb_hresp),
    .ahb_hrdata           (ahb_hrdata),
    .irq                  (irq),
    .echo_valid           (echo_valid),
    .echo_ready           (echo_ready),
    .echo_last            (echo_last),
    .echo_data            (echo_data),
    .scan_en              (1'b0),
    .scan_mode            (1'b0),
    .scan_in              (8'd0),
    .scan_out             (scan_out)
  );

  always #(FABRIC_PERIOD / 2.0) fabric_clk = ~fabric_clk;

  initial begin
    #3.1;
    forever #(SAMPLE_PERIOD / 2.0) sample_clk = ~sample_clk;
  end

  int fabric_cycle = 0;
  int unknown_cycles = 0;
  int failures = 0;
  int reports = 0;
  int words = 0;
  int valid_reports = 0;
  logic armed = 1'b0;
  logic [4:0] control_outputs;

  always @(posedge fabric_clk) begin
    fabric_cycle <= fabric_cycle + 1;
  end

  task automatic fail(input string message);
    failures = failures + 1;
    if (failures <= 20) begin
      $display("[four_state] FAIL at %0.1f ns, fabric cycle %0d: %s", $realtime, fabric_cycle, message);
    end
  endtask

  // check the control outputs in the middle of every fabric cycle
  assign control_outputs = {ahb_hreadyout, ahb_hresp, irq, echo_valid, echo_last};

  always @(negedge fabric_clk) begin
    if (armed && $isunknown(control_outputs)) begin
      unknown_cycles = unknown_cycles + 1;
      fail($sformatf("control outputs hreadyout hresp irq echo_valid echo_last = %b", control_outputs));
    end
  end

  // take the echo stream, stalling one cycle in seven
  always @(posedge fabric_clk) begin
    if (armed && echo_valid === 1'b1 && echo_ready === 1'b1) begin
      if ($isunknown(echo_data)) begin
        fail($sformatf("echo word %0d with unknown bits: %h", words, echo_data));
      end
      if (words == 0 && echo_data[32] === 1'b1) begin
        valid_reports = valid_reports + 1;
      end
      words = (echo_last === 1'b1) ? 0 : words + 1;
      if (echo_last === 1'b1) begin
        reports = reports + 1;
        $display("[four_state] report %0d received", reports);
      end
    end
    #1;
    echo_ready = (fabric_cycle % 7) != 3;
  end

  // single AHB-Lite transfers, one at a time
  task automatic ahb_transfer(input logic [15:0] address, input logic write, input logic [31:0] write_data,
                              output logic [31:0] read_data, output logic error);
    @(posedge fabric_clk);
    #1;
    ahb_hsel = 1'b1;
    ahb_haddr = address;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    ahb_hsize = 3'd2;
    @(posedge fabric_clk);
    #1;
    bench_data_phase = 1'b1;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = write_data;
    for (int wait_cycle = 0; wait_cycle <= 200; wait_cycle++) begin
      @(negedge fabric_clk);
      if (ahb_hready === 1'b1) begin
        break;
      end
      if (ahb_hready !== 1'b0) begin
        fail($sformatf("hready unknown in the data phase of 0x%04h", address));
        break;
      end
      if (wait_cycle == 200) begin
        fail($sformatf("transfer to 0x%04h not answered in 200 cycles", address));
        $display("FOUR_STATE FAIL");
        $finish;
      end
    end
    read_data = ahb_hrdata;
    error = ahb_hresp;
    @(posedge fabric_clk);
    #1;
    bench_data_phase = 1'b0;
  endtask

  task automatic ahb_write(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    logic error;
    ahb_transfer(address, 1'b1, data, ignored, error);
    if (error !== 1'b0) begin
      fail($sformatf("write of 0x%08h to 0x%04h answered %b", data, address, error));
    end
  endtask

  task automatic ahb_read(input logic [15:0] address, output logic [31:0] data);
    logic error;
    ahb_transfer(address, 1'b0, 32'd0, data, error);
    if (error !== 1'b0) begin
      fail($sformatf("read of 0x%04h answered %b", address, error));
    end
    if ($isunknown(data)) begin
      fail($sformatf("read of 0x%04h returned %h", address, data));
    end
  endtask

  // send the pilots of one symbol, one per sample cycle
  task automatic send_symbol(input int symbol);
    int phase;
    int count;
    phase = symbol % DY;
    count = 0;
    for (int position = phase; position < POSITIONS; position = position + DY) begin
      @(posedge sample_clk);
      #1;
      carrier_valid = 1'b1;
      carrier_symbol_start = (count == 0);
      carrier_index = 15'(WINDOW_BASE + DX * position);
      carrier_ref = ((position * 7 + symbol) % 3) == 0;
      carrier_i = 16'(6000 + 40 * position - 300 * symbol);
      carrier_q = 16'(-2000 + 25 * position + 500 * symbol);
      count = count + 1;
    end
    @(posedge sample_clk);
    #1;
    carrier_valid = 1'b0;
    carrier_symbol_start = 1'b0;
  endtask

  logic [31:0] value;

  initial begin
    // Drive the resets low after time zero, so that their falling edge
    // clears every flop before the first clock edge.
    #1;
    sample_rst_n = 1'b0;
    fabric_rst_n = 1'b0;

    // hold both resets for their minimum length
    $display("[four_state] both resets low for %0d sample_clk cycles", RESET_SAMPLE_CYCLES);
    repeat (RESET_SAMPLE_CYCLES) @(posedge sample_clk);
    #2;
    sample_rst_n = 1'b1;
    @(posedge fabric_clk);
    #1.5;
    fabric_rst_n = 1'b1;

    // arm the check once both synchronizers have released
    repeat (3) @(posedge sample_clk);
    repeat (3) @(posedge fabric_clk);
    #1;
    armed = 1'b1;
    $display("[four_state] resets released, checking from fabric cycle %0d", fabric_cycle);

    // configure a part-filled window
    ahb_read(16'h0000, value);
    if (value !== 32'h5045_0100) begin
      fail($sformatf("ID reads %h", value));
    end
    ahb_write(16'h0004, 32'((DY << 8) | DX));
    ahb_write(16'h0008, 32'(WINDOW_BASE));
    ahb_write(16'h000C, 32'(POSITIONS));
    ahb_write(16'h0014, 32'h0000_8000);
    ahb_write(16'h0010, 32'd1000);
    ahb_write(16'h0024, 32'h0000_007F);
    $display("[four_state] Dx %0d, Dy %0d, %0d positions from carrier %0d", DX, DY, POSITIONS, WINDOW_BASE);

    // pilots, with a register sweep after each symbol
    for (int symbol = 0; symbol < SYMBOLS; symbol++) begin
      send_symbol(symbol);
      $display("[four_state] symbol %0d sent", symbol);
      ahb_read(16'h001C, value);
      ahb_read(16'h0020, value);
      for (int index = 0; index < 9; index++) begin
        ahb_read(16'(16'h0040 + 4 * index), value);
      end
      ahb_read(16'(16'h8000 + 4 * (symbol * 37)), value);
      repeat (SYMBOL_SAMPLE_CYCLES - POSITIONS / DY) @(posedge sample_clk);
    end

    // wait for the last reports and an idle engine
    for (int wait_index = 0; wait_index < 200; wait_index++) begin
      ahb_read(16'h001C, value);
      if (reports >= SYMBOLS && value[2:1] == 2'b00) begin
        break;
      end
      repeat (100) @(posedge fabric_clk);
    end
    ahb_read(16'h0040, value);
    $display("[four_state] PILOT_COUNT %0d", value);
    ahb_read(16'h0020, value);
    $display("[four_state] IRQ_STATUS 0x%02h, irq %b", value, irq);
    ahb_write(16'h0020, value);
    repeat (10) @(posedge fabric_clk);

    // judge
    if (reports < SYMBOLS) begin
      fail($sformatf("%0d reports for %0d symbols", reports, SYMBOLS));
    end
    if (valid_reports == 0) begin
      fail("no valid report, so no symbol was transformed");
    end
    $display("[four_state] %0d reports, %0d valid, %0d cycles with an unknown control output", reports, valid_reports,
             unknown_cycles);
    if (failures == 0) begin
      $display("FOUR_STATE PASS");
    end else begin
      $display("FOUR_STATE FAIL");
    end
    $finish;
  end

  // watchdog
  initial begin
    #2ms;
    $display("[four_state] FAIL: watchdog expired with %0d reports", reports);
    $display("FOUR_STATE FAIL");
    $finish;
  end

endmodule
