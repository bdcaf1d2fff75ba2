module engine_carriers #(
  parameter int CARRIERS = 32
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        write,
  input  logic [5:0]  write_carrier,
  input  logic [2:0]  write_register,
  input  logic [31:0] write_data,

  input  logic        advance,
  input  logic [5:0]  advance_carrier,

  input  logic [5:0]  take_carrier,
  output logic [3:0]  take_pointer,
  output logic        take_phase_enable,

  input  logic [5:0]  path_carrier,
  output logic [15:0] path_fit_a,
  output logic [15:0] path_fit_b,

  input  logic [5:0]  step_carrier,
  output logic        step_nuller_enable,

  input  logic [5:0]  host_carrier,
  output logic [1:0]  host_control
);

  localparam int INDEX_BITS = $clog2(CARRIERS);

  logic [CARRIERS-1:0][15:0] fit_a;
  logic [CARRIERS-1:0][15:0] fit_b;
  logic [CARRIERS-1:0][1:0]  control;
  logic [CARRIERS-1:0][3:0]  pointer;
  logic                      resetting;

  // the gates are held open in reset, because a reset that is low from the start has no falling
  // edge and clears these registers only at a clock edge
  assign resetting = ~rst_n;

  // fit constants, loop enables and history pointers
  for (genvar g = 0; g < CARRIERS; g++) begin : u_carrier
    logic [2:0]  selected;
    logic [2:0]  gated_clk;
    logic [15:0] fit_a_value;
    logic [15:0] fit_b_value;
    logic [1:0]  control_value;
    logic [3:0]  pointer_value;

    // CARRIER_CONTROL, FIT_A and FIT_B each have a gated clock
    for (genvar r = 0; r < 3; r++) begin : u_field
      assign selected[r] = write && write_carrier == 6'(g) && write_register == 3'(3 + r);

      clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (selected[r] | resetting),
        .test_enable (scan_en),
        .gated_clk   (gated_clk[r])
      );
    end

    always_ff @(posedge gated_clk[0] or negedge rst_n) begin
      if (!rst_n) begin
        control_value <= '0;
      end else begin
        control_value <= write_data[17:16];
      end
    end

    always_ff @(posedge gated_clk[1] or negedge rst_n) begin
      if (!rst_n) begin
        fit_a_value <= '0;
      end else begin
        fit_a_value <= write_data[15:0];
      end
    end

    always_ff @(posedge gated_clk[2] or negedge rst_n) begin
      if (!rst_n) begin
        fit_b_value <= '0;
      end else begin
        fit_b_value <= write_data[15:0];
      end
    end

    // history pointer
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        pointer_value <= '0;
      end else if (advance && advance_carrier == 6'(g)) begin
        pointer_value <= pointer_value + 4'd1;
      end
    end

    assign fit_a[g]   = fit_a_value;
    assign fit_b[g]   = fit_b_value;
    assign control[g] = control_value;
    assign pointer[g] = pointer_value;
  end

  // read ports
  assign take_pointer       = pointer[INDEX_BITS'(take_carrier)];
  assign take_phase_enable  = control[INDEX_BITS'(take_carrier)][1];
  assign path_fit_a         = fit_a[INDEX_BITS'(path_carrier)];
  assign path_fit_b         = fit_b[INDEX_BITS'(path_carrier)];
  assign step_nuller_enable = control[INDEX_BITS'(step_carrier)][0];
  assign host_control       = control[INDEX_BITS'(host_carrier)];

endmodule
