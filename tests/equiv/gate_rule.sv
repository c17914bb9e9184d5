// Rule of one clock gate, bound into the module that holds it
// Each solver step is one cycle of the module's clock, with every input free, so the gate must be
// open in every cycle in which what it clocks can load, from any state that the inputs reach.
module gate_rule (
    input logic load,
    input logic enable
);

  always_comb begin
    if (load) open_on_load: assert (enable);
  end

endmodule
