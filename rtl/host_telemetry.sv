module host_telemetry #(
  parameter int LANES     = 2,
  parameter int FIFO_LOG2 = 4
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               clear,
  input  logic               enable,
  input  logic               stream_enable,

  input  logic [1:0]         telemetry_full,
  output logic [1:0]         telemetry_release,
  output logic               telemetry_read,
  output logic [7:0]         telemetry_read_addr,
  input  logic               telemetry_read_valid,
  input  logic [31:0]        telemetry_read_data,

  output logic [1:0]         waiting,
  output logic               idle,
  input  logic               grant,
  output logic               done,
  output logic               write,
  output logic [31:0]        word,

  input  logic [FIFO_LOG2:0] response_used,
  input  logic [FIFO_LOG2:0] response_pointer,
  input  logic [FIFO_LOG2:0] response_retired
);

  localparam logic [FIFO_LOG2+1:0] FIFO_WORDS = 1 << FIFO_LOG2;
  localparam int         FRAME_WORDS = 2 + 32 * LANES;
  localparam logic [7:0] SYNC        = 8'hA5;
  localparam logic [3:0] TELEMETRY   = 4'h9;

  typedef enum logic [1:0] {
    IDLE,
    HEADER,
    BODY,
    DRAIN
  } streamer_state_t;

  streamer_state_t state;

  logic             half;
  logic             next_half;
  logic             chosen_half;
  logic [6:0]       issued;
  logic [6:0]       returned;
  logic [FIFO_LOG2:0] in_flight;
  logic [FIFO_LOG2:0] end_pointer;
  logic [FIFO_LOG2:0] unsent;
  logic [1:0]       full;
  logic             room;
  logic             last_word;

  // the engine clears a released half only at the end of the release cycle
  assign full        = telemetry_full & ~telemetry_release;
  assign idle        = state == IDLE;
  assign chosen_half = full[next_half] ? next_half : ~next_half;

  always_comb begin
    waiting = 2'd0;
    if (stream_enable) begin
      if (idle) begin
        waiting = {1'b0, full[0]} + {1'b0, full[1]};
      end else begin
        waiting = {1'b0, full[~half]};
      end
    end
  end

  assign room      = enable & ({1'b0, response_used} + {1'b0, in_flight} < FIFO_WORDS);
  assign last_word = telemetry_read_valid & (returned == 7'(FRAME_WORDS - 1));

  assign telemetry_read      = state == BODY & room & (issued != 7'(FRAME_WORDS));
  assign telemetry_read_addr = {half, issued};

  assign write = (state == HEADER & room) | (state == BODY & telemetry_read_valid);
  assign word  = state == HEADER ? {SYNC, TELEMETRY, 8'(FRAME_WORDS), 12'h000} : telemetry_read_data;
  assign done  = state == BODY & last_word;

  // words between the frame end and the retire pointer are still on their way to the host
  assign unsent = end_pointer - response_retired;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state             <= IDLE;
      half              <= 1'b0;
      next_half         <= 1'b0;
      issued            <= '0;
      returned          <= '0;
      in_flight         <= '0;
      end_pointer       <= '0;
      telemetry_release <= '0;
    end else if (clear) begin
      state             <= IDLE;
      in_flight         <= '0;
      telemetry_release <= '0;
    end else begin
      telemetry_release <= '0;
      case (state)
        IDLE: begin
          if (grant) begin
            half     <= chosen_half;
            issued   <= '0;
            returned <= '0;
            state    <= HEADER;
          end
        end
        HEADER: begin
          if (room) begin
            state <= BODY;
          end
        end
        BODY: begin
          if (telemetry_read) begin
            issued <= issued + 7'd1;
          end
          in_flight <= in_flight + telemetry_read - telemetry_read_valid;
          if (telemetry_read_valid) begin
            returned <= returned + 7'd1;
          end
          if (last_word) begin
            end_pointer <= response_pointer + 1'b1;
            state       <= DRAIN;
          end
        end
        default: begin
          if (unsent == '0 || unsent > FIFO_WORDS[FIFO_LOG2:0]) begin
            telemetry_release[half] <= 1'b1;
            next_half               <= ~half;
            state                   <= IDLE;
          end
        end
      endcase
    end
  end

endmodule
