// Scan shift testbench

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam realtime PERIOD = 40.0;
  localparam realtime SAMPLE_OFFSET = 10.0;
  localparam int EXTRA_BITS = 64;

  // carrier input
  logic        sample_clk = 1'b0;
  logic        sample_rst_n = 1'b1;
  logic        carrier_valid = 1'b0;
  logic        carrier_symbol_start = 1'b0;
  logic [14:0] carrier_index = '0;
  logic        carrier_ref = 1'b0;
  logic [15:0] carrier_i = '0;
  logic [15:0] carrier_q = '0;

  // fabric clock and AHB-Lite
  logic        fabric_clk = 1'b0;
  logic        fabric_rst_n = 1'b1;
  logic        ahb_hsel = 1'b0;
  logic [15:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = '0;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize = '0;
  logic [31:0] ahb_hwdata = '0;
  logic        ahb_hready = 1'b1;
  wire         ahb_hreadyout;
  wire         ahb_hresp;
  wire  [31:0] ahb_hrdata;
  wire         irq;

  // echo stream
  wire         echo_valid;
  logic        echo_ready = 1'b0;
  wire         echo_last;
  wire  [63:0] echo_data;

  // scan
  logic        scan_en = 1'b1;
  logic        scan_mode = 1'b1;
  logic [7:0]  scan_in = '0;
  wire  [7:0]  scan_out;

  palette_ep dut (.*);

  // Chains as traced in the netlist
  int length [CHAINS];
  int inverted [CHAINS];
  int on_fabric [CHAINS];
  int longest;
  int edges;

  // Results by chain
  int compared [CHAINS];
  int errors [CHAINS];
  int first_error [CHAINS];
  logic [31:0] lfsr [CHAINS];
  bit pattern [CHAINS][$];

  // Both clocks at 40 ns from their own ports, sample_clk a quarter period later
  initial begin
    #(SAMPLE_OFFSET);
    forever #(PERIOD / 2) sample_clk = ~sample_clk;
  end
  initial forever #(PERIOD / 2) fabric_clk = ~fabric_clk;

  function automatic bit next_bit(int chain);
    lfsr[chain] = lfsr[chain] ^ (lfsr[chain] << 13);
    lfsr[chain] = lfsr[chain] ^ (lfsr[chain] >> 17);
    lfsr[chain] = lfsr[chain] ^ (lfsr[chain] << 5);
    return lfsr[chain][0];
  endfunction

  // Compare the output of the last rising edge, then present the next bit
  task automatic shift_domain(input int fabric);
    for (int edge_index = 0; edge_index < edges; edge_index++) begin
      if (fabric != 0) begin
        @(negedge fabric_clk);
      end else begin
        @(negedge sample_clk);
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        int position;
        logic expected;
        if (on_fabric[chain] != fabric) begin
          continue;
        end
        position = edge_index - length[chain] + 1;
        if (position >= 0) begin
          expected = pattern[chain][position] ^ (inverted[chain] != 0);
          compared[chain]++;
          if (scan_out[chain] !== expected) begin
            if (errors[chain] == 0) begin
              first_error[chain] = position;
            end
            errors[chain]++;
          end
        end
        scan_in[chain] = pattern[chain][edge_index + 1];
      end
      if (fabric != 0 && edge_index % 256 == 255) begin
        $display("scan shift: %0d of %0d edges", edge_index + 1, edges);
      end
    end
  endtask

  initial begin
    int failed;
    string clock_name;
    string polarity;
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain])
          || !$value$plusargs($sformatf("inverted%0d=%%d", chain), inverted[chain])
          || !$value$plusargs($sformatf("fabric%0d=%%d", chain), on_fabric[chain])) begin
        $fatal(1, "scan shift: chain %0d has no traced length, polarity or clock", chain);
      end
      if (length[chain] < 1) begin
        $fatal(1, "scan shift: chain %0d has length %0d", chain, length[chain]);
      end
      longest = (length[chain] > longest) ? length[chain] : longest;
    end

    // Random bits, enough to fill the longest chain and come out of every one
    edges = 2 * longest + EXTRA_BITS;
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr[chain] = 32'h9e37_79b9 * (chain + 1);
      for (int index = 0; index <= edges; index++) begin
        pattern[chain].push_back(next_bit(chain));
      end
      scan_in[chain] = pattern[chain][0];
      clock_name = on_fabric[chain] ? "fabric_clk" : "sample_clk";
      polarity = inverted[chain] ? ", inverted" : "";
      $display("scan shift: chain %0d, %0d flops on %s%s", chain, length[chain], clock_name, polarity);
    end
    $display("scan shift: %0d rising edges on each clock, scan_mode = 1, scan_en = 1", edges);

    fork
      shift_domain(1);
      shift_domain(0);
    join

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (errors[chain] != 0) begin
        failed++;
        $display("scan shift: FAIL chain %0d, %0d of %0d bits wrong, first at pattern bit %0d", chain,
                 errors[chain], compared[chain], first_error[chain]);
      end else begin
        $display("scan shift: pass chain %0d, %0d bits out of scan_out[%0d] as shifted in", chain,
                 compared[chain], chain);
      end
    end
    $display("scan shift: %0d passed, %0d failed", CHAINS - failed, failed);
    if (failed != 0) begin
      $fatal(1, "scan shift: FAIL");
    end
    $finish;
  end

endmodule
