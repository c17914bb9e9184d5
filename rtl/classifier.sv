// Packet table and per-pass classification for the window being worked. At window start one
// scan of the 16 entries releases ended packets, finds the window's own packet and allocates for
// a new one. After each pass the entries of the window's stream go one a cycle through a short
// pipeline that gives each peak its nearest expected fraction, and the strongest peak then
// decides between stopping and cancelling another packet, whose boundary sets the segment plan.
module classifier (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,

    // settings
    input  logic [23:0]  tick_period,
    input  logic [3:0]   timeout_ticks,
    input  logic [4:0]   tolerance,
    input  logic [1:0]   max_passes,

    // window start
    input  logic         update_start,
    input  logic [63:0]  descriptor,
    output logic         update_done,
    output logic [3:0]   window_sf,
    output logic [9:0]   window_tone_offset,

    // decision
    input  logic         decide_start,
    input  logic [1:0]   pass_number,
    input  logic [35:0]  peak_bin,
    input  logic [127:0] peak_point,
    input  logic [127:0] peak_left_point,
    input  logic [127:0] peak_right_point,
    input  logic [67:0]  peak_magnitude,
    input  logic [23:0]  peak_fraction,
    output logic         decide_done,
    output logic         cancel,
    output logic [63:0]  record,

    // segment plan
    output logic [1:0]   segment_count,
    output logic [8:0]   segment0_start,
    output logic [9:0]   segment0_length,
    output logic [8:0]   segment0_bin,
    output logic [5:0]   segment0_fraction,
    output logic [31:0]  segment0_peak,
    output logic [8:0]   segment1_start,
    output logic [9:0]   segment1_length,
    output logic [8:0]   segment1_bin,
    output logic [5:0]   segment1_fraction,
    output logic [31:0]  segment1_peak,

    // configuration access
    input  logic         table_request,
    input  logic         table_request_clear,
    input  logic         table_request_all,
    input  logic [3:0]   table_request_entry,
    output logic         table_acknowledge,
    output logic [31:0]  table_read_data,
    output logic [31:0]  table_status
);

  typedef enum logic [3:0] {
    IDLE,
    UPDATE_SCAN,
    UPDATE_APPLY,
    TICK,
    ACCESS,
    DECIDE_SCAN,
    DECIDE_DRAIN,
    DECIDE_OWNERS,
    PLAN_SEGMENTS
  } state_t;

  state_t state;
  logic [3:0] scan_index;

  // window descriptor
  logic [3:0]  window_channel;
  logic [7:0]  window_packet;
  logic [11:0] window_symbol;
  logic        window_last;
  logic [19:0] window_time;
  logic        window_fractional;
  logic        window_clk;

  clock_gate u_window_gate (
      .clk(clk),
      .enable(update_start),
      .test_enable(scan_en),
      .gated_clk(window_clk)
  );

  // descriptor fields, gated
  always_ff @(posedge window_clk) begin
    if (update_start) begin
      window_channel <= descriptor[3:0];
      window_sf <= descriptor[7:4];
      window_packet <= descriptor[15:8];
      window_symbol <= descriptor[27:16];
      window_last <= descriptor[28];
      window_time <= descriptor[55:36];
      window_fractional <= |descriptor[35:32];
      window_tone_offset <= {{2{descriptor[63]}}, descriptor[63:56]} - {5'd0, descriptor[35:32], 1'b0};
    end
  end

  // window size masks
  logic [8:0] size_mask;
  logic [9:0] window_size;

  always_comb begin
    case (window_sf)
      4'd7: size_mask = 9'h07f;
      4'd8: size_mask = 9'h0ff;
      default: size_mask = 9'h1ff;
    endcase
  end

  assign window_size = {1'b0, size_mask} + 10'd1;

  // requests wait while the table is busy
  logic update_pending;
  logic decide_pending;
  logic tick_pending;
  logic update_request;
  logic decide_request;
  logic tick;
  logic access_request;
  logic access_waiting;
  logic tick_owed;
  logic tick_first;

  // A configuration access waits for the updates and decisions pending or in progress, and for a
  // tick only if it was pending when the access arrived. A tick that becomes pending later comes
  // after the access, so ticks at every period leave it a turn.
  assign access_request = table_request && !table_acknowledge;
  assign tick_first = tick_pending && (!access_request || (access_waiting ? tick_owed : 1'b1));

  assign update_request = update_pending || update_start;
  assign decide_request = decide_pending || decide_start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update_pending <= 1'b0;
      decide_pending <= 1'b0;
      tick_pending <= 1'b0;
      access_waiting <= 1'b0;
      tick_owed <= 1'b0;
    end else begin
      update_pending <= update_request && state != IDLE;
      decide_pending <= decide_request && (state != IDLE || update_request);

      if (tick) begin
        tick_pending <= 1'b1;
      end else if (state == TICK) begin
        tick_pending <= 1'b0;
      end

      access_waiting <= access_request;
      if (!access_waiting) begin
        tick_owed <= tick_pending && state != TICK;
      end else if (state == TICK) begin
        tick_owed <= 1'b0;
      end
    end
  end

  // symbol ticks
  // The period's last count is registered, so a new period takes effect a cycle after its write
  // and the 24-bit subtract stays off the counter's compare.
  logic [23:0] tick_count;
  logic [23:0] tick_last;
  logic        ticks_on;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tick_last <= 24'd0;
      ticks_on <= 1'b0;
    end else begin
      tick_last <= tick_period - 24'd1;
      ticks_on <= tick_period != 24'd0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tick_count <= 24'd0;
      tick <= 1'b0;
    end else if (!ticks_on) begin
      tick_count <= 24'd0;
      tick <= 1'b0;
    end else if (tick_count >= tick_last) begin
      tick_count <= 24'd0;
      tick <= 1'b1;
    end else begin
      tick_count <= tick_count + 24'd1;
      tick <= 1'b0;
    end
  end

  // table clock
  logic table_enable;
  logic table_clk;

  // The gate stays open in reset so that the table's flops see clock edges and clear even when
  // the reset is already low at the start of a simulation.
  assign table_enable = state == UPDATE_SCAN || state == UPDATE_APPLY || state == TICK
                        || (state == ACCESS && table_request_clear) || !rst_n;

  clock_gate u_table_gate (
      .clk(clk),
      .enable(table_enable),
      .test_enable(scan_en),
      .gated_clk(table_clk)
  );

  // packet table
  logic [15:0] entry_valid;
  logic [15:0] entry_ended;
  logic [3:0]  entry_channel [16];
  logic [3:0]  entry_sf [16];
  logic [7:0]  entry_packet [16];
  logic [9:0]  entry_tone [16];
  logic [19:0] entry_time [16];
  logic [15:0] entry_fractional;
  logic [3:0]  entry_age [16];

  assign table_status = {entry_valid & entry_ended, entry_valid};

  // shared entry read port
  logic [3:0]  read_index;
  logic        read_valid;
  logic        read_ended;
  logic [3:0]  read_channel;
  logic [3:0]  read_sf;
  logic [7:0]  read_packet;
  logic [9:0]  read_tone;
  logic [19:0] read_time;
  logic [3:0]  read_age;

  assign read_valid = entry_valid[read_index];
  assign read_ended = entry_ended[read_index];
  assign read_channel = entry_channel[read_index];
  assign read_sf = entry_sf[read_index];
  assign read_packet = entry_packet[read_index];
  assign read_tone = entry_tone[read_index];
  assign read_time = entry_time[read_index];
  assign read_age = entry_age[read_index];

  // update scan, one entry a cycle
  logic [19:0] time_distance;
  logic        same_stream;
  logic        release_entry;
  logic        live_entry;
  logic        found;
  logic [3:0]  found_index;
  logic        free_seen;
  logic [3:0]  free_index;
  logic        ended_seen;
  logic [3:0]  ended_index;

  assign time_distance = window_time - read_time;
  assign same_stream = read_valid && read_channel == window_channel && read_sf == window_sf;

  always_comb begin
    case (window_sf)
      4'd7: release_entry = same_stream && read_ended && !time_distance[19] && |time_distance[18:7];
      4'd8: release_entry = same_stream && read_ended && !time_distance[19] && |time_distance[18:8];
      default: release_entry = same_stream && read_ended && !time_distance[19] && |time_distance[18:9];
    endcase
  end

  assign live_entry = read_valid && !release_entry;

  always_ff @(posedge clk) begin
    if (state == IDLE) begin
      found <= 1'b0;
      free_seen <= 1'b0;
      ended_seen <= 1'b0;
    end else if (state == UPDATE_SCAN) begin
      if (live_entry && !found && read_channel == window_channel && read_packet == window_packet) begin
        found <= 1'b1;
        found_index <= scan_index;
      end
      if (!live_entry && !free_seen) begin
        free_seen <= 1'b1;
        free_index <= scan_index;
      end
      if (live_entry && read_ended && !ended_seen) begin
        ended_seen <= 1'b1;
        ended_index <= scan_index;
      end
    end
  end

  // target of the update
  logic       allocate;
  logic [3:0] target_index;

  assign allocate = !found && (free_seen || ended_seen);

  always_comb begin
    if (found) begin
      target_index = found_index;
    end else if (free_seen) begin
      target_index = free_index;
    end else begin
      target_index = ended_index;
    end
  end

  logic       tracked;
  logic [3:0] own_index;

  always_ff @(posedge clk) begin
    if (state == UPDATE_APPLY) begin
      tracked <= found || allocate;
      own_index <= target_index;
    end
  end


  // aged entries
  logic [3:0]  aged [16];
  logic [15:0] timed_out;

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      aged[i] = (entry_age[i] == 4'd15) ? 4'd15 : entry_age[i] + 4'd1;
      timed_out[i] = timeout_ticks != 4'd0 && aged[i] >= timeout_ticks;
    end
  end

  // table writes
  always_ff @(posedge table_clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid <= 16'd0;
      entry_ended <= 16'd0;
    end else begin
      case (state)
        UPDATE_SCAN: begin
          if (release_entry) begin
            entry_valid[scan_index] <= 1'b0;
            entry_ended[scan_index] <= 1'b0;
          end
        end

        UPDATE_APPLY: begin
          if (found) begin
            entry_ended[target_index] <= entry_ended[target_index] | window_last;
          end else if (allocate) begin
            entry_valid[target_index] <= 1'b1;
            entry_ended[target_index] <= window_last;
          end
        end

        TICK: begin
          entry_valid <= entry_valid & ~timed_out;
          entry_ended <= entry_ended & ~(entry_valid & timed_out);
        end

        ACCESS: begin
          if (table_request_clear && table_request_all) begin
            entry_valid <= 16'd0;
            entry_ended <= 16'd0;
          end else if (table_request_clear) begin
            entry_valid[table_request_entry] <= 1'b0;
            entry_ended[table_request_entry] <= 1'b0;
          end
        end

        default: begin
        end
      endcase
    end
  end

  always_ff @(posedge table_clk) begin
    for (int i = 0; i < 16; i++) begin
      if (state == UPDATE_APPLY && (found || allocate) && target_index == 4'(i)) begin
        entry_channel[i] <= window_channel;
        entry_sf[i] <= window_sf;
        entry_packet[i] <= window_packet;
        entry_tone[i] <= window_tone_offset;
        entry_time[i] <= window_time;
        entry_fractional[i] <= window_fractional;
        entry_age[i] <= 4'd0;
      end else if (state == TICK && entry_valid[i]) begin
        entry_age[i] <= aged[i];
      end
    end
  end

  // configuration reply
  logic table_read_load;
  logic table_read_clk;

  assign table_read_load = state == ACCESS;

  clock_gate u_table_read_gate (
      .clk(clk),
      .enable(table_read_load),
      .test_enable(scan_en),
      .gated_clk(table_read_clk)
  );

  always_ff @(posedge table_read_clk) begin
    if (table_read_load) begin
      if (!table_request_clear && read_valid) begin
        table_read_data <= {1'b1, read_ended, read_channel, read_sf, read_packet, read_tone, read_age};
      end else begin
        table_read_data <= 32'd0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_acknowledge <= 1'b0;
    end else begin
      table_acknowledge <= state == ACCESS;
    end
  end

  // candidates of the window's stream
  logic [15:0] candidate;

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      candidate[i] = entry_valid[i] && entry_channel[i] == window_channel && entry_sf[i] == window_sf
                     && !(tracked && own_index == 4'(i));
    end
  end

  // peak fractions as 0..31
  logic [4:0] peak_phase [4];

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      peak_phase[k] = peak_fraction[6*k +: 5];
    end
  end

  // shoulders, peaks within one bin of a stronger peak
  logic [3:1] shoulder;

  always_ff @(posedge clk) begin
    if (state == DECIDE_SCAN) begin
      for (int i = 1; i < 4; i++) begin
        shoulder[i] <= 1'b0;
        for (int j = 0; j < i; j++) begin
          if (adjacent(peak_bin[9*i +: 9], peak_bin[9*j +: 9], size_mask)) begin
            shoulder[i] <= 1'b1;
          end
        end
      end
    end
  end

  function automatic logic adjacent(input logic [8:0] bin, input logic [8:0] other, input logic [8:0] mask);
    logic [8:0] step;
    step = (bin - other) & mask;
    adjacent = step <= 9'd1 || step == mask;
  endfunction

  // Entries go through five stages, one a cycle: the table read with offset and boundary, the
  // length steps, the expected fractions, the nearest of them per peak and the best candidate.

  // table read
  logic       fetch_active;
  logic       fetch_candidate;
  logic [3:0] fetch_index;
  logic [4:0] fetch_delta;
  logic [8:0] fetch_boundary;

  always_ff @(posedge clk) begin
    fetch_active <= state == DECIDE_SCAN;
    fetch_candidate <= candidate[scan_index];
    fetch_index <= scan_index;
    fetch_delta <= entry_tone[scan_index][4:0] - window_tone_offset[4:0];
    fetch_boundary <= (entry_time[scan_index][8:0] + {8'd0, entry_fractional[scan_index]} - window_time[8:0])
                      & size_mask;
  end

  // length steps of the head [0, tau) and the tail [tau, N), as ROM columns (step - 1)
  logic [4:0] fetch_magnitude;
  logic [9:0] fetch_tail;
  logic [2:0] head_column;
  logic [2:0] tail_column;

  assign fetch_magnitude = fetch_delta[4] ? 5'd0 - fetch_delta : fetch_delta;
  assign fetch_tail = window_size - {1'b0, fetch_boundary};
  assign head_column = step_column({1'b0, fetch_boundary}, window_sf);
  assign tail_column = step_column(fetch_tail, window_sf);

  function automatic logic [2:0] step_column(input logic [9:0] length, input logic [3:0] sf);
    logic [9:0] steps;
    case (sf)
      4'd7: steps = (length + 10'd8) >> 4;
      4'd8: steps = (length + 10'd16) >> 5;
      default: steps = (length + 10'd32) >> 6;
    endcase
    if (steps == 10'd0) begin
      step_column = 3'd0;
    end else if (steps >= 10'd8) begin
      step_column = 3'd7;
    end else begin
      step_column = steps[2:0] - 3'd1;
    end
  endfunction

  logic       step_active;
  logic       step_candidate;
  logic [3:0] step_index;
  logic [4:0] step_delta;
  logic [8:0] step_boundary;
  logic [7:0] full_address;
  logic [7:0] head_address;
  logic [7:0] tail_address;

  always_ff @(posedge clk) begin
    step_active <= fetch_active;
    step_candidate <= fetch_candidate;
    step_index <= fetch_index;
    step_delta <= fetch_delta;
    step_boundary <= fetch_boundary;
    full_address <= {fetch_magnitude, 3'd7};
    head_address <= {fetch_magnitude, head_column};
    tail_address <= {fetch_magnitude, tail_column};
  end

  // expected fractions, negated for a negative offset
  logic [4:0] full_value;
  logic [4:0] head_value;
  logic [4:0] tail_value;

  fraction_rom u_full_rom (
      .index(full_address),
      .value(full_value)
  );

  fraction_rom u_head_rom (
      .index(head_address),
      .value(head_value)
  );

  fraction_rom u_tail_rom (
      .index(tail_address),
      .value(tail_value)
  );

  logic       expected_active;
  logic       expected_candidate;
  logic [3:0] expected_index;
  logic [4:0] expected_delta;
  logic [8:0] expected_boundary;
  logic [4:0] expected_full;
  logic [4:0] expected_head;
  logic [4:0] expected_tail;

  always_ff @(posedge clk) begin
    expected_active <= step_active;
    expected_candidate <= step_candidate;
    expected_index <= step_index;
    expected_delta <= step_delta;
    expected_boundary <= step_boundary;
    expected_full <= step_delta[4] ? 5'd0 - full_value : full_value;
    expected_head <= step_delta[4] ? 5'd0 - head_value : head_value;
    expected_tail <= step_delta[4] ? 5'd0 - tail_value : tail_value;
  end

  // nearest expected fraction per peak; a boundary at 0 leaves only the whole window
  logic [4:0] full_distance [4];
  logic [4:0] head_distance [4];
  logic [4:0] tail_distance [4];
  logic [4:0] split_distance [4];

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      full_distance[k] = distance(peak_phase[k], expected_full);
      head_distance[k] = distance(peak_phase[k], expected_head);
      tail_distance[k] = distance(peak_phase[k], expected_tail);
      split_distance[k] = head_distance[k] < tail_distance[k] ? head_distance[k] : tail_distance[k];
    end
  end

  logic       nearest_active;
  logic       nearest_candidate;
  logic [3:0] nearest_index;
  logic [4:0] nearest_distance [4];
  logic [4:0] nearest_delta;
  logic [8:0] nearest_boundary;
  logic [4:0] nearest_full;
  logic [4:0] nearest_head;
  logic [4:0] nearest_tail;

  always_ff @(posedge clk) begin
    nearest_active <= expected_active;
    nearest_candidate <= expected_candidate;
    nearest_index <= expected_index;
    nearest_delta <= expected_delta;
    nearest_boundary <= expected_boundary;
    nearest_full <= expected_full;
    nearest_head <= expected_head;
    nearest_tail <= expected_tail;
    for (int k = 0; k < 4; k++) begin
      if (expected_boundary != 9'd0 && split_distance[k] < full_distance[k]) begin
        nearest_distance[k] <= split_distance[k];
      end else begin
        nearest_distance[k] <= full_distance[k];
      end
    end
  end

  function automatic logic [4:0] distance(input logic [4:0] phase, input logic [4:0] predicted);
    logic [4:0] difference;
    difference = phase - predicted;
    distance = (difference > 5'd16) ? 5'd0 - difference : difference;
  endfunction

  // nearest candidate per peak
  // The own packet starts as best and only a strictly nearer entry replaces it, so ties go to
  // own and then to the lower entry. Peak 0's best entry also keeps its offset, boundary and
  // expected fractions, since that entry is the one cancelled.
  logic [4:0] best_distance [4];
  logic       best_own [4];
  logic [3:0] best_entry [4];
  logic [4:0] owner_delta;
  logic [8:0] owner_boundary;
  logic [4:0] owner_full;
  logic [4:0] owner_head;
  logic [4:0] owner_tail;
  logic       owner_load;
  logic       owner_clk;

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      if (state == DECIDE_SCAN && scan_index == 4'd0) begin
        best_distance[k] <= distance(peak_phase[k], 5'd0);
        best_own[k] <= 1'b1;
        best_entry[k] <= 4'd0;
      end else if (nearest_active && nearest_candidate && nearest_distance[k] < best_distance[k]) begin
        best_distance[k] <= nearest_distance[k];
        best_own[k] <= 1'b0;
        best_entry[k] <= nearest_index;
      end
    end
  end

  assign owner_load = nearest_active && nearest_candidate && nearest_distance[0] < best_distance[0];

  clock_gate u_owner_gate (
      .clk(clk),
      .enable(owner_load),
      .test_enable(scan_en),
      .gated_clk(owner_clk)
  );

  // owner registers, gated
  always_ff @(posedge owner_clk) begin
    if (owner_load) begin
      owner_delta <= nearest_delta;
      owner_boundary <= nearest_boundary;
      owner_full <= nearest_full;
      owner_head <= nearest_head;
      owner_tail <= nearest_tail;
    end
  end

  // A decision takes its settings once, in its first cycle, so that a write during the decision
  // applies from the next one.
  logic [4:0] decision_tolerance;
  logic [1:0] decision_max_passes;

  always_ff @(posedge clk) begin
    if (state == DECIDE_SCAN && scan_index == 4'd0) begin
      decision_tolerance <= tolerance;
      decision_max_passes <= max_passes;
    end
  end

  // Another entry within the tolerance of the strongest peak
  // Such a peak can be the other packet's even where the own packet's fraction is nearer, so the
  // record is then not marked resolved.
  logic contested;

  always_ff @(posedge clk) begin
    if (state == DECIDE_SCAN && scan_index == 4'd0) begin
      contested <= 1'b0;
    end else if (nearest_active && nearest_candidate && nearest_distance[0] <= decision_tolerance) begin
      contested <= 1'b1;
    end
  end

  // owners of the four peaks
  logic [3:0] owned;
  logic [3:0] owned_by_own;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      owned[k] = best_distance[k] <= decision_tolerance;
      owned_by_own[k] = owned[k] && best_own[k];
    end
  end

  // stop or cancel
  logic       stop;
  logic [1:0] reported;
  logic [3:0] second_owned;
  logic       second_seen;
  logic [1:0] second;

  assign stop = owned_by_own[0] || !owned[0] || pass_number >= decision_max_passes;

  always_comb begin
    if (owned_by_own[0]) begin
      reported = 2'd0;
    end else if (owned_by_own[1]) begin
      reported = 2'd1;
    end else if (owned_by_own[2]) begin
      reported = 2'd2;
    end else if (owned_by_own[3]) begin
      reported = 2'd3;
    end else begin
      reported = 2'd0;
    end
  end

  // second peak of the cancelled entry, skipping shoulders
  always_comb begin
    for (int k = 1; k < 4; k++) begin
      second_owned[k] = owned[k] && !best_own[k] && best_entry[k] == best_entry[0] && !shoulder[k];
    end
    second_owned[0] = 1'b0;
    second_seen = |second_owned;
    if (second_owned[1]) begin
      second = 2'd1;
    end else if (second_owned[2]) begin
      second = 2'd2;
    end else begin
      second = 2'd3;
    end
  end

  logic       second_peak_seen;
  logic [1:0] second_peak;
  logic [1:0] reported_peak;
  logic       resolved;
  logic [1:0] passes_used;

  always_ff @(posedge clk) begin
    if (state == DECIDE_OWNERS) begin
      cancel <= !stop;
      second_peak_seen <= second_seen;
      second_peak <= second;
      reported_peak <= reported;
      resolved <= owned_by_own[0] && !contested;
      passes_used <= pass_number;
    end
  end

  // The record and the segment plan select from the peak list, which peak search holds until
  // its next start. That comes only after the record is written or the reconstructor is set up.
  assign record = {4'd1, window_channel, window_packet, window_symbol, !tracked, resolved, passes_used,
                   peak_fraction[6*reported_peak +: 6], peak_magnitude[17*reported_peak +: 17],
                   peak_bin[9*reported_peak +: 9]};

  // A peak read half a bin or more past the cancelled entry's offset is moved to its neighbour
  // bin, and the neighbour's value is rebuilt.
  logic [8:0]  first_bin;
  logic [31:0] first_value;
  logic [8:0]  second_bin;
  logic [31:0] second_value;

  assign {first_bin, first_value} = side_choice(peak_bin[8:0], peak_fraction[5:0], peak_point[31:0],
                                                peak_left_point[31:0], peak_right_point[31:0], owner_delta,
                                                size_mask);
  assign {second_bin, second_value} = side_choice(peak_bin[9*second_peak +: 9], peak_fraction[6*second_peak +: 6],
                                                  peak_point[32*second_peak +: 32],
                                                  peak_left_point[32*second_peak +: 32],
                                                  peak_right_point[32*second_peak +: 32], owner_delta, size_mask);

  function automatic logic [40:0] side_choice(input logic [8:0] bin, input logic [5:0] fraction,
                                              input logic [31:0] value, input logic [31:0] left,
                                              input logic [31:0] right, input logic [4:0] delta,
                                              input logic [8:0] mask);
    logic signed [6:0] offset;
    offset = signed'({fraction[5], fraction}) - signed'({{2{delta[4]}}, delta});
    if (offset >= 7'sd16) begin
      side_choice = {(bin + 9'd1) & mask, right};
    end else if (offset <= -7'sd16) begin
      side_choice = {(bin - 9'd1) & mask, left};
    end else begin
      side_choice = {bin, value};
    end
  endfunction

  // segment plan
  // With one peak and a boundary, the whole window is kept unless the longer segment's expected
  // fraction is strictly nearer. At offsets 0 and -16 every length reads the same, and only the
  // whole window cancels two equal symbols.
  logic [9:0] head_length;
  logic [9:0] tail_length;
  logic       split;
  logic       head_longer;
  logic       keep_head;
  logic       keep_tail;
  logic [4:0] longer_expected;
  logic       whole_window;

  assign head_length = {1'b0, owner_boundary};
  assign tail_length = window_size - head_length;
  assign split = owner_boundary != 9'd0;
  assign head_longer = head_length >= tail_length;
  assign keep_head = head_length >= (window_size >> 3);
  assign keep_tail = tail_length >= (window_size >> 3);
  assign longer_expected = head_longer ? owner_head : owner_tail;
  assign whole_window = distance(peak_phase[0], owner_full) <= distance(peak_phase[0], longer_expected);

  logic segment_load;
  logic segment_clk;

  assign segment_load = state == PLAN_SEGMENTS;

  clock_gate u_segment_gate (
      .clk(clk),
      .enable(segment_load),
      .test_enable(scan_en),
      .gated_clk(segment_clk)
  );

  // segment registers, gated
  always_ff @(posedge segment_clk) begin
    if (segment_load) begin
      segment0_fraction <= {owner_delta[4], owner_delta};
      segment1_fraction <= {owner_delta[4], owner_delta};
      segment1_start <= owner_boundary;
      segment1_length <= tail_length;
      segment1_bin <= head_longer ? second_bin : first_bin;
      segment1_peak <= head_longer ? second_value : first_value;

      if (!cancel) begin
        segment_count <= 2'd0;
      end else if (split && second_peak_seen && keep_head && keep_tail) begin
        segment_count <= 2'd2;
      end else begin
        segment_count <= 2'd1;
      end

      if (!split || (!second_peak_seen && whole_window)) begin
        segment0_start <= 9'd0;
        segment0_length <= window_size;
        segment0_bin <= first_bin;
        segment0_peak <= first_value;
      end else if (!second_peak_seen) begin
        segment0_start <= head_longer ? 9'd0 : owner_boundary;
        segment0_length <= head_longer ? head_length : tail_length;
        segment0_bin <= first_bin;
        segment0_peak <= first_value;
      end else if (!keep_head) begin
        segment0_start <= owner_boundary;
        segment0_length <= tail_length;
        segment0_bin <= head_longer ? second_bin : first_bin;
        segment0_peak <= head_longer ? second_value : first_value;
      end else begin
        segment0_start <= 9'd0;
        segment0_length <= head_length;
        segment0_bin <= head_longer ? first_bin : second_bin;
        segment0_peak <= head_longer ? first_value : second_value;
      end
    end
  end

  // read port selection
  always_comb begin
    case (state)
      UPDATE_SCAN: read_index = scan_index;
      ACCESS: read_index = table_request_entry;
      default: read_index = scan_index;
    endcase
  end

  // sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      scan_index <= 4'd0;
      update_done <= 1'b0;
      decide_done <= 1'b0;
    end else begin
      update_done <= 1'b0;
      decide_done <= 1'b0;
      case (state)
        IDLE: begin
          scan_index <= 4'd0;
          if (update_request) begin
            state <= UPDATE_SCAN;
          end else if (decide_request) begin
            state <= DECIDE_SCAN;
          end else if (tick_first) begin
            state <= TICK;
          end else if (access_request) begin
            state <= ACCESS;
          end
        end

        UPDATE_SCAN: begin
          scan_index <= scan_index + 4'd1;
          if (scan_index == 4'd15) begin
            state <= UPDATE_APPLY;
          end
        end

        UPDATE_APPLY: begin
          update_done <= 1'b1;
          state <= IDLE;
        end

        TICK: begin
          state <= IDLE;
        end

        ACCESS: begin
          state <= IDLE;
        end

        DECIDE_SCAN: begin
          scan_index <= scan_index + 4'd1;
          if (scan_index == 4'd15) begin
            state <= DECIDE_DRAIN;
          end
        end

        DECIDE_DRAIN: begin
          scan_index <= scan_index + 4'd1;
          if (scan_index == 4'd3) begin
            state <= DECIDE_OWNERS;
          end
        end

        DECIDE_OWNERS: begin
          state <= PLAN_SEGMENTS;
        end

        PLAN_SEGMENTS: begin
          decide_done <= 1'b1;
          state <= IDLE;
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

endmodule
