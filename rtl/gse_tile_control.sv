// Tile control. One tile is in flight at a time: it is loaded, handed to the
// engine for the CLEAN loop if it is well-formed, and drained, and the next
// tile is let in once the drain and the results packet are both complete. The
// tile number and a copy of the configuration are taken at the first beat.
module gse_tile_control (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  input  logic        tile_first,
  input  logic [15:0] tile_in_tuser,
  input  logic [15:0] config_threshold,
  input  logic [6:0]  config_sidelobe_range,
  input  logic [5:0]  config_sidelobe_doppler,
  input  logic [2:0]  config_tdm_count,

  input  logic        load_done,
  input  logic        load_short,
  input  logic        load_long,
  output logic        load_allow,

  output logic        loop_start,
  output logic [15:0] loop_threshold,
  input  logic        loop_done,
  output logic        cube_stream_owner,

  input  logic        drain_done,
  input  logic        results_sent,

  output logic        tile_active,
  output logic        tile_begin,
  output logic        drain_start,
  output logic        drain_started,
  output logic [15:0] tile_number,
  output logic [6:0]  tile_sidelobe_range,
  output logic [5:0]  tile_sidelobe_doppler,
  output logic [2:0]  tile_tdm_count,
  output logic        tile_short,
  output logic        tile_long,
  output logic        malformed
);

  typedef enum logic [2:0] {
    IDLE,
    LOAD,
    HANDOFF,
    LOOP,
    DRAIN
  } phase_t;

  // The loop starts this many cycles after the cycle that follows the last
  // cube write, to cover the cube's own write pipeline
  localparam logic [1:0] HANDOFF_LAST = 2'd3;

  phase_t     phase;
  phase_t     phase_next;
  logic       gated_clk;
  logic [1:0] handoff_count;
  logic       drain_finished;
  logic       results_finished;

  gse_clock_gate u_gate (
    .clk         (clk),
    .enable      (reset || (phase != LOOP) || loop_done || loop_start),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  assign malformed = load_short || load_long;

  // Phase
  always_comb begin
    phase_next = phase;
    case (phase)
      LOAD: begin
        if (load_done) begin
          phase_next = malformed ? DRAIN : HANDOFF;
        end
      end
      HANDOFF: begin
        if (handoff_count == HANDOFF_LAST) begin
          phase_next = LOOP;
        end
      end
      LOOP: begin
        if (loop_done) begin
          phase_next = DRAIN;
        end
      end
      DRAIN: begin
        if (drain_finished && results_finished) begin
          phase_next = IDLE;
        end
      end
      // IDLE
      default: begin
        if (tile_first) begin
          phase_next = LOAD;
        end
      end
    endcase
  end

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      phase             <= IDLE;
      handoff_count     <= '0;
      loop_start        <= 1'b0;
      cube_stream_owner <= 1'b1;
      tile_begin        <= 1'b0;
      drain_start       <= 1'b0;
      drain_finished    <= 1'b0;
      results_finished  <= 1'b0;
      tile_active       <= 1'b0;
    end else begin
      phase             <= phase_next;
      handoff_count     <= (phase == HANDOFF) ? handoff_count + 1'b1 : 2'd0;
      loop_start        <= (phase == HANDOFF) && (phase_next == LOOP);
      cube_stream_owner <= !((phase == HANDOFF) || ((phase == LOOP) && !loop_done));
      tile_begin        <= tile_first;
      drain_start       <= (phase != DRAIN) && (phase_next == DRAIN);

      if (drain_finished && results_finished) begin
        drain_finished   <= 1'b0;
        results_finished <= 1'b0;
      end else begin
        drain_finished   <= drain_finished || drain_done;
        results_finished <= results_finished || results_sent;
      end

      if (tile_first) begin
        tile_active <= 1'b1;
      end else if (results_sent) begin
        tile_active <= 1'b0;
      end
    end
  end

  assign load_allow    = phase == IDLE;
  assign drain_started = phase == DRAIN;

  // Tile number and configuration copy
  always_ff @(posedge gated_clk) begin
    if (tile_first) begin
      tile_number           <= tile_in_tuser;
      loop_threshold        <= config_threshold;
      tile_sidelobe_range   <= config_sidelobe_range;
      tile_sidelobe_doppler <= config_sidelobe_doppler;
      tile_tdm_count        <= config_tdm_count;
    end
  end

  // Error bits 0 and 1
  always_ff @(posedge gated_clk) begin
    if (reset) begin
      tile_short <= 1'b0;
      tile_long  <= 1'b0;
    end else if (load_done) begin
      tile_short <= load_short;
      tile_long  <= load_long;
    end
  end

  assert property (@(posedge clk) disable iff (reset !== 1'b0) loop_done |-> (phase == LOOP));
  assert property (@(posedge clk) disable iff (reset !== 1'b0) (drain_done || results_sent) |-> (phase == DRAIN));

endmodule
