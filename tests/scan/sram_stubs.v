// SRAM stand-ins for the scan flush
// In shift the chains hold random data, so the chip selects, write enables and addresses of both
// ports take random values, and the behavioural models stop the run on a read and a write of one
// address in one cycle. No scan flop takes macro data while scan_en is high, so the flush needs
// only the macros' pins.
module sky130_sram_2kbyte_1rw1r_32x512_8 (
    input         clk0,
    input         csb0,
    input         web0,
    input  [3:0]  wmask0,
    input  [8:0]  addr0,
    input  [31:0] din0,
    output [31:0] dout0,
    input         clk1,
    input         csb1,
    input  [8:0]  addr1,
    output [31:0] dout1
);
  assign dout0 = 32'd0;
  assign dout1 = 32'd0;
endmodule

module sky130_sram_1kbyte_1rw1r_32x256_8 (
    input         clk0,
    input         csb0,
    input         web0,
    input  [3:0]  wmask0,
    input  [7:0]  addr0,
    input  [31:0] din0,
    output [31:0] dout0,
    input         clk1,
    input         csb1,
    input  [7:0]  addr1,
    output [31:0] dout1
);
  assign dout0 = 32'd0;
  assign dout1 = 32'd0;
endmodule
