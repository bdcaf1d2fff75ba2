// Three lanes running at D = 16 under random strobe faults. The lanes are started by forcing their
// run bits, so the probe needs no host. The probe keeps its own copy of each queue in push order and
// reports every take that is not the oldest head and every dropped push. Where two lanes are taken
// at one edge, a pair, only the older is judged for order.
module queue_lanes3_probe;

  localparam int LANES = 3;
  localparam real PERIOD = 12.5;

  logic        clk = 1'b0;
  logic        host_clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        host_rst_n = 1'b1;
  logic [15:0] adc_data = '0;
  logic        adc_valid = 1'b0;

  /* verilator lint_off UNUSEDSIGNAL */
  logic [15:0] carrier_data;
  logic [15:0] nuller_data;
  logic        dac_valid;
  logic        frame_mark;
  logic        lock;
  logic        rx_ready;
  logic [31:0] tx_data;
  logic        tx_valid;
  logic [7:0]  scan_out;
  /* verilator lint_on UNUSEDSIGNAL */

  cpa_slice #(.LANES(LANES)) dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .host_clk         (host_clk),
    .host_rst_n       (host_rst_n),
    .cnv_adc_data     (adc_data),
    .cnv_adc_valid    (adc_valid),
    .cnv_carrier_data (carrier_data),
    .cnv_nuller_data  (nuller_data),
    .cnv_dac_valid    (dac_valid),
    .tu_ref_phase     (16'd0),
    .tu_phase_clear   (1'b0),
    .tu_frame_mark    (frame_mark),
    .tu_lock          (lock),
    .host_rx_data     (32'd0),
    .host_rx_valid    (1'b0),
    .host_rx_ready    (rx_ready),
    .host_tx_data     (tx_data),
    .host_tx_valid    (tx_valid),
    .host_tx_ready    (1'b1),
    .scan_en          (1'b0),
    .test_mode        (1'b0),
    .scan_in          (8'd0),
    .scan_out         (scan_out)
  );

  always #(PERIOD / 2) clk = ~clk;
  always #10 host_clk = ~host_clk;

  // queue events, sampled just before each edge
  logic [LANES-1:0] push;
  logic [LANES-1:0] pop;
  int               count_before [LANES];
  int               count_after [LANES];

  assign push[0] = dut.u_lane[0].u_lane.u_queue.push;
  assign push[1] = dut.u_lane[1].u_lane.u_queue.push;
  assign push[2] = dut.u_lane[2].u_lane.u_queue.push;
  assign pop[0]  = dut.u_lane[0].u_lane.u_queue.pop;
  assign pop[1]  = dut.u_lane[1].u_lane.u_queue.pop;
  assign pop[2]  = dut.u_lane[2].u_lane.u_queue.pop;

  function automatic int queue_count(input int lane);
    case (lane)
      0:       return int'(dut.u_lane[0].u_lane.u_queue.count);
      1:       return int'(dut.u_lane[1].u_lane.u_queue.count);
      default: return int'(dut.u_lane[2].u_lane.u_queue.count);
    endcase
  endfunction

  logic watching = 1'b0;
  int edge_number = 0;
  int waiting [LANES][$];
  int takes = 0;
  int pairs = 0;
  int misordered = 0;
  int dropped = 0;
  int longest = 0;
  int faults = 0;

  always @(posedge clk) begin
    logic [LANES-1:0] pushed;
    logic [LANES-1:0] popped;
    pushed = push;
    popped = pop;
    for (int lane = 0; lane < LANES; lane++) count_before[lane] = queue_count(lane);
    #1;
    for (int lane = 0; lane < LANES; lane++) count_after[lane] = queue_count(lane);
    if (watching) begin
      int first;
      first = -1;
      for (int lane = 0; lane < LANES; lane++) begin
        if (popped[lane] && (first < 0 || waiting[lane][0] < waiting[first][0])) begin
          first = lane;
        end
      end
      for (int lane = 0; lane < LANES; lane++) begin
        if (popped[lane] && lane != first) begin
          pairs++;
        end
        if (popped[lane]) begin
          for (int other = 0; other < LANES; other++) begin
            if (lane == first && waiting[other].size() > 0 && (waiting[other][0] < waiting[lane][0]
                || (waiting[other][0] == waiting[lane][0] && other < lane))) begin
              if (misordered < 10) begin
                $display("PROBE take at edge %0d: lane %0d pushed at %0d ahead of lane %0d pushed at %0d",
                         edge_number, lane, waiting[lane][0], other, waiting[other][0]);
              end
              misordered++;
            end
          end
          longest = (edge_number - waiting[lane][0] > longest) ? edge_number - waiting[lane][0] : longest;
          void'(waiting[lane].pop_front());
          takes++;
        end
      end
      for (int lane = 0; lane < LANES; lane++) begin
        if (pushed[lane]) begin
          if (count_after[lane] == count_before[lane] + 1 - int'(popped[lane])) begin
            waiting[lane].push_back(edge_number);
          end else begin
            if (dropped < 10) $display("PROBE lane %0d drops a result at edge %0d", lane, edge_number);
            dropped++;
          end
        end
      end
      edge_number++;
    end
  end

  int seed = 1;
  int strobes = 4000;

  initial begin
    int offset;
    int choice;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("strobes=%d", strobes));
    void'($urandom(seed));

    // both resets asserted with a falling edge, over four clk edges
    #0.5;
    rst_n = 1'b0;
    host_rst_n = 1'b0;
    #52;
    rst_n = 1'b1;
    host_rst_n = 1'b1;

    // the core is out of reset two edges after the release
    repeat (8) @(posedge clk);
    watching = 1'b1;
    force dut.lane_run = '1;
    repeat (40) @(posedge clk);
    for (int strobe = 0; strobe < strobes; strobe++) begin
      offset = 16;
      choice = $urandom_range(0, 99);
      if (strobe > 40 && choice < 10) begin
        offset = 16 - $urandom_range(1, 15);
        faults++;
      end else if (strobe > 40 && choice < 12) begin
        offset = 16 + $urandom_range(1, 8);
        faults++;
      end
      repeat (offset - 1) @(posedge clk);
      #2 adc_valid = 1'b1;
      adc_data = 16'($urandom());
      @(posedge clk);
      #2 adc_valid = 1'b0;
    end
    repeat (200) @(posedge clk);
    $display("PROBE %0d strobe faults, %0d takes, %0d pairs, %0d out of order, %0d dropped, longest wait %0d edges",
             faults, takes, pairs, misordered, dropped, longest);
    $finish;
  end

endmodule
