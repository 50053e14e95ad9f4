// Walk invariant of the ingest check

module ingest_walk (
  input logic        head_valid,
  input logic        head_start,
  input logic [14:0] head_index,
  input logic        open,
  input logic        phased,
  input logic        start_latched,
  input logic        start_phased_held,
  input logic [1:0]  start_phase_held,
  input logic        active_dy4,
  input logic [7:0]  active_stride,
  input logic [10:0] active_count,
  input logic [10:0] active_last,
  input logic [16:0] active_end_index,
  input logic [15:0] walk_ahead,
  input logic [10:0] walk_position,
  input logic [15:0] expected_index,
  input logic [10:0] expected_position,
  input logic        head_on,
  input logic        head_below,
  input logic        head_beyond,
  input logic        walk_beyond,
  input logic        walk_last,
  input logic [5:0]  cfg_dx
);

  logic signed [6:0]  dx;
  logic signed [19:0] walk_index;
  logic signed [19:0] end_index;
  logic signed [12:0] walk_offset;
  logic signed [12:0] expected_offset;
  logic signed [12:0] start_offset;

  assign dx = active_dy4 ? 7'(active_stride[7:2]) : 7'(active_stride[7:1]);
  assign walk_offset = 13'(walk_position) - 13'(active_count);
  assign expected_offset = 13'(expected_position) - 13'(active_count);
  assign start_offset = 13'(start_phase_held) - 13'(active_count);

  logic signed [19:0] walk_distance;
  logic signed [19:0] expected_distance;
  logic signed [19:0] start_distance;

  assign walk_distance = walk_offset * dx;
  assign expected_distance = expected_offset * dx;
  assign start_distance = start_offset * dx;
  assign walk_index = 20'(walk_ahead) - 20'(active_stride);
  assign end_index = 20'(active_end_index);

  // reject every head that meets a walk past the window
  (* keep *) logic holds;
  assign holds = !(head_valid && !head_start && open && phased && walk_beyond) || head_below || head_beyond;

  // Keep the walk and the expected position on the grid of the latched
  // pattern. The lemmas make the invariant 1-inductive, and dx is held to
  // cfg_dx because each proof task fixes Dx.
  (* keep *) logic lemmas;
  always_comb begin
    lemmas = 1'b1;
    if ((open && phased) || start_latched) begin
      if (dx != 7'(cfg_dx)) lemmas = 1'b0;
    end
    if (open && phased) begin
      if (walk_index - end_index != walk_distance) lemmas = 1'b0;
      if (20'(expected_index) - end_index != expected_distance) lemmas = 1'b0;
      if (walk_beyond != (walk_position >= active_count)) lemmas = 1'b0;
      if (walk_last != (walk_position >= active_last)) lemmas = 1'b0;
      if (active_last != active_count - (active_dy4 ? 11'd4 : 11'd2)) lemmas = 1'b0;
      if (active_count < 11'd8 || active_count > 11'd1024) lemmas = 1'b0;
      if (dx < 7'sd3 || dx > 7'sd32) lemmas = 1'b0;
      if (active_stride != (active_dy4 ? 8'(dx) << 2 : 8'(dx) << 1)) lemmas = 1'b0;
      if (expected_position >= active_count || walk_position < expected_position) lemmas = 1'b0;
      if (walk_position >= active_count + (active_dy4 ? 11'd4 : 11'd2)) lemmas = 1'b0;
      if (walk_index > 20'sd32895 || 20'(expected_index) > 20'sd32895) lemmas = 1'b0;
      if (!head_valid && (walk_ahead != expected_index + 16'(active_stride) || walk_position != expected_position)) lemmas = 1'b0;
      if (head_valid && !head_start) begin
        if (head_on != (20'(head_index) == walk_index)) lemmas = 1'b0;
        if (head_below != (20'(head_index) < walk_index)) lemmas = 1'b0;
        if (head_beyond != (20'(head_index) >= end_index)) lemmas = 1'b0;
      end
    end
    if (start_latched) begin
      if (!head_valid || !head_start) lemmas = 1'b0;
      if (walk_ahead != 16'(head_index) + 16'(active_stride)) lemmas = 1'b0;
      if (active_last != active_count - (active_dy4 ? 11'd4 : 11'd2)) lemmas = 1'b0;
      if (active_count < 11'd8 || active_count > 11'd1024) lemmas = 1'b0;
      if (dx < 7'sd3 || dx > 7'sd32) lemmas = 1'b0;
      if (active_stride != (active_dy4 ? 8'(dx) << 2 : 8'(dx) << 1)) lemmas = 1'b0;
      if (start_phased_held && 20'(head_index) - end_index != start_distance) lemmas = 1'b0;
      if (start_phased_held && !active_dy4 && start_phase_held > 2'd1) lemmas = 1'b0;
    end
  end

endmodule

bind pe_ingest_check ingest_walk u_walk (
  .head_valid (head_valid), .head_start (head_start), .head_index (head_index), .open (open), .phased (phased),
  .start_latched (start_latched), .start_phased_held (start_phased_held), .start_phase_held (start_phase_held),
  .active_dy4 (active_dy4), .active_stride (active_stride), .active_count (active_count),
  .active_last (active_last), .active_end_index (active_end_index),
  .walk_ahead (walk_ahead), .walk_position (walk_position),
  .expected_index (expected_index), .expected_position (expected_position),
  .head_on (head_on), .head_below (head_below), .head_beyond (head_beyond),
  .walk_beyond (walk_beyond), .walk_last (walk_last), .cfg_dx (cfg_dx)
);
