// 512x32 two-port SRAM, port 0 write, port 1 read with two cycles of latency
module sram_512x32 (
    input  logic        clk,
    input  logic        test_enable,
    input  logic        rst_n,
    input  logic        p0_enable,
    input  logic        p0_write,
    input  logic [8:0]  p0_address,
    input  logic [31:0] p0_write_data,
    input  logic        p1_enable,
    input  logic [8:0]  p1_address,
    output logic [31:0] p1_read_data
);

  logic        p0_enable_last;
  logic        p1_enable_last;
  logic        port0_clk;
  logic        port1_clk;
  logic [31:0] macro_read_data;

  // The macro registers its chip select at the rising edge, so a port's clock also runs in the
  // cycle after each access to register the select high again. The copies are set while the core
  // reset is asserted, so that the gates run in reset and every macro leaves reset deselected,
  // whatever its registers held before. The set is asynchronous, because the synchronized reset
  // reaches the far macros too late to meet a data input's setup.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      p0_enable_last <= 1'b1;
      p1_enable_last <= 1'b1;
    end else begin
      p0_enable_last <= p0_enable;
      p1_enable_last <= p1_enable;
    end
  end

  // port clock gates
  clock_gate u_port0_gate (
      .clk        (clk),
      .enable     (p0_enable || p0_enable_last),
      .test_enable(test_enable),
      .gated_clk  (port0_clk)
  );

  clock_gate u_port1_gate (
      .clk        (clk),
      .enable     (p1_enable || p1_enable_last),
      .test_enable(test_enable),
      .gated_clk  (port1_clk)
  );

  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
      .clk0  (port0_clk),
      .csb0  (~p0_enable),
      .web0  (~p0_write),
      .wmask0(4'b1111),
      .addr0 (p0_address),
      .din0  (p0_write_data),
      .dout0 (),
      .clk1  (port1_clk),
      .csb1  (~p1_enable),
      .addr1 (p1_address),
      .dout1 (macro_read_data)
  );

  // The macro drives dout1 after the falling edge, so we register it here
  // at the rising edge, next to its pins.
  always_ff @(posedge clk) begin
    p1_read_data <= macro_read_data;
  end

endmodule
