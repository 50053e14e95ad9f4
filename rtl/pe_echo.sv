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

  logic        tracker_clk;
  logic        tracker_busy;
  logic        copy_valid;
  logic        copy_last;
  logic [42:0] copy_word;

  // gate the tracker while it has no work
  pe_clock_gate u_tracker_clock_gate (
    .clk         (clk),
    .enable      (tap_valid || report_request || tracker_busy),
    .test_enable (scan_en),
    .gated_clk   (tracker_clk)
  );

  pe_echo_tracker #(
    .TAPS (TAPS)
  ) u_tracker (
    .clk            (tracker_clk),
    .rst_n          (rst_n),
    .tap_valid      (tap_valid),
    .tap_index      (tap_index),
    .tap_power_low  (tap_power_low),
    .tap_power_high (tap_power_high),
    .report_request (report_request),
    .report_valid   (report_valid),
    .tracker_ready  (tracker_ready),
    .busy           (tracker_busy),
    .copy_valid    (copy_valid),
    .copy_last     (copy_last),
    .copy_word     (copy_word)
  );

  pe_echo_output #(
    .TAPS (TAPS)
  ) u_output (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .report_request        (report_request),
    .report_n              (report_n),
    .report_t              (report_t),
    .report_valid          (report_valid),
    .report_closed         (report_closed),
    .report_overrun        (report_overrun),
    .copy_valid           (copy_valid),
    .copy_last            (copy_last),
    .copy_word            (copy_word),
    .echo_valid            (echo_valid),
    .echo_ready            (echo_ready),
    .echo_last             (echo_last),
    .echo_data             (echo_data),
    .ev_report_sent        (ev_report_sent),
    .ev_report_dropped     (ev_report_dropped),
    .ev_invalid_report     (ev_invalid_report),
    .status_report_waiting (status_report_waiting)
  );

endmodule
