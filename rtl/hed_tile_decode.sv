// Instruction fetch and decode into the S1 control registers.
module hed_tile_decode #(
  parameter int THREADS = 4
) (
  input  logic                      clk,
  input  logic                      reset,
  input  logic                      fetch_valid,
  input  logic [THREADS-1:0]        fetch_thread,
  input  logic [2:0]                fetch_index,
  input  logic [29:0]               first_instruction, // from the program port register
  input  logic [2:0]                second_opcode,
  input  logic [THREADS-1:0][209:0] program_buffers,
  input  logic [THREADS-1:0]        label_enabled,
  input  logic [THREADS-1:0]        qos_enabled,
  output logic                      label_program,     // instruction 0 is LMAP
  output logic                      qos_program,       // instruction 1 is QMAP
  output logic [THREADS-1:0]        s1_thread,
  output logic [7:0]                s1_word,           // first word read, one-hot
  output logic                      s1_use_pair,
  output logic                      s1_use_label,
  output logic                      s1_use_qos,
  output logic                      s1_write,
  output logic [4:0]                s1_pair,
  output logic                      s1_label,
  output logic                      s1_qos,
  output logic [6:0]                s1_rotate,
  output logic [6:0]                s1_low,
  output logic [6:0]                s1_high,
  output logic                      s1_wrap,
  output logic                      s1_last,
  output logic                      s1_push,
  output logic                      s1_pop,
  output logic [5:0]                s1_offset,
  output logic                      s1_touch,
  output logic [5:0]                s1_byte,
  output logic                      s1_error
);

  localparam logic [2:0] RMM = 3'b001;
  localparam logic [2:0] PUSH = 3'b010;
  localparam logic [2:0] POP = 3'b011;
  localparam logic [2:0] LMAP = 3'b100;
  localparam logic [2:0] QMAP = 3'b101;

  // Earliest instruction whose S1 comes after the map result is written, for every wait.
  localparam int LABEL_FIRST = (THREADS == 3) ? 4 : 3;
  localparam int QOS_FIRST = (THREADS == 3) ? 5 : 4;

  // MAP PROGRAMS
  assign label_program = first_instruction[29:27] == LMAP;
  assign qos_program = second_opcode == QMAP;

  // FETCH
  logic [29:0] instruction;

  always_comb begin
    instruction = {30{fetch_index == 3'd0}} & first_instruction;
    for (int t = 0; t < THREADS; t++) begin
      for (int j = 1; j < 8; j++) begin
        instruction = instruction | ({30{fetch_thread[t] && fetch_index == 3'(j)}} & program_buffers[t][30*j-30 +: 30]);
      end
    end
  end

  // DECODE
  logic [2:0] opcode;
  logic [2:0] number;     // pair p or word k
  logic [1:0] source;
  logic [5:0] offset;
  logic [6:0] rotate;
  logic [6:0] high;
  logic [6:0] low;

  assign opcode = instruction[29:27];
  assign number = instruction[26:24];
  assign source = instruction[23:22];
  assign offset = instruction[26:21];
  assign rotate = instruction[20:14];
  assign high = instruction[13:7];
  assign low = instruction[6:0];

  logic is_rmm;
  logic is_label;
  logic is_qos;
  logic reserved;
  logic rmm_valid;
  logic label_valid;
  logic qos_valid;
  logic label_ready;
  logic qos_ready;
  logic early_map;
  logic reads;
  logic wrap;
  logic [3:0] byte_in_pair;
  logic [3:0] start;

  assign is_rmm = opcode == RMM;
  assign is_label = opcode == LMAP;
  assign is_qos = opcode == QMAP;
  assign reserved = opcode[2] && opcode[1];

  assign rmm_valid = is_rmm && number <= 3'd4;
  assign label_valid = is_label && fetch_index == 3'd0 && number != 3'd7;
  assign qos_valid = is_qos && fetch_index == 3'd1 && number != 3'd7;

  assign label_ready = |(fetch_thread & label_enabled) && fetch_index >= 3'(LABEL_FIRST);
  assign qos_ready = |(fetch_thread & qos_enabled) && fetch_index >= 3'(QOS_FIRST);
  assign early_map = rmm_valid && ((source == 2'd1 && !label_ready) || (source == 2'd2 && !qos_ready));

  assign reads = rmm_valid || label_valid || qos_valid;
  assign start = is_rmm ? {number, 1'b0} : {1'b0, number};

  // Rule 6 takes the byte of the lowest bit under the mask, bit 0 for a mask that wraps.
  assign wrap = low > high;
  assign byte_in_pair = wrap ? 4'd15 : ~low[6:3];

  // S1 CONTROL
  always_ff @(posedge clk) begin
    if (reset) begin
      s1_word <= '0;
      s1_use_pair <= 1'b0;
      s1_use_label <= 1'b0;
      s1_use_qos <= 1'b0;
      s1_write <= 1'b0;
      s1_label <= 1'b0;
      s1_qos <= 1'b0;
      s1_last <= 1'b0;
      s1_push <= 1'b0;
      s1_pop <= 1'b0;
      s1_touch <= 1'b0;
      s1_error <= 1'b0;
    end else begin
      // No read starts at word 7, so bit 7 stands for word 8, the push area.
      for (int k = 0; k < 7; k++) begin
        s1_word[k] <= fetch_valid && reads && start == 4'(k);
      end
      s1_word[7] <= fetch_valid && reads && start == 4'd8;
      s1_use_pair <= fetch_valid && ((rmm_valid && source == 2'd0) || label_valid || qos_valid);
      s1_use_label <= fetch_valid && rmm_valid && source == 2'd1 && label_ready;
      s1_use_qos <= fetch_valid && rmm_valid && source == 2'd2 && qos_ready;
      s1_write <= fetch_valid && rmm_valid;
      s1_label <= fetch_valid && label_valid;
      s1_qos <= fetch_valid && qos_valid;
      s1_last <= fetch_valid && fetch_index == 3'd7;
      s1_push <= fetch_valid && opcode == PUSH;
      s1_pop <= fetch_valid && opcode == POP;
      s1_touch <= fetch_valid && rmm_valid && !number[2];
      s1_error <= fetch_valid && (reserved || (is_rmm && !rmm_valid) || (is_label && !label_valid) || (is_qos && !qos_valid) || early_map);
    end
  end

  always_ff @(posedge clk) begin
    s1_thread <= fetch_thread;
    for (int p = 0; p < 5; p++) begin
      s1_pair[p] <= number == 3'(p);
    end
    s1_rotate <= rotate;
    s1_low <= low;
    s1_high <= high;
    s1_wrap <= wrap;
    s1_offset <= offset;
    s1_byte <= {number[1:0], byte_in_pair};
  end

endmodule
