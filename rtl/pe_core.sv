// Transform engine cluster

module pe_core (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // symbols from the front end
  input  logic        sym_end,
  input  logic [15:0] sym_number,
  input  logic [15:0] sym_t,
  input  logic        sym_ok,
  input  logic        sym_closed,
  input  logic        sym_invalidate,

  // interpolated points
  output logic        interp_start,
  input  logic        point_valid,
  input  logic [8:0]  point_word,
  input  logic [31:0] point_even,
  input  logic [31:0] point_odd,
  input  logic        interp_done,

  // profile powers and reports to the tracker
  output logic        tap_valid,
  output logic [8:0]  tap_index,
  output logic [31:0] tap_power_low,
  output logic [31:0] tap_power_high,
  output logic        report_request,
  output logic [15:0] report_n,
  output logic [15:0] report_t,
  output logic        report_valid,
  output logic        report_closed,
  output logic        report_overrun,
  input  logic        tracker_ready,

  // registers and map port
  input  logic [9:0]  cfg_delay_window_start,
  input  logic        cfg_window_write,
  input  logic        cmd_map_clear,
  input  logic        map_read_request,
  input  logic [10:0] map_read_cell,
  output logic        map_read_done,
  output logic [31:0] map_read_data,

  // events and status
  output logic        ev_block_summed,
  output logic        ev_block_skipped,
  output logic        ev_overrun,
  output logic        ev_clear_done,
  output logic        status_clear_busy,
  output logic        status_engine_busy,
  output logic [4:0]  status_block_rows
);

  assign interp_start = 1'b0;
  assign tap_valid = 1'b0;
  assign tap_index = 9'd0;
  assign tap_power_low = 32'd0;
  assign tap_power_high = 32'd0;
  assign report_request = 1'b0;
  assign report_n = 16'd0;
  assign report_t = 16'd0;
  assign report_valid = 1'b0;
  assign report_closed = 1'b0;
  assign report_overrun = 1'b0;
  assign map_read_done = 1'b0;
  assign map_read_data = 32'd0;
  assign ev_block_summed = 1'b0;
  assign ev_block_skipped = 1'b0;
  assign ev_overrun = 1'b0;
  assign ev_clear_done = 1'b0;
  assign status_clear_busy = 1'b0;
  assign status_engine_busy = 1'b0;
  assign status_block_rows = 5'd0;

endmodule
