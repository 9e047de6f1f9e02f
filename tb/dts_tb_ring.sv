// Register ring driver and monitor

module dts_tb_ring
  import dts_tb_pkg::*;
(
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  output logic        ring_in_valid,
  output logic        ring_in_sop,
  output logic [31:0] ring_in_data,
  input  logic        ring_out_valid,
  input  logic        ring_out_sop,
  input  logic [31:0] ring_out_data
);

  timeunit 1ns;
  timeprecision 1ps;

  typedef struct {
    bit          sop;
    logic [31:0] data;
    int          access;
  } flit_t;

  typedef struct {
    longint      cycle;
    bit          sop;
    logic [31:0] data;
    bit          capture;
    int          access;
  } expected_t;

  typedef enum int {PASS_DATA, WRITE_DATA, READ_DATA} follow_t;

  // ring reset as sampled by ring_clk
  logic        ring_level;
  logic        ring_checking;
  int unsigned ring_edge;
  longint      ring_cycle;

  // Cycle n of a ring reset starts at ring_fall n, n edges after the first edge
  // that samples ring_rst_n low; ring_edge counts the same way from the rise. A
  // reset sampled low at one edge ends as one of two edges does, so ring_edge
  // then counts from the second edge that samples ring_rst_n high.
  int unsigned ring_fall;
  longint      fall_cycle;
  longint      rise_cycle;
  bit          one_edge_rise;

  // probe: a data flit in every cycle, and every flit that leaves, by ring cycle
  bit          probe;
  int unsigned probe_tail;
  logic [31:0] probe_sent [longint];
  logic [31:0] probe_out [longint];

  int unsigned first_edge;
  flit_t       sending [$];
  expected_t   expected [$];
  follow_t     follow;
  int          next_access;
  bit          done [int];
  logic [31:0] result [int];
  int unsigned errors;

  initial begin
    ring_in_valid = 1'b0;
    ring_in_sop = 1'b0;
    ring_in_data = '0;
    ring_level = 1'b0;
    ring_checking = 1'b0;
    ring_edge = 0;
    ring_cycle = 0;
    ring_fall = 0;
    fall_cycle = 0;
    rise_cycle = 0;
    one_edge_rise = 1'b0;
    probe = 1'b0;
    probe_tail = 0;
    first_edge = 4;
    follow = PASS_DATA;
    next_access = 0;
    errors = 0;
  end

  function automatic void fail(input string text);
    errors++;
    $display("%0t ERROR ring: %s", $time, text);
  endfunction

  always @(posedge ring_clk) begin
    ring_cycle <= ring_cycle + 1;
    if (ring_rst_n !== ring_level) begin
      ring_level <= ring_rst_n;
      ring_edge <= 0;
      one_edge_rise <= ring_rst_n && ring_edge == 0;
      if (ring_rst_n) begin
        ring_checking <= 1'b1;
        rise_cycle <= ring_cycle + 1;
      end
    end else if (one_edge_rise) begin
      one_edge_rise <= 1'b0;
    end else if (ring_edge < 32'h4000_0000) begin
      ring_edge <= ring_edge + 1;
    end
    if (ring_rst_n !== ring_level && !ring_rst_n) begin
      ring_fall <= 0;
      fall_cycle <= ring_cycle + 1;
    end else if (ring_fall < 32'h4000_0000) begin
      ring_fall <= ring_fall + 1;
    end
  end

  function automatic void send_flit(input bit sop, input logic [31:0] data);
    flit_t flit;
    flit.sop = sop;
    flit.data = data;
    flit.access = -1;
    sending.push_back(flit);
  endfunction

  function automatic bit idle();
    return sending.size() == 0 && expected.size() == 0;
  endfunction

  // work out what leaves the node for a flit that it takes
  function automatic void predict(input flit_t flit);
    expected_t out;
    out.cycle = ring_cycle + 2;
    out.sop = flit.sop;
    out.data = flit.data;
    out.capture = 1'b0;
    out.access = flit.access;
    if (flit.sop) begin
      if (flit.data[30]) begin
        follow = PASS_DATA;
      end else if (flit.data[7:0] == 8'd0) begin
        out.data[30] = 1'b1;
        follow = flit.data[31] ? WRITE_DATA : READ_DATA;
      end else begin
        out.data[7:0] = flit.data[7:0] - 8'd1;
        follow = PASS_DATA;
      end
    end else begin
      out.capture = (follow == READ_DATA);
      follow = PASS_DATA;
    end
    expected.push_back(out);
  endfunction

  // Cycle n of a ring reset starts at ring_fall n. Flits that arrived before
  // the reset still leave in cycles 0 and 1; from cycle 3 ring_out_valid is low
  // until a flit taken after the reset leaves. A flit is not taken from cycle 2
  // until cycle 2 after the rise, and one taken in cycle 1 is dropped.
  always @(negedge ring_clk) begin
    flit_t flit;
    bit taken;
    logic [31:0] data;

    // record the node output of a probe
    if (probe || probe_tail != 0) begin
      if (ring_out_valid) begin
        probe_out[ring_cycle] = ring_out_data;
        if (ring_out_sop)
          fail($sformatf("probe flit %h leaves with sop", ring_out_data));
      end
      if (!probe)
        probe_tail--;
    end else if (!ring_level && ring_fall >= 3) begin
      if (ring_checking && ring_out_valid)
        fail("ring_out_valid high in reset");
      while (expected.size() != 0) begin
        if (expected[0].access >= 0 && !expected[0].sop)
          done[expected[0].access] = 1'b1;
        void'(expected.pop_front());
      end
    end else if (ring_out_valid && ring_checking) begin
      if (expected.size() == 0 || expected[0].cycle != ring_cycle) begin
        fail($sformatf("flit %h sop %0d not expected in ring cycle %0d", ring_out_data, ring_out_sop, ring_cycle));
      end else begin
        if (ring_out_sop !== expected[0].sop)
          fail($sformatf("flit sop %0d, expected %0d", ring_out_sop, expected[0].sop));
        if (!expected[0].capture && ring_out_data !== expected[0].data)
          fail($sformatf("flit %h, expected %h", ring_out_data, expected[0].data));
        if (expected[0].access >= 0 && !expected[0].sop) begin
          result[expected[0].access] = ring_out_data;
          done[expected[0].access] = 1'b1;
        end
        void'(expected.pop_front());
      end
    end
    while (expected.size() != 0 && expected[0].cycle <= ring_cycle) begin
      fail($sformatf("flit %h expected in ring cycle %0d is missing", expected[0].data, expected[0].cycle));
      if (expected[0].access >= 0 && !expected[0].sop)
        done[expected[0].access] = 1'b1;
      void'(expected.pop_front());
    end

    // a probe sends a data flit in every cycle, in and out of reset
    if (probe) begin
      data = {8'hB0, 24'(ring_cycle)};
      ring_in_valid <= 1'b1;
      ring_in_sop <= 1'b0;
      ring_in_data <= data;
      probe_sent[ring_cycle] = data;
      follow = PASS_DATA;
    end else if (sending.size() != 0 && ring_level && ring_edge >= first_edge) begin
      // drive the next flit from the first allowed cycle
      flit = sending.pop_front();
      ring_in_valid <= 1'b1;
      ring_in_sop <= flit.sop;
      ring_in_data <= flit.data;
      taken = ring_fall != 1 && !(ring_fall >= 2 && ring_edge <= 2);
      if (taken) begin
        predict(flit);
      end else begin
        follow = PASS_DATA;
        if (flit.access >= 0 && !flit.sop) begin
          result[flit.access] = 'x;
          done[flit.access] = 1'b1;
        end
      end
    end else begin
      ring_in_valid <= 1'b0;
      ring_in_sop <= 1'b0;
      if (!ring_level)
        follow = PASS_DATA;
    end
  end

  // start a probe, forgetting the last one
  function automatic void probe_start();
    probe_sent.delete();
    probe_out.delete();
    probe = 1'b1;
  endfunction

  // stop sending; the flits on their way are still recorded
  function automatic void probe_stop();
    probe = 1'b0;
    probe_tail = 3;
  endfunction

  // one access, header and data flit, returning the data flit that comes back
  task automatic access(input bit write, input logic [7:0] address, input logic [31:0] data,
                        input logic [7:0] hops, input bit acknowledged, output logic [31:0] value);
    flit_t header;
    flit_t payload;
    int id;
    id = next_access++;
    done[id] = 1'b0;
    header.sop = 1'b1;
    header.data = ring_header(write, address, hops, acknowledged);
    header.data[29:16] = 14'h2A5C;
    header.access = id;
    payload.sop = 1'b0;
    payload.data = data;
    payload.access = id;
    sending.push_back(header);
    sending.push_back(payload);
    while (!done[id])
      @(negedge ring_clk);
    value = result[id];
    done.delete(id);
    result.delete(id);
  endtask

  task automatic write(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] value;
    access(1'b1, address, data, 8'd0, 1'b0, value);
  endtask

  task automatic read(input logic [7:0] address, output logic [31:0] value);
    access(1'b0, address, {24'hC0DE_00, address}, 8'd0, 1'b0, value);
  endtask

  task automatic expect_register(input logic [7:0] address, input logic [31:0] value);
    logic [31:0] actual;
    read(address, actual);
    if (actual !== value)
      fail($sformatf("register %h reads %h, expected %h", address, actual, value));
    else
      $display("%0t ring: register %h reads %h", $time, address, actual);
  endtask

endmodule
