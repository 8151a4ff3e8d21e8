`timescale 1ns / 1ps
// Four-state check: no control output of gse is unknown once the resets have acted
module gse_xcheck_tb;

  logic         core_clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic         core_rst_n;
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

  gse dut (.*);

  always #0.625 core_clk = !core_clk;
  always #5.0015 ring_clk = !ring_clk;

  // Handshakes, and the sideband that qualifies each beat or frame
  logic [5:0] handshake;
  logic       sideband_known;

  assign handshake = {tile_in_tready, tile_out_tvalid, det_in_tready, res_out_tvalid,
                      ring_out_valid, scan_out == '0};
  assign sideband_known = !(tile_out_tvalid === 1'b1 && $isunknown({tile_out_tlast, tile_out_tuser})) &&
                          !(res_out_tvalid === 1'b1 && $isunknown({res_out_tlast, res_out_tuser})) &&
                          !(ring_out_valid === 1'b1 && $isunknown({ring_out_write, ring_out_node, ring_out_addr}));

  int unknown_cycles = 0;
  int tile_out_beats = 0;
  int res_out_beats = 0;
  bit checking = 1'b0;

  always @(posedge core_clk) begin
    if (checking && ($isunknown(handshake) || !sideband_known)) begin
      unknown_cycles++;
      if (unknown_cycles <= 5) begin
        $error("control output unknown at %0t: handshakes %b", $realtime, handshake);
      end
    end
    if (checking && tile_out_tvalid === 1'b1 && tile_out_tready === 1'b1) begin
      tile_out_beats++;
    end
    if (checking && res_out_tvalid === 1'b1 && res_out_tready === 1'b1) begin
      res_out_beats++;
    end
  end

  // Watchdog
  initial begin
    #20000.0;
    $display("XCHECK FAIL: watchdog at %0t", $realtime);
    $fatal(1, "the check did not finish");
  end

  initial begin
    // Idle handshakes, unknown data
    tile_in_tvalid  = 1'b0;
    tile_in_tdata   = 'x;
    tile_in_tuser   = 'x;
    tile_in_tlast   = 1'bx;
    tile_out_tready = 1'b1;
    det_in_tvalid   = 1'b0;
    det_in_tdata    = 'x;
    det_in_tuser    = 1'bx;
    det_in_tlast    = 1'bx;
    res_out_tready  = 1'b1;
    ring_in_valid   = 1'b0;
    ring_in_write   = 1'bx;
    ring_in_node    = 'x;
    ring_in_addr    = 'x;
    ring_in_data    = 'x;
    scan_en         = 1'b0;
    scan_in         = 'x;

    // Both resets at their minimum length of 5 ring cycles
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #50.0;
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;

    // Controls known once the synchronizers have released, and after the
    // first configuration copy
    #60.0;
    checking = 1'b1;
    #2000.0;
    if (tile_in_tready !== 1'b1) begin
      $error("tile_in_tready is %b after the first configuration copy", tile_in_tready);
    end

    // One short tile and its header-only detection packet, so that the
    // outputs' sideband is seen with valid high
    @(negedge core_clk);
    tile_in_tvalid = 1'b1;
    tile_in_tdata  = '0;
    tile_in_tuser  = 16'd1;
    tile_in_tlast  = 1'b1;
    det_in_tvalid  = 1'b1;
    det_in_tdata   = 64'd1;
    det_in_tuser   = 1'b1;
    det_in_tlast   = 1'b1;
    fork
      begin
        do @(posedge core_clk); while (tile_in_tready !== 1'b1);
        @(negedge core_clk);
        tile_in_tvalid = 1'b0;
      end
      begin
        do @(posedge core_clk); while (det_in_tready !== 1'b1);
        @(negedge core_clk);
        det_in_tvalid = 1'b0;
      end
    join
    #8000.0;
    if (tile_out_beats != 2048 || res_out_beats != 1) begin
      $error("the short tile gave %0d tile_out beats and %0d res_out beats", tile_out_beats, res_out_beats);
    end

    if (unknown_cycles == 0 && tile_out_beats == 2048 && res_out_beats == 1) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL: %0d cycles with an unknown control output", unknown_cycles);
    end
    $finish;
  end

endmodule
