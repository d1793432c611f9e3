`timescale 1ns / 1ps

module scan_shift_tb;

  import scan_chain_lengths::*;

  localparam realtime PERIOD = 50.0;
  localparam realtime DRIVE_TIME = 10.0;
  localparam realtime SAMPLE_TIME = 40.0;

  // the longest chain twice over, which leaves every chain at least its own length of known bits
  function automatic int longest();
    int result = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      result = LENGTH[chain] > result ? LENGTH[chain] : result;
    end
    return result;
  endfunction

  localparam int CYCLES = 2 * longest() + 16;

  logic          core_clk = 1'b0;
  logic [7:0]    scan_in = '0;
  logic [7:0]    scan_out;
  logic [63:0]   sample_data;
  logic          sample_valid;
  logic          reg_ack;
  logic [31:0]   reg_rdata;
  logic [143:0]  capture_out;

  always #(PERIOD / 2) core_clk = !core_clk;

  // test mode puts core_clk on every domain, and the other clocks and the resets stay idle
  iqi dut (
    .core_clk       (core_clk),
    .core_rst_n     (1'b1),
    .lane_clk0      (1'b0),
    .lane_clk1      (1'b0),
    .lane_clk2      (1'b0),
    .lane_clk3      (1'b0),
    .lane_rst_n0    (1'b1),
    .lane_rst_n1    (1'b1),
    .lane_rst_n2    (1'b1),
    .lane_rst_n3    (1'b1),
    .lane_data0     (16'h0000),
    .lane_data1     (16'h0000),
    .lane_data2     (16'h0000),
    .lane_data3     (16'h0000),
    .lane_ctrl0     (2'b00),
    .lane_ctrl1     (2'b00),
    .lane_ctrl2     (2'b00),
    .lane_ctrl3     (2'b00),
    .release_strobe (1'b0),
    .sample_data    (sample_data),
    .sample_valid   (sample_valid),
    .reg_clk        (1'b0),
    .reg_rst_n      (1'b1),
    .reg_req        (1'b0),
    .reg_write      (1'b0),
    .reg_addr       (12'h000),
    .reg_wdata      (32'h00000000),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .capture_in     (144'd0),
    .capture_out    (capture_out),
    .test_mode      (1'b1),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  logic [CHAINS-1:0] shifted_in [CYCLES];
  logic [CHAINS-1:0] shifted_out [CYCLES];
  logic [15:0]       pattern [CHAINS];

  // a 16-bit LFSR per chain, each from its own seed, to tell swapped or shifted chains apart
  function automatic logic [15:0] lfsr_step(input logic [15:0] state);
    return {state[14:0], state[15] ^ state[13] ^ state[12] ^ state[10]};
  endfunction

  initial begin
    int unknown [CHAINS];
    int mismatches [CHAINS];
    int checked [CHAINS];
    int failed;

    for (int chain = 0; chain < CHAINS; chain++) begin
      pattern[chain] = 16'hACE1 + 16'h1F35 * chain;
    end

    // drive after each rising edge, sample before the next one
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(posedge core_clk);
      #(DRIVE_TIME);
      for (int chain = 0; chain < CHAINS; chain++) begin
        pattern[chain] = lfsr_step(pattern[chain]);
        scan_in[chain] = pattern[chain][0];
      end
      shifted_in[cycle] = scan_in;
      #(SAMPLE_TIME - DRIVE_TIME);
      shifted_out[cycle] = scan_out;
    end

    // a bit leaves its chain exactly LENGTH cycles after it entered
    failed = 0;
    $display("");
    $display("scan shift at %0.0f ns, test_mode 1, scan_en 1", PERIOD);
    $display("");
    $display("chain  flops  latches  checked  unknown  mismatches  result");
    for (int chain = 0; chain < CHAINS; chain++) begin
      unknown[chain] = 0;
      mismatches[chain] = 0;
      checked[chain] = 0;
      for (int cycle = LENGTH[chain]; cycle < CYCLES; cycle++) begin
        checked[chain]++;
        if ($isunknown(shifted_out[cycle][chain])) begin
          unknown[chain]++;
        end else if (shifted_out[cycle][chain] !== shifted_in[cycle - LENGTH[chain]][chain]) begin
          mismatches[chain]++;
        end
      end
      if (unknown[chain] > 0 || mismatches[chain] > 0 || checked[chain] < LENGTH[chain]) begin
        failed++;
      end
      $display("%5d  %5d  %7d  %7d  %7d  %10d  %s", chain, LENGTH[chain], LATCHES[chain], checked[chain],
        unknown[chain], mismatches[chain],
        (unknown[chain] > 0 || mismatches[chain] > 0 || checked[chain] < LENGTH[chain]) ? "FAIL" : "pass");
    end
    $display("");
    if (failed > 0) begin
      $error("scan shift: %0d of %0d chains failed", failed, CHAINS);
    end else begin
      $display("scan shift: pass");
    end
    $finish;
  end

endmodule
