// ----------------------------------------------------------------------------
// l3_lco_four_state_tb.sv  Control outputs known after reset, idle inputs
// ----------------------------------------------------------------------------
// A control output is an output that starts, accepts or returns a transfer
// or reports the link state: every output named *_valid, *_ready or
// *_credit. The fields that such a valid qualifies (ids, addresses, data,
// results, ring_out_response, ring_out_write, ring_out_error, ring_out_hop)
// and scan_out are not checked.
`timescale 1ns/1ps

module l3_lco_four_state_tb;

  // ==========================================================================
  // Run lengths
  // ==========================================================================

  // The core run covers the 2,048-cycle tag initialization and the credit
  // return that follows it, so every control output has left its reset value.
  localparam int RESET_RING_CYCLES = 8;
  localparam int ACTED_RING_CYCLES = 4;
  localparam int RUN_CORE_CYCLES   = 2600;

  // ==========================================================================
  // Ports
  // ==========================================================================

  logic         core_clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic         scan_en = 1'b0;
  logic         scan_mode = 1'b0;
  logic [16:0]  scan_in = '0;
  logic [16:0]  scan_out;

  logic         ring_in_valid = 1'b0;
  logic         ring_in_response = 1'b0;
  logic         ring_in_write = 1'b0;
  logic         ring_in_error = 1'b0;
  logic [3:0]   ring_in_hop = '0;
  logic [7:0]   ring_in_addr = '0;
  logic [31:0]  ring_in_data = '0;
  logic         ring_out_valid;
  logic         ring_out_response;
  logic         ring_out_write;
  logic         ring_out_error;
  logic [3:0]   ring_out_hop;
  logic [7:0]   ring_out_addr;
  logic [31:0]  ring_out_data;

  logic         north_req_valid = 1'b0;
  logic         north_req_ready;
  logic [1:0]   north_req_cmd = '0;
  logic [5:0]   north_req_id = '0;
  logic [45:0]  north_req_addr = '0;
  logic [3:0]   north_req_state = '0;
  logic         north_resp_valid;
  logic         north_resp_ready = 1'b1;
  logic [5:0]   north_resp_id;
  logic [2:0]   north_resp_result;
  logic [3:0]   north_resp_way;
  logic [3:0]   north_resp_state;

  logic         south_link_ready;

  logic         south_snoop_valid = 1'b0;
  logic [1:0]   south_snoop_type = '0;
  logic [5:0]   south_snoop_id = '0;
  logic [38:0]  south_snoop_addr = '0;
  logic         south_snoop_credit;
  logic         south_snoop_resp_valid;
  logic [5:0]   south_snoop_resp_id;
  logic [2:0]   south_snoop_resp_result;
  logic [3:0]   south_snoop_resp_way;

  logic         south_array_valid;
  logic [10:0]  south_array_set;
  logic [3:0]   south_array_way;
  logic [3:0]   south_array_slot;
  logic         south_array_credit = 1'b0;

  logic         south_victim_valid = 1'b0;
  logic [3:0]   south_victim_slot = '0;
  logic [1:0]   south_victim_beat = '0;
  logic [255:0] south_victim_data = '0;
  logic         south_victim_credit;

  logic         south_install_valid;
  logic [10:0]  south_install_set;
  logic [3:0]   south_install_way;
  logic [1:0]   south_install_beat;
  logic [255:0] south_install_data;
  logic         south_install_credit = 1'b0;

  logic         south_lco_tx_valid;
  logic [1:0]   south_lco_tx_class;
  logic [2:0]   south_lco_tx_cmd;
  logic [4:0]   south_lco_tx_target;
  logic [3:0]   south_lco_tx_source;
  logic [5:0]   south_lco_tx_id;
  logic [3:0]   south_lco_tx_slot;
  logic [38:0]  south_lco_tx_addr;
  logic [3:0]   south_lco_tx_state;
  logic [1:0]   south_lco_tx_beat;
  logic [255:0] south_lco_tx_data;
  logic [2:0]   south_lco_tx_credit = '0;

  logic         south_lco_rx_valid = 1'b0;
  logic [1:0]   south_lco_rx_class = '0;
  logic [2:0]   south_lco_rx_cmd = '0;
  logic [4:0]   south_lco_rx_target = '0;
  logic [3:0]   south_lco_rx_source = '0;
  logic [5:0]   south_lco_rx_id = '0;
  logic [3:0]   south_lco_rx_slot = '0;
  logic [38:0]  south_lco_rx_addr = '0;
  logic [3:0]   south_lco_rx_state = '0;
  logic [1:0]   south_lco_rx_beat = '0;
  logic [255:0] south_lco_rx_data = '0;
  logic [2:0]   south_lco_rx_credit;

  logic         south_hint_in_valid = 1'b0;
  logic [3:0]   south_hint_in_region = '0;
  logic [1:0]   south_hint_in_level = '0;
  logic         south_hint_out_valid;
  logic [1:0]   south_hint_out_level;

  l3_lco dut (.*);

  // ==========================================================================
  // Clocks
  // ==========================================================================

  always #0.588 core_clk = ~core_clk;

  // ring_clk starts off the core_clk grid, as the clocks are unrelated
  initial begin
    #0.3;
    forever #5.0 ring_clk = ~ring_clk;
  end

  // ==========================================================================
  // Control outputs
  // ==========================================================================

  localparam int CONTROLS = 14;

  logic [CONTROLS-1:0] controls;
  string               names [CONTROLS];

  assign controls = {ring_out_valid, north_req_ready, north_resp_valid, south_link_ready,
                     south_snoop_credit, south_snoop_resp_valid, south_array_valid,
                     south_victim_credit, south_install_valid, south_lco_tx_valid,
                     south_lco_rx_credit, south_hint_out_valid};

  initial begin
    names = '{"south_hint_out_valid", "south_lco_rx_credit[0]", "south_lco_rx_credit[1]",
              "south_lco_rx_credit[2]", "south_lco_tx_valid", "south_install_valid",
              "south_victim_credit", "south_array_valid", "south_snoop_resp_valid",
              "south_snoop_credit", "south_link_ready", "north_resp_valid",
              "north_req_ready", "ring_out_valid"};
  end

  // ==========================================================================
  // Sampling
  // ==========================================================================

  logic              sampling = 1'b0;
  int                samples = 0;
  int                unknown_samples = 0;
  int                first_seen [CONTROLS];
  int                link_ready_samples = 0;
  int                request_ready_samples = 0;

  // Outputs are sampled half a core cycle after each rising edge
  always @(negedge core_clk) begin
    if (sampling) begin
      samples++;
      if (south_link_ready === 1'b1) begin
        link_ready_samples++;
      end
      if (north_req_ready === 1'b1) begin
        request_ready_samples++;
      end
      for (int bit_index = 0; bit_index < CONTROLS; bit_index++) begin
        if (controls[bit_index] !== 1'b0 && controls[bit_index] !== 1'b1) begin
          if (first_seen[bit_index] < 0) begin
            first_seen[bit_index] = samples;
            $display("X/Z on %s (%b) at %0t ps, sample %0d, core reset %b, ring reset %b",
                     names[bit_index], controls[bit_index], $time, samples, core_rst_n, ring_rst_n);
          end
          unknown_samples++;
        end
      end
    end
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    foreach (first_seen[index]) begin
      first_seen[index] = -1;
    end

    // Both resets act through two-stage synchronizers, so sampling starts
    // once each domain has seen several edges with its reset asserted.
    repeat (ACTED_RING_CYCLES) @(posedge ring_clk);
    sampling = 1'b1;
    repeat (RESET_RING_CYCLES - ACTED_RING_CYCLES) @(posedge ring_clk);

    @(negedge core_clk);
    core_rst_n = 1'b1;
    @(negedge ring_clk);
    ring_rst_n = 1'b1;

    repeat (RUN_CORE_CYCLES) @(posedge core_clk);
    @(negedge core_clk);
    #0.1;

    $display("four_state: %0d samples of %0d control bits, %0d unknown, link ready in %0d, request ready in %0d",
             samples, CONTROLS, unknown_samples, link_ready_samples, request_ready_samples);
    if (unknown_samples != 0) begin
      $display("four_state: FAIL control outputs unknown after reset");
    end else if (samples <= RUN_CORE_CYCLES || link_ready_samples == 0) begin
      $display("four_state: FAIL the core never left initialization, so the run measured too little");
    end else begin
      $display("four_state: PASS");
    end
    $finish;
  end

endmodule
