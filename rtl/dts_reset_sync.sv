// Reset synchronizer
// The synchronized reset is low for as many cycles as the pin was sampled low,
// and for two cycles when the pin was sampled low at a single edge. Units that
// reset on a registered copy of it are then still in reset together with the
// others for one cycle, so no state one register deep outlives a short pulse.
// The rise of every reset of two or more edges is left where it is.

module dts_reset_sync (
  input  logic clk,
  input  logic reset_in_n,
  input  logic scan_mode,
  output logic reset_out_n
);

  logic synchronized_n;
  logic synchronized_q_n;
  logic extend;

  dts_sync u_sync (
    .clk(clk),
    .d  (reset_in_n),
    .q  (synchronized_n)
  );

  // extend a reset that was low for one cycle by one more
  always_ff @(posedge clk) begin
    synchronized_q_n <= synchronized_n;
    extend <= ~synchronized_n & synchronized_q_n;
  end

  // take the pin in scan mode so that test controls the reset
  assign reset_out_n = scan_mode ? reset_in_n : synchronized_n & ~extend;

endmodule
