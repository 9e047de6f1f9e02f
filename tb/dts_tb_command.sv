// Command port driver

module dts_tb_command
  import dts_tb_pkg::*;
(
  input  logic         clk,
  input  logic         core_level,
  input  int unsigned  core_edge,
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
  int unsigned  errors;

  initial begin
    cmd_valid = 1'b0;
    cmd_data = '0;
    first_edge = 0;
    accepted = 0;
    first_accept_edge = -1;
    busy_cycles = 0;
    after_registration = 1'b0;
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

  // drive one command a cycle and count handshakes
  always @(negedge clk) begin
    if (!core_level) begin
      if (checking && core_edge >= 2 && cmd_ready)
        fail("cmd_ready high in reset");
      pending.delete();
      after_registration = 1'b0;
      first_accept_edge = -1;
      cmd_valid <= 1'b0;
    end else begin
      if (core_edge <= 2 && cmd_ready)
        fail($sformatf("cmd_ready high in cycle %0d after reset", core_edge));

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

      if (pending.size() != 0 && core_edge >= first_edge) begin
        cmd_valid <= 1'b1;
        cmd_data <= pending[0];
        if (cmd_ready) begin
          if (pending[0][3:0] == OPCODE_DATATYPE_2) begin
            after_registration = 1'b1;
            busy_cycles = 0;
          end
          void'(pending.pop_front());
          accepted++;
          if (first_accept_edge < 0)
            first_accept_edge = int'(core_edge);
        end
      end else begin
        cmd_valid <= 1'b0;
      end
    end
  end

endmodule
