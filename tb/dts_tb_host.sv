// Host memory model

module dts_tb_host
  import dts_tb_pkg::*;
(
  input  logic         clk,
  input  logic         core_level,
  input  int unsigned  core_edge,
  input  int unsigned  fall_edge,
  input  logic         checking,
  input  longint       cycle,
  input  logic         rd_valid,
  output logic         rd_ready,
  input  logic [47:0]  rd_addr,
  input  logic [6:0]   rd_len,
  input  logic [8:0]   rd_tag,
  output logic         cpl_valid,
  input  logic         cpl_ready,
  output logic [8:0]   cpl_tag,
  output logic [511:0] cpl_data
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam int TAGS = 512;
  localparam int LANES_MAX = 8;
  localparam int READ_WINDOW = 16;

  typedef struct {
    logic [8:0]   tag;
    logic [511:0] data;
  } forced_t;

  // settings
  int unsigned latency_min;
  int unsigned latency_max;
  int unsigned ready_percent;
  int unsigned parity_run;
  bit          allow_tag_skip;
  bit          check_reads;
  int unsigned forced_first_edge;

  // lane count of the design under test, 4 unless +lanes=N is given
  int unsigned lanes;
  int unsigned tags_per_lane;

  // outstanding reads
  bit              outstanding [TAGS];
  longint          due [TAGS];
  longint unsigned read_address [TAGS];
  int unsigned     read_length [TAGS];
  int              waiting [$];
  int              previous_tag [LANES_MAX];
  bit              previous_valid [LANES_MAX];
  forced_t         forced [$];

  // completion being driven
  bit          driving;
  bit          driving_forced;
  int          driven_tag;
  int          parity;
  int unsigned parity_count;
  int          newest_tag;

  // expected reads of the random run
  longint unsigned expected_address [256][$];
  int unsigned     expected_length [256][$];

  int unsigned reads;
  longint      last_read_cycle;
  int unsigned completions;
  int unsigned errors;

  initial begin
    lanes = 4;
    void'($value$plusargs("lanes=%d", lanes));
    tags_per_lane = TAGS / lanes;
    latency_min = 64;
    latency_max = 256;
    ready_percent = 100;
    parity_run = 0;
    allow_tag_skip = 1'b0;
    check_reads = 1'b0;
    forced_first_edge = 2;
    rd_ready = 1'b0;
    cpl_valid = 1'b0;
    cpl_tag = '0;
    cpl_data = '0;
    clear();
    reads = 0;
    last_read_cycle = 0;
    completions = 0;
    errors = 0;
  end

  function automatic void fail(input string text);
    errors++;
    $display("%0t ERROR host: %s", $time, text);
  endfunction

  function automatic void clear();
    for (int tag = 0; tag < TAGS; tag++)
      outstanding[tag] = 1'b0;
    for (int lane = 0; lane < LANES_MAX; lane++)
      previous_valid[lane] = 1'b0;
    waiting.delete();
    forced.delete();
    driving = 1'b0;
    driving_forced = 1'b0;
    driven_tag = 0;
    parity = 0;
    parity_count = 0;
    newest_tag = 0;
  endfunction

  // return the line with garbage outside the requested bytes
  function automatic logic [511:0] line_data(input longint unsigned address, input int unsigned length);
    logic [511:0] data;
    longint unsigned line;
    int unsigned first;
    line = address & ~64'd63;
    first = int'(address & 64'd63);
    for (int i = 0; i < 64; i++) begin
      data[8*i +: 8] = memory_byte(line + longint'(i));
      if (i < first || i >= first + length)
        data[8*i +: 8] = ~data[8*i +: 8];
    end
    return data;
  endfunction

  function automatic void send_unexpected(input int tag);
    forced_t entry;
    entry.tag = tag[8:0];
    entry.data = {64{8'hA5}};
    forced.push_back(entry);
  endfunction

  // repeat the completion of the newest read with other data
  function automatic void repeat_newest_completion();
    forced_t entry;
    if (outstanding[newest_tag])
      fail($sformatf("tag %0d is still outstanding", newest_tag));
    entry.tag = newest_tag[8:0];
    entry.data = {64{8'h5A}};
    forced.push_back(entry);
  endfunction

  function automatic int outstanding_count();
    return waiting.size() + (driving && !driving_forced ? 1 : 0);
  endfunction

  function automatic void expect_read(input int message, input longint unsigned address, input int unsigned length);
    expected_address[message].push_back(address);
    expected_length[message].push_back(length);
  endfunction

  function automatic int unmatched_reads();
    int count;
    count = 0;
    for (int message = 0; message < 256; message++)
      count += expected_address[message].size();
    return count;
  endfunction

  // match a read against the near head of some message's expected reads
  function automatic void match_read(input longint unsigned address, input int unsigned length);
    for (int message = 0; message < 256; message++) begin
      for (int i = 0; i < expected_address[message].size() && i < READ_WINDOW; i++) begin
        if (expected_address[message][i] == address && expected_length[message][i] == length) begin
          expected_address[message].delete(i);
          expected_length[message].delete(i);
          return;
        end
      end
    end
    fail($sformatf("read %h length %0d is not expected by the reference model", address, length));
  endfunction

  // check and record one read
  function automatic void take_read();
    int tag;
    int lane;
    int expected_tag;
    tag = int'(rd_tag);
    lane = tag / tags_per_lane;

    // tags from lanes times tags_per_lane up are never issued
    if (lane >= int'(lanes)) begin
      fail($sformatf("tag %0d lies beyond the ranges of %0d lanes", tag, lanes));
      lane = int'(lanes) - 1;
    end

    if (rd_len == 0 || rd_len > 64)
      fail($sformatf("read length %0d", rd_len));
    if (int'(rd_addr[5:0]) + int'(rd_len) > 64)
      fail($sformatf("read %h length %0d crosses a line", rd_addr, rd_len));
    if (outstanding[tag])
      fail($sformatf("tag %0d reused while outstanding", tag));
    if (previous_valid[lane]) begin
      expected_tag = lane * tags_per_lane + (previous_tag[lane] + 1) % tags_per_lane;
      if (tag != expected_tag && !allow_tag_skip)
        fail($sformatf("tag %0d out of order, expected %0d", tag, expected_tag));
    end else if (tag % tags_per_lane != 0) begin
      // each lane starts at the lowest tag of its range after a reset
      fail($sformatf("first read of lane %0d after reset has tag %0d, expected %0d", lane, tag, lane * tags_per_lane));
    end
    previous_tag[lane] = tag % tags_per_lane;
    previous_valid[lane] = 1'b1;

    if (check_reads)
      match_read(longint'(rd_addr), int'(rd_len));

    outstanding[tag] = 1'b1;
    read_address[tag] = longint'(rd_addr);
    read_length[tag] = int'(rd_len);
    due[tag] = cycle + longint'($urandom_range(latency_max, latency_min));
    waiting.push_back(tag);
    last_read_cycle = cycle;
    newest_tag = tag;
    reads++;
  endfunction

  // pick the earliest due completion, of one tag parity at a time when asked
  function automatic int pick_completion();
    int best;
    int best_same;
    best = -1;
    best_same = -1;
    foreach (waiting[i]) begin
      if (due[waiting[i]] <= cycle) begin
        if (best < 0 || due[waiting[i]] < due[waiting[best]])
          best = i;
        if ((waiting[i] & 1) == parity && (best_same < 0 || due[waiting[i]] < due[waiting[best_same]]))
          best_same = i;
      end
    end
    if (parity_run == 0 || best < 0)
      return best;
    if (best_same < 0 || parity_count >= parity_run) begin
      parity ^= 1;
      parity_count = 0;
      best_same = -1;
      foreach (waiting[i])
        if (due[waiting[i]] <= cycle && (waiting[i] & 1) == parity
            && (best_same < 0 || due[waiting[i]] < due[waiting[best_same]]))
          best_same = i;
    end
    if (best_same < 0)
      return best;
    parity_count++;
    return best_same;
  endfunction

  always @(negedge clk) begin
    bit ready;
    int index;
    int tag;

    // Cycle n of a reset starts at fall_edge n. cpl_ready may stay high in
    // cycles 0 and 1 and rd_valid in cycles 0 to 2, so reads and completions
    // go on there; the host shares rst_n and drops them all in cycle 3.
    if (checking && fall_edge >= 2 && (!core_level || core_edge <= 2) && cpl_ready) begin
      if (core_level)
        fail($sformatf("cpl_ready high in cycle %0d after reset (cycle %0d of it)", core_edge, fall_edge));
      else
        fail("cpl_ready high in reset");
    end
    if (checking && !core_level && fall_edge >= 3 && rd_valid)
      fail("rd_valid high in reset");

    if (!core_level && (fall_edge >= 3 || !checking)) begin
      clear();
      rd_ready <= 1'b1;
      cpl_valid <= 1'b0;
    end else begin
      // a reset shorter than four cycles ends before its cycle 3
      if (fall_edge == 3)
        clear();

      // read port
      ready = ($urandom_range(99) < ready_percent);
      rd_ready <= ready;
      if (rd_valid && ready)
        take_read();

      // completion port
      if (!driving && forced.size() != 0 && core_edge >= forced_first_edge) begin
        driving = 1'b1;
        driving_forced = 1'b1;
        driven_tag = int'(forced[0].tag);
        cpl_tag <= forced[0].tag;
        cpl_data <= forced[0].data;
      end else if (!driving) begin
        index = pick_completion();
        if (index >= 0) begin
          tag = waiting[index];
          waiting.delete(index);
          driving = 1'b1;
          driving_forced = 1'b0;
          driven_tag = tag;
          cpl_tag <= tag[8:0];
          cpl_data <= line_data(read_address[tag], read_length[tag]);
        end
      end
      cpl_valid <= driving;
      if (driving && cpl_ready) begin
        if (driving_forced) begin
          void'(forced.pop_front());
        end else begin
          outstanding[driven_tag] = 1'b0;
          completions++;
        end
        driving = 1'b0;
      end
    end
  end

endmodule
