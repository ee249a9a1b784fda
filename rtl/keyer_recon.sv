module keyer_recon (
  input  logic [17:10]     stage_clk,
  input  logic             alpha_min_load,
  input  logic [11:0]      alpha_min,
  input  logic [29:0]      video,
  input  logic [29:0]      plate,
  input  logic [11:0]      alpha,
  output logic [2:0][35:0] foreground
);

  logic [11:0] alpha_min_q;
  logic [29:0] video11_q;
  logic [29:0] video12_q;
  logic [29:0] plate11_q;
  logic        blank11_q;
  logic        blank12_q;
  logic [3:0]  shift12_q;
  logic [3:0]  shift13_q;
  logic [3:0]  shift14_q;
  logic [3:0]  right15_q;
  logic [3:0]  right16_q;

  // settings copy, loaded as start-of-frame passes
  always_ff @(posedge stage_clk[10]) begin
    if (alpha_min_load) begin
      alpha_min_q <= alpha_min;
    end
  end

  // reciprocal of alpha, stages 11 to 14, one copy for each channel
  logic [3:0]       alpha_shift;
  logic [2:0][12:0] alpha_reciprocal;

  keyer_recip #(
    .W         (12),
    .NORMALIZE (1'b1),
    .COPIES    (3)
  ) u_recip (
    .stage_clk  (stage_clk[14:11]),
    .value      (alpha),
    .shift_code (4'd0),
    .seed_code  (5'd0),
    .shift      (alpha_shift),
    .reciprocal (alpha_reciprocal)
  );

  // 1 - alpha
  logic blank;

  assign blank = (alpha == 12'd0) || (alpha < alpha_min_q);

  always_ff @(posedge stage_clk[11]) begin
    video11_q <= video;
    plate11_q <= plate;
    blank11_q <= blank;
  end

  always_ff @(posedge stage_clk[12]) begin
    video12_q <= video11_q;
    blank12_q <= blank11_q;
    shift12_q <= alpha_shift;
  end

  always_ff @(posedge stage_clk[13]) begin
    shift13_q <= shift12_q;
  end

  always_ff @(posedge stage_clk[14]) begin
    shift14_q <= shift13_q;
  end

  always_ff @(posedge stage_clk[15]) begin
    right15_q <= 4'd11 - shift14_q;
  end

  always_ff @(posedge stage_clk[16]) begin
    right16_q <= right15_q;
  end

  // channel c is bits 10 c of a pixel and 12 c of the foreground
  for (genvar c = 0; c < 3; c++) begin : g_channel

    logic [12:0] complement11_q;
    logic [21:0] plate_product12_q;
    logic [21:0] difference13_q;
    logic [21:0] difference14_q;
    logic [23:0] high15_q;
    logic [12:0] low15_q;
    logic [23:0] scaled16_q;

    // 1 - alpha, a copy for each channel's multiplier, kept apart from the merge of equal flops
    (* keep *)
    always_ff @(posedge stage_clk[11]) begin
      complement11_q <= 13'd4096 - {1'b0, alpha};
    end

    // (1 - alpha) P
    logic [21:0] plate_product;

    assign plate_product = complement11_q * plate11_q[10*c +: 10];

    always_ff @(posedge stage_clk[12]) begin
      plate_product12_q <= plate_product;
    end

    // C - (1 - alpha) P, kept only where positive
    logic [22:0] video_scaled;
    logic [22:0] difference;
    logic        keep;

    assign video_scaled = {1'b0, video12_q[10*c +: 10], 12'd0};
    assign difference = video_scaled - {1'b0, plate_product12_q};
    assign keep = !blank12_q && (video_scaled > {1'b0, plate_product12_q});

    always_ff @(posedge stage_clk[13]) begin
      difference13_q <= keep ? difference[21:0] : 22'd0;
    end

    always_ff @(posedge stage_clk[14]) begin
      difference14_q <= difference13_q;
    end

    // D Y1a in two halves of D
    logic [23:0] high_product;
    logic [23:0] low_product;

    assign high_product = difference14_q[21:11] * alpha_reciprocal[c];
    assign low_product = difference14_q[10:0] * alpha_reciprocal[c];

    always_ff @(posedge stage_clk[15]) begin
      high15_q <= high_product;
      low15_q <= low_product[23:11];
    end

    // bits 11 and up of D Y1a, so the low half enters without its 11 low bits
    always_ff @(posedge stage_clk[16]) begin
      scaled16_q <= high15_q + {11'd0, low15_q};
    end

    // shift and clamp
    logic [23:0] quotient;
    logic [11:0] level;

    assign quotient = scaled16_q >> right16_q;
    assign level = (quotient[23:12] != 12'd0) ? 12'd4095 : quotient[11:0];

    // a copy for each flare row, kept apart from the merge of equal flops
    for (genvar i = 0; i < 3; i++) begin : g_row

      logic [11:0] foreground17_q;

      (* keep *)
      always_ff @(posedge stage_clk[17]) begin
        foreground17_q <= level;
      end

      assign foreground[i][12*c +: 12] = foreground17_q;

    end

  end

endmodule
