package keyer_pkg;

  // accepting edge to the edge where the output transfer is sampled
  localparam int LATENCY = 22;

  localparam int MIN_ACTIVE_WIDTH = 32;

  typedef struct packed {
    logic             swap;
    logic [6:0][11:0] row_bound;
    logic [6:0][10:0] column_bound;
    logic [11:0]      alpha_min;
    logic [11:0]      clip;
    logic [15:0]      gain;
    logic [12:0]      active_width;
  } settings_t;

  localparam int SETTINGS_BITS = $bits(settings_t);

  // a concatenation in field order, since Icarus reads no named pattern here
  localparam settings_t SETTINGS_DEFAULT = {
    1'b0,
    {12'd1890, 12'd1620, 12'd1350, 12'd1080, 12'd810, 12'd540, 12'd270},
    {11'd1680, 11'd1440, 11'd1200, 11'd960, 11'd720, 11'd480, 11'd240},
    12'd16,
    12'd0,
    16'h1000,
    13'd1920
  };

  // reciprocal seed, 0.5 + seed / 64 approximates 1 / (1 + (index + 0.5) / 32)
  function automatic logic [4:0] recip_seed(input logic [4:0] index);
    case (index)
      5'd0:    recip_seed = 5'd31;
      5'd1:    recip_seed = 5'd29;
      5'd2:    recip_seed = 5'd27;
      5'd3:    recip_seed = 5'd26;
      5'd4:    recip_seed = 5'd24;
      5'd5:    recip_seed = 5'd23;
      5'd6:    recip_seed = 5'd21;
      5'd7:    recip_seed = 5'd20;
      5'd8:    recip_seed = 5'd19;
      5'd9:    recip_seed = 5'd17;
      5'd10:   recip_seed = 5'd16;
      5'd11:   recip_seed = 5'd15;
      5'd12:   recip_seed = 5'd14;
      5'd13:   recip_seed = 5'd13;
      5'd14:   recip_seed = 5'd12;
      5'd15:   recip_seed = 5'd11;
      5'd16:   recip_seed = 5'd10;
      5'd17:   recip_seed = 5'd9;
      5'd18:   recip_seed = 5'd9;
      5'd19:   recip_seed = 5'd8;
      5'd20:   recip_seed = 5'd7;
      5'd21:   recip_seed = 5'd6;
      5'd22:   recip_seed = 5'd6;
      5'd23:   recip_seed = 5'd5;
      5'd24:   recip_seed = 5'd4;
      5'd25:   recip_seed = 5'd4;
      5'd26:   recip_seed = 5'd3;
      5'd27:   recip_seed = 5'd2;
      5'd28:   recip_seed = 5'd2;
      5'd29:   recip_seed = 5'd1;
      5'd30:   recip_seed = 5'd1;
      default: recip_seed = 5'd0;
    endcase
  endfunction

endpackage
