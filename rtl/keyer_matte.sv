module keyer_matte (
  input  logic [10:7] stage_clk,
  input  logic        clip_load,
  input  logic        gain_load,
  input  logic [11:0] clip,
  input  logic [15:0] gain,
  input  logic [29:0] video,
  input  logic [29:0] plate,
  input  logic [22:0] product,
  input  logic [3:0]  right_shift,
  input  logic        none,
  output logic [29:0] video_out,
  output logic [29:0] plate_out,
  output logic [11:0] alpha
);

  logic [12:0] headroom_q;
  logic [15:0] gain_q;
  logic [29:0] video8_q;
  logic [29:0] video9_q;
  logic [29:0] video10_q;
  logic [29:0] plate8_q;
  logic [29:0] plate9_q;
  logic [29:0] plate10_q;
  logic [12:0] excess8_q;
  logic [20:0] high9_q;
  logic [12:0] low9_q;
  logic [11:0] alpha10_q;

  // settings copies, loaded as start-of-frame passes
  always_ff @(posedge stage_clk[7]) begin
    if (clip_load) begin
      headroom_q <= 13'd4096 - {1'b0, clip};
    end
  end

  always_ff @(posedge stage_clk[8]) begin
    if (gain_load) begin
      gain_q <= gain;
    end
  end

  // A - clip = 4096 - clip - R, kept only where positive
  logic [22:0] ratio;
  logic [13:0] difference;
  logic [12:0] excess;

  assign ratio = product >> right_shift;
  assign difference = {1'b0, headroom_q} - {2'b0, ratio[11:0]};

  always_comb begin
    if (none) begin
      excess = headroom_q;
    end else if ((ratio[22:12] != 11'd0) || difference[13] || (difference == 14'd0)) begin
      excess = 13'd0;
    end else begin
      excess = difference[12:0];
    end
  end

  always_ff @(posedge stage_clk[8]) begin
    video8_q <= video;
    plate8_q <= plate;
    excess8_q <= excess;
  end

  // gain in two bytes, the low product kept from bit 8 up
  logic [20:0] high_product;
  logic [20:0] low_product;

  assign high_product = excess8_q * gain_q[15:8];
  assign low_product = excess8_q * gain_q[7:0];

  always_ff @(posedge stage_clk[9]) begin
    video9_q <= video8_q;
    plate9_q <= plate8_q;
    high9_q <= high_product;
    low9_q <= low_product[20:8];
  end

  // (A - clip) gain / 2^8, then clamp
  logic [20:0] scaled;
  logic [11:0] level;

  assign scaled = high9_q + {8'd0, low9_q};
  assign level = (scaled[20:16] != 5'd0) ? 12'd4095 : scaled[15:4];

  always_ff @(posedge stage_clk[10]) begin
    video10_q <= video9_q;
    plate10_q <= plate9_q;
    alpha10_q <= level;
  end

  assign video_out = video10_q;
  assign plate_out = plate10_q;
  assign alpha = alpha10_q;

endmodule
