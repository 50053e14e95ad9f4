// Delay-Doppler map accumulator

module pe_map (
  input  logic        clk,
  input  logic        rst_n,

  // sums of the last Doppler stage, powers two cycles after the cell
  input  logic        accumulate_valid,
  input  logic [5:0]  accumulate_delay_bin,
  input  logic [3:0]  accumulate_doppler_bin,
  input  logic [31:0] accumulate_power_low,
  input  logic [31:0] accumulate_power_high,
  input  logic        pass_running,

  // clear command
  input  logic        clear_command,
  output logic        clear_busy,
  output logic        clear_done,

  // host read port
  input  logic        read_request,
  input  logic [10:0] read_cell,
  output logic        read_done,
  output logic [31:0] read_data,

  output logic        accumulate_busy,
  output logic        active
);

  // add with saturation at 2^32 - 1
  function automatic logic [31:0] saturating_sum(input logic [31:0] old_sum, input logic [31:0] power);
    logic [32:0] total;
    total = {1'b0, old_sum} + {1'b0, power};
    saturating_sum = total[32] ? 32'hFFFF_FFFF : total[31:0];
  endfunction

  // Cell (d, k) sits in bank k mod 2 at word 8*d + (k mod 16)/2, half k/16.
  // An accumulation reads a bank at one edge and writes it three edges later.
  logic       issue_bank;
  logic [8:0] issue_word;

  assign issue_bank = accumulate_doppler_bin[0];
  assign issue_word = {accumulate_delay_bin, accumulate_doppler_bin[3:1]};

  // pipe the accumulation
  logic [2:0] stage_valid;
  logic       stage_bank [3];
  logic [8:0] stage_word [3];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
      for (int stage = 0; stage < 3; stage++) begin
        stage_bank[stage] <= 1'b0;
        stage_word[stage] <= '0;
      end
    end else begin
      stage_valid <= {stage_valid[1:0], accumulate_valid};
      stage_bank[0] <= issue_bank;
      stage_word[0] <= issue_word;
      for (int stage = 1; stage < 3; stage++) begin
        stage_bank[stage] <= stage_bank[stage - 1];
        stage_word[stage] <= stage_word[stage - 1];
      end
    end
  end

  // clear after reset and on command, never during a pass
  logic       clear_pending;
  logic       clear_running;
  logic [8:0] clear_word;
  logic       clear_start;

  assign clear_start = clear_pending && !pass_running && !accumulate_busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_pending <= 1'b1;
      clear_running <= 1'b0;
      clear_word <= '0;
      clear_done <= 1'b0;
    end else begin
      clear_done <= 1'b0;
      if (clear_start) begin
        clear_pending <= 1'b0;
        clear_running <= 1'b1;
        clear_word <= '0;
      end else if (clear_running) begin
        clear_word <= clear_word + 9'd1;
        if (clear_word == 9'd511) begin
          clear_running <= 1'b0;
          clear_done <= 1'b1;
        end
      end
      if (clear_command && !clear_start) begin
        clear_pending <= 1'b1;
      end
    end
  end

  assign clear_busy = clear_pending || clear_running;

  // give a host read a free cycle of its bank, or 0 at once during a clear
  logic       read_bank;
  logic       read_in_flight;
  logic       bank_taken [2];
  logic       host_issue;
  logic       host_zero;

  assign read_bank = read_cell[0];

  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      bank_taken[bank] = (accumulate_valid && issue_bank == 1'(bank))
                      || (stage_valid[2] && stage_bank[2] == 1'(bank))
                      || clear_running;
    end
  end

  assign host_zero = read_request && !read_in_flight && !read_done && clear_busy;
  assign host_issue = read_request && !read_in_flight && !read_done && !clear_busy
                      && !bank_taken[read_bank];

  // register every bank input
  logic        bank_enable [2];
  logic        bank_write [2];
  logic [8:0]  bank_address [2];
  logic [63:0] bank_write_data;
  logic [63:0] bank_read_data [2];
  logic        read_pending [2];
  logic [63:0] read_register [2];
  logic [31:0] sum_low;
  logic [31:0] sum_high;
  logic [63:0] old_word;

  // Select the old sum with one register per bank. A shared bank index ahead
  // of the 64-bit multiplexer took about 3 ns of fanout buffering in placement.
  logic       sum_from_bank [2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_from_bank[0] <= 1'b0;
      sum_from_bank[1] <= 1'b0;
    end else begin
      sum_from_bank[0] <= !stage_bank[1];
      sum_from_bank[1] <= stage_bank[1];
    end
  end

  assign old_word = (read_register[0] & {64{sum_from_bank[0]}}) | (read_register[1] & {64{sum_from_bank[1]}});
  assign sum_low = saturating_sum(old_word[31:0], accumulate_power_low);
  assign sum_high = saturating_sum(old_word[63:32], accumulate_power_high);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int bank = 0; bank < 2; bank++) begin
        bank_enable[bank] <= 1'b0;
        bank_write[bank] <= 1'b0;
        bank_address[bank] <= '0;
      end
      bank_write_data <= '0;
    end else begin
      for (int bank = 0; bank < 2; bank++) begin
        if (accumulate_valid && issue_bank == 1'(bank)) begin
          bank_enable[bank] <= 1'b1;
          bank_write[bank] <= 1'b0;
          bank_address[bank] <= issue_word;
        end else if (stage_valid[2] && stage_bank[2] == 1'(bank)) begin
          bank_enable[bank] <= 1'b1;
          bank_write[bank] <= 1'b1;
          bank_address[bank] <= stage_word[2];
        end else if (clear_running) begin
          bank_enable[bank] <= 1'b1;
          bank_write[bank] <= 1'b1;
          bank_address[bank] <= clear_word;
        end else if (host_issue && read_bank == 1'(bank)) begin
          bank_enable[bank] <= 1'b1;
          bank_write[bank] <= 1'b0;
          bank_address[bank] <= {read_cell[10:5], read_cell[3:1]};
        end else begin
          bank_enable[bank] <= 1'b0;
          bank_write[bank] <= 1'b0;
        end
      end
      if (stage_valid[2]) begin
        bank_write_data <= {sum_high, sum_low};
      end else if (clear_running) begin
        bank_write_data <= '0;
      end
    end
  end

  pe_sram_1p_512x64 u_map_bank0 (
    .clk        (clk),
    .enable     (bank_enable[0]),
    .write      (bank_write[0]),
    .address    (bank_address[0]),
    .write_data (bank_write_data),
    .write_mask (64'hFFFF_FFFF_FFFF_FFFF),
    .read_data  (bank_read_data[0])
  );

  pe_sram_1p_512x64 u_map_bank1 (
    .clk        (clk),
    .enable     (bank_enable[1]),
    .write      (bank_write[1]),
    .address    (bank_address[1]),
    .write_data (bank_write_data),
    .write_mask (64'hFFFF_FFFF_FFFF_FFFF),
    .read_data  (bank_read_data[1])
  );

  // register read data at the banks
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int bank = 0; bank < 2; bank++) begin
        read_pending[bank] <= 1'b0;
        read_register[bank] <= '0;
      end
    end else begin
      for (int bank = 0; bank < 2; bank++) begin
        read_pending[bank] <= bank_enable[bank] && !bank_write[bank];
        if (read_pending[bank]) begin
          read_register[bank] <= bank_read_data[bank];
        end
      end
    end
  end

  // Answer the host three edges after its read, from a register of its own,
  // because the host interface sits across the die from the map banks.
  logic [2:0] host_stage;
  logic       host_bank;
  logic       host_half;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_stage <= '0;
      host_bank <= 1'b0;
      host_half <= 1'b0;
      read_in_flight <= 1'b0;
      read_done <= 1'b0;
      read_data <= '0;
    end else begin
      host_stage <= {host_stage[1:0], host_issue};
      if (host_issue) begin
        host_bank <= read_bank;
        host_half <= read_cell[4];
      end
      read_in_flight <= (read_in_flight || host_issue) && !host_stage[2];
      read_done <= host_stage[2] || host_zero;
      if (host_zero) begin
        read_data <= '0;
      end else if (host_stage[2]) begin
        read_data <= host_half ? read_register[host_bank][63:32] : read_register[host_bank][31:0];
      end
    end
  end

  assign accumulate_busy = |stage_valid || bank_write[0] || bank_write[1];
  assign active = accumulate_busy || clear_busy || read_in_flight || read_done
                  || bank_enable[0] || bank_enable[1] || read_pending[0] || read_pending[1];

  // check for one access per bank and cycle
  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 2; bank++) begin
      assert (3'(accumulate_valid && issue_bank == 1'(bank))
              + 3'(stage_valid[2] && stage_bank[2] == 1'(bank))
              + 3'(clear_running)
              + 3'(host_issue && read_bank == 1'(bank)) <= 3'd1 !== 1'b0)
        else $error("map bank %0d given two accesses in one cycle", bank);
    end
  end

endmodule
