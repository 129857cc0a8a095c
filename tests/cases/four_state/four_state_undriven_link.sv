// ----------------------------------------------------------------------------
// four_state_undriven_link.sv  south_link_ready left floating after reset
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module four_state_undriven_link;

  initial begin
    #200;
    force l3_lco_four_state_tb.south_link_ready = 1'bz;
  end

endmodule
