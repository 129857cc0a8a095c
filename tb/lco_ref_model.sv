// ----------------------------------------------------------------------------
// lco_ref_model.sv  Reference model and scoreboard of l3_lco
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

package lco_ref_model_pkg;

import lco_tb_pkg::*;

class lco_ref_model;

  // ==========================================================================
  // Run control
  // ==========================================================================

  bit    enable;
  int    errors;
  int    error_limit;
  string case_name;
  string test_name;
  int    cases_passed;
  bit    verbose;
  bit    finished;
  bit    link_up;
  int    link_up_cycle;

  virtual lco_pins_if vif;

  function void fail(input string text);
    errors++;
    $display("BENCH FAIL [%s] cycle %0d: %s", case_name, vif.cycle, text);
    if (errors >= error_limit) finish();
  endfunction

  function void note(input string text);
    if (verbose) $display("[%0d] %s", vif.cycle, text);
  endfunction

  function void finish();
    if (finished) return;
    finished = 1'b1;
    $display("RUN %s: %0d cycles, %0d cases passed, %0d kinds of result seen, %0d errors", test_name, vif.cycle, cases_passed,
             results_seen.size(), errors);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %s with %0d errors", test_name, errors);
    $finish;
  endfunction

  // ==========================================================================
  // Registers
  // ==========================================================================

  int          region;
  bit          send_enable;
  bit          receive_enable;
  logic [15:0] peer_mask;
  logic [15:0] way_disable;
  int          ecc_corrected;
  int          ecc_fatal;
  logic [31:0] age;
  logic [31:0] inject;
  int          control_change_cycle;

  function void reset_registers();
    region               = 0;
    send_enable          = 0;
    receive_enable       = 0;
    peer_mask            = 16'hFFFF;
    way_disable          = 16'h0000;
    ecc_corrected        = 0;
    ecc_fatal            = 0;
    age                  = 32'd64;
    inject               = 32'd0;
    control_change_cycle = vif.cycle;
  endfunction

  // A write takes effect somewhere between the request and the answer, so
  // decisions that read the settings are not judged while one is open.
  function void register_pending(input int address);
    if (address == 1) control_change_cycle = 32'h3FFF_FFFF;
    if (address == 1 || address == 2) selection_change_cycle = 32'h3FFF_FFFF;
  endfunction

  function void register_written(input int address, input logic [31:0] data);
    case (address)
      1: begin
        region               = int'(data[3:0]);
        send_enable          = data[4];
        receive_enable       = data[5];
        control_change_cycle = vif.cycle;
        selection_change_cycle = vif.cycle;
      end
      2: begin
        peer_mask              = data[15:0];
        selection_change_cycle = vif.cycle;
      end
      3: way_disable = data[15:0];
      4: begin
        ecc_corrected = 0;
        ecc_fatal     = 0;
      end
      5: age = {22'd0, data[9:0]};
      7: inject = {2'd0, data[29:0]};
      default: ;
    endcase
  endfunction

  // Value a read must return; STATUS is left to the caller
  function logic [31:0] register_value(input int address);
    case (address)
      0:       return 32'h4C330001;
      1:       return {26'd0, receive_enable, send_enable, 4'(region)};
      2:       return {16'd0, peer_mask};
      3:       return {16'd0, way_disable};
      4:       return {16'(ecc_fatal), 16'(ecc_corrected)};
      5:       return age;
      7:       return inject;
      default: return 32'd0;
    endcase
  endfunction

  // ==========================================================================
  // Directory
  // ==========================================================================

  logic [31:0] dir_word [2048][16];
  logic [38:0] dir_flip [2048][16];
  int unsigned dir_seed [2048][16];
  int          set_users [2048];

  function void clear_directory();
    for (int s = 0; s < 2048; s++) begin
      set_users[s] = 0;
      for (int w = 0; w < 16; w++) begin
        dir_word[s][w] = 32'd0;
        dir_flip[s][w] = 39'd0;
        dir_seed[s][w] = 0;
      end
    end
  endfunction

  // Status of one stored way, with its corrected {state, tag}
  function int read_way(input int set, input int way, output logic [31:0] data);
    if (dir_flip[set][way] == 39'd0) begin
      data = dir_word[set][way];
      return ECC_CLEAN;
    end
    return decode_word(tag_word(dir_word[set][way][31:28], dir_word[set][way][27:0]) ^ dir_flip[set][way], data);
  endfunction

  // Lookup over the enabled ways: hit way (or -1), its state, and the ways
  // with corrected and uncorrectable errors
  function void lookup(input int set, input logic [27:0] tag, output int hit_way,
                       output logic [3:0] hit_state, output logic [15:0] corrected,
                       output logic [15:0] fatal);
    logic [31:0] data;
    int          status;
    hit_way   = -1;
    hit_state = 4'd0;
    corrected = 16'd0;
    fatal     = 16'd0;
    for (int w = 0; w < 16; w++) begin
      if (!way_disable[w]) begin
        status = read_way(set, w, data);
        if (status == ECC_FATAL) begin
          fatal[w] = 1'b1;
        end else begin
          if (status == ECC_CORRECTED) corrected[w] = 1'b1;
          if (is_valid(data[31:28]) && data[27:0] == tag) begin
            if (hit_way >= 0) fail($sformatf("bench: line %h held twice in set %0d", {tag, 11'(set)}, set));
            hit_way   = w;
            hit_state = data[31:28];
          end
        end
      end
    end
  endfunction

  // Counts, disables and write-backs that follow a lookup
  // An operation writes at most one tag word, so it writes back the lowest
  // corrected way only when it writes nothing else.
  function void account_errors(input int set, input logic [15:0] corrected,
                               input logic [15:0] fatal, input int written_way);
    bit written_back;
    written_back = written_way >= 0;
    for (int w = 0; w < 16; w++) begin
      if (corrected[w]) begin
        if (ecc_corrected < 65535) ecc_corrected++;
        if (!written_back) begin
          dir_flip[set][w] = 39'd0;
          dir_ops++;
          written_back = 1'b1;
        end
      end
      if (fatal[w]) begin
        if (ecc_fatal < 65535) ecc_fatal++;
        way_disable[w] = 1'b1;
      end
    end
  endfunction

  function void write_way(input int set, input int way, input logic [3:0] state,
                          input logic [27:0] tag, input int unsigned seed);
    logic [38:0] flip;
    dir_word[set][way] = {is_valid(state) ? state : 4'd0, tag};
    dir_seed[set][way] = seed;
    flip = 39'd0;
    if (inject[29] && inject[way]) begin
      flip[inject[21:16]] = 1'b1;
      if (inject[28]) flip[inject[27:22]] = 1'b1;
      inject[29] = 1'b0;
    end
    dir_flip[set][way] = flip;
    if (flip != 39'd0) note($sformatf("error injected into set %0d way %0d, flip %h", set, way, flip));
    dir_ops++;
  endfunction

  // ==========================================================================
  // Peer selection
  // ==========================================================================

  int hint_level [16];
  int history [16];
  int selection_change_cycle;

  function bit peer_eligible(input int peer);
    return peer != region && peer_mask[peer] && hint_level[peer] > 0;
  endfunction

  function bit any_peer_eligible();
    for (int p = 0; p < 16; p++) begin
      if (peer_eligible(p)) return 1'b1;
    end
    return 1'b0;
  endfunction

  function bit selection_stable(input int since);
    return selection_change_cycle + SETTLE < since && control_change_cycle + SETTLE < since;
  endfunction

  // 1 when a victim in this state must be written somewhere, 0 when it is
  // dropped; certain is 0 while the inputs of the decision were changing
  function bit must_leave(input logic [3:0] state, input int since, output bit certain);
    certain = selection_stable(since);
    if (is_modified(state)) begin
      certain = 1'b1;
      return 1'b1;
    end
    if (has_qualifier(state)) begin
      certain = 1'b1;
      return 1'b0;
    end
    if (!send_enable) return 1'b0;
    return any_peer_eligible();
  endfunction

  function int best_score();
    int best;
    best = -1;
    for (int p = 0; p < 16; p++) begin
      if (peer_eligible(p) && hint_level[p] + history[p] > best) best = hint_level[p] + history[p];
    end
    return best;
  endfunction

  // ==========================================================================
  // Castout entries
  // ==========================================================================

  typedef struct {
    bit          busy;
    logic [38:0] addr;
    int          set;
    int          way;
    logic [3:0]  state;
    logic [3:0]  alloc_state;
    logic [15:0] state_history;
    int unsigned seed;
    int          alloc_cycle;
    int          victim_beats;
    bit          read_seen;
    int          requests;
    int          target;
    int          request_cycle;
    int          response;
    int          response_cycle;
    int          peer_slot;
    int          beats;
    int          beat0_cycle;
    logic [3:0]  beat0_state;
    bit          beat0_pending;
    int          pending_snoops;
    bit          snoop_retry_seen;
    bit          cancelled;
    int          cancel_cycle;
    bit          release_seen;
    bit          reinstall_seen;
    int          reinstall_cycle;
    bit          memory_expected;
    bit          refuse_open;
  } entry_t;

  typedef struct {
    int cycle;
    bit data_left;
  } retired_t;

  localparam int RESP_NONE   = 0;
  localparam int RESP_ACCEPT = 1;
  localparam int RESP_REFUSE = 2;

  entry_t   entry [16];
  int       entry_of [logic [38:0]];
  retired_t retired_line [logic [38:0]];

  function void clear_entries();
    for (int e = 0; e < 16; e++) begin
      entry[e].busy = 1'b0;
    end
    entry_of.delete();
    retired_line.delete();
  endfunction

  function void set_entry_state(input int e, input logic [3:0] state);
    entry[e].state = is_valid(state) ? state : 4'd0;
    entry[e].state_history[entry[e].state] = 1'b1;
  endfunction

  function void retire_entry(input int e, input bit data_left);
    retired_t record;
    record.cycle     = vif.cycle;
    record.data_left = data_left;
    retired_line[entry[e].addr] = record;
    entry_of.delete(entry[e].addr);
    entry[e].busy = 1'b0;
    note($sformatf("entry %0d retired (line %h)", e, entry[e].addr));
  endfunction

  // A cancelled entry in state I has nothing to reinstall.
  function void mark_cancelled(input int e);
    entry[e].cancelled    = 1'b1;
    entry[e].cancel_cycle = vif.cycle;
    cancels_won++;
    if (is_valid(entry[e].state)) begin
      set_users[entry[e].set]++;
    end else begin
      entry[e].reinstall_seen = 1'b1;
    end
    try_retire_cancelled(e);
  endfunction

  // The block may act on a cancel (RELEASE, reinstall) before the RETRY of
  // the demand that caused it reaches the pins.
  function bit cancel_in_flight(input int e);
    if (entry[e].cancelled) return 1'b1;
    if (entry[e].beat0_cycle >= 0) return 1'b0;
    for (int i = 0; i < 64; i++) begin
      if (core_op[i].active && core_op[i].accepted && core_op[i].cmd != CMD_PROBE && core_op[i].addr == entry[e].addr) begin
        mark_cancelled(e);
        note($sformatf("castout entry %0d cancelled by core id %0d in flight", e, i));
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function bit demand_in_flight(input logic [38:0] addr);
    for (int i = 0; i < 64; i++) begin
      if (core_op[i].active && core_op[i].accepted && core_op[i].cmd != CMD_PROBE && core_op[i].addr == addr) return 1'b1;
    end
    return 1'b0;
  endfunction

  function void try_retire_cancelled(input int e);
    if (!entry[e].busy || !entry[e].cancelled || !entry[e].reinstall_seen) return;
    if (entry[e].requests == 0 || entry[e].response == RESP_REFUSE || entry[e].release_seen) begin
      retire_entry(e, 1'b0);
    end
  endfunction

  // An entry the block may already have dropped: invalidated before its
  // request, or refused after a snoop cleaned or invalidated the line
  function bit entry_may_be_gone(input int e);
    if (!entry[e].busy) return 1'b1;
    if (!is_valid(entry[e].state) && entry[e].requests == 0) return 1'b1;
    return entry[e].response == RESP_REFUSE && entry[e].requests == 1 &&
           (entry[e].refuse_open || !is_modified(entry[e].state));
  endfunction

  // Entries that still owe some message
  function int entry_count();
    int count;
    count = 0;
    for (int e = 0; e < 16; e++) begin
      if (!entry_may_be_gone(e)) count++;
    end
    return count;
  endfunction

  // ==========================================================================
  // Victim reads
  // ==========================================================================

  typedef struct {
    int set;
    int way;
    int slot;
    int cycle;
  } read_t;

  read_t reads [$];

  function bit claim_read(input int set, input int way);
    for (int i = 0; i < reads.size(); i++) begin
      if (reads[i].set == set && reads[i].way == way) begin
        reads.delete(i);
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function bit read_pending(input int set);
    foreach (reads[i]) begin
      if (reads[i].set == set) return 1'b1;
    end
    return 1'b0;
  endfunction

  // The lowest-numbered enabled way that holds no valid line, or -1. With
  // one operation per set in flight no way is busy for another.
  function int first_invalid(input int set, input logic [15:0] usable);
    logic [31:0] data;
    int          status;
    for (int w = 0; w < 16; w++) begin
      if (usable[w]) begin
        status = read_way(set, w, data);
        if (status != ECC_FATAL && !is_valid(data[31:28])) return w;
      end
    end
    return -1;
  endfunction

  // Victim of a miss at (set, way): either already read into an entry, or
  // dropped here when the rules allow it
  function void take_victim(input int set, input int way, input string who);
    logic [31:0] data;
    int          status;
    bit          leave;
    bit          certain;
    if (claim_read(set, way)) return;
    status = read_way(set, way, data);
    if (status == ECC_FATAL) begin
      fail($sformatf("%s chose way %0d of set %0d, which holds an uncorrectable word", who, way, set));
      return;
    end
    if (!is_valid(data[31:28])) return;
    leave = must_leave(data[31:28], vif.cycle, certain);
    if (leave && certain) begin
      fail($sformatf("%s evicted line %h (state %h) from set %0d way %0d without a victim read first",
                     who, line_addr(data[27:0], set), data[31:28], set, way));
    end
  endfunction

  // ==========================================================================
  // Castout-in records (lines the bench sends to the block)
  // ==========================================================================

  localparam int CI_QUEUED   = 0;
  localparam int CI_SENT     = 1;
  localparam int CI_ACCEPTED = 2;
  localparam int CI_REFUSED  = 3;
  localparam int CI_RELEASED = 4;
  localparam int CI_DONE     = 5;

  typedef struct {
    int          source;
    int          id;
    logic [38:0] addr;
    logic [3:0]  request_state;
    logic [3:0]  beat0_state;
    int unsigned seed;
    int          phase;
    int          request_cycle;
    int          response_cycle;
    int          slot;
    int          beats_sent;
    int          last_beat_cycle;
    int          complete_cycle;
    int          install_way;
    int          install_first_cycle;
    int          install_last_cycle;
    int          done_cycle;
    bit          installed;
  } inbound_t;

  inbound_t inbound [int];
  int       inbound_of [logic [38:0]];
  int       slot_owner [16];
  int       slot_free_cycle [16];
  int       slot_change_cycle;

  function void clear_inbound();
    inbound.delete();
    inbound_of.delete();
    for (int k = 0; k < 16; k++) begin
      slot_owner[k]      = -1;
      slot_free_cycle[k] = -1000;
    end
    slot_change_cycle = vif.cycle;
  endfunction

  function void free_slot(input int key);
    inbound_t record;
    record = inbound[key];
    note($sformatf("inbound line %h slot %0d free", record.addr, record.slot));
    if (record.slot >= 0 && slot_owner[record.slot] == key) begin
      slot_owner[record.slot]      = -1;
      slot_free_cycle[record.slot] = vif.cycle;
      slot_change_cycle            = vif.cycle;
    end
  endfunction

  // The line is in the directory (or dropped); the set is free again. The
  // slot counts as busy until COMPLETE has been sent as well.
  function void finish_inbound(input int key);
    inbound_t record;
    record = inbound[key];
    record.installed  = 1'b1;
    record.done_cycle = vif.cycle;
    if (record.complete_cycle >= 0) record.phase = CI_DONE;
    inbound[key] = record;
    if (record.complete_cycle >= 0) free_slot(key);
    set_users[set_of(record.addr)]--;
  endfunction

  function int slots_busy_sure();
    int count;
    count = 0;
    for (int k = 0; k < 16; k++) begin
      if (slot_owner[k] >= 0) count++;
    end
    return count;
  endfunction

  function int slots_busy_maybe();
    int count;
    count = 0;
    for (int k = 0; k < 16; k++) begin
      if (slot_owner[k] < 0 && slot_free_cycle[k] + FREE_WINDOW >= vif.cycle) count++;
    end
    return count;
  endfunction

  // Castout-in lines accepted and not yet installed
  function int installs_open();
    int count;
    count = 0;
    foreach (inbound[k]) begin
      if (inbound[k].phase == CI_ACCEPTED && !inbound[k].installed) count++;
    end
    return count;
  endfunction

  // Requests the bench has sent whose answer has not reached the pins; the
  // block may already hold a slot for each.
  function int slots_unanswered();
    int count;
    count = 0;
    foreach (inbound[k]) begin
      if (inbound[k].phase == CI_SENT) count++;
    end
    return count;
  endfunction

  // Record of a line that is still in some inbound phase, or -1. A slot
  // freed by its install or by a RELEASE stays on record for FREE_WINDOW
  // cycles, since a demand decided before the block freed it may still get
  // RETRY from it.
  function int inbound_key(input logic [38:0] addr, input int since);
    int key;
    if (!inbound_of.exists(addr)) return -1;
    key = inbound_of[addr];
    if ((inbound[key].phase == CI_DONE || inbound[key].phase == CI_RELEASED) &&
        inbound[key].done_cycle + FREE_WINDOW < since) begin
      inbound_of.delete(addr);
      return -1;
    end
    if (inbound[key].phase == CI_REFUSED || inbound[key].phase == CI_QUEUED) return -1;
    return key;
  endfunction

  // ==========================================================================
  // Core requests
  // ==========================================================================

  typedef struct {
    bit          active;
    bit          accepted;
    int          cmd;
    logic [38:0] addr;
    logic [3:0]  state;
    int unsigned seed;
    int          accept_cycle;
  } core_op_t;

  core_op_t core_op [64];

  // ==========================================================================
  // Snoops
  // ==========================================================================

  typedef struct {
    int          tag;
    int          kind;
    logic [38:0] addr;
    int          sent_cycle;
    int          entry;
    bit          counted;
    bit          holds_set;
    int          flags;
  } snoop_t;

  typedef struct {
    int          tag;
    logic [38:0] addr;
    int unsigned seed;
    int          beats;
  } snoop_data_t;

  snoop_t      snoop_queue [$];
  snoop_data_t snoop_data_expected [$];
  lco_msg_t    snoop_data_early [$];

  // ==========================================================================
  // Installs in progress
  // ==========================================================================

  localparam int INSTALL_INBOUND   = 0;
  localparam int INSTALL_REINSTALL = 1;

  typedef struct {
    int          kind;
    int          key;
    int          beats;
    int unsigned seed;
    logic [38:0] addr;
  } install_t;

  install_t install_of [int];

  // ==========================================================================
  // Figures
  // ==========================================================================

  longint dir_ops;
  int     tx_lines;
  int     rx_lines;
  int     cancels_won;
  int     cancels_lost;
  int     snoop_data_lines;
  int     reinstalls;
  int     isolated_latency_max;
  int     own_line_latency_max;
  int     all_latency_max;
  int     results_seen [string];

  // ==========================================================================
  // Reset
  // ==========================================================================

  function void core_reset();
    reset_registers();
    clear_directory();
    clear_entries();
    clear_inbound();
    reads.delete();
    install_of.delete();
    snoop_queue.delete();
    snoop_data_expected.delete();
    snoop_data_early.delete();
    for (int i = 0; i < 64; i++) begin
      core_op[i].active = 1'b0;
    end
    for (int p = 0; p < 16; p++) begin
      hint_level[p] = 0;
      history[p]    = 2;
    end
    selection_change_cycle = vif.cycle;
    hint_out_last_cycle    = vif.cycle;
    hint_out_last_level    = -1;
  endfunction

  // Line data the core writes after an INSTALL response, for the data array
  typedef struct {
    int          set;
    int          way;
    int unsigned seed;
  } core_write_t;

  core_write_t core_writes [$];

  function new(input virtual lco_pins_if pins);
    vif          = pins;
    enable       = 1'b1;
    test_name    = "";
    cases_passed = 0;
    verbose      = 1'b0;
    finished     = 1'b0;
    link_up      = 1'b0;
    link_up_cycle = 0;
    errors       = 0;
    error_limit  = 5;
    case_name    = "setup";
    dir_ops      = 0;
    tx_lines     = 0;
    rx_lines     = 0;
    cancels_won  = 0;
    cancels_lost = 0;
    reinstalls   = 0;
    snoop_data_lines     = 0;
    isolated_latency_max = 0;
    own_line_latency_max = 0;
    all_latency_max      = 0;
    core_reset();
  endfunction

  // ==========================================================================
  // Core request events
  // ==========================================================================

  function void core_issue(input int id, input int cmd, input logic [38:0] addr,
                           input logic [3:0] state, input int unsigned seed);
    if (core_op[id].active) fail($sformatf("bench: core id %0d reused", id));
    core_op[id].active   = 1'b1;
    core_op[id].accepted = 1'b0;
    core_op[id].cmd      = cmd;
    core_op[id].addr     = addr;
    core_op[id].state    = state;
    core_op[id].seed     = seed;
    set_users[set_of(addr)]++;
  endfunction

  function void core_accept(input int id);
    core_op[id].accepted     = 1'b1;
    core_op[id].accept_cycle = vif.cycle;
  endfunction

  function void core_response(input int id, input int result, input int way,
                              input logic [3:0] state);
    core_op_t    op;
    int          set;
    int          key;
    string       who;
    op = core_op[id];
    if (!op.active || !op.accepted) begin
      fail($sformatf("response for core id %0d, which has no request outstanding", id));
      return;
    end
    core_op[id].active = 1'b0;
    set = set_of(op.addr);
    set_users[set]--;
    if (!enable) return;
    dir_ops++;
    who = $sformatf("core %s id %0d line %h", cmd_name(op.cmd), id, op.addr);
    note($sformatf("%s: %s way %0d state %h", who, core_result_name(result), way, state));
    results_seen[$sformatf("core %s %s", cmd_name(op.cmd), core_result_name(result))] = 1;
    if (result > RES_INSTALLED) begin
      fail($sformatf("%s: result code %0d is not defined", who, result));
      return;
    end

    // line in a castout entry
    if (entry_of.exists(op.addr)) begin
      demand_meets_entry(op, id, result, who);
      return;
    end

    // line in an inbound slot
    key = inbound_key(op.addr, op.accept_cycle);
    if (key >= 0) begin
      if (demand_meets_inbound(op, key, result, who)) return;
    end

    // line freed from an entry a moment ago
    if (result == RES_RETRY && retired_line.exists(op.addr)) begin
      if (retired_line[op.addr].cycle + FREE_WINDOW >= op.accept_cycle) return;
    end

    directory_request(op, id, result, way, state, who);
  endfunction

  function void demand_meets_entry(input core_op_t op, input int id, input int result,
                                   input string who);
    int e;
    e = entry_of[op.addr];
    if (result == RES_MISS && entry[e].response == RESP_REFUSE && entry[e].refuse_open && !is_modified(entry[e].state) &&
        !entry[e].cancelled) begin
      // The refusal dropped the clean line before the demand reached it.
      retire_entry(e, 1'b0);
      return;
    end
    if (result != RES_RETRY) begin
      fail($sformatf("%s: got %s, the line is in castout entry %0d (expected RETRY)",
                     who, core_result_name(result), e));
      return;
    end
    if (op.cmd == CMD_PROBE || entry[e].cancelled) return;
    if (entry[e].beat0_cycle >= 0 && entry[e].beat0_cycle <= op.accept_cycle) return;
    if (entry[e].beat0_cycle >= 0) begin
      note($sformatf("%s: cancel of entry %0d lost to beat 0", who, e));
      cancels_lost++;
      return;
    end
    mark_cancelled(e);
    note($sformatf("%s: castout entry %0d cancelled", who, e));
  endfunction

  // Returns 1 when the result is explained by the inbound slot alone
  function bit demand_meets_inbound(input core_op_t op, input int key, input int result,
                                    input string who);
    inbound_t record;
    record = inbound[key];
    if (record.install_first_cycle >= 0) begin
      if (record.install_last_cycle < 0 || record.install_last_cycle > op.accept_cycle + 3) begin
        if (result != RES_RETRY) begin
          fail($sformatf("%s: got %s before the install of inbound slot %0d had presented its fourth beat (expected RETRY)",
                         who, core_result_name(result), record.slot));
        end
        return 1'b1;
      end
      if (op.accept_cycle > record.install_last_cycle + 3 && result == RES_RETRY) begin
        fail($sformatf("%s: got RETRY in cycle %0d, after the last install beat of inbound slot %0d in %0d",
                       who, op.accept_cycle, record.slot, record.install_last_cycle));
        return 1'b1;
      end
      return result == RES_RETRY;
    end
    if (record.phase == CI_ACCEPTED && record.response_cycle <= op.accept_cycle) begin
      if (result != RES_RETRY) begin
        fail($sformatf("%s: got %s, the line has accepted inbound slot %0d (expected RETRY)",
                       who, core_result_name(result), record.slot));
      end
      return 1'b1;
    end
    return result == RES_RETRY;
  endfunction

  function void directory_request(input core_op_t op, input int id, input int result,
                                  input int way, input logic [3:0] state, input string who);
    int          set;
    int          hit_way;
    logic [3:0]  hit_state;
    logic [15:0] corrected;
    logic [15:0] fatal;
    logic [15:0] usable;
    int          written;
    set = set_of(op.addr);

    if (way_disable == 16'hFFFF) begin
      if (result != RES_ERROR) fail($sformatf("%s: got %s with every way disabled (expected ERROR)",
                                              who, core_result_name(result)));
      return;
    end

    lookup(set, tag_of(op.addr), hit_way, hit_state, corrected, fatal);
    usable = ~way_disable & ~fatal;

    if (hit_way < 0 && fatal != 16'd0) begin
      account_errors(set, corrected, fatal, -1);
      if (result != RES_ERROR) fail($sformatf("%s: got %s with uncorrectable ways %h and no hit (expected ERROR)",
                                              who, core_result_name(result), fatal));
      return;
    end

    written = (op.cmd == CMD_READ_EXCL) ? hit_way : -1;
    case (op.cmd)
      CMD_READ, CMD_PROBE, CMD_READ_EXCL: begin
        if (hit_way < 0) begin
          if (result != RES_MISS) fail($sformatf("%s: got %s (expected MISS)", who, core_result_name(result)));
        end else if (result != RES_HIT || way != hit_way || state != hit_state) begin
          fail($sformatf("%s: got %s way %0d state %h (expected HIT way %0d state %h)",
                         who, core_result_name(result), way, state, hit_way, hit_state));
        end
        account_errors(set, corrected, fatal, written);
        if (written >= 0) write_way(set, written, 4'd0, tag_of(op.addr), 0);
      end

      CMD_INSTALL: begin
        if (hit_way >= 0) begin
          if (result != RES_INSTALLED || way != hit_way || state != hit_state) begin
            fail($sformatf("%s: got %s way %0d state %h (expected INSTALLED way %0d state %h, a hit)",
                           who, core_result_name(result), way, state, hit_way, hit_state));
            return;
          end
        end else if (!is_valid(op.state)) begin
          if (result != RES_MISS) fail($sformatf("%s: got %s for an INSTALL of state I that misses", who, core_result_name(result)));
          account_errors(set, corrected, fatal, -1);
          return;
        end else begin
          if (result != RES_INSTALLED) begin
            fail($sformatf("%s: got %s (expected INSTALLED)", who, core_result_name(result)));
            return;
          end
          if (!usable[way]) begin
            fail($sformatf("%s: installed into way %0d, which is disabled", who, way));
            return;
          end
          if (first_invalid(set, usable) >= 0 && first_invalid(set, usable) != way) begin
            fail($sformatf("%s: chose way %0d; way %0d is the lowest invalid candidate", who, way, first_invalid(set, usable)));
          end
          take_victim(set, way, who);
        end
        account_errors(set, corrected, fatal, way);
        write_way(set, way, op.state, tag_of(op.addr), op.seed);
        core_writes.push_back('{set: set, way: way, seed: op.seed});
      end

      default: ;
    endcase

    if (read_pending(set) && set_users[set] == 0) begin
      fail($sformatf("%s: a victim read of set %0d matches no way that an operation chose", who, set));
      reads = reads.find(r) with (r.set != set);
    end
  endfunction

  // ==========================================================================
  // Snoop events
  // ==========================================================================

  // Returns 1 when the snoop holds its set until the response
  function bit snoop_issue(input logic [38:0] addr);
    if (entry_of.exists(addr)) return 1'b0;
    set_users[set_of(addr)]++;
    return 1'b1;
  endfunction

  function void snoop_sent(input int tag, input int kind, input logic [38:0] addr, input int flags,
                           input bit holds_set);
    snoop_t record;
    record.tag        = tag;
    record.kind       = kind;
    record.addr       = addr;
    record.sent_cycle = vif.cycle;
    record.entry      = -1;
    record.counted    = 1'b0;
    record.holds_set  = holds_set;
    record.flags      = flags;
    if (enable && entry_of.exists(addr)) begin
      record.entry = entry_of[addr];
      if (entry[record.entry].beat0_cycle < 0) begin
        record.counted = 1'b1;
        entry[record.entry].pending_snoops++;
      end
    end
    snoop_queue.push_back(record);
  endfunction

  function void snoop_response(input int tag, input int result, input int way,
                               input int latency);
    snoop_t record;
    string  who;
    int     key;
    if (snoop_queue.size() == 0) begin
      fail($sformatf("snoop response tag %0d with no snoop outstanding", tag));
      return;
    end
    record = snoop_queue.pop_front();
    if (record.tag != tag) begin
      fail($sformatf("snoop response tag %0d out of order (expected tag %0d)", tag, record.tag));
    end
    if (latency > all_latency_max) all_latency_max = latency;
    if ((record.flags & SNOOP_ISOLATED) != 0 && latency > isolated_latency_max) isolated_latency_max = latency;
    if ((record.flags & SNOOP_OWN_LINE) != 0 && latency > own_line_latency_max) own_line_latency_max = latency;
    if (record.holds_set) set_users[set_of(record.addr)]--;
    if (!enable) return;
    dir_ops++;
    who = $sformatf("snoop %s tag %0d line %h", snoop_name(record.kind), tag, record.addr);
    note($sformatf("%s: %s way %0d", who, snoop_result_name(result), way));
    results_seen[$sformatf("snoop %s %s", snoop_name(record.kind), snoop_result_name(result))] = 1;
    if (result > SRES_ERROR) begin
      fail($sformatf("%s: result code %0d is not defined", who, result));
      return;
    end

    if (record.entry >= 0 && entry[record.entry].busy && entry[record.entry].addr == record.addr) begin
      snoop_meets_entry(record, result, who);
      return;
    end

    // A clean answer about a line freed from an entry a moment ago may come
    // from the entry. Once the entry has reinstalled the line, the directory
    // gives it and the snoop acts on the directory.
    if (retired_line.exists(record.addr) && retired_line[record.addr].cycle + FREE_WINDOW >= record.sent_cycle) begin
      if (result == SRES_RETRY || result == SRES_MISS) return;
      if (!retired_line[record.addr].data_left && result == SRES_HIT_CLEAN && !directory_holds(record.addr)) return;
    end

    key = inbound_key(record.addr, record.sent_cycle);
    if (key >= 0) begin
      if (snoop_meets_inbound(record, key, result, who)) return;
    end

    directory_snoop(record, result, way, who);
  endfunction

  function void snoop_meets_entry(input snoop_t record, input int result, input string who);
    int         e;
    logic [3:0] state;
    int         expected;
    e = record.entry;
    if (record.counted) entry[e].pending_snoops--;

    if (!record.counted) begin
      if (result != SRES_RETRY) fail($sformatf("%s: got %s, the castout data of entry %0d had left (expected RETRY)",
                                               who, snoop_result_name(result), e));
      check_deferred_beat0(e);
      entry[e].snoop_retry_seen = 1'b1;
      return;
    end

    if (result == SRES_RETRY) begin
      // A cancelled entry answers RETRY once its reinstall has passed D.
      if (entry[e].beat0_cycle < 0 && !entry[e].cancelled) begin
        fail($sformatf("%s: got RETRY while entry %0d still held its data (no beat 0 sent)", who, e));
      end
      check_deferred_beat0(e);
      entry[e].snoop_retry_seen = 1'b1;
      return;
    end

    if (entry[e].snoop_retry_seen) begin
      fail($sformatf("%s: owner answer %s after an earlier snoop found the data left", who, snoop_result_name(result)));
    end
    if (entry[e].reinstall_cycle >= 0 && entry[e].reinstall_cycle <= record.sent_cycle && !entry[e].reinstall_seen) begin
      fail($sformatf("%s: got %s while entry %0d presented its reinstall beats (beat 0 in %0d; expected RETRY)",
                     who, snoop_result_name(result), e, entry[e].reinstall_cycle));
      return;
    end
    state = entry[e].state;
    if (result == SRES_MISS && entry[e].response == RESP_REFUSE && entry[e].refuse_open && !entry[e].cancelled) begin
      // The refusal freed the clean line before the snoop reached the tracker.
      return;
    end
    if (!is_valid(state)) begin
      expected = SRES_MISS;
    end else begin
      case (record.kind)
        SNP_READ: begin
          set_entry_state(e, {state[3:2], 2'(COH_S)});
          expected = is_modified(state) ? SRES_BUFFER_DATA : SRES_HIT_CLEAN;
        end
        SNP_READ_EXCL: begin
          set_entry_state(e, 4'd0);
          expected = is_modified(state) ? SRES_BUFFER_DATA : SRES_HIT_CLEAN;
        end
        SNP_KILL: begin
          set_entry_state(e, 4'd0);
          expected = SRES_HIT_CLEAN;
        end
        default: expected = SRES_HIT_CLEAN;
      endcase
    end
    if (result != expected) begin
      fail($sformatf("%s: got %s from castout entry %0d in state %h (expected %s)",
                     who, snoop_result_name(result), e, state, snoop_result_name(expected)));
    end
    if (result == SRES_BUFFER_DATA) expect_snoop_data(record.tag, record.addr, entry[e].seed);
    check_deferred_beat0(e);

    // A snoop decides two cycles before its response, and a refusal is used
    // the cycle after it arrives. A refusal used after the snoop finds the
    // state that the snoop left, and a line no longer modified is dropped.
    if (entry[e].response == RESP_REFUSE && entry[e].refuse_open && vif.cycle <= entry[e].response_cycle + 2 &&
        !is_modified(entry[e].state) && !demand_in_flight(entry[e].addr)) begin
      if (entry[e].requests > 1) begin
        fail($sformatf("%s: entry %0d sent its line to memory, although the snoop left it %h before the refusal",
                       who, e, entry[e].state));
      end
      retire_entry(e, 1'b0);
    end
  endfunction

  // Returns 1 when the answer is explained by the inbound slot alone
  function bit snoop_meets_inbound(input snoop_t record, input int key, input int result,
                                   input string who);
    inbound_t record_in;
    record_in = inbound[key];
    if (record_in.phase != CI_ACCEPTED && record_in.phase != CI_DONE) return 1'b0;
    // The slot answers RETRY until the fourth install beat is presented and
    // the directory answers after it; three cycles either side take both.
    if (record_in.install_first_cycle >= 0) begin
      if (record_in.install_last_cycle < 0 || record_in.install_last_cycle > record.sent_cycle + 3) begin
        if (result != SRES_RETRY) begin
          fail($sformatf("%s: got %s in cycle %0d, before the install of inbound slot %0d had presented its fourth beat (beat 0 in %0d, beat 3 in %0d; expected RETRY)",
                         who, snoop_result_name(result), record.sent_cycle, record_in.slot, record_in.install_first_cycle,
                         record_in.install_last_cycle));
        end
        return 1'b1;
      end
      if (record.sent_cycle > record_in.install_last_cycle + 3) begin
        if (result == SRES_RETRY) fail($sformatf("%s: got RETRY after the install of inbound slot %0d had finished",
                                                 who, record_in.slot));
        return result == SRES_RETRY;
      end
      return result == SRES_RETRY;
    end
    if (record_in.phase == CI_DONE) begin
      return result == SRES_RETRY && record_in.done_cycle + FREE_WINDOW >= record.sent_cycle;
    end

    // The slot ignores snoops until it holds all four beats. A fourth beat
    // that arrives up to three cycles after the snoop may still reach the
    // slot before the snoop decides, so either answer is taken then.
    if (record_in.beats_sent < 4 || record_in.last_beat_cycle > record.sent_cycle + 3) begin
      if (result == SRES_RETRY) begin
        fail($sformatf("%s: got RETRY from inbound slot %0d, which held %0d beats when the snoop came (the slot must be ignored; last beat %0d, snoop %0d)",
                       who, record_in.slot, record_in.last_beat_cycle > record.sent_cycle ? 3 : record_in.beats_sent,
                       record_in.last_beat_cycle, record.sent_cycle));
        return 1'b1;
      end
      return 1'b0;
    end

    if (record_in.complete_cycle >= 0 && record_in.complete_cycle <= record.sent_cycle &&
        is_valid(record_in.beat0_state)) begin
      if (result != SRES_RETRY) begin
        fail($sformatf("%s: got %s, inbound slot %0d owns the line and has not installed it (expected RETRY)",
                       who, snoop_result_name(result), record_in.slot));
      end
      return 1'b1;
    end
    return result == SRES_RETRY;
  endfunction

  function void directory_snoop(input snoop_t record, input int result, input int way,
                                input string who);
    int          set;
    int          hit_way;
    logic [3:0]  hit_state;
    logic [15:0] corrected;
    logic [15:0] fatal;
    int          expected;
    int          written;
    logic [3:0]  new_state;
    set = set_of(record.addr);

    if (way_disable == 16'hFFFF) begin
      if (result != SRES_ERROR) fail($sformatf("%s: got %s with every way disabled (expected ERROR)",
                                               who, snoop_result_name(result)));
      return;
    end

    lookup(set, tag_of(record.addr), hit_way, hit_state, corrected, fatal);

    if (hit_way < 0 && fatal != 16'd0) begin
      account_errors(set, corrected, fatal, -1);
      if (result != SRES_ERROR) fail($sformatf("%s: got %s with uncorrectable ways %h and no hit (expected ERROR)",
                                               who, snoop_result_name(result), fatal));
      return;
    end

    written   = -1;
    new_state = hit_state;
    if (hit_way < 0) begin
      expected = SRES_MISS;
    end else begin
      case (record.kind)
        SNP_READ: begin
          expected = is_modified(hit_state) ? SRES_HIT_DATA : SRES_HIT_CLEAN;
          if (hit_state[1:0] != 2'(COH_S)) begin
            written   = hit_way;
            new_state = {hit_state[3:2], 2'(COH_S)};
          end
        end
        SNP_READ_EXCL: begin
          expected  = is_modified(hit_state) ? SRES_HIT_DATA : SRES_HIT_CLEAN;
          written   = hit_way;
          new_state = 4'd0;
        end
        SNP_KILL: begin
          expected  = SRES_HIT_CLEAN;
          written   = hit_way;
          new_state = 4'd0;
        end
        default: expected = SRES_HIT_CLEAN;
      endcase
    end

    if (result != expected || (expected == SRES_HIT_DATA && way != hit_way)) begin
      fail($sformatf("%s: got %s way %0d (expected %s way %0d, set %0d state %h)",
                     who, snoop_result_name(result), way, snoop_result_name(expected), hit_way, set, hit_state));
    end
    account_errors(set, corrected, fatal, written);
    if (written >= 0) write_way(set, written, new_state, tag_of(record.addr), dir_seed[set][written]);
  endfunction

  // ==========================================================================
  // Snoop data
  // ==========================================================================

  function void expect_snoop_data(input int tag, input logic [38:0] addr, input int unsigned seed);
    snoop_data_t record;
    lco_msg_t    early [$];
    record.tag   = tag;
    record.addr  = addr;
    record.seed  = seed;
    record.beats = 0;
    snoop_data_expected.push_back(record);
    early = snoop_data_early;
    snoop_data_early.delete();
    foreach (early[i]) snoop_data_beat(early[i], 1'b0);
  endfunction

  function void snoop_data_beat(input lco_msg_t msg, input bit may_wait);
    for (int i = 0; i < snoop_data_expected.size(); i++) begin
      if (snoop_data_expected[i].tag == int'(msg.id) && snoop_data_expected[i].addr == msg.addr) begin
        if (int'(msg.beat) != snoop_data_expected[i].beats) begin
          fail($sformatf("SNOOP_DATA tag %0d line %h: beat %0d out of order (expected %0d)",
                         msg.id, msg.addr, msg.beat, snoop_data_expected[i].beats));
        end
        if (msg.data != beat_data(snoop_data_expected[i].seed, int'(msg.beat))) begin
          fail($sformatf("SNOOP_DATA tag %0d line %h beat %0d: data differs from the line's data",
                         msg.id, msg.addr, msg.beat));
        end
        snoop_data_expected[i].beats++;
        if (snoop_data_expected[i].beats == 4) begin
          snoop_data_expected.delete(i);
          snoop_data_lines++;
        end
        return;
      end
    end
    if (may_wait) begin
      snoop_data_early.push_back(msg);
    end else begin
      fail($sformatf("SNOOP_DATA tag %0d line %h beat %0d answers no BUFFER_DATA snoop", msg.id, msg.addr, msg.beat));
    end
  endfunction

  // ==========================================================================
  // Data array events
  // ==========================================================================

  // A castout entry for the line in (set, way); the victim read or the
  // castout request, whichever reaches the pins first, creates it.
  function bit allocate_entry(input int set, input int way, input int slot, input string why);
    logic [31:0] data;
    int          status;
    logic [38:0] addr;
    bit          leave;
    bit          certain;
    if (way_disable[way]) fail($sformatf("%s names set %0d way %0d, a disabled way", why, set, way));
    // The specification leaves open whether a line invalidated before its
    // request, or cleaned by a snoop around a refusal, still goes out.
    if (entry[slot].busy && entry_may_be_gone(slot)) retire_entry(slot, 1'b0);
    if (entry[slot].busy) begin
      fail($sformatf("%s names slot %0d, which still holds line %h", why, slot, entry[slot].addr));
      return 1'b0;
    end
    if (set_users[set] == 0) begin
      // a reinstall whose demand has not been answered yet
      for (int e = 0; e < 16; e++) begin
        if (entry[e].busy && entry[e].set == set && !entry[e].reinstall_seen) void'(cancel_in_flight(e));
      end
    end
    if (set_users[set] == 0) begin
      fail($sformatf("%s of set %0d way %0d with no operation on that set", why, set, way));
      return 1'b0;
    end
    status = read_way(set, way, data);
    if (status == ECC_FATAL || !is_valid(data[31:28])) begin
      fail($sformatf("%s of set %0d way %0d, which holds no valid line", why, set, way));
      return 1'b0;
    end
    addr  = line_addr(data[27:0], set);
    leave = must_leave(data[31:28], vif.cycle, certain);
    if (!leave && certain) begin
      fail($sformatf("%s of line %h (state %h), which must be dropped, not cast out", why, addr, data[31:28]));
    end
    if (entry_of.exists(addr)) begin
      fail($sformatf("line %h allocated a second castout entry", addr));
      return 1'b0;
    end
    entry[slot] = '{busy: 1'b1, addr: addr, set: set, way: way, state: data[31:28], alloc_state: data[31:28],
                    state_history: 16'd0, seed: dir_seed[set][way], alloc_cycle: vif.cycle, victim_beats: 0, read_seen: 1'b0,
                    requests: 0, target: -1, request_cycle: -1, response: RESP_NONE, response_cycle: -1,
                    peer_slot: -1, beats: 0, beat0_cycle: -1, beat0_state: 4'd0, beat0_pending: 1'b0,
                    pending_snoops: 0, snoop_retry_seen: 1'b0, cancelled: 1'b0, cancel_cycle: -1,
                    release_seen: 1'b0, reinstall_seen: 1'b0, reinstall_cycle: -1, memory_expected: 1'b0,
                    refuse_open: 1'b0};
    entry[slot].state_history[data[31:28]] = 1'b1;
    entry_of[addr] = slot;
    if (retired_line.exists(addr)) retired_line.delete(addr);
    note($sformatf("entry %0d allocated for line %h state %h from set %0d way %0d", slot, addr, data[31:28], set, way));
    return 1'b1;
  endfunction

  function void array_read(input int set, input int way, input int slot);
    read_t record;
    if (!enable) return;
    if (entry[slot].busy && !entry[slot].read_seen && entry[slot].set == set && entry[slot].way == way) begin
      // the castout request came first
    end else if (!allocate_entry(set, way, slot, "victim read")) begin
      return;
    end
    entry[slot].read_seen = 1'b1;
    record.set   = set;
    record.way   = way;
    record.slot  = slot;
    record.cycle = vif.cycle;
    reads.push_back(record);
  endfunction

  // A castout request ahead of its victim read: the victim is the line in
  // a set that an operation in flight is evicting.
  function bit request_before_read(input lco_msg_t msg);
    int          set;
    logic [38:0] line;
    set = set_of(msg.addr);
    for (int w = 0; w < 16; w++) begin
      line = line_in_way(set, w);
      if (line == msg.addr && set_users[set] > 0) return allocate_entry(set, w, int'(msg.id), "castout request");
    end
    return 1'b0;
  endfunction

  function void victim_beat(input int slot);
    if (!enable || !entry[slot].busy) return;
    entry[slot].victim_beats++;
  endfunction

  function void install_beat(input int set, input int way, input int beat, input logic [255:0] data);
    int       key;
    install_t record;
    bit       found;
    inbound_t record_in;
    if (!enable) return;
    key = set * 16 + way;
    if (beat != 0) begin
      if (!install_of.exists(key)) begin
        fail($sformatf("install beat %0d to set %0d way %0d without beat 0", beat, set, way));
        return;
      end
      record = install_of[key];
      if (record.beats != beat) fail($sformatf("install beat %0d to set %0d way %0d out of order (expected %0d)",
                                               beat, set, way, record.beats));
      if (data != beat_data(record.seed, beat)) fail($sformatf("install beat %0d of line %h to set %0d way %0d: data differs",
                                                               beat, record.addr, set, way));
      record.beats++;
      install_of[key] = record;
      if (record.beats == 4) install_done(key);
      return;
    end

    if (install_of.exists(key)) begin
      fail($sformatf("install beat 0 to set %0d way %0d while an earlier install there is unfinished", set, way));
      return;
    end
    found = 1'b0;
    foreach (inbound[k]) begin
      record_in = inbound[k];
      if (!found && record_in.phase == CI_ACCEPTED && record_in.install_first_cycle < 0 &&
          record_in.beats_sent == 4 && set_of(record_in.addr) == set && beat_data(record_in.seed, 0) == data) begin
        found = 1'b1;
        record = '{kind: INSTALL_INBOUND, key: k, beats: 1, seed: record_in.seed, addr: record_in.addr};
      end
    end
    for (int e = 0; e < 16; e++) begin
      if (!found && entry[e].busy && !entry[e].reinstall_seen && entry[e].set == set &&
          beat_data(entry[e].seed, 0) == data && cancel_in_flight(e)) begin
        found = 1'b1;
        record = '{kind: INSTALL_REINSTALL, key: e, beats: 1, seed: entry[e].seed, addr: entry[e].addr};
      end
    end
    if (!found) begin
      fail($sformatf("install beat 0 to set %0d way %0d carries data of no line waiting to install", set, way));
      return;
    end
    install_start(set, way, record);
    install_of[key] = record;
  endfunction

  function void install_start(input int set, input int way, input install_t record);
    int          hit_way;
    logic [3:0]  hit_state;
    logic [15:0] corrected;
    logic [15:0] fatal;
    logic [3:0]  state;
    inbound_t    record_in;
    string       who;
    if (record.kind == INSTALL_INBOUND) begin
      record_in = inbound[record.key];
      state = {2'b01, record_in.beat0_state[1:0]};
      record_in.install_way         = way;
      record_in.install_first_cycle = vif.cycle;
      inbound[record.key] = record_in;
      who = $sformatf("install of inbound line %h", record.addr);
    end else begin
      state = QUAL_SOURCE | {2'b00, entry[record.key].state[1:0]};
      entry[record.key].reinstall_cycle = vif.cycle;
      who = $sformatf("reinstall of line %h from entry %0d", record.addr, record.key);
    end
    if (way_disable[way]) fail($sformatf("%s: way %0d is disabled", who, way));
    lookup(set, tag_of(record.addr), hit_way, hit_state, corrected, fatal);
    if (hit_way >= 0) fail($sformatf("%s: the line is already in way %0d", who, hit_way));
    if (first_invalid(set, ~way_disable & ~fatal) >= 0 && first_invalid(set, ~way_disable & ~fatal) != way) begin
      fail($sformatf("%s: chose way %0d; way %0d is the lowest invalid candidate", who, way,
                     first_invalid(set, ~way_disable & ~fatal)));
    end
    dir_ops += 2;
    take_victim(set, way, who);
    account_errors(set, corrected, fatal, way);
    write_way(set, way, state, tag_of(record.addr), record.seed);
    dir_ops--;
    note($sformatf("%s into set %0d way %0d state %h", who, set, way, state));
  endfunction

  function void install_done(input int key);
    install_t record;
    record = install_of[key];
    install_of.delete(key);
    if (record.kind == INSTALL_INBOUND) begin
      inbound[record.key].install_last_cycle = vif.cycle;
      rx_lines++;
    end else begin
      entry[record.key].reinstall_seen = 1'b1;
      reinstalls++;
      set_users[entry[record.key].set]--;
    end
    if (record.kind == INSTALL_INBOUND) finish_inbound(record.key);
    else try_retire_cancelled(record.key);
  endfunction

  // ==========================================================================
  // Castout out messages
  // ==========================================================================

  function void tx_message(input lco_msg_t msg);
    if (!enable) return;
    note($sformatf("tx %s target %0d id %0d slot %0d line %h state %h beat %0d", msg_name(msg), msg.target, msg.id,
                   msg.slot, msg.addr, msg.state, msg.beat));
    case ({msg.cls, msg.cmd})
      {2'(CLS_REQ), 3'(REQ_CO_REQ)}:        tx_co_req(msg);
      {2'(CLS_REQ), 3'(REQ_RELEASE)}:       tx_release(msg);
      {2'(CLS_RSP), 3'(RSP_ACCEPT)},
      {2'(CLS_RSP), 3'(RSP_REFUSE)}:        tx_inbound_answer(msg);
      {2'(CLS_RSP), 3'(RSP_COMPLETE)}:      tx_inbound_complete(msg);
      {2'(CLS_DATA), 3'(DATA_CO_DATA)}:     tx_co_data(msg);
      {2'(CLS_DATA), 3'(DATA_SNOOP_DATA)}:  tx_snoop_data(msg);
      default: fail($sformatf("castout-out message with class %0d command %0d is not defined", msg.cls, msg.cmd));
    endcase
  endfunction

  function bit check_entry_message(input lco_msg_t msg, input string name);
    int e;
    e = int'(msg.id);
    if (e >= 16 || !entry[e].busy) begin
      fail($sformatf("%s names entry %0d, which holds no castout", name, e));
      return 1'b0;
    end
    if (msg.addr != entry[e].addr) begin
      fail($sformatf("%s of entry %0d carries line %h (the entry holds %h)", name, e, msg.addr, entry[e].addr));
      return 1'b0;
    end
    if (int'(msg.source) != region) begin
      fail($sformatf("%s of entry %0d carries source %0d (region is %0d)", name, e, msg.source, region));
    end
    return 1'b1;
  endfunction

  function void tx_co_req(input lco_msg_t msg);
    int         e;
    int         target;
    logic [3:0] state;
    bit         stable;
    if (int'(msg.id) < 16 && !entry[int'(msg.id)].busy) void'(request_before_read(msg));
    if (!check_entry_message(msg, "CO_REQ")) return;
    e      = int'(msg.id);
    target = int'(msg.target);
    state  = entry[e].alloc_state;
    stable = selection_stable(entry[e].alloc_cycle);
    if (!entry[e].state_history[msg.state]) begin
      fail($sformatf("CO_REQ of entry %0d carries state %h, which the line never had (now %h)",
                     e, msg.state, entry[e].state));
    end
    if (entry[e].cancelled && entry[e].requests == 0) begin
      fail($sformatf("CO_REQ of entry %0d sent after the castout was cancelled", e));
    end
    if (target > TARGET_MEMORY || target == region) begin
      fail($sformatf("CO_REQ of entry %0d to target %0d", e, target));
    end else if (entry[e].requests > 0) begin
      if (entry[e].response != RESP_REFUSE || target != TARGET_MEMORY ||
          !(entry[e].memory_expected || entry[e].refuse_open)) begin
        fail($sformatf("second CO_REQ of entry %0d to target %0d (only a refused modified line goes again, to memory)",
                       e, target));
      end
    end else if (has_qualifier(state) || (!send_enable && control_change_cycle + SETTLE < entry[e].alloc_cycle)) begin
      if (target != TARGET_MEMORY) fail($sformatf("CO_REQ of entry %0d (state %h, send %0d) to peer %0d, expected memory",
                                                  e, state, send_enable, target));
    end else if (target == TARGET_MEMORY) begin
      if (stable && any_peer_eligible() && send_enable) begin
        fail($sformatf("CO_REQ of entry %0d to memory although a peer is eligible", e));
      end
    end else begin
      if (!peer_mask[target] && stable) fail($sformatf("CO_REQ of entry %0d to peer %0d, which PEER_MASK excludes", e, target));
      if (stable && !peer_eligible(target)) fail($sformatf("CO_REQ of entry %0d to peer %0d, whose hint is 0", e, target));
      if (stable && peer_eligible(target) && hint_level[target] + history[target] != best_score()) begin
        fail($sformatf("CO_REQ of entry %0d to peer %0d with score %0d; the best score is %0d",
                       e, target, hint_level[target] + history[target], best_score()));
      end
    end
    entry[e].requests++;
    entry[e].target        = target;
    entry[e].request_cycle = vif.cycle;
    entry[e].response      = RESP_NONE;
    note($sformatf("CO_REQ entry %0d line %h to %0d", e, msg.addr, target));
  endfunction

  function void tx_release(input lco_msg_t msg);
    int e;
    if (!check_entry_message(msg, "RELEASE")) return;
    e = int'(msg.id);
    if (!cancel_in_flight(e) || entry[e].response != RESP_ACCEPT || entry[e].release_seen) begin
      fail($sformatf("RELEASE of entry %0d without a cancelled, accepted castout", e));
      return;
    end
    if (int'(msg.target) != entry[e].target || int'(msg.slot) != entry[e].peer_slot) begin
      fail($sformatf("RELEASE of entry %0d to target %0d slot %0d (accepted by %0d slot %0d)",
                     e, msg.target, msg.slot, entry[e].target, entry[e].peer_slot));
    end
    entry[e].release_seen = 1'b1;
    try_retire_cancelled(e);
  endfunction

  function void tx_co_data(input lco_msg_t msg);
    int e;
    if (!check_entry_message(msg, "CO_DATA")) return;
    e = int'(msg.id);
    if (entry[e].cancelled) begin
      fail($sformatf("CO_DATA beat %0d of entry %0d after a cancel that won", msg.beat, e));
      return;
    end
    if (entry[e].response != RESP_ACCEPT) begin
      fail($sformatf("CO_DATA beat %0d of entry %0d before an ACCEPT", msg.beat, e));
      return;
    end
    if (int'(msg.target) != entry[e].target || int'(msg.slot) != entry[e].peer_slot) begin
      fail($sformatf("CO_DATA of entry %0d to target %0d slot %0d (accepted by %0d slot %0d)",
                     e, msg.target, msg.slot, entry[e].target, entry[e].peer_slot));
    end
    if (int'(msg.beat) != entry[e].beats) begin
      fail($sformatf("CO_DATA of entry %0d: beat %0d out of order (expected %0d)", e, msg.beat, entry[e].beats));
    end
    if (msg.data != beat_data(entry[e].seed, int'(msg.beat))) begin
      fail($sformatf("CO_DATA beat %0d of entry %0d line %h: data differs from the victim's data",
                     msg.beat, e, msg.addr));
    end
    if (msg.beat == 2'd0) begin
      entry[e].beat0_cycle   = vif.cycle;
      entry[e].beat0_state   = msg.state;
      entry[e].beat0_pending = 1'b1;
    end
    if (msg.beat == 2'd0) check_deferred_beat0(e);
    entry[e].beats++;
    if (entry[e].beats == 4) tx_lines++;
  endfunction

  function void check_deferred_beat0(input int e);
    if (!entry[e].beat0_pending || entry[e].pending_snoops > 0) return;
    entry[e].beat0_pending = 1'b0;
    if (entry[e].beat0_state != entry[e].state) begin
      fail($sformatf("CO_DATA beat 0 of entry %0d line %h carries state %h; the entry's state is %h",
                     e, entry[e].addr, entry[e].beat0_state, entry[e].state));
    end
  endfunction

  function void tx_snoop_data(input lco_msg_t msg);
    if (int'(msg.target) != TARGET_FABRIC) fail($sformatf("SNOOP_DATA to target %0d (expected 31)", msg.target));
    snoop_data_beat(msg, 1'b1);
  endfunction

  function void tx_inbound_answer(input lco_msg_t msg);
    int       key;
    inbound_t record;
    bit       must_refuse;
    bit       must_accept;
    int       sure;
    int       maybe;
    string    name;
    name = (msg.cmd == 3'(RSP_ACCEPT)) ? "ACCEPT" : "REFUSE";
    key  = int'(msg.target) * 64 + int'(msg.id);
    if (msg.target > 5'd15 || !inbound.exists(key) || inbound[key].phase != CI_SENT) begin
      fail($sformatf("%s to %0d id %0d answers no castout request", name, msg.target, msg.id));
      return;
    end
    record = inbound[key];
    if (msg.addr != record.addr || int'(msg.source) != region) begin
      fail($sformatf("%s to %0d id %0d carries line %h source %0d (request line %h, region %0d)",
                     name, msg.target, msg.id, msg.addr, msg.source, record.addr, region));
    end
    sure  = slots_busy_sure();
    maybe = slots_busy_maybe() + slots_unanswered() - 1;
    must_refuse = record.source == region || sure >= 16 ||
                  (!receive_enable && control_change_cycle + SETTLE < record.request_cycle);
    must_accept = record.source != region && sure + maybe < 16 &&
                  receive_enable && control_change_cycle + SETTLE < record.request_cycle;
    if (msg.cmd == 3'(RSP_ACCEPT)) begin
      if (must_refuse) fail($sformatf("ACCEPT of line %h from %0d with %0d slots busy, receive %0d",
                                      record.addr, record.source, sure, receive_enable));
      if (slot_owner[msg.slot] >= 0) begin
        fail($sformatf("ACCEPT of line %h names slot %0d, which holds line %h",
                       record.addr, msg.slot, inbound[slot_owner[msg.slot]].addr));
      end
      note($sformatf("inbound line %h from %0d id %0d accepted in slot %0d", record.addr, record.source, record.id, msg.slot));
      slot_owner[msg.slot]  = key;
      slot_change_cycle     = vif.cycle;
      record.phase          = CI_ACCEPTED;
      record.slot           = int'(msg.slot);
      record.response_cycle = vif.cycle;
      inbound[key] = record;
    end else begin
      if (must_accept) fail($sformatf("REFUSE of line %h from %0d with %0d slots busy and receive enabled",
                                      record.addr, record.source, sure));
      note($sformatf("inbound line %h from %0d id %0d refused", record.addr, record.source, record.id));
      record.phase          = CI_REFUSED;
      record.response_cycle = vif.cycle;
      inbound[key] = record;
      inbound_of.delete(record.addr);
      set_users[set_of(record.addr)]--;
    end
  endfunction

  function void tx_inbound_complete(input lco_msg_t msg);
    int       key;
    inbound_t record;
    key = int'(msg.target) * 64 + int'(msg.id);
    if (msg.target > 5'd15 || !inbound.exists(key) || inbound[key].phase != CI_ACCEPTED) begin
      fail($sformatf("COMPLETE to %0d id %0d answers no accepted castout", msg.target, msg.id));
      return;
    end
    if (inbound[key].installed) begin
      free_slot(key);
      record = inbound[key];
      record.complete_cycle = vif.cycle;
      record.done_cycle     = vif.cycle;
      record.phase          = CI_DONE;
      inbound[key] = record;
      return;
    end
    record = inbound[key];
    if (msg.addr != record.addr || int'(msg.source) != region) begin
      fail($sformatf("COMPLETE to %0d id %0d carries line %h source %0d (line %h, region %0d)",
                     msg.target, msg.id, msg.addr, msg.source, record.addr, region));
    end
    if (record.beats_sent < 4 || record.last_beat_cycle >= vif.cycle) begin
      fail($sformatf("COMPLETE of line %h after only %0d beats", record.addr, record.beats_sent));
    end
    if (record.complete_cycle >= 0) begin
      fail($sformatf("second COMPLETE of line %h", record.addr));
    end
    record.complete_cycle = vif.cycle;
    inbound[key] = record;
    if (!is_valid(record.beat0_state)) finish_inbound(key);
  endfunction

  // ==========================================================================
  // Castout in messages (sent by the bench)
  // ==========================================================================

  function void inbound_queued(input int source, input int id, input logic [38:0] addr,
                               input logic [3:0] request_state, input logic [3:0] beat0_state,
                               input int unsigned seed);
    inbound_t record;
    int       key;
    key = source * 64 + id;
    if (inbound.exists(key) && inbound[key].phase != CI_DONE && inbound[key].phase != CI_REFUSED &&
        inbound[key].phase != CI_RELEASED) begin
      fail($sformatf("bench: castout-in id %0d of %0d reused", id, source));
    end
    record = '{source: source, id: id, addr: addr, request_state: request_state, beat0_state: beat0_state,
               seed: seed, phase: CI_QUEUED, request_cycle: -1, response_cycle: -1, slot: -1, beats_sent: 0,
               last_beat_cycle: -1, complete_cycle: -1, install_way: -1, install_first_cycle: -1,
               install_last_cycle: -1, done_cycle: -1, installed: 1'b0};
    inbound[key] = record;
    inbound_of[addr] = key;
    set_users[set_of(addr)]++;
  endfunction

  function void rx_message(input lco_msg_t msg);
    int       key;
    int       e;
    inbound_t record;
    if (!enable) return;
    note($sformatf("rx %s source %0d id %0d slot %0d line %h state %h beat %0d", msg_name(msg), msg.source, msg.id,
                   msg.slot, msg.addr, msg.state, msg.beat));
    case (msg.cls)
      2'(CLS_RSP): begin
        e = int'(msg.id);
        if (e >= 16 || !entry[e].busy || entry[e].addr != msg.addr) return;
        case (msg.cmd)
          3'(RSP_ACCEPT): begin
            entry[e].response       = RESP_ACCEPT;
            entry[e].peer_slot      = int'(msg.slot);
            entry[e].response_cycle = vif.cycle;
            entry[e].beats          = 0;
            if (entry[e].target < 16) begin
              if (history[entry[e].target] < 3) history[entry[e].target]++;
              selection_change_cycle = vif.cycle;
            end
          end
          3'(RSP_REFUSE): begin
            entry[e].response       = RESP_REFUSE;
            entry[e].response_cycle = vif.cycle;
            if (entry[e].target < 16) begin
              if (history[entry[e].target] > 0) history[entry[e].target]--;
              selection_change_cycle = vif.cycle;
            end
            if (entry[e].cancelled) begin
              try_retire_cancelled(e);
            end else if (entry[e].pending_snoops > 0 || demand_in_flight(entry[e].addr)) begin
              // The snoop or demand may reach the entry before or after the
              // block takes the refusal.
              entry[e].refuse_open = 1'b1;
            end else if (is_modified(entry[e].state)) begin
              entry[e].memory_expected = 1'b1;
            end else begin
              retire_entry(e, 1'b0);
            end
          end
          3'(RSP_COMPLETE): begin
            retire_entry(e, 1'b1);
          end
          default: ;
        endcase
      end

      2'(CLS_REQ): begin
        key = int'(msg.source) * 64 + int'(msg.id);
        if (!inbound.exists(key)) return;
        record = inbound[key];
        if (msg.cmd == 3'(REQ_CO_REQ)) begin
          record.phase         = CI_SENT;
          record.request_cycle = vif.cycle;
          inbound[key] = record;
        end else begin
          free_slot(key);
          record = inbound[key];
          record.phase      = CI_RELEASED;
          record.done_cycle = vif.cycle;
          inbound[key] = record;
          set_users[set_of(record.addr)]--;
        end
      end

      2'(CLS_DATA): begin
        key = int'(msg.source) * 64 + int'(msg.id);
        if (!inbound.exists(key)) return;
        record = inbound[key];
        record.beats_sent++;
        record.last_beat_cycle = vif.cycle;
        inbound[key] = record;
      end

      default: ;
    endcase
  endfunction

  // ==========================================================================
  // Capacity hints
  // ==========================================================================

  int hint_out_last_cycle;
  int hint_out_last_level;

  function int level_of(input int free_slots);
    if (free_slots >= 8) return 3;
    if (free_slots >= 4) return 2;
    if (free_slots >= 1) return 1;
    return 0;
  endfunction

  function void hint_in_sent(input int peer, input int level);
    if (hint_level[peer] != level) selection_change_cycle = vif.cycle;
    hint_level[peer] = level;
  endfunction

  function void hint_out(input int level);
    int low;
    int high;
    int busy;
    busy = slots_busy_sure();
    high = receive_enable ? level_of(16 - busy) : 0;
    low  = receive_enable ? level_of(16 - busy - slots_busy_maybe() - slots_unanswered()) : 0;
    if (slot_change_cycle + 8 >= vif.cycle) low = 0;
    if (enable && control_change_cycle + FREE_WINDOW < vif.cycle && (level < low || level > high)) begin
      fail($sformatf("capacity hint level %0d; %0d slots busy and receive %0d give %0d to %0d",
                     level, busy, receive_enable, low, high));
    end
    hint_out_last_cycle = vif.cycle;
    hint_out_last_level = level;
  endfunction

  // Called once a cycle with the link state
  function void tick(input bit link_now, input int link_cycle);
    int level;
    link_up       = link_now;
    link_up_cycle = link_cycle;
    level         = receive_enable ? level_of(16 - slots_busy_sure()) : 0;
    if (link_up && enable && vif.cycle > link_up_cycle + 300) begin
      if (vif.cycle - hint_out_last_cycle > 260) begin
        fail($sformatf("no capacity hint for %0d cycles", vif.cycle - hint_out_last_cycle));
        hint_out_last_cycle = vif.cycle;
      end
      if (slot_change_cycle + 64 < vif.cycle && control_change_cycle + 64 < vif.cycle && hint_out_last_cycle > 0 &&
          hint_out_last_level != level && hint_out_last_cycle + 64 < vif.cycle) begin
        fail($sformatf("capacity level is %0d for 64 cycles but the last hint sent was %0d", level, hint_out_last_level));
        hint_out_last_cycle = vif.cycle;
      end
    end
  endfunction

  // ==========================================================================
  // Queries
  // ==========================================================================

  function bit set_idle(input int set);
    return set_users[set] == 0;
  endfunction

  // The set itself when no operation holds it, else -1
  function int set_if_idle(input int set);
    return set_users[set] == 0 ? set : -1;
  endfunction

  // Line in one way: the line address, or 0 when the way is disabled, holds
  // an error or holds no valid line
  function logic [38:0] line_in_way(input int set, input int way);
    logic [31:0] data;
    int          status;
    if (way_disable[way]) return 39'd0;
    status = read_way(set, way, data);
    if (status != ECC_CLEAN || !is_valid(data[31:28])) return 39'd0;
    return line_addr(data[27:0], set);
  endfunction

  // 1 when an enabled way holds the line, corrected or not
  function bit directory_holds(input logic [38:0] addr);
    logic [31:0] data;
    for (int w = 0; w < 16; w++) begin
      if (!way_disable[w] && read_way(set_of(addr), w, data) != ECC_FATAL && is_valid(data[31:28]) &&
          data[27:0] == tag_of(addr)) return 1'b1;
    end
    return 1'b0;
  endfunction

  function int valid_ways(input int set);
    int count;
    count = 0;
    for (int w = 0; w < 16; w++) begin
      if (line_in_way(set, w) != 39'd0) count++;
    end
    return count;
  endfunction

  function bit line_in_flight(input logic [38:0] addr);
    return entry_of.exists(addr) || inbound_key(addr, vif.cycle) >= 0;
  endfunction

  // Directed tests rewrite the model where they checked the block by hand
  function void force_way(input int set, input int way, input logic [3:0] state,
                          input logic [27:0] tag, input int unsigned seed);
    dir_word[set][way] = {state, tag};
    dir_flip[set][way] = 39'd0;
    dir_seed[set][way] = seed;
  endfunction

  // Directed tests that pause the model drop the castout-in records they made
  function void forget_inbound(input int key);
    logic [38:0] addr;
    if (!inbound.exists(key)) return;
    addr = inbound[key].addr;
    inbound.delete(key);
    if (inbound_of.exists(addr)) inbound_of.delete(addr);
    set_users[set_of(addr)]--;
  endfunction

  // ==========================================================================
  // Quiet check
  // ==========================================================================

  function void check_quiet(input string where);
    int count;
    if (!enable) return;
    foreach (core_op[i]) begin
      if (core_op[i].active) fail($sformatf("%s: core id %0d (%s line %h) has no response",
                                            where, i, cmd_name(core_op[i].cmd), core_op[i].addr));
    end
    if (snoop_queue.size() > 0) fail($sformatf("%s: %0d snoops have no response", where, snoop_queue.size()));
    for (int e = 0; e < 16; e++) begin
      if (entry[e].busy && entry_may_be_gone(e)) retire_entry(e, 1'b0);
      if (entry[e].busy) begin
        fail($sformatf("%s: castout entry %0d (line %h, %0d requests, response %0d, %0d beats, cancelled %0d) is unfinished",
                       where, e, entry[e].addr, entry[e].requests, entry[e].response, entry[e].beats, entry[e].cancelled));
      end
    end
    foreach (reads[i]) fail($sformatf("%s: victim read of set %0d way %0d was never matched", where, reads[i].set, reads[i].way));
    reads.delete();
    foreach (inbound[k]) begin
      if (inbound[k].phase == CI_SENT || inbound[k].phase == CI_ACCEPTED || inbound[k].phase == CI_QUEUED) begin
        fail($sformatf("%s: castout-in of line %h from %0d is unfinished (phase %0d, %0d beats, complete %0d, install %0d)",
                       where, inbound[k].addr, inbound[k].source, inbound[k].phase, inbound[k].beats_sent,
                       inbound[k].complete_cycle, inbound[k].install_first_cycle));
      end
    end
    if (install_of.size() > 0) fail($sformatf("%s: %0d installs are unfinished", where, install_of.size()));
    if (snoop_data_expected.size() > 0) fail($sformatf("%s: SNOOP_DATA for tag %0d is missing",
                                                       where, snoop_data_expected[0].tag));
    if (snoop_data_early.size() > 0) fail($sformatf("%s: SNOOP_DATA tag %0d answers no snoop",
                                                    where, snoop_data_early[0].id));
    count = 0;
    for (int s = 0; s < 2048; s++) begin
      if (set_users[s] != 0) count++;
    end
    if (count > 0) fail($sformatf("bench: %0d sets still marked in use", count));
  endfunction

endclass

endpackage
