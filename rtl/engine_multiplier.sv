module engine_multiplier (
  input  logic               clk,
  input  logic signed [17:0] a,
  input  logic signed [17:0] b,
  output logic signed [35:0] product
);

  logic signed [17:0] operand_a;
  logic signed [17:0] operand_b;
  logic signed [26:0] high_part;
  logic signed [27:0] low_part;

  always_ff @(posedge clk) begin
    operand_a <= a;
    operand_b <= b;
    high_part <= operand_a * $signed(operand_b[17:9]);
    low_part  <= 28'(operand_a) * $signed({1'b0, operand_b[8:0]});
    product   <= (36'(high_part) <<< 9) + 36'(low_part);
  end

endmodule
