// Payload register and credits

module dts_pay
  import dts_pkg::*;
(
  input  logic         clk,
  input  logic         reset_n,
  input  logic         beat_valid,
  input  beat_t        beat,
  output logic [7:0]   payload_stall,
  output logic         pay_valid,
  output logic [511:0] pay_data,
  output logic [7:0]   pay_msg,
  output logic         pay_sop,
  output logic         pay_eop,
  output logic         pay_last,
  output logic         pay_err,
  output logic [6:0]   pay_bytes,
  input  logic         crd_valid,
  output logic         event_credit_overflow
);

  logic       reset_q;
  logic       accept_q;
  logic       credit_q;
  logic       credit_accept_q;
  logic       credit;
  logic       load;
  logic [7:0] credit_count;
  logic [7:0] count_next;
  logic       overflow;
  logic       stall_next;

  // register the reset and the credit pin
  always_ff @(posedge clk) begin
    reset_q <= ~reset_n;
    accept_q <= reset_n & ~reset_q;
    credit_q <= crd_valid;
    credit_accept_q <= accept_q;
  end

  // count a credit only if the port accepted in its cycle
  assign credit = credit_q & credit_accept_q;

  // take the beat unless stalled
  assign load = beat_valid & ~payload_stall[0];

  // compute the next credit count
  always_comb begin
    count_next = credit_count;
    overflow = 1'b0;
    if (credit && !load) begin
      if (credit_count == 8'hff)
        overflow = 1'b1;
      else
        count_next = credit_count + 8'd1;
    end else if (load && !credit) begin
      count_next = credit_count - 8'd1;
    end
  end

  // register the count
  always_ff @(posedge clk) begin
    if (reset_q) begin
      credit_count <= '0;
      event_credit_overflow <= 1'b0;
    end else begin
      credit_count <= count_next;
      event_credit_overflow <= overflow;
    end
  end

  // Load the stall from the next count rather than the current one, so that a
  // beat is never taken in a cycle that starts below the threshold. Keep the
  // eight copies apart, because synthesis would merge equal flops.
  assign stall_next = count_next < 8'(CREDIT_THRESHOLD);

  for (genvar slice = 0; slice < 8; slice++) begin : gen_stall
    (* keep *)
    always_ff @(posedge clk) begin
      if (reset_q)
        payload_stall[slice] <= 1'b1;
      else
        payload_stall[slice] <= stall_next;
    end
  end

  // load the payload register
  always_ff @(posedge clk) begin
    if (reset_q) begin
      pay_valid <= 1'b0;
      pay_sop <= 1'b0;
      pay_eop <= 1'b0;
      pay_last <= 1'b0;
      pay_err <= 1'b0;
    end else begin
      pay_valid <= load;
      pay_sop <= load & beat.sop;
      pay_eop <= load & beat.eop;
      pay_last <= load & beat.last;
      pay_err <= load & beat.error;
    end
  end

  always_ff @(posedge clk) begin
    pay_data <= beat.data;
    pay_msg <= {8{load}} & beat.message;
    pay_bytes <= {7{load}} & beat.bytes;
  end

endmodule
