# cor_tile clock tree

clock_tree_synthesis {*}$cts_args

# The sum gates drive eleven flops of one lag each, and their root buffers
# go. The shadow gates' trees stay.
source flow/gated_roots.tcl
puts "clock tree: [remove_gated_roots $GATED_NET_MAX_FLOPS] root buffers behind clock gates removed"
