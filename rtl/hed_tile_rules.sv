// Label-stack descriptor and program rule checks of every thread.
module hed_tile_rules #(
  parameter int THREADS = 4
) (
  input  logic               clk,
  input  logic               reset,
  input  logic [THREADS-1:0] load,
  input  logic               label_program,
  input  logic               qos_program,
  input  logic [THREADS-1:0] s1_thread,
  input  logic               s1_push,
  input  logic               s1_pop,
  input  logic [5:0]         s1_offset,
  input  logic               s1_touch,
  input  logic [5:0]         s1_byte,
  input  logic               s1_error,
  input  logic [THREADS-1:0] result_thread,
  output logic [THREADS-1:0] label_enabled,
  output logic [THREADS-1:0] qos_enabled,
  output logic [5:0]         result_offset,
  output logic [2:0]         result_pushes,
  output logic [2:0]         result_pops,
  output logic               result_error
);

  logic [THREADS-1:0][5:0] offset;
  logic [THREADS-1:0][2:0] pushes;
  logic [THREADS-1:0][2:0] pops;
  logic [THREADS-1:0][5:0] top_byte;    // highest window byte under an RMM mask
  logic [THREADS-1:0]      error;

  // THREAD STATE
  for (genvar t = 0; t < THREADS; t++) begin : g_thread
    logic same_offset;
    logic push_counted;
    logic pop_counted;

    assign same_offset = (pushes[t] == 3'd0 && pops[t] == 3'd0) || offset[t] == s1_offset;
    assign push_counted = s1_push && pushes[t] != 3'd4 && same_offset;
    assign pop_counted = s1_pop && pops[t] != 3'd4 && same_offset;

    always_ff @(posedge clk) begin
      if (reset || load[t]) begin
        offset[t] <= '0;
        pushes[t] <= '0;
        pops[t] <= '0;
        top_byte[t] <= '0;
        error[t] <= 1'b0;
        label_enabled[t] <= !reset && label_program;
        qos_enabled[t] <= !reset && qos_program;
      end else if (s1_thread[t]) begin
        if (push_counted || pop_counted) begin
          offset[t] <= s1_offset;
        end
        if (push_counted) begin
          pushes[t] <= pushes[t] + 3'd1;
        end
        if (pop_counted) begin
          pops[t] <= pops[t] + 3'd1;
        end
        if (s1_touch && s1_byte > top_byte[t]) begin
          top_byte[t] <= s1_byte;
        end
        if (s1_error || (s1_push && !push_counted) || (s1_pop && !pop_counted)) begin
          error[t] <= 1'b1;
        end
      end
    end
  end

  // RESULT THREAD
  logic [5:0] result_top_byte;
  logic       result_flag;

  always_comb begin
    result_offset = '0;
    result_pushes = '0;
    result_pops = '0;
    result_top_byte = '0;
    result_flag = 1'b0;
    for (int t = 0; t < THREADS; t++) begin
      result_offset = result_offset | ({6{result_thread[t]}} & offset[t]);
      result_pushes = result_pushes | ({3{result_thread[t]}} & pushes[t]);
      result_pops = result_pops | ({3{result_thread[t]}} & pops[t]);
      result_top_byte = result_top_byte | ({6{result_thread[t]}} & top_byte[t]);
      result_flag = result_flag || (result_thread[t] && error[t]);
    end
  end

  // FINAL RULES
  logic [2:0] widest;
  logic [2:0] growth;
  logic       beyond_window;
  logic       beyond_used;

  assign widest = (result_pushes > result_pops) ? result_pushes : result_pops;
  assign growth = result_pushes - result_pops;
  assign beyond_window = {1'b0, result_offset} + {2'b0, widest, 2'b0} > 7'd64;
  assign beyond_used = result_pushes > result_pops && {1'b0, result_top_byte} + {2'b0, growth, 2'b0} >= 7'd64;
  assign result_error = result_flag || beyond_window || beyond_used;

endmodule
