// Rebuilds an interfering packet's tone over up to two segments of the window and subtracts it
// from the samples as they stream past. Set-up runs a fixed 22-cycle schedule that rotates each
// segment's peak back to its phase reference and scales it by length and off-grid gain. The sweep
// follows the chirp by the increment form and leaves every sample seven cycles after it came in,
// and the segments are disarmed after the window's last sample, so a set-up serves one sweep.
module reconstructor (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        setup_start,
    input  logic [3:0]  spreading_factor,
    input  logic [9:0]  tone_offset,
    input  logic [1:0]  segment_count,
    input  logic [8:0]  segment0_start,
    input  logic [9:0]  segment0_length,
    input  logic [8:0]  segment0_bin,
    input  logic [5:0]  segment0_fraction,
    input  logic [31:0] segment0_peak,
    input  logic [8:0]  segment1_start,
    input  logic [9:0]  segment1_length,
    input  logic [8:0]  segment1_bin,
    input  logic [5:0]  segment1_fraction,
    input  logic [31:0] segment1_peak,
    output logic        setup_done,
    input  logic        in_valid,
    input  logic [8:0]  in_index,
    input  logic [31:0] in_sample,
    output logic        out_valid,
    output logic [8:0]  out_index,
    output logic [31:0] out_sample
);

  localparam int SWEEP_LATENCY = 7;
  localparam int SETUP_CYCLES = 22;

  // set-up schedule, by step after setup_start
  //   1 to 2    tone increments, gain index and start weight
  //   2 to 9    gain divisions
  //   3 to 4    gain table and start phase
  //   5 to 9    peak rotation in the complex multiplier
  //   10 to 21  scale K = G * H, then c = rotated peak * K
  logic [4:0] setup_step;
  logic       setup_busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      setup_step <= 5'd0;
      setup_busy <= 1'b0;
      setup_done <= 1'b0;
    end else begin
      setup_done <= setup_busy && setup_step == 5'(SETUP_CYCLES - 1);
      if (setup_start) begin
        setup_step <= 5'd1;
        setup_busy <= 1'b1;
      end else if (setup_busy) begin
        setup_step <= setup_step + 5'd1;
        setup_busy <= setup_step != 5'(SETUP_CYCLES - 1);
      end
    end
  end

  logic at_step [SETUP_CYCLES];

  always_comb begin
    for (int step = 0; step < SETUP_CYCLES; step++) begin
      at_step[step] = setup_busy && setup_step == 5'(step);
    end
  end

  // window and segment parameters
  logic [1:0]  size_code;
  logic [9:0]  window_offset;
  logic [8:0]  segment_start [2];
  logic [9:0]  segment_length [2];
  logic [8:0]  segment_bin [2];
  logic [5:0]  segment_fraction [2];
  logic [31:0] segment_peak [2];
  logic [1:0]  segment_wanted;

  always_ff @(posedge clk) begin
    if (setup_start) begin
      case (spreading_factor)
        4'd7: size_code <= 2'd0;
        4'd8: size_code <= 2'd1;
        default: size_code <= 2'd2;
      endcase
      window_offset <= tone_offset;
      segment_start[0] <= segment0_start;
      segment_length[0] <= segment0_length;
      segment_bin[0] <= segment0_bin;
      segment_fraction[0] <= segment0_fraction;
      segment_peak[0] <= segment0_peak;
      segment_start[1] <= segment1_start;
      segment_length[1] <= segment1_length;
      segment_bin[1] <= segment1_bin;
      segment_fraction[1] <= segment1_fraction;
      segment_peak[1] <= segment1_peak;
      segment_wanted <= {segment_count == 2'd2, segment_count != 2'd0};
    end
  end

  logic [9:0] window_last;
  logic [9:0] shortest_length;

  always_comb begin
    case (size_code)
      2'd0: begin
        window_last = 10'd127;
        shortest_length = 10'd16;
      end
      2'd1: begin
        window_last = 10'd255;
        shortest_length = 10'd32;
      end
      default: begin
        window_last = 10'd511;
        shortest_length = 10'd64;
      end
    endcase
  end

  // per-segment set-up arithmetic
  logic [1:0]  segment_enable;
  logic [9:0]  segment_end [2];
  logic [15:0] segment_gain [2];
  logic [15:0] gain_quotient [2];
  logic [10:0] center_weight;
  logic [14:0] spread;
  logic [5:0]  gain_index;
  logic [16:0] rotation;
  logic [15:0] theta [2];
  logic [15:0] theta_increment [2];
  logic [15:0] increment_growth;

  always_comb begin
    case (size_code)
      2'd0: increment_growth = 16'd512;
      2'd1: increment_growth = 16'd256;
      default: increment_growth = 16'd128;
    endcase
  end

  logic signed [5:0]  fraction [2];
  logic [9:0]         scaled_length [2];
  logic [15:0]        bin_phase [2];
  logic [15:0]        offset_phase [2];
  logic signed [10:0] offset_sum [2];

  always_comb begin
    for (int segment = 0; segment < 2; segment++) begin
      fraction[segment] = segment_fraction[segment];
      offset_sum[segment] = 11'($signed(window_offset)) + 11'(fraction[segment]);
      case (size_code)
        2'd0: begin
          scaled_length[segment] = segment_length[segment] << 2;
          bin_phase[segment] = {segment_bin[segment][6:0], 9'd0} + 16'h8100;
          offset_phase[segment] = 16'(offset_sum[segment]) << 4;
        end
        2'd1: begin
          scaled_length[segment] = segment_length[segment] << 1;
          bin_phase[segment] = {segment_bin[segment][7:0], 8'd0} + 16'h8080;
          offset_phase[segment] = 16'(offset_sum[segment]) << 3;
        end
        default: begin
          scaled_length[segment] = segment_length[segment];
          bin_phase[segment] = {segment_bin[segment][8:0], 7'd0} + 16'h8040;
          offset_phase[segment] = 16'(offset_sum[segment]) << 2;
        end
      endcase
    end
  end

  // The tone increment takes its bin term in step 1 and its offset term in step 2.
  always_ff @(posedge clk) begin
    for (int segment = 0; segment < 2; segment++) begin
      if (at_step[1]) begin
        segment_end[segment] <= {1'b0, segment_start[segment]} + segment_length[segment];
        theta[segment] <= 16'd0;
        theta_increment[segment] <= bin_phase[segment];
      end
      if (at_step[2]) begin
        theta_increment[segment] <= theta_increment[segment] + offset_phase[segment];
      end
      if (in_valid) begin
        theta[segment] <= theta[segment] + theta_increment[segment];
        theta_increment[segment] <= theta_increment[segment] + increment_growth;
      end
    end
  end

  // Gain index and start phase take the segments one after the other, segment 0 a step ahead.
  // Their operands are chosen a cycle early into registers of their own, segment 0 from the ports
  // at setup_start and segment 1 in step 1, which keeps the step decode and its wide select out
  // of the multiply and the add.
  logic [5:0]  serial_magnitude;
  logic [8:0]  serial_start;
  logic [9:0]  serial_length;
  logic [14:0] spread_shifted;

  always_ff @(posedge clk) begin
    if (setup_start) begin
      serial_magnitude <= segment0_fraction[5] ? 6'(-segment0_fraction) : segment0_fraction;
      serial_start <= segment0_start;
      serial_length <= segment0_length;
    end else if (at_step[1]) begin
      serial_magnitude <= fraction[1][5] ? 6'(-fraction[1]) : 6'(fraction[1]);
      serial_start <= segment_start[1];
      serial_length <= segment_length[1];
    end
  end

  always_comb begin
    case (size_code)
      2'd0: spread_shifted = spread >> 6;
      2'd1: spread_shifted = spread >> 7;
      default: spread_shifted = spread >> 8;
    endcase
  end

  // The rotation's fraction follows center_weight a step behind, chosen a cycle early as above.
  logic signed [5:0] rotation_fraction;

  always_ff @(posedge clk) begin
    if (at_step[1] || at_step[2]) begin
      spread <= 15'(serial_magnitude) * 15'(serial_length);
      center_weight <= {1'b0, serial_start, 1'b0} + {1'b0, serial_length} - 11'd1;
      rotation_fraction <= fraction[!at_step[1]];
    end
    if (at_step[2] || at_step[3]) begin
      gain_index <= spread_shifted > 15'd32 ? 6'd32 : spread_shifted[5:0];
      rotation <= 17'(rotation_fraction) * 17'({1'b0, center_weight});
    end
  end

  // segment gains
  logic divider_step;

  assign divider_step = setup_busy && setup_step >= 5'd2 && setup_step <= 5'd9;

  reconstructor_divider u_divider0 (
      .clk(clk),
      .load(at_step[1]),
      .step(divider_step),
      .divisor(scaled_length[0]),
      .quotient(gain_quotient[0])
  );

  reconstructor_divider u_divider1 (
      .clk(clk),
      .load(at_step[1]),
      .step(divider_step),
      .divisor(scaled_length[1]),
      .quotient(gain_quotient[1])
  );

  // off-grid gain, one segment a cycle
  logic [15:0] gain_value;

  gain_rom u_gain_rom (
      .index(gain_index),
      .value(gain_value)
  );

  always_ff @(posedge clk) begin
    if (at_step[3]) begin
      segment_gain[0] <= gain_value;
    end
    if (at_step[4]) begin
      segment_gain[1] <= gain_value;
    end
  end

  // sweep input stage
  logic [1:0] member;

  always_comb begin
    for (int segment = 0; segment < 2; segment++) begin
      member[segment] = segment_enable[segment]
          && {1'b0, in_index} >= {1'b0, segment_start[segment]}
          && {1'b0, in_index} < segment_end[segment];
    end
  end

  // sweep_valid is packed because synthesis and the sign-off comparison number the bits of a
  // one-bit unpacked array in opposite orders, and the comparison then pairs its stages wrongly.
  logic [SWEEP_LATENCY-1:0] sweep_valid;
  logic [8:0]               sweep_index [SWEEP_LATENCY];
  logic [31:0]              sweep_sample [SWEEP_LATENCY-1];
  logic [1:0]               sweep_member [2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int stage = 0; stage < SWEEP_LATENCY; stage++) begin
        sweep_valid[stage] <= 1'b0;
      end
    end else begin
      sweep_valid[0] <= in_valid;
      for (int stage = 1; stage < SWEEP_LATENCY; stage++) begin
        sweep_valid[stage] <= sweep_valid[stage-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    sweep_index[0] <= in_index;
    for (int stage = 1; stage < SWEEP_LATENCY; stage++) begin
      sweep_index[stage] <= sweep_index[stage-1];
    end
    sweep_sample[0] <= in_sample;
    for (int stage = 1; stage < SWEEP_LATENCY - 1; stage++) begin
      sweep_sample[stage] <= sweep_sample[stage-1];
    end
    sweep_member[0] <= in_valid ? {member[1] && !member[0], member[0]} : 2'b00;
    sweep_member[1] <= sweep_member[0];
  end

  // Segments are armed by set-up and disarmed by the window's last sample, so a sweep that
  // had no set-up of its own passes the samples through.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      segment_enable <= 2'b00;
    end else if (setup_start) begin
      segment_enable <= 2'b00;
    end else if (at_step[1]) begin
      segment_enable[0] <= segment_wanted[0] && segment_length[0] >= shortest_length;
      segment_enable[1] <= segment_wanted[1] && segment_length[1] >= shortest_length;
    end else if (in_valid && {1'b0, in_index} == window_last) begin
      segment_enable <= 2'b00;
    end
  end

  // shared phasor, tone phase in the sweep and peak rotation in set-up
  logic [9:0]  phasor_phase;
  logic        phasor_conjugate;
  logic [15:0] rotation_phase;

  always_comb begin
    case (size_code)
      2'd0: rotation_phase = rotation[15:0] << 3;
      2'd1: rotation_phase = rotation[15:0] << 2;
      default: rotation_phase = rotation[15:0] << 1;
    endcase
  end

  always_ff @(posedge clk) begin
    if (at_step[3] || at_step[4]) begin
      phasor_phase <= rotation_phase[15:6];
      phasor_conjugate <= 1'b1;
    end else if (member[0]) begin
      phasor_phase <= theta[0][15:6];
      phasor_conjugate <= 1'b0;
    end else if (member[1]) begin
      phasor_phase <= theta[1][15:6];
      phasor_conjugate <= 1'b0;
    end else begin
      phasor_phase <= 10'd0;
      phasor_conjugate <= 1'b0;
    end
  end

  logic [31:0] unit;

  unit_phasor u_unit_phasor (
      .clk(clk),
      .phase(phasor_phase),
      .conjugate(phasor_conjugate),
      .unit(unit)
  );

  // complex product, segment tone in the sweep and peak rotation in set-up
  logic [31:0] tone_amplitude [2];
  logic [31:0] multiplier_point;
  logic [31:0] tone;

  always_ff @(posedge clk) begin
    if (at_step[5]) begin
      multiplier_point <= segment_peak[0];
    end else if (at_step[6]) begin
      multiplier_point <= segment_peak[1];
    end else if (sweep_member[1][0]) begin
      multiplier_point <= tone_amplitude[0];
    end else if (sweep_member[1][1]) begin
      multiplier_point <= tone_amplitude[1];
    end else begin
      multiplier_point <= 32'd0;
    end
  end

  complex_multiplier u_complex_multiplier (
      .clk(clk),
      .point(multiplier_point),
      .unit(unit),
      .product(tone)
  );

  // scale products: K from G and H, then both parts of each rotated peak by K
  logic [16:0] scale_multiplicand;
  logic [15:0] scale_multiplier;
  logic        scale_short_shift;
  logic [15:0] scale_product;
  logic [15:0] held_scale;

  always_ff @(posedge clk) begin
    if (at_step[10]) begin
      scale_multiplicand <= {1'b0, gain_quotient[0]};
      scale_multiplier <= segment_gain[0];
      scale_short_shift <= 1'b0;
    end else if (at_step[11]) begin
      scale_multiplicand <= {1'b0, gain_quotient[1]};
      scale_multiplier <= segment_gain[1];
    end else if (at_step[14]) begin
      scale_multiplicand <= 17'($signed(tone_amplitude[0][31:16]));
      scale_multiplier <= scale_product;
      scale_short_shift <= 1'b1;
    end else if (at_step[15]) begin
      scale_multiplicand <= 17'($signed(tone_amplitude[0][15:0]));
      held_scale <= scale_product;
    end else if (at_step[16]) begin
      scale_multiplicand <= 17'($signed(tone_amplitude[1][31:16]));
      scale_multiplier <= held_scale;
    end else if (at_step[17]) begin
      scale_multiplicand <= 17'($signed(tone_amplitude[1][15:0]));
    end
  end

  reconstructor_multiplier u_scale_multiplier (
      .clk(clk),
      .multiplicand(scale_multiplicand),
      .multiplier(scale_multiplier),
      .short_shift(scale_short_shift),
      .product(scale_product)
  );

  // Each rotated peak is replaced by its scaled parts, after both parts went to the multiplier.
  always_ff @(posedge clk) begin
    if (at_step[9]) begin
      tone_amplitude[0] <= tone;
    end
    if (at_step[10]) begin
      tone_amplitude[1] <= tone;
    end
    if (at_step[18]) begin
      tone_amplitude[0][31:16] <= scale_product;
    end
    if (at_step[19]) begin
      tone_amplitude[0][15:0] <= scale_product;
    end
    if (at_step[20]) begin
      tone_amplitude[1][31:16] <= scale_product;
    end
    if (at_step[21]) begin
      tone_amplitude[1][15:0] <= scale_product;
    end
  end

  // saturated subtraction
  logic signed [16:0] difference_real;
  logic signed [16:0] difference_imag;

  assign difference_real = 17'($signed(sweep_sample[SWEEP_LATENCY-2][31:16])) - 17'($signed(tone[31:16]));
  assign difference_imag = 17'($signed(sweep_sample[SWEEP_LATENCY-2][15:0])) - 17'($signed(tone[15:0]));

  always_ff @(posedge clk) begin
    out_sample[31:16] <= saturate(difference_real);
    out_sample[15:0] <= saturate(difference_imag);
  end

  assign out_valid = sweep_valid[SWEEP_LATENCY-1];
  assign out_index = sweep_index[SWEEP_LATENCY-1];

  function automatic logic [15:0] saturate(input logic signed [16:0] value);
    if (value > 17'sd32767) begin
      saturate = 16'h7fff;
    end else if (value < -17'sd32768) begin
      saturate = 16'h8000;
    end else begin
      saturate = value[15:0];
    end
  endfunction

  // The phasor and the product are shared with set-up.
  no_sample_in_setup: assert property (@(posedge clk) disable iff (!rst_n) !((setup_busy || setup_start) && in_valid));

endmodule
