module cordic (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               issue,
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

  // occupancy: stage 0 is the operand register, 1 to 16 the iterations, 17 to 19 the angle delay
  logic [19:0] occupied;
  logic [19:0] entering;
  logic [19:0] stage_clk;

  assign entering = {occupied[18:0], issue};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      occupied <= '0;
    end else begin
      occupied <= entering;
    end
  end

  // a stage is clocked only at the edge where an operation enters it
  for (genvar k = 0; k < 20; k++) begin : u_stage_gate
    clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (entering[k]),
      .test_enable (scan_en),
      .gated_clk   (stage_clk[k])
    );
  end

  // pre-rotation into the right half plane, ahead of the operand register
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

  logic        [15:0]       stage_vectoring;
  logic signed [15:0][27:0] stage_x;
  logic signed [15:0][27:0] stage_y;
  logic        [15:0][19:0] stage_z;
  logic signed [15:0][27:0] next_x;
  logic signed [15:0][27:0] next_y;
  logic        [15:0][19:0] next_z;

  logic               operand_vectoring;
  logic signed [27:0] operand_x;
  logic signed [27:0] operand_y;
  logic        [19:0] operand_z;

  always_ff @(posedge stage_clk[0]) begin
    operand_vectoring <= vectoring;
    operand_x         <= flip ? -start_x : start_x;
    operand_y         <= flip ? -start_y : start_y;
    operand_z         <= start_z;
  end

  assign stage_vectoring[0] = operand_vectoring;
  assign stage_x[0]         = operand_x;
  assign stage_y[0]         = operand_y;
  assign stage_z[0]         = operand_z;

  // iterations
  for (genvar i = 0; i < 16; i++) begin : u_iteration
    cordic_stage #(
      .SHIFT      (i),
      .ARCTANGENT (ARCTANGENT[i])
    ) u_stage (
      .vectoring (stage_vectoring[i]),
      .x         (stage_x[i]),
      .y         (stage_y[i]),
      .z         (stage_z[i]),
      .x_next    (next_x[i]),
      .y_next    (next_y[i]),
      .z_next    (next_z[i])
    );
  end

  for (genvar i = 1; i < 16; i++) begin : u_stage
    logic               vectoring_held;
    logic signed [27:0] x_held;
    logic signed [27:0] y_held;
    logic        [19:0] z_held;

    always_ff @(posedge stage_clk[i]) begin
      vectoring_held <= stage_vectoring[i - 1];
      x_held         <= next_x[i - 1];
      y_held         <= next_y[i - 1];
      z_held         <= next_z[i - 1];
    end

    assign stage_vectoring[i] = vectoring_held;
    assign stage_x[i]         = x_held;
    assign stage_y[i]         = y_held;
    assign stage_z[i]         = z_held;
  end

  logic [19:0] final_z;

  always_ff @(posedge stage_clk[16]) begin
    final_z <= next_z[15];
  end

  // gain correction, which also holds the last iteration's x and y
  cordic_gain u_gain_x (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .enter     (occupied[15]),
    .value_in  (next_x[15]),
    .value_out (x_result)
  );

  cordic_gain u_gain_y (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .enter     (occupied[15]),
    .value_in  (next_y[15]),
    .value_out (y_result)
  );

  // angle rounding and delay, three cycles to match the gain
  logic [15:0] angle_rounded;
  logic [15:0] angle_delayed;
  logic [15:0] angle_final;

  always_ff @(posedge stage_clk[17]) begin
    angle_rounded <= 16'((final_z + 20'd8) >> 4);
  end

  always_ff @(posedge stage_clk[18]) begin
    angle_delayed <= angle_rounded;
  end

  always_ff @(posedge stage_clk[19]) begin
    angle_final <= angle_delayed;
  end

  // results read 0 between operations, so that the gated stages cannot be seen outside
  assign angle_result = occupied[19] ? angle_final : '0;

endmodule
