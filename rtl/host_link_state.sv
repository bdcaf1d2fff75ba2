module host_link_state (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       own_alive,
  input  logic       other_alive,
  input  logic [1:0] other_state,
  input  logic       boundary,
  output logic [1:0] state,
  output logic       run,
  output logic       stopping,
  output logic       leave,
  output logic       hold
);

  // gray sequence, so the far side never sees a false state
  localparam logic [1:0] RUN   = 2'b00;
  localparam logic [1:0] STOP  = 2'b01;
  localparam logic [1:0] CLEAR = 2'b11;
  localparam logic [1:0] WAIT  = 2'b10;

  logic other_stopped;
  logic other_cleared;
  logic other_settled;

  assign other_stopped = (other_state == STOP) | (other_state == CLEAR);
  assign other_cleared = (other_state == CLEAR) | (other_state == WAIT);

  assign run      = state == RUN;
  assign stopping = run & (~own_alive | ~other_alive | other_stopped);
  assign leave    = stopping & boundary;
  assign hold     = (state == CLEAR) | (state == WAIT);

  // a far side that has left CLEAR is seen on two edges before the pointers are used again
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state         <= CLEAR;
      other_settled <= 1'b0;
    end else begin
      other_settled <= other_state != CLEAR;
      case (state)
        RUN: begin
          if (leave) begin
            state <= STOP;
          end
        end
        STOP: begin
          if (other_stopped || !other_alive) begin
            state <= CLEAR;
          end
        end
        CLEAR: begin
          if (own_alive && other_cleared) begin
            state <= WAIT;
          end
        end
        default: begin
          // a side that waits goes back to clear on its own reset, or where the far side is seen stopping
          // (the far side left run for a reset of its own), so that neither side runs while the other is
          // being reset
          if (!own_alive || other_state == STOP) begin
            state <= CLEAR;
          end else if (other_settled && other_state != CLEAR) begin
            state <= RUN;
          end
        end
      endcase
    end
  end

endmodule
