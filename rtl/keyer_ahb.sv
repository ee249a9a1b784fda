module keyer_ahb
  import keyer_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic           fab_clk,
  input  logic           fab_rst_n,
  input  logic           ahb_hsel,
  input  logic [11:0]    ahb_haddr,
  input  logic [1:0]     ahb_htrans,
  input  logic           ahb_hwrite,
  input  logic [2:0]     ahb_hsize,
  input  logic [31:0]    ahb_hwdata,
  input  logic           ahb_hready,
  output logic [31:0]    ahb_hrdata,
  output logic           ahb_hreadyout,
  output logic           ahb_hresp,
  output logic           fab_set_start,
  output logic           fab_set_restore,
  output settings_t      fab_set,
  input  logic           fab_set_idle,
  input  logic           fab_set_done,
  input  logic           fab_set_abort,
  output logic           fab_write_start,
  output logic [5:0]     fab_write_region,
  output logic [191:0]   fab_write_row,
  input  logic           fab_write_idle,
  input  logic           fab_write_done,
  input  logic           fab_write_abort,
  output logic           fab_read_start,
  output logic [5:0]     fab_read_region,
  output logic [2:0]     fab_read_word,
  input  logic           fab_read_idle,
  input  logic           fab_read_done,
  input  logic [31:0]    fab_read_data,
  input  logic           fab_read_abort,
  input  logic           fab_video_not_ready,
  input  logic           fab_video_error,
  input  logic           fab_plate_error
);

  localparam logic [12:0] MAX_ACTIVE_WIDTH = 13'(4096 / LANES);

  localparam logic [8:0] ID_INDEX = 9'd0;
  localparam logic [8:0] CONTROL_INDEX = 9'd1;
  localparam logic [8:0] STATUS_INDEX = 9'd2;
  localparam logic [8:0] ACTIVE_WIDTH_INDEX = 9'd4;
  localparam logic [8:0] MATTE_GAIN_INDEX = 9'd5;
  localparam logic [8:0] MATTE_CLIP_INDEX = 9'd6;
  localparam logic [8:0] ALPHA_MIN_INDEX = 9'd7;
  localparam logic [8:0] COLUMN_BOUND_INDEX = 9'd8;
  localparam logic [8:0] ROW_BOUND_INDEX = 9'd16;

  localparam logic [2:0] COMMIT_WORD = 3'd5;

  typedef enum logic [3:0] {
    PHASE_IDLE,
    PHASE_WRITE,
    PHASE_READ,
    PHASE_READ_LAST,
    PHASE_ERROR,
    PHASE_ERROR_LAST,
    PHASE_WRITE_WAIT,
    PHASE_READ_WAIT,
    PHASE_READ_CHANNEL
  } phase_t;

  logic rst;

  assign rst = !fab_rst_n;

  // register file
  logic [12:0]      active_width_q;
  logic [15:0]      gain_q;
  logic [11:0]      clip_q;
  logic [11:0]      alpha_min_q;
  logic [6:0][10:0] column_bound_q;
  logic [6:0][11:0] row_bound_q;
  logic             video_error_q;
  logic             plate_error_q;

  // update state
  logic      update_pending_q;
  logic      swap_pending_q;
  logic      update_loaded_q;
  logic      active_bank_q;
  logic      set_restore_q;
  logic      set_with_update_q;
  settings_t held_q;
  settings_t held_next;
  logic      held_valid_q;

  // data phase
  phase_t        phase_q;
  logic [11:2]   address_q;
  logic          hreadyout_q;
  logic          hresp_q;
  logic [31:0]   hrdata_q;
  logic          write_flight_q;
  logic [191:0]  row_q;
  logic [5:0]    write_region_q;
  logic [5:0]    read_region_q;
  logic [2:0]    read_word_q;

  // address phase decode
  logic       transfer;
  logic       word_transfer;
  logic [8:0] register_index;
  logic       register_mapped;

  assign transfer = ahb_hsel && ahb_hready && ahb_htrans[1];
  assign word_transfer = (ahb_hsize == 3'b010) && (ahb_haddr[1:0] == 2'b00);
  assign register_index = ahb_haddr[10:2];
  assign register_mapped = (register_index <= STATUS_INDEX)
                        || ((register_index >= ACTIVE_WIDTH_INDEX) && (register_index <= COLUMN_BOUND_INDEX + 9'd6))
                        || ((register_index >= ROW_BOUND_INDEX) && (register_index <= ROW_BOUND_INDEX + 9'd6));

  // completing writes
  logic       register_write;
  logic       coefficient_write;
  logic [8:0] write_index;

  assign register_write = (phase_q == PHASE_WRITE) && !address_q[11];
  assign coefficient_write = (phase_q == PHASE_WRITE) && address_q[11] && (address_q[4:3] != 2'b11);
  assign write_index = address_q[10:2];
  assign fab_write_start = coefficient_write && (address_q[4:2] == COMMIT_WORD);

  // update request, ignored while one is pending
  logic control_write;
  logic update_finish;
  logic update_request;

  assign control_write = register_write && (write_index == CONTROL_INDEX) && (ahb_hwdata[1:0] != 2'b00);
  assign update_finish = fab_set_done && (!set_restore_q || set_with_update_q);
  assign update_request = control_write && (!update_pending_q || update_finish);

  // channel conditions
  // a commit in its last data cycle starts its request at the coming edge, so
  // it counts as a write in flight for the transfer whose address phase it overlaps
  logic commit_phase;
  logic update_unstarted;
  logic update_waiting;
  logic coefficient_blocked;
  logic stage_allowed;
  logic commit_allowed;
  logic read_allowed;

  assign commit_phase = (phase_q == PHASE_WRITE) && address_q[11] && (address_q[4:2] == COMMIT_WORD);

  // an update that has not started goes ahead of new coefficient requests, so a
  // stream of accesses cannot hold it back. a CONTROL write in its data phase
  // already counts for the address phase that it overlaps.
  assign update_unstarted = update_pending_q && !update_loaded_q;
  assign update_waiting = update_unstarted || update_request;
  assign coefficient_blocked = swap_pending_q || (update_request && ahb_hwdata[1]) || fab_video_not_ready;
  assign stage_allowed = !write_flight_q && !commit_phase;
  assign commit_allowed = fab_write_idle && !commit_phase && !update_waiting;
  assign read_allowed = !write_flight_q && !commit_phase && fab_read_idle && !update_waiting;

  // next data phase
  phase_t      address_phase;
  logic        address_read_start;
  phase_t      phase_next;
  logic [10:2] read_address;

  always_comb begin
    address_phase = PHASE_IDLE;
    address_read_start = 1'b0;

    if (!transfer) begin
      address_phase = PHASE_IDLE;
    end else if (!word_transfer) begin
      address_phase = PHASE_ERROR;
    end else if (!ahb_haddr[11]) begin
      if (!register_mapped) begin
        address_phase = PHASE_ERROR;
      end else if (ahb_hwrite) begin
        address_phase = PHASE_WRITE;
      end else begin
        address_phase = PHASE_READ;
      end
    end else if (coefficient_blocked) begin
      address_phase = PHASE_ERROR;
    end else if (ahb_haddr[4:3] == 2'b11) begin
      if (ahb_hwrite) begin
        address_phase = PHASE_WRITE;
      end else begin
        address_phase = PHASE_READ;
      end
    end else if (ahb_hwrite) begin
      if ((ahb_haddr[4:2] == COMMIT_WORD) ? commit_allowed : stage_allowed) begin
        address_phase = PHASE_WRITE;
      end else begin
        address_phase = PHASE_WRITE_WAIT;
      end
    end else if (read_allowed) begin
      address_phase = PHASE_READ_CHANNEL;
      address_read_start = 1'b1;
    end else begin
      address_phase = PHASE_READ_WAIT;
    end
  end

  always_comb begin
    phase_next = phase_q;
    fab_read_start = 1'b0;
    read_address = address_q[10:2];

    if (hreadyout_q) begin
      phase_next = address_phase;
      fab_read_start = address_read_start;
      read_address = ahb_haddr[10:2];
    end else begin
      case (phase_q)
        PHASE_READ: begin
          phase_next = PHASE_READ_LAST;
        end
        PHASE_ERROR: begin
          phase_next = PHASE_ERROR_LAST;
        end
        PHASE_WRITE_WAIT: begin
          if (fab_video_not_ready) begin
            phase_next = PHASE_ERROR;
          end else if (address_q[4:2] == COMMIT_WORD ? commit_allowed : stage_allowed) begin
            phase_next = PHASE_WRITE;
          end
        end
        PHASE_READ_WAIT: begin
          if (fab_video_not_ready) begin
            phase_next = PHASE_ERROR;
          end else if (read_allowed) begin
            phase_next = PHASE_READ_CHANNEL;
            fab_read_start = 1'b1;
          end
        end
        PHASE_READ_CHANNEL: begin
          if (fab_read_done) begin
            phase_next = PHASE_READ_LAST;
          end else if (fab_read_abort) begin
            phase_next = PHASE_ERROR;
          end
        end
        default: begin
          phase_next = PHASE_IDLE;
        end
      endcase
    end
  end

  // response flops
  always_ff @(posedge fab_clk) begin
    if (rst) begin
      phase_q <= PHASE_IDLE;
      hreadyout_q <= 1'b1;
      hresp_q <= 1'b0;
    end else begin
      phase_q <= phase_next;
      hreadyout_q <= (phase_next == PHASE_IDLE) || (phase_next == PHASE_WRITE) || (phase_next == PHASE_READ_LAST) || (phase_next == PHASE_ERROR_LAST);
      hresp_q <= (phase_next == PHASE_ERROR) || (phase_next == PHASE_ERROR_LAST);
    end
  end

  always_ff @(posedge fab_clk) begin
    if (hreadyout_q && transfer) begin
      address_q <= ahb_haddr[11:2];
    end
  end

  assign ahb_hreadyout = hreadyout_q;
  assign ahb_hresp = hresp_q;

  // register writes
  logic [12:0] width_value;
  logic [12:0] width_limited;

  assign width_value = ahb_hwdata[12:0];

  always_comb begin
    if (width_value < 13'(MIN_ACTIVE_WIDTH)) begin
      width_limited = 13'(MIN_ACTIVE_WIDTH);
    end else if (width_value > MAX_ACTIVE_WIDTH) begin
      width_limited = MAX_ACTIVE_WIDTH;
    end else begin
      width_limited = width_value;
    end
  end

  // Icarus selects no member of a parameter, so the defaults pass through a net
  settings_t default_set;

  assign default_set = SETTINGS_DEFAULT;

  always_ff @(posedge fab_clk) begin
    if (rst) begin
      active_width_q <= default_set.active_width;
      gain_q <= default_set.gain;
      clip_q <= default_set.clip;
      alpha_min_q <= default_set.alpha_min;
      column_bound_q <= default_set.column_bound;
      row_bound_q <= default_set.row_bound;
    end else if (register_write) begin
      if (write_index == ACTIVE_WIDTH_INDEX) begin
        active_width_q <= width_limited;
      end

      if (write_index == MATTE_GAIN_INDEX) begin
        gain_q <= ahb_hwdata[15:0];
      end

      if (write_index == MATTE_CLIP_INDEX) begin
        clip_q <= ahb_hwdata[11:0];
      end

      if (write_index == ALPHA_MIN_INDEX) begin
        alpha_min_q <= ahb_hwdata[11:0];
      end

      for (int i = 0; i < 7; i++) begin
        if (write_index == COLUMN_BOUND_INDEX + 9'(i)) begin
          column_bound_q[i] <= ahb_hwdata[10:0];
        end

        if (write_index == ROW_BOUND_INDEX + 9'(i)) begin
          row_bound_q[i] <= ahb_hwdata[11:0];
        end
      end
    end
  end

  // sticky errors, a new error wins over the clear
  logic status_write;

  assign status_write = register_write && (write_index == STATUS_INDEX);

  always_ff @(posedge fab_clk) begin
    if (rst) begin
      video_error_q <= 1'b0;
      plate_error_q <= 1'b0;
    end else begin
      video_error_q <= (video_error_q && !(status_write && ahb_hwdata[0])) || fab_video_error;
      plate_error_q <= (plate_error_q && !(status_write && ahb_hwdata[1])) || fab_plate_error;
    end
  end

  // update and restore starts
  logic      restore_start;
  logic      update_start;
  logic      restore_bank;
  settings_t register_set;

  assign restore_start = fab_video_not_ready && fab_set_idle;
  assign update_start = update_unstarted && fab_set_idle && fab_write_idle && fab_read_idle && !fab_video_not_ready;
  assign restore_bank = active_bank_q ^ (update_pending_q && swap_pending_q);

  assign fab_set_start = restore_start || update_start;
  assign fab_set_restore = restore_start;

  always_comb begin
    register_set.swap = swap_pending_q;
    register_set.row_bound = row_bound_q;
    register_set.column_bound = column_bound_q;
    register_set.alpha_min = alpha_min_q;
    register_set.clip = clip_q;
    register_set.gain = gain_q;
    register_set.active_width = active_width_q;
  end

  // the held bus has no reset, so a fabric reset never changes it under a
  // request that the video side may still see. a restore with nothing held
  // since the reset sends the defaults.
  always_comb begin
    held_next = held_q;

    if (update_start || (restore_start && update_unstarted)) begin
      held_next = register_set;
    end else if (restore_start && !held_valid_q) begin
      held_next = SETTINGS_DEFAULT;
    end

    if (restore_start) begin
      held_next.swap = restore_bank;
    end
  end

  always_ff @(posedge fab_clk) begin
    if (fab_set_start) begin
      held_q <= held_next;
    end
  end

  always_ff @(posedge fab_clk) begin
    if (rst) begin
      held_valid_q <= 1'b0;
    end else if (fab_set_start) begin
      held_valid_q <= 1'b1;
    end
  end

  assign fab_set = held_q;

  always_ff @(posedge fab_clk) begin
    if (rst) begin
      set_restore_q <= 1'b0;
      set_with_update_q <= 1'b0;
    end else if (fab_set_start) begin
      set_restore_q <= restore_start;
      set_with_update_q <= update_pending_q;
    end
  end

  always_ff @(posedge fab_clk) begin
    if (rst) begin
      update_pending_q <= 1'b0;
      swap_pending_q <= 1'b0;
      update_loaded_q <= 1'b0;
    end else if (update_request) begin
      update_pending_q <= 1'b1;
      swap_pending_q <= ahb_hwdata[1];
      update_loaded_q <= 1'b0;
    end else if (update_finish) begin
      update_pending_q <= 1'b0;
      swap_pending_q <= 1'b0;
      update_loaded_q <= 1'b0;
    end else if (fab_set_start && update_pending_q) begin
      update_loaded_q <= 1'b1;
    end
  end

  // fabric copy of the active bank
  always_ff @(posedge fab_clk) begin
    if (rst) begin
      active_bank_q <= 1'b0;
    end else if (fab_set_done) begin
      if (set_restore_q) begin
        active_bank_q <= held_q.swap;
      end else if (held_q.swap) begin
        active_bank_q <= !active_bank_q;
      end
    end
  end

  // coefficient staging row and channel requests
  // one enable a word, since Yosys reads a variable part-select base of a product too narrow
  for (genvar word = 0; word < 6; word++) begin : g_row_word
    always_ff @(posedge fab_clk) begin
      if (coefficient_write && address_q[4:2] == 3'(word)) begin
        row_q[32 * word +: 32] <= ahb_hwdata;
      end
    end
  end

  always_ff @(posedge fab_clk) begin
    if (fab_write_start) begin
      write_region_q <= address_q[10:5];
    end
  end

  always_ff @(posedge fab_clk) begin
    if (rst) begin
      write_flight_q <= 1'b0;
    end else if (fab_write_start) begin
      write_flight_q <= 1'b1;
    end else if (fab_write_done || fab_write_abort) begin
      write_flight_q <= 1'b0;
    end
  end

  always_ff @(posedge fab_clk) begin
    if (fab_read_start) begin
      read_region_q <= read_address[10:5];
      read_word_q <= read_address[4:2];
    end
  end

  assign fab_write_region = write_region_q;
  assign fab_write_row = row_q;
  assign fab_read_region = read_region_q;
  assign fab_read_word = read_word_q;

  // read data, 0 outside the last cycle of a read
  logic [31:0] register_data;
  logic [8:0]  read_index;

  assign read_index = address_q[10:2];

  always_comb begin
    register_data = 32'd0;

    if (!address_q[11]) begin
      case (read_index)
        ID_INDEX: begin
          register_data = {24'h4B4559, 8'(LANES)};
        end
        CONTROL_INDEX: begin
          register_data = {30'd0, swap_pending_q, update_pending_q};
        end
        STATUS_INDEX: begin
          register_data = {28'd0, fab_video_not_ready, active_bank_q, plate_error_q, video_error_q};
        end
        ACTIVE_WIDTH_INDEX: begin
          register_data = {19'd0, active_width_q};
        end
        MATTE_GAIN_INDEX: begin
          register_data = {16'd0, gain_q};
        end
        MATTE_CLIP_INDEX: begin
          register_data = {20'd0, clip_q};
        end
        ALPHA_MIN_INDEX: begin
          register_data = {20'd0, alpha_min_q};
        end
        default: begin
          register_data = 32'd0;
        end
      endcase

      for (int i = 0; i < 7; i++) begin
        if (read_index == COLUMN_BOUND_INDEX + 9'(i)) begin
          register_data = {21'd0, column_bound_q[i]};
        end

        if (read_index == ROW_BOUND_INDEX + 9'(i)) begin
          register_data = {20'd0, row_bound_q[i]};
        end
      end
    end
  end

  always_ff @(posedge fab_clk) begin
    if (rst) begin
      hrdata_q <= 32'd0;
    end else if (phase_next != PHASE_READ_LAST) begin
      hrdata_q <= 32'd0;
    end else if (phase_q == PHASE_READ_CHANNEL) begin
      hrdata_q <= fab_read_data;
    end else begin
      hrdata_q <= register_data;
    end
  end

  assign ahb_hrdata = hrdata_q;

endmodule
