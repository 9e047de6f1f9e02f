// Ring core-side registers

module dts_ring_core
  import dts_pkg::*;
(
  input  logic        clk,
  input  logic        reset_n,

  // core ready level
  output logic        core_ready,

  // quanta from the ring
  input  logic        quanta_load,
  input  logic [13:0] quanta_held,
  output logic [6:0]  quantum_0,
  output logic [6:0]  quantum_1,

  // injection from the ring
  input  logic        inject_load,
  input  logic [16:0] inject_held,
  output logic        inject_valid,
  output logic [7:0]  inject_first,
  output logic [7:0]  inject_second,
  output logic        inject_double,

  // counters to the ring
  input  logic [4:0]  events,
  input  logic        counters_idle,
  output logic [79:0] counters_held
);

  localparam int DELAY_BITS = $clog2(CORE_READY_DELAY);

  logic [DELAY_BITS-1:0] ready_count;
  logic [15:0]           counter [5];

  // hold core ready low after every core reset
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ready_count <= '0;
      core_ready <= 1'b0;
    end else if (!core_ready) begin
      ready_count <= ready_count + 1'b1;
      core_ready <= ready_count == DELAY_BITS'(CORE_READY_DELAY - 1);
    end
  end

  // take the quanta
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      quantum_0 <= 7'(QUANTUM_DEFAULT);
      quantum_1 <= 7'(QUANTUM_DEFAULT);
    end else if (quanta_load) begin
      quantum_0 <= quanta_held[6:0];
      quantum_1 <= quanta_held[13:7];
    end
  end

  // take an injection request
  always_ff @(posedge clk) begin
    if (!reset_n)
      inject_valid <= 1'b0;
    else
      inject_valid <= inject_load;
  end

  always_ff @(posedge clk) begin
    if (inject_load) begin
      inject_first <= inject_held[7:0];
      inject_second <= inject_held[15:8];
      inject_double <= inject_held[16];
    end
  end

  // count events, saturating
  always_ff @(posedge clk) begin
    for (int k = 0; k < 5; k++) begin
      if (!reset_n)
        counter[k] <= '0;
      else if (events[k] & ~&counter[k])
        counter[k] <= counter[k] + 1'b1;
    end
  end

  // hold the counters for the crossing
  always_ff @(posedge clk) begin
    if (counters_idle)
      counters_held <= {counter[4], counter[3], counter[2], counter[1], counter[0]};
  end

endmodule
