module cordic (
  input  logic        clock,
  // verilator lint_off UNUSEDSIGNAL
  // every register here is a data pipeline, so the reset is not used
  input  logic        reset_n,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [15:0] phase,
  output logic [15:0] cosine,
  output logic [15:0] sine
);

  localparam int ITERATIONS = 16;
  localparam int ANGLE [ITERATIONS] = '{32768, 19344, 10221, 5188, 2604, 1303, 652, 326, 163, 81, 41, 20, 10, 5, 3, 1};
  localparam int START_X = 79591;

  // x and y never exceed 131067 in magnitude
  localparam int WIDTH = 18;

  // z is at most 65532 and shrinks with the angles
  localparam int RESIDUAL_WIDTH = 17;

  // the first iterations start from fixed values, so x and y are taken from a table of their turns
  localparam int TABLE_STAGE = 5;

  // signed width of z after a stage, from the range that the steps can reach
  function automatic int residual_width(input int stage);
    int low;
    int high;
    int width;
    low = 0;
    high = 4 * 16383;
    for (int i = 0; i < stage; i++) begin
      if (low >= 0) begin
        low = low - ANGLE[i];
        high = high - ANGLE[i];
      end else if (high < 0) begin
        low = low + ANGLE[i];
        high = high + ANGLE[i];
      end else begin
        low = (low + ANGLE[i] < -ANGLE[i]) ? low + ANGLE[i] : -ANGLE[i];
        high = (high - ANGLE[i] > ANGLE[i] - 1) ? high - ANGLE[i] : ANGLE[i] - 1;
      end
    end
    width = 1;
    while (low < -(2 ** (width - 1)) || high > 2 ** (width - 1) - 1) begin
      width++;
    end
    return width;
  endfunction

  // z is 4p plus or minus each angle, which fixes its two low bits until the first odd angle and its
  // lowest bit after it, whatever the phase. fixed bits are not stored.
  function automatic int fixed_width(input int stage);
    for (int i = 1; i < stage; i++) begin
      if (ANGLE[i] % 2 == 1) begin
        return 1;
      end
    end
    return 2;
  endfunction

  function automatic int fixed_value(input int stage);
    int total;
    total = 0;
    for (int i = 0; i < stage; i++) begin
      total = total + ANGLE[i];
    end
    return -total & (2 ** fixed_width(stage) - 1);
  endfunction

  function automatic logic [2 ** (TABLE_STAGE - 1) * 2 * WIDTH - 1:0] start_table();
    logic [2 ** (TABLE_STAGE - 1) * 2 * WIDTH - 1:0] entries;
    int x;
    int y;
    int x_shifted;
    int y_shifted;
    entries = '0;
    for (int turns = 0; turns < 2 ** (TABLE_STAGE - 1); turns++) begin
      x = START_X;
      y = START_X;
      for (int i = 1; i < TABLE_STAGE; i++) begin
        x_shifted = x >>> i;
        y_shifted = y >>> i;
        if (turns[i - 1]) begin
          x = x - y_shifted;
          y = y + x_shifted;
        end else begin
          x = x + y_shifted;
          y = y - x_shifted;
        end
      end
      entries[turns * 2 * WIDTH +: 2 * WIDTH] = {WIDTH'(x), WIDTH'(y)};
    end
    return entries;
  endfunction

  localparam logic [2 ** (TABLE_STAGE - 1) * 2 * WIDTH - 1:0] START_TABLE = start_table();

  // input register and quadrant delay
  logic [13:0]                 angle;
  logic [ITERATIONS:0][1:0]    quadrant;

  always_ff @(posedge clock) begin
    angle <= phase[13:0];
    quadrant <= {quadrant[ITERATIONS - 1:0], phase[15:14]};
  end

  // residual angle z
  logic signed [RESIDUAL_WIDTH-1:0] residual [ITERATIONS];

  assign residual[0] = RESIDUAL_WIDTH'({angle, 2'b00});

  for (genvar stage = 1; stage < ITERATIONS; stage++) begin : g_residual
    localparam logic signed [RESIDUAL_WIDTH-1:0] STEP = RESIDUAL_WIDTH'(ANGLE[stage - 1]);

    // the last iteration needs only the direction
    if (stage == ITERATIONS - 1) begin : g_sign
      logic negative;

      always_ff @(posedge clock) begin
        if (residual[stage - 1] >= 0) begin
          negative <= residual[stage - 1] < STEP;
        end else begin
          negative <= residual[stage - 1] < -STEP;
        end
      end

      assign residual[stage] = {RESIDUAL_WIDTH{negative}};
    end else begin : g_value
      localparam int FIXED_WIDTH = fixed_width(stage);
      localparam int STORED_WIDTH = residual_width(stage) - FIXED_WIDTH;
      localparam logic [FIXED_WIDTH-1:0] FIXED_VALUE = FIXED_WIDTH'(fixed_value(stage));

      logic signed [STORED_WIDTH-1:0] stored;

      always_ff @(posedge clock) begin
        if (residual[stage - 1] >= 0) begin
          stored <= STORED_WIDTH'((residual[stage - 1] - STEP) >>> FIXED_WIDTH);
        end else begin
          stored <= STORED_WIDTH'((residual[stage - 1] + STEP) >>> FIXED_WIDTH);
        end
      end

      assign residual[stage] = {(RESIDUAL_WIDTH - FIXED_WIDTH)'(stored), FIXED_VALUE};
    end
  end

  // turns of iterations 1 to 3, kept for the table
  logic       turns_stage2;
  logic [1:0] turns_stage3;
  logic [2:0] turns_stage4;

  always_ff @(posedge clock) begin
    turns_stage2 <= residual[1] >= 0;
    turns_stage3 <= {residual[2] >= 0, turns_stage2};
    turns_stage4 <= {residual[3] >= 0, turns_stage3};
  end

  // rotations
  logic signed [WIDTH-1:0] x [TABLE_STAGE:ITERATIONS];
  logic signed [WIDTH-1:0] y [TABLE_STAGE:ITERATIONS];
  logic        [3:0]       table_index;

  assign table_index = {residual[TABLE_STAGE - 1] >= 0, turns_stage4};

  always_ff @(posedge clock) begin
    {x[TABLE_STAGE], y[TABLE_STAGE]} <= START_TABLE[table_index * 2 * WIDTH +: 2 * WIDTH];
    for (int stage = TABLE_STAGE + 1; stage <= ITERATIONS; stage++) begin
      if (residual[stage - 1] >= 0) begin
        x[stage] <= x[stage - 1] - (y[stage - 1] >>> (stage - 1));
        y[stage] <= y[stage - 1] + (x[stage - 1] >>> (stage - 1));
      end else begin
        x[stage] <= x[stage - 1] + (y[stage - 1] >>> (stage - 1));
        y[stage] <= y[stage - 1] - (x[stage - 1] >>> (stage - 1));
      end
    end
  end

  // quadrant mapping and rounding
  // -v + 2 is formed as ~v + 3, so one adder serves every quadrant
  // the rounded values never exceed 32767 in magnitude, so no saturation is needed
  logic [1:0]              final_quadrant;
  logic                    negate_cosine;
  logic                    negate_sine;
  logic signed [WIDTH-1:0] cosine_source;
  logic signed [WIDTH-1:0] sine_source;
  logic signed [WIDTH-1:0] cosine_sum;
  logic signed [WIDTH-1:0] sine_sum;

  assign final_quadrant = quadrant[ITERATIONS];
  assign negate_cosine = final_quadrant[1] ^ final_quadrant[0];
  assign negate_sine = final_quadrant[1];
  assign cosine_source = final_quadrant[0] ? y[ITERATIONS] : x[ITERATIONS];
  assign sine_source = final_quadrant[0] ? x[ITERATIONS] : y[ITERATIONS];
  assign cosine_sum = (negate_cosine ? ~cosine_source : cosine_source) + (negate_cosine ? WIDTH'(3) : WIDTH'(2));
  assign sine_sum = (negate_sine ? ~sine_source : sine_source) + (negate_sine ? WIDTH'(3) : WIDTH'(2));

  // output register
  always_ff @(posedge clock) begin
    cosine <= 16'(cosine_sum >>> 2);
    sine <= 16'(sine_sum >>> 2);
  end

endmodule
