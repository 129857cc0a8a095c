// ----------------------------------------------------------------------------
// install_tracker.sv  Inbound castout slots from acceptance to install
// ----------------------------------------------------------------------------
module install_tracker
  import l3_lco_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  link_ready,
  input  logic [3:0]                            region_id,
  input  logic                                  lco_rx_enable,

  // Request class from castout in
  input  logic                                  rx_req_valid,
  input  logic [2:0]                            rx_req_cmd,
  input  logic [3:0]                            rx_req_source,
  input  logic [5:0]                            rx_req_id,
  input  logic [3:0]                            rx_req_slot,
  input  logic [LINE_BITS-1:0]                  rx_req_addr,
  output logic                                  rx_req_consumed,

  // Data class head waiting for the inbound buffer, and the entry behind it
  input  logic                                  data_head_valid,
  input  logic [2:0]                            data_head_cmd,
  input  logic [3:0]                            data_head_slot,
  input  logic [1:0]                            data_head_beat,
  input  logic [3:0]                            data_head_source,
  input  logic [5:0]                            data_head_id,
  input  logic [3:0]                            data_head_state,
  input  logic                                  data_next_valid,
  input  logic [2:0]                            data_next_cmd,
  input  logic [3:0]                            data_next_slot,
  input  logic [1:0]                            data_next_beat,
  input  logic [3:0]                            data_next_source,
  input  logic [5:0]                            data_next_id,
  output logic                                  data_head_keep,
  input  logic                                  data_write,
  input  logic                                  data_pop,

  // Responses to this region's writebacks to memory
  input  logic                                  rsp_valid,
  input  logic [2:0]                            rsp_cmd,
  input  logic [5:0]                            rsp_id,
  input  logic [3:0]                            rsp_slot,
  input  logic [LINE_BITS-1:0]                  rsp_addr,

  // Install operations through the directory
  output logic                                  install_valid,
  output logic [3:0]                            install_slot,
  output logic [LINE_BITS-1:0]                  install_addr,
  output logic [3:0]                            install_state,
  input  logic                                  install_grant,
  input  logic                                  result_valid,
  input  logic [15:0]                           result_sources,
  input  logic [SLOTS-1:0]                      result_copies,
  input  logic [SLOTS-1:0]                      result_drops,
  input  logic [1:0]                            result_outcome,
  input  logic [3:0]                            result_way,
  input  logic                                  result_wait,
  input  logic [3:0]                            result_wait_entry,
  input  logic [SLOTS-1:0]                      copy_hold,
  input  logic [MAX_ENTRIES-1:0]                entry_read_issued,

  // Slot state seen by the directory
  output logic [SLOTS-1:0][LINE_BITS-1:0]       slot_addr,
  output logic [SLOTS-1:0][SET_BITS-1:0]        slot_set,
  output logic [SLOTS-1:0]                      slot_busy,
  output logic [SLOTS-1:0]                      slot_owner,
  output logic [SLOTS-1:0]                      slot_writing,
  output logic [SLOTS-1:0][3:0]                 slot_way,
  output logic [SLOTS-1:0]                      slot_freed,

  // Response class messages
  output logic                                  rsp_out_valid,
  output logic [2:0]                            rsp_out_cmd,
  output logic [4:0]                            rsp_out_target,
  output logic [5:0]                            rsp_out_id,
  output logic [3:0]                            rsp_out_slot,
  output logic [LINE_BITS-1:0]                  rsp_out_addr,
  input  logic                                  rsp_out_grant,

  // Writeback to memory of a line that cannot be installed
  output logic                                  wb_req_valid,
  output logic [3:0]                            wb_slot,
  output logic [LINE_BITS-1:0]                  wb_addr,
  output logic [3:0]                            wb_state,
  input  logic                                  wb_req_grant,
  output logic                                  wb_data_valid,
  output logic [1:0]                            wb_data_beat,
  output logic [3:0]                            wb_memory_slot,
  input  logic                                  wb_data_grant,

  // Install beats read from the inbound buffer
  output logic                                  copy_valid,
  output logic [3:0]                            copy_slot,
  output logic [1:0]                            copy_beat,
  output logic [SET_BITS-1:0]                   copy_set,
  output logic [3:0]                            copy_way,
  input  logic                                  copy_grant,

  // Capacity
  output logic                                  south_hint_out_valid,
  output logic [1:0]                            south_hint_out_level,
  output logic [4:0]                            busy_count
);

  // ==========================================================================
  // Slot phases
  // ==========================================================================

  localparam logic [2:0] SLOT_FREE     = 3'd0;
  localparam logic [2:0] SLOT_ACCEPTED = 3'd1;
  localparam logic [2:0] SLOT_OWNER    = 3'd2;
  localparam logic [2:0] SLOT_WRITING  = 3'd3;
  localparam logic [2:0] SLOT_MEMORY   = 3'd4;
  localparam logic [2:0] SLOT_DONE     = 3'd5;
  localparam logic [2:0] SLOT_SENT     = 3'd6;

  // Writeback to memory
  localparam logic [1:0] MEMORY_SEND = 2'd0;
  localparam logic [1:0] MEMORY_WAIT = 2'd1;
  localparam logic [1:0] MEMORY_DATA = 2'd2;
  localparam logic [1:0] MEMORY_DONE = 2'd3;

  function automatic logic [4:0] count_ones(input logic [SLOTS-1:0] bits);
    logic [4:0] count;
    count = '0;
    for (int index = 0; index < SLOTS; index++) begin
      count = count + 5'(bits[index]);
    end
    return count;
  endfunction

  // ==========================================================================
  // Slot state
  // ==========================================================================

  logic [SLOTS-1:0][2:0]       phase;
  logic [SLOTS-1:0][3:0]       source;
  logic [SLOTS-1:0][5:0]       sender_id;
  logic [SLOTS-1:0][3:0]       state;
  logic [SLOTS-1:0][3:0]       beats_in;
  logic [SLOTS-1:0]            accept_pending;
  logic [SLOTS-1:0]            complete_pending;
  logic [SLOTS-1:0]            install_busy;
  logic [SLOTS-1:0]            wait_read;
  logic [SLOTS-1:0][3:0]       wait_entry;
  logic [SLOTS-1:0][1:0]       beat_out;
  logic [SLOTS-1:0][1:0]       memory_phase;
  logic [SLOTS-1:0][3:0]       written_way;
  logic [SLOTS-1:0][3:0]       memory_slot;

  logic [SLOTS-1:0]            free_slots;
  logic [SLOTS-1:0]            finished;
  logic [SLOTS-1:0]            install_ready;
  logic [SLOTS-1:0]            copy_ready;
  logic [SLOTS-1:0]            message_ready;
  logic [SLOTS-1:0]            memory_req_ready;
  logic [SLOTS-1:0]            memory_data_ready;

  // The directory sees each slot with this cycle's install result applied
  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      free_slots[slot]        = phase[slot] == SLOT_FREE;
      finished[slot]          = phase[slot] == SLOT_DONE && !accept_pending[slot] && !complete_pending[slot];
      install_ready[slot]     = phase[slot] == SLOT_OWNER && !install_busy[slot];
      copy_ready[slot]        = phase[slot] == SLOT_WRITING && !wait_read[slot] && !copy_hold[slot];
      message_ready[slot]     = accept_pending[slot] || complete_pending[slot];
      memory_req_ready[slot]  = phase[slot] == SLOT_MEMORY && memory_phase[slot] == MEMORY_SEND;
      memory_data_ready[slot] = phase[slot] == SLOT_MEMORY && memory_phase[slot] == MEMORY_DATA;
      slot_set[slot]          = SET_BITS'(slot_addr[slot]);
      slot_busy[slot]         = phase[slot] != SLOT_FREE && phase[slot] != SLOT_DONE && !result_drops[slot];
      slot_owner[slot]        = (phase[slot] == SLOT_OWNER || phase[slot] == SLOT_WRITING
                                 || phase[slot] == SLOT_SENT || phase[slot] == SLOT_MEMORY) && !result_drops[slot];
      slot_writing[slot]      = phase[slot] == SLOT_WRITING || phase[slot] == SLOT_SENT || result_copies[slot];
      slot_way[slot]          = result_copies[slot] ? result_way : written_way[slot];
    end
  end

  // ==========================================================================
  // Castout requests from peers
  // ==========================================================================

  // The queue holds every request that the sender has credit for. A
  // refused request stays at the head until its refusal is sent.
  localparam int REQUEST_BITS = 3 + 4 + 6 + 4 + LINE_BITS;

  logic                     request_valid;
  logic [REQUEST_BITS-1:0]  request_data;
  logic [2:0]               request_cmd;
  logic [3:0]               request_source;
  logic [5:0]               request_id;
  logic [3:0]               request_slot;
  logic [LINE_BITS-1:0]     request_addr;
  logic                     accept;
  logic                     refuse;
  logic                     release_slot;
  logic [SLOTS-1:0]         accept_one_hot;

  small_fifo #(
    .WIDTH (REQUEST_BITS),
    .DEPTH (4)
  ) u_request_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .push       (rx_req_valid),
    .push_data  ({rx_req_cmd, rx_req_source, rx_req_id, rx_req_slot, rx_req_addr}),
    .pop        (rx_req_consumed),
    .head_valid (request_valid),
    .head_data  (request_data)
  );

  assign {request_cmd, request_source, request_id, request_slot, request_addr} = request_data;

  assign accept_one_hot = first_one(free_slots);

  // A refusal is decided once and registered; the request then waits at
  // the head until its REFUSE is sent, so that the refusal is offered to
  // the castout-out bus from a flop.
  logic refusing;

  assign accept       = request_valid && request_cmd == REQ_CO_REQ && !refusing && lco_rx_enable
                     && request_source != region_id && free_slots != '0;
  assign refuse       = request_valid && request_cmd == REQ_CO_REQ && !refusing && !accept;
  assign release_slot = request_valid && request_cmd == REQ_RELEASE
                     && phase[request_slot] == SLOT_ACCEPTED && beats_in[request_slot] == 4'h0
                     && slot_addr[request_slot] == request_addr;

  // A slot becomes free from SLOT_DONE, or from SLOT_ACCEPTED by a RELEASE.
  // Either way the directory's slot matches in flight lose it.
  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      slot_freed[slot] = finished[slot] || (release_slot && request_slot == 4'(slot));
    end
  end

  // ==========================================================================
  // Response messages
  // ==========================================================================

  // Refusals and slot messages take turns
  logic                message_any;
  logic [3:0]          message_index;
  logic [15:0]         message_one_hot;
  logic                refuse_turn;
  logic                send_refuse;

  offer_register u_message_offer (
    .clk           (clk),
    .rst_n         (rst_n),
    .ready         (message_ready),
    .lapse         ('0),
    .taken         (rsp_out_grant && !send_refuse),
    .offer_valid   (message_any),
    .offer_index   (message_index),
    .offer_one_hot (message_one_hot)
  );

  assign send_refuse     = refusing && (refuse_turn || !message_any);
  assign rx_req_consumed = request_valid && (request_cmd != REQ_CO_REQ || accept || (rsp_out_grant && send_refuse));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      refuse_turn <= 1'b0;
      refusing    <= 1'b0;
    end else begin
      if (rsp_out_grant) begin
        refuse_turn <= !send_refuse;
      end
      if (rsp_out_grant && send_refuse) begin
        refusing <= 1'b0;
      end else if (refuse) begin
        refusing <= 1'b1;
      end
    end
  end

  assign rsp_out_valid  = refusing || message_any;
  assign rsp_out_cmd    = send_refuse ? RSP_REFUSE
                        : accept_pending[message_index] ? RSP_ACCEPT : RSP_COMPLETE;
  assign rsp_out_target = send_refuse ? {1'b0, request_source} : {1'b0, source[message_index]};
  assign rsp_out_id     = send_refuse ? request_id : sender_id[message_index];
  assign rsp_out_slot   = send_refuse ? 4'd0 : message_index;
  assign rsp_out_addr   = send_refuse ? request_addr : select_line(slot_addr, message_one_hot);

  // ==========================================================================
  // Castout data
  // ==========================================================================

  // A beat is kept if its slot is accepted, the beat is new and sender and
  // id match. The test is made a cycle ahead for the queue head and the
  // entry behind it, and a slot released in that cycle is taken into
  // account. Whether the entry behind repeats the head's beat, which the
  // head's write in that cycle would make a duplicate, and whether the head
  // leaves the queue come late and are registered beside the tests.
  function automatic logic keep_check(input logic [2:0] cmd, input logic [3:0] slot, input logic [1:0] beat,
                                      input logic [3:0] sender, input logic [5:0] id);
    logic [3:0] slot_beats;
    slot_beats = beats_in[slot];
    return cmd == DATA_CO_DATA && phase[slot] == SLOT_ACCEPTED && !slot_beats[beat]
        && !(release_slot && request_slot == slot)
        && source[slot] == sender && sender_id[slot] == id;
  endfunction

  logic keep_head_checked;
  logic keep_next_checked;
  logic next_repeats;
  logic head_written;
  logic keep_moved;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      keep_head_checked <= 1'b0;
      keep_next_checked <= 1'b0;
      next_repeats      <= 1'b0;
      head_written      <= 1'b0;
      keep_moved        <= 1'b0;
    end else begin
      keep_head_checked <= data_head_valid
                        && keep_check(data_head_cmd, data_head_slot, data_head_beat, data_head_source, data_head_id);
      keep_next_checked <= data_next_valid
                        && keep_check(data_next_cmd, data_next_slot, data_next_beat, data_next_source, data_next_id);
      next_repeats      <= data_next_slot == data_head_slot && data_next_beat == data_head_beat;
      head_written      <= data_write;
      keep_moved        <= data_pop;
    end
  end

  assign data_head_keep = keep_moved ? keep_next_checked && !(next_repeats && head_written) : keep_head_checked;

  // ==========================================================================
  // Install requests and beats
  // ==========================================================================

  logic                install_any;
  logic [3:0]          install_index;
  logic [15:0]         install_one_hot;
  logic                copy_any;
  logic [3:0]          copy_index;
  logic [15:0]         copy_one_hot;

  // A slot that owns its line leaves that phase only through its own
  // install, so the offer needs no second look
  offer_register u_install_offer (
    .clk           (clk),
    .rst_n         (rst_n),
    .ready         (install_ready),
    .lapse         ('0),
    .taken         (install_grant),
    .offer_valid   (install_any),
    .offer_index   (install_index),
    .offer_one_hot (install_one_hot)
  );

  offer_register u_copy_offer (
    .clk           (clk),
    .rst_n         (rst_n),
    .ready         (copy_ready),
    .lapse         ('0),
    .taken         (copy_grant),
    .offer_valid   (copy_any),
    .offer_index   (copy_index),
    .offer_one_hot (copy_one_hot)
  );

  assign install_valid = install_any;
  assign install_slot  = install_index;
  assign install_addr  = select_line(slot_addr, install_one_hot);
  assign install_state = state[install_index];

  assign copy_valid = copy_any;
  assign copy_slot  = copy_index;
  assign copy_beat  = beat_out[copy_index];
  assign copy_set   = select_set(slot_set, copy_one_hot);
  assign copy_way   = written_way[copy_index];

  // Writebacks to memory: a request and its beats end only with their
  // own grants
  logic             memory_req_any;
  logic             memory_data_any;
  logic [3:0]       memory_req_index;
  logic [3:0]       memory_data_index;
  logic [15:0]      memory_req_one_hot;
  logic [15:0]      memory_data_one_hot;

  offer_register u_memory_req_offer (
    .clk           (clk),
    .rst_n         (rst_n),
    .ready         (memory_req_ready),
    .lapse         ('0),
    .taken         (wb_req_grant),
    .offer_valid   (memory_req_any),
    .offer_index   (memory_req_index),
    .offer_one_hot (memory_req_one_hot)
  );

  offer_register u_memory_data_offer (
    .clk           (clk),
    .rst_n         (rst_n),
    .ready         (memory_data_ready),
    .lapse         ('0),
    .taken         (wb_data_grant),
    .offer_valid   (memory_data_any),
    .offer_index   (memory_data_index),
    .offer_one_hot (memory_data_one_hot)
  );

  assign wb_req_valid   = memory_req_any;
  assign wb_data_valid  = !memory_req_any && memory_data_any;
  assign wb_slot        = wb_req_valid ? memory_req_index : memory_data_index;
  assign wb_addr        = select_line(slot_addr, memory_req_any ? memory_req_one_hot : memory_data_one_hot);
  assign wb_state       = state[wb_slot];
  assign wb_data_beat   = beat_out[wb_slot];
  assign wb_memory_slot = memory_slot[wb_slot];

  // ==========================================================================
  // Last install beat
  // ==========================================================================

  // A slot stays visible after its fourth beat is granted until every
  // operation granted up to the cycle that beat is on south_install has
  // reached the decide stage: two cycles to the pins and four to decide.
  localparam int SENT_DELAY = 6;

  logic [SENT_DELAY-1:0]       sent_valid;
  logic [SENT_DELAY-1:0][3:0]  sent_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sent_valid <= '0;
    end else begin
      sent_valid <= {sent_valid[SENT_DELAY-2:0], copy_grant && beat_out[copy_index] == 2'd3};
    end
  end

  always_ff @(posedge clk) begin
    sent_slot <= {sent_slot[SENT_DELAY-2:0], copy_index};
  end

  // ==========================================================================
  // Slot updates
  // ==========================================================================

  // A response to a slot's writeback is matched in the cycle it arrives
  // and applied in the next, since its address compare comes late
  logic             memory_rsp;
  logic [3:0]       memory_rsp_slot;
  logic [SLOTS-1:0] memory_rsp_slots;
  logic [2:0]       memory_rsp_cmd;
  logic [3:0]       memory_accept_slot;

  assign memory_rsp_slot = rsp_id[3:0];
  assign memory_rsp      = rsp_valid && rsp_id[5:4] == 2'b01 && phase[memory_rsp_slot] == SLOT_MEMORY
                        && slot_addr[memory_rsp_slot] == rsp_addr;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      memory_rsp_slots <= '0;
    end else begin
      memory_rsp_slots <= memory_rsp ? 16'd1 << memory_rsp_slot : '0;
    end
  end

  always_ff @(posedge clk) begin
    memory_rsp_cmd     <= rsp_cmd;
    memory_accept_slot <= rsp_slot;
  end

  for (genvar s = 0; s < SLOTS; s++) begin : gen_slot
    localparam logic [3:0] INDEX = 4'(s);

    logic [2:0]           next_phase;
    logic [3:0]           next_beats_in;
    logic                 next_accept_pending;
    logic                 next_complete_pending;
    logic                 next_install_busy;
    logic                 next_wait_read;
    logic [1:0]           next_beat_out;
    logic [1:0]           next_memory_phase;
    logic                 accept_here;
    logic                 data_here;

    assign accept_here = accept && accept_one_hot[s];
    assign data_here   = data_write && data_head_slot == INDEX;

    always_comb begin
      next_phase            = phase[s];
      next_beats_in         = beats_in[s];
      next_accept_pending   = accept_pending[s];
      next_complete_pending = complete_pending[s];
      next_install_busy     = install_busy[s];
      next_wait_read        = wait_read[s];
      next_beat_out         = beat_out[s];
      next_memory_phase     = memory_phase[s];

      // Messages sent
      if (rsp_out_grant && !send_refuse && message_index == INDEX) begin
        if (accept_pending[s]) begin
          next_accept_pending = 1'b0;
        end else begin
          next_complete_pending = 1'b0;
        end
      end

      // Beats in; all four make this slot the owner
      if (data_here) begin
        next_beats_in[data_head_beat] = 1'b1;
        if (next_beats_in == 4'hF) begin
          next_complete_pending = 1'b1;
          next_phase            = data_head_beat == 2'd0 ? (data_head_state[1:0] == COH_I ? SLOT_DONE : SLOT_OWNER)
                                                         : (state[s][1:0] == COH_I ? SLOT_DONE : SLOT_OWNER);
        end
      end

      // A release of an accepted slot before any beat frees it
      if (release_slot && request_slot == INDEX) begin
        next_phase = SLOT_FREE;
      end

      // Install through the directory
      if (install_grant && install_index == INDEX) begin
        next_install_busy = 1'b1;
      end
      if (result_valid && result_sources[s]) begin
        next_install_busy = 1'b0;
        case (result_outcome)
          INSTALL_DONE: begin
            next_phase     = SLOT_WRITING;
            next_wait_read = result_wait;
            next_beat_out  = 2'd0;
          end
          INSTALL_NO_WAY: begin
            next_phase        = state[s][1:0] == COH_M ? SLOT_MEMORY : SLOT_DONE;
            next_memory_phase = MEMORY_SEND;
            next_beat_out     = 2'd0;
          end
          default: begin
          end
        endcase
      end
      if (wait_read[s] && entry_read_issued[wait_entry[s]]) begin
        next_wait_read = 1'b0;
      end

      // Install beats out
      if (copy_grant && copy_index == INDEX) begin
        next_beat_out = beat_out[s] + 2'd1;
        if (beat_out[s] == 2'd3) begin
          next_phase = SLOT_SENT;
        end
      end
      if (sent_valid[SENT_DELAY-1] && sent_slot[SENT_DELAY-1] == INDEX) begin
        next_phase = SLOT_DONE;
      end

      // Writeback to memory
      if (wb_req_grant && wb_slot == INDEX) begin
        next_memory_phase = MEMORY_WAIT;
      end
      if (wb_data_grant && wb_slot == INDEX) begin
        next_beat_out = beat_out[s] + 2'd1;
        if (beat_out[s] == 2'd3) begin
          next_memory_phase = MEMORY_DONE;
        end
      end
      if (memory_rsp_slots[s]) begin
        if (memory_rsp_cmd == RSP_ACCEPT && memory_phase[s] == MEMORY_WAIT) begin
          next_memory_phase = MEMORY_DATA;
          next_beat_out     = 2'd0;
        end else if (memory_rsp_cmd == RSP_REFUSE && memory_phase[s] == MEMORY_WAIT) begin
          next_memory_phase = MEMORY_SEND;
        end else if (memory_rsp_cmd == RSP_COMPLETE && memory_phase[s] == MEMORY_DONE) begin
          next_phase = SLOT_DONE;
        end
      end

      if (finished[s]) begin
        next_phase = SLOT_FREE;
      end

      if (accept_here) begin
        next_phase            = SLOT_ACCEPTED;
        next_beats_in         = 4'h0;
        next_accept_pending   = 1'b1;
        next_complete_pending = 1'b0;
        next_install_busy     = 1'b0;
        next_wait_read        = 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        phase[s]            <= SLOT_FREE;
        beats_in[s]         <= 4'h0;
        accept_pending[s]   <= 1'b0;
        complete_pending[s] <= 1'b0;
        install_busy[s]     <= 1'b0;
        wait_read[s]        <= 1'b0;
      end else begin
        phase[s]            <= next_phase;
        beats_in[s]         <= next_beats_in;
        accept_pending[s]   <= next_accept_pending;
        complete_pending[s] <= next_complete_pending;
        install_busy[s]     <= next_install_busy;
        wait_read[s]        <= next_wait_read;
      end
    end

    always_ff @(posedge clk) begin
      beat_out[s]     <= next_beat_out;
      memory_phase[s] <= next_memory_phase;
      if (accept_here) begin
        slot_addr[s] <= request_addr;
        source[s]    <= request_source;
        sender_id[s] <= request_id;
      end
      if (data_here && data_head_beat == 2'd0) begin
        state[s] <= data_head_state;
      end
      if (result_copies[s]) begin
        written_way[s] <= result_way;
        wait_entry[s]  <= result_wait_entry;
      end
      if (memory_rsp_slots[s] && memory_rsp_cmd == RSP_ACCEPT && memory_phase[s] == MEMORY_WAIT) begin
        memory_slot[s] <= memory_accept_slot;
      end
    end
  end

  // ==========================================================================
  // Capacity hint
  // ==========================================================================

  logic [4:0] free_total;
  logic [1:0] level;
  logic [1:0] level_sent;
  logic [7:0] hint_timer;
  logic       hint_send;

  // Counted from the registered phases one cycle late, which the hint
  // and the status tolerate
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_total <= 5'd16;
    end else begin
      free_total <= count_ones(free_slots);
    end
  end

  always_comb begin
    if (!lco_rx_enable || free_total == 5'd0) begin
      level = 2'd0;
    end else if (free_total < 5'd4) begin
      level = 2'd1;
    end else if (free_total < 5'd8) begin
      level = 2'd2;
    end else begin
      level = 2'd3;
    end
  end

  assign hint_send  = link_ready && (level != level_sent || hint_timer == 8'd255);
  assign busy_count = 5'd16 - free_total;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      south_hint_out_valid <= 1'b0;
      south_hint_out_level <= 2'd0;
      level_sent           <= 2'd0;
      hint_timer           <= 8'd255;
    end else begin
      south_hint_out_valid <= hint_send;
      if (hint_send) begin
        south_hint_out_level <= level;
        level_sent           <= level;
        hint_timer           <= 8'd0;
      end else if (link_ready) begin
        hint_timer <= hint_timer + 8'd1;
      end
    end
  end

endmodule
