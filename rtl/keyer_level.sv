module keyer_level (
  input  logic [7:1]  stage_clk,
  input  logic [29:0] video,
  input  logic [38:0] plate_word,
  output logic [29:0] video_out,
  output logic [29:0] plate_out,
  output logic [22:0] product,
  output logic [3:0]  right_shift,
  output logic        none
);

  logic [10:0] video_key;
  logic [10:0] plate_key;

  logic [29:0] video1_q;
  logic [29:0] video2_q;
  logic [29:0] video3_q;
  logic [29:0] video4_q;
  logic [29:0] video5_q;
  logic [29:0] video6_q;
  logic [29:0] video7_q;
  logic [10:0] key2_q;
  logic [10:0] key3_q;
  logic [10:0] key4_q;
  logic [10:0] key5_q;
  logic [10:0] key6_q;
  logic [29:0] plate4_q;
  logic [29:0] plate5_q;
  logic [29:0] plate6_q;
  logic [29:0] plate7_q;
  logic [3:0]  shift5_q;
  logic [3:0]  shift6_q;
  logic [22:0] product7_q;
  logic [3:0]  right7_q;
  logic        none7_q;

  // key signal b - max(r, g)
  function automatic logic [10:0] key_signal(input logic [29:0] pixel);
    logic [10:0] red_difference;
    logic [10:0] green_difference;
    red_difference = {1'b0, pixel[9:0]} - {1'b0, pixel[29:20]};
    green_difference = {1'b0, pixel[9:0]} - {1'b0, pixel[19:10]};
    if (pixel[29:20] >= pixel[19:10]) begin
      key_signal = red_difference;
    end else begin
      key_signal = green_difference;
    end
  endfunction

  // stage 1 only registers the pixel, which arrives from the input band across the plate macros
  assign video_key = key_signal(video1_q);

  always_ff @(posedge stage_clk[1]) begin
    video1_q <= video;
  end

  always_ff @(posedge stage_clk[2]) begin
    video2_q <= video1_q;
    key2_q <= video_key;
  end

  always_ff @(posedge stage_clk[3]) begin
    video3_q <= video2_q;
    key3_q <= key2_q;
  end

  // plate key and its reciprocal, stages 4 to 6
  logic [3:0]  plate_shift;
  logic [12:0] plate_reciprocal;

  assign plate_key = key_signal(plate_word[29:0]);

  keyer_recip #(
    .W         (10),
    .NORMALIZE (1'b0)
  ) u_recip (
    .stage_clk  (stage_clk[6:4]),
    .value      (plate_key[9:0]),
    .shift_code (plate_word[38:35]),
    .seed_code  (plate_word[34:30]),
    .shift      (plate_shift),
    .reciprocal (plate_reciprocal)
  );

  always_ff @(posedge stage_clk[4]) begin
    video4_q <= video3_q;
    key4_q <= key3_q;
    plate4_q <= plate_word[29:0];
  end

  always_ff @(posedge stage_clk[5]) begin
    video5_q <= video4_q;
    key5_q <= key4_q;
    plate5_q <= plate4_q;
    shift5_q <= plate_shift;
  end

  always_ff @(posedge stage_clk[6]) begin
    video6_q <= video5_q;
    key6_q <= key5_q;
    plate6_q <= plate5_q;
    shift6_q <= shift5_q;
  end

  // ratio product, shifted and limited in the matte
  logic        no_ratio;
  logic [22:0] ratio_product;

  // shift code 15 marks a plate without backing
  assign no_ratio = key6_q[10] || (key6_q == 11'd0) || (shift6_q == 4'd15);
  assign ratio_product = key6_q[9:0] * plate_reciprocal;

  always_ff @(posedge stage_clk[7]) begin
    video7_q <= video6_q;
    plate7_q <= plate6_q;
    product7_q <= ratio_product;
    right7_q <= 4'd10 - shift6_q;
    none7_q <= no_ratio;
  end

  assign video_out = video7_q;
  assign plate_out = plate7_q;
  assign product = product7_q;
  assign right_shift = right7_q;
  assign none = none7_q;

endmodule
