set report_file $::env(SPARE_REPORT)
set prefix spare

# Any error ends the report with a failure, so that a report that cannot run
# never passes.
proc fail {message} {
  puts "FAIL spare report: $message"
  exit 1
}

proc line {text} {
  global output
  puts $output $text
  puts $text
}

# The database keeps bus brackets of names escaped
proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

# MAPPING LIST
if {[catch {
  set in [open $::env(SPARE_CHANGES)]
  set rows {}
  set number 0
  while {[gets $in text] >= 0} {
    incr number
    if {[string trim $text] eq "" || [string index $text 0] eq "#"} {
      continue
    }
    set fields [split $text "\t"]
    if {[llength $fields] != 4} {
      error "$::env(SPARE_CHANGES):$number: unparsed line: $text"
    }
    lappend rows $fields
  }
  close $in
  if {![llength $rows]} {
    error "$::env(SPARE_CHANGES): no change listed"
  }
} message]} {
  fail $message
}

# DESIGN
if {[catch {
  foreach lef $::env(SPARE_LEFS) {
    read_lef $lef
  }
  define_corners slow fast
  foreach lib $::env(SPARE_SLOW_LIBS) {
    read_liberty -corner slow $lib
  }
  foreach lib $::env(SPARE_FAST_LIBS) {
    read_liberty -corner fast $lib
  }
  read_def $::env(SPARE_DEF)
  read_spef -corner slow $::env(SPARE_SLOW_SPEF)
  read_spef -corner fast $::env(SPARE_FAST_SPEF)
  set ::env(SIGNOFF_MODE) func
  set ::env(CLOCK_PERIOD) $::env(SPARE_PERIOD)
  set ::clock_tree_built 1
  source $::env(SPARE_SDC)
  set fanout_limit [sta::max_fanout_check_limit]
} message]} {
  fail $message
}
set block [ord::get_db_block]
set output [open $report_file w]

# SPARES BY CLUSTER
# A spare is left while every input sits on a tie of its own cluster and its
# clock, if it has one, on the tree.
set used {}
set left {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp "^${prefix}_(\[0-9\]+)_(.+)_(\[0-9\]+)\$" $name -> cluster kind copy] || $kind eq "tie"} {
    continue
  }
  set master [[$inst getMaster] getName]
  set inputs {}
  set outputs {}
  set taken 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    set net_name [expr {$net eq "NULL" ? "-" : [string map {\\ {}} [$net getName]]}]
    if {[$iterm isInputSignal]} {
      lappend inputs "$pin=$net_name"
      if {$pin ne "CLK" && ![regexp "^${prefix}_${cluster}_(low|high)\$" $net_name]} {
        set taken 1
      }
    } elseif {$net_name ne "-"} {
      lappend outputs "$pin=$net_name"
    }
  }
  if {$taken || [llength $outputs]} {
    dict lappend used $cluster [list $name $kind $master $inputs $outputs]
  } else {
    dict incr left $kind
    dict incr left_by_cluster "$cluster $kind"
  }
}

line "spares taken, by cluster"
set taken_count 0
foreach cluster [lsort [dict keys $used]] {
  foreach spare [dict get $used $cluster] {
    lassign $spare name kind master inputs outputs
    line [format "  %s  %-22s %-10s in %s  out %s" $cluster $name $kind [join $inputs ,] [join $outputs ,]]
    incr taken_count
  }
}
line "spares left, by cluster"
set clusters [lsort -unique [lmap key [dict keys $left_by_cluster] {lindex $key 0}]]
foreach cluster $clusters {
  set kinds {}
  foreach key [lsort [dict keys $left_by_cluster "$cluster *"]] {
    lappend kinds "[lindex $key 1] [dict get $left_by_cluster $key]"
  }
  line "  $cluster  [join $kinds {, }]"
}
set total 0
set kinds {}
foreach kind [lsort [dict keys $left]] {
  lappend kinds "$kind [dict get $left $kind]"
  incr total [dict get $left $kind]
}
line "spares left in total: $total ([join $kinds {, }]), $taken_count taken"

# NETS OF THE CHANGE
# Each net that a listed pin moved onto; a net whose driver pin is listed is
# one that the change created.
set created {}
set nets {}
foreach row $rows {
  lassign $row name pin before after
  if {$after eq "-" || [regexp "^${prefix}_\[0-9\]+_(low|high)\$" $after]} {
    continue
  }
  if {$after ni $nets} {
    lappend nets $after
  }
  set inst [$block findInst [db_name $name]]
  if {$inst eq "NULL"} {
    fail "no instance $name of the list in $::env(SPARE_DEF)"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    fail "no pin $name/$pin of the list in $::env(SPARE_DEF)"
  }
  if {[$iterm isOutputSignal]} {
    lappend created $after
  }
}

set failures {}
line "nets of the change, slow corner, with the limits that bind"
line [format "  %-44s %-8s %6s %6s %9s %9s %9s %9s" net kind fanout limit "load pF" "limit pF" "slew ns" "limit ns"]
foreach net_name $nets {
  set net [get_nets -quiet [db_name $net_name]]
  if {$net eq ""} {
    fail "no net $net_name of the list in $::env(SPARE_DEF)"
  }
  set fanout 0
  set slew 0.0
  foreach pin [get_pins -quiet -of_objects $net] {
    if {[get_property $pin direction] eq "input"} {
      incr fanout
    }
    sta::redirect_string_begin
    report_slews -scenes slow -digits 4 $pin
    set text [sta::redirect_string_end]
    if {![regexp {\^ [0-9.]+:([0-9.]+) v [0-9.]+:([0-9.]+)} $text -> rise fall]} {
      fail "unparsed slew of [get_full_name $pin]: $text"
    }
    set slew [expr {max($slew, $rise, $fall)}]
  }
  foreach port [get_ports -quiet -of_objects $net] {
    if {[get_property $port direction] eq "output"} {
      incr fanout
    }
  }
  set load [expr {[$net capacitance slow max] * 1e12}]

  # Limits of the driver at either corner, as the timer checks them
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -net $net -verbose
  set text [sta::redirect_string_end]
  set slew_limit [set cap_limit ""]
  regexp {max slew\s+([0-9.]+)} $text -> slew_limit
  regexp {max capacitance\s+([0-9.]+)} $text -> cap_limit
  if {$slew_limit eq "" || $cap_limit eq ""} {
    fail "no slew or capacitance limit on $net_name"
  }
  set kind [expr {$net_name in $created ? "created" : "tapped"}]
  line [format "  %-44s %-8s %6d %6d %9.4f %9.2f %9.4f %9.2f" $net_name $kind $fanout [expr {int($fanout_limit)}] \
          $load $cap_limit $slew $slew_limit]
  if {$fanout > $fanout_limit} {
    lappend failures "$net_name has a fanout of $fanout, over $fanout_limit"
  }
  if {[regexp {VIOLATED} $text]} {
    lappend failures "$net_name is over its slew or capacitance limit"
  }
}
close $output

foreach failure $failures {
  puts "FAIL spare report: $failure"
}
if {[llength $failures]} {
  exit 1
}
puts "PASS spare report: $taken_count spares taken, $total left, [llength $nets] nets of the change within fanout $fanout_limit, slew and capacitance limits"
