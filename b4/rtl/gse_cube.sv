// Cube buffer of four wide banks with 256 words each. A word holds a pair of
// range rows, the even row in bits 127:0, so a search read returns the same
// 1,024 bits as the eight narrow banks of release 2.0. The stream port still
// moves one row's beat, and an odd row's beat is written together with its
// even row's beat, which the row buffer gives back 16 writes later. A stream
// read returns its half three cycles after the request.
module gse_cube (
  input  logic          clk,
  input  logic          reset,
  input  logic          scan_en,

  input  logic          cube_stream_owner,
  input  logic          cube_stream_valid,
  input  logic          cube_stream_write,
  input  logic [2:0]    cube_stream_bank,
  input  logic [7:0]    cube_stream_address,
  input  logic [127:0]  cube_stream_write_data,
  output logic          cube_stream_read_valid,
  output logic [127:0]  cube_stream_read_data,

  input  logic [3:0]    engine_read,
  input  logic [7:0]    engine_read_address,
  input  logic [3:0]    engine_write,
  input  logic [7:0]    engine_write_address,
  input  logic [255:0]  engine_write_data,
  input  logic [1:0]    engine_select,
  input  logic          target_valid,
  output logic [1023:0] read_data,
  output logic [31:0]   read_q_larger,
  output logic [255:0]  selected_data
);

  logic [3:0] stream_select;
  logic [3:0] request_enable;
  logic [3:0] request_write;
  logic [7:0] request_address [4];
  logic [3:0] read_pending;

  for (genvar b = 0; b < 4; b++) begin : g_select
    assign stream_select[b] = cube_stream_valid && cube_stream_bank[2:1] == 2'(b);
  end

  // Clock gate for the wide bank registers
  logic gated_clk;

  gse_clock_gate u_gate (
    .clk         (clk),
    .enable      (reset | cube_stream_valid | (|engine_read) | (|engine_write) | (|read_pending)),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // Even rows of the stream writes
  logic         stream_shift;
  logic [127:0] even_row_data;

  assign stream_shift = cube_stream_valid && cube_stream_write;

  gse_row_buffer u_row_buffer (
    .clk     (clk),
    .reset   (reset),
    .scan_en (scan_en),
    .shift   (stream_shift),
    .data    (cube_stream_write_data),
    .tail    (even_row_data)
  );

  // Write data, one mux for all banks. The upper half of an even row's word
  // is a copy of the beat, which the odd row's write replaces.
  logic [127:0] stream_low_data;
  logic [255:0] write_data;

  assign stream_low_data = cube_stream_bank[0] ? even_row_data : cube_stream_write_data;
  assign write_data      = cube_stream_owner ? {cube_stream_write_data, stream_low_data}
                                             : engine_write_data;

  // Banks
  for (genvar b = 0; b < 4; b++) begin : g_bank
    gse_cube_bank u_bank (
      .clk                  (clk),
      .gated_clk            (gated_clk),
      .reset                (reset),
      .stream_owner         (cube_stream_owner),
      .stream_select        (stream_select[b]),
      .stream_write         (cube_stream_write),
      .stream_address       (cube_stream_address),
      .engine_read          (engine_read[b]),
      .engine_write         (engine_write[b]),
      .engine_read_address  (engine_read_address),
      .engine_write_address (engine_write_address),
      .write_data           (write_data),
      .request_enable       (request_enable[b]),
      .request_write        (request_write[b]),
      .request_address      (request_address[b]),
      .read_pending         (read_pending[b]),
      .read_data            (read_data[256*b +: 256]),
      .read_q_larger        (read_q_larger[8*b +: 8])
    );
  end

  // Stream read return
  logic [2:0] stream_read;
  logic [2:0] stream_read_bank [3];

  always_ff @(posedge clk) begin
    if (reset) begin
      stream_read <= '0;
    end else begin
      stream_read <= {stream_read[1:0], cube_stream_owner && cube_stream_valid && !cube_stream_write};
    end
  end

  always_ff @(posedge clk) begin
    stream_read_bank[0] <= cube_stream_bank;
    stream_read_bank[1] <= stream_read_bank[0];
    stream_read_bank[2] <= stream_read_bank[1];
  end

  // One read mux serves the stream port and the window walk
  logic [1:0] select;

  assign select                 = stream_read[2] ? stream_read_bank[2][2:1] : engine_select;
  assign selected_data          = read_data[256*select +: 256];
  assign cube_stream_read_valid = stream_read[2];
  assign cube_stream_read_data  = stream_read_bank[2][0] ? selected_data[255:128] : selected_data[127:0];

  // The checks wait for the first reset, because the state is unknown before it.
  logic checks_on;

  initial checks_on = 1'b0;

  always_ff @(posedge clk) begin
    if (reset) begin
      checks_on <= 1'b1;
    end
  end

  // One access per bank and cycle
  always_ff @(posedge clk) begin
    if (checks_on && !reset) begin
      for (int b = 0; b < 4; b++) begin
        assert (!(engine_read[b] && engine_write[b]))
          else $error("bank %0d read and written in one cycle", b);
      end
      assert (!cube_stream_owner || (engine_read == '0 && engine_write == '0))
        else $error("engine access while the stream unit owns the cube");
      assert (cube_stream_owner || !cube_stream_valid)
        else $error("stream access while the engine owns the cube");
    end
  end

  // Turnaround check. We count edges from the one at which the banks take the
  // last search read. A write request in the bank registers reaches the bank at
  // the next edge, and in an iteration that extracts a target the first one
  // must do so by edge 20.
  logic       engine_phase;
  logic       last_search_read;
  logic       subtract_write;
  logic       turnaround_armed;
  logic       turnaround_extract;
  logic [4:0] turnaround_edges;

  assign last_search_read = engine_phase && request_enable == 4'hf && request_write == '0
                            && request_address[0] == 8'd255;
  assign subtract_write   = engine_phase && (request_enable & request_write) != '0;

  always_ff @(posedge clk) begin
    if (reset) begin
      engine_phase       <= 1'b0;
      turnaround_armed   <= 1'b0;
      turnaround_extract <= 1'b0;
      turnaround_edges   <= '0;
    end else begin
      engine_phase <= !cube_stream_owner;
      if (last_search_read) begin
        turnaround_armed   <= 1'b1;
        turnaround_extract <= 1'b0;
        turnaround_edges   <= '0;
      end else begin
        if (subtract_write || !engine_phase || request_enable == 4'hf) begin
          turnaround_armed <= 1'b0;
        end
        if (target_valid) begin
          turnaround_extract <= 1'b1;
        end
        if (turnaround_edges != 5'd31) begin
          turnaround_edges <= turnaround_edges + 5'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (checks_on && !reset && turnaround_armed) begin
      if (subtract_write) begin
        assert (turnaround_edges < 5'd20)
          else $error("first subtracted write at edge %0d after the last search read",
                      turnaround_edges + 5'd1);
      end else begin
        assert (!(turnaround_extract && turnaround_edges == 5'd19))
          else $error("no subtracted write by edge 20 after the last search read");
      end
    end
  end

endmodule
