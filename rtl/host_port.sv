module host_port #(
  parameter int REQUEST_LOG2  = 4,
  parameter int RESPONSE_LOG2 = 3,
  parameter int QUEUE_LOG2    = 4
) (
  input  logic                 host_clk,
  input  logic                 rst_n,
  input  logic                 test_enable,

  input  logic [31:0]          host_rx_data,
  input  logic                 host_rx_valid,
  output logic                 host_rx_ready,
  output logic [31:0]          host_tx_data,
  output logic                 host_tx_valid,
  input  logic                 host_tx_ready,

  input  logic                 link_run,
  input  logic                 link_stopping,
  input  logic                 link_leave,
  input  logic                 link_hold,
  output logic                 boundary,

  output logic                 request_write,
  output logic [31:0]          request_data,
  input  logic [REQUEST_LOG2:0]  request_used,

  output logic                 response_read,
  output logic                 response_retire,
  input  logic [31:0]          response_data,
  input  logic [RESPONSE_LOG2:0] response_available
);

  localparam logic [REQUEST_LOG2+1:0] FIFO_WORDS = 1 << REQUEST_LOG2;
  localparam logic [QUEUE_LOG2+1:0] QUEUE_WORDS = 1 << QUEUE_LOG2;

  localparam logic [7:0]  SYNC      = 8'hA5;
  localparam logic [3:0]  RESPONSE  = 4'h8;
  localparam logic [31:0] PAD_WORD  = 32'h0000_0005;

  logic        rx_take;
  logic [31:0] rx_word;
  logic [7:0]  rx_remaining;
  logic        rx_drop;
  logic        rx_header;
  logic        rx_sync;
  logic        ready_next;

  logic [11:0]         queue_memory [QUEUE_WORDS];
  logic [QUEUE_LOG2:0] queue_write_pointer;
  logic [QUEUE_LOG2:0] queue_read_pointer;
  logic [QUEUE_LOG2:0] queue_count;
  logic [QUEUE_LOG2:0] queue_count_after_pop;
  logic [11:0]         queue_head;
  logic                queue_push;
  logic                queue_pop;

  logic [7:0]          tx_remaining;
  logic                tx_fill;
  logic                tx_from_fifo;
  logic [QUEUE_LOG2:0] owed;
  logic                tx_load;
  logic                tx_take;
  logic                fill_word;
  logic                owed_word;
  logic                fifo_word;
  logic                fifo_header;

  // input registers
  always_ff @(posedge host_clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_take <= 1'b0;
    end else begin
      rx_take <= host_rx_valid & host_rx_ready;
    end
  end

  always_ff @(posedge host_clk) begin
    rx_word <= host_rx_data;
  end

  // request word counter
  assign rx_header = rx_remaining == 8'd0;
  assign rx_sync   = rx_word[31:24] == SYNC;

  assign request_write = rx_take & link_run & (rx_header | ~rx_drop);
  assign request_data  = rx_word;
  assign queue_push    = rx_take & rx_header & rx_sync;

  always_ff @(posedge host_clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_remaining <= '0;
      rx_drop      <= 1'b0;
    end else begin
      if (rx_take) begin
        if (!rx_header) begin
          rx_remaining <= rx_remaining - 8'd1;
        end else if (rx_sync) begin
          rx_remaining <= rx_word[19:12];
        end
      end
      if (link_leave && !rx_header) begin
        rx_drop <= 1'b1;
      end else if (rx_take && rx_remaining == 8'd1) begin
        rx_drop <= 1'b0;
      end
    end
  end

  // ready counts the words already on their way into the fifo and the queue
  assign ready_next = link_run & ~link_stopping
                    & ({1'b0, request_used} + {{(REQUEST_LOG2 + 1){1'b0}}, rx_take}
                       + {{(REQUEST_LOG2 + 1){1'b0}}, host_rx_ready} < FIFO_WORDS)
                    & ({1'b0, queue_count} + {{(QUEUE_LOG2 + 1){1'b0}}, rx_take}
                       + {{(QUEUE_LOG2 + 1){1'b0}}, host_rx_ready} < QUEUE_WORDS);

  assign boundary = ~host_rx_ready & ~rx_take;

  always_ff @(posedge host_clk or negedge rst_n) begin
    if (!rst_n) begin
      host_rx_ready <= 1'b0;
    end else begin
      host_rx_ready <= ready_next;
    end
  end

  // addresses of requests not yet answered
  assign queue_count           = queue_write_pointer - queue_read_pointer;
  assign queue_count_after_pop = queue_count - queue_pop;
  assign queue_head            = queue_memory[queue_read_pointer[QUEUE_LOG2-1:0]];

  for (genvar row = 0; row < QUEUE_WORDS; row++) begin : g_queue_row
    logic        row_clk;
    logic [11:0] word;

    clock_gate u_gate (
      .clk         (host_clk),
      .enable      (queue_push & (queue_write_pointer[QUEUE_LOG2-1:0] == row)),
      .test_enable (test_enable),
      .gated_clk   (row_clk)
    );

    always_ff @(posedge row_clk) begin
      word <= rx_word[11:0];
    end

    assign queue_memory[row] = word;
  end

  always_ff @(posedge host_clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_write_pointer <= '0;
      queue_read_pointer  <= '0;
    end else begin
      if (queue_push) begin
        queue_write_pointer <= queue_write_pointer + 1'b1;
      end
      if (queue_pop) begin
        queue_read_pointer <= queue_read_pointer + 1'b1;
      end
    end
  end

  // response word counter and source
  assign tx_load     = ~host_tx_valid | host_tx_ready;
  assign tx_take     = host_tx_valid & host_tx_ready;
  assign fill_word   = tx_fill & (tx_remaining != 8'd0);
  assign owed_word   = ~fill_word & (tx_remaining == 8'd0) & (owed != '0);
  assign fifo_word   = ~fill_word & (owed == '0) & link_run & ~link_stopping & (response_available != '0);
  assign fifo_header = tx_remaining == 8'd0;

  assign response_read   = tx_load & fifo_word;
  assign response_retire = tx_take & tx_from_fifo & ~link_hold;

  assign queue_pop = tx_load & (owed_word
                   | (fifo_word & fifo_header & response_data[23:20] == RESPONSE & queue_count != '0));

  always_ff @(posedge host_clk or negedge rst_n) begin
    if (!rst_n) begin
      host_tx_valid <= 1'b0;
      host_tx_data  <= '0;
      tx_remaining  <= '0;
      tx_fill       <= 1'b0;
      tx_from_fifo  <= 1'b0;
      owed          <= '0;
    end else begin
      if (tx_load) begin
        host_tx_valid <= fill_word | owed_word | fifo_word;
        tx_from_fifo  <= fifo_word;
        if (fill_word) begin
          host_tx_data <= PAD_WORD;
          tx_remaining <= tx_remaining - 8'd1;
        end else if (owed_word) begin
          host_tx_data <= {SYNC, RESPONSE, 8'd1, queue_head};
          tx_remaining <= 8'd1;
        end else if (fifo_word) begin
          host_tx_data <= response_data;
          tx_remaining <= fifo_header ? response_data[19:12] : tx_remaining - 8'd1;
        end
      end else if (link_hold) begin
        tx_from_fifo <= 1'b0;
      end

      // a core reset cuts the packet in progress and every request not yet answered
      if (link_leave) begin
        owed <= queue_count_after_pop;
      end else if (tx_load && owed_word) begin
        owed <= owed - 1'b1;
      end

      if (link_leave && tx_remaining != 8'd0) begin
        tx_fill <= 1'b1;
      end else if (tx_load && owed_word) begin
        tx_fill <= 1'b1;
      end else if (tx_load && fifo_word) begin
        tx_fill <= 1'b0;
      end
    end
  end

endmodule
