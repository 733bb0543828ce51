# cor_tile clock tree

clock_tree_synthesis {*}$cts_args

# The sum gates drive eleven flops of one lag each, and their root buffers
# go. The shadow gates' trees stay.
source flow/gated_roots.tcl
puts "clock tree: [remove_gated_roots $GATED_NET_MAX_FLOPS] root buffers behind clock gates removed"

# gates that now drive their flops straight, sized up
set resized 0
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set buffered 0
    foreach iterm [input_loads [[$inst findITerm GCLK] getNet]] {
        if {[lsearch -exact $CLOCK_BUFFERS [[[$iterm getInst] getMaster] getName]] >= 0} {
            set buffered 1
        }
    }
    if {$buffered} continue
    replace_cell [get_cells [$inst getName]] $BARE_GATE_CELL
    incr resized
}
puts "clock tree: $resized clock gates without a root buffer sized to $BARE_GATE_CELL"
