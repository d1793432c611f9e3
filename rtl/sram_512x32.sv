module sram_512x32 (
  input  logic        scan_en,

  input  logic        clock0,
  input  logic        select0,
  input  logic        write0,
  input  logic [8:0]  address0,
  input  logic [31:0] write_data0,
  output logic [31:0] read_data0,

  input  logic        clock1,
  input  logic        select1,
  input  logic [8:0]  address1,
  output logic [31:0] read_data1
);

  logic [31:0] macro_data0;
  logic [31:0] macro_data1;
  logic        bypass;
  logic [31:0] bypass_data;

  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0   (clock0),
    .csb0   (!(select0 && !scan_en)),
    .web0   (!write0),
    .wmask0 (4'hF),
    .addr0  (address0),
    .din0   (write_data0),
    .dout0  (macro_data0),
    .clk1   (clock1),
    .csb1   (!(select1 && !scan_en)),
    .addr1  (address1),
    .dout1  (macro_data1)
  );

  always_ff @(posedge clock0) begin
    read_data0 <= macro_data0;
  end

  // the macro leaves a read of the word being written undefined, so port 1 takes the written word
  always_ff @(posedge clock1) begin
    bypass <= select0 && write0 && select1 && address0 == address1;
    bypass_data <= write_data0;
  end

  always_ff @(posedge clock1) begin
    read_data1 <= bypass ? bypass_data : macro_data1;
  end

endmodule
