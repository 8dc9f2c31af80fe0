`timescale 1ns/1ps

// Resets the netlist from an all-X start and checks that no control output is unknown once the reset has taken effect.
module reset_x_top_tb;

  localparam realtime PERIOD = 0.84ns;
  localparam int CORE_RESET_CYCLES = 5;
  localparam int AXI_RESET_CYCLES = 6;
  localparam int SETTLE = 3;               // both resets act on the ports from cycle r + 3
  localparam int AXI_PHASE_FIRST = AXI_RESET_CYCLES + 3;
  localparam int LAST_CYCLE = 48;

  // DESIGN PORTS
  logic         clk = 1'b0;
  logic         rst_n;
  logic         axi_rst_n;
  wire          hdr_out_valid;
  wire  [511:0] hdr_out_data;
  wire  [6:0]   hdr_out_len;
  wire  [6:0]   hdr_out_used;
  wire          hdr_out_error;
  wire          s_axi_awready;
  wire          s_axi_wready;
  wire          s_axi_bvalid;
  wire  [1:0]   s_axi_bresp;
  wire          s_axi_arready;
  wire          s_axi_rvalid;
  wire  [31:0]  s_axi_rdata;
  wire  [1:0]   s_axi_rresp;
  wire          axi_phase;
  wire  [35:0]  scan_out;

  always #(PERIOD / 2) clk = !clk;

  // Payloads are X while their valid is low, so that a design that takes them anyway shows it at its outputs.
  hed_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .axi_rst_n     (axi_rst_n),
    .hdr_in_valid  (1'b0),
    .hdr_in_prog   ('x),
    .hdr_in_data   ('x),
    .hdr_out_valid (hdr_out_valid),
    .hdr_out_data  (hdr_out_data),
    .hdr_out_len   (hdr_out_len),
    .hdr_out_used  (hdr_out_used),
    .hdr_out_error (hdr_out_error),
    .s_axi_awvalid (1'b0),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  ('x),
    .s_axi_wvalid  (1'b0),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   ('x),
    .s_axi_wstrb   ('x),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (1'b1),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (1'b0),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  ('x),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (1'b1),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .axi_phase     (axi_phase),
    .scan_en       (1'b0),
    .scan_mode     (1'b0),
    .scan_in       ('x),
    .scan_out      (scan_out)
  );

  // CHECKS
  // Cycle 0 ends at the first rising edge. Both resets are low from time 0 (r = 0) and each rises at the falling edge
  // of the first cycle after its minimum length. The outputs are sampled at each falling edge.
  reset_x_log log ();

  initial begin
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    for (int cycle = 1; cycle <= LAST_CYCLE; cycle++) begin
      @(negedge clk);
      if (cycle == 1) begin
        $display("START cycle 1: hdr_out_valid %b, hdr_out_error %b, axi_phase %b, s_axi_awready %b, s_axi_bvalid %b",
                 hdr_out_valid, hdr_out_error, axi_phase, s_axi_awready, s_axi_bvalid);
      end
      if (cycle >= SETTLE) begin
        log.known(cycle, "hdr_out_valid", hdr_out_valid, 1'b0);
        log.known(cycle, "hdr_out_error", hdr_out_error, 1'b0);
        log.known(cycle, "hdr_out_data", hdr_out_data, '0);
        log.known(cycle, "hdr_out_len", hdr_out_len, '0);
        log.known(cycle, "hdr_out_used", hdr_out_used, '0);
        log.known(cycle, "s_axi_awready", s_axi_awready, 1'b0);
        log.known(cycle, "s_axi_wready", s_axi_wready, 1'b0);
        log.known(cycle, "s_axi_bvalid", s_axi_bvalid, 1'b0);
        log.known(cycle, "s_axi_arready", s_axi_arready, 1'b0);
        log.known(cycle, "s_axi_rvalid", s_axi_rvalid, 1'b0);
        log.known(cycle, "s_axi_bresp", s_axi_bresp, s_axi_bresp);
        log.known(cycle, "s_axi_rresp", s_axi_rresp, s_axi_rresp);
        log.known(cycle, "axi_phase", axi_phase,
                  cycle >= AXI_PHASE_FIRST && (cycle - AXI_PHASE_FIRST) % 2 == 0);
        log.free(cycle, "s_axi_rdata", $isunknown(s_axi_rdata));
        log.free(cycle, "scan_out", $isunknown(scan_out));
      end
      rst_n = (cycle >= CORE_RESET_CYCLES);
      axi_rst_n = (cycle >= AXI_RESET_CYCLES);
    end
    log.verdict();
    $finish;
  end

endmodule

// The tile alone, reset through its own input register.
module reset_x_tile_tb;

  localparam realtime PERIOD = 0.84ns;
  localparam int RESET_CYCLES = 5;
  localparam int SETTLE = 2;               // the tile's reset register, then the clear
  localparam int ADDRESS_SETTLE = 3;       // the address registers load from the cleared requests
  localparam int LAST_CYCLE = 48;

  // DESIGN PORTS
  logic         clk = 1'b0;
  logic         rst_n;
  wire          lmap_valid;
  wire  [10:0]  lmap_addr;
  wire          qmap_valid;
  wire  [5:0]   qmap_addr;
  wire          hdr_out_valid;
  wire  [511:0] hdr_out_data;
  wire  [6:0]   hdr_out_len;
  wire  [6:0]   hdr_out_used;
  wire          hdr_out_error;
  wire  [3:0]   scan_out;

  always #(PERIOD / 2) clk = !clk;

  hed_tile dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .hdr_in_valid  (1'b0),
    .hdr_in_data   ('x),
    .prog_data     ('x),
    .lmap_valid    (lmap_valid),
    .lmap_addr     (lmap_addr),
    .lmap_data     ('x),
    .qmap_valid    (qmap_valid),
    .qmap_addr     (qmap_addr),
    .qmap_data     ('x),
    .hdr_out_valid (hdr_out_valid),
    .hdr_out_data  (hdr_out_data),
    .hdr_out_len   (hdr_out_len),
    .hdr_out_used  (hdr_out_used),
    .hdr_out_error (hdr_out_error),
    .scan_en       (1'b0),
    .scan_in       ('x),
    .scan_out      (scan_out)
  );

  // CHECKS
  // The tile's data outputs hold their last value while hdr_out_valid is low, and after a reset there is none.
  reset_x_log log ();

  initial begin
    rst_n = 1'b0;
    for (int cycle = 1; cycle <= LAST_CYCLE; cycle++) begin
      @(negedge clk);
      if (cycle == 1) begin
        $display("START cycle 1: hdr_out_valid %b, lmap_valid %b, lmap_addr %h, qmap_valid %b, qmap_addr %h",
                 hdr_out_valid, lmap_valid, lmap_addr, qmap_valid, qmap_addr);
      end
      if (cycle >= SETTLE) begin
        log.known(cycle, "hdr_out_valid", hdr_out_valid, 1'b0);
        log.known(cycle, "lmap_valid", lmap_valid, 1'b0);
        log.known(cycle, "qmap_valid", qmap_valid, 1'b0);
        if (cycle >= ADDRESS_SETTLE) begin
          log.known(cycle, "lmap_addr", lmap_addr, '0);
          log.known(cycle, "qmap_addr", qmap_addr, '0);
        end
        log.free(cycle, "hdr_out_data", $isunknown(hdr_out_data));
        log.free(cycle, "hdr_out_len", $isunknown(hdr_out_len));
        log.free(cycle, "hdr_out_used", $isunknown(hdr_out_used));
        log.free(cycle, "hdr_out_error", $isunknown(hdr_out_error));
        log.free(cycle, "scan_out", $isunknown(scan_out));
      end
      rst_n = (cycle >= RESET_CYCLES);
    end
    log.verdict();
    $finish;
  end

endmodule

// Counts and reports what the benches above see.
module reset_x_log;

  int checked;
  int unknown;
  int wrong;
  string free_name [$];
  int    free_unknown [$];
  int    free_first [$];

  // An output that must be known and equal to its expected value
  function automatic void known(int cycle, string name, logic [511:0] value, logic [511:0] expected);
    checked++;
    if ($isunknown(value)) begin
      unknown++;
      if (unknown <= 20) begin
        $display("UNKNOWN cycle %0d %s = %0h", cycle, name, value);
      end
    end else if (value !== expected) begin
      wrong++;
      if (wrong <= 20) begin
        $display("WRONG cycle %0d %s = %0h, expected %0h", cycle, name, value, expected);
      end
    end
  endfunction

  // An output that the interface lets be unknown here, only counted
  function automatic void free(int cycle, string name, bit is_unknown);
    int slot;

    slot = -1;
    foreach (free_name[index]) begin
      if (free_name[index] == name) begin
        slot = index;
      end
    end
    if (slot < 0) begin
      free_name.push_back(name);
      free_unknown.push_back(0);
      free_first.push_back(-1);
      slot = free_name.size() - 1;
    end
    if (is_unknown) begin
      free_unknown[slot]++;
      if (free_first[slot] < 0) begin
        free_first[slot] = cycle;
      end
    end
  endfunction

  function automatic void verdict();
    foreach (free_name[index]) begin
      if (free_unknown[index] > 0) begin
        $display("ALLOWED %s unknown in %0d cycles, first %0d", free_name[index], free_unknown[index],
                 free_first[index]);
      end else begin
        $display("ALLOWED %s never unknown", free_name[index]);
      end
    end
    $display("%0d samples checked, %0d unknown, %0d wrong", checked, unknown, wrong);
    if (unknown == 0 && wrong == 0) begin
      $display("RESET X PASS");
    end else begin
      $display("RESET X FAIL");
      $error("%0d unknown and %0d wrong control outputs after reset", unknown, wrong);
    end
  endfunction

endmodule
