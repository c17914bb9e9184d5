// Window ingress from the demodulator bank. Descriptors wait in a three-entry FIFO, and the first sample
// of each window is matched by its tag against those held, oldest first. The first match is used and every
// older descriptor is dropped as an orphan, a window that matches none is dropped alone, and the oldest
// is also dropped when a fourth descriptor has waited 4,096 cycles for a window that is not offered.
// Good windows go to the free sample bank and on to the pass sequencer, and every drop is reported
// through a four-entry error FIFO.
module window_ingress (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_enable,

    input  logic [63:0] demod_desc_tdata,
    input  logic        demod_desc_tvalid,
    output logic        demod_desc_tready,

    input  logic [31:0] demod_sample_tdata,
    input  logic [7:0]  demod_sample_tuser,
    input  logic        demod_sample_tlast,
    input  logic        demod_sample_tvalid,
    output logic        demod_sample_tready,

    output logic        sample_write_enable,
    output logic        sample_write_bank,
    output logic [8:0]  sample_write_address,
    output logic [31:0] sample_write_data,

    output logic        window_valid,
    output logic        window_bank,
    output logic [63:0] window_descriptor,
    input  logic        window_ready,
    input  logic        window_release,
    input  logic        window_release_bank,

    output logic        error_record_valid,
    output logic [63:0] error_record,
    input  logic        error_record_ready,

    output logic        event_dropped,
    output logic        event_tag_error,
    output logic [1:0]  event_orphan,
    output logic [1:0]  event_lost_records
);

  localparam logic [2:0] CODE_SF = 3'd1;
  localparam logic [2:0] CODE_LENGTH = 3'd2;
  localparam logic [2:0] CODE_TAG = 3'd3;
  localparam logic [2:0] CODE_ORPHAN = 3'd4;

  // Descriptors are held without their reserved bits 31:29.
  function automatic logic [60:0] pack_descriptor(input logic [63:0] descriptor);
    return {descriptor[63:32], descriptor[28:0]};
  endfunction

  function automatic logic [7:0] descriptor_tag(input logic [60:0] descriptor);
    return {descriptor[3:0], descriptor[9:8], descriptor[17:16]};
  endfunction

  // descriptor FIFO, entry 0 is the head
  logic [2:0][60:0] descriptor_entry;
  logic [1:0]  descriptor_count;
  logic [1:0]  descriptor_count_next;
  logic [1:0]  descriptor_remaining;
  logic [1:0]  descriptor_pop;
  logic [1:0]  match_pop;
  logic        descriptor_accept;
  logic        descriptor_push;
  logic [60:0] arriving_descriptor;
  logic [2:0]  descriptor_total_next;
  logic        descriptor_ready;
  logic        release_due;

  // A descriptor is registered at the port and joins the FIFO in the next cycle, so the port
  // only drives an enable. It still counts as held there, and no first sample can reach the
  // match before it joins.
  assign descriptor_accept = demod_desc_tvalid & descriptor_ready;
  assign descriptor_remaining = descriptor_count - descriptor_pop;
  assign descriptor_count_next = descriptor_remaining + {1'b0, descriptor_push};
  assign descriptor_total_next = {1'b0, descriptor_count_next} + {2'b00, descriptor_accept};

  logic arriving_descriptor_clk;

  clock_gate u_arriving_descriptor_gate (
      .clk(clk),
      .enable(descriptor_accept),
      .test_enable(test_enable),
      .gated_clk(arriving_descriptor_clk)
  );

  // port register, gated
  always_ff @(posedge arriving_descriptor_clk) begin
    if (descriptor_accept) begin
      arriving_descriptor <= pack_descriptor(demod_desc_tdata);
    end
  end

  // The descriptors that a first sample uses or drops leave the FIFO in the next cycle, from a
  // register, to keep the tag match off the shift path. No window starts in that cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      descriptor_count <= 2'd0;
      descriptor_push <= 1'b0;
      descriptor_ready <= 1'b0;
      descriptor_pop <= 2'd0;
    end else begin
      descriptor_count <= descriptor_count_next;
      descriptor_push <= descriptor_accept;
      descriptor_ready <= descriptor_total_next < 3'd3;
      descriptor_pop <= release_due ? 2'd1 : match_pop;
    end
  end

  // A push lands behind what is left after this cycle's pop. It never finds the FIFO full,
  // because ready is low whenever three are held.
  logic [2:0]  entry_push;
  logic [2:0]  entry_load;
  logic [60:0] entry_next [3];
  logic        descriptor_entry0_clk;
  logic        descriptor_entry1_clk;
  logic        descriptor_entry2_clk;

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      entry_push[i] = descriptor_push && descriptor_remaining == 2'(i);
    end
  end

  assign entry_load[0] = descriptor_pop == 2'd1 || descriptor_pop == 2'd2 || entry_push[0];
  assign entry_load[1] = descriptor_pop == 2'd1 || entry_push[1];
  assign entry_load[2] = entry_push[2];

  assign entry_next[0] = entry_push[0] ? arriving_descriptor
                       : descriptor_pop == 2'd1 ? descriptor_entry[1] : descriptor_entry[2];
  assign entry_next[1] = entry_push[1] ? arriving_descriptor : descriptor_entry[2];
  assign entry_next[2] = arriving_descriptor;

  clock_gate u_descriptor_entry0_gate (
      .clk(clk),
      .enable(entry_load[0]),
      .test_enable(test_enable),
      .gated_clk(descriptor_entry0_clk)
  );

  clock_gate u_descriptor_entry1_gate (
      .clk(clk),
      .enable(entry_load[1]),
      .test_enable(test_enable),
      .gated_clk(descriptor_entry1_clk)
  );

  clock_gate u_descriptor_entry2_gate (
      .clk(clk),
      .enable(entry_load[2]),
      .test_enable(test_enable),
      .gated_clk(descriptor_entry2_clk)
  );

  // descriptor entries, gated
  always_ff @(posedge descriptor_entry0_clk) begin
    if (entry_load[0]) begin
      descriptor_entry[0] <= entry_next[0];
    end
  end

  always_ff @(posedge descriptor_entry1_clk) begin
    if (entry_load[1]) begin
      descriptor_entry[1] <= entry_next[1];
    end
  end

  always_ff @(posedge descriptor_entry2_clk) begin
    if (entry_load[2]) begin
      descriptor_entry[2] <= entry_next[2];
    end
  end

  assign demod_desc_tready = descriptor_ready;

  // sample skid buffer
  logic        sample_ready;
  logic        sample_accept;
  logic        sample_take;
  logic [40:0] sample_in;
  logic        buffer_valid;
  logic [40:0] buffer_data;
  logic        skid_valid;
  logic [40:0] skid_data;
  logic        buffer_load;
  logic        skid_load;
  logic        skid_valid_next;

  assign sample_in = {demod_sample_tlast, demod_sample_tuser, demod_sample_tdata};
  assign sample_accept = demod_sample_tvalid & sample_ready;
  assign buffer_load = sample_take | ~buffer_valid;
  assign skid_load = sample_accept & ~buffer_load;
  assign skid_valid_next = skid_valid ? ~sample_take : skid_load;

  // A window's first sample is accepted only once the window can start, so the port stalls
  // between windows and never inside one.
  logic port_boundary;
  logic port_boundary_next;
  logic start_open;

  assign port_boundary_next = sample_accept ? demod_sample_tlast : port_boundary;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_valid <= 1'b0;
      skid_valid <= 1'b0;
      sample_ready <= 1'b0;
      port_boundary <= 1'b1;
    end else begin
      if (buffer_load) begin
        buffer_valid <= skid_valid | sample_accept;
      end
      skid_valid <= skid_valid_next;
      sample_ready <= ~skid_valid_next & (~port_boundary_next | start_open);
      port_boundary <= port_boundary_next;
    end
  end

  always_ff @(posedge clk) begin
    if (buffer_load) begin
      buffer_data <= skid_valid ? skid_data : sample_in;
    end
  end

  logic skid_clk;

  clock_gate u_skid_gate (
      .clk(clk),
      .enable(skid_load),
      .test_enable(test_enable),
      .gated_clk(skid_clk)
  );

  // skid sample, gated
  always_ff @(posedge skid_clk) begin
    if (skid_load) begin
      skid_data <= sample_in;
    end
  end

  assign demod_sample_tready = sample_ready;

  // descriptor release after a long wait
  logic [11:0] release_count;
  logic        release_wait;
  logic        release_restart;

  // A cycle counts when three descriptors are held, a fourth is offered and the port waits for a
  // first sample that is not offered. The count holds in any other cycle and restarts when a
  // descriptor enters or leaves or a window starts. The 4,096th counted cycle drops the oldest
  // descriptor through the orphan path.
  assign release_wait = ~descriptor_ready & demod_desc_tvalid & sample_ready & port_boundary
                      & ~demod_sample_tvalid;
  assign release_restart = descriptor_accept | sample_accept & port_boundary | descriptor_pop != 2'd0;
  assign release_due = release_wait & release_count == 12'hfff;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      release_count <= 12'd0;
    end else if (release_restart) begin
      release_count <= 12'd0;
    end else if (release_wait) begin
      release_count <= release_count + 12'd1;
    end
  end

  logic [31:0] sample_data;
  logic [7:0]  sample_tag;
  logic        sample_last;

  assign sample_data = buffer_data[31:0];
  assign sample_tag = buffer_data[39:32];
  assign sample_last = buffer_data[40];

  // sample bank ownership
  logic [1:0]  bank_ready;
  logic [1:0]  bank_taken;
  logic        fill_bank;
  logic        offer_bank;
  logic [1:0][60:0] bank_descriptor;
  logic        fill_bank_free;
  logic        window_take;

  assign fill_bank_free = ~bank_ready[fill_bank] & ~bank_taken[fill_bank];
  assign window_take = window_valid & window_ready;

  // window state
  typedef enum logic [1:0] {
    WINDOW_START,
    WINDOW_FILL,
    WINDOW_DRAIN
  } window_state_t;

  window_state_t window_state;
  logic [8:0]    sample_index;
  logic [8:0]    last_index;

  // tag match on the first sample, oldest first
  logic [2:0]  tag_match;
  logic [2:0]  entry_sf_good;
  logic [1:0]  matched_position;
  logic [60:0] matched_descriptor;
  logic        descriptor_matched;
  logic [3:0]  matched_sf;
  logic        matched_sf_good;
  logic [8:0]  matched_last_index;
  logic        window_start;

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      tag_match[i] = descriptor_count > 2'(i) && sample_tag == descriptor_tag(descriptor_entry[i]);
      entry_sf_good[i] = descriptor_entry[i][7:4] >= 4'd7 && descriptor_entry[i][7:4] <= 4'd9;
    end
  end

  assign descriptor_matched = |tag_match;
  assign matched_position = tag_match[0] ? 2'd0 : tag_match[1] ? 2'd1 : 2'd2;
  assign matched_descriptor = descriptor_entry[matched_position];
  assign matched_sf = matched_descriptor[7:4];
  assign matched_sf_good = entry_sf_good[matched_position];
  assign matched_last_index = {matched_sf == 4'd9, matched_sf >= 4'd8, 7'h7f};

  // No first sample is let in right behind a one-sample window. That window's match pops the
  // FIFO a cycle later, which would hold the new first sample in the buffer and drop tready
  // inside the new window.
  // A first sample waits only for a descriptor that is offered. With none held, arriving or
  // offered, it is let in and matched against none, so a window that the bank sends ahead of its
  // next descriptor (the remainder of a window cut by a core reset) is dropped by its tag.
  assign window_start = window_state == WINDOW_START;
  assign start_open = window_start & ~buffer_valid & ~skid_valid & ~sample_accept & fill_bank_free
                    & (descriptor_remaining != 2'd0 | descriptor_push | ~demod_desc_tvalid);
  assign sample_take = buffer_valid & (~window_start
                     | (descriptor_pop == 2'd0 & (descriptor_count != 2'd0 | ~descriptor_push) & fill_bank_free));
  assign match_pop = sample_take & window_start & descriptor_matched ? matched_position + 2'd1 : 2'd0;

  // window outcome for this sample
  logic       start_good;
  logic       index_at_end;
  logic       write_sample;
  logic       window_good;
  logic       error_sf;
  logic       error_tag;
  logic       error_length;
  logic [1:0] orphan_count;

  assign start_good = window_start & descriptor_matched & matched_sf_good;
  assign index_at_end = sample_index == last_index;
  assign write_sample = sample_take & (start_good | window_state == WINDOW_FILL);
  assign window_good = sample_take & window_state == WINDOW_FILL & sample_last & index_at_end;
  assign orphan_count = release_due ? 2'd1
                      : sample_take & window_start & descriptor_matched ? matched_position : 2'd0;
  assign error_tag = sample_take & window_start & ~descriptor_matched;
  assign error_sf = sample_take & window_start & descriptor_matched & ~matched_sf_good;
  assign error_length = sample_take & (start_good & sample_last
                      | window_state == WINDOW_FILL & (sample_last ^ index_at_end));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_state <= WINDOW_START;
      sample_index <= 9'd0;
      last_index <= 9'd0;
    end else if (sample_take) begin
      case (window_state)
        WINDOW_START: begin
          sample_index <= 9'd1;
          last_index <= matched_last_index;
          if (!sample_last) begin
            window_state <= start_good ? WINDOW_FILL : WINDOW_DRAIN;
          end
        end
        WINDOW_FILL: begin
          sample_index <= sample_index + 9'd1;
          if (sample_last) begin
            window_state <= WINDOW_START;
          end else if (index_at_end) begin
            window_state <= WINDOW_DRAIN;
          end
        end
        default: begin
          if (sample_last) begin
            window_state <= WINDOW_START;
          end
        end
      endcase
    end
  end

  // The matched descriptor is written straight into the free bank's slot. The
  // sequencer reads it from there, and so does a later length error record.
  logic [1:0] bank_descriptor_load;
  logic       bank_descriptor0_clk;
  logic       bank_descriptor1_clk;

  assign bank_descriptor_load[0] = sample_take && window_start && descriptor_matched && fill_bank == 1'b0;
  assign bank_descriptor_load[1] = sample_take && window_start && descriptor_matched && fill_bank == 1'b1;

  clock_gate u_bank_descriptor0_gate (
      .clk(clk),
      .enable(bank_descriptor_load[0]),
      .test_enable(test_enable),
      .gated_clk(bank_descriptor0_clk)
  );

  clock_gate u_bank_descriptor1_gate (
      .clk(clk),
      .enable(bank_descriptor_load[1]),
      .test_enable(test_enable),
      .gated_clk(bank_descriptor1_clk)
  );

  // bank descriptors, gated
  always_ff @(posedge bank_descriptor0_clk) begin
    if (bank_descriptor_load[0]) begin
      bank_descriptor[0] <= matched_descriptor;
    end
  end

  always_ff @(posedge bank_descriptor1_clk) begin
    if (bank_descriptor_load[1]) begin
      bank_descriptor[1] <= matched_descriptor;
    end
  end

  // bank write port
  logic window_done;
  logic sample_write_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_write_enable <= 1'b0;
      window_done <= 1'b0;
    end else begin
      sample_write_enable <= write_sample;
      window_done <= window_good;
    end
  end

  // Open in reset, so the address also clears in a simulation whose reset is already low at its
  // start.
  clock_gate u_sample_write_gate (
      .clk(clk),
      .enable(write_sample || !rst_n),
      .test_enable(test_enable),
      .gated_clk(sample_write_clk)
  );

  // write address and data, gated
  always_ff @(posedge sample_write_clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_write_bank <= 1'b0;
      sample_write_address <= 9'd0;
    end else if (write_sample) begin
      sample_write_bank <= fill_bank;
      sample_write_address <= window_start ? 9'd0 : sample_index;
    end
  end

  always_ff @(posedge sample_write_clk) begin
    if (write_sample) begin
      sample_write_data <= sample_data;
    end
  end

  // handover to the sequencer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_ready <= 2'b00;
      bank_taken <= 2'b00;
      fill_bank <= 1'b0;
      offer_bank <= 1'b0;
    end else begin
      if (window_good) begin
        fill_bank <= ~fill_bank;
      end
      if (window_done) begin
        bank_ready[sample_write_bank] <= 1'b1;
      end
      if (window_take) begin
        bank_ready[offer_bank] <= 1'b0;
        offer_bank <= ~offer_bank;
      end
      if (window_release) begin
        bank_taken[window_release_bank] <= 1'b0;
      end
      if (window_take) begin
        bank_taken[offer_bank] <= 1'b1;
      end
    end
  end

  assign window_valid = bank_ready[offer_bank];
  assign window_bank = offer_bank;
  assign window_descriptor = {bank_descriptor[offer_bank][60:29], 3'b000, bank_descriptor[offer_bank][28:0]};

  // Up to two orphans and the matched window's own error can be found on one sample. Their
  // fields are staged for a cycle, to keep the tag match off the FIFO's write path, and the
  // records then go in that order. A record that finds no room is lost and counted, so only
  // the later ones of a cycle can be lost.
  logic        window_error;
  logic [60:0] record_descriptor;
  logic [1:0]  staged_orphans;
  logic        staged_window;
  logic        staged_tag_error;
  logic        staged_sf_error;
  logic [7:0]  staged_tag;
  logic [2:0][23:0] staged_fields;

  // {channel, packet, symbol} of a descriptor
  function automatic logic [23:0] record_fields(input logic [60:0] descriptor);
    return {descriptor[3:0], descriptor[15:8], descriptor[27:16]};
  endfunction

  function automatic logic [7:0] fields_tag(input logic [23:0] fields);
    return {fields[23:20], fields[13:12], fields[1:0]};
  endfunction

  assign window_error = error_tag | error_sf | error_length;
  assign record_descriptor = window_start ? matched_descriptor : bank_descriptor[fill_bank];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      staged_orphans <= 2'd0;
      staged_window <= 1'b0;
    end else begin
      staged_orphans <= orphan_count;
      staged_window <= window_error;
    end
  end

  logic staged_head_load;
  logic staged_head_clk;
  logic staged_clk;

  assign staged_head_load = sample_take || release_due;

  clock_gate u_staged_head_gate (
      .clk(clk),
      .enable(staged_head_load),
      .test_enable(test_enable),
      .gated_clk(staged_head_clk)
  );

  clock_gate u_staged_gate (
      .clk(clk),
      .enable(sample_take),
      .test_enable(test_enable),
      .gated_clk(staged_clk)
  );

  // head fields, gated
  always_ff @(posedge staged_head_clk) begin
    if (staged_head_load) begin
      staged_fields[0] <= record_fields(descriptor_entry[0]);
    end
  end

  // sample fields, gated
  always_ff @(posedge staged_clk) begin
    if (sample_take) begin
      staged_tag_error <= error_tag;
      staged_sf_error <= error_sf;
      staged_tag <= sample_tag;
      staged_fields[1] <= record_fields(descriptor_entry[1]);
      staged_fields[2] <= record_fields(record_descriptor);
    end
  end

  // error records: {channel, packet, symbol, code, tag}
  logic [34:0] orphan_record [2];
  logic [34:0] window_record;
  logic [2:0]  window_code;

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      orphan_record[i] = {staged_fields[i], CODE_ORPHAN, fields_tag(staged_fields[i])};
    end
  end

  assign window_code = staged_tag_error ? CODE_TAG : staged_sf_error ? CODE_SF : CODE_LENGTH;
  assign window_record = staged_tag_error ? {staged_tag[7:4], 20'd0, CODE_TAG, staged_tag}
                       : {staged_fields[2], window_code, fields_tag(staged_fields[2])};

  // error FIFO with three write ports
  logic [3:0][34:0] error_entry;
  logic [1:0]  error_write_pointer;
  logic [1:0]  error_read_pointer;
  logic [2:0]  error_count;
  logic [2:0]  error_count_next;
  logic        error_waiting;
  logic [1:0]  orphan_stored;
  logic        window_stored;
  logic [1:0]  stored_count;
  logic        error_pop;

  assign orphan_stored[0] = staged_orphans != 2'd0 && error_count < 3'd4;
  assign orphan_stored[1] = staged_orphans == 2'd2 && error_count < 3'd3;
  assign window_stored = staged_window && error_count + {1'b0, staged_orphans} < 3'd4;
  assign stored_count = {1'b0, orphan_stored[0]} + {1'b0, orphan_stored[1]} + {1'b0, window_stored};
  assign error_pop = error_record_valid & error_record_ready;
  assign error_count_next = error_count + {1'b0, stored_count} - {2'd0, error_pop};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error_write_pointer <= 2'd0;
      error_read_pointer <= 2'd0;
      error_count <= 3'd0;
      error_waiting <= 1'b0;
    end else begin
      error_write_pointer <= error_write_pointer + stored_count;
      error_read_pointer <= error_read_pointer + {1'b0, error_pop};
      error_count <= error_count_next;
      error_waiting <= error_count_next != 3'd0;
    end
  end

  // The window's record is written last, so it wins an entry that an orphan also addresses.
  logic [3:0]  first_orphan_slot;
  logic [3:0]  second_orphan_slot;
  logic [3:0]  window_slot;
  logic [3:0]  error_entry_load;
  logic [3:0][34:0] error_entry_next;
  logic        error_entry0_clk;
  logic        error_entry1_clk;
  logic        error_entry2_clk;
  logic        error_entry3_clk;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      first_orphan_slot[i] = orphan_stored[0] && error_write_pointer == 2'(i);
      second_orphan_slot[i] = orphan_stored[1] && error_write_pointer + 2'd1 == 2'(i);
      window_slot[i] = window_stored && error_write_pointer + staged_orphans == 2'(i);
      error_entry_next[i] = window_slot[i] ? window_record
                          : second_orphan_slot[i] ? orphan_record[1] : orphan_record[0];
    end
  end

  assign error_entry_load = first_orphan_slot | second_orphan_slot | window_slot;

  clock_gate u_error_entry0_gate (
      .clk(clk),
      .enable(error_entry_load[0]),
      .test_enable(test_enable),
      .gated_clk(error_entry0_clk)
  );

  clock_gate u_error_entry1_gate (
      .clk(clk),
      .enable(error_entry_load[1]),
      .test_enable(test_enable),
      .gated_clk(error_entry1_clk)
  );

  clock_gate u_error_entry2_gate (
      .clk(clk),
      .enable(error_entry_load[2]),
      .test_enable(test_enable),
      .gated_clk(error_entry2_clk)
  );

  clock_gate u_error_entry3_gate (
      .clk(clk),
      .enable(error_entry_load[3]),
      .test_enable(test_enable),
      .gated_clk(error_entry3_clk)
  );

  // error entries, gated
  always_ff @(posedge error_entry0_clk) begin
    if (error_entry_load[0]) begin
      error_entry[0] <= error_entry_next[0];
    end
  end

  always_ff @(posedge error_entry1_clk) begin
    if (error_entry_load[1]) begin
      error_entry[1] <= error_entry_next[1];
    end
  end

  always_ff @(posedge error_entry2_clk) begin
    if (error_entry_load[2]) begin
      error_entry[2] <= error_entry_next[2];
    end
  end

  always_ff @(posedge error_entry3_clk) begin
    if (error_entry_load[3]) begin
      error_entry[3] <= error_entry_next[3];
    end
  end

  logic [34:0] error_head;

  assign error_head = error_entry[error_read_pointer];
  assign error_record_valid = error_waiting;
  assign error_record = {4'd3, error_head[34:11], 1'b0, error_head[10:8], 24'd0, error_head[7:0]};

  // counter events
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_dropped <= 1'b0;
      event_tag_error <= 1'b0;
      event_orphan <= 2'd0;
      event_lost_records <= 2'd0;
    end else begin
      event_dropped <= error_sf | error_length;
      event_tag_error <= error_tag;
      event_orphan <= orphan_count;
      event_lost_records <= staged_orphans - {1'b0, orphan_stored[0]} - {1'b0, orphan_stored[1]}
                          + {1'b0, staged_window & ~window_stored};
    end
  end

endmodule
