// ----------------------------------------------------------------------------
// lco_run_tracker.sv  Castout tracker limits and the response queue
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

package lco_run_tracker_pkg;

import lco_tb_pkg::*;
import lco_env_pkg::*;

class lco_run_tracker;

  lco_env env;

  function new(input lco_env environment);
    env = environment;
  endfunction

  // Every set of this run has one enabled way, so each install into a
  // filled set evicts exactly the line the bench put there.
  localparam int WAY = 0;

  int entries;
  int next_set;

  function int fresh_set();
    next_set++;
    return next_set;
  endfunction

  // Fills new sets with lines of one state, modified unless given, and
  // returns the sets
  task automatic fill(input int count, output int sets [$], input logic [3:0] state = 4'(COH_M));
    int way;
    sets.delete();
    for (int i = 0; i < count; i++) sets.push_back(fresh_set());
    foreach (sets[i]) env.install(env.new_line(sets[i]), state, way);
  endtask

  function int evict(input int set, input int at_cycle);
    return env.core.issue(CMD_INSTALL, env.new_line(set), 4'(COH_E), env.new_seed(), at_cycle);
  endfunction

  task automatic wait_entries(input int count, input int limit);
    int start;
    start = env.vif.cycle;
    while (env.model.entry_count() < count && env.vif.cycle - start < limit) @(negedge env.vif.core_clk);
  endtask

  task automatic status_entries(output int busy);
    logic [31:0] data;
    env.read_register(6, data);
    busy = int'(data[5:1]);
  endtask

  // ==========================================================================
  // Cases
  // ==========================================================================

  task automatic tracker_size();
    int sets [$];
    int busy;
    env.begin_case("tracker.size");
    fill(20, sets);
    env.fabric.hold_target[TARGET_MEMORY] = 1'b1;
    foreach (sets[i]) void'(evict(sets[i], 0));
    env.wait_cycles(400);
    entries = env.model.entry_count();
    status_entries(busy);
    $display("castout entries: %0d", entries);
    env.expect_true(entries >= 8 && entries <= 16, $sformatf("%0d castout entries (8 to 16 allowed)", entries));
    env.expect_true(busy == entries, $sformatf("STATUS shows %0d busy entries, %0d castouts are open", busy, entries));
    env.expect_true(env.core.outstanding() == 20 - entries,
                    $sformatf("%0d installs unanswered with %0d entries busy", env.core.outstanding(), entries));
    env.fabric.hold_target[TARGET_MEMORY] = 1'b0;
    env.fabric.release_responses(-1);
    env.wait_quiet("tracker size", 4000);
    env.check_status(1'b1);
    env.end_case("every entry used, none beyond");
  endtask

  task automatic one_short();
    int parked [$];
    int fresh [$];
    int ids [4];
    int start;
    int busy;
    env.begin_case("tracker.one_short_back_to_back");
    fill(entries - 1, parked);
    fill(4, fresh);
    env.fabric.hold_target[TARGET_MEMORY] = 1'b1;
    foreach (parked[i]) void'(evict(parked[i], 0));
    wait_entries(entries - 1, 1000);
    env.wait_cycles(20);
    env.expect_true(env.model.entry_count() == entries - 1, "bench: the tracker is not one short of full");
    start = env.vif.cycle + 4;
    foreach (ids[i]) ids[i] = evict(fresh[i], start + i);
    env.wait_cycles(300);
    // The first install takes the last entry and leaves the two-entry
    // request buffer, which the next two then fill.
    for (int i = 0; i < 3; i++) begin
      env.expect_true(env.core.accept_cycle[ids[i]] == start + i,
                      $sformatf("install %0d of four was accepted in cycle %0d, not %0d", i,
                                env.core.accept_cycle[ids[i]], start + i));
    end
    status_entries(busy);
    env.expect_true(busy == entries, $sformatf("STATUS shows %0d busy entries (expected %0d)", busy, entries));
    env.expect_true(env.core.outstanding() == 3,
                    $sformatf("%0d installs unanswered, expected 3 waiting for an entry", env.core.outstanding()));
    env.fabric.hold_target[TARGET_MEMORY] = 1'b0;
    env.fabric.release_responses(-1);
    env.wait_quiet("one short of full", 4000);
    env.end_case("no modified victim lost [finding 1]");
  endtask

  task automatic full_snoop_stream();
    int parked [$];
    int waiting [$];
    int tags [$];
    int worst;
    int count;
    env.begin_case("tracker.full_snoop_stream");
    env.write_register(5, 32'd64);
    fill(entries, parked);
    fill(3, waiting);
    env.fabric.hold_target[TARGET_MEMORY] = 1'b1;
    foreach (parked[i]) void'(evict(parked[i], 0));
    wait_entries(entries, 1000);
    foreach (waiting[i]) void'(evict(waiting[i], 0));
    worst = 0;
    count = 0;
    for (int i = 0; i < 1500; i++) begin
      @(negedge env.vif.core_clk);
      if (env.snoop.queue.size() < 2) begin
        tags.push_back(env.snoop.issue(i % 3 == 0 ? SNP_READ : SNP_PROBE, env.new_line(1000 + i % 500), 0, 0));
      end
    end
    env.wait_cycles(40);
    foreach (tags[i]) begin
      if (env.snoop.done[tags[i]]) begin
        count++;
        if (env.snoop.latency[tags[i]] > worst) worst = env.snoop.latency[tags[i]];
      end
    end
    $display("snoop stream with a full tracker: %0d snoops, worst latency %0d", count, worst);
    env.expect_true(worst <= 7, $sformatf("snoop latency %0d with the tracker full (limit 7)", worst));
    env.expect_true(env.core.outstanding() == 3, "bench: installs did not wait for an entry");
    env.fabric.hold_target[TARGET_MEMORY] = 1'b0;
    env.fabric.release_responses(-1);
    env.wait_quiet("full tracker with snoops", 4000);
    env.end_case("waiting requests do not start the drain [finding 12]");
  endtask

  // The entry of line V frees while SNOOP_DATA for V may still wait for the
  // buffer; the next victim takes the same slot at once.
  task automatic completion_during_snoop_read(input int kind, input int delay);
    int parked [$];
    int sets [$];
    int tag;
    env.begin_case($sformatf("tracker.completion_during_snoop_read_%s_%0d", snoop_name(kind), delay));
    for (int p = 0; p < 16; p++) env.fabric.set_hint(p, p == 1 ? 3 : 0);
    env.settle();
    fill(entries - 1, parked);
    env.fabric.hold_target[1] = 1'b1;
    foreach (parked[i]) void'(evict(parked[i], 0));
    wait_entries(entries - 1, 1000);

    for (int p = 0; p < 16; p++) env.fabric.set_hint(p, p == 2 ? 3 : 0);
    env.settle();
    fill(2, sets);
    env.fabric.hold_target[2] = 1'b1;
    env.fabric.complete_delay = 0;
    env.fabric.tx_delay_min   = delay;
    env.fabric.tx_delay_max   = delay;
    void'(evict(sets[0], 0));
    wait_entries(entries, 1000);
    void'(evict(sets[1], 0));
    env.wait_cycles(30);
    for (int e = 0; e < 16; e++) begin
      if (env.model.entry[e].busy && env.model.entry[e].set == sets[0]) begin
        tag = env.snoop.issue(kind, env.model.entry[e].addr, 0, 0);
      end
    end
    env.snoop.wait_done(tag, 200);
    env.fabric.hold_target[2] = 1'b0;
    env.fabric.release_responses(2);
    env.wait_cycles(300);
    env.fabric.hold_target[1] = 1'b0;
    env.fabric.release_responses(-1);
    env.wait_quiet("completion during a snoop read", 4000);
    env.fabric.complete_delay = 2;
    env.fabric.tx_delay_min   = 1;
    env.fabric.tx_delay_max   = 1;
    env.end_case("snoop data stays the line's data [finding 6]");
  endtask

  task automatic response_queue_full();
    int ids [12];
    int accepted;
    int last;
    env.begin_case("tracker.response_queue_full");
    env.core.ready_mode = 1;
    accepted = env.core.accepted;
    foreach (ids[i]) ids[i] = env.core.issue(CMD_READ, env.new_line(1600 + i), 4'd0, 0, 0);
    env.wait_cycles(200);
    accepted = env.core.accepted - accepted;
    last = env.core.last_accept_cycle;
    $display("response queue held: %0d requests accepted", accepted);
    env.expect_true(accepted >= 8, $sformatf("only %0d requests accepted before the 8-entry queue filled", accepted));
    env.expect_true(accepted < 12 && !env.vif.north_req_ready,
                    $sformatf("north_req_ready still high with the response queue full (%0d accepted)", accepted));
    env.expect_true(last < env.vif.cycle - 100, "requests still accepted with the response queue full");
    env.core.ready_mode = 0;
    env.wait_quiet("response queue full", 2000);
    env.end_case("no response dropped with north_resp_ready low");
  endtask

  // Invalidating snoops on every credit keep the tag write queue full, so
  // queued writes issue only in the cycles a snoop has to wait. Every line
  // must be gone afterwards.
  task automatic write_queue_full();
    int          sets [$];
    logic [38:0] lines [$];
    int          tags [$];
    int          worst;
    env.begin_case("tracker.write_queue_full");
    fill(48, sets);
    foreach (sets[i]) lines.push_back(env.model.line_in_way(sets[i], WAY));
    env.wait_quiet("before the snoop stream", 3000);
    foreach (lines[i]) tags.push_back(env.snoop.issue(SNP_KILL, lines[i], 0, 0));
    env.wait_quiet("invalidating snoop stream", 3000);
    worst = 0;
    foreach (tags[i]) worst = env.snoop.latency[tags[i]] > worst ? env.snoop.latency[tags[i]] : worst;
    $display("invalidating snoop stream: %0d snoops, worst latency %0d", tags.size(), worst);
    env.expect_true(worst > 7, "bench: the snoop stream never filled the tag write queue");
    foreach (lines[i]) void'(env.core.issue(CMD_PROBE, lines[i], 4'd0, 0, 0));
    env.wait_quiet("probes after the snoop stream", 3000);
    env.end_case("no tag write lost while snoops hold the queue full");
  endtask

  // ==========================================================================
  // Answers held behind victim reads
  // ==========================================================================

  // The array keeps every request credit, and the block spends the ones it
  // holds on the victims of spare sets, so that no further victim read can
  // be issued.
  task automatic starve_array();
    int spare [$];
    env.array.hold_credits = 1'b1;
    fill(env.array.array_credits, spare);
    foreach (spare[i]) void'(evict(spare[i], 0));
    env.wait_quiet("victim reads on the last credits", 3000);
    env.expect_true(env.array.array_credits == 0,
                    $sformatf("bench: the block still holds %0d array credits", env.array.array_credits));
  endtask

  // Each request must be answered once with its expected result. A lost
  // answer is reported here, ahead of the drain check that ends the run.
  task automatic expect_answers(input int ids [$], input int expected [$], input int limit);
    int start;
    int missing;
    start = env.vif.cycle;
    missing = ids.size();
    while (missing > 0 && env.vif.cycle - start < limit) begin
      @(negedge env.vif.core_clk);
      missing = 0;
      foreach (ids[i]) missing += int'(!env.core.done[ids[i]]);
    end
    foreach (ids[i]) begin
      if (!env.core.done[ids[i]]) begin
        env.model.fail($sformatf("request %0d of %0d (core id %0d) has no answer after %0d cycles",
                                 i, ids.size(), ids[i], limit));
      end else if (env.core.result[ids[i]] != expected[i]) begin
        env.model.fail($sformatf("request %0d of %0d (core id %0d) answered %s (expected %s)", i, ids.size(), ids[i],
                                 core_result_name(env.core.result[ids[i]]), core_result_name(expected[i])));
      end
    end
  endtask

  // Four INSTALLs wait for their victim reads, and a READ of each victim
  // cancels its castout. The eight answers fill the response queue while
  // its head waits, so nothing is in the pin register.
  task automatic answers_behind_cancels();
    int          sets [$];
    logic [38:0] victims [$];
    int          ids [$];
    int          expected [$];
    env.begin_case("tracker.answers_behind_cancels");
    fill(4, sets);
    foreach (sets[i]) victims.push_back(env.model.line_in_way(sets[i], WAY));
    starve_array();
    foreach (sets[i]) begin
      ids.push_back(evict(sets[i], 0));
      expected.push_back(RES_INSTALLED);
    end
    wait_entries(4, 500);
    env.wait_cycles(10);
    foreach (victims[i]) begin
      ids.push_back(env.core.issue(CMD_READ, victims[i], 4'd0, 0, 0));
      expected.push_back(RES_RETRY);
    end
    env.wait_cycles(100);
    env.expect_true(env.core.outstanding() == 8,
                    $sformatf("bench: %0d requests open while the victim reads wait (expected 8)", env.core.outstanding()));
    env.array.hold_credits = 1'b0;
    expect_answers(ids, expected, 500);
    env.wait_quiet("answers behind cancels", 4000);
    env.end_case("every INSTALL answered after its victim read");
  endtask

  // Eight INSTALLs, of which the first five evict modified lines and wait
  // for their victim reads, and the last three drop clean victims
  task automatic answers_behind_victim_reads();
    int modified [$];
    int clean [$];
    int ids [$];
    int expected [$];
    env.begin_case("tracker.answers_behind_victim_reads");
    fill(5, modified);
    fill(3, clean, 4'(COH_E));
    starve_array();
    foreach (modified[i]) ids.push_back(evict(modified[i], 0));
    foreach (clean[i]) ids.push_back(evict(clean[i], 0));
    foreach (ids[i]) expected.push_back(RES_INSTALLED);
    env.wait_cycles(100);
    env.expect_true(env.core.outstanding() == 8,
                    $sformatf("bench: %0d INSTALLs open while the victim reads wait (expected 8)", env.core.outstanding()));
    env.array.hold_credits = 1'b0;
    expect_answers(ids, expected, 500);
    env.wait_quiet("answers behind victim reads", 4000);
    env.end_case("no answer lost with five victim reads held");
  endtask

  // One INSTALL after another, each sent once the last has been accepted
  task automatic steady_installs(input int limit, input int sets [$], ref int ids [$]);
    env.array.credit_limit = limit;
    foreach (sets[i]) begin
      ids.push_back(evict(sets[i], 0));
      while (env.core.queue.size() > 0) @(negedge env.vif.core_clk);
    end
  endtask

  // Steady INSTALLs with modified victims while the array lets the block
  // hold 1 to 4 credits and returns each one 1 to 40 cycles after its read
  task automatic answers_with_slow_credits();
    int sets [$];
    int ids [$];
    int expected [$];
    env.begin_case("tracker.answers_with_slow_credits");
    fill(64, sets);
    env.array.credit_delay = 40;
    for (int limit = 1; limit <= 4; limit++) steady_installs(limit, sets[(limit - 1) * 16 : limit * 16 - 1], ids);
    foreach (ids[i]) expected.push_back(RES_INSTALLED);
    expect_answers(ids, expected, 2000);
    env.wait_quiet("answers with slow credits", 4000);
    env.array.credit_delay = 0;
    env.array.credit_limit = 0;
    env.end_case("every INSTALL answered while credits trickle back");
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  task automatic run();
    env.watchdog_cycles = 60000;
    next_set = 200;
    env.power_up();
    env.configure(1'b1, 1'b0, 16'hFFFF);
    for (int p = 0; p < 16; p++) env.fabric.set_hint(p, 0);
    env.write_register(3, ~(32'd1 << WAY));
    env.settle();
    response_queue_full();
    tracker_size();
    one_short();
    full_snoop_stream();
    completion_during_snoop_read(SNP_READ, 1);
    completion_during_snoop_read(SNP_READ_EXCL, 6);
    write_queue_full();
    answers_behind_cancels();
    answers_behind_victim_reads();
    answers_with_slow_credits();
  endtask

endclass

endpackage
