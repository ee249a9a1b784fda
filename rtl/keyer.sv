module keyer
  import keyer_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic                vid_clk,
  input  logic                vid_rst_n,
  input  logic                in_valid,
  output logic                in_ready,
  input  logic                in_sof,
  input  logic                in_sol,
  input  logic [30*LANES-1:0] in_data,
  input  logic                plate_valid,
  output logic                plate_ready,
  input  logic                plate_sof,
  input  logic                plate_sol,
  input  logic [30*LANES-1:0] plate_data,
  output logic                out_valid,
  output logic                out_sof,
  output logic                out_sol,
  output logic [48*LANES-1:0] out_data,
  input  logic                fab_clk,
  input  logic                fab_rst_n,
  input  logic                ahb_hsel,
  input  logic [11:0]         ahb_haddr,
  input  logic [1:0]          ahb_htrans,
  input  logic                ahb_hwrite,
  input  logic [2:0]          ahb_hsize,
  input  logic [31:0]         ahb_hwdata,
  input  logic                ahb_hready,
  output logic [31:0]         ahb_hrdata,
  output logic                ahb_hreadyout,
  output logic                ahb_hresp,
  input  logic                scan_en,
  input  logic                test_mode,
  input  logic [15:0]         scan_in,
  output logic [15:0]         scan_out
);

  // video reset
  logic rst_early;
  logic rst_core;

  keyer_reset_sync u_reset_sync (
    .clk       (vid_clk),
    .rst_n     (vid_rst_n),
    .test_mode (test_mode),
    .rst_early (rst_early),
    .rst_core  (rst_core)
  );

  // settings sets
  settings_t frame_set_q;
  settings_t video_set_q;

  // input registers and marker checks
  logic                video_process;
  logic                video_restart;
  logic                video_refused;
  logic                video_sof;
  logic                video_sol;
  logic                video_last;
  logic [11:0]         video_index;
  logic [30*LANES-1:0] video_pixels;
  logic                video_error;
  logic                video_resync;
  logic                video_last_ahead;
  logic [1:0]          video_line_index;
  logic                fell_behind;
  logic                plate_taken;
  logic                plate_process;
  logic                plate_refused;
  logic [11:0]         plate_position;
  logic                plate_frame_start;
  logic                plate_line_start;
  logic                plate_last;
  logic                plate_restart;
  logic [11:0]         plate_index;
  logic [30*LANES-1:0] plate_pixels;
  logic                plate_error;
  logic                plate_resync_now;
  logic                plate_resync;
  logic                plate_last_ahead;
  logic                video_frame_flag;
  logic                frame_line_ready;
  logic                in_ready_flop;
  logic                plate_ready_flop;

  // the video's transfer of an edge is ordered before the plate's, and a marker
  // error flushes after both; a video start of frame that finds the plate's line
  // in buffer 0 incomplete sends the plate back to its search
  assign fell_behind = video_refused && !plate_resync_now;

  keyer_input #(
    .LANES (LANES),
    .VIDEO (1'b1)
  ) u_video_input (
    .clk             (vid_clk),
    .rst             (rst_core),
    .valid           (in_valid),
    .ready           (in_ready_flop),
    .sof             (in_sof),
    .sol             (in_sol),
    .data            (in_data),
    .width           (video_set_q.active_width),
    .frame_flag      (video_frame_flag),
    .restart_allowed (frame_line_ready && !plate_resync_now),
    .error_before    (1'b0),
    .error_after     (plate_error),
    .taken           (),
    .processed       (video_process),
    .frame_start     (video_sof),
    .line_start      (video_sol),
    .last            (video_last),
    .restart         (video_restart),
    .refused         (video_refused),
    .position        (),
    .index           (video_index),
    .pixels          (video_pixels),
    .error           (video_error),
    .resync          (),
    .resync_next     (video_resync),
    .last_ahead      (video_last_ahead),
    .line_index_next (video_line_index)
  );

  keyer_input #(
    .LANES (LANES),
    .VIDEO (1'b0)
  ) u_plate_input (
    .clk             (vid_clk),
    .rst             (rst_core),
    .valid           (plate_valid),
    .ready           (plate_ready_flop),
    .sof             (plate_sof),
    .sol             (plate_sol),
    .data            (plate_data),
    .width           (frame_set_q.active_width),
    .frame_flag      (1'b0),
    .restart_allowed (video_line_index == 2'd2),
    .error_before    (fell_behind),
    .error_after     (video_error),
    .taken           (plate_taken),
    .processed       (plate_process),
    .frame_start     (plate_frame_start),
    .line_start      (plate_line_start),
    .last            (plate_last),
    .restart         (plate_restart),
    .refused         (plate_refused),
    .position        (plate_position),
    .index           (plate_index),
    .pixels          (plate_pixels),
    .error           (plate_error),
    .resync          (plate_resync_now),
    .resync_next     (plate_resync),
    .last_ahead      (plate_last_ahead),
    .line_index_next ()
  );

  // plate line buffer and flow control
  logic                   wait_restore_q;
  logic [LANES-1:0][38:0] plate_word;

  keyer_plate_buffer #(
    .LANES (LANES)
  ) u_plate_buffer (
    .clk               (vid_clk),
    .rst               (rst_core),
    .rst_early         (rst_early),
    .test_en           (scan_en),
    .hold              (wait_restore_q),
    .in_valid          (in_valid),
    .plate_valid       (plate_valid),
    .in_ready          (in_ready_flop),
    .plate_ready       (plate_ready_flop),
    .flush             (video_error || plate_error),
    .fell_behind       (fell_behind),
    .video_process     (video_process),
    .video_restart     (video_restart),
    .video_last        (video_last),
    .video_index       (video_index),
    .video_resync      (video_resync),
    .video_last_ahead  (video_last_ahead),
    .plate_taken       (plate_taken),
    .plate_process     (plate_process),
    .plate_refused     (plate_refused),
    .plate_line_start  (plate_line_start),
    .plate_frame_start (plate_frame_start),
    .plate_last        (plate_last),
    .plate_restart     (plate_restart),
    .plate_position    (plate_position),
    .plate_index       (plate_index),
    .plate_width       (frame_set_q.active_width),
    .plate_pixels      (plate_pixels),
    .plate_resync      (plate_resync),
    .plate_last_ahead  (plate_last_ahead),
    .video_frame_flag  (video_frame_flag),
    .frame_line_ready  (frame_line_ready),
    .plate_word        (plate_word)
  );

  assign in_ready = in_ready_flop;
  assign plate_ready = plate_ready_flop;

  // settings from the register port
  logic      vid_set_valid;
  logic      vid_set_restore;
  settings_t vid_set;
  logic      vid_set_take;
  logic      swap_done;
  logic      offer_captured_q;
  logic      frame_pending_q;
  logic      restore_take;
  logic      capture;
  logic      video_load;

  // a set is captured once, at the first plate start of frame that sees it after
  // the video has taken the set captured before
  assign restore_take = wait_restore_q && vid_set_valid && vid_set_restore;
  assign capture = plate_frame_start && vid_set_valid && !vid_set_restore && !offer_captured_q
                   && !frame_pending_q && !wait_restore_q;
  assign video_load = video_process && video_sof;
  assign vid_set_take = restore_take || (capture && !vid_set.swap) || (swap_done && offer_captured_q);

  always_ff @(posedge vid_clk) begin
    if (rst_core) begin
      wait_restore_q <= 1'b1;
      offer_captured_q <= 1'b0;
      frame_pending_q <= 1'b0;
    end else begin
      if (restore_take) begin
        wait_restore_q <= 1'b0;
      end

      if (capture) begin
        frame_pending_q <= 1'b1;
      end else if (video_load) begin
        frame_pending_q <= 1'b0;
      end

      if (capture && vid_set.swap) begin
        offer_captured_q <= 1'b1;
      end else if (swap_done) begin
        offer_captured_q <= 1'b0;
      end
    end
  end

  // frame set
  // its swap request is cleared once the video has taken it, so that a flush
  // before the video's start of frame keeps the swap for the next frame
  logic frame_set_clk;
  logic frame_swap_q;

  keyer_clock_gate u_frame_set_gate (
    .clk       (vid_clk),
    .enable    (capture || restore_take),
    .test_en   (scan_en),
    .gated_clk (frame_set_clk)
  );

  always_ff @(posedge frame_set_clk) begin
    frame_set_q <= vid_set;
  end

  always_ff @(posedge vid_clk) begin
    if (restore_take) begin
      frame_swap_q <= 1'b0;
    end else if (capture) begin
      frame_swap_q <= vid_set.swap;
    end else if (video_load) begin
      frame_swap_q <= 1'b0;
    end
  end

  // video set, loaded with stage 1 of a processed start of frame
  logic      video_set_clk;
  settings_t video_set_next;

  always_comb begin
    if (restore_take) begin
      video_set_next = vid_set;
      video_set_next.swap = 1'b0;
    end else begin
      video_set_next = frame_set_q;
      video_set_next.swap = frame_swap_q;
    end
  end

  keyer_clock_gate u_video_set_gate (
    .clk       (vid_clk),
    .enable    (video_load || restore_take),
    .test_en   (scan_en),
    .gated_clk (video_set_clk)
  );

  always_ff @(posedge video_set_clk) begin
    video_set_q <= video_set_next;
  end

  // marker pipeline, stages 1 to 21
  logic [21:1] stage_valid_q;
  logic [21:1] stage_sof_q;
  logic [21:1] stage_sol_q;

  always_ff @(posedge vid_clk) begin
    if (rst_core) begin
      stage_valid_q <= '0;
      stage_sof_q <= '0;
      stage_sol_q <= '0;
    end else begin
      stage_valid_q <= {stage_valid_q[20:1], video_process};
      stage_sof_q <= {stage_sof_q[20:1], video_sof};
      stage_sol_q <= {stage_sol_q[20:1], video_sol};
    end
  end

  assign out_valid = stage_valid_q[21];
  assign out_sof = stage_sof_q[21];
  assign out_sol = stage_sol_q[21];

  // flare banks
  logic [LANES-1:0][191:0] coefficients;

  logic         vid_write_valid;
  logic [5:0]   vid_write_region;
  logic [191:0] vid_write_row;
  logic         vid_write_take;
  logic         vid_read_valid;
  logic [5:0]   vid_read_region;
  logic [2:0]   vid_read_word;
  logic         vid_read_take;
  logic [31:0]  vid_read_data;

  keyer_flare_banks #(
    .LANES (LANES)
  ) u_flare_banks (
    .clk           (vid_clk),
    .rst           (rst_core),
    .test_en       (scan_en),
    .load_settings (stage_sof_q[13]),
    .stage14_valid (stage_valid_q[14]),
    .stage14_sof   (stage_sof_q[14]),
    .stage14_sol   (stage_sol_q[14]),
    .column_bound  (video_set_q.column_bound),
    .row_bound     (video_set_q.row_bound),
    .swap          (video_set_q.swap),
    .hold          (wait_restore_q),
    .restore       (restore_take),
    .restore_bank  (vid_set.swap),
    .write_valid   (vid_write_valid),
    .write_region  (vid_write_region),
    .write_row     (vid_write_row),
    .write_take    (vid_write_take),
    .read_valid    (vid_read_valid),
    .read_region   (vid_read_region),
    .read_word     (vid_read_word),
    .read_take     (vid_read_take),
    .read_data     (vid_read_data),
    .coefficients  (coefficients),
    .swap_done     (swap_done)
  );

  // pixel lanes
  for (genvar i = 0; i < LANES; i++) begin : g_lane
    keyer_lane u_lane (
      .clk          (vid_clk),
      .rst          (rst_core),
      .test_en      (scan_en),
      .in_valid     (video_process),
      .in_sof       (video_sof),
      .in_pixel     (video_pixels[30*i +: 30]),
      .plate_word   (plate_word[i]),
      .gain         (video_set_q.gain),
      .clip         (video_set_q.clip),
      .alpha_min    (video_set_q.alpha_min),
      .coefficients (coefficients[i]),
      .out_pixel    (out_data[48*i +: 48])
    );
  end

  // crossings
  logic                 fab_set_start;
  logic                 fab_set_restore;
  settings_t            fab_set;
  logic                 fab_set_idle;
  logic                 fab_set_done;
  logic                 fab_set_abort;
  logic                 fab_write_start;
  logic [5:0]           fab_write_region;
  logic [191:0]         fab_write_row;
  logic                 fab_write_idle;
  logic                 fab_write_done;
  logic                 fab_write_abort;
  logic                 fab_read_start;
  logic [5:0]           fab_read_region;
  logic [2:0]           fab_read_word;
  logic                 fab_read_idle;
  logic                 fab_read_done;
  logic [31:0]          fab_read_data;
  logic                 fab_read_abort;
  logic                 fab_video_not_ready;
  logic                 fab_video_error;
  logic                 fab_plate_error;

  keyer_config_sync u_config_sync (
    .fab_clk             (fab_clk),
    .fab_rst             (!fab_rst_n),
    .fab_set_start       (fab_set_start),
    .fab_set_restore     (fab_set_restore),
    .fab_set             (fab_set),
    .fab_set_idle        (fab_set_idle),
    .fab_set_done        (fab_set_done),
    .fab_set_abort       (fab_set_abort),
    .fab_write_start     (fab_write_start),
    .fab_write_region    (fab_write_region),
    .fab_write_row       (fab_write_row),
    .fab_write_idle      (fab_write_idle),
    .fab_write_done      (fab_write_done),
    .fab_write_abort     (fab_write_abort),
    .fab_read_start      (fab_read_start),
    .fab_read_region     (fab_read_region),
    .fab_read_word       (fab_read_word),
    .fab_read_idle       (fab_read_idle),
    .fab_read_done       (fab_read_done),
    .fab_read_data       (fab_read_data),
    .fab_read_abort      (fab_read_abort),
    .fab_video_not_ready (fab_video_not_ready),
    .fab_video_error     (fab_video_error),
    .fab_plate_error     (fab_plate_error),
    .vid_clk             (vid_clk),
    .vid_rst             (rst_core),
    .vid_wait_restore    (wait_restore_q),
    .vid_set_valid       (vid_set_valid),
    .vid_set_restore     (vid_set_restore),
    .vid_set             (vid_set),
    .vid_set_take        (vid_set_take),
    .vid_write_valid     (vid_write_valid),
    .vid_write_region    (vid_write_region),
    .vid_write_row       (vid_write_row),
    .vid_write_take      (vid_write_take),
    .vid_read_valid      (vid_read_valid),
    .vid_read_region     (vid_read_region),
    .vid_read_word       (vid_read_word),
    .vid_read_take       (vid_read_take),
    .vid_read_data       (vid_read_data),
    .vid_video_error     (video_error),
    .vid_plate_error     (plate_error)
  );

  // register port
  keyer_ahb #(
    .LANES (LANES)
  ) u_ahb (
    .fab_clk             (fab_clk),
    .fab_rst_n           (fab_rst_n),
    .ahb_hsel            (ahb_hsel),
    .ahb_haddr           (ahb_haddr),
    .ahb_htrans          (ahb_htrans),
    .ahb_hwrite          (ahb_hwrite),
    .ahb_hsize           (ahb_hsize),
    .ahb_hwdata          (ahb_hwdata),
    .ahb_hready          (ahb_hready),
    .ahb_hrdata          (ahb_hrdata),
    .ahb_hreadyout       (ahb_hreadyout),
    .ahb_hresp           (ahb_hresp),
    .fab_set_start       (fab_set_start),
    .fab_set_restore     (fab_set_restore),
    .fab_set             (fab_set),
    .fab_set_idle        (fab_set_idle),
    .fab_set_done        (fab_set_done),
    .fab_set_abort       (fab_set_abort),
    .fab_write_start     (fab_write_start),
    .fab_write_region    (fab_write_region),
    .fab_write_row       (fab_write_row),
    .fab_write_idle      (fab_write_idle),
    .fab_write_done      (fab_write_done),
    .fab_write_abort     (fab_write_abort),
    .fab_read_start      (fab_read_start),
    .fab_read_region     (fab_read_region),
    .fab_read_word       (fab_read_word),
    .fab_read_idle       (fab_read_idle),
    .fab_read_done       (fab_read_done),
    .fab_read_data       (fab_read_data),
    .fab_read_abort      (fab_read_abort),
    .fab_video_not_ready (fab_video_not_ready),
    .fab_video_error     (fab_video_error),
    .fab_plate_error     (fab_plate_error)
  );

  // the flow stitches the scan chains
  assign scan_out = 16'd0;

endmodule
