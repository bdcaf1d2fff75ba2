module cnv_if #(
  parameter int LANES = 2
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic [15:0]            cnv_adc_data,
  input  logic                   cnv_adc_valid,
  output logic [15:0]            cnv_carrier_data,
  output logic [15:0]            cnv_nuller_data,
  output logic                   cnv_dac_valid,
  output logic                   adc_strobe,
  output logic [15:0]            adc_sample,
  input  logic                   frame_start,
  input  logic                   frame_flywheel,
  output logic [15:0]            frame_sample,
  input  logic [LANES-1:0][21:0] lane_carrier_sum,
  input  logic [LANES-1:0][21:0] lane_nuller_sum,
  input  logic [LANES-1:0]       lane_sum_valid
);

  localparam int TOTAL_WIDTH = 22 + $clog2(LANES + 1);
  localparam logic signed [TOTAL_WIDTH-1:0] LARGEST  = 32767;
  localparam logic signed [TOTAL_WIDTH-1:0] SMALLEST = -32768;

  logic signed [TOTAL_WIDTH-1:0] carrier_total;
  logic signed [TOTAL_WIDTH-1:0] nuller_total;
  logic                          sample_take;
  logic                          sample_clk;

  function automatic logic [15:0] saturate(input logic signed [TOTAL_WIDTH-1:0] value);
    if (value > LARGEST) begin
      return 16'h7FFF;
    end else if (value < SMALLEST) begin
      return 16'h8000;
    end else begin
      return value[15:0];
    end
  endfunction

  // converter input registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      adc_strobe <= 1'b0;
      adc_sample <= '0;
    end else begin
      adc_strobe <= cnv_adc_valid;
      adc_sample <= cnv_adc_data;
    end
  end

  // sample held for the whole frame
  // the gate is open in reset, which acts only at a clock edge if it starts low, and the register
  // keeps its enable, so a gate held open still loads nothing between frames
  assign sample_take = frame_start & ~frame_flywheel;

  clock_gate u_sample_gate (
    .clk         (clk),
    .enable      (sample_take | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (sample_clk)
  );

  always_ff @(posedge sample_clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_sample <= '0;
    end else if (sample_take) begin
      frame_sample <= adc_sample;
    end
  end

  // lane sums
  always_comb begin
    carrier_total = '0;
    nuller_total  = '0;
    for (int lane_index = 0; lane_index < LANES; lane_index++) begin
      carrier_total = carrier_total + TOTAL_WIDTH'($signed(lane_carrier_sum[lane_index]));
      nuller_total  = nuller_total + TOTAL_WIDTH'($signed(lane_nuller_sum[lane_index]));
    end
  end

  // converter output registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cnv_carrier_data <= '0;
      cnv_nuller_data  <= '0;
      cnv_dac_valid    <= 1'b0;
    end else begin
      cnv_dac_valid <= &lane_sum_valid;
      if (&lane_sum_valid) begin
        cnv_carrier_data <= saturate(carrier_total);
        cnv_nuller_data  <= saturate(nuller_total);
      end
    end
  end

endmodule
