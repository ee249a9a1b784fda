module keyer_flare (
  input  logic [20:18]     stage_clk,
  input  logic [2:0][35:0] foreground,
  input  logic [191:0]     coefficients,
  output logic [35:0]      corrected
);

  // output channel i and input channel j count from red, at bits 12 (2 - i) of a pixel,
  // and row i reads its own copy of the foreground
  for (genvar i = 0; i < 3; i++) begin : g_row

    logic [15:0] offset18_q;
    logic [24:0] upper19_q;
    logic [17:0] lower19_q;
    logic [11:0] corrected20_q;

    // products with the upper and lower six bits of each channel
    for (genvar j = 0; j < 3; j++) begin : g_column

      logic signed [15:0] coefficient;
      logic signed [6:0]  upper_channel;
      logic signed [6:0]  lower_channel;
      logic signed [21:0] upper_product;
      logic signed [21:0] lower_product;
      logic [21:0]        upper18_q;
      logic [21:0]        lower18_q;

      assign coefficient = coefficients[16*(3*i+j) +: 16];
      assign upper_channel = {1'b0, foreground[i][12*(2-j)+6 +: 6]};
      assign lower_channel = {1'b0, foreground[i][12*(2-j) +: 6]};
      assign upper_product = coefficient * upper_channel;
      assign lower_product = coefficient * lower_channel;

      always_ff @(posedge stage_clk[18]) begin
        upper18_q <= upper_product;
        lower18_q <= lower_product;
      end

    end

    always_ff @(posedge stage_clk[18]) begin
      offset18_q <= coefficients[16*(9+i) +: 16];
    end

    // m F + 8192 + 2^14 o as 64 upper + lower, with the offset in the upper sum and
    // the lower sum kept from bit 6 up
    logic signed [24:0] upper_sum;
    logic signed [23:0] lower_sum;

    assign upper_sum = 25'(signed'(g_column[0].upper18_q))
                     + 25'(signed'(g_column[1].upper18_q))
                     + 25'(signed'(g_column[2].upper18_q))
                     + (25'(signed'(offset18_q)) <<< 8);
    assign lower_sum = 24'(signed'(g_column[0].lower18_q))
                     + 24'(signed'(g_column[1].lower18_q))
                     + 24'(signed'(g_column[2].lower18_q))
                     + 24'sd8192;

    always_ff @(posedge stage_clk[19]) begin
      upper19_q <= upper_sum;
      lower19_q <= lower_sum[23:6];
    end

    // shift right by 14 and clamp
    logic signed [25:0] total;
    logic [11:0]        clamped;

    assign total = 26'(signed'(upper19_q)) + 26'(signed'(lower19_q));

    always_comb begin
      if (total[25]) begin
        clamped = 12'd0;
      end else if (total[24:20] != 5'd0) begin
        clamped = 12'd4095;
      end else begin
        clamped = total[19:8];
      end
    end

    always_ff @(posedge stage_clk[20]) begin
      corrected20_q <= clamped;
    end

    assign corrected[12*(2-i) +: 12] = corrected20_q;

  end

endmodule
