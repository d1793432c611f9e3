`timescale 1ns / 1ps

module reset_x_tb;

  localparam realtime CORE_PERIOD = 13.02;
  localparam realtime LANE_PERIOD = 13.02;
  localparam realtime REG_PERIOD = 20.0;
  localparam realtime LANE_PHASE [4] = '{1.7, 4.9, 8.3, 11.1};
  localparam realtime RELEASE_DELAY = 3.0;

  localparam int CORE_RESET_CYCLES = 16;
  localparam int LANE_RESET_CYCLES = 8;
  localparam int REG_RESET_CYCLES = 8;

  // outputs are checked from this many core cycles after the last reset ends
  localparam int SETTLE_CYCLES = 4;
  localparam int CHECK_CYCLES = 600;
  localparam int ACK_TIMEOUT = 100;

  localparam logic [15:0] IDLE = 16'h1C1C;
  localparam logic [11:0] READ_ADDRESSES [3] = '{12'h000, 12'h001, 12'h002};

  logic          core_clk = 1'b0;
  logic [3:0]    lane_clk = '0;
  logic          reg_clk = 1'b0;
  logic          core_rst_n;
  logic [3:0]    lane_rst_n;
  logic          reg_rst_n;
  logic          reg_req = 1'b0;
  logic [11:0]   reg_addr = '0;
  logic [63:0]   sample_data;
  logic          sample_valid;
  logic          reg_ack;
  logic [31:0]   reg_rdata;
  logic [143:0]  capture_out;
  logic [7:0]    scan_out;

  // clocks
  always #(CORE_PERIOD / 2) core_clk = !core_clk;
  always #(REG_PERIOD / 2) reg_clk = !reg_clk;
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane_clock
    initial begin
      #(LANE_PHASE[lane]);
      forever #(LANE_PERIOD / 2) lane_clk[lane] = !lane_clk[lane];
    end
  end

  iqi dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .lane_clk0      (lane_clk[0]),
    .lane_clk1      (lane_clk[1]),
    .lane_clk2      (lane_clk[2]),
    .lane_clk3      (lane_clk[3]),
    .lane_rst_n0    (lane_rst_n[0]),
    .lane_rst_n1    (lane_rst_n[1]),
    .lane_rst_n2    (lane_rst_n[2]),
    .lane_rst_n3    (lane_rst_n[3]),
    .lane_data0     (IDLE),
    .lane_data1     (IDLE),
    .lane_data2     (IDLE),
    .lane_data3     (IDLE),
    .lane_ctrl0     (2'b11),
    .lane_ctrl1     (2'b11),
    .lane_ctrl2     (2'b11),
    .lane_ctrl3     (2'b11),
    .release_strobe (1'b0),
    .sample_data    (sample_data),
    .sample_valid   (sample_valid),
    .reg_clk        (reg_clk),
    .reg_rst_n      (reg_rst_n),
    .reg_req        (reg_req),
    .reg_write      (1'b0),
    .reg_addr       (reg_addr),
    .reg_wdata      (32'h00000000),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .capture_in     (144'd0),
    .capture_out    (capture_out),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (8'h00),
    .scan_out       (scan_out)
  );

  // resets, asserted together and each released after its minimum length in its own clock
  realtime released_at;
  bit      checking = 1'b0;

  initial begin
    core_rst_n = 1'b0;
    lane_rst_n = '0;
    reg_rst_n = 1'b0;
    for (int lane = 0; lane < 4; lane++) begin
      automatic int index = lane;
      fork
        begin
          repeat (LANE_RESET_CYCLES) @(posedge lane_clk[index]);
          #(RELEASE_DELAY) lane_rst_n[index] = 1'b1;
        end
      join_none
    end
    fork
      begin
        repeat (CORE_RESET_CYCLES) @(posedge core_clk);
        #(RELEASE_DELAY) core_rst_n = 1'b1;
      end
      begin
        repeat (REG_RESET_CYCLES) @(posedge reg_clk);
        #(RELEASE_DELAY) reg_rst_n = 1'b1;
      end
    join
    wait (lane_rst_n == 4'hF);
    released_at = $realtime;
    repeat (SETTLE_CYCLES) @(posedge core_clk);
    checking = 1'b1;
  end

  // unknown outputs, core side sampled at falling core edges, register side at falling register edges
  int core_samples = 0;
  int reg_samples = 0;
  int unknown_valid = 0;
  int unknown_data = 0;
  int unknown_scan = 0;
  int unknown_ack = 0;
  int unknown_rdata = 0;

  always @(negedge core_clk) begin
    if (checking) begin
      core_samples++;
      unknown_valid += $isunknown(sample_valid);
      unknown_data += $isunknown(sample_data);
      unknown_scan += $isunknown(scan_out);
    end
  end

  always @(negedge reg_clk) begin
    if (checking) begin
      reg_samples++;
      unknown_ack += $isunknown(reg_ack);
      unknown_rdata += $isunknown(reg_rdata);
    end
  end

  // register reads, held from the end of the resets until acknowledged
  int acknowledged = 0;

  initial begin
    wait (checking);
    foreach (READ_ADDRESSES[read]) begin
      int waited;
      @(posedge reg_clk);
      #1 reg_req = 1'b1;
      reg_addr = READ_ADDRESSES[read];
      waited = 0;
      do begin
        @(posedge reg_clk);
        waited++;
      end while (reg_ack !== 1'b1 && waited < ACK_TIMEOUT);
      acknowledged += reg_ack === 1'b1;
      #1 reg_req = 1'b0;
    end
  end

  function automatic string verdict(int unknown, int samples);
    return (unknown == 0 && samples > 0) ? "pass" : "FAIL";
  endfunction

  initial begin
    int failed;
    wait (checking);
    repeat (CHECK_CYCLES) @(posedge core_clk);
    failed = 0;
    failed += unknown_valid > 0 || core_samples == 0;
    failed += unknown_data > 0 || core_samples == 0;
    failed += unknown_scan > 0 || core_samples == 0;
    failed += unknown_ack > 0 || reg_samples == 0;
    failed += unknown_rdata > 0 || reg_samples == 0;
    failed += acknowledged != $size(READ_ADDRESSES);

    $display("");
    $display("four-state reset, resets released by %0.2f ns, checked from %0d core cycles later for %0d core cycles",
      released_at, SETTLE_CYCLES, CHECK_CYCLES);
    $display("");
    $display("output        samples  unknown  result");
    $display("sample_valid  %7d  %7d  %s", core_samples, unknown_valid, verdict(unknown_valid, core_samples));
    $display("sample_data   %7d  %7d  %s", core_samples, unknown_data, verdict(unknown_data, core_samples));
    $display("scan_out      %7d  %7d  %s", core_samples, unknown_scan, verdict(unknown_scan, core_samples));
    $display("reg_ack       %7d  %7d  %s", reg_samples, unknown_ack, verdict(unknown_ack, reg_samples));
    $display("reg_rdata     %7d  %7d  %s", reg_samples, unknown_rdata, verdict(unknown_rdata, reg_samples));
    $display("");
    $display("register reads acknowledged: %0d of %0d", acknowledged, $size(READ_ADDRESSES));
    $display("");
    if (failed > 0) begin
      $error("four-state reset: %0d failed", failed);
    end else begin
      $display("four-state reset: pass");
    end
    $finish;
  end

endmodule
