// Unit testbench of result_queue with both queue macros
module result_queue_tb;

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

  logic        symbol_valid;
  logic [63:0] symbol_word;
  logic        symbol_ready;
  logic        record_room;
  logic        error_valid;
  logic [63:0] error_word;
  logic        error_ready;
  logic        reply_valid;
  logic [63:0] reply_word;
  logic        reply_ready;
  logic        event_window;
  logic        event_untracked;
  logic [63:0] result_tdata;
  logic        result_tvalid;
  logic        result_tready;

  logic        low_p0_enable;
  logic        low_p0_write;
  logic [7:0]  low_p0_address;
  logic [31:0] low_p0_write_data;
  logic        low_p1_enable;
  logic [7:0]  low_p1_address;
  logic [31:0] low_p1_read_data;
  logic        high_p0_enable;
  logic        high_p0_write;
  logic [7:0]  high_p0_address;
  logic [31:0] high_p0_write_data;
  logic        high_p1_enable;
  logic [7:0]  high_p1_address;
  logic [31:0] high_p1_read_data;

  result_queue dut (
      .clk                     (clk),
      .rst_n                   (rst_n),
      .test_enable             (1'b0),
      .symbol_record_valid     (symbol_valid),
      .symbol_record           (symbol_word),
      .symbol_record_ready     (symbol_ready),
      .record_room             (record_room),
      .error_record_valid      (error_valid),
      .error_record            (error_word),
      .error_record_ready      (error_ready),
      .reply_valid             (reply_valid),
      .reply                   (reply_word),
      .reply_ready             (reply_ready),
      .event_window            (event_window),
      .event_untracked         (event_untracked),
      .host_result_tdata       (result_tdata),
      .host_result_tvalid      (result_tvalid),
      .host_result_tready      (result_tready),
      .queue_low_p0_enable     (low_p0_enable),
      .queue_low_p0_write      (low_p0_write),
      .queue_low_p0_address    (low_p0_address),
      .queue_low_p0_write_data (low_p0_write_data),
      .queue_low_p1_enable     (low_p1_enable),
      .queue_low_p1_address    (low_p1_address),
      .queue_low_p1_read_data  (low_p1_read_data),
      .queue_high_p0_enable    (high_p0_enable),
      .queue_high_p0_write     (high_p0_write),
      .queue_high_p0_address   (high_p0_address),
      .queue_high_p0_write_data(high_p0_write_data),
      .queue_high_p1_enable    (high_p1_enable),
      .queue_high_p1_address   (high_p1_address),
      .queue_high_p1_read_data (high_p1_read_data)
  );

  sram_256x32 u_queue_low (
      .clk          (clk),
      .test_enable  (1'b0),
      .rst_n        (rst_n),
      .p0_enable    (low_p0_enable),
      .p0_write     (low_p0_write),
      .p0_address   (low_p0_address),
      .p0_write_data(low_p0_write_data),
      .p1_enable    (low_p1_enable),
      .p1_address   (low_p1_address),
      .p1_read_data (low_p1_read_data)
  );

  sram_256x32 u_queue_high (
      .clk          (clk),
      .test_enable  (1'b0),
      .rst_n        (rst_n),
      .p0_enable    (high_p0_enable),
      .p0_write     (high_p0_write),
      .p0_address   (high_p0_address),
      .p0_write_data(high_p0_write_data),
      .p1_enable    (high_p1_enable),
      .p1_address   (high_p1_address),
      .p1_read_data (high_p1_read_data)
  );

  // Each source numbers its words: type in 63:60, a sequence in 31:0 and
  // random bits between, with bit 35 random for the untracked count.
  int  symbol_sent;
  int  error_sent;
  int  reply_sent;
  int  symbol_limit;
  int  error_limit;
  int  reply_limit;
  int  symbol_gap;
  int  error_gap;
  int  reply_gap;
  int  host_gap;
  int  untracked_sent;
  bit  sources_abandon = 1'b0;

  int  symbol_seen;
  int  error_seen;
  int  reply_seen;
  int  words_seen;
  int  windows_counted;
  int  untracked_counted;
  int  stream_bubbles;

  logic [63:0] symbol_words [$];
  logic [63:0] error_words [$];
  logic [63:0] reply_words [$];

  function automatic logic [63:0] make_word(logic [3:0] kind, int number);
    logic [63:0] word;
    word = {$urandom, $urandom};
    word[63:60] = kind;
    word[31:0] = 32'(number);
    return word;
  endfunction

  // sources hold valid and data until taken
  always @(posedge clk) if (powered) begin
    if (symbol_valid && symbol_ready) begin
      symbol_sent <= symbol_sent + 1;
      untracked_sent <= untracked_sent + 32'(symbol_word[35]);
    end
    if (!(symbol_valid && !symbol_ready)) begin
      int next;
      next = symbol_sent + 32'(symbol_valid && symbol_ready);
      symbol_valid <= next < symbol_limit && $urandom_range(0, 99) >= symbol_gap;
      symbol_word <= symbol_words[next];
    end
    if (error_valid && error_ready) begin
      error_sent <= error_sent + 1;
    end
    if (!(error_valid && !error_ready)) begin
      int next;
      next = error_sent + 32'(error_valid && error_ready);
      error_valid <= next < error_limit && $urandom_range(0, 99) >= error_gap;
      error_word <= error_words[next];
    end
    if (reply_valid && reply_ready) begin
      reply_sent <= reply_sent + 1;
    end
    if (!(reply_valid && !reply_ready)) begin
      int next;
      next = reply_sent + 32'(reply_valid && reply_ready);
      reply_valid <= next < reply_limit && $urandom_range(0, 99) >= reply_gap;
      reply_word <= reply_words[next];
    end
    if (sources_abandon) begin
      symbol_valid <= 1'b0;
      error_valid <= 1'b0;
      reply_valid <= 1'b0;
    end
  end

  // write priority: symbol record, error record, reply
  always @(posedge clk) if (powered) begin
    if (rst_n) begin
      if (symbol_ready !== record_room) $error("symbol ready differs from record_room");
      if (error_ready && (symbol_valid || !record_room))
        $error("error record taken beside a symbol record or without room");
      if (reply_ready && record_room && (symbol_valid || error_valid)) $error("reply taken beside a record");
      if ((symbol_valid && symbol_ready) + (error_valid && error_ready) + (reply_valid && reply_ready) > 1)
        $error("two writes in one cycle");
    end
  end

  // host side: order per source, stable data under back-pressure
  logic        last_stalled;
  logic [63:0] last_word;
  logic        stream_started;

  always @(posedge clk) if (powered) begin
    result_tready <= $urandom_range(0, 99) >= host_gap;
    last_stalled <= result_tvalid && !result_tready;
    last_word <= result_tdata;
    if (last_stalled && rst_n && (!result_tvalid || result_tdata !== last_word))
      $error("result word changed while stalled");
    if (result_tvalid) stream_started <= 1'b1;
    if (stream_started && !result_tvalid && words_seen < symbol_sent + error_sent + reply_sent)
      stream_bubbles <= stream_bubbles + 1;
    if (result_tvalid && result_tready) begin
      words_seen <= words_seen + 1;
      case (result_tdata[63:60])
        4'd1: begin
          if (result_tdata !== symbol_words[symbol_seen])
            $error("symbol record %0d is %h, expected %h", symbol_seen, result_tdata, symbol_words[symbol_seen]);
          symbol_seen <= symbol_seen + 1;
        end
        4'd3: begin
          if (result_tdata !== error_words[error_seen])
            $error("error record %0d is %h, expected %h", error_seen, result_tdata, error_words[error_seen]);
          error_seen <= error_seen + 1;
        end
        4'd2: begin
          if (result_tdata !== reply_words[reply_seen])
            $error("reply %0d is %h, expected %h", reply_seen, result_tdata, reply_words[reply_seen]);
          reply_seen <= reply_seen + 1;
        end
        default: $error("unknown word %h", result_tdata);
      endcase
    end
    windows_counted <= windows_counted + 32'(event_window);
    untracked_counted <= untracked_counted + 32'(event_untracked);
    if (!rst_n && result_tvalid) $error("tvalid high while the core is in reset");
  end

  task automatic load(int symbols, int errors, int replies);
    symbol_words.delete();
    error_words.delete();
    reply_words.delete();
    for (int i = 0; i < symbols; i++) symbol_words.push_back(make_word(4'd1, i));
    for (int i = 0; i < errors; i++) error_words.push_back(make_word(4'd3, i));
    for (int i = 0; i < replies; i++) reply_words.push_back(make_word(4'd2, i));
    symbol_sent = 0;
    error_sent = 0;
    reply_sent = 0;
    symbol_seen = 0;
    error_seen = 0;
    reply_seen = 0;
    words_seen = 0;
    windows_counted = 0;
    untracked_counted = 0;
    untracked_sent = 0;
    stream_bubbles = 0;
    stream_started = 1'b0;
    symbol_limit = symbols;
    error_limit = errors;
    reply_limit = replies;
  endtask

  task automatic drain(string name, int limit);
    int cycles = 0;
    while (words_seen < symbol_limit + error_limit + reply_limit) begin
      @(posedge clk);
      cycles++;
      if (cycles > limit)
        $fatal(1, "%s: stuck, %0d of %0d words out", name, words_seen, symbol_limit + error_limit + reply_limit);
    end
    repeat (10) @(posedge clk);
    if (result_tvalid) $error("%s: words left after the last one", name);
    if (windows_counted != symbol_limit)
      $error("%s: %0d window events, expected %0d", name, windows_counted, symbol_limit);
    if (untracked_counted != untracked_sent)
      $error("%s: %0d untracked events, expected %0d", name, untracked_counted, untracked_sent);
    $display("%s: %0d symbol records, %0d error records, %0d replies in %0d cycles, %0d bubbles", name,
             symbol_seen, error_seen, reply_seen, cycles, stream_bubbles);
  endtask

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
    if ($isunknown({symbol_ready, record_room, error_ready, reply_ready, event_window, event_untracked,
                    result_tvalid, low_p0_enable, low_p0_write, low_p1_enable, high_p0_enable, high_p0_write,
                    high_p1_enable}))
      $error("control output unknown in reset");
    raw_rst_n = 1'b1;
    wait (rst_n);
  endtask

  int seed;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    symbol_valid = 1'b0;
    error_valid = 1'b0;
    reply_valid = 1'b0;
    result_tready = 1'b0;
    last_stalled = 1'b0;
    symbol_limit = 0;
    error_limit = 0;
    reply_limit = 0;
    load(0, 0, 0);
    host_gap = 100;
    power_on_reset();

    // mixed traffic and a slow host
    symbol_gap = 40;
    error_gap = 70;
    reply_gap = 80;
    host_gap = 30;
    load(3000, 1000, 600);
    drain("random", 200000);

    // The stream must not bubble with every source and the host always ready.
    symbol_gap = 0;
    error_gap = 100;
    reply_gap = 100;
    host_gap = 0;
    load(2000, 0, 0);
    drain("full rate", 10000);
    if (stream_bubbles != 0) $error("full rate: tvalid low for %0d cycles while words waited", stream_bubbles);

    // Host stalled: records stop at 255 held and one reply still fits.
    symbol_gap = 0;
    error_gap = 0;
    reply_gap = 100;
    host_gap = 100;
    load(200, 100, 3);
    repeat (600) @(posedge clk);
    if (symbol_sent + error_sent != 255)
      $error("full queue: %0d records taken, expected 255", symbol_sent + error_sent);
    if (record_room) $error("full queue: record_room still high");
    if (symbol_sent != 200) $error("full queue: symbol records went after error records");
    reply_gap = 0;
    repeat (50) @(posedge clk);
    if (reply_sent != 1) $error("full queue: %0d replies taken, expected 1", reply_sent);
    if (reply_ready) $error("full queue: reply_ready high with 256 words held");
    host_gap = 0;
    drain("full queue", 20000);

    // Reset with the queue half full and words in flight to the host. Nothing
    // from before the reset may come out, and a word written in the first
    // cycle after it must.
    symbol_gap = 0;
    error_gap = 100;
    reply_gap = 100;
    host_gap = 50;
    load(300, 0, 0);
    repeat (200) @(posedge clk);
    @(negedge clk);
    raw_rst_n = 1'b0;
    sources_abandon = 1'b1;
    #1;
    if (result_tvalid) $error("tvalid high after the reset was asserted");
    repeat (4) @(posedge clk);
    load(0, 0, 0);
    host_gap = 30;
    symbol_gap = 0;
    error_gap = 0;
    reply_gap = 0;
    load(50, 20, 10);
    sources_abandon = 1'b0;
    raw_rst_n = 1'b1;
    wait (rst_n);
    @(posedge clk);
    @(negedge clk);
    if (!record_room) $error("record_room low in the first cycle after reset");
    drain("after reset", 20000);

    $display("result_queue_tb: PASS");
    $finish;
  end

endmodule
