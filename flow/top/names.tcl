# Names that the parasitics reader needs, given on the loaded database by
# the eco and final stages

# The tree stage names each macro's clock buffer and net after the macro,
# and kept the escapes of its brackets, which the parasitics reader rejects
foreach object [concat [$block getNets] [$block getInsts]] {
  set name [$object getName]
  if {[string match fclk_macro_* $name] && [string first "\\" $name] >= 0} {
    $object rename [string map {"\\" ""} $name]
  }
}

# The return bus's chain nets carry the names of their OR gates, and a
# parasitics node of such a net reads as a pin of the gate
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} { $net rename ${name}_net }
}
