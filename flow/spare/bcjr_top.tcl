# Top spares: most at the spine's west end, beside the register file, the
# crossings, the reset synchronizers and the test clock unit, the rest along
# the spine and in the port strip. The west clusters nearest the register
# file carry hold cells.
set spare_clusters {}
set index 0
foreach y {98 105 112 119} {
  foreach x {6 20 34 48 62} {
    set holds 0
    if {$x < 30 && $y > 100} {
      set holds 2
    }
    lappend spare_clusters [list [format spare_c%02d $index] $x $y spine-west $holds]
    incr index
  }
}
foreach {x y} {110 102 170 118 230 102 290 118 350 102 410 118 470 102} {
  lappend spare_clusters [list [format spare_c%02d $index] $x $y spine 0]
  incr index
}
foreach x {120 200 300 400} {
  lappend spare_clusters [list [format spare_c%02d $index] $x 4.5 port-strip 0]
  incr index
}
