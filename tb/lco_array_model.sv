// ----------------------------------------------------------------------------
// lco_array_model.sv  Data array of the region: victim reads and installs
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

package lco_array_model_pkg;

import lco_tb_pkg::*;
import lco_ref_model_pkg::*;

class lco_array_model;

  virtual lco_pins_if vif;
  lco_ref_model       model;

  // ==========================================================================
  // Settings
  // ==========================================================================

  int array_depth;
  int install_depth;
  int read_delay;
  int write_delay;
  bit hold_reads;
  bit hold_installs;
  int install_credit_budget;
  bit hold_credits;
  int credit_limit;
  int credit_delay;
  bit junk;

  // ==========================================================================
  // Storage and queues
  // ==========================================================================

  typedef struct {
    int           set;
    int           way;
    int           slot;
    int           cycle;
    bit           done;
    bit           credit_early;
    int           beats;
    logic [255:0] data [4];
  } read_t;

  typedef struct {
    int           set;
    int           way;
    int           beat;
    int           cycle;
    logic [255:0] data;
    bit           install;
  } write_t;

  typedef struct {
    int cycle;
    int set;
    int way;
    int slot;
  } read_log_t;

  typedef struct {
    int           cycle;
    int           set;
    int           way;
    int           beat;
    logic [255:0] data;
  } install_log_t;

  typedef struct {
    int cycle;
    int slot;
    int beat;
  } victim_log_t;

  logic [255:0] memory [int];
  read_t        reads [$];
  write_t       writes [$];
  read_log_t    read_log [$];
  install_log_t install_log [$];
  victim_log_t  victim_log [$];
  int           credit_due [$];

  int array_credits;
  int install_credits;
  int victim_credits;
  int array_owed;
  int install_owed;
  bit active;

  function new(input virtual lco_pins_if pins, input lco_ref_model reference_model);
    vif           = pins;
    model         = reference_model;
    array_depth           = 4;
    install_depth         = 4;
    read_delay            = 2;
    write_delay           = 1;
    hold_reads            = 1'b0;
    hold_installs         = 1'b0;
    install_credit_budget = -1;
    hold_credits          = 1'b0;
    credit_limit          = 0;
    credit_delay          = 0;
    junk                  = 1'b0;
    link_down();
  endfunction

  // The neighbour drops its credit counts and queued work at a core reset.
  function void link_down();
    reads.delete();
    writes.delete();
    credit_due.delete();
    array_credits   = 0;
    install_credits = 0;
    victim_credits  = 0;
    array_owed      = 0;
    install_owed    = 0;
    active          = 1'b0;
  endfunction

  function void link_up();
    active       = 1'b1;
    array_owed   = array_depth;
    install_owed = install_depth;
  endfunction

  function int key_of(input int set, input int way, input int beat);
    return ((set * 16) + way) * 4 + beat;
  endfunction

  function logic [255:0] stored(input int set, input int way, input int beat);
    if (memory.exists(key_of(set, way, beat))) return memory[key_of(set, way, beat)];
    return beat_data(32'hA5A50000 ^ 32'(key_of(set, way, beat)), beat);
  endfunction

  // The core writes a line's data after the INSTALL response.
  function void core_write(input int set, input int way, input int unsigned seed);
    write_t write;
    for (int b = 0; b < 4; b++) begin
      write.set     = set;
      write.way     = way;
      write.beat    = b;
      write.cycle   = vif.cycle;
      write.data    = beat_data(seed, b);
      write.install = 1'b0;
      writes.push_back(write);
    end
  endfunction

  function int pending();
    return reads.size() + writes.size();
  endfunction

  // A write waits for every earlier read of the same set and way.
  function bit write_blocked(input write_t write);
    foreach (reads[i]) begin
      if (!reads[i].done && reads[i].set == write.set && reads[i].way == write.way &&
          reads[i].cycle <= write.cycle) return 1'b1;
    end
    return 1'b0;
  endfunction

  function bit write_due(input write_t write);
    return write.cycle + write_delay <= vif.cycle && !write_blocked(write) && !(write.install && hold_installs);
  endfunction

  // ==========================================================================
  // Ports
  // ==========================================================================

  function void take_read();
    read_t     read;
    read_log_t read_entry;
    read_entry = '{cycle: vif.cycle, set: int'(vif.south_array_set), way: int'(vif.south_array_way),
                   slot: int'(vif.south_array_slot)};
    read_log.push_back(read_entry);
    if (!active || array_credits == 0) begin
      model.fail($sformatf("victim read of set %0d way %0d without an array credit",
                           vif.south_array_set, vif.south_array_way));
    end else begin
      array_credits--;
    end
    read.set   = int'(vif.south_array_set);
    read.way   = int'(vif.south_array_way);
    read.slot  = int'(vif.south_array_slot);
    read.cycle = vif.cycle;
    read.done  = 1'b0;
    read.beats = 0;
    read.credit_early = credit_delay > 0;
    if (read.credit_early) credit_due.push_back(vif.cycle + lco_random::range(1, credit_delay));
    reads.push_back(read);
    model.array_read(read.set, read.way, read.slot);
  endfunction

  function void take_install_beat();
    write_t       write;
    install_log_t install_entry;
    install_entry = '{cycle: vif.cycle, set: int'(vif.south_install_set), way: int'(vif.south_install_way),
                      beat: int'(vif.south_install_beat), data: vif.south_install_data};
    install_log.push_back(install_entry);
    if (!active || install_credits == 0) begin
      model.fail($sformatf("install beat to set %0d way %0d without an install credit",
                           vif.south_install_set, vif.south_install_way));
    end else begin
      install_credits--;
    end
    write.set     = int'(vif.south_install_set);
    write.way     = int'(vif.south_install_way);
    write.beat    = int'(vif.south_install_beat);
    write.cycle   = vif.cycle;
    write.data    = vif.south_install_data;
    write.install = 1'b1;
    writes.push_back(write);
    model.install_beat(write.set, write.way, write.beat, write.data);
  endfunction

  function void drive_junk();
    vif.south_victim_valid = 1'b1;
    vif.south_victim_slot  = 4'(lco_random::next());
    vif.south_victim_beat  = 2'(lco_random::next());
    vif.south_victim_data  = beat_data(lco_random::next(), 0);
  endfunction

  function void step();
    int index;

    // core data written after INSTALL responses
    while (model.core_writes.size() > 0) begin
      core_write(model.core_writes[0].set, model.core_writes[0].way, model.core_writes[0].seed);
      void'(model.core_writes.pop_front());
    end

    if (vif.south_array_valid && vif.port_open()) take_read();
    if (vif.south_install_valid && vif.port_open()) take_install_beat();

    if (vif.south_victim_credit && vif.port_open()) begin
      victim_credits++;
      if (victim_credits > 4) model.fail("victim credits returned beyond the depth of 4");
    end

    // Reads are performed in request order, and only when the victim bus
    // has a credit, which is the latest moment the ordering rule allows.
    if (active && !hold_reads) begin
      foreach (reads[i]) begin
        if (!reads[i].done) begin
          if (reads[i].cycle + read_delay <= vif.cycle && victim_credits > 0) begin
            for (int b = 0; b < 4; b++) reads[i].data[b] = stored(reads[i].set, reads[i].way, b);
            reads[i].done = 1'b1;
            if (!reads[i].credit_early) array_owed++;
          end
          break;
        end
      end
    end

    // writes in order, each after the reads it must follow
    index = 0;
    while (index < writes.size()) begin
      if (write_due(writes[index])) begin
        memory[key_of(writes[index].set, writes[index].way, writes[index].beat)] = writes[index].data;
        if (writes[index].install) install_owed++;
        writes.delete(index);
      end else begin
        index++;
      end
    end

    // victim data of the oldest performed read
    vif.south_victim_valid = 1'b0;
    if (junk) begin
      drive_junk();
    end else if (active && reads.size() > 0 && reads[0].done && victim_credits > 0) begin
      model.victim_beat(reads[0].slot);
      victim_log.push_back('{cycle: vif.cycle, slot: reads[0].slot, beat: reads[0].beats});
      victim_credits--;
      vif.south_victim_valid = 1'b1;
      vif.south_victim_slot  = 4'(reads[0].slot);
      vif.south_victim_beat  = 2'(reads[0].beats);
      vif.south_victim_data  = reads[0].data[reads[0].beats];
      reads[0].beats++;
      if (reads[0].beats == 4) void'(reads.pop_front());
    end

    // A credit may come back after a delay of its own, ahead of its read
    foreach (credit_due[i]) begin
      if (credit_due[i] <= vif.cycle) array_owed++;
    end
    credit_due = credit_due.find(due) with (due > vif.cycle);

    // credits back to the block, one per cycle each
    vif.south_array_credit   = 1'b0;
    vif.south_install_credit = 1'b0;
    if (active && array_owed > 0 && !hold_credits && (credit_limit == 0 || array_credits < credit_limit)) begin
      array_owed--;
      array_credits++;
      vif.south_array_credit = 1'b1;
    end
    // A budget of 0 or more caps the install credits still returned.
    if (active && install_owed > 0 && install_credit_budget != 0) begin
      install_owed--;
      install_credits++;
      if (install_credit_budget > 0) install_credit_budget--;
      vif.south_install_credit = 1'b1;
    end
  endfunction

  task automatic run();
    vif.south_array_credit   = 1'b0;
    vif.south_victim_valid   = 1'b0;
    vif.south_victim_slot    = 4'd0;
    vif.south_victim_beat    = 2'd0;
    vif.south_victim_data    = '0;
    vif.south_install_credit = 1'b0;
    forever begin
      @(negedge vif.core_clk);
      #DRIVE_DELAY;
      step();
    end
  endtask

endclass

endpackage
