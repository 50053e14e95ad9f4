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

  // sequence symbols, passes and reports
  logic        delay_start;
  logic        doppler_start;
  logic        transform_busy;
  logic        last_stage_start;
  logic [4:0]  row_number;
  logic [9:0]  row_window_start;
  logic        clear_busy;
  logic        accumulate_busy;
  logic        pass_running;

  pe_sequencer u_sequencer (
    .clk                    (clk),
    .rst_n                  (rst_n),
    .sym_end                (sym_end),
    .sym_number             (sym_number),
    .sym_t                  (sym_t),
    .sym_ok                 (sym_ok),
    .sym_closed             (sym_closed),
    .sym_invalidate         (sym_invalidate),
    .interp_start           (interp_start),
    .interp_done            (interp_done),
    .delay_start            (delay_start),
    .doppler_start          (doppler_start),
    .transform_busy         (transform_busy),
    .last_stage_start       (last_stage_start),
    .tap_valid              (tap_valid),
    .tap_index              (tap_index),
    .row_number             (row_number),
    .row_window_start       (row_window_start),
    .clear_busy             (clear_busy),
    .accumulate_busy        (accumulate_busy),
    .pass_running           (pass_running),
    .report_request         (report_request),
    .report_n               (report_n),
    .report_t               (report_t),
    .report_valid           (report_valid),
    .report_closed          (report_closed),
    .report_overrun         (report_overrun),
    .tracker_ready          (tracker_ready),
    .cfg_delay_window_start (cfg_delay_window_start),
    .cfg_window_write       (cfg_window_write),
    .ev_block_summed        (ev_block_summed),
    .ev_block_skipped       (ev_block_skipped),
    .ev_overrun             (ev_overrun),
    .engine_busy            (status_engine_busy),
    .block_rows             (status_block_rows)
  );

  // gate the engine, corner turn and map clocks
  logic        engine_clk;
  logic        corner_clk;
  logic        map_clk;
  logic        corner_active;
  logic        map_active;
  logic        corner_read_valid;
  logic        out_valid;
  logic        out_doppler;
  logic        accumulate_valid;
  logic        row_valid;

  // The gates also open during reset, so that a reset held from power-up
  // still meets a clock edge in event-driven simulation.
  pe_clock_gate u_engine_clock_gate (
    .clk         (clk),
    .enable      (status_engine_busy || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (engine_clk)
  );

  pe_clock_gate u_corner_clock_gate (
    .clk         (clk),
    .enable      (row_valid || corner_read_valid || corner_active || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (corner_clk)
  );

  pe_clock_gate u_map_clock_gate (
    .clk         (clk),
    .enable      (accumulate_valid || cmd_map_clear || map_read_request || map_active || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (map_clk)
  );

  // run the transforms and their powers
  logic [5:0]  corner_read_bin;
  logic [3:0]  corner_read_row;
  logic [31:0] corner_top;
  logic [31:0] corner_bottom;
  logic [8:0]  out_index;
  logic [31:0] out_low;
  logic [31:0] out_high;
  logic [31:0] out_folded_low;
  logic [31:0] out_folded_high;
  logic [5:0]  accumulate_delay_bin;
  logic [3:0]  accumulate_doppler_bin;
  logic        power_valid;
  logic        power_doppler;
  logic [8:0]  power_index;
  logic [31:0] power_low;
  logic [31:0] power_high;

  pe_transform u_transform (
    .clk                    (engine_clk),
    .rst_n                  (rst_n),
    .point_valid            (point_valid),
    .point_word             (point_word),
    .point_even             (point_even),
    .point_odd              (point_odd),
    .delay_start            (delay_start),
    .doppler_start          (doppler_start),
    .busy                   (transform_busy),
    .last_stage_start       (last_stage_start),
    .corner_read_valid      (corner_read_valid),
    .corner_read_bin        (corner_read_bin),
    .corner_read_row        (corner_read_row),
    .corner_top             (corner_top),
    .corner_bottom          (corner_bottom),
    .out_valid              (out_valid),
    .out_doppler            (out_doppler),
    .out_index              (out_index),
    .out_low                (out_low),
    .out_high               (out_high),
    .out_folded_low         (out_folded_low),
    .out_folded_high        (out_folded_high),
    .accumulate_valid       (accumulate_valid),
    .accumulate_delay_bin   (accumulate_delay_bin),
    .accumulate_doppler_bin (accumulate_doppler_bin)
  );

  pe_power u_power (
    .clk         (engine_clk),
    .rst_n       (rst_n),
    .in_valid    (out_valid),
    .in_doppler  (out_doppler),
    .in_index    (out_index),
    .in_low      (out_folded_low),
    .in_high     (out_folded_high),
    .out_valid   (power_valid),
    .out_doppler (power_doppler),
    .out_index   (power_index),
    .power_low   (power_low),
    .power_high  (power_high)
  );

  // send the delay profile to the tracker
  assign tap_valid = power_valid && !power_doppler;
  assign tap_index = power_index;
  assign tap_power_low = power_low;
  assign tap_power_high = power_high;

  // write the window bins of the last delay stage as a row
  assign row_valid = out_valid && !out_doppler;

  pe_corner_turn u_corner_turn (
    .clk          (corner_clk),
    .rst_n        (rst_n),
    .row_valid    (row_valid),
    .row_index    (out_index),
    .row_low      (out_low),
    .row_high     (out_high),
    .window_start (row_window_start),
    .row_number   (row_number),
    .read_valid   (corner_read_valid),
    .read_bin     (corner_read_bin),
    .read_row     (corner_read_row),
    .read_top     (corner_top),
    .read_bottom  (corner_bottom),
    .active       (corner_active)
  );

  // sum the Doppler powers into the map
  pe_map u_map (
    .clk                    (map_clk),
    .rst_n                  (rst_n),
    .accumulate_valid       (accumulate_valid),
    .accumulate_delay_bin   (accumulate_delay_bin),
    .accumulate_doppler_bin (accumulate_doppler_bin),
    .accumulate_power_low   (power_low),
    .accumulate_power_high  (power_high),
    .pass_running           (pass_running),
    .clear_command          (cmd_map_clear),
    .clear_busy             (clear_busy),
    .clear_done             (ev_clear_done),
    .read_request           (map_read_request),
    .read_cell              (map_read_cell),
    .read_done              (map_read_done),
    .read_data              (map_read_data),
    .accumulate_busy        (accumulate_busy),
    .active                 (map_active)
  );

  assign status_clear_busy = clear_busy;

endmodule
