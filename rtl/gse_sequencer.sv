// CLEAN loop control. Each iteration issues the 256 search addresses and takes
// the stop decision one stage after the final winner. Below the threshold the
// loop ends, otherwise the target is reported with its offset codes and its
// window is walked. The next search starts as the last write of the walk
// enters the bank registers.
module gse_sequencer (
  input  logic        clk,
  input  logic        reset,

  input  logic        loop_start,
  input  logic [15:0] loop_threshold,
  output logic        loop_done,
  output logic        loop_active,

  output logic        issue_valid,
  output logic [7:0]  issue_address,

  input  logic        search_final,
  input  logic [15:0] best_magnitude,
  input  logic [15:0] best_up,
  input  logic [15:0] best_down,
  input  logic [15:0] best_left,
  input  logic [15:0] best_right,

  output logic        target_valid,
  output logic [5:0]  target_iteration,
  output logic [2:0]  range_offset_next,
  output logic [2:0]  target_range_offset,
  output logic [2:0]  target_doppler_offset,

  input  logic        walk_finishing
);

  // Offset ladder
  function automatic logic [2:0] offset_code(
    input logic [15:0] peak,
    input logic [15:0] low_side,
    input logic [15:0] high_side
  );
    logic signed [20:0] scaled;
    logic signed [20:0] product;
    logic [2:0]         count;
    scaled = (21'(high_side) - 21'(low_side)) <<< 3;
    count  = '0;
    for (int m = -7; m <= 5; m += 2) begin
      product = 21'(m) * $signed(21'(peak));
      if (scaled >= product) begin
        count = count + 3'd1;
      end
    end
    return count;
  endfunction

  logic [2:0] doppler_offset_next;
  logic       below_threshold;

  assign range_offset_next   = offset_code(best_magnitude, best_up, best_down);
  assign doppler_offset_next = offset_code(best_magnitude, best_left, best_right);
  assign below_threshold     = best_magnitude < loop_threshold;

  // Loop state
  logic running;
  logic last_iteration;
  logic next_search;
  logic finish_pending;
  logic stop_decision;

  assign last_iteration = target_iteration == 6'd63;
  assign next_search    = walk_finishing && !last_iteration;
  assign loop_active    = loop_start | running;

  always_ff @(posedge clk) begin
    if (reset) begin
      running          <= 1'b0;
      issue_valid      <= 1'b0;
      issue_address    <= '0;
      target_iteration <= '0;
      target_valid     <= 1'b0;
      stop_decision    <= 1'b0;
      finish_pending   <= 1'b0;
      loop_done        <= 1'b0;
    end else begin
      if (loop_start) begin
        running <= 1'b1;
      end else if (loop_done) begin
        running <= 1'b0;
      end

      if (loop_start || next_search) begin
        issue_valid   <= 1'b1;
        issue_address <= '0;
      end else if (issue_valid) begin
        issue_valid   <= issue_address != 8'd255;
        issue_address <= issue_address + 8'd1;
      end

      if (loop_start) begin
        target_iteration <= '0;
      end else if (next_search) begin
        target_iteration <= target_iteration + 6'd1;
      end

      // Stop decision
      target_valid   <= search_final && !below_threshold;
      stop_decision  <= search_final && below_threshold;
      finish_pending <= walk_finishing && last_iteration;
      loop_done      <= (search_final && below_threshold) || finish_pending;
    end
  end

  always_ff @(posedge clk) begin
    if (search_final) begin
      target_range_offset   <= range_offset_next;
      target_doppler_offset <= doppler_offset_next;
    end
  end

  // The checks wait for the first reset, because the state is unknown before it.
  logic checks_on;

  initial checks_on = 1'b0;

  always_ff @(posedge clk) begin
    if (reset) begin
      checks_on <= 1'b1;
    end
  end

  // Decision one cycle after the final winner
  logic final_seen;

  always_ff @(posedge clk) begin
    if (reset) begin
      final_seen <= 1'b0;
    end else begin
      final_seen <= search_final;
    end
  end

  always_ff @(posedge clk) begin
    if (checks_on && !reset) begin
      assert ((target_valid || stop_decision) == final_seen)
        else $error("stop decision not one stage after the final winner");
    end
  end

endmodule
