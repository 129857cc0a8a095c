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
  input  logic [3:0]             push_way,
  input  logic [3:0]             push_state,
  input  logic                   push_wait,
  input  logic [3:0]             push_wait_entry,
  input  logic [MAX_ENTRIES-1:0] entry_read_issued,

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
  logic [DEPTH-1:0]  valid;
  logic [DEPTH-1:0]  waiting;
  logic [5:0]        id          [DEPTH];
  logic [2:0]        result      [DEPTH];
  logic [3:0]        way         [DEPTH];
  logic [3:0]        state       [DEPTH];
  logic [3:0]        wait_entry  [DEPTH];
  logic [2:0]        write_pointer;
  logic [2:0]        read_pointer;
  logic              head_ready;
  logic              load;
  logic              taken;
  logic [3:0]        count;
  logic [3:0]        count_next;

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

  always_ff @(posedge clk) begin
    if (load) begin
      north_resp_id     <= id[read_pointer];
      north_resp_result <= result[read_pointer];
      north_resp_way    <= way[read_pointer];
      north_resp_state  <= state[read_pointer];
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
