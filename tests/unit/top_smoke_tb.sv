// Smoke runs of the whole block: one clean SF9 window, or +sizes, +collision and +ticks.
`timescale 1ns / 1ps

module top_smoke_tb;

  // transform lanes of the block: 4 in make unit, 2 in make lanes-two
  parameter int LANES = 4;

  localparam int N = 512;
  localparam real PI = 3.14159265358979323846;

  logic        core_clk = 1'b0;
  logic        core_rst_n = 1'b1;
  logic        cap_clk = 1'b0;
  logic        cap_rst_n = 1'b1;
  logic [31:0] demod_sample_tdata = 32'd0;
  logic [7:0]  demod_sample_tuser = 8'd0;
  logic        demod_sample_tlast = 1'b0;
  logic        demod_sample_tvalid = 1'b0;
  logic        demod_sample_tready;
  logic [63:0] demod_desc_tdata = 64'd0;
  logic        demod_desc_tvalid = 1'b0;
  logic        demod_desc_tready;
  logic [63:0] host_result_tdata;
  logic        host_result_tvalid;
  logic        host_result_tready = 1'b1;
  logic [31:0] host_config_tdata = 32'd0;
  logic        host_config_tlast = 1'b0;
  logic        host_config_tvalid = 1'b0;
  logic        host_config_tready;
  logic [95:0] cap_out_data;
  logic        cap_out_valid;
  logic [7:0]  scan_out;
  logic        test_mode = 1'b1;

  collision_resolver #(
      .LANES(LANES)
  ) dut (
      .core_clk(core_clk),
      .core_rst_n(core_rst_n),
      .demod_sample_tdata(demod_sample_tdata),
      .demod_sample_tuser(demod_sample_tuser),
      .demod_sample_tlast(demod_sample_tlast),
      .demod_sample_tvalid(demod_sample_tvalid),
      .demod_sample_tready(demod_sample_tready),
      .demod_desc_tdata(demod_desc_tdata),
      .demod_desc_tvalid(demod_desc_tvalid),
      .demod_desc_tready(demod_desc_tready),
      .host_result_tdata(host_result_tdata),
      .host_result_tvalid(host_result_tvalid),
      .host_result_tready(host_result_tready),
      .host_config_tdata(host_config_tdata),
      .host_config_tlast(host_config_tlast),
      .host_config_tvalid(host_config_tvalid),
      .host_config_tready(host_config_tready),
      .cap_clk(cap_clk),
      .cap_rst_n(cap_rst_n),
      .cap_in_data(96'd0),
      .cap_in_valid(1'b0),
      .cap_out_data(cap_out_data),
      .cap_out_valid(cap_out_valid),
      .scan_en(1'b0),
      .test_mode(test_mode),
      .scan_in(8'd0),
      .scan_out(scan_out)
  );

  always #5.882 core_clk = ~core_clk;
  always #8.333 cap_clk = ~cap_clk;

  // pass milestones
  longint cycle = 0;
  longint take_cycles [$];
  longint pass_begin_cycle = -1;
  longint transform_start_cycle = -1;
  longint transform_done_cycle = -1;
  longint peak_done_cycle = -1;
  longint decide_start_cycle = -1;
  longint last_record_cycle = -1;
  longint last_interval = 0;

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
    if (dut.u_sequencer.update_start) begin
      take_cycles.push_back(cycle);
      pass_begin_cycle <= cycle;
    end
    if (dut.u_sequencer.transform_start) transform_start_cycle <= cycle;
    if (dut.u_sequencer.transform_done) transform_done_cycle <= cycle;
    if (dut.u_sequencer.peak_done) peak_done_cycle <= cycle;
    if (dut.u_sequencer.decide_start) begin
      decide_start_cycle <= cycle;
      for (int k = 0; k < 4; k++) begin
        $display("  peak %0d: bin %0d magnitude %0d fraction %0d", k, dut.peak_bin[9*k +: 9],
                 dut.peak_magnitude[17*k +: 17], $signed(dut.peak_fraction[6*k +: 6]));
      end
    end
    if (dut.u_sequencer.decide_done) begin
      $display("pass %0d: sweep %0d, transform %0d, peaks %0d, to decision %0d, decision %0d, %s, pass %0d cycles",
               dut.u_sequencer.pass_number, transform_start_cycle - pass_begin_cycle,
               transform_done_cycle - transform_start_cycle, peak_done_cycle - transform_done_cycle,
               decide_start_cycle - peak_done_cycle, cycle - decide_start_cycle,
               dut.u_classifier.cancel ? "cancel" : "stop", cycle - pass_begin_cycle);
      pass_begin_cycle <= cycle;
    end
    if (host_result_tvalid && host_result_tready && host_result_tdata[63:60] == 4'd1) begin
      $display("record at the port %0d cycles after its window was taken", cycle - take_cycles.pop_front());
      if (last_record_cycle >= 0) begin
        $display("interval between records %0d cycles", cycle - last_record_cycle);
        last_interval <= cycle - last_record_cycle;
      end
      last_record_cycle <= cycle;
    end
  end

  int sf = 9;
  int points = 512;

  // upchirp of one symbol, frequency offset in 1/32 bin on absolute time
  function automatic real chirp_phase(input int n, input int value, input int whole_time, input int offset);
    chirp_phase = real'(n) * real'(n) / (2.0 * points) - real'(n) / 2.0 + real'(value) * real'(n) / points
                  + real'(offset) * real'(whole_time + n) / (32.0 * points);
  endfunction

  logic [31:0] samples [N];

  // symbols of each packet, from the start time given with it
  int a_values [3] = '{137, 411, 0};
  int b_values [3] = '{300, 40, 250};
  int c_values [3] = '{200, 100, 150};

  task automatic add_packet(input int whole_time, input real amplitude, input int start, input int offset,
                            input int values [3], inout real sample_i, inout real sample_q);
    int symbol;
    int n;
    real phase;
    symbol = (whole_time - start) / N;
    n = (whole_time - start) % N;
    phase = chirp_phase(n, values[symbol], start + symbol * N, offset);
    sample_i += amplitude * $cos(2.0 * PI * phase);
    sample_q += amplitude * $sin(2.0 * PI * phase);
  endtask

  task automatic make_window(input int first, input bit with_a, input bit with_b, input bit with_c);
    for (int n = 0; n < N; n++) begin
      real sample_i = 0.0;
      real sample_q = 0.0;
      if (with_a) add_packet(first + n, 2500.0, 5000, 0, a_values, sample_i, sample_q);
      if (with_b) add_packet(first + n, 8000.0, 4528, 8, b_values, sample_i, sample_q);
      if (with_c) add_packet(first + n, 6000.0, 4518, -8, c_values, sample_i, sample_q);
      samples[n] = to_sample(sample_i, sample_q);
    end
  endtask

  function automatic logic [31:0] to_sample(input real sample_i, input real sample_q);
    to_sample = {16'(int'($floor(sample_i + 0.5))), 16'(int'($floor(sample_q + 0.5)))};
  endfunction

  function automatic logic [63:0] make_descriptor(input int channel, input int packet, input int symbol,
                                                  input int whole_time, input int offset);
    make_descriptor = {8'(offset), 20'(whole_time), 4'd0, 3'd0, 1'b0, 12'(symbol), 8'(packet), 4'(sf), 4'(channel)};
  endfunction

  task automatic send_descriptor(input logic [63:0] value);
    @(negedge core_clk);
    demod_desc_tdata = value;
    demod_desc_tvalid = 1'b1;
    @(posedge core_clk);
    while (!demod_desc_tready) @(posedge core_clk);
    @(negedge core_clk);
    demod_desc_tvalid = 1'b0;
  endtask

  task automatic send_window(input logic [7:0] tag, input logic [31:0] samples [N]);
    for (int n = 0; n < points; n++) begin
      demod_sample_tdata = samples[n];
      demod_sample_tuser = tag;
      demod_sample_tlast = n == points - 1;
      demod_sample_tvalid = 1'b1;
      @(posedge core_clk);
      while (!demod_sample_tready) @(posedge core_clk);
      @(negedge core_clk);
    end
    demod_sample_tvalid = 1'b0;
    demod_sample_tlast = 1'b0;
  endtask

  logic [63:0] records [$];
  logic [63:0] replies [$];
  int          failures = 0;

  always @(posedge core_clk) begin
    if (host_result_tvalid && host_result_tready) begin
      if (host_result_tdata[63:60] == 4'd2 || host_result_tdata[63:60] == 4'd4) replies.push_back(host_result_tdata);
      else records.push_back(host_result_tdata);
    end
  end

  task automatic wait_records(input int count);
    fork
      begin
        while (records.size() < count) @(posedge core_clk);
      end
      begin
        repeat (20000) @(posedge core_clk);
        $error("no record within 20000 cycles");
        $finish;
      end
    join_any
    disable fork;
  endtask

  task automatic check(input string name, input longint seen, input longint expected);
    if (seen != expected) begin
      failures++;
      $display("FAIL %s: seen %0d, expected %0d", name, seen, expected);
    end
  endtask

  task automatic print_record(input logic [63:0] record);
    $display("record %h: type %0d channel %0d packet %0d symbol %0d untracked %0d resolved %0d passes %0d",
             record, record[63:60], record[59:56], record[55:48], record[47:36], record[35], record[34],
             record[33:32]);
    $display("  fraction %0d magnitude %0d bin %0d", $signed(record[31:26]), record[25:9], record[8:0]);
  endtask

  task automatic check_record(input string name, input logic [63:0] record, input int channel, input int packet,
                              input int symbol, input int bin, input int amplitude);
    check({name, " type"}, record[63:60], 1);
    check({name, " channel"}, record[59:56], channel);
    check({name, " packet"}, record[55:48], packet);
    check({name, " symbol"}, record[47:36], symbol);
    check({name, " untracked"}, record[35], 0);
    check({name, " resolved"}, record[34], 1);
    check({name, " bin"}, record[8:0], bin);
    check({name, " magnitude"}, record[25:9] > 17'(amplitude * 9 / 10) && record[25:9] < 17'(amplitude * 12 / 10), 1);
  endtask

  // Configuration requests, each answered before the next is sent. A reply takes about a dozen
  // cycles, so a limit of 100 leaves room for a table access behind a pending tick.
  localparam int REPLY_LIMIT = 100;

  int     sequence_number = 0;
  int     reply_longest = 0;
  bit     port_stuck = 1'b0;

  task automatic send_config_word(input string name, input logic [31:0] word, input bit last);
    int cycles;
    @(negedge core_clk);
    host_config_tdata = word;
    host_config_tlast = last;
    host_config_tvalid = 1'b1;
    cycles = 0;
    @(posedge core_clk);
    while (!host_config_tready && cycles < REPLY_LIMIT) begin
      @(posedge core_clk);
      cycles++;
    end
    if (!host_config_tready) begin
      failures++;
      port_stuck = 1'b1;
      $display("FAIL %s: host_config_tready low for %0d cycles", name, REPLY_LIMIT);
    end
    @(negedge core_clk);
    host_config_tvalid = 1'b0;
    host_config_tlast = 1'b0;
  endtask

  task automatic config_request(input string name, input int opcode, input int address, input logic [31:0] data,
                                input logic [31:0] expected);
    logic [63:0] reply;
    int          cycles;
    if (port_stuck) return;
    replies.delete();
    send_config_word(name, {4'(opcode), 8'(address), 4'd0, 16'(sequence_number)}, opcode != 1);
    if (opcode == 1 && !port_stuck) send_config_word(name, data, 1'b1);
    if (port_stuck) return;
    cycles = 0;
    while (replies.size() == 0 && cycles < REPLY_LIMIT) begin
      @(negedge core_clk);
      cycles++;
    end
    if (replies.size() == 0) begin
      failures++;
      port_stuck = 1'b1;
      if (opcode == 3) $display("FAIL %s: no reply to the table read within %0d cycles", name, REPLY_LIMIT);
      else if (opcode == 2) $display("FAIL %s: no reply to the register read within %0d cycles", name, REPLY_LIMIT);
      else $display("FAIL %s: no reply to the register write within %0d cycles", name, REPLY_LIMIT);
      return;
    end
    reply = replies.pop_front();
    check({name, " reply type"}, reply[63:60], 2);
    check({name, " reply opcode"}, reply[59:56], opcode);
    check({name, " reply address"}, reply[55:48], address);
    check({name, " reply sequence"}, reply[47:32], sequence_number);
    check({name, " reply data"}, reply[31:0], expected);
    if (cycles > reply_longest) reply_longest = cycles;
    sequence_number++;
  endtask

  // The resets fall just after time zero, before the first clock edge, with the synchronizers
  // bypassed. Flops on gated clocks see that edge in a two-state simulation too, and no
  // assertion samples the unknown state ahead of reset in a four-state one.
  initial begin
    #1;
    core_rst_n = 1'b0;
    cap_rst_n = 1'b0;
    #1;
    test_mode = 1'b0;
    repeat (5) @(negedge core_clk);
    core_rst_n = 1'b1;
    cap_rst_n = 1'b1;
    repeat (5) @(negedge core_clk);

    if ($test$plusargs("sizes")) begin
      // one clean window at each size, symbol value 100 + SF
      for (int size = 7; size <= 9; size++) begin
        sf = size;
        points = 1 << size;
        for (int n = 0; n < points; n++) begin
          samples[n] = to_sample(8000.0 * $cos(2.0 * PI * chirp_phase(n, 100 + size, 2000, 0)),
                                 8000.0 * $sin(2.0 * PI * chirp_phase(n, 100 + size, 2000, 0)));
        end
        send_descriptor(make_descriptor(4, 1, size, 2000, 0));
        send_window({4'd4, 2'd1, 2'(size)}, samples);
      end
      wait_records(3);
      for (int size = 7; size <= 9; size++) begin
        print_record(records[size - 7]);
        check_record($sformatf("SF%0d", size), records[size - 7], 4, 1, size, 100 + size, 8000);
        check($sformatf("SF%0d passes", size), records[size - 7][33:32], 1);
      end
    end else if ($test$plusargs("ticks")) begin
      // One clean window leaves one table entry. Symbol ticks every cycle and every second cycle
      // must leave every configuration request its reply, a table read included, and the ticks
      // must stop at the TIMEOUT write that follows. The timeout is 0, so the entry stays, and
      // ticks every cycle or two age it to the limit of 15 within the first two requests. A port
      // that stops answering is brought back by a core reset, so that both periods are seen.
      for (int n = 0; n < N; n++) begin
        samples[n] = to_sample(8000.0 * $cos(2.0 * PI * chirp_phase(n, 137, 1000, 0)),
                               8000.0 * $sin(2.0 * PI * chirp_phase(n, 137, 1000, 0)));
      end
      for (int period = 1; period <= 2; period++) begin
        string name;
        name = $sformatf("ticks at period %0d", period);
        if (period == 1 || port_stuck) begin
          if (port_stuck) begin
            @(negedge core_clk);
            core_rst_n = 1'b0;
            repeat (5) @(negedge core_clk);
            core_rst_n = 1'b1;
            repeat (5) @(negedge core_clk);
            port_stuck = 1'b0;
          end
          send_descriptor(make_descriptor(2, 5, 3, 1000, 0));
          send_window({4'd2, 2'd1, 2'd3}, samples);
          wait_records(records.size() + 1);
          check_record("clean", records[$], 2, 5, 3, 137, 8000);
        end
        config_request(name, 1, 8'h02, 32'(period) << 8, 32'(period) << 8);
        config_request(name, 1, 8'h03, 32'd4, 32'd4);
        config_request(name, 2, 8'h18, 32'd0, 32'h0000_0001);
        config_request(name, 3, 8'h00, 32'd0, {1'b1, 1'b0, 4'd2, 4'd9, 8'd5, 10'd0, 4'd15});
        config_request(name, 1, 8'h02, 32'd0, 32'd0);
        if (port_stuck) continue;
        repeat (20) @(posedge core_clk);
        check({name, " ticks stopped"}, dut.u_classifier.tick_pending, 0);
      end
      $display("configuration under ticks: %0d requests answered, longest reply %0d cycles after the last word",
               sequence_number, reply_longest);
    end else if (!$test$plusargs("collision")) begin
      // one clean window: channel 2, packet 5, symbol 3, value 137 at amplitude 8000
      for (int n = 0; n < N; n++) begin
        samples[n] = to_sample(8000.0 * $cos(2.0 * PI * chirp_phase(n, 137, 1000, 0)),
                               8000.0 * $sin(2.0 * PI * chirp_phase(n, 137, 1000, 0)));
      end
      send_descriptor(make_descriptor(2, 5, 3, 1000, 0));
      send_window({4'd2, 2'd1, 2'd3}, samples);
      wait_records(1);
      print_record(records[0]);
      check_record("clean", records[0], 2, 5, 3, 137, 8000);
      check("clean passes", records[0][33:32], 1);
      check("clean fraction", records[0][31:26], 0);
      check("scan out", scan_out, 0);
    end else begin
      // Packets B (packet 6, a quarter bin up, amplitude 8000) and C (packet 7, a quarter bin
      // down, amplitude 6000) overlap two windows of the weaker packet A (packet 5, amplitude
      // 2500). B's and C's own windows come first and enter them in the table. In A's windows
      // B changes symbol at sample 40 and C at sample 30, so each shows one strong segment, and
      // A's symbol is expected after B and then C are cancelled, in the third pass.
      make_window(4528, 1'b0, 1'b1, 1'b0);
      send_descriptor(make_descriptor(2, 6, 7, 4528, 8));
      send_window({4'd2, 2'd2, 2'd3}, samples);
      make_window(4518, 1'b0, 1'b0, 1'b1);
      send_descriptor(make_descriptor(2, 7, 1, 4518, -8));
      send_window({4'd2, 2'd3, 2'd1}, samples);
      for (int w = 0; w < 2; w++) begin
        make_window(5000 + 512 * w, 1'b1, 1'b1, 1'b1);
        send_descriptor(make_descriptor(2, 5, 3 + w, 5000 + 512 * w, 0));
        send_window({4'd2, 2'd1, 2'(3 + w)}, samples);
      end
      wait_records(4);
      for (int i = 0; i < 4; i++) begin
        print_record(records[i]);
      end
      check_record("B alone", records[0], 2, 6, 7, 300, 8000);
      check("B passes", records[0][33:32], 1);
      check_record("C alone", records[1], 2, 7, 1, 200, 6000);
      check("C passes", records[1][33:32], 1);
      check_record("A first", records[2], 2, 5, 3, 137, 2500);
      check("A first passes", records[2][33:32], 3);
      check_record("A second", records[3], 2, 5, 4, 411, 2500);
      check("A second passes", records[3][33:32], 3);
      $display("three-pass windows: %0d cycles between records, %0d a pass", last_interval, last_interval / 3);
    end

    // every unit clock stopped and no pulse left high
    repeat (10) @(posedge core_clk);
    check("sweep clock off", dut.sweep_clock_enable, 0);
    check("transform clock off", dut.transform_clock_enable, 0);
    check("peak clock off", dut.peak_clock_enable, 0);
    check("pulses low", {dut.setup_done, dut.load_valid, dut.recon_valid, dut.transform_done, dut.result_valid,
                         dut.bin_read_valid, dut.bin_data_valid, dut.peak_done}, 0);

    if (failures == 0) begin
      $display("smoke PASS");
    end else begin
      $error("smoke FAIL, %0d checks", failures);
    end
    $finish;
  end

endmodule
