# Hand-off timing model check

set root [file dirname [file dirname [file normalize [info script]]]]
set modes {func_r4 func_r2 scan_shift}
set corners {slow fast}
set forwarded {aclk tx_clk[0] tx_clk[1] tx_clk[2] tx_clk[3]}

# Allow 0.02 ns between a port's figure in the flat block and through the model. The top drives each pin through the
# pin's lumped capacitance where the flat block drives the port's RC network, which moved the driver's delay by up to
# 16 ps on route-6's long reset nets, and the model's values are rounded to 0.1 ps.
set tolerance 0.020

# Give the worst setup and hold slack in ns of the paths from or to a port, none where no constrained path is found.
# Read report_checks, since a port's own slack property reads 0 where the port has no fanout or is held constant.
proc port_slacks {port direction} {
  set through [expr {$direction eq "input" ? "-from" : "-to"}]
  set command [list report_checks $through $port -path_delay min_max -format end -digits 4]
  if {[info commands tee] ne ""} {
    tee -variable text -quiet $command
  } else {
    sta::redirect_string_begin
    {*}$command
    set text [sta::redirect_string_end]
  }
  set slacks {max none min none}
  set side ""
  foreach line [split $text \n] {
    set line [string trim $line]
    if {[regexp {^(max|min)_delay/(setup|hold) group } $line -> side]} {
      continue
    }
    if {[regexp {(-?[0-9.]+) \((MET|VIOLATED)\)$} $line -> slack]} {
      if {$side eq ""} {
        puts "model_check: error a slack outside a path group for [get_full_name $port]: $line"
        exit 1
      }
      set worst [dict get $slacks $side]
      if {$worst eq "none" || $slack < $worst} {
        dict set slacks $side $slack
      }
      set side ""
      continue
    }
    if {$line eq "" || $line eq "No paths found." || [regexp {^(Required|Endpoint|-+$)} $line]} {
      continue
    }
    puts "model_check: error an unknown line in the report for [get_full_name $port]: $line"
    exit 1
  }
  return [list [dict get $slacks max] [dict get $slacks min]]
}

# Give the early and late arrival in ns of a forwarded clock's rising edge at its port
proc clock_arrival {vertex name} {
  set early none
  set late none
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock} [$path tag] -> clock mark]} {
        continue
      }
      if {$clock ne $name || $mark ne "^"} {
        continue
      }
      set time [expr {([$path arrival] - [[sta::find_clock $clock] time rise]) * 1e9}]
      if {$side eq "min" && ($early eq "none" || $time < $early)} {
        set early $time
      }
      if {$side eq "max" && ($late eq "none" || $time > $late)} {
        set late $time
      }
    }
    $paths finish
  }
  return [list [expr {$early eq "none" ? $early : [format %.4f $early]}] \
    [expr {$late eq "none" ? $late : [format %.4f $late]}]]
}

# Print setup and hold slack at every data port, and the arrival at every forwarded clock port
proc report_ports {mode corner} {
  global forwarded
  sta::worst_slack_cmd max
  sta::worst_slack_cmd min
  set clock_inputs {}
  set forwarded_clocks {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      set name [regsub {^u_block/} [get_full_name $source] {}]
      if {[lsearch -exact $forwarded $name] >= 0} {
        dict set forwarded_clocks $name [get_name $clock]
      } else {
        lappend clock_inputs $name
      }
    }
  }

  foreach port [get_ports *] {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    if {$direction ni {input output} || [lsearch -exact $clock_inputs $name] >= 0} {
      continue
    }
    set pin [sta::get_port_pin $port]
    set vertex [lindex [$pin vertices] 0]

    # Note the ports that the mode holds constant, which have no paths. A report from one of them can run without end
    # where it selects or gates a clock ahead of a budget's reference pin.
    set value [sta::pin_case_logic_value $pin]
    if {$value in {0 1}} {
      puts "model_check: port $mode $corner $name case $value"
      continue
    }
    if {[lsearch -exact $forwarded $name] >= 0} {
      lassign {none none} early late
      if {[dict exists $forwarded_clocks $name]} {
        lassign [clock_arrival $vertex [dict get $forwarded_clocks $name]] early late
      }
      puts "model_check: port $mode $corner $name early $early"
      puts "model_check: port $mode $corner $name late $late"
      continue
    }
    lassign [port_slacks $port $direction] setup hold
    puts "model_check: port $mode $corner $name setup $setup"
    puts "model_check: port $mode $corner $name hold $hold"
  }
}

# Time the flat block on the final layout in one mode and corner
proc flat_session {mode corner build} {
  global root
  set cell_lib_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
  set cell_lib [dict get {slow sky130_fd_sc_hd__ss_100C_1v60.lib fast sky130_fd_sc_hd__ff_n40C_1v95.lib} $corner]

  # Read the views as the hand-off does
  read_liberty $cell_lib_dir/$cell_lib
  foreach macro [glob -directory $::env(MACRO_DIR) *_TT_1p8V_25C.lib] {
    read_liberty $macro
  }
  read_db $::env(MODEL_CHECK_DB)
  set ::clock_tree_built 1
  set ::env(RATON_RP3_CONSTRAINTS) $root/constraints
  read_sdc $root/constraints/raton_rp3.$mode.sdc
  set_propagated_clock [all_clocks]
  read_spef $::env(MODEL_CHECK_SPEF)
  suppress_message STA 1010

  # Write the constraints as read, for the top to translate
  write_sdc -no_timestamp $build/$mode.$corner.flat.sdc

  # Write the clock arrival at each port budget's reference register, early and late, once the search is up to date
  sta::worst_slack_cmd max
  sta::worst_slack_cmd min
  set channel [open $build/$mode.$corner.references w]
  foreach key [array names ::clock_arrival::chosen] {
    lassign [split $key ,] clock label
    set vertex [lindex [$::clock_arrival::chosen($key) vertices] 0]
    set arrivals {}
    foreach side {min max} {
      set worst ""
      set paths [$vertex path_iterator rise $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {[regexp {^\S+ \S+ \S+ (\S+) \^ \(clock} [$path tag] -> name] && $name eq $clock} {
          set time [expr {([$path arrival] - [[sta::find_clock $clock] time rise]) * 1e9}]
          set worst [expr {$worst eq "" ? $time : ($side eq "min" ? min($worst, $time) : max($worst, $time))}]
        }
      }
      $paths finish
      if {$worst eq ""} {
        puts "model_check: error no $clock arrival at $label"
        exit 1
      }
      lappend arrivals $side $worst
    }
    puts $channel [list $label $clock $arrivals]
  }
  close $channel

  report_ports $mode $corner
}

# Write a top that instantiates the model cell with every port passed through
proc write_top {cell_name file} {
  set cell [lindex [get_lib_cells */$cell_name] 0]
  if {$cell eq ""} {
    puts "model_check: error no cell $cell_name in the model"
    exit 1
  }
  set names {}
  set declarations {}
  set connections {}
  set ports [$cell liberty_port_iterator]
  while {[$ports has_next]} {
    set port [$ports next]
    set direction [sta::liberty_port_direction $port]
    if {$direction ni {input output}} {
      continue
    }
    set name [get_name $port]
    set range ""
    if {[$port is_bus]} {
      regexp {(\[\d+:\d+\])$} [$port bus_name] -> range
    }
    lappend names $name
    lappend declarations "  $direction $range $name;"
    lappend connections "    .$name\($name\)"
  }
  $ports finish
  set channel [open $file w]
  puts $channel "module ${cell_name}_top ([join $names {, }]);"
  puts $channel [join $declarations \n]
  puts $channel "  $cell_name u_block (\n[join $connections ,\n]\n  );"
  puts $channel "endmodule"
  close $channel
}

# Translate the flat constraints to the top's ports, in a safe interpreter that only records the commands. The
# forwarded clocks come from the model's own constraints, read once the clocks that drive the block exist.
proc translate_sdc {file references clocks_file} {
  set interp [interp create -safe]
  foreach command {get_ports get_pins get_clocks get_lib_cells} {
    $interp alias $command record_object $command
  }
  $interp alias current_design record_design
  foreach command {create_clock create_generated_clock set_clock_uncertainty set_propagated_clock set_input_delay
    set_output_delay set_load set_driving_cell set_case_analysis set_timing_derate set_max_transition set_max_delay
    set_false_path} {
    $interp alias $command record_command $command
  }
  set ::recorded {}
  set channel [open $file]
  set text [read $channel]
  close $channel
  if {[catch {$interp eval $text} message]} {
    puts "model_check: error the flat constraints do not translate: $message"
    exit 1
  }
  interp delete $interp

  # Create the clocks, then the forwarded ones from the model's constraints
  set forwarded {}
  foreach entry $::recorded {
    lassign $entry command arguments
    if {$command eq "create_clock"} {
      apply_command {*}$entry $references
    } elseif {$command eq "create_generated_clock" && [has_kind [lindex $arguments end] port]} {
      lappend forwarded [lindex $arguments [expr {[lsearch -exact $arguments -name] + 1}]]
    }
  }
  if {![file readable $clocks_file]} {
    puts "model_check: error cannot read the model's clocks $clocks_file"
    exit 1
  }
  set ::raton_rp3_instance u_block
  uplevel #0 [list source $clocks_file]
  foreach name $forwarded {
    if {[sta::find_clock $name] in {NULL {}}} {
      puts "model_check: error the model's clocks do not forward $name"
      exit 1
    }
  }

  foreach entry $::recorded {
    if {[lindex $entry 0] ni {create_clock create_generated_clock}} {
      apply_command {*}$entry $references
    }
  }
}

proc record_object {command args} {
  set kind [dict get {get_ports port get_pins pin get_clocks clock get_lib_cells lib_cell} $command]
  set objects {}
  foreach name [lindex $args end] {
    lappend objects [list $kind $name]
  }
  return $objects
}

proc record_design {args} {
  return [list [list design {}]]
}

proc record_command {command args} {
  lappend ::recorded [list $command $args]
  return ""
}

# Give the recorded objects in a value, however deeply the SDC nested them in lists
proc tokens {value} {
  if {[llength $value] == 2 && [lindex $value 0] in {port pin clock lib_cell design}} {
    return [list $value]
  }
  if {[llength $value] <= 1 && [lindex $value 0] eq $value} {
    return {}
  }
  set found {}
  foreach element $value {
    lappend found {*}[tokens $element]
  }
  return $found
}

proc has_kind {value kind} {
  foreach token [tokens $value] {
    if {[lindex $token 0] eq $kind} {
      return 1
    }
  }
  return 0
}

# Turn recorded objects into the top's objects, leaving out the clocks generated inside the block
proc top_objects {value} {
  set found {}
  foreach token [tokens $value] {
    lassign $token kind name
    switch $kind {
      port { lappend found [get_ports $name] }
      clock {
        set clock [sta::find_clock $name]
        if {$clock ne "NULL" && $clock ne ""} {
          lappend found $clock
        }
      }
      design { lappend found [current_design] }
      default {
        puts "model_check: error $kind $name has no counterpart in the top"
        exit 1
      }
    }
  }
  return $found
}

# Split a recorded command into its flags, its valued options and its other words. Stop at an option that the
# translation does not know, because ignoring it would time the top against other constraints.
proc split_options {command arguments flags valued} {
  set present {}
  set options {}
  set words {}
  for {set index 0} {$index < [llength $arguments]} {incr index} {
    set word [lindex $arguments $index]
    if {[string index $word 0] ne "-" || [string is double $word]} {
      lappend words $word
    } elseif {$word in $flags} {
      lappend present $word
    } elseif {$word in $valued && ![dict exists $options $word]} {
      incr index
      dict set options $word [lindex $arguments $index]
    } else {
      puts "model_check: error $command $word does not translate to the top"
      exit 1
    }
  }
  return [list $present $options $words]
}

proc apply_command {command arguments references} {
  switch $command {
    create_clock {
      lassign [split_options $command $arguments {} {-name -period -waveform}] flags options words
      set waveform {}
      if {[dict exists $options -waveform]} {
        set waveform [list -waveform [dict get $options -waveform]]
      }
      create_clock -name [dict get $options -name] -period [dict get $options -period] {*}$waveform \
        [top_objects $words]
    }
    set_clock_uncertainty {
      lassign [split_options $command $arguments {-setup -hold} {}] flags options words
      lassign $words value target
      if {[tokens $target] eq ""} {
        set target [list clock $target]
      }
      set clocks [top_objects $target]
      if {[llength $clocks] > 0} {
        set_clock_uncertainty {*}$flags $value $clocks
      }
    }
    set_propagated_clock {
      set clocks [top_objects $arguments]
      if {[llength $clocks] > 0} {
        set_propagated_clock $clocks
      }
    }
    set_input_delay -
    set_output_delay {
      lassign [split_options $command $arguments \
        {-min -max -rise -fall -clock_fall -add_delay -network_latency_included -source_latency_included} \
        {-clock -reference_pin}] flags options words
      set value [lindex $words 0]
      set ports [top_objects [lrange $words 1 end]]
      set clock [top_objects [dict get $options -clock]]
      if {[llength $clock] != 1} {
        puts "model_check: error $command on [dict get $options -clock] has no clock in the top"
        exit 1
      }
      set kept [lsearch -all -inline -not -regexp $flags {^-(min|max|add_delay)$}]
      set sides {}
      foreach side {min max} {
        if {"-$side" in $flags} {
          lappend sides $side
        }
      }
      if {$sides eq ""} {
        set sides {min max}
      }

      # Move the budget by the reference register's clock arrival, since the register is inside the model. The arrival
      # delays an input's data and an output's capture edge, so it adds to an input delay and comes off an output delay.
      set sign [expr {$command eq "set_input_delay" ? 1 : -1}]
      foreach side $sides {
        set delay $value
        if {[dict exists $options -reference_pin]} {
          set pin [lindex [tokens [dict get $options -reference_pin]] 0 1]
          if {![dict exists $references $pin]} {
            puts "model_check: error no clock arrival for the reference $pin"
            exit 1
          }
          set delay [expr {$value + $sign * [dict get $references $pin $side]}]
        }
        $command $delay -clock $clock -$side -add_delay {*}$kept $ports
      }
    }
    set_load {
      lassign [split_options $command $arguments {-pin_load -wire_load -min -max} {}] flags options words
      set_load {*}$flags [lindex $words 0] [top_objects [lrange $words 1 end]]
    }
    set_driving_cell {
      lassign [split_options $command $arguments {} {-lib_cell -pin -input_transition_rise -input_transition_fall}] \
        flags options words
      set_driving_cell {*}$options [top_objects $words]
    }
    set_case_analysis {
      if {[has_kind $arguments pin]} {
        return
      }
      set_case_analysis [lindex $arguments 0] [top_objects [lrange $arguments 1 end]]
    }
    set_timing_derate {
      lassign [split_options $command $arguments {-early -late -cell_delay -cell_check -net_delay -data -clock} {}] \
        flags options words
      if {[has_kind $words lib_cell]} {
        return
      }
      set_timing_derate {*}$flags {*}$words
    }
    set_max_transition {
      set_max_transition [lindex $arguments 0] [top_objects [lrange $arguments 1 end]]
    }
    set_max_delay -
    set_false_path {
      # Leave out the exceptions on pins inside the block, which the model holds, and the clocks generated there
      lassign [split_options $command $arguments {-setup -hold -rise -fall -ignore_clock_latency} \
        {-from -to -through}] flags options words
      set points {}
      dict for {key value} $options {
        if {[has_kind $value pin]} {
          return
        }
        set found [top_objects $value]
        if {[llength $found] == 0} {
          return
        }
        lappend points $key $found
      }
      $command {*}$flags {*}$points {*}$words
    }
  }
}

# Time the model of one mode and corner in a top of its own
proc model_session {mode corner build} {
  # Read the model and the cells that drive its inputs, and build the top around it
  set cell_lib [dict get {slow sky130_fd_sc_hd__ss_100C_1v60.lib fast sky130_fd_sc_hd__ff_n40C_1v95.lib} $corner]
  read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/$cell_lib
  set early [regsub {\.lib$} $::env(MODEL_CHECK_LIB) _early.lib]
  if {![file readable $early]} {
    puts "model_check: error cannot read the model's early delays $early"
    exit 1
  }
  read_liberty -max $::env(MODEL_CHECK_LIB)
  read_liberty -min $early
  write_top raton_rp3 $build/$mode.$corner.top.v
  read_verilog $build/$mode.$corner.top.v
  link_design raton_rp3_top

  # Read the reference arrivals of the flat session
  set references {}
  set channel [open $build/$mode.$corner.references]
  foreach line [split [read $channel] \n] {
    if {$line ne ""} {
      lassign $line pin clock arrivals
      dict set references $pin $arrivals
    }
  }
  close $channel

  translate_sdc $build/$mode.$corner.flat.sdc $references \
    [file join [file dirname $::env(MODEL_CHECK_LIB)] raton_rp3_${mode}_top.sdc]
  set_propagated_clock [all_clocks]
  write_sdc -no_timestamp $build/$mode.$corner.top.sdc

  report_ports $mode $corner
}

if {[info commands report_checks] ne ""} {
  set mode $::env(MODEL_CHECK_MODE)
  set corner $::env(MODEL_CHECK_CORNER)
  if {$::env(MODEL_CHECK_SIDE) eq "flat"} {
    flat_session $mode $corner $::env(MODEL_CHECK_BUILD)
  } else {
    model_session $mode $corner $::env(MODEL_CHECK_BUILD)
  }
  puts "model_check: session done"
  exit 0
}

# Check the arguments: the final database, the folder of its sign-off parasitics, and the six models
if {[llength $argv] < 3} {
  puts "model_check: FAIL give the final database, the folder of its sign-off SPEFs and the hand-off models"
  exit 1
}
set db [file normalize [lindex $argv 0]]
set spef_dir [file normalize [lindex $argv 1]]
set spefs [dict create slow $spef_dir/ss_100C_1v60.spef fast $spef_dir/ff_n40C_1v95.spef]
set failures 0
foreach file [list $db {*}[dict values $spefs]] {
  if {![file readable $file]} {
    puts "model_check: FAIL cannot read $file"
    exit 1
  }
}
set models {}
foreach file [lrange $argv 2 end] {
  if {![regexp {raton_rp3_(\w+)_(slow|fast)\.lib$} [file tail $file] -> mode corner] || $mode ni $modes} {
    puts "model_check: FAIL $file is no model of a mode and corner"
    exit 1
  }
  dict set models $mode $corner [file normalize $file]
}

set build $root/build/checks/model_check
if {[info exists env(MODEL_CHECK_BUILD)]} {
  set build $env(MODEL_CHECK_BUILD)
}
file mkdir $build
if {![info exists env(MACRO_DIR)]} {
  set env(MACRO_DIR) $root/build/flow/macros
}
puts "model_check: reading $db and the sign-off parasitics in $spef_dir"

set sessions {}
foreach mode $modes {
  foreach corner $corners {
    if {![dict exists $models $mode $corner]} {
      puts "model_check: FAIL no model for $mode at $corner"
      incr failures
      continue
    }
    lappend sessions [list $mode $corner]
  }
}

# Run one session in openroad and keep its port lines; a session without them fails the check
proc run_sessions {side sessions} {
  global build models env started failures timing
  for {set first 0} {$first < [llength $sessions]} {incr first 3} {
    set running {}
    foreach session [lrange $sessions $first [expr {$first + 2}]] {
      lassign $session mode corner
      set env(MODEL_CHECK_SIDE) $side
      set env(MODEL_CHECK_MODE) $mode
      set env(MODEL_CHECK_CORNER) $corner
      set env(MODEL_CHECK_BUILD) $build
      set env(MODEL_CHECK_DB) $::db
      set env(MODEL_CHECK_SPEF) [dict get $::spefs $corner]
      set env(MODEL_CHECK_LIB) [dict get $models $mode $corner]
      set tool [dict get {flat {openroad -exit -no_init -threads 1} model {sta -exit -no_init -no_splash}} $side]
      set channel [open [list | {*}$tool $build/session.tcl 2>@1] r]
      lappend running [list $channel $build/$mode.$corner.$side.log $mode $corner]
    }
    foreach entry $running {
      lassign $entry channel log mode corner
      set text [read $channel]
      set crashed [catch {close $channel}]
      set output [open $log w]
      puts -nonewline $output $text
      close $output
      set count 0
      set done 0
      foreach line [split $text \n] {
        if {[regexp {^model_check: port (\S+) (\S+) (\S+) (\S+) (\S+)$} $line -> m c port check value]} {
          dict set timing $side $m $c $port $check $value
          incr count
        } elseif {$line eq "model_check: session done"} {
          set done 1
        } elseif {[string match "model_check: error*" $line]} {
          puts $line
        }
      }
      if {$crashed || !$done || $count == 0} {
        puts "model_check: FAIL the $side session of $mode at $corner did not finish, see $log"
        incr failures
        if {[dict exists $timing $side $mode $corner]} {
          dict unset timing $side $mode $corner
        }
      } else {
        puts "model_check: $side $mode at $corner timed $count port checks, [expr {[clock seconds] - $started}] s"
      }
    }
  }
}

# Source this file from a script of its own, because sta reads a command file line by line and splits the commands
# that continue over several lines
set channel [open $build/session.tcl w]
puts $channel [list source [file normalize [info script]]]
close $channel

set started [clock seconds]
set timing {}
run_sessions flat $sessions
set ready {}
foreach session $sessions {
  if {[dict exists $timing flat {*}$session]} {
    lappend ready $session
  }
}
run_sessions model $ready

# Compare each port check of the top with the flat block's
set summary {}
foreach session $ready {
  lassign $session mode corner
  if {![dict exists $timing model $mode $corner]} {
    continue
  }
  set flat [dict get $timing flat $mode $corner]
  set model [dict get $timing model $mode $corner]
  set worst 0.0
  set worst_port "none"
  set compared 0
  set over 0
  set missing 0
  set ports [lsort -unique [concat [dict keys $flat] [dict keys $model]]]
  foreach port $ports {
    foreach check {setup hold early late case} {
      set flat_value none
      set model_value none
      if {[dict exists $flat $port $check]} {
        set flat_value [dict get $flat $port $check]
      }
      if {[dict exists $model $port $check]} {
        set model_value [dict get $model $port $check]
      }
      if {$flat_value eq "none" && $model_value eq "none"} {
        continue
      }
      if {$flat_value eq "none" || $model_value eq "none"} {
        set where [expr {$flat_value eq "none" ? "the model only" : "the flat block only"}]
        puts "model_check: FAIL $mode $corner $port $check timed in $where (flat $flat_value, model $model_value)"
        incr missing
        continue
      }
      if {$check eq "case"} {
        if {$model_value ne $flat_value} {
          puts "model_check: FAIL $mode $corner $port held at $flat_value in the flat block and $model_value in the top"
          incr over
        }
        continue
      }
      set difference [expr {$model_value - $flat_value}]
      incr compared
      if {abs($difference) > abs($worst)} {
        set worst $difference
        set worst_port "$port $check"
      }
      if {abs($difference) > $tolerance} {
        puts [format "model_check: FAIL %s %s %s %s flat %.3f model %.3f difference %+.3f ns" \
          $mode $corner $port $check $flat_value $model_value $difference]
        incr over
      }
    }
  }
  lappend summary [list $mode $corner $compared $worst $worst_port $over $missing]
  incr failures [expr {$over + $missing}]
}

# Report one line per mode and corner
puts [format "model_check: %-10s %-5s %8s %10s  %-28s %6s %8s" mode corner compared worst at over missing]
foreach entry $summary {
  lassign $entry mode corner compared worst worst_port over missing
  set verdict [expr {$over + $missing > 0 ? "FAIL" : "pass"}]
  puts [format "model_check: %-10s %-5s %8d %+10.3f  %-28s %6d %8d  %s" $mode $corner $compared $worst $worst_port \
    $over $missing $verdict]
}
puts "model_check: tolerance $tolerance ns, run time [expr {[clock seconds] - $started}] s"
if {$failures > 0 || [llength $summary] != [llength $sessions] || [llength $sessions] != 6} {
  puts "model_check: FAIL $failures port checks differ, are missing or were not run"
  exit 1
}
puts "model_check: PASS"
