package keyer_tb_pkg;

  localparam int LANES = 2;
  localparam int LATENCY = 22;
  localparam int MAX_WIDTH = 4096 / LANES;

  // register offsets
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CONTROL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_ACTIVE_WIDTH = 12'h010;
  localparam logic [11:0] REG_MATTE_GAIN = 12'h014;
  localparam logic [11:0] REG_MATTE_CLIP = 12'h018;
  localparam logic [11:0] REG_ALPHA_MIN = 12'h01C;
  localparam logic [11:0] REG_COLUMN_BOUND = 12'h020;
  localparam logic [11:0] REG_ROW_BOUND = 12'h040;
  localparam logic [11:0] COEFF_BASE = 12'h800;

  localparam logic [31:0] ID_VALUE = 32'h4B455900 | LANES;

  typedef struct packed {
    logic [12:0] width;
    logic [15:0] gain;
    logic [11:0] clip;
    logic [11:0] alpha_min;
    logic [6:0][10:0] column_bound;
    logic [6:0][11:0] row_bound;
    logic swap;
  } settings_t;

  function automatic settings_t default_settings();
    settings_t s;
    s.width = 1920;
    s.gain = 16'h1000;
    s.clip = 0;
    s.alpha_min = 16;
    for (int i = 0; i < 7; i++) begin
      s.column_bound[i] = 11'(240 * (i + 1));
      s.row_bound[i] = 12'(270 * (i + 1));
    end
    s.swap = 0;
    return s;
  endfunction

  // reciprocal

  function automatic int seed_entry(int i);
    int t;
    t = (8257 + 2 * i) / (130 + 4 * i) - 32;
    if (t > 31) begin
      t = 31;
    end
    return t;
  endfunction

  function automatic int leading_zeros(int v, int w);
    int s;
    s = 0;
    for (int k = w - 1; k >= 0; k--) begin
      if (((v >> k) & 1) != 0) begin
        break;
      end
      s++;
    end
    return s;
  endfunction

  // refine result y1 of 1 / v for a w-bit v > 0, with its normalization shift
  function automatic longint refine(int v, int w, output int s);
    longint m;
    longint i;
    longint y0;
    longint e;
    s = leading_zeros(v, w);
    m = (longint'(v) << s) & ((longint'(1) << w) - 1);
    i = (m >> (w - 6)) & 31;
    y0 = 32 + longint'(seed_entry(int'(i)));
    e = (longint'(1) << (w + 6)) - m * y0;
    return (y0 * e) >>> (w - 2);
  endfunction

  // pixels

  function automatic int channel(logic [29:0] pixel, int c);
    return int'(pixel[29 - 10 * c -: 10]);
  endfunction

  function automatic int key_signal(logic [29:0] pixel);
    int r;
    int g;
    int b;
    r = channel(pixel, 0);
    g = channel(pixel, 1);
    b = channel(pixel, 2);
    return b - ((r > g) ? r : g);
  endfunction

  function automatic longint clamp(longint x, longint low, longint high);
    if (x < low) begin
      return low;
    end
    if (x > high) begin
      return high;
    end
    return x;
  endfunction

  function automatic int backing_ratio(logic [29:0] video, logic [29:0] plate);
    int kc;
    int kp;
    int s;
    longint y1;
    longint ratio;
    kc = key_signal(video);
    kp = key_signal(plate);
    if (kp <= 0 || kc <= 0) begin
      return 0;
    end
    y1 = refine(kp, 10, s);
    ratio = (longint'(kc) * y1) >>> (10 - s);
    return int'(clamp(ratio, 0, 4096));
  endfunction

  function automatic int matte_alpha(logic [29:0] video, logic [29:0] plate, int gain, int clip);
    longint backing;
    backing = 4096 - longint'(backing_ratio(video, plate));
    return int'(clamp(((backing - clip) * gain) >>> 12, 0, 4095));
  endfunction

  function automatic logic [35:0] foreground(logic [29:0] video, logic [29:0] plate, int alpha, int alpha_min);
    logic [35:0] result;
    int sa;
    longint y1a;
    longint q;
    longint d;
    result = '0;
    if (alpha == 0 || alpha < alpha_min) begin
      return result;
    end
    y1a = refine(alpha, 12, sa);
    q = 4096 - longint'(alpha);
    for (int c = 0; c < 3; c++) begin
      d = 4096 * longint'(channel(video, c)) - q * longint'(channel(plate, c));
      if (d > 0) begin
        result[35 - 12 * c -: 12] = 12'(clamp((d * y1a) >>> (22 - sa), 0, 4095));
      end
    end
    return result;
  endfunction

  function automatic longint coefficient(logic [191:0] word, int k);
    return longint'($signed(word[16 * k +: 16]));
  endfunction

  function automatic logic [35:0] flare(logic [35:0] fore, logic [191:0] word);
    logic [35:0] result;
    longint sum;
    longint value;
    for (int i = 0; i < 3; i++) begin
      sum = 8192;
      for (int j = 0; j < 3; j++) begin
        sum += coefficient(word, 3 * i + j) * longint'(fore[35 - 12 * j -: 12]);
      end
      value = (sum >>> 14) + coefficient(word, 9 + i);
      result[35 - 12 * i -: 12] = 12'(clamp(value, 0, 4095));
    end
    return result;
  endfunction

  function automatic logic [47:0] key_pixel(logic [29:0] video, logic [29:0] plate, int gain, int clip,
                                            int alpha_min, logic [191:0] word);
    int alpha;
    alpha = matte_alpha(video, plate, gain, clip);
    return {12'(alpha), flare(foreground(video, plate, alpha, alpha_min), word)};
  endfunction

  // regions

  function automatic int region(settings_t s, int pair, int line);
    int column;
    int row;
    column = 0;
    row = 0;
    for (int i = 0; i < 7; i++) begin
      if (pair >= int'(s.column_bound[i])) begin
        column++;
      end
      if (line >= int'(s.row_bound[i])) begin
        row++;
      end
    end
    return 8 * row + column;
  endfunction

endpackage
