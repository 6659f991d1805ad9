# raton_rp3 extraction of a routed database, in a session of its own
#
# OpenRCX reorders the wires of the database that it extracts. In the session that then routes again, the detailed
# router read such wires as non-orthogonal and stopped (DRT-1010, on route-2's database in the first ECO trial), so
# the ECO stage extracts through this script in a child process. EXTRACT_DB and EXTRACT_SPEF name the two files.

source [file join [file dirname [info script]] common.tcl]

read_db $::env(EXTRACT_DB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
