# Top scan chains

set block [ord::get_db_block]
set row_pitch [[[lindex [$block getRows] 0] getSite] getHeight]

# Net on a flop's output pin, made when the pin is unused
proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_$pin"]
    $iterm connect $net
  }
  return $net
}

# Flop that a synchronizer's first stage feeds
proc next_stage {inst} {
  set nets [list [[$inst findITerm Q] getNet]]

  # Follow buffers that placement may have put on the link
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      set name [[$iterm getMTerm] getName]
      set master [[[$iterm getInst] getMaster] getName]
      if {$name eq "D"} {
        return [$iterm getInst]
      }
      if {[string match sg13g2_buf* $master] && [$iterm isInputSignal]} {
        lappend nets [[[$iterm getInst] findITerm X] getNet]
      }
    }
  }
  error "synchronizer stage [$inst getName] feeds no flop"
}

foreach {clock index} $scan_chains {
  # Collect the clock's scan flops of the top level
  set flops {}
  foreach cell [all_registers -clock $clock -edge_triggered -cells] {
    set inst [$block findInst [get_full_name $cell]]
    if {[[$inst getMaster] getName] eq $scan_flop} {
      lappend flops $inst
    }
  }
  if {[llength $flops] == 0} {
    error "scan: no scan flops on $clock"
  }

  # Order them along the rows, alternating direction, so that each link is short
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set row [expr {$y / $row_pitch}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
  }
  set order [lmap item [lsort -integer -index 1 [lsort -integer -index 0 $keyed]] {lindex $item 2}]

  # Follow every synchronizer's first stage by its second, so that the first stage feeds nothing else
  foreach pattern $sync_first_stage_patterns {
    foreach inst $order {
      if {![string match $pattern [$inst getName]]} {
        continue
      }
      set second [next_stage $inst]
      set order [lsearch -all -inline -not -exact $order $second]
      set at [lsearch -exact $order $inst]
      set order [linsert $order [expr {$at + 1}] $second]
    }
  }

  # Wire the chain from its scan input port through every flop to its scan output port
  set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
  foreach inst $order {
    [$inst findITerm SCD] connect $previous
    set previous [output_net $inst Q]
  }
  set port [$block findBTerm "scan_out\[$index\]"]
  set tied [$port getNet]
  $port disconnect
  $port connect $previous
  foreach iterm [$tied getITerms] {
    set tie [$iterm getInst]
    if {[[$tie getMaster] getType] ne "BLOCK" && [llength [$tied getITerms]] == 1} {
      odb::dbInst_destroy $tie
    }
  }
  if {[llength [$tied getITerms]] == 0 && [llength [$tied getBTerms]] == 0} {
    odb::dbNet_destroy $tied
  }
  puts "scan: chain $index on $clock through [llength $order] flops"
}
