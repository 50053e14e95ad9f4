// Pilot FIFO crossing environment

module environment #(
  parameter int RESET_EDGES = 8
) (
  input  logic        sample_tick,
  input  logic        fabric_tick,
  input  logic        sample_rst_n,
  input  logic        fabric_rst_n,
  input  logic        carrier_valid,
  input  logic        carrier_symbol_start,
  input  logic [14:0] carrier_index,
  input  logic        carrier_ref,
  input  logic [15:0] carrier_i,
  input  logic [15:0] carrier_q,
  input  logic        fifo_ready
);

  // step either clock, at least one in every step
  logic sample_clk = 1'b0;
  logic fabric_clk = 1'b0;

  always @($global_clock) begin
    if (sample_tick) sample_clk <= !sample_clk;
    if (fabric_tick) fabric_clk <= !fabric_clk;
  end

  always @* begin
    assume (sample_tick || fabric_tick);
  end

  logic sample_rise;
  logic fabric_rise;

  assign sample_rise = sample_tick && !sample_clk;
  assign fabric_rise = fabric_tick && !fabric_clk;

  // Two or three fabric_clk edges fall in every sample_clk cycle (18.084 / 8.333 = 2.17).
  logic [1:0] fabric_edges = 2'd0;

  always @($global_clock) begin
    if (sample_rise) fabric_edges <= 2'd0;
    else if (fabric_rise) fabric_edges <= fabric_edges + 2'd1;
  end

  always @* begin
    if (sample_rise) assume (fabric_edges + 2'(fabric_rise) >= 2'd2);
    if (!sample_rise && fabric_rise) assume (fabric_edges != 2'd3);
  end

  // Start both resets low, and hold each for RESET_EDGES sample_clk edges.
  logic       sample_rst_n_before = 1'b0;
  logic       fabric_rst_n_before = 1'b0;
  logic [3:0] sample_held = 4'd0;
  logic [3:0] fabric_held = 4'd0;

  always @($global_clock) begin
    sample_rst_n_before <= sample_rst_n;
    fabric_rst_n_before <= fabric_rst_n;
    if (sample_rst_n) sample_held <= 4'd0;
    else if (sample_rise && sample_held != 4'd15) sample_held <= sample_held + 4'd1;
    if (fabric_rst_n) fabric_held <= 4'd0;
    else if (sample_rise && fabric_held != 4'd15) fabric_held <= fabric_held + 4'd1;
  end

  logic started = 1'b0;

  always @($global_clock) begin
    started <= 1'b1;
  end

  always @* begin
    if (!started) assume (!sample_rst_n && !fabric_rst_n);
    if (!sample_rst_n_before && sample_rst_n) assume (sample_held >= 4'(RESET_EDGES));
    if (!fabric_rst_n_before && fabric_rst_n) assume (fabric_held >= 4'(RESET_EDGES));
  end

  logic       fifo_valid;
  logic [48:0] fifo_entry;
  logic       fifo_clear;
  logic       sample_stage1;
  logic       sample_stage2;
  logic       released_stage1;
  logic       released_stage2;
  logic [3:0] read_gray;
  logic [3:0] write_gray;
  logic [3:0] write_gray_sync;

  gold u_gold (
    .sample_clk (sample_clk), .sample_rst_n (sample_rst_n), .fabric_clk (fabric_clk), .fabric_rst_n (fabric_rst_n),
    .carrier_valid (carrier_valid), .carrier_symbol_start (carrier_symbol_start), .carrier_index (carrier_index),
    .carrier_ref (carrier_ref), .carrier_i (carrier_i), .carrier_q (carrier_q),
    .scan_mode (1'b0), .scan_en (1'b0),
    .\u_front.fifo_ready.i (fifo_ready),
    .\u_front.fifo_valid (fifo_valid), .\u_front.fifo_read_entry (fifo_entry), .\u_front.fifo_read_clear (fifo_clear),
    .\u_sample_reset_sync.stage1 (sample_stage1), .\u_sample_reset_sync.stage2 (sample_stage2),
    .\u_front.u_pilot_fifo.u_read_reset_sync.stage1 (released_stage1),
    .\u_front.u_pilot_fifo.u_read_reset_sync.stage2 (released_stage2),
    .\u_front.u_pilot_fifo.read_gray (read_gray), .\u_front.u_pilot_fifo.write_gray (write_gray),
    .\u_front.u_pilot_fifo.write_gray_sync (write_gray_sync)
  );

  // Keep the FIFO empty and its write side clear while the sample logic
  // waits for its synchronizer.
  always @* begin
    if (started) begin
      assert (!released_stage1 || sample_stage1);
      assert (!released_stage2 || sample_stage2);
      if (sample_rst_n && !sample_stage2) assert (read_gray == 4'd0 && write_gray_sync == 4'd0 && write_gray == 4'd0);
    end
  end

endmodule
