module lane_registers (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        nuller_loop_enable,
  input  logic        phase_loop_enable,

  input  logic [3:0]  write_carrier,
  input  logic        freq_write,
  input  logic        nuller_write,
  input  logic        amplitude_write,
  input  logic        control_write,
  input  logic [31:0] write_data,

  input  logic        nuller_step_valid,
  input  logic [3:0]  nuller_step_carrier,
  input  logic [31:0] nuller_step,
  input  logic        carrier_write_valid,
  input  logic [3:0]  carrier_write_carrier,
  input  logic [31:0] carrier_write,

  input  logic [3:0]  slot_carrier,
  output logic [31:0] slot_freq,
  output logic [31:0] slot_amplitude,
  output logic [31:0] slot_nuller,

  input  logic [3:0]  host_carrier,
  output logic [31:0] host_freq,
  output logic [31:0] host_amplitude,
  output logic [31:0] host_nuller,
  output logic        host_nuller_locked,
  output logic        host_amplitude_locked
);

  logic [15:0][31:0] freq;
  logic [15:0][31:0] amplitude;
  logic [15:0][31:0] nuller;
  logic [15:0]       nuller_enable;
  logic [15:0]       phase_enable;

  logic        step_apply;
  logic        carrier_apply;
  logic        resetting;
  logic [31:0] step_base;
  logic [31:0] stepped;

  function automatic logic [15:0] add_saturated(input logic [15:0] left, input logic [15:0] right);
    logic [16:0] sum;
    sum = {left[15], left} + {right[15], right};
    if (sum[16] != sum[15]) begin
      return {sum[16], {15{~sum[16]}}};
    end
    return sum[15:0];
  endfunction

  // engine updates, taken only while the carrier's loop is enabled
  assign step_apply    = nuller_step_valid & nuller_loop_enable & nuller_enable[nuller_step_carrier];
  assign carrier_apply = carrier_write_valid & phase_loop_enable & phase_enable[carrier_write_carrier];
  assign step_base     = nuller[nuller_step_carrier];
  assign stepped       = {add_saturated(step_base[31:16], nuller_step[31:16]),
                          add_saturated(step_base[15:0], nuller_step[15:0])};

  // the gates are held open in reset, because a reset that is low from the start has no falling
  // edge and clears these files only at a clock edge
  assign resetting = ~rst_n;

  // clock-gated register files
  for (genvar carrier = 0; carrier < 16; carrier++) begin : g_carrier
    logic freq_load;
    logic nuller_host;
    logic nuller_load;
    logic amplitude_host;
    logic amplitude_load;
    logic freq_clk;
    logic nuller_clk;
    logic amplitude_clk;
    logic [31:0] freq_value;
    logic [31:0] nuller_value;
    logic [31:0] amplitude_value;

    assign freq_load      = freq_write & (write_carrier == carrier);
    assign nuller_host    = nuller_write & (write_carrier == carrier);
    assign nuller_load    = nuller_host | (step_apply & (nuller_step_carrier == carrier));
    assign amplitude_host = amplitude_write & (write_carrier == carrier);
    assign amplitude_load = amplitude_host | (carrier_apply & (carrier_write_carrier == carrier));

    clock_gate u_freq_gate (
      .clk         (clk),
      .enable      (freq_load | resetting),
      .test_enable (scan_en),
      .gated_clk   (freq_clk)
    );

    clock_gate u_nuller_gate (
      .clk         (clk),
      .enable      (nuller_load | resetting),
      .test_enable (scan_en),
      .gated_clk   (nuller_clk)
    );

    clock_gate u_amplitude_gate (
      .clk         (clk),
      .enable      (amplitude_load | resetting),
      .test_enable (scan_en),
      .gated_clk   (amplitude_clk)
    );

    always_ff @(posedge freq_clk or negedge rst_n) begin
      if (!rst_n) begin
        freq_value <= '0;
      end else begin
        freq_value <= write_data;
      end
    end

    // host and engine can write different carriers at one edge
    always_ff @(posedge nuller_clk or negedge rst_n) begin
      if (!rst_n) begin
        nuller_value <= '0;
      end else begin
        nuller_value <= nuller_host ? write_data : stepped;
      end
    end

    always_ff @(posedge amplitude_clk or negedge rst_n) begin
      if (!rst_n) begin
        amplitude_value <= '0;
      end else begin
        amplitude_value <= amplitude_host ? write_data : carrier_write;
      end
    end

    assign freq[carrier]      = freq_value;
    assign nuller[carrier]    = nuller_value;
    assign amplitude[carrier] = amplitude_value;
  end

  // loop enables seen in CARRIER_CONTROL writes
  logic control_clk;

  clock_gate u_control_gate (
    .clk         (clk),
    .enable      (control_write | resetting),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      nuller_enable <= '0;
      phase_enable  <= '0;
    end else begin
      nuller_enable[write_carrier] <= write_data[16];
      phase_enable[write_carrier]  <= write_data[17];
    end
  end

  // read ports
  assign slot_freq      = freq[slot_carrier];
  assign slot_amplitude = amplitude[slot_carrier];
  assign slot_nuller    = nuller[slot_carrier];

  assign host_freq             = freq[host_carrier];
  assign host_amplitude        = amplitude[host_carrier];
  assign host_nuller           = nuller[host_carrier];
  assign host_nuller_locked    = nuller_loop_enable & nuller_enable[host_carrier];
  assign host_amplitude_locked = phase_loop_enable & phase_enable[host_carrier];

endmodule
