// ----------------------------------------------------------------------------
// lco_run_peers.sv  Target choice, refusals, releases and capacity hints
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

package lco_run_peers_pkg;

import lco_tb_pkg::*;
import lco_env_pkg::*;

class lco_run_peers;

  lco_env env;

  function new(input lco_env environment);
    env = environment;
  endfunction

  // Every set of this run has one enabled way, so an install into a filled
  // set evicts exactly the line the bench put there.
  localparam int WAY = 0;

  int next_set;

  function int fresh_set();
    next_set++;
    return next_set;
  endfunction

  task automatic hints(input int level [16]);
    for (int p = 0; p < 16; p++) env.fabric.set_hint(p, level[p]);
    env.settle();
  endtask

  function int request_target(input logic [38:0] line, input int from);
    foreach (env.fabric.tx_log[i]) begin
      if (env.fabric.tx_log[i].cycle >= from && env.fabric.tx_log[i].msg.cls == 2'(CLS_REQ) &&
          env.fabric.tx_log[i].msg.cmd == 3'(REQ_CO_REQ) && env.fabric.tx_log[i].msg.addr == line) begin
        return int'(env.fabric.tx_log[i].msg.target);
      end
    end
    return -1;
  endfunction

  // One modified line in the only enabled way of the set
  task automatic fill_set(input int set);
    int way;
    env.install(env.new_line(set), 4'(COH_M), way);
  endtask

  // Evicts one line of the given state; returns the first target it was
  // requested to, or -1 when it was dropped
  task automatic castout_one(input logic [3:0] state, output int target);
    int          set;
    int          way;
    int          start;
    logic [38:0] victim;
    set    = fresh_set();
    victim = env.new_line(set);
    env.install(victim, state, way);
    start = env.vif.cycle;
    env.install(env.new_line(set), 4'(COH_S), way);
    env.wait_quiet("one castout", 3000);
    target = request_target(victim, start);
  endtask

  // ==========================================================================
  // Target choice
  // ==========================================================================

  task automatic castout_not_own();
    int target;
    castout_one(4'(COH_E), target);
    env.expect_true(target >= 0 && target < 16 && target != lco_env::REGION,
                    $sformatf("castout went to %0d (own region %0d has the highest hint)", target, lco_env::REGION));
  endtask

  task automatic tied_castout(output int target);
    castout_one(4'(COH_E), target);
    env.expect_true(target == 1 || target == 4, $sformatf("tied castout went to %0d", target));
  endtask

  task automatic target_rules();
    int level [16];
    int target;
    int previous;
    int changes;
    env.begin_case("peers.target_rules");

    level = '{default: 0};
    hints(level);
    castout_one(4'(COH_M), target);
    env.expect_true(target == TARGET_MEMORY, $sformatf("modified line with no peer hint went to %0d", target));
    castout_one(4'(COH_E), target);
    env.expect_true(target == -1, $sformatf("clean line with no peer hint went to %0d", target));

    level[3] = 2;
    hints(level);
    castout_one(4'(COH_E), target);
    env.expect_true(target == 3, $sformatf("clean line went to %0d, peer 3 is the only one with a hint", target));
    castout_one(4'(COH_M), target);
    env.expect_true(target == 3, $sformatf("modified line went to %0d, peer 3 is the only one with a hint", target));

    env.write_register(2, 32'h0000_FFF7);
    env.settle();
    castout_one(4'(COH_M), target);
    env.expect_true(target == TARGET_MEMORY, $sformatf("modified line went to %0d with peer 3 masked", target));
    castout_one(4'(COH_E), target);
    env.expect_true(target == -1, $sformatf("clean line went to %0d with peer 3 masked", target));
    env.write_register(2, 32'h0000_FFFF);

    // the own region never, however high its hint
    level = '{default: 1};
    level[lco_env::REGION] = 3;
    env.fabric.hint_from_own = 1'b1;
    hints(level);
    for (int i = 0; i < 4; i++) castout_not_own();
    env.fabric.hint_from_own = 1'b0;

    // hint plus history, and refusals lowering a peer
    level = '{default: 0};
    level[2] = 3;
    level[7] = 2;
    hints(level);
    env.fabric.accept_percent[2] = 0;
    castout_one(4'(COH_M), target);
    env.expect_true(target == 2, $sformatf("castout went to %0d; peer 2 has the highest hint plus history", target));
    for (int i = 0; i < 3; i++) begin
      env.settle();
      castout_one(4'(COH_M), target);
    end
    env.settle();
    castout_one(4'(COH_M), target);
    env.expect_true(target == 7, $sformatf("castout went to %0d after peer 2 kept refusing", target));
    env.fabric.accept_percent[2] = 100;

    // Ties go round-robin. Both peers first take one castout each, with the
    // other masked, so that both histories stand at 3.
    level = '{default: 0};
    level[1] = 3;
    level[4] = 3;
    hints(level);
    castout_one(4'(COH_E), previous);
    env.write_register(2, 32'h0000_FFFF & ~(32'd1 << (previous == 1 ? 1 : 4)));
    env.settle();
    castout_one(4'(COH_E), target);
    env.expect_true(target == (previous == 1 ? 4 : 1), $sformatf("castout went to %0d with peer %0d masked", target, previous));
    env.write_register(2, 32'h0000_FFFF);
    env.settle();
    previous = -1;
    changes  = 0;
    for (int i = 0; i < 4; i++) begin
      tied_castout(target);
      if (previous >= 0 && target != previous) changes++;
      previous = target;
    end
    env.expect_true(changes == 3, $sformatf("tied peers 1 and 4 did not alternate (%0d changes in four castouts)", changes));
    env.end_case("rules of the target choice");
  endtask

  // A line from peer 6, installed as a lateral copy and evicted again
  task automatic evict_lateral_copy(input logic [3:0] state);
    int          target;
    int          set;
    int          way;
    int          start;
    logic [38:0] line;
    set  = fresh_set();
    line = env.new_line(set);
    void'(env.fabric.inbound_send(6, line, state, state, env.new_seed(), 4, 1'b0));
    env.wait_quiet("inbound line", 3000);
    start = env.vif.cycle;
    env.install(env.new_line(set), 4'(COH_S), way);
    env.wait_quiet("evicting a lateral copy", 3000);
    target = request_target(line, start);
    env.expect_true(target == (is_modified(state) ? TARGET_MEMORY : -1),
                    $sformatf("lateral copy in state %0d went to %0d", state, target));
  endtask

  task automatic lateral_lines();
    int level [16];
    int target;
    env.begin_case("peers.lateral_lines_and_send_disable");
    level = '{default: 3};
    hints(level);
    env.configure(1'b1, 1'b1, 16'hFFFF);
    for (int i = 0; i < 4; i++) evict_lateral_copy(i % 2 != 0 ? 4'(COH_M) : 4'(COH_E));
    env.configure(1'b0, 1'b1, 16'hFFFF);
    env.settle();
    castout_one(4'(COH_M), target);
    env.expect_true(target == TARGET_MEMORY, $sformatf("modified line went to %0d with sending disabled", target));
    castout_one(4'(COH_E), target);
    env.expect_true(target == -1, $sformatf("clean line went to %0d with sending disabled", target));
    env.configure(1'b1, 1'b1, 16'hFFFF);
    env.settle();
    env.end_case("lateral copies and disabled sending go to memory or are dropped");
  endtask

  // ==========================================================================
  // Scores and history counts
  // ==========================================================================

  // Hints of at most two peers, every other peer at 0
  task automatic two_hints(input int first, input int first_level, input int second, input int second_level);
    int level [16];
    level = '{default: 0};
    if (first >= 0) level[first] = first_level;
    if (second >= 0) level[second] = second_level;
    hints(level);
  endtask

  // Refusals of modified lines bring a peer's history count to 0.
  task automatic history_to_zero(input int peer);
    int target;
    two_hints(peer, 3, -1, 0);
    env.fabric.accept_percent[peer] = 0;
    for (int i = 0; i < 4; i++) begin
      if (env.model.history[peer] > 0) castout_one(4'(COH_M), target);
    end
    env.fabric.accept_percent[peer] = 100;
    env.expect_true(env.model.history[peer] == 0, $sformatf("bench: history of peer %0d not brought to 0", peer));
  endtask

  // One castout that must go to the given target
  task automatic castout_to(input logic [3:0] state, input int expected, input string why);
    int target;
    castout_one(state, target);
    env.expect_true(target == expected, $sformatf("castout went to %0d; %s", target, why));
  endtask

  // Accepted castouts to one peer alone
  task automatic accepted_castouts(input int peer, input int count);
    two_hints(peer, 3, -1, 0);
    for (int i = 0; i < count; i++) castout_to(4'(COH_E), peer, "only that peer has a hint");
  endtask

  task automatic tied_castout_zero_two(output int target);
    castout_one(4'(COH_E), target);
    env.expect_true(target == 0 || target == 2, $sformatf("castout went to %0d with peers 0 and 2 tied", target));
  endtask

  // Peers 0 and 2 climb from 0, peer 0 by one ACCEPT more than saturation
  // needs. Tied at 3 + 3 they must then alternate, which a count that
  // wrapped or never rose would break. Peer 6 at level 1 and history 3
  // must then lose to peer 2 at level 2 and history 3.
  task automatic history_counts();
    int target;
    int previous;
    int changes;
    env.begin_case("peers.history_counts");
    history_to_zero(0);
    history_to_zero(2);
    history_to_zero(6);
    accepted_castouts(0, 4);
    accepted_castouts(2, 3);
    accepted_castouts(6, 3);

    two_hints(0, 3, 2, 3);
    previous = -1;
    changes  = 0;
    for (int i = 0; i < 4; i++) begin
      tied_castout_zero_two(target);
      if (previous >= 0 && target != previous) changes++;
      previous = target;
    end
    env.expect_true(changes == 3, $sformatf("peers 0 and 2 at history 3 did not alternate (%0d changes in four castouts)",
                                            changes));

    two_hints(6, 1, 2, 2);
    for (int i = 0; i < 2; i++) castout_to(4'(COH_E), 2, "peer 2 scores 5, peer 6 scores 4");
    env.end_case("history raised by ACCEPT, lowered by REFUSE, saturating at 0 and 3");
  endtask

  // Region and level carry noise whenever south_hint_in_valid is low.
  task automatic hint_fields();
    env.begin_case("peers.hint_fields_without_valid");
    two_hints(3, 3, -1, 0);
    env.fabric.hint_junk = 1'b1;
    env.settle();
    for (int i = 0; i < 4; i++) castout_to(4'(COH_M), 3, "only peer 3 sent a hint above 0");
    env.fabric.hint_junk = 1'b0;
    env.end_case("hint region and level are read only with valid");
  endtask

  // ==========================================================================
  // Every way disabled
  // ==========================================================================

  // The model does not follow lines that find no usable way, so these cases
  // pause it and judge the pins here.

  function int accepted_slot(input int source, input int id, input logic [38:0] line, input int from);
    foreach (env.fabric.tx_log[i]) begin
      if (env.fabric.tx_log[i].cycle >= from && env.fabric.tx_log[i].msg.cls == 2'(CLS_RSP) &&
          env.fabric.tx_log[i].msg.cmd == 3'(RSP_ACCEPT) && env.fabric.tx_log[i].msg.target == 5'(source) &&
          env.fabric.tx_log[i].msg.id == 6'(id) && env.fabric.tx_log[i].msg.addr == line) begin
        return int'(env.fabric.tx_log[i].msg.slot);
      end
    end
    return -1;
  endfunction

  function int messages_for(input logic [38:0] line, input int cls, input int cmd, input int from);
    int count;
    count = 0;
    foreach (env.fabric.tx_log[i]) begin
      if (env.fabric.tx_log[i].cycle >= from && env.fabric.tx_log[i].msg.cls == 2'(cls) &&
          env.fabric.tx_log[i].msg.cmd == 3'(cmd) && env.fabric.tx_log[i].msg.addr == line) count++;
    end
    return count;
  endfunction

  function int install_beats_since(input int from);
    int count;
    count = 0;
    foreach (env.array.install_log[i]) begin
      if (env.array.install_log[i].cycle >= from) count++;
    end
    return count;
  endfunction

  // The line's last CO_REQ went to memory under the given id (any entry
  // when negative), followed by its four beats with the line's data
  function void memory_copy(input logic [38:0] line, input int id, input int unsigned seed, input int from,
                            input string what);
    logic [255:0] expected [4];
    int           requests;
    int           request_id;
    int           wrong;
    int           beats;
    foreach (expected[b]) expected[b] = beat_data(seed, b);
    requests   = 0;
    request_id = id;
    wrong      = 0;
    beats      = 0;
    foreach (env.fabric.tx_log[i]) begin
      if (env.fabric.tx_log[i].cycle >= from && env.fabric.tx_log[i].msg.addr == line &&
          env.fabric.tx_log[i].msg.cls == 2'(CLS_REQ) && env.fabric.tx_log[i].msg.cmd == 3'(REQ_CO_REQ)) begin
        if (env.fabric.tx_log[i].msg.target != 5'(TARGET_MEMORY) || env.fabric.tx_log[i].msg.state[1:0] != 2'(COH_M) ||
            (id >= 0 && env.fabric.tx_log[i].msg.id != 6'(id))) wrong++;
        request_id = int'(env.fabric.tx_log[i].msg.id);
        requests++;
        beats = 0;
      end
      if (env.fabric.tx_log[i].cycle >= from && env.fabric.tx_log[i].msg.addr == line &&
          env.fabric.tx_log[i].msg.cls == 2'(CLS_DATA) && env.fabric.tx_log[i].msg.cmd == 3'(DATA_CO_DATA)) begin
        if (env.fabric.tx_log[i].msg.target != 5'(TARGET_MEMORY) || int'(env.fabric.tx_log[i].msg.id) != request_id ||
            env.fabric.tx_log[i].msg.beat != 2'(beats) || env.fabric.tx_log[i].msg.data != expected[beats % 4]) wrong++;
        beats++;
      end
    end
    env.expect_true(requests > 0 && wrong == 0 && beats == 4,
                    $sformatf("%s %h: %0d requests, %0d beats after the last, %0d wrong fields (expected memory, id %0d, 4 beats)",
                              what, line, requests, beats, wrong, request_id));
  endfunction

  // Checks one castout-in line that found no usable way
  function void unplaced_line(input int key, input int source, input int id, input logic [38:0] line,
                              input logic [3:0] state, input int unsigned seed, input int from);
    int slot;
    slot = accepted_slot(source, id, line, from);
    env.expect_true(slot >= 0, $sformatf("castout in of %h from %0d was not accepted", line, source));
    env.expect_true(messages_for(line, CLS_RSP, RSP_COMPLETE, from) == 1,
                    $sformatf("castout in of %h: %0d COMPLETE messages", line, messages_for(line, CLS_RSP, RSP_COMPLETE, from)));
    if (is_modified(state)) begin
      memory_copy(line, 16 + slot, seed, from, "modified line without a way");
    end else begin
      env.expect_true(messages_for(line, CLS_REQ, REQ_CO_REQ, from) == 0,
                      $sformatf("clean line %h without a way was requested to %0d", line, request_target(line, from)));
    end
    env.model.forget_inbound(key);
  endfunction

  task automatic drain(input int limit);
    int start;
    start = env.vif.cycle;
    while ((env.core.outstanding() > 0 || env.fabric.pending() > 0 || env.array.pending() > 0) &&
           env.vif.cycle - start < limit) @(negedge env.vif.core_clk);
    env.wait_cycles(40);
    env.expect_true(env.vif.cycle - start < limit + 40, "traffic did not drain");
  endtask

  // Castouts in with every way disabled, one slot alone and then four at
  // once with memory holding its answers
  task automatic inbound_without_way();
    int          from;
    int          keys [6];
    int          sources [6];
    int          ids [6];
    logic [38:0] lines [6];
    logic [3:0]  states [6];
    int unsigned seeds [6];
    env.begin_case("peers.inbound_without_way");
    two_hints(-1, 0, -1, 0);
    env.write_register(3, 32'h0000_FFFF);
    env.wait_quiet("before every way is disabled", 3000);
    env.model.enable = 1'b0;
    from = env.vif.cycle;
    sources = '{1, 2, 1, 2, 4, 6};
    states  = '{4'(COH_E), 4'(COH_M), 4'(COH_M), 4'(COH_M), 4'(COH_M), 4'(COH_E)};
    foreach (lines[i]) lines[i] = env.new_line(fresh_set());
    foreach (seeds[i]) seeds[i] = env.new_seed();

    keys[0] = env.fabric.inbound_send(sources[0], lines[0], states[0], states[0], seeds[0], 1, 1'b0);
    env.wait_cycles(40);
    keys[1] = env.fabric.inbound_send(sources[1], lines[1], states[1], states[1], seeds[1], 4, 1'b0);
    env.wait_cycles(300);
    env.fabric.inbound_beats(keys[0], 4);
    env.wait_cycles(100);

    env.fabric.hold_target[TARGET_MEMORY] = 1'b1;
    for (int i = 2; i < 6; i++) keys[i] = env.fabric.inbound_send(sources[i], lines[i], states[i], states[i], seeds[i], 4, 1'b0);
    env.wait_cycles(150);
    env.fabric.hold_target[TARGET_MEMORY] = 1'b0;
    env.fabric.release_responses(TARGET_MEMORY);
    drain(3000);

    foreach (keys[i]) ids[i] = keys[i] % 64;
    foreach (keys[i]) unplaced_line(keys[i], sources[i], ids[i], lines[i], states[i], seeds[i], from);
    env.expect_true(install_beats_since(from) == 0, $sformatf("%0d install beats with every way disabled",
                                                               install_beats_since(from)));
    env.model.enable = 1'b1;
    env.check_status(1'b1);
    env.end_case("modified lines to memory under id 16 plus the slot, clean lines dropped");
  endtask

  task automatic demand_retry(input logic [38:0] line);
    int         result;
    int         way;
    logic [3:0] state;
    env.core_op(CMD_READ, line, 4'd0, result, way, state);
    env.expect_true(result == RES_RETRY, $sformatf("demand on castout %h answered %s", line, core_result_name(result)));
  endtask

  // Cancelled castouts whose reinstalls find every way disabled: each
  // modified line must still reach memory, with its data.
  task automatic reinstall_without_way();
    int          from;
    int          sets [4];
    int          ids [4];
    logic [38:0] victims [4];
    int unsigned victim_seeds [4];
    logic [38:0] lines [4];
    int unsigned seeds [4];
    env.begin_case("peers.reinstall_without_way");
    env.write_register(3, ~(32'd1 << WAY));
    foreach (sets[i]) sets[i] = fresh_set();
    foreach (sets[i]) fill_set(sets[i]);
    foreach (sets[i]) victims[i] = env.model.line_in_way(sets[i], WAY);
    foreach (sets[i]) victim_seeds[i] = env.model.dir_seed[sets[i]][WAY];
    foreach (sets[i]) lines[i] = env.new_line(sets[i]);
    foreach (sets[i]) seeds[i] = env.new_seed();
    env.wait_quiet("before the reinstalls", 3000);
    env.model.enable = 1'b0;
    from = env.vif.cycle;
    env.array.hold_reads = 1'b1;
    foreach (sets[i]) ids[i] = env.core.issue(CMD_INSTALL, lines[i], 4'(COH_E), seeds[i], 0);
    foreach (ids[i]) env.core.wait_done(ids[i], 1000);
    foreach (ids[i]) begin
      env.expect_true(env.core.result[ids[i]] == RES_INSTALLED, $sformatf("INSTALL of %h answered %s", lines[i],
                                                                         core_result_name(env.core.result[ids[i]])));
    end
    env.wait_cycles(20);
    foreach (victims[i]) demand_retry(victims[i]);
    env.write_register(3, 32'h0000_FFFF);
    env.array.hold_reads = 1'b0;
    drain(3000);

    for (int i = 0; i < 4; i++) begin
      memory_copy(victims[i], -1, victim_seeds[i], from, "cancelled line without a way");
    end
    env.expect_true(install_beats_since(from) == 0, $sformatf("%0d install beats with every way disabled",
                                                               install_beats_since(from)));
    env.write_register(3, ~(32'd1 << WAY));
    foreach (sets[i]) env.model.force_way(sets[i], WAY, 4'(COH_E), tag_of(lines[i]), seeds[i]);
    foreach (sets[i]) env.array.core_write(sets[i], WAY, seeds[i]);
    env.model.enable = 1'b1;
    env.wait_quiet("after the reinstalls", 3000);
    env.check_status(1'b1);
    env.end_case("a cancelled modified line with no way left goes to memory");
  endtask

  // ==========================================================================
  // Saturated peers and the two-region dependency
  // ==========================================================================

  task automatic saturated();
    int level [16];
    int sets [$];
    int keys [$];
    int way;
    env.begin_case("peers.saturated_refusals");
    level = '{default: 3};
    hints(level);
    for (int p = 0; p < 16; p++) env.fabric.accept_percent[p] = 0;
    env.fabric.tx_delay_min = 6;
    env.fabric.tx_delay_max = 12;
    for (int i = 0; i < 24; i++) sets.push_back(fresh_set());
    foreach (sets[i]) env.install(env.new_line(sets[i]), i % 3 != 0 ? 4'(COH_M) : 4'(COH_E), way);
    for (int i = 0; i < 20; i++) begin
      keys.push_back(env.fabric.inbound_send(i % 16 == lco_env::REGION ? 1 : i % 16, env.new_line(fresh_set()),
                                             4'(COH_E), 4'(COH_E), env.new_seed(), 2, 1'b0));
    end
    foreach (sets[i]) void'(env.core.issue(CMD_INSTALL, env.new_line(sets[i]), 4'(COH_M), env.new_seed(), 0));
    env.wait_cycles(1500);
    foreach (keys[i]) begin
      if (env.fabric.inbound_open(keys[i])) env.fabric.inbound_beats(keys[i], 4);
    end
    env.wait_quiet("saturated peers", 8000);
    for (int p = 0; p < 16; p++) env.fabric.accept_percent[p] = 100;
    env.fabric.tx_delay_min = 1;
    env.fabric.tx_delay_max = 1;
    env.check_status(1'b1);
    env.end_case("refusals to memory or dropped, requests still consumed [finding 4]");
  endtask

  // Peer 9 holds its completions for the block's castouts until the block
  // has completed every line peer 9 sent it. A block that waited for its
  // installs before completing would stop here.
  task automatic dependency();
    int level [16];
    int sets [$];
    int parked [$];
    int targets [$];
    int keys [$];
    int start;
    int completes;
    env.begin_case("peers.two_region_dependency");
    level = '{default: 0};
    level[9] = 3;
    hints(level);
    for (int i = 0; i < 32; i++) sets.push_back(fresh_set());
    foreach (sets[i]) fill_set(sets[i]);
    foreach (sets[i]) begin
      if (i % 2 == 0) parked.push_back(sets[i]);
      else targets.push_back(sets[i]);
    end
    env.fabric.hold_completes = 1'b1;
    foreach (parked[i]) void'(env.core.issue(CMD_INSTALL, env.new_line(parked[i]), 4'(COH_E), env.new_seed(), 0));
    env.wait_cycles(600);
    start = env.vif.cycle;
    foreach (targets[i]) begin
      keys.push_back(env.fabric.inbound_send(9, env.new_line(targets[i]), 4'(COH_M), 4'(COH_M), env.new_seed(), 4, 1'b0));
    end
    completes = 0;
    while (completes < 16 && env.vif.cycle - start < 4000) begin
      env.wait_cycles(20);
      completes = 0;
      foreach (env.fabric.tx_log[i]) begin
        if (env.fabric.tx_log[i].cycle >= start && env.fabric.tx_log[i].msg.cls == 2'(CLS_RSP) &&
            env.fabric.tx_log[i].msg.cmd == 3'(RSP_COMPLETE) && env.fabric.tx_log[i].msg.target == 5'd9) completes++;
      end
    end
    env.expect_true(completes == 16, $sformatf("%0d of 16 lines completed while the tracker waited for peer 9", completes));
    env.fabric.hold_completes = 1'b0;
    env.fabric.release_completes();
    env.wait_quiet("two-region dependency", 8000);
    env.check_status(1'b1);
    env.end_case("completion does not wait for the install [finding 4]");
  endtask

  // ==========================================================================
  // Cancels after accept, and releases
  // ==========================================================================

  // Where the castout of a modified line stands when the demand comes
  localparam int CANCEL_BEFORE_REQUEST  = 0;
  localparam int CANCEL_BEFORE_RESPONSE = 1;
  localparam int CANCEL_AFTER_ACCEPT    = 2;
  localparam int CANCEL_BEFORE_REFUSE   = 3;

  // Starts the castout of a modified line in a set of its own
  task automatic other_castout();
    int set;
    int way;
    set = fresh_set();
    env.install(env.new_line(set), 4'(COH_M), way);
    void'(env.core.issue(CMD_INSTALL, env.new_line(set), 4'(COH_E), env.new_seed(), 0));
  endtask

  task automatic cancel(input int where);
    int          set;
    int          way;
    int          start;
    int          result;
    logic [3:0]  state;
    logic [38:0] victim;
    set    = fresh_set();
    victim = env.new_line(set);
    env.install(victim, 4'(COH_M), way);
    env.fabric.tx_hold[CLS_DATA] = 1'b1;
    if (where == CANCEL_AFTER_ACCEPT) begin
      // Another castout spends the block's DATA credits first.
      for (int i = 0; i < 8 && env.fabric.tx_credits[CLS_DATA] > 0; i++) begin
        other_castout();
        env.wait_cycles(100);
      end
      env.expect_true(env.fabric.tx_credits[CLS_DATA] == 0, "bench: the block kept DATA credits");
    end
    if (where == CANCEL_BEFORE_REQUEST) env.fabric.tx_hold[CLS_REQ] = 1'b1;
    if (where == CANCEL_BEFORE_REQUEST) begin
      // Other castouts spend the block's REQ credits first.
      for (int i = 0; i < 8 && env.fabric.tx_credits[CLS_REQ] > 0; i++) begin
        other_castout();
        env.wait_cycles(40);
      end
      env.expect_true(env.fabric.tx_credits[CLS_REQ] == 0, "bench: the block kept REQ credits");
    end
    if (where == CANCEL_BEFORE_RESPONSE || where == CANCEL_BEFORE_REFUSE) env.fabric.hold_target[3] = 1'b1;
    if (where == CANCEL_BEFORE_REFUSE) env.fabric.accept_percent[3] = 0;
    start = env.vif.cycle;
    void'(env.core.issue(CMD_INSTALL, env.new_line(set), 4'(COH_E), env.new_seed(), 0));
    env.wait_cycles(where == CANCEL_BEFORE_REQUEST ? 20 : 40);
    if (where == CANCEL_BEFORE_REQUEST) begin
      env.expect_true(request_target(victim, start) == -1, "bench: castout request left without a REQ credit");
    end
    env.core_op(CMD_READ, victim, 4'd0, result, way, state);
    env.expect_true(result == RES_RETRY, $sformatf("demand on a castout answered %s", core_result_name(result)));
    env.wait_cycles(40);
    env.fabric.hold_target[3] = 1'b0;
    env.fabric.release_responses(3);
    env.fabric.tx_hold[CLS_REQ]  = 1'b0;
    env.wait_cycles(40);
    env.fabric.tx_hold[CLS_DATA] = 1'b0;
    env.fabric.accept_percent[3] = 100;
    env.wait_quiet("cancel", 3000);
    env.core_op(CMD_READ, victim, 4'd0, result, way, state);
    env.expect_true(result == RES_HIT && state == (4'(COH_M) | QUAL_SOURCE),
                    $sformatf("repeat of the demand answered %s state %h (expected HIT state b)", core_result_name(result), state));
  endtask

  task automatic cancels();
    int level [16];
    env.begin_case("peers.cancel_after_accept");
    level = '{default: 0};
    level[3] = 3;
    hints(level);
    cancel(CANCEL_AFTER_ACCEPT);
    cancel(CANCEL_BEFORE_RESPONSE);
    cancel(CANCEL_BEFORE_REFUSE);
    cancel(CANCEL_BEFORE_REQUEST);
    env.check_status(1'b1);
    env.end_case("RELEASE after a cancelled accept, reinstall with lateral source [finding S5]");

    env.begin_case("peers.release_frees_slots");
    for (int i = 0; i < 24; i++) begin
      void'(env.fabric.inbound_send(i % 4, env.new_line(fresh_set()), 4'(COH_E), 4'(COH_E), env.new_seed(), 4, 1'b1));
      env.wait_cycles(12);
    end
    env.wait_quiet("releases", 3000);
    env.check_status(1'b1);
    env.end_case("a peer's RELEASE frees the inbound slot [finding S5]");
  endtask

  // ==========================================================================
  // Responses naming a freed or reused entry
  // ==========================================================================

  task automatic stale_responses();
    int          level [16];
    int          set;
    int          way;
    int          entry;
    logic [31:0] data;
    logic [38:0] victim;
    logic [38:0] other;
    env.begin_case("peers.stale_responses");
    level = '{default: 0};
    level[3] = 3;
    hints(level);
    set    = fresh_set();
    victim = env.new_line(set);
    other  = env.new_line(fresh_set());
    env.install(victim, 4'(COH_M), way);
    env.fabric.hold_target[3] = 1'b1;
    void'(env.core.issue(CMD_INSTALL, env.new_line(set), 4'(COH_E), env.new_seed(), 0));
    env.wait_cycles(60);
    entry = -1;
    for (int e = 0; e < 16; e++) begin
      if (env.model.entry[e].busy && env.model.entry[e].addr == victim) entry = e;
    end
    env.expect_true(entry >= 0, "bench: no castout entry for the victim");
    env.fabric.send_raw(env.fabric.message(CLS_RSP, RSP_ACCEPT, lco_env::REGION, 3, entry, 5, other, 4'd0, 0, '0));
    env.fabric.send_raw(env.fabric.message(CLS_RSP, RSP_COMPLETE, lco_env::REGION, 3, entry, 5, other, 4'd0, 0, '0));
    env.fabric.send_raw(env.fabric.message(CLS_RSP, RSP_REFUSE, lco_env::REGION, 3, entry, 0, other, 4'd0, 0, '0));
    env.wait_cycles(60);
    env.read_register(6, data);
    env.expect_true(data[5:1] == 5'd1, $sformatf("STATUS %h after responses naming another line (one castout open)", data));
    env.fabric.hold_target[3] = 1'b0;
    env.fabric.release_responses(3);
    env.wait_quiet("stale responses", 3000);
    env.check_status(1'b1);
    env.end_case("responses whose line differs from the entry's are dropped");
  endtask

  // ==========================================================================
  // Capacity hints
  // ==========================================================================

  // STATUS and the last hint sent with the given number of slots accepted
  task automatic check_slots(input int accepted);
    logic [31:0] data;
    env.read_register(6, data);
    env.expect_true(int'(data[10:6]) == accepted,
                    $sformatf("STATUS shows %0d busy inbound slots (%0d accepted)", data[10:6], accepted));
    env.expect_true(env.model.hint_out_last_level == env.model.level_of(16 - accepted),
                    $sformatf("capacity hint %0d with %0d free slots (expected %0d)", env.model.hint_out_last_level,
                              16 - accepted, env.model.level_of(16 - accepted)));
  endtask

  // A line from the peer that sends one beat and so holds an inbound slot
  task automatic hold_slot(input int peer, output int key);
    key = env.fabric.inbound_send(peer, env.new_line(fresh_set()), 4'(COH_E), 4'(COH_E), env.new_seed(), 1, 1'b0);
    env.wait_cycles(40);
  endtask

  task automatic hint_levels();
    int keys [$];
    int key;
    env.begin_case("peers.capacity_hints");
    for (int k = 0; k <= 16; k++) begin
      env.wait_cycles(300);
      check_slots(k);
      if (k < 16) begin
        hold_slot(k % 4, key);
        keys.push_back(key);
      end
    end
    env.configure(1'b1, 1'b0, 16'hFFFF);
    env.wait_cycles(300);
    env.expect_true(env.model.hint_out_last_level == 0, "capacity hint not 0 with lateral receive disabled");
    env.configure(1'b1, 1'b1, 16'hFFFF);
    foreach (keys[i]) env.fabric.inbound_beats(keys[i], 4);
    env.wait_quiet("capacity hints", 4000);
    env.end_case("levels by free slots, sent on change and every 256 cycles");
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  task automatic run();
    env.watchdog_cycles = 80000;
    next_set = 400;
    env.power_up();
    env.configure(1'b1, 1'b1, 16'hFFFF);
    env.write_register(3, ~(32'd1 << WAY));
    env.settle();
    hint_levels();
    target_rules();
    lateral_lines();
    stale_responses();
    cancels();
    history_counts();
    hint_fields();
    inbound_without_way();
    reinstall_without_way();
    saturated();
    dependency();
  endtask

endclass

endpackage
