// Packet builder credit model

module dts_tb_builder (
  input  logic        clk,
  input  logic        core_level,
  input  int unsigned core_edge,
  input  longint      cycle,
  input  logic        pay_valid,
  output logic        crd_valid
);

  timeunit 1ns;
  timeprecision 1ps;

  // settings
  int unsigned entries;
  int unsigned first_edge;
  int unsigned delay_min;
  int unsigned delay_max;
  bit          hold;

  // credits owed to the design and the design's count as seen at the ports
  int unsigned owed;
  int unsigned initial_left;
  longint      returns [$];
  int unsigned count;
  int unsigned overflows;
  int unsigned beats;
  int unsigned credits;
  int unsigned errors;

  initial begin
    entries = 16;
    first_edge = 4;
    delay_min = 1;
    delay_max = 1;
    hold = 1'b0;
    crd_valid = 1'b0;
    owed = 0;
    initial_left = 0;
    count = 0;
    overflows = 0;
    beats = 0;
    credits = 0;
    errors = 0;
  end

  function automatic void fail(input string text);
    errors++;
    $display("%0t ERROR builder: %s", $time, text);
  endfunction

  // return credits beyond the builder's own entries
  function automatic void give(input int unsigned extra);
    owed += extra;
  endfunction

  always @(negedge clk) begin
    bit give_now;
    bit counted;
    int next;

    if (!core_level) begin
      owed = 0;
      initial_left = entries;
      returns.delete();
      count = 0;
      crd_valid <= 1'b0;
    end else begin
      // no beat may leave below two credits
      if (pay_valid && count < 2)
        fail($sformatf("beat sent at a credit count of %0d", count));

      // collect credits of consumed beats
      for (int i = returns.size() - 1; i >= 0; i--) begin
        if (returns[i] <= cycle) begin
          owed++;
          returns.delete(i);
        end
      end
      if (core_edge >= first_edge && initial_left != 0) begin
        owed += initial_left;
        initial_left = 0;
      end

      give_now = owed != 0 && !hold;
      crd_valid <= give_now;
      if (give_now) begin
        owed--;
        credits++;
      end

      // credits count from cycle 3 after reset, and the 8-bit count saturates
      counted = give_now && core_edge >= 3;
      next = int'(count) + (counted ? 1 : 0) - (pay_valid ? 1 : 0);
      if (next > 255) begin
        overflows++;
        next = 255;
      end
      count = next < 0 ? 0 : next;

      if (pay_valid) begin
        beats++;
        returns.push_back(cycle + longint'($urandom_range(delay_max, delay_min)));
      end
    end
  end

endmodule
