set block [ord::get_db_block]

proc center_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc output_net {inst} {
  set iterm [$inst findITerm Q]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
    $iterm connect $net
  }
  return $net
}

# A net left with only its driver goes, with the driver and whatever fed
# only that driver.
proc remove_dead_driver {net} {
  set iterms [$net getITerms]
  if {[llength [$net getBTerms]] > 0 || [llength $iterms] > 1} {
    return
  }
  if {[llength $iterms] == 0} {
    odb::dbNet_destroy $net
    return
  }
  set driver [[lindex $iterms 0] getInst]
  if {![[lindex $iterms 0] isOutputSignal] || [[$driver getMaster] isBlock]} {
    return
  }
  set inputs {}
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  foreach input $inputs {
    remove_dead_driver $input
  }
}

# SCAN FLOPS
set flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
    lappend flops $inst
  }
}

# RESET SYNCHRONIZER
# Its stages go into one chain in their own order, so that the first stage
# feeds only the second and never ends a chain.
set sync_stages {}
foreach inst $flops {
  if {[string match $reset_sync_pattern [$inst getName]]} {
    lappend sync_stages $inst
  }
}
if {[llength $sync_stages] < 2} {
  error "reset synchronizer not found among the scan flops ($reset_sync_pattern)"
}
set sync_outputs {}
foreach inst $sync_stages {
  lappend sync_outputs [[[$inst findITerm Q] getNet] getId]
}
set sync_order {}
foreach inst $sync_stages {
  set data_net [[$inst findITerm D] getNet]
  if {$data_net eq "NULL" || [lsearch -exact $sync_outputs [$data_net getId]] < 0} {
    lappend sync_order $inst
  }
}
if {[llength $sync_order] != 1} {
  error "cannot tell the first stage of the reset synchronizer"
}
while {[llength $sync_order] < [llength $sync_stages]} {
  set previous_net [[[lindex $sync_order end] findITerm Q] getNet]
  set next {}
  foreach inst $sync_stages {
    if {[[$inst findITerm D] getNet] eq $previous_net} {
      set next $inst
    }
  }
  if {$next eq {}} {
    error "reset synchronizer stages do not form one line"
  }
  lappend sync_order $next
}
puts "Reset synchronizer, first stage [[lindex $sync_order 0] getName]"

# PLACEMENT ORDER
# Units are single flops, or the synchronizer as a whole at its first stage.
set units {}
foreach inst $flops {
  if {[lsearch -exact $sync_stages $inst] < 0} {
    lappend units [concat [center_of $inst] [list $inst]]
  }
}
lappend units [concat [center_of [lindex $sync_order 0]] [list $sync_order]]
set units [lsort -integer -index 1 [lsort -integer -index 0 $units]]

# CHAINS
# The die is cut into horizontal bands of equal flop count, one chain each,
# south to north as the scan pins. A chain runs east through the lower half
# of its band and back west through the upper half, so that both of its ends
# lie near the west edge.
set unit_count [llength $units]
set chain_lengths {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set first [expr {$chain * $unit_count / $scan_chains}]
  set last [expr {($chain + 1) * $unit_count / $scan_chains - 1}]
  set band [lsort -integer -index 1 [lrange $units $first $last]]
  set half [expr {[llength $band] / 2}]
  set outbound [lsort -integer -index 0 [lrange $band 0 [expr {$half - 1}]]]
  set inbound [lsort -integer -decreasing -index 0 [lrange $band $half end]]

  set order {}
  foreach unit [concat $outbound $inbound] {
    lappend order {*}[lindex $unit 2]
  }

  set previous_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach inst $order {
    [$inst findITerm SCD] connect $previous_net
    set previous_net [output_net $inst]
  }

  # The scan output was tied low in the netlist: its driver goes, and the
  # port moves to the last flop of the chain.
  set port [$block findBTerm "scan_out\[$chain\]"]
  set tied_net [$port getNet]
  $port disconnect
  $port connect $previous_net
  if {$tied_net ne "NULL"} {
    remove_dead_driver $tied_net
  }
  lappend chain_lengths [llength $order]
}
puts "Scan chains stitched, lengths $chain_lengths"
