// Request and acknowledge crossing

module dts_ring_handshake (
  // sending side
  input  logic source_clk,
  input  logic source_reset_n,
  input  logic source_start,
  output logic source_idle,
  output logic source_done,

  // receiving side
  input  logic destination_clk,
  input  logic destination_reset_n,
  output logic destination_load
);

  logic request;
  logic request_synchronized;
  logic acknowledge;
  logic acknowledge_synchronized;

  // raise the request, drop it once acknowledged
  always_ff @(posedge source_clk) begin
    if (!source_reset_n)
      request <= 1'b0;
    else if (source_start & source_idle)
      request <= 1'b1;
    else if (source_done)
      request <= 1'b0;
  end

  // A new request waits until the old acknowledge has fallen, so a reset on either side loses no transfer.
  assign source_idle = ~request & ~acknowledge_synchronized;
  assign source_done = request & acknowledge_synchronized;

  dts_sync u_request_sync (
    .clk(destination_clk),
    .d  (request),
    .q  (request_synchronized)
  );

  // acknowledge follows the request, load on its rising edge
  always_ff @(posedge destination_clk) begin
    if (!destination_reset_n)
      acknowledge <= 1'b0;
    else
      acknowledge <= request_synchronized;
  end

  assign destination_load = request_synchronized & ~acknowledge;

  dts_sync u_acknowledge_sync (
    .clk(source_clk),
    .d  (acknowledge),
    .q  (acknowledge_synchronized)
  );

endmodule
