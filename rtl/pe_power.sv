// Power of two butterfly outputs

module pe_power (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic        in_doppler,
  input  logic [8:0]  in_index,
  input  logic [31:0] in_low,
  input  logic [31:0] in_high,
  output logic        out_valid,
  output logic        out_doppler,
  output logic [8:0]  out_index,
  output logic [31:0] power_low,
  output logic [31:0] power_high
);

  // Gather the partial products of I*I + Q*Q, column by column into 18 rows.
  // Each component comes as its sign and m = x ^ sign (15 bits). Then
  // x*x = m*m + sign*(2*m + 1), and m*m needs only m[i] at 2i and m[i]*m[j]
  // at i + j + 1 for i < j.
  function automatic logic [18 * 32 - 1:0] power_rows(input logic [31:0] point);
    logic                sign;
    logic [14:0]         magnitude;
    logic [32 * 5 - 1:0] height;
    power_rows = '0;
    height = '0;
    for (int part = 0; part < 2; part++) begin
      sign = point[16 * part + 15];
      magnitude = point[16 * part +: 15];
      power_rows[32 * height[0 +: 5]] = sign;
      height[0 +: 5] = height[0 +: 5] + 5'd1;
      for (int i = 0; i < 15; i++) begin
        power_rows[32 * height[5 * (2 * i) +: 5] + 2 * i] = magnitude[i];
        height[5 * (2 * i) +: 5] = height[5 * (2 * i) +: 5] + 5'd1;
        power_rows[32 * height[5 * (i + 1) +: 5] + i + 1] = sign & magnitude[i];
        height[5 * (i + 1) +: 5] = height[5 * (i + 1) +: 5] + 5'd1;
        for (int j = i + 1; j < 15; j++) begin
          power_rows[32 * height[5 * (i + j + 1) +: 5] + i + j + 1] = magnitude[i] & magnitude[j];
          height[5 * (i + j + 1) +: 5] = height[5 * (i + j + 1) +: 5] + 5'd1;
        end
      end
    end
  endfunction

  // reduce 18 rows to a sum row and a carry row, six counter levels deep
  function automatic logic [63:0] carry_save(input logic [18 * 32 - 1:0] rows);
    logic [50 * 32 - 1:0] queue;
    logic [31:0]          x;
    logic [31:0]          y;
    logic [31:0]          z;
    queue = '0;
    queue[18 * 32 - 1:0] = rows;
    for (int counter = 0; counter < 16; counter++) begin
      x = queue[32 * (3 * counter) +: 32];
      y = queue[32 * (3 * counter + 1) +: 32];
      z = queue[32 * (3 * counter + 2) +: 32];
      queue[32 * (18 + 2 * counter) +: 32] = x ^ y ^ z;
      queue[32 * (19 + 2 * counter) +: 32] = ((x & y) | (x & z) | (y & z)) << 1;
    end
    carry_save = queue[50 * 32 - 1:48 * 32];
  endfunction

  // keep both powers in carry-save form
  logic        partial_valid;
  logic        partial_doppler;
  logic [8:0]  partial_index;
  logic [63:0] partial_low;
  logic [63:0] partial_high;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      partial_valid <= 1'b0;
      partial_doppler <= 1'b0;
      partial_index <= '0;
      partial_low <= '0;
      partial_high <= '0;
    end else begin
      partial_valid <= in_valid;
      partial_doppler <= in_doppler;
      partial_index <= in_index;
      if (in_valid) begin
        partial_low <= carry_save(power_rows(in_low));
        partial_high <= carry_save(power_rows(in_high));
      end
    end
  end

  // add the two rows
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_doppler <= 1'b0;
      out_index <= '0;
      power_low <= '0;
      power_high <= '0;
    end else begin
      out_valid <= partial_valid;
      out_doppler <= partial_doppler;
      out_index <= partial_index;
      power_low <= partial_low[31:0] + partial_low[63:32];
      power_high <= partial_high[31:0] + partial_high[63:32];
    end
  end

endmodule
