// Taper step check

module step (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        divide_start,
  input  logic [10:0] position_count,
  input  logic        sweep_start,
  input  logic        advance
);

  logic trigger;

  equal u_equal (
    .in_clk (clk), .in_rst_n (rst_n), .in_divide_start (divide_start), .in_position_count (position_count),
    .in_sweep_start (sweep_start), .in_advance (advance), .trigger (trigger)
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
