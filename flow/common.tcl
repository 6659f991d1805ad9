# raton_rp3 stage setup

set_thread_count $::env(THREADS)

set platform_dir $::env(FLOW_HOME)/platforms/sky130hd
set cell_lib_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set macro_dir $::env(MACRO_DIR)
set stage_dir $::env(STAGE_DIR)

set macro_masters {
  sky130_sram_2kbyte_1rw1r_32x512_8
  sky130_sram_1kbyte_1rw1r_32x256_8
  sky130_sram_1kbyte_1rw1r_8x1024_8
}

# Read both corners, slow first so that reports default to it.
proc read_views {} {
  global cell_lib_dir macro_dir macro_masters
  define_corners slow fast
  read_liberty -corner slow $cell_lib_dir/sky130_fd_sc_hd__ss_100C_1v60.lib
  read_liberty -corner fast $cell_lib_dir/sky130_fd_sc_hd__ff_n40C_1v95.lib
  foreach master $macro_masters {
    read_liberty -corner slow $macro_dir/${master}_TT_1p8V_25C.lib
    read_liberty -corner fast $macro_dir/${master}_TT_1p8V_25C.lib
  }
}

# Read one corner alone, for the hold repair of the paths that the two-corner sessions leave out (input_hold.tcl)
proc read_corner_views {corner} {
  global cell_lib_dir macro_dir macro_masters
  set cell_lib [dict get {slow sky130_fd_sc_hd__ss_100C_1v60.lib fast sky130_fd_sc_hd__ff_n40C_1v95.lib} $corner]
  define_corners $corner
  read_liberty -corner $corner $cell_lib_dir/$cell_lib
  foreach master $macro_masters {
    read_liberty -corner $corner $macro_dir/${master}_TT_1p8V_25C.lib
  }
}

proc read_physical {} {
  global platform_dir macro_dir macro_masters
  read_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
  read_lef $platform_dir/lef/sky130_fd_sc_hd_merged.lef
  foreach master $macro_masters {
    read_lef $macro_dir/$master.lef
  }
}

proc load_stage {odb_file} {
  read_views
  read_db $odb_file
  read_sdc $::env(SDC_FILE)
  source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
}

proc um {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Flat names keep the hierarchy with escaped dividers.
proc plain_name {object} {
  return [string map {\\/ /} [$object getName]]
}

proc is_macro {inst} {
  return [expr {[[$inst getMaster] getType] == "BLOCK"}]
}

proc stage_timer {label} {
  puts "stage: $label ([clock format [clock seconds] -format %H:%M:%S])"
}

# Setup and hold slack per clock, one path per endpoint. find_timing_paths crashes in this OpenROAD, so read report_checks.
proc endpoint_slacks {clock delay count} {
  tee -variable text -quiet [list report_checks -path_group $clock -path_delay $delay -format end \
    -group_path_count $count -endpoint_path_count 1]
  set slacks {}
  foreach line [split $text "\n"] {
    if {[regexp {(-?[0-9.]+) \((MET|VIOLATED)\)\s*$} $line -> slack]} {
      lappend slacks $slack
    }
  }
  return $slacks
}

# Lines of a slack table: worst setup, setup TNS and failing endpoints over every endpoint, and worst hold, per clock
proc slack_rows {prefix} {
  set rows [list [format "%s %-14s %10s %10s %8s %10s" $prefix clock "setup WNS" "setup TNS" failing "hold WNS"]]
  foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
    set setup [endpoint_slacks $clock max 100000]
    if {[llength $setup] == 0} {
      continue
    }
    set tns 0.0
    set failing 0
    foreach slack $setup {
      if {$slack < 0} {
        set tns [expr {$tns + $slack}]
        incr failing
      }
    }
    set hold [endpoint_slacks $clock min 1]
    lappend rows [format "%s %-14s %10.3f %10.3f %8d %10s" $prefix $clock [tcl::mathfunc::min {*}$setup] $tns $failing \
      [expr {[llength $hold] ? [lindex $hold 0] : "-"}]]
  }
  return $rows
}

# Lines of a latency table: register clock arrival per clock and corner, leaving out the aclk divider's toggle register,
# which sits at the core_clk root on purpose
proc latency_rows {prefix} {
  set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
  set rows [list [format "%s %-10s %-6s %8s %8s %8s %8s %7s" $prefix clock corner registers min mean max skew]]
  foreach clock [lsort [dict keys $latencies]] {
    set times {}
    dict for {pin corners} [dict get $latencies $clock] {
      if {[string match u_aclk_divider.toggle* [get_full_name $pin]]} {
        continue
      }
      dict for {corner time} $corners {
        dict lappend times $corner $time
      }
    }
    dict for {corner values} $times {
      set low [tcl::mathfunc::min {*}$values]
      set high [tcl::mathfunc::max {*}$values]
      set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
      lappend rows [format "%s %-10s %-6s %8d %8.3f %8.3f %8.3f %7.3f" $prefix $clock $corner [llength $values] \
        [expr {$low * 1e9}] [expr {$mean * 1e9}] [expr {$high * 1e9}] [expr {($high - $low) * 1e9}]]
    }
  }
  return $rows
}
