// ----------------------------------------------------------------------------
// lco_fabric_model.sv  Fabric stop with peer regions and memory
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

package lco_fabric_model_pkg;

import lco_tb_pkg::*;
import lco_ref_model_pkg::*;

class lco_fabric_model;

  virtual lco_pins_if vif;
  lco_ref_model       model;

  localparam int RX_DEPTH = 4;

  // ==========================================================================
  // Settings
  // ==========================================================================

  int tx_depth [3];
  int tx_force [3];
  int tx_delay_min;
  int tx_delay_max;
  bit tx_hold [3];
  int accept_percent [17];
  int peer_capacity [17];
  int response_delay;
  int complete_delay;
  bit hold_target [17];
  bit hold_completes;
  bit junk;
  int beat_gap_percent;
  int hint_gap;
  int peer_hint [16];
  bit hint_from_own;
  bit hints_paused;
  bit hint_junk;

  // ==========================================================================
  // State
  // ==========================================================================

  typedef struct {
    lco_msg_t msg;
    int       at_cycle;
  } pending_t;

  typedef struct {
    int          target;
    int          id;
    logic [38:0] addr;
    int          slot;
    int          beats;
    bit          accepted;
  } outbound_t;

  typedef struct {
    int          source;
    int          id;
    logic [38:0] addr;
    logic [3:0]  request_state;
    logic [3:0]  beat0_state;
    int unsigned seed;
    int          slot;
    int          beats_queued;
    int          beat_limit;
    bit          release_on_accept;
    bit          accepted;
    bit          answered;
  } inbound_t;

  typedef struct {
    int       cycle;
    lco_msg_t msg;
  } log_t;

  typedef struct {
    int cls;
    int cycle;
  } credit_t;

  pending_t  rx_queue_req [$];
  pending_t  rx_queue_rsp [$];
  pending_t  rx_queue_data [$];
  pending_t  held_responses [$];
  pending_t  held_completes [$];
  credit_t   tx_return [$];
  int        tx_credits [3];
  int        rx_credits [3];
  outbound_t outbound [int];
  inbound_t  inbound [int];
  bit        slot_busy [17][16];
  int        next_id [16];
  int        rx_turn;
  int        hint_timer;
  int        hint_next;
  int        hint_urgent [$];
  bit        active;
  log_t      tx_log [$];
  log_t      rx_log [$];
  int        co_data_lines;
  int        completes_sent;
  int        first_credit_cycle [3];

  function new(input virtual lco_pins_if pins, input lco_ref_model reference_model);
    vif   = pins;
    model = reference_model;
    for (int c = 0; c < 3; c++) begin
      tx_depth[c] = 4;
      tx_hold[c]  = 1'b0;
      tx_force[c] = 0;
    end
    for (int t = 0; t < 17; t++) begin
      accept_percent[t] = 100;
      peer_capacity[t]  = 16;
      hold_target[t]    = 1'b0;
    end
    for (int p = 0; p < 16; p++) begin
      peer_hint[p] = 3;
      next_id[p]   = 0;
    end
    tx_delay_min     = 1;
    tx_delay_max     = 1;
    response_delay   = 2;
    complete_delay   = 2;
    hold_completes   = 1'b0;
    junk             = 1'b0;
    beat_gap_percent = 0;
    hint_gap         = 4;
    hint_from_own    = 1'b0;
    hints_paused     = 1'b0;
    hint_junk        = 1'b0;
    rx_turn          = 0;
    hint_timer       = 0;
    hint_next        = 0;
    co_data_lines    = 0;
    completes_sent   = 0;
    link_down();
  endfunction

  // The neighbour drops its credit counts and stops sending at a core reset.
  function void link_down();
    rx_queue_req.delete();
    rx_queue_rsp.delete();
    rx_queue_data.delete();
    held_responses.delete();
    held_completes.delete();
    outbound.delete();
    inbound.delete();
    hint_urgent.delete();
    tx_log.delete();
    rx_log.delete();
    tx_return.delete();
    for (int c = 0; c < 3; c++) begin
      tx_credits[c] = 0;
      rx_credits[c] = 0;
      first_credit_cycle[c] = -1;
    end
    for (int t = 0; t < 17; t++) begin
      for (int k = 0; k < 16; k++) slot_busy[t][k] = 1'b0;
    end
    active = 1'b0;
  endfunction

  function void link_up();
    active = 1'b1;
    for (int c = 0; c < 3; c++) begin
      for (int i = 0; i < tx_depth[c]; i++) tx_return.push_back('{cls: c, cycle: vif.cycle});
    end
  endfunction

  function int pending();
    return rx_queue_req.size() + rx_queue_rsp.size() + rx_queue_data.size() + held_responses.size() +
           held_completes.size() + outbound.size() + inbound.size();
  endfunction

  function void queue_rx(input lco_msg_t msg, input int delay);
    pending_t item;
    item.msg      = msg;
    item.at_cycle = vif.cycle + delay;
    case (msg.cls)
      2'(CLS_REQ):  rx_queue_req.push_back(item);
      2'(CLS_RSP):  rx_queue_rsp.push_back(item);
      default:      rx_queue_data.push_back(item);
    endcase
  endfunction

  function lco_msg_t message(input int cls, input int cmd, input int target, input int source,
                                       input int id, input int slot, input logic [38:0] addr,
                                       input logic [3:0] state, input int beat, input logic [255:0] data);
    lco_msg_t msg;
    msg.cls    = 2'(cls);
    msg.cmd    = 3'(cmd);
    msg.target = 5'(target);
    msg.source = 4'(source);
    msg.id     = 6'(id);
    msg.slot   = 4'(slot);
    msg.addr   = addr;
    msg.state  = state;
    msg.beat   = 2'(beat);
    msg.data   = data;
    return msg;
  endfunction

  function int free_slot(input int target);
    int used;
    used = 0;
    for (int k = 0; k < 16; k++) begin
      if (slot_busy[target][k]) used++;
    end
    if (used >= peer_capacity[target]) return -1;
    for (int k = 0; k < 16; k++) begin
      if (!slot_busy[target][k]) return k;
    end
    return -1;
  endfunction

  // Releases held responses or completions to the block
  function void release_responses(input int target);
    pending_t keep [$];
    foreach (held_responses[i]) begin
      if (target < 0 || int'(held_responses[i].msg.source) == (target == TARGET_MEMORY ? 0 : target)) begin
        queue_rx(held_responses[i].msg, 1);
      end else begin
        keep.push_back(held_responses[i]);
      end
    end
    held_responses = keep;
  endfunction

  function void release_completes();
    foreach (held_completes[i]) queue_rx(held_completes[i].msg, 1);
    held_completes.delete();
  endfunction

  // Sends a message exactly as given, for stale and out-of-protocol cases
  function void send_raw(input lco_msg_t msg);
    queue_rx(msg, 0);
  endfunction

  function void set_hint(input int peer, input int level);
    peer_hint[peer] = level;
    hint_urgent.push_back(peer);
  endfunction

  // ==========================================================================
  // Castout in (peers sending lines to the block)
  // ==========================================================================

  function int inbound_send(input int source, input logic [38:0] addr, input logic [3:0] request_state,
                                      input logic [3:0] beat0_state, input int unsigned seed, input int beat_limit,
                                      input bit release_on_accept);
    inbound_t record;
    int       id;
    int       key;
    id = -1;
    for (int i = 0; i < 64; i++) begin
      if (id < 0 && !inbound.exists(source * 64 + (next_id[source] + i) % 64)) id = (next_id[source] + i) % 64;
    end
    if (id < 0) return -1;
    next_id[source] = (id + 1) % 64;
    key = source * 64 + id;
    record = '{source: source, id: id, addr: addr, request_state: request_state, beat0_state: beat0_state,
               seed: seed, slot: -1, beats_queued: 0, beat_limit: beat_limit, release_on_accept: release_on_accept,
               accepted: 1'b0, answered: 1'b0};
    inbound[key] = record;
    model.inbound_queued(source, id, addr, request_state, beat0_state, seed);
    queue_rx(message(CLS_REQ, REQ_CO_REQ, model.region, source, id, 0, addr, request_state, 0, '0), 0);
    return key;
  endfunction

  function void inbound_beats(input int key, input int limit);
    inbound_t record;
    int       gap;
    record = inbound[key];
    record.beat_limit = limit;
    gap = 0;
    while (record.accepted && record.beats_queued < limit) begin
      gap = queue_beat(record, gap);
      record.beats_queued++;
    end
    inbound[key] = record;
  endfunction

  // Queues the next beat of a line and returns its delay, which grows with
  // each random pause
  function int queue_beat(input inbound_t record, input int gap);
    int delay;
    delay = gap;
    if (beat_gap_percent > 0 && lco_random::chance(beat_gap_percent)) delay = delay + 1 + int'(lco_random::next() % 4);
    queue_rx(message(CLS_DATA, DATA_CO_DATA, model.region, record.source, record.id, record.slot, record.addr,
                     record.beats_queued == 0 ? record.beat0_state : 4'd0, record.beats_queued,
                     beat_data(record.seed, record.beats_queued)), delay);
    return delay;
  endfunction

  function void inbound_release(input int key);
    inbound_t record;
    record = inbound[key];
    queue_rx(message(CLS_REQ, REQ_RELEASE, model.region, record.source, record.id, record.slot, record.addr,
                     4'd0, 0, '0), 0);
    inbound.delete(key);
  endfunction

  function bit inbound_open(input int key);
    return inbound.exists(key);
  endfunction

  // ==========================================================================
  // Castout out (the block's lines at peers and memory)
  // ==========================================================================

  function void answer_request(input lco_msg_t msg);
    int        key;
    int        target;
    int        slot;
    bit        accept;
    outbound_t record;
    lco_msg_t  answer;
    pending_t  item;
    target = int'(msg.target);
    key    = target * 64 + int'(msg.id);
    if (target > TARGET_MEMORY) return;
    if (outbound.exists(key)) begin
      model.fail($sformatf("CO_REQ of entry %0d to %0d while its earlier castout there is open", msg.id, target));
      return;
    end
    slot   = free_slot(target);
    accept = target == TARGET_MEMORY || (slot >= 0 && lco_random::chance(accept_percent[target]));
    if (target == TARGET_MEMORY && slot < 0) slot = int'(lco_random::next() % 16);
    record = '{target: target, id: int'(msg.id), addr: msg.addr, slot: accept ? slot : -1, beats: 0,
               accepted: accept};
    if (accept) begin
      outbound[key] = record;
      slot_busy[target][slot] = 1'b1;
    end
    answer = message(CLS_RSP, accept ? RSP_ACCEPT : RSP_REFUSE, model.region,
                     target == TARGET_MEMORY ? 0 : target, int'(msg.id), accept ? slot : 0, msg.addr,
                     4'd0, 0, '0);
    if (hold_target[target]) begin
      item.msg      = answer;
      item.at_cycle = 0;
      held_responses.push_back(item);
    end else begin
      queue_rx(answer, response_delay);
    end
  endfunction

  function void take_release(input lco_msg_t msg);
    int        key;
    int        target;
    outbound_t record;
    target = int'(msg.target);
    key    = target * 64 + int'(msg.id);
    if (!outbound.exists(key)) begin
      model.fail($sformatf("RELEASE of entry %0d to %0d, which holds no accepted castout", msg.id, target));
      return;
    end
    record = outbound[key];
    if (int'(msg.slot) != record.slot || msg.addr != record.addr || record.beats != 0) begin
      model.fail($sformatf("RELEASE of entry %0d to %0d names slot %0d line %h (accepted slot %0d line %h, %0d beats)",
                           msg.id, target, msg.slot, msg.addr, record.slot, record.addr, record.beats));
    end
    slot_busy[target][record.slot] = 1'b0;
    outbound.delete(key);
  endfunction

  function void take_data(input lco_msg_t msg);
    int        key;
    int        target;
    outbound_t record;
    lco_msg_t  answer;
    pending_t  item;
    target = int'(msg.target);
    key    = target * 64 + int'(msg.id);
    if (!outbound.exists(key)) begin
      model.fail($sformatf("CO_DATA of entry %0d to %0d, which holds no accepted castout", msg.id, target));
      return;
    end
    record = outbound[key];
    if (int'(msg.slot) != record.slot || msg.addr != record.addr || int'(msg.beat) != record.beats) begin
      model.fail($sformatf("CO_DATA of entry %0d to %0d names slot %0d line %h beat %0d (accepted slot %0d line %h, next beat %0d)",
                           msg.id, target, msg.slot, msg.addr, msg.beat, record.slot, record.addr, record.beats));
    end
    record.beats++;
    outbound[key] = record;
    if (record.beats == 4) begin
      answer = message(CLS_RSP, RSP_COMPLETE, model.region, target == TARGET_MEMORY ? 0 : target,
                       int'(msg.id), record.slot, record.addr, 4'd0, 0, '0);
      co_data_lines++;
      slot_busy[target][record.slot] = 1'b0;
      outbound.delete(key);
      completes_sent++;
      if (hold_completes && target != TARGET_MEMORY) begin
        item.msg      = answer;
        item.at_cycle = 0;
        held_completes.push_back(item);
      end else begin
        queue_rx(answer, complete_delay);
      end
    end
  endfunction

  // The block's answer to a line a peer sends
  function void take_answer(input lco_msg_t msg);
    int       key;
    inbound_t record_in;
    key = int'(msg.target) * 64 + int'(msg.id);
    if (!inbound.exists(key)) return;
    record_in = inbound[key];
    if (msg.addr != record_in.addr) return;
    if (msg.cmd == 3'(RSP_ACCEPT) && !record_in.answered) begin
      record_in.accepted = 1'b1;
      record_in.answered = 1'b1;
      record_in.slot     = int'(msg.slot);
      inbound[key] = record_in;
      if (record_in.release_on_accept) begin
        inbound_release(key);
      end else begin
        inbound_beats(key, record_in.beat_limit);
      end
    end else if (msg.cmd == 3'(RSP_REFUSE) && !record_in.answered) begin
      inbound.delete(key);
    end else if (msg.cmd == 3'(RSP_COMPLETE)) begin
      inbound.delete(key);
    end
  endfunction

  function void handle_tx(input lco_msg_t msg);
    case ({msg.cls, msg.cmd})
      {2'(CLS_REQ), 3'(REQ_CO_REQ)}:   answer_request(msg);
      {2'(CLS_REQ), 3'(REQ_RELEASE)}:  take_release(msg);
      {2'(CLS_DATA), 3'(DATA_CO_DATA)}: take_data(msg);
      {2'(CLS_RSP), 3'(RSP_ACCEPT)},
      {2'(CLS_RSP), 3'(RSP_REFUSE)},
      {2'(CLS_RSP), 3'(RSP_COMPLETE)}: take_answer(msg);
      default: ;
    endcase
  endfunction

  // ==========================================================================
  // Ports
  // ==========================================================================

  function void take_tx();
    lco_msg_t msg;
    log_t     entry;
    int       cls;
    int       delay;
    msg.cls    = vif.south_lco_tx_class;
    msg.cmd    = vif.south_lco_tx_cmd;
    msg.target = vif.south_lco_tx_target;
    msg.source = vif.south_lco_tx_source;
    msg.id     = vif.south_lco_tx_id;
    msg.slot   = vif.south_lco_tx_slot;
    msg.addr   = vif.south_lco_tx_addr;
    msg.state  = vif.south_lco_tx_state;
    msg.beat   = vif.south_lco_tx_beat;
    msg.data   = vif.south_lco_tx_data;
    entry.cycle = vif.cycle;
    entry.msg   = msg;
    tx_log.push_back(entry);
    cls = int'(msg.cls);
    if (cls > 2) begin
      model.fail("castout-out message in credit class 3");
    end else if (!active || tx_credits[cls] == 0) begin
      model.fail($sformatf("castout-out %s without a class %0d credit", msg_name(msg), cls));
    end else begin
      delay = tx_delay_min + int'(lco_random::next() % 32'(tx_delay_max - tx_delay_min + 1));
      tx_credits[cls]--;
      tx_return.push_back('{cls: cls, cycle: vif.cycle + delay});
    end
    model.tx_message(msg);
    if (active) handle_tx(msg);
  endfunction

  function void send_rx(input int cls);
    pending_t item;
    log_t     entry;
    case (cls)
      CLS_REQ:  item = rx_queue_req.pop_front();
      CLS_RSP:  item = rx_queue_rsp.pop_front();
      default:  item = rx_queue_data.pop_front();
    endcase
    rx_credits[cls]--;
    rx_turn = (cls + 1) % 3;
    vif.south_lco_rx_valid  = 1'b1;
    vif.south_lco_rx_class  = item.msg.cls;
    vif.south_lco_rx_cmd    = item.msg.cmd;
    vif.south_lco_rx_target = item.msg.target;
    vif.south_lco_rx_source = item.msg.source;
    vif.south_lco_rx_id     = item.msg.id;
    vif.south_lco_rx_slot   = item.msg.slot;
    vif.south_lco_rx_addr   = item.msg.addr;
    vif.south_lco_rx_state  = item.msg.state;
    vif.south_lco_rx_beat   = item.msg.beat;
    vif.south_lco_rx_data   = item.msg.data;
    entry.cycle = vif.cycle;
    entry.msg   = item.msg;
    rx_log.push_back(entry);
    model.rx_message(item.msg);
  endfunction

  function void drive_junk();
    vif.south_lco_rx_valid  = 1'b1;
    vif.south_lco_rx_class  = 2'(lco_random::next() % 3);
    vif.south_lco_rx_cmd    = 3'(lco_random::next() % 3);
    vif.south_lco_rx_target = 5'(model.region);
    vif.south_lco_rx_source = 4'(lco_random::next());
    vif.south_lco_rx_id     = 6'(lco_random::next());
    vif.south_lco_rx_slot   = 4'(lco_random::next());
    vif.south_lco_rx_addr   = 39'({lco_random::next(), lco_random::next()});
    vif.south_lco_rx_state  = 4'(lco_random::next());
    vif.south_lco_rx_beat   = 2'(lco_random::next());
  endfunction

  function void drive_hint_junk();
    vif.south_hint_in_region = 4'(lco_random::next());
    vif.south_hint_in_level  = 2'(lco_random::next());
  endfunction

  function void step();
    int cls;
    int chosen;
    int peer;
    int due [$];

    if (vif.south_lco_tx_valid && vif.port_open()) take_tx();

    for (int c = 0; c < 3; c++) begin
      if (vif.south_lco_rx_credit[c] && vif.port_open()) begin
        if (first_credit_cycle[c] < 0) first_credit_cycle[c] = vif.cycle;
        rx_credits[c]++;
        if (rx_credits[c] > RX_DEPTH) model.fail($sformatf("castout-in class %0d credits beyond the depth of %0d",
                                                           c, RX_DEPTH));
      end
    end

    if (vif.south_hint_out_valid && vif.port_open()) model.hint_out(int'(vif.south_hint_out_level));

    // credits back to the block, each class in the order it spent them
    for (int c = 0; c < 3; c++) begin
      due = tx_return.find_first_index(credit) with (credit.cls == c);
      if (active && (!tx_hold[c] || tx_force[c] > 0) && due.size() > 0 && tx_return[due[0]].cycle <= vif.cycle) begin
        tx_return.delete(due[0]);
        if (tx_hold[c]) tx_force[c]--;
        tx_credits[c]++;
        vif.south_lco_tx_credit[c] = 1'b1;
      end else begin
        vif.south_lco_tx_credit[c] = 1'b0;
      end
    end

    // next castout in message, classes in turn
    vif.south_lco_rx_valid = 1'b0;
    chosen = -1;
    if (active) begin
      for (int i = 0; i < 3; i++) begin
        cls = (rx_turn + i) % 3;
        if (chosen < 0 && rx_credits[cls] > 0) begin
          case (cls)
            CLS_REQ:  if (rx_queue_req.size() > 0 && rx_queue_req[0].at_cycle <= vif.cycle) chosen = cls;
            CLS_RSP:  if (rx_queue_rsp.size() > 0 && rx_queue_rsp[0].at_cycle <= vif.cycle) chosen = cls;
            default:  if (rx_queue_data.size() > 0 && rx_queue_data[0].at_cycle <= vif.cycle) chosen = cls;
          endcase
        end
      end
    end
    if (junk) drive_junk();
    else if (chosen >= 0) send_rx(chosen);

    // capacity hints from peers, one per hint_gap cycles; region and level
    // carry noise between hints when hint_junk is set
    vif.south_hint_in_valid = 1'b0;
    if (hint_junk) drive_hint_junk();
    hint_timer = hint_timer + 1;
    if (active && !hints_paused && (hint_urgent.size() > 0 || hint_timer >= hint_gap)) begin
      if (hint_urgent.size() > 0) begin
        peer = hint_urgent.pop_front();
      end else begin
        peer = hint_next;
        hint_next = (hint_next + 1) % 16;
        hint_timer = 0;
      end
      if (peer != model.region || hint_from_own) begin
        model.hint_in_sent(peer, peer_hint[peer]);
        vif.south_hint_in_valid  = 1'b1;
        vif.south_hint_in_region = 4'(peer);
        vif.south_hint_in_level  = 2'(peer_hint[peer]);
      end
    end
  endfunction

  task automatic run();
    vif.south_lco_tx_credit  = 3'd0;
    vif.south_lco_rx_valid   = 1'b0;
    vif.south_lco_rx_class   = 2'd0;
    vif.south_lco_rx_cmd     = 3'd0;
    vif.south_lco_rx_target  = 5'd0;
    vif.south_lco_rx_source  = 4'd0;
    vif.south_lco_rx_id      = 6'd0;
    vif.south_lco_rx_slot    = 4'd0;
    vif.south_lco_rx_addr    = 39'd0;
    vif.south_lco_rx_state   = 4'd0;
    vif.south_lco_rx_beat    = 2'd0;
    vif.south_lco_rx_data    = '0;
    vif.south_hint_in_valid  = 1'b0;
    vif.south_hint_in_region = 4'd0;
    vif.south_hint_in_level  = 2'd0;
    forever begin
      @(negedge vif.core_clk);
      #DRIVE_DELAY;
      step();
    end
  endtask

endclass

endpackage
