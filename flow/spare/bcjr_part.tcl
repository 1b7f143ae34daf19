# Partition spares: a grid of 14 clusters over the cell rows above the SRAMs
set spare_clusters {}
set index 0
foreach {y band} {70 north 48 middle} {
  foreach {x side} {14 west 36 west 58 centre 80 centre 102 centre 124 east 146 east} {
    lappend spare_clusters [list [format spare_c%02d $index] $x $y $band-$side 0]
    incr index
  }
}
