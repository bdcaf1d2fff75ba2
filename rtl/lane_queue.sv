module lane_queue #(
  parameter int WIDTH = 8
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

  logic [WIDTH-1:0] second;
  logic [1:0]       count;
  logic             pop;
  logic             resetting;
  logic             data_load;
  logic             second_load;
  logic             data_clk;
  logic             second_clk;

  assign valid = (count != 2'd0);
  assign pop   = valid & ready;

  // a result that finds both entries full is dropped
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
    end else if (push & ~pop & (count != 2'd2)) begin
      count <= count + 2'd1;
    end else if (pop & ~push) begin
      count <= count - 2'd1;
    end
  end

  // a pop that empties the queue still moves the second entry to the head, because the
  // head is seen by the engine in every cycle
  assign data_load   = pop | (push & (count == 2'd0));
  assign second_load = push & (pop ? (count == 2'd2) : (count == 2'd1));

  // the gates are held open in reset, because a reset that is low from the start has no falling
  // edge and clears these entries only at a clock edge
  assign resetting = ~rst_n;

  clock_gate u_data_gate (
    .clk         (clk),
    .enable      (data_load | resetting),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  clock_gate u_second_gate (
    .clk         (clk),
    .enable      (second_load | resetting),
    .test_enable (scan_en),
    .gated_clk   (second_clk)
  );

  always_ff @(posedge data_clk or negedge rst_n) begin
    if (!rst_n) begin
      data <= '0;
    end else begin
      data <= (~push | (count == 2'd2)) ? second : push_data;
    end
  end

  always_ff @(posedge second_clk or negedge rst_n) begin
    if (!rst_n) begin
      second <= '0;
    end else begin
      second <= push_data;
    end
  end

endmodule
