`timescale 1ns/1ps

module scan_shift_tb;

  `include "chains.svh"

  localparam integer CHAINS = 16;
  localparam integer LANES = `LANES;

  logic         vid_clk = 1'b0;
  logic         fab_clk = 1'b0;
  logic         vid_rst_n = 1'b0;
  logic         fab_rst_n = 1'b0;
  logic         scan_en = 1'b1;
  logic         test_mode = 1'b1;
  logic [15:0]  scan_in = '0;
  wire  [15:0]  scan_out;

  wire          in_ready;
  wire          plate_ready;
  wire          out_valid;
  wire          out_sof;
  wire          out_sol;
  wire  [48*LANES-1:0] out_data;
  wire  [31:0]  ahb_hrdata;
  wire          ahb_hreadyout;
  wire          ahb_hresp;

  keyer dut (
    .vid_clk       (vid_clk),
    .vid_rst_n     (vid_rst_n),
    .in_valid      (1'b0),
    .in_ready      (in_ready),
    .in_sof        (1'b0),
    .in_sol        (1'b0),
    .in_data       ('0),
    .plate_valid   (1'b0),
    .plate_ready   (plate_ready),
    .plate_sof     (1'b0),
    .plate_sol     (1'b0),
    .plate_data    ('0),
    .out_valid     (out_valid),
    .out_sof       (out_sof),
    .out_sol       (out_sol),
    .out_data      (out_data),
    .fab_clk       (fab_clk),
    .fab_rst_n     (fab_rst_n),
    .ahb_hsel      (1'b0),
    .ahb_haddr     (12'd0),
    .ahb_htrans    (2'd0),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'd0),
    .ahb_hwdata    (32'd0),
    .ahb_hready    (1'b1),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // both clocks at the 10 ns shift period, fab_clk a quarter period behind
  always #5 vid_clk = !vid_clk;

  initial begin
    #2.5;
    forever #5 fab_clk = !fab_clk;
  end

  logic shifting = 1'b0;
  integer edges [0:CHAINS-1];
  integer errors [0:CHAINS-1];
  integer first_error [0:CHAINS-1];
  logic [1:0] first_seen [0:CHAINS-1];
  integer chain;
  integer failed;
  string clock_name;
  string sense;

  initial begin
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      edges[chain] = 0;
      errors[chain] = 0;
      first_error[chain] = -1;
    end
  end

  // sample what the last edge shifted out, then offer the next bit
  task automatic step(input integer index);
    integer position;
    logic expected;
    begin
      position = edges[index] - chain_length(index);
      if (position >= 0 && position < PATTERN_LENGTH) begin
        expected = chain_pattern(index, position) ^ chain_inverted(index);
        if (scan_out[index] !== expected) begin
          if (errors[index] == 0) begin
            first_error[index] = position;
            first_seen[index] = {expected, scan_out[index]};
          end
          errors[index] = errors[index] + 1;
        end
      end
      scan_in[index] = edges[index] < PATTERN_LENGTH ? chain_pattern(index, edges[index]) : 1'b0;
      edges[index] = edges[index] + 1;
    end
  endtask

  always @(negedge vid_clk) begin : video_shift
    integer index;
    if (shifting) begin
      for (index = 0; index < CHAINS; index = index + 1) begin
        if (!chain_fabric(index) && edges[index] <= LONGEST + PATTERN_LENGTH) begin
          step(index);
        end
      end
    end
  end

  always @(negedge fab_clk) begin : fabric_shift
    integer index;
    if (shifting) begin
      for (index = 0; index < CHAINS; index = index + 1) begin
        if (chain_fabric(index) && edges[index] <= LONGEST + PATTERN_LENGTH) begin
          step(index);
        end
      end
    end
  end

  initial begin
    repeat (5) @(negedge vid_clk);
    vid_rst_n = 1'b1;
    fab_rst_n = 1'b1;
    repeat (2) @(negedge vid_clk);
    shifting = 1'b1;
    repeat (LONGEST + PATTERN_LENGTH + 3) @(posedge vid_clk);
    failed = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      clock_name = chain_fabric(chain) ? "fab_clk" : "vid_clk";
      sense = chain_inverted(chain) ? "inverted" : "upright";
      if (errors[chain] == 0) begin
        $display("chain %0d %s length %0d %s: pass", chain, clock_name, chain_length(chain), sense);
      end else begin
        $display("chain %0d %s length %0d %s: FAIL, %0d of %0d bits wrong, first at bit %0d (expected %b, saw %b)",
                 chain, clock_name, chain_length(chain), sense, errors[chain], PATTERN_LENGTH,
                 first_error[chain], first_seen[chain][1], first_seen[chain][0]);
        failed = failed + 1;
      end
    end
    if (failed == 0) begin
      $display("scan_shift PASS");
    end else begin
      $display("scan_shift FAIL in %0d chains", failed);
    end
    $finish;
  end

endmodule
