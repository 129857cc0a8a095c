// ----------------------------------------------------------------------------
// l3_lco_pkg.sv  Encodings, operation types and tag check code
// ----------------------------------------------------------------------------
package l3_lco_pkg;

  // ==========================================================================
  // Sizes
  // ==========================================================================

  localparam int WAYS        = 16;
  localparam int SLOTS       = 16;
  localparam int MAX_ENTRIES = 16;
  localparam int LINE_BITS   = 39;
  localparam int SET_BITS    = 11;
  localparam int TAG_BITS    = 28;
  localparam int WORD_BITS   = 39;
  localparam int BEAT_BITS   = 256;
  localparam int WRITE_DEPTH = 6;
  localparam int WRITE_CREDITS = 8;
  localparam int RESPONSE_PLACES = 8;
  localparam int HOLD_BEATS  = 4;

  // ==========================================================================
  // Line state
  // ==========================================================================

  localparam logic [1:0] COH_I = 2'd0;
  localparam logic [1:0] COH_S = 2'd1;
  localparam logic [1:0] COH_E = 2'd2;
  localparam logic [1:0] COH_M = 2'd3;

  localparam int STATE_LATERAL_COPY   = 2;
  localparam int STATE_LATERAL_SOURCE = 3;

  localparam logic [3:0] STATE_INVALID = 4'd0;

  // ==========================================================================
  // Core commands and results
  // ==========================================================================

  localparam logic [1:0] CMD_READ      = 2'd0;
  localparam logic [1:0] CMD_READ_EXCL = 2'd1;
  localparam logic [1:0] CMD_INSTALL   = 2'd2;
  localparam logic [1:0] CMD_PROBE     = 2'd3;

  localparam logic [2:0] RESULT_MISS      = 3'd0;
  localparam logic [2:0] RESULT_HIT       = 3'd1;
  localparam logic [2:0] RESULT_RETRY     = 3'd2;
  localparam logic [2:0] RESULT_ERROR     = 3'd3;
  localparam logic [2:0] RESULT_INSTALLED = 3'd4;

  // ==========================================================================
  // Snoop types and results
  // ==========================================================================

  localparam logic [1:0] SNOOP_READ      = 2'd0;
  localparam logic [1:0] SNOOP_READ_EXCL = 2'd1;
  localparam logic [1:0] SNOOP_KILL      = 2'd2;
  localparam logic [1:0] SNOOP_PROBE     = 2'd3;

  localparam logic [2:0] SNOOP_MISS        = 3'd0;
  localparam logic [2:0] SNOOP_HIT_CLEAN   = 3'd1;
  localparam logic [2:0] SNOOP_HIT_DATA    = 3'd2;
  localparam logic [2:0] SNOOP_BUFFER_DATA = 3'd3;
  localparam logic [2:0] SNOOP_RETRY       = 3'd4;
  localparam logic [2:0] SNOOP_ERROR       = 3'd5;

  // ==========================================================================
  // Castout messages
  // ==========================================================================

  localparam logic [1:0] CLASS_REQ  = 2'd0;
  localparam logic [1:0] CLASS_RSP  = 2'd1;
  localparam logic [1:0] CLASS_DATA = 2'd2;

  localparam logic [2:0] REQ_CO_REQ     = 3'd0;
  localparam logic [2:0] REQ_RELEASE    = 3'd1;
  localparam logic [2:0] RSP_ACCEPT     = 3'd0;
  localparam logic [2:0] RSP_REFUSE     = 3'd1;
  localparam logic [2:0] RSP_COMPLETE   = 3'd2;
  localparam logic [2:0] DATA_CO_DATA   = 3'd0;
  localparam logic [2:0] DATA_SNOOP     = 3'd1;

  localparam logic [4:0] TARGET_MEMORY = 5'd16;
  localparam logic [4:0] TARGET_FABRIC = 5'd31;

  // Castouts that an inbound slot sends to memory use ids 16 to 31
  localparam int ID_SLOT_BIT = 4;

  // ==========================================================================
  // Directory operations
  // ==========================================================================

  localparam logic [2:0] OP_SNOOP     = 3'd0;
  localparam logic [2:0] OP_CORE      = 3'd1;
  localparam logic [2:0] OP_INSTALL   = 3'd2;
  localparam logic [2:0] OP_REINSTALL = 3'd3;
  localparam logic [2:0] OP_WRITE     = 3'd4;

  // Source is the inbound slot of an install, the castout entry of a
  // reinstall and the way of a queued tag write, which carries {tag, set}
  // in addr
  typedef struct packed {
    logic                 valid;
    logic [2:0]           kind;
    logic [1:0]           cmd;
    logic [5:0]           id;
    logic [3:0]           source;
    logic [3:0]           state;
    logic [LINE_BITS-1:0] addr;
  } dir_op_t;

  typedef struct packed {
    logic                 valid;
    logic [3:0]           way;
    logic [3:0]           state;
    logic [LINE_BITS-1:0] addr;
  } tag_write_t;

  // Outcome of an install or reinstall at the decide stage
  localparam logic [1:0] INSTALL_DONE    = 2'd0;
  localparam logic [1:0] INSTALL_RETRY   = 2'd1;
  localparam logic [1:0] INSTALL_NO_WAY  = 2'd2;
  localparam logic [1:0] INSTALL_NOTHING = 2'd3;

  // ==========================================================================
  // Priority encoding
  // ==========================================================================

  function automatic logic [3:0] first_of_four(input logic [3:0] bits);
    return {bits[3] && bits[2:0] == '0, bits[2] && bits[1:0] == '0, bits[1] && !bits[0], bits[0]};
  endfunction

  // Lowest set bit of 16, in two levels of four to keep it shallow
  function automatic logic [15:0] first_one(input logic [15:0] bits);
    logic [3:0]  group_any;
    logic [3:0]  group_first;
    logic [15:0] result;
    for (int group = 0; group < 4; group++) begin
      group_any[group] = bits[4 * group +: 4] != '0;
    end
    group_first = first_of_four(group_any);
    for (int group = 0; group < 4; group++) begin
      result[4 * group +: 4] = first_of_four(bits[4 * group +: 4]) & {4{group_first[group]}};
    end
    return result;
  endfunction

  // Line address and set of the one requester marked in a one-hot vector
  function automatic logic [LINE_BITS-1:0] select_line(input logic [15:0][LINE_BITS-1:0] lines,
                                                       input logic [15:0]                one_hot);
    logic [LINE_BITS-1:0] line;
    line = '0;
    for (int position = 0; position < 16; position++) begin
      line = line | (lines[position] & {LINE_BITS{one_hot[position]}});
    end
    return line;
  endfunction

  function automatic logic [SET_BITS-1:0] select_set(input logic [15:0][SET_BITS-1:0] sets,
                                                     input logic [15:0]               one_hot);
    logic [SET_BITS-1:0] set;
    set = '0;
    for (int position = 0; position < 16; position++) begin
      set = set | (sets[position] & {SET_BITS{one_hot[position]}});
    end
    return set;
  endfunction

  function automatic logic [3:0] index_of(input logic [15:0] one_hot);
    logic [3:0] index;
    index = '0;
    for (int position = 0; position < 16; position++) begin
      if (one_hot[position]) begin
        index = index | 4'(position);
      end
    end
    return index;
  endfunction

  // ==========================================================================
  // Pseudo-LRU update
  // ==========================================================================

  // Every node on the touched way's path points away from it. Result is
  // {bits, mask}, 15 each, in the node numbering of plru_tree.
  function automatic logic [29:0] plru_touch(input logic [15:0] touch);
    logic [14:0] bits;
    logic [14:0] mask;
    bits = '0;
    mask = '0;
    for (int way = 0; way < 16; way++) begin
      for (int level = 0; level < 4; level++) begin
        logic [3:0] node;
        node = 4'((1 << level) - 1 + (way >> (4 - level)));
        if (touch[way]) begin
          mask[node] = 1'b1;
          bits[node] = ((way >> (3 - level)) & 1) == 0;
        end
      end
    end
    return {bits, mask};
  endfunction

  // ==========================================================================
  // Tag check code
  // ==========================================================================

  // Code position of data bit index: the index-th integer from 3 upward
  // that is not a power of two
  function automatic int ecc_position(input int index);
    int count;
    int position;
    count    = 0;
    position = 0;
    for (int candidate = 3; candidate < 40; candidate++) begin
      if ((candidate & (candidate - 1)) != 0) begin
        if (count == index) begin
          position = candidate;
        end
        count++;
      end
    end
    return position;
  endfunction

  // Data bits covered by Hamming check bit check
  function automatic logic [31:0] ecc_mask(input int check);
    logic [31:0] mask;
    for (int index = 0; index < 32; index++) begin
      mask[index] = ((ecc_position(index) >> check) & 1) == 1;
    end
    return mask;
  endfunction

  localparam logic [31:0] ECC_MASK_0 = ecc_mask(0);
  localparam logic [31:0] ECC_MASK_1 = ecc_mask(1);
  localparam logic [31:0] ECC_MASK_2 = ecc_mask(2);
  localparam logic [31:0] ECC_MASK_3 = ecc_mask(3);
  localparam logic [31:0] ECC_MASK_4 = ecc_mask(4);
  localparam logic [31:0] ECC_MASK_5 = ecc_mask(5);

  function automatic logic [5:0] ecc_hamming(input logic [31:0] data);
    logic [5:0] check;
    check[0] = ^(data & ECC_MASK_0);
    check[1] = ^(data & ECC_MASK_1);
    check[2] = ^(data & ECC_MASK_2);
    check[3] = ^(data & ECC_MASK_3);
    check[4] = ^(data & ECC_MASK_4);
    check[5] = ^(data & ECC_MASK_5);
    return check;
  endfunction

  // Seven check bits of 32 data bits {state, tag}
  function automatic logic [6:0] ecc_check(input logic [31:0] data);
    logic [5:0] hamming;
    hamming = ecc_hamming(data);
    return {^{data, hamming}, hamming};
  endfunction

endpackage
