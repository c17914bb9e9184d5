// Register gates of the classifier, open whenever their registers load

bind classifier gate_rule u_window_rule (
    .load(update_start),
    .enable(u_window_gate.enable)
);

bind classifier gate_rule u_table_read_rule (
    .load(table_read_load),
    .enable(u_table_read_gate.enable)
);

bind classifier gate_rule u_owner_rule (
    .load(owner_load),
    .enable(u_owner_gate.enable)
);

bind classifier gate_rule u_segment_rule (
    .load(segment_load),
    .enable(u_segment_gate.enable)
);
