// Status counters for TILES, ITERATIONS, FLAGGED and ERRORS
module gse_status (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  input  logic        results_sent,
  input  logic [6:0]  target_count,
  input  logic [8:0]  flagged_count,
  input  logic        malformed_event,
  input  logic        stale_event,
  input  logic        dropped_event,
  input  logic        missing_event,

  output logic [31:0] status_tiles,
  output logic [6:0]  status_iterations,
  output logic [31:0] status_flagged,
  output logic [31:0] status_errors
);

  logic        gated_clk;
  logic [3:0]  events;
  logic [3:0]  counted;
  logic        tile_sent;
  logic        tile_commit;
  logic [6:0]  tile_targets;
  logic [8:0]  tile_flagged;
  logic [16:0] flagged_low;
  logic [16:0] tiles_low;

  assign events = {missing_event, dropped_event, stale_event, malformed_event};

  gse_clock_gate u_gate (
    .clk         (clk),
    .enable      (reset || tile_sent || tile_commit || (counted != 4'd0)),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // Every count is taken a cycle after its event, because the results
  // handshake comes late from the port and the checker's events come late
  // from its tile number compare
  always_ff @(posedge clk) begin
    if (reset) begin
      tile_sent <= 1'b0;
      counted   <= '0;
    end else begin
      tile_sent <= results_sent;
      counted   <= events;
    end
  end

  always_ff @(posedge clk) begin
    if (results_sent) begin
      tile_targets <= target_count;
      tile_flagged <= flagged_count;
    end
  end

  // Per tile. TILES and FLAGGED are added in two halves, and all three
  // registers change together in the second cycle so that a status copy never
  // sees a partial update.
  always_ff @(posedge gated_clk) begin
    if (reset) begin
      tile_commit <= 1'b0;
    end else begin
      tile_commit <= tile_sent;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (tile_sent) begin
      tiles_low   <= {1'b0, status_tiles[15:0]} + 17'd1;
      flagged_low <= {1'b0, status_flagged[15:0]} + {8'd0, tile_flagged};
    end
  end

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      status_tiles      <= '0;
      status_iterations <= '0;
      status_flagged    <= '0;
    end else if (tile_commit) begin
      status_tiles      <= {status_tiles[31:16] + {15'd0, tiles_low[16]}, tiles_low[15:0]};
      status_iterations <= tile_targets;
      status_flagged    <= {status_flagged[31:16] + {15'd0, flagged_low[16]}, flagged_low[15:0]};
    end
  end

  // Error counts, saturating at 255
  always_ff @(posedge gated_clk) begin
    if (reset) begin
      status_errors <= '0;
    end else begin
      for (int e = 0; e < 4; e++) begin
        if (counted[e] && (status_errors[8*e +: 8] != 8'hff)) begin
          status_errors[8*e +: 8] <= status_errors[8*e +: 8] + 1'b1;
        end
      end
    end
  end

endmodule
