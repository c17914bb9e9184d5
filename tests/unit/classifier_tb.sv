// Directed checks of the packet table, ownership, decision and segment plan.
`timescale 1ns / 1ps

module classifier_tb;

  logic         clk = 1'b0;
  logic         rst_n = 1'b1;
  logic [23:0]  tick_period = 24'd0;
  logic [3:0]   timeout_ticks = 4'd0;
  logic [4:0]   tolerance = 5'd4;
  logic [1:0]   max_passes = 2'd3;
  logic         update_start = 1'b0;
  logic [63:0]  descriptor = 64'd0;
  logic         update_done;
  logic [3:0]   window_sf;
  logic [9:0]   window_tone_offset;
  logic         decide_start = 1'b0;
  logic [1:0]   pass_number = 2'd1;
  logic [35:0]  peak_bin = 36'd0;
  logic [127:0] peak_point = 128'd0;
  logic [127:0] peak_left_point = 128'd0;
  logic [127:0] peak_right_point = 128'd0;
  logic [67:0]  peak_magnitude = 68'd0;
  logic [23:0]  peak_fraction = 24'd0;
  logic         decide_done;
  logic         cancel;
  logic [63:0]  record;
  logic [1:0]   segment_count;
  logic [8:0]   segment0_start;
  logic [9:0]   segment0_length;
  logic [8:0]   segment0_bin;
  logic [5:0]   segment0_fraction;
  logic [31:0]  segment0_peak;
  logic [8:0]   segment1_start;
  logic [9:0]   segment1_length;
  logic [8:0]   segment1_bin;
  logic [5:0]   segment1_fraction;
  logic [31:0]  segment1_peak;
  logic         table_request = 1'b0;
  logic         table_request_clear = 1'b0;
  logic         table_request_all = 1'b0;
  logic [3:0]   table_request_entry = 4'd0;
  logic         table_acknowledge;
  logic [31:0]  table_read_data;
  logic [31:0]  table_status;

  classifier dut (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(1'b0),
      .tick_period(tick_period),
      .timeout_ticks(timeout_ticks),
      .tolerance(tolerance),
      .max_passes(max_passes),
      .update_start(update_start),
      .descriptor(descriptor),
      .update_done(update_done),
      .window_sf(window_sf),
      .window_tone_offset(window_tone_offset),
      .decide_start(decide_start),
      .pass_number(pass_number),
      .peak_bin(peak_bin),
      .peak_point(peak_point),
      .peak_left_point(peak_left_point),
      .peak_right_point(peak_right_point),
      .peak_magnitude(peak_magnitude),
      .peak_fraction(peak_fraction),
      .decide_done(decide_done),
      .cancel(cancel),
      .record(record),
      .segment_count(segment_count),
      .segment0_start(segment0_start),
      .segment0_length(segment0_length),
      .segment0_bin(segment0_bin),
      .segment0_fraction(segment0_fraction),
      .segment0_peak(segment0_peak),
      .segment1_start(segment1_start),
      .segment1_length(segment1_length),
      .segment1_bin(segment1_bin),
      .segment1_fraction(segment1_fraction),
      .segment1_peak(segment1_peak),
      .table_request(table_request),
      .table_request_clear(table_request_clear),
      .table_request_all(table_request_all),
      .table_request_entry(table_request_entry),
      .table_acknowledge(table_acknowledge),
      .table_read_data(table_read_data),
      .table_status(table_status)
  );

  always #5 clk = ~clk;

  int passed = 0;
  int failed = 0;
  int decide_cycles = 0;

  task automatic check(input string name, input logic [63:0] seen, input logic [63:0] expected);
    if (seen === expected) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s: seen %h, expected %h", name, seen, expected);
    end
  endtask

  function automatic logic [63:0] make_descriptor(input int channel, input int sf, input int packet,
                                                  input int symbol, input bit last, input int whole_time,
                                                  input int time_fraction, input int frequency_offset);
    make_descriptor = {8'(frequency_offset), 20'(whole_time), 4'(time_fraction), 3'd0, last, 12'(symbol),
                       8'(packet), 4'(sf), 4'(channel)};
  endfunction

  function automatic logic [31:0] entry_word(input bit ended, input int channel, input int sf, input int packet,
                                             input int tone, input int age);
    entry_word = {1'b1, ended, 4'(channel), 4'(sf), 8'(packet), 10'(tone), 4'(age)};
  endfunction

  task automatic start_window(input logic [63:0] value);
    @(negedge clk);
    descriptor = value;
    update_start = 1'b1;
    @(negedge clk);
    update_start = 1'b0;
    descriptor = 64'hx;
    while (!update_done) begin
      @(negedge clk);
    end
  endtask

  // peak k: bin, point, magnitude and signed fraction, with neighbour values of its own
  task automatic set_peak(input int k, input int bin, input int magnitude, input int fraction);
    peak_bin[9*k +: 9] = 9'(bin);
    peak_point[32*k +: 32] = {16'(1000 + k), 16'(-k)};
    peak_left_point[32*k +: 32] = {16'(2000 + k), 16'(k)};
    peak_right_point[32*k +: 32] = {16'(3000 + k), 16'(k)};
    peak_magnitude[17*k +: 17] = 17'(magnitude);
    peak_fraction[6*k +: 6] = 6'(fraction);
  endtask

  task automatic decide(input int pass);
    int cycles;
    @(negedge clk);
    pass_number = 2'(pass);
    decide_start = 1'b1;
    @(negedge clk);
    decide_start = 1'b0;
    cycles = 1;
    while (!decide_done) begin
      @(negedge clk);
      cycles++;
    end
    decide_cycles = cycles;
  endtask

  logic [31:0] data;

  task automatic table_access(input bit clear, input bit all, input int entry, output logic [31:0] data);
    @(negedge clk);
    table_request = 1'b1;
    table_request_clear = clear;
    table_request_all = all;
    table_request_entry = 4'(entry);
    @(posedge clk);
    while (!table_acknowledge) begin
      @(posedge clk);
    end
    data = table_read_data;
    @(negedge clk);
    table_request = 1'b0;
  endtask

  task automatic expect_entry(input string name, input int entry, input logic [31:0] expected);
    logic [31:0] data;
    table_access(1'b0, 1'b0, entry, data);
    check(name, 64'(data), 64'(expected));
  endtask

  task automatic expect_record(input string name, input int channel, input int packet, input int symbol,
                               input bit is_untracked, input bit resolved, input int passes, input int peak);
    logic [63:0] expected;
    expected = {4'd1, 4'(channel), 8'(packet), 12'(symbol), is_untracked, resolved, 2'(passes),
                peak_fraction[6*peak +: 6], peak_magnitude[17*peak +: 17], peak_bin[9*peak +: 9]};
    check({name, " record"}, record, expected);
  endtask

  task automatic expect_plan(input string name, input int count, input int start0, input int length0, input int peak0,
                             input int start1, input int length1, input int peak1, input int fraction);
    check({name, " cancel"}, 64'(cancel), 64'(1));
    check({name, " count"}, 64'(segment_count), 64'(count));
    check({name, " start0"}, 64'(segment0_start), 64'(start0));
    check({name, " length0"}, 64'(segment0_length), 64'(length0));
    check({name, " bin0"}, 64'(segment0_bin), 64'(peak_bin[9*peak0 +: 9]));
    check({name, " peak0"}, 64'(segment0_peak), 64'(peak_point[32*peak0 +: 32]));
    check({name, " fraction0"}, 64'(segment0_fraction), 64'(unsigned'(6'(fraction))));
    if (count == 2) begin
      check({name, " start1"}, 64'(segment1_start), 64'(start1));
      check({name, " length1"}, 64'(segment1_length), 64'(length1));
      check({name, " bin1"}, 64'(segment1_bin), 64'(peak_bin[9*peak1 +: 9]));
      check({name, " peak1"}, 64'(segment1_peak), 64'(peak_point[32*peak1 +: 32]));
      check({name, " fraction1"}, 64'(segment1_fraction), 64'(unsigned'(6'(fraction))));
    end
  endtask

  // one segment with the bin and value that the side rule gives
  task automatic expect_segment(input string name, input int index, input int start, input int length,
                                input int bin, input logic [31:0] point);
    if (index == 0) begin
      check({name, " start0"}, 64'(segment0_start), 64'(start));
      check({name, " length0"}, 64'(segment0_length), 64'(length));
      check({name, " bin0"}, 64'(segment0_bin), 64'(bin));
      check({name, " peak0"}, 64'(segment0_peak), 64'(point));
    end else begin
      check({name, " start1"}, 64'(segment1_start), 64'(start));
      check({name, " length1"}, 64'(segment1_length), 64'(length));
      check({name, " bin1"}, 64'(segment1_bin), 64'(bin));
      check({name, " peak1"}, 64'(segment1_peak), 64'(point));
    end
  endtask

  // A decision with tolerance (or max_passes) changed from one value to another at an offset, in
  // falling edges from the one that raises decide_start. The decision's first cycle is the one
  // after decide_start, so offsets 0 and 1 reach it and every later change must wait for the
  // next decision.
  task automatic decide_with_change(input bit passes_change, input int first_value, input int next_value,
                                    input int offset, input int pass);
    if (passes_change) max_passes = 2'(first_value);
    else tolerance = 5'(first_value);
    fork
      decide(pass);
      begin
        @(negedge clk);
        repeat (offset) @(negedge clk);
        if (passes_change) max_passes = 2'(next_value);
        else tolerance = 5'(next_value);
      end
    join
  endtask

  // Every offset through the decision gives the resolved bit and cancel of the value held in its
  // first cycle, which decisions without a change give first.
  task automatic settings_sweep(input string setting, input bit passes_change, input int low, input int high,
                                input int pass);
    logic outcome_resolved [2];
    logic outcome_cancel [2];
    int   values [2];
    int   last_offset;
    values = '{low, high};
    for (int v = 0; v < 2; v++) begin
      decide_with_change(passes_change, values[v], values[v], 0, pass);
      outcome_resolved[v] = record[34];
      outcome_cancel[v] = cancel;
    end
    last_offset = decide_cycles + 1;
    for (int v = 0; v < 2; v++) begin
      for (int offset = 0; offset <= last_offset; offset++) begin
        int    held;
        string name;
        held = offset <= 1 ? 1 - v : v;
        name = $sformatf("%s %0d to %0d at offset %0d", setting, values[v], values[1 - v], offset);
        decide_with_change(passes_change, values[v], values[1 - v], offset, pass);
        check({name, " resolved"}, 64'(record[34]), 64'(outcome_resolved[held]));
        check({name, " cancel"}, 64'(cancel), 64'(outcome_cancel[held]));
      end
    end
    $display("%s %0d and %0d: resolved %0d and %0d, cancel %0d and %0d, changed at offsets 0 to %0d", setting, low,
             high, outcome_resolved[0], outcome_resolved[1], outcome_cancel[0], outcome_cancel[1], last_offset);
  endtask

  // A table read or clear that gives up after a limit. It returns the rising edges from the
  // request to the acknowledge and withdraws the request.
  task automatic bounded_access(input string name, input bit clear, input int entry, input int limit,
                                output bit acknowledged, output int cycles, output logic [31:0] data);
    @(negedge clk);
    table_request = 1'b1;
    table_request_clear = clear;
    table_request_all = 1'b0;
    table_request_entry = 4'(entry);
    cycles = 0;
    do begin
      @(negedge clk);
      cycles++;
    end while (!table_acknowledge && cycles < limit);
    data = table_read_data;
    acknowledged = table_acknowledge;
    if (!acknowledged) begin
      failed++;
      if (clear) $display("FAIL %s: table clear not acknowledged within %0d cycles", name, limit);
      else $display("FAIL %s: table read not acknowledged within %0d cycles", name, limit);
    end
    table_request = 1'b0;
  endtask

  // Reset falls after time zero, because the table flops on the gated clock are only cleared by
  // its falling edge in a two-state simulation.
  task automatic reset_dut();
    #1;
    rst_n = 1'b0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
  endtask

  task automatic run_vectors();
    string path;
    int vector_file;
    int operation;
    int line = 0;
    logic [63:0] value;
    logic [63:0] expected_record;
    logic [31:0] expected_status;
    logic [31:0] expected_word;
    logic [9:0] expected_tone;
    logic [3:0] number;
    logic [3:0] passes;
    logic [7:0] limit;
    logic [8:0] read_bins [4];
    logic [31:0] points [4];
    logic [31:0] left_points [4];
    logic [31:0] right_points [4];
    logic [16:0] magnitudes [4];
    logic [5:0] fractions [4];
    logic expected_cancel;
    logic expected_untracked;
    logic [1:0] expected_count;
    logic [8:0] starts [2];
    logic [9:0] lengths [2];
    logic [8:0] segment_bins [2];
    logic [5:0] segment_fractions [2];
    logic [31:0] segment_peaks [2];
    logic [3:0] entry;
    logic everything;
    string name;

    if (!$value$plusargs("vectors=%s", path)) begin
      path = "tests/cases/classifier/vectors.txt";
    end
    vector_file = $fopen(path, "r");
    if (vector_file == 0) begin
      failed++;
      $display("FAIL cannot open %s", path);
      return;
    end

    while ($fscanf(vector_file, "%h", operation) == 1) begin
      line++;
      name = $sformatf("vector line %0d", line);
      case (operation)
        1: begin
          void'($fscanf(vector_file, "%h %h %h %h", value, expected_untracked, expected_status, expected_tone));
          start_window(value);
          check({name, " untracked"}, 64'(!dut.tracked), 64'(expected_untracked));
          check({name, " status"}, 64'(table_status), 64'(expected_status));
          check({name, " tone"}, 64'(window_tone_offset), 64'(expected_tone));
        end

        2: begin
          void'($fscanf(vector_file, "%h %h %h", number, passes, limit));
          for (int k = 0; k < 4; k++) void'($fscanf(vector_file, "%h", read_bins[k]));
          for (int k = 0; k < 4; k++) void'($fscanf(vector_file, "%h", points[k]));
          for (int k = 0; k < 4; k++) void'($fscanf(vector_file, "%h", left_points[k]));
          for (int k = 0; k < 4; k++) void'($fscanf(vector_file, "%h", right_points[k]));
          for (int k = 0; k < 4; k++) void'($fscanf(vector_file, "%h", magnitudes[k]));
          for (int k = 0; k < 4; k++) void'($fscanf(vector_file, "%h", fractions[k]));
          void'($fscanf(vector_file, "%h %h %h", expected_cancel, expected_record, expected_count));
          for (int j = 0; j < 2; j++) begin
            void'($fscanf(vector_file, "%h %h %h %h %h", starts[j], lengths[j], segment_bins[j], segment_fractions[j],
                          segment_peaks[j]));
          end
          for (int k = 0; k < 4; k++) begin
            peak_bin[9*k +: 9] = read_bins[k];
            peak_point[32*k +: 32] = points[k];
            peak_left_point[32*k +: 32] = left_points[k];
            peak_right_point[32*k +: 32] = right_points[k];
            peak_magnitude[17*k +: 17] = magnitudes[k];
            peak_fraction[6*k +: 6] = fractions[k];
          end
          tolerance = limit[4:0];
          max_passes = passes[1:0];
          decide(int'(number));
          check({name, " cancel"}, 64'(cancel), 64'(expected_cancel));
          if (!expected_cancel) begin
            check({name, " record"}, record, expected_record);
          end else begin
            check({name, " count"}, 64'(segment_count), 64'(expected_count));
            check({name, " start0"}, 64'(segment0_start), 64'(starts[0]));
            check({name, " length0"}, 64'(segment0_length), 64'(lengths[0]));
            check({name, " bin0"}, 64'(segment0_bin), 64'(segment_bins[0]));
            check({name, " fraction0"}, 64'(segment0_fraction), 64'(segment_fractions[0]));
            check({name, " peak0"}, 64'(segment0_peak), 64'(segment_peaks[0]));
            if (expected_count == 2'd2) begin
              check({name, " start1"}, 64'(segment1_start), 64'(starts[1]));
              check({name, " length1"}, 64'(segment1_length), 64'(lengths[1]));
              check({name, " bin1"}, 64'(segment1_bin), 64'(segment_bins[1]));
              check({name, " fraction1"}, 64'(segment1_fraction), 64'(segment_fractions[1]));
              check({name, " peak1"}, 64'(segment1_peak), 64'(segment_peaks[1]));
            end
          end
        end

        3: begin
          void'($fscanf(vector_file, "%h %h", entry, expected_word));
          expect_entry(name, int'(entry), expected_word);
        end

        4: begin
          void'($fscanf(vector_file, "%h %h %h", everything, entry, expected_status));
          table_access(1'b1, everything, int'(entry), data);
          check({name, " status after clear"}, 64'(table_status), 64'(expected_status));
        end

        default: begin
          failed++;
          $display("FAIL %s: unknown operation %0d", name, operation);
        end
      endcase
    end
    $fclose(vector_file);
    $display("%0d vector lines from %s", line, path);
    tolerance = 5'd4;
    max_passes = 2'd3;
  endtask

  initial begin
    reset_dut();
    check("status after reset", 64'(table_status), 64'd0);

    // allocation in entry order, tone offset = frequency offset - 2 * time fraction
    start_window(make_descriptor(3, 9, 10, 0, 0, 1000, 1, 5));
    check("window tone", 64'(window_tone_offset), 64'(10'd3));
    check("first tracked", 64'(!dut.tracked), 64'd0);
    start_window(make_descriptor(3, 9, 11, 0, 0, 1100, 0, 15));
    start_window(make_descriptor(5, 9, 10, 0, 0, 1200, 8, -100));
    check("status three", 64'(table_status), 64'h0000_0007);
    expect_entry("entry 0", 0, entry_word(0, 3, 9, 10, 3, 0));
    expect_entry("entry 1", 1, entry_word(0, 3, 9, 11, 15, 0));
    expect_entry("entry 2", 2, entry_word(0, 5, 9, 10, -116, 0));
    expect_entry("free entry", 3, 32'd0);

    // own peak strongest: stop, resolved
    for (int k = 0; k < 4; k++) begin
      set_peak(k, 100 + k, 5000 - 100 * k, 0);
    end
    set_peak(0, 77, 9000, -2);
    decide(1);
    check("own stop", 64'(cancel), 64'd0);
    check("own count", 64'(segment_count), 64'd0);
    expect_record("own", 5, 10, 0, 0, 1, 1, 0);
    $display("decision cycles %0d", decide_cycles);

    // packet 10 on channel 3 (tone 3), where entry 1 (tone 15, time 1100) has offset 12
    // tau = (1100 - 1512) mod 512 = 100, expected fractions 11 (512), 15 (100) and 13 (412)
    start_window(make_descriptor(3, 9, 10, 1, 0, 1512, 1, 5));
    expect_entry("lookup keeps entry", 0, entry_word(0, 3, 9, 10, 3, 0));
    check("status still three", 64'(table_status), 64'h0000_0007);
    set_peak(0, 200, 9000, 12);
    set_peak(1, 60, 4000, 0);
    set_peak(2, 250, 3000, 13);
    set_peak(3, 300, 100, -5);
    decide(1);
    check("interferer cancel", 64'(cancel), 64'd1);

    // q1 (p0) goes to the longer tail, q2 (p2) to the head
    expect_plan("two peaks", 2, 0, 100, 2, 100, 412, 0, 12);

    // last pass: stop on the strongest own peak (p1), not resolved
    decide(3);
    check("last pass stop", 64'(cancel), 64'd0);
    expect_record("last pass", 3, 10, 1, 0, 0, 3, 1);

    // max passes 2 stops at pass 2
    max_passes = 2'd2;
    decide(2);
    check("max passes stop", 64'(cancel), 64'd0);
    max_passes = 2'd3;

    // shoulders on either side of p0 are no second peak, and with one peak the whole window
    // wins the tie between 11 (whole) and 13 (tail), both one away from 12
    set_peak(2, 201, 3000, 13);
    decide(1);
    expect_plan("right shoulder", 1, 0, 512, 0, 0, 0, 0, 12);
    set_peak(2, 199, 3000, 13);
    decide(1);
    expect_plan("left shoulder", 1, 0, 512, 0, 0, 0, 0, 12);

    // one peak nearer the tail's 13 than the whole window's 11: the tail alone
    set_peak(0, 200, 9000, 13);
    decide(1);
    expect_plan("longer segment", 1, 100, 412, 0, 0, 0, 0, 12);
    set_peak(0, 200, 9000, 10);
    decide(1);
    expect_plan("whole window nearer", 1, 0, 512, 0, 0, 0, 0, 12);

    // no owner: fraction 7 is 7 from own and 4 from entry 1 with tolerance 3
    tolerance = 5'd3;
    set_peak(0, 200, 9000, 7);
    set_peak(2, 201, 3000, 16);
    decide(2);
    check("no owner stop", 64'(cancel), 64'd0);
    expect_record("no owner", 3, 10, 1, 0, 0, 2, 1);
    tolerance = 5'd4;

    // entry 3 (tone 23) has offset -12
    start_window(make_descriptor(3, 9, 12, 0, 0, 1400, 0, 23));
    check("entry 3 taken", 64'(table_status), 64'h0000_000f);
    start_window(make_descriptor(3, 9, 10, 2, 0, 1424, 1, 5));
    set_peak(0, 150, 9000, -12);
    set_peak(1, 60, 4000, 0);
    set_peak(2, 160, 3000, -11);
    set_peak(3, 300, 100, 2);
    decide(1);

    // tau = (1400 - 1424) mod 512 = 488, the tail of 24 is dropped
    expect_plan("short tail", 1, 0, 488, 0, 0, 0, 0, -12);

    // tau = 40 drops the head: window at 1360
    start_window(make_descriptor(3, 9, 10, 3, 0, 1360, 1, 5));
    decide(1);
    expect_plan("short head", 1, 40, 472, 0, 0, 0, 0, -12);

    // tau = 256: equal halves, q1 takes the head
    start_window(make_descriptor(3, 9, 10, 4, 0, 1144, 1, 5));
    decide(1);
    expect_plan("equal halves", 2, 0, 256, 0, 256, 256, 2, -12);

    // tau = 0 with two peaks: one whole segment
    start_window(make_descriptor(3, 9, 10, 5, 0, 1400 + 1024, 1, 5));
    decide(1);
    expect_plan("boundary zero", 1, 0, 512, 0, 0, 0, 0, -12);

    // entries 1 and 4 both read 11 over the whole window: the lower entry owns p0, and p2
    // (13, the head of entry 4) goes to entry 4, so entry 1 has one peak
    start_window(make_descriptor(3, 9, 13, 0, 0, 1500, 0, 15));
    check("entry 4 taken", 64'(table_status), 64'h0000_001f);
    start_window(make_descriptor(3, 9, 10, 6, 0, 1600, 1, 5));
    set_peak(0, 150, 9000, 12);
    set_peak(2, 160, 3000, 13);
    decide(1);
    check("lower entry owns", 64'(cancel), 64'd1);
    expect_plan("lower entry plan", 1, 0, 512, 0, 0, 0, 0, 12);

    // an ended entry is freed by a window of its stream starting N or more later
    start_window(make_descriptor(3, 9, 11, 1, 1, 1700, 0, 15));
    check("entry 1 ended", 64'(table_status), 64'h0002_001f);
    start_window(make_descriptor(3, 8, 20, 0, 0, 2000, 0, 0));
    check("other sf keeps ended", 64'(table_status), 64'h0002_003f);
    start_window(make_descriptor(3, 9, 21, 0, 0, 2211, 0, 0));
    check("within N keeps ended", 64'(table_status), 64'h0002_007f);
    start_window(make_descriptor(3, 9, 22, 0, 0, 2212, 0, 0));
    check("released and reused", 64'(table_status), 64'h0000_007f);
    expect_entry("reused entry 1", 1, entry_word(0, 3, 9, 22, 0, 0));

    // fill the table, then the 17th packet is untracked
    for (int i = 7; i < 16; i++) begin
      start_window(make_descriptor(7, 7, 100 + i, 0, 0, 50, 0, 0));
    end
    check("table full", 64'(table_status), 64'h0000_ffff);
    start_window(make_descriptor(7, 7, 200, 0, 0, 60, 0, 0));
    check("untracked", 64'(!dut.tracked), 64'd1);
    for (int k = 0; k < 4; k++) begin
      set_peak(k, 10 + k, 900 - k, 0);
    end
    decide(1);

    // the nine entries of channel 7 at tone 0 all expect 0, so p0 is contested
    expect_record("untracked", 7, 200, 0, 1, 0, 1, 0);

    // a full table replaces its lowest ended entry
    start_window(make_descriptor(7, 7, 112, 1, 1, 70, 0, 0));
    start_window(make_descriptor(7, 7, 110, 1, 1, 70, 0, 0));
    check("two ended", 64'(table_status), 64'h1400_ffff);
    start_window(make_descriptor(7, 7, 201, 0, 0, 100, 0, 0));
    check("ended replaced", 64'(table_status), 64'h1000_ffff);
    check("replacement tracked", 64'(!dut.tracked), 64'd0);
    expect_entry("replacement entry", 10, entry_word(0, 7, 7, 201, 0, 0));

    // SF7: release after 128 samples, tau mod 128
    start_window(make_descriptor(7, 7, 202, 0, 0, 70 + 128, 0, 0));
    check("sf7 release", 64'(table_status), 64'h0000_ffff);
    expect_entry("sf7 new entry", 12, entry_word(0, 7, 7, 202, 0, 0));
    start_window(make_descriptor(7, 7, 109, 1, 0, 300, 0, -4));
    set_peak(0, 20, 900, 4);
    set_peak(1, 21, 800, 0);
    set_peak(2, 40, 700, 4);
    set_peak(3, 60, 600, 4);
    decide(1);

    // every entry has offset 4 and the lowest, entry 7 (time 50), owns: tau = (50 - 300) mod 128 = 6,
    // and the head of 6 taken by p2 is dropped
    expect_plan("sf7", 1, 6, 122, 0, 0, 0, 0, 4);

    // with p2 and p3 as shoulders p0 is alone, and 4 reads the same over the whole window
    set_peak(2, 22, 700, 4);
    set_peak(3, 19, 600, 4);
    decide(1);
    expect_plan("sf7 shoulders", 1, 0, 128, 0, 0, 0, 0, 4);

    // clears
    table_access(1'b1, 1'b0, 3, data);
    check("clear one", 64'(table_status), 64'h0000_fff7);
    expect_entry("cleared reads zero", 3, 32'd0);

    // a clear requested during an update waits and removes the updated entry
    fork
      start_window(make_descriptor(3, 9, 10, 7, 0, 1700, 1, 5));
      begin
        @(negedge clk);
        @(negedge clk);
        table_access(1'b1, 1'b0, 0, data);
      end
    join
    check("clear after update", 64'(table_status), 64'h0000_fff6);
    table_access(1'b1, 1'b1, 0, data);
    check("clear all", 64'(table_status), 64'h0000_0000);

    // symbol ticks: period 100, timeout 3
    start_window(make_descriptor(1, 9, 1, 0, 0, 0, 0, 0));
    start_window(make_descriptor(1, 9, 2, 0, 0, 0, 0, 0));
    @(negedge clk);
    tick_period = 24'd100;
    timeout_ticks = 4'd3;
    repeat (150) @(negedge clk);
    expect_entry("aged once", 0, entry_word(0, 1, 9, 1, 0, 1));
    start_window(make_descriptor(1, 9, 2, 1, 0, 512, 0, 0));
    expect_entry("age restarts", 1, entry_word(0, 1, 9, 2, 0, 0));
    repeat (160) @(negedge clk);
    check("timed out", 64'(table_status), 64'h0000_0002);
    expect_entry("survivor age", 1, entry_word(0, 1, 9, 2, 0, 2));
    repeat (100) @(negedge clk);
    check("both timed out", 64'(table_status), 64'h0000_0000);

    // timeout 0 never frees, and the age saturates
    timeout_ticks = 4'd0;
    tick_period = 24'd10;
    start_window(make_descriptor(1, 9, 3, 0, 0, 0, 0, 0));
    repeat (300) @(negedge clk);
    expect_entry("age saturates", 0, entry_word(0, 1, 9, 3, 0, 15));
    tick_period = 24'd0;

    // a period past 16 bits (65,552 cycles) gives its first tick after all of them
    table_access(1'b1, 1'b1, 0, data);
    start_window(make_descriptor(1, 9, 4, 0, 0, 0, 0, 0));
    @(negedge clk);
    tick_period = 24'h010010;
    timeout_ticks = 4'd1;
    repeat (65540) @(negedge clk);
    check("long period waits", 64'(table_status), 64'h0000_0001);
    repeat (30) @(negedge clk);
    check("long period frees", 64'(table_status), 64'h0000_0000);
    timeout_ticks = 4'd0;
    tick_period = 24'd0;

    // SF8 interferer at offset 8 whose start has a fraction: its boundary is rounded up, so
    // tau = (1063 + 1 - 1000) mod 256 = 64, expected fractions 8 (256), 15 (64) and 11 (192)
    table_access(1'b1, 1'b1, 0, data);
    start_window(make_descriptor(6, 8, 41, 0, 0, 1063, 3, 14));
    start_window(make_descriptor(6, 8, 40, 0, 0, 1000, 0, 0));
    set_peak(0, 30, 9000, 8);
    set_peak(1, 90, 4000, 0);
    set_peak(2, 140, 3000, 15);
    set_peak(3, 200, 100, -9);
    decide(1);

    // p2 at 15 is owned through the short head
    expect_plan("rounded boundary", 2, 0, 64, 2, 64, 192, 0, 8);

    // fraction 4 is 4 from own and from the whole window's 8: own wins the tie, and entry 0
    // within the tolerance contests it
    set_peak(0, 30, 9000, 4);
    decide(1);
    check("tie own", 64'(cancel), 64'd0);
    expect_record("tie own", 6, 40, 0, 0, 0, 1, 0);

    // fraction 3 is 5 from the whole window's 8, one past the tolerance
    set_peak(0, 30, 9000, 3);
    decide(1);
    check("uncontested own", 64'(cancel), 64'd0);
    expect_record("uncontested own", 6, 40, 0, 0, 1, 1, 0);
    set_peak(0, 30, 9000, 5);
    decide(1);
    expect_plan("one nearer", 2, 0, 64, 2, 64, 192, 0, 8);

    // offset -1 at tau 32 (0, -15 and -4): p0 at 15 is 16 above the offset and moves from
    // bin 255 to bin 0 with its right neighbour, p2 is its shoulder, and p3 at 14 stays
    start_window(make_descriptor(8, 8, 51, 0, 0, 2032, 0, -1));
    start_window(make_descriptor(8, 8, 50, 0, 0, 2000, 0, 0));
    set_peak(0, 255, 9000, 15);
    set_peak(1, 10, 4000, 0);
    set_peak(2, 254, 3000, 15);
    set_peak(3, 100, 100, 14);
    decide(1);
    check("side up cancel", 64'(cancel), 64'd1);
    check("side up count", 64'(segment_count), 64'd2);
    check("side up fraction", 64'(segment1_fraction), 64'(6'h3f));
    expect_segment("side up", 0, 0, 32, 100, {16'd1003, -16'sd3});
    expect_segment("side up", 1, 32, 224, 0, {16'd3000, 16'd0});

    // offset 1 at tau 32 (0, 15 and 4): p0 at -15 is 16 below and moves from bin 0 to bin 255
    // with its left neighbour, on the tail alone since -15 is nearer 4 than 0
    start_window(make_descriptor(9, 8, 61, 0, 0, 3032, 0, 1));
    start_window(make_descriptor(9, 8, 60, 0, 0, 3000, 0, 0));
    set_peak(0, 0, 9000, -15);
    set_peak(1, 50, 4000, 0);
    set_peak(2, 1, 3000, -15);
    set_peak(3, 120, 100, 9);
    decide(1);
    check("side down cancel", 64'(cancel), 64'd1);
    check("side down count", 64'(segment_count), 64'd1);
    check("side down fraction", 64'(segment0_fraction), 64'd1);
    expect_segment("side down", 0, 32, 224, 255, {16'd2000, 16'd0});

    // p0 at -14 is 15 below and stays, and ties between the whole window and the tail
    set_peak(0, 0, 9000, -14);
    decide(1);
    expect_plan("side stays", 1, 0, 256, 0, 0, 0, 0, 1);

    // Settings of one decision. B (packet 1, tone 10) holds an entry and A (packet 2, tone 0) is
    // the window's own packet, with B's boundary at 0, so B expects fraction 10 and A expects 0.
    // p0 at 4 is 4 from A and 6 from B: no owner at tolerance 2, and A's but contested at 7.
    table_access(1'b1, 1'b1, 0, data);
    tolerance = 5'd4;
    max_passes = 2'd3;
    start_window(make_descriptor(5, 7, 1, 0, 0, 1280, 0, 10));
    start_window(make_descriptor(5, 7, 2, 0, 0, 1536, 0, 0));
    check("settings table", 64'(table_status), 64'h0000_0003);
    set_peak(0, 40, 9000, 4);
    set_peak(1, 70, 4000, 16);
    set_peak(2, 90, 3000, 16);
    set_peak(3, 110, 100, 16);
    settings_sweep("tolerance", 1'b0, 2, 7, 1);

    // p0 at 13 is 3 from B: no owner at tolerance 2, B's and cancelled at 7
    set_peak(0, 40, 9000, 13);
    settings_sweep("tolerance", 1'b0, 2, 7, 1);

    // p0 at 10 is B's, cancelled in pass 2 with three passes and not with two
    tolerance = 5'd4;
    set_peak(0, 40, 9000, 10);
    settings_sweep("max_passes", 1'b1, 2, 3, 2);
    tolerance = 5'd4;
    max_passes = 2'd3;

    // Table accesses against symbol ticks at every short period. A tick pending at the request
    // goes first, so the wait is at most that tick, its idle cycle, the access and the acknowledge.
    for (int period = 1; period <= 6; period++) begin
      int longest;
      int cycles;
      bit acknowledged;
      longest = 0;
      @(negedge clk);
      tick_period = 24'(period);
      repeat (5) @(negedge clk);
      for (int i = 0; i < 12; i++) begin
        string name;
        name = $sformatf("tick period %0d", period);
        repeat (i % 7) @(negedge clk);
        bounded_access(name, i % 3 == 2, i % 3 == 2 ? 15 : 0, 100, acknowledged, cycles, data);
        if (!acknowledged) continue;
        if (cycles > 4) begin
          failed++;
          $display("FAIL %s: access %0d waited %0d cycles, expected at most 4", name, i, cycles);
        end
        if (i % 3 != 2) check({name, " entry 0"}, 64'(data[31:4]), 64'(entry_word(0, 5, 7, 1, 10, 0) >> 4));
        if (cycles > longest) longest = cycles;
      end
      $display("tick period %0d: 12 table accesses, longest wait %0d cycles", period, longest);
    end
    tick_period = 24'd0;

    // The longest wait: an update just started, a decision pending and a tick pending when the
    // access arrives. The access then waits for the update (17 cycles), the decision (22) and the
    // tick (1), each with its idle cycle, and then takes its own cycle and the acknowledge, 45 in
    // all when it arrives with the update.
    begin
      int longest;
      int cycles;
      bit acknowledged;
      longest = 0;
      for (int period = 1; period <= 3; period++) begin
        for (int delay = 0; delay <= 2; delay++) begin
          for (int lag = 0; lag <= 1; lag++) begin
            string name;
            name = $sformatf("access %0d cycles into an update, decision %0d cycles in, ticks at period %0d", delay,
                             lag, period);
            @(negedge clk);
            tick_period = 24'(period);
            repeat (4) @(negedge clk);
            fork
              begin
                repeat (delay) @(negedge clk);
                bounded_access(name, 1'b0, 0, 200, acknowledged, cycles, data);
              end
              begin
                @(negedge clk);
                descriptor = make_descriptor(5, 7, 2, 1, 0, 1664, 0, 0);
                update_start = 1'b1;
                decide_start = lag == 0;
                @(negedge clk);
                update_start = 1'b0;
                decide_start = lag == 1;
                @(negedge clk);
                decide_start = 1'b0;
                while (!decide_done) @(negedge clk);
              end
            join
            if (acknowledged && cycles > 45) begin
              failed++;
              $display("FAIL %s: waited %0d cycles, expected at most 45", name, cycles);
            end
            if (acknowledged && cycles > longest) longest = cycles;
            tick_period = 24'd0;
            repeat (4) @(negedge clk);
          end
        end
      end
      $display("table access wait, worst arrangement: %0d cycles from table_request to table_acknowledge", longest);
    end

    // traffic and decisions from the reference model
    reset_dut();
    run_vectors();

    $display("decision takes %0d cycles from decide_start to decide_done", decide_cycles);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $error("classifier checks failed");
    end
    $finish;
  end

endmodule
