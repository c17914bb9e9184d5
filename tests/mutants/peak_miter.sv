// Sequencer, transform and peak search of the block, each unit that the mutant touches twice
module peak_miter (
    input logic         core_clk,
    input logic         core_rst_n,
    input logic         scan_en,
    input logic         test_mode,

    // outputs of the units that are left out
    input logic         window_valid,
    input logic         window_bank,
    input logic         update_done,
    input logic [3:0]   window_sf,
    input logic         decide_done,
    input logic         cancel,
    input logic         setup_done,
    input logic         load_valid,
    input logic [8:0]   load_index,
    input logic [31:0]  load_point,
    input logic         symbol_record_ready,
    input logic [127:0] work_p1_read_data,

    // The data of the result stream and of the bin reads is left free, since only the transform's
    // control reaches the timing of the peak search.
    input logic [35:0]  result_bin,
    input logic [127:0] result_point,
    input logic [31:0]  bin_data
);

  port_rules u_rules (
      .core_clk(core_clk),
      .core_rst_n(core_rst_n)
  );

  // Every free input comes from a register or a port on core_clk, so it changes only with a
  // rising edge.
  logic [378:0] free_inputs;
  logic [378:0] last_free_inputs;
  logic         last_clock;

  assign free_inputs = {scan_en, test_mode, window_valid, window_bank, update_done, window_sf,
      decide_done, cancel, setup_done, load_valid, load_index, load_point, symbol_record_ready,
      work_p1_read_data, result_bin, result_point, bin_data};

  always @($global_clock) begin
    last_free_inputs <= free_inputs;
    last_clock <= core_clk;
  end

  always @* begin
    if (!(core_clk && !last_clock)) begin
      assume (free_inputs == last_free_inputs);
    end
  end

  logic rst_n;

  reset_sync u_core_reset (
      .clk(core_clk),
      .reset_n(core_rst_n),
      .test_mode(test_mode),
      .reset_n_synced(rst_n)
  );

  // sequencers
  logic [1:0] slot;
  logic       transform_start;
  logic       transform_done;
  logic       peak_start;
  logic       peak_done;
  logic       transform_clock_enable;
  logic       gold_peak_clock_enable;
  logic       gate_peak_clock_enable;
  logic [38:0] gold_outputs;
  logic [38:0] gate_outputs;

  pass_sequencer u_gold_sequencer (
      .clk(core_clk),
      .rst_n(rst_n),
      .window_valid(window_valid),
      .window_bank(window_bank),
      .window_ready(gold_outputs[0]),
      .window_release(gold_outputs[1]),
      .window_release_bank(gold_outputs[2]),
      .update_start(gold_outputs[3]),
      .update_done(update_done),
      .window_sf(window_sf),
      .decide_start(gold_outputs[4]),
      .pass_number(gold_outputs[6:5]),
      .decide_done(decide_done),
      .cancel(cancel),
      .setup_start(gold_outputs[7]),
      .setup_done(setup_done),
      .sweep_bank(gold_outputs[8]),
      .sweep_read_enable(gold_outputs[9]),
      .sweep_read_address(gold_outputs[18:10]),
      .sweep_valid(gold_outputs[19]),
      .sweep_index(gold_outputs[36:28]),
      .write_back_enable(gold_outputs[20]),
      .dechirp_start(gold_outputs[21]),
      .load_valid(load_valid),
      .load_index(load_index),
      .slot(slot),
      .transform_start(transform_start),
      .transform_done(transform_done),
      .peak_start(peak_start),
      .peak_done(peak_done),
      .symbol_record_valid(gold_outputs[22]),
      .symbol_record_ready(symbol_record_ready),
      .event_cancellation(gold_outputs[23]),
      .sweep_clock_enable(gold_outputs[24]),
      .transform_clock_enable(transform_clock_enable),
      .peak_clock_enable(gold_peak_clock_enable)
  );

  // The second sequencer takes the first one's inputs, which is exact as long as the outputs of
  // the two peak searches agree, and the assertions below check that they do.
  `SEQUENCER_GATE u_gate_sequencer (
      .clk(core_clk),
      .rst_n(rst_n),
      .window_valid(window_valid),
      .window_bank(window_bank),
      .window_ready(gate_outputs[0]),
      .window_release(gate_outputs[1]),
      .window_release_bank(gate_outputs[2]),
      .update_start(gate_outputs[3]),
      .update_done(update_done),
      .window_sf(window_sf),
      .decide_start(gate_outputs[4]),
      .pass_number(gate_outputs[6:5]),
      .decide_done(decide_done),
      .cancel(cancel),
      .setup_start(gate_outputs[7]),
      .setup_done(setup_done),
      .sweep_bank(gate_outputs[8]),
      .sweep_read_enable(gate_outputs[9]),
      .sweep_read_address(gate_outputs[18:10]),
      .sweep_valid(gate_outputs[19]),
      .sweep_index(gate_outputs[36:28]),
      .write_back_enable(gate_outputs[20]),
      .dechirp_start(gate_outputs[21]),
      .load_valid(load_valid),
      .load_index(load_index),
      .slot(gate_outputs[38:37]),
      .transform_start(gate_outputs[25]),
      .transform_done(transform_done),
      .peak_start(gate_outputs[26]),
      .peak_done(peak_done),
      .symbol_record_valid(gate_outputs[22]),
      .symbol_record_ready(symbol_record_ready),
      .event_cancellation(gate_outputs[23]),
      .sweep_clock_enable(gate_outputs[24]),
      .transform_clock_enable(gate_outputs[27]),
      .peak_clock_enable(gate_peak_clock_enable)
  );

  assign gold_outputs[25] = transform_start;
  assign gold_outputs[26] = peak_start;
  assign gold_outputs[27] = transform_clock_enable;
  assign gold_outputs[38:37] = slot;

  // unit clocks
  logic transform_clk;
  logic gold_peak_clk;
  logic gate_peak_clk;

  clock_gate u_transform_gate (
      .clk(core_clk),
      .enable(transform_clock_enable || !rst_n),
      .test_enable(scan_en),
      .gated_clk(transform_clk)
  );

  clock_gate u_gold_peak_gate (
      .clk(core_clk),
      .enable(gold_peak_clock_enable || !rst_n),
      .test_enable(scan_en),
      .gated_clk(gold_peak_clk)
  );

  clock_gate u_gate_peak_gate (
      .clk(core_clk),
      .enable(gate_peak_clock_enable || !rst_n),
      .test_enable(scan_en),
      .gated_clk(gate_peak_clk)
  );

  // transform
  logic         result_valid;
  logic         result_last;
  logic         gold_read_valid;
  logic [8:0]   gold_read_bin;
  logic         bin_data_valid;
  logic [3:0]   gold_p0_enable;
  logic [3:0]   gold_p0_write;
  logic [35:0]  gold_p0_address;
  logic [127:0] gold_p0_write_data;
  logic [3:0]   gold_p1_enable;
  logic [35:0]  gold_p1_address;

  transform_engine u_gold_transform (
      .clk(transform_clk),
      .rst_n(rst_n),
      .load_valid(load_valid),
      .load_slot(slot),
      .load_index(load_index),
      .load_point(load_point),
      .start(transform_start),
      .spreading_factor(window_sf),
      .slot(slot),
      .busy(),
      .done(transform_done),
      .result_valid(result_valid),
      .result_bin(),
      .result_point(),
      .result_last(result_last),
      .bin_read_valid(gold_read_valid),
      .bin_read_bin(gold_read_bin),
      .bin_data_valid(bin_data_valid),
      .bin_data(),
      .bank_p0_enable(gold_p0_enable),
      .bank_p0_write(gold_p0_write),
      .bank_p0_address(gold_p0_address),
      .bank_p0_write_data(gold_p0_write_data),
      .bank_p1_enable(gold_p1_enable),
      .bank_p1_address(gold_p1_address),
      .bank_p1_read_data(work_p1_read_data)
  );

  // peak searches
  logic         gate_read_valid;
  logic [8:0]   gate_read_bin;
  logic         gate_done;
  logic [35:0]  gold_peak_bin;
  logic [35:0]  gate_peak_bin;
  logic [127:0] gold_peak_point;
  logic [127:0] gate_peak_point;
  logic [127:0] gold_left_point;
  logic [127:0] gate_left_point;
  logic [127:0] gold_right_point;
  logic [127:0] gate_right_point;
  logic [67:0]  gold_magnitude;
  logic [67:0]  gate_magnitude;
  logic [23:0]  gold_fraction;
  logic [23:0]  gate_fraction;
`ifdef EXPOSED
  logic [`EXPOSED_WIDTH-1:0] gold_exposed;
  logic [`EXPOSED_WIDTH-1:0] gate_exposed;
`endif

  peak_search u_gold_peak_search (
      .clk(gold_peak_clk),
      .rst_n(rst_n),
      .start(peak_start),
      .spreading_factor(window_sf),
      .in_valid(result_valid),
      .in_bin(result_bin),
      .in_point(result_point),
      .in_last(result_last),
      .bin_read_valid(gold_read_valid),
      .bin_read_bin(gold_read_bin),
      .bin_data_valid(bin_data_valid),
      .bin_data(bin_data),
      .done(peak_done),
      .peak_bin(gold_peak_bin),
      .peak_point(gold_peak_point),
      .peak_left_point(gold_left_point),
      .peak_right_point(gold_right_point),
      .peak_magnitude(gold_magnitude),
      .peak_fraction(gold_fraction)
`ifdef EXPOSED
      ,
      .`EXPOSED(gold_exposed)
`endif
  );

`ifdef OWN_TRANSFORM
  // The second peak search drives a transform of its own, whose bank ports are compared.
  logic         gate_result_valid;
  logic         gate_result_last;
  logic         gate_data_valid;
  logic         gate_transform_done;
  logic [3:0]   gate_p0_enable;
  logic [3:0]   gate_p0_write;
  logic [35:0]  gate_p0_address;
  logic [127:0] gate_p0_write_data;
  logic [3:0]   gate_p1_enable;
  logic [35:0]  gate_p1_address;

  transform_engine u_gate_transform (
      .clk(transform_clk),
      .rst_n(rst_n),
      .load_valid(load_valid),
      .load_slot(slot),
      .load_index(load_index),
      .load_point(load_point),
      .start(transform_start),
      .spreading_factor(window_sf),
      .slot(slot),
      .busy(),
      .done(gate_transform_done),
      .result_valid(gate_result_valid),
      .result_bin(),
      .result_point(),
      .result_last(gate_result_last),
      .bin_read_valid(gate_read_valid),
      .bin_read_bin(gate_read_bin),
      .bin_data_valid(gate_data_valid),
      .bin_data(),
      .bank_p0_enable(gate_p0_enable),
      .bank_p0_write(gate_p0_write),
      .bank_p0_address(gate_p0_address),
      .bank_p0_write_data(gate_p0_write_data),
      .bank_p1_enable(gate_p1_enable),
      .bank_p1_address(gate_p1_address),
      .bank_p1_read_data(work_p1_read_data)
  );
`else
  logic         gate_result_valid;
  logic         gate_result_last;
  logic         gate_data_valid;

  assign gate_result_valid = result_valid;
  assign gate_result_last = result_last;
  assign gate_data_valid = bin_data_valid;
`endif

  `PEAK_SEARCH_GATE u_gate_peak_search (
      .clk(gate_peak_clk),
      .rst_n(rst_n),
      .start(peak_start),
      .spreading_factor(window_sf),
      .in_valid(gate_result_valid),
      .in_bin(result_bin),
      .in_point(result_point),
      .in_last(gate_result_last),
      .bin_read_valid(gate_read_valid),
      .bin_read_bin(gate_read_bin),
      .bin_data_valid(gate_data_valid),
      .bin_data(bin_data),
      .done(gate_done),
      .peak_bin(gate_peak_bin),
      .peak_point(gate_peak_point),
      .peak_left_point(gate_left_point),
      .peak_right_point(gate_right_point),
      .peak_magnitude(gate_magnitude),
      .peak_fraction(gate_fraction)
`ifdef EXPOSED
      ,
      .`EXPOSED(gate_exposed)
`endif
  );

  // outputs of the unit
  always @* begin
    assert (gate_outputs == gold_outputs);
    assert (gate_done == peak_done);
`ifdef EXPOSED
    assert (gate_exposed == gold_exposed);
`endif
`ifndef CONTROL_ONLY
    assert (gate_peak_bin == gold_peak_bin);
    assert (gate_peak_point == gold_peak_point);
    assert (gate_left_point == gold_left_point);
    assert (gate_right_point == gold_right_point);
    assert (gate_magnitude == gold_magnitude);
    assert (gate_fraction == gold_fraction);
`endif
`ifdef OWN_TRANSFORM
    // The read port of a bank ignores its address while it is not enabled.
    assert (gate_transform_done == transform_done);
    assert (gate_result_valid == result_valid);
    assert (gate_result_last == result_last);
    assert (gate_data_valid == bin_data_valid);
    assert (gate_p0_enable == gold_p0_enable);
    assert (gate_p0_write == gold_p0_write);
    assert (gate_p0_address == gold_p0_address);
    assert (gate_p1_enable == gold_p1_enable);
    for (int bank = 0; bank < 4; bank++) begin
      if (gold_p1_enable[bank]) begin
        assert (gate_p1_address[bank*9 +: 9] == gold_p1_address[bank*9 +: 9]);
      end
    end
`else
    assert (gate_read_valid == gold_read_valid);
    assert (gate_read_bin == gold_read_bin);
`endif
  end

endmodule
