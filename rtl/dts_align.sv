// In-order drain and byte alignment

module dts_align
  import dts_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                     clk,
  input  logic                     reset_n,
  input  logic                     test_enable,
  input  logic                     order_push,
  input  logic [$clog2(LANES)-1:0] order_lane,
  output logic                     order_full,
  input  logic                     issue_valid,
  input  logic [8:0]               issue_tag,
  input  logic                     issue_last_of_quantum,
  input  logic [TAGS-1:0]          tag_arrived,
  output logic                     drain_valid,
  output logic [8:0]               drain_tag,
  input  logic [511:0]             drain_data,
  output logic                     record_read_valid,
  output logic [8:0]               record_read_tag,
  input  read_record_t             record_read_data,
  output logic                     tag_free_valid,
  output logic [8:0]               tag_free_tag,
  output logic                     beat_valid,
  output beat_t                    beat,
  input  logic [7:0]               payload_stall
);

  localparam int LANE_BITS = $clog2(LANES);
  localparam int LANE_TAGS = TAGS / LANES;
  localparam int POINTER_BITS = $clog2(LANE_TAGS);
  localparam int ORDER_BITS = $clog2(ORDER_DEPTH);
  localparam int FRONT_DEPTH = 4;
  localparam int SLICES = 8;
  localparam int BYTES = 64;

  // describe a piece in the front slots
  typedef struct packed {
    logic [5:0] fill;
    logic [6:0] length;
    logic [7:0] message;
    logic       last_of_quantum;
    logic       last_of_message;
    logic       no_read;
  } piece_t;

  // describe a piece after the 16-byte stage
  typedef struct packed {
    logic [5:0] fill;
    logic [6:0] total;
    logic [7:0] message;
    logic       last_of_quantum;
    logic       last_of_message;
    logic       no_read;
  } stage_t;

  // rotate a lane's flags down by one tag
  function automatic logic [LANE_TAGS-1:0] rotate_down(input logic [LANE_TAGS-1:0] flags);
    return {flags[0], flags[LANE_TAGS-1:1]};
  endfunction

  // rotate the bytes up by an amount
  function automatic logic [511:0] rotate_bytes(input logic [511:0] data, input int unsigned amount);
    return (data << (8 * amount)) | (data >> (512 - 8 * amount));
  endfunction

  // rotate the bytes whose select is set
  function automatic logic [511:0] rotate_selected(input logic [511:0] data, input int unsigned amount,
                                                   input logic [BYTES-1:0] select);
    logic [511:0] moved;
    moved = rotate_bytes(data, amount);
    for (int index = 0; index < BYTES; index++)
      rotate_selected[8*index +: 8] = select[index] ? moved[8*index +: 8] : data[8*index +: 8];
  endfunction

  logic reset_q;

  logic [LANE_BITS-1:0]  order_lanes [ORDER_DEPTH];
  logic [ORDER_BITS-1:0] order_head;
  logic [ORDER_BITS-1:0] order_tail;
  logic [ORDER_BITS:0]   order_count;
  logic [ORDER_BITS:0]   order_count_next;
  logic                  order_pop;
  logic [LANE_BITS-1:0]  head_lane;

  logic [TAGS-1:0]         last_of_quantum;
  logic [LANES-1:0]        lane_ready;
  logic [LANES-1:0]        lane_last;
  logic [8:0]              lane_tag [LANES];
  logic                    drain_now;

  logic       drain_valid_q;
  logic [8:0] drain_tag_q;
  logic       read_valid_q;
  logic [8:0] read_tag_q;
  logic       piece_valid_q;
  logic [8:0] piece_tag_q;

  logic [2:0] front_count;
  logic       front_room;
  logic       front_pop;

  logic [5:0]   fill_front;
  logic [5:0]   piece_fill;
  logic [5:0]   piece_rotate;
  piece_t       piece;

  logic [2:0]             slot_write;
  logic [2:0]             slot_read;
  logic                   slot_waiting;
  logic [511:0]           slot_data [FRONT_DEPTH];
  piece_t                 slot_piece [FRONT_DEPTH];
  logic [5:0]             slot_rotate [FRONT_DEPTH];
  logic [511:0]           head_data;
  logic [BYTES-1:0]       select_32;
  logic [BYTES-1:0]       select_16;
  logic [BYTES-1:0]       select_8;
  logic [BYTES-1:0]       select_4;
  logic [BYTES-1:0]       select_2;
  logic [BYTES-1:0]       select_1;
  piece_t                 head_piece;
  logic [511:0]           head_shifted;

  logic               middle_valid;
  stage_t             middle;
  logic [511:0]       middle_data;
  logic [511:0]       rotated;
  logic [511:0]       accumulator;
  logic [511:0]       beat_data;
  logic               remainder_q;
  logic               sop_pending;
  logic               emit;
  logic               split;
  logic [5:0]         accumulator_limit;
  logic [6:0]         rotated_limit;
  logic [BYTES-1:0]   use_accumulator;
  logic [BYTES-1:0]   use_rotated;
  logic [SLICES-1:0]  slice_merge;
  logic [SLICES-1:0]  slice_finish;
  logic [SLICES-1:0]  slice_load;

  // register the reset
  always_ff @(posedge clk)
    reset_q <= ~reset_n;

  // queue the granted lanes
  always_ff @(posedge clk) begin
    if (order_push)
      order_lanes[order_tail] <= order_lane;
  end

  assign head_lane = order_lanes[order_head];
  assign order_pop = drain_now & lane_last[head_lane];
  assign order_count_next = order_count + (ORDER_BITS + 1)'(order_push) - (ORDER_BITS + 1)'(order_pop);

  // Raise full with three entries still free, since two grants can be on their
  // way when the scheduler sees it.
  always_ff @(posedge clk) begin
    if (reset_q) begin
      order_head <= '0;
      order_tail <= '0;
      order_count <= '0;
      order_full <= 1'b0;
    end else begin
      order_head <= order_head + ORDER_BITS'(order_pop);
      order_tail <= order_tail + ORDER_BITS'(order_push);
      order_count <= order_count_next;
      order_full <= order_count_next > (ORDER_BITS + 1)'(ORDER_DEPTH - 3);
    end
  end

  // record the last-of-quantum flags
  always_ff @(posedge clk) begin
    if (issue_valid)
      last_of_quantum[issue_tag] <= issue_last_of_quantum;
  end

  // Look up the arrived and last-of-quantum flags one cycle ahead, at the
  // pointer and the tag after it, so that the 128-way lookups stay out of the
  // drain loop. A lane that drained in the last cycle uses the second pair.
  for (genvar lane = 0; lane < LANES; lane++) begin : gen_lane
    logic [LANE_TAGS-1:0]    lane_arrived;
    logic [LANE_TAGS-1:0]    lane_quantum_end;
    logic [LANE_TAGS-1:0]    following_arrived;
    logic [LANE_TAGS-1:0]    following_quantum_end;
    logic [POINTER_BITS-1:0] pointer;
    logic                    advanced;
    logic [1:0]              arrived_q;
    logic [1:0]              last_q;
    logic                    lane_drain;

    assign lane_arrived = tag_arrived[lane*LANE_TAGS +: LANE_TAGS];
    assign lane_quantum_end = last_of_quantum[lane*LANE_TAGS +: LANE_TAGS];
    assign following_arrived = rotate_down(lane_arrived);
    assign following_quantum_end = rotate_down(lane_quantum_end);
    assign lane_drain = drain_now & (head_lane == LANE_BITS'(lane));

    always_ff @(posedge clk) begin
      if (reset_q) begin
        pointer <= '0;
        advanced <= 1'b0;
        arrived_q <= '0;
      end else begin
        if (lane_drain)
          pointer <= (pointer == POINTER_BITS'(LANE_TAGS - 1)) ? '0 : pointer + 1'b1;
        advanced <= lane_drain;
        arrived_q <= {following_arrived[pointer], lane_arrived[pointer]};
      end
    end

    always_ff @(posedge clk)
      last_q <= {following_quantum_end[pointer], lane_quantum_end[pointer]};

    assign lane_ready[lane] = advanced ? arrived_q[1] : arrived_q[0];
    assign lane_last[lane] = advanced ? last_q[1] : last_q[0];
    assign lane_tag[lane] = 9'(lane * LANE_TAGS) + 9'(pointer);
  end

  // Drain only while the front can hold every piece already asked for, so
  // that a stall never loses data read from staging.
  assign front_room = (front_count != 3'(FRONT_DEPTH)) | front_pop;
  assign drain_now = (order_count != '0) & lane_ready[head_lane] & front_room;

  // register the drain and record requests
  always_ff @(posedge clk) begin
    if (reset_q) begin
      drain_valid_q <= 1'b0;
      read_valid_q <= 1'b0;
      piece_valid_q <= 1'b0;
      front_count <= '0;
    end else begin
      drain_valid_q <= drain_now;
      read_valid_q <= drain_valid_q;
      piece_valid_q <= read_valid_q;
      front_count <= front_count + 3'(drain_now) - 3'(front_pop);
    end
  end

  always_ff @(posedge clk) begin
    drain_tag_q <= lane_tag[head_lane];
    read_tag_q <= drain_tag_q;
    piece_tag_q <= read_tag_q;
  end

  assign drain_valid = drain_valid_q;
  assign drain_tag = drain_tag_q;
  assign record_read_valid = drain_valid_q;
  assign record_read_tag = drain_tag_q;
  assign tag_free_valid = piece_valid_q;
  assign tag_free_tag = piece_tag_q;

  // place the piece
  assign piece_fill = record_read_data.first ? '0 : fill_front;
  assign piece_rotate = piece_fill - record_read_data.line_offset;

  always_comb begin
    piece.fill = piece_fill;
    piece.length = record_read_data.length;
    piece.message = record_read_data.message;
    piece.last_of_quantum = record_read_data.last_of_quantum;
    piece.last_of_message = record_read_data.last_of_message;
    piece.no_read = record_read_data.no_read;
  end

  // advance the fill position
  always_ff @(posedge clk) begin
    if (reset_q)
      fill_front <= '0;
    else if (piece_valid_q)
      fill_front <= piece_fill + piece.length[5:0];
  end

  // fill the front slots
  always_ff @(posedge clk) begin
    if (reset_q) begin
      slot_write <= '0;
      slot_read <= '0;
    end else begin
      slot_write <= slot_write + 3'(piece_valid_q);
      slot_read <= slot_read + 3'(front_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (piece_valid_q) begin
      slot_piece[slot_write[1:0]] <= piece;
      slot_rotate[slot_write[1:0]] <= piece_rotate;
    end
  end

  // Take the staging read into a front slot unrotated, because the rotate
  // amount comes from the record read of the same cycle. The 32-byte stage
  // then runs with the 16-byte one on the slot read.
  for (genvar slot = 0; slot < FRONT_DEPTH; slot++) begin : gen_slot
    logic         slot_clock;
    logic [511:0] held;

    dts_clock_gate u_clock_gate (
      .clk        (clk),
      .enable     (piece_valid_q && slot_write[1:0] == 2'(slot)),
      .test_enable(test_enable),
      .gated_clk  (slot_clock)
    );

    always_ff @(posedge slot_clock)
      held <= drain_data;

    assign slot_data[slot] = held;
  end

  // read the head slot and rotate by 32 and 16 bytes
  assign slot_waiting = slot_write != slot_read;
  assign head_piece = slot_piece[slot_read[1:0]];
  assign head_shifted = rotate_selected(rotate_selected(head_data, 32, select_32), 16, select_16);
  assign front_pop = slot_waiting & (~middle_valid | slice_finish[0]);

  always_ff @(posedge clk) begin
    if (reset_q)
      middle_valid <= 1'b0;
    else if (front_pop)
      middle_valid <= 1'b1;
    else if (slice_finish[0])
      middle_valid <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (front_pop) begin
      middle.fill <= head_piece.fill;
      middle.total <= 7'(head_piece.fill) + head_piece.length;
      middle.message <= head_piece.message;
      middle.last_of_quantum <= head_piece.last_of_quantum;
      middle.last_of_message <= head_piece.last_of_message;
      middle.no_read <= head_piece.no_read;
    end
  end

  // rotate by 8, 4, 2 and 1 bytes
  always_comb begin
    rotated = middle_data;
    rotated = rotate_selected(rotated, 8, select_8);
    rotated = rotate_selected(rotated, 4, select_4);
    rotated = rotate_selected(rotated, 2, select_2);
    rotated = rotate_selected(rotated, 1, select_1);
  end

  // A piece that ends a message past a beat boundary leaves two beats: the full
  // one first, then the remainder from the accumulator in the next cycle.
  assign emit = middle.no_read | middle.total[6] | middle.last_of_quantum;
  assign split = ~middle.no_read & middle.last_of_quantum & (middle.total > 7'd64);

  // select bytes from the accumulator or the rotated piece
  assign accumulator_limit = remainder_q ? middle.total[5:0] : middle.fill;
  assign rotated_limit = (remainder_q | middle.no_read) ? 7'd0 : (middle.total[6] ? 7'd64 : middle.total);

  always_comb begin
    for (int index = 0; index < BYTES; index++) begin
      use_accumulator[index] = 6'(index) < accumulator_limit;
      use_rotated[index] = !use_accumulator[index] && 7'(index) < rotated_limit;
    end
  end

  // Hold each 64-bit slice on its own stall copy, and give it its own copies
  // of the slot pointer and rotate amounts, so that no select spans the
  // datapath.
  for (genvar slice = 0; slice < SLICES; slice++) begin : gen_slice
    logic                   slice_clock;
    logic [63:0]            held;
    logic [FRONT_DEPTH-1:0] head_slot;
    logic [63:0]            head_slice;
    logic [5:0]             head_rotate;
    logic [3:0]             rotate_low;

    assign slice_merge[slice] = middle_valid & ~remainder_q & (~emit | ~payload_stall[slice]);
    assign slice_finish[slice] = (slice_merge[slice] & ~split) | (middle_valid & remainder_q & ~payload_stall[slice]);
    assign slice_load[slice] = slot_waiting & (~middle_valid | slice_finish[slice]);

    // Keep the head slot one-hot, so that each pointer flop drives only its
    // own slot's bytes of the slice.
    always_ff @(posedge clk) begin
      if (reset_q)
        head_slot <= FRONT_DEPTH'(1);
      else if (slice_load[slice])
        head_slot <= {head_slot[FRONT_DEPTH-2:0], head_slot[FRONT_DEPTH-1]};
    end

    // read the head slot of this slice
    always_comb begin
      head_slice = '0;
      head_rotate = '0;
      for (int slot = 0; slot < FRONT_DEPTH; slot++) begin
        head_slice = head_slice | ({64{head_slot[slot]}} & slot_data[slot][64*slice +: 64]);
        head_rotate = head_rotate | ({6{head_slot[slot]}} & slot_rotate[slot]);
      end
    end

    assign head_data[64*slice +: 64] = head_slice;
    assign select_32[8*slice +: 8] = {8{head_rotate[5]}};
    assign select_16[8*slice +: 8] = {8{head_rotate[4]}};

    dts_clock_gate u_clock_gate (
      .clk        (clk),
      .enable     (slice_load[slice]),
      .test_enable(test_enable),
      .gated_clk  (slice_clock)
    );

    always_ff @(posedge slice_clock) begin
      held <= head_shifted[64*slice +: 64];
      rotate_low <= head_rotate[3:0];
    end

    assign middle_data[64*slice +: 64] = held;
    assign select_8[8*slice +: 8] = {8{rotate_low[3]}};
    assign select_4[8*slice +: 8] = {8{rotate_low[2]}};
    assign select_2[8*slice +: 8] = {8{rotate_low[1]}};
    assign select_1[8*slice +: 8] = {8{rotate_low[0]}};

    // load the accumulator bytes of this slice
    for (genvar offset = 0; offset < 8; offset++) begin : gen_byte
      localparam int INDEX = 8 * slice + offset;

      logic       byte_clock;
      logic [7:0] byte_held;

      dts_clock_gate u_clock_gate (
        .clk        (clk),
        .enable     (slice_merge[slice] & (emit | ~use_accumulator[INDEX])),
        .test_enable(test_enable),
        .gated_clk  (byte_clock)
      );

      always_ff @(posedge byte_clock)
        byte_held <= rotated[8*INDEX +: 8];

      assign accumulator[8*INDEX +: 8] = byte_held;
    end
  end

  // track the beat framing
  always_ff @(posedge clk) begin
    if (reset_q) begin
      remainder_q <= 1'b0;
      sop_pending <= 1'b1;
    end else begin
      if (slice_merge[0] && split)
        remainder_q <= 1'b1;
      else if (remainder_q && !payload_stall[0])
        remainder_q <= 1'b0;
      if (beat_valid && !payload_stall[0])
        sop_pending <= beat.eop;
    end
  end

  // build the output beat
  assign beat_valid = middle_valid & (remainder_q | emit);

  always_comb begin
    for (int index = 0; index < BYTES; index++) begin
      if (use_accumulator[index])
        beat_data[8*index +: 8] = accumulator[8*index +: 8];
      else if (use_rotated[index])
        beat_data[8*index +: 8] = rotated[8*index +: 8];
      else
        beat_data[8*index +: 8] = 8'h00;
    end
  end

  always_comb begin
    beat.data = beat_data;
    beat.message = middle.message;
    beat.sop = sop_pending | middle.no_read;
    beat.eop = middle.no_read | (middle.last_of_quantum & (remainder_q | ~split));
    beat.last = middle.no_read | (beat.eop & middle.last_of_message);
    beat.error = middle.no_read;
    if (middle.no_read)
      beat.bytes = 7'd0;
    else if (remainder_q)
      beat.bytes = {1'b0, middle.total[5:0]};
    else if (middle.total[6])
      beat.bytes = 7'd64;
    else
      beat.bytes = middle.total;
  end

endmodule
