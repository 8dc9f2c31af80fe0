`timescale 1ns/1ps

// Shifts pseudo-random bits through every chain at once and checks each output against its delayed input.
module scan_shift_check #(
  parameter int WIDTH = 4
) (
  input  logic             clk,
  output logic [WIDTH-1:0] scan_in,
  input  wire  [WIDTH-1:0] scan_out
);

  // CHAIN TABLE
  // One line a chain, written by scripts/scan_chains.py: index, length, 1 where the chain inverts.
  string chain_file;
  int    length [WIDTH];
  bit    invert [WIDTH];
  int    extra;
  int    longest;
  int    cycles;

  task automatic read_chains();
    int file;
    int index;
    int chain_length;
    int chain_invert;
    int lines;

    if (!$value$plusargs("chains=%s", chain_file)) begin
      $fatal(1, "no +chains=FILE");
    end
    file = $fopen(chain_file, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", chain_file);
    end
    while ($fscanf(file, "%d %d %d", index, chain_length, chain_invert) == 3) begin
      if (index < 0 || index >= WIDTH) begin
        $fatal(1, "%s names chain %0d of %0d", chain_file, index, WIDTH);
      end
      length[index] = chain_length;
      invert[index] = chain_invert[0];
      lines++;
    end
    $fclose(file);
    if (lines != WIDTH) begin
      $fatal(1, "%s holds %0d chains, the bench has %0d", chain_file, lines, WIDTH);
    end
  endtask

  // STIMULUS AND COMPARISON
  bit [WIDTH-1:0] sent [];
  int compared [WIDTH];
  int mismatches [WIDTH];
  int unknowns [WIDTH];
  int first_miss [WIDTH];

  initial begin
    read_chains();
    if (!$value$plusargs("extra=%d", extra)) begin
      extra = 256;
    end
    longest = 0;
    foreach (length[chain]) begin
      longest = (length[chain] > longest) ? length[chain] : longest;
      first_miss[chain] = -1;
    end
    cycles = longest + extra;
    sent = new[cycles + 1];
    foreach (sent[cycle]) begin
      bit [WIDTH-1:0] bits;
      for (int chain = 0; chain < WIDTH; chain++) begin
        bits[chain] = $urandom();
      end
      sent[cycle] = bits;
    end

    // Bit m is driven at the falling edge that opens cycle m and taken at the next rising edge, so a chain of
    // length L shows it at the falling edge of cycle m + L.
    scan_in = sent[0];
    for (int cycle = 1; cycle <= cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < WIDTH; chain++) begin
        if (cycle >= length[chain]) begin
          bit [WIDTH-1:0] bits;
          logic           expected;
          bits = sent[cycle - length[chain]];
          expected = bits[chain] ^ invert[chain];
          compared[chain]++;
          if ($isunknown(scan_out[chain])) begin
            unknowns[chain]++;
          end
          if (scan_out[chain] !== expected) begin
            mismatches[chain]++;
            if (first_miss[chain] < 0) begin
              first_miss[chain] = cycle;
            end
          end
        end
      end
      scan_in = sent[cycle];
    end

    report();
    $finish;
  end

  // VERDICT
  task automatic report();
    int failed;
    int flops;

    for (int chain = 0; chain < WIDTH; chain++) begin
      flops += length[chain];
      failed += (mismatches[chain] != 0 || compared[chain] == 0);
      $display("CHAIN %0d length %0d %s compared %0d mismatches %0d unknown %0d first_miss %0d %s", chain,
               length[chain], invert[chain] ? "inverting" : "non-inverting", compared[chain], mismatches[chain],
               unknowns[chain], first_miss[chain], (mismatches[chain] == 0 && compared[chain] > 0) ? "pass" : "FAIL");
    end
    $display("%0d chains, %0d flip-flops, longest %0d, %0d shift cycles", WIDTH, flops, longest, cycles);
    if (failed == 0) begin
      $display("SCAN SHIFT PASS");
    end else begin
      $display("SCAN SHIFT FAIL %0d of %0d chains", failed, WIDTH);
      $error("%0d chains failed", failed);
    end
  endtask

endmodule

// The tile alone: its four chains with scan_en held high.
module scan_shift_tile_tb;

  localparam realtime PERIOD = 10ns;

  logic       clk = 1'b0;
  logic [3:0] scan_in;
  wire  [3:0] scan_out;

  always #(PERIOD / 2) clk = !clk;

  hed_tile dut (
    .clk           (clk),
    .rst_n         (1'b1),
    .hdr_in_valid  (1'b0),
    .hdr_in_data   ('0),
    .prog_data     ('0),
    .lmap_valid    (),
    .lmap_addr     (),
    .lmap_data     ('0),
    .qmap_valid    (),
    .qmap_addr     (),
    .qmap_data     ('0),
    .hdr_out_valid (),
    .hdr_out_data  (),
    .hdr_out_len   (),
    .hdr_out_used  (),
    .hdr_out_error (),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  scan_shift_check #(
    .WIDTH (4)
  ) u_check (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule

// The top with its eight tiles: all 36 chains, in test mode with both resets held off.
module scan_shift_top_tb;

  localparam realtime PERIOD = 10ns;

  logic        clk = 1'b0;
  logic [35:0] scan_in;
  wire  [35:0] scan_out;

  always #(PERIOD / 2) clk = !clk;

  hed_top dut (
    .clk           (clk),
    .rst_n         (1'b1),
    .axi_rst_n     (1'b1),
    .hdr_in_valid  (1'b0),
    .hdr_in_prog   ('0),
    .hdr_in_data   ('0),
    .hdr_out_valid (),
    .hdr_out_data  (),
    .hdr_out_len   (),
    .hdr_out_used  (),
    .hdr_out_error (),
    .s_axi_awvalid (1'b0),
    .s_axi_awready (),
    .s_axi_awaddr  ('0),
    .s_axi_wvalid  (1'b0),
    .s_axi_wready  (),
    .s_axi_wdata   ('0),
    .s_axi_wstrb   ('0),
    .s_axi_bvalid  (),
    .s_axi_bready  (1'b1),
    .s_axi_bresp   (),
    .s_axi_arvalid (1'b0),
    .s_axi_arready (),
    .s_axi_araddr  ('0),
    .s_axi_rvalid  (),
    .s_axi_rready  (1'b1),
    .s_axi_rdata   (),
    .s_axi_rresp   (),
    .axi_phase     (),
    .scan_en       (1'b1),
    .scan_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  scan_shift_check #(
    .WIDTH (36)
  ) u_check (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
