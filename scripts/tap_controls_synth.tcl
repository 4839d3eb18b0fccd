# TAP synthesis for the control check

yosys -import
source flow/settings.tcl
set source $::env(TAP_SOURCE)
set netlist $::env(TAP_NETLIST)
set lib_copy_dir [file dirname $netlist]/lib
file mkdir $lib_copy_dir

# Unpack the mapping libraries, because ABC reads no compressed Liberty
set map_libs {}
foreach lib $synth_libs {
    set plain $lib_copy_dir/[file tail [file rootname $lib]]
    if {[file extension $lib] ne ".gz"} { set plain $lib_copy_dir/[file tail $lib] }
    if {![file exists $plain]} {
        if {[file extension $lib] eq ".gz"} { exec gzip -dc $lib > $plain } else { file copy $lib $plain }
    }
    lappend map_libs $plain
}
set comb_libs [lsearch -all -inline -not $map_libs *SEQ*]

# Read cells and the TAP with its synchronizer
foreach lib [lsort -unique [concat $map_libs $wrapper_libs]] {
    read_liberty -lib -overwrite $lib
}
read_slang --top tap rtl/sync_cell.sv $source
hierarchy -check -top tap

# Map as the flow does: flops to the allowed flop cells, logic with ABC, buffers on ports
synth -top tap -flatten -noabc -nofsm
set dont_use_args {}
foreach pattern $dont_use_cells { lappend dont_use_args -dont_use $pattern }
dfflibmap -liberty $seq_lib {*}$dont_use_args
opt
set liberty_args {}
foreach lib $comb_libs { lappend liberty_args -liberty $lib }
abc {*}$liberty_args {*}$dont_use_args
opt_clean -purge
insbuf -buf $buffer_cell A Y
opt_clean
check -assert -mapped
write_verilog -noattr -noexpr -nohex -nodec $netlist
