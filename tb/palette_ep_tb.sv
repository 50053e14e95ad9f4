// Palette-EP top-level testbench

module palette_ep_tb;

  // register map
  localparam logic [15:0] ADDR_ID                  = 16'h0000;
  localparam logic [15:0] ADDR_PATTERN             = 16'h0004;
  localparam logic [15:0] ADDR_WINDOW_BASE         = 16'h0008;
  localparam logic [15:0] ADDR_POSITION_COUNT      = 16'h000C;
  localparam logic [15:0] ADDR_DELAY_WINDOW_START  = 16'h0010;
  localparam logic [15:0] ADDR_PILOT_GAIN          = 16'h0014;
  localparam logic [15:0] ADDR_COMMAND             = 16'h0018;
  localparam logic [15:0] ADDR_STATUS              = 16'h001C;
  localparam logic [15:0] ADDR_IRQ_STATUS          = 16'h0020;
  localparam logic [15:0] ADDR_IRQ_ENABLE          = 16'h0024;
  localparam logic [15:0] ADDR_PILOT_COUNT         = 16'h0040;
  localparam logic [15:0] ADDR_PATTERN_ERROR_COUNT = 16'h0044;
  localparam logic [15:0] ADDR_MISSING_COUNT       = 16'h0048;
  localparam logic [15:0] ADDR_REPORT_COUNT        = 16'h004C;
  localparam logic [15:0] ADDR_REPORT_DROP_COUNT   = 16'h0050;
  localparam logic [15:0] ADDR_INVALID_COUNT       = 16'h0054;
  localparam logic [15:0] ADDR_BLOCK_COUNT         = 16'h0058;
  localparam logic [15:0] ADDR_BLOCK_SKIP_COUNT    = 16'h005C;
  localparam logic [15:0] ADDR_OVERRUN_COUNT       = 16'h0060;
  localparam logic [15:0] ADDR_MAP                 = 16'h8000;

  localparam logic [31:0] ID_VALUE = 32'h5045_0100;

  // clocks
  localparam real SAMPLE_PERIOD = 18.084;
  localparam real FABRIC_START = 1.9;
  localparam real SAMPLE_START = 6.3;
  localparam real RESET_MINIMUM = 8.0 * SAMPLE_PERIOD;

  // limits from the interface
  localparam int LATENCY_LIMIT = 8000;
  localparam int WAIT_STATE_LIMIT = 40;
  localparam int MAP_CELLS = 2048;

  // A symbol that ends during the interpolation of a valid symbol makes that report not valid.
  // The runs that use this gap hold POSITION_COUNT at 8 with Dy 2, so the interpolation is over
  // at most 12 + 1,033 + 4 = 1,049 fabric_clk cycles after the valid symbol's last pilot: the
  // ingest pipeline, the reads and their pipeline, and one cycle for each of the next symbol's
  // pilot writes, of which there are at most POSITION_COUNT / Dy (specification, "Pilot history
  // and interpolation" and "Latency"). A symbol meant to overrun the transform therefore ends
  // this many sample_clk cycles (1,302 fabric_clk cycles) later.
  localparam int INTERPOLATION_GAP = 600;

  real fabric_period = 8.333;
  real fabric_half = 4.1665;
  string test_name = "";

  logic fabric_clk = 1'b0;
  logic sample_clk = 1'b0;
  realtime fabric_rise_time = -1.0;

  // driven inputs
  logic        fabric_rst_n = 1'b1;
  logic        sample_rst_n = 1'b1;
  logic        carrier_valid = 1'b0;
  logic        carrier_symbol_start = 1'b0;
  logic [14:0] carrier_index = '0;
  logic        carrier_ref = 1'b0;
  logic [15:0] carrier_i = '0;
  logic [15:0] carrier_q = '0;
  logic        pilot_ends = 1'b0;
  logic        ahb_hsel = 1'b0;
  logic [15:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = 2'b00;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = '0;
  logic        ahb_hready;
  logic        echo_ready = 1'b1;
  logic        scan_en = 1'b0;
  logic        scan_mode = 1'b0;
  logic [7:0]  scan_in = '0;

  // observed outputs
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic        irq;
  logic        echo_valid;
  logic        echo_last;
  logic [63:0] echo_data;
  logic [7:0]  scan_out;

  // The bus takes hready from the slave that owns the data phase. The default slave owns it
  // after power-up, so ahb_hready is high during the first reset; another slave can hold it low.
  logic data_phase_to_block = 1'b0;
  logic foreign_busy = 1'b0;
  assign ahb_hready = data_phase_to_block ? ahb_hreadyout : !foreign_busy;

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
    .scan_en              (scan_en),
    .scan_mode            (scan_mode),
    .scan_in              (scan_in),
    .scan_out             (scan_out)
  );

  // verdict
  bit failed = 1'b0;

  function automatic string now_text();
    return $sformatf("[%10.3f us]", $realtime / 1000.0);
  endfunction

  task automatic note(input string text);
    if (!failed) $display("%s %s", now_text(), text);
  endtask

  task automatic fail(input string reason);
    if (!failed) begin
      failed = 1'b1;
      $display("%s %s", now_text(), reason);
      $display("BENCH FAIL %s: %s", test_name, reason);
    end
    $finish;
  endtask

  // both resets from time zero
  initial begin
    fabric_rst_n = 1'b0;
    sample_rst_n = 1'b0;
  end

  // fabric clock from the period plusarg
  initial begin
    if (!$value$plusargs("period_ns=%f", fabric_period)) begin
      fabric_period = 8.333;
    end
    fabric_half = $rtoi(fabric_period * 500.0 + 0.5) / 1000.0;
    fabric_period = 2.0 * fabric_half;
    #(FABRIC_START);
    forever begin
      fabric_rise_time = $realtime;
      fabric_clk = 1'b1;
      #(fabric_half);
      fabric_clk = 1'b0;
      #(fabric_half);
    end
  end

  // sample clock at an unrelated phase
  initial begin
    #(SAMPLE_START);
    forever begin
      sample_clk = 1'b1;
      #(SAMPLE_PERIOD / 2.0);
      sample_clk = 1'b0;
      #(SAMPLE_PERIOD / 2.0);
    end
  end

  `include "palette_ep_tb_monitor.svh"
  `include "palette_ep_tb_ahb.svh"
  `include "palette_ep_tb_stream.svh"
  `include "palette_ep_tb_case.svh"
  `include "palette_ep_tb_directed.svh"
  `include "palette_ep_tb_phase.svh"

  // run selection
  initial begin
    int seed;

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "";
    end
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    note($sformatf("run %s, fabric_clk %0.3f ns, sample_clk %0.3f ns", test_name, fabric_period,
                   SAMPLE_PERIOD));

    // The sign-off command allows twelve runs, so race and reset_phase follow the case of pattern
    // and reset_both there, and run alone only by hand.
    if (test_name == "race" || test_name == "reset_phase") begin
      watchdog_ns = 30.0e6;
    end else begin
      load_case(test_name);
    end
    start_watchdog();
    power_up();

    case (test_name)
      "workload", "errors", "fullscale", "positions": run_plain();
      "pattern": begin
        run_plain();
        close_case();
        run_race();
      end
      "window", "map": run_clear_after_case();
      "echo":         run_echo();
      "reset_fabric": run_reset_fabric();
      "reset_sample": run_reset_sample();
      "reset_both": begin
        run_reset_both();
        close_case();
        run_reset_phase();
      end
      "race":         run_race();
      "reset_phase":  run_reset_phase();
      "registers":    run_registers();
      default:        fail($sformatf("unknown run '%s'", test_name));
    endcase

    finish_run();
  end

endmodule
