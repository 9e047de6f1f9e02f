// Register ring unit

module dts_ring (
  input  logic        clk,
  input  logic        core_reset_n,
  input  logic        ring_clk,
  input  logic        ring_reset_n,

  // ring
  input  logic        ring_in_valid,
  input  logic        ring_in_sop,
  input  logic [31:0] ring_in_data,
  output logic        ring_out_valid,
  output logic        ring_out_sop,
  output logic [31:0] ring_out_data,

  // settings to the core
  output logic [6:0]  quantum_0,
  output logic [6:0]  quantum_1,
  output logic        inject_valid,
  output logic [7:0]  inject_first,
  output logic [7:0]  inject_second,
  output logic        inject_double,

  // core events
  input  logic        event_corrected,
  input  logic        event_uncorrectable,
  input  logic        event_bad_command,
  input  logic        event_unexpected,
  input  logic        event_credit_overflow
);

  logic        access_write;
  logic [7:0]  access_address;
  logic [31:0] access_write_data;
  logic [31:0] access_read_data;

  logic        core_ready;
  logic        core_ready_synchronized;

  logic        quanta_start;
  logic        quanta_idle;
  logic        quanta_load;
  logic [13:0] quanta_held;

  logic        inject_start;
  logic        inject_done;
  logic        inject_load;
  logic [16:0] inject_held;

  logic        counters_idle;
  logic        counters_load;
  logic [79:0] counters_held;

  // node on ring_clk
  dts_ring_node u_node (
    .clk              (ring_clk),
    .reset_n          (ring_reset_n),
    .ring_in_valid    (ring_in_valid),
    .ring_in_sop      (ring_in_sop),
    .ring_in_data     (ring_in_data),
    .ring_out_valid   (ring_out_valid),
    .ring_out_sop     (ring_out_sop),
    .ring_out_data    (ring_out_data),
    .access_write     (access_write),
    .access_address   (access_address),
    .access_write_data(access_write_data),
    .access_read_data (access_read_data)
  );

  // registers on ring_clk
  dts_ring_registers u_registers (
    .clk              (ring_clk),
    .reset_n          (ring_reset_n),
    .access_write     (access_write),
    .access_address   (access_address),
    .access_write_data(access_write_data),
    .access_read_data (access_read_data),
    .core_ready       (core_ready_synchronized),
    .quanta_idle      (quanta_idle),
    .quanta_start     (quanta_start),
    .quanta_held      (quanta_held),
    .inject_done      (inject_done),
    .inject_start     (inject_start),
    .inject_held      (inject_held),
    .counters_load    (counters_load),
    .counters_held    (counters_held)
  );

  // core side on clk
  dts_ring_core u_core (
    .clk          (clk),
    .reset_n      (core_reset_n),
    .core_ready   (core_ready),
    .quanta_load  (quanta_load),
    .quanta_held  (quanta_held),
    .quantum_0    (quantum_0),
    .quantum_1    (quantum_1),
    .inject_load  (inject_load),
    .inject_held  (inject_held),
    .inject_valid (inject_valid),
    .inject_first (inject_first),
    .inject_second(inject_second),
    .inject_double(inject_double),
    .events       ({event_credit_overflow, event_unexpected, event_bad_command, event_uncorrectable, event_corrected}),
    .counters_idle(counters_idle),
    .counters_held(counters_held)
  );

  // core ready level to ring_clk
  dts_sync u_core_ready_sync (
    .clk(ring_clk),
    .d  (core_ready),
    .q  (core_ready_synchronized)
  );

  // quanta crossing to clk
  dts_ring_handshake u_quanta_handshake (
    .source_clk         (ring_clk),
    .source_reset_n     (ring_reset_n),
    .source_start       (quanta_start),
    .source_idle        (quanta_idle),
    .source_done        (),
    .destination_clk    (clk),
    .destination_reset_n(core_reset_n),
    .destination_load   (quanta_load)
  );

  // injection crossing to clk
  dts_ring_handshake u_inject_handshake (
    .source_clk         (ring_clk),
    .source_reset_n     (ring_reset_n),
    .source_start       (inject_start),
    .source_idle        (),
    .source_done        (inject_done),
    .destination_clk    (clk),
    .destination_reset_n(core_reset_n),
    .destination_load   (inject_load)
  );

  // counters crossing to ring_clk, repeated without pause
  dts_ring_handshake u_counters_handshake (
    .source_clk         (clk),
    .source_reset_n     (core_reset_n),
    .source_start       (1'b1),
    .source_idle        (counters_idle),
    .source_done        (),
    .destination_clk    (ring_clk),
    .destination_reset_n(ring_reset_n),
    .destination_load   (counters_load)
  );

endmodule
