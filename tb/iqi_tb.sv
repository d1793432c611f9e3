module iqi_tb;

  timeunit 1ps;
  timeprecision 1ps;

  import iqi_model_pkg::*;
  import iqi_tb_pkg::*;

  localparam longint ENDLESS = 64'h7FFF_FFFF_FFFF;
  localparam longint NEVER   = 64'h7FFF_FFFF_FFFF_FFFF;

  // fixed latencies
  localparam int FIRST_ACCEPT   = 17;
  localparam int EB_TO_OUTPUT   = 9;
  localparam int STROBE_NOMINAL = 11;
  localparam int MARKER_TO_OUTPUT = 20;
  localparam int CLEARING_CYCLES  = 256;

  // clocks and resets
  longint     period     = 13020;
  longint     reg_period = 20000;
  bit         clocks_on  = 0;
  logic       core_clk   = 1'b0;
  logic       reg_clk    = 1'b0;
  logic       core_rst_n = 1'b1;
  logic       reg_rst_n  = 1'b1;
  logic [3:0] lane_rst_n = 4'b1111;

  // power-on reset: a falling edge, so that every asynchronous reset acts before the first clock
  initial begin
    #1;
    core_rst_n = 1'b0;
    reg_rst_n  = 1'b0;
    lane_rst_n = 4'b0000;
  end
  longint     core_reset_time = 0;
  longint     reg_reset_time  = 0;

  // ports
  logic [3:0]       lane_clk;
  logic [3:0][15:0] lane_data;
  logic [3:0][1:0]  lane_ctrl;
  logic             release_strobe;
  logic [63:0]      sample_data;
  logic             sample_valid;
  logic             reg_req;
  logic             reg_write;
  logic [11:0]      reg_addr;
  logic [31:0]      reg_wdata;
  logic             reg_ack;
  logic [31:0]      reg_rdata;
  logic [143:0]     capture_in = '0;
  logic [143:0]     capture_out;
  logic             test_mode  = 1'b0;
  logic             scan_en    = 1'b0;
  logic [7:0]       scan_in    = 8'h00;
  logic [7:0]       scan_out;

  // clock ports, all taken from core_clk in the test mode run
  bit         single_clock = 0;
  bit         core_clock_held = 0;
  logic [3:0] lane_clk_port;
  logic       reg_clk_port;
  logic       host_clk;

  assign lane_clk_port = !single_clock ? lane_clk : test_mode ? 4'b0000 : {4{core_clk}};
  assign reg_clk_port  = !single_clock ? reg_clk : test_mode ? 1'b0 : core_clk;
  assign host_clk      = single_clock ? core_clk : reg_clk;

  initial begin
    wait (clocks_on);
    forever begin
      #(period - period / 2);
      wait (!core_clock_held);
      core_clk = 1'b1;
      #(period / 2);
      core_clk = 1'b0;
    end
  end

  // register clock
  initial begin
    wait (clocks_on);
    #3700;
    forever begin
      reg_clk = 1'b1;
      #(reg_period / 2);
      reg_clk = 1'b0;
      #(reg_period - reg_period / 2);
    end
  end

  always @(posedge core_clk)
    capture_in <= {$urandom, $urandom, $urandom, $urandom, 16'($urandom)};

  iqi dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .lane_clk0      (lane_clk_port[0]),
    .lane_clk1      (lane_clk_port[1]),
    .lane_clk2      (lane_clk_port[2]),
    .lane_clk3      (lane_clk_port[3]),
    .lane_rst_n0    (lane_rst_n[0]),
    .lane_rst_n1    (lane_rst_n[1]),
    .lane_rst_n2    (lane_rst_n[2]),
    .lane_rst_n3    (lane_rst_n[3]),
    .lane_data0     (lane_data[0]),
    .lane_data1     (lane_data[1]),
    .lane_data2     (lane_data[2]),
    .lane_data3     (lane_data[3]),
    .lane_ctrl0     (lane_ctrl[0]),
    .lane_ctrl1     (lane_ctrl[1]),
    .lane_ctrl2     (lane_ctrl[2]),
    .lane_ctrl3     (lane_ctrl[3]),
    .release_strobe (release_strobe),
    .sample_data    (sample_data),
    .sample_valid   (sample_valid),
    .reg_clk        (reg_clk_port),
    .reg_rst_n      (reg_rst_n),
    .reg_req        (reg_req),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .capture_in     (capture_in),
    .capture_out    (capture_out),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  iqi_tb_engine u_engine (
    .core_clk       (core_clk),
    .lane_clk       (lane_clk),
    .lane_data      (lane_data),
    .lane_ctrl      (lane_ctrl),
    .release_strobe (release_strobe)
  );

  iqi_tb_host u_host (
    .reg_clk    (host_clk),
    .reg_rst_n  (reg_rst_n),
    .core_rst_n (core_rst_n),
    .reg_req    (reg_req),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata)
  );

  // monitor state
  scoreboard    board;
  string        test_name        = "workload";
  bit           monitor_on       = 0;
  bit           compare_pairs    = 1;
  bit           burst_active     = 0;
  int           burst_id         = 0;
  longint       burst_start_edge = -1000;
  longint       burst_end_edge   = -1000;
  int           burst_pairs      = 0;
  int           bursts           = 0;
  longint       unchecked_from   = NEVER;
  bit [31:0]    strobe_shift     = 0;
  int           eb_latency_max   = -1;
  int           marker_latency [$];
  int           compared_pairs   = 0;
  int           tail_waiver      = 0;
  int           waived_pairs     = 0;
  bit           deferred         = 0;
  string        deferred_reason  = "";
  bit           measuring        = 0;
  longint       measured_edges   = 0;
  longint       measured_valid   = 0;
  bit           recording        = 0;
  bit [63:0]    recorded [$];
  logic [143:0] capture_seen [2];
  int           capture_edges    = 0;

  always @(posedge core_clk) begin : monitor
    longint    edge_index;
    bit [63:0] words;
    bit [63:0] expected;
    bit        compare;
    int        latency;
    string     reason;

    edge_index = u_engine.core_edge;

    // capture bus
    if (capture_edges >= 3 && capture_out !== capture_seen[1])
      fail($sformatf("capture_out %h, expected capture_in of two cycles before %h", capture_out, capture_seen[1]));
    capture_seen[1] = capture_seen[0];
    capture_seen[0] = capture_in;
    if (clocks_on && capture_edges < 3)
      capture_edges++;

    if (monitor_on) begin
      if (!sample_valid && sample_data !== 64'h0)
        fail($sformatf("sample_data %h while sample_valid is low", sample_data));
      if (!core_rst_n && sample_valid)
        fail("sample_valid high in a core reset");
      if (sample_valid && $isunknown(sample_data))
        fail("unknown bits on sample_data");
    end

    strobe_shift = {strobe_shift[30:0], release_strobe};

    // expected strobe outcome
    if (monitor_on && edge_index == u_engine.strobe_edge + EB_TO_OUTPUT + 1) begin
      case (u_engine.strobe_expect)
        STROBE_ACCEPT:
          if (!(sample_valid && !burst_active))
            fail($sformatf("strobe at edge %0d not accepted", u_engine.strobe_edge));
        STROBE_REFUSE:
          if (sample_valid && !burst_active)
            fail($sformatf("strobe at edge %0d accepted, expected a refusal", u_engine.strobe_edge));
        default: ;
      endcase
    end

    // first pair
    if (monitor_on && sample_valid && !burst_active) begin
      burst_active     = 1;
      burst_start_edge = edge_index;
      burst_pairs      = 0;
      burst_id         = u_engine.burst_number;
      bursts++;
      latency = -1;
      for (int i = 31; i > EB_TO_OUTPUT; i--)
        if (strobe_shift[i])
          latency = i - 1;
      if (latency < 0)
        fail("sample_valid rises without a release strobe");
      if (latency > eb_latency_max)
        eb_latency_max = latency;
      if (latency != EB_TO_OUTPUT)
        fail($sformatf("first pair %0d core cycles after the first read, expected %0d", latency, EB_TO_OUTPUT));
      marker_latency.push_back(int'(edge_index - 1 - u_engine.launch_edge));
      if (verbose)
        $display("[%0t] pairs start at edge %0d, T0 %0d, strobe %0d", $time, edge_index, u_engine.launch_edge,
                 u_engine.strobe_edge);
      board.release_start();
    end

    if (monitor_on && sample_valid) begin
      if (deferred)
        fail(deferred_reason);
      words   = stream_pair(u_engine.burst_seed[burst_id % 8], burst_pairs, u_engine.burst_specials[burst_id % 8]);
      compare = compare_pairs && burst_pairs < u_engine.burst_length[burst_id % 8] && edge_index < unchecked_from;
      if (!board.check_pair(words, sample_data, compare, expected)) begin
        reason = $sformatf("pair %0d of run %0d is %h, expected %h (words %h)", burst_pairs, bursts, sample_data,
                           expected, words);
        if (tail_waiver > 0) begin
          deferred        = 1;
          deferred_reason = reason;
        end else begin
          fail(reason);
        end
      end
      if (compare)
        compared_pairs++;
      if (recording)
        recorded.push_back(sample_data);
      burst_pairs++;
    end

    // last pair
    if (burst_active && !sample_valid) begin
      burst_active   = 0;
      burst_end_edge = edge_index;
      if (verbose)
        $display("[%0t] pairs end at edge %0d after %0d pairs", $time, edge_index, burst_pairs);
      if (deferred) begin
        $display("[%0t] last pair before the re-arm not compared: %s", $time, deferred_reason);
        waived_pairs++;
        deferred = 0;
      end
      board.stop();
      if (unchecked_from != NEVER && edge_index > unchecked_from + 12)
        fail("pairs still flow well after a lane reset");
    end

    if (measuring) begin
      measured_edges++;
      if (sample_valid)
        measured_valid++;
    end
  end

  always @(core_rst_n or reg_rst_n or lane_rst_n)
    if (verbose && monitor_on)
      $display("[%0t] resets: core %b, register %b, lanes %b", $time, core_rst_n, reg_rst_n, lane_rst_n);

  // asynchronous clear of the outputs
  always @(negedge core_rst_n) begin
    #1;
    if (monitor_on && (sample_valid || sample_data != 0))
      fail("sample output not zero at the start of a core reset");
  end

  // time and waits

  function automatic longint now_edge();
    return u_engine.core_edge;
  endfunction

  task automatic wait_cycles(longint cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic wait_reg_cycles(longint cycles);
    repeat (cycles) @(posedge reg_clk);
  endtask

  task automatic wait_burst_start(longint allowed);
    longint limit;
    limit = now_edge() + allowed;
    while (!burst_active && now_edge() < limit)
      @(posedge core_clk);
  endtask

  task automatic wait_burst_end(longint allowed);
    longint limit;
    limit = now_edge() + allowed;
    while (burst_active && now_edge() < limit)
      @(posedge core_clk);
    if (burst_active)
      fail("pairs still flow after the link was expected to stop");
  endtask

  // pairs read so far
  function automatic int reads_now();
    longint reads;
    reads = now_edge() - (u_engine.strobe_edge + 1);
    return reads < 0 ? 0 : int'(reads);
  endfunction

  function automatic bit flow_active();
    longint edge_index;
    edge_index = now_edge();
    return burst_active ||
           (edge_index >= u_engine.strobe_edge - 2 && edge_index <= u_engine.strobe_edge + EB_TO_OUTPUT + 4);
  endfunction

  // resets

  task automatic core_reset_pulse(int cycles);
    #($urandom_range(int'(period) - 1, 1));
    core_rst_n      = 1'b0;
    core_reset_time = $time;
    board.reset();
    #(cycles * period + $urandom_range(int'(period) / 4, 1));
    core_rst_n = 1'b1;
    u_engine.hold_marker();
  endtask

  task automatic lane_reset_pulse(int lane, int cycles);
    #($urandom_range(int'(period) - 1, 1));
    lane_rst_n[lane] = 1'b0;
    if (flow_active() && unchecked_from == NEVER)
      unchecked_from = now_edge() + EB_TO_OUTPUT - 1;
    #(cycles * (u_engine.lane_high[lane] + u_engine.lane_low[lane]) + $urandom_range(int'(period) / 4, 1));
    lane_rst_n[lane] = 1'b1;
    u_engine.hold_marker();
  endtask

  task automatic reg_reset_pulse(int cycles);
    #($urandom_range(int'(reg_period) - 1, 1));
    reg_rst_n      = 1'b0;
    reg_reset_time = $time;
    #(cycles * reg_period + $urandom_range(int'(reg_period) / 4, 1));
    reg_rst_n = 1'b1;
  endtask

  task automatic power_up();
    u_engine.start(period);
    clocks_on = 1;
    repeat (4) @(posedge core_clk);
    monitor_on     = 1;
    u_host.checking = 1;
    repeat (16) @(posedge core_clk);
    board.reset();
    #($urandom_range(int'(period), 1));
    lane_rst_n[0] = 1'b1;
    #($urandom_range(int'(period), 1));
    reg_rst_n = 1'b1;
    #($urandom_range(int'(period), 1));
    lane_rst_n[2] = 1'b1;
    lane_rst_n[1] = 1'b1;
    #($urandom_range(int'(period), 1));
    core_rst_n = 1'b1;
    lane_rst_n[3] = 1'b1;
    u_engine.hold_marker();
  endtask

  // register access

  // writes that reach the samples
  function automatic bit changes_samples(bit [11:0] address, bit [31:0] data);
    bit [31:0] current;
    if (!reaches_samples(address))
      return 0;
    current = board.expected_read(address);
    if (address == ADDRESS_CONTROL)
      return data[1] != current[1] || (current[0] && !data[0]);
    if (address == ADDRESS_NOISE_SHIFT)
      return data[3:0] != current[3:0];
    return data != current;
  endfunction

  task automatic wait_done(transfer item);
    while (!item.done)
      @(posedge reg_clk);
  endtask

  task automatic write_reg(bit [11:0] address, bit [31:0] data, int limit = 32);
    transfer item;
    int      token;
    bit      placed;
    while (board.pending)
      @(posedge core_clk);
    item   = new(1, address, data, limit);
    token  = -1;
    placed = changes_samples(address, data) && flow_active();
    if (placed)
      token = board.open_write(address, data, reads_now() - 8);
    u_host.start(item);
    wait_done(item);
    if (item.acknowledged) begin
      if (placed)
        board.close_write(token, reads_now() + 8);
      else if (changes_samples(address, data) && flow_active())
        fail($sformatf("bench: write to 0x%03h landed while a release started", address));
      else
        board.write(address, data);
    end
  endtask

  task automatic read_reg(input bit [11:0] address, output bit [31:0] data, input int limit = 32);
    transfer item;
    item = new(0, address, 0, limit);
    u_host.start(item);
    wait_done(item);
    data = item.rdata;
  endtask

  task automatic check_reg(bit [11:0] address, string where, int limit = 32);
    bit [31:0] data;
    bit [31:0] expected;
    bit [31:0] mask;
    read_reg(address, data, limit);
    expected = board.expected_read(address);
    mask     = board.known_mask(address);
    if (((data ^ expected) & mask) != 0)
      fail($sformatf("%s: register 0x%03h reads 0x%08h, expected 0x%08h (mask 0x%08h)", where, address, data,
                     expected, mask));
  endtask

  task automatic check_registers(string where);
    bit [11:0] address [] = '{ADDRESS_ID, ADDRESS_CONTROL, ADDRESS_STATUS, ADDRESS_MATRIX_I, ADDRESS_MATRIX_Q,
                              ADDRESS_OFFSET, ADDRESS_FREQUENCY, ADDRESS_NOISE_SHIFT, ADDRESS_NOISE_SEED,
                              12'h010, 12'h011, 12'h012, 12'h013};
    foreach (address[i])
      check_reg(address[i], where);
  endtask

  // back-to-back writes
  task automatic write_block(bit [11:0] address [$], bit [31:0] data [$]);
    transfer item;
    foreach (address[i]) begin
      if (changes_samples(address[i], data[i]) && flow_active())
        fail("bench: a block write reaches flowing samples");
      item = new(1, address[i], data[i]);
      u_host.start(item);
      board.write(address[i], data[i]);
    end
    wait_done(item);
    while (!u_host.idle())
      @(posedge reg_clk);
  endtask

  task automatic read_status(output bit [31:0] status);
    read_reg(ADDRESS_STATUS, status);
    if ((status & 32'hFFC0_000E) != 0)
      fail($sformatf("STATUS 0x%08h has unused bits set", status));
  endtask

  task automatic clear_status();
    write_reg(ADDRESS_STATUS, 32'hFFFF_FFFF);
  endtask

  // noise memories

  task automatic load_table_gaussian(real sigma);
    bit [11:0] address [$];
    bit [31:0] data [$];
    for (int i = 0; i < 1024; i++) begin
      address.push_back(table_address(i));
      data.push_back(gaussian_entry(i, sigma));
    end
    write_block(address, data);
  endtask

  task automatic load_table_constant(bit [15:0] base);
    bit [11:0] address [$];
    bit [31:0] data [$];
    for (int i = 0; i < 1024; i++) begin
      address.push_back(table_address(i));
      data.push_back({16'h0000, base});
    end
    write_block(address, data);
  endtask

  task automatic load_impulse(int stage, bit [15:0] tap0);
    bit [11:0] address [$];
    bit [31:0] data [$];
    for (int j = 0; j < 256; j++) begin
      address.push_back(coefficient_address(stage, j));
      data.push_back(j == 0 ? {16'h0000, tap0} : 32'h0);
    end
    write_block(address, data);
  endtask

  task automatic load_lowpass(int stage, real cutoff, real gain);
    bit [31:0] coefficient [256];
    bit [11:0] address [$];
    bit [31:0] data [$];
    lowpass(cutoff, gain, coefficient);
    for (int j = 0; j < 256; j++) begin
      address.push_back(coefficient_address(stage, j));
      data.push_back(coefficient[j]);
    end
    write_block(address, data);
  endtask

  // link starts

  function automatic longint near_zero();
    return longint'($urandom_range(300, 40));
  endfunction

  function automatic longint near_cycle();
    return period - longint'($urandom_range(300, 40));
  endfunction

  function automatic longint any_phase();
    return longint'($urandom_range(int'(period) - 40, 40));
  endfunction

  task automatic set_phases(longint phase0, longint phase1, longint phase2, longint phase3);
    u_engine.set_phase(0, phase0);
    u_engine.set_phase(1, phase1);
    u_engine.set_phase(2, phase2);
    u_engine.set_phase(3, phase3);
  endtask

  task automatic random_phases();
    for (int k = 0; k < 4; k++)
      case ($urandom_range(2, 0))
        0: u_engine.set_phase(k, near_zero());
        1: u_engine.set_phase(k, near_cycle());
        default: u_engine.set_phase(k, any_phase());
      endcase
  endtask

  // lane skews
  task automatic random_skews(bit spread, output int skew [4]);
    int low, high;
    foreach (skew[k])
      skew[k] = $urandom_range(4, 0);
    if (spread) begin
      low  = $urandom_range(3, 0);
      high = (low + 1 + $urandom_range(2, 0)) % 4;
      skew[low]  = 0;
      skew[high] = 4;
    end
  endtask

  function automatic longint odd_length(int low, int high);
    longint length;
    length = $urandom_range(high, low);
    if (length % 16 == 0)
      length++;
    return length;
  endfunction

  task automatic link_start(input int skew [4], input longint length, input int restart, input bit specials,
                            input int strobe_offset, input strobe_expect_e expect_strobe, output longint t0,
                            input bit [31:0] seed = $urandom);
    unchecked_from = NEVER;
    u_engine.launch(skew, length, restart, seed, specials, strobe_offset, expect_strobe, t0);
  endtask

  task automatic nominal_start(input int skew [4], input longint length, input int restart, input bit specials,
                               output longint t0, input bit [31:0] seed = $urandom);
    link_start(skew, length, restart, specials, STROBE_NOMINAL, STROBE_ACCEPT, t0, seed);
    wait_burst_start(STROBE_NOMINAL + EB_TO_OUTPUT + 6);
    if (!burst_active)
      fail("no pairs after a nominal link start");
  endtask

  // runs

  task automatic configure_datapath();
    write_reg(ADDRESS_MATRIX_I, {16'h0312, 16'h3B40});
    write_reg(ADDRESS_MATRIX_Q, {16'h3E81, 16'hFD20});
    write_reg(ADDRESS_OFFSET, {16'hFF88, 16'h004B});
    write_reg(ADDRESS_FREQUENCY, 32'h0135_79BD);
  endtask

  // sustained traffic
  task automatic run_workload();
    int        skew [4];
    longint    t0;
    longint    steady_start;
    bit [31:0] status;
    real       rate;
    real       x [$];
    real       energy;

    power_up();
    load_table_gaussian(4096.0);
    load_lowpass(0, 0.20, 0.9);
    load_lowpass(1, 0.15, 0.9);
    load_lowpass(2, 0.10, 0.9);
    configure_datapath();
    write_reg(ADDRESS_NOISE_SHIFT, 32'd6);
    write_reg(ADDRESS_NOISE_SEED, $urandom | 32'h1);
    write_reg(stage_address(0), 32'h03);
    write_reg(stage_address(1), 32'h02);
    write_reg(stage_address(2), 32'h02);
    write_reg(ADDRESS_CONTROL, 32'h1);

    random_phases();
    random_skews(1, skew);
    nominal_start(skew, ENDLESS, 0, 1, t0);
    steady_start   = $time;
    measuring      = 1;
    measured_edges = 0;
    measured_valid = 0;

    for (int i = 0; i < 6; i++) begin
      wait_cycles(900);
      read_status(status);
      if ((status & STATUS_EVENTS) != 0 || status_link_state(status) != LINK_RUNNING || status_aligned(status) != 4'hF)
        fail($sformatf("STATUS 0x%08h in sustained traffic", status));
    end
    measuring = 0;

    if (!burst_active || measured_valid != measured_edges)
      fail("the sample stream stopped in sustained traffic");
    // each stage alone must reach the increments within the frames of this run.
    for (int k = 0; k < STAGES; k++) begin
      frame_increments(board.live[0], k, board.expected_read(ADDRESS_NOISE_SEED),
                       (now_edge() - t0 - STROBE_NOMINAL - 768) / 512, x);
      energy = 0;
      foreach (x[i])
        energy += x[i] * x[i];
      if (energy == 0)
        fail($sformatf("bench: stage %0d gave no output within the run", k));
    end

    rate = 2.0 * measured_valid / measured_edges;
    $display("FIGURE samples_per_cycle %0.3f", rate);
    $display("FIGURE steady_start_ns %0d", steady_start / 1000);
    $display("FIGURE steady_end_ns %0d", $time / 1000);
    if (rate < 2.0)
      fail($sformatf("%0.3f samples per cycle, expected 2", rate));
  endtask

  // link restarts
  task automatic run_restart();
    typedef enum int {BY_RESTART, BY_LANE_RESET, BY_CORE_RESET} cause_e;
    cause_e    plan [$];
    int        skew [4];
    longint    t0;
    longint    length;
    bit [31:0] status;
    int        restarts;
    int        lane;
    int        lowest;
    int        spread_low, spread_high;

    power_up();
    configure_datapath();

    for (int i = 0; i < 22; i++)
      plan.push_back(BY_RESTART);
    for (int k = 0; k < 4; k++)
      plan.insert($urandom_range(plan.size(), 1), BY_LANE_RESET);
    plan.insert($urandom_range(plan.size() - 1, 2), BY_CORE_RESET);
    plan.push_back(BY_RESTART);

    restarts = 0;
    lane     = 0;
    foreach (plan[i]) begin
      random_phases();
      random_skews(i % 3 == 0, skew);
      lowest = 4;
      foreach (skew[k])
        if (skew[k] < lowest)
          lowest = skew[k];

      if (plan[i] == BY_RESTART) begin
        length = odd_length(40, 200);
        nominal_start(skew, length, $urandom_range(8, 1), 1, t0);
        wait_burst_end(length + 40);
        wait_cycles(20);
        read_status(status);
        if (status_lost(status) == 0 || (status & 32'h0000_FF01) != 0)
          fail($sformatf("STATUS 0x%08h after a RESTART, expected LOST alone", status));
        for (int k = 0; k < 4; k++)
          if (status_lost(status)[k] && skew[k] > lowest + 2)
            fail($sformatf("STATUS 0x%08h marks lane %0d lost, which received RESTART %0d words late", status, k,
                           skew[k] - lowest));
      end else if (plan[i] == BY_LANE_RESET) begin
        nominal_start(skew, ENDLESS, 0, 1, t0);
        wait_cycles(odd_length(20, 120));
        fork
          lane_reset_pulse(lane, 8 + $urandom_range(3, 0));
          u_engine.end_data(0);
        join
        wait_burst_end(40);
        wait_cycles(20);
        read_status(status);
        if (status_lost(status) != (4'b1 << lane) || (status & 32'h0000_0F01) != 0 ||
            (status_underflow(status) & ~(4'b1 << lane)) != 0)
          fail($sformatf("STATUS 0x%08h after a reset of lane %0d", status, lane));
        lane++;
      end else begin
        nominal_start(skew, ENDLESS, 0, 1, t0);
        wait_cycles(odd_length(20, 120));
        fork
          core_reset_pulse(16 + $urandom_range(4, 0));
          u_engine.end_data(0);
        join
        // history read in the clearing pass
        check_reg(history_address(0, 5), "history after a core reset", 300);
        check_registers("after a core reset in traffic");
        check_status_events("after a core reset in traffic", 0);
        configure_datapath();
      end
      clear_status();
      if (i > 0)
        restarts++;
    end

    // marker-to-output latency
    spread_low  = marker_latency[0];
    spread_high = marker_latency[0];
    foreach (marker_latency[i]) begin
      if (marker_latency[i] < spread_low)
        spread_low = marker_latency[i];
      if (marker_latency[i] > spread_high)
        spread_high = marker_latency[i];
    end
    if (marker_latency.size() != plan.size())
      fail($sformatf("%0d link starts gave pairs, expected %0d", marker_latency.size(), plan.size()));
    $display("FIGURE restart_latency_spread_cycles %0d", spread_high - spread_low);
    $display("FIGURE link_restarts %0d", restarts);
    if (spread_high != MARKER_TO_OUTPUT || spread_low != MARKER_TO_OUTPUT)
      fail($sformatf("marker-to-output latency from %0d to %0d cycles, expected %0d", spread_low, spread_high,
                     MARKER_TO_OUTPUT));
  endtask

  // release window sweep
  // one link start with the strobe at T0 + offset, and the status once its pairs have ended
  task automatic strobe_attempt(input int skew [4], input int offset, input strobe_expect_e expect_strobe,
                                output bit accepted, output bit [31:0] status);
    longint t0;
    link_start(skew, 60, 4, 0, offset, expect_strobe, t0);
    while (now_edge() <= t0 + offset + EB_TO_OUTPUT + 2)
      @(posedge core_clk);
    accepted = burst_active;
    wait_burst_end(120);
    wait_cycles(20);
    read_status(status);
  endtask

  task automatic run_window();
    int             skew [4];
    int             high, low;
    longint         phase [4];
    bit [31:0]      status;
    strobe_expect_e expect_strobe;
    bit             accepted;
    int             attempts;

    power_up();
    configure_datapath();
    attempts = 0;

    for (int setting = 0; setting < 6; setting++) begin
      if (setting < 2 || setting == 5)
        skew = '{0, 0, 0, 0};
      else
        random_skews(1, skew);
      high = 0;
      low  = 4;
      foreach (skew[k]) begin
        if (skew[k] > high)
          high = skew[k];
        if (skew[k] < low)
          low = skew[k];
      end

      // lane phases
      for (int k = 0; k < 4; k++)
        case (setting)
          0, 2:    phase[k] = 60;
          1, 3:    phase[k] = period - 60;
          default: phase[k] = (k % 2 == 0) ? 60 : period - 60;
        endcase

      for (int offset = high + 3; offset <= low + 16; offset++) begin
        set_phases(phase[0], phase[1], phase[2], phase[3]);

        if (offset <= high + 3)
          expect_strobe = STROBE_REFUSE;
        else if (offset <= high + 4 || offset >= low + 15)
          expect_strobe = STROBE_EITHER;
        else
          expect_strobe = STROBE_ACCEPT;
        compare_pairs = offset <= low + 14;

        strobe_attempt(skew, offset, expect_strobe, accepted, status);
        $display("[%0t] strobe at T0 + %0d, skews %p, lane phases %p ps: %s, STATUS 0x%08h", $time, offset, skew, phase,
                 accepted ? "accepted" : "refused", status);

        if (offset <= high + 4) begin
          if (accepted == status_refused(status))
            fail($sformatf("strobe at T0 + %0d (skews %p): %s, STATUS 0x%08h", offset, skew,
                           accepted ? "accepted" : "refused", status));
        end
        if (offset >= high + 5 && offset <= low + 14 && (status & 32'h0000_FF01) != 0)
          fail($sformatf("strobe at T0 + %0d inside the window (skews %p): STATUS 0x%08h", offset, skew, status));
        if (offset >= low + 16) begin
          if (status_overflow(status) == 0)
            fail($sformatf("strobe at T0 + %0d (skews %p) did not overflow: STATUS 0x%08h", offset, skew, status));
          for (int k = 0; k < 4; k++)
            if (status_overflow(status)[k] && skew[k] != low)
              fail($sformatf("strobe at T0 + %0d overflowed lane %0d, which is not the earliest", offset, k));
        end
        clear_status();
        attempts++;
      end
    end
    compare_pairs = 1;
    $display("[%0t] %0d strobe positions tried", $time, attempts);
  endtask

  // reset run

  bit [11:0] written [$];

  // transfer target
  task automatic pick_target(output bit [11:0] address, output bit [31:0] data);
    case ($urandom_range(3, 0))
      0: address = ADDRESS_NOISE_SEED;
      1: address = stage_address($urandom_range(STAGES - 1, 1));
      default: address = written.size() > 0 ? written[$urandom_range(written.size() - 1, 0)] : ADDRESS_NOISE_SEED;
    endcase
    if (!board.read_is_known(address))
      address = ADDRESS_NOISE_SEED;
    data = ~board.expected_read(address);
    if (address inside {12'h010, 12'h011, 12'h012, 12'h013})
      data = {26'h0, ~board.expected_read(address)} & 32'h3F;
  endtask

  task automatic random_activity(int transfers);
    bit [11:0] address;
    bit [31:0] data;
    bit [11:0] readable [] = '{ADDRESS_ID, ADDRESS_CONTROL, ADDRESS_MATRIX_I, ADDRESS_MATRIX_Q, ADDRESS_OFFSET,
                               ADDRESS_FREQUENCY, ADDRESS_NOISE_SHIFT, ADDRESS_NOISE_SEED, 12'h011, 12'h012};
    repeat (transfers) begin
      case ($urandom_range(3, 0))
        0: begin
          address = table_address($urandom_range(1023, 0));
          write_reg(address, $urandom);
          written.push_back(address);
        end
        1: begin
          address = coefficient_address($urandom_range(STAGES - 1, 0), $urandom_range(255, 0));
          write_reg(address, $urandom);
          written.push_back(address);
        end
        2: begin
          pick_target(address, data);
          write_reg(address, data);
        end
        default: check_reg(readable[$urandom_range(readable.size() - 1, 0)], "random activity");
      endcase
    end
  endtask

  // register readback
  task automatic check_known(string where);
    check_registers(where);
    for (int i = 0; i < 4 && i < written.size(); i++)
      check_reg(written[written.size() - 1 - i], where);
  endtask

  task automatic check_status_events(string where, bit [31:0] allowed);
    bit [31:0] status;
    read_status(status);
    if ((status & STATUS_EVENTS & ~allowed) != 0)
      fail($sformatf("%s: STATUS 0x%08h", where, status));
  endtask

  // read right after a reset
  task automatic probe_after(string kind, int lane);
    transfer   probe;
    bit [31:0] expected;
    expected = board.expected_read(ADDRESS_MATRIX_I);
    probe    = new(0, ADDRESS_MATRIX_I, 0);
    fork
      case (kind)
        "core": core_reset_pulse(16);
        "reg":  reg_reset_pulse(8);
        default: lane_reset_pulse(lane, 8);
      endcase
      begin
        case (kind)
          "core": @(posedge core_rst_n);
          "reg":  @(posedge reg_rst_n);
          default: @(posedge lane_rst_n[lane]);
        endcase
        u_host.start(probe);
      end
    join
    wait_done(probe);
    if (kind == "core")
      expected = board.expected_read(ADDRESS_MATRIX_I);
    if (probe.rdata != expected)
      fail($sformatf("read after a %s reset returned 0x%08h, expected 0x%08h", kind, probe.rdata, expected));
    // a second acknowledge would now find no request.
    wait_reg_cycles(40);
  endtask

  // The port accepts nothing before the 17th register edge after a reset. The request then
  // needs two core edges to cross and the offset stage is four edges ahead of the output, so
  // pairs that leave before the 7th core edge after that keep the old offset.
  task automatic write_through_reg_reset();
    transfer   item;
    bit [31:0] data;
    int        token;
    while (board.pending)
      @(posedge core_clk);
    data = ~board.expected_read(ADDRESS_OFFSET);
    item = new(1, ADDRESS_OFFSET, data);
    fork
      reg_reset_pulse(8);
      begin
        @(negedge reg_rst_n);
        u_host.start(item);
        @(posedge reg_rst_n);
        repeat (FIRST_ACCEPT) @(posedge host_clk);
        repeat (7) @(posedge core_clk);
        token = board.open_write(ADDRESS_OFFSET, data, reads_now() - 8);
      end
    join
    wait_done(item);
    board.close_write(token, reads_now() + 8);
  endtask

  // reset during a transfer, offset in cycles of the reset's own clock
  task automatic reset_in_transfer(bit core_side, int offset, bit odd);
    transfer   item;
    bit [11:0] address;
    bit [31:0] data;
    bit [31:0] old;
    bit [31:0] readback;
    bit        write;
    longint    reset_time;

    while ((u_host.since_reset % 2) != odd)
      check_reg(ADDRESS_NOISE_SEED, "before a reset");
    pick_target(address, data);
    old   = board.expected_read(address);
    write = $urandom_range(1, 0);
    if (!write)
      data = 0;
    item = new(write, address, data);
    u_host.abandon = !core_side;
    u_host.start(item);
    while (item.present_edge < 0)
      @(posedge reg_clk);
    if (core_side) begin
      repeat (offset)
        @(posedge core_clk);
      core_reset_pulse(16);
    end else begin
      repeat (offset)
        @(posedge reg_clk);
      reg_reset_pulse(8);
    end
    reset_time = core_side ? core_reset_time : reg_reset_time;
    wait_done(item);
    u_host.abandon = 0;

    if (core_side) begin
      if (!item.acknowledged)
        fail("a transfer in flight across a core reset was not carried out");
      // a transfer acknowledged before the reset was undone by it.
      if (item.ack_time > reset_time && item.write) begin
        read_reg(address, readback);
        if (readback != data)
          fail($sformatf("write of 0x%08h to 0x%03h acknowledged after a core reset is not in effect (reads 0x%08h)",
                         data, address, readback));
        board.write(address, data);
      end
      if (item.ack_time <= reset_time && !item.write && item.rdata != old)
        fail($sformatf("read of 0x%03h acknowledged before a core reset returned 0x%08h, expected 0x%08h", address,
                       item.rdata, old));
      if (item.ack_time > reset_time && !item.write &&
          ((item.rdata ^ board.expected_read(address)) & board.known_mask(address)) != 0)
        fail($sformatf("read of 0x%03h acknowledged after a core reset returned 0x%08h, expected 0x%08h", address,
                       item.rdata, board.expected_read(address)));
    end else begin
      if (item.acknowledged && item.write)
        board.write(address, data);
      if (item.acknowledged && !item.write && ((item.rdata ^ old) & board.known_mask(address)) != 0)
        fail($sformatf("read of 0x%03h before a register reset returned 0x%08h, expected 0x%08h", address,
                       item.rdata, old));
      if (item.abandoned && item.write) begin
        read_reg(address, readback);
        if (readback == data)
          board.write(address, data);
        else if (readback != old)
          fail($sformatf("abandoned write to 0x%03h left 0x%08h, neither 0x%08h nor 0x%08h", address, readback,
                         old, data));
      end
    end
    wait_reg_cycles(40);
    check_reg(address, "target after a reset");
    check_registers("after a reset in a transfer");
  endtask

  task automatic traffic(output longint t0);
    int skew [4];
    random_phases();
    random_skews($urandom_range(1, 0), skew);
    nominal_start(skew, ENDLESS, 0, 1, t0);
  endtask

  task automatic stop_traffic();
    if (u_engine.data_flowing())
      u_engine.end_data(4);
    wait_burst_end(200);
  endtask

  task automatic run_resets();
    longint    t0;
    int        lane;
    int        count;
    int        length;
    int        skew [4];
    bit [31:0] status;

    power_up();
    configure_datapath();
    for (int k = 0; k < STAGES; k++)
      write_reg(stage_address(k), $urandom & 32'h3F);

    // random start state
    traffic(t0);
    random_activity(24);

    // lane reset alone
    lane = $urandom_range(3, 0);
    wait_cycles($urandom_range(40, 10));
    fork
      probe_after("lane", lane);
      u_engine.end_data(0);
    join
    wait_burst_end(40);
    read_status(status);
    if (status_lost(status) != (4'b1 << lane) || status_overflow(status) != 0 || status_refused(status))
      fail($sformatf("STATUS 0x%08h after a reset of lane %0d alone", status, lane));
    clear_status();
    check_known("after a lane reset");

    // register reset alone
    traffic(t0);
    wait_cycles(30);
    count = bursts;
    probe_after("reg", 0);
    check_known("after a register reset");
    if (!burst_active || bursts != count)
      fail("a register reset disturbed the sample stream");
    check_status_events("after a register reset", 0);

    // write held through a register reset
    write_through_reg_reset();
    check_reg(ADDRESS_OFFSET, "write held through a register reset");

    // core reset alone
    random_activity(8);
    probe_after("core", 0);
    check_reg(history_address(0, 3), "history after a core reset", 300);
    check_reg(history_address(STAGES - 1, 255), "history after a core reset");
    check_known("after a core reset");
    check_status_events("after a core reset", 0);
    u_engine.end_data(0);
    configure_datapath();

    // reset in each transfer cycle
    traffic(t0);
    random_activity(6);
    for (int side = 0; side < 2; side++)
      for (int odd = 0; odd < 2; odd++)
        for (int offset = 0; offset <= (side == 0 ? 24 : 14); offset++) begin
          reset_in_transfer(side == 0, offset, odd);
          if (side == 0 && offset == 0 && odd == 0)
            stop_traffic();
        end
    check_status_events("after resets in transfers", 0);

    // all resets together
    for (int round = 0; round < 3; round++) begin
      if (u_engine.data_flowing())
        u_engine.end_data(0);
      configure_datapath();
      traffic(t0);
      random_activity(10);
      fork
        begin
          #($urandom_range(8, 0) * period);
          core_reset_pulse(16);
        end
        begin
          #($urandom_range(8, 0) * period);
          reg_reset_pulse(8);
        end
        begin
          #($urandom_range(20, 0) * period);
          lane_reset_pulse(0, 8);
        end
        begin
          #($urandom_range(20, 0) * period);
          lane_reset_pulse(1, 8);
        end
        begin
          #($urandom_range(20, 0) * period);
          lane_reset_pulse(2, 8);
        end
        begin
          #($urandom_range(20, 0) * period);
          lane_reset_pulse(3, 8);
        end
        u_engine.end_data(0);
      join
      check_known("after all resets together");
      check_status_events("after all resets together", 0);
      traffic(t0);
      wait_cycles(60);
      u_engine.end_data(4);
      wait_burst_end(100);
      clear_status();
    end

    // lane reset at each write pointer
    for (int position = 0; position < 16; position++) begin
      lane = position % 4;
      random_skews(0, skew);
      random_phases();
      nominal_start(skew, ENDLESS, 0, 0, t0);
      while (now_edge() < t0 + skew[lane] + 24 + position)
        @(posedge core_clk);
      fork
        lane_reset_pulse(lane, 8);
        u_engine.end_data(0);
      join
      wait_burst_end(40);
      read_status(status);
      if (status_lost(status) != (4'b1 << lane) || status_overflow(status) != 0)
        fail($sformatf("STATUS 0x%08h after a reset of lane %0d at word %0d", status, lane, 24 + position));
      clear_status();
    end
    traffic(t0);
    wait_cycles(100);
  endtask

  // register run

  task automatic run_registers();
    transfer   item;
    transfer   batch [$];
    bit [31:0] expected [$];
    bit [11:0] address;
    bit [31:0] data;
    bit [31:0] status;
    longint    reset_end;
    bit [31:0] pattern [] = '{32'hFFFF_FFFF, 32'h0000_0000, 32'hA5A5_5A5A, 32'h5A5A_A5A5, $urandom, $urandom};
    bit [11:0] register [] = '{ADDRESS_ID, ADDRESS_CONTROL, ADDRESS_MATRIX_I, ADDRESS_MATRIX_Q, ADDRESS_OFFSET,
                               ADDRESS_FREQUENCY, ADDRESS_NOISE_SHIFT, ADDRESS_NOISE_SEED,
                               12'h010, 12'h011, 12'h012, 12'h013};
    int        edges [] = '{0, 511, 512, 1023, 1, 510, 513, 1022};
    bit [11:0] unused [] = '{12'h003, 12'h007, 12'h00B, 12'h00C, 12'h00F, 12'h014, 12'h01F, 12'h020, 12'h0FF,
                             12'h100, 12'h3FF, 12'hE00, 12'hE7F, 12'hEFF, 12'hF00, 12'hF80, 12'hFFF};

    // history read in the clearing pass
    power_up();
    reset_end = $time;
    address   = history_address(1, 7);
    item      = new(0, address, 0, 300);
    u_host.start(item);
    wait_done(item);
    if (item.rdata != 0)
      fail($sformatf("history reads 0x%08h after power-up", item.rdata));
    if (item.ack_time < reset_end + CLEARING_CYCLES * period)
      fail("a history read was answered inside the clearing pass");

    // reset values
    check_registers("reset value");
    read_status(status);
    if (status != {10'h0, LINK_ARM, 20'h0})
      fail($sformatf("STATUS 0x%08h with idle lanes after reset", status));

    // register patterns
    foreach (pattern[p]) begin
      foreach (register[i]) begin
        write_reg(register[i], pattern[p]);
        check_reg(register[i], $sformatf("pattern 0x%08h", pattern[p]));
      end
      write_reg(ADDRESS_CONTROL, 0);
    end

    // stage writes with noise enabled
    write_reg(ADDRESS_CONTROL, 32'h1);
    for (int k = 0; k < STAGES; k++) begin
      write_reg(stage_address(k), 32'h2A + k);
      check_reg(stage_address(k), "stage write with noise enabled");
    end
    write_reg(ADDRESS_CONTROL, 32'h0);
    for (int k = 0; k < STAGES; k++) begin
      write_reg(stage_address(k), 32'h2A + k);
      check_reg(stage_address(k), "stage write with noise disabled");
    end

    // idle memory readback
    foreach (edges[i]) begin
      write_reg(table_address(edges[i]), $urandom);
      written.push_back(table_address(edges[i]));
    end
    for (int i = 0; i < 16; i++) begin
      bit [11:0] address;
      address = table_address($urandom_range(1023, 0));
      write_reg(address, $urandom);
      written.push_back(address);
    end
    for (int k = 0; k < STAGES; k++)
      for (int i = 0; i < 8; i++) begin
        bit [11:0] address;
        address = coefficient_address(k, (i == 0) ? 0 : (i == 1) ? 255 : $urandom_range(254, 1));
        write_reg(address, $urandom);
        written.push_back(address);
      end
    foreach (written[i])
      check_reg(written[i], "memory readback");
    for (int k = 0; k < STAGES; k++)
      foreach (pattern[i])
        check_reg(history_address(k, pattern[i][7:0]), "history after the clearing pass");

    // unused addresses
    foreach (unused[i]) begin
      check_reg(unused[i], "unused address");
      write_reg(unused[i], $urandom);
      check_reg(unused[i], "unused address after a write");
    end
    check_registers("after writes to unused addresses");
    foreach (written[i])
      check_reg(written[i], "memory after writes to unused addresses");

    // RW1C
    u_engine.strobe_at(now_edge() + 3, STROBE_REFUSE);
    wait_cycles(20);
    read_status(status);
    if (!status_refused(status))
      fail($sformatf("STATUS 0x%08h after a strobe with the link not armed", status));
    write_reg(ADDRESS_STATUS, 32'hFFFF_FFFE);
    read_status(status);
    if (!status_refused(status))
      fail("STROBE_REFUSED cleared by writing 0");
    write_reg(ADDRESS_STATUS, 32'h1);
    read_status(status);
    if (status_refused(status))
      fail("STROBE_REFUSED not cleared by writing 1");
    u_engine.strobe_hold = 1;
    wait_cycles(4);
    write_reg(ADDRESS_STATUS, 32'h1);
    read_status(status);
    if (!status_refused(status))
      fail("STROBE_REFUSED cleared in a cycle with a new refusal");
    u_engine.strobe_hold = 0;
    wait_cycles(4);
    write_reg(ADDRESS_STATUS, 32'h1);
    read_status(status);
    if (status != {10'h0, LINK_ARM, 20'h0})
      fail($sformatf("STATUS 0x%08h after the refusals were cleared", status));

    // back-to-back transfers
    for (int i = 0; i < 32; i++) begin
      case (i % 4)
        0:       address = ADDRESS_FREQUENCY;
        1:       address = ADDRESS_OFFSET;
        default: address = written[$urandom_range(written.size() - 1, 0)];
      endcase
      if (i % 2 == 0) begin
        data = $urandom;
        item = new(1, address, data);
        board.write(address, data);
      end else begin
        item = new(0, address, 0);
      end
      expected.push_back(board.expected_read(address));
      batch.push_back(item);
      u_host.start(item);
    end
    wait_done(batch[$]);
    foreach (batch[i]) begin
      if (!batch[i].write && batch[i].rdata != expected[i])
        fail($sformatf("back-to-back read %0d of 0x%03h returned 0x%08h, expected 0x%08h", i, batch[i].address,
                       batch[i].rdata, expected[i]));
      if (i > 0 && batch[i].present_edge != batch[i - 1].ack_edge)
        fail("bench: back-to-back transfers were not presented in the cycle after the acknowledge");
    end
    check_registers("after back-to-back transfers");

    // core reset
    core_reset_pulse(16);
    check_reg(history_address(2, 200), "history after a core reset", 300);
    check_registers("reset value after a core reset");
    foreach (written[i])
      check_reg(written[i], "memory after a core reset");
  endtask

  // noise run

  // stage-0 increment at the first pair of each frame, from a fresh model with the
  // memories and stage settings of source and only stage keep filtering (all for -1).
  task automatic frame_increments(candidate source, int keep, bit [31:0] seed, int frames, output real x [$]);
    iqi_model  model;
    bit [11:0] address;
    int        n0, n1;
    model = new(STAGES);
    for (int i = 0; i < 1024; i++) begin
      address = table_address(i);
      model.write_register(address, source.model.expected_read(address));
    end
    for (int k = 0; k < STAGES; k++) begin
      for (int j = 0; j < 256; j++) begin
        address = coefficient_address(k, j);
        model.write_register(address, (keep < 0 || keep == k) ? source.model.expected_read(address) : 32'h0);
      end
      address = stage_address(k);
      model.write_register(address, source.model.expected_read(address));
    end
    model.write_register(ADDRESS_NOISE_SEED, seed);
    model.write_register(ADDRESS_CONTROL, 32'h1);
    model.release_start();
    x.delete();
    for (int f = 0; f < frames; f++) begin
      model.noise_increments(768 + 512 * f, n0, n1);
      x.push_back(real'(n0));
    end
  endtask

  function automatic real band(real power [$], int low, int high);
    real sum;
    sum = 0;
    for (int k = low; k <= high; k++)
      sum += power[k];
    return sum / (high - low + 1);
  endfunction

  task automatic run_noise();
    int        skew [4];
    longint    t0;
    transfer   item;
    bit [11:0] address;
    longint    pass_end;
    real       x [$];
    real       power [$];
    real       average [$];
    real       energy;
    real       overall;

    power_up();
    load_table_gaussian(4096.0);
    for (int k = 0; k < STAGES; k++)
      load_impulse(k, 16'h7FFF);
    for (int k = 0; k < STAGES; k++)
      write_reg(stage_address(k), 32'h00);
    write_reg(ADDRESS_NOISE_SHIFT, 32'd13);
    write_reg(ADDRESS_FREQUENCY, $urandom);
    write_reg(ADDRESS_NOISE_SEED, $urandom | 32'h1);
    write_reg(ADDRESS_CONTROL, 32'h1);

    random_phases();
    random_skews(1, skew);
    nominal_start(skew, ENDLESS, 0, 1, t0);

    // history read in the clearing pass
    address = history_address(STAGES - 1, 5);
    item    = new(0, address, 0, 300);
    u_host.start(item);
    wait_done(item);
    pass_end = (u_engine.strobe_edge + CLEARING_CYCLES) * period;
    if (item.rdata != 0)
      fail($sformatf("history read in the clearing pass returned 0x%08h", item.rdata));
    if (item.ack_time < pass_end)
      fail("a history read was answered inside the clearing pass of a release");

    // memory readback in a noise run
    for (int i = 0; i < 12; i++) begin
      wait_cycles(300);
      check_reg(coefficient_address(i % STAGES, $urandom_range(255, 0)), "coefficient readback in a noise run");
      check_reg(table_address($urandom_range(1023, 0)), "table readback in a noise run");
    end
    while (now_edge() < u_engine.strobe_edge + 256 + 8 * 512 + 40)
      @(posedge core_clk);
    u_engine.end_data(4);
    wait_burst_end(200);

    // history after the run
    for (int k = 0; k < STAGES; k++)
      for (int j = 0; j < 10; j++)
        check_reg(history_address(k, j), "history after a noise run");

    // energy per stage
    for (int k = 0; k < STAGES; k++) begin
      frame_increments(board.live[0], k, board.expected_read(ADDRESS_NOISE_SEED), 64, x);
      energy = 0;
      foreach (x[i])
        energy += x[i] * x[i];
      $display("[%0t] stage %0d alone: mean square increment %0.1f", $time, k, energy / x.size());
      if (energy == 0)
        fail($sformatf("no noise from stage %0d alone", k));
    end

    // the slower stages run at 1/2 and 1/4 of the frame rate (bins 12 and 6).
    average.delete();
    for (int run = 0; run < 8; run++) begin
      frame_increments(board.live[0], -1, mix(run + 1), 120, x);
      spectrum(x, 24, power);
      foreach (power[k])
        if (run == 0)
          average.push_back(power[k] / 8);
        else
          average[k] += power[k] / 8;
    end
    overall = band(average, 1, 12);
    $display({"[%0t] increment power against the mean: %0.2f below 1/8, %0.2f at 1/8 to 1/4, %0.2f at 1/4, ",
              "%0.2f at 1/4 to 1/2, %0.2f at 1/2"}, $time, band(average, 1, 3) / overall,
             band(average, 3, 5) / overall, average[6] / overall, band(average, 7, 11) / overall,
             average[12] / overall);
    if (average[6] < 0.1 * overall || average[12] < 0.1 * overall)
      fail("the noise has a null at the rate of a slower stage");
    if (band(average, 1, 3) < 1.5 * band(average, 7, 11) || band(average, 3, 5) < 1.3 * band(average, 7, 11))
      fail("the slower stages add no noise below their own rates");

    // no shift, and a frequency whose lower half carries every increment bit into the phase word
    write_reg(ADDRESS_CONTROL, 32'h0);
    for (int k = 0; k < STAGES; k++)
      write_reg(stage_address(k), 32'h01);
    write_reg(ADDRESS_NOISE_SHIFT, 32'd0);
    write_reg(ADDRESS_FREQUENCY, 32'h0000_FFFF);
    write_reg(ADDRESS_CONTROL, 32'h1);
    nominal_start(skew, ENDLESS, 0, 0, t0);
    while (now_edge() < u_engine.strobe_edge + 256 + 5 * 512)
      @(posedge core_clk);
    u_engine.end_data(4);
    wait_burst_end(200);
  endtask

  // ratio run
  task automatic run_ratio();
    int        skew [4];
    longint    t0;
    bit [31:0] seed;
    bit [63:0] first [$];
    int        compared;

    power_up();
    load_table_constant(16'd12000);
    for (int k = 0; k < STAGES; k++)
      load_impulse(k, 16'h7FFF);
    for (int k = 0; k < STAGES; k++)
      write_reg(stage_address(k), 32'h01);
    write_reg(ADDRESS_NOISE_SHIFT, 32'd15);
    write_reg(ADDRESS_FREQUENCY, 32'h0040_0000);
    write_reg(ADDRESS_NOISE_SEED, $urandom | 32'h1);
    random_phases();
    random_skews(1, skew);

    // noise enabled in traffic
    nominal_start(skew, ENDLESS, 0, 0, t0);
    wait_cycles(100);
    write_reg(ADDRESS_CONTROL, 32'h1);
    wait_cycles(1200);
    u_engine.end_data(4);
    wait_burst_end(200);

    // fresh noise run
    seed      = $urandom;
    recording = 1;
    recorded.delete();
    nominal_start(skew, ENDLESS, 0, 0, t0, seed);
    wait_cycles(600);
    write_reg(stage_address(1), 32'h3F);
    write_reg(stage_address(2), 32'h2A);
    write_reg(stage_address(0), 32'h0F);
    for (int k = 0; k < STAGES; k++)
      check_reg(stage_address(k), "stage write while noise runs");
    while (now_edge() < t0 + STROBE_NOMINAL + 256 + 3 * 512)
      @(posedge core_clk);
    first = recorded;
    write_reg(ADDRESS_CONTROL, 32'h0);
    wait_cycles(700);
    u_engine.end_data(4);
    wait_burst_end(200);
    recording = 0;

    // repeat after the stop
    write_reg(ADDRESS_CONTROL, 32'h1);
    recorded.delete();
    recording = 1;
    nominal_start(skew, ENDLESS, 0, 0, t0, seed);
    while (recorded.size() < first.size())
      @(posedge core_clk);
    recording = 0;
    compared  = 0;
    foreach (first[i]) begin
      if (recorded[i] != first[i])
        fail($sformatf("pair %0d after a noise stop is %h, the fresh run gave %h", i, recorded[i], first[i]));
      compared++;
    end
    $display("[%0t] %0d pairs equal to the fresh run", $time, compared);
    u_engine.end_data(4);
    wait_burst_end(200);

    // ratio 16 on stages 1 and 2: stage 2 is due again only at frame 256, past frame 128
    write_reg(ADDRESS_CONTROL, 32'h0);
    write_reg(stage_address(0), 32'h02);
    for (int k = 1; k < STAGES; k++)
      write_reg(stage_address(k), 32'h31);
    write_reg(ADDRESS_CONTROL, 32'h1);
    nominal_start(skew, ENDLESS, 0, 0, t0);
    while (now_edge() < u_engine.strobe_edge + 256 + 260 * 512)
      @(posedge core_clk);
    u_engine.end_data(4);
    wait_burst_end(200);
  endtask

  // lane frequency offset
  task automatic run_underflow();
    int        skew [4];
    longint    t0;
    int        lane;
    bit [31:0] status;

    power_up();
    configure_datapath();
    random_phases();
    random_skews(0, skew);
    nominal_start(skew, ENDLESS, 0, 1, t0);
    wait_cycles(1500);
    check_status_events("at the exact frequency", 0);

    lane        = $urandom_range(3, 0);
    tail_waiver = 1;
    u_engine.set_period(lane, period * 1008 / 1000);
    wait_burst_end(4000);
    u_engine.set_period(lane, period);
    tail_waiver = 0;
    wait_cycles(40);
    read_status(status);
    if (status_underflow(status) != (4'b1 << lane) || (status & 32'h0000_0FF1) != 0)
      fail($sformatf("STATUS 0x%08h with lane %0d slow", status, lane));
    wait_cycles(150);
    read_status(status);
    if (status_link_state(status) != LINK_ARM)
      fail($sformatf("STATUS 0x%08h, the link did not re-arm after an underflow", status));
    clear_status();
    u_engine.end_data(0);
    u_engine.hold_marker();

    random_phases();
    nominal_start(skew, ENDLESS, 0, 1, t0);
    wait_cycles(800);
    check_status_events("at the exact frequency again", 0);

    lane = (lane + 1 + $urandom_range(2, 0)) % 4;
    u_engine.set_period(lane, period * 992 / 1000);
    wait_burst_end(4000);
    u_engine.set_period(lane, period);
    wait_cycles(40);
    read_status(status);
    if (status_overflow(status) != (4'b1 << lane) || (status & 32'h0000_F0F1) != 0)
      fail($sformatf("STATUS 0x%08h with lane %0d fast", status, lane));
    clear_status();
    u_engine.end_data(0);
    u_engine.hold_marker();

    random_phases();
    nominal_start(skew, ENDLESS, 0, 1, t0);
    wait_cycles(300);
    check_status_events("after the overflow", 0);
  endtask

  // datapath updates in traffic
  task automatic run_matrix();
    int        skew [4];
    longint    t0;
    bit [11:0] address;
    bit [31:0] data;
    int        count;
    bit [11:0] target [] = '{ADDRESS_MATRIX_I, ADDRESS_MATRIX_Q, ADDRESS_OFFSET, ADDRESS_FREQUENCY};
    bit [31:0] extreme [] = '{32'h7FFF_7FFF, 32'h8000_8000, 32'h7FFF_8000, 32'h0000_C000};

    power_up();
    configure_datapath();
    random_phases();
    random_skews(1, skew);
    nominal_start(skew, ENDLESS, 0, 1, t0);
    wait_cycles(40);
    count = bursts;

    for (int i = 0; i < 16; i++) begin
      address = target[i % target.size()];
      data    = (i >= 8 && address != ADDRESS_FREQUENCY) ? extreme[$urandom_range(extreme.size() - 1, 0)] : $urandom;
      write_reg(address, data);
      wait_cycles($urandom_range(50, 30));
      $display("[%0t] write 0x%08h to 0x%03h placed, %0d reading(s) left", $time, data, address, board.count());
    end
    if (!burst_active || bursts != count)
      fail("register writes disturbed the sample stream");
    u_engine.end_data(4);
    wait_burst_end(200);

    // offset-binary lane words
    write_reg(ADDRESS_CONTROL, 32'h2);
    random_phases();
    nominal_start(skew, ENDLESS, 0, 1, t0);
    wait_cycles(300);
    write_reg(ADDRESS_OFFSET, $urandom);
    wait_cycles(60);
    u_engine.end_data(4);
    wait_burst_end(200);
    write_reg(ADDRESS_CONTROL, 32'h0);
  endtask

  // test mode

  // Core reset, then a history read presented at the first edge after it. The read waits for
  // the clearing pass, so its wait tells when the reset ended.
  task automatic reset_and_history_read(output longint wait_edges);
    transfer   item;
    bit [11:0] address;
    address = history_address(STAGES - 1, 9);
    item    = new(0, address, 0, 300);
    fork
      core_reset_pulse(16);
      u_engine.end_data(0);
    join
    u_host.start(item);
    wait_done(item);
    if (item.rdata != 0)
      fail($sformatf("history reads 0x%08h after a core reset", item.rdata));
    wait_edges = item.ack_edge - item.present_edge;
  endtask

  task automatic window_edge(input int skew [4], input int offset, input strobe_expect_e expect_strobe,
                             input bit [31:0] events);
    int        low;
    bit        accepted;
    bit [31:0] status;
    low = 4;
    foreach (skew[k])
      if (skew[k] < low)
        low = skew[k];
    compare_pairs = offset <= low + 14;
    strobe_attempt(skew, offset, expect_strobe, accepted, status);
    // the RESTART that ends each start sets LOST, which is not compared
    if ((status & 32'h0000_FF01) != events)
      fail($sformatf("test mode, strobe at T0 + %0d with skews %p: STATUS 0x%08h, expected events 0x%08h", offset,
                     skew, status, events));
    clear_status();
    compare_pairs = 1;
  endtask

  // A tester changes the resets only while the test clock is stopped. The stop lasts whole periods,
  // so that the engine's lane clocks keep their phase to the core clock.
  task automatic reset_with_clock_stopped();
    longint low;
    @(negedge core_clk);
    u_engine.end_data(0);
    low             = period - period / 2;
    core_clock_held = 1'b1;
    #(low + period);
    core_rst_n      = 1'b0;
    lane_rst_n      = 4'b0000;
    reg_rst_n       = 1'b0;
    core_reset_time = $time;
    reg_reset_time  = $time;
    board.reset();
    #(4 * period);
    core_rst_n = 1'b1;
    lane_rst_n = 4'b1111;
    reg_rst_n  = 1'b1;
    #(2 * period);
    core_clock_held = 1'b0;
    u_engine.hold_marker();
  endtask

  task automatic run_test_mode();
    int     skew [4];
    longint t0;
    longint wait_operation;
    longint wait_test;

    single_clock = 1;
    power_up();
    set_phases(100, 100, 100, 100);
    configure_datapath();

    // in operation, every clock port on core_clk
    random_skews(1, skew);
    nominal_start(skew, ENDLESS, 0, 1, t0);
    wait_cycles(40);
    reset_and_history_read(wait_operation);
    check_registers("after a core reset in operation");

    // test mode, lane and register clock ports stopped
    @(negedge core_clk);
    test_mode = 1'b1;
    configure_datapath();
    nominal_start(skew, ENDLESS, 0, 1, t0);
    wait_cycles(40);
    reset_and_history_read(wait_test);
    check_registers("after a core reset in test mode");
    $display("[%0t] history read after a core reset: %0d cycles in operation, %0d in test mode", $time,
             wait_operation, wait_test);
    if (wait_operation - wait_test != 2)
      fail($sformatf("a core reset ends %0d cycles earlier in test mode than in operation, expected 2",
                     wait_operation - wait_test));
    configure_datapath();

    // lane edges coincide with the core's, so a simulation accepts T0 + max + 4 to T0 + min + 14
    for (int lane = 0; lane < 4; lane++) begin
      skew       = '{2, 2, 2, 2};
      skew[lane] = 0;
      window_edge(skew, 14, STROBE_ACCEPT, 0);
      window_edge(skew, 15, STROBE_EITHER, 32'h100 << lane);
      skew       = '{0, 0, 0, 0};
      skew[lane] = 2;
      window_edge(skew, 5, STROBE_REFUSE, 32'h1);
      window_edge(skew, 6, STROBE_ACCEPT, 0);
    end

    // every reset with the clock stopped while pairs flow, then a new start
    random_skews(1, skew);
    nominal_start(skew, ENDLESS, 0, 1, t0);
    wait_cycles(40);
    reset_with_clock_stopped();
    wait_cycles(40);
    if (burst_active || sample_valid)
      fail("pairs flow after the resets with the clock stopped");
    check_registers("after the resets with the clock stopped in test mode");
    configure_datapath();
    nominal_start(skew, ENDLESS, 0, 1, t0);
    wait_cycles(40);
  endtask

  // run time limits in microseconds
  function automatic longint time_limit(string name);
    case (name)
      "workload":  return 1000;
      "restart":   return 250;
      "window":    return 250;
      "resets":    return 700;
      "registers": return 300;
      "noise":     return 1000;
      "ratio":     return 2600;
      "underflow": return 300;
      "matrix":    return 100;
      "test_mode": return 200;
      default:     return 10;
    endcase
  endfunction

  initial begin : watchdog
    longint limit;
    #1;
    limit = time_limit(test_name) * (period > 13020 ? period : 13020) / 13020;
    #(limit * 1000 * 1000);
    fail($sformatf("watchdog: run %s did not end within %0d us", test_name, limit));
  end

  initial begin : main
    real period_ns;

    void'($value$plusargs("test=%s", test_name));
    if ($test$plusargs("keep_going"))
      keep_going = 1;
    if ($test$plusargs("verbose"))
      verbose = 1;
    if ($value$plusargs("period_ns=%f", period_ns))
      period = longint'($rtoi(period_ns * 1000.0 + 0.5));
    scan_in = 8'($urandom);
    board   = new();

    case (test_name)
      "workload":  run_workload();
      "restart":   run_restart();
      "window":    run_window();
      "resets":    run_resets();
      "registers": run_registers();
      "noise":     run_noise();
      "ratio":     run_ratio();
      "underflow": run_underflow();
      "matrix":    run_matrix();
      "test_mode": run_test_mode();
      default:     fail($sformatf("unknown run %s", test_name));
    endcase

    wait_cycles(EB_TO_OUTPUT + 4);
    if (board.untrusted_pairs > 0)
      fail($sformatf("bench: %0d pairs the model could not predict", board.untrusted_pairs));
    if (eb_latency_max >= 0)
      $display("FIGURE eb_to_output_cycles %0d", eb_latency_max);
    $display("FIGURE cycles %0d", now_edge());
    $display("[%0t] run %s: %0d runs of pairs, %0d pairs compared, %0d waived", $time, test_name, bursts,
             compared_pairs, waived_pairs);
    $display("[%0t] %0d register transfers, the longest acknowledged after %0d register cycles", $time,
             u_host.acknowledges, u_host.max_latency);
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d checks failed, first: %s", failures, first_failure);
      $error("%0d checks failed", failures);
    end
    $finish;
  end

endmodule
