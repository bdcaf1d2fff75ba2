module engine #(
  parameter int LANES = 2
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic                        frame_start,
  input  logic                        stream_enable,
  input  logic [31:0]                 nuller_loop,
  input  logic [31:0]                 phase_loop,
  input  logic [31:0]                 delay_loop,
  input  logic [31:0]                 status_word,

  input  logic                        reg_strobe,
  input  logic                        reg_write,
  input  logic [11:0]                 reg_addr,
  input  logic [31:0]                 reg_wdata,
  output logic                        reg_ack,
  output logic [31:0]                 reg_rdata,
  output logic [3:0]                  reg_status,
  output logic                        reg_busy,

  input  logic [LANES-1:0]            result_valid,
  output logic [LANES-1:0]            result_ready,
  input  logic [LANES-1:0][3:0]       result_carrier,
  input  logic [LANES-1:0][3:0]       result_turn,
  input  logic [LANES-1:0][23:0]      result_i,
  input  logic [LANES-1:0][23:0]      result_q,
  input  logic [LANES-1:0][15:0]      result_ref_phase,
  input  logic [LANES-1:0][15:0]      result_freq,
  input  logic [LANES-1:0][31:0]      result_nuller,
  input  logic [LANES-1:0]            result_partial,
  input  logic [LANES-1:0]            result_disturbed,

  output logic [LANES-1:0]            nuller_step_valid,
  output logic [LANES-1:0][3:0]       nuller_step_carrier,
  output logic [LANES-1:0][31:0]      nuller_step,
  output logic [LANES-1:0]            carrier_write_valid,
  output logic [LANES-1:0][3:0]       carrier_write_carrier,
  output logic [LANES-1:0][31:0]      carrier_write,

  output logic [1:0]                  telemetry_full,
  input  logic [1:0]                  telemetry_release,
  input  logic                        telemetry_read,
  input  logic [7:0]                  telemetry_read_addr,
  output logic                        telemetry_read_valid,
  output logic [31:0]                 telemetry_read_data,
  output logic                        telemetry_dropped
);

  localparam int CARRIERS     = 16 * LANES;
  localparam int STATUS_WORD  = 1 + 32 * LANES;
  localparam int LANE_BITS    = $clog2(LANES);
  localparam int CARRIER_BITS = $clog2(CARRIERS);

  // five-cycle result grid counted from the first edge out of reset
  logic [2:0] slot;
  logic [9:0] clear_count;
  logic       clearing;

  assign clearing = (clear_count < 10'd515);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot        <= '0;
      clear_count <= '0;
    end else begin
      slot <= (slot == 3'd4) ? 3'd0 : slot + 3'd1;
      if (clearing) begin
        clear_count <= clear_count + 10'd1;
      end
    end
  end

  // result arbitration
  logic                 gap;
  logic                 take;
  logic [LANE_BITS-1:0] take_lane;
  logic                 take_alone;
  logic                 take_pair;
  logic [LANE_BITS-1:0] pair_lane;
  logic                 take_process;
  logic                 pair_process;
  logic                 take_last;
  logic [7:0]           open_pass;

  engine_arbiter #(
    .LANES (LANES)
  ) u_arbiter (
    .take_slot      (slot == 3'd0 && !gap),
    .result_valid   (result_valid),
    .result_carrier (result_carrier),
    .result_turn    (result_turn),
    .result_flagged (result_partial | result_disturbed),
    .result_ready   (result_ready),
    .take           (take),
    .take_lane      (take_lane),
    .take_alone     (take_alone),
    .take_pair      (take_pair),
    .pair_lane      (pair_lane)
  );

  // results taken while the memories are cleared are discarded
  assign take_process = take & ~clearing;
  assign pair_process = take_pair & ~clearing;
  assign take_last    = take_process & take_alone & (result_carrier[take_lane] == 4'd15);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gap       <= 1'b0;
      open_pass <= '0;
    end else begin
      if (slot == 3'd0) begin
        gap <= take_last;
      end
      if (take_last) begin
        open_pass <= open_pass + 8'd1;
      end
    end
  end

  // per-carrier registers
  logic        carrier_write_strobe;
  logic [5:0]  host_carrier;
  logic [2:0]  host_register;
  logic        pointer_advance;
  logic [5:0]  take_index;
  logic [3:0]  take_pointer;
  logic        take_phase_enable;
  logic [5:0]  path_index;
  logic [15:0] path_fit_a;
  logic [15:0] path_fit_b;
  logic [5:0]  step_index;
  logic        step_nuller_enable;
  logic [5:0]  loop_path_index;
  logic [1:0]  host_control;

  engine_carriers #(
    .CARRIERS (CARRIERS)
  ) u_carriers (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .write              (carrier_write_strobe),
    .write_carrier      (host_carrier),
    .write_register     (host_register),
    .write_data         (reg_wdata),
    .advance            (pointer_advance),
    .advance_carrier    (take_index),
    .take_carrier       (take_index),
    .take_pointer       (take_pointer),
    .take_phase_enable  (take_phase_enable),
    .path_carrier       (path_index),
    .path_fit_a         (path_fit_a),
    .path_fit_b         (path_fit_b),
    .step_carrier       (step_index),
    .step_nuller_enable (step_nuller_enable),
    .host_carrier       (host_carrier),
    .host_control       (host_control)
  );

  // loop arithmetic
  logic                    alpha_write;
  logic                    tau_write;
  logic [15:0]             alpha;
  logic [31:0]             tau;
  logic                    loop_state_read;
  logic [7:0]              loop_state_read_address;
  logic [31:0]             state_read_data;
  logic                    loop_state_write;
  logic [7:0]              loop_state_write_address;
  logic [31:0]             loop_state_write_data;
  logic [3:0]              loop_state_write_mask;
  logic                    loop_history_read;
  logic                    loop_history_write;
  logic [1:0]              loop_history_lane;
  logic [8:0]              loop_history_address;
  logic [31:0]             loop_history_write_data;
  logic [LANES-1:0][31:0]  history_read_data;
  logic                    loop_telemetry_write;
  logic [6:0]              loop_telemetry_word;
  logic [31:0]             loop_telemetry_write_data;
  logic                    frame_header;
  logic                    frame_complete;
  logic [LANES-1:0]        step_valid;
  logic [3:0]              step_carrier;
  logic [31:0]             step_word;
  logic [LANES-1:0]        amplitude_valid;
  logic [3:0]              amplitude_carrier;
  logic [31:0]             amplitude_word;

  engine_loops #(
    .LANES (LANES)
  ) u_loops (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .scan_en               (scan_en),
    .slot                  (slot),
    .take                  (take_process),
    .take_last             (take_last),
    .take_carrier          ({2'(take_lane), result_carrier[take_lane]}),
    .take_i                (result_i[take_lane]),
    .take_q                (result_q[take_lane]),
    .take_ref_phase        (result_ref_phase[take_lane]),
    .take_freq             (result_freq[take_lane]),
    .take_nuller           (result_nuller[take_lane]),
    .take_partial          (result_partial[take_lane]),
    .take_disturbed        (result_disturbed[take_lane]),
    .take_pass             (open_pass),
    .pair                  (pair_process),
    .pair_carrier          ({2'(pair_lane), result_carrier[pair_lane]}),
    .pair_i                (result_i[pair_lane]),
    .pair_q                (result_q[pair_lane]),
    .pair_freq             (result_freq[pair_lane]),
    .pair_partial          (result_partial[pair_lane]),
    .pair_disturbed        (result_disturbed[pair_lane]),
    .nuller_loop           (nuller_loop),
    .phase_loop            (phase_loop),
    .delay_loop            (delay_loop),
    .alpha_write           (alpha_write),
    .tau_write             (tau_write),
    .write_data            (reg_wdata),
    .alpha                 (alpha),
    .tau                   (tau),
    .pointer_advance       (pointer_advance),
    .take_index            (take_index),
    .take_pointer          (take_pointer),
    .take_phase_enable     (take_phase_enable),
    .path_index            (loop_path_index),
    .path_fit_a            (path_fit_a),
    .path_fit_b            (path_fit_b),
    .step_index            (step_index),
    .step_nuller_enable    (step_nuller_enable),
    .state_read            (loop_state_read),
    .state_read_address    (loop_state_read_address),
    .state_read_data       (state_read_data),
    .state_write           (loop_state_write),
    .state_write_address   (loop_state_write_address),
    .state_write_data      (loop_state_write_data),
    .state_write_mask      (loop_state_write_mask),
    .history_read          (loop_history_read),
    .history_write         (loop_history_write),
    .history_lane          (loop_history_lane),
    .history_address       (loop_history_address),
    .history_write_data    (loop_history_write_data),
    .history_read_data     (history_read_data),
    .telemetry_write       (loop_telemetry_write),
    .telemetry_word        (loop_telemetry_word),
    .telemetry_write_data  (loop_telemetry_write_data),
    .frame_header          (frame_header),
    .frame_complete        (frame_complete),
    .nuller_step_valid     (step_valid),
    .nuller_step_carrier   (step_carrier),
    .nuller_step           (step_word),
    .carrier_write_valid   (amplitude_valid),
    .carrier_write_carrier (amplitude_carrier),
    .carrier_write         (amplitude_word)
  );

  assign nuller_step_valid   = step_valid;
  assign carrier_write_valid = amplitude_valid;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      nuller_step_carrier[lane]   = step_carrier;
      nuller_step[lane]           = step_word;
      carrier_write_carrier[lane] = amplitude_carrier;
      carrier_write[lane]         = amplitude_word;
    end
  end

  // register port decode
  logic [11:0] carrier_offset;
  logic [11:0] history_offset;
  logic        address_carrier;
  logic        address_state;
  logic        address_history;
  logic [1:0]  address_lane;

  assign carrier_offset  = reg_addr - 12'h100;
  assign history_offset  = reg_addr - 12'hA00;
  assign address_carrier = (reg_addr >= 12'h100) && (carrier_offset < 12'(8 * CARRIERS));
  assign address_state   = (reg_addr[11:8] == 4'h3);
  assign address_history = (reg_addr >= 12'hA00) && (history_offset < 12'(512 * LANES));
  assign address_lane    = history_offset[10:9];
  assign host_carrier    = carrier_offset[8:3];
  assign host_register   = carrier_offset[2:0];

  logic carrier_mine;
  logic access_alpha;
  logic access_tau;
  logic access_drops;
  logic access_memory;
  logic access_refused;
  logic access_immediate;

  assign carrier_mine = address_carrier && (host_register == 3'd1 || host_register == 3'd3
                        || host_register == 3'd4 || host_register == 3'd5 || host_register == 3'd6);
  assign access_alpha = reg_strobe && reg_addr == 12'h007;
  assign access_tau   = reg_strobe && reg_addr == 12'h008;
  assign access_drops = reg_strobe && reg_addr == 12'h00A;

  assign alpha_write          = access_alpha & reg_write;
  assign tau_write            = access_tau & reg_write;
  assign carrier_write_strobe = reg_strobe & reg_write & carrier_mine;

  // loop state words touched by the host: CARRIER, CARRIER_CONTROL and THETA
  logic       host_state_carrier;
  logic [7:0] host_state_address;

  assign host_state_carrier = carrier_mine && (host_register == 3'd1 || host_register == 3'd3 || host_register == 3'd6);
  assign host_state_address = 8'({host_carrier, 2'b00}) + 8'(host_carrier) + ((host_register == 3'd1) ? 8'd1 : 8'd0);

  always_comb begin
    access_memory  = 1'b0;
    access_refused = 1'b0;
    if (reg_strobe) begin
      if (reg_write) begin
        access_refused = access_drops || address_state || address_history || (carrier_mine && host_register == 3'd6);
        access_memory  = carrier_mine && (host_register == 3'd1 || host_register == 3'd3);
      end else begin
        access_memory = host_state_carrier || address_state || address_history
                        || (carrier_mine && (host_register == 3'd4 || host_register == 3'd5));
      end
    end
  end

  assign access_immediate = reg_strobe & ~access_memory & (access_alpha | access_tau | access_drops
                            | carrier_mine | address_state | address_history);

  // host memory accesses wait for slot 0, the grid cycle free of loop traffic
  localparam logic [1:0] FORMAT_WORD    = 2'd0;
  localparam logic [1:0] FORMAT_CONTROL = 2'd1;
  localparam logic [1:0] FORMAT_THETA   = 2'd2;
  localparam logic [1:0] FORMAT_FIT     = 2'd3;

  logic        pending;
  logic        pending_write;
  logic        pending_history;
  logic [1:0]  pending_lane;
  logic [8:0]  pending_address;
  logic [31:0] pending_data;
  logic [3:0]  pending_mask;
  logic [1:0]  pending_format;
  logic [1:0]  pending_control;
  logic [5:0]  pending_carrier;
  logic [1:0]  pending_word;
  logic        pending_raw;

  logic        request;
  logic        request_write;
  logic        request_history;
  logic [1:0]  request_lane;
  logic [8:0]  request_address;
  logic [31:0] request_data;
  logic [3:0]  request_mask;
  logic [1:0]  request_format;
  logic [1:0]  request_control;
  logic [5:0]  request_carrier;
  logic [1:0]  request_word;
  logic        request_raw;

  always_comb begin
    request_write   = reg_write;
    request_history = address_history;
    request_lane    = address_lane;
    request_address = address_history ? history_offset[8:0]
                    : address_state ? {1'b0, reg_addr[7:0]} : {1'b0, host_state_address};
    request_data    = (host_register == 3'd3) ? {16'd0, reg_wdata[15:0]} : reg_wdata;
    request_mask    = (host_register == 3'd3) ? 4'b0011 : 4'b1111;
    request_format  = (address_carrier && host_register == 3'd3) ? FORMAT_CONTROL
                    : (address_carrier && host_register == 3'd6) ? FORMAT_THETA
                    : (address_carrier && (host_register == 3'd4 || host_register == 3'd5)) ? FORMAT_FIT
                    : FORMAT_WORD;
    request_control = host_control;
    request_carrier = host_carrier;
    request_word    = host_register[1:0];
    request_raw     = address_state | address_history;
    request         = access_memory;
  end

  logic        issue;
  logic        issue_write;
  logic        issue_history;
  logic        issue_state;
  logic        issue_fit;
  logic [5:0]  issue_carrier;
  logic [1:0]  issue_lane;
  logic [8:0]  issue_address;
  logic [31:0] issue_data;
  logic [3:0]  issue_mask;

  // a write reaches the memory one grid period after a read would, so that a result taken
  // at the edge before R still reads the old word
  logic pending_wait;

  logic issue_direct;

  assign issue_direct  = request & ~request_write;
  assign issue         = (slot == 3'd0) & (issue_direct | (pending & ~pending_wait));
  assign issue_write   = issue_direct ? request_write : pending_write;
  assign issue_history = issue_direct ? request_history : pending_history;
  assign issue_lane    = issue_direct ? request_lane : pending_lane;
  assign issue_fit     = (issue_direct ? request_format : pending_format) == FORMAT_FIT;
  assign issue_state   = issue & ~issue_history & ~issue_fit;
  assign issue_carrier = issue_direct ? request_carrier : pending_carrier;

  // FIT_A and FIT_B are read through the path port, which the loops use in slot 2 only
  assign path_index = (slot == 3'd0) ? issue_carrier : loop_path_index;
  assign issue_address = issue_direct ? request_address : pending_address;
  assign issue_data    = issue_direct ? request_data : pending_data;
  assign issue_mask    = issue_direct ? request_mask : pending_mask;

  // A second request would overwrite or bypass a write that still waits here, so the executor
  // issues nothing until the write has gone to the memory.
  assign reg_busy = pending & pending_write;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending      <= 1'b0;
      pending_wait <= 1'b0;
    end else if (request && (slot != 3'd0 || request_write)) begin
      pending      <= 1'b1;
      pending_wait <= request_write & (slot != 3'd0);
    end else if (issue) begin
      pending <= 1'b0;
    end else if (slot == 3'd0) begin
      pending_wait <= 1'b0;
    end
  end

  logic pending_clk;

  clock_gate u_pending_gate (
    .clk         (clk),
    .enable      (request),
    .test_enable (scan_en),
    .gated_clk   (pending_clk)
  );

  always_ff @(posedge pending_clk) begin
    pending_write   <= request_write;
    pending_history <= request_history;
    pending_lane    <= request_lane;
    pending_address <= request_address;
    pending_data    <= request_data;
    pending_mask    <= request_mask;
    pending_format  <= request_format;
    pending_control <= request_control;
    pending_carrier <= request_carrier;
    pending_word    <= request_word;
    pending_raw     <= request_raw;
  end

  // clearing of the loop state, history and telemetry memories
  logic [8:0]              state_clear_address;
  logic [5:0]              state_clear_carrier;
  logic [CARRIER_BITS-1:0] state_clear_index;
  logic [2:0]              state_clear_word;
  logic                    state_clear_done;
  logic                    state_clear_write;
  logic [3:0]              state_clear_mask;
  logic [CARRIERS-1:0]     written_control;
  logic [CARRIERS-1:0]     written_amplitude;
  logic                    clear_flagged_control;
  logic                    clear_flagged_amplitude;

  assign state_clear_done        = state_clear_address[8];
  assign state_clear_index       = CARRIER_BITS'(state_clear_carrier);
  assign clear_flagged_control   = (state_clear_carrier < 6'(CARRIERS)) && written_control[state_clear_index];
  assign clear_flagged_amplitude = (state_clear_carrier < 6'(CARRIERS)) && written_amplitude[state_clear_index];

  // a host write made during the clearing is kept
  always_comb begin
    state_clear_write = !state_clear_done && slot != 3'd0;
    state_clear_mask  = 4'b1111;
    if (state_clear_word == 3'd0 && clear_flagged_control) begin
      state_clear_mask = 4'b1100;
    end
    if (state_clear_word == 3'd1 && clear_flagged_amplitude) begin
      state_clear_mask = 4'b0000;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_clear_address <= '0;
      state_clear_carrier <= '0;
      state_clear_word    <= '0;
      written_control     <= '0;
      written_amplitude   <= '0;
    end else begin
      if (state_clear_write) begin
        state_clear_address <= state_clear_address + 9'd1;
        if (state_clear_word == 3'd4) begin
          state_clear_word    <= '0;
          state_clear_carrier <= state_clear_carrier + 6'd1;
        end else begin
          state_clear_word <= state_clear_word + 3'd1;
        end
      end
      if (carrier_write_strobe && !state_clear_done && host_register == 3'd3) begin
        written_control[host_carrier] <= 1'b1;
      end
      if (carrier_write_strobe && !state_clear_done && host_register == 3'd1) begin
        written_amplitude[host_carrier] <= 1'b1;
      end
    end
  end

  // loop state memory
  logic        state_csb0;
  logic        state_web0;
  logic [3:0]  state_wmask0;
  logic [7:0]  state_addr0;
  logic [31:0] state_din0;
  logic [31:0] state_dout0;
  logic        state_csb1;
  logic [7:0]  state_addr1;
  logic [31:0] state_dout1;
  logic [31:0] state_host_data;
  logic        state_access;
  logic [1:0]  state_selected;

  assign state_access = state_clear_write | issue_state | loop_state_write;

  // the macro's outputs change only after a cycle in which it was selected
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_csb0     <= 1'b1;
      state_csb1     <= 1'b1;
      state_selected <= '0;
    end else begin
      state_csb0     <= ~state_access;
      state_csb1     <= ~loop_state_read;
      state_selected <= {~state_csb1, ~state_csb0};
    end
  end

  // port registers load only for an access, read data only as it returns
  logic state_write_clk;
  logic state_read_clk;
  logic [1:0] state_return_clk;

  clock_gate u_state_write_gate (
    .clk         (clk),
    .enable      (state_access),
    .test_enable (scan_en),
    .gated_clk   (state_write_clk)
  );

  clock_gate u_state_read_gate (
    .clk         (clk),
    .enable      (loop_state_read),
    .test_enable (scan_en),
    .gated_clk   (state_read_clk)
  );

  for (genvar port = 0; port < 2; port++) begin : u_state_return
    clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (state_selected[port]),
      .test_enable (scan_en),
      .gated_clk   (state_return_clk[port])
    );
  end

  always_ff @(posedge state_write_clk) begin
    if (state_clear_write) begin
      state_web0   <= 1'b0;
      state_wmask0 <= state_clear_mask;
      state_addr0  <= state_clear_address[7:0];
      state_din0   <= '0;
    end else if (issue_state) begin
      state_web0   <= ~issue_write;
      state_wmask0 <= issue_mask;
      state_addr0  <= issue_address[7:0];
      state_din0   <= issue_data;
    end else begin
      state_web0   <= 1'b0;
      state_wmask0 <= loop_state_write_mask;
      state_addr0  <= loop_state_write_address;
      state_din0   <= loop_state_write_data;
    end
  end

  always_ff @(posedge state_read_clk) begin
    state_addr1 <= loop_state_read_address;
  end

  always_ff @(posedge state_return_clk[0]) begin
    state_host_data <= state_dout0;
  end

  always_ff @(posedge state_return_clk[1]) begin
    state_read_data <= state_dout1;
  end

  sram_256x32 u_state (
    .clk    (clk),
    .csb0   (state_csb0),
    .web0   (state_web0),
    .wmask0 (state_wmask0),
    .addr0  (state_addr0),
    .din0   (state_din0),
    .dout0  (state_dout0),
    .csb1   (state_csb1),
    .addr1  (state_addr1),
    .dout1  (state_dout1)
  );

  // history banks, one per lane
  logic                   history_clear;
  logic [LANES-1:0]       history_csb0;
  logic [LANES-1:0]       history_web0;
  logic [LANES-1:0][3:0]  history_wmask0;
  logic [LANES-1:0][8:0]  history_addr0;
  logic [LANES-1:0][31:0] history_din0;
  logic [LANES-1:0][31:0] history_dout0;
  logic [LANES-1:0]       history_csb1;
  logic [LANES-1:0][8:0]  history_addr1;
  logic [LANES-1:0][31:0] history_dout1;

  assign history_clear = (clear_count < 10'd512);
  assign history_csb1  = '1;
  assign history_addr1 = '0;

  logic [LANES-1:0]       history_access;
  logic [LANES-1:0]       history_selected;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      history_access[lane] = history_clear
                             | (issue & issue_history & issue_lane == 2'(lane))
                             | ((loop_history_read | loop_history_write) & loop_history_lane == 2'(lane));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      history_csb0     <= '1;
      history_selected <= '0;
    end else begin
      history_csb0     <= ~history_access;
      history_selected <= ~history_csb0;
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : u_history_port
    logic        port_clk;
    logic        return_clk;
    logic        web;
    logic [3:0]  wmask;
    logic [8:0]  address;
    logic [31:0] data;
    logic [31:0] read_data;

    clock_gate u_port_gate (
      .clk         (clk),
      .enable      (history_access[lane]),
      .test_enable (scan_en),
      .gated_clk   (port_clk)
    );

    clock_gate u_return_gate (
      .clk         (clk),
      .enable      (history_selected[lane]),
      .test_enable (scan_en),
      .gated_clk   (return_clk)
    );

    always_ff @(posedge port_clk) begin
      wmask <= 4'b1111;
      if (history_clear) begin
        web     <= 1'b0;
        address <= clear_count[8:0];
        data    <= '0;
      end else if (issue) begin
        web     <= 1'b1;
        address <= issue_address;
        data    <= '0;
      end else begin
        web     <= ~loop_history_write;
        address <= loop_history_address;
        data    <= loop_history_write_data;
      end
    end

    always_ff @(posedge return_clk) begin
      read_data <= history_dout0[lane];
    end

    assign history_web0[lane]      = web;
    assign history_wmask0[lane]    = wmask;
    assign history_addr0[lane]     = address;
    assign history_din0[lane]      = data;
    assign history_read_data[lane] = read_data;
  end

  sram_512x32 u_hist [LANES-1:0] (
    .clk    (clk),
    .csb0   (history_csb0),
    .web0   (history_web0),
    .wmask0 (history_wmask0),
    .addr0  (history_addr0),
    .din0   (history_din0),
    .dout0  (history_dout0),
    .csb1   (history_csb1),
    .addr1  (history_addr1),
    .dout1  (history_dout1)
  );

  // host read returns, two cycles after the issue
  logic [2:0]           return_stage;
  logic                 return_history;
  logic [LANE_BITS-1:0] return_lane;
  logic [31:0]          return_mask;
  logic [31:0]          return_word;
  logic [31:0]          issue_visible;

  // words not yet cleared read 0, except those the host wrote
  always_comb begin
    issue_visible = 32'hFFFF_FFFF;
    if (issue_history && history_clear) begin
      issue_visible = '0;
    end else if (!issue_history && !state_clear_done && {1'b0, issue_address[7:0]} >= state_clear_address) begin
      issue_visible = '0;
      if (!(issue_direct ? request_raw : pending_raw)) begin
        if ((issue_direct ? request_word : pending_word) == 2'd1) begin
          issue_visible = written_amplitude[CARRIER_BITS'(issue_carrier)] ? 32'hFFFF_FFFF : 32'h0;
        end else begin
          issue_visible = written_control[CARRIER_BITS'(issue_carrier)] ? 32'h0000_FFFF : 32'h0;
        end
      end
    end
  end

  logic [1:0]  return_format;
  logic [1:0]  return_control;
  logic [15:0] return_fit;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      return_stage <= '0;
    end else begin
      return_stage <= {return_stage[1:0], issue & ~issue_write};
    end
  end

  logic return_clk;

  clock_gate u_return_gate (
    .clk         (clk),
    .enable      (issue),
    .test_enable (scan_en),
    .gated_clk   (return_clk)
  );

  always_ff @(posedge return_clk) begin
    return_history <= issue_history;
    return_lane    <= LANE_BITS'(issue_lane);
    return_mask    <= issue_visible;
    return_format  <= issue_direct ? request_format : pending_format;
    return_control <= issue_direct ? request_control : pending_control;
    return_fit     <= (issue_direct ? request_word : pending_word) == 2'd0 ? path_fit_a : path_fit_b;
  end

  assign return_word = (return_history ? history_read_data[return_lane] : state_host_data) & return_mask;

  // register port answers
  logic [31:0] immediate_data;
  logic [15:0] telemetry_drops;

  always_comb begin
    immediate_data = '0;
    if (access_alpha) begin
      immediate_data = {16'd0, alpha};
    end else if (access_tau) begin
      immediate_data = tau;
    end else if (access_drops) begin
      immediate_data = {16'd0, telemetry_drops};
    end
    if (reg_write) begin
      immediate_data = '0;
    end
  end

  logic        answer_immediate;
  logic        answer;
  logic        answer_clk;
  logic [31:0] answer_data;
  logic [3:0]  answer_status;

  assign answer_immediate = access_immediate | (access_memory & reg_write);
  assign answer           = answer_immediate | return_stage[2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_ack <= 1'b0;
    end else begin
      reg_ack <= answer;
    end
  end

  // the gate is held open in reset, because a reset that is low from the start has no falling edge
  clock_gate u_answer_gate (
    .clk         (clk),
    .enable      (answer | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (answer_clk)
  );

  always_ff @(posedge answer_clk or negedge rst_n) begin
    if (!rst_n) begin
      answer_data   <= '0;
      answer_status <= '0;
    end else if (answer_immediate) begin
      answer_data   <= immediate_data;
      answer_status <= access_refused ? 4'd1 : 4'd0;
    end else begin
      answer_status <= '0;
      case (return_format)
        FORMAT_CONTROL: answer_data <= {14'd0, return_control, return_word[15:0]};
        FORMAT_THETA:   answer_data <= {16'd0, return_word[31:16]};
        FORMAT_FIT:     answer_data <= 32'(signed'(return_fit));
        default:        answer_data <= return_word;
      endcase
    end
  end

  // the answer reads 0 outside its acknowledge cycle
  assign reg_rdata  = reg_ack ? answer_data : '0;
  assign reg_status = reg_ack ? answer_status : '0;

  // telemetry frames, ping-pong between the two halves
  logic        telemetry_clear;
  logic        fill_half;
  logic        fill_dropped;
  logic [15:0] frame_pass;
  logic [7:0]  dropped_since;
  logic [1:0]  full_after;
  logic        next_half;

  assign telemetry_clear = (clear_count < 10'd256);
  assign next_half       = fill_dropped ? fill_half : ~fill_half;

  always_comb begin
    full_after = telemetry_full & ~telemetry_release;
    if (!fill_dropped && stream_enable) begin
      full_after[fill_half] = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      telemetry_full    <= '0;
      telemetry_dropped <= 1'b0;
      telemetry_drops   <= '0;
      fill_half         <= 1'b0;
      fill_dropped      <= 1'b0;
      frame_pass        <= '0;
      dropped_since     <= '0;
    end else begin
      telemetry_dropped <= 1'b0;
      telemetry_full    <= telemetry_full & ~telemetry_release;
      if (frame_complete) begin
        telemetry_full    <= full_after;
        telemetry_dropped <= fill_dropped;
        fill_half         <= next_half;
        fill_dropped      <= full_after[next_half];
        frame_pass        <= frame_pass + 16'd1;
        if (fill_dropped) begin
          telemetry_drops <= (telemetry_drops == 16'hFFFF) ? telemetry_drops : telemetry_drops + 16'd1;
          dropped_since   <= (dropped_since == 8'hFF) ? dropped_since : dropped_since + 8'd1;
        end else begin
          dropped_since <= '0;
        end
      end
    end
  end

  // telemetry memory, port 1 belongs to the streamer
  logic        telemetry_csb0;
  logic        telemetry_web0;
  logic [7:0]  telemetry_addr0;
  logic [31:0] telemetry_din0;
  logic [31:0] telemetry_dout0;
  logic        telemetry_csb1;
  logic [7:0]  telemetry_addr1;
  logic [31:0] telemetry_dout1;
  logic [1:0]  telemetry_read_stage;
  logic        telemetry_engine_write;
  logic        telemetry_access;
  logic [31:0] telemetry_word;

  assign telemetry_engine_write = ~fill_dropped & (loop_telemetry_write | frame_header | frame_complete);
  assign telemetry_access       = telemetry_clear | telemetry_engine_write;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      telemetry_csb0       <= 1'b1;
      telemetry_csb1       <= 1'b1;
      telemetry_read_stage <= '0;
      telemetry_read_valid <= 1'b0;
    end else begin
      telemetry_csb0       <= ~telemetry_access;
      telemetry_csb1       <= ~telemetry_read;
      telemetry_read_stage <= {telemetry_read_stage[0], telemetry_read};
      telemetry_read_valid <= telemetry_read_stage[1];
    end
  end

  logic telemetry_write_clk;
  logic telemetry_read_clk;
  logic telemetry_return_clk;

  clock_gate u_telemetry_write_gate (
    .clk         (clk),
    .enable      (telemetry_access),
    .test_enable (scan_en),
    .gated_clk   (telemetry_write_clk)
  );

  clock_gate u_telemetry_read_gate (
    .clk         (clk),
    .enable      (telemetry_read),
    .test_enable (scan_en),
    .gated_clk   (telemetry_read_clk)
  );

  clock_gate u_telemetry_return_gate (
    .clk         (clk),
    .enable      (telemetry_read_stage[1]),
    .test_enable (scan_en),
    .gated_clk   (telemetry_return_clk)
  );

  always_ff @(posedge telemetry_write_clk) begin
    telemetry_web0 <= 1'b0;
    if (telemetry_clear) begin
      telemetry_addr0 <= clear_count[7:0];
      telemetry_din0  <= '0;
    end else if (frame_header) begin
      telemetry_addr0 <= {fill_half, 7'd0};
      telemetry_din0  <= {frame_pass, dropped_since, 8'd0};
    end else if (frame_complete) begin
      telemetry_addr0 <= {fill_half, 7'(STATUS_WORD)};
      telemetry_din0  <= status_word;
    end else begin
      telemetry_addr0 <= {fill_half, loop_telemetry_word};
      telemetry_din0  <= loop_telemetry_write_data;
    end
  end

  always_ff @(posedge telemetry_read_clk) begin
    telemetry_addr1 <= telemetry_read_addr;
  end

  always_ff @(posedge telemetry_return_clk) begin
    telemetry_word <= telemetry_dout1;
  end

  // the streamer sees the word only with its valid, and 0 otherwise
  assign telemetry_read_data = telemetry_read_valid ? telemetry_word : '0;

  sram_256x32 u_telem (
    .clk    (clk),
    .csb0   (telemetry_csb0),
    .web0   (telemetry_web0),
    .wmask0 (4'b1111),
    .addr0  (telemetry_addr0),
    .din0   (telemetry_din0),
    .dout0  (telemetry_dout0),
    .csb1   (telemetry_csb1),
    .addr1  (telemetry_addr1),
    .dout1  (telemetry_dout1)
  );

endmodule
