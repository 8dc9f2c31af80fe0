// Label and QoS map requests of the tile and the map results of every thread.
module hed_tile_map_client #(
  parameter int THREADS = 4
) (
  input  logic                     clk,
  input  logic                     reset,
  input  logic                     scan_en,
  input  logic                     label_slot,
  input  logic                     qos_slot,
  input  logic                     label_program,
  input  logic                     qos_program,
  input  logic [THREADS-1:0]       header_thread,
  input  logic                     label_write,
  input  logic                     qos_write,
  input  logic [10:0]              index_data,
  output logic                     lmap_valid,
  output logic [10:0]              lmap_addr,
  input  logic [38:0]              lmap_data,
  output logic                     qmap_valid,
  output logic [5:0]               qmap_addr,
  input  logic [27:0]              qmap_data,
  output logic [THREADS-1:0][38:0] label_results,
  output logic [THREADS-1:0][27:0] qos_results
);

  // INDEXES
  // The index registers load straight from the rotator, because that path closes S2.
  // A written flag stands in for the clear at the load, so that a map instruction that
  // writes no index requests entry 0.
  logic        label_index_clk;
  logic        qos_index_clk;
  logic [10:0] label_index;
  logic [5:0]  qos_index;
  logic        label_written;
  logic        qos_written;

  hed_clock_gate u_label_index_gate (
    .clk         (clk),
    .enable      (label_write),
    .test_enable (scan_en),
    .gated_clk   (label_index_clk)
  );

  hed_clock_gate u_qos_index_gate (
    .clk         (clk),
    .enable      (qos_write),
    .test_enable (scan_en),
    .gated_clk   (qos_index_clk)
  );

  always_ff @(posedge label_index_clk) begin
    label_index <= index_data;
  end

  always_ff @(posedge qos_index_clk) begin
    qos_index <= index_data[5:0];
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      label_written <= 1'b0;
      qos_written <= 1'b0;
    end else begin
      label_written <= label_write || (label_written && !label_slot);
      qos_written <= qos_write || (qos_written && !qos_slot);
    end
  end

  // REQUESTS
  logic qos_wanted;
  logic label_request;
  logic qos_request;

  always_ff @(posedge clk) begin
    if (reset) begin
      qos_wanted <= 1'b0;
    end else if (label_slot) begin
      qos_wanted <= qos_program;
    end
  end

  assign label_request = label_slot && label_program;
  assign qos_request = qos_slot && qos_wanted;

  always_ff @(posedge clk) begin
    if (reset) begin
      lmap_valid <= 1'b0;
      qmap_valid <= 1'b0;
    end else begin
      lmap_valid <= label_request;
      qmap_valid <= qos_request;
    end
  end

  always_ff @(posedge clk) begin
    lmap_addr <= {11{label_request && label_written}} & label_index;
    qmap_addr <= {6{qos_request && qos_written}} & qos_index;
  end

  // RETURN TIMING
  logic [2:0]         label_pending;   // cycles since the request left
  logic [2:0]         qos_pending;
  logic               label_store;
  logic               qos_store;
  logic [THREADS-1:0] label_thread;
  logic [THREADS-1:0] qos_thread;

  always_ff @(posedge clk) begin
    if (reset) begin
      label_pending <= '0;
      qos_pending <= '0;
      label_store <= 1'b0;
      qos_store <= 1'b0;
    end else begin
      label_pending <= {label_pending[1:0], lmap_valid};
      qos_pending <= {qos_pending[1:0], qmap_valid};
      label_store <= label_pending[2];
      qos_store <= qos_pending[2];
    end
  end

  always_ff @(posedge clk) begin
    if (label_slot) begin
      label_thread <= header_thread;
    end
    if (qos_slot) begin
      qos_thread <= label_thread;
    end
  end

  // DATA PORT REGISTERS
  logic        label_data_clk;
  logic        qos_data_clk;
  logic [38:0] label_data;
  logic [27:0] qos_data;

  hed_clock_gate u_label_data_gate (
    .clk         (clk),
    .enable      (label_pending[2]),
    .test_enable (scan_en),
    .gated_clk   (label_data_clk)
  );

  hed_clock_gate u_qos_data_gate (
    .clk         (clk),
    .enable      (qos_pending[2]),
    .test_enable (scan_en),
    .gated_clk   (qos_data_clk)
  );

  always_ff @(posedge label_data_clk) begin
    label_data <= lmap_data;
  end

  always_ff @(posedge qos_data_clk) begin
    qos_data <= qmap_data;
  end

  // MAP RESULTS
  for (genvar t = 0; t < THREADS; t++) begin : g_thread
    logic        label_result_clk;
    logic        qos_result_clk;
    logic [38:0] label_result;
    logic [27:0] qos_result;

    hed_clock_gate u_label_gate (
      .clk         (clk),
      .enable      (label_store && label_thread[t]),
      .test_enable (scan_en),
      .gated_clk   (label_result_clk)
    );

    hed_clock_gate u_qos_gate (
      .clk         (clk),
      .enable      (qos_store && qos_thread[t]),
      .test_enable (scan_en),
      .gated_clk   (qos_result_clk)
    );

    always_ff @(posedge label_result_clk) begin
      label_result <= label_data;
    end

    always_ff @(posedge qos_result_clk) begin
      qos_result <= qos_data;
    end

    assign label_results[t] = label_result;
    assign qos_results[t] = qos_result;
  end

endmodule
