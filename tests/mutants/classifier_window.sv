// The classifier's window registers change only at a rising edge of core_clk with update_start
module classifier_window (
    input logic         core_clk,
    input logic         core_rst_n,
    input logic         scan_en,
    input logic         test_mode,
    input logic [23:0]  tick_period,
    input logic [3:0]   timeout_ticks,
    input logic [4:0]   tolerance,
    input logic [1:0]   max_passes,
    input logic         update_start,
    input logic [63:0]  descriptor,
    input logic         decide_start,
    input logic [1:0]   pass_number,
    input logic [35:0]  peak_bin,
    input logic [127:0] peak_point,
    input logic [127:0] peak_left_point,
    input logic [127:0] peak_right_point,
    input logic [67:0]  peak_magnitude,
    input logic [23:0]  peak_fraction,
    input logic         table_request,
    input logic         table_request_clear,
    input logic         table_request_all,
    input logic [3:0]   table_request_entry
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

  logic [3:0] window_sf;
  logic [9:0] window_tone_offset;

  classifier u_classifier (
      .clk(core_clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .tick_period(tick_period),
      .timeout_ticks(timeout_ticks),
      .tolerance(tolerance),
      .max_passes(max_passes),
      .update_start(update_start),
      .descriptor(descriptor),
      .update_done(),
      .window_sf(window_sf),
      .window_tone_offset(window_tone_offset),
      .decide_start(decide_start),
      .pass_number(pass_number),
      .peak_bin(peak_bin),
      .peak_point(peak_point),
      .peak_left_point(peak_left_point),
      .peak_right_point(peak_right_point),
      .peak_magnitude(peak_magnitude),
      .peak_fraction(peak_fraction),
      .decide_done(),
      .cancel(),
      .record(),
      .segment_count(),
      .segment0_start(),
      .segment0_length(),
      .segment0_bin(),
      .segment0_fraction(),
      .segment0_peak(),
      .segment1_start(),
      .segment1_length(),
      .segment1_bin(),
      .segment1_fraction(),
      .segment1_peak(),
      .table_request(table_request),
      .table_request_clear(table_request_clear),
      .table_request_all(table_request_all),
      .table_request_entry(table_request_entry),
      .table_acknowledge(),
      .table_read_data(),
      .table_status()
  );

  // values before the last rising edge
  logic [3:0] last_sf;
  logic [9:0] last_tone_offset;
  logic       last_update_start;

  always @(posedge core_clk) begin
    last_sf <= window_sf;
    last_tone_offset <= window_tone_offset;
    last_update_start <= update_start;
  end

  always @* begin
    if (!last_update_start) begin
      assert (window_sf == last_sf);
      assert (window_tone_offset == last_tone_offset);
    end
  end

endmodule
