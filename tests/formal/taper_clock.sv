// Taper clock during reset

module environment (
  input  logic        rst_n,
  input  logic        interp_start,
  input  logic [1:0]  end_phase,
  input  logic [2:0]  end_count,
  input  logic        end_dy4,
  input  logic [10:0] end_position_count,
  input  logic        subframe_start,
  input  logic [10:0] subframe_position_count,
  input  logic        read_grant,
  input  logic        read_valid,
  input  logic [63:0] read_even,
  input  logic [63:0] read_odd
);

  // run the clock
  logic clk = 1'b0;

  always @($global_clock) begin
    clk <= !clk;
  end

  logic gated_clk;

  pe_interpolator u_interpolator (
    .clk (clk), .rst_n (rst_n), .scan_en (1'b0),
    .interp_start (interp_start), .end_phase (end_phase), .end_count (end_count), .end_dy4 (end_dy4),
    .end_position_count (end_position_count),
    .subframe_start (subframe_start), .subframe_position_count (subframe_position_count),
    .read_request (), .read_word (), .read_grant (read_grant),
    .read_valid (read_valid), .read_even (read_even), .read_odd (read_odd),
    .point_valid (), .point_word (), .point_even (), .point_odd (), .interp_done (),
    .gated_clk (gated_clk)
  );

  // count edges of both clocks in reset
  logic       clk_before = 1'b0;
  logic       gated_before = 1'b0;
  logic       rst_n_before = 1'b1;
  logic [1:0] clock_edges = 2'd0;
  logic [1:0] gated_edges = 2'd0;

  always @($global_clock) begin
    clk_before <= clk;
    gated_before <= gated_clk;
    rst_n_before <= rst_n;
    if (rst_n) begin
      clock_edges <= 2'd0;
      gated_edges <= 2'd0;
    end else begin
      if (clk && !clk_before && clock_edges != 2'd3) clock_edges <= clock_edges + 2'd1;
      if (gated_clk && !gated_before && gated_edges != 2'd3) gated_edges <= gated_edges + 2'd1;
    end
  end

  // pass one edge of two in reset
  always @* begin
    if (!rst_n_before && rst_n) assume (clock_edges >= 2'd2);
    if (!rst_n_before && rst_n) assert (gated_edges >= 2'd1);
  end

endmodule
