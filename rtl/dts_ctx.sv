// Context banks and load pipeline

module dts_ctx
  import dts_pkg::*;
#(
  parameter int LANES = 4,
  localparam int LANE_BITS = $clog2(LANES)
) (
  input  logic                 clk,
  input  logic                 reset_n,
  input  logic                 test_enable,

  // grants
  input  logic                 grant_valid,
  input  logic [7:0]           grant_message,
  input  logic [LANE_BITS-1:0] grant_lane,
  input  logic [7:0]           grant_datatype,
  input  logic [6:0]           grant_quantum,
  output logic [BANKS-1:0]     bank_blocked,

  // initial contexts
  input  logic                 init_valid,
  output logic                 init_ready,
  input  logic [7:0]           init_message,
  input  context_t             init_context,

  // datatype table writes
  input  logic                 table_write_valid,
  output logic                 table_write_ready,
  input  logic [7:0]           table_write_datatype,
  input  descriptor_t          table_write_descriptor,

  // loads
  output logic                 load_valid,
  output logic [LANE_BITS-1:0] load_lane,
  output logic [7:0]           load_message,
  output logic [6:0]           load_quantum,
  output context_t             load_context,
  output descriptor_t          load_descriptor,
  output logic                 load_uncorrectable,

  // writebacks
  input  logic [LANES-1:0]     writeback_valid,
  output logic [LANES-1:0]     writeback_ready,
  input  logic [LANES-1:0]     writeback_more,
  input  logic [LANES*8-1:0]   writeback_message,
  input  context_t             writeback_context [LANES],

  // releases
  output logic [BANKS-1:0]     release_valid,
  output logic [BANKS-1:0]     release_more,
  output logic [BANKS*8-1:0]   release_message,

  // error injection
  input  logic                 inject_valid,
  input  logic [7:0]           inject_first,
  input  logic [7:0]           inject_second,
  input  logic                 inject_double,

  // error events
  output logic                 event_corrected,
  output logic                 event_uncorrectable
);

  localparam int DEPTH = 4;
  localparam int SOURCES = LANES + 1;
  localparam int INIT = LANES;
  localparam int ROW_BITS = 256;
  localparam int CODEWORDS = 4;
  localparam int DATA_BITS = 57;
  localparam int CONTEXT_BITS = $bits(context_t);

  logic [1:0]              grant_bank;
  logic [5:0]              grant_row;
  logic [BANKS-1:0]        bank_read;

  logic [SOURCES-1:0]      source_valid;
  logic [SOURCES-1:0]      source_ready;
  logic [1:0]              source_bank [SOURCES];
  logic [5:0]              source_row [SOURCES];
  logic [CONTEXT_BITS-1:0] source_context [SOURCES];
  logic [SOURCES-1:0]      source_pick [BANKS];

  logic [1:0]              head [BANKS];
  logic [2:0]              count [BANKS];
  logic [2:0]              count_next [BANKS];
  logic [BANKS-1:0]        room;
  logic [BANKS-1:0]        enqueue;
  logic [BANKS-1:0]        dequeue;
  logic [CONTEXT_BITS-1:0] enqueue_context [BANKS];
  logic [5:0]              enqueue_row [BANKS];
  logic [ROW_BITS-1:0]     encoded_row [BANKS];
  logic [ROW_BITS-1:0]     entering_row [BANKS];
  logic [ROW_BITS-1:0]     entry_data [BANKS][DEPTH];
  logic [5:0]              entry_row [BANKS][DEPTH];
  logic [DEPTH-1:0]        entry_select [BANKS];
  logic [ROW_BITS-1:0]     queue_data [BANKS];
  logic [5:0]              queue_row [BANKS];

  logic [DEPTH-1:0]        newest [BANKS];
  logic [BANKS-1:0]        bypass;
  logic [BANKS-1:0]        bypass_busy;
  logic [ROW_BITS-1:0]     bypass_select;
  logic                    bypass_clk;

  logic                    inject_armed;
  logic [7:0]              inject_first_column;
  logic [7:0]              inject_second_column;
  logic                    inject_both;
  logic [ROW_BITS-1:0]     inject_mask;
  logic [BANKS-1:0]        inject_bank;

  logic [ROW_BITS-1:0]     bank_data [BANKS];
  logic [BANKS-1:0]        load_from_bank;
  logic [ROW_BITS-1:0]     bypass_row;
  logic [ROW_BITS-1:0]     bank_row;
  logic [ROW_BITS-1:0]     load_row;
  logic [CODEWORDS*DATA_BITS-1:0] load_data;
  logic [CODEWORDS-1:0]    corrected;
  logic [CODEWORDS-1:0]    uncorrectable;
  logic                    checked_valid;
  logic [CODEWORDS-1:0]    checked_corrected;
  logic [CODEWORDS-1:0]    checked_uncorrectable;

  logic                    table_write;
  logic [7:0]              table_address;

  // decode the load address
  assign grant_bank = grant_message[1:0];
  assign grant_row = grant_message[7:2];

  always_comb begin
    for (int b = 0; b < BANKS; b++)
      bank_read[b] = grant_valid && grant_bank == 2'(b);
  end

  // gather the queue sources, init last
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      source_valid[l] = writeback_valid[l];
      source_bank[l] = writeback_message[l*8 +: 2];
      source_row[l] = writeback_message[l*8+2 +: 6];
      source_context[l] = writeback_context[l];
    end
    source_valid[INIT] = init_valid;
    source_bank[INIT] = init_message[1:0];
    source_row[INIT] = init_message[7:2];
    source_context[INIT] = init_context;
  end

  // give each bank to its lowest valid source
  always_comb begin
    logic [BANKS-1:0] claimed;
    for (int b = 0; b < BANKS; b++)
      room[b] = count[b] != 3'(DEPTH);
    claimed = '0;
    for (int s = 0; s < SOURCES; s++) begin
      source_ready[s] = room[source_bank[s]] && !claimed[source_bank[s]];
      if (source_valid[s])
        claimed[source_bank[s]] = 1'b1;
    end
  end

  assign writeback_ready = source_ready[LANES-1:0];
  assign init_ready = source_ready[INIT];

  // pick the entering source of each bank
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      for (int s = 0; s < SOURCES; s++)
        source_pick[b][s] = source_valid[s] && source_ready[s] && source_bank[s] == 2'(b);
    end
  end

  // Enqueue when some source asks for the bank and it has room. This equals the
  // claim result, but it does not wait for the claim chain across the sources.
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      enqueue[b] = 1'b0;
      for (int s = 0; s < SOURCES; s++)
        enqueue[b] |= source_valid[s] && source_bank[s] == 2'(b);
      enqueue[b] &= room[b];
    end
  end

  // select the entering context of each bank
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      enqueue_context[b] = '0;
      enqueue_row[b] = '0;
      for (int s = 0; s < SOURCES; s++) begin
        if (source_pick[b][s]) begin
          enqueue_context[b] |= source_context[s];
          enqueue_row[b] |= source_row[s];
        end
      end
    end
  end

  // release the messages that lanes write back
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      release_valid[b] = 1'b0;
      release_more[b] = 1'b0;
      release_message[b*8 +: 8] = '0;
      for (int l = 0; l < LANES; l++) begin
        if (source_pick[b][l]) begin
          release_valid[b] = 1'b1;
          release_more[b] = writeback_more[l];
          release_message[b*8 +: 8] = writeback_message[l*8 +: 8];
        end
      end
    end
  end

  // encode and interleave the entering rows
  for (genvar b = 0; b < BANKS; b++) begin : gen_encode
    logic [CODEWORDS*DATA_BITS-1:0] data;
    logic [63:0]                    codeword [CODEWORDS];
    logic [ROW_BITS-1:0]            interleaved;

    assign data = (CODEWORDS*DATA_BITS)'(enqueue_context[b]);

    for (genvar k = 0; k < CODEWORDS; k++) begin : gen_codeword
      dts_secded_encode u_encode (
        .data    (data[k*DATA_BITS +: DATA_BITS]),
        .codeword(codeword[k])
      );
    end

    // Place bit j of codeword k in column 4j+k, so that an upset of adjacent
    // cells hits different codewords ("Single Event Effects on Digital
    // Integrated Circuits: Origins and Mitigation Techniques", section on
    // mitigation techniques).
    always_comb begin
      for (int j = 0; j < 64; j++) begin
        for (int k = 0; k < CODEWORDS; k++)
          interleaved[CODEWORDS*j+k] = codeword[k][j];
      end
    end

    assign encoded_row[b] = interleaved;
  end

  // arm an injection until a row enters a queue
  always_ff @(posedge clk) begin
    if (!reset_n)
      inject_armed <= 1'b0;
    else
      inject_armed <= inject_valid || (inject_armed && enqueue == '0);
  end

  always_ff @(posedge clk) begin
    if (inject_valid) begin
      inject_first_column <= inject_first;
      inject_second_column <= inject_second;
      inject_both <= inject_double;
    end
  end

  // Decode the columns to flip. Equal first and second columns flip one bit.
  always_comb begin
    for (int c = 0; c < ROW_BITS; c++)
      inject_mask[c] = inject_first_column == 8'(c) || (inject_both && inject_second_column == 8'(c));
  end

  // flip the row entering the lowest-numbered bank
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      inject_bank[b] = inject_armed && enqueue[b];
      for (int lower = 0; lower < b; lower++)
        inject_bank[b] &= !enqueue[lower];
      entering_row[b] = encoded_row[b] ^ (inject_mask & {ROW_BITS{inject_bank[b]}});
    end
  end

  // write the queue entries through their clock gates
  for (genvar b = 0; b < BANKS; b++) begin : gen_queue
    for (genvar e = 0; e < DEPTH; e++) begin : gen_entry
      logic                entry_load;
      logic                entry_clk;
      logic [ROW_BITS-1:0] data_q;
      logic [5:0]          row_q;

      assign entry_load = enqueue[b] && head[b] + count[b][1:0] == 2'(e);

      dts_clock_gate u_gate (
        .clk        (clk),
        .enable     (entry_load),
        .test_enable(test_enable),
        .gated_clk  (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        data_q <= entering_row[b];
        row_q <= enqueue_row[b];
      end

      assign entry_data[b][e] = data_q;
      assign entry_row[b][e] = row_q;
    end
  end

  // drive each queue port from the selected entry
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      queue_data[b] = '0;
      queue_row[b] = '0;
      for (int e = 0; e < DEPTH; e++) begin
        if (entry_select[b][e]) begin
          queue_data[b] |= entry_data[b][e];
          queue_row[b] |= entry_row[b][e];
        end
      end
    end
  end

  // write the head entry when no load reads the bank
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      dequeue[b] = count[b] != '0 && !bank_read[b] && !bypass_busy[b];
      count_next[b] = count[b] + 3'(enqueue[b]) - 3'(dequeue[b]);
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (!reset_n) begin
        head[b] <= '0;
        count[b] <= '0;
      end else begin
        head[b] <= head[b] + 2'(dequeue[b]);
        count[b] <= count_next[b];
      end
    end
  end

  // find the newest queued row of the granted message
  always_comb begin
    logic [1:0] slot;
    for (int b = 0; b < BANKS; b++) begin
      newest[b] = '0;
      for (int age = 0; age < DEPTH; age++) begin
        slot = head[b] + 2'(age);
        if (3'(age) < count[b] && entry_row[b][slot] == grant_row)
          newest[b] = DEPTH'(1) << slot;
      end
      bypass[b] = bank_read[b] && newest[b] != '0;
    end
  end

  // point the queue port at the head
  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++)
      entry_select[b] <= DEPTH'(1) << (head[b] + 2'(dequeue[b]));
  end

  // Hold the head write in the cycle after a bypass load as well. The registered
  // bypass row does not need the queue port, but the hold keeps the writeback and
  // blocking cycles at the ports as the other units expect them.
  always_ff @(posedge clk) begin
    if (!reset_n)
      bypass_busy <= '0;
    else
      bypass_busy <= bypass;
  end

  // Register the bypass row in the grant cycle, so that only the bank data
  // passes the load mux in front of the decoder.
  always_comb begin
    bypass_select = '0;
    for (int b = 0; b < BANKS; b++) begin
      for (int e = 0; e < DEPTH; e++) begin
        if (bypass[b] && newest[b][e])
          bypass_select |= entry_data[b][e];
      end
    end
  end

  dts_clock_gate u_bypass_gate (
    .clk        (clk),
    .enable     (grant_valid),
    .test_enable(test_enable),
    .gated_clk  (bypass_clk)
  );

  always_ff @(posedge bypass_clk)
    bypass_row <= bypass_select;

  // read and write the context banks
  for (genvar b = 0; b < BANKS; b++) begin : gen_bank
    dts_sram_64x256 u_bank (
      .clk         (clk),
      .chip_enable (bank_read[b] || dequeue[b]),
      .write_enable(dequeue[b]),
      .address     (bank_read[b] ? grant_row : queue_row[b]),
      .write_data  (queue_data[b]),
      .read_data   (bank_data[b])
    );
  end

  // read the datatype table, loads first
  assign table_write_ready = !grant_valid;
  assign table_write = table_write_valid && !grant_valid;
  assign table_address = grant_valid ? grant_datatype : table_write_datatype;

  dts_sram_256x128 u_table_lower (
    .clk         (clk),
    .chip_enable (grant_valid || table_write),
    .write_enable(table_write),
    .address     (table_address),
    .write_data  (table_write_descriptor[127:0]),
    .read_data   (load_descriptor[127:0])
  );

  dts_sram_256x128 u_table_upper (
    .clk         (clk),
    .chip_enable (grant_valid || table_write),
    .write_enable(table_write),
    .address     (table_address),
    .write_data  (table_write_descriptor[255:128]),
    .read_data   (load_descriptor[255:128])
  );

  // register the grant for the load cycle
  always_ff @(posedge clk) begin
    if (!reset_n)
      load_valid <= 1'b0;
    else
      load_valid <= grant_valid;
  end

  always_ff @(posedge clk) begin
    load_lane <= grant_lane;
    load_message <= grant_message;
    load_quantum <= grant_quantum;
    load_from_bank <= bank_read & ~bypass;
  end

  // select the bank data or the bypass row
  always_comb begin
    bank_row = '0;
    for (int b = 0; b < BANKS; b++) begin
      if (load_from_bank[b])
        bank_row |= bank_data[b];
    end
  end

  assign load_row = bank_row | bypass_row;

  // correct the four codewords
  for (genvar k = 0; k < CODEWORDS; k++) begin : gen_decode
    logic [63:0] codeword;

    always_comb begin
      for (int j = 0; j < 64; j++)
        codeword[j] = load_row[CODEWORDS*j+k];
    end

    dts_secded_decode u_decode (
      .codeword     (codeword),
      .data         (load_data[k*DATA_BITS +: DATA_BITS]),
      .corrected    (corrected[k]),
      .uncorrectable(uncorrectable[k])
    );
  end

  assign load_context = load_data[CONTEXT_BITS-1:0];

  // Register the codeword checks and report an uncorrectable load one cycle after
  // load_valid. The parity trees are the deepest part of the decoder, and a lane
  // needs the flag only when it starts the quantum.
  always_ff @(posedge clk) begin
    if (!reset_n)
      checked_valid <= 1'b0;
    else
      checked_valid <= load_valid;
  end

  always_ff @(posedge clk) begin
    checked_corrected <= corrected;
    checked_uncorrectable <= uncorrectable;
  end

  assign load_uncorrectable = checked_uncorrectable != '0;

  // count each load once
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      event_corrected <= 1'b0;
      event_uncorrectable <= 1'b0;
    end else begin
      event_corrected <= checked_valid && checked_corrected != '0 && checked_uncorrectable == '0;
      event_uncorrectable <= checked_valid && checked_uncorrectable != '0;
    end
  end

  // Block a bank while its queue fills. Block every bank for a cycle when a
  // table write loses the table to a load, so that back-to-back grants cannot
  // hold a registration off.
  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (!reset_n)
        bank_blocked[b] <= 1'b0;
      else
        bank_blocked[b] <= count_next[b] >= 3'(DEPTH - 1) || (table_write_valid && grant_valid);
    end
  end

endmodule
