module cpa_slice #(
  parameter int LANES = 2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        host_clk,
  input  logic        host_rst_n,

  input  logic [15:0] cnv_adc_data,
  input  logic        cnv_adc_valid,
  output logic [15:0] cnv_carrier_data,
  output logic [15:0] cnv_nuller_data,
  output logic        cnv_dac_valid,

  input  logic [15:0] tu_ref_phase,
  input  logic        tu_phase_clear,
  output logic        tu_frame_mark,
  output logic        tu_lock,

  input  logic [31:0] host_rx_data,
  input  logic        host_rx_valid,
  output logic        host_rx_ready,
  output logic [31:0] host_tx_data,
  output logic        host_tx_valid,
  input  logic        host_tx_ready,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // release 1.0.2 outputs
  logic [15:0] reference_carrier_data;
  logic [15:0] reference_nuller_data;
  logic        reference_dac_valid;
  logic        reference_frame_mark;
  logic        reference_lock;
  logic        reference_rx_ready;
  logic [31:0] reference_tx_data;
  logic        reference_tx_valid;
  logic [7:0]  reference_scan_out;

  cpa_slice_next #(
    .LANES (LANES)
  ) u_next (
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
    .host_rx_data     (host_rx_data),
    .host_rx_valid    (host_rx_valid),
    .host_rx_ready    (host_rx_ready),
    .host_tx_data     (host_tx_data),
    .host_tx_valid    (host_tx_valid),
    .host_tx_ready    (host_tx_ready),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  r102_cpa_slice #(
    .LANES (LANES)
  ) u_reference (
    .clk              (clk),
    .rst_n            (rst_n),
    .host_clk         (host_clk),
    .host_rst_n       (host_rst_n),
    .cnv_adc_data     (cnv_adc_data),
    .cnv_adc_valid    (cnv_adc_valid),
    .cnv_carrier_data (reference_carrier_data),
    .cnv_nuller_data  (reference_nuller_data),
    .cnv_dac_valid    (reference_dac_valid),
    .tu_ref_phase     (tu_ref_phase),
    .tu_phase_clear   (tu_phase_clear),
    .tu_frame_mark    (reference_frame_mark),
    .tu_lock          (reference_lock),
    .host_rx_data     (host_rx_data),
    .host_rx_valid    (host_rx_valid),
    .host_rx_ready    (reference_rx_ready),
    .host_tx_data     (reference_tx_data),
    .host_tx_valid    (reference_tx_valid),
    .host_tx_ready    (host_tx_ready),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in),
    .scan_out         (reference_scan_out)
  );

  // comparison at every edge of both clocks
  longint clock_edges = 0;
  longint host_clock_edges = 0;
  int     differences = 0;

  function automatic string run_name();
    string name;
    if (!$value$plusargs("test=%s", name)) name = "(no +test)";
    return name;
  endfunction

  function automatic void compare(input string port, input string clock_edge, input logic [31:0] next,
                                  input logic [31:0] reference);
    if (next !== reference) begin
      differences++;
      $error("LOCKSTEP difference on %s at %0.3f ns (%s), run %s: new %0h, release 1.0.2 %0h", port, $realtime,
             clock_edge, run_name(), next, reference);
    end
  endfunction

  // Values are taken as sampled before the edge, so that each one is the value held since the
  // edge before, and a value that a continuous assignment sets at time zero does not race the
  // first comparison.
  task automatic compare_ports(input string clock_edge);
    compare("cnv_carrier_data", clock_edge, $sampled(cnv_carrier_data), $sampled(reference_carrier_data));
    compare("cnv_nuller_data", clock_edge, $sampled(cnv_nuller_data), $sampled(reference_nuller_data));
    compare("cnv_dac_valid", clock_edge, $sampled(cnv_dac_valid), $sampled(reference_dac_valid));
    compare("tu_frame_mark", clock_edge, $sampled(tu_frame_mark), $sampled(reference_frame_mark));
    compare("tu_lock", clock_edge, $sampled(tu_lock), $sampled(reference_lock));
    compare("host_rx_ready", clock_edge, $sampled(host_rx_ready), $sampled(reference_rx_ready));
    compare("host_tx_data", clock_edge, $sampled(host_tx_data), $sampled(reference_tx_data));
    compare("host_tx_valid", clock_edge, $sampled(host_tx_valid), $sampled(reference_tx_valid));
    compare("scan_out", clock_edge, $sampled(scan_out), $sampled(reference_scan_out));
    if (differences > 0) $finish;
  endtask

  always @(edge clk) begin
    clock_edges++;
    compare_ports(clk === 1'b1 ? "rising clk" : "falling clk");
  end

  always @(edge host_clk) begin
    host_clock_edges++;
    compare_ports(host_clk === 1'b1 ? "rising host_clk" : "falling host_clk");
  end

  // the bench ends with $finish, so the count is given here
  final begin
    $display("LOCKSTEP compared %0d clk edges and %0d host_clk edges, %0d differences", clock_edges,
             host_clock_edges, differences);
    if (clock_edges == 0 || host_clock_edges == 0) $error("LOCKSTEP no edge of clk or host_clk was compared");
  end

endmodule
