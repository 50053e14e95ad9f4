// Pilot clock-crossing FIFO

module pe_pilot_fifo #(
  parameter int WIDTH = 49
) (
  // write side, sample_clk
  input  logic             write_clk,
  input  logic             write_rst_n,
  input  logic             write_rst_n_pin,
  input  logic             read_rst_n_pin,
  input  logic             write,
  input  logic [WIDTH-1:0] write_data,
  output logic             write_full,
  output logic             write_clear,

  // read side, fabric_clk
  input  logic             read_clk,
  input  logic             read_rst_n,
  input  logic             read_ready,
  output logic             read_valid,
  output logic [WIDTH-1:0] read_data,
  output logic             read_clear
);

  localparam int DEPTH = 8;

  logic [WIDTH-1:0] storage [DEPTH];

  logic           read_released;
  logic           read_stop_seen;
  logic           write_flush;
  logic [3:0]     read_gray_sync;
  logic [3:0]     write_binary;
  logic [3:0]     write_gray;
  logic [3:0]     write_next;
  logic [3:0]     write_next_gray;

  logic           write_released;
  logic [3:0]     write_gray_sync;
  logic [3:0]     read_binary;
  logic [3:0]     read_gray;
  logic [3:0]     read_next;
  logic [3:0]     read_next_gray;
  logic [DEPTH-1:0] read_slot;
  logic [WIDTH-1:0] head;
  logic           empty;
  logic           read_taken;

  // see the fabric reset pin in the sample domain
  pe_sync u_read_reset_sync (
    .clk      (write_clk),
    .rst_n    (1'b1),
    .data_in  (read_rst_n_pin),
    .data_out (read_released)
  );

  assign write_clear = !read_released;

  // see in the sample domain that the read side is held clear
  pe_sync u_read_stop_sync (
    .clk      (write_clk),
    .rst_n    (1'b1),
    .data_in  (write_released),
    .data_out (read_stop_seen)
  );

  pe_sync #(
    .WIDTH (4)
  ) u_read_pointer_sync (
    .clk      (write_clk),
    .rst_n    (write_rst_n),
    .data_in  (read_gray),
    .data_out (read_gray_sync)
  );

  // full when the pointers differ only in the two top Gray bits
  assign write_full = write_gray == {~read_gray_sync[3:2], read_gray_sync[1:0]};

  assign write_next = write_binary + 4'd1;
  assign write_next_gray = write_next ^ (write_next >> 1);

  // The sample reset empties the FIFO only once the read side is seen held
  // clear, so that the pointer jumps while nothing reads the words. The fabric
  // reset empties it on its own pin, which the read side sees in reset first.
  assign write_flush = write_clear || (!write_rst_n && !read_stop_seen);

  // write an entry
  always_ff @(posedge write_clk) begin
    if (write_flush) begin
      write_binary <= '0;
      write_gray <= '0;
    end else if (write && !write_full) begin
      storage[write_binary[2:0]] <= write_data;
      write_binary <= write_next;
      write_gray <= write_next_gray;
    end
  end

  // see the sample reset pin in the fabric domain
  pe_sync u_write_reset_sync (
    .clk      (read_clk),
    .rst_n    (1'b1),
    .data_in  (write_rst_n_pin),
    .data_out (write_released)
  );

  assign read_clear = !write_released;

  pe_sync #(
    .WIDTH (4)
  ) u_write_pointer_sync (
    .clk      (read_clk),
    .rst_n    (read_rst_n),
    .data_in  (write_gray),
    .data_out (write_gray_sync)
  );

  // Select the head entry with a one-hot copy of the read pointer, which
  // spreads the select fanout over eight registers and keeps the
  // multiplexer to an AND-OR.
  always_comb begin
    head = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      head = head | (storage[entry] & {WIDTH{read_slot[entry]}});
    end
  end

  assign empty = read_gray == write_gray_sync;
  assign read_data = head;
  assign read_valid = !read_clear && !empty;

  // The reader only says whether it has room for the head. The pointer moves
  // on the valid flag computed here, so that no decision crosses between the
  // two modules and back within a cycle.
  assign read_taken = read_ready && read_valid;

  assign read_next = read_binary + 4'd1;
  assign read_next_gray = read_next ^ (read_next >> 1);

  // advance the read pointer
  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_binary <= '0;
      read_gray <= '0;
      read_slot <= DEPTH'(1);
    end else if (read_clear) begin
      read_binary <= '0;
      read_gray <= '0;
      read_slot <= DEPTH'(1);
    end else if (read_taken) begin
      read_binary <= read_next;
      read_gray <= read_next_gray;
      read_slot <= {read_slot[DEPTH-2:0], read_slot[DEPTH-1]};
    end
  end

endmodule
