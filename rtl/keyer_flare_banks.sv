module keyer_flare_banks #(
  parameter int LANES = 2
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             test_en,

  input  logic             load_settings,
  input  logic             stage14_valid,
  input  logic             stage14_sof,
  input  logic             stage14_sol,
  input  logic [6:0][10:0] column_bound,
  input  logic [6:0][11:0] row_bound,
  input  logic             swap,
  input  logic             hold,
  input  logic             restore,
  input  logic             restore_bank,

  input  logic             write_valid,
  input  logic [5:0]       write_region,
  input  logic [191:0]     write_row,
  output logic             write_take,
  input  logic             read_valid,
  input  logic [5:0]       read_region,
  input  logic [2:0]       read_word,
  output logic             read_take,
  output logic [31:0]      read_data,

  output logic [LANES-1:0][191:0] coefficients,
  output logic             swap_done
);

  // frame settings, loaded as the start of frame enters stage 14
  logic             settings_clk;
  logic [6:0][10:0] column_bound_q;
  logic [6:0][11:0] row_bound_q;
  logic             swap_q;

  keyer_clock_gate u_settings_gate (
    .clk       (clk),
    .enable    (load_settings),
    .test_en   (test_en),
    .gated_clk (settings_clk)
  );

  always_ff @(posedge settings_clk) begin
    column_bound_q <= column_bound;
    row_bound_q <= row_bound;
    swap_q <= swap;
  end

  // region counters on the stage 14 markers
  logic [11:0] transfer_q;
  logic [11:0] line_q;
  logic [11:0] line_next_q;
  logic [11:0] transfer;
  logic [11:0] line;
  logic [10:0] pair;

  assign transfer = stage14_sol ? 12'd0 : transfer_q;
  assign line = stage14_sof ? 12'd0 : (stage14_sol ? line_next_q : line_q);

  if (LANES == 2) begin : g_pair_count
    assign pair = transfer[10:0];
  end else begin : g_pixel_count
    assign pair = transfer[11:1];
  end

  // the line count stops at its top, which still gives the last row for any
  // boundary below it
  always_ff @(posedge clk) begin
    if (rst) begin
      transfer_q <= 12'd0;
      line_q <= 12'd0;
      line_next_q <= 12'd1;
    end else if (stage14_valid) begin
      transfer_q <= transfer + 12'd1;
      line_q <= line;
      line_next_q <= (line == 12'hfff) ? line : line + 12'd1;
    end
  end

  logic [2:0] column;
  logic [2:0] row;
  logic [5:0] region;

  always_comb begin
    column = 3'd0;
    row = 3'd0;
    for (int i = 0; i < 7; i++) begin
      column = column + 3'(pair >= column_bound_q[i]);
      row = row + 3'(line >= row_bound_q[i]);
    end
  end

  assign region = {row, column};

  // active bank, swapped as the start of frame enters stage 15 so that it reads
  // the new bank
  logic active_q;
  logic swap_now;
  logic active_next;
  logic swap_done_q;

  assign swap_now = stage14_valid && stage14_sof && swap_q;
  assign active_next = restore ? restore_bank : (active_q ^ swap_now);

  always_ff @(posedge clk) begin
    if (rst) begin
      active_q <= 1'b0;
      swap_done_q <= 1'b0;
    end else begin
      active_q <= active_next;
      swap_done_q <= swap_now;
    end
  end

  assign swap_done = swap_done_q;

  // coefficient accesses on the shadow bank
  logic         write_pending_q;
  logic [5:0]   write_region_q;
  logic [191:0] write_row_q;
  logic         write_clk;
  logic         write_issue;
  logic         read_busy_q;
  logic         read_waiting_q;
  logic [5:0]   read_region_q;
  logic [2:0]   read_word_q;
  logic         read_capture;
  logic         read_issue;

  // the active bank is unknown until the restore, so no access is taken before it
  assign write_take = write_valid && !write_pending_q && !hold;
  assign write_issue = write_pending_q;
  assign read_capture = read_valid && !read_busy_q && !hold;
  assign read_issue = read_waiting_q && !write_pending_q;

  keyer_clock_gate u_write_gate (
    .clk       (clk),
    .enable    (write_take),
    .test_en   (test_en),
    .gated_clk (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_region_q <= write_region;
    write_row_q <= write_row;
  end

  always_ff @(posedge clk) begin
    if (read_capture) begin
      read_region_q <= read_region;
      read_word_q <= read_word;
    end
  end

  // stage 15: bank pins
  logic [1:0]      bank_enable_q;
  logic [1:0]      bank_write_q;
  logic [5:0]      bank_address_q [2];
  logic            stage15_valid_q;
  logic            stage15_bank_q;
  logic            read_issued_q;
  logic            read_sampled_q;
  logic            read_bank_q;
  logic            read_take_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      bank_enable_q <= 2'b00;
      bank_write_q <= 2'b00;
      write_pending_q <= 1'b0;
      read_busy_q <= 1'b0;
      read_waiting_q <= 1'b0;
      read_issued_q <= 1'b0;
      read_sampled_q <= 1'b0;
      read_take_q <= 1'b0;
      stage15_valid_q <= 1'b0;
    end else begin
      for (int bank = 0; bank < 2; bank++) begin
        if (active_next == 1'(bank)) begin
          bank_enable_q[bank] <= stage14_valid;
          bank_write_q[bank] <= 1'b0;
        end else begin
          bank_enable_q[bank] <= write_issue || read_issue;
          bank_write_q[bank] <= write_issue;
        end
      end

      if (write_take) begin
        write_pending_q <= 1'b1;
      end else if (write_issue) begin
        write_pending_q <= 1'b0;
      end

      if (read_capture) begin
        read_busy_q <= 1'b1;
      end else if (read_take_q) begin
        read_busy_q <= 1'b0;
      end

      if (read_capture) begin
        read_waiting_q <= 1'b1;
      end else if (read_issue) begin
        read_waiting_q <= 1'b0;
      end

      read_issued_q <= read_issue;
      read_sampled_q <= read_issued_q;
      read_take_q <= read_sampled_q;
      stage15_valid_q <= stage14_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 2; bank++) begin
      if (active_next == 1'(bank)) begin
        bank_address_q[bank] <= region;
      end else begin
        bank_address_q[bank] <= write_issue ? write_region_q : read_region_q;
      end
    end
    stage15_bank_q <= active_next;
    if (read_issue) begin
      read_bank_q <= !active_next;
    end
  end

  // banks
  logic [255:0] bank_data [2];
  logic [255:0] bank_write_data;

  assign bank_write_data = {64'd0, write_row_q};

  keyer_sram_flare u_bank0 (
    .clk        (clk),
    .enable     (bank_enable_q[0]),
    .write      (bank_write_q[0]),
    .address    (bank_address_q[0]),
    .write_data (bank_write_data),
    .read_data  (bank_data[0])
  );

  keyer_sram_flare u_bank1 (
    .clk        (clk),
    .enable     (bank_enable_q[1]),
    .write      (bank_write_q[1]),
    .address    (bank_address_q[1]),
    .write_data (bank_write_data),
    .read_data  (bank_data[1])
  );

  // stage 16: the bank select follows its read
  logic stage16_valid_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage16_valid_q <= 1'b0;
    end else begin
      stage16_valid_q <= stage15_valid_q;
    end
  end

  // stage 17: bank multiplexer
  logic coefficient_clk;

  keyer_clock_gate u_coefficient_gate (
    .clk       (clk),
    .enable    (stage16_valid_q),
    .test_en   (test_en),
    .gated_clk (coefficient_clk)
  );

  // a bank select and a coefficient word for each lane, so that no flop drives the
  // multipliers of both lanes, kept apart from the merge of equal flops
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane

    logic         stage16_bank_q;
    logic [191:0] coefficients_q;

    (* keep *)
    always_ff @(posedge clk) begin
      stage16_bank_q <= stage15_bank_q;
    end

    (* keep *)
    always_ff @(posedge coefficient_clk) begin
      coefficients_q <= stage16_bank_q ? bank_data[1][191:0] : bank_data[0][191:0];
    end

    assign coefficients[lane] = coefficients_q;

  end

  // coefficient read word
  logic [7:0][31:0] shadow_words;
  logic [31:0]      read_data_q;

  assign shadow_words = read_bank_q ? bank_data[1] : bank_data[0];

  // an array index, since Yosys reads a variable part-select base of a product too narrow
  always_ff @(posedge clk) begin
    if (read_sampled_q) begin
      read_data_q <= shadow_words[read_word_q];
    end
  end

  assign read_take = read_take_q;
  assign read_data = read_data_q;

endmodule
