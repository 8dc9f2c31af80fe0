// Right rotation of a 128-bit pair.
module hed_tile_rotate (
  input  logic [127:0] value,
  input  logic [6:0]   amount,
  output logic [127:0] rotated
);

  logic [7:0][127:0] stage;

  assign stage[0] = value;

  for (genvar i = 0; i < 7; i++) begin : g_stage
    localparam int STEP = 1 << i;
    assign stage[i + 1] = amount[i] ? {stage[i][STEP-1:0], stage[i][127:STEP]} : stage[i];
  end

  assign rotated = stage[7];

endmodule
