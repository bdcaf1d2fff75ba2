module tu_if (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [15:0] tu_ref_phase,
  input  logic        tu_phase_clear,
  output logic        tu_frame_mark,
  output logic        tu_lock,
  input  logic        adc_strobe,
  input  logic        frame_start,
  input  logic        frame_flywheel,
  input  logic        sequencer_lock,
  output logic [15:0] ref_phase,
  output logic        phase_clear_request
);

  logic [15:0] ref_sample;
  logic        started;
  logic        phase_take;
  logic        phase_clk;

  // pin registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ref_sample          <= '0;
      phase_clear_request <= 1'b0;
    end else begin
      ref_sample          <= tu_ref_phase;
      phase_clear_request <= tu_phase_clear | (phase_clear_request & ~adc_strobe);
    end
  end

  // reference phase of the frame
  // open in reset, and the enable is kept so that a gate held open loads nothing between frames
  assign phase_take = frame_start & ~frame_flywheel;

  clock_gate u_phase_gate (
    .clk         (clk),
    .enable      (phase_take | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (phase_clk)
  );

  always_ff @(posedge phase_clk or negedge rst_n) begin
    if (!rst_n) begin
      ref_phase <= '0;
    end else if (phase_take) begin
      ref_phase <= ref_sample;
    end
  end

  // frame mark and lock
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      started       <= 1'b0;
      tu_frame_mark <= 1'b0;
      tu_lock       <= 1'b0;
    end else begin
      started       <= started | adc_strobe;
      tu_frame_mark <= frame_start & (started | adc_strobe);
      tu_lock       <= sequencer_lock;
    end
  end

endmodule
