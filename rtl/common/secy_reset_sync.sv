// ----------------------------------------------------------------------------
// secy_reset_sync.sv : reset synchronizer with test bypass
// ----------------------------------------------------------------------------

module secy_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_sync_n,
  output logic rst_stage_n
);

  logic stage1;
  logic stage2;

  // Reset enters as data, so assertion and release are both synchronous
  always_ff @(posedge clk) begin
    stage1 <= rst_n;
    stage2 <= stage1;
  end

  assign rst_sync_n = test_mode ? rst_n : stage2;

  // The last stage without the bypass, for gating that drives an output
  assign rst_stage_n = stage2;

endmodule
