// Message scheduler

module dts_sched
  import dts_pkg::*;
#(
  parameter int LANES = 4,
  localparam int LANE_BITS = $clog2(LANES)
) (
  input  logic                 clk,
  input  logic                 reset_n,
  input  logic                 test_enable,

  // message start
  input  logic                 start_valid,
  input  logic [7:0]           start_message,
  input  logic                 start_class,
  input  logic [7:0]           start_datatype,
  output logic [MESSAGES-1:0]  message_active,

  // grant conditions
  input  logic [6:0]           quantum_0,
  input  logic [6:0]           quantum_1,
  input  logic [LANES-1:0]     lane_available,
  input  logic [BANKS-1:0]     bank_blocked,
  input  logic                 order_full,

  // grant
  output logic                 grant_valid,
  output logic [7:0]           grant_message,
  output logic [LANE_BITS-1:0] grant_lane,
  output logic [7:0]           grant_datatype,
  output logic [6:0]           grant_quantum,

  // release after writeback
  input  logic [BANKS-1:0]     release_valid,
  input  logic [BANKS-1:0]     release_more,
  input  logic [BANKS*8-1:0]   release_message
);

  logic                 reset_q;
  logic [MESSAGES-1:0]  active;
  logic [MESSAGES-1:0]  in_flight;
  logic [MESSAGES-1:0]  message_class;
  logic [7:0]           datatype [MESSAGES];
  logic [MESSAGES-1:0]  start_select;
  logic [MESSAGES-1:0]  release_select;
  logic [MESSAGES-1:0]  release_final;
  logic [MESSAGES-1:0]  eligible;
  logic [LANES-1:0]     lane_free;
  logic                 lane_found;
  logic [LANE_BITS-1:0] lane_choice;
  logic                 proceed;
  logic [15:0]          pointer_group_0;
  logic [15:0]          pointer_group_1;
  logic [15:0]          pointer_after_0;
  logic [15:0]          pointer_after_1;

  // The group pointer is kept twice, so that the copy that selects the pointer
  // group's messages drives only that select.
  (* keep *)
  logic [15:0]          pointer_select_0;
  (* keep *)
  logic [15:0]          pointer_select_1;
  logic [BANKS-1:0]     blocked_q [4];
  logic [3:0]           pointer_member_0;
  logic [3:0]           pointer_member_1;
  logic                 found_0;
  logic                 found_1;
  logic [MESSAGES-1:0]  grant_0;
  logic [MESSAGES-1:0]  grant_1;
  logic [15:0]          group_0;
  logic [15:0]          group_1;
  logic [3:0]           member_0;
  logic [3:0]           member_1;
  logic [MESSAGES-1:0]  grant_select;
  logic                 pointer_clk_0;
  logic                 pointer_clk_1;
  logic [7:0]           chosen_message;
  logic                 grant_class;

  // groups above a one-hot group
  function automatic logic [15:0] after_group(input logic [15:0] group);
    logic [15:0] result;
    result[0] = 1'b0;
    for (int g = 1; g < 16; g++)
      result[g] = |(group & ((16'd1 << g) - 16'd1));
    return result;
  endfunction

  // register the reset near its loads
  always_ff @(posedge clk)
    reset_q <= ~reset_n;

  // decode starts and releases
  for (genvar m = 0; m < MESSAGES; m++) begin : gen_decode
    assign start_select[m] = start_valid && start_message == 8'(m);
    assign release_select[m] = release_valid[m % BANKS] && release_message[(m % BANKS)*8 +: 8] == 8'(m);
    assign release_final[m] = release_select[m] && !release_more[m % BANKS];
  end

  // store class and datatype
  for (genvar m = 0; m < MESSAGES; m++) begin : gen_message
    logic       message_clk;
    logic       class_q;
    logic [7:0] datatype_q;

    dts_clock_gate u_gate (
      .clk        (clk),
      .enable     (start_select[m]),
      .test_enable(test_enable),
      .gated_clk  (message_clk)
    );

    always_ff @(posedge message_clk) begin
      class_q <= start_class;
      datatype_q <= start_datatype;
    end

    assign message_class[m] = class_q;
    assign datatype[m] = datatype_q;
  end

  // Register the blocked banks in four copies, so that the flag from ctx does
  // not cross the die inside the grant loop. A grant made on a one-cycle-old
  // flag is safe, because ctx raises it with a queue entry still free.
  for (genvar copy = 0; copy < 4; copy++) begin : gen_blocked
    (* keep *)
    logic [BANKS-1:0] blocked_copy;

    always_ff @(posedge clk)
      blocked_copy <= bank_blocked;

    assign blocked_q[copy] = blocked_copy;
  end

  // mask in-flight messages and blocked banks
  for (genvar m = 0; m < MESSAGES; m++) begin : gen_eligible
    assign eligible[m] = active[m] && !in_flight[m] && !blocked_q[(m / BANKS) % 4][m % BANKS];
  end

  // Skip the lane granted last cycle, because its available bit is one cycle stale.
  always_comb begin
    lane_free = lane_available;
    if (grant_valid)
      lane_free[grant_lane] = 1'b0;
  end

  // take the lowest free lane
  always_comb begin
    lane_choice = '0;
    for (int l = LANES - 1; l >= 0; l--) begin
      if (lane_free[l])
        lane_choice = LANE_BITS'(l);
    end
  end

  assign lane_found = |lane_free;
  assign proceed = lane_found && !order_full;

  // search both classes at once
  dts_sched_search u_search_1 (
    .eligible      (eligible & message_class),
    .pointer_group (pointer_group_1),
    .pointer_select(pointer_select_1),
    .groups_after  (pointer_after_1),
    .pointer_member(pointer_member_1),
    .enable        (proceed),
    .found         (found_1),
    .grant         (grant_1),
    .grant_group   (group_1),
    .grant_member  (member_1)
  );

  dts_sched_search u_search_0 (
    .eligible      (eligible & ~message_class),
    .pointer_group (pointer_group_0),
    .pointer_select(pointer_select_0),
    .groups_after  (pointer_after_0),
    .pointer_member(pointer_member_0),
    .enable        (proceed),
    .found         (found_0),
    .grant         (grant_0),
    .grant_group   (group_0),
    .grant_member  (member_0)
  );

  // Select the class after both searches, class 1 first. Gating the class-0
  // search with found_1 put the 256-input OR of class 1 in series with the
  // whole class-0 search. Now found_1 meets the class-0 grant only at the end.
  assign grant_select = grant_1 | (grant_0 & {MESSAGES{!found_1}});

  // encode the granted message
  always_comb begin
    chosen_message = found_1 ? {4'd0, member_1} : {4'd0, member_0};
    for (int g = 0; g < 16; g++) begin
      if (found_1 ? group_1[g] : group_0[g])
        chosen_message[7:4] |= 4'(g);
    end
  end

  // update the active and in-flight sets
  always_ff @(posedge clk) begin
    if (reset_q) begin
      active <= '0;
      in_flight <= '0;
    end else begin
      active <= (active & ~release_final) | start_select;
      in_flight <= (in_flight & ~release_select) | grant_select;
    end
  end

  // move the class pointers
  dts_clock_gate u_pointer_gate_1 (
    .clk        (clk),
    .enable     (reset_q || (proceed && found_1)),
    .test_enable(test_enable),
    .gated_clk  (pointer_clk_1)
  );

  dts_clock_gate u_pointer_gate_0 (
    .clk        (clk),
    .enable     (reset_q || (proceed && !found_1 && found_0)),
    .test_enable(test_enable),
    .gated_clk  (pointer_clk_0)
  );

  always_ff @(posedge pointer_clk_1) begin
    if (reset_q) begin
      pointer_group_1 <= 16'h8000;
      pointer_select_1 <= 16'h8000;
      pointer_after_1 <= 16'h0000;
      pointer_member_1 <= 4'hf;
    end else begin
      pointer_group_1 <= group_1;
      pointer_select_1 <= group_1;
      pointer_after_1 <= after_group(group_1);
      pointer_member_1 <= member_1;
    end
  end

  always_ff @(posedge pointer_clk_0) begin
    if (reset_q) begin
      pointer_group_0 <= 16'h8000;
      pointer_select_0 <= 16'h8000;
      pointer_after_0 <= 16'h0000;
      pointer_member_0 <= 4'hf;
    end else begin
      pointer_group_0 <= group_0;
      pointer_select_0 <= group_0;
      pointer_after_0 <= after_group(group_0);
      pointer_member_0 <= member_0;
    end
  end

  // register the grant
  always_ff @(posedge clk) begin
    if (reset_q)
      grant_valid <= 1'b0;
    else
      grant_valid <= proceed && (found_1 || found_0);
  end

  always_ff @(posedge clk) begin
    grant_message <= chosen_message;
    grant_lane <= lane_choice;
    grant_class <= found_1;
  end

  // Look the datatype and quantum up behind the grant register, so that the
  // 256-way datatype select stays out of the grant loop. ctx addresses the
  // datatype table with them in the same cycle as the context bank.
  assign grant_datatype = datatype[grant_message];
  assign grant_quantum = grant_class ? quantum_1 : quantum_0;

  assign message_active = active;

endmodule
