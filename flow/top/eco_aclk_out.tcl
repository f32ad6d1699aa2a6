# Mends a routed top built before the tree stage removed aclk_out's output
# buffer (commit 5586faa). In such a top, as in run clean-4, the buffer
# stays on aclk's tree and drives an unloaded net named aclk_out, which the
# written netlist joins to the port as a second driver: sign-off's
# structure check fails, and flat timing cannot map the net's parasitics.
# The unloaded net is renamed; no cell and no wire changes. Not part of
# make signoff: a top built from the current tree stage has no such net.
read_db $::env(TOP_FIX_INPUT)
set block [ord::get_db_block]
set port_net [[$block findBTerm aclk_out] getNet]
set net [$block findNet aclk_out]
if {$net eq "NULL" || $net eq $port_net} {
  error "aclk_out: no second net of the port's name"
}
set iterms [$net getITerms]
if {[llength [$net getBTerms]] || [llength $iterms] != 1 || ![[lindex $iterms 0] isOutputSignal]} {
  error "aclk_out: the net of the port's name has loads or more than one driver"
}
set driver [[lindex $iterms 0] getInst]
$net rename aclk_out_unloaded
puts "aclk_out: [$driver getName]'s unloaded output net renamed aclk_out_unloaded; the port is on [$port_net getName]"
write_db $::env(TOP_FIX_OUTPUT)
