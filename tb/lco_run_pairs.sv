// ----------------------------------------------------------------------------
// lco_run_pairs.sv  Same-set operation pairs and victim read ordering
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

package lco_run_pairs_pkg;

import lco_tb_pkg::*;
import lco_env_pkg::*;

class lco_run_pairs;

  lco_env env;

  function new(input lco_env environment);
    env = environment;
  endfunction

  // Pairs meet in one set with few enabled ways. The reference model does not
  // know the grant order of two operations in flight, so each pair is checked
  // here against the outcomes of both orders, with the model paused.

  localparam int WAY_A     = 4;
  localparam int WAY_B     = 9;
  localparam int WAY_EVICT = 0;

  int next_set;
  int order_seen [string];

  function int fresh_set();
    next_set++;
    return next_set;
  endfunction

  // ==========================================================================
  // Logs
  // ==========================================================================

  function int reads_since(input int set, input int from);
    int count;
    count = 0;
    foreach (env.array.read_log[i]) begin
      if (env.array.read_log[i].set == set && env.array.read_log[i].cycle >= from) count++;
    end
    return count;
  endfunction

  function int requests_since(input logic [38:0] addr, input int from);
    int count;
    count = 0;
    foreach (env.fabric.tx_log[i]) begin
      if (env.fabric.tx_log[i].cycle >= from && env.fabric.tx_log[i].msg.cls == 2'(CLS_REQ) &&
          env.fabric.tx_log[i].msg.cmd == 3'(REQ_CO_REQ) && env.fabric.tx_log[i].msg.addr == addr) count++;
    end
    return count;
  endfunction

  // Checks the four data beats of one line sent since a cycle; returns beat 0's state
  function logic [3:0] line_sent(input logic [38:0] addr, input int unsigned seed, input int from,
                                 input int cmd, input string what);
    int         beats;
    logic [3:0] state;
    beats = 0;
    state = 4'hF;
    foreach (env.fabric.tx_log[i]) begin
      if (env.fabric.tx_log[i].cycle >= from && env.fabric.tx_log[i].msg.cls == 2'(CLS_DATA) &&
          env.fabric.tx_log[i].msg.cmd == 3'(cmd) && env.fabric.tx_log[i].msg.addr == addr) begin
        if (env.fabric.tx_log[i].msg.data != beat_data(seed, int'(env.fabric.tx_log[i].msg.beat))) begin
          env.model.fail($sformatf("%s beat %0d of line %h carries wrong data", what,
                                   env.fabric.tx_log[i].msg.beat, addr));
        end
        if (env.fabric.tx_log[i].msg.beat == 2'd0) state = env.fabric.tx_log[i].msg.state;
        beats++;
      end
    end
    if (beats != 4) env.model.fail($sformatf("%s of line %h: %0d beats sent (expected 4)", what, addr, beats));
    return state;
  endfunction

  // ==========================================================================
  // Pair frame
  // ==========================================================================

  int pair_start;

  task automatic pair_begin();
    env.wait_quiet("before a pair", 3000);
    env.model.enable = 1'b0;
    pair_start = env.vif.cycle;
  endtask

  task automatic pair_end();
    int start;
    start = env.vif.cycle;
    while ((env.core.outstanding() > 0 || env.snoop.outstanding() > 0 || env.fabric.pending() > 0 ||
            env.array.pending() > 0) && env.vif.cycle - start < 3000) @(negedge env.vif.core_clk);
    env.wait_cycles(30);
    env.expect_true(env.vif.cycle - start < 3000, "pair traffic did not drain");
  endtask

  task automatic pair_resume();
    env.model.enable = 1'b1;
  endtask

  function void check_distance(input int tag, input int id, input int snoop_cycle, input int core_cycle);
    if (tag >= 0 && env.snoop.sent_cycle[tag] != snoop_cycle) begin
      env.model.fail($sformatf("bench: snoop sent in cycle %0d, planned %0d", env.snoop.sent_cycle[tag], snoop_cycle));
    end
    if (id >= 0 && env.core.accept_cycle[id] != core_cycle) begin
      env.model.fail($sformatf("bench: core request accepted in cycle %0d, planned %0d", env.core.accept_cycle[id], core_cycle));
    end
  endfunction

  // One line in the only enabled way of a new set, with its data seed
  task automatic line_alone(input logic [3:0] state, output int set, output logic [38:0] line, output int unsigned seed);
    int way;
    env.write_register(3, ~(32'd1 << WAY_A));
    set  = fresh_set();
    line = env.new_line(set);
    env.install(line, state, way);
    seed = env.model.dir_seed[set][WAY_A];
  endtask

  // ==========================================================================
  // Invalidating snoop, then an install that may take the freed way
  // ==========================================================================

  task automatic kill_then_install(input int distance);
    int          set;
    logic [38:0] victim;
    logic [38:0] line;
    int unsigned seed;
    int unsigned new_seed;
    int          tag;
    int          id;
    int          start;
    line_alone(4'(COH_M), set, victim, seed);
    line     = env.new_line(set);
    new_seed = env.new_seed();
    pair_begin();
    start = env.vif.cycle + 6;
    tag = env.snoop.issue(SNP_KILL, victim, start, 0);
    id  = env.core.issue(CMD_INSTALL, line, 4'(COH_E), new_seed, start + distance);
    pair_end();
    check_distance(tag, id, start, start + distance);
    env.expect_true(env.snoop.result[tag] == SRES_HIT_CLEAN,
                    $sformatf("KILL of %h answered %s", victim, snoop_result_name(env.snoop.result[tag])));
    if (env.core.result[id] == RES_RETRY) begin
      // RETRY is for lines in flight only; the install did not happen.
      env.model.fail($sformatf("INSTALL of a new line %0d cycles after a KILL in its set answered RETRY", distance));
      env.model.force_way(set, WAY_A, 4'd0, tag_of(victim), 0);
      pair_resume();
      return;
    end
    env.expect_true(env.core.result[id] == RES_INSTALLED && env.core.result_way[id] == WAY_A,
                    $sformatf("INSTALL %0d cycles after the KILL answered %s way %0d", distance,
                              core_result_name(env.core.result[id]), env.core.result_way[id]));
    env.expect_true(reads_since(set, pair_start) == 0 && requests_since(victim, pair_start) == 0,
                    $sformatf("line %h cast out again after a KILL %0d cycles before the install", victim, distance));
    env.model.force_way(set, WAY_A, 4'(COH_E), tag_of(line), new_seed);
    env.array.core_write(set, WAY_A, new_seed);
    pair_resume();
  endtask

  // ==========================================================================
  // Invalidating snoop, then a core lookup of the same line
  // ==========================================================================

  task automatic snoop_then_read(input int kind, input int distance);
    int          set;
    logic [38:0] line;
    int unsigned seed;
    int          tag;
    int          id;
    int          start;
    int          expected;
    line_alone(4'(COH_M), set, line, seed);
    pair_begin();
    start = env.vif.cycle + 6;
    tag = env.snoop.issue(kind, line, start, 0);
    id  = env.core.issue(CMD_READ, line, 4'd0, 0, start + distance);
    pair_end();
    check_distance(tag, id, start, start + distance);
    expected = kind == SNP_KILL ? SRES_HIT_CLEAN : SRES_HIT_DATA;
    env.expect_true(env.snoop.result[tag] == expected,
                    $sformatf("snoop %s answered %s", snoop_name(kind), snoop_result_name(env.snoop.result[tag])));
    env.expect_true(env.core.result[id] == RES_MISS,
                    $sformatf("READ %0d cycles after snoop %s answered %s (expected MISS)", distance, snoop_name(kind),
                              core_result_name(env.core.result[id])));
    env.model.force_way(set, WAY_A, 4'd0, tag_of(line), 0);
    pair_resume();
  endtask

  // ==========================================================================
  // Core invalidation, then a snoop: either order, never a mix
  // ==========================================================================

  task automatic read_excl_then_snoop(input int distance);
    int          set;
    logic [38:0] line;
    int unsigned seed;
    int          tag;
    int          id;
    int          start;
    bit          core_first;
    bit          snoop_first;
    line_alone(4'(COH_M), set, line, seed);
    pair_begin();
    start = env.vif.cycle + 6;
    id  = env.core.issue(CMD_READ_EXCL, line, 4'd0, 0, start);
    tag = env.snoop.issue(SNP_READ, line, start + distance, 0);
    pair_end();
    check_distance(tag, id, start + distance, start);
    core_first  = env.core.result[id] == RES_HIT && env.core.result_state[id] == 4'(COH_M) &&
                  env.snoop.result[tag] == SRES_MISS;
    snoop_first = env.snoop.result[tag] == SRES_HIT_DATA && env.snoop.result_way[tag] == WAY_A &&
                  env.core.result[id] == RES_HIT && env.core.result_state[id] == 4'(COH_S);
    env.expect_true(core_first || snoop_first,
                    $sformatf("READ_EXCL then snoop READ at %0d: core %s state %h, snoop %s; neither order gives this",
                              distance, core_result_name(env.core.result[id]), env.core.result_state[id],
                              snoop_result_name(env.snoop.result[tag])));
    order_seen[$sformatf("read_excl_then_snoop %0d %s", distance, core_first ? "core first" : "snoop first")] = 1;
    env.model.force_way(set, WAY_A, 4'd0, tag_of(line), 0);
    pair_resume();
  endtask

  // ==========================================================================
  // Two snoops: the second sees the first's downgrade
  // ==========================================================================

  task automatic snoop_then_snoop(input int distance);
    int          set;
    logic [38:0] line;
    int unsigned seed;
    int          first;
    int          second;
    int          start;
    line_alone(4'(COH_M), set, line, seed);
    pair_begin();
    start  = env.vif.cycle + 6;
    first  = env.snoop.issue(SNP_READ, line, start, 0);
    second = env.snoop.issue(SNP_READ_EXCL, line, start + distance, 0);
    pair_end();
    check_distance(first, -1, start, 0);
    check_distance(second, -1, start + distance, 0);
    env.expect_true(env.snoop.result[first] == SRES_HIT_DATA && env.snoop.result[second] == SRES_HIT_CLEAN,
                    $sformatf("snoop READ then READ_EXCL at %0d answered %s and %s (expected HIT_DATA, HIT_CLEAN)",
                              distance, snoop_result_name(env.snoop.result[first]),
                              snoop_result_name(env.snoop.result[second])));
    env.model.force_way(set, WAY_A, 4'd0, tag_of(line), 0);
    pair_resume();
  endtask

  // ==========================================================================
  // Two misses in one set never pick the same victim
  // ==========================================================================

  // A line of the given state in one way of the set, alone enabled, and a
  // new line with its seed to install later
  task automatic old_and_new(input int set, input int way, input logic [3:0] state, output logic [38:0] old,
                             output int unsigned old_seed, output logic [38:0] line, output int unsigned seed);
    int chosen;
    env.write_register(3, ~(32'd1 << way));
    old = env.new_line(set);
    env.install(old, state, chosen);
    old_seed = env.model.dir_seed[set][chosen];
    line = env.new_line(set);
    seed = env.new_seed();
  endtask

  task automatic two_installs(input int distance, input logic [3:0] victim_state);
    int          set;
    logic [38:0] old [2];
    int unsigned old_seed [2];
    logic [38:0] line [2];
    int unsigned seed [2];
    int          id [2];
    int          start;
    set = fresh_set();
    for (int i = 0; i < 2; i++) begin
      old_and_new(set, i == 0 ? WAY_A : WAY_B, victim_state, old[i], old_seed[i], line[i], seed[i]);
    end
    env.write_register(3, ~((32'd1 << WAY_A) | (32'd1 << WAY_B)));
    env.expect_true(env.model.valid_ways(set) == 2, "bench: both enabled ways must hold a line");
    pair_begin();
    start = env.vif.cycle + 6;
    id[0] = env.core.issue(CMD_INSTALL, line[0], 4'(COH_E), seed[0], start);
    id[1] = env.core.issue(CMD_INSTALL, line[1], 4'(COH_E), seed[1], start + distance);
    pair_end();
    check_distance(-1, id[0], 0, start);
    check_distance(-1, id[1], 0, start + distance);
    for (int i = 0; i < 2; i++) begin
      env.expect_true(env.core.result[id[i]] == RES_INSTALLED,
                      $sformatf("INSTALL %0d answered %s", i, core_result_name(env.core.result[id[i]])));
    end
    env.expect_true(env.core.result_way[id[0]] != env.core.result_way[id[1]],
                    $sformatf("two misses %0d cycles apart both chose way %0d", distance, env.core.result_way[id[0]]));
    if (is_modified(victim_state)) begin
      env.expect_true(reads_since(set, pair_start) == 2, $sformatf("%0d victim reads for two modified victims",
                                                                   reads_since(set, pair_start)));
      for (int i = 0; i < 2; i++) begin
        env.expect_true(requests_since(old[i], pair_start) == 1, $sformatf("victim %h requested %0d times",
                                                                           old[i], requests_since(old[i], pair_start)));
        void'(line_sent(old[i], old_seed[i], pair_start, DATA_CO_DATA, "CO_DATA"));
      end
    end else begin
      env.expect_true(reads_since(set, pair_start) == 0, "clean victims were read with lateral sending off");
    end
    for (int i = 0; i < 2; i++) begin
      env.model.force_way(set, env.core.result_way[id[i]], 4'(COH_E), tag_of(line[i]), seed[i]);
      env.array.core_write(set, env.core.result_way[id[i]], seed[i]);
    end
    pair_resume();
  endtask

  // ==========================================================================
  // Snoop in A while its line's castout is allocated in D
  // ==========================================================================

  // The castout of a snooped victim is requested once and carries the
  // snooped state in beat 0
  function void snooped_castout(input logic [38:0] victim, input int unsigned seed, input int kind);
    logic [3:0] first_state;
    env.expect_true(requests_since(victim, pair_start) == 1, "castout of the victim was not requested once");
    first_state = line_sent(victim, seed, pair_start, DATA_CO_DATA, "CO_DATA");
    env.expect_true(first_state == (kind == SNP_READ ? 4'(COH_S) : 4'd0),
                    $sformatf("beat 0 of the castout carries state %h after the snoop", first_state));
    if (kind == SNP_READ) void'(line_sent(victim, seed, pair_start, DATA_SNOOP_DATA, "SNOOP_DATA"));
  endfunction

  task automatic install_then_snoop(input int kind, input int distance);
    int          set;
    logic [38:0] victim;
    logic [38:0] line;
    int unsigned seed;
    int unsigned new_seed;
    int          tag;
    int          id;
    int          start;
    int          reads;
    bit          core_first;
    bit          snoop_first;
    line_alone(4'(COH_M), set, victim, seed);
    line     = env.new_line(set);
    new_seed = env.new_seed();
    pair_begin();
    start = env.vif.cycle + 8;
    id  = env.core.issue(CMD_INSTALL, line, 4'(COH_E), new_seed, start);
    tag = env.snoop.issue(kind, victim, start + distance, 0);
    pair_end();
    check_distance(tag, id, start + distance, start);
    reads = reads_since(set, pair_start);
    if (env.core.result[id] == RES_RETRY) begin
      // RETRY is for lines in flight only; the install did not happen.
      env.model.fail($sformatf("INSTALL of a new line answered RETRY with a snoop %0d cycles away", distance));
      env.model.force_way(set, WAY_A, kind == SNP_READ ? 4'(COH_S) : 4'd0, tag_of(victim), seed);
      pair_resume();
      return;
    end
    env.expect_true(env.core.result[id] == RES_INSTALLED && env.core.result_way[id] == WAY_A,
                    $sformatf("INSTALL answered %s way %0d", core_result_name(env.core.result[id]),
                              env.core.result_way[id]));
    if (kind == SNP_READ) begin
      core_first  = env.snoop.result[tag] == SRES_BUFFER_DATA && reads == 1;
      snoop_first = env.snoop.result[tag] == SRES_HIT_DATA && env.snoop.result_way[tag] == WAY_A && reads == 0;
    end else begin
      core_first  = env.snoop.result[tag] == SRES_HIT_CLEAN && reads == 1;
      snoop_first = env.snoop.result[tag] == SRES_HIT_CLEAN && reads == 0;
    end
    if (distance <= 0) begin
      env.expect_true(snoop_first, $sformatf("snoop %0d cycles after the install was not served first: %s with %0d victim reads",
                                             distance, snoop_result_name(env.snoop.result[tag]), reads));
    end else begin
      env.expect_true(core_first || snoop_first,
                      $sformatf("snoop %s %0d cycles after the evicting install: %s with %0d victim reads; neither order gives this",
                                snoop_name(kind), distance, snoop_result_name(env.snoop.result[tag]), reads));
    end
    // A castout that a KILL invalidates before its request may be abandoned.
    if (core_first && !(kind == SNP_KILL && requests_since(victim, pair_start) == 0)) snooped_castout(victim, seed, kind);
    order_seen[$sformatf("install_then_snoop %s %0d %s", snoop_name(kind), distance,
                         core_first ? "install first" : "snoop first")] = 1;
    env.model.force_way(set, WAY_A, 4'(COH_E), tag_of(line), new_seed);
    env.array.core_write(set, WAY_A, new_seed);
    pair_resume();
  endtask

  // ==========================================================================
  // Victim read ahead of install data, and of the INSTALL response
  // ==========================================================================

  task automatic install_victim_read_order();
    int          set;
    logic [38:0] victim;
    logic [38:0] line;
    int unsigned seed;
    int          key;
    int          read_cycle;
    int          beat_cycle;
    int          result;
    int          way;
    logic [3:0]  state;
    env.begin_case("pairs.install_victim_read_order");
    env.configure(1'b0, 1'b1, 16'hFFFF);
    line_alone(4'(COH_M), set, victim, seed);
    line = env.new_line(set);
    env.array.hold_reads = 1'b1;
    key = env.fabric.inbound_send(2, line, 4'(COH_E), 4'(COH_E), env.new_seed(), 4, 1'b0);
    env.wait_cycles(300);
    read_cycle = -1;
    beat_cycle = -1;
    foreach (env.array.read_log[i]) begin
      if (env.array.read_log[i].set == set && env.array.read_log[i].way == WAY_A) read_cycle = env.array.read_log[i].cycle;
    end
    foreach (env.array.install_log[i]) begin
      if (beat_cycle < 0 && env.array.install_log[i].set == set && env.array.install_log[i].way == WAY_A) begin
        beat_cycle = env.array.install_log[i].cycle;
      end
    end
    env.expect_true(read_cycle >= 0, "no victim read for the install's victim");
    env.expect_true(beat_cycle < 0 || read_cycle <= beat_cycle,
                    $sformatf("install beat to the victim's way in cycle %0d before its victim read in %0d", beat_cycle, read_cycle));
    env.array.hold_reads = 1'b0;
    env.wait_quiet("victim read before install beats", 3000);
    env.core_op(CMD_READ, line, 4'd0, result, way, state);
    env.end_case("victim read before the first install beat [finding S6]");

    env.begin_case("pairs.install_response_after_victim_read");
    env.configure(1'b0, 1'b0, 16'hFFFF);
    begin
      int sets [$];
      for (int i = 0; i < env.array.array_depth + 2; i++) begin
        line_alone(4'(COH_M), set, victim, seed);
        sets.push_back(set);
      end
      env.array.hold_reads = 1'b1;
      foreach (sets[i]) void'(env.core.issue(CMD_INSTALL, env.new_line(sets[i]), 4'(COH_S), env.new_seed(), 0));
    end
    env.wait_cycles(200);
    env.expect_true(env.core.outstanding() >= 2,
                    $sformatf("%0d installs unanswered while their victim reads had no array credit", env.core.outstanding()));
    env.array.hold_reads = 1'b0;
    env.wait_quiet("install response after victim read", 3000);
    env.end_case("INSTALL answered no earlier than its victim read");
  endtask

  // ==========================================================================
  // Castout in behind an INSTALL answer that the core holds
  // ==========================================================================

  // The core writes an INSTALL's data once it has taken the answer. Polled
  // at the falling edge ahead of the array model, the write is queued
  // before any install beat presented after the cycle of the take.
  task automatic write_on_answer(input int id, input int set, input int unsigned seed);
    while (!env.core.done[id]) @(negedge env.vif.core_clk);
    env.array.core_write(set, env.core.result_way[id], seed);
  endtask

  // Line X takes the one enabled way of a set of clean lines while the core
  // holds north_resp_ready low. A snoop READ_EXCL of X, or the core's own
  // READ_EXCL two cycles behind the INSTALL, invalidates the way, and a
  // peer's modified line Y is then installed there. Y's beats must wait for
  // the core to take X's answer, and Y's later castout must carry Y's data.
  task automatic answer_before_install_beats(input bit by_snoop);
    int          set;
    logic [38:0] old;
    int unsigned old_seed;
    logic [38:0] line;
    int unsigned seed;
    logic [38:0] incoming;
    int unsigned incoming_seed;
    logic [38:0] last;
    int unsigned last_seed;
    int          id;
    int          excl;
    int          tag;
    int          key;
    int          evict_id;
    int          start;
    int          early;
    int          beats;
    env.begin_case(by_snoop ? "pairs.held_answer_snoop" : "pairs.held_answer_read_excl");
    line_alone(4'(COH_E), set, old, old_seed);
    line          = env.new_line(set);
    seed          = env.new_seed();
    incoming      = env.new_line(set);
    incoming_seed = env.new_seed();
    last          = env.new_line(set);
    last_seed     = env.new_seed();
    pair_begin();
    env.core.ready_mode = 1;
    start = env.vif.cycle + 6;
    id    = env.core.issue(CMD_INSTALL, line, 4'(COH_E), seed, start);
    excl  = by_snoop ? -1 : env.core.issue(CMD_READ_EXCL, line, 4'd0, 0, start + 2);
    tag   = by_snoop ? env.snoop.issue(SNP_READ_EXCL, line, start + 8, 0) : -1;
    fork
      write_on_answer(id, set, seed);
    join_none
    env.wait_cycles(40);
    key = env.fabric.inbound_send(3, incoming, 4'(COH_M), 4'(COH_M), incoming_seed, 4, 1'b0);
    env.wait_cycles(300);
    env.core.ready_mode = 0;
    pair_end();
    check_distance(-1, id, 0, start);
    check_distance(tag, excl, start + 8, start + 2);

    env.expect_true(env.core.result[id] == RES_INSTALLED && env.core.result_way[id] == WAY_A,
                    $sformatf("INSTALL of X answered %s way %0d", core_result_name(env.core.result[id]),
                              env.core.result_way[id]));
    if (by_snoop) begin
      env.expect_true(env.snoop.result[tag] == SRES_HIT_CLEAN,
                      $sformatf("snoop READ_EXCL of X answered %s", snoop_result_name(env.snoop.result[tag])));
    end else begin
      env.expect_true(env.core.result[excl] == RES_HIT && env.core.result_way[excl] == WAY_A,
                      $sformatf("READ_EXCL of X answered %s way %0d", core_result_name(env.core.result[excl]),
                                env.core.result_way[excl]));
    end
    early = 0;
    beats = 0;
    foreach (env.array.install_log[i]) begin
      if (env.array.install_log[i].cycle >= pair_start && env.array.install_log[i].set == set &&
          env.array.install_log[i].way == WAY_A) begin
        beats++;
        early += int'(env.array.install_log[i].cycle <= env.core.response_cycle[id]);
      end
    end
    env.expect_true(beats == 4, $sformatf("%0d install beats of Y to way %0d (expected 4)", beats, WAY_A));
    env.expect_true(early == 0, $sformatf("%0d install beats of Y presented by cycle %0d, in which the core took X's answer",
                                          early, env.core.response_cycle[id]));

    // Y is evicted to memory with the data that the array holds for it
    start    = env.vif.cycle;
    evict_id = env.core.issue(CMD_INSTALL, last, 4'(COH_E), last_seed, 0);
    pair_end();
    env.expect_true(env.core.result[evict_id] == RES_INSTALLED,
                    $sformatf("INSTALL evicting Y answered %s", core_result_name(env.core.result[evict_id])));
    void'(line_sent(incoming, incoming_seed, start, DATA_CO_DATA, "CO_DATA of Y"));

    env.model.forget_inbound(key);
    env.model.force_way(set, WAY_A, 4'(COH_E), tag_of(last), last_seed);
    env.array.core_write(set, WAY_A, last_seed);
    pair_resume();
    env.end_case("install beats wait for the INSTALL answer, Y's data kept");
  endtask

  // Modified line R sits in the one enabled way. The INSTALL of X evicts it
  // with the answer held at the core, behind the answer to a PROBE of
  // another set. A READ of R cancels R's castout while the array holds the
  // victim read, and a snoop READ_EXCL invalidates X. R's reinstall then
  // takes the way, and its beats must wait for the core to take X's answer.
  // The core takes the PROBE's answer alone first, so that X's answer moves
  // to the pins and is held there as well.
  task automatic answer_before_reinstall_beats();
    int          set;
    logic [38:0] victim;
    int unsigned victim_seed;
    logic [38:0] line;
    int unsigned seed;
    logic [38:0] last;
    int unsigned last_seed;
    int          probe;
    int          id;
    int          read;
    int          tag;
    int          evict_id;
    int          start;
    int          early;
    int          beats;
    env.begin_case("pairs.held_answer_reinstall");
    line_alone(4'(COH_M), set, victim, victim_seed);
    line      = env.new_line(set);
    seed      = env.new_seed();
    last      = env.new_line(set);
    last_seed = env.new_seed();
    pair_begin();
    env.core.ready_mode  = 1;
    env.array.hold_reads = 1'b1;
    start = env.vif.cycle + 6;
    probe = env.core.issue(CMD_PROBE, env.new_line(fresh_set()), 4'd0, 0, start - 2);
    id    = env.core.issue(CMD_INSTALL, line, 4'(COH_E), seed, start);
    read  = env.core.issue(CMD_READ, victim, 4'd0, 0, start + 12);
    tag   = env.snoop.issue(SNP_READ_EXCL, line, start + 20, 0);
    fork
      write_on_answer(id, set, seed);
    join_none
    env.wait_cycles(60);
    env.array.hold_reads = 1'b0;
    env.wait_cycles(300);
    env.core.ready_mode = 0;
    while (!env.core.done[probe]) @(negedge env.vif.core_clk);
    env.core.ready_mode = 1;
    env.wait_cycles(100);
    env.expect_true(!env.core.done[id], "bench: the core took X's answer with the PROBE's");
    env.core.ready_mode = 0;
    pair_end();
    check_distance(tag, read, start + 20, start + 12);

    env.expect_true(env.core.result[id] == RES_INSTALLED && env.core.result_way[id] == WAY_A,
                    $sformatf("INSTALL of X answered %s way %0d", core_result_name(env.core.result[id]),
                              env.core.result_way[id]));
    env.expect_true(env.core.result[read] == RES_RETRY,
                    $sformatf("READ of R answered %s (expected RETRY)", core_result_name(env.core.result[read])));
    env.expect_true(env.snoop.result[tag] == SRES_HIT_CLEAN,
                    $sformatf("snoop READ_EXCL of X answered %s", snoop_result_name(env.snoop.result[tag])));
    early = 0;
    beats = 0;
    foreach (env.array.install_log[i]) begin
      if (env.array.install_log[i].cycle >= pair_start && env.array.install_log[i].set == set &&
          env.array.install_log[i].way == WAY_A) begin
        beats++;
        early += int'(env.array.install_log[i].cycle <= env.core.response_cycle[id]);
      end
    end
    env.expect_true(beats == 4, $sformatf("%0d reinstall beats of R to way %0d (expected 4)", beats, WAY_A));
    env.expect_true(early == 0, $sformatf("%0d reinstall beats of R presented by cycle %0d, in which the core took X's answer",
                                          early, env.core.response_cycle[id]));

    // R is evicted to memory with the data that the array holds for it
    start    = env.vif.cycle;
    evict_id = env.core.issue(CMD_INSTALL, last, 4'(COH_E), last_seed, 0);
    pair_end();
    env.expect_true(env.core.result[evict_id] == RES_INSTALLED,
                    $sformatf("INSTALL evicting R answered %s", core_result_name(env.core.result[evict_id])));
    void'(line_sent(victim, victim_seed, start, DATA_CO_DATA, "CO_DATA of R"));

    env.model.force_way(set, WAY_A, 4'(COH_E), tag_of(last), last_seed);
    env.array.core_write(set, WAY_A, last_seed);
    pair_resume();
    env.end_case("reinstall beats wait for the INSTALL answer, R's data kept");
  endtask

  // ==========================================================================
  // Held INSTALL answer at each place of the response queue
  // ==========================================================================

  // The queue writes its eight places in turn from reset and keeps each
  // answer where it was written. Each pass first brings the block's answer
  // count to a fixed remainder modulo 8, so that the number of answers
  // ahead of X's also sets the place X's answer is written to.

  localparam int WAY_LOW = WAY_A ^ 4;

  int probe_set;
  int ahead [8];
  int other_way_early;

  // PROBEs of lines never installed, one per cycle from a given cycle
  function void answers_ahead(input int count, input int from);
    for (int i = 0; i < count; i++) ahead[i] = env.core.issue(CMD_PROBE, env.new_line(probe_set), 4'd0, 0, from + i);
  endfunction

  task automatic align_answers(input int remainder);
    int count;
    count = (remainder - env.core.responses % 8 + 8) % 8;
    answers_ahead(count, 0);
    if (count > 0) env.core.wait_done(ahead[count - 1], 1000);
  endtask

  // Lets the core take answers up to and including the one given
  task automatic take_through(input int id);
    env.core.ready_mode = 0;
    while (!env.core.done[id]) @(negedge env.vif.core_clk);
    env.core.ready_mode = 1;
  endtask

  // The answers ahead of X's are taken, and X's is then held at the pins
  task automatic take_answers_ahead(input int count, input int id);
    if (count > 0) take_through(ahead[count - 1]);
    env.wait_cycles(40);
    env.expect_true(!env.core.done[id], "bench: the core took X's answer with those ahead of it");
  endtask

  function int answered_before(input int count, input int id);
    int earlier;
    earlier = 0;
    for (int i = 0; i < count; i++) begin
      earlier += int'(env.core.done[ahead[i]] && env.core.response_cycle[ahead[i]] < env.core.response_cycle[id]);
    end
    return earlier;
  endfunction

  function int install_beats(input int set, input int way, input int last_cycle);
    int count;
    count = 0;
    foreach (env.array.install_log[i]) begin
      if (env.array.install_log[i].cycle >= pair_start && env.array.install_log[i].cycle <= last_cycle &&
          env.array.install_log[i].set == set && env.array.install_log[i].way == way) count++;
    end
    return count;
  endfunction

  function int accepted_slot(input logic [38:0] line);
    foreach (env.fabric.tx_log[i]) begin
      if (env.fabric.tx_log[i].cycle >= pair_start && env.fabric.tx_log[i].msg.cls == 2'(CLS_RSP) &&
          env.fabric.tx_log[i].msg.cmd == 3'(RSP_ACCEPT) && env.fabric.tx_log[i].msg.addr == line) begin
        return int'(env.fabric.tx_log[i].msg.slot);
      end
    end
    return -1;
  endfunction

  // As pairs.held_answer_snoop, with X's answer written behind a number of
  // PROBE answers. Another peer's line keeps the first free slot without
  // sending beats, so that Y's hold names a slot other than 0, the value
  // that a stale or zeroed hold record would also give.
  task automatic queued_answer_install(input int count);
    int          set;
    logic [38:0] old;
    int unsigned old_seed;
    logic [38:0] line;
    int unsigned seed;
    logic [38:0] incoming;
    int unsigned incoming_seed;
    logic [38:0] last;
    int unsigned last_seed;
    int          id;
    int          tag;
    int          keeper;
    int          key;
    int          slot;
    int          evict_id;
    int          start;
    int          taken;
    align_answers(0);
    line_alone(4'(COH_E), set, old, old_seed);
    line          = env.new_line(set);
    seed          = env.new_seed();
    incoming      = env.new_line(set);
    incoming_seed = env.new_seed();
    last          = env.new_line(set);
    last_seed     = env.new_seed();
    pair_begin();
    env.core.ready_mode = 1;
    keeper = env.fabric.inbound_send(7, env.new_line(fresh_set()), 4'(COH_M), 4'(COH_M), env.new_seed(), 0, 1'b0);
    start  = env.vif.cycle + 6 + count;
    answers_ahead(count, start - count);
    id  = env.core.issue(CMD_INSTALL, line, 4'(COH_E), seed, start);
    tag = env.snoop.issue(SNP_READ_EXCL, line, start + 8, 0);
    fork
      write_on_answer(id, set, seed);
    join_none
    env.wait_cycles(40);
    key = env.fabric.inbound_send(3, incoming, 4'(COH_M), 4'(COH_M), incoming_seed, 4, 1'b0);
    env.wait_cycles(160);
    if (env.fabric.inbound_open(keeper)) env.fabric.inbound_release(keeper);
    take_answers_ahead(count, id);
    env.core.ready_mode = 0;
    pair_end();
    check_distance(tag, id, start + 8, start);
    taken = env.core.response_cycle[id];
    slot  = accepted_slot(incoming);

    env.expect_true(answered_before(count, id) == count,
                    $sformatf("bench: %0d of %0d PROBE answers taken ahead of X's", answered_before(count, id), count));
    env.expect_true(slot > 0, $sformatf("bench: Y accepted into slot %0d, expected a slot above 0", slot));
    env.expect_true(env.core.result[id] == RES_INSTALLED && env.core.result_way[id] == WAY_A,
                    $sformatf("%0d answers ahead: INSTALL of X answered %s way %0d", count,
                              core_result_name(env.core.result[id]), env.core.result_way[id]));
    env.expect_true(env.snoop.result[tag] == SRES_HIT_CLEAN,
                    $sformatf("%0d answers ahead: snoop READ_EXCL of X answered %s", count,
                              snoop_result_name(env.snoop.result[tag])));
    env.expect_true(install_beats(set, WAY_A, env.vif.cycle) == 4,
                    $sformatf("%0d answers ahead: %0d install beats of Y to way %0d (expected 4)", count,
                              install_beats(set, WAY_A, env.vif.cycle), WAY_A));
    env.expect_true(install_beats(set, WAY_A, taken) == 0,
                    $sformatf("%0d answers ahead: %0d install beats of Y presented by cycle %0d, in which the core took X's answer",
                              count, install_beats(set, WAY_A, taken), taken));

    // Y is evicted to memory with the data that the array holds for it
    start    = env.vif.cycle;
    evict_id = env.core.issue(CMD_INSTALL, last, 4'(COH_E), last_seed, 0);
    pair_end();
    env.expect_true(env.core.result[evict_id] == RES_INSTALLED,
                    $sformatf("INSTALL evicting Y answered %s", core_result_name(env.core.result[evict_id])));
    void'(line_sent(incoming, incoming_seed, start, DATA_CO_DATA, $sformatf("%0d answers ahead: CO_DATA of Y", count)));

    env.model.forget_inbound(keeper);
    env.model.forget_inbound(key);
    env.model.force_way(set, WAY_A, 4'(COH_E), tag_of(last), last_seed);
    env.array.core_write(set, WAY_A, last_seed);
    pair_resume();
  endtask

  // As pairs.held_answer_reinstall, with X's answer written behind a number
  // of PROBE answers. Seven of them and X's fill the queue, so the core
  // takes the first before the READ of R, which then finds a place.
  task automatic queued_answer_reinstall(input int count);
    int          set;
    logic [38:0] victim;
    int unsigned victim_seed;
    logic [38:0] line;
    int unsigned seed;
    logic [38:0] last;
    int unsigned last_seed;
    int          id;
    int          read;
    int          tag;
    int          evict_id;
    int          start;
    int          taken;
    align_answers(1);
    line_alone(4'(COH_M), set, victim, victim_seed);
    line      = env.new_line(set);
    seed      = env.new_seed();
    last      = env.new_line(set);
    last_seed = env.new_seed();
    pair_begin();
    env.core.ready_mode  = 1;
    env.array.hold_reads = 1'b1;
    start = env.vif.cycle + 6 + count;
    answers_ahead(count, start - count);
    id   = env.core.issue(CMD_INSTALL, line, 4'(COH_E), seed, start);
    read = env.core.issue(CMD_READ, victim, 4'd0, 0, start + 12);
    tag  = env.snoop.issue(SNP_READ_EXCL, line, start + 20, 0);
    fork
      write_on_answer(id, set, seed);
    join_none
    env.wait_until(start + 8);
    if (count == 7) take_through(ahead[0]);
    env.wait_until(start + 54);
    env.array.hold_reads = 1'b0;
    env.wait_cycles(200);
    take_answers_ahead(count, id);
    env.core.ready_mode = 0;
    pair_end();
    check_distance(tag, read, start + 20, start + 12);
    check_distance(-1, id, 0, start);
    taken = env.core.response_cycle[id];

    env.expect_true(answered_before(count, id) == count,
                    $sformatf("bench: %0d of %0d PROBE answers taken ahead of X's", answered_before(count, id), count));
    env.expect_true(env.core.result[id] == RES_INSTALLED && env.core.result_way[id] == WAY_A,
                    $sformatf("%0d answers ahead: INSTALL of X answered %s way %0d", count,
                              core_result_name(env.core.result[id]), env.core.result_way[id]));
    env.expect_true(env.core.result[read] == RES_RETRY,
                    $sformatf("%0d answers ahead: READ of R answered %s (expected RETRY)", count,
                              core_result_name(env.core.result[read])));
    env.expect_true(env.snoop.result[tag] == SRES_HIT_CLEAN,
                    $sformatf("%0d answers ahead: snoop READ_EXCL of X answered %s", count,
                              snoop_result_name(env.snoop.result[tag])));
    env.expect_true(install_beats(set, WAY_A, env.vif.cycle) == 4,
                    $sformatf("%0d answers ahead: %0d reinstall beats of R to way %0d (expected 4)", count,
                              install_beats(set, WAY_A, env.vif.cycle), WAY_A));
    env.expect_true(install_beats(set, WAY_A, taken) == 0,
                    $sformatf("%0d answers ahead: %0d reinstall beats of R presented by cycle %0d, in which the core took X's answer",
                              count, install_beats(set, WAY_A, taken), taken));

    // R is evicted to memory with the data that the array holds for it
    start    = env.vif.cycle;
    evict_id = env.core.issue(CMD_INSTALL, last, 4'(COH_E), last_seed, 0);
    pair_end();
    env.expect_true(env.core.result[evict_id] == RES_INSTALLED,
                    $sformatf("INSTALL evicting R answered %s", core_result_name(env.core.result[evict_id])));
    void'(line_sent(victim, victim_seed, start, DATA_CO_DATA, $sformatf("%0d answers ahead: CO_DATA of R", count)));

    env.model.force_way(set, WAY_A, 4'(COH_E), tag_of(last), last_seed);
    env.array.core_write(set, WAY_A, last_seed);
    pair_resume();
  endtask

  // Ways WAY_LOW and WAY_A, which differ in bit 2 alone, are enabled. Line V
  // is in WAY_LOW and X in WAY_A, and the core's INSTALL of X hits with its
  // answer held behind a number of PROBE answers. A snoop READ_EXCL
  // invalidates V, and a peer's modified line Y is installed in WAY_LOW.
  // Nothing ties Y's beats to X's answer, but no rule bounds when install
  // beats are presented either, so only the way and data of Y are checked.
  // The passes in which Y's beats came ahead of the take are counted.
  task automatic queued_answer_other_way(input int count);
    int          set;
    logic [38:0] other;
    logic [38:0] line;
    int unsigned seed;
    logic [38:0] incoming;
    int unsigned incoming_seed;
    logic [38:0] last;
    int unsigned last_seed;
    int          other_way;
    int          line_way;
    int          id;
    int          tag;
    int          key;
    int          evict_id;
    int          start;
    int          taken;
    align_answers(2);
    env.write_register(3, ~((32'd1 << WAY_LOW) | (32'd1 << WAY_A)));
    set   = fresh_set();
    other = env.new_line(set);
    line  = env.new_line(set);
    env.install(other, 4'(COH_E), other_way);
    env.install(line, 4'(COH_E), line_way);
    env.expect_true(other_way == WAY_LOW && line_way == WAY_A,
                    $sformatf("bench: V placed in way %0d and X in way %0d", other_way, line_way));
    seed          = env.new_seed();
    incoming      = env.new_line(set);
    incoming_seed = env.new_seed();
    last          = env.new_line(set);
    last_seed     = env.new_seed();
    pair_begin();
    env.core.ready_mode = 1;
    start = env.vif.cycle + 6 + count;
    answers_ahead(count, start - count);
    id  = env.core.issue(CMD_INSTALL, line, 4'(COH_E), seed, start);
    tag = env.snoop.issue(SNP_READ_EXCL, other, start + 8, 0);
    fork
      write_on_answer(id, set, seed);
    join_none
    env.wait_cycles(40);
    key = env.fabric.inbound_send(3, incoming, 4'(COH_M), 4'(COH_M), incoming_seed, 4, 1'b0);
    env.wait_cycles(160);
    take_answers_ahead(count, id);
    env.core.ready_mode = 0;
    pair_end();
    check_distance(tag, id, start + 8, start);
    taken = env.core.response_cycle[id];
    other_way_early += int'(install_beats(set, WAY_LOW, taken) == 4);

    env.expect_true(answered_before(count, id) == count,
                    $sformatf("bench: %0d of %0d PROBE answers taken ahead of X's", answered_before(count, id), count));
    env.expect_true(env.core.result[id] == RES_INSTALLED && env.core.result_way[id] == WAY_A,
                    $sformatf("%0d answers ahead: INSTALL hit of X answered %s way %0d", count,
                              core_result_name(env.core.result[id]), env.core.result_way[id]));
    env.expect_true(env.snoop.result[tag] == SRES_HIT_CLEAN,
                    $sformatf("%0d answers ahead: snoop READ_EXCL of V answered %s", count,
                              snoop_result_name(env.snoop.result[tag])));
    env.expect_true(install_beats(set, WAY_LOW, env.vif.cycle) == 4 && install_beats(set, WAY_A, env.vif.cycle) == 0,
                    $sformatf("%0d answers ahead: %0d install beats of Y to way %0d and %0d to way %0d (expected 4 and 0)",
                              count, install_beats(set, WAY_LOW, env.vif.cycle), WAY_LOW,
                              install_beats(set, WAY_A, env.vif.cycle), WAY_A));

    // Y is evicted to memory with WAY_A disabled
    env.write_register(3, ~(32'd1 << WAY_LOW));
    start    = env.vif.cycle;
    evict_id = env.core.issue(CMD_INSTALL, last, 4'(COH_E), last_seed, 0);
    pair_end();
    env.expect_true(env.core.result[evict_id] == RES_INSTALLED && env.core.result_way[evict_id] == WAY_LOW,
                    $sformatf("INSTALL evicting Y answered %s way %0d", core_result_name(env.core.result[evict_id]),
                              env.core.result_way[evict_id]));
    void'(line_sent(incoming, incoming_seed, start, DATA_CO_DATA, $sformatf("%0d answers ahead: CO_DATA of Y", count)));

    env.model.forget_inbound(key);
    env.model.force_way(set, WAY_LOW, 4'(COH_E), tag_of(last), last_seed);
    env.model.force_way(set, WAY_A, 4'(COH_E), tag_of(line), seed);
    env.array.core_write(set, WAY_LOW, last_seed);
    pair_resume();
  endtask

  // ==========================================================================
  // A line placed, then evicted from the same way
  // ==========================================================================

  // The second INSTALL into a one-way set evicts the line the first placed,
  // whose tag it reads from the pending write. The castout must name that
  // line. Bit 27 of the line address is 0, so that a stray 1 shows.
  task automatic install_then_evict(input int distance);
    int          set;
    logic [38:0] first;
    logic [38:0] line;
    int unsigned seed;
    int          id [2];
    int          start;
    int          others;
    set   = fresh_set();
    first = env.new_line(set);
    first[27] = 1'b0;
    line  = env.new_line(set);
    seed  = env.new_seed();
    pair_begin();
    start = env.vif.cycle + 6;
    id[0] = env.core.issue(CMD_INSTALL, first, 4'(COH_M), env.new_seed(), start);
    id[1] = env.core.issue(CMD_INSTALL, line, 4'(COH_E), seed, start + distance);
    pair_end();
    check_distance(-1, id[0], 0, start);
    check_distance(-1, id[1], 0, start + distance);
    others = 0;
    foreach (env.fabric.tx_log[i]) begin
      if (env.fabric.tx_log[i].cycle >= pair_start && env.fabric.tx_log[i].msg.cls == 2'(CLS_REQ) &&
          env.fabric.tx_log[i].msg.cmd == 3'(REQ_CO_REQ) && set_of(env.fabric.tx_log[i].msg.addr) == set &&
          env.fabric.tx_log[i].msg.addr != first) others++;
    end
    env.expect_true(env.core.result[id[0]] == RES_INSTALLED && env.core.result[id[1]] == RES_INSTALLED &&
                    env.core.result_way[id[1]] == WAY_EVICT,
                    $sformatf("INSTALL then INSTALL at %0d into one way answered %s and %s way %0d", distance,
                              core_result_name(env.core.result[id[0]]), core_result_name(env.core.result[id[1]]),
                              env.core.result_way[id[1]]));
    env.expect_true(requests_since(first, pair_start) == 1 && others == 0,
                    $sformatf("castout of %h at distance %0d: %0d requests for it, %0d for other lines of the set",
                              first, distance, requests_since(first, pair_start), others));
    env.model.force_way(set, WAY_EVICT, 4'(COH_E), tag_of(line), seed);
    env.array.core_write(set, WAY_EVICT, seed);
    pair_resume();
  endtask

  // ==========================================================================
  // Snoop behind an install that evicts the line placed just before it
  // ==========================================================================

  // Line A is placed in the one enabled way of an empty set, and B evicts
  // it one cycle later with the tag of A's pending write. A snoop READ of A
  // follows B by distance cycles. It is at least two cycles behind A and so
  // ordered after it, which leaves two answers: HIT_DATA from the way if it
  // is ordered ahead of B, or BUFFER_DATA from the castout entry after B.
  // The core's data for A is put in the array before the pair, since the
  // block relies on that write landing ahead of any later read.
  task automatic evict_then_snoop(input int distance, output bit from_entry);
    int          set;
    logic [38:0] first;
    logic [38:0] line;
    int unsigned first_seed;
    int unsigned seed;
    int          id [2];
    int          tag;
    int          start;
    int          reads;
    bit          from_way;
    set        = fresh_set();
    first      = env.new_line(set);
    line       = env.new_line(set);
    first_seed = env.new_seed();
    seed       = env.new_seed();
    env.array.core_write(set, WAY_EVICT, first_seed);
    pair_begin();
    start = env.vif.cycle + 6;
    id[0] = env.core.issue(CMD_INSTALL, first, 4'(COH_M), first_seed, start);
    id[1] = env.core.issue(CMD_INSTALL, line, 4'(COH_E), seed, start + 1);
    tag   = env.snoop.issue(SNP_READ, first, start + 1 + distance, 0);
    pair_end();
    check_distance(tag, id[0], start + 1 + distance, start);
    check_distance(-1, id[1], 0, start + 1);
    env.expect_true(env.core.result[id[0]] == RES_INSTALLED && env.core.result[id[1]] == RES_INSTALLED &&
                    env.core.result_way[id[1]] == WAY_EVICT,
                    $sformatf("INSTALL then INSTALL into one way answered %s and %s way %0d",
                              core_result_name(env.core.result[id[0]]), core_result_name(env.core.result[id[1]]),
                              env.core.result_way[id[1]]));
    reads      = reads_since(set, pair_start);
    from_way   = env.snoop.result[tag] == SRES_HIT_DATA && env.snoop.result_way[tag] == WAY_EVICT && reads == 0 &&
                 requests_since(first, pair_start) == 0;
    from_entry = env.snoop.result[tag] == SRES_BUFFER_DATA && reads == 1;
    env.expect_true(from_way || from_entry,
                    $sformatf("snoop READ of the evicted line %0d cycles after the evicting INSTALL: %s with %0d victim reads",
                              distance, snoop_result_name(env.snoop.result[tag]), reads));
    if (from_entry) snooped_castout(first, first_seed, SNP_READ);
    order_seen[$sformatf("evict_then_snoop %0d %s", distance, from_entry ? "entry" : "way")] = 1;
    env.model.force_way(set, WAY_EVICT, 4'(COH_E), tag_of(line), seed);
    env.array.core_write(set, WAY_EVICT, seed);
    pair_resume();
  endtask

  // ==========================================================================
  // Pseudo-LRU victims
  // ==========================================================================

  // Ways 0 and 2 are disabled first, so some walks meet a node that points
  // at no candidate. Way 12 alone follows, then ways 0 to 7. Castouts in
  // are installed after a PROBE of another set of the same LRU macro, whose
  // tree is all zeros.
  localparam int          LRU_SET   = 1600;
  localparam int          LRU_OTHER = 1604;
  localparam logic [15:0] LRU_FIRST = 16'h0005;
  localparam logic [15:0] LRU_NODE  = 16'h1000;
  localparam logic [15:0] LRU_LOWER = 16'h00FF;

  logic [15:0] lru_off;
  logic [14:0] tree;
  logic [38:0] tree_line [16];

  // Every node on the way's path points away from it
  function void touch(input int way);
    for (int depth = 0; depth < 4; depth++) begin
      tree[(1 << depth) - 1 + (way >> (4 - depth))] = ((way >> (3 - depth)) & 1) == 0;
    end
  endfunction

  // Victim by the rules of Design Specification section 5.4, every way of
  // the set without a pending read or install
  function int victim_of(input logic [15:0] candidates);
    int  node;
    int  low;
    int  size;
    bit  lower_any;
    bit  upper_any;
    bit  upper;
    for (int way = 0; way < 16; way++) begin
      if (candidates[way] && tree_line[way] == 39'd0) return way;
    end
    node = 0;
    low  = 0;
    size = 16;
    for (int depth = 0; depth < 4; depth++) begin
      size      = size / 2;
      lower_any = (candidates & (16'((32'd1 << size) - 1) << low)) != 16'd0;
      upper_any = (candidates & (16'((32'd1 << size) - 1) << (low + size))) != 16'd0;
      upper     = lower_any && upper_any ? tree[node] : upper_any;
      node      = 2 * node + 1 + int'(upper);
      low       = low + (upper ? size : 0);
    end
    return low;
  endfunction

  task automatic lru_install();
    logic [38:0] line;
    int          expected;
    int          way;
    line     = env.new_line(LRU_SET);
    expected = victim_of(~lru_off);
    env.install(line, 4'(COH_E), way);
    env.expect_true(way == expected, $sformatf("INSTALL chose way %0d, the pseudo-LRU gives way %0d (tree %h)",
                                               way, expected, tree));
    touch(way);
    tree_line[way] = line;
  endtask

  task automatic lru_read(input int way);
    int         result;
    int         hit_way;
    logic [3:0] state;
    env.core_op(CMD_READ, tree_line[way], 4'd0, result, hit_way, state);
    touch(way);
  endtask

  task automatic lru_castout_in();
    logic [38:0] line;
    int unsigned seed;
    int          expected;
    int          way;
    int          result;
    int          hit_way;
    logic [3:0]  state;
    line     = env.new_line(LRU_SET);
    seed     = env.new_seed();
    expected = victim_of(~lru_off);
    env.core_op(CMD_PROBE, env.new_line(LRU_OTHER), 4'd0, result, hit_way, state);
    void'(env.fabric.inbound_send(2, line, 4'(COH_E), 4'(COH_E), seed, 4, 1'b0));
    env.wait_quiet("castout in", 3000);
    way = -1;
    foreach (env.array.install_log[i]) begin
      if (env.array.install_log[i].set == LRU_SET && env.array.install_log[i].data == beat_data(seed, 0)) way = env.array.install_log[i].way;
    end
    env.expect_true(way == expected, $sformatf("castout in installed in way %0d, the pseudo-LRU gives way %0d (tree %h)",
                                               way, expected, tree));
    touch(way);
    tree_line[way] = line;
  endtask

  task automatic lru_victims();
    int reads [4];
    env.begin_case("pairs.lru_victims");
    env.configure(1'b0, 1'b1, 16'hFFFF);
    lru_off = LRU_FIRST;
    env.write_register(3, 32'(lru_off));
    tree = '0;
    foreach (tree_line[w]) tree_line[w] = 39'd0;
    for (int i = 0; i < 14; i++) lru_install();
    lru_install();
    reads = '{3, 1, 5, 9};
    foreach (reads[i]) lru_read(reads[i]);
    lru_install();
    lru_castout_in();
    for (int i = 0; i < 12; i++) lru_step(i);
    lru_node_13();
    lru_upper_half();
    env.write_register(3, 32'd0);
    env.configure(1'b0, 1'b0, 16'hFFFF);
    env.end_case("victims follow the tree around disabled ways");
  endtask

  // Way 12 disabled. Ways 0 and 2 are empty and filled first. The reads
  // then leave the walk at node 13 with its bit toward way 12, so the
  // victim must be way 13.
  task automatic lru_node_13();
    int reads [4];
    lru_off = LRU_NODE;
    env.write_register(3, 32'(lru_off));
    lru_install();
    lru_install();
    reads = '{13, 14, 9, 1};
    foreach (reads[i]) lru_read(reads[i]);
    env.expect_true(tree[13] == 1'b0 && victim_of(~lru_off) == 13,
                    $sformatf("bench: the walk does not meet node 13 pointing at way 12 (tree %h)", tree));
    lru_install();
    for (int i = 0; i < 6; i++) lru_step(i);
  endtask

  // Ways 0 to 7 disabled. A hit on way 9 turns the root toward ways 0 to
  // 7, and the walk must still go to ways 8 to 15.
  task automatic lru_upper_half();
    lru_off = LRU_LOWER;
    env.write_register(3, 32'(lru_off));
    lru_read(9);
    env.expect_true(tree[0] == 1'b0, $sformatf("bench: the root does not point at ways 0 to 7 (tree %h)", tree));
    lru_install();
    for (int i = 0; i < 6; i++) lru_step(i);
  endtask

  // A hit on a random enabled way, then an install or a castout in
  task automatic lru_step(input int index);
    int way;
    way = lco_random::range(0, 15);
    while (lru_off[way]) way = lco_random::range(0, 15);
    lru_read(way);
    if (index % 3 == 2) lru_castout_in();
    else lru_install();
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  task automatic run();
    bit from_entry;
    int entry_answers;
    env.watchdog_cycles = 60000;
    next_set = 300;
    env.power_up();
    env.configure(1'b0, 1'b0, 16'hFFFF);
    env.write_register(5, 32'h0000_03FF);
    env.settle();

    env.begin_case("pairs.kill_then_install");
    for (int d = 1; d <= 6; d++) kill_then_install(d);
    env.end_case("distances 1 to 6, no second castout [finding 2]");

    env.begin_case("pairs.snoop_then_read");
    for (int d = 0; d <= 6; d++) begin
      snoop_then_read(SNP_KILL, d);
      snoop_then_read(SNP_READ_EXCL, d);
    end
    env.end_case("distances 0 to 6, no hit on an invalidated line [finding 3]");

    env.begin_case("pairs.read_excl_then_snoop");
    for (int d = 1; d <= 6; d++) read_excl_then_snoop(d);
    env.end_case("distances 1 to 6, one order or the other [finding 3]");

    env.begin_case("pairs.snoop_then_snoop");
    for (int d = 1; d <= 6; d++) snoop_then_snoop(d);
    env.end_case("distances 1 to 6, second snoop sees the downgrade [finding 3]");

    env.begin_case("pairs.two_installs");
    for (int d = 1; d <= 6; d++) begin
      two_installs(d, 4'(COH_E));
      two_installs(d, 4'(COH_M));
    end
    env.write_register(3, 32'd0);
    env.end_case("distances 1 to 6, never the same victim [finding 3]");

    env.begin_case("pairs.install_then_snoop");
    for (int d = -1; d <= 6; d++) begin
      install_then_snoop(SNP_READ, d);
      install_then_snoop(SNP_KILL, d);
    end
    env.end_case("distances -1 to 6, the snoop sees the new entry [finding S2]");

    install_victim_read_order();
    env.write_register(3, 32'd0);

    env.configure(1'b0, 1'b1, 16'hFFFF);
    answer_before_install_beats(1'b1);
    answer_before_install_beats(1'b0);
    answer_before_reinstall_beats();

    probe_set = fresh_set();
    env.begin_case("pairs.held_answer_queued_install");
    for (int k = 0; k <= 7; k++) queued_answer_install(k);
    env.end_case("0 to 7 answers ahead, install beats wait for the INSTALL answer, Y's data kept");

    env.begin_case("pairs.held_answer_queued_reinstall");
    for (int k = 0; k <= 7; k++) queued_answer_reinstall(k);
    env.end_case("0 to 7 answers ahead, reinstall beats wait for the INSTALL answer, R's data kept");

    env.begin_case("pairs.held_answer_other_way");
    other_way_early = 0;
    for (int k = 0; k <= 7; k++) queued_answer_other_way(k);
    env.end_case($sformatf("0 to 7 answers ahead, Y's data kept, Y's beats ahead of the take in %0d of 8 passes",
                           other_way_early));
    env.configure(1'b0, 1'b0, 16'hFFFF);
    env.write_register(3, 32'd0);

    env.begin_case("pairs.install_then_evict");
    env.write_register(3, ~(32'd1 << WAY_EVICT));
    for (int d = 1; d <= 6; d++) install_then_evict(d);
    env.write_register(3, 32'd0);
    env.end_case("distances 1 to 6, the castout names the placed line");

    env.begin_case("pairs.evict_then_snoop");
    env.write_register(3, ~(32'd1 << WAY_EVICT));
    entry_answers = 0;
    for (int d = 1; d <= 5; d++) begin
      evict_then_snoop(d, from_entry);
      entry_answers += int'(from_entry);
    end
    env.expect_true(entry_answers > 0, "bench: no snoop of the sweep was ordered after the evicting INSTALL");
    env.write_register(3, 32'd0);
    env.end_case("distances 1 to 5, the snoop finds the line in the way or the castout entry");

    lru_victims();
    foreach (order_seen[key]) $display("pair order: %s", key);
  endtask

endclass

endpackage
