// Memory engine on clk: performs AXI accesses in free SRAM cycles and holds the staging and status registers.
module hed_mem_engine (
  input  logic         clk,
  input  logic         core_reset,
  input  logic         axi_reset,
  input  logic         scan_en,

  input  logic         request_toggle,
  input  logic         request_write,
  input  logic         request_error,
  input  logic         request_ucode,
  input  logic         request_label,
  input  logic         request_qos,
  input  logic         request_register,
  input  logic [11:0]  request_address,
  input  logic [31:0]  request_data,
  output logic         acknowledge_toggle,
  output logic         result_error,
  output logic [31:0]  result_data,

  input  logic         header_accepted,  // the datapath reads the microcode store
  input  logic         header_sent,
  input  logic         label_busy,
  input  logic         qos_busy,

  output logic         ucode_enable,
  output logic         ucode_write,
  output logic [7:0]   ucode_address,
  output logic [255:0] ucode_write_data,
  input  logic [255:0] ucode_read_data,

  output logic         label_enable,
  output logic         label_write,
  output logic [10:0]  label_address,
  output logic [38:0]  label_write_data,
  input  logic [38:0]  label_read_data,

  output logic         qos_enable,
  output logic         qos_write,
  output logic [5:0]   qos_address,
  output logic [27:0]  qos_write_data,
  input  logic [27:0]  qos_read_data
);

  logic              returning;
  logic [9:0]        wait_count;
  logic              pending;
  logic              active;
  logic              abort;
  logic              timeout;
  logic              perform;
  logic              sram_read;
  logic              finish;

  logic [2:0]        ucode_word;
  logic              ucode_stage;
  logic              label_stage;
  logic              ucode_access;
  logic              label_access;
  logic              sram_access;
  logic              sram_free;

  logic [6:0]        stage_word_enable;
  logic [6:0]        stage_word_clock;
  logic [6:0][31:0]  ucode_staging;
  logic              label_stage_enable;
  logic              label_stage_clock;
  logic [31:0]       label_staging;

  logic [1:0]        status;
  logic              status_read;
  logic [31:0]       headers_in;
  logic [31:0]       headers_out;
  logic              result_load;
  logic [31:0]       register_data;
  logic [31:0]       result_next;

  // ACCESS DECODE
  // Staging writes (microcode words 0 to 6, label word 0) need no SRAM cycle.
  assign ucode_word = request_address[2:0];
  assign ucode_stage = request_ucode & request_write & (ucode_word != 3'd7);
  assign label_stage = request_label & request_write & !request_address[0];
  assign ucode_access = request_ucode & !ucode_stage;
  assign label_access = request_label & !label_stage;
  assign sram_access = ucode_access | label_access | request_qos;
  assign sram_free = (ucode_access & !header_accepted) | (label_access & !label_busy) | (request_qos & !qos_busy);

  // SCHEDULE
  // An access still waiting when the core reset arrives ends with SLVERR and no effect.
  // The AXI reset drops it without a response, because the AXI side is cleared as well.
  assign pending = (request_toggle != acknowledge_toggle) & !returning;
  assign active = pending & !core_reset & !axi_reset;
  assign abort = pending & core_reset & !axi_reset;
  assign perform = active & (!sram_access | sram_free);
  assign timeout = active & sram_access & !sram_free & (wait_count == 10'd1023);
  assign sram_read = perform & sram_access & !request_write;
  assign finish = (perform & !sram_read) | timeout | abort | returning;

  always_ff @(posedge clk) begin
    if (axi_reset) begin
      acknowledge_toggle <= 1'b0;
      returning <= 1'b0;
    end else begin
      if (finish) begin
        acknowledge_toggle <= !acknowledge_toggle;
      end
      returning <= sram_read;
    end
  end

  always_ff @(posedge clk) begin
    if (active & sram_access & !sram_free) begin
      wait_count <= wait_count + 10'd1;
    end else begin
      wait_count <= '0;
    end
  end

  // SRAM PORTS
  assign ucode_enable = active & ucode_access & !header_accepted;
  assign ucode_write = ucode_enable & request_write;
  assign ucode_address = request_address[10:3];
  assign ucode_write_data = {request_data, ucode_staging};

  assign label_enable = active & label_access & !label_busy;
  assign label_write = label_enable & request_write;
  assign label_address = request_address[11:1];
  assign label_write_data = {request_data[6:0], label_staging};

  assign qos_enable = active & request_qos & !qos_busy;
  assign qos_write = qos_enable & request_write;
  assign qos_address = request_address[5:0];
  assign qos_write_data = request_data[27:0];

  // STAGING REGISTERS
  // Word 7 goes to the SRAM straight from the request, so only words 0 to 6 are stored.
  for (genvar word = 0; word < 7; word++) begin : g_stage
    assign stage_word_enable[word] = perform & ucode_stage & (ucode_word == 3'(word));

    hed_clock_gate u_stage_gate (
      .clk         (clk),
      .enable      (stage_word_enable[word]),
      .test_enable (scan_en),
      .gated_clk   (stage_word_clock[word])
    );

    logic [31:0] staged;

    always_ff @(posedge stage_word_clock[word]) begin
      staged <= request_data;
    end

    assign ucode_staging[word] = staged;
  end

  assign label_stage_enable = perform & label_stage;

  hed_clock_gate u_label_stage_gate (
    .clk         (clk),
    .enable      (label_stage_enable),
    .test_enable (scan_en),
    .gated_clk   (label_stage_clock)
  );

  always_ff @(posedge label_stage_clock) begin
    label_staging <= request_data;
  end

  // STATUS AND COUNTERS
  // Each reset sets its status bit, so the bits are defined once either reset has been applied.
  assign status_read = perform & request_register & (request_address[1:0] == 2'd0);

  always_ff @(posedge clk) begin
    if (core_reset) begin
      status[0] <= 1'b1;
    end else if (status_read) begin
      status[0] <= 1'b0;
    end
    if (axi_reset) begin
      status[1] <= 1'b1;
    end else if (status_read) begin
      status[1] <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      headers_in <= '0;
    end else if (header_accepted) begin
      headers_in <= headers_in + 32'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      headers_out <= '0;
    end else if (header_sent) begin
      headers_out <= headers_out + 32'd1;
    end
  end

  // RESULT
  always_comb begin
    case (request_address[1:0])
      2'd0:    register_data = {30'd0, status};
      2'd1:    register_data = headers_in;
      default: register_data = headers_out;
    endcase
  end

  always_comb begin
    if (request_ucode) begin
      result_next = ucode_read_data[32 * ucode_word +: 32];
    end else if (request_label) begin
      result_next = request_address[0] ? {25'd0, label_read_data[38:32]} : label_read_data[31:0];
    end else if (request_qos) begin
      result_next = {4'd0, qos_read_data};
    end else begin
      result_next = register_data;
    end
  end

  assign result_load = returning | (perform & request_register);

  always_ff @(posedge clk) begin
    if (result_load) begin
      result_data <= result_next;
    end
    if (finish) begin
      result_error <= request_error | timeout | abort;
    end
  end

endmodule
