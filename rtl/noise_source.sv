module noise_source #(
  parameter int NOISE_STAGES = 3
) (
  input  logic                         clock,
  input  logic                         reset_n,
  input  logic                         scan_en,

  input  logic                         start,
  input  logic                         running,
  input  logic                         noise_enable,
  input  logic [31:0]                  seed,
  // stage 0 has no ratio field
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [NOISE_STAGES-1:0][1:0] ratio_select,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic                         active,
  output logic                         clearing,
  output logic                         frame_end,
  output logic [NOISE_STAGES-1:0]      frame_due,
  output logic [NOISE_STAGES-1:0]      frame_step,
  output logic [15:0]                  gaussian,
  output logic [NOISE_STAGES-1:0]      gaussian_valid,

  input  logic                         access_valid,
  input  logic                         access_write,
  input  logic [11:0]                  access_address,
  input  logic [31:0]                  access_wdata,
  output logic                         access_done,
  output logic [31:0]                  access_rdata
);

  localparam int FRAME_BITS = 4 * (NOISE_STAGES - 1);
  localparam logic [8:0] CLEAR_LAST = 9'd256;
  localparam logic [8:0] FRAME_LAST = 9'd255;
  localparam logic [8:0] FRAME_END = 9'd254;
  localparam logic [8:0] DRAW_FIRST = 9'd256;
  localparam logic [8:0] GAUSSIAN_DELAY = 9'd5;

  function automatic logic [15:0] saturate(input logic signed [31:0] value);
    if (value > 32767) begin
      return 16'h7FFF;
    end
    if (value < -32768) begin
      return 16'h8000;
    end
    return value[15:0];
  endfunction

  // run and frame timing
  logic                        launch;
  logic [8:0]                  cycle_count;
  logic [FRAME_BITS-1:0]       frame;
  logic [FRAME_BITS-1:0]       frame_next;
  logic [NOISE_STAGES-1:0]     due_next;
  logic [FRAME_BITS-1:0]       period_mask [NOISE_STAGES];

  assign launch = start && noise_enable;
  assign frame_next = frame + 1'b1;

  // stage K is due when the frame number is a multiple of the product of the ratios up to K
  always_comb begin
    period_mask[0] = '0;
    for (int stage = 1; stage < NOISE_STAGES; stage++) begin
      period_mask[stage] = ((period_mask[stage - 1] + 1'b1) << (ratio_select[stage] + 3'd1)) - 1'b1;
    end
    for (int stage = 0; stage < NOISE_STAGES; stage++) begin
      due_next[stage] = (frame_next & period_mask[stage]) == '0;
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      active <= 1'b0;
      clearing <= 1'b1;
      cycle_count <= 9'd1;
      frame <= '1;
      frame_due <= '0;
      frame_end <= 1'b0;
    end else if (launch) begin
      active <= 1'b1;
      clearing <= 1'b1;
      cycle_count <= 9'd1;
      frame <= '1;
      frame_due <= '0;
      frame_end <= 1'b0;
    end else begin
      active <= active && running && noise_enable;
      if (cycle_count == CLEAR_LAST) begin
        clearing <= 1'b0;
      end
      if (active || clearing) begin
        cycle_count <= cycle_count + 1'b1;
      end
      if (active && cycle_count == FRAME_LAST) begin
        frame <= frame_next;
        frame_due <= due_next;
      end
      frame_end <= active && !clearing && cycle_count == FRAME_END - 1'b1;
    end
  end

  assign frame_step = {frame_due[NOISE_STAGES-2:0], 1'b1};

  // uniform draws, one per due stage at the start of the frame
  logic        draw;
  logic        lookup;
  logic [31:0] uniform;
  logic [31:0] uniform_next;

  always_comb begin
    draw = 1'b0;
    for (int stage = 0; stage < NOISE_STAGES; stage++) begin
      if (cycle_count == DRAW_FIRST + 9'(stage)) begin
        draw = active && frame_due[stage];
      end
    end
  end

  always_comb begin
    uniform_next = uniform ^ (uniform << 13);
    uniform_next = uniform_next ^ (uniform_next >> 17);
    uniform_next = uniform_next ^ (uniform_next << 5);
  end

  always_ff @(posedge clock) begin
    if (launch) begin
      uniform <= seed == '0 ? 32'd1 : seed;
    end else if (draw) begin
      uniform <= uniform_next;
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      lookup <= 1'b0;
    end else begin
      lookup <= draw;
    end
  end

  // access bus
  logic        bus_valid;
  logic        bus_write;
  logic [11:0] bus_address;
  logic [31:0] bus_wdata;
  logic        table_request;
  logic        answer_wait;
  logic        answer_ready;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      bus_valid <= 1'b0;
    end else begin
      bus_valid <= access_valid;
    end
  end

  always_ff @(posedge clock) begin
    bus_write <= access_write;
    bus_address <= access_address;
    bus_wdata <= access_wdata;
  end

  assign table_request = bus_valid && bus_address[11:10] == 2'b01;

  // table macros
  logic [31:0] low_read_data0;
  logic [31:0] low_read_data1;
  logic [31:0] high_read_data0;
  logic [31:0] high_read_data1;

  sram_512x32 u_table_low (
    .scan_en     (scan_en),
    .clock0      (clock),
    .select0     (table_request && !bus_address[9]),
    .write0      (bus_write),
    .address0    (bus_address[8:0]),
    .write_data0 (bus_wdata),
    .read_data0  (low_read_data0),
    .clock1      (clock),
    .select1     (lookup && !uniform[31]),
    .address1    (uniform[30:22]),
    .read_data1  (low_read_data1)
  );

  sram_512x32 u_table_high (
    .scan_en     (scan_en),
    .clock0      (clock),
    .select0     (table_request && bus_address[9]),
    .write0      (bus_write),
    .address0    (bus_address[8:0]),
    .write_data0 (bus_wdata),
    .read_data0  (high_read_data0),
    .clock1      (clock),
    .select1     (lookup && uniform[31]),
    .address1    (uniform[30:22]),
    .read_data1  (high_read_data1)
  );

  // bus answer, the register block holds the request until access_done
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      answer_wait <= 1'b0;
      answer_ready <= 1'b0;
      access_done <= 1'b0;
    end else begin
      answer_wait <= table_request;
      answer_ready <= answer_wait;
      access_done <= answer_ready;
    end
  end

  always_ff @(posedge clock) begin
    if (answer_ready && !bus_write) begin
      access_rdata <= bus_address[9] ? high_read_data0 : low_read_data0;
    end else begin
      access_rdata <= '0;
    end
  end

  // interpolation in the segment
  logic [15:0]        fraction_address;
  logic [15:0]        fraction_read;
  logic               high_address;
  logic               high_read;
  logic [31:0]        segment;
  logic signed [15:0] slope;
  logic signed [23:0] partial_low;
  logic signed [23:0] partial_high;
  logic signed [15:0] base;
  logic signed [17:0] sample_sum;

  always_ff @(posedge clock) begin
    fraction_address <= uniform[21:6];
    high_address <= uniform[31];
    fraction_read <= fraction_address;
    high_read <= high_address;
  end

  assign segment = high_read ? high_read_data1 : low_read_data1;
  assign slope = segment[31:16];

  always_ff @(posedge clock) begin
    partial_low <= slope * signed'({1'b0, fraction_read[7:0]});
    partial_high <= slope * signed'({1'b0, fraction_read[15:8]});
    base <= segment[15:0];
  end

  // base + ((slope * t) >>> 16) equals (base * 65536 + slope * t) >>> 16
  always_ff @(posedge clock) begin
    sample_sum <= 18'(((34'(base) <<< 16) + (34'(partial_high) <<< 8) + 34'(partial_low)) >>> 16);
  end

  always_ff @(posedge clock) begin
    gaussian <= saturate(32'(sample_sum));
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      gaussian_valid <= '0;
    end else begin
      for (int stage = 0; stage < NOISE_STAGES; stage++) begin
        gaussian_valid[stage] <= active && frame_due[stage] && cycle_count == DRAW_FIRST + GAUSSIAN_DELAY + 9'(stage);
      end
    end
  end

endmodule
