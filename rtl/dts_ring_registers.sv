// Ring-side registers

module dts_ring_registers
  import dts_pkg::*;
(
  input  logic        clk,
  input  logic        reset_n,

  // register access
  input  logic        access_write,
  input  logic [7:0]  access_address,
  input  logic [31:0] access_write_data,
  output logic [31:0] access_read_data,

  // quanta to the core
  input  logic        core_ready,
  input  logic        quanta_idle,
  output logic        quanta_start,
  output logic [13:0] quanta_held,

  // injection to the core
  input  logic        inject_done,
  output logic        inject_start,
  output logic [16:0] inject_held,

  // counters from the core
  input  logic        counters_load,
  input  logic [79:0] counters_held
);

  logic [6:0]  quantum_0;
  logic [6:0]  quantum_1;
  logic        quanta_write;
  logic        quanta_pending;
  logic        core_ready_seen;
  logic        inject_arm;
  logic [79:0] counters;

  // quantum registers
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      quantum_0 <= 7'(QUANTUM_DEFAULT);
      quantum_1 <= 7'(QUANTUM_DEFAULT);
    end else if (access_write) begin
      if (access_address == REGISTER_QUANTUM_0)
        quantum_0 <= access_write_data[6:0];
      if (access_address == REGISTER_QUANTUM_1)
        quantum_1 <= access_write_data[6:0];
    end
  end

  assign quanta_write = access_write & ((access_address == REGISTER_QUANTUM_0) | (access_address == REGISTER_QUANTUM_1));

  // send both quanta after a write and when the core becomes ready
  // The pending bit resets to 1 so that every ring reset sends the defaults to the core.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      quanta_pending <= 1'b1;
      core_ready_seen <= 1'b1;
    end else begin
      core_ready_seen <= core_ready;
      if (quanta_write | (core_ready & ~core_ready_seen))
        quanta_pending <= 1'b1;
      else if (quanta_start)
        quanta_pending <= 1'b0;
    end
  end

  assign quanta_start = quanta_pending & quanta_idle;

  // hold the quanta for the crossing
  always_ff @(posedge clk) begin
    if (quanta_start)
      quanta_held <= {quantum_1, quantum_0};
  end

  // injection register, writes ignored while armed
  // The fields stay stable while armed, so they are the held data of the crossing.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      inject_arm <= 1'b0;
      inject_held <= '0;
    end else if (access_write & (access_address == REGISTER_INJECT) & ~inject_arm) begin
      inject_arm <= access_write_data[31];
      inject_held <= access_write_data[16:0];
    end else if (inject_done) begin
      inject_arm <= 1'b0;
    end
  end

  assign inject_start = inject_arm;

  // copy the core counters
  // The ring reset clears the copy, so the counters read 0 while the core is
  // still in reset and has not yet sent them.
  always_ff @(posedge clk) begin
    if (!reset_n)
      counters <= '0;
    else if (counters_load)
      counters <= counters_held;
  end

  // read the addressed register
  always_comb begin
    case (access_address)
      REGISTER_ID:
        access_read_data = IDENTIFICATION;
      REGISTER_QUANTUM_0:
        access_read_data = {25'd0, quantum_0};
      REGISTER_QUANTUM_1:
        access_read_data = {25'd0, quantum_1};
      REGISTER_INJECT:
        access_read_data = {inject_arm, 14'd0, inject_held};
      REGISTER_CORRECTED:
        access_read_data = {16'd0, counters[15:0]};
      REGISTER_UNCORRECTABLE:
        access_read_data = {16'd0, counters[31:16]};
      REGISTER_BAD_COMMAND:
        access_read_data = {16'd0, counters[47:32]};
      REGISTER_UNEXPECTED:
        access_read_data = {16'd0, counters[63:48]};
      REGISTER_CREDIT_OVERFLOW:
        access_read_data = {16'd0, counters[79:64]};
      default:
        access_read_data = '0;
    endcase
  end

endmodule
