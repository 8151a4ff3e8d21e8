// One wide cube bank, holding two range rows of a pair in one word, with its
// request register and read register
module gse_cube_bank (
  input  logic         clk,
  input  logic         gated_clk,
  input  logic         reset,

  input  logic         stream_owner,
  input  logic         stream_select,
  input  logic         stream_write,
  input  logic [7:0]   stream_address,

  input  logic         engine_read,
  input  logic         engine_write,
  input  logic [7:0]   engine_read_address,
  input  logic [7:0]   engine_write_address,
  input  logic [255:0] write_data,

  output logic         request_enable,
  output logic         request_write,
  output logic [7:0]   request_address,
  output logic         read_pending,
  output logic [255:0] read_data,
  output logic [7:0]   read_q_larger
);

  // Access mux
  logic       select;
  logic       write;
  logic [7:0] address;

  always_comb begin
    if (stream_owner) begin
      select  = stream_select;
      write   = stream_select && stream_write;
      address = stream_address;
    end else begin
      select  = engine_read || engine_write;
      write   = engine_write;
      address = engine_write ? engine_write_address : engine_read_address;
    end
  end

  // Request register
  logic [255:0] request_data;

  always_ff @(posedge clk) begin
    if (reset) begin
      request_enable <= 1'b0;
      request_write  <= 1'b0;
      read_pending   <= 1'b0;
    end else begin
      request_enable <= select;
      request_write  <= write;
      read_pending   <= request_enable && !request_write;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (select) begin
      request_address <= address;
    end
    if (write) begin
      request_data <= write_data;
    end
  end

  // Bank
  logic [255:0] memory_read_data;

  gse_sram_256x256 u_memory (
    .clk        (clk),
    .enable     (request_enable),
    .write      (request_write),
    .address    (request_address),
    .write_data (request_data),
    .read_data  (memory_read_data)
  );

  // Read register. It also keeps, for each lane, whether |Q| is above |I|.
  // The search needs that for the magnitude, and comparing here, in the time
  // left after the bank's read, takes the compare off the magnitude stage.
  logic [7:0] q_larger;

  for (genvar l = 0; l < 8; l++) begin : g_order
    logic [15:0] folded_i;
    logic [15:0] folded_q;
    logic        sign_i;
    logic        sign_q;

    assign sign_i      = memory_read_data[32*l + 15];
    assign sign_q      = memory_read_data[32*l + 31];
    assign folded_i    = memory_read_data[32*l +: 16] ^ {16{sign_i}};
    assign folded_q    = memory_read_data[32*l + 16 +: 16] ^ {16{sign_q}};
    assign q_larger[l] = 1'((18'(folded_i) - 18'(folded_q) + 18'(sign_i) - 18'(sign_q)) >> 17);
  end

  always_ff @(posedge gated_clk) begin
    if (read_pending) begin
      read_data     <= memory_read_data;
      read_q_larger <= q_larger;
    end
  end

endmodule
