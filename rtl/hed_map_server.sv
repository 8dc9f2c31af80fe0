// Label and QoS map server: request registers, the two map SRAMs and the return broadcast.
module hed_map_server (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,

  input  logic [7:0]       tile_lmap_valid,
  input  logic [7:0][10:0] tile_lmap_addr,
  output logic [38:0]      lmap_data,
  input  logic [7:0]       tile_qmap_valid,
  input  logic [7:0][5:0]  tile_qmap_addr,
  output logic [27:0]      qmap_data,

  output logic             label_busy,     // the datapath reads the label map in this cycle
  input  logic             label_engine_enable,
  input  logic             label_engine_write,
  input  logic [10:0]      label_engine_address,
  input  logic [38:0]      label_engine_write_data,
  output logic [38:0]      label_read_data,

  output logic             qos_busy,       // the datapath reads the QoS map in this cycle
  input  logic             qos_engine_enable,
  input  logic             qos_engine_write,
  input  logic [5:0]       qos_engine_address,
  input  logic [27:0]      qos_engine_write_data,
  output logic [27:0]      qos_read_data
);

  logic [10:0] label_request_merged;
  logic [5:0]  qos_request_merged;

  logic        label_request_valid;
  logic [10:0] label_request_address;
  logic        label_return_load;
  logic        label_return_clock;
  logic        label_ram_enable;
  logic [10:0] label_ram_address;

  logic        qos_request_valid;
  logic [5:0]  qos_request_address;
  logic        qos_return_load;
  logic        qos_return_clock;
  logic        qos_ram_enable;
  logic [5:0]  qos_ram_address;

  // REQUEST MERGE
  // Requests from different tiles never share a cycle and idle tiles drive zero addresses.
  always_comb begin
    label_request_merged = '0;
    qos_request_merged = '0;
    for (int tile = 0; tile < 8; tile++) begin
      label_request_merged = label_request_merged | tile_lmap_addr[tile];
      qos_request_merged = qos_request_merged | tile_qmap_addr[tile];
    end
  end

  // REQUEST REGISTERS
  always_ff @(posedge clk) begin
    label_request_valid <= |tile_lmap_valid & !reset;
    label_request_address <= label_request_merged;
    qos_request_valid <= |tile_qmap_valid & !reset;
    qos_request_address <= qos_request_merged;
  end

  // LABEL MAP
  assign label_busy = label_request_valid;
  assign label_ram_enable = label_request_valid | label_engine_enable;
  assign label_ram_address = label_request_valid ? label_request_address : label_engine_address;

  hed_sram_lmap u_label_ram (
    .clk        (clk),
    .enable     (label_ram_enable),
    .write      (label_engine_write),
    .address    (label_ram_address),
    .write_data (label_engine_write_data),
    .read_data  (label_read_data)
  );

  // QOS MAP
  assign qos_busy = qos_request_valid;
  assign qos_ram_enable = qos_request_valid | qos_engine_enable;
  assign qos_ram_address = qos_request_valid ? qos_request_address : qos_engine_address;

  hed_sram_qmap u_qos_ram (
    .clk        (clk),
    .enable     (qos_ram_enable),
    .write      (qos_engine_write),
    .address    (qos_ram_address),
    .write_data (qos_engine_write_data),
    .read_data  (qos_read_data)
  );

  // RETURN REGISTERS
  always_ff @(posedge clk) begin
    label_return_load <= label_request_valid;
    qos_return_load <= qos_request_valid;
  end

  hed_clock_gate u_label_return_gate (
    .clk         (clk),
    .enable      (label_return_load),
    .test_enable (scan_en),
    .gated_clk   (label_return_clock)
  );

  always_ff @(posedge label_return_clock) begin
    lmap_data <= label_read_data;
  end

  hed_clock_gate u_qos_return_gate (
    .clk         (clk),
    .enable      (qos_return_load),
    .test_enable (scan_en),
    .gated_clk   (qos_return_clock)
  );

  always_ff @(posedge qos_return_clock) begin
    qmap_data <= qos_read_data;
  end

endmodule
