// Ingest check environment

module environment #(
  parameter int DX = 3
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        fifo_valid,
  input  logic [48:0] fifo_entry,
  input  logic        fifo_clear,
  input  logic [5:0]  cfg_dx,
  input  logic        cfg_dy4,
  input  logic [14:0] cfg_window_base,
  input  logic [10:0] cfg_position_count,
  input  logic [15:0] cfg_pilot_gain,
  input  logic        cfg_pattern_write
);

  // start in reset
  logic started = 1'b0;

  always @(posedge clk) begin
    started <= 1'b1;
  end

  // Fix Dx for the task and keep POSITION_COUNT legal, as the host does.
  always @* begin
    if (!started) assume (!rst_n);
    assume (cfg_dx == 6'(DX));
    assume (cfg_position_count >= 11'd8 && cfg_position_count <= 11'd1024);
  end

  pe_ingest_check u_ingest_check (
    .clk (clk), .rst_n (rst_n),
    .fifo_valid (fifo_valid), .fifo_entry (fifo_entry), .fifo_clear (fifo_clear), .fifo_ready (),
    .cfg_dx (cfg_dx), .cfg_dy4 (cfg_dy4), .cfg_window_base (cfg_window_base),
    .cfg_position_count (cfg_position_count), .cfg_pilot_gain (cfg_pilot_gain),
    .cfg_pattern_write (cfg_pattern_write),
    .pilot_write (), .pilot_position (), .pilot_half (), .pilot_estimate (),
    .sym_end (), .sym_number (), .sym_t (), .sym_ok (), .sym_closed (), .sym_invalidate (),
    .end_phase (), .end_count (), .end_dy4 (), .end_position_count (),
    .subframe_start (), .subframe_position_count (),
    .ev_pilot (), .ev_pattern_error (), .ev_missing (), .ev_fifo_overflow ()
  );

endmodule
