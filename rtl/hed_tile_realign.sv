// Result register R, realigner and output port registers of the tile.
module hed_tile_realign #(
  parameter int THREADS = 4
) (
  input  logic                      clk,
  input  logic                      reset,
  input  logic                      scan_en,
  input  logic [THREADS-1:0][639:0] contexts,
  input  logic                      result_load,
  input  logic [THREADS-1:0]        result_thread,
  input  logic [4:0]                result_pair,
  input  logic [127:0]              merged,
  input  logic [5:0]                result_offset,
  input  logic [2:0]                result_pushes,
  input  logic [2:0]                result_pops,
  input  logic                      result_error,
  input  logic                      realign,
  output logic                      hdr_out_valid,
  output logic [511:0]              hdr_out_data,
  output logic [6:0]                hdr_out_len,
  output logic [6:0]                hdr_out_used,
  output logic                      hdr_out_error
);

  // RESULT REGISTER
  logic [639:0] result_next;
  logic         result_clk;
  logic [511:0] window;
  logic [127:0] push_area;
  logic [5:0]   offset;
  logic [2:0]   pushes;
  logic [2:0]   pops;
  logic         error;

  always_comb begin
    result_next = '0;
    for (int t = 0; t < THREADS; t++) begin
      result_next = result_next | ({640{result_thread[t]}} & contexts[t]);
    end
    for (int p = 0; p < 5; p++) begin
      if (result_pair[p]) begin
        result_next[639-128*p -: 128] = merged;
      end
    end
  end

  hed_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (result_load),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    window <= result_next[639:128];
    push_area <= result_next[127:0];
    offset <= result_offset;
    pushes <= result_pushes;
    pops <= result_pops;
    error <= result_error;
  end

  // TAIL SHIFT
  // Output byte i takes window byte i + 4 x (pops - pushes), zero past the window.
  logic [3:0]   balance;
  logic [511:0] tail;

  assign balance = 4'd4 + {1'b0, pops} - {1'b0, pushes};
  assign tail = 512'(({128'b0, window, 128'b0} << {balance, 5'b0}) >> 256);

  // LABEL INSERT
  logic [511:0] placed;

  assign placed = {push_area, 384'b0} >> {offset, 3'b0};

  // BYTE SELECT
  // An erroneous program keeps the whole window, which bypasses the realigner.
  logic [6:0]   keep_limit;
  logic [6:0]   insert_limit;
  logic [511:0] data;

  assign keep_limit = error ? 7'd64 : {1'b0, offset};
  assign insert_limit = {1'b0, offset} + {2'b0, pushes, 2'b0};

  always_comb begin
    for (int i = 0; i < 64; i++) begin
      if (7'(i) < keep_limit) begin
        data[511-8*i -: 8] = window[511-8*i -: 8];
      end else if (7'(i) < insert_limit) begin
        data[511-8*i -: 8] = placed[511-8*i -: 8];
      end else begin
        data[511-8*i -: 8] = tail[511-8*i -: 8];
      end
    end
  end

  // LENGTHS
  // Lengths move in whole labels, so their two low bits are always zero and not stored.
  logic [4:0] length_labels;
  logic [4:0] used_labels;

  always_comb begin
    length_labels = 5'd16;
    used_labels = 5'd16;
    if (!error && pushes > pops) begin
      used_labels = 5'd16 - {2'b0, pushes - pops};
    end
    if (!error && pops > pushes) begin
      length_labels = 5'd16 - {2'b0, pops - pushes};
    end
  end

  // OUTPUT PORT REGISTERS
  logic output_clk;

  hed_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (realign),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    hdr_out_data <= data;
    hdr_out_len[6:2] <= length_labels;
    hdr_out_used[6:2] <= used_labels;
    hdr_out_error <= error;
  end

  assign hdr_out_len[1:0] = 2'b00;
  assign hdr_out_used[1:0] = 2'b00;

  always_ff @(posedge clk) begin
    if (reset) begin
      hdr_out_valid <= 1'b0;
    end else begin
      hdr_out_valid <= realign;
    end
  end

endmodule
