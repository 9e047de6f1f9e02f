// Receive bus stage

module dts_rx_stage (
  input  logic         clk,
  input  logic [543:0] rx_in,
  output logic [543:0] rx_out
);

  always_ff @(posedge clk) begin
    rx_out <= rx_in;
  end

endmodule
