# Clock insertion delay and skew report

set root [file dirname [file dirname [file normalize [info script]]]]

# Targets in ns, each of which can be tightened from the environment
proc target {name default} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return $default
}

set core_insertion_limit [target CLOCK_CORE_INSERTION_NS 3.5]
set word_insertion_limit [target CLOCK_WORD_INSERTION_NS 4.0]
set skew_limit [target CLOCK_SKEW_NS 0.5]
set aclk_core_limit [target CLOCK_ACLK_CORE_NS 0.5]

set modes {func_r4 func_r2 scan_shift}
set corners {slow fast}
set word_clocks {tx_clk0 tx_clk1 tx_clk2 tx_clk3 rx_clk0 rx_clk1 rx_clk2 rx_clk3}

# Measure one mode at one corner inside openroad
proc measure_session {} {
  global root
  set mode $::env(CLOCK_REPORT_MODE)
  set corner $::env(CLOCK_REPORT_CORNER)
  set cell_lib_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
  set cell_lib [dict get {slow sky130_fd_sc_hd__ss_100C_1v60.lib fast sky130_fd_sc_hd__ff_n40C_1v95.lib} $corner]

  # Read the views of this corner; the SRAMs have only the typical one
  read_liberty $cell_lib_dir/$cell_lib
  foreach macro [glob -directory $::env(MACRO_DIR) *_TT_1p8V_25C.lib] {
    read_liberty $macro
  }
  read_db $::env(CLOCK_REPORT_DB)
  source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
  estimate_parasitics -placement

  # Read the mode's constraints with the tree built, so that at_mean_arrival gives reference pins
  set ::clock_tree_built 1
  set ::env(RATON_RP3_CONSTRAINTS) $root/constraints
  read_sdc $root/constraints/raton_rp3.$mode.sdc
  set_propagated_clock [all_clocks]

  # Use the extracted parasitics of a routed layout where given, else the placement estimate. A folder holds the
  # sign-off's SPEF of each corner.
  if {[info exists ::env(CLOCK_REPORT_SPEF)] && $::env(CLOCK_REPORT_SPEF) ne ""} {
    set spef $::env(CLOCK_REPORT_SPEF)
    if {[file isdirectory $spef]} {
      set spef $spef/[dict get {slow ss_100C_1v60.spef fast ff_n40C_1v95.spef} $corner]
    }
    read_spef $spef
  } else {
    estimate_parasitics -placement
  }

  # Report the latency at every register and macro clock pin, per clock
  set latencies [::clock_arrival::latencies {}]
  foreach clock [lsort [dict keys $latencies]] {
    set early ""
    set late ""
    set count 0
    dict for {pin by_corner} [dict get $latencies $clock] {
      # Leave out the aclk divider's toggle register, which is clocked at the core_clk root on purpose
      if {[string match u_aclk_divider.toggle* [get_full_name $pin]]} {
        continue
      }
      set time [expr {[lindex [dict values $by_corner] 0] * 1e9}]
      set name [get_full_name $pin]
      if {$early eq "" || $time < [lindex $early 0]} {
        set early [list $time $name]
      }
      if {$late eq "" || $time > [lindex $late 0]} {
        set late [list $time $name]
      }
      incr count
    }
    puts [format "clock_report: latency %s %s %s %d %.4f %.4f %s %s" $mode $corner $clock $count \
      [lindex $early 0] [lindex $late 0] [lindex $early 1] [lindex $late 1]]
  }

  # Check the slew on the clock network against a clock-path limit, where the SDC sets one
  set limit ""
  foreach file [glob $root/constraints/*.tcl $root/constraints/*.sdc] {
    set text [read [set channel [open $file]]]
    close $channel
    if {[regexp {set_max_transition\s+(?:-clock_path\s+)?([0-9.]+)\s+[^\n]*-clock_path|set_max_transition\s+-clock_path\s+([0-9.]+)} $text -> first second]} {
      set limit [expr {$first ne "" ? $first : $second}]
    }
  }
  if {$limit eq ""} {
    puts "clock_report: slew $mode $corner none"
  } else {
    set worst 0.0
    set worst_pin ""
    set over 0
    foreach net [[ord::get_db_block] getNets] {
      if {[$net getSigType] ne "CLOCK"} {
        continue
      }
      foreach iterm [$net getITerms] {
        set pin [sta::find_pin [string map {\\ {}} [$iterm getName /]]]
        if {$pin eq "NULL" || $pin eq ""} {
          continue
        }
        set slew [expr {[sta::time_sta_ui [sta::vertex_worst_slew_path [lindex [$pin vertices] 0] max]] + 0.0}]
        if {$slew > $worst} {
          set worst $slew
          set worst_pin [get_full_name $pin]
        }
        if {$slew > $limit} {
          incr over
        }
      }
    }
    puts [format "clock_report: slew %s %s %.4f %.4f %d %s" $mode $corner $limit $worst $over $worst_pin]
  }
}

if {[info commands read_db] ne ""} {
  measure_session
  exit 0
}

# Run this file in openroad once for each mode and corner, three at a time. With several corners in one session, a
# generated clock's latency mixes them.
if {[llength $argv] != 1 || ![file readable [lindex $argv 0]]} {
  puts "clock_report: FAIL give a readable database after clock tree synthesis"
  exit 1
}
set db [file normalize [lindex $argv 0]]
set build [target CLOCK_REPORT_BUILD $root/build/checks/clock_report]
file mkdir $build
if {![info exists env(MACRO_DIR)]} {
  set env(MACRO_DIR) $root/build/flow/macros
}
puts "clock_report: reading $db"

set sessions {}
foreach mode $modes {
  foreach corner $corners {
    lappend sessions [list $mode $corner]
  }
}

set results {}
set slews {}
set failures 0
set started [clock seconds]
for {set first 0} {$first < [llength $sessions]} {incr first 3} {
  set running {}
  foreach session [lrange $sessions $first [expr {$first + 2}]] {
    lassign $session mode corner
    set log $build/$mode.$corner.log
    set env(CLOCK_REPORT_DB) $db
    set env(CLOCK_REPORT_MODE) $mode
    set env(CLOCK_REPORT_CORNER) $corner
    set channel [open [list | openroad -exit -no_init -threads 1 [info script] 2>@1] r]
    lappend running [list $channel $log $mode $corner]
  }
  foreach entry $running {
    lassign $entry channel log mode corner
    set text [read $channel]
    catch {close $channel}
    set output [open $log w]
    puts -nonewline $output $text
    close $output
    set measured 0
    foreach line [split $text "\n"] {
      if {[regexp {^clock_report: latency (\S+) (\S+) (\S+) (\d+) (\S+) (\S+) (\S+) (\S+)$} $line -> m c clock count early late early_pin late_pin]} {
        dict set results $m $c $clock [list $count $early $late $early_pin $late_pin]
        incr measured
      } elseif {[regexp {^clock_report: slew (\S+) (\S+) (.*)$} $line -> m c values]} {
        dict set slews $m $c $values
      }
    }
    if {$measured == 0 || ![dict exists $slews $mode $corner]} {
      puts "clock_report: FAIL $mode at $corner gave no measurement, see $log"
      incr failures
    } else {
      puts "clock_report: $mode at $corner measured, [expr {[clock seconds] - $started}] s"
    }
  }
}

# Compare a clock's spread and latest arrival with its targets
proc judge {mode corner label clocks insertion skew} {
  global results failures
  set early ""
  set late ""
  foreach clock $clocks {
    if {![dict exists $results $mode $corner $clock]} {
      puts "clock_report: FAIL $label: $clock has no sinks in $mode at $corner"
      incr failures
      return
    }
    lassign [dict get $results $mode $corner $clock] count low high
    set early [expr {$early eq "" ? $low : min($early, $low)}]
    set late [expr {$late eq "" ? $high : max($late, $high)}]
  }
  set spread [expr {$late - $early}]
  set verdict pass
  if {($insertion ne "" && $late > $insertion) || $spread > $skew} {
    set verdict FAIL
    incr failures
  }
  set insertion_text [expr {$insertion eq "" ? "" : [format " (insertion limit %.2f)" $insertion]}]
  puts [format "clock_report: %s %-9s %-4s %-16s latest %.3f ns%s, spread %.3f ns (limit %.2f)" \
    $verdict $mode $corner $label $late $insertion_text $spread $skew]
}

# Table of every clock
puts [format "clock_report: %-10s %-5s %-10s %6s %8s %8s %8s" mode corner clock sinks min max skew]
dict for {mode by_corner} $results {
  dict for {corner by_clock} $by_corner {
    dict for {clock values} $by_clock {
      lassign $values count low high early_pin late_pin
      puts [format "clock_report: %-10s %-5s %-10s %6d %8.3f %8.3f %8.3f  %s .. %s" $mode $corner $clock $count \
        $low $high [expr {$high - $low}] $early_pin $late_pin]
    }
  }
}

# Judge the targets in the functional modes
foreach mode {func_r4 func_r2} {
  foreach corner $corners {
    judge $mode $corner core_clk core_clk $core_insertion_limit $skew_limit
    foreach clock $word_clocks {
      judge $mode $corner $clock $clock $word_insertion_limit $skew_limit
    }
    judge $mode $corner "aclk and core_clk" {aclk core_clk} "" $aclk_core_limit
  }
}

# Judge clock-path slew, where a limit is set
dict for {mode by_corner} $slews {
  dict for {corner values} $by_corner {
    if {$values eq "none"} {
      continue
    }
    lassign $values limit worst over worst_pin
    if {$over > 0} {
      puts [format "clock_report: FAIL %s %s %d clock pins over the %.3f ns slew limit, worst %.3f at %s" \
        $mode $corner $over $limit $worst $worst_pin]
      incr failures
    } else {
      puts [format "clock_report: pass %s %s clock slew at most %.3f ns, limit %.3f" $mode $corner $worst $limit]
    }
  }
}
set limited 0
dict for {mode by_corner} $slews {
  dict for {corner values} $by_corner {
    if {$values ne "none"} {
      set limited 1
    }
  }
}
if {!$limited} {
  puts "clock_report: the constraints set no set_max_transition -clock_path, so clock-path slew is not checked"
}

puts "clock_report: run time [expr {[clock seconds] - $started}] s"
if {$failures > 0} {
  puts "clock_report: FAIL $failures targets missed or not measured"
  exit 1
}
puts "clock_report: PASS"
