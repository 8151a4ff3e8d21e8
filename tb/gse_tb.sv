// Top-level testbench of gse
`timescale 1ns / 1ps

module gse_tb;

  localparam logic [3:0] NODE       = 4'd2;
  localparam int         TILE_BEATS = 2048;
  localparam int         TILE_DEPTH = 32768;
  localparam int         DET_DEPTH  = 8192;
  localparam int         RES_DEPTH  = 8192;
  localparam int         RING_DEPTH = 4096;
  localparam int         AUX_DEPTH  = 512;
  localparam int         NEVER      = 32'h7fff_ffff;
  localparam int         TILE_LIMIT = 39062;
  localparam int         REPORT_LIMIT = 8;

  // Reset windows, in cycles of the domain's own clock. The synchronizer acts
  // on clock edges, so a port may still move for a few cycles after its reset
  // falls, and the first accepted access comes a few cycles after it rises.
  localparam int CORE_GRACE         = 6;
  localparam int RING_GRACE         = 3;
  localparam int DET_READY_LIMIT    = 8;
  localparam int RING_FORWARD_LIMIT = 4;
  localparam int CONFIG_LIMIT_RING  = 40;
  localparam int STALL_LIMIT        = 50000;

  // Version of release 1.2 (ECO 1); release 1.1 reads 32'h4753_4501
  localparam logic [31:0] ID_VALUE = 32'h4753_4502;

  // Register addresses
  localparam logic [7:0] REG_ID            = 8'h00;
  localparam logic [7:0] REG_THRESHOLD     = 8'h01;
  localparam logic [7:0] REG_SIDELOBE      = 8'h02;
  localparam logic [7:0] REG_TDM           = 8'h03;
  localparam logic [7:0] REG_KERNEL_ADDR   = 8'h04;
  localparam logic [7:0] REG_KERNEL_LOW    = 8'h05;
  localparam logic [7:0] REG_KERNEL_HIGH   = 8'h06;
  localparam logic [7:0] REG_KERNEL_STATUS = 8'h07;
  localparam logic [7:0] REG_TILES         = 8'h08;
  localparam logic [7:0] REG_ITERATIONS    = 8'h09;
  localparam logic [7:0] REG_FLAGGED       = 8'h0a;
  localparam logic [7:0] REG_ERRORS        = 8'h0b;

  // Ring frame tags
  localparam int TAG_FILL         = 0;
  localparam int TAG_CASE_WRITE   = 1;
  localparam int TAG_CASE_READ    = 2;
  localparam int TAG_POLL         = 3;
  localparam int TAG_SCRIPT_WRITE = 4;
  localparam int TAG_SCRIPT_READ  = 5;

  // Extra expectation bits of bench-made ring reads
  localparam int EXPECT_COMPARE = 32;
  localparam int EXPECT_OR_ZERO = 33;
  localparam int EXPECT_SHADOW  = 34;

  // DUT ports
  logic         core_clk;
  logic         core_rst_n;
  logic         ring_clk;
  logic         ring_rst_n;
  logic         tile_in_tvalid;
  logic         tile_in_tready;
  logic [127:0] tile_in_tdata;
  logic [15:0]  tile_in_tuser;
  logic         tile_in_tlast;
  logic         tile_out_tvalid;
  logic         tile_out_tready;
  logic [127:0] tile_out_tdata;
  logic [15:0]  tile_out_tuser;
  logic         tile_out_tlast;
  logic         det_in_tvalid;
  logic         det_in_tready;
  logic [63:0]  det_in_tdata;
  logic         det_in_tuser;
  logic         det_in_tlast;
  logic         res_out_tvalid;
  logic         res_out_tready;
  logic [63:0]  res_out_tdata;
  logic         res_out_tuser;
  logic         res_out_tlast;
  logic         ring_in_valid;
  logic         ring_in_write;
  logic [3:0]   ring_in_node;
  logic [7:0]   ring_in_addr;
  logic [31:0]  ring_in_data;
  logic         ring_out_valid;
  logic         ring_out_write;
  logic [3:0]   ring_out_node;
  logic [7:0]   ring_out_addr;
  logic [31:0]  ring_out_data;
  logic         scan_en;
  logic [16:0]  scan_in;
  logic [16:0]  scan_out;

  gse dut (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .tile_in_tvalid  (tile_in_tvalid),
    .tile_in_tready  (tile_in_tready),
    .tile_in_tdata   (tile_in_tdata),
    .tile_in_tuser   (tile_in_tuser),
    .tile_in_tlast   (tile_in_tlast),
    .tile_out_tvalid (tile_out_tvalid),
    .tile_out_tready (tile_out_tready),
    .tile_out_tdata  (tile_out_tdata),
    .tile_out_tuser  (tile_out_tuser),
    .tile_out_tlast  (tile_out_tlast),
    .det_in_tvalid   (det_in_tvalid),
    .det_in_tready   (det_in_tready),
    .det_in_tdata    (det_in_tdata),
    .det_in_tuser    (det_in_tuser),
    .det_in_tlast    (det_in_tlast),
    .res_out_tvalid  (res_out_tvalid),
    .res_out_tready  (res_out_tready),
    .res_out_tdata   (res_out_tdata),
    .res_out_tuser   (res_out_tuser),
    .res_out_tlast   (res_out_tlast),
    .ring_in_valid   (ring_in_valid),
    .ring_in_write   (ring_in_write),
    .ring_in_node    (ring_in_node),
    .ring_in_addr    (ring_in_addr),
    .ring_in_data    (ring_in_data),
    .ring_out_valid  (ring_out_valid),
    .ring_out_write  (ring_out_write),
    .ring_out_node   (ring_out_node),
    .ring_out_addr   (ring_out_addr),
    .ring_out_data   (ring_out_data),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  assign scan_en = 1'b0;
  assign scan_in = '0;

  // Run options
  string  test_name = "case";
  string  case_name = "";
  string  then_name = "";
  string  case_root = "tests/cases";
  int     seed = 1;
  int     stall_percent = 0;
  int     sweep_points = 12;
  longint cycle_budget = 0;

  // Random numbers
  // Every process draws from its own xorshift state, so the streams do not
  // depend on the order in which the simulator runs the processes of one
  // time step. The step is a pure function, because Verilator 5.046 can drop
  // the write-back of an inout argument that nothing else reads.
  function automatic int unsigned random_step(int unsigned state);
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction

  function automatic int unsigned seed_state(int stream);
    int unsigned state;
    state = 32'h9e37_79b9 * (seed + 1) + 32'h85eb_ca6b * (stream + 1);
    if (state == 0) begin
      state = 1;
    end
    state = random_step(state);
    state = random_step(state);
    return state;
  endfunction

  int unsigned tile_in_random;
  int unsigned det_in_random;
  int unsigned ring_random;
  int unsigned tile_out_random;
  int unsigned res_out_random;
  int unsigned sequence_random;

  function automatic int unsigned tile_in_draw();
    tile_in_random = random_step(tile_in_random);
    return tile_in_random;
  endfunction

  function automatic int unsigned det_in_draw();
    det_in_random = random_step(det_in_random);
    return det_in_random;
  endfunction

  function automatic int unsigned ring_draw();
    ring_random = random_step(ring_random);
    return ring_random;
  endfunction

  function automatic int unsigned tile_out_draw();
    tile_out_random = random_step(tile_out_random);
    return tile_out_random;
  endfunction

  function automatic int unsigned res_out_draw();
    res_out_random = random_step(res_out_random);
    return res_out_random;
  endfunction

  // Clocks
  real core_period_ns = 1.25;
  real core_half_ns = 0.625;
  real ring_phase_ns = 0.0;
  bit  options_ready = 1'b0;

  initial begin
    int unsigned state;
    $timeformat(-9, 3, " ns", 0);
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("then=%s", then_name));
    void'($value$plusargs("cases=%s", case_root));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("stall=%d", stall_percent));
    void'($value$plusargs("points=%d", sweep_points));
    void'($value$plusargs("budget=%d", cycle_budget));
    void'($value$plusargs("period_ns=%f", core_period_ns));
    core_half_ns = core_period_ns / 2.0;
    state = random_step(seed_state(99));
    ring_phase_ns = real'(state % 10000) / 1000.0;
    tile_in_random = seed_state(1);
    det_in_random = seed_state(2);
    ring_random = seed_state(3);
    tile_out_random = seed_state(4);
    res_out_random = seed_state(5);
    sequence_random = seed_state(6);
    options_ready = 1'b1;
  end

  initial begin
    core_clk = 1'b0;
    wait (options_ready);
    forever begin
      #(core_half_ns);
      core_clk = ~core_clk;
    end
  end

  // The ring clock runs at 10.003 ns so that it slides against the core clock
  initial begin
    ring_clk = 1'b0;
    wait (options_ready);
    #(ring_phase_ns);
    forever begin
      ring_clk = 1'b1;
      #5.001;
      ring_clk = 1'b0;
      #5.002;
    end
  end

  longint core_cycle = 0;
  longint ring_cycle = 0;

  always @(posedge core_clk) begin
    core_cycle <= core_cycle + 1;
  end

  always @(posedge ring_clk) begin
    ring_cycle <= ring_cycle + 1;
  end

  // Case storage
  logic [31:0]  case_counts [8];
  logic [71:0]  ring_lines  [RING_DEPTH];
  logic [39:0]  ring_expect [RING_DEPTH];
  logic [175:0] tile_lines  [TILE_DEPTH];
  logic [95:0]  det_lines   [DET_DEPTH];
  logic [147:0] tile_expect [TILE_DEPTH];
  logic [67:0]  res_expect  [RES_DEPTH];

  // Sizes of the loaded case, taken over by start_case
  int loaded_ring = 0;
  int loaded_tile_in = 0;
  int loaded_det_in = 0;
  int loaded_tile_out = 0;
  int loaded_res_out = 0;
  int loaded_reads = 0;
  int loaded_tiles = 0;
  int loaded_plays = 1;

  // Sizes of the running case
  int ring_total = 0;
  int tile_in_total = 0;
  int det_in_total = 0;
  int tile_out_total = 0;
  int res_out_total = 0;
  int ring_read_total = 0;
  int case_tiles = 0;
  int case_plays = 1;

  // Bench-made ring frames and detection beats
  logic [71:0] script_lines  [AUX_DEPTH];
  logic [39:0] script_expect [AUX_DEPTH];
  logic [95:0] det_prefix    [AUX_DEPTH];
  int          script_build = 0;
  int          script_total = 0;
  int          script_serial = 0;
  int          det_prefix_build = 0;
  int          det_prefix_total = 0;

  // Sequencer controls, written with nonblocking assignments only
  int   epoch = 0;
  bit   streams_on = 1'b0;
  bit   junk_valid = 1'b0;
  bit   out_ignore = 1'b1;
  bit   ring_hold = 1'b1;
  bit   first_tile_now = 1'b0;
  bit   expect_tile_now = 1'b0;
  bit   checks_on = 1'b0;
  int   tile_in_stop = NEVER;
  int   det_in_stop = NEVER;
  int   tile_out_stop = NEVER;
  int   res_out_stop = NEVER;
  bit   figures_on = 1'b0;
  bit   compare_on = 1'b1;

  // Progress, each written by its own process
  int     tile_in_epoch = -1;
  int     tile_in_accepted = 0;
  int     det_in_epoch = -1;
  int     det_in_accepted = 0;
  int     ring_epoch = -1;
  int     ring_sent = 0;
  int     script_seen = 0;
  int     script_sent = 0;
  int     tile_out_epoch = -1;
  int     tile_out_seen = 0;
  int     res_out_epoch = -1;
  int     res_out_seen = 0;
  int     ring_read_seen_epoch = -1;
  int     ring_read_seen = 0;
  int     poll_answer_id = 0;
  logic   poll_answer_pending = 1'b1;
  int     results_since_reset = 0;
  longint tile_start_cycle [64];
  int     tile_max_cycles = 0;
  int     tiles_timed = 0;

  // Error counts, one per process
  int errors_sequence = 0;
  int errors_tile_in = 0;
  int errors_det_in = 0;
  int errors_ring_driver = 0;
  int errors_tile_out = 0;
  int errors_res_out = 0;
  int errors_ring = 0;
  int errors_reset = 0;
  int errors_release = 0;
  int errors_tile_out_rules;
  int errors_res_out_rules;

  int errors_tile_out_rate = 0;

  function automatic int total_errors();
    return errors_sequence + errors_tile_in + errors_det_in + errors_ring_driver +
           errors_tile_out + errors_res_out + errors_ring + errors_reset +
           errors_release + errors_tile_out_rules + errors_res_out_rules +
           errors_tile_out_rate;
  endfunction

  function automatic bit outputs_complete();
    return tile_out_epoch == epoch && res_out_epoch == epoch &&
           tile_out_seen >= tile_out_total && res_out_seen >= res_out_total;
  endfunction

  // File line of a stream's running line count. A case played more than once
  // holds the lines of one play, and its totals count every play.
  function automatic int play_line(int line, int total);
    if (case_plays > 1) return line % (total / case_plays);
    return line;
  endfunction

  // Wait kinds of the case format. Kinds 4 and 6 wait in two parts, and the
  // caller keeps the clock count at which the first part was met in a mark.
  function automatic bit wait_known(int kind);
    return kind inside {[0:6]};
  endfunction

  function automatic bit first_part_met(int kind, int argument);
    if (kind == 4) begin
      return outputs_complete();
    end
    if (kind == 6) begin
      return ring_epoch == epoch && ring_sent >= argument;
    end
    return 1'b0;
  endfunction

  function automatic bit wait_over(int kind, int argument, longint now, longint since, longint mark);
    bit over;
    case (kind)
      0: over = 1'b1;
      1: over = tile_out_epoch == epoch && tile_out_seen >= argument;
      2: over = now - since >= longint'(argument);
      3: over = tile_in_epoch == epoch && tile_in_accepted >= argument;
      4: over = mark >= 0 && now - mark >= longint'(argument);
      6: over = mark >= 0 && ring_cycle - mark >= 50;
      default: over = 1'b1;
    endcase
    return over;
  endfunction

  // tile_in driver
  int     tile_in_seen_epoch = -1;
  int     tile_in_line = 0;
  bit     tile_in_offered = 1'b0;
  longint tile_in_since = 0;
  longint tile_in_mark = -1;
  int     tile_packets = 0;
  bit     tile_packet_open = 1'b0;

  always @(posedge core_clk) begin : tile_in_driver
    bit           accepted;
    bit           due;
    int           kind;
    logic [175:0] line;
    accepted = tile_in_offered && tile_in_tvalid === 1'b1 && tile_in_tready === 1'b1;

    if (epoch != tile_in_seen_epoch) begin
      tile_in_seen_epoch = epoch;
      tile_in_line = 0;
      tile_in_offered = 1'b0;
      tile_in_since = core_cycle;
      tile_in_mark = -1;
      tile_packets = 0;
      tile_packet_open = 1'b0;
      tile_in_epoch <= epoch;
      tile_in_accepted <= 0;
    end else if (accepted) begin
      if (!tile_packet_open) begin
        if (tile_packets < 64) begin
          tile_start_cycle[tile_packets] <= core_cycle;
        end
        tile_packets = tile_packets + 1;
        tile_packet_open = 1'b1;
      end
      if (tile_in_tlast) begin
        tile_packet_open = 1'b0;
      end
      tile_in_line = tile_in_line + 1;
      tile_in_accepted <= tile_in_line;
      tile_in_offered = 1'b0;
      tile_in_since = core_cycle;
      tile_in_mark = -1;
    end

    if (!streams_on) begin
      tile_in_offered = 1'b0;
    end

    if (!tile_in_offered) begin
      due = 1'b0;
      if (streams_on && tile_in_line < tile_in_total && tile_in_line < tile_in_stop) begin
        line = tile_lines[play_line(tile_in_line, tile_in_total)];
        if (tile_in_line == 0 && first_tile_now) begin
          due = 1'b1;
        end else if (tile_in_line > 0 && play_line(tile_in_line, tile_in_total) == 0) begin
          // Later plays start at once
          due = 1'b1;
        end else begin
          kind = int'(line[151:148]);
          if (tile_in_mark < 0 && first_part_met(kind, int'(line[175:152]))) begin
            tile_in_mark = kind == 6 ? ring_cycle : core_cycle;
          end
          due = wait_over(kind, int'(line[175:152]), core_cycle, tile_in_since, tile_in_mark);
          if (!wait_known(kind) || kind == 5) begin
            errors_tile_in = errors_tile_in + 1;
            $display("[%0t] ERROR: tile_in line %0d has wait kind %0d", $time, tile_in_line,
                     line[151:148]);
          end
        end
        if (due && stall_percent > 0 && tile_in_draw() % 100 < stall_percent / 2) begin
          due = 1'b0;
        end
      end
      if (due) begin
        tile_in_tvalid <= 1'b1;
        tile_in_tdata <= line[127:0];
        tile_in_tuser <= line[143:128];
        tile_in_tlast <= line[144];
        tile_in_offered = 1'b1;
      end else begin
        tile_in_tvalid <= junk_valid;
        tile_in_tdata <= {tile_in_draw(), tile_in_draw(),
                          tile_in_draw(), tile_in_draw()};
        tile_in_tuser <= 16'(tile_in_draw());
        tile_in_tlast <= tile_in_draw() % 2 == 0;
      end
    end
  end

  // det_in driver
  int     det_in_seen_epoch = -1;
  int     det_in_line = 0;
  int     det_prefix_line = 0;
  bit     det_in_offered = 1'b0;
  bit     det_offered_prefix = 1'b0;
  longint det_in_since = 0;
  longint det_in_mark = -1;

  always @(posedge core_clk) begin : det_in_driver
    bit          accepted;
    bit          due;
    int          kind;
    logic [95:0] line;
    accepted = det_in_offered && det_in_tvalid === 1'b1 && det_in_tready === 1'b1;

    if (epoch != det_in_seen_epoch) begin
      det_in_seen_epoch = epoch;
      det_in_line = 0;
      det_prefix_line = 0;
      det_in_offered = 1'b0;
      det_in_since = core_cycle;
      det_in_mark = -1;
      det_in_epoch <= epoch;
      det_in_accepted <= 0;
    end else if (accepted) begin
      if (det_offered_prefix) begin
        det_prefix_line = det_prefix_line + 1;
      end else begin
        det_in_line = det_in_line + 1;
        det_in_accepted <= det_in_line;
      end
      det_in_offered = 1'b0;
      det_in_since = core_cycle;
      det_in_mark = -1;
    end

    if (!streams_on) begin
      det_in_offered = 1'b0;
    end

    if (!det_in_offered) begin
      due = 1'b0;
      if (streams_on && det_prefix_line < det_prefix_total) begin
        line = det_prefix[det_prefix_line];
        det_offered_prefix = 1'b1;
        due = 1'b1;
      end else if (streams_on && det_in_line < det_in_total && det_in_line < det_in_stop) begin
        line = det_lines[play_line(det_in_line, det_in_total)];
        det_offered_prefix = 1'b0;
        kind = int'(line[71:68]);
        if (det_in_mark < 0 && first_part_met(kind, int'(line[95:72]))) begin
          det_in_mark = kind == 6 ? ring_cycle : core_cycle;
        end
        due = wait_over(kind, int'(line[95:72]), core_cycle, det_in_since, det_in_mark);
        if (!wait_known(kind) || kind == 5) begin
          errors_det_in = errors_det_in + 1;
          $display("[%0t] ERROR: det_in line %0d has wait kind %0d", $time, det_in_line, line[71:68]);
        end
      end
      if (due) begin
        det_in_tvalid <= 1'b1;
        det_in_tdata <= line[63:0];
        det_in_tuser <= line[64];
        det_in_tlast <= line[65];
        det_in_offered = 1'b1;
      end else begin
        det_in_tvalid <= junk_valid;
        det_in_tdata <= {det_in_draw(), det_in_draw()};
        det_in_tuser <= det_in_draw() % 2 == 0;
        det_in_tlast <= det_in_draw() % 2 == 0;
      end
    end
  end

  // Ring driver
  int     ring_tag = TAG_FILL;
  int     ring_tag_index = 0;
  int     ring_tag_epoch = -1;
  int     ring_seen_epoch = -1;
  int     ring_line = 0;
  int     ring_reads_sent = 0;
  longint ring_since = 0;
  longint ring_mark = -1;
  int     script_current = 0;
  int     script_line = 0;
  int     poll_id = 0;
  bit     poll_waiting = 1'b0;
  bit     poll_clear = 1'b0;

  task automatic ring_send(logic write, logic [7:0] address, logic [31:0] data, int tag, int index);
    ring_in_valid <= 1'b1;
    ring_in_write <= write;
    ring_in_node <= NODE;
    ring_in_addr <= address;
    ring_in_data <= data;
    ring_tag <= tag;
    ring_tag_index <= index;
    ring_tag_epoch <= ring_seen_epoch;
  endtask

  always @(posedge ring_clk) begin : ring_driver
    bit          due;
    int          kind;
    bit          sent;
    logic [71:0] line;
    sent = 1'b0;

    if (epoch != ring_seen_epoch) begin
      ring_seen_epoch = epoch;
      ring_line = 0;
      ring_reads_sent = 0;
      ring_since = ring_cycle;
      ring_mark = -1;
      poll_waiting = 1'b0;
      poll_clear = 1'b0;
      ring_epoch <= epoch;
      ring_sent <= 0;
    end

    if (script_serial != script_current) begin
      script_current = script_serial;
      script_line = 0;
      script_seen <= script_current;
      script_sent <= 0;
      poll_waiting = 1'b0;
    end

    if (ring_hold) begin
      poll_waiting = 1'b0;
      poll_clear = 1'b0;
    end

    // Bench frames go first
    if (script_line < script_total) begin
      line = script_lines[script_line];
      ring_send(line[40], line[39:32], line[31:0], line[40] ? TAG_SCRIPT_WRITE : TAG_SCRIPT_READ,
                script_line);
      script_line = script_line + 1;
      script_sent <= script_line;
      sent = 1'b1;
    end else if (!ring_hold && ring_line < ring_total) begin
      line = ring_lines[ring_line];
      if (int'(line[47:44]) == 5) begin
        if (poll_waiting && poll_answer_id == poll_id) begin
          poll_waiting = 1'b0;
          if (poll_answer_pending === 1'b0) begin
            poll_clear = 1'b1;
          end
        end
        due = poll_clear;
        if (!due && !poll_waiting) begin
          poll_id = poll_id + 1;
          poll_waiting = 1'b1;
          ring_send(1'b0, REG_KERNEL_STATUS, ring_draw(), TAG_POLL, poll_id);
          sent = 1'b1;
        end
      end else begin
        kind = int'(line[47:44]);
        if (ring_mark < 0 && first_part_met(kind, int'(line[71:48]))) begin
          ring_mark = ring_cycle;
        end
        due = wait_over(kind, int'(line[71:48]), ring_cycle, ring_since, ring_mark);
        if (!wait_known(kind)) begin
          errors_ring_driver = errors_ring_driver + 1;
          $display("[%0t] ERROR: ring line %0d has wait kind %0d", $time, ring_line, line[47:44]);
        end
      end
      if (due && !sent) begin
        ring_send(line[40], line[39:32], line[31:0], line[40] ? TAG_CASE_WRITE : TAG_CASE_READ,
                  ring_reads_sent);
        if (!line[40]) begin
          ring_reads_sent = ring_reads_sent + 1;
        end
        ring_line = ring_line + 1;
        ring_sent <= ring_line;
        ring_since = ring_cycle;
        ring_mark = -1;
        poll_clear = 1'b0;
        sent = 1'b1;
      end
    end

    // Idle slots carry frames for other nodes, or invalid frames with
    // live-looking fields, which the node must ignore
    if (!sent) begin
      ring_tag <= TAG_FILL;
      ring_tag_index <= 0;
      ring_tag_epoch <= ring_seen_epoch;
      ring_in_write <= ring_draw() % 2 == 0;
      ring_in_addr <= 8'(ring_draw() % 16);
      ring_in_data <= ring_draw();
      if (ring_draw() % 4 == 0) begin
        ring_in_valid <= 1'b1;
        ring_in_node <= 4'(32'(NODE) + 1 + ring_draw() % 15);
      end else begin
        ring_in_valid <= 1'b0;
        ring_in_node <= 4'(ring_draw());
      end
    end
  end

  // Ring monitor
  localparam int RING_RUN     = 0;
  localparam int RING_RESET   = 1;
  localparam int RING_RECOVER = 2;

  logic        ring_held_valid = 1'b0;
  logic        ring_held_write;
  logic [3:0]  ring_held_node;
  logic [7:0]  ring_held_addr;
  logic [31:0] ring_held_data;
  int          ring_held_tag = TAG_FILL;
  int          ring_held_index = 0;
  int          ring_held_epoch = -1;
  bit          ring_held_live = 1'b0;
  int          ring_mode = RING_RESET;
  int          ring_low_edges = 0;
  int          ring_high_edges = 0;
  int          ring_reported = 0;
  int          ring_monitor_epoch = -1;
  int          ring_reads_checked = 0;
  bit          ring_reset_in_case = 1'b0;
  logic [31:0] shadow [7];
  bit          shadow_known [7];

  function automatic logic [31:0] register_mask(logic [7:0] address);
    case (address)
      REG_THRESHOLD:   return 32'h0000_ffff;
      REG_SIDELOBE:    return 32'h0000_3f7f;
      REG_TDM:         return 32'h0000_0007;
      REG_KERNEL_ADDR: return 32'h0000_007f;
      default:         return 32'hffff_ffff;
    endcase
  endfunction

  function automatic void ring_complain(string text);
    errors_ring = errors_ring + 1;
    if (ring_reported < 3 * REPORT_LIMIT) begin
      $display("[%0t] ERROR: ring: %s", $time, text);
      ring_reported = ring_reported + 1;
    end
  endfunction

  function automatic void shadow_reset();
    for (int i = 0; i < 7; i++) begin
      shadow[i] = 32'h0;
      shadow_known[i] = 1'b1;
    end
    shadow[0] = ID_VALUE;
    shadow[3] = 32'h1;
  endfunction

  function automatic string frame_text(logic valid, logic write, logic [3:0] node, logic [7:0] address,
                                       logic [31:0] data);
    string kind;
    kind = "read";
    if (write) kind = "write";
    return $sformatf("valid %b %s node %0d addr %02h data %08h", valid, kind, node, address, data);
  endfunction

  // Read data for this node against what the bench expects
  function automatic void check_read(logic [31:0] data);
    logic [39:0] expect_word;
    logic [31:0] mask;
    string       origin;
    string       alternative;
    expect_word = '0;
    origin = "";
    if (ring_held_tag == TAG_CASE_READ && ring_held_epoch == epoch) begin
      expect_word = ring_expect[ring_held_index];
      origin = $sformatf("case read %0d", ring_held_index);

      // After a ring reset within the case the registers hold what the bench
      // has written since, and the dropped kernel writes count from zero
      if (ring_reset_in_case) begin
        if (ring_held_addr >= REG_THRESHOLD && ring_held_addr <= REG_KERNEL_HIGH) begin
          expect_word[EXPECT_SHADOW] = 1'b1;
        end else if (ring_held_addr == REG_KERNEL_STATUS && expect_word[15:8] != 8'h00) begin
          expect_word[EXPECT_COMPARE] = 1'b0;
        end
      end
    end else if (ring_held_tag == TAG_SCRIPT_READ) begin
      expect_word = script_expect[ring_held_index];
      origin = $sformatf("bench read %0d", ring_held_index);
    end
    if (expect_word[EXPECT_SHADOW]) begin
      if (ring_held_addr < 7 && shadow_known[ring_held_addr[2:0]]) begin
        mask = register_mask(ring_held_addr);
        if ((data & mask) !== (shadow[ring_held_addr[2:0]] & mask)) begin
          ring_complain($sformatf("%s of register %02h returned %08h, expected %08h", origin,
                                  ring_held_addr, data, shadow[ring_held_addr[2:0]] & mask));
        end
      end
    end else if (expect_word[EXPECT_COMPARE]) begin
      if (data !== expect_word[31:0] && !(expect_word[EXPECT_OR_ZERO] && data === 32'h0)) begin
        alternative = "";
        if (expect_word[EXPECT_OR_ZERO]) alternative = " or zero";
        ring_complain($sformatf("%s of register %02h returned %08h, expected %08h%s", origin,
                                ring_held_addr, data, expect_word[31:0], alternative));
      end
    end
  endfunction

  function automatic bit held_case_read();
    return ring_held_valid === 1'b1 && ring_held_tag == TAG_CASE_READ && ring_held_epoch == epoch;
  endfunction

  always @(posedge ring_clk) begin : ring_monitor
    bit forwarded;

    if (ring_monitor_epoch != epoch) begin
      ring_monitor_epoch = epoch;
      ring_reads_checked = 0;
      ring_reset_in_case = ring_rst_n !== 1'b1;
      ring_read_seen_epoch <= epoch;
    end

    if (ring_rst_n !== 1'b1) begin
      if (ring_mode != RING_RESET) begin
        ring_mode = RING_RESET;
        ring_low_edges = 0;
      end
      ring_low_edges = ring_low_edges + 1;
      ring_reset_in_case = 1'b1;
      if (checks_on && ring_low_edges > RING_GRACE && ring_out_valid !== 1'b0) begin
        ring_complain($sformatf("ring_out_valid is %b during ring reset", ring_out_valid));
      end
      shadow_reset();
      if (held_case_read()) begin
        ring_reads_checked = ring_reads_checked + 1;
      end
    end else if (!checks_on) begin
      if (held_case_read()) begin
        ring_reads_checked = ring_reads_checked + 1;
      end
    end else begin
      if (ring_mode == RING_RESET) begin
        ring_mode = RING_RECOVER;
        ring_high_edges = 0;
      end
      if (ring_mode == RING_RECOVER) begin
        ring_high_edges = ring_high_edges + 1;
      end

      forwarded = ring_out_valid === 1'b1;
      if ($isunknown(ring_out_valid)) begin
        ring_complain("ring_out_valid unknown");
      end

      if (!ring_held_live) begin
        // Entered while the ring was in reset
        if (held_case_read()) begin
          ring_reads_checked = ring_reads_checked + 1;
        end
      end else if (ring_held_valid !== 1'b1) begin
        if (ring_out_valid !== 1'b0) begin
          ring_complain($sformatf("frame leaves without one entering: %s",
                                  frame_text(ring_out_valid, ring_out_write, ring_out_node,
                                             ring_out_addr, ring_out_data)));
        end else if (ring_mode == RING_RUN &&
                     {ring_out_write, ring_out_node, ring_out_addr, ring_out_data} !==
                     {ring_held_write, ring_held_node, ring_held_addr, ring_held_data}) begin
          // The port table forwards every field, valid or not
          ring_complain($sformatf("fields of an invalid frame changed: in %s, out %s",
                                  frame_text(ring_held_valid, ring_held_write, ring_held_node,
                                             ring_held_addr, ring_held_data),
                                  frame_text(ring_out_valid, ring_out_write, ring_out_node,
                                             ring_out_addr, ring_out_data)));
        end
      end else if (!forwarded) begin
        if (ring_mode != RING_RECOVER || ring_high_edges > RING_FORWARD_LIMIT) begin
          ring_complain($sformatf("frame not forwarded one cycle later: %s",
                                  frame_text(ring_held_valid, ring_held_write, ring_held_node,
                                             ring_held_addr, ring_held_data)));
        end
        if (held_case_read()) begin
          ring_reads_checked = ring_reads_checked + 1;
        end
      end else begin
        if (ring_mode == RING_RECOVER) begin
          $display("[%0t] note: first frame forwarded after ring reset entered at ring edge %0d after release",
                   $time, ring_high_edges - 1);
          ring_mode = RING_RUN;
        end
        if (ring_out_write !== ring_held_write || ring_out_node !== ring_held_node ||
            ring_out_addr !== ring_held_addr) begin
          ring_complain($sformatf("frame changed: in %s, out %s",
                                  frame_text(ring_held_valid, ring_held_write, ring_held_node,
                                             ring_held_addr, ring_held_data),
                                  frame_text(ring_out_valid, ring_out_write, ring_out_node,
                                             ring_out_addr, ring_out_data)));
        end else if (ring_held_node == NODE && !ring_held_write) begin
          if ($isunknown(ring_out_data)) begin
            ring_complain($sformatf("read of register %02h returned %h", ring_held_addr, ring_out_data));
          end
          check_read(ring_out_data);
          if (ring_held_tag == TAG_POLL) begin
            poll_answer_id <= ring_held_index;
            poll_answer_pending <= ring_out_data[0];
          end
          if (held_case_read()) begin
            ring_reads_checked = ring_reads_checked + 1;
          end
        end else begin
          if (ring_out_data !== ring_held_data) begin
            ring_complain($sformatf("frame data changed: in %s, out %s",
                                    frame_text(ring_held_valid, ring_held_write, ring_held_node,
                                               ring_held_addr, ring_held_data),
                                    frame_text(ring_out_valid, ring_out_write, ring_out_node,
                                               ring_out_addr, ring_out_data)));
          end
          if (ring_held_node == NODE && ring_held_write && ring_held_addr < 7) begin
            if (ring_held_addr == REG_KERNEL_HIGH) begin
              shadow_known[ring_held_addr[2:0]] = 1'b0;
            end else if (ring_held_addr != REG_ID) begin
              shadow[ring_held_addr[2:0]] = ring_held_data;
            end
          end
        end
      end

      if (ring_mode == RING_RECOVER && ring_high_edges > RING_FORWARD_LIMIT) begin
        ring_mode = RING_RUN;
      end
    end

    ring_read_seen <= ring_reads_checked;

    // Frame the node takes at this edge
    ring_held_live = ring_rst_n === 1'b1;
    ring_held_valid = ring_in_valid;
    ring_held_write = ring_in_write;
    ring_held_node = ring_in_node;
    ring_held_addr = ring_in_addr;
    ring_held_data = ring_in_data;
    ring_held_tag = ring_tag;
    ring_held_index = ring_tag_index;
    ring_held_epoch = ring_tag_epoch;
  end

  // tile_out monitor
  int tile_out_seen_epoch = -1;
  int tile_out_index = 0;
  int tile_out_reported = 0;

  function automatic string tile_beat_text(int index, logic [147:0] beat);
    string text;
    int    position;
    position = index % TILE_BEATS;
    text = $sformatf("tile %0d beat %0d (range %0d, Doppler %0d..%0d) tuser %04h tlast %b:",
                     index / TILE_BEATS, position, position / 16, 4 * (position % 16),
                     4 * (position % 16) + 3, beat[143:128], beat[144]);
    for (int lane = 0; lane < 4; lane++) begin
      text = {text, $sformatf(" (%0d,%0d)", $signed(beat[32 * lane +: 16]),
                              $signed(beat[32 * lane + 16 +: 16]))};
    end
    return text;
  endfunction

  always @(posedge core_clk) begin : tile_out_monitor
    logic [147:0] got;
    logic [147:0] wanted;
    int           cycles;
    if (epoch != tile_out_seen_epoch) begin
      tile_out_seen_epoch = epoch;
      tile_out_index = 0;
      tile_out_epoch <= epoch;
      tile_out_seen <= 0;
    end else if (checks_on && !out_ignore && tile_out_tvalid === 1'b1 && tile_out_tready === 1'b1) begin
      got = {3'b000, tile_out_tlast, tile_out_tuser, tile_out_tdata};
      if (!compare_on) begin
        // Traffic with no expected streams
      end else if (!streams_on || tile_out_index >= tile_out_total) begin
        errors_tile_out = errors_tile_out + 1;
        if (tile_out_reported < REPORT_LIMIT) begin
          $display("[%0t] ERROR: tile_out beat beyond the %0d expected: %s", $time, tile_out_total,
                   tile_beat_text(tile_out_index, got));
          tile_out_reported = tile_out_reported + 1;
        end
      end else begin
        wanted = tile_expect[play_line(tile_out_index, tile_out_total)];
        if (got !== wanted) begin
          errors_tile_out = errors_tile_out + 1;
          if (tile_out_reported < REPORT_LIMIT) begin
            $display("[%0t] ERROR: tile_out mismatch at line %0d", $time, tile_out_index);
            $display("    expected %s", tile_beat_text(tile_out_index, wanted));
            $display("    got      %s", tile_beat_text(tile_out_index, got));
            if (tile_out_index > 0) begin
              $display("    before   %s", tile_beat_text(tile_out_index - 1,
                                                         tile_expect[play_line(tile_out_index - 1,
                                                                               tile_out_total)]));
            end
            tile_out_reported = tile_out_reported + 1;
          end
        end
        if (wanted[144] && tile_out_index / TILE_BEATS < 64) begin
          cycles = int'(core_cycle - tile_start_cycle[tile_out_index / TILE_BEATS] + 1);
          if (figures_on) begin
            $display("tile %0d: %0d core cycles from first tile_in beat to last tile_out beat",
                     tile_out_index / TILE_BEATS, cycles);
          end
          if (cycles > tile_max_cycles) begin
            tile_max_cycles <= cycles;
          end
          tiles_timed <= tiles_timed + 1;
        end
      end
      tile_out_index = tile_out_index + 1;
      tile_out_seen <= tile_out_index;
    end

    if (tile_out_index >= tile_out_stop && streams_on) begin
      tile_out_tready <= 1'b0;
    end else if (stall_percent > 0) begin
      tile_out_tready <= tile_out_draw() % 100 >= stall_percent;
    end else begin
      tile_out_tready <= 1'b1;
    end
  end

  // res_out monitor
  int res_out_seen_epoch = -1;
  int res_out_index = 0;
  int res_out_reported = 0;
  int res_packet_beats = 0;
  int res_packet_length = 0;
  int results_counted = 0;

  function automatic string result_text(logic [67:0] beat);
    logic [63:0] record;
    record = beat[63:0];
    if (beat[64]) begin
      return $sformatf("header tile %04h targets %0d detections %0d errors %02h (raw %016h, tlast %b)",
                       record[15:0], record[22:16], record[31:23], record[39:32], record, beat[65]);
    end else if (record[63:62] == 2'b01) begin
      return $sformatf("target %0d sample (%0d,%0d) range %0d Doppler %0d kr %0d kd %0d (raw %016h, tlast %b)",
                       record[61:56], $signed(record[15:0]), $signed(record[31:16]), record[38:32],
                       record[45:40], record[50:48], record[54:52], record, beat[65]);
    end else if (record[63:62] == 2'b10) begin
      return $sformatf("detection range %0d Doppler %0d payload %08h flags %03b (raw %016h, tlast %b)",
                       record[6:0], record[13:8], record[47:16], record[50:48], record, beat[65]);
    end
    return $sformatf("record of kind %b (raw %016h, tuser %b, tlast %b)", record[63:62], record,
                     beat[64], beat[65]);
  endfunction

  always @(posedge core_clk) begin : res_out_monitor
    logic [67:0] got;
    logic [67:0] wanted;
    if (core_rst_n !== 1'b1) begin
      results_counted = 0;
      res_packet_beats = 0;
    end

    if (epoch != res_out_seen_epoch) begin
      res_out_seen_epoch = epoch;
      res_out_index = 0;
      res_packet_beats = 0;
      res_out_epoch <= epoch;
      res_out_seen <= 0;
    end else if (checks_on && !out_ignore && res_out_tvalid === 1'b1 && res_out_tready === 1'b1) begin
      got = {2'b00, res_out_tlast, res_out_tuser, res_out_tdata};

      // Packet length against its own header
      if (res_packet_beats == 0 && res_out_tuser === 1'b1) begin
        res_packet_length = 1 + int'(res_out_tdata[22:16]) + int'(res_out_tdata[31:23]);
      end
      res_packet_beats = res_packet_beats + 1;
      if (res_out_tlast === 1'b1) begin
        if (res_packet_beats != res_packet_length) begin
          errors_res_out = errors_res_out + 1;
          $display("[%0t] ERROR: res_out packet of %0d beats, its header announces %0d", $time,
                   res_packet_beats, res_packet_length);
        end
        res_packet_beats = 0;
        results_counted = results_counted + 1;
      end

      if (!compare_on) begin
        // Traffic with no expected streams
      end else if (!streams_on || res_out_index >= res_out_total) begin
        errors_res_out = errors_res_out + 1;
        if (res_out_reported < REPORT_LIMIT) begin
          $display("[%0t] ERROR: res_out beat beyond the %0d expected: %s", $time, res_out_total,
                   result_text(got));
          res_out_reported = res_out_reported + 1;
        end
      end else begin
        wanted = res_expect[play_line(res_out_index, res_out_total)];
        if (got !== wanted) begin
          errors_res_out = errors_res_out + 1;
          if (res_out_reported < REPORT_LIMIT) begin
            $display("[%0t] ERROR: res_out mismatch at line %0d", $time, res_out_index);
            $display("    expected %s", result_text(wanted));
            $display("    got      %s", result_text(got));
            if (res_out_index > 0) begin
              $display("    before   %s",
                       result_text(res_expect[play_line(res_out_index - 1, res_out_total)]));
            end
            res_out_reported = res_out_reported + 1;
          end
        end
      end
      res_out_index = res_out_index + 1;
      res_out_seen <= res_out_index;
    end
    results_since_reset <= results_counted;

    if (res_out_index >= res_out_stop && streams_on) begin
      res_out_tready <= 1'b0;
    end else if (stall_percent > 0) begin
      res_out_tready <= res_out_draw() % 100 >= stall_percent;
    end else begin
      res_out_tready <= 1'b1;
    end
  end

  // Output stream rules
  logic core_rules_on;
  assign core_rules_on = checks_on && core_rst_n === 1'b1;

  gse_tb_stream_check #(
    .NAME         ("tile_out"),
    .DATA_WIDTH   (128),
    .USER_WIDTH   (16),
    .PACKET_BEATS (TILE_BEATS),
    .USER_HEADER  (1'b0)
  ) u_tile_out_check (
    .clk    (core_clk),
    .enable (core_rules_on),
    .clear  (1'b0),
    .tvalid (tile_out_tvalid),
    .tready (tile_out_tready),
    .tdata  (tile_out_tdata),
    .tuser  (tile_out_tuser),
    .tlast  (tile_out_tlast),
    .errors (errors_tile_out_rules)
  );

  gse_tb_stream_check #(
    .NAME         ("res_out"),
    .DATA_WIDTH   (64),
    .USER_WIDTH   (1),
    .PACKET_BEATS (0),
    .USER_HEADER  (1'b1)
  ) u_res_out_check (
    .clk    (core_clk),
    .enable (core_rules_on),
    .clear  (1'b0),
    .tvalid (res_out_tvalid),
    .tready (res_out_tready),
    .tdata  (res_out_tdata),
    .tuser  (res_out_tuser),
    .tlast  (res_out_tlast),
    .errors (errors_res_out_rules)
  );

  // tile_out rate. The drain sends one beat a cycle, so a packet that has
  // had tile_out_tready high since its first beat has no gap up to its tlast.
  int tile_out_rate_beat = 0;
  bit tile_out_rate_steady = 1'b0;
  int tile_out_rate_reported = 0;

  always @(posedge core_clk) begin : tile_out_rate_check
    if (!core_rules_on) begin
      tile_out_rate_beat = 0;
    end else begin
      if (tile_out_rate_beat > 0 && tile_out_rate_steady && tile_out_tvalid !== 1'b1) begin
        errors_tile_out_rate = errors_tile_out_rate + 1;
        if (tile_out_rate_reported < REPORT_LIMIT) begin
          $display("[%0t] ERROR: tile_out: no beat after beat %0d of a packet with tready high since its first beat",
                   $time, tile_out_rate_beat - 1);
          tile_out_rate_reported = tile_out_rate_reported + 1;
        end
        tile_out_rate_steady = 1'b0;
      end
      if (tile_out_tready !== 1'b1) begin
        tile_out_rate_steady = 1'b0;
      end
      if (tile_out_tvalid === 1'b1 && tile_out_tready === 1'b1) begin
        if (tile_out_rate_beat == 0) begin
          tile_out_rate_steady = 1'b1;
        end
        tile_out_rate_beat = tile_out_tlast === 1'b1 ? 0 : tile_out_rate_beat + 1;
      end
    end
  end

  // Ports during a core reset
  int core_low_edges = 0;
  int reset_reported = 0;

  always @(posedge core_clk) begin : core_reset_check
    if (core_rst_n !== 1'b1) begin
      core_low_edges = core_low_edges + 1;
      if (core_low_edges > CORE_GRACE &&
          {tile_in_tready, det_in_tready, tile_out_tvalid, res_out_tvalid} !== 4'b0000) begin
        errors_reset = errors_reset + 1;
        if (reset_reported < REPORT_LIMIT) begin
          $display("[%0t] ERROR: core reset: tile_in_tready %b det_in_tready %b tile_out_tvalid %b res_out_tvalid %b",
                   $time, tile_in_tready, det_in_tready, tile_out_tvalid, res_out_tvalid);
          reset_reported = reset_reported + 1;
        end
      end
    end else begin
      core_low_edges = 0;
      if (checks_on && $isunknown({tile_in_tready, det_in_tready})) begin
        errors_reset = errors_reset + 1;
        if (reset_reported < REPORT_LIMIT) begin
          $display("[%0t] ERROR: input ready unknown: tile_in_tready %b det_in_tready %b", $time,
                   tile_in_tready, det_in_tready);
          reset_reported = reset_reported + 1;
        end
      end
    end
  end

  // First accesses after a core reset
  int     release_edges = -1;
  bit     det_ready_found = 1'b0;
  bit     tile_accept_found = 1'b0;
  longint ring_cycle_at_release = 0;

  always @(posedge core_clk) begin : release_watch
    if (core_rst_n !== 1'b1) begin
      release_edges = 0;
      det_ready_found = 1'b0;
      tile_accept_found = 1'b0;
      ring_cycle_at_release = ring_cycle;
    end else if (release_edges >= 0 && checks_on) begin
      release_edges = release_edges + 1;
      if (!det_ready_found && det_in_tready === 1'b1) begin
        det_ready_found = 1'b1;
        $display("[%0t] note: det_in_tready high %0d core cycles after core reset release", $time,
                 release_edges);
      end
      if (!det_ready_found && release_edges > DET_READY_LIMIT) begin
        det_ready_found = 1'b1;
        errors_release = errors_release + 1;
        $display("[%0t] ERROR: det_in_tready still low %0d core cycles after core reset release", $time,
                 DET_READY_LIMIT);
      end
      if (expect_tile_now && !tile_accept_found) begin
        if (tile_in_tvalid === 1'b1 && tile_in_tready === 1'b1) begin
          tile_accept_found = 1'b1;
          $display("[%0t] note: first tile_in beat accepted %0d core cycles (%0d ring cycles) after core reset release",
                   $time, release_edges, ring_cycle - ring_cycle_at_release);
        end else if (ring_cycle - ring_cycle_at_release > longint'(CONFIG_LIMIT_RING)) begin
          tile_accept_found = 1'b1;
          errors_release = errors_release + 1;
          $display("[%0t] ERROR: no tile_in beat accepted %0d ring cycles after core reset release", $time,
                   CONFIG_LIMIT_RING);
        end
      end
      if (det_ready_found && (tile_accept_found || !expect_tile_now)) begin
        release_edges = -1;
      end
    end
  end

  // Watchdog
  int     watch_tile_in = 0;
  int     watch_det_in = 0;
  int     watch_ring = 0;
  int     watch_tile_out = 0;
  int     watch_res_out = 0;
  longint watch_last = 0;

  always @(posedge core_clk) begin : watchdog
    if (tile_in_accepted != watch_tile_in || det_in_accepted != watch_det_in || ring_sent != watch_ring ||
        tile_out_seen != watch_tile_out || res_out_seen != watch_res_out) begin
      watch_tile_in = tile_in_accepted;
      watch_det_in = det_in_accepted;
      watch_ring = ring_sent;
      watch_tile_out = tile_out_seen;
      watch_res_out = res_out_seen;
      watch_last = core_cycle;
    end
    if (cycle_budget > 0 && core_cycle > cycle_budget) begin
      $display("[%0t] ERROR: watchdog: run exceeded its budget of %0d core cycles", $time, cycle_budget);
      show_progress();
      finish_run(1'b1);
    end
    if (streams_on && core_cycle - watch_last > longint'(STALL_LIMIT)) begin
      $display("[%0t] ERROR: watchdog: no progress for %0d core cycles", $time, STALL_LIMIT);
      show_progress();
      finish_run(1'b1);
    end
  end

  function automatic void show_progress();
    $display("    epoch %0d: tile_in %0d/%0d det_in %0d/%0d ring %0d/%0d reads %0d/%0d tile_out %0d/%0d res_out %0d/%0d",
             epoch, tile_in_accepted, tile_in_total, det_in_accepted, det_in_total, ring_sent,
             ring_total, ring_read_seen, ring_read_total, tile_out_seen, tile_out_total, res_out_seen,
             res_out_total);
    if (tile_in_accepted < tile_in_total) begin
      $display("    next tile_in line waits with kind %0d, argument %0d",
               tile_lines[play_line(tile_in_accepted, tile_in_total)][151:148],
               tile_lines[play_line(tile_in_accepted, tile_in_total)][175:152]);
    end
    if (det_in_accepted < det_in_total) begin
      $display("    next det_in line waits with kind %0d, argument %0d",
               det_lines[play_line(det_in_accepted, det_in_total)][71:68],
               det_lines[play_line(det_in_accepted, det_in_total)][95:72]);
    end
    if (ring_sent < ring_total) begin
      $display("    next ring line waits with kind %0d, argument %0d", ring_lines[ring_sent][47:44],
               ring_lines[ring_sent][71:48]);
    end
  endfunction

  function automatic void finish_run(bit timed_out);
    int count;
    count = total_errors() + (timed_out ? 1 : 0);
    if (count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", count);
    end
    $finish;
  endfunction

  // Sequencer tasks
  function automatic int unsigned pick(int unsigned range);
    sequence_random = random_step(sequence_random);
    return sequence_random % range;
  endfunction

  function automatic void sequence_error(string text);
    errors_sequence = errors_sequence + 1;
    $display("[%0t] ERROR: %s", $time, text);
  endfunction

  task automatic core_wait(int cycles);
    repeat (cycles) @(posedge core_clk);
    @(negedge core_clk);
  endtask

  task automatic ring_wait(int cycles);
    repeat (cycles) @(posedge ring_clk);
    @(negedge core_clk);
  endtask

  // Random point within one ring cycle
  task automatic random_phase();
    #(real'(pick(10000)) / 1000.0);
  endtask

  task automatic load_case(string name);
    string folder;
    int    reads;
    folder = {case_root, "/", name, "/"};
    for (int i = 0; i < 8; i++) begin
      case_counts[i] = 32'hffff_ffff;
    end
    $readmemh({folder, "counts.hex"}, case_counts);
    if (case_counts[6] === 32'hffff_ffff || $isunknown(case_counts[6])) begin
      sequence_error($sformatf("case %s: no counts.hex", name));
      finish_run(1'b1);
    end
    loaded_ring = case_counts[0];
    loaded_tile_in = case_counts[1];
    loaded_det_in = case_counts[2];
    loaded_tile_out = case_counts[3];
    loaded_res_out = case_counts[4];
    loaded_reads = case_counts[5];
    loaded_tiles = case_counts[6];
    loaded_plays = 1;
    if (case_counts[7] !== 32'hffff_ffff && !$isunknown(case_counts[7])) begin
      loaded_plays = case_counts[7];
    end
    if (loaded_ring > RING_DEPTH || loaded_tile_in > TILE_DEPTH || loaded_det_in > DET_DEPTH ||
        loaded_tile_out > TILE_DEPTH || loaded_res_out > RES_DEPTH || loaded_reads > RING_DEPTH) begin
      sequence_error($sformatf("case %s does not fit the bench's memories", name));
      finish_run(1'b1);
    end
    if (loaded_ring > 0) $readmemh({folder, "ring.hex"}, ring_lines);
    if (loaded_tile_in > 0) $readmemh({folder, "tile_in.hex"}, tile_lines);
    if (loaded_det_in > 0) $readmemh({folder, "det_in.hex"}, det_lines);
    if (loaded_tile_out > 0) $readmemh({folder, "tile_out.hex"}, tile_expect);
    if (loaded_res_out > 0) $readmemh({folder, "res_out.hex"}, res_expect);
    if (loaded_reads > 0) $readmemh({folder, "ring_expect.hex"}, ring_expect);

    // The case files agree with each other
    reads = 0;
    for (int i = 0; i < loaded_ring; i++) begin
      if (!ring_lines[i][40]) reads++;
    end
    if (reads != loaded_reads) begin
      sequence_error($sformatf("case %s: %0d read frames but %0d expected reads", name, reads, loaded_reads));
    end
    if (loaded_tile_out != loaded_tiles * TILE_BEATS) begin
      sequence_error($sformatf("case %s: %0d tile_out lines for %0d tiles", name, loaded_tile_out,
                               loaded_tiles));
    end
    for (int i = 0; i < loaded_reads; i++) begin
      ring_expect[i][39:33] = '0;
    end
    $display("case %s: %0d tiles, %0d ring frames, %0d tile_in, %0d det_in, %0d res_out beats", name,
             loaded_tiles, loaded_ring, loaded_tile_in, loaded_det_in, loaded_res_out);
    if (loaded_plays > 1) begin
      $display("case %s: tile and detection streams played %0d times", name, loaded_plays);
    end
  endtask

  // Fresh run of the loaded case, with every driver and monitor starting over
  task automatic start_case(bit tile_now);
    epoch <= epoch + 1;
    ring_total <= loaded_ring;
    tile_in_total <= loaded_tile_in * loaded_plays;
    det_in_total <= loaded_det_in * loaded_plays;
    tile_out_total <= loaded_tile_out * loaded_plays;
    res_out_total <= loaded_res_out * loaded_plays;
    ring_read_total <= loaded_reads;
    case_tiles <= loaded_tiles * loaded_plays;
    case_plays <= loaded_plays;
    det_prefix_total <= det_prefix_build;
    det_prefix_build = 0;
    streams_on <= 1'b1;
    junk_valid <= 1'b0;
    out_ignore <= 1'b0;
    ring_hold <= 1'b0;
    first_tile_now <= tile_now;
    expect_tile_now <= tile_now;
    tile_in_stop <= NEVER;
    det_in_stop <= NEVER;
    tile_out_stop <= NEVER;
    res_out_stop <= NEVER;
    compare_on <= 1'b1;
  endtask

  function automatic bit case_done();
    return tile_in_epoch == epoch && tile_in_accepted == tile_in_total &&
           det_in_epoch == epoch && det_in_accepted == det_in_total &&
           ring_epoch == epoch && ring_sent == ring_total &&
           ring_read_seen_epoch == epoch && ring_read_seen == ring_read_total &&
           script_seen == script_serial && script_sent == script_total &&
           outputs_complete();
  endfunction

  task automatic finish_case(string what);
    @(negedge core_clk);
    while (!case_done()) @(negedge core_clk);
    ring_wait(40);
    $display("[%0t] %s complete: %0d tile_out and %0d res_out beats, %0d ring reads checked", $time, what,
             tile_out_seen, res_out_seen, ring_read_seen);
  endtask

  // Ring frames sent by the bench outside the case
  function automatic void script_add(logic write, logic [7:0] address, logic [31:0] data,
                                     logic [39:0] expect_word);
    script_lines[script_build] = {24'h0, 4'h0, 3'b000, write, address, data};
    script_expect[script_build] = expect_word;
    script_build = script_build + 1;
  endfunction

  task automatic script_publish();
    script_total <= script_build;
    script_serial <= script_serial + 1;
    script_build = 0;
  endtask

  // Register checks after a ring reset, sent back to back from its assertion
  // so that one of them lands in the first cycle after the release. With no
  // results since the last core reset the status registers must read zero.
  task automatic script_after_ring_reset(bit status_zero);
    logic [39:0] status_rule;
    logic [39:0] tiles_rule;
    int          count;
    count = results_since_reset;
    status_rule = count == 0 || status_zero ? {8'h01, 32'h0} : {8'h00, 32'h0};
    tiles_rule = count == 0 ? {8'h01, 32'h0} : {8'h03, 32'(count)};
    for (int i = 0; i < 6; i++) begin
      script_add(1'b1, REG_KERNEL_ADDR, 32'h11 * (i + 1), '0);
      script_add(1'b0, REG_KERNEL_ADDR, 32'h0, 40'h4_0000_0000);
    end
    for (int round = 0; round < 2; round++) begin
      script_add(1'b0, REG_ID, 32'h0, {8'h01, ID_VALUE});
      for (int address = 1; address < 7; address++) begin
        script_add(1'b0, 8'(address), 32'h0, 40'h4_0000_0000);
      end
      script_add(1'b0, REG_KERNEL_STATUS, 32'h0, {8'h01, 32'h0});
      script_add(1'b0, REG_TILES, 32'h0, tiles_rule);
      script_add(1'b0, REG_ITERATIONS, 32'h0, status_rule);
      script_add(1'b0, REG_FLAGGED, 32'h0, status_rule);
      script_add(1'b0, REG_ERRORS, 32'h0, status_rule);
      script_add(1'b0, 8'h0c, 32'h0, {8'h01, 32'h0});
      script_add(1'b0, 8'hff, 32'h0, {8'h01, 32'h0});
    end
    script_publish();
  endtask

  // Detection beats with no header ahead of them, which a core reset must
  // leave the block dropping
  function automatic void prefix_junk(int count);
    det_prefix_build = 0;
    for (int i = 0; i < count; i++) begin
      det_prefix[i] = {28'h0, 2'b00, i == count - 1, 1'b0, pick(32'hffff_ffff), pick(32'hffff_ffff)};
      det_prefix_build = det_prefix_build + 1;
    end
  endfunction

  // Rest of a detection packet cut by a core reset
  function automatic void prefix_rest(int from);
    det_prefix_build = 0;
    for (int i = from; i < loaded_det_in && det_prefix_build < AUX_DEPTH; i++) begin
      if (det_lines[i][64]) break;
      det_prefix[det_prefix_build] = {28'h0, det_lines[i][67:0]};
      det_prefix_build = det_prefix_build + 1;
      if (det_lines[i][65]) break;
    end
  endfunction

  // Assert the chosen resets now and release them length_ns later. A core
  // reset starts the loaded case over at the release. After a ring reset
  // alone the ring frames of the case go on behind the register checks when
  // resume is set.
  task automatic pulse_reset(bit core, bit ring, real length_ns, bit tile_now, bit status_zero,
                             bit resume);
    string which;
    if (core) begin
      streams_on <= 1'b0;
      junk_valid <= 1'b1;
      out_ignore <= 1'b1;
      core_rst_n = 1'b0;
    end
    if (ring) begin
      ring_hold <= 1'b1;
      ring_rst_n = 1'b0;
      script_after_ring_reset(core || status_zero);
    end
    #(length_ns);
    if (core) begin
      start_case(tile_now);
    end else if (ring && resume) begin
      ring_hold <= 1'b0;
    end
    if (core) core_rst_n = 1'b1;
    if (ring) ring_rst_n = 1'b1;
    which = "ring";
    if (core && ring) which = "core and ring";
    else if (core) which = "core";
    $display("[%0t] note: %s reset of %0.3f ns released", $time, which, length_ns);
  endtask

  // Power-up with random port values and both resets
  task automatic power_up();
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    junk_valid <= 1'b1;
    ring_wait(2);
    checks_on <= 1'b1;
    ring_wait(6);
    random_phase();
    ring_rst_n = 1'b1;
    junk_valid <= 1'b0;
    #(real'(pick(4000)) / 1000.0);
    core_rst_n = 1'b1;
    ring_wait(6);
  endtask

  // Case positions used by the reset runs
  function automatic int first_kernel_high();
    for (int i = 0; i < loaded_ring; i++) begin
      if (ring_lines[i][40] && ring_lines[i][39:32] == REG_KERNEL_HIGH) return i;
    end
    return -1;
  endfunction

  function automatic int first_end_read();
    for (int i = 0; i < loaded_ring; i++) begin
      if (int'(ring_lines[i][47:44]) == 4) return i;
    end
    return loaded_ring;
  endfunction

  function automatic int last_tile_start();
    int start;
    start = 0;
    for (int i = 0; i + 1 < loaded_tile_in; i++) begin
      if (tile_lines[i][144]) start = i + 1;
    end
    return start;
  endfunction

  function automatic int first_tile_length();
    for (int i = 0; i < loaded_tile_in; i++) begin
      if (tile_lines[i][144]) return i + 1;
    end
    return loaded_tile_in;
  endfunction

  // A header followed by at least two detections before tlast
  function automatic int open_packet_header();
    for (int i = 0; i + 2 < loaded_det_in; i++) begin
      if (det_lines[i][64] && !det_lines[i][65] && !det_lines[i + 1][64] && !det_lines[i + 1][65] &&
          !det_lines[i + 2][64]) begin
        return i;
      end
    end
    return -1;
  endfunction

  function automatic int long_result_header();
    for (int i = 0; i < loaded_res_out; i++) begin
      if (res_expect[i][64] && !res_expect[i][65]) return i;
    end
    return -1;
  endfunction

  // Reset points
  int trigger_kind = 0;
  int trigger_value = 0;

  function automatic bit trigger_hit();
    case (trigger_kind)
      1: return tile_in_epoch == epoch && tile_in_accepted >= trigger_value;
      2: return det_in_epoch == epoch && det_in_accepted >= trigger_value;
      3: return tile_out_epoch == epoch && tile_out_seen >= trigger_value;
      4: return res_out_epoch == epoch && res_out_seen >= trigger_value;
      5: return ring_epoch == epoch && ring_sent >= trigger_value;
      default: return 1'b0;
    endcase
  endfunction

  task automatic reach(string what, int kind, int value);
    longint start;
    trigger_kind = kind;
    trigger_value = value;
    start = core_cycle;
    @(negedge core_clk);
    while (!trigger_hit()) begin
      @(negedge core_clk);
      if (core_cycle - start > 400000 || case_done()) begin
        sequence_error($sformatf("reset point '%s' never reached", what));
        finish_run(1'b1);
      end
    end
    $display("[%0t] note: reset point '%s' reached", $time, what);
  endtask

  // Minimum reset length, or up to three ring cycles more
  function automatic real reset_length(bit minimum);
    if (minimum) return 50.015;
    return 50.015 + real'(pick(30000)) / 1000.0;
  endfunction

  // Core reset in mid-traffic
  task automatic run_core_resets();
    int header;
    int result_header;
    for (int point = 0; point < 5; point++) begin
      start_case(1'b0);
      case (point)
        0: begin
          tile_in_stop <= 1000;
          reach("mid tile_in", 1, 1000);
          core_wait(10);
          prefix_junk(2);
        end
        1: begin
          reach("mid loop", 1, first_tile_length());
          core_wait(100);
          if (tile_out_seen != 0) sequence_error("loop ended within 100 cycles of the load");
          prefix_junk(2);
        end
        2: begin
          tile_out_stop <= 700;
          reach("mid drain", 3, 700);
          core_wait(20);
          prefix_junk(2);
        end
        3: begin
          header = open_packet_header();
          if (header < 0) begin
            sequence_error("case has no detection packet of three beats or more");
            finish_run(1'b1);
          end
          det_in_stop <= header + 2;
          reach("mid det_in packet", 2, header + 2);
          core_wait(20);
          prefix_rest(header + 2);
        end
        default: begin
          result_header = long_result_header();
          if (result_header < 0) begin
            sequence_error("case has no results packet of two beats or more");
            finish_run(1'b1);
          end
          res_out_stop <= result_header + 1;
          reach("mid res_out packet", 4, result_header + 1);
          core_wait(20);
          prefix_junk(1);
        end
      endcase
      random_phase();
      pulse_reset(1'b1, 1'b0, reset_length(1'b0), 1'b1, 1'b0, 1'b0);
      finish_case("case after core reset");
    end
  endtask

  // The poll that follows a kernel write shows whether it is still pending
  task automatic report_pending();
    int last_answer;
    last_answer = poll_answer_id;
    for (int i = 0; i < 6 && poll_answer_id == last_answer; i++) ring_wait(1);
    if (poll_answer_id == last_answer) begin
      $display("[%0t] note: no KERNEL_STATUS poll answered before the reset", $time);
    end else begin
      $display("[%0t] note: KERNEL_STATUS poll before the reset read pending %b", $time, poll_answer_pending);
    end
  endtask

  // Ring reset in mid-traffic
  task automatic run_ring_resets();
    int high;
    high = first_kernel_high();
    if (high < 0) begin
      sequence_error("case writes no kernel word");
      finish_run(1'b1);
    end

    // In the set-up, with a kernel write pending. The block keeps what it
    // holds on det_in through a ring reset, so the input streams wait for the
    // second start of the case.
    start_case(1'b0);
    tile_in_stop <= 0;
    det_in_stop <= 0;
    reach("kernel write pending", 5, high + 1);
    report_pending();
    random_phase();
    pulse_reset(1'b0, 1'b1, reset_length(1'b0), 1'b0, 1'b1, 1'b0);
    while (script_sent != script_total || script_seen != script_serial) @(negedge core_clk);
    ring_wait(4);

    // The whole case again, with a ring reset while its last tile runs
    start_case(1'b0);
    reach("last tile in flight", 1, last_tile_start() + 500);
    reach("ring set-up sent", 5, first_end_read());
    random_phase();
    pulse_reset(1'b0, 1'b1, reset_length(1'b0), 1'b0, 1'b0, 1'b1);
    finish_case("case with a ring reset in its last tile");
  endtask

  // Both resets together in mid-traffic
  task automatic run_both_resets();
    int high;
    high = first_kernel_high();
    if (high < 0) begin
      sequence_error("case writes no kernel word");
      finish_run(1'b1);
    end

    start_case(1'b0);
    reach("kernel write pending", 5, high + 1);
    report_pending();
    random_phase();
    prefix_junk(2);
    pulse_reset(1'b1, 1'b1, reset_length(1'b0), 1'b0, 1'b1, 1'b0);
    finish_case("case after both resets in the set-up");

    start_case(1'b0);
    tile_out_stop <= 700;
    reach("mid drain", 3, 700);
    core_wait(20);
    random_phase();
    prefix_junk(2);
    pulse_reset(1'b1, 1'b1, reset_length(1'b0), 1'b0, 1'b1, 1'b0);
    finish_case("case after both resets in the drain");
  endtask

  // Probe tile: samples small enough that a threshold of 0x7f00 or more stops
  // the loop at once, so the tile leaves unchanged and its results carry no
  // targets and no flags. A torn copy of the two thresholds used (0x7f00 and
  // 0x8000) can fall below the samples' magnitudes and would show.
  function automatic void build_probe(logic [15:0] number, logic [15:0] threshold, bit tile_now,
                                      int tiles_before);
    logic [127:0] data;
    logic [63:0]  record;
    int           detections;
    ring_lines[0] = {24'd0, 4'h0, 3'b000, 1'b1, REG_THRESHOLD, 16'h0, threshold};
    ring_lines[1] = {24'd0, 4'h5, 3'b000, 1'b0, REG_ID, 32'h0};
    ring_lines[2] = {24'd20, 4'h4, 3'b000, 1'b0, REG_TILES, 32'h0};
    ring_lines[3] = {24'd0, 4'h0, 3'b000, 1'b0, REG_ITERATIONS, 32'h0};
    ring_lines[4] = {24'd0, 4'h0, 3'b000, 1'b0, REG_FLAGGED, 32'h0};
    ring_lines[5] = {24'd0, 4'h0, 3'b000, 1'b0, REG_ERRORS, 32'h0};
    ring_expect[0] = {8'h01, ID_VALUE};
    ring_expect[1] = {8'h01, 32'(tiles_before + 1)};
    ring_expect[2] = {8'h01, 32'h0};
    ring_expect[3] = {8'h01, 32'h0};
    ring_expect[4] = {8'h01, 32'h0};
    loaded_ring = 6;
    loaded_reads = 5;

    for (int beat = 0; beat < TILE_BEATS; beat++) begin
      for (int lane = 0; lane < 4; lane++) begin
        data[32 * lane +: 32] = {16'($signed(12'(pick(4096)))), 16'($signed(12'(pick(4096))))};
      end
      tile_lines[beat] = {24'h0, 4'h0, 3'b000, beat == TILE_BEATS - 1, number, data};
      tile_expect[beat] = {3'b000, beat == TILE_BEATS - 1, number, data};
    end
    if (!tile_now) begin
      tile_lines[0][175:148] = {24'd1, 4'h6};
    end
    loaded_tile_in = TILE_BEATS;
    loaded_tile_out = TILE_BEATS;
    loaded_tiles = 1;
    loaded_plays = 1;

    detections = 1 + pick(4);
    det_lines[0] = {24'h0, 4'h0, 2'b00, 1'b0, 1'b1, 16'(pick(65536)), pick(32'hffff_ffff), number};
    res_expect[0] = {2'b00, 1'b0, 1'b1, 24'h0, 8'h00, 9'(detections), 7'd0, number};
    for (int i = 1; i <= detections; i++) begin
      record = {pick(32'hffff_ffff), pick(32'hffff_ffff)};
      det_lines[i] = {24'h0, 4'h0, 2'b00, i == detections, 1'b0, record};
      res_expect[i] = {2'b00, i == detections, 1'b0, 2'b10, 11'h0, 3'b000, record[47:0]};
    end
    loaded_det_in = detections + 1;
    loaded_res_out = detections + 1;
  endfunction

  // Minimum-length resets swept over the cycles of a configuration copy.
  // The copies start again from idle when a reset ends, so every point starts
  // SWEEP_SPACING ring cycles after the previous release, and the swept offset
  // then falls on the same cycle of a copy each time.
  localparam int SWEEP_SPACING = 800;

  task automatic run_reset_sweep();
    logic [15:0] number;
    logic [15:0] threshold;
    bit          core;
    bit          ring;
    int          tiles_before;
    longint      release_cycle;
    number = 16'hfff8;

    build_probe(number, 16'h8000, 1'b0, 0);
    start_case(1'b0);
    release_cycle = ring_cycle;
    finish_case("first probe tile");
    tiles_before = 1;

    for (int kind = 0; kind < 3; kind++) begin
      core = kind != 1;
      ring = kind != 0;
      for (int point = 0; point < sweep_points; point++) begin
        threshold = point % 2 == 1 ? 16'h7f00 : 16'h8000;
        number = number + 1;
        if (ring_cycle >= release_cycle + longint'(SWEEP_SPACING)) begin
          sequence_error($sformatf("sweep point %0d starts %0d ring cycles after the last release", point,
                                   ring_cycle - release_cycle));
        end
        while (ring_cycle < release_cycle + longint'(SWEEP_SPACING)) @(negedge core_clk);

        // New threshold and a kernel write, then the reset the swept number of
        // ring cycles after the threshold write
        script_add(1'b1, REG_THRESHOLD, {16'h0, threshold}, '0);
        script_add(1'b1, REG_KERNEL_ADDR, 32'(pick(128)), '0);
        script_add(1'b1, REG_KERNEL_LOW, pick(32'hffff_ffff), '0);
        script_add(1'b1, REG_KERNEL_HIGH, pick(32'hffff_ffff), '0);
        script_publish();
        @(negedge core_clk);
        while (script_seen != script_serial || script_sent < 1) @(negedge core_clk);
        ring_wait(point);
        random_phase();

        if (core) tiles_before = 0;
        build_probe(number, threshold, core && !ring, tiles_before);
        prefix_junk(1 + pick(3));
        if (core) begin
          pulse_reset(1'b1, ring, reset_length(1'b1), !ring, 1'b1, 1'b0);
          release_cycle = ring_cycle;
        end else begin
          pulse_reset(1'b0, 1'b1, reset_length(1'b1), 1'b0, 1'b1, 1'b0);
          release_cycle = ring_cycle;
          while (script_sent != script_total || script_seen != script_serial) @(negedge core_clk);
          det_prefix_build = 0;
          start_case(1'b0);
        end
        finish_case($sformatf("probe tile %04h after reset kind %0d at point %0d", number, kind, point));
        tiles_before = tiles_before + 1;
      end
    end
  endtask

  // Threshold raised while a long core reset is held. The core holds a low
  // threshold from before the reset. The new one is written more than 25 ring
  // cycles before the release, so it applies to the probe tile offered at the
  // release, which must then leave unchanged. A tile taken before a copy made
  // after the reset would be cleaned with the low threshold.
  localparam logic [15:0] LOW_THRESHOLD = 16'h0400;

  task automatic send_script();
    script_publish();
    @(negedge core_clk);
    while (script_seen != script_serial || script_sent < 1) @(negedge core_clk);
  endtask

  task automatic run_threshold_in_core_reset(logic [15:0] number);
    script_add(1'b1, REG_THRESHOLD, {16'h0, LOW_THRESHOLD}, '0);
    send_script();
    ring_wait(30);

    build_probe(number, 16'h8000, 1'b1, 0);
    streams_on <= 1'b0;
    junk_valid <= 1'b1;
    out_ignore <= 1'b1;
    random_phase();
    core_rst_n = 1'b0;
    ring_wait(8);
    script_add(1'b1, REG_THRESHOLD, {16'h0, 16'h8000}, '0);
    send_script();
    ring_wait(30);

    random_phase();
    start_case(1'b1);
    core_rst_n = 1'b1;
    $display("[%0t] note: core reset with a THRESHOLD write inside it released", $time);
    finish_case($sformatf("probe tile %04h after a threshold write inside a core reset", number));
  endtask

  // Random traffic with no expected streams: ring writes and reads of every
  // register (kernel words and configuration included), tile packets of
  // random length and detection beats with random headers
  function automatic void build_random_traffic();
    int          line;
    int          length;
    logic [15:0] number;
    logic [7:0]  address;

    // A high threshold keeps the loops short, so that drains and results
    // packets are under way when the resets come
    ring_lines[0] = {24'h0, 4'h0, 3'b000, 1'b1, REG_THRESHOLD, 16'h0, 16'hb000 + 16'(pick(16'h5000))};
    for (int i = 1; i < 300; i++) begin
      address = 8'(pick(16));
      if (address == REG_THRESHOLD) address = REG_SIDELOBE;
      ring_lines[i] = {24'(pick(3)), 4'(pick(4) == 0 ? 2 : 0), 3'b000, 1'(pick(4) != 0), address,
                       pick(32'hffff_ffff)};
    end
    for (int i = 0; i < 300; i++) begin
      ring_expect[i] = '0;
    end
    loaded_ring = 300;
    loaded_reads = 0;
    for (int i = 0; i < 300; i++) begin
      if (!ring_lines[i][40]) loaded_reads++;
    end

    line = 0;
    while (line < 6000) begin
      length = pick(3) == 0 ? 1 + pick(2200) : TILE_BEATS;
      number = 16'(pick(8));
      for (int beat = 0; beat < length && line < TILE_DEPTH; beat++) begin
        tile_lines[line] = {24'h0, 4'h0, 3'b000, beat == length - 1,
                            beat == 0 ? number : 16'(pick(65536)),
                            pick(32'hffff_ffff), pick(32'hffff_ffff), pick(32'hffff_ffff), pick(32'hffff_ffff)};
        line++;
      end
    end
    tile_lines[0][175:148] = {24'd1, 4'h6};
    loaded_tile_in = line;

    for (int i = 0; i < 600; i++) begin
      det_lines[i] = {24'h0, 4'h0, 2'b00, 1'(pick(8) == 0), 1'(pick(10) == 0), pick(32'hffff_ffff),
                      16'(pick(65536)), 16'(pick(8))};
    end
    loaded_det_in = 600;
    loaded_tile_out = 0;
    loaded_res_out = 0;
    loaded_tiles = 0;
    loaded_plays = 1;
  endfunction

  // Both resets, asserted and released at unrelated times, on a state left
  // by random traffic
  task automatic run_random_start();
    real gap;
    build_random_traffic();
    start_case(1'b0);
    compare_on <= 1'b0;
    core_wait(4000 + pick(8000));
    $display("[%0t] note: random traffic took %0d tile_in, %0d det_in beats and %0d ring frames, gave %0d tile_out and %0d res_out beats",
             $time, tile_in_accepted, det_in_accepted, ring_sent, tile_out_seen, res_out_seen);

    streams_on <= 1'b0;
    junk_valid <= 1'b1;
    out_ignore <= 1'b1;
    ring_hold <= 1'b1;
    random_phase();
    core_rst_n = 1'b0;
    gap = real'(pick(30000)) / 1000.0;
    #(gap);
    ring_rst_n = 1'b0;
    script_after_ring_reset(1'b1);
    #(reset_length(1'b1));
    ring_rst_n = 1'b1;
    $display("[%0t] note: ring reset released, asserted %0.3f ns after the core reset", $time, gap);
    ring_wait(4 + pick(8));
    random_phase();
    load_case(case_name);
    start_case(1'b0);
    core_rst_n = 1'b1;
    $display("[%0t] note: core reset released", $time);
    finish_case($sformatf("case %s after random traffic and resets", case_name));
  endtask

  // Both resets at their minimum length with the streams idle, before a
  // chained reset test, which then starts the case itself
  task automatic quiet_reset();
    streams_on <= 1'b0;
    junk_valid <= 1'b1;
    out_ignore <= 1'b1;
    ring_hold <= 1'b1;
    random_phase();
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #(reset_length(1'b1));
    junk_valid <= 1'b0;
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    ring_wait(6);
    $display("[%0t] note: core and ring reset of %0.3f ns released before a chained reset test", $time,
             reset_length(1'b1));
  endtask

  // A case chained after the run's test (+then=CASE,...), played in full after
  // both resets at their minimum length. Written TEST:CASE, the reset test TEST
  // (core_reset, ring_reset or both_reset) runs on the case instead, after both
  // resets that leave the streams idle, as it would at the start of a run.
  task automatic run_chained(string item);
    string test;
    string name;
    test = "case";
    name = item;
    for (int i = 0; i < item.len(); i++) begin
      if (item.getc(i) == 8'h3a) begin
        test = item.substr(0, i - 1);
        name = item.substr(i + 1, item.len() - 1);
      end
    end
    if ((test != "case" && test != "core_reset" && test != "ring_reset" && test != "both_reset") ||
        name == "") begin
      sequence_error($sformatf("+then: '%s' is not CASE or TEST:CASE with a reset test", item));
      finish_run(1'b1);
    end
    load_case(name);
    if (test == "case") begin
      pulse_reset(1'b1, 1'b1, reset_length(1'b0), 1'b0, 1'b1, 1'b0);
      finish_case($sformatf("case %s after both resets", name));
    end else begin
      quiet_reset();
      case (test)
        "core_reset": run_core_resets();
        "ring_reset": run_ring_resets();
        default: run_both_resets();
      endcase
    end
  endtask

  // Main sequence
  initial begin
    wait (options_ready);
    if (case_name == "") begin
      case_name = "edges";
      if (test_name == "workload") case_name = "workload";
    end
    if (cycle_budget == 0) begin
      cycle_budget = 250000;
      if (test_name == "core_reset") cycle_budget = 500000;
      if (test_name == "both_reset") cycle_budget = 300000;
      if (test_name == "reset_sweep") cycle_budget = 100000 + 24000 * sweep_points;
    end
    $display("gse_tb: test %s, case %s, seed %0d, stall %0d%%, core period %0.3f ns", test_name, case_name,
             seed, stall_percent, core_period_ns);

    power_up();

    case (test_name)
      "core_reset": begin
        load_case(case_name);
        run_core_resets();
      end
      "ring_reset": begin
        load_case(case_name);
        run_ring_resets();
      end
      "both_reset": begin
        load_case(case_name);
        run_both_resets();
      end
      "random_start": begin
        run_random_start();
      end
      "reset_sweep": begin
        run_reset_sweep();
        load_case(case_name);
        pulse_reset(1'b1, 1'b1, reset_length(1'b0), 1'b0, 1'b1, 1'b0);
        finish_case("case after the sweep");
        run_threshold_in_core_reset(16'h0100);
      end
      default: begin
        figures_on <= test_name == "workload";
        load_case(case_name);
        start_case(1'b0);
        finish_case($sformatf("case %s", case_name));
      end
    endcase

    // Further cases of the run, each after both resets at their minimum length
    begin
      int start;
      start = 0;
      for (int i = 0; i <= then_name.len(); i++) begin
        if (i == then_name.len() || then_name.getc(i) == 8'h2c) begin
          if (i > start) run_chained(then_name.substr(start, i - 1));
          start = i + 1;
        end
      end
    end

    if (test_name == "workload") begin
      $display("FIGURE tile_cycles %0d", tile_max_cycles);
      if (tile_max_cycles > TILE_LIMIT) begin
        sequence_error($sformatf("longest tile took %0d core cycles, above %0d", tile_max_cycles, TILE_LIMIT));
      end
      if (tiles_timed != case_tiles) begin
        sequence_error($sformatf("%0d of %0d tiles timed", tiles_timed, case_tiles));
      end
    end
    $display("FIGURE cycles %0d", core_cycle);
    finish_run(1'b0);
  end

endmodule
