module engine_arbiter #(
  parameter int LANES = 2
) (
  input  logic                        take_slot,
  input  logic [LANES-1:0]            result_valid,
  input  logic [LANES-1:0][3:0]       result_carrier,
  input  logic [LANES-1:0][3:0]       result_turn,
  output logic [LANES-1:0]            result_ready,
  output logic                        take,
  output logic [$clog2(LANES)-1:0]    take_lane,
  output logic                        take_alone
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

  always_comb begin
    result_ready = '0;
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
