module iqi #(
  parameter int NOISE_STAGES = 3
) (
  input  logic          core_clk,
  input  logic          core_rst_n,

  input  logic          lane_clk0,
  input  logic          lane_clk1,
  input  logic          lane_clk2,
  input  logic          lane_clk3,
  input  logic          lane_rst_n0,
  input  logic          lane_rst_n1,
  input  logic          lane_rst_n2,
  input  logic          lane_rst_n3,
  input  logic [15:0]   lane_data0,
  input  logic [15:0]   lane_data1,
  input  logic [15:0]   lane_data2,
  input  logic [15:0]   lane_data3,
  input  logic [1:0]    lane_ctrl0,
  input  logic [1:0]    lane_ctrl1,
  input  logic [1:0]    lane_ctrl2,
  input  logic [1:0]    lane_ctrl3,
  input  logic          release_strobe,

  output logic [63:0]   sample_data,
  output logic          sample_valid,

  input  logic          reg_clk,
  input  logic          reg_rst_n,
  input  logic          reg_req,
  input  logic          reg_write,
  input  logic [11:0]   reg_addr,
  input  logic [31:0]   reg_wdata,
  output logic          reg_ack,
  output logic [31:0]   reg_rdata,

  input  logic [143:0]  capture_in,
  output logic [143:0]  capture_out,

  input  logic          test_mode,
  input  logic          scan_en,
  input  logic [7:0]    scan_in,
  output logic [7:0]    scan_out
);

  // clocks
  logic [3:0] lane_clock;
  logic       reg_clock;

  clock_mux u_lane_clock_mux0 (.clock_func(lane_clk0), .clock_test(core_clk), .select(test_mode), .clock_out(lane_clock[0]));
  clock_mux u_lane_clock_mux1 (.clock_func(lane_clk1), .clock_test(core_clk), .select(test_mode), .clock_out(lane_clock[1]));
  clock_mux u_lane_clock_mux2 (.clock_func(lane_clk2), .clock_test(core_clk), .select(test_mode), .clock_out(lane_clock[2]));
  clock_mux u_lane_clock_mux3 (.clock_func(lane_clk3), .clock_test(core_clk), .select(test_mode), .clock_out(lane_clock[3]));
  clock_mux u_reg_clock_mux (.clock_func(reg_clk), .clock_test(core_clk), .select(test_mode), .clock_out(reg_clock));

  // resets
  logic       core_reset_n;
  logic [3:0] lane_reset_n;
  logic       reg_reset_n;

  reset_synchronizer u_core_reset_sync (.clock(core_clk), .reset_in_n(core_rst_n), .test_mode(test_mode), .reset_out_n(core_reset_n));
  reset_synchronizer u_lane_reset_sync0 (.clock(lane_clock[0]), .reset_in_n(lane_rst_n0), .test_mode(test_mode), .reset_out_n(lane_reset_n[0]));
  reset_synchronizer u_lane_reset_sync1 (.clock(lane_clock[1]), .reset_in_n(lane_rst_n1), .test_mode(test_mode), .reset_out_n(lane_reset_n[1]));
  reset_synchronizer u_lane_reset_sync2 (.clock(lane_clock[2]), .reset_in_n(lane_rst_n2), .test_mode(test_mode), .reset_out_n(lane_reset_n[2]));
  reset_synchronizer u_lane_reset_sync3 (.clock(lane_clock[3]), .reset_in_n(lane_rst_n3), .test_mode(test_mode), .reset_out_n(lane_reset_n[3]));
  reset_synchronizer u_reg_reset_sync (.clock(reg_clock), .reset_in_n(reg_rst_n), .test_mode(test_mode), .reset_out_n(reg_reset_n));

  // the register side sees a core reset at once, to hold back an acknowledge
  logic core_reset_reg_n;

  reset_synchronizer u_core_reset_reg_sync (.clock(reg_clock), .reset_in_n(core_rst_n), .test_mode(test_mode), .reset_out_n(core_reset_reg_n));

  // lane receivers
  logic [3:0]       lane_run;
  logic [3:0]       lane_ack;
  logic [3:0]       lane_aligned;
  logic [3:0]       lane_overflow;
  logic [3:0]       buffer_not_empty;
  logic [3:0][15:0] buffer_word;
  logic             buffer_read;
  logic [3:0]       pointer_step;
  logic [3:0]       pointer_zero;

  lane_receiver u_lane0 (
    .lane_clock   (lane_clock[0]),
    .lane_reset_n (lane_reset_n[0]),
    .lane_data    (lane_data0),
    .lane_ctrl    (lane_ctrl0),
    .core_clock   (core_clk),
    .core_reset_n (core_reset_n),
    .run          (lane_run[0]),
    .ack          (lane_ack[0]),
    .aligned      (lane_aligned[0]),
    .overflow     (lane_overflow[0]),
    .not_empty    (buffer_not_empty[0]),
    .read_word    (buffer_word[0]),
    .read_enable  (buffer_read),
    .pointer_step (pointer_step[0]),
    .pointer_zero (pointer_zero[0])
  );

  lane_receiver u_lane1 (
    .lane_clock   (lane_clock[1]),
    .lane_reset_n (lane_reset_n[1]),
    .lane_data    (lane_data1),
    .lane_ctrl    (lane_ctrl1),
    .core_clock   (core_clk),
    .core_reset_n (core_reset_n),
    .run          (lane_run[1]),
    .ack          (lane_ack[1]),
    .aligned      (lane_aligned[1]),
    .overflow     (lane_overflow[1]),
    .not_empty    (buffer_not_empty[1]),
    .read_word    (buffer_word[1]),
    .read_enable  (buffer_read),
    .pointer_step (pointer_step[1]),
    .pointer_zero (pointer_zero[1])
  );

  lane_receiver u_lane2 (
    .lane_clock   (lane_clock[2]),
    .lane_reset_n (lane_reset_n[2]),
    .lane_data    (lane_data2),
    .lane_ctrl    (lane_ctrl2),
    .core_clock   (core_clk),
    .core_reset_n (core_reset_n),
    .run          (lane_run[2]),
    .ack          (lane_ack[2]),
    .aligned      (lane_aligned[2]),
    .overflow     (lane_overflow[2]),
    .not_empty    (buffer_not_empty[2]),
    .read_word    (buffer_word[2]),
    .read_enable  (buffer_read),
    .pointer_step (pointer_step[2]),
    .pointer_zero (pointer_zero[2])
  );

  lane_receiver u_lane3 (
    .lane_clock   (lane_clock[3]),
    .lane_reset_n (lane_reset_n[3]),
    .lane_data    (lane_data3),
    .lane_ctrl    (lane_ctrl3),
    .core_clock   (core_clk),
    .core_reset_n (core_reset_n),
    .run          (lane_run[3]),
    .ack          (lane_ack[3]),
    .aligned      (lane_aligned[3]),
    .overflow     (lane_overflow[3]),
    .not_empty    (buffer_not_empty[3]),
    .read_word    (buffer_word[3]),
    .read_enable  (buffer_read),
    .pointer_step (pointer_step[3]),
    .pointer_zero (pointer_zero[3])
  );

  // deskew and lane-to-sample mapping
  logic        offset_binary;
  logic [63:0] mapped_pair;
  logic        mapped_valid;
  logic        release_pulse;
  logic        link_running;
  logic        strobe_refused;
  logic [3:0]  lane_lost;
  logic [3:0]  overflow_seen;
  logic [3:0]  underflow_seen;
  logic [1:0]  link_state;

  deskew u_deskew (
    .clock           (core_clk),
    .reset_n         (core_reset_n),
    .release_strobe  (release_strobe),
    .offset_binary   (offset_binary),
    .run             (lane_run),
    .ack             (lane_ack),
    .aligned         (lane_aligned),
    .overflow        (lane_overflow),
    .not_empty       (buffer_not_empty),
    .read_word       (buffer_word),
    .read_enable     (buffer_read),
    .pointer_step    (pointer_step),
    .pointer_zero    (pointer_zero),
    .pair_out        (mapped_pair),
    .valid_out       (mapped_valid),
    .release_pulse   (release_pulse),
    .link_running    (link_running),
    .strobe_refused  (strobe_refused),
    .lost            (lane_lost),
    .overflow_seen   (overflow_seen),
    .underflow_seen  (underflow_seen),
    .link_state      (link_state)
  );

  // gain and phase matrix, DC offset
  logic [15:0] gain_ii;
  logic [15:0] gain_iq;
  logic [15:0] gain_qi;
  logic [15:0] gain_qq;
  logic [15:0] offset_i;
  logic [15:0] offset_q;
  logic [63:0] matrix_pair;
  logic        matrix_valid;

  iq_matrix u_matrix (
    .clock     (core_clk),
    .reset_n   (core_reset_n),
    .pair_in   (mapped_pair),
    .valid_in  (mapped_valid),
    .gain_ii   (gain_ii),
    .gain_iq   (gain_iq),
    .gain_qi   (gain_qi),
    .gain_qq   (gain_qq),
    .offset_i  (offset_i),
    .offset_q  (offset_q),
    .pair_out  (matrix_pair),
    .valid_out (matrix_valid)
  );

  // phase generation
  logic [31:0] frequency;
  logic [3:0]  noise_shift;
  logic [15:0] noise0;
  logic [15:0] noise1;
  logic [15:0] phase0;
  logic [15:0] phase1;
  logic [15:0] cosine0;
  logic [15:0] sine0;
  logic [15:0] cosine1;
  logic [15:0] sine1;

  phase_accumulator u_phase (
    .clock        (core_clk),
    .reset_n      (core_reset_n),
    .start        (release_pulse),
    .running      (link_running),
    .frequency    (frequency),
    .noise_shift  (noise_shift),
    .noise0       (noise0),
    .noise1       (noise1),
    .phase0       (phase0),
    .phase1       (phase1)
  );

  cordic u_cordic0 (.clock(core_clk), .reset_n(core_reset_n), .phase(phase0), .cosine(cosine0), .sine(sine0));
  cordic u_cordic1 (.clock(core_clk), .reset_n(core_reset_n), .phase(phase1), .cosine(cosine1), .sine(sine1));

  // rotation and output register
  rotator u_rotator (
    .clock        (core_clk),
    .reset_n      (core_reset_n),
    .pair_in      (matrix_pair),
    .valid_in     (matrix_valid),
    .cosine0      (cosine0),
    .sine0        (sine0),
    .cosine1      (cosine1),
    .sine1        (sine1),
    .sample_data  (sample_data),
    .sample_valid (sample_valid)
  );

  // register port and SRAM access bus
  logic                         noise_enable;
  logic [31:0]                  noise_seed;
  logic [NOISE_STAGES-1:0][3:0] iir_shift;
  logic [NOISE_STAGES-1:0][1:0] ratio_select;
  logic                         access_valid;
  logic                         access_write;
  logic [11:0]                  access_address;
  logic [31:0]                  access_wdata;
  logic [NOISE_STAGES:0]        access_done;
  logic [NOISE_STAGES:0][31:0]  access_rdata;
  logic [31:0]                  access_rdata_merged;

  register_block #(.NOISE_STAGES(NOISE_STAGES)) u_registers (
    .reg_clock       (reg_clock),
    .reg_reset_n     (reg_reset_n),
    .reg_req         (reg_req),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata),
    .core_clock      (core_clk),
    .core_reset_n    (core_reset_n),
    .core_reset_seen_n (core_reset_reg_n),
    .noise_enable    (noise_enable),
    .offset_binary   (offset_binary),
    .gain_ii         (gain_ii),
    .gain_iq         (gain_iq),
    .gain_qi         (gain_qi),
    .gain_qq         (gain_qq),
    .offset_i        (offset_i),
    .offset_q        (offset_q),
    .frequency       (frequency),
    .noise_shift     (noise_shift),
    .noise_seed      (noise_seed),
    .iir_shift       (iir_shift),
    .ratio_select    (ratio_select),
    .strobe_refused  (strobe_refused),
    .lane_lost       (lane_lost),
    .overflow_seen   (overflow_seen),
    .underflow_seen  (underflow_seen),
    .lane_aligned    (lane_aligned),
    .link_state      (link_state),
    .access_valid    (access_valid),
    .access_write    (access_write),
    .access_address  (access_address),
    .access_wdata    (access_wdata),
    .access_done     (|access_done),
    .access_rdata    (access_rdata_merged)
  );

  always_comb begin
    access_rdata_merged = '0;
    for (int unit = 0; unit <= NOISE_STAGES; unit++) begin
      access_rdata_merged = access_rdata_merged | access_rdata[unit];
    end
  end

  // phase-noise path
  logic                         noise_active;
  logic                         clearing;
  logic                         frame_end;
  logic [NOISE_STAGES-1:0]      frame_due;
  logic [NOISE_STAGES-1:0]      frame_step;
  logic [15:0]                  gaussian;
  logic [NOISE_STAGES-1:0]      gaussian_valid;

  // stage 0 drives the noise pair, every other stage the slow input of the stage below
  /* verilator lint_off UNUSEDSIGNAL */
  logic [NOISE_STAGES:0][15:0]   slow_path;
  logic [NOISE_STAGES-1:0][15:0] stage_noise0;
  logic [NOISE_STAGES-1:0][15:0] stage_noise1;
  /* verilator lint_on UNUSEDSIGNAL */

  noise_source #(.NOISE_STAGES(NOISE_STAGES)) u_noise_source (
    .clock           (core_clk),
    .reset_n         (core_reset_n),
    .scan_en         (scan_en),
    .start           (release_pulse),
    .running         (link_running),
    .noise_enable    (noise_enable),
    .seed            (noise_seed),
    .ratio_select    (ratio_select),
    .active          (noise_active),
    .clearing        (clearing),
    .frame_end       (frame_end),
    .frame_due       (frame_due),
    .frame_step      (frame_step),
    .gaussian        (gaussian),
    .gaussian_valid  (gaussian_valid),
    .access_valid    (access_valid),
    .access_write    (access_write),
    .access_address  (access_address),
    .access_wdata    (access_wdata),
    .access_done     (access_done[NOISE_STAGES]),
    .access_rdata    (access_rdata[NOISE_STAGES])
  );

  assign slow_path[NOISE_STAGES] = '0;

  for (genvar stage = 0; stage < NOISE_STAGES; stage++) begin : g_stage
    noise_stage #(.STAGE(stage)) u_stage (
      .clock           (core_clk),
      .reset_n         (core_reset_n),
      .scan_en         (scan_en),
      .active          (noise_active),
      .clearing        (clearing),
      .frame_end       (frame_end),
      .due             (frame_due[stage]),
      .step            (frame_step[stage]),
      .gaussian        (gaussian),
      .gaussian_valid  (gaussian_valid[stage]),
      .iir_shift       (iir_shift[stage]),
      .ratio_select    (ratio_select[stage]),
      .slow_in         (slow_path[stage + 1]),
      .slow_out        (slow_path[stage]),
      .noise0          (stage_noise0[stage]),
      .noise1          (stage_noise1[stage]),
      .access_valid    (access_valid),
      .access_write    (access_write),
      .access_address  (access_address),
      .access_wdata    (access_wdata),
      .access_done     (access_done[stage]),
      .access_rdata    (access_rdata[stage])
    );
  end

  assign noise0 = stage_noise0[0];
  assign noise1 = stage_noise1[0];

  // capture bus pass-through
  logic [143:0] capture_middle;

  capture_stage u_capture_south (.clock(core_clk), .data_in(capture_in), .data_out(capture_middle));
  capture_stage u_capture_north (.clock(core_clk), .data_in(capture_middle), .data_out(capture_out));

  // scan chains are stitched in the layout flow, which connects scan_in and drives scan_out
  /* verilator lint_off UNUSEDSIGNAL */
  logic [7:0] scan_input_unused;
  /* verilator lint_on UNUSEDSIGNAL */

  assign scan_input_unused = scan_in;
  assign scan_out = '0;

endmodule
