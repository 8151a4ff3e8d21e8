// Unit bench of the engine's cube, loader path, drain path and window walk
`timescale 1ns / 1ps

module gse_cube_unit_tb;

  localparam int TILE_BEATS   = 2048;
  localparam int KERNEL_WORDS = 128;
  localparam int LOOP_LIMIT   = 40000;
  localparam int CYCLE_LIMIT  = 1000000;
  localparam int READ_LATENCY = 3;

  // Clock and reset
  logic clk = 1'b0;
  logic reset;

  always #1 clk = ~clk;

  int cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Engine ports
  logic         loop_start;
  logic [15:0]  loop_threshold;
  logic         loop_done;
  logic         target_valid;
  logic [5:0]   target_iteration;
  logic [6:0]   target_range;
  logic [5:0]   target_doppler;
  logic [15:0]  target_magnitude;
  logic [31:0]  target_sample;
  logic [2:0]   target_range_offset;
  logic [2:0]   target_doppler_offset;
  logic         cube_stream_owner;
  logic         cube_stream_valid;
  logic         cube_stream_write;
  logic [2:0]   cube_stream_bank;
  logic [7:0]   cube_stream_address;
  logic [127:0] cube_stream_write_data;
  logic         cube_stream_read_valid;
  logic [127:0] cube_stream_read_data;
  logic         kernel_write_valid;
  logic [6:0]   kernel_write_address;
  logic [63:0]  kernel_write_data;
  logic         kernel_write_done;

  gse_engine #(
    .LANES (2)
  ) dut (
    .clk                    (clk),
    .reset                  (reset),
    .scan_en                (1'b0),
    .loop_start             (loop_start),
    .loop_threshold         (loop_threshold),
    .loop_done              (loop_done),
    .target_valid           (target_valid),
    .target_iteration       (target_iteration),
    .target_range           (target_range),
    .target_doppler         (target_doppler),
    .target_magnitude       (target_magnitude),
    .target_sample          (target_sample),
    .target_range_offset    (target_range_offset),
    .target_doppler_offset  (target_doppler_offset),
    .cube_stream_owner      (cube_stream_owner),
    .cube_stream_valid      (cube_stream_valid),
    .cube_stream_write      (cube_stream_write),
    .cube_stream_bank       (cube_stream_bank),
    .cube_stream_address    (cube_stream_address),
    .cube_stream_write_data (cube_stream_write_data),
    .cube_stream_read_valid (cube_stream_read_valid),
    .cube_stream_read_data  (cube_stream_read_data),
    .kernel_write_valid     (kernel_write_valid),
    .kernel_write_address   (kernel_write_address),
    .kernel_write_data      (kernel_write_data),
    .kernel_write_done      (kernel_write_done)
  );

  // Logical cube image
  // We peek into the SRAM models rather than read through the stream port,
  // because the port belongs to the engine for the whole loop and we want the
  // image after every iteration. The drain below reads through the port.
`ifdef CUBE_WIDE
  function automatic logic [31:0] cube_sample(input int r, input int d);
    logic [255:0] word;
    int           address;
    address = 16 * (r / 8) + d / 4;
    case ((r % 8) / 2)
      0:       word = dut.u_cube.g_bank[0].u_bank.u_memory.u_ram.memory[address];
      1:       word = dut.u_cube.g_bank[1].u_bank.u_memory.u_ram.memory[address];
      2:       word = dut.u_cube.g_bank[2].u_bank.u_memory.u_ram.memory[address];
      default: word = dut.u_cube.g_bank[3].u_bank.u_memory.u_ram.memory[address];
    endcase
    return word[32 * (4 * (r % 2) + d % 4) +: 32];
  endfunction
`else
  function automatic logic [31:0] cube_sample(input int r, input int d);
    logic [127:0] word;
    int           address;
    address = 16 * (r / 8) + d / 4;
    case (r % 8)
      0:       word = dut.u_cube.g_bank[0].u_bank.u_memory.u_ram.memory[address];
      1:       word = dut.u_cube.g_bank[1].u_bank.u_memory.u_ram.memory[address];
      2:       word = dut.u_cube.g_bank[2].u_bank.u_memory.u_ram.memory[address];
      3:       word = dut.u_cube.g_bank[3].u_bank.u_memory.u_ram.memory[address];
      4:       word = dut.u_cube.g_bank[4].u_bank.u_memory.u_ram.memory[address];
      5:       word = dut.u_cube.g_bank[5].u_bank.u_memory.u_ram.memory[address];
      6:       word = dut.u_cube.g_bank[6].u_bank.u_memory.u_ram.memory[address];
      default: word = dut.u_cube.g_bank[7].u_bank.u_memory.u_ram.memory[address];
    endcase
    return word[32 * (d % 4) +: 32];
  endfunction
`endif

  // Output files
  string stimulus;
  string out;
  int    dump;
  int    timing;
  int    errors = 0;

  task automatic fail(input string message);
    errors++;
    $display("ERROR at cycle %0d: %s", cycle, message);
    $fdisplay(dump, "error %s", message);
  endtask

  task automatic write_image(input string label);
    $fdisplay(dump, "image %s", label);
    for (int r = 0; r < 128; r++) begin
      for (int d = 0; d < 64; d++) begin
        $fwrite(dump, "%h", cube_sample(r, d));
      end
      $fwrite(dump, "\n");
    end
  endtask

  // A run that waits for ever fails here
  always @(posedge clk) begin
    if (cycle == CYCLE_LIMIT) begin
      fail("the run did not end within its cycle budget");
      $fclose(dump);
      $fatal(1, "cycle budget used up");
    end
  end

  // Random gaps, from a generator of our own so that every simulator draws the
  // same sequence for the same seed
  logic [31:0] lfsr = 32'h1;

  function automatic bit gap(input int percent);
    lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
    return (lfsr % 100) < percent;
  endfunction

  // Targets. The cube is read at the falling edge, after every write of the
  // rising edge has landed, and the image after an iteration is taken when the
  // next target is reported, long after that iteration's last write.
  int targets;
  bit loop_running;

  always @(negedge clk) begin
    if (reset === 1'b0 && target_valid === 1'b1) begin
      if (!loop_running) begin
        fail("target reported outside a loop");
      end
      if (target_iteration != 6'(targets)) begin
        fail($sformatf("target iteration %0d, expected %0d", target_iteration, targets));
      end
      if (targets > 0) begin
        write_image($sformatf("iteration %0d", targets - 1));
      end
      $fdisplay(dump, "target %0d %0d %0d %04h %08h %0d %0d", target_iteration, target_range,
                target_doppler, target_magnitude, target_sample, target_range_offset,
                target_doppler_offset);
      targets++;
    end
  end

  // Stream reads return exactly three cycles after the request
  int           request_cycles [$];
  logic [127:0] read_beats [$];

  always @(posedge clk) begin
    if (reset === 1'b0) begin
      if (cube_stream_valid && !cube_stream_write) begin
        request_cycles.push_back(cycle);
      end
      if (cube_stream_read_valid === 1'b1) begin
        if (request_cycles.size() == 0) begin
          fail("stream read data without a request");
        end else begin
          int requested;
          requested = request_cycles.pop_front();
          if (cycle - requested != READ_LATENCY) begin
            fail($sformatf("stream read data %0d cycles after its request", cycle - requested));
          end
          read_beats.push_back(cube_stream_read_data);
        end
      end else if (cube_stream_read_valid !== 1'b0) begin
        fail("stream read valid unknown");
      end
      if (request_cycles.size() > 0 && cycle - request_cycles[0] > READ_LATENCY) begin
        fail("stream read request without data");
        void'(request_cycles.pop_front());
      end
    end
  end

  // Port drivers
  task automatic idle_port;
    cube_stream_valid      <= 1'b0;
    cube_stream_write      <= 1'b0;
    cube_stream_bank       <= 3'(cycle);
    cube_stream_address    <= 8'(cycle * 7);
    cube_stream_write_data <= {4{32'(cycle) ^ 32'hdead_beef}};
  endtask

  // Kernel words, each held until the engine takes it
  task automatic write_kernels(input int set);
    logic [63:0] words [KERNEL_WORDS];
    $readmemh($sformatf("%s/kernel_%0d.hex", stimulus, set), words);
    for (int a = 0; a < KERNEL_WORDS; a++) begin
      kernel_write_valid   <= 1'b1;
      kernel_write_address <= 7'(a);
      kernel_write_data    <= words[a];
      @(posedge clk);
      while (kernel_write_done !== 1'b1) begin
        @(posedge clk);
      end
      kernel_write_valid <= 1'b0;
      @(posedge clk);
    end
  endtask

  // Load, one write a beat in beat order, as the loader makes them
  bit image_pending;

  task automatic load_tile(input int tile_index, input int beats, input int gap_percent);
    logic [127:0] tile [TILE_BEATS];
    $readmemh($sformatf("%s/tile_%0d.hex", stimulus, tile_index), tile);
    for (int b = 0; b < beats; b++) begin
      while (gap(gap_percent)) begin
        idle_port();
        @(posedge clk);
      end
      cube_stream_valid      <= 1'b1;
      cube_stream_write      <= 1'b1;
      cube_stream_bank       <= 3'(b / 16);
      cube_stream_address    <= 8'(16 * (b / 128) + b % 16);
      cube_stream_write_data <= tile[b];
      @(posedge clk);
    end
    idle_port();
    image_pending = 1'b1;
  endtask

  // CLEAN loop, with the tile control's hand-over: the port is given up two
  // cycles after the last write and the loop starts three cycles later
  task automatic run_loop(input int threshold);
    int start;
    @(posedge clk);
    cube_stream_owner <= 1'b0;
    repeat (3) @(posedge clk);
    loop_start     <= 1'b1;
    loop_threshold <= 16'(threshold);
    targets        = 0;
    loop_running   = 1'b1;
    start          = cycle;
    if (image_pending) begin
      @(negedge clk);
      write_image("load");
      image_pending = 1'b0;
    end
    $fdisplay(dump, "loop %0d", threshold);
    @(posedge clk);
    loop_start <= 1'b0;
    while (loop_done !== 1'b1) begin
      if (cycle - start > LOOP_LIMIT) begin
        fail("no loop_done");
        break;
      end
      @(posedge clk);
    end
    $fdisplay(timing, "loop cycles %0d targets %0d", cycle - start, targets);

    // The image after the last iteration is taken in the cycle before the
    // drain's first read, as late as the tile control allows
    cube_stream_owner <= 1'b1;
    @(posedge clk);
    loop_running = 1'b0;
    @(negedge clk);
    if (targets > 0) begin
      write_image($sformatf("iteration %0d", targets - 1));
    end
  endtask

  // Core reset of the engine, with the port idle
  task automatic reset_engine(input int cycles);
    @(posedge clk);
    reset <= 1'b1;
    repeat (cycles) @(posedge clk);
    reset <= 1'b0;
    repeat (4) @(posedge clk);
  endtask

  // No bank is enabled while the reset is held, from its second edge on, so
  // the banks keep their words through it
  int reset_edges = 0;

  always @(posedge clk) begin
    reset_edges <= reset === 1'b1 ? reset_edges + 1 : 0;
    if (reset_edges >= 1 && reset === 1'b1 && (|dut.u_cube.request_enable) !== 1'b0) begin
      fail("a bank is enabled during the reset");
    end
  end

  // The subtract engine's clock gate is closed by the last search read of an
  // iteration, since the walk of the iteration before has ended
  always @(posedge clk) begin
    if (reset === 1'b0 && dut.issue_valid === 1'b1 && dut.issue_address === 8'd255
        && dut.u_subtract.u_gate.enable !== 1'b0) begin
      fail("the subtract engine's clock gate is open during the search");
    end
  end

  // Drain of the whole cube in beat order, with gaps as back-pressure makes them
  task automatic drain(input int stall_percent);
    if (image_pending) begin
      @(posedge clk);
      @(negedge clk);
      write_image("load");
      image_pending = 1'b0;
    end
    read_beats.delete();
    @(posedge clk);
    for (int b = 0; b < TILE_BEATS; b++) begin
      while (gap(stall_percent)) begin
        idle_port();
        @(posedge clk);
      end
      cube_stream_valid   <= 1'b1;
      cube_stream_write   <= 1'b0;
      cube_stream_bank    <= 3'(b / 16);
      cube_stream_address <= 8'(16 * (b / 128) + b % 16);
      @(posedge clk);
    end
    idle_port();
    repeat (READ_LATENCY + 2) @(posedge clk);
    if (read_beats.size() != TILE_BEATS) begin
      fail($sformatf("drain returned %0d beats", read_beats.size()));
    end
    $fdisplay(dump, "drain %0d", read_beats.size());
    foreach (read_beats[b]) begin
      $fdisplay(dump, "%h", read_beats[b]);
    end
  endtask

  // Script
  initial begin
    int script;
    int operation;
    int first;
    int second;
    int third;
    int fourth;
    int fields;
    int line;
    string text;

    if (!$value$plusargs("stimulus=%s", stimulus) || !$value$plusargs("out=%s", out)) begin
      $display("ERROR: +stimulus=DIR and +out=DIR are needed");
      $fatal(1);
    end
    dump   = $fopen({out, "/dump.txt"}, "w");
    timing = $fopen({out, "/timing.txt"}, "w");
    script = $fopen({stimulus, "/script.txt"}, "r");
    if (dump == 0 || timing == 0 || script == 0) begin
      $display("ERROR: cannot open the files under %s and %s", stimulus, out);
      $fatal(1);
    end

    reset              = 1'b1;
    cube_stream_owner  = 1'b1;
    loop_start         = 1'b0;
    loop_threshold     = '0;
    kernel_write_valid = 1'b0;
    kernel_write_address = '0;
    kernel_write_data  = '0;
    image_pending      = 1'b0;
    loop_running       = 1'b0;
    idle_port();
    repeat (6) @(posedge clk);
    reset <= 1'b0;
    repeat (4) @(posedge clk);

    line      = 0;
    operation = -1;
    while ($fgets(text, script) > 0) begin
      line++;
      fields = $sscanf(text, "%d %d %d %d %d", operation, first, second, third, fourth);
      if (fields < 1) begin
        continue;
      end
      case (operation)
        0: break;
        1: begin
          $fdisplay(dump, "kernels %0d", first);
          write_kernels(first);
        end
        2: begin
          $fdisplay(dump, "load %0d %0d", first, second);
          lfsr = 32'(fourth) | 32'h1;
          load_tile(first, second, third);
        end
        3: begin
          run_loop(first);
        end
        4: begin
          lfsr = 32'(second) | 32'h1;
          drain(first);
        end
        5: begin
          $fdisplay(dump, "reset %0d", first);
          reset_engine(first);
        end
        default: fail($sformatf("script line %0d: unknown operation %0d", line, operation));
      endcase
    end

    if (operation != 0) begin
      fail("script ended without its end line");
    end
    repeat (8) @(posedge clk);
    $fdisplay(dump, "end errors %0d", errors);
    $fclose(dump);
    $fclose(timing);
    if (errors == 0) begin
      $display("UNIT DONE");
    end else begin
      $display("UNIT FAIL: %0d errors", errors);
      $error("harness errors");
    end
    $finish;
  end

endmodule
