// AXI4-Stream rules on one output stream of gse
`timescale 1ns / 1ps
module gse_tb_stream_check #(
  parameter string NAME         = "stream",
  parameter int    DATA_WIDTH   = 64,
  parameter int    USER_WIDTH   = 1,
  parameter int    PACKET_BEATS = 0,
  parameter bit    USER_HEADER  = 1'b0
) (
  input  logic                  clk,
  input  logic                  enable,
  input  logic                  clear,
  input  logic                  tvalid,
  input  logic                  tready,
  input  logic [DATA_WIDTH-1:0] tdata,
  input  logic [USER_WIDTH-1:0] tuser,
  input  logic                  tlast,
  output int                    errors
);

  localparam int REPORT_LIMIT = 8;

  logic                  last_valid;
  logic                  last_ready;
  logic [DATA_WIDTH-1:0] last_data;
  logic [USER_WIDTH-1:0] last_user;
  logic                  last_tlast;
  logic                  last_checked;
  int                    beat;
  int                    reported;

  initial begin
    errors = 0;
    reported = 0;
    beat = 0;
    last_checked = 1'b0;
  end

  function automatic void complain(string text);
    errors = errors + 1;
    if (reported < REPORT_LIMIT) begin
      $display("[%0t] ERROR: %s: %s", $time, NAME, text);
      reported = reported + 1;
    end
  endfunction

  always @(posedge clk) begin
    if (!enable || clear) begin
      beat = 0;
      last_checked = 1'b0;
    end else begin
      // Known handshake levels
      if ($isunknown({tvalid, tready})) begin
        complain($sformatf("tvalid or tready unknown (%b %b)", tvalid, tready));
      end

      // Stall stability
      if (last_checked && last_valid && !last_ready) begin
        if (tvalid !== 1'b1) begin
          complain("tvalid dropped while the beat was stalled");
        end else if (tdata !== last_data || tuser !== last_user || tlast !== last_tlast) begin
          complain($sformatf("payload changed while stalled: data %h user %h last %b -> data %h user %h last %b",
                             last_data, last_user, last_tlast, tdata, tuser, tlast));
        end
      end

      // Packet framing
      if (tvalid === 1'b1 && tready === 1'b1) begin
        if (USER_HEADER) begin
          if (beat == 0 && tuser !== 1) begin
            complain($sformatf("packet starts without tuser (tuser %b)", tuser));
          end
          if (beat != 0 && tuser !== 0) begin
            complain($sformatf("tuser set on beat %0d of a packet", beat));
          end
        end
        if (PACKET_BEATS > 0) begin
          if (tlast !== (beat == PACKET_BEATS - 1)) begin
            complain($sformatf("tlast %b on beat %0d of a %0d-beat packet", tlast, beat, PACKET_BEATS));
          end
        end
        if (tlast === 1'b1 || (PACKET_BEATS > 0 && beat == PACKET_BEATS - 1)) begin
          beat = 0;
        end else begin
          beat = beat + 1;
        end
      end

      last_checked = 1'b1;
    end

    last_valid = tvalid;
    last_ready = tready;
    last_data = tdata;
    last_user = tuser;
    last_tlast = tlast;
  end

endmodule
