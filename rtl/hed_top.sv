// Header editor array top: dispatcher, maps, memory port, collector and the eight edit tiles.
module hed_top (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         axi_rst_n,
  input  logic         hdr_in_valid,
  input  logic [7:0]   hdr_in_prog,
  input  logic [511:0] hdr_in_data,
  output logic         hdr_out_valid,
  output logic [511:0] hdr_out_data,
  output logic [6:0]   hdr_out_len,
  output logic [6:0]   hdr_out_used,
  output logic         hdr_out_error,
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [15:0]  s_axi_awaddr,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  output logic [1:0]   s_axi_bresp,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  input  logic [15:0]  s_axi_araddr,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,
  output logic         axi_phase,
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [35:0]  scan_in,
  output logic [35:0]  scan_out
);

  logic                core_reset;
  logic                axi_reset;
  logic                axi_clk;
  logic [7:0]          tile_rst_n;

  logic [7:0]          tile_in_valid;
  logic [511:0]        tile_in_data;
  logic [255:0]        tile_program;

  logic [7:0]          tile_lmap_valid;
  logic [7:0][10:0]    tile_lmap_addr;
  logic [38:0]         lmap_data;
  logic [7:0]          tile_qmap_valid;
  logic [7:0][5:0]     tile_qmap_addr;
  logic [27:0]         qmap_data;

  logic [7:0]          tile_out_valid;
  logic [7:0][511:0]   tile_out_data;
  logic [7:0][6:0]     tile_out_len;
  logic [7:0][6:0]     tile_out_used;
  logic [7:0]          tile_out_error;

  logic                request_toggle;
  logic                request_write;
  logic                request_error;
  logic                request_ucode;
  logic                request_label;
  logic                request_qos;
  logic                request_register;
  logic [11:0]         request_address;
  logic [31:0]         request_data;
  logic                acknowledge_toggle;
  logic                result_error;
  logic [31:0]         result_data;

  logic                header_accepted;
  logic                header_sent;
  logic                ucode_enable;
  logic                ucode_write;
  logic [7:0]          ucode_address;
  logic [255:0]        ucode_write_data;
  logic [255:0]        ucode_read_data;

  logic                label_busy;
  logic                label_enable;
  logic                label_write;
  logic [10:0]         label_address;
  logic [38:0]         label_write_data;
  logic [38:0]         label_read_data;

  logic                qos_busy;
  logic                qos_enable;
  logic                qos_write;
  logic [5:0]          qos_address;
  logic [27:0]         qos_write_data;
  logic [27:0]         qos_read_data;

  // RESETS
  hed_reset_sync u_core_reset_sync (
    .clk       (clk),
    .reset_n   (rst_n),
    .scan_mode (scan_mode),
    .reset     (core_reset)
  );

  hed_reset_sync u_axi_reset_sync (
    .clk       (clk),
    .reset_n   (axi_rst_n),
    .scan_mode (scan_mode),
    .reset     (axi_reset)
  );

  // One register per tile, placed beside that tile's south pins.
  always_ff @(posedge clk) begin
    for (int tile = 0; tile < 8; tile++) begin
      tile_rst_n[tile] <= !core_reset;
    end
  end

  // CLOCK DIVIDER
  hed_clock_div u_clock_div (
    .clk       (clk),
    .axi_reset (axi_reset),
    .scan_en   (scan_en),
    .scan_mode (scan_mode),
    .axi_clk   (axi_clk),
    .axi_phase (axi_phase)
  );

  // DISPATCH
  hed_dispatch u_dispatch (
    .clk               (clk),
    .reset             (core_reset),
    .scan_en           (scan_en),
    .hdr_in_valid      (hdr_in_valid),
    .hdr_in_prog       (hdr_in_prog),
    .hdr_in_data       (hdr_in_data),
    .tile_valid        (tile_in_valid),
    .tile_data         (tile_in_data),
    .tile_program      (tile_program),
    .header_accepted   (header_accepted),
    .engine_enable     (ucode_enable),
    .engine_write      (ucode_write),
    .engine_address    (ucode_address),
    .engine_write_data (ucode_write_data),
    .ucode_read_data   (ucode_read_data)
  );

  // MAP SERVER
  hed_map_server u_map_server (
    .clk                     (clk),
    .reset                   (core_reset),
    .scan_en                 (scan_en),
    .tile_lmap_valid         (tile_lmap_valid),
    .tile_lmap_addr          (tile_lmap_addr),
    .lmap_data               (lmap_data),
    .tile_qmap_valid         (tile_qmap_valid),
    .tile_qmap_addr          (tile_qmap_addr),
    .qmap_data               (qmap_data),
    .label_busy              (label_busy),
    .label_engine_enable     (label_enable),
    .label_engine_write      (label_write),
    .label_engine_address    (label_address),
    .label_engine_write_data (label_write_data),
    .label_read_data         (label_read_data),
    .qos_busy                (qos_busy),
    .qos_engine_enable       (qos_enable),
    .qos_engine_write        (qos_write),
    .qos_engine_address      (qos_address),
    .qos_engine_write_data   (qos_write_data),
    .qos_read_data           (qos_read_data)
  );

  // COLLECTOR
  hed_collector u_collector (
    .clk           (clk),
    .reset         (core_reset),
    .tile_valid    (tile_out_valid),
    .tile_data     (tile_out_data),
    .tile_len      (tile_out_len),
    .tile_used     (tile_out_used),
    .tile_error    (tile_out_error),
    .hdr_out_valid (hdr_out_valid),
    .hdr_out_data  (hdr_out_data),
    .hdr_out_len   (hdr_out_len),
    .hdr_out_used  (hdr_out_used),
    .hdr_out_error (hdr_out_error),
    .header_sent   (header_sent)
  );

  // AXI4-LITE PORT
  hed_axi_slave u_axi_slave (
    .axi_clk            (axi_clk),
    .axi_reset          (axi_reset),
    .core_reset         (core_reset),
    .s_axi_awvalid      (s_axi_awvalid),
    .s_axi_awready      (s_axi_awready),
    .s_axi_awaddr       (s_axi_awaddr),
    .s_axi_wvalid       (s_axi_wvalid),
    .s_axi_wready       (s_axi_wready),
    .s_axi_wdata        (s_axi_wdata),
    .s_axi_wstrb        (s_axi_wstrb),
    .s_axi_bvalid       (s_axi_bvalid),
    .s_axi_bready       (s_axi_bready),
    .s_axi_bresp        (s_axi_bresp),
    .s_axi_arvalid      (s_axi_arvalid),
    .s_axi_arready      (s_axi_arready),
    .s_axi_araddr       (s_axi_araddr),
    .s_axi_rvalid       (s_axi_rvalid),
    .s_axi_rready       (s_axi_rready),
    .s_axi_rdata        (s_axi_rdata),
    .s_axi_rresp        (s_axi_rresp),
    .request_toggle     (request_toggle),
    .request_write      (request_write),
    .request_error      (request_error),
    .request_ucode      (request_ucode),
    .request_label      (request_label),
    .request_qos        (request_qos),
    .request_register   (request_register),
    .request_address    (request_address),
    .request_data       (request_data),
    .acknowledge_toggle (acknowledge_toggle),
    .result_error       (result_error),
    .result_data        (result_data)
  );

  // MEMORY ENGINE
  hed_mem_engine u_mem_engine (
    .clk                (clk),
    .core_reset         (core_reset),
    .axi_reset          (axi_reset),
    .scan_en            (scan_en),
    .request_toggle     (request_toggle),
    .request_write      (request_write),
    .request_error      (request_error),
    .request_ucode      (request_ucode),
    .request_label      (request_label),
    .request_qos        (request_qos),
    .request_register   (request_register),
    .request_address    (request_address),
    .request_data       (request_data),
    .acknowledge_toggle (acknowledge_toggle),
    .result_error       (result_error),
    .result_data        (result_data),
    .header_accepted    (header_accepted),
    .header_sent        (header_sent),
    .label_busy         (label_busy),
    .qos_busy           (qos_busy),
    .ucode_enable       (ucode_enable),
    .ucode_write        (ucode_write),
    .ucode_address      (ucode_address),
    .ucode_write_data   (ucode_write_data),
    .ucode_read_data    (ucode_read_data),
    .label_enable       (label_enable),
    .label_write        (label_write),
    .label_address      (label_address),
    .label_write_data   (label_write_data),
    .label_read_data    (label_read_data),
    .qos_enable         (qos_enable),
    .qos_write          (qos_write),
    .qos_address        (qos_address),
    .qos_write_data     (qos_write_data),
    .qos_read_data      (qos_read_data)
  );

  // TILES
  hed_tile u_tile_0 (
    .clk           (clk),
    .rst_n         (tile_rst_n[0]),
    .hdr_in_valid  (tile_in_valid[0]),
    .hdr_in_data   (tile_in_data),
    .prog_data     (tile_program),
    .lmap_valid    (tile_lmap_valid[0]),
    .lmap_addr     (tile_lmap_addr[0]),
    .lmap_data     (lmap_data),
    .qmap_valid    (tile_qmap_valid[0]),
    .qmap_addr     (tile_qmap_addr[0]),
    .qmap_data     (qmap_data),
    .hdr_out_valid (tile_out_valid[0]),
    .hdr_out_data  (tile_out_data[0]),
    .hdr_out_len   (tile_out_len[0]),
    .hdr_out_used  (tile_out_used[0]),
    .hdr_out_error (tile_out_error[0]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[3:0]),
    .scan_out      (scan_out[3:0])
  );

  hed_tile u_tile_1 (
    .clk           (clk),
    .rst_n         (tile_rst_n[1]),
    .hdr_in_valid  (tile_in_valid[1]),
    .hdr_in_data   (tile_in_data),
    .prog_data     (tile_program),
    .lmap_valid    (tile_lmap_valid[1]),
    .lmap_addr     (tile_lmap_addr[1]),
    .lmap_data     (lmap_data),
    .qmap_valid    (tile_qmap_valid[1]),
    .qmap_addr     (tile_qmap_addr[1]),
    .qmap_data     (qmap_data),
    .hdr_out_valid (tile_out_valid[1]),
    .hdr_out_data  (tile_out_data[1]),
    .hdr_out_len   (tile_out_len[1]),
    .hdr_out_used  (tile_out_used[1]),
    .hdr_out_error (tile_out_error[1]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[7:4]),
    .scan_out      (scan_out[7:4])
  );

  hed_tile u_tile_2 (
    .clk           (clk),
    .rst_n         (tile_rst_n[2]),
    .hdr_in_valid  (tile_in_valid[2]),
    .hdr_in_data   (tile_in_data),
    .prog_data     (tile_program),
    .lmap_valid    (tile_lmap_valid[2]),
    .lmap_addr     (tile_lmap_addr[2]),
    .lmap_data     (lmap_data),
    .qmap_valid    (tile_qmap_valid[2]),
    .qmap_addr     (tile_qmap_addr[2]),
    .qmap_data     (qmap_data),
    .hdr_out_valid (tile_out_valid[2]),
    .hdr_out_data  (tile_out_data[2]),
    .hdr_out_len   (tile_out_len[2]),
    .hdr_out_used  (tile_out_used[2]),
    .hdr_out_error (tile_out_error[2]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[11:8]),
    .scan_out      (scan_out[11:8])
  );

  hed_tile u_tile_3 (
    .clk           (clk),
    .rst_n         (tile_rst_n[3]),
    .hdr_in_valid  (tile_in_valid[3]),
    .hdr_in_data   (tile_in_data),
    .prog_data     (tile_program),
    .lmap_valid    (tile_lmap_valid[3]),
    .lmap_addr     (tile_lmap_addr[3]),
    .lmap_data     (lmap_data),
    .qmap_valid    (tile_qmap_valid[3]),
    .qmap_addr     (tile_qmap_addr[3]),
    .qmap_data     (qmap_data),
    .hdr_out_valid (tile_out_valid[3]),
    .hdr_out_data  (tile_out_data[3]),
    .hdr_out_len   (tile_out_len[3]),
    .hdr_out_used  (tile_out_used[3]),
    .hdr_out_error (tile_out_error[3]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[15:12]),
    .scan_out      (scan_out[15:12])
  );

  hed_tile u_tile_4 (
    .clk           (clk),
    .rst_n         (tile_rst_n[4]),
    .hdr_in_valid  (tile_in_valid[4]),
    .hdr_in_data   (tile_in_data),
    .prog_data     (tile_program),
    .lmap_valid    (tile_lmap_valid[4]),
    .lmap_addr     (tile_lmap_addr[4]),
    .lmap_data     (lmap_data),
    .qmap_valid    (tile_qmap_valid[4]),
    .qmap_addr     (tile_qmap_addr[4]),
    .qmap_data     (qmap_data),
    .hdr_out_valid (tile_out_valid[4]),
    .hdr_out_data  (tile_out_data[4]),
    .hdr_out_len   (tile_out_len[4]),
    .hdr_out_used  (tile_out_used[4]),
    .hdr_out_error (tile_out_error[4]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[19:16]),
    .scan_out      (scan_out[19:16])
  );

  hed_tile u_tile_5 (
    .clk           (clk),
    .rst_n         (tile_rst_n[5]),
    .hdr_in_valid  (tile_in_valid[5]),
    .hdr_in_data   (tile_in_data),
    .prog_data     (tile_program),
    .lmap_valid    (tile_lmap_valid[5]),
    .lmap_addr     (tile_lmap_addr[5]),
    .lmap_data     (lmap_data),
    .qmap_valid    (tile_qmap_valid[5]),
    .qmap_addr     (tile_qmap_addr[5]),
    .qmap_data     (qmap_data),
    .hdr_out_valid (tile_out_valid[5]),
    .hdr_out_data  (tile_out_data[5]),
    .hdr_out_len   (tile_out_len[5]),
    .hdr_out_used  (tile_out_used[5]),
    .hdr_out_error (tile_out_error[5]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[23:20]),
    .scan_out      (scan_out[23:20])
  );

  hed_tile u_tile_6 (
    .clk           (clk),
    .rst_n         (tile_rst_n[6]),
    .hdr_in_valid  (tile_in_valid[6]),
    .hdr_in_data   (tile_in_data),
    .prog_data     (tile_program),
    .lmap_valid    (tile_lmap_valid[6]),
    .lmap_addr     (tile_lmap_addr[6]),
    .lmap_data     (lmap_data),
    .qmap_valid    (tile_qmap_valid[6]),
    .qmap_addr     (tile_qmap_addr[6]),
    .qmap_data     (qmap_data),
    .hdr_out_valid (tile_out_valid[6]),
    .hdr_out_data  (tile_out_data[6]),
    .hdr_out_len   (tile_out_len[6]),
    .hdr_out_used  (tile_out_used[6]),
    .hdr_out_error (tile_out_error[6]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[27:24]),
    .scan_out      (scan_out[27:24])
  );

  hed_tile u_tile_7 (
    .clk           (clk),
    .rst_n         (tile_rst_n[7]),
    .hdr_in_valid  (tile_in_valid[7]),
    .hdr_in_data   (tile_in_data),
    .prog_data     (tile_program),
    .lmap_valid    (tile_lmap_valid[7]),
    .lmap_addr     (tile_lmap_addr[7]),
    .lmap_data     (lmap_data),
    .qmap_valid    (tile_qmap_valid[7]),
    .qmap_addr     (tile_qmap_addr[7]),
    .qmap_data     (qmap_data),
    .hdr_out_valid (tile_out_valid[7]),
    .hdr_out_data  (tile_out_data[7]),
    .hdr_out_len   (tile_out_len[7]),
    .hdr_out_used  (tile_out_used[7]),
    .hdr_out_error (tile_out_error[7]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[31:28]),
    .scan_out      (scan_out[31:28])
  );

  // TOP SCAN CHAINS
  // The top's own chains are stitched after placement, so the RTL leaves their outputs low.
  assign scan_out[35:32] = 4'b0000;

endmodule
