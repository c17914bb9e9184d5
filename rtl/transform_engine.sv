// In-place radix-4/2 transform of one window slot in the four working banks, LANES points a cycle.
// The address generator issues one butterfly a cycle (two cycles at LANES = 2) and holds the first
// issue of each stage until the previous stage has written every point it reads. Points pass the
// read crossbar, the butterfly adds and three twiddle multiplies and are written back to the same
// places through the write crossbar. The last stage's outputs also leave on the result stream.
module transform_engine #(
    parameter int LANES = 4
) (
    input  logic                 clk,
    input  logic                 rst_n,

    input  logic                 load_valid,
    input  logic [1:0]           load_slot,
    input  logic [8:0]           load_index,
    input  logic [31:0]          load_point,

    input  logic                 start,
    input  logic [3:0]           spreading_factor,
    input  logic [1:0]           slot,
    output logic                 busy,
    output logic                 done,

    output logic                 result_valid,
    output logic [LANES*9-1:0]   result_bin,
    output logic [LANES*32-1:0]  result_point,
    output logic                 result_last,

    input  logic                 bin_read_valid,
    input  logic [8:0]           bin_read_bin,
    output logic                 bin_data_valid,
    output logic [31:0]          bin_data,

    output logic [3:0]           bank_p0_enable,
    output logic [3:0]           bank_p0_write,
    output logic [35:0]          bank_p0_address,
    output logic [127:0]         bank_p0_write_data,
    output logic [3:0]           bank_p1_enable,
    output logic [35:0]          bank_p1_address,
    input  logic [127:0]         bank_p1_read_data
);

  // Cycles from a point's read address to its write address on the bank ports.
  localparam int DEPTH = LANES == 4 ? 9 : 10;

  if (LANES != 2 && LANES != 4) begin : g_lanes_check
    transform_engine_lanes_must_be_2_or_4 u_lanes_check ();
  end

  // window settings
  logic [3:0] window_sf;
  logic [1:0] window_slot;
  logic [9:0] butterfly_total;
  logic [9:0] stage_butterflies;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_sf <= 4'd9;
      window_slot <= '0;
    end else if (start && !busy) begin
      window_sf <= spreading_factor;
      window_slot <= slot;
    end
  end

  assign stage_butterflies = 10'd1 << (window_sf - 4'd2);
  assign butterfly_total = window_sf == 4'd9 ? 10'd640 : (window_sf == 4'd8 ? 10'd256 : 10'd128);

  // issue side
  logic       issuing;
  logic [2:0] issue_stage;
  logic [6:0] issue_beat;
  logic       issue_half;
  logic [9:0] stage_base;
  logic [9:0] hold_target;
  logic [9:0] written_count;
  logic       issue;

  logic [2:0]          issue_shift;
  logic                issue_radix2;
  logic                issue_last_stage;
  logic                issue_last_beat;
  logic [LANES*9-1:0]  issue_lane_point;
  logic [LANES*2-1:0]  issue_lane_bank;
  logic [3:0]          issue_bank_enable;
  logic [35:0]         issue_bank_address;
  logic [7:0]          issue_bank_lane;

  transform_address #(
      .LANES(LANES)
  ) u_issue_address (
      .spreading_factor(window_sf),
      .stage           (issue_stage),
      .beat            (issue_beat),
      .half            (issue_half),
      .slot            (window_slot),
      .shift           (issue_shift),
      .radix2          (issue_radix2),
      .last_stage      (issue_last_stage),
      .last_beat       (issue_last_beat),
      .lane_point      (issue_lane_point),
      .lane_bank       (issue_lane_bank),
      .bank_enable     (issue_bank_enable),
      .bank_address    (issue_bank_address),
      .bank_lane       (issue_bank_lane)
  );

  // stage issue hold
  // A stage's butterfly b reads points that the previous stage wrote in its butterflies up to
  // b + 3 * span, so the first issue waits until that many have been written.
  assign issue = issuing && written_count >= hold_target;

  logic [2:0] next_shift;

  assign next_shift = issue_shift >= 3'd2 ? issue_shift - 3'd2 : 3'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issuing <= 1'b0;
      issue_stage <= '0;
      issue_beat <= '0;
      issue_half <= 1'b0;
      stage_base <= '0;
      hold_target <= '0;
    end else if (start && !busy) begin
      issuing <= 1'b1;
      issue_stage <= '0;
      issue_beat <= '0;
      issue_half <= 1'b0;
      stage_base <= '0;
      hold_target <= '0;
    end else if (issue) begin
      if (LANES == 2 && !issue_half) begin
        issue_half <= 1'b1;
      end else if (issue_last_beat && issue_last_stage) begin
        issue_half <= 1'b0;
        issuing <= 1'b0;
      end else if (issue_last_beat) begin
        issue_half <= 1'b0;
        issue_beat <= '0;
        issue_stage <= issue_stage + 3'd1;
        stage_base <= stage_base + stage_butterflies;
        hold_target <= stage_base + (10'd3 << next_shift) + 10'd1;
      end else begin
        issue_half <= 1'b0;
        issue_beat <= issue_beat + 7'd1;
      end
    end
  end

  // bin read request
  logic [8:0] bin_position;
  logic [1:0] bin_bank;

  always_comb begin
    case (window_sf)
      4'd7: bin_position = {2'b00, bin_read_bin[1:0], bin_read_bin[3:2], bin_read_bin[5:4], bin_read_bin[6]};
      4'd8: bin_position = {1'b0, bin_read_bin[1:0], bin_read_bin[3:2], bin_read_bin[5:4], bin_read_bin[7:6]};
      default: bin_position = {bin_read_bin[1:0], bin_read_bin[3:2], bin_read_bin[5:4], bin_read_bin[7:6], bin_read_bin[8]};
    endcase
  end

  transform_bank_map u_bin_bank (
      .index(bin_position),
      .bank (bin_bank)
  );

  // port-1 registers
  logic bin_request;

  assign bin_request = bin_read_valid && !busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_p1_enable <= '0;
    end else if (issue) begin
      bank_p1_enable <= issue_bank_enable;
    end else begin
      bank_p1_enable <= bin_request ? 4'b0001 << bin_bank : 4'b0000;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      bank_p1_address <= issue_bank_address;
    end else if (bin_request) begin
      bank_p1_address <= {4{window_slot, bin_position[8:2]}};
    end
  end

  // read pipeline control
  // Index 0 is the cycle of the address on port 1, index 3 the cycle of the read register.
  // read_valid is packed because synthesis and the sign-off comparison number the bits of a
  // one-bit unpacked array in opposite orders, and the comparison then pairs its stages wrongly.
  logic [DEPTH-1:0]    read_valid;
  logic                bin_valid [4];
  logic [1:0]          bin_select [4];
  logic [LANES*2-1:0]  lane_select [4];
  logic                first_half [4];
  logic                radix2_delay [4];
  logic [2:0]          shift_delay [3];
  logic [6:0]          beat_delay [3];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < DEPTH; i++) begin
        read_valid[i] <= 1'b0;
      end
      for (int i = 0; i < 4; i++) begin
        bin_valid[i] <= 1'b0;
      end
    end else begin
      read_valid[0] <= issue;
      for (int i = 1; i < DEPTH; i++) begin
        read_valid[i] <= read_valid[i-1];
      end
      bin_valid[0] <= bin_request && !issue;
      for (int i = 1; i < 4; i++) begin
        bin_valid[i] <= bin_valid[i-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    bin_select[0] <= bin_bank;
    lane_select[0] <= issue_lane_bank;
    first_half[0] <= LANES == 2 && !issue_half;
    radix2_delay[0] <= issue_radix2;
    shift_delay[0] <= issue_shift;
    beat_delay[0] <= issue_beat;
    for (int i = 1; i < 4; i++) begin
      bin_select[i] <= bin_select[i-1];
      lane_select[i] <= lane_select[i-1];
      first_half[i] <= first_half[i-1];
      radix2_delay[i] <= radix2_delay[i-1];
    end
    for (int i = 1; i < 3; i++) begin
      shift_delay[i] <= shift_delay[i-1];
      beat_delay[i] <= beat_delay[i-1];
    end
  end

  // read crossbar
  logic [127:0] read_register;
  logic [127:0] points;

  transform_read_crossbar #(
      .LANES(LANES)
  ) u_read_crossbar (
      .clk           (clk),
      .bank_read_data(bank_p1_read_data),
      .lane_bank     (lane_select[3]),
      .first_half    (first_half[3] && read_valid[3]),
      .read_register (read_register),
      .points        (points)
  );

  // bin read data
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bin_data_valid <= 1'b0;
    end else begin
      bin_data_valid <= bin_valid[3];
    end
  end

  always_ff @(posedge clk) begin
    if (bin_valid[3]) begin
      bin_data <= read_register[bin_select[3]*32+:32];
    end
  end

  // butterfly adds
  logic [127:0] butterfly_outputs;

  transform_butterfly u_butterfly (
      .clk    (clk),
      .radix2 (radix2_delay[3]),
      .points (points),
      .outputs(butterfly_outputs)
  );

  // twiddle multiplies
  logic [95:0] units;
  logic [95:0] products;

  transform_twiddle u_twiddle (
      .clk  (clk),
      .shift(shift_delay[2]),
      .beat (beat_delay[2]),
      .units(units)
  );

  for (genvar k = 1; k < 4; k++) begin : g_multiply
    complex_multiplier u_multiplier (
        .clk    (clk),
        .point  (butterfly_outputs[k*32+:32]),
        .unit   (units[(k-1)*32+:32]),
        .product(products[(k-1)*32+:32])
    );
  end

  // Output 0 is never multiplied and the radix-2 stage multiplies nothing, so these values
  // go around the multipliers through a delay of the same three cycles.
  logic [127:0] bypass [3];

  always_ff @(posedge clk) begin
    bypass[0] <= butterfly_outputs;
    bypass[1] <= bypass[0];
    bypass[2] <= bypass[1];
  end

  // write side
  // The write side replays the issue sequence, DEPTH - 1 cycles later, to find each lane's place.
  logic       write_step;
  logic [2:0] write_stage;
  logic [6:0] write_beat;
  logic       write_half;

  logic [2:0]          write_shift;
  logic                write_radix2;
  logic                write_last_stage;
  logic                write_last_beat;
  logic [LANES*9-1:0]  write_lane_point;
  logic [LANES*2-1:0]  write_lane_bank;
  logic [3:0]          write_bank_enable;
  logic [35:0]         write_bank_address;
  logic [7:0]          write_bank_lane;

  assign write_step = read_valid[DEPTH-1];

  transform_address #(
      .LANES(LANES)
  ) u_write_address (
      .spreading_factor(window_sf),
      .stage           (write_stage),
      .beat            (write_beat),
      .half            (write_half),
      .slot            (window_slot),
      .shift           (write_shift),
      .radix2          (write_radix2),
      .last_stage      (write_last_stage),
      .last_beat       (write_last_beat),
      .lane_point      (write_lane_point),
      .lane_bank       (write_lane_bank),
      .bank_enable     (write_bank_enable),
      .bank_address    (write_bank_address),
      .bank_lane       (write_bank_lane)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_stage <= '0;
      write_beat <= '0;
      write_half <= 1'b0;
      written_count <= '0;
    end else if (start && !busy) begin
      write_stage <= '0;
      write_beat <= '0;
      write_half <= 1'b0;
      written_count <= '0;
    end else if (write_step) begin
      if (LANES == 2 && !write_half) begin
        write_half <= 1'b1;
      end else if (write_last_beat) begin
        write_half <= 1'b0;
        write_beat <= '0;
        write_stage <= write_stage + 3'd1;
        written_count <= written_count + 10'd1;
      end else begin
        write_half <= 1'b0;
        write_beat <= write_beat + 7'd1;
        written_count <= written_count + 10'd1;
      end
    end
  end

  // butterfly outputs in write order
  logic [127:0] outputs;

  assign outputs[31:0] = bypass[2][31:0];

  for (genvar k = 1; k < 4; k++) begin : g_select
    assign outputs[k*32+:32] = write_radix2 ? bypass[2][k*32+:32] : products[(k-1)*32+:32];
  end

  logic [LANES*32-1:0] lane_data;

  if (LANES == 4) begin : g_write_direct
    assign lane_data = outputs;
  end else begin : g_write_scatter
    logic [63:0] scatter;

    always_ff @(posedge clk) begin
      if (write_step && !write_half) begin
        scatter <= outputs[127:64];
      end
    end

    assign lane_data = write_half ? scatter : outputs[63:0];
  end

  // write crossbar and load path
  logic [1:0] load_bank;
  logic       load_request;

  transform_bank_map u_load_bank (
      .index(load_index),
      .bank (load_bank)
  );

  assign load_request = load_valid && !busy;

  transform_write_crossbar #(
      .LANES(LANES)
  ) u_write_crossbar (
      .clk               (clk),
      .rst_n             (rst_n),
      .write_valid       (write_step),
      .lane_data         (lane_data),
      .bank_enable       (write_bank_enable),
      .bank_address      (write_bank_address),
      .bank_lane         (write_bank_lane),
      .load_valid        (load_request),
      .load_bank         (load_bank),
      .load_address      ({load_slot, load_index[8:2]}),
      .load_point        (load_point),
      .bank_p0_enable    (bank_p0_enable),
      .bank_p0_write     (bank_p0_write),
      .bank_p0_address   (bank_p0_address),
      .bank_p0_write_data(bank_p0_write_data)
  );

  // result stream
  logic [LANES*9-1:0] write_lane_bin;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_bin
    logic [8:0] position;

    assign position = write_lane_point[lane*9+:9];

    always_comb begin
      case (window_sf)
        4'd7: write_lane_bin[lane*9+:9] = {2'b00, position[0], position[2:1], position[4:3], position[6:5]};
        4'd8: write_lane_bin[lane*9+:9] = {1'b0, position[1:0], position[3:2], position[5:4], position[7:6]};
        default: write_lane_bin[lane*9+:9] = {position[0], position[2:1], position[4:3], position[6:5], position[8:7]};
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
      result_last <= 1'b0;
    end else begin
      result_valid <= write_step && write_last_stage;
      result_last <= write_step && write_last_stage && write_last_beat;
    end
  end

  always_ff @(posedge clk) begin
    if (write_step && write_last_stage) begin
      result_bin <= write_lane_bin;
      result_point <= lane_data;
    end
  end

  // busy and done
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      done <= 1'b0;
    end else begin
      done <= busy && written_count == butterfly_total;
      if (start && !busy) begin
        busy <= 1'b1;
      end else if (written_count == butterfly_total) begin
        busy <= 1'b0;
      end
    end
  end

  // hazard checks
  logic [3:0]  flight_enable [DEPTH];
  logic [35:0] flight_address [DEPTH];
  logic        transform_write;
  logic [3:0]  read_conflict;
  logic [3:0]  flight_conflict;
  logic [3:0]  place_mismatch;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      transform_write <= 1'b0;
      for (int i = 0; i < DEPTH; i++) begin
        flight_enable[i] <= '0;
      end
    end else begin
      transform_write <= write_step;
      flight_enable[0] <= read_valid[0] ? bank_p1_enable : 4'b0000;
      for (int i = 1; i < DEPTH; i++) begin
        flight_enable[i] <= flight_enable[i-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    flight_address[0] <= bank_p1_address;
    for (int i = 1; i < DEPTH; i++) begin
      flight_address[i] <= flight_address[i-1];
    end
  end

  always_comb begin
    read_conflict = '0;
    flight_conflict = '0;
    place_mismatch = '0;
    for (int b = 0; b < 4; b++) begin
      read_conflict[b] = bank_p0_enable[b] && bank_p1_enable[b] && bank_p0_address[b*9+:9] == bank_p1_address[b*9+:9];
      for (int i = 0; i < DEPTH; i++) begin
        if (read_valid[0] && bank_p1_enable[b] && flight_enable[i][b] && flight_address[i][b*9+:9] == bank_p1_address[b*9+:9]) begin
          flight_conflict[b] = 1'b1;
        end
      end
      if (transform_write && (bank_p0_enable[b] != flight_enable[DEPTH-1][b] || (bank_p0_enable[b] && bank_p0_address[b*9+:9] != flight_address[DEPTH-1][b*9+:9]))) begin
        place_mismatch[b] = 1'b1;
      end
    end
  end

  read_meets_write: assert property (@(posedge clk) disable iff (!rst_n) read_conflict == 4'b0000)
    else $error("transform_engine: read and write of one bank address in one cycle");

  read_before_write: assert property (@(posedge clk) disable iff (!rst_n) flight_conflict == 4'b0000)
    else $error("transform_engine: read of an address whose write is still in the pipeline");

  write_in_place: assert property (@(posedge clk) disable iff (!rst_n) place_mismatch == 4'b0000)
    else $error("transform_engine: write does not go to the place read %0d cycles earlier", DEPTH);

  start_size: assert property (@(posedge clk) disable iff (!rst_n) !(start && !busy) || (spreading_factor >= 4'd7 && spreading_factor <= 4'd9))
    else $error("transform_engine: start with SF %0d, outside 7 to 9", spreading_factor);

  load_while_idle: assert property (@(posedge clk) disable iff (!rst_n) !(load_valid && busy))
    else $error("transform_engine: load while the transform is busy");

endmodule
