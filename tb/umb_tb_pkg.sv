// Field layouts and data patterns shared by the testbench and the reference model
package umb_tb_pkg;

  // The simulator inlines a function at every call, and the tests call these hundreds of times. They touch
  // nothing outside their arguments, so each carries no_inline_task and is compiled once, to keep builds short.

  localparam int BEAT_BYTES = 64;
  localparam int MAX_LENGTH = 65535;
  localparam int CAM_ENTRIES = 16;
  localparam int HANDLES = 256;
  localparam int CHUNKS = 512;
  localparam int BEATS_PER_CHUNK = 4;

  // in_tuser type
  localparam logic [3:0] TYPE_DATA = 4'd0;
  localparam logic [3:0] TYPE_CONFIG = 4'd1;

  // Configuration opcodes
  localparam logic [7:0] CFG_WRITE = 8'd1;
  localparam logic [7:0] CFG_READ = 8'd2;

  // Match command opcodes
  localparam logic [1:0] CMD_RESET_ACK = 2'd0;
  localparam logic [1:0] CMD_MOVE = 2'd1;
  localparam logic [1:0] CMD_DISCARD = 2'd2;
  localparam logic [1:0] CMD_RING_RELEASE = 2'd3;

  // Notice types
  localparam logic [3:0] NOTICE_EMPTY = 4'd0;
  localparam logic [3:0] NOTICE_ARRIVED = 4'd1;
  localparam logic [3:0] NOTICE_MOVED = 4'd2;
  localparam logic [3:0] NOTICE_SPILLED = 4'd3;
  localparam logic [3:0] NOTICE_DROPPED = 4'd4;
  localparam logic [3:0] NOTICE_ERROR = 4'd5;
  localparam logic [3:0] NOTICE_RESET = 4'd6;
  localparam logic [3:0] NOTICE_TAGGED = 4'd7;

  // DROPPED reasons; 3 and 4 are no longer issued
  localparam int DROP_BAD_TYPE = 1;
  localparam int DROP_BAD_LENGTH = 2;
  localparam int DROP_OUT_OF_ORDER = 5;
  localparam int DROP_DUPLICATE = 6;
  localparam int DROP_BAD_CONFIG = 7;

  // ERROR reasons; 1 is no longer issued
  localparam int ERROR_NOT_STORED = 2;
  localparam int ERROR_BUSY = 3;
  localparam int ERROR_STALE = 4;
  localparam int ERROR_NO_ACK = 5;
  localparam int ERROR_RING_RELEASE = 6;

  // DMA kinds
  localparam logic [1:0] KIND_CONFIG = 2'd0;
  localparam logic [1:0] KIND_USER = 2'd1;
  localparam logic [1:0] KIND_RING = 2'd2;
  localparam logic [1:0] KIND_TAGGED = 2'd3;

  // Registers
  localparam logic [15:0] REG_ID = 16'h00;
  localparam logic [15:0] REG_CONTROL = 16'h04;
  localparam logic [15:0] REG_CHUNK_THRESHOLD = 16'h08;
  localparam logic [15:0] REG_HANDLE_THRESHOLD = 16'h0C;
  localparam logic [15:0] REG_RING_SIZE = 16'h10;
  localparam logic [15:0] REG_RING_POINTER = 16'h14;
  localparam logic [15:0] REG_OCCUPANCY = 16'h18;
  localparam logic [15:0] REG_STORED_COUNT = 16'h1C;
  localparam logic [15:0] REG_MOVED_COUNT = 16'h20;
  localparam logic [15:0] REG_SPILLED_COUNT = 16'h24;
  localparam logic [15:0] REG_DROPPED_COUNT = 16'h28;
  localparam logic [15:0] REG_ERROR_COUNT = 16'h2C;
  localparam logic [15:0] REG_RING_READ_POINTER = 16'h30;

  localparam logic [31:0] ID_VALUE = 32'h554D4201;
  localparam logic [31:0] CONTROL_SPILL = 32'h1;
  localparam logic [31:0] CONTROL_DRAIN = 32'h2;

  // Stream and command words
  function automatic logic [127:0] ingress_user(logic [3:0] kind, logic [11:0] source, logic [15:0] sequence_number,
                                                logic [15:0] offset, logic [15:0] length, logic [63:0] match);
    /*verilator no_inline_task*/
    return {match, length, offset, sequence_number, source, kind};
  endfunction

  function automatic logic [63:0] command_word(logic [1:0] opcode, logic [7:0] handle, logic [3:0] generation,
                                               logic [8:0] head, logic [40:0] user_context);
    /*verilator no_inline_task*/
    return {user_context, head, generation, handle, opcode};
  endfunction

  // Ring release: the new read pointer goes in bits 54:23, and the ignored bits 63:55 carry a tag that keeps
  // the words of two releases to one pointer apart
  function automatic logic [63:0] release_word(logic [31:0] pointer, logic [8:0] tag);
    /*verilator no_inline_task*/
    return {tag, pointer, 9'd0, 4'd0, 8'd0, CMD_RING_RELEASE};
  endfunction

  function automatic logic [511:0] config_beat(logic [7:0] opcode, logic [15:0] address, logic [31:0] data);
    /*verilator no_inline_task*/
    logic [511:0] beat;
    beat = '0;
    beat[7:0] = opcode;
    beat[31:16] = address;
    beat[63:32] = data;
    return beat;
  endfunction

  // Expected notices
  function automatic logic [127:0] notice_header(logic [3:0] kind, logic [7:0] handle, logic [3:0] generation,
                                                 logic [15:0] length);
    /*verilator no_inline_task*/
    logic [127:0] notice;
    notice = '0;
    notice[3:0] = kind;
    notice[11:4] = handle;
    notice[15:12] = generation;
    notice[31:16] = length;
    return notice;
  endfunction

  function automatic logic [127:0] dropped_notice(int reason, logic [11:0] source, logic [15:0] sequence_number,
                                                  logic [15:0] offset, logic [15:0] length);
    /*verilator no_inline_task*/
    logic [127:0] notice;
    notice = notice_header(NOTICE_DROPPED, 8'd0, 4'd0, length);
    notice[35:32] = 4'(reason);
    notice[47:36] = source;
    notice[63:48] = sequence_number;
    notice[79:64] = offset;
    return notice;
  endfunction

  function automatic logic [127:0] moved_notice(logic [7:0] handle, logic [3:0] generation, logic [15:0] length,
                                                logic [40:0] user_context, bit discard, bit tail_lost = 1'b0);
    /*verilator no_inline_task*/
    logic [127:0] notice;
    notice = notice_header(NOTICE_MOVED, handle, generation, length);
    notice[72:32] = user_context;
    notice[73] = discard;
    notice[74] = tail_lost;
    return notice;
  endfunction

  function automatic logic [127:0] tagged_notice(logic [11:0] source, logic [15:0] sequence_number,
                                                 logic [15:0] length, logic [63:0] match);
    /*verilator no_inline_task*/
    logic [127:0] notice;
    notice = notice_header(NOTICE_TAGGED, 8'd0, 4'd0, length);
    notice[47:36] = source;
    notice[63:48] = sequence_number;
    notice[127:64] = match;
    return notice;
  endfunction

  function automatic logic [127:0] spilled_notice(logic [7:0] handle, logic [3:0] generation, logic [15:0] length,
                                                  logic [31:0] ring_offset, logic [11:0] source,
                                                  logic [15:0] sequence_number);
    /*verilator no_inline_task*/
    logic [127:0] notice;
    notice = notice_header(NOTICE_SPILLED, handle, generation, length);
    notice[63:32] = ring_offset;
    notice[75:64] = source;
    notice[91:76] = sequence_number;
    return notice;
  endfunction

  // Payload pattern: every 64-bit word is a hash of the message's key and its byte offset
  function automatic logic [63:0] mix64(logic [63:0] value);
    /*verilator no_inline_task*/
    logic [63:0] z;
    z = value + 64'h9E3779B97F4A7C15;
    z = (z ^ (z >> 30)) * 64'hBF58476D1CE4E5B9;
    z = (z ^ (z >> 27)) * 64'h94D049BB133111EB;
    return z ^ (z >> 31);
  endfunction

  function automatic logic [511:0] payload_beat(int unsigned key, int unsigned offset);
    /*verilator no_inline_task*/
    logic [511:0] beat;
    for (int word = 0; word < 8; word++)
      beat[64*word +: 64] = mix64({key, offset + 32'(8 * word)});
    return beat;
  endfunction

  // Byte enables of the beat at offset: only the message's last beat is partial
  function automatic logic [63:0] keep_mask(int unsigned length, int unsigned offset);
    /*verilator no_inline_task*/
    int unsigned bytes;
    bytes = length - offset;
    if (bytes >= 64)
      return '1;
    return (64'd1 << bytes) - 64'd1;
  endfunction

  function automatic logic [511:0] keep_bits(logic [63:0] keep);
    /*verilator no_inline_task*/
    logic [511:0] mask;
    for (int i = 0; i < 64; i++)
      mask[8*i +: 8] = {8{keep[i]}};
    return mask;
  endfunction

  function automatic int unsigned beats_of(int unsigned length);
    /*verilator no_inline_task*/
    return (length + 63) / 64;
  endfunction

  function automatic string notice_name(logic [3:0] kind);
    /*verilator no_inline_task*/
    case (kind)
      NOTICE_EMPTY: return "empty";
      NOTICE_ARRIVED: return "ARRIVED";
      NOTICE_MOVED: return "MOVED";
      NOTICE_SPILLED: return "SPILLED";
      NOTICE_DROPPED: return "DROPPED";
      NOTICE_ERROR: return "ERROR";
      NOTICE_RESET: return "RESET";
      NOTICE_TAGGED: return "TAGGED";
      default: return $sformatf("type %0d", kind);
    endcase
  endfunction

endpackage
