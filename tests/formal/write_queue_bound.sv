// ----------------------------------------------------------------------------
// write_queue_bound.sv  Formal harness of the tag write queue's reservations
// ----------------------------------------------------------------------------

// The arbiter and the queue are the RTL. The stages between them are reduced
// to what the reservations see: a lookup granted at A reaches D four cycles
// later, where it may queue one tag write, and dir_pipeline's last-write and
// release registers follow. Inputs that reach the grants are left free. The
// addresses reach only the match outputs and are tied off.
module write_queue_bound
  import l3_lco_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 link_up,
  input  logic [7:0]           age_period,
  input  logic [1:0]           age_threshold,
  input  logic                 snoop_valid,
  input  logic [1:0]           snoop_type,
  input  logic                 core_valid,
  input  logic [1:0]           core_cmd,
  input  logic                 install_valid,
  input  logic                 reinstall_valid,
  input  logic [MAX_ENTRIES-1:0] entry_freed,
  input  logic                 entry_release,
  input  logic                 entry_allocated,
  input  logic                 response_taken,
  input  logic                 decide_writes,
  input  logic [3:0]           decide_way,
  input  logic [SET_BITS-1:0]  decide_set,
  input  logic [1:0]           decide_tag
);

  // ==========================================================================
  // Link ready
  // ==========================================================================

  // south_link_ready rises once after the init walk and falls only at a core
  // reset, which empties the pipeline and the queue
  logic enable;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable <= 1'b0;
    end else begin
      enable <= enable || link_up;
    end
  end

  // ==========================================================================
  // Arbiter and queue
  // ==========================================================================

  logic                       write_head_valid;
  logic [3:0]                 write_head_way;
  logic [3:0]                 write_head_state;
  logic [LINE_BITS-1:0]       write_head_addr;
  logic [6:0]                 write_head_check;
  logic                       write_grant;
  logic                       write_return;
  dir_op_t                    grant_op;
  tag_write_t [WRITE_DEPTH-1:0] queue_entries;
  logic [WRITE_DEPTH-1:0]     queue_free;
  logic                       write_added;

  dir_arbiter #(
    .TRACKER_ENTRIES (8)
  ) u_arb (
    .clk               (clk),
    .rst_n             (rst_n),
    .enable            (enable),
    .age_period        (age_period),
    .age_threshold     (age_threshold),
    .snoop_valid       (snoop_valid),
    .snoop_type        (snoop_type),
    .snoop_id          ('0),
    .snoop_addr        ('0),
    .core_valid        (core_valid),
    .core_cmd          (core_cmd),
    .core_id           ('0),
    .core_addr         ('0),
    .core_state        ('0),
    .install_valid     (install_valid),
    .install_slot      ('0),
    .install_addr      ('0),
    .install_state     ('0),
    .reinstall_valid   (reinstall_valid),
    .reinstall_entry   ('0),
    .reinstall_addr    ('0),
    .write_valid       (write_head_valid),
    .write_way         (write_head_way),
    .write_state       (write_head_state),
    .write_addr        (write_head_addr),
    .write_check       (write_head_check),
    .snoop_grant       (),
    .core_grant        (),
    .install_grant     (),
    .reinstall_grant   (),
    .write_grant       (write_grant),
    .entry_freed       (entry_freed),
    .entry_release     (entry_release),
    .entry_allocated   (entry_allocated),
    .write_return      (write_return),
    .response_taken    (response_taken),
    .entry_addr        ('0),
    .entry_live        ('0),
    .slot_addr         ('0),
    .slot_busy         ('0),
    .grant_op          (grant_op),
    .grant_check       (),
    .grant_entry_match (),
    .grant_slot_match  ()
  );

  // Stages L, M, C and D, each holding whether its operation is a lookup
  logic [3:0] lookup_stage;
  logic       lookup;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_stage <= '0;
    end else begin
      lookup_stage <= {lookup_stage[2:0], grant_op.valid && grant_op.kind != OP_WRITE};
    end
  end

  assign lookup = lookup_stage[3];

  // The decided write waits a cycle in the last-write register, and the
  // reservation of a lookup that added no write returns a cycle after that
  logic                 last_write_valid;
  logic                 last_release;
  logic [3:0]           last_write_way;
  logic [LINE_BITS-1:0] last_write_addr;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_write_valid <= 1'b0;
      last_release     <= 1'b0;
      write_return     <= 1'b0;
    end else begin
      last_write_valid <= lookup && decide_writes;
      last_release     <= lookup;
      write_return     <= last_release && !write_added;
    end
  end

  // A few tags per set are enough to make later writes replace queued ones
  always_ff @(posedge clk) begin
    last_write_way  <= decide_way;
    last_write_addr <= {26'd0, decide_tag, decide_set};
  end

  tag_write_queue u_queue (
    .clk           (clk),
    .rst_n         (rst_n),
    .write_valid   (last_write_valid),
    .write_way     (last_write_way),
    .write_one_hot (16'd1 << last_write_way),
    .write_state   (4'd1),
    .write_addr    (last_write_addr),
    .write_check   (7'd0),
    .head_valid    (write_head_valid),
    .head_way      (write_head_way),
    .head_state    (write_head_state),
    .head_addr     (write_head_addr),
    .head_check    (write_head_check),
    .head_grant    (write_grant),
    .entries       (queue_entries),
    .free_one_hot  (queue_free),
    .write_added   (write_added)
  );

  // ==========================================================================
  // Counts
  // ==========================================================================

  function automatic int count_ones(input logic [15:0] bits);
    int count;
    count = 0;
    for (int index = 0; index < 16; index++) begin
      count = count + int'(bits[index]);
    end
    return count;
  endfunction

  function automatic int one_hot_value(input logic [WRITE_CREDITS:0] bits);
    int value;
    value = 0;
    for (int index = 0; index <= WRITE_CREDITS; index++) begin
      if (bits[index]) value = index;
    end
    return value;
  endfunction

  logic [WRITE_DEPTH-1:0] queue_valid;
  int                     held;
  int                     credits;
  int                     in_flight;

  always_comb begin
    for (int entry = 0; entry < WRITE_DEPTH; entry++) begin
      queue_valid[entry] = queue_entries[entry].valid;
    end
  end

  // The arbiter's count in this cycle, before this cycle's grant and return
  // are applied
  assign held      = count_ones(16'(queue_valid));
  assign credits   = one_hot_value(u_arb.write_credits);
  assign in_flight = count_ones(16'(lookup_stage)) + int'(last_release) + int'(write_return);

  // ==========================================================================
  // Properties
  // ==========================================================================

  // The run starts in reset
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) assume (!rst_n);
  end

  always @(posedge clk) begin
    if (started && rst_n) begin
      // Every credit is free, reserved by an operation in flight, or held
      // by a queued write
      assert (count_ones(16'(u_arb.write_before)) == 1);
      assert (!(u_arb.write_freed && u_arb.write_taken));
      assert (count_ones(16'(u_arb.write_credits)) == 1);
      assert (credits + in_flight + held == WRITE_CREDITS);

      // One queued write at most for each set and way
      for (int first = 0; first < WRITE_DEPTH; first++) begin
        for (int second = first + 1; second < WRITE_DEPTH; second++) begin
          assert (!(queue_valid[first] && queue_valid[second]
                    && u_queue.store_way[first] == u_queue.store_way[second]
                    && u_queue.store_addr[first][SET_BITS-1:0] == u_queue.store_addr[second][SET_BITS-1:0]));
        end
      end

      // Nothing is granted before the link is up
      if (!enable) assert (in_flight == 0 && held == 0);

      // The issue pointer stays within the queue
      assert (u_queue.pointer < WRITE_DEPTH);

      // Reservations in flight keep two credits away from the queue and the
      // write landing in it, so a write never lands on a full queue
      assert (held + int'(last_write_valid) <= WRITE_CREDITS - 2);
      if (last_write_valid) assert (queue_free != '0);

      // Every entry is used, the last one only by a write that lands while
      // the head issues
      cover (queue_valid[WRITE_DEPTH-1]);
      cover (held + int'(last_write_valid) == WRITE_DEPTH);
    end
  end

endmodule
