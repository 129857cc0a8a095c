// ----------------------------------------------------------------------------
// dir_way.sv  Tag read, correction and compare of one way
// ----------------------------------------------------------------------------
module dir_way
  import l3_lco_pkg::*;
#(
  parameter int WAY     = 0,
  parameter int FORWARD = WRITE_DEPTH + 3
) (
  input  logic                                  clk,

  // Macro stage
  input  logic                                  access_read,
  input  logic [WORD_BITS-1:0]                  macro_read_data,

  // Correct stage
  input  logic [TAG_BITS-1:0]                   lookup_tag,
  input  logic [TAG_BITS-1:0]                   younger_tag,
  input  logic [FORWARD-1:0]                    forward_match,
  input  logic [FORWARD-1:0][3:0]               forward_way,
  input  logic [FORWARD-1:0][3:0]               forward_state,
  input  logic [FORWARD-1:0][TAG_BITS-1:0]      forward_tag,
  input  logic [FORWARD-1:0]                    forward_equal,
  input  logic [FORWARD-1:0]                    forward_younger_equal,

  // Results for the decide stage
  output logic                                  decide_read,
  output logic                                  decide_usable,
  output logic                                  decide_valid,
  output logic                                  decide_equal,
  output logic                                  decide_younger_equal,
  output logic [3:0]                            decide_state,
  output logic [TAG_BITS-1:0]                   decide_tag,
  output logic                                  decide_corrected,
  output logic                                  decide_uncorrectable
);

  localparam logic [3:0] THIS_WAY = 4'(WAY);

  // ==========================================================================
  // Read register beside the macro
  // ==========================================================================

  logic [WORD_BITS-1:0] read_word;
  logic                 read_valid;

  always_ff @(posedge clk) begin
    read_word  <= macro_read_data;
    read_valid <= access_read;
  end

  // ==========================================================================
  // Correction and compare
  // ==========================================================================

  // The compares start from the raw tag at once. A corrected tag equals
  // the compared one if the raw tag differs from it in no bit and no tag
  // bit is flipped, or in exactly one bit whose code position is the
  // syndrome. Whether the difference is a single bit, and its position,
  // are found beside the syndrome, so the late syndrome meets only a 6-bit
  // compare.
  logic [31:0]         raw_data;
  logic [5:0]          raw_check;
  logic [5:0]          syndrome;
  logic                parity_error;
  logic [31:0]         flip;
  logic [31:0]         read_data;
  logic                flip_in_tag;
  logic                read_equal;
  logic                read_younger_equal;
  logic                read_corrected;
  logic                read_uncorrectable;

  assign raw_data  = read_word[31:0];
  assign raw_check = read_word[37:32];

  assign syndrome     = raw_check ^ ecc_hamming(raw_data);
  assign parity_error = ^read_word;

  always_comb begin
    for (int index = 0; index < 32; index++) begin
      flip[index] = parity_error && syndrome == 6'(ecc_position(index));
    end
  end

  assign read_data   = raw_data ^ flip;
  assign flip_in_tag = parity_error && tag_position(syndrome);

  // Tag bit of each code position
  function automatic logic tag_position(input logic [5:0] position);
    logic found;
    found = 1'b0;
    for (int index = 0; index < TAG_BITS; index++) begin
      found = found || position == 6'(ecc_position(index));
    end
    return found;
  endfunction

  // None, exactly one and the code position of a single set bit, from a
  // balanced tree of pairs
  typedef struct packed {
    logic       any;
    logic       many;
    logic [5:0] code;
  } difference_t;

  function automatic difference_t merge(input difference_t low, input difference_t high);
    difference_t both;
    both.any  = low.any || high.any;
    both.many = low.many || high.many || (low.any && high.any);
    both.code = low.code | high.code;
    return both;
  endfunction

  function automatic difference_t summarize(input logic [TAG_BITS-1:0] difference);
    difference_t level [2 * 32];
    for (int index = 0; index < 32; index++) begin
      logic bit_differs;
      bit_differs       = index < TAG_BITS && difference[index];
      level[32 + index] = {bit_differs, 1'b0, bit_differs ? 6'(ecc_position(index)) : 6'd0};
    end
    for (int node = 31; node >= 1; node--) begin
      level[node] = merge(level[2 * node], level[2 * node + 1]);
    end
    return level[1];
  endfunction

  difference_t lookup_summary;
  difference_t younger_summary;

  assign lookup_summary  = summarize(raw_data[TAG_BITS-1:0] ^ lookup_tag);
  assign younger_summary = summarize(raw_data[TAG_BITS-1:0] ^ younger_tag);

  assign read_equal         = lookup_summary.any
                            ? !lookup_summary.many && parity_error && syndrome == lookup_summary.code
                            : !flip_in_tag;
  assign read_younger_equal = younger_summary.any
                            ? !younger_summary.many && parity_error && syndrome == younger_summary.code
                            : !flip_in_tag;

  // A wrong parity with a syndrome beyond the last code position cannot
  // come from one flipped bit, so it is treated as uncorrectable.
  assign read_corrected     = read_valid && parity_error && syndrome <= 6'd38;
  assign read_uncorrectable = read_valid && (parity_error ? syndrome > 6'd38 : syndrome != 6'd0);

  // ==========================================================================
  // Forwarding of pending tag writes
  // ==========================================================================

  // Entry WRITE_DEPTH is the write decided in the previous cycle, the
  // youngest. Entries below it are queued writes, at most one per set and
  // way and younger than the launched ones; then come the launch stage's
  // write and the access stage's. Set and tag compares come in precomputed.
  logic [FORWARD-1:0]  hit;
  logic [FORWARD-1:0]  chosen;
  logic                forward;
  logic                forward_equal_one;
  logic                forward_younger_one;
  logic [3:0]          forward_state_one;
  logic [TAG_BITS-1:0] forward_tag_one;
  logic                queue_any;

  always_comb begin
    for (int entry = 0; entry < FORWARD; entry++) begin
      hit[entry] = forward_match[entry] && forward_way[entry] == THIS_WAY;
    end
  end

  assign queue_any = hit[WRITE_DEPTH-1:0] != '0;

  always_comb begin
    chosen                  = '0;
    chosen[WRITE_DEPTH]     = hit[WRITE_DEPTH];
    chosen[WRITE_DEPTH-1:0] = hit[WRITE_DEPTH] ? '0 : hit[WRITE_DEPTH-1:0];
    chosen[WRITE_DEPTH + 1] = !hit[WRITE_DEPTH] && !queue_any && hit[WRITE_DEPTH + 1];
    chosen[WRITE_DEPTH + 2] = !hit[WRITE_DEPTH] && !queue_any && !hit[WRITE_DEPTH + 1] && hit[WRITE_DEPTH + 2];
  end

  always_comb begin
    forward_equal_one   = 1'b0;
    forward_younger_one = 1'b0;
    forward_state_one   = '0;
    forward_tag_one     = '0;
    for (int entry = 0; entry < FORWARD; entry++) begin
      forward_equal_one   = forward_equal_one || (chosen[entry] && forward_equal[entry]);
      forward_younger_one = forward_younger_one || (chosen[entry] && forward_younger_equal[entry]);
      forward_state_one   = forward_state_one | (forward_state[entry] & {4{chosen[entry]}});
      forward_tag_one     = forward_tag_one | (forward_tag[entry] & {TAG_BITS{chosen[entry]}});
    end
  end

  assign forward = hit != '0;

  // ==========================================================================
  // Result register
  // ==========================================================================

  logic [3:0] state_one;

  assign state_one = forward ? forward_state_one : read_data[31:28];

  always_ff @(posedge clk) begin
    decide_read          <= read_valid;
    decide_usable        <= read_valid && !(read_uncorrectable && !forward);
    decide_valid         <= state_one[1:0] != COH_I;
    decide_equal         <= forward ? forward_equal_one : read_equal;
    decide_younger_equal <= forward ? forward_younger_one : read_younger_equal;
    decide_state         <= state_one;
    decide_tag           <= forward ? forward_tag_one : read_data[TAG_BITS-1:0];
    decide_corrected     <= read_corrected && !forward;
    decide_uncorrectable <= read_uncorrectable && !forward;
  end

endmodule
