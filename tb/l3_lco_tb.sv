// ----------------------------------------------------------------------------
// l3_lco_tb.sv  Self-checking top-level testbench of l3_lco
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module l3_lco_tb;

  import lco_tb_pkg::*;
  import lco_env_pkg::*;
  import lco_run_workload_pkg::*;
  import lco_run_resets_pkg::*;
  import lco_run_ecc_pkg::*;
  import lco_run_tracker_pkg::*;
  import lco_run_pairs_pkg::*;
  import lco_run_peers_pkg::*;
  import lco_run_races_pkg::*;
  import lco_run_drain_pkg::*;
  import lco_run_random_pkg::*;

  real   period_ns;
  string test_name;
  int    seed;

  lco_pins_if pins ();

  logic        core_clk;
  logic        ring_clk;
  logic        scan_en;
  logic        scan_mode;
  logic [16:0] scan_in;
  logic [16:0] scan_out;

  // ==========================================================================
  // Block
  // ==========================================================================

  l3_lco dut (
    .core_clk                (core_clk),
    .ring_clk                (ring_clk),
    .core_rst_n              (pins.core_rst_n),
    .ring_rst_n              (pins.ring_rst_n),
    .scan_en                 (scan_en),
    .scan_mode               (scan_mode),
    .scan_in                 (scan_in),
    .scan_out                (scan_out),
    .ring_in_valid           (pins.ring_in_valid),
    .ring_in_response        (pins.ring_in_response),
    .ring_in_write           (pins.ring_in_write),
    .ring_in_error           (pins.ring_in_error),
    .ring_in_hop             (pins.ring_in_hop),
    .ring_in_addr            (pins.ring_in_addr),
    .ring_in_data            (pins.ring_in_data),
    .ring_out_valid          (pins.ring_out_valid),
    .ring_out_response       (pins.ring_out_response),
    .ring_out_write          (pins.ring_out_write),
    .ring_out_error          (pins.ring_out_error),
    .ring_out_hop            (pins.ring_out_hop),
    .ring_out_addr           (pins.ring_out_addr),
    .ring_out_data           (pins.ring_out_data),
    .north_req_valid         (pins.north_req_valid),
    .north_req_ready         (pins.north_req_ready),
    .north_req_cmd           (pins.north_req_cmd),
    .north_req_id            (pins.north_req_id),
    .north_req_addr          (pins.north_req_addr),
    .north_req_state         (pins.north_req_state),
    .north_resp_valid        (pins.north_resp_valid),
    .north_resp_ready        (pins.north_resp_ready),
    .north_resp_id           (pins.north_resp_id),
    .north_resp_result       (pins.north_resp_result),
    .north_resp_way          (pins.north_resp_way),
    .north_resp_state        (pins.north_resp_state),
    .south_link_ready        (pins.south_link_ready),
    .south_snoop_valid       (pins.south_snoop_valid),
    .south_snoop_type        (pins.south_snoop_type),
    .south_snoop_id          (pins.south_snoop_id),
    .south_snoop_addr        (pins.south_snoop_addr),
    .south_snoop_credit      (pins.south_snoop_credit),
    .south_snoop_resp_valid  (pins.south_snoop_resp_valid),
    .south_snoop_resp_id     (pins.south_snoop_resp_id),
    .south_snoop_resp_result (pins.south_snoop_resp_result),
    .south_snoop_resp_way    (pins.south_snoop_resp_way),
    .south_array_valid       (pins.south_array_valid),
    .south_array_set         (pins.south_array_set),
    .south_array_way         (pins.south_array_way),
    .south_array_slot        (pins.south_array_slot),
    .south_array_credit      (pins.south_array_credit),
    .south_victim_valid      (pins.south_victim_valid),
    .south_victim_slot       (pins.south_victim_slot),
    .south_victim_beat       (pins.south_victim_beat),
    .south_victim_data       (pins.south_victim_data),
    .south_victim_credit     (pins.south_victim_credit),
    .south_install_valid     (pins.south_install_valid),
    .south_install_set       (pins.south_install_set),
    .south_install_way       (pins.south_install_way),
    .south_install_beat      (pins.south_install_beat),
    .south_install_data      (pins.south_install_data),
    .south_install_credit    (pins.south_install_credit),
    .south_lco_tx_valid      (pins.south_lco_tx_valid),
    .south_lco_tx_class      (pins.south_lco_tx_class),
    .south_lco_tx_cmd        (pins.south_lco_tx_cmd),
    .south_lco_tx_target     (pins.south_lco_tx_target),
    .south_lco_tx_source     (pins.south_lco_tx_source),
    .south_lco_tx_id         (pins.south_lco_tx_id),
    .south_lco_tx_slot       (pins.south_lco_tx_slot),
    .south_lco_tx_addr       (pins.south_lco_tx_addr),
    .south_lco_tx_state      (pins.south_lco_tx_state),
    .south_lco_tx_beat       (pins.south_lco_tx_beat),
    .south_lco_tx_data       (pins.south_lco_tx_data),
    .south_lco_tx_credit     (pins.south_lco_tx_credit),
    .south_lco_rx_valid      (pins.south_lco_rx_valid),
    .south_lco_rx_class      (pins.south_lco_rx_class),
    .south_lco_rx_cmd        (pins.south_lco_rx_cmd),
    .south_lco_rx_target     (pins.south_lco_rx_target),
    .south_lco_rx_source     (pins.south_lco_rx_source),
    .south_lco_rx_id         (pins.south_lco_rx_id),
    .south_lco_rx_slot       (pins.south_lco_rx_slot),
    .south_lco_rx_addr       (pins.south_lco_rx_addr),
    .south_lco_rx_state      (pins.south_lco_rx_state),
    .south_lco_rx_beat       (pins.south_lco_rx_beat),
    .south_lco_rx_data       (pins.south_lco_rx_data),
    .south_lco_rx_credit     (pins.south_lco_rx_credit),
    .south_hint_in_valid     (pins.south_hint_in_valid),
    .south_hint_in_region    (pins.south_hint_in_region),
    .south_hint_in_level     (pins.south_hint_in_level),
    .south_hint_out_valid    (pins.south_hint_out_valid),
    .south_hint_out_level    (pins.south_hint_out_level)
  );

  // ==========================================================================
  // Clocks and cycle counts
  // ==========================================================================

  assign pins.core_clk = core_clk;
  assign pins.ring_clk = ring_clk;

  initial begin
    core_clk        = 1'b0;
    ring_clk        = 1'b0;
    pins.core_rst_n = 1'b0;
    pins.ring_rst_n = 1'b0;
    pins.cycle      = 0;
    pins.ring_cycle = 0;
    scan_en         = 1'b0;
    scan_mode       = 1'b0;
    scan_in         = 17'd0;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.176;
    #1;
    // The period comes from a plusarg, so Verilator cannot rule out zero.
    // verilator lint_off ZERODLY
    forever #(period_ns / 2.0) core_clk = ~core_clk;
    // verilator lint_on ZERODLY
  end

  initial begin
    #1.37;
    forever #5.0 ring_clk = ~ring_clk;
  end

  always @(posedge core_clk) pins.cycle <= pins.cycle + 1;

  always @(posedge ring_clk) pins.ring_cycle <= pins.ring_cycle + 1;

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin
    lco_env          env;
    lco_run_workload workload;
    lco_run_resets   resets;
    lco_run_ecc      ecc;
    lco_run_tracker  tracker;
    lco_run_pairs    pairs;
    lco_run_peers    peers;
    lco_run_races    races;
    lco_run_drain    drain;
    lco_run_random   random_traffic;

    if (!$value$plusargs("test=%s", test_name)) test_name = "random";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    lco_random::seed(seed);
    env = new(pins);
    env.seed            = seed;
    env.model.test_name = test_name;
    env.model.verbose   = $test$plusargs("verbose");
    if ($value$plusargs("errors=%d", env.model.error_limit)) $display("error limit %0d", env.model.error_limit);
    $display("RUN %s seed %0d period %0.3f ns", test_name, seed, period_ns);
    #2;
    env.start();

    workload       = new(env);
    resets         = new(env);
    ecc            = new(env);
    tracker        = new(env);
    pairs          = new(env);
    peers          = new(env);
    races          = new(env);
    drain          = new(env);
    random_traffic = new(env);
    case (test_name)
      "workload":   workload.run();
      "workload_reordered": workload.run_reordered();
      "core_reset": resets.run_core_reset();
      "ring_reset": resets.run_ring_reset();
      "ecc":        ecc.run();
      "tracker":    tracker.run();
      "pairs":      pairs.run();
      "peers":      peers.run();
      "races":      races.run();
      "drain":      drain.run();
      "random":     random_traffic.run();
      default:      env.model.fail($sformatf("no run named %s", test_name));
    endcase
    env.model.finish();
  end

endmodule
