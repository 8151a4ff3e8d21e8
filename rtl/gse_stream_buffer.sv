// Skid buffer in front of an outgoing stream port. The producer keeps its
// reads in flight plus level at or below DEPTH + 1, so a push always finds
// room. The output register drives the port. Every push goes through the
// storage, so the port's tready reaches only the output register and the
// read side, not the wide write enables.
module gse_stream_buffer #(
  parameter int WIDTH = 64,
  parameter int DEPTH = 4
) (
  input  logic                          clk,
  input  logic                          gated_clk,
  input  logic                          reset,
  input  logic                          push,
  input  logic [WIDTH-1:0]              push_data,
  output logic                          out_valid,
  input  logic                          out_ready,
  output logic [WIDTH-1:0]              out_data,
  output logic [$clog2(DEPTH+2)-1:0]    level
);

  localparam int POINTER_WIDTH = $clog2(DEPTH);
  localparam int COUNT_WIDTH   = $clog2(DEPTH + 1);
  localparam int LEVEL_WIDTH   = $clog2(DEPTH + 2);

  localparam logic [POINTER_WIDTH-1:0] LAST_ENTRY = POINTER_WIDTH'(DEPTH - 1);

  logic [WIDTH-1:0]         storage [DEPTH];
  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [POINTER_WIDTH-1:0] read_pointer;
  logic [COUNT_WIDTH-1:0]   count;
  logic                     load_output;
  logic                     from_storage;
  logic [WIDTH-1:0]         head;

  assign load_output  = !out_valid || out_ready;
  assign from_storage = load_output && (count != '0);

  assign level = LEVEL_WIDTH'(count) + LEVEL_WIDTH'(out_valid);

  // Port valid
  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
    end else if (load_output) begin
      out_valid <= count != '0;
    end
  end

  // Port data. The head is picked entry by entry, so that a pointer value
  // past DEPTH - 1 (never reached) still reads a defined entry.
  always_comb begin
    head = storage[0];
    for (int e = 1; e < DEPTH; e++) begin
      if (read_pointer == POINTER_WIDTH'(e)) begin
        head = storage[e];
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (from_storage) begin
      out_data <= head;
    end
  end

  // Storage
  always_ff @(posedge gated_clk) begin
    if (push) begin
      storage[write_pointer] <= push_data;
    end
  end

  // Pointers
  always_ff @(posedge gated_clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
    end else begin
      if (push) begin
        write_pointer <= (write_pointer == LAST_ENTRY) ? '0 : write_pointer + 1'b1;
      end
      if (from_storage) begin
        read_pointer <= (read_pointer == LAST_ENTRY) ? '0 : read_pointer + 1'b1;
      end
      if (push && !from_storage) begin
        count <= count + 1'b1;
      end else if (from_storage && !push) begin
        count <= count - 1'b1;
      end
    end
  end

  assert property (@(posedge clk) disable iff (reset !== 1'b0) push && !from_storage |-> (count != COUNT_WIDTH'(DEPTH)));

endmodule
