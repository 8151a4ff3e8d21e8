// Search slice for two neighbouring banks. It takes the magnitudes of their
// eight samples and finds the first maximum, with the four neighbour magnitudes
// of each candidate attached. Neighbours read later are left at zero here and
// filled in by the running best.
module gse_search_channel (
  input  logic         clk,
  input  logic         compare,
  input  logic         first_column,
  input  logic         last_column,
  input  logic [127:0] read_low,
  input  logic [127:0] read_high,
  input  logic [7:0]   q_larger,
  input  logic [63:0]  up_in,
  input  logic [63:0]  down_in,
  output logic [127:0] magnitudes,
  output logic [15:0]  winner_key,
  output logic [98:0]  winner_payload
);

  // Payload fields
  localparam int SampleLsb = 0;
  localparam int UpLsb     = 32;
  localparam int DownLsb   = 48;
  localparam int LeftLsb   = 64;
  localparam int RightLsb  = 80;
  localparam int BankBit   = 96;
  localparam int LaneLsb   = 97;
  localparam int Width     = 99;

  logic [255:0] read_words;
  logic [15:0]  magnitude_next [8];
  logic [15:0]  magnitude [8];
  logic [31:0]  sample [8];
  logic [15:0]  previous_lane3 [2];
  logic [15:0]  column_start [2];

  assign read_words = {read_high, read_low};

  // Magnitudes
  for (genvar n = 0; n < 8; n++) begin : g_magnitude
    gse_magnitude u_magnitude (
      .sample    (read_words[32*n +: 32]),
      .q_larger  (q_larger[n]),
      .magnitude (magnitude_next[n])
    );
  end

  // The stage loads on every edge, because the clock runs only around a
  // search, whose words follow each other without a gap. The valid bits of
  // the search pipeline tell the words apart.
  always_ff @(posedge clk) begin
    for (int n = 0; n < 8; n++) begin
      magnitude[n] <= magnitude_next[n];
      sample[n]    <= read_words[32*n +: 32];
    end
    previous_lane3[0] <= magnitude[3];
    previous_lane3[1] <= magnitude[7];
    if (compare && first_column) begin
      column_start[0] <= magnitude[0];
      column_start[1] <= magnitude[4];
    end
  end

  for (genvar n = 0; n < 8; n++) begin : g_magnitude_out
    assign magnitudes[16*n +: 16] = magnitude[n];
  end

  // Candidates in read order
  logic [8*16-1:0]    keys;
  logic [8*Width-1:0] payloads;

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      for (int l = 0; l < 4; l++) begin
        int n;
        logic [15:0] up;
        logic [15:0] down;
        logic [15:0] left;
        logic [15:0] right;
        n = 4 * h + l;

        if (h == 1) begin
          up = magnitude[l];
        end else begin
          up = up_in[16*l +: 16];
        end

        if (h == 0) begin
          down = magnitude[4 + l];
        end else begin
          down = down_in[16*l +: 16];
        end

        if (l > 0) begin
          left = magnitude[n - 1];
        end else if (first_column) begin
          left = '0;
        end else begin
          left = previous_lane3[h];
        end

        if (l < 3) begin
          right = magnitude[n + 1];
        end else if (last_column) begin
          right = column_start[h];
        end else begin
          right = '0;
        end

        keys[16*n +: 16]                        = magnitude[n];
        payloads[Width*n + SampleLsb +: 32]     = sample[n];
        payloads[Width*n + UpLsb +: 16]         = up;
        payloads[Width*n + DownLsb +: 16]       = down;
        payloads[Width*n + LeftLsb +: 16]       = left;
        payloads[Width*n + RightLsb +: 16]      = right;
        payloads[Width*n + BankBit]             = 1'(h);
        payloads[Width*n + LaneLsb +: 2]        = 2'(l);
      end
    end
  end

  logic [15:0]      best_key;
  logic [Width-1:0] best_payload;

  gse_compare #(
    .COUNT (8),
    .WIDTH (Width)
  ) u_compare (
    .keys     (keys),
    .payloads (payloads),
    .key      (best_key),
    .payload  (best_payload)
  );

  always_ff @(posedge clk) begin
    winner_key     <= best_key;
    winner_payload <= best_payload;
  end

endmodule
