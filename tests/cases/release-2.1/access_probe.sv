// Probe, not a check: the clk edge of every access that the executor issues, bound into the held bench's
// design for the access sweep.
module access_probe (
  input logic        clk,
  input logic        issue,
  input logic        item_write,
  input logic [11:0] item_address
);
  int edges = 0;

  always @(posedge clk) begin
    edges++;
    if (issue === 1'b1) $display("ACCESS %0d %0d %03h", edges, item_write, item_address);
  end
endmodule

bind host_executor access_probe u_access_probe (.clk, .issue, .item_write, .item_address);
