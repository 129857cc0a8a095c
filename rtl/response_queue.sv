// ----------------------------------------------------------------------------
// response_queue.sv  Core response queue and north response pins
// ----------------------------------------------------------------------------
module response_queue
  import l3_lco_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  // Responses from the decide stage
  input  logic                   push,
  input  logic [5:0]             push_id,
  input  logic [2:0]             push_result,
  input  logic [SET_BITS-1:0]    push_set,
  input  logic [3:0]             push_way,
  input  logic [3:0]             push_state,
  input  logic                   push_wait,
  input  logic [3:0]             push_wait_entry,
  input  logic [MAX_ENTRIES-1:0] entry_read_issued,

  // Install or reinstall placed by the decide stage in the cycle before
  input  logic                   place_valid,
  input  logic                   place_reinstall,
  input  logic [3:0]             place_source,
  input  logic [SET_BITS-1:0]    place_set,
  input  logic [3:0]             place_way,

  // Install beats held for an INSTALLED response not yet taken
  output logic [SLOTS-1:0]       install_hold,
  output logic [MAX_ENTRIES-1:0] reinstall_hold,

  // Occupancy, including the pin register
  output logic                   full_next,

  // North response pins
  output logic                   north_resp_valid,
  input  logic                   north_resp_ready,
  output logic [5:0]             north_resp_id,
  output logic [2:0]             north_resp_result,
  output logic [3:0]             north_resp_way,
  output logic [3:0]             north_resp_state
);

  // Every response place is an entry, because a head entry that waits for
  // its victim read leaves the pin register empty.
  localparam int DEPTH = RESPONSE_PLACES;

  // ==========================================================================
  // Queue
  // ==========================================================================

  // Entries stay where they are written and two pointers go round, so that
  // north_resp_ready, seen late in the cycle, moves only the read pointer
  // and loads the pin register. An install response waits here until the
  // victim read of its castout entry has been issued, and the entries
  // behind it wait too.
  logic [DEPTH-1:0]     valid;
  logic [DEPTH-1:0]     waiting;
  logic [5:0]           id          [DEPTH];
  logic [2:0]           result      [DEPTH];
  logic [SET_BITS-1:0]  set         [DEPTH];
  logic [3:0]           way         [DEPTH];
  logic [3:0]           state       [DEPTH];
  logic [3:0]           wait_entry  [DEPTH];
  logic [2:0]           write_pointer;
  logic [2:0]           read_pointer;
  logic                 head_ready;
  logic                 load;
  logic                 taken;
  logic [3:0]           count;
  logic [3:0]           count_next;

  function automatic logic [2:0] advance(input logic [2:0] pointer);
    return pointer == 3'(DEPTH - 1) ? 3'd0 : pointer + 3'd1;
  endfunction

  assign head_ready = valid[read_pointer] && !waiting[read_pointer];
  assign taken      = north_resp_valid && north_resp_ready;
  assign load       = head_ready && (!north_resp_valid || north_resp_ready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid         <= '0;
      waiting       <= '0;
      write_pointer <= '0;
      read_pointer  <= '0;
    end else begin
      for (int entry = 0; entry < DEPTH; entry++) begin
        if (push && write_pointer == 3'(entry)) begin
          valid[entry]   <= 1'b1;
          waiting[entry] <= push_wait;
        end else begin
          if (load && read_pointer == 3'(entry)) begin
            valid[entry] <= 1'b0;
          end
          waiting[entry] <= waiting[entry] && !entry_read_issued[wait_entry[entry]];
        end
      end
      if (push) begin
        write_pointer <= advance(write_pointer);
      end
      if (load) begin
        read_pointer <= advance(read_pointer);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < DEPTH; entry++) begin
      if (push && write_pointer == 3'(entry)) begin
        id[entry]         <= push_id;
        result[entry]     <= push_result;
        set[entry]        <= push_set;
        way[entry]        <= push_way;
        state[entry]      <= push_state;
        wait_entry[entry] <= push_wait_entry;
      end
    end
  end

  // ==========================================================================
  // Pin register
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      north_resp_valid <= 1'b0;
    end else if (load) begin
      north_resp_valid <= 1'b1;
    end else if (north_resp_ready) begin
      north_resp_valid <= 1'b0;
    end
  end

  logic [SET_BITS-1:0] pin_set;

  always_ff @(posedge clk) begin
    if (load) begin
      pin_set           <= set[read_pointer];
      north_resp_id     <= id[read_pointer];
      north_resp_result <= result[read_pointer];
      north_resp_way    <= way[read_pointer];
      north_resp_state  <= state[read_pointer];
    end
  end

  // ==========================================================================
  // Install beat holds
  // ==========================================================================

  // The core writes an INSTALL's data only after taking the response, so an
  // install or reinstall placed in the same set and way keeps its beats back
  // until then. Each placing result is compared once, a cycle after its
  // decide stage, and a matching INSTALLED response records the slot or
  // entry that it holds. No later response can name a way whose install
  // beats are pending, so a response holds at most one slot or entry.
  logic [DEPTH-1:0]  blocking;
  logic [DEPTH-1:0]  blocks_reinstall;
  logic [3:0]        blocked [DEPTH];
  logic [DEPTH-1:0]  match;
  logic              pin_blocking;
  logic              pin_blocks_reinstall;
  logic [3:0]        pin_blocked;
  logic              pin_match;

  always_comb begin
    for (int entry = 0; entry < DEPTH; entry++) begin
      match[entry] = place_valid && valid[entry] && result[entry] == RESULT_INSTALLED
                  && set[entry] == place_set && way[entry] == place_way;
    end
  end

  assign pin_match = place_valid && north_resp_valid && north_resp_result == RESULT_INSTALLED
                  && pin_set == place_set && north_resp_way == place_way;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      blocking     <= '0;
      pin_blocking <= 1'b0;
    end else begin
      for (int entry = 0; entry < DEPTH; entry++) begin
        if ((push && write_pointer == 3'(entry)) || (load && read_pointer == 3'(entry))) begin
          blocking[entry] <= 1'b0;
        end else if (match[entry]) begin
          blocking[entry] <= 1'b1;
        end
      end
      if (load) begin
        pin_blocking <= blocking[read_pointer] || match[read_pointer];
      end else if (taken) begin
        pin_blocking <= 1'b0;
      end else if (pin_match) begin
        pin_blocking <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < DEPTH; entry++) begin
      if (match[entry]) begin
        blocks_reinstall[entry] <= place_reinstall;
        blocked[entry]          <= place_source;
      end
    end
    if (load) begin
      pin_blocks_reinstall <= match[read_pointer] ? place_reinstall : blocks_reinstall[read_pointer];
      pin_blocked          <= match[read_pointer] ? place_source : blocked[read_pointer];
    end else if (pin_match) begin
      pin_blocks_reinstall <= place_reinstall;
      pin_blocked          <= place_source;
    end
  end

  always_comb begin
    install_hold   = '0;
    reinstall_hold = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      if (blocking[entry]) begin
        if (blocks_reinstall[entry]) begin
          reinstall_hold[blocked[entry]] = 1'b1;
        end else begin
          install_hold[blocked[entry]] = 1'b1;
        end
      end
    end
    if (pin_blocking) begin
      if (pin_blocks_reinstall) begin
        reinstall_hold[pin_blocked] = 1'b1;
      end else begin
        install_hold[pin_blocked] = 1'b1;
      end
    end
  end

  // ==========================================================================
  // Occupancy
  // ==========================================================================

  // Entries and the pin register together
  assign count_next = count + 4'(push) - 4'(taken);
  assign full_next  = count_next == 4'(RESPONSE_PLACES);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
    end else begin
      count <= count_next;
    end
  end

endmodule
