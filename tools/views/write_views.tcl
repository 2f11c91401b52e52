foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEW_LAYOUT)
read_spef $::env(VIEW_SPEF)

# functional constraints, with the port budgets at the slow corner's clock arrivals
set ::SIGNOFF_MODE func
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
write_sdc $::env(VIEW_OUT).sdc

# every layer that the block uses is blocked over its whole area, which leaves TopMetal2 to the top
write_abstract_lef -bloat_occupied_layers $::env(VIEW_OUT).lef

# netlist without fill cells
set fill_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isFiller]} {
      lappend fill_masters [$master getName]
    }
  }
}
write_verilog -remove_cells $fill_masters $::env(VIEW_OUT).v
