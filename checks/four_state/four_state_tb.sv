`timescale 1ns/1ps

module four_state_tb;

  localparam integer LANES = `LANES;
  localparam integer CYCLES = 600;

  // minimum reset lengths from the specification, in cycles of each clock
  localparam integer VIDEO_RESET_CYCLES = 4;
  localparam integer FABRIC_RESET_CYCLES = 2;

  logic                vid_clk = 1'b0;
  logic                fab_clk = 1'b0;
  logic                vid_rst_n = 1'b1;
  logic                fab_rst_n = 1'b1;
  logic                ahb_hsel = 1'b0;
  logic [11:0]         ahb_haddr = '0;
  logic [1:0]          ahb_htrans = '0;
  logic                ahb_hwrite = 1'b0;
  logic [2:0]          ahb_hsize = '0;
  logic [31:0]         ahb_hwdata = '0;
  wire                 ahb_hready;
  wire  [31:0]         ahb_hrdata;
  wire                 ahb_hreadyout;
  wire                 ahb_hresp;
  wire                 in_ready;
  wire                 plate_ready;
  wire                 out_valid;
  wire                 out_sof;
  wire                 out_sol;
  wire  [48*LANES-1:0] out_data;
  wire  [15:0]         scan_out;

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
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (16'd0),
    .scan_out      (scan_out)
  );

  // the keyer is the only slave, so its HREADYOUT is the bus HREADY. An unknown HREADYOUT is reported, not fed back.
  assign ahb_hready = ahb_hreadyout !== 1'b0;

  always #0.5 vid_clk = !vid_clk;
  always #1.25 fab_clk = !fab_clk;

  localparam integer OUTPUTS = 7;
  wire [OUTPUTS-1:0] controls = {ahb_hresp, ahb_hreadyout, out_sol, out_sof, out_valid, plate_ready, in_ready};
  string names [0:OUTPUTS-1] = '{"in_ready", "plate_ready", "out_valid", "out_sof", "out_sol", "ahb_hreadyout", "ahb_hresp"};

  logic checking = 1'b0;
  logic before_reset = 1'b1;
  integer samples = 0;
  integer unknown [0:OUTPUTS-1];
  realtime first_unknown [0:OUTPUTS-1];
  logic [OUTPUTS-1:0] unknown_at_power_up = '0;
  integer index;
  integer failed;

  initial begin
    for (index = 0; index < OUTPUTS; index = index + 1) begin
      unknown[index] = 0;
      first_unknown[index] = 0.0;
    end
  end

  task automatic sample;
    integer bit_index;
    begin
      if (before_reset) begin
        for (bit_index = 0; bit_index < OUTPUTS; bit_index = bit_index + 1) begin
          if (controls[bit_index] !== 1'b0 && controls[bit_index] !== 1'b1) begin
            unknown_at_power_up[bit_index] = 1'b1;
          end
        end
      end
      if (checking) begin
        samples = samples + 1;
        for (bit_index = 0; bit_index < OUTPUTS; bit_index = bit_index + 1) begin
          if (controls[bit_index] !== 1'b0 && controls[bit_index] !== 1'b1) begin
            if (unknown[bit_index] == 0) begin
              first_unknown[bit_index] = $realtime;
            end
            unknown[bit_index] = unknown[bit_index] + 1;
          end
        end
      end
    end
  endtask

  always @(negedge vid_clk) sample();
  always @(negedge fab_clk) sample();

  task automatic ahb_read(input logic [11:0] address, input logic [2:0] size);
    integer waited;
    begin
      @(negedge fab_clk);
      ahb_hsel = 1'b1;
      ahb_htrans = 2'b10;
      ahb_hwrite = 1'b0;
      ahb_hsize = size;
      ahb_haddr = address;
      waited = 0;
      @(posedge fab_clk);
      while (ahb_hready !== 1'b1 && waited < 64) begin
        waited = waited + 1;
        @(posedge fab_clk);
      end
      @(negedge fab_clk);
      ahb_hsel = 1'b0;
      ahb_htrans = 2'b00;
      waited = 0;
      @(posedge fab_clk);
      while (ahb_hreadyout !== 1'b1 && waited < 64) begin
        waited = waited + 1;
        @(posedge fab_clk);
      end
      $display("read 0x%03h size %0d: %0d wait states, hresp %b, hrdata %h", address, size, waited, ahb_hresp, ahb_hrdata);
    end
  endtask

  initial begin
    #(20 * CYCLES);
    $display("four_state FAIL: the sequence did not end within %0d ns", 20 * CYCLES);
    $finish;
  end

  initial begin
    // clocks run from an unknown state before either reset
    repeat (10) @(negedge vid_clk);

    fork
      begin
        vid_rst_n = 1'b0;
        repeat (VIDEO_RESET_CYCLES) @(negedge vid_clk);
        vid_rst_n = 1'b1;
      end
      begin
        @(negedge fab_clk);
        fab_rst_n = 1'b0;
        repeat (FABRIC_RESET_CYCLES) @(negedge fab_clk);
        fab_rst_n = 1'b1;
      end
    join
    before_reset = 1'b0;

    // the reset has acted once each clock has had an edge after both releases
    fork
      @(posedge vid_clk);
      @(posedge fab_clk);
    join
    checking = 1'b1;
    $display("checking from %0.3f ns", $realtime);

    repeat (40) @(negedge fab_clk);
    ahb_read(12'h000, 3'd2);
    ahb_read(12'h008, 3'd2);
    ahb_read(12'h004, 3'd2);
    ahb_read(12'h010, 3'd2);
    ahb_read(12'h00c, 3'd2);
    ahb_read(12'h000, 3'd1);
    ahb_read(12'h800, 3'd2);

    while (samples < 2 * CYCLES) @(negedge vid_clk);
    failed = 0;
    for (index = 0; index < OUTPUTS; index = index + 1) begin
      if (unknown[index] == 0) begin
        $display("output %s: known in %0d samples", names[index], samples);
      end else begin
        $display("output %s: FAIL, unknown in %0d of %0d samples, first at %0.3f ns", names[index], unknown[index],
                 samples, first_unknown[index]);
        failed = failed + 1;
      end
    end
    $display("unknown before the reset: %0d of %0d outputs", $countones(unknown_at_power_up), OUTPUTS);
    if (unknown_at_power_up == '0) begin
      $display("four_state FAIL: no output was unknown before the reset, so the simulation shows nothing");
    end else if (failed == 0) begin
      $display("four_state PASS");
    end else begin
      $display("four_state FAIL in %0d outputs", failed);
    end
    $finish;
  end

endmodule
