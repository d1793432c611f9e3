module iqi_tb_engine (
  input  logic             core_clk,
  output logic [3:0]       lane_clk,
  output logic [3:0][15:0] lane_data,
  output logic [3:0][1:0]  lane_ctrl,
  output logic             release_strobe
);

  timeunit 1ps;
  timeprecision 1ps;

  import iqi_tb_pkg::*;

  localparam longint ENDLESS = 64'h7FFF_FFFF_FFFF;

  // quiet time before a MARKER
  localparam int QUIET_CYCLES = 136;

  // core time
  longint core_period    = 13020;
  longint core_rise_time = 0;
  longint core_edge      = 0;
  bit     started        = 0;

  // lane clocks
  longint lane_high [4]     = '{6510, 6510, 6510, 6510};
  longint lane_low [4]      = '{6510, 6510, 6510, 6510};
  longint phase_target [4]  = '{100, 100, 100, 100};
  bit     phase_request [4] = '{0, 0, 0, 0};

  // launch settings
  int        burst_number         = 0;
  longint    launch_edge          = -1000;
  longint    launch_time          = 64'h7FFF_FFFF_FFFF_FFFF;
  bit [31:0] burst_seed [8]       = '{default: 0};
  int        burst_skew [8][4]    = '{default: '{default: 0}};
  longint    burst_length [8]     = '{default: 0};
  int        burst_restart [8]    = '{default: 0};
  bit        burst_specials [8]   = '{default: 0};
  longint    quiet_edge           = 0;

  // release strobe
  longint         strobe_edge   = -1000;
  strobe_expect_e strobe_expect = STROBE_NONE;
  bit             strobe_hold   = 0;

  initial release_strobe = 1'b0;

  always @(posedge core_clk) begin
    core_rise_time = $time;
    core_edge      <= core_edge + 1;
    release_strobe <= strobe_hold || (core_edge + 1 == strobe_edge);
  end

  function automatic bit [17:0] word_at(int lane, int burst, longint position);
    longint index;
    int     skew;
    if (position < 0)
      return {2'b11, WORD_IDLE};
    skew = burst_skew[burst % 8][lane];
    if (position < skew)
      return {2'b11, WORD_IDLE};
    if (position == skew)
      return {2'b11, WORD_MARKER};
    index = position - skew - 1;
    if (index < burst_length[burst % 8])
      return stream_word(burst_seed[burst % 8], lane, index, burst_specials[burst % 8]);
    if (index < burst_length[burst % 8] + burst_restart[burst % 8])
      return {2'b11, WORD_RESTART};
    return {2'b11, WORD_IDLE};
  endfunction

  for (genvar k = 0; k < 4; k++) begin : g_lane
    logic        clock    = 1'b0;
    logic [15:0] data     = WORD_IDLE;
    logic [1:0]  ctrl     = 2'b11;
    longint      position = -1;
    int          burst    = 0;

    assign lane_clk[k]  = clock;
    assign lane_data[k] = data;
    assign lane_ctrl[k] = ctrl;

    // a phase change stretches one high phase, so the clock never glitches
    initial begin
      longint extra;
      wait (started);
      @(posedge core_clk);
      #(phase_target[k]);
      phase_request[k] = 0;
      forever begin
        clock = 1'b1;
        extra = 0;
        if (phase_request[k]) begin
          extra = (phase_target[k] - ($time - core_rise_time) % core_period + 2 * core_period) % core_period;
          phase_request[k] = 0;
        end
        #(lane_high[k] + extra);
        clock = 1'b0;
        #(lane_low[k]);
      end
    end

    // the word for the next rising edge is set up at the falling edge before it
    always @(negedge clock) begin
      longint next_rise;
      next_rise = $time + lane_low[k];
      if (burst != burst_number && next_rise >= launch_time) begin
        burst    = burst_number;
        position = 0;
      end else if (position >= 0) begin
        position = position + 1;
      end
      {ctrl, data} = word_at(k, burst, position);
    end
  end

  task automatic start(longint period);
    core_period = period;
    for (int k = 0; k < 4; k++) begin
      lane_high[k] = period / 2;
      lane_low[k]  = period - period / 2;
    end
    started = 1;
  endtask

  task automatic set_phase(int lane, longint phase);
    phase_target[lane]  = phase;
    phase_request[lane] = 1;
  endtask

  task automatic set_period(int lane, longint period);
    lane_high[lane] = period / 2;
    lane_low[lane]  = period - period / 2;
  endtask

  function automatic bit data_flowing();
    return burst_length[burst_number % 8] >= ENDLESS;
  endfunction

  // T0 is two core edges ahead and the strobe at T0 + strobe_offset (none for a negative offset).
  task automatic launch(input int skew [4], input longint length, input int restart, input bit [31:0] seed,
                        input bit specials, input int strobe_offset, input strobe_expect_e expect_strobe,
                        output longint t0);
    int next;
    if (data_flowing())
      fail("bench: a link start while the previous data still flows");
    while (phase_request[0] || phase_request[1] || phase_request[2] || phase_request[3] || core_edge + 2 < quiet_edge)
      @(posedge core_clk);
    @(posedge core_clk);
    next = burst_number + 1;
    burst_seed[next % 8]     = seed;
    burst_length[next % 8]   = length;
    burst_restart[next % 8]  = restart;
    burst_specials[next % 8] = specials;
    for (int k = 0; k < 4; k++)
      burst_skew[next % 8][k] = skew[k];
    launch_edge = core_edge + 2;
    launch_time = $time + 2 * core_period;
    if (strobe_offset >= 0) begin
      strobe_edge   = launch_edge + strobe_offset;
      strobe_expect = expect_strobe;
    end
    burst_number = next;
    if (length < ENDLESS && restart > 0)
      quiet_edge = launch_edge + length + QUIET_CYCLES;
    t0 = launch_edge;
  endtask

  // end of the data
  task automatic end_data(int restart);
    longint index;
    int     current;
    current = burst_number % 8;
    index   = core_edge - launch_edge + 1;
    if (index < 0)
      index = 0;
    if (index < burst_length[current]) begin
      burst_length[current]  = index;
      burst_restart[current] = restart;
    end
    if (restart > 0 && launch_edge + index + QUIET_CYCLES > quiet_edge)
      quiet_edge = launch_edge + index + QUIET_CYCLES;
  endtask

  task automatic hold_marker();
    if (core_edge + QUIET_CYCLES > quiet_edge)
      quiet_edge = core_edge + QUIET_CYCLES;
  endtask

  task automatic strobe_at(longint edge_index, strobe_expect_e expect_strobe);
    strobe_edge   = edge_index;
    strobe_expect = expect_strobe;
  endtask

endmodule
