module sky130_sram_2kbyte_1rw1r_32x512_8 (
`ifdef USE_POWER_PINS
  inout             vccd1,
  inout             vssd1,
`endif
  input             clk0,
  input             csb0,
  input             web0,
  input      [3:0]  wmask0,
  input      [8:0]  addr0,
  input      [31:0] din0,
  output reg [31:0] dout0,
  input             clk1,
  input             csb1,
  input      [8:0]  addr1,
  output reg [31:0] dout1
);

  reg [31:0] memory [0:511];

  reg        select0;
  reg        write0;
  reg [3:0]  mask0;
  reg [8:0]  address0;
  reg [31:0] data0;
  reg        select1;
  reg [8:0]  address1;

  integer write_byte;
  integer clash_byte;

  // inputs of both ports
  always @(posedge clk0) begin
    select0 <= !csb0;
    write0 <= !web0;
    mask0 <= wmask0;
    address0 <= addr0;
    data0 <= din0;
  end

  always @(posedge clk1) begin
    select1 <= !csb1;
    address1 <= addr1;
  end

  // port 0 writes or reads in the second half of the cycle
  always @(negedge clk0) begin
    if (select0 && write0) begin
      for (write_byte = 0; write_byte < 4; write_byte = write_byte + 1) begin
        if (mask0[write_byte]) begin
          memory[address0][write_byte * 8 +: 8] <= data0[write_byte * 8 +: 8];
        end
      end
    end
    if (select0 && !write0) begin
      dout0 <= memory[address0];
    end else begin
      dout0 <= 32'bx;
    end
  end

  // a read of the word that port 0 writes in the same cycle returns unknown bytes
  always @(negedge clk1) begin
    if (select1) begin
      dout1 <= memory[address1];
      if (select0 && write0 && address0 == address1) begin
        for (clash_byte = 0; clash_byte < 4; clash_byte = clash_byte + 1) begin
          if (mask0[clash_byte]) begin
            dout1[clash_byte * 8 +: 8] <= 8'bx;
          end
        end
      end
    end else begin
      dout1 <= 32'bx;
    end
  end

endmodule
