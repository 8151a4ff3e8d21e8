// CLEAN loop engine with the cube buffer, the peak search, the loop sequencer,
// the subtract engine and the kernel memory. The stream unit owns the cube
// outside the loop. Between loop_start and loop_done the engine searches the
// tile up to 64 times and subtracts the response of each target in place.
module gse_engine #(
  parameter int LANES = 2
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  input  logic         loop_start,
  input  logic [15:0]  loop_threshold,
  output logic         loop_done,

  output logic         target_valid,
  output logic [5:0]   target_iteration,
  output logic [6:0]   target_range,
  output logic [5:0]   target_doppler,
  output logic [15:0]  target_magnitude,
  output logic [31:0]  target_sample,
  output logic [2:0]   target_range_offset,
  output logic [2:0]   target_doppler_offset,

  input  logic         cube_stream_owner,
  input  logic         cube_stream_valid,
  input  logic         cube_stream_write,
  input  logic [2:0]   cube_stream_bank,
  input  logic [7:0]   cube_stream_address,
  input  logic [127:0] cube_stream_write_data,
  output logic         cube_stream_read_valid,
  output logic [127:0] cube_stream_read_data,

  input  logic         kernel_write_valid,
  input  logic [6:0]   kernel_write_address,
  input  logic [63:0]  kernel_write_data,
  output logic         kernel_write_done
);

  // Only two lanes are built on the wide banks. Any other LANES stops
  // elaboration here on purpose, at a module that does not exist.
  if (LANES != 2) begin : g_lanes_check
    gse_engine_supports_two_lanes_only u_lanes_check ();
  end

  // Sequencer
  logic        loop_active;
  logic        issue_valid;
  logic [7:0]  issue_address;
  logic        search_final;
  logic [15:0] best_up;
  logic [15:0] best_down;
  logic [15:0] best_left;
  logic [15:0] best_right;
  logic [2:0]  range_offset_next;
  logic        walk_finishing;

  gse_sequencer u_sequencer (
    .clk                   (clk),
    .reset                 (reset),
    .loop_start            (loop_start),
    .loop_threshold        (loop_threshold),
    .loop_done             (loop_done),
    .loop_active           (loop_active),
    .issue_valid           (issue_valid),
    .issue_address         (issue_address),
    .search_final          (search_final),
    .best_magnitude        (target_magnitude),
    .best_up               (best_up),
    .best_down             (best_down),
    .best_left             (best_left),
    .best_right            (best_right),
    .target_valid          (target_valid),
    .target_iteration      (target_iteration),
    .range_offset_next     (range_offset_next),
    .target_range_offset   (target_range_offset),
    .target_doppler_offset (target_doppler_offset),
    .walk_finishing        (walk_finishing)
  );

  // Search
  logic [1023:0] read_data;
  logic [31:0]   read_q_larger;

  gse_search u_search (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .issue_valid    (issue_valid),
    .issue_address  (issue_address),
    .read_data      (read_data),
    .read_q_larger  (read_q_larger),
    .search_final   (search_final),
    .best_magnitude (target_magnitude),
    .best_sample    (target_sample),
    .best_range     (target_range),
    .best_doppler   (target_doppler),
    .best_up        (best_up),
    .best_down      (best_down),
    .best_left      (best_left),
    .best_right     (best_right)
  );

  // Subtract engine and kernel memory
  logic        kernel_read_valid;
  logic [6:0]  kernel_read_address;
  logic [63:0] kernel_read_data;
  logic [3:0]   walk_read;
  logic [7:0]   walk_read_address;
  logic [3:0]   walk_write;
  logic [7:0]   walk_write_address;
  logic [255:0] walk_write_data;
  logic [255:0] window_data;
  logic [1:0]   window_bank;

  gse_subtract u_subtract (
    .clk                 (clk),
    .reset               (reset),
    .scan_en             (scan_en),
    .search_final        (search_final),
    .walk_start          (target_valid),
    .target_range        (target_range),
    .target_doppler      (target_doppler),
    .target_sample       (target_sample),
    .range_offset_next   (range_offset_next),
    .range_offset        (target_range_offset),
    .doppler_offset      (target_doppler_offset),
    .kernel_read_valid   (kernel_read_valid),
    .kernel_read_address (kernel_read_address),
    .kernel_read_data    (kernel_read_data),
    .window_data         (window_data),
    .window_bank         (window_bank),
    .cube_read           (walk_read),
    .cube_read_address   (walk_read_address),
    .cube_write          (walk_write),
    .cube_write_address  (walk_write_address),
    .cube_write_data     (walk_write_data),
    .walk_finishing      (walk_finishing)
  );

  gse_kernel u_kernel (
    .clk                  (clk),
    .reset                (reset),
    .loop_active          (loop_active),
    .read_valid           (kernel_read_valid),
    .read_address         (kernel_read_address),
    .read_data            (kernel_read_data),
    .kernel_write_valid   (kernel_write_valid),
    .kernel_write_address (kernel_write_address),
    .kernel_write_data    (kernel_write_data),
    .kernel_write_done    (kernel_write_done)
  );

  // Cube access, search or walk
  logic [3:0] engine_read;
  logic [7:0] engine_read_address;

  assign engine_read         = issue_valid ? 4'hf : walk_read;
  assign engine_read_address = issue_valid ? issue_address : walk_read_address;

  gse_cube u_cube (
    .clk                    (clk),
    .reset                  (reset),
    .scan_en                (scan_en),
    .cube_stream_owner      (cube_stream_owner),
    .cube_stream_valid      (cube_stream_valid),
    .cube_stream_write      (cube_stream_write),
    .cube_stream_bank       (cube_stream_bank),
    .cube_stream_address    (cube_stream_address),
    .cube_stream_write_data (cube_stream_write_data),
    .cube_stream_read_valid (cube_stream_read_valid),
    .cube_stream_read_data  (cube_stream_read_data),
    .engine_read            (engine_read),
    .engine_read_address    (engine_read_address),
    .engine_write           (walk_write),
    .engine_write_address   (walk_write_address),
    .engine_write_data      (walk_write_data),
    .engine_select          (window_bank),
    .target_valid           (target_valid),
    .read_data              (read_data),
    .read_q_larger          (read_q_larger),
    .selected_data          (window_data)
  );

  // The checks wait for the first reset, because the state is unknown before it.
  logic checks_on;

  initial checks_on = 1'b0;

  always_ff @(posedge clk) begin
    if (reset) begin
      checks_on <= 1'b1;
    end
  end

  // Search and walk apart
  always_ff @(posedge clk) begin
    if (checks_on && !reset) begin
      assert (!issue_valid || (walk_read == '0 && walk_write == '0))
        else $error("search read during the window walk");
    end
  end

endmodule
