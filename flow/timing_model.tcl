# raton_rp3 timing model

# Keep the text of a full report, with its clock paths expanded
proc model_report {args} {
  tee -variable text -quiet [list report_checks {*}$args -format full_clock_expanded -digits 4]
  return $text
}

# Split a report into its paths, keeping the times that the arcs are derived from. The launch part runs to the data
# arrival time, the capture part to the data required time.
proc model_paths {text} {
  set paths {}
  set path {}
  foreach line [split $text \n] {
    if {[regexp {^Startpoint: } $line]} {
      if {[dict size $path] > 0} {
        lappend paths $path
      }
      set path [dict create section launch header start uncertainty 0.0 crpr 0.0]
    }
    if {[dict size $path] == 0} {
      continue
    }
    if {[regexp {^Endpoint: } $line]} {
      dict set path header end
    }
    if {[regexp {clocked by (\S+)\)} $line -> clock]} {
      dict set path [dict get $path header]_clock $clock
    }
    if {[regexp {^Path Group: (.*\S)} $line -> group]} {
      dict set path group $group
    }
    if {[regexp {^Path Type: (max|min)} $line -> type]} {
      dict set path type $type
    }
    set section [dict get $path section]
    if {[regexp {^\s+(-?[0-9.]+)\s+data (arrival|required) time$} $line -> time kind]} {
      if {$kind eq "arrival" && $section eq "launch"} {
        dict set path arrival $time
        dict set path section capture
      } elseif {$kind eq "required" && $section eq "capture"} {
        dict set path required $time
        dict set path section done
      }
      continue
    }
    if {$section eq "done"} {
      continue
    }
    if {![regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+(?:[v^]\s+)?(.*\S)\s*$} $line -> delay time text]} {
      continue
    }
    if {[regexp {^clock (\S+) \((rise|fall) edge\)$} $text -> clock edge]} {
      if {![dict exists $path $section.edge]} {
        dict set path $section.edge $time
        dict set path $section.transition $edge
        dict set path $section.clock $clock
      }
    } elseif {[regexp {^(\S+) \((in|out)\)$} $text -> name]} {
      dict set path $section.port.$name $time
    } elseif {$text in {max_delay min_delay}} {
      dict set path path_delay $time
    } elseif {$text eq "clock uncertainty"} {
      dict set path uncertainty $delay
    } elseif {$text eq "clock reconvergence pessimism"} {
      dict set path crpr $delay
    } elseif {[regexp {(setup|hold|recovery|removal) time$} $text -> check]} {
      dict set path check $check
    }
  }
  if {[dict size $path] > 0} {
    lappend paths $path
  }
  foreach path $paths {
    foreach key {type arrival required} {
      if {![dict exists $path $key]} {
        error "a path in the report has no $key"
      }
    }
  }
  return $paths
}

# Give the early and late arrival in ns of a clock's rise and fall at a pin, after the clock's own edge
proc model_clock_arrivals {pin clock} {
  set vertex [lindex [$pin vertices] 0]
  set found {}
  foreach side {min max} {
    foreach transition {rise fall} {
      set paths [$vertex path_iterator $transition $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock} [$path tag] -> name mark] || $name ne $clock} {
          continue
        }
        set edge [expr {$mark eq "^" ? "rise" : "fall"}]
        if {$edge ne $transition} {
          continue
        }
        set time [expr {([$path arrival] - [[sta::find_clock $clock] time $edge]) * 1e9}]
        set key "$side $transition"
        if {![dict exists $found $key]} {
          dict set found $key $time
        } elseif {$side eq "min"} {
          dict set found $key [expr {min([dict get $found $key], $time)}]
        } else {
          dict set found $key [expr {max([dict get $found $key], $time)}]
        }
      }
      $paths finish
    }
  }
  foreach key {{min rise} {min fall} {max rise} {max fall}} {
    if {![dict exists $found $key]} {
      error "no [lindex $key 0] [lindex $key 1] arrival of $clock at [get_full_name $pin]"
    }
  }
  return $found
}

# Read the clocks from the constraints as written: the source port of every clock, and for each clock forwarded on an
# output port its root port, division and the block's own clock that it copies
proc model_clocks {sdc} {
  set roots {}
  set generated {}
  set object {\[get_(ports|pins) \{([^\}]+)\}\]}
  set channel [open $sdc]
  foreach line [split [read $channel] \n] {
    if {[regexp {^create_clock -name (\S+) .*\[get_ports \{([^\}]+)\}\]$} $line -> name port]} {
      dict set roots $name $port
    } elseif {[regexp "^create_generated_clock -name (\\S+) .*-source $object.*-divide_by (\\d+) $object\$" \
      $line -> name source_kind source divide target_kind target]} {
      dict set generated $name [dict create source_kind $source_kind source $source divide $divide \
        target_kind $target_kind target $target]
    } elseif {[string match create_*clock* $line]} {
      error "unread clock definition: $line"
    }
  }
  close $channel

  set clocks [dict create roots $roots inner {} forwarded {}]
  dict for {name definition} $generated {
    if {[dict get $definition target_kind] ne "ports"} {
      continue
    }
    set port [dict get $definition target]
    set divide [dict get $definition divide]
    set inner ""
    set source [dict get $definition source]
    if {[dict get $definition source_kind] eq "pins"} {
      foreach {other other_definition} $generated {
        if {[dict get $other_definition target] eq $source} {
          set inner $other
          set divide [expr {$divide * [dict get $other_definition divide]}]
          set source [dict get $other_definition source]
        }
      }
      if {$inner eq ""} {
        error "$name is forwarded from $source, where no clock is defined"
      }
      dict set clocks inner $inner $port
    }
    if {$source ni [dict values $roots]} {
      error "$name does not start at a clock port"
    }
    dict set clocks forwarded $port [dict create clock $name root $source divide $divide]
  }
  return $clocks
}

# Keep the worst value of an arc
proc model_arc {pin related type side value} {
  upvar 1 arcs arcs
  set key [list $pin $related $type $side]
  if {![dict exists $arcs $key]} {
    dict set arcs $key $value
  } elseif {[string match early* $side]} {
    dict set arcs $key [expr {min([dict get $arcs $key], $value)}]
  } else {
    dict set arcs $key [expr {max([dict get $arcs $key], $value)}]
  }
}

# Give a clock's pin at the model's edge: its source port, or the port that forwards it
proc model_related {clocks clock} {
  if {[dict exists $clocks roots $clock]} {
    return [dict get $clocks roots $clock]
  }
  if {[dict exists $clocks inner $clock]} {
    return [dict get $clocks inner $clock]
  }
  error "clock $clock has no port at the model's edge"
}

# Write the flat block's timing at its ports as one Liberty cell, measured on the paths that sign-off times. Every
# value counts from the pin of the block, with the block's derates in it.
proc write_block_model {file library sdc conditions generator} {
  set clocks [model_clocks $sdc]
  set arcs {}
  set started [clock seconds]
  sta::worst_slack_cmd max
  sta::worst_slack_cmd min

  # Measure the drive delay at each clock port, which the top's own driver replaces
  set drives {}
  foreach path [model_paths [model_report -path_delay min_max -group_path_count 1]] {
    foreach section {launch capture} {
      if {![dict exists $path $section.edge]} {
        continue
      }
      set side [expr {($section eq "launch") == ([dict get $path type] eq "max") ? "max" : "min"}]
      set key [list $side [dict get $path $section.transition]]
      foreach port [dict values [dict get $clocks roots]] {
        if {[dict exists $path $section.port.$port]} {
          set time [expr {[dict get $path $section.port.$port] - [dict get $path $section.edge]}]
          if {![dict exists $drives $port $key]} {
            dict set drives $port $key $time
          }
          dict set drives $port $key [tcl::mathfunc::$side [dict get $drives $port $key] $time]
        }
      }
    }
  }

  # Measure the forwarded clocks at their ports, from their roots' pins
  set arrivals {}
  dict for {port forward} [dict get $clocks forwarded] {
    set root [dict get $forward root]
    set at_port [model_clock_arrivals [sta::get_port_pin [get_ports $port]] [dict get $forward clock]]
    dict set arrivals $port $at_port
    foreach side {min max} {
      if {![dict exists $drives $root [list $side rise]]} {
        error "no $side drive delay measured at $root"
      }

      # Take the root's rise drive for a fall where no worst path gives the fall's, a few picoseconds apart
      foreach transition {rise fall} {
        set from [expr {[dict get $forward divide] > 1 ? "rise" : $transition}]
        if {![dict exists $drives $root [list $side $from]]} {
          set from rise
        }
        set value [expr {[dict get $at_port "$side $transition"] - [dict get $drives $root [list $side $from]]}]
        model_arc $port $root clock [dict get {min early max late} $side]_$transition $value
      }
    }
    puts "model: $port forwards [dict get $forward clock] from $root, [format %.3f [dict get $at_port {min rise}]] to\
      [format %.3f [dict get $at_port {max rise}]] ns"
  }

  # Measure each timed input against the clocks that capture it
  set inputs 0
  set names [lmap clock [all_clocks] {get_name $clock}]
  foreach port [all_inputs] {
    set name [get_full_name $port]
    set pin [sta::get_port_pin $port]
    if {$name in [dict values [dict get $clocks roots]] || [sta::pin_case_logic_value $pin] in {0 1}} {
      continue
    }
    # Split a group that holds several capture clocks, such as the path delay group, by clock
    set paths [model_paths [model_report -from $port -path_delay min_max -group_path_count 1]]
    foreach group [lsort -unique [lmap path $paths {dict get $path group}]] {
      if {$group ni $names} {
        foreach clock [all_clocks] {
          lappend paths {*}[model_paths [model_report -from $port -to $clock -path_delay min_max]]
        }
        break
      }
    }
    foreach path $paths {
      model_input_arc $clocks $arrivals $name $path
    }
    incr inputs
  }
  puts "model: $inputs inputs measured, [expr {[clock seconds] - $started}] s"

  # Measure each timed output from the clock that launches it
  set outputs 0
  foreach port [all_outputs] {
    set name [get_full_name $port]
    if {[dict exists $clocks forwarded $name]} {
      continue
    }
    foreach path [model_paths [model_report -to $port -path_delay min_max -group_path_count 1]] {
      model_output_arc $clocks $arrivals $name $path
    }
    incr outputs
  }
  puts "model: $outputs outputs measured, [expr {[clock seconds] - $started}] s"

  model_write $file $library late $arcs $clocks $conditions $generator
  model_write [regsub {\.lib$} $file _early.lib] ${library}_early early $arcs $clocks $conditions $generator
}

# Derive an input's check from one path. The top times the check against the clock at the related pin, so the value
# is what the path needs beyond that clock's arrival there: for setup, the data delay from the pin plus the margin,
# less the capture clock's own latency, uncertainty and common path credit.
proc model_input_arc {clocks arrivals port path} {
  upvar 1 arcs arcs
  set type [dict get $path type]
  set arrival [dict get $path arrival]
  set required [dict get $path required]
  set slack [expr {$type eq "max" ? $required - $arrival : $arrival - $required}]
  if {![dict exists $path launch.port.$port] || ![dict exists $path end_clock] || ![dict exists $path check]} {
    error "the path from $port lacks its port, clock or check"
  }
  set at_pin [dict get $path launch.port.$port]
  set related [model_related $clocks [dict get $path end_clock]]
  set check [dict get $path check]
  set edge rising

  if {[dict exists $path path_delay]} {
    # Bound by set_max_delay -ignore_clock_latency, so the value leaves out every clock latency
    set bound [dict get $path path_delay]
    set value [expr {$type eq "max" ? $bound - $at_pin - $slack : $at_pin - $bound - $slack}]
  } else {
    set capture [dict get $path capture.clock]
    set edge [dict get {rise rising fall falling} [dict get $path capture.transition]]
    set uncertainty [dict get $path uncertainty]
    if {[dict exists $path capture.port.$related]} {
      set clock_at [dict get $path capture.port.$related]
    } elseif {[dict exists $arrivals $related]} {
      set clock_at [expr {[dict get $path capture.edge] + [dict get $arrivals $related "$type rise"]}]
    } else {
      error "the path from $port to $capture does not pass $related"
    }
    set value [expr {$type eq "max" ? $clock_at + $uncertainty - $at_pin - $slack
      : $at_pin - $clock_at - $uncertainty - $slack}]
  }
  model_arc $port $related ${check}_$edge check $value
}

# Derive an output's delay from one path: the data's arrival at the pin after the launch clock reaches the related
# pin. A forwarded clock's data counts from the clock's early arrival at its port for setup and its late arrival for
# hold, because the top credits the whole forwarded path as common to launch and capture.
proc model_output_arc {clocks arrivals port path} {
  upvar 1 arcs arcs
  set type [dict get $path type]
  if {![dict exists $path launch.clock] || ![dict exists $path launch.port.$port]} {
    error "the path to $port has no launch clock"
  }
  set launch [dict get $path launch.clock]
  set related [model_related $clocks $launch]
  set edge [dict get {rise rising_edge fall falling_edge} [dict get $path launch.transition]]
  set arrival [dict get $path launch.port.$port]
  set crpr [dict get $path crpr]
  if {[dict exists $path launch.port.$related]} {
    set value [expr {$arrival - [dict get $path launch.port.$related] - $crpr}]
  } elseif {[dict exists $arrivals $related]} {
    set side [expr {$type eq "max" ? "min" : "max"}]
    set value [expr {$arrival - [dict get $path launch.edge] - [dict get $arrivals $related "$side rise"] - $crpr}]
  } else {
    error "the path to $port does not start at $related"
  }
  model_arc $port $related $edge [dict get {max late min early} $type] $value
}

# Write the arcs as a Liberty cell with scalar values, for the drive and load of the port budgets. OpenSTA keeps one
# of two arcs of the same kind between the same pins, so the early delays go into a library of their own, which the
# top reads with read_liberty -min.
proc model_write {file library side arcs clocks conditions generator} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set area [expr {[um [$die dx]] * [um [$die dy]]}]

  set channel [open $file w]
  puts $channel "/* $generator, $side delays */"
  puts $channel "library ($library) {"
  puts $channel "  comment : \"$generator, $side delays\";"
  puts $channel "  delay_model : table_lookup;"
  puts $channel "  time_unit : \"1ns\";"
  puts $channel "  voltage_unit : \"1V\";"
  puts $channel "  current_unit : \"1mA\";"
  puts $channel "  pulling_resistance_unit : \"1kohm\";"
  puts $channel "  leakage_power_unit : \"1pW\";"
  puts $channel "  capacitive_load_unit (1,pf);"
  foreach {key value} [concat {input_threshold_pct_rise 50 input_threshold_pct_fall 50 output_threshold_pct_rise 50
    output_threshold_pct_fall 50 slew_lower_threshold_pct_rise 20 slew_lower_threshold_pct_fall 20
    slew_upper_threshold_pct_rise 80 slew_upper_threshold_pct_fall 80 slew_derate_from_library 1.0} $conditions] {
    puts $channel "  $key : $value;"
  }

  # Declare the buses
  set buses {}
  foreach port [get_ports *] {
    if {[regexp {^(.+)\[(\d+)\]$} [get_full_name $port] -> bus bit]} {
      dict lappend buses $bus $bit
    }
  }
  dict for {bus bits} $buses {
    set high [tcl::mathfunc::max {*}$bits]
    set low [tcl::mathfunc::min {*}$bits]
    puts $channel "  type (\"$bus\") {"
    puts $channel "    base_type : array;"
    puts $channel "    data_type : bit;"
    puts $channel "    bit_width : [expr {$high - $low + 1}];"
    puts $channel "    bit_from : $high;"
    puts $channel "    bit_to : $low;"
    puts $channel "  }"
  }

  # Write the pins, each bus as one group
  puts $channel "  cell (\"raton_rp3\") {"
  puts $channel "    area : [format %.2f $area];"
  puts $channel "    interface_timing : true;"
  set written {}
  foreach name [lsort -dictionary [lmap port [get_ports *] {get_full_name $port}]] {
    set net [[[sta::get_port_pin [get_ports $name]] term] net]
    if {[$net is_power] || [$net is_ground]} {
      continue
    }
    if {![regexp {^(.+)\[\d+\]$} $name -> bus]} {
      model_pin $channel $name $side $arcs $clocks "    "
      continue
    }
    if {[dict exists $written $bus]} {
      continue
    }
    dict set written $bus 1
    puts $channel "    bus (\"$bus\") {"
    puts $channel "      bus_type : $bus;"
    puts $channel "      direction : [get_property [get_ports $name] direction];"
    foreach bit [lsort -integer -decreasing [dict get $buses $bus]] {
      model_pin $channel "$bus\[$bit\]" $side $arcs $clocks "      "
    }
    puts $channel "    }"
  }
  puts $channel "  }"
  puts $channel "}"
  close $channel
}

# Write one pin with its checks and its delays of one side, early or late
proc model_pin {channel name side arcs clocks indent} {
  set port [get_ports $name]
  set direction [get_property $port direction]
  set pin [sta::get_port_pin $port]
  puts $channel "${indent}pin (\"$name\") {"
  puts $channel "${indent}  direction : $direction;"
  if {$direction eq "input"} {
    set capacitance [[[$pin term] net] capacitance [sta::cmd_scene] max]
    puts $channel "${indent}  capacitance : [format %.5f [expr {$capacitance * 1e12}]];"
    if {$name in [dict values [dict get $clocks roots]]} {
      puts $channel "${indent}  clock : true;"
    }
  }
  set vertex [lindex [$pin vertices] 0]
  set slews [lmap transition {rise fall} {format %.4f [expr {[$vertex slew $transition max] * 1e9}]}]

  set groups {}
  dict for {key value} $arcs {
    lassign $key arc_pin related type arc_side
    lassign [split $arc_side _] kind transition
    if {$arc_pin eq $name && $kind in [list check $side]} {
      dict set groups [list $related $type $kind] $transition $value
    }
  }
  foreach group [lsort [dict keys $groups]] {
    lassign $group related type kind
    set values [dict get $groups $group]
    puts $channel "${indent}  timing () {"
    puts $channel "${indent}    related_pin : \"$related\";"
    if {$kind eq "check"} {
      puts $channel "${indent}    timing_type : $type;"
      set value [format %.4f [dict get $values {}]]
      puts $channel "${indent}    rise_constraint (scalar) { values (\"$value\"); }"
      puts $channel "${indent}    fall_constraint (scalar) { values (\"$value\"); }"
    } else {
      if {$type eq "clock"} {
        set divide [dict get $clocks forwarded $name divide]
        set rise [dict get $values rise]
        set fall [dict get $values fall]
        if {$divide > 1} {
          puts $channel "${indent}    timing_type : rising_edge;"
        } else {
          puts $channel "${indent}    timing_sense : positive_unate;"
        }
      } else {
        set rise [dict get $values {}]
        set fall $rise
        puts $channel "${indent}    timing_type : $type;"
      }
      puts $channel "${indent}    cell_rise (scalar) { values (\"[format %.4f $rise]\"); }"
      puts $channel "${indent}    cell_fall (scalar) { values (\"[format %.4f $fall]\"); }"
      puts $channel "${indent}    rise_transition (scalar) { values (\"[lindex $slews 0]\"); }"
      puts $channel "${indent}    fall_transition (scalar) { values (\"[lindex $slews 1]\"); }"
    }
    puts $channel "${indent}  }"
  }
  puts $channel "${indent}}"
}

# Write the top's part of the model's constraints: the forwarded clocks on the block's pins, and no derate on the model
proc write_model_clocks {file mode sdc} {
  set clocks [model_clocks $sdc]
  set channel [open $file w]
  puts $channel "# raton_rp3 $mode clocks at the top"
  puts $channel "# Generated by flow/handoff.tcl with flow/timing_model.tcl from constraints/raton_rp3.$mode.sdc."
  puts $channel "# Set raton_rp3_instance to the block's instance, and source this file after the clocks that drive it."
  puts $channel ""
  puts $channel "# Forward the block's clocks on its pins"
  dict for {port forward} [dict get $clocks forwarded] {
    set pin [string map {\[ \\\[ \] \\\]} $port]
    set root [string map {\[ \\\[ \] \\\]} [dict get $forward root]]
    set divide [dict get $forward divide]
    set kind [expr {$divide > 1 ? "-divide_by $divide" : "-divide_by 1 -combinational"}]
    set source "\[get_pins \"\$raton_rp3_instance/$root\"\]"
    set target "\[get_pins \"\$raton_rp3_instance/$pin\"\]"
    puts $channel "create_generated_clock -name [dict get $forward clock] -source $source $kind $target"
  }
  puts $channel ""
  puts $channel "# Keep the top's derates off the model, whose values hold the block's own"
  puts $channel "set_timing_derate -early -cell_delay 1.0 \[get_lib_cells */raton_rp3\]"
  puts $channel "set_timing_derate -late -cell_delay 1.0 \[get_lib_cells */raton_rp3\]"
  close $channel
}
