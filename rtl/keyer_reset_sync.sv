module keyer_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_early,
  output logic rst_core
);

  // no reset on the stages, so assertion is synchronous as well as release
  logic stage1_q;
  logic stage2_q;
  logic stage3_q;
  logic core_q;

  always_ff @(posedge clk) begin
    stage1_q <= rst_n;
    stage2_q <= stage1_q;
    stage3_q <= stage2_q;
  end

  assign rst_early = test_mode ? !rst_n : !stage3_q;

  always_ff @(posedge clk) begin
    core_q <= rst_early;
  end

  assign rst_core = test_mode ? !rst_n : core_q;

endmodule
