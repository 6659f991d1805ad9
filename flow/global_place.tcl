# raton_rp3 global placement

source [file join [file dirname [info script]] common.tcl]
stage_timer "global placement start"

load_stage $stage_dir/2_3_scan.odb

set db [ord::get_db]
set block [ord::get_db_block]

set_dont_use {sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_*}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# Place for timing and routability at a local density that leaves the east end of the band routable
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1
stage_timer "global placement done"

# Place each SRAM read capture register beside its data pin. Read data is valid only after the falling edge, and the
# macros drive at most 0.0276 pF, so no wire of more than about 150 um fits before the register. A single buffer that
# synthesis left between pin and register moves with it.
proc single_load {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return [expr {[llength $loads] == 1 ? [lindex $loads 0] : ""}]
}

set moved 0
foreach macro [$block getInsts] {
  if {![is_macro $macro]} {
    continue
  }
  set box [$macro getBBox]
  foreach pin [$macro getITerms] {
    if {![$pin isOutputSignal] || [$pin getNet] eq "NULL"} {
      continue
    }
    set load [single_load [$pin getNet]]
    if {$load eq ""} {
      continue
    }
    set cells [list [$load getInst]]
    set buffer_output [[$load getInst] findITerm X]
    if {[[$load getMTerm] getName] eq "A" && $buffer_output ne "NULL" && [$buffer_output getNet] ne "NULL"} {
      set load [single_load [$buffer_output getNet]]
      if {$load eq ""} {
        continue
      }
      lappend cells [$load getInst]
    }
    if {[[$load getMTerm] getName] ne "D"} {
      continue
    }
    lassign [$pin getAvgXY] found x y
    if {$y > ([$box yMin] + [$box yMax]) / 2} {
      set y [expr {[$box yMax] + [dbu 12]}]
    } else {
      set y [expr {[$box yMin] - [dbu 14]}]
    }
    foreach cell $cells {
      $cell setLocation $x $y
    }
    incr moved
  }
}
puts "place: $moved SRAM read capture registers placed beside their pins"
estimate_parasitics -placement

# Record timing at global placement
report_worst_slack -max
report_tns

write_db $stage_dir/3_3_place_gp.odb
stage_timer "global placement saved"
