# PORT STAGES
# A port's stage is taken from the netlist: every register and clock gate that
# an input reaches through logic in one cycle, with the registers behind each
# such gate, and every register in the fanin of an output, with the gates that
# clock them. Registers and gates are known by their CLK and GATE pins, so
# this reads the same with or without Liberty.
set port_stage_skip {clk_core rst_n scan_en test_mode scan_in* scan_out*}

proc stage_kind {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return macro
  }
  if {[$inst findITerm GATE] ne "NULL"} {
    return gate
  }
  if {[$inst findITerm CLK] ne "NULL"} {
    return register
  }
  return logic
}

proc stage_outputs {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

# Registers clocked by a gate, through the buffers of its branch.
proc gated_registers {gate} {
  set found {}
  set queue [stage_outputs $gate]
  set seen {}
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    if {[dict exists $seen [$net getId]]} {
      continue
    }
    dict set seen [$net getId] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      switch [stage_kind $inst] {
        register {
          if {[[$iterm getMTerm] getName] eq "CLK"} {
            lappend found $inst
          }
        }
        logic {
          lappend queue {*}[stage_outputs $inst]
        }
      }
    }
  }
  return $found
}

# The gate that clocks a register, or NULL when its clock comes ungated.
proc clocking_gate {register} {
  set net [[$register findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return NULL
    }
    switch [stage_kind $driver] {
      gate {
        return $driver
      }
      logic {
        set net NULL
        foreach iterm [$driver getITerms] {
          if {[$iterm isInputSignal]} {
            set net [$iterm getNet]
          }
        }
      }
      default {
        return NULL
      }
    }
  }
  return NULL
}

proc input_stage {bterm} {
  set found {}
  set queue [list [$bterm getNet]]
  set seen {}
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    if {$net eq "NULL" || [dict exists $seen [$net getId]]} {
      continue
    }
    dict set seen [$net getId] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      switch [stage_kind $inst] {
        register {
          if {$pin ne "CLK"} {
            lappend found $inst
          }
        }
        gate {
          if {$pin ne "CLK"} {
            lappend found $inst {*}[gated_registers $inst]
          }
        }
        logic {
          lappend queue {*}[stage_outputs $inst]
        }
      }
    }
  }
  return $found
}

proc output_stage {bterm} {
  set found {}
  set queue [list [$bterm getNet]]
  set seen {}
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    if {$net eq "NULL" || [dict exists $seen [$net getId]]} {
      continue
    }
    dict set seen [$net getId] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      switch [stage_kind $inst] {
        register {
          lappend found $inst
          set gate [clocking_gate $inst]
          if {$gate ne "NULL"} {
            lappend found $gate
          }
        }
        logic {
          foreach input [$inst getITerms] {
            if {[$input isInputSignal]} {
              lappend queue [$input getNet]
            }
          }
        }
      }
    }
  }
  return $found
}

# Stage members by port group (the name up to its first underscore): a dict
# from group to a dict from instance name to the instance.
proc port_stages {block} {
  global port_stage_skip
  set stages {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set skip 0
    foreach pattern $port_stage_skip {
      if {[string match $pattern $name]} {
        set skip 1
      }
    }
    if {$skip || [$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set group [lindex [split $name _] 0]
    if {[$bterm getIoType] eq "INPUT"} {
      set members [input_stage $bterm]
    } else {
      set members [output_stage $bterm]
    }
    foreach inst $members {
      dict set stages $group [$inst getName] $inst
    }
  }
  return $stages
}
