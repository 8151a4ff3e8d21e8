// Peak search over the cube. The sequencer issues word addresses 0 to 255 and
// all eight banks are read together. Four channels of two banks find the first
// maximum of their samples, the root picks among the channels, and the running
// best keeps the winner with its sample and neighbour magnitudes. Neighbours
// read after the winner are caught as they pass, so all is final once address
// 255 is taken in.
module gse_search (
  input  logic          clk,
  input  logic          reset,
  input  logic          scan_en,

  input  logic          issue_valid,
  input  logic [7:0]    issue_address,
  input  logic [1023:0] read_data,
  input  logic [31:0]   read_q_larger,

  output logic          search_final,
  output logic [15:0]   best_magnitude,
  output logic [31:0]   best_sample,
  output logic [6:0]    best_range,
  output logic [5:0]    best_doppler,
  output logic [15:0]   best_up,
  output logic [15:0]   best_down,
  output logic [15:0]   best_left,
  output logic [15:0]   best_right
);

  // Channel payload fields
  localparam int SampleLsb = 0;
  localparam int UpLsb     = 32;
  localparam int DownLsb   = 48;
  localparam int LeftLsb   = 64;
  localparam int RightLsb  = 80;
  localparam int BankBit   = 96;
  localparam int LaneLsb   = 97;
  localparam int Width     = 99;

  // Clock gate
  logic gated_clk;
  logic busy;

  gse_clock_gate u_gate (
    .clk         (clk),
    .enable      (busy | reset),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // Address pipeline
  logic       bank_valid;
  logic [7:0] bank_address;
  logic       memory_valid;
  logic [7:0] memory_address;
  logic       read_valid;
  logic [7:0] read_address;
  logic       magnitude_valid;
  logic [7:0] magnitude_address;
  logic       channel_valid;
  logic [7:0] channel_address;
  logic       root_valid;
  logic [7:0] root_address;

  assign busy = issue_valid | bank_valid | memory_valid | read_valid | magnitude_valid
              | channel_valid | root_valid | search_final;

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      bank_valid      <= 1'b0;
      memory_valid    <= 1'b0;
      read_valid      <= 1'b0;
      magnitude_valid <= 1'b0;
      channel_valid   <= 1'b0;
      root_valid      <= 1'b0;
      search_final    <= 1'b0;
    end else begin
      bank_valid      <= issue_valid;
      memory_valid    <= bank_valid;
      read_valid      <= memory_valid;
      magnitude_valid <= read_valid;
      channel_valid   <= magnitude_valid;
      root_valid      <= channel_valid;
      search_final    <= root_valid && root_address == 8'd255;
    end
  end

  always_ff @(posedge gated_clk) begin
    bank_address      <= issue_address;
    memory_address    <= bank_address;
    read_address      <= memory_address;
    magnitude_address <= read_address;
    channel_address   <= magnitude_address;
    root_address      <= channel_address;
  end

  // Position of the word in the magnitude stage
  logic top_row;
  logic first_column;
  logic last_column;

  assign top_row      = magnitude_address[7:4] == 4'd0;
  assign first_column = magnitude_address[3:0] == 4'd0;
  assign last_column  = magnitude_address[3:0] == 4'd15;

  // Up neighbours of bank 0, from bank 7 sixteen words back
  logic [63:0]  up_line [16];
  logic [127:0] magnitudes [4];

  always_ff @(posedge gated_clk) begin
    up_line[0] <= magnitudes[3][127:64];
    for (int n = 1; n < 16; n++) begin
      up_line[n] <= up_line[n - 1];
    end
  end

  // Channels
  logic [63:0]      up_in [4];
  logic [63:0]      down_in [4];
  logic [15:0]      channel_key [4];
  logic [Width-1:0] channel_payload [4];

  assign up_in[0]   = top_row ? '0 : up_line[15];
  assign down_in[3] = '0;

  for (genvar q = 0; q < 4; q++) begin : g_channel
    if (q > 0) begin : g_up
      assign up_in[q] = magnitudes[q - 1][127:64];
    end
    if (q < 3) begin : g_down
      assign down_in[q] = magnitudes[q + 1][63:0];
    end

    gse_search_channel u_channel (
      .clk            (gated_clk),
      .compare        (magnitude_valid),
      .first_column   (first_column),
      .last_column    (last_column),
      .read_low       (read_data[256*q +: 128]),
      .read_high      (read_data[256*q + 128 +: 128]),
      .q_larger       (read_q_larger[8*q +: 8]),
      .up_in          (up_in[q]),
      .down_in        (down_in[q]),
      .magnitudes     (magnitudes[q]),
      .winner_key     (channel_key[q]),
      .winner_payload (channel_payload[q])
    );
  end

  // Right neighbours of lane 3, one word on
  logic [15:0] lane0_next [8];

  always_ff @(posedge gated_clk) begin
    for (int b = 0; b < 8; b++) begin
      lane0_next[b] <= magnitudes[b / 2][64*(b % 2) +: 16];
    end
  end

  // Root
  logic [4*16-1:0]        root_keys;
  logic [4*(Width+2)-1:0] root_payloads;
  logic [15:0]            root_key_next;
  logic [Width+1:0]       root_payload_next;
  logic [15:0]            root_key;
  logic [Width+1:0]       root_payload;

  for (genvar q = 0; q < 4; q++) begin : g_root_input
    assign root_keys[16*q +: 16]                  = channel_key[q];
    assign root_payloads[(Width+2)*q +: Width+2]  = {2'(q), channel_payload[q]};
  end

  gse_compare #(
    .COUNT (4),
    .WIDTH (Width + 2)
  ) u_root (
    .keys     (root_keys),
    .payloads (root_payloads),
    .key      (root_key_next),
    .payload  (root_payload_next)
  );

  always_ff @(posedge gated_clk) begin
    root_key     <= root_key_next;
    root_payload <= root_payload_next;
  end

  // Root fields
  logic [2:0]  root_bank;
  logic [1:0]  root_lane;

  assign root_bank = {root_payload[Width+1:Width], root_payload[BankBit]};
  assign root_lane = root_payload[LaneLsb +: 2];

  // Running best. When the best is taken, the down neighbour of bank 7 (16
  // words on) and the left neighbour of Doppler 0 (15 words on) are still to
  // come. We catch them from the magnitude stage as they pass, when the best
  // that asked for them is known, and a newer best drops the request.
  logic [2:0]  best_bank;
  logic [1:0]  best_lane;
  logic [7:0]  best_address;
  logic        pending_down;
  logic        pending_left;
  logic        take;
  logic        right_next;
  logic        catch_down;
  logic        catch_left;
  logic [15:0] down_passing;
  logic [15:0] left_passing;

  assign take       = root_valid && (root_address == 8'd0 || root_key > best_magnitude);
  assign right_next = root_lane == 2'd3 && root_address[3:0] != 4'd15;
  assign catch_down = pending_down && magnitude_valid && magnitude_address == best_address + 8'd16;
  assign catch_left = pending_left && magnitude_valid && magnitude_address == best_address + 8'd15;

  assign down_passing = magnitudes[0][16*best_lane +: 16];
  assign left_passing = magnitudes[best_bank[2:1]][64*best_bank[0] + 48 +: 16];

  always_ff @(posedge gated_clk) begin
    if (take) begin
      best_magnitude <= root_key;
      best_sample    <= root_payload[SampleLsb +: 32];
      best_up        <= root_payload[UpLsb +: 16];
      best_down      <= root_payload[DownLsb +: 16];
      best_left      <= root_payload[LeftLsb +: 16];
      best_right     <= right_next ? lane0_next[root_bank] : root_payload[RightLsb +: 16];
      best_bank      <= root_bank;
      best_lane      <= root_lane;
      best_address   <= root_address;
      pending_down   <= root_bank == 3'd7 && root_address[7:4] != 4'd15;
      pending_left   <= root_lane == 2'd0 && root_address[3:0] == 4'd0;
    end else begin
      if (catch_down) begin
        pending_down <= 1'b0;
        best_down    <= down_passing;
      end
      if (catch_left) begin
        pending_left <= 1'b0;
        best_left    <= left_passing;
      end
    end
  end

  assign best_range   = {best_address[7:4], best_bank};
  assign best_doppler = {best_address[3:0], best_lane};

endmodule
