// Transform engine

module pe_transform (
  input  logic        clk,
  input  logic        rst_n,

  // interpolated points
  input  logic        point_valid,
  input  logic [8:0]  point_word,
  input  logic [31:0] point_even,
  input  logic [31:0] point_odd,

  // pass control
  input  logic        delay_start,
  input  logic        doppler_start,
  output logic        busy,
  output logic        last_stage_start,

  // column read of the corner turn
  output logic        corner_read_valid,
  output logic [5:0]  corner_read_bin,
  output logic [3:0]  corner_read_row,
  input  logic [31:0] corner_top,
  input  logic [31:0] corner_bottom,

  // last-stage outputs
  output logic        out_valid,
  output logic        out_doppler,
  output logic [8:0]  out_index,
  output logic [31:0] out_low,
  output logic [31:0] out_high,
  output logic [31:0] out_folded_low,
  output logic [31:0] out_folded_high,

  // map cell of a last Doppler stage output, two cycles ahead of its powers
  output logic        accumulate_valid,
  output logic [5:0]  accumulate_delay_bin,
  output logic [3:0]  accumulate_doppler_bin
);

  // Position of a butterfly in a pass. The delay pass runs 10 stages of
  // count 0 to 511. The Doppler pass runs 32 pairs of 5 stages of count 0 to
  // 31, where count[4] picks the bin of the pair and count[3:0] the butterfly.
  typedef struct packed {
    logic       active;
    logic [4:0] pair;
    logic [3:0] stage;
    logic [8:0] count;
  } position_t;

  function automatic position_t advance(input position_t here, input logic doppler);
    logic last_count;
    logic last_stage;
    logic last_pair;
    advance = here;
    last_count = doppler ? here.count[4:0] == 5'd31 : here.count == 9'd511;
    last_stage = doppler ? here.stage == 4'd4 : here.stage == 4'd9;
    last_pair = !doppler || here.pair == 5'd31;
    if (!last_count) begin
      advance.count = here.count + 9'd1;
    end else begin
      advance.count = '0;
      if (!last_stage) begin
        advance.stage = here.stage + 4'd1;
      end else begin
        advance.stage = '0;
        if (!last_pair) begin
          advance.pair = here.pair + 5'd1;
        end else begin
          advance.pair = '0;
          advance.active = 1'b0;
        end
      end
    end
  endfunction

  // insert a zero at bit `stage` of the count for the top address
  function automatic logic [9:0] top_address(input logic [8:0] count, input logic [3:0] stage);
    logic [9:0] low_mask;
    low_mask = (10'd1 << stage) - 10'd1;
    top_address = ({1'b0, count} & low_mask) | ({count, 1'b0} & ~((low_mask << 1) | 10'd1));
  endfunction

  // take (count mod 2^stage) << (9 - stage) as the twiddle index
  function automatic logic [8:0] twiddle_index(input logic [8:0] count, input logic [3:0] stage);
    twiddle_index = 9'({count, 9'd0} >> stage);
  endfunction

  function automatic logic [7:0] reverse8(input logic [7:0] value);
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      reverse8[bit_index] = value[7 - bit_index];
    end
  endfunction

  localparam position_t PASS_START = {1'b1, 18'd0};

  // start both sequences
  logic       pass_doppler;
  logic       pass_doppler_next;
  position_t  read_position;
  position_t  read_next;
  position_t  write_lead;
  position_t  write_lead_next;
  logic       write_active;
  logic [8:0] write_count;
  logic       write_start;

  always_comb begin
    if (delay_start || doppler_start) begin
      read_next = PASS_START;
    end else if (read_position.active) begin
      read_next = advance(read_position, pass_doppler);
    end else begin
      read_next = read_position;
    end
  end

  assign pass_doppler_next = doppler_start || (pass_doppler && !delay_start);

  // The write sequence repeats the read sequence 7 cycles later, the
  // butterfly latency from operand read to write-back. It is counted a cycle
  // ahead in write_lead, so that the write decode and the map request start
  // from registers.
  assign write_start = read_position.active && read_position.pair == 5'd0
                       && read_position.stage == 4'd0 && read_position.count == 9'd5;

  always_comb begin
    if (write_start) begin
      write_lead_next = PASS_START;
    end else if (write_lead.active) begin
      write_lead_next = advance(write_lead, pass_doppler);
    end else begin
      write_lead_next = write_lead;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_doppler <= 1'b0;
      read_position <= '0;
      write_lead <= '0;
      write_active <= 1'b0;
      write_count <= '0;
    end else begin
      pass_doppler <= pass_doppler_next;
      read_position <= read_next;
      write_lead <= write_lead_next;
      write_active <= write_lead.active;
      write_count <= write_lead.count;
    end
  end

  assign busy = read_position.active || write_active;
  assign last_stage_start = read_position.active && !pass_doppler && read_position.stage == 4'd9
                            && read_position.count == 9'd0;

  // decode the read position
  logic [9:0] read_top;
  logic [8:0] read_bottom_word;
  logic       read_top_bank;
  logic       read_from_corner;

  assign read_top = top_address(read_position.count, read_position.stage);
  assign read_bottom_word = 9'((read_top | (10'd1 << read_position.stage)) >> 1);
  assign read_top_bank = ^read_position.count;
  assign read_from_corner = pass_doppler && read_position.stage == 4'd0;

  // Read the corner turn one cycle ahead of the bank reads, because its
  // samples take an extra register stage to cross the macro row.
  assign corner_read_valid = read_next.active && pass_doppler_next && read_next.stage == 4'd0;
  assign corner_read_bin = {read_next.pair, read_next.count[4]};
  assign corner_read_row = {read_next.count[0], read_next.count[1], read_next.count[2], read_next.count[3]};

  // drive the read ports and pipe the operand controls
  logic       bank_read_enable [2];
  logic [8:0] bank_read_address [2];
  logic       read_issued;
  logic       read_sampled;
  logic [2:0] from_corner_pipe;
  logic [2:0] top_bank_pipe;
  logic [8:0] twiddle_k;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int bank = 0; bank < 2; bank++) begin
        bank_read_enable[bank] <= 1'b0;
        bank_read_address[bank] <= '0;
      end
      read_issued <= 1'b0;
      read_sampled <= 1'b0;
      from_corner_pipe <= '0;
      top_bank_pipe <= '0;
      twiddle_k <= '0;
    end else begin
      for (int bank = 0; bank < 2; bank++) begin
        bank_read_enable[bank] <= read_position.active && !read_from_corner;
        bank_read_address[bank] <= (read_top_bank == 1'(bank)) ? read_top[9:1] : read_bottom_word;
      end
      read_issued <= read_position.active && !read_from_corner;
      read_sampled <= read_issued;
      from_corner_pipe <= {from_corner_pipe[1:0], read_from_corner};
      top_bank_pipe <= {top_bank_pipe[1:0], read_top_bank};
      twiddle_k <= twiddle_index(read_position.count, read_position.stage);
    end
  end

  // instantiate the banks
  logic        bank_write_enable [2];
  logic [8:0]  bank_write_address [2];
  logic [31:0] bank_write_data [2];
  logic [31:0] bank_read_data [2];

  pe_sram_2p_512x32 u_transform_bank0 (
    .clk           (clk),
    .read_enable   (bank_read_enable[0]),
    .read_address  (bank_read_address[0]),
    .read_data     (bank_read_data[0]),
    .write_enable  (bank_write_enable[0]),
    .write_address (bank_write_address[0]),
    .write_data    (bank_write_data[0])
  );

  pe_sram_2p_512x32 u_transform_bank1 (
    .clk           (clk),
    .read_enable   (bank_read_enable[1]),
    .read_address  (bank_read_address[1]),
    .read_data     (bank_read_data[1]),
    .write_enable  (bank_write_enable[1]),
    .write_address (bank_write_address[1]),
    .write_data    (bank_write_data[1])
  );

  // register read data at the banks
  logic [31:0] operand_register [2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_register[0] <= '0;
      operand_register[1] <= '0;
    end else if (read_sampled) begin
      operand_register[0] <= bank_read_data[0];
      operand_register[1] <= bank_read_data[1];
    end
  end

  // Look up the twiddle two cycles ahead of the operands, in the first
  // quadrant only. The butterfly applies the symmetry of the second, so the
  // table's own negation is held off by constant inputs.
  logic [15:0] rom_cosine;
  logic [15:0] rom_sine;
  logic [1:0]  unused_rom_signs;
  logic [14:0] twiddle_cosine;
  logic [14:0] twiddle_sine;
  logic        twiddle_second_quadrant;

  pe_twiddle_rom u_twiddle_rom (
    .index  ({2'b00, twiddle_k[7:0]}),
    .cosine (rom_cosine),
    .sine   (rom_sine)
  );

  assign unused_rom_signs = {rom_cosine[15], rom_sine[15]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      twiddle_cosine <= '0;
      twiddle_sine <= '0;
      twiddle_second_quadrant <= 1'b0;
    end else begin
      twiddle_cosine <= rom_cosine[14:0];
      twiddle_sine <= rom_sine[14:0];
      twiddle_second_quadrant <= twiddle_k[8];
    end
  end

  // cross the operands
  logic [31:0] operand_top;
  logic [31:0] operand_bottom;
  logic [31:0] result_top;
  logic [31:0] result_bottom;
  logic        fold_enable;
  logic [31:0] folded_top;
  logic [31:0] folded_bottom;

  assign operand_top = from_corner_pipe[2] ? corner_top
                     : operand_register[top_bank_pipe[2]];
  assign operand_bottom = from_corner_pipe[2] ? corner_bottom
                        : operand_register[!top_bank_pipe[2]];

  pe_butterfly u_butterfly (
    .clk             (clk),
    .rst_n           (rst_n),
    .top_in          (operand_top),
    .bottom_in       (operand_bottom),
    .cosine          (twiddle_cosine),
    .sine            (twiddle_sine),
    .second_quadrant (twiddle_second_quadrant),
    .fold_enable     (fold_enable),
    .top_out         (result_top),
    .bottom_out      (result_bottom),
    .top_folded      (folded_top),
    .bottom_folded   (folded_bottom)
  );

  // decode the write position a cycle early
  logic [9:0] next_write_top;
  logic [8:0] next_write_bottom_word;
  logic       next_write_top_bank;
  logic       next_write_last_stage;
  logic       write_takes_top [2];
  logic [8:0] write_word [2];
  logic       write_back;
  logic       write_last;

  assign next_write_top = top_address(write_lead.count, write_lead.stage);
  assign next_write_bottom_word = 9'((next_write_top | (10'd1 << write_lead.stage)) >> 1);
  assign next_write_top_bank = ^write_lead.count;
  assign next_write_last_stage = pass_doppler ? write_lead.stage == 4'd4 : write_lead.stage == 4'd9;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int bank = 0; bank < 2; bank++) begin
        write_takes_top[bank] <= 1'b0;
        write_word[bank] <= '0;
      end
      write_back <= 1'b0;
      write_last <= 1'b0;
    end else begin
      for (int bank = 0; bank < 2; bank++) begin
        write_takes_top[bank] <= next_write_top_bank == 1'(bank);
        write_word[bank] <= (next_write_top_bank == 1'(bank)) ? next_write_top[9:1] : next_write_bottom_word;
      end
      write_back <= write_lead.active && !next_write_last_stage;
      write_last <= fold_enable;
    end
  end

  assign fold_enable = write_lead.active && next_write_last_stage;

  // Write x(p) to address bitrev10(p), where positions 2w and 2w + 1 differ
  // in bit 9. Points never meet a pass, so the engine's own write_back
  // selects the data and point_valid, which comes from the front end, only
  // enables the registers.
  logic       point_bank;
  logic [7:0] point_address;

  assign point_bank = ^point_word;
  assign point_address = reverse8(point_word[7:0]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int bank = 0; bank < 2; bank++) begin
        bank_write_enable[bank] <= 1'b0;
        bank_write_address[bank] <= '0;
        bank_write_data[bank] <= '0;
      end
    end else begin
      for (int bank = 0; bank < 2; bank++) begin
        bank_write_enable[bank] <= point_valid || write_back;
        if (write_back) begin
          bank_write_address[bank] <= write_word[bank];
          bank_write_data[bank] <= write_takes_top[bank] ? result_top : result_bottom;
        end else if (point_valid) begin
          bank_write_address[bank] <= {point_bank != 1'(bank), point_address};
          bank_write_data[bank] <= (point_bank == 1'(bank)) ? point_even : point_odd;
        end
      end
    end
  end

  // pass the last stage results straight from the butterfly registers
  assign out_valid = write_last;
  assign out_doppler = pass_doppler;
  assign out_index = write_count;
  assign out_low = result_top;
  assign out_high = result_bottom;
  assign out_folded_low = folded_top;
  assign out_folded_high = folded_bottom;

  // Ask for map cell (d, k) of a last Doppler stage output a cycle before it
  // leaves the butterfly, so that the old sum is read by the time the power
  // arrives.
  assign accumulate_valid = write_lead.active && pass_doppler && write_lead.stage == 4'd4;
  assign accumulate_delay_bin = {write_lead.pair, write_lead.count[4]};
  assign accumulate_doppler_bin = write_lead.count[3:0];

  // check that points arrive only while no pass runs
  always_ff @(posedge clk) begin
    assert (!((point_valid && busy) === 1'b1))
      else $error("interpolated point during a transform pass");
  end

endmodule
