// Palette-EP echo and delay-Doppler profiler

module palette_ep #(
  parameter int TAPS = 4
) (
  // carrier input
  input  logic        sample_clk,
  input  logic        sample_rst_n,
  input  logic        carrier_valid,
  input  logic        carrier_symbol_start,
  input  logic [14:0] carrier_index,
  input  logic        carrier_ref,
  input  logic [15:0] carrier_i,
  input  logic [15:0] carrier_q,

  // fabric clock and reset
  input  logic        fabric_clk,
  input  logic        fabric_rst_n,

  // AHB-Lite slave
  input  logic        ahb_hsel,
  input  logic [15:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,
  output logic        irq,

  // echo stream
  output logic        echo_valid,
  input  logic        echo_ready,
  output logic        echo_last,
  output logic [63:0] echo_data,

  // scan
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  logic fabric_rst_n_sync;
  logic sample_rst_n_sync;

  // register values and commands
  logic [5:0]  cfg_dx;
  logic        cfg_dy4;
  logic [14:0] cfg_window_base;
  logic [10:0] cfg_position_count;
  logic [15:0] cfg_pilot_gain;
  logic        cfg_pattern_write;
  logic [9:0]  cfg_delay_window_start;
  logic        cfg_window_write;
  logic        cmd_map_clear;

  // map read port
  logic        map_read_request;
  logic [10:0] map_read_cell;
  logic        map_read_done;
  logic [31:0] map_read_data;

  // symbols and points
  logic        sym_end;
  logic [15:0] sym_number;
  logic [15:0] sym_t;
  logic        sym_ok;
  logic        sym_closed;
  logic        sym_invalidate;
  logic        interp_start;
  logic        point_valid;
  logic [8:0]  point_word;
  logic [31:0] point_even;
  logic [31:0] point_odd;
  logic        interp_done;

  // profile powers and reports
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
  logic        tracker_ready;

  // events and status
  logic        ev_pilot;
  logic        ev_pattern_error;
  logic        ev_missing;
  logic        ev_fifo_overflow;
  logic        ev_report_sent;
  logic        ev_report_dropped;
  logic        ev_invalid_report;
  logic        ev_block_summed;
  logic        ev_block_skipped;
  logic        ev_overrun;
  logic        ev_clear_done;
  logic        status_clear_busy;
  logic        status_engine_busy;
  logic        status_report_waiting;
  logic [4:0]  status_block_rows;

  // reset release in each domain
  pe_reset_sync u_fabric_reset_sync (
    .clk        (fabric_clk),
    .rst_n      (fabric_rst_n),
    .scan_mode  (scan_mode),
    .rst_n_sync (fabric_rst_n_sync)
  );

  pe_reset_sync u_sample_reset_sync (
    .clk        (sample_clk),
    .rst_n      (sample_rst_n),
    .scan_mode  (scan_mode),
    .rst_n_sync (sample_rst_n_sync)
  );

  pe_front u_front (
    .sample_clk           (sample_clk),
    .sample_rst_n_sync    (sample_rst_n_sync),
    .sample_rst_n         (sample_rst_n),
    .fabric_clk           (fabric_clk),
    .fabric_rst_n_sync    (fabric_rst_n_sync),
    .fabric_rst_n         (fabric_rst_n),
    .scan_en              (scan_en),
    .carrier_valid        (carrier_valid),
    .carrier_symbol_start (carrier_symbol_start),
    .carrier_index        (carrier_index),
    .carrier_ref          (carrier_ref),
    .carrier_i            (carrier_i),
    .carrier_q            (carrier_q),
    .cfg_dx               (cfg_dx),
    .cfg_dy4              (cfg_dy4),
    .cfg_window_base      (cfg_window_base),
    .cfg_position_count   (cfg_position_count),
    .cfg_pilot_gain       (cfg_pilot_gain),
    .cfg_pattern_write    (cfg_pattern_write),
    .sym_end              (sym_end),
    .sym_number           (sym_number),
    .sym_t                (sym_t),
    .sym_ok               (sym_ok),
    .sym_closed           (sym_closed),
    .sym_invalidate       (sym_invalidate),
    .interp_start         (interp_start),
    .point_valid          (point_valid),
    .point_word           (point_word),
    .point_even           (point_even),
    .point_odd            (point_odd),
    .interp_done          (interp_done),
    .ev_pilot             (ev_pilot),
    .ev_pattern_error     (ev_pattern_error),
    .ev_missing           (ev_missing),
    .ev_fifo_overflow     (ev_fifo_overflow)
  );

  pe_core u_core (
    .clk                    (fabric_clk),
    .rst_n                  (fabric_rst_n_sync),
    .scan_en                (scan_en),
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

  pe_echo #(
    .TAPS (TAPS)
  ) u_echo (
    .clk                   (fabric_clk),
    .rst_n                 (fabric_rst_n_sync),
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

  pe_host u_host (
    .clk                    (fabric_clk),
    .rst_n                  (fabric_rst_n_sync),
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
    .ev_pilot               (ev_pilot),
    .ev_pattern_error       (ev_pattern_error),
    .ev_missing             (ev_missing),
    .ev_fifo_overflow       (ev_fifo_overflow),
    .ev_report_sent         (ev_report_sent),
    .ev_report_dropped      (ev_report_dropped),
    .ev_invalid_report      (ev_invalid_report),
    .ev_block_summed        (ev_block_summed),
    .ev_block_skipped       (ev_block_skipped),
    .ev_overrun             (ev_overrun),
    .ev_clear_done          (ev_clear_done),
    .status_clear_busy      (status_clear_busy),
    .status_engine_busy     (status_engine_busy),
    .status_report_waiting  (status_report_waiting),
    .status_block_rows      (status_block_rows)
  );

  logic [7:0] unused_scan_in;

  // chains are stitched in the layout; the ports stand here so that the RTL and the netlist agree
  assign unused_scan_in = scan_in;
  assign scan_out = 8'd0;

endmodule
