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

  // products in the order I * c, Q * s, I * s, Q * c, one scope each, so that every
  // register has a plain name
  logic signed [31:0] product [2][4];

  for (genvar sample = 0; sample < 2; sample++) begin : g_sample
    for (genvar k = 0; k < 4; k++) begin : g_product
      logic signed [15:0] factor;
      logic        [15:0] component;
      logic signed [23:0] partial_high;
      logic signed [23:0] partial_low;
      logic signed [31:0] product_value;

      if (sample == 0) begin : g_factor0
        assign factor = (k == 0 || k == 3) ? cosine0 : sine0;
      end else begin : g_factor1
        assign factor = (k == 0 || k == 3) ? cosine1 : sine1;
      end
      assign component = pair_in[32 * sample + 16 * (k % 2) +: 16];

      // two-stage multiplier, component split into bytes
      always_ff @(posedge clock) begin
        partial_high <= factor * signed'(component[15:8]);
        partial_low <= factor * signed'({1'b0, component[7:0]});
        product_value <= (32'(partial_high) <<< 8) + 32'(partial_low);
      end

      assign product[sample][k] = product_value;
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
