// Register ring node

module dts_ring_node (
  input  logic        clk,
  input  logic        reset_n,

  // ring
  input  logic        ring_in_valid,
  input  logic        ring_in_sop,
  input  logic [31:0] ring_in_data,
  output logic        ring_out_valid,
  output logic        ring_out_sop,
  output logic [31:0] ring_out_data,

  // register access
  output logic        access_write,
  output logic [7:0]  access_address,
  output logic [31:0] access_write_data,
  input  logic [31:0] access_read_data
);

  logic        reset_q;
  logic        accept_q;
  logic        in_accept;
  logic        in_valid;
  logic        in_sop;
  logic [31:0] in_data;
  logic        flit;
  logic        take;
  logic        pass;
  logic        own;
  logic        own_write;
  logic        own_data;
  logic [31:0] out_data;

  // register the ring at the pins
  always_ff @(posedge clk) begin
    in_valid <= ring_in_valid;
    in_sop <= ring_in_sop;
    in_data <= ring_in_data;
  end

  // enable the port after reset
  // in_accept is the enable of the cycle in which the flit now in the pin register arrived.
  always_ff @(posedge clk) begin
    reset_q <= ~reset_n;
    accept_q <= reset_n & ~reset_q;
    in_accept <= accept_q;
  end

  // decode the flit
  assign flit = in_valid & in_accept;
  assign take = flit & in_sop & ~in_data[30] & (in_data[7:0] == 8'd0);
  assign pass = flit & in_sop & ~in_data[30] & (in_data[7:0] != 8'd0);
  assign own_data = flit & ~in_sop & own;

  // mark the data flit of a header this node takes
  // Only a header can set it, so after a reset the node waits for the next header.
  always_ff @(posedge clk) begin
    if (!reset_n)
      own <= 1'b0;
    else if (flit)
      own <= take;
  end

  always_ff @(posedge clk) begin
    if (take) begin
      own_write <= in_data[31];
      access_address <= in_data[15:8];
    end
  end

  // write the register from the data flit
  assign access_write = own_data & own_write;
  assign access_write_data = in_data;

  // acknowledge, count down or answer
  always_comb begin
    out_data = in_data;
    if (take)
      out_data[30] = 1'b1;
    if (pass)
      out_data[7:0] = in_data[7:0] - 8'd1;
    if (own_data & ~own_write)
      out_data = access_read_data;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ring_out_valid <= 1'b0;
      ring_out_sop <= 1'b0;
    end else begin
      ring_out_valid <= flit;
      ring_out_sop <= flit & in_sop;
    end
    ring_out_data <= out_data;
  end

endmodule
