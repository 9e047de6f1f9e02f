// Reset synchronizer

module dts_reset_sync (
  input  logic clk,
  input  logic reset_in_n,
  input  logic scan_mode,
  output logic reset_out_n
);

  logic synchronized_n;

  dts_sync u_sync (
    .clk(clk),
    .d  (reset_in_n),
    .q  (synchronized_n)
  );

  // take the pin in scan mode so that test controls the reset
  assign reset_out_n = scan_mode ? reset_in_n : synchronized_n;

endmodule
