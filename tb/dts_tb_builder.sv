// Packet builder credit model

module dts_tb_builder (
  input  logic        clk,
  input  logic        core_level,
  input  int unsigned core_edge,
  input  int unsigned fall_edge,
  input  logic        checking,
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

  // one credit in each cycle from probe_first to probe_last of the next core reset
  bit          probe_armed;
  bit          probe_seen;
  int unsigned probe_first;
  int unsigned probe_last;
  int unsigned probe_given;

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
    probe_armed = 1'b0;
    probe_seen = 1'b0;
    probe_first = 0;
    probe_last = 0;
    probe_given = 0;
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

  function automatic void probe_reset(input int unsigned first, input int unsigned last);
    probe_armed = 1'b1;
    probe_seen = 1'b0;
    probe_first = first;
    probe_last = last;
    probe_given = 0;
  endfunction

  // Cycle n of a reset starts at fall_edge n. The design's count is cleared by
  // cycle 3 of a reset, and credits count again from cycle 3 after it rises
  // (core_edge 3, which for a reset of one edge is the fall's cycle 5).
  always @(negedge clk) begin
    bit give_now;
    bit probe_now;
    bit closed;
    bit counted;
    int next;

    closed = fall_edge >= 2 && (!core_level || core_edge <= 2);
    if (probe_armed && fall_edge == 0)
      probe_seen = 1'b1;
    probe_now = probe_armed && probe_seen && fall_edge >= probe_first && fall_edge <= probe_last;
    if (probe_armed && probe_seen && fall_edge >= probe_last)
      probe_armed = 1'b0;

    // no beat may leave below two credits
    if (checking && pay_valid && count < 2)
      fail($sformatf("beat sent at a credit count of %0d", count));

    if (fall_edge >= 2 && (!core_level || fall_edge <= 3 || !checking)) begin
      owed = 0;
      initial_left = entries;
      returns.delete();
      count = 0;
      crd_valid <= probe_now;
      if (probe_now) begin
        probe_given++;
        credits++;
      end
    end else if (!core_level && !checking) begin
      crd_valid <= 1'b0;
    end else begin
      // collect credits of consumed beats
      for (int i = returns.size() - 1; i >= 0; i--) begin
        if (returns[i] <= cycle) begin
          owed++;
          returns.delete(i);
        end
      end
      if (core_level && core_edge >= first_edge && initial_left != 0) begin
        owed += initial_left;
        initial_left = 0;
      end

      give_now = owed != 0 && !hold && !probe_now;
      crd_valid <= give_now || probe_now;
      if (give_now)
        owed--;
      if (give_now || probe_now)
        credits++;
      if (probe_now)
        probe_given++;

      // credits count from cycle 3 after reset, and the 8-bit count saturates
      counted = (give_now || probe_now) && !closed;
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
