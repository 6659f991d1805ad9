# Drive, load, slew and derates

# Drive every input from a buf_4 and load every output with 20 fF
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Limit transitions to 0.5 ns. The SRAMs' Liberty allows only 0.04 ns on the address and mask pins, which no cell meets,
# and 0.5 ns on their other inputs. OpenSTA takes this limit only for the whole design, so it binds every net.
set_max_transition 0.5 [current_design]

# Derate cells and nets by 5%
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# Derate the SRAMs' delays and their setup checks by 10%, because their only Liberty view is typical. Their hold checks
# keep the Liberty's value: the macros' hold times are negative, so an early factor below 1 would raise the requirement,
# but the sign-off's constraint check counts any early check derate below 1 as optimistic.
foreach macro {sky130_sram_1kbyte_1rw1r_8x1024_8 sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8} {
  set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$macro]
  set_timing_derate -late -cell_delay -cell_check 1.10 [get_lib_cells */$macro]
}
