// DTS top-level testbench

module dts_tb;

  import dts_tb_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  // clocks and resets
  real    period_ns;
  logic   clk;
  logic   ring_clk;
  logic   rst_n;
  logic   ring_rst_n;
  logic   core_level;
  int unsigned core_edge;
  logic   checking;
  longint cycle;

  // Cycle n of a core reset starts at fall_edge n, n edges after the first edge
  // that samples rst_n low; core_edge counts the same way from the rise. A reset
  // sampled low at one edge ends as one of two edges does, so core_edge then
  // counts from the second edge that samples rst_n high (the fall's edge 2).
  int unsigned fall_edge;
  longint fall_cycle;
  longint rise_cycle;
  int unsigned low_edges;
  bit     one_edge_rise;

  // design ports
  logic         cmd_valid;
  logic         cmd_ready;
  logic [127:0] cmd_data;
  logic         rd_valid;
  logic         rd_ready;
  logic [47:0]  rd_addr;
  logic [6:0]   rd_len;
  logic [8:0]   rd_tag;
  logic         cpl_valid;
  logic         cpl_ready;
  logic [8:0]   cpl_tag;
  logic [511:0] cpl_data;
  logic         pay_valid;
  logic [511:0] pay_data;
  logic [7:0]   pay_msg;
  logic         pay_sop;
  logic         pay_eop;
  logic         pay_last;
  logic         pay_err;
  logic [6:0]   pay_bytes;
  logic         crd_valid;
  logic [543:0] rx_in;
  logic [543:0] rx_out;
  logic         ring_in_valid;
  logic         ring_in_sop;
  logic [31:0]  ring_in_data;
  logic         ring_out_valid;
  logic         ring_out_sop;
  logic [31:0]  ring_out_data;
  logic [15:0]  scan_out;

  string       test;
  longint      cycle_budget;
  int unsigned errors;
  shape_t      shapes [256];

  initial begin
    period_ns = 1.25;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // start ring_clk off the clk grid
  initial begin
    ring_clk = 1'b0;
    #3.3;
    forever #5.0 ring_clk = ~ring_clk;
  end

  // Track the core reset as clk samples it. Reset behaviour is judged only after the
  // first reset has acted, because a netlist starts from an arbitrary state.
  initial begin
    core_level = 1'b0;
    core_edge = 0;
    checking = 1'b0;
    cycle = 0;
    fall_edge = 0;
    fall_cycle = 0;
    rise_cycle = 0;
    low_edges = 0;
    one_edge_rise = 1'b0;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n !== core_level) begin
      core_level <= rst_n;
      core_edge <= 0;
      one_edge_rise <= rst_n && core_edge == 0;
      if (rst_n) begin
        checking <= 1'b1;
        rise_cycle <= cycle + 1;
        low_edges <= core_edge + 1;
      end
    end else if (one_edge_rise) begin
      one_edge_rise <= 1'b0;
    end else if (core_edge < 32'h4000_0000) begin
      core_edge <= core_edge + 1;
    end
    if (rst_n !== core_level && !rst_n) begin
      fall_edge <= 0;
      fall_cycle <= cycle + 1;
    end else if (fall_edge < 32'h4000_0000) begin
      fall_edge <= fall_edge + 1;
    end
  end

  dts dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .cmd_valid     (cmd_valid),
    .cmd_ready     (cmd_ready),
    .cmd_data      (cmd_data),
    .rd_valid      (rd_valid),
    .rd_ready      (rd_ready),
    .rd_addr       (rd_addr),
    .rd_len        (rd_len),
    .rd_tag        (rd_tag),
    .cpl_valid     (cpl_valid),
    .cpl_ready     (cpl_ready),
    .cpl_tag       (cpl_tag),
    .cpl_data      (cpl_data),
    .pay_valid     (pay_valid),
    .pay_data      (pay_data),
    .pay_msg       (pay_msg),
    .pay_sop       (pay_sop),
    .pay_eop       (pay_eop),
    .pay_last      (pay_last),
    .pay_err       (pay_err),
    .pay_bytes     (pay_bytes),
    .crd_valid     (crd_valid),
    .rx_in         (rx_in),
    .rx_out        (rx_out),
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .ring_in_valid (ring_in_valid),
    .ring_in_sop   (ring_in_sop),
    .ring_in_data  (ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_sop  (ring_out_sop),
    .ring_out_data (ring_out_data),
    .scan_en       (1'b0),
    .scan_mode     (1'b0),
    .scan_in       (16'h0000),
    .scan_out      (scan_out)
  );

  dts_tb_command u_command (
    .clk       (clk),
    .core_level(core_level),
    .core_edge (core_edge),
    .fall_edge (fall_edge),
    .checking  (checking),
    .cmd_valid (cmd_valid),
    .cmd_ready (cmd_ready),
    .cmd_data  (cmd_data)
  );

  dts_tb_host u_host (
    .clk       (clk),
    .core_level(core_level),
    .core_edge (core_edge),
    .fall_edge (fall_edge),
    .checking  (checking),
    .cycle     (cycle),
    .rd_valid  (rd_valid),
    .rd_ready  (rd_ready),
    .rd_addr   (rd_addr),
    .rd_len    (rd_len),
    .rd_tag    (rd_tag),
    .cpl_valid (cpl_valid),
    .cpl_ready (cpl_ready),
    .cpl_tag   (cpl_tag),
    .cpl_data  (cpl_data)
  );

  dts_tb_builder u_builder (
    .clk       (clk),
    .core_level(core_level),
    .core_edge (core_edge),
    .fall_edge (fall_edge),
    .checking  (checking),
    .cycle     (cycle),
    .pay_valid (pay_valid),
    .crd_valid (crd_valid)
  );

  dts_tb_ring u_ring (
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .ring_in_valid (ring_in_valid),
    .ring_in_sop   (ring_in_sop),
    .ring_in_data  (ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_sop  (ring_out_sop),
    .ring_out_data (ring_out_data)
  );

  dts_tb_scoreboard u_scoreboard (
    .clk       (clk),
    .core_level(core_level),
    .core_edge (core_edge),
    .fall_edge (fall_edge),
    .checking  (checking),
    .pay_valid (pay_valid),
    .pay_data  (pay_data),
    .pay_msg   (pay_msg),
    .pay_sop   (pay_sop),
    .pay_eop   (pay_eop),
    .pay_last  (pay_last),
    .pay_err   (pay_err),
    .pay_bytes (pay_bytes)
  );

  // receive bus passes through one stage in and out of reset
  initial
    rx_in = '0;

  always @(negedge clk) begin
    if (cycle > 2 && rx_out !== rx_in)
      fail("rx_out does not follow rx_in by one cycle");
    for (int i = 0; i < 17; i++)
      rx_in[32*i +: 32] <= $urandom();
  end

  // After a core reset, rd_valid and pay_valid are low from cycle 3 of it until
  // new output, which needs a START taken after the reset.
  always @(negedge clk) begin
    if (checking && fall_edge >= 3 && u_command.starts == 0) begin
      assert (!rd_valid)
        else fail($sformatf("rd_valid high in cycle %0d of a core reset of %0d edges, before any START after it (tag %0d, address %h)",
                            fall_edge, low_edges, rd_tag, rd_addr));
      assert (!pay_valid)
        else fail($sformatf("pay_valid high in cycle %0d of a core reset of %0d edges, before any START after it (message %0d)",
                            fall_edge, low_edges, pay_msg));
    end
  end

  // port levels by cycle while a reset is measured: cmd_ready, cpl_ready, rd_valid, pay_valid
  bit         port_log_on;
  logic [3:0] port_log [longint];

  initial
    port_log_on = 1'b0;

  always @(negedge clk)
    if (port_log_on)
      port_log[cycle] = {cmd_ready, cpl_ready, rd_valid, pay_valid};

  // stop a run that stalls or fails early
  always @(negedge clk) begin
    if (cycle > cycle_budget) begin
      fail($sformatf("run exceeds its budget of %0d cycles", cycle_budget));
      finish_run();
    end
    if (total_errors() > 20) begin
      $display("%0t bench: too many errors, stopping", $time);
      finish_run();
    end
  end

  function automatic void fail(input string text);
    errors++;
    $display("%0t ERROR bench: %s", $time, text);
  endfunction

  function automatic int unsigned total_errors();
    return errors + u_command.errors + u_host.errors + u_builder.errors + u_ring.errors + u_scoreboard.errors;
  endfunction

  function automatic void note(input string text);
    $display("%0t cycle %0d %s: %s", $time, cycle, test, text);
  endfunction

  task automatic finish_run();
    if (u_scoreboard.active_count() != 0)
      fail($sformatf("%0d started messages did not end", u_scoreboard.active_count()));
    $display("SUMMARY test=%s cycles=%0d commands=%0d started=%0d ended=%0d cleared=%0d quanta=%0d beats=%0d reads=%0d completions=%0d credits=%0d errors=%0d",
             test, cycle, u_command.accepted, u_scoreboard.started, u_scoreboard.ended, u_scoreboard.cleared,
             u_scoreboard.quanta, u_scoreboard.beats, u_host.reads, u_host.completions, u_builder.credits,
             total_errors());
    $display("FIGURE cycles %0d", cycle);
    if (total_errors() == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  // stepping
  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_idle(input int limit);
    int waited;
    waited = 0;
    while (!(u_command.idle() && u_scoreboard.active_count() == 0)) begin
      @(negedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%0d messages still active after %0d cycles, %0d commands queued, %0d reads outstanding, %0d credits",
                       u_scoreboard.active_count(), limit, u_command.pending.size(), u_host.outstanding_count(),
                       u_builder.count));
        return;
      end
    end
  endtask

  task automatic wait_message(input int message, input int limit);
    int waited;
    waited = 0;
    while (u_scoreboard.active(message)) begin
      @(negedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("message %0d still active after %0d cycles", message, limit));
        return;
      end
    end
  endtask

  // commands
  task automatic register_datatype(input int datatype, input shape_t shape);
    u_command.push(command_datatype_0(datatype[7:0], shape));
    u_command.push(command_datatype_1(datatype[7:0], shape));
    u_command.push(command_datatype_2(datatype[7:0], shape));
    shapes[datatype] = shape;
  endtask

  task automatic start_message(input int message, input int datatype, input bit message_class,
                               input int limit, input int unsigned elements, input longint unsigned base);
    u_command.push(command_start(message[7:0], datatype[7:0], message_class, limit, elements, base));
    u_scoreboard.start(message, message_class, limit, shapes[datatype], base, longint'(elements));
  endtask

  // push a command that the design must drop
  task automatic push_dropped(input logic [127:0] word);
    u_command.push(word);
  endtask

  function automatic shape_t make_shape(input int unsigned block_length, input int unsigned count1,
                                        input longint stride1, input int unsigned count2, input longint stride2,
                                        input int unsigned count3, input longint stride3, input longint extent);
    shape_t shape;
    shape.block_length = block_length;
    shape.count1 = count1;
    shape.count2 = count2;
    shape.count3 = count3;
    shape.stride1 = longint'(stride1) & ADDRESS_MASK;
    shape.stride2 = longint'(stride2) & ADDRESS_MASK;
    shape.stride3 = longint'(stride3) & ADDRESS_MASK;
    shape.extent = longint'(extent) & ADDRESS_MASK;
    return shape;
  endfunction

  // dense 16-byte blocks over three levels, 1 KB an element
  function automatic shape_t dense_shape();
    return make_shape(16, 4, 16, 4, 64, 4, 256, 1024);
  endfunction

  // odd blocks with a negative stride, 600 bytes an element
  function automatic shape_t odd_shape();
    return make_shape(100, 3, -128, 2, 1000, 1, 0, 4096);
  endfunction

  // ring registers
  task automatic set_quanta(input int class_0, input int class_1);
    u_ring.write(REGISTER_QUANTUM_0, class_0);
    u_ring.write(REGISTER_QUANTUM_1, class_1);
    wait_cycles(400);
    u_scoreboard.allow_quanta(1'b0, class_0, class_0);
    u_scoreboard.allow_quanta(1'b1, class_1, class_1);
  endtask

  // let the ring copy of the counters catch up first
  task automatic expect_counter(input logic [7:0] address, input int unsigned value);
    wait_cycles(800);
    u_ring.expect_register(address, value);
  endtask

  // resets, returning in cycle 0 after the reset rises
  task automatic core_reset(input int cycles_low);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (cycles_low) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
  endtask

  task automatic ring_reset(input int cycles_low);
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    repeat (cycles_low) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    @(negedge ring_clk);
  endtask

  // A core reset that clk samples low at exactly `edges` rising edges: rst_n falls
  // fall_part of a half period after a falling edge of clk and rises rise_part of
  // a period after the last rising edge that samples it low. Returns in cycle
  // edges - 1 of the reset, before the edge that samples the rise.
  task automatic core_pulse(input int edges, input real fall_part, input real rise_part);
    @(negedge clk);
    #(fall_part * period_ns / 2.0);
    rst_n = 1'b0;
    repeat (edges) @(posedge clk);
    #(rise_part * period_ns);
    rst_n = 1'b1;
  endtask

  // a pulse of rst_n between two rising edges of clk, which no edge samples
  task automatic core_glitch(input real from_part, input real width_part);
    @(posedge clk);
    #(from_part * period_ns);
    rst_n = 1'b0;
    #(width_part * period_ns);
    rst_n = 1'b1;
  endtask

  // the same on the ring, with its 10 ns period
  task automatic ring_pulse(input int edges, input real fall_part, input real rise_part);
    @(negedge ring_clk);
    #(fall_part * 5.0);
    ring_rst_n = 1'b0;
    repeat (edges) @(posedge ring_clk);
    #(rise_part * 10.0);
    ring_rst_n = 1'b1;
  endtask

  task automatic ring_glitch(input real from_part, input real width_part);
    @(posedge ring_clk);
    #(from_part * 10.0);
    ring_rst_n = 1'b0;
    #(width_part * 10.0);
    ring_rst_n = 1'b1;
  endtask

  // wait for cycle n of the last core reset
  task automatic wait_fall_cycle(input int unsigned n);
    while (fall_edge < n)
      @(negedge clk);
  endtask

  // payload rate over a window after warm-up
  task automatic measure_payload(input string figure, input longint unsigned total_beats, output real rate);
    longint start_cycle;
    longint unsigned start_beats;
    real start_ns;
    while (u_scoreboard.beats == 0)
      @(negedge clk);
    wait_cycles(1000);
    start_cycle = cycle;
    start_beats = u_scoreboard.beats;
    start_ns = $realtime;
    while (cycle - start_cycle < 14000 && u_scoreboard.beats < total_beats * 9 / 10)
      @(negedge clk);
    rate = 100.0 * real'(u_scoreboard.beats - start_beats) / real'(cycle - start_cycle);
    note($sformatf("%0d beats in %0d cycles", u_scoreboard.beats - start_beats, cycle - start_cycle));
    $display("FIGURE %s %0.1f", figure, rate);
    $display("FIGURE %s_start_ns %0.0f", figure, start_ns);
    $display("FIGURE %s_end_ns %0.0f", figure, $realtime);
  endtask

  task automatic measure_reads(input string figure, input int window, output real rate);
    longint start_cycle;
    int unsigned start_reads;
    while (u_host.reads == 0)
      @(negedge clk);
    wait_cycles(100);
    start_cycle = cycle;
    start_reads = u_host.reads;
    wait_cycles(window);
    rate = 100.0 * real'(u_host.reads - start_reads) / real'(cycle - start_cycle);
    note($sformatf("%0d reads in %0d cycles", u_host.reads - start_reads, cycle - start_cycle));
    $display("FIGURE %s %0.1f", figure, rate);
  endtask

  // dense messages from 64-byte-aligned bases plus an offset
  task automatic run_stream(input string figure, input int unsigned offset, output real rate);
    register_datatype(1, dense_shape());
    for (int message = 0; message < 48; message++)
      start_message(message, 1, 1'b0, 0, 24, 64'h0100_0000 + message * 64'h10_0000 + longint'(offset));
    note("48 messages of 24 KB started");
    measure_payload(figure, 48 * 384, rate);
    wait_idle(40000);
  endtask

  // tests

  task automatic test_workload();
    real rate;
    run_stream("payload_rate_pct", 0, rate);
  endtask

  task automatic test_unaligned();
    real rate;
    run_stream("unaligned_rate_pct", 8, rate);
  endtask

  task automatic test_parity();
    real rate;
    u_host.parity_run = 32;
    run_stream("parity_rate_pct", 0, rate);
    if (rate < 90.0)
      fail($sformatf("payload rate %0.1f with completions of one tag parity at a time, below 90", rate));
  endtask

  task automatic test_reload();
    real rate;
    int unsigned reads_before;
    longint first_cycle;

    // keep the round trip short so that the 32-quantum order queue never limits the grants
    u_host.latency_min = 4;
    u_host.latency_max = 12;

    // one-segment quanta: a 64-byte block each, 192 bytes apart
    register_datatype(6, make_shape(64, 1, 0, 1, 0, 1, 0, 192));
    for (int message = 0; message < 32; message++)
      start_message(message, 6, 1'b0, 1, 48, 64'h0200_0000 + message * 64'h1_0000);
    note("32 messages of 48 one-segment quanta started");
    measure_reads("reload_read_rate_pct", 1000, rate);

    // each lane emits again within five cycles of its last segment, so four lanes read at 4/5 a cycle
    if (rate < 80.0)
      fail($sformatf("read rate %0.1f per 100 cycles, below the 80 that a five-cycle reload gives", rate));
    wait_idle(20000);

    // one-segment messages, one START each
    reads_before = u_host.reads;
    for (int message = 40; message < 240; message++)
      start_message(message, 6, 1'b0, 1, 1, 64'h0300_0000 + message * 64'h1000);
    note("200 one-segment messages started");
    while (u_host.reads == reads_before)
      @(negedge clk);
    first_cycle = u_host.last_read_cycle;
    wait_idle(20000);
    rate = 100.0 * real'(u_host.reads - reads_before - 1) / real'(u_host.last_read_cycle - first_cycle);
    $display("FIGURE single_read_rate_pct %0.1f", rate);
  endtask

  task automatic test_classes();
    logic [31:0] value;
    int first_class_0;
    int last_class_1;
    int candidates [$];
    int fillers [$];
    int member;
    int identifier;
    int mixed_datatypes [4] = '{7, 3, 7, 4};
    int oversized_limits [8] = '{65, 65, 96, 96, 127, 80, 0, 72};

    // last of two quick writes reaches the core
    u_ring.write(REGISTER_QUANTUM_0, 9);
    u_ring.write(REGISTER_QUANTUM_0, 3);
    u_ring.write(REGISTER_QUANTUM_1, 5);
    wait_cycles(400);
    u_ring.expect_register(REGISTER_QUANTUM_0, 3);
    u_ring.expect_register(REGISTER_QUANTUM_1, 5);
    u_scoreboard.allow_quanta(1'b0, 3, 3);
    u_scoreboard.allow_quanta(1'b1, 5, 5);

    // fill every lane while the host takes no reads
    u_host.ready_percent = 0;
    register_datatype(2, make_shape(16, 16, 64, 1, 0, 1, 0, 1024));
    register_datatype(3, make_shape(16, 8, 16, 1, 0, 1, 0, 128));
    register_datatype(4, make_shape(16, 16, 16, 1, 0, 1, 0, 256));
    for (int message = 0; message < 8; message++)
      start_message(message, 2, 1'b0, 0, 8, 64'h0400_0000 + message * 64'h10_0000);
    wait_cycles(200);

    // queue class 0 and class 1 messages of one quantum each
    for (int i = 0; i < 8; i++) begin
      start_message(16 + i, 3, 1'b0, 0, 1, 64'h0500_0000 + i * 64'h1000);
      start_message(24 + i, 4, 1'b1, 0, 1, 64'h0600_0000 + i * 64'h1000);
    end
    wait_cycles(300);
    u_scoreboard.quantum_order.delete();
    u_host.ready_percent = 100;
    note("lanes released with 8 class 0 and 8 class 1 messages waiting");
    wait_idle(20000);

    // class 1 goes strictly first
    first_class_0 = u_scoreboard.quantum_order.size();
    last_class_1 = -1;
    foreach (u_scoreboard.quantum_order[i]) begin
      if (u_scoreboard.quantum_order[i] >= 16 && u_scoreboard.quantum_order[i] < 24 && i < first_class_0)
        first_class_0 = i;
      if (u_scoreboard.quantum_order[i] >= 24 && u_scoreboard.quantum_order[i] < 32)
        last_class_1 = i;
    end
    note($sformatf("last class 1 quantum at %0d, first waiting class 0 quantum at %0d", last_class_1, first_class_0));
    if (last_class_1 < 0 || last_class_1 > first_class_0)
      fail("a waiting class 0 message went ahead of a waiting class 1 message");

    // quanta against limits in both classes
    set_quanta(2, 7);
    register_datatype(1, dense_shape());
    register_datatype(5, odd_shape());
    u_host.latency_min = 20;
    u_host.latency_max = 100;
    for (int i = 0; i < 4; i++) begin
      start_message(40 + i, 1, 1'b0, i == 0 ? 0 : i == 1 ? 1 : i == 2 ? 5 : 100, 2, 64'h0700_0000 + i * 64'h10_0000);
      start_message(44 + i, 1, 1'b1, i == 0 ? 0 : i == 1 ? 3 : i == 2 ? 7 : 9, 2, 64'h0800_0000 + i * 64'h10_0000);
      start_message(48 + i, 5, i[0], i * 2, 3, 64'h0900_0000 + i * 64'h10_0000);
    end
    note("12 messages with limits on both classes started");
    wait_idle(20000);

    // quanta with bits 5 and 6 set reach the core whole
    for (int round = 0; round < 2; round++) begin
      set_quanta(round == 0 ? 40 : 65, round == 0 ? 65 : 40);
      for (int i = 0; i < 4; i++)
        start_message(52 + i, 1, i[0], 0, 5, 64'h0a00_0000 + i * 64'h10_0000);
      wait_idle(20000);
    end
    note("quanta of 40 and 65 units seen in both classes");

    // Pair quanta of 65 and 96 with limits of 0 and 65 to 127, each of which means 64 units.
    // Eight messages of 96 units at once spread these grants over the lanes.
    set_quanta(65, 96);
    foreach (oversized_limits[i])
      start_message(56 + i, 1, i[0], oversized_limits[i], 6, 64'h0b00_0000 + i * 64'h10_0000);
    wait_idle(20000);
    note("quanta of 65 and 96 units under limits of 0 and 65 to 127 seen as 64 units");

    // round robin within each class over all 256 message ids
    set_quanta(8, 8);
    register_datatype(7, make_shape(64, 1, 0, 1, 0, 1, 0, 64));
    fillers.delete();
    candidates.delete();
    for (int message = 0; message < 256; message++) begin
      if (message < 8)
        fillers.push_back(message);
      else
        candidates.push_back(message);
    end
    run_round_robin(1'b1, fillers, candidates);
    fillers.delete();
    candidates.delete();
    for (int message = 0; message < 256; message++) begin
      if (message >= 248)
        fillers.push_back(message);
      else
        candidates.push_back(message);
    end
    run_round_robin(1'b0, fillers, candidates);

    // Class 0 groups of 16 whose lowest waiting message sits at member 4k+3, so
    // that the search enters every group at each of the four nibble tops.
    for (int round = 0; round < 4; round++) begin
      fillers.delete();
      candidates.delete();
      for (int group = 0; group < 16; group++) begin
        member = 4 * ((group + round) % 4) + 3;
        candidates.push_back(16 * group + member);
        if (member < 12)
          candidates.push_back(16 * group + member + 4);
        if (group % 2 == round % 2)
          fillers.push_back(16 * group + 1);
      end
      run_round_robin(1'b0, fillers, candidates);
    end

    // every message id active at once, then every one started again
    set_quanta(1, 2);
    for (int round = 0; round < 2; round++) begin
      for (int i = 0; i < 256; i++) begin
        identifier = round == 0 ? i : 255 - i;
        start_message(identifier, mixed_datatypes[(identifier + round) % 4],
                      identifier[1] ^ identifier[5] ^ round[0], (identifier + round) % 3,
                      1 + (7 * identifier + 3 * round) % 4,
                      64'h2000_0000 + round * 64'h100_0000 + identifier * 64'h1_0000);
      end
      note($sformatf("256 messages started, round %0d", round));
      wait_idle(40000);
    end

    u_ring.read(REGISTER_BAD_COMMAND, value);
    if (value != 0)
      fail($sformatf("BAD_COMMAND reads %0d", value));
  endtask

  // One quantum for each candidate message of one class. The lanes are held by
  // eight filler messages of the other class until every candidate waits, so the
  // candidates are granted strictly by round robin once the host takes reads.
  task automatic run_round_robin(input bit message_class, input int fillers[$], input int candidates[$]);
    int previous;

    // fill every lane while the host takes no reads
    u_host.ready_percent = 0;
    foreach (fillers[i])
      start_message(fillers[i], 2, !message_class, 0, 2, 64'h1900_0000 + i * 64'h1_0000);
    wait_cycles(200);

    // queue the candidates behind them
    foreach (candidates[i])
      start_message(candidates[i], 7, message_class, 0, 1, 64'h1a00_0000 + candidates[i] * 64'h1000);
    while (!u_command.idle())
      @(negedge clk);
    wait_cycles(20);

    // release the lanes and check the grant order
    previous = u_scoreboard.last_granted[message_class];
    u_scoreboard.quantum_order.delete();
    u_host.ready_percent = 100;
    note($sformatf("%0d class %0d messages waiting, last class %0d grant was message %0d",
                   candidates.size(), message_class, message_class, previous));
    wait_idle(20000);
    check_round_robin(message_class, previous, candidates);
  endtask

  // Within one class, grants follow increasing message id from the message of
  // that class granted last, wrapping after 255.
  function automatic void check_round_robin(input bit message_class, input int previous, input int candidates[$]);
    int observed [$];
    int first;
    int expected;

    // quanta of the class in grant order
    foreach (u_scoreboard.quantum_order[i])
      if (u_scoreboard.messages[u_scoreboard.quantum_order[i]].message_class == message_class)
        observed.push_back(u_scoreboard.quantum_order[i]);
    if (observed.size() != candidates.size()) begin
      fail($sformatf("%0d class %0d quanta seen, expected %0d", observed.size(), message_class, candidates.size()));
      return;
    end

    // start after the previous grant, or where the design started if none is known
    candidates.sort();
    first = 0;
    for (int i = candidates.size() - 1; i >= 0; i--)
      if ((previous >= 0 && candidates[i] > previous) || (previous < 0 && candidates[i] == observed[0]))
        first = i;

    foreach (observed[i]) begin
      expected = candidates[(first + i) % candidates.size()];
      if (observed[i] != expected) begin
        fail($sformatf("class %0d quantum %0d is of message %0d, round robin gives %0d (previous %0d)",
                       message_class, i, observed[i], expected, i == 0 ? previous : observed[i - 1]));
        return;
      end
    end
    note($sformatf("%0d class %0d quanta in round-robin order from message %0d", observed.size(), message_class,
                   observed[0]));
  endfunction

  task automatic test_starve();
    longint unsigned beats_before;
    u_builder.delay_min = 20;
    u_builder.delay_max = 60;
    u_host.latency_min = 8;
    u_host.latency_max = 32;

    register_datatype(1, dense_shape());
    register_datatype(5, odd_shape());
    for (int message = 0; message < 12; message++)
      start_message(message, message % 3 == 0 ? 5 : 1, message[0], message % 4, 1 + message % 4,
                    64'h0a00_0000 + message * 64'h10_0000);
    note("12 messages started with six builder entries");

    // hold credits, then let them back in a burst
    for (int round = 0; round < 8; round++) begin
      u_builder.hold = 1'b1;
      wait_cycles(400);
      if (u_builder.count != 1 && u_scoreboard.active_count() != 0)
        fail($sformatf("payload stops at a credit count of %0d with data waiting", u_builder.count));
      u_builder.hold = 1'b0;
      wait_cycles($urandom_range(200, 50));
    end
    note("eight credit bursts done");
    wait_idle(20000);

    // saturate the count
    wait_cycles(200);
    u_builder.give(300);
    wait_cycles(400);
    note($sformatf("%0d credits lost at a full count", u_builder.overflows));
    if (u_builder.overflows == 0)
      fail("the credit count never reached 255");
    expect_counter(REGISTER_CREDIT_OVERFLOW, u_builder.overflows);

    // a full count sends 254 beats and stops
    u_builder.delay_min = 1000000;
    u_builder.delay_max = 1000000;
    beats_before = u_scoreboard.beats;
    start_message(20, 1, 1'b0, 0, 25, 64'h0b00_0000);
    wait_cycles(1500);
    if (u_scoreboard.beats - beats_before != 254)
      fail($sformatf("%0d beats sent from a full count, expected 254", u_scoreboard.beats - beats_before));
    u_builder.delay_min = 1;
    u_builder.delay_max = 1;
    u_builder.give(16);
    wait_idle(20000);
  endtask

  task automatic test_inject();
    localparam int CORRUPTED = 40;

    // Put the first messages in context bank 0 with one-unit quanta and short completions.
    // The loads then keep the bank busy, so a regranted message often finds its writeback still queued.
    u_host.latency_min = 1;
    u_host.latency_max = 8;
    register_datatype(1, dense_shape());

    // single error
    start_bank_messages(0, 8);
    wait_cycles(600);
    inject(32'h8000_0005);
    note("single error injected");
    wait_idle(40000);
    expect_counter(REGISTER_CORRECTED, 1);
    u_ring.expect_register(REGISTER_UNCORRECTABLE, 0);

    // double errors in one codeword, each ending one message
    u_host.allow_tag_skip = 1'b1;
    start_bank_messages(6, 24);
    for (int round = 1; round <= 2; round++) begin
      wait_cycles(600);
      u_scoreboard.errors_allowed = 1;
      inject(32'h8001_0D09);
      while (u_scoreboard.errored.size() < round && u_scoreboard.active_count() != 0)
        @(negedge clk);
      note($sformatf("double error injected, message %0d ends on it", u_scoreboard.errored[$]));
    end
    wait_idle(40000);
    if (u_scoreboard.errored.size() != 2)
      fail($sformatf("%0d messages ended on an error, expected 2", u_scoreboard.errored.size()));
    expect_counter(REGISTER_UNCORRECTABLE, 2);
    u_ring.expect_register(REGISTER_CORRECTED, 1);

    // the ended messages start again
    foreach (u_scoreboard.errored[i])
      start_message(u_scoreboard.errored[i], 1, 1'b1, 0, 2, 64'h0d00_0000 + i * 64'h10_0000);
    wait_idle(10000);

    // two adjacent columns fall in two codewords and are both corrected
    start_bank_messages(12, 8);
    wait_cycles(600);
    inject(32'h8001_1514);
    note("adjacent double error injected");
    wait_idle(40000);
    expect_counter(REGISTER_CORRECTED, 2);
    u_ring.expect_register(REGISTER_UNCORRECTABLE, 2);

    // Corrupt the initial context of 40 messages while 1 KB quanta hold the lanes.
    // Two of those quanta take an odd number of tags, so that lanes of both tag
    // parities load the uncorrectable contexts and their no-read records meet in
    // both banks of the record write buffer while the drain reads the held quanta.
    u_host.ready_percent = 0;
    for (int i = 0; i < 8; i++)
      start_message(200 + i, 1, 1'b0, 0, 1, 64'h0d80_0000 + i * 64'h10_0000 + (i == 1 || i == 3 ? 8 : 0));
    wait_cycles(200);
    u_scoreboard.errored.delete();
    u_scoreboard.errors_allowed = CORRUPTED;
    for (int i = 0; i < CORRUPTED; i++) begin
      inject(32'h8001_0D09);
      start_message(208 + i, 1, 1'b0, 0, 2, 64'h0d90_0000 + i * 64'h10_0000);
      while (!u_command.idle())
        @(negedge clk);
    end
    u_host.ready_percent = 100;
    note($sformatf("%0d messages started on uncorrectable contexts", CORRUPTED));
    wait_idle(20000);
    u_scoreboard.errored.sort();
    foreach (u_scoreboard.errored[i])
      if (u_scoreboard.errored[i] != 208 + i)
        fail($sformatf("message %0d ended on an error, expected messages 208 to %0d", u_scoreboard.errored[i],
                       207 + CORRUPTED));
    if (u_scoreboard.errored.size() != CORRUPTED)
      fail($sformatf("%0d messages ended on an error, expected %0d", u_scoreboard.errored.size(), CORRUPTED));
    expect_counter(REGISTER_UNCORRECTABLE, 2 + CORRUPTED);
    u_ring.expect_register(REGISTER_CORRECTED, 2);
    u_ring.expect_register(REGISTER_BAD_COMMAND, 0);

    // Three messages of 64-byte blocks in bank 0 are granted again while their writeback
    // is still queued, so the loads in this sweep take the bypass.
    register_datatype(2, make_shape(64, 1, 0, 1, 0, 1, 0, 64));
    for (int i = 0; i < 3; i++)
      start_message(72 + 4 * i, 2, 1'b0, 1, 16000, 64'h0e00_0000 + i * 64'h10_0000);
    sweep_columns();
    expect_counter(REGISTER_CORRECTED, 2 + 256);
    u_ring.expect_register(REGISTER_UNCORRECTABLE, 2 + CORRUPTED);
    end_sweep(3);

    // With one message in each bank, a writeback reaches the bank before the next load of
    // that bank, so the loads in this sweep read the bank.
    register_datatype(1, dense_shape());
    for (int bank = 0; bank < 4; bank++)
      start_message(120 + bank, 1, 1'b0, 1, 1000, 64'h0f00_0000 + bank * 64'h10_0000);
    sweep_columns();
    expect_counter(REGISTER_CORRECTED, 256);
    u_ring.expect_register(REGISTER_UNCORRECTABLE, 0);
    end_sweep(4);
  endtask

  // six long messages of one-unit quanta, all in context bank 0
  task automatic start_bank_messages(input int first, input int unsigned elements);
    for (int i = first; i < first + 6; i++)
      start_message(4 * i, 1, 1'b0, 1, elements, 64'h0c00_0000 + i * 64'h10_0000);
  endtask

  // Flip each of the 256 columns once, alone, so that a flip lost on the way shows as a
  // missing correction. The sweep messages outlast it, so every flipped row is loaded.
  task automatic sweep_columns();
    wait_cycles(600);
    for (int column = 0; column < 256; column++)
      inject({1'b1, 23'd0, 8'(column)});
    note("256 columns flipped one at a time");
  endtask

  // end the long sweep messages with a core reset
  task automatic end_sweep(input int count);
    if (u_scoreboard.active_count() != count)
      fail($sformatf("%0d of %0d sweep messages active after the sweep", u_scoreboard.active_count(), count));
    core_reset(8);
    wait_cycles(100);
  endtask

  // arm an injection and wait until the core takes it
  task automatic inject(input logic [31:0] setting);
    logic [31:0] value;
    u_ring.write(REGISTER_INJECT, setting);

    // let the request cross before the first poll
    repeat (2)
      @(negedge ring_clk);
    for (int poll = 0; poll < 100; poll++) begin
      u_ring.read(REGISTER_INJECT, value);
      if (!value[31])
        break;
    end
    if (value !== {1'b0, setting[30:0]})
      fail($sformatf("INJECT reads %h after the core takes it", value));
  endtask

  task automatic test_errors();
    shape_t shape;
    int datatype;
    int unsigned dropped;
    logic [31:0] value;
    u_host.latency_min = 16;
    u_host.latency_max = 96;

    // a completion for each of the 512 tags before any read is dropped
    for (int tag = 0; tag < 512; tag++)
      u_host.send_unexpected(tag);
    while (u_host.forced.size() != 0)
      @(negedge clk);
    expect_counter(REGISTER_UNEXPECTED, 512);
    if (u_scoreboard.beats != 0)
      fail($sformatf("%0d beats sent after completions that were never requested", u_scoreboard.beats));

    register_datatype(1, dense_shape());
    dropped = 0;

    // unknown opcodes
    push_dropped(128'h0);
    push_dropped(128'h5);
    push_dropped({124'h1234, 4'hF});
    dropped += 3;

    // broken registration sequences
    shape = dense_shape();
    push_dropped(command_datatype_1(8'd2, shape));
    push_dropped(command_datatype_2(8'd2, shape));
    u_command.push(command_datatype_0(8'd3, shape));
    push_dropped(command_datatype_1(8'd4, shape));
    push_dropped(command_datatype_2(8'd3, shape));
    u_command.push(command_datatype_0(8'd5, shape));
    start_message(10, 1, 1'b0, 0, 1, 64'h0e00_0000);
    push_dropped(command_datatype_1(8'd5, shape));
    push_dropped(command_datatype_2(8'd5, shape));
    push_dropped(command_start(8'd11, 8'd5, 1'b0, 0, 1, 64'h0e10_0000));
    dropped += 7;

    // zero counts and block length
    for (int field = 0; field < 4; field++) begin
      shape = dense_shape();
      case (field)
        0: shape.count1 = 0;
        1: shape.count2 = 0;
        2: shape.count3 = 0;
        default: shape.block_length = 0;
      endcase
      datatype = 6 + field;
      u_command.push(command_datatype_0(datatype[7:0], shape));
      u_command.push(command_datatype_1(datatype[7:0], shape));
      push_dropped(command_datatype_2(datatype[7:0], shape));
      push_dropped(command_start(8'd12, datatype[7:0], 1'b0, 0, 1, 64'h0e20_0000));
      dropped += 2;
    end
    note($sformatf("%0d bad datatype commands sent", dropped));

    // a dropped registration keeps the old datatype
    register_datatype(20, make_shape(32, 3, -96, 2, 512, 1, 0, 2048));
    shape = shapes[20];
    shape.block_length = 0;
    u_command.push(command_datatype_0(8'd20, shape));
    u_command.push(command_datatype_1(8'd20, shape));
    push_dropped(command_datatype_2(8'd20, shape));
    dropped++;
    start_message(13, 20, 1'b0, 0, 2, 64'h0e30_0000);

    // bad starts
    start_message(14, 1, 1'b0, 0, 32, 64'h0e40_0000);
    push_dropped(command_start(8'd14, 8'd1, 1'b0, 0, 1, 64'h0e50_0000));
    push_dropped(command_start(8'd15, 8'd200, 1'b0, 0, 1, 64'h0e60_0000));
    push_dropped(command_start(8'd16, 8'd1, 1'b0, 0, 0, 64'h0e70_0000));
    dropped += 3;
    wait_idle(20000);
    expect_counter(REGISTER_BAD_COMMAND, dropped);

    // zero and oversized quantum registers mean 64 units
    u_ring.write(REGISTER_QUANTUM_0, 0);
    u_ring.expect_register(REGISTER_QUANTUM_0, 0);
    wait_cycles(400);
    u_scoreboard.allow_quanta(1'b0, 64, 64);
    register_datatype(21, make_shape(8, 125, 8, 1, 0, 1, 0, 1000));
    start_message(30, 21, 1'b0, 0, 5, 64'h0f00_0000);
    u_ring.write(REGISTER_QUANTUM_0, 100);
    u_ring.expect_register(REGISTER_QUANTUM_0, 100);
    start_message(31, 21, 1'b0, 100, 5, 64'h0f10_0000);

    // messages that are an exact multiple of the quantum
    u_ring.write(REGISTER_QUANTUM_1, 2);
    wait_cycles(400);
    u_scoreboard.allow_quanta(1'b1, 2, 2);
    register_datatype(22, make_shape(64, 2, 128, 1, 0, 1, 0, 256));
    start_message(32, 1, 1'b1, 0, 1, 64'h0f20_0000);
    start_message(33, 22, 1'b1, 1, 3, 64'h0f30_0000);
    wait_idle(20000);

    // completions for tags that are not outstanding
    u_host.send_unexpected(77);
    u_host.send_unexpected(300);
    wait_cycles(50);

    // a repeated completion leaves the staged beat alone, here the last of a quantum held back by credits
    u_builder.hold = 1'b1;
    start_message(34, 1, 1'b0, 0, 4, 64'h0f40_0000);
    wait_cycles(600);
    if (u_scoreboard.sent(34) == 4096)
      fail("message 34 drained before its last completion could be repeated");
    u_host.repeat_newest_completion();
    wait_cycles(100);
    u_builder.hold = 1'b0;
    wait_idle(20000);
    expect_counter(REGISTER_UNEXPECTED, 512 + 3);

    // a datatype registered again under a running message
    register_datatype(23, dense_shape());
    start_message(40, 23, 1'b0, 2, 32, 64'h1000_0000);
    wait_cycles(300);
    u_scoreboard.loosen(40);
    register_datatype(23, make_shape(48, 2, 100, 3, -400, 1, 0, 700));
    start_message(41, 23, 1'b0, 2, 3, 64'h1010_0000);
    note("datatype 23 registered again under message 40");
    wait_idle(40000);

    // a message started again as soon as it ends
    start_message(50, 1, 1'b0, 0, 1, 64'h1020_0000);
    for (int round = 0; round < 2; round++) begin
      wait_message(50, 10000);
      start_message(50, 20, 1'b1, 0, 3, 64'h1030_0000 + round * 64'h1_0000);
    end
    wait_idle(20000);
    u_ring.read(REGISTER_BAD_COMMAND, value);
    if (value != dropped)
      fail($sformatf("BAD_COMMAND reads %0d at the end, expected %0d", value, dropped));

    // drive three counters past 65,535 at one event a cycle
    u_builder.give(65536 + 256);
    for (int i = 0; i < 65536; i++) begin
      push_dropped(128'h0);
      u_host.send_unexpected(i % 512);
    end
    note("65,536 more dropped commands, unexpected completions and lost credits sent");
    while (!u_command.idle() || u_host.forced.size() != 0)
      @(negedge clk);
    expect_counter(REGISTER_BAD_COMMAND, 65535);
    u_ring.expect_register(REGISTER_UNEXPECTED, 65535);
    u_ring.expect_register(REGISTER_CREDIT_OVERFLOW, 65535);
  endtask

  task automatic test_core_reset();
    longint unsigned beats_before;

    // traffic with ring-set quanta
    u_host.latency_min = 32;
    u_host.latency_max = 128;
    register_datatype(1, dense_shape());
    register_datatype(5, odd_shape());
    set_quanta(8, 16);
    push_dropped(128'h7);
    for (int message = 0; message < 12; message++)
      start_message(message, message % 3 == 0 ? 5 : 1, message[0], 0, 16, 64'h1100_0000 + message * 64'h10_0000);
    expect_counter(REGISTER_BAD_COMMAND, 1);
    wait_cycles(200);

    // reset in mid-traffic, with credits offered in cycles 2 and 3 after it
    u_builder.entries = 2;
    u_builder.first_edge = 2;
    u_builder.delay_min = 1000000;
    u_builder.delay_max = 1000000;
    note("core reset in mid-traffic");
    core_reset(12);
    u_command.first_edge = 2;

    // the reset drops every tag, so a completion for any of them is unexpected
    for (int tag = 0; tag < 512; tag++)
      u_host.send_unexpected(tag);

    register_datatype(1, dense_shape());
    register_datatype(5, odd_shape());
    wait_cycles(10);
    note($sformatf("first command taken in cycle %0d after reset", u_command.first_accept_edge));
    u_command.first_edge = 0;
    wait_cycles(800);

    // only the credit of cycle 3 counts, so one more lets exactly one beat go
    u_host.latency_min = 1;
    u_host.latency_max = 1;
    beats_before = u_scoreboard.beats;
    start_message(20, 1, 1'b0, 0, 1, 64'h1200_0000);
    wait_cycles(300);
    if (u_scoreboard.beats != beats_before)
      fail("a beat left with one credit counted after reset");
    u_builder.give(1);
    wait_cycles(300);
    if (u_scoreboard.beats - beats_before != 1)
      fail($sformatf("%0d beats left with two credits after reset, expected 1", u_scoreboard.beats - beats_before));
    u_builder.delay_min = 1;
    u_builder.delay_max = 1;
    u_builder.give(14);
    wait_idle(10000);
    u_ring.expect_register(REGISTER_BAD_COMMAND, 0);
    u_ring.expect_register(REGISTER_UNEXPECTED, 512);

    // quanta follow the ring registers after the reset
    u_host.latency_min = 32;
    u_host.latency_max = 128;
    for (int message = 0; message < 8; message++)
      start_message(message, message % 3 == 0 ? 5 : 1, message[0], 0, 4, 64'h1300_0000 + message * 64'h10_0000);
    wait_idle(20000);
    note("quanta of 8 and 16 units seen after the reset");

    // reset of four cycles, shorter than a ring_clk period
    u_builder.entries = 16;
    u_builder.first_edge = 4;
    for (int message = 0; message < 12; message++)
      start_message(message, 1, message[0], 0, 8, 64'h1400_0000 + message * 64'h10_0000);
    wait_cycles(1000);
    note("four-cycle core reset in mid-traffic");
    core_reset(4);
    u_command.first_edge = 3;
    u_host.forced_first_edge = 3;
    u_host.send_unexpected(6);
    register_datatype(1, dense_shape());
    register_datatype(5, odd_shape());
    wait_cycles(10);
    note($sformatf("first command taken in cycle %0d after reset", u_command.first_accept_edge));
    u_command.first_edge = 0;
    wait_cycles(800);
    for (int message = 0; message < 8; message++)
      start_message(message, message % 3 == 0 ? 5 : 1, message[0], 0, 4, 64'h1500_0000 + message * 64'h10_0000);
    wait_idle(20000);
    note("quanta of 8 and 16 units seen after the short reset");
    u_ring.expect_register(REGISTER_UNEXPECTED, 1);

    // resets sampled at one to three edges
    test_short_core_resets();
  endtask

  // Core resets that clk samples low at one to three edges. Port figures count
  // cycles from the fall (cycle n starts n edges after the first edge that samples
  // rst_n low) and from the rise (n edges after the first edge that samples it high).

  localparam int PORT_CMD_READY = 3;
  localparam int PORT_CPL_READY = 2;
  localparam int PORT_RD_VALID = 1;
  localparam int PORT_PAY_VALID = 0;

  // first cycle of the last reset in from..to in which the logged port has the level, else -1
  function automatic int first_level(input int bit_index, input bit level, input int from, input int to);
    for (int n = from; n <= to; n++)
      if (port_log.exists(fall_cycle + n) && port_log[fall_cycle + n][bit_index] == level)
        return n;
    return -1;
  endfunction

  function automatic int last_level(input int bit_index, input bit level, input int from, input int to);
    for (int n = to; n >= from; n--)
      if (port_log.exists(fall_cycle + n) && port_log[fall_cycle + n][bit_index] == level)
        return n;
    return -99;
  endfunction

  // The ports around a reset of `edges` edges amid traffic, with the command port idle.
  // The rise's edge 0 is the fall's edge 2 for a pulse of one edge, else the first
  // edge that samples rst_n high.
  task automatic measure_core_pulse(input int edges, input int round, input real fall_part, input real rise_part);
    int rise;
    int cmd_low;
    int cmd_high;
    int cpl_low;
    int cpl_high;
    int rd_last;
    int pay_last;
    longint unsigned base;

    // long messages keep reads and beats going; quanta of 4 units under any class quantum
    u_host.latency_min = 4;
    u_host.latency_max = 24;
    base = 64'h3000_0000 + longint'(edges * 4 + round) * 64'h100_0000;
    register_datatype(1, dense_shape());
    for (int message = 0; message < 8; message++)
      start_message(message, 1, message[0], 4, 16, base + message * 64'h10_0000);
    while (!u_command.idle())
      @(negedge clk);
    wait_cycles(300 + 7 * round);

    port_log.delete();
    port_log_on = 1'b1;
    core_pulse(edges, fall_part, rise_part);
    wait_fall_cycle(edges + 16);
    port_log_on = 1'b0;

    assert (low_edges == edges && rise_cycle - fall_cycle == edges)
      else fail($sformatf("pulse sampled low at %0d edges, meant %0d", low_edges, edges));
    assert (port_log[fall_cycle - 1][PORT_CMD_READY] && port_log[fall_cycle - 1][PORT_RD_VALID] | port_log[fall_cycle - 2][PORT_RD_VALID])
      else note("command port busy or no reads just before the reset");
    cmd_low = first_level(PORT_CMD_READY, 1'b0, 0, edges + 16);
    cmd_high = first_level(PORT_CMD_READY, 1'b1, cmd_low, edges + 16);
    cpl_low = first_level(PORT_CPL_READY, 1'b0, 0, edges + 16);
    cpl_high = first_level(PORT_CPL_READY, 1'b1, cpl_low, edges + 16);
    rd_last = last_level(PORT_RD_VALID, 1'b1, -4, edges + 16);
    pay_last = last_level(PORT_PAY_VALID, 1'b1, -4, edges + 16);
    rise = edges == 1 ? 2 : edges;
    $display("RESET core %0d edge%s (round %0d): cmd_ready low from cycle %0d, high again in cycle %0d (%0d after the first edge that samples rst_n high, %0d after the rise's edge 0); cpl_ready low from cycle %0d, high again in cycle %0d (%0d, %0d); rd_valid last high in cycle %0d, pay_valid last high in cycle %0d",
             edges, edges == 1 ? "" : "s", round, cmd_low, cmd_high, cmd_high - edges, cmd_high - rise,
             cpl_low, cpl_high, cpl_high - edges, cpl_high - rise, rd_last, pay_last);

    // cmd_ready and cpl_ready low from cycle 2 until cycle 2 after the rise, then ready in cycle 3 or 4
    assert (cmd_low >= 0 && cmd_low <= 2 && cmd_high - rise >= 3 && cmd_high - rise <= 4)
      else fail($sformatf("cmd_ready low from cycle %0d and high again in cycle %0d after a reset of %0d edges",
                          cmd_low, cmd_high - rise, edges));
    assert (cpl_low >= 0 && cpl_low <= 2 && cpl_high - rise >= 3 && cpl_high - rise <= 4)
      else fail($sformatf("cpl_ready low from cycle %0d and high again in cycle %0d after a reset of %0d edges",
                          cpl_low, cpl_high - rise, edges));
    assert (rd_last <= 2 && pay_last <= 2)
      else fail($sformatf("rd_valid high in cycle %0d, pay_valid in cycle %0d of a reset of %0d edges",
                          rd_last, pay_last, edges));
  endtask

  // One credit in every cycle from cycle 0 of a reset to cycle 7 after its rise, and
  // none for the beats that follow. Only the credits that the design counts after
  // the reset let beats go, one beat fewer than their number, so the beats give the
  // first cycle whose credit counts.
  task automatic probe_core_credits(input int edges);
    longint unsigned beats_before;
    int rise;
    int counted;
    int first;

    u_builder.hold = 1'b1;
    u_builder.entries = 0;
    u_builder.probe_reset(0, edges + 7);
    core_pulse(edges, 0.4, 0.6);
    wait_fall_cycle(edges + 12);
    u_builder.entries = 16;
    beats_before = u_scoreboard.beats;
    register_datatype(1, dense_shape());
    start_message(60, 1, 1'b0, 4, 2, 64'h3800_0000 + edges * 64'h10_0000);
    wait_cycles(400);
    counted = int'(u_scoreboard.beats - beats_before) + 1;
    first = edges + 7 - counted + 1;
    rise = edges == 1 ? 2 : edges;
    $display("RESET core %0d edge%s: %0d credits offered in cycles 0 to %0d, %0d beats left, so credits count from cycle %0d (%0d after the first edge that samples rst_n high, %0d after the rise's edge 0)",
             edges, edges == 1 ? "" : "s", u_builder.probe_given, edges + 7, counted - 1, first, first - edges, first - rise);
    assert (u_builder.probe_given == edges + 8)
      else fail($sformatf("%0d probe credits given, meant %0d", u_builder.probe_given, edges + 8));
    assert (first - rise >= 3 && first - rise <= 4)
      else fail($sformatf("credits count from cycle %0d after a reset of %0d edges, expected 3 or 4",
                          first - rise, edges));
    u_builder.hold = 1'b0;
    u_builder.give(16);
    wait_idle(5000);
  endtask

  // Case A: a reset sampled at one edge amid STARTs of one-block messages, with a
  // datatype registration among them when asked, `offset` cycles after the first
  // START is taken. Every message started before it is cleared, so no read or
  // beat may follow until a START after the reset, and every datatype is forgotten.
  task automatic short_reset_amid_starts(input int offset, input bit registration, input int edges,
                                         input real fall_part, input real rise_part);
    int unsigned accepted;
    int unsigned cleared;
    longint unsigned base;
    shape_t block;

    u_host.latency_min = 1;
    u_host.latency_max = 8;
    block = make_shape(64, 1, 0, 1, 0, 1, 0, 128);
    base = 64'h4000_0000 + longint'(offset + 16 * edges + 64 * registration) * 64'h10_0000;
    register_datatype(30, block);
    while (!u_command.idle())
      @(negedge clk);
    wait_cycles(70);

    for (int i = 0; i < 16; i++) begin
      if (registration && i == 1 + offset % 5)
        register_datatype(31, dense_shape());
      start_message(100 + i, 30, 1'b0, 1, 2, base + i * 64'h1000);
    end
    accepted = u_command.starts;
    while (u_command.starts == accepted)
      @(negedge clk);
    wait_cycles(offset);
    cleared = u_scoreboard.cleared;
    core_pulse(edges, fall_part, rise_part);

    // no command follows, and nothing may leave
    wait_fall_cycle(edges + 120);
    if (u_scoreboard.cleared == cleared)
      fail("the reset cleared no message");

    // the registrations before the reset are forgotten
    push_dropped(command_datatype_1(8'd31, dense_shape()));
    push_dropped(command_datatype_2(8'd31, dense_shape()));
    push_dropped(command_start(8'd100, 8'd30, 1'b0, 1, 2, base));
    push_dropped(command_start(8'd101, 8'd31, 1'b0, 1, 2, base + 64'h1000));
    expect_counter(REGISTER_BAD_COMMAND, 4);
    u_ring.expect_register(REGISTER_UNEXPECTED, 0);
    u_ring.expect_register(REGISTER_CREDIT_OVERFLOW, 0);

    // and the block works on
    register_datatype(30, block);
    for (int i = 0; i < 4; i++)
      start_message(100 + i, 30, 1'b0, 1, 2, base + 64'h8_0000 + i * 64'h1000);
    wait_idle(5000);
  endtask

  // Case B: commands taken in the cycles before cmd_ready falls, with rst_n sampled
  // low at `edges` edges, are in progress and dropped, and so is their count.
  //   kind 0: DATATYPE_0 taken in cycle `present` of the reset
  //   kind 1: a bad opcode in cycle `present`, DATATYPE_0 in the next
  //   kind 2: START of a registered datatype in cycle `present`
  task automatic short_reset_in_commands(input int edges, input int present, input int kind);
    int unsigned accepted;
    shape_t shape;
    longint unsigned base;

    shape = dense_shape();
    base = 64'h5000_0000 + longint'(edges * 8 + present * 4 + kind) * 64'h10_0000;
    register_datatype(30, make_shape(64, 1, 0, 1, 0, 1, 0, 128));
    while (!u_command.idle())
      @(negedge clk);
    wait_cycles(70);

    if (kind == 1)
      push_dropped(128'h0);
    if (kind == 2)
      push_dropped(command_start(8'd70, 8'd30, 1'b0, 1, 2, base));
    else
      u_command.push(command_datatype_0(8'd40, shape));
    u_command.present_in_reset(present);
    accepted = u_command.accepted;
    core_pulse(edges, 0.5, 0.5);
    wait_fall_cycle(edges + 8);
    if (u_command.accepted - accepted != (kind == 1 ? 2 : 1))
      note($sformatf("%0d commands taken in the reset, meant %0d", u_command.accepted - accepted, kind == 1 ? 2 : 1));
    $display("RESET core %0d edge%s: %s taken in cycle %0d of the reset",
             edges, edges == 1 ? "" : "s", kind == 2 ? "START" : "DATATYPE_0", u_command.last_accept_fall);

    // the rest of the registration, then a START of it, are dropped
    wait_cycles(100);
    push_dropped(command_datatype_1(8'd40, shape));
    push_dropped(command_datatype_2(8'd40, shape));
    expect_counter(REGISTER_BAD_COMMAND, 2);
    push_dropped(command_start(8'd71, 8'd40, 1'b0, 4, 1, base + 64'h1000));
    push_dropped(command_start(8'd72, 8'd30, 1'b0, 1, 2, base + 64'h2000));
    expect_counter(REGISTER_BAD_COMMAND, 4);
    u_ring.expect_register(REGISTER_UNEXPECTED, 0);

    // a whole registration works
    register_datatype(40, shape);
    start_message(71, 40, 1'b0, 4, 1, base + 64'h3000);
    wait_idle(5000);
  endtask

  task automatic test_short_core_resets();
    real fall_parts [4] = '{0.1, 0.5, 0.9, 0.3};
    real rise_parts [4] = '{0.1, 0.5, 0.95, 0.7};
    int unsigned cleared;
    logic [31:0] value;

    // case A at offsets of 0 to 11 cycles after the first START, with and without a
    // registration among the STARTs, and at 6 for longer pulses
    for (int offset = 0; offset < 12; offset++)
      short_reset_amid_starts(offset, 1'b0, 1, fall_parts[offset % 4], rise_parts[(offset / 4) % 4]);
    for (int offset = 0; offset < 12; offset += 2)
      short_reset_amid_starts(offset, 1'b1, 1, fall_parts[(offset / 2) % 4], rise_parts[(offset / 8) % 4]);
    short_reset_amid_starts(6, 1'b0, 2, 0.5, 0.5);
    short_reset_amid_starts(6, 1'b1, 3, 0.5, 0.5);
    note("resets amid STARTs done");

    // case B
    short_reset_in_commands(1, 1, 0);
    short_reset_in_commands(1, 0, 0);
    short_reset_in_commands(1, 0, 1);
    short_reset_in_commands(1, 1, 2);
    short_reset_in_commands(2, 1, 0);
    short_reset_in_commands(3, 1, 0);
    note("resets amid registrations done");

    // port timing amid traffic, at a few sub-cycle positions
    for (int edges = 1; edges <= 3; edges++)
      for (int round = 0; round < 2; round++) begin
        measure_core_pulse(edges, round, fall_parts[round + edges - 1], rise_parts[round + edges - 1]);
        wait_cycles(200);
      end
    for (int edges = 1; edges <= 3; edges++)
      probe_core_credits(edges);

    // pulses that no edge samples change nothing
    u_ring.read(REGISTER_BAD_COMMAND, value);
    cleared = u_scoreboard.cleared;
    u_host.latency_min = 8;
    u_host.latency_max = 40;
    register_datatype(1, dense_shape());
    for (int message = 0; message < 8; message++)
      start_message(message, 1, message[0], 2, 4, 64'h6000_0000 + message * 64'h10_0000);
    push_dropped(128'h0);
    register_datatype(5, odd_shape());
    for (int round = 0; round < 6; round++) begin
      core_glitch(0.1 + 0.15 * round, 0.85 - 0.15 * round);
      wait_cycles(3 + 11 * round);
    end
    for (int message = 8; message < 12; message++)
      start_message(message, 5, 1'b0, 1, 2, 64'h6100_0000 + message * 64'h10_0000);
    wait_idle(20000);
    if (u_scoreboard.cleared != cleared)
      fail("a pulse of rst_n between two edges cleared messages");
    expect_counter(REGISTER_BAD_COMMAND, value + 1);
    note("rst_n pulses between edges had no effect");
  endtask

  task automatic test_ring_reset();
    logic [31:0] value;

    // node behaviour
    u_ring.expect_register(REGISTER_ID, IDENTIFICATION);
    u_ring.access(1'b0, REGISTER_ID, 32'h1111_2222, 8'd3, 1'b0, value);
    if (value !== 32'h1111_2222)
      fail("an access for a later node does not pass unchanged");
    u_ring.access(1'b1, REGISTER_QUANTUM_1, 32'h0000_0011, 8'd0, 1'b1, value);
    u_ring.expect_register(REGISTER_QUANTUM_1, 64);
    u_ring.write(8'h20, 32'hFFFF_FFFF);
    u_ring.expect_register(8'h20, 0);
    u_ring.write(REGISTER_ID, 32'h0);
    u_ring.expect_register(REGISTER_ID, IDENTIFICATION);
    u_ring.write(REGISTER_INJECT, 32'h0000_0307);
    u_ring.expect_register(REGISTER_INJECT, 32'h0000_0307);

    // traffic with a ring-set quantum
    register_datatype(1, dense_shape());
    register_datatype(5, odd_shape());
    set_quanta(4, 64);
    push_dropped(128'h9);
    push_dropped(128'hA);
    for (int message = 0; message < 12; message++)
      start_message(message, message % 3 == 0 ? 5 : 1, 1'b0, 0, 8, 64'h1600_0000 + message * 64'h10_0000);
    expect_counter(REGISTER_BAD_COMMAND, 2);

    // release the reset between the header and data flit of an access
    u_scoreboard.allow_quanta(1'b0, 4, 64);
    note("ring reset in mid-traffic");
    ring_reset(5);
    u_ring.first_edge = 2;
    u_ring.send_flit(1'b1, ring_header(1'b1, REGISTER_QUANTUM_1, 8'd0, 1'b0));
    u_ring.send_flit(1'b0, ring_header(1'b1, REGISTER_QUANTUM_0, 8'd0, 1'b0));
    u_ring.expect_register(REGISTER_QUANTUM_0, 64);
    u_ring.first_edge = 4;
    u_ring.expect_register(REGISTER_QUANTUM_1, 64);
    u_ring.expect_register(REGISTER_INJECT, 0);
    expect_counter(REGISTER_BAD_COMMAND, 2);

    // an access in the first accepting cycle
    ring_reset(3);
    u_ring.first_edge = 3;
    u_ring.expect_register(REGISTER_ID, IDENTIFICATION);
    u_ring.first_edge = 4;
    wait_idle(40000);
    note("payload went on through both ring resets");

    // the scheduler is back at 64 units and follows new writes
    u_scoreboard.allow_quanta(1'b0, 64, 64);
    for (int message = 20; message < 24; message++)
      start_message(message, 1, 1'b0, 0, 6, 64'h1700_0000 + message * 64'h10_0000);
    wait_idle(20000);
    set_quanta(6, 64);
    for (int message = 24; message < 28; message++)
      start_message(message, 5, 1'b0, 0, 3, 64'h1800_0000 + message * 64'h10_0000);
    wait_idle(20000);
    u_ring.expect_register(REGISTER_BAD_COMMAND, 2);

    // ring resets sampled at one to three edges, and the counter copy
    test_short_ring_resets();
  endtask

  // Ring resets that ring_clk samples low at one to three edges, or at none.

  // A data flit in every ring cycle through the pulse. Each leaves two cycles after
  // it arrives unless the reset drops it; the figures count from the fall and rise.
  task automatic measure_ring_pulse(input int edges, input real fall_part, input real rise_part);
    longint fall;
    int rise;
    int n;
    int first_dropped;
    int last_passed_before;
    int first_passed_after;
    int last_out;
    bit passed;

    // registers away from their reset values
    u_ring.write(REGISTER_QUANTUM_0, 5);
    u_ring.write(REGISTER_QUANTUM_1, 7);
    u_ring.write(REGISTER_INJECT, 32'h0000_0102);
    while (!u_ring.idle())
      @(negedge ring_clk);
    repeat (2)
      @(negedge ring_clk);

    u_ring.probe_start();
    repeat (6)
      @(negedge ring_clk);
    if (edges == 0)
      ring_glitch(0.15, 0.7);
    else
      ring_pulse(edges, fall_part, rise_part);
    repeat (edges + 14)
      @(negedge ring_clk);
    u_ring.probe_stop();
    repeat (4)
      @(negedge ring_clk);

    // every flit that leaves is one that arrived two cycles before
    foreach (u_ring.probe_out[c])
      if (!u_ring.probe_sent.exists(c - 2) || u_ring.probe_sent[c - 2] !== u_ring.probe_out[c])
        fail($sformatf("flit %h leaves in ring cycle %0d, not the one that arrived two cycles before",
                       u_ring.probe_out[c], c));

    if (edges == 0) begin
      foreach (u_ring.probe_sent[c])
        if (!u_ring.probe_out.exists(c + 2) && c + 2 < u_ring.ring_cycle)
          fail($sformatf("flit of ring cycle %0d is lost in a ring_rst_n pulse between edges", c));
      u_ring.expect_register(REGISTER_QUANTUM_0, 5);
      u_ring.expect_register(REGISTER_QUANTUM_1, 7);
      u_ring.expect_register(REGISTER_INJECT, 32'h0000_0102);
      $display("RESET ring pulse between edges: %0d flits sent, all passed, registers kept", u_ring.probe_sent.size());
      return;
    end

    fall = u_ring.fall_cycle;
    rise = edges == 1 ? 2 : edges;
    assert (u_ring.rise_cycle - fall == edges)
      else fail($sformatf("ring pulse sampled low at %0d edges, meant %0d", u_ring.rise_cycle - fall, edges));
    first_dropped = 1000;
    last_passed_before = -1000;
    first_passed_after = 1000;
    foreach (u_ring.probe_sent[c]) begin
      n = int'(c - fall);
      passed = u_ring.probe_out.exists(c + 2);
      if (!passed && n < first_dropped)
        first_dropped = n;
      if (passed && n < 0 && n > last_passed_before)
        last_passed_before = n;
      if (passed && n > 0 && n < first_passed_after)
        first_passed_after = n;
      // taken before the reset, not taken from cycle 2 until cycle 2 after the rise and
      // dropped in cycle 1, taken from cycle 3 or 4 after the rise
      if (n < 0 && !passed)
        fail($sformatf("flit of cycle %0d before a ring reset of %0d edges is lost", n, edges));
      if (n >= 1 && n <= rise + 2 && passed)
        fail($sformatf("flit of cycle %0d of a ring reset of %0d edges leaves; flits of cycles 1 to %0d must not",
                       n, edges, rise + 2));
      if (n >= rise + 4 && c + 2 < u_ring.ring_cycle && !passed)
        fail($sformatf("flit of cycle %0d after a ring reset of %0d edges is lost", n - rise, edges));
    end
    last_out = -1000;
    foreach (u_ring.probe_out[c])
      if (int'(c - fall) >= 0 && int'(c - fall) < first_passed_after + 2 && int'(c - fall) > last_out)
        last_out = int'(c - fall);
    assert (last_out <= 2)
      else fail($sformatf("ring_out_valid high in cycle %0d of a ring reset of %0d edges", last_out, edges));
    $display("RESET ring %0d edge%s: flits pass up to cycle %0d, dropped from cycle %0d, pass again from cycle %0d (%0d after the first edge that samples ring_rst_n high, %0d after the rise's edge 0); ring_out_valid last high in cycle %0d, low from cycle %0d until cycle %0d",
             edges, edges == 1 ? "" : "s", last_passed_before, first_dropped, first_passed_after,
             first_passed_after - edges, first_passed_after - rise, last_out < -100 ? -1 : last_out,
             last_out < -100 ? 0 : last_out + 1, first_passed_after + 2);

    // a ring reset returns the ring registers to their reset values
    u_ring.expect_register(REGISTER_QUANTUM_0, 64);
    u_ring.expect_register(REGISTER_QUANTUM_1, 64);
    u_ring.expect_register(REGISTER_INJECT, 0);
  endtask

  // counters as the ring reads them, refreshed first
  task automatic read_counters(output logic [31:0] values [5]);
    wait_cycles(800);
    for (int i = 0; i < 5; i++)
      u_ring.read(REGISTER_CORRECTED + 8'(i), values[i]);
  endtask

  // the five counters read 0 over the ring
  task automatic expect_counters_zero(input string when);
    logic [31:0] value;
    for (int i = 0; i < 5; i++) begin
      u_ring.read(REGISTER_CORRECTED + 8'(i), value);
      if (value !== 0)
        fail($sformatf("counter %h reads %0d %s, expected 0", REGISTER_CORRECTED + 8'(i), value, when));
      else
        $display("%0t ring: register %h reads 0 %s", $time, REGISTER_CORRECTED + 8'(i), when);
    end
  endtask

  // Leave counts in the core counters and in the ring copy: dropped commands,
  // unexpected completions and lost credits, and corrected and uncorrectable loads
  // when asked.
  task automatic leave_counts(input bit injections, input longint unsigned base);
    logic [31:0] values [5];
    int unsigned errored;
    if (injections) begin
      u_host.latency_min = 1;
      u_host.latency_max = 8;
      register_datatype(1, dense_shape());
      start_message(80, 1, 1'b0, 1, 8, base);
      wait_cycles(600);
      inject(32'h8000_0005);
      wait_idle(20000);
      errored = u_scoreboard.errored.size();
      u_host.allow_tag_skip = 1'b1;
      u_scoreboard.errors_allowed = 1;
      start_message(84, 1, 1'b0, 1, 8, base + 64'h10_0000);
      wait_cycles(600);
      inject(32'h8001_0D09);
      wait_idle(20000);
      u_host.allow_tag_skip = 1'b0;
      if (u_scoreboard.errored.size() != errored + 1)
        fail("the double error ended no message");
    end
    push_dropped(128'h0);
    push_dropped(128'hE);
    u_host.send_unexpected(7);
    u_host.send_unexpected(300);
    u_builder.give(300);
    read_counters(values);
    $display("%0t counters CORRECTED %0d UNCORRECTABLE %0d BAD_COMMAND %0d UNEXPECTED %0d CREDIT_OVERFLOW %0d",
             $time, values[0], values[1], values[2], values[3], values[4]);
    for (int i = injections ? 0 : 2; i < 5; i++)
      if (values[i] == 0)
        fail($sformatf("counter %h reads 0 after its events", REGISTER_CORRECTED + 8'(i)));
  endtask

  // The ring copy of the counters resets with the ring reset: with rst_n held low,
  // counters read 0 from the first access after a ring reset, whatever the copy held.
  task automatic test_counter_copy_reset();
    logic [31:0] value;
    int unsigned stale;
    int width;

    u_scoreboard.allow_quanta(1'b0, 64, 64);
    u_scoreboard.allow_quanta(1'b1, 64, 64);

    // power-up order: both pins low, ring_rst_n released after six ring_clk edges, rst_n still low
    leave_counts(1'b1, 64'h7000_0000);
    @(negedge ring_clk);
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    repeat (6)
      @(posedge ring_clk);
    #3.0;
    ring_rst_n = 1'b1;
    note("both resets low, ring_rst_n released after six ring_clk edges, rst_n held low");
    expect_counters_zero("after the ring reset with rst_n low");
    repeat (5)
      @(negedge ring_clk);
    @(negedge clk);
    rst_n = 1'b1;
    wait_cycles(100);

    // A core reset first leaves the last counts in the copy, unless the crossing was
    // just carrying the cleared counters; then a ring reset of six edges or of one,
    // while rst_n is still held low. Rounds at other phases follow until three
    // have left counts in the copy.
    stale = 0;
    for (int round = 0; round < 8 && stale < 3; round++) begin
      width = stale % 2 == 0 ? 6 : 1;
      leave_counts(1'b0, 64'h7100_0000);
      wait_cycles(1 + 5 * round);
      @(negedge clk);
      #0.3;
      rst_n = 1'b0;
      repeat (20)
        @(negedge ring_clk);
      u_ring.read(REGISTER_BAD_COMMAND, value);
      if (value != 0)
        stale++;
      note($sformatf("BAD_COMMAND reads %0d in the core reset, before the ring reset", value));
      ring_pulse(width, 0.3 + 0.1 * (round % 4), 0.2 + 0.2 * (round % 4));
      expect_counters_zero($sformatf("after a ring reset of %0d edge%s with rst_n low", width, width == 1 ? "" : "s"));
      repeat (3)
        @(negedge ring_clk);
      @(negedge clk);
      rst_n = 1'b1;
      wait_cycles(100);
    end
    note($sformatf("%0d core resets left counts in the ring copy", stale));

    // a ring reset alone: the copy reads 0 or the core's count, then the core's count
    push_dropped(128'h0);
    push_dropped(128'h0);
    push_dropped(128'h0);
    expect_counter(REGISTER_BAD_COMMAND, 3);
    ring_pulse(1, 0.5, 0.5);
    u_ring.read(REGISTER_BAD_COMMAND, value);
    if (value != 0 && value != 3)
      fail($sformatf("BAD_COMMAND reads %0d right after a ring reset alone, expected 0 or 3", value));
    note($sformatf("BAD_COMMAND reads %0d right after a ring reset alone", value));
    expect_counter(REGISTER_BAD_COMMAND, 3);
  endtask

  task automatic test_short_ring_resets();
    measure_ring_pulse(0, 0.0, 0.0);
    for (int edges = 1; edges <= 3; edges++)
      for (int round = 0; round < 2; round++)
        measure_ring_pulse(edges, 0.2 + 0.6 * round, 0.1 + 0.4 * round + 0.1 * edges);

    // the scheduler is back at 64 units
    wait_cycles(400);
    u_scoreboard.allow_quanta(1'b0, 64, 64);
    u_scoreboard.allow_quanta(1'b1, 64, 64);
    for (int message = 30; message < 34; message++)
      start_message(message, 1, message[0], 0, 6, 64'h1900_0000 + message * 64'h10_0000);
    wait_idle(20000);
    note("quanta of 64 units seen after the short ring resets");

    test_counter_copy_reset();
  endtask

  // vectors of the reference model
  task automatic test_random();
    string path;
    string line;
    string keyword;
    int file;
    int count;
    int message;
    int datatype;
    int class_bit;
    int limit;
    int unsigned elements;
    int unsigned length;
    int unsigned first;
    int unsigned second;
    longint unsigned base;
    longint unsigned address;
    longint unsigned hash;
    logic [9:0] form;
    shape_t shape;
    int started;

    path = "tests/cases/dts_random.vec";
    void'($value$plusargs("vectors=%s", path));
    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("cannot open %s", path));
      return;
    end

    u_host.ready_percent = 70;
    u_host.latency_min = 1;
    u_host.latency_max = 300;
    u_host.check_reads = 1'b1;
    u_builder.delay_min = 1;
    u_builder.delay_max = 24;
    started = 0;

    while ($fgets(line, file) != 0) begin
      if (line.len() < 2 || line[0] == "#")
        continue;
      void'($sscanf(line, "%s", keyword));
      if (keyword == "quanta") begin
        void'($sscanf(line, "%s %d %d", keyword, first, second));
        set_quanta(first, second);
      end else if (keyword == "datatype") begin
        count = $sscanf(line, "%s %d %d %d %d %d %h %h %h %h", keyword, datatype, shape.block_length,
                        shape.count1, shape.count2, shape.count3, shape.stride1, shape.stride2,
                        shape.stride3, shape.extent);
        register_datatype(datatype, shape);
      end else if (keyword == "message") begin
        void'($sscanf(line, "%s %d %d %d %d %d %h", keyword, message, datatype, class_bit, limit, elements, base));
        start_message(message, datatype, class_bit[0], limit, elements, base);
        started++;
      end else if (keyword == "read") begin
        void'($sscanf(line, "%s %d %h %d", keyword, message, address, length));
        u_host.expect_read(message, address, length);
      end else if (keyword == "beat") begin
        void'($sscanf(line, "%s %d %h %h", keyword, message, form, hash));
        u_scoreboard.messages[message].beat_forms.push_back(form);
        u_scoreboard.messages[message].beat_hashes.push_back(hash);
      end
    end
    $fclose(file);
    note($sformatf("%0d messages of the reference model started", started));
    wait_idle(60000);
    if (u_host.unmatched_reads() != 0)
      fail($sformatf("%0d reads of the reference model were never issued", u_host.unmatched_reads()));
  endtask

  // run one test
  initial begin
    errors = 0;
    cycle_budget = 200000;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    test = "workload";
    void'($value$plusargs("test=%s", test));
    $display("bench: test %s, clk period %0.3f ns", test, period_ns);

    // the starvation run keeps six builder entries from the first reset
    if (test == "starve")
      u_builder.entries = 6;

    fork
      begin
        repeat (4) @(negedge ring_clk);
        ring_rst_n = 1'b1;
      end
      // Hold the core reset until the ring flops have taken theirs, which behind the
      // two-flop synchronizer is the third ring_clk edge. An unreset ring handshake
      // can otherwise pass the core a request, such as an injection, from no access.
      begin
        repeat (3) @(posedge ring_clk);
        repeat (10) @(negedge clk);
        rst_n = 1'b1;
      end
    join
    wait_cycles(20);

    case (test)
      "workload": begin
        cycle_budget = 40000;
        test_workload();
      end
      "unaligned": begin
        cycle_budget = 40000;
        test_unaligned();
      end
      "parity": begin
        cycle_budget = 40000;
        test_parity();
      end
      "reload": begin
        cycle_budget = 20000;
        test_reload();
      end
      "classes": begin
        cycle_budget = 40000;
        test_classes();
      end
      "random": begin
        cycle_budget = 60000;
        test_random();
      end
      "starve": begin
        cycle_budget = 40000;
        test_starve();
      end
      "inject": begin
        cycle_budget = 80000;
        test_inject();
      end
      "errors": begin
        cycle_budget = 120000;
        test_errors();
      end
      "core_reset": begin
        cycle_budget = 100000;
        test_core_reset();
      end
      "ring_reset": begin
        cycle_budget = 60000;
        test_ring_reset();
      end
      default:
        fail($sformatf("unknown test %s", test));
    endcase

    // no context error without an injection
    if (test != "inject") begin
      expect_counter(REGISTER_CORRECTED, 0);
      u_ring.expect_register(REGISTER_UNCORRECTABLE, 0);
    end

    finish_run();
  end

endmodule
