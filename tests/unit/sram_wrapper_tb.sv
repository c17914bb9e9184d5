// Unit testbench of the SRAM wrappers sram_512x32 and sram_256x32
module sram_wrapper_tb;

  logic clk = 1'b0;

  always #5.882 clk = ~clk;

  // Both wrappers see the same inputs. The 256-word one takes the low eight address bits, so the
  // bench keeps a read and a write of one cycle apart in those bits too.
  logic        test_enable = 1'b0;
  logic        rst_n = 1'b0;
  logic        p0_enable = 1'b0;
  logic        p0_write = 1'b1;
  logic [8:0]  p0_address = '0;
  logic [31:0] p0_write_data = '0;
  logic        p1_enable = 1'b0;
  logic [8:0]  p1_address = '0;
  logic [31:0] read_data_512;
  logic [31:0] read_data_256;

  sram_512x32 u_sram_512 (
      .clk          (clk),
      .test_enable  (test_enable),
      .rst_n        (rst_n),
      .p0_enable    (p0_enable),
      .p0_write     (p0_write),
      .p0_address   (p0_address),
      .p0_write_data(p0_write_data),
      .p1_enable    (p1_enable),
      .p1_address   (p1_address),
      .p1_read_data (read_data_512)
  );

  sram_256x32 u_sram_256 (
      .clk          (clk),
      .test_enable  (test_enable),
      .rst_n        (rst_n),
      .p0_enable    (p0_enable),
      .p0_write     (p0_write),
      .p0_address   (p0_address[7:0]),
      .p0_write_data(p0_write_data),
      .p1_enable    (p1_enable),
      .p1_address   (p1_address[7:0]),
      .p1_read_data (read_data_256)
  );

  // Reference memories
  logic [31:0] reference_512 [512];
  logic [31:0] reference_256 [256];

  // Expected read data
  // The read of cycle c is due on the edge that ends cycle c + 1. Between arrivals the outputs
  // must hold the last word, which the bench checks on every edge once a read has arrived.
  bit          read_due = 1'b0;
  logic [31:0] due_512;
  logic [31:0] due_256;
  bit          holding = 1'b0;
  logic [31:0] expected_512;
  logic [31:0] expected_256;

  // Counts
  int errors = 0;
  int arrivals = 0;
  int holds = 0;
  int scenario_arrivals;
  int scenario_holds;
  int scenario_errors;
  string scenario;

  // Written addresses, newest last
  logic [8:0] written [$];

  // Only the first errors are printed, since a broken wrapper fails on most edges.
  task automatic fail(string message);
    errors++;
    scenario_errors++;
    if (errors <= 20) $error("%s: %s", scenario, message);
  endtask

  function automatic logic [8:0] random_address();
    return 9'($urandom);
  endfunction

  function automatic logic [8:0] address_apart(logic [8:0] other);
    logic [8:0] address;
    do address = random_address(); while (address[7:0] == other[7:0]);
    return address;
  endfunction

  // One clock cycle
  // Inputs change 1 ns after the rising edge, as from a register. The outputs are sampled 1 ns
  // before and 1 ns after the next edge. Idle ports get random addresses and data.
  task automatic cycle(bit write, logic [8:0] write_address, bit read, logic [8:0] read_address);
    logic [31:0] data;
    logic [31:0] issued_512;
    logic [31:0] issued_256;

    if (write && read && write_address[7:0] == read_address[7:0])
      $fatal(1, "%s: bench issued a read and a write of address %0d together", scenario, read_address);
    data = $urandom;
    p0_enable = write;
    p0_address = write ? write_address : random_address();
    p0_write_data = data;
    p1_enable = read;
    p1_address = read ? read_address : random_address();

    if (read) begin
      issued_512 = reference_512[read_address];
      issued_256 = reference_256[read_address[7:0]];
    end
    if (write) begin
      reference_512[write_address] = data;
      reference_256[write_address[7:0]] = data;
      written.push_back(write_address);
      if (written.size() > 64) void'(written.pop_front());
    end

    // Nothing may change ahead of the edge, where the macro's own data would show a cycle early.
    @(negedge clk);
    #5;
    if (holding) begin
      if (read_data_512 !== expected_512)
        fail($sformatf("512x32 read data %h before the edge, expected %h", read_data_512, expected_512));
      if (read_data_256 !== expected_256)
        fail($sformatf("256x32 read data %h before the edge, expected %h", read_data_256, expected_256));
    end

    @(posedge clk);
    #1;

    if (read_due) begin
      expected_512 = due_512;
      expected_256 = due_256;
      holding = 1'b1;
      arrivals++;
      scenario_arrivals++;
    end else if (holding) begin
      holds++;
      scenario_holds++;
    end
    if (holding) begin
      if (read_data_512 !== expected_512)
        fail($sformatf("512x32 read data %h, expected %h", read_data_512, expected_512));
      if (read_data_256 !== expected_256)
        fail($sformatf("256x32 read data %h, expected %h", read_data_256, expected_256));
    end
    read_due = read;
    due_512 = issued_512;
    due_256 = issued_256;
  endtask

  task automatic idle(int cycles);
    repeat (cycles) cycle(1'b0, '0, 1'b0, '0);
  endtask

  // The output register may be cleared, so no held word is checked across a reset.
  task automatic reset_wrappers(int cycles);
    rst_n = 1'b0;
    holding = 1'b0;
    idle(cycles);
    rst_n = 1'b1;
  endtask

  task automatic start(string name);
    scenario = name;
    scenario_arrivals = 0;
    scenario_holds = 0;
    scenario_errors = 0;
  endtask

  // Every scenario must have compared read data, on arrival and while held.
  task automatic finish(int minimum_arrivals);
    idle(3);
    if (scenario_arrivals < minimum_arrivals)
      fail($sformatf("%0d reads arrived, expected at least %0d", scenario_arrivals, minimum_arrivals));
    if (scenario_holds == 0) fail("no held word was checked");
    $display("%s: %0d reads and %0d held cycles checked, %0d errors", scenario, scenario_arrivals,
             scenario_holds, scenario_errors);
  endtask

  // Random gaps between accesses of one port
  int gap_counts [4] = '{default: 0};

  function automatic int draw_gap();
    int pick;
    pick = $urandom_range(0, 99);
    if (pick < 35) return 0;
    if (pick < 55) return 1;
    if (pick < 70) return 2;
    if (pick < 90) return $urandom_range(3, 8);
    return $urandom_range(9, 60);
  endfunction

  function automatic int gap_class(int gap);
    return gap < 3 ? gap : 3;
  endfunction

  // Random traffic on both ports. A read takes one of the last four written addresses or any
  // address, and a write that meets the read's address in its low eight bits moves.
  int read_after_write = 0;

  task automatic random_traffic(int cycles);
    int write_wait;
    int read_wait;

    write_wait = draw_gap();
    read_wait = draw_gap();
    for (int i = 0; i < cycles; i++) begin
      bit write;
      bit read;
      logic [8:0] write_address;
      logic [8:0] read_address;

      write = write_wait == 0;
      read = read_wait == 0;
      read_address = random_address();
      if (read && written.size() > 0 && $urandom_range(0, 1) == 1)
        read_address = written[written.size() - 1 - $urandom_range(0, written.size() < 4 ? written.size() - 1 : 3)];
      write_address = random_address();
      if (read) begin
        while (write_address[7:0] == read_address[7:0]) write_address = random_address();
      end
      if (read && p0_enable && p0_address == read_address) read_after_write++;

      cycle(write, write_address, read, read_address);

      if (write) begin
        write_wait = draw_gap();
        gap_counts[gap_class(write_wait)]++;
      end else begin
        write_wait--;
      end
      if (read) begin
        read_wait = draw_gap();
        gap_counts[gap_class(read_wait)]++;
      end else begin
        read_wait--;
      end
    end
  endtask

  // Registered selects after each access
  // The models compare a read with a write only at clk1's falling edge, so a port 1 gate that
  // closes after the access cycle leaves the read data intact. Once both ports have been idle for
  // two cycles, every port of both macros must have registered its select low.
  int idle_cycles = 0;
  bit select_due = 1'b0;
  int select_checks = 0;
  int select_errors = 0;

  task automatic check_select(string port, logic select);
    if (select !== 1'b0) begin
      select_errors++;
      fail($sformatf("%s still selected after two idle cycles", port));
    end
  endtask

  always @(posedge clk) begin
    if (p0_enable || p1_enable) begin
      idle_cycles = 0;
      select_due = 1'b1;
    end else if (idle_cycles < 2) begin
      idle_cycles++;
    end
  end

  always @(negedge clk) begin
    if (select_due && idle_cycles == 2) begin
      select_due = 1'b0;
      select_checks++;
      check_select("512x32 port 0", u_sram_512.u_macro.port0_select);
      check_select("512x32 port 1", u_sram_512.u_macro.port1_select);
      check_select("256x32 port 0", u_sram_256.u_macro.port0_select);
      check_select("256x32 port 1", u_sram_256.u_macro.port1_select);
    end
  end

  // Scenarios
  int seed;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));

    // Power-on reset with both ports idle
    repeat (4) @(posedge clk);
    #1;
    rst_n = 1'b1;

    // Fill every address from the first cycle after reset, reading each one in the cycle after its write
    start("fill");
    for (int address = 0; address < 512; address++) begin
      cycle(1'b1, 9'(address), address > 0, 9'(address - 1));
    end
    finish(500);

    // A write with port 0 idle after it, then a read of the same or another address in the next cycle
    start("read after a lone write");
    for (int i = 0; i < 40; i++) begin
      logic [8:0] address;

      address = random_address();
      idle($urandom_range(1, 3));
      cycle(1'b1, address, 1'b0, '0);
      if (i % 2 == 0) begin
        cycle(1'b0, '0, 1'b1, address);
      end else begin
        cycle(1'b0, '0, 1'b1, address_apart(address));
        idle($urandom_range(0, 2));
        cycle(1'b0, '0, 1'b1, address);
      end
      idle($urandom_range(2, 4));
    end
    finish(60);

    // The last written address, read after both ports stood idle
    start("read after idle");
    for (int i = 0; i < 30; i++) begin
      logic [8:0] address;

      address = random_address();
      if (i % 3 == 0) begin
        repeat ($urandom_range(2, 10)) cycle(1'b1, random_address(), 1'b0, '0);
      end
      cycle(1'b1, address, 1'b0, '0);
      idle($urandom_range(3, 40));
      cycle(1'b0, '0, 1'b1, address);
      idle($urandom_range(3, 40));
    end
    finish(30);

    // Writes and reads in every cycle, each read one to six writes behind
    start("back to back");
    for (int i = 0; i < 800; i++) begin
      logic [8:0] read_address;
      logic [8:0] write_address;

      read_address = written[written.size() - 1 - $urandom_range(0, 5)];
      write_address = i < 400 ? 9'(i * 37) : random_address();
      while (write_address[7:0] == read_address[7:0]) write_address = random_address();
      cycle(1'b1, write_address, 1'b1, read_address);
    end
    finish(800);

    start("random");
    random_traffic(20000);
    if (read_after_write == 0) fail("no read came in the cycle after a write of its address");
    foreach (gap_counts[i]) begin
      if (gap_counts[i] == 0) fail($sformatf("no gap of class %0d", i));
    end
    $display("random: gaps of 0, 1, 2 and 3 or more cycles: %0d %0d %0d %0d, %0d reads in the cycle after their write",
             gap_counts[0], gap_counts[1], gap_counts[2], gap_counts[3], read_after_write);
    finish(2000);

    // Scan shift with both ports idle, then traffic with the gates open, then normal accesses
    start("test enable");
    begin
      logic [8:0] address;

      address = random_address();
      cycle(1'b1, address, 1'b0, '0);
      test_enable = 1'b1;
      idle(20);
      test_enable = 1'b0;
      cycle(1'b0, '0, 1'b1, address);
      idle(4);
      test_enable = 1'b1;
      random_traffic(300);
      idle(5);
      test_enable = 1'b0;
      for (int i = 0; i < 20; i++) begin
        address = random_address();
        cycle(1'b1, address, 1'b0, '0);
        cycle(1'b0, '0, 1'b1, address);
        idle($urandom_range(0, 5));
      end
      random_traffic(1000);
    end
    finish(100);

    // Reset right after a lone write. The words stay, and the first cycle after the reset carries
    // a read of that address or a write of another.
    start("reset");
    for (int i = 0; i < 20; i++) begin
      logic [8:0] address;
      logic [8:0] other;

      address = random_address();
      other = address_apart(address);
      idle($urandom_range(1, 3));
      cycle(1'b1, address, 1'b0, '0);
      reset_wrappers($urandom_range(1, 4));
      if (i % 2 == 0) begin
        cycle(1'b0, '0, 1'b1, address);
      end else begin
        cycle(1'b1, other, 1'b0, '0);
        cycle(1'b0, '0, 1'b1, other);
        idle(2);
        cycle(1'b0, '0, 1'b1, address);
      end
      idle(3);
    end
    finish(20);

    if (select_checks == 0) fail("no select was checked after an access");
    $display("idle selects: %0d checks, %0d errors", select_checks, select_errors);

    if (errors == 0) $display("sram_wrapper_tb: PASS, %0d reads and %0d held cycles checked", arrivals, holds);
    else $display("sram_wrapper_tb: FAIL, %0d errors in %0d reads", errors, arrivals);
    $finish;
  end

endmodule
