// Subtract engine. The 16 by 16 window of a target is walked one word column
// at a time, and each word is read once and written back once, so that a read
// and a write never meet in one bank. At four lanes a slot takes one cycle and
// the write follows the read by five. At two lanes a slot takes two cycles,
// lanes 0 and 1 of the word pass the lanes before lanes 2 and 3, and the write
// follows the read by six. The range product A * Kr is made once a slot and
// shared by the lanes, and the kernel taps are fetched into registers during
// the first column.
module gse_subtract #(
  parameter int LANES = 4
) (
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

  input  logic [127:0]  window_data,
  output logic [2:0]    window_bank,
  output logic [7:0]    cube_read,
  output logic [7:0]    cube_read_address,
  output logic [7:0]    cube_write,
  output logic [7:0]    cube_write_address,
  output logic [127:0]  cube_write_data,

  output logic          walk_finishing
);

  localparam bit TwoLanes = LANES == 2;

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
  logic [3:0] first_row_next;
  logic [3:0] first_row;
  logic [3:0] last_row;
  logic [2:0] first_range_word;
  logic [6:0] peak_range;
  logic [3:0] first_column_word;
  logic [1:0] doppler_phase;
  logic [2:0] last_column;

  assign first_row_next = target_range < 7'd8 ? 4'(7'd8 - target_range) : 4'd0;

  always_ff @(posedge gated_clk) begin
    if (search_final) begin
      first_row         <= first_row_next;
      last_row          <= target_range > 7'd120 ? 4'(7'd7 - target_range) : 4'd15;
      first_range_word  <= first_row_next[3:1];
      peak_range        <= target_range;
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

  // Slot generator. Each column has 16 slots, the rows inside the tile first
  // and the bubbles after them.
  logic       launch;
  logic       slot_active;
  logic [3:0] slot_row;
  logic [3:0] slot_index;
  logic [2:0] slot_column;
  logic       slot_half;
  logic       slot_end;
  logic       slot_last;

  assign slot_end  = !TwoLanes || slot_half;
  assign slot_last = slot_index == 4'd15 && slot_column == last_column && slot_end;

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
      slot_row    <= first_row;
      slot_index  <= '0;
      slot_column <= '0;
    end else if (slot_active && slot_end) begin
      slot_row   <= slot_row + 4'd1;
      slot_index <= slot_index + 4'd1;
      if (slot_index == 4'd15) begin
        slot_column <= slot_column + 3'd1;
      end
    end
  end

  // Second cycle of the slot at two lanes
  if (TwoLanes) begin : g_slot_half
    always_ff @(posedge gated_clk) begin
      if (launch) begin
        slot_half <= 1'b0;
      end else if (slot_active) begin
        slot_half <= !slot_half;
      end
    end
  end else begin : g_slot_whole
    assign slot_half = 1'b0;
  end

  // Slot decode
  logic       slot_valid;
  logic [6:0] slot_range;
  logic [3:0] slot_lanes;

  assign slot_valid = slot_active && slot_row >= first_row && slot_row <= last_row;
  assign slot_range = peak_range + 7'(slot_row) - 7'd8;

  always_comb begin
    if (slot_column == 3'd0) begin
      slot_lanes = 4'hf << doppler_phase;
    end else if (slot_column == 3'd4) begin
      slot_lanes = ~(4'hf << doppler_phase);
    end else begin
      slot_lanes = 4'hf;
    end
  end

  // Control pipeline. Counted from the edge at which the banks take the last
  // search read, slot 0 is registered at edge 8 and its write request at edge
  // 14, or at edge 15 at two lanes, where the second half leaves the lanes.
  localparam int Stages = 6;

  logic       stage_active [Stages];
  logic       stage_valid [Stages];
  logic       stage_last [Stages];
  logic       stage_column_start [Stages];
  logic [2:0] stage_column [Stages];
  logic [2:0] stage_bank [Stages];
  logic [7:0] stage_address [Stages];
  logic [3:0] stage_lanes [Stages];
  logic [Stages-1:0] stage_half;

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
    stage_last[0]         <= slot_last;
    stage_column_start[0] <= slot_index == 4'd0;
    stage_column[0]       <= slot_column;
    stage_bank[0]         <= slot_range[2:0];
    stage_address[0]      <= {slot_range[6:3], first_column_word + 4'(slot_column)};
    stage_lanes[0]        <= slot_lanes;
    for (int n = 1; n < Stages; n++) begin
      stage_last[n]         <= stage_last[n - 1];
      stage_column_start[n] <= stage_column_start[n - 1];
      stage_column[n]       <= stage_column[n - 1];
      stage_bank[n]         <= stage_bank[n - 1];
      stage_address[n]      <= stage_address[n - 1];
      stage_lanes[n]        <= stage_lanes[n - 1];
    end
  end

  // Slot halves along the pipeline
  if (TwoLanes) begin : g_stage_half
    always_ff @(posedge gated_clk) begin
      stage_half <= {stage_half[Stages-2:0], slot_half};
    end
  end else begin : g_stage_whole
    assign stage_half = '0;
  end

  assign busy = search_final | walk_start | launch | fetch_running | issued_valid
              | arrive_valid | slot_active | stage_active[0] | stage_active[1]
              | stage_active[2] | stage_active[3] | stage_active[4] | stage_active[5];

  // Window read, stage 0 into the bank registers, in the first cycle of a slot
  for (genvar b = 0; b < 8; b++) begin : g_read
    assign cube_read[b] = stage_valid[0] && !stage_half[0] && stage_bank[0] == 3'(b);
  end

  assign cube_read_address = stage_address[0];

  // Range tap, from the memory output when its word arrives in this cycle
  logic [31:0] range_tap_next;

  always_comb begin
    if (arrive_valid && !arrive_doppler && arrive_word == slot_row[3:1]) begin
      range_tap_next = slot_row[0] ? kernel_read_data[63:32] : kernel_read_data[31:0];
    end else begin
      range_tap_next = range_taps[slot_row];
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

  // Doppler taps of the column, loaded as its first slot enters the lanes. At
  // two lanes a lane serves two word lanes, so its tap is loaded every cycle.
  logic        tap_load;
  logic [31:0] doppler_tap_next [LANES];

  assign tap_load = TwoLanes ? stage_active[1] : stage_active[1] && stage_column_start[1];

  for (genvar l = 0; l < LANES; l++) begin : g_doppler_tap
    logic [1:0] word_lane;
    logic [3:0] tap_index;

    assign word_lane = 2'(l) + {stage_half[1], 1'b0};
    assign tap_index = 4'({stage_column[1], word_lane} - 5'(doppler_phase));

    always_comb begin
      if (arrive_valid && arrive_doppler && arrive_word == tap_index[3:1]) begin
        doppler_tap_next[l] = tap_index[0] ? kernel_read_data[63:32] : kernel_read_data[31:0];
      end else begin
        doppler_tap_next[l] = doppler_taps[tap_index];
      end
    end
  end

  // Window word, from the read register of its bank. At two lanes it is taken
  // again in the second cycle of the slot. The read register still holds the
  // same word then, because its bank is read next eight slots later.
  logic [127:0] window_word;

  assign window_bank = stage_bank[3];

  always_ff @(posedge gated_clk) begin
    window_word <= window_data;
  end

  // Lanes
  logic [32*LANES-1:0] lane_results;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic [1:0] word_lane;

    assign word_lane = 2'(l) + {stage_half[4], 1'b0};

    gse_lane u_lane (
      .clk       (gated_clk),
      .tap_load  (tap_load),
      .tap_next  (doppler_tap_next[l]),
      .amplitude (amplitude),
      .sample    (window_word[32*word_lane +: 32]),
      .in_window (stage_lanes[4][word_lane]),
      .result    (lane_results[32*l +: 32])
    );
  end

  // Whole word for the write. At two lanes the first half waits a cycle here.
  if (TwoLanes) begin : g_write_halves
    logic [63:0] first_half;

    always_ff @(posedge gated_clk) begin
      if (!stage_half[5]) begin
        first_half <= lane_results;
      end
    end

    assign cube_write_data = {lane_results, first_half};
  end else begin : g_write_word
    assign cube_write_data = lane_results[127:0];
  end

  // Write request, stage 5 into the bank registers, once the word is whole
  logic write_cycle;

  assign write_cycle = !TwoLanes || stage_half[5];

  for (genvar b = 0; b < 8; b++) begin : g_write
    assign cube_write[b] = stage_valid[5] && write_cycle && stage_bank[5] == 3'(b);
  end

  assign cube_write_address = stage_address[5];
  assign walk_finishing     = stage_active[5] && stage_last[5];

endmodule
