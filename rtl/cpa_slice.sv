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

  // scan chains are stitched after placement
  assign scan_out = '0;

  logic core_rst_n;

  reset_sync u_core_reset (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  // converter samples and frame timing
  logic        adc_strobe;
  logic [15:0] adc_sample;
  logic [15:0] frame_sample;
  logic [15:0] ref_phase;
  logic        phase_clear_request;

  logic        frame_start;
  logic        frame_first;
  logic        frame_flywheel;
  logic        frame_restart;
  logic        frame_phase_clear;
  logic        frame_dac_enable;
  logic [7:0]  window_count;
  logic        window_restart;
  logic        sequencer_lock;
  logic        status_restart;
  logic        status_missed;

  // configuration from the register map
  logic [LANES-1:0] lane_run;
  logic [3:0]       decimation_log2;
  logic             decimation_write;
  logic             stream_enable;
  logic [31:0]      nuller_loop;
  logic [31:0]      phase_loop;
  logic [31:0]      delay_loop;
  logic [31:0]      status_word;

  // register port, one access per frame
  logic        reg_strobe;
  logic        reg_write;
  logic [11:0] reg_addr;
  logic [31:0] reg_wdata;
  logic [LANES:0]        reg_ack;
  logic [LANES:0][31:0]  reg_rdata;
  logic [LANES:0][3:0]   reg_status;
  logic                  reg_busy;

  // lane results and engine updates
  logic [LANES-1:0]        result_valid;
  logic [LANES-1:0]        result_ready;
  logic [LANES-1:0][3:0]   result_carrier;
  logic [LANES-1:0][3:0]   result_turn;
  logic [LANES-1:0][23:0]  result_i;
  logic [LANES-1:0][23:0]  result_q;
  logic [LANES-1:0][15:0]  result_ref_phase;
  logic [LANES-1:0][15:0]  result_freq;
  logic [LANES-1:0][31:0]  result_nuller;
  logic [LANES-1:0]        result_partial;
  logic [LANES-1:0]        result_disturbed;

  logic [LANES-1:0]        nuller_step_valid;
  logic [LANES-1:0][3:0]   nuller_step_carrier;
  logic [LANES-1:0][31:0]  nuller_step;
  logic [LANES-1:0]        carrier_write_valid;
  logic [LANES-1:0][3:0]   carrier_write_carrier;
  logic [LANES-1:0][31:0]  carrier_write;

  logic [LANES-1:0][21:0]  lane_carrier_sum;
  logic [LANES-1:0][21:0]  lane_nuller_sum;
  logic [LANES-1:0]        lane_sum_valid;

  // telemetry memory, read by the streamer
  logic [1:0]  telemetry_full;
  logic [1:0]  telemetry_release;
  logic        telemetry_read;
  logic [7:0]  telemetry_read_addr;
  logic        telemetry_read_valid;
  logic [31:0] telemetry_read_data;
  logic        telemetry_dropped;

  cnv_if #(
    .LANES (LANES)
  ) u_cnv_if (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .cnv_adc_data     (cnv_adc_data),
    .cnv_adc_valid    (cnv_adc_valid),
    .cnv_carrier_data (cnv_carrier_data),
    .cnv_nuller_data  (cnv_nuller_data),
    .cnv_dac_valid    (cnv_dac_valid),
    .adc_strobe       (adc_strobe),
    .adc_sample       (adc_sample),
    .frame_start      (frame_start),
    .frame_flywheel   (frame_flywheel),
    .frame_sample     (frame_sample),
    .lane_carrier_sum (lane_carrier_sum),
    .lane_nuller_sum  (lane_nuller_sum),
    .lane_sum_valid   (lane_sum_valid)
  );

  tu_if u_tu_if (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .scan_en             (scan_en),
    .tu_ref_phase        (tu_ref_phase),
    .tu_phase_clear      (tu_phase_clear),
    .tu_frame_mark       (tu_frame_mark),
    .tu_lock             (tu_lock),
    .adc_strobe          (adc_strobe),
    .frame_start         (frame_start),
    .frame_flywheel      (frame_flywheel),
    .sequencer_lock      (sequencer_lock),
    .ref_phase           (ref_phase),
    .phase_clear_request (phase_clear_request)
  );

  frame_seq u_frame_seq (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .adc_strobe          (adc_strobe),
    .phase_clear_request (phase_clear_request),
    .decimation_write    (decimation_write),
    .frame_start         (frame_start),
    .frame_first         (frame_first),
    .frame_flywheel      (frame_flywheel),
    .frame_restart       (frame_restart),
    .frame_phase_clear   (frame_phase_clear),
    .frame_dac_enable    (frame_dac_enable),
    .window_count        (window_count),
    .window_restart      (window_restart),
    .sequencer_lock      (sequencer_lock),
    .status_restart      (status_restart),
    .status_missed       (status_missed)
  );

  for (genvar lane_index = 0; lane_index < LANES; lane_index++) begin : u_lane
    lane #(
      .LANE_INDEX (lane_index)
    ) u_lane (
      .clk                  (clk),
      .rst_n                (core_rst_n),
      .scan_en              (scan_en),
      .run                  (lane_run[lane_index]),
      .decimation_log2      (decimation_log2),
      .nuller_loop_enable   (nuller_loop[0]),
      .phase_loop_enable    (phase_loop[0]),
      .frame_start          (frame_start),
      .frame_first          (frame_first),
      .frame_flywheel       (frame_flywheel),
      .frame_restart        (frame_restart),
      .frame_phase_clear    (frame_phase_clear),
      .frame_dac_enable     (frame_dac_enable),
      .window_count         (window_count),
      .window_restart       (window_restart),
      .frame_sample         (frame_sample),
      .ref_phase            (ref_phase),
      .reg_strobe           (reg_strobe),
      .reg_write            (reg_write),
      .reg_addr             (reg_addr),
      .reg_wdata            (reg_wdata),
      .reg_ack              (reg_ack[lane_index]),
      .reg_rdata            (reg_rdata[lane_index]),
      .reg_status           (reg_status[lane_index]),
      .result_valid         (result_valid[lane_index]),
      .result_ready         (result_ready[lane_index]),
      .result_carrier       (result_carrier[lane_index]),
      .result_turn          (result_turn[lane_index]),
      .result_i             (result_i[lane_index]),
      .result_q             (result_q[lane_index]),
      .result_ref_phase     (result_ref_phase[lane_index]),
      .result_freq          (result_freq[lane_index]),
      .result_nuller        (result_nuller[lane_index]),
      .result_partial       (result_partial[lane_index]),
      .result_disturbed     (result_disturbed[lane_index]),
      .nuller_step_valid    (nuller_step_valid[lane_index]),
      .nuller_step_carrier  (nuller_step_carrier[lane_index]),
      .nuller_step          (nuller_step[lane_index]),
      .carrier_write_valid  (carrier_write_valid[lane_index]),
      .carrier_write_carrier(carrier_write_carrier[lane_index]),
      .carrier_write        (carrier_write[lane_index]),
      .carrier_sum          (lane_carrier_sum[lane_index]),
      .nuller_sum           (lane_nuller_sum[lane_index]),
      .sum_valid            (lane_sum_valid[lane_index])
    );
  end

  engine #(
    .LANES (LANES)
  ) u_engine (
    .clk                   (clk),
    .rst_n                 (core_rst_n),
    .scan_en               (scan_en),
    .frame_start           (frame_start),
    .stream_enable         (stream_enable),
    .nuller_loop           (nuller_loop),
    .phase_loop            (phase_loop),
    .delay_loop            (delay_loop),
    .status_word           (status_word),
    .reg_strobe            (reg_strobe),
    .reg_write             (reg_write),
    .reg_addr              (reg_addr),
    .reg_wdata             (reg_wdata),
    .reg_ack               (reg_ack[LANES]),
    .reg_rdata             (reg_rdata[LANES]),
    .reg_status            (reg_status[LANES]),
    .reg_busy              (reg_busy),
    .result_valid          (result_valid),
    .result_ready          (result_ready),
    .result_carrier        (result_carrier),
    .result_turn           (result_turn),
    .result_i              (result_i),
    .result_q              (result_q),
    .result_ref_phase      (result_ref_phase),
    .result_freq           (result_freq),
    .result_nuller         (result_nuller),
    .result_partial        (result_partial),
    .result_disturbed      (result_disturbed),
    .nuller_step_valid     (nuller_step_valid),
    .nuller_step_carrier   (nuller_step_carrier),
    .nuller_step           (nuller_step),
    .carrier_write_valid   (carrier_write_valid),
    .carrier_write_carrier (carrier_write_carrier),
    .carrier_write         (carrier_write),
    .telemetry_full        (telemetry_full),
    .telemetry_release     (telemetry_release),
    .telemetry_read        (telemetry_read),
    .telemetry_read_addr   (telemetry_read_addr),
    .telemetry_read_valid  (telemetry_read_valid),
    .telemetry_read_data   (telemetry_read_data),
    .telemetry_dropped     (telemetry_dropped)
  );

  host_if #(
    .LANES (LANES)
  ) u_host_if (
    .clk                  (clk),
    .rst_n                (rst_n),
    .core_rst_n           (core_rst_n),
    .host_clk             (host_clk),
    .host_rst_n           (host_rst_n),
    .scan_en              (scan_en),
    .test_mode            (test_mode),
    .host_rx_data         (host_rx_data),
    .host_rx_valid        (host_rx_valid),
    .host_rx_ready        (host_rx_ready),
    .host_tx_data         (host_tx_data),
    .host_tx_valid        (host_tx_valid),
    .host_tx_ready        (host_tx_ready),
    .frame_start          (frame_start),
    .window_count         (window_count),
    .status_restart       (status_restart),
    .status_missed        (status_missed),
    .telemetry_dropped    (telemetry_dropped),
    .lane_run             (lane_run),
    .decimation_log2      (decimation_log2),
    .decimation_write     (decimation_write),
    .stream_enable        (stream_enable),
    .nuller_loop          (nuller_loop),
    .phase_loop           (phase_loop),
    .delay_loop           (delay_loop),
    .status_word          (status_word),
    .reg_strobe           (reg_strobe),
    .reg_write            (reg_write),
    .reg_addr             (reg_addr),
    .reg_wdata            (reg_wdata),
    .reg_ack              (reg_ack),
    .reg_rdata            (reg_rdata),
    .reg_status           (reg_status),
    .reg_busy             (reg_busy),
    .telemetry_full       (telemetry_full),
    .telemetry_release    (telemetry_release),
    .telemetry_read       (telemetry_read),
    .telemetry_read_addr  (telemetry_read_addr),
    .telemetry_read_valid (telemetry_read_valid),
    .telemetry_read_data  (telemetry_read_data)
  );

endmodule
