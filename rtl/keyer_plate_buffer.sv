module keyer_plate_buffer
  import keyer_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      rst_early,
  input  logic                      test_en,
  input  logic                      hold,

  input  logic                      in_valid,
  input  logic                      plate_valid,
  output logic                      in_ready,
  output logic                      plate_ready,

  input  logic                      flush,
  input  logic                      fell_behind,
  input  logic                      video_process,
  input  logic                      video_restart,
  input  logic                      video_last,
  input  logic [11:0]               video_index,
  input  logic                      video_resync,
  input  logic                      video_last_ahead,
  input  logic                      plate_taken,
  input  logic                      plate_process,
  input  logic                      plate_refused,
  input  logic                      plate_line_start,
  input  logic                      plate_frame_start,
  input  logic                      plate_last,
  input  logic                      plate_restart,
  input  logic [11:0]               plate_position,
  input  logic [11:0]               plate_index,
  input  logic [12:0]               plate_width,
  input  logic [30*LANES-1:0]       plate_pixels,
  input  logic                      plate_resync,
  input  logic                      plate_last_ahead,

  output logic                      video_frame_flag,
  output logic                      frame_line_ready,
  output logic [LANES-1:0][38:0]    plate_word
);

  // plate level shift and seed for the read side's refine
  // the seed of every leading-one position is looked up in parallel with the
  // leading-zero count, which keeps the precompute within one cycle
  function automatic logic [38:0] plate_entry(input logic [29:0] pixel);
    logic        [9:0]  red;
    logic        [9:0]  green;
    logic        [9:0]  blue;
    logic signed [10:0] level;
    logic        [9:0]  magnitude;
    logic        [9:0]  leading;
    logic        [9:0]  normalized;
    logic        [3:0]  shift;
    logic        [4:0]  seed;

    red = pixel[29:20];
    green = pixel[19:10];
    blue = pixel[9:0];
    level = (red > green) ? $signed({1'b0, blue}) - $signed({1'b0, red})
                          : $signed({1'b0, blue}) - $signed({1'b0, green});
    magnitude = level[9:0];

    for (int top = 0; top < 10; top++) begin
      leading[top] = !level[10] && magnitude[top] && ((magnitude >> (top + 1)) == 10'd0);
    end

    shift = 4'd0;
    seed = 5'd0;
    for (int top = 0; top < 10; top++) begin
      normalized = magnitude << (9 - top);
      shift = shift | ({4{leading[top]}} & 4'(9 - top));
      seed = seed | ({5{leading[top]}} & recip_seed(normalized[8:4]));
    end

    if (leading == 10'd0) begin
      plate_entry = {4'd15, 5'd0, pixel};
    end else begin
      plate_entry = {shift, seed, pixel};
    end
  endfunction

  // buffer state
  logic [1:0] complete_q;
  logic [1:0] frame_q;
  logic       plate_buffer_q;
  logic       video_buffer_q;
  logic [1:0] complete_next;
  logic [1:0] frame_next;
  logic       plate_buffer_next;
  logic       video_buffer_next;
  logic       plate_target;

  assign plate_target = plate_restart ? 1'b0 : plate_buffer_q;

  always_comb begin
    complete_next = complete_q;
    frame_next = frame_q;
    plate_buffer_next = plate_buffer_q;
    video_buffer_next = video_buffer_q;

    if (video_last) begin
      complete_next[video_buffer_q] = 1'b0;
      video_buffer_next = !video_buffer_q;
    end

    if (plate_last) begin
      complete_next[plate_buffer_q] = 1'b1;
      plate_buffer_next = !plate_buffer_q;
    end

    // the plate falling behind needs no clear here: it is still filling buffer 0
    if (flush) begin
      complete_next = 2'b00;
      plate_buffer_next = 1'b0;
      video_buffer_next = 1'b0;
    end

    if (plate_line_start) begin
      frame_next[plate_target] = plate_frame_start;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      complete_q <= 2'b00;
      frame_q <= 2'b00;
      plate_buffer_q <= 1'b0;
      video_buffer_q <= 1'b0;
    end else begin
      complete_q <= complete_next;
      frame_q <= frame_next;
      plate_buffer_q <= plate_buffer_next;
      video_buffer_q <= video_buffer_next;
    end
  end

  assign video_frame_flag = frame_q[video_buffer_q];
  assign frame_line_ready = complete_q[0] && frame_q[0];

  // video hold in resynchronization
  // after a refused plate start of frame, or a video start of frame that found the
  // plate behind, the video waits until the plate has taken a line's worth of
  // transfers from that start of frame, so that the plate gets a line ahead
  logic [11:0] plate_last_index_q;
  logic        count_hold_q;
  logic [11:0] hold_count_q;
  logic        count_hold_next;
  logic [11:0] hold_count_next;

  always_ff @(posedge clk) begin
    plate_last_index_q <= 12'(plate_width - 13'd1);
  end

  always_comb begin
    count_hold_next = count_hold_q;
    hold_count_next = hold_count_q;
    if (flush || video_restart) begin
      count_hold_next = 1'b0;
    end else if (plate_refused) begin
      count_hold_next = 1'b1;
      hold_count_next = 12'd1;
    end else if (fell_behind) begin
      count_hold_next = !(plate_taken && plate_position == plate_last_index_q);
      hold_count_next = plate_position + 12'(plate_taken);
    end else if (count_hold_q && plate_taken) begin
      count_hold_next = (hold_count_q != plate_last_index_q);
      hold_count_next = hold_count_q + 12'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      count_hold_q <= 1'b0;
      hold_count_q <= 12'd0;
    end else begin
      count_hold_q <= count_hold_next;
      hold_count_q <= hold_count_next;
    end
  end

  // readys
  // in_valid and plate_valid enter one AND deep, so that a transfer taken at the
  // coming edge already counts and a line handover costs no cycle
  logic video_next_complete;
  logic video_own_complete;
  logic plate_fills_next;
  logic plate_fills_own;
  logic plate_next_free;
  logic plate_own_free;
  logic video_frees_next;
  logic video_frees_own;
  logic in_ready_next;
  logic plate_ready_next;
  logic in_ready_q;
  logic plate_ready_q;

  assign video_next_complete = complete_next[!video_buffer_next];
  assign video_own_complete = complete_next[video_buffer_next];
  assign plate_fills_next = plate_last_ahead && (plate_buffer_next != video_buffer_next);
  assign plate_fills_own = plate_last_ahead && (plate_buffer_next == video_buffer_next);

  assign plate_next_free = !complete_next[!plate_buffer_next];
  assign plate_own_free = !complete_next[plate_buffer_next];
  assign video_frees_next = video_last_ahead && (video_buffer_next != plate_buffer_next);
  assign video_frees_own = video_last_ahead && (video_buffer_next == plate_buffer_next);

  // a resynchronizing video is also held while the plate's line in buffer 0 is
  // not complete, so that it cannot reach its start of frame before the plate line
  always_comb begin
    if (in_valid && video_last_ahead) begin
      in_ready_next = video_next_complete || (plate_valid && plate_fills_next);
    end else begin
      in_ready_next = video_own_complete || (plate_valid && plate_fills_own);
    end
    if (video_resync) begin
      in_ready_next = !count_hold_next && (plate_resync || in_ready_next);
    end
    in_ready_next = !hold && in_ready_next;

    if (plate_valid && plate_last_ahead) begin
      plate_ready_next = plate_next_free || (in_valid && video_frees_next);
    end else begin
      plate_ready_next = plate_own_free || (in_valid && video_frees_own);
    end
    plate_ready_next = !hold && (plate_resync || plate_ready_next);
  end

  always_ff @(posedge clk) begin
    if (rst_early) begin
      in_ready_q <= 1'b0;
      plate_ready_q <= 1'b0;
    end else begin
      in_ready_q <= in_ready_next;
      plate_ready_q <= plate_ready_next;
    end
  end

  assign in_ready = in_ready_q;
  assign plate_ready = plate_ready_q;

  // macro requests of stage 0, applied at the stage 2 edge
  // a buffer is written only while not complete and read only while complete,
  // so no macro is read and written in one cycle
  logic [10:0]     plate_address;
  logic [10:0]     video_address;
  logic [3:0]      write_here;
  logic [3:0]      read_here;

  if (LANES == 2) begin : g_pair_address
    assign plate_address = plate_index[10:0];
    assign video_address = video_index[10:0];
  end else begin : g_pixel_address
    assign plate_address = plate_index[11:1];
    assign video_address = video_index[11:1];
  end

  // macro m holds line m / 2, the even pixels for an even m
  always_comb begin
    for (int m = 0; m < 4; m++) begin
      write_here[m] = plate_process && (plate_target == 1'(m / 2)) && (LANES == 2 || plate_index[0] == 1'(m % 2));
      read_here[m] = video_process && (video_buffer_q == 1'(m / 2)) && (LANES == 2 || video_index[0] == 1'(m % 2));
    end
  end

  // stage 1: macro pins
  logic [3:0]  macro_enable_q;
  logic [3:0]  macro_write_q;
  logic [10:0] macro_address_q [4];

  always_ff @(posedge clk) begin
    if (rst) begin
      macro_enable_q <= 4'd0;
      macro_write_q <= 4'd0;
    end else begin
      macro_enable_q <= write_here | read_here;
      macro_write_q <= write_here;
    end
  end

  always_ff @(posedge clk) begin
    for (int m = 0; m < 4; m++) begin
      macro_address_q[m] <= write_here[m] ? plate_address : video_address;
    end
  end

  // stage 1: write words
  logic                   write_clk;
  logic [LANES-1:0][38:0] write_word_q;

  keyer_clock_gate u_write_gate (
    .clk       (clk),
    .enable    (plate_process),
    .test_en   (test_en),
    .gated_clk (write_clk)
  );

  always_ff @(posedge write_clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      write_word_q[lane] <= plate_entry(plate_pixels[30*lane +: 30]);
    end
  end

  // stages 1 and 2: read select
  logic stage1_read_q;
  logic stage1_line_q;
  logic stage1_parity_q;
  logic stage2_read_q;
  logic stage2_line_q;
  logic stage2_parity_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage1_read_q <= 1'b0;
      stage2_read_q <= 1'b0;
    end else begin
      stage1_read_q <= video_process;
      stage2_read_q <= stage1_read_q;
    end
  end

  always_ff @(posedge clk) begin
    stage1_line_q <= video_buffer_q;
    stage1_parity_q <= video_index[0];
    stage2_line_q <= stage1_line_q;
    stage2_parity_q <= stage1_parity_q;
  end

  // line buffer macros
  logic [38:0]      read_data [4];
  logic [1:0][38:0] parity_word;

  if (LANES == 2) begin : g_pair_words
    assign parity_word[0] = write_word_q[0];
    assign parity_word[1] = write_word_q[LANES-1];
  end else begin : g_pixel_words
    assign parity_word[0] = write_word_q[0];
    assign parity_word[1] = write_word_q[0];
  end

  keyer_sram_plate u_line0_even (
    .clk        (clk),
    .enable     (macro_enable_q[0]),
    .write      (macro_write_q[0]),
    .address    (macro_address_q[0]),
    .write_data (parity_word[0]),
    .read_data  (read_data[0])
  );

  keyer_sram_plate u_line0_odd (
    .clk        (clk),
    .enable     (macro_enable_q[1]),
    .write      (macro_write_q[1]),
    .address    (macro_address_q[1]),
    .write_data (parity_word[1]),
    .read_data  (read_data[1])
  );

  keyer_sram_plate u_line1_even (
    .clk        (clk),
    .enable     (macro_enable_q[2]),
    .write      (macro_write_q[2]),
    .address    (macro_address_q[2]),
    .write_data (parity_word[0]),
    .read_data  (read_data[2])
  );

  keyer_sram_plate u_line1_odd (
    .clk        (clk),
    .enable     (macro_enable_q[3]),
    .write      (macro_write_q[3]),
    .address    (macro_address_q[3]),
    .write_data (parity_word[1]),
    .read_data  (read_data[3])
  );

  // stage 3: plate word of each lane
  logic                   word_clk;
  logic [LANES-1:0][38:0] plate_word_q;

  keyer_clock_gate u_word_gate (
    .clk       (clk),
    .enable    (stage2_read_q),
    .test_en   (test_en),
    .gated_clk (word_clk)
  );

  if (LANES == 2) begin : g_pair_select
    always_ff @(posedge word_clk) begin
      plate_word_q[0] <= stage2_line_q ? read_data[2] : read_data[0];
      plate_word_q[LANES-1] <= stage2_line_q ? read_data[3] : read_data[1];
    end
  end else begin : g_pixel_select
    always_ff @(posedge word_clk) begin
      plate_word_q[0] <= read_data[{stage2_line_q, stage2_parity_q}];
    end
  end

  assign plate_word = plate_word_q;

endmodule
