diff --git a/model/hed_model.py b/model/hed_model.py
index 54b3a38..4c00d8a 100644
--- a/model/hed_model.py
+++ b/model/hed_model.py
@@ -376,6 +376,9 @@ class Access:
     sram: bool
 
 
+READ_ONLY = ("status", "headers_in", "headers_out", "headers_errored")
+
+
 def decode(address, write=False, strobe=0xF):
     address &= 0xFFFF
     region, entry, word, sram = None, 0, 0, False
@@ -394,12 +397,14 @@ def decode(address, write=False, strobe=0xF):
         region = "headers_in"
     elif 0x9008 <= address <= 0x900B:
         region = "headers_out"
+    elif 0x900C <= address <= 0x900F:
+        region = "headers_errored"
 
     error = (
         region is None
         or address & 3 != 0
         or (write and strobe != 0xF)
-        or (write and region in ("status", "headers_in", "headers_out"))
+        or (write and region in READ_ONLY)
     )
     if error:
         sram = False
@@ -408,6 +413,7 @@ def decode(address, write=False, strobe=0xF):
 
 OKAY = 0
 SLVERR = 2
+COUNT_MASK = 0xFFFFFFFF
 
 
 class Registers:
@@ -420,15 +426,25 @@ class Registers:
         self.status = 0
         self.headers_in = 0
         self.headers_out = 0
+        self.headers_errored = 0
 
     def core_reset(self):
         self.status |= 1
         self.headers_in = 0
         self.headers_out = 0
+        self.headers_errored = 0
 
     def axi_reset(self):
         self.status |= 2
 
+    def header_in(self):
+        self.headers_in = (self.headers_in + 1) & COUNT_MASK
+
+    def header_out(self, error=False):
+        self.headers_out = (self.headers_out + 1) & COUNT_MASK
+        if error:
+            self.headers_errored = (self.headers_errored + 1) & COUNT_MASK
+
     def write(self, address, data, strobe=0xF):
         access = decode(address, True, strobe)
         if access.error:
@@ -464,5 +480,7 @@ class Registers:
             value, self.status = self.status, 0
             return OKAY, value
         if access.region == "headers_in":
-            return OKAY, self.headers_in & 0xFFFFFFFF
-        return OKAY, self.headers_out & 0xFFFFFFFF
+            return OKAY, self.headers_in & COUNT_MASK
+        if access.region == "headers_out":
+            return OKAY, self.headers_out & COUNT_MASK
+        return OKAY, self.headers_errored & COUNT_MASK
diff --git a/rtl/hed_axi_slave.sv b/rtl/hed_axi_slave.sv
index 90141a7..9efa5f5 100644
--- a/rtl/hed_axi_slave.sv
+++ b/rtl/hed_axi_slave.sv
@@ -69,7 +69,7 @@ module hed_axi_slave (
   assign in_ucode = address[15:13] == 3'b000;
   assign in_label = address[15:14] == 2'b01;
   assign in_qos = address[15:8] == 8'h80;
-  assign in_register = (address[15:4] == 12'h900) & (address[3:2] != 2'b11);
+  assign in_register = address[15:4] == 12'h900;
   assign allowed = aligned & (!write_seen | strobe_full) & (in_ucode | in_label | in_qos | (in_register & !write_seen));
 
   // REQUEST
diff --git a/rtl/hed_collector.sv b/rtl/hed_collector.sv
index 30c4328..ab2f86f 100644
--- a/rtl/hed_collector.sv
+++ b/rtl/hed_collector.sv
@@ -14,7 +14,8 @@ module hed_collector (
   output logic [6:0]           hdr_out_len,
   output logic [6:0]           hdr_out_used,
   output logic                 hdr_out_error,
-  output logic                 header_sent
+  output logic                 header_sent,
+  output logic                 header_errored
 );
 
   logic [7:0]   take;
@@ -42,10 +43,12 @@ module hed_collector (
   end
 
   // OUTPUT REGISTER
-  // header_sent repeats hdr_out_valid for the header counter, so that the port register drives the pin alone.
+  // header_sent repeats hdr_out_valid, and header_errored repeats hdr_out_error, for the header counters, so that
+  // the port registers drive the pins alone. merged_error is low while no tile is taken.
   always_ff @(posedge clk) begin
     hdr_out_valid <= |take;
     header_sent <= |take;
+    header_errored <= merged_error;
     hdr_out_data <= merged_data;
     hdr_out_len <= merged_len;
     hdr_out_used <= merged_used;
diff --git a/rtl/hed_mem_engine.sv b/rtl/hed_mem_engine.sv
index 858249e..6c37156 100644
--- a/rtl/hed_mem_engine.sv
+++ b/rtl/hed_mem_engine.sv
@@ -20,6 +20,7 @@ module hed_mem_engine (
 
   input  logic         header_accepted,  // the datapath reads the microcode store
   input  logic         header_sent,
+  input  logic         header_errored,   // a header left with hdr_out_error high
   input  logic         label_busy,
   input  logic         qos_busy,
 
@@ -71,6 +72,11 @@ module hed_mem_engine (
   logic              status_read;
   logic [31:0]       headers_in;
   logic [31:0]       headers_out;
+  logic              errored_sent;
+  logic              errored_enable;
+  logic              errored_clock;
+  logic [31:0]       headers_errored;
+  logic              errored_low_full;
   logic              result_load;
   logic [31:0]       register_data;
   logic [31:0]       result_next;
@@ -199,12 +205,43 @@ module hed_mem_engine (
     end
   end
 
+  // ERRORED HEADERS
+  // One register stage carries the collector's errored-header flag across the die, so the count steps in the cycle
+  // after the header leaves. The counter's clock is gated: it runs for a step or a core reset.
+  always_ff @(posedge clk) begin
+    errored_sent <= header_errored;
+  end
+
+  assign errored_enable = core_reset | errored_sent;
+
+  hed_clock_gate u_errored_gate (
+    .clk         (clk),
+    .enable      (errored_enable),
+    .test_enable (scan_en),
+    .gated_clk   (errored_clock)
+  );
+
+  // The upper half steps on a flag registered with the lower half, so that no carry runs through all 32 bits.
+  always_ff @(posedge errored_clock) begin
+    if (core_reset) begin
+      headers_errored <= '0;
+      errored_low_full <= 1'b0;
+    end else begin
+      headers_errored[15:0] <= headers_errored[15:0] + 16'd1;
+      if (errored_low_full) begin
+        headers_errored[31:16] <= headers_errored[31:16] + 16'd1;
+      end
+      errored_low_full <= headers_errored[15:0] == 16'hFFFE;
+    end
+  end
+
   // RESULT
   always_comb begin
     case (request_address[1:0])
       2'd0:    register_data = {30'd0, status};
       2'd1:    register_data = headers_in;
-      default: register_data = headers_out;
+      2'd2:    register_data = headers_out;
+      default: register_data = headers_errored;
     endcase
   end
 
diff --git a/rtl/hed_top.sv b/rtl/hed_top.sv
index bd33048..a2c6cb2 100644
--- a/rtl/hed_top.sv
+++ b/rtl/hed_top.sv
@@ -72,6 +72,7 @@ module hed_top (
 
   logic                header_accepted;
   logic                header_sent;
+  logic                header_errored;
   logic                ucode_enable;
   logic                ucode_write;
   logic [7:0]          ucode_address;
@@ -182,7 +183,8 @@ module hed_top (
     .hdr_out_len   (hdr_out_len),
     .hdr_out_used  (hdr_out_used),
     .hdr_out_error (hdr_out_error),
-    .header_sent   (header_sent)
+    .header_sent   (header_sent),
+    .header_errored (header_errored)
   );
 
   // AXI4-LITE PORT
@@ -241,6 +243,7 @@ module hed_top (
     .result_data        (result_data),
     .header_accepted    (header_accepted),
     .header_sent        (header_sent),
+    .header_errored     (header_errored),
     .label_busy         (label_busy),
     .qos_busy           (qos_busy),
     .ucode_enable       (ucode_enable),
diff --git a/tb/hed_tb.sv b/tb/hed_tb.sv
index 46f2199..a898dc6 100644
--- a/tb/hed_tb.sv
+++ b/tb/hed_tb.sv
@@ -141,6 +141,9 @@ module hed_tb;
   int headers_checked;
   int headers_either;      // checked against both sides of a write
   int readies_timed;       // readies whose cycle was known and checked
+  int errored_reads;       // reads of the errored-headers counter checked
+  int errored_exact;       // of them, reads with one value allowed
+  longint errored_cycles [$];   // cycles in which a header left with hdr_out_error high
   int writes_done [axi_outcome_t];
   int reads_done [axi_outcome_t];
 
@@ -150,12 +153,15 @@ module hed_tb;
     $display("writes: %0d OKAY, %0d SLVERR, %0d lost; reads: %0d OKAY, %0d SLVERR, %0d lost",
              writes_done[AXI_OKAY], writes_done[AXI_SLVERR], writes_done[AXI_LOST] + writes_done[AXI_NOT_TAKEN],
              reads_done[AXI_OKAY], reads_done[AXI_SLVERR], reads_done[AXI_LOST] + reads_done[AXI_NOT_TAKEN]);
+    $display("errored-headers counter: %0d reads checked, %0d of them to one value; %0d errored headers left",
+             errored_reads, errored_exact, errored_cycles.size());
     $display("FIGURE cycles %0d", cycle);
     if (errors == 0) begin
       $display("BENCH PASS");
     end else begin
       $display("%0d errors", errors);
       $display("BENCH FAIL");
+      $error("%0d bench errors", errors);
     end
     $finish;
   endfunction
@@ -207,6 +213,49 @@ module hed_tb;
     return 0;
   endfunction
 
+  // ERRORED HEADERS
+
+  // First cycle whose errored headers count in a read performed in cycle p.
+  // With early set, a core reset asserted in one of the two cycles before the
+  // synchronized reset acts is taken as acting already.
+  function automatic longint errored_start(longint p, bit early);
+    longint start;
+    start = 0;
+    foreach (core_resets[i]) begin
+      if (core_resets[i].assert_cycle + (early ? 0 : 2) <= p) start = core_resets[i].release_cycle + 2;
+    end
+    return start;
+  endfunction
+
+  function automatic int errored_between(longint first, longint last);
+    int count;
+    count = 0;
+    foreach (errored_cycles[i]) begin
+      if (errored_cycles[i] >= first && errored_cycles[i] <= last) count++;
+    end
+    return count;
+  endfunction
+
+  // Counts that a read performed in some cycle from first to last may return.
+  // A header leaving in cycle c is counted by a read in cycle c + 2 on, and
+  // may or may not be by a read in cycle c or c + 1.
+  function automatic void errored_range(input longint first, input longint last, output int low, output int high);
+    longint start;
+    int     must;
+    int     may;
+    low = 32'h7FFF_FFFF;
+    high = 0;
+    for (longint p = first; p <= last; p++) begin
+      for (int early = 0; early < 2; early++) begin
+        start = errored_start(p, early[0]);
+        must = errored_between(start, p - 2);
+        may = errored_between(start, p);
+        if (must < low) low = must;
+        if (may > high) high = may;
+      end
+    end
+  endfunction
+
   // SHADOW MEMORIES
 
   typedef enum int {
@@ -606,6 +655,7 @@ module hed_tb;
 
       if (hdr_out_valid === 1'b1) begin
         if (cycle >= last_core_release() + 2) count_out++;
+        if (hdr_out_error === 1'b1) errored_cycles.push_back(cycle);
         if (steady_on) begin
           if (steady_count == 0) steady_first = cycle;
           steady_last = cycle;
@@ -1184,7 +1234,7 @@ module hed_tb;
     outcome = (response == 2'b00) ? AXI_OKAY : AXI_SLVERR;
     if (check_response && outcome != (decoded.slverr ? AXI_SLVERR : AXI_OKAY))
       fail($sformatf("read of %h ends with %b", address, response));
-    if (outcome == AXI_OKAY) check_read_data(decoded, data, rvalid_rise - 1);
+    if (outcome == AXI_OKAY) check_read_data(decoded, data, accepted - 1, rvalid_rise - 1);
     read_busy = 0;
   endtask
 
@@ -1196,12 +1246,16 @@ module hed_tb;
     endcase
   endfunction
 
-  function automatic void check_read_data(axi_decode_t decoded, logic [31:0] data, longint when);
+  // The engine performs a read in some cycle from handed, in which the slave
+  // raises its ready, to when, the cycle before the response.
+  function automatic void check_read_data(axi_decode_t decoded, logic [31:0] data, longint handed, longint when);
     logic [255:0] value_old;
     logic [255:0] value_new;
     logic [31:0]  word_old;
     logic [31:0]  word_new;
     int           which;
+    int           low;
+    int           high;
 
     case (decoded.region)
       REGION_STATUS: begin
@@ -1212,6 +1266,18 @@ module hed_tb;
         status_may = 2'b00;
       end
       REGION_COUNT_IN, REGION_COUNT_OUT: ;
+      REGION_COUNT_ERROR: begin
+        errored_range(handed, when, low, high);
+        errored_reads++;
+        if (low == high) errored_exact++;
+        if ($isunknown(data) || data < 32'(low) || data > 32'(high)) begin
+          if (low == high)
+            fail($sformatf("errored-headers counter reads %0d, expected %0d", data, low));
+          else
+            fail($sformatf("errored-headers counter reads %0d, expected %0d to %0d (read handed over in cycle %0d, answered in %0d)",
+                           data, low, high, handed, when + 1));
+        end
+      end
       default: begin
         lookup(decoded.region, decoded.entry, when, value_old, value_new, which);
         word_old = read_word(decoded, value_old);
@@ -1271,6 +1337,7 @@ module hed_tb;
     axi_read(16'h9008, outcome, data);
     if (outcome == AXI_OKAY && data !== 32'(expect_out))
       fail($sformatf("headers-out counter reads %0d, expected %0d", data, expect_out));
+    axi_read(16'h900C, outcome, data);
   endtask
 
   // LOADERS
@@ -1484,6 +1551,8 @@ module hed_tb;
     return {words[7], words[6], words[5], words[4], words[3], words[2], words[1], words[0]};
   endfunction
 
+  typedef logic [255:0] program_list_t [$];
+
   function automatic logic [255:0] pack(logic [31:0] words [8]);
     return {words[7], words[6], words[5], words[4], words[3], words[2], words[1], words[0]};
   endfunction
@@ -1811,33 +1880,15 @@ module hed_tb;
     end
   endtask
 
-  task automatic test_stack();
-    int           entry;
-    int           offsets [3];
-    logic [255:0] base;
-    logic [255:0] rules [$];
-    int           early_label;
-    int           early_qos;
-    logic [31:0]  words [8];
-    logic [31:0]  word;
-
-    load_maps(32);
-    offsets = '{48, 52, 60};
-    entry = 0;
-
-    // Pushes and pops at the end of the window, legal and not (rule 3)
-    foreach (offsets[o]) begin
-      for (int pushes = 0; pushes <= 4; pushes++) begin
-        for (int pops = 0; pops <= 4; pops++) begin
-          if (pushes == 0 && pops == 0) continue;
-          load_program(entry, stack_program(offsets[o], pushes, pops), 0);
-          send_some(entry, 2);
-          entry++;
-        end
-      end
-    end
+  // One case per rule, each otherwise legal, and legal cases at the limits
+  function automatic program_list_t rule_programs();
+    program_list_t rules;
+    logic [255:0]  base;
+    int            early_label;
+    int            early_qos;
+    logic [31:0]   words [8];
+    logic [31:0]   word;
 
-    // One case per rule, each otherwise legal
     base = base_program();
     early_label = first_label_rmm(threads) - 1;
     early_qos = first_qos_rmm(threads) - 1;
@@ -1887,6 +1938,31 @@ module hed_tb;
     rules.push_back(program8(ins_pop(61), ins_nop(), ins_nop(), ins_nop(), ins_nop(), ins_nop(), ins_nop(), ins_nop()));
     foreach (words[j]) words[j] = junk(ins_nop());
     rules.push_back(pack(words));
+    return rules;
+  endfunction
+
+  task automatic test_stack();
+    int            entry;
+    int            offsets [3];
+    program_list_t rules;
+
+    load_maps(32);
+    offsets = '{48, 52, 60};
+    entry = 0;
+
+    // Pushes and pops at the end of the window, legal and not (rule 3)
+    foreach (offsets[o]) begin
+      for (int pushes = 0; pushes <= 4; pushes++) begin
+        for (int pops = 0; pops <= 4; pops++) begin
+          if (pushes == 0 && pops == 0) continue;
+          load_program(entry, stack_program(offsets[o], pushes, pops), 0);
+          send_some(entry, 2);
+          entry++;
+        end
+      end
+    end
+
+    rules = rule_programs();
 
     // Each rule case on every tile and thread, since each copy has its own rule logic
     foreach (rules[i]) begin
@@ -2038,6 +2114,7 @@ module hed_tb;
                    16'h2000, 16'h3FFC, 16'h8100, 16'h8FFC, 16'h900C, 16'h9010, 16'hA000, 16'hC004, 16'hFFFC,
                    16'h9000, 16'h9004, 16'h9008};
     foreach (bad_writes[i]) expect_write(bad_writes[i], rng.bits32());
+    expect_write(16'h900C, 32'h0, 4'b0001);
     expect_write(ucode_address(20, 7), rng.bits32(), 4'b0111);
     expect_write(ucode_address(20, 7), rng.bits32(), 4'b0000);
     expect_write(qmap_address(3), rng.bits32(), 4'b1110);
@@ -2045,8 +2122,8 @@ module hed_tb;
     expect_write(lmap_address(label_b, 1), rng.bits32(), 4'b1101);
     expect_write(lmap_address(label_b, 0), rng.bits32(), 4'b1011);
     expect_write(lmap_address(label_b, 1), rng.bits32());
-    bad_reads = '{16'h0006, 16'h00E1, 16'h4003, 16'h8001, 16'h9002, 16'h9007, 16'h2000, 16'h3FFC, 16'h8100,
-                  16'h900C, 16'hA000, 16'hFFFC};
+    bad_reads = '{16'h0006, 16'h00E1, 16'h4003, 16'h8001, 16'h9002, 16'h9007, 16'h900E, 16'h2000, 16'h3FFC,
+                  16'h8100, 16'h9010, 16'h90FC, 16'hA000, 16'hFFFC};
     foreach (bad_reads[i]) expect_read(bad_reads[i]);
     read_back_all(programs);
     expect_read(16'h9000);
@@ -2645,6 +2722,185 @@ module hed_tb;
     read_counters(count_in, count_out);
   endtask
 
+  // ERRORED HEADER COUNT
+
+  // Reads the errored-headers counter at a quiet time, when one value alone is right
+  task automatic read_errored_exact(output int count);
+    axi_outcome_t outcome;
+    logic [31:0]  data;
+    int           low;
+    int           high;
+    axi_read(16'h900C, outcome, data);
+    errored_range(read_accept_cycle - 1, read_response_cycle - 1, low, high);
+    if (low != high) fail("bench: the errored-headers counter was read while a header could still be counted");
+    if (outcome != AXI_OKAY) fail($sformatf("read of the errored-headers counter at 900c ends with %s", outcome.name()));
+    count = int'(data);
+  endtask
+
+  // Errored headers on the pins in cycles c to c + count - 1, and a read of
+  // the counter whose ready the slave raises in cycle c + offset, one cycle
+  // before the handshake edge. The engine may perform the read in that cycle.
+  task automatic timed_errored_read(input int entry, input int count, input int offset);
+    logic [511:0] headers [$];
+    hed_result_t  result;
+    bit           label_request;
+    bit           qos_request;
+    int           label_index;
+    int           qos_index;
+    longint       first_send;
+    longint       leave;
+    longint       launch;
+    int           count_before;
+    int           count_after;
+    int           low;
+    int           high;
+    axi_outcome_t outcome;
+    logic [31:0]  data;
+
+    for (int i = 0; i < count; i++) begin
+      headers.push_back(make_header(entry));
+      result = model_run(planning_program(entry), headers[i], 39'b0, 28'b0, threads,
+                         label_request, label_index, qos_request, qos_index);
+      if (result.error !== 1'b1) fail($sformatf("bench: program %0d does not break a rule", entry));
+    end
+    read_errored_exact(count_before);
+
+    // A request goes out in a cycle that begins on an axi_clk edge and is seen at the next
+    do @(posedge clk); while (!axi_edge_now);
+    first_send = cycle + 1;
+    if ((first_send + latency + offset - cycle) % 2 != 0) first_send++;
+    leave = first_send + latency;
+    launch = leave + offset - 2;
+    fork
+      begin
+        wait_cycle(first_send - 1);
+        foreach (headers[i]) send(8'(entry), headers[i]);
+        idle(1);
+      end
+      begin
+        wait_cycle(launch);
+        axi_read(16'h900C, outcome, data);
+      end
+    join
+    errored_range(read_accept_cycle - 1, read_response_cycle - 1, low, high);
+    $display("errored headers leave in cycles %0d to %0d, counter read handed over in cycle %0d: %s %0d (%0d to %0d allowed)",
+             leave, leave + count - 1, read_accept_cycle - 1, outcome.name(), data, low, high);
+    if (read_accept_cycle - 1 != leave + offset)
+      fail($sformatf("bench: timed read handed over in cycle %0d, planned for %0d", read_accept_cycle - 1, leave + offset));
+    drain();
+    read_errored_exact(count_after);
+    if (count_after != count_before + count)
+      fail($sformatf("errored-headers counter rose by %0d over %0d errored headers", count_after - count_before, count));
+  endtask
+
+  task automatic test_errcount();
+    int            programs [$];
+    int            clean [$];
+    program_list_t rules;
+    int            errored_entry;
+    int            count;
+    int            previous;
+    longint        reset_cycle;
+
+    // Rule cases beside legal workload programs
+    load_maps(32);
+    rules = rule_programs();
+    foreach (rules[i]) begin
+      load_program(i, rules[i], 0);
+      programs.push_back(i);
+    end
+    errored_entry = 1;
+    load_programs(100, 4, 0, clean);
+    foreach (clean[i]) programs.push_back(clean[i]);
+    read_errored_exact(count);
+
+    // Traffic with errored and clean headers
+    burst(300, programs, 20, 3);
+    drain();
+    read_counters(count_in, count_out);
+    read_errored_exact(count);
+    $display("%0d of %0d headers errored", count, count_out);
+    if (count == 0 || count == count_out) fail("bench: traffic without both errored and clean headers");
+
+    // Reads timed around errored headers, then a quiet read
+    for (int offset = -2; offset <= 3; offset++) timed_errored_read(errored_entry, 1, offset);
+    timed_errored_read(errored_entry, 3, 1);
+    timed_errored_read(errored_entry, 3, 2);
+
+    // Refused writes leave the count alone
+    read_errored_exact(previous);
+    expect_write(16'h900C, ~32'(previous));
+    expect_write(16'h900C, 32'h0, 4'b0001);
+    expect_write(16'h900C, 32'h0, 4'b0000);
+    read_errored_exact(count);
+    if (count != previous) fail($sformatf("errored-headers counter went from %0d to %0d through refused writes", previous, count));
+
+    // Core reset mid traffic, with reads under load and just after the reset
+    traffic_stop = 0;
+    fork
+      steady_traffic(programs);
+      begin
+        for (int i = 0; i < 4; i++) begin
+          pause(side_rng.range(5, 20));
+          expect_read(16'h900C);
+        end
+        fork
+          core_reset(5);
+          begin
+            pause(2);
+            read_after_reset(16'h900C);
+          end
+        join
+        for (int i = 0; i < 4; i++) begin
+          pause(side_rng.range(5, 20));
+          expect_read(16'h900C);
+        end
+        traffic_stop = 1;
+      end
+    join
+    drain();
+    reset_cycle = core_resets[$].assert_cycle;
+    if (errored_between(reset_cycle - 60, reset_cycle) == 0) fail("bench: no errored header before the core reset");
+    read_counters(count_in, count_out);
+    read_errored_exact(count);
+    $display("%0d errored headers since the core reset in cycle %0d", count, reset_cycle);
+    if (count == 0) fail("bench: no errored header after the core reset");
+
+    // Quiet core reset
+    core_reset(5);
+    idle(10);
+    read_counters(0, 0);
+
+    // AXI reset mid traffic: the count runs on through it
+    burst(40, programs, 20, 3);
+    traffic_stop = 0;
+    fork
+      steady_traffic(programs);
+      begin
+        pause(20);
+        expect_read(16'h900C);
+        axi_reset(6);
+        read_after_reset(16'h900C);
+        pause(side_rng.range(5, 20));
+        expect_read(16'h900C);
+        traffic_stop = 1;
+      end
+    join
+    drain();
+    read_counters(count_in, count_out);
+    read_errored_exact(count);
+    if (errored_between(axi_resets[$].assert_cycle - 200, axi_resets[$].assert_cycle) == 0)
+      fail("bench: no errored header before the AXI reset");
+
+    // Quiet AXI reset
+    read_errored_exact(previous);
+    axi_reset(6);
+    read_after_reset(16'h900C);
+    read_errored_exact(count);
+    if (count != previous) fail($sformatf("errored-headers counter went from %0d to %0d through an AXI reset", previous, count));
+    $display("%0d errored headers counted through two AXI resets", count);
+  endtask
+
   // MAIN
 
   initial begin
@@ -2663,6 +2919,8 @@ module hed_tb;
     watchdog_cycles = 40000;
 
     errors = 0;
+    errored_reads = 0;
+    errored_exact = 0;
     headers_checked = 0;
     headers_either = 0;
     readies_timed = 0;
@@ -2772,13 +3030,17 @@ module hed_tb;
       "maps":       test_maps();
       "stack":      test_stack();
       "context":    test_context();
-      "axi":        test_axi();
+      "axi":        begin
+        test_axi();
+        test_errcount();
+      end
       "starve":     test_starve();
       "reset_core": test_reset_core();
       "reset_axi":  test_reset_axi();
       "reset_both": test_reset_both();
       "vectors":    test_vectors();
       "mix":        test_mix();
+      "errcount":   test_errcount();
       default:      fail($sformatf("unknown test %s", test_name));
     endcase
 
diff --git a/tb/hed_tb_pkg.sv b/tb/hed_tb_pkg.sv
index 660755f..87fd69d 100644
--- a/tb/hed_tb_pkg.sv
+++ b/tb/hed_tb_pkg.sv
@@ -23,6 +23,7 @@ package hed_tb_pkg;
     REGION_STATUS,
     REGION_COUNT_IN,
     REGION_COUNT_OUT,
+    REGION_COUNT_ERROR,
     REGION_NONE
   } axi_region_t;
 
@@ -393,11 +394,14 @@ package hed_tb_pkg;
       decoded.region = REGION_COUNT_IN;
     end else if (address[15:2] == 14'(16'h9008 >> 2)) begin
       decoded.region = REGION_COUNT_OUT;
+    end else if (address[15:2] == 14'(16'h900C >> 2)) begin
+      decoded.region = REGION_COUNT_ERROR;
     end
     if (decoded.region == REGION_NONE) decoded.slverr = 1;
     if (address[1:0] != 2'b00) decoded.slverr = 1;
     if (is_write && strobe != 4'hF) decoded.slverr = 1;
-    if (is_write && decoded.region inside {REGION_STATUS, REGION_COUNT_IN, REGION_COUNT_OUT}) decoded.slverr = 1;
+    if (is_write && decoded.region inside {REGION_STATUS, REGION_COUNT_IN, REGION_COUNT_OUT, REGION_COUNT_ERROR})
+      decoded.slverr = 1;
     return decoded;
   endfunction
 
diff --git a/tests/test_model.py b/tests/test_model.py
index 2ba438c..b1eae05 100644
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -480,8 +480,12 @@ DECODE = [
     (0x9000, False, 0xF, "status", 0, 0, False, False),
     (0x9004, False, 0xF, "headers_in", 0, 0, False, False),
     (0x9008, False, 0xF, "headers_out", 0, 0, False, False),
+    (0x900C, False, 0xF, "headers_errored", 0, 0, False, False),
     (0x9000, True, 0xF, "status", 0, 0, True, False),
     (0x9008, True, 0xF, "headers_out", 0, 0, True, False),
+    (0x900C, True, 0xF, "headers_errored", 0, 0, True, False),
+    (0x900C, True, 0x0, "headers_errored", 0, 0, True, False),
+    (0x900E, False, 0xF, "headers_errored", 0, 0, True, False),
     (0x0002, False, 0xF, "microcode", 0, 0, True, False),
     (0x4001, True, 0xF, "label", 0, 0, True, False),
     (0x8000, True, 0x7, "qos", 0, 0, True, False),
@@ -490,7 +494,8 @@ DECODE = [
     (0x2000, False, 0xF, None, 0, 0, True, False),
     (0x3FFC, True, 0xF, None, 0, 0, True, False),
     (0x8100, False, 0xF, None, 0, 0, True, False),
-    (0x900C, False, 0xF, None, 0, 0, True, False),
+    (0x9010, False, 0xF, None, 0, 0, True, False),
+    (0x90FC, True, 0xF, None, 0, 0, True, False),
     (0xFFFC, False, 0xF, None, 0, 0, True, False),
 ]
 
@@ -533,6 +538,68 @@ def test_status_clears_on_read():
     assert registers.read(0x9000) == (hed.OKAY, 0)
 
 
+# HEADER COUNTERS
+
+def test_errored_headers_counted():
+    registers = hed.Registers()
+    registers.core_reset()
+    assert registers.read(0x900C) == (hed.OKAY, 0)
+
+    clean = run(UNTAGGED, [lmap(1, 60), qmap(1, 60), push(14)])
+    errored = run(UNTAGGED, [push(20), push(24)])
+    assert (clean.error, errored.error) == (False, True)
+    for result in (clean, errored, errored, clean, errored):
+        registers.header_in()
+        registers.header_out(result.error)
+
+    assert registers.read(0x9004) == (hed.OKAY, 5)
+    assert registers.read(0x9008) == (hed.OKAY, 5)
+    assert registers.read(0x900C) == (hed.OKAY, 3)
+
+
+def test_errored_headers_core_reset_clears_axi_reset_keeps():
+    registers = hed.Registers()
+    for _ in range(4):
+        registers.header_out(True)
+    registers.axi_reset()
+    assert registers.read(0x900C) == (hed.OKAY, 4)
+
+    registers.core_reset()
+    assert registers.read(0x900C) == (hed.OKAY, 0)
+    assert registers.read(0x9008) == (hed.OKAY, 0)
+    registers.header_out(True)
+    assert registers.read(0x900C) == (hed.OKAY, 1)
+
+
+def test_errored_headers_write_refused():
+    registers = hed.Registers()
+    registers.header_out(True)
+    registers.header_out(True)
+    assert registers.write(0x900C, 0) == hed.SLVERR
+    assert registers.write(0x900C, 0x7, strobe=0x1) == hed.SLVERR
+    assert registers.write(0x900D, 0) == hed.SLVERR
+    assert registers.headers_errored == 2
+    assert registers.read(0x900C) == (hed.OKAY, 2)
+
+
+def test_errored_headers_wrap():
+    registers = hed.Registers()
+    registers.headers_errored = 0xFFFFFFFF
+    registers.header_out(True)
+    assert registers.read(0x900C) == (hed.OKAY, 0)
+    registers.header_out(False)
+    assert registers.read(0x900C) == (hed.OKAY, 0)
+
+
+def test_errored_headers_read_leaves_status():
+    registers = hed.Registers()
+    registers.core_reset()
+    registers.header_out(True)
+    assert registers.read(0x900C) == (hed.OKAY, 1)
+    assert registers.read(0x900C) == (hed.OKAY, 1)
+    assert registers.read(0x9000) == (hed.OKAY, 1)
+
+
 # VECTOR FILES
 
 @pytest.mark.parametrize("threads", [4, 3])
