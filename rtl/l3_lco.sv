// ----------------------------------------------------------------------------
// l3_lco.sv  Directory and lateral castout unit of one L3 region
// ----------------------------------------------------------------------------
module l3_lco
  import l3_lco_pkg::*;
#(
  parameter int TRACKER_ENTRIES = 8
) (
  // ==========================================================================
  // West: clocks, resets, scan
  // ==========================================================================
  input  logic                 core_clk,
  input  logic                 ring_clk,
  input  logic                 core_rst_n,
  input  logic                 ring_rst_n,
  input  logic                 scan_en,
  input  logic                 scan_mode,
  input  logic [16:0]          scan_in,
  output logic [16:0]          scan_out,

  // ==========================================================================
  // West: register ring (ring_clk)
  // ==========================================================================
  input  logic                 ring_in_valid,
  input  logic                 ring_in_response,
  input  logic                 ring_in_write,
  input  logic                 ring_in_error,
  input  logic [3:0]           ring_in_hop,
  input  logic [7:0]           ring_in_addr,
  input  logic [31:0]          ring_in_data,
  output logic                 ring_out_valid,
  output logic                 ring_out_response,
  output logic                 ring_out_write,
  output logic                 ring_out_error,
  output logic [3:0]           ring_out_hop,
  output logic [7:0]           ring_out_addr,
  output logic [31:0]          ring_out_data,

  // ==========================================================================
  // North: core L2 requests and responses
  // ==========================================================================
  input  logic                 north_req_valid,
  output logic                 north_req_ready,
  input  logic [1:0]           north_req_cmd,
  input  logic [5:0]           north_req_id,
  input  logic [45:0]          north_req_addr,
  input  logic [3:0]           north_req_state,
  output logic                 north_resp_valid,
  input  logic                 north_resp_ready,
  output logic [5:0]           north_resp_id,
  output logic [2:0]           north_resp_result,
  output logic [3:0]           north_resp_way,
  output logic [3:0]           north_resp_state,

  // ==========================================================================
  // South: link state
  // ==========================================================================
  output logic                 south_link_ready,

  // ==========================================================================
  // South: snoop in, snoop response out
  // ==========================================================================
  input  logic                 south_snoop_valid,
  input  logic [1:0]           south_snoop_type,
  input  logic [5:0]           south_snoop_id,
  input  logic [38:0]          south_snoop_addr,
  output logic                 south_snoop_credit,
  output logic                 south_snoop_resp_valid,
  output logic [5:0]           south_snoop_resp_id,
  output logic [2:0]           south_snoop_resp_result,
  output logic [3:0]           south_snoop_resp_way,

  // ==========================================================================
  // South: victim read requests to the data array
  // ==========================================================================
  output logic                 south_array_valid,
  output logic [10:0]          south_array_set,
  output logic [3:0]           south_array_way,
  output logic [3:0]           south_array_slot,
  input  logic                 south_array_credit,

  // ==========================================================================
  // South: victim data in (from the data array)
  // ==========================================================================
  input  logic                 south_victim_valid,
  input  logic [3:0]           south_victim_slot,
  input  logic [1:0]           south_victim_beat,
  input  logic [255:0]         south_victim_data,
  output logic                 south_victim_credit,

  // ==========================================================================
  // South: install data out (to the data array)
  // ==========================================================================
  output logic                 south_install_valid,
  output logic [10:0]          south_install_set,
  output logic [3:0]           south_install_way,
  output logic [1:0]           south_install_beat,
  output logic [255:0]         south_install_data,
  input  logic                 south_install_credit,

  // ==========================================================================
  // South: lateral castout out
  // ==========================================================================
  output logic                 south_lco_tx_valid,
  output logic [1:0]           south_lco_tx_class,
  output logic [2:0]           south_lco_tx_cmd,
  output logic [4:0]           south_lco_tx_target,
  output logic [3:0]           south_lco_tx_source,
  output logic [5:0]           south_lco_tx_id,
  output logic [3:0]           south_lco_tx_slot,
  output logic [38:0]          south_lco_tx_addr,
  output logic [3:0]           south_lco_tx_state,
  output logic [1:0]           south_lco_tx_beat,
  output logic [255:0]         south_lco_tx_data,
  input  logic [2:0]           south_lco_tx_credit,

  // ==========================================================================
  // South: lateral castout in
  // ==========================================================================
  input  logic                 south_lco_rx_valid,
  input  logic [1:0]           south_lco_rx_class,
  input  logic [2:0]           south_lco_rx_cmd,
  input  logic [4:0]           south_lco_rx_target,
  input  logic [3:0]           south_lco_rx_source,
  input  logic [5:0]           south_lco_rx_id,
  input  logic [3:0]           south_lco_rx_slot,
  input  logic [38:0]          south_lco_rx_addr,
  input  logic [3:0]           south_lco_rx_state,
  input  logic [1:0]           south_lco_rx_beat,
  input  logic [255:0]         south_lco_rx_data,
  output logic [2:0]           south_lco_rx_credit,

  // ==========================================================================
  // South: capacity hints
  // ==========================================================================
  input  logic                 south_hint_in_valid,
  input  logic [3:0]           south_hint_in_region,
  input  logic [1:0]           south_hint_in_level,
  output logic                 south_hint_out_valid,
  output logic [1:0]           south_hint_out_level
);

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic rst_n;
  logic ring_reset_n;

  reset_sync u_core_reset (
    .clk         (core_clk),
    .rst_async_n (core_rst_n),
    .scan_mode   (scan_mode),
    .rst_sync_n  (rst_n)
  );

  reset_sync u_ring_reset (
    .clk         (ring_clk),
    .rst_async_n (ring_rst_n),
    .scan_mode   (scan_mode),
    .rst_sync_n  (ring_reset_n)
  );

  // Chains are stitched after placement
  assign scan_out = '0;

  // ==========================================================================
  // Register ring
  // ==========================================================================

  logic [3:0]   region_id;
  logic         lco_tx_enable;
  logic         lco_rx_enable;
  logic [15:0]  peer_mask;
  logic [15:0]  way_disable;
  logic [7:0]   age_period;
  logic [1:0]   age_threshold;
  logic [15:0]  err_inject_ways;
  logic [5:0]   err_inject_bit0;
  logic [5:0]   err_inject_bit1;
  logic         err_inject_double;
  logic         err_inject_armed;
  logic         err_inject_done;
  logic [15:0]  way_disable_set;
  logic         ecc_corrected;
  logic         ecc_uncorrectable;
  logic         init_done;
  logic [4:0]   castout_busy;
  logic [4:0]   install_busy;

  ring_node u_ring (
    .ring_clk          (ring_clk),
    .ring_rst_n        (ring_reset_n),
    .core_clk          (core_clk),
    .core_rst_n        (rst_n),
    .ring_in_valid     (ring_in_valid),
    .ring_in_response  (ring_in_response),
    .ring_in_write     (ring_in_write),
    .ring_in_error     (ring_in_error),
    .ring_in_hop       (ring_in_hop),
    .ring_in_addr      (ring_in_addr),
    .ring_in_data      (ring_in_data),
    .ring_out_valid    (ring_out_valid),
    .ring_out_response (ring_out_response),
    .ring_out_write    (ring_out_write),
    .ring_out_error    (ring_out_error),
    .ring_out_hop      (ring_out_hop),
    .ring_out_addr     (ring_out_addr),
    .ring_out_data     (ring_out_data),
    .region_id         (region_id),
    .lco_tx_enable     (lco_tx_enable),
    .lco_rx_enable     (lco_rx_enable),
    .peer_mask         (peer_mask),
    .way_disable       (way_disable),
    .age_period        (age_period),
    .age_threshold     (age_threshold),
    .err_inject_ways   (err_inject_ways),
    .err_inject_bit0   (err_inject_bit0),
    .err_inject_bit1   (err_inject_bit1),
    .err_inject_double (err_inject_double),
    .err_inject_armed  (err_inject_armed),
    .err_inject_done   (err_inject_done),
    .way_disable_set   (way_disable_set),
    .ecc_corrected     (ecc_corrected),
    .ecc_uncorrectable (ecc_uncorrectable),
    .init_done         (init_done),
    .castout_busy      (castout_busy),
    .install_busy      (install_busy)
  );

  // ==========================================================================
  // Link state
  // ==========================================================================

  logic link_ready;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      link_ready <= 1'b0;
    end else begin
      link_ready <= init_done;
    end
  end

  assign south_link_ready = link_ready;

  // ==========================================================================
  // Snoop port
  // ==========================================================================

  localparam int SNOOP_BITS = 2 + 6 + LINE_BITS;

  logic                  snoop_valid;
  logic [SNOOP_BITS-1:0] snoop_head;
  logic [1:0]            snoop_type;
  logic [5:0]            snoop_id;
  logic [LINE_BITS-1:0]  snoop_addr;
  logic                  snoop_grant;
  logic                  snoop_port_valid;
  logic [SNOOP_BITS-1:0] snoop_port_data;
  logic                  snoop_queue_valid;
  logic [SNOOP_BITS-1:0] snoop_queue_head;

  // Stage P: one register for each pin. The fields are taken every cycle,
  // so that each pin drives a single flop beside it and the valid pin no
  // enable tree.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      snoop_port_valid <= 1'b0;
    end else begin
      snoop_port_valid <= south_snoop_valid && link_ready;
    end
  end

  always_ff @(posedge core_clk) begin
    snoop_port_data <= {south_snoop_type, south_snoop_id, south_snoop_addr};
  end

  // A snoop in the port register that is not granted in its cycle A moves
  // on into the queue. Snoops in the queue are older, so the queue's head
  // goes first; the port register is the head only when the queue is empty.
  small_fifo #(
    .WIDTH (SNOOP_BITS),
    .DEPTH (4)
  ) u_snoop_queue (
    .clk        (core_clk),
    .rst_n      (rst_n),
    .push       (snoop_port_valid && (snoop_queue_valid || !snoop_grant)),
    .push_data  (snoop_port_data),
    .pop        (snoop_grant),
    .head_valid (snoop_queue_valid),
    .head_data  (snoop_queue_head)
  );

  assign snoop_valid = snoop_queue_valid || snoop_port_valid;
  assign snoop_head  = snoop_queue_valid ? snoop_queue_head : snoop_port_data;

  assign {snoop_type, snoop_id, snoop_addr} = snoop_head;

  credit_return u_snoop_credit (
    .clk        (core_clk),
    .rst_n      (rst_n),
    .link_ready (link_ready),
    .consumed   (snoop_grant),
    .credit     (south_snoop_credit)
  );

  // ==========================================================================
  // North request port
  // ==========================================================================

  localparam int CORE_BITS = 2 + 6 + LINE_BITS + 4;

  logic                  core_push;
  logic                  core_valid;
  logic [CORE_BITS-1:0]  core_head;
  logic [1:0]            core_cmd;
  logic [5:0]            core_id;
  logic [LINE_BITS-1:0]  core_addr;
  logic [3:0]            core_state;
  logic                  core_grant;
  logic [1:0]            core_count;
  logic [1:0]            core_count_next;
  logic                  response_full_next;

  assign core_push = north_req_valid && north_req_ready;

  small_fifo #(
    .WIDTH (CORE_BITS),
    .DEPTH (2)
  ) u_core_queue (
    .clk        (core_clk),
    .rst_n      (rst_n),
    .push       (core_push),
    .push_data  ({north_req_cmd, north_req_id, north_req_addr[45:7], north_req_state}),
    .pop        (core_grant),
    .head_valid (core_valid),
    .head_data  (core_head)
  );

  assign {core_cmd, core_id, core_addr, core_state} = core_head;

  // Ready is registered, so it promises room for one more request
  assign core_count_next = core_count + 2'(core_push) - 2'(core_grant);

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      core_count      <= '0;
      north_req_ready <= 1'b0;
    end else begin
      core_count      <= core_count_next;
      north_req_ready <= init_done && core_count_next < 2'd2 && !response_full_next;
    end
  end

  // ==========================================================================
  // Capacity hints and credits in
  // ==========================================================================

  logic        hint_valid;
  logic [3:0]  hint_region;
  logic [1:0]  hint_level;
  logic        array_credit;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      hint_valid   <= 1'b0;
      array_credit <= 1'b0;
    end else begin
      hint_valid   <= south_hint_in_valid && link_ready;
      array_credit <= south_array_credit && link_ready;
    end
  end

  always_ff @(posedge core_clk) begin
    hint_region <= south_hint_in_region;
    hint_level  <= south_hint_in_level;
  end

  // ==========================================================================
  // Arbiter
  // ==========================================================================

  logic                                  install_valid;
  logic [3:0]                            install_slot;
  logic [LINE_BITS-1:0]                  install_addr;
  logic [3:0]                            install_state;
  logic                                  install_grant;
  logic                                  reinstall_valid;
  logic [3:0]                            reinstall_entry;
  logic [LINE_BITS-1:0]                  reinstall_addr;
  logic                                  reinstall_grant;
  logic                                  write_valid;
  logic [3:0]                            write_way;
  logic [3:0]                            write_state;
  logic [LINE_BITS-1:0]                  write_addr;
  logic [6:0]                            write_check;
  logic [6:0]                            grant_check;
  logic                                  write_grant;
  logic                                  write_return;
  logic                                  entry_release;
  logic                                  core_resp_valid;
  logic [MAX_ENTRIES-1:0][LINE_BITS-1:0] entry_addr;
  logic [MAX_ENTRIES-1:0]                entry_live;
  logic [MAX_ENTRIES-1:0]                entry_held;
  logic [MAX_ENTRIES-1:0]                entry_freed;
  logic                                  alloc_valid;
  logic [SLOTS-1:0][LINE_BITS-1:0]       slot_addr;
  logic [SLOTS-1:0]                      slot_busy;
  dir_op_t                               grant_op;
  logic [MAX_ENTRIES-1:0]                grant_entry_match;
  logic [SLOTS-1:0]                      grant_slot_match;

  dir_arbiter #(
    .TRACKER_ENTRIES (TRACKER_ENTRIES)
  ) u_arb (
    .clk                 (core_clk),
    .rst_n               (rst_n),
    .enable              (link_ready),
    .age_period          (age_period),
    .age_threshold       (age_threshold),
    .snoop_valid         (snoop_valid),
    .snoop_type          (snoop_type),
    .snoop_id            (snoop_id),
    .snoop_addr          (snoop_addr),
    .core_valid          (core_valid),
    .core_cmd            (core_cmd),
    .core_id             (core_id),
    .core_addr           (core_addr),
    .core_state          (core_state),
    .install_valid       (install_valid),
    .install_slot        (install_slot),
    .install_addr        (install_addr),
    .install_state       (install_state),
    .reinstall_valid     (reinstall_valid),
    .reinstall_entry     (reinstall_entry),
    .reinstall_addr      (reinstall_addr),
    .write_valid         (write_valid),
    .write_way           (write_way),
    .write_state         (write_state),
    .write_addr          (write_addr),
    .write_check         (write_check),
    .snoop_grant         (snoop_grant),
    .core_grant          (core_grant),
    .install_grant       (install_grant),
    .reinstall_grant     (reinstall_grant),
    .write_grant         (write_grant),
    .entry_freed         (entry_freed),
    .entry_release       (entry_release),
    .entry_allocated     (alloc_valid),
    .write_return        (write_return),
    .response_taken      (north_resp_valid && north_resp_ready),
    .entry_addr          (entry_addr),
    .entry_live          (entry_live),
    .slot_addr           (slot_addr),
    .slot_busy           (slot_busy),
    .grant_op            (grant_op),
    .grant_check         (grant_check),
    .grant_entry_match   (grant_entry_match),
    .grant_slot_match    (grant_slot_match)
  );

  // ==========================================================================
  // Directory pipeline
  // ==========================================================================

  logic [MAX_ENTRIES-1:0]                entry_data_left;
  logic [MAX_ENTRIES-1:0]                entry_cancelled;
  logic [MAX_ENTRIES-1:0][3:0]           entry_state;
  logic [MAX_ENTRIES-1:0][SET_BITS-1:0]  entry_set;
  logic [MAX_ENTRIES-1:0][15:0]          entry_busy_ways;
  logic [MAX_ENTRIES-1:0]                entry_read_issued;
  logic [3:0]                            entry_next;
  logic [SLOTS-1:0]                      slot_owner;
  logic [SLOTS-1:0]                      slot_writing;
  logic [SLOTS-1:0][3:0]                 slot_way;
  logic [SLOTS-1:0][SET_BITS-1:0]        slot_set;
  logic [SLOTS-1:0]                      slot_freed;
  logic                                  peer_valid;
  logic [3:0]                            peer_region;
  logic                                  peer_taken;
  logic [MAX_ENTRIES-1:0]                alloc_entries;
  logic [LINE_BITS-1:0]                  alloc_addr;
  logic [3:0]                            alloc_way;
  logic [3:0]                            alloc_state;
  logic [4:0]                            alloc_target;
  logic [MAX_ENTRIES-1:0]                snoop_update_entries;
  logic [3:0]                            snoop_update_state;
  logic                                  snoop_data_valid;
  logic [5:0]                            snoop_data_id;
  logic [MAX_ENTRIES-1:0]                cancel_entries;
  logic                                  install_result_valid;
  logic                                  reinstall_result_valid;
  logic [15:0]                           result_sources;
  logic [MAX_ENTRIES-1:0]                reinstall_copies;
  logic [MAX_ENTRIES-1:0]                reinstall_to_memory;
  logic [MAX_ENTRIES-1:0]                reinstall_ends;
  logic [SLOTS-1:0]                      install_copies;
  logic [SLOTS-1:0]                      install_drops;
  logic [1:0]                            result_outcome;
  logic [3:0]                            result_source;
  logic [SET_BITS-1:0]                   result_set;
  logic [3:0]                            result_way;
  logic                                  result_wait;
  logic [3:0]                            result_wait_entry;
  logic [MAX_ENTRIES-1:0]                decide_entry_match;
  logic [MAX_ENTRIES-1:0]                coming_entry_match;
  logic                                  snoop_resp_valid;
  logic [5:0]                            snoop_resp_id;
  logic [2:0]                            snoop_resp_result;
  logic [3:0]                            snoop_resp_way;
  logic [5:0]                            core_resp_id;
  logic [2:0]                            core_resp_result;
  logic [3:0]                            core_resp_way;
  logic [3:0]                            core_resp_state;
  logic                                  core_resp_wait;
  logic [3:0]                            core_resp_wait_entry;
  logic [SLOTS-1:0]                      install_hold;
  logic [MAX_ENTRIES-1:0]                reinstall_hold;
  logic [15:0]                           ecc_corrected_ways;
  logic [15:0]                           ecc_uncorrectable_ways;

  dir_pipeline #(
    .TRACKER_ENTRIES (TRACKER_ENTRIES)
  ) u_pipe (
    .clk                    (core_clk),
    .rst_n                  (rst_n),
    .init_done              (init_done),
    .way_disable            (way_disable),
    .lco_tx_enable          (lco_tx_enable),
    .err_inject_ways        (err_inject_ways),
    .err_inject_bit0        (err_inject_bit0),
    .err_inject_bit1        (err_inject_bit1),
    .err_inject_double      (err_inject_double),
    .err_inject_armed       (err_inject_armed),
    .err_inject_done        (err_inject_done),
    .grant_op               (grant_op),
    .grant_entry_match      (grant_entry_match),
    .grant_slot_match       (grant_slot_match),
    .write_head_valid       (write_valid),
    .write_head_way         (write_way),
    .write_head_state       (write_state),
    .write_head_addr        (write_addr),
    .write_head_check       (write_check),
    .grant_check            (grant_check),
    .write_grant            (write_grant),
    .write_return           (write_return),
    .entry_live             (entry_live),
    .entry_held             (entry_held),
    .entry_data_left        (entry_data_left),
    .entry_cancelled        (entry_cancelled),
    .entry_state            (entry_state),
    .entry_set              (entry_set),
    .entry_busy_ways        (entry_busy_ways),
    .entry_freed            (entry_freed),
    .entry_next             (entry_next),
    .slot_busy              (slot_busy),
    .slot_owner             (slot_owner),
    .slot_writing           (slot_writing),
    .slot_way               (slot_way),
    .slot_set               (slot_set),
    .slot_freed             (slot_freed),
    .peer_valid             (peer_valid),
    .peer_region            (peer_region),
    .peer_taken             (peer_taken),
    .alloc_valid            (alloc_valid),
    .alloc_entries          (alloc_entries),
    .alloc_addr             (alloc_addr),
    .alloc_way              (alloc_way),
    .alloc_state            (alloc_state),
    .alloc_target           (alloc_target),
    .snoop_update_entries   (snoop_update_entries),
    .snoop_update_state     (snoop_update_state),
    .snoop_data_valid       (snoop_data_valid),
    .snoop_data_id          (snoop_data_id),
    .cancel_entries         (cancel_entries),
    .install_result_valid   (install_result_valid),
    .reinstall_result_valid (reinstall_result_valid),
    .result_sources         (result_sources),
    .reinstall_copies       (reinstall_copies),
    .reinstall_to_memory    (reinstall_to_memory),
    .reinstall_ends         (reinstall_ends),
    .install_copies         (install_copies),
    .install_drops          (install_drops),
    .result_outcome         (result_outcome),
    .result_source          (result_source),
    .result_set             (result_set),
    .result_way             (result_way),
    .result_wait            (result_wait),
    .result_wait_entry      (result_wait_entry),
    .decide_entry_match     (decide_entry_match),
    .coming_entry_match    (coming_entry_match),
    .entry_release          (entry_release),
    .snoop_resp_valid       (snoop_resp_valid),
    .snoop_resp_id          (snoop_resp_id),
    .snoop_resp_result      (snoop_resp_result),
    .snoop_resp_way         (snoop_resp_way),
    .core_resp_valid        (core_resp_valid),
    .core_resp_id           (core_resp_id),
    .core_resp_result       (core_resp_result),
    .core_resp_way          (core_resp_way),
    .core_resp_state        (core_resp_state),
    .core_resp_wait         (core_resp_wait),
    .core_resp_wait_entry   (core_resp_wait_entry),
    .way_disable_set        (way_disable_set),
    .ecc_corrected_ways     (ecc_corrected_ways),
    .ecc_uncorrectable_ways (ecc_uncorrectable_ways)
  );

  // ==========================================================================
  // Castout target
  // ==========================================================================

  logic       outcome_valid;
  logic [3:0] outcome_region;
  logic       outcome_accept;

  peer_select u_peer (
    .clk            (core_clk),
    .rst_n          (rst_n),
    .region_id      (region_id),
    .peer_mask      (peer_mask),
    .hint_valid     (hint_valid),
    .hint_region    (hint_region),
    .hint_level     (hint_level),
    .outcome_valid  (outcome_valid),
    .outcome_region (outcome_region),
    .outcome_accept (outcome_accept),
    .choice_taken   (peer_taken),
    .choice_valid   (peer_valid),
    .choice_region  (peer_region)
  );

  // ==========================================================================
  // Castout entries
  // ==========================================================================

  logic                  victim_head_valid;
  logic [3:0]            victim_head_slot;
  logic [1:0]            victim_head_beat;
  logic                  victim_next_valid;
  logic [3:0]            victim_next_slot;
  logic [1:0]            victim_next_beat;
  logic                  victim_write;
  logic                  pass_ready;
  logic [4:0]            pass_target;
  logic [3:0]            pass_slot;
  logic [LINE_BITS-1:0]  pass_addr;
  logic [3:0]            pass_state;
  logic                  pass_grant;
  logic                  req_valid;
  logic [2:0]            req_cmd;
  logic [4:0]            req_target;
  logic [3:0]            req_entry;
  logic [3:0]            req_slot;
  logic [LINE_BITS-1:0]  req_addr;
  logic [3:0]            req_state;
  logic                  req_grant;
  logic                  data_valid;
  logic [2:0]            data_cmd;
  logic [3:0]            data_entry;
  logic [1:0]            data_beat;
  logic [4:0]            data_target;
  logic [5:0]            data_id;
  logic [3:0]            data_slot;
  logic [LINE_BITS-1:0]  data_addr;
  logic [3:0]            data_state;
  logic                  data_grant;
  logic                  copy_valid;
  logic [3:0]            copy_entry;
  logic [1:0]            copy_beat;
  logic [SET_BITS-1:0]   copy_set;
  logic [3:0]            copy_way;
  logic                  copy_grant;
  logic                  rx_req_valid;
  logic                  rx_rsp_valid;
  logic [2:0]            rx_cmd;
  logic [3:0]            rx_source;
  logic [5:0]            rx_id;
  logic [3:0]            rx_slot;
  logic [LINE_BITS-1:0]  rx_addr;
  logic [4:0]            entry_busy_count;

  castout_tracker #(
    .TRACKER_ENTRIES (TRACKER_ENTRIES)
  ) u_castout (
    .clk                (core_clk),
    .rst_n              (rst_n),
    .alloc_valid        (alloc_valid),
    .alloc_entries      (alloc_entries),
    .alloc_addr         (alloc_addr),
    .alloc_way          (alloc_way),
    .alloc_state        (alloc_state),
    .alloc_target       (alloc_target),
    .entry_next         (entry_next),
    .busy_count         (entry_busy_count),
    .snoop_update_entries (snoop_update_entries),
    .snoop_update_state (snoop_update_state),
    .snoop_data_valid   (snoop_data_valid),
    .snoop_data_id      (snoop_data_id),
    .cancel_entries     (cancel_entries),
    .result_valid       (reinstall_result_valid),
    .result_sources     (result_sources),
    .result_copies      (reinstall_copies),
    .result_to_memory   (reinstall_to_memory),
    .result_ends        (reinstall_ends),
    .result_outcome     (result_outcome),
    .result_way         (result_way),
    .result_wait        (result_wait),
    .result_wait_entry  (result_wait_entry),
    .copy_hold          (reinstall_hold),
    .decide_entry_match (decide_entry_match),
    .coming_entry_match (coming_entry_match),
    .entry_addr         (entry_addr),
    .entry_set          (entry_set),
    .entry_live         (entry_live),
    .entry_held         (entry_held),
    .entry_data_left    (entry_data_left),
    .entry_cancelled    (entry_cancelled),
    .entry_state        (entry_state),
    .entry_busy_ways    (entry_busy_ways),
    .entry_freed        (entry_freed),
    .entry_read_issued  (entry_read_issued),
    .reinstall_valid    (reinstall_valid),
    .reinstall_entry    (reinstall_entry),
    .reinstall_addr     (reinstall_addr),
    .reinstall_grant    (reinstall_grant),
    .south_array_valid  (south_array_valid),
    .south_array_set    (south_array_set),
    .south_array_way    (south_array_way),
    .south_array_slot   (south_array_slot),
    .array_credit       (array_credit),
    .victim_head_valid  (victim_head_valid),
    .victim_head_slot   (victim_head_slot),
    .victim_head_beat   (victim_head_beat),
    .victim_next_valid  (victim_next_valid),
    .victim_next_slot   (victim_next_slot),
    .victim_next_beat   (victim_next_beat),
    .victim_write       (victim_write),
    .pass_ready         (pass_ready),
    .pass_target        (pass_target),
    .pass_slot          (pass_slot),
    .pass_addr          (pass_addr),
    .pass_state         (pass_state),
    .pass_grant         (pass_grant),
    .req_valid          (req_valid),
    .req_cmd            (req_cmd),
    .req_target         (req_target),
    .req_entry          (req_entry),
    .req_slot           (req_slot),
    .req_addr           (req_addr),
    .req_state          (req_state),
    .req_grant          (req_grant),
    .data_valid         (data_valid),
    .data_cmd           (data_cmd),
    .data_entry         (data_entry),
    .data_beat          (data_beat),
    .data_target        (data_target),
    .data_id            (data_id),
    .data_slot          (data_slot),
    .data_addr          (data_addr),
    .data_state         (data_state),
    .data_grant         (data_grant),
    .install_valid      (copy_valid),
    .install_entry      (copy_entry),
    .install_beat       (copy_beat),
    .install_set        (copy_set),
    .install_way        (copy_way),
    .install_grant      (copy_grant),
    .rsp_valid          (rx_rsp_valid),
    .rsp_cmd            (rx_cmd),
    .rsp_id             (rx_id),
    .rsp_slot           (rx_slot),
    .rsp_addr           (rx_addr),
    .outcome_valid      (outcome_valid),
    .outcome_region     (outcome_region),
    .outcome_accept     (outcome_accept)
  );

  assign castout_busy = entry_busy_count;

  // ==========================================================================
  // Inbound slots
  // ==========================================================================

  logic                  rx_req_consumed;
  logic                  data_head_valid;
  logic [2:0]            data_head_cmd;
  logic [3:0]            data_head_slot;
  logic [1:0]            data_head_beat;
  logic [3:0]            data_head_source;
  logic [5:0]            data_head_id;
  logic [3:0]            data_head_state;
  logic                  data_next_valid;
  logic [2:0]            data_next_cmd;
  logic [3:0]            data_next_slot;
  logic [1:0]            data_next_beat;
  logic [3:0]            data_next_source;
  logic [5:0]            data_next_id;
  logic                  data_head_keep;
  logic                  data_write;
  logic                  data_pop;
  logic                  rsp_valid;
  logic [2:0]            rsp_cmd;
  logic [4:0]            rsp_target;
  logic [5:0]            rsp_id;
  logic [3:0]            rsp_slot;
  logic [LINE_BITS-1:0]  rsp_addr;
  logic                  rsp_grant;
  logic                  wb_req_valid;
  logic [3:0]            wb_slot;
  logic [LINE_BITS-1:0]  wb_addr;
  logic [3:0]            wb_state;
  logic                  wb_req_grant;
  logic                  wb_data_valid;
  logic [1:0]            wb_data_beat;
  logic [3:0]            wb_memory_slot;
  logic                  wb_data_grant;
  logic                  slot_copy_valid;
  logic [3:0]            slot_copy_slot;
  logic [1:0]            slot_copy_beat;
  logic [SET_BITS-1:0]   slot_copy_set;
  logic [3:0]            slot_copy_way;
  logic                  slot_copy_grant;

  install_tracker u_install (
    .clk                  (core_clk),
    .rst_n                (rst_n),
    .link_ready           (link_ready),
    .region_id            (region_id),
    .lco_rx_enable        (lco_rx_enable),
    .rx_req_valid         (rx_req_valid),
    .rx_req_cmd           (rx_cmd),
    .rx_req_source        (rx_source),
    .rx_req_id            (rx_id),
    .rx_req_slot          (rx_slot),
    .rx_req_addr          (rx_addr),
    .rx_req_consumed      (rx_req_consumed),
    .data_head_valid      (data_head_valid),
    .data_head_cmd        (data_head_cmd),
    .data_head_slot       (data_head_slot),
    .data_head_beat       (data_head_beat),
    .data_head_source     (data_head_source),
    .data_head_id         (data_head_id),
    .data_head_state      (data_head_state),
    .data_next_valid      (data_next_valid),
    .data_next_cmd        (data_next_cmd),
    .data_next_slot       (data_next_slot),
    .data_next_beat       (data_next_beat),
    .data_next_source     (data_next_source),
    .data_next_id         (data_next_id),
    .data_head_keep       (data_head_keep),
    .data_write           (data_write),
    .data_pop             (data_pop),
    .rsp_valid            (rx_rsp_valid),
    .rsp_cmd              (rx_cmd),
    .rsp_id               (rx_id),
    .rsp_slot             (rx_slot),
    .rsp_addr             (rx_addr),
    .install_valid        (install_valid),
    .install_slot         (install_slot),
    .install_addr         (install_addr),
    .install_state        (install_state),
    .install_grant        (install_grant),
    .result_valid         (install_result_valid),
    .result_sources       (result_sources),
    .result_copies        (install_copies),
    .result_drops         (install_drops),
    .result_outcome       (result_outcome),
    .result_way           (result_way),
    .result_wait          (result_wait),
    .result_wait_entry    (result_wait_entry),
    .copy_hold            (install_hold),
    .entry_read_issued    (entry_read_issued),
    .slot_addr            (slot_addr),
    .slot_set             (slot_set),
    .slot_busy            (slot_busy),
    .slot_owner           (slot_owner),
    .slot_writing         (slot_writing),
    .slot_way             (slot_way),
    .slot_freed           (slot_freed),
    .rsp_out_valid        (rsp_valid),
    .rsp_out_cmd          (rsp_cmd),
    .rsp_out_target       (rsp_target),
    .rsp_out_id           (rsp_id),
    .rsp_out_slot         (rsp_slot),
    .rsp_out_addr         (rsp_addr),
    .rsp_out_grant        (rsp_grant),
    .wb_req_valid         (wb_req_valid),
    .wb_slot              (wb_slot),
    .wb_addr              (wb_addr),
    .wb_state             (wb_state),
    .wb_req_grant         (wb_req_grant),
    .wb_data_valid        (wb_data_valid),
    .wb_data_beat         (wb_data_beat),
    .wb_memory_slot       (wb_memory_slot),
    .wb_data_grant        (wb_data_grant),
    .copy_valid           (slot_copy_valid),
    .copy_slot            (slot_copy_slot),
    .copy_beat            (slot_copy_beat),
    .copy_set             (slot_copy_set),
    .copy_way             (slot_copy_way),
    .copy_grant           (slot_copy_grant),
    .south_hint_out_valid (south_hint_out_valid),
    .south_hint_out_level (south_hint_out_level),
    .busy_count           (install_busy)
  );

  // ==========================================================================
  // Line staging
  // ==========================================================================

  line_stage u_stage (
    .clk                  (core_clk),
    .rst_n                (rst_n),
    .scan_en              (scan_en),
    .link_ready           (link_ready),
    .region_id            (region_id),
    .south_victim_valid   (south_victim_valid),
    .south_victim_slot    (south_victim_slot),
    .south_victim_beat    (south_victim_beat),
    .south_victim_data    (south_victim_data),
    .south_victim_credit  (south_victim_credit),
    .south_lco_rx_valid   (south_lco_rx_valid),
    .south_lco_rx_class   (south_lco_rx_class),
    .south_lco_rx_cmd     (south_lco_rx_cmd),
    .south_lco_rx_source  (south_lco_rx_source),
    .south_lco_rx_id      (south_lco_rx_id),
    .south_lco_rx_slot    (south_lco_rx_slot),
    .south_lco_rx_addr    (south_lco_rx_addr),
    .south_lco_rx_state   (south_lco_rx_state),
    .south_lco_rx_beat    (south_lco_rx_beat),
    .south_lco_rx_data    (south_lco_rx_data),
    .south_lco_rx_credit  (south_lco_rx_credit),
    .south_lco_tx_valid   (south_lco_tx_valid),
    .south_lco_tx_class   (south_lco_tx_class),
    .south_lco_tx_cmd     (south_lco_tx_cmd),
    .south_lco_tx_target  (south_lco_tx_target),
    .south_lco_tx_source  (south_lco_tx_source),
    .south_lco_tx_id      (south_lco_tx_id),
    .south_lco_tx_slot    (south_lco_tx_slot),
    .south_lco_tx_addr    (south_lco_tx_addr),
    .south_lco_tx_state   (south_lco_tx_state),
    .south_lco_tx_beat    (south_lco_tx_beat),
    .south_lco_tx_data    (south_lco_tx_data),
    .south_lco_tx_credit  (south_lco_tx_credit),
    .south_install_valid  (south_install_valid),
    .south_install_set    (south_install_set),
    .south_install_way    (south_install_way),
    .south_install_beat   (south_install_beat),
    .south_install_data   (south_install_data),
    .south_install_credit (south_install_credit),
    .victim_head_valid    (victim_head_valid),
    .victim_head_slot     (victim_head_slot),
    .victim_head_beat     (victim_head_beat),
    .victim_next_valid    (victim_next_valid),
    .victim_next_slot     (victim_next_slot),
    .victim_next_beat     (victim_next_beat),
    .victim_write         (victim_write),
    .rx_req_valid         (rx_req_valid),
    .rx_rsp_valid         (rx_rsp_valid),
    .rx_cmd               (rx_cmd),
    .rx_source            (rx_source),
    .rx_id                (rx_id),
    .rx_slot              (rx_slot),
    .rx_addr              (rx_addr),
    .rx_req_consumed      (rx_req_consumed),
    .data_head_valid      (data_head_valid),
    .data_head_cmd        (data_head_cmd),
    .data_head_slot       (data_head_slot),
    .data_head_beat       (data_head_beat),
    .data_head_source     (data_head_source),
    .data_head_id         (data_head_id),
    .data_head_state      (data_head_state),
    .data_next_valid      (data_next_valid),
    .data_next_cmd        (data_next_cmd),
    .data_next_slot       (data_next_slot),
    .data_next_beat       (data_next_beat),
    .data_next_source     (data_next_source),
    .data_next_id         (data_next_id),
    .data_head_keep       (data_head_keep),
    .data_write           (data_write),
    .data_pop             (data_pop),
    .req_valid            (req_valid),
    .req_cmd              (req_cmd),
    .req_target           (req_target),
    .req_entry            (req_entry),
    .req_slot             (req_slot),
    .req_addr             (req_addr),
    .req_state            (req_state),
    .req_grant            (req_grant),
    .data_valid           (data_valid),
    .data_cmd             (data_cmd),
    .data_entry           (data_entry),
    .data_beat            (data_beat),
    .data_target          (data_target),
    .data_id              (data_id),
    .data_slot            (data_slot),
    .data_addr            (data_addr),
    .data_state           (data_state),
    .data_grant           (data_grant),
    .pass_ready           (pass_ready),
    .pass_target          (pass_target),
    .pass_slot            (pass_slot),
    .pass_addr            (pass_addr),
    .pass_state           (pass_state),
    .pass_grant           (pass_grant),
    .reinstall_valid      (copy_valid),
    .reinstall_entry      (copy_entry),
    .reinstall_beat       (copy_beat),
    .reinstall_set        (copy_set),
    .reinstall_way        (copy_way),
    .reinstall_grant      (copy_grant),
    .rsp_valid            (rsp_valid),
    .rsp_cmd              (rsp_cmd),
    .rsp_target           (rsp_target),
    .rsp_id               (rsp_id),
    .rsp_slot             (rsp_slot),
    .rsp_addr             (rsp_addr),
    .rsp_grant            (rsp_grant),
    .wb_req_valid         (wb_req_valid),
    .wb_slot              (wb_slot),
    .wb_addr              (wb_addr),
    .wb_state             (wb_state),
    .wb_req_grant         (wb_req_grant),
    .wb_data_valid        (wb_data_valid),
    .wb_data_beat         (wb_data_beat),
    .wb_memory_slot       (wb_memory_slot),
    .wb_data_grant        (wb_data_grant),
    .install_valid        (slot_copy_valid),
    .install_slot         (slot_copy_slot),
    .install_beat         (slot_copy_beat),
    .install_set          (slot_copy_set),
    .install_way          (slot_copy_way),
    .install_grant        (slot_copy_grant),
    .slot_freed           (slot_freed)
  );

  // ==========================================================================
  // Responses
  // ==========================================================================

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      south_snoop_resp_valid <= 1'b0;
    end else begin
      south_snoop_resp_valid <= snoop_resp_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    south_snoop_resp_id     <= snoop_resp_id;
    south_snoop_resp_result <= snoop_resp_result;
    south_snoop_resp_way    <= snoop_resp_way;
  end

  // Lines placed by installs and reinstalls
  logic result_placed;

  assign result_placed = (install_result_valid || reinstall_result_valid) && result_outcome == INSTALL_DONE;

  response_queue u_response (
    .clk               (core_clk),
    .rst_n             (rst_n),
    .push              (core_resp_valid),
    .push_id           (core_resp_id),
    .push_result       (core_resp_result),
    .push_set          (result_set),
    .push_way          (core_resp_way),
    .push_state        (core_resp_state),
    .push_wait         (core_resp_wait),
    .push_wait_entry   (core_resp_wait_entry),
    .entry_read_issued (entry_read_issued),
    .place_valid       (result_placed),
    .place_reinstall   (reinstall_result_valid),
    .place_source      (result_source),
    .place_set         (result_set),
    .place_way         (result_way),
    .install_hold      (install_hold),
    .reinstall_hold    (reinstall_hold),
    .full_next         (response_full_next),
    .north_resp_valid  (north_resp_valid),
    .north_resp_ready  (north_resp_ready),
    .north_resp_id     (north_resp_id),
    .north_resp_result (north_resp_result),
    .north_resp_way    (north_resp_way),
    .north_resp_state  (north_resp_state)
  );

  // ==========================================================================
  // Tag error counts
  // ==========================================================================

  // A lookup may find several errors at once; the register bank counts one
  // per pulse, so the pulses are spread over the following cycles.
  logic [4:0] corrected_found;
  logic [4:0] uncorrectable_found;
  logic [7:0] corrected_pending;
  logic [7:0] uncorrectable_pending;

  function automatic logic [4:0] count_ways(input logic [15:0] ways);
    logic [4:0] count;
    count = '0;
    for (int way = 0; way < 16; way++) begin
      count = count + 5'(ways[way]);
    end
    return count;
  endfunction

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      corrected_found       <= '0;
      uncorrectable_found   <= '0;
      corrected_pending     <= '0;
      uncorrectable_pending <= '0;
      ecc_corrected         <= 1'b0;
      ecc_uncorrectable     <= 1'b0;
    end else begin
      corrected_found       <= count_ways(ecc_corrected_ways);
      uncorrectable_found   <= count_ways(ecc_uncorrectable_ways);
      corrected_pending     <= corrected_pending + 8'(corrected_found) - 8'(corrected_pending != '0);
      uncorrectable_pending <= uncorrectable_pending + 8'(uncorrectable_found) - 8'(uncorrectable_pending != '0);
      ecc_corrected         <= corrected_pending != '0;
      ecc_uncorrectable     <= uncorrectable_pending != '0;
    end
  end

endmodule
