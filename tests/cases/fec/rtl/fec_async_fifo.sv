// Asynchronous FIFO with Gray-coded pointers and flop storage behind per-entry clock gates

module fec_async_fifo #(
  parameter int WIDTH = 16,
  parameter int DEPTH_BITS = 3
) (
  input  logic              write_clk,
  input  logic              write_pointer_reset,
  input  logic              write_enable,
  input  logic [WIDTH-1:0]  write_data,
  output logic              write_full,

  input  logic              read_clk,
  input  logic              read_pointer_reset,
  input  logic              read_enable,
  output logic [WIDTH-1:0]  read_data,
  output logic              read_empty
);

  localparam int DEPTH = 1 << DEPTH_BITS;

  logic [DEPTH_BITS:0] write_pointer, write_gray, read_gray_meta, read_gray_sync;
  logic [DEPTH_BITS:0] read_pointer, read_gray, write_gray_meta, write_gray_sync;
  logic [DEPTH_BITS:0] write_level;
  logic [DEPTH-1:0][WIDTH-1:0] storage;

  // Storage
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] entry_q;

    fec_clock_gate u_gate (
      .clk       (write_clk),
      .enable    (write_enable && write_pointer[DEPTH_BITS-1:0] == DEPTH_BITS'(i)),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= write_data;
    end

    assign storage[i] = entry_q;
  end

  // Write side
  always_ff @(posedge write_clk) begin
    if (write_pointer_reset) begin
      write_pointer <= '0;
      write_gray    <= '0;
    end else if (write_enable) begin
      write_pointer <= write_pointer + 1'b1;
      write_gray    <= to_gray(write_pointer + 1'b1);
    end
  end

  always_ff @(posedge write_clk) begin
    read_gray_meta <= read_gray;
    read_gray_sync <= read_gray_meta;
  end

  assign write_level = write_pointer - from_gray(read_gray_sync);
  assign write_full  = write_level[DEPTH_BITS];

  // Read side
  always_ff @(posedge read_clk) begin
    if (read_pointer_reset) begin
      read_pointer <= '0;
      read_gray    <= '0;
    end else if (read_enable) begin
      read_pointer <= read_pointer + 1'b1;
      read_gray    <= to_gray(read_pointer + 1'b1);
    end
  end

  always_ff @(posedge read_clk) begin
    write_gray_meta <= write_gray;
    write_gray_sync <= write_gray_meta;
  end

  assign read_empty = read_gray == write_gray_sync;
  assign read_data  = storage[read_pointer[DEPTH_BITS-1:0]];

  function automatic logic [DEPTH_BITS:0] to_gray(input logic [DEPTH_BITS:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [DEPTH_BITS:0] from_gray(input logic [DEPTH_BITS:0] value);
    logic [DEPTH_BITS:0] binary;
    binary[DEPTH_BITS] = value[DEPTH_BITS];
    for (int b = DEPTH_BITS - 1; b >= 0; b--) binary[b] = binary[b+1] ^ value[b];
    return binary;
  endfunction

endmodule
