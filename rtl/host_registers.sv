module host_registers #(
  parameter int LANES = 2
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             local_strobe,
  input  logic             local_write,
  input  logic [3:0]       local_index,
  input  logic [31:0]      local_wdata,
  output logic [31:0]      local_rdata,
  output logic             local_refused,

  input  logic [7:0]       window_count,
  input  logic             status_restart,
  input  logic             status_missed,
  input  logic             telemetry_dropped,
  input  logic             sync_drop,

  output logic [LANES-1:0] lane_run,
  output logic [3:0]       decimation_log2,
  output logic             decimation_write,
  output logic             stream_enable,
  output logic [31:0]      nuller_loop,
  output logic [31:0]      phase_loop,
  output logic [31:0]      delay_loop,
  output logic [31:0]      status_word
);

  localparam logic [3:0]  ID         = 4'h0;
  localparam logic [3:0]  CONTROL    = 4'h1;
  localparam logic [3:0]  DECIMATION = 4'h2;
  localparam logic [3:0]  STATUS     = 4'h3;
  localparam logic [3:0]  NULLER     = 4'h4;
  localparam logic [3:0]  PHASE      = 4'h5;
  localparam logic [3:0]  DELAY      = 4'h6;
  localparam logic [3:0]  SYNC_DROPS = 4'h9;
  localparam logic [3:0]  FRAME      = 4'hB;
  localparam logic [15:0] ID_CODE    = 16'hC9A0;
  localparam logic [31:0] LOOP_BITS  = 32'hFFFF_00F1;

  logic [3:0]  decimation;
  logic [3:0]  sticky;
  logic [15:0] sync_drops;
  logic        write_strobe;
  logic        decimation_valid;
  logic [3:0]  sticky_set;
  logic        resetting;
  logic        nuller_load;
  logic        phase_load;
  logic        delay_load;
  logic        drop_count;
  logic        nuller_clk;
  logic        phase_clk;
  logic        delay_clk;
  logic        drops_clk;

  assign write_strobe     = local_strobe & local_write;
  assign decimation_valid = local_wdata[3:0] >= 4'd4 && local_wdata[3:0] <= 4'd8;

  // the new decimation reaches the lanes at the frame start edge, after the last slot of the old frame
  assign decimation_write = write_strobe & (local_index == DECIMATION) & decimation_valid;
  assign decimation_log2  = decimation;

  always_comb begin
    local_refused = 1'b0;
    if (local_write) begin
      case (local_index)
        ID, SYNC_DROPS, FRAME: local_refused = 1'b1;
        DECIMATION:            local_refused = ~decimation_valid;
        default:               local_refused = 1'b0;
      endcase
    end
  end

  always_comb begin
    case (local_index)
      ID:         local_rdata = {ID_CODE, 8'd0, 8'(LANES)};
      CONTROL:    local_rdata = {23'd0, stream_enable, 5'd0, 3'(lane_run)};
      DECIMATION: local_rdata = {28'd0, decimation};
      STATUS:     local_rdata = {28'd0, sticky};
      NULLER:     local_rdata = nuller_loop;
      PHASE:      local_rdata = phase_loop;
      DELAY:      local_rdata = delay_loop;
      SYNC_DROPS: local_rdata = {16'd0, sync_drops};
      FRAME:      local_rdata = {24'd0, window_count};
      default:    local_rdata = '0;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_run      <= '0;
      stream_enable <= 1'b0;
      decimation    <= 4'd4;
    end else if (write_strobe) begin
      case (local_index)
        CONTROL: begin
          lane_run      <= local_wdata[LANES-1:0];
          stream_enable <= local_wdata[8];
        end
        DECIMATION: begin
          if (decimation_valid) begin
            decimation <= local_wdata[3:0];
          end
        end
        default: begin
        end
      endcase
    end
  end

  // loop controls, one gate each
  // every gate here is open in reset, since a reset that starts low has no falling edge and
  // clears a register only at a clock edge
  assign resetting   = ~rst_n;
  assign nuller_load = write_strobe & (local_index == NULLER);
  assign phase_load  = write_strobe & (local_index == PHASE);
  assign delay_load  = write_strobe & (local_index == DELAY);

  clock_gate u_nuller_gate (
    .clk         (clk),
    .enable      (nuller_load | resetting),
    .test_enable (scan_en),
    .gated_clk   (nuller_clk)
  );

  clock_gate u_phase_gate (
    .clk         (clk),
    .enable      (phase_load | resetting),
    .test_enable (scan_en),
    .gated_clk   (phase_clk)
  );

  clock_gate u_delay_gate (
    .clk         (clk),
    .enable      (delay_load | resetting),
    .test_enable (scan_en),
    .gated_clk   (delay_clk)
  );

  always_ff @(posedge nuller_clk or negedge rst_n) begin
    if (!rst_n) begin
      nuller_loop <= '0;
    end else begin
      nuller_loop <= local_wdata & LOOP_BITS;
    end
  end

  always_ff @(posedge phase_clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_loop <= '0;
    end else begin
      phase_loop <= local_wdata & LOOP_BITS;
    end
  end

  always_ff @(posedge delay_clk or negedge rst_n) begin
    if (!rst_n) begin
      delay_loop <= '0;
    end else begin
      delay_loop <= local_wdata & LOOP_BITS;
    end
  end

  // sticky status, an event in the clearing cycle stays set
  assign sticky_set  = {sync_drop, telemetry_dropped, status_missed, status_restart};
  assign status_word = {28'd0, sticky};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sticky <= '0;
    end else if (write_strobe && local_index == STATUS) begin
      sticky <= (sticky & ~local_wdata[3:0]) | sticky_set;
    end else begin
      sticky <= sticky | sticky_set;
    end
  end

  // sync drop counter, saturating
  assign drop_count = sync_drop & (sync_drops != 16'hFFFF);

  clock_gate u_drops_gate (
    .clk         (clk),
    .enable      (drop_count | resetting),
    .test_enable (scan_en),
    .gated_clk   (drops_clk)
  );

  always_ff @(posedge drops_clk or negedge rst_n) begin
    if (!rst_n) begin
      sync_drops <= '0;
    end else begin
      sync_drops <= sync_drops + 16'd1;
    end
  end

endmodule
