module cordic (
  input  logic               clk,
  input  logic               vectoring,
  input  logic signed [23:0] x,
  input  logic signed [23:0] y,
  input  logic        [15:0] angle,
  output logic signed [25:0] x_result,
  output logic signed [25:0] y_result,
  output logic        [15:0] angle_result
);

  localparam logic [19:0] ARCTANGENT [16] = '{
    20'd131072, 20'd77376, 20'd40884, 20'd20753, 20'd10417, 20'd5213, 20'd2607, 20'd1304,
    20'd652, 20'd326, 20'd163, 20'd81, 20'd41, 20'd20, 20'd10, 20'd5
  };

  // pre-rotation into the right half plane, ahead of the issue register
  logic               flip;
  logic signed [27:0] start_x;
  logic signed [27:0] start_y;
  logic        [19:0] start_z;

  assign start_x = 28'(x) <<< 2;
  assign start_y = 28'(y) <<< 2;

  always_comb begin
    if (vectoring) begin
      flip    = x[23];
      start_z = flip ? 20'h80000 : 20'h00000;
    end else begin
      flip    = angle[15] ^ angle[14];
      start_z = {angle ^ {flip, 15'd0}, 4'd0};
    end
  end

  logic        [16:0]       stage_vectoring;
  logic signed [16:0][27:0] stage_x;
  logic signed [16:0][27:0] stage_y;
  logic        [16:0][19:0] stage_z;

  always_ff @(posedge clk) begin
    stage_vectoring[0] <= vectoring;
    stage_x[0]         <= flip ? -start_x : start_x;
    stage_y[0]         <= flip ? -start_y : start_y;
    stage_z[0]         <= start_z;
  end

  // iterations
  for (genvar i = 0; i < 16; i++) begin : u_iteration
    cordic_stage #(
      .SHIFT      (i),
      .ARCTANGENT (ARCTANGENT[i])
    ) u_stage (
      .clk           (clk),
      .vectoring_in  (stage_vectoring[i]),
      .x_in          (stage_x[i]),
      .y_in          (stage_y[i]),
      .z_in          (stage_z[i]),
      .vectoring_out (stage_vectoring[i + 1]),
      .x_out         (stage_x[i + 1]),
      .y_out         (stage_y[i + 1]),
      .z_out         (stage_z[i + 1])
    );
  end

  // gain correction and angle rounding, three cycles
  logic [2:0][15:0] angle_delay;

  cordic_gain u_gain_x (
    .clk       (clk),
    .value_in  (stage_x[16]),
    .value_out (x_result)
  );

  cordic_gain u_gain_y (
    .clk       (clk),
    .value_in  (stage_y[16]),
    .value_out (y_result)
  );

  always_ff @(posedge clk) begin
    angle_delay[0] <= 16'((stage_z[16] + 20'd8) >> 4);
    angle_delay[1] <= angle_delay[0];
    angle_delay[2] <= angle_delay[1];
  end

  assign angle_result = angle_delay[2];

endmodule
