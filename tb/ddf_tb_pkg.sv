`timescale 1ns/1ps

package ddf_tb_pkg;

  typedef logic [511:0] line_t;
  typedef logic [34:0] sig_t;
  typedef logic [29:0] ppa_t;

  // decision kinds and flags
  localparam int KIND_ZERO = 0;
  localparam int KIND_DUPLICATE = 1;
  localparam int KIND_UNIQUE = 2;
  localparam int KIND_FREE_ONLY = 3;
  localparam int FLAG_INSERTED = 1;
  localparam int FLAG_VERIFY_FAILED = 2;
  localparam int FLAG_OVERFLOW = 4;
  localparam int ANY = -1;

  // limits and sizes
  localparam int RSP_DEPTH = 8;
  localparam int LATENCY_LIMIT = 12;
  localparam int ZERO_CYCLES = 5;
  localparam int MISS_EAST_CYCLES = 12;
  localparam int MISS_WEST_CYCLES = 12;
  localparam int LINE_RESERVE = 66;
  localparam int TRACKER_MIN = 16;
  localparam int TRACKER_MAX = 40;
  localparam int TRACKER_BUILT = 22;
  localparam int RESET_GRACE_EDGES = 6;
  localparam int FABRIC_CLOSE_EDGES = 3;
  localparam int FABRIC_OPEN_EDGES = 3;
  localparam int INIT_MIN_CYCLES = 256;
  localparam int CORE_READ_WAIT_MAX = 16;
  localparam int COUNTER_LAG_MAX = 8;
  localparam int FREE_WAIT_MAX = 400;
  localparam int FREED_HALF_FULL = 8;
  localparam int OP_CREDITS = 12;
  localparam int FREED_WAIT_AGE = 63;
  localparam int PORT_WORDS = 3;
  localparam int LANE_WORDS = 6;
  localparam int REQUEST_PASS_MAX = 7;
  localparam int CARRY_FIRST = 0;
  localparam int CARRY_LAST = 39;

  // register map
  localparam logic [31:0] REG_ID = 32'h00;
  localparam logic [31:0] REG_STATUS = 32'h04;
  localparam logic [31:0] REG_ERRINJ = 32'h08;
  localparam logic [31:0] REG_CNT_WRITES = 32'h10;
  localparam logic [31:0] REG_CNT_ZERO = 32'h14;
  localparam logic [31:0] REG_CNT_DUPLICATE = 32'h18;
  localparam logic [31:0] REG_CNT_UNIQUE = 32'h1C;
  localparam logic [31:0] REG_CNT_FREED = 32'h20;
  localparam logic [31:0] REG_CNT_OVERFLOW = 32'h24;
  localparam logic [31:0] REG_CNT_VERIFY_FAIL = 32'h28;
  localparam logic [31:0] REG_CNT_PARITY = 32'h2C;
  localparam logic [31:0] REG_CNT_STALE = 32'h30;
  localparam logic [31:0] ID_VALUE = 32'h0DDF_0001;

  // signature
  function automatic sig_t rotl35(sig_t value, int amount);
    return (value << amount) | (value >> (35 - amount));
  endfunction

  function automatic sig_t fold(line_t line);
    sig_t folded = '0;
    for (int word = 0; word < 14; word++) begin
      folded ^= line[35*word +: 35];
    end
    folded ^= {13'b0, line[511:490]};
    return folded;
  endfunction

  function automatic sig_t mix(sig_t folded);
    return folded ^ rotl35(folded, 7) ^ rotl35(folded, 19);
  endfunction

  // the mix is multiplication by 1 + x^7 + x^19 modulo x^35 - 1, and this
  // sum of rotations is its inverse
  function automatic sig_t unmix(sig_t signature);
    int rotations[17] = '{1, 4, 5, 7, 8, 10, 11, 14, 15, 17, 20, 21, 22, 23, 26, 28, 34};
    sig_t folded = '0;
    foreach (rotations[index]) begin
      folded ^= rotl35(signature, rotations[index]);
    end
    return folded;
  endfunction

  function automatic sig_t signature_of(line_t line);
    return mix(fold(line));
  endfunction

  function automatic int slice_of(line_t line);
    sig_t signature = signature_of(line);
    return int'(signature[2:0]);
  endfunction

  function automatic sig_t make_signature(int slice, int set, logic [23:0] tag);
    return {tag, set[7:0], slice[2:0]};
  endfunction

  // line builders
  function automatic line_t random_line();
    line_t line;
    for (int word = 0; word < 16; word++) begin
      line[32*word +: 32] = $urandom;
    end
    return line;
  endfunction

  // word 0 enters the fold alone, so flipping it sets the fold to any value
  function automatic line_t line_with_signature(sig_t signature);
    line_t line = random_line();
    line[34:0] ^= fold(line) ^ unmix(signature);
    return line;
  endfunction

  function automatic line_t line_in_set(int slice, int set);
    logic [23:0] tag = 24'($urandom);
    return line_with_signature(make_signature(slice, set, tag));
  endfunction

  function automatic line_t line_in_slice(int slice);
    return line_in_set(slice, $urandom_range(255, 0));
  endfunction

endpackage
