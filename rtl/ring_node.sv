// ----------------------------------------------------------------------------
// ring_node.sv  Register ring node and core-domain register bank
// ----------------------------------------------------------------------------
module ring_node (
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         ring_in_valid,
  input  logic         ring_in_response,
  input  logic         ring_in_write,
  input  logic         ring_in_error,
  input  logic [3:0]   ring_in_hop,
  input  logic [7:0]   ring_in_addr,
  input  logic [31:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic         ring_out_response,
  output logic         ring_out_write,
  output logic         ring_out_error,
  output logic [3:0]   ring_out_hop,
  output logic [7:0]   ring_out_addr,
  output logic [31:0]  ring_out_data,
  output logic [3:0]   region_id,
  output logic         lco_tx_enable,
  output logic         lco_rx_enable,
  output logic [15:0]  peer_mask,
  output logic [15:0]  way_disable,
  output logic [7:0]   age_period,
  output logic [1:0]   age_threshold,
  output logic [15:0]  err_inject_ways,
  output logic [5:0]   err_inject_bit0,
  output logic [5:0]   err_inject_bit1,
  output logic         err_inject_double,
  output logic         err_inject_armed,
  input  logic         err_inject_done,
  input  logic [15:0]  way_disable_set,
  input  logic         ecc_corrected,
  input  logic         ecc_uncorrectable,
  input  logic         init_done,
  input  logic [4:0]   castout_busy,
  input  logic [4:0]   install_busy
);

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam logic [7:0]  ADDR_ID          = 8'h00;
  localparam logic [7:0]  ADDR_CONTROL     = 8'h01;
  localparam logic [7:0]  ADDR_PEER_MASK   = 8'h02;
  localparam logic [7:0]  ADDR_WAY_DISABLE = 8'h03;
  localparam logic [7:0]  ADDR_ECC_COUNT   = 8'h04;
  localparam logic [7:0]  ADDR_AGE         = 8'h05;
  localparam logic [7:0]  ADDR_STATUS      = 8'h06;
  localparam logic [7:0]  ADDR_ERR_INJECT  = 8'h07;

  localparam logic [31:0] ID_VALUE         = 32'h4C33_0001;
  localparam logic [15:0] PEER_MASK_RESET  = 16'hFFFF;
  localparam logic [7:0]  AGE_PERIOD_RESET = 8'd64;

  // ==========================================================================
  // Ring domain
  // ==========================================================================

  typedef enum logic [1:0] {
    RING_IDLE,
    RING_DRAIN,
    RING_WAIT,
    RING_SEND
  } ring_state_t;

  ring_state_t ring_state;
  logic        request;
  logic [7:0]  request_addr;
  logic        request_write;
  logic [31:0] request_data;
  logic        response_error;
  logic [31:0] response_data;
  logic        acknowledge;
  logic        acknowledge_ring;
  logic        core_running_ring;
  logic        result_error;
  logic [31:0] result_data;

  sync_cell u_acknowledge_sync (
    .clk (ring_clk),
    .d   (acknowledge),
    .q   (acknowledge_ring)
  );

  sync_cell u_core_reset_sync (
    .clk (ring_clk),
    .d   (core_rst_n),
    .q   (core_running_ring)
  );

  // Packet classes
  logic for_node;
  logic passing;
  logic busy;
  logic refuse;
  logic accept;

  assign for_node = ring_in_valid && !ring_in_response && ring_in_hop == 4'd0;
  assign passing  = ring_in_valid && !for_node;
  assign busy     = ring_state != RING_IDLE;
  assign refuse   = for_node && (busy || !core_running_ring);
  assign accept   = for_node && !refuse;

  // Access sequence. A new request waits in DRAIN until the acknowledge of
  // the previous one has fallen. A ring reset does not cut a request that the
  // core may already be serving: WAIT runs on until the acknowledge returns and
  // the result is dropped, so the handshake never loses step with the core.
  // WAIT without a request is only a power-up state, and reset leaves it.
  logic discard;

  always_ff @(posedge ring_clk) begin
    case (ring_state)
      RING_IDLE: begin
        request <= 1'b0;
        discard <= 1'b0;
        if (accept && ring_rst_n && acknowledge_ring) begin
          ring_state <= RING_DRAIN;
        end else if (accept && ring_rst_n) begin
          ring_state <= RING_WAIT;
          request    <= 1'b1;
        end
      end
      RING_DRAIN: begin
        if (!ring_rst_n) begin
          ring_state <= RING_IDLE;
        end else if (!acknowledge_ring) begin
          ring_state <= RING_WAIT;
          request    <= 1'b1;
        end
      end
      RING_WAIT: begin
        if (!ring_rst_n) begin
          discard <= 1'b1;
        end
        if (acknowledge_ring || !core_running_ring || (!ring_rst_n && !request)) begin
          if (discard || !ring_rst_n) begin
            ring_state <= RING_IDLE;
          end else begin
            ring_state <= RING_SEND;
          end
          request    <= 1'b0;
        end
      end
      default: begin
        request <= 1'b0;
        if (!ring_rst_n || !ring_in_valid) begin
          ring_state <= RING_IDLE;
        end
      end
    endcase
  end

  // Request fields, held until the core acknowledges
  always_ff @(posedge ring_clk) begin
    if (accept) begin
      request_addr  <= ring_in_addr;
      request_write <= ring_in_write;
      request_data  <= ring_in_data;
    end
  end

  // Result taken once the acknowledge is seen, else the core went into reset
  always_ff @(posedge ring_clk) begin
    if (ring_state == RING_WAIT) begin
      if (acknowledge_ring) begin
        response_error <= result_error;
        response_data  <= result_data;
      end else if (!core_running_ring) begin
        response_error <= 1'b1;
        response_data  <= request_write ? request_data : 32'd0;
      end
    end
  end

  // Output slot
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_out_valid    <= 1'b0;
      ring_out_response <= 1'b0;
      ring_out_write    <= 1'b0;
      ring_out_error    <= 1'b0;
      ring_out_hop      <= 4'd0;
      ring_out_addr     <= 8'd0;
      ring_out_data     <= 32'd0;
    end else if (passing) begin
      ring_out_valid    <= 1'b1;
      ring_out_response <= ring_in_response;
      ring_out_write    <= ring_in_write;
      ring_out_error    <= ring_in_error;
      ring_out_hop      <= ring_in_response ? ring_in_hop : ring_in_hop - 4'd1;
      ring_out_addr     <= ring_in_addr;
      ring_out_data     <= ring_in_data;
    end else if (refuse) begin
      // Refused request becomes its own error response in the same slot
      ring_out_valid    <= 1'b1;
      ring_out_response <= 1'b1;
      ring_out_write    <= ring_in_write;
      ring_out_error    <= 1'b1;
      ring_out_hop      <= 4'd0;
      ring_out_addr     <= ring_in_addr;
      ring_out_data     <= ring_in_write ? ring_in_data : 32'd0;
    end else if (ring_state == RING_SEND) begin
      ring_out_valid    <= 1'b1;
      ring_out_response <= 1'b1;
      ring_out_write    <= request_write;
      ring_out_error    <= response_error;
      ring_out_hop      <= 4'd0;
      ring_out_addr     <= request_addr;
      ring_out_data     <= response_data;
    end else begin
      ring_out_valid    <= 1'b0;
      ring_out_response <= 1'b0;
      ring_out_write    <= 1'b0;
      ring_out_error    <= 1'b0;
      ring_out_hop      <= 4'd0;
      ring_out_addr     <= 8'd0;
      ring_out_data     <= 32'd0;
    end
  end

  // ==========================================================================
  // Core domain handshake
  // ==========================================================================

  logic        request_core;
  logic        capture;
  logic        captured;
  logic [7:0]  access_addr;
  logic        access_write;
  logic [31:0] access_data;

  sync_cell u_request_sync (
    .clk (core_clk),
    .d   (request),
    .q   (request_core)
  );

  // The ring fields are copied in the cycle after the request is seen, so
  // that only the synchronized request qualifies the crossing.
  assign capture = request_core && !acknowledge && !captured;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      captured    <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      captured <= capture;
      if (captured) begin
        acknowledge <= 1'b1;
      end else if (!request_core) begin
        acknowledge <= 1'b0;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (capture) begin
      access_addr  <= request_addr;
      access_write <= request_write;
      access_data  <= request_data;
    end
  end

  // ==========================================================================
  // Register bank
  // ==========================================================================

  logic [15:0] corrected_count;
  logic [15:0] uncorrectable_count;
  logic        write_strobe;
  logic        mapped;
  logic [31:0] read_value;

  assign write_strobe = captured && access_write;

  always_comb begin
    mapped = 1'b1;
    case (access_addr)
      ADDR_ID:          read_value = ID_VALUE;
      ADDR_CONTROL:     read_value = {26'd0, lco_rx_enable, lco_tx_enable, region_id};
      ADDR_PEER_MASK:   read_value = {16'd0, peer_mask};
      ADDR_WAY_DISABLE: read_value = {16'd0, way_disable};
      ADDR_ECC_COUNT:   read_value = {uncorrectable_count, corrected_count};
      ADDR_AGE:         read_value = {22'd0, age_threshold, age_period};
      ADDR_STATUS:      read_value = {21'd0, install_busy, castout_busy, init_done};
      ADDR_ERR_INJECT:  read_value = {2'd0, err_inject_armed, err_inject_double, err_inject_bit1,
                                      err_inject_bit0, err_inject_ways};
      default: begin
        read_value = 32'd0;
        mapped     = 1'b0;
      end
    endcase
  end

  // Held until the next access, so they need no reset
  always_ff @(posedge core_clk) begin
    if (captured) begin
      result_error <= !mapped;
      result_data  <= access_write ? access_data : read_value;
    end
  end

  // Control
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      region_id     <= 4'd0;
      lco_tx_enable <= 1'b0;
      lco_rx_enable <= 1'b0;
    end else if (write_strobe && access_addr == ADDR_CONTROL) begin
      region_id     <= access_data[3:0];
      lco_tx_enable <= access_data[4];
      lco_rx_enable <= access_data[5];
    end
  end

  // Peer mask
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      peer_mask <= PEER_MASK_RESET;
    end else if (write_strobe && access_addr == ADDR_PEER_MASK) begin
      peer_mask <= access_data[15:0];
    end
  end

  // Way disable, a software write wins over a hardware set in the same cycle
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      way_disable <= 16'd0;
    end else if (write_strobe && access_addr == ADDR_WAY_DISABLE) begin
      way_disable <= access_data[15:0];
    end else begin
      way_disable <= way_disable | way_disable_set;
    end
  end

  // Error counters, a write of any value clears both
  always_ff @(posedge core_clk) begin
    if (!core_rst_n || (write_strobe && access_addr == ADDR_ECC_COUNT)) begin
      corrected_count     <= 16'd0;
      uncorrectable_count <= 16'd0;
    end else begin
      if (ecc_corrected && corrected_count != 16'hFFFF) begin
        corrected_count <= corrected_count + 16'd1;
      end
      if (ecc_uncorrectable && uncorrectable_count != 16'hFFFF) begin
        uncorrectable_count <= uncorrectable_count + 16'd1;
      end
    end
  end

  // Age
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      age_period    <= AGE_PERIOD_RESET;
      age_threshold <= 2'd0;
    end else if (write_strobe && access_addr == ADDR_AGE) begin
      age_period    <= access_data[7:0];
      age_threshold <= access_data[9:8];
    end
  end

  // Error injection, armed falls once the tag write path has applied it
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      err_inject_ways   <= 16'd0;
      err_inject_bit0   <= 6'd0;
      err_inject_bit1   <= 6'd0;
      err_inject_double <= 1'b0;
      err_inject_armed  <= 1'b0;
    end else if (write_strobe && access_addr == ADDR_ERR_INJECT) begin
      err_inject_ways   <= access_data[15:0];
      err_inject_bit0   <= access_data[21:16];
      err_inject_bit1   <= access_data[27:22];
      err_inject_double <= access_data[28];
      err_inject_armed  <= access_data[29];
    end else if (err_inject_done) begin
      err_inject_armed  <= 1'b0;
    end
  end

endmodule
