module cordic_stage #(
  parameter int SHIFT = 0,
  parameter logic [19:0] ARCTANGENT = 20'd0
) (
  input  logic               clk,
  input  logic               vectoring_in,
  input  logic signed [27:0] x_in,
  input  logic signed [27:0] y_in,
  input  logic        [19:0] z_in,
  output logic               vectoring_out,
  output logic signed [27:0] x_out,
  output logic signed [27:0] y_out,
  output logic        [19:0] z_out
);

  logic               clockwise;
  logic signed [27:0] x_shifted;
  logic signed [27:0] y_shifted;

  // rotation follows the sign of z, vectoring drives y to zero
  assign clockwise = vectoring_in ? y_in[27] : ~z_in[19];
  assign x_shifted = x_in >>> SHIFT;
  assign y_shifted = y_in >>> SHIFT;

  always_ff @(posedge clk) begin
    vectoring_out <= vectoring_in;
    if (clockwise) begin
      x_out <= x_in - y_shifted;
      y_out <= y_in + x_shifted;
      z_out <= z_in - ARCTANGENT;
    end else begin
      x_out <= x_in + y_shifted;
      y_out <= y_in - x_shifted;
      z_out <= z_in + ARCTANGENT;
    end
  end

endmodule
