module async_fifo #(
  parameter int WIDTH      = 32,
  parameter int DEPTH_LOG2 = 4
) (
  input  logic                  test_enable,

  input  logic                  write_clk,
  input  logic                  write_rst_n,
  input  logic                  write_clear,
  input  logic                  write_enable,
  input  logic [WIDTH-1:0]      write_data,
  output logic [DEPTH_LOG2:0]   write_pointer,
  output logic [DEPTH_LOG2:0]   write_retired,
  output logic [DEPTH_LOG2:0]   write_used,

  input  logic                  read_clk,
  input  logic                  read_rst_n,
  input  logic                  read_clear,
  input  logic                  read_enable,
  input  logic                  read_retire,
  output logic [WIDTH-1:0]      read_data,
  output logic [DEPTH_LOG2:0]   read_available
);

  localparam int DEPTH = 1 << DEPTH_LOG2;

  function automatic logic [DEPTH_LOG2:0] to_gray(input logic [DEPTH_LOG2:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [DEPTH_LOG2:0] from_gray(input logic [DEPTH_LOG2:0] value);
    logic [DEPTH_LOG2:0] result;
    result[DEPTH_LOG2] = value[DEPTH_LOG2];
    for (int bit_index = DEPTH_LOG2 - 1; bit_index >= 0; bit_index--) begin
      result[bit_index] = result[bit_index + 1] ^ value[bit_index];
    end
    return result;
  endfunction

  logic [WIDTH-1:0]    memory [DEPTH];
  logic [DEPTH_LOG2:0] write_gray;
  logic [DEPTH_LOG2:0] retired_gray_sync;
  logic [DEPTH_LOG2:0] read_pointer;
  logic [DEPTH_LOG2:0] retire_pointer;
  logic [DEPTH_LOG2:0] retire_gray;
  logic [DEPTH_LOG2:0] write_gray_sync;
  logic [DEPTH_LOG2:0] write_seen;

  // write half, one gated clock per word
  for (genvar row = 0; row < DEPTH; row++) begin : g_row
    logic             row_clk;
    logic [WIDTH-1:0] word;

    clock_gate u_gate (
      .clk         (write_clk),
      .enable      (write_enable & ~write_clear & (write_pointer[DEPTH_LOG2-1:0] == row)),
      .test_enable (test_enable),
      .gated_clk   (row_clk)
    );

    always_ff @(posedge row_clk) begin
      word <= write_data;
    end

    assign memory[row] = word;
  end

  always_ff @(posedge write_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      write_pointer <= '0;
      write_gray    <= '0;
    end else if (write_clear) begin
      write_pointer <= '0;
      write_gray    <= '0;
    end else if (write_enable) begin
      write_pointer <= write_pointer + 1'b1;
      write_gray    <= to_gray(write_pointer + 1'b1);
    end
  end

  sync_2ff #(
    .WIDTH (DEPTH_LOG2 + 1)
  ) u_retired_sync (
    .clk   (write_clk),
    .rst_n (write_rst_n),
    .d     (retire_gray),
    .q     (retired_gray_sync)
  );

  // the copy of the far pointer reads as zero while this half is held clear
  assign write_retired = write_clear ? '0 : from_gray(retired_gray_sync);
  assign write_used    = write_pointer - write_retired;

  // read half
  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_pointer   <= '0;
      retire_pointer <= '0;
      retire_gray    <= '0;
    end else if (read_clear) begin
      read_pointer   <= '0;
      retire_pointer <= '0;
      retire_gray    <= '0;
    end else begin
      if (read_enable) begin
        read_pointer <= read_pointer + 1'b1;
      end
      if (read_retire) begin
        retire_pointer <= retire_pointer + 1'b1;
        retire_gray    <= to_gray(retire_pointer + 1'b1);
      end
    end
  end

  sync_2ff #(
    .WIDTH (DEPTH_LOG2 + 1)
  ) u_write_sync (
    .clk   (read_clk),
    .rst_n (read_rst_n),
    .d     (write_gray),
    .q     (write_gray_sync)
  );

  assign write_seen     = read_clear ? '0 : from_gray(write_gray_sync);
  assign read_available = write_seen - read_pointer;
  assign read_data      = memory[read_pointer[DEPTH_LOG2-1:0]];

endmodule
