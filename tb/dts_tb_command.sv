// Command port driver

module dts_tb_command
  import dts_tb_pkg::*;
(
  input  logic         clk,
  input  logic         core_level,
  input  int unsigned  core_edge,
  input  int unsigned  fall_edge,
  input  logic         checking,
  output logic         cmd_valid,
  input  logic         cmd_ready,
  output logic [127:0] cmd_data
);

  timeunit 1ns;
  timeprecision 1ps;

  logic [127:0] pending [$];
  int unsigned  first_edge;
  int unsigned  accepted;
  int           first_accept_edge;
  int unsigned  busy_cycles;
  bit           after_registration;
  int unsigned  starts;
  int unsigned  last_accept_fall;
  bit           wait_fall;
  int unsigned  present_fall;
  bit           fall_seen;
  int unsigned  errors;

  initial begin
    cmd_valid = 1'b0;
    cmd_data = '0;
    first_edge = 0;
    accepted = 0;
    first_accept_edge = -1;
    busy_cycles = 0;
    after_registration = 1'b0;
    starts = 0;
    last_accept_fall = 0;
    wait_fall = 1'b0;
    present_fall = 0;
    fall_seen = 1'b0;
    errors = 0;
  end

  function automatic void fail(input string text);
    errors++;
    $display("%0t ERROR command: %s", $time, text);
  endfunction

  function automatic void push(input logic [127:0] word);
    pending.push_back(word);
  endfunction

  function automatic bit idle();
    return pending.size() == 0;
  endfunction

  // Hold the queued commands until the next core reset falls, then present them
  // from cycle `fall_cycle` of it, while cmd_ready may still be high.
  function automatic void present_in_reset(input int unsigned fall_cycle);
    wait_fall = 1'b1;
    present_fall = fall_cycle;
    fall_seen = 1'b0;
  endfunction

  // Drive one command a cycle and count handshakes. Cycle n of a reset starts at
  // the n-th edge after the first edge that samples rst_n low (fall_edge n), and
  // core_edge counts the same way from the rise (from the fall's edge 2 for a
  // reset of one edge). cmd_ready may stay high in cycles 0 and 1 of a reset, so
  // a command can still be taken there; the reset drops it. It is low from
  // cycle 2 until cycle 2 after the rise, whatever the length of the reset.
  always @(negedge clk) begin
    bit closed;
    bit present;
    closed = fall_edge >= 2 && (!core_level || core_edge <= 2);
    if (wait_fall && fall_edge == 0)
      fall_seen = 1'b1;
    if (checking && closed && cmd_ready) begin
      if (core_level)
        fail($sformatf("cmd_ready high in cycle %0d after reset (cycle %0d of it)", core_edge, fall_edge));
      else
        fail("cmd_ready high in reset");
    end

    // the reset drops every command not taken by cycle 2
    if (fall_edge == 2 || (!core_level && fall_edge >= 2)) begin
      pending.delete();
      after_registration = 1'b0;
      first_accept_edge = -1;
      starts = 0;
      wait_fall = 1'b0;
      fall_seen = 1'b0;
    end

    if (!core_level && (fall_edge >= 2 || !checking)) begin
      cmd_valid <= 1'b0;
    end else begin
      // registration keeps cmd_ready low for at most 64 cycles
      if (after_registration) begin
        if (cmd_ready) begin
          after_registration = 1'b0;
        end else begin
          busy_cycles++;
          if (busy_cycles > 64)
            fail("cmd_ready low for more than 64 cycles after DATATYPE_2");
        end
      end

      present = pending.size() != 0 && (!core_level || core_edge >= first_edge);
      if (wait_fall)
        present = present && fall_seen && fall_edge >= present_fall;
      if (present) begin
        cmd_valid <= 1'b1;
        cmd_data <= pending[0];
        if (cmd_ready) begin
          if (pending[0][3:0] == OPCODE_DATATYPE_2) begin
            after_registration = 1'b1;
            busy_cycles = 0;
          end
          if (pending[0][3:0] == OPCODE_START)
            starts++;
          void'(pending.pop_front());
          accepted++;
          last_accept_fall = fall_edge;
          if (first_accept_edge < 0)
            first_accept_edge = int'(core_edge);
        end
      end else begin
        cmd_valid <= 1'b0;
      end
    end
  end

endmodule
