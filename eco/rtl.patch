diff -ruN a/rtl/keyer.sv b/rtl/keyer.sv
--- a/rtl/keyer.sv	2026-12-28 00:35:44.578959169 +0000
+++ b/rtl/keyer.sv	2026-12-28 00:36:13.418164733 +0000
@@ -55,8 +55,8 @@
 
   // input registers and marker checks
   logic                video_process;
-  logic                video_restart;
   logic                video_refused;
+  logic                video_ready_seen;
   logic                video_sof;
   logic                video_sol;
   logic                video_last;
@@ -65,12 +65,7 @@
   logic                video_error;
   logic                video_resync;
   logic                video_last_ahead;
-  logic [1:0]          video_line_index;
-  logic                fell_behind;
-  logic                plate_taken;
   logic                plate_process;
-  logic                plate_refused;
-  logic [11:0]         plate_position;
   logic                plate_frame_start;
   logic                plate_line_start;
   logic                plate_last;
@@ -83,13 +78,15 @@
   logic                plate_last_ahead;
   logic                video_frame_flag;
   logic                frame_line_ready;
+  logic                wait_expired;
+  logic                plate_fault;
   logic                in_ready_flop;
   logic                plate_ready_flop;
 
   // the video's transfer of an edge is ordered before the plate's, and a marker
-  // error flushes after both; a video start of frame that finds the plate's line
-  // in buffer 0 incomplete sends the plate back to its search
-  assign fell_behind = video_refused && !plate_resync_now;
+  // error flushes after both. an expired wait for a plate line is a plate error
+  // ordered before the plate's transfer of its edge, which may then start a frame
+  assign plate_fault = plate_error || wait_expired;
 
   keyer_input #(
     .LANES (LANES),
@@ -106,22 +103,20 @@
     .frame_flag      (video_frame_flag),
     .restart_allowed (frame_line_ready && !plate_resync_now),
     .error_before    (1'b0),
-    .error_after     (plate_error),
-    .taken           (),
+    .error_after     (plate_fault),
+    .refused         (video_refused),
+    .ready_seen      (video_ready_seen),
     .processed       (video_process),
     .frame_start     (video_sof),
     .line_start      (video_sol),
     .last            (video_last),
-    .restart         (video_restart),
-    .refused         (video_refused),
-    .position        (),
+    .restart         (),
     .index           (video_index),
     .pixels          (video_pixels),
     .error           (video_error),
     .resync          (),
     .resync_next     (video_resync),
-    .last_ahead      (video_last_ahead),
-    .line_index_next (video_line_index)
+    .last_ahead      (video_last_ahead)
   );
 
   keyer_input #(
@@ -137,24 +132,22 @@
     .data            (plate_data),
     .width           (frame_set_q.active_width),
     .frame_flag      (1'b0),
-    .restart_allowed (video_line_index == 2'd2),
-    .error_before    (fell_behind),
+    .restart_allowed (1'b1),
+    .error_before    (wait_expired),
     .error_after     (video_error),
-    .taken           (plate_taken),
+    .refused         (),
+    .ready_seen      (),
     .processed       (plate_process),
     .frame_start     (plate_frame_start),
     .line_start      (plate_line_start),
     .last            (plate_last),
     .restart         (plate_restart),
-    .refused         (plate_refused),
-    .position        (plate_position),
     .index           (plate_index),
     .pixels          (plate_pixels),
     .error           (plate_error),
     .resync          (plate_resync_now),
     .resync_next     (plate_resync),
-    .last_ahead      (plate_last_ahead),
-    .line_index_next ()
+    .last_ahead      (plate_last_ahead)
   );
 
   // plate line buffer and flow control
@@ -173,22 +166,19 @@
     .plate_valid       (plate_valid),
     .in_ready          (in_ready_flop),
     .plate_ready       (plate_ready_flop),
-    .flush             (video_error || plate_error),
-    .fell_behind       (fell_behind),
+    .flush             (video_error || plate_fault),
+    .video_refused     (video_refused),
+    .video_ready_seen  (video_ready_seen),
     .video_process     (video_process),
-    .video_restart     (video_restart),
     .video_last        (video_last),
     .video_index       (video_index),
     .video_resync      (video_resync),
     .video_last_ahead  (video_last_ahead),
-    .plate_taken       (plate_taken),
     .plate_process     (plate_process),
-    .plate_refused     (plate_refused),
     .plate_line_start  (plate_line_start),
     .plate_frame_start (plate_frame_start),
     .plate_last        (plate_last),
     .plate_restart     (plate_restart),
-    .plate_position    (plate_position),
     .plate_index       (plate_index),
     .plate_width       (frame_set_q.active_width),
     .plate_pixels      (plate_pixels),
@@ -196,6 +186,7 @@
     .plate_last_ahead  (plate_last_ahead),
     .video_frame_flag  (video_frame_flag),
     .frame_line_ready  (frame_line_ready),
+    .wait_expired      (wait_expired),
     .plate_word        (plate_word)
   );
 
@@ -208,24 +199,29 @@
   settings_t vid_set;
   logic      vid_set_take;
   logic      swap_done;
+  logic      video_bank;
   logic      offer_captured_q;
+  logic      offer_dropped_q;
   logic      frame_pending_q;
   logic      restore_take;
   logic      capture;
   logic      video_load;
 
   // a set is captured once, at the first plate start of frame that sees it after
-  // the video has taken the set captured before
+  // the video has taken the set captured before. a swap whose request fell before
+  // it took effect (a fabric reset) is applied but not acknowledged
   assign restore_take = wait_restore_q && vid_set_valid && vid_set_restore;
   assign capture = plate_frame_start && vid_set_valid && !vid_set_restore && !offer_captured_q
                    && !frame_pending_q && !wait_restore_q;
   assign video_load = video_process && video_sof;
-  assign vid_set_take = restore_take || (capture && !vid_set.swap) || (swap_done && offer_captured_q);
+  assign vid_set_take = restore_take || (capture && !vid_set.swap)
+                        || (swap_done && offer_captured_q && !offer_dropped_q);
 
   always_ff @(posedge vid_clk) begin
     if (rst_core) begin
       wait_restore_q <= 1'b1;
       offer_captured_q <= 1'b0;
+      offer_dropped_q <= 1'b0;
       frame_pending_q <= 1'b0;
     end else begin
       if (restore_take) begin
@@ -243,6 +239,12 @@
       end else if (swap_done) begin
         offer_captured_q <= 1'b0;
       end
+
+      if (capture) begin
+        offer_dropped_q <= 1'b0;
+      end else if (offer_captured_q && !vid_set_valid) begin
+        offer_dropped_q <= 1'b1;
+      end
     end
   end
 
@@ -358,7 +360,8 @@
     .read_take     (vid_read_take),
     .read_data     (vid_read_data),
     .coefficients  (coefficients),
-    .swap_done     (swap_done)
+    .swap_done     (swap_done),
+    .active_bank   (video_bank)
   );
 
   // pixel lanes
@@ -384,6 +387,7 @@
   logic                 fab_set_restore;
   settings_t            fab_set;
   logic                 fab_set_idle;
+  logic                 fab_set_unanswered;
   logic                 fab_set_done;
   logic                 fab_set_abort;
   logic                 fab_write_start;
@@ -402,6 +406,7 @@
   logic                 fab_video_not_ready;
   logic                 fab_video_error;
   logic                 fab_plate_error;
+  logic                 fab_video_bank;
 
   keyer_config_sync u_config_sync (
     .fab_clk             (fab_clk),
@@ -410,6 +415,7 @@
     .fab_set_restore     (fab_set_restore),
     .fab_set             (fab_set),
     .fab_set_idle        (fab_set_idle),
+    .fab_set_unanswered  (fab_set_unanswered),
     .fab_set_done        (fab_set_done),
     .fab_set_abort       (fab_set_abort),
     .fab_write_start     (fab_write_start),
@@ -445,7 +451,9 @@
     .vid_read_take       (vid_read_take),
     .vid_read_data       (vid_read_data),
     .vid_video_error     (video_error),
-    .vid_plate_error     (plate_error)
+    .vid_plate_error     (plate_fault),
+    .vid_active_bank     (video_bank),
+    .fab_video_bank      (fab_video_bank)
   );
 
   // register port
@@ -468,6 +476,7 @@
     .fab_set_restore     (fab_set_restore),
     .fab_set             (fab_set),
     .fab_set_idle        (fab_set_idle),
+    .fab_set_unanswered  (fab_set_unanswered),
     .fab_set_done        (fab_set_done),
     .fab_set_abort       (fab_set_abort),
     .fab_write_start     (fab_write_start),
@@ -485,7 +494,8 @@
     .fab_read_abort      (fab_read_abort),
     .fab_video_not_ready (fab_video_not_ready),
     .fab_video_error     (fab_video_error),
-    .fab_plate_error     (fab_plate_error)
+    .fab_plate_error     (fab_plate_error),
+    .fab_video_bank      (fab_video_bank)
   );
 
   // the flow stitches the scan chains
diff -ruN a/rtl/keyer_ahb.sv b/rtl/keyer_ahb.sv
--- a/rtl/keyer_ahb.sv	2026-12-28 00:35:44.579087169 +0000
+++ b/rtl/keyer_ahb.sv	2026-12-28 00:36:55.222840437 +0000
@@ -19,6 +19,7 @@
   output logic           fab_set_restore,
   output settings_t      fab_set,
   input  logic           fab_set_idle,
+  input  logic           fab_set_unanswered,
   input  logic           fab_set_done,
   input  logic           fab_set_abort,
   output logic           fab_write_start,
@@ -36,7 +37,8 @@
   input  logic           fab_read_abort,
   input  logic           fab_video_not_ready,
   input  logic           fab_video_error,
-  input  logic           fab_plate_error
+  input  logic           fab_plate_error,
+  input  logic           fab_video_bank
 );
 
   localparam logic [12:0] MAX_ACTIVE_WIDTH = 13'(4096 / LANES);
@@ -86,6 +88,7 @@
   logic      active_bank_q;
   logic      set_restore_q;
   logic      set_with_update_q;
+  logic      set_moves_bank_q;
   settings_t held_q;
   settings_t held_next;
   logic      held_valid_q;
@@ -402,9 +405,11 @@
     if (rst) begin
       set_restore_q <= 1'b0;
       set_with_update_q <= 1'b0;
+      set_moves_bank_q <= 1'b1;
     end else if (fab_set_start) begin
       set_restore_q <= restore_start;
       set_with_update_q <= update_pending_q;
+      set_moves_bank_q <= restore_start || held_next.swap;
     end
   end
 
@@ -427,6 +432,10 @@
   end
 
   // fabric copy of the active bank
+  // it follows the video's bank while the video domain is ready, also under a
+  // waiting request. a restore or a swap moves the copy at its acknowledge, and
+  // the copy follows again once the acknowledge and settle time are over, by when
+  // the new bank has reached the port. a fabric reset counts as such a set.
   always_ff @(posedge fab_clk) begin
     if (rst) begin
       active_bank_q <= 1'b0;
@@ -436,6 +445,8 @@
       end else if (held_q.swap) begin
         active_bank_q <= !active_bank_q;
       end
+    end else if ((fab_set_unanswered || !set_moves_bank_q) && !fab_video_not_ready) begin
+      active_bank_q <= fab_video_bank;
     end
   end
 
diff -ruN a/rtl/keyer_config_sync.sv b/rtl/keyer_config_sync.sv
--- a/rtl/keyer_config_sync.sv	2026-12-28 00:35:44.579205540 +0000
+++ b/rtl/keyer_config_sync.sv	2026-12-28 00:40:25.852486185 +0000
@@ -7,6 +7,7 @@
   input  logic           fab_set_restore,
   input  settings_t      fab_set,
   output logic           fab_set_idle,
+  output logic           fab_set_unanswered,
   output logic           fab_set_done,
   output logic           fab_set_abort,
   input  logic           fab_write_start,
@@ -42,7 +43,9 @@
   input  logic           vid_read_take,
   input  logic [31:0]    vid_read_data,
   input  logic           vid_video_error,
-  input  logic           vid_plate_error
+  input  logic           vid_plate_error,
+  input  logic           vid_active_bank,
+  output logic           fab_video_bank
 );
 
   // a video reset drops an acknowledge while the video side may still see the
@@ -67,6 +70,40 @@
     .q   (fab_video_not_ready)
   );
 
+  // video's active bank
+  // two vid_clk stages put a swap's acknowledge ahead of its bank, so that a video
+  // reset never lets the bank through without the acknowledge. one fab_clk stage
+  // more than VIDEO_NOT_READY, so that the bank's fall at a video reset reaches the
+  // register port no earlier than the video's not-ready flag.
+  logic [1:0] vid_bank_delay_q;
+  logic       fab_video_bank_sync;
+  logic       fab_video_bank_q;
+
+  always_ff @(posedge vid_clk) begin
+    if (vid_rst) begin
+      vid_bank_delay_q <= 2'b00;
+    end else begin
+      vid_bank_delay_q <= {vid_bank_delay_q[0], vid_active_bank};
+    end
+  end
+
+  keyer_sync u_video_bank_sync (
+    .clk (fab_clk),
+    .rst (fab_rst),
+    .d   (vid_bank_delay_q[1]),
+    .q   (fab_video_bank_sync)
+  );
+
+  always_ff @(posedge fab_clk) begin
+    if (fab_rst) begin
+      fab_video_bank_q <= 1'b0;
+    end else begin
+      fab_video_bank_q <= fab_video_bank_sync;
+    end
+  end
+
+  assign fab_video_bank = fab_video_bank_q;
+
   // settings, fabric side
   logic       fab_set_request_q;
   logic [2:0] fab_set_settle_q;
@@ -84,7 +121,8 @@
   );
 
   // a restore is sent while the video domain is not ready, so it is never dropped
-  assign fab_set_idle = !fab_set_request_q && !fab_set_acknowledge && (fab_set_settle_q == 3'd0);
+  assign fab_set_unanswered = !fab_set_acknowledge && (fab_set_settle_q == 3'd0);
+  assign fab_set_idle = !fab_set_request_q && fab_set_unanswered;
   assign fab_set_done = fab_set_request_q && fab_set_acknowledge;
   assign fab_set_abort = fab_set_request_q && !fab_set_acknowledge && fab_video_not_ready && !fab_set_restore_q;
 
diff -ruN a/rtl/keyer_flare_banks.sv b/rtl/keyer_flare_banks.sv
--- a/rtl/keyer_flare_banks.sv	2026-12-28 00:35:44.579312451 +0000
+++ b/rtl/keyer_flare_banks.sv	2026-12-28 00:35:44.584725341 +0000
@@ -27,7 +27,8 @@
   output logic [31:0]      read_data,
 
   output logic [LANES-1:0][191:0] coefficients,
-  output logic             swap_done
+  output logic             swap_done,
+  output logic             active_bank
 );
 
   // frame settings, loaded as the start of frame enters stage 14
@@ -116,6 +117,7 @@
   end
 
   assign swap_done = swap_done_q;
+  assign active_bank = active_q;
 
   // coefficient accesses on the shadow bank
   logic         write_pending_q;
diff -ruN a/rtl/keyer_input.sv b/rtl/keyer_input.sv
--- a/rtl/keyer_input.sv	2026-12-28 00:35:44.579367945 +0000
+++ b/rtl/keyer_input.sv	2026-12-28 00:35:44.584878558 +0000
@@ -17,21 +17,19 @@
   input  logic                error_before,
   input  logic                error_after,
 
-  output logic                taken,
+  output logic                refused,
+  output logic                ready_seen,
   output logic                processed,
   output logic                frame_start,
   output logic                line_start,
   output logic                last,
   output logic                restart,
-  output logic                refused,
-  output logic [11:0]         position,
   output logic [11:0]         index,
   output logic [30*LANES-1:0] pixels,
   output logic                error,
   output logic                resync,
   output logic                resync_next,
-  output logic                last_ahead,
-  output logic [1:0]          line_index_next
+  output logic                last_ahead
 );
 
   // pin samples, qualified by the ready copy, so they need no reset
@@ -71,6 +69,7 @@
 
   logic [11:0] position_q;
   logic        resync_q;
+  logic        taken;
   logic        in_resync;
   logic        at_first;
   logic        at_last;
@@ -78,6 +77,8 @@
   logic        marker_error;
 
   assign taken = valid_q && ready_seen_q;
+  assign refused = valid_q && !ready_seen_q;
+  assign ready_seen = ready_seen_q;
   assign in_resync = resync_q || error_before;
   assign at_first = (position_q == 12'd0);
   assign at_last = (position_q == last_index_q);
@@ -91,13 +92,11 @@
   end
 
   // stage 0 outcome
-  // in resynchronization a start of frame either ends it or is refused
+  // in resynchronization a start of frame ends it where allowed, or is discarded
   assign restart = taken && in_resync && sof_q && sol_q && restart_allowed;
-  assign refused = taken && in_resync && sof_q && sol_q && !restart_allowed;
   assign error = taken && !in_resync && marker_error;
   assign processed = restart || (taken && !in_resync && !marker_error);
   assign last = processed && !in_resync && at_last;
-  assign position = position_q;
   assign index = in_resync ? 12'd0 : position_q;
   assign frame_start = processed && sof_q;
   assign line_start = processed && sol_q;
@@ -108,30 +107,6 @@
   // the next transfer is the last of its line if taken at the coming edge
   assign last_ahead = ready && !resync_next && (processed ? (!in_resync && at_before_last) : at_last);
 
-  // line index in the frame, from the markers of every taken transfer, saturating at 2
-  if (VIDEO) begin : g_line_index
-    logic [1:0] line_index_q;
-
-    always_comb begin
-      line_index_next = line_index_q;
-      if (taken && sof_q) begin
-        line_index_next = 2'd0;
-      end else if (taken && sol_q && line_index_q != 2'd2) begin
-        line_index_next = line_index_q + 2'd1;
-      end
-    end
-
-    always_ff @(posedge clk) begin
-      if (rst) begin
-        line_index_q <= 2'd2;
-      end else begin
-        line_index_q <= line_index_next;
-      end
-    end
-  end else begin : g_no_line_index
-    assign line_index_next = 2'd2;
-  end
-
   // transfer counter
   always_ff @(posedge clk) begin
     if (rst) begin
diff -ruN a/rtl/keyer_plate_buffer.sv b/rtl/keyer_plate_buffer.sv
--- a/rtl/keyer_plate_buffer.sv	2026-12-28 00:35:44.579643352 +0000
+++ b/rtl/keyer_plate_buffer.sv	2026-12-28 00:35:44.585434040 +0000
@@ -15,21 +15,18 @@
   output logic                      plate_ready,
 
   input  logic                      flush,
-  input  logic                      fell_behind,
+  input  logic                      video_refused,
+  input  logic                      video_ready_seen,
   input  logic                      video_process,
-  input  logic                      video_restart,
   input  logic                      video_last,
   input  logic [11:0]               video_index,
   input  logic                      video_resync,
   input  logic                      video_last_ahead,
-  input  logic                      plate_taken,
   input  logic                      plate_process,
-  input  logic                      plate_refused,
   input  logic                      plate_line_start,
   input  logic                      plate_frame_start,
   input  logic                      plate_last,
   input  logic                      plate_restart,
-  input  logic [11:0]               plate_position,
   input  logic [11:0]               plate_index,
   input  logic [12:0]               plate_width,
   input  logic [30*LANES-1:0]       plate_pixels,
@@ -38,6 +35,7 @@
 
   output logic                      video_frame_flag,
   output logic                      frame_line_ready,
+  output logic                      wait_expired,
   output logic [LANES-1:0][38:0]    plate_word
 );
 
@@ -110,7 +108,6 @@
       plate_buffer_next = !plate_buffer_q;
     end
 
-    // the plate falling behind needs no clear here: it is still filling buffer 0
     if (flush) begin
       complete_next = 2'b00;
       plate_buffer_next = 1'b0;
@@ -139,47 +136,6 @@
   assign video_frame_flag = frame_q[video_buffer_q];
   assign frame_line_ready = complete_q[0] && frame_q[0];
 
-  // video hold in resynchronization
-  // after a refused plate start of frame, or a video start of frame that found the
-  // plate behind, the video waits until the plate has taken a line's worth of
-  // transfers from that start of frame, so that the plate gets a line ahead
-  logic [11:0] plate_last_index_q;
-  logic        count_hold_q;
-  logic [11:0] hold_count_q;
-  logic        count_hold_next;
-  logic [11:0] hold_count_next;
-
-  always_ff @(posedge clk) begin
-    plate_last_index_q <= 12'(plate_width - 13'd1);
-  end
-
-  always_comb begin
-    count_hold_next = count_hold_q;
-    hold_count_next = hold_count_q;
-    if (flush || video_restart) begin
-      count_hold_next = 1'b0;
-    end else if (plate_refused) begin
-      count_hold_next = 1'b1;
-      hold_count_next = 12'd1;
-    end else if (fell_behind) begin
-      count_hold_next = !(plate_taken && plate_position == plate_last_index_q);
-      hold_count_next = plate_position + 12'(plate_taken);
-    end else if (count_hold_q && plate_taken) begin
-      count_hold_next = (hold_count_q != plate_last_index_q);
-      hold_count_next = hold_count_q + 12'd1;
-    end
-  end
-
-  always_ff @(posedge clk) begin
-    if (rst) begin
-      count_hold_q <= 1'b0;
-      hold_count_q <= 12'd0;
-    end else begin
-      count_hold_q <= count_hold_next;
-      hold_count_q <= hold_count_next;
-    end
-  end
-
   // readys
   // in_valid and plate_valid enter one AND deep, so that a transfer taken at the
   // coming edge already counts and a line handover costs no cycle
@@ -215,7 +171,7 @@
       in_ready_next = video_own_complete || (plate_valid && plate_fills_own);
     end
     if (video_resync) begin
-      in_ready_next = !count_hold_next && (plate_resync || in_ready_next);
+      in_ready_next = plate_resync || in_ready_next;
     end
     in_ready_next = !hold && in_ready_next;
 
@@ -240,6 +196,37 @@
   assign in_ready = in_ready_q;
   assign plate_ready = plate_ready_q;
 
+  // bound on the video's wait for a plate line
+  // the count after this edge is compared a cycle early, with the bound of the
+  // next edge, so that no compare reaches the ready flops. the compare is at
+  // least rather than equal, so that a bound lowered under a running wait still
+  // ends it
+  logic [11:0] wait_last_index;
+  logic [13:0] wait_count_sum;
+  logic [13:0] wait_count_q;
+  logic        wait_full_q;
+  logic        wait_clear;
+
+  assign wait_last_index = 12'(plate_width - 13'd1);
+  assign wait_count_sum = wait_count_q + 14'(video_refused);
+  assign wait_clear = hold || video_ready_seen || flush;
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      wait_count_q <= 14'd0;
+      wait_full_q <= 1'b0;
+    end else begin
+      wait_full_q <= !wait_clear && (wait_count_sum >= {wait_last_index, 2'b11});
+      if (wait_clear) begin
+        wait_count_q <= 14'd0;
+      end else begin
+        wait_count_q <= wait_count_sum;
+      end
+    end
+  end
+
+  assign wait_expired = wait_full_q && video_refused;
+
   // macro requests of stage 0, applied at the stage 2 edge
   // a buffer is written only while not complete and read only while complete,
   // so no macro is read and written in one cycle
