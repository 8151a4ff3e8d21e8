// Target list. Each target from the engine is registered, written into the
// target list RAM as its results record (word k for the k-th target of the
// tile), and inserted into a 16-entry list kept sorted by magnitude. A new
// target goes behind every entry of equal magnitude, so ties keep the earlier
// iteration, and the weakest entry falls off the end. The compare with the
// list and the insertion take one cycle each, which is fine because targets
// come at least an iteration apart.
module gse_targets (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  input  logic         tile_begin,

  input  logic         target_valid,
  input  logic [5:0]   target_iteration,
  input  logic [6:0]   target_range,
  input  logic [5:0]   target_doppler,
  input  logic [15:0]  target_magnitude,
  input  logic [31:0]  target_sample,
  input  logic [2:0]   target_range_offset,
  input  logic [2:0]   target_doppler_offset,

  output logic [6:0]   target_count,
  output logic [15:0]  strongest_valid,
  output logic [111:0] strongest_range,
  output logic [95:0]  strongest_doppler,

  input  logic         read_enable,
  input  logic [5:0]   read_address,
  output logic [63:0]  read_data
);

  localparam int ENTRIES = 16;

  logic        gated_clk;

  // Registered target
  logic        incoming_valid;
  logic [15:0] incoming_magnitude;
  logic [6:0]  incoming_range;
  logic [5:0]  incoming_doppler;
  logic [63:0] incoming_record;

  // Compared target
  logic               insert_valid;
  logic [15:0]        insert_magnitude;
  logic [6:0]         insert_range;
  logic [5:0]         insert_doppler;
  logic [ENTRIES-1:0] insert_weaker;

  // Sorted list
  logic [15:0]        entry_magnitude [ENTRIES];
  logic [6:0]         entry_range [ENTRIES];
  logic [5:0]         entry_doppler [ENTRIES];
  logic [ENTRIES-1:0] entry_valid;
  logic [ENTRIES-1:0] weaker;

  // RAM port
  logic        ram_enable;
  logic        ram_write;
  logic [6:0]  ram_address;
  logic [63:0] ram_write_data;

  gse_clock_gate u_gate (
    .clk         (clk),
    .enable      (reset || target_valid || incoming_valid || insert_valid || tile_begin ||
                  read_enable || ram_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // Input register
  always_ff @(posedge gated_clk) begin
    if (reset) begin
      incoming_valid <= 1'b0;
      insert_valid   <= 1'b0;
    end else begin
      incoming_valid <= target_valid;
      insert_valid   <= incoming_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (target_valid) begin
      incoming_magnitude <= target_magnitude;
      incoming_range     <= target_range;
      incoming_doppler   <= target_doppler;
      incoming_record    <= {2'b01, target_iteration, 1'b0, target_doppler_offset, 1'b0,
                             target_range_offset, 2'b00, target_doppler, 1'b0, target_range,
                             target_sample};
    end
  end

  // Count
  always_ff @(posedge gated_clk) begin
    if (reset || tile_begin) begin
      target_count <= '0;
    end else if (incoming_valid) begin
      target_count <= target_count + 1'b1;
    end
  end

  // Sorted insertion: weaker is a run of zeros then ones
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      weaker[e] = !entry_valid[e] || (incoming_magnitude > entry_magnitude[e]);
    end
  end

  always_ff @(posedge gated_clk) begin
    if (incoming_valid) begin
      insert_magnitude <= incoming_magnitude;
      insert_range     <= incoming_range;
      insert_doppler   <= incoming_doppler;
      insert_weaker    <= weaker;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (reset || tile_begin) begin
      entry_valid <= '0;
    end else if (insert_valid) begin
      entry_valid <= {entry_valid[ENTRIES-2:0], 1'b1};
    end
  end

  always_ff @(posedge gated_clk) begin
    if (insert_valid) begin
      if (insert_weaker[0]) begin
        entry_magnitude[0] <= insert_magnitude;
        entry_range[0]     <= insert_range;
        entry_doppler[0]   <= insert_doppler;
      end
      for (int e = 1; e < ENTRIES; e++) begin
        if (insert_weaker[e] && insert_weaker[e-1]) begin
          entry_magnitude[e] <= entry_magnitude[e-1];
          entry_range[e]     <= entry_range[e-1];
          entry_doppler[e]   <= entry_doppler[e-1];
        end else if (insert_weaker[e]) begin
          entry_magnitude[e] <= insert_magnitude;
          entry_range[e]     <= insert_range;
          entry_doppler[e]   <= insert_doppler;
        end
      end
    end
  end

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      strongest_range[7*e +: 7]   = entry_range[e];
      strongest_doppler[6*e +: 6] = entry_doppler[e];
    end
  end

  assign strongest_valid = entry_valid;

  // Target list RAM
  always_ff @(posedge gated_clk) begin
    if (reset) begin
      ram_enable <= 1'b0;
      ram_write  <= 1'b0;
    end else begin
      ram_enable <= incoming_valid || read_enable;
      ram_write  <= incoming_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (incoming_valid) begin
      ram_address    <= target_count;
      ram_write_data <= incoming_record;
    end else if (read_enable) begin
      ram_address    <= {1'b0, read_address};
    end
  end

  gse_sram_128x64 u_list (
    .clk        (gated_clk),
    .enable     (ram_enable),
    .write      (ram_write),
    .address    (ram_address),
    .write_data (ram_write_data),
    .read_data  (read_data)
  );

  assert property (@(posedge clk) disable iff (reset !== 1'b0) !(incoming_valid && read_enable));
  assert property (@(posedge clk) disable iff (reset !== 1'b0) target_valid |=> !target_valid);
  assert property (@(posedge clk) disable iff (reset !== 1'b0) incoming_valid |-> (target_count < 7'd64));

endmodule
