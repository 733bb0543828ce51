# cor_tile clock tree

clock_tree_synthesis {*}$cts_args

# The sum gates drive ten flops of one lag each, and their root buffers
# are sized down. The shadow gates' trees stay.
source flow/gated_roots.tcl
set roots [gated_roots $GATED_NET_MAX_FLOPS]
foreach buffer $roots {
    replace_cell [get_cells [$buffer getName]] $GATED_ROOT_CELL
}
puts "clock tree: [llength $roots] root buffers behind clock gates sized to $GATED_ROOT_CELL"
