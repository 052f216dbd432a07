# CLOCK TRUNK ROUTING
# The partition branches reach a block's clock pin, so the clock layer range
# leaves them out. They keep to the trunk layers by a rule of their own, which
# the nets behind buffers that repairs add take over.
foreach net [get_nets -quiet core_clk_branch_*] {
    set_net_routing -layers $::env(CLOCK_TRUNK_LAYERS) $net
}
