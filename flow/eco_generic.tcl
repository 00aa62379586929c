# Generic netlist of the ECO revision, for working out its layout patch

# The front end and the flop mapping are those of flow/synth.tcl, so every
# register has the name and the flop that it has in the synthesized netlist.
# The logic stays in generic gates that follow the RTL, with its signal
# names, because the layout patch is built from it and is mapped on its own.
source [file join [file dirname [info script]] config.tcl]
yosys -import

set rtl_files $::env(RTL_FILES)
set flop_library [lindex [cell_libraries SS LVT] end]
foreach file [concat [cell_libraries SS] [macro_libraries]] {
    read_liberty -lib $file
}

read_slang --top $design --keep-hierarchy --ignore-assertions {*}$rtl_files
hierarchy -check -top $design
synth -top $design -run :fine
foreach unit $::env(SYNTH_KEEP) {
    foreach module [tee -q -s result.string select -list-mod "$unit\$*"] {
        setattr -mod -set keep_hierarchy 1 $module
    }
}
# The port gates stay apart, as in flow/synth.tcl, so that the generic
# netlist keeps the base's registers by name.
setattr -set keep 1 {t:$adff}
flatten
synth -top $design -run fine: -noabc
opt -purge
splitnets
yosys rename -wire {t:$_*DFF*}

set dont_use_args {}
foreach cell $dont_use_cells {
    lappend dont_use_args -dont_use $cell
}
dfflibmap -liberty $flop_library {*}$dont_use_args
opt
setundef -zero
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low

# Flat, with the layout's separator inside the kept units
setattr -mod -unset keep_hierarchy
flatten -separator /
opt_clean -purge
write_verilog -noattr -noexpr -nohex -nodec $::env(NETLIST)
