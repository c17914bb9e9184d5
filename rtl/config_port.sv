// Configuration port. Packets from the host are parsed one word a cycle behind a skid buffer, and each
// packet gives exactly one reply to the result queue: a status reply, or a configuration error reply for
// a malformed packet, which is read to tlast first. Table reads and clears are passed to the classifier
// by request and acknowledge. The settings registers sit on their own gated clock, enabled by writes.
module config_port (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_enable,

    input  logic [31:0] host_config_tdata,
    input  logic        host_config_tlast,
    input  logic        host_config_tvalid,
    output logic        host_config_tready,

    output logic        reply_valid,
    output logic [63:0] reply,
    input  logic        reply_ready,

    output logic        table_request,
    output logic        table_request_clear,
    output logic        table_request_all,
    output logic [3:0]  table_request_entry,
    input  logic        table_acknowledge,
    input  logic [31:0] table_read_data,
    input  logic [31:0] table_status,

    input  logic        event_window,
    input  logic        event_untracked,
    input  logic        event_cancellation,
    input  logic        event_dropped,
    input  logic        event_tag_error,
    input  logic [1:0]  event_orphan,
    input  logic [1:0]  event_lost_records,

    output logic [1:0]  max_passes,
    output logic [3:0]  timeout_ticks,
    output logic [23:0] tick_period,
    output logic [4:0]  tolerance
);

  localparam logic [3:0] OPCODE_WRITE = 4'd1;
  localparam logic [3:0] OPCODE_READ = 4'd2;
  localparam logic [3:0] OPCODE_TABLE_READ = 4'd3;
  localparam logic [3:0] OPCODE_TABLE_CLEAR = 4'd4;
  localparam logic [3:0] OPCODE_CLEAR_COUNTERS = 4'd5;

  localparam logic [7:0] ADDRESS_IDENT = 8'h00;
  localparam logic [7:0] ADDRESS_CONTROL = 8'h01;
  localparam logic [7:0] ADDRESS_TIMEOUT = 8'h02;
  localparam logic [7:0] ADDRESS_TOLERANCE = 8'h03;
  localparam logic [7:0] ADDRESS_TABLE_STATUS = 8'h18;

  localparam logic [31:0] IDENT_VALUE = 32'h43520001;

  // input skid buffer
  logic        config_ready;
  logic        word_accept;
  logic        word_take;
  logic [32:0] word_in;
  logic        buffer_valid;
  logic [32:0] buffer_data;
  logic        skid_valid;
  logic [32:0] skid_data;
  logic        buffer_load;
  logic        skid_load;
  logic        skid_valid_next;

  assign word_in = {host_config_tlast, host_config_tdata};
  assign word_accept = host_config_tvalid & config_ready;
  assign buffer_load = word_take | ~buffer_valid;
  assign skid_load = word_accept & ~buffer_load;
  assign skid_valid_next = skid_valid ? ~word_take : skid_load;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_valid <= 1'b0;
      skid_valid <= 1'b0;
      config_ready <= 1'b0;
    end else begin
      if (buffer_load) begin
        buffer_valid <= skid_valid | word_accept;
      end
      skid_valid <= skid_valid_next;
      config_ready <= ~skid_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (buffer_load) begin
      buffer_data <= skid_valid ? skid_data : word_in;
    end
  end

  logic skid_clk;

  clock_gate u_skid_gate (
      .clk        (clk),
      .enable     (skid_load),
      .test_enable(test_enable),
      .gated_clk  (skid_clk)
  );

  // skid word, gated
  always_ff @(posedge skid_clk) begin
    if (skid_load) begin
      skid_data <= word_in;
    end
  end

  assign host_config_tready = config_ready;

  logic [31:0] word;
  logic        word_last;

  assign word = buffer_data[31:0];
  assign word_last = buffer_data[32];

  // packet parser
  typedef enum logic [1:0] {
    PARSE_HEADER,
    PARSE_WRITE_DATA,
    PARSE_DRAIN,
    PARSE_TABLE
  } parse_state_t;

  parse_state_t parse_state;
  logic [7:0]   request_address;

  logic [3:0]   header_opcode;
  logic [7:0]   header_address;
  logic         reply_free;

  assign header_opcode = word[31:28];
  assign header_address = word[27:20];
  assign reply_free = ~reply_valid;

  // The parser only moves while the reply register is empty, so every packet
  // finds room for its reply and replies leave in request order.
  assign word_take = buffer_valid & reply_free & parse_state != PARSE_TABLE;

  // address decode
  logic [7:0]  decode_address;
  logic        counter_address;
  logic        readable;
  logic        writable;
  logic [31:0] read_value;

  assign decode_address = parse_state == PARSE_HEADER ? header_address : request_address;
  assign counter_address = decode_address[7:3] == 5'b00010;
  assign writable = decode_address == ADDRESS_CONTROL
                  || decode_address == ADDRESS_TIMEOUT
                  || decode_address == ADDRESS_TOLERANCE;
  assign readable = writable || counter_address
                  || decode_address == ADDRESS_IDENT
                  || decode_address == ADDRESS_TABLE_STATUS;

  // header checks
  logic table_entry_good;
  logic header_good;

  assign table_entry_good = header_address[7:4] == 4'd0
                          || (header_opcode == OPCODE_TABLE_CLEAR && header_address == 8'hff);
  assign header_good = word_last && (header_opcode == OPCODE_READ && readable
                                     || header_opcode == OPCODE_TABLE_READ && table_entry_good
                                     || header_opcode == OPCODE_TABLE_CLEAR && table_entry_good
                                     || header_opcode == OPCODE_CLEAR_COUNTERS);

  // actions of this cycle
  logic header_take;
  logic data_take;
  logic do_read;
  logic do_write;
  logic do_table;
  logic do_clear_counters;
  logic do_malformed;
  logic table_done;

  assign header_take = word_take & parse_state == PARSE_HEADER;
  assign data_take = word_take & parse_state == PARSE_WRITE_DATA;
  assign do_read = header_take & header_good & header_opcode == OPCODE_READ;
  assign do_table = header_take & header_good
                  & (header_opcode == OPCODE_TABLE_READ | header_opcode == OPCODE_TABLE_CLEAR);
  assign do_clear_counters = header_take & header_good & header_opcode == OPCODE_CLEAR_COUNTERS;
  assign do_write = data_take & word_last & writable;
  assign do_malformed = header_take & word_last & ~header_good
                      | data_take & word_last & ~writable
                      | word_take & parse_state == PARSE_DRAIN & word_last;
  assign table_done = parse_state == PARSE_TABLE & table_acknowledge;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      parse_state <= PARSE_HEADER;
    end else begin
      case (parse_state)
        PARSE_HEADER: begin
          if (header_take) begin
            if (header_opcode == OPCODE_WRITE && !word_last) begin
              parse_state <= PARSE_WRITE_DATA;
            end else if (!word_last) begin
              parse_state <= PARSE_DRAIN;
            end else if (do_table) begin
              parse_state <= PARSE_TABLE;
            end
          end
        end
        PARSE_WRITE_DATA: begin
          if (data_take) begin
            parse_state <= word_last ? PARSE_HEADER : PARSE_DRAIN;
          end
        end
        PARSE_DRAIN: begin
          if (word_take && word_last) begin
            parse_state <= PARSE_HEADER;
          end
        end
        default: begin
          if (table_acknowledge) begin
            parse_state <= PARSE_HEADER;
          end
        end
      endcase
    end
  end

  logic header_clk;

  clock_gate u_header_gate (
      .clk        (clk),
      .enable     (header_take),
      .test_enable(test_enable),
      .gated_clk  (header_clk)
  );

  // header fields, gated
  always_ff @(posedge header_clk) begin
    if (header_take) begin
      request_address <= header_address;
    end
  end

  // table request to the classifier
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_request <= 1'b0;
      table_request_clear <= 1'b0;
      table_request_all <= 1'b0;
      table_request_entry <= 4'd0;
    end else if (do_table) begin
      table_request <= 1'b1;
      table_request_clear <= header_opcode == OPCODE_TABLE_CLEAR;
      table_request_all <= header_address == 8'hff;
      table_request_entry <= header_address[3:0] & {4{header_address != 8'hff}};
    end else if (table_acknowledge) begin
      table_request <= 1'b0;
    end
  end

  // settings registers on the gated clock
  logic        settings_clock;
  logic [4:0]  control_value;
  logic [3:0]  timeout_value;
  logic [23:0] period_value;
  logic [4:0]  tolerance_value;

  clock_gate u_settings_gate (
      .clk        (clk),
      .enable     (do_write || !rst_n),
      .test_enable(test_enable),
      .gated_clk  (settings_clock)
  );

  always_ff @(posedge settings_clock or negedge rst_n) begin
    if (!rst_n) begin
      control_value <= 5'd3;
      timeout_value <= 4'd4;
      period_value <= 24'h055000;
      tolerance_value <= 5'd4;
    end else if (do_write) begin
      if (request_address == ADDRESS_CONTROL) begin
        control_value <= word[4:0];
      end
      if (request_address == ADDRESS_TIMEOUT) begin
        timeout_value <= word[3:0];
        period_value <= word[31:8];
      end
      if (request_address == ADDRESS_TOLERANCE) begin
        tolerance_value <= word[4:0];
      end
    end
  end

  assign max_passes = control_value[1:0] == 2'd0 ? 2'd1 : control_value[1:0];
  assign timeout_ticks = timeout_value;
  assign tick_period = period_value;
  assign tolerance = tolerance_value;

  // counters, 0x10 to 0x17
  logic [15:0] counter [8];
  logic [1:0]  counter_increment [8];
  logic        event_config_error;

  assign event_config_error = do_malformed;
  assign counter_increment[0] = {1'b0, event_window};
  assign counter_increment[1] = {1'b0, event_dropped};
  assign counter_increment[2] = {1'b0, event_tag_error};
  assign counter_increment[3] = event_orphan;
  assign counter_increment[4] = {1'b0, event_untracked};
  assign counter_increment[5] = {1'b0, event_cancellation};
  assign counter_increment[6] = event_lost_records;
  assign counter_increment[7] = {1'b0, event_config_error};

  // An event in the cycle of a clear is counted after it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 8; i++) begin
        counter[i] <= 16'd0;
      end
    end else begin
      for (int i = 0; i < 8; i++) begin
        counter[i] <= (do_clear_counters ? 16'd0 : counter[i]) + {14'd0, counter_increment[i]};
      end
    end
  end

  // register read
  always_comb begin
    read_value = 32'd0;
    if (counter_address) begin
      read_value = {16'd0, counter[decode_address[2:0]]};
    end
    case (decode_address)
      ADDRESS_IDENT: read_value = IDENT_VALUE;
      ADDRESS_CONTROL: read_value = {27'd0, control_value};
      ADDRESS_TIMEOUT: read_value = {period_value, 4'd0, timeout_value};
      ADDRESS_TOLERANCE: read_value = {27'd0, tolerance_value};
      ADDRESS_TABLE_STATUS: read_value = table_status;
      default: ;
    endcase
  end

  // reply register
  logic [3:0]  reply_type;
  logic [3:0]  reply_opcode;
  logic [7:0]  reply_address;
  logic [15:0] reply_sequence;
  logic [31:0] reply_data;
  logic        reply_load;

  assign reply_load = do_read | do_write | do_clear_counters | do_malformed | table_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reply_valid <= 1'b0;
    end else if (reply_load) begin
      reply_valid <= 1'b1;
    end else if (reply_ready) begin
      reply_valid <= 1'b0;
    end
  end

  always_ff @(posedge header_clk) begin
    if (header_take) begin
      reply_opcode <= header_opcode;
      reply_address <= header_address;
      reply_sequence <= word[15:0];
    end
  end

  logic reply_clk;

  clock_gate u_reply_gate (
      .clk        (clk),
      .enable     (reply_load),
      .test_enable(test_enable),
      .gated_clk  (reply_clk)
  );

  // reply word, gated
  always_ff @(posedge reply_clk) begin
    if (reply_load) begin
      reply_type <= do_malformed ? 4'd4 : 4'd2;
      reply_data <= do_malformed ? 32'd0
                  : do_write ? word
                  : do_read ? read_value
                  : table_done && !table_request_clear ? table_read_data
                  : 32'd0;
    end
  end

  assign reply = {reply_type, reply_opcode, reply_address, reply_sequence, reply_data};

endmodule
