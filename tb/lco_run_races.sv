// ----------------------------------------------------------------------------
// lco_run_races.sv  Snoops and demands racing castouts and installs
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

package lco_run_races_pkg;

import lco_tb_pkg::*;
import lco_env_pkg::*;

class lco_run_races;

  lco_env env;

  function new(input lco_env environment);
    env = environment;
  endfunction

  // Every set of this run has one enabled way, and castouts go to peer 3.
  localparam int WAY  = 0;
  localparam int PEER = 3;

  int next_set;

  function int fresh_set();
    next_set++;
    return next_set;
  endfunction

  function int first_beat(input logic [38:0] line, input int from);
    foreach (env.fabric.tx_log[i]) begin
      if (env.fabric.tx_log[i].cycle >= from && env.fabric.tx_log[i].msg.cls == 2'(CLS_DATA) &&
          env.fabric.tx_log[i].msg.cmd == 3'(DATA_CO_DATA) && env.fabric.tx_log[i].msg.addr == line &&
          env.fabric.tx_log[i].msg.beat == 2'd0) begin
        return env.fabric.tx_log[i].cycle;
      end
    end
    return -1;
  endfunction

  // Starts the castout of a new modified or clean line; returns the line
  task automatic start_castout(input logic [3:0] state, output logic [38:0] victim);
    int set;
    int way;
    set    = fresh_set();
    victim = env.new_line(set);
    env.install(victim, state, way);
    void'(env.core.issue(CMD_INSTALL, env.new_line(set), 4'(COH_S), env.new_seed(), 0));
  endtask

  // Spends the block's DATA credits on a castout of its own and holds
  // their return, so the next accepted castout cannot send beat 0.
  task automatic drain_data_credits();
    logic [38:0] line;
    env.fabric.tx_hold[CLS_DATA] = 1'b1;
    start_castout(4'(COH_M), line);
    env.wait_cycles(150);
    env.expect_true(env.fabric.tx_credits[CLS_DATA] == 0, "bench: the block kept DATA credits");
  endtask

  task automatic release_all();
    env.fabric.tx_hold[CLS_DATA] = 1'b0;
    env.fabric.hold_target[PEER] = 1'b0;
    env.fabric.release_responses(-1);
    env.wait_quiet("race", 4000);
  endtask

  // ==========================================================================
  // Beat 0 against snoops and demands
  // ==========================================================================

  // Castout-out messages of one command for the line since a cycle
  function int tx_count(input int cls, input int cmd, input logic [38:0] line, input int from);
    int count;
    count = 0;
    foreach (env.fabric.tx_log[i]) begin
      if (env.fabric.tx_log[i].cycle >= from && env.fabric.tx_log[i].msg.cls == 2'(cls) &&
          env.fabric.tx_log[i].msg.cmd == 3'(cmd) && env.fabric.tx_log[i].msg.addr == line) count++;
    end
    return count;
  endfunction

  function logic [3:0] first_beat_state(input logic [38:0] line, input int from);
    foreach (env.fabric.tx_log[i]) begin
      if (env.fabric.tx_log[i].cycle >= from && env.fabric.tx_log[i].msg.cls == 2'(CLS_DATA) &&
          env.fabric.tx_log[i].msg.cmd == 3'(DATA_CO_DATA) && env.fabric.tx_log[i].msg.addr == line &&
          env.fabric.tx_log[i].msg.beat == 2'd0) begin
        return env.fabric.tx_log[i].msg.state;
      end
    end
    return 4'hF;
  endfunction

  // Both are queued before the credit goes out, so the earliest offset
  // must stay above -LEAD.
  localparam int LEAD         = 16;
  localparam int FIRST_OFFSET = -12;
  localparam int LAST_OFFSET  = 5;

  localparam int SNOOP_OWNER  = 0;
  localparam int SNOOP_RETRY  = 1;
  localparam int CANCEL_WON   = 0;
  localparam int CANCEL_LOST  = 1;
  localparam int CANCEL_LATE  = 2;

  // A snoop READ or a demand READ lands offset cycles after the one DATA
  // credit for beat 0 is handed out.
  task automatic first_beat_point(input bit demand, input int offset, output int outcome);
    logic [38:0] victim;
    int          from;
    int          start;
    int          id;
    int          tag;
    int          won;
    int          lost;
    drain_data_credits();
    start_castout(4'(COH_M), victim);
    env.wait_cycles(60);
    from  = env.vif.cycle;
    won   = env.model.cancels_won;
    lost  = env.model.cancels_lost;
    start = env.vif.cycle + LEAD;
    id    = -1;
    tag   = -1;
    if (demand) begin
      id = env.core.issue(CMD_READ, victim, 4'd0, 0, start + offset);
    end else begin
      tag = env.snoop.issue(SNP_READ, victim, start + offset, 0);
    end
    env.wait_until(start);
    env.fabric.tx_force[CLS_DATA] = 1;
    env.wait_cycles(60);
    if (demand) begin
      env.core.wait_done(id, 1000);
      demand_outcome(victim, id, from, won, lost, outcome);
    end else begin
      env.snoop.wait_done(tag, 1000);
      snoop_outcome(victim, tag, from, outcome);
    end
  endtask

  // Owner answer from the entry, or RETRY once beat 0 has left. Beat 0
  // carries S after the owner answer.
  task automatic snoop_outcome(input logic [38:0] victim, input int tag, input int from, output int outcome);
    int         result;
    logic [3:0] state;
    result = env.snoop.result[tag];
    release_all();
    state   = first_beat_state(victim, from);
    outcome = result == SRES_BUFFER_DATA ? SNOOP_OWNER : result == SRES_RETRY ? SNOOP_RETRY : -1;
    env.expect_true(outcome >= 0, $sformatf("snoop READ on a modified castout around beat 0 answered %s",
                                            snoop_result_name(result)));
    env.expect_true(state == (outcome == SNOOP_OWNER ? 4'(COH_S) : 4'(COH_M)),
                    $sformatf("snoop READ answered %s, beat 0 carried state %h", snoop_result_name(result), state));
  endtask

  // A cancel that wins sends RELEASE to the peer's slot and no data, and
  // the line comes back with the lateral source mark. Otherwise the line
  // leaves as CO_DATA with no RELEASE.
  task automatic demand_outcome(input logic [38:0] victim, input int id, input int from, input int won,
                                input int lost, output int outcome);
    int         result;
    int         way;
    logic [3:0] state;
    int         releases;
    int         beats;
    bit         kept;
    string      names [3];
    names = '{"won", "lost", "after beat 0"};
    release_all();
    env.core_op(CMD_PROBE, victim, 4'd0, result, way, state);
    releases = tx_count(CLS_REQ, REQ_RELEASE, victim, from);
    beats    = tx_count(CLS_DATA, DATA_CO_DATA, victim, from);
    outcome  = env.model.cancels_won > won ? CANCEL_WON : env.model.cancels_lost > lost ? CANCEL_LOST : CANCEL_LATE;
    kept     = result == RES_HIT && way == WAY && state == (4'(COH_M) | QUAL_SOURCE);
    env.expect_true(env.core.result[id] == RES_RETRY,
                    $sformatf("demand on a castout around beat 0 answered %s", core_result_name(env.core.result[id])));
    env.expect_true(outcome == CANCEL_WON ? kept && releases == 1 && beats == 0 : result == RES_MISS && releases == 0 && beats == 4,
                    $sformatf("cancel %s: PROBE %s way %0d state %h, %0d RELEASE and %0d CO_DATA beats of the line",
                              names[outcome], core_result_name(result), way, state, releases, beats));
  endtask

  task automatic first_beat_sweep(input bit demand);
    int counts [3];
    int outcome;
    env.begin_case(demand ? "races.cancel_vs_first_beat" : "races.snoop_vs_first_beat");
    counts = '{default: 0};
    for (int k = FIRST_OFFSET; k <= LAST_OFFSET; k++) begin
      first_beat_point(demand, k, outcome);
      if (outcome >= 0) counts[outcome]++;
    end
    if (demand) begin
      $display("cancel against beat 0: %0d won, %0d lost, %0d after beat 0", counts[CANCEL_WON], counts[CANCEL_LOST],
               counts[CANCEL_LATE]);
      env.expect_true(counts[CANCEL_WON] > 0 && counts[CANCEL_LOST] > 0, "bench: the cancel sweep did not reach both outcomes");
      env.end_case("a cancel wins until beat 0 is granted, then loses [finding 14]");
    end else begin
      $display("snoop against beat 0: %0d owner answers, %0d RETRY", counts[SNOOP_OWNER], counts[SNOOP_RETRY]);
      env.expect_true(counts[SNOOP_OWNER] > 0 && counts[SNOOP_RETRY] > 0, "bench: the snoop sweep did not reach both answers");
      env.end_case("the entry answers as owner until beat 0 is granted [finding 5]");
    end
  endtask

  // ==========================================================================
  // Invalidating snoop during a transfer
  // ==========================================================================

  task automatic receiver_snoop(input int kind);
    logic [38:0] line;
    int          key;
    int          result;
    int          latency;
    int          way;
    logic [3:0]  state;
    line = env.new_line(fresh_set());
    key  = env.fabric.inbound_send(6, line, 4'(COH_M), 4'(COH_M), env.new_seed(), 2, 1'b0);
    env.wait_cycles(80);
    env.snoop_op(kind, line, result, latency);
    env.expect_true(result == SRES_MISS, $sformatf("invalidating snoop on a line with two of four beats answered %s",
                                                   snoop_result_name(result)));
    env.core_op(CMD_READ, line, 4'd0, result, way, state);
    env.expect_true(result == RES_RETRY, $sformatf("demand on an accepted inbound line answered %s",
                                                   core_result_name(result)));
    env.fabric.inbound_beats(key, 4);
    env.wait_quiet("inbound line after the snoop", 3000);
    env.core_op(CMD_READ, line, 4'd0, result, way, state);
    env.expect_true(result == RES_HIT && state == (4'(COH_M) | QUAL_COPY),
                    $sformatf("inbound line after the snoop: %s state %h (the install must not turn into a drop)",
                              core_result_name(result), state));
    env.snoop_op(SNP_READ_EXCL, line, result, latency);
    env.expect_true(result == SRES_HIT_DATA, $sformatf("snoop on the installed line answered %s", snoop_result_name(result)));
  endtask

  task automatic invalidate_receiver();
    env.begin_case("races.invalidating_snoop_at_receiver");
    for (int i = 0; i < 2; i++) receiver_snoop(i == 0 ? SNP_READ_EXCL : SNP_KILL);
    env.end_case("a slot without all beats ignores snoops [finding S1]");
  endtask

  task automatic invalidate_sender();
    logic [38:0] victim;
    int          tag;
    int          result;
    int          latency;
    env.begin_case("races.invalidating_snoop_at_sender");
    drain_data_credits();
    start_castout(4'(COH_M), victim);
    env.wait_cycles(60);
    env.fabric.tx_force[CLS_DATA] = 1;
    env.wait_cycles(30);
    env.expect_true(first_beat(victim, 0) >= 0, "bench: beat 0 was not sent");
    env.snoop_op(SNP_READ_EXCL, victim, result, latency);
    env.expect_true(result == SRES_RETRY, $sformatf("snoop on a line in transfer answered %s", snoop_result_name(result)));
    release_all();
    env.snoop_op(SNP_READ_EXCL, victim, result, latency);
    env.expect_true(result == SRES_MISS, $sformatf("snoop after the COMPLETE answered %s", snoop_result_name(result)));
    env.end_case("the sender answers RETRY in transit, data arrives [finding S1]");
  endtask

  // ==========================================================================
  // State sent with beat 0
  // ==========================================================================

  task automatic probe_invalidated(input logic [38:0] victim);
    int result;
    int latency;
    env.snoop_op(SNP_PROBE, victim, result, latency);
    env.expect_true(result == SRES_MISS, $sformatf("snoop after the invalidation answered %s", snoop_result_name(result)));
  endtask

  // A snoop on a castout held before its response
  task automatic sender_state(input logic [3:0] line_state, input int kind, input int expected);
    logic [38:0] victim;
    int          result;
    int          latency;
    env.fabric.hold_target[PEER] = 1'b1;
    start_castout(line_state, victim);
    env.wait_cycles(60);
    env.snoop_op(kind, victim, result, latency);
    env.expect_true(result == expected, $sformatf("snoop %s on a castout in state %h answered %s", snoop_name(kind),
                                                  line_state, snoop_result_name(result)));
    if (kind == SNP_KILL || kind == SNP_READ_EXCL) probe_invalidated(victim);
    release_all();
  endtask

  // An inbound line is installed in the state of its beat 0
  task automatic receiver_state(input logic [3:0] beat0_state);
    logic [38:0] line;
    int          result;
    int          way;
    logic [3:0]  state;
    line = env.new_line(fresh_set());
    void'(env.fabric.inbound_send(7, line, 4'(COH_E), beat0_state, env.new_seed(), 4, 1'b0));
    env.wait_quiet("inbound line", 3000);
    env.core_op(CMD_READ, line, 4'd0, result, way, state);
    if (beat0_state == 4'(COH_I)) begin
      env.expect_true(result == RES_MISS, $sformatf("line with beat-0 state I was installed (%s)", core_result_name(result)));
    end else begin
      env.expect_true(result == RES_HIT && state == (beat0_state | QUAL_COPY),
                      $sformatf("line requested as E with beat-0 state %h: %s state %h", beat0_state,
                                core_result_name(result), state));
    end
  endtask

  task automatic state_with_beat0();
    logic [3:0] states [4];
    int         kinds [4];
    int         expected [4];
    env.begin_case("races.state_with_beat0");
    states   = '{4'(COH_E), 4'(COH_M), 4'(COH_M), 4'(COH_E)};
    kinds    = '{SNP_READ, SNP_READ, SNP_KILL, SNP_READ_EXCL};
    expected = '{SRES_HIT_CLEAN, SRES_BUFFER_DATA, SRES_HIT_CLEAN, SRES_HIT_CLEAN};
    foreach (states[i]) sender_state(states[i], kinds[i], expected[i]);
    states = '{4'(COH_S), 4'(COH_I), 4'(COH_M), 4'(COH_E)};
    foreach (states[i]) receiver_state(states[i]);
    env.end_case("beat 0 carries the current state; the receiver installs it [finding S4]");
  endtask

  // ==========================================================================
  // Snoops against installs
  // ==========================================================================

  localparam int SLOT_IGNORED = 0;
  localparam int SLOT_RETRY   = 1;
  localparam int SLOT_INSTALL = 2;

  // The model judges each answer. Outcome: 0 the slot was ignored (MISS),
  // 1 the owner slot answered RETRY, 2 the directory answered.
  task automatic snoop_install_at(input int offset, output int outcome);
    logic [38:0] line;
    int          tag;
    int          result;
    line = env.new_line(fresh_set());
    void'(env.fabric.inbound_send(8, line, 4'(COH_M), 4'(COH_M), env.new_seed(), 4, 1'b0));
    tag = env.snoop.issue(offset % 2 != 0 ? SNP_READ : SNP_PROBE, line, env.vif.cycle + offset, 0);
    env.wait_quiet("snoop against an install", 3000);
    result  = env.snoop.result[tag];
    outcome = result == SRES_MISS ? SLOT_IGNORED : result == SRES_RETRY ? SLOT_RETRY :
              result == SRES_HIT_DATA || result == SRES_HIT_CLEAN ? SLOT_INSTALL : -1;
  endtask

  task automatic install_sweep();
    int counts [3];
    int outcome;
    env.begin_case("races.snoop_vs_install");
    counts = '{default: 0};
    for (int k = 0; k <= 60; k += 3) begin
      snoop_install_at(k, outcome);
      if (outcome >= 0) counts[outcome]++;
    end
    $display("snoop against an install: %0d slot ignored, %0d RETRY, %0d from the directory", counts[SLOT_IGNORED],
             counts[SLOT_RETRY], counts[SLOT_INSTALL]);
    env.expect_true(counts[SLOT_IGNORED] > 0 && counts[SLOT_RETRY] > 0 && counts[SLOT_INSTALL] > 0,
                    "bench: the install sweep did not reach all three answers");
    env.end_case("snoops before, during and after an inbound line's ownership [finding 5]");
  endtask

  // The slot owns the line while its install waits for install credits.
  task automatic owner_slot();
    logic [38:0] first;
    logic [38:0] line;
    int          result;
    int          latency;
    env.begin_case("races.owner_slot_retry");
    env.array.hold_installs = 1'b1;
    first = env.new_line(fresh_set());
    void'(env.fabric.inbound_send(9, first, 4'(COH_E), 4'(COH_E), env.new_seed(), 4, 1'b0));
    env.wait_cycles(200);
    line = env.new_line(fresh_set());
    void'(env.fabric.inbound_send(9, line, 4'(COH_M), 4'(COH_M), env.new_seed(), 4, 1'b0));
    env.wait_cycles(200);
    env.snoop_op(SNP_READ, line, result, latency);
    env.expect_true(result == SRES_RETRY, $sformatf("snoop on a line owned by an inbound slot, not installed, answered %s",
                                                    snoop_result_name(result)));
    env.array.hold_installs = 1'b0;
    env.wait_quiet("owner slot", 3000);
    env.snoop_op(SNP_READ, line, result, latency);
    env.expect_true(result == SRES_HIT_DATA, $sformatf("snoop after the install answered %s", snoop_result_name(result)));
    env.end_case("owner slot answers RETRY until installed [finding 5]");
  endtask

  // ==========================================================================
  // Ways with install beats pending
  // ==========================================================================

  // The first line takes every install credit, so the second is decided
  // but cannot present its beats. Its way stays busy, and a core INSTALL
  // of another line into the one enabled way of that set answers RETRY.
  // The model does not know the busy way and is paused for that request.
  task automatic install_beats_pending();
    int          set;
    int          id;
    int          way;
    logic [38:0] line;
    logic [38:0] other;
    env.begin_case("races.install_beats_pending");
    env.array.hold_installs = 1'b1;
    void'(env.fabric.inbound_send(9, env.new_line(fresh_set()), 4'(COH_E), 4'(COH_E), env.new_seed(), 4, 1'b0));
    env.wait_cycles(200);
    set  = fresh_set();
    line = env.new_line(set);
    void'(env.fabric.inbound_send(9, line, 4'(COH_E), 4'(COH_E), env.new_seed(), 4, 1'b0));
    env.wait_cycles(200);
    other = env.new_line(set);
    env.model.enable = 1'b0;
    id = env.core.issue(CMD_INSTALL, other, 4'(COH_E), env.new_seed(), 0);
    env.core.wait_done(id, 1000);
    env.model.enable = 1'b1;
    env.expect_true(env.core.result[id] == RES_RETRY,
                    $sformatf("INSTALL into a way whose install beats wait answered %s way %0d",
                              core_result_name(env.core.result[id]), env.core.result_way[id]));
    env.array.hold_installs = 1'b0;
    env.wait_quiet("install beats pending", 3000);
    env.install(other, 4'(COH_E), way);
    env.end_case("a way stays busy until its fourth install beat");
  endtask

  // ==========================================================================
  // Several owner slots waiting for install credits
  // ==========================================================================

  // The array keeps its install credits, so the first line decided takes
  // all four and the others wait as owners. Lines 1 and 2 share a set, and
  // so do lines 3 and 4. The later line of a pair may take the way only
  // after the earlier one has presented its fourth install beat, and then
  // evicts it to memory. Each line must be installed once, with its own
  // data, and completed once.
  localparam int HELD = 5;

  function int complete_count(input logic [38:0] line);
    int count;
    count = 0;
    foreach (env.fabric.tx_log[i]) begin
      if (env.fabric.tx_log[i].msg.cls == 2'(CLS_RSP) && env.fabric.tx_log[i].msg.cmd == 3'(RSP_COMPLETE) &&
          env.fabric.tx_log[i].msg.addr == line) count++;
    end
    return count;
  endfunction

  // Install beats of the line's own data to its set and way since a cycle
  function int install_beats(input logic [38:0] line, input int unsigned seed, input int from);
    int count;
    count = 0;
    foreach (env.array.install_log[i]) begin
      if (env.array.install_log[i].cycle >= from && env.array.install_log[i].set == set_of(line) &&
          env.array.install_log[i].way == WAY &&
          env.array.install_log[i].data == beat_data(seed, env.array.install_log[i].beat)) count++;
    end
    return count;
  endfunction

  function int set_beats(input int set, input int from);
    int count;
    count = 0;
    foreach (env.array.install_log[i]) begin
      if (env.array.install_log[i].cycle >= from && env.array.install_log[i].set == set) count++;
    end
    return count;
  endfunction

  // CO_DATA beats of the line to memory that carry its own data
  function int memory_beats(input logic [38:0] line, input int unsigned seed, input int from);
    int count;
    count = 0;
    foreach (env.fabric.tx_log[i]) begin
      if (env.fabric.tx_log[i].cycle >= from && env.fabric.tx_log[i].msg.cls == 2'(CLS_DATA) &&
          env.fabric.tx_log[i].msg.cmd == 3'(DATA_CO_DATA) && env.fabric.tx_log[i].msg.addr == line &&
          env.fabric.tx_log[i].msg.target == 5'(TARGET_MEMORY) &&
          env.fabric.tx_log[i].msg.data == beat_data(seed, int'(env.fabric.tx_log[i].msg.beat))) count++;
    end
    return count;
  endfunction

  function void check_installed(input logic [38:0] line, input int unsigned seed, input int from);
    int beats;
    beats = install_beats(line, seed, from);
    env.expect_true(beats == 4 && complete_count(line) == 1,
                    $sformatf("line %h: %0d install beats with its data and %0d COMPLETE after the credits returned",
                              line, beats, complete_count(line)));
  endfunction

  // A line still hits, or it was evicted and left for memory with its data
  task automatic check_kept(input logic [38:0] line, input int unsigned seed, input int from, output bit kept);
    int         result;
    int         way;
    logic [3:0] state;
    int         beats;
    env.core_op(CMD_READ, line, 4'd0, result, way, state);
    beats = memory_beats(line, seed, from);
    kept  = result == RES_HIT && way == WAY && state == (4'(COH_M) | QUAL_COPY);
    env.expect_true(kept ? beats == 0 : result == RES_MISS && beats == 4,
                    $sformatf("line %h after the installs: %s way %0d state %h, %0d beats of its data to memory",
                              line, core_result_name(result), way, state, beats));
  endtask

  task automatic installs_wait_for_credits();
    logic [38:0] lines [HELD];
    int unsigned seeds [HELD];
    int          sets [3];
    logic [31:0] status;
    int          from;
    int          waiting;
    bit          kept;
    int          kept_count;
    env.begin_case("races.installs_wait_for_credits");
    env.wait_quiet("before the held installs", 3000);
    from = env.vif.cycle;
    env.array.hold_installs = 1'b1;
    foreach (sets[k]) sets[k] = fresh_set();
    foreach (lines[i]) begin
      lines[i] = env.new_line(sets[(i + 1) / 2]);
      seeds[i] = env.new_seed();
      void'(env.fabric.inbound_send(10 + i, lines[i], 4'(COH_M), 4'(COH_M), seeds[i], 4, 1'b0));
    end
    env.wait_cycles(300);
    env.read_register(6, status);
    waiting = 0;
    foreach (lines[i]) begin
      env.expect_true(complete_count(lines[i]) == 1, $sformatf("line %h held for install credits: %0d COMPLETE sent",
                                                               lines[i], complete_count(lines[i])));
      if (install_beats(lines[i], seeds[i], from) < 4) waiting++;
    end
    $display("install credits held: %0d lines waiting, STATUS shows %0d inbound slots busy", waiting, status[10:6]);
    env.expect_true(waiting >= 3 && int'(status[10:6]) >= waiting,
                    $sformatf("bench: %0d lines wait for install credits, STATUS shows %0d inbound slots busy",
                              waiting, status[10:6]));
    env.array.hold_installs = 1'b0;
    env.wait_quiet("held installs", 3000);

    foreach (lines[i]) check_installed(lines[i], seeds[i], from);
    foreach (sets[k]) begin
      env.expect_true(set_beats(sets[k], from) == (k == 0 ? 4 : 8),
                      $sformatf("%0d install beats to set %0d", set_beats(sets[k], from), sets[k]));
    end
    kept_count = 0;
    foreach (lines[i]) begin
      check_kept(lines[i], seeds[i], from, kept);
      kept_count += int'(kept);
    end
    env.expect_true(kept_count == 3, $sformatf("%0d of five lines in three one-way sets still hit", kept_count));
    env.end_case("every waiting line installed once with its own data");
  endtask

  // ==========================================================================
  // Snoop against a reinstall
  // ==========================================================================

  // Judged here with the model paused: 0 the entry answered and nothing
  // was installed, 1 RETRY while the reinstall was in flight, 2 the
  // directory answered after the fourth install beat. RETRY is taken up to
  // 3 cycles after that beat, as for an inbound line's install.
  function int reinstall_outcome(input int tag, input int set, input int unsigned seed, input int from);
    int first;
    int last;
    int beats;
    int answer;
    first = -1;
    last  = -1;
    beats = 0;
    foreach (env.array.install_log[i]) begin
      if (env.array.install_log[i].cycle >= from && env.array.install_log[i].set == set &&
          env.array.install_log[i].data == beat_data(seed, env.array.install_log[i].beat)) begin
        if (first < 0) first = env.array.install_log[i].cycle;
        last = env.array.install_log[i].cycle;
        beats++;
      end
    end
    answer = env.snoop.sent_cycle[tag] + env.snoop.latency[tag];
    if (env.snoop.result[tag] == SRES_RETRY) begin
      env.expect_true(beats == 4 && env.snoop.sent_cycle[tag] <= last + 3,
                      $sformatf("KILL sent in cycle %0d answered RETRY, reinstall beats %0d from %0d to %0d",
                                env.snoop.sent_cycle[tag], beats, first, last));
      return 1;
    end
    if (env.snoop.result[tag] == SRES_HIT_CLEAN && beats == 0) return 0;
    if (env.snoop.result[tag] == SRES_HIT_CLEAN && beats == 4 && answer > last) return 2;
    env.model.fail($sformatf("KILL sent in cycle %0d answered %s in %0d, reinstall beats %0d from %0d to %0d; no order gives this",
                             env.snoop.sent_cycle[tag], snoop_result_name(env.snoop.result[tag]), answer, beats, first, last));
    return -1;
  endfunction

  // A modified line's castout is cancelled while its victim read is held,
  // and a KILL comes offset cycles after the read is released.
  task automatic reinstall_point(input int offset, output int outcome);
    int          set;
    int          way;
    int          id;
    int          tag;
    int          from;
    int          start;
    int          result;
    logic [3:0]  state;
    logic [38:0] victim;
    logic [38:0] line;
    int unsigned victim_seed;
    int unsigned seed;
    set    = fresh_set();
    victim = env.new_line(set);
    env.install(victim, 4'(COH_M), way);
    victim_seed = env.model.dir_seed[set][WAY];
    line = env.new_line(set);
    seed = env.new_seed();
    env.wait_quiet("before a reinstall", 3000);
    env.model.enable = 1'b0;
    from = env.vif.cycle;
    env.array.hold_reads = 1'b1;
    id = env.core.issue(CMD_INSTALL, line, 4'(COH_S), seed, 0);
    env.core.wait_done(id, 1000);
    env.core_op(CMD_READ, victim, 4'd0, result, way, state);
    env.expect_true(result == RES_RETRY, $sformatf("demand on a castout before its data answered %s", core_result_name(result)));
    env.wait_cycles(30);
    start = env.vif.cycle + 2;
    tag = env.snoop.issue(SNP_KILL, victim, start + offset, 0);
    env.wait_until(start);
    env.array.hold_reads = 1'b0;
    drain();
    outcome = reinstall_outcome(tag, set, victim_seed, from);
    if (outcome == 0) begin
      env.model.force_way(set, WAY, 4'(COH_S), tag_of(line), seed);
      env.array.core_write(set, WAY, seed);
    end else begin
      env.model.force_way(set, WAY, outcome == 1 ? 4'(COH_M) | QUAL_SOURCE : 4'd0, tag_of(victim), victim_seed);
    end
    env.model.enable = 1'b1;
    if (outcome == 0) kept_after_nothing(line, from);
  endtask

  // A reinstall that installs nothing chooses no victim, so the line of the
  // core INSTALL keeps the one enabled way and is not cast out.
  task automatic kept_after_nothing(input logic [38:0] line, input int from);
    int         result;
    int         way;
    logic [3:0] state;
    int         requests;
    env.core_op(CMD_PROBE, line, 4'd0, result, way, state);
    requests = request_count(line, from);
    env.expect_true(result == RES_HIT && way == WAY && state == 4'(COH_S) && requests == 0,
                    $sformatf("line %h after a reinstall that installed nothing: PROBE %s way %0d state %h, %0d CO_REQ sent",
                              line, core_result_name(result), way, state, requests));
  endtask

  function int request_count(input logic [38:0] line, input int from);
    int count;
    count = 0;
    foreach (env.fabric.tx_log[i]) begin
      if (env.fabric.tx_log[i].cycle >= from && env.fabric.tx_log[i].msg.cls == 2'(CLS_REQ) &&
          env.fabric.tx_log[i].msg.cmd == 3'(REQ_CO_REQ) && env.fabric.tx_log[i].msg.addr == line) count++;
    end
    return count;
  endfunction

  task automatic drain();
    int start;
    start = env.vif.cycle;
    while ((env.core.outstanding() > 0 || env.snoop.outstanding() > 0 || env.fabric.pending() > 0 ||
            env.array.pending() > 0) && env.vif.cycle - start < 3000) @(negedge env.vif.core_clk);
    env.wait_cycles(30);
    env.expect_true(env.vif.cycle - start < 3000, "reinstall traffic did not drain");
  endtask

  task automatic reinstall_sweep();
    int counts [3];
    int outcome;
    env.begin_case("races.snoop_vs_reinstall");
    counts = '{default: 0};
    for (int k = -2; k <= 32; k++) begin
      reinstall_point(k, outcome);
      if (outcome >= 0) counts[outcome]++;
    end
    $display("KILL against a reinstall: %0d from the entry, %0d RETRY, %0d after the install", counts[0], counts[1], counts[2]);
    env.expect_true(counts[0] > 0 && counts[1] > 0 && counts[2] > 0, "bench: the sweep did not reach all three answers");
    env.end_case("entry, then RETRY, then the directory answers for a reinstalled line");
  endtask

  // ==========================================================================
  // State of a reinstalled line
  // ==========================================================================

  // CO_REQ messages of the line to memory since a cycle
  function int memory_requests(input logic [38:0] line, input int from);
    int count;
    count = 0;
    foreach (env.fabric.tx_log[i]) begin
      if (env.fabric.tx_log[i].cycle >= from && env.fabric.tx_log[i].msg.cls == 2'(CLS_REQ) &&
          env.fabric.tx_log[i].msg.cmd == 3'(REQ_CO_REQ) && env.fabric.tx_log[i].msg.addr == line &&
          env.fabric.tx_log[i].msg.target == 5'(TARGET_MEMORY)) count++;
    end
    return count;
  endfunction

  // A modified lateral copy leaves for memory, and a READ cancels the
  // castout while memory's ACCEPT is held.
  task automatic reinstall_state();
    logic [38:0] victim;
    logic [3:0]  state;
    int          set;
    int          way;
    int          from;
    int          result;
    env.begin_case("races.reinstall_state");
    set    = fresh_set();
    victim = env.new_line(set);
    env.install(victim, 4'(COH_M) | QUAL_COPY, way);
    env.fabric.hold_target[TARGET_MEMORY] = 1'b1;
    from = env.vif.cycle;
    void'(env.core.issue(CMD_INSTALL, env.new_line(set), 4'(COH_S), env.new_seed(), 0));
    env.wait_cycles(60);
    env.expect_true(memory_requests(victim, from) == 1, "bench: the castout of the lateral copy sent no CO_REQ to memory");
    env.core_op(CMD_READ, victim, 4'd0, result, way, state);
    env.expect_true(result == RES_RETRY, $sformatf("demand on a castout to memory answered %s", core_result_name(result)));
    env.fabric.hold_target[TARGET_MEMORY] = 1'b0;
    env.fabric.release_responses(TARGET_MEMORY);
    env.wait_quiet("reinstall of a lateral copy", 3000);
    env.core_op(CMD_PROBE, victim, 4'd0, result, way, state);
    env.expect_true(result == RES_HIT && way == WAY && state == (4'(COH_M) | QUAL_SOURCE),
                    $sformatf("PROBE of a line reinstalled from state %h: %s way %0d state %h (expected state %h)",
                              4'(COH_M) | QUAL_COPY, core_result_name(result), way, state, 4'(COH_M) | QUAL_SOURCE));
    env.end_case("a reinstall writes the coherence state with the lateral source mark alone");
  endtask

  // ==========================================================================
  // Refusals against the decide stage
  // ==========================================================================

  // An uncontended snoop or core request sent in cycle 0 is decided in 5.
  localparam int DECIDE = 5;

  localparam int REFUSE_SENT      = 0;
  localparam int REFUSE_DROPPED   = 1;
  localparam int REFUSE_CANCELLED = 2;

  // Pin cycle of the first REFUSE for the line since a cycle
  function int refuse_cycle(input logic [38:0] line, input int from);
    foreach (env.fabric.rx_log[i]) begin
      if (env.fabric.rx_log[i].cycle >= from && env.fabric.rx_log[i].msg.cls == 2'(CLS_RSP) &&
          env.fabric.rx_log[i].msg.cmd == 3'(RSP_REFUSE) && env.fabric.rx_log[i].msg.addr == line) begin
        return env.fabric.rx_log[i].cycle;
      end
    end
    return -1;
  endfunction

  // The peer's answer to the castout of a new line is a REFUSE that the
  // fabric holds until release_refusal.
  task automatic refused_castout(input logic [3:0] state, output logic [38:0] victim);
    env.fabric.accept_percent[PEER] = 0;
    env.fabric.hold_target[PEER]    = 1'b1;
    start_castout(state, victim);
    env.wait_cycles(60);
    env.fabric.accept_percent[PEER] = 100;
  endtask

  // The REFUSE reaches the pins in the cycle after the call.
  function void release_refusal();
    env.fabric.release_responses(PEER);
    env.fabric.hold_target[PEER] = 1'b0;
  endfunction

  // A snoop READ on a modified castout is decided in cycle d, and the REFUSE
  // reaches the pins in cycle d + offset. The relation is measured from the
  // pins: the snoop is decided two cycles before its response.
  task automatic refuse_snoop_point(input int offset, output int outcome);
    logic [38:0] victim;
    int          from;
    int          start;
    int          tag;
    int          relation;
    int          requests;
    int          beats;
    refused_castout(4'(COH_M), victim);
    from  = env.vif.cycle;
    start = from + 10;
    tag   = env.snoop.issue(SNP_READ, victim, start, 0);
    env.wait_until(start + DECIDE + offset - 1);
    release_refusal();
    env.snoop.wait_done(tag, 1000);
    env.wait_quiet("refusal against a snoop", 3000);
    relation = refuse_cycle(victim, from) - (env.snoop.sent_cycle[tag] + env.snoop.latency[tag] - 2);
    requests = memory_requests(victim, from);
    beats    = tx_count(CLS_DATA, DATA_CO_DATA, victim, from);
    outcome  = requests == 1 && beats == 4 ? REFUSE_SENT : requests == 0 && beats == 0 ? REFUSE_DROPPED : -1;
    env.expect_true(env.snoop.result[tag] == SRES_BUFFER_DATA,
                    $sformatf("snoop READ on a modified castout waiting for its answer got %s",
                              snoop_result_name(env.snoop.result[tag])));
    env.expect_true(outcome >= 0 && (relation >= 0 ? outcome == REFUSE_DROPPED : relation < -1 ? outcome == REFUSE_SENT : 1'b1),
                    $sformatf("REFUSE at the pins %0d cycles after the snoop READ was decided: %0d CO_REQ to memory, %0d CO_DATA beats",
                              relation, requests, beats));
  endtask

  task automatic refuse_snoop_sweep();
    int counts [2];
    int outcome;
    env.begin_case("races.refuse_vs_snoop");
    counts = '{default: 0};
    for (int k = -4; k <= 2; k++) begin
      refuse_snoop_point(k, outcome);
      if (outcome >= 0) counts[outcome]++;
    end
    $display("REFUSE against a snoop READ: %0d sent to memory, %0d dropped", counts[REFUSE_SENT], counts[REFUSE_DROPPED]);
    env.expect_true(counts[REFUSE_SENT] > 0 && counts[REFUSE_DROPPED] > 0, "bench: the refusal sweep did not reach both outcomes");
    env.end_case("a REFUSE used after the snoop was decided drops the cleaned line");
  endtask

  // Install beats to the line's set since a cycle
  function int line_set_beats(input logic [38:0] line, input int from);
    return set_beats(set_of(line), from);
  endfunction

  // The block spends its install credits on a line from another peer, and
  // the array then returns one of them.
  task automatic leave_one_install_credit();
    env.array.install_credit_budget = 0;
    void'(env.fabric.inbound_send(9, env.new_line(fresh_set()), 4'(COH_E), 4'(COH_E), env.new_seed(), 4, 1'b0));
    env.wait_cycles(150);
    env.expect_true(env.array.install_credits == 0,
                    $sformatf("bench: the block holds %0d install credits", env.array.install_credits));
    env.array.install_credit_budget = 1;
    env.wait_cycles(10);
  endtask

  // The reinstall has presented its first beat and waits for credits.
  // Demands, a PROBE and a snoop on the line must get RETRY.
  task automatic reinstall_waiting(input logic [38:0] victim, input int from);
    logic [3:0] state;
    int         result;
    int         way;
    int         latency;
    env.expect_true(line_set_beats(victim, from) == 1,
                    $sformatf("bench: %0d reinstall beats with one install credit", line_set_beats(victim, from)));
    env.core_op(CMD_READ_EXCL, victim, 4'd0, result, way, state);
    env.expect_true(result == RES_RETRY, $sformatf("READ_EXCL of a line with three reinstall beats to come got %s way %0d",
                                                   core_result_name(result), way));
    env.core_op(CMD_PROBE, victim, 4'd0, result, way, state);
    env.expect_true(result == RES_RETRY, $sformatf("PROBE of a line with three reinstall beats to come got %s way %0d",
                                                   core_result_name(result), way));
    env.snoop_op(SNP_PROBE, victim, result, latency);
    env.expect_true(result == SRES_RETRY, $sformatf("snoop PROBE of a line with three reinstall beats to come got %s",
                                                    snoop_result_name(result)));
  endtask

  // A READ of a clean castout is decided in cycle d, and the REFUSE reaches
  // the pins in cycle d - 1 + offset, so at offset 0 the REFUSE is used in
  // the READ's decide cycle. The block holds one install credit.
  task automatic refuse_cancel_point(input int offset, output int outcome);
    logic [38:0] victim;
    logic [3:0]  state;
    int          from;
    int          start;
    int          id;
    int          result;
    int          way;
    refused_castout(4'(COH_E), victim);
    leave_one_install_credit();
    from  = env.vif.cycle;
    start = from + 10;
    id    = env.core.issue(CMD_READ, victim, 4'd0, 0, start);
    env.wait_until(start + DECIDE + offset - 2);
    release_refusal();
    env.core.wait_done(id, 1000);
    env.expect_true(env.core.accept_cycle[id] == start, "bench: the READ was not accepted in the cycle it was sent");
    env.wait_cycles(80);
    result  = env.core.result[id];
    outcome = result == RES_RETRY ? REFUSE_CANCELLED : result == RES_MISS ? REFUSE_DROPPED : -1;
    env.expect_true(outcome >= 0 && (offset >= 0 ? outcome == REFUSE_CANCELLED : outcome == REFUSE_DROPPED),
                    $sformatf("READ of a clean castout decided %0d cycles after the REFUSE was used got %s",
                              -offset, core_result_name(result)));
    if (outcome == REFUSE_CANCELLED) reinstall_waiting(victim, from);
    env.array.install_credit_budget = -1;
    env.wait_quiet("refusal against a cancel", 3000);
    env.core_op(CMD_PROBE, victim, 4'd0, result, way, state);
    env.expect_true(outcome == REFUSE_CANCELLED ? result == RES_HIT && way == WAY && state == (4'(COH_E) | QUAL_SOURCE)
                                                : result == RES_MISS && line_set_beats(victim, from) == 0,
                    $sformatf("PROBE after the READ got %s: %s way %0d state %h, %0d install beats to the set",
                              core_result_name(env.core.result[id]), core_result_name(result), way, state,
                              line_set_beats(victim, from)));
  endtask

  task automatic refuse_cancel_sweep();
    int counts [3];
    int outcome;
    env.begin_case("races.refuse_vs_cancel");
    counts = '{default: 0};
    for (int k = -3; k <= 2; k++) begin
      refuse_cancel_point(k, outcome);
      if (outcome >= 0) counts[outcome]++;
    end
    $display("REFUSE against a READ of a clean castout: %0d cancelled, %0d dropped", counts[REFUSE_CANCELLED],
             counts[REFUSE_DROPPED]);
    env.expect_true(counts[REFUSE_CANCELLED] > 0 && counts[REFUSE_DROPPED] > 0,
                    "bench: the refusal sweep did not reach both outcomes");
    env.end_case("a READ decided with the REFUSE cancels and the line is reinstalled");
  endtask

  // ==========================================================================
  // A released slot taken by another line while demands are in flight
  // ==========================================================================

  // Cycle and slot of the block's answer of one command to a line sent in
  function int answer_cycle(input int cmd, input logic [38:0] line, input int from);
    foreach (env.fabric.tx_log[i]) begin
      if (env.fabric.tx_log[i].cycle >= from && env.fabric.tx_log[i].msg.cls == 2'(CLS_RSP) &&
          env.fabric.tx_log[i].msg.cmd == 3'(cmd) && env.fabric.tx_log[i].msg.addr == line) begin
        return env.fabric.tx_log[i].cycle;
      end
    end
    return -1;
  endfunction

  function int answer_slot(input int cmd, input logic [38:0] line, input int from);
    foreach (env.fabric.tx_log[i]) begin
      if (env.fabric.tx_log[i].cycle >= from && env.fabric.tx_log[i].msg.cls == 2'(CLS_RSP) &&
          env.fabric.tx_log[i].msg.cmd == 3'(cmd) && env.fabric.tx_log[i].msg.addr == line) begin
        return int'(env.fabric.tx_log[i].msg.slot);
      end
    end
    return -1;
  endfunction

  function int release_cycle(input logic [38:0] line, input int from);
    foreach (env.fabric.rx_log[i]) begin
      if (env.fabric.rx_log[i].cycle >= from && env.fabric.rx_log[i].msg.cls == 2'(CLS_REQ) &&
          env.fabric.rx_log[i].msg.cmd == 3'(REQ_RELEASE) && env.fabric.rx_log[i].msg.addr == line) begin
        return env.fabric.rx_log[i].cycle;
      end
    end
    return -1;
  endfunction

  // Peer 7 sends line L and releases its slot as soon as it is accepted.
  // The core sends READ two cycles after the CO_REQ, READ_EXCL after six
  // and a second READ after `offset`. With `reuse` set, peer 10 sends a
  // line of another set two cycles after the second READ, and it takes the
  // slot that the RELEASE freed. Returns the three results, and whether
  // the other line was accepted into L's slot before the second READ was
  // answered.
  task automatic release_point(input int offset, input bit reuse, output int results [3], output bit reached);
    logic [38:0] line;
    logic [38:0] other;
    int          start;
    int          ids [3];
    int          line_slot;
    int          other_slot;
    int          other_accept;
    env.wait_quiet("before a release race", 3000);
    line  = env.new_line(fresh_set());
    other = env.new_line(fresh_set());
    start = env.vif.cycle;
    void'(env.fabric.inbound_send(7, line, 4'(COH_E), 4'(COH_E), env.new_seed(), 4, 1'b1));
    ids[0] = env.core.issue(CMD_READ, line, 4'd0, env.new_seed(), start + 2);
    ids[1] = env.core.issue(CMD_READ_EXCL, line, 4'd0, env.new_seed(), start + 6);
    ids[2] = env.core.issue(CMD_READ, line, 4'd0, env.new_seed(), start + offset);
    env.wait_until(start + offset + 2);
    if (reuse) void'(env.fabric.inbound_send(10, other, 4'(COH_E), 4'(COH_E), env.new_seed(), 4, 1'b0));
    env.wait_quiet("release race", 3000);
    foreach (ids[i]) results[i] = env.core.result[ids[i]];
    line_slot    = answer_slot(RSP_ACCEPT, line, start);
    other_slot   = answer_slot(RSP_ACCEPT, other, start);
    other_accept = answer_cycle(RSP_ACCEPT, other, start);
    reached      = reuse && other_slot == line_slot && other_accept >= 0
                && other_accept < env.core.response_cycle[ids[2]];
    $display("release race at %0d%s: ACCEPT %0d slot %0d, RELEASE %0d; READ %s (%0d), READ_EXCL %s (%0d), READ %s (%0d)%s",
             offset, reuse ? " with reuse" : "", answer_cycle(RSP_ACCEPT, line, start) - start, line_slot,
             release_cycle(line, start) - start,
             core_result_name(results[0]), env.core.response_cycle[ids[0]] - start,
             core_result_name(results[1]), env.core.response_cycle[ids[1]] - start,
             core_result_name(results[2]), env.core.response_cycle[ids[2]] - start,
             reuse ? $sformatf(", other line accepted %0d slot %0d", other_accept - start, other_slot) : "");
  endtask

  // Freeing a slot clears it from every match in flight (Design
  // Specification 3.2, rule 5), and a slot answers RETRY only while it is
  // not free (Interface Specification 8). Each demand must therefore get
  // the same answer whether or not another line takes the freed slot.
  task automatic release_reuse_sweep();
    int  alone [3];
    int  reused [3];
    bit  reached [7];
    bit  ignored;
    env.begin_case("races.release_then_reuse");
    for (int offset = 6; offset <= 12; offset++) begin
      release_point(offset, 1'b0, alone, ignored);
      release_point(offset, 1'b1, reused, reached[offset - 6]);
      for (int i = 0; i < 3; i++) begin
        env.expect_true(reused[i] == alone[i],
                        $sformatf("demand %0d of the release race at %0d answered %s with the freed slot taken by another line, %s without",
                                  i, offset, core_result_name(reused[i]), core_result_name(alone[i])));
      end
    end
    env.expect_true(reached.or() != 1'b0, "bench: no point of the release race had the other line in the slot before the answer");
    env.end_case("a demand is not answered RETRY by a released slot that another line took");
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  task automatic run();
    int level [16];
    env.watchdog_cycles = 80000;
    next_set = 700;
    env.power_up();
    env.configure(1'b1, 1'b1, 16'hFFFF);
    env.write_register(3, ~(32'd1 << WAY));
    level = '{default: 0};
    level[PEER] = 3;
    for (int p = 0; p < 16; p++) env.fabric.set_hint(p, level[p]);
    env.settle();
    state_with_beat0();
    invalidate_receiver();
    invalidate_sender();
    first_beat_sweep(1'b0);
    first_beat_sweep(1'b1);
    install_sweep();
    owner_slot();
    install_beats_pending();
    installs_wait_for_credits();
    reinstall_sweep();
    reinstall_state();
    refuse_snoop_sweep();
    refuse_cancel_sweep();
    release_reuse_sweep();
  endtask

endclass

endpackage
