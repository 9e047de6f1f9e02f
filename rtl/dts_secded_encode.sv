// SEC-DED encoder, one (64,57) codeword

module dts_secded_encode (
  input  logic [56:0] data,
  output logic [63:0] codeword
);

  // map a data bit to its Hamming position
  function automatic logic [5:0] data_position(input int index);
    logic [5:0] result;
    int count;
    result = '0;
    count = 0;
    for (int position = 3; position < 64; position++) begin
      if ((position & (position - 1)) != 0) begin
        if (count == index)
          result = 6'(position);
        count++;
      end
    end
    return result;
  endfunction

  logic [5:0] check;
  logic       parity;

  // compute the check bits
  always_comb begin
    check = '0;
    for (int j = 0; j < 57; j++)
      check ^= data[j] ? data_position(j) : 6'd0;
  end

  // Take the overall parity from the data alone: a data bit enters it once for
  // itself and once for every check bit that covers it, so only bits whose
  // position has an even number of ones remain. This keeps it one XOR tree.
  always_comb begin
    parity = 1'b0;
    for (int j = 0; j < 57; j++)
      if (!(^data_position(j)))
        parity ^= data[j];
  end

  assign codeword = {parity, check, data};

endmodule
