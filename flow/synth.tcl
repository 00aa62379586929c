# Synthesis of kauri_sched with Yosys

source [file join [file dirname [info script]] config.tcl]
yosys -import

set depth $::env(QUEUE_DEPTH)
set parameter_args [expr {$depth eq "" ? {} : [list -G QUEUE_DEPTH=$depth]}]
set netlist $::env(NETLIST)
set report_dir $::env(REPORT_DIR)
set rtl_files $::env(RTL_FILES)

# Cell and macro views
set flop_library [lindex [cell_libraries SS LVT] end]
set logic_libraries [cell_libraries SS $::env(SYNTH_VT)]
foreach file [concat [cell_libraries SS] [macro_libraries]] {
    read_liberty -lib $file
}

# Elaboration
read_slang --top $design {*}$parameter_args --keep-hierarchy --ignore-assertions {*}$rtl_files
hierarchy -check -top $design
synth -top $design -run :fine

# Hierarchy
# The units outside the pick loop stay whole, so their cells keep the unit's
# name in layout and timing reports. The queue, bank state and pick are
# flattened together with the wrappers, because kept boundaries across the
# loop cost it almost 500 ps in the first synthesis. The front end names
# modules after their instances (metadata_lookup$...).
foreach unit $::env(SYNTH_KEEP) {
    foreach module [tee -q -s result.string select -list-mod "$unit\$*"] {
        setattr -mod -set keep_hierarchy 1 $module
    }
}
# The port gates are copies of one chain, one for each group of ports, so
# that each can sit near its pins. Merging would leave one gate for all.
setattr -set keep 1 {t:$adff}
flatten
synth -top $design -run fine: -noabc
opt -purge

# Flops keep their register names for equivalence and scan.
splitnets
yosys rename -wire {t:$_*DFF*}

# Flops
# Every flop is LVT and has a scan twin (DFFHQN to SDFH after the floorplan).
set dont_use_args {}
foreach cell $dont_use_cells {
    lappend dont_use_args -dont_use $cell
}
dfflibmap -liberty $flop_library {*}$dont_use_args
opt
setundef -zero

# Logic
set constraints $report_dir/abc.constr
set channel [open $constraints w]
puts $channel "set_driving_cell [lindex $min_buffer 0]"
puts $channel "set_load 3.9"
close $channel

set library_args {}
foreach file $logic_libraries {
    lappend library_args -liberty $file
}
abc -D $::env(SYNTH_PERIOD_PS) {*}$library_args {*}$dont_use_args -constr $constraints

splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf {*}$min_buffer
check -assert -mapped

write_verilog -noattr -noexpr -nohex -nodec $netlist

# Reports
set stat_args {}
foreach file [concat [cell_libraries SS] [macro_libraries]] {
    lappend stat_args -liberty $file
}
tee -q -o $report_dir/synth_hierarchy.txt stat {*}$stat_args
flatten
tee -q -o $report_dir/synth_stat.txt stat {*}$stat_args

set all [llength [tee -q -s result.string select -list t:*]]
set buffers [llength [tee -q -s result.string select -list t:BUF* t:HB*]]
set ties [llength [tee -q -s result.string select -list t:TIE*]]
set flops [llength [tee -q -s result.string select -list t:DFF* t:SDF*]]
set gates [llength [tee -q -s result.string select -list t:ICG*]]
set macros [llength [tee -q -s result.string select -list t:fake*]]
set slvt [llength [tee -q -s result.string select -list t:*_ASAP7_75t_SL]]
set rvt [llength [tee -q -s result.string select -list t:*_ASAP7_75t_R]]
set logic_cells [expr {$all - $buffers - $ties}]

set channel [open $report_dir/synth_cells.txt w]
puts $channel "queue_depth [expr {$depth eq "" ? "default" : $depth}]"
puts $channel "synth_cells $all"
puts $channel "logic_cells $logic_cells"
puts $channel "buffers $buffers"
puts $channel "ties $ties"
puts $channel "flops $flops"
puts $channel "clock_gates $gates"
puts $channel "macros $macros"
puts $channel "slvt_cells $slvt"
puts $channel "rvt_cells $rvt"
close $channel
