// ----------------------------------------------------------------------------
// lco_run_resets.sv  Core reset and ring reset, each alone
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

package lco_run_resets_pkg;

import lco_tb_pkg::*;
import lco_env_pkg::*;
import lco_run_random_pkg::*;

class lco_run_resets;

  lco_env        env;
  lco_run_random traffic_source;

  function new(input lco_env environment);
    env            = environment;
    traffic_source = new(environment);
  endfunction

  bit traffic_on;

  task automatic background();
    while (traffic_on) begin
      @(negedge env.vif.core_clk);
      if (traffic_on) traffic_source.step();
    end
  endtask

  task automatic start_traffic();
    traffic_on = 1'b1;
    fork
      background();
    join_none
  endtask

  task automatic stop_traffic();
    traffic_on = 1'b0;
    env.wait_cycles(1);
  endtask

  task automatic traffic_for(input int cycles);
    start_traffic();
    env.wait_cycles(cycles);
    stop_traffic();
  endtask

  // The first set from the given one on that the traffic does not use
  function int quiet_set(input int from);
    int set;
    set = from;
    while (traffic_source.in_pool(set)) set++;
    return set;
  endfunction

  task automatic fill_modified(input int set);
    int way;
    for (int w = 0; w < 16; w++) env.install(env.new_line(set), 4'(COH_M), way);
  endtask

  // Holds every fabric response and every install credit, evicts a line
  // from each full set and sends a line into each install set, then waits
  // until castouts and installs are in flight.
  task automatic hold_in_flight(input int full_sets [2], input int install_sets [2]);
    int start;
    for (int t = 0; t <= TARGET_MEMORY; t++) env.fabric.hold_target[t] = 1'b1;
    env.array.hold_installs = 1'b1;
    foreach (full_sets[i]) void'(env.core.issue(CMD_INSTALL, env.new_line(full_sets[i]), 4'(COH_E), env.new_seed(), 0));
    foreach (install_sets[i]) begin
      void'(env.fabric.inbound_send(2 + i, env.new_line(install_sets[i]), 4'(COH_M), 4'(COH_M), env.new_seed(), 4, 1'b0));
    end
    start = env.vif.cycle;
    while ((env.model.entry_count() < 2 || env.model.installs_open() == 0) && env.vif.cycle - start < 300) begin
      @(negedge env.vif.core_clk);
    end
  endtask

  task automatic release_holds();
    for (int t = 0; t <= TARGET_MEMORY; t++) env.fabric.hold_target[t] = 1'b0;
    env.array.hold_installs = 1'b0;
  endtask

  // Every register but STATUS against the model's reset values
  task automatic check_registers();
    for (int a = 0; a < 8; a++) begin
      if (a != 6) env.check_register(a);
    end
    env.check_status(1'b1);
  endtask

  // Valid lines of the model, to look for after a reset
  function void some_lines(output logic [38:0] lines [$], input int count);
    logic [38:0] line;
    lines.delete();
    for (int s = 0; s < 2048 && lines.size() < count; s++) begin
      for (int w = 0; w < 16 && lines.size() < count; w++) begin
        line = env.model.line_in_way(s, w);
        if (line != 39'd0) lines.push_back(line);
      end
    end
  endfunction

  task automatic probe_line(input logic [38:0] line, input int expected);
    int         result;
    int         way;
    logic [3:0] state;
    env.core_op(CMD_PROBE, line, 4'd0, result, way, state);
    env.expect_true(result == expected, $sformatf("PROBE of %h after the reset answered %s",
                                                  line, core_result_name(result)));
  endtask

  task automatic probe_lines(input logic [38:0] lines [$], input int expected);
    foreach (lines[i]) probe_line(lines[i], expected);
  endtask

  // ==========================================================================
  // Core reset
  // ==========================================================================

  // A new line in a random set
  task automatic install_anywhere(input logic [3:0] state, output logic [38:0] line);
    int way;
    line = env.new_line(env.random_set());
    env.install(line, state, way);
  endtask

  task automatic power_up_tags();
    logic [38:0] line;
    int          result;
    int          latency;
    int          way;
    logic [3:0]  state;
    logic [38:0] lines [$];
    env.begin_case("core_reset.power_up_tags");
    check_registers();
    for (int i = 0; i < 48; i++) begin
      env.core_op(i % 2 != 0 ? CMD_PROBE : CMD_READ, env.new_line(env.random_set()),
                  4'd0, result, way, state);
    end
    for (int i = 0; i < 12; i++) begin
      env.snoop_op(i % 4, env.new_line(env.random_set()), result, latency);
    end
    for (int i = 0; i < 24; i++) begin
      install_anywhere(4'(1 + i % 3), line);
      lines.push_back(line);
    end
    foreach (lines[i]) env.core_op(CMD_READ, lines[i], 4'd0, result, way, state);
    env.wait_quiet("power-up tags", 3000);
    env.check_register(3);
    env.check_register(4);
    env.end_case("tags written after power-up [finding S3]");
  endtask

  task automatic mid_traffic();
    logic [38:0] old_lines [$];
    logic [31:0] data;
    bit          error;
    bit          lost;
    int          first_id;
    int          snoop_tag;
    int          inbound_key;
    int          result;
    int          way;
    logic [3:0]  state;
    int          release_cycle;
    int          full_sets [2];
    int          install_sets [2];

    env.begin_case("core_reset.mid_traffic");
    env.configure(1'b1, 1'b1, 16'hFFFF);
    traffic_source.start_background();
    env.fabric.response_delay = 20;
    env.fabric.complete_delay = 20;
    env.settle();

    // Two sets outside the traffic are filled first, so that an install
    // into each starts a castout at the end of the run-up.
    full_sets[0]    = quiet_set(1900);
    full_sets[1]    = quiet_set(full_sets[0] + 1);
    install_sets[0] = quiet_set(full_sets[1] + 1);
    install_sets[1] = quiet_set(install_sets[0] + 1);
    foreach (full_sets[i]) fill_modified(full_sets[i]);
    start_traffic();
    env.wait_cycles(1400);
    hold_in_flight(full_sets, install_sets);
    stop_traffic();
    some_lines(old_lines, 24);
    $display("core reset with %0d core requests, %0d snoops, %0d castouts, %0d castout-in lines and %0d fabric items in flight",
             env.core.outstanding(), env.snoop.outstanding(), env.model.entry_count(), env.model.installs_open(),
             env.fabric.pending());
    env.expect_true(env.model.entry_count() > 0 && env.model.installs_open() > 0,
                    "bench: no castout or no install in flight when the core reset came");

    env.assert_core_reset();
    release_holds();
    env.snoop.junk  = 1'b1;
    env.fabric.junk = 1'b1;
    env.array.junk  = 1'b1;
    first_id = env.core.issue(CMD_INSTALL, env.new_line(77), 4'(COH_M), env.new_seed(), 0);

    // register access while the core is in reset
    env.ring.access(1'b0, 1, 32'd0, data, error, lost);
    env.expect_true(!lost && error, "ring read during core reset was not answered with error");
    env.ring.access(1'b1, 2, 32'h1234, data, error, lost);
    env.expect_true(!lost && error, "ring write during core reset was not answered with error");
    env.wait_until(env.reset_assert_cycle + 200);
    env.release_core_reset();
    release_cycle = env.vif.cycle;

    // STATUS during initialization
    env.wait_cycles(200);
    env.ring.access(1'b0, 6, 32'd0, data, error, lost);
    env.expect_true(!lost && !error && data[0] == 1'b0,
                    $sformatf("STATUS read during initialization: lost %0d error %0d data %h", lost, error, data));
    env.wait_until(release_cycle + 1800);
    env.snoop.junk  = 1'b0;
    env.fabric.junk = 1'b0;
    env.array.junk  = 1'b0;
    env.end_case("core reset alone in mid-traffic [findings 8, 13]");

    env.begin_case("core_reset.first_access");
    snoop_tag   = env.snoop.issue(SNP_READ, env.new_line(78), 0, 0);
    inbound_key = env.fabric.inbound_send(2, env.new_line(79), 4'(COH_M), 4'(COH_M),
                                          env.new_seed(), 4, 1'b0);
    env.wait_link_up();
    env.core.wait_done(first_id, 2000);
    env.expect_true(env.core.accept_cycle[first_id] == env.link_up_cycle,
                    $sformatf("request waiting at the pins was accepted in cycle %0d; south_link_ready rose in %0d",
                              env.core.accept_cycle[first_id], env.link_up_cycle));
    env.snoop.wait_done(snoop_tag, 2000);
    env.expect_true(env.snoop.sent_cycle[snoop_tag] == env.snoop.first_credit_cycle,
                    $sformatf("snoop sent in cycle %0d after the first credit in %0d was not taken",
                              env.snoop.sent_cycle[snoop_tag], env.snoop.first_credit_cycle));
    env.wait_quiet("first access after core reset", 3000);
    env.expect_true(env.fabric.rx_log.size() > 0 &&
                    env.fabric.rx_log[0].cycle == env.fabric.first_credit_cycle[CLS_REQ],
                    "castout request after the first REQ credit was not taken");
    check_registers();
    probe_lines(old_lines, RES_MISS);
    env.end_case("access in the first cycle after south_link_ready [finding 8]");

    env.fabric.response_delay = 2;
    env.fabric.complete_delay = 2;
  endtask

  // The usual way: lateral enables off, wait for STATUS to show idle
  task automatic quiesced();
    logic [31:0] data;
    int          polls;
    env.begin_case("core_reset.quiesced");
    env.configure(1'b1, 1'b1, 16'hFFFF);
    env.settle();
    traffic_for(800);
    env.wait_quiet("before the quiesced reset", 6000);
    env.configure(1'b0, 1'b0, 16'hFFFF);
    polls = 0;
    data  = 32'hFFFF_FFFF;
    while (data[10:1] != 10'd0 && polls < 20) begin
      env.read_register(6, data);
      polls++;
    end
    env.expect_true(data[10:1] == 10'd0, $sformatf("STATUS %h still busy after quiescing", data));
    env.assert_core_reset();
    env.wait_cycles(20);
    env.release_core_reset();
    env.wait_link_up();
    env.check_start_credits();
    check_registers();
    env.end_case("core reset after quiescing through the ring [finding 13]");
  endtask

  // Peers send no hints from before the reset until the castout has been
  // requested, so the levels they sent before it must be gone.
  task automatic peer_levels();
    int          set;
    int          way;
    int          start;
    logic [38:0] victim;
    int          target;
    env.begin_case("core_reset.peer_levels");
    env.configure(1'b1, 1'b1, 16'hFFFF);
    for (int p = 0; p < 16; p++) env.fabric.set_hint(p, 3);
    env.settle();
    env.fabric.hints_paused = 1'b1;
    env.assert_core_reset();
    env.wait_cycles(20);
    env.release_core_reset();
    env.wait_link_up();
    env.check_start_credits();
    env.configure(1'b1, 1'b1, 16'hFFFF);
    env.write_register(3, 32'h0000_FFFE);
    env.settle();
    set    = quiet_set(600);
    victim = env.new_line(set);
    env.install(victim, 4'(COH_M), way);
    start = env.vif.cycle;
    env.install(env.new_line(set), 4'(COH_E), way);
    env.wait_quiet("castout after the reset", 3000);
    target = -1;
    foreach (env.fabric.tx_log[i]) begin
      if (target < 0 && env.fabric.tx_log[i].cycle >= start && env.fabric.tx_log[i].msg.cls == 2'(CLS_REQ) &&
          env.fabric.tx_log[i].msg.cmd == 3'(REQ_CO_REQ) && env.fabric.tx_log[i].msg.addr == victim) begin
        target = int'(env.fabric.tx_log[i].msg.target);
      end
    end
    env.expect_true(target == TARGET_MEMORY,
                    $sformatf("modified line went to %0d after a core reset, before any peer sent a hint", target));
    env.fabric.hints_paused = 1'b0;
    env.write_register(3, 32'd0);
    env.end_case("capacity hints from before a core reset are cleared");
  endtask

  task automatic run_core_reset();
    env.watchdog_cycles = 40000;
    traffic_on = 1'b0;
    env.power_up();
    power_up_tags();
    mid_traffic();
    quiesced();
    peer_levels();
  endtask

  // ==========================================================================
  // Ring reset
  // ==========================================================================

  task automatic forwarding();
    logic [31:0] data;
    bit          error;
    bit          lost;
    int          captured;
    env.begin_case("ring_reset.forwarding");
    for (int hop = 1; hop < 16; hop++) begin
      env.ring.pass('{response: 1'b0, write: 1'(hop % 2), error: 1'b0, hop: 4'(hop),
                    addr: 8'(hop * 17), data: lco_random::next()});
    end
    for (int i = 0; i < 4; i++) begin
      env.ring.pass('{response: 1'b1, write: 1'(i % 2), error: 1'(i / 2), hop: 4'(i * 5),
                    addr: 8'(i * 3), data: lco_random::next()});
    end
    env.ring.access(1'b0, 'h40, 32'd0, data, error, lost);
    env.expect_true(!lost && error, "read of an unmapped address was not answered with error");
    env.ring.access(1'b1, 'h9C, 32'h55, data, error, lost);
    env.expect_true(!lost && error, "write of an unmapped address was not answered with error");
    env.check_register(0);

    // A second request while the first is in the core domain finds the node busy.
    env.ring.raw = 1'b1;
    env.ring.raw_log.delete();
    env.ring.drive('{response: 1'b0, write: 1'b0, error: 1'b0, hop: 4'd0, addr: 8'h02, data: 32'd0}, captured);
    env.ring.drive('{response: 1'b0, write: 1'b0, error: 1'b0, hop: 4'd0, addr: 8'h00, data: 32'd0}, captured);
    repeat (60) @(negedge env.vif.ring_clk);
    env.ring.raw = 1'b0;
    env.expect_true(env.ring.raw_log.size() == 2,
                    $sformatf("%0d answers to two back-to-back requests", env.ring.raw_log.size()));
    foreach (env.ring.raw_log[i]) begin
      if (env.ring.raw_log[i].addr == 8'h02) begin
        env.expect_true(!env.ring.raw_log[i].error &&
                        env.ring.raw_log[i].data == env.model.register_value(2),
                        $sformatf("first of two requests answered %h", env.ring.raw_log[i]));
      end else begin
        env.expect_true(env.ring.raw_log[i].error ||
                        env.ring.raw_log[i].data == 32'h4C330001,
                        $sformatf("second of two requests answered %h", env.ring.raw_log[i]));
      end
    end
    env.end_case("hop, forwarding, unmapped and busy answers");
  endtask

  task automatic ring_mid_traffic();
    logic [31:0] data;
    bit          error;
    bit          lost;
    int          captured;
    env.begin_case("ring_reset.mid_traffic");
    env.write_register(2, 32'h0000_7FDF);
    env.write_register(5, 32'h0000_0264);
    traffic_source.start_background();
    env.settle();
    traffic_on = 1'b1;
    fork
      background();
    join_none
    env.wait_cycles(600);

    // reset in the middle of an access: the access is lost
    env.ring.raw = 1'b1;
    env.ring.raw_log.delete();
    env.ring.drive('{response: 1'b0, write: 1'b0, error: 1'b0, hop: 4'd0, addr: 8'h02, data: 32'd0}, captured);
    #3.3;
    env.vif.ring_rst_n = 1'b0;
    env.ring.lose_all();
    repeat (3) @(negedge env.vif.ring_clk);
    env.ring.raw = 1'b0;
    env.expect_true(env.ring.raw_log.size() == 0, "ring packet out while the ring reset was asserted");

    // packets sent into a node in reset go nowhere
    env.ring.drive('{response: 1'b0, write: 1'b0, error: 1'b0, hop: 4'd0, addr: 8'h01, data: 32'd0}, captured);
    env.ring.drive('{response: 1'b0, write: 1'b1, error: 1'b0, hop: 4'd2, addr: 8'h01, data: 32'd7}, captured);
    env.ring.drive('{response: 1'b1, write: 1'b0, error: 1'b0, hop: 4'd0, addr: 8'h03, data: 32'd9}, captured);
    repeat (6) @(negedge env.vif.ring_clk);
    env.end_case("ring reset alone in mid-traffic [finding 8]");

    env.begin_case("ring_reset.first_access");
    env.ring.read_at_release(2, data, error, lost);
    env.expect_true(!lost && !error && data == 32'h0000_7FDF,
                    $sformatf("read in the first ring cycle after the reset: lost %0d error %0d data %h (expected 00007fdf)",
                              lost, error, data));
    for (int a = 0; a < 8; a++) begin
      if (a != 6) env.check_register(a);
    end
    env.wait_cycles(400);
    traffic_on = 1'b0;
    env.wait_quiet("after the ring reset", 8000);
    env.check_status(1'b1);
    env.end_case("access in the first ring cycle after the reset; core kept its settings [finding 8]");
  endtask

  task automatic run_ring_reset();
    env.watchdog_cycles = 40000;
    traffic_on = 1'b0;
    env.power_up();
    forwarding();
    env.configure(1'b1, 1'b1, 16'hFFFF);
    ring_mid_traffic();
  endtask

endclass

endpackage
