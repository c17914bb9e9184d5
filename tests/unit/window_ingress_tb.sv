// Unit testbench of window_ingress
module window_ingress_tb;

  logic clk = 1'b0;
  logic raw_rst_n = 1'b1;
  logic rst_n;

  always #5.882 clk = ~clk;

  bit powered = 1'b0;

  reset_sync u_reset_sync (
      .clk           (clk),
      .reset_n       (raw_rst_n),
      .test_mode     (1'b0),
      .reset_n_synced(rst_n)
  );

  logic [63:0] desc_tdata;
  logic        desc_tvalid;
  logic        desc_tready;
  logic [31:0] sample_tdata;
  logic [7:0]  sample_tuser;
  logic        sample_tlast;
  logic        sample_tvalid;
  logic        sample_tready;
  logic        write_enable;
  logic        write_bank;
  logic [8:0]  write_address;
  logic [31:0] write_data;
  logic        window_valid;
  logic        window_bank;
  logic [63:0] window_descriptor;
  logic        window_ready;
  logic        window_release;
  logic        window_release_bank;
  logic        error_valid;
  logic [63:0] error_record;
  logic        error_ready;
  logic        event_dropped;
  logic        event_tag_error;
  logic [1:0]  event_orphan;
  logic [1:0]  event_lost_records;

  window_ingress dut (
      .clk                (clk),
      .rst_n              (rst_n),
      .test_enable        (1'b0),
      .demod_desc_tdata   (desc_tdata),
      .demod_desc_tvalid  (desc_tvalid),
      .demod_desc_tready  (desc_tready),
      .demod_sample_tdata (sample_tdata),
      .demod_sample_tuser (sample_tuser),
      .demod_sample_tlast (sample_tlast),
      .demod_sample_tvalid(sample_tvalid),
      .demod_sample_tready(sample_tready),
      .sample_write_enable(write_enable),
      .sample_write_bank  (write_bank),
      .sample_write_address(write_address),
      .sample_write_data  (write_data),
      .window_valid       (window_valid),
      .window_bank        (window_bank),
      .window_descriptor  (window_descriptor),
      .window_ready       (window_ready),
      .window_release     (window_release),
      .window_release_bank(window_release_bank),
      .error_record_valid (error_valid),
      .error_record       (error_record),
      .error_record_ready (error_ready),
      .event_dropped      (event_dropped),
      .event_tag_error    (event_tag_error),
      .event_orphan       (event_orphan),
      .event_lost_records (event_lost_records)
  );

  // stimulus and expectations
  typedef struct {
    logic [63:0] descriptor;
    int          first_sample;
  } good_window_t;

  logic [63:0]  desc_list [$];
  logic [40:0]  sample_list [$];
  int           window_first [$];
  int           window_before [$];
  int           window_gate [$];
  longint       window_not_before [$];
  bit           window_takes [$];
  logic [7:0]   held_tags [$];
  logic [63:0]  held_descs [$];
  good_window_t expect_windows [$];
  logic [63:0]  expect_errors [$];
  int           expect_dropped;
  int           expect_tag_errors;
  int           expect_orphans;
  int           expect_lost;
  int           expect_writes;
  int           sink_blocked_stored;
  bit           sink_blocked;

  // driver and monitor state
  int  desc_sent;
  int  sample_sent;
  int  windows_started;
  int  windows_seen;
  int  errors_seen;
  int  dropped_seen;
  int  tag_errors_seen;
  int  orphans_seen;
  int  lost_seen;
  int  writes_seen;
  int  valid_gap_percent;
  int  ready_gap_percent;
  int  hold_max;
  bit  drivers_on;
  bit  sink_always_ready;
  int  symbol_counter;

  // The simulator stops at the first failed check unless its error limit is raised. The count
  // then gives the verdict at the end.
  int errors = 0;

  function automatic void fail(string message);
    errors++;
    $error("%s", message);
  endfunction

  logic [31:0] bank_memory [2][512];
  bit          bank_held [2];
  int          bank_hold_timer [2];

  function automatic logic [7:0] tag_of(logic [63:0] descriptor);
    return {descriptor[3:0], descriptor[9:8], descriptor[17:16]};
  endfunction

  function automatic logic [63:0] new_descriptor(int sf);
    logic [63:0] descriptor;
    descriptor = {$urandom, $urandom};
    descriptor[3:0] = 4'($urandom_range(0, 15));
    descriptor[7:4] = 4'(sf);
    descriptor[27:16] = 12'(symbol_counter);
    symbol_counter++;
    return descriptor;
  endfunction

  function automatic logic [63:0] error_word(logic [63:0] descriptor, int code, logic [7:0] tag);
    if (code == 3) return {4'd3, tag[7:4], 8'd0, 12'd0, 4'd3, 24'd0, tag};
    return {4'd3, descriptor[3:0], descriptor[15:8], descriptor[27:16], 4'(code), 24'd0, tag_of(descriptor)};
  endfunction

  function automatic void expect_error(logic [63:0] word);
    if (sink_blocked && sink_blocked_stored == 4) begin
      expect_lost++;
    end else begin
      expect_errors.push_back(word);
      if (sink_blocked) sink_blocked_stored++;
    end
  endfunction

  // a descriptor whose tag no held descriptor has
  function automatic logic [63:0] distinct_descriptor(int sf);
    logic [63:0] descriptor;
    bit          clash;
    do begin
      descriptor = new_descriptor(sf);
      clash = 1'b0;
      foreach (held_descs[i]) if (tag_of(held_descs[i]) == tag_of(descriptor)) clash = 1'b1;
    end while (clash);
    return descriptor;
  endfunction

  function automatic void push_descriptor(logic [63:0] descriptor);
    desc_list.push_back(descriptor);
    held_descs.push_back(descriptor);
  endfunction

  // Appends one window and works out what ingress must do with it. Every descriptor
  // pushed so far is accepted before its first sample is offered. Beyond three, each
  // one waits at the port until the release drops the oldest held descriptor.
  function automatic void add_window(logic [7:0] tag, int length);
    window_first.push_back(sample_list.size());
    window_before.push_back(desc_list.size());
    window_gate.push_back(desc_list.size());
    window_not_before.push_back(0);
    window_takes.push_back(1'b0);
    for (int i = 0; i < length; i++) begin
      sample_list.push_back({i == length - 1, tag, 32'($urandom)});
    end
    judge_window(tag, length);
  endfunction

  // The rest of a window cut by a core reset, as the bank still has it. The bank sends it
  // without waiting for a descriptor.
  function automatic void add_rest(logic [40:0] rest [$]);
    window_first.push_back(sample_list.size());
    window_before.push_back(desc_list.size());
    window_gate.push_back(0);
    window_not_before.push_back(0);
    window_takes.push_back(1'b0);
    foreach (rest[i]) sample_list.push_back(rest[i]);
    judge_window(rest[0][39:32], rest.size());
  endfunction

  function automatic void judge_window(logic [7:0] tag, int length);
    logic [63:0] matched;
    int          position;
    int          sf;
    int          size;

    // releases, oldest first
    while (held_descs.size() > 3) begin
      expect_error(error_word(held_descs[0], 4, 8'd0));
      expect_orphans++;
      void'(held_descs.pop_front());
    end

    // first match, oldest first, and every older descriptor an orphan
    position = -1;
    foreach (held_descs[i]) if (position < 0 && tag_of(held_descs[i]) == tag) position = i;
    if (position < 0) begin
      expect_error(error_word(64'd0, 3, tag));
      expect_tag_errors++;
      return;
    end
    window_takes[$] = 1'b1;
    repeat (position) begin
      expect_error(error_word(held_descs[0], 4, 8'd0));
      expect_orphans++;
      void'(held_descs.pop_front());
    end
    matched = held_descs.pop_front();

    sf = int'(matched[7:4]);
    if (sf < 7 || sf > 9) begin
      expect_error(error_word(matched, 1, tag));
      expect_dropped++;
      return;
    end
    size = 1 << sf;
    expect_writes += length < size ? length : size;
    if (length != size) begin
      expect_error(error_word(matched, 2, tag));
      expect_dropped++;
      return;
    end
    matched[31:29] = 3'b000;
    expect_windows.push_back('{matched, window_first[$]});
  endfunction

  function automatic logic [7:0] unused_tag();
    logic [7:0] tag;
    bit         clash;
    do begin
      tag = 8'($urandom);
      clash = 1'b0;
      foreach (held_descs[i]) if (tag_of(held_descs[i]) == tag) clash = 1'b1;
    end while (clash);
    return tag;
  endfunction

  function automatic void clear_scenario();
    desc_list.delete();
    sample_list.delete();
    window_first.delete();
    window_before.delete();
    window_gate.delete();
    window_not_before.delete();
    window_takes.delete();
    held_descs.delete();
    expect_windows.delete();
    expect_errors.delete();
    expect_dropped = 0;
    expect_tag_errors = 0;
    expect_orphans = 0;
    expect_lost = 0;
    expect_writes = 0;
    sink_blocked_stored = 0;
    sink_blocked = 1'b0;
  endfunction

  function automatic void clear_monitors();
    desc_sent = 0;
    sample_sent = 0;
    windows_started = 0;
    windows_seen = 0;
    errors_seen = 0;
    dropped_seen = 0;
    tag_errors_seen = 0;
    orphans_seen = 0;
    lost_seen = 0;
    writes_seen = 0;
    desc_stall_longest = 0;
    releases_seen = 0;
    windows_in = 0;
  endfunction

  // descriptor driver
  bit streams_abandon;

  // A bank on the list pace offers each window's descriptors once the windows before it have
  // started at the window logic. The other two follow their own sample stream: one offers a
  // window's descriptor after the last sample of the window before, the other as soon as the
  // window before has sent its first sample.
  typedef enum {
    PACE_LIST,
    PACE_AFTER_LAST,
    PACE_AHEAD
  } pace_t;

  pace_t bank_pace = PACE_LIST;

  function automatic int desc_limit();
    int limit;
    if (bank_pace == PACE_LIST) begin
      if (windows_started < window_before.size()) return window_before[windows_started];
      return desc_list.size();
    end
    limit = 0;
    foreach (window_first[w]) begin
      if (bank_pace == PACE_AFTER_LAST && sample_sent < window_first[w]) break;
      if (bank_pace == PACE_AHEAD && w > 0 && sample_sent <= window_first[w - 1]) break;
      limit = window_before[w];
    end
    return limit;
  endfunction

  always @(posedge clk) if (powered) begin
    if (desc_tvalid && desc_tready) begin
      desc_sent <= desc_sent + 1;
    end
    if (!(desc_tvalid && !desc_tready)) begin
      if (desc_tvalid && desc_tready) begin
        desc_tvalid <= drivers_on && desc_sent + 1 < desc_limit() && $urandom_range(0, 99) >= valid_gap_percent;
        desc_tdata <= desc_list[desc_sent + 1];
      end else begin
        desc_tvalid <= drivers_on && desc_sent < desc_limit() && $urandom_range(0, 99) >= valid_gap_percent;
        desc_tdata <= desc_list[desc_sent];
      end
    end
    if (streams_abandon) begin
      desc_tvalid <= 1'b0;
    end
  end

  // bench cycles, for windows held back to a given cycle
  longint cycle_count;

  always @(posedge clk) cycle_count <= cycle_count + 1;

  // sample driver; a window's first sample waits for its descriptors
  function automatic bit sample_allowed(int index, int accepted);
    if (index >= sample_list.size()) return 1'b0;
    for (int w = 0; w < window_first.size(); w++) begin
      if (window_first[w] == index) return accepted >= window_gate[w] && cycle_count >= window_not_before[w];
      if (window_first[w] > index) break;
    end
    return 1'b1;
  endfunction

  always @(posedge clk) if (powered) begin
    int sample_next;
    int desc_accepted_now;
    sample_next = sample_sent + 32'(sample_tvalid && sample_tready);
    desc_accepted_now = desc_sent + 32'(desc_tvalid && desc_tready);
    if (sample_tvalid && sample_tready) begin
      sample_sent <= sample_sent + 1;
    end
    if (!(sample_tvalid && !sample_tready)) begin
      sample_tvalid <= drivers_on && sample_allowed(sample_next, desc_accepted_now)
                       && $urandom_range(0, 99) >= valid_gap_percent;
      {sample_tlast, sample_tuser, sample_tdata} <= sample_list[sample_next];
    end
    if (streams_abandon) begin
      sample_tvalid <= 1'b0;
    end
  end

  // first samples taken by the window logic pace the descriptor driver
  always @(posedge clk) if (powered) begin
    if (dut.sample_take && dut.window_start) begin
      windows_started <= windows_started + 1;
    end
  end

  // sample banks and the sequencer side
  always @(posedge clk) if (powered) begin
    if (write_enable) begin
      if (bank_held[write_bank]) fail($sformatf("write to bank %0d while the sequencer holds it", write_bank));
      bank_memory[write_bank][write_address] <= write_data;
      writes_seen <= writes_seen + 1;
    end
  end

  always @(posedge clk) if (powered) begin
    window_release <= 1'b0;
    window_ready <= $urandom_range(0, 99) >= ready_gap_percent;
    if (window_valid && window_ready) begin
      good_window_t expected;
      int size;
      if (windows_seen >= expect_windows.size()) fail("unexpected window handed over");
      expected = expect_windows[windows_seen];
      if (window_descriptor !== expected.descriptor)
        fail($sformatf("window %0d descriptor %h, expected %h", windows_seen, window_descriptor,
                       expected.descriptor));
      size = 1 << expected.descriptor[7:4];
      for (int i = 0; i < size; i++) begin
        if (bank_memory[window_bank][i] !== sample_list[expected.first_sample + i][31:0])
          fail($sformatf("window %0d sample %0d is %h, expected %h", windows_seen, i,
                         bank_memory[window_bank][i], sample_list[expected.first_sample + i][31:0]));
      end
      if (bank_held[window_bank]) fail($sformatf("bank %0d handed over twice", window_bank));
      bank_held[window_bank] <= 1'b1;
      bank_hold_timer[window_bank] <= $urandom_range(0, hold_max);
      windows_seen <= windows_seen + 1;
    end
    for (int b = 0; b < 2; b++) begin
      if (bank_held[b] && !(window_valid && window_ready && window_bank == 1'(b))) begin
        if (bank_hold_timer[b] > 0) begin
          bank_hold_timer[b] <= bank_hold_timer[b] - 1;
        end
      end
    end
    if (bank_held[0] && bank_hold_timer[0] == 0) begin
      window_release <= 1'b1;
      window_release_bank <= 1'b0;
      bank_held[0] <= 1'b0;
    end else if (bank_held[1] && bank_hold_timer[1] == 0) begin
      window_release <= 1'b1;
      window_release_bank <= 1'b1;
      bank_held[1] <= 1'b0;
    end
  end

  // error records and counter events
  int sink_low_run;
  int records_since_reset;

  always @(posedge clk) if (powered) begin
    if (error_valid && error_ready) begin
      if (errors_seen >= expect_errors.size()) fail($sformatf("unexpected error record %h", error_record));
      else if (error_record !== expect_errors[errors_seen])
        fail($sformatf("error record %0d is %h, expected %h", errors_seen, error_record, expect_errors[errors_seen]));
      errors_seen <= errors_seen + 1;
    end
    if (!rst_n) begin
      records_since_reset <= 0;
    end else if (error_valid && error_ready) begin
      records_since_reset <= records_since_reset + 1;
    end
    if (sink_always_ready) begin
      error_ready <= 1'b1;
      sink_low_run <= 0;
    end else if (sink_blocked) begin
      error_ready <= 1'b0;
    end else if (sink_low_run >= 3 || $urandom_range(0, 99) >= ready_gap_percent) begin
      error_ready <= 1'b1;
      sink_low_run <= 0;
    end else begin
      error_ready <= 1'b0;
      sink_low_run <= sink_low_run + 1;
    end
    dropped_seen <= dropped_seen + 32'(event_dropped);
    tag_errors_seen <= tag_errors_seen + 32'(event_tag_error);
    orphans_seen <= orphans_seen + 32'(event_orphan);
    lost_seen <= lost_seen + 32'(event_lost_records);
  end

  // Once a window's first sample is in, every sample to its tlast is taken without
  // a stall.
  bit inside_window;

  always @(posedge clk) if (powered) begin
    if (!rst_n) begin
      inside_window <= 1'b0;
    end else begin
      if (inside_window && !sample_tready) fail("sample tready low inside a window");
      if (sample_tvalid && sample_tready) inside_window <= !sample_tlast;
    end
  end

  // Release count of the descriptor port. A cycle is counted while a descriptor
  // waits at the closed port and the sample port is ready between windows with no
  // sample offered. Descriptor and first-sample transfers and each release restart
  // the count. The port must open exactly two cycles after the 4,096th counted cycle,
  // and at no other time unless a window that uses a descriptor or a reset has come
  // since the last descriptor.
  int release_count;
  int release_phase;
  int releases_seen;
  bit port_between;
  bit emptied_since_descriptor;
  int windows_in;
  bit last_waiting;

  always @(posedge clk) if (powered) begin
    bit counted;
    bit first_transfer;
    bit desc_transfer;
    if (!rst_n) begin
      release_count = 0;
      release_phase = 0;
      port_between = 1'b1;
      emptied_since_descriptor = 1'b1;
    end else begin
      counted = !desc_tready && desc_tvalid && sample_tready && port_between && !sample_tvalid;
      first_transfer = sample_tvalid && sample_tready && port_between;
      desc_transfer = desc_tvalid && desc_tready;
      if (release_phase == 1 && desc_tready)
        fail("descriptor port open in the cycle after the 4,096th counted cycle");
      if (release_phase == 2 && !desc_tready)
        fail("descriptor port still closed two cycles after the 4,096th counted cycle");
      if (desc_tready && last_waiting && release_phase != 2 && !emptied_since_descriptor)
        fail($sformatf("descriptor port opened after %0d counted cycles, with no window since the last descriptor",
                       release_count));
      if (release_phase == 2) releases_seen++;
      if (desc_transfer || first_transfer || release_phase == 1) release_count = 0;
      else if (counted) release_count++;
      release_phase = release_phase == 1 ? 2 : 0;
      if (release_count == 4096) release_phase = 1;
      if (first_transfer) begin
        if (windows_in < window_takes.size() && window_takes[windows_in]) emptied_since_descriptor = 1'b1;
        windows_in++;
      end
      if (desc_transfer) emptied_since_descriptor = 1'b0;
      if (sample_tvalid && sample_tready) port_between = sample_tlast;
    end
    last_waiting = desc_tvalid && !desc_tready;
  end

  // longest wait of an offered descriptor
  int desc_stall_run;
  int desc_stall_longest;

  always @(posedge clk) if (powered) begin
    if (rst_n && desc_tvalid && !desc_tready) begin
      desc_stall_run <= desc_stall_run + 1;
      if (desc_stall_run + 1 > desc_stall_longest) desc_stall_longest <= desc_stall_run + 1;
    end else begin
      desc_stall_run <= 0;
    end
  end

  // no transfer while the core is in reset
  always @(posedge clk) if (powered) begin
    if (!rst_n && (desc_tready || sample_tready))
      fail("tready high while the core is in reset");
    if (!rst_n && (window_valid || error_valid || write_enable))
      fail("valid high while the core is in reset");
  end

  task automatic reset_core(int cycles);
    raw_rst_n = 1'b0;
    repeat (cycles) @(posedge clk);
    raw_rst_n = 1'b1;
    bank_held[0] = 1'b0;
    bank_held[1] = 1'b0;
  endtask

  task automatic wait_done(string name, int limit);
    int cycles = 0;
    while (sample_sent < sample_list.size() || windows_seen < expect_windows.size()
           || errors_seen < expect_errors.size()
           || dut.error_count != 0 || bank_held[0] || bank_held[1]) begin
      @(posedge clk);
      cycles++;
      if (cycles > limit) $fatal(1, "%s: stuck after %0d cycles (samples %0d/%0d, windows %0d/%0d, errors %0d/%0d)",
                                 name, cycles, sample_sent, sample_list.size(), windows_seen,
                                 expect_windows.size(), errors_seen, expect_errors.size());
    end
    repeat (8) @(posedge clk);
  endtask

  task automatic check_totals(string name);
    if (windows_seen != expect_windows.size())
      fail($sformatf("%s: %0d windows, expected %0d", name, windows_seen, expect_windows.size()));
    if (errors_seen != expect_errors.size())
      fail($sformatf("%s: %0d error records, expected %0d", name, errors_seen, expect_errors.size()));
    if (dropped_seen != expect_dropped)
      fail($sformatf("%s: DROPPED %0d, expected %0d", name, dropped_seen, expect_dropped));
    if (tag_errors_seen != expect_tag_errors)
      fail($sformatf("%s: TAG_ERRORS %0d, expected %0d", name, tag_errors_seen, expect_tag_errors));
    if (orphans_seen != expect_orphans)
      fail($sformatf("%s: ORPHANS %0d, expected %0d", name, orphans_seen, expect_orphans));
    if (lost_seen != expect_lost) fail($sformatf("%s: LOST_RECORDS %0d, expected %0d", name, lost_seen, expect_lost));
    if (writes_seen != expect_writes)
      fail($sformatf("%s: %0d bank writes, expected %0d", name, writes_seen, expect_writes));
    $display("%s: %0d windows, %0d error records, dropped %0d, tag errors %0d, orphans %0d, lost %0d, writes %0d",
             name, windows_seen, errors_seen, dropped_seen, tag_errors_seen, orphans_seen, lost_seen, writes_seen);
  endtask

  // every descriptor in, the port open again, and the releases that it took
  task automatic check_port_open(string name, int releases);
    if (desc_sent != desc_list.size())
      fail($sformatf("%s: %0d of %0d descriptors accepted", name, desc_sent, desc_list.size()));
    if (held_descs.size() < 3 && !desc_tready)
      fail($sformatf("%s: demod_desc_tready low with %0d descriptors held", name, held_descs.size()));
    if (releases_seen != releases)
      fail($sformatf("%s: %0d releases, expected %0d", name, releases_seen, releases));
    $display("%s: %0d releases, longest descriptor wait at the port %0d cycles",
             name, releases_seen, desc_stall_longest);
  endtask

  task automatic start_phase();
    clear_monitors();
    drivers_on = 1'b1;
  endtask

  // random traffic over every window kind
  function automatic void build_random(int windows);
    for (int w = 0; w < windows; w++) begin
      int          kind;
      int          sf;
      logic [63:0] descriptor;
      kind = $urandom_range(0, 99);
      sf = $urandom_range(7, 9);
      if (held_descs.size() == 3 || held_descs.size() != 0 && kind < 15) begin
        // window for a held descriptor, or a window that matches nothing
        if (kind < 10 || held_descs.size() == 3 && kind >= 15) begin
          descriptor = held_descs[$urandom_range(0, held_descs.size() - 1)];
          add_window(tag_of(descriptor), 1 << descriptor[7:4]);
        end else begin
          add_window(unused_tag(), $urandom_range(8, 300));
        end
      end else if (kind < 55) begin
        descriptor = new_descriptor(sf);
        push_descriptor(descriptor);
        add_window(tag_of(descriptor), 1 << sf);
      end else if (kind < 63) begin
        descriptor = new_descriptor($urandom_range(0, 1) == 1 ? 10 : 6);
        push_descriptor(descriptor);
        add_window(tag_of(descriptor), 1 << descriptor[7:4]);
      end else if (kind < 70) begin
        descriptor = new_descriptor(sf);
        push_descriptor(descriptor);
        add_window(tag_of(descriptor), (1 << sf) - $urandom_range(1, 100));
      end else if (kind < 77) begin
        descriptor = new_descriptor(sf);
        push_descriptor(descriptor);
        add_window(tag_of(descriptor), (1 << sf) + $urandom_range(1, 100));
      end else if (kind < 85 && held_descs.size() < 2) begin
        // one or two descriptors that never get their samples, then a window of its own
        repeat ($urandom_range(1, 2 - held_descs.size())) push_descriptor(distinct_descriptor(sf));
        descriptor = distinct_descriptor(sf);
        push_descriptor(descriptor);
        add_window(tag_of(descriptor), 1 << sf);
      end else if (kind < 93 && held_descs.size() < 2) begin
        // a stray window while descriptors of later windows wait
        repeat ($urandom_range(1, 3 - held_descs.size())) push_descriptor(distinct_descriptor(sf));
        add_window(unused_tag(), $urandom_range(8, 600));
      end else if (held_descs.size() == 0) begin
        // one descriptor held while a window with a foreign tag passes
        descriptor = new_descriptor(sf);
        push_descriptor(descriptor);
        add_window(unused_tag(), $urandom_range(8, 600));
      end else begin
        add_window(tag_of(held_descs[0]), 1 << held_descs[0][7:4]);
      end
    end
    // let every stale descriptor go with a last window
    while (held_descs.size() != 0) add_window(tag_of(held_descs[0]), 1 << held_descs[0][7:4]);
  endfunction

  // error groups of one first sample
  typedef enum {
    OUTCOME_GOOD,
    OUTCOME_TAG,
    OUTCOME_SF,
    OUTCOME_LENGTH
  } outcome_t;

  function automatic string group_name(int orphans, outcome_t outcome);
    string name;
    name = orphans == 0 ? "" : orphans == 1 ? "one orphan" : "two orphans";
    if (orphans != 0 && outcome != OUTCOME_GOOD) name = {name, " and "};
    case (outcome)
      OUTCOME_TAG: name = {name, "a tag error"};
      OUTCOME_SF: name = {name, "an SF error"};
      OUTCOME_LENGTH: name = {name, "a length error"};
      default: ;
    endcase
    return name;
  endfunction

  // tag errors behind one held descriptor, which its own window then takes
  function automatic void add_tag_errors(int count);
    logic [63:0] descriptor;
    descriptor = distinct_descriptor(7);
    push_descriptor(descriptor);
    repeat (count) add_window(unused_tag(), $urandom_range(1, 12));
    add_window(tag_of(descriptor), 128);
  endfunction

  // Held tag errors ahead of the group, and then the first sample that finds the orphans and the
  // window's own outcome. Every descriptor is pushed before the tag errors, so each group finds
  // them held. A tag error group keeps its descriptor for a good window after it.
  int bad_sfs [5] = '{5, 6, 10, 11, 12};

  function automatic void add_error_group(int orphans, outcome_t outcome, int held);
    logic [63:0] descriptor;
    int          length;

    for (int i = 0; i < orphans; i++) push_descriptor(distinct_descriptor(7));
    if (outcome == OUTCOME_SF) descriptor = distinct_descriptor(bad_sfs[$urandom_range(0, 4)]);
    else descriptor = distinct_descriptor(7);
    push_descriptor(descriptor);
    repeat (held) add_window(unused_tag(), $urandom_range(1, 12));

    case (outcome)
      OUTCOME_TAG: begin
        add_window(unused_tag(), $urandom_range(1, 40));
        add_window(tag_of(descriptor), 128);
      end
      OUTCOME_SF: add_window(tag_of(descriptor), $urandom_range(1, 40));
      OUTCOME_LENGTH: begin
        length = $urandom_range(0, 1) == 1 ? $urandom_range(1, 127) : $urandom_range(129, 160);
        add_window(tag_of(descriptor), length);
      end
      default: add_window(tag_of(descriptor), 128);
    endcase
  endfunction

  // The simulator starts every flop at a random value. Releasing the reset
  // first gives the synchronized reset a falling edge to act on.
  task automatic power_on_reset();
    raw_rst_n = 1'b1;
    repeat (3) @(posedge clk);
    @(negedge clk);
    raw_rst_n = 1'b0;
    #1;
    powered = 1'b1;
    repeat (4) @(posedge clk);
    @(negedge clk);
    if ($isunknown({desc_tready, sample_tready, write_enable, window_valid, error_valid, event_dropped,
                    event_tag_error, event_orphan, event_lost_records}))
      fail("control output unknown in reset");
    raw_rst_n = 1'b1;
    wait (rst_n);
  endtask

  // Core reset for four rising edges while sample 41 of the second window is on offer, with a
  // bank paced by its own samples. Windows are SF7. A bank that offers its next descriptor only
  // after a window's last sample has nothing to offer until the rest is taken, and one that runs
  // ahead had already sent the third window's descriptor, so that window is dropped too.
  task automatic reset_paced_bank(pace_t pace, string name);
    logic [63:0] descriptor [8];
    logic [40:0] rest [$];
    int          sent;
    int          taken;
    int          cycles;
    int          first_cycle;
    int          last_cycle;
    int          last_window;

    drivers_on = 1'b0;
    clear_scenario();
    valid_gap_percent = 0;
    ready_gap_percent = 0;
    hold_max = 10;
    bank_pace = pace;
    last_window = pace == PACE_AHEAD ? 7 : 6;
    for (int i = 1; i <= last_window; i++) begin
      bit clash;
      do begin
        descriptor[i] = new_descriptor(7);
        clash = 1'b0;
        for (int j = 1; j < i; j++) if (tag_of(descriptor[j]) == tag_of(descriptor[i])) clash = 1'b1;
      end while (clash);
    end
    for (int i = 1; i <= (pace == PACE_AHEAD ? 3 : 2); i++) begin
      push_descriptor(descriptor[i]);
      add_window(tag_of(descriptor[i]), 128);
    end
    start_phase();
    wait (sample_sent == 128 + 41);
    drivers_on = 1'b0;
    @(negedge clk);
    raw_rst_n = 1'b0;
    #1;
    sent = pace == PACE_AHEAD ? 3 : 2;
    if (!sample_tvalid || sample_tdata !== sample_list[128 + 41][31:0] || desc_sent != sent || desc_tvalid)
      $fatal(1, "%s: sample 41 not on offer, or %0d descriptors in and one offered %b, expected %0d and none",
             name, desc_sent, desc_tvalid, sent);
    repeat (4) @(posedge clk);

    for (int i = 128 + 41; i < 256; i++) rest.push_back(sample_list[i]);
    clear_scenario();
    clear_monitors();
    bank_held[0] = 1'b0;
    bank_held[1] = 1'b0;
    add_rest(rest);
    if (pace == PACE_AHEAD) add_window(tag_of(descriptor[3]), 128);
    for (int i = pace == PACE_AHEAD ? 4 : 3; i <= last_window; i++) begin
      push_descriptor(descriptor[i]);
      add_window(tag_of(descriptor[i]), 128);
    end
    if (expect_tag_errors != (pace == PACE_AHEAD ? 2 : 1) || expect_windows.size() != 4
        || expect_errors[0] !== error_word(64'd0, 3, tag_of(descriptor[2])))
      $fatal(1, "%s: scenario does not drop the rest alone", name);

    // the rest at one sample a cycle, before any descriptor
    drivers_on = 1'b1;
    raw_rst_n = 1'b1;
    wait (rst_n);
    taken = 0;
    cycles = 0;
    first_cycle = 0;
    last_cycle = 0;
    while (taken < rest.size() && cycles < 5000) begin
      @(negedge clk);
      cycles++;
      if (sample_tvalid && sample_tready) begin
        if (taken == 0) first_cycle = cycles;
        if (desc_sent != 0) fail($sformatf("%s: descriptor taken before sample %0d of the rest", name, taken));
        last_cycle = cycles;
        taken++;
      end
    end
    if (taken < rest.size()) begin
      fail($sformatf("%s: rest of the cut window stalled, %0d of %0d samples taken in %0d cycles", name, taken,
                     rest.size(), cycles));
      drivers_on = 1'b0;
      streams_abandon = 1'b1;
      reset_core(4);
      streams_abandon = 1'b0;
      wait (rst_n);
      bank_pace = PACE_LIST;
      return;
    end
    if (first_cycle > 3 || last_cycle - first_cycle != rest.size() - 1)
      fail($sformatf("%s: rest taken from cycle %0d to %0d after the reset, expected %0d cycles from at most 3",
                     name, first_cycle, last_cycle, rest.size()));

    wait_done(name, 100000);
    check_totals(name);
    check_port_open(name, 0);
    bank_pace = PACE_LIST;
  endtask

  typedef struct {
    int count;
    bit blocked;
  } stale_run_t;

  stale_run_t stale_runs [4] = '{'{3, 1'b0}, '{4, 1'b0}, '{16, 1'b0}, '{16, 1'b1}};

  int seed;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    desc_tvalid = 1'b0;
    sample_tvalid = 1'b0;
    window_ready = 1'b0;
    window_release = 1'b0;
    window_release_bank = 1'b0;
    error_ready = 1'b0;
    drivers_on = 1'b0;
    sink_always_ready = 1'b0;
    streams_abandon = 1'b0;
    sink_low_run = 0;
    symbol_counter = 0;
    bank_held[0] = 1'b0;
    bank_held[1] = 1'b0;
    clear_scenario();
    clear_monitors();

    // random traffic with back-pressure everywhere
    valid_gap_percent = 20;
    ready_gap_percent = 30;
    hold_max = 1500;
    build_random(300);
    power_on_reset();
    start_phase();
    wait_done("random", 2000000);
    check_totals("random");

    // full streams and an idle sequencer: only bank hand-back paces ingress
    drivers_on = 1'b0;
    clear_scenario();
    valid_gap_percent = 0;
    ready_gap_percent = 0;
    hold_max = 3000;
    build_random(100);
    start_phase();
    wait_done("full rate", 2000000);
    check_totals("full rate");

    // Error windows of 1,024 and 4,096 samples must pass at one sample a
    // cycle, with tready never low inside a window, at most four cycles low at
    // each window boundary, and no bank write.
    drivers_on = 1'b0;
    clear_scenario();
    sink_always_ready = 1'b1;
    hold_max = 0;
    begin
      logic [63:0] descriptor;
      int          low_cycles;
      int          boundary_cycles;
      logic        inside_window;
      int          start_cycle;
      descriptor = new_descriptor(10);
      push_descriptor(descriptor);
      add_window(tag_of(descriptor), 1024);
      descriptor = new_descriptor(12);
      push_descriptor(descriptor);
      add_window(tag_of(descriptor), 4096);
      descriptor = new_descriptor(9);
      push_descriptor(descriptor);
      add_window(tag_of(descriptor), 600);
      start_phase();
      low_cycles = 0;
      boundary_cycles = 0;
      inside_window = 1'b1;
      wait (sample_sent == 1);
      start_cycle = 0;
      while (sample_sent < sample_list.size() - 600) begin
        @(posedge clk);
        start_cycle++;
        if (!sample_tready && inside_window) low_cycles++;
        if (!sample_tready && !inside_window) boundary_cycles++;
        if (sample_tvalid && sample_tready) inside_window = !sample_tlast;
      end
      if (low_cycles > 0)
        fail($sformatf("long error windows: tready low for %0d cycles inside a window", low_cycles));
      if (boundary_cycles > 4)
        fail($sformatf("long error windows: tready low for %0d cycles at the boundary", boundary_cycles));
      if (start_cycle > 5120 + 8)
        fail($sformatf("long error windows took %0d cycles for 5,119 samples", start_cycle));
      wait_done("long windows", 100000);
      check_totals("long windows");
    end
    sink_always_ready = 1'b0;

    // Error FIFO overflow. The sink stays blocked over four tag errors and
    // then an orphan with a bad SF, whose two records are lost in one cycle.
    drivers_on = 1'b0;
    clear_scenario();
    valid_gap_percent = 10;
    ready_gap_percent = 10;
    hold_max = 20;
    begin
      logic [63:0] stale;
      logic [63:0] descriptor;
      sink_blocked = 1'b1;
      stale = new_descriptor(8);
      push_descriptor(stale);
      for (int i = 0; i < 4; i++) add_window(unused_tag(), 20);
      do descriptor = new_descriptor(11); while (tag_of(descriptor) == tag_of(stale));
      push_descriptor(descriptor);
      add_window(tag_of(descriptor), 1);
      descriptor = new_descriptor(7);
      push_descriptor(descriptor);
      add_window(tag_of(descriptor), 128);
      start_phase();
      wait (sample_sent == sample_list.size());
      repeat (20) @(posedge clk);
      if (lost_seen != 2) fail($sformatf("overflow: %0d records lost before the sink opened, expected 2", lost_seen));
      sink_blocked = 1'b0;
      wait_done("overflow", 100000);
      check_totals("overflow");

      // with three records held only the orphan finds room
      drivers_on = 1'b0;
      clear_scenario();
      sink_blocked = 1'b1;
      stale = new_descriptor(7);
      push_descriptor(stale);
      for (int i = 0; i < 3; i++) add_window(unused_tag(), 5);
      do descriptor = new_descriptor(5); while (tag_of(descriptor) == tag_of(stale));
      push_descriptor(descriptor);
      add_window(tag_of(descriptor), 32);
      start_phase();
      wait (sample_sent == sample_list.size());
      repeat (20) @(posedge clk);
      if (lost_seen != 1) fail($sformatf("overflow at three: %0d records lost, expected 1", lost_seen));
      sink_blocked = 1'b0;
      wait_done("overflow at three", 100000);
      check_totals("overflow at three");
    end

    // Two orphans and an SF error found on one sample, with the sink blocked
    // behind two to four tag errors. The records that find no room are the
    // later ones of that cycle.
    for (int strays = 2; strays <= 4; strays++) begin
      logic [63:0] descriptor;
      drivers_on = 1'b0;
      clear_scenario();
      sink_blocked = 1'b1;
      for (int i = 0; i < 2; i++) push_descriptor(distinct_descriptor(8));
      for (int i = 0; i < strays; i++) add_window(unused_tag(), 12);
      descriptor = distinct_descriptor(10);
      push_descriptor(descriptor);
      add_window(tag_of(descriptor), 40);
      if (expect_lost != strays - 1) $fatal(1, "overflow with two orphans: scenario loses %0d", expect_lost);
      start_phase();
      wait (sample_sent == sample_list.size());
      repeat (20) @(posedge clk);
      if (lost_seen != strays - 1)
        fail($sformatf("overflow with two orphans: %0d records lost behind %0d, expected %0d", lost_seen, strays,
                       strays - 1));
      sink_blocked = 1'b0;
      wait_done("overflow with two orphans", 100000);
      check_totals("overflow with two orphans");
    end

    // Every error group at every write position of the error FIFO, behind zero to three records
    // held by the blocked sink. The write position is the number of records that the FIFO has
    // taken since reset, modulo four, and tag errors with the sink open first move it to the
    // position that the held records leave. A group's records beyond the fourth held are lost.
    valid_gap_percent = 10;
    ready_gap_percent = 30;
    hold_max = 20;
    begin
      int groups;
      int records;
      groups = 0;
      records = 0;
      for (int orphans = 0; orphans <= 2; orphans++) begin
        for (int kind = 0; kind < 4; kind++) begin
          outcome_t outcome;
          outcome = outcome_t'(kind);
          if (orphans == 0 && outcome == OUTCOME_GOOD || orphans != 0 && outcome == OUTCOME_TAG) continue;
          for (int position = 0; position < 4; position++) begin
            for (int held = 0; held < 4; held++) begin
              string name;
              int    advance;
              int    total;
              name = $sformatf("%s at write position %0d behind %0d", group_name(orphans, outcome), position, held);
              advance = ((position - held - records_since_reset) % 4 + 4) % 4;
              if (advance != 0) begin
                drivers_on = 1'b0;
                clear_scenario();
                add_tag_errors(advance);
                start_phase();
                wait_done({name, ", tag errors ahead"}, 100000);
                check_totals({name, ", tag errors ahead"});
              end

              drivers_on = 1'b0;
              clear_scenario();
              sink_blocked = 1'b1;
              add_error_group(orphans, outcome, held);
              total = held + orphans + (outcome == OUTCOME_GOOD ? 0 : 1);
              if (expect_errors.size() != (total < 4 ? total : 4) || expect_lost != total - expect_errors.size())
                $fatal(1, "%s: scenario gives %0d records and loses %0d", name, expect_errors.size(), expect_lost);
              if (records_since_reset % 4 != (position - held + 4) % 4)
                $fatal(1, "%s: the FIFO is at write position %0d, expected %0d", name, records_since_reset % 4,
                       (position - held + 4) % 4);
              start_phase();
              wait (sample_sent == sample_list.size());
              repeat (20) @(posedge clk);
              if (lost_seen != expect_lost)
                fail($sformatf("%s: %0d records lost, expected %0d", name, lost_seen, expect_lost));
              sink_blocked = 1'b0;
              wait_done(name, 100000);
              check_totals(name);
              groups++;
              records += expect_errors.size();
            end
          end
        end
      end
      $display("error groups: %0d played, %0d records checked", groups, records);
    end

    // Two descriptors without samples, then normal traffic with each window
    // sent after its own descriptor. The first window's descriptor enters
    // third, and the window drops both stale ones.
    drivers_on = 1'b0;
    clear_scenario();
    valid_gap_percent = 10;
    ready_gap_percent = 10;
    hold_max = 50;
    begin
      logic [63:0] descriptor;
      for (int i = 0; i < 2; i++) push_descriptor(distinct_descriptor(7));
      for (int i = 0; i < 4; i++) begin
        descriptor = distinct_descriptor(8);
        push_descriptor(descriptor);
        add_window(tag_of(descriptor), 256);
      end
      if (expect_orphans != 2 || expect_tag_errors != 0 || expect_windows.size() != 4)
        $fatal(1, "two stale descriptors: scenario does not recover at the first window");
      start_phase();
      wait_done("two stale descriptors", 100000);
      check_totals("two stale descriptors");
    end

    // A stray window, the rest of a cut window, while two good descriptors
    // wait. Only the stray is dropped.
    drivers_on = 1'b0;
    clear_scenario();
    begin
      logic [63:0] waiting [2];
      for (int i = 0; i < 2; i++) begin
        waiting[i] = distinct_descriptor(7);
        push_descriptor(waiting[i]);
      end
      add_window(unused_tag(), 90);
      for (int i = 0; i < 2; i++) add_window(tag_of(waiting[i]), 128);
      if (expect_orphans != 0 || expect_tag_errors != 1 || expect_windows.size() != 2)
        $fatal(1, "stray window: scenario drops more than the stray");
      start_phase();
      wait_done("stray window", 100000);
      check_totals("stray window");
    end

    // One-sample windows back to back at full rate, with every descriptor in
    // before the first. Each first sample must see the FIFO after the previous
    // one's pop.
    drivers_on = 1'b0;
    clear_scenario();
    valid_gap_percent = 0;
    ready_gap_percent = 0;
    sink_always_ready = 1'b1;
    begin
      logic [63:0] waiting [3];
      for (int i = 0; i < 3; i++) begin
        waiting[i] = distinct_descriptor(7);
        push_descriptor(waiting[i]);
      end
      add_window(tag_of(waiting[1]), 1);
      add_window(unused_tag(), 1);
      add_window(tag_of(waiting[2]), 1);
      for (int i = 0; i < 3; i++) begin
        waiting[i] = distinct_descriptor(7);
        push_descriptor(waiting[i]);
      end
      for (int i = 0; i < 3; i++) add_window(tag_of(waiting[i]), 1);
      start_phase();
      wait_done("one-sample windows", 100000);
      check_totals("one-sample windows");

      // a long window right behind a matched one-sample window
      drivers_on = 1'b0;
      clear_scenario();
      for (int i = 0; i < 2; i++) begin
        waiting[i] = distinct_descriptor(7);
        push_descriptor(waiting[i]);
      end
      add_window(tag_of(waiting[0]), 1);
      add_window(tag_of(waiting[1]), 128);
      start_phase();
      wait_done("long window behind a one-sample window", 100000);
      check_totals("long window behind a one-sample window");
    end
    sink_always_ready = 1'b0;

    // Two held descriptors four symbols apart share a tag. The older one is
    // used first, and the younger one stays for the next window.
    drivers_on = 1'b0;
    clear_scenario();
    begin
      logic [63:0] older;
      logic [63:0] younger;
      older = distinct_descriptor(7);
      younger = older;
      younger[27:16] = older[27:16] + 12'd4;
      younger[63:32] = $urandom;
      push_descriptor(distinct_descriptor(8));
      push_descriptor(older);
      push_descriptor(younger);
      add_window(tag_of(older), 128);
      add_window(tag_of(younger), 128);
      if (expect_windows.size() != 2 || expect_windows[0].descriptor[27:16] != older[27:16])
        $fatal(1, "shared tag: scenario does not use the older descriptor first");
      start_phase();
      wait_done("shared tag", 100000);
      check_totals("shared tag");
    end

    // Stale descriptors ahead of a packet whose first window waits for its own
    // descriptor. Each release drops the oldest held descriptor and lets the next one
    // in, until the packet's descriptor is the third held and its window drops the
    // last two at the match. With the sink blocked over sixteen, the error FIFO keeps
    // the first four records and the other twelve are lost and counted.
    foreach (stale_runs[run]) begin
      int          count;
      string       name;
      logic [63:0] packet [2];
      count = stale_runs[run].count;
      name = $sformatf("%0d stale descriptors", count);
      if (stale_runs[run].blocked) name = {name, ", sink blocked"};
      drivers_on = 1'b0;
      clear_scenario();
      valid_gap_percent = 10;
      ready_gap_percent = 10;
      hold_max = 50;
      sink_blocked = stale_runs[run].blocked;
      packet[0] = new_descriptor(8);
      packet[1] = packet[0];
      packet[1][27:16] = packet[0][27:16] + 12'd1;
      packet[1][63:32] = $urandom;
      for (int i = 0; i < count; i++) begin
        logic [63:0] stale;
        do stale = new_descriptor(7);
        while (tag_of(stale) == tag_of(packet[0]) || tag_of(stale) == tag_of(packet[1]));
        push_descriptor(stale);
      end
      push_descriptor(packet[0]);
      add_window(tag_of(packet[0]), 256);
      push_descriptor(packet[1]);
      add_window(tag_of(packet[1]), 256);
      if (expect_orphans != count || expect_tag_errors != 0 || expect_windows.size() != 2
          || expect_lost != (sink_blocked ? count - 4 : 0))
        $fatal(1, "%s: scenario does not recover at the packet's first window", name);
      start_phase();
      repeat (2000) @(posedge clk);
      if (desc_sent != 3 || desc_tready || sample_sent != 0)
        fail($sformatf("%s: %0d accepted and tready %b after 2,000 cycles, expected 3 and the port closed",
                       name, desc_sent, desc_tready));
      wait (sample_sent == sample_list.size());
      if (sink_blocked) begin
        repeat (50) @(posedge clk);
        if (lost_seen != count - 4) fail($sformatf("%s: %0d records lost, expected %0d", name, lost_seen, count - 4));
        sink_blocked = 1'b0;
      end
      wait_done(name, 100000);
      check_totals(name);
      check_port_open(name, count - 2);
    end

    // Three stale descriptors and a window whose descriptor was lost. The window is
    // dropped alone. The next packet's descriptor then enters at a release, and its
    // window drops the other two stale ones at the match.
    drivers_on = 1'b0;
    clear_scenario();
    begin
      logic [63:0] packet;
      logic [7:0]  stray;
      for (int i = 0; i < 3; i++) push_descriptor(distinct_descriptor(7));
      stray = unused_tag();
      add_window(stray, 128);
      do packet = distinct_descriptor(8); while (tag_of(packet) == stray);
      push_descriptor(packet);
      add_window(tag_of(packet), 256);
      if (expect_orphans != 3 || expect_tag_errors != 1 || expect_windows.size() != 1)
        $fatal(1, "lost descriptor behind three stale: scenario does not recover");
      start_phase();
      wait_done("lost descriptor behind three stale", 100000);
      check_totals("lost descriptor behind three stale");
      check_port_open("lost descriptor behind three stale", 1);
    end

    // A stray window in mid-count, while three stale descriptors are held and the next
    // packet's descriptor waits. The stray is dropped alone, and its first sample
    // restarts the count, so the release comes 4,096 counted cycles after the stray.
    drivers_on = 1'b0;
    clear_scenario();
    begin
      logic [63:0] packet;
      logic [7:0]  stray;
      for (int i = 0; i < 3; i++) push_descriptor(distinct_descriptor(7));
      stray = unused_tag();
      add_window(stray, 128);
      do packet = distinct_descriptor(8); while (tag_of(packet) == stray);
      push_descriptor(packet);
      add_window(tag_of(packet), 256);
      window_before[0] = 4;
      window_gate[0] = 3;
      window_not_before[0] = cycle_count + 2000;
      if (expect_orphans != 3 || expect_tag_errors != 1 || expect_windows.size() != 1)
        $fatal(1, "stray window in mid-count: scenario does not recover");
      start_phase();
      wait_done("stray window in mid-count", 100000);
      check_totals("stray window in mid-count");
      check_port_open("stray window in mid-count", 1);
      if (desc_stall_longest < 2000 + 4096)
        fail($sformatf("stray window in mid-count: the packet's descriptor waited only %0d cycles",
                       desc_stall_longest));
    end

    // A stray window while three good descriptors wait is dropped alone, and each of
    // the three is then matched by its own window.
    drivers_on = 1'b0;
    clear_scenario();
    begin
      logic [63:0] waiting [3];
      for (int i = 0; i < 3; i++) begin
        waiting[i] = distinct_descriptor(7);
        push_descriptor(waiting[i]);
      end
      add_window(unused_tag(), 90);
      for (int i = 0; i < 3; i++) add_window(tag_of(waiting[i]), 128);
      if (expect_orphans != 0 || expect_tag_errors != 1 || expect_windows.size() != 3)
        $fatal(1, "stray window with three held: scenario drops more than the stray");
      start_phase();
      wait_done("stray window with three held", 100000);
      check_totals("stray window with three held");
      check_port_open("stray window with three held", 0);
    end

    // Stale descriptors while both sample banks wait for the sequencer. Ingress is not
    // ready for a window then, so no cycle is counted and the release comes only once
    // a bank is free again.
    drivers_on = 1'b0;
    clear_scenario();
    valid_gap_percent = 0;
    ready_gap_percent = 100;
    hold_max = 10;
    begin
      logic [63:0] descriptor;
      for (int i = 0; i < 2; i++) begin
        descriptor = distinct_descriptor(7);
        push_descriptor(descriptor);
        add_window(tag_of(descriptor), 128);
      end
      for (int i = 0; i < 3; i++) push_descriptor(distinct_descriptor(7));
      descriptor = distinct_descriptor(8);
      push_descriptor(descriptor);
      add_window(tag_of(descriptor), 256);
      if (expect_orphans != 3 || expect_windows.size() != 3)
        $fatal(1, "stale descriptors with both banks full: scenario does not recover");
      start_phase();
      wait (sample_sent == 256);
      repeat (6000) @(posedge clk);
      if (sample_tready || desc_sent != 5 || desc_tready || releases_seen != 0)
        fail($sformatf("%s: %0d accepted, tready %b, %0d releases, expected 5, 0 and none",
                       "stale descriptors with both banks full", desc_sent, desc_tready, releases_seen));
      ready_gap_percent = 0;
      wait_done("stale descriptors with both banks full", 100000);
      check_totals("stale descriptors with both banks full");
      check_port_open("stale descriptors with both banks full", 1);
    end

    // Three stale descriptors and a fourth waiting, cleared by a core reset before any
    // release. The next packet's descriptor enters at once after the reset.
    drivers_on = 1'b0;
    clear_scenario();
    valid_gap_percent = 0;
    ready_gap_percent = 0;
    hold_max = 10;
    begin
      logic [63:0] packet;
      for (int i = 0; i < 3; i++) push_descriptor(distinct_descriptor(7));
      packet = distinct_descriptor(7);
      push_descriptor(packet);
      add_window(tag_of(packet), 128);
      start_phase();
      repeat (2000) @(posedge clk);
      if (desc_sent != 3 || desc_tready || !desc_tvalid)
        fail($sformatf("stale descriptors before a reset: %0d accepted and tready %b, expected 3 and the port closed",
                       desc_sent, desc_tready));

      drivers_on = 1'b0;
      streams_abandon = 1'b1;
      reset_core(4);
      streams_abandon = 1'b0;
      clear_scenario();
      clear_monitors();
      packet = new_descriptor(7);
      push_descriptor(packet);
      add_window(tag_of(packet), 128);
      drivers_on = 1'b1;
      wait_done("after a reset with stale descriptors", 100000);
      check_totals("after a reset with stale descriptors");
      check_port_open("after a reset with stale descriptors", 0);
    end

    // Core reset after 200 samples of a window. The demodulator bank goes on
    // with the rest of that window, which matches no descriptor and is dropped,
    // and the next windows pair with their own descriptors.
    drivers_on = 1'b0;
    clear_scenario();
    valid_gap_percent = 0;
    ready_gap_percent = 0;
    hold_max = 10;
    begin
      logic [63:0] first;
      logic [63:0] following [3];
      logic [40:0] rest [$];
      first = new_descriptor(9);
      push_descriptor(first);
      add_window(tag_of(first), 512);
      start_phase();
      wait (sample_sent == 200);
      drivers_on = 1'b0;
      @(negedge clk);
      raw_rst_n = 1'b0;
      #1;
      if (desc_tready || sample_tready) fail("tready still high after the reset was asserted");
      repeat (4) @(posedge clk);
      for (int i = sample_sent; i < 512; i++) rest.push_back(sample_list[i]);
      clear_scenario();
      clear_monitors();
      bank_held[0] = 1'b0;
      bank_held[1] = 1'b0;
      for (int i = 0; i < 3; i++) following[i] = new_descriptor(9);
      push_descriptor(following[0]);
      window_first.push_back(0);
      window_before.push_back(1);
      window_gate.push_back(1);
      window_not_before.push_back(0);
      window_takes.push_back(1'b0);
      foreach (rest[i]) sample_list.push_back(rest[i]);
      expect_errors.push_back(error_word(64'd0, 3, tag_of(first)));
      expect_tag_errors = 1;
      add_window(tag_of(following[0]), 512);
      push_descriptor(following[1]);
      add_window(tag_of(following[1]), 512);
      push_descriptor(following[2]);
      add_window(tag_of(following[2]), 512);
      drivers_on = 1'b1;
      raw_rst_n = 1'b1;
      wait (rst_n);
      @(posedge clk);
      @(negedge clk);
      // The descriptor port takes a transfer in the first cycle. The sample port waits for the
      // descriptor on offer, which takes part in the match of the rest.
      if (!desc_tready) fail("descriptor tready not high in the first cycle after reset");
      if (!sample_tvalid) fail("the held sample was not offered across the reset");
      repeat (3) @(negedge clk);
      if (!sample_tready) fail("sample tready not high three cycles after the first descriptor");
      wait_done("reset in a window", 100000);
      check_totals("reset in a window");
    end

    // A core reset in mid-window with a bank that keeps its own descriptor order. The bank is not
    // reset, so it keeps the cut window's next sample on offer and sends the rest of that window
    // before its next descriptor, which ingress must read and drop by its tag.
    reset_paced_bank(PACE_AFTER_LAST, "reset in a window, next descriptor after the last sample");
    reset_paced_bank(PACE_AHEAD, "reset in a window, next descriptor at each window start");

    // A descriptor on offer across the reset with the cut window's tag is taken first, and the
    // rest of the window matches it and ends as a length error.
    drivers_on = 1'b0;
    clear_scenario();
    valid_gap_percent = 0;
    ready_gap_percent = 0;
    hold_max = 10;
    begin
      logic [63:0] first;
      logic [63:0] same_tag;
      logic [40:0] rest [$];
      string       name;
      name = "reset in a window, descriptor with its tag on offer";
      first = new_descriptor(7);
      same_tag = first;
      same_tag[27:16] = first[27:16] + 12'd4;
      same_tag[63:32] = $urandom;
      push_descriptor(first);
      add_window(tag_of(first), 128);
      start_phase();
      wait (sample_sent == 40);
      push_descriptor(same_tag);
      @(negedge clk);
      @(negedge clk);
      drivers_on = 1'b0;
      raw_rst_n = 1'b0;
      #1;
      if (!desc_tvalid || desc_sent != 1 || !sample_tvalid || sample_sent != 41)
        $fatal(1, "%s: %0d descriptors and %0d samples in, expected 1 and 41 with both offered", name,
               desc_sent, sample_sent);
      repeat (4) @(posedge clk);
      for (int i = sample_sent; i < 128; i++) rest.push_back(sample_list[i]);
      clear_scenario();
      clear_monitors();
      bank_held[0] = 1'b0;
      bank_held[1] = 1'b0;
      push_descriptor(same_tag);
      add_rest(rest);
      push_descriptor(distinct_descriptor(7));
      add_window(tag_of(desc_list[1]), 128);
      if (expect_dropped != 1 || expect_tag_errors != 0 || expect_windows.size() != 1)
        $fatal(1, "%s: scenario does not match the rest against the offered descriptor", name);
      drivers_on = 1'b1;
      raw_rst_n = 1'b1;
      wait_done(name, 100000);
      check_totals(name);
      check_port_open(name, 0);
    end

    // Reset with both banks full and a window half written, then traffic at
    // once: the first window after reset must be complete and correct.
    drivers_on = 1'b0;
    clear_scenario();
    ready_gap_percent = 100;
    begin
      logic [63:0] descriptor;
      for (int i = 0; i < 3; i++) begin
        descriptor = new_descriptor(7);
        push_descriptor(descriptor);
        add_window(tag_of(descriptor), 128);
      end
      start_phase();
      wait (sample_sent == 256);
      repeat (5) @(posedge clk);
      if (!window_valid) fail("no window offered while the sequencer stalls");
      if (sample_tready) fail("samples still accepted with both banks full");
      if (sample_sent != 256) fail($sformatf("%0d samples accepted with both banks full, expected 256", sample_sent));
      drivers_on = 1'b0;
      streams_abandon = 1'b1;
      reset_core(4);
      streams_abandon = 1'b0;
      clear_scenario();
      clear_monitors();
      ready_gap_percent = 0;
      descriptor = new_descriptor(8);
      push_descriptor(descriptor);
      add_window(tag_of(descriptor), 256);
      drivers_on = 1'b1;
      wait_done("reset with banks full", 100000);
      check_totals("reset with banks full");
    end

    if (errors == 0) $display("window_ingress_tb: PASS");
    else $display("window_ingress_tb: FAIL, %0d errors", errors);
    $finish;
  end

endmodule
