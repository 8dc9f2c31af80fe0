`timescale 1ns/1ps

module hed_tb;
  import hed_tb_pkg::*;

  localparam longint NEVER = 64'sd1 << 60;

  // RUN SETTINGS

  string     test_name;
  int        seed;
  int        threads;
  real       period_ns;
  int        latency;
  int        label_read_offset;
  int        qos_read_offset;
  longint    watchdog_cycles;
  hed_random rng;
  hed_random side_rng;      // draws of the AXI side while headers run beside it

  // CLOCK AND CYCLE COUNT

  logic    clk;
  longint  cycle;          // clk cycle, counted from the first rising edge
  bit      axi_edge_now;   // the rising edge that began this cycle was an axi_clk edge
  realtime edge_time;
  longint  header_cycle;   // a header is on the pins in this cycle only

  // DESIGN PORTS

  logic         rst_n;
  logic         axi_rst_n;
  logic         hdr_in_valid;
  logic [7:0]   hdr_in_prog;
  logic [511:0] hdr_in_data;
  wire          hdr_out_valid;
  wire  [511:0] hdr_out_data;
  wire  [6:0]   hdr_out_len;
  wire  [6:0]   hdr_out_used;
  wire          hdr_out_error;
  logic         s_axi_awvalid;
  wire          s_axi_awready;
  logic [15:0]  s_axi_awaddr;
  logic         s_axi_wvalid;
  wire          s_axi_wready;
  logic [31:0]  s_axi_wdata;
  logic [3:0]   s_axi_wstrb;
  wire          s_axi_bvalid;
  logic         s_axi_bready;
  wire  [1:0]   s_axi_bresp;
  logic         s_axi_arvalid;
  wire          s_axi_arready;
  logic [15:0]  s_axi_araddr;
  wire          s_axi_rvalid;
  logic         s_axi_rready;
  wire  [31:0]  s_axi_rdata;
  wire  [1:0]   s_axi_rresp;
  wire          axi_phase;
  logic         scan_en;
  logic         scan_mode;
  logic [35:0]  scan_in;
  wire  [35:0]  scan_out;

  // The bench decides its inputs at the rising edge and the pins follow at
  // the falling edge. Verilator lets a flop of the design take a value that
  // the bench assigns at the same rising edge, even by nonblocking
  // assignment, and an intra-assignment delay stalls the whole process.
  logic         rst_n_pin;
  logic         axi_rst_n_pin;
  logic         hdr_in_valid_pin;
  logic [7:0]   hdr_in_prog_pin;
  logic [511:0] hdr_in_data_pin;
  logic         s_axi_awvalid_pin;
  logic [15:0]  s_axi_awaddr_pin;
  logic         s_axi_wvalid_pin;
  logic [31:0]  s_axi_wdata_pin;
  logic [3:0]   s_axi_wstrb_pin;
  logic         s_axi_bready_pin;
  logic         s_axi_arvalid_pin;
  logic [15:0]  s_axi_araddr_pin;
  logic         s_axi_rready_pin;

  function automatic void copy_pins();
    rst_n_pin = rst_n;
    axi_rst_n_pin = axi_rst_n;
    hdr_in_valid_pin = hdr_in_valid && header_cycle == cycle;
    hdr_in_prog_pin = hdr_in_prog;
    hdr_in_data_pin = hdr_in_data;
    s_axi_awvalid_pin = s_axi_awvalid;
    s_axi_awaddr_pin = s_axi_awaddr;
    s_axi_wvalid_pin = s_axi_wvalid;
    s_axi_wdata_pin = s_axi_wdata;
    s_axi_wstrb_pin = s_axi_wstrb;
    s_axi_bready_pin = s_axi_bready;
    s_axi_arvalid_pin = s_axi_arvalid;
    s_axi_araddr_pin = s_axi_araddr;
    s_axi_rready_pin = s_axi_rready;
  endfunction

  always @(negedge clk) copy_pins();

  hed_top dut (
    .clk           (clk),
    .rst_n         (rst_n_pin),
    .axi_rst_n     (axi_rst_n_pin),
    .hdr_in_valid  (hdr_in_valid_pin),
    .hdr_in_prog   (hdr_in_prog_pin),
    .hdr_in_data   (hdr_in_data_pin),
    .hdr_out_valid (hdr_out_valid),
    .hdr_out_data  (hdr_out_data),
    .hdr_out_len   (hdr_out_len),
    .hdr_out_used  (hdr_out_used),
    .hdr_out_error (hdr_out_error),
    .s_axi_awvalid (s_axi_awvalid_pin),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr_pin),
    .s_axi_wvalid  (s_axi_wvalid_pin),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata_pin),
    .s_axi_wstrb   (s_axi_wstrb_pin),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready_pin),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid_pin),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr_pin),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready_pin),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .axi_phase     (axi_phase),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // VERDICT

  int errors;
  int headers_checked;
  int headers_either;      // checked against both sides of a write
  int readies_timed;       // readies whose cycle was known and checked
  int writes_done [axi_outcome_t];
  int reads_done [axi_outcome_t];

  function automatic void finish_run();
    $display("%0d headers checked, %0d of them either side of a write", headers_checked, headers_either);
    $display("%0d readies checked to the cycle", readies_timed);
    $display("writes: %0d OKAY, %0d SLVERR, %0d lost; reads: %0d OKAY, %0d SLVERR, %0d lost",
             writes_done[AXI_OKAY], writes_done[AXI_SLVERR], writes_done[AXI_LOST] + writes_done[AXI_NOT_TAKEN],
             reads_done[AXI_OKAY], reads_done[AXI_SLVERR], reads_done[AXI_LOST] + reads_done[AXI_NOT_TAKEN]);
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endfunction

  function automatic void fail(string message);
    errors++;
    $display("BENCH ERROR cycle %0d: %s", cycle, message);
    if (errors >= 20) finish_run();
  endfunction

  // RESET HISTORY

  typedef struct {
    longint assert_cycle;     // first cycle with the pin low
    longint release_cycle;    // first cycle with the pin high again
  } reset_event_t;

  reset_event_t core_resets [$];
  reset_event_t axi_resets [$];

  // Status bits that must be set, and bits that may be set, at the next status read
  logic [1:0] status_must;
  logic [1:0] status_may;

  function automatic longint last_core_release();
    return (core_resets.size() == 0) ? 0 : core_resets[$].release_cycle;
  endfunction

  // 0: the slave cannot take a transfer at the axi_clk edge that ends cycle x,
  // 1: it can, 2: a reset is on its way and either may happen.
  function automatic int axi_able(longint x);
    int able;
    able = 1;
    foreach (axi_resets[i]) begin
      if (x >= axi_resets[i].assert_cycle + 3 && x <= axi_resets[i].release_cycle + 2) return 0;
      if (x >= axi_resets[i].assert_cycle && x < axi_resets[i].assert_cycle + 3) able = 2;
    end
    foreach (core_resets[i]) begin
      if (x >= core_resets[i].assert_cycle + 2 && x <= core_resets[i].release_cycle + 1) return 0;
      if (x >= core_resets[i].assert_cycle && x < core_resets[i].assert_cycle + 2) able = 2;
    end
    return able;
  endfunction

  function automatic bit in_axi_reset(longint x);
    foreach (axi_resets[i]) begin
      if (x >= axi_resets[i].assert_cycle && x <= axi_resets[i].release_cycle + 3) return 1;
    end
    return 0;
  endfunction

  // SHADOW MEMORIES

  typedef enum int {
    RECORD_OPEN,      // handed over, response awaited
    RECORD_DONE,      // performed at or before latest
    RECORD_NONE,      // no effect
    RECORD_LOST       // response lost in a reset, outcome unknown
  } record_state_t;

  typedef struct {
    int            id;
    axi_region_t   region;
    int            entry;
    logic [255:0]  old_value;
    logic [255:0]  new_value;
    longint        earliest;     // first cycle in which the SRAM write may fall
    longint        latest;       // last such cycle
    longint        last_old;     // latest read seen to return the old value
    longint        first_new;    // earliest read seen to return the new value
    record_state_t state;
  } write_record_t;

  logic [255:0]  ucode_mem [256];
  logic [38:0]   lmap_mem [2048];
  logic [27:0]   qmap_mem [64];
  logic [255:0]  ucode_stage;
  logic [31:0]   label_stage;
  write_record_t records [$];
  int            record_count;
  int            label_entries [$];    // label entries loaded with known contents
  bit            qos_all_loaded;
  int            qos_entries [$];

  function automatic logic [255:0] base_value(axi_region_t region, int entry);
    case (region)
      REGION_UCODE: return ucode_mem[entry];
      REGION_LMAP:  return {217'b0, lmap_mem[entry]};
      default:      return {228'b0, qmap_mem[entry]};
    endcase
  endfunction

  function automatic void set_base(axi_region_t region, int entry, logic [255:0] value);
    case (region)
      REGION_UCODE: ucode_mem[entry] = value;
      REGION_LMAP:  lmap_mem[entry] = value[38:0];
      default:      qmap_mem[entry] = value[27:0];
    endcase
  endfunction

  // Value of an entry as a read in cycle t sees it. Where a write may or may
  // not have been performed by then, both values are given and which names
  // the write; otherwise which is -1.
  function automatic void lookup(input axi_region_t region, input int entry, input longint t,
                                 output logic [255:0] value_old, output logic [255:0] value_new,
                                 output int which);
    logic [255:0] value;
    value = base_value(region, entry);
    which = -1;
    foreach (records[i]) begin
      if (records[i].region != region || records[i].entry != entry) continue;
      if (records[i].state == RECORD_NONE) continue;
      if (t < records[i].earliest || t <= records[i].last_old) break;
      if ((records[i].state == RECORD_DONE && t > records[i].latest) || t >= records[i].first_new) begin
        value = records[i].new_value;
        continue;
      end
      value_old = value;
      value_new = records[i].new_value;
      which = i;
      return;
    end
    value_old = value;
    value_new = value;
  endfunction

  function automatic logic [255:0] latest_value(axi_region_t region, int entry);
    logic [255:0] value_old;
    logic [255:0] value_new;
    int which;
    lookup(region, entry, NEVER, value_old, value_new, which);
    if (which >= 0) fail($sformatf("bench: entry %0d of region %0d has an unresolved write", entry, region));
    return value_new;
  endfunction

  // A read in cycle t returned the old (0) or new (1) value of a write
  function automatic void observe(int which, longint t, bit saw_new);
    if (saw_new) begin
      if (t <= records[which].last_old)
        fail($sformatf("write to region %0d entry %0d: read in cycle %0d sees the new value after a read in cycle %0d saw the old one",
                       records[which].region, records[which].entry, t, records[which].last_old));
      if (t < records[which].first_new) records[which].first_new = t;
    end else begin
      if (t >= records[which].first_new)
        fail($sformatf("write to region %0d entry %0d: read in cycle %0d sees the old value after a read in cycle %0d saw the new one",
                       records[which].region, records[which].entry, t, records[which].first_new));
      if (t > records[which].last_old) records[which].last_old = t;
    end
  endfunction

  function automatic void settle_record(int which, bit performed, longint latest);
    if (performed) begin
      records[which].state = RECORD_DONE;
      if (latest < records[which].latest) records[which].latest = latest;
    end else begin
      if (records[which].first_new != NEVER)
        fail($sformatf("write to region %0d entry %0d had no effect, but a read in cycle %0d saw its value",
                       records[which].region, records[which].entry, records[which].first_new));
      records[which].state = RECORD_NONE;
    end
  endfunction

  // Records leave the queue from the front, so a write finds its own by id
  function automatic int find_record(int id);
    foreach (records[i]) if (records[i].id == id) return i;
    fail("bench: write record lost");
    return -1;
  endfunction

  // Fold writes that no header can still be checked against into the shadow
  function automatic void prune_records();
    while (records.size() > 0) begin
      if (records[0].state == RECORD_NONE) begin
        void'(records.pop_front());
      end else if (records[0].state == RECORD_DONE && records[0].latest + latency + 8 < cycle) begin
        if (records[0].last_old >= 0 && records[0].first_new != NEVER)
          $display("write to region %0d entry %0d in cycles %0d to %0d: last read of the old value %0d, first of the new %0d",
                   records[0].region, records[0].entry, records[0].earliest, records[0].latest, records[0].last_old, records[0].first_new);
        set_base(records[0].region, records[0].entry, records[0].new_value);
        void'(records.pop_front());
      end else begin
        break;
      end
    end
  endfunction

  // HEADER DRIVER

  typedef struct {
    longint       in_cycle;
    int           number;       // headers accepted since the core reset, as the dispatcher counts them
    logic [7:0]   entry;
    logic [511:0] data;
    bit           has_expect;
    hed_result_t  file_expect;
    int           tag;
  } header_record_t;

  header_record_t in_flight [$];
  bit             traffic_stop;
  int             count_in;
  int             count_out;
  int             header_number;
  bit             vector_pending;
  hed_result_t    vector_expect;
  int             next_tag;

  // Tag-indexed results, for runs that compare outputs with each other
  hed_result_t    tagged_results [int];

  function automatic bit header_accepted(longint c);
    foreach (core_resets[i]) begin
      if (c >= core_resets[i].assert_cycle && c <= core_resets[i].release_cycle + 1) return 0;
    end
    return 1;
  endfunction

  task automatic send(input logic [7:0] entry, input logic [511:0] data, input int tag = 0);
    header_record_t record;
    @(posedge clk);
    hdr_in_valid = 1'b1;
    header_cycle = cycle;
    hdr_in_prog = entry;
    hdr_in_data = data;
    record.in_cycle = cycle;
    record.entry = entry;
    record.data = data;
    record.has_expect = vector_pending;
    record.file_expect = vector_expect;
    record.tag = tag;
    vector_pending = 0;
    if (header_accepted(cycle)) begin
      record.number = header_number;
      header_number++;
      count_in++;
    end
    in_flight.push_back(record);
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) begin
      @(posedge clk);
      hdr_in_valid = 1'b0;
    end
  endtask

  task automatic pause(input int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic wait_cycle(input longint target);
    while (cycle < target) @(posedge clk);
  endtask

  // Wait until every header sent has left
  task automatic drain();
    idle(1);
    while (in_flight.size() > 0) @(posedge clk);
    idle(2);
  endtask

  // OUTPUT CHECKER

  typedef enum int {
    FATE_OUT,
    FATE_MAYBE,
    FATE_GONE
  } fate_t;

  function automatic fate_t header_fate(longint c);
    longint due;
    fate_t fate;
    due = c + latency;
    fate = FATE_OUT;
    foreach (core_resets[i]) begin
      if (c >= core_resets[i].assert_cycle && c <= core_resets[i].release_cycle + 1) return FATE_GONE;
      if (c < core_resets[i].assert_cycle && due >= core_resets[i].assert_cycle + 3) return FATE_GONE;
      if (c < core_resets[i].assert_cycle && due >= core_resets[i].assert_cycle) fate = FATE_MAYBE;
    end
    return fate;
  endfunction

  function automatic string result_text(hed_result_t result);
    return $sformatf("data %h len %0d used %0d error %0b", result.data, result.len, result.used, result.error);
  endfunction

  // Check one output against every outcome that the writes around it allow
  function automatic void check_header(header_record_t record, hed_result_t actual);
    logic [255:0] program_old;
    logic [255:0] program_new;
    logic [255:0] microcode;
    logic [255:0] label_old;
    logic [255:0] label_new;
    logic [255:0] qos_old;
    logic [255:0] qos_new;
    logic [38:0]  label_value;
    logic [27:0]  qos_value;
    int           program_which;
    int           label_which;
    int           qos_which;
    bit           label_request;
    bit           qos_request;
    int           label_index;
    int           qos_index;
    hed_result_t  expected;
    hed_result_t  first_expected;
    int           match_count;
    int           match_program;
    int           match_label;
    int           match_qos;
    int           match_label_which;
    int           match_qos_which;
    longint       label_time;
    longint       qos_time;

    label_time = record.in_cycle + label_read_offset;
    qos_time = record.in_cycle + qos_read_offset;
    lookup(REGION_UCODE, record.entry, record.in_cycle + 1, program_old, program_new, program_which);
    match_count = 0;
    match_program = 0;
    match_label = 0;
    match_qos = 0;
    match_label_which = -1;
    match_qos_which = -1;
    label_old = '0;
    label_new = '0;
    qos_old = '0;
    qos_new = '0;
    label_which = -1;
    qos_which = -1;

    for (int program_choice = 0; program_choice < ((program_which >= 0) ? 2 : 1); program_choice++) begin
      microcode = program_choice ? program_new : program_old;
      void'(model_run(microcode, record.data, 39'b0, 28'b0, threads, label_request, label_index, qos_request, qos_index));
      label_which = -1;
      qos_which = -1;
      if (label_request) lookup(REGION_LMAP, label_index, label_time, label_old, label_new, label_which);
      if (qos_request) lookup(REGION_QMAP, qos_index, qos_time, qos_old, qos_new, qos_which);
      for (int label_choice = 0; label_choice < ((label_which >= 0) ? 2 : 1); label_choice++) begin
        for (int qos_choice = 0; qos_choice < ((qos_which >= 0) ? 2 : 1); qos_choice++) begin
          label_value = label_request ? (label_choice ? label_new[38:0] : label_old[38:0]) : 39'b0;
          qos_value = qos_request ? (qos_choice ? qos_new[27:0] : qos_old[27:0]) : 28'b0;
          expected = model_run(microcode, record.data, label_value, qos_value, threads,
                               label_request, label_index, qos_request, qos_index);
          if (program_choice == 0 && label_choice == 0 && qos_choice == 0) first_expected = expected;
          if ($isunknown(expected)) begin
            fail($sformatf("bench: header %0d reads an entry that was never loaded (program %0d)",
                           record.number, record.entry));
            return;
          end
          if (expected === actual) begin
            match_count++;
            match_program = program_choice;
            match_label = label_choice;
            match_qos = qos_choice;
            match_label_which = label_which;
            match_qos_which = qos_which;
          end
        end
      end
    end

    if (match_count == 0) begin
      fail($sformatf("header %0d in cycle %0d, program %0d: output differs from the model%s\n  header   %h\n  expected %s\n  actual   %s%s%s%s",
                     record.number, record.in_cycle, record.entry,
                     (program_which >= 0 || label_which >= 0 || qos_which >= 0) ? " (either side of a write)" : "",
                     record.data, result_text(first_expected), result_text(actual),
                     label_request ? $sformatf("\n  label entry %0d read in cycle %0d: %h%s", label_index, label_time, label_old[38:0],
                                               (label_which >= 0) ? $sformatf(" or %h", label_new[38:0]) : "") : "",
                     qos_request ? $sformatf("\n  QoS entry %0d read in cycle %0d: %h%s", qos_index, qos_time, qos_old[27:0],
                                             (qos_which >= 0) ? $sformatf(" or %h", qos_new[27:0]) : "") : "",
                     writes_text(label_request ? label_index : -1, qos_request ? qos_index : -1)));
      return;
    end

    headers_checked++;
    if (program_which >= 0 || label_which >= 0 || qos_which >= 0) headers_either++;
    if (match_count == 1) begin
      if (program_which >= 0) observe(program_which, record.in_cycle + 1, match_program);
      if (match_label_which >= 0) observe(match_label_which, label_time, match_label);
      if (match_qos_which >= 0) observe(match_qos_which, qos_time, match_qos);
    end

    if (record.has_expect && actual !== record.file_expect)
      fail($sformatf("header %0d, program %0d: output differs from the vector file\n  header   %h\n  file     %s\n  actual   %s",
                     record.number, record.entry, record.data, result_text(record.file_expect), result_text(actual)));

    if (record.tag != 0) begin
      if (tagged_results.exists(record.tag)) begin
        if (tagged_results[record.tag] !== actual)
          fail($sformatf("header %0d: identical headers give different outputs\n  first  %s\n  now    %s",
                         record.number, result_text(tagged_results[record.tag]), result_text(actual)));
      end else begin
        tagged_results[record.tag] = actual;
      end
    end
  endfunction

  // Writes still on record for the given entries
  function automatic string writes_text(int label_entry, int qos_entry);
    string text;
    text = "";
    foreach (records[i]) begin
      if ((records[i].region == REGION_LMAP && records[i].entry == label_entry) ||
          (records[i].region == REGION_QMAP && records[i].entry == qos_entry))
        text = {text, $sformatf("\n  write to region %0d entry %0d: %h to %h, cycles %0d to %0d, state %s",
                                records[i].region, records[i].entry, records[i].old_value[38:0], records[i].new_value[38:0],
                                records[i].earliest, (records[i].latest == NEVER) ? -1 : records[i].latest, records[i].state.name())};
    end
    return text;
  endfunction

  bit     check_outputs;
  longint steady_first;
  longint steady_last;
  int     steady_count;
  bit     steady_on;

  always @(negedge clk) begin
    hed_result_t    actual;
    header_record_t record;
    fate_t          fate;
    bit             due;

    if (check_outputs) begin
      prune_records();
      actual = {hdr_out_data, hdr_out_len, hdr_out_used, hdr_out_error};
      due = in_flight.size() > 0 && in_flight[0].in_cycle + latency == cycle;
      if (in_flight.size() > 0 && in_flight[0].in_cycle + latency < cycle)
        fail("bench: header queue out of step");

      if (hdr_out_valid !== 1'b0 && hdr_out_valid !== 1'b1) fail("hdr_out_valid is unknown");

      if (due) begin
        record = in_flight.pop_front();
        fate = header_fate(record.in_cycle);
        if (hdr_out_valid === 1'b1) begin
          if (fate == FATE_GONE)
            fail($sformatf("header from cycle %0d leaves although a core reset took it", record.in_cycle));
          else
            check_header(record, actual);
        end else if (fate == FATE_OUT) begin
          fail($sformatf("header %0d from cycle %0d did not leave %0d cycles later", record.number, record.in_cycle, latency));
        end
      end else if (hdr_out_valid === 1'b1) begin
        fail("hdr_out_valid is high with no header due");
      end

      if (hdr_out_valid === 1'b1) begin
        if (cycle >= last_core_release() + 2) count_out++;
        if (steady_on) begin
          if (steady_count == 0) steady_first = cycle;
          steady_last = cycle;
          steady_count++;
        end
      end else if (cycle >= core_resets[0].release_cycle + 2 && (|actual) === 1'b1) begin
        fail("hdr_out_* data is not zero while hdr_out_valid is low");
      end
    end
  end

  // AXI SAMPLES

  // Values seen in the second half of the cycle that has just ended
  bit          seen_phase;
  logic        seen_awready;
  logic        seen_wready;
  logic        seen_bvalid;
  logic [1:0]  seen_bresp;
  logic        seen_arready;
  logic        seen_rvalid;
  logic [31:0] seen_rdata;
  logic [1:0]  seen_rresp;
  logic        seen_awvalid;
  logic        seen_wvalid;
  logic        seen_bready;
  logic        seen_arvalid;
  logic        seen_rready;
  longint      bvalid_rise;
  longint      rvalid_rise;

  // Previous axi_clk sample, for the protocol checks
  bit          prior_valid;
  longint      prior_cycle;
  logic        prior_bvalid;
  logic        prior_bready;
  logic [1:0]  prior_bresp;
  logic        prior_rvalid;
  logic        prior_rready;
  logic [31:0] prior_rdata;
  logic [1:0]  prior_rresp;
  int          outstanding;       // 0 idle, 1 write, 2 read
  logic [40:0] low_half;          // AXI outputs in the phase-low half of the axi_clk cycle
  longint      last_response;     // cycle of the last response handshake
  bit          check_axi;

  function automatic logic [40:0] axi_outputs();
    return {s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_bresp, s_axi_arready, s_axi_rvalid, s_axi_rresp, s_axi_rdata};
  endfunction

  function automatic bit expected_phase(longint x);
    longint release_cycle;
    release_cycle = 0;
    foreach (axi_resets[i]) begin
      if (x >= axi_resets[i].assert_cycle + 3 && x <= axi_resets[i].release_cycle + 2) return 0;
      if (x >= axi_resets[i].release_cycle + 3) release_cycle = axi_resets[i].release_cycle;
      else if (i > 0 && x >= axi_resets[i].assert_cycle) release_cycle = axi_resets[i - 1].release_cycle;
    end
    return ((x - release_cycle - 3) % 2) == 0;
  endfunction

  always @(negedge clk) begin
    logic [40:0] outputs;
    bit          quiet;

    seen_phase = (axi_phase === 1'b1);
    seen_awready = s_axi_awready;
    seen_wready = s_axi_wready;
    seen_bvalid = s_axi_bvalid;
    seen_bresp = s_axi_bresp;
    seen_arready = s_axi_arready;
    seen_rvalid = s_axi_rvalid;
    seen_rdata = s_axi_rdata;
    seen_rresp = s_axi_rresp;
    seen_awvalid = s_axi_awvalid;
    seen_wvalid = s_axi_wvalid;
    seen_bready = s_axi_bready;
    seen_arvalid = s_axi_arvalid;
    seen_rready = s_axi_rready;
    if (s_axi_bvalid === 1'b1 && bvalid_rise < 0) bvalid_rise = cycle;
    if (s_axi_bvalid !== 1'b1) bvalid_rise = -1;
    if (s_axi_rvalid === 1'b1 && rvalid_rise < 0) rvalid_rise = cycle;
    if (s_axi_rvalid !== 1'b1) rvalid_rise = -1;

    if (check_axi) begin
      outputs = axi_outputs();
      quiet = !in_axi_reset(cycle) && !in_axi_reset(cycle - 1);

      // Divided clock phase
      if (axi_phase !== expected_phase(cycle))
        fail($sformatf("axi_phase is %b, expected %b", axi_phase, expected_phase(cycle)));

      // Control outputs known
      if ($isunknown({s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid}))
        fail("an AXI ready or valid output is unknown");

      // Quiet while the AXI reset holds
      foreach (axi_resets[i]) begin
        if (cycle >= axi_resets[i].assert_cycle + 3 && cycle <= axi_resets[i].release_cycle + 3 &&
            {s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid} !== 5'b0)
          fail("an AXI ready or valid output is high during the AXI reset");
      end

      if (!seen_phase) begin
        low_half = outputs;
      end else if (quiet) begin
        // Outputs change on axi_clk edges only
        if (outputs !== low_half)
          fail($sformatf("AXI outputs changed between two axi_clk edges: %h, then %h", low_half, outputs));
        protocol_sample();
      end else begin
        // The sample at the first edge after the AXI reset may see a request
        prior_valid = 1;
        prior_cycle = cycle;
        prior_bvalid = 1'b0;
        prior_rvalid = 1'b0;
        outstanding = 0;
      end
    end
  end

  function automatic void protocol_sample();
    if (s_axi_awready !== s_axi_wready) fail("s_axi_awready and s_axi_wready differ");
    if (s_axi_bresp === 2'b01 || s_axi_bresp === 2'b11 || s_axi_rresp === 2'b01 || s_axi_rresp === 2'b11)
      fail("response code other than OKAY or SLVERR");

    if (s_axi_awready === 1'b1) begin
      if (outstanding != 0) fail("write taken while another access is outstanding");
      if (!(prior_valid && axi_able(prior_cycle) != 0)) fail("write taken with no request seen or during a reset");
      if (!(s_axi_awvalid && s_axi_wvalid)) fail("s_axi_awready with no write request");
    end
    if (s_axi_arready === 1'b1) begin
      if (outstanding != 0) fail("read taken while another access is outstanding");
      if (!(prior_valid && axi_able(prior_cycle) != 0)) fail("read taken with no request seen or during a reset");
      if (!s_axi_arvalid) fail("s_axi_arready with no read request");
      if (s_axi_awready === 1'b1) fail("write and read taken together");
    end

    if (prior_valid && prior_bvalid === 1'b1 && prior_bready !== 1'b1 &&
        (s_axi_bvalid !== 1'b1 || s_axi_bresp !== prior_bresp))
      fail("write response dropped or changed before its handshake");
    if (prior_valid && prior_rvalid === 1'b1 && prior_rready !== 1'b1 &&
        (s_axi_rvalid !== 1'b1 || s_axi_rresp !== prior_rresp || s_axi_rdata !== prior_rdata))
      fail("read response dropped or changed before its handshake");
    if (s_axi_bvalid === 1'b1 && outstanding != 1) fail("write response with no write outstanding");
    if (s_axi_rvalid === 1'b1 && outstanding != 2) fail("read response with no read outstanding");

    if (s_axi_bvalid === 1'b1 && s_axi_bready === 1'b1) begin
      outstanding = 0;
      last_response = cycle;
    end
    if (s_axi_rvalid === 1'b1 && s_axi_rready === 1'b1) begin
      outstanding = 0;
      last_response = cycle;
    end
    if (s_axi_awready === 1'b1 && s_axi_awvalid && s_axi_wvalid) outstanding = 1;
    if (s_axi_arready === 1'b1 && s_axi_arvalid) outstanding = 2;

    prior_valid = 1;
    prior_cycle = cycle;
    prior_bvalid = s_axi_bvalid;
    prior_bready = s_axi_bready;
    prior_bresp = s_axi_bresp;
    prior_rvalid = s_axi_rvalid;
    prior_rready = s_axi_rready;
    prior_rdata = s_axi_rdata;
    prior_rresp = s_axi_rresp;
  endfunction

  // Never high in two cycles running
  property phase_single;
    @(posedge clk) disable iff (!check_axi) axi_phase |=> !axi_phase;
  endproperty
  assert property (phase_single) else fail("axi_phase high in two consecutive cycles");

  // AXI MASTER

  bit     write_busy;
  bit     read_busy;
  longint write_launch_cycle;
  longint write_accept_cycle;
  longint write_response_cycle;
  longint read_launch_cycle;
  longint read_accept_cycle;
  longint read_response_cycle;

  typedef struct {
    logic [15:0] address;
    logic [31:0] data;
    logic [3:0]  strobe;
    bit          check_response;
    int          hold;          // axi_clk cycles the response is held off
    int          data_delay;    // axi_clk cycles the write data follows its address
    bit          exact;
  } axi_request_t;

  // Each channel runs in one process of its own; callers queue requests
  axi_request_t write_queue [$];
  axi_request_t read_queue [$];
  axi_outcome_t write_outcomes [int];
  axi_outcome_t read_outcomes [int];
  logic [31:0]  read_data [int];
  int           write_tickets;
  int           write_finished;
  int           read_tickets;
  int           read_finished;

  task automatic axi_write(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           output axi_outcome_t outcome, input bit check_response = 1,
                           input int hold = 0, input int data_delay = 0, input bit exact = 1);
    int ticket;
    ticket = write_tickets;
    write_queue.push_back('{address, data, strobe, check_response, hold, data_delay, exact});
    write_tickets++;
    wait (write_finished > ticket);
    outcome = write_outcomes[ticket];
    write_outcomes.delete(ticket);
  endtask

  task automatic axi_read(input logic [15:0] address, output axi_outcome_t outcome, output logic [31:0] data,
                          input bit check_response = 1, input int hold = 0, input bit exact = 1);
    int ticket;
    ticket = read_tickets;
    read_queue.push_back('{address, 32'b0, 4'hF, check_response, hold, 0, exact});
    read_tickets++;
    wait (read_finished > ticket);
    outcome = read_outcomes[ticket];
    data = read_data[ticket];
    read_outcomes.delete(ticket);
    read_data.delete(ticket);
  endtask

  initial begin : write_channel
    axi_request_t request;
    axi_outcome_t outcome;
    write_tickets = 0;
    write_finished = 0;
    forever begin
      wait (write_tickets > write_finished);
      request = write_queue.pop_front();
      write_transfer(request, outcome);
      write_outcomes[write_finished] = outcome;
      writes_done[outcome]++;
      write_finished++;
    end
  end

  initial begin : read_channel
    axi_request_t request;
    axi_outcome_t outcome;
    logic [31:0]  data;
    read_tickets = 0;
    read_finished = 0;
    forever begin
      wait (read_tickets > read_finished);
      request = read_queue.pop_front();
      read_transfer(request, outcome, data);
      read_outcomes[read_finished] = outcome;
      reads_done[outcome]++;
      read_data[read_finished] = data;
      read_finished++;
    end
  end

  task automatic wait_axi_edge(output bit aborted);
    aborted = 0;
    forever begin
      @(posedge clk);
      if (axi_edge_now) return;
      if (axi_rst_n !== 1'b1) begin
        aborted = 1;
        return;
      end
    end
  endtask

  // Move to a point at which the master may change its outputs: an axi_clk
  // edge, or the first clk edge after the AXI reset pin rises.
  task automatic axi_launch_point();
    bit aborted;
    if (axi_rst_n !== 1'b1) begin
      wait (axi_rst_n === 1'b1);
      @(posedge clk);
    end else if (axi_resets.size() > 0 && cycle >= axi_resets[$].release_cycle && cycle <= axi_resets[$].release_cycle + 2) begin
      // No axi_clk edge comes before the end of cycle r+3, so the request goes out at once
      if (cycle == axi_resets[$].release_cycle || $realtime != edge_time) @(posedge clk);
    end else if (!(axi_edge_now && $realtime == edge_time)) begin
      wait_axi_edge(aborted);
      if (aborted) begin
        wait (axi_rst_n === 1'b1);
        @(posedge clk);
      end
    end
  endtask

  // Exact time of a ready: once the slave is idle, out of reset and has
  // seen the request at an axi_clk edge, the ready comes at the next edge.
  function automatic void ready_timing(input longint sample, input bit ready, input longint launch,
                                       input bit exact, inout longint due, input string what);
    if (ready) begin
      if (axi_able(sample - 2) == 0 || sample - 2 < launch)
        fail($sformatf("%s ready in cycle %0d with no request seen before it", what, sample));
      if (exact && due >= 0 && sample > due)
        fail($sformatf("%s ready in cycle %0d, expected in cycle %0d", what, sample, due));
      if (exact && due >= 0) readies_timed++;
    end else if (exact && due < 0 && sample >= launch && sample >= last_response + 4 && outstanding == 0 &&
                 axi_able(sample) == 1) begin
      due = sample + 2;
    end else if (exact && due >= 0 && sample == due) begin
      fail($sformatf("%s ready missing in cycle %0d", what, sample));
    end
  endfunction

  task automatic write_transfer(input axi_request_t request, output axi_outcome_t outcome);
    logic [15:0]   address;
    logic [31:0]   data;
    logic [3:0]    strobe;
    bit            check_response;
    int            hold;
    int            data_delay;
    bit            exact;
    axi_decode_t   decoded;
    write_record_t record;
    bit            aborted;
    bit            sram_write;
    bit            handshake;
    longint        launch;
    longint        due;
    longint        accepted;
    int            which;
    int            held;
    int            delay;
    logic [1:0]    response;

    address = request.address;
    data = request.data;
    strobe = request.strobe;
    check_response = request.check_response;
    hold = request.hold;
    data_delay = request.data_delay;
    exact = request.exact;
    write_busy = 1;
    decoded = axi_decode(address, 1, strobe);
    sram_write = !decoded.slverr &&
                 ((decoded.region == REGION_UCODE && decoded.word == 7) ||
                  (decoded.region == REGION_LMAP && decoded.word == 1) ||
                  decoded.region == REGION_QMAP);

    axi_launch_point();
    s_axi_awvalid = 1'b1;
    s_axi_awaddr = address;
    s_axi_wvalid = (data_delay == 0);
    s_axi_wdata = data;
    s_axi_wstrb = strobe;
    if (hold > 0) s_axi_bready = 1'b0;
    launch = cycle + 2 * data_delay;
    write_launch_cycle = cycle;
    due = -1;
    delay = data_delay;
    handshake = 0;
    outcome = AXI_NOT_TAKEN;

    // Address and data
    while (!handshake) begin
      wait_axi_edge(aborted);
      if (!aborted) begin
        ready_timing(cycle - 1, seen_awready === 1'b1, launch, exact, due, "write");
        if (seen_awready === 1'b1 && seen_awvalid && seen_wvalid) begin
          handshake = 1;
        end else if (seen_awready === 1'b1) begin
          fail("write address taken before its data");
        end
        if (delay > 0) begin
          delay--;
          if (delay == 0) s_axi_wvalid = 1'b1;
        end
      end
      if (!handshake && axi_rst_n !== 1'b1) begin
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
        s_axi_bready = 1'b1;
        // The slave may have seen the request before the reset
        if (sram_write) begin
          record = new_record(decoded, data, launch);
          record.state = RECORD_LOST;
          record.latest = cycle + 4;
          records.push_back(record);
        end
        if (!decoded.slverr) forget_staging(decoded);
        outcome = AXI_LOST;
        write_busy = 0;
        return;
      end
      if (cycle - launch > 3000) begin
        fail($sformatf("write to %h never taken", address));
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
        write_busy = 0;
        return;
      end
    end
    accepted = cycle - 1;
    write_accept_cycle = accepted;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    which = -1;
    // The slave may hand the access over as soon as it raises its readies,
    // a cycle ahead of the handshake edge, so the SRAM write can fall there.
    if (sram_write) begin
      record = new_record(decoded, data, accepted - 1);
      which = record.id;
      records.push_back(record);
    end

    // Response
    held = 0;
    forever begin
      wait_axi_edge(aborted);
      if (!aborted) begin
        if (seen_bvalid === 1'b1 && seen_bready === 1'b1) break;
        if (seen_bvalid === 1'b1 && hold > 0) begin
          held++;
          if (held >= hold) s_axi_bready = 1'b1;
        end
      end
      if (axi_rst_n !== 1'b1) begin
        s_axi_bready = 1'b1;
        if (which >= 0) begin
          records[find_record(which)].state = RECORD_LOST;
          records[find_record(which)].latest = cycle + 4;
        end
        if (!decoded.slverr) forget_staging(decoded);
        outcome = AXI_LOST;
        write_busy = 0;
        return;
      end
      if (cycle - accepted > 1200) begin
        fail($sformatf("no response to the write to %h", address));
        write_busy = 0;
        return;
      end
    end
    s_axi_bready = 1'b1;
    write_response_cycle = bvalid_rise;
    response = seen_bresp;
    outcome = (response == 2'b00) ? AXI_OKAY : AXI_SLVERR;

    if (check_response && outcome != (decoded.slverr ? AXI_SLVERR : AXI_OKAY))
      fail($sformatf("write to %h strobe %b ends with %b", address, strobe, response));
    if (outcome == AXI_OKAY) begin
      if (decoded.slverr) forget_staging(decoded);
      else take_staging(decoded, data);
    end
    if (which >= 0) settle_record(find_record(which), outcome == AXI_OKAY, bvalid_rise - 1);
    write_busy = 0;
  endtask

  function automatic write_record_t new_record(axi_decode_t decoded, logic [31:0] data, longint earliest);
    write_record_t record;
    record.region = decoded.region;
    record.entry = decoded.entry;
    record.old_value = latest_value(decoded.region, decoded.entry);
    case (decoded.region)
      REGION_UCODE: record.new_value = {data, ucode_stage[223:0]};
      REGION_LMAP:  record.new_value = {217'b0, data[6:0], label_stage};
      default:      record.new_value = {228'b0, data[27:0]};
    endcase
    record.id = record_count++;
    record.earliest = earliest;
    record.latest = NEVER;
    record.last_old = -1;
    record.first_new = NEVER;
    record.state = RECORD_OPEN;
    return record;
  endfunction

  function automatic void take_staging(axi_decode_t decoded, logic [31:0] data);
    if (decoded.region == REGION_UCODE) ucode_stage[32 * decoded.word +: 32] = data;
    if (decoded.region == REGION_LMAP && decoded.word == 0) label_stage = data;
  endfunction

  function automatic void forget_staging(axi_decode_t decoded);
    if (decoded.region == REGION_UCODE) ucode_stage[32 * decoded.word +: 32] = 'x;
    if (decoded.region == REGION_LMAP && decoded.word == 0) label_stage = 'x;
  endfunction

  task automatic read_transfer(input axi_request_t request, output axi_outcome_t outcome, output logic [31:0] data);
    logic [15:0] address;
    bit          check_response;
    int          hold;
    bit          exact;
    axi_decode_t decoded;
    bit          aborted;
    bit          handshake;
    longint      launch;
    longint      due;
    longint      accepted;
    int          held;
    logic [1:0]  response;

    address = request.address;
    check_response = request.check_response;
    hold = request.hold;
    exact = request.exact;
    read_busy = 1;
    decoded = axi_decode(address, 0, 4'hF);
    axi_launch_point();
    s_axi_arvalid = 1'b1;
    s_axi_araddr = address;
    if (hold > 0) s_axi_rready = 1'b0;
    launch = cycle;
    read_launch_cycle = cycle;
    due = -1;
    handshake = 0;
    outcome = AXI_NOT_TAKEN;
    data = 'x;

    while (!handshake) begin
      wait_axi_edge(aborted);
      if (!aborted) begin
        ready_timing(cycle - 1, seen_arready === 1'b1, launch, exact && !write_busy, due, "read");
        if (seen_arready === 1'b1 && seen_arvalid) handshake = 1;
      end
      if (!handshake && axi_rst_n !== 1'b1) begin
        s_axi_arvalid = 1'b0;
        s_axi_rready = 1'b1;
        if (decoded.region == REGION_STATUS && !decoded.slverr) begin
          status_may |= status_must;
          status_must = 2'b00;
        end
        outcome = AXI_LOST;
        read_busy = 0;
        return;
      end
      if (cycle - launch > 3000) begin
        fail($sformatf("read of %h never taken", address));
        s_axi_arvalid = 1'b0;
        read_busy = 0;
        return;
      end
    end
    accepted = cycle - 1;
    read_accept_cycle = accepted;
    s_axi_arvalid = 1'b0;

    held = 0;
    forever begin
      wait_axi_edge(aborted);
      if (!aborted) begin
        if (seen_rvalid === 1'b1 && seen_rready === 1'b1) break;
        if (seen_rvalid === 1'b1 && hold > 0) begin
          held++;
          if (held >= hold) s_axi_rready = 1'b1;
        end
      end
      if (axi_rst_n !== 1'b1) begin
        s_axi_rready = 1'b1;
        if (decoded.region == REGION_STATUS && !decoded.slverr) begin
          status_may |= status_must;
          status_must = 2'b00;
        end
        outcome = AXI_LOST;
        read_busy = 0;
        return;
      end
      if (cycle - accepted > 1200) begin
        fail($sformatf("no response to the read of %h", address));
        read_busy = 0;
        return;
      end
    end
    s_axi_rready = 1'b1;
    read_response_cycle = rvalid_rise;
    response = seen_rresp;
    data = seen_rdata;
    outcome = (response == 2'b00) ? AXI_OKAY : AXI_SLVERR;
    if (check_response && outcome != (decoded.slverr ? AXI_SLVERR : AXI_OKAY))
      fail($sformatf("read of %h ends with %b", address, response));
    if (outcome == AXI_OKAY) check_read_data(decoded, data, rvalid_rise - 1);
    read_busy = 0;
  endtask

  function automatic logic [31:0] read_word(axi_decode_t decoded, logic [255:0] value);
    case (decoded.region)
      REGION_UCODE: return value[32 * decoded.word +: 32];
      REGION_LMAP:  return (decoded.word == 1) ? {25'b0, value[38:32]} : value[31:0];
      default:      return {4'b0, value[27:0]};
    endcase
  endfunction

  function automatic void check_read_data(axi_decode_t decoded, logic [31:0] data, longint when);
    logic [255:0] value_old;
    logic [255:0] value_new;
    logic [31:0]  word_old;
    logic [31:0]  word_new;
    int           which;

    case (decoded.region)
      REGION_STATUS: begin
        if (data[31:2] !== 30'b0 || (data[1:0] & status_must) !== status_must ||
            (data[1:0] & ~(status_must | status_may)) !== 2'b00)
          fail($sformatf("status reads %h, expected bits %b set and %b allowed", data, status_must, status_must | status_may));
        status_must = 2'b00;
        status_may = 2'b00;
      end
      REGION_COUNT_IN, REGION_COUNT_OUT: ;
      default: begin
        lookup(decoded.region, decoded.entry, when, value_old, value_new, which);
        word_old = read_word(decoded, value_old);
        word_new = read_word(decoded, value_new);
        if ($isunknown(word_old) || $isunknown(word_new)) begin
          fail($sformatf("bench: read of region %0d entry %0d, whose contents the bench does not know", decoded.region, decoded.entry));
          return;
        end
        if (which >= 0 && word_old !== word_new && data === word_old) begin
          observe(which, when, 0);
          if (records[which].state == RECORD_LOST) settle_record(which, 0, 0);
        end else if (which >= 0 && word_old !== word_new && data === word_new) begin
          observe(which, when, 1);
          if (records[which].state == RECORD_LOST) settle_record(which, 1, when);
        end else if (data !== word_old) begin
          fail($sformatf("read of region %0d entry %0d word %0d returns %h, expected %h%s",
                         decoded.region, decoded.entry, decoded.word, data, word_old,
                         (which >= 0) ? $sformatf(" or %h", word_new) : ""));
        end
      end
    endcase
  endfunction

  task automatic expect_write(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe = 4'hF);
    axi_outcome_t outcome;
    axi_write(address, data, strobe, outcome);
  endtask

  task automatic expect_read(input logic [15:0] address);
    axi_outcome_t outcome;
    logic [31:0]  data;
    axi_read(address, outcome, data);
  endtask

  // A read asked for during or just after a reset must be taken at the
  // first axi_clk edge at which neither reset holds the port
  task automatic read_after_reset(input logic [15:0] address);
    axi_outcome_t outcome;
    logic [31:0]  data;
    longint       first;
    axi_read(address, outcome, data);
    first = read_launch_cycle;
    while (!(expected_phase(first) && axi_able(first) == 1)) first++;
    $display("read of %h requested in cycle %0d, taken at the edge ending cycle %0d (core reset released in %0d, AXI reset in %0d)",
             address, read_launch_cycle, read_accept_cycle, core_resets[$].release_cycle, axi_resets[$].release_cycle);
    if (read_accept_cycle != first + 2)
      fail($sformatf("read requested in cycle %0d after a reset taken at the edge ending cycle %0d, expected %0d",
                     read_launch_cycle, read_accept_cycle, first + 2));
  endtask

  task automatic read_counters(input int expect_in, input int expect_out);
    axi_outcome_t outcome;
    logic [31:0]  data;
    axi_read(16'h9004, outcome, data);
    if (outcome == AXI_OKAY && data !== 32'(expect_in))
      fail($sformatf("headers-in counter reads %0d, expected %0d", data, expect_in));
    axi_read(16'h9008, outcome, data);
    if (outcome == AXI_OKAY && data !== 32'(expect_out))
      fail($sformatf("headers-out counter reads %0d, expected %0d", data, expect_out));
  endtask

  // LOADERS

  task automatic load_program(input int entry, input logic [255:0] microcode, input bit full = 1);
    for (int j = 0; j < 7; j++) begin
      if (full || ucode_stage[32 * j +: 32] !== microcode[32 * j +: 32])
        expect_write(ucode_address(entry, j), microcode[32 * j +: 32]);
    end
    expect_write(ucode_address(entry, 7), microcode[255:224]);
  endtask

  task automatic load_label(input int entry, input logic [38:0] value);
    if (label_stage !== value[31:0]) expect_write(lmap_address(entry, 0), value[31:0]);
    expect_write(lmap_address(entry, 1), {25'b0, value[38:32]});
    label_entries.push_back(entry);
  endtask

  task automatic load_qos(input int entry, input logic [27:0] value);
    expect_write(qmap_address(entry), {4'b0, value});
    qos_entries.push_back(entry);
  endtask

  // Random label entries, and every QoS entry. Entry 0 of each map is held
  // at zero. A map instruction with word 7 still sends its request with
  // index 0, so that request reads zero and these runs cannot tell it from
  // no request at all.
  task automatic load_maps(input int labels, input bit all_qos = 1);
    int          entry;
    bit          taken [int];
    logic [31:0] high_word;
    load_label(0, 39'b0);
    taken[0] = 1;
    for (int i = 0; i < labels; i++) begin
      do entry = rng.below(2048); while (taken.exists(entry));
      taken[entry] = 1;
      high_word = rng.bits32();
      load_label(entry, {high_word, rng.bits32()});
    end
    load_qos(0, 28'b0);
    if (all_qos) begin
      for (int i = 1; i < 64; i++) load_qos(i, rng.bits32());
      qos_all_loaded = 1;
    end
  endtask

  // HEADER CONTENTS

  function automatic bit index_loaded(bit label, int index);
    if (label) begin
      foreach (label_entries[i]) if (label_entries[i] == index) return 1;
      return 0;
    end
    if (qos_all_loaded) return 1;
    foreach (qos_entries[i]) if (qos_entries[i] == index) return 1;
    return 0;
  endfunction

  // Program that a header sent now will run, taking the new one where a write is under way
  function automatic logic [255:0] planning_program(int entry);
    logic [255:0] value_old;
    logic [255:0] value_new;
    int which;
    lookup(REGION_UCODE, entry, NEVER, value_old, value_new, which);
    return value_new;
  endfunction

  // Random header whose map indices fall on loaded entries
  function automatic logic [511:0] make_header(int entry);
    logic [255:0] microcode;
    logic [511:0] data;
    logic [31:0]  first;
    logic [31:0]  second;
    bit           label_request;
    bit           qos_request;
    int           label_index;
    int           qos_index;

    microcode = planning_program(entry);
    first = microcode[31:0];
    second = microcode[63:32];
    for (int attempt = 0; attempt < 50; attempt++) begin
      data = rng.bits512();
      if (second[31:29] == OP_QMAP && second[28:26] != 3'd7 && !qos_all_loaded && first[31:29] != OP_RMM && qos_entries.size() > 0)
        data = plant_index(data, int'(second[28:26]), int'(second[20:14]), 6, qos_entries[rng.below(qos_entries.size())]);
      if (first[31:29] == OP_LMAP && first[28:26] != 3'd7 && label_entries.size() > 0)
        data = plant_index(data, int'(first[28:26]), int'(first[20:14]), 11, label_entries[rng.below(label_entries.size())]);
      void'(model_run(microcode, data, 39'b0, 28'b0, threads, label_request, label_index, qos_request, qos_index));
      if ((!label_request || index_loaded(1, label_index)) && (!qos_request || index_loaded(0, qos_index))) return data;
    end
    fail($sformatf("bench: no header for program %0d reads loaded map entries", entry));
    return data;
  endfunction

  // PROGRAMS

  function automatic logic [31:0] junk(logic [31:0] word);
    logic [31:0] bits;
    bits = rng.bits32();
    return with_junk(word, bits);
  endfunction

  // Draws one at a time, since the order in which a simulator evaluates
  // the arguments of a call is not defined. A negative source is drawn
  // from 0 to -source - 1.
  function automatic logic [31:0] draw_rmm(int pairs, int source);
    int pair;
    int rotate;
    int high;
    int low;
    pair = rng.below(pairs);
    if (source < 0) source = rng.below(-source);
    rotate = rng.below(128);
    high = rng.below(128);
    low = rng.below(128);
    return ins_rmm(pair, source, rotate, high, low);
  endfunction

  function automatic logic [31:0] draw_map(logic [2:0] opcode, int words);
    int word_index;
    int rotate;
    word_index = rng.below(words);
    rotate = rng.below(128);
    return (opcode == OP_LMAP) ? ins_lmap(word_index, rotate) : ins_qmap(word_index, rotate);
  endfunction

  // RMM into window pairs 0 to 2 with a random operand and range
  function automatic logic [31:0] random_window_rmm(int source);
    return draw_rmm(3, source);
  endfunction

  // The sustained workload: label at byte 14 or 18, a QoS lookup, the new
  // label and its traffic class into the push area, pushes and pops at the
  // label, and window edits below byte 48 so that rule 6 always holds.
  function automatic logic [255:0] workload_program();
    logic [31:0] words [8];
    int          offset;
    int          word_index;
    int          pushes;
    int          pops;
    int          kind;
    int          rotate;

    word_index = 1 + rng.below(2);
    offset = (word_index == 1) ? 14 : 18;
    words[0] = ins_lmap(word_index, (word_index == 1) ? 60 : 92);
    words[1] = draw_map(OP_QMAP, 7);
    rotate = 32 + rng.below(8);
    words[4] = ins_rmm(4, SRC_LABEL, rotate, 127, 96 - 4 * rng.below(8));
    if (rng.chance(50)) words[5] = ins_rmm(4, SRC_QOS, 23, 107, 105);
    else words[5] = draw_rmm(3, SRC_QOS);
    pushes = 0;
    pops = 0;
    foreach (words[j]) begin
      if (j inside {2, 3, 6, 7}) begin
        kind = rng.below(10);
        if (kind < 4) begin
          words[j] = ins_push(offset);
          pushes++;
        end else if (kind < 6) begin
          words[j] = ins_pop(offset);
          pops++;
        end else if (kind < 8 || j < first_label_rmm(threads)) begin
          words[j] = random_window_rmm(SRC_PAIR);
        end else begin
          words[j] = random_window_rmm(SRC_LABEL + rng.below(2));
          if (j < first_qos_rmm(threads)) words[j] = random_window_rmm(SRC_LABEL);
        end
      end
    end
    return {words[7], words[6], words[5], words[4], words[3], words[2], words[1], words[0]};
  endfunction

  // Broad random programs: legal ones and ones that break rules
  function automatic logic [255:0] random_program();
    logic [31:0] words [8];
    int          offset;
    int          style;
    int          opcode;

    style = rng.below(4);
    if (style == 0) return workload_program();
    offset = rng.below(17) * 4;
    foreach (words[j]) begin
      opcode = rng.below(16);
      if (style == 1) begin
        words[j] = rng.bits32();
      end else if (opcode < 5) begin
        words[j] = draw_rmm(5, -4);
      end else if (opcode < 8) begin
        words[j] = ins_push(offset);
        if (rng.chance(10)) words[j] = ins_push(rng.below(64));
      end else if (opcode < 10) begin
        words[j] = ins_pop(offset);
        if (rng.chance(10)) words[j] = ins_pop(rng.below(64));
      end else if (opcode < 12) begin
        words[j] = ins_nop();
        if (rng.chance(20) || j == 0) words[j] = draw_map(OP_LMAP, 8);
      end else if (opcode < 14) begin
        words[j] = ins_nop();
        if (rng.chance(20) || j == 1) words[j] = draw_map(OP_QMAP, 8);
      end else begin
        words[j] = {2'b11, rng.below(2) == 1, 29'b0};
      end
      if (style != 1) words[j] = junk(words[j]);
    end
    if (style == 3) begin
      words[0] = junk(draw_map(OP_LMAP, 7));
      words[1] = junk(draw_map(OP_QMAP, 7));
    end
    return {words[7], words[6], words[5], words[4], words[3], words[2], words[1], words[0]};
  endfunction

  function automatic logic [255:0] pack(logic [31:0] words [8]);
    return {words[7], words[6], words[5], words[4], words[3], words[2], words[1], words[0]};
  endfunction

  function automatic logic [255:0] program8(logic [31:0] word0, logic [31:0] word1, logic [31:0] word2, logic [31:0] word3,
                                            logic [31:0] word4, logic [31:0] word5, logic [31:0] word6, logic [31:0] word7);
    return {word7, word6, word5, word4, word3, word2, word1, word0};
  endfunction

  // Legal stack program: maps and push-area writes where the slots allow
  function automatic logic [255:0] stack_program(int offset, int pushes, int pops);
    logic [31:0] words [8];
    int          order [$];
    int          slots [$];
    int          rotate;
    int          high;

    for (int i = 0; i < pushes; i++) order.push_back(1);
    for (int i = 0; i < pops; i++) order.push_back(0);
    order.shuffle();
    foreach (words[j]) words[j] = junk(draw_rmm(2, SRC_PAIR));
    if (pushes + pops <= 4) begin
      words[0] = junk(ins_lmap(1, 60));
      words[1] = junk(ins_qmap(2, 60));
      words[4] = junk(ins_rmm(4, SRC_LABEL, rng.below(128), 127, 0));
      rotate = rng.below(128);
      high = 127 - rng.below(64);
      words[5] = junk(ins_rmm(4, SRC_QOS, rotate, high, rng.below(64)));
      slots = '{2, 3, 6, 7};
    end else begin
      slots = '{0, 1, 2, 3, 4, 5, 6, 7};
    end
    foreach (order[i]) words[slots[i]] = junk(ins_pop(offset) ^ {2'b00, order[i][0], 29'b0});
    return pack(words);
  endfunction

  // Legal program around which the rule cases are built
  function automatic logic [255:0] base_program();
    logic [31:0] words [8];
    words[0] = ins_lmap(1, 60);
    words[1] = ins_qmap(1, 60);
    words[2] = ins_push(14);
    words[3] = ins_rmm(0, SRC_PAIR, 8, 127, 80);
    words[4] = ins_rmm(4, SRC_LABEL, 32, 127, 96);
    words[5] = ins_rmm(4, SRC_QOS, 23, 107, 105);
    words[6] = ins_rmm(1, SRC_LABEL, 64, 63, 32);
    words[7] = ins_nop();
    return pack(words);
  endfunction

  function automatic logic [255:0] with_word(logic [255:0] microcode, int j, logic [31:0] word);
    logic [255:0] result;
    result = microcode;
    result[32 * j +: 32] = word;
    return result;
  endfunction

  // Same program with every QoS lookup and QoS operand taken out
  function automatic logic [255:0] strip_qos(logic [255:0] microcode);
    logic [255:0] result;
    logic [31:0]  word;
    result = microcode;
    for (int j = 0; j < 8; j++) begin
      word = microcode[32 * j +: 32];
      if (word[31:29] == OP_QMAP || (word[31:29] == OP_RMM && word[25:24] == 2'(SRC_QOS))) result[32 * j +: 32] = ins_nop();
    end
    return result;
  endfunction

  // RESETS

  task automatic core_reset(input int length);
    @(posedge clk);
    rst_n = 1'b0;
    core_resets.push_back('{cycle, NEVER});
    status_must |= 2'b01;
    repeat (length) @(posedge clk);
    rst_n = 1'b1;
    core_resets[$].release_cycle = cycle;
    count_in = 0;
    count_out = 0;
    header_number = 0;
  endtask

  task automatic axi_reset(input int length);
    @(posedge clk);
    axi_rst_n = 1'b0;
    axi_resets.push_back('{cycle, NEVER});
    status_must |= 2'b10;
    repeat (length) @(posedge clk);
    axi_rst_n = 1'b1;
    axi_resets[$].release_cycle = cycle;
  endtask

  task automatic both_resets();
    fork
      core_reset(5);
      axi_reset(6);
    join
  endtask

  // TRAFFIC

  task automatic burst(input int count, input int programs [$], input int gap_percent = 0, input int max_gap = 1);
    int entry;
    for (int i = 0; i < count; i++) begin
      entry = programs[rng.below(programs.size())];
      send(8'(entry), make_header(entry));
      if (gap_percent > 0) begin
        if (rng.chance(gap_percent)) idle(rng.range(1, max_gap));
      end
    end
  endtask

  // Back-to-back headers until traffic_stop is set
  task automatic steady_traffic(input int programs [$]);
    int entry;
    while (!traffic_stop) begin
      entry = programs[rng.below(programs.size())];
      send(8'(entry), make_header(entry));
    end
    idle(1);
  endtask

  task automatic load_programs(input int first, input int count, input int style, output int programs [$]);
    for (int e = first; e < first + count; e++) begin
      if (style == 0) load_program(e, workload_program());
      else load_program(e, random_program());
      programs.push_back(e);
    end
  endtask

  // Header that reads one given label entry
  function automatic logic [511:0] label_header(int word_index, int rotate, int index);
    return plant_index(rng.bits512(), word_index, rotate, 11, index);
  endfunction

  // Reads every word of an entry and requires exactly the given contents
  task automatic expect_entry(input axi_region_t region, input int entry, input logic [255:0] value);
    axi_outcome_t outcome;
    logic [31:0]  data;
    logic [15:0]  address;
    logic [31:0]  word;
    int           words;
    words = (region == REGION_UCODE) ? 8 : (region == REGION_LMAP) ? 2 : 1;
    for (int j = 0; j < words; j++) begin
      case (region)
        REGION_UCODE: begin address = ucode_address(entry, j); word = value[32 * j +: 32]; end
        REGION_LMAP:  begin address = lmap_address(entry, j); word = (j == 1) ? {25'b0, value[38:32]} : value[31:0]; end
        default:      begin address = qmap_address(entry); word = {4'b0, value[27:0]}; end
      endcase
      axi_read(address, outcome, data);
      if (outcome == AXI_OKAY && data !== word)
        fail($sformatf("region %0d entry %0d word %0d reads %h, expected %h", region, entry, j, data, word));
    end
  endtask

  task automatic read_back_all(input int programs [$]);
    foreach (programs[i]) expect_entry(REGION_UCODE, programs[i], latest_value(REGION_UCODE, programs[i]));
    foreach (label_entries[i]) expect_entry(REGION_LMAP, label_entries[i], latest_value(REGION_LMAP, label_entries[i]));
    if (qos_all_loaded) begin
      for (int i = 0; i < 64; i++) expect_entry(REGION_QMAP, i, latest_value(REGION_QMAP, i));
    end else begin
      foreach (qos_entries[i]) expect_entry(REGION_QMAP, qos_entries[i], latest_value(REGION_QMAP, qos_entries[i]));
    end
  endtask

  // WORKLOAD

  task automatic test_workload();
    int     programs [$];
    longint first_in;
    longint last_in;
    real    throughput;
    int     headers;

    headers = 2500;
    load_programs(0, 16, 0, programs);
    load_maps(192);

    steady_on = 1;
    first_in = cycle + 1;
    burst(headers, programs);
    last_in = cycle;
    drain();
    steady_on = 0;

    if (steady_count != headers) fail($sformatf("%0d headers left in the steady window, expected %0d", steady_count, headers));
    throughput = steady_count * 672.0 / (real'(steady_last - steady_first + 1) * period_ns);
    $display("FIGURE throughput_gbps %.1f", throughput);
    $display("FIGURE workload_from_ns %.3f", (real'(first_in + latency) + 0.5) * period_ns);
    $display("FIGURE workload_to_ns %.3f", (real'(last_in) + 1.5) * period_ns);
    read_counters(count_in, count_out);
  endtask

  // GAPS

  task automatic test_gaps();
    int programs [$];
    int count;
    int gap_percent;
    load_programs(0, 16, 1, programs);
    load_maps(96);
    for (int round = 0; round < 40; round++) begin
      count = rng.range(1, 30);
      gap_percent = 30 * rng.below(2);
      burst(count, programs, gap_percent, rng.range(1, 5));
      if (rng.chance(20)) idle(rng.range(20, 60));
      else idle(rng.range(1, 6));
    end
    drain();
    read_counters(count_in, count_out);
  endtask

  // MAPS

  function automatic logic [255:0] map_program(int label_word, int label_rotate, int qos_word, int qos_rotate);
    logic [31:0] words [8];
    int          offset;
    int          rotate;
    offset = (label_word == 1) ? 14 : 18;
    words[0] = junk(ins_lmap(label_word, label_rotate));
    words[1] = junk(ins_qmap(qos_word, qos_rotate));
    words[2] = junk(ins_push(offset) | {2'b00, rng.below(2) == 1, 29'b0});
    if (first_label_rmm(threads) <= 3) words[3] = junk(random_window_rmm(SRC_LABEL));
    else words[3] = junk(random_window_rmm(SRC_PAIR));
    rotate = rng.below(128);
    words[4] = junk(ins_rmm(4, SRC_LABEL, rotate, 127, rng.below(128)));
    if (rng.chance(50)) words[5] = junk(ins_rmm(4, SRC_QOS, rng.below(128), 127, 0));
    else words[5] = junk(draw_rmm(3, SRC_QOS));
    words[6] = junk(random_window_rmm(SRC_LABEL));
    if (rng.chance(50)) words[7] = junk(random_window_rmm(SRC_QOS));
    else words[7] = junk(ins_push(offset));
    return pack(words);
  endfunction

  task automatic test_maps();
    int           programs [$];
    int           tile;
    int           thread;
    int           residue;
    bit [3:0]     seen [8];
    int           entry;
    int           target;
    axi_outcome_t outcome;
    int           draws [4];

    // Label stack untagged (byte 14) and behind one VLAN tag (byte 18), for both maps
    load_program(0, map_program(1, 60, 1, 60));
    load_program(1, map_program(2, 92, 2, 92));
    load_program(2, map_program(2, 60, 2, 60));
    load_program(3, map_program(1, 60, 2, 92));
    load_program(4, map_program(2, 92, 1, 60));
    for (int e = 5; e < 8; e++) begin
      draws[0] = rng.below(7);
      draws[1] = rng.below(128);
      if (e == 5) begin
        draws[0] = 1;
        draws[1] = 60;
      end
      if (e == 6) begin
        draws[0] = 2;
        draws[1] = 92;
      end
      draws[2] = rng.below(7);
      draws[3] = rng.below(128);
      load_program(e, map_program(draws[0], draws[1], draws[2], draws[3]));
    end
    for (int e = 0; e < 8; e++) programs.push_back(e);
    load_maps(128);

    // Full rate, every header reads both maps; the wait w of a header is
    // (thread - phase) mod THREADS, so each tile must see every residue.
    foreach (seen[i]) seen[i] = '0;
    for (int i = 0; i < 640; i++) begin
      entry = programs[rng.below(programs.size())];
      send(8'(entry), make_header(entry));
      tile = in_flight[$].number % 8;
      thread = (in_flight[$].number / 8) % threads;
      residue = int'((longint'(thread) - in_flight[$].in_cycle) % threads + threads) % threads;
      seen[tile][residue] = 1'b1;
    end
    idle(1);
    foreach (seen[i]) begin
      if (seen[i] != (4'b1111 >> (4 - threads))) fail($sformatf("tile %0d saw waits %b only", i, seen[i]));
    end

    // Map writes among headers that read the written entries. Program 8
    // reads label entry X and QoS entry X mod 64; program 9 reads no map, so
    // that the maps have free cycles.
    load_program(8, program8(ins_lmap(1, 60), ins_qmap(1, 60), ins_push(14), ins_nop(), ins_rmm(4, SRC_LABEL, 32, 127, 96),
                           ins_rmm(4, SRC_QOS, 23, 107, 105), ins_rmm(0, SRC_LABEL, 0, 38, 0), ins_rmm(1, SRC_QOS, 0, 27, 0)));
    load_program(9, program8(ins_nop(), ins_nop(), ins_rmm(0, SRC_PAIR, 8, 127, 64), ins_nop(), ins_nop(), ins_nop(), ins_nop(), ins_nop()));
    for (int round = 0; round < 6; round++) begin
      target = label_entries[1 + rng.below(label_entries.size() - 1)];
      fork
        begin
          for (int i = 0; i < 90; i++) begin
            if (rng.below(3) < ((round % 2 == 0) ? 2 : 1)) send(8'd8, label_header(1, 60, target));
            else send(8'd9, rng.bits512());
          end
          idle(1);
        end
        begin
          pause(side_rng.range(5, 20));
          axi_write(lmap_address(target, 0), side_rng.bits32(), 4'hF, outcome);
          axi_write(lmap_address(target, 1), side_rng.bits32(), 4'hF, outcome);
          axi_write(qmap_address(target % 64), side_rng.bits32(), 4'hF, outcome);
          axi_write(lmap_address(label_entries[1], 0), side_rng.bits32(), 4'hF, outcome);
          axi_write(lmap_address(label_entries[1], 1), side_rng.bits32(), 4'hF, outcome);
        end
      join
    end
    drain();
    read_back_all(programs);
    read_counters(count_in, count_out);
  endtask

  // STACK

  task automatic send_some(input int entry, input int count);
    for (int i = 0; i < count; i++) begin
      send(8'(entry), make_header(entry));
      if (rng.chance(50)) idle(rng.range(1, 3));
    end
  endtask

  task automatic test_stack();
    int           entry;
    int           offsets [3];
    logic [255:0] base;
    logic [255:0] rules [$];
    int           early_label;
    int           early_qos;
    logic [31:0]  words [8];
    logic [31:0]  word;

    load_maps(32);
    offsets = '{48, 52, 60};
    entry = 0;

    // Pushes and pops at the end of the window, legal and not (rule 3)
    foreach (offsets[o]) begin
      for (int pushes = 0; pushes <= 4; pushes++) begin
        for (int pops = 0; pops <= 4; pops++) begin
          if (pushes == 0 && pops == 0) continue;
          load_program(entry, stack_program(offsets[o], pushes, pops), 0);
          send_some(entry, 2);
          entry++;
        end
      end
    end

    // One case per rule, each otherwise legal
    base = base_program();
    early_label = first_label_rmm(threads) - 1;
    early_qos = first_qos_rmm(threads) - 1;
    rules.push_back(base);
    rules.push_back(program8(ins_lmap(1, 60), ins_qmap(1, 60), ins_push(20), ins_push(20), ins_push(20), ins_push(20), ins_push(20), ins_nop()));
    rules.push_back(program8(ins_nop(), ins_nop(), ins_pop(8), ins_pop(8), ins_pop(8), ins_pop(8), ins_pop(8), ins_nop()));
    rules.push_back(program8(ins_push(20), ins_push(20), ins_push(20), ins_push(20), ins_pop(20), ins_pop(20), ins_pop(20), ins_pop(20)));
    rules.push_back(program8(ins_push(20), ins_push(24), ins_push(20), ins_nop(), ins_nop(), ins_nop(), ins_nop(), ins_nop()));
    rules.push_back(program8(ins_pop(30), ins_pop(30), ins_push(34), ins_nop(), ins_nop(), ins_nop(), ins_nop(), ins_nop()));
    rules.push_back(program8(ins_nop(), ins_lmap(1, 60), ins_nop(), ins_nop(), ins_nop(), ins_nop(), ins_nop(), ins_nop()));
    rules.push_back(with_word(base, 7, ins_lmap(1, 60)));
    rules.push_back(program8(ins_qmap(1, 60), ins_nop(), ins_nop(), ins_nop(), ins_nop(), ins_nop(), ins_nop(), ins_nop()));
    rules.push_back(with_word(base, 3, ins_qmap(2, 60)));
    rules.push_back(with_word(base, 2, ins_lmap(3, 17)));
    word = rng.bits32();
    rules.push_back(with_word(base, 3, {3'b110, word[28:0]}));
    word = rng.bits32();
    rules.push_back(with_word(base, 7, {3'b111, word[28:0]}));
    rules.push_back(with_word(base, 3, ins_rmm(5, SRC_PAIR, 5, 127, 0)));
    rules.push_back(with_word(base, 3, ins_rmm(6, SRC_ZERO, 0, 127, 0)));
    rules.push_back(with_word(base, 7, ins_rmm(7, SRC_LABEL, 0, 127, 0)));
    rules.push_back(program8(ins_lmap(7, 60), ins_qmap(1, 60), ins_nop(), ins_nop(), ins_nop(), ins_rmm(0, SRC_QOS, 4, 40, 2), ins_nop(), ins_nop()));
    rules.push_back(program8(ins_lmap(1, 60), ins_qmap(7, 60), ins_nop(), ins_nop(), ins_rmm(0, SRC_LABEL, 4, 60, 2), ins_nop(), ins_nop(), ins_nop()));
    rules.push_back(with_word(base, early_label, ins_rmm(2, SRC_LABEL, 9, 100, 3)));
    rules.push_back(with_word(base, 1, ins_rmm(2, SRC_LABEL, 9, 100, 3)));
    rules.push_back(with_word(base, early_label + 1, ins_rmm(2, SRC_LABEL, 9, 100, 3)));
    rules.push_back(with_word(base, early_qos, ins_rmm(2, SRC_QOS, 9, 100, 3)));
    rules.push_back(with_word(base, early_qos + 1, ins_rmm(2, SRC_QOS, 9, 100, 3)));
    rules.push_back(program8(ins_nop(), ins_qmap(1, 60), ins_nop(), ins_nop(), ins_nop(), ins_rmm(0, SRC_LABEL, 0, 127, 0), ins_nop(), ins_nop()));
    rules.push_back(program8(ins_lmap(1, 60), ins_nop(), ins_nop(), ins_nop(), ins_nop(), ins_nop(), ins_rmm(1, SRC_QOS, 0, 127, 0), ins_nop()));

    // Rule 6: one push leaves 60 bytes used
    rules.push_back(program8(ins_push(14), ins_rmm_bytes(3, SRC_PAIR, 8, 14, 14), ins_nop(), ins_nop(), ins_nop(), ins_nop(), ins_nop(), ins_nop()));
    rules.push_back(program8(ins_push(14), ins_rmm_bytes(3, SRC_PAIR, 8, 11, 11), ins_nop(), ins_nop(), ins_nop(), ins_nop(), ins_nop(), ins_nop()));
    rules.push_back(program8(ins_push(14), ins_push(14), ins_pop(14), ins_rmm_bytes(3, SRC_PAIR, 16, 12, 12), ins_nop(), ins_nop(), ins_nop(), ins_nop()));
    rules.push_back(program8(ins_push(14), ins_push(14), ins_pop(14), ins_rmm_bytes(3, SRC_PAIR, 16, 8, 11), ins_nop(), ins_nop(), ins_nop(), ins_nop()));
    rules.push_back(program8(ins_push(14), ins_rmm(3, SRC_PAIR, 24, 3, 100), ins_nop(), ins_nop(), ins_nop(), ins_nop(), ins_nop(), ins_nop()));
    rules.push_back(program8(ins_push(14), ins_rmm(4, SRC_PAIR, 24, 127, 0), ins_rmm(4, SRC_ZERO, 0, 100, 90), ins_nop(), ins_nop(), ins_nop(), ins_nop(), ins_nop()));
    rules.push_back(program8(ins_pop(14), ins_rmm_bytes(3, SRC_PAIR, 8, 15, 15), ins_nop(), ins_nop(), ins_nop(), ins_nop(), ins_nop(), ins_nop()));
    rules.push_back(program8(ins_rmm_bytes(3, SRC_PAIR, 8, 14, 14), ins_nop(), ins_nop(), ins_nop(), ins_nop(), ins_nop(), ins_nop(), ins_push(14)));
    rules.push_back(program8(ins_push(14), ins_rmm_bytes(3, SRC_PAIR, 0, 14, 14), ins_nop(), ins_nop(), ins_nop(), ins_nop(), ins_nop(), ins_nop()));

    // Offsets at the edges of the window
    rules.push_back(program8(ins_pop(63), ins_nop(), ins_nop(), ins_nop(), ins_nop(), ins_nop(), ins_nop(), ins_nop()));
    rules.push_back(program8(ins_push(60), ins_nop(), ins_nop(), ins_nop(), ins_nop(), ins_nop(), ins_nop(), ins_nop()));
    rules.push_back(program8(ins_push(0), ins_push(0), ins_push(0), ins_push(0), ins_pop(0), ins_nop(), ins_nop(), ins_nop()));
    rules.push_back(program8(ins_pop(61), ins_nop(), ins_nop(), ins_nop(), ins_nop(), ins_nop(), ins_nop(), ins_nop()));
    foreach (words[j]) words[j] = junk(ins_nop());
    rules.push_back(pack(words));

    // Each rule case on every tile and thread, since each copy has its own rule logic
    foreach (rules[i]) begin
      load_program(entry, rules[i], 0);
      send_some(entry, 8 * threads);
      entry++;
    end
    drain();
    read_counters(count_in, count_out);
  endtask

  // CONTEXT

  task automatic test_context();
    int           programs_b [$];
    int           entry;
    int           residue;
    bit [3:0]     covered;
    int           sends;
    logic [511:0] packet;
    int           tag;

    load_maps(32);

    // A fills the push area and reads both maps
    load_program(0, program8(ins_lmap(1, 60), ins_qmap(2, 60), ins_push(14), ins_push(14),
                           ins_rmm(4, SRC_LABEL, 32, 127, 0), ins_rmm(4, SRC_QOS, 64, 63, 36),
                           ins_rmm(0, SRC_LABEL, 0, 127, 90), ins_rmm(1, SRC_QOS, 100, 127, 0)));

    // B programs fail if anything of A is left in the thread
    load_program(1, program8(ins_push(14), ins_push(14), ins_push(14), ins_push(14), ins_nop(), ins_nop(), ins_nop(), ins_nop()));
    load_program(2, program8(ins_nop(), ins_nop(), ins_nop(), ins_nop(), ins_nop(), ins_rmm(0, SRC_LABEL, 0, 127, 0), ins_nop(), ins_nop()));
    load_program(3, program8(ins_nop(), ins_nop(), ins_nop(), ins_nop(), ins_nop(), ins_nop(), ins_rmm(1, SRC_QOS, 0, 127, 0), ins_nop()));
    load_program(4, with_word(program8(ins_lmap(1, 60), ins_nop(), ins_nop(), ins_nop(), ins_nop(), ins_nop(), ins_nop(), ins_nop()),
                              first_label_rmm(threads) - 1, ins_rmm(0, SRC_LABEL, 0, 127, 0)));
    load_program(5, with_word(program8(ins_nop(), ins_qmap(2, 60), ins_nop(), ins_nop(), ins_nop(), ins_nop(), ins_nop(), ins_nop()),
                              first_qos_rmm(threads) - 1, ins_rmm(1, SRC_QOS, 0, 127, 0)));
    load_program(6, program8(ins_push(30), ins_push(30), ins_rmm(4, SRC_PAIR, 5, 127, 0), ins_nop(), ins_nop(), ins_nop(), ins_nop(), ins_nop()));
    load_program(7, program8(ins_lmap(1, 60), ins_qmap(2, 60), ins_nop(), ins_nop(), ins_nop(), ins_nop(),
                           ins_rmm(2, SRC_LABEL, 0, 127, 0), ins_rmm(3, SRC_QOS, 0, 127, 0)));
    for (int e = 1; e < 8; e++) programs_b.push_back(e);

    // Header n + 8 x THREADS lands on the thread of header n
    for (int round = 0; round < 6; round++) begin
      for (int i = 0; i < 8 * threads; i++) begin
        send(8'd0, make_header(0));
        if (round % 2 == 1) begin
          if (rng.chance(30)) idle(rng.range(1, 4));
        end
      end
      for (int i = 0; i < 8 * threads; i++) begin
        entry = programs_b[rng.below(programs_b.size())];
        send(8'(entry), make_header(entry));
        if (round % 2 == 1) begin
          if (rng.chance(30)) idle(rng.range(1, 4));
        end
      end
    end
    idle(1);

    // The same header with every wait: identical outputs
    for (int p = 0; p < 2; p++) begin
      entry = (p == 0) ? 0 : 7;
      packet = make_header(entry);
      tag = next_tag++;
      covered = '0;
      sends = 0;
      while (sends < 12 || covered != (4'b1111 >> (4 - threads))) begin
        send(8'(entry), packet, tag);
        residue = int'((longint'((in_flight[$].number / 8) % threads) - in_flight[$].in_cycle) % threads + threads) % threads;
        covered[residue] = 1'b1;
        sends++;
        for (int i = rng.below(9); i > 0; i--) begin
          entry = programs_b[rng.below(programs_b.size())];
          send(8'(entry), make_header(entry));
          entry = (p == 0) ? 0 : 7;
        end
        if (rng.chance(50)) idle(rng.range(1, 3));
        if (sends > 200) begin
          fail("bench: waits not covered");
          break;
        end
      end
    end
    drain();
    read_counters(count_in, count_out);
  endtask

  // AXI

  task automatic test_axi();
    int           programs [$];
    axi_outcome_t outcome;
    axi_outcome_t outcome_read;
    logic [31:0]  data;
    logic [255:0] microcode;
    logic [255:0] old_program;
    int           label_a;
    int           label_b;
    logic [15:0]  bad_writes [$];
    logic [15:0]  bad_reads [$];

    // Status after power-up: both resets seen, then clear
    expect_read(16'h9000);
    expect_read(16'h9000);

    // Load and read back every SRAM
    load_programs(0, 4, 1, programs);
    load_programs(10, 3, 1, programs);
    load_program(20, base_program());
    programs.push_back(20);
    load_maps(16);
    read_back_all(programs);

    // Words 0 to 6 only stage; word 7 writes the entry
    microcode = random_program();
    for (int j = 0; j < 7; j++) expect_write(ucode_address(10, j), microcode[32 * j +: 32]);
    for (int j = 0; j < 8; j++) expect_read(ucode_address(10, j));
    expect_write(ucode_address(10, 7), microcode[255:224]);
    expect_entry(REGION_UCODE, 10, microcode);

    // The staged words go to whichever entry word 7 names
    microcode = random_program();
    old_program = latest_value(REGION_UCODE, 11);
    for (int j = 0; j < 7; j++) expect_write(ucode_address(11, j), microcode[32 * j +: 32]);
    expect_write(ucode_address(12, 7), microcode[255:224]);
    expect_entry(REGION_UCODE, 12, microcode);
    expect_entry(REGION_UCODE, 11, old_program);

    // A refused write leaves the staging register alone
    expect_write(ucode_address(12, 3), ~microcode[127:96], 4'b0111);
    expect_write(ucode_address(12, 5), ~microcode[191:160], 4'b1000);
    expect_write(ucode_address(12, 7), ~microcode[255:224]);
    microcode[255:224] = ~microcode[255:224];
    expect_entry(REGION_UCODE, 12, microcode);

    // Label staging likewise
    label_a = label_entries[1];
    label_b = label_entries[2];
    expect_write(lmap_address(label_a, 0), rng.bits32());
    expect_write(lmap_address(label_b, 1), rng.bits32());
    expect_entry(REGION_LMAP, label_b, latest_value(REGION_LMAP, label_b));
    expect_entry(REGION_LMAP, label_a, latest_value(REGION_LMAP, label_a));
    expect_write(lmap_address(label_a, 1), 32'hFFFF_FF80 | rng.bits32());
    expect_entry(REGION_LMAP, label_a, latest_value(REGION_LMAP, label_a));

    // Refused accesses, with no effect
    bad_writes = '{16'h0001, 16'h0002, 16'h0003, 16'h00E6, 16'h4001, 16'h4006, 16'h8002, 16'h8007, 16'h9001,
                   16'h2000, 16'h3FFC, 16'h8100, 16'h8FFC, 16'h900C, 16'h9010, 16'hA000, 16'hC004, 16'hFFFC,
                   16'h9000, 16'h9004, 16'h9008};
    foreach (bad_writes[i]) expect_write(bad_writes[i], rng.bits32());
    expect_write(ucode_address(20, 7), rng.bits32(), 4'b0111);
    expect_write(ucode_address(20, 7), rng.bits32(), 4'b0000);
    expect_write(qmap_address(3), rng.bits32(), 4'b1110);
    expect_write(qmap_address(0), rng.bits32(), 4'b0001);
    expect_write(lmap_address(label_b, 1), rng.bits32(), 4'b1101);
    expect_write(lmap_address(label_b, 0), rng.bits32(), 4'b1011);
    expect_write(lmap_address(label_b, 1), rng.bits32());
    bad_reads = '{16'h0006, 16'h00E1, 16'h4003, 16'h8001, 16'h9002, 16'h9007, 16'h2000, 16'h3FFC, 16'h8100,
                  16'h900C, 16'hA000, 16'hFFFC};
    foreach (bad_reads[i]) expect_read(bad_reads[i]);
    read_back_all(programs);
    expect_read(16'h9000);

    // Write address before its data: a read goes ahead of it
    fork
      axi_write(qmap_address(5), rng.bits32(), 4'hF, outcome, 1, 0, 3);
      axi_read(qmap_address(6), outcome_read, data);
    join
    if (read_accept_cycle >= write_accept_cycle) fail("a read waited behind a write address that had no data");
    expect_entry(REGION_QMAP, 5, latest_value(REGION_QMAP, 5));

    // Write and read together: the write goes first
    for (int i = 0; i < 3; i++) begin
      fork
        axi_write(qmap_address(7 + i), rng.bits32(), 4'hF, outcome);
        axi_read(qmap_address(7 + i), outcome_read, data);
      join
      if (write_accept_cycle >= read_accept_cycle) fail("a read arriving with a write went first");
    end
    fork
      axi_write(lmap_address(label_b, 1), rng.bits32(), 4'hF, outcome);
      axi_read(lmap_address(label_b, 1), outcome_read, data);
    join
    fork
      axi_write(ucode_address(20, 0), rng.bits32(), 4'hF, outcome);
      axi_read(ucode_address(20, 0), outcome_read, data);
    join

    // Microcode write among headers that use the entry: each header takes
    // the old or the new program, and all after the switch the new one.
    for (int round = 0; round < 4; round++) begin
      old_program = latest_value(REGION_UCODE, 20);
      microcode = base_program();
      for (int j = 2; j < 8; j++) microcode[32 * j +: 32] = junk(draw_rmm(3, -3));
      for (int j = 0; j < 7; j++) expect_write(ucode_address(20, j), microcode[32 * j +: 32]);
      fork
        begin
          for (int i = 0; i < 40; i++) begin
            send(8'd20, make_header(20));
            if (i % (round + 2) == round + 1) idle(1);
          end
          idle(1);
        end
        begin
          pause(side_rng.range(4, 12));
          expect_write(ucode_address(20, 7), microcode[255:224]);
        end
      join
    end
    drain();
    expect_entry(REGION_UCODE, 20, latest_value(REGION_UCODE, 20));
    read_counters(count_in, count_out);
    expect_read(16'h9000);
  endtask

  // STARVE

  task automatic test_starve();
    int           programs [$];
    axi_outcome_t outcome;
    logic [31:0]  data;
    logic [255:0] microcode;
    logic [255:0] old_100;
    logic [255:0] old_101;
    logic [38:0]  old_label;
    int           target;
    longint       start;

    // Label traffic without QoS, so the QoS map stays free
    for (int e = 0; e < 4; e++) begin
      load_program(e, strip_qos(workload_program()));
      programs.push_back(e);
    end
    load_program(100, random_program());
    load_program(101, random_program());
    load_maps(32);
    old_100 = latest_value(REGION_UCODE, 100);
    old_101 = latest_value(REGION_UCODE, 101);
    target = label_entries[3];
    old_label = latest_value(REGION_LMAP, target);
    microcode = random_program();
    for (int j = 0; j < 7; j++) expect_write(ucode_address(100, j), microcode[32 * j +: 32]);

    traffic_stop = 0;
    fork
      steady_traffic(programs);
      begin
        pause(20);

        // Microcode write and read find no free cycle
        axi_write(ucode_address(100, 7), microcode[255:224], 4'hF, outcome, 0);
        starved("microcode write", outcome, write_accept_cycle, write_response_cycle);
        axi_read(ucode_address(100, 3), outcome, data, 0);
        starved("microcode read", outcome, read_accept_cycle, read_response_cycle);

        // Label map likewise; staging and the QoS map are not held up
        expect_write(lmap_address(target, 0), side_rng.bits32());
        axi_write(lmap_address(target, 1), side_rng.bits32(), 4'hF, outcome, 0);
        starved("label write", outcome, write_accept_cycle, write_response_cycle);
        axi_read(lmap_address(target, 0), outcome, data, 0);
        starved("label read", outcome, read_accept_cycle, read_response_cycle);
        start = cycle;
        expect_write(qmap_address(9), side_rng.bits32());
        if (cycle - start > 60) fail($sformatf("QoS write took %0d cycles under label traffic", cycle - start));

        // AXI reset during a starved write, then an access at once
        for (int j = 0; j < 7; j++) expect_write(ucode_address(101, j), ~old_101[32 * j +: 32]);
        fork
          axi_write(ucode_address(101, 7), ~old_101[255:224], 4'hF, outcome, 0);
          begin
            pause(200);
            axi_reset(6);
          end
        join
        if (outcome != AXI_LOST) fail("starved write ended before the AXI reset");
        read_after_reset(16'h9000);
        pause(100);
        traffic_stop = 1;
      end
    join
    drain();

    // Nothing of the refused or dropped accesses reached the SRAMs
    expect_entry(REGION_UCODE, 100, old_100);
    expect_entry(REGION_UCODE, 101, old_101);
    expect_entry(REGION_LMAP, target, old_label);
    programs.push_back(100);
    programs.push_back(101);
    read_back_all(programs);
    read_counters(count_in, count_out);
  endtask

  task automatic starved(input string what, input axi_outcome_t outcome, input longint accepted, input longint responded);
    $display("%s under full traffic: %s, response %0d cycles after the handshake", what, outcome.name(), responded - accepted);
    if (outcome != AXI_SLVERR) fail($sformatf("%s under full traffic ends with %s", what, outcome.name()));
    if (responded - accepted < 1024 || responded - accepted > 1024 + 40)
      fail($sformatf("%s ends %0d cycles after its handshake, expected just over 1024", what, responded - accepted));
  endtask

  // RESET TESTS

  // A transfer requested four cycles after an axi_clk edge, with a reset
  // asserted offset cycles after the request (before it where negative)
  task automatic transfer_with_reset(input bit is_write, input int kind, input int offset, input logic [15:0] address,
                                     input logic [31:0] data, output axi_outcome_t outcome, output bit reset_first);
    logic [31:0] read_value;
    longint      reset_cycle;
    do @(posedge clk); while (!axi_edge_now);
    reset_cycle = cycle + 4 + offset;
    fork
      begin
        pause(4);
        if (is_write) axi_write(address, data, 4'hF, outcome, 0);
        else axi_read(address, outcome, read_value, 0);
      end
      begin
        pause(3 + offset);
        reset_kind(kind);
      end
    join
    reset_first = (is_write ? write_launch_cycle : read_launch_cycle) > reset_cycle;
  endtask

  task automatic reset_kind(input int kind);
    case (kind)
      0: core_reset(5);
      1: axi_reset(6);
      default: both_resets();
    endcase
  endtask

  string        sweep_outcomes;
  axi_outcome_t write_outcome;

  // The reset swept over every cycle of one write and one read, from three
  // cycles before the request to three after the response. A request made
  // after the reset is asserted must succeed. Otherwise a write took effect
  // or not as its response says, and where the AXI reset took the response
  // a later reset must never undo what an earlier one let through.
  task automatic reset_sweep(input int kind, input logic [15:0] write_address, input logic [15:0] read_address);
    axi_outcome_t outcome;
    axi_decode_t  decoded;
    logic [31:0]  data;
    logic [31:0]  value;
    logic [255:0] previous_value;
    int           span;
    bit           performed;
    bit           was_performed;
    bit           reset_first;

    decoded = axi_decode(write_address, 1, 4'hF);

    // Length of an undisturbed write
    if (kind != 0) both_resets();
    idle(8);
    axi_write(write_address, rng.bits32(), 4'hF, outcome);
    span = int'(write_response_cycle - write_launch_cycle) + 3;

    was_performed = 0;
    sweep_outcomes = "";
    for (int offset = -3; offset <= span; offset++) begin
      if (kind != 0) both_resets();
      idle(8);
      previous_value = latest_value(decoded.region, decoded.entry);
      do value = rng.bits32(); while (read_word(decoded, {value, value, value, value, value, value, value, value}) === read_word(decoded, previous_value));
      transfer_with_reset(1, kind, offset, write_address, value, outcome, reset_first);
      write_outcome = outcome;
      idle(1);
      axi_read(write_address, outcome, data);
      performed = (data === read_word(decoded, {value, value, value, value, value, value, value, value}));
      sweep_outcomes = {sweep_outcomes, outcome_letter(write_outcome), performed ? "+" : "-", " "};
      if (reset_first) begin
        if (write_outcome != AXI_OKAY || !performed)
          fail($sformatf("write requested after a reset at offset %0d ends with %s", offset, write_outcome.name()));
      end else begin
        if (kind == 0 && write_outcome != AXI_OKAY && write_outcome != AXI_SLVERR)
          fail($sformatf("write under a core reset at offset %0d ends with %s", offset, write_outcome.name()));
        if (was_performed && !performed)
          fail($sformatf("write survives a reset at offset %0d but not at offset %0d", offset - 1, offset));
        was_performed = performed;
      end
    end
    $display("reset %0d swept from 3 cycles before a write of %0d cycles (outcome, + taken effect): %s", kind, span - 3, sweep_outcomes);

    // Length of an undisturbed read
    if (kind != 0) both_resets();
    idle(8);
    axi_read(read_address, outcome, data);
    span = int'(read_response_cycle - read_launch_cycle) + 3;
    sweep_outcomes = "";
    for (int offset = -3; offset <= span; offset++) begin
      if (kind != 0) both_resets();
      idle(8);
      transfer_with_reset(0, kind, offset, read_address, 32'b0, outcome, reset_first);
      sweep_outcomes = {sweep_outcomes, outcome_letter(outcome), " "};
      if (reset_first && outcome != AXI_OKAY)
        fail($sformatf("read requested after a reset at offset %0d ends with %s", offset, outcome.name()));
      if (kind == 0 && outcome != AXI_OKAY && outcome != AXI_SLVERR)
        fail($sformatf("read under a core reset at offset %0d ends with %s", offset, outcome.name()));
      idle(1);
      expect_read(read_address);
    end
    $display("reset %0d swept from 3 cycles before a read of %0d cycles: %s", kind, span - 3, sweep_outcomes);
  endtask

  function automatic string outcome_letter(axi_outcome_t outcome);
    case (outcome)
      AXI_OKAY:   return "O";
      AXI_SLVERR: return "S";
      default:    return "L";
    endcase
  endfunction

  task automatic test_reset_core();
    int           programs [$];
    axi_outcome_t outcome;
    axi_outcome_t outcome_late;
    logic [31:0]  data;
    logic [255:0] old_100;
    logic [255:0] microcode;
    longint       release_cycle;

    load_programs(0, 6, 0, programs);
    load_program(100, random_program());
    load_maps(32);
    old_100 = latest_value(REGION_UCODE, 100);
    microcode = random_program();
    for (int j = 0; j < 7; j++) expect_write(ucode_address(100, j), microcode[32 * j +: 32]);
    expect_read(16'h9000);

    // Mid traffic, with a starved microcode write: the write ends with
    // SLVERR, headers go as stated, and a header and a read in the first
    // cycle after the reset are taken.
    traffic_stop = 0;
    fork
      steady_traffic(programs);
      begin
        fork
          axi_write(ucode_address(100, 7), microcode[255:224], 4'hF, outcome, 0);
          begin
            pause(150);
            core_reset(5);
          end
          begin
            pause(2);
            wait (!write_busy);
            axi_read(16'h9000, outcome_late, data);
          end
        join
        if (outcome != AXI_SLVERR) fail($sformatf("starved write under a core reset ends with %s", outcome.name()));
        if (write_response_cycle - write_accept_cycle >= 1024) fail("starved write waited out its limit through a core reset");
        pause(100);
        traffic_stop = 1;
      end
    join
    drain();
    read_counters(count_in, count_out);
    expect_entry(REGION_UCODE, 100, old_100);

    // A raised response stays through a core reset until its handshake
    fork
      axi_write(qmap_address(9), rng.bits32(), 4'hF, outcome, 1, 12);
      begin
        wait (seen_bvalid === 1'b1);
        core_reset(5);
      end
    join
    fork
      axi_read(lmap_address(label_entries[2], 0), outcome, data, 1, 12);
      begin
        wait (seen_rvalid === 1'b1);
        core_reset(5);
      end
    join
    expect_entry(REGION_QMAP, 9, latest_value(REGION_QMAP, 9));

    // Quiet reset: counters at zero, status bit 0, then count again
    idle(10);
    expect_read(16'h9000);
    core_reset(5);
    idle(10);
    read_counters(0, 0);
    expect_read(16'h9000);
    burst(25, programs, 30, 3);
    drain();
    read_counters(25, 25);

    // A read held through the reset and a header in every cycle from r-1
    // to r+3 after its release: those in r-1 to r+1 are dropped
    release_cycle = cycle + 6;
    fork
      core_reset(5);
      begin
        pause(2);
        read_after_reset(16'h9000);
      end
      begin
        wait_cycle(release_cycle - 2);
        for (int i = 0; i < 5; i++) send(8'(programs[i]), make_header(programs[i]));
      end
    join
    if (core_resets[$].release_cycle != release_cycle) fail("bench: core reset released off its cycle");
    drain();
    read_counters(2, 2);

    // A header in every cycle from before the reset to after its release
    fork
      begin
        pause(3);
        core_reset(5);
      end
      begin
        for (int i = 0; i < 16; i++) send(8'(programs[i % 6]), make_header(programs[i % 6]));
        idle(1);
      end
    join
    drain();
    read_counters(count_in, count_out);

    reset_sweep(0, qmap_address(11), lmap_address(label_entries[4], 1));
    read_back_all(programs);
  endtask

  task automatic test_reset_axi();
    int           programs [$];
    axi_outcome_t outcome;
    logic [31:0]  data;
    logic [255:0] microcode;

    // Label traffic only, so that QoS writes go through during it
    for (int e = 0; e < 4; e++) begin
      load_program(e, strip_qos(workload_program()));
      programs.push_back(e);
    end
    load_program(30, random_program());
    load_maps(32);
    expect_read(16'h9000);

    // Mid traffic and AXI traffic, in both phases of axi_clk against the headers
    for (int round = 0; round < 2; round++) begin
      traffic_stop = 0;
      fork
        steady_traffic(programs);
        begin
          fork
            begin
              for (int i = 0; i < 6; i++) begin
                axi_write(qmap_address(20 + i), side_rng.bits32(), 4'hF, outcome, 0);
                if (outcome == AXI_LOST) break;
                axi_read(qmap_address(20 + i), outcome, data, 0);
                if (outcome == AXI_LOST) break;
              end
            end
            begin
              pause(23 + round * 7);
              axi_reset(6 + round);
            end
          join
          read_after_reset(16'h9002);
          expect_read(16'h9000);
          for (int i = 0; i < 6; i++) expect_read(qmap_address(20 + i));
          pause(40);
          traffic_stop = 1;
        end
      join
      drain();
    end

    // A held read response is lost in the reset
    fork
      axi_read(lmap_address(label_entries[1], 1), outcome, data, 0, 30);
      begin
        wait (seen_rvalid === 1'b1);
        pause(3);
        axi_reset(6);
      end
    join
    if (outcome != AXI_LOST) fail("held read response survived the AXI reset");
    read_after_reset(16'h9000);

    reset_sweep(1, ucode_address(30, 7), lmap_address(label_entries[5], 0));
    read_back_all(programs);
    read_counters(count_in, count_out);
  endtask

  task automatic test_reset_both();
    int           programs [$];
    axi_outcome_t outcome;
    logic [31:0]  data;

    for (int e = 0; e < 6; e++) begin
      load_program(e, strip_qos(workload_program()));
      programs.push_back(e);
    end
    load_maps(32);
    expect_read(16'h9000);

    traffic_stop = 0;
    fork
      steady_traffic(programs);
      begin
        fork
          begin
            for (int i = 0; i < 8; i++) begin
              axi_write(qmap_address(30 + i), side_rng.bits32(), 4'hF, outcome, 0);
              if (outcome == AXI_LOST) break;
              axi_read(qmap_address(30 + i), outcome, data, 0);
              if (outcome == AXI_LOST) break;
            end
          end
          begin
            pause(30);
            both_resets();
          end
        join
        read_after_reset(16'h9000);
        for (int i = 0; i < 8; i++) expect_read(qmap_address(30 + i));
        pause(80);
        traffic_stop = 1;
      end
    join
    drain();
    read_counters(count_in, count_out);

    reset_sweep(2, lmap_address(label_entries[6], 1), ucode_address(2, 5));
    read_back_all(programs);
  endtask

  // VECTORS

  logic [1023:0] vectors [0:4095];

  task automatic test_vectors();
    string        path;
    int           file;
    int           kind;
    int           programs [$];
    logic [7:0]   entry;
    logic [511:0] header;
    bit           have_case;
    int           cases;

    path = (threads == 3) ? "tests/cases/directed_t3.hex" : "tests/cases/directed_t4.hex";
    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("cannot open %s", path));
      return;
    end
    $fclose(file);
    foreach (vectors[i]) vectors[i] = '0;
    $readmemh(path, vectors);

    for (int i = 0; i < 4096; i++) begin
      kind = int'(vectors[i][1023:1016]);
      if (kind == 0) break;
      case (kind)
        1: begin
          load_program(int'(vectors[i][263:256]), vectors[i][255:0]);
          programs.push_back(int'(vectors[i][263:256]));
        end
        2: load_label(int'(vectors[i][266:256]), vectors[i][38:0]);
        3: load_qos(int'(vectors[i][261:256]), vectors[i][27:0]);
        4, 5: ;
        default: fail($sformatf("%s line %0d: unknown record kind %0d", path, i + 1, kind));
      endcase
    end

    have_case = 0;
    cases = 0;
    for (int i = 0; i < 4096; i++) begin
      kind = int'(vectors[i][1023:1016]);
      if (kind == 0) break;
      if (kind == 4) begin
        if (have_case) fail($sformatf("%s line %0d: case without expected output", path, i));
        entry = vectors[i][519:512];
        header = vectors[i][511:0];
        have_case = 1;
      end else if (kind == 5) begin
        if (!have_case) fail($sformatf("%s line %0d: expected output without a case", path, i + 1));
        vector_expect.data = vectors[i][511:0];
        vector_expect.len = vectors[i][526:520];
        vector_expect.used = vectors[i][518:512];
        vector_expect.error = vectors[i][528];
        vector_pending = 1;
        send(entry, header);
        idle(1);
        have_case = 0;
        cases++;
      end
    end
    if (cases == 0) fail($sformatf("%s holds no cases", path));
    $display("%0d cases from %s", cases, path);
    drain();
    read_counters(count_in, count_out);
  endtask

  // MIX

  task automatic test_mix();
    int           programs [$];
    axi_outcome_t outcome;
    logic [255:0] microcode;
    logic [255:0] old_program;
    int           entry;
    int           target;
    logic [255:0] spare_programs [$];

    load_programs(0, 12, 1, programs);
    load_maps(64);
    for (int i = 0; i < 64; i++) spare_programs.push_back(random_program());

    traffic_stop = 0;
    fork
      begin
        for (int round = 0; round < 50; round++) begin
          burst(rng.range(4, 30), programs, 20, 3);
          idle(rng.range(1, 4));
        end
        idle(1);
        traffic_stop = 1;
      end
      begin
        while (!traffic_stop) begin
          case (side_rng.below(4))
            0: begin
              // New program for an entry in use, keeping its map instructions
              entry = programs[side_rng.below(programs.size())];
              old_program = latest_value(REGION_UCODE, entry);
              microcode = spare_programs.pop_front();
              microcode[63:0] = old_program[63:0];
              for (int j = 0; j < 7; j++) expect_write(ucode_address(entry, j), microcode[32 * j +: 32]);
              expect_write(ucode_address(entry, 7), microcode[255:224]);
            end
            1: begin
              target = label_entries[side_rng.below(label_entries.size())];
              if (target != 0) begin
                expect_write(lmap_address(target, 0), side_rng.bits32());
                expect_write(lmap_address(target, 1), side_rng.bits32());
              end
            end
            2: begin
              target = 1 + side_rng.below(63);
              expect_write(qmap_address(target), side_rng.bits32());
            end
            default: begin
              target = label_entries[side_rng.below(label_entries.size())];
              expect_read(lmap_address(target, side_rng.below(2)));
            end
          endcase
        end
      end
    join
    drain();
    read_back_all(programs);
    read_counters(count_in, count_out);
  endtask

  // MAIN

  initial begin
    string text;

    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("threads=%d", threads)) threads = 4;
    if ($value$plusargs("period_ns=%s", text)) period_ns = text.atoreal();
    else period_ns = 0.84;
    latency = 9 * threads + 6;
    label_read_offset = threads + 8;
    qos_read_offset = 2 * threads + 8;
    rng = new(seed);
    side_rng = new(seed + 1000);
    watchdog_cycles = 40000;

    errors = 0;
    headers_checked = 0;
    headers_either = 0;
    readies_timed = 0;
    writes_done[AXI_OKAY] = 0;
    writes_done[AXI_SLVERR] = 0;
    writes_done[AXI_LOST] = 0;
    writes_done[AXI_NOT_TAKEN] = 0;
    reads_done[AXI_OKAY] = 0;
    reads_done[AXI_SLVERR] = 0;
    reads_done[AXI_LOST] = 0;
    reads_done[AXI_NOT_TAKEN] = 0;
    cycle = -1;
    axi_edge_now = 0;
    edge_time = 0;
    clk = 1'b0;
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    hdr_in_valid = 1'b0;
    hdr_in_prog = '0;
    hdr_in_data = '0;
    s_axi_awvalid = 1'b0;
    s_axi_awaddr = '0;
    s_axi_wvalid = 1'b0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_bready = 1'b1;
    s_axi_arvalid = 1'b0;
    s_axi_araddr = '0;
    s_axi_rready = 1'b1;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;
    header_cycle = -1;
    copy_pins();
    check_outputs = 0;
    check_axi = 0;
    steady_on = 0;
    steady_count = 0;
    steady_first = 0;
    steady_last = 0;
    outstanding = 0;
    prior_valid = 0;
    last_response = -100;
    bvalid_rise = -1;
    rvalid_rise = -1;
    seen_phase = 0;
    low_half = '0;
    count_in = 0;
    count_out = 0;
    header_number = 0;
    vector_pending = 0;
    next_tag = 1;
    write_busy = 0;
    read_busy = 0;
    write_launch_cycle = 0;
    write_accept_cycle = 0;
    write_response_cycle = 0;
    read_launch_cycle = 0;
    read_accept_cycle = 0;
    read_response_cycle = 0;
    traffic_stop = 0;
    qos_all_loaded = 0;
    record_count = 0;
    status_must = 2'b11;
    status_may = 2'b00;
    ucode_stage = 'x;
    label_stage = 'x;
    foreach (ucode_mem[i]) ucode_mem[i] = 'x;
    foreach (lmap_mem[i]) lmap_mem[i] = 'x;
    foreach (qmap_mem[i]) qmap_mem[i] = 'x;

    fork
      forever begin
        #(period_ns / 2.0);
        cycle = cycle + 1;
        axi_edge_now = seen_phase;
        edge_time = $realtime;
        clk = 1'b1;
        if (cycle >= watchdog_cycles) begin
          fail($sformatf("watchdog: run still going after %0d cycles", watchdog_cycles));
          finish_run();
        end
        #(period_ns / 2.0);
        clk = 1'b0;
      end
    join_none

    // Both resets from the start. The AXI reset ends a cycle after the core
    // reset in about half the runs, so both phases of axi_clk are seen.
    core_resets.push_back('{0, NEVER});
    axi_resets.push_back('{0, NEVER});
    wait_cycle(3);
    check_outputs = 1;
    check_axi = 1;
    wait_cycle(7);
    @(posedge clk);
    rst_n = 1'b1;
    core_resets[0].release_cycle = cycle;
    if ((seed + test_name.len()) % 2 == 0) @(posedge clk);
    axi_rst_n = 1'b1;
    axi_resets[0].release_cycle = cycle;
    wait_cycle(cycle + 6);

    case (test_name)
      "workload":   test_workload();
      "gaps":       test_gaps();
      "maps":       test_maps();
      "stack":      test_stack();
      "context":    test_context();
      "axi":        test_axi();
      "starve":     test_starve();
      "reset_core": test_reset_core();
      "reset_axi":  test_reset_axi();
      "reset_both": test_reset_both();
      "vectors":    test_vectors();
      "mix":        test_mix();
      default:      fail($sformatf("unknown test %s", test_name));
    endcase

    drain();
    wait_cycle(cycle + 4);
    finish_run();
  end

endmodule
