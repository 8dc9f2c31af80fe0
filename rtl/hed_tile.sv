// Header edit tile with THREADS interleaved contexts around one read-modify-write loop.
module hed_tile #(
  parameter int THREADS = 4   // 4 or 3
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         hdr_in_valid,
  input  logic [511:0] hdr_in_data,
  input  logic [255:0] prog_data,
  output logic         lmap_valid,
  output logic [10:0]  lmap_addr,
  input  logic [38:0]  lmap_data,
  output logic         qmap_valid,
  output logic [5:0]   qmap_addr,
  input  logic [27:0]  qmap_data,
  output logic         hdr_out_valid,
  output logic [511:0] hdr_out_data,
  output logic [6:0]   hdr_out_len,
  output logic [6:0]   hdr_out_used,
  output logic         hdr_out_error,
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out
);

  // PORT REGISTERS
  logic         reset;
  logic         header_valid;
  logic         header_clk;
  logic         program_clk;
  logic [511:0] header_data;
  logic [239:0] program_data;

  always_ff @(posedge clk) begin
    reset <= !rst_n;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      header_valid <= 1'b0;
    end else begin
      header_valid <= hdr_in_valid;
    end
  end

  hed_clock_gate u_header_gate (
    .clk         (clk),
    .enable      (hdr_in_valid),
    .test_enable (scan_en),
    .gated_clk   (header_clk)
  );

  hed_clock_gate u_program_gate (
    .clk         (clk),
    .enable      (hdr_in_valid),
    .test_enable (scan_en),
    .gated_clk   (program_clk)
  );

  always_ff @(posedge header_clk) begin
    header_data <= hdr_in_data;
  end

  // Bits 22:21 of every instruction are ignored and not stored.
  always_ff @(posedge program_clk) begin
    for (int j = 0; j < 8; j++) begin
      program_data[30*j +: 30] <= {prog_data[32*j+23 +: 9], prog_data[32*j +: 21]};
    end
  end

  // SCHEDULE
  logic [THREADS-1:0] load;
  logic [THREADS-1:0] header_thread;
  logic               fetch_valid;
  logic [THREADS-1:0] fetch_thread;
  logic [2:0]         fetch_index;
  logic               label_slot;
  logic               qos_slot;
  logic               realign;

  hed_tile_sched #(
    .THREADS (THREADS)
  ) u_sched (
    .clk           (clk),
    .reset         (reset),
    .header_valid  (header_valid),
    .load          (load),
    .header_thread (header_thread),
    .fetch_valid   (fetch_valid),
    .fetch_thread  (fetch_thread),
    .fetch_index   (fetch_index),
    .label_slot    (label_slot),
    .qos_slot      (qos_slot),
    .realign       (realign)
  );

  // CONTEXTS
  logic [THREADS-1:0][639:0] contexts;
  logic [THREADS-1:0][209:0] program_buffers;
  logic [THREADS-1:0][4:0]   write_pair;
  logic [127:0]              merged;

  for (genvar t = 0; t < THREADS; t++) begin : g_context
    hed_tile_context u_context (
      .clk            (clk),
      .scan_en        (scan_en),
      .load           (load[t]),
      .header_data    (header_data),
      .program_data   (program_data[239:30]),
      .write_pair     (write_pair[t]),
      .write_data     (merged),
      .context_data   (contexts[t]),
      .program_buffer (program_buffers[t])
    );
  end

  // LOAD AGAINST WRITE-BACK
  // Checked once a reset has reached the tile: before that its registers hold
  // their power-up values. The flag serves the assertion alone and has no load.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (reset) begin
      reset_seen <= 1'b1;
    end
    for (int t = 0; t < THREADS; t++) begin
      if (reset_seen && !reset) begin
        assert (!(load[t] && |write_pair[t]));
      end
    end
  end

  // DECODE
  logic               label_program;
  logic               qos_program;
  logic [THREADS-1:0] label_enabled;
  logic [THREADS-1:0] qos_enabled;
  logic [THREADS-1:0] s1_thread;
  logic [7:0]         s1_word;
  logic               s1_use_pair;
  logic               s1_use_label;
  logic               s1_use_qos;
  logic               s1_write;
  logic [4:0]         s1_pair;
  logic               s1_label;
  logic               s1_qos;
  logic [6:0]         s1_rotate;
  logic [6:0]         s1_low;
  logic [6:0]         s1_high;
  logic               s1_wrap;
  logic               s1_last;
  logic               s1_push;
  logic               s1_pop;
  logic [5:0]         s1_offset;
  logic               s1_touch;
  logic [5:0]         s1_byte;
  logic               s1_error;

  hed_tile_decode #(
    .THREADS (THREADS)
  ) u_decode (
    .clk               (clk),
    .reset             (reset),
    .fetch_valid       (fetch_valid),
    .fetch_thread      (fetch_thread),
    .fetch_index       (fetch_index),
    .first_instruction (program_data[29:0]),
    .second_opcode     (program_data[59:57]),
    .program_buffers   (program_buffers),
    .label_enabled     (label_enabled),
    .qos_enabled       (qos_enabled),
    .label_program     (label_program),
    .qos_program       (qos_program),
    .s1_thread         (s1_thread),
    .s1_word           (s1_word),
    .s1_use_pair       (s1_use_pair),
    .s1_use_label      (s1_use_label),
    .s1_use_qos        (s1_use_qos),
    .s1_write          (s1_write),
    .s1_pair           (s1_pair),
    .s1_label          (s1_label),
    .s1_qos            (s1_qos),
    .s1_rotate         (s1_rotate),
    .s1_low            (s1_low),
    .s1_high           (s1_high),
    .s1_wrap           (s1_wrap),
    .s1_last           (s1_last),
    .s1_push           (s1_push),
    .s1_pop            (s1_pop),
    .s1_offset         (s1_offset),
    .s1_touch          (s1_touch),
    .s1_byte           (s1_byte),
    .s1_error          (s1_error)
  );

  // RULES
  logic [THREADS-1:0] result_thread;
  logic [5:0]         result_offset;
  logic [2:0]         result_pushes;
  logic [2:0]         result_pops;
  logic               result_error;

  hed_tile_rules #(
    .THREADS (THREADS)
  ) u_rules (
    .clk           (clk),
    .reset         (reset),
    .load          (load),
    .label_program (label_program),
    .qos_program   (qos_program),
    .s1_thread     (s1_thread),
    .s1_push       (s1_push),
    .s1_pop        (s1_pop),
    .s1_offset     (s1_offset),
    .s1_touch      (s1_touch),
    .s1_byte       (s1_byte),
    .s1_error      (s1_error),
    .result_thread (result_thread),
    .label_enabled (label_enabled),
    .qos_enabled   (qos_enabled),
    .result_offset (result_offset),
    .result_pushes (result_pushes),
    .result_pops   (result_pops),
    .result_error  (result_error)
  );

  // READ-MODIFY-WRITE
  logic [THREADS-1:0][38:0] label_results;
  logic [THREADS-1:0][27:0] qos_results;
  logic                     label_write;
  logic                     qos_write;
  logic [10:0]              index_data;
  logic                     result_load;
  logic [4:0]               result_pair;

  hed_tile_rmw #(
    .THREADS (THREADS)
  ) u_rmw (
    .clk           (clk),
    .reset         (reset),
    .contexts      (contexts),
    .label_results (label_results),
    .qos_results   (qos_results),
    .s1_thread     (s1_thread),
    .s1_word       (s1_word),
    .s1_use_pair   (s1_use_pair),
    .s1_use_label  (s1_use_label),
    .s1_use_qos    (s1_use_qos),
    .s1_write      (s1_write),
    .s1_pair       (s1_pair),
    .s1_label      (s1_label),
    .s1_qos        (s1_qos),
    .s1_rotate     (s1_rotate),
    .s1_low        (s1_low),
    .s1_high       (s1_high),
    .s1_wrap       (s1_wrap),
    .s1_last       (s1_last),
    .label_write   (label_write),
    .qos_write     (qos_write),
    .index_data    (index_data),
    .write_pair    (write_pair),
    .merged        (merged),
    .result_load   (result_load),
    .result_thread (result_thread),
    .result_pair   (result_pair)
  );

  // MAP CLIENT
  hed_tile_map_client #(
    .THREADS (THREADS)
  ) u_map_client (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .label_slot    (label_slot),
    .qos_slot      (qos_slot),
    .label_program (label_program),
    .qos_program   (qos_program),
    .header_thread (header_thread),
    .label_write   (label_write),
    .qos_write     (qos_write),
    .index_data    (index_data),
    .lmap_valid    (lmap_valid),
    .lmap_addr     (lmap_addr),
    .lmap_data     (lmap_data),
    .qmap_valid    (qmap_valid),
    .qmap_addr     (qmap_addr),
    .qmap_data     (qmap_data),
    .label_results (label_results),
    .qos_results   (qos_results)
  );

  // REALIGNER
  hed_tile_realign #(
    .THREADS (THREADS)
  ) u_realign (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .contexts      (contexts),
    .result_load   (result_load),
    .result_thread (result_thread),
    .result_pair   (result_pair),
    .merged        (merged),
    .result_offset (result_offset),
    .result_pushes (result_pushes),
    .result_pops   (result_pops),
    .result_error  (result_error),
    .realign       (realign),
    .hdr_out_valid (hdr_out_valid),
    .hdr_out_data  (hdr_out_data),
    .hdr_out_len   (hdr_out_len),
    .hdr_out_used  (hdr_out_used),
    .hdr_out_error (hdr_out_error)
  );

  // SCAN
  // Chains are stitched after placement.
  assign scan_out = '0;

endmodule
