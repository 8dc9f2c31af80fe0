// Output collector: each half of the column merges its tiles into a register, and the join ORs the two halves.
module hed_collector (
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 scan_en,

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

  logic         south_load;       // one of tiles 0 to 3 sends
  logic         south_clock;
  logic [511:0] south_merged_data;
  logic [6:0]   south_merged_len;
  logic [6:0]   south_merged_used;
  logic         south_merged_error;
  logic [511:0] south_data;
  logic [6:0]   south_len;
  logic [6:0]   south_used;
  logic         south_error;
  logic [7:0]   south_valid_data;  // copy g gates data bits 64g+63 to 64g
  logic         south_valid_fields;

  logic         north_load;       // one of tiles 4 to 7 sends
  logic         north_clock;
  logic [511:0] north_merged_data;
  logic [6:0]   north_merged_len;
  logic [6:0]   north_merged_used;
  logic         north_merged_error;
  logic [511:0] north_data;
  logic [6:0]   north_len;
  logic [6:0]   north_used;
  logic         north_error;
  logic [7:0]   north_valid_data;
  logic         north_valid_fields;

  logic [511:0] joined_data;

  // HALF MERGE
  always_comb begin
    south_merged_data = '0;
    south_merged_len = '0;
    south_merged_used = '0;
    south_merged_error = 1'b0;
    north_merged_data = '0;
    north_merged_len = '0;
    north_merged_used = '0;
    north_merged_error = 1'b0;
    for (int tile = 0; tile < 4; tile++) begin
      south_merged_data = south_merged_data | (tile_data[tile] & {512{tile_valid[tile]}});
      south_merged_len = south_merged_len | (tile_len[tile] & {7{tile_valid[tile]}});
      south_merged_used = south_merged_used | (tile_used[tile] & {7{tile_valid[tile]}});
      south_merged_error = south_merged_error | (tile_error[tile] & tile_valid[tile]);
      north_merged_data = north_merged_data | (tile_data[tile + 4] & {512{tile_valid[tile + 4]}});
      north_merged_len = north_merged_len | (tile_len[tile + 4] & {7{tile_valid[tile + 4]}});
      north_merged_used = north_merged_used | (tile_used[tile + 4] & {7{tile_valid[tile + 4]}});
      north_merged_error = north_merged_error | (tile_error[tile + 4] & tile_valid[tile + 4]);
    end
  end

  assign south_load = |tile_valid[3:0];
  assign north_load = |tile_valid[7:4];

  // HALF REGISTERS
  hed_clock_gate u_south_gate (
    .clk         (clk),
    .enable      (south_load),
    .test_enable (scan_en),
    .gated_clk   (south_clock)
  );

  always_ff @(posedge south_clock) begin
    south_data <= south_merged_data;
    south_len <= south_merged_len;
    south_used <= south_merged_used;
    south_error <= south_merged_error;
  end

  hed_clock_gate u_north_gate (
    .clk         (clk),
    .enable      (north_load),
    .test_enable (scan_en),
    .gated_clk   (north_clock)
  );

  always_ff @(posedge north_clock) begin
    north_data <= north_merged_data;
    north_len <= north_merged_len;
    north_used <= north_merged_used;
    north_error <= north_merged_error;
  end

  // HALF VALIDS
  // Each half valid is held in nine equal copies, one for every 64 data bits and one for the counts,
  // error and valid, so that no copy drives more than about 70 gates of the join. Synthesis must keep
  // every copy. The core reset clears them all, and the join then gives zero outputs.
  always_ff @(posedge clk) begin
    for (int group = 0; group < 8; group++) begin
      south_valid_data[group] <= south_load & !reset;
      north_valid_data[group] <= north_load & !reset;
    end
    south_valid_fields <= south_load & !reset;
    north_valid_fields <= north_load & !reset;
  end

  // JOIN
  always_comb begin
    for (int group = 0; group < 8; group++) begin
      joined_data[64*group +: 64] = (south_data[64*group +: 64] & {64{south_valid_data[group]}})
                                  | (north_data[64*group +: 64] & {64{north_valid_data[group]}});
    end
  end

  // OUTPUT REGISTER
  // header_sent repeats hdr_out_valid for the header counter, so that the port register drives the pin alone.
  always_ff @(posedge clk) begin
    hdr_out_valid <= south_valid_fields | north_valid_fields;
    header_sent <= south_valid_fields | north_valid_fields;
    hdr_out_data <= joined_data;
    hdr_out_len <= (south_len & {7{south_valid_fields}}) | (north_len & {7{north_valid_fields}});
    hdr_out_used <= (south_used & {7{south_valid_fields}}) | (north_used & {7{north_valid_fields}});
    hdr_out_error <= (south_error & south_valid_fields) | (north_error & north_valid_fields);
  end

endmodule
