// Subtract engine. The 16 by 16 window of a target is walked one word column
// at a time, and within a column one pair of range rows at a time, since a
// pair is one word of a wide bank. A pair slot takes four cycles, in which the
// two lanes take lanes 0 and 1 and then 2 and 3 of the even row and then of
// the odd row. The word is written back once, eight cycles after its read,
// while the walk reads the pair two slots on in another bank.
module gse_subtract (
  input  logic          clk,
  input  logic          reset,
  input  logic          scan_en,

  input  logic          search_final,
  input  logic          walk_start,
  input  logic [6:0]    target_range,
  input  logic [5:0]    target_doppler,
  input  logic [31:0]   target_sample,
  input  logic [2:0]    range_offset_next,
  input  logic [2:0]    range_offset,
  input  logic [2:0]    doppler_offset,

  output logic          kernel_read_valid,
  output logic [6:0]    kernel_read_address,
  input  logic [63:0]   kernel_read_data,

  input  logic [255:0]  window_data,
  output logic [1:0]    window_bank,
  output logic [3:0]    cube_read,
  output logic [7:0]    cube_read_address,
  output logic [3:0]    cube_write,
  output logic [7:0]    cube_write_address,
  output logic [255:0]  cube_write_data,

  output logic          walk_finishing
);

  localparam int Lanes = 2;

  // Clock gate
  logic gated_clk;
  logic busy;

  gse_clock_gate u_gate (
    .clk         (clk),
    .enable      (busy | reset),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // Window of the target
  // Rows are counted in the window, from 0 at r0 - 8. The first pair of a
  // column is the first one with a row in range, and its even row is row -1
  // when r0 is odd and at least 8.
  logic [3:0] first_row_next;
  logic [5:0] first_pair_next;
  logic [6:0] top_pair;
  logic [5:0] last_pair_next;
  logic [4:0] first_row;
  logic [5:0] first_pair;
  logic [3:0] last_valid_slot;
  logic [3:0] last_slot;
  logic [2:0] first_range_word;
  logic [3:0] first_column_word;
  logic [1:0] doppler_phase;
  logic [2:0] last_column;

  assign first_row_next  = target_range < 7'd8 ? 4'(7'd8 - target_range) : 4'd0;
  assign first_pair_next = target_range < 7'd8 ? 6'd0 : target_range[6:1] - 6'd4;
  assign top_pair        = 7'(target_range[6:1]) + 7'd3 + 7'(target_range[0]);
  assign last_pair_next  = top_pair[6] ? 6'd63 : top_pair[5:0];

  always_ff @(posedge gated_clk) begin
    if (search_final) begin
      first_row         <= target_range < 7'd8 ? {1'b0, first_row_next} : {5{target_range[0]}};
      first_pair        <= first_pair_next;
      last_valid_slot   <= 4'(last_pair_next - first_pair_next);
      last_slot         <= target_range[0] ? 4'd8 : 4'd7;
      first_range_word  <= first_row_next[3:1];
      first_column_word <= target_doppler[5:2] - 4'd2;
      doppler_phase     <= target_doppler[1:0];
      last_column       <= target_doppler[1:0] == 2'd0 ? 3'd3 : 3'd4;
    end
  end

  // Kernel fetch, 16 reads from the decision on. Range and Doppler words
  // alternate after the first four, which the first column needs at once.
  logic       fetch_running;
  logic [3:0] fetch_step;
  logic       request_on;
  logic [3:0] request_step;
  logic       request_doppler;
  logic [3:0] request_word;
  logic [2:0] request_offset;
  logic [2:0] request_base;

  assign request_on   = search_final | walk_start | fetch_running;
  assign request_step = search_final ? 4'd0 : (walk_start ? 4'd1 : fetch_step);
  assign request_base = search_final ? first_row_next[3:1] : first_range_word;

  always_comb begin
    if (request_step < 4'd2) begin
      request_doppler = 1'b0;
      request_word    = 4'(request_base) + request_step;
    end else if (request_step < 4'd4) begin
      request_doppler = 1'b1;
      request_word    = request_step - 4'd2;
    end else if (!request_step[0]) begin
      request_doppler = 1'b0;
      request_word    = 4'(request_base) + {1'b0, request_step[3:1]};
    end else begin
      request_doppler = 1'b1;
      request_word    = {1'b0, request_step[3:1]};
    end
  end

  always_comb begin
    if (request_doppler) begin
      request_offset = doppler_offset;
    end else if (search_final) begin
      request_offset = range_offset_next;
    end else begin
      request_offset = range_offset;
    end
  end

  // Range words past the last tap are skipped
  assign kernel_read_valid   = request_on && !request_word[3];
  assign kernel_read_address = {request_doppler, request_offset, request_word[2:0]};

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      fetch_running <= 1'b0;
      fetch_step    <= '0;
    end else if (walk_start) begin
      fetch_running <= 1'b1;
      fetch_step    <= 4'd2;
    end else if (fetch_running) begin
      fetch_running <= fetch_step != 4'd15;
      fetch_step    <= fetch_step + 4'd1;
    end
  end

  // Kernel words in flight
  logic       issued_valid;
  logic       issued_doppler;
  logic [2:0] issued_word;
  logic       arrive_valid;
  logic       arrive_doppler;
  logic [2:0] arrive_word;

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      issued_valid <= 1'b0;
      arrive_valid <= 1'b0;
    end else begin
      issued_valid <= kernel_read_valid;
      arrive_valid <= issued_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    issued_doppler <= request_doppler;
    issued_word    <= request_word[2:0];
    arrive_doppler <= issued_doppler;
    arrive_word    <= issued_word;
  end

  // Tap registers
  logic [31:0] range_taps [16];
  logic [31:0] doppler_taps [16];

  always_ff @(posedge gated_clk) begin
    if (arrive_valid && !arrive_doppler) begin
      range_taps[2*arrive_word]     <= kernel_read_data[31:0];
      range_taps[2*arrive_word + 1] <= kernel_read_data[63:32];
    end
    if (arrive_valid && arrive_doppler) begin
      doppler_taps[2*arrive_word]     <= kernel_read_data[31:0];
      doppler_taps[2*arrive_word + 1] <= kernel_read_data[63:32];
    end
  end

  // Slot generator. A column has eight pair slots, or nine when r0 is odd,
  // the pairs in range first and the bubbles after them. Each slot takes four
  // cycles, counted by slot_sub.
  logic       launch;
  logic       slot_active;
  logic [5:0] slot_pair;
  logic [4:0] slot_row;
  logic [3:0] slot_index;
  logic [2:0] slot_column;
  logic [1:0] slot_sub;
  logic       slot_end;
  logic       column_end;
  logic       slot_last;

  assign slot_end   = slot_sub == 2'd3;
  assign column_end = slot_index == last_slot;
  assign slot_last  = slot_end && column_end && slot_column == last_column;

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      launch      <= 1'b0;
      slot_active <= 1'b0;
    end else begin
      launch <= walk_start;
      if (launch) begin
        slot_active <= 1'b1;
      end else if (slot_last) begin
        slot_active <= 1'b0;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (launch) begin
      slot_pair   <= first_pair;
      slot_row    <= first_row;
      slot_index  <= '0;
      slot_column <= '0;
      slot_sub    <= '0;
    end else if (slot_active) begin
      slot_sub <= slot_sub + 2'd1;
      if (slot_end && column_end) begin
        slot_pair   <= first_pair;
        slot_row    <= first_row;
        slot_index  <= '0;
        slot_column <= slot_column + 3'd1;
      end else if (slot_end) begin
        slot_pair  <= slot_pair + 6'd1;
        slot_row   <= slot_row + 5'd2;
        slot_index <= slot_index + 4'd1;
      end
    end
  end

  // Slot decode
  // The row of the cycle is the pair's even row in the first two cycles and
  // its odd row in the last two. Rows -1 and 16 read as 31 and 16, so bit 4
  // marks a row outside the window, which is written back unchanged.
  logic       slot_valid;
  logic [4:0] row_index;
  logic       row_in_window;
  logic [3:0] column_lanes;
  logic [1:0] slot_window;

  assign slot_valid    = slot_active && slot_index <= last_valid_slot;
  assign row_index     = slot_row + {4'd0, slot_sub[1]};
  assign row_in_window = !row_index[4];

  always_comb begin
    if (slot_column == 3'd0) begin
      column_lanes = 4'hf << doppler_phase;
    end else if (slot_column == 3'd4) begin
      column_lanes = ~(4'hf << doppler_phase);
    end else begin
      column_lanes = 4'hf;
    end
  end

  assign slot_window = slot_sub[0] ? column_lanes[3:2] & {2{row_in_window}}
                                   : column_lanes[1:0] & {2{row_in_window}};

  // Control pipeline
  // Counted from the edge at which the banks take the last search read, the
  // first slot enters stage 0 at edge 9 and its read reaches the bank at edge
  // 11. The fourth cycle of the slot leaves the lanes at stage 5, whose write
  // request reaches the bank at edge 19.
  localparam int Stages = 6;

  logic       stage_active [Stages];
  logic       stage_valid [Stages];
  logic       stage_last [Stages];
  logic [1:0] stage_sub [Stages];
  logic [1:0] stage_bank [Stages];
  logic [7:0] stage_address [Stages];
  logic [1:0] stage_window [Stages-1];
  logic [2:0] stage_column [2];

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      for (int n = 0; n < Stages; n++) begin
        stage_active[n] <= 1'b0;
        stage_valid[n]  <= 1'b0;
      end
    end else begin
      stage_active[0] <= slot_active;
      stage_valid[0]  <= slot_valid;
      for (int n = 1; n < Stages; n++) begin
        stage_active[n] <= stage_active[n - 1];
        stage_valid[n]  <= stage_valid[n - 1];
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    stage_last[0]    <= slot_last;
    stage_sub[0]     <= slot_sub;
    stage_bank[0]    <= slot_pair[1:0];
    stage_address[0] <= {slot_pair[5:2], first_column_word + 4'(slot_column)};
    stage_window[0]  <= slot_window;
    stage_column[0]  <= slot_column;
    stage_column[1]  <= stage_column[0];
    for (int n = 1; n < Stages; n++) begin
      stage_last[n]    <= stage_last[n - 1];
      stage_sub[n]     <= stage_sub[n - 1];
      stage_bank[n]    <= stage_bank[n - 1];
      stage_address[n] <= stage_address[n - 1];
    end
    for (int n = 1; n < Stages - 1; n++) begin
      stage_window[n] <= stage_window[n - 1];
    end
  end

  assign busy = search_final | walk_start | launch | fetch_running | issued_valid
              | arrive_valid | slot_active | stage_active[0] | stage_active[1]
              | stage_active[2] | stage_active[3] | stage_active[4] | stage_active[5];

  // Window read, stage 0 into the bank registers, in the first cycle of a slot
  for (genvar b = 0; b < 4; b++) begin : g_read
    assign cube_read[b] = stage_valid[0] && stage_sub[0] == 2'd0 && stage_bank[0] == 2'(b);
  end

  assign cube_read_address = stage_address[0];

  // Range tap of the cycle's row, from the memory output when its word arrives
  // in this cycle
  logic [31:0] range_tap_next;

  always_comb begin
    if (arrive_valid && !arrive_doppler && arrive_word == row_index[3:1]) begin
      range_tap_next = row_index[0] ? kernel_read_data[63:32] : kernel_read_data[31:0];
    end else begin
      range_tap_next = range_taps[row_index[3:0]];
    end
  end

  // Range product B = sat18(A * Kr), two stages
  logic signed [15:0] range_tap_i;
  logic signed [15:0] range_tap_q;
  logic signed [15:0] peak_i;
  logic signed [15:0] peak_q;

  always_ff @(posedge gated_clk) begin
    range_tap_i <= range_tap_next[15:0];
    range_tap_q <= range_tap_next[31:16];
  end

  assign peak_i = target_sample[15:0];
  assign peak_q = target_sample[31:16];

  logic signed [8:0]  range_tap_i_low;
  logic signed [8:0]  range_tap_q_low;
  logic signed [7:0]  range_tap_i_high;
  logic signed [7:0]  range_tap_q_high;
  logic signed [24:0] range_low_ii;
  logic signed [24:0] range_low_qq;
  logic signed [24:0] range_low_iq;
  logic signed [24:0] range_low_qi;
  logic signed [23:0] range_high_ii;
  logic signed [23:0] range_high_qq;
  logic signed [23:0] range_high_iq;
  logic signed [23:0] range_high_qi;

  assign range_tap_i_low  = {1'b0, range_tap_i[7:0]};
  assign range_tap_q_low  = {1'b0, range_tap_q[7:0]};
  assign range_tap_i_high = range_tap_i[15:8];
  assign range_tap_q_high = range_tap_q[15:8];

  always_ff @(posedge gated_clk) begin
    range_low_ii  <= peak_i * range_tap_i_low;
    range_low_qq  <= peak_q * range_tap_q_low;
    range_low_iq  <= peak_i * range_tap_q_low;
    range_low_qi  <= peak_q * range_tap_i_low;
    range_high_ii <= peak_i * range_tap_i_high;
    range_high_qq <= peak_q * range_tap_q_high;
    range_high_iq <= peak_i * range_tap_q_high;
    range_high_qi <= peak_q * range_tap_i_high;
  end

  // The three top bits disagree only when the value is out of range
  function automatic logic [17:0] saturate18(input logic [19:0] value);
    logic overflow;
    overflow = value[19:17] != {3{value[19]}};
    return overflow ? {value[19], {17{!value[19]}}} : value[17:0];
  endfunction

  logic signed [33:0] range_sum_i;
  logic signed [33:0] range_sum_q;
  logic [35:0]        amplitude;

  assign range_sum_i = ((34'(range_high_ii) - 34'(range_high_qq)) <<< 8)
                     + 34'(range_low_ii) - 34'(range_low_qq) + 34'sd8192;
  assign range_sum_q = ((34'(range_high_iq) + 34'(range_high_qi)) <<< 8)
                     + 34'(range_low_iq) + 34'(range_low_qi) + 34'sd8192;

  always_ff @(posedge gated_clk) begin
    amplitude <= {saturate18(20'(range_sum_q >>> 14)), saturate18(20'(range_sum_i >>> 14))};
  end

  // Doppler taps, loaded every cycle because a lane serves two word lanes
  logic [31:0] doppler_tap_next [Lanes];

  for (genvar l = 0; l < Lanes; l++) begin : g_doppler_tap
    logic [1:0] word_lane;
    logic [3:0] tap_index;

    assign word_lane = {stage_sub[1][0], 1'(l)};
    assign tap_index = 4'({stage_column[1], word_lane} - 5'(doppler_phase));

    always_comb begin
      if (arrive_valid && arrive_doppler && arrive_word == tap_index[3:1]) begin
        doppler_tap_next[l] = tap_index[0] ? kernel_read_data[63:32] : kernel_read_data[31:0];
      end else begin
        doppler_tap_next[l] = doppler_taps[tap_index];
      end
    end
  end

  // Window samples of the cycle, from the read register of the pair's bank.
  // The register holds the pair for all four cycles, because the next read
  // of that bank reaches its read register at the earliest with the fourth
  // take here, when a nine-pair column ends and the next begins in its bank.
  logic [63:0] window_samples;

  assign window_bank = stage_bank[3];

  always_ff @(posedge gated_clk) begin
    window_samples <= window_data[64*stage_sub[3] +: 64];
  end

  // Lanes
  logic [32*Lanes-1:0] lane_results;

  for (genvar l = 0; l < Lanes; l++) begin : g_lane
    gse_lane u_lane (
      .clk       (gated_clk),
      .tap_load  (stage_active[1]),
      .tap_next  (doppler_tap_next[l]),
      .amplitude (amplitude),
      .sample    (window_samples[32*l +: 32]),
      .in_window (stage_window[4][l]),
      .result    (lane_results[32*l +: 32])
    );
  end

  // Whole word for the write. The first three cycles' results wait here.
  logic [63:0] held_results [3];

  always_ff @(posedge gated_clk) begin
    for (int n = 0; n < 3; n++) begin
      if (stage_sub[5] == 2'(n)) begin
        held_results[n] <= lane_results;
      end
    end
  end

  assign cube_write_data = {lane_results, held_results[2], held_results[1], held_results[0]};

  // Write request, stage 5 into the bank registers, in the last cycle of a slot
  for (genvar b = 0; b < 4; b++) begin : g_write
    assign cube_write[b] = stage_valid[5] && stage_sub[5] == 2'd3 && stage_bank[5] == 2'(b);
  end

  assign cube_write_address = stage_address[5];
  assign walk_finishing     = stage_active[5] && stage_last[5];

endmodule
