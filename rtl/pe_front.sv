// Front end: ingest, pilot history and interpolator

module pe_front (
  // sample domain
  input  logic        sample_clk,
  input  logic        sample_rst_n_sync,
  input  logic        sample_rst_n,

  // fabric domain
  input  logic        fabric_clk,
  input  logic        fabric_rst_n_sync,
  input  logic        fabric_rst_n,
  input  logic        scan_en,

  // carrier input
  input  logic        carrier_valid,
  input  logic        carrier_symbol_start,
  input  logic [14:0] carrier_index,
  input  logic        carrier_ref,
  input  logic [15:0] carrier_i,
  input  logic [15:0] carrier_q,

  // register values
  input  logic [5:0]  cfg_dx,
  input  logic        cfg_dy4,
  input  logic [14:0] cfg_window_base,
  input  logic [10:0] cfg_position_count,
  input  logic [15:0] cfg_pilot_gain,
  input  logic        cfg_pattern_write,

  // symbols and points to the sequencer and engine
  output logic        sym_end,
  output logic [15:0] sym_number,
  output logic [15:0] sym_t,
  output logic        sym_ok,
  output logic        sym_closed,
  output logic        sym_invalidate,
  input  logic        interp_start,
  output logic        point_valid,
  output logic [8:0]  point_word,
  output logic [31:0] point_even,
  output logic [31:0] point_odd,
  output logic        interp_done,

  // events
  output logic        ev_pilot,
  output logic        ev_pattern_error,
  output logic        ev_missing,
  output logic        ev_fifo_overflow
);

  // pilot FIFO
  logic        fifo_write;
  logic [48:0] fifo_write_entry;
  logic        fifo_full;
  logic        fifo_write_clear;
  logic        fifo_ready;
  logic        fifo_valid;
  logic [48:0] fifo_read_entry;
  logic        fifo_read_clear;

  // pilot writes
  logic        pilot_write;
  logic [9:0]  pilot_position;
  logic        pilot_half;
  logic [31:0] pilot_estimate;

  // ended symbol and subframe
  logic [1:0]  end_phase;
  logic [2:0]  end_count;
  logic        end_dy4;
  logic [10:0] end_position_count;
  logic        subframe_start;
  logic [10:0] subframe_position_count;

  // history reads
  logic        read_request;
  logic [8:0]  read_word;
  logic        read_grant;
  logic        read_valid;
  logic [63:0] read_even;
  logic [63:0] read_odd;

  pe_ingest_sample u_ingest_sample (
    .clk                  (sample_clk),
    .rst_n                (sample_rst_n_sync),
    .clear                (fifo_write_clear),
    .carrier_valid        (carrier_valid),
    .carrier_symbol_start (carrier_symbol_start),
    .carrier_index        (carrier_index),
    .carrier_ref          (carrier_ref),
    .carrier_i            (carrier_i),
    .carrier_q            (carrier_q),
    .fifo_full            (fifo_full),
    .fifo_write           (fifo_write),
    .fifo_entry           (fifo_write_entry)
  );

  pe_pilot_fifo #(
    .WIDTH (49)
  ) u_pilot_fifo (
    .write_clk       (sample_clk),
    .write_rst_n     (sample_rst_n_sync),
    .write_rst_n_pin (sample_rst_n),
    .read_rst_n_pin  (fabric_rst_n),
    .write           (fifo_write),
    .write_data      (fifo_write_entry),
    .write_full      (fifo_full),
    .write_clear     (fifo_write_clear),
    .read_clk        (fabric_clk),
    .read_rst_n      (fabric_rst_n_sync),
    .read_ready      (fifo_ready),
    .read_valid      (fifo_valid),
    .read_data       (fifo_read_entry),
    .read_clear      (fifo_read_clear)
  );

  pe_ingest_check u_ingest_check (
    .clk                     (fabric_clk),
    .rst_n                   (fabric_rst_n_sync),
    .fifo_valid              (fifo_valid),
    .fifo_entry              (fifo_read_entry),
    .fifo_clear              (fifo_read_clear),
    .fifo_ready              (fifo_ready),
    .cfg_dx                  (cfg_dx),
    .cfg_dy4                 (cfg_dy4),
    .cfg_window_base         (cfg_window_base),
    .cfg_position_count      (cfg_position_count),
    .cfg_pilot_gain          (cfg_pilot_gain),
    .cfg_pattern_write       (cfg_pattern_write),
    .pilot_write             (pilot_write),
    .pilot_position          (pilot_position),
    .pilot_half              (pilot_half),
    .pilot_estimate          (pilot_estimate),
    .sym_end                 (sym_end),
    .sym_number              (sym_number),
    .sym_t                   (sym_t),
    .sym_ok                  (sym_ok),
    .sym_closed              (sym_closed),
    .sym_invalidate          (sym_invalidate),
    .end_phase               (end_phase),
    .end_count               (end_count),
    .end_dy4                 (end_dy4),
    .end_position_count      (end_position_count),
    .subframe_start          (subframe_start),
    .subframe_position_count (subframe_position_count),
    .ev_pilot                (ev_pilot),
    .ev_pattern_error        (ev_pattern_error),
    .ev_missing              (ev_missing),
    .ev_fifo_overflow        (ev_fifo_overflow)
  );

  pe_history u_history (
    .clk            (fabric_clk),
    .rst_n          (fabric_rst_n_sync),
    .pilot_write    (pilot_write),
    .pilot_position (pilot_position),
    .pilot_half     (pilot_half),
    .pilot_estimate (pilot_estimate),
    .read_request   (read_request),
    .read_word      (read_word),
    .read_grant     (read_grant),
    .read_valid     (read_valid),
    .read_even      (read_even),
    .read_odd       (read_odd)
  );

  pe_interpolator u_interpolator (
    .clk                     (fabric_clk),
    .rst_n                   (fabric_rst_n_sync),
    .scan_en                 (scan_en),
    .interp_start            (interp_start),
    .end_phase               (end_phase),
    .end_count               (end_count),
    .end_dy4                 (end_dy4),
    .end_position_count      (end_position_count),
    .subframe_start          (subframe_start),
    .subframe_position_count (subframe_position_count),
    .read_request            (read_request),
    .read_word               (read_word),
    .read_grant              (read_grant),
    .read_valid              (read_valid),
    .read_even               (read_even),
    .read_odd                (read_odd),
    .point_valid             (point_valid),
    .point_word              (point_word),
    .point_even              (point_even),
    .point_odd               (point_odd),
    .interp_done             (interp_done)
  );

endmodule
