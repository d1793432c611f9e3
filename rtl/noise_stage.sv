module noise_stage #(
  parameter int STAGE = 0
) (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        scan_en,

  input  logic        active,
  input  logic        clearing,
  input  logic        frame_end,
  input  logic        due,
  input  logic        step,
  input  logic [15:0] gaussian,
  input  logic        gaussian_valid,
  input  logic [3:0]  iir_shift,
  // stage 0 has no ratio field
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]  ratio_select,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [15:0] slow_in,
  output logic [15:0] slow_out,
  output logic [15:0] noise0,
  output logic [15:0] noise1,

  input  logic        access_valid,
  input  logic        access_write,
  input  logic [11:0] access_address,
  input  logic [31:0] access_wdata,
  output logic        access_done,
  output logic [31:0] access_rdata
);

  // fir cycles, counted from the cycle after the sample write (tap j is read in cycle j)
  localparam logic [8:0] FIRST_SUM = 9'd4;
  localparam logic [8:0] LAST_GATED = 9'd261;
  localparam logic [8:0] IIR_CYCLE = 9'd262;
  localparam logic [8:0] SUM_CYCLE = 9'd263;
  localparam logic signed [39:0] ROUNDING = 40'sd16384;

  function automatic logic signed [15:0] saturate(input logic signed [31:0] value);
    if (value > 32767) begin
      return 16'sh7FFF;
    end
    if (value < -32768) begin
      return 16'sh8000;
    end
    return value[15:0];
  endfunction

  // access bus
  logic        bus_valid;
  logic        bus_write;
  logic [11:0] bus_address;
  logic [31:0] bus_wdata;
  logic        window;
  logic        coefficient_request;
  logic        history_read_request;
  logic        history_write_request;
  logic        history_pending;
  logic        history_read;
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

  assign window = bus_valid && bus_address[11] && bus_address[10:9] == 2'(STAGE);
  assign coefficient_request = window && !bus_address[8];
  assign history_read_request = window && bus_address[8] && !bus_write;
  assign history_write_request = window && bus_address[8] && bus_write;

  // history reads wait for the clearing pass and give way to the stage's own write
  assign history_read = (history_read_request || history_pending) && !clearing && !gaussian_valid;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      history_pending <= 1'b0;
    end else begin
      history_pending <= (history_read_request || history_pending) && !history_read;
    end
  end

  // fir sequence
  logic       busy;
  logic [8:0] cycle_count;
  logic [7:0] pointer;
  logic [7:0] tap_address;
  logic       reading;
  logic       fir_enable;
  logic       fir_clock;

  assign reading = busy && !cycle_count[8];
  assign fir_enable = busy && cycle_count <= LAST_GATED;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      busy <= 1'b0;
      cycle_count <= '0;
      pointer <= '0;
    end else begin
      // the clearing pass ends before the first frame's sample arrives
      assert (!(clearing && gaussian_valid));
      busy <= active && (gaussian_valid || (busy && cycle_count != SUM_CYCLE));
      if (gaussian_valid) begin
        cycle_count <= '0;
      end else if (busy || clearing) begin
        cycle_count <= cycle_count + 1'b1;
      end
      if (!active) begin
        pointer <= '0;
      end else if (gaussian_valid) begin
        pointer <= pointer + 1'b1;
      end
    end
  end

  always_ff @(posedge clock) begin
    if (gaussian_valid) begin
      tap_address <= pointer;
    end else if (reading) begin
      tap_address <= tap_address - 1'b1;
    end
  end

  clock_gate u_fir_clock_gate (
    .clock       (clock),
    .enable      (fir_enable),
    .test_enable (scan_en),
    .gated_clock (fir_clock)
  );

  // history and coefficient macros
  logic        history_select0;
  logic        history_write0;
  logic [7:0]  history_address0;
  logic [31:0] history_data0;
  logic [31:0] history_read_data0;
  logic [31:0] coefficient_read_data0;
  // the fir takes the lower half of each word
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] history_read_data1;
  logic [31:0] coefficient_read_data1;
  /* verilator lint_on UNUSEDSIGNAL */

  assign history_select0 = clearing || gaussian_valid || history_read;
  assign history_write0 = clearing || gaussian_valid;

  // the clearing pass steps through the words with the idle fir counter
  always_comb begin
    if (clearing) begin
      history_address0 = cycle_count[7:0];
      history_data0 = '0;
    end else if (gaussian_valid) begin
      history_address0 = pointer;
      history_data0 = {16'h0000, gaussian};
    end else begin
      history_address0 = bus_address[7:0];
      history_data0 = '0;
    end
  end

  sram_256x32 u_history (
    .scan_en     (scan_en),
    .clock0      (clock),
    .select0     (history_select0),
    .write0      (history_write0),
    .address0    (history_address0),
    .write_data0 (history_data0),
    .read_data0  (history_read_data0),
    .clock1      (fir_clock),
    .select1     (reading),
    .address1    (tap_address),
    .read_data1  (history_read_data1)
  );

  sram_256x32 u_coefficients (
    .scan_en     (scan_en),
    .clock0      (clock),
    .select0     (coefficient_request),
    .write0      (bus_write),
    .address0    (bus_address[7:0]),
    .write_data0 (bus_wdata),
    .read_data0  (coefficient_read_data0),
    .clock1      (fir_clock),
    .select1     (reading),
    .address1    (cycle_count[7:0]),
    .read_data1  (coefficient_read_data1)
  );

  // bus answer, the register block holds the request until access_done
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      answer_wait <= 1'b0;
      answer_ready <= 1'b0;
      access_done <= 1'b0;
    end else begin
      answer_wait <= coefficient_request || history_write_request || history_read;
      answer_ready <= answer_wait;
      access_done <= answer_ready;
    end
  end

  always_ff @(posedge clock) begin
    if (answer_ready && !bus_write) begin
      access_rdata <= bus_address[8] ? history_read_data0 : coefficient_read_data0;
    end else begin
      access_rdata <= '0;
    end
  end

  // multiply and accumulate, on the gated clock
  logic signed [15:0] history_tap;
  logic signed [15:0] coefficient_tap;
  logic signed [23:0] partial_low;
  logic signed [23:0] partial_high;
  logic signed [31:0] tap_product;
  logic signed [39:0] accumulator;
  logic signed [15:0] fir_output;
  logic signed [15:0] fir_result;
  logic signed [24:0] iir_step;
  logic signed [23:0] iir_state;

  assign history_tap = history_read_data1[15:0];
  assign coefficient_tap = coefficient_read_data1[15:0];
  assign fir_output = saturate(32'(accumulator >>> 15));

  // the accumulator runs free while the clock is on, only the sum of the 256 taps is used
  always_ff @(posedge fir_clock) begin
    partial_low <= history_tap * signed'({1'b0, coefficient_tap[7:0]});
    partial_high <= history_tap * signed'(coefficient_tap[15:8]);
    tap_product <= (32'(partial_high) <<< 8) + 32'(partial_low);
    accumulator <= (cycle_count == FIRST_SUM ? ROUNDING : accumulator) + 40'(tap_product);
    fir_result <= fir_output;
    iir_step <= ((25'(fir_result) <<< 8) - 25'(iir_state)) >>> iir_shift;
  end

  // iir corner and sum with the slower stage, the state stays between 0 and 256 times the fir output
  logic signed [15:0] stage_sum;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      iir_state <= '0;
    end else if (!active) begin
      iir_state <= '0;
    end else if (busy && cycle_count == IIR_CYCLE) begin
      iir_state <= 24'(25'(iir_state) + iir_step);
    end
  end

  always_ff @(posedge clock) begin
    if (busy && cycle_count == SUM_CYCLE) begin
      stage_sum <= saturate(32'(signed'(iir_state[23:8])) + 32'(signed'(slow_in)));
    end
  end

  // cic comb at the end of a due frame
  logic signed [15:0] previous_sum;
  logic signed [16:0] previous_difference;
  logic signed [16:0] comb_output;
  logic signed [16:0] difference;
  logic               integrate;

  assign difference = 17'(stage_sum) - 17'(previous_sum);

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      previous_sum <= '0;
      previous_difference <= '0;
      comb_output <= '0;
      integrate <= 1'b0;
    end else if (!active) begin
      previous_sum <= '0;
      previous_difference <= '0;
      comb_output <= '0;
      integrate <= 1'b0;
    end else begin
      if (frame_end && due) begin
        previous_sum <= stage_sum;
        previous_difference <= difference;
        comb_output <= difference - previous_difference;
      end else if (frame_end) begin
        comb_output <= '0;
      end
      integrate <= frame_end && step;
    end
  end

  // cic integrators
  // the second integrator stays within ratio times 32768 and the first within the 17-bit
  // difference, so the comb and both integrators wrap without changing a result
  logic signed [16:0] integrator1;
  logic signed [16:0] integrator1_next;

  if (STAGE == 0) begin : g_output
    logic signed [25:0] integrator2;
    logic signed [25:0] value_second;

    // two values per cycle, the comb output enters at the first value of a frame
    assign integrator1_next = integrator1 + (integrate ? comb_output : 17'sd0);
    assign value_second = integrator2 + (26'(integrator1_next) <<< 1);

    always_ff @(posedge clock or negedge reset_n) begin
      if (!reset_n) begin
        integrator1 <= '0;
        integrator2 <= '0;
        noise0 <= '0;
        noise1 <= '0;
      end else if (!active) begin
        integrator1 <= '0;
        integrator2 <= '0;
        noise0 <= '0;
        noise1 <= '0;
      end else begin
        integrator1 <= integrator1_next;
        integrator2 <= value_second;
        noise0 <= 16'((integrator2 + 26'(integrator1_next)) >>> 10);
        noise1 <= value_second[25:10];
      end
    end

    assign slow_out = '0;
  end else begin : g_slow
    logic signed [19:0] integrator2;
    logic signed [19:0] integrator2_next;

    // one step per frame of the faster stage
    assign integrator1_next = integrator1 + comb_output;
    assign integrator2_next = integrator2 + 20'(integrator1_next);

    always_ff @(posedge clock or negedge reset_n) begin
      if (!reset_n) begin
        integrator1 <= '0;
        integrator2 <= '0;
        slow_out <= '0;
      end else if (!active) begin
        integrator1 <= '0;
        integrator2 <= '0;
        slow_out <= '0;
      end else if (integrate) begin
        integrator1 <= integrator1_next;
        integrator2 <= integrator2_next;
        slow_out <= 16'(integrator2_next >>> (ratio_select + 3'd1));
      end
    end

    assign noise0 = '0;
    assign noise1 = '0;
  end

endmodule
