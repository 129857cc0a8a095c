// ----------------------------------------------------------------------------
// tag_write_queue.sv  Pending tag writes, one per set and way
// ----------------------------------------------------------------------------
module tag_write_queue
  import l3_lco_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,

  // New write from the decide stage
  input  logic                              write_valid,
  input  logic [3:0]                        write_way,
  input  logic [15:0]                       write_one_hot,
  input  logic [3:0]                        write_state,
  input  logic [LINE_BITS-1:0]              write_addr,
  input  logic [6:0]                        write_check,

  // Issue
  output logic                              head_valid,
  output logic [3:0]                        head_way,
  output logic [3:0]                        head_state,
  output logic [LINE_BITS-1:0]              head_addr,
  output logic [6:0]                        head_check,
  input  logic                              head_grant,

  // Forwarding view and occupancy
  output tag_write_t [WRITE_DEPTH-1:0]      entries,
  output logic [WRITE_DEPTH-1:0]            free_one_hot,
  output logic                              write_added
);

  localparam int INDEX_BITS = $clog2(WRITE_DEPTH);

  // ==========================================================================
  // Entries
  // ==========================================================================

  logic [WRITE_DEPTH-1:0]  valid;
  logic [3:0]              store_way   [WRITE_DEPTH];
  logic [3:0]              store_state [WRITE_DEPTH];
  logic [LINE_BITS-1:0]    store_addr  [WRITE_DEPTH];
  logic [6:0]              store_check [WRITE_DEPTH];
  logic [INDEX_BITS-1:0]   head_index;
  logic [INDEX_BITS-1:0]   pointer;

  for (genvar e = 0; e < WRITE_DEPTH; e++) begin : gen_view
    assign entries[e] = {valid[e], store_way[e], store_state[e], store_addr[e]};
  end

  // ==========================================================================
  // Issue order
  // ==========================================================================

  // Round robin from the entry after the last one issued, counted modulo the
  // depth. Writes to one set and way never coexist, so the order among
  // entries is free.
  always_comb begin
    head_index = pointer;
    for (int step = WRITE_DEPTH - 1; step >= 0; step--) begin
      int candidate;
      candidate = int'(pointer) + step;
      if (candidate >= WRITE_DEPTH) begin
        candidate = candidate - WRITE_DEPTH;
      end
      if (valid[candidate]) begin
        head_index = INDEX_BITS'(candidate);
      end
    end
  end

  assign head_valid = valid != '0;
  assign head_way   = store_way[head_index];
  assign head_state = store_state[head_index];
  assign head_addr  = store_addr[head_index];
  assign head_check = store_check[head_index];

  // ==========================================================================
  // Placement of a new write
  // ==========================================================================

  // The free entry is known from the start of the cycle and takes the
  // write's fields in every cycle, so the late decision only sets its valid
  // bit. A queued write to the same set and way is dropped at that edge,
  // unless it issues in this cycle.
  logic [WRITE_DEPTH-1:0] older;

  assign free_one_hot = WRITE_DEPTH'(first_one(16'(~valid)));

  always_comb begin
    for (int entry = 0; entry < WRITE_DEPTH; entry++) begin
      older[entry] = valid[entry]
                  && store_addr[entry][SET_BITS-1:0] == write_addr[SET_BITS-1:0]
                  && ((16'd1 << store_way[entry]) & write_one_hot) != '0
                  && !(head_grant && head_index == INDEX_BITS'(entry));
    end
  end

  // ==========================================================================
  // State
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid   <= '0;
      pointer <= '0;
    end else begin
      for (int entry = 0; entry < WRITE_DEPTH; entry++) begin
        if (free_one_hot[entry]) begin
          valid[entry] <= write_valid;
        end else if ((head_grant && head_index == INDEX_BITS'(entry)) || (write_valid && older[entry])) begin
          valid[entry] <= 1'b0;
        end
      end
      if (head_grant) begin
        pointer <= head_index == INDEX_BITS'(WRITE_DEPTH - 1) ? '0 : head_index + INDEX_BITS'(1);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < WRITE_DEPTH; entry++) begin
      if (free_one_hot[entry]) begin
        store_way[entry]   <= write_way;
        store_state[entry] <= write_state;
        store_addr[entry]  <= write_addr;
        store_check[entry] <= write_check;
      end
    end
  end

  // A write that replaces a queued one leaves the occupancy as it was
  assign write_added = write_valid && older == '0;

endmodule
