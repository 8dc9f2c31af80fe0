// Reset synchronizer with a scan bypass, giving an active-high synchronous reset.
module hed_reset_sync (
  input  logic clk,
  input  logic reset_n,
  input  logic scan_mode,
  output logic reset
);

  logic synced_n;

  hed_sync u_sync (
    .clk      (clk),
    .data_in  (reset_n),
    .data_out (synced_n)
  );

  // Test mode takes the pin straight through so that capture cycles can assert the reset.
  assign reset = scan_mode ? !reset_n : !synced_n;

endmodule
