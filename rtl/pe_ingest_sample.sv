// Carrier input capture

module pe_ingest_sample (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,

  // carrier port
  input  logic        carrier_valid,
  input  logic        carrier_symbol_start,
  input  logic [14:0] carrier_index,
  input  logic        carrier_ref,
  input  logic [15:0] carrier_i,
  input  logic [15:0] carrier_q,

  // pilot FIFO write side
  input  logic        fifo_full,
  output logic        fifo_write,
  output logic [48:0] fifo_entry
);

  logic        pilot_valid;
  logic        pilot_start;
  logic [14:0] pilot_index;
  logic        pilot_ref;
  logic [15:0] pilot_i;
  logic [15:0] pilot_q;
  logic        overflow_pending;
  logic [15:0] corrected_i;
  logic [15:0] corrected_q;

  function automatic logic [15:0] remove_sign(input logic [15:0] value, input logic negate);
    if (!negate) begin
      return value;
    end
    if (value == 16'h8000) begin
      return 16'h7fff;
    end
    return -value;
  endfunction

  // Register the carrier port. A pilot presented while the FIFO is held clear
  // is dropped here, so that none taken before the fabric reset's release
  // reaches the FIFO after it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pilot_valid <= 1'b0;
      pilot_start <= 1'b0;
      pilot_index <= '0;
      pilot_ref <= 1'b0;
      pilot_i <= '0;
      pilot_q <= '0;
    end else begin
      pilot_valid <= carrier_valid && !clear;
      pilot_start <= carrier_symbol_start;
      pilot_index <= carrier_index;
      pilot_ref <= carrier_ref;
      pilot_i <= carrier_i;
      pilot_q <= carrier_q;
    end
  end

  // push every pilot that finds room
  assign fifo_write = pilot_valid && !fifo_full && !clear;

  // A pilot lost at a full FIFO is flagged on the next entry that gets in,
  // so that the fabric side counts it and marks its symbol.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overflow_pending <= 1'b0;
    end else if (clear) begin
      overflow_pending <= 1'b0;
    end else if (pilot_valid && fifo_full) begin
      overflow_pending <= 1'b1;
    end else if (fifo_write) begin
      overflow_pending <= 1'b0;
    end
  end

  // Remove the reference sign here, where the sample clock leaves time for
  // it, and pack the entry.
  assign corrected_i = remove_sign(pilot_i, pilot_ref);
  assign corrected_q = remove_sign(pilot_q, pilot_ref);
  assign fifo_entry = {overflow_pending, pilot_start, pilot_index, corrected_q, corrected_i};

endmodule
