// ----------------------------------------------------------------------------
// dir_arbiter.sv  Directory grant, reservations and castout matching
// ----------------------------------------------------------------------------
module dir_arbiter
  import l3_lco_pkg::*;
#(
  parameter int TRACKER_ENTRIES = 16
) (
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  enable,
  input  logic [7:0]                            age_period,
  input  logic [1:0]                            age_threshold,

  // Heads of the sources
  input  logic                                  snoop_valid,
  input  logic [1:0]                            snoop_type,
  input  logic [5:0]                            snoop_id,
  input  logic [LINE_BITS-1:0]                  snoop_addr,
  input  logic                                  core_valid,
  input  logic [1:0]                            core_cmd,
  input  logic [5:0]                            core_id,
  input  logic [LINE_BITS-1:0]                  core_addr,
  input  logic [3:0]                            core_state,
  input  logic                                  install_valid,
  input  logic [3:0]                            install_slot,
  input  logic [LINE_BITS-1:0]                  install_addr,
  input  logic [3:0]                            install_state,
  input  logic                                  reinstall_valid,
  input  logic [3:0]                            reinstall_entry,
  input  logic [LINE_BITS-1:0]                  reinstall_addr,
  input  logic                                  write_valid,
  input  logic [3:0]                            write_way,
  input  logic [3:0]                            write_state,
  input  logic [LINE_BITS-1:0]                  write_addr,
  input  logic [6:0]                            write_check,
  output logic                                  snoop_grant,
  output logic                                  core_grant,
  output logic                                  install_grant,
  output logic                                  reinstall_grant,
  output logic                                  write_grant,

  // Resources reserved at grant and returned later
  input  logic [MAX_ENTRIES-1:0]                entry_freed,
  input  logic                                  entry_release,
  input  logic                                  entry_allocated,
  input  logic                                  write_return,
  input  logic                                  response_taken,

  // Castout entries and inbound slots for the match
  input  logic [MAX_ENTRIES-1:0][LINE_BITS-1:0] entry_addr,
  input  logic [MAX_ENTRIES-1:0]                entry_live,
  input  logic [SLOTS-1:0][LINE_BITS-1:0]       slot_addr,
  input  logic [SLOTS-1:0]                      slot_busy,

  // Granted operation
  output dir_op_t                               grant_op,
  output logic [6:0]                            grant_check,
  output logic [MAX_ENTRIES-1:0]                grant_entry_match,
  output logic [SLOTS-1:0]                      grant_slot_match
);

  // Source numbering, fabric sources first
  localparam int SOURCE_SNOOP     = 0;
  localparam int SOURCE_INSTALL   = 1;
  localparam int SOURCE_REINSTALL = 2;
  localparam int SOURCE_WRITE     = 3;
  localparam int SOURCE_CORE      = 4;

  // ==========================================================================
  // Reservations
  // ==========================================================================

  function automatic logic [4:0] count_freed(input logic [MAX_ENTRIES-1:0] freed);
    logic [4:0] count;
    count = '0;
    for (int entry = 0; entry < MAX_ENTRIES; entry++) begin
      count = count + 5'(freed[entry]);
    end
    return count;
  endfunction

  // Each resource keeps a count of what is free and not reserved. The
  // count is registered before the grant of the cycle is applied, and the
  // grant is registered beside it and applied in the next cycle, so that
  // the late grant ends at a flop. The write queue's count is one-hot (bit
  // n set for n credits), so that its steps are shifts. It has more credits
  // than the queue has entries, because reservations in flight keep at
  // least two credits away from the queue.
  logic [4:0] entry_credits;
  logic [WRITE_CREDITS:0] write_credits;
  logic [3:0] response_credits;
  logic       entry_available;
  logic       write_available;
  logic       response_available;
  logic       core_places;

  // Only an install can choose a victim, so other core commands need no entry
  assign core_places = core_cmd == CMD_INSTALL;

  // ==========================================================================
  // Eligibility and age
  // ==========================================================================

  logic [4:0] waiting;
  logic [4:0] eligible;
  logic [4:0] old;
  logic [4:0] old_eligible;
  logic [3:0] old_at_least;
  logic       drain_held;
  logic       drain;
  logic [7:0] age_timer;
  logic       age_flip;

  assign waiting = {core_valid, write_valid, reinstall_valid, install_valid, snoop_valid} & {5{enable}};

  assign eligible[SOURCE_SNOOP]     = waiting[SOURCE_SNOOP] && write_available;
  assign eligible[SOURCE_INSTALL]   = waiting[SOURCE_INSTALL] && write_available && entry_available;
  assign eligible[SOURCE_REINSTALL] = waiting[SOURCE_REINSTALL] && write_available && entry_available;
  assign eligible[SOURCE_WRITE]     = waiting[SOURCE_WRITE];
  assign eligible[SOURCE_CORE]      = waiting[SOURCE_CORE] && write_available && response_available
                                   && (entry_available || !core_places);

  assign old_eligible = old & eligible;

  // old_at_least[k]: more than k eligible old requests, found from pairs,
  // triples and quadruples rather than an adder
  always_comb begin
    old_at_least = '0;
    for (int first = 0; first < 5; first++) begin
      old_at_least[0] = old_at_least[0] || old_eligible[first];
      for (int second = 0; second < 5; second++) begin
        if (second > first) begin
          old_at_least[1] = old_at_least[1] || (old_eligible[first] && old_eligible[second]);
        end
        for (int third = 0; third < 5; third++) begin
          if (second > first && third > second) begin
            old_at_least[2] = old_at_least[2] || (old_eligible[first] && old_eligible[second] && old_eligible[third]);
          end
          for (int fourth = 0; fourth < 5; fourth++) begin
            if (second > first && third > second && fourth > third) begin
              old_at_least[3] = old_at_least[3]
                             || (old_eligible[first] && old_eligible[second] && old_eligible[third] && old_eligible[fourth]);
            end
          end
        end
      end
    end
  end

  // The drain's start is registered to keep the threshold compare off the
  // grant path. A request that is still old at the next flip starts a drain
  // whatever the threshold, which bounds the wait of every source.
  assign drain = drain_held && old_at_least[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_held <= 1'b0;
    end else begin
      drain_held <= drain || old_at_least[age_threshold] || (age_flip && old_at_least[0]);
    end
  end

  // The timer stands still during a drain, so that no source is marked again
  // before the old requests have been granted. The compare is >= so that a
  // shorter period written mid-count takes effect at once.
  assign age_flip = !drain && age_timer >= age_period - 8'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      age_timer <= '0;
    end else if (age_flip) begin
      age_timer <= '0;
    end else if (!drain) begin
      age_timer <= age_timer + 8'd1;
    end
  end

  // ==========================================================================
  // Grant
  // ==========================================================================

  // Snoops go first, because the fabric's response window leaves them no
  // cycle to lose. Installs and reinstalls follow, least recently granted
  // first, then queued writes, then core requests.
  logic [4:0] candidate;
  logic [4:0] grant;
  logic       fabric_any;
  logic       install_first;

  assign candidate  = drain ? old_eligible : eligible;
  assign fabric_any = candidate[SOURCE_INSTALL] || candidate[SOURCE_REINSTALL];

  assign grant[SOURCE_SNOOP]     = candidate[SOURCE_SNOOP];
  assign grant[SOURCE_INSTALL]   = !candidate[SOURCE_SNOOP] && candidate[SOURCE_INSTALL]
                                && (!candidate[SOURCE_REINSTALL] || install_first);
  assign grant[SOURCE_REINSTALL] = !candidate[SOURCE_SNOOP] && candidate[SOURCE_REINSTALL]
                                && (!candidate[SOURCE_INSTALL] || !install_first);
  assign grant[SOURCE_WRITE]     = !candidate[SOURCE_SNOOP] && !fabric_any && candidate[SOURCE_WRITE];
  assign grant[SOURCE_CORE]      = !candidate[SOURCE_SNOOP] && !fabric_any && !candidate[SOURCE_WRITE]
                                && candidate[SOURCE_CORE];

  assign snoop_grant     = grant[SOURCE_SNOOP];
  assign install_grant   = grant[SOURCE_INSTALL];
  assign reinstall_grant = grant[SOURCE_REINSTALL];
  assign write_grant     = grant[SOURCE_WRITE];
  assign core_grant      = grant[SOURCE_CORE];

  // Of installs and reinstalls the one granted less recently goes first
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      install_first <= 1'b1;
    end else if (grant[SOURCE_INSTALL]) begin
      install_first <= 1'b0;
    end else if (grant[SOURCE_REINSTALL]) begin
      install_first <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      old <= '0;
    end else begin
      old <= (old | (age_flip ? waiting : '0)) & ~grant & waiting;
    end
  end

  logic [4:0] freed_total;
  logic [4:0] entry_base;
  logic [WRITE_CREDITS:0] write_base;
  logic       entry_take;
  logic       write_take;

  // Freed entries are counted back one cycle late, which is safe
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      freed_total <= '0;
    end else begin
      freed_total <= count_freed(entry_freed);
    end
  end

  // A reservation that the decide stage returns unused is counted back with
  // the registered decide command, a cycle later. Until then it still counts
  // as taken, which is safe.
  logic entry_return;

  assign entry_return = entry_release && !entry_allocated;

  assign entry_base = entry_credits + freed_total + 5'(entry_return);
  assign write_base = write_return ? write_credits << 1 : write_credits;
  assign entry_take = install_grant || reinstall_grant || (core_grant && core_places);
  assign write_take = candidate[SOURCE_SNOOP] || fabric_any
                   || (candidate[SOURCE_CORE] && !candidate[SOURCE_WRITE]);

  logic [4:0]           entry_before;
  logic                 entry_taken;
  logic                 entry_left_one;
  logic                 entry_left_any;
  logic [WRITE_CREDITS:0] write_before;
  logic                 write_freed;
  logic                 write_taken;
  logic [3:0]           response_before;
  logic                 response_freed;
  logic                 response_taken_before;
  logic                 response_left_one;
  logic                 response_left_any;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_before          <= 5'(TRACKER_ENTRIES);
      entry_taken           <= 1'b0;
      entry_left_one        <= 1'b1;
      entry_left_any        <= 1'b1;
      write_before          <= (WRITE_CREDITS + 1)'(1) << WRITE_CREDITS;
      write_freed           <= 1'b0;
      write_taken           <= 1'b0;
      response_before       <= 4'(RESPONSE_PLACES);
      response_freed        <= 1'b0;
      response_taken_before <= 1'b0;
      response_left_one     <= 1'b1;
      response_left_any     <= 1'b1;
    end else begin
      entry_before          <= entry_base;
      entry_taken           <= entry_take;
      entry_left_one        <= entry_base > 5'd1;
      entry_left_any        <= entry_base != '0;
      write_before          <= write_base;
      write_freed           <= write_grant;
      write_taken           <= write_take;
      response_before       <= response_credits;
      response_freed        <= response_taken;
      response_taken_before <= core_grant;
      response_left_one     <= response_credits > 4'd1;
      response_left_any     <= response_credits != '0;
    end
  end

  assign entry_credits      = entry_taken ? entry_before - 5'd1 : entry_before;
  assign entry_available    = entry_taken ? entry_left_one : entry_left_any;
  assign write_credits      = write_freed ? write_before << 1 : write_taken ? write_before >> 1 : write_before;
  assign write_available    = !write_credits[0];
  assign response_credits   = response_before + 4'(response_freed) - 4'(response_taken_before);
  assign response_available = response_freed ? (!response_taken_before || response_left_any)
                                             : (response_taken_before ? response_left_one : response_left_any);

  // ==========================================================================
  // Operation and match
  // ==========================================================================

  // Snoops and core requests are matched against every castout entry and
  // inbound slot as they stand in this cycle; the granted head's vectors
  // are then selected.
  logic [MAX_ENTRIES-1:0] snoop_entry_match;
  logic [MAX_ENTRIES-1:0] core_entry_match;
  logic [SLOTS-1:0]       snoop_slot_match;
  logic [SLOTS-1:0]       core_slot_match;

  always_comb begin
    for (int entry = 0; entry < MAX_ENTRIES; entry++) begin
      snoop_entry_match[entry] = entry_live[entry] && entry_addr[entry] == snoop_addr;
      core_entry_match[entry]  = entry_live[entry] && entry_addr[entry] == core_addr;
    end
    for (int slot = 0; slot < SLOTS; slot++) begin
      snoop_slot_match[slot] = slot_busy[slot] && slot_addr[slot] == snoop_addr;
      core_slot_match[slot]  = slot_busy[slot] && slot_addr[slot] == core_addr;
    end
  end

  assign grant_entry_match = (snoop_grant ? snoop_entry_match : '0) | (core_grant ? core_entry_match : '0);
  assign grant_slot_match  = (snoop_grant ? snoop_slot_match : '0) | (core_grant ? core_slot_match : '0);

  // The grants are one-hot, so the operation is an AND-OR of the heads. A
  // queued write brings the check bits of its word.
  assign grant_check = write_grant ? write_check : '0;

  always_comb begin
    grant_op.valid  = grant != '0;
    grant_op.kind   = (snoop_grant ? OP_SNOOP : 3'd0) | (install_grant ? OP_INSTALL : 3'd0)
                    | (reinstall_grant ? OP_REINSTALL : 3'd0) | (write_grant ? OP_WRITE : 3'd0)
                    | (core_grant ? OP_CORE : 3'd0);
    grant_op.cmd    = (snoop_grant ? snoop_type : 2'd0) | (core_grant ? core_cmd : 2'd0);
    grant_op.id     = (snoop_grant ? snoop_id : 6'd0) | (core_grant ? core_id : 6'd0);
    grant_op.source = (install_grant ? install_slot : 4'd0) | (reinstall_grant ? reinstall_entry : 4'd0)
                    | (write_grant ? write_way : 4'd0);
    grant_op.state  = (install_grant ? install_state : 4'd0) | (write_grant ? write_state : 4'd0)
                    | (core_grant ? core_state : 4'd0);
    grant_op.addr   = (snoop_grant ? snoop_addr : '0) | (install_grant ? install_addr : '0)
                    | (reinstall_grant ? reinstall_addr : '0) | (write_grant ? write_addr : '0)
                    | (core_grant ? core_addr : '0);
  end

endmodule
