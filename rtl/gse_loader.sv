// Tile loader. While tile control allows a new tile and a configuration is
// held, we take tile_in beats at full rate and write beat b to cube bank
// (b / 16) % 8, word 16 * (b / 128) + b % 16 through the cube stream port.
// Beats after beat 2,047 of a long packet are accepted and dropped up to tlast.
module gse_loader (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  input  logic         load_allow,
  input  logic         config_valid,

  input  logic         tile_in_tvalid,
  output logic         tile_in_tready,
  input  logic [127:0] tile_in_tdata,
  input  logic         tile_in_tlast,

  output logic         tile_first,
  output logic         load_done,
  output logic         load_short,
  output logic         load_long,
  output logic [11:0]  loaded_beats,

  output logic         write_valid,
  output logic [2:0]   write_bank,
  output logic [7:0]   write_address,
  output logic [127:0] write_data
);

  logic        gated_clk;
  logic        ready;
  logic        loading;
  logic        long_packet;
  logic [10:0] beat;
  logic [10:0] beat_index;
  logic        accept;
  logic        last_beat;
  logic        loading_next;
  logic        write_beat;
  logic        load_end;

  gse_clock_gate u_gate (
    .clk         (clk),
    .enable      (reset || ready || write_valid),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // Handshake
  assign tile_in_tready = ready && !reset;
  assign accept         = tile_in_tvalid && tile_in_tready;
  assign loading_next   = accept ? !tile_in_tlast : loading;

  always_ff @(posedge clk) begin
    if (reset) begin
      ready <= 1'b0;
    end else begin
      ready <= loading_next || (load_allow && config_valid && !accept);
    end
  end

  // Beat position
  assign beat_index = loading ? beat : 11'd0;
  assign last_beat  = beat_index == 11'd2047;
  assign write_beat = accept && !long_packet;

  assign tile_first = accept && !loading;
  assign load_end   = accept && tile_in_tlast;

  // End of the packet, a cycle after its tlast to keep the port off the tile
  // control's phase logic
  always_ff @(posedge clk) begin
    if (reset) begin
      load_done  <= 1'b0;
      load_short <= 1'b0;
      load_long  <= 1'b0;
    end else begin
      load_done  <= load_end;
      load_short <= load_end && !long_packet && !last_beat;
      load_long  <= load_end && long_packet;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      loading     <= 1'b0;
      long_packet <= 1'b0;
      beat        <= '0;
      write_valid <= 1'b0;
    end else begin
      write_valid <= write_beat;
      if (accept) begin
        loading     <= !tile_in_tlast;
        long_packet <= !tile_in_tlast && (long_packet || last_beat);
        beat        <= beat_index + 1'b1;
      end
    end
  end

  // Cube write. The word is taken in every cycle and qualified by
  // write_valid, which keeps tile_in_tvalid off the 128 data enables.
  always_ff @(posedge gated_clk) begin
    write_bank    <= beat_index[6:4];
    write_address <= {beat_index[10:7], beat_index[3:0]};
    write_data    <= tile_in_tdata;
  end

  always_ff @(posedge gated_clk) begin
    if (write_beat) begin
      loaded_beats <= {1'b0, beat_index} + 12'd1;
    end
  end

endmodule
