module elastic_buffer (
  input  logic        write_clock,
  input  logic        write_reset_n,
  input  logic        write_enable,
  input  logic        write_advance,
  input  logic [15:0] write_word,
  input  logic [4:0]  read_pointer_synced,
  output logic [4:0]  write_pointer,
  output logic        write_zero,
  output logic        full,

  input  logic        read_clock,
  input  logic        read_reset_n,
  input  logic        read_advance,
  input  logic [4:0]  write_pointer_synced,
  output logic [4:0]  read_pointer,
  output logic [15:0] read_word,
  output logic        read_zero,
  output logic        not_empty
);

  function automatic logic [4:0] gray_to_binary(input logic [4:0] gray);
    logic [4:0] binary;
    binary[4] = gray[4];
    for (int bit_index = 3; bit_index >= 0; bit_index--) begin
      binary[bit_index] = binary[bit_index + 1] ^ gray[bit_index];
    end
    return binary;
  endfunction

  function automatic logic [3:0] gray_entry(input logic [4:0] gray);
    logic [3:0] entry;
    entry[3] = gray[4] ^ gray[3];
    for (int bit_index = 2; bit_index >= 0; bit_index--) begin
      entry[bit_index] = entry[bit_index + 1] ^ gray[bit_index];
    end
    return entry;
  endfunction

  function automatic logic [4:0] gray_step(input logic [4:0] gray);
    logic [4:0] binary;
    binary = gray_to_binary(gray) + 5'd1;
    return binary ^ (binary >> 1);
  endfunction

  function automatic logic single_step(input logic [4:0] present, input logic [4:0] following);
    logic [4:0] change;
    change = present ^ following;
    return (change & (change - 5'd1)) == 5'd0;
  endfunction

  logic [3:0] write_entry;
  logic [3:0] read_entry;

  assign write_entry = gray_entry(write_pointer);
  assign read_entry = gray_entry(read_pointer);

  // storage, written at the lane clock only
  logic [15:0] storage [16];

  always_ff @(posedge write_clock) begin
    if (write_enable) begin
      storage[write_entry] <= write_word;
    end
  end

  // the core samples an entry only after the synchronized write pointer shows it written
  assign read_word = storage[read_entry];

  // write pointer
  logic [4:0] write_pointer_next;

  assign write_pointer_next = write_advance ? gray_step(write_pointer) : write_pointer;

  always_ff @(posedge write_clock or negedge write_reset_n) begin
    if (!write_reset_n) begin
      write_pointer <= '0;
    end else begin
      write_pointer <= write_pointer_next;
      write_pointer_step : assert (single_step(write_pointer, write_pointer_next));
    end
  end

  assign write_zero = write_pointer == 5'd0;
  assign full = write_pointer == {~read_pointer_synced[4:3], read_pointer_synced[2:0]};

  // read pointer
  logic [4:0] read_pointer_next;

  assign read_pointer_next = read_advance ? gray_step(read_pointer) : read_pointer;

  always_ff @(posedge read_clock or negedge read_reset_n) begin
    if (!read_reset_n) begin
      read_pointer <= '0;
    end else begin
      read_pointer <= read_pointer_next;
      read_pointer_step : assert (single_step(read_pointer, read_pointer_next));
    end
  end

  assign read_zero = read_pointer == 5'd0;
  assign not_empty = write_pointer_synced != read_pointer;

endmodule
