module host_parser #(
  parameter int LANES     = 2,
  parameter int FIFO_LOG2 = 4
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               clear,
  input  logic               enable,

  input  logic [31:0]        request_data,
  input  logic [FIFO_LOG2:0] request_available,
  output logic               request_read,

  output logic               item_valid,
  input  logic               item_take,
  output logic               item_error,
  output logic [3:0]         item_code,
  output logic               item_write,
  output logic               item_local,
  output logic [11:0]        item_address,
  output logic [31:0]        item_data,
  output logic               item_first,
  output logic               item_last,
  output logic [11:0]        item_request_address,
  output logic [5:0]         item_length,
  output logic               item_orphan,

  output logic               sync_drop
);

  localparam logic [7:0] SYNC           = 8'hA5;
  localparam logic [3:0] WRITE          = 4'h1;
  localparam logic [3:0] READ           = 4'h2;
  localparam logic [3:0] UNKNOWN_OPCODE = 4'd2;
  localparam logic [3:0] OUT_OF_RANGE   = 4'd3;
  localparam logic [3:0] BAD_LENGTH     = 4'd4;
  localparam int         MAX_WORDS      = 32;

  typedef enum logic [2:0] {
    HEADER,
    DECODE,
    LENGTH,
    CHECK,
    WRITE_WORDS,
    READ_WORDS,
    ERROR,
    DISCARD
  } parser_state_t;

  parser_state_t state;

  logic [3:0]  opcode;
  logic [7:0]  count;
  logic [11:0] request_address;
  logic [5:0]  length;
  logic [7:0]  remaining;
  logic [11:0] address;
  logic        first;
  logic [3:0]  code;

  logic        word_ready;
  logic        write_length_bad;
  logic        read_length_bad;
  logic        write_in_range;
  logic        read_in_range;
  logic        local_address;

  logic        header_take;
  logic        address_load;
  logic        check_load;
  logic        item_next;
  logic        item_load;
  logic        header_clk;
  logic        address_clk;
  logic        check_clk;
  logic        item_clk;

  logic [11:0] held_address;
  logic [31:0] held_data;
  logic [11:0] held_request_address;
  logic [5:0]  held_length;
  logic [3:0]  held_code;
  logic        held_local;
  logic        held_first;
  logic        held_last;

  // mapped regions: globals, carriers, loop state, then one table and one history per lane
  function automatic logic [3:0] region(input logic [12:0] word_address);
    if (word_address[12]) begin
      return 4'd0;
    end else if (word_address < 13'h00C) begin
      return 4'd1;
    end else if (word_address >= 13'h100 && word_address < 13'h100 + 13'(128 * LANES)) begin
      return 4'd2;
    end else if (word_address[11:8] == 4'h3) begin
      return 4'd3;
    end else if (word_address >= 13'h400 && word_address < 13'h400 + 13'(512 * LANES)) begin
      return 4'd4 + 4'(word_address[11:9] - 3'd2);
    end else if (word_address >= 13'hA00 && word_address < 13'hA00 + 13'(512 * LANES)) begin
      return 4'd8 + 4'(word_address[11:9] - 3'd5);
    end
    return 4'd0;
  endfunction

  function automatic logic in_range(input logic [11:0] start, input logic [5:0] words);
    logic [12:0] last;
    last = {1'b0, start} + 13'(words) - 13'd1;
    return region({1'b0, start}) != 4'd0 && region({1'b0, start}) == region(last);
  endfunction

  // a header waits until the access before it has been issued, so that sync drops count in order
  assign word_ready       = request_available != '0;
  assign write_length_bad = count == 8'd0 || count > 8'(MAX_WORDS);
  assign read_length_bad  = length == 6'd0 || length > 6'(MAX_WORDS);
  assign write_in_range   = in_range(request_address, count[5:0]);
  assign read_in_range    = in_range(request_address, length);

  // alpha, tau and the telemetry drop count belong to the engine
  assign local_address = address < 12'h00C && address != 12'h007 && address != 12'h008 && address != 12'h00A;

  always_comb begin
    request_read = 1'b0;
    sync_drop    = 1'b0;
    if (enable) begin
      case (state)
        HEADER: begin
          request_read = word_ready & ~item_valid;
          sync_drop    = word_ready & ~item_valid & (request_data[31:24] != SYNC);
        end
        LENGTH, DISCARD: begin
          request_read = word_ready;
        end
        DECODE: begin
          request_read = word_ready & (opcode == READ) & (count == 8'd1);
        end
        WRITE_WORDS: begin
          request_read = word_ready & ~item_valid;
        end
        default: begin
          request_read = 1'b0;
        end
      endcase
    end
  end

  // register loads
  assign header_take = enable & ~clear & (state == HEADER) & word_ready & ~item_valid
                     & (request_data[31:24] == SYNC);

  always_comb begin
    case (state)
      WRITE_WORDS:       item_next = word_ready;
      READ_WORDS, ERROR: item_next = 1'b1;
      CHECK:             item_next = ~read_length_bad & read_in_range;
      default:           item_next = 1'b0;
    endcase
  end

  assign item_load    = enable & ~clear & ~item_take & ~item_valid & item_next;
  assign address_load = enable & ~clear & ((state == DECODE) | (~item_valid & item_next & (state != ERROR)));
  assign check_load   = enable & ~clear & ((state == DECODE) | ((state == LENGTH) & word_ready)
                      | ((state == CHECK) & (read_length_bad | ~read_in_range)));

  clock_gate u_header_gate (
    .clk         (clk),
    .enable      (header_take),
    .test_enable (scan_en),
    .gated_clk   (header_clk)
  );

  clock_gate u_address_gate (
    .clk         (clk),
    .enable      (address_load),
    .test_enable (scan_en),
    .gated_clk   (address_clk)
  );

  clock_gate u_check_gate (
    .clk         (clk),
    .enable      (check_load),
    .test_enable (scan_en),
    .gated_clk   (check_clk)
  );

  clock_gate u_item_gate (
    .clk         (clk),
    .enable      (item_load),
    .test_enable (scan_en),
    .gated_clk   (item_clk)
  );

  // header fields
  always_ff @(posedge header_clk) begin
    opcode          <= request_data[23:20];
    count           <= request_data[19:12];
    request_address <= request_data[11:0];
  end

  // next word address
  always_ff @(posedge address_clk) begin
    address <= state == DECODE ? request_address : address + 12'd1;
  end

  // read length and error code, each loaded in its own states
  always_ff @(posedge check_clk) begin
    case (state)
      DECODE: begin
        length <= '0;
        if (opcode == WRITE) begin
          if (write_length_bad) begin
            code <= BAD_LENGTH;
          end else if (!write_in_range) begin
            code <= OUT_OF_RANGE;
          end
        end else if (opcode == READ) begin
          if (count != 8'd1) begin
            code <= BAD_LENGTH;
          end else if (word_ready) begin
            length <= request_data[5:0];
          end
        end else begin
          code <= UNKNOWN_OPCODE;
        end
      end
      LENGTH: begin
        if (word_ready) begin
          length <= request_data[5:0];
        end
      end
      CHECK: begin
        if (read_length_bad) begin
          code <= BAD_LENGTH;
        end else if (!read_in_range) begin
          code <= OUT_OF_RANGE;
        end
      end
      default: begin
      end
    endcase
  end

  // command state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state     <= HEADER;
      remaining <= '0;
      first     <= 1'b0;
    end else if (clear) begin
      state     <= HEADER;
      remaining <= '0;
      first     <= 1'b0;
    end else if (enable) begin
      case (state)
        HEADER: begin
          if (word_ready && !item_valid && request_data[31:24] == SYNC) begin
            state <= DECODE;
          end
        end
        DECODE: begin
          remaining <= count;
          first     <= 1'b1;
          if (opcode == WRITE) begin
            if (write_length_bad || !write_in_range) begin
              state <= ERROR;
            end else begin
              state <= WRITE_WORDS;
            end
          end else if (opcode == READ) begin
            if (count != 8'd1) begin
              state <= ERROR;
            end else if (word_ready) begin
              remaining <= '0;
              state     <= CHECK;
            end else begin
              state <= LENGTH;
            end
          end else begin
            state <= ERROR;
          end
        end
        LENGTH: begin
          if (word_ready) begin
            remaining <= '0;
            state     <= CHECK;
          end
        end
        CHECK: begin
          if (read_length_bad || !read_in_range) begin
            state <= ERROR;
          end else if (!item_valid) begin
            remaining <= {2'b00, length} - 8'd1;
            first     <= 1'b0;
            state     <= length == 6'd1 ? HEADER : READ_WORDS;
          end
        end
        WRITE_WORDS, READ_WORDS: begin
          if (!item_valid && (state == READ_WORDS || word_ready)) begin
            remaining <= remaining - 8'd1;
            first     <= 1'b0;
            if (remaining == 8'd1) begin
              state <= HEADER;
            end
          end
        end
        ERROR: begin
          if (!item_valid) begin
            state <= remaining == 8'd0 ? HEADER : DISCARD;
          end
        end
        default: begin
          if (word_ready) begin
            remaining <= remaining - 8'd1;
            if (remaining == 8'd1) begin
              state <= HEADER;
            end
          end
        end
      endcase
    end
  end

  // one access or error at a time for the executor
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      item_valid  <= 1'b0;
      item_error  <= 1'b0;
      item_write  <= 1'b0;
      item_orphan <= 1'b0;
    end else if (item_take) begin
      item_valid <= 1'b0;
    end else if (clear) begin
      // a write already held is still carried out, with no response
      item_valid  <= item_valid & item_write & ~item_error;
      item_orphan <= 1'b1;
    end else if (enable && !item_valid) begin
      item_orphan <= 1'b0;
      item_valid  <= item_next;
      case (state)
        WRITE_WORDS: begin
          item_error <= 1'b0;
          item_write <= 1'b1;
        end
        READ_WORDS, CHECK: begin
          item_error <= 1'b0;
          item_write <= 1'b0;
        end
        ERROR: begin
          item_error <= 1'b1;
          item_write <= 1'b0;
        end
        default: begin
        end
      endcase
    end
  end

  always_ff @(posedge item_clk) begin
    held_request_address <= request_address;
    held_length          <= length;
    held_address         <= address;
    held_local           <= local_address;
    held_first           <= first;
    held_last            <= state == CHECK ? length == 6'd1 : remaining == 8'd1;
    held_code            <= code;
    held_data            <= request_data;
  end

  // the held fields are shown only with item_valid, so that the loads in other cycles stay inside
  assign item_request_address = item_valid ? held_request_address : '0;
  assign item_length          = item_valid ? held_length : '0;
  assign item_address         = item_valid ? held_address : '0;
  assign item_local           = item_valid & held_local;
  assign item_first           = item_valid & held_first;
  assign item_last            = item_valid & held_last;
  assign item_code            = item_valid ? held_code : '0;
  assign item_data            = item_valid ? held_data : '0;

endmodule
