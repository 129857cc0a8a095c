// ----------------------------------------------------------------------------
// lco_run_drain.sv  Core reads against a full snoop stream
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

package lco_run_drain_pkg;

import lco_tb_pkg::*;
import lco_env_pkg::*;

class lco_run_drain;

  lco_env env;

  function new(input lco_env environment);
    env = environment;
  endfunction

  // ==========================================================================
  // Lines and limits
  // ==========================================================================

  localparam int SNOOP_FIRST = 1200;
  localparam int READ_FIRST  = 1300;
  localparam int LINES       = 12;
  localparam int KILL_FIRST  = 200;
  localparam int KILL_LINES  = 1000;

  logic [38:0] snoop_lines [$];
  logic [38:0] read_lines [$];
  logic [38:0] kill_lines [$];
  int          idle_latency;

  // Read and snoop counts of the running case
  int          read_id;
  int          read_count;
  int          read_worst;
  int          read_next;
  int          snoop_next;
  int          kill_next;
  bit          kills;
  int          snoops_at_start;
  int          bound;
  bit          late_seen;

  function int period_cycles(input int period);
    return period == 0 ? 256 : period;
  endfunction

  // Grant within P + 9 cycles of reaching the head of the source with a
  // threshold of 0, and 2P + 8 otherwise (Design Specification, section 4.3)
  function int grant_bound(input int period, input int threshold);
    return threshold == 0 ? period_cycles(period) + 9 : 2 * period_cycles(period) + 8;
  endfunction

  function logic [38:0] snoop_line();
    snoop_next++;
    return snoop_next % 3 == 0 ? env.new_line(SNOOP_FIRST + snoop_next % LINES) : snoop_lines[snoop_next % LINES];
  endfunction

  function logic [38:0] kill_line();
    kill_next++;
    return kill_lines[kill_next % KILL_LINES];
  endfunction

  function logic [38:0] read_line();
    read_next++;
    return read_next % 4 == 0 ? env.new_line(READ_FIRST + read_next % LINES) : read_lines[read_next % LINES];
  endfunction

  // ==========================================================================
  // Stream
  // ==========================================================================

  function void read_answered();
    int latency;
    latency = env.core.response_cycle[read_id] - env.core.accept_cycle[read_id];
    if (latency > read_worst) read_worst = latency;
    read_count++;
    read_id = -1;
    if (latency > bound && !late_seen) late_fail(latency);
  endfunction

  function void late_fail(input int latency);
    env.model.fail($sformatf("READ answered after %0d cycles (bound %0d)", latency, bound));
    late_seen = 1'b1;
  endfunction

  function void unanswered_fail();
    env.model.fail($sformatf("READ id %0d unanswered %0d cycles after its acceptance (bound %0d)", read_id,
                             env.vif.cycle - env.core.accept_cycle[read_id], bound));
    late_seen = 1'b1;
  endfunction

  // Snoops on every credit, one READ at a time. A KILL stream keeps the tag
  // write queue busy, so that writes contend as well.
  function void step();
    if (env.snoop.queue.size() < 2) begin
      void'(env.snoop.issue(kills ? SNP_KILL : SNP_PROBE, kills ? kill_line() : snoop_line(), 0, 0));
    end
    if (read_id >= 0 && env.core.done[read_id]) read_answered();
    if (read_id < 0) read_id = env.core.issue(CMD_READ, read_line(), 4'd0, 0, 0);
    else if (!late_seen && env.core.queue.size() == 0 && env.vif.cycle - env.core.accept_cycle[read_id] > bound) begin
      unanswered_fail();
    end
  endfunction

  task automatic stream(input int period, input int threshold, input int cycles, input bit kill_stream);
    int    snoops;
    string kind;
    kind = kill_stream ? "kill" : "probe";
    env.begin_case($sformatf("drain.%s_period_%0d_threshold_%0d", kind, period, threshold));
    env.write_register(5, {22'd0, 2'(threshold), 8'(period)});
    env.wait_cycles(4);
    bound           = grant_bound(period, threshold) + idle_latency;
    kills           = kill_stream;
    read_id         = -1;
    read_count      = 0;
    read_worst      = 0;
    late_seen       = 1'b0;
    snoops_at_start = env.snoop.sent;
    repeat (cycles) begin
      @(negedge env.vif.core_clk);
      step();
    end
    snoops = env.snoop.sent - snoops_at_start;

    // The last READ still counts
    if (read_id >= 0) begin
      env.core.wait_done(read_id, 4 * bound);
      read_answered();
    end
    env.wait_quiet("snoop stream", 2000);
    $display("drain %s period %0d threshold %0d: %0d snoops, %0d reads, worst read latency %0d (bound %0d)",
             kind, period_cycles(period), threshold, snoops, read_count, read_worst, bound);
    env.expect_true(snoops * 10 >= cycles * (kill_stream ? 4 : 9),
                    $sformatf("bench: %0d snoops in %0d cycles", snoops, cycles));
    env.expect_true(read_count * bound >= cycles, $sformatf("%0d READ answers in %0d cycles", read_count, cycles));
    env.end_case("every READ answered within the drain bound");
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  task automatic install_clean(input int set);
    while (!queue_install(set)) @(negedge env.vif.core_clk);
  endtask

  function bit queue_install(input int set);
    logic [38:0] line;
    int          id;
    line = env.new_line(set);
    id   = env.core.issue(CMD_INSTALL, line, 4'(COH_E), env.new_seed(), 0);
    if (id >= 0) kill_lines.push_back(line);
    return id >= 0;
  endfunction

  task automatic setup();
    int way;
    int id;
    for (int i = 0; i < LINES; i++) snoop_lines.push_back(env.new_line(SNOOP_FIRST + i));
    for (int i = 0; i < LINES; i++) read_lines.push_back(env.new_line(READ_FIRST + i));
    foreach (snoop_lines[i]) env.install(snoop_lines[i], 4'(COH_E), way);
    foreach (read_lines[i]) env.install(read_lines[i], 4'(COH_S), way);
    for (int set = KILL_FIRST; set < KILL_FIRST + KILL_LINES; set++) install_clean(set);
    env.wait_quiet("lines installed", 4000);
    id = env.core.issue(CMD_READ, read_lines[0], 4'd0, 0, 0);
    env.core.wait_done(id, 200);
    idle_latency = env.core.response_cycle[id] - env.core.accept_cycle[id];
    $display("READ latency on an idle block: %0d cycles", idle_latency);
  endtask

  task automatic run();
    env.watchdog_cycles = 80000;
    snoop_next = 0;
    read_next  = 0;
    kill_next  = 0;
    env.power_up();
    env.configure(1'b1, 1'b0, 16'hFFFF);
    for (int p = 0; p < 16; p++) env.fabric.set_hint(p, 0);
    env.settle();
    setup();
    for (int threshold = 0; threshold < 4; threshold++) stream(64, threshold, 6000, 1'b0);
    stream(0, 3, 3000, 1'b0);
    stream(0, 0, 2000, 1'b0);
    stream(1, 3, 2000, 1'b0);
    stream(255, 1, 3000, 1'b0);
    stream(5, 2, 2000, 1'b0);
    stream(1, 0, 600, 1'b1);
    stream(2, 2, 600, 1'b1);
  endtask

endclass

endpackage
