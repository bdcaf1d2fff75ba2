module lane_products (
  input  logic        clk,
  input  logic [1:0]  quadrant,
  input  logic [31:0] table_word,
  input  logic [31:0] amplitude,
  input  logic [31:0] nuller,
  input  logic [15:0] sample,
  output logic [17:0] carrier_term,
  output logic [17:0] nuller_term,
  output logic [23:0] demod_i,
  output logic [23:0] demod_q
);

  // each product is split at bit 8 of the table value so that one stage holds a 16x8 product
  typedef struct packed {
    logic signed [23:0] high;
    logic signed [24:0] low;
  } half_products_t;

  logic [15:0] table_sine;
  logic [15:0] table_cosine;

  half_products_t amplitude_cosine;
  half_products_t amplitude_sine;
  half_products_t nuller_cosine;
  half_products_t nuller_sine;
  half_products_t sample_in_phase;
  half_products_t sample_quadrature;
  logic [1:0]     product_quadrant;

  logic cosine_negated;
  logic sine_negated;
  logic in_phase_negated;
  logic quadrature_negated;

  function automatic half_products_t multiply(input logic [15:0] operand, input logic [15:0] table_value);
    half_products_t result;
    result.high = $signed(operand) * $signed(table_value[15:8]);
    result.low  = $signed(operand) * $signed({1'b0, table_value[7:0]});
    return result;
  endfunction

  // a negated product is summed as the complement of both halves plus two
  function automatic logic signed [33:0] combine(input half_products_t halves, input logic negate);
    logic signed [33:0] high;
    logic signed [33:0] low;
    high = (34'(halves.high) <<< 8) ^ {34{negate}};
    low  = 34'(halves.low) ^ {34{negate}};
    return high + low + {32'd0, negate, 1'b0};
  endfunction

  assign table_sine   = table_word[31:16];
  assign table_cosine = table_word[15:0];

  // the quadrant is folded into the operand order and the signs of the sums, so the
  // negation of a table value is exact
  always_ff @(posedge clk) begin
    amplitude_cosine  <= multiply(amplitude[31:16], table_cosine);
    amplitude_sine    <= multiply(amplitude[15:0], table_sine);
    nuller_cosine     <= multiply(nuller[31:16], table_cosine);
    nuller_sine       <= multiply(nuller[15:0], table_sine);
    sample_in_phase   <= multiply(sample, quadrant[0] ? table_sine : table_cosine);
    sample_quadrature <= multiply(sample, quadrant[0] ? table_cosine : table_sine);
    product_quadrant  <= quadrant;
  end

  assign cosine_negated     = product_quadrant[1] ^ product_quadrant[0];
  assign sine_negated       = ~product_quadrant[1];
  assign in_phase_negated   = product_quadrant[1] ^ product_quadrant[0];
  assign quadrature_negated = ~product_quadrant[1];

  // sums and scaling
  always_ff @(posedge clk) begin
    carrier_term <= 18'((combine(amplitude_cosine, cosine_negated) + combine(amplitude_sine, sine_negated)) >>> 15);
    nuller_term  <= 18'((combine(nuller_cosine, cosine_negated) + combine(nuller_sine, sine_negated)) >>> 15);
    demod_i      <= 24'(combine(sample_in_phase, in_phase_negated) >>> 8);
    demod_q      <= 24'(combine(sample_quadrature, quadrature_negated) >>> 8);
  end

endmodule
