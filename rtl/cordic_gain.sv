module cordic_gain (
  input  logic               clk,
  input  logic signed [27:0] value_in,
  output logic signed [25:0] value_out
);

  // 39797 = 2^15 + 2^13 - 2^10 - 2^7 - 2^4 + 2^2 + 1, one addition per cycle
  logic signed [45:0] value;
  logic signed [45:0] high_terms;
  logic signed [45:0] middle_terms;
  logic signed [45:0] low_terms;
  logic signed [45:0] rounded_terms;
  logic signed [45:0] upper_sum;
  logic signed [45:0] lower_sum;
  logic signed [45:0] total;

  assign value = 46'(value_in);
  assign total = upper_sum + lower_sum;

  always_ff @(posedge clk) begin
    high_terms    <= (value <<< 15) + (value <<< 13);
    middle_terms  <= -(value <<< 10) - (value <<< 7);
    low_terms     <= (value <<< 2) - (value <<< 4);
    rounded_terms <= value + 46'sd131072;
    upper_sum     <= high_terms + middle_terms;
    lower_sum     <= low_terms + rounded_terms;
    value_out     <= total[43:18];
  end

endmodule
