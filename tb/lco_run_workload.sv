// ----------------------------------------------------------------------------
// lco_run_workload.sv  Sustained traffic, throughput and snoop latency
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

package lco_run_workload_pkg;

import lco_tb_pkg::*;
import lco_env_pkg::*;

class lco_run_workload;

  lco_env env;

  // Castout-in throughput limit of the Design Specification, section 11
  localparam int RX_LIMIT_CYCLES_PER_100_LINES = 800;

  // The reordered stream runs the victim pass-through case ahead of the
  // throughput phases and prints its figures under their own names
  bit    reordered;
  string figure_prefix;

  function new(input lco_env environment);
    env           = environment;
    reordered     = 1'b0;
    figure_prefix = "";
  endfunction

  // ==========================================================================
  // Line pools
  // ==========================================================================

  localparam int DIR_FIRST  = 0;
  localparam int DIR_LAST   = 511;
  localparam int TX_FIRST   = 1024;
  localparam int TX_LAST    = 1055;
  localparam int RX_FIRST   = 1536;
  localparam int RX_LAST    = 1791;
  localparam int OWN_FIRST  = 2040;
  localparam int OWN_LAST   = 2047;

  logic [38:0] own_lines [$];
  int          own_tag;
  bit          demanded [logic [38:0]];
  int          inbound_keys [$];

  function int idle_set(input int first, input int last);
    int set;
    for (int i = 0; i < 16; i++) begin
      set = env.model.set_if_idle(lco_random::range(first, last));
      if (set >= 0) return set;
    end
    return -1;
  endfunction

  // A valid line of the set picked at random, or a new one
  function logic [38:0] some_line(input int set, input int hit_percent);
    logic [38:0] line;
    if (lco_random::chance(hit_percent)) begin
      for (int i = 0; i < 8; i++) begin
        line = env.model.line_in_way(set, lco_random::range(0, 15));
        if (line != 39'd0) return line;
      end
    end
    return env.new_line(set);
  endfunction

  // ==========================================================================
  // Traffic sources
  // ==========================================================================

  // Background snoops on lines nothing else touches give the loaded latency.
  function void own_line_snoop();
    if (own_tag >= 0 && !env.snoop.done[own_tag]) return;
    if (env.vif.cycle % 16 != 0) return;
    own_tag = env.snoop.issue(lco_random::chance(50) ? SNP_PROBE : SNP_READ,
                              own_lines[lco_random::range(0, own_lines.size() - 1)], 0,
                              SNOOP_OWN_LINE);
  endfunction

  function void directory_install(input int set);
    logic [38:0] addr;
    addr = env.new_line(set);
    void'(env.core.issue(CMD_INSTALL, addr, lco_random::chance(50) ? 4'(COH_E) : 4'(COH_S), env.new_seed(), 0));
  endfunction

  function void directory_core();
    int set;
    int pick;
    if (env.core.queue.size() >= 2 || env.core.free_ids() < 4) return;
    set = idle_set(DIR_FIRST, DIR_LAST);
    if (set < 0) return;
    pick = lco_random::range(0, 99);
    if (pick < 35) begin
      void'(env.core.issue(CMD_READ, some_line(set, 80), 4'd0, 0, 0));
    end else if (pick < 50) begin
      void'(env.core.issue(CMD_PROBE, some_line(set, 60), 4'd0, 0, 0));
    end else if (pick < 62) begin
      void'(env.core.issue(CMD_READ_EXCL, some_line(set, 80), 4'd0, 0, 0));
    end else begin
      directory_install(set);
    end
  endfunction

  function void directory_snoop();
    int set;
    int pick;
    int kind;
    if (env.snoop.queue.size() >= 1) return;
    set = idle_set(DIR_FIRST, DIR_LAST);
    if (set < 0) return;
    pick = lco_random::range(0, 99);
    kind = pick < 40 ? SNP_READ : pick < 70 ? SNP_PROBE : pick < 85 ? SNP_KILL : SNP_READ_EXCL;
    void'(env.snoop.issue(kind, some_line(set, 70), 0, 0));
  endfunction

  function void castout_core();
    int          set;
    logic [3:0]  state;
    if (env.core.queue.size() >= 2 || env.core.outstanding() >= 16) return;
    set = idle_set(TX_FIRST, TX_LAST);
    if (set < 0) return;
    state = lco_random::chance(70) ? 4'(COH_M) : 4'(COH_E);
    void'(env.core.issue(CMD_INSTALL, env.new_line(set), state, env.new_seed(), 0));
  endfunction

  // Snoops and demands on lines whose castout has not sent its data yet
  function void castout_races();
    for (int e = 0; e < 16; e++) begin
      if (env.model.entry[e].busy && env.model.entry[e].beat0_cycle < 0 &&
          !env.model.entry[e].cancelled && is_valid(env.model.entry[e].state)) race_entry(e);
    end
  endfunction

  function void race_entry(input int e);
    logic [38:0] addr;
    addr = env.model.entry[e].addr;
    if (demanded.exists(addr) || !env.model.set_idle(env.model.entry[e].set)) return;
    demanded[addr] = 1'b1;
    if (lco_random::chance(12) && env.core.free_ids() > 4) begin
      void'(env.core.issue(CMD_READ, addr, 4'd0, 0, 0));
    end else if (lco_random::chance(15)) begin
      void'(env.snoop.issue(SNP_READ, addr, 0, 0));
    end
  endfunction

  function void castout_in();
    int          set;
    int          source;
    logic [3:0]  state;
    int          key;
    int          open;
    open = 0;
    foreach (inbound_keys[i]) begin
      if (env.fabric.inbound_open(inbound_keys[i])) open++;
    end
    inbound_keys = inbound_keys.find(k) with (env.fabric.inbound_open(k));
    if (open >= 14) return;
    set = idle_set(RX_FIRST, RX_LAST);
    if (set < 0) return;
    source = lco_random::range(0, 3);
    state  = lco_random::chance(20) ? 4'(COH_M) : lco_random::chance(50) ? 4'(COH_E) : 4'(COH_S);
    key = env.fabric.inbound_send(source, env.new_line(set), state, state,
                                  env.new_seed(), 4, lco_random::chance(5));
    if (key >= 0) inbound_keys.push_back(key);
  endfunction

  // Snoops on lines that are arriving
  function void castout_in_snoop();
    int key;
    if (inbound_keys.size() == 0 || !lco_random::chance(4) || env.snoop.queue.size() > 0) return;
    key = inbound_keys[lco_random::range(0, inbound_keys.size() - 1)];
    if (!env.fabric.inbound_open(key)) return;
    void'(env.snoop.issue(lco_random::chance(50) ? SNP_PROBE : SNP_READ, env.fabric.inbound[key].addr, 0, 0));
  endfunction

  // ==========================================================================
  // Phases
  // ==========================================================================

  task automatic prepare_own_lines();
    int way;
    for (int s = OWN_FIRST; s <= OWN_LAST; s++) own_lines.push_back(env.new_line(s));
    foreach (own_lines[i]) env.install(own_lines[i], 4'(COH_S), way);
  endtask

  task automatic snoop_uncontended();
    logic [38:0] lines [6];
    int          way;
    int          result;
    int          latency;
    int          kinds [7];
    int          targets [7];
    env.begin_case("workload.snoop_latency");
    for (int i = 0; i < 6; i++) lines[i] = env.new_line(600 + i);
    for (int i = 0; i < 6; i++) env.install(lines[i], i < 3 ? 4'(COH_M) : 4'(COH_E), way);
    kinds   = '{SNP_READ, SNP_READ, SNP_READ_EXCL, SNP_KILL, SNP_PROBE, SNP_PROBE, SNP_READ_EXCL};
    targets = '{0, 3, 1, 4, 2, -1, -1};
    foreach (kinds[i]) begin
      env.wait_quiet("before an uncontended snoop", 2000);
      env.wait_cycles(8);
      void'(env.snoop.issue(kinds[i], targets[i] >= 0 ? lines[targets[i]] : env.new_line(610 + i),
                            0, SNOOP_ISOLATED));
      env.wait_quiet("uncontended snoop", 2000);
    end
    env.expect_true(env.model.isolated_latency_max <= 7,
                    $sformatf("uncontended snoop latency %0d cycles (limit 7)", env.model.isolated_latency_max));
    env.end_case("uncontended snoops answer in cycle 7 or before");
    $display("FIGURE %ssnoop_latency_cycles %0d", figure_prefix, env.model.isolated_latency_max);
  endtask

  // ==========================================================================
  // Victim beats passed straight through
  // ==========================================================================

  localparam int PASS_FIRST = 640;
  localparam int PASS_LINES = 3;

  // Cycles of a victim beat, a CO_DATA beat and an ACCEPT, the first since a
  // given cycle
  function int victim_cycle(input int beat, input int from);
    foreach (env.array.victim_log[i]) begin
      if (env.array.victim_log[i].cycle >= from && env.array.victim_log[i].beat == beat) begin
        return env.array.victim_log[i].cycle;
      end
    end
    return -1;
  endfunction

  function int data_cycle(input int beat, input int from);
    foreach (env.fabric.tx_log[i]) begin
      if (env.fabric.tx_log[i].cycle >= from && env.fabric.tx_log[i].msg.cls == 2'(CLS_DATA) &&
          env.fabric.tx_log[i].msg.cmd == 3'(DATA_CO_DATA) && int'(env.fabric.tx_log[i].msg.beat) == beat) begin
        return env.fabric.tx_log[i].cycle;
      end
    end
    return -1;
  endfunction

  function int accept_cycle(input int from);
    foreach (env.fabric.rx_log[i]) begin
      if (env.fabric.rx_log[i].cycle >= from && env.fabric.rx_log[i].msg.cls == 2'(CLS_RSP) &&
          env.fabric.rx_log[i].msg.cmd == 3'(RSP_ACCEPT)) begin
        return env.fabric.rx_log[i].cycle;
      end
    end
    return -1;
  endfunction

  // One castout in an idle block, its victim read held until the castout
  // has been accepted. Lateral sending is off by now, so the modified victim
  // goes to memory. Its four beats then arrive in consecutive cycles and
  // each finds the castout accepted, a DATA credit and the bus free, so each
  // is sent in the cycle it is written. A beat read back from the buffer
  // needs a port cycle after its write and leaves later than the others.
  task automatic pass_line(input int set);
    int    way;
    int    from;
    int    accepted;
    int    arrived [4];
    int    sent [4];
    string delays;
    for (int w = 0; w < 16; w++) env.install(env.new_line(set), 4'(COH_M), way);
    env.wait_quiet("before a victim pass", 2000);
    from = env.vif.cycle;
    env.array.hold_reads = 1'b1;
    void'(env.core.issue(CMD_INSTALL, env.new_line(set), 4'(COH_E), env.new_seed(), 0));
    env.wait_cycles(60);
    env.array.hold_reads = 1'b0;
    env.wait_quiet("victim pass", 2000);

    foreach (arrived[b]) arrived[b] = victim_cycle(b, from);
    foreach (sent[b]) sent[b] = data_cycle(b, from);
    accepted = accept_cycle(from);
    delays = "";
    foreach (sent[b]) delays = {delays, $sformatf(" %0d", sent[b] - arrived[b])};
    $display("victim pass in set %0d: beats left%s cycles after they arrived", set, delays);
    env.expect_true(accepted >= 0 && accepted < arrived[0] && arrived[3] - arrived[0] == 3,
                    $sformatf("bench: ACCEPT in cycle %0d, victim beats from %0d to %0d",
                              accepted, arrived[0], arrived[3]));
    for (int b = 1; b < 4; b++) begin
      env.expect_true(sent[b] - arrived[b] == sent[0] - arrived[0],
                      $sformatf("set %0d victim beat %0d arrived in cycle %0d and left in %0d, beat 0 %0d cycles after arriving",
                                set, b, arrived[b], sent[b], sent[0] - arrived[0]));
    end
  endtask

  task automatic victim_pass();
    env.begin_case("workload.victim_pass_through");
    for (int i = 0; i < PASS_LINES; i++) pass_line(PASS_FIRST + i);
    env.end_case("victim beats of an accepted castout pass straight to the bus");
  endtask

  task automatic directory_phase();
    longint start_ops;
    int     start_cycle;
    int     cycles;
    longint ops;
    env.begin_case("workload.directory_throughput");
    env.configure(1'b0, 1'b1, 16'hFFFF);
    start_ops   = -1;
    start_cycle = 0;
    cycles      = 0;
    ops         = 0;
    for (int i = 0; i < 4000 && ops < 1000; i++) begin
      @(negedge env.vif.core_clk);
      directory_core();
      directory_snoop();
      own_line_snoop();
      if (start_ops < 0 && env.model.dir_ops >= 400) begin
        start_ops   = env.model.dir_ops;
        start_cycle = env.vif.cycle;
      end
      if (start_ops >= 0) begin
        ops    = env.model.dir_ops - start_ops;
        cycles = env.vif.cycle - start_cycle;
      end
    end
    env.wait_quiet("directory phase", 4000);
    env.expect_true(ops >= 1000, $sformatf("only %0d directory operations in the directory phase", ops));
    env.end_case("throughput, one operation a cycle");
    $display("FIGURE %sdir_cycles_per_kop %0d", figure_prefix, ops > 0 ? int'((longint'(cycles) * 1000) / ops) : 0);
  endtask

  function bit castout_sets_full();
    for (int s = TX_FIRST; s <= TX_LAST; s++) begin
      if (env.model.valid_ways(s) < 16) return 1'b0;
    end
    return 1'b1;
  endfunction

  // One cycle of filling the castout sets. Returns 1 once every set is full.
  function bit fill_step();
    int set;
    own_line_snoop();
    if (castout_sets_full()) return 1'b1;
    set = idle_set(TX_FIRST, TX_LAST);
    if (set >= 0 && env.model.valid_ways(set) < 16 && env.core.queue.size() < 2) begin
      void'(env.core.issue(CMD_INSTALL, env.new_line(set),
                           lco_random::chance(70) ? 4'(COH_M) : 4'(COH_E), env.new_seed(), 0));
    end
    return 1'b0;
  endfunction

  task automatic castout_out_phase();
    int start_lines;
    int start_cycle;
    int cycles;
    int lines;
    env.begin_case("workload.castout_out_throughput");
    env.configure(1'b1, 1'b1, 16'hFFFF);
    for (int p = 0; p < 16; p++) begin
      env.fabric.set_hint(p, (p % 4 == 1) ? 0 : 1 + p % 3);
      env.fabric.accept_percent[p] = 85;
    end
    env.settle();

    // fill the sets so that every install evicts
    for (int attempt = 0; attempt < 3000; attempt++) begin
      @(negedge env.vif.core_clk);
      if (fill_step()) break;
    end

    start_lines = -1;
    start_cycle = 0;
    cycles      = 0;
    lines       = 0;
    for (int i = 0; i < 6000 && lines < 100; i++) begin
      @(negedge env.vif.core_clk);
      castout_core();
      castout_races();
      own_line_snoop();
      if (start_lines < 0 && env.model.tx_lines >= 20) begin
        start_lines = env.model.tx_lines;
        start_cycle = env.vif.cycle;
      end
      if (start_lines >= 0) begin
        lines  = env.model.tx_lines - start_lines;
        cycles = env.vif.cycle - start_cycle;
      end
    end
    env.wait_quiet("castout out phase", 6000);
    env.expect_true(lines >= 100, $sformatf("only %0d lines cast out in the castout phase", lines));
    $display("castout out: %0d lines in %0d cycles, %0d snoop data lines, %0d cancels won, %0d lost",
             lines, cycles, env.model.snoop_data_lines, env.model.cancels_won, env.model.cancels_lost);
    env.end_case("throughput with snoop data and cancels [finding 6]");
    $display("FIGURE %slco_tx_cycles_per_100_lines %0d", figure_prefix, lines > 0 ? (cycles * 100) / lines : 0);
  endtask

  task automatic castout_in_phase();
    int start_lines;
    int start_cycle;
    int cycles;
    int lines;
    int figure;
    env.begin_case("workload.castout_in_throughput");
    env.configure(1'b0, 1'b1, 16'hFFFF);
    start_lines = -1;
    start_cycle = 0;
    cycles      = 0;
    lines       = 0;
    for (int i = 0; i < 6000 && lines < 100; i++) begin
      @(negedge env.vif.core_clk);
      castout_in();
      castout_in_snoop();
      own_line_snoop();
      if (start_lines < 0 && env.model.rx_lines >= 20) begin
        start_lines = env.model.rx_lines;
        start_cycle = env.vif.cycle;
      end
      if (start_lines >= 0) begin
        lines  = env.model.rx_lines - start_lines;
        cycles = env.vif.cycle - start_cycle;
      end
    end
    env.wait_quiet("castout in phase", 6000);
    figure = lines > 0 ? (cycles * 100) / lines : 0;
    env.expect_true(lines >= 100, $sformatf("only %0d lines installed in the castout-in phase", lines));
    env.expect_true(figure <= RX_LIMIT_CYCLES_PER_100_LINES,
                    $sformatf("castout in: %0d lines in %0d cycles, %0d cycles per 100 lines (limit %0d)",
                              lines, cycles, figure, RX_LIMIT_CYCLES_PER_100_LINES));
    env.end_case("throughput with releases and snoops");
    $display("FIGURE %slco_rx_cycles_per_100_lines %0d", figure_prefix, figure);
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================

  task automatic run_reordered();
    reordered     = 1'b1;
    figure_prefix = "reordered_";
    run();
  endtask

  task automatic run();
    env.watchdog_cycles = 60000;
    own_tag = -1;
    env.power_up();
    env.configure(1'b1, 1'b1, 16'hFFFF);
    env.settle();
    prepare_own_lines();
    snoop_uncontended();
    if (reordered) victim_pass();
    directory_phase();
    castout_out_phase();
    castout_in_phase();
    if (!reordered) victim_pass();

    env.begin_case("workload.final_audit");
    env.audit_directory(400);
    env.check_status(1'b1);
    env.end_case("directory matches the model");

    // The own-line snoops ran through all three traffic phases.
    env.begin_case("workload.snoop_latency_loaded");
    env.expect_true(env.model.own_line_latency_max > 0, "bench: no snoop on an own line was answered");
    env.end_case("snoops on untouched lines under full load [finding 11]");
    $display("FIGURE %ssnoop_latency_loaded_cycles %0d", figure_prefix, env.model.own_line_latency_max);
  endtask

endclass

endpackage
