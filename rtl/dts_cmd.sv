// Command decode and datatype registration

module dts_cmd
  import dts_pkg::*;
(
  input  logic                clk,
  input  logic                reset_n,
  input  logic                test_enable,

  // commands
  input  logic                cmd_valid,
  output logic                cmd_ready,
  input  logic [127:0]        cmd_data,

  // message state
  input  logic [MESSAGES-1:0] message_active,

  // initial contexts
  output logic                init_valid,
  input  logic                init_ready,
  output logic [7:0]          init_message,
  output context_t            init_context,

  // starts
  output logic                start_valid,
  output logic [7:0]          start_message,
  output logic                start_class,
  output logic [7:0]          start_datatype,

  // datatype table writes
  output logic                table_write_valid,
  input  logic                table_write_ready,
  output logic [7:0]          table_write_datatype,
  output descriptor_t         table_write_descriptor,

  output logic                event_bad_command
);

  localparam int LEVELS = 3;
  localparam logic [4:0] SUBTRACT_STEP = 5'd16;

  typedef enum logic [1:0] {
    SEQUENCE_NONE,
    SEQUENCE_FIRST,
    SEQUENCE_SECOND
  } sequence_t;

  logic          reset_q;
  logic          command_valid_q;
  logic [127:0]  command_q;
  logic          ready_seen;
  logic          offered;
  logic          held_valid;
  logic          held_valid_next;
  logic          held_clk;
  logic [127:0]  held_q;
  logic          pending_valid;
  logic [127:0]  pending;
  logic          busy;
  logic          busy_next;
  logic          take;

  logic [3:0]    opcode;
  logic [7:0]    pending_id;
  sequence_t     sequence_q;
  logic          second_valid;
  logic          third_valid;
  logic          descriptor_valid;
  logic          register_now;
  logic          start_now;
  logic          bad_command;

  logic          first_clk;
  logic [7:0]    datatype_q;
  logic [15:0]   block_length_q;
  logic [15:0]   count_q [LEVELS];
  logic [47:0]   stride1_q;
  logic          stride2_load;
  logic          stride2_clk;
  logic [47:0]   stride2_q;
  logic          stride3_load;
  logic          stride3_clk;
  logic [47:0]   stride3_q;
  logic          extent_load;
  logic          extent_clk;
  logic [47:0]   extent_q;

  logic          computing;
  logic          computing_next;
  logic [1:0]    level;
  logic [4:0]    step;
  logic          subtract;
  logic          last_subtract;
  logic          operand_clk;
  logic [47:0]   multiplicand;
  logic [15:0]   multiplier;
  logic [15:0]   next_count;
  logic          total_load;
  logic          total_clk;
  logic [47:0]   total;
  logic [47:0]   minuend;
  logic [47:0]   operand_a;
  logic [47:0]   operand_b;
  logic [47:0]   sum;
  logic          table_write_valid_next;
  logic [MESSAGES-1:0] registered;

  logic          init_valid_next;
  logic          init_clk;
  logic [47:0]   base_q;
  logic [31:0]   elements_q;
  logic [7:0]    start_datatype_q;
  logic          class_q;
  logic [6:0]    quantum_q;

  // keep a registered copy of the reset for the port
  always_ff @(posedge clk) begin
    reset_q <= !reset_n;
  end

  // register the command port at the pins
  always_ff @(posedge clk) begin
    command_valid_q <= cmd_valid;
    command_q <= cmd_data;
    ready_seen <= cmd_ready;
  end

  assign offered = command_valid_q && ready_seen;

  // Hold a command that arrives while the unit is busy. Ready falls in the
  // cycle after the unit turns busy, so at most one command lands here.
  dts_clock_gate u_held_gate (
    .clk        (clk),
    .enable     (offered),
    .test_enable(test_enable),
    .gated_clk  (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_q <= command_q;
  end

  assign held_valid_next = busy ? held_valid || offered : held_valid && offered;

  always_ff @(posedge clk) begin
    if (!reset_n)
      held_valid <= 1'b0;
    else
      held_valid <= held_valid_next;
  end

  // take the oldest command when idle
  assign busy = computing || table_write_valid || init_valid;
  assign pending_valid = held_valid || offered;
  assign pending = held_valid ? held_q : command_q;
  assign take = pending_valid && !busy;

  // decode and check the command
  assign opcode = pending[3:0];
  assign pending_id = pending[15:8];
  assign descriptor_valid = block_length_q != '0 && count_q[0] != '0 && count_q[1] != '0 && count_q[2] != '0;

  always_comb begin
    second_valid = opcode == OPCODE_DATATYPE_1 && sequence_q == SEQUENCE_FIRST && pending_id == datatype_q;
    third_valid = opcode == OPCODE_DATATYPE_2 && sequence_q == SEQUENCE_SECOND && pending_id == datatype_q;
    register_now = take && third_valid && descriptor_valid;
    start_now = take
             && opcode == OPCODE_START
             && !message_active[pending[15:8]]
             && registered[pending[23:16]]
             && pending[63:32] != '0;
    bad_command = take && opcode != OPCODE_DATATYPE_0 && !second_valid && !register_now && !start_now;
  end

  // track the datatype beats
  always_ff @(posedge clk) begin
    if (!reset_n)
      sequence_q <= SEQUENCE_NONE;
    else if (take) begin
      if (opcode == OPCODE_DATATYPE_0)
        sequence_q <= SEQUENCE_FIRST;
      else if (second_valid)
        sequence_q <= SEQUENCE_SECOND;
      else
        sequence_q <= SEQUENCE_NONE;
    end
  end

  // store the first beat
  dts_clock_gate u_first_gate (
    .clk        (clk),
    .enable     (take && opcode == OPCODE_DATATYPE_0),
    .test_enable(test_enable),
    .gated_clk  (first_clk)
  );

  always_ff @(posedge first_clk) begin
    datatype_q <= pending[15:8];
    block_length_q <= pending[31:16];
    count_q[0] <= pending[47:32];
    count_q[1] <= pending[63:48];
    count_q[2] <= pending[79:64];
    stride1_q <= pending[127:80];
  end

  // Store the second and third beats. The jumps later replace stride2,
  // stride3 and the extent in the same registers.
  assign stride2_load = (take && second_valid) || (subtract && level == 2'd0);
  assign stride3_load = (take && second_valid) || (subtract && level == 2'd1);
  assign extent_load = register_now || last_subtract;

  dts_clock_gate u_stride2_gate (
    .clk        (clk),
    .enable     (stride2_load),
    .test_enable(test_enable),
    .gated_clk  (stride2_clk)
  );

  dts_clock_gate u_stride3_gate (
    .clk        (clk),
    .enable     (stride3_load),
    .test_enable(test_enable),
    .gated_clk  (stride3_clk)
  );

  dts_clock_gate u_extent_gate (
    .clk        (clk),
    .enable     (extent_load),
    .test_enable(test_enable),
    .gated_clk  (extent_clk)
  );

  always_ff @(posedge stride2_clk) begin
    stride2_q <= computing ? sum : pending[63:16];
  end

  always_ff @(posedge stride3_clk) begin
    stride3_q <= computing ? sum : pending[111:64];
  end

  always_ff @(posedge extent_clk) begin
    extent_q <= computing ? sum : pending[63:16];
  end

  // Step through the three levels. Each level adds (count - 1) * stride to the
  // running total in 16 shift-add steps and then subtracts the total from the
  // level's next stride or the extent in one more, 51 cycles in all.
  assign subtract = computing && step == SUBTRACT_STEP;
  assign last_subtract = subtract && level == 2'(LEVELS - 1);
  assign computing_next = register_now || (computing && !last_subtract);

  always_ff @(posedge clk) begin
    if (!reset_n)
      computing <= 1'b0;
    else
      computing <= computing_next;
  end

  // count the steps, load each level's stride and count, then shift them
  always_comb begin
    next_count = count_q[0];
    if (subtract)
      next_count = level == 2'd0 ? count_q[1] : count_q[2];
  end

  dts_clock_gate u_operand_gate (
    .clk        (clk),
    .enable     (register_now || computing),
    .test_enable(test_enable),
    .gated_clk  (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    if (register_now || subtract)
      step <= '0;
    else
      step <= step + 5'd1;
  end

  always_ff @(posedge operand_clk) begin
    if (register_now)
      level <= '0;
    else if (subtract)
      level <= level + 2'd1;
  end

  always_ff @(posedge operand_clk) begin
    if (register_now)
      multiplicand <= stride1_q;
    else if (subtract)
      multiplicand <= level == 2'd0 ? stride2_q : stride3_q;
    else
      multiplicand <= multiplicand << 1;
  end

  always_ff @(posedge operand_clk) begin
    if (register_now || subtract)
      multiplier <= next_count - 16'd1;
    else
      multiplier <= multiplier >> 1;
  end

  // accumulate the products
  assign total_load = register_now || (computing && !subtract && multiplier[0]);

  dts_clock_gate u_total_gate (
    .clk        (clk),
    .enable     (total_load),
    .test_enable(test_enable),
    .gated_clk  (total_clk)
  );

  always_ff @(posedge total_clk) begin
    if (register_now)
      total <= '0;
    else
      total <= sum;
  end

  // share one adder between the products and the subtractions
  always_comb begin
    case (level)
      2'd0:    minuend = stride2_q;
      2'd1:    minuend = stride3_q;
      default: minuend = extent_q;
    endcase
  end

  assign operand_a = subtract ? minuend : total;
  assign operand_b = subtract ? ~total : multiplicand;
  assign sum = operand_a + operand_b + 48'(subtract);

  // offer the descriptor to the table
  assign table_write_valid_next = last_subtract || (table_write_valid && !table_write_ready);

  always_ff @(posedge clk) begin
    if (!reset_n)
      table_write_valid <= 1'b0;
    else
      table_write_valid <= table_write_valid_next;
  end

  assign table_write_datatype = datatype_q;
  assign table_write_descriptor.jump3 = extent_q;
  assign table_write_descriptor.jump2 = stride3_q;
  assign table_write_descriptor.jump1 = stride2_q;
  assign table_write_descriptor.stride1 = stride1_q;
  assign table_write_descriptor.count3 = count_q[2];
  assign table_write_descriptor.count2 = count_q[1];
  assign table_write_descriptor.count1 = count_q[0];
  assign table_write_descriptor.block_length = block_length_q;

  // mark the datatype registered when the table takes it
  always_ff @(posedge clk) begin
    if (!reset_n)
      registered <= '0;
    else if (table_write_valid && table_write_ready)
      registered[datatype_q] <= 1'b1;
  end

  // build the initial context of a start
  dts_clock_gate u_init_gate (
    .clk        (clk),
    .enable     (start_now),
    .test_enable(test_enable),
    .gated_clk  (init_clk)
  );

  always_ff @(posedge init_clk) begin
    init_message <= pending[15:8];
    start_datatype_q <= pending[23:16];
    class_q <= pending[24];
    quantum_q <= pending[31:25];
    elements_q <= pending[63:32];
    base_q <= pending[111:64];
  end

  assign init_valid_next = start_now || (init_valid && !init_ready);

  always_ff @(posedge clk) begin
    if (!reset_n)
      init_valid <= 1'b0;
    else
      init_valid <= init_valid_next;
  end

  assign init_context.block_address = base_q;
  assign init_context.block_offset = '0;
  assign init_context.index3 = '0;
  assign init_context.index2 = '0;
  assign init_context.index1 = '0;
  assign init_context.elements_left = elements_q;
  assign init_context.datatype = start_datatype_q;
  assign init_context.message_class = class_q;
  assign init_context.quantum_limit = quantum_q;

  // start the message in the cycle that ctx takes its context
  assign start_valid = init_valid && init_ready;
  assign start_message = init_message;
  assign start_class = class_q;
  assign start_datatype = start_datatype_q;

  // open the port when nothing is held and the unit stays idle
  assign busy_next = computing_next || table_write_valid_next || init_valid_next;

  always_ff @(posedge clk) begin
    cmd_ready <= reset_n && !reset_q && !held_valid_next && !busy_next;
  end

  // count dropped commands
  always_ff @(posedge clk) begin
    if (!reset_n)
      event_bad_command <= 1'b0;
    else
      event_bad_command <= bad_command;
  end

endmodule
