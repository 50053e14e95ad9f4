// Sequencer step check

module step (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        sym_end,
  input  logic [15:0] sym_number,
  input  logic [15:0] sym_t,
  input  logic        sym_ok,
  input  logic        sym_closed,
  input  logic        sym_invalidate,
  input  logic        interp_done,
  input  logic        transform_busy,
  input  logic        last_stage_start,
  input  logic        tap_valid,
  input  logic [8:0]  tap_index,
  input  logic        clear_busy,
  input  logic        accumulate_busy,
  input  logic        tracker_ready,
  input  logic [9:0]  cfg_delay_window_start,
  input  logic        cfg_window_write
);

  logic trigger;

  equal u_equal (
    .in_clk (clk), .in_rst_n (rst_n),
    .in_sym_end (sym_end), .in_sym_number (sym_number), .in_sym_t (sym_t), .in_sym_ok (sym_ok),
    .in_sym_closed (sym_closed), .in_sym_invalidate (sym_invalidate), .in_interp_done (interp_done),
    .in_transform_busy (transform_busy), .in_last_stage_start (last_stage_start),
    .in_tap_valid (tap_valid), .in_tap_index (tap_index), .in_clear_busy (clear_busy),
    .in_accumulate_busy (accumulate_busy), .in_tracker_ready (tracker_ready),
    .in_cfg_delay_window_start (cfg_delay_window_start), .in_cfg_window_write (cfg_window_write),
    .trigger (trigger)
  );

  logic first = 1'b1;

  always @(posedge clk) begin
    first <= 1'b0;
  end

`ifdef RESET_STEP
  // take any two states through one edge in reset
  always @* begin
    if (first) assume (!rst_n);
    if (!first && rst_n) assert (!trigger);
  end
`else
  // take equal states through one edge out of reset
  always @* begin
    if (first) assume (rst_n && !trigger);
    if (!first && rst_n) assert (!trigger);
  end
`endif

endmodule
