// ----------------------------------------------------------------------------
// castout_tracker.sv  Outbound castout entries and their messages
// ----------------------------------------------------------------------------
module castout_tracker
  import l3_lco_pkg::*;
#(
  parameter int TRACKER_ENTRIES = 16
) (
  input  logic                                  clk,
  input  logic                                  rst_n,

  // Allocation decided in the previous cycle
  input  logic                                  alloc_valid,
  input  logic [MAX_ENTRIES-1:0]                alloc_entries,
  input  logic [LINE_BITS-1:0]                  alloc_addr,
  input  logic [3:0]                            alloc_way,
  input  logic [3:0]                            alloc_state,
  input  logic [4:0]                            alloc_target,
  output logic [3:0]                            entry_next,
  output logic [4:0]                            busy_count,

  // Other decide stage commands, applied in this cycle
  input  logic [MAX_ENTRIES-1:0]                snoop_update_entries,
  input  logic [3:0]                            snoop_update_state,
  input  logic                                  snoop_data_valid,
  input  logic [5:0]                            snoop_data_id,
  input  logic [MAX_ENTRIES-1:0]                cancel_entries,
  input  logic                                  result_valid,
  input  logic [15:0]                           result_sources,
  input  logic [MAX_ENTRIES-1:0]                result_copies,
  input  logic [MAX_ENTRIES-1:0]                result_to_memory,
  input  logic [MAX_ENTRIES-1:0]                result_ends,
  input  logic [1:0]                            result_outcome,
  input  logic [3:0]                            result_way,
  input  logic                                  result_wait,
  input  logic [3:0]                            result_wait_entry,
  input  logic [MAX_ENTRIES-1:0]                copy_hold,
  input  logic [MAX_ENTRIES-1:0]                decide_entry_match,
  input  logic [MAX_ENTRIES-1:0]                coming_entry_match,

  // Entry state seen by the directory
  output logic [MAX_ENTRIES-1:0][LINE_BITS-1:0] entry_addr,
  output logic [MAX_ENTRIES-1:0][SET_BITS-1:0]  entry_set,
  output logic [MAX_ENTRIES-1:0]                entry_live,
  output logic [MAX_ENTRIES-1:0]                entry_held,
  output logic [MAX_ENTRIES-1:0]                entry_data_left,
  output logic [MAX_ENTRIES-1:0]                entry_cancelled,
  output logic [MAX_ENTRIES-1:0][3:0]           entry_state,
  output logic [MAX_ENTRIES-1:0][15:0]          entry_busy_ways,
  output logic [MAX_ENTRIES-1:0]                entry_freed,
  output logic [MAX_ENTRIES-1:0]                entry_read_issued,

  // Reinstall requests to the arbiter
  output logic                                  reinstall_valid,
  output logic [3:0]                            reinstall_entry,
  output logic [LINE_BITS-1:0]                  reinstall_addr,
  input  logic                                  reinstall_grant,

  // Victim reads to the data array
  output logic                                  south_array_valid,
  output logic [SET_BITS-1:0]                   south_array_set,
  output logic [3:0]                            south_array_way,
  output logic [3:0]                            south_array_slot,
  input  logic                                  array_credit,

  // Victim beats entering the outbound buffer
  input  logic                                  victim_head_valid,
  input  logic [3:0]                            victim_head_slot,
  input  logic [1:0]                            victim_head_beat,
  input  logic                                  victim_next_valid,
  input  logic [3:0]                            victim_next_slot,
  input  logic [1:0]                            victim_next_beat,
  input  logic                                  victim_write,
  output logic                                  pass_ready,
  output logic [4:0]                            pass_target,
  output logic [3:0]                            pass_slot,
  output logic [LINE_BITS-1:0]                  pass_addr,
  output logic [3:0]                            pass_state,
  input  logic                                  pass_grant,

  // Request class messages
  output logic                                  req_valid,
  output logic [2:0]                            req_cmd,
  output logic [4:0]                            req_target,
  output logic [3:0]                            req_entry,
  output logic [3:0]                            req_slot,
  output logic [LINE_BITS-1:0]                  req_addr,
  output logic [3:0]                            req_state,
  input  logic                                  req_grant,

  // Data class messages read from the outbound buffer
  output logic                                  data_valid,
  output logic [2:0]                            data_cmd,
  output logic [3:0]                            data_entry,
  output logic [1:0]                            data_beat,
  output logic [4:0]                            data_target,
  output logic [5:0]                            data_id,
  output logic [3:0]                            data_slot,
  output logic [LINE_BITS-1:0]                  data_addr,
  output logic [3:0]                            data_state,
  input  logic                                  data_grant,

  // Reinstall beats read from the outbound buffer
  output logic                                  install_valid,
  output logic [3:0]                            install_entry,
  output logic [1:0]                            install_beat,
  output logic [SET_BITS-1:0]                   install_set,
  output logic [3:0]                            install_way,
  input  logic                                  install_grant,

  // Responses from castout in
  input  logic                                  rsp_valid,
  input  logic [2:0]                            rsp_cmd,
  input  logic [5:0]                            rsp_id,
  input  logic [3:0]                            rsp_slot,
  input  logic [LINE_BITS-1:0]                  rsp_addr,
  output logic                                  outcome_valid,
  output logic [3:0]                            outcome_region,
  output logic                                  outcome_accept
);

  // ==========================================================================
  // Request phase of an entry
  // ==========================================================================

  localparam logic [2:0] REQUEST_IDLE    = 3'd0;
  localparam logic [2:0] REQUEST_SEND    = 3'd1;
  localparam logic [2:0] REQUEST_WAIT    = 3'd2;
  localparam logic [2:0] REQUEST_DATA    = 3'd3;
  localparam logic [2:0] REQUEST_DONE    = 3'd4;
  localparam logic [2:0] REQUEST_RELEASE = 3'd5;

  localparam logic [MAX_ENTRIES-1:0] ENTRY_MASK = MAX_ENTRIES'((33'd1 << TRACKER_ENTRIES) - 33'd1);

  function automatic logic [4:0] count_ones(input logic [MAX_ENTRIES-1:0] bits);
    logic [4:0] count;
    count = '0;
    for (int index = 0; index < MAX_ENTRIES; index++) begin
      count = count + 5'(bits[index]);
    end
    return count;
  endfunction

  // ==========================================================================
  // Entry state, flattened for the choices below
  // ==========================================================================

  logic [MAX_ENTRIES-1:0]            valid;
  logic [MAX_ENTRIES-1:0][2:0]       request;
  logic [MAX_ENTRIES-1:0][2:0]       tx_beat;
  logic [MAX_ENTRIES-1:0][4:0]       target;
  logic [MAX_ENTRIES-1:0][3:0]       peer_slot;
  logic [MAX_ENTRIES-1:0][5:0]       snoop_id;
  logic [MAX_ENTRIES-1:0][1:0]       snoop_beat;
  logic [MAX_ENTRIES-1:0][1:0]       copy_beat;
  logic [MAX_ENTRIES-1:0][3:0]       copy_way;
  logic [MAX_ENTRIES-1:0][3:0]       victim_way;
  logic [MAX_ENTRIES-1:0]            free_now;
  logic [MAX_ENTRIES-1:0]            read_ready;
  logic [MAX_ENTRIES-1:0]            req_ready;
  logic [MAX_ENTRIES-1:0]            data_ready;
  logic [MAX_ENTRIES-1:0]            snoop_ready;
  logic [MAX_ENTRIES-1:0]            reinstall_ready;
  logic [MAX_ENTRIES-1:0]            copy_ready;
  logic [MAX_ENTRIES-1:0]            commanded;
  logic [MAX_ENTRIES-1:0]            beat0_coming;

  // ==========================================================================
  // Choices
  // ==========================================================================

  logic                   array_issue;
  logic [7:0]             array_credits;
  logic                   read_any;
  logic [3:0]             read_index;
  logic                   req_any;
  logic [3:0]             req_index;
  logic                   data_any;
  logic [3:0]             data_index;
  logic                   reinstall_any;
  logic [3:0]             reinstall_index;
  logic                   copy_any;
  logic [3:0]             copy_index;
  logic [15:0]            read_one_hot;
  logic [15:0]            req_one_hot;
  logic [15:0]            data_one_hot;
  logic [15:0]            reinstall_one_hot;
  logic [15:0]            copy_one_hot;

  // Victim reads end only with their own issue
  offer_register u_read_offer (
    .clk           (clk),
    .rst_n         (rst_n),
    .ready         (read_ready),
    .lapse         ('0),
    .taken         (array_issue),
    .offer_valid   (read_any),
    .offer_index   (read_index),
    .offer_one_hot (read_one_hot)
  );

  offer_register u_req_offer (
    .clk           (clk),
    .rst_n         (rst_n),
    .ready         (req_ready),
    .lapse         (commanded),
    .taken         (req_grant),
    .offer_valid   (req_any),
    .offer_index   (req_index),
    .offer_one_hot (req_one_hot)
  );

  // An entry whose victim beat passes straight through has no buffer beat
  // ready in that cycle, so a pass needs no lapse
  offer_register u_data_offer (
    .clk           (clk),
    .rst_n         (rst_n),
    .ready         (data_ready),
    .lapse         (commanded),
    .taken         (data_grant),
    .offer_valid   (data_any),
    .offer_index   (data_index),
    .offer_one_hot (data_one_hot)
  );

  // A reinstall offer cannot go stale: the entry stays allocated while it
  // waits, and a state changed to I meanwhile is caught at the decide
  // stage. Reinstall beats end only with their own grants.
  offer_register u_reinstall_offer (
    .clk           (clk),
    .rst_n         (rst_n),
    .ready         (reinstall_ready),
    .lapse         ('0),
    .taken         (reinstall_grant),
    .offer_valid   (reinstall_any),
    .offer_index   (reinstall_index),
    .offer_one_hot (reinstall_one_hot)
  );

  offer_register u_copy_offer (
    .clk           (clk),
    .rst_n         (rst_n),
    .ready         (copy_ready),
    .lapse         ('0),
    .taken         (install_grant),
    .offer_valid   (copy_any),
    .offer_index   (copy_index),
    .offer_one_hot (copy_one_hot)
  );

  assign array_issue = read_any && array_credits != '0;

  // Victim reads
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      array_credits     <= '0;
      south_array_valid <= 1'b0;
    end else begin
      array_credits     <= array_credits + 8'(array_credit) - 8'(array_issue);
      south_array_valid <= array_issue;
    end
  end

  always_ff @(posedge clk) begin
    if (array_issue) begin
      south_array_set  <= select_set(entry_set, read_one_hot);
      south_array_way  <= victim_way[read_index];
      south_array_slot <= read_index;
    end
  end

  // Request class
  assign req_valid  = req_any;
  assign req_entry  = req_index;
  assign req_cmd    = request[req_index] == REQUEST_RELEASE ? REQ_RELEASE : REQ_CO_REQ;
  assign req_target = target[req_index];
  assign req_slot   = peer_slot[req_index];
  assign req_addr   = select_line(entry_addr, req_one_hot);
  assign req_state  = entry_state[req_index];

  // Data class, a pending snoop goes ahead of the entry's own beats
  logic data_is_snoop;

  logic [1:0] data_tx_beat;
  logic [4:0] rsp_target;

  always_comb begin
    data_tx_beat = '0;
    for (int entry = 0; entry < MAX_ENTRIES; entry++) begin
      if (data_index == 4'(entry)) begin
        data_tx_beat = 2'(tx_beat[entry]);
      end
    end
  end

  assign rsp_target    = target[rsp_id[3:0]];
  assign data_is_snoop = snoop_ready[data_index];
  assign data_valid    = data_any;
  assign data_entry    = data_index;
  assign data_cmd      = data_is_snoop ? DATA_SNOOP : DATA_CO_DATA;
  assign data_beat     = data_is_snoop ? snoop_beat[data_index] : data_tx_beat;
  assign data_target   = data_is_snoop ? TARGET_FABRIC : target[data_index];
  assign data_id       = data_is_snoop ? snoop_id[data_index] : {2'b00, data_index};
  assign data_slot     = data_is_snoop ? 4'd0 : peer_slot[data_index];
  assign data_addr     = select_line(entry_addr, data_one_hot);
  assign data_state    = data_is_snoop ? 4'd0 : entry_state[data_index];

  // Beat 0 of an entry is not granted in a cycle in which the operation in
  // the decide stage matches the entry or a command of the decide stage
  // for it is applied. Grants are prepared a cycle ahead, so the entries
  // matched by the operations that will be there in the next cycle are
  // held back: the one now in the correct stage and the one now in decide.
  // Entries that an operation picks up later were allocated too recently
  // to have sent a request.
  assign beat0_coming = coming_entry_match | decide_entry_match;

  // Victim beat that can go straight out as the next castout beat. The
  // test is made a cycle ahead for the queue head and the entry behind it,
  // both for the entry's beat count as it is and for one more beat. Whether
  // a beat of that entry is sent in this cycle, and whether the head is
  // written, come late and are registered beside the tests to select them.
  logic [MAX_ENTRIES-1:0] beat_stop;

  function automatic logic pass_check(input logic [3:0] slot, input logic [1:0] beat, input logic sent);
    logic [2:0] expected;
    expected = sent ? tx_beat[slot] + 3'd1 : tx_beat[slot];
    return valid[slot] && request[slot] == REQUEST_DATA && !beat_stop[slot] && expected == {1'b0, beat}
        && !(beat == 2'd0 && beat0_coming[slot]);
  endfunction

  logic head_as_is;
  logic head_one_more;
  logic head_sent;
  logic next_as_is;
  logic next_one_more;
  logic next_sent;
  logic pass_moved;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_as_is    <= 1'b0;
      head_one_more <= 1'b0;
      head_sent     <= 1'b0;
      next_as_is    <= 1'b0;
      next_one_more <= 1'b0;
      next_sent     <= 1'b0;
      pass_moved    <= 1'b0;
    end else begin
      head_as_is    <= victim_head_valid && pass_check(victim_head_slot, victim_head_beat, 1'b0);
      head_one_more <= victim_head_valid && pass_check(victim_head_slot, victim_head_beat, 1'b1);
      head_sent     <= data_grant && !data_is_snoop && data_index == victim_head_slot;
      next_as_is    <= victim_next_valid && pass_check(victim_next_slot, victim_next_beat, 1'b0);
      next_one_more <= victim_next_valid && pass_check(victim_next_slot, victim_next_beat, 1'b1);
      next_sent     <= (data_grant && !data_is_snoop && data_index == victim_next_slot)
                    || (pass_grant && victim_head_slot == victim_next_slot);
      pass_moved    <= victim_write;
    end
  end

  assign pass_ready = pass_moved ? (next_sent ? next_one_more : next_as_is)
                                 : (head_sent ? head_one_more : head_as_is);
  assign pass_target = target[victim_head_slot];
  assign pass_slot   = peer_slot[victim_head_slot];
  assign pass_addr   = entry_addr[victim_head_slot];
  assign pass_state  = entry_state[victim_head_slot];

  // Reinstalls
  assign reinstall_valid = reinstall_any;
  assign reinstall_entry = reinstall_index;
  assign reinstall_addr  = select_line(entry_addr, reinstall_one_hot);

  assign install_valid = copy_any;
  assign install_entry = copy_index;
  assign install_beat  = copy_beat[copy_index];
  assign install_set   = select_set(entry_set, copy_one_hot);
  assign install_way   = copy_way[copy_index];

  // ==========================================================================
  // Responses
  // ==========================================================================

  logic [MAX_ENTRIES-1:0] rsp_outcome;
  logic                   rsp_for_entry;

  assign rsp_for_entry = rsp_outcome != '0;

  // Peer history counts only peers, not memory
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outcome_valid <= 1'b0;
    end else begin
      outcome_valid <= rsp_for_entry && !rsp_target[4];
    end
  end

  always_ff @(posedge clk) begin
    outcome_region <= rsp_target[3:0];
    outcome_accept <= rsp_cmd == RSP_ACCEPT;
  end

  // ==========================================================================
  // Entries
  // ==========================================================================

  for (genvar e = 0; e < MAX_ENTRIES; e++) begin : gen_entry
    localparam logic [3:0] INDEX = 4'(e);

    if (e < TRACKER_ENTRIES) begin : gen_used
      // Entry registers, driven into the shared arrays below
      logic               valid_q;
      logic [2:0]         request_q;
      logic [2:0]         tx_beat_q;
      logic [4:0]         target_q;
      logic [3:0]         peer_slot_q;
      logic [5:0]         snoop_id_q;
      logic [1:0]         snoop_beat_q;
      logic [1:0]         copy_beat_q;
      logic [3:0]         copy_way_q;
      logic [3:0]         victim_way_q;

      assign valid[e]      = valid_q;
      assign request[e]    = request_q;
      assign tx_beat[e]    = tx_beat_q;
      assign target[e]     = target_q;
      assign peer_slot[e]  = peer_slot_q;
      assign snoop_id[e]   = snoop_id_q;
      assign snoop_beat[e] = snoop_beat_q;
      assign copy_beat[e]  = copy_beat_q;
      assign copy_way[e]   = copy_way_q;
      assign victim_way[e] = victim_way_q;

      logic                 live;
      logic                 cancelled;
      logic [LINE_BITS-1:0] addr;
      logic [3:0]           state;
      logic                 read_pending;
      logic [3:0]           beats_in;
      logic                 snoop_pending;
      logic                 reinstall_pending;
      logic                 reinstall_busy;
      logic                 copy_pending;
      logic                 copy_wait;
      logic [3:0]           copy_wait_entry;
      logic                 dropping;

      logic                 next_valid;
      logic                 next_live;
      logic                 next_cancelled;
      logic [3:0]           next_state;
      logic [4:0]           next_target;
      logic [3:0]           next_peer_slot;
      logic [2:0]           next_request;
      logic [2:0]           next_tx_beat;
      logic                 next_read_pending;
      logic [3:0]           next_beats_in;
      logic                 next_snoop_pending;
      logic [5:0]           next_snoop_id;
      logic [1:0]           next_snoop_beat;
      logic                 next_reinstall_pending;
      logic                 next_reinstall_busy;
      logic                 next_copy_pending;
      logic [3:0]           next_copy_way;
      logic                 next_copy_wait;
      logic [3:0]           next_copy_wait_entry;
      logic [1:0]           next_copy_beat;
      logic                 next_dropping;

      logic                 alloc_here;
      logic                 snoop_here;
      logic                 cancel_here;
      logic                 result_here;
      logic                 rsp_here;
      logic                 data_here;
      logic                 pass_here;
      logic                 cancelled_now;

      assign alloc_here    = alloc_entries[e];
      assign snoop_here    = snoop_update_entries[e];
      assign cancel_here   = cancel_entries[e] && !cancelled;
      assign result_here   = result_valid && result_sources[e];
      assign rsp_here      = rsp_valid && !rsp_id[5] && !rsp_id[ID_SLOT_BIT] && rsp_id[3:0] == INDEX
                          && valid[e] && addr == rsp_addr;
      assign data_here     = data_grant && data_index == INDEX;
      assign pass_here     = pass_grant && victim_head_slot == INDEX;
      assign cancelled_now = cancelled || cancel_here;
      assign beat_stop[e]  = cancel_here;
      assign rsp_outcome[e] = rsp_here && request[e] == REQUEST_WAIT && rsp_cmd != RSP_COMPLETE;

      // Outcomes of a reinstall result
      assign commanded[e]     = snoop_here || cancel_here || result_here;

      // Candidates
      assign read_ready[e]      = valid[e] && read_pending;
      assign req_ready[e]       = valid[e] && (request[e] == REQUEST_RELEASE
                                               || (request[e] == REQUEST_SEND && state[1:0] != COH_I));
      assign snoop_ready[e]     = valid[e] && snoop_pending && beats_in[snoop_beat[e]];
      assign data_ready[e]      = snoop_ready[e]
                               || (valid[e] && request[e] == REQUEST_DATA && beats_in[tx_beat[e][1:0]]
                                   && !(tx_beat[e] == 3'd0 && beat0_coming[e]));
      assign reinstall_ready[e] = valid[e] && reinstall_pending && !reinstall_busy
                               && request[e] == REQUEST_IDLE && beats_in == 4'hF && state[1:0] != COH_I;
      assign copy_ready[e]      = valid[e] && copy_pending && !copy_wait && !copy_hold[e];

      // An entry frees once its protocol, buffer reads and victim data are
      // done, and never while a decide command for it is being applied
      assign free_now[e] = valid[e] && request[e] == REQUEST_IDLE && !read_pending && beats_in == 4'hF
                        && !snoop_pending && !reinstall_pending && !reinstall_busy && !copy_pending
                        && !dropping && !commanded[e];

      always_comb begin
        next_valid             = valid[e];
        next_live              = live;
        next_cancelled         = cancelled;
        next_state             = state;
        next_target            = target[e];
        next_peer_slot         = peer_slot[e];
        next_request           = request[e];
        next_tx_beat           = tx_beat[e];
        next_read_pending      = read_pending;
        next_beats_in          = beats_in;
        next_snoop_pending     = snoop_pending;
        next_snoop_id          = snoop_id[e];
        next_snoop_beat        = snoop_beat[e];
        next_reinstall_pending = reinstall_pending;
        next_reinstall_busy    = reinstall_busy;
        next_copy_pending      = copy_pending;
        next_copy_way          = copy_way[e];
        next_copy_wait         = copy_wait;
        next_copy_wait_entry   = copy_wait_entry;
        next_copy_beat         = copy_beat[e];
        next_dropping          = dropping;

        // The cases below exclude one another by request phase, so they
        // are ordered with the latest inputs, the bus grants, last.

        // Responses, against the state with this cycle's snoop command
        // applied
        if (rsp_here) begin
          if (rsp_cmd == RSP_ACCEPT && request[e] == REQUEST_WAIT) begin
            next_peer_slot = rsp_slot;
            next_request   = cancelled_now ? REQUEST_RELEASE : REQUEST_DATA;
          end else if (rsp_cmd == RSP_REFUSE && request[e] == REQUEST_WAIT) begin
            if (cancelled_now) begin
              next_request = REQUEST_IDLE;
            end else if (entry_state[e][1:0] == COH_M) begin
              next_request = REQUEST_SEND;
              next_target  = TARGET_MEMORY;
            end else begin
              next_request  = REQUEST_IDLE;
              next_dropping = 1'b1;
            end
          end else if (rsp_cmd == RSP_COMPLETE && request[e] == REQUEST_DONE) begin
            next_request = REQUEST_IDLE;
            next_live    = 1'b0;
          end
        end

        // A cancel before the first beat keeps the entry as the owner until
        // the line is reinstalled; a request already sent is answered first.
        // Beat 0 is never granted while the canceller is in the decide stage.
        if (cancel_here) begin
          next_cancelled         = 1'b1;
          next_reinstall_pending = 1'b1;
          next_dropping          = 1'b0;
          if (request[e] == REQUEST_SEND && !(req_grant && req_index == INDEX)) begin
            next_request = REQUEST_IDLE;
          end else if (request[e] == REQUEST_DATA) begin
            next_request = REQUEST_RELEASE;
          end
        end

        // Snoops answered from the entry
        if (snoop_here) begin
          next_state = snoop_update_state;
        end
        if (snoop_here && snoop_data_valid) begin
          next_snoop_pending = 1'b1;
          next_snoop_id      = snoop_data_id;
          next_snoop_beat    = 2'd0;
        end

        // Reinstall through the directory
        if (reinstall_grant && reinstall_index == INDEX) begin
          next_reinstall_pending = 1'b0;
          next_reinstall_busy    = 1'b1;
        end
        if (result_here) begin
          next_reinstall_busy = 1'b0;
          case (result_outcome)
            INSTALL_DONE: begin
              next_copy_pending    = 1'b1;
              next_copy_way        = result_way;
              next_copy_wait       = result_wait;
              next_copy_wait_entry = result_wait_entry;
              next_copy_beat       = 2'd0;
            end
            INSTALL_RETRY: begin
              next_reinstall_pending = 1'b1;
            end
            INSTALL_NO_WAY: begin
              if (state[1:0] == COH_M) begin
                next_cancelled = 1'b0;
                next_target    = TARGET_MEMORY;
                next_request   = REQUEST_SEND;
              end else begin
                next_live = 1'b0;
              end
            end
            default: begin
              next_live = 1'b0;
            end
          endcase
        end

        // A refused clean line is dropped only in a cycle in which no
        // operation in the decide stage matches the entry. A cancel decided
        // there is applied a cycle later and keeps the line to reinstall it.
        if (next_dropping && !decide_entry_match[e]) begin
          next_dropping = 1'b0;
          next_live     = 1'b0;
        end

        // A line invalidated by a snoop before it was sent or reinstalled
        // has nothing left to move. The test uses the registered state, a
        // cycle after the snoop.
        if (request[e] == REQUEST_SEND && state[1:0] == COH_I && !(req_grant && req_index == INDEX)) begin
          next_request = REQUEST_IDLE;
          next_live    = 1'b0;
        end
        if (reinstall_pending && !reinstall_busy && state[1:0] == COH_I
            && !(reinstall_grant && reinstall_index == INDEX)) begin
          next_reinstall_pending = 1'b0;
          next_live              = 1'b0;
        end

        // Bus events of this cycle
        if (copy_wait && entry_read_issued[copy_wait_entry]) begin
          next_copy_wait = 1'b0;
        end
        if (array_issue && read_index == INDEX) begin
          next_read_pending = 1'b0;
        end
        if (victim_write && victim_head_slot == INDEX) begin
          next_beats_in[victim_head_beat] = 1'b1;
        end
        // A reinstalled line stays live, and is answered RETRY as if its
        // data had left, until its fourth install beat is granted. The tag
        // and the entry would otherwise both answer for it.
        if (install_grant && copy_index == INDEX) begin
          next_copy_beat = copy_beat[e] + 2'd1;
          if (copy_beat[e] == 2'd3) begin
            next_copy_pending = 1'b0;
            next_live         = 1'b0;
          end
        end
        if (req_grant && req_index == INDEX) begin
          next_request = request[e] == REQUEST_SEND ? REQUEST_WAIT : REQUEST_IDLE;
        end
        if (data_here && snoop_ready[e]) begin
          next_snoop_beat = snoop_beat[e] + 2'd1;
          if (snoop_beat[e] == 2'd3) begin
            next_snoop_pending = 1'b0;
          end
        end else if (data_here || pass_here) begin
          next_tx_beat = tx_beat[e] + 3'd1;
          if (tx_beat[e] == 3'd3) begin
            next_request = REQUEST_DONE;
          end
        end

        if (free_now[e]) begin
          next_valid = 1'b0;
          next_live  = 1'b0;
        end

        if (alloc_here) begin
          next_state             = alloc_state;
          next_target            = alloc_target;
          next_valid             = 1'b1;
          next_live              = 1'b1;
          next_cancelled         = 1'b0;
          next_request           = REQUEST_SEND;
          next_tx_beat           = 3'd0;
          next_read_pending      = 1'b1;
          next_beats_in          = 4'h0;
          next_snoop_pending     = 1'b0;
          next_reinstall_pending = 1'b0;
          next_reinstall_busy    = 1'b0;
          next_copy_pending      = 1'b0;
          next_copy_wait         = 1'b0;
          next_dropping          = 1'b0;
        end
      end

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          valid_q        <= 1'b0;
          live              <= 1'b0;
          cancelled         <= 1'b0;
          request_q      <= REQUEST_IDLE;
          tx_beat_q      <= 3'd0;
          read_pending      <= 1'b0;
          beats_in          <= 4'h0;
          snoop_pending     <= 1'b0;
          reinstall_pending <= 1'b0;
          reinstall_busy    <= 1'b0;
          copy_pending      <= 1'b0;
          copy_wait         <= 1'b0;
          dropping          <= 1'b0;
        end else begin
          valid_q        <= next_valid;
          live              <= next_live;
          cancelled         <= next_cancelled;
          request_q      <= next_request;
          tx_beat_q      <= next_tx_beat;
          read_pending      <= next_read_pending;
          beats_in          <= next_beats_in;
          snoop_pending     <= next_snoop_pending;
          reinstall_pending <= next_reinstall_pending;
          reinstall_busy    <= next_reinstall_busy;
          copy_pending      <= next_copy_pending;
          copy_wait         <= next_copy_wait;
          dropping          <= next_dropping;
        end
      end

      always_ff @(posedge clk) begin
        state           <= next_state;
        target_q     <= next_target;
        peer_slot_q  <= next_peer_slot;
        snoop_id_q   <= next_snoop_id;
        snoop_beat_q <= next_snoop_beat;
        copy_way_q   <= next_copy_way;
        copy_wait_entry <= next_copy_wait_entry;
        copy_beat_q  <= next_copy_beat;
      end

      always_ff @(posedge clk) begin
        if (alloc_here) begin
          addr          <= alloc_addr;
          victim_way_q <= alloc_way;
        end
      end

      // The directory sees the entry with this cycle's command applied
      logic       read_busy;
      logic [3:0] read_way;
      logic       copy_busy;
      logic [3:0] copy_busy_way;

      assign read_busy     = read_pending || alloc_here;
      assign read_way      = alloc_here ? alloc_way : victim_way[e];
      assign copy_busy     = copy_pending || result_copies[e];
      assign copy_busy_way = result_copies[e] ? result_way : copy_way[e];

      assign entry_addr[e]        = alloc_here ? alloc_addr : addr;
      assign entry_set[e]         = entry_addr[e][SET_BITS-1:0];
      assign entry_live[e]        = alloc_here || (live && !result_ends[e]);
      assign entry_held[e]        = live;
      assign entry_data_left[e]   = (tx_beat[e] != 3'd0 || copy_busy) && !alloc_here;
      assign entry_cancelled[e]   = cancelled_now && !result_to_memory[e] && !alloc_here;
      assign entry_state[e]       = snoop_here ? snoop_update_state : alloc_here ? alloc_state : state;
      assign entry_busy_ways[e]   = (read_busy ? 16'd1 << read_way : 16'd0)
                                  | (copy_busy ? 16'd1 << copy_busy_way : 16'd0);
      assign entry_freed[e]       = free_now[e];
      assign entry_read_issued[e] = valid[e] && !read_pending;
    end else begin : gen_unused
      assign valid[e]             = 1'b0;
      assign request[e]           = REQUEST_IDLE;
      assign tx_beat[e]           = 3'd0;
      assign target[e]            = '0;
      assign peer_slot[e]         = '0;
      assign snoop_id[e]          = '0;
      assign snoop_beat[e]        = '0;
      assign copy_beat[e]         = '0;
      assign copy_way[e]          = '0;
      assign victim_way[e]        = '0;
      assign free_now[e]          = 1'b0;
      assign read_ready[e]        = 1'b0;
      assign req_ready[e]         = 1'b0;
      assign data_ready[e]        = 1'b0;
      assign snoop_ready[e]       = 1'b0;
      assign reinstall_ready[e]   = 1'b0;
      assign copy_ready[e]        = 1'b0;
      assign entry_addr[e]        = '0;
      assign entry_set[e]         = '0;
      assign entry_live[e]        = 1'b0;
      assign entry_held[e]        = 1'b0;
      assign entry_data_left[e]   = 1'b0;
      assign entry_cancelled[e]   = 1'b0;
      assign entry_state[e]       = '0;
      assign entry_busy_ways[e]   = '0;
      assign entry_freed[e]       = 1'b0;
      assign entry_read_issued[e] = 1'b0;
      assign rsp_outcome[e]       = 1'b0;
      assign beat_stop[e]         = 1'b0;
      assign commanded[e]         = 1'b0;
    end
  end

  // ==========================================================================
  // Next free entry and counts
  // ==========================================================================

  // The entry for the next allocation is chosen a cycle ahead, both with
  // and without the one that the decide stage may take in this cycle. The
  // allocation command of the next cycle then only selects.
  logic [MAX_ENTRIES-1:0] kept;
  logic [MAX_ENTRIES-1:0] open;
  logic [MAX_ENTRIES-1:0] open_with;
  logic [3:0]             next_without;
  logic [3:0]             next_with;

  assign kept      = (valid & ~free_now) | alloc_entries;
  assign open      = ~kept & ENTRY_MASK;
  assign open_with = open & ~(MAX_ENTRIES'(1) << entry_next);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_without <= '0;
      next_with    <= '0;
      busy_count   <= '0;
    end else begin
      next_without <= index_of(first_one(open));
      next_with    <= index_of(first_one(open_with));
      busy_count   <= count_ones(valid);
    end
  end

  assign entry_next = alloc_valid ? next_with : next_without;

endmodule
