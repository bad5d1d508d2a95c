# Scan enable tree

# Walk the tree from the scan_en port through buffers and inverter pairs, which
# the repairs build, and fail unless it reaches every scan flop the right way up
# within the fanout limit
set max_fanout 8
set block [ord::get_db_block]
set nets [list [list [$block findNet scan_en] 0]]
set scan_enables 0
set inverted 0
set buffers 0
set widest 0
while {[llength $nets] > 0} {
  lassign [lindex $nets 0] net parity
  set nets [lrange $nets 1 end]
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    incr loads
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    set master [[$inst getMaster] getName]
    if {$pin eq "SCE"} {
      incr [expr {$parity ? "inverted" : "scan_enables"}]
    } elseif {[string match sg13g2_buf_* $master] && $pin eq "A"} {
      incr buffers
      lappend nets [list [[$inst findITerm X] getNet] $parity]
    } elseif {[string match sg13g2_inv_* $master] && $pin eq "A"} {
      incr buffers
      lappend nets [list [[$inst findITerm Y] getNet] [expr {!$parity}]]
    }
  }
  set widest [expr {max($widest, $loads)}]
}
set flops 0
set unchained_flops 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SCE] eq "NULL" || [$inst findITerm SCD] eq "NULL"} {
    continue
  }
  if {[string match ${spare_prefix}* [$inst getName]]} {
    incr unchained_flops
  } else {
    incr flops
  }
}
puts "scan: scan_en tree of $buffers buffers and inverters reaches $scan_enables scan enables ($inverted inverted) for $flops flops, widest net $widest loads; $unchained_flops spare flops have their enable tied low"
if {$scan_enables < $flops || $inverted > 0 || $widest > $max_fanout} {
  error "scan: the scan_en tree misses flops or exceeds a fanout of $max_fanout"
}
