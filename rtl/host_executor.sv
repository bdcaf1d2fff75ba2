module host_executor #(
  parameter int LANES = 2
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  clear,
  input  logic                  enable,
  input  logic                  frame_start,
  output logic                  boundary,

  input  logic                  item_valid,
  output logic                  item_take,
  input  logic                  item_error,
  input  logic [3:0]            item_code,
  input  logic                  item_write,
  input  logic                  item_local,
  input  logic [11:0]           item_address,
  input  logic [31:0]           item_data,
  input  logic                  item_first,
  input  logic                  item_last,
  input  logic [11:0]           item_request_address,
  input  logic [5:0]            item_length,
  input  logic                  item_orphan,

  output logic                  reg_strobe,
  output logic                  reg_write,
  output logic [11:0]           reg_addr,
  output logic [31:0]           reg_wdata,
  input  logic [LANES:0]        reg_ack,
  input  logic [LANES:0][31:0]  reg_rdata,
  input  logic [LANES:0][3:0]   reg_status,
  input  logic                  reg_busy,

  output logic                  local_strobe,
  input  logic [31:0]           local_rdata,
  input  logic                  local_refused,

  input  logic                  descriptor_space,
  output logic                  descriptor_push,
  output logic [11:0]           descriptor_address,
  output logic [5:0]            descriptor_data_count,
  output logic [5:0]            descriptor_words,
  output logic [3:0]            descriptor_code,

  input  logic                  buffer_space,
  output logic                  buffer_write,
  output logic [31:0]           buffer_data
);

  localparam logic [3:0] DONE    = 4'd0;
  localparam logic [3:0] REFUSED = 4'd1;

  logic        waiting;
  logic        result_valid;
  logic [31:0] result_data;
  logic        result_refused;
  logic        access_read;
  logic        access_last;
  logic        access_orphan;
  logic [11:0] request_address;
  logic [5:0]  request_length;
  logic [5:0]  words_done;
  logic        request_refused;
  logic        busy;
  logic        issue;
  logic        error_take;
  logic        ack_any;
  logic [31:0] rdata_any;
  logic [3:0]  status_any;
  logic [5:0]  words_done_next;
  logic        refused_next;
  logic        result_next;
  logic        request_load;
  logic        result_clk;
  logic        request_clk;

  // units that are not addressed hold their answer at zero
  always_comb begin
    ack_any    = 1'b0;
    rdata_any  = '0;
    status_any = '0;
    for (int unit = 0; unit <= LANES; unit++) begin
      ack_any    = ack_any | reg_ack[unit];
      rdata_any  = rdata_any | reg_rdata[unit];
      status_any = status_any | reg_status[unit];
    end
  end

  // issue at the frame start, an orphan write whatever the state of the link
  assign busy  = waiting | result_valid;
  assign issue = frame_start & item_valid & ~item_error & ~busy & ~reg_busy
               & ((enable & descriptor_space & (item_write | buffer_space)) | item_orphan);
  assign error_take = item_valid & item_error & ~busy & enable & descriptor_space;
  assign item_take  = issue | error_take;
  assign boundary   = ~busy;

  assign reg_strobe   = issue & ~item_local;
  assign reg_write    = item_write;
  assign reg_addr     = item_address;
  assign reg_wdata    = item_data;
  assign local_strobe = issue & item_local;

  // a local access answers at once, a port access at its acknowledge
  assign result_next  = issue ? item_local : waiting & ack_any;
  assign request_load = ~clear & issue & item_first;

  clock_gate u_result_gate (
    .clk         (clk),
    .enable      (~clear & result_next),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  clock_gate u_request_gate (
    .clk         (clk),
    .enable      (request_load),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge result_clk) begin
    result_data <= issue ? local_rdata : rdata_any;
  end

  always_ff @(posedge request_clk) begin
    request_address <= item_request_address;
    request_length  <= item_length;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      waiting         <= 1'b0;
      result_valid    <= 1'b0;
      result_refused  <= 1'b0;
      access_read     <= 1'b0;
      access_last     <= 1'b0;
      access_orphan   <= 1'b0;
      words_done      <= '0;
      request_refused <= 1'b0;
    end else if (clear) begin
      waiting      <= 1'b0;
      result_valid <= 1'b0;
    end else begin
      result_valid <= result_next;
      if (issue) begin
        waiting        <= ~item_local;
        result_refused <= local_refused;
        access_read    <= ~item_write;
        access_last    <= item_last;
        access_orphan  <= item_orphan;
        if (item_first) begin
          words_done      <= '0;
          request_refused <= 1'b0;
        end
      end else if (waiting && ack_any) begin
        waiting        <= 1'b0;
        result_refused <= status_any != DONE;
      end
      if (result_valid) begin
        words_done      <= words_done_next;
        request_refused <= refused_next;
      end
    end
  end

  // results and responses
  assign words_done_next = words_done + {5'd0, ~result_refused};
  assign refused_next    = request_refused | result_refused;

  assign buffer_write = result_valid & access_read & ~access_orphan & enable;
  assign buffer_data  = result_valid & ~result_refused ? result_data : '0;

  always_comb begin
    descriptor_push       = enable & (error_take | (result_valid & access_last & ~access_orphan));
    descriptor_address    = request_address;
    descriptor_data_count = access_read ? request_length : 6'd0;
    descriptor_words      = words_done_next;
    descriptor_code       = refused_next ? REFUSED : DONE;
    if (error_take) begin
      descriptor_address    = item_request_address;
      descriptor_data_count = '0;
      descriptor_words      = '0;
      descriptor_code       = item_code;
    end
  end

endmodule
