// The sweep of the block with the dechirper as written and as mutated side by side
module sweep_miter (
    input logic        core_clk,
    input logic        core_rst_n,
    input logic        scan_en,
    input logic        test_mode,

    // outputs of the units that are left out
    input logic        window_valid,
    input logic        window_bank,
    input logic [3:0]  next_sf,
    input logic [9:0]  next_tone_offset,
    input logic        update_done,
    input logic        decide_done,
    input logic        cancel,
    input logic        transform_done,
    input logic        peak_done,
    input logic        symbol_record_ready,
    input logic [1:0]  segment_count,
    input logic [8:0]  segment0_start,
    input logic [9:0]  segment0_length,
    input logic [8:0]  segment0_bin,
    input logic [5:0]  segment0_fraction,
    input logic [31:0] segment0_peak,
    input logic [8:0]  segment1_start,
    input logic [9:0]  segment1_length,
    input logic [8:0]  segment1_bin,
    input logic [5:0]  segment1_fraction,
    input logic [31:0] segment1_peak,
    input logic [31:0] sweep_sample,
    input logic [31:0] recon_sample
);

  port_rules u_rules (
      .core_clk(core_clk),
      .core_rst_n(core_rst_n)
  );

  logic rst_n;

  reset_sync u_core_reset (
      .clk(core_clk),
      .reset_n(core_rst_n),
      .test_mode(test_mode),
      .reset_n_synced(rst_n)
  );

  // The classifier's window registers take any value, but only at a window start, as
  // classifier_window.sv proves of the classifier.
  logic       update_start;
  logic [3:0] window_sf;
  logic [9:0] window_tone_offset;

  always_ff @(posedge core_clk) begin
    if (update_start) begin
      window_sf <= next_sf;
      window_tone_offset <= next_tone_offset;
    end
  end

  // sequencer
  logic       setup_start;
  logic       setup_done;
  logic       sweep_read_enable;
  logic [8:0] sweep_read_address;
  logic       sweep_valid;
  logic [8:0] sweep_index;
  logic       dechirp_start;
  logic       load_valid;
  logic [8:0] load_index;
  logic       sweep_clock_enable;

  pass_sequencer u_sequencer (
      .clk(core_clk),
      .rst_n(rst_n),
      .window_valid(window_valid),
      .window_bank(window_bank),
      .window_ready(),
      .window_release(),
      .window_release_bank(),
      .update_start(update_start),
      .update_done(update_done),
      .window_sf(window_sf),
      .decide_start(),
      .pass_number(),
      .decide_done(decide_done),
      .cancel(cancel),
      .setup_start(setup_start),
      .setup_done(setup_done),
      .sweep_bank(),
      .sweep_read_enable(sweep_read_enable),
      .sweep_read_address(sweep_read_address),
      .sweep_valid(sweep_valid),
      .sweep_index(sweep_index),
      .write_back_enable(),
      .dechirp_start(dechirp_start),
      .load_valid(load_valid),
      .load_index(load_index),
      .slot(),
      .transform_start(),
      .transform_done(transform_done),
      .peak_start(),
      .peak_done(peak_done),
      .symbol_record_valid(),
      .symbol_record_ready(symbol_record_ready),
      .event_cancellation(),
      .sweep_clock_enable(sweep_clock_enable),
      .transform_clock_enable(),
      .peak_clock_enable()
  );

  logic sweep_clk;

  clock_gate u_sweep_gate (
      .clk(core_clk),
      .enable(sweep_clock_enable || !rst_n),
      .test_enable(scan_en),
      .gated_clk(sweep_clk)
  );

  // The reconstructor's samples are left free, since only its control reaches the dechirper's
  // timing.
  logic       recon_valid;
  logic [8:0] recon_index;

  reconstructor u_reconstructor (
      .clk(sweep_clk),
      .rst_n(rst_n),
      .setup_start(setup_start),
      .spreading_factor(window_sf),
      .tone_offset(window_tone_offset),
      .segment_count(segment_count),
      .segment0_start(segment0_start),
      .segment0_length(segment0_length),
      .segment0_bin(segment0_bin),
      .segment0_fraction(segment0_fraction),
      .segment0_peak(segment0_peak),
      .segment1_start(segment1_start),
      .segment1_length(segment1_length),
      .segment1_bin(segment1_bin),
      .segment1_fraction(segment1_fraction),
      .segment1_peak(segment1_peak),
      .setup_done(setup_done),
      .in_valid(sweep_valid),
      .in_index(sweep_index),
      .in_sample(sweep_sample),
      .out_valid(recon_valid),
      .out_index(recon_index),
      .out_sample()
  );

  // dechirper as written and as mutated
  logic [8:0]  gold_index;
  logic [15:0] gold_phase;
  logic [15:0] gold_increment;
  logic        gate_valid;
  logic [8:0]  gate_index;
  logic [15:0] gate_phase;
  logic [15:0] gate_increment;

  dechirper u_gold (
      .clk(sweep_clk),
      .rst_n(rst_n),
      .start(dechirp_start),
      .spreading_factor(window_sf),
      .tone_offset(window_tone_offset),
      .in_valid(recon_valid),
      .in_index(recon_index),
      .in_sample(recon_sample),
      .out_valid(load_valid),
      .out_index(gold_index),
      .out_point(),
      .phase(gold_phase),
      .increment(gold_increment)
  );

  dechirper_gate u_gate (
      .clk(sweep_clk),
      .rst_n(rst_n),
      .start(dechirp_start),
      .spreading_factor(window_sf),
      .tone_offset(window_tone_offset),
      .in_valid(recon_valid),
      .in_index(recon_index),
      .in_sample(recon_sample),
      .out_valid(gate_valid),
      .out_index(gate_index),
      .out_point(),
      .phase(gate_phase),
      .increment(gate_increment)
  );

  assign load_index = gold_index;

  // The point leaves through the same phasor table and multiplier in both copies, with the same
  // samples, so we compare the phase that feeds them and leave the products out of the proof.
  always @* begin
    assert (gate_valid == load_valid);
    assert (gate_index == gold_index);
    assert (gate_phase == gold_phase);
    assert (gate_increment == gold_increment);
  end

endmodule
