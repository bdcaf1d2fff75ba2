module cordic_stage #(
  parameter int SHIFT = 0,
  parameter logic [19:0] ARCTANGENT = 20'd0
) (
  input  logic               vectoring,
  input  logic signed [27:0] x,
  input  logic signed [27:0] y,
  input  logic        [19:0] z,
  output logic signed [27:0] x_next,
  output logic signed [27:0] y_next,
  output logic        [19:0] z_next
);

  logic               clockwise;
  logic signed [27:0] x_shifted;
  logic signed [27:0] y_shifted;

  // rotation follows the sign of z, vectoring drives y to zero
  assign clockwise = vectoring ? y[27] : ~z[19];
  assign x_shifted = x >>> SHIFT;
  assign y_shifted = y >>> SHIFT;

  always_comb begin
    if (clockwise) begin
      x_next = x - y_shifted;
      y_next = y + x_shifted;
      z_next = z - ARCTANGENT;
    end else begin
      x_next = x + y_shifted;
      y_next = y - x_shifted;
      z_next = z + ARCTANGENT;
    end
  end

endmodule
