// a probe, not a check, read by link_edges.py
`timescale 1ns/1ps
module link_edges_probe;
  logic clk = 1'b0, host_clk = 1'b0, rst_n = 1'b0, host_rst_n = 1'b0;
  logic cnv_adc_valid = 1'b0;
  logic host_rx_ready, host_tx_valid, cnv_dac_valid, tu_frame_mark, tu_lock;
  logic [15:0] cnv_carrier_data, cnv_nuller_data;
  logic [31:0] host_tx_data;
  logic [31:0] host_rx_data = '0;
  logic host_rx_valid = 1'b0;
  logic [7:0] scan_out;
  logic [31:0] words [$];
  string scenario;
  real start_ns, finish_ns;
  int errors;
  int edge_count = 0;
  int a_edge = -1;
  int tx_left = 0;
  logic tx_telemetry = 1'b0;

  cpa_slice dut (.clk, .rst_n, .host_clk, .host_rst_n,
    .cnv_adc_data(16'd100), .cnv_adc_valid, .cnv_carrier_data, .cnv_nuller_data, .cnv_dac_valid,
    .tu_ref_phase(16'd0), .tu_phase_clear(1'b0), .tu_frame_mark, .tu_lock,
    .host_rx_data, .host_rx_valid, .host_rx_ready, .host_tx_data, .host_tx_valid,
    .host_tx_ready(1'b1), .scan_en(1'b0), .test_mode(1'b0), .scan_in(8'd0), .scan_out);

  always #6.25 clk = ~clk;
  always #10 host_clk = ~host_clk;

  always @(posedge clk) begin
    edge_count++;
    if (a_edge < 0 && dut.core_rst_n) begin
      a_edge = edge_count;
    end
  end

  // a strobe every 16 edges
  always @(posedge clk) begin
    #0.5;
    cnv_adc_valid = a_edge > 0 && edge_count - a_edge >= 40 && (edge_count - a_edge) % 16 == 0;
  end

  // request words, offered after each host edge
  always @(posedge host_clk) begin
    if (host_rx_valid && host_rx_ready) begin
      $display("take at %0.2f ns word %08h", $realtime, host_rx_data);
      void'(words.pop_front());
    end
    #0.5;
    host_rx_valid = words.size() != 0;
    host_rx_data  = words.size() != 0 ? words[0] : 32'd0;
  end

  always @(posedge host_clk) begin
    if (host_tx_valid) begin
      if (tx_left == 0) begin
        tx_left      = host_tx_data[19:12];
        tx_telemetry = host_tx_data[23:20] == 4'h9;
      end else begin
        tx_left--;
        if (tx_left == 0 && tx_telemetry) begin
          $display("telemetry taken at %0.2f ns", $realtime);
        end
      end
    end
  end

  always @(posedge clk) begin
    if (a_edge > 0) begin
      if (dut.frame_start) begin
        $display("frame A+%0d at %0.2f ns", edge_count - a_edge, $realtime);
      end
      if (dut.u_host_if.u_executor.issue) begin
        $display("issue A+%0d at %0.2f ns address %03h", edge_count - a_edge, $realtime,
                 dut.u_host_if.u_executor.item_address);
      end
      if (dut.u_host_if.u_executor.error_take) begin
        $display("error A+%0d", edge_count - a_edge);
      end
      if (dut.u_host_if.u_executor.descriptor_push) begin
        $display("ready A+%0d", edge_count - a_edge);
      end
      if (dut.u_host_if.u_telemetry.telemetry_release != 0) begin
        $display("released at %0.2f ns", $realtime);
      end
    end
  end

  task automatic write_words(input logic [11:0] address, input logic [31:0] data []);
    words.push_back({8'hA5, 4'h1, 8'(data.size()), address});
    foreach (data[i]) begin
      words.push_back(data[i]);
    end
  endtask

  task automatic read_words(input logic [11:0] address, input int length);
    words.push_back({8'hA5, 4'h2, 8'd1, address});
    words.push_back(32'(length));
  endtask

  initial begin
    if (!$value$plusargs("scenario=%s", scenario)) scenario = "discard";
    if (!$value$plusargs("start_ns=%f", start_ns)) start_ns = 0.0;
    if (!$value$plusargs("errors=%d", errors)) errors = 14;
    finish_ns = scenario == "telemetry" ? 30000.0 : scenario == "ready" ? 24000.0 : 6000.0;
    #30 rst_n = 1'b1;
    host_rst_n = 1'b1;
    wait (host_rx_ready);
    #1500;
    #(start_ns);
    case (scenario)
      // the requests behind discarded words end with a read of FRAME, whose length word is the last take
      "discard": begin
        write_words(12'h009, '{32'd1, 32'd2, 32'd3});
        read_words(12'h00B, 1);
        write_words(12'h001, '{1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12});
        read_words(12'h00B, 1);
      end
      "errors": begin
        read_words(12'h00B, 1);
        repeat (errors) words.push_back(32'hA5100001);
        read_words(12'h00B, 1);
      end
      // after the engine has cleared its memories
      "ready": begin
        #6000;
        repeat (5) begin
          read_words(12'h106, 1);
          read_words(12'h300, 1);
          read_words(12'hA00, 1);
          read_words(12'h000, 1);
          read_words(12'h100, 1);
          read_words(12'h400, 1);
          read_words(12'h007, 1);
          write_words(12'h101, '{32'h1});
          write_words(12'h001, '{32'h1});
          read_words(12'h401, 1);
          write_words(12'h001, '{32'h0});
        end
      end
      "telemetry": begin
        write_words(12'h001, '{32'h103});
      end
      default: $fatal(1, "unknown scenario %s", scenario);
    endcase
    #(finish_ns);
    $display("probe done");
    $finish;
  end
endmodule
