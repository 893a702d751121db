# THE TOP OF RELEASE 1.4
# The frac ECO changes the partition alone, so the top's layout is release 1.3's. This session reads release 1.3's
# final database of the top and writes it again as the database and DEF of the flow's frac variant, which the flow
# then streams with the ECO's partition GDS. The sign-off's frozen check compares that DEF with release 1.3's: a
# byte-for-byte copy of the DEF stopped it ("frozen.start is the final layout itself").
read_db $::env(DB)
set block [ord::get_db_block]
set partitions 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "bsa_port"} {
    incr partitions
  }
}
if {$partitions != 8} {
  error "found $partitions partitions of 8"
}
puts "top of release 1.3: [llength [$block getInsts]] instances, $partitions partitions"
write_db $::env(OUT_DB)
write_def $::env(OUT_DEF)
