module frame_seq (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       adc_strobe,
  input  logic       phase_clear_request,
  input  logic       decimation_write,
  output logic       frame_start,
  output logic       frame_first,
  output logic       frame_flywheel,
  output logic       frame_restart,
  output logic       frame_phase_clear,
  output logic       frame_dac_enable,
  output logic [7:0] window_count,
  output logic       window_restart,
  output logic       sequencer_lock,
  output logic       status_restart,
  output logic       status_missed
);

  logic [3:0] position;
  logic       frame_due;
  logic       started;
  logic [2:0] on_time_count;

  // frame start decode
  assign frame_start       = adc_strobe | frame_due;
  assign frame_first       = adc_strobe & ~started;
  assign frame_flywheel    = ~adc_strobe & frame_due;
  assign frame_restart     = adc_strobe & started & ~frame_due;
  assign frame_phase_clear = adc_strobe & phase_clear_request;
  assign window_restart    = frame_start & (frame_first | frame_restart | decimation_write);
  assign frame_dac_enable  = started;
  assign sequencer_lock    = on_time_count[2];

  // position 14 at reset puts the first flywheel frame start right after the first edge out of reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      position  <= 4'd14;
      frame_due <= 1'b0;
    end else if (frame_start) begin
      position  <= 4'd0;
      frame_due <= 1'b0;
    end else begin
      position  <= position + 4'd1;
      frame_due <= (position == 4'd14);
    end
  end

  // window counter
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_count <= '0;
    end else if (window_restart) begin
      window_count <= '0;
    end else if (frame_start) begin
      window_count <= window_count + 8'd1;
    end
  end

  // strobe history and lock
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      started       <= 1'b0;
      on_time_count <= '0;
    end else begin
      if (adc_strobe) begin
        started <= 1'b1;
      end
      if (frame_restart || frame_flywheel) begin
        on_time_count <= '0;
      end else if (adc_strobe && frame_due && started && !on_time_count[2]) begin
        on_time_count <= on_time_count + 3'd1;
      end
    end
  end

  // status pulses
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_restart <= 1'b0;
      status_missed  <= 1'b0;
    end else begin
      status_restart <= frame_restart;
      status_missed  <= frame_flywheel & started;
    end
  end

endmodule
