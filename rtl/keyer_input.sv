module keyer_input #(
  parameter int LANES = 2,
  parameter bit VIDEO = 1'b1
) (
  input  logic                clk,
  input  logic                rst,

  input  logic                valid,
  input  logic                ready,
  input  logic                sof,
  input  logic                sol,
  input  logic [30*LANES-1:0] data,

  input  logic [12:0]         width,
  input  logic                frame_flag,
  input  logic                restart_allowed,
  input  logic                error_before,
  input  logic                error_after,

  output logic                taken,
  output logic                processed,
  output logic                frame_start,
  output logic                line_start,
  output logic                last,
  output logic                restart,
  output logic                refused,
  output logic [11:0]         position,
  output logic [11:0]         index,
  output logic [30*LANES-1:0] pixels,
  output logic                error,
  output logic                resync,
  output logic                resync_next,
  output logic                last_ahead,
  output logic [1:0]          line_index_next
);

  // pin samples, qualified by the ready copy, so they need no reset
  logic                valid_q;
  logic                sof_q;
  logic                sol_q;
  logic [30*LANES-1:0] data_q;

  always_ff @(posedge clk) begin
    valid_q <= valid;
    sof_q <= sof;
    sol_q <= sol;
    data_q <= data;
  end

  // ready as seen at the edge that loaded stage 0
  logic ready_seen_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      ready_seen_q <= 1'b0;
    end else begin
      ready_seen_q <= ready;
    end
  end

  // last-transfer compares
  // the width changes only at a start of frame and these copies follow a cycle
  // later, which cannot matter at the indices 0 to 2 that pass in that time
  logic [11:0] last_index_q;
  logic [11:0] before_last_index_q;

  always_ff @(posedge clk) begin
    last_index_q <= 12'(width - 13'd1);
    before_last_index_q <= 12'(width - 13'd2);
  end

  logic [11:0] position_q;
  logic        resync_q;
  logic        in_resync;
  logic        at_first;
  logic        at_last;
  logic        at_before_last;
  logic        marker_error;

  assign taken = valid_q && ready_seen_q;
  assign in_resync = resync_q || error_before;
  assign at_first = (position_q == 12'd0);
  assign at_last = (position_q == last_index_q);
  assign at_before_last = (position_q == before_last_index_q);

  // marker checks
  if (VIDEO) begin : g_video_check
    assign marker_error = at_first ? (!sol_q || (sof_q != frame_flag)) : (sol_q || sof_q);
  end else begin : g_plate_check
    assign marker_error = at_first ? !sol_q : (sol_q || sof_q);
  end

  // stage 0 outcome
  // in resynchronization a start of frame either ends it or is refused
  assign restart = taken && in_resync && sof_q && sol_q && restart_allowed;
  assign refused = taken && in_resync && sof_q && sol_q && !restart_allowed;
  assign error = taken && !in_resync && marker_error;
  assign processed = restart || (taken && !in_resync && !marker_error);
  assign last = processed && !in_resync && at_last;
  assign position = position_q;
  assign index = in_resync ? 12'd0 : position_q;
  assign frame_start = processed && sof_q;
  assign line_start = processed && sol_q;
  assign pixels = data_q;
  assign resync = resync_q;
  assign resync_next = error || error_after || (in_resync && !restart);

  // the next transfer is the last of its line if taken at the coming edge
  assign last_ahead = ready && !resync_next && (processed ? (!in_resync && at_before_last) : at_last);

  // line index in the frame, from the markers of every taken transfer, saturating at 2
  if (VIDEO) begin : g_line_index
    logic [1:0] line_index_q;

    always_comb begin
      line_index_next = line_index_q;
      if (taken && sof_q) begin
        line_index_next = 2'd0;
      end else if (taken && sol_q && line_index_q != 2'd2) begin
        line_index_next = line_index_q + 2'd1;
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        line_index_q <= 2'd2;
      end else begin
        line_index_q <= line_index_next;
      end
    end
  end else begin : g_no_line_index
    assign line_index_next = 2'd2;
  end

  // transfer counter
  always_ff @(posedge clk) begin
    if (rst) begin
      resync_q <= 1'b1;
      position_q <= 12'd0;
    end else begin
      resync_q <= resync_next;
      if (resync_next || last) begin
        position_q <= 12'd0;
      end else if (processed) begin
        position_q <= index + 12'd1;
      end
    end
  end

endmodule
