// AXI4-Lite slave on axi_clk: address checks, one access at a time, handed to the memory engine.
module hed_axi_slave (
  input  logic        axi_clk,
  input  logic        axi_reset,
  input  logic        core_reset,

  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [15:0] s_axi_awaddr,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [15:0] s_axi_araddr,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,

  output logic        request_toggle,
  output logic        request_write,
  output logic        request_error,
  output logic        request_ucode,
  output logic        request_label,
  output logic        request_qos,
  output logic        request_register,
  output logic [11:0] request_address,  // byte address bits 13:2
  output logic [31:0] request_data,
  input  logic        acknowledge_toggle,
  input  logic        result_error,
  input  logic [31:0] result_data
);

  logic        waiting;
  logic        idle;
  logic        write_seen;
  logic        accept_write;
  logic        accept_read;
  logic        accept;
  logic        done;
  logic        response_error;

  logic [15:0] address;
  logic        aligned;
  logic        strobe_full;
  logic        in_ucode;
  logic        in_label;
  logic        in_qos;
  logic        in_register;
  logic        allowed;

  // ACCEPT
  // A write with both address and data goes ahead of a read seen in the same cycle.
  assign idle = !waiting & !s_axi_bvalid & !s_axi_rvalid;
  assign write_seen = s_axi_awvalid & s_axi_wvalid;
  assign accept_write = idle & !core_reset & write_seen;
  assign accept_read = idle & !core_reset & !write_seen & s_axi_arvalid;
  assign accept = accept_write | accept_read;

  // ADDRESS CHECK
  assign address = write_seen ? s_axi_awaddr : s_axi_araddr;
  assign aligned = address[1:0] == 2'b00;
  assign strobe_full = s_axi_wstrb == 4'b1111;
  assign in_ucode = address[15:13] == 3'b000;
  assign in_label = address[15:14] == 2'b01;
  assign in_qos = address[15:8] == 8'h80;
  assign in_register = (address[15:4] == 12'h900) & (address[3:2] != 2'b11);
  assign allowed = aligned & (!write_seen | strobe_full) & (in_ucode | in_label | in_qos | (in_register & !write_seen));

  // REQUEST
  always_ff @(posedge axi_clk) begin
    if (accept) begin
      request_write <= write_seen;
      request_error <= !allowed;
      request_ucode <= allowed & in_ucode;
      request_label <= allowed & in_label;
      request_qos <= allowed & in_qos;
      request_register <= allowed & in_register;
      request_address <= address[13:2];
      request_data <= s_axi_wdata;
    end
  end

  // HANDSHAKE
  // The engine is done once its acknowledge toggle has caught up with the request toggle.
  assign done = waiting & (acknowledge_toggle == request_toggle);

  always_ff @(posedge axi_clk) begin
    if (axi_reset) begin
      s_axi_awready <= 1'b0;
      s_axi_wready <= 1'b0;
      s_axi_arready <= 1'b0;
      request_toggle <= 1'b0;
      waiting <= 1'b0;
    end else begin
      s_axi_awready <= accept_write;
      s_axi_wready <= accept_write;
      s_axi_arready <= accept_read;
      if (accept) begin
        request_toggle <= !request_toggle;
      end
      waiting <= accept | (waiting & !done);
    end
  end

  // RESPONSE
  always_ff @(posedge axi_clk) begin
    if (axi_reset) begin
      s_axi_bvalid <= 1'b0;
      s_axi_rvalid <= 1'b0;
      response_error <= 1'b0;
    end else begin
      s_axi_bvalid <= (done & request_write) | (s_axi_bvalid & !s_axi_bready);
      s_axi_rvalid <= (done & !request_write) | (s_axi_rvalid & !s_axi_rready);
      if (done) begin
        response_error <= result_error;
      end
    end
  end

  always_ff @(posedge axi_clk) begin
    if (done & !request_write) begin
      s_axi_rdata <= result_data;
    end
  end

  assign s_axi_bresp = {response_error, 1'b0};
  assign s_axi_rresp = {response_error, 1'b0};

endmodule
