module engine_multiplier (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               issue,
  input  logic signed [17:0] a,
  input  logic signed [17:0] b,
  output logic signed [35:0] product
);

  // occupancy of the operand, partial product and product registers
  logic [2:0] occupied;
  logic [2:0] entering;
  logic [2:0] stage_clk;

  assign entering = {occupied[1:0], issue};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      occupied <= '0;
    end else begin
      occupied <= entering;
    end
  end

  for (genvar k = 0; k < 3; k++) begin : u_stage_gate
    clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (entering[k]),
      .test_enable (scan_en),
      .gated_clk   (stage_clk[k])
    );
  end

  logic signed [17:0] operand_a;
  logic signed [17:0] operand_b;
  logic signed [26:0] high_part;
  logic signed [27:0] low_part;
  logic signed [35:0] product_held;

  always_ff @(posedge stage_clk[0]) begin
    operand_a <= a;
    operand_b <= b;
  end

  always_ff @(posedge stage_clk[1]) begin
    high_part <= operand_a * $signed(operand_b[17:9]);
    low_part  <= 28'(operand_a) * $signed({1'b0, operand_b[8:0]});
  end

  always_ff @(posedge stage_clk[2]) begin
    product_held <= (36'(high_part) <<< 9) + 36'(low_part);
  end

  // the product reads 0 in cycles that carry none
  assign product = occupied[2] ? product_held : '0;

endmodule
