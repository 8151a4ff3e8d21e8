// One complex lane of the subtract engine. The scaled amplitude is multiplied
// by the Doppler tap of the column in two stages and taken from the window
// sample with saturation. The tap is split into bytes and the eight byte
// products are registered apart, to keep each stage to one 18 by 8 product or
// one sum of four. A lane outside the window passes its sample through.
module gse_lane (
  input  logic        clk,

  input  logic        tap_load,
  input  logic [31:0] tap_next,
  input  logic [35:0] amplitude,
  input  logic [31:0] sample,
  input  logic        in_window,
  output logic [31:0] result
);

  // Doppler tap of the current column
  logic signed [15:0] tap_i;
  logic signed [15:0] tap_q;

  always_ff @(posedge clk) begin
    if (tap_load) begin
      tap_i <= tap_next[15:0];
      tap_q <= tap_next[31:16];
    end
  end

  // Byte products, low byte unsigned
  logic signed [17:0] amplitude_i;
  logic signed [17:0] amplitude_q;
  logic signed [8:0]  tap_i_low;
  logic signed [8:0]  tap_q_low;
  logic signed [7:0]  tap_i_high;
  logic signed [7:0]  tap_q_high;
  logic signed [26:0] low_ii;
  logic signed [26:0] low_qq;
  logic signed [26:0] low_iq;
  logic signed [26:0] low_qi;
  logic signed [25:0] high_ii;
  logic signed [25:0] high_qq;
  logic signed [25:0] high_iq;
  logic signed [25:0] high_qi;

  assign amplitude_i = amplitude[17:0];
  assign amplitude_q = amplitude[35:18];
  assign tap_i_low   = {1'b0, tap_i[7:0]};
  assign tap_q_low   = {1'b0, tap_q[7:0]};
  assign tap_i_high  = tap_i[15:8];
  assign tap_q_high  = tap_q[15:8];

  always_ff @(posedge clk) begin
    low_ii  <= amplitude_i * tap_i_low;
    low_qq  <= amplitude_q * tap_q_low;
    low_iq  <= amplitude_i * tap_q_low;
    low_qi  <= amplitude_q * tap_i_low;
    high_ii <= amplitude_i * tap_i_high;
    high_qq <= amplitude_q * tap_q_high;
    high_iq <= amplitude_i * tap_q_high;
    high_qi <= amplitude_q * tap_i_high;
  end

  // Sum, round and scale
  logic signed [35:0] sum_i;
  logic signed [35:0] sum_q;
  logic signed [21:0] product_i;
  logic signed [21:0] product_q;

  assign sum_i = ((36'(high_ii) - 36'(high_qq)) <<< 8) + 36'(low_ii) - 36'(low_qq) + 36'sd8192;
  assign sum_q = ((36'(high_iq) + 36'(high_qi)) <<< 8) + 36'(low_iq) + 36'(low_qi) + 36'sd8192;

  always_ff @(posedge clk) begin
    product_i <= 22'(sum_i >>> 14);
    product_q <= 22'(sum_q >>> 14);
  end

  // Subtract and saturate
  function automatic logic [15:0] saturate16(input logic [22:0] value);
    logic overflow;
    overflow = value[22:15] != {8{value[22]}};
    return overflow ? {value[22], {15{!value[22]}}} : value[15:0];
  endfunction

  logic signed [22:0] difference_i;
  logic signed [22:0] difference_q;

  assign difference_i = 23'($signed(sample[15:0])) - 23'(product_i);
  assign difference_q = 23'($signed(sample[31:16])) - 23'(product_q);

  always_ff @(posedge clk) begin
    if (in_window) begin
      result <= {saturate16(difference_q), saturate16(difference_i)};
    end else begin
      result <= sample;
    end
  end

endmodule
