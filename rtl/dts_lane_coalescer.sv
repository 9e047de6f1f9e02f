// Lane read coalescer

module dts_lane_coalescer
  import dts_pkg::*;
(
  input  logic          clk,
  input  logic          reset_n,
  input  logic          test_enable,

  // segments from the walker
  input  logic          segment_valid,
  output logic          segment_ready,
  input  read_request_t segment,
  input  logic          segment_closes,

  // reads to the issue queue
  output logic          request_valid,
  input  logic          request_ready,
  output read_request_t request
);

  logic          held_valid;
  read_request_t held;
  logic          held_closes;
  logic          held_taken;
  logic          open_valid;
  logic [47:0]   open_address;
  logic [6:0]    open_length;
  logic [7:0]    open_message;
  logic          open_first;
  logic          open_last_of_quantum;
  logic          open_last_of_message;
  logic          open_no_read;
  logic          open_closed;
  read_request_t open;
  logic [5:0]    open_end;
  logic          joins;
  logic          must_send;
  logic          send;
  logic          open_restart;
  read_request_t merged;
  read_request_t outgoing;
  logic          segment_clk;
  logic          open_clk;
  logic          request_clk;

  // hold the incoming segment
  dts_clock_gate u_segment_gate (
    .clk        (clk),
    .enable     (segment_valid && segment_ready),
    .test_enable(test_enable),
    .gated_clk  (segment_clk)
  );

  always_ff @(posedge segment_clk) begin
    held <= segment;
    held_closes <= segment_closes;
  end

  // assemble the open read
  always_comb begin
    open.address = open_address;
    open.length = open_length;
    open.message = open_message;
    open.first = open_first;
    open.last_of_quantum = open_last_of_quantum;
    open.last_of_message = open_last_of_message;
    open.no_read = open_no_read;
  end

  // Join a segment that starts where the open read ends. An open read never reaches
  // its line end, so six bits of end offset are enough.
  assign open_end = open.address[5:0] + open.length[5:0];
  assign joins = open_valid && !open_closed
               && held.address[47:6] == open.address[47:6]
               && held.address[5:0] == open_end;

  // extend the open read
  always_comb begin
    merged = open;
    merged.length = open.length + held.length;
    merged.last_of_quantum = held.last_of_quantum;
    merged.last_of_message = held.last_of_message;
  end

  // decide on a send
  always_comb begin
    if (held_valid && open_valid)
      must_send = !joins || held_closes;
    else if (held_valid)
      must_send = held_closes;
    else
      must_send = open_valid && open_closed;
  end

  // Send only into an empty request register. Waiting for request_ready here would put
  // the issue arbiter in front of the walker enables.
  assign send = must_send && !request_valid;
  assign held_taken = held_valid && (!must_send || !request_valid);
  assign segment_ready = !held_valid || held_taken;

  // pick the read that leaves
  always_comb begin
    if (joins)
      outgoing = merged;
    else if (open_valid)
      outgoing = open;
    else
      outgoing = held;
  end

  // restart the open read
  assign open_restart = held_taken && !joins && (open_valid || !held_closes);

  dts_clock_gate u_open_gate (
    .clk        (clk),
    .enable     (open_restart),
    .test_enable(test_enable),
    .gated_clk  (open_clk)
  );

  always_ff @(posedge open_clk) begin
    open_address <= held.address;
    open_message <= held.message;
    open_first <= held.first;
    open_last_of_quantum <= held.last_of_quantum;
    open_last_of_message <= held.last_of_message;
    open_no_read <= held.no_read;
    open_closed <= held_closes;
  end

  always_ff @(posedge clk) begin
    if (open_restart)
      open_length <= held.length;
    else if (held_taken && joins)
      open_length <= merged.length;
  end

  // register the outgoing read
  dts_clock_gate u_request_gate (
    .clk        (clk),
    .enable     (send),
    .test_enable(test_enable),
    .gated_clk  (request_clk)
  );

  always_ff @(posedge request_clk)
    request <= outgoing;

  // track occupancy
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      held_valid <= 1'b0;
      open_valid <= 1'b0;
      request_valid <= 1'b0;
    end else begin
      held_valid <= (segment_valid && segment_ready) || (held_valid && !held_taken);
      if (held_taken)
        open_valid <= joins ? !held_closes : (open_valid || !held_closes);
      else if (send)
        open_valid <= 1'b0;
      request_valid <= send || (request_valid && !request_ready);
    end
  end

endmodule
