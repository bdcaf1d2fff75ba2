module cordic_gain (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               enter,
  input  logic signed [27:0] value_in,
  output logic signed [25:0] value_out
);

  // occupancy of the last iteration's register and the three gain stages
  logic [3:0] occupied;
  logic [3:0] entering;
  logic [3:0] stage_clk;

  assign entering = {occupied[2:0], enter};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      occupied <= '0;
    end else begin
      occupied <= entering;
    end
  end

  for (genvar k = 0; k < 4; k++) begin : u_stage_gate
    clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (entering[k]),
      .test_enable (scan_en),
      .gated_clk   (stage_clk[k])
    );
  end

  // 39797 = 2^15 + 2^13 - 2^10 - 2^7 - 2^4 + 2^2 + 1, one addition per cycle
  logic signed [27:0] held;
  logic signed [45:0] value;
  logic signed [45:0] high_terms;
  logic signed [45:0] middle_terms;
  logic signed [45:0] low_terms;
  logic signed [45:0] rounded_terms;
  logic signed [45:0] upper_sum;
  logic signed [45:0] lower_sum;
  logic signed [45:0] total;
  logic signed [25:0] scaled;

  assign value = 46'(held);
  assign total = upper_sum + lower_sum;

  always_ff @(posedge stage_clk[0]) begin
    held <= value_in;
  end

  always_ff @(posedge stage_clk[1]) begin
    high_terms    <= (value <<< 15) + (value <<< 13);
    middle_terms  <= -(value <<< 10) - (value <<< 7);
    low_terms     <= (value <<< 2) - (value <<< 4);
    rounded_terms <= value + 46'sd131072;
  end

  always_ff @(posedge stage_clk[2]) begin
    upper_sum <= high_terms + middle_terms;
    lower_sum <= low_terms + rounded_terms;
  end

  always_ff @(posedge stage_clk[3]) begin
    scaled <= total[43:18];
  end

  // the result reads 0 while no operation leaves, so that the gated stages cannot be seen
  assign value_out = occupied[3] ? scaled : '0;

endmodule
