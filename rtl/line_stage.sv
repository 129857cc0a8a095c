// ----------------------------------------------------------------------------
// line_stage.sv  Line buffers, beat scheduling and castout buses
// ----------------------------------------------------------------------------
module line_stage
  import l3_lco_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   link_ready,
  input  logic [3:0]             region_id,

  // Victim data in
  input  logic                   south_victim_valid,
  input  logic [3:0]             south_victim_slot,
  input  logic [1:0]             south_victim_beat,
  input  logic [BEAT_BITS-1:0]           south_victim_data,
  output logic                   south_victim_credit,

  // Castout in
  input  logic                   south_lco_rx_valid,
  input  logic [1:0]             south_lco_rx_class,
  input  logic [2:0]             south_lco_rx_cmd,
  input  logic [3:0]             south_lco_rx_source,
  input  logic [5:0]             south_lco_rx_id,
  input  logic [3:0]             south_lco_rx_slot,
  input  logic [LINE_BITS-1:0]   south_lco_rx_addr,
  input  logic [3:0]             south_lco_rx_state,
  input  logic [1:0]             south_lco_rx_beat,
  input  logic [BEAT_BITS-1:0]           south_lco_rx_data,
  output logic [2:0]             south_lco_rx_credit,

  // Castout out
  output logic                   south_lco_tx_valid,
  output logic [1:0]             south_lco_tx_class,
  output logic [2:0]             south_lco_tx_cmd,
  output logic [4:0]             south_lco_tx_target,
  output logic [3:0]             south_lco_tx_source,
  output logic [5:0]             south_lco_tx_id,
  output logic [3:0]             south_lco_tx_slot,
  output logic [LINE_BITS-1:0]   south_lco_tx_addr,
  output logic [3:0]             south_lco_tx_state,
  output logic [1:0]             south_lco_tx_beat,
  output logic [BEAT_BITS-1:0]           south_lco_tx_data,
  input  logic [2:0]             south_lco_tx_credit,

  // Install data out
  output logic                   south_install_valid,
  output logic [SET_BITS-1:0]    south_install_set,
  output logic [3:0]             south_install_way,
  output logic [1:0]             south_install_beat,
  output logic [BEAT_BITS-1:0]           south_install_data,
  input  logic                   south_install_credit,

  // Victim queue head and the entry behind it
  output logic                   victim_head_valid,
  output logic [3:0]             victim_head_slot,
  output logic [1:0]             victim_head_beat,
  output logic                   victim_next_valid,
  output logic [3:0]             victim_next_slot,
  output logic [1:0]             victim_next_beat,
  output logic                   victim_write,

  // Received requests and responses
  output logic                   rx_req_valid,
  output logic                   rx_rsp_valid,
  output logic [2:0]             rx_cmd,
  output logic [3:0]             rx_source,
  output logic [5:0]             rx_id,
  output logic [3:0]             rx_slot,
  output logic [LINE_BITS-1:0]   rx_addr,
  input  logic                   rx_req_consumed,

  // Received data head and the entry behind it
  output logic                   data_head_valid,
  output logic [2:0]             data_head_cmd,
  output logic [3:0]             data_head_slot,
  output logic [1:0]             data_head_beat,
  output logic [3:0]             data_head_source,
  output logic [5:0]             data_head_id,
  output logic [3:0]             data_head_state,
  output logic                   data_next_valid,
  output logic [2:0]             data_next_cmd,
  output logic [3:0]             data_next_slot,
  output logic [1:0]             data_next_beat,
  output logic [3:0]             data_next_source,
  output logic [5:0]             data_next_id,
  input  logic                   data_head_keep,
  output logic                   data_write,
  output logic                   data_pop,

  // Castout tracker messages
  input  logic                   req_valid,
  input  logic [2:0]             req_cmd,
  input  logic [4:0]             req_target,
  input  logic [3:0]             req_entry,
  input  logic [3:0]             req_slot,
  input  logic [LINE_BITS-1:0]   req_addr,
  input  logic [3:0]             req_state,
  output logic                   req_grant,
  input  logic                   data_valid,
  input  logic [2:0]             data_cmd,
  input  logic [3:0]             data_entry,
  input  logic [1:0]             data_beat,
  input  logic [4:0]             data_target,
  input  logic [5:0]             data_id,
  input  logic [3:0]             data_slot,
  input  logic [LINE_BITS-1:0]   data_addr,
  input  logic [3:0]             data_state,
  output logic                   data_grant,
  input  logic                   pass_ready,
  input  logic [4:0]             pass_target,
  input  logic [3:0]             pass_slot,
  input  logic [LINE_BITS-1:0]   pass_addr,
  input  logic [3:0]             pass_state,
  output logic                   pass_grant,
  input  logic                   reinstall_valid,
  input  logic [3:0]             reinstall_entry,
  input  logic [1:0]             reinstall_beat,
  input  logic [SET_BITS-1:0]    reinstall_set,
  input  logic [3:0]             reinstall_way,
  output logic                   reinstall_grant,

  // Install tracker messages
  input  logic                   rsp_valid,
  input  logic [2:0]             rsp_cmd,
  input  logic [4:0]             rsp_target,
  input  logic [5:0]             rsp_id,
  input  logic [3:0]             rsp_slot,
  input  logic [LINE_BITS-1:0]   rsp_addr,
  output logic                   rsp_grant,
  input  logic                   wb_req_valid,
  input  logic [3:0]             wb_slot,
  input  logic [LINE_BITS-1:0]   wb_addr,
  input  logic [3:0]             wb_state,
  output logic                   wb_req_grant,
  input  logic                   wb_data_valid,
  input  logic [1:0]             wb_data_beat,
  input  logic [3:0]             wb_memory_slot,
  output logic                   wb_data_grant,
  input  logic                   install_valid,
  input  logic [3:0]             install_slot,
  input  logic [1:0]             install_beat,
  input  logic [SET_BITS-1:0]    install_set,
  input  logic [3:0]             install_way,
  output logic                   install_grant,
  input  logic [SLOTS-1:0]       slot_freed
);

  // Credit class positions as plain integers for indexing
  localparam int REQ  = 0;
  localparam int RSP  = 1;
  localparam int DATA = 2;

  // Buffer read sources of the output stages
  localparam logic [1:0] SOURCE_NONE   = 2'd0;
  localparam logic [1:0] SOURCE_OUTBUF = 2'd1;
  localparam logic [1:0] SOURCE_INBUF  = 2'd2;
  localparam logic [1:0] SOURCE_PASS   = 2'd3;

  // ==========================================================================
  // Victim data port and queue
  // ==========================================================================

  // Port registers, one for each pin, taken every cycle; a beat enters the
  // queue in the cycle after its port register, so that the valid pin drives
  // a single flop beside it rather than the enables of every entry.
  logic                 victim_port_valid;
  logic [3:0]           victim_port_slot;
  logic [1:0]           victim_port_beat;
  logic [BEAT_BITS-1:0] victim_port_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      victim_port_valid <= 1'b0;
    end else begin
      victim_port_valid <= south_victim_valid && link_ready;
    end
  end

  always_ff @(posedge clk) begin
    victim_port_slot <= south_victim_slot;
    victim_port_beat <= south_victim_beat;
    victim_port_data <= south_victim_data;
  end

  logic [5:0]           victim_head_header;
  logic [5:0]           victim_next_header;
  logic [BEAT_BITS-1:0] victim_head_data;
  logic                 victim_head_settled;

  beat_queue #(
    .HEADER_BITS (6)
  ) u_victim_queue (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_enable  (scan_en),
    .push         (victim_port_valid),
    .push_header  ({victim_port_slot, victim_port_beat}),
    .push_data    (victim_port_data),
    .pop          (victim_write),
    .head_valid   (victim_head_valid),
    .head_settled (victim_head_settled),
    .head_header  (victim_head_header),
    .next_valid   (victim_next_valid),
    .next_header  (victim_next_header),
    .head_data    (victim_head_data)
  );

  assign {victim_head_slot, victim_head_beat} = victim_head_header;
  assign {victim_next_slot, victim_next_beat} = victim_next_header;

  credit_return u_victim_credit (
    .clk        (clk),
    .rst_n      (rst_n),
    .link_ready (link_ready),
    .consumed   (victim_write),
    .credit     (south_victim_credit)
  );

  // ==========================================================================
  // Castout in port
  // ==========================================================================

  localparam int DATA_HEADER_BITS = 3 + 4 + 2 + 4 + 6 + 4;

  // Every field passes one port register beside its pin. Requests and
  // responses are used from it; data beats enter their queue in the next
  // cycle.
  logic                        rx_port_valid;
  logic                        rx_port_data_valid;
  logic [1:0]                  rx_port_class;
  logic [3:0]                  rx_port_state;
  logic [1:0]                  rx_port_beat_number;
  logic [BEAT_BITS-1:0]        rx_port_data;
  logic [DATA_HEADER_BITS-1:0] data_head_header;
  logic [DATA_HEADER_BITS-5:0] data_next_header;
  logic [BEAT_BITS-1:0]        data_head_data;
  logic                        data_head_settled;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rx_port_valid <= 1'b0;
      rx_port_data_valid  <= 1'b0;
    end else begin
      rx_port_valid <= south_lco_rx_valid && link_ready && south_lco_rx_class != CLASS_DATA;
      rx_port_data_valid  <= south_lco_rx_valid && link_ready && south_lco_rx_class == CLASS_DATA;
    end
  end

  always_ff @(posedge clk) begin
    rx_port_class <= south_lco_rx_class;
    rx_cmd        <= south_lco_rx_cmd;
    rx_source     <= south_lco_rx_source;
    rx_id         <= south_lco_rx_id;
    rx_slot       <= south_lco_rx_slot;
    rx_addr       <= south_lco_rx_addr;
    rx_port_state <= south_lco_rx_state;
    rx_port_beat_number <= south_lco_rx_beat;
    rx_port_data  <= south_lco_rx_data;
  end

  assign rx_req_valid = rx_port_valid && rx_port_class == CLASS_REQ;
  assign rx_rsp_valid = rx_port_valid && rx_port_class == CLASS_RSP;

  beat_queue #(
    .HEADER_BITS (DATA_HEADER_BITS),
    .NEXT_BITS   (DATA_HEADER_BITS - 4)
  ) u_rx_queue (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_enable  (scan_en),
    .push         (rx_port_data_valid),
    .push_header  ({rx_cmd, rx_slot, rx_port_beat_number, rx_source, rx_id, rx_port_state}),
    .push_data    (rx_port_data),
    .pop          (data_pop),
    .head_valid   (data_head_valid),
    .head_settled (data_head_settled),
    .head_header  (data_head_header),
    .next_valid   (data_next_valid),
    .next_header  (data_next_header),
    .head_data    (data_head_data)
  );

  assign {data_head_cmd, data_head_slot, data_head_beat, data_head_source, data_head_id, data_head_state} = data_head_header;
  assign {data_next_cmd, data_next_slot, data_next_beat, data_next_source, data_next_id} = data_next_header;

  // Requests are returned by the install tracker's queue, responses are
  // used at once and data when it leaves the receive queue
  credit_return u_req_credit (
    .clk        (clk),
    .rst_n      (rst_n),
    .link_ready (link_ready),
    .consumed   (rx_req_consumed),
    .credit     (south_lco_rx_credit[REQ])
  );

  credit_return u_rsp_credit (
    .clk        (clk),
    .rst_n      (rst_n),
    .link_ready (link_ready),
    .consumed   (rx_rsp_valid),
    .credit     (south_lco_rx_credit[RSP])
  );

  credit_return u_data_credit (
    .clk        (clk),
    .rst_n      (rst_n),
    .link_ready (link_ready),
    .consumed   (data_pop),
    .credit     (south_lco_rx_credit[DATA])
  );

  // ==========================================================================
  // Send credits
  // ==========================================================================

  logic [2:0][7:0] tx_credits;
  logic [2:0][7:0] tx_credit_base;
  logic [7:0]      install_credit_base;
  logic [7:0]      install_credits;
  logic [2:0]      tx_credit_port;
  logic            install_credit_port;
  logic [2:0]      tx_counted;
  logic [2:0]      tx_available;
  logic            install_available;
  logic [2:0]      tx_used;
  logic            install_used;

  // The late use only selects between two precomputed counts, and the
  // flag that credit is available is registered beside each count
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tx_credit_port      <= '0;
      install_credit_port <= 1'b0;
      tx_credits          <= '0;
      install_credits     <= '0;
      tx_counted          <= '0;
      install_available   <= 1'b0;
    end else begin
      tx_credit_port      <= link_ready ? south_lco_tx_credit : 3'd0;
      install_credit_port <= link_ready && south_install_credit;
      for (int class_index = 0; class_index < 3; class_index++) begin
        tx_credits[class_index]   <= tx_used[class_index] ? tx_credit_base[class_index] - 8'd1
                                                          : tx_credit_base[class_index];
        tx_counted[class_index]   <= tx_used[class_index] ? tx_credit_base[class_index] > 8'd1
                                                          : tx_credit_base[class_index] != '0;
      end
      install_credits   <= install_used ? install_credit_base - 8'd1 : install_credit_base;
      install_available <= install_used ? install_credit_base > 8'd1 : install_credit_base != '0;
    end
  end

  // A credit in the port register is spent in the cycle it is seen, which
  // takes a cycle off the credit loop
  always_comb begin
    for (int class_index = 0; class_index < 3; class_index++) begin
      tx_available[class_index]   = tx_counted[class_index] || tx_credit_port[class_index];
      tx_credit_base[class_index] = tx_credits[class_index] + 8'(tx_credit_port[class_index]);
    end
  end

  assign install_credit_base = install_credits + 8'(install_credit_port);

  // ==========================================================================
  // Last-beat holds
  // ==========================================================================

  // Beat 3 of an inbound line is kept in a hold register when one is free,
  // and its install or writeback read is served from there. The beat then
  // takes no buffer cycle at all, which is where the port's margin comes
  // from. A hold is freed in the cycle its beat is used, or when its slot is
  // freed without using it (a beat-0 state of I, or no way to install into).
  logic [HOLD_BEATS-1:0]                 hold_valid;
  logic [HOLD_BEATS-1:0][3:0]            hold_slot;
  logic [HOLD_BEATS-1:0][BEAT_BITS-1:0]  hold_data;
  logic [HOLD_BEATS-1:0]                 hold_pick;
  logic [HOLD_BEATS-1:0]                 hold_used;
  logic [HOLD_BEATS-1:0]                 install_hold_match;
  logic [HOLD_BEATS-1:0]                 wb_hold_match;
  logic                                  hold_take;
  logic                                  install_held;
  logic                                  wb_held;
  logic                                  install_held_grant;
  logic                                  wb_held_grant;

  always_comb begin
    hold_pick = '0;
    for (int hold = HOLD_BEATS - 1; hold >= 0; hold--) begin
      if (!hold_valid[hold]) begin
        hold_pick = HOLD_BEATS'(1) << hold;
      end
    end
    for (int hold = 0; hold < HOLD_BEATS; hold++) begin
      install_hold_match[hold] = hold_valid[hold] && hold_slot[hold] == install_slot;
      wb_hold_match[hold]      = hold_valid[hold] && hold_slot[hold] == wb_slot;
    end
  end

  assign hold_take    = data_head_keep && data_head_beat == 2'd3 && hold_pick != '0;
  assign install_held = install_beat == 2'd3 && install_hold_match != '0;
  assign wb_held      = wb_data_beat == 2'd3 && wb_hold_match != '0;

  for (genvar h = 0; h < HOLD_BEATS; h++) begin : gen_hold
    logic take_here;

    assign take_here = hold_take && hold_pick[h];

    gated_register #(
      .WIDTH (BEAT_BITS)
    ) u_hold_data (
      .clk         (clk),
      .rst_n       (rst_n),
      .test_enable (scan_en),
      .enable      (take_here),
      .d           (data_head_data),
      .q           (hold_data[h])
    );

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        hold_valid[h] <= 1'b0;
      end else if (take_here) begin
        hold_valid[h] <= 1'b1;
      end else if (hold_used[h] || slot_freed[hold_slot[h]]) begin
        hold_valid[h] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (take_here) begin
        hold_slot[h] <= data_head_slot;
      end
    end
  end

  // ==========================================================================
  // Buffer port schedule
  // ==========================================================================

  // Each buffer has one port. Victim writes, castout reads and install
  // reads of the outbound buffer take turns, and so do castout-in writes,
  // install reads and writeback reads of the inbound buffer.
  logic        send_rsp;
  logic        data_possible;
  logic        install_from_outbuf;
  logic        install_turn;
  logic [2:0]  outbuf_request;
  logic [2:0]  outbuf_pick;
  logic        outbuf_any;
  logic [1:0]  outbuf_index;
  logic [2:0]  inbuf_request;
  logic [2:0]  inbuf_pick;
  logic        inbuf_any;
  logic [1:0]  inbuf_index;
  logic        wb_data_ask;
  logic        install_ask;

  assign send_rsp      = rsp_valid && tx_available[RSP];
  assign data_possible = !send_rsp && tx_available[DATA];
  assign wb_data_ask   = wb_data_valid && data_possible && !data_valid && !pass_ready;

  assign install_from_outbuf = reinstall_valid && (!install_valid || install_turn);
  assign install_ask         = install_valid && !install_from_outbuf && install_available;

  assign outbuf_request[0] = victim_head_settled;
  assign outbuf_request[1] = data_valid && data_possible;
  assign outbuf_request[2] = install_from_outbuf && install_available;

  assign inbuf_request[0] = data_head_keep && !hold_take;
  assign inbuf_request[1] = install_ask && !install_held;
  assign inbuf_request[2] = wb_data_ask && !wb_held;

  // The first choice rotates every cycle, whoever was served, so that the
  // priority comes from a register and not from the last grant
  logic [2:0] turn;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      turn <= 3'b001;
    end else begin
      turn <= {turn[1:0], turn[2]};
    end
  end

  function automatic logic [2:0] rotate_pick(input logic [2:0] request, input logic [2:0] first);
    logic [2:0] second;
    logic [2:0] third;
    second = {first[1:0], first[2]};
    third  = {second[1:0], second[2]};
    if ((request & first) != '0) begin
      return first;
    end else if ((request & second) != '0) begin
      return second;
    end
    return request & third;
  endfunction

  assign outbuf_pick  = rotate_pick(outbuf_request, turn);
  assign inbuf_pick   = rotate_pick(inbuf_request, turn);
  assign outbuf_any   = outbuf_request != '0;
  assign inbuf_any    = inbuf_request != '0;
  assign outbuf_index = {outbuf_pick[2], outbuf_pick[1]};
  assign inbuf_index  = {inbuf_pick[2], inbuf_pick[1]};

  assign install_held_grant = install_ask && install_held;
  assign wb_held_grant      = wb_data_ask && wb_held;

  // A castout-in beat counts as taken whether it was written or held
  assign victim_write    = outbuf_pick[0];
  assign data_write      = inbuf_pick[0] || hold_take;
  assign data_pop        = data_write || (data_head_settled && !data_head_keep);
  assign reinstall_grant = outbuf_pick[2];
  assign install_grant   = inbuf_pick[1] || install_held_grant;
  assign install_used    = reinstall_grant || install_grant;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      install_turn <= 1'b0;
    end else if (install_used) begin
      install_turn <= !reinstall_grant;
    end
  end

  // ==========================================================================
  // Castout out schedule
  // ==========================================================================

  // Responses first, then data, then requests
  logic send_data;

  assign pass_grant    = victim_write && pass_ready && data_possible;
  assign data_grant    = outbuf_pick[1];
  assign wb_data_grant = inbuf_pick[2] || wb_held_grant;
  assign send_data     = pass_grant || data_grant || wb_data_grant;
  assign rsp_grant     = send_rsp;
  assign req_grant     = !send_rsp && !send_data && tx_available[REQ] && req_valid;
  assign wb_req_grant  = !send_rsp && !send_data && tx_available[REQ] && !req_valid && wb_req_valid;

  assign tx_used[REQ]  = req_grant || wb_req_grant;
  assign tx_used[RSP]  = rsp_grant;
  assign tx_used[DATA] = send_data;

  // ==========================================================================
  // Buffers
  // ==========================================================================

  logic         outbuf_enable;
  logic         outbuf_write;
  logic [5:0]   outbuf_addr;
  logic [BEAT_BITS-1:0] outbuf_read_data;
  logic         inbuf_enable;
  logic         inbuf_write;
  logic [5:0]   inbuf_addr;
  logic [BEAT_BITS-1:0] inbuf_read_data;

  assign outbuf_enable = outbuf_any;
  assign outbuf_write  = outbuf_pick[0];

  always_comb begin
    case (outbuf_index)
      2'd1:    outbuf_addr = {data_entry, data_beat};
      2'd2:    outbuf_addr = {reinstall_entry, reinstall_beat};
      default: outbuf_addr = {victim_head_slot, victim_head_beat};
    endcase
  end

  assign inbuf_enable = inbuf_any;
  assign inbuf_write  = inbuf_pick[0];

  always_comb begin
    case (inbuf_index)
      2'd1:    inbuf_addr = {install_slot, install_beat};
      2'd2:    inbuf_addr = {wb_slot, wb_data_beat};
      default: inbuf_addr = {data_head_slot, data_head_beat};
    endcase
  end

  sram_line u_obuf (
    .clk          (clk),
    .chip_enable  (outbuf_enable),
    .write_enable (outbuf_write),
    .addr         (outbuf_addr),
    .write_data   (victim_head_data),
    .read_data    (outbuf_read_data)
  );

  sram_line u_ibuf (
    .clk          (clk),
    .chip_enable  (inbuf_enable),
    .write_enable (inbuf_write),
    .addr         (inbuf_addr),
    .write_data   (data_head_data),
    .read_data    (inbuf_read_data)
  );

  // ==========================================================================
  // Castout out stage and pins
  // ==========================================================================

  // A message is chosen one cycle before it reaches the pins, so that a
  // beat read from a buffer arrives with its header
  logic                 stage_valid;
  logic [1:0]           stage_class;
  logic [2:0]           stage_cmd;
  logic [4:0]           stage_target;
  logic [5:0]           stage_id;
  logic [3:0]           stage_slot;
  logic [LINE_BITS-1:0] stage_addr;
  logic [3:0]           stage_state;
  logic [1:0]           stage_beat;
  logic [1:0]           stage_source;
  logic [HOLD_BEATS-1:0] stage_hold;
  logic [BEAT_BITS-1:0]         pass_data;
  logic [BEAT_BITS-1:0]         stage_hold_data;
  logic [BEAT_BITS-1:0]         tx_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= send_rsp || send_data || req_grant || wb_req_grant;
    end
  end

  // The grants exclude one another, so each field is an AND-OR of the
  // candidates. A writeback request and writeback data go to memory.
  logic take_rsp;
  logic take_pass;
  logic take_data;
  logic take_wb_data;
  logic take_req;
  logic take_wb_req;
  logic take_wb;

  assign take_rsp     = send_rsp;
  assign take_pass    = pass_grant;
  assign take_data    = data_grant;
  assign take_wb_data = wb_data_grant;
  assign take_req     = req_grant;
  assign take_wb_req  = wb_req_grant;
  assign take_wb      = take_wb_data || take_wb_req;

  always_ff @(posedge clk) begin
    stage_class  <= (take_rsp ? CLASS_RSP : CLASS_REQ) | (take_pass || take_data || take_wb_data ? CLASS_DATA : CLASS_REQ);
    stage_cmd    <= (take_rsp ? rsp_cmd : 3'd0) | (take_data ? data_cmd : 3'd0) | (take_req ? req_cmd : 3'd0);
    stage_target <= (take_rsp ? rsp_target : 5'd0) | (take_pass ? pass_target : 5'd0)
                  | (take_data ? data_target : 5'd0) | (take_req ? req_target : 5'd0)
                  | (take_wb ? TARGET_MEMORY : 5'd0);
    stage_id     <= (take_rsp ? rsp_id : 6'd0) | (take_pass ? {2'b00, victim_head_slot} : 6'd0)
                  | (take_data ? data_id : 6'd0) | (take_req ? {2'b00, req_entry} : 6'd0)
                  | (take_wb ? {2'b01, wb_slot} : 6'd0);
    stage_slot   <= (take_rsp ? rsp_slot : 4'd0) | (take_pass ? pass_slot : 4'd0)
                  | (take_data ? data_slot : 4'd0) | (take_req && req_cmd == REQ_RELEASE ? req_slot : 4'd0)
                  | (take_wb_data ? wb_memory_slot : 4'd0);
    stage_addr   <= (take_rsp ? rsp_addr : '0) | (take_pass ? pass_addr : '0) | (take_data ? data_addr : '0)
                  | (take_req ? req_addr : '0) | (take_wb ? wb_addr : '0);
    stage_state  <= (take_pass && victim_head_beat == 2'd0 ? pass_state : 4'd0)
                  | (take_data && data_beat == 2'd0 ? data_state : 4'd0)
                  | (take_req && req_cmd != REQ_RELEASE ? req_state : 4'd0)
                  | (take_wb_data && wb_data_beat == 2'd0 || take_wb_req ? wb_state : 4'd0);
    stage_beat   <= (take_pass ? victim_head_beat : 2'd0) | (take_data ? data_beat : 2'd0)
                  | (take_wb_data ? wb_data_beat : 2'd0);
    stage_source <= (take_pass ? SOURCE_PASS : SOURCE_NONE) | (take_data ? SOURCE_OUTBUF : SOURCE_NONE)
                  | (take_wb_data ? SOURCE_INBUF : SOURCE_NONE);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_hold <= '0;
    end else begin
      stage_hold <= wb_held_grant ? wb_hold_match : '0;
    end
  end

  always_comb begin
    stage_hold_data = '0;
    for (int hold = 0; hold < HOLD_BEATS; hold++) begin
      stage_hold_data = stage_hold_data | (hold_data[hold] & {BEAT_BITS{stage_hold[hold]}});
    end
  end

  gated_register #(
    .WIDTH (BEAT_BITS)
  ) u_pass_data (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (scan_en),
    .enable      (pass_grant),
    .d           (victim_head_data),
    .q           (pass_data)
  );

  always_comb begin
    case (stage_source)
      SOURCE_OUTBUF: tx_data = outbuf_read_data;
      SOURCE_INBUF:  tx_data = stage_hold != '0 ? stage_hold_data : inbuf_read_data;
      SOURCE_PASS:   tx_data = pass_data;
      default:       tx_data = '0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      south_lco_tx_valid <= 1'b0;
    end else begin
      south_lco_tx_valid <= stage_valid;
    end
  end

  always_ff @(posedge clk) begin
    south_lco_tx_class  <= stage_class;
    south_lco_tx_cmd    <= stage_cmd;
    south_lco_tx_target <= stage_target;
    south_lco_tx_source <= region_id;
    south_lco_tx_id     <= stage_id;
    south_lco_tx_slot   <= stage_slot;
    south_lco_tx_addr   <= stage_addr;
    south_lco_tx_state  <= stage_state;
    south_lco_tx_beat   <= stage_beat;
  end

  gated_register #(
    .WIDTH (BEAT_BITS)
  ) u_tx_data (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (scan_en),
    .enable      (stage_valid && stage_class == CLASS_DATA),
    .d           (tx_data),
    .q           (south_lco_tx_data)
  );

  // ==========================================================================
  // Install stage and pins
  // ==========================================================================

  logic                install_stage_valid;
  logic                install_stage_outbuf;
  logic [HOLD_BEATS-1:0] install_stage_hold;
  logic [BEAT_BITS-1:0]  install_hold_data;
  logic [SET_BITS-1:0] install_stage_set;
  logic [3:0]          install_stage_way;
  logic [1:0]          install_stage_beat;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      install_stage_valid <= 1'b0;
      south_install_valid <= 1'b0;
    end else begin
      install_stage_valid <= install_used;
      south_install_valid <= install_stage_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      install_stage_hold <= '0;
    end else begin
      install_stage_hold <= install_held_grant ? install_hold_match : '0;
    end
  end

  always_comb begin
    install_hold_data = '0;
    for (int hold = 0; hold < HOLD_BEATS; hold++) begin
      install_hold_data = install_hold_data | (hold_data[hold] & {BEAT_BITS{install_stage_hold[hold]}});
    end
  end

  // A hold is used once its beat has passed to the install or castout
  // stage register
  assign hold_used = install_stage_hold | stage_hold;

  always_ff @(posedge clk) begin
    install_stage_outbuf <= reinstall_grant;
    install_stage_set    <= reinstall_grant ? reinstall_set : install_set;
    install_stage_way    <= reinstall_grant ? reinstall_way : install_way;
    install_stage_beat   <= reinstall_grant ? reinstall_beat : install_beat;
    south_install_set    <= install_stage_set;
    south_install_way    <= install_stage_way;
    south_install_beat   <= install_stage_beat;
  end

  gated_register #(
    .WIDTH (BEAT_BITS)
  ) u_install_data (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (scan_en),
    .enable      (install_stage_valid),
    .d           (install_stage_outbuf ? outbuf_read_data
                  : install_stage_hold != '0 ? install_hold_data : inbuf_read_data),
    .q           (south_install_data)
  );

endmodule
