// Testbench with the pilot FIFO probe

module palette_ep_tb_fifo;

  palette_ep_tb bench ();

  // The read side of the pilot FIFO must move only at fabric_clk edges, as the outputs do. Its data
  // counts only while it is valid.
  always @(bench.dut.u_front.u_pilot_fifo.read_valid) bench.check_on_edge("pilot FIFO read_valid");

  always @(bench.dut.u_front.u_pilot_fifo.read_data) begin
    if (bench.dut.u_front.u_pilot_fifo.read_valid) bench.check_on_edge("pilot FIFO read_data");
  end

endmodule
