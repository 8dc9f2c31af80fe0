// Window, push area and program buffer of one thread.
module hed_tile_context (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         load,
  input  logic [511:0] header_data,
  input  logic [209:0] program_data,    // instructions 1 to 7
  input  logic [4:0]   write_pair,
  input  logic [127:0] write_data,
  output logic [639:0] context_data,    // window in 639:128, push area in 127:0
  output logic [209:0] program_buffer
);

  // PAIRS
  for (genvar p = 0; p < 5; p++) begin : g_pair
    logic         pair_clk;
    logic [127:0] load_data;
    logic [127:0] pair;

    hed_clock_gate u_gate (
      .clk         (clk),
      .enable      (load || write_pair[p]),
      .test_enable (scan_en),
      .gated_clk   (pair_clk)
    );

    if (p < 4) begin : g_window
      assign load_data = header_data[511-128*p -: 128];
    end else begin : g_push_area
      assign load_data = '0;
    end

    // A load never meets a write-back, so the write enable steers the data mux.
    always_ff @(posedge pair_clk) begin
      pair <= write_pair[p] ? write_data : load_data;
    end

    assign context_data[639-128*p -: 128] = pair;
  end

  // PROGRAM BUFFER
  logic program_clk;

  hed_clock_gate u_program_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (program_clk)
  );

  always_ff @(posedge program_clk) begin
    program_buffer <= program_data;
  end

endmodule
