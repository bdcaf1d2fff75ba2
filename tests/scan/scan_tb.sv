`timescale 1ns/1ps

module scan_tb;

  localparam int CHAINS = 8;
  localparam int SEGMENTS = 5;
  localparam int MARGIN = 16;
  localparam int DEFAULT_SEGMENT = 4096;
  localparam int SHOWN = 4;
  localparam real PERIOD = 50.0;

  logic        clk = 1'b0;
  logic        host_clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        host_rst_n = 1'b1;
  logic        scan_en = 1'b1;
  logic        test_mode = 1'b1;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;
  logic [15:0] cnv_carrier_data;
  logic [15:0] cnv_nuller_data;
  logic        cnv_dac_valid;
  logic        tu_frame_mark;
  logic        tu_lock;
  logic        host_rx_ready;
  logic [31:0] host_tx_data;
  logic        host_tx_valid;

  cpa_slice dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .host_clk         (host_clk),
    .host_rst_n       (host_rst_n),
    .cnv_adc_data     (16'h0000),
    .cnv_adc_valid    (1'b0),
    .cnv_carrier_data (cnv_carrier_data),
    .cnv_nuller_data  (cnv_nuller_data),
    .cnv_dac_valid    (cnv_dac_valid),
    .tu_ref_phase     (16'h0000),
    .tu_phase_clear   (1'b0),
    .tu_frame_mark    (tu_frame_mark),
    .tu_lock          (tu_lock),
    .host_rx_data     (32'h0000_0000),
    .host_rx_valid    (1'b0),
    .host_rx_ready    (host_rx_ready),
    .host_tx_data     (host_tx_data),
    .host_tx_valid    (host_tx_valid),
    .host_tx_ready    (1'b0),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  // both clocks shift together at 20 MHz
  always #(PERIOD / 2) clk = ~clk;
  always #(PERIOD / 2) host_clk = ~host_clk;

  int expected_length [CHAINS];
  int expected_invert [CHAINS];
  bit pattern [CHAINS][];
  logic observed [CHAINS][];
  int segment;
  int cycles;

  function automatic bit pattern_bit(int chain, int cycle, ref logic [15:0] lfsr);
    case (cycle / segment)
      1: return cycle == segment;
      2: return (cycle + chain) % 2;
      3: begin
        lfsr = {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
        return lfsr[0];
      end
      default: return 1'b0;
    endcase
  endfunction

  initial begin
    logic [15:0] lfsr [CHAINS];
    int longest;
    int passed;
    int failed;

    // lengths traced from the netlist, where the trace succeeded
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int value;
      expected_length[chain] = -1;
      expected_invert[chain] = -1;
      if ($value$plusargs($sformatf("chain_length_%0d=%%d", chain), value)) begin
        expected_length[chain] = value;
      end
      if ($value$plusargs($sformatf("chain_invert_%0d=%%d", chain), value)) begin
        expected_invert[chain] = value;
      end
      if (expected_length[chain] > longest) begin
        longest = expected_length[chain];
      end
    end
    segment = (longest > 0) ? longest + MARGIN : DEFAULT_SEGMENT;
    void'($value$plusargs("segment=%d", segment));
    cycles = SEGMENTS * segment;
    $display("shift: %0d cycles at %0.1f ns, segments of %0d", cycles, PERIOD, segment);

    for (int chain = 0; chain < CHAINS; chain++) begin
      pattern[chain] = new[cycles];
      observed[chain] = new[cycles];
      lfsr[chain] = 16'hACE1 ^ (16'h1111 * (chain + 1));
    end

    // drive after the falling edge, and sample scan_out just before driving
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        observed[chain][cycle] = scan_out[chain];
        pattern[chain][cycle] = pattern_bit(chain, cycle, lfsr[chain]);
        scan_in[chain] = pattern[chain][cycle];
      end
    end

    passed = 0;
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int length;
      int invert;
      int mismatches;
      int checked;
      string verdict;

      // length from the walking one, polarity from the flushed state
      length = -1;
      invert = -1;
      if (!$isunknown(observed[chain][segment])) begin
        invert = observed[chain][segment];
        for (int cycle = segment + 1; cycle < 2 * segment; cycle++) begin
          if (observed[chain][cycle] !== observed[chain][segment]) begin
            length = cycle - segment;
            break;
          end
        end
      end

      mismatches = 0;
      checked = 0;
      if (length > 0) begin
        for (int cycle = length; cycle < cycles; cycle++) begin
          checked++;
          if (observed[chain][cycle] !== (pattern[chain][cycle - length] ^ invert[0])) begin
            if (mismatches < SHOWN) begin
              $display("  chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle,
                observed[chain][cycle], pattern[chain][cycle - length] ^ invert[0]);
            end
            mismatches++;
          end
        end
      end

      if (length <= 0) begin
        verdict = (invert < 0) ? "unknown after the flush" : "walking one never arrived";
      end else if (expected_length[chain] < 0) begin
        verdict = "no traced length to compare";
      end else if (length != expected_length[chain] || invert != expected_invert[chain]) begin
        verdict = "differs from the trace";
      end else if (mismatches > 0) begin
        verdict = "bits differ";
      end else begin
        verdict = "ok";
      end

      $display("chain %0d: traced %0d, simulated %0d, inverted %0d, %0d bits checked, %0d differ, %s",
        chain, expected_length[chain], length, invert, checked, mismatches, verdict);
      if (verdict == "ok") begin
        passed++;
      end else begin
        failed++;
      end
    end

    $display("%0d passed, %0d failed", passed, failed);
    if (failed > 0) begin
      $error("scan shift failed on %0d chains", failed);
    end
    $finish;
  end

endmodule
