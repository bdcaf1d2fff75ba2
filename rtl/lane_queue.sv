module lane_queue #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 2
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             ready,
  output logic             valid,
  output logic [WIDTH-1:0] data
);

  localparam int POINTER_BITS = (DEPTH > 1) ? $clog2(DEPTH) : 1;
  localparam int COUNT_BITS   = $clog2(DEPTH + 1);

  logic [DEPTH-1:0][WIDTH-1:0] entry;
  logic [COUNT_BITS-1:0]       count;
  logic [POINTER_BITS-1:0]     head;
  logic [POINTER_BITS-1:0]     tail;
  logic                        pop;
  logic                        accept;
  logic                        resetting;

  assign valid = (count != '0);
  assign pop   = valid & ready;

  // a result that finds every entry full is dropped
  assign accept = push & (pop | (count != COUNT_BITS'(DEPTH)));

  always_comb begin
    int position;
    position = int'(head) + int'(count);
    tail = POINTER_BITS'((position >= DEPTH) ? position - DEPTH : position);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
      head  <= '0;
    end else begin
      count <= count + COUNT_BITS'(accept) - COUNT_BITS'(pop);
      if (pop) begin
        head <= (int'(head) == DEPTH - 1) ? '0 : head + POINTER_BITS'(1);
      end
    end
  end

  assign data = entry[head];

  // the gates are held open in reset, because a reset that is low from the start has no falling
  // edge and clears these entries only at a clock edge
  assign resetting = ~rst_n;

  for (genvar index = 0; index < DEPTH; index++) begin : u_entry
    logic entry_clk;

    clock_gate u_gate (
      .clk         (clk),
      .enable      ((accept & (int'(tail) == index)) | resetting),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        entry[index] <= '0;
      end else begin
        entry[index] <= push_data;
      end
    end
  end

endmodule
