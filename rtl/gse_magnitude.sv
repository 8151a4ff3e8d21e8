// Alpha-max-beta-min magnitude of one complex sample. Which part is larger
// comes with the sample from the read register, so only the weighted sum is
// left for this stage. |x| is taken as the ones' complement plus the sign bit,
// and the sign bits are added in the sum, so no incrementer sits in front of
// the adder.
module gse_magnitude (
  input  logic [31:0] sample,
  input  logic        q_larger,
  output logic [15:0] magnitude
);

  logic        sign_i;
  logic        sign_q;
  logic [15:0] folded_i;
  logic [15:0] folded_q;

  assign sign_i   = sample[15];
  assign sign_q   = sample[31];
  assign folded_i = sample[15:0] ^ {16{sign_i}};
  assign folded_q = sample[31:16] ^ {16{sign_q}};

  // Larger and smaller part
  logic [20:0] high;
  logic [20:0] low;
  logic        sign_high;
  logic        sign_low;

  assign high      = 21'(q_larger ? folded_q : folded_i);
  assign low       = 21'(q_larger ? folded_i : folded_q);
  assign sign_high = q_larger ? sign_q : sign_i;
  assign sign_low  = q_larger ? sign_i : sign_q;

  // 30 * high + 15 * low
  logic [20:0] signs;
  logic [20:0] weighted;

  assign signs     = 21'({{4{sign_high}}, 1'b0}) + 21'({4{sign_low}});
  assign weighted  = (high << 5) - (high << 1) + (low << 4) - low + signs;
  assign magnitude = 16'(weighted >> 5);

endmodule
