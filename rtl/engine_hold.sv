module engine_hold #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 1
) (
  input  logic                        clk,
  input  logic                        scan_en,
  input  logic                        advance,
  input  logic [WIDTH-1:0]            value,
  output logic [DEPTH-1:0][WIDTH-1:0] stage
);

  logic gated_clk;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    stage[0] <= value;
    for (int i = 1; i < DEPTH; i++) begin
      stage[i] <= stage[i - 1];
    end
  end

endmodule
