package hed_tb_pkg;

  // RESULTS AND RECORDS

  typedef struct packed {
    logic [511:0] data;
    logic [6:0]   len;
    logic [6:0]   used;
    logic         error;
  } hed_result_t;

  typedef enum int {
    AXI_OKAY,
    AXI_SLVERR,
    AXI_LOST,        // handed over, then the AXI reset took the response
    AXI_NOT_TAKEN
  } axi_outcome_t;

  typedef enum int {
    REGION_UCODE,
    REGION_LMAP,
    REGION_QMAP,
    REGION_STATUS,
    REGION_COUNT_IN,
    REGION_COUNT_OUT,
    REGION_NONE
  } axi_region_t;

  typedef struct {
    axi_region_t region;
    int          entry;
    int          word;
    bit          slverr;
  } axi_decode_t;

  localparam logic [2:0] OP_NOP  = 3'b000;
  localparam logic [2:0] OP_RMM  = 3'b001;
  localparam logic [2:0] OP_PUSH = 3'b010;
  localparam logic [2:0] OP_POP  = 3'b011;
  localparam logic [2:0] OP_LMAP = 3'b100;
  localparam logic [2:0] OP_QMAP = 3'b101;

  localparam int SRC_PAIR  = 0;
  localparam int SRC_LABEL = 1;
  localparam int SRC_QOS   = 2;
  localparam int SRC_ZERO  = 3;

  // RANDOM NUMBERS

  // Own generator so that Verilator and the four-state simulator see the same
  // stimulus, whatever seed the simulator gives $urandom.
  class hed_random;
    logic [63:0] state;

    function new(longint seed);
      state = 64'h9E37_79B9_7F4A_7C15 ^ seed;
    endfunction

    function logic [63:0] next64();
      logic [63:0] z;
      state = state + 64'h9E37_79B9_7F4A_7C15;
      z = state;
      z = (z ^ (z >> 30)) * 64'hBF58_476D_1CE4_E5B9;
      z = (z ^ (z >> 27)) * 64'h94D0_49BB_1331_11EB;
      return z ^ (z >> 31);
    endfunction

    function int below(int limit);
      logic [63:0] value;
      value = next64();
      return int'(value[62:0] % limit);
    endfunction

    function int range(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction

    function logic [31:0] bits32();
      logic [63:0] value;
      value = next64();
      return value[31:0];
    endfunction

    function logic [511:0] bits512();
      logic [511:0] value;
      for (int i = 0; i < 8; i++) value[64*i +: 64] = next64();
      return value;
    endfunction
  endclass

  // INSTRUCTION WORDS

  function automatic logic [31:0] ins_nop();
    return 32'h0;
  endfunction

  function automatic logic [31:0] ins_rmm(int pair, int source, int rotate, int high, int low);
    logic [31:0] word;
    word = '0;
    word[31:29] = OP_RMM;
    word[28:26] = pair[2:0];
    word[25:24] = source[1:0];
    word[20:14] = rotate[6:0];
    word[13:7]  = high[6:0];
    word[6:0]   = low[6:0];
    return word;
  endfunction

  function automatic logic [31:0] ins_push(int offset);
    logic [31:0] word;
    word = '0;
    word[31:29] = OP_PUSH;
    word[28:23] = offset[5:0];
    return word;
  endfunction

  function automatic logic [31:0] ins_pop(int offset);
    logic [31:0] word;
    word = '0;
    word[31:29] = OP_POP;
    word[28:23] = offset[5:0];
    return word;
  endfunction

  function automatic logic [31:0] ins_lmap(int word_index, int rotate);
    logic [31:0] word;
    word = '0;
    word[31:29] = OP_LMAP;
    word[28:26] = word_index[2:0];
    word[20:14] = rotate[6:0];
    return word;
  endfunction

  function automatic logic [31:0] ins_qmap(int word_index, int rotate);
    logic [31:0] word;
    word = ins_lmap(word_index, rotate);
    word[31:29] = OP_QMAP;
    return word;
  endfunction

  // Fill the fields that the opcode ignores, so that the design is seen to ignore them
  function automatic logic [31:0] with_junk(logic [31:0] word, logic [31:0] junk);
    logic [31:0] keep;
    case (word[31:29])
      OP_RMM:            keep = 32'hFF1F_FFFF;
      OP_PUSH, OP_POP:   keep = 32'hFF80_0000;
      OP_LMAP, OP_QMAP:  keep = 32'hFC1F_C000;
      default:           keep = 32'hE000_0000;
    endcase
    return (word & keep) | (junk & ~keep);
  endfunction

  // Byte offset of the mask's lowest bit within a pair, as rule 6 counts it
  function automatic int mask_top_byte(int pair, int high, int low);
    int lowest;
    lowest = (low <= high) ? low : 0;
    return 16 * pair + (127 - lowest) / 8;
  endfunction

  // Mask that covers exactly window bytes first..last of a pair (0 to 15)
  function automatic logic [31:0] ins_rmm_bytes(int pair, int source, int rotate, int first, int last);
    return ins_rmm(pair, source, rotate, 127 - 8 * first, 120 - 8 * last);
  endfunction

  // MODEL

  function automatic logic [127:0] rotate_right(logic [127:0] value, int amount);
    int shift;
    shift = amount % 128;
    if (shift == 0) return value;
    return (value >> shift) | (value << (128 - shift));
  endfunction

  function automatic logic [127:0] rmm_mask(int high, int low);
    logic [127:0] ones;
    ones = '1;
    if (low <= high) return (ones >> (127 - high)) & (ones << low);
    return (ones << low) | (ones >> (127 - high));
  endfunction

  function automatic logic [7:0] get_byte(logic [511:0] window, int index);
    return window[511 - 8 * index -: 8];
  endfunction

  function automatic int first_label_rmm(int threads);
    return (threads == 3) ? 4 : 3;
  endfunction

  function automatic int first_qos_rmm(int threads);
    return (threads == 3) ? 5 : 4;
  endfunction

  // Runs one program on one header with the given map results. The map
  // requests and indices depend only on instructions 0 and 1, which no map
  // result can reach, so a first call with zero results yields them.
  function automatic hed_result_t model_run(
      input  logic [255:0] microcode,
      input  logic [511:0] header,
      input  logic [38:0]  label_value,
      input  logic [27:0]  qos_value,
      input  int           threads,
      output bit           label_request,
      output int           label_index,
      output bit           qos_request,
      output int           qos_index);
    logic [127:0] pairs [5];
    logic [511:0] window;
    logic [127:0] operand;
    logic [127:0] mask;
    logic [127:0] words;
    logic [31:0]  ins;
    logic [7:0]   out_byte;
    hed_result_t  result;
    bit           error;
    bit           offset_set;
    int           offset;
    int           pushes;
    int           pops;
    int           top_byte;
    int           pair;
    int           source;
    int           word_index;
    int           field;
    int           from;

    for (int p = 0; p < 4; p++) pairs[p] = header[511 - 128 * p -: 128];
    pairs[4] = '0;
    error = 0;
    offset_set = 0;
    offset = 0;
    pushes = 0;
    pops = 0;
    top_byte = -1;
    label_request = 0;
    label_index = 0;
    qos_request = 0;
    qos_index = 0;

    for (int j = 0; j < 8; j++) begin
      ins = microcode[32 * j +: 32];
      window = {pairs[0], pairs[1], pairs[2], pairs[3]};
      case (ins[31:29])
        OP_NOP: ;

        OP_RMM: begin
          pair = int'(ins[28:26]);
          source = int'(ins[25:24]);
          if (pair > 4) begin
            error = 1;
          end else begin
            case (source)
              SRC_PAIR: operand = pairs[pair];
              SRC_LABEL: begin
                if (label_request && j >= first_label_rmm(threads)) begin
                  operand = {89'b0, label_value};
                end else begin
                  operand = '0;
                  error = 1;
                end
              end
              SRC_QOS: begin
                if (qos_request && j >= first_qos_rmm(threads)) begin
                  operand = {100'b0, qos_value};
                end else begin
                  operand = '0;
                  error = 1;
                end
              end
              default: operand = '0;
            endcase
            mask = rmm_mask(int'(ins[13:7]), int'(ins[6:0]));
            pairs[pair] = (rotate_right(operand, int'(ins[20:14])) & mask) | (pairs[pair] & ~mask);
            if (pair < 4) begin
              field = mask_top_byte(pair, int'(ins[13:7]), int'(ins[6:0]));
              if (field > top_byte) top_byte = field;
            end
          end
        end

        OP_PUSH, OP_POP: begin
          field = int'(ins[28:23]);
          if (!offset_set) begin
            offset = field;
            offset_set = 1;
          end
          if (field != offset) begin
            error = 1;
          end else if (ins[31:29] == OP_PUSH) begin
            if (pushes == 4) error = 1;
            else pushes++;
          end else begin
            if (pops == 4) error = 1;
            else pops++;
          end
        end

        OP_LMAP, OP_QMAP: begin
          word_index = int'(ins[28:26]);
          if (j != ((ins[31:29] == OP_LMAP) ? 0 : 1)) begin
            error = 1;
          end else begin
            if (ins[31:29] == OP_LMAP) label_request = 1;
            else qos_request = 1;
            if (word_index == 7) begin
              error = 1;
            end else begin
              words = rotate_right(window[511 - 64 * word_index -: 128], int'(ins[20:14]));
              if (ins[31:29] == OP_LMAP) label_index = int'(words[10:0]);
              else qos_index = int'(words[5:0]);
            end
          end
        end

        default: error = 1;
      endcase
    end

    window = {pairs[0], pairs[1], pairs[2], pairs[3]};
    if (offset_set && offset + 4 * ((pushes > pops) ? pushes : pops) > 64) error = 1;
    if (pushes > pops && top_byte >= 64 - 4 * (pushes - pops)) error = 1;

    if (error) begin
      result.data = window;
      result.len = 7'd64;
      result.used = 7'd64;
      result.error = 1'b1;
      return result;
    end

    for (int i = 0; i < 64; i++) begin
      if (i < offset) begin
        out_byte = get_byte(window, i);
      end else if (i < offset + 4 * pushes) begin
        out_byte = pairs[4][127 - 8 * (i - offset) -: 8];
      end else begin
        from = i - 4 * pushes + 4 * pops;
        out_byte = (from < 64) ? get_byte(window, from) : 8'h00;
      end
      result.data[511 - 8 * i -: 8] = out_byte;
    end
    if (pushes > pops) begin
      result.len = 7'd64;
      result.used = 7'(64 - 4 * (pushes - pops));
    end else begin
      result.len = 7'(64 - 4 * (pops - pushes));
      result.used = 7'd64;
    end
    result.error = 1'b0;
    return result;
  endfunction

  // Header bits that the map instruction reads: index bit i comes from
  // window bit position map_bit(k, r, i), counted from bit 511 down.
  function automatic int map_source_bit(int word_index, int rotate, int index_bit);
    int in_words;
    in_words = (index_bit + rotate) % 128;
    return 511 - 64 * word_index - (127 - in_words);
  endfunction

  function automatic logic [511:0] plant_index(logic [511:0] header, int word_index, int rotate, int bits, int value);
    logic [511:0] result;
    result = header;
    for (int i = 0; i < bits; i++) result[map_source_bit(word_index, rotate, i)] = value[i];
    return result;
  endfunction

  // ADDRESS MAP

  function automatic axi_decode_t axi_decode(logic [15:0] address, bit is_write, logic [3:0] strobe);
    axi_decode_t decoded;
    decoded.region = REGION_NONE;
    decoded.entry = 0;
    decoded.word = 0;
    decoded.slverr = 0;
    if (address <= 16'h1FFF) begin
      decoded.region = REGION_UCODE;
      decoded.entry = int'(address[12:5]);
      decoded.word = int'(address[4:2]);
    end else if (address >= 16'h4000 && address <= 16'h7FFF) begin
      decoded.region = REGION_LMAP;
      decoded.entry = int'(address[13:3]);
      decoded.word = int'(address[2]);
    end else if (address >= 16'h8000 && address <= 16'h80FF) begin
      decoded.region = REGION_QMAP;
      decoded.entry = int'(address[7:2]);
    end else if (address[15:2] == 14'(16'h9000 >> 2)) begin
      decoded.region = REGION_STATUS;
    end else if (address[15:2] == 14'(16'h9004 >> 2)) begin
      decoded.region = REGION_COUNT_IN;
    end else if (address[15:2] == 14'(16'h9008 >> 2)) begin
      decoded.region = REGION_COUNT_OUT;
    end
    if (decoded.region == REGION_NONE) decoded.slverr = 1;
    if (address[1:0] != 2'b00) decoded.slverr = 1;
    if (is_write && strobe != 4'hF) decoded.slverr = 1;
    if (is_write && decoded.region inside {REGION_STATUS, REGION_COUNT_IN, REGION_COUNT_OUT}) decoded.slverr = 1;
    return decoded;
  endfunction

  function automatic logic [15:0] ucode_address(int entry, int word);
    return 16'(32 * entry + 4 * word);
  endfunction

  function automatic logic [15:0] lmap_address(int entry, int word);
    return 16'(16'h4000 + 8 * entry + 4 * word);
  endfunction

  function automatic logic [15:0] qmap_address(int entry);
    return 16'(16'h8000 + 4 * entry);
  endfunction

endpackage
