// Divide-by-two gate that makes axi_clk from clk, with the phase output for masters on clk.
module hed_clock_div (
  input  logic clk,
  input  logic axi_reset,
  input  logic scan_en,
  input  logic scan_mode,
  output logic axi_clk,
  output logic axi_phase
);

  logic phase;
  logic gate_enable;

  // PHASE
  always_ff @(posedge clk) begin
    if (axi_reset) begin
      phase <= 1'b0;
    end else begin
      phase <= !phase;
    end
  end

  // GATE
  // The gate stays open during the AXI reset so that the AXI registers see an edge in every cycle.
  assign gate_enable = phase | axi_reset | scan_mode;

  hed_clock_gate u_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (axi_clk)
  );

  // PHASE OUTPUT
  // This is a copy of the phase flip-flop, placed beside the pin for the 420 ps output budget.
  always_ff @(posedge clk) begin
    axi_phase <= !axi_reset & !phase;
  end

endmodule
