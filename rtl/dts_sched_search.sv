// Round-robin message search

module dts_sched_search
  import dts_pkg::*;
(
  input  logic [MESSAGES-1:0] eligible,
  input  logic [15:0]         pointer_group,
  input  logic [15:0]         pointer_select,
  input  logic [15:0]         groups_after,
  input  logic [3:0]          pointer_member,
  input  logic                enable,
  output logic                found,
  output logic [MESSAGES-1:0] grant,
  output logic [15:0]         grant_group,
  output logic [3:0]          grant_member
);

  // lowest set bit, one-hot
  function automatic logic [15:0] lowest(input logic [15:0] bits);
    logic [3:0]  nibble_any;
    logic [3:0]  nibble_first;
    logic [15:0] result;
    for (int k = 0; k < 4; k++)
      nibble_any[k] = |bits[4*k +: 4];
    nibble_first[0] = nibble_any[0];
    nibble_first[1] = nibble_any[1] && !nibble_any[0];
    nibble_first[2] = nibble_any[2] && !(|nibble_any[1:0]);
    nibble_first[3] = nibble_any[3] && !(|nibble_any[2:0]);
    for (int k = 0; k < 4; k++) begin
      result[4*k] = bits[4*k] && nibble_first[k];
      result[4*k+1] = bits[4*k+1] && !bits[4*k] && nibble_first[k];
      result[4*k+2] = bits[4*k+2] && !(|bits[4*k +: 2]) && nibble_first[k];
      result[4*k+3] = bits[4*k+3] && !(|bits[4*k +: 3]) && nibble_first[k];
    end
    return result;
  endfunction

  // position of a one-hot bit
  function automatic logic [3:0] position(input logic [15:0] one_hot);
    logic [3:0] result;
    result = '0;
    for (int i = 0; i < 16; i++) begin
      if (one_hot[i])
        result |= 4'(i);
    end
    return result;
  endfunction

  logic [15:0] group_any;
  logic [15:0] group_lowest [16];
  logic [3:0]  group_position [16];
  logic [15:0] members_after;
  logic [15:0] pointer_members;
  logic [15:0] later_members;
  logic [15:0] later_lowest;
  logic        later_found;
  logic [15:0] later_groups;
  logic [15:0] winner_group;
  logic [15:0] take_later;
  logic [15:0] take_group;

  // find the lowest of each group
  for (genvar g = 0; g < 16; g++) begin : gen_group
    assign group_any[g] = |eligible[16*g +: 16];
    assign group_lowest[g] = lowest(eligible[16*g +: 16]);
    assign group_position[g] = position(group_lowest[g]);
  end

  // mark members after the pointer
  assign members_after = 16'hfffe << pointer_member;

  // extract the pointer group
  always_comb begin
    pointer_members = '0;
    for (int g = 0; g < 16; g++)
      pointer_members |= eligible[16*g +: 16] & {16{pointer_select[g]}};
  end

  // search the pointer group
  assign later_members = pointer_members & members_after;
  assign later_lowest = lowest(later_members);
  assign later_found = |later_members;

  // take the next group, wrapping
  assign later_groups = group_any & groups_after;
  assign winner_group = (|later_groups) ? lowest(later_groups) : lowest(group_any);

  // gate by the enable
  assign take_later = pointer_group & {16{enable && later_found}};
  assign take_group = winner_group & {16{enable && !later_found}};

  // combine group and member choices
  for (genvar g = 0; g < 16; g++) begin : gen_grant
    assign grant[16*g +: 16] = (later_lowest & {16{take_later[g]}}) | (group_lowest[g] & {16{take_group[g]}});
  end

  // Encode the member without the enable, because only a grant clocks the pointer.
  always_comb begin
    grant_member = position(later_lowest);
    if (!later_found) begin
      grant_member = '0;
      for (int g = 0; g < 16; g++)
        grant_member |= group_position[g] & {4{winner_group[g]}};
    end
  end

  assign grant_group = later_found ? pointer_group : winner_group;
  assign found = |group_any;

endmodule
