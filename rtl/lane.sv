module lane #(
  parameter int LANE_INDEX = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        run,
  input  logic [3:0]  decimation_log2,
  input  logic        nuller_loop_enable,
  input  logic        phase_loop_enable,

  input  logic        frame_start,
  input  logic        frame_first,
  input  logic        frame_flywheel,
  input  logic        frame_restart,
  input  logic        frame_phase_clear,
  input  logic        frame_dac_enable,
  input  logic [7:0]  window_count,
  input  logic        window_restart,
  input  logic [15:0] frame_sample,
  input  logic [15:0] ref_phase,

  input  logic        reg_strobe,
  input  logic        reg_write,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic [3:0]  reg_status,

  output logic        result_valid,
  input  logic        result_ready,
  output logic [3:0]  result_carrier,
  output logic [3:0]  result_turn,
  output logic [23:0] result_i,
  output logic [23:0] result_q,
  output logic [15:0] result_ref_phase,
  output logic [15:0] result_freq,
  output logic [31:0] result_nuller,
  output logic        result_partial,
  output logic        result_disturbed,

  input  logic        nuller_step_valid,
  input  logic [3:0]  nuller_step_carrier,
  input  logic [31:0] nuller_step,
  input  logic        carrier_write_valid,
  input  logic [3:0]  carrier_write_carrier,
  input  logic [31:0] carrier_write,

  output logic [21:0] carrier_sum,
  output logic [21:0] nuller_sum,
  output logic        sum_valid
);

  // two lanes never hold more than four results each, whatever the strobes and writes
  localparam int QUEUE_DEPTH  = 4;
  localparam int RESULT_WIDTH = 4 + 4 + 24 + 24 + 16 + 16 + 32 + 2;

  typedef struct packed {
    logic run;
    logic close;
    logic event_seen;
    logic disturb_seen;
    logic freq_seen;
  } slot_flags_t;

  typedef struct packed {
    logic first;
    logic last;
    logic dac_enable;
  } frame_flags_t;

  // frame bits that restarts and first strobes already carry through window_restart
  /* verilator lint_off UNUSEDSIGNAL */
  logic unused_frame_bits;
  assign unused_frame_bits = frame_first ^ frame_restart;
  /* verilator lint_on UNUSEDSIGNAL */

  // register port decode
  logic [2:0] register_kind;
  logic [3:0] host_carrier;
  logic       carrier_region;
  logic       table_region;
  logic       register_answered;
  logic       freq_write;
  logic       nuller_write;
  logic       amplitude_write;
  logic       control_write;
  logic       register_refused;
  logic       table_accept;
  logic [31:0] register_value;

  logic [31:0] host_freq;
  logic [31:0] host_amplitude;
  logic [31:0] host_nuller;
  logic        host_nuller_locked;
  logic        host_amplitude_locked;

  assign register_kind  = reg_addr[2:0];
  assign host_carrier   = reg_addr[6:3];
  assign carrier_region = (reg_addr[11:7] == 5'(2 + LANE_INDEX));
  assign table_region   = (reg_addr[11:9] == 3'(2 + LANE_INDEX));

  assign register_answered = reg_strobe & carrier_region &
                             ((register_kind == 3'd0) | (register_kind == 3'd2) | (register_kind == 3'd7));
  assign freq_write        = reg_strobe & reg_write & carrier_region & (register_kind == 3'd0);
  assign nuller_write      = reg_strobe & reg_write & carrier_region & (register_kind == 3'd2) & ~host_nuller_locked;
  assign amplitude_write   = reg_strobe & reg_write & carrier_region & (register_kind == 3'd1) & ~host_amplitude_locked;
  assign control_write     = reg_strobe & reg_write & carrier_region & (register_kind == 3'd3);
  assign register_refused  = reg_write & (((register_kind == 3'd2) & host_nuller_locked) | (register_kind == 3'd7));
  assign table_accept      = reg_strobe & table_region & ~run;

  always_comb begin
    case (register_kind)
      3'd0:    register_value = host_freq;
      3'd2:    register_value = host_nuller;
      default: register_value = host_amplitude;
    endcase
  end

  // per-carrier registers
  logic [3:0]  address_carrier;
  logic [3:0]  address_turn;
  logic [31:0] slot_freq;
  logic [31:0] slot_amplitude;
  logic [31:0] slot_nuller;

  lane_registers u_registers (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .scan_en               (scan_en),
    .nuller_loop_enable    (nuller_loop_enable),
    .phase_loop_enable     (phase_loop_enable),
    .write_carrier         (host_carrier),
    .freq_write            (freq_write),
    .nuller_write          (nuller_write),
    .amplitude_write       (amplitude_write),
    .control_write         (control_write),
    .write_data            (reg_wdata),
    .nuller_step_valid     (nuller_step_valid),
    .nuller_step_carrier   (nuller_step_carrier),
    .nuller_step           (nuller_step),
    .carrier_write_valid   (carrier_write_valid),
    .carrier_write_carrier (carrier_write_carrier),
    .carrier_write         (carrier_write),
    .slot_carrier          (address_carrier),
    .slot_freq             (slot_freq),
    .slot_amplitude        (slot_amplitude),
    .slot_nuller           (slot_nuller),
    .host_carrier          (host_carrier),
    .host_freq             (host_freq),
    .host_amplitude        (host_amplitude),
    .host_nuller           (host_nuller),
    .host_nuller_locked    (host_nuller_locked),
    .host_amplitude_locked (host_amplitude_locked)
  );

  // ring position and frame position
  logic [3:0] head_carrier;
  logic [3:0] head_turn;
  logic [3:0] frame_index;
  logic       clear_frame;
  logic       slot_clear;
  logic       slot_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_carrier <= '0;
      head_turn    <= '0;
      frame_index  <= '0;
      clear_frame  <= 1'b0;
    end else begin
      head_carrier <= head_carrier + 4'd1;
      head_turn    <= head_turn + 4'(head_carrier == 4'd15);
      if (frame_start) begin
        frame_index <= '0;
        clear_frame <= frame_phase_clear;
      end else begin
        frame_index <= frame_index + 4'd1;
      end
    end
  end

  assign slot_clear = frame_start ? frame_phase_clear : clear_frame;
  assign slot_last  = ~frame_start & (frame_index == 4'd14);

  // window events waiting for each carrier's next slot
  logic [15:0] event_pending;
  logic [15:0] disturb_pending;
  logic [15:0] freq_pending;
  logic        event_now;
  logic [15:0] disturb_now;
  logic [15:0] freq_now;
  logic [15:0] head_select;

  assign event_now   = frame_start & (window_restart | frame_phase_clear);
  assign head_select = 16'b1 << head_carrier;

  always_comb begin
    for (int carrier = 0; carrier < 16; carrier++) begin
      freq_now[carrier]    = freq_write & (host_carrier == 4'(carrier));
      disturb_now[carrier] = (frame_start & frame_flywheel) | freq_now[carrier];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_pending   <= '0;
      disturb_pending <= '0;
      freq_pending    <= '0;
    end else begin
      event_pending   <= (event_pending | {16{event_now}}) & ~head_select;
      disturb_pending <= (disturb_pending | disturb_now) & ~head_select;
      freq_pending    <= (freq_pending | freq_now) & ~head_select;
    end
  end

  // table macro, read every cycle by the carriers and by the host while stopped
  logic        table_select_n;
  logic        table_write_n;
  logic [8:0]  table_address;
  logic [31:0] table_data;
  logic [31:0] table_read;
  logic [31:0] table_word;
  logic [31:0] table_spare;

  // port 1 is not used
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] table_spare_unused;
  assign table_spare_unused = table_spare;
  /* verilator lint_on UNUSEDSIGNAL */

  sram_512x32 u_table (
    .clk    (clk),
    .csb0   (table_select_n),
    .web0   (table_write_n),
    .wmask0 (4'hF),
    .addr0  (table_address),
    .din0   (table_data),
    .dout0  (table_read),
    .csb1   (1'b1),
    .addr1  (9'd0),
    .dout1  (table_spare)
  );

  // table write data, loaded at each host access
  // the gate is held open in reset, because a reset that is low from the start has no falling edge
  logic table_data_clk;

  clock_gate u_table_data_gate (
    .clk         (clk),
    .enable      (table_accept | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (table_data_clk)
  );

  always_ff @(posedge table_data_clk or negedge rst_n) begin
    if (!rst_n) begin
      table_data <= '0;
    end else begin
      table_data <= reg_wdata;
    end
  end

  // phase file, written at edge t+1 and read for the head at edge t-1
  logic [31:0] phase_read;
  logic [31:0] phase_next;

  lane_carrier_file #(
    .WIDTH (32),
    .READS (1)
  ) u_phase_file (
    .clk           (clk),
    .scan_en       (scan_en),
    .write_carrier (address_carrier),
    .write_data    (phase_next),
    .read_carrier  (head_carrier + 4'd1),
    .read_data     (phase_read)
  );

  // address stage, edge t of the slot
  logic [31:0] phase_head;
  logic [1:0]  address_quadrant;
  logic        address_first;
  logic        address_last;
  logic        address_event;
  logic        address_disturb;
  logic        address_freq;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_select_n <= 1'b1;
      table_write_n  <= 1'b1;
      table_address  <= '0;
    end else begin
      table_select_n <= 1'b0;
      if (table_accept) begin
        table_write_n <= ~reg_write;
        table_address <= reg_addr[8:0];
      end else begin
        table_write_n <= 1'b1;
        table_address <= slot_clear ? 9'd0 : phase_read[29:21];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      address_carrier <= '0;
      address_turn    <= '0;
      address_first   <= 1'b0;
      address_last    <= 1'b0;
      address_event   <= 1'b0;
      address_disturb <= 1'b0;
      address_freq    <= 1'b0;
    end else begin
      address_carrier <= head_carrier;
      address_turn    <= head_turn;
      address_first   <= frame_start;
      address_last    <= slot_last;
      address_event   <= event_pending[head_carrier] | event_now;
      address_disturb <= disturb_pending[head_carrier] | disturb_now[head_carrier];
      address_freq    <= freq_pending[head_carrier] | freq_now[head_carrier];
    end
  end

  always_ff @(posedge clk) begin
    address_quadrant <= slot_clear ? 2'd0 : phase_read[31:30];
    phase_head       <= slot_clear ? 32'd0 : phase_read;
  end

  // decimation window
  logic [2:0] window_shift;
  logic [7:0] window_mask;
  logic       slot_close;

  always_comb begin
    case (decimation_log2)
      4'd5:    window_shift = 3'd1;
      4'd6:    window_shift = 3'd2;
      4'd7:    window_shift = 3'd3;
      4'd8:    window_shift = 3'd4;
      default: window_shift = 3'd0;
    endcase
  end

  assign window_mask = {window_shift >= 3'd4, window_shift >= 3'd3, window_shift >= 3'd2, window_shift >= 3'd1, 4'hF};
  assign slot_close  = run & ((window_count & window_mask) == (8'(address_carrier) << window_shift));

  // accumulator file, written at edge t+5 and read for the accumulation at edge t+4 and for
  // the result at edge t
  logic [3:0]  term_carrier;
  logic [31:0] sum_i_next;
  logic [31:0] sum_q_next;
  logic [31:0] sum_i_head;
  logic [31:0] sum_q_head;
  logic [31:0] sum_i_window;
  logic [31:0] sum_q_window;

  assign term_carrier = head_carrier - 4'd5;

  lane_carrier_file #(
    .WIDTH (64),
    .READS (2)
  ) u_sum_file (
    .clk           (clk),
    .scan_en       (scan_en),
    .write_carrier (term_carrier),
    .write_data    ({sum_i_next, sum_q_next}),
    .read_carrier  ({term_carrier + 4'd1, head_carrier}),
    .read_data     ({sum_i_head, sum_q_head, sum_i_window, sum_q_window})
  );

  // flag rings, head at edge t+5 and result tap at edge t+1
  logic [15:0] partial_ring;
  logic [15:0] disturbed_ring;
  logic [15:0] freq_ring;

  // results are formed at edge t+1, when the closing window is complete in the file
  logic [RESULT_WIDTH-1:0] result_next;
  logic [RESULT_WIDTH-1:0] result_head;
  logic [23:0]             window_i;
  logic [23:0]             window_q;

  assign window_i = 24'($signed(sum_i_window) >>> ({1'b0, window_shift} + 4'd4));
  assign window_q = 24'($signed(sum_q_window) >>> ({1'b0, window_shift} + 4'd4));

  assign result_next = {address_turn,
                        address_carrier,
                        window_i,
                        window_q,
                        ref_phase,
                        slot_freq[31:16],
                        slot_nuller,
                        partial_ring[4] | address_event,
                        disturbed_ring[4] | address_disturb};

  lane_queue #(
    .WIDTH (RESULT_WIDTH),
    .DEPTH (QUEUE_DEPTH)
  ) u_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (slot_close),
    .push_data (result_next),
    .ready     (result_ready),
    .valid     (result_valid),
    .data      (result_head)
  );

  assign {result_turn,
          result_carrier,
          result_i,
          result_q,
          result_ref_phase,
          result_freq,
          result_nuller,
          result_partial,
          result_disturbed} = result_head;

  // read stage, edge t+1
  logic [1:0]   read_quadrant;
  logic [31:0]  read_amplitude;
  logic [31:0]  read_nuller;
  logic [15:0]  read_sample;
  slot_flags_t  read_flags;
  frame_flags_t read_frame;

  assign phase_next = run ? phase_head + slot_freq : 32'd0;

  always_ff @(posedge clk) begin
    read_quadrant  <= address_quadrant;
    read_amplitude <= slot_amplitude;
    read_nuller    <= slot_nuller;
    read_sample    <= frame_sample;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_flags <= '0;
      read_frame <= '0;
    end else begin
      read_flags <= '{run: run, close: slot_close, event_seen: address_event, disturb_seen: address_disturb, freq_seen: address_freq};
      read_frame <= '{first: address_first, last: address_last, dac_enable: frame_dac_enable};
    end
  end

  // table data stage, edge t+2, with the operands ordered for the quadrant
  logic [1:0]   data_quadrant;
  logic [31:0]  data_amplitude;
  logic [31:0]  data_nuller;
  logic [15:0]  data_sample;
  slot_flags_t  data_flags;
  frame_flags_t data_frame;

  always_ff @(posedge clk) begin
    table_word     <= table_read;
    data_quadrant  <= read_quadrant;
    data_amplitude <= read_quadrant[0] ? {read_amplitude[15:0], read_amplitude[31:16]} : read_amplitude;
    data_nuller    <= read_quadrant[0] ? {read_nuller[15:0], read_nuller[31:16]} : read_nuller;
    data_sample    <= read_sample;
  end

  // products, edges t+3 and t+4
  logic [17:0]  carrier_term;
  logic [17:0]  nuller_term;
  logic [23:0]  demod_i;
  logic [23:0]  demod_q;
  slot_flags_t  product_flags;
  frame_flags_t product_frame;
  slot_flags_t  term_flags;
  frame_flags_t term_frame;

  lane_products u_products (
    .clk          (clk),
    .quadrant     (data_quadrant),
    .table_word   (table_word),
    .amplitude    (data_amplitude),
    .nuller       (data_nuller),
    .sample       (data_sample),
    .carrier_term (carrier_term),
    .nuller_term  (nuller_term),
    .demod_i      (demod_i),
    .demod_q      (demod_q)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      data_flags    <= '0;
      data_frame    <= '0;
      product_flags <= '0;
      product_frame <= '0;
      term_flags    <= '0;
      term_frame    <= '0;
    end else begin
      data_flags    <= read_flags;
      data_frame    <= read_frame;
      product_flags <= data_flags;
      product_frame <= data_frame;
      term_flags    <= product_flags;
      term_frame    <= product_frame;
    end
  end

  // window accumulation, edge t+5
  always_comb begin
    if (!term_flags.run) begin
      sum_i_next = 32'd0;
      sum_q_next = 32'd0;
    end else if (term_flags.close) begin
      sum_i_next = 32'($signed(demod_i));
      sum_q_next = 32'($signed(demod_q));
    end else begin
      sum_i_next = sum_i_head + 32'($signed(demod_i));
      sum_q_next = sum_q_head + 32'($signed(demod_q));
    end
  end

  always_ff @(posedge clk) begin
    partial_ring[14:0]   <= partial_ring[15:1];
    disturbed_ring[14:0] <= disturbed_ring[15:1];
    freq_ring[14:0]      <= freq_ring[15:1];
    if (!term_flags.run) begin
      partial_ring[15]   <= 1'b1;
      disturbed_ring[15] <= 1'b0;
      freq_ring[15]      <= 1'b0;
    end else if (term_flags.close) begin
      // the old tone is still on its way back from the converters, so a frequency write also disturbs the next window
      partial_ring[15]   <= 1'b0;
      disturbed_ring[15] <= freq_ring[0] | term_flags.freq_seen;
      freq_ring[15]      <= 1'b0;
    end else begin
      partial_ring[15]   <= partial_ring[0] | term_flags.event_seen;
      disturbed_ring[15] <= disturbed_ring[0] | term_flags.disturb_seen;
      freq_ring[15]      <= freq_ring[0] | term_flags.freq_seen;
    end
  end

  // carrier and nuller terms of a stopped lane are zero
  logic [17:0]  sum_carrier_term;
  logic [17:0]  sum_nuller_term;
  logic [17:0]  late_carrier_term;
  logic [17:0]  late_nuller_term;
  frame_flags_t sum_frame;
  frame_flags_t late_frame;

  always_ff @(posedge clk) begin
    sum_carrier_term  <= term_flags.run ? carrier_term : 18'd0;
    sum_nuller_term   <= term_flags.run ? nuller_term : 18'd0;
    late_carrier_term <= sum_carrier_term;
    late_nuller_term  <= sum_nuller_term;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_frame  <= '0;
      late_frame <= '0;
    end else begin
      sum_frame  <= term_frame;
      late_frame <= sum_frame;
    end
  end

  // frame sums, edge t+7
  always_ff @(posedge clk) begin
    if (late_frame.first) begin
      carrier_sum <= 22'($signed(late_carrier_term));
      nuller_sum  <= 22'($signed(late_nuller_term));
    end else begin
      carrier_sum <= carrier_sum + 22'($signed(late_carrier_term));
      nuller_sum  <= nuller_sum + 22'($signed(late_nuller_term));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= late_frame.last & late_frame.dac_enable;
    end
  end

  // register port answers
  logic [2:0] table_wait;
  logic       table_reading;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_wait    <= '0;
      table_reading <= 1'b0;
      reg_ack       <= 1'b0;
      reg_status    <= '0;
    end else begin
      table_wait <= {table_wait[1:0], table_accept};
      if (table_accept) begin
        table_reading <= ~reg_write;
      end
      reg_ack    <= 1'b0;
      reg_status <= '0;
      if (register_answered) begin
        reg_ack    <= 1'b1;
        reg_status <= {3'd0, register_refused};
      end else if (reg_strobe && table_region && run) begin
        reg_ack    <= 1'b1;
        reg_status <= 4'd1;
      end else if (table_wait[2]) begin
        reg_ack <= 1'b1;
      end
    end
  end

  // read data is nonzero only in an acknowledged cycle, so its gate opens at an answer and in
  // the cycle after, which clears it
  logic answer_clk;

  clock_gate u_answer_gate (
    .clk         (clk),
    .enable      (register_answered | table_wait[2] | reg_ack | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (answer_clk)
  );

  always_ff @(posedge answer_clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_rdata <= '0;
    end else if (register_answered) begin
      reg_rdata <= reg_write ? 32'd0 : register_value;
    end else if (table_wait[2] && table_reading) begin
      reg_rdata <= table_word;
    end else begin
      reg_rdata <= '0;
    end
  end

endmodule
