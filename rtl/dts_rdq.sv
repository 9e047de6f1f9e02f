// Read issue and records

module dts_rdq
  import dts_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             test_enable,

  // lane requests
  input  logic [LANES-1:0] request_valid,
  output logic [LANES-1:0] request_ready,
  input  read_request_t    request [LANES],

  // host reads
  output logic             rd_valid,
  input  logic             rd_ready,
  output logic [47:0]      rd_addr,
  output logic [6:0]       rd_len,
  output logic [8:0]       rd_tag,

  // issue events
  output logic             issue_valid,
  output logic [8:0]       issue_tag,
  output logic             issue_last_of_quantum,
  output logic             issue_no_read,
  output logic             no_read_arrived,
  output logic [8:0]       no_read_tag,

  // freed tags
  input  logic             tag_free_valid,
  input  logic [8:0]       tag_free_tag,

  // record reads
  input  logic             record_read_valid,
  input  logic [8:0]       record_read_tag,
  output read_record_t     record_read_data
);

  localparam int LANE_BITS = $clog2(LANES);
  localparam int LANE_TAGS = TAGS / LANES;
  localparam int COUNT_BITS = $clog2(LANE_TAGS + 1);
  localparam int DEPTH = 4;

  typedef struct packed {
    logic [8:0] tag;
    read_request_t request;
  } issue_t;

  typedef struct packed {
    logic [47:0] address;
    logic [6:0] length;
    logic [8:0] tag;
  } host_read_t;

  // first tag of a lane, 512 past the last lane
  function automatic logic [9:0] first_tag(input int lane);
    return 10'(lane * LANE_TAGS);
  endfunction

  logic [8:0]                next_tag [LANES];
  logic [COUNT_BITS-1:0]     tags_in_use [LANES];
  logic [COUNT_BITS-1:0]     tags_in_use_next [LANES];
  logic [LANES-1:0]          lane_full;
  logic [LANES-1:0]          freed;
  logic [LANE_BITS-1:0]      last_lane;

  logic [LANES-1:0]          request_no_read;
  read_request_t [LANES-1:0] granted_request;
  logic [LANES-1:0]          eligible;
  logic [LANES-1:0]          after_last;
  logic [LANES-1:0]          upper;
  logic [LANES-1:0]          candidates;
  logic [LANES-1:0]          grant;
  logic [LANE_BITS-1:0]      grant_lane;
  logic                      accept;
  issue_t                    chosen;
  logic                      buffer_room;
  logic                      output_room;

  logic                      issue_clk;
  issue_t                    issue_word;
  read_record_t              issue_record;
  logic                      issue_read;

  logic [DEPTH-1:0]          entry_valid;
  logic [8:0]                entry_tag [DEPTH];
  read_record_t              entry_record [DEPTH];
  logic [DEPTH-1:0]          entry_younger [DEPTH];
  logic [DEPTH-1:0]          entry_odd;
  logic [DEPTH-1:0]          entry_no_read;
  logic [DEPTH-1:0]          entry_clk;
  logic [DEPTH-1:0]          insert;
  logic [DEPTH-1:0]          in_bank [2];
  logic [DEPTH-1:0]          oldest [2];
  logic [DEPTH-1:0]          removed;
  logic [1:0]                bank_read;
  logic [1:0]                bank_candidate;
  logic [1:0]                bank_no_read;
  logic [1:0]                bank_write;
  logic [DEPTH-1:0]          valid_next;
  logic [DEPTH-1:0]          odd_next;
  logic                      write_next;
  logic                      room_next;
  logic [7:0]                write_row [2];
  read_record_t              write_record [2];

  logic                      read_valid_q;
  logic [8:0]                read_tag_q;
  logic                      read_bank_q;
  logic [DEPTH-1:0]          hit;
  logic                      bypass_hit;
  read_record_t              bypass_record;
  read_record_t              hit_record;
  logic [1:0]                chip_enable;
  logic [7:0]                address [2];
  logic [63:0]               read_data [2];

  logic                      taken;
  logic                      output_free;
  logic                      output_load;
  logic                      output_clk;
  logic [1:0]                skid_count;
  logic                      skid_empty;
  logic                      skid_stay;
  logic                      skid_leave;
  logic                      skid_read;
  logic                      skid_write;
  logic [1:0]                skid_load;
  host_read_t                issue_host_read;
  host_read_t                skid_word [2];
  host_read_t                output_word;

  // split the lane requests
  for (genvar lane = 0; lane < LANES; lane++) begin : gen_lane
    read_request_t lane_request;

    assign lane_request = request[lane];
    assign request_no_read[lane] = lane_request.no_read;
    assign granted_request[lane] = grant[lane] ? lane_request : '0;
  end

  // find the lanes that may send
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      eligible[lane] = request_valid[lane] & ~lane_full[lane] & buffer_room & (request_no_read[lane] | output_room);
      after_last[lane] = LANE_BITS'(lane) > last_lane;
    end
  end

  // pick round robin from the lane after the last grant
  assign upper = eligible & after_last;
  assign candidates = (upper != '0) ? upper : eligible;
  assign grant = candidates & (~candidates + 1'b1);
  assign accept = |grant;
  assign request_ready = grant;

  // select the granted request and its tag
  always_comb begin
    chosen = '0;
    grant_lane = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      chosen.request = chosen.request | granted_request[lane];
      if (grant[lane]) begin
        chosen.tag = chosen.tag | next_tag[lane];
        grant_lane = grant_lane | LANE_BITS'(lane);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n)
      last_lane <= '0;
    else if (accept)
      last_lane <= grant_lane;
  end

  // count tags in use per lane
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      freed[lane] = tag_free_valid & ({1'b0, tag_free_tag} >= first_tag(lane)) & ({1'b0, tag_free_tag} < first_tag(lane + 1));
      tags_in_use_next[lane] = tags_in_use[lane];
      if (grant[lane] & ~freed[lane])
        tags_in_use_next[lane] = tags_in_use[lane] + 1'b1;
      if (freed[lane] & ~grant[lane])
        tags_in_use_next[lane] = tags_in_use[lane] - 1'b1;
    end
  end

  // advance tags in order within each lane range
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (!reset_n) begin
        next_tag[lane] <= 9'(first_tag(lane));
        tags_in_use[lane] <= '0;
        lane_full[lane] <= 1'b0;
      end else begin
        if (grant[lane])
          next_tag[lane] <= ({1'b0, next_tag[lane]} == first_tag(lane + 1) - 1'b1) ? 9'(first_tag(lane)) : next_tag[lane] + 1'b1;
        tags_in_use[lane] <= tags_in_use_next[lane];
        lane_full[lane] <= tags_in_use_next[lane] == COUNT_BITS'(LANE_TAGS);
      end
    end
  end

  // register the granted request
  // The word is only used while issue_valid is high, so it needs no hold path when test_enable opens the gate.
  always_ff @(posedge clk) begin
    if (!reset_n)
      issue_valid <= 1'b0;
    else
      issue_valid <= accept;
  end

  dts_clock_gate u_issue_gate (
    .clk        (clk),
    .enable     (accept),
    .test_enable(test_enable),
    .gated_clk  (issue_clk)
  );

  always_ff @(posedge issue_clk) begin
    issue_word <= chosen;
  end

  assign issue_tag = issue_word.tag;
  assign issue_last_of_quantum = issue_word.request.last_of_quantum;
  assign issue_no_read = issue_word.request.no_read;
  assign issue_read = issue_valid & ~issue_word.request.no_read;

  always_comb begin
    issue_host_read.address = issue_word.request.address;
    issue_host_read.length = issue_word.request.length;
    issue_host_read.tag = issue_word.tag;
  end

  always_comb begin
    issue_record.message = issue_word.request.message;
    issue_record.line_offset = issue_word.request.address[5:0];
    issue_record.length = issue_word.request.length;
    issue_record.first = issue_word.request.first;
    issue_record.last_of_quantum = issue_word.request.last_of_quantum;
    issue_record.last_of_message = issue_word.request.last_of_message;
    issue_record.no_read = issue_word.request.no_read;
  end

  // register the record read request
  always_ff @(posedge clk) begin
    if (!reset_n)
      read_valid_q <= 1'b0;
    else
      read_valid_q <= record_read_valid;
    read_tag_q <= record_read_tag;
    read_bank_q <= read_tag_q[0];
  end

  // find the oldest buffered record of each bank
  always_comb begin
    in_bank[0] = entry_valid & ~entry_odd;
    in_bank[1] = entry_valid & entry_odd;
    for (int bank = 0; bank < 2; bank++) begin
      for (int i = 0; i < DEPTH; i++)
        oldest[bank][i] = in_bank[bank][i] & ~|(in_bank[bank] & entry_younger[i]);
    end
  end

  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      write_row[bank] = '0;
      write_record[bank] = '0;
      for (int i = 0; i < DEPTH; i++) begin
        if (oldest[bank][i]) begin
          write_row[bank] = write_row[bank] | entry_tag[i][8:1];
          write_record[bank] = write_record[bank] | entry_record[i];
        end
      end
      bank_read[bank] = read_valid_q & (read_tag_q[0] == bank[0]);
      bank_candidate[bank] = |in_bank[bank];
      bank_no_read[bank] = |(oldest[bank] & entry_no_read);
    end
  end

  // write the banks that are not read
  // Only one arrival can be reported a cycle, so a second no-read record waits.
  assign bank_write[0] = bank_candidate[0] & ~bank_read[0];
  assign bank_write[1] = bank_candidate[1] & ~bank_read[1] & ~(bank_write[0] & bank_no_read[0] & bank_no_read[1]);
  assign removed = ({DEPTH{bank_write[0]}} & oldest[0]) | ({DEPTH{bank_write[1]}} & oldest[1]);

  // report a no-read arrival as its record is written
  assign no_read_arrived = (bank_write[0] & bank_no_read[0]) | (bank_write[1] & bank_no_read[1]);
  assign no_read_tag = (bank_write[0] & bank_no_read[0]) ? {write_row[0], 1'b0} : {write_row[1], 1'b1};

  // fill the lowest free entry
  assign insert = {DEPTH{issue_valid}} & ~entry_valid & (entry_valid + 1'b1);

  always_ff @(posedge clk) begin
    if (!reset_n)
      entry_valid <= '0;
    else
      entry_valid <= valid_next;
  end

  // mark a new entry younger than those held
  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      for (int j = 0; j < DEPTH; j++) begin
        if (insert[i])
          entry_younger[i][j] <= (i != j) & entry_valid[j] & ~removed[j];
        else if (insert[j])
          entry_younger[i][j] <= 1'b0;
      end
    end
  end

  for (genvar i = 0; i < DEPTH; i++) begin : gen_entry
    logic [8:0]   tag;
    read_record_t record;

    dts_clock_gate u_gate (
      .clk        (clk),
      .enable     (insert[i]),
      .test_enable(test_enable),
      .gated_clk  (entry_clk[i])
    );

    always_ff @(posedge entry_clk[i]) begin
      if (insert[i]) begin
        tag <= issue_word.tag;
        record <= issue_record;
      end
    end

    assign entry_tag[i] = tag;
    assign entry_record[i] = record;
    assign entry_odd[i] = tag[0];
    assign entry_no_read[i] = record.no_read;
  end

  // find buffer room for the next cycle
  // Entries held, plus the one issued, less one if a bank is written, must leave an entry for that accept.
  always_comb begin
    valid_next = (entry_valid & ~removed) | insert;
    for (int i = 0; i < DEPTH; i++)
      odd_next[i] = insert[i] ? issue_word.tag[0] : entry_odd[i];
    write_next = |(valid_next & ~odd_next) & ~(record_read_valid & ~record_read_tag[0]);
    write_next = write_next | (|(valid_next & odd_next) & ~(record_read_valid & record_read_tag[0]));
    room_next = 1'b1;
    if (&valid_next & (accept | ~write_next))
      room_next = 1'b0;
    if ($countones(valid_next) == 3 && accept && !write_next)
      room_next = 1'b0;
  end

  always_ff @(posedge clk) begin
    if (!reset_n)
      buffer_room <= 1'b1;
    else
      buffer_room <= room_next;
  end

  // return a buffered record in place of the bank
  always_comb begin
    hit_record = '0;
    for (int i = 0; i < DEPTH; i++) begin
      hit[i] = entry_valid[i] & (entry_tag[i] == read_tag_q);
      if (hit[i])
        hit_record = hit_record | entry_record[i];
    end
  end

  always_ff @(posedge clk) begin
    bypass_hit <= read_valid_q & |hit;
    bypass_record <= hit_record;
  end

  // store records at bank tag[0], row tag[8:1]
  for (genvar bank = 0; bank < 2; bank++) begin : gen_bank
    assign chip_enable[bank] = bank_read[bank] | bank_write[bank];
    assign address[bank] = bank_read[bank] ? read_tag_q[8:1] : write_row[bank];

    dts_sram_256x64 u_sram (
      .clk         (clk),
      .chip_enable (chip_enable[bank]),
      .write_enable(bank_write[bank]),
      .address     (address[bank]),
      .write_data  ({39'd0, write_record[bank]}),
      .read_data   (read_data[bank])
    );
  end

  assign record_read_data = bypass_hit ? bypass_record : read_record_t'(read_data[read_bank_q][24:0]);

  // pass reads to the pins
  // rd_ready meets logic before a register, because a registered ready cannot keep one read a cycle with a same-cycle handshake.
  // The issue register is also written to the free skid register, which counts only when the word stays.
  assign taken = rd_valid & rd_ready;
  assign output_free = ~rd_valid | taken;
  assign skid_empty = skid_count == 2'd0;
  assign output_load = output_free & (~skid_empty | issue_read);
  assign skid_stay = issue_read & ~(output_free & skid_empty);
  assign skid_leave = output_free & ~skid_empty;

  // find output room for the next cycle
  // Words in the output, skid and issue registers must be at most two, so a read accepted now always finds a place.
  assign output_room = ~(skid_count[1] | (skid_count[0] & issue_read));

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      rd_valid <= 1'b0;
      skid_count <= 2'd0;
      skid_read <= 1'b0;
      skid_write <= 1'b0;
    end else begin
      if (output_free)
        rd_valid <= ~skid_empty | issue_read;
      skid_count <= skid_count + 2'(skid_stay) - 2'(skid_leave);
      if (skid_stay)
        skid_write <= ~skid_write;
      if (skid_leave)
        skid_read <= ~skid_read;
    end
  end

  for (genvar k = 0; k < 2; k++) begin : gen_skid
    logic       skid_clk;
    host_read_t word;

    dts_clock_gate u_gate (
      .clk        (clk),
      .enable     (skid_load[k]),
      .test_enable(test_enable),
      .gated_clk  (skid_clk)
    );

    assign skid_load[k] = issue_read & (skid_write == 1'(k));

    always_ff @(posedge skid_clk) begin
      if (skid_load[k])
        word <= issue_host_read;
    end

    assign skid_word[k] = word;
  end

  dts_clock_gate u_output_gate (
    .clk        (clk),
    .enable     (output_load),
    .test_enable(test_enable),
    .gated_clk  (output_clk)
  );

  always_ff @(posedge output_clk) begin
    if (output_load)
      output_word <= skid_empty ? issue_host_read : skid_word[skid_read];
  end

  assign rd_addr = output_word.address;
  assign rd_len = output_word.length;
  assign rd_tag = output_word.tag;

endmodule
