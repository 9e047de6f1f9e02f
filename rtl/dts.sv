// Datatype gather scheduler

module dts
  import dts_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic         clk,
  input  logic         rst_n,

  // command
  input  logic         cmd_valid,
  output logic         cmd_ready,
  input  logic [127:0] cmd_data,

  // read request
  output logic         rd_valid,
  input  logic         rd_ready,
  output logic [47:0]  rd_addr,
  output logic [6:0]   rd_len,
  output logic [8:0]   rd_tag,

  // completion
  input  logic         cpl_valid,
  output logic         cpl_ready,
  input  logic [8:0]   cpl_tag,
  input  logic [511:0] cpl_data,

  // payload and credits
  output logic         pay_valid,
  output logic [511:0] pay_data,
  output logic [7:0]   pay_msg,
  output logic         pay_sop,
  output logic         pay_eop,
  output logic         pay_last,
  output logic         pay_err,
  output logic [6:0]   pay_bytes,
  input  logic         crd_valid,

  // receive bus stage
  input  logic [543:0] rx_in,
  output logic [543:0] rx_out,

  // register ring
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         ring_in_valid,
  input  logic         ring_in_sop,
  input  logic [31:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic         ring_out_sop,
  output logic [31:0]  ring_out_data,

  // scan
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  localparam int LANE_BITS = $clog2(LANES);

  // reset synchronizers
  logic core_reset_n;
  logic ring_reset_n;

  dts_reset_sync u_core_reset_sync (
    .clk        (clk),
    .reset_in_n (rst_n),
    .scan_mode  (scan_mode),
    .reset_out_n(core_reset_n)
  );

  dts_reset_sync u_ring_reset_sync (
    .clk        (ring_clk),
    .reset_in_n (ring_rst_n),
    .scan_mode  (scan_mode),
    .reset_out_n(ring_reset_n)
  );

  // unit connections
  logic                 start_valid;
  logic [7:0]           start_message;
  logic                 start_class;
  logic [7:0]           start_datatype;
  logic [MESSAGES-1:0]  message_active;

  logic                 init_valid;
  logic                 init_ready;
  logic [7:0]           init_message;
  context_t             init_context;

  logic                 table_write_valid;
  logic                 table_write_ready;
  logic [7:0]           table_write_datatype;
  descriptor_t          table_write_descriptor;

  logic                 grant_valid;
  logic [7:0]           grant_message;
  logic [LANE_BITS-1:0] grant_lane;
  logic [7:0]           grant_datatype;
  logic [6:0]           grant_quantum;
  logic [LANES-1:0]     lane_available;
  logic [BANKS-1:0]     bank_blocked;

  logic                 load_valid;
  logic [LANE_BITS-1:0] load_lane;
  logic [7:0]           load_message;
  logic [6:0]           load_quantum;
  context_t             load_context;
  descriptor_t          load_descriptor;
  logic                 load_uncorrectable;

  logic [LANES-1:0]     writeback_valid;
  logic [LANES-1:0]     writeback_ready;
  logic [LANES-1:0]     writeback_more;
  logic [LANES*8-1:0]   writeback_message;
  context_t             writeback_context [LANES];

  logic [BANKS-1:0]     release_valid;
  logic [BANKS-1:0]     release_more;
  logic [BANKS*8-1:0]   release_message;

  logic [LANES-1:0]     request_valid;
  logic [LANES-1:0]     request_ready;
  read_request_t        request [LANES];

  logic                 order_push;
  logic [LANE_BITS-1:0] order_lane;
  logic                 order_full;

  logic                 issue_valid;
  logic [8:0]           issue_tag;
  logic                 issue_last_of_quantum;
  logic                 issue_no_read;
  logic                 no_read_arrived;
  logic [8:0]           no_read_tag;

  logic                 tag_free_valid;
  logic [8:0]           tag_free_tag;

  logic                 record_read_valid;
  logic [8:0]           record_read_tag;
  read_record_t         record_read_data;

  logic [TAGS-1:0]      tag_arrived;
  logic                 drain_valid;
  logic [8:0]           drain_tag;
  logic [511:0]         drain_data;

  logic                 beat_valid;
  beat_t                beat;
  logic [7:0]           payload_stall;

  logic [6:0]           quantum_0;
  logic [6:0]           quantum_1;
  logic                 inject_valid;
  logic [7:0]           inject_first;
  logic [7:0]           inject_second;
  logic                 inject_double;

  logic                 event_corrected;
  logic                 event_uncorrectable;
  logic                 event_bad_command;
  logic                 event_unexpected;
  logic                 event_credit_overflow;

  // command decode and datatype registration
  dts_cmd u_cmd (
    .clk                   (clk),
    .reset_n               (core_reset_n),
    .test_enable           (scan_en),
    .cmd_valid             (cmd_valid),
    .cmd_ready             (cmd_ready),
    .cmd_data              (cmd_data),
    .message_active        (message_active),
    .init_valid            (init_valid),
    .init_ready            (init_ready),
    .init_message          (init_message),
    .init_context          (init_context),
    .start_valid           (start_valid),
    .start_message         (start_message),
    .start_class           (start_class),
    .start_datatype        (start_datatype),
    .table_write_valid     (table_write_valid),
    .table_write_ready     (table_write_ready),
    .table_write_datatype  (table_write_datatype),
    .table_write_descriptor(table_write_descriptor),
    .event_bad_command     (event_bad_command)
  );

  // message scheduler
  dts_sched #(
    .LANES(LANES)
  ) u_sched (
    .clk            (clk),
    .reset_n        (core_reset_n),
    .test_enable    (scan_en),
    .start_valid    (start_valid),
    .start_message  (start_message),
    .start_class    (start_class),
    .start_datatype (start_datatype),
    .message_active (message_active),
    .quantum_0      (quantum_0),
    .quantum_1      (quantum_1),
    .lane_available (lane_available),
    .bank_blocked   (bank_blocked),
    .order_full     (order_full),
    .grant_valid    (grant_valid),
    .grant_message  (grant_message),
    .grant_lane     (grant_lane),
    .grant_datatype (grant_datatype),
    .grant_quantum  (grant_quantum),
    .release_valid  (release_valid),
    .release_more   (release_more),
    .release_message(release_message)
  );

  assign order_push = grant_valid;
  assign order_lane = grant_lane;

  // context banks, datatype table and load pipeline
  dts_ctx #(
    .LANES(LANES)
  ) u_ctx (
    .clk                   (clk),
    .reset_n               (core_reset_n),
    .test_enable           (scan_en),
    .grant_valid           (grant_valid),
    .grant_message         (grant_message),
    .grant_lane            (grant_lane),
    .grant_datatype        (grant_datatype),
    .grant_quantum         (grant_quantum),
    .bank_blocked          (bank_blocked),
    .init_valid            (init_valid),
    .init_ready            (init_ready),
    .init_message          (init_message),
    .init_context          (init_context),
    .table_write_valid     (table_write_valid),
    .table_write_ready     (table_write_ready),
    .table_write_datatype  (table_write_datatype),
    .table_write_descriptor(table_write_descriptor),
    .load_valid            (load_valid),
    .load_lane             (load_lane),
    .load_message          (load_message),
    .load_quantum          (load_quantum),
    .load_context          (load_context),
    .load_descriptor       (load_descriptor),
    .load_uncorrectable    (load_uncorrectable),
    .writeback_valid       (writeback_valid),
    .writeback_ready       (writeback_ready),
    .writeback_more        (writeback_more),
    .writeback_message     (writeback_message),
    .writeback_context     (writeback_context),
    .release_valid         (release_valid),
    .release_more          (release_more),
    .release_message       (release_message),
    .inject_valid          (inject_valid),
    .inject_first          (inject_first),
    .inject_second         (inject_second),
    .inject_double         (inject_double),
    .event_corrected       (event_corrected),
    .event_uncorrectable   (event_uncorrectable)
  );

  // gather lanes
  for (genvar lane = 0; lane < LANES; lane++) begin : gen_lane
    dts_lane #(
      .LANES(LANES),
      .INDEX(lane)
    ) u_lane (
      .clk               (clk),
      .reset_n           (core_reset_n),
      .test_enable       (scan_en),
      .grant_valid       (grant_valid),
      .grant_lane        (grant_lane),
      .available         (lane_available[lane]),
      .load_valid        (load_valid),
      .load_lane         (load_lane),
      .load_message      (load_message),
      .load_quantum      (load_quantum),
      .load_context      (load_context),
      .load_descriptor   (load_descriptor),
      .load_uncorrectable(load_uncorrectable),
      .request_valid     (request_valid[lane]),
      .request_ready     (request_ready[lane]),
      .request           (request[lane]),
      .writeback_valid   (writeback_valid[lane]),
      .writeback_ready   (writeback_ready[lane]),
      .writeback_more    (writeback_more[lane]),
      .writeback_message (writeback_message[lane*8 +: 8]),
      .writeback_context (writeback_context[lane])
    );
  end

  // read issue, tags and read records
  dts_rdq #(
    .LANES(LANES)
  ) u_rdq (
    .clk                  (clk),
    .reset_n              (core_reset_n),
    .test_enable          (scan_en),
    .request_valid        (request_valid),
    .request_ready        (request_ready),
    .request              (request),
    .rd_valid             (rd_valid),
    .rd_ready             (rd_ready),
    .rd_addr              (rd_addr),
    .rd_len               (rd_len),
    .rd_tag               (rd_tag),
    .issue_valid          (issue_valid),
    .issue_tag            (issue_tag),
    .issue_last_of_quantum(issue_last_of_quantum),
    .issue_no_read        (issue_no_read),
    .no_read_arrived      (no_read_arrived),
    .no_read_tag          (no_read_tag),
    .tag_free_valid       (tag_free_valid),
    .tag_free_tag         (tag_free_tag),
    .record_read_valid    (record_read_valid),
    .record_read_tag      (record_read_tag),
    .record_read_data     (record_read_data)
  );

  // completion intake and staging
  dts_cpl u_cpl (
    .clk             (clk),
    .reset_n         (core_reset_n),
    .test_enable     (scan_en),
    .cpl_valid       (cpl_valid),
    .cpl_ready       (cpl_ready),
    .cpl_tag         (cpl_tag),
    .cpl_data        (cpl_data),
    .issue_valid     (issue_valid),
    .issue_tag       (issue_tag),
    .issue_no_read   (issue_no_read),
    .no_read_arrived (no_read_arrived),
    .no_read_tag     (no_read_tag),
    .tag_arrived     (tag_arrived),
    .drain_valid     (drain_valid),
    .drain_tag       (drain_tag),
    .drain_data      (drain_data),
    .event_unexpected(event_unexpected)
  );

  // in-order drain and byte alignment
  dts_align #(
    .LANES(LANES)
  ) u_align (
    .clk                  (clk),
    .reset_n              (core_reset_n),
    .test_enable          (scan_en),
    .order_push           (order_push),
    .order_lane           (order_lane),
    .order_full           (order_full),
    .issue_valid          (issue_valid),
    .issue_tag            (issue_tag),
    .issue_last_of_quantum(issue_last_of_quantum),
    .tag_arrived          (tag_arrived),
    .drain_valid          (drain_valid),
    .drain_tag            (drain_tag),
    .drain_data           (drain_data),
    .record_read_valid    (record_read_valid),
    .record_read_tag      (record_read_tag),
    .record_read_data     (record_read_data),
    .tag_free_valid       (tag_free_valid),
    .tag_free_tag         (tag_free_tag),
    .beat_valid           (beat_valid),
    .beat                 (beat),
    .payload_stall        (payload_stall)
  );

  // payload register and credits
  dts_pay u_pay (
    .clk                  (clk),
    .reset_n              (core_reset_n),
    .beat_valid           (beat_valid),
    .beat                 (beat),
    .payload_stall        (payload_stall),
    .pay_valid            (pay_valid),
    .pay_data             (pay_data),
    .pay_msg              (pay_msg),
    .pay_sop              (pay_sop),
    .pay_eop              (pay_eop),
    .pay_last             (pay_last),
    .pay_err              (pay_err),
    .pay_bytes            (pay_bytes),
    .crd_valid            (crd_valid),
    .event_credit_overflow(event_credit_overflow)
  );

  // register ring node
  dts_ring u_ring (
    .clk                  (clk),
    .core_reset_n         (core_reset_n),
    .ring_clk             (ring_clk),
    .ring_reset_n         (ring_reset_n),
    .ring_in_valid        (ring_in_valid),
    .ring_in_sop          (ring_in_sop),
    .ring_in_data         (ring_in_data),
    .ring_out_valid       (ring_out_valid),
    .ring_out_sop         (ring_out_sop),
    .ring_out_data        (ring_out_data),
    .quantum_0            (quantum_0),
    .quantum_1            (quantum_1),
    .inject_valid         (inject_valid),
    .inject_first         (inject_first),
    .inject_second        (inject_second),
    .inject_double        (inject_double),
    .event_corrected      (event_corrected),
    .event_uncorrectable  (event_uncorrectable),
    .event_bad_command    (event_bad_command),
    .event_unexpected     (event_unexpected),
    .event_credit_overflow(event_credit_overflow)
  );

  // receive bus stage
  dts_rx_stage u_rx_stage (
    .clk   (clk),
    .rx_in (rx_in),
    .rx_out(rx_out)
  );

  // scan chains are stitched on the database
  assign scan_out = '0;

endmodule
