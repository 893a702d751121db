lassign $argv lef edge spine band margin

set file [open $lef]
while {[gets $file line] >= 0} {
  if {[regexp {^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} $line -> part_w part_h]} break
}
close $file

# Two columns of partitions with edge columns and the spine across, at
# width:height = 1:1.2. The three channels between the rows take what the
# four rows and two bands leave of the height.
set width [expr {0.432 * ceil((2 * $edge + 2 * $part_w + $spine) / 0.432)}]
set height [expr {0.27 * round(1.2 * $width / 0.27)}]
set channel [expr {($height - 2 * $band - 4 * $part_h) / 3}]
if {$channel <= 0 || $channel > 12} {
  puts stderr "top_outline: a channel of $channel um is out of range"
  exit 1
}
puts [format "%.3f %.3f %.3f %.3f %.3f %.3f %.3f" $width $height $margin $margin \
  [expr {$width - $margin}] [expr {$height - $margin}] $channel]
