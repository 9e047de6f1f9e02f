// Testbench definitions

package dts_tb_pkg;

  localparam longint unsigned ADDRESS_MASK = 64'h0000_FFFF_FFFF_FFFF;
  localparam longint unsigned MEMORY_MULTIPLIER = 64'h9E37_79B9_7F4A_7C15;
  localparam longint unsigned HASH_BASIS = 64'hCBF2_9CE4_8422_2325;
  localparam longint unsigned HASH_PRIME = 64'h0000_0100_0000_01B3;

  // opcodes
  localparam logic [3:0] OPCODE_DATATYPE_0 = 4'h1;
  localparam logic [3:0] OPCODE_DATATYPE_1 = 4'h2;
  localparam logic [3:0] OPCODE_DATATYPE_2 = 4'h3;
  localparam logic [3:0] OPCODE_START = 4'h4;

  // ring registers
  localparam logic [7:0] REGISTER_ID = 8'h00;
  localparam logic [7:0] REGISTER_QUANTUM_0 = 8'h01;
  localparam logic [7:0] REGISTER_QUANTUM_1 = 8'h02;
  localparam logic [7:0] REGISTER_INJECT = 8'h03;
  localparam logic [7:0] REGISTER_CORRECTED = 8'h04;
  localparam logic [7:0] REGISTER_UNCORRECTABLE = 8'h05;
  localparam logic [7:0] REGISTER_BAD_COMMAND = 8'h06;
  localparam logic [7:0] REGISTER_UNEXPECTED = 8'h07;
  localparam logic [7:0] REGISTER_CREDIT_OVERFLOW = 8'h08;
  localparam logic [31:0] IDENTIFICATION = 32'h4454_5301;

  typedef struct {
    int unsigned block_length;
    int unsigned count1;
    int unsigned count2;
    int unsigned count3;
    longint unsigned stride1;
    longint unsigned stride2;
    longint unsigned stride3;
    longint unsigned extent;
  } shape_t;

  // host memory content
  function automatic logic [7:0] memory_byte(input longint unsigned address);
    longint unsigned product;
    product = (address & ADDRESS_MASK) * MEMORY_MULTIPLIER;
    return product[63:56];
  endfunction

  // hash the valid bytes of a beat
  function automatic longint unsigned beat_hash(input logic [511:0] data, input int bytes);
    longint unsigned hash;
    hash = HASH_BASIS;
    for (int i = 0; i < bytes; i++)
      hash = (hash ^ longint'(data[8*i +: 8])) * HASH_PRIME;
    return hash;
  endfunction

  // quantum register and limit in 64-byte units
  function automatic int quantum_units(input int setting);
    if (setting == 0 || setting > 64)
      return 64;
    return setting;
  endfunction

  function automatic longint unsigned shape_bytes(input shape_t shape);
    return longint'(shape.block_length) * shape.count1 * shape.count2 * shape.count3;
  endfunction

  // command words
  function automatic logic [127:0] command_datatype_0(input logic [7:0] datatype, input shape_t shape);
    logic [127:0] word;
    word = '0;
    word[3:0] = OPCODE_DATATYPE_0;
    word[15:8] = datatype;
    word[31:16] = shape.block_length[15:0];
    word[47:32] = shape.count1[15:0];
    word[63:48] = shape.count2[15:0];
    word[79:64] = shape.count3[15:0];
    word[127:80] = shape.stride1[47:0];
    return word;
  endfunction

  function automatic logic [127:0] command_datatype_1(input logic [7:0] datatype, input shape_t shape);
    logic [127:0] word;
    word = '0;
    word[3:0] = OPCODE_DATATYPE_1;
    word[15:8] = datatype;
    word[63:16] = shape.stride2[47:0];
    word[111:64] = shape.stride3[47:0];
    return word;
  endfunction

  function automatic logic [127:0] command_datatype_2(input logic [7:0] datatype, input shape_t shape);
    logic [127:0] word;
    word = '0;
    word[3:0] = OPCODE_DATATYPE_2;
    word[15:8] = datatype;
    word[63:16] = shape.extent[47:0];
    return word;
  endfunction

  function automatic logic [127:0] command_start(input logic [7:0] message, input logic [7:0] datatype,
                                                 input bit message_class, input int limit,
                                                 input int unsigned elements, input longint unsigned base);
    logic [127:0] word;
    word = '0;
    word[3:0] = OPCODE_START;
    word[15:8] = message;
    word[23:16] = datatype;
    word[24] = message_class;
    word[31:25] = limit[6:0];
    word[63:32] = elements;
    word[111:64] = base[47:0];
    return word;
  endfunction

  // ring header
  function automatic logic [31:0] ring_header(input bit write, input logic [7:0] address,
                                              input logic [7:0] hops, input bit acknowledged);
    logic [31:0] header;
    header = '0;
    header[31] = write;
    header[30] = acknowledged;
    header[15:8] = address;
    header[7:0] = hops;
    return header;
  endfunction

  // byte stream of one message in datatype order
  class walker;
    shape_t shape;
    longint unsigned base;
    longint unsigned elements;
    longint unsigned element;
    int unsigned index1;
    int unsigned index2;
    int unsigned index3;
    int unsigned offset;
    longint unsigned block_address;

    function new(input shape_t message_shape, input longint unsigned message_base,
                 input longint unsigned message_elements);
      shape = message_shape;
      base = message_base;
      elements = message_elements;
      element = 0;
      index1 = 0;
      index2 = 0;
      index3 = 0;
      offset = 0;
      locate();
    endfunction

    function void locate();
      block_address = (base + element * shape.extent + index3 * shape.stride3
                       + index2 * shape.stride2 + index1 * shape.stride1) & ADDRESS_MASK;
    endfunction

    function longint unsigned total();
      return elements * shape_bytes(shape);
    endfunction

    // return the next byte and step the levels
    function logic [7:0] next();
      logic [7:0] value;
      value = memory_byte(block_address + longint'(offset));
      offset++;
      if (offset == shape.block_length) begin
        offset = 0;
        index1++;
        if (index1 == shape.count1) begin
          index1 = 0;
          index2++;
          if (index2 == shape.count2) begin
            index2 = 0;
            index3++;
            if (index3 == shape.count3) begin
              index3 = 0;
              element++;
            end
          end
        end
        locate();
      end
      return value;
    endfunction
  endclass

  // expected state of one message
  class message_record;
    int identifier;
    bit message_class;
    int limit;
    walker stream;
    longint unsigned total;
    longint unsigned sent;
    bit active;
    bit loose;
    bit errored;
    longint unsigned beat_hashes[$];
    logic [9:0] beat_forms[$];

    function new(input int message, input bit class_bit, input int limit_setting,
                 input shape_t shape, input longint unsigned base, input longint unsigned elements);
      identifier = message;
      message_class = class_bit;
      limit = quantum_units(limit_setting);
      stream = new(shape, base, elements);
      total = stream.total();
      sent = 0;
      active = 1;
      loose = 0;
      errored = 0;
    endfunction
  endclass

endpackage
