module host_response #(
  parameter int FIFO_LOG2 = 4
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               test_enable,
  input  logic               clear,
  input  logic               enable,

  input  logic               descriptor_push,
  input  logic [11:0]        descriptor_address,
  input  logic [5:0]         descriptor_data_count,
  input  logic [5:0]         descriptor_words,
  input  logic [3:0]         descriptor_code,
  output logic               descriptor_space,

  input  logic               buffer_write,
  input  logic [31:0]        buffer_data,
  output logic               buffer_space,

  input  logic [1:0]         telemetry_waiting,
  input  logic               telemetry_idle,
  output logic               telemetry_grant,
  input  logic               telemetry_done,
  input  logic               telemetry_write,
  input  logic [31:0]        telemetry_word,

  output logic               response_write,
  output logic [31:0]        response_data,
  input  logic [FIFO_LOG2:0] response_used
);

  // room for eight responses and two full reads, so accesses keep to their frames while telemetry holds the link
  localparam int                   QUEUE_LOG2   = 3;
  localparam int                   QUEUE_WORDS  = 1 << QUEUE_LOG2;
  localparam int                   BUFFER_LOG2  = 6;
  localparam logic [FIFO_LOG2:0]   FIFO_WORDS   = 1 << FIFO_LOG2;
  localparam logic [BUFFER_LOG2:0] BUFFER_WORDS = 1 << BUFFER_LOG2;
  localparam logic [7:0] SYNC         = 8'hA5;
  localparam logic [3:0] RESPONSE     = 4'h8;

  typedef enum logic [2:0] {
    IDLE,
    HEADER,
    STATUS,
    DATA,
    TELEMETRY
  } writer_state_t;

  writer_state_t state;

  // completed responses, each with the telemetry frames that were ready before it
  logic [11:0]         queue_address    [QUEUE_WORDS];
  logic [5:0]          queue_data_count [QUEUE_WORDS];
  logic [5:0]          queue_words      [QUEUE_WORDS];
  logic [3:0]          queue_code       [QUEUE_WORDS];
  logic [1:0]          queue_ahead      [QUEUE_WORDS];
  logic [QUEUE_LOG2:0] queue_write_pointer;
  logic [QUEUE_LOG2:0] queue_read_pointer;
  logic [QUEUE_LOG2:0] queue_count;
  logic        queue_valid;
  logic        queue_pop;
  logic [1:0]  ahead_at_push;

  logic [31:0]          buffer [BUFFER_WORDS];
  logic [BUFFER_LOG2:0] buffer_write_index;
  logic [BUFFER_LOG2:0] buffer_read_index;
  logic [BUFFER_LOG2:0] buffer_used;
  logic                 buffer_read;

  logic [5:0]  data_remaining;
  logic        space;
  logic        writer_write;
  logic [31:0] writer_word;
  logic        start_response;
  logic        start_telemetry;
  logic [QUEUE_LOG2-1:0] head;

  assign head             = queue_read_pointer[QUEUE_LOG2-1:0];
  assign queue_count      = queue_write_pointer - queue_read_pointer;
  assign queue_valid      = queue_count != '0;
  assign descriptor_space = queue_count != (QUEUE_LOG2 + 1)'(QUEUE_WORDS);

  assign buffer_used  = buffer_write_index - buffer_read_index;
  assign buffer_space = buffer_used != BUFFER_WORDS;

  assign space = enable & (response_used < FIFO_WORDS);

  // packet order
  assign start_response  = state == IDLE & enable & queue_valid
                         & (queue_ahead[head] == 2'd0 | telemetry_waiting == 2'd0);
  assign start_telemetry = state == IDLE & enable & ~start_response
                         & telemetry_idle & (telemetry_waiting != 2'd0);
  assign telemetry_grant = start_telemetry;
  assign ahead_at_push   = telemetry_waiting - {1'b0, start_telemetry};

  for (genvar entry = 0; entry < QUEUE_WORDS; entry++) begin : g_queue_entry
    logic        entry_clk;
    logic [11:0] address;
    logic [5:0]  data_count;
    logic [5:0]  words;
    logic [3:0]  code;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (descriptor_push & (queue_write_pointer[QUEUE_LOG2-1:0] == entry)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      address    <= descriptor_address;
      data_count <= descriptor_data_count;
      words      <= descriptor_words;
      code       <= descriptor_code;
    end

    assign queue_address[entry]    = address;
    assign queue_data_count[entry] = data_count;
    assign queue_words[entry]      = words;
    assign queue_code[entry]       = code;
  end

  for (genvar row = 0; row < BUFFER_WORDS; row++) begin : g_buffer_row
    logic        row_clk;
    logic [31:0] word;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (buffer_write & (buffer_write_index[BUFFER_LOG2-1:0] == row)),
      .test_enable (test_enable),
      .gated_clk   (row_clk)
    );

    always_ff @(posedge row_clk) begin
      word <= buffer_data;
    end

    assign buffer[row] = word;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int entry = 0; entry < QUEUE_WORDS; entry++) begin
        queue_ahead[entry] <= '0;
      end
    end else begin
      for (int entry = 0; entry < QUEUE_WORDS; entry++) begin
        if (descriptor_push && queue_write_pointer[QUEUE_LOG2-1:0] == QUEUE_LOG2'(entry)) begin
          queue_ahead[entry] <= ahead_at_push;
        end else if (start_telemetry && queue_ahead[entry] != 2'd0) begin
          queue_ahead[entry] <= queue_ahead[entry] - 2'd1;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_write_pointer <= '0;
      queue_read_pointer  <= '0;
      buffer_write_index  <= '0;
      buffer_read_index   <= '0;
    end else if (clear) begin
      queue_write_pointer <= '0;
      queue_read_pointer  <= '0;
      buffer_write_index  <= '0;
      buffer_read_index   <= '0;
    end else begin
      if (descriptor_push) begin
        queue_write_pointer <= queue_write_pointer + 1'b1;
      end
      if (queue_pop) begin
        queue_read_pointer <= queue_read_pointer + 1'b1;
      end
      if (buffer_write) begin
        buffer_write_index <= buffer_write_index + 1'b1;
      end
      if (buffer_read) begin
        buffer_read_index <= buffer_read_index + 1'b1;
      end
    end
  end

  // response writer
  always_comb begin
    writer_write = 1'b0;
    writer_word  = '0;
    buffer_read  = 1'b0;
    queue_pop    = 1'b0;
    case (state)
      HEADER: begin
        writer_write = space;
        writer_word  = {SYNC, RESPONSE, 8'(queue_data_count[head]) + 8'd1, queue_address[head]};
      end
      STATUS: begin
        writer_write = space;
        writer_word  = {10'd0, queue_words[head], 12'd0, queue_code[head]};
        queue_pop    = space & (queue_data_count[head] == 6'd0);
      end
      DATA: begin
        writer_write = space;
        writer_word  = buffer[buffer_read_index[BUFFER_LOG2-1:0]];
        buffer_read  = space;
        queue_pop    = space & (data_remaining == 6'd1);
      end
      default: begin
        writer_write = 1'b0;
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state          <= IDLE;
      data_remaining <= '0;
    end else if (clear) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (start_response) begin
            state <= HEADER;
          end else if (start_telemetry) begin
            state <= TELEMETRY;
          end
        end
        HEADER: begin
          if (space) begin
            state          <= STATUS;
            data_remaining <= queue_data_count[head];
          end
        end
        STATUS: begin
          if (space) begin
            state <= data_remaining == 6'd0 ? IDLE : DATA;
          end
        end
        DATA: begin
          if (space) begin
            data_remaining <= data_remaining - 6'd1;
            if (data_remaining == 6'd1) begin
              state <= IDLE;
            end
          end
        end
        default: begin
          if (telemetry_done) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  assign response_write = state == TELEMETRY ? telemetry_write & enable : writer_write;
  assign response_data  = state == TELEMETRY ? telemetry_word : writer_word;

endmodule
