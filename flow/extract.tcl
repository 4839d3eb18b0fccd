# Extract a routed database's wires into a SPEF, and write nothing else
#
# Extraction drops the router's patches from the session's database, so a
# stage that edits the database reads the SPEF from this session of its own.
# Usage: openroad -exit flow/extract.tcl with EXTRACT_DB and EXTRACT_SPEF

source flow/settings.tcl
source flow/checks.tcl
set_thread_count $thread_count
read_libraries
read_db $::env(EXTRACT_DB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
