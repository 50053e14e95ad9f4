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
  input  logic [31:0] neighbour_first_power,
  input  logic        neighbour_wrap_greater,
  output logic [31:0] first_power,
  output logic        wrap_greater,

  // local maximum waiting for the list
  input  logic        candidate_taken,
  output logic        candidate_valid,
  output logic [31:0] candidate_power,
  output logic [8:0]  candidate_bin
);

  logic [31:0] last_power_q;
  logic        rising_q;
  logic [31:0] first_power_q;
  logic        first_falls_q;
  logic        wrap_greater_q;
  logic        candidate_valid_q;
  logic [31:0] candidate_power_q;
  logic [8:0]  candidate_bin_q;

  logic [31:0] compare_power;
  logic        greater;
  logic        peak;
  logic [31:0] peak_power;
  logic [8:0]  peak_bin;
  logic        candidate_free;

  // compare with the bin before, or across the lane end at the wrap
  assign compare_power = wrap_last ? neighbour_first_power : sample_power;
  assign greater = compare_power > last_power_q;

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

  // Hold a candidate that the list did not take. Two neighbouring bins are
  // never both peaks, so the decision after a held candidate is always empty.
  assign candidate_free = !candidate_valid_q || candidate_taken;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      candidate_valid_q <= 1'b0;
      candidate_power_q <= 32'd0;
      candidate_bin_q <= 9'd0;
    end else if (candidate_free) begin
      candidate_valid_q <= peak;
      candidate_power_q <= peak_power;
      candidate_bin_q <= peak_bin;
    end
  end

  assign candidate_valid = candidate_valid_q;
  assign candidate_power = candidate_power_q;
  assign candidate_bin = candidate_bin_q;

  // check that no peak is lost behind a held candidate
  always_ff @(posedge clk) begin
    if (!candidate_free) begin
      assert (!peak)
        else $error("tracker lane peak at bin %0d behind a held candidate", peak_bin);
    end
  end

endmodule
