// Output collector: ORs the tiles' edited headers, each gated by its own valid.
module hed_collector (
  input  logic                 clk,
  input  logic                 reset,

  input  logic [7:0]           tile_valid,
  input  logic [7:0][511:0]    tile_data,
  input  logic [7:0][6:0]      tile_len,
  input  logic [7:0][6:0]      tile_used,
  input  logic [7:0]           tile_error,

  output logic                 hdr_out_valid,
  output logic [511:0]         hdr_out_data,
  output logic [6:0]           hdr_out_len,
  output logic [6:0]           hdr_out_used,
  output logic                 hdr_out_error,
  output logic                 header_sent
);

  logic [7:0]   take;
  logic [511:0] merged_data;
  logic [6:0]   merged_len;
  logic [6:0]   merged_used;
  logic         merged_error;

  // GATE AND MERGE
  // Tiles still send during the first cycles of a core reset, so the reset gates them here
  // to keep the outputs at zero while hdr_out_valid is low.
  assign take = tile_valid & {8{!reset}};

  always_comb begin
    merged_data = '0;
    merged_len = '0;
    merged_used = '0;
    merged_error = 1'b0;
    for (int tile = 0; tile < 8; tile++) begin
      merged_data = merged_data | (tile_data[tile] & {512{take[tile]}});
      merged_len = merged_len | (tile_len[tile] & {7{take[tile]}});
      merged_used = merged_used | (tile_used[tile] & {7{take[tile]}});
      merged_error = merged_error | (tile_error[tile] & take[tile]);
    end
  end

  // OUTPUT REGISTER
  // header_sent repeats hdr_out_valid for the header counter, so that the port register drives the pin alone.
  always_ff @(posedge clk) begin
    hdr_out_valid <= |take;
    header_sent <= |take;
    hdr_out_data <= merged_data;
    hdr_out_len <= merged_len;
    hdr_out_used <= merged_used;
    hdr_out_error <= merged_error;
  end

endmodule
