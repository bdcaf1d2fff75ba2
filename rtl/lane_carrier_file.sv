module lane_carrier_file #(
  parameter int WIDTH = 32,
  parameter int READS = 1
) (
  input  logic                        clk,
  input  logic                        scan_en,
  input  logic [3:0]                  write_carrier,
  input  logic [WIDTH-1:0]            write_data,
  input  logic [READS-1:0][3:0]       read_carrier,
  output logic [READS-1:0][WIDTH-1:0] read_data
);

  logic [15:0][WIDTH-1:0] entry;

  // one entry written per cycle
  for (genvar index = 0; index < 16; index++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] entry_value;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (write_carrier == 4'(index)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_value <= write_data;
    end

    assign entry[index] = entry_value;
  end

  // read one cycle ahead of use
  always_ff @(posedge clk) begin
    for (int port = 0; port < READS; port++) begin
      read_data[port] <= entry[read_carrier[port]];
    end
  end

endmodule
