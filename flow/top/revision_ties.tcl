# Revision tie pairs

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Pair the ties of each metal revision bit
set pairs [revision_pairs]
if {[dict size $pairs] != $revision_bits} {
  error "revision: [dict size $pairs] tie pairs match $revision_tie_pattern, the register has $revision_bits bits"
}

# Put each pair side by side where global placement left its low tie, low
# tie first, and lock both, so that legalization places the rest around them
# and a metal-only change finds the other tie in the next site
set segments [cell_area_segments]
set taken [locked_runs]
dict for {bit pair} $pairs {
  set low [dict get $pair low]
  set high [dict get $pair high]
  set width [expr {[[$low getMaster] getWidth] + [[$high getMaster] getWidth]}]
  lassign [$low getLocation] x y
  set place [run_place $segments [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $width $taken]
  if {$place eq ""} {
    error "revision: no row near [$low getName] holds its pair"
  }
  lassign $place x y orient
  dict lappend taken $y [list $x [expr {$x + $width}]]
  foreach inst [list $low $high] {
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus LOCKED
    $inst setDoNotTouch 1
    incr x [[$inst getMaster] getWidth]
  }
  puts [format "revision: %s ties at (%.2f, %.2f) %s" $bit [expr {[lindex [$low getLocation] 0] / double($dbu)}] \
    [expr {$y / double($dbu)}] $orient]
}
