// Reset synchronizer

module pe_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic rst_n_sync
);

  logic stage1;
  logic stage2;

  // Assert and release on the second edge. The pin reaches only this first
  // stage, so the domain's registers see the reset change at clock edges alone.
  always_ff @(posedge clk) begin
    stage1 <= rst_n;
    stage2 <= stage1;
  end

  // bypass in test so that the pin reaches every register directly
  assign rst_n_sync = scan_mode ? rst_n : stage2;

endmodule
