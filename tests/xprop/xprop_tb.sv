`timescale 1ns/1ps

module xprop_tb;

  localparam real CLK_PERIOD = 12.5;
  localparam real HOST_PERIOD = 20.0;
  localparam real HOST_OFFSET = 3.0;
  localparam int FRAME = 16;
  localparam int RESET_CYCLES = 8;
  localparam int RUN_CYCLES = 400;
  localparam int SHOWN = 4;

  logic        clk = 1'b0;
  logic        host_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        host_rst_n = 1'b0;
  logic [15:0] cnv_adc_data = '0;
  logic        cnv_adc_valid = 1'b0;
  logic [15:0] cnv_carrier_data;
  logic [15:0] cnv_nuller_data;
  logic        cnv_dac_valid;
  logic [15:0] tu_ref_phase = '0;
  logic        tu_phase_clear = 1'b0;
  logic        tu_frame_mark;
  logic        tu_lock;
  logic        host_rx_ready;
  logic [31:0] host_tx_data;
  logic        host_tx_valid;
  logic [7:0]  scan_out;

  cpa_slice dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .host_clk         (host_clk),
    .host_rst_n       (host_rst_n),
    .cnv_adc_data     (cnv_adc_data),
    .cnv_adc_valid    (cnv_adc_valid),
    .cnv_carrier_data (cnv_carrier_data),
    .cnv_nuller_data  (cnv_nuller_data),
    .cnv_dac_valid    (cnv_dac_valid),
    .tu_ref_phase     (tu_ref_phase),
    .tu_phase_clear   (tu_phase_clear),
    .tu_frame_mark    (tu_frame_mark),
    .tu_lock          (tu_lock),
    .host_rx_data     (32'h0000_0000),
    .host_rx_valid    (1'b0),
    .host_rx_ready    (host_rx_ready),
    .host_tx_data     (host_tx_data),
    .host_tx_valid    (host_tx_valid),
    .host_tx_ready    (1'b1),
    .scan_en          (1'b0),
    .test_mode        (1'b0),
    .scan_in          (8'h00),
    .scan_out         (scan_out)
  );

  always #(CLK_PERIOD / 2) clk = ~clk;

  initial begin
    #(HOST_OFFSET);
    forever #(HOST_PERIOD / 2) host_clk = ~host_clk;
  end

  // strobes every frame, with a phase clear once
  int core_cycle = 0;

  always @(posedge clk) begin
    core_cycle <= core_cycle + 1;
    cnv_adc_valid <= (core_cycle % FRAME) == 5;
    cnv_adc_data <= 16'h1234 + 16'(core_cycle * 517);
    tu_ref_phase <= 16'(core_cycle * 1031);
    tu_phase_clear <= core_cycle == 3 * FRAME + 9;
  end

  // unknown counts by output, with the DAC words held to 0
  typedef enum int {DAC_VALID, FRAME_MARK, LOCK, CARRIER, NULLER, RX_READY, TX_VALID, OUTPUTS} output_index;
  string names [OUTPUTS] = '{"cnv_dac_valid", "tu_frame_mark", "tu_lock", "cnv_carrier_data",
                             "cnv_nuller_data", "host_rx_ready", "host_tx_valid"};
  int checked [OUTPUTS];
  int unknown [OUTPUTS];
  int nonzero [OUTPUTS];
  int high [OUTPUTS];
  bit checking = 1'b0;

  function automatic void judge(output_index index, logic [15:0] value, bit must_be_zero);
    checked[index]++;
    if ($isunknown(value)) begin
      if (unknown[index] < SHOWN) begin
        $display("  %0.1f ns: %s is %b", $realtime, names[index], value);
      end
      unknown[index]++;
    end else if (must_be_zero && value != 0) begin
      if (nonzero[index] < SHOWN) begin
        $display("  %0.1f ns: %s is %h, not 0", $realtime, names[index], value);
      end
      nonzero[index]++;
    end else if (value != 0) begin
      high[index]++;
    end
  endfunction

  // sampled just before each rising edge
  always @(negedge clk) begin
    if (checking) begin
      judge(DAC_VALID, 16'(cnv_dac_valid), 1'b0);
      judge(FRAME_MARK, 16'(tu_frame_mark), 1'b0);
      judge(LOCK, 16'(tu_lock), 1'b0);
      judge(CARRIER, cnv_carrier_data, 1'b1);
      judge(NULLER, cnv_nuller_data, 1'b1);
    end
  end

  always @(negedge host_clk) begin
    if (checking) begin
      judge(RX_READY, 16'(host_rx_ready), 1'b0);
      judge(TX_VALID, 16'(host_tx_valid), 1'b0);
    end
  end

  initial begin
    int passed;
    int failed;

    // both resets from the unknown start, checked once asserted
    repeat (2) @(posedge clk);
    checking = 1'b1;
    repeat (RESET_CYCLES) @(posedge clk);
    #(CLK_PERIOD / 4);
    rst_n = 1'b1;
    @(posedge host_clk);
    #(HOST_PERIOD / 4);
    host_rst_n = 1'b1;

    repeat (RUN_CYCLES) @(posedge clk);
    checking = 1'b0;

    passed = 0;
    failed = 0;
    $display("%18s %8s %8s %8s %8s", "output", "checked", "unknown", "nonzero", "high");
    for (int index = 0; index < OUTPUTS; index++) begin
      $display("%18s %8d %8d %8d %8d", names[index], checked[index], unknown[index], nonzero[index], high[index]);
      if (checked[index] > 0 && unknown[index] == 0 && nonzero[index] == 0) begin
        passed++;
      end else begin
        failed++;
      end
    end
    $display("%0d passed, %0d failed", passed, failed);
    if (failed > 0) begin
      $error("%0d outputs unknown or wrong after reset", failed);
    end
    $finish;
  end

endmodule
