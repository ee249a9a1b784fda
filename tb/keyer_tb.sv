`timescale 1ns/1ps

module keyer_tb;

  import keyer_tb_pkg::*;

  // run settings

  string test_name = "workload";
  string vector_file = "tests/cases/arith_vectors.mem";
  int seed = 1;
  real vid_period = 1.0;
  real fab_period = 2.5;
  real fab_stretch = 0.0;
  real watchdog_ns = 400000.0;
  int errors = 0;
  bit verbose = 0;
  real trace_from = 1.0e12;
  real trace_to = 0.0;

  // ports

  logic vid_clk = 0;
  logic vid_rst_n = 0;
  logic in_valid = 0;
  logic in_ready;
  logic in_sof = 0;
  logic in_sol = 0;
  logic [30*LANES-1:0] in_data = '0;
  logic plate_valid = 0;
  logic plate_ready;
  logic plate_sof = 0;
  logic plate_sol = 0;
  logic [30*LANES-1:0] plate_data = '0;
  logic out_valid;
  logic out_sof;
  logic out_sol;
  logic [48*LANES-1:0] out_data;
  logic fab_clk = 0;
  logic fab_rst_n = 0;
  logic ahb_hsel = 0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = '0;
  logic ahb_hwrite = 0;
  logic [2:0] ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = '0;
  logic ahb_hready = 1;
  logic [31:0] ahb_hrdata;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic scan_en = 0;
  logic test_mode = 0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  keyer dut (
    .vid_clk       (vid_clk),
    .vid_rst_n     (vid_rst_n),
    .in_valid      (in_valid),
    .in_ready      (in_ready),
    .in_sof        (in_sof),
    .in_sol        (in_sol),
    .in_data       (in_data),
    .plate_valid   (plate_valid),
    .plate_ready   (plate_ready),
    .plate_sof     (plate_sof),
    .plate_sol     (plate_sol),
    .plate_data    (plate_data),
    .out_valid     (out_valid),
    .out_sof       (out_sof),
    .out_sol       (out_sol),
    .out_data      (out_data),
    .fab_clk       (fab_clk),
    .fab_rst_n     (fab_rst_n),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // reporting

  longint vid_edge = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 40) begin
      $display("ERROR at %0.3f ns, vid edge %0d: %s", $realtime, vid_edge, message);
    end
  endfunction

  function automatic void note(string message);
    $display("note at %0.3f ns: %s", $realtime, message);
  endfunction

  task automatic finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  endtask

  // clocks

  task automatic run_vid_clock();
    forever begin
      #(vid_period / 2.0);
      vid_clk = ~vid_clk;
    end
  endtask

  task automatic run_fab_clock();
    #(fab_period * real'($urandom_range(999)) / 1000.0);
    forever begin
      #(fab_period / 2.0 + fab_stretch);
      fab_stretch = 0.0;
      fab_clk = ~fab_clk;
    end
  endtask

  task automatic run_watchdog();
    forever begin
      #(1000.0);
      if ($realtime > watchdog_ns) begin
        fail($sformatf("watchdog: test %s still running after %0.0f ns", test_name, watchdog_ns));
        finish_run();
      end
      if (errors > 200) begin
        finish_run();
      end
    end
  endtask

  // reset samples of the three-stage synchronizer and its core flop. The stages have no
  // reset, so their first values are unknown: the model starts them out of reset, which
  // is the latest that a reset held from time 0 can act, and judges the readys only
  // from there (a netlist started from random flop values showed either ready high
  // at edge 2 when the model started them in reset).

  logic [3:0] reset_samples = '1;
  real early_reset_time = -1.0;

  always @(posedge vid_clk) begin
    vid_edge++;
    reset_samples = {reset_samples[2:0], vid_rst_n};
    if (!reset_samples[2] && reset_samples[3]) begin
      early_reset_time = $realtime;
    end
  end

  // stream sources

  localparam int ITEM_TRANSFER = 0;
  localparam int ITEM_GAP = 1;
  localparam int ITEM_MARK = 2;
  localparam int ITEM_WAIT = 3;

  typedef struct packed {
    logic [1:0] kind;
    logic sof;
    logic sol;
    logic [30*LANES-1:0] data;
    logic [31:0] count;
    logic [31:0] frame;
    logic [LANES-1:0][31:0] vector;
  } item_t;

  item_t stream_items [2][$];
  int idle_percent [2] = '{0, 0};
  bit marks [int];
  int mark_counter = 0;

  function automatic bit source_offer(int s, output item_t item);
    item = '0;
    while (stream_items[s].size() > 0) begin
      item = stream_items[s][0];
      case (item.kind)
        ITEM_MARK: begin
          marks[int'(item.count)] = 1;
          void'(stream_items[s].pop_front());
        end
        ITEM_WAIT: begin
          if (!marks.exists(int'(item.count))) begin
            return 0;
          end
          void'(stream_items[s].pop_front());
        end
        ITEM_GAP: begin
          void'(stream_items[s].pop_front());
          if (item.count != 0) begin
            item.count = item.count - 1;
            stream_items[s].push_front(item);
            return 0;
          end
        end
        default: begin
          return $urandom_range(99) >= idle_percent[s];
        end
      endcase
    end
    return 0;
  endfunction

  function automatic int stream_transfers(int s);
    int count;
    count = 0;
    foreach (stream_items[s][i]) begin
      if (stream_items[s][i].kind == ITEM_TRANSFER) begin
        count++;
      end
    end
    return count;
  endfunction

  // model of the streams and the line buffer

  localparam int BUFFER_EMPTY = 0;
  localparam int BUFFER_FILLING = 1;
  localparam int BUFFER_COMPLETE = 2;

  localparam int MODE_OFF = 0;
  localparam int MODE_RESET = 1;
  localparam int MODE_RESTORE = 2;
  localparam int MODE_RUN = 3;

  // one reading of the settings that the block holds: the plate side's captured set, the set of each
  // buffer's frame, the video's set and bank
  typedef struct packed {
    settings_t plate_set;
    settings_t video_set;
    settings_t [1:0] buffer_set;
    logic [1:0][15:0] buffer_set_id;
    logic [15:0] capture_id;
    logic capture_taken;
    logic video_bank;
    logic offer_valid;
    logic swap_applied;
  } hypothesis_t;

  int video_mode = MODE_OFF;
  bit core_previous = 0;
  int buffer_state [2];
  bit buffer_sof [2];
  int buffer_frame [2];
  logic [30*LANES-1:0] buffer_pixels [2][MAX_WIDTH];
  bit plate_resync = 1;
  bit video_resync = 1;
  int plate_index = 0;
  int plate_buffer = 0;
  int video_index = 0;
  int video_buffer = 0;
  int video_line = 0;
  hypothesis_t hypothesis [2];
  bit hypothesis_valid [2] = '{1, 0};
  bit check_alignment = 0;
  int restore_wait = 0;
  longint error_edge = -10;
  int error_frame = -1;
  int video_line_index = 2;
  longint hold_count_start = -1;
  longint hold_count_end = -1;
  int hold_count = 0;
  bit hold_count_active = 0;
  longint hold_fresh_end = -1;
  int hold_fresh = 0;
  bit hold_fresh_active = 0;
  longint hold_line_start = -1;
  longint hold_line_end = -1;
  int misaligned_frames = 0;
  int behind_count = 0;
  int flush_cost_largest = 0;
  int video_held_run = 0;
  int video_held_longest = 0;
  int discarded_plate_sof = 0;
  int resync_plate_count = 0;
  int forks_opened = 0;

  // settings offered by the register port
  settings_t offer_set;
  real offer_start = 0.0;
  real offer_certain = 0.0;
  real offer_drop = -1.0;
  real offer_drop_certain = -1.0;

  // events and statistics for the tests
  int plate_sof_count = 0;
  int video_sof_count = 0;
  real plate_sof_time = 0.0;
  int video_error_count = 0;
  int plate_error_count = 0;
  real error_time [2] = '{-1.0, -1.0};
  int restore_count = 0;
  real restore_time = -1.0;
  real video_release_time = 0.0;
  int processed_count = 0;
  int discarded_video = 0;
  int video_blocked = 0;
  int video_blocked_in_resync = 0;
  int video_blocked_at_start = 0;
  int plate_blocked = 0;
  int output_count = 0;
  real first_output_time = -1.0;
  real last_output_time = -1.0;
  longint first_accept_edge = -1;
  longint first_output_edge = -1;
  longint latest_output_edge = -1;
  longint output_gaps = 0;

  typedef struct packed {
    longint due_edge;
    logic sof;
    logic sol;
    logic optional;
    logic [1:0][48*LANES-1:0] data;
    logic [LANES-1:0][31:0] vector;
    logic [30*LANES-1:0] video;
    logic [30*LANES-1:0] plate;
    logic [1:0][5:0] region;
    logic [1:0] bank;
  } expect_t;

  expect_t expected [$];

  // vectors
  logic [343:0] vectors [4096];
  int vector_checked = 0;
  int vector_mismatch = 0;

  // coefficient banks
  logic [191:0] coefficient_row [2][64];
  bit coefficient_known [2][64];
  logic [191:0] coefficient_other [2][64];
  bit coefficient_uncertain [2][64];

  function automatic int valid_hypothesis();
    return hypothesis_valid[0] ? 0 : 1;
  endfunction

  function automatic bit both_open();
    return hypothesis_valid[0] && hypothesis_valid[1];
  endfunction

  function automatic int common_width(bit plate_side);
    int width [2];
    for (int h = 0; h < 2; h++) begin
      width[h] = plate_side ? int'(hypothesis[h].plate_set.width) : int'(hypothesis[h].video_set.width);
    end
    if (both_open() && width[0] != width[1]) begin
      fail("bench: the two open choices of settings differ in active width");
    end
    return width[valid_hypothesis()];
  endfunction

  function automatic int current_bank();
    if (both_open() && hypothesis[0].video_bank != hypothesis[1].video_bank) begin
      return -1;
    end
    return int'(hypothesis[valid_hypothesis()].video_bank);
  endfunction

  function automatic void clear_holds();
    hold_count_start = -1;
    hold_count_end = -1;
    hold_count = 0;
    hold_count_active = 0;
    hold_fresh_end = -1;
    hold_fresh = 0;
    hold_fresh_active = 0;
    hold_line_start = -1;
    hold_line_end = -1;
  endfunction

  function automatic void model_flush();
    buffer_state[0] = BUFFER_EMPTY;
    buffer_state[1] = BUFFER_EMPTY;
    plate_resync = 1;
    video_resync = 1;
    plate_index = 0;
    video_index = 0;
    plate_buffer = 0;
    video_buffer = 0;
    clear_holds();
  endfunction

  // the video is held until the plate has taken a line's worth of transfers from a start-of-frame; when
  // the plate fell behind, the count may run from its start-of-frame or afresh, so both ends are kept
  function automatic void start_count_hold(longint accept_edge, int already);
    hold_count_start = accept_edge;
    hold_count_end = -1;
    hold_count = already;
    hold_count_active = 1;
    hold_fresh_end = -1;
    hold_fresh = (already == 1) ? 1 : 0;
    hold_fresh_active = 1;
  endfunction

  function automatic void open_fork(int from);
    int other;
    other = 1 - from;
    forks_opened++;
    hypothesis[other] = hypothesis[from];
    hypothesis_valid[other] = 1;
    foreach (expected[i]) begin
      expected[i].data[other] = expected[i].data[from];
      expected[i].region[other] = expected[i].region[from];
      expected[i].bank[other] = expected[i].bank[from];
    end
  endfunction

  function automatic bit video_marker_error(item_t item);
    if (video_resync) begin
      return 0;
    end
    if (video_index == 0) begin
      return !item.sol || (item.sof != buffer_sof[video_buffer]);
    end
    return item.sol || item.sof;
  endfunction

  function automatic bit plate_marker_error(item_t item);
    if (plate_resync) begin
      return 0;
    end
    if (plate_index == 0) begin
      return !item.sol;
    end
    return item.sol || item.sof;
  endfunction

  // capture of the offered set at a plate start-of-frame
  localparam int OFFER_NONE = 0;
  localparam int OFFER_CAPTURE = 1;
  localparam int OFFER_EITHER = 2;
  localparam int OFFER_GONE = 3;

  function automatic int offer_decision(real t);
    if (offer_drop >= 0.0 && t >= offer_drop_certain) begin
      return OFFER_GONE;
    end
    if (t < offer_start) begin
      return OFFER_NONE;
    end
    if (offer_drop >= 0.0 && t >= offer_drop) begin
      return OFFER_EITHER;
    end
    if (t >= offer_certain) begin
      return OFFER_CAPTURE;
    end
    return OFFER_EITHER;
  endfunction

  // a new set is captured only once the video has taken the one captured before
  function automatic void capture_settings(real t);
    bit was_valid [2];
    int decision;
    int other;
    settings_t kept;
    was_valid = hypothesis_valid;
    for (int h = 0; h < 2; h++) begin
      if (!was_valid[h] || !hypothesis[h].capture_taken) begin
        continue;
      end
      hypothesis[h].plate_set.swap = 0;
      if (!hypothesis[h].offer_valid) begin
        continue;
      end
      hypothesis[h].capture_id++;
      hypothesis[h].capture_taken = 0;
      decision = offer_decision(t);
      kept = hypothesis[h].plate_set;
      if (decision == OFFER_EITHER && kept == offer_set) begin
        decision = OFFER_CAPTURE;
      end
      if (decision == OFFER_EITHER && was_valid[1 - h]) begin
        fail("bench: a settings capture is open while an earlier choice is still unresolved");
        decision = OFFER_CAPTURE;
      end
      case (decision)
        OFFER_CAPTURE: begin
          hypothesis[h].plate_set = offer_set;
          hypothesis[h].offer_valid = 0;
        end
        OFFER_GONE: begin
          hypothesis[h].offer_valid = 0;
        end
        OFFER_EITHER: begin
          other = 1 - h;
          open_fork(h);
          hypothesis[h].plate_set = offer_set;
          hypothesis[h].offer_valid = 0;
          if (offer_drop >= 0.0 && t >= offer_drop) begin
            hypothesis[other].offer_valid = 0;
          end
          if (offer_set.width != kept.width) begin
            fail("bench: an open settings capture changes the active width");
          end
        end
        default: begin
        end
      endcase
    end
  endfunction

  function automatic logic [48*LANES-1:0] predict(int h, logic [30*LANES-1:0] video, logic [30*LANES-1:0] plate,
                                                  output int r);
    settings_t s;
    int bank;
    logic [191:0] word;
    logic [48*LANES-1:0] result;
    s = hypothesis[h].video_set;
    bank = int'(hypothesis[h].video_bank);
    r = region(s, video_index, video_line);
    if (!coefficient_known[bank][r]) begin
      fail($sformatf("bench: region %0d of bank %0d is read before it was written", r, bank));
    end
    if (coefficient_uncertain[bank][r]) begin
      fail($sformatf("bench: region %0d of bank %0d is read while its contents are open", r, bank));
    end
    word = coefficient_row[bank][r];
    for (int lane = 0; lane < LANES; lane++) begin
      result[48 * lane +: 48] = key_pixel(video[30 * lane +: 30], plate[30 * lane +: 30], int'(s.gain),
                                          int'(s.clip), int'(s.alpha_min), word);
    end
    return result;
  endfunction

  // returns 1 for a marker error, which the caller applies after both streams' transfers of the edge
  function automatic bit video_step(item_t item, longint accept_edge, real t);
    expect_t entry;
    int width;
    int r;
    if (item.sof) begin
      video_line_index = 0;
    end else if (item.sol && video_line_index < 2) begin
      video_line_index++;
    end
    if (video_resync) begin
      if (!(item.sof && item.sol && !plate_resync)) begin
        discarded_video++;
        return 0;
      end
      if (buffer_state[0] != BUFFER_COMPLETE) begin
        // the plate fell behind: buffer 0 is emptied and the video is held as after a discarded plate start-of-frame
        discarded_video++;
        behind_count++;
        buffer_state[0] = BUFFER_EMPTY;
        buffer_state[1] = BUFFER_EMPTY;
        plate_resync = 1;
        plate_index = 0;
        plate_buffer = 0;
        if (hold_line_start >= 0 && hold_line_end < 0) begin
          hold_line_end = accept_edge;
        end
        start_count_hold(accept_edge, resync_plate_count);
        return 0;
      end
      video_resync = 0;
      video_buffer = 0;
      video_index = 0;
      clear_holds();
    end
    if (buffer_state[video_buffer] != BUFFER_COMPLETE) begin
      return 0;
    end
    if (video_marker_error(item)) begin
      video_error_count++;
      error_time[0] = t;
      error_edge = accept_edge;
      error_frame = int'(item.frame);
      discarded_video++;
      return 1;
    end
    if (video_index == 0) begin
      if (item.sof) begin
        video_line = 0;
        for (int h = 0; h < 2; h++) begin
          hypothesis[h].video_set = hypothesis[h].buffer_set[video_buffer];
          if (hypothesis[h].buffer_set_id[video_buffer] == hypothesis[h].capture_id) begin
            hypothesis[h].capture_taken = 1;
          end
          if (hypothesis[h].video_set.swap) begin
            hypothesis[h].video_bank = ~hypothesis[h].video_bank;
            hypothesis[h].swap_applied = 1;
          end
        end
        video_sof_count++;
        if (int'(item.frame) != buffer_frame[video_buffer]) begin
          misaligned_frames++;
          if (check_alignment) begin
            fail($sformatf("video frame %0d is keyed against plate frame %0d", item.frame,
                           buffer_frame[video_buffer]));
          end
        end
        if (error_frame >= 0) begin
          if (int'(item.frame) - error_frame > flush_cost_largest) begin
            flush_cost_largest = int'(item.frame) - error_frame;
          end
          error_frame = -1;
        end
      end else begin
        video_line++;
      end
    end
    width = common_width(0);
    entry = '0;
    entry.due_edge = accept_edge + LATENCY;
    entry.sof = item.sof;
    entry.sol = item.sol;
    entry.video = item.data;
    entry.plate = buffer_pixels[video_buffer][video_index];
    for (int h = 0; h < 2; h++) begin
      if (hypothesis_valid[h]) begin
        entry.data[h] = predict(h, item.data, entry.plate, r);
        entry.region[h] = 6'(r);
        entry.bank[h] = hypothesis[h].video_bank;
      end
    end
    entry.vector = item.vector;
    expected.push_back(entry);
    processed_count++;
    if (first_accept_edge < 0) begin
      first_accept_edge = accept_edge;
    end
    video_index++;
    if (video_index >= width) begin
      buffer_state[video_buffer] = BUFFER_EMPTY;
      video_buffer ^= 1;
      video_index = 0;
    end
    return 0;
  endfunction

  function automatic bit plate_step(item_t item, longint accept_edge, real t);
    int width;
    if (hold_count_active) begin
      hold_count++;
      if (hold_count >= common_width(1)) begin
        hold_count_active = 0;
        hold_count_end = accept_edge;
      end
    end
    if (hold_fresh_active) begin
      hold_fresh++;
      if (hold_fresh >= common_width(1)) begin
        hold_fresh_active = 0;
        hold_fresh_end = accept_edge;
      end
    end
    if (plate_resync) begin
      if (!(item.sof && item.sol)) begin
        return 0;
      end
      if (video_line_index != 2) begin
        // the video has begun this frame already
        discarded_plate_sof++;
        start_count_hold(accept_edge, 1);
        return 0;
      end
      plate_resync = 0;
      plate_buffer = 0;
      plate_index = 0;
      resync_plate_count = 0;
      if (video_resync) begin
        hold_line_start = accept_edge;
        hold_line_end = -1;
      end
    end
    if (buffer_state[plate_buffer] == BUFFER_COMPLETE) begin
      return 0;
    end
    if (plate_marker_error(item)) begin
      plate_error_count++;
      error_time[1] = t;
      error_edge = accept_edge;
      error_frame = int'(item.frame);
      return 1;
    end
    if (plate_index == 0) begin
      if (item.sof) begin
        capture_settings(t);
        plate_sof_count++;
        plate_sof_time = t;
      end
      buffer_state[plate_buffer] = BUFFER_FILLING;
      buffer_sof[plate_buffer] = item.sof;
      buffer_frame[plate_buffer] = int'(item.frame);
      for (int h = 0; h < 2; h++) begin
        hypothesis[h].buffer_set[plate_buffer] = hypothesis[h].plate_set;
        hypothesis[h].buffer_set_id[plate_buffer] = hypothesis[h].capture_id;
      end
    end
    buffer_pixels[plate_buffer][plate_index] = item.data;
    plate_index++;
    resync_plate_count++;
    width = common_width(1);
    if (plate_index >= width) begin
      buffer_state[plate_buffer] = BUFFER_COMPLETE;
      if (plate_buffer == 0 && hold_line_start >= 0 && hold_line_end < 0) begin
        hold_line_end = accept_edge;
      end
      plate_buffer ^= 1;
      plate_index = 0;
    end
    return 0;
  endfunction

  function automatic string describe_expect(expect_t e, int h);
    string text;
    text = "";
    for (int lane = 0; lane < LANES; lane++) begin
      text = {text, $sformatf(" lane %0d expected %012h seen %012h (video %08h plate %08h)", lane,
                              e.data[h][48 * lane +: 48], out_data[48 * lane +: 48], e.video[30 * lane +: 30],
                              e.plate[30 * lane +: 30])};
    end
    return {text, $sformatf(" region %0d bank %0d", e.region[h], e.bank[h])};
  endfunction

  function automatic void check_outputs(longint next_edge, real t);
    expect_t e;
    bit match [2];
    while (expected.size() > 0 && expected[0].due_edge < next_edge) begin
      if (!expected[0].optional) begin
        fail($sformatf("missing output of the transfer accepted at vid edge %0d (due at edge %0d)",
                       expected[0].due_edge - LATENCY, expected[0].due_edge));
      end
      void'(expected.pop_front());
    end
    if (!out_valid) begin
      if (expected.size() > 0 && expected[0].due_edge == next_edge) begin
        if (!expected[0].optional) begin
          fail($sformatf("out_valid is 0 at vid edge %0d, 22 edges after the transfer accepted at edge %0d",
                         next_edge, next_edge - LATENCY));
        end
        void'(expected.pop_front());
      end
      return;
    end
    output_count++;
    if (first_output_time < 0.0) begin
      first_output_time = t;
      first_output_edge = next_edge;
    end
    if (latest_output_edge >= 0 && next_edge != latest_output_edge + 1) begin
      output_gaps++;
      if (verbose) begin
        note($sformatf("output gap from vid edge %0d to %0d", latest_output_edge, next_edge));
      end
    end
    latest_output_edge = next_edge;
    last_output_time = t;
    if (expected.size() == 0 || expected[0].due_edge != next_edge) begin
      fail($sformatf("out_valid at vid edge %0d with no transfer accepted 22 edges before", next_edge));
      return;
    end
    e = expected.pop_front();
    if (out_sof !== e.sof || out_sol !== e.sol) begin
      fail($sformatf("output markers sof %0d sol %0d, expected %0d %0d (accepted at edge %0d)", out_sof, out_sol,
                     e.sof, e.sol, next_edge - LATENCY));
    end
    for (int h = 0; h < 2; h++) begin
      match[h] = hypothesis_valid[h] && out_data === e.data[h];
    end
    if (!match[0] && !match[1]) begin
      fail($sformatf("output data of the transfer accepted at edge %0d:%s", next_edge - LATENCY,
                     describe_expect(e, valid_hypothesis())));
    end else if (both_open() && match[0] != match[1]) begin
      hypothesis_valid[match[0] ? 1 : 0] = 0;
      if (verbose) begin
        note($sformatf("open choice resolved by the output: choice %0d, bank %0d", match[0] ? 0 : 1,
                       e.bank[match[0] ? 0 : 1]));
      end
    end
    for (int lane = 0; lane < LANES; lane++) begin
      if (e.vector[lane] != 0) begin
        vector_checked++;
        if (out_data[48 * lane +: 48] !== vectors[e.vector[lane] - 1][47:0]) begin
          vector_mismatch++;
          fail($sformatf("vector %0d through lane %0d: expected %012h, seen %012h", e.vector[lane] - 1, lane,
                         vectors[e.vector[lane] - 1][47:0], out_data[48 * lane +: 48]));
        end
      end
    end
  endfunction

  // a hold counts from the second edge after the transfer that starts it; the cycle in which it is
  // released is left open, since the release may come from the flopped compare or from stage 0
  localparam int HOLD_OFF = 0;
  localparam int HOLD_ON = 1;
  localparam int HOLD_EITHER = 2;

  function automatic int hold_state(longint sample_edge, longint start, longint finish, longint last_finish);
    if (start < 0 || sample_edge < start + 2) begin
      return HOLD_OFF;
    end
    if (finish < 0 || sample_edge <= finish) begin
      return HOLD_ON;
    end
    if (last_finish < 0 || sample_edge <= last_finish + 1) begin
      return HOLD_EITHER;
    end
    return HOLD_OFF;
  endfunction

  function automatic void check_readys(longint sample_edge);
    bit expect_in;
    bit expect_plate;
    bit check_in;
    int holds [2];
    longint first_end;
    longint last_end;
    if (video_mode == MODE_RUN) begin
      check_in = 1;
      if (!video_resync) begin
        expect_in = buffer_state[video_buffer] == BUFFER_COMPLETE;
      end else begin
        first_end = hold_count_end;
        last_end = hold_fresh_end;
        if (first_end < 0 || (last_end >= 0 && last_end < first_end)) begin
          first_end = hold_fresh_end;
          last_end = hold_count_end;
        end
        holds[0] = hold_state(sample_edge, hold_count_start, first_end, last_end);
        holds[1] = hold_state(sample_edge, hold_line_start, hold_line_end, hold_line_end);
        expect_in = !(holds[0] == HOLD_ON || holds[1] == HOLD_ON);
        check_in = !expect_in || (holds[0] != HOLD_EITHER && holds[1] != HOLD_EITHER);
      end
      expect_plate = buffer_state[plate_buffer] != BUFFER_COMPLETE;
      if (check_in && in_ready !== expect_in) begin
        fail($sformatf("in_ready %0d, expected %0d (video index %0d of buffer %0d, buffers %0d %0d, resync %0d %0d, line index %0d)",
                       in_ready, expect_in, video_index, video_buffer, buffer_state[0], buffer_state[1],
                       video_resync, plate_resync, video_line_index));
      end
      if (plate_ready !== expect_plate) begin
        fail($sformatf("plate_ready %0d, expected %0d (plate index %0d of buffer %0d, buffers %0d %0d, resync %0d)",
                       plate_ready, expect_plate, plate_index, plate_buffer, buffer_state[0], buffer_state[1],
                       plate_resync));
      end
    end else if (video_mode != MODE_OFF) begin
      if (in_ready !== 1'b0 || plate_ready !== 1'b0) begin
        fail($sformatf("in_ready %0d plate_ready %0d while the video domain is in reset or waits for its restore",
                       in_ready, plate_ready));
      end
    end
  endfunction

  // fabric side state shared with the register model below
  settings_t fab_registers;
  settings_t fab_held_set;
  logic fab_held_bank = 0;
  settings_t held_before_reset_set;
  logic held_before_reset_bank = 0;
  real last_fab_reset_time = -1.0;

  localparam int STATE_NONE = 0;
  localparam int STATE_CERTAIN = 1;
  localparam int STATE_UNCERTAIN = 2;

  int update_state = STATE_NONE;
  bit update_has_swap = 0;
  real update_settle_time = 0.0;
  int swap_state = STATE_NONE;
  real swap_settle_time = 0.0;
  real bank_change_time = 0.0;
  real vnr_fall = 0.0;
  real vnr_certain_from = 0.0;
  real vnr_release = -1.0;
  real vnr_ready_from = -1.0;
  bit status_unknown [2] = '{1, 1};

  function automatic void restore(real t);
    int base;
    settings_t primary;
    logic primary_bank;
    settings_t alternative;
    logic alternative_bank;
    bit open_choice;
    base = valid_hypothesis();
    primary = fab_held_set;
    primary.swap = 0;
    primary_bank = fab_held_bank;
    open_choice = 0;
    alternative = primary;
    alternative_bank = primary_bank;
    // a fabric reset that starts before the video domain leaves its reset always leaves the defaults to restore
    if (last_fab_reset_time > video_release_time - vid_period && last_fab_reset_time <= t) begin
      open_choice = 1;
      alternative = held_before_reset_set;
      alternative.swap = 0;
      alternative_bank = held_before_reset_bank;
    end
    hypothesis[0] = hypothesis[base];
    hypothesis_valid[0] = 1;
    hypothesis_valid[1] = 0;
    hypothesis[0].plate_set = primary;
    hypothesis[0].video_set = primary;
    hypothesis[0].buffer_set[0] = primary;
    hypothesis[0].buffer_set[1] = primary;
    hypothesis[0].video_bank = primary_bank;
    hypothesis[0].offer_valid = 0;
    hypothesis[0].swap_applied = 1;
    hypothesis[0].capture_taken = 1;
    hypothesis[0].capture_id++;
    if (open_choice && (alternative != primary || alternative_bank != primary_bank)) begin
      open_fork(0);
      hypothesis[1].plate_set = alternative;
      hypothesis[1].video_set = alternative;
      hypothesis[1].buffer_set[0] = alternative;
      hypothesis[1].buffer_set[1] = alternative;
      hypothesis[1].video_bank = alternative_bank;
      if (alternative.width != primary.width) begin
        fail("bench: the two open choices of the restore differ in active width");
      end
    end
    if (verbose) begin
      note($sformatf("restore: bank %0d%s, last fabric reset at %0.3f ns, video release at %0.3f ns", primary_bank,
                     hypothesis_valid[1] ? $sformatf(", or bank %0d", alternative_bank) : "", last_fab_reset_time,
                     video_release_time));
    end
    restore_count++;
    restore_time = t - vid_period;
    bank_change_time = t;
    vnr_ready_from = t + 5.0 * fab_period + 3.0 * vid_period;
    if (update_state == STATE_CERTAIN) begin
      update_state = STATE_UNCERTAIN;
      update_settle_time = t + 8.0 * fab_period;
    end
    if (swap_state == STATE_CERTAIN) begin
      swap_state = STATE_UNCERTAIN;
      swap_settle_time = t + 8.0 * fab_period;
    end
    model_flush();
  endfunction

  // fabric view of updates and swaps, settled from the video model
  function automatic void settle_fab_states(real t);
    bit done;
    if (update_state == STATE_CERTAIN) begin
      done = 1;
      for (int h = 0; h < 2; h++) begin
        if (hypothesis_valid[h] && (hypothesis[h].offer_valid || (update_has_swap && !hypothesis[h].swap_applied))) begin
          done = 0;
        end
      end
      if (done) begin
        update_state = STATE_UNCERTAIN;
        update_settle_time = t + 16.0 * vid_period + 8.0 * fab_period;
      end
    end else if (update_state == STATE_UNCERTAIN && t > update_settle_time) begin
      update_state = STATE_NONE;
    end
    if (swap_state == STATE_CERTAIN) begin
      done = 1;
      for (int h = 0; h < 2; h++) begin
        if (hypothesis_valid[h] && !hypothesis[h].swap_applied) begin
          done = 0;
        end
      end
      if (done) begin
        swap_state = STATE_UNCERTAIN;
        swap_settle_time = t + 16.0 * vid_period + 8.0 * fab_period;
        bank_change_time = t;
      end
    end else if (swap_state == STATE_UNCERTAIN && t > swap_settle_time) begin
      swap_state = STATE_NONE;
    end
  endfunction

  function automatic void video_reset_begins(longint reset_edge, real t);
    foreach (expected[i]) begin
      if (expected[i].due_edge > reset_edge + 2) begin
        expected[i].optional = 1;
        expected[i].due_edge = -1;
      end else if (expected[i].due_edge > reset_edge) begin
        expected[i].optional = 1;
      end
    end
    while (expected.size() > 0 && expected[expected.size() - 1].due_edge < 0) begin
      void'(expected.pop_back());
    end
    model_flush();
    video_line_index = 2;
    video_mode = MODE_RESET;
    if (verbose) begin
      note($sformatf("video reset begins at edge %0d", reset_edge));
    end
    status_unknown[0] = 1;
    status_unknown[1] = 1;
    coefficient_reset_event(t);
  endfunction

  always @(negedge vid_clk) begin
    stream_step();
  end

  function automatic void stream_step();
    longint next_edge;
    real t;
    bit early_now;
    bit core_now;
    bit reset_starts;
    item_t video_item;
    item_t plate_item;
    bit video_offer;
    bit plate_offer;
    bit video_accept;
    bit plate_accept;
    bit marker_error;
    next_edge = vid_edge + 1;
    t = $realtime + vid_period / 2.0;
    early_now = !reset_samples[2];
    core_now = !reset_samples[3];
    reset_starts = 0;

    case (video_mode)
      MODE_OFF: begin
        if (core_previous && core_now && early_now) begin
          video_mode = MODE_RESET;
          model_flush();
          expected.delete();
        end
      end
      MODE_RESET: begin
        if (!early_now && !core_now) begin
          video_mode = MODE_RESTORE;
          restore_wait = 0;
          video_release_time = t;
        end
      end
      MODE_RESTORE: begin
        // a restore that completes at the edge where a new early reset is asserted still raises the readys,
        // which clear at the next edge as in any reset from the running state
        if (in_ready || plate_ready) begin
          if (!(in_ready && plate_ready)) begin
            fail($sformatf("after the restore in_ready %0d and plate_ready %0d did not rise together", in_ready,
                           plate_ready));
          end
          restore(t);
          video_mode = MODE_RUN;
          reset_starts = early_now;
        end else if (early_now) begin
          video_mode = MODE_RESET;
        end else begin
          restore_wait++;
          if (restore_wait == 600) begin
            fail("no restore within 600 vid_clk cycles after the video reset ended");
          end
        end
      end
      default: begin
        // the ready flops see the early reset at the next edge and clear there
        if (early_now) begin
          reset_starts = 1;
        end
      end
    endcase
    core_previous = core_now;

    // the cycle after a marker error is left out: neither ready is fixed there, and nothing is offered
    if (next_edge != error_edge + 1) begin
      check_readys(next_edge);
    end
    if (video_mode != MODE_OFF) begin
      check_outputs(next_edge, t);
    end

    // the plate first, so that a mark it reaches this cycle releases the video this cycle
    plate_offer = source_offer(1, plate_item);
    video_offer = source_offer(0, video_item);
    if (next_edge == error_edge + 1) begin
      video_offer = 0;
      plate_offer = 0;
    end
    in_valid = video_offer;
    in_sof = video_offer ? video_item.sof : 1'($urandom);
    in_sol = video_offer ? video_item.sol : 1'($urandom);
    in_data = video_offer ? video_item.data : {$urandom, $urandom};
    plate_valid = plate_offer;
    plate_sof = plate_offer ? plate_item.sof : 1'($urandom);
    plate_sol = plate_offer ? plate_item.sol : 1'($urandom);
    plate_data = plate_offer ? plate_item.data : {$urandom, $urandom};
    video_accept = video_offer && in_ready;
    plate_accept = plate_offer && plate_ready;
    if (video_offer && !in_ready && video_mode == MODE_RUN) begin
      video_blocked++;
      if (video_resync) begin
        video_blocked_in_resync++;
        video_held_run++;
        if (video_held_run > video_held_longest) begin
          video_held_longest = video_held_run;
        end
      end
      if (video_index == 0) begin
        video_blocked_at_start++;
      end
    end
    if (plate_offer && !plate_ready && video_mode == MODE_RUN) begin
      plate_blocked++;
    end
    if (video_accept || !video_resync) begin
      video_held_run = 0;
    end
    if (video_accept) begin
      void'(stream_items[0].pop_front());
    end
    if (plate_accept) begin
      void'(stream_items[1].pop_front());
    end

    if (t >= trace_from && t <= trace_to) begin
      $display("trace edge %0d: video %0d%0d sof %0d sol %0d | plate %0d%0d sof %0d sol %0d | v %0d/%0d r%0d p %0d/%0d r%0d bufs %0d%0d%0d%0d out %0d",
               next_edge, video_offer, in_ready, in_sof, in_sol, plate_offer, plate_ready, plate_sof, plate_sol,
               video_index, video_buffer, video_resync, plate_index, plate_buffer, plate_resync, buffer_state[0],
               buffer_sof[0], buffer_state[1], buffer_sof[1], out_valid);
    end
    if (reset_starts) begin
      video_reset_begins(next_edge, t);
    end else if (video_mode == MODE_RUN) begin
      marker_error = 0;
      if (video_accept) begin
        marker_error |= video_step(video_item, next_edge, t);
      end
      if (plate_accept) begin
        marker_error |= plate_step(plate_item, next_edge, t);
      end
      if (marker_error) begin
        model_flush();
      end
    end
    settle_fab_states(t);
  endfunction

  // AHB master

  localparam int EXPECT_AUTO = 0;
  localparam int EXPECT_NONE = 1;
  localparam int EXPECT_OKAY = 2;
  localparam int EXPECT_ERROR = 3;
  localparam int EXPECT_ANY = 4;

  typedef struct packed {
    logic [31:0] id;
    logic [11:0] addr;
    logic write;
    logic [2:0] size;
    logic [1:0] trans;
    logic sel;
    logic [31:0] wdata;
    logic [2:0] expect_kind;
    logic [7:0] wait_min;
    logic [7:0] wait_max;
    logic check_data;
    logic [31:0] rdata_expect;
    logic [31:0] rdata_mask;
  } ahb_request_t;

  typedef struct packed {
    logic aborted;
    logic error;
    logic [31:0] rdata;
    logic [7:0] waits;
    logic [63:0] end_time_ps;
  } ahb_result_t;

  ahb_request_t ahb_pending [$];
  ahb_result_t ahb_results [int];
  int ahb_next_id = 0;
  int ahb_done_id = 0;
  ahb_request_t address_phase;
  bit address_is_request = 0;
  ahb_request_t data_phase;
  bit data_active = 0;
  bit data_ours = 0;
  int data_waits = 0;
  bit data_error_first = 0;
  bit data_wait_reported = 0;
  int other_waits = 0;
  bit hready_previous = 1;
  int fab_reset_cycles_left = 8;
  int fab_reset_edges = 0;
  bit fab_active = 0;
  bit fab_reset_traffic = 0;
  real fab_release_time = 0.0;
  int ahb_transfer_count = 0;

  function automatic ahb_request_t request(logic [11:0] addr, bit write, logic [31:0] wdata = 0,
                                           logic [2:0] size = 3'd2, logic [1:0] trans = 2'b10, bit sel = 1);
    ahb_request_t r;
    r = '0;
    r.addr = addr;
    r.write = write;
    r.wdata = wdata;
    r.size = size;
    r.trans = trans;
    r.sel = sel;
    r.expect_kind = 3'(EXPECT_AUTO);
    return r;
  endfunction

  function automatic string describe(ahb_request_t r);
    return $sformatf("%s of 0x%03h (size %0d, htrans %0d, hsel %0d, wdata %08h)", r.write ? "write" : "read",
                     r.addr, r.size, r.trans, r.sel, r.wdata);
  endfunction

  function automatic ahb_request_t random_idle();
    ahb_request_t r;
    r = request(12'($urandom), 1'($urandom), $urandom, 3'($urandom), 2'b00, 1'($urandom));
    return r;
  endfunction

  function automatic void drive_address(ahb_request_t r);
    ahb_hsel = r.sel;
    ahb_haddr = r.addr;
    ahb_htrans = r.trans;
    ahb_hwrite = r.write;
    ahb_hsize = r.size;
  endfunction

  function automatic bit register_mapped(logic [11:0] addr);
    if (addr == REG_ID || addr == REG_CONTROL || addr == REG_STATUS) begin
      return 1;
    end
    if (addr >= REG_ACTIVE_WIDTH && addr <= REG_ALPHA_MIN) begin
      return 1;
    end
    if (addr >= REG_COLUMN_BOUND && addr < REG_COLUMN_BOUND + 28) begin
      return 1;
    end
    if (addr >= REG_ROW_BOUND && addr < REG_ROW_BOUND + 28) begin
      return 1;
    end
    return 0;
  endfunction

  localparam int ACCESS_OKAY = 0;
  localparam int ACCESS_ERROR = 1;
  localparam int ACCESS_EITHER = 2;

  function automatic int vnr_state(real t);
    if (t < vnr_fall) begin
      return STATE_NONE;
    end
    if (t < vnr_certain_from) begin
      return STATE_UNCERTAIN;
    end
    if (vnr_release < 0.0 || t < vnr_release) begin
      return STATE_CERTAIN;
    end
    if (vnr_ready_from < 0.0 || t < vnr_ready_from) begin
      return STATE_UNCERTAIN;
    end
    return STATE_NONE;
  endfunction

  function automatic int coefficient_access(real t);
    int video_state;
    video_state = vnr_state(t);
    if (swap_state == STATE_CERTAIN || video_state == STATE_CERTAIN) begin
      return ACCESS_ERROR;
    end
    if (swap_state == STATE_UNCERTAIN || video_state == STATE_UNCERTAIN) begin
      return ACCESS_EITHER;
    end
    return ACCESS_OKAY;
  endfunction

  real channel_busy_until = 0.0;
  real coefficient_ack_latest = 0.0;

  function automatic ahb_request_t classify(ahb_request_t r, real t);
    int access;
    bit busy;
    if (r.expect_kind != EXPECT_AUTO) begin
      return r;
    end
    r.wait_min = 0;
    r.wait_max = 0;
    if (!r.sel || !r.trans[1]) begin
      r.expect_kind = 3'(EXPECT_NONE);
    end else if (r.size != 3'd2 || r.addr[1:0] != 2'b00) begin
      r.expect_kind = 3'(EXPECT_ERROR);
    end else if (r.addr < COEFF_BASE) begin
      if (!register_mapped(r.addr)) begin
        r.expect_kind = 3'(EXPECT_ERROR);
      end else if (r.write) begin
        r.expect_kind = 3'(EXPECT_OKAY);
      end else begin
        r.expect_kind = 3'(EXPECT_OKAY);
        r.wait_min = 1;
        r.wait_max = 1;
      end
    end else begin
      access = coefficient_access(t);
      busy = t < channel_busy_until;
      if (access == ACCESS_ERROR) begin
        r.expect_kind = 3'(EXPECT_ERROR);
      end else if (access == ACCESS_EITHER) begin
        r.expect_kind = 3'(EXPECT_ANY);
        r.wait_max = 64;
      end else if (r.addr[4:2] >= 3'd6) begin
        r.expect_kind = 3'(EXPECT_OKAY);
        r.wait_min = r.write ? 0 : 1;
        r.wait_max = r.write ? 0 : 1;
      end else if (r.write) begin
        r.expect_kind = 3'(EXPECT_OKAY);
        r.wait_max = busy ? 16 : 0;
      end else begin
        r.expect_kind = 3'(EXPECT_OKAY);
        r.wait_min = 1;
        r.wait_max = busy ? 40 : 24;
      end
    end
    return r;
  endfunction

  function automatic void judge(ahb_request_t r, ahb_result_t res);
    string what;
    what = describe(r);
    case (int'(r.expect_kind))
      EXPECT_NONE: begin
        if (res.error || res.waits != 0) begin
          fail($sformatf("%s: expected OKAY with no wait state, seen %s after %0d wait states", what,
                         res.error ? "ERROR" : "OKAY", res.waits));
        end
      end
      EXPECT_OKAY: begin
        if (res.error) begin
          fail($sformatf("%s: expected OKAY, seen ERROR", what));
        end else if (res.waits < r.wait_min || res.waits > r.wait_max) begin
          fail($sformatf("%s: %0d wait states, expected %0d to %0d", what, res.waits, r.wait_min, r.wait_max));
        end
      end
      EXPECT_ERROR: begin
        if (!res.error) begin
          fail($sformatf("%s: expected ERROR, seen OKAY", what));
        end else if (res.waits < r.wait_min || res.waits > r.wait_max) begin
          fail($sformatf("%s: ERROR after %0d wait states, expected %0d to %0d", what, res.waits, r.wait_min,
                         r.wait_max));
        end
      end
      EXPECT_ANY: begin
        if (res.waits > r.wait_max) begin
          fail($sformatf("%s: %0d wait states, at most %0d expected", what, res.waits, r.wait_max));
        end
      end
      default: begin
      end
    endcase
    if (!res.error && r.check_data && ((res.rdata ^ r.rdata_expect) & r.rdata_mask) != 0) begin
      fail($sformatf("%s: read %08h, expected %08h (mask %08h)", what, res.rdata, r.rdata_expect, r.rdata_mask));
    end
  endfunction

  function automatic void ahb_finish(ahb_result_t res, real t);
    res.waits = 8'(data_waits);
    res.end_time_ps = 64'($rtoi(t * 1000.0));
    if (verbose) begin
      $display("ahb %0.3f ns: %s %s after %0d wait states, rdata %08h", t, describe(data_phase),
               res.aborted ? "aborted" : (res.error ? "ERROR" : "OKAY"), res.waits, res.rdata);
    end
    if (!res.aborted) begin
      judge(data_phase, res);
      fab_complete(data_phase, res, t);
    end
    record_result(int'(data_phase.id), res);
    data_active = 0;
  endfunction

  function automatic void record_result(int id, ahb_result_t res);
    ahb_results[id] = res;
    if (id > ahb_done_id) begin
      ahb_done_id = id;
    end
  endfunction

  always @(negedge fab_clk) begin
    ahb_step();
  end

  function automatic void ahb_step();
    real t;
    bit hready_now;
    bit read_final;
    ahb_result_t res;
    t = $realtime + fab_period / 2.0;

    if (fab_reset_cycles_left > 0) begin
      if (fab_rst_n) begin
        fabric_reset_begins(t);
      end else if (fab_reset_edges > 0) begin
        fab_active = 1;
        if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0) begin
          fail($sformatf("HREADYOUT %0d HRESP %0d during the fabric reset", ahb_hreadyout, ahb_hresp));
        end
        if (ahb_hrdata !== 32'h0) begin
          fail($sformatf("HRDATA %08h during the fabric reset", ahb_hrdata));
        end
      end
      fab_rst_n = 0;
      fab_reset_cycles_left--;
      fab_reset_edges++;
      if (fab_reset_traffic) begin
        drive_address(request(REG_ACTIVE_WIDTH + 12'(4 * $urandom_range(3)), 1));
        ahb_htrans = 2'b10;
      end else begin
        drive_address(random_idle());
      end
      ahb_hwdata = $urandom;
      ahb_hready = 1;
      hready_previous = 1;
      return;
    end
    if (!fab_rst_n) begin
      fab_rst_n = 1;
      fab_reset_edges = 0;
      fab_release_time = t;
    end

    ahb_hwdata = (data_active && data_phase.write) ? data_phase.wdata : $urandom;
    if (data_active && !data_ours) begin
      hready_now = ($urandom_range(3) != 0) || other_waits >= 3;
      if (!hready_now) begin
        other_waits++;
      end
    end else begin
      hready_now = ahb_hreadyout;
    end

    if (fab_active) begin
      read_final = data_active && data_ours && !data_phase.write && data_phase.sel && data_phase.trans[1] &&
                   ahb_hreadyout;
      if (!read_final && ahb_hrdata !== 32'h0) begin
        fail($sformatf("HRDATA %08h outside the last cycle of a read", ahb_hrdata));
      end
      if (data_active && data_ours) begin
        res = '0;
        if (ahb_hresp && !ahb_hreadyout) begin
          if (data_error_first) begin
            fail($sformatf("%s: ERROR first cycle repeated", describe(data_phase)));
          end
          data_error_first = 1;
        end else if (ahb_hresp && ahb_hreadyout) begin
          if (!data_error_first) begin
            fail($sformatf("%s: ERROR response without its first cycle", describe(data_phase)));
          end
          res.error = 1;
          ahb_finish(res, t);
        end else if (ahb_hreadyout) begin
          if (data_error_first) begin
            fail($sformatf("%s: ERROR response not completed by HRESP in its second cycle", describe(data_phase)));
          end
          res.rdata = ahb_hrdata;
          ahb_finish(res, t);
        end else begin
          if (data_error_first) begin
            fail($sformatf("%s: wait state after the first ERROR cycle", describe(data_phase)));
          end
          data_waits++;
          if (!data_wait_reported && data_waits > 64) begin
            fail($sformatf("%s: more than 64 wait states", describe(data_phase)));
            data_wait_reported = 1;
          end
        end
      end else begin
        if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0) begin
          fail($sformatf("HREADYOUT %0d HRESP %0d with no transfer in its data phase", ahb_hreadyout, ahb_hresp));
        end
        if (data_active && hready_now) begin
          res = '0;
          ahb_finish(res, t);
        end
      end
    end else if (data_active && (hready_now || !data_ours)) begin
      res = '0;
      res.aborted = 1;
      ahb_finish(res, t);
    end

    if (hready_previous) begin
      if (ahb_pending.size() > 0) begin
        address_phase = ahb_pending.pop_front();
        address_is_request = 1;
      end else begin
        address_phase = random_idle();
        address_is_request = 0;
      end
    end
    drive_address(address_phase);
    if (hready_now) begin
      if (address_is_request) begin
        data_phase = classify(address_phase, t);
        data_active = 1;
        data_ours = address_phase.sel || !address_phase.trans[1];
        data_waits = 0;
        data_error_first = 0;
        data_wait_reported = 0;
        other_waits = 0;
        ahb_transfer_count++;
      end
      address_is_request = 0;
    end
    hready_previous = hready_now;
    ahb_hready = hready_now;
  endfunction

  function automatic void fabric_reset_begins(real t);
    ahb_result_t res;
    res = '0;
    res.aborted = 1;
    if (data_active) begin
      data_waits = 0;
      record_result(int'(data_phase.id), res);
      data_active = 0;
    end
    if (address_is_request) begin
      record_result(int'(address_phase.id), res);
      address_is_request = 0;
    end
    while (ahb_pending.size() > 0) begin
      record_result(int'(ahb_pending[0].id), res);
      void'(ahb_pending.pop_front());
    end
    held_before_reset_set = fab_held_set;
    held_before_reset_bank = fab_held_bank;
    fab_registers = default_settings();
    fab_held_set = default_settings();
    fab_held_bank = 0;
    for (int h = 0; h < 2; h++) begin
      if (hypothesis_valid[h] && hypothesis[h].offer_valid && offer_drop < 0.0) begin
        offer_drop = t;
        offer_drop_certain = t + 6.0 * vid_period;
      end
    end
    update_state = STATE_NONE;
    swap_state = STATE_NONE;
    staging_known = '0;
    coefficient_reset_event(t);
    channel_busy_until = t + 24.0 * fab_period;
    status_clear_time[0] = t;
    status_clear_time[1] = t;
    status_unknown[0] = 0;
    status_unknown[1] = 0;
    last_fab_reset_time = t;
    bank_change_time = t;
    if (verbose) begin
      note($sformatf("fabric reset begins, video bank %0d", current_bank()));
    end
  endfunction

  // register and coefficient model

  logic [31:0] staging [5];
  logic [4:0] staging_known = '0;
  real status_clear_time [2] = '{0.0, 0.0};
  bit last_commit_valid = 0;
  real last_commit_time = -1000.0;
  int last_commit_bank;
  int last_commit_region;
  logic [191:0] last_commit_old;
  bit last_commit_old_known;

  function automatic int shadow_bank();
    int bank;
    bank = current_bank();
    if (bank < 0) begin
      fail("bench: coefficient access while the two open choices differ in the active bank");
      return 1;
    end
    return 1 - bank;
  endfunction

  function automatic void make_commit_uncertain(int bank, int r, logic [191:0] old_row, bit old_known);
    if (!old_known) begin
      coefficient_known[bank][r] = 0;
      coefficient_uncertain[bank][r] = 0;
      return;
    end
    coefficient_other[bank][r] = old_row;
    coefficient_uncertain[bank][r] = coefficient_row[bank][r] != old_row;
  endfunction

  // a commit in flight when a reset begins may or may not reach the macro
  function automatic void coefficient_reset_event(real t);
    if (data_active && data_ours && data_phase.sel && data_phase.trans[1] && data_phase.addr >= COEFF_BASE) begin
      data_phase.expect_kind = 3'(EXPECT_ANY);
      data_phase.wait_max = 64;
    end
    if (last_commit_valid && t - last_commit_time < 16.0 * fab_period) begin
      make_commit_uncertain(last_commit_bank, last_commit_region, last_commit_old, last_commit_old_known);
      last_commit_valid = 0;
    end
  endfunction

  function automatic bit status_error_expect(int b, real t, output bit value);
    real margin;
    margin = 5.0 * fab_period + 4.0 * vid_period;
    value = 0;
    if (status_unknown[b]) begin
      return 0;
    end
    if (error_time[b] < 0.0) begin
      return 1;
    end
    if (error_time[b] > status_clear_time[b]) begin
      value = 1;
      return t > error_time[b] + margin;
    end
    return error_time[b] < status_clear_time[b] - margin;
  endfunction

  function automatic void register_expect(logic [11:0] addr, real t, output logic [31:0] value,
                                          output logic [31:0] mask);
    bit bit_value;
    bit all_pending;
    bit all_swapping;
    value = '0;
    mask = '1;
    if (addr == REG_ID) begin
      value = ID_VALUE;
    end else if (addr == REG_CONTROL) begin
      all_pending = 1;
      all_swapping = 1;
      for (int h = 0; h < 2; h++) begin
        if (hypothesis_valid[h]) begin
          all_pending &= hypothesis[h].offer_valid || (update_has_swap && !hypothesis[h].swap_applied);
          all_swapping &= !hypothesis[h].swap_applied;
        end
      end
      value[0] = update_state == STATE_CERTAIN;
      mask[0] = update_state == STATE_NONE || (update_state == STATE_CERTAIN && all_pending);
      value[1] = swap_state == STATE_CERTAIN;
      mask[1] = swap_state == STATE_NONE || (swap_state == STATE_CERTAIN && all_swapping);
    end else if (addr == REG_STATUS) begin
      for (int b = 0; b < 2; b++) begin
        mask[b] = status_error_expect(b, t, bit_value);
        value[b] = bit_value;
      end
      value[2] = fab_held_bank;
      mask[2] = video_mode == MODE_RUN && swap_state == STATE_NONE &&
                t > bank_change_time + 20.0 * vid_period + 8.0 * fab_period;
      value[3] = vnr_state(t) == STATE_CERTAIN;
      mask[3] = vnr_state(t) != STATE_UNCERTAIN;
    end else if (addr == REG_ACTIVE_WIDTH) begin
      value = 32'(fab_registers.width);
    end else if (addr == REG_MATTE_GAIN) begin
      value = 32'(fab_registers.gain);
    end else if (addr == REG_MATTE_CLIP) begin
      value = 32'(fab_registers.clip);
    end else if (addr == REG_ALPHA_MIN) begin
      value = 32'(fab_registers.alpha_min);
    end else if (addr >= REG_COLUMN_BOUND && addr < REG_COLUMN_BOUND + 28) begin
      value = 32'(fab_registers.column_bound[(addr - REG_COLUMN_BOUND) / 4]);
    end else if (addr >= REG_ROW_BOUND && addr < REG_ROW_BOUND + 28) begin
      value = 32'(fab_registers.row_bound[(addr - REG_ROW_BOUND) / 4]);
    end
  endfunction

  function automatic void control_write(logic [31:0] data, real t);
    if (data[1:0] == 2'b00) begin
      return;
    end
    if (update_state == STATE_CERTAIN) begin
      return;
    end
    if (update_state == STATE_UNCERTAIN) begin
      fail("bench: CONTROL request while the model cannot tell whether an update is pending");
      return;
    end
    offer_set = fab_registers;
    offer_set.swap = data[1];
    offer_start = t;
    offer_certain = ((t > coefficient_ack_latest) ? t : coefficient_ack_latest) + 4.0 * fab_period +
                    3.0 * vid_period;
    if (t < fab_release_time + 8.0 * fab_period) begin
      offer_certain += 4.0 * fab_period;
    end
    offer_drop = -1.0;
    offer_drop_certain = -1.0;
    for (int h = 0; h < 2; h++) begin
      hypothesis[h].offer_valid = 1;
      if (data[1]) begin
        hypothesis[h].swap_applied = 0;
      end
    end
    fab_held_set = offer_set;
    fab_held_set.swap = 0;
    if (data[1]) begin
      fab_held_bank = ~fab_held_bank;
      swap_state = STATE_CERTAIN;
    end
    update_state = STATE_CERTAIN;
    update_has_swap = data[1];
    // the next coefficient access waits until the update has been sent
    channel_busy_until = (channel_busy_until > t + 12.0 * fab_period) ? channel_busy_until : t + 12.0 * fab_period;
    if (video_mode != MODE_RUN) begin
      for (int h = 0; h < 2; h++) begin
        hypothesis[h].offer_valid = 0;
        hypothesis[h].swap_applied = 1;
      end
    end
  endfunction

  function automatic void register_write(logic [11:0] addr, logic [31:0] data, real t);
    int value;
    if (addr == REG_CONTROL) begin
      control_write(data, t);
    end else if (addr == REG_STATUS) begin
      for (int b = 0; b < 2; b++) begin
        if (data[b]) begin
          status_clear_time[b] = t;
          status_unknown[b] = 0;
        end
      end
    end else if (addr == REG_ACTIVE_WIDTH) begin
      value = int'(data[12:0]);
      if (value < 32) begin
        value = 32;
      end
      if (value > MAX_WIDTH) begin
        value = MAX_WIDTH;
      end
      fab_registers.width = 13'(value);
    end else if (addr == REG_MATTE_GAIN) begin
      fab_registers.gain = data[15:0];
    end else if (addr == REG_MATTE_CLIP) begin
      fab_registers.clip = data[11:0];
    end else if (addr == REG_ALPHA_MIN) begin
      fab_registers.alpha_min = data[11:0];
    end else if (addr >= REG_COLUMN_BOUND && addr < REG_COLUMN_BOUND + 28) begin
      fab_registers.column_bound[(addr - REG_COLUMN_BOUND) / 4] = data[10:0];
    end else if (addr >= REG_ROW_BOUND && addr < REG_ROW_BOUND + 28) begin
      fab_registers.row_bound[(addr - REG_ROW_BOUND) / 4] = data[11:0];
    end
  endfunction

  function automatic void coefficient_complete(ahb_request_t r, ahb_result_t res, real t);
    int bank;
    int region_number;
    int w;
    logic [191:0] row;
    logic [31:0] main_word;
    logic [31:0] other_word;
    w = int'(r.addr[4:2]);
    region_number = int'(r.addr[10:5]);
    // an access that completes while the active bank is an open choice leaves its row unknown
    if (current_bank() < 0) begin
      if (r.write && w == 5) begin
        coefficient_known[0][region_number] = 0;
        coefficient_known[1][region_number] = 0;
      end
      return;
    end
    if (r.write) begin
      if (w < 5) begin
        staging[w] = r.wdata;
        staging_known[w] = 1;
        return;
      end
      if (w > 5) begin
        return;
      end
      bank = shadow_bank();
      last_commit_valid = 1;
      last_commit_time = t;
      last_commit_bank = bank;
      last_commit_region = region_number;
      last_commit_old = coefficient_row[bank][region_number];
      last_commit_old_known = coefficient_known[bank][region_number] && !coefficient_uncertain[bank][region_number];
      channel_busy_until = t + 24.0 * fab_period;
      coefficient_ack_latest = t + 12.0 * fab_period;
      if (staging_known != '1) begin
        coefficient_known[bank][region_number] = 0;
        return;
      end
      row = {r.wdata, staging[4], staging[3], staging[2], staging[1], staging[0]};
      coefficient_row[bank][region_number] = row;
      coefficient_known[bank][region_number] = 1;
      coefficient_uncertain[bank][region_number] = 0;
      if (vnr_state(t) != STATE_NONE) begin
        make_commit_uncertain(bank, region_number, last_commit_old, last_commit_old_known);
      end
      return;
    end
    channel_busy_until = (channel_busy_until > t + 8.0 * fab_period) ? channel_busy_until : t + 8.0 * fab_period;
    if (w > 5) begin
      if (res.rdata != 0) begin
        fail($sformatf("coefficient word %0d of region %0d reads %08h, expected 0", w, region_number, res.rdata));
      end
      return;
    end
    bank = shadow_bank();
    if (!coefficient_known[bank][region_number]) begin
      return;
    end
    main_word = coefficient_row[bank][region_number][32 * w +: 32];
    other_word = coefficient_other[bank][region_number][32 * w +: 32];
    if (res.rdata == main_word) begin
      if (coefficient_uncertain[bank][region_number] && other_word != main_word) begin
        coefficient_uncertain[bank][region_number] = 0;
      end
    end else if (coefficient_uncertain[bank][region_number] && res.rdata == other_word) begin
      coefficient_row[bank][region_number] = coefficient_other[bank][region_number];
      coefficient_uncertain[bank][region_number] = 0;
    end else begin
      fail($sformatf("coefficient word %0d of region %0d in bank %0d reads %08h, expected %08h", w, region_number,
                     bank, res.rdata, main_word));
    end
  endfunction

  function automatic void fab_complete(ahb_request_t r, ahb_result_t res, real t);
    logic [31:0] value;
    logic [31:0] mask;
    if (!r.sel || !r.trans[1] || res.error) begin
      return;
    end
    if (r.addr >= COEFF_BASE) begin
      coefficient_complete(r, res, t);
      return;
    end
    if (r.write) begin
      register_write(r.addr, r.wdata, t);
      return;
    end
    register_expect(r.addr, t - fab_period, value, mask);
    if (((res.rdata ^ value) & mask) != 0) begin
      fail($sformatf("register 0x%03h reads %08h, expected %08h (checked bits %08h)", r.addr, res.rdata, value,
                     mask));
    end
    if (r.addr == REG_CONTROL) begin
      control_read(res.rdata);
    end
  endfunction

  function automatic void control_read(logic [31:0] data);
    bit open [2];
    if (!data[0] && update_state != STATE_NONE) begin
      for (int h = 0; h < 2; h++) begin
        open[h] = hypothesis_valid[h] && !hypothesis[h].offer_valid &&
                  (!update_has_swap || hypothesis[h].swap_applied);
      end
      if (!open[0] && !open[1]) begin
        fail("CONTROL shows no pending update before a plate start-of-frame could have captured it");
      end else begin
        for (int h = 0; h < 2; h++) begin
          if (hypothesis_valid[h] && !open[h]) begin
            hypothesis_valid[h] = 0;
          end
        end
      end
      update_state = STATE_NONE;
    end
    if (!data[1] && swap_state != STATE_NONE) begin
      if (swap_state == STATE_CERTAIN) begin
        fail("CONTROL shows no pending swap before the swap could have taken effect");
      end
      swap_state = STATE_NONE;
    end
  endfunction

  // test-side state

  int frame_counter = 0;
  bit streaming_run = 0;
  int streaming_width = 32;
  int streaming_lines = 4;
  bit background_run = 0;
  bit background_busy = 0;
  settings_t s_after_ahb;

  // tests and their tasks, as static methods so that each is compiled once
  class bench;

    // AHB tasks

    static function int ahb_post(ahb_request_t r);
      ahb_next_id++;
      r.id = 32'(ahb_next_id);
      ahb_pending.push_back(r);
      return ahb_next_id;
    endfunction

    // transfers complete in order, so one count tells which are done
    static task ahb_wait(int id, output ahb_result_t result);
      while (ahb_done_id < id) begin
        @(posedge fab_clk);
      end
      result = ahb_results[id];
    endtask

    static task ahb_wait_all();
      int last;
      last = ahb_next_id;
      while (ahb_done_id < last) begin
        @(posedge fab_clk);
      end
    endtask

    static task ahb_do(ahb_request_t r, output ahb_result_t result);
      int id;
      id = ahb_post(r);
      ahb_wait(id, result);
    endtask

    static task write_register(logic [11:0] addr, logic [31:0] data);
      ahb_result_t result;
      ahb_do(request(addr, 1, data), result);
    endtask

    static task read_register(logic [11:0] addr, output logic [31:0] data);
      ahb_result_t result;
      ahb_do(request(addr, 0), result);
      data = result.rdata;
    endtask

    static task fab_cycles(int n);
      repeat (n) begin
        @(posedge fab_clk);
      end
    endtask

    static task vid_cycles(int n);
      repeat (n) begin
        @(posedge vid_clk);
      end
    endtask

    static function void post_settings(settings_t s, bit only_changed = 0);
      if (!only_changed || s.width != fab_registers.width) begin
        void'(ahb_post(request(REG_ACTIVE_WIDTH, 1, 32'(s.width))));
      end
      if (!only_changed || s.gain != fab_registers.gain) begin
        void'(ahb_post(request(REG_MATTE_GAIN, 1, 32'(s.gain))));
      end
      if (!only_changed || s.clip != fab_registers.clip) begin
        void'(ahb_post(request(REG_MATTE_CLIP, 1, 32'(s.clip))));
      end
      if (!only_changed || s.alpha_min != fab_registers.alpha_min) begin
        void'(ahb_post(request(REG_ALPHA_MIN, 1, 32'(s.alpha_min))));
      end
      for (int i = 0; i < 7; i++) begin
        if (!only_changed || s.column_bound[i] != fab_registers.column_bound[i]) begin
          void'(ahb_post(request(REG_COLUMN_BOUND + 12'(4 * i), 1, 32'(s.column_bound[i]))));
        end
        if (!only_changed || s.row_bound[i] != fab_registers.row_bound[i]) begin
          void'(ahb_post(request(REG_ROW_BOUND + 12'(4 * i), 1, 32'(s.row_bound[i]))));
        end
      end
    endfunction

    static task write_settings(settings_t s, bit only_changed = 0);
      post_settings(s, only_changed);
      ahb_wait_all();
    endtask

    static task wait_update_idle(real limit_ns = 20000.0);
      logic [31:0] data;
      real start;
      start = $realtime;
      forever begin
        read_register(REG_CONTROL, data);
        if (data[1:0] == 2'b00) begin
          break;
        end
        if ($realtime - start > limit_ns) begin
          fail($sformatf("CONTROL still shows a pending update (%08h) after %0.0f ns", data, limit_ns));
          break;
        end
      end
    endtask

    static task mark_after(real delay_ns, int mark);
      #(delay_ns);
      marks[mark] = 1;
    endtask

    // with hold, the plate frames pushed next wait until the offered set is certainly captured
    static task request_update(bit swap, bit poll = 1, bit hold = 1);
      int mark;
      real delay;
      if (poll) begin
        wait_update_idle();
      end
      write_register(REG_CONTROL, swap ? 32'h3 : 32'h1);
      if (hold && update_state == STATE_CERTAIN) begin
        mark_counter++;
        mark = mark_counter;
        delay = offer_certain - $realtime + 0.1;
        fork
          mark_after(delay, mark);
        join_none
        push_wait(1, mark);
      end
    endtask

    static function void push_wait(int s, int mark);
      item_t item;
      item = '0;
      item.kind = 2'(ITEM_WAIT);
      item.count = 32'(mark);
      stream_items[s].push_back(item);
    endfunction

    static function void push_gap(int s, int cycles);
      item_t item;
      item = '0;
      item.kind = 2'(ITEM_GAP);
      item.count = 32'(cycles);
      stream_items[s].push_back(item);
    endfunction

    // pixels and rows

    static function logic [29:0] random_plate_pixel();
      int r;
      int g;
      int b;
      case ($urandom_range(15))
        0: return 30'($urandom);
        1: return 30'h0;
        2: return '1;
        3: return {10'($urandom_range(1023)), 10'($urandom_range(1023)), 10'($urandom_range(40))};
        default: begin
          r = $urandom_range(220);
          g = 40 + $urandom_range(260);
          b = 560 + $urandom_range(463);
          return {10'(r), 10'(g), 10'(b)};
        end
      endcase
    endfunction

    static function logic [29:0] random_video_pixel(logic [29:0] plate);
      int mix;
      int value;
      logic [29:0] pixel;
      case ($urandom_range(11))
        0: return 30'($urandom);
        1: return plate;
        2: return 30'h0;
        3: return '1;
        default: begin
          mix = $urandom_range(1024);
          for (int c = 0; c < 3; c++) begin
            value = (mix * int'($urandom_range(1023)) + (1024 - mix) * channel(plate, c)) / 1024;
            value += int'($urandom_range(16)) - 8;
            value = (value < 0) ? 0 : ((value > 1023) ? 1023 : value);
            pixel[29 - 10 * c -: 10] = 10'(value);
          end
          return pixel;
        end
      endcase
    endfunction

    static function logic [191:0] random_row();
      logic [191:0] row;
      int value;
      row = '0;
      case ($urandom_range(7))
        0: begin
          for (int k = 0; k < 12; k++) begin
            row[16 * k +: 16] = 16'($urandom);
          end
        end
        1: begin
          row[16 * 0 +: 16] = 16'h4000;
          row[16 * 4 +: 16] = 16'h4000;
          row[16 * 8 +: 16] = 16'h4000;
        end
        default: begin
          for (int k = 0; k < 9; k++) begin
            if (k % 4 == 0) begin
              value = 16384 + int'($urandom_range(4095)) - 2048;
            end else begin
              value = int'($urandom_range(2047)) - 1024;
            end
            row[16 * k +: 16] = 16'(value);
          end
          for (int k = 9; k < 12; k++) begin
            row[16 * k +: 16] = 16'(int'($urandom_range(255)) - 128);
          end
        end
      endcase
      return row;
    endfunction

    static function settings_t random_settings(int width, int lines);
      settings_t s;
      int value;
      s = default_settings();
      s.width = 13'(width);
      case ($urandom_range(7))
        0: s.gain = 16'($urandom);
        1: s.gain = 16'h1000;
        default: s.gain = 16'(16'h0c00 + $urandom_range(16'h2400));
      endcase
      s.clip = ($urandom_range(3) == 0) ? 12'($urandom) : 12'($urandom_range(700));
      case ($urandom_range(5))
        0: s.alpha_min = 0;
        1: s.alpha_min = 12'($urandom);
        default: s.alpha_min = 12'($urandom_range(200));
      endcase
      for (int i = 0; i < 7; i++) begin
        value = (width * (i + 1)) / 8 + int'($urandom_range(4)) - 2;
        s.column_bound[i] = 11'((value < 0) ? 0 : value);
        s.row_bound[i] = 12'((lines * (i + 1)) / 8 + int'($urandom_range(1)));
      end
      if ($urandom_range(5) == 0) begin
        s.column_bound[$urandom_range(6)] = 11'($urandom);
        s.row_bound[$urandom_range(6)] = 12'($urandom_range(4));
      end
      s.swap = 0;
      return s;
    endfunction

    // rows posted back to back, words 0 to 5 of each
    static function void post_row(int r, logic [191:0] row);
      for (int w = 0; w < 6; w++) begin
        void'(ahb_post(request(COEFF_BASE + 12'(32 * r + 4 * w), 1, row[32 * w +: 32])));
      end
    endfunction

    static task wait_video_ready();
      while (vnr_state($realtime) != STATE_NONE || swap_state != STATE_NONE) begin
        fab_cycles(1);
      end
    endtask

    static task fill_shadow(int first = 0, int count = 64);
      wait_video_ready();
      for (int r = first; r < first + count; r++) begin
        post_row(r, random_row());
      end
      ahb_wait_all();
    endtask

    static task check_shadow(int first = 0, int count = 64);
      wait_video_ready();
      for (int r = first; r < first + count; r++) begin
        for (int w = 0; w < 8; w++) begin
          void'(ahb_post(request(COEFF_BASE + 12'(32 * r + 4 * w), 0)));
        end
      end
      ahb_wait_all();
    endtask

    // frames


    static function void push_line(int s, int count, bit sof, logic [30*LANES-1:0] pixels [$], int frame,
                                      bit bad_sol = 0, int vector = -1);
      item_t item;
      for (int x = 0; x < count; x++) begin
        item = '0;
        item.kind = 2'(ITEM_TRANSFER);
        item.sol = (x == 0) ^ bad_sol;
        item.sof = sof && x == 0;
        item.data = pixels[x];
        item.frame = 32'(frame);
        if (x == 0 && vector >= 0) begin
          item.vector[vector % LANES] = 32'(vector + 1);
        end
        stream_items[s].push_back(item);
      end
    endfunction

    // plate and video of one frame, with optional faults
    static task push_frame(int width, int lines, int video_lines = -1, int short_plate_line = -1,
                              int short_plate_length = 0, int short_video_line = -1, int short_video_length = 0,
                              bit plate_sof = 1, bit video_sof = 1, bit wait_plate = 1, int plate_wait_mark = 0,
                              int bad_video_sol_line = -1, int vector = -1);
      logic [30*LANES-1:0] plate_pixels [$];
      logic [30*LANES-1:0] video_pixels [$];
      logic [30*LANES-1:0] plate_pair;
      logic [30*LANES-1:0] video_pair;
      item_t item;
      int mark;
      int length;
      frame_counter++;
      if (video_lines < 0) begin
        video_lines = lines;
      end
      mark_counter++;
      mark = mark_counter;
      if (plate_wait_mark != 0) begin
        push_wait(1, plate_wait_mark);
      end
      for (int y = 0; y < ((lines > video_lines) ? lines : video_lines); y++) begin
        plate_pixels.delete();
        video_pixels.delete();
        for (int x = 0; x < width; x++) begin
          for (int lane = 0; lane < LANES; lane++) begin
            plate_pair[30 * lane +: 30] = random_plate_pixel();
            video_pair[30 * lane +: 30] = random_video_pixel(plate_pair[30 * lane +: 30]);
          end
          if (vector >= 0 && x == 0 && y == 0) begin
            plate_pair[30 * (vector % LANES) +: 30] = vectors[vector][309:280];
            video_pair[30 * (vector % LANES) +: 30] = vectors[vector][339:310];
          end
          plate_pixels.push_back(plate_pair);
          video_pixels.push_back(video_pair);
        end
        if (y < lines) begin
          length = (y == short_plate_line) ? short_plate_length : width;
          push_line(1, length, plate_sof && y == 0, plate_pixels, frame_counter);
          if (y == 0) begin
            item = '0;
            item.kind = 2'(ITEM_MARK);
            item.count = 32'(mark);
            stream_items[1].push_back(item);
          end
        end
        if (y < video_lines) begin
          if (y == 0 && wait_plate) begin
            push_wait(0, mark);
          end
          length = (y == short_video_line) ? short_video_length : width;
          push_line(0, length, video_sof && y == 0, video_pixels, frame_counter, y == bad_video_sol_line,
                    (y == 0) ? vector : -1);
        end
      end
    endtask

    static task wait_drained(real limit_ns = 100000.0);
      real start;
      start = $realtime;
      while (stream_items[0].size() > 0 || stream_items[1].size() > 0 || expected.size() > 0) begin
        vid_cycles(8);
        if ($realtime - start > limit_ns) begin
          fail($sformatf("streams not drained after %0.0f ns: %0d video and %0d plate items left, %0d outputs due",
                         limit_ns, stream_items[0].size(), stream_items[1].size(), expected.size()));
          break;
        end
      end
      vid_cycles(4);
    endtask

    static function void clear_streams();
      stream_items[0].delete();
      stream_items[1].delete();
    endfunction

    static task wait_restored(real limit_ns = 5000.0);
      real start;
      start = $realtime;
      while (video_mode != MODE_RUN) begin
        vid_cycles(1);
        if ($realtime - start > limit_ns) begin
          fail("the video domain did not return from its reset");
          break;
        end
      end
    endtask

    static task wait_vid_phase();
      @(posedge vid_clk);
      #(vid_period * (0.05 + 0.9 * real'($urandom_range(1000)) / 1000.0));
    endtask

    // video reset of the given length, starting now
    static task video_reset(real length_ns);
      vid_rst_n = 0;
      vnr_fall = $realtime;
      vnr_certain_from = $realtime + 4.0 * vid_period + 5.0 * fab_period;
      vnr_release = -1.0;
      vnr_ready_from = -1.0;
      #(length_ns);
      vid_rst_n = 1;
      vnr_release = $realtime;
    endtask

    // the first request, if any, is presented in the first cycle after the release
    static task fabric_reset(int cycles, bit with_first = 0, ahb_request_t first = '0, output int first_id);
      first_id = 0;
      fab_reset_cycles_left = cycles;
      while (fab_rst_n) begin
        @(posedge fab_clk);
      end
      if (with_first) begin
        first_id = ahb_post(first);
      end
      while (fab_reset_cycles_left > 0 || !fab_rst_n) begin
        @(posedge fab_clk);
      end
    endtask

    static task shift_fab_phase(real delay_ns);
      @(posedge fab_clk);
      fab_stretch = delay_ns;
      @(posedge fab_clk);
    endtask

    // both resets from time 0, the fabric reset by the master's initial count
    static task reset_both();
      vid_rst_n = 0;
      vid_cycles(12);
      wait_vid_phase();
      vid_rst_n = 1;
      vnr_release = $realtime;
      wait_restored();
    endtask

    // both banks written, bank 1 active, and the settings applied
    static task init_banks(settings_t s);
      fill_shadow();
      write_settings(s);
      request_update(1);
      push_frame(int'(s.width), 4);
      wait_update_idle();
      wait_drained();
      fill_shadow();
    endtask

    static task bring_up(settings_t s);
      reset_both();
      init_banks(s);
    endtask

    static function void reset_statistics();
      output_count = 0;
      first_output_time = -1.0;
      last_output_time = -1.0;
      first_accept_edge = -1;
      first_output_edge = -1;
      latest_output_edge = -1;
      output_gaps = 0;
      video_blocked = 0;
      video_blocked_in_resync = 0;
    video_held_longest = 0;
      video_blocked_at_start = 0;
      plate_blocked = 0;
      discarded_video = 0;
    endfunction

    // shared stimulus

    static function settings_t grid_settings(int width, int lines);
      settings_t s;
      s = random_settings(width, lines);
      for (int i = 0; i < 7; i++) begin
        s.column_bound[i] = 11'((width * (i + 1)) / 8);
        s.row_bound[i] = 12'((lines * (i + 1)) / 8);
      end
      return s;
    endfunction

    static function void expect_frame(int count, string what);
      if (plate_sof_count != count) begin
        fail($sformatf("bench: %s was requested after the plate start-of-frame it was meant for", what));
      end
    endfunction

    static task check_no_gap(int due, string what);
      real span;
      span = last_output_time - first_output_time + vid_period;
      if (output_count != due) begin
        fail($sformatf("%s: %0d output transfers, expected %0d", what, output_count, due));
      end
      if (output_gaps != 0) begin
        fail($sformatf("%s: the output stopped %0d times between its first and last transfer", what, output_gaps));
      end
      note($sformatf("%s: %0d output transfers at %0.4f Gpixel/s", what, output_count,
                     real'(LANES * output_count) / span));
    endtask


    static task keep_streaming();
      while (streaming_run) begin
        if (stream_transfers(1) < 3 * streaming_width * streaming_lines) begin
          push_frame(streaming_width, streaming_lines);
        end
        vid_cycles(16);
      end
    endtask


    static function logic [11:0] random_register();
      case ($urandom_range(6))
        0: return REG_ID;
        1: return REG_CONTROL;
        2: return REG_STATUS;
        3: return REG_ACTIVE_WIDTH + 12'(4 * $urandom_range(3));
        4: return REG_COLUMN_BOUND + 12'(4 * $urandom_range(6));
        default: return REG_ROW_BOUND + 12'(4 * $urandom_range(6));
      endcase
    endfunction

    static function logic [11:0] unmapped_address();
      case ($urandom_range(3))
        0: return 12'h00C;
        1: return 12'h03C;
        2: return 12'h05C;
        default: return 12'(12'h060 + 4 * $urandom_range(487));
      endcase
    endfunction

    // random register port traffic that leaves the active width and CONTROL alone
    static task background_traffic();
      ahb_result_t result;
      logic [31:0] data;
      logic [11:0] addr;
      while (background_run) begin
        background_busy = 1;
        case ($urandom_range(9))
          0, 1: begin
            addr = REG_MATTE_GAIN + 12'(4 * $urandom_range(2));
            if ($urandom_range(1) == 0) begin
              addr = ($urandom_range(1) == 0) ? REG_COLUMN_BOUND + 12'(4 * $urandom_range(6)) :
                     REG_ROW_BOUND + 12'(4 * $urandom_range(6));
            end
            write_register(addr, $urandom);
          end
          2, 3: begin
            read_register(random_register(), data);
          end
          4: begin
            if (current_bank() >= 0 && coefficient_access($realtime) == ACCESS_OKAY) begin
              post_row($urandom_range(63), random_row());
              ahb_wait_all();
            end
          end
          5: begin
            if (current_bank() >= 0) begin
              read_register(COEFF_BASE + 12'(32 * $urandom_range(63) + 4 * $urandom_range(7)), data);
            end
          end
          6: begin
            write_register(REG_STATUS, 32'h3);
          end
          7: begin
            ahb_do(request(unmapped_address(), 1'($urandom), $urandom), result);
          end
          8: begin
            ahb_do(request(12'($urandom), 1'($urandom), $urandom, 3'd2, 2'b10, 0), result);
          end
          default: begin
            fab_cycles($urandom_range(1, 20));
          end
        endcase
        background_busy = 0;
        fab_cycles(1);
      end
    endtask

    static task stop_background();
      background_run = 0;
      while (background_busy) begin
        @(posedge fab_clk);
      end
      ahb_wait_all();
    endtask

    static task read_all_registers();
      logic [31:0] data;
      read_register(REG_ID, data);
      read_register(REG_CONTROL, data);
      read_register(REG_STATUS, data);
      for (int a = REG_ACTIVE_WIDTH; a <= REG_ALPHA_MIN; a += 4) begin
        read_register(12'(a), data);
      end
      for (int i = 0; i < 7; i++) begin
        read_register(REG_COLUMN_BOUND + 12'(4 * i), data);
        read_register(REG_ROW_BOUND + 12'(4 * i), data);
      end
    endtask

    // rows left unknown by a reset are written again
    static task repair_shadow();
      int bank;
      bank = shadow_bank();
      for (int r = 0; r < 64; r++) begin
        if (coefficient_uncertain[bank][r]) begin
          check_shadow(r, 1);
        end
        if (!coefficient_known[bank][r] || coefficient_uncertain[bank][r]) begin
          post_row(r, random_row());
        end
      end
      ahb_wait_all();
    endtask

    static function bit bank_settled(int bank);
      if (bank < 0) begin
        return 0;
      end
      for (int r = 0; r < 64; r++) begin
        if (!coefficient_known[bank][r] || coefficient_uncertain[bank][r]) begin
          return 0;
        end
      end
      return 1;
    endfunction

    // workload

    static task test_workload();
      settings_t s [4];
      int base;
      int due;
      real span;
      watchdog_ns = 100000.0;
      bring_up(grid_settings(64, 8));
      s[0] = random_settings(1920, 4);
      for (int i = 0; i < 7; i++) begin
        s[0].row_bound[i] = 12'(i + 1);
      end
      s[1] = s[0];
      s[1].gain = 16'(16'h0c00 + $urandom_range(16'h2400));
      s[1].clip = 12'($urandom_range(500));
      s[1].alpha_min = 12'($urandom_range(100));
      s[2] = grid_settings(64, 8);
      s[3] = grid_settings(64, 8);
      write_settings(s[0], 1);
      request_update(0);
      base = plate_sof_count;
      reset_statistics();
      push_frame(1920, 4);
      push_frame(1920, 4);
      push_frame(64, 8);
      push_frame(64, 8);
      due = 8 * 1920 + 16 * 64;

      wait (plate_sof_count > base);
      wait_update_idle();
      fill_shadow();
      write_settings(s[1], 1);
      request_update(1, 1, 0);
      expect_frame(base + 1, "the update of the second frame");
      wait (plate_sof_count > base + 1);
      wait_update_idle();
      write_settings(s[2], 1);
      request_update(0, 1, 0);
      expect_frame(base + 2, "the update of the third frame");
      wait (plate_sof_count > base + 2);
      wait_update_idle();
      write_settings(s[3], 1);
      request_update(1, 1, 0);
      expect_frame(base + 3, "the update of the fourth frame");
      wait_drained();
      wait_update_idle();

      span = last_output_time - first_output_time + vid_period;
      $display("FIGURE gpixel_per_s %0.4f", real'(LANES * output_count) / span);
      $display("FIGURE latency_cycles %0d", first_output_edge - first_accept_edge);
      $display("FIGURE cycles %0d", latest_output_edge - first_accept_edge);
      check_no_gap(due, "workload");
    endtask

    // line handover at the shortest lines and across falling widths

    static task test_handover();
      settings_t s;
      int widths [4] = '{64, 48, 33, 32};
      int target;
      int due;
      watchdog_ns = 60000.0;
      bring_up(grid_settings(32, 4));
      reset_statistics();
      for (int f = 0; f < 6; f++) begin
        push_frame(32, 4);
      end
      wait_drained();
      check_no_gap(6 * 4 * 32, "lines of 32 pairs");

      s = grid_settings(64, 6);
      write_settings(s, 1);
      request_update(0);
      reset_statistics();
      due = 0;
      for (int k = 0; k < 4; k++) begin
        target = plate_sof_count + 1;
        push_frame(widths[k], 6);
        due += 6 * widths[k];
        if (k == 3) begin
          break;
        end
        wait (plate_sof_count >= target);
        wait_update_idle();
        s = grid_settings(widths[k + 1], 6);
        write_settings(s, 1);
        request_update(0, 1, 1);
        expect_frame(target, "a width change");
      end
      wait_drained();
      check_no_gap(due, "falling widths");
    endtask

    // streams with gaps, each holding the other back

    static task vary_idle(int cycles);
      repeat (cycles / 24) begin
        for (int s = 0; s < 2; s++) begin
          case ($urandom_range(3))
            0: idle_percent[s] = 0;
            1: idle_percent[s] = 95;
            default: idle_percent[s] = $urandom_range(60);
          endcase
        end
        vid_cycles(24);
      end
      idle_percent[0] = 0;
      idle_percent[1] = 0;
    endtask

    static task test_stalls();
      watchdog_ns = 80000.0;
      bring_up(grid_settings(40, 4));

      reset_statistics();
      idle_percent[0] = 0;
      idle_percent[1] = 60;
      for (int f = 0; f < 4; f++) begin
        push_frame(.width(40), .lines(4), .wait_plate(0));
      end
      wait_drained();
      note($sformatf("plate slower: video held back in %0d cycles, %0d of them at a line start", video_blocked,
                     video_blocked_at_start));
      if (video_blocked_at_start == 0) begin
        fail("bench: the video was never held back at a line start by an incomplete plate line");
      end

      reset_statistics();
      idle_percent[0] = 60;
      idle_percent[1] = 0;
      for (int f = 0; f < 4; f++) begin
        push_frame(40, 4);
      end
      wait_drained();
      note($sformatf("video slower: plate held back in %0d cycles", plate_blocked));
      if (plate_blocked == 0) begin
        fail("bench: the plate was never held back by two complete buffers");
      end

      reset_statistics();
      for (int f = 0; f < 6; f++) begin
        push_frame(.width(40), .lines(4), .wait_plate(f % 2));
      end
      vary_idle(6 * 4 * 40 * 3);
      wait_drained();
      idle_percent[0] = 0;
      idle_percent[1] = 0;
    endtask

    // marker errors and resynchronization

    static task status_poller();
      logic [31:0] data;
      while (background_run) begin
        background_busy = 1;
        if ($urandom_range(2) == 0) begin
          write_register(REG_STATUS, 32'h3);
        end else begin
          read_register(REG_STATUS, data);
        end
        background_busy = 0;
        fab_cycles($urandom_range(4, 30));
      end
    endtask

    static task expect_status_error(int b, string what);
      logic [31:0] data;
      fab_cycles(12);
      read_register(REG_STATUS, data);
      if (!data[b]) begin
        fail($sformatf("%s: STATUS bit %0d is 0 after the error", what, b));
      end
      write_register(REG_STATUS, 32'h3);
      read_register(REG_STATUS, data);
      if (data[1:0] != 2'b00) begin
        fail($sformatf("%s: STATUS %08h after the write-one-to-clear", what, data));
      end
    endtask

    // a video frame is added whenever the plate is left with frames that no video frame takes
    static task drain_with_spare_video();
      real start;
      start = $realtime;
      while (stream_items[0].size() > 0 || stream_items[1].size() > 0 || expected.size() > 0) begin
        vid_cycles(64);
        if (stream_items[0].size() == 0 && stream_items[1].size() > 0 && expected.size() == 0) begin
          push_frame(.width(32), .lines(0), .video_lines(4), .wait_plate(0));
        end
        if ($realtime - start > 50000.0) begin
          fail("streams not drained with spare video frames");
          break;
        end
      end
    endtask

    static task test_markers();
      int count [2];
      logic [31:0] data;
      watchdog_ns = 100000.0;
      bring_up(grid_settings(32, 4));
      write_register(REG_STATUS, 32'h3);
      check_alignment = 1;
      idle_percent[0] = 10;
      idle_percent[1] = 10;
      push_frame(32, 4);
      push_frame(32, 4);
      wait_drained();

      count[0] = video_error_count;
      push_frame(.width(32), .lines(4), .short_video_line(1), .short_video_length(20));
      push_frame(32, 4);
      push_frame(32, 4);
      wait_drained();
      if (video_error_count != count[0] + 1) begin
        fail("short video line: no video marker error");
      end
      expect_status_error(0, "short video line");

      count[1] = plate_error_count;
      push_frame(.width(32), .lines(4), .short_plate_line(1), .short_plate_length(10));
      push_frame(32, 4);
      push_frame(32, 4);
      wait_drained();
      if (plate_error_count != count[1] + 1) begin
        fail("short plate line: no plate marker error");
      end
      expect_status_error(1, "short plate line");

      count[0] = video_error_count;
      push_frame(.width(32), .lines(4), .plate_sof(0));
      push_frame(32, 4);
      push_frame(32, 4);
      wait_drained();
      if (video_error_count != count[0] + 1) begin
        fail("missing plate start-of-frame: no video marker error");
      end
      expect_status_error(0, "missing plate start-of-frame");

      count[0] = video_error_count;
      push_frame(.width(32), .lines(4), .video_lines(5));
      push_frame(32, 4);
      push_frame(32, 4);
      wait_drained();
      if (video_error_count != count[0] + 1) begin
        fail("video frame longer than its plate frame: no video marker error");
      end

      count[0] = video_error_count;
      push_frame(.width(32), .lines(4), .bad_video_sol_line(1));
      push_frame(32, 4);
      wait_drained();
      if (video_error_count != count[0] + 1) begin
        fail("video line without start-of-line: no video marker error");
      end

      // the plate is a line into the next frame when the video line comes up short
      background_run = 1;
      fork
        status_poller();
      join_none
      idle_percent[0] = 0;
      idle_percent[1] = 0;
      reset_statistics();
      count[0] = video_error_count;
      push_frame(.width(32), .lines(4), .short_video_line(3), .short_video_length(12));
      push_frame(32, 4);
      push_frame(32, 4);
      push_frame(32, 4);
      wait_drained();
      if (video_error_count != count[0] + 1) begin
        fail("short last video line: no video marker error");
      end
      if (video_held_longest > 2 * 32 + 8) begin
        fail($sformatf("the video was held back for %0d cycles in one resynchronization", video_held_longest));
      end
      stop_background();

      // a video frame with missing lines meets a plate line without the start-of-frame flag; the plate
      // then reaches its next start-of-frame late, and the streams may restart a frame apart
      check_alignment = 0;
      count[0] = video_error_count;
      count[1] = misaligned_frames;
      push_frame(.width(32), .lines(4), .video_lines(1));
      for (int f = 0; f < 3; f++) begin
        push_frame(.width(32), .lines(4), .wait_plate(0));
      end
      drain_with_spare_video();
      if (video_error_count != count[0] + 1) begin
        fail("video frame with missing lines: no video marker error");
      end
      expect_status_error(0, "video frame with missing lines");
      note($sformatf("the largest distance from a marker error's frame to the frame that restarted was %0d frames",
                     flush_cost_largest));
      note($sformatf("after the video frame with missing lines, %0d video frames were keyed against the plate frame before",
                     misaligned_frames - count[1]));
    endtask

    // bank swaps

    static task coefficient_accesses(int count);
      ahb_result_t result;
      for (int k = 0; k < count; k++) begin
        ahb_do(request(COEFF_BASE + 12'(32 * $urandom_range(63) + 4 * $urandom_range(7)), 1'($urandom), $urandom),
               result);
      end
    endtask

    static task test_swap();
      settings_t s;
      logic [31:0] data;
      int target;
      int bank;
      watchdog_ns = 80000.0;
      bring_up(grid_settings(32, 8));
      for (int k = 0; k < 5; k++) begin
        target = plate_sof_count + 1;
        push_frame(32, 8);
        fill_shadow();
        wait (plate_sof_count >= target);
        s = (k == 3) ? random_settings(32, 8) : grid_settings(32, 8);
        write_settings(s, 1);
        request_update(1, 1, 1);
        expect_frame(target, "a swap");
      end
      push_frame(32, 8);
      wait_drained();
      wait_update_idle();

      // the video stopped while a swap is pending
      bank = current_bank();
      request_update(1, 1, 0);
      fab_cycles(20);
      read_register(REG_CONTROL, data);
      if (data[1:0] != 2'b11) begin
        fail($sformatf("CONTROL reads %08h with a swap pending", data));
      end
      coefficient_accesses(12);
      write_register(REG_ALPHA_MIN, 32'($urandom_range(100)));
      read_register(REG_ALPHA_MIN, data);
      #(2000.0);
      coefficient_accesses(12);
      read_register(REG_STATUS, data);
      if (data[2] != 1'(bank)) begin
        fail("ACTIVE_BANK changed before the pending swap took effect");
      end
      push_frame(32, 8);
      wait_update_idle();
      check_shadow(0, 8);
      wait_drained();
      fab_cycles(40);
      read_register(REG_STATUS, data);
      if (data[2] == 1'(bank)) begin
        fail("ACTIVE_BANK did not change after the swap");
      end
    endtask

    // register port

    static task test_ahb();
      ahb_result_t result;
      logic [31:0] data;
      int width_values [10] = '{0, 31, 32, 33, 2047, 2048, 2049, 4096, 8191, -1};
      logic [11:0] sized [2];
      logic [11:0] addr;
      int r;
      logic [191:0] row;
      watchdog_ns = 80000.0;
      reset_both();
      read_all_registers();
      init_banks(grid_settings(32, 4));

      // masks and limits
      for (int a = REG_ACTIVE_WIDTH; a <= REG_ROW_BOUND + 24; a += 4) begin
        if (register_mapped(12'(a))) begin
          write_register(12'(a), 32'hFFFFFFFF);
          read_register(12'(a), data);
          write_register(12'(a), $urandom);
          read_register(12'(a), data);
        end
      end
      foreach (width_values[i]) begin
        write_register(REG_ACTIVE_WIDTH, 32'(width_values[i]));
        read_register(REG_ACTIVE_WIDTH, data);
      end
      write_register(REG_ID, $urandom);
      write_register(REG_STATUS, 32'hFFFFFFF0);
      read_all_registers();

      // unmapped offsets, wrong sizes and unaligned addresses
      for (int k = 0; k < 16; k++) begin
        addr = (k < 4) ? unmapped_address() : 12'(12'h060 + 4 * $urandom_range(487));
        ahb_do(request(addr, 1, $urandom), result);
        ahb_do(request(addr, 0), result);
      end
      sized[0] = REG_MATTE_GAIN;
      sized[1] = COEFF_BASE + 12'(32 * 5 + 4);
      for (int i = 0; i < 2; i++) begin
        for (int size = 0; size < 8; size++) begin
          if (size != 2) begin
            ahb_do(request(sized[i], 1, $urandom, 3'(size)), result);
            ahb_do(request(sized[i], 0, 0, 3'(size)), result);
          end
        end
        for (int offset = 1; offset < 4; offset++) begin
          ahb_do(request(sized[i] + 12'(offset), 1, $urandom), result);
          ahb_do(request(sized[i] + 12'(offset), 0), result);
          ahb_do(request(sized[i] + 12'(offset), 1, $urandom, 3'(offset == 2 ? 1 : 0)), result);
        end
      end
      read_all_registers();
      check_shadow(5, 1);

      // IDLE and BUSY under hsel, and another slave's transfers
      ahb_do(request(REG_MATTE_GAIN, 1, $urandom, 3'd2, 2'b00, 1), result);
      ahb_do(request(REG_MATTE_GAIN, 1, $urandom, 3'd2, 2'b01, 1), result);
      ahb_do(request(REG_MATTE_GAIN, 0, 0, 3'd2, 2'b01, 1), result);
      ahb_do(request(REG_MATTE_GAIN, 1, $urandom, 3'd2, 2'b10, 0), result);
      read_register(REG_MATTE_GAIN, data);

      // back-to-back mix
      for (int k = 0; k < 400; k++) begin
        case ($urandom_range(11))
          0, 1: void'(ahb_post(request(REG_MATTE_GAIN + 12'(4 * $urandom_range(2)), 1, $urandom)));
          2, 3: void'(ahb_post(request(random_register(), 0)));
          4: void'(ahb_post(request(unmapped_address(), 1'($urandom), $urandom)));
          5: void'(ahb_post(request(REG_MATTE_CLIP + 12'($urandom_range(1, 3)), 1'($urandom), $urandom)));
          6: void'(ahb_post(request(12'($urandom), 1'($urandom), $urandom, 3'($urandom), 2'($urandom), 0)));
          7: void'(ahb_post(request(12'($urandom), 1'($urandom), $urandom, 3'($urandom), 2'($urandom_range(1)), 1)));
          8: void'(ahb_post(request(COEFF_BASE + 12'(32 * $urandom_range(63) + 4 * $urandom_range(7)), 0)));
          9: post_row($urandom_range(63), random_row());
          10: void'(ahb_post(request(REG_STATUS, 1, 32'h3)));
          default: void'(ahb_post(request(REG_COLUMN_BOUND + 12'(4 * $urandom_range(6)), 1, $urandom)));
        endcase
        if ($urandom_range(15) == 0) begin
          ahb_wait_all();
          fab_cycles($urandom_range(3));
        end
      end
      ahb_wait_all();
      read_all_registers();

      // every row at the full rate, then read back
      fill_shadow();
      check_shadow();

      // the staging row holds until word 5
      r = $urandom_range(63);
      row = random_row();
      for (int w = 0; w < 5; w++) begin
        void'(ahb_post(request(COEFF_BASE + 12'(32 * r + 4 * w), 1, row[32 * w +: 32])));
      end
      ahb_wait_all();
      check_shadow(r, 1);
      write_register(COEFF_BASE + 12'(32 * r + 20), row[191:160]);
      check_shadow(r, 1);

      // reads right behind a row write
      for (int k = 0; k < 8; k++) begin
        r = $urandom_range(63);
        post_row(r, random_row());
        for (int w = 0; w < 8; w++) begin
          void'(ahb_post(request(COEFF_BASE + 12'(32 * r + 4 * w), 0)));
        end
      end
      ahb_wait_all();

      // a commit right behind a read of its own region, the staging row written before the read
      for (int k = 0; k < 8; k++) begin
        r = $urandom_range(63);
        row = random_row();
        for (int w = 0; w < 5; w++) begin
          void'(ahb_post(request(COEFF_BASE + 12'(32 * r + 4 * w), 1, row[32 * w +: 32])));
        end
        void'(ahb_post(request(COEFF_BASE + 12'(32 * r + 4 * $urandom_range(7)), 0)));
        void'(ahb_post(request(COEFF_BASE + 12'(32 * r + 20), 1, row[191:160])));
        for (int w = 0; w < 8; w++) begin
          void'(ahb_post(request(COEFF_BASE + 12'(32 * r + 4 * w), 0)));
        end
      end
      ahb_wait_all();

      // words 6 and 7
      r = $urandom_range(63);
      write_register(COEFF_BASE + 12'(32 * r + 24), $urandom);
      write_register(COEFF_BASE + 12'(32 * r + 28), $urandom);
      check_shadow(r, 1);

      // the streams still key with what the port wrote
      s_after_ahb = grid_settings(32, 4);
      write_settings(s_after_ahb);
      request_update(1);
      push_frame(32, 4);
      wait_drained();
      wait_update_idle();
    endtask


    // video reset

    // the restore after a reset that cuts a waiting settings request has a lower bound, since that request
    // falls at least two fab_clk edges after the second stage of the reset synchronizer, its channel then stays
    // busy for 4 fab_clk cycles, and the restore request passes a two-stage synchronizer
    static function void check_restore_after_abort(string what);
      real earliest;
      earliest = early_reset_time - vid_period + 6.0 * fab_period + 2.0 * vid_period;
      if (verbose) begin
        note($sformatf("%s: restore %0.1f ns after the early reset", what, restore_time - early_reset_time));
      end
      if (restore_time < earliest - 0.001) begin
        fail($sformatf("%s: the restore raised the readys %0.1f ns after the early reset, at least %0.1f ns expected",
                       what, restore_time - early_reset_time, earliest - early_reset_time));
      end
    endfunction

    static task test_video_reset();
      settings_t s;
      int mark;
      logic [31:0] data;
      ahb_result_t result;
      int base;
      int r [2];
      watchdog_ns = 100000.0;
      bring_up(grid_settings(32, 4));

      // in mid-traffic, with the register port in use during the reset
      for (int k = 0; k < 3; k++) begin
        idle_percent[0] = 15;
        idle_percent[1] = 15;
        base = plate_sof_count;
        for (int f = 0; f < 4; f++) begin
          push_frame(32, 4);
        end
        wait (plate_sof_count > base + 1);
        vid_cycles($urandom_range(5, 60));
        idle_percent[0] = 0;
        idle_percent[1] = 0;
        wait_vid_phase();
        fork
          video_reset(real'(k == 0 ? 40 : 4 + 6 * k) * vid_period);
          begin
            fab_cycles(4);
            write_register(REG_MATTE_GAIN, $urandom);
            read_register(REG_MATTE_GAIN, data);
            read_register(REG_STATUS, data);
            coefficient_accesses(3);
          end
        join
        wait_restored();
        wait_drained();
        read_register(REG_STATUS, data);
      end

      // a pending update with a swap is applied with the restore, at several phases of fab_clk
      for (int k = 0; k < 6; k++) begin
        wait_update_idle();
        repair_shadow();
        s = grid_settings(32, 4);
        write_settings(s, 1);
        request_update(1, 1, 0);
        fab_cycles(20);
        read_register(REG_CONTROL, data);
        if (data[1:0] != 2'b11) begin
          fail($sformatf("CONTROL reads %08h with a swap pending and no frame", data));
        end
        shift_fab_phase(0.4 * real'(k) + 0.1 * real'($urandom_range(3)));
        wait_vid_phase();
        video_reset(4.0 * vid_period);
        wait_restored();
        check_restore_after_abort("a reset while an update with a swap waits");
        wait_update_idle();
        push_frame(32, 4);
        push_frame(32, 4);
        wait_drained();
        fab_cycles(20);
        read_register(REG_STATUS, data);
      end

      // a second reset stepped across the restore of the first and the cycles after it
      for (int k = 0; k < 16; k++) begin
        if (k % 4 == 1) begin
          wait_update_idle();
          repair_shadow();
          write_settings(grid_settings(32, 4), 1);
          request_update(k % 8 == 1, 0, 0);
          fab_cycles(20);
        end
        wait_vid_phase();
        video_reset(4.0 * vid_period);
        #(2.0 * real'(k) + real'($urandom_range(1000)) / 1000.0);
        video_reset(4.0 * vid_period);
        recover(0);
        wait_update_idle();
        push_frame(32, 4);
        push_frame(32, 4);
        wait_drained();
      end

      // both streams offered from the first cycle after the release: the video's start-of-frame at the
      // plate's edge, so the plate discards its own, and then a cycle after it, so the plate falls behind
      for (int k = 0; k < 2; k++) begin
        wait_vid_phase();
        fork
          video_reset(6.0 * vid_period);
          begin
            wait (video_mode == MODE_RESET);
            if (k == 1) begin
              mark_counter++;
              mark = mark_counter;
              push_wait(0, mark);
              fork
                begin
                  wait (video_mode == MODE_RUN);
                  marks[mark] = 1;
                end
              join_none
            end
            push_frame(.width(32), .lines(4), .wait_plate(0));
            push_frame(.width(32), .lines(4), .wait_plate(0));
            push_frame(.width(32), .lines(4), .wait_plate(0));
          end
        join
        wait_restored();
        wait_drained();
      end
      if (discarded_plate_sof == 0 || behind_count == 0) begin
        fail($sformatf("bench: %0d plate start-of-frames discarded and the plate %0d times behind after the resets",
                       discarded_plate_sof, behind_count));
      end

      // a reset while a coefficient access waits
      r[0] = $urandom_range(63);
      r[1] = (r[0] + 1 + $urandom_range(62)) % 64;
      post_row(r[0], random_row());
      post_row(r[1], random_row());
      void'(ahb_post(request(COEFF_BASE + 12'(32 * r[0]), 0)));
      fab_cycles(7);
      wait_vid_phase();
      video_reset(4.0 * vid_period);
      ahb_wait_all();
      wait_restored();
      fab_cycles(20);
      check_shadow(r[0], 1);
      check_shadow(r[1], 1);
      repair_shadow();
      push_frame(32, 4);
      wait_drained();
    endtask

    // fabric reset

    static task test_fabric_reset();
      ahb_request_t first;
      ahb_result_t result;
      logic [31:0] data;
      logic [31:0] gain;
      int id;
      int r;
      watchdog_ns = 100000.0;
      bring_up(grid_settings(32, 4));
      idle_percent[0] = 20;
      idle_percent[1] = 20;
      streaming_run = 1;
      fork
        keep_streaming();
      join_none
      for (int k = 0; k < 8; k++) begin
        background_run = 1;
        fork
          background_traffic();
        join_none
        fab_cycles($urandom_range(20, 120));
        case (k % 4)
          1: begin
            stop_background();
            r = $urandom_range(63);
            post_row(r, random_row());
            fab_cycles($urandom_range(5, 10));
          end
          2: begin
            stop_background();
            wait_update_idle();
            write_settings(grid_settings(32, 4), 1);
            request_update(0, 0, 0);
            fab_cycles($urandom_range(0, 6));
          end
          3: begin
            stop_background();
            void'(ahb_post(request(COEFF_BASE + 12'(32 * $urandom_range(63)), 0)));
            fab_cycles($urandom_range(1, 4));
          end
          default: begin
          end
        endcase
        gain = $urandom;
        first = (k % 2 == 0) ? request(REG_MATTE_GAIN, 1, gain) : request(REG_ID, 0);
        fab_reset_traffic = 1;
        fabric_reset(4, 1, first, id);
        fab_reset_traffic = 0;
        stop_background();
        ahb_wait(id, result);
        if (result.aborted || result.error) begin
          fail("the transfer in the first cycle after the fabric reset was not taken");
        end
        read_all_registers();
        repair_shadow();
        wait_update_idle();
        write_settings(grid_settings(32, 4), 1);
        request_update(0);
        fab_cycles(40);
      end

      // a video reset after the fabric resets, whose copy of the bank was reset
      streaming_run = 0;
      wait_drained();
      wait_update_idle();
      push_frame(32, 4);
      push_frame(32, 4);
      wait_vid_phase();
      video_reset(4.0 * vid_period);
      wait_restored();
      wait_drained();
      wait_update_idle();
    endtask

    // resets at their minimum length from a random state


    // after a reset, settings of the test's width, and an active bank without open rows: a bank that
    // holds one is swapped into the shadow by the same update and read back
    static task recover(int kind);
      bit swap;
      if (kind != 1) begin
        wait_restored();
      end
      if (kind == 2) begin
        read_all_registers();
      end
      if (current_bank() < 0) begin
        push_frame(32, 8);
        wait_drained();
      end
      fab_cycles(12);
      repair_shadow();
      swap = !bank_settled(current_bank());
      if (kind != 0 || swap) begin
        wait_update_idle();
        write_settings(grid_settings(32, 8));
        request_update(swap);
        push_frame(32, 8);
        wait_update_idle();
        if (swap) begin
          wait_drained();
          repair_shadow();
        end
      end
    endtask

    static task test_reset_min();
      int kind;
      int id;
      real offset;
      int both_count;
      watchdog_ns = 200000.0;
      bring_up(grid_settings(32, 8));
      streaming_lines = 8;
      both_count = 0;
      for (int k = 0; k < 21; k++) begin
        idle_percent[0] = $urandom_range(40);
        idle_percent[1] = $urandom_range(40);
        streaming_run = 1;
        background_run = 1;
        fork
          keep_streaming();
          background_traffic();
        join_none
        #(real'($urandom_range(100, 700)));
        kind = (k < 3) ? k : $urandom_range(2);
        if (kind == 0) begin
          // commits cut by this reset are the handshake test's subject; here the port settles first, so that
          // no open row can become the active bank while the streams run on
          stop_background();
          fab_cycles(20);
          wait_vid_phase();
          video_reset(4.0 * vid_period);
          wait_restored();
          streaming_run = 0;
          recover(kind);
        end else if (kind == 1) begin
          shift_fab_phase(fab_period * real'($urandom_range(999)) / 1000.0);
          fabric_reset(2, 0, '0, id);
          streaming_run = 0;
          stop_background();
          recover(kind);
        end else begin
          streaming_run = 0;
          background_run = 0;
          wait_vid_phase();
          clear_streams();
          offset = real'($urandom_range(4000)) / 1000.0 - 2.0;
          fork
            begin
              if (offset < 0.0) begin
                #(-offset);
              end
              video_reset(4.0 * vid_period);
            end
            begin
              if (offset > 0.0) begin
                #(offset);
              end
              fabric_reset(2, 0, '0, id);
            end
          join
          stop_background();
          wait_restored();
          // the defaults, over a full line, whenever bank 0 holds no open row
          if (both_count % 6 == 0 && bank_settled(current_bank())) begin
            push_frame(1920, 4);
            wait_drained();
            both_count++;
          end else if (both_count % 6 != 0) begin
            both_count++;
          end
          recover(kind);
        end
        streaming_run = 0;
        vid_cycles(32);
      end
      stop_background();
      streaming_run = 0;
      wait_drained();
    endtask

    // resets stepped across each handshake between the clocks

    static task start_reset(int kind);
      int id;
      if (kind != 1) begin
        clear_streams();
      end
      case (kind)
        0: begin
          @(posedge vid_clk);
          #(0.3 * vid_period);
          video_reset(4.0 * vid_period);
        end
        1: begin
          fabric_reset(2, 0, '0, id);
        end
        default: begin
          fork
            begin
              @(posedge vid_clk);
              #(0.3 * vid_period);
              video_reset(4.0 * vid_period);
            end
            fabric_reset(2, 0, '0, id);
          join
        end
      endcase
    endtask


    static task settings_handshake_case(int kind, real delay);
      wait_drained();
      wait_update_idle();
      write_settings(grid_settings(32, 8), 1);
      @(posedge fab_clk);
      fork
        request_update(0, 0, 0);
        begin
          #(25.0);
          push_frame(32, 8);
        end
        begin
          #(delay);
          start_reset(kind);
        end
      join
      recover(kind);
      push_frame(32, 8);
      wait_drained();
      wait_update_idle();
    endtask

    static task write_handshake_case(int kind, real delay);
      int r [2];
      r[0] = $urandom_range(63);
      r[1] = (r[0] + 1 + $urandom_range(62)) % 64;
      wait_update_idle();
      @(posedge fab_clk);
      fork
        begin
          post_row(r[0], random_row());
          post_row(r[1], random_row());
          ahb_wait_all();
        end
        begin
          #(delay);
          start_reset(kind);
        end
      join
      recover(kind);
      check_shadow(r[0], 1);
      check_shadow(r[1], 1);
      push_frame(32, 8);
      wait_drained();
    endtask

    static task read_handshake_case(int kind, real delay);
      ahb_result_t result;
      logic [11:0] addr;
      addr = COEFF_BASE + 12'(32 * $urandom_range(63) + 4 * $urandom_range(5));
      wait_update_idle();
      @(posedge fab_clk);
      fork
        ahb_do(request(addr, 0), result);
        begin
          #(delay);
          start_reset(kind);
        end
      join
      recover(kind);
      ahb_do(request(addr, 0), result);
      push_frame(32, 8);
      wait_drained();
    endtask

    static task test_reset_handshake();
      ahb_result_t result;
      real t0;
      real settings_span;
      int write_waits;
      int read_waits;
      real unit;
      int steps;
      watchdog_ns = 400000.0;
      bring_up(grid_settings(32, 8));

      // length of each handshake without a reset
      wait_update_idle();
      write_settings(grid_settings(32, 8), 1);
      @(posedge fab_clk);
      t0 = $realtime;
      fork
        request_update(0, 0, 0);
        begin
          #(25.0);
          push_frame(32, 8);
        end
      join
      wait_update_idle();
      settings_span = $realtime - t0;
      wait_drained();
      post_row(1, random_row());
      post_row(2, random_row());
      ahb_wait_all();
      write_waits = ahb_results[ahb_next_id - 6].waits;
      ahb_do(request(COEFF_BASE + 12'(32 * 2), 0), result);
      read_waits = result.waits;
      note($sformatf("handshakes: settings %0.1f ns, second row write %0d wait states, read %0d wait states",
                     settings_span, write_waits, read_waits));

      for (int kind = 0; kind < 3; kind++) begin
        unit = (kind == 1) ? fab_period : vid_period;
        steps = int'((settings_span + 6.0 * fab_period) / unit) + 1;
        for (int step = 0; step < steps; step++) begin
          settings_handshake_case(kind, real'(step) * unit);
        end
        steps = int'((real'(12 + write_waits + 10) * fab_period) / unit) + 1;
        for (int step = 0; step < steps; step++) begin
          write_handshake_case(kind, real'(step) * unit);
        end
        steps = int'((real'(read_waits + 6) * fab_period) / unit) + 1;
        for (int step = 0; step < steps; step++) begin
          read_handshake_case(kind, real'(step) * unit);
        end
      end
    endtask

    // updates requested around a frame start

    static task test_settings();
      settings_t s;
      logic [31:0] data;
      int base;
      real target;
      real wait_start;
      int widths [3] = '{40, 32, 56};
      watchdog_ns = 100000.0;
      bring_up(grid_settings(32, 4));
      for (int f = 0; f < 150; f++) begin
        push_frame(32, 4);
      end
      for (int i = 0; i < 28; i++) begin
        wait_start = $realtime;
        while (both_open() && $realtime - wait_start < 1000.0) begin
          vid_cycles(4);
        end
        wait_update_idle();
        s = grid_settings(32, 4);
        write_settings(s, 1);
        base = plate_sof_count;
        wait (plate_sof_count > base);
        target = plate_sof_time + 128.0 * vid_period + real'(i - 14) * vid_period - 1.5 * fab_period;
        if (target > $realtime) begin
          #(target - $realtime);
        end
        request_update(i % 3 == 0, 0, 0);
      end

      // a swap with new boundaries between the plate's and the video's start-of-frame
      for (int i = 0; i < 3; i++) begin
        wait_update_idle();
        s = grid_settings(32, 4);
        for (int b = 0; b < 7; b++) begin
          s.column_bound[b] = 11'($urandom_range(32));
          s.row_bound[b] = 12'($urandom_range(4));
        end
        write_settings(s, 1);
        base = plate_sof_count;
        wait (plate_sof_count > base);
        #(4.0 * vid_period);
        request_update(1, 0, 0);
        expect_frame(base + 1, "a swap with new boundaries");
      end
      wait_drained();

      // width changes
      foreach (widths[k]) begin
        wait_update_idle();
        s = grid_settings(widths[k], 4);
        write_settings(s, 1);
        request_update(0);
        push_frame(widths[k], 4);
        push_frame(widths[k], 4);
        wait_drained();
      end

      // register writes and CONTROL requests while an update is pending
      wait_update_idle();
      s = grid_settings(32, 4);
      write_settings(s, 1);
      request_update(0, 1, 0);
      write_register(REG_MATTE_GAIN, 32'(16'h0c00 + $urandom_range(16'h2400)));
      write_register(REG_CONTROL, 32'h3);
      fab_cycles(10);
      read_register(REG_CONTROL, data);
      if (data[1:0] != 2'b01) begin
        fail($sformatf("CONTROL reads %08h after a request while an update was pending", data));
      end
      push_frame(32, 4);
      wait_drained();
      request_update(0);
      push_frame(32, 4);
      wait_drained();
      wait_update_idle();
    endtask

    // reference vectors, by function and through the block

    static task test_vectors();
      int fd;
      int bad;
      int blocks;
      int v;
      logic [343:0] x;
      logic [47:0] got;
      settings_t s;
      watchdog_ns = 1500000.0;
      fd = $fopen(vector_file, "r");
      if (fd == 0) begin
        fail($sformatf("cannot read %s", vector_file));
        return;
      end
      $fclose(fd);
      $readmemh(vector_file, vectors);
      bad = 0;
      for (int n = 0; n < 4096; n++) begin
        x = vectors[n];
        if (x[343:340] != 0) begin
          fail($sformatf("vector %0d has nonzero top bits", n));
        end
        got = key_pixel(x[339:310], x[309:280], int'(x[279:264]), int'(x[263:252]), int'(x[251:240]), x[239:48]);
        if (got !== x[47:0]) begin
          bad++;
          fail($sformatf("vector %0d: the functions give %012h, the reference model %012h", n, got, x[47:0]));
        end
      end
      note($sformatf("4096 vectors checked against the functions, %0d differ", bad));

      bring_up(grid_settings(32, 4));
      for (int j = 0; j < 64; j++) begin
        post_row(j, vectors[j][239:48]);
      end
      ahb_wait_all();
      blocks = 64;
      s = default_settings();
      s.width = 32;
      for (int b = 0; b < blocks; b++) begin
        for (int j = 0; j < 64; j++) begin
          v = 64 * b + j;
          wait_update_idle();
          if (j > 0 && b + 1 < blocks) begin
            post_row(j - 1, vectors[v + 63][239:48]);
          end
          s.gain = vectors[v][279:264];
          s.clip = vectors[v][263:252];
          s.alpha_min = vectors[v][251:240];
          for (int i = 0; i < 7; i++) begin
            s.column_bound[i] = (i < j % 8) ? 11'd0 : 11'd2047;
            s.row_bound[i] = (i < j / 8) ? 12'd0 : 12'd4095;
          end
          write_settings(s, 1);
          request_update(j == 0, 0, 1);
          push_frame(.width(32), .lines(4), .vector(v));
        end
        if (b + 1 < blocks) begin
          wait_update_idle();
          post_row(63, vectors[64 * (b + 1) + 63][239:48]);
          ahb_wait_all();
        end
      end
      wait_drained(400000.0);
      wait_update_idle();
      note($sformatf("%0d vectors through the block, %0d differ", vector_checked, vector_mismatch));
      if (vector_checked != 4096) begin
        fail($sformatf("only %0d of the 4096 vectors came out of the block", vector_checked));
      end
    endtask

    static task run_test();
      case (test_name)
        "workload": test_workload();
        "handover": test_handover();
        "stalls": test_stalls();
        "markers": test_markers();
        "swap": test_swap();
        "ahb": test_ahb();
        "video_reset": test_video_reset();
        "fabric_reset": test_fabric_reset();
        "reset_min": test_reset_min();
        "reset_handshake": test_reset_handshake();
        "settings": test_settings();
        "vectors": test_vectors();
        default: fail($sformatf("unknown test %s", test_name));
      endcase
      wait_drained();
      ahb_wait_all();
      note($sformatf("%0d transfers processed, %0d video transfers discarded, %0d AHB transfers, %0d open choices",
                     processed_count, discarded_video, ahb_transfer_count, forks_opened));
        note($sformatf("%0d video and %0d plate marker errors, %0d plate start-of-frames discarded, the plate %0d times behind, %0d restores",
                       video_error_count, plate_error_count, discarded_plate_sof, behind_count, restore_count));
    endtask

  endclass

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("vectors=%s", vector_file));
    void'($value$plusargs("period_ns=%f", vid_period));
    verbose = $test$plusargs("verbose");
    void'($value$plusargs("trace_from=%f", trace_from));
    void'($value$plusargs("trace_to=%f", trace_to));
    void'($urandom(seed));
    for (int b = 0; b < 2; b++) begin
      buffer_state[b] = BUFFER_EMPTY;
      buffer_sof[b] = 0;
      buffer_frame[b] = 0;
      for (int r = 0; r < 64; r++) begin
        coefficient_row[b][r] = '0;
        coefficient_other[b][r] = '0;
        coefficient_known[b][r] = 0;
        coefficient_uncertain[b][r] = 0;
      end
    end
    for (int w = 0; w < 5; w++) begin
      staging[w] = '0;
    end
    address_phase = '0;
    data_phase = '0;
    offer_set = default_settings();
    fab_registers = default_settings();
    fab_held_set = default_settings();
    held_before_reset_set = default_settings();
    for (int h = 0; h < 2; h++) begin
      hypothesis[h] = '0;
      hypothesis[h].plate_set = default_settings();
      hypothesis[h].video_set = default_settings();
      hypothesis[h].buffer_set[0] = default_settings();
      hypothesis[h].buffer_set[1] = default_settings();
    end
    $display("test %s, seed %0d, vid_clk period %0.3f ns, fab_clk period %0.3f ns", test_name, seed, vid_period,
             fab_period);
    fork
      run_vid_clock();
      run_fab_clock();
      run_watchdog();
    join_none
    bench::run_test();
    finish_run();
  end

endmodule
