`timescale 1ns/1ps

module hed_tile_tb;
  import hed_tb_pkg::*;

  // RUN SETTINGS

  string     test_name;
  int        seed;
  int        threads;
  real       period_ns;
  int        latency;          // tile cycles from header in to header out
  int        label_cycle;      // tile cycle of the label request on the pins
  int        qos_cycle;
  int        first_label;      // first instruction that may take the label result
  int        first_qos;
  longint    watchdog_cycles;
  hed_random rng;              // programs, headers, spacing and resets
  hed_random noise;            // port values outside their slots

  // CLOCK

  logic   clk;
  longint cycle;               // counted from the first rising edge

  // DESIGN PORTS

  logic         rst_n;
  logic         hdr_in_valid;
  logic [511:0] hdr_in_data;
  logic [255:0] prog_data;
  wire          lmap_valid;
  wire  [10:0]  lmap_addr;
  logic [38:0]  lmap_data;
  wire          qmap_valid;
  wire  [5:0]   qmap_addr;
  logic [27:0]  qmap_data;
  wire          hdr_out_valid;
  wire  [511:0] hdr_out_data;
  wire  [6:0]   hdr_out_len;
  wire  [6:0]   hdr_out_used;
  wire          hdr_out_error;
  logic         scan_en;
  logic [3:0]   scan_in;
  wire  [3:0]   scan_out;

  hed_tile dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .hdr_in_valid  (hdr_in_valid),
    .hdr_in_data   (hdr_in_data),
    .prog_data     (prog_data),
    .lmap_valid    (lmap_valid),
    .lmap_addr     (lmap_addr),
    .lmap_data     (lmap_data),
    .qmap_valid    (qmap_valid),
    .qmap_addr     (qmap_addr),
    .qmap_data     (qmap_data),
    .hdr_out_valid (hdr_out_valid),
    .hdr_out_data  (hdr_out_data),
    .hdr_out_len   (hdr_out_len),
    .hdr_out_used  (hdr_out_used),
    .hdr_out_error (hdr_out_error),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // VERDICT

  int errors;
  int headers_sent;
  int headers_accepted;
  int headers_lost;
  int outputs_checked;
  int error_outputs;
  int label_checked;
  int qos_checked;
  int resets_done;
  int thread_phase [4][4];    // accepted headers by thread and arrival phase
  bit finished;

  function automatic void finish_run();
    if (finished) return;
    finished = 1;
    $display("%0d headers sent, %0d accepted, %0d lost to a reset", headers_sent, headers_accepted, headers_lost);
    $display("%0d outputs checked (%0d flagged), %0d label and %0d QoS requests checked, %0d resets",
             outputs_checked, error_outputs, label_checked, qos_checked, resets_done);
    for (int t = 0; t < threads; t++) begin
      $display("thread %0d by arrival phase: %0d %0d %0d %0d", t,
               thread_phase[t][0], thread_phase[t][1], thread_phase[t][2], thread_phase[t][3]);
    end
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
      $error("hed_tile_tb %s: %0d errors", test_name, errors);
    end
    $finish;
  endfunction

  function automatic void fail(string message);
    errors++;
    $display("BENCH ERROR cycle %0d: %s", cycle, message);
    if (errors >= 20 && !finished) finish_run();
  endfunction

  function automatic string result_text(hed_result_t result);
    return $sformatf("len %0d used %0d error %0b data %h", result.len, result.used, result.error, result.data);
  endfunction

  // MAP CONTENTS

  logic [38:0] label_map [2048];
  logic [27:0] qos_map [64];

  function automatic void fill_maps();
    logic [63:0] value;
    foreach (label_map[i]) begin
      value = rng.next64();
      label_map[i] = value[38:0];
    end
    foreach (qos_map[i]) begin
      value = rng.next64();
      qos_map[i] = value[27:0];
    end
  endfunction

  // SCHEDULE
  // Tests plan every header and reset ahead, and the driver puts them on the
  // pins in their cycles.

  typedef struct {
    logic [255:0] microcode;
    logic [511:0] header;
    bit           given;        // the expected output comes with the case
    hed_result_t  result;
  } header_plan_t;

  header_plan_t planned [longint];
  bit           reset_planned [longint];
  longint       last_planned;   // cycle of the last header planned
  longint       schedule_end;

  function automatic void plan_case(longint at, logic [255:0] microcode, logic [511:0] header, bit given,
                                    hed_result_t result);
    longint neighbour;
    header_plan_t plan;

    // A tile sees headers at least eight cycles apart, whatever the reset does.
    neighbour = at;
    if (planned.prev(neighbour) && at - neighbour < 8) fail($sformatf("bench: headers planned at %0d and %0d", neighbour, at));
    neighbour = at;
    if (planned.next(neighbour) && neighbour - at < 8) fail($sformatf("bench: headers planned at %0d and %0d", at, neighbour));
    plan.microcode = microcode;
    plan.header = header;
    plan.given = given;
    plan.result = result;
    planned[at] = plan;
    if (at > last_planned) last_planned = at;
    if (at + latency + 8 > schedule_end) schedule_end = at + latency + 8;
  endfunction

  function automatic void plan_header(longint at, logic [255:0] microcode, logic [511:0] header);
    plan_case(at, microcode, header, 0, '0);
  endfunction

  function automatic void plan_after(int gap, logic [255:0] microcode, logic [511:0] header);
    plan_header(last_planned + gap, microcode, header);
  endfunction

  function automatic void plan_reset(longint at, int length);
    for (longint c = at; c < at + length; c++) reset_planned[c] = 1;
    if (at + length + latency + 8 > schedule_end) schedule_end = at + length + latency + 8;
  endfunction

  // REFERENCE STATE

  hed_result_t out_expected [longint];
  logic [10:0] label_expected [longint];
  logic [5:0]  qos_expected [longint];
  logic [10:0] label_return [longint];   // address asked for, by the cycle its data is due
  logic [5:0]  qos_return [longint];

  longint      check_from;
  bit          low_last;         // rst_n was low in the cycle before
  bit          low_before_last;  // and in the cycle before that
  int          phase;            // the tile's phase counter in this cycle
  int          since_reset;      // headers accepted since the last reset
  bit          out_seen;
  hed_result_t out_held;

  // Drops every event that a reset seen at the end of this cycle still
  // reaches: the tile registers rst_n and then clears synchronously.
  function automatic void cut_events(longint from);
    longint key;
    key = from;
    if (out_expected.first(key)) begin
      do begin
        if (key >= from) begin
          out_expected.delete(key);
          headers_lost++;
        end
      end while (out_expected.next(key));
    end
    key = from;
    if (label_expected.first(key)) begin
      do if (key >= from) label_expected.delete(key); while (label_expected.next(key));
    end
    key = from;
    if (qos_expected.first(key)) begin
      do if (key >= from) qos_expected.delete(key); while (qos_expected.next(key));
    end
  endfunction

  function automatic void accept(header_plan_t plan);
    hed_result_t result;
    bit          label_request;
    bit          qos_request;
    int          label_index;
    int          qos_index;
    int          thread;

    result = model_run(plan.microcode, plan.header, '0, '0, threads, label_request, label_index, qos_request, qos_index);
    result = model_run(plan.microcode, plan.header, label_map[label_index], qos_map[qos_index], threads,
                       label_request, label_index, qos_request, qos_index);
    if (plan.given && result !== plan.result) begin
      fail($sformatf("bench: the case's expected output differs from the package's model\n  case  %s\n  model %s",
                     result_text(plan.result), result_text(result)));
    end

    out_expected[cycle + latency] = result;
    if (label_request) label_expected[cycle + label_cycle] = 11'(label_index);
    if (qos_request) qos_expected[cycle + qos_cycle] = 6'(qos_index);

    thread = since_reset % threads;
    thread_phase[thread][phase]++;
    since_reset++;
    headers_accepted++;
  endfunction

  // SCAN SHIFT
  // The RTL ties scan_out low, and the netlist after layout carries the
  // stitched chains there. A shift at the start of each run, while rst_n is
  // low, tells them apart: only a chain moves scan_out, and a chain's output
  // is not compared.
  localparam int SHIFT_CYCLES = 16;

  bit         scan_chains;
  bit         scan_nonzero;
  logic [3:0] scan_first;

  function automatic void watch_shift();
    if (cycle == 0) scan_first = scan_out;
    if (scan_out !== scan_first) scan_chains = 1;
    if (scan_out !== 4'b0) scan_nonzero = 1;
    if (cycle == SHIFT_CYCLES) begin
      if (scan_chains) $display("scan_out moves in shift: stitched chains, not compared");
      else if (scan_nonzero) fail($sformatf("scan_out is %b in shift", scan_first));
    end
  endfunction

  // OUTPUT CHECKS

  function automatic void check_outputs();
    hed_result_t actual;
    hed_result_t expected;
    bit          address_free;

    actual.data = hdr_out_data;
    actual.len = hdr_out_len;
    actual.used = hdr_out_used;
    actual.error = hdr_out_error;

    // Header out
    if (out_expected.exists(cycle)) begin
      expected = out_expected[cycle];
      out_expected.delete(cycle);
      outputs_checked++;
      if (expected.error) error_outputs++;
      if (hdr_out_valid !== 1'b1) begin
        fail("hdr_out_valid low where a header is due");
      end else if (actual !== expected) begin
        fail($sformatf("header out\n  got      %s\n  expected %s", result_text(actual), result_text(expected)));
      end
    end else if (hdr_out_valid !== 1'b0) begin
      fail($sformatf("hdr_out_valid is %b where no header is due", hdr_out_valid));
    end else if (out_seen && !low_before_last && actual !== out_held) begin
      // Not checked two cycles after rst_n falls: the output registers still
      // take a result whose valid the reset has cut, with valid low.
      fail($sformatf("output data moved while not valid\n  got  %s\n  held %s", result_text(actual), result_text(out_held)));
    end
    if (hdr_out_valid === 1'b1) out_seen = 1;
    out_held = actual;

    // The address registers load once more after the valid registers clear.
    address_free = low_before_last;

    // Label request
    if (label_expected.exists(cycle)) begin
      label_checked++;
      if (lmap_valid !== 1'b1 || lmap_addr !== label_expected[cycle]) begin
        fail($sformatf("label request: valid %b address %0d, expected address %0d", lmap_valid, lmap_addr, label_expected[cycle]));
      end
      label_expected.delete(cycle);
    end else if (lmap_valid !== 1'b0 || (!address_free && lmap_addr !== '0)) begin
      fail($sformatf("label request where none is due: valid %b address %0d", lmap_valid, lmap_addr));
    end
    if (lmap_valid === 1'b1) label_return[cycle + 3] = lmap_addr;

    // QoS request
    if (qos_expected.exists(cycle)) begin
      qos_checked++;
      if (qmap_valid !== 1'b1 || qmap_addr !== qos_expected[cycle]) begin
        fail($sformatf("QoS request: valid %b address %0d, expected address %0d", qmap_valid, qmap_addr, qos_expected[cycle]));
      end
      qos_expected.delete(cycle);
    end else if (qmap_valid !== 1'b0 || (!address_free && qmap_addr !== '0)) begin
      fail($sformatf("QoS request where none is due: valid %b address %0d", qmap_valid, qmap_addr));
    end
    if (qmap_valid === 1'b1) qos_return[cycle + 3] = qmap_addr;

    // Scan
    if (!scan_chains && scan_out !== 4'b0) fail($sformatf("scan_out is %b", scan_out));
  endfunction

  // PIN DRIVER

  function automatic void drive_inputs();
    logic [511:0] filler;
    logic [63:0]  value;
    bit           low;

    phase = low_before_last ? 0 : (phase + 1) % threads;
    low = reset_planned.exists(cycle);
    rst_n = !low;

    if (planned.exists(cycle)) begin
      hdr_in_valid = 1'b1;
      hdr_in_data = planned[cycle].header;
      prog_data = planned[cycle].microcode;
      headers_sent++;
      if (!low_last) accept(planned[cycle]);
      planned.delete(cycle);
    end else begin
      hdr_in_valid = 1'b0;
      hdr_in_data = noise.bits512();
      filler = noise.bits512();
      prog_data = filler[255:0];
    end

    if (low) begin
      cut_events(cycle + 2);
      since_reset = 0;
      if (!low_last) resets_done++;
    end

    // Map data in its slot, random in every other cycle
    if (label_return.exists(cycle)) begin
      lmap_data = label_map[label_return[cycle]];
      label_return.delete(cycle);
    end else begin
      value = noise.next64();
      lmap_data = value[38:0];
    end
    if (qos_return.exists(cycle)) begin
      qmap_data = qos_map[qos_return[cycle]];
      qos_return.delete(cycle);
    end else begin
      value = noise.next64();
      qmap_data = value[27:0];
    end

    value = noise.next64();
    scan_in = value[3:0];
    scan_en = cycle < SHIFT_CYCLES;

    low_before_last = low_last;
    low_last = low;
  endfunction

  always @(negedge clk) begin
    if (cycle >= 0) begin
      if (cycle <= SHIFT_CYCLES) watch_shift();
      if (cycle >= check_from) check_outputs();
      drive_inputs();
    end
  end

  // INSTRUCTIONS AND PROGRAMS
  // Every draw stands in a statement of its own, since the order in which a
  // simulator evaluates the arguments of a call is not defined.

  function automatic logic [31:0] junk(logic [31:0] word);
    logic [31:0] bits;
    bits = rng.bits32();
    return with_junk(word, bits);
  endfunction

  function automatic logic [255:0] pack(logic [31:0] words [8]);
    return {words[7], words[6], words[5], words[4], words[3], words[2], words[1], words[0]};
  endfunction

  function automatic logic [31:0] draw_rmm_on(int pair, int source);
    int rotate;
    int high;
    int low;
    rotate = rng.below(128);
    high = rng.below(128);
    low = rng.below(128);
    return junk(ins_rmm(pair, source, rotate, high, low));
  endfunction

  function automatic logic [31:0] draw_rmm(int pairs, int source);
    int pair;
    pair = rng.below(pairs);
    return draw_rmm_on(pair, source);
  endfunction

  function automatic logic [31:0] draw_map(logic [2:0] opcode, int words);
    int word_index;
    int rotate;
    word_index = rng.below(words);
    rotate = rng.below(128);
    return junk((opcode == OP_LMAP) ? ins_lmap(word_index, rotate) : ins_qmap(word_index, rotate));
  endfunction

  function automatic logic [31:0] draw_stack(logic [2:0] opcode, int offset);
    return junk((opcode == OP_PUSH) ? ins_push(offset) : ins_pop(offset));
  endfunction

  function automatic logic [31:0] nop();
    return junk(ins_nop());
  endfunction

  // Any source that rule 5 allows in instruction j of a program with both lookups
  function automatic int legal_source(int j);
    int source;
    source = rng.below(4);
    if (source == SRC_LABEL && j < first_label) source = SRC_PAIR;
    if (source == SRC_QOS && j < first_qos) source = SRC_ZERO;
    return source;
  endfunction

  function automatic int pair_or_zero();
    return rng.chance(50) ? SRC_PAIR : SRC_ZERO;
  endfunction

  function automatic logic [511:0] random_header();
    int           kind;
    logic [511:0] header;
    kind = rng.below(10);
    header = rng.bits512();
    if (kind == 0) begin
      for (int i = 0; i < 64; i++) header[511 - 8 * i -: 8] = 8'(i);
    end else if (kind == 1) begin
      header = header[0] ? '1 : '0;
    end
    return header;
  endfunction

  // A gap from the spacing floor up to a few spare cycles, sometimes far more
  function automatic int draw_gap();
    int kind;
    kind = rng.below(100);
    if (kind < 60) return 8;
    if (kind < 85) return rng.range(9, 12);
    if (kind < 97) return rng.range(13, 48);
    return rng.range(49, 300);
  endfunction

  function automatic void add_header(logic [255:0] microcode, logic [511:0] header);
    int gap;
    gap = draw_gap();
    plan_after(gap, microcode, header);
  endfunction

  function automatic void add(logic [255:0] microcode);
    logic [511:0] header;
    header = random_header();
    add_header(microcode, header);
  endfunction

  function automatic void add_spaced(int gap, logic [255:0] microcode);
    logic [511:0] header;
    header = random_header();
    plan_after(gap, microcode, header);
  endfunction

  // The sustained workload: a label at byte 14 or 18 looked up, a QoS
  // lookup, the new label and class written into the push area, pushes and
  // pops at the label, and edits of pairs 0 to 2.
  function automatic logic [255:0] workload_program();
    logic [31:0] words [8];
    int          word_index;
    int          offset;
    int          rotate;
    int          low;
    int          kind;

    word_index = rng.range(1, 2);
    offset = (word_index == 1) ? 14 : 18;
    words[0] = ins_lmap(word_index, (word_index == 1) ? 60 : 92);
    words[1] = draw_map(OP_QMAP, 7);
    for (int j = 2; j < 8; j++) begin
      kind = rng.below(10);
      if (j == first_label) begin
        rotate = rng.range(32, 39);
        low = 96 - 4 * rng.below(8);
        words[j] = ins_rmm(4, SRC_LABEL, rotate, 127, low);
      end else if (j == first_qos) begin
        if (rng.chance(50)) words[j] = ins_rmm(4, SRC_QOS, 23, 107, 105);
        else words[j] = draw_rmm(3, SRC_QOS);
      end else if (kind < 4) begin
        words[j] = ins_push(offset);
      end else if (kind < 6) begin
        words[j] = ins_pop(offset);
      end else begin
        kind = legal_source(j);
        words[j] = draw_rmm(3, kind);
      end
    end
    return pack(words);
  endfunction

  // A program that breaks no rule: pushes and pops at one offset within the
  // window, lookups in their slots, map results where rule 5 allows them and
  // window edits below the used length.
  function automatic logic [255:0] legal_program();
    logic [31:0] words [8];
    int          slots [$];
    int          pushes;
    int          pops;
    int          offset;
    int          used;
    int          lookups;
    int          pair;
    int          source;
    int          slot;

    pushes = rng.below(5);
    pops = rng.below(5);
    offset = rng.below(64 - 4 * ((pushes > pops) ? pushes : pops) + 1);
    used = (pushes > pops) ? 64 - 4 * (pushes - pops) : 64;
    lookups = (pushes + pops > 6) ? 0 : rng.below(4);
    for (int j = 0; j < 8; j++) begin
      if (!(j == 0 && lookups % 2 == 1) && !(j == 1 && lookups / 2 == 1)) slots.push_back(j);
    end
    slots.shuffle();
    if (lookups % 2 == 1) words[0] = draw_map(OP_LMAP, 7);
    if (lookups / 2 == 1) words[1] = draw_map(OP_QMAP, 7);
    foreach (slots[i]) begin
      slot = slots[i];
      if (i < pushes) begin
        words[slot] = draw_stack(OP_PUSH, offset);
      end else if (i < pushes + pops) begin
        words[slot] = draw_stack(OP_POP, offset);
      end else begin
        pair = rng.below(used / 16 + 1);
        if (pair > (used - 16) / 16) pair = 4;
        source = legal_source(slot);
        if (source == SRC_LABEL && lookups % 2 == 0) source = SRC_PAIR;
        if (source == SRC_QOS && lookups / 2 == 0) source = SRC_ZERO;
        words[slot] = draw_rmm_on(pair, source);
      end
    end
    return pack(words);
  endfunction

  // Programs of every kind, legal and not
  function automatic logic [255:0] random_program();
    logic [31:0] words [8];
    int          style;
    int          offset;
    int          kind;
    int          field;

    style = rng.below(6);
    if (style == 0) return workload_program();
    if (style == 3) return legal_program();
    offset = rng.chance(70) ? 4 * rng.below(17) : rng.below(64);
    for (int j = 0; j < 8; j++) begin
      kind = rng.below(16);
      if (style == 1) begin
        words[j] = rng.bits32();
      end else if (style == 2) begin
        field = rng.below(8);
        words[j] = {3'(field), 29'(rng.bits32())};
      end else if (kind < 5) begin
        field = rng.chance(90) ? 5 : 8;
        kind = legal_source(j);
        words[j] = draw_rmm(field, kind);
      end else if (kind < 11) begin
        field = rng.chance(90) ? offset : rng.below(64);
        words[j] = draw_stack((kind < 8) ? OP_PUSH : OP_POP, field);
      end else if (kind < 13) begin
        words[j] = draw_map(rng.chance(50) ? OP_LMAP : OP_QMAP, 8);
      end else if (kind < 15) begin
        words[j] = nop();
      end else begin
        field = rng.below(2);
        words[j] = junk({2'b11, 1'(field), 29'b0});
      end
    end
    if (style >= 4) begin
      words[0] = draw_map(OP_LMAP, rng.chance(90) ? 7 : 8);
      words[1] = draw_map(OP_QMAP, rng.chance(90) ? 7 : 8);
    end
    return pack(words);
  endfunction

  // DIRECTED CASES: ROTATE, MASK AND MERGE

  // Masks go by pairs of high and low bits, and -1 draws a bit.
  int rotate_edges [8] = '{0, 1, 7, 8, 63, 64, 120, 127};
  int high_edges [8] = '{127, 0, 127, 63, 64, 0, 126, -1};
  int low_edges [8] = '{0, 0, 127, 64, 63, 127, 1, -1};

  // Both lookups in their slots, the RMM under test in an instruction that
  // may use every source, and legal window edits around it.
  function automatic logic [255:0] rmm_case(int pair, int source, int rotate, int high, int low);
    logic [31:0] words [8];
    int          place;

    words[0] = draw_map(OP_LMAP, 7);
    words[1] = draw_map(OP_QMAP, 7);
    for (int j = 2; j < 8; j++) begin
      if (rng.chance(50)) words[j] = nop();
      else words[j] = draw_rmm(5, pair_or_zero());
    end
    place = rng.range(first_qos, 7);
    if (high < 0) high = rng.below(128);
    if (low < 0) low = rng.below(128);
    words[place] = junk(ins_rmm(pair, source, rotate, high, low));
    return pack(words);
  endfunction

  function automatic void plan_rmm_cases();
    logic [31:0] words [8];
    int          edge_index;
    int          pair;

    for (pair = 0; pair < 8; pair++) begin
      for (int source = 0; source < 4; source++) begin
        for (int i = 0; i < 8; i++) begin
          edge_index = rng.below(8);
          add(rmm_case(pair, source, rotate_edges[edge_index], high_edges[i], low_edges[i]));
          edge_index = rng.below(8);
          add(rmm_case(pair, source, rotate_edges[i], high_edges[edge_index], low_edges[edge_index]));
        end
      end
    end

    // Chains of edits on one pair, each reading the last
    for (int i = 0; i < 64; i++) begin
      pair = rng.below(5);
      for (int j = 0; j < 8; j++) words[j] = draw_rmm_on(pair, rng.chance(75) ? SRC_PAIR : SRC_ZERO);
      add(pack(words));
    end
  endfunction

  // DIRECTED CASES: LABEL STACK

  // Pushes and pops at one offset in shuffled instructions, the other
  // instructions writing labels into the push area.
  function automatic logic [255:0] stack_case(int offset, int pushes, int pops);
    logic [31:0] words [8];
    int          kinds [$];
    int          slots [$];
    int          start;
    int          source;

    for (int i = 0; i < pushes; i++) kinds.push_back(OP_PUSH);
    for (int i = 0; i < pops; i++) kinds.push_back(OP_POP);
    kinds.shuffle();
    start = (pushes + pops <= 6) ? 2 : 0;
    if (start == 2) begin
      words[0] = draw_map(OP_LMAP, 7);
      words[1] = draw_map(OP_QMAP, 7);
    end
    for (int j = start; j < 8; j++) begin
      slots.push_back(j);
      source = (start == 2) ? legal_source(j) : pair_or_zero();
      words[j] = draw_rmm_on(4, source);
    end
    slots.shuffle();
    foreach (kinds[i]) words[slots[i]] = draw_stack(3'(kinds[i]), offset);
    return pack(words);
  endfunction

  // Pushes and pops with one window edit whose mask starts in a chosen byte
  function automatic logic [255:0] used_case(int offset, int pushes, int pops, int top_byte, bit wrap);
    logic [31:0] words [8];
    int          kinds [$];
    int          pair;
    int          low;
    int          high;
    int          rotate;
    int          source;

    pair = top_byte / 16;
    low = 127 - 8 * (top_byte % 16) - rng.below(8);
    high = rng.range(low, 127);
    if (wrap) begin
      high = rng.below(64);
      low = rng.range(high + 1, 127);
    end
    rotate = rng.below(128);
    source = pair_or_zero();
    for (int i = 0; i < pushes; i++) kinds.push_back(OP_PUSH);
    for (int i = 0; i < pops; i++) kinds.push_back(OP_POP);
    kinds.push_back(OP_RMM);
    while (kinds.size() < 8) kinds.push_back(OP_NOP);
    kinds.shuffle();
    foreach (kinds[j]) begin
      case (kinds[j])
        OP_PUSH, OP_POP: words[j] = draw_stack(3'(kinds[j]), offset);
        OP_RMM:          words[j] = junk(ins_rmm(pair, source, rotate, high, low));
        default:         words[j] = nop();
      endcase
    end
    return pack(words);
  endfunction

  int offset_edges [22] = '{0, 1, 2, 3, 4, 13, 14, 18, 31, 32, 47, 48, 49, 51, 52, 55, 56, 59, 60, 61, 62, 63};

  function automatic void plan_stack_cases();
    logic [31:0] words [8];
    int          used;
    int          offset;
    int          field;
    int          pops;

    // One push and one pop at every offset
    for (offset = 0; offset < 64; offset++) begin
      add(stack_case(offset, 1, 0));
      add(stack_case(offset, 0, 1));
      add(stack_case(offset, 1, 1));
    end

    // Counts up to the limit and past it at the edge offsets
    foreach (offset_edges[i]) begin
      for (int pushes = 0; pushes <= 5; pushes++) begin
        for (pops = 0; pops <= 5; pops++) begin
          if (pushes + pops > 8 || (pushes == 0 && pops == 0)) continue;
          if (pushes + pops > 2 || rng.chance(30)) add(stack_case(offset_edges[i], pushes, pops));
        end
      end
    end

    // A second offset, in every order
    for (int i = 0; i < 48; i++) begin
      for (int j = 0; j < 8; j++) begin
        field = rng.chance(50) ? 16 : 20;
        words[j] = draw_stack(rng.chance(50) ? OP_PUSH : OP_POP, field);
      end
      field = rng.below(8);
      if (i % 2 == 0) words[field] = nop();
      add(pack(words));
    end

    // Rule 6 at its edge: the mask's top byte just inside and at the used length
    for (int pushes = 1; pushes <= 4; pushes++) begin
      for (pops = 0; pops < pushes; pops++) begin
        used = 64 - 4 * (pushes - pops);
        for (int i = 0; i < 3; i++) begin
          offset = rng.below(64 - 4 * pushes + 1);
          add(used_case(offset, pushes, pops, used - 1, 0));
          offset = rng.below(64 - 4 * pushes + 1);
          add(used_case(offset, pushes, pops, used, 0));
          offset = rng.below(64 - 4 * pushes + 1);
          field = rng.below(64);
          add(used_case(offset, pushes, pops, field, 0));
          offset = rng.below(64 - 4 * pushes + 1);
          field = 16 * rng.below(4);
          add(used_case(offset, pushes, pops, field, 1));
        end
      end
    end

    // Pops alone, where rule 6 does not apply
    for (int i = 0; i < 16; i++) begin
      offset = rng.below(49);
      pops = rng.range(1, 4);
      field = rng.below(64);
      add(used_case(offset, 0, pops, field, i % 2 == 1));
    end
  endfunction

  // DIRECTED CASES: MAPS

  int map_rotates [8] = '{0, 1, 60, 64, 92, 117, 127, -1};

  // A lookup of each map in its slot with both map results used where rule 5
  // first allows them, or one instruction early (early 1 for the label map,
  // 2 for the QoS map).
  function automatic logic [255:0] map_case(int label_word, int label_rotate, int qos_word, int qos_rotate, int early);
    logic [31:0] words [8];
    int          label_use;
    int          qos_use;

    for (int j = 0; j < 8; j++) words[j] = draw_rmm(4, SRC_PAIR);
    words[0] = junk(ins_lmap(label_word, label_rotate));
    words[1] = junk(ins_qmap(qos_word, qos_rotate));
    label_use = first_label;
    qos_use = first_qos;
    if (early == 1) label_use = first_label - 1;
    if (early == 2) begin
      qos_use = first_qos - 1;
      label_use = 7;
    end
    words[label_use] = draw_rmm(5, SRC_LABEL);
    words[qos_use] = draw_rmm(5, SRC_QOS);
    return pack(words);
  endfunction

  function automatic logic [255:0] random_map_case(int early);
    int label_word;
    int label_rotate;
    int qos_word;
    int qos_rotate;
    label_word = rng.below(7);
    label_rotate = rng.below(128);
    qos_word = rng.below(7);
    qos_rotate = rng.below(128);
    return map_case(label_word, label_rotate, qos_word, qos_rotate, early);
  endfunction

  function automatic void plan_map_cases();
    logic [31:0]  words [8];
    logic [511:0] header;
    logic [255:0] microcode;
    int           rotate;
    int           other;
    int           other_rotate;
    int           index;
    logic [2:0]   opcode;

    // Every word and rotate edge of both lookups, with the index at its extremes
    for (int word_index = 0; word_index < 8; word_index++) begin
      foreach (map_rotates[i]) begin
        rotate = (map_rotates[i] < 0) ? rng.below(128) : map_rotates[i];
        other = rng.below(8);
        other_rotate = rng.below(128);
        index = rng.below(3);
        index = (index == 0) ? 0 : (index == 1) ? 2047 : rng.below(2048);
        header = random_header();
        if (word_index < 7) header = plant_index(header, word_index, rotate, 11, index);
        add_header(map_case(word_index, rotate, other, other_rotate, 0), header);

        other = rng.below(8);
        other_rotate = rng.below(128);
        header = random_header();
        if (word_index < 7) header = plant_index(header, word_index, rotate, 6, index);
        add_header(map_case(other, other_rotate, word_index, rotate, 0), header);
      end
    end

    // Map results one instruction before rule 5 allows them
    for (int i = 0; i < 16; i++) add(random_map_case(1 + i % 2));

    // A lookup out of its slot, beside or without the one in it
    for (int j = 0; j < 8; j++) begin
      for (int i = 0; i < 4; i++) begin
        for (int k = 0; k < 8; k++) words[k] = draw_rmm(4, SRC_PAIR);
        if (i % 2 == 1) words[0] = draw_map(OP_LMAP, 7);
        if (i / 2 == 1) words[1] = draw_map(OP_QMAP, 7);
        opcode = (j == 0) ? OP_QMAP : (j == 1) ? OP_LMAP : (i % 2 == 0) ? OP_LMAP : OP_QMAP;
        words[j] = draw_map(opcode, 7);
        add(pack(words));
      end
    end

    // Map operands in programs that look nothing up
    for (int i = 0; i < 16; i++) begin
      for (int k = 0; k < 8; k++) words[k] = nop();
      if (i % 4 == 1) words[0] = draw_map(OP_LMAP, 7);
      if (i % 4 == 2) words[1] = draw_map(OP_QMAP, 7);
      other = rng.range(first_qos, 7);
      words[other] = draw_rmm(5, (i % 2 == 0) ? SRC_LABEL : SRC_QOS);
      add(pack(words));
    end

    // The QoS lookup reads the window as instruction 0 left it
    for (int i = 0; i < 16; i++) begin
      for (int k = 0; k < 8; k++) words[k] = nop();
      words[0] = draw_rmm(4, pair_or_zero());
      words[1] = draw_map(OP_QMAP, 7);
      words[first_qos + 1] = draw_rmm(5, SRC_QOS);
      add(pack(words));
    end

    // Reserved opcodes in every instruction
    for (int j = 0; j < 8; j++) begin
      for (int code = 6; code < 8; code++) begin
        microcode = random_map_case(0);
        microcode[32 * j + 29 +: 3] = 3'(code);
        add(microcode);
      end
    end

    // Nothing to do
    add('0);
    add_header('0, '1);
  endfunction

  // DIRECTED CASES: VECTORS FROM THE MODEL

  logic [1023:0] vectors [0:4095];

  function automatic void plan_vectors();
    string        path;
    int           file;
    int           kind;
    int           cases;
    logic [255:0] programs [256];
    logic [511:0] header;
    logic [7:0]   entry;
    hed_result_t  result;

    path = (threads == 3) ? "tests/cases/directed_t3.hex" : "tests/cases/directed_t4.hex";
    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("cannot open %s", path));
      return;
    end
    $fclose(file);
    foreach (vectors[i]) vectors[i] = '0;
    $readmemh(path, vectors);
    foreach (programs[i]) programs[i] = '0;

    cases = 0;
    for (int i = 0; i < 4096; i++) begin
      kind = int'(vectors[i][1023:1016]);
      if (kind == 0) break;
      case (kind)
        1: programs[vectors[i][263:256]] = vectors[i][255:0];
        2: label_map[vectors[i][266:256]] = vectors[i][38:0];
        3: qos_map[vectors[i][261:256]] = vectors[i][27:0];
        4: begin
          entry = vectors[i][519:512];
          header = vectors[i][511:0];
        end
        5: begin
          result.data = vectors[i][511:0];
          result.len = vectors[i][526:520];
          result.used = vectors[i][518:512];
          result.error = vectors[i][528];
          plan_case(last_planned + ((cases % 3 == 0) ? rng.range(8, 11) : 8), programs[entry], header, 1, result);
          cases++;
        end
        default: fail($sformatf("%s line %0d: unknown record kind %0d", path, i + 1, kind));
      endcase
    end
    if (cases == 0) fail($sformatf("%s holds no cases", path));
    $display("%0d cases from %s", cases, path);
  endfunction

  // RESETS

  // A reset whose first low cycle is offset cycles from a header's arrival,
  // in traffic at full rate, followed by a header in the first cycle that the
  // tile takes again (first_taken) or in the cycle before it.
  function automatic void plan_reset_case(int offset, int length, bit first_taken);
    longint arrival;
    longint start;
    longint release_cycle;   // first cycle with rst_n high again
    longint next_header;

    for (int i = 0; i < 4; i++) add_spaced(8, random_program());
    arrival = last_planned;
    start = arrival + offset;
    if (start + length < arrival + 8) length = int'(arrival + 8 - start);
    release_cycle = start + length;
    plan_reset(start, length);

    next_header = first_taken ? release_cycle + 1 : release_cycle;
    while (last_planned + 16 <= next_header) add_spaced(8, random_program());
    add_spaced(int'(next_header - last_planned), random_program());
    for (int i = 0; i < 3; i++) add_spaced(8, random_program());
    last_planned = last_planned + latency + rng.below(6);
  endfunction

  function automatic void plan_reset_sweep();
    int length;
    for (int offset = -3; offset <= latency + 3; offset++) begin
      plan_reset_case(offset, 5, 1);
      length = rng.range(5, 12);
      plan_reset_case(offset, length, 0);
    end
  endfunction

  // Resets of random length at random times over random traffic
  function automatic void plan_random_resets(int headers, int resets);
    longint first;
    longint start;
    int     length;
    first = last_planned;
    for (int i = 0; i < headers; i++) add(random_program());
    for (int i = 0; i < resets; i++) begin
      start = first + rng.below(int'(last_planned - first));
      length = rng.range(5, 40);
      plan_reset(start, length);
    end
  endfunction

  // PHASES

  // After each reset the first header comes at every offset from the phase
  // counter's restart, and the spacing then steps the phase on.
  function automatic void plan_phases();
    longint release_cycle;
    for (int spacing = 8; spacing < 8 + 2 * threads; spacing++) begin
      for (int start = 0; start < threads; start++) begin
        release_cycle = last_planned + latency + 8;
        plan_reset(release_cycle - 5, 5);
        add_spaced(int'(release_cycle + 1 + start - last_planned), random_program());
        for (int i = 0; i < 2 * threads + 1; i++) add_spaced(spacing, random_program());
      end
    end
  endfunction

  // TESTS

  task automatic run_schedule();
    watchdog_cycles = schedule_end + 2000;
    while (cycle < schedule_end) @(posedge clk);
    if (out_expected.size() != 0 || label_expected.size() != 0 || qos_expected.size() != 0) begin
      fail($sformatf("%0d outputs, %0d label and %0d QoS requests never came", out_expected.size(),
                     label_expected.size(), qos_expected.size()));
    end
  endtask

  function automatic void check_phases();
    for (int t = 0; t < threads; t++) begin
      for (int p = 0; p < threads; p++) begin
        if (thread_phase[t][p] == 0) fail($sformatf("bench: no header reached thread %0d at phase %0d", t, p));
      end
    end
  endfunction

  function automatic void plan_test();
    logic [511:0] header;
    int           gap;
    longint       workload_first;

    case (test_name)
      "workload": begin
        for (int i = 0; i < 1200; i++) begin
          header = rng.bits512();
          plan_after(8, workload_program(), header);
          if (i == 0) workload_first = last_planned;
        end
        // The window of full issue, for the power check: from the first output to the last input
        $display("FIGURE workload_from_ns %.3f", (real'(workload_first + latency) + 0.5) * period_ns);
        $display("FIGURE workload_to_ns %.3f", (real'(last_planned) + 1.5) * period_ns);
      end
      "phases": plan_phases();
      "gaps": begin
        for (int i = 0; i < 1500; i++) add(random_program());
        for (int i = 0; i < 8; i++) begin
          gap = rng.range(200, 400);
          add_spaced(gap, random_program());
          for (int k = 0; k < 4; k++) add_spaced(8, workload_program());
        end
      end
      "rmm": plan_rmm_cases();
      "stack": plan_stack_cases();
      "maps": plan_map_cases();
      "reset": plan_reset_sweep();
      "reset_random": plan_random_resets(2000, 100);
      "random": begin
        for (int i = 0; i < 3000; i++) add(random_program());
      end
      "vectors": plan_vectors();
      "mix": begin
        plan_random_resets(600, 20);
        last_planned = last_planned + latency;
        plan_rmm_cases();
        plan_stack_cases();
        plan_map_cases();
        plan_random_resets(600, 20);
      end
      default: fail($sformatf("unknown test %s", test_name));
    endcase
  endfunction

  // MAIN

  initial begin
    string  text;
    longint name_hash;

    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("threads=%d", threads)) threads = 4;
    if ($value$plusargs("period_ns=%s", text)) period_ns = text.atoreal();
    else period_ns = 0.84;
    latency = 9 * threads + 2;
    label_cycle = threads + 4;
    qos_cycle = 2 * threads + 4;
    first_label = first_label_rmm(threads);
    first_qos = first_qos_rmm(threads);
    name_hash = 0;
    foreach (test_name[i]) name_hash = name_hash * 31 + test_name[i];
    rng = new(seed * 7919 + name_hash);
    noise = new(seed + 5000);
    watchdog_cycles = 400000;

    errors = 0;
    headers_sent = 0;
    headers_accepted = 0;
    headers_lost = 0;
    outputs_checked = 0;
    error_outputs = 0;
    label_checked = 0;
    qos_checked = 0;
    resets_done = 0;
    foreach (thread_phase[t, p]) thread_phase[t][p] = 0;
    cycle = -1;
    clk = 1'b0;
    check_from = SHIFT_CYCLES + 3;
    low_last = 1'b1;
    low_before_last = 1'b1;
    phase = 0;
    since_reset = 0;
    out_seen = 0;
    finished = 0;
    scan_chains = 0;
    scan_nonzero = 0;
    scan_first = '0;
    last_planned = SHIFT_CYCLES + 8;
    schedule_end = 0;

    rst_n = 1'b0;
    hdr_in_valid = 1'b0;
    hdr_in_data = '0;
    prog_data = '0;
    lmap_data = '0;
    qmap_data = '0;
    scan_en = 1'b0;
    scan_in = '0;

    fill_maps();
    plan_reset(0, SHIFT_CYCLES + 6);
    plan_test();

    fork
      forever begin
        #(period_ns / 2.0);
        cycle = cycle + 1;
        clk = 1'b1;
        if (cycle >= watchdog_cycles) begin
          fail($sformatf("watchdog: run still going after %0d cycles", watchdog_cycles));
          finish_run();
        end
        #(period_ns / 2.0);
        clk = 1'b0;
      end
    join_none

    run_schedule();
    if (test_name == "phases") check_phases();
    finish_run();
  end

endmodule
