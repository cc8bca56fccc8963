source flow/settings.tcl
source flow/common/libraries.tcl
set level $::env(HANDOFF_LEVEL)

read_libraries $level slow
read_db build/$level/8_final.odb

# The netlist with supply pins leaves out the fill cells, as the plain one does.
set fill_cells {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[$master getType] eq "CORE_SPACER"} {
            lappend fill_cells [$master getName]
        }
    }
}
write_verilog -include_pwr_gnd -remove_cells $fill_cells $::env(HANDOFF_OUTPUT)
