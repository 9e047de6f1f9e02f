// DTS shared types

package dts_pkg;

  // sizes
  localparam int MESSAGES = 256;
  localparam int TAGS = 512;
  localparam int BANKS = 4;
  localparam int ORDER_DEPTH = 32;
  localparam int QUANTUM_MAX = 64;
  localparam int QUANTUM_DEFAULT = 64;
  localparam int CREDIT_THRESHOLD = 2;
  localparam int CORE_READY_DELAY = 32;

  // command opcodes
  localparam logic [3:0] OPCODE_DATATYPE_0 = 4'h1;
  localparam logic [3:0] OPCODE_DATATYPE_1 = 4'h2;
  localparam logic [3:0] OPCODE_DATATYPE_2 = 4'h3;
  localparam logic [3:0] OPCODE_START = 4'h4;

  // ring register addresses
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

  // datatype descriptor, one 256-bit table entry
  typedef struct packed {
    logic [47:0] jump3;
    logic [47:0] jump2;
    logic [47:0] jump1;
    logic [47:0] stride1;
    logic [15:0] count3;
    logic [15:0] count2;
    logic [15:0] count1;
    logic [15:0] block_length;
  } descriptor_t;

  // iterator state of one message
  typedef struct packed {
    logic [47:0] block_address;
    logic [15:0] block_offset;
    logic [15:0] index3;
    logic [15:0] index2;
    logic [15:0] index1;
    logic [31:0] elements_left;
    logic [7:0] datatype;
    logic message_class;
    logic [6:0] quantum_limit;
  } context_t;

  // read request from a lane
  typedef struct packed {
    logic [47:0] address;
    logic [6:0] length;
    logic [7:0] message;
    logic first;
    logic last_of_quantum;
    logic last_of_message;
    logic no_read;
  } read_request_t;

  // record kept for each tag
  typedef struct packed {
    logic [7:0] message;
    logic [5:0] line_offset;
    logic [6:0] length;
    logic first;
    logic last_of_quantum;
    logic last_of_message;
    logic no_read;
  } read_record_t;

  // payload beat
  typedef struct packed {
    logic [511:0] data;
    logic [7:0] message;
    logic sop;
    logic eop;
    logic last;
    logic error;
    logic [6:0] bytes;
  } beat_t;

  // effective quantum in 64-byte units
  function automatic logic [6:0] quantum_units(input logic [6:0] setting);
    if (setting == 7'd0 || setting > 7'd64)
      return 7'd64;
    return setting;
  endfunction

endpackage
