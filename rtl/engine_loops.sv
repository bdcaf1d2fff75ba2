module engine_loops #(
  parameter int LANES = 2
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic [2:0]                  slot,

  // result taken at this slot 0 edge
  input  logic                        take,
  input  logic                        take_last,
  input  logic [5:0]                  take_carrier,
  input  logic [23:0]                 take_i,
  input  logic [23:0]                 take_q,
  input  logic [15:0]                 take_ref_phase,
  input  logic [15:0]                 take_freq,
  input  logic [31:0]                 take_nuller,
  input  logic                        take_partial,
  input  logic                        take_disturbed,
  input  logic [7:0]                  take_pass,

  // second result of a pair, taken at the same edge
  input  logic                        pair,
  input  logic [5:0]                  pair_carrier,
  input  logic [23:0]                 pair_i,
  input  logic [23:0]                 pair_q,
  input  logic [15:0]                 pair_freq,
  input  logic                        pair_partial,
  input  logic                        pair_disturbed,

  input  logic [31:0]                 nuller_loop,
  input  logic [31:0]                 phase_loop,
  input  logic [31:0]                 delay_loop,

  // host writes of ALPHA and TAU
  input  logic                        alpha_write,
  input  logic                        tau_write,
  input  logic [31:0]                 write_data,
  output logic [15:0]                 alpha,
  output logic [31:0]                 tau,

  // per-carrier registers
  output logic                        pointer_advance,
  output logic [5:0]                  take_index,
  input  logic [3:0]                  take_pointer,
  input  logic                        take_phase_enable,
  output logic [5:0]                  path_index,
  input  logic [15:0]                 path_fit_a,
  input  logic [15:0]                 path_fit_b,
  output logic [5:0]                  step_index,
  input  logic                        step_nuller_enable,

  // memory requests, registered by the parent next to the macros
  output logic                        state_read,
  output logic [7:0]                  state_read_address,
  input  logic [31:0]                 state_read_data,
  output logic                        state_write,
  output logic [7:0]                  state_write_address,
  output logic [31:0]                 state_write_data,
  output logic [3:0]                  state_write_mask,
  output logic                        history_read,
  output logic                        history_write,
  output logic [1:0]                  history_lane,
  output logic [8:0]                  history_address,
  output logic [31:0]                 history_write_data,
  input  logic [LANES-1:0][31:0]      history_read_data,
  output logic                        telemetry_write,
  output logic [6:0]                  telemetry_word,
  output logic [31:0]                 telemetry_write_data,
  output logic                        frame_header,
  output logic                        frame_complete,

  // lane updates
  output logic [LANES-1:0]            nuller_step_valid,
  output logic [3:0]                  nuller_step_carrier,
  output logic [31:0]                 nuller_step,
  output logic [LANES-1:0]            carrier_write_valid,
  output logic [3:0]                  carrier_write_carrier,
  output logic [31:0]                 carrier_write
);

  localparam int LANE_BITS = $clog2(LANES);

  logic [4:0] at;

  always_comb begin
    for (int k = 0; k < 5; k++) begin
      at[k] = (slot == 3'(k));
    end
  end

  // loads of each slot, clock gated
  logic [4:0] slot_clk;

  for (genvar k = 0; k < 5; k++) begin : u_slot_gate
    clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (at[k]),
      .test_enable (scan_en),
      .gated_clk   (slot_clk[k])
    );
  end

  // registers with a reset keep their gates open while it is asserted, because a reset that is low
  // from the start has no falling edge and clears them only at a clock edge
  logic resetting;

  assign resetting = ~rst_n;

  function automatic logic signed [15:0] saturate16(input logic signed [27:0] value);
    if (value > 28'sd32767) begin
      return 16'sh7FFF;
    end else if (value < -28'sd32768) begin
      return 16'sh8000;
    end
    return value[15:0];
  endfunction

  function automatic logic signed [23:0] saturate24(input logic signed [27:0] value);
    if (value > 28'sd8388607) begin
      return 24'sh7FFFFF;
    end else if (value < -28'sd8388608) begin
      return 24'sh800000;
    end
    return value[23:0];
  endfunction

  // rounding shift, half up, for shifts 0 to 15
  function automatic logic signed [27:0] round_shift(input logic signed [27:0] value, input logic [3:0] shift);
    logic signed [27:0] half;
    half = (shift == 4'd0) ? 28'sd0 : (28'sd1 <<< (shift - 4'd1));
    return (value + half) >>> shift;
  endfunction

  // taken result, held for the life of the result
  localparam int LIFE = 15;

  logic [LIFE-1:0]        live;
  logic [LIFE-1:0]        clean;
  logic [LIFE-1:0]        last;
  logic [LIFE-1:0][5:0]   carrier;
  logic [LIFE-1:0][1:0]   flagged;
  logic [LIFE-1:0][7:0]   pass;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      live <= '0;
    end else if (at[0]) begin
      live <= {live[LIFE-2:0], take};
    end
  end

  logic [LIFE-1:0][17:0] result_stage;

  engine_hold #(.WIDTH(18), .DEPTH(LIFE)) u_hold_result (
    .clk     (clk),
    .scan_en (scan_en),
    .advance (at[0]),
    .value   ({~(take_partial | take_disturbed), take_last, take_carrier, take_disturbed, take_partial, take_pass}),
    .stage   (result_stage)
  );

  always_comb begin
    for (int j = 0; j < LIFE; j++) begin
      {clean[j], last[j], carrier[j], flagged[j], pass[j]} = result_stage[j];
    end
  end

  logic signed [23:0] sum_i;
  logic signed [23:0] sum_q;

  always_ff @(posedge slot_clk[0]) begin
    sum_i <= take_i;
    sum_q <= take_q;
  end

  logic [1:0][15:0] ref_phase;
  logic [7:0][15:0] freq;
  logic [4:0][31:0] nuller;

  engine_hold #(.WIDTH(16), .DEPTH(2)) u_hold_ref_phase (
    .clk     (clk),
    .scan_en (scan_en),
    .advance (at[0]),
    .value   (take_ref_phase),
    .stage   (ref_phase)
  );

  engine_hold #(.WIDTH(16), .DEPTH(8)) u_hold_freq (
    .clk     (clk),
    .scan_en (scan_en),
    .advance (at[0]),
    .value   (take_freq),
    .stage   (freq)
  );

  engine_hold #(.WIDTH(32), .DEPTH(5)) u_hold_nuller (
    .clk     (clk),
    .scan_en (scan_en),
    .advance (at[0]),
    .value   (take_nuller),
    .stage   (nuller)
  );

  // loop registers and enables in force after the take
  logic [8:0][61:0] loop_stage;
  logic [8:0]       delay_enable;
  logic [8:0][3:0]  delay_shift;
  logic [8:0][15:0] delay_floor;
  logic [8:0][3:0]  nuller_shift;
  logic [8:0][15:0] nuller_floor;
  logic [8:0]       phase_on;
  logic [8:0][3:0]  phase_shift;
  logic [8:0][15:0] phase_floor;

  assign take_index = carrier[0];

  engine_hold #(.WIDTH(62), .DEPTH(9)) u_hold_loops (
    .clk     (clk),
    .scan_en (scan_en),
    .advance (at[1]),
    .value   ({nuller_loop[7:4], nuller_loop[31:16], phase_loop[0] & take_phase_enable, phase_loop[7:4],
               phase_loop[31:16], delay_loop[0], delay_loop[7:4], delay_loop[31:16]}),
    .stage   (loop_stage)
  );

  always_comb begin
    for (int j = 0; j < 9; j++) begin
      {nuller_shift[j], nuller_floor[j], phase_on[j], phase_shift[j], phase_floor[j],
       delay_enable[j], delay_shift[j], delay_floor[j]} = loop_stage[j];
    end
  end

  // residual sample and history pointer
  logic signed [15:0] sample_i;
  logic signed [15:0] sample_q;
  logic [9:0][31:0]   sample;
  logic [9:0][3:0]    pointer;
  logic [9:0][35:0]   sample_stage;

  assign sample_i = saturate16(28'(sum_i >>> 4));
  assign sample_q = saturate16(28'(sum_q >>> 4));

  engine_hold #(.WIDTH(36), .DEPTH(10)) u_hold_sample (
    .clk     (clk),
    .scan_en (scan_en),
    .advance (at[1]),
    .value   ({take_pointer, sample_i, sample_q}),
    .stage   (sample_stage)
  );

  always_comb begin
    for (int j = 0; j < 10; j++) begin
      {pointer[j], sample[j]} = sample_stage[j];
    end
  end

  // A pair's second result goes through rotation A only, issued in slot 2, which the four operations
  // of a result leave free. Its theta is read in place of word 1, which a flagged first result does not use.
  localparam bit PAIRS = (LANES > 2);

  logic               pair_theta_read;
  logic [7:0]         pair_state_address;
  logic               pair_issue;
  logic signed [23:0] pair_sum_i;
  logic signed [23:0] pair_sum_q;
  logic [15:0]        pair_negative_beta;
  logic               pair_telemetry_write;
  logic [6:0]         pair_telemetry_word;
  logic [31:0]        pair_telemetry_data;

  // loop state reads, words 3, 4, 0, 1, 2 at slots 1 to 0
  always_comb begin
    state_read         = live[0];
    state_read_address = 8'({carrier[0], 2'b00}) + 8'(carrier[0]);
    case (slot)
      3'd1: state_read_address = state_read_address + 8'd3;
      3'd2: state_read_address = state_read_address + 8'd4;
      3'd3: state_read_address = state_read_address + 8'd0;
      3'd4: state_read_address = state_read_address + 8'd1;
      default: state_read_address = state_read_address + 8'd2;
    endcase
    if (pair_theta_read) begin
      state_read_address = pair_state_address;
    end
  end

  // oldest history entry
  logic [1:0][31:0]   oldest;
  logic [31:0]        history_word;

  assign history_word = history_read_data[LANE_BITS'(carrier[0][5:4])];

  engine_hold #(.WIDTH(32), .DEPTH(2)) u_hold_oldest (
    .clk     (clk),
    .scan_en (scan_en),
    .advance (at[4]),
    .value   (history_word),
    .stage   (oldest)
  );

  // previous step and residual change, operands of the Gauss products
  logic signed [15:0] previous_step_i;
  logic signed [15:0] previous_step_q;
  logic signed [17:0] step_sum;
  logic signed [17:0] change_i;
  logic signed [17:0] change_sum;
  logic signed [17:0] change_difference;
  logic signed [16:0] sample_change_i;
  logic signed [16:0] sample_change_q;
  logic [16:0]        previous_size_i;
  logic [16:0]        previous_size_q;
  logic [8:0]         recorded;

  // an entry is recorded only after a step of at least the delay floor
  assign previous_size_i = state_read_data[31] ? 17'd0 - 17'(signed'(state_read_data[31:16])) : 17'(state_read_data[31:16]);
  assign previous_size_q = state_read_data[15] ? 17'd0 - 17'(signed'(state_read_data[15:0])) : 17'(state_read_data[15:0]);

  assign pointer_advance = at[0] & live[0] & clean[0] & recorded[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      recorded <= '0;
    end else if (at[4]) begin
      recorded <= {recorded[7:0], live[0] & clean[0] & ((previous_size_i >= 17'(delay_floor[0]))
                                                        | (previous_size_q >= 17'(delay_floor[0])))};
    end
  end

  assign sample_change_i = 17'(signed'(sample[0][31:16])) - 17'(signed'(state_read_data[31:16]));
  assign sample_change_q = 17'(signed'(sample[0][15:0])) - 17'(signed'(state_read_data[15:0]));

  always_ff @(posedge slot_clk[4]) begin
    previous_step_i <= state_read_data[31:16];
    previous_step_q <= state_read_data[15:0];
    step_sum        <= 18'(signed'(state_read_data[31:16])) + 18'(signed'(state_read_data[15:0]));
  end

  always_ff @(posedge slot_clk[0]) begin
    change_i          <= 18'(sample_change_i);
    change_sum        <= 18'(sample_change_i) - 18'(sample_change_q);
    change_difference <= -18'(sample_change_i) - 18'(sample_change_q);
  end

  // carrier phase words
  logic [8:0][15:0] theta;
  logic [7:0][15:0] reference_sum;
  logic [7:0][31:0] set_amplitude;

  engine_hold #(.WIDTH(16), .DEPTH(9)) u_hold_theta (
    .clk     (clk),
    .scan_en (scan_en),
    .advance (at[1]),
    .value   (state_read_data[31:16]),
    .stage   (theta)
  );

  engine_hold #(.WIDTH(16), .DEPTH(8)) u_hold_reference_sum (
    .clk     (clk),
    .scan_en (scan_en),
    .advance (at[1]),
    .value   (16'(ref_phase[1] + state_read_data[15:0])),
    .stage   (reference_sum)
  );

  engine_hold #(.WIDTH(32), .DEPTH(8)) u_hold_set_amplitude (
    .clk     (clk),
    .scan_en (scan_en),
    .advance (at[2]),
    .value   (state_read_data),
    .stage   (set_amplitude)
  );

  logic [1:0][31:0] correlation;

  engine_hold #(.WIDTH(32), .DEPTH(2)) u_hold_correlation (
    .clk     (clk),
    .scan_en (scan_en),
    .advance (at[3]),
    .value   (state_read_data),
    .stage   (correlation)
  );

  // shared multiplier
  logic signed [17:0] multiplier_a;
  logic signed [17:0] multiplier_b;
  logic signed [35:0] product;
  logic signed [15:0] error_now;
  logic signed [15:0] path_error;
  logic [15:0]        fit_a;
  logic [15:0]        fit_b;

  always_comb begin
    case (slot)
      3'd1: begin
        multiplier_a = change_i;
        multiplier_b = step_sum;
      end
      3'd2: begin
        multiplier_a = 18'(previous_step_i);
        multiplier_b = change_difference;
      end
      3'd3: begin
        multiplier_a = 18'(previous_step_q);
        multiplier_b = change_sum;
      end
      3'd4: begin
        multiplier_a = 18'(error_now);
        multiplier_b = 18'(signed'(fit_b));
      end
      default: begin
        multiplier_a = 18'(path_error);
        multiplier_b = 18'(signed'(fit_a));
      end
    endcase
  end

  // Gauss products at slots 1 to 3 of index 1, path products at slots 4 and 0 of index 7
  logic multiplier_issue;

  assign multiplier_issue = ((at[1] | at[2] | at[3]) & live[1]) | ((at[4] | at[0]) & live[7]);

  engine_multiplier u_multiplier (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .issue   (multiplier_issue),
    .a       (multiplier_a),
    .b       (multiplier_b),
    .product (product)
  );

  // history entry
  logic signed [33:0] gauss_first;
  logic signed [33:0] response_i;
  logic signed [33:0] response_q;
  logic [4:0]         entry_shift;
  logic [33:0]        response_bits;
  logic [4:0]         leading;
  logic signed [11:0] entry_i;
  logic signed [11:0] entry_q;

  assign response_bits = (response_i ^ {34{response_i[33]}}) | (response_q ^ {34{response_q[33]}});

  always_comb begin
    leading = '0;
    for (int b = 11; b < 34; b++) begin
      if (response_bits[b]) begin
        leading = 5'(b - 10);
      end
    end
  end

  always_ff @(posedge slot_clk[4]) begin
    gauss_first <= product[33:0];
  end

  always_ff @(posedge slot_clk[0]) begin
    response_q <= gauss_first + product[33:0];
  end

  always_ff @(posedge slot_clk[1]) begin
    response_i <= gauss_first - product[33:0];
  end

  always_ff @(posedge slot_clk[2]) begin
    entry_shift <= leading;
  end

  assign entry_i = 12'(response_i >>> entry_shift);
  assign entry_q = 12'(response_q >>> entry_shift);

  logic [6:0][23:0] entry;
  logic [6:0][31:0] correlation_new;
  logic signed [15:0] correlation_i;
  logic signed [15:0] correlation_q;

  engine_hold #(.WIDTH(24), .DEPTH(7)) u_hold_entry (
    .clk     (clk),
    .scan_en (scan_en),
    .advance (at[3]),
    .value   ({entry_i, entry_q}),
    .stage   (entry)
  );

  assign correlation_i = recorded[1] ? correlation[1][31:16] + 16'(signed'(entry[0][23:12])) - oldest[1][31:16]
                                     : correlation[1][31:16];
  assign correlation_q = recorded[1] ? correlation[1][15:0] + 16'(signed'(entry[0][11:0])) - oldest[1][15:0]
                                     : correlation[1][15:0];

  engine_hold #(.WIDTH(32), .DEPTH(7)) u_hold_correlation_new (
    .clk     (clk),
    .scan_en (scan_en),
    .advance (at[4]),
    .value   ({correlation_i, correlation_q}),
    .stage   (correlation_new)
  );

  // path phase, TAU * f modulo 2^32
  logic [31:0] tau_low;
  logic [31:0] tau_high;
  logic [15:0] alpha_used;
  logic [15:0] negative_beta;
  logic [15:0] beta_freq;
  logic [31:0] tau_product;

  assign beta_freq   = at[1] ? freq[0] : freq[7];
  assign tau_product = tau_low + {tau_high[23:0], 8'd0};

  // beta is read at slots 3 and 4 only, so its two stages load at the two edges before
  logic product_clk;
  logic beta_clk;

  clock_gate u_product_gate (
    .clk         (clk),
    .enable      (at[1] | at[2]),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  clock_gate u_beta_gate (
    .clk         (clk),
    .enable      (at[2] | at[3]),
    .test_enable (scan_en),
    .gated_clk   (beta_clk)
  );

  always_ff @(posedge product_clk) begin
    tau_low    <= tau * {24'd0, beta_freq[7:0]};
    tau_high   <= tau * {24'd0, beta_freq[15:8]};
    alpha_used <= alpha;
  end

  always_ff @(posedge beta_clk) begin
    negative_beta <= tau_product[31:16] - alpha_used;
  end

  // CORDIC operations A, D, B and C at slots 3, 0, 4 and 1
  logic               cordic_vectoring;
  logic signed [23:0] cordic_x;
  logic signed [23:0] cordic_y;
  logic [15:0]        cordic_angle;
  logic signed [25:0] cordic_x_result;
  logic signed [25:0] cordic_y_result;
  logic [15:0]        cordic_angle_result;
  logic signed [27:0] current_i;
  logic signed [27:0] current_q;
  logic [15:0]        theta_new;

  logic signed [23:0] current_saturated_i;
  logic signed [23:0] current_saturated_q;

  assign current_i = 28'(cordic_x_result) - 28'(signed'({nuller[4][31:16], 6'd0}));
  assign current_q = 28'(cordic_y_result) - 28'(signed'({nuller[4][15:0], 6'd0}));

  always_ff @(posedge slot_clk[3]) begin
    current_saturated_i <= saturate24(current_i);
    current_saturated_q <= saturate24(current_q);
  end

  always_comb begin
    case (slot)
      3'd3: begin
        cordic_vectoring = 1'b0;
        cordic_x         = sum_i;
        cordic_y         = sum_q;
        cordic_angle     = negative_beta;
      end
      3'd0: begin
        cordic_vectoring = 1'b1;
        cordic_x         = 24'(signed'(correlation_new[0][31:16]));
        cordic_y         = -24'(signed'(correlation_new[0][15:0]));
        cordic_angle     = '0;
      end
      3'd4: begin
        cordic_vectoring = 1'b1;
        cordic_x         = current_saturated_i;
        cordic_y         = current_saturated_q;
        cordic_angle     = '0;
      end
      default: begin
        cordic_vectoring = 1'b0;
        cordic_x         = 24'(signed'(set_amplitude[7][31:16]));
        cordic_y         = 24'(signed'(set_amplitude[7][15:0]));
        cordic_angle     = theta_new;
      end
    endcase
    if (pair_issue) begin
      cordic_vectoring = 1'b0;
      cordic_x         = pair_sum_i;
      cordic_y         = pair_sum_q;
      cordic_angle     = pair_negative_beta;
    end
  end

  // an operation is issued only for a live result: A at index 0, D at 2, B at 4 and C at 9
  logic cordic_issue;

  assign cordic_issue = (at[3] & live[0]) | (at[0] & live[2]) | (at[4] & live[4]) | (at[1] & live[9]) | pair_issue;

  cordic u_cordic (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .issue        (cordic_issue),
    .vectoring    (cordic_vectoring),
    .x            (cordic_x),
    .y            (cordic_y),
    .angle        (cordic_angle),
    .x_result     (cordic_x_result),
    .y_result     (cordic_y_result),
    .angle_result (cordic_angle_result)
  );

  // rotated residual
  logic [4:0][51:0]   residual;
  logic signed [25:0] residual_i;
  logic signed [25:0] residual_q;
  logic [25:0]        residual_size_i;
  logic [25:0]        residual_size_q;
  logic [27:0]        residual_size;
  logic [31:0]        step_raw;
  logic [31:0]        residual_word;

  engine_hold #(.WIDTH(52), .DEPTH(5)) u_hold_residual (
    .clk     (clk),
    .scan_en (scan_en),
    .advance (at[3]),
    .value   ({cordic_x_result, cordic_y_result}),
    .stage   (residual)
  );

  assign {residual_i, residual_q} = residual[4];
  assign residual_size_i = residual_i[25] ? 26'(-residual_i) : 26'(residual_i);
  assign residual_size_q = residual_q[25] ? 26'(-residual_q) : 26'(residual_q);
  assign residual_size   = {(residual_size_i > residual_size_q) ? residual_size_i : residual_size_q, 2'b00};
  assign step_raw        = {saturate16(-round_shift(28'(residual_i), nuller_shift[8])),
                            saturate16(-round_shift(28'(residual_q), nuller_shift[8]))};
  assign residual_word   = {saturate16(28'(residual_i)), saturate16(28'(residual_q))};

  // path error and pass sums
  logic [25:0] path_amplitude;
  logic [15:0] path_angle;
  logic        contributes;
  logic [1:0]  delay_held;
  logic [3:0]  fit_shift;
  logic signed [39:0] pass_sum_a;
  logic signed [39:0] pass_sum_b;
  logic signed [39:0] alpha_sum;
  logic signed [31:0] tau_step;
  logic signed [39:0] rounding;

  assign path_index = carrier[7];
  assign error_now  = path_angle + negative_beta;
  assign rounding   = 40'sd1 <<< (5'd11 + 5'(fit_shift));

  always_ff @(posedge slot_clk[0]) begin
    path_amplitude <= cordic_x_result;
    path_angle     <= cordic_angle_result;
  end

  always_ff @(posedge slot_clk[2]) begin
    fit_a <= path_fit_a;
    fit_b <= path_fit_b;
  end

  always_ff @(posedge clk) begin
    if (at[3]) begin
      delay_held[0] <= clean[7] & (path_amplitude < 26'(delay_floor[7]));
      delay_held[1] <= delay_held[0];
      if (live[7] && last[7]) begin
        fit_shift <= delay_shift[7];
      end
    end
  end

  always_ff @(posedge slot_clk[4]) begin
    path_error <= error_now;
  end

  // the pass sums read this flag at slot 2, ahead of its first update out of reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      contributes <= 1'b0;
    end else if (at[3]) begin
      contributes <= live[7] & clean[7] & delay_enable[7] & (path_amplitude >= 26'(delay_floor[7]));
    end
  end

  // pass sums, and the fit terms taken from them at slot 3
  logic fit_update;
  logic pass_clk;
  logic fit_clk;

  assign fit_update = at[4] & live[8] & last[8];

  clock_gate u_pass_gate (
    .clk         (clk),
    .enable      (((at[2] | at[3]) & contributes) | fit_update | resetting),
    .test_enable (scan_en),
    .gated_clk   (pass_clk)
  );

  clock_gate u_fit_gate (
    .clk         (clk),
    .enable      (at[3] | resetting),
    .test_enable (scan_en),
    .gated_clk   (fit_clk)
  );

  always_ff @(posedge pass_clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_sum_a <= '0;
      pass_sum_b <= '0;
    end else begin
      if (at[2] && contributes) begin
        pass_sum_b <= pass_sum_b + 40'(signed'(product[31:0]));
      end
      if (at[3] && contributes) begin
        pass_sum_a <= pass_sum_a + 40'(signed'(product[31:0]));
      end
      if (fit_update) begin
        pass_sum_a <= '0;
        pass_sum_b <= '0;
      end
    end
  end

  always_ff @(posedge fit_clk or negedge rst_n) begin
    if (!rst_n) begin
      alpha_sum <= '0;
      tau_step  <= '0;
    end else begin
      alpha_sum <= pass_sum_a + (contributes ? 40'(signed'(product[31:0])) : 40'sd0) + rounding;
      tau_step  <= 32'((pass_sum_b + rounding) >>> (5'd12 + 5'(fit_shift)));
    end
  end

  // ALPHA and TAU, a host write at the update edge wins
  logic signed [39:0] alpha_step;
  logic signed [32:0] tau_sum;

  assign alpha_step = alpha_sum >>> (5'd12 + 5'(fit_shift));
  assign tau_sum    = 33'(signed'(tau)) + 33'(tau_step);

  logic alpha_tau_clk;

  clock_gate u_alpha_tau_gate (
    .clk         (clk),
    .enable      (alpha_write | tau_write | fit_update | resetting),
    .test_enable (scan_en),
    .gated_clk   (alpha_tau_clk)
  );

  always_ff @(posedge alpha_tau_clk or negedge rst_n) begin
    if (!rst_n) begin
      alpha <= '0;
      tau   <= '0;
    end else begin
      if (alpha_write) begin
        alpha <= write_data[15:0];
      end else if (fit_update) begin
        alpha <= alpha + alpha_step[15:0];
      end
      if (tau_write) begin
        tau <= write_data;
      end else if (fit_update) begin
        if (tau_sum > 33'sh0_7FFF_FFFF) begin
          tau <= 32'h7FFF_FFFF;
        end else if (tau_sum < -33'sh0_8000_0000) begin
          tau <= 32'h8000_0000;
        end else begin
          tau <= tau_sum[31:0];
        end
      end
    end
  end

  // carrier current, nuller step and carrier phase
  logic [15:0]        amplitude_word;
  logic [31:0]        step_final;
  logic [15:0]        phase_error;
  logic               nuller_held;
  logic               phase_held;

  always_ff @(posedge slot_clk[4]) begin
    nuller_held    <= clean[8] & (cordic_x_result < 26'(nuller_floor[8]));
    phase_held     <= clean[8] & ((cordic_x_result < 26'(phase_floor[8]))
                                  | (residual_size > 28'(unsigned'(cordic_x_result))));
    step_final     <= (cordic_x_result < 26'(nuller_floor[8])) ? 32'd0 : step_raw;
    amplitude_word <= (cordic_x_result[25:22] != 4'd0) ? 16'hFFFF : cordic_x_result[21:6];
    phase_error    <= cordic_angle_result - reference_sum[7];
  end

  always_ff @(posedge slot_clk[0]) begin
    if (clean[8] && phase_on[8] && !phase_held) begin
      theta_new <= theta[7] - 16'(round_shift(28'(signed'(phase_error)), phase_shift[8]));
    end else begin
      theta_new <= theta[7];
    end
  end

  logic [15:0] measured_psi;
  logic [7:0]  flags;

  // memory writes of a clean result
  logic [7:0] state_base;
  logic       write_live;

  assign state_base = 8'({carrier[9], 2'b00}) + 8'(carrier[9]);
  assign write_live = live[9] & clean[9];
  assign step_index = carrier[9];

  always_comb begin
    state_write         = 1'b0;
    state_write_address = state_base;
    state_write_data    = '0;
    state_write_mask    = 4'b1111;
    case (slot)
      3'd1: begin
        state_write      = write_live;
        state_write_data = {theta_new, 16'd0};
        state_write_mask = 4'b1100;
      end
      3'd2: begin
        state_write         = write_live & recorded[8];
        state_write_address = state_base + 8'd2;
        state_write_data    = correlation_new[6];
      end
      3'd3: begin
        state_write         = write_live;
        state_write_address = state_base + 8'd3;
        state_write_data    = (nuller_loop[0] & step_nuller_enable) ? step_final : 32'd0;
      end
      3'd4: begin
        state_write         = write_live;
        state_write_address = state_base + 8'd4;
        state_write_data    = sample[9];
      end
      default: begin
      end
    endcase
  end

  always_comb begin
    history_read       = at[1] & live[0] & clean[0];
    history_write      = (at[2] | at[3]) & write_live & recorded[8];
    history_lane       = at[1] ? carrier[0][5:4] : carrier[9][5:4];
    history_address    = at[1] ? {carrier[0][3:0], take_pointer, 1'b0} : {carrier[9][3:0], pointer[9], at[3]};
    history_write_data = at[2] ? {16'(signed'(entry[6][23:12])), 16'(signed'(entry[6][11:0]))}
                               : {amplitude_word, measured_psi};
  end

  // telemetry words of every taken result
  always_ff @(posedge slot_clk[4]) begin
    measured_psi <= cordic_angle_result;
  end

  assign flags = {3'd0, delay_held[1], phase_held, nuller_held, flagged[9]};

  always_comb begin
    telemetry_write      = (at[2] | at[3]) & live[9];
    telemetry_word       = 7'({carrier[9], 1'b0}) + (at[2] ? 7'd1 : 7'd2);
    telemetry_write_data = at[2] ? residual_word : {theta_new, pass[9], flags};
    if (pair_telemetry_write) begin
      telemetry_write      = 1'b1;
      telemetry_word       = pair_telemetry_word;
      telemetry_write_data = pair_telemetry_data;
    end
  end

  assign frame_header   = at[4] & live[9] & last[9];
  assign frame_complete = at[0] & live[9] & last[9];

  // second result of a pair, telemetry words at slot 4 and the slot 1 after, between those of the first
  // result and those of the next take
  if (PAIRS) begin : u_pair
    logic [10:0]      pair_live;
    logic [10:0][7:0] pair_stage;
    logic [1:0][63:0] pair_operands;
    logic [4:0][31:0] pair_residual;
    logic [8:0][15:0] pair_theta;
    logic [31:0]      pair_tau_low;
    logic [31:0]      pair_tau_high;
    logic [31:0]      pair_tau_product;
    logic [15:0]      pair_alpha;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        pair_live <= '0;
      end else if (at[0]) begin
        pair_live <= {pair_live[9:0], pair};
      end
    end

    engine_hold #(.WIDTH(8), .DEPTH(11)) u_hold_pair (
      .clk     (clk),
      .scan_en (scan_en),
      .advance (at[0]),
      .value   ({pair_carrier, pair_disturbed, pair_partial}),
      .stage   (pair_stage)
    );

    engine_hold #(.WIDTH(64), .DEPTH(2)) u_hold_pair_operands (
      .clk     (clk),
      .scan_en (scan_en),
      .advance (at[0]),
      .value   ({pair_i, pair_q, pair_freq}),
      .stage   (pair_operands)
    );

    // ALPHA and TAU in force after the take, as for the first result
    always_ff @(posedge slot_clk[1]) begin
      pair_tau_low  <= tau * {24'd0, pair_operands[0][7:0]};
      pair_tau_high <= tau * {24'd0, pair_operands[0][15:8]};
      pair_alpha    <= alpha;
    end

    assign pair_tau_product = pair_tau_low + {pair_tau_high[23:0], 8'd0};

    always_ff @(posedge slot_clk[2]) begin
      pair_negative_beta <= pair_tau_product[31:16] - pair_alpha;
    end

    assign pair_sum_i         = pair_operands[1][63:40];
    assign pair_sum_q         = pair_operands[1][39:16];
    assign pair_issue         = at[2] & pair_live[1];
    assign pair_theta_read    = at[4] & pair_live[0];
    assign pair_state_address = 8'({pair_stage[0][7:2], 2'b00}) + 8'(pair_stage[0][7:2]);

    engine_hold #(.WIDTH(32), .DEPTH(5)) u_hold_pair_residual (
      .clk     (clk),
      .scan_en (scan_en),
      .advance (at[2]),
      .value   ({saturate16(28'(cordic_x_result)), saturate16(28'(cordic_y_result))}),
      .stage   (pair_residual)
    );

    engine_hold #(.WIDTH(16), .DEPTH(9)) u_hold_pair_theta (
      .clk     (clk),
      .scan_en (scan_en),
      .advance (at[2]),
      .value   (state_read_data[31:16]),
      .stage   (pair_theta)
    );

    assign pair_telemetry_write = (at[4] & pair_live[9]) | (at[1] & pair_live[10]);
    assign pair_telemetry_word  = at[4] ? 7'({pair_stage[9][7:2], 1'b0}) + 7'd1 : 7'({pair_stage[10][7:2], 1'b0}) + 7'd2;
    assign pair_telemetry_data  = at[4] ? pair_residual[4] : {pair_theta[8], pass[10], 6'd0, pair_stage[10][1:0]};
  end else begin : u_single
    /* verilator lint_off UNUSEDSIGNAL */
    logic unused_pair;
    assign unused_pair          = ^{pair, pair_carrier, pair_i, pair_q, pair_freq, pair_partial, pair_disturbed};
    /* verilator lint_on UNUSEDSIGNAL */

    assign pair_theta_read      = 1'b0;
    assign pair_state_address   = '0;
    assign pair_issue           = 1'b0;
    assign pair_sum_i           = '0;
    assign pair_sum_q           = '0;
    assign pair_negative_beta   = '0;
    assign pair_telemetry_write = 1'b0;
    assign pair_telemetry_word  = '0;
    assign pair_telemetry_data  = '0;
  end

  // lane updates
  logic [31:0] carrier_amplitude;

  always_ff @(posedge slot_clk[1]) begin
    carrier_amplitude <= {saturate16(28'(cordic_x_result)), saturate16(28'(cordic_y_result))};
  end

  logic        step_load;
  logic        amplitude_load;
  logic        step_clk;
  logic        amplitude_clk;
  logic [3:0]  step_carrier_held;
  logic [31:0] step_held;
  logic [3:0]  amplitude_carrier_held;
  logic [31:0] amplitude_held;

  assign step_load      = at[2] & write_live;
  assign amplitude_load = at[1] & live[14] & clean[14];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      nuller_step_valid   <= '0;
      carrier_write_valid <= '0;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        nuller_step_valid[lane]   <= step_load & (carrier[9][5:4] == 2'(lane));
        carrier_write_valid[lane] <= amplitude_load & (carrier[14][5:4] == 2'(lane));
      end
    end
  end

  clock_gate u_step_gate (
    .clk         (clk),
    .enable      (step_load | resetting),
    .test_enable (scan_en),
    .gated_clk   (step_clk)
  );

  clock_gate u_amplitude_gate (
    .clk         (clk),
    .enable      (amplitude_load | resetting),
    .test_enable (scan_en),
    .gated_clk   (amplitude_clk)
  );

  always_ff @(posedge step_clk or negedge rst_n) begin
    if (!rst_n) begin
      step_carrier_held <= '0;
      step_held         <= '0;
    end else begin
      step_carrier_held <= carrier[9][3:0];
      step_held         <= step_final;
    end
  end

  always_ff @(posedge amplitude_clk or negedge rst_n) begin
    if (!rst_n) begin
      amplitude_carrier_held <= '0;
      amplitude_held         <= '0;
    end else begin
      amplitude_carrier_held <= carrier[14][3:0];
      amplitude_held         <= carrier_amplitude;
    end
  end

  // the lanes see the words only with their valid, and 0 otherwise
  assign nuller_step_carrier   = (|nuller_step_valid) ? step_carrier_held : '0;
  assign nuller_step           = (|nuller_step_valid) ? step_held : '0;
  assign carrier_write_carrier = (|carrier_write_valid) ? amplitude_carrier_held : '0;
  assign carrier_write         = (|carrier_write_valid) ? amplitude_held : '0;

endmodule
