// Broadcast register of one half of the tile column, between the dispatch register and four tiles.
module hed_broadcast (
  input  logic         clk,
  input  logic         scan_en,

  input  logic [3:0]   dispatch_valid,   // one-hot select of this half's tiles
  input  logic [511:0] dispatch_data,
  input  logic [255:0] dispatch_program,

  output logic [3:0]   tile_valid,
  output logic [511:0] tile_data,
  output logic [255:0] tile_program
);

  logic load;
  logic broadcast_clock;

  // VALID BITS
  // No reset here. The last select that the dispatcher sends before its own reset reaches the
  // tiles in their first reset cycle, so they drop it.
  always_ff @(posedge clk) begin
    tile_valid <= dispatch_valid;
  end

  // HEADER AND PROGRAM
  assign load = |dispatch_valid;

  hed_clock_gate u_broadcast_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (broadcast_clock)
  );

  always_ff @(posedge broadcast_clock) begin
    tile_data <= dispatch_data;
    tile_program <= dispatch_program;
  end

endmodule
