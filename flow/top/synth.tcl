yosys -import
source flow/settings.tcl
source flow/top/settings.tcl

set build $::env(BUILD_DIR)
set top ecn_switch
file mkdir $build/reports

# KIT CELLS, MACROS AND THE SLICE AS BLACK BOXES
# The slice is read from its slow Liberty view.
read_liberty -lib $cell_lib(slow)
set stat_libs [list -liberty $cell_lib(slow)]
foreach macro [concat $macros($top) $macros(ecn_slice)] {
    read_liberty -lib $sram_dir/lib/${macro}_$sram_corner(slow).lib
    lappend stat_libs -liberty $sram_dir/lib/${macro}_$sram_corner(slow).lib
}
foreach block $hardened($top) {
    read_liberty -lib build/$block/${block}_early_slow.lib
}

# ELABORATION
# The design's file list holds the slice RTL too. Its Liberty view stands in for it here.
set blackboxes {}
foreach block $hardened($top) {
    lappend blackboxes --blackboxed-module $block
}
read_slang --keep-hierarchy --top $top {*}$blackboxes {*}$::env(RTL_FILES)
hierarchy -check -top $top

# UNIT MAP
# Each submodule is named TYPE$ecn_switch.PATH here. PATH survives flattening as the prefix of its
# cells' names, and the floorplan fences units by it.
set units [open $build/1_synth.units w]
foreach line [split [tee -q -s result.string ls] "\n"] {
    if {[regexp {^\s*([A-Za-z0-9_]+)\$ecn_switch\.(\S+)\s*$} $line -> type path]} {
        puts $units "$path $type"
    }
}
close $units

# GENERIC SYNTHESIS
# Submodules are mapped one by one and flattened at the end.
synth -top $top -noabc

# Each register bit gets its own wire and takes its name, so that sign-off can match registers by name.
splitnets
yosys rename -wire t:*DFF*
opt_clean -purge

# REGISTERS
set dont_use {}
foreach cell $dont_use_cells {
    lappend dont_use -dont_use $cell
}
dfflibmap -liberty $cell_lib(slow) {*}$dont_use
opt

# LOGIC MAPPING
set constraints [open $build/abc.constr w]
puts $constraints "set_driving_cell $synth_driver"
puts $constraints "set_load $synth_load_ff"
close $constraints
setundef -zero
abc -script $top_abc_script -liberty $cell_lib(slow) {*}$dont_use -constr $build/abc.constr -D $synth_period_ps

# FLATTENING
# Cells that ABC made get a public name with their unit's path, since the netlist writer would
# number them and drop the prefix.
flatten
set count 0
yosys cd $top
foreach cell [split [string trim [tee -q -s result.string select -list c:*]] "\n"] {
    if {[regexp {^ecn_switch/(\$flatten\\(.*?)\.\$.*)$} $cell -> cell path]} {
        incr count
        yosys rename $cell "\\[string map {\\ {}} $path]._${count}_"
    }
}
yosys cd ..

# CLEAN UP
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf sg13g2_buf_1 A X
check -mapped
check -assert

# REPORTS
tee -o $build/reports/1_synth_stat.txt stat {*}$stat_libs
write_verilog -noattr -noexpr -nohex -nodec $build/1_synth.v
