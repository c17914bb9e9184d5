// Collision resolver top: ingress, pass engine, result queue, configuration and capture bus.
module collision_resolver #(
    parameter int LANES = 4
) (
    input  logic        core_clk,
    input  logic        core_rst_n,

    input  logic [31:0] demod_sample_tdata,
    input  logic [7:0]  demod_sample_tuser,
    input  logic        demod_sample_tlast,
    input  logic        demod_sample_tvalid,
    output logic        demod_sample_tready,

    input  logic [63:0] demod_desc_tdata,
    input  logic        demod_desc_tvalid,
    output logic        demod_desc_tready,

    output logic [63:0] host_result_tdata,
    output logic        host_result_tvalid,
    input  logic        host_result_tready,

    input  logic [31:0] host_config_tdata,
    input  logic        host_config_tlast,
    input  logic        host_config_tvalid,
    output logic        host_config_tready,

    input  logic        cap_clk,
    input  logic        cap_rst_n,
    input  logic [95:0] cap_in_data,
    input  logic        cap_in_valid,
    output logic [95:0] cap_out_data,
    output logic        cap_out_valid,

    input  logic        scan_en,
    input  logic        test_mode,
    input  logic [7:0]  scan_in,
    output logic [7:0]  scan_out
);

  // Scan chains are stitched after placement, so the scan outputs are held low here.
  assign scan_out = 8'd0;

  // core reset
  logic rst_n;

  reset_sync u_core_reset (
      .clk(core_clk),
      .reset_n(core_rst_n),
      .test_mode(test_mode),
      .reset_n_synced(rst_n)
  );

  // unit clocks
  logic sweep_clock_enable;
  logic transform_clock_enable;
  logic peak_clock_enable;
  logic sweep_clk;
  logic transform_clk;
  logic peak_clk;

  // Every gate is open in reset, so gated flops clear in simulation as well as in silicon.
  clock_gate u_sweep_gate (
      .clk(core_clk),
      .enable(sweep_clock_enable || !rst_n),
      .test_enable(scan_en),
      .gated_clk(sweep_clk)
  );

  clock_gate u_transform_gate (
      .clk(core_clk),
      .enable(transform_clock_enable || !rst_n),
      .test_enable(scan_en),
      .gated_clk(transform_clk)
  );

  clock_gate u_peak_gate (
      .clk(core_clk),
      .enable(peak_clock_enable || !rst_n),
      .test_enable(scan_en),
      .gated_clk(peak_clk)
  );

  // window ingress
  logic        sample_write_enable;
  logic        sample_write_bank;
  logic [8:0]  sample_write_address;
  logic [31:0] sample_write_data;
  logic        window_valid;
  logic        window_bank;
  logic [63:0] window_descriptor;
  logic        window_ready;
  logic        window_release;
  logic        window_release_bank;
  logic        error_record_valid;
  logic [63:0] error_record;
  logic        error_record_ready;
  logic        event_dropped;
  logic        event_tag_error;
  logic [1:0]  event_orphan;
  logic [1:0]  event_lost_records;

  window_ingress u_ingress (
      .clk(core_clk),
      .rst_n(rst_n),
      .test_enable(scan_en),
      .demod_desc_tdata(demod_desc_tdata),
      .demod_desc_tvalid(demod_desc_tvalid),
      .demod_desc_tready(demod_desc_tready),
      .demod_sample_tdata(demod_sample_tdata),
      .demod_sample_tuser(demod_sample_tuser),
      .demod_sample_tlast(demod_sample_tlast),
      .demod_sample_tvalid(demod_sample_tvalid),
      .demod_sample_tready(demod_sample_tready),
      .sample_write_enable(sample_write_enable),
      .sample_write_bank(sample_write_bank),
      .sample_write_address(sample_write_address),
      .sample_write_data(sample_write_data),
      .window_valid(window_valid),
      .window_bank(window_bank),
      .window_descriptor(window_descriptor),
      .window_ready(window_ready),
      .window_release(window_release),
      .window_release_bank(window_release_bank),
      .error_record_valid(error_record_valid),
      .error_record(error_record),
      .error_record_ready(error_record_ready),
      .event_dropped(event_dropped),
      .event_tag_error(event_tag_error),
      .event_orphan(event_orphan),
      .event_lost_records(event_lost_records)
  );

  // pass sequencer
  logic [3:0]  window_sf;
  logic [9:0]  window_tone_offset;
  logic        update_start;
  logic        update_done;
  logic        decide_start;
  logic [1:0]  pass_number;
  logic        decide_done;
  logic        cancel;
  logic        setup_start;
  logic        setup_done;
  logic        sweep_bank;
  logic        sweep_read_enable;
  logic [8:0]  sweep_read_address;
  logic        sweep_valid;
  logic [8:0]  sweep_index;
  logic        write_back_enable;
  logic        dechirp_start;
  logic        load_valid;
  logic [8:0]  load_index;
  logic [31:0] load_point;
  logic [1:0]  slot;
  logic        transform_start;
  logic        transform_done;
  logic        peak_start;
  logic        peak_done;
  logic        symbol_record_valid;
  logic        symbol_record_ready;
  logic        event_cancellation;

  pass_sequencer u_sequencer (
      .clk(core_clk),
      .rst_n(rst_n),
      .window_valid(window_valid),
      .window_bank(window_bank),
      .window_ready(window_ready),
      .window_release(window_release),
      .window_release_bank(window_release_bank),
      .update_start(update_start),
      .update_done(update_done),
      .window_sf(window_sf),
      .decide_start(decide_start),
      .pass_number(pass_number),
      .decide_done(decide_done),
      .cancel(cancel),
      .setup_start(setup_start),
      .setup_done(setup_done),
      .sweep_bank(sweep_bank),
      .sweep_read_enable(sweep_read_enable),
      .sweep_read_address(sweep_read_address),
      .sweep_valid(sweep_valid),
      .sweep_index(sweep_index),
      .write_back_enable(write_back_enable),
      .dechirp_start(dechirp_start),
      .load_valid(load_valid),
      .load_index(load_index),
      .slot(slot),
      .transform_start(transform_start),
      .transform_done(transform_done),
      .peak_start(peak_start),
      .peak_done(peak_done),
      .symbol_record_valid(symbol_record_valid),
      .symbol_record_ready(symbol_record_ready),
      .event_cancellation(event_cancellation),
      .sweep_clock_enable(sweep_clock_enable),
      .transform_clock_enable(transform_clock_enable),
      .peak_clock_enable(peak_clock_enable)
  );

  // classifier
  logic [1:0]   max_passes;
  logic [3:0]   timeout_ticks;
  logic [23:0]  tick_period;
  logic [4:0]   tolerance;
  logic [35:0]  peak_bin;
  logic [127:0] peak_point;
  logic [127:0] peak_left_point;
  logic [127:0] peak_right_point;
  logic [67:0]  peak_magnitude;
  logic [23:0]  peak_fraction;
  logic [63:0]  symbol_record;
  logic [1:0]   segment_count;
  logic [8:0]   segment0_start;
  logic [9:0]   segment0_length;
  logic [8:0]   segment0_bin;
  logic [5:0]   segment0_fraction;
  logic [31:0]  segment0_peak;
  logic [8:0]   segment1_start;
  logic [9:0]   segment1_length;
  logic [8:0]   segment1_bin;
  logic [5:0]   segment1_fraction;
  logic [31:0]  segment1_peak;
  logic         table_request;
  logic         table_request_clear;
  logic         table_request_all;
  logic [3:0]   table_request_entry;
  logic         table_acknowledge;
  logic [31:0]  table_read_data;
  logic [31:0]  table_status;

  classifier u_classifier (
      .clk(core_clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .tick_period(tick_period),
      .timeout_ticks(timeout_ticks),
      .tolerance(tolerance),
      .max_passes(max_passes),
      .update_start(update_start),
      .descriptor(window_descriptor),
      .update_done(update_done),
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
      .decide_done(decide_done),
      .cancel(cancel),
      .record(symbol_record),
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
      .table_request(table_request),
      .table_request_clear(table_request_clear),
      .table_request_all(table_request_all),
      .table_request_entry(table_request_entry),
      .table_acknowledge(table_acknowledge),
      .table_read_data(table_read_data),
      .table_status(table_status)
  );

  // sample banks
  logic        recon_valid;
  logic [8:0]  recon_index;
  logic [31:0] recon_sample;
  logic [1:0]  sample_p0_enable;
  logic [8:0]  sample_p0_address [2];
  logic [31:0] sample_p0_write_data [2];
  logic [1:0]  sample_p1_enable;
  logic [31:0] sample_p1_read_data [2];
  logic [31:0] sweep_sample;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      if (sample_write_enable && sample_write_bank == 1'(b)) begin
        sample_p0_enable[b] = 1'b1;
        sample_p0_address[b] = sample_write_address;
        sample_p0_write_data[b] = sample_write_data;
      end else begin
        sample_p0_enable[b] = recon_valid && write_back_enable && sweep_bank == 1'(b);
        sample_p0_address[b] = recon_index;
        sample_p0_write_data[b] = recon_sample;
      end
      sample_p1_enable[b] = sweep_read_enable && sweep_bank == 1'(b);
    end
  end

  sram_512x32 u_sample_bank0 (
      .clk(core_clk),
      .test_enable(scan_en),
      .rst_n(rst_n),
      .p0_enable(sample_p0_enable[0]),
      .p0_write(1'b1),
      .p0_address(sample_p0_address[0]),
      .p0_write_data(sample_p0_write_data[0]),
      .p1_enable(sample_p1_enable[0]),
      .p1_address(sweep_read_address),
      .p1_read_data(sample_p1_read_data[0])
  );

  sram_512x32 u_sample_bank1 (
      .clk(core_clk),
      .test_enable(scan_en),
      .rst_n(rst_n),
      .p0_enable(sample_p0_enable[1]),
      .p0_write(1'b1),
      .p0_address(sample_p0_address[1]),
      .p0_write_data(sample_p0_write_data[1]),
      .p1_enable(sample_p1_enable[1]),
      .p1_address(sweep_read_address),
      .p1_read_data(sample_p1_read_data[1])
  );

  assign sweep_sample = sweep_bank ? sample_p1_read_data[1] : sample_p1_read_data[0];

  // sweep units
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
      .out_sample(recon_sample)
  );

  dechirper u_dechirper (
      .clk(sweep_clk),
      .rst_n(rst_n),
      .start(dechirp_start),
      .spreading_factor(window_sf),
      .tone_offset(window_tone_offset),
      .in_valid(recon_valid),
      .in_index(recon_index),
      .in_sample(recon_sample),
      .out_valid(load_valid),
      .out_index(load_index),
      .out_point(load_point)
  );

  // transform and working banks
  logic                result_valid;
  logic [LANES*9-1:0]  result_bin;
  logic [LANES*32-1:0] result_point;
  logic                result_last;
  logic                bin_read_valid;
  logic [8:0]          bin_read_bin;
  logic                bin_data_valid;
  logic [31:0]         bin_data;
  logic [3:0]          work_p0_enable;
  logic [3:0]          work_p0_write;
  logic [35:0]         work_p0_address;
  logic [127:0]        work_p0_write_data;
  logic [3:0]          work_p1_enable;
  logic [35:0]         work_p1_address;
  logic [127:0]        work_p1_read_data;

  transform_engine #(
      .LANES(LANES)
  ) u_transform (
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
      .result_bin(result_bin),
      .result_point(result_point),
      .result_last(result_last),
      .bin_read_valid(bin_read_valid),
      .bin_read_bin(bin_read_bin),
      .bin_data_valid(bin_data_valid),
      .bin_data(bin_data),
      .bank_p0_enable(work_p0_enable),
      .bank_p0_write(work_p0_write),
      .bank_p0_address(work_p0_address),
      .bank_p0_write_data(work_p0_write_data),
      .bank_p1_enable(work_p1_enable),
      .bank_p1_address(work_p1_address),
      .bank_p1_read_data(work_p1_read_data)
  );

  sram_512x32 u_work_bank0 (
      .clk(core_clk),
      .test_enable(scan_en),
      .rst_n(rst_n),
      .p0_enable(work_p0_enable[0]),
      .p0_write(work_p0_write[0]),
      .p0_address(work_p0_address[8:0]),
      .p0_write_data(work_p0_write_data[31:0]),
      .p1_enable(work_p1_enable[0]),
      .p1_address(work_p1_address[8:0]),
      .p1_read_data(work_p1_read_data[31:0])
  );

  sram_512x32 u_work_bank1 (
      .clk(core_clk),
      .test_enable(scan_en),
      .rst_n(rst_n),
      .p0_enable(work_p0_enable[1]),
      .p0_write(work_p0_write[1]),
      .p0_address(work_p0_address[17:9]),
      .p0_write_data(work_p0_write_data[63:32]),
      .p1_enable(work_p1_enable[1]),
      .p1_address(work_p1_address[17:9]),
      .p1_read_data(work_p1_read_data[63:32])
  );

  sram_512x32 u_work_bank2 (
      .clk(core_clk),
      .test_enable(scan_en),
      .rst_n(rst_n),
      .p0_enable(work_p0_enable[2]),
      .p0_write(work_p0_write[2]),
      .p0_address(work_p0_address[26:18]),
      .p0_write_data(work_p0_write_data[95:64]),
      .p1_enable(work_p1_enable[2]),
      .p1_address(work_p1_address[26:18]),
      .p1_read_data(work_p1_read_data[95:64])
  );

  sram_512x32 u_work_bank3 (
      .clk(core_clk),
      .test_enable(scan_en),
      .rst_n(rst_n),
      .p0_enable(work_p0_enable[3]),
      .p0_write(work_p0_write[3]),
      .p0_address(work_p0_address[35:27]),
      .p0_write_data(work_p0_write_data[127:96]),
      .p1_enable(work_p1_enable[3]),
      .p1_address(work_p1_address[35:27]),
      .p1_read_data(work_p1_read_data[127:96])
  );

  // peak search
  peak_search #(
      .LANES(LANES)
  ) u_peak_search (
      .clk(peak_clk),
      .rst_n(rst_n),
      .start(peak_start),
      .spreading_factor(window_sf),
      .in_valid(result_valid),
      .in_bin(result_bin),
      .in_point(result_point),
      .in_last(result_last),
      .bin_read_valid(bin_read_valid),
      .bin_read_bin(bin_read_bin),
      .bin_data_valid(bin_data_valid),
      .bin_data(bin_data),
      .done(peak_done),
      .peak_bin(peak_bin),
      .peak_point(peak_point),
      .peak_left_point(peak_left_point),
      .peak_right_point(peak_right_point),
      .peak_magnitude(peak_magnitude),
      .peak_fraction(peak_fraction)
  );

  // result queue
  logic        reply_valid;
  logic [63:0] reply;
  logic        reply_ready;
  logic        event_window;
  logic        event_untracked;
  logic        queue_low_p0_enable;
  logic        queue_low_p0_write;
  logic [7:0]  queue_low_p0_address;
  logic [31:0] queue_low_p0_write_data;
  logic        queue_low_p1_enable;
  logic [7:0]  queue_low_p1_address;
  logic [31:0] queue_low_p1_read_data;
  logic        queue_high_p0_enable;
  logic        queue_high_p0_write;
  logic [7:0]  queue_high_p0_address;
  logic [31:0] queue_high_p0_write_data;
  logic        queue_high_p1_enable;
  logic [7:0]  queue_high_p1_address;
  logic [31:0] queue_high_p1_read_data;

  result_queue u_result_queue (
      .clk(core_clk),
      .rst_n(rst_n),
      .test_enable(scan_en),
      .symbol_record_valid(symbol_record_valid),
      .symbol_record(symbol_record),
      .symbol_record_ready(symbol_record_ready),
      .record_room(),
      .error_record_valid(error_record_valid),
      .error_record(error_record),
      .error_record_ready(error_record_ready),
      .reply_valid(reply_valid),
      .reply(reply),
      .reply_ready(reply_ready),
      .event_window(event_window),
      .event_untracked(event_untracked),
      .host_result_tdata(host_result_tdata),
      .host_result_tvalid(host_result_tvalid),
      .host_result_tready(host_result_tready),
      .queue_low_p0_enable(queue_low_p0_enable),
      .queue_low_p0_write(queue_low_p0_write),
      .queue_low_p0_address(queue_low_p0_address),
      .queue_low_p0_write_data(queue_low_p0_write_data),
      .queue_low_p1_enable(queue_low_p1_enable),
      .queue_low_p1_address(queue_low_p1_address),
      .queue_low_p1_read_data(queue_low_p1_read_data),
      .queue_high_p0_enable(queue_high_p0_enable),
      .queue_high_p0_write(queue_high_p0_write),
      .queue_high_p0_address(queue_high_p0_address),
      .queue_high_p0_write_data(queue_high_p0_write_data),
      .queue_high_p1_enable(queue_high_p1_enable),
      .queue_high_p1_address(queue_high_p1_address),
      .queue_high_p1_read_data(queue_high_p1_read_data)
  );

  sram_256x32 u_queue_low (
      .clk(core_clk),
      .test_enable(scan_en),
      .rst_n(rst_n),
      .p0_enable(queue_low_p0_enable),
      .p0_write(queue_low_p0_write),
      .p0_address(queue_low_p0_address),
      .p0_write_data(queue_low_p0_write_data),
      .p1_enable(queue_low_p1_enable),
      .p1_address(queue_low_p1_address),
      .p1_read_data(queue_low_p1_read_data)
  );

  sram_256x32 u_queue_high (
      .clk(core_clk),
      .test_enable(scan_en),
      .rst_n(rst_n),
      .p0_enable(queue_high_p0_enable),
      .p0_write(queue_high_p0_write),
      .p0_address(queue_high_p0_address),
      .p0_write_data(queue_high_p0_write_data),
      .p1_enable(queue_high_p1_enable),
      .p1_address(queue_high_p1_address),
      .p1_read_data(queue_high_p1_read_data)
  );

  // configuration
  config_port u_config_port (
      .clk(core_clk),
      .rst_n(rst_n),
      .test_enable(scan_en),
      .host_config_tdata(host_config_tdata),
      .host_config_tlast(host_config_tlast),
      .host_config_tvalid(host_config_tvalid),
      .host_config_tready(host_config_tready),
      .reply_valid(reply_valid),
      .reply(reply),
      .reply_ready(reply_ready),
      .table_request(table_request),
      .table_request_clear(table_request_clear),
      .table_request_all(table_request_all),
      .table_request_entry(table_request_entry),
      .table_acknowledge(table_acknowledge),
      .table_read_data(table_read_data),
      .table_status(table_status),
      .event_window(event_window),
      .event_untracked(event_untracked),
      .event_cancellation(event_cancellation),
      .event_dropped(event_dropped),
      .event_tag_error(event_tag_error),
      .event_orphan(event_orphan),
      .event_lost_records(event_lost_records),
      .max_passes(max_passes),
      .timeout_ticks(timeout_ticks),
      .tick_period(tick_period),
      .tolerance(tolerance)
  );

  // capture bus
  capture_pipe u_capture_pipe (
      .cap_clk(cap_clk),
      .cap_rst_n(cap_rst_n),
      .test_mode(test_mode),
      .cap_in_data(cap_in_data),
      .cap_in_valid(cap_in_valid),
      .cap_out_data(cap_out_data),
      .cap_out_valid(cap_out_valid)
  );

endmodule
