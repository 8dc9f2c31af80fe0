// Read-modify-write stages S1 to S4 shared by the threads.
module hed_tile_rmw #(
  parameter int THREADS = 4
) (
  input  logic                      clk,
  input  logic                      reset,
  input  logic [THREADS-1:0][639:0] contexts,
  input  logic [THREADS-1:0][38:0]  label_results,
  input  logic [THREADS-1:0][27:0]  qos_results,
  input  logic [THREADS-1:0]        s1_thread,
  input  logic [7:0]                s1_word,           // bit 7 reads the push area
  input  logic                      s1_use_pair,
  input  logic                      s1_use_label,
  input  logic                      s1_use_qos,
  input  logic                      s1_write,
  input  logic [4:0]                s1_pair,
  input  logic                      s1_label,
  input  logic                      s1_qos,
  input  logic [6:0]                s1_rotate,
  input  logic [6:0]                s1_low,
  input  logic [6:0]                s1_high,
  input  logic                      s1_wrap,
  input  logic                      s1_last,
  output logic                      label_write,
  output logic                      qos_write,
  output logic [10:0]               index_data,
  output logic [THREADS-1:0][4:0]   write_pair,
  output logic [127:0]              merged,
  output logic                      result_load,
  output logic [THREADS-1:0]        result_thread,
  output logic [4:0]                result_pair
);

  // S1 READ
  logic [63:0] read_upper;
  logic [63:0] read_lower;
  logic [38:0] label_value;
  logic [27:0] qos_value;
  logic [38:0] operand_low;

  always_comb begin
    read_upper = '0;
    read_lower = '0;
    label_value = '0;
    qos_value = '0;
    for (int t = 0; t < THREADS; t++) begin
      for (int k = 0; k < 8; k++) begin
        read_upper = read_upper | ({64{s1_thread[t] && s1_word[k]}} & contexts[t][639-64*(k == 7 ? 8 : k) -: 64]);
        read_lower = read_lower | ({64{s1_thread[t] && s1_word[k]}} & contexts[t][575-64*(k == 7 ? 8 : k) -: 64]);
      end
      label_value = label_value | ({39{s1_thread[t]}} & label_results[t]);
      qos_value = qos_value | ({28{s1_thread[t]}} & qos_results[t]);
    end
  end

  assign operand_low = ({39{s1_use_pair}} & read_lower[38:0]) | ({39{s1_use_label}} & label_value) | ({39{s1_use_qos}} & {11'b0, qos_value});

  // S2 REGISTERS
  logic [127:0]       s2_pair;
  logic [38:0]        s2_operand;
  logic               s2_use_pair;
  logic [THREADS-1:0] s2_thread;
  logic               s2_write;
  logic [4:0]         s2_select;
  logic               s2_label;
  logic               s2_qos;
  logic [6:0]         s2_rotate;
  logic [6:0]         s2_low;
  logic [6:0]         s2_high;
  logic               s2_wrap;
  logic               s2_last;

  always_ff @(posedge clk) begin
    if (reset) begin
      s2_write <= 1'b0;
      s2_label <= 1'b0;
      s2_qos <= 1'b0;
      s2_last <= 1'b0;
    end else begin
      s2_write <= s1_write;
      s2_label <= s1_label;
      s2_qos <= s1_qos;
      s2_last <= s1_last;
    end
  end

  always_ff @(posedge clk) begin
    s2_pair <= {read_upper, read_lower};
    s2_operand <= operand_low;
    s2_use_pair <= s1_use_pair;
    s2_thread <= s1_thread;
    s2_select <= s1_pair;
    s2_rotate <= s1_rotate;
    s2_low <= s1_low;
    s2_high <= s1_high;
    s2_wrap <= s1_wrap;
  end

  // S2 ROTATE
  logic [127:0] operand;
  logic [127:0] rotated;

  assign operand = {s2_pair[127:39] & {89{s2_use_pair}}, s2_operand};

  hed_tile_rotate u_rotate (
    .value   (operand),
    .amount  (s2_rotate),
    .rotated (rotated)
  );

  // Map indexes are taken from the rotator at the end of S2 to hold the map slots.
  assign label_write = s2_label;
  assign qos_write = s2_qos;
  assign index_data = rotated[10:0];

  // S3 REGISTERS
  logic [127:0]       s3_rotated;
  logic [127:0]       s3_pair;
  logic [THREADS-1:0] s3_thread;
  logic               s3_write;
  logic [4:0]         s3_select;
  logic [6:0]         s3_low;
  logic [6:0]         s3_high;
  logic               s3_wrap;
  logic               s3_last;

  always_ff @(posedge clk) begin
    if (reset) begin
      s3_write <= 1'b0;
      s3_last <= 1'b0;
    end else begin
      s3_write <= s2_write;
      s3_last <= s2_last;
    end
  end

  always_ff @(posedge clk) begin
    s3_rotated <= rotated;
    s3_pair <= s2_pair;
    s3_thread <= s2_thread;
    s3_select <= s2_select;
    s3_low <= s2_low;
    s3_high <= s2_high;
    s3_wrap <= s2_wrap;
  end

  // S3 MASK AND MERGE
  logic [127:0] above_low;
  logic [127:0] below_high;
  logic [127:0] mask;
  logic [127:0] merge;

  always_comb begin
    for (int i = 0; i < 128; i++) begin
      above_low[i] = 7'(i) >= s3_low;
      below_high[i] = 7'(i) <= s3_high;
    end
  end

  assign mask = s3_wrap ? (above_low | below_high) : (above_low & below_high);
  assign merge = (s3_rotated & mask) | (s3_pair & ~mask);

  // S4 WRITE-BACK
  logic [THREADS-1:0] s4_thread;
  logic               s4_write;
  logic [4:0]         s4_select;
  logic               s4_last;

  if (THREADS > 3) begin : g_write_stage
    always_ff @(posedge clk) begin
      if (reset) begin
        s4_write <= 1'b0;
        s4_last <= 1'b0;
      end else begin
        s4_write <= s3_write;
        s4_last <= s3_last;
      end
    end

    always_ff @(posedge clk) begin
      merged <= merge;
      s4_thread <= s3_thread;
      s4_select <= s3_select;
    end
  end else begin : g_merge_stage
    // With three threads S3 writes back, so that the loop stays three cycles long.
    assign merged = merge;
    assign s4_thread = s3_thread;
    assign s4_write = s3_write;
    assign s4_select = s3_select;
    assign s4_last = s3_last;
  end

  // Instruction 7 goes to R with the rest of the window and is not written back.
  always_comb begin
    for (int t = 0; t < THREADS; t++) begin
      write_pair[t] = {5{s4_write && !s4_last && s4_thread[t]}} & s4_select;
    end
  end

  assign result_load = s4_last;
  assign result_thread = s4_thread;
  assign result_pair = {5{s4_write}} & s4_select;

endmodule
