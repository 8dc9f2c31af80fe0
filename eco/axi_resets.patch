diff --git a/model/hed_model.py b/model/hed_model.py
index 4c00d8a..6daebf8 100644
--- a/model/hed_model.py
+++ b/model/hed_model.py
@@ -464,7 +464,8 @@ class Registers:
             self.qos_map[access.entry] = data & 0xFFFFFFF
         return OKAY
 
-    def read(self, address):
+    def read(self, address, response_lost=False):
+        # A status read clears both bits, unless an AXI reset drops its response.
         access = decode(address)
         if access.error:
             return SLVERR, 0
@@ -477,7 +478,9 @@ class Registers:
         if access.region == QOS:
             return OKAY, self.qos_map[access.entry]
         if access.region == "status":
-            value, self.status = self.status, 0
+            value = self.status
+            if not response_lost:
+                self.status = 0
             return OKAY, value
         if access.region == "headers_in":
             return OKAY, self.headers_in & COUNT_MASK
diff --git a/rtl/hed_axi_slave.sv b/rtl/hed_axi_slave.sv
index 9efa5f5..463998a 100644
--- a/rtl/hed_axi_slave.sv
+++ b/rtl/hed_axi_slave.sv
@@ -2,7 +2,7 @@
 module hed_axi_slave (
   input  logic        axi_clk,
   input  logic        axi_reset,
-  input  logic        core_reset,
+  input  logic        transfer_stop,  // the core reset, from the datapath's first reset cycle to the engine's last
 
   input  logic        s_axi_awvalid,
   output logic        s_axi_awready,
@@ -33,7 +33,9 @@ module hed_axi_slave (
   output logic [31:0] request_data,
   input  logic        acknowledge_toggle,
   input  logic        result_error,
-  input  logic [31:0] result_data
+  input  logic [31:0] result_data,
+  output logic        response_open,  // an access is taken and its response not yet handshaken
+  output logic        response_lost   // an AXI reset has dropped that response
 );
 
   logic        waiting;
@@ -44,6 +46,8 @@ module hed_axi_slave (
   logic        accept;
   logic        done;
   logic        response_error;
+  logic        busy;
+  logic        handshake;
 
   logic [15:0] address;
   logic        aligned;
@@ -58,8 +62,8 @@ module hed_axi_slave (
   // A write with both address and data goes ahead of a read seen in the same cycle.
   assign idle = !waiting & !s_axi_bvalid & !s_axi_rvalid;
   assign write_seen = s_axi_awvalid & s_axi_wvalid;
-  assign accept_write = idle & !core_reset & write_seen;
-  assign accept_read = idle & !core_reset & !write_seen & s_axi_arvalid;
+  assign accept_write = idle & !transfer_stop & write_seen;
+  assign accept_read = idle & !transfer_stop & !write_seen & s_axi_arvalid;
   assign accept = accept_write | accept_read;
 
   // ADDRESS CHECK
@@ -129,6 +133,19 @@ module hed_axi_slave (
     end
   end
 
+  // OPEN ACCESS
+  // An access is open from its accept to its response handshake. The AXI reset clears the slave's registers but not
+  // this one, which closes one edge later: in that cycle an access still open without a wait or a response has lost
+  // its response, and a handshake at the reset's first edge has not.
+  assign busy = waiting | s_axi_bvalid | s_axi_rvalid;
+  assign handshake = (s_axi_bvalid & s_axi_bready) | (s_axi_rvalid & s_axi_rready);
+
+  always_ff @(posedge axi_clk) begin
+    response_open <= (accept & !axi_reset) | (response_open & busy & !handshake);
+  end
+
+  assign response_lost = response_open & !busy;
+
   assign s_axi_bresp = {response_error, 1'b0};
   assign s_axi_rresp = {response_error, 1'b0};
 
diff --git a/rtl/hed_mem_engine.sv b/rtl/hed_mem_engine.sv
index 6c37156..cc92c44 100644
--- a/rtl/hed_mem_engine.sv
+++ b/rtl/hed_mem_engine.sv
@@ -1,9 +1,11 @@
 // Memory engine on clk: performs AXI accesses in free SRAM cycles and holds the staging and status registers.
 module hed_mem_engine (
   input  logic         clk,
-  input  logic         core_reset,
+  input  logic         engine_reset,   // the core reset, two cycles after the datapath's
   input  logic         axi_reset,
   input  logic         scan_en,
+  input  logic         response_open,  // the slave's access is taken and its response not yet handshaken
+  input  logic         response_lost,  // an AXI reset has dropped that response
 
   input  logic         request_toggle,
   input  logic         request_write,
@@ -70,6 +72,9 @@ module hed_mem_engine (
 
   logic [1:0]        status;
   logic              status_read;
+  logic [1:0]        status_returned;
+  logic              status_open;
+  logic              status_lost;
   logic [31:0]       headers_in;
   logic [31:0]       headers_out;
   logic              errored_sent;
@@ -92,11 +97,11 @@ module hed_mem_engine (
   assign sram_free = (ucode_access & !header_accepted) | (label_access & !label_busy) | (request_qos & !qos_busy);
 
   // SCHEDULE
-  // An access still waiting when the core reset arrives ends with SLVERR and no effect.
+  // An access still waiting when the engine's core reset arrives ends with SLVERR and no effect.
   // The AXI reset drops it without a response, because the AXI side is cleared as well.
   assign pending = (request_toggle != acknowledge_toggle) & !returning;
-  assign active = pending & !core_reset & !axi_reset;
-  assign abort = pending & core_reset & !axi_reset;
+  assign active = pending & !engine_reset & !axi_reset;
+  assign abort = pending & engine_reset & !axi_reset;
   assign perform = active & (!sram_access | sram_free);
   assign timeout = active & sram_access & !sram_free & (wait_count == 10'd1023);
   assign sram_read = perform & sram_access & !request_write;
@@ -174,10 +179,20 @@ module hed_mem_engine (
 
   // STATUS AND COUNTERS
   // Each reset sets its status bit, so the bits are defined once either reset has been applied.
+  // A status read clears both bits, unless an AXI reset drops its response: the bits it returned are kept until its
+  // handshake, and set again if the slave reports the response lost.
   assign status_read = perform & request_register & (request_address[1:0] == 2'd0);
+  assign status_lost = status_open & response_lost;
 
   always_ff @(posedge clk) begin
-    if (core_reset) begin
+    if (status_read) begin
+      status_returned <= status;
+    end
+    status_open <= status_read | (status_open & response_open);
+  end
+
+  always_ff @(posedge clk) begin
+    if (engine_reset | (status_lost & status_returned[0])) begin
       status[0] <= 1'b1;
     end else if (status_read) begin
       status[0] <= 1'b0;
@@ -190,7 +205,7 @@ module hed_mem_engine (
   end
 
   always_ff @(posedge clk) begin
-    if (core_reset) begin
+    if (engine_reset) begin
       headers_in <= '0;
     end else if (header_accepted) begin
       headers_in <= headers_in + 32'd1;
@@ -198,7 +213,7 @@ module hed_mem_engine (
   end
 
   always_ff @(posedge clk) begin
-    if (core_reset) begin
+    if (engine_reset) begin
       headers_out <= '0;
     end else if (header_sent) begin
       headers_out <= headers_out + 32'd1;
@@ -207,12 +222,12 @@ module hed_mem_engine (
 
   // ERRORED HEADERS
   // One register stage carries the collector's errored-header flag across the die, so the count steps in the cycle
-  // after the header leaves. The counter's clock is gated: it runs for a step or a core reset.
+  // after the header leaves. The counter's clock is gated: it runs for a step or the engine's core reset.
   always_ff @(posedge clk) begin
     errored_sent <= header_errored;
   end
 
-  assign errored_enable = core_reset | errored_sent;
+  assign errored_enable = engine_reset | errored_sent;
 
   hed_clock_gate u_errored_gate (
     .clk         (clk),
@@ -223,7 +238,7 @@ module hed_mem_engine (
 
   // The upper half steps on a flag registered with the lower half, so that no carry runs through all 32 bits.
   always_ff @(posedge errored_clock) begin
-    if (core_reset) begin
+    if (engine_reset) begin
       headers_errored <= '0;
       errored_low_full <= 1'b0;
     end else begin
diff --git a/rtl/hed_top.sv b/rtl/hed_top.sv
index a2c6cb2..5588a15 100644
--- a/rtl/hed_top.sv
+++ b/rtl/hed_top.sv
@@ -36,6 +36,11 @@ module hed_top (
 );
 
   logic                core_reset;
+  logic                core_reset_late;
+  logic                engine_reset;
+  logic                transfer_stop;
+  logic                response_open;
+  logic                response_lost;
   logic                axi_reset;
   logic                axi_clk;
   logic [7:0]          tile_rst_n;
@@ -108,6 +113,17 @@ module hed_top (
     .reset     (axi_reset)
   );
 
+  // The logic behind the AXI port (the memory engine with its pending access, counters and status) takes the core
+  // reset two cycles after the datapath, and the slave stops taking accesses from the datapath's first reset cycle to
+  // the engine's last. An access taken before the stop completes its handshake before the engine's reset, and the
+  // engine leaves its reset one cycle after the datapath, so the first header's count step is not lost.
+  always_ff @(posedge clk) begin
+    core_reset_late <= core_reset;
+    engine_reset <= core_reset & core_reset_late;
+  end
+
+  assign transfer_stop = core_reset | core_reset_late;
+
   // One register per tile, placed beside that tile's south pins.
   always_ff @(posedge clk) begin
     for (int tile = 0; tile < 8; tile++) begin
@@ -191,7 +207,7 @@ module hed_top (
   hed_axi_slave u_axi_slave (
     .axi_clk            (axi_clk),
     .axi_reset          (axi_reset),
-    .core_reset         (core_reset),
+    .transfer_stop      (transfer_stop),
     .s_axi_awvalid      (s_axi_awvalid),
     .s_axi_awready      (s_axi_awready),
     .s_axi_awaddr       (s_axi_awaddr),
@@ -220,15 +236,19 @@ module hed_top (
     .request_data       (request_data),
     .acknowledge_toggle (acknowledge_toggle),
     .result_error       (result_error),
-    .result_data        (result_data)
+    .result_data        (result_data),
+    .response_open      (response_open),
+    .response_lost      (response_lost)
   );
 
   // MEMORY ENGINE
   hed_mem_engine u_mem_engine (
     .clk                (clk),
-    .core_reset         (core_reset),
+    .engine_reset       (engine_reset),
     .axi_reset          (axi_reset),
     .scan_en            (scan_en),
+    .response_open      (response_open),
+    .response_lost      (response_lost),
     .request_toggle     (request_toggle),
     .request_write      (request_write),
     .request_error      (request_error),
diff --git a/tb/hed_tb.sv b/tb/hed_tb.sv
index a898dc6..8e1c364 100644
--- a/tb/hed_tb.sv
+++ b/tb/hed_tb.sv
@@ -182,16 +182,18 @@ module hed_tb;
   reset_event_t core_resets [$];
   reset_event_t axi_resets [$];
 
-  // Status bits that must be set, and bits that may be set, at the next status read
-  logic [1:0] status_must;
-  logic [1:0] status_may;
+  // First and last cycle in which the last delivered status read may have been performed
+  longint status_read_first;
+  longint status_read_last;
 
   function automatic longint last_core_release();
     return (core_resets.size() == 0) ? 0 : core_resets[$].release_cycle;
   endfunction
 
   // 0: the slave cannot take a transfer at the axi_clk edge that ends cycle x,
-  // 1: it can, 2: a reset is on its way and either may happen.
+  // 1: it can, 2: an AXI reset is on its way and either may happen. The slave
+  // stops for a core reset from r+2, the datapath's first reset cycle, to r'+2,
+  // the engine's last.
   function automatic int axi_able(longint x);
     int able;
     able = 1;
@@ -200,12 +202,34 @@ module hed_tb;
       if (x >= axi_resets[i].assert_cycle && x < axi_resets[i].assert_cycle + 3) able = 2;
     end
     foreach (core_resets[i]) begin
-      if (x >= core_resets[i].assert_cycle + 2 && x <= core_resets[i].release_cycle + 1) return 0;
-      if (x >= core_resets[i].assert_cycle && x < core_resets[i].assert_cycle + 2) able = 2;
+      if (x >= core_resets[i].assert_cycle + 2 && x <= core_resets[i].release_cycle + 2) return 0;
     end
     return able;
   endfunction
 
+  // STATUS REGISTER
+
+  // A core reset sets status bit 0 at the end of cycle r+4, when the engine
+  // takes it, and an AXI reset sets bit 1 at the end of r+2. The engine
+  // performs no access in either cycle. A status read clears the bits set
+  // before it unless an AXI reset drops its response, so only reads that
+  // were delivered count here.
+  function automatic void status_event(input longint set_cycle, input logic [1:0] bits, input longint first,
+                                       input longint last, inout logic [1:0] must, inout logic [1:0] may);
+    if (set_cycle >= status_read_last && set_cycle <= first) must |= bits;
+    if (set_cycle > status_read_first && set_cycle < last) may |= bits;
+  endfunction
+
+  // Bits that a status read performed in some cycle from first to last must and may return
+  function automatic void status_expect(input longint first, input longint last, output logic [1:0] must,
+                                        output logic [1:0] may);
+    must = 2'b00;
+    may = 2'b00;
+    foreach (core_resets[i]) status_event(core_resets[i].assert_cycle + 4, 2'b01, first, last, must, may);
+    foreach (axi_resets[i]) status_event(axi_resets[i].assert_cycle + 2, 2'b10, first, last, must, may);
+    may |= must;
+  endfunction
+
   function automatic bit in_axi_reset(longint x);
     foreach (axi_resets[i]) begin
       if (x >= axi_resets[i].assert_cycle && x <= axi_resets[i].release_cycle + 3) return 1;
@@ -216,13 +240,13 @@ module hed_tb;
   // ERRORED HEADERS
 
   // First cycle whose errored headers count in a read performed in cycle p.
-  // With early set, a core reset asserted in one of the two cycles before the
-  // synchronized reset acts is taken as acting already.
-  function automatic longint errored_start(longint p, bit early);
+  // The engine clears the counter from cycle r+4 of a core reset, so a read
+  // performed in r+2 or r+3 still returns the count from before it.
+  function automatic longint errored_start(longint p);
     longint start;
     start = 0;
     foreach (core_resets[i]) begin
-      if (core_resets[i].assert_cycle + (early ? 0 : 2) <= p) start = core_resets[i].release_cycle + 2;
+      if (core_resets[i].assert_cycle + 4 <= p) start = core_resets[i].release_cycle + 2;
     end
     return start;
   endfunction
@@ -246,13 +270,11 @@ module hed_tb;
     low = 32'h7FFF_FFFF;
     high = 0;
     for (longint p = first; p <= last; p++) begin
-      for (int early = 0; early < 2; early++) begin
-        start = errored_start(p, early[0]);
-        must = errored_between(start, p - 2);
-        may = errored_between(start, p);
-        if (must < low) low = must;
-        if (may > high) high = may;
-      end
+      start = errored_start(p);
+      must = errored_between(start, p - 2);
+      may = errored_between(start, p);
+      if (must < low) low = must;
+      if (may > high) high = may;
     end
   endfunction
 
@@ -686,6 +708,9 @@ module hed_tb;
   logic        seen_rready;
   longint      bvalid_rise;
   longint      rvalid_rise;
+  longint      read_handshake_cycle;   // last read response handshake at an axi_clk edge, seen by the master or not
+  logic [31:0] read_handshake_data;
+  logic [1:0]  read_handshake_response;
 
   // Previous axi_clk sample, for the protocol checks
   bit          prior_valid;
@@ -706,6 +731,15 @@ module hed_tb;
     return {s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_bresp, s_axi_arready, s_axi_rvalid, s_axi_rresp, s_axi_rdata};
   endfunction
 
+  // The clock gate stays open while the synchronized AXI reset is asserted,
+  // so cycles r+2 to r'+1 of an AXI reset end on axi_clk edges with axi_phase low.
+  function automatic bit axi_reset_edge(longint x);
+    foreach (axi_resets[i]) begin
+      if (x >= axi_resets[i].assert_cycle + 2 && x <= axi_resets[i].release_cycle + 1) return 1;
+    end
+    return 0;
+  endfunction
+
   function automatic bit expected_phase(longint x);
     longint release_cycle;
     release_cycle = 0;
@@ -739,6 +773,11 @@ module hed_tb;
     if (s_axi_bvalid !== 1'b1) bvalid_rise = -1;
     if (s_axi_rvalid === 1'b1 && rvalid_rise < 0) rvalid_rise = cycle;
     if (s_axi_rvalid !== 1'b1) rvalid_rise = -1;
+    if (s_axi_rvalid === 1'b1 && s_axi_rready === 1'b1 && (seen_phase || axi_reset_edge(cycle))) begin
+      read_handshake_cycle = cycle;
+      read_handshake_data = s_axi_rdata;
+      read_handshake_response = s_axi_rresp;
+    end
 
     if (check_axi) begin
       outputs = axi_outputs();
@@ -841,6 +880,7 @@ module hed_tb;
   longint read_launch_cycle;
   longint read_accept_cycle;
   longint read_response_cycle;
+  longint read_reset_handshake;   // handshake of a read that the master let go in an AXI reset
 
   typedef struct {
     logic [15:0] address;
@@ -1142,6 +1182,20 @@ module hed_tb;
     if (decoded.region == REGION_LMAP && decoded.word == 0) label_stage = 'x;
   endfunction
 
+  // The master lets a read go when the AXI reset pin falls, but holds rready
+  // until the reset's first axi_clk edge at the end of cycle r+2, which clears
+  // the response. A handshake at that edge, or at an earlier one after the
+  // master let go, still delivers the response, so a status read there
+  // clears its bits and its data is checked.
+  task automatic read_reset_end(input axi_decode_t decoded, input longint launch);
+    wait_cycle(axi_resets[$].assert_cycle + 3);
+    s_axi_rready = 1'b1;
+    if (read_handshake_cycle >= launch) begin
+      read_reset_handshake = read_handshake_cycle;
+      if (read_handshake_response == 2'b00) check_read_data(decoded, read_handshake_data, launch, read_handshake_cycle - 1);
+    end
+  endtask
+
   task automatic read_transfer(input axi_request_t request, output axi_outcome_t outcome, output logic [31:0] data);
     logic [15:0] address;
     bit          check_response;
@@ -1168,6 +1222,7 @@ module hed_tb;
     if (hold > 0) s_axi_rready = 1'b0;
     launch = cycle;
     read_launch_cycle = cycle;
+    read_reset_handshake = -1;
     due = -1;
     handshake = 0;
     outcome = AXI_NOT_TAKEN;
@@ -1181,11 +1236,7 @@ module hed_tb;
       end
       if (!handshake && axi_rst_n !== 1'b1) begin
         s_axi_arvalid = 1'b0;
-        s_axi_rready = 1'b1;
-        if (decoded.region == REGION_STATUS && !decoded.slverr) begin
-          status_may |= status_must;
-          status_must = 2'b00;
-        end
+        read_reset_end(decoded, launch);
         outcome = AXI_LOST;
         read_busy = 0;
         return;
@@ -1212,11 +1263,7 @@ module hed_tb;
         end
       end
       if (axi_rst_n !== 1'b1) begin
-        s_axi_rready = 1'b1;
-        if (decoded.region == REGION_STATUS && !decoded.slverr) begin
-          status_may |= status_must;
-          status_must = 2'b00;
-        end
+        read_reset_end(decoded, launch);
         outcome = AXI_LOST;
         read_busy = 0;
         return;
@@ -1256,14 +1303,16 @@ module hed_tb;
     int           which;
     int           low;
     int           high;
+    logic [1:0]   must;
+    logic [1:0]   may;
 
     case (decoded.region)
       REGION_STATUS: begin
-        if (data[31:2] !== 30'b0 || (data[1:0] & status_must) !== status_must ||
-            (data[1:0] & ~(status_must | status_may)) !== 2'b00)
-          fail($sformatf("status reads %h, expected bits %b set and %b allowed", data, status_must, status_must | status_may));
-        status_must = 2'b00;
-        status_may = 2'b00;
+        status_expect(handed, when, must, may);
+        if (data[31:2] !== 30'b0 || (data[1:0] & must) !== must || (data[1:0] & ~may) !== 2'b00)
+          fail($sformatf("status reads %h, expected bits %b set and %b allowed", data, must, may));
+        status_read_first = handed;
+        status_read_last = when;
       end
       REGION_COUNT_IN, REGION_COUNT_OUT: ;
       REGION_COUNT_ERROR: begin
@@ -1315,8 +1364,12 @@ module hed_tb;
   // A read asked for during or just after a reset must be taken at the
   // first axi_clk edge at which neither reset holds the port
   task automatic read_after_reset(input logic [15:0] address);
+    logic [31:0] data;
+    read_value_after_reset(address, data);
+  endtask
+
+  task automatic read_value_after_reset(input logic [15:0] address, output logic [31:0] data);
     axi_outcome_t outcome;
-    logic [31:0]  data;
     longint       first;
     axi_read(address, outcome, data);
     first = read_launch_cycle;
@@ -1628,7 +1681,6 @@ module hed_tb;
     @(posedge clk);
     rst_n = 1'b0;
     core_resets.push_back('{cycle, NEVER});
-    status_must |= 2'b01;
     repeat (length) @(posedge clk);
     rst_n = 1'b1;
     core_resets[$].release_cycle = cycle;
@@ -1641,7 +1693,6 @@ module hed_tb;
     @(posedge clk);
     axi_rst_n = 1'b0;
     axi_resets.push_back('{cycle, NEVER});
-    status_must |= 2'b10;
     repeat (length) @(posedge clk);
     axi_rst_n = 1'b1;
     axi_resets[$].release_cycle = cycle;
@@ -2301,9 +2352,11 @@ module hed_tb;
 
   // The reset swept over every cycle of one write and one read, from three
   // cycles before the request to three after the response. A request made
-  // after the reset is asserted must succeed. Otherwise a write took effect
-  // or not as its response says, and where the AXI reset took the response
-  // a later reset must never undo what an earlier one let through.
+  // after the reset is asserted must succeed. With no headers running, a
+  // core reset never ends an access, because the engine performs each one it
+  // is handed by r+2 and takes the reset in r+4. Otherwise a write took
+  // effect or not as its response says, and where the AXI reset took the
+  // response a later reset must never undo what an earlier one let through.
   task automatic reset_sweep(input int kind, input logic [15:0] write_address, input logic [15:0] read_address);
     axi_outcome_t outcome;
     axi_decode_t  decoded;
@@ -2340,8 +2393,9 @@ module hed_tb;
         if (write_outcome != AXI_OKAY || !performed)
           fail($sformatf("write requested after a reset at offset %0d ends with %s", offset, write_outcome.name()));
       end else begin
-        if (kind == 0 && write_outcome != AXI_OKAY && write_outcome != AXI_SLVERR)
-          fail($sformatf("write under a core reset at offset %0d ends with %s", offset, write_outcome.name()));
+        if (kind == 0 && (write_outcome != AXI_OKAY || !performed))
+          fail($sformatf("write under a core reset at offset %0d ends with %s%s", offset, write_outcome.name(),
+                         performed ? "" : " and no effect"));
         if (was_performed && !performed)
           fail($sformatf("write survives a reset at offset %0d but not at offset %0d", offset - 1, offset));
         was_performed = performed;
@@ -2362,7 +2416,7 @@ module hed_tb;
       sweep_outcomes = {sweep_outcomes, outcome_letter(outcome), " "};
       if (reset_first && outcome != AXI_OKAY)
         fail($sformatf("read requested after a reset at offset %0d ends with %s", offset, outcome.name()));
-      if (kind == 0 && outcome != AXI_OKAY && outcome != AXI_SLVERR)
+      if (kind == 0 && outcome != AXI_OKAY)
         fail($sformatf("read under a core reset at offset %0d ends with %s", offset, outcome.name()));
       idle(1);
       expect_read(read_address);
@@ -2383,21 +2437,21 @@ module hed_tb;
     axi_outcome_t outcome;
     axi_outcome_t outcome_late;
     logic [31:0]  data;
-    logic [255:0] old_100;
     logic [255:0] microcode;
     longint       release_cycle;
+    longint       reset_cycle;
 
     load_programs(0, 6, 0, programs);
     load_program(100, random_program());
     load_maps(32);
-    old_100 = latest_value(REGION_UCODE, 100);
     microcode = random_program();
     for (int j = 0; j < 7; j++) expect_write(ucode_address(100, j), microcode[32 * j +: 32]);
     expect_read(16'h9000);
 
-    // Mid traffic, with a starved microcode write: the write ends with
-    // SLVERR, headers go as stated, and a header and a read in the first
-    // cycle after the reset are taken.
+    // Mid traffic, with a starved microcode write. The last header reads the
+    // store in cycle r+2, so the engine performs the write in r+3, before its
+    // own reset, and it ends with OKAY. Headers go as stated, and a header and
+    // a read in the first cycle after the reset are taken.
     traffic_stop = 0;
     fork
       steady_traffic(programs);
@@ -2414,15 +2468,18 @@ module hed_tb;
             axi_read(16'h9000, outcome_late, data);
           end
         join
-        if (outcome != AXI_SLVERR) fail($sformatf("starved write under a core reset ends with %s", outcome.name()));
-        if (write_response_cycle - write_accept_cycle >= 1024) fail("starved write waited out its limit through a core reset");
+        reset_cycle = core_resets[$].assert_cycle;
+        if (outcome != AXI_OKAY) fail($sformatf("starved write under a core reset ends with %s", outcome.name()));
+        if (write_response_cycle < reset_cycle + 5 || write_response_cycle > reset_cycle + 6)
+          fail($sformatf("starved write under a core reset from cycle %0d answered in cycle %0d, expected %0d or %0d",
+                         reset_cycle, write_response_cycle, reset_cycle + 5, reset_cycle + 6));
         pause(100);
         traffic_stop = 1;
       end
     join
     drain();
     read_counters(count_in, count_out);
-    expect_entry(REGION_UCODE, 100, old_100);
+    expect_entry(REGION_UCODE, 100, microcode);
 
     // A raised response stays through a core reset until its handshake
     fork
@@ -2593,6 +2650,202 @@ module hed_tb;
     read_back_all(programs);
   endtask
 
+  // CORE RESET WITH AN ACCESS OFFERED
+
+  // An access offered as rst_n falls in cycle r. The idle slave first sees its
+  // valids at the axi_clk edge ending r + seen, takes it there and completes
+  // the handshake at the next edge. The engine sees it in the cycle after the
+  // accept and performs it there, or after the cycles r+1 to r+busy in which
+  // headers read the QoS map, in any case before it takes the reset in r+4.
+  // The reset length puts an axi_clk edge at the end of r'+2, where the slave
+  // must still take nothing.
+  task automatic access_at_core_reset(input bit is_write, input int seen, input int busy, input int programs [$]);
+    axi_outcome_t outcome;
+    logic [15:0]  address;
+    logic [31:0]  value;
+    logic [31:0]  data;
+    string        what;
+    longint       launch;
+    longint       reset_cycle;
+    longint       accept;
+    longint       handshake;
+    longint       perform;
+    longint       answer;
+    longint       next_accept;
+    int           count;
+
+    address = is_write ? qmap_address(0) : 16'h9004;
+    value = side_rng.bits32();
+    what = $sformatf("%s of %h first seen at the edge ending r%s%s", is_write ? "write" : "read", address, seen ? "+1" : "",
+                     (busy > 0) ? $sformatf(", QoS map busy in r+1 to r+%0d", busy) : "");
+
+    // Headers for a count, then a quiet port
+    burst(3 + rng.below(20), programs, 30, 3);
+    drain();
+    idle(4);
+
+    // Valids on the pins from cycle launch, just after an axi_clk edge
+    do @(posedge clk); while (!axi_edge_now);
+    launch = cycle + 20;
+    reset_cycle = launch + 1 - seen;
+    fork
+      begin
+        wait_cycle(reset_cycle - 1);
+        count = count_in;
+        core_reset(6 - seen);
+      end
+      begin
+        wait_cycle(launch - 1);
+        if (is_write) axi_write(address, value, 4'hF, outcome, 0);
+        else axi_read(address, outcome, data, 0);
+      end
+      begin
+        wait_cycle(reset_cycle - qos_read_offset);
+        for (int i = 0; i < busy; i++) send(8'(programs[0]), make_header(programs[0]));
+        idle(1);
+      end
+    join
+
+    accept = reset_cycle + seen;
+    handshake = is_write ? write_accept_cycle : read_accept_cycle;
+    perform = (accept + 1 > reset_cycle + busy) ? accept + 1 : reset_cycle + busy + 1;
+    answer = accept + 2 * ((perform - accept + 2) / 2) + 1;
+    if (handshake != accept + 2)
+      fail($sformatf("%s: handshake at the edge ending cycle %0d, expected %0d (reset in %0d)",
+                     what, handshake, accept + 2, reset_cycle));
+    if ((is_write ? write_response_cycle : read_response_cycle) != answer)
+      fail($sformatf("%s: response raised in cycle %0d, expected %0d after the engine performs it in %0d (reset in %0d)",
+                     what, is_write ? write_response_cycle : read_response_cycle, answer, perform, reset_cycle));
+    if (outcome != AXI_OKAY) fail($sformatf("%s ends with %s", what, outcome.name()));
+    if (!is_write && outcome == AXI_OKAY && data !== 32'(count))
+      fail($sformatf("%s returns %0d, expected the count from before the reset, %0d", what, data, count));
+
+    // The next access waits for the engine's reset to end
+    read_value_after_reset(address, data);
+    next_accept = read_accept_cycle - 2;
+    $display("%s: handshake at the edge ending %0d, %s, next access accepted at the edge ending %0d (reset %0d to %0d)",
+             what, handshake, outcome.name(), next_accept, reset_cycle, core_resets[$].release_cycle);
+    if (next_accept < core_resets[$].release_cycle + 3)
+      fail($sformatf("%s: next access accepted at the edge ending %0d, in the engine's reset", what, next_accept));
+    if (is_write && outcome == AXI_OKAY && data !== {4'b0, value[27:0]})
+      fail($sformatf("%s: QoS entry 0 reads %h after the reset, expected %h", what, data, {4'b0, value[27:0]}));
+    if (!is_write && data !== 32'h0) fail($sformatf("headers-in counter reads %0d after the reset, expected 0", data));
+  endtask
+
+  task automatic test_reset_core_axi();
+    int programs [$];
+
+    load_program(0, base_program());
+    programs.push_back(0);
+    load_maps(16);
+    expect_read(16'h9000);
+
+    // Quiet datapath
+    for (int seen = 1; seen >= 0; seen--) begin
+      access_at_core_reset(1, seen, 0, programs);
+      access_at_core_reset(0, seen, 0, programs);
+    end
+
+    // QoS map busy in r+1, then in r+1 and r+2
+    access_at_core_reset(1, 0, 1, programs);
+    access_at_core_reset(1, 0, 2, programs);
+    access_at_core_reset(1, 1, 2, programs);
+
+    expect_read(16'h9000);
+    read_back_all(programs);
+    read_counters(count_in, count_out);
+  endtask
+
+  // STATUS READ IN AN AXI RESET
+
+  // A status read whose response is up, with rready low, when the AXI reset
+  // comes. It returns the bits in returned, and the response is lost.
+  task automatic held_status_read(input logic [31:0] returned);
+    axi_outcome_t outcome;
+    logic [31:0]  data;
+    fork
+      axi_read(16'h9000, outcome, data, 1, 100);
+      begin
+        wait (seen_rvalid === 1'b1);
+        if (seen_rdata !== returned) fail($sformatf("held status read returns %h, expected %h", seen_rdata, returned));
+        pause(4);
+        axi_reset(6);
+      end
+    join
+    $display("status read held from cycle %0d, AXI reset %0d to %0d", read_launch_cycle, axi_resets[$].assert_cycle,
+             axi_resets[$].release_cycle);
+    if (outcome != AXI_LOST || read_reset_handshake >= 0) fail("held status response survived the AXI reset");
+  endtask
+
+  // A status read taken at the axi_clk edge that ends cycle r-1 of an AXI
+  // reset. The engine performs it in r and the slave raises the response in
+  // r+2, whose end is the reset's first axi_clk edge. With rready high there
+  // the response is delivered, and with rready low it is lost.
+  task automatic status_read_into_axi_reset(input bit ready);
+    axi_outcome_t outcome;
+    logic [31:0]  data;
+    longint       reset_cycle;
+
+    do @(posedge clk); while (!axi_edge_now);
+    reset_cycle = cycle + 2;
+    fork
+      axi_read(16'h9000, outcome, data, 1, ready ? 0 : 100);
+      begin
+        pause(1);
+        axi_reset(6);
+      end
+      begin
+        wait_cycle(reset_cycle + 2);
+        @(negedge clk);
+        if (s_axi_rvalid !== 1'b1 || s_axi_rdata !== 32'h1)
+          fail($sformatf("status response in cycle r+2 of the AXI reset: rvalid %b, rdata %h, expected 1 and 00000001",
+                         s_axi_rvalid, s_axi_rdata));
+      end
+    join
+    $display("status read requested in cycle %0d with rready %b, AXI reset %0d to %0d, handshake in cycle %0d",
+             read_launch_cycle, ready, axi_resets[$].assert_cycle, axi_resets[$].release_cycle, read_reset_handshake);
+    if (axi_resets[$].assert_cycle != reset_cycle) fail("bench: AXI reset off its cycle");
+    if (outcome != AXI_LOST) fail($sformatf("status read into an AXI reset ends with %s", outcome.name()));
+    if (ready && read_reset_handshake != reset_cycle + 2)
+      fail($sformatf("status response with rready high handshaken in cycle %0d, expected %0d", read_reset_handshake, reset_cycle + 2));
+    if (!ready && read_reset_handshake >= 0) fail("status response with rready low handshaken in the AXI reset");
+  endtask
+
+  task automatic status_after_axi_reset(input logic [31:0] expected, input string what);
+    logic [31:0] data;
+    read_value_after_reset(16'h9000, data);
+    $display("status after %s: %h", what, data);
+    if (data !== expected) fail($sformatf("status after %s reads %h, expected %h", what, data, expected));
+  endtask
+
+  task automatic test_reset_axi_status();
+    expect_read(16'h9000);
+
+    // Held response lost after a core reset
+    core_reset(5);
+    idle(10);
+    held_status_read(32'h1);
+    status_after_axi_reset(32'h3, "a lost status read of 1");
+
+    // Nothing set, so nothing comes back
+    idle(10);
+    held_status_read(32'h0);
+    status_after_axi_reset(32'h2, "a lost status read of 0");
+
+    // Response lost at the reset's first edge
+    core_reset(5);
+    idle(10);
+    status_read_into_axi_reset(0);
+    status_after_axi_reset(32'h3, "a status read lost at the first edge of the AXI reset");
+
+    // Response delivered at that edge
+    core_reset(5);
+    idle(10);
+    status_read_into_axi_reset(1);
+    status_after_axi_reset(32'h2, "a status read delivered at the first edge of the AXI reset");
+    expect_read(16'h9000);
+  endtask
+
   // VECTORS
 
   logic [1023:0] vectors [0:4095];
@@ -2966,6 +3219,8 @@ module hed_tb;
     last_response = -100;
     bvalid_rise = -1;
     rvalid_rise = -1;
+    read_handshake_cycle = -1;
+    read_reset_handshake = -1;
     seen_phase = 0;
     low_half = '0;
     count_in = 0;
@@ -2984,8 +3239,8 @@ module hed_tb;
     traffic_stop = 0;
     qos_all_loaded = 0;
     record_count = 0;
-    status_must = 2'b11;
-    status_may = 2'b00;
+    status_read_first = -1;
+    status_read_last = -1;
     ucode_stage = 'x;
     label_stage = 'x;
     foreach (ucode_mem[i]) ucode_mem[i] = 'x;
@@ -3035,9 +3290,17 @@ module hed_tb;
         test_errcount();
       end
       "starve":     test_starve();
-      "reset_core": test_reset_core();
-      "reset_axi":  test_reset_axi();
+      "reset_core": begin
+        test_reset_core_axi();
+        test_reset_core();
+      end
+      "reset_axi":  begin
+        test_reset_axi_status();
+        test_reset_axi();
+      end
       "reset_both": test_reset_both();
+      "reset_core_axi":   test_reset_core_axi();
+      "reset_axi_status": test_reset_axi_status();
       "vectors":    test_vectors();
       "mix":        test_mix();
       "errcount":   test_errcount();
diff --git a/tests/test_model.py b/tests/test_model.py
index b1eae05..f3430b4 100644
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -538,6 +538,20 @@ def test_status_clears_on_read():
     assert registers.read(0x9000) == (hed.OKAY, 0)
 
 
+def test_status_kept_when_axi_reset_drops_response():
+    registers = hed.Registers()
+    registers.read(0x9000)
+    registers.core_reset()
+    assert registers.read(0x9000, response_lost=True) == (hed.OKAY, 1)
+    registers.axi_reset()
+    assert registers.read(0x9000) == (hed.OKAY, 3)
+
+    assert registers.read(0x9000, response_lost=True) == (hed.OKAY, 0)
+    registers.axi_reset()
+    assert registers.read(0x9000) == (hed.OKAY, 2)
+    assert registers.read(0x9000) == (hed.OKAY, 0)
+
+
 # HEADER COUNTERS
 
 def test_errored_headers_counted():
