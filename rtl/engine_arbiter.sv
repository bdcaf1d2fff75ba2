module engine_arbiter #(
  parameter int LANES = 2
) (
  input  logic                        take_slot,
  input  logic [LANES-1:0]            result_valid,
  input  logic [LANES-1:0][3:0]       result_carrier,
  output logic [LANES-1:0]            result_ready,
  output logic                        take,
  output logic [$clog2(LANES)-1:0]    take_lane,
  output logic                        take_alone
);

  localparam int LANE_BITS = $clog2(LANES);

  // every lane closes carrier k at the same edge and closes its carriers in ring
  // order, so the head whose carrier comes first in ring order is the oldest;
  // heads of equal carrier were pushed at the same edge and go lane 0 first
  logic [LANES-1:0] first;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      first[lane] = result_valid[lane];
      for (int other = 0; other < LANES; other++) begin
        if (other != lane && result_valid[other]) begin
          if (4'(result_carrier[lane] - result_carrier[other]) != 4'd0
              && 4'(result_carrier[lane] - result_carrier[other]) < 4'd8) begin
            first[lane] = 1'b0;
          end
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
