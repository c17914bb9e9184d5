// Result queue of 256 words in two 256x32 macros (u_queue_low for bits 31:0, u_queue_high for 63:32,
// both placed at the top), written by one multiplexer in the order symbol record, error record, reply.
// Records are taken only while fewer than 255 words are held, so a reply always finds room. The host
// stream reads ahead into a small buffer so that tvalid stays high every cycle while tready does, and
// leaves through a skid stage whose own ready is registered, so that tready reaches only that stage.
module result_queue (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_enable,

    input  logic        symbol_record_valid,
    input  logic [63:0] symbol_record,
    output logic        symbol_record_ready,
    output logic        record_room,

    input  logic        error_record_valid,
    input  logic [63:0] error_record,
    output logic        error_record_ready,

    input  logic        reply_valid,
    input  logic [63:0] reply,
    output logic        reply_ready,

    output logic        event_window,
    output logic        event_untracked,

    output logic [63:0] host_result_tdata,
    output logic        host_result_tvalid,
    input  logic        host_result_tready,

    output logic        queue_low_p0_enable,
    output logic        queue_low_p0_write,
    output logic [7:0]  queue_low_p0_address,
    output logic [31:0] queue_low_p0_write_data,
    output logic        queue_low_p1_enable,
    output logic [7:0]  queue_low_p1_address,
    input  logic [31:0] queue_low_p1_read_data,

    output logic        queue_high_p0_enable,
    output logic        queue_high_p0_write,
    output logic [7:0]  queue_high_p0_address,
    output logic [31:0] queue_high_p0_write_data,
    output logic        queue_high_p1_enable,
    output logic [7:0]  queue_high_p1_address,
    input  logic [31:0] queue_high_p1_read_data
);

  // A word is held from its write until the host takes it, wherever it is:
  // in the macros, in flight from them, in the read-ahead buffer or in the host stage.
  logic [8:0] held_count;
  logic       reply_room;
  logic       host_pop;
  logic       host_pop_seen;
  logic       stage_pop;

  // write multiplexer
  logic        write_symbol;
  logic        write_error;
  logic        write_reply;
  logic        write_any;
  logic [63:0] write_word;

  assign write_symbol = symbol_record_valid & record_room;
  assign write_error = error_record_valid & record_room & ~symbol_record_valid;
  assign write_reply = reply_valid & reply_room & ~(record_room & (symbol_record_valid | error_record_valid));
  assign write_any = write_symbol | write_error | write_reply;
  assign write_word = write_symbol ? symbol_record : write_error ? error_record : reply;

  assign symbol_record_ready = record_room;
  assign error_record_ready = record_room & ~symbol_record_valid;
  assign reply_ready = reply_room & ~(record_room & (symbol_record_valid | error_record_valid));

  logic [8:0] held_count_next;

  // A word leaves the count a cycle after the host takes it, which keeps tready off this adder.
  assign held_count_next = held_count + {8'd0, write_any} - {8'd0, host_pop_seen};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_count <= 9'd0;
      host_pop_seen <= 1'b0;
      record_room <= 1'b0;
      reply_room <= 1'b0;
      event_window <= 1'b0;
      event_untracked <= 1'b0;
    end else begin
      held_count <= held_count_next;
      host_pop_seen <= host_pop;
      record_room <= held_count_next < 9'd255;
      reply_room <= held_count_next != 9'd256;
      event_window <= write_symbol;
      event_untracked <= write_symbol & symbol_record[35];
    end
  end

  // write port
  logic [8:0]  write_pointer;
  logic        write_enable;
  logic [7:0]  write_address;
  logic [63:0] write_data;
  logic        write_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_enable <= 1'b0;
    end else begin
      write_enable <= write_any;
    end
  end

  // The pointer gates stay open in reset, so the pointers also clear in a simulation whose reset
  // is already low at its start.
  clock_gate u_write_gate (
      .clk(clk),
      .enable(write_any || !rst_n),
      .test_enable(test_enable),
      .gated_clk(write_clk)
  );

  // write pointer and word, gated
  always_ff @(posedge write_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 9'd0;
      write_address <= 8'd0;
    end else if (write_any) begin
      write_pointer <= write_pointer + 9'd1;
      write_address <= write_pointer[7:0];
    end
  end

  always_ff @(posedge write_clk) begin
    if (write_any) begin
      write_data <= write_word;
    end
  end

  assign queue_low_p0_enable = write_enable;
  assign queue_low_p0_write = write_enable;
  assign queue_low_p0_address = write_address;
  assign queue_low_p0_write_data = write_data[31:0];
  assign queue_high_p0_enable = write_enable;
  assign queue_high_p0_write = write_enable;
  assign queue_high_p0_address = write_address;
  assign queue_high_p0_write_data = write_data[63:32];

  // Read ahead. A read decided in cycle c lands in the output register at the
  // end of cycle c+3, so four words of credit keep the stream at full rate.
  // A word becomes readable one cycle after its write is accepted, which puts
  // its read at least one cycle behind its write at the macro pins.
  logic [8:0]  read_pointer;
  logic        read_enable;
  logic [7:0]  read_address;
  logic        read_stage1;
  logic        read_stage2;
  logic        out_valid;
  logic [63:0] out_data;
  logic [1:0]  buffer_count;
  logic [2:0][63:0] buffer_word;
  logic [2:0]  credit_used;
  logic        read_request;
  logic [8:0]  unread_count;
  logic [63:0] arriving_word;

  assign unread_count = write_pointer - read_pointer;
  assign credit_used = {2'd0, out_valid} + {1'b0, buffer_count} + {2'd0, read_enable}
                     + {2'd0, read_stage1} + {2'd0, read_stage2} - {2'd0, stage_pop};
  assign read_request = unread_count != 9'd0 && credit_used != 3'd4;
  assign arriving_word = {queue_high_p1_read_data, queue_low_p1_read_data};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_enable <= 1'b0;
      read_stage1 <= 1'b0;
      read_stage2 <= 1'b0;
    end else begin
      read_enable <= read_request;
      read_stage1 <= read_enable;
      read_stage2 <= read_stage1;
    end
  end

  logic read_clk;

  clock_gate u_read_gate (
      .clk(clk),
      .enable(read_request || !rst_n),
      .test_enable(test_enable),
      .gated_clk(read_clk)
  );

  // read pointer, gated
  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer <= 9'd0;
      read_address <= 8'd0;
    end else if (read_request) begin
      read_pointer <= read_pointer + 9'd1;
      read_address <= read_pointer[7:0];
    end
  end

  assign queue_low_p1_enable = read_enable;
  assign queue_low_p1_address = read_address;
  assign queue_high_p1_enable = read_enable;
  assign queue_high_p1_address = read_address;

  // output register and read-ahead buffer
  logic       out_load;
  logic       from_buffer;
  logic [1:0] buffer_count_next;
  logic [1:0] arriving_slot;

  assign out_load = ~out_valid | stage_pop;
  assign from_buffer = out_load & buffer_count != 2'd0;
  assign buffer_count_next = buffer_count - {1'b0, from_buffer}
                           + {1'b0, read_stage2 & ~(out_load & buffer_count == 2'd0)};
  assign arriving_slot = buffer_count - {1'b0, from_buffer};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      buffer_count <= 2'd0;
    end else begin
      if (out_load) begin
        out_valid <= buffer_count != 2'd0 | read_stage2;
      end
      buffer_count <= buffer_count_next;
    end
  end

  always_ff @(posedge clk) begin
    if (out_load) begin
      out_data <= from_buffer ? buffer_word[0] : arriving_word;
    end
  end

  // A word that arrives goes to the first free slot, after this cycle's shift towards slot 0.
  logic       buffer_arrival;
  logic [2:0] buffer_load;
  logic       buffer_word0_clk;
  logic       buffer_word1_clk;
  logic       buffer_word2_clk;

  assign buffer_arrival = read_stage2 && !(out_load && buffer_count == 2'd0);
  assign buffer_load[0] = from_buffer || (buffer_arrival && arriving_slot == 2'd0);
  assign buffer_load[1] = from_buffer || (buffer_arrival && arriving_slot == 2'd1);
  assign buffer_load[2] = buffer_arrival && arriving_slot == 2'd2;

  clock_gate u_buffer_word0_gate (
      .clk(clk),
      .enable(buffer_load[0]),
      .test_enable(test_enable),
      .gated_clk(buffer_word0_clk)
  );

  clock_gate u_buffer_word1_gate (
      .clk(clk),
      .enable(buffer_load[1]),
      .test_enable(test_enable),
      .gated_clk(buffer_word1_clk)
  );

  clock_gate u_buffer_word2_gate (
      .clk(clk),
      .enable(buffer_load[2]),
      .test_enable(test_enable),
      .gated_clk(buffer_word2_clk)
  );

  // buffer words, gated
  always_ff @(posedge buffer_word0_clk) begin
    if (buffer_load[0]) begin
      buffer_word[0] <= buffer_arrival && arriving_slot == 2'd0 ? arriving_word : buffer_word[1];
    end
  end

  always_ff @(posedge buffer_word1_clk) begin
    if (buffer_load[1]) begin
      buffer_word[1] <= buffer_arrival && arriving_slot == 2'd1 ? arriving_word : buffer_word[2];
    end
  end

  always_ff @(posedge buffer_word2_clk) begin
    if (buffer_load[2]) begin
      buffer_word[2] <= arriving_word;
    end
  end

  // host skid stage
  logic        stage_ready;
  logic        port_valid;
  logic [63:0] port_data;
  logic        skid_valid;
  logic [63:0] skid_data;
  logic        port_load;
  logic        skid_load;
  logic        skid_valid_next;

  assign stage_pop = out_valid & stage_ready;
  assign host_pop = port_valid & host_result_tready;
  assign port_load = ~port_valid | host_pop;
  assign skid_load = stage_pop & ~port_load;
  assign skid_valid_next = skid_valid ? ~port_load : skid_load;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
      skid_valid <= 1'b0;
      stage_ready <= 1'b0;
    end else begin
      if (port_load) begin
        port_valid <= skid_valid | stage_pop;
      end
      skid_valid <= skid_valid_next;
      stage_ready <= ~skid_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (port_load) begin
      port_data <= skid_valid ? skid_data : out_data;
    end
  end

  logic skid_clk;

  clock_gate u_skid_gate (
      .clk(clk),
      .enable(skid_load),
      .test_enable(test_enable),
      .gated_clk(skid_clk)
  );

  // skid word, gated
  always_ff @(posedge skid_clk) begin
    if (skid_load) begin
      skid_data <= out_data;
    end
  end

  assign host_result_tdata = port_data;
  assign host_result_tvalid = port_valid;

endmodule
