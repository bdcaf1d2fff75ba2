`ifdef LOCKSTEP_RELEASE_1_3
`define LOCKSTEP_REFERENCE r13_cpa_slice
`define LOCKSTEP_RELEASE "release 1.3"
`else
`define LOCKSTEP_REFERENCE r102_cpa_slice
`define LOCKSTEP_RELEASE "release 1.0.2"
`endif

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

  // reference outputs
  logic [15:0] reference_carrier_data;
  logic [15:0] reference_nuller_data;
  logic        reference_dac_valid;
  logic        reference_frame_mark;
  logic        reference_lock;
  logic        reference_rx_ready;
  logic [31:0] reference_tx_data;
  logic        reference_tx_valid;
  logic [7:0]  reference_scan_out;

  // scan held off on both sides of a netlist
  logic scan_enable;
  logic test_enable;
`ifdef LOCKSTEP_NETLIST
  assign scan_enable = 1'b0;
  assign test_enable = 1'b0;
`else
  assign scan_enable = scan_en;
  assign test_enable = test_mode;
`endif

  // a netlist is synthesized at two lanes and has no parameter
`ifdef LOCKSTEP_NETLIST
  cpa_slice_next u_next (
`else
  cpa_slice_next #(
    .LANES (LANES)
  ) u_next (
`endif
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
    .scan_en          (scan_enable),
    .test_mode        (test_enable),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  `LOCKSTEP_REFERENCE #(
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
    .scan_en          (scan_enable),
    .test_mode        (test_enable),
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
      $error("LOCKSTEP difference on %s at %0.3f ns (%s), run %s: new %0h, %s %0h", port, $realtime,
             clock_edge, run_name(), next, `LOCKSTEP_RELEASE, reference);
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
    // The layout's chains end at scan_out, which then shows a register in function mode where
    // the RTL drives 0, so a netlist's scan_out is left to the scan shift check.
`ifndef LOCKSTEP_NETLIST
    compare("scan_out", clock_edge, $sampled(scan_out), $sampled(reference_scan_out));
`endif
    if (differences > 0) $finish;
  endtask

  // A netlist's register changes 1 ps after its clock or reset, one stage after another, where the
  // RTL changes in the same step. An edge within 10 ps of a reset edge is therefore not compared,
  // and the next edge compares what that reset left.
  realtime reset_edge = -1.0;
  int      skipped = 0;

  always @(rst_n or host_rst_n) reset_edge = $realtime;

  function automatic bit settled();
`ifdef LOCKSTEP_NETLIST
    if (reset_edge >= 0.0 && $realtime - reset_edge < 0.010) begin
      skipped++;
      return 1'b0;
    end
`endif
    return 1'b1;
  endfunction

  always @(edge clk) begin
    if (settled()) begin
      clock_edges++;
      compare_ports(clk === 1'b1 ? "rising clk" : "falling clk");
    end
  end

  always @(edge host_clk) begin
    if (settled()) begin
      host_clock_edges++;
      compare_ports(host_clk === 1'b1 ? "rising host_clk" : "falling host_clk");
    end
  end

  // the bench ends with $finish, so the count is given here
  final begin
    $display("LOCKSTEP compared %0d clk edges and %0d host_clk edges, %0d differences", clock_edges,
             host_clock_edges, differences);
`ifdef LOCKSTEP_NETLIST
    $display("LOCKSTEP skipped %0d edges within 10 ps of a reset edge", skipped);
`endif
    if (clock_edges == 0 || host_clock_edges == 0) $error("LOCKSTEP no edge of clk or host_clk was compared");
  end

endmodule
