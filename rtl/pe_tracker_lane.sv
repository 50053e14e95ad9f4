// Echo tracker lane

module pe_tracker_lane (
  input  logic        clk,
  input  logic        rst_n,

  // registered powers of this lane
  input  logic        sample_valid,
  input  logic [8:0]  sample_index,
  input  logic [31:0] sample_power,

  // lane ends, after the last sample
  input  logic        wrap_last,
  input  logic        wrap_first,
  input  logic        neighbour_wrap_greater,
  output logic [31:0] first_power,
  output logic        wrap_greater,

  // local maximum decided in this cycle
  output logic        peak,
  output logic [31:0] peak_power,
  output logic [8:0]  peak_bin,
  output logic        peak_first
);

  logic [31:0] last_power_q;
  logic        rising_q;
  logic [31:0] first_power_q;
  logic        first_falls_q;
  logic        wrap_greater_q;

  logic        greater;

  // Compare with the bin before. At the wrap the sample register holds the
  // first power of the other lane, so the lane end needs no multiplexer here.
  assign greater = sample_power > last_power_q;

  // track the slope and the lane ends
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_power_q <= 32'd0;
      rising_q <= 1'b0;
      first_power_q <= 32'd0;
      first_falls_q <= 1'b0;
      wrap_greater_q <= 1'b0;
    end else begin
      if (sample_valid) begin
        last_power_q <= sample_power;
        rising_q <= greater;
      end
      if (sample_valid && sample_index == 9'd0) begin
        first_power_q <= sample_power;
      end
      if (sample_valid && sample_index == 9'd1) begin
        first_falls_q <= !greater;
      end
      if (wrap_last) begin
        wrap_greater_q <= greater;
      end
    end
  end

  assign first_power = first_power_q;
  assign wrap_greater = wrap_greater_q;

  // decide the bin before the sample, then the last and first bins at the wrap
  always_comb begin
    peak = 1'b0;
    peak_power = last_power_q;
    peak_bin = sample_index - 9'd1;
    if (sample_valid && sample_index >= 9'd2) begin
      peak = rising_q && !greater;
    end
    if (wrap_last) begin
      peak = rising_q && !greater;
      peak_bin = 9'd511;
    end
    if (wrap_first) begin
      peak = neighbour_wrap_greater && first_falls_q;
      peak_power = first_power_q;
      peak_bin = 9'd0;
    end
  end

  assign peak_first = wrap_first;

endmodule
