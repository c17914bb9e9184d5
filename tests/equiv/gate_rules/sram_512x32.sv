// Port gates of the 512-word SRAM wrapper, open whenever their port is selected

bind sram_512x32 gate_rule u_port0_rule (
    .load(!u_macro.csb0),
    .enable(u_port0_gate.enable)
);

bind sram_512x32 gate_rule u_port1_rule (
    .load(!u_macro.csb1),
    .enable(u_port1_gate.enable)
);
