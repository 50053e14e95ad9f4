// Interpolator and history environment

module environment (
  input  logic        rst_n,
  input  logic        interp_start,
  input  logic [1:0]  end_phase,
  input  logic [2:0]  end_count,
  input  logic        end_dy4,
  input  logic [10:0] end_position_count,
  input  logic        subframe_start,
  input  logic [10:0] subframe_position_count,
  input  logic        pilot_write,
  input  logic [9:0]  pilot_position,
  input  logic        pilot_half,
  input  logic [31:0] pilot_estimate
);

  // run the clock
  logic clk = 1'b0;

  always @($global_clock) begin
    clk <= !clk;
  end

  // start in reset
  logic started = 1'b0;

  always @($global_clock) begin
    started <= 1'b1;
  end

  always @* begin
    if (!started) assume (!rst_n);
  end

  logic        read_request;
  logic [8:0]  read_word;
  logic        read_grant;
  logic        read_valid;
  logic [63:0] read_even;
  logic [63:0] read_odd;
  logic        read_issued;
  logic        read_returning;

  pe_history u_history (
    .clk (clk), .rst_n (rst_n),
    .pilot_write (pilot_write), .pilot_position (pilot_position), .pilot_half (pilot_half),
    .pilot_estimate (pilot_estimate),
    .read_request (read_request), .read_word (read_word), .read_grant (read_grant),
    .read_valid (read_valid), .read_even (read_even), .read_odd (read_odd),
    .read_issued (read_issued), .read_returning (read_returning)
  );

  logic       busy;
  logic [8:0] out_word;
  logic       issue_done;
  logic       grant_delayed;
  logic       grant_twice_delayed;
  logic       odd_pending;
  logic       weigh_valid;
  logic       weigh_odd;
  logic       scale_valid;
  logic       scale_odd;
  logic       sum_valid;
  logic       sum_odd;
  logic       round_valid;
  logic       round_odd;
  logic       point_valid;
  logic [8:0] point_word;
  logic       interp_done;

  pe_interpolator u_interpolator (
    .clk (clk), .rst_n (rst_n), .scan_en (1'b0),
    .interp_start (interp_start), .end_phase (end_phase), .end_count (end_count), .end_dy4 (end_dy4),
    .end_position_count (end_position_count),
    .subframe_start (subframe_start), .subframe_position_count (subframe_position_count),
    .read_request (read_request), .read_word (read_word), .read_grant (read_grant),
    .read_valid (read_valid), .read_even (read_even), .read_odd (read_odd),
    .point_valid (point_valid), .point_word (point_word), .point_even (), .point_odd (),
    .interp_done (interp_done),
    .busy (busy), .out_word (out_word), .issue_done (issue_done), .grant_delayed (grant_delayed),
    .grant_twice_delayed (grant_twice_delayed), .odd_pending (odd_pending),
    .weigh_valid (weigh_valid), .weigh_odd (weigh_odd), .scale_valid (scale_valid), .scale_odd (scale_odd),
    .sum_valid (sum_valid), .sum_odd (sum_odd), .round_valid (round_valid), .round_odd (round_odd)
  );

  // count words in flight
  logic [3:0] in_flight;

  assign in_flight = 4'(read_issued) + 4'(read_returning) + 4'(read_valid) + 4'(odd_pending) +
                     4'(weigh_valid && weigh_odd) + 4'(scale_valid && scale_odd) + 4'(sum_valid && sum_odd) +
                     4'(round_valid && round_odd);

  // Hold the word count, the pipeline and the grant copies together, so that
  // k-induction does not start from a state the counters cannot reach.
  always @* begin
    if (started) begin
      if (!issue_done) assert ({1'b0, out_word} + 10'(in_flight) == {1'b0, read_word});
      if (issue_done) assert (read_word == 9'd0 && ({1'b0, out_word} + 10'(in_flight) == 10'd512 || (out_word == 9'd0 && in_flight == 4'd0)));
      if (!busy) assert (read_word == 9'd0 && out_word == 9'd0 && in_flight == 4'd0 && !weigh_valid && !scale_valid && !sum_valid && !round_valid && !point_valid && !interp_done && !grant_delayed && !grant_twice_delayed);
      if (point_valid) assert (point_word == out_word - 9'd1);
      if (point_valid && out_word == 9'd0) assert (issue_done && in_flight == 4'd0);
      if (interp_done) assert (busy && issue_done && out_word == 9'd0 && in_flight == 4'd0 && !point_valid);
      assert (grant_delayed == read_issued && grant_twice_delayed == read_returning);
    end
  end

endmodule
