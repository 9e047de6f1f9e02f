// SEC-DED decoder, one (64,57) codeword

module dts_secded_decode (
  input  logic [63:0] codeword,
  output logic [56:0] data,
  output logic        corrected,
  output logic        uncorrectable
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

  logic [5:0] syndrome;
  logic [7:0] low_match;
  logic [7:0] high_match;
  logic       parity;

  // compute the syndrome
  always_comb begin
    syndrome = codeword[62:57];
    for (int j = 0; j < 57; j++)
      syndrome ^= codeword[j] ? data_position(j) : 6'd0;
  end

  // check the overall parity
  assign parity = ^codeword;

  // decode each half of the syndrome to one-hot lines
  always_comb begin
    for (int v = 0; v < 8; v++) begin
      low_match[v] = syndrome[2:0] == 3'(v);
      high_match[v] = syndrome[5:3] == 3'(v);
    end
  end

  // Flip the data bit that the syndrome names without waiting for the parity
  // tree. A double error then corrupts the data, which is never used because
  // uncorrectable is set.
  always_comb begin
    logic [5:0] position;
    for (int j = 0; j < 57; j++) begin
      position = data_position(j);
      data[j] = codeword[j] ^ (low_match[position[2:0]] && high_match[position[5:3]]);
    end
  end

  // classify the error
  assign corrected = parity;
  assign uncorrectable = !parity && syndrome != 6'd0;

endmodule
