// Gather lane

module dts_lane
  import dts_pkg::*;
#(
  parameter int LANES = 4,
  parameter int INDEX = 0,
  localparam int LANE_BITS = $clog2(LANES)
) (
  input  logic                 clk,
  input  logic                 reset_n,
  input  logic                 test_enable,

  // grant and context load
  input  logic                 grant_valid,
  input  logic [LANE_BITS-1:0] grant_lane,
  output logic                 available,
  input  logic                 load_valid,
  input  logic [LANE_BITS-1:0] load_lane,
  input  logic [7:0]           load_message,
  input  logic [6:0]           load_quantum,
  input  context_t             load_context,
  input  descriptor_t          load_descriptor,
  input  logic                 load_uncorrectable,

  // read requests
  output logic                 request_valid,
  input  logic                 request_ready,
  output read_request_t        request,

  // context writeback
  output logic                 writeback_valid,
  input  logic                 writeback_ready,
  output logic                 writeback_more,
  output logic [7:0]           writeback_message,
  output context_t             writeback_context
);

  // walk pattern of a datatype
  typedef struct packed {
    logic [47:0] jump3;
    logic [47:0] jump2;
    logic [47:0] jump1;
    logic [47:0] stride1;
    logic [15:0] final3;
    logic [15:0] final2;
    logic [15:0] final1;
    logic [15:0] block_length;
  } pattern_t;

  // counters at their last position
  typedef struct packed {
    logic element;
    logic level3;
    logic level2;
    logic level1;
  } last_t;

  // walk position and bounds
  typedef struct packed {
    logic [47:0] block_address;
    logic [15:0] block_offset;
    logic [15:0] index3;
    logic [15:0] index2;
    logic [15:0] index1;
    logic [31:0] elements_left;
    logic [15:0] block_left;
    logic [6:0]  line_left;
    logic [12:0] quantum_left;
    last_t       last;
    logic [3:0]  level;
  } walk_t;

  // Keep each count as its last index. Registration rejects a zero count, so the
  // subtraction never wraps.
  function automatic pattern_t pattern_of(input descriptor_t descriptor);
    pattern_t pattern;
    pattern.jump3 = descriptor.jump3;
    pattern.jump2 = descriptor.jump2;
    pattern.jump1 = descriptor.jump1;
    pattern.stride1 = descriptor.stride1;
    pattern.final3 = descriptor.count3 - 16'd1;
    pattern.final2 = descriptor.count2 - 16'd1;
    pattern.final1 = descriptor.count1 - 16'd1;
    pattern.block_length = descriptor.block_length;
    return pattern;
  endfunction

  // pick the stepping level
  function automatic logic [3:0] level_of(input logic last1, input logic last2, input logic last3);
    logic [3:0] level;
    level[0] = !last1;
    level[1] = last1 && !last2;
    level[2] = last1 && last2 && !last3;
    level[3] = last1 && last2 && last3;
    return level;
  endfunction

  logic          load_here;
  logic          loaded;
  logic          grant_here;
  logic          finish;
  logic          promote;
  logic          pending;
  logic          pending_next;
  logic          next_full_next;

  logic          next_full;
  logic [7:0]    next_message;
  logic [6:0]    next_quantum;
  logic          next_uncorrectable;
  context_t      next_context;
  descriptor_t   next_descriptor;
  pattern_t      next_pattern;
  logic [5:0]    next_line_offset;
  logic [6:0]    grant_units;
  logic [6:0]    limit_units;
  logic [6:0]    next_units;
  walk_t         start_walk;
  logic          next_clk;

  logic          current_busy;
  logic [7:0]    current_message;
  logic          current_uncorrectable;
  logic [7:0]    current_datatype;
  logic          current_class;
  logic [6:0]    current_limit;
  pattern_t      current_pattern;
  logic          current_clk;

  walk_t         walk;
  walk_t         walked;
  logic          first_segment;
  logic          walk_clk;

  logic          ends_block;
  logic          ends_line;
  logic          ends_quantum;
  logic          ends_message;
  logic          quantum_done;
  logic [6:0]    segment_length;
  logic [47:0]   step;
  logic [16:0]   step_low;
  logic [31:0]   step_upper;
  logic [31:0]   step_upper_carry;
  logic [47:0]   next_block_address;
  logic [15:0]   index1_next;
  logic [15:0]   index2_next;
  logic [15:0]   index3_next;
  last_t         compared;
  logic [16:0]   segment_low;
  logic [31:0]   address_upper_next;

  logic          segment_want;
  logic          segment_ready;
  logic          fire;
  read_request_t segment;
  logic          writeback_clk;

  // decode grant and load
  assign grant_here = grant_valid && grant_lane == LANE_BITS'(INDEX);
  assign load_here = load_valid && load_lane == LANE_BITS'(INDEX);

  // promote the next slot
  assign finish = fire && quantum_done;
  assign promote = next_full && (!current_busy || finish);

  // track the slots
  assign pending_next = grant_here || (pending && !load_here);
  assign next_full_next = load_here || (next_full && !promote);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pending <= 1'b0;
      next_full <= 1'b0;
      current_busy <= 1'b0;
      available <= 1'b0;
      loaded <= 1'b0;
    end else begin
      pending <= pending_next;
      next_full <= next_full_next;
      current_busy <= promote || (current_busy && !finish);
      available <= !pending_next && !next_full_next;
      loaded <= load_here;
    end
  end

  // Land every load in the next slot. The load arrives late in its cycle, so the walk
  // values are formed here from registers and the slot is promoted one cycle later.
  dts_clock_gate u_next_gate (
    .clk        (clk),
    .enable     (load_here),
    .test_enable(test_enable),
    .gated_clk  (next_clk)
  );

  always_ff @(posedge next_clk) begin
    next_message <= load_message;
    next_quantum <= load_quantum;
    next_context <= load_context;
    next_descriptor <= load_descriptor;
  end

  // The uncorrectable flag follows its load by one cycle. Take it into the next
  // slot then, and straight into the current slot if the load is promoted at once.
  always_ff @(posedge clk) begin
    if (loaded)
      next_uncorrectable <= load_uncorrectable;
  end

  // precompute the walk values
  assign next_pattern = pattern_of(next_descriptor);
  assign next_line_offset = next_context.block_address[5:0] + next_context.block_offset[5:0];
  assign grant_units = quantum_units(next_quantum);
  assign limit_units = quantum_units(next_context.quantum_limit);
  assign next_units = (grant_units < limit_units) ? grant_units : limit_units;

  always_comb begin
    start_walk.block_address = next_context.block_address;
    start_walk.block_offset = next_context.block_offset;
    start_walk.index3 = next_context.index3;
    start_walk.index2 = next_context.index2;
    start_walk.index1 = next_context.index1;
    start_walk.elements_left = next_context.elements_left;
    start_walk.block_left = (next_context.block_offset < next_pattern.block_length)
                          ? next_pattern.block_length - next_context.block_offset
                          : 16'd1;
    start_walk.line_left = 7'd64 - {1'b0, next_line_offset};
    start_walk.quantum_left = {next_units, 6'd0};
    start_walk.last.level1 = next_context.index1 >= next_pattern.final1;
    start_walk.last.level2 = next_context.index2 >= next_pattern.final2;
    start_walk.last.level3 = next_context.index3 >= next_pattern.final3;
    start_walk.last.element = next_context.elements_left == 32'd1;
    start_walk.level = level_of(start_walk.last.level1, start_walk.last.level2, start_walk.last.level3);
  end

  // hold the current quantum
  dts_clock_gate u_current_gate (
    .clk        (clk),
    .enable     (promote),
    .test_enable(test_enable),
    .gated_clk  (current_clk)
  );

  always_ff @(posedge current_clk) begin
    current_message <= next_message;
    current_uncorrectable <= loaded ? load_uncorrectable : next_uncorrectable;
    current_datatype <= next_context.datatype;
    current_class <= next_context.message_class;
    current_limit <= next_context.quantum_limit;
    current_pattern <= next_pattern;
  end

  // find the segment end
  assign ends_block = walk.block_left <= 16'(walk.line_left) && walk.block_left <= 16'(walk.quantum_left);
  assign ends_quantum = walk.quantum_left <= 13'(walk.line_left) && 16'(walk.quantum_left) <= walk.block_left;
  assign ends_line = 16'(walk.line_left) <= walk.block_left && 13'(walk.line_left) <= walk.quantum_left;
  assign ends_message = ends_block && walk.last.level1 && walk.last.level2 && walk.last.level3 && walk.last.element;
  assign quantum_done = ends_quantum || ends_message || current_uncorrectable;

  always_comb begin
    if (ends_block)
      segment_length = walk.block_left[6:0];
    else if (ends_quantum)
      segment_length = walk.quantum_left[6:0];
    else
      segment_length = walk.line_left;
  end

  // select the step
  assign step = (current_pattern.stride1 & {48{walk.level[0]}})
              | (current_pattern.jump1 & {48{walk.level[1]}})
              | (current_pattern.jump2 & {48{walk.level[2]}})
              | (current_pattern.jump3 & {48{walk.level[3]}});

  // Add the step with a carry select on the upper 32 bits. The halves are selected by
  // AND-OR so that synthesis keeps both upper adders.
  assign step_low = {1'b0, walk.block_address[15:0]} + {1'b0, step[15:0]};
  assign step_upper = walk.block_address[47:16] + step[47:16];
  assign step_upper_carry = walk.block_address[47:16] + step[47:16] + 32'd1;
  assign next_block_address = {(step_upper_carry & {32{step_low[16]}}) | (step_upper & {32{!step_low[16]}}),
                               step_low[15:0]};

  // advance the counters
  assign index1_next = walk.last.level1 ? 16'd0 : walk.index1 + 16'd1;
  assign index2_next = !walk.last.level1 ? walk.index2 : walk.last.level2 ? 16'd0 : walk.index2 + 16'd1;
  assign index3_next = !(walk.last.level1 && walk.last.level2) ? walk.index3
                     : walk.last.level3 ? 16'd0
                     : walk.index3 + 16'd1;

  // Compare the counters with >= so that a datatype registered again under a running
  // message cannot walk a counter past its count. Compare the element count before
  // its decrement to keep the subtractor off this path.
  always_comb begin
    compared.level1 = index1_next >= current_pattern.final1;
    compared.level2 = index2_next >= current_pattern.final2;
    compared.level3 = index3_next >= current_pattern.final3;
    compared.element = walk.level[3] ? walk.elements_left == 32'd2 : walk.elements_left == 32'd1;
  end

  // Walk past the segment. The bounds are left stale when the quantum ends, because
  // the next quantum starts from values formed in the next slot.
  always_comb begin
    walked = walk;
    if (ends_block) begin
      walked.block_address = next_block_address;
      walked.block_offset = 16'd0;
      walked.index1 = index1_next;
      walked.index2 = index2_next;
      walked.index3 = index3_next;
      if (walk.level[3])
        walked.elements_left = walk.elements_left - 32'd1;
      walked.block_left = current_pattern.block_length;
      walked.line_left = 7'd64 - {1'b0, next_block_address[5:0]};
      walked.quantum_left = walk.quantum_left - walk.block_left[12:0];
      walked.last = compared;
      walked.level = level_of(compared.level1, compared.level2, compared.level3);
    end else if (ends_line) begin
      walked.block_offset = walk.block_offset + 16'(walk.line_left);
      walked.block_left = walk.block_left - 16'(walk.line_left);
      walked.line_left = 7'd64;
      walked.quantum_left = walk.quantum_left - 13'(walk.line_left);
    end else begin
      walked.block_offset = walk.block_offset + 16'(walk.quantum_left[6:0]);
    end
  end

  // Hold a segment that ends the quantum while the previous writeback still waits,
  // the writeback register keeps one context.
  assign segment_want = current_busy && !(quantum_done && writeback_valid);
  assign fire = segment_want && segment_ready;

  // register the walk
  dts_clock_gate u_walk_gate (
    .clk        (clk),
    .enable     (promote || fire),
    .test_enable(test_enable),
    .gated_clk  (walk_clk)
  );

  always_ff @(posedge walk_clk) begin
    walk <= promote ? start_walk : walked;
    first_segment <= promote;
  end

  // add the block offset
  assign segment_low = {1'b0, walk.block_address[15:0]} + {1'b0, walk.block_offset};
  assign address_upper_next = walk.block_address[47:16] + 32'd1;

  // build the segment
  always_comb begin
    segment.address = {segment_low[16] ? address_upper_next : walk.block_address[47:16], segment_low[15:0]};
    segment.length = current_uncorrectable ? 7'd0 : segment_length;
    segment.message = current_message;
    segment.first = first_segment;
    segment.last_of_quantum = quantum_done;
    segment.last_of_message = ends_message || current_uncorrectable;
    segment.no_read = current_uncorrectable;
  end

  dts_lane_coalescer u_coalescer (
    .clk           (clk),
    .reset_n       (reset_n),
    .test_enable   (test_enable),
    .segment_valid (segment_want),
    .segment_ready (segment_ready),
    .segment       (segment),
    .segment_closes(ends_line || quantum_done),
    .request_valid (request_valid),
    .request_ready (request_ready),
    .request       (request)
  );

  // write back at quantum end
  dts_clock_gate u_writeback_gate (
    .clk        (clk),
    .enable     (finish),
    .test_enable(test_enable),
    .gated_clk  (writeback_clk)
  );

  always_ff @(posedge writeback_clk) begin
    writeback_context.block_address <= walked.block_address;
    writeback_context.block_offset <= walked.block_offset;
    writeback_context.index3 <= walked.index3;
    writeback_context.index2 <= walked.index2;
    writeback_context.index1 <= walked.index1;
    writeback_context.elements_left <= walked.elements_left;
    writeback_context.datatype <= current_datatype;
    writeback_context.message_class <= current_class;
    writeback_context.quantum_limit <= current_limit;
    writeback_message <= current_message;
    writeback_more <= !(ends_message || current_uncorrectable);
  end

  always_ff @(posedge clk) begin
    if (!reset_n)
      writeback_valid <= 1'b0;
    else
      writeback_valid <= finish || (writeback_valid && !writeback_ready);
  end

endmodule
