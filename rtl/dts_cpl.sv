// Completion intake and staging

module dts_cpl
  import dts_pkg::*;
(
  input  logic            clk,
  input  logic            reset_n,
  input  logic            test_enable,
  input  logic            cpl_valid,
  output logic            cpl_ready,
  input  logic [8:0]      cpl_tag,
  input  logic [511:0]    cpl_data,
  input  logic            issue_valid,
  input  logic [8:0]      issue_tag,
  input  logic            issue_no_read,
  input  logic            no_read_arrived,
  input  logic [8:0]      no_read_tag,
  output logic [TAGS-1:0] tag_arrived,
  input  logic            drain_valid,
  input  logic [8:0]      drain_tag,
  output logic [511:0]    drain_data,
  output logic            event_unexpected
);

  localparam int ROWS = TAGS / 2;
  localparam int ENTRIES = 4;
  localparam int MACROS = 4;
  localparam int SLICES = 8;

  logic reset_q;

  logic         cpl_valid_q;
  logic [8:0]   cpl_tag_q;
  logic [8:0]   outstanding_tag_q;
  logic [8:0]   arrived_tag_q;
  logic [7:0]   flag_row_q;
  logic [511:0] cpl_data_q;
  logic         ready_seen_q;
  logic         pin_hold;

  logic [TAGS-1:0] outstanding;
  logic [TAGS-1:0] arrived;
  logic [ROWS-1:0] even_bank;

  logic [7:0] cpl_row;
  logic [8:0] cpl_mate;
  logic       accepted;
  logic       repeated;
  logic       expected;
  logic       mate_held;
  logic       row_flag;

  logic         intake_valid;
  logic [8:0]   intake_tag;
  logic [511:0] intake_data;
  logic         intake_mate;
  logic         intake_flag;
  logic         intake_bank;
  logic         intake_write;
  logic         intake_hold;
  logic         intake_place;
  logic         intake_valid_next;
  logic [8:0]   intake_tag_next;
  logic         allocate;

  logic [ENTRIES-1:0] entry_valid;
  logic [ENTRIES-1:0] entry_draining;
  logic [ENTRIES-1:0] entry_forced;
  logic [ENTRIES-1:0] entry_bank;
  logic [8:0]         entry_tag [ENTRIES];
  logic [511:0]       entry_data [ENTRIES];

  logic [ENTRIES-1:0] entry_write;
  logic [ENTRIES-1:0] entry_allocate;
  logic [ENTRIES-1:0] entry_mate;
  logic [ENTRIES-1:0] entry_drained;
  logic [ENTRIES-1:0] entry_valid_next;
  logic [ENTRIES-1:0] entry_forced_next;
  logic [ENTRIES-1:0] entry_bank_next;
  logic [8:0]         entry_tag_next [ENTRIES];
  logic [ENTRIES-1:0] entry_ready_next;
  logic [ENTRIES-1:0] entry_free_of [2];
  logic [1:0]         write_entry_if [2];
  logic [1:0]         write_entry_idle;
  logic [2:0]         occupancy_next;

  logic       buffer_write_q;
  logic [1:0] write_entry_q;
  logic       buffer_write_next;
  logic [1:0] write_entry_next;
  logic [8:0] buffer_tag;
  logic       buffer_bank;

  logic       write;
  logic       write_bank;
  logic [8:0] write_tag;
  logic [1:0] bank_read;
  logic [1:0] bank_enable;
  logic [1:0] bank_write;
  logic [7:0] bank_address [2];

  logic               read_q;
  logic               read_bank_q;
  logic [7:0]         read_row_q;
  logic               bypass_q;
  logic [1:0]         bypass_entry_q;
  logic [7:0]         drain_row;
  logic [ENTRIES-1:0] drain_hit;
  logic [1:0]         hit_entry;
  logic               drain_flag;
  logic               read_next;
  logic               read_bank_next;

  logic [TAGS-1:0] issue_select;
  logic [TAGS-1:0] intake_select;
  logic [TAGS-1:0] drain_select;
  logic [TAGS-1:0] no_read_select;

  // register the reset
  always_ff @(posedge clk)
    reset_q <= ~reset_n;

  // Hold the pin registers while the intake stage holds a beat, so that both
  // count as storage. Ready is low in those cycles, so no transfer is lost.
  logic pin_clock;

  dts_clock_gate u_pin_clock_gate (
    .clk        (clk),
    .enable     (~pin_hold),
    .test_enable(test_enable),
    .gated_clk  (pin_clock)
  );

  // Register the tag once more for each lookup, so that no pin register
  // drives all three, and keep the copies apart in synthesis.
  (* keep *)
  always_ff @(posedge pin_clock) begin
    cpl_valid_q <= cpl_valid;
    cpl_tag_q <= cpl_tag;
    outstanding_tag_q <= cpl_tag;
    arrived_tag_q <= cpl_tag;
    flag_row_q <= cpl_tag[8:1];
    cpl_data_q <= cpl_data;
    ready_seen_q <= cpl_ready;
  end

  // Look up the tag in the pin cycle and place the beat in the next one, so
  // that the 512-way lookups never drive the staging write. The row flag of
  // a beat written now is forwarded, because that beat may be the mate.
  assign cpl_row = cpl_tag_q[8:1];
  assign cpl_mate = {cpl_row, ~cpl_tag_q[0]};
  assign accepted = cpl_valid_q & ready_seen_q;
  assign repeated = intake_valid & (intake_tag == cpl_tag_q);
  assign expected = accepted & outstanding[outstanding_tag_q] & ~repeated;
  assign mate_held = arrived[{arrived_tag_q[8:1], ~arrived_tag_q[0]}] | (intake_valid & (intake_tag == cpl_mate));
  assign row_flag = (write && write_tag[8:1] == cpl_row) ? write_bank ^ write_tag[0] : even_bank[flag_row_q];

  assign intake_valid_next = intake_hold | expected;
  assign intake_tag_next = intake_hold ? intake_tag : cpl_tag_q;

  // register the intake stage
  always_ff @(posedge clk) begin
    if (reset_q) begin
      intake_valid <= 1'b0;
      event_unexpected <= 1'b0;
    end else begin
      intake_valid <= intake_valid_next;
      event_unexpected <= accepted & ~expected & ~pin_hold;
    end
  end

  always_ff @(posedge clk) begin
    intake_tag <= intake_tag_next;
    if (!intake_hold) begin
      intake_mate <= mate_held;
      intake_flag <= row_flag;
    end
  end

  // clock the intake data
  logic intake_clock;

  dts_clock_gate u_intake_clock_gate (
    .clk        (clk),
    .enable     (accepted & ~intake_hold),
    .test_enable(test_enable),
    .gated_clk  (intake_clock)
  );

  always_ff @(posedge intake_clock)
    intake_data <= cpl_data_q;

  // take the buffered write chosen last cycle
  assign entry_write = ENTRIES'(buffer_write_q) << write_entry_q;
  assign buffer_tag = entry_tag[write_entry_q];
  assign buffer_bank = entry_forced[write_entry_q] ? entry_bank[write_entry_q] : (read_q ? ~read_bank_q : buffer_tag[0]);

  // place the intake beat after buffered ones
  assign intake_bank = intake_mate ? intake_flag ^ intake_tag[0] : (read_q ? ~read_bank_q : intake_tag[0]);
  assign intake_write = intake_valid & ~buffer_write_q & ~(read_q & (intake_bank == read_bank_q));
  assign allocate = intake_valid & ~intake_write & ~&entry_valid;
  assign intake_hold = intake_valid & ~intake_write & &entry_valid;
  assign intake_place = intake_valid & ~intake_hold;
  assign pin_hold = accepted & intake_hold;

  // allocate the lowest free entry
  always_comb begin
    entry_allocate = '0;
    for (int entry = ENTRIES - 1; entry >= 0; entry--) begin
      if (!entry_valid[entry])
        entry_allocate = ENTRIES'(allocate) << entry;
    end
  end

  // mark buffered mates of the intake beat
  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++)
      entry_mate[entry] = intake_valid & entry_valid[entry] & (entry_tag[entry] == {intake_tag[8:1], ~intake_tag[0]});
  end

  // drive the staging write port
  assign write = buffer_write_q | intake_write;
  assign write_bank = buffer_write_q ? buffer_bank : intake_bank;
  assign write_tag = buffer_write_q ? buffer_tag : intake_tag;

  // look up the drained tag
  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++)
      entry_drained[entry] = drain_valid & (entry_tag[entry] == drain_tag);
  end

  assign drain_row = drain_tag[8:1];
  assign drain_hit = entry_drained & entry_valid & ~entry_draining & ~entry_write;

  always_comb begin
    hit_entry = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (drain_hit[entry])
        hit_entry = 2'(entry);
    end
  end

  // Forward the flag of a buffered beat written in this cycle, because the
  // drained tag may be that beat and its row flag changes only at the edge.
  assign drain_flag = (buffer_write_q && buffer_tag[8:1] == drain_row) ? buffer_bank ^ buffer_tag[0] : even_bank[drain_row];
  assign read_next = drain_valid & ~|drain_hit;
  assign read_bank_next = drain_flag ^ drain_tag[0];

  // register the drain read
  always_ff @(posedge clk) begin
    if (reset_q) begin
      read_q <= 1'b0;
      bypass_q <= 1'b0;
    end else begin
      read_q <= read_next;
      bypass_q <= |drain_hit;
    end
  end

  always_ff @(posedge clk) begin
    read_bank_q <= read_bank_next;
    read_row_q <= drain_row;
    bypass_entry_q <= hit_entry;
  end

  // update the row flags
  always_ff @(posedge clk) begin
    if (write)
      even_bank[write_tag[8:1]] <= write_bank ^ write_tag[0];
  end

  // compute the next entry state
  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      entry_valid_next[entry] = entry_allocate[entry] | (entry_valid[entry] & ~entry_write[entry] & ~entry_draining[entry]);
      entry_forced_next[entry] = entry_forced[entry];
      entry_bank_next[entry] = entry_bank[entry];
      entry_tag_next[entry] = entry_tag[entry];
      if (entry_allocate[entry]) begin
        entry_forced_next[entry] = intake_mate;
        entry_bank_next[entry] = intake_bank;
        entry_tag_next[entry] = intake_tag;
      end else if (entry_mate[entry]) begin
        entry_forced_next[entry] = 1'b1;
        entry_bank_next[entry] = intake_flag ^ entry_tag[entry][0];
      end
    end
  end

  // register the entry state
  always_ff @(posedge clk) begin
    if (reset_q) begin
      entry_valid <= '0;
      entry_draining <= '0;
    end else begin
      entry_valid <= entry_valid_next;
      entry_draining <= drain_hit;
    end
  end

  always_ff @(posedge clk) begin
    entry_forced <= entry_forced_next;
    entry_bank <= entry_bank_next;
    for (int entry = 0; entry < ENTRIES; entry++)
      entry_tag[entry] <= entry_tag_next[entry];
  end

  // load buffer data from the intake register
  for (genvar entry = 0; entry < ENTRIES; entry++) begin : gen_entry
    logic         entry_clock;
    logic [511:0] held;

    dts_clock_gate u_clock_gate (
      .clk        (clk),
      .enable     (entry_allocate[entry]),
      .test_enable(test_enable),
      .gated_clk  (entry_clock)
    );

    always_ff @(posedge entry_clock)
      held <= intake_data;

    assign entry_data[entry] = held;
  end

  // Choose the next buffered write a cycle ahead, so that the 512-bit selects
  // start from flops, and take the drain's bank last because its lookup is
  // the slowest input. A beat whose bank is still free waits while its mate
  // sits in the intake register, since the mate took the row flag as it was.
  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      entry_ready_next[entry] = entry_valid_next[entry] & ~bypass_q
                              & ~(~entry_forced_next[entry] & (intake_hold | accepted)
                                  & (entry_tag_next[entry] == {intake_tag_next[8:1], ~intake_tag_next[0]}));
      entry_free_of[0][entry] = entry_ready_next[entry] & ~(entry_forced_next[entry] & ~entry_bank_next[entry]);
      entry_free_of[1][entry] = entry_ready_next[entry] & ~(entry_forced_next[entry] & entry_bank_next[entry]);
    end
  end

  // pick the lowest entry for each case
  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      write_entry_if[bank] = '0;
      for (int entry = ENTRIES - 1; entry >= 0; entry--) begin
        if (entry_free_of[bank][entry])
          write_entry_if[bank] = 2'(entry);
      end
    end
    write_entry_idle = '0;
    for (int entry = ENTRIES - 1; entry >= 0; entry--) begin
      if (entry_ready_next[entry])
        write_entry_idle = 2'(entry);
    end
  end

  // select by the drain read
  always_comb begin
    if (!read_next) begin
      write_entry_next = write_entry_idle;
      buffer_write_next = |entry_ready_next;
    end else begin
      write_entry_next = write_entry_if[read_bank_next];
      buffer_write_next = |entry_free_of[read_bank_next];
    end
  end

  // register the write choice
  always_ff @(posedge clk) begin
    if (reset_q)
      buffer_write_q <= 1'b0;
    else
      buffer_write_q <= buffer_write_next;
  end

  always_ff @(posedge clk)
    write_entry_q <= write_entry_next;

  // drive the staging banks
  logic [511:0] write_data;
  logic [511:0] bank_data [2];

  for (genvar bank = 0; bank < 2; bank++) begin : gen_bank
    assign bank_read[bank] = read_q & (read_bank_q == 1'(bank));
    assign bank_write[bank] = write & (write_bank == 1'(bank));
    assign bank_enable[bank] = bank_read[bank] | bank_write[bank];
    assign bank_address[bank] = bank_read[bank] ? read_row_q : write_tag[8:1];

    for (genvar macro = 0; macro < MACROS; macro++) begin : gen_macro
      dts_sram_256x128 u_staging (
        .clk         (clk),
        .chip_enable (bank_enable[bank]),
        .write_enable(bank_write[bank]),
        .address     (bank_address[bank]),
        .write_data  (write_data[128*macro +: 128]),
        .read_data   (bank_data[bank][128*macro +: 128])
      );
    end
  end

  // Give each 64-bit slice its own copy of the data selects, kept apart in
  // synthesis. The buffer read mux also serves the drain two cycles after a
  // request that finds its beat still buffered.
  for (genvar slice = 0; slice < SLICES; slice++) begin : gen_slice
    logic [1:0]  select_q;
    logic        from_buffer_q;
    logic        bypass_select_q;
    logic [1:0]  bank_select_q;
    logic [63:0] buffer_slice;

    (* keep *)
    always_ff @(posedge clk) begin
      select_q <= bypass_q ? bypass_entry_q : write_entry_next;
      from_buffer_q <= buffer_write_next;
      bypass_select_q <= bypass_q;
      bank_select_q <= bank_read;
    end

    assign buffer_slice = entry_data[select_q][64*slice +: 64];
    assign write_data[64*slice +: 64] = from_buffer_q ? buffer_slice : intake_data[64*slice +: 64];

    // Select the drain data in one and-or level, so that the staging read
    // passes a single gate on its way to the aligner.
    assign drain_data[64*slice +: 64] = ({64{bypass_select_q}} & buffer_slice)
                                      | ({64{bank_select_q[0]}} & bank_data[0][64*slice +: 64])
                                      | ({64{bank_select_q[1]}} & bank_data[1][64*slice +: 64]);
  end

  // count the next occupancy
  always_comb begin
    occupancy_next = '0;
    for (int entry = 0; entry < ENTRIES; entry++)
      occupancy_next = occupancy_next + 3'(entry_valid_next[entry]);
  end

  // Drop ready when the buffer will be full and both pipeline registers may
  // hold a beat, because ready cannot see cpl_valid in its own cycle.
  always_ff @(posedge clk)
    cpl_ready <= reset_n & ~reset_q
               & ~((occupancy_next == 3'(ENTRIES)) & (intake_hold | accepted) & (pin_hold | cpl_ready));

  // update the outstanding and arrived bits
  assign issue_select = (issue_valid & ~issue_no_read) ? TAGS'(1) << issue_tag : '0;
  assign intake_select = intake_place ? TAGS'(1) << intake_tag : '0;
  assign drain_select = drain_valid ? TAGS'(1) << drain_tag : '0;
  assign no_read_select = no_read_arrived ? TAGS'(1) << no_read_tag : '0;

  always_ff @(posedge clk) begin
    if (reset_q) begin
      outstanding <= '0;
      arrived <= '0;
    end else begin
      outstanding <= (outstanding & ~intake_select) | issue_select;
      arrived <= (arrived & ~drain_select) | intake_select | no_read_select;
    end
  end

  assign tag_arrived = arrived;

endmodule
