// Register gates of the configuration port, open whenever their registers load

bind config_port gate_rule u_skid_rule (
    .load(skid_load),
    .enable(u_skid_gate.enable)
);

bind config_port gate_rule u_header_rule (
    .load(header_take),
    .enable(u_header_gate.enable)
);

bind config_port gate_rule u_reply_rule (
    .load(reply_load),
    .enable(u_reply_gate.enable)
);
