// Echo tracker and stream

module pe_echo #(
  parameter int TAPS = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // powers of the last delay stage
  input  logic        tap_valid,
  input  logic [8:0]  tap_index,
  input  logic [31:0] tap_power_low,
  input  logic [31:0] tap_power_high,

  // report request and header fields
  input  logic        report_request,
  input  logic [15:0] report_n,
  input  logic [15:0] report_t,
  input  logic        report_valid,
  input  logic        report_closed,
  input  logic        report_overrun,
  output logic        tracker_ready,

  // echo stream
  output logic        echo_valid,
  input  logic        echo_ready,
  output logic        echo_last,
  output logic [63:0] echo_data,

  // events and status
  output logic        ev_report_sent,
  output logic        ev_report_dropped,
  output logic        ev_invalid_report,
  output logic        status_report_waiting
);

  assign tracker_ready = 1'b1;
  assign echo_valid = 1'b0;
  assign echo_last = 1'b0;
  assign echo_data = 64'd0;
  assign ev_report_sent = 1'b0;
  assign ev_report_dropped = 1'b0;
  assign ev_invalid_report = 1'b0;
  assign status_report_waiting = 1'b0;

endmodule
