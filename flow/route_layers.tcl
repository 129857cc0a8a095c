# ----------------------------------------------------------------------------
# route_layers.tcl  Routing layers and global-route capacity
# ----------------------------------------------------------------------------

set ::env(MIN_ROUTING_LAYER)     M2
set ::env(MAX_ROUTING_LAYER)     M7
set ::env(MIN_CLK_ROUTING_LAYER) M2
source /opt/orfs/flow/platforms/asap7/fastroute.tcl

# The platform holds back a quarter of every layer. Above M3 only a tenth is
# held back, since the south band's horizontal wires overflow M4 and M6 at a
# quarter while the vertical layers stay nearly empty (run route_ends).
set_global_routing_layer_adjustment M4-M7 0.10
