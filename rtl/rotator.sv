module rotator (
  input  logic        clock,
  input  logic        reset_n,
  input  logic [63:0] pair_in,
  input  logic        valid_in,
  input  logic [15:0] cosine0,
  input  logic [15:0] sine0,
  input  logic [15:0] cosine1,
  input  logic [15:0] sine1,
  output logic [63:0] sample_data,
  output logic        sample_valid
);

  function automatic logic [15:0] saturate(input logic [17:0] value);
    if (value[17:15] == {3{value[15]}}) begin
      return value[15:0];
    end else begin
      return {value[17], {15{~value[17]}}};
    end
  endfunction

  // valid bits
  logic valid_partial;
  logic valid_product;
  logic valid_rotated;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      valid_partial <= 1'b0;
      valid_product <= 1'b0;
      valid_rotated <= 1'b0;
      sample_valid <= 1'b0;
    end else begin
      valid_partial <= valid_in;
      valid_product <= valid_partial;
      valid_rotated <= valid_product;
      sample_valid <= valid_rotated;
    end
  end

  // operands, products in the order I * c, Q * s, I * s, Q * c
  logic signed [15:0] factor [2][4];
  logic        [15:0] component [2][4];

  always_comb begin
    for (int sample = 0; sample < 2; sample++) begin
      for (int k = 0; k < 4; k++) begin
        component[sample][k] = pair_in[32 * sample + 16 * (k % 2) +: 16];
      end
    end
    factor[0][0] = cosine0;
    factor[0][1] = sine0;
    factor[0][2] = sine0;
    factor[0][3] = cosine0;
    factor[1][0] = cosine1;
    factor[1][1] = sine1;
    factor[1][2] = sine1;
    factor[1][3] = cosine1;
  end

  // two-stage multipliers, sample split into bytes
  logic signed [23:0] partial_high [2][4];
  logic signed [23:0] partial_low [2][4];
  logic signed [31:0] product [2][4];

  always_ff @(posedge clock) begin
    for (int sample = 0; sample < 2; sample++) begin
      for (int k = 0; k < 4; k++) begin
        partial_high[sample][k] <= factor[sample][k] * signed'(component[sample][k][15:8]);
        partial_low[sample][k] <= factor[sample][k] * signed'({1'b0, component[sample][k][7:0]});
        product[sample][k] <= (32'(partial_high[sample][k]) <<< 8) + 32'(partial_low[sample][k]);
      end
    end
  end

  // sums, rounding and saturation
  logic signed [32:0] sum [2][2];
  logic        [63:0] rotated;

  always_comb begin
    for (int sample = 0; sample < 2; sample++) begin
      sum[sample][0] = 33'(product[sample][0]) - 33'(product[sample][1]) + 33'sd16384;
      sum[sample][1] = 33'(product[sample][2]) + 33'(product[sample][3]) + 33'sd16384;
    end
  end

  always_ff @(posedge clock) begin
    for (int sample = 0; sample < 2; sample++) begin
      for (int part = 0; part < 2; part++) begin
        rotated[32 * sample + 16 * part +: 16] <= saturate(sum[sample][part][32:15]);
      end
    end
  end

  // output register
  // reset as well, so the port reads zero from the moment a core reset is asserted
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      sample_data <= '0;
    end else if (valid_rotated) begin
      sample_data <= rotated;
    end else begin
      sample_data <= '0;
    end
  end

endmodule
