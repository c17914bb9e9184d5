// Register gates of the result queue, open whenever their registers load

bind result_queue gate_rule u_write_rule (
    .load(write_any),
    .enable(u_write_gate.enable)
);

bind result_queue gate_rule u_read_rule (
    .load(read_request),
    .enable(u_read_gate.enable)
);

bind result_queue gate_rule u_buffer_word0_rule (
    .load(buffer_load[0]),
    .enable(u_buffer_word0_gate.enable)
);

bind result_queue gate_rule u_buffer_word1_rule (
    .load(buffer_load[1]),
    .enable(u_buffer_word1_gate.enable)
);

bind result_queue gate_rule u_buffer_word2_rule (
    .load(buffer_load[2]),
    .enable(u_buffer_word2_gate.enable)
);

bind result_queue gate_rule u_skid_rule (
    .load(skid_load),
    .enable(u_skid_gate.enable)
);
