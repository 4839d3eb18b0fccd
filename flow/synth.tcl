# Synthesis

yosys -import
source flow/settings.tcl
file mkdir $build_dir $report_dir $object_dir/lib

# Unpack the libraries, because ABC reads no compressed Liberty
set map_libs {}
foreach lib $synth_libs {
    set plain $object_dir/lib/[file rootname [file tail $lib]]
    if {[file extension $lib] ne ".gz"} { set plain $object_dir/lib/[file tail $lib] }
    if {![file exists $plain]} {
        if {[file extension $lib] eq ".gz"} { exec gzip -dc $lib > $plain } else { file copy $lib $plain }
    }
    lappend map_libs $plain
}
set comb_libs [lsearch -all -inline -not $map_libs *SEQ*]

# Read cells, macros and RTL
foreach lib [lsort -unique [concat $map_libs $wrapper_libs $macro_libs]] {
    read_liberty -lib -overwrite $lib
}
read_slang --top $design {*}$rtl_files
hierarchy -check -top $design

# Map arrays to flip-flops before synth's memory passes, which would join
# neighbouring entries into wide words (cluster_x[1][0] then holds entry 4)
# and so lose the RTL's register names for the rtl check
yosys proc
memory_collect
memory_map

# Elaborate and flatten to one level. State machines keep the RTL's encoding,
# so that the netlist's state registers match the RTL's bit for bit.
synth -top $design -flatten -booth -noabc -nofsm -run :fine
opt -purge

# Build adders as Kogge-Stone prefix trees, since neither the stock mapping nor
# ABC turns a ripple carry into one, and the 51-bit moment sums need it
techmap -map +/choices/kogge-stone.v -map +/techmap.v
synth -top $design -flatten -booth -noabc -nofsm -run fine:check

# Gate clocks of enabled registers; SE is tied low here and moved to scan_en by the scan stage
clockgate -pos $clock_gate_cell ENA:CLK:GCLK -tie_lo SE -min_net_size $clock_gate_min_flops

# Keep register names for the equivalence check
splitnets
yosys rename -wire t:\$_*DFF*

# Map flops to DFFHQNx1 and DFFLQNx1 only
set dont_use_args {}
foreach pattern $dont_use_cells { lappend dont_use_args -dont_use $pattern }
dfflibmap -liberty $seq_lib {*}$dont_use_args
opt
setundef -zero

# Map logic for delay, without the adder cells. ABC's default script with a
# delay target still turns wide adders into ripple carry, so the script is
# our own: choice computation, delay-targeted mapping, then buffering and sizing.
set constraint_file $object_dir/abc.constr
set out [open $constraint_file w]
puts $out "set_driving_cell $synth_driver_cell"
puts $out "set_load $synth_load_ff"
close $out
set abc_script "+strash;dch;map,-D,$synth_delay_ps;topo;buffer,-c;upsize,-c;dnsize,-c"
set liberty_args {}
foreach lib $comb_libs { lappend liberty_args -liberty $lib }
abc -script $abc_script -constr $constraint_file {*}$liberty_args {*}$dont_use_args

# Clean up and tie constants
splitnets
opt_clean -purge
hilomap -singleton -hicell $tie_hi_cell H -locell $tie_lo_cell L
insbuf -buf $buffer_cell A Y
opt_clean

# Report and check
tee -o $report_dir/1_synth_check.rpt check -mapped
set stat_args {}
foreach lib [lsort -unique [concat $map_libs $wrapper_libs $macro_libs]] { lappend stat_args -liberty $lib }
tee -o $report_dir/1_synth_stat.rpt stat {*}$stat_args
check -assert -mapped

# Write the netlist
write_verilog -noattr -noexpr -nohex -nodec $build_dir/1_synth.v
