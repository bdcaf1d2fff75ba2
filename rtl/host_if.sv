module host_if #(
  parameter int LANES = 2
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  core_rst_n,
  input  logic                  host_clk,
  input  logic                  host_rst_n,
  input  logic                  scan_en,
  input  logic                  test_mode,

  input  logic [31:0]           host_rx_data,
  input  logic                  host_rx_valid,
  output logic                  host_rx_ready,
  output logic [31:0]           host_tx_data,
  output logic                  host_tx_valid,
  input  logic                  host_tx_ready,

  input  logic                  frame_start,
  input  logic [7:0]            window_count,
  input  logic                  status_restart,
  input  logic                  status_missed,
  input  logic                  telemetry_dropped,

  output logic [LANES-1:0]      lane_run,
  output logic [3:0]            decimation_log2,
  output logic                  decimation_write,
  output logic                  stream_enable,
  output logic [31:0]           nuller_loop,
  output logic [31:0]           phase_loop,
  output logic [31:0]           delay_loop,
  output logic [31:0]           status_word,

  output logic                  reg_strobe,
  output logic                  reg_write,
  output logic [11:0]           reg_addr,
  output logic [31:0]           reg_wdata,
  input  logic [LANES:0]        reg_ack,
  input  logic [LANES:0][31:0]  reg_rdata,
  input  logic [LANES:0][3:0]   reg_status,
  input  logic                  reg_busy,

  input  logic [1:0]            telemetry_full,
  output logic [1:0]            telemetry_release,
  output logic                  telemetry_read,
  output logic [7:0]            telemetry_read_addr,
  input  logic                  telemetry_read_valid,
  input  logic [31:0]           telemetry_read_data
);

  localparam int REQUEST_LOG2  = 4;
  localparam int RESPONSE_LOG2 = 3;

  // resets
  logic host_reset_n;
  logic link_host_reset_n;
  logic link_core_reset_n;
  logic link_power_n;

  reset_sync u_host_reset (
    .clk       (host_clk),
    .rst_in_n  (host_rst_n),
    .test_mode (test_mode),
    .rst_out_n (host_reset_n)
  );

  // the link handshake and the fifo pointers are reset only when both sides are,
  // because clearing one half alone would show the other half a false pointer
  assign link_power_n = rst_n | host_rst_n;

  reset_sync u_link_host_reset (
    .clk       (host_clk),
    .rst_in_n  (link_power_n),
    .test_mode (test_mode),
    .rst_out_n (link_host_reset_n)
  );

  reset_sync u_link_core_reset (
    .clk       (clk),
    .rst_in_n  (link_power_n),
    .test_mode (test_mode),
    .rst_out_n (link_core_reset_n)
  );

  // link handshake
  logic [1:0] host_state;
  logic [1:0] core_state;
  logic [1:0] host_state_seen;
  logic [1:0] core_state_seen;
  logic       host_alive_seen;
  logic       core_alive_seen;
  logic       host_run;
  logic       host_stopping;
  logic       host_leave;
  logic       host_hold;
  logic       host_boundary;
  logic       core_run;
  logic       core_stopping;
  logic       core_hold;
  logic       core_boundary;
  logic       core_enable;
  logic       core_clear;

  sync_2ff #(
    .WIDTH (3)
  ) u_core_seen (
    .clk   (host_clk),
    .rst_n (link_host_reset_n),
    .d     ({core_rst_n, core_state}),
    .q     ({core_alive_seen, core_state_seen})
  );

  sync_2ff #(
    .WIDTH (3)
  ) u_host_seen (
    .clk   (clk),
    .rst_n (link_core_reset_n),
    .d     ({host_reset_n, host_state}),
    .q     ({host_alive_seen, host_state_seen})
  );

  host_link_state u_host_state (
    .clk         (host_clk),
    .rst_n       (link_host_reset_n),
    .own_alive   (host_reset_n),
    .other_alive (core_alive_seen),
    .other_state (core_state_seen),
    .boundary    (host_boundary),
    .state       (host_state),
    .run         (host_run),
    .stopping    (host_stopping),
    .leave       (host_leave),
    .hold        (host_hold)
  );

  host_link_state u_core_state (
    .clk         (clk),
    .rst_n       (link_core_reset_n),
    .own_alive   (core_rst_n),
    .other_alive (host_alive_seen),
    .other_state (host_state_seen),
    .boundary    (core_boundary),
    .state       (core_state),
    .run         (core_run),
    .stopping    (core_stopping),
    .leave       (),
    .hold        (core_hold)
  );

  assign core_enable = core_run & ~core_stopping;
  assign core_clear  = ~core_run;

  // clock-crossing fifos
  logic                 request_write;
  logic [31:0]          request_write_data;
  logic [REQUEST_LOG2:0]  request_used;
  logic                 request_read;
  logic [31:0]          request_data;
  logic [REQUEST_LOG2:0]  request_available;

  logic                 response_write;
  logic [31:0]          response_write_data;
  logic [RESPONSE_LOG2:0] response_pointer;
  logic [RESPONSE_LOG2:0] response_retired;
  logic [RESPONSE_LOG2:0] response_used;
  logic                 response_read;
  logic                 response_retire;
  logic [31:0]          response_data;
  logic [RESPONSE_LOG2:0] response_available;

  async_fifo #(
    .WIDTH      (32),
    .DEPTH_LOG2 (REQUEST_LOG2)
  ) u_request_fifo (
    .test_enable    (test_mode),
    .write_clk      (host_clk),
    .write_rst_n    (link_host_reset_n),
    .write_clear    (host_hold),
    .write_enable   (request_write),
    .write_data     (request_write_data),
    .write_pointer  (),
    .write_retired  (),
    .write_used     (request_used),
    .read_clk       (clk),
    .read_rst_n     (link_core_reset_n),
    .read_clear     (core_hold),
    .read_enable    (request_read),
    .read_retire    (request_read),
    .read_data      (request_data),
    .read_available (request_available)
  );

  async_fifo #(
    .WIDTH      (32),
    .DEPTH_LOG2 (RESPONSE_LOG2)
  ) u_response_fifo (
    .test_enable    (test_mode),
    .write_clk      (clk),
    .write_rst_n    (link_core_reset_n),
    .write_clear    (core_hold),
    .write_enable   (response_write),
    .write_data     (response_write_data),
    .write_pointer  (response_pointer),
    .write_retired  (response_retired),
    .write_used     (response_used),
    .read_clk       (host_clk),
    .read_rst_n     (link_host_reset_n),
    .read_clear     (host_hold),
    .read_enable    (response_read),
    .read_retire    (response_retire),
    .read_data      (response_data),
    .read_available (response_available)
  );

  // host side
  host_port #(
    .REQUEST_LOG2  (REQUEST_LOG2),
    .RESPONSE_LOG2 (RESPONSE_LOG2)
  ) u_port (
    .host_clk           (host_clk),
    .rst_n              (host_reset_n),
    .test_enable        (test_mode),
    .host_rx_data       (host_rx_data),
    .host_rx_valid      (host_rx_valid),
    .host_rx_ready      (host_rx_ready),
    .host_tx_data       (host_tx_data),
    .host_tx_valid      (host_tx_valid),
    .host_tx_ready      (host_tx_ready),
    .link_run           (host_run),
    .link_stopping      (host_stopping),
    .link_leave         (host_leave),
    .link_hold          (host_hold),
    .boundary           (host_boundary),
    .request_write      (request_write),
    .request_data       (request_write_data),
    .request_used       (request_used),
    .response_read      (response_read),
    .response_retire    (response_retire),
    .response_data      (response_data),
    .response_available (response_available)
  );

  // core side
  logic        item_valid;
  logic        item_take;
  logic        item_error;
  logic [3:0]  item_code;
  logic        item_write;
  logic        item_local;
  logic [11:0] item_address;
  logic [31:0] item_data;
  logic        item_first;
  logic        item_last;
  logic [11:0] item_request_address;
  logic [5:0]  item_length;
  logic        item_orphan;
  logic        sync_drop;

  logic        local_strobe;
  logic [31:0] local_rdata;
  logic        local_refused;

  logic        descriptor_space;
  logic        descriptor_push;
  logic [11:0] descriptor_address;
  logic [5:0]  descriptor_data_count;
  logic [5:0]  descriptor_words;
  logic [3:0]  descriptor_code;
  logic        buffer_space;
  logic        buffer_write;
  logic [31:0] buffer_data;

  logic [1:0]  telemetry_waiting;
  logic        telemetry_idle;
  logic        telemetry_grant;
  logic        telemetry_done;
  logic        telemetry_write;
  logic [31:0] telemetry_word;

  host_parser #(
    .LANES     (LANES),
    .FIFO_LOG2 (REQUEST_LOG2)
  ) u_parser (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .scan_en              (scan_en),
    .clear                (core_clear),
    .enable               (core_enable),
    .request_data         (request_data),
    .request_available    (request_available),
    .request_read         (request_read),
    .item_valid           (item_valid),
    .item_take            (item_take),
    .item_error           (item_error),
    .item_code            (item_code),
    .item_write           (item_write),
    .item_local           (item_local),
    .item_address         (item_address),
    .item_data            (item_data),
    .item_first           (item_first),
    .item_last            (item_last),
    .item_request_address (item_request_address),
    .item_length          (item_length),
    .item_orphan          (item_orphan),
    .sync_drop            (sync_drop)
  );

  host_executor #(
    .LANES (LANES)
  ) u_executor (
    .clk                   (clk),
    .rst_n                 (core_rst_n),
    .scan_en               (scan_en),
    .clear                 (core_clear),
    .enable                (core_enable),
    .frame_start           (frame_start),
    .boundary              (core_boundary),
    .item_valid            (item_valid),
    .item_take             (item_take),
    .item_error            (item_error),
    .item_code             (item_code),
    .item_write            (item_write),
    .item_local            (item_local),
    .item_address          (item_address),
    .item_data             (item_data),
    .item_first            (item_first),
    .item_last             (item_last),
    .item_request_address  (item_request_address),
    .item_length           (item_length),
    .item_orphan           (item_orphan),
    .reg_strobe            (reg_strobe),
    .reg_write             (reg_write),
    .reg_addr              (reg_addr),
    .reg_wdata             (reg_wdata),
    .reg_ack               (reg_ack),
    .reg_rdata             (reg_rdata),
    .reg_status            (reg_status),
    .reg_busy              (reg_busy),
    .local_strobe          (local_strobe),
    .local_rdata           (local_rdata),
    .local_refused         (local_refused),
    .descriptor_space      (descriptor_space),
    .descriptor_push       (descriptor_push),
    .descriptor_address    (descriptor_address),
    .descriptor_data_count (descriptor_data_count),
    .descriptor_words      (descriptor_words),
    .descriptor_code       (descriptor_code),
    .buffer_space          (buffer_space),
    .buffer_write          (buffer_write),
    .buffer_data           (buffer_data)
  );

  host_registers #(
    .LANES (LANES)
  ) u_registers (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .local_strobe      (local_strobe),
    .local_write       (item_write),
    .local_index       (item_address[3:0]),
    .local_wdata       (item_data),
    .local_rdata       (local_rdata),
    .local_refused     (local_refused),
    .window_count      (window_count),
    .status_restart    (status_restart),
    .status_missed     (status_missed),
    .telemetry_dropped (telemetry_dropped),
    .sync_drop         (sync_drop),
    .lane_run          (lane_run),
    .decimation_log2   (decimation_log2),
    .decimation_write  (decimation_write),
    .stream_enable     (stream_enable),
    .nuller_loop       (nuller_loop),
    .phase_loop        (phase_loop),
    .delay_loop        (delay_loop),
    .status_word       (status_word)
  );

  host_response #(
    .FIFO_LOG2 (RESPONSE_LOG2)
  ) u_response (
    .clk                   (clk),
    .rst_n                 (core_rst_n),
    .scan_en               (scan_en),
    .test_enable           (test_mode),
    .clear                 (core_clear),
    .enable                (core_enable),
    .descriptor_push       (descriptor_push),
    .descriptor_address    (descriptor_address),
    .descriptor_data_count (descriptor_data_count),
    .descriptor_words      (descriptor_words),
    .descriptor_code       (descriptor_code),
    .descriptor_space      (descriptor_space),
    .buffer_write          (buffer_write),
    .buffer_data           (buffer_data),
    .buffer_space          (buffer_space),
    .telemetry_waiting     (telemetry_waiting),
    .telemetry_idle        (telemetry_idle),
    .telemetry_grant       (telemetry_grant),
    .telemetry_done        (telemetry_done),
    .telemetry_write       (telemetry_write),
    .telemetry_word        (telemetry_word),
    .response_write        (response_write),
    .response_data         (response_write_data),
    .response_used         (response_used)
  );

  host_telemetry #(
    .LANES     (LANES),
    .FIFO_LOG2 (RESPONSE_LOG2)
  ) u_telemetry (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .clear                (core_clear),
    .enable               (core_enable),
    .stream_enable        (stream_enable),
    .telemetry_full       (telemetry_full),
    .telemetry_release    (telemetry_release),
    .telemetry_read       (telemetry_read),
    .telemetry_read_addr  (telemetry_read_addr),
    .telemetry_read_valid (telemetry_read_valid),
    .telemetry_read_data  (telemetry_read_data),
    .waiting              (telemetry_waiting),
    .idle                 (telemetry_idle),
    .grant                (telemetry_grant),
    .done                 (telemetry_done),
    .write                (telemetry_write),
    .word                 (telemetry_word),
    .response_used        (response_used),
    .response_pointer     (response_pointer),
    .response_retired     (response_retired)
  );

endmodule
