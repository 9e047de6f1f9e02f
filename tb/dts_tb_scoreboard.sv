// Payload scoreboard

module dts_tb_scoreboard
  import dts_tb_pkg::*;
(
  input  logic         clk,
  input  logic         core_level,
  input  int unsigned  core_edge,
  input  int unsigned  fall_edge,
  input  logic         checking,
  input  logic         pay_valid,
  input  logic [511:0] pay_data,
  input  logic [7:0]   pay_msg,
  input  logic         pay_sop,
  input  logic         pay_eop,
  input  logic         pay_last,
  input  logic         pay_err,
  input  logic [6:0]   pay_bytes
);

  timeunit 1ns;
  timeprecision 1ps;

  message_record messages [256];

  // class quanta that a grant may use, bit q for q units
  logic [64:1] allowed [2];

  // quantum on the payload port
  bit              in_quantum;
  int              current;
  int unsigned     quantum_beats;
  longint unsigned quantum_remaining;

  int              quantum_order [$];
  int              last_granted [2];
  int unsigned     errors_allowed;
  int              errored [$];
  int unsigned     started;
  int unsigned     ended;
  int unsigned     cleared;
  longint unsigned beats;
  longint unsigned quanta;
  int unsigned     errors;

  initial begin
    allowed[0] = '0;
    allowed[1] = '0;
    allowed[0][64] = 1'b1;
    allowed[1][64] = 1'b1;
    last_granted[0] = -1;
    last_granted[1] = -1;
    in_quantum = 1'b0;
    current = 0;
    quantum_beats = 0;
    quantum_remaining = 0;
    errors_allowed = 0;
    started = 0;
    ended = 0;
    cleared = 0;
    beats = 0;
    quanta = 0;
    errors = 0;
  end

  function automatic void fail(input string text);
    errors++;
    $display("%0t ERROR payload: %s", $time, text);
  endfunction

  // set the quanta that grants of one class may use from now on
  function automatic void allow_quanta(input bit message_class, input int first_setting, input int second_setting);
    allowed[message_class] = '0;
    allowed[message_class][quantum_units(first_setting)] = 1'b1;
    allowed[message_class][quantum_units(second_setting)] = 1'b1;
  endfunction

  function automatic void start(input int message, input bit message_class, input int limit,
                                input shape_t shape, input longint unsigned base, input longint unsigned elements);
    if (messages[message] != null && messages[message].active)
      fail($sformatf("bench restarts message %0d while it is active", message));
    messages[message] = new(message, message_class, limit, shape, base, elements);
    started++;
  endfunction

  // stop checking the data of a message whose datatype changes under it
  function automatic void loosen(input int message);
    if (messages[message] != null)
      messages[message].loose = 1'b1;
  endfunction

  function automatic bit active(input int message);
    return messages[message] != null && messages[message].active;
  endfunction

  function automatic int active_count();
    int count;
    count = 0;
    for (int message = 0; message < 256; message++)
      if (active(message))
        count++;
    return count;
  endfunction

  function automatic longint unsigned sent(input int message);
    return messages[message] == null ? 0 : messages[message].sent;
  endfunction

  // forget every message at a core reset
  function automatic void clear();
    for (int message = 0; message < 256; message++) begin
      if (active(message)) begin
        messages[message].active = 1'b0;
        cleared++;
      end
    end
    last_granted[0] = -1;
    last_granted[1] = -1;
    in_quantum = 1'b0;
  endfunction

  // largest quantum a message may be granted
  function automatic int quantum_ceiling(input message_record record);
    int ceiling;
    int size;
    ceiling = 0;
    for (int q = 1; q <= 64; q++) begin
      size = q < record.limit ? q : record.limit;
      if (allowed[record.message_class][q] && size > ceiling)
        ceiling = size;
    end
    return ceiling;
  endfunction

  function automatic bit quantum_fits(input message_record record, input int unsigned units,
                                      input bit last, input longint unsigned remaining);
    int size;
    for (int q = 1; q <= 64; q++) begin
      if (allowed[record.message_class][q]) begin
        size = q < record.limit ? q : record.limit;
        if (!last && units == size)
          return 1'b1;
        if (last && record.loose && units <= size)
          return 1'b1;
        if (last && !record.loose && remaining <= 64 * longint'(size))
          return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // the beat that ends a message on an uncorrectable context
  function automatic void check_error_beat(input message_record record);
    if (!(pay_sop && pay_eop && pay_last) || pay_bytes != 0 || pay_data != '0)
      fail($sformatf("error beat of message %0d has sop %0d eop %0d last %0d bytes %0d",
                     record.identifier, pay_sop, pay_eop, pay_last, pay_bytes));
    if (errors_allowed == 0)
      fail($sformatf("message %0d ends on an error that was not injected", record.identifier));
    else
      errors_allowed--;
    record.active = 1'b0;
    record.errored = 1'b1;
    errored.push_back(record.identifier);
    ended++;
    in_quantum = 1'b0;
  endfunction

  function automatic void check_beat();
    message_record record;
    longint unsigned remaining;
    int unsigned expected_bytes;
    logic [7:0] expected_byte;
    logic [9:0] form;

    record = messages[pay_msg];
    if (record == null || !record.active) begin
      fail($sformatf("beat of message %0d, which is not active", pay_msg));
      return;
    end

    // quanta are whole and contiguous
    if (!in_quantum) begin
      if (!pay_sop)
        fail($sformatf("beat of message %0d without pay_sop outside a quantum", pay_msg));
      in_quantum = 1'b1;
      current = int'(pay_msg);
      quantum_beats = 0;
      quantum_remaining = record.total - record.sent;
      quantum_order.push_back(int'(pay_msg));
      last_granted[record.message_class] = int'(pay_msg);
      quanta++;
    end else begin
      if (pay_sop)
        fail($sformatf("pay_sop of message %0d inside a quantum of message %0d", pay_msg, current));
      if (int'(pay_msg) != current)
        fail($sformatf("beat of message %0d inside a quantum of message %0d", pay_msg, current));
    end

    if (pay_err) begin
      check_error_beat(record);
      return;
    end

    // bytes, data and last mark
    remaining = record.total - record.sent;
    if (record.loose) begin
      if (pay_bytes == 7'd0 || pay_bytes > 7'd64 || (!pay_last && pay_bytes != 7'd64))
        fail($sformatf("message %0d beat of %0d bytes", pay_msg, pay_bytes));
    end else begin
      expected_bytes = remaining > 64 ? 64 : int'(remaining);
      if (int'(pay_bytes) != expected_bytes)
        fail($sformatf("message %0d beat of %0d bytes, expected %0d", pay_msg, pay_bytes, expected_bytes));
      for (int i = 0; i < expected_bytes; i++) begin
        expected_byte = record.stream.next();
        if (pay_data[8*i +: 8] !== expected_byte) begin
          fail($sformatf("message %0d byte %0d is %h, expected %h", pay_msg, record.sent + longint'(i),
                         pay_data[8*i +: 8], expected_byte));
          break;
        end
      end
      if (pay_last != (remaining <= 64))
        fail($sformatf("message %0d pay_last %0d with %0d bytes left", pay_msg, pay_last, remaining));
    end
    if (pay_last && !pay_eop)
      fail($sformatf("message %0d pay_last without pay_eop", pay_msg));

    // beats given by the reference model
    if (record.beat_forms.size() != 0) begin
      form = {pay_sop, pay_eop, pay_last, pay_bytes};
      if (form !== record.beat_forms[0])
        fail($sformatf("message %0d beat flags %h, reference %h", pay_msg, form, record.beat_forms[0]));
      if (beat_hash(pay_data, int'(pay_bytes)) != record.beat_hashes[0])
        fail($sformatf("message %0d beat data differs from the reference", pay_msg));
      void'(record.beat_forms.pop_front());
      void'(record.beat_hashes.pop_front());
    end

    record.sent += longint'(pay_bytes);
    quantum_beats++;

    // quantum size against the class quantum and the limit
    if (pay_eop) begin
      if (!quantum_fits(record, quantum_beats, pay_last, quantum_remaining))
        fail($sformatf("message %0d quantum of %0d beats (last %0d, %0d bytes left) fits no class quantum",
                       pay_msg, quantum_beats, pay_last, quantum_remaining));
      in_quantum = 1'b0;
      if (pay_last) begin
        record.active = 1'b0;
        ended++;
        if (record.beat_forms.size() != 0)
          fail($sformatf("message %0d ends %0d beats before the reference", pay_msg, record.beat_forms.size()));
      end
    end else if (quantum_beats >= quantum_ceiling(record)) begin
      fail($sformatf("message %0d quantum runs past %0d beats", pay_msg, quantum_beats));
    end
  endfunction

  // Cycle n of a reset starts at fall_edge n. Beats may still leave in cycles 0
  // to 2 of a reset, and the reset clears every message in cycle 3.
  always @(negedge clk) begin
    if (!core_level && fall_edge >= 3) begin
      if (checking && pay_valid)
        fail("pay_valid high in reset");
    end else if (pay_valid && (core_level || checking)) begin
      beats++;
      check_beat();
    end
    if (fall_edge == 3)
      clear();
  end

endmodule
