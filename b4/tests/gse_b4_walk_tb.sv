// Walk measurement on the engine alone. We load a tile of small samples with
// one peak at +range and +doppler and zero kernels, so every iteration finds
// the same target and leaves the tile as it was, and we count bank edges from
// the last search read, P of every window word and the cycles an iteration.
// Inputs change on the falling edge, away from the gated clocks.
`timescale 1ns/1ps
module gse_b4_walk_tb;

  localparam int Iterations = 4;

  logic clk = 1'b0;
  logic reset;

  always #0.533333 clk = !clk;

  // Engine
  logic         loop_start;
  logic         loop_done;
  logic         target_valid;
  logic [5:0]   target_iteration;
  logic [6:0]   target_range;
  logic [5:0]   target_doppler;
  logic         stream_owner;
  logic         stream_valid;
  logic         stream_write;
  logic [2:0]   stream_bank;
  logic [7:0]   stream_address;
  logic [127:0] stream_write_data;
  logic         stream_read_valid;
  logic [127:0] stream_read_data;
  logic         kernel_write_valid;
  logic [6:0]   kernel_write_address;
  logic         kernel_write_done;

  gse_engine #(
    .LANES (2)
  ) dut (
    .clk                    (clk),
    .reset                  (reset),
    .scan_en                (1'b0),
    .loop_start             (loop_start),
    .loop_threshold         (16'd100),
    .loop_done              (loop_done),
    .target_valid           (target_valid),
    .target_iteration       (target_iteration),
    .target_range           (target_range),
    .target_doppler         (target_doppler),
    .target_magnitude       (),
    .target_sample          (),
    .target_range_offset    (),
    .target_doppler_offset  (),
    .cube_stream_owner      (stream_owner),
    .cube_stream_valid      (stream_valid),
    .cube_stream_write      (stream_write),
    .cube_stream_bank       (stream_bank),
    .cube_stream_address    (stream_address),
    .cube_stream_write_data (stream_write_data),
    .cube_stream_read_valid (stream_read_valid),
    .cube_stream_read_data  (stream_read_data),
    .kernel_write_valid     (kernel_write_valid),
    .kernel_write_address   (kernel_write_address),
    .kernel_write_data      (64'd0),
    .kernel_write_done      (kernel_write_done)
  );

  int peak_range;
  int peak_doppler;
  int errors = 0;

  function automatic logic [127:0] beat_word(int beat);
    logic [127:0] word;
    for (int lane = 0; lane < 4; lane++) begin
      word[32 * lane +: 32] = {16'((beat + lane) % 29), 16'((7 * beat + lane) % 61)};
    end
    if (beat == peak_range * 16 + peak_doppler / 4) begin
      word[32 * (peak_doppler % 4) +: 32] = {16'd0, 16'sd1000};
    end
    return word;
  endfunction

  // Window words of the peak, by wide bank and address
  bit in_window [4][256];

  initial begin
    if (!$value$plusargs("range=%d", peak_range)) peak_range = 0;
    if (!$value$plusargs("doppler=%d", peak_doppler)) peak_doppler = 10;
    for (int r = peak_range - 8; r < peak_range + 8; r++) begin
      for (int d = peak_doppler - 8; d < peak_doppler + 8; d++) begin
        if (r >= 0 && r < 128) begin
          in_window[(r % 8) / 2][16 * (r / 8) + ((d + 64) % 64) / 4] = 1'b1;
        end
      end
    end
  end

  // Bank edges. A request held in the bank registers is taken by the bank at
  // the next edge, which is counted from the bank's capture of the last search
  // read (edge 0).
  int  edge_count = -1;
  int  iteration = -1;
  int  first_read_edge [Iterations];
  int  first_write_edge [Iterations];
  int  read_edge [4][256];
  int  reads [Iterations];
  int  writes [Iterations];
  int  p_min = 1000;
  int  p_max = 0;
  bit  walking = 1'b0;

  always @(posedge clk) begin
    if (dut.u_cube.last_search_read) begin
      edge_count = 0;
      iteration++;
      walking = iteration < Iterations;
      if (walking) begin
        first_read_edge[iteration]  = -1;
        first_write_edge[iteration] = -1;
        reads[iteration]            = 0;
        writes[iteration]           = 0;
        foreach (read_edge[b, a]) read_edge[b][a] = -1;
      end
    end else if (edge_count >= 0) begin
      edge_count++;
    end
    for (int b = 0; b < 4; b++) begin
      if (walking && !stream_owner && dut.u_cube.request_enable[b] && dut.u_cube.request_enable != 4'hf) begin
        automatic int a = dut.u_cube.request_address[b];
        if (!in_window[b][a]) begin
          $display("ERROR: iteration %0d: bank %0d address %0d outside the window", iteration, b, a);
          errors++;
        end
        if (!dut.u_cube.request_write[b]) begin
          if (read_edge[b][a] >= 0) begin
            $display("ERROR: iteration %0d: bank %0d address %0d read twice", iteration, b, a);
            errors++;
          end
          read_edge[b][a] = edge_count;
          reads[iteration]++;
          if (first_read_edge[iteration] < 0) first_read_edge[iteration] = edge_count;
        end else begin
          if (read_edge[b][a] < 0) begin
            $display("ERROR: iteration %0d: bank %0d address %0d written before its read", iteration, b, a);
            errors++;
          end else begin
            p_min = (edge_count - read_edge[b][a]) < p_min ? edge_count - read_edge[b][a] : p_min;
            p_max = (edge_count - read_edge[b][a]) > p_max ? edge_count - read_edge[b][a] : p_max;
            read_edge[b][a] = -2;
          end
          writes[iteration]++;
          if (first_write_edge[iteration] < 0) first_write_edge[iteration] = edge_count;
        end
      end
    end
  end

  // Cycles between the decisions of successive iterations
  longint cycle = 0;
  longint decision_cycle [Iterations];

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (target_valid && target_iteration < Iterations) begin
      decision_cycle[target_iteration] <= cycle;
    end
  end

  // Stream port
  task automatic stream_beat(input bit write, input int beat);
    stream_valid      <= 1'b1;
    stream_write      <= write;
    stream_bank       <= 3'((beat / 16) % 8);
    stream_address    <= 8'(16 * (beat / 128) + beat % 16);
    stream_write_data <= beat_word(beat);
    @(negedge clk);
  endtask

  int words_in_window;
  int read_back;

  always @(negedge clk) begin
    if (stream_read_valid) begin
      if (stream_read_data !== beat_word(read_back)) begin
        $display("ERROR: beat %0d read back as %h, not %h (%0t)", read_back, stream_read_data, beat_word(read_back), $time);
        errors++;
      end
      read_back++;
    end
  end

  initial begin
    reset              = 1'b1;
    loop_start         = 1'b0;
    stream_owner       = 1'b1;
    stream_valid       = 1'b0;
    stream_write       = 1'b0;
    kernel_write_valid = 1'b0;
    repeat (4) @(negedge clk);
    reset <= 1'b0;
    @(negedge clk);

    // Zero kernels
    for (int a = 0; a < 128; a++) begin
      kernel_write_valid   <= 1'b1;
      kernel_write_address <= 7'(a);
      do @(negedge clk); while (!kernel_write_done);
      kernel_write_valid <= 1'b0;
      @(negedge clk);
    end

    // Load, loop, read back
    for (int beat = 0; beat < 2048; beat++) stream_beat(1'b1, beat);
    stream_valid <= 1'b0;
    @(negedge clk);
    stream_owner <= 1'b0;
    @(negedge clk);
    loop_start <= 1'b1;
    @(negedge clk);
    loop_start <= 1'b0;
    do @(negedge clk); while (!loop_done);
    stream_owner <= 1'b1;
    @(negedge clk);
    read_back = 0;
    for (int beat = 0; beat < 2048; beat++) stream_beat(1'b0, beat);
    stream_valid <= 1'b0;
    repeat (8) @(negedge clk);

    // Report
    words_in_window = 0;
    foreach (in_window[b, a]) words_in_window += in_window[b][a];
    if (read_back != 2048) begin
      $display("ERROR: %0d beats read back", read_back);
      errors++;
    end
    if (target_range != 7'(peak_range) || target_doppler != 6'(peak_doppler)) begin
      $display("ERROR: target at (%0d, %0d)", target_range, target_doppler);
      errors++;
    end
    for (int n = 0; n < Iterations; n++) begin
      if (reads[n] != words_in_window || writes[n] != words_in_window) begin
        $display("ERROR: iteration %0d: %0d reads and %0d writes of %0d words", n, reads[n], writes[n],
                 words_in_window);
        errors++;
      end
    end
    $display("range %0d doppler %0d: first read at edge %0d, first write at edge %0d, P %0d to %0d, %0d words",
             peak_range, peak_doppler, first_read_edge[0], first_write_edge[0], p_min, p_max, words_in_window);
    $display("range %0d doppler %0d: %0d cycles an iteration", peak_range, peak_doppler,
             decision_cycle[2] - decision_cycle[1]);
    if (errors == 0) begin
      $display("WALK PASS");
    end else begin
      $display("WALK FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule
