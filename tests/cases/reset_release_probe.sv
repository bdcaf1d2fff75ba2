// Probe, not a check: host edges from the later reset release to the rise of
// host_rx_ready, after both resets cut a running link. Run on the design and on
// the design with the host link reset held inactive (reset_sync_link_stuck.patch),
// and compared by tests/cases/compare_reset_release.py.
// Set "near": the two releases lie within 0 to 80 ns of each other.
// Set "far": the core reset ends at least 200 ns before the host reset.
`timescale 1ns/1ps
module reset_release_probe;
  logic clk = 1'b0, host_clk = 1'b0, rst_n = 1'b1, host_rst_n = 1'b1;
  logic host_rx_ready, host_tx_valid, cnv_dac_valid, tu_frame_mark, tu_lock;
  logic [15:0] cnv_carrier_data, cnv_nuller_data;
  logic [31:0] host_tx_data;
  logic [7:0]  scan_out;
  int host_edges = 0;

  cpa_slice dut (.clk, .rst_n, .host_clk, .host_rst_n,
    .cnv_adc_data(16'd0), .cnv_adc_valid(1'b0), .cnv_carrier_data, .cnv_nuller_data, .cnv_dac_valid,
    .tu_ref_phase(16'd0), .tu_phase_clear(1'b0), .tu_frame_mark, .tu_lock,
    .host_rx_data(32'd0), .host_rx_valid(1'b0), .host_rx_ready, .host_tx_data, .host_tx_valid,
    .host_tx_ready(1'b1), .scan_en(1'b0), .test_mode(1'b0), .scan_in(8'd0), .scan_out);

  always #6.25 clk = ~clk;
  always #10 host_clk = ~host_clk;
  always @(posedge host_clk) host_edges++;

  task automatic cut(input real core_start, input real core_len, input real host_start, input real host_len,
                     output int latency);
    int start;
    fork
      begin #(core_start) rst_n = 1'b0; #(core_len) rst_n = 1'b1; end
      begin #(host_start) host_rst_n = 1'b0; #(host_len) host_rst_n = 1'b1; end
    join
    start = host_edges;
    latency = -1;
    for (int i = 0; i < 400; i++) begin
      @(posedge host_clk);
      if (host_rx_ready) begin
        latency = host_edges - start;
        break;
      end
    end
  endtask

  initial begin
    int  latency;
    real core_start, core_len, host_start, host_len;
    rst_n = 1'b0;
    host_rst_n = 1'b0;
    #100 rst_n = 1'b1;
    host_rst_n = 1'b1;
    wait (host_rx_ready);
    #2000;
    for (int a = 0; a < 7; a++)
      for (int b = 0; b < 6; b++)
        for (int c = 0; c < 6; c++) begin
          core_start = 0.0;
          host_start = a * 7.3 - 20.0;
          if (host_start < 0.0) begin
            core_start = -host_start;
            host_start = 0.0;
          end
          core_len = 15.0 + b * 11.7;
          host_len = 15.0 + c * 13.1;
          cut(core_start, core_len, host_start, host_len, latency);
          $display("CASE near %0d %0d %0d %0d", a, b, c, latency);
          #3000;
        end
    for (int a = 0; a < 6; a++)
      for (int b = 0; b < 5; b++)
        for (int c = 0; c < 8; c++) begin
          core_start = 3.0 + a * 9.7;
          core_len = 15.0 + b * 23.3;
          host_len = core_start + core_len + 200.0 + c * 47.9;
          cut(core_start, core_len, 0.0, host_len, latency);
          $display("CASE far %0d %0d %0d %0d", a, b, c, latency);
          #3000;
        end
    $finish;
  end
endmodule
