module keyer_lane (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_en,
  input  logic         in_valid,
  input  logic         in_sof,
  input  logic [29:0]  in_pixel,
  input  logic [38:0]  plate_word,
  input  logic [15:0]  gain,
  input  logic [11:0]  clip,
  input  logic [11:0]  alpha_min,
  input  logic [191:0] coefficients,
  output logic [47:0]  out_pixel
);

  logic [20:1] valid_q;
  logic [9:1]  sof_q;

  // stage valid and start-of-frame
  always_ff @(posedge clk) begin
    if (rst) begin
      valid_q <= '0;
      sof_q <= '0;
    end else begin
      valid_q <= {valid_q[19:1], in_valid};
      sof_q <= {sof_q[8:1], in_sof};
    end
  end

  // one clock gate per stage, enabled by the valid of the stage before
  logic [20:0] stage_enable;
  logic [21:1] stage_clk;

  assign stage_enable = {valid_q, in_valid};

  for (genvar k = 1; k <= 21; k++) begin : g_stage
    keyer_clock_gate u_clock_gate (
      .clk       (clk),
      .enable    (stage_enable[k-1]),
      .test_en   (test_en),
      .gated_clk (stage_clk[k])
    );
  end

  // level, stages 1 to 7
  logic [29:0] level_video;
  logic [29:0] level_plate;
  logic [22:0] ratio_product;
  logic [3:0]  ratio_shift;
  logic        no_ratio;

  keyer_level u_level (
    .stage_clk   (stage_clk[7:1]),
    .video       (in_pixel),
    .plate_word  (plate_word),
    .video_out   (level_video),
    .plate_out   (level_plate),
    .product     (ratio_product),
    .right_shift (ratio_shift),
    .none        (no_ratio)
  );

  // matte, stages 8 to 10
  logic [29:0] matte_video;
  logic [29:0] matte_plate;
  logic [11:0] alpha;

  keyer_matte u_matte (
    .stage_clk   (stage_clk[10:7]),
    .clip_load   (sof_q[6]),
    .gain_load   (sof_q[7]),
    .clip        (clip),
    .gain        (gain),
    .video       (level_video),
    .plate       (level_plate),
    .product     (ratio_product),
    .right_shift (ratio_shift),
    .none        (no_ratio),
    .video_out   (matte_video),
    .plate_out   (matte_plate),
    .alpha       (alpha)
  );

  // reconstruction, stages 11 to 17, with a copy of the foreground for each flare row
  logic [2:0][35:0] foreground;

  keyer_recon u_recon (
    .stage_clk      (stage_clk[17:10]),
    .alpha_min_load (sof_q[9]),
    .alpha_min      (alpha_min),
    .video          (matte_video),
    .plate          (matte_plate),
    .alpha          (alpha),
    .foreground     (foreground)
  );

  // flare, stages 18 to 20
  logic [35:0] corrected;

  keyer_flare u_flare (
    .stage_clk    (stage_clk[20:18]),
    .foreground   (foreground),
    .coefficients (coefficients),
    .corrected    (corrected)
  );

  // alpha to the output
  logic [11:0] alpha11_q;
  logic [11:0] alpha12_q;
  logic [11:0] alpha13_q;
  logic [11:0] alpha14_q;
  logic [11:0] alpha15_q;
  logic [11:0] alpha16_q;
  logic [11:0] alpha17_q;
  logic [11:0] alpha18_q;
  logic [11:0] alpha19_q;
  logic [11:0] alpha20_q;
  logic [47:0] out_pixel21_q;

  always_ff @(posedge stage_clk[11]) begin
    alpha11_q <= alpha;
  end

  always_ff @(posedge stage_clk[12]) begin
    alpha12_q <= alpha11_q;
  end

  always_ff @(posedge stage_clk[13]) begin
    alpha13_q <= alpha12_q;
  end

  always_ff @(posedge stage_clk[14]) begin
    alpha14_q <= alpha13_q;
  end

  always_ff @(posedge stage_clk[15]) begin
    alpha15_q <= alpha14_q;
  end

  always_ff @(posedge stage_clk[16]) begin
    alpha16_q <= alpha15_q;
  end

  always_ff @(posedge stage_clk[17]) begin
    alpha17_q <= alpha16_q;
  end

  always_ff @(posedge stage_clk[18]) begin
    alpha18_q <= alpha17_q;
  end

  always_ff @(posedge stage_clk[19]) begin
    alpha19_q <= alpha18_q;
  end

  always_ff @(posedge stage_clk[20]) begin
    alpha20_q <= alpha19_q;
  end

  // output register
  always_ff @(posedge stage_clk[21]) begin
    out_pixel21_q <= {alpha20_q, corrected};
  end

  assign out_pixel = out_pixel21_q;

endmodule
