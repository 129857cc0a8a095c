// ----------------------------------------------------------------------------
// inbound_probe.sv  Per-cycle trace of the castout-in path
// ----------------------------------------------------------------------------

// Bound into l3_lco in a measurement build of the bench, never in sign-off,
// which keeps its bench at the pins
module inbound_probe (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rx_valid,
  input  logic [1:0]  rx_class,
  input  logic [2:0]  rx_credit,
  input  logic        tx_accept,
  input  logic        tx_refuse,
  input  logic        buffer_write,
  input  logic        install_read,
  input  logic        writeback_read,
  input  logic [2:0]  buffer_request,
  input  logic        held_write,
  input  logic        held_read,
  input  logic [7:0]  holds,
  input  logic        pass_hit,
  input  logic        install_lookup,
  input  logic        install_waiting,
  input  logic        copy_valid,
  input  logic        copy_from_outbuf,
  input  logic        install_credit,
  input  logic        head_valid,
  input  logic        head_settled,
  input  logic        head_keep,
  input  logic [15:0][2:0] phase
);

  int cycle;

  function automatic int count_phase(input logic [15:0][2:0] phases, input logic [2:0] value);
    int count;
    count = 0;
    for (int slot = 0; slot < 16; slot++) begin
      if (phases[slot] == value) count++;
    end
    return count;
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      cycle <= 0;
    end else begin
      cycle <= cycle + 1;
      $display("PROBE %0d rx=%0d cls=%0d credit=%b accept=%0d refuse=%0d write=%0d read=%0d wb=%0d request=%b held_write=%0d held_read=%0d holds=%0d pass=%0d lookup=%0d install_waiting=%0d copy=%0d outbuf=%0d install_credit=%0d head=%0d%0d%0d accepted=%0d owner=%0d writing=%0d sent=%0d",
               cycle, rx_valid, rx_class, rx_credit, tx_accept, tx_refuse, buffer_write, install_read, writeback_read, buffer_request,
               held_write, held_read, holds, pass_hit, install_lookup, install_waiting, copy_valid, copy_from_outbuf,
               install_credit, head_valid, head_settled, head_keep,
               count_phase(phase, 3'd1), count_phase(phase, 3'd2), count_phase(phase, 3'd3),
               count_phase(phase, 3'd6));
    end
  end

endmodule

bind l3_lco inbound_probe u_inbound_probe (
  .clk              (core_clk),
  .rst_n            (u_stage.rst_n),
  .rx_valid         (south_lco_rx_valid),
  .rx_class         (south_lco_rx_class),
  .rx_credit        (south_lco_rx_credit),
  .tx_accept        (south_lco_tx_valid && south_lco_tx_class == 2'd1 && south_lco_tx_cmd == 3'd0),
  .tx_refuse        (south_lco_tx_valid && south_lco_tx_class == 2'd1 && south_lco_tx_cmd == 3'd1),
  .buffer_write     (u_stage.inbuf_pick[0]),
  .install_read     (u_stage.inbuf_pick[1]),
  .writeback_read   (u_stage.inbuf_pick[2]),
  .buffer_request   (u_stage.inbuf_request),
  .held_write       (u_stage.hold_take),
  .held_read        (u_stage.install_held_grant),
  .holds            (8'($countones(u_stage.hold_valid))),
  .pass_hit         (u_stage.pass_grant),
  .install_lookup   (install_grant),
  .install_waiting  (u_install.install_valid),
  .copy_valid       (u_stage.install_valid),
  .copy_from_outbuf (u_stage.install_from_outbuf),
  .install_credit   (u_stage.install_available),
  .head_valid       (u_stage.data_head_valid),
  .head_settled     (u_stage.data_head_settled),
  .head_keep        (u_stage.data_head_keep),
  .phase            (u_install.phase)
);
