// Detection checker. Beats from det_in are registered and then handled one per
// cycle: a header is matched to the tile in flight by the signed 16-bit
// difference of the tile numbers, a matching packet is written into the
// detection store, and any other detection beat is dropped. A header that
// cannot be matched yet is held with det_in_tready low. The deadline runs from
// the start of the drain and settles the tile as missing if tlast has not come
// by then. A packet whose tlast comes after the first 1,024 cycles of the
// deadline is stored as usual and marked late, unless its tile is malformed.
// The number of the last tile that reached its deadline with none of its
// packet taken is kept until a header names it, which is then dropped as
// stale, or until another header is compared with the tile in flight. A late
// packet that comes ahead of other headers is therefore not held for a later
// tile, and a number that comes round again is matched like any other.
module gse_checker (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  input  logic        det_in_tvalid,
  output logic        det_in_tready,
  input  logic [47:0] det_in_tdata,
  input  logic        det_in_tuser,
  input  logic        det_in_tlast,

  input  logic        tile_active,
  input  logic        tile_begin,
  input  logic        drain_start,
  input  logic [15:0] tile_number,
  input  logic        tile_malformed,

  output logic        settled,
  output logic [8:0]  detection_count,
  output logic [3:0]  detection_errors,
  output logic        stale_event,
  output logic        dropped_event,
  output logic        missing_event,

  input  logic        access_enable,
  input  logic        access_write,
  input  logic [7:0]  access_address,
  input  logic [63:0] access_write_data,
  output logic [63:0] store_read_data
);

  // Beats of a stale packet are dropped like beats outside a packet, so a
  // stale packet needs no mode of its own
  typedef enum logic [1:0] {
    IDLE,
    HOLD,
    STORE
  } mode_t;

  // The deadline fires when the counter reaches this value, one cycle after
  // the last cycle in which tlast is on time, because beats are handled one
  // cycle after they are accepted
  localparam logic [10:0] DEADLINE = 11'd1280;

  // Release 2.0's deadline. A tlast handled from this count on is late.
  localparam logic [10:0] LATE = 11'd1024;

  logic        gated_clk;
  logic        ready;
  logic        ready_next;
  logic        accept;

  // Registered beat
  logic        beat_valid;
  logic        beat_user;
  logic        beat_last;
  logic [47:0] beat_data;

  // Packet state
  mode_t       mode;
  mode_t       mode_next;
  logic [15:0] held_number;
  logic        held_last;

  // Tile that missed its deadline with no beat of its packet taken
  logic        missed_valid;
  logic [15:0] missed_number;

  // Tile state
  logic [8:0]  stored;
  logic        missing;
  logic        error_missing;
  logic        error_overflow;
  logic        error_header;
  logic        error_late;
  logic        armed;
  logic [10:0] deadline_count;

  // Decisions
  logic        header_now;
  logic        detection_now;
  logic        deadline_fire;
  logic        storing;
  logic        ended_by_header;
  logic        candidate;
  logic        candidate_last;
  logic [15:0] candidate_number;
  logic        missed_deadline;
  logic        missed_header;
  logic        compare;
  logic        match;
  logic        earlier;
  logic        later;
  logic        store_full;
  logic        store_beat;
  logic        drop_beat;
  logic        complete;
  logic        late_tlast;
  logic        hold_waiting;

  // Store port
  logic        store_enable;
  logic        store_write;
  logic [7:0]  store_address;
  logic [63:0] store_write_data;

  // A held header may name the missed tile while no tile is in flight. The
  // record is taken from its flop, not from the compare, to keep the compare
  // off the clock gate's enable.
  assign hold_waiting = (mode == HOLD) && ((tile_active && !settled) || missed_valid);

  gse_clock_gate u_gate (
    .clk         (clk),
    .enable      (reset || beat_valid || tile_begin || drain_start || armed || hold_waiting ||
                  access_enable || store_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // Handshake and input register
  assign det_in_tready = ready && !reset;
  assign accept        = det_in_tvalid && det_in_tready;
  // Ready drops for a header and stays low while one is handled or held.
  // It is taken from the registered mode, not from the compare, to keep the
  // compare off the ready path, at the cost of one cycle per header.
  assign ready_next    = !(accept && det_in_tuser) && !header_now && (mode != HOLD);

  always_ff @(posedge clk) begin
    if (reset) begin
      ready      <= 1'b1;
      beat_valid <= 1'b0;
    end else begin
      ready      <= ready_next;
      beat_valid <= accept;
    end
  end

  // Taken while ready and qualified by beat_valid, to keep det_in_tvalid off
  // the data enables
  always_ff @(posedge clk) begin
    if (ready) begin
      beat_user <= det_in_tuser;
      beat_last <= det_in_tlast;
      beat_data <= det_in_tdata;
    end
  end

  // Matching
  function automatic logic is_earlier(input logic [15:0] number, input logic [15:0] current);
    return signed'(16'(number - current)) < 0;
  endfunction

  assign header_now      = beat_valid && beat_user;
  assign detection_now   = beat_valid && !beat_user;
  assign deadline_fire   = armed && !settled && (deadline_count == DEADLINE);
  assign storing         = (mode == STORE) && !deadline_fire;
  assign ended_by_header = header_now && storing;

  assign candidate        = header_now || (mode == HOLD);
  assign candidate_last   = header_now ? beat_last : held_last;
  assign candidate_number = header_now ? beat_data[15:0] : held_number;

  // The late header is judged in the cycle after the deadline at the earliest,
  // once the record holds the tile that has just missed it
  assign missed_deadline = deadline_fire && (mode != STORE);
  assign missed_header   = candidate && missed_valid && (candidate_number == missed_number) &&
                           !tile_begin && !deadline_fire && !ended_by_header;

  assign compare = candidate && tile_active && !settled && !tile_begin && !deadline_fire &&
                   !ended_by_header && !missed_header;
  assign match   = candidate_number == tile_number;
  assign earlier = is_earlier(candidate_number, tile_number);
  assign later   = !match && !earlier;

  // Detections
  assign store_full = stored[8];
  assign store_beat = detection_now && storing && !store_full;
  assign drop_beat  = detection_now && storing && store_full;
  assign complete   = (detection_now && storing && beat_last) || ended_by_header ||
                      (compare && match && candidate_last);

  // The count is cleared only at the next drain start, so a late tlast must be
  // qualified by armed, or a stale count would mark the next tile's packet.
  assign late_tlast = detection_now && storing && beat_last && armed && (deadline_count >= LATE) &&
                      !tile_malformed;

  assign stale_event   = (compare && earlier) || (deadline_fire && (mode == STORE)) || missed_header;
  assign dropped_event = drop_beat;
  assign missing_event = deadline_fire || (compare && later);

  always_comb begin
    mode_next = mode;
    if ((deadline_fire && (mode == STORE)) || (detection_now && beat_last)) begin
      mode_next = IDLE;
    end
    if (header_now) begin
      mode_next = HOLD;
    end
    if (missed_header) begin
      mode_next = IDLE;
    end
    if (compare) begin
      if (later) begin
        mode_next = HOLD;
      end else if (match && !candidate_last) begin
        mode_next = STORE;
      end else begin
        mode_next = IDLE;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      mode <= IDLE;
    end else begin
      mode <= mode_next;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (header_now) begin
      held_number <= beat_data[15:0];
      held_last   <= beat_last;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      missed_valid <= 1'b0;
    end else if (missed_deadline) begin
      missed_valid <= 1'b1;
    end else if (missed_header || compare) begin
      missed_valid <= 1'b0;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (missed_deadline) begin
      missed_number <= tile_number;
    end
  end

  // Tile state
  always_ff @(posedge gated_clk) begin
    if (reset || tile_begin) begin
      stored         <= '0;
      settled        <= 1'b0;
      missing        <= 1'b0;
      error_missing  <= 1'b0;
      error_overflow <= 1'b0;
      error_header   <= 1'b0;
      error_late     <= 1'b0;
    end else begin
      if (store_beat) begin
        stored <= stored + 1'b1;
      end
      if (complete || missing_event) begin
        settled <= 1'b1;
      end
      if (missing_event) begin
        missing       <= 1'b1;
        error_missing <= 1'b1;
      end
      if (drop_beat) begin
        error_overflow <= 1'b1;
      end
      if (ended_by_header) begin
        error_header <= 1'b1;
      end
      if (late_tlast) begin
        error_late <= 1'b1;
      end
    end
  end

  assign detection_count  = missing ? 9'd0 : stored;
  assign detection_errors = {error_late, error_header, error_overflow, error_missing};

  // Deadline
  always_ff @(posedge gated_clk) begin
    if (reset) begin
      armed          <= 1'b0;
      deadline_count <= '0;
    end else if (drain_start) begin
      armed          <= 1'b1;
      deadline_count <= '0;
    end else if (armed) begin
      armed          <= !settled && !deadline_fire;
      deadline_count <= deadline_count + 1'b1;
    end
  end

  // Detection store
  always_ff @(posedge gated_clk) begin
    if (reset) begin
      store_enable <= 1'b0;
      store_write  <= 1'b0;
    end else begin
      store_enable <= store_beat || access_enable;
      store_write  <= store_beat || access_write;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (store_beat) begin
      store_address    <= stored[7:0];
      store_write_data <= {2'b10, 14'd0, beat_data};
    end else if (access_enable) begin
      store_address    <= access_address;
      store_write_data <= access_write_data;
    end
  end

  gse_sram_256x64 u_store (
    .clk        (gated_clk),
    .enable     (store_enable),
    .write      (store_write),
    .address    (store_address),
    .write_data (store_write_data),
    .read_data  (store_read_data)
  );

  // No beat is taken while a header is held, and the store has one user at a time
  assert property (@(posedge clk) disable iff (reset !== 1'b0) beat_valid |-> (mode != HOLD));
  assert property (@(posedge clk) disable iff (reset !== 1'b0) !(store_beat && access_enable));

endmodule
