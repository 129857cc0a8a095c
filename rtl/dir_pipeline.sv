// ----------------------------------------------------------------------------
// dir_pipeline.sv  Launch, macro, correct and decide stages
// ----------------------------------------------------------------------------
module dir_pipeline
  import l3_lco_pkg::*;
#(
  parameter int TRACKER_ENTRIES = 16
) (
  input  logic                                  clk,
  input  logic                                  rst_n,
  output logic                                  init_done,

  // Register fields
  input  logic [15:0]                           way_disable,
  input  logic                                  lco_tx_enable,
  input  logic [15:0]                           err_inject_ways,
  input  logic [5:0]                            err_inject_bit0,
  input  logic [5:0]                            err_inject_bit1,
  input  logic                                  err_inject_double,
  input  logic                                  err_inject_armed,
  output logic                                  err_inject_done,

  // Grant from the arbitrate stage
  input  dir_op_t                               grant_op,
  input  logic [MAX_ENTRIES-1:0]                grant_entry_match,
  input  logic [SLOTS-1:0]                      grant_slot_match,

  // Tag write queue
  output logic                                  write_head_valid,
  output logic [3:0]                            write_head_way,
  output logic [3:0]                            write_head_state,
  output logic [LINE_BITS-1:0]                  write_head_addr,
  output logic [6:0]                            write_head_check,
  input  logic [6:0]                            grant_check,
  input  logic                                  write_grant,
  output logic                                  write_return,

  // Castout entries
  input  logic [MAX_ENTRIES-1:0]                entry_live,
  input  logic [MAX_ENTRIES-1:0]                entry_held,
  input  logic [MAX_ENTRIES-1:0]                entry_data_left,
  input  logic [MAX_ENTRIES-1:0]                entry_cancelled,
  input  logic [MAX_ENTRIES-1:0][3:0]           entry_state,
  input  logic [MAX_ENTRIES-1:0][SET_BITS-1:0]  entry_set,
  input  logic [MAX_ENTRIES-1:0][15:0]          entry_busy_ways,
  input  logic [MAX_ENTRIES-1:0]                entry_freed,
  input  logic [3:0]                            entry_next,

  // Inbound slots
  input  logic [SLOTS-1:0]                      slot_busy,
  input  logic [SLOTS-1:0]                      slot_owner,
  input  logic [SLOTS-1:0]                      slot_writing,
  input  logic [SLOTS-1:0][3:0]                 slot_way,
  input  logic [SLOTS-1:0][SET_BITS-1:0]        slot_set,
  input  logic [SLOTS-1:0]                      slot_freed,

  // Castout target
  input  logic                                  peer_valid,
  input  logic [3:0]                            peer_region,
  output logic                                  peer_taken,

  // Decide stage commands to the trackers, applied a cycle later
  output logic                                  alloc_valid,
  output logic [MAX_ENTRIES-1:0]                alloc_entries,
  output logic [LINE_BITS-1:0]                  alloc_addr,
  output logic [3:0]                            alloc_way,
  output logic [3:0]                            alloc_state,
  output logic [4:0]                            alloc_target,
  output logic [MAX_ENTRIES-1:0]                snoop_update_entries,
  output logic [3:0]                            snoop_update_state,
  output logic                                  snoop_data_valid,
  output logic [5:0]                            snoop_data_id,
  output logic [MAX_ENTRIES-1:0]                cancel_entries,
  output logic                                  install_result_valid,
  output logic                                  reinstall_result_valid,
  output logic [15:0]                           result_sources,
  output logic [MAX_ENTRIES-1:0]                reinstall_copies,
  output logic [MAX_ENTRIES-1:0]                reinstall_to_memory,
  output logic [MAX_ENTRIES-1:0]                reinstall_ends,
  output logic [SLOTS-1:0]                      install_copies,
  output logic [SLOTS-1:0]                      install_drops,
  output logic [1:0]                            result_outcome,
  output logic [3:0]                            result_source,
  output logic [SET_BITS-1:0]                   result_set,
  output logic [3:0]                            result_way,
  output logic                                  result_wait,
  output logic [3:0]                            result_wait_entry,
  output logic [MAX_ENTRIES-1:0]                decide_entry_match,
  output logic [MAX_ENTRIES-1:0]                coming_entry_match,
  output logic                                  entry_release,

  // Responses
  output logic                                  snoop_resp_valid,
  output logic [5:0]                            snoop_resp_id,
  output logic [2:0]                            snoop_resp_result,
  output logic [3:0]                            snoop_resp_way,
  output logic                                  core_resp_valid,
  output logic [5:0]                            core_resp_id,
  output logic [2:0]                            core_resp_result,
  output logic [3:0]                            core_resp_way,
  output logic [3:0]                            core_resp_state,
  output logic                                  core_resp_wait,
  output logic [3:0]                            core_resp_wait_entry,

  // Tag errors
  output logic [15:0]                           way_disable_set,
  output logic [15:0]                           ecc_corrected_ways,
  output logic [15:0]                           ecc_uncorrectable_ways
);

  localparam logic [MAX_ENTRIES-1:0] ENTRY_MASK = MAX_ENTRIES'((33'd1 << TRACKER_ENTRIES) - 33'd1);

  // ==========================================================================
  // Helpers
  // ==========================================================================

  function automatic logic [15:0] decode(input logic [3:0] index);
    return 16'd1 << index;
  endfunction

  // Operations that look the set up, as opposed to queued writes
  function automatic logic is_lookup(input logic valid, input logic [2:0] kind);
    return valid && kind != OP_WRITE;
  endfunction

  // Operations that may choose a victim
  function automatic logic is_placing(input logic valid, input logic [2:0] kind, input logic [1:0] cmd);
    return valid && (kind == OP_INSTALL || kind == OP_REINSTALL || (kind == OP_CORE && cmd == CMD_INSTALL));
  endfunction

  // ==========================================================================
  // Initialization
  // ==========================================================================

  // After reset every set of every way is written with an invalid entry,
  // whose check bits are all zero, and every LRU word is cleared.
  logic                init_active;
  logic [SET_BITS-1:0] init_set;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_active <= 1'b1;
      init_set    <= '0;
    end else if (init_active) begin
      init_set <= init_set + SET_BITS'(1);
      if (init_set == '1) begin
        init_active <= 1'b0;
      end
    end
  end

  assign init_done = !init_active;

  // ==========================================================================
  // Stage registers
  // ==========================================================================

  dir_op_t                  launch_op;
  dir_op_t                  access_op;
  dir_op_t                  correct_op;
  dir_op_t                  decide_op;
  logic [MAX_ENTRIES-1:0]   launch_entry_match;
  logic [MAX_ENTRIES-1:0]   access_entry_match;
  logic [MAX_ENTRIES-1:0]   correct_entry_match;
  logic [MAX_ENTRIES-1:0]   decide_entry_match_q;
  logic [SLOTS-1:0]         launch_slot_match;
  logic [SLOTS-1:0]         access_slot_match;
  logic [SLOTS-1:0]         correct_slot_match;
  logic [SLOTS-1:0]         decide_slot_match;
  logic [15:0]              access_read;

  // Write decided in the previous cycle
  logic                  last_write_valid;
  logic [15:0]           last_write_one_hot;
  logic [3:0]            last_write_way;
  logic [SET_BITS-1:0]   last_write_set;
  logic [3:0]            last_write_state;
  logic                  last_write_new_tag;
  logic                  last_write_busy;
  logic [TAG_BITS-1:0]   last_write_tag;

  // Allocation of the previous decide cycle, compared with the younger
  // operations that its own correct stage could not see
  logic                     last_alloc_valid;
  logic [MAX_ENTRIES-1:0]   last_alloc_one_hot;
  logic [LINE_BITS-1:0]     last_alloc_addr;
  logic [MAX_ENTRIES-1:0]   alloc_add_launch;
  logic [MAX_ENTRIES-1:0]   alloc_add_access;
  logic [MAX_ENTRIES-1:0]   alloc_add_correct;
  logic                     alloc_younger;
  logic [MAX_ENTRIES-1:0]   decide_entry_found;

  assign alloc_add_launch  = launch_op.addr == last_alloc_addr ? last_alloc_one_hot : '0;
  assign alloc_add_access  = access_op.addr == last_alloc_addr ? last_alloc_one_hot : '0;
  assign alloc_add_correct = correct_op.addr == last_alloc_addr ? last_alloc_one_hot : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      launch_op.valid  <= 1'b0;
      access_op.valid  <= 1'b0;
      correct_op.valid <= 1'b0;
      decide_op.valid  <= 1'b0;
    end else begin
      launch_op.valid  <= grant_op.valid;
      access_op.valid  <= launch_op.valid;
      correct_op.valid <= access_op.valid;
      decide_op.valid  <= correct_op.valid;
    end
  end

  always_ff @(posedge clk) begin
    launch_op.kind    <= grant_op.kind;
    launch_op.cmd     <= grant_op.cmd;
    launch_op.id      <= grant_op.id;
    launch_op.source  <= grant_op.source;
    launch_op.state   <= grant_op.state;
    launch_op.addr    <= grant_op.addr;
    access_op.kind    <= launch_op.kind;
    access_op.cmd     <= launch_op.cmd;
    access_op.id      <= launch_op.id;
    access_op.source  <= launch_op.source;
    access_op.state   <= launch_op.state;
    access_op.addr    <= launch_op.addr;
    correct_op.kind   <= access_op.kind;
    correct_op.cmd    <= access_op.cmd;
    correct_op.id     <= access_op.id;
    correct_op.source <= access_op.source;
    correct_op.state  <= access_op.state;
    correct_op.addr   <= access_op.addr;
    decide_op.kind    <= correct_op.kind;
    decide_op.cmd     <= correct_op.cmd;
    decide_op.id      <= correct_op.id;
    decide_op.source  <= correct_op.source;
    decide_op.state   <= correct_op.state;
    decide_op.addr    <= correct_op.addr;
  end

  // Match vectors lose the entries and slots freed on the way
  always_ff @(posedge clk) begin
    launch_entry_match   <= grant_entry_match & ~entry_freed;
    access_entry_match   <= (launch_entry_match | alloc_add_launch) & ~entry_freed;
    correct_entry_match  <= (access_entry_match | alloc_add_access) & ~entry_freed;
    decide_entry_match_q <= (correct_entry_match | alloc_add_correct) & ~entry_freed;
    launch_slot_match    <= grant_slot_match & ~slot_freed;
    access_slot_match    <= launch_slot_match & ~slot_freed;
    correct_slot_match   <= access_slot_match & ~slot_freed;
    decide_slot_match    <= correct_slot_match & ~slot_freed;
  end

  assign decide_entry_match = decide_entry_match_q;
  assign coming_entry_match = correct_entry_match;

  // The entries that the operation will find at decide are taken here from
  // the trackers' view of this cycle. What can still change before decide
  // is applied there from registers: an entry whose line is no longer held,
  // a snoop command that invalidates it, a reinstall that ends it, and the
  // allocation of the operation just ahead.
  always_ff @(posedge clk) begin
    for (int entry = 0; entry < MAX_ENTRIES; entry++) begin
      decide_entry_found[entry] <= (correct_entry_match[entry] || alloc_add_correct[entry]) && !entry_freed[entry]
                               && entry_live[entry] && 2'(entry_state[entry]) != COH_I;
    end
  end

  // ==========================================================================
  // Launch stage: tag macro inputs
  // ==========================================================================

  logic [15:0]          tag_enable;
  logic [15:0]          tag_write;
  logic [SET_BITS-1:0]  tag_addr;
  logic [WORD_BITS-1:0] tag_write_data;
  logic [15:0]          launch_read;

  always_comb begin
    for (int way = 0; way < WAYS; way++) begin
      launch_read[way] = is_lookup(launch_op.valid, launch_op.kind) && !way_disable[way];
      tag_write[way]   = init_active
                      || (launch_op.valid && launch_op.kind == OP_WRITE && launch_op.source == 4'(way));
      tag_enable[way]  = tag_write[way] || launch_read[way];
    end
  end

  // Error injection flips bits of the first queued write to a selected way,
  // after the check bits are computed
  logic                 inject;
  logic [WORD_BITS-1:0] inject_flip;

  assign inject      = err_inject_armed && !init_active && launch_op.valid && launch_op.kind == OP_WRITE
                    && err_inject_ways[launch_op.source];
  assign inject_flip = (WORD_BITS'(1) << err_inject_bit0) | (err_inject_double ? WORD_BITS'(1) << err_inject_bit1 : '0);

  assign err_inject_done = inject;

  assign tag_addr       = init_active ? init_set : launch_op.addr[SET_BITS-1:0];
  // A queued write carries its check bits from the queue, so the launch
  // stage only selects the word
  logic [6:0] launch_check;

  always_ff @(posedge clk) begin
    launch_check <= grant_check;
  end

  assign tag_write_data = init_active ? '0
                        : {launch_check, launch_op.state, launch_op.addr[LINE_BITS-1:SET_BITS]} ^ (inject ? inject_flip : '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_read <= '0;
    end else begin
      access_read <= launch_read;
    end
  end

  // ==========================================================================
  // Tag write queue and forwarding
  // ==========================================================================

  localparam int FORWARD = WRITE_DEPTH + 3;

  logic                                 queue_write_valid;
  logic                                 last_write_match;
  logic                                 write_added;
  logic                                 last_release;
  logic [3:0]                           queue_write_way;
  logic [3:0]                           queue_write_state;
  logic [LINE_BITS-1:0]                 queue_write_addr;
  logic [6:0]                           queue_write_check;
  tag_write_t [WRITE_DEPTH-1:0]         queue_entries;
  logic [WRITE_DEPTH-1:0]               queue_free;
  logic [WRITE_DEPTH-1:0]               queue_set_match;
  logic [FORWARD-1:0]                   forward_match;
  logic [FORWARD-1:0][3:0]              forward_way;
  logic [FORWARD-1:0][3:0]              forward_state;
  logic [FORWARD-1:0][TAG_BITS-1:0]     forward_tag;
  logic [FORWARD-1:0]                   forward_equal;
  logic [FORWARD-1:0]                   forward_younger_equal;

  tag_write_queue u_write_queue (
    .clk          (clk),
    .rst_n        (rst_n),
    .write_valid  (queue_write_valid),
    .write_way    (queue_write_way),
    .write_one_hot (last_write_one_hot),
    .write_state  (queue_write_state),
    .write_addr   (queue_write_addr),
    .write_check  (queue_write_check),
    .head_valid   (write_head_valid),
    .head_way     (write_head_way),
    .head_state   (write_head_state),
    .head_addr    (write_head_addr),
    .head_check   (write_head_check),
    .head_grant   (write_grant),
    .entries      (queue_entries),
    .free_one_hot (queue_free),
    .write_added  (write_added)
  );

  // Set compares against the queue are made one stage early: the free entry
  // receives the decide stage's write at the end of this cycle.
  always_ff @(posedge clk) begin
    for (int entry = 0; entry < WRITE_DEPTH; entry++) begin
      queue_set_match[entry] <= queue_free[entry]
                              ? last_write_set == access_op.addr[SET_BITS-1:0]
                              : queue_entries[entry].addr[SET_BITS-1:0] == access_op.addr[SET_BITS-1:0];
    end
    last_write_match <= decide_op.addr[SET_BITS-1:0] == access_op.addr[SET_BITS-1:0];
  end

  always_comb begin
    for (int entry = 0; entry < WRITE_DEPTH; entry++) begin
      forward_match[entry] = queue_set_match[entry] && queue_entries[entry].valid;
      forward_way[entry]   = queue_entries[entry].way;
      forward_state[entry] = queue_entries[entry].state;
      forward_tag[entry]   = queue_entries[entry].addr[LINE_BITS-1:SET_BITS];
    end
    forward_match[WRITE_DEPTH]     = last_write_valid && last_write_match;
    forward_way[WRITE_DEPTH]       = last_write_way;
    forward_state[WRITE_DEPTH]     = last_write_state;
    forward_tag[WRITE_DEPTH]       = last_write_tag;
    forward_match[WRITE_DEPTH + 1] = launch_op.valid && launch_op.kind == OP_WRITE
                                  && launch_op.addr[SET_BITS-1:0] == correct_op.addr[SET_BITS-1:0];
    forward_way[WRITE_DEPTH + 1]   = launch_op.source;
    forward_state[WRITE_DEPTH + 1] = launch_op.state;
    forward_tag[WRITE_DEPTH + 1]   = launch_op.addr[LINE_BITS-1:SET_BITS];
    forward_match[WRITE_DEPTH + 2] = access_op.valid && access_op.kind == OP_WRITE
                                  && access_op.addr[SET_BITS-1:0] == correct_op.addr[SET_BITS-1:0];
    forward_way[WRITE_DEPTH + 2]   = access_op.source;
    forward_state[WRITE_DEPTH + 2] = access_op.state;
    forward_tag[WRITE_DEPTH + 2]   = access_op.addr[LINE_BITS-1:SET_BITS];
    for (int entry = 0; entry < FORWARD; entry++) begin
      forward_equal[entry]         = forward_tag[entry] == correct_op.addr[LINE_BITS-1:SET_BITS];
      forward_younger_equal[entry] = forward_tag[entry] == access_op.addr[LINE_BITS-1:SET_BITS];
    end
  end

  // ==========================================================================
  // Ways
  // ==========================================================================

  logic [15:0]                 way_read;
  logic [15:0]                 way_usable;
  logic [15:0]                 way_valid;
  logic [15:0]                 way_equal;
  logic [15:0]                 way_younger_equal;
  logic [15:0][3:0]            way_state;
  logic [15:0][TAG_BITS-1:0]   way_tag;
  logic [15:0]                 way_corrected;
  logic [15:0]                 way_uncorrectable;

  for (genvar w = 0; w < WAYS; w++) begin : gen_way
    logic [WORD_BITS-1:0] read_data;

    sram_tag u_tag (
      .clk          (clk),
      .chip_enable  (tag_enable[w]),
      .write_enable (tag_write[w]),
      .addr         (tag_addr),
      .write_data   (tag_write_data),
      .read_data    (read_data)
    );

    dir_way #(
      .WAY     (w),
      .FORWARD (FORWARD)
    ) u_way (
      .clk                   (clk),
      .access_read           (access_read[w]),
      .macro_read_data       (read_data),
      .lookup_tag            (correct_op.addr[LINE_BITS-1:SET_BITS]),
      .younger_tag           (access_op.addr[LINE_BITS-1:SET_BITS]),
      .forward_match         (forward_match),
      .forward_way           (forward_way),
      .forward_state         (forward_state),
      .forward_tag           (forward_tag),
      .forward_equal         (forward_equal),
      .forward_younger_equal (forward_younger_equal),
      .decide_read           (way_read[w]),
      .decide_usable         (way_usable[w]),
      .decide_valid          (way_valid[w]),
      .decide_equal          (way_equal[w]),
      .decide_younger_equal  (way_younger_equal[w]),
      .decide_state          (way_state[w]),
      .decide_tag            (way_tag[w]),
      .decide_corrected      (way_corrected[w]),
      .decide_uncorrectable  (way_uncorrectable[w])
    );
  end

  // ==========================================================================
  // Pseudo-LRU
  // ==========================================================================

  // Sets interleave over the four macros by set[1:0]; a word holds four sets
  // of 15 bits at 16-bit spacing, chosen by set[10:9], at address set[8:2].
  logic                 lru_update_valid;
  logic [SET_BITS-1:0]  lru_update_set;
  logic [14:0]          lru_update_bits;
  logic [14:0]          lru_update_mask;
  logic                 lru_older_valid;
  logic [SET_BITS-1:0]  lru_older_set;
  logic [14:0]          lru_older_bits;
  logic [14:0]          lru_older_mask;
  logic [3:0][63:0]     lru_read_data;
  logic [63:0]          lru_word;
  logic [14:0]          lru_field;
  logic [14:0]          lru_correct;
  logic [14:0]          decide_lru;

  for (genvar m = 0; m < 4; m++) begin : gen_lru
    logic        read_enable;
    logic        write_enable;
    logic [63:0] write_data;
    logic [63:0] write_mask;

    assign read_enable  = is_placing(access_op.valid, access_op.kind, access_op.cmd) && access_op.addr[1:0] == 2'(m);
    assign write_enable = (init_active && init_set < SET_BITS'(128))
                       || (lru_update_valid && lru_update_set[1:0] == 2'(m));
    assign write_data   = init_active ? '0 : 64'({1'b0, lru_update_bits}) << {lru_update_set[10:9], 4'd0};
    assign write_mask   = init_active ? '1 : 64'({1'b0, lru_update_mask}) << {lru_update_set[10:9], 4'd0};

    sram_lru u_lru (
      .clk          (clk),
      .read_enable  (read_enable),
      .read_addr    (access_op.addr[8:2]),
      .read_data    (lru_read_data[m]),
      .write_enable (write_enable),
      .write_addr   (init_active ? init_set[6:0] : lru_update_set[8:2]),
      .write_data   (write_data),
      .write_mask   (write_mask)
    );
  end

  // The macro read in the access stage misses the updates of the three
  // decide cycles before this one. The two older ones are applied here, in
  // order, and the newest at the start of the decide stage.
  assign lru_word  = lru_read_data[correct_op.addr[1:0]];
  assign lru_field = lru_word[{correct_op.addr[10:9], 4'd0} +: 15];

  always_comb begin
    lru_correct = lru_field;
    if (lru_older_valid && lru_older_set == correct_op.addr[SET_BITS-1:0]) begin
      lru_correct = (lru_correct & ~lru_older_mask) | (lru_older_bits & lru_older_mask);
    end
    if (lru_update_valid && lru_update_set == correct_op.addr[SET_BITS-1:0]) begin
      lru_correct = (lru_correct & ~lru_update_mask) | (lru_update_bits & lru_update_mask);
    end
  end

  // ==========================================================================
  // Correct stage precomputation for the decide stage
  // ==========================================================================

  logic                          decide_same_set_prev;
  logic                          decide_tag_equal_prev;
  logic                          decide_younger_same_set;
  logic                          decide_younger_tag_prev;
  logic [15:0]                   correct_busy;
  logic [15:0]                   decide_busy;

  // Ways with a pending victim read or install in this set. An entry or
  // slot that becomes busy in the decide cycle just ahead belongs to the
  // previous operation, whose way the decide stage adds itself.
  always_comb begin
    correct_busy = '0;
    for (int entry = 0; entry < MAX_ENTRIES; entry++) begin
      if (entry_set[entry] == correct_op.addr[SET_BITS-1:0]) begin
        correct_busy = correct_busy | entry_busy_ways[entry];
      end
    end
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (slot_writing[slot] && slot_set[slot] == correct_op.addr[SET_BITS-1:0]) begin
        correct_busy = correct_busy | decode(slot_way[slot]);
      end
    end
  end

  always_ff @(posedge clk) begin
    decide_lru              <= lru_correct;
    decide_same_set_prev    <= correct_op.addr[SET_BITS-1:0] == decide_op.addr[SET_BITS-1:0];
    decide_tag_equal_prev   <= correct_op.addr[LINE_BITS-1:SET_BITS] == decide_op.addr[LINE_BITS-1:SET_BITS];
    decide_younger_same_set <= correct_op.addr[SET_BITS-1:0] == access_op.addr[SET_BITS-1:0];
    decide_younger_tag_prev <= access_op.addr[LINE_BITS-1:SET_BITS] == decide_op.addr[LINE_BITS-1:SET_BITS];
    decide_busy             <= correct_busy;
  end

  // ==========================================================================
  // Decide stage: the way view
  // ==========================================================================

  // The write decided in the previous cycle reached neither the macro nor
  // the forwarding at this operation's correct stage, so its way is patched
  // here from the registered write. A hit always carries the operation's
  // own tag, so the tag itself is needed only for the write-back of a
  // corrected word, which is never patched with a new tag.
  logic                  patch;
  logic [15:0]           patch_way;
  logic                  last_write_keeps;
  logic [15:0][3:0]      view_state;
  logic [15:0]           view_corrected;
  logic [15:0]           view_uncorrectable;
  logic [15:0]           usable;
  logic [15:0]           hit_ways;
  logic                  patch_hit;

  assign patch            = last_write_valid && decide_same_set_prev;
  assign patch_way        = patch ? last_write_one_hot : '0;
  assign last_write_keeps = last_write_state[1:0] != COH_I;
  assign patch_hit        = last_write_keeps && (last_write_new_tag ? decide_tag_equal_prev : 1'b1);

  // Usability comes registered from the ways. A write never targets a way
  // that this operation would find uncorrectable, so usability needs no
  // patch.
  always_comb begin
    for (int way = 0; way < WAYS; way++) begin
      usable[way]             = way_usable[way] && !way_disable[way];
      view_state[way]         = patch_way[way] ? last_write_state : way_state[way];
      view_corrected[way]     = way_corrected[way] && way_read[way] && !way_disable[way] && !patch_way[way];
      view_uncorrectable[way] = way_uncorrectable[way] && way_read[way] && !way_disable[way] && !patch_way[way];
      hit_ways[way]           = usable[way] && (patch_way[way] ? patch_hit && (last_write_new_tag || way_equal[way])
                                                               : way_equal[way] && way_valid[way]);
    end
  end

  logic [15:0]  hit_one_hot;
  logic         hit_any;
  logic [3:0]   hit_way;
  logic [3:0]   hit_state;
  logic         hit_modified;
  logic         hit_exclusive;
  logic         error_any;
  logic         all_disabled;
  logic         any_usable;

  assign hit_one_hot   = first_one(hit_ways);
  assign hit_any       = hit_ways != '0;
  assign hit_way       = index_of(hit_one_hot);
  assign error_any     = view_uncorrectable != '0;
  assign all_disabled  = way_disable == '1;
  assign any_usable    = usable != '0;
  assign hit_modified  = hit_state[1:0] == COH_M;
  assign hit_exclusive = hit_state[1:0] == COH_E;

  always_comb begin
    hit_state = '0;
    for (int way = 0; way < WAYS; way++) begin
      hit_state = hit_state | (view_state[way] & {4{hit_one_hot[way]}});
    end
  end

  // ==========================================================================
  // Decide stage: castout entries and inbound slots
  // ==========================================================================

  logic [MAX_ENTRIES-1:0] entry_hits;
  logic                   entry_any;
  logic [3:0]             entry_match_state;
  logic                   entry_match_left;
  logic                   entry_match_cancelled;
  logic                   entry_modified;
  logic                   slot_any_busy;
  logic                   slot_any_owner;

  always_comb begin
    for (int entry = 0; entry < MAX_ENTRIES; entry++) begin
      entry_hits[entry] = (decide_entry_found[entry] && entry_held[entry] && !reinstall_ends[entry]
                           && !(snoop_update_entries[entry] && snoop_update_state[1:0] == COH_I))
                       || (alloc_younger && last_alloc_one_hot[entry]);
    end
  end

  // The hits are used without a priority encoder. Two live entries for one
  // line would need the line to return from a peer before this region's
  // castout of it completes; a snoop or cancel would then act on both.
  assign entry_any     = entry_hits != '0;

  always_comb begin
    entry_match_state     = '0;
    entry_match_left      = 1'b0;
    entry_match_cancelled = 1'b0;
    for (int entry = 0; entry < MAX_ENTRIES; entry++) begin
      entry_match_state     = entry_match_state | (entry_state[entry] & {4{entry_hits[entry]}});
      entry_match_left      = entry_match_left || (entry_hits[entry] && entry_data_left[entry]);
      entry_match_cancelled = entry_match_cancelled || (entry_hits[entry] && entry_cancelled[entry]);
    end
  end

  assign entry_modified = entry_match_state[1:0] == COH_M;
  assign slot_any_busy  = (decide_slot_match & slot_busy) != '0;
  assign slot_any_owner = (decide_slot_match & slot_owner) != '0;

  // ==========================================================================
  // Decide stage: victim
  // ==========================================================================

  // Ways whose victim read or install data is still pending are never
  // chosen again.
  logic [15:0]  patch_busy;
  logic [15:0]  patch_free;
  logic [15:0]  choice_valid;
  logic [15:0][3:0] choice_state;
  logic [15:0][TAG_BITS-1:0] choice_tag;
  logic [15:0]  choice_younger_equal;
  logic [15:0]  candidates;
  logic [15:0]  invalid_candidates;
  logic         invalid_any;
  logic [15:0]  plru_victim;
  logic [15:0]  victim_one_hot;
  logic         victim_found;
  logic [3:0]   victim_way;
  logic [3:0]   victim_state;
  logic [TAG_BITS-1:0] victim_tag;
  logic [14:0]  lru_view;

  // The way written by the previous operation is left out of the victim
  // choice when that write starts install beats or a victim read, because
  // this pending work is not yet in the busy ways. Any other write leaves
  // the way a candidate, a core INSTALL without a victim read included.
  // Its state and tag then come from the registered write, and the younger
  // operation's compare from a register, so that the choice never waits
  // for the patch.
  assign patch_busy = patch && (last_write_busy || last_alloc_valid) ? last_write_one_hot : '0;
  assign patch_free = patch && !last_write_busy ? last_write_one_hot : '0;

  always_comb begin
    for (int way = 0; way < WAYS; way++) begin
      choice_valid[way]         = patch_free[way] ? last_write_keeps : way_valid[way];
      choice_state[way]         = patch_free[way] ? last_write_state : way_state[way];
      choice_tag[way]           = patch_free[way] ? last_write_tag : way_tag[way];
      choice_younger_equal[way] = patch_free[way] && last_write_new_tag ? decide_younger_tag_prev
                                                                        : way_younger_equal[way];
    end
  end

  assign candidates         = usable & ~decide_busy & ~patch_busy;
  assign invalid_candidates = candidates & ~choice_valid;
  assign invalid_any        = invalid_candidates != '0;
  assign victim_found       = candidates != '0;

  assign lru_view = lru_update_valid && decide_same_set_prev
                  ? (decide_lru & ~lru_update_mask) | (lru_update_bits & lru_update_mask)
                  : decide_lru;

  plru_tree u_plru (
    .tree    (lru_view),
    .allowed (candidates),
    .victim  (plru_victim)
  );

  assign victim_one_hot = invalid_any ? first_one(invalid_candidates) : plru_victim;
  assign victim_way     = index_of(victim_one_hot);

  always_comb begin
    victim_state = '0;
    victim_tag   = '0;
    for (int way = 0; way < WAYS; way++) begin
      victim_state = victim_state | (choice_state[way] & {4{victim_one_hot[way]}});
      victim_tag   = victim_tag | (choice_tag[way] & {TAG_BITS{victim_one_hot[way]}});
    end
  end

  // Castout of a valid victim: a peer if the line may go laterally and one
  // is eligible, else memory for a modified line, else the line is dropped.
  // Each way's need is known early, and an invalid victim never leaves, so
  // the castout test needs only the pseudo-LRU choice.
  logic [15:0] lateral_ways;
  logic [15:0] castout_ways;
  logic        victim_lateral;
  logic        victim_castout;

  always_comb begin
    for (int way = 0; way < WAYS; way++) begin
      logic [3:0] one_state;
      one_state         = choice_state[way];
      lateral_ways[way] = lco_tx_enable && peer_valid && one_state[3:2] == 2'b00;
      castout_ways[way] = choice_valid[way] && (lateral_ways[way] || one_state[1:0] == COH_M);
    end
  end

  assign victim_lateral = (plru_victim & lateral_ways) != '0;
  assign victim_castout = !invalid_any && (plru_victim & castout_ways) != '0;

  // ==========================================================================
  // Decide stage: outcome
  // ==========================================================================

  // Each outcome is a flat condition on the flags above, and the late
  // conditions only select among values prepared beside them.
  logic        lookup;
  logic        is_snoop;
  logic        is_core;
  logic        is_install;
  logic        is_reinstall;
  logic        snoop_read;
  logic        snoop_read_excl;
  logic        snoop_kill;
  logic        core_read;
  logic        core_read_excl;
  logic        core_install;
  logic        core_keeps;
  logic [1:0]  reinstall_coherence;
  logic [3:0]  install_state;

  assign lookup          = is_lookup(decide_op.valid, decide_op.kind);
  assign is_snoop        = decide_op.valid && decide_op.kind == OP_SNOOP;
  assign is_core         = decide_op.valid && decide_op.kind == OP_CORE;
  assign is_install      = decide_op.valid && decide_op.kind == OP_INSTALL;
  assign is_reinstall    = decide_op.valid && decide_op.kind == OP_REINSTALL;
  assign snoop_read      = decide_op.cmd == SNOOP_READ;
  assign snoop_read_excl = decide_op.cmd == SNOOP_READ_EXCL;
  assign snoop_kill      = decide_op.cmd == SNOOP_KILL;
  assign core_read       = decide_op.cmd == CMD_READ;
  assign core_read_excl  = decide_op.cmd == CMD_READ_EXCL;
  assign core_install    = decide_op.cmd == CMD_INSTALL;
  assign core_keeps      = decide_op.state[1:0] != COH_I;

  always_comb begin
    reinstall_coherence = '0;
    for (int entry = 0; entry < MAX_ENTRIES; entry++) begin
      if (decide_op.source == 4'(entry)) begin
        reinstall_coherence = 2'(entry_state[entry]);
      end
    end
  end

  always_comb begin
    if (is_install) begin
      install_state                     = {2'b00, decide_op.state[1:0]};
      install_state[STATE_LATERAL_COPY] = 1'b1;
    end else if (is_reinstall) begin
      install_state                       = {2'b00, reinstall_coherence};
      install_state[STATE_LATERAL_SOURCE] = 1'b1;
    end else begin
      install_state = decide_op.state;
    end
  end

  // Snoops: the castout entry answers first, then an owning inbound slot,
  // then the directory
  logic snoop_entry;
  logic snoop_hit;
  logic snoop_data_way;

  assign snoop_entry    = is_snoop && !all_disabled && entry_any;
  assign snoop_hit      = is_snoop && !all_disabled && !entry_any && !slot_any_owner && hit_any;
  assign snoop_data_way = snoop_hit && (snoop_read || snoop_read_excl) && hit_modified;

  logic [2:0] snoop_result;
  logic [3:0] snoop_result_way;

  always_comb begin
    if (all_disabled) begin
      snoop_result = SNOOP_ERROR;
    end else if (entry_any) begin
      if (entry_match_left) begin
        snoop_result = SNOOP_RETRY;
      end else if ((snoop_read || snoop_read_excl) && entry_modified) begin
        snoop_result = SNOOP_BUFFER_DATA;
      end else begin
        snoop_result = SNOOP_HIT_CLEAN;
      end
    end else if (slot_any_owner) begin
      snoop_result = SNOOP_RETRY;
    end else if (hit_any) begin
      snoop_result = (snoop_read || snoop_read_excl) && hit_modified ? SNOOP_HIT_DATA : SNOOP_HIT_CLEAN;
    end else if (error_any) begin
      snoop_result = SNOOP_ERROR;
    end else begin
      snoop_result = SNOOP_MISS;
    end
  end

  assign snoop_result_way = snoop_data_way ? hit_way : '0;

  // Snoop commands to the castout entry, whose data has not left
  logic       decided_snoop_update;
  logic       decided_snoop_data;
  logic [3:0] decided_snoop_update_state;

  assign decided_snoop_update = snoop_entry && !entry_match_left && !(decide_op.cmd == SNOOP_PROBE);
  assign decided_snoop_data   = snoop_entry && !entry_match_left && (snoop_read || snoop_read_excl) && entry_modified;

  always_comb begin
    decided_snoop_update_state = STATE_INVALID;
    if (snoop_read) begin
      decided_snoop_update_state = entry_match_state;
      if (entry_modified || entry_match_state[1:0] == COH_E) begin
        decided_snoop_update_state[1:0] = COH_S;
      end
    end
  end

  // Core requests
  logic core_entry;
  logic core_hit;
  logic core_miss;
  logic core_place;

  assign core_entry = is_core && !all_disabled && entry_any;
  assign core_hit   = is_core && !all_disabled && !entry_any && !slot_any_busy && hit_any;
  assign core_miss  = is_core && !all_disabled && !entry_any && !slot_any_busy && !hit_any && !error_any;
  assign core_place = core_miss && core_install && core_keeps && victim_found;

  logic [2:0] core_result;
  logic [3:0] core_result_way;
  logic [3:0] core_result_state;

  always_comb begin
    if (all_disabled) begin
      core_result = RESULT_ERROR;
    end else if (entry_any || slot_any_busy) begin
      core_result = RESULT_RETRY;
    end else if (hit_any) begin
      core_result = core_install ? RESULT_INSTALLED : RESULT_HIT;
    end else if (error_any) begin
      core_result = RESULT_ERROR;
    end else if (core_install && core_keeps) begin
      core_result = victim_found ? RESULT_INSTALLED : RESULT_RETRY;
    end else begin
      core_result = RESULT_MISS;
    end
  end

  assign core_result_way   = core_hit ? hit_way : core_place ? victim_way : '0;
  assign core_result_state = core_hit ? hit_state : '0;

  logic decided_cancel;

  assign decided_cancel = core_entry && !(decide_op.cmd == CMD_PROBE) && !entry_match_left && !entry_match_cancelled;

  // Castout installs and reinstalls
  logic install_op;
  logic install_go;
  logic install_hit;
  logic install_place;

  assign install_op    = is_install || is_reinstall;
  assign install_go    = install_op && !(is_reinstall && reinstall_coherence == COH_I) && any_usable;
  assign install_hit   = install_go && hit_any;
  assign install_place = install_go && !hit_any && victim_found;

  logic [1:0] decided_result_outcome;
  logic [3:0] decided_result_way;

  always_comb begin
    if (is_reinstall && reinstall_coherence == COH_I) begin
      decided_result_outcome = INSTALL_NOTHING;
    end else if (!any_usable) begin
      decided_result_outcome = INSTALL_NO_WAY;
    end else if (hit_any || victim_found) begin
      decided_result_outcome = INSTALL_DONE;
    end else begin
      decided_result_outcome = INSTALL_RETRY;
    end
  end

  assign decided_result_way = hit_any ? hit_way : victim_way;

  // ==========================================================================
  // Decide stage: writes and history
  // ==========================================================================

  // A new line goes into the victim way. A hit rewrites its own way. A
  // corrected way is written back when nothing else is written, the lowest
  // one first.
  logic                place;
  logic                hit_write;
  logic [3:0]          hit_write_state;
  logic                writeback;
  logic [15:0]         writeback_one_hot;
  logic [3:0]          writeback_state;
  logic [TAG_BITS-1:0] writeback_tag;
  logic                write_valid;
  logic [15:0]         write_one_hot;
  logic [3:0]          write_state;
  logic                touch_hit;
  logic                touch_victim;

  assign place     = core_place || install_place;
  assign hit_write = (snoop_hit && ((snoop_read && (hit_modified || hit_exclusive)) || snoop_read_excl || snoop_kill))
                  || (core_hit && (core_read_excl || core_install))
                  || install_hit;
  assign writeback = lookup && !place && !hit_write && view_corrected != '0;

  always_comb begin
    if (install_op) begin
      hit_write_state = install_state;
    end else if (is_core) begin
      hit_write_state = core_install && core_keeps ? decide_op.state : STATE_INVALID;
    end else if (snoop_read) begin
      hit_write_state = {hit_state[3:2], COH_S};
    end else begin
      hit_write_state = STATE_INVALID;
    end
  end

  assign writeback_one_hot = first_one(view_corrected);

  always_comb begin
    writeback_state = '0;
    writeback_tag   = '0;
    for (int way = 0; way < WAYS; way++) begin
      writeback_state = writeback_state | (view_state[way] & {4{writeback_one_hot[way]}});
      writeback_tag   = writeback_tag | (way_tag[way] & {TAG_BITS{writeback_one_hot[way]}});
    end
  end

  assign write_valid   = place || hit_write || writeback;
  assign write_one_hot = ({16{place}} & victim_one_hot) | ({16{hit_write}} & hit_one_hot)
                       | ({16{writeback}} & writeback_one_hot);
  assign write_state   = place ? install_state : hit_write ? hit_write_state : writeback_state;

  // The way becomes most recent on a READ hit, an INSTALL hit that keeps
  // the line, a castout install hit and every placed line
  assign touch_hit    = (core_hit && (core_read || (core_install && core_keeps))) || install_hit;
  assign touch_victim = place;

  logic [29:0] hit_touch;
  logic [29:0] victim_touch;

  assign hit_touch    = plru_touch(hit_one_hot);
  assign victim_touch = plru_touch(victim_one_hot);

  // Castout of the victim
  logic decided_alloc;
  logic decided_peer_taken;

  assign decided_alloc      = place && victim_castout;
  assign decided_peer_taken = decided_alloc && victim_lateral;

  // The operation one cycle behind sees the new entry through its own way
  // compare, made at its correct stage against this one's younger address.
  // The result is registered and joins that operation's matches in its own
  // decide cycle, together with the registered allocation.
  always_ff @(posedge clk) begin
    alloc_younger <= decide_younger_same_set && (victim_one_hot & choice_younger_equal) != '0;
  end


  // The decided write waits one cycle in the last-write register, which
  // forwards and patches, and enters the queue from there, so the queue
  // sees only registered values. The write queue's reservation of an
  // operation that wrote nothing comes back a cycle after that.
  assign last_write_way    = index_of(last_write_one_hot);
  assign queue_write_valid = last_write_valid;
  assign queue_write_way   = last_write_way;
  assign queue_write_state = last_write_state;
  assign queue_write_addr  = {last_write_tag, last_write_set};
  assign queue_write_check = ecc_check({last_write_state, last_write_tag});

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_write_valid   <= 1'b0;
      last_release       <= 1'b0;
      write_return       <= 1'b0;
      last_alloc_valid   <= 1'b0;
      last_alloc_one_hot <= '0;
      lru_update_valid   <= 1'b0;
      lru_older_valid    <= 1'b0;
    end else begin
      last_write_valid   <= write_valid;
      last_release       <= lookup;
      write_return       <= last_release && !write_added;
      last_alloc_valid   <= decided_alloc;
      last_alloc_one_hot <= decided_alloc ? MAX_ENTRIES'(decode(entry_next)) & ENTRY_MASK : '0;
      lru_update_valid   <= touch_hit || touch_victim;
      lru_older_valid    <= lru_update_valid;
    end
  end

  always_ff @(posedge clk) begin
    last_write_one_hot <= write_one_hot;
    last_write_state   <= write_state[1:0] == COH_I ? STATE_INVALID : write_state;
    last_write_set     <= decide_op.addr[SET_BITS-1:0];
    last_write_new_tag <= place;
    last_write_busy    <= install_place || install_hit;
    last_write_tag     <= writeback ? writeback_tag : decide_op.addr[LINE_BITS-1:SET_BITS];
    last_alloc_addr    <= {victim_tag, decide_op.addr[SET_BITS-1:0]};
    lru_update_set     <= decide_op.addr[SET_BITS-1:0];
    {lru_update_bits, lru_update_mask} <= touch_victim ? victim_touch : hit_touch;
    lru_older_set      <= lru_update_set;
    lru_older_bits     <= lru_update_bits;
    lru_older_mask     <= lru_update_mask;
  end

  // ==========================================================================
  // Decide stage: commands to the trackers
  // ==========================================================================

  // Every tracker action of the decide stage is registered here and takes
  // effect a cycle later. The trackers show the directory their state with
  // the registered command already applied, so the next operation sees it;
  // the outcomes that those views need come decoded per entry and slot.
  logic [15:0] source_one_hot;
  logic        to_memory;

  assign source_one_hot = decode(decide_op.source);
  assign to_memory      = decided_result_outcome == INSTALL_NO_WAY && reinstall_coherence == COH_M;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      snoop_update_entries   <= '0;
      snoop_data_valid       <= 1'b0;
      cancel_entries         <= '0;
      reinstall_copies       <= '0;
      reinstall_to_memory    <= '0;
      reinstall_ends         <= '0;
      install_copies         <= '0;
      install_drops          <= '0;
      install_result_valid   <= 1'b0;
      reinstall_result_valid <= 1'b0;
      peer_taken             <= 1'b0;
      entry_release          <= 1'b0;
    end else begin
      snoop_update_entries   <= decided_snoop_update ? entry_hits : '0;
      snoop_data_valid       <= decided_snoop_data;
      cancel_entries         <= decided_cancel ? entry_hits : '0;
      reinstall_copies       <= is_reinstall && decided_result_outcome == INSTALL_DONE ? source_one_hot : '0;
      reinstall_to_memory    <= is_reinstall && to_memory ? source_one_hot : '0;
      reinstall_ends         <= is_reinstall && decided_result_outcome != INSTALL_RETRY
                                && decided_result_outcome != INSTALL_DONE && !to_memory ? source_one_hot : '0;
      install_copies         <= is_install && decided_result_outcome == INSTALL_DONE ? source_one_hot : '0;
      install_drops          <= is_install && decided_result_outcome == INSTALL_NO_WAY
                                && decide_op.state[1:0] != COH_M ? source_one_hot : '0;
      install_result_valid   <= is_install;
      reinstall_result_valid <= is_reinstall;
      peer_taken             <= decided_peer_taken;
      entry_release          <= is_placing(decide_op.valid, decide_op.kind, decide_op.cmd);
    end
  end

  always_ff @(posedge clk) begin
    snoop_update_state <= decided_snoop_update_state;
    snoop_data_id      <= decide_op.id;
    result_sources     <= source_one_hot;
    result_source      <= decide_op.source;
    result_set         <= decide_op.addr[SET_BITS-1:0];
    result_outcome     <= decided_result_outcome;
    result_way         <= decided_result_way;
    result_wait        <= decided_alloc;
    result_wait_entry  <= entry_next;
    alloc_way          <= victim_way;
    alloc_state        <= victim_state;
    alloc_target       <= victim_lateral ? {1'b0, peer_region} : TARGET_MEMORY;
  end

  assign alloc_valid   = last_alloc_valid;
  assign alloc_entries = last_alloc_one_hot;
  assign alloc_addr    = last_alloc_addr;

  // ==========================================================================
  // Decide stage: response and error registers
  // ==========================================================================

  assign way_disable_set = view_uncorrectable;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      snoop_resp_valid       <= 1'b0;
      core_resp_valid        <= 1'b0;
      ecc_corrected_ways     <= '0;
      ecc_uncorrectable_ways <= '0;
    end else begin
      snoop_resp_valid       <= is_snoop;
      core_resp_valid        <= is_core;
      ecc_corrected_ways     <= lookup ? view_corrected : '0;
      ecc_uncorrectable_ways <= lookup ? view_uncorrectable : '0;
    end
  end

  always_ff @(posedge clk) begin
    snoop_resp_id        <= decide_op.id;
    snoop_resp_result    <= snoop_result;
    snoop_resp_way       <= snoop_result_way;
    core_resp_id         <= decide_op.id;
    core_resp_result     <= core_result;
    core_resp_way        <= core_result_way;
    core_resp_state      <= core_result_state;
    core_resp_wait       <= decided_alloc;
    core_resp_wait_entry <= entry_next;
  end

endmodule
