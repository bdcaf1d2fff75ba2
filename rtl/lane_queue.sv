module lane_queue #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             ready,
  output logic             valid,
  output logic [WIDTH-1:0] data
);

  logic [WIDTH-1:0] second;
  logic [1:0]       count;
  logic             pop;

  assign valid = (count != 2'd0);
  assign pop   = valid & ready;

  // a result that finds both entries full is dropped
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count  <= '0;
      data   <= '0;
      second <= '0;
    end else begin
      case ({push, pop})
        2'b10: begin
          if (count == 2'd0) begin
            data  <= push_data;
            count <= 2'd1;
          end else if (count == 2'd1) begin
            second <= push_data;
            count  <= 2'd2;
          end
        end
        2'b01: begin
          data  <= second;
          count <= count - 2'd1;
        end
        2'b11: begin
          if (count == 2'd1) begin
            data <= push_data;
          end else begin
            data   <= second;
            second <= push_data;
          end
        end
        default: begin
        end
      endcase
    end
  end

endmodule
