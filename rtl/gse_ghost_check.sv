// Ghost check. Once the drain has started and the detections are settled, we
// register the sidelobe images of the 16 strongest targets and then read every
// stored detection, compare it with all images of all 16 targets in two
// pipeline stages, and write it back with its three flags. Reads and writes
// share the store's single port on alternate cycles, so a detection takes two.
module gse_ghost_check (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  input  logic         tile_begin,
  input  logic         check_ready,
  input  logic [8:0]   detection_count,

  input  logic [15:0]  strongest_valid,
  input  logic [111:0] strongest_range,
  input  logic [95:0]  strongest_doppler,
  input  logic [6:0]   sidelobe_range,
  input  logic [5:0]   sidelobe_doppler,
  input  logic [2:0]   tdm_count,

  output logic         access_enable,
  output logic         access_write,
  output logic [7:0]   access_address,
  output logic [63:0]  access_write_data,
  input  logic [47:0]  store_read_data,

  output logic         check_done,
  output logic [8:0]   flagged_count
);

  localparam int TARGETS = 16;
  localparam int GROUPS  = 4;

  logic        gated_clk;
  logic        start;
  logic        running;
  logic        checked;
  logic        read_turn;
  logic [8:0]  read_index;
  logic        read_request;
  logic        reads_issued;
  logic        pipeline_busy;

  // Read pipeline
  logic        read_valid_1;
  logic        read_valid_2;
  logic [7:0]  read_address_1;
  logic [7:0]  read_address_2;

  // Stage A: detection, with a copy of its position for every group of
  // four targets to share the fan-out
  logic        a_valid;
  logic [7:0]  a_address;
  logic [47:0] a_word;
  logic [6:0]  a_range [GROUPS];
  logic [5:0]  a_doppler [GROUPS];

  // Stage B: nearness to each image of each target
  logic               b_valid;
  logic [7:0]         b_address;
  logic [47:0]        b_word;
  logic [TARGETS-1:0] b_same_row;
  logic [TARGETS-1:0] b_same_bin;
  logic [TARGETS-1:0] b_double;
  logic [TARGETS-1:0] b_range_sidelobe;
  logic [TARGETS-1:0] b_doppler_sidelobe;
  logic [TARGETS-1:0] b_tdm;

  // Stage C: flags
  logic        c_valid;
  logic [7:0]  c_address;
  logic [47:0] c_word;
  logic [2:0]  c_flags;
  logic [2:0]  flags;

  // Images
  logic [6:0]         range_high [TARGETS];
  logic [6:0]         range_low [TARGETS];
  logic [TARGETS-1:0] range_high_present;
  logic [TARGETS-1:0] range_low_present;
  logic [5:0]         doppler_high [TARGETS];
  logic [5:0]         doppler_low [TARGETS];
  logic               doppler_present;
  logic               tdm_half;
  logic               tdm_quarter;
  logic               tdm_third;

  // Nearness of the detection in stage A
  logic [TARGETS-1:0] same_row;
  logic [TARGETS-1:0] same_bin;
  logic [TARGETS-1:0] near_double;
  logic [TARGETS-1:0] near_range_sidelobe;
  logic [TARGETS-1:0] near_doppler_sidelobe;
  logic [TARGETS-1:0] near_tdm;

  gse_clock_gate u_gate (
    .clk         (clk),
    .enable      (reset || start || running || tile_begin),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // Within one bin, rows without wrap and Doppler bins modulo 64
  function automatic logic near_row(input logic [6:0] a, input logic [6:0] b);
    logic [7:0] delta;
    delta = {1'b0, a} - {1'b0, b};
    return (delta == 8'd0) || (delta == 8'd1) || (delta == 8'hff);
  endfunction

  function automatic logic near_doppler(input logic [5:0] a, input logic [5:0] b);
    logic [5:0] delta;
    delta = a - b;
    return (delta == 6'd0) || (delta == 6'd1) || (delta == 6'd63);
  endfunction

  // Sequencing
  assign start         = check_ready && !checked && !running && !tile_begin;
  assign reads_issued  = read_index == detection_count;
  assign read_request  = running && read_turn && !reads_issued;
  assign pipeline_busy = read_valid_1 || read_valid_2 || a_valid || b_valid || c_valid;
  assign check_done    = running && reads_issued && !pipeline_busy;

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      running    <= 1'b0;
      checked    <= 1'b0;
      read_turn  <= 1'b0;
      read_index <= '0;
    end else begin
      if (tile_begin) begin
        checked <= 1'b0;
      end else if (check_done) begin
        checked <= 1'b1;
      end
      if (start) begin
        running    <= 1'b1;
        read_turn  <= 1'b1;
        read_index <= '0;
      end else begin
        if (check_done) begin
          running <= 1'b0;
        end
        read_turn <= !read_turn;
        if (read_request) begin
          read_index <= read_index + 1'b1;
        end
      end
    end
  end

  // Images, registered at the start
  always_ff @(posedge gated_clk) begin
    if (start) begin
      for (int t = 0; t < TARGETS; t++) begin
        logic [6:0] row;
        logic [5:0] bin;
        logic [7:0] sum;
        logic [7:0] below;
        row   = strongest_range[7*t +: 7];
        bin   = strongest_doppler[6*t +: 6];
        sum   = {1'b0, row} + {1'b0, sidelobe_range};
        below = {1'b0, row} - {1'b0, sidelobe_range};
        range_high[t]         <= sum[6:0];
        range_low[t]          <= below[6:0];
        range_high_present[t] <= (sidelobe_range != 7'd0) && !sum[7];
        range_low_present[t]  <= (sidelobe_range != 7'd0) && !below[7];
        doppler_high[t]       <= bin + sidelobe_doppler;
        doppler_low[t]        <= bin - sidelobe_doppler;
      end
      doppler_present <= sidelobe_doppler != 6'd0;
      tdm_half        <= (tdm_count == 3'd2) || (tdm_count == 3'd4);
      tdm_quarter     <= tdm_count == 3'd4;
      tdm_third       <= tdm_count == 3'd3;
    end
  end

  // Read pipeline
  always_ff @(posedge gated_clk) begin
    if (reset) begin
      read_valid_1 <= 1'b0;
      read_valid_2 <= 1'b0;
      a_valid      <= 1'b0;
      b_valid      <= 1'b0;
      c_valid      <= 1'b0;
    end else begin
      read_valid_1 <= read_request;
      read_valid_2 <= read_valid_1;
      a_valid      <= read_valid_2;
      b_valid      <= a_valid;
      c_valid      <= b_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    read_address_1 <= read_index[7:0];
    read_address_2 <= read_address_1;
    if (read_valid_2) begin
      a_address <= read_address_2;
      a_word    <= store_read_data;
      for (int g = 0; g < GROUPS; g++) begin
        a_range[g]   <= store_read_data[6:0];
        a_doppler[g] <= store_read_data[13:8];
      end
    end
  end

  // Stage B: compare with the images of every target
  always_comb begin
    for (int t = 0; t < TARGETS; t++) begin
      logic [6:0] row;
      logic [5:0] bin;
      logic [6:0] detection_row;
      logic [5:0] detection_bin;
      logic [5:0] offset;
      row           = strongest_range[7*t +: 7];
      bin           = strongest_doppler[6*t +: 6];
      detection_row = a_range[t / (TARGETS / GROUPS)];
      detection_bin = a_doppler[t / (TARGETS / GROUPS)];

      same_row[t] = near_row(detection_row, row);
      same_bin[t] = near_doppler(detection_bin, bin);

      near_double[t] = strongest_valid[t] && !row[6] &&
                       near_row(detection_row, {row[5:0], 1'b0}) &&
                       near_doppler(detection_bin, {bin[4:0], 1'b0});

      near_range_sidelobe[t] = (range_high_present[t] && near_row(detection_row, range_high[t])) ||
                               (range_low_present[t] && near_row(detection_row, range_low[t]));

      near_doppler_sidelobe[t] = doppler_present &&
                                 (near_doppler(detection_bin, doppler_high[t]) ||
                                  near_doppler(detection_bin, doppler_low[t]));

      // TDM images by the detection's Doppler offset from the target, taken once
      offset      = detection_bin - bin;
      near_tdm[t] = (tdm_half && near_doppler(offset, 6'd32)) ||
                    (tdm_quarter && (near_doppler(offset, 6'd16) || near_doppler(offset, 6'd48))) ||
                    (tdm_third && (near_doppler(offset, 6'd21) || near_doppler(offset, 6'd43)));
    end
  end

  always_ff @(posedge gated_clk) begin
    if (a_valid) begin
      b_address          <= a_address;
      b_word             <= a_word;
      b_same_row         <= same_row & strongest_valid;
      b_same_bin         <= same_bin & strongest_valid;
      b_double           <= near_double;
      b_range_sidelobe   <= near_range_sidelobe;
      b_doppler_sidelobe <= near_doppler_sidelobe;
      b_tdm              <= near_tdm;
    end
  end

  // Stage C: flags
  assign flags[0] = |b_double;
  assign flags[1] = |((b_same_bin & b_range_sidelobe) | (b_same_row & b_doppler_sidelobe));
  assign flags[2] = |(b_same_row & b_tdm);

  always_ff @(posedge gated_clk) begin
    if (b_valid) begin
      c_address <= b_address;
      c_word    <= b_word;
      c_flags   <= flags;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (reset || start) begin
      flagged_count <= '0;
    end else if (c_valid && (c_flags != 3'd0)) begin
      flagged_count <= flagged_count + 1'b1;
    end
  end

  // Store port: writes fall five cycles after their read, between two reads
  assign access_enable     = read_request || c_valid;
  assign access_write      = c_valid;
  assign access_address    = c_valid ? c_address : read_index[7:0];
  assign access_write_data = {2'b10, 11'd0, c_flags, c_word};

  assert property (@(posedge clk) disable iff (reset !== 1'b0) !(read_request && c_valid));

endmodule
