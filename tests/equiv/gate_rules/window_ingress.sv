// Register gates of window ingress, open whenever their registers load

bind window_ingress gate_rule u_arriving_descriptor_rule (
    .load(descriptor_accept),
    .enable(u_arriving_descriptor_gate.enable)
);

bind window_ingress gate_rule u_descriptor_entry0_rule (
    .load(entry_load[0]),
    .enable(u_descriptor_entry0_gate.enable)
);

bind window_ingress gate_rule u_descriptor_entry1_rule (
    .load(entry_load[1]),
    .enable(u_descriptor_entry1_gate.enable)
);

bind window_ingress gate_rule u_descriptor_entry2_rule (
    .load(entry_load[2]),
    .enable(u_descriptor_entry2_gate.enable)
);

bind window_ingress gate_rule u_skid_rule (
    .load(skid_load),
    .enable(u_skid_gate.enable)
);

bind window_ingress gate_rule u_bank_descriptor0_rule (
    .load(bank_descriptor_load[0]),
    .enable(u_bank_descriptor0_gate.enable)
);

bind window_ingress gate_rule u_bank_descriptor1_rule (
    .load(bank_descriptor_load[1]),
    .enable(u_bank_descriptor1_gate.enable)
);

bind window_ingress gate_rule u_sample_write_rule (
    .load(write_sample),
    .enable(u_sample_write_gate.enable)
);

bind window_ingress gate_rule u_staged_head_rule (
    .load(staged_head_load),
    .enable(u_staged_head_gate.enable)
);

bind window_ingress gate_rule u_staged_rule (
    .load(sample_take),
    .enable(u_staged_gate.enable)
);

bind window_ingress gate_rule u_error_entry0_rule (
    .load(error_entry_load[0]),
    .enable(u_error_entry0_gate.enable)
);

bind window_ingress gate_rule u_error_entry1_rule (
    .load(error_entry_load[1]),
    .enable(u_error_entry1_gate.enable)
);

bind window_ingress gate_rule u_error_entry2_rule (
    .load(error_entry_load[2]),
    .enable(u_error_entry2_gate.enable)
);

bind window_ingress gate_rule u_error_entry3_rule (
    .load(error_entry_load[3]),
    .enable(u_error_entry3_gate.enable)
);
