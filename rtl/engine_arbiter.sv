module engine_arbiter #(
  parameter int LANES = 2
) (
  input  logic                        take_slot,
  input  logic [LANES-1:0]            result_valid,
  input  logic [LANES-1:0][3:0]       result_carrier,
  input  logic [LANES-1:0][3:0]       result_turn,
  input  logic [LANES-1:0]            result_flagged,
  output logic [LANES-1:0]            result_ready,
  output logic                        take,
  output logic [$clog2(LANES)-1:0]    take_lane,
  output logic                        take_alone,
  output logic                        take_pair,
  output logic [$clog2(LANES)-1:0]    pair_lane
);

  localparam int LANE_BITS = $clog2(LANES);

  // A head is stamped with its closing slot counted from A modulo 256, the ring turn above the
  // carrier. With four entries in each of up to three lanes no result waits 128 edges, so the
  // sign of the difference orders two heads.
  logic [LANES-1:0][7:0] stamp;
  logic [7:0]            later;
  logic [LANES-1:0]      first;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      stamp[lane] = {result_turn[lane], result_carrier[lane]};
    end
  end

  // heads of equal stamp were pushed at the same edge and go lane 0 first
  always_comb begin
    later = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      first[lane] = result_valid[lane];
      for (int other = 0; other < LANES; other++) begin
        later = stamp[lane] - stamp[other];
        if (other != lane && result_valid[other] && later != 8'd0 && !later[7]) begin
          first[lane] = 1'b0;
        end
      end
    end
  end

  always_comb begin
    take      = 1'b0;
    take_lane = '0;
    for (int lane = LANES - 1; lane >= 0; lane--) begin
      if (first[lane]) begin
        take      = 1'b1;
        take_lane = LANE_BITS'(lane);
      end
    end
    if (!take_slot) begin
      take = 1'b0;
    end
  end

  // With three lanes a flagged result of a carrier other than 15 takes with it the oldest such head
  // of another lane, because recurring strobe restarts close partial results faster than one a slot.
  localparam bit PAIRS = (LANES > 2);

  logic [LANES-1:0] pair_ready;

  if (PAIRS) begin : u_pair
    logic [LANES-1:0] candidate;
    logic [LANES-1:0] pair_first;
    logic [7:0]       pair_later;

    always_comb begin
      for (int lane = 0; lane < LANES; lane++) begin
        candidate[lane] = result_valid[lane] && result_flagged[lane] && result_carrier[lane] != 4'd15
                          && LANE_BITS'(lane) != take_lane;
      end
    end

    always_comb begin
      pair_later = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        pair_first[lane] = candidate[lane];
        for (int other = 0; other < LANES; other++) begin
          pair_later = stamp[lane] - stamp[other];
          if (other != lane && candidate[other] && pair_later != 8'd0 && !pair_later[7]) begin
            pair_first[lane] = 1'b0;
          end
        end
      end
    end

    always_comb begin
      take_pair = 1'b0;
      pair_lane = '0;
      for (int lane = LANES - 1; lane >= 0; lane--) begin
        if (pair_first[lane]) begin
          take_pair = 1'b1;
          pair_lane = LANE_BITS'(lane);
        end
      end
      if (!take || !result_flagged[take_lane] || result_carrier[take_lane] == 4'd15) begin
        take_pair = 1'b0;
      end
    end

    assign pair_ready = take_pair ? LANES'(1) << pair_lane : '0;
  end else begin : u_single
    /* verilator lint_off UNUSEDSIGNAL */
    logic unused_flagged;
    assign unused_flagged = ^result_flagged;
    /* verilator lint_on UNUSEDSIGNAL */

    assign take_pair  = 1'b0;
    assign pair_lane  = '0;
    assign pair_ready = '0;
  end

  always_comb begin
    result_ready = pair_ready;
    if (take) begin
      result_ready[take_lane] = 1'b1;
    end
  end

  // a carrier 15 result ends a pass only if no other lane presents carrier 15
  always_comb begin
    take_alone = 1'b1;
    for (int lane = 0; lane < LANES; lane++) begin
      if (LANE_BITS'(lane) != take_lane && result_valid[lane] && result_carrier[lane] == 4'd15) begin
        take_alone = 1'b0;
      end
    end
  end

endmodule
