module keyer_recip
  import keyer_pkg::*;
#(
  parameter int W = 12,
  parameter bit NORMALIZE = 1'b1,
  parameter int COPIES = 1,
  localparam int STAGES = NORMALIZE ? 4 : 3
) (
  input  logic [STAGES-1:0]       stage_clk,
  input  logic [W-1:0]            value,
  input  logic [3:0]              shift_code,
  input  logic [4:0]              seed_code,
  output logic [3:0]              shift,
  output logic [COPIES-1:0][12:0] reciprocal
);

  logic [W-1:0]      mantissa_q;
  logic [4:0]        seed_q;
  logic [3:0]        shift_q;
  logic signed [W:0] error_q;
  logic [4:0]        error_seed_q;

  // normalize and seed
  if (NORMALIZE) begin : g_normalize

    logic [3:0]   leading;
    logic [W-1:0] normal_q;
    logic [4:0]   seed;

    always_comb begin
      leading = 4'(W);
      for (int i = 0; i < W; i++) begin
        if (value[i]) begin
          leading = 4'(W - 1 - i);
        end
      end
    end

    always_ff @(posedge stage_clk[0]) begin
      normal_q <= value << leading;
      shift_q <= leading;
    end

    assign seed = recip_seed(normal_q[W-2:W-6]);

    always_ff @(posedge stage_clk[1]) begin
      mantissa_q <= normal_q;
      seed_q <= seed;
    end

  end else begin : g_given

    logic [W-1:0] mantissa;

    assign mantissa = value << shift_code;

    always_ff @(posedge stage_clk[0]) begin
      mantissa_q <= mantissa;
      seed_q <= seed_code;
      shift_q <= shift_code;
    end

  end

  // error term
  logic [W:0] low_product;

  // E = 2^(W+6) - m Y0 lies within 2^W of 2^(W+5) for every normalized m and its
  // seed, so only the low W + 1 bits of m Y0 are formed and error_q holds E - 2^(W+5) - 1
  assign low_product = mantissa_q * {1'b1, seed_q};

  always_ff @(posedge stage_clk[STAGES-2]) begin
    error_q <= ~low_product;
    error_seed_q <= seed_q;
  end

  // refine, Y0 E = Y0 error_q + Y0 + Y0 2^(W+5)
  logic signed [6:0]    estimate;
  logic signed [W+12:0] refine_sum;

  assign estimate = {2'b01, error_seed_q};
  assign refine_sum = estimate * error_q + (W+13)'(estimate) + ((W+13)'(estimate) <<< (W+5));

  // one copy for each group of multipliers it drives, kept apart from the merge of equal flops
  for (genvar k = 0; k < COPIES; k++) begin : g_copy

    logic [12:0] reciprocal_q;

    (* keep *)
    always_ff @(posedge stage_clk[STAGES-1]) begin
      reciprocal_q <= refine_sum[W+10:W-2];
    end

    assign reciprocal[k] = reciprocal_q;

  end

  assign shift = shift_q;

endmodule
