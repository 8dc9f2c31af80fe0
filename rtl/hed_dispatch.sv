// Header input, microcode read and round-robin dispatch to the eight tiles.
module hed_dispatch (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  input  logic         hdr_in_valid,
  input  logic [7:0]   hdr_in_prog,
  input  logic [511:0] hdr_in_data,

  output logic [7:0]   tile_valid,       // one-hot tile select
  output logic [511:0] tile_data,
  output logic [255:0] tile_program,

  output logic         header_accepted,  // the store is read for a header in this cycle
  input  logic         engine_enable,
  input  logic         engine_write,
  input  logic [7:0]   engine_address,
  input  logic [255:0] engine_write_data,
  output logic [255:0] ucode_read_data
);

  logic         input_valid;
  logic         input_clock;
  logic [7:0]   input_program;
  logic [511:0] input_data;

  logic         delay_valid;
  logic         delay_clock;
  logic [511:0] delay_data;

  logic [2:0]   dispatch_count;
  logic         dispatch_clock;

  logic         ram_enable;
  logic [7:0]   ram_address;

  // INPUT REGISTER
  always_ff @(posedge clk) begin
    input_valid <= hdr_in_valid & !reset;
  end

  hed_clock_gate u_input_gate (
    .clk         (clk),
    .enable      (hdr_in_valid),
    .test_enable (scan_en),
    .gated_clk   (input_clock)
  );

  always_ff @(posedge input_clock) begin
    input_program <= hdr_in_prog;
    input_data <= hdr_in_data;
  end

  // MICROCODE READ
  // The engine only drives the store in cycles without a header, so the select needs no arbiter.
  assign header_accepted = input_valid;
  assign ram_enable = input_valid | engine_enable;
  assign ram_address = input_valid ? input_program : engine_address;

  hed_sram_ucode u_ucode_ram (
    .clk        (clk),
    .enable     (ram_enable),
    .write      (engine_write),
    .address    (ram_address),
    .write_data (engine_write_data),
    .read_data  (ucode_read_data)
  );

  // DELAY REGISTER
  always_ff @(posedge clk) begin
    delay_valid <= input_valid & !reset;
  end

  hed_clock_gate u_delay_gate (
    .clk         (clk),
    .enable      (input_valid),
    .test_enable (scan_en),
    .gated_clk   (delay_clock)
  );

  always_ff @(posedge delay_clock) begin
    delay_data <= input_data;
  end

  // DISPATCH REGISTER
  always_ff @(posedge clk) begin
    if (reset) begin
      dispatch_count <= '0;
    end else if (delay_valid) begin
      dispatch_count <= dispatch_count + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    for (int tile = 0; tile < 8; tile++) begin
      tile_valid[tile] <= delay_valid & !reset & (dispatch_count == 3'(tile));
    end
  end

  hed_clock_gate u_dispatch_gate (
    .clk         (clk),
    .enable      (delay_valid),
    .test_enable (scan_en),
    .gated_clk   (dispatch_clock)
  );

  always_ff @(posedge dispatch_clock) begin
    tile_data <= delay_data;
    tile_program <= ucode_read_data;
  end

endmodule
