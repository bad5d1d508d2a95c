# Scan flop swap

# Replace every edge-triggered register by the scan flop under the same name,
# since the database refuses to swap between masters with unlike pins
set block [ord::get_db_block]
set scan_master [[ord::get_db] findMaster $scan_flop]
set scan_enable [$block findNet scan_en]
set swapped 0
set kept 0
foreach cell [all_registers -edge_triggered -cells] {
  set inst [$block findInst [get_full_name $cell]]
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  if {$master eq $scan_master} {
    incr kept
    continue
  }

  # note the connections, then rebuild the instance
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "scan: $scan_flop has no pin $pin for $name ([$master getName])"
    }
    $iterm connect $net
  }
  [$inst findITerm SCE] connect $scan_enable
  incr swapped
}
puts "scan: $swapped flops swapped to $scan_flop, $kept were already"
