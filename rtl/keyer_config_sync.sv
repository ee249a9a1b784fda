module keyer_config_sync
  import keyer_pkg::*;
(
  input  logic           fab_clk,
  input  logic           fab_rst,
  input  logic           fab_set_start,
  input  logic           fab_set_restore,
  input  settings_t      fab_set,
  output logic           fab_set_idle,
  output logic           fab_set_done,
  output logic           fab_set_abort,
  input  logic           fab_write_start,
  input  logic [5:0]     fab_write_region,
  input  logic [191:0]   fab_write_row,
  output logic           fab_write_idle,
  output logic           fab_write_done,
  output logic           fab_write_abort,
  input  logic           fab_read_start,
  input  logic [5:0]     fab_read_region,
  input  logic [2:0]     fab_read_word,
  output logic           fab_read_idle,
  output logic           fab_read_done,
  output logic [31:0]    fab_read_data,
  output logic           fab_read_abort,
  output logic           fab_video_not_ready,
  output logic           fab_video_error,
  output logic           fab_plate_error,
  input  logic           vid_clk,
  input  logic           vid_rst,
  input  logic           vid_wait_restore,
  output logic           vid_set_valid,
  output logic           vid_set_restore,
  output settings_t      vid_set,
  input  logic           vid_set_take,
  output logic           vid_write_valid,
  output logic [5:0]     vid_write_region,
  output logic [191:0]   vid_write_row,
  input  logic           vid_write_take,
  output logic           vid_read_valid,
  output logic [5:0]     vid_read_region,
  output logic [2:0]     vid_read_word,
  input  logic           vid_read_take,
  input  logic [31:0]    vid_read_data,
  input  logic           vid_video_error,
  input  logic           vid_plate_error
);

  // a video reset drops an acknowledge while the video side may still see the
  // request through its synchronizer, and after the reset it can take that
  // request again. each channel therefore stays busy for SETTLE_CYCLES after
  // its request falls, long enough for such an acknowledge to reach the
  // fabric side before a new request can start (3 ns on the video side and
  // three fab_clk edges through the synchronizer).
  localparam logic [2:0] SETTLE_CYCLES = 3'd4;

  // video domain not ready
  logic vid_not_ready_q;

  always_ff @(posedge vid_clk) begin
    vid_not_ready_q <= vid_rst || vid_wait_restore;
  end

  keyer_sync u_video_not_ready_sync (
    .clk (fab_clk),
    .rst (fab_rst),
    .d   (vid_not_ready_q),
    .q   (fab_video_not_ready)
  );

  // settings, fabric side
  logic       fab_set_request_q;
  logic [2:0] fab_set_settle_q;
  logic       fab_set_restore_q;
  logic       fab_set_acknowledge;
  logic       vid_set_acknowledge_q;

  keyer_sync #(
    .RESET_VALUE (1'b1)
  ) u_set_acknowledge_sync (
    .clk (fab_clk),
    .rst (fab_rst),
    .d   (vid_set_acknowledge_q),
    .q   (fab_set_acknowledge)
  );

  // a restore is sent while the video domain is not ready, so it is never dropped
  assign fab_set_idle = !fab_set_request_q && !fab_set_acknowledge && (fab_set_settle_q == 3'd0);
  assign fab_set_done = fab_set_request_q && fab_set_acknowledge;
  assign fab_set_abort = fab_set_request_q && !fab_set_acknowledge && fab_video_not_ready && !fab_set_restore_q;

  always_ff @(posedge fab_clk) begin
    if (fab_rst) begin
      fab_set_request_q <= 1'b0;
    end else if (fab_set_start) begin
      fab_set_request_q <= 1'b1;
    end else if (fab_set_done || fab_set_abort) begin
      fab_set_request_q <= 1'b0;
    end
  end

  always_ff @(posedge fab_clk) begin
    if (fab_rst) begin
      fab_set_settle_q <= SETTLE_CYCLES;
    end else if (fab_set_done || fab_set_abort) begin
      fab_set_settle_q <= SETTLE_CYCLES;
    end else if (fab_set_settle_q != 3'd0) begin
      fab_set_settle_q <= fab_set_settle_q - 3'd1;
    end
  end

  always_ff @(posedge fab_clk) begin
    if (fab_set_start) begin
      fab_set_restore_q <= fab_set_restore;
    end
  end

  // settings, video side
  logic vid_set_request;

  keyer_sync u_set_request_sync (
    .clk (vid_clk),
    .rst (vid_rst),
    .d   (fab_set_request_q),
    .q   (vid_set_request)
  );

  always_ff @(posedge vid_clk) begin
    if (vid_rst) begin
      vid_set_acknowledge_q <= 1'b0;
    end else if (vid_set_take) begin
      vid_set_acknowledge_q <= 1'b1;
    end else if (!vid_set_request) begin
      vid_set_acknowledge_q <= 1'b0;
    end
  end

  assign vid_set_valid = vid_set_request && !vid_set_acknowledge_q;
  assign vid_set_restore = fab_set_restore_q;
  assign vid_set = fab_set;

  // coefficient write, fabric side
  logic       fab_write_request_q;
  logic [2:0] fab_write_settle_q;
  logic       fab_write_acknowledge;
  logic       vid_write_acknowledge_q;

  keyer_sync #(
    .RESET_VALUE (1'b1)
  ) u_write_acknowledge_sync (
    .clk (fab_clk),
    .rst (fab_rst),
    .d   (vid_write_acknowledge_q),
    .q   (fab_write_acknowledge)
  );

  assign fab_write_idle = !fab_write_request_q && !fab_write_acknowledge && (fab_write_settle_q == 3'd0);
  assign fab_write_done = fab_write_request_q && fab_write_acknowledge;
  assign fab_write_abort = fab_write_request_q && !fab_write_acknowledge && fab_video_not_ready;

  always_ff @(posedge fab_clk) begin
    if (fab_rst) begin
      fab_write_request_q <= 1'b0;
    end else if (fab_write_start) begin
      fab_write_request_q <= 1'b1;
    end else if (fab_write_done || fab_write_abort) begin
      fab_write_request_q <= 1'b0;
    end
  end

  always_ff @(posedge fab_clk) begin
    if (fab_rst) begin
      fab_write_settle_q <= SETTLE_CYCLES;
    end else if (fab_write_done || fab_write_abort) begin
      fab_write_settle_q <= SETTLE_CYCLES;
    end else if (fab_write_settle_q != 3'd0) begin
      fab_write_settle_q <= fab_write_settle_q - 3'd1;
    end
  end

  // coefficient write, video side
  logic vid_write_request;

  keyer_sync u_write_request_sync (
    .clk (vid_clk),
    .rst (vid_rst),
    .d   (fab_write_request_q),
    .q   (vid_write_request)
  );

  always_ff @(posedge vid_clk) begin
    if (vid_rst) begin
      vid_write_acknowledge_q <= 1'b0;
    end else if (vid_write_take) begin
      vid_write_acknowledge_q <= 1'b1;
    end else if (!vid_write_request) begin
      vid_write_acknowledge_q <= 1'b0;
    end
  end

  assign vid_write_valid = vid_write_request && !vid_write_acknowledge_q;
  assign vid_write_region = fab_write_region;
  assign vid_write_row = fab_write_row;

  // coefficient read, fabric side
  logic        fab_read_request_q;
  logic [2:0]  fab_read_settle_q;
  logic        fab_read_acknowledge;
  logic        vid_read_acknowledge_q;
  logic [31:0] vid_read_data_q;

  keyer_sync #(
    .RESET_VALUE (1'b1)
  ) u_read_acknowledge_sync (
    .clk (fab_clk),
    .rst (fab_rst),
    .d   (vid_read_acknowledge_q),
    .q   (fab_read_acknowledge)
  );

  assign fab_read_idle = !fab_read_request_q && !fab_read_acknowledge && (fab_read_settle_q == 3'd0);
  assign fab_read_done = fab_read_request_q && fab_read_acknowledge;
  assign fab_read_abort = fab_read_request_q && !fab_read_acknowledge && fab_video_not_ready;
  assign fab_read_data = vid_read_data_q;

  always_ff @(posedge fab_clk) begin
    if (fab_rst) begin
      fab_read_request_q <= 1'b0;
    end else if (fab_read_start) begin
      fab_read_request_q <= 1'b1;
    end else if (fab_read_done || fab_read_abort) begin
      fab_read_request_q <= 1'b0;
    end
  end

  always_ff @(posedge fab_clk) begin
    if (fab_rst) begin
      fab_read_settle_q <= SETTLE_CYCLES;
    end else if (fab_read_done || fab_read_abort) begin
      fab_read_settle_q <= SETTLE_CYCLES;
    end else if (fab_read_settle_q != 3'd0) begin
      fab_read_settle_q <= fab_read_settle_q - 3'd1;
    end
  end

  // coefficient read, video side
  logic vid_read_request;

  keyer_sync u_read_request_sync (
    .clk (vid_clk),
    .rst (vid_rst),
    .d   (fab_read_request_q),
    .q   (vid_read_request)
  );

  always_ff @(posedge vid_clk) begin
    if (vid_rst) begin
      vid_read_acknowledge_q <= 1'b0;
    end else if (vid_read_take) begin
      vid_read_acknowledge_q <= 1'b1;
    end else if (!vid_read_request) begin
      vid_read_acknowledge_q <= 1'b0;
    end
  end

  always_ff @(posedge vid_clk) begin
    if (vid_read_take) begin
      vid_read_data_q <= vid_read_data;
    end
  end

  assign vid_read_valid = vid_read_request && !vid_read_acknowledge_q;
  assign vid_read_region = fab_read_region;
  assign vid_read_word = fab_read_word;

  // video error, video side
  // the acknowledge synchronizer resets to 1, so after a video reset no request
  // is raised until the fabric side has seen the last one fall
  logic vid_video_error_request_q;
  logic vid_video_error_pending_q;
  logic vid_video_error_acknowledge;
  logic fab_video_error_acknowledge_q;

  keyer_sync #(
    .RESET_VALUE (1'b1)
  ) u_video_error_acknowledge_sync (
    .clk (vid_clk),
    .rst (vid_rst),
    .d   (fab_video_error_acknowledge_q),
    .q   (vid_video_error_acknowledge)
  );

  always_ff @(posedge vid_clk) begin
    if (vid_rst) begin
      vid_video_error_request_q <= 1'b0;
      vid_video_error_pending_q <= 1'b0;
    end else if (vid_video_error_request_q) begin
      if (vid_video_error_acknowledge) begin
        vid_video_error_request_q <= 1'b0;
      end
    end else if (vid_video_error_acknowledge) begin
      if (vid_video_error) begin
        vid_video_error_pending_q <= 1'b1;
      end
    end else if (vid_video_error || vid_video_error_pending_q) begin
      vid_video_error_request_q <= 1'b1;
      vid_video_error_pending_q <= 1'b0;
    end
  end

  // video error, fabric side
  logic fab_video_error_request;

  keyer_sync u_video_error_request_sync (
    .clk (fab_clk),
    .rst (fab_rst),
    .d   (vid_video_error_request_q),
    .q   (fab_video_error_request)
  );

  always_ff @(posedge fab_clk) begin
    if (fab_rst) begin
      fab_video_error_acknowledge_q <= 1'b0;
    end else begin
      fab_video_error_acknowledge_q <= fab_video_error_request;
    end
  end

  assign fab_video_error = fab_video_error_request && !fab_video_error_acknowledge_q;

  // plate error, video side
  logic vid_plate_error_request_q;
  logic vid_plate_error_pending_q;
  logic vid_plate_error_acknowledge;
  logic fab_plate_error_acknowledge_q;

  keyer_sync #(
    .RESET_VALUE (1'b1)
  ) u_plate_error_acknowledge_sync (
    .clk (vid_clk),
    .rst (vid_rst),
    .d   (fab_plate_error_acknowledge_q),
    .q   (vid_plate_error_acknowledge)
  );

  always_ff @(posedge vid_clk) begin
    if (vid_rst) begin
      vid_plate_error_request_q <= 1'b0;
      vid_plate_error_pending_q <= 1'b0;
    end else if (vid_plate_error_request_q) begin
      if (vid_plate_error_acknowledge) begin
        vid_plate_error_request_q <= 1'b0;
      end
    end else if (vid_plate_error_acknowledge) begin
      if (vid_plate_error) begin
        vid_plate_error_pending_q <= 1'b1;
      end
    end else if (vid_plate_error || vid_plate_error_pending_q) begin
      vid_plate_error_request_q <= 1'b1;
      vid_plate_error_pending_q <= 1'b0;
    end
  end

  // plate error, fabric side
  logic fab_plate_error_request;

  keyer_sync u_plate_error_request_sync (
    .clk (fab_clk),
    .rst (fab_rst),
    .d   (vid_plate_error_request_q),
    .q   (fab_plate_error_request)
  );

  always_ff @(posedge fab_clk) begin
    if (fab_rst) begin
      fab_plate_error_acknowledge_q <= 1'b0;
    end else begin
      fab_plate_error_acknowledge_q <= fab_plate_error_request;
    end
  end

  assign fab_plate_error = fab_plate_error_request && !fab_plate_error_acknowledge_q;

endmodule
