// Tile drain. We read the cube in beat order through the stream port and send
// the 2,048 beats on tile_out at full rate. Reads are issued only while the
// skid buffer can take every read in flight, so back-pressure loses or
// repeats no beat. Beats past the end of a short tile are sent as zeros.
module gse_drain (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  input  logic         drain_start,
  input  logic [11:0]  loaded_beats,
  input  logic [15:0]  tile_number,

  output logic         read_valid,
  output logic [2:0]   read_bank,
  output logic [7:0]   read_address,
  input  logic         cube_read_valid,
  input  logic [127:0] cube_read_data,

  output logic         tile_out_tvalid,
  input  logic         tile_out_tready,
  output logic [127:0] tile_out_tdata,
  output logic [15:0]  tile_out_tuser,
  output logic         tile_out_tlast,

  output logic         drain_done
);

  // Four cycles from a read request to its push, one in the storage and the
  // output register make six, so seven places keep the port at full rate
  localparam int BUFFER_DEPTH = 6;
  localparam logic [3:0] CAPACITY = 4'(BUFFER_DEPTH + 1);

  logic         gated_clk;
  logic         busy;
  logic [11:0]  issue_beat;
  logic [10:0]  push_beat;
  logic [2:0]   pending;
  logic [2:0]   level;
  logic         issue;
  logic         push;
  logic [128:0] push_data;
  logic [128:0] out_data;
  logic         out_valid;

  gse_clock_gate u_gate (
    .clk         (clk),
    .enable      (reset || drain_start || busy),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // Read requests
  assign issue = busy && !issue_beat[11] && (({1'b0, pending} + {1'b0, level}) < CAPACITY);
  assign push  = busy && cube_read_valid;

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      busy       <= 1'b0;
      issue_beat <= '0;
      push_beat  <= '0;
      pending    <= '0;
      read_valid <= 1'b0;
    end else begin
      if (drain_start) begin
        busy       <= 1'b1;
        issue_beat <= '0;
        push_beat  <= '0;
      end else begin
        if (drain_done) begin
          busy <= 1'b0;
        end
        if (issue) begin
          issue_beat <= issue_beat + 1'b1;
        end
        if (push) begin
          push_beat <= push_beat + 1'b1;
        end
      end
      if (issue && !push) begin
        pending <= pending + 1'b1;
      end else if (push && !issue) begin
        pending <= pending - 1'b1;
      end
      read_valid <= issue;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (issue) begin
      read_bank    <= issue_beat[6:4];
      read_address <= {issue_beat[10:7], issue_beat[3:0]};
    end
  end

  // Zero fill and tlast
  always_comb begin
    push_data[128]   = push_beat == 11'd2047;
    push_data[127:0] = ({1'b0, push_beat} < loaded_beats) ? cube_read_data : '0;
  end

  gse_stream_buffer #(
    .WIDTH (129),
    .DEPTH (BUFFER_DEPTH)
  ) u_buffer (
    .clk       (clk),
    .gated_clk (gated_clk),
    .reset     (reset),
    .push      (push),
    .push_data (push_data),
    .out_valid (out_valid),
    .out_ready (tile_out_tready),
    .out_data  (out_data),
    .level     (level)
  );

  // Quiet from the first cycle of a reset
  assign tile_out_tvalid = out_valid && !reset;
  assign tile_out_tdata  = out_data[127:0];
  assign tile_out_tlast  = out_data[128];
  assign drain_done      = tile_out_tvalid && tile_out_tready && tile_out_tlast;

  // Tile number for the whole packet
  always_ff @(posedge gated_clk) begin
    if (drain_start) begin
      tile_out_tuser <= tile_number;
    end
  end

  assert property (@(posedge clk) disable iff (reset !== 1'b0) cube_read_valid |-> busy);

endmodule
