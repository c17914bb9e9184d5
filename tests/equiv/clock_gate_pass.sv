// Clock gate that passes its clock, for the release proofs only
module clock_gate (
    input  logic clk,
    input  logic enable,
    input  logic test_enable,
    output logic gated_clk
);

  assign gated_clk = clk;

endmodule
