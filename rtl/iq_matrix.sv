module iq_matrix (
  input  logic        clock,
  input  logic        reset_n,
  input  logic [63:0] pair_in,
  input  logic        valid_in,
  input  logic [15:0] gain_ii,
  input  logic [15:0] gain_iq,
  input  logic [15:0] gain_qi,
  input  logic [15:0] gain_qq,
  input  logic [15:0] offset_i,
  input  logic [15:0] offset_q,
  output logic [63:0] pair_out,
  output logic        valid_out
);

  function automatic logic [15:0] saturate(input logic [18:0] value);
    if (value[18:15] == {4{value[15]}}) begin
      return value[15:0];
    end else begin
      return {value[18], {15{~value[18]}}};
    end
  endfunction

  // valid bits
  logic valid_partial;
  logic valid_product;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      valid_partial <= 1'b0;
      valid_product <= 1'b0;
      valid_out <= 1'b0;
    end else begin
      valid_partial <= valid_in;
      valid_product <= valid_partial;
      valid_out <= valid_product;
    end
  end

  // operands, products in the order ii * I, iq * Q, qi * I, qq * Q
  logic signed [15:0] gain [4];
  logic        [15:0] component [2][2];
  logic signed [15:0] offset [2];

  assign gain[0] = gain_ii;
  assign gain[1] = gain_iq;
  assign gain[2] = gain_qi;
  assign gain[3] = gain_qq;
  assign offset[0] = offset_i;
  assign offset[1] = offset_q;

  always_comb begin
    for (int sample = 0; sample < 2; sample++) begin
      component[sample][0] = pair_in[32 * sample +: 16];
      component[sample][1] = pair_in[32 * sample + 16 +: 16];
    end
  end

  // two-stage multipliers, sample split into bytes
  logic signed [23:0] partial_high [2][4];
  logic signed [23:0] partial_low [2][4];
  logic signed [31:0] product [2][4];

  always_ff @(posedge clock) begin
    for (int sample = 0; sample < 2; sample++) begin
      for (int k = 0; k < 4; k++) begin
        partial_high[sample][k] <= gain[k] * signed'(component[sample][k % 2][15:8]);
        partial_low[sample][k] <= gain[k] * signed'({1'b0, component[sample][k % 2][7:0]});
        product[sample][k] <= (32'(partial_high[sample][k]) <<< 8) + 32'(partial_low[sample][k]);
      end
    end
  end

  // sums, rounding, offset and saturation
  // the offset joins the rounding constant above bit 14, which leaves the floor of the shift unchanged
  logic signed [32:0] sum [2][2];
  logic        [15:0] result [2][2];

  always_comb begin
    for (int sample = 0; sample < 2; sample++) begin
      for (int part = 0; part < 2; part++) begin
        sum[sample][part] = 33'(product[sample][2 * part]) + 33'(product[sample][2 * part + 1]) + 33'(signed'({offset[part], 14'd8192}));
        result[sample][part] = saturate(sum[sample][part][32:14]);
      end
    end
  end

  always_ff @(posedge clock) begin
    pair_out <= {result[1][1], result[1][0], result[0][1], result[0][0]};
  end

endmodule
