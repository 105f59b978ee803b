# ============================================================================
# placed_views.tcl
# Netlist and estimated parasitics of a placed level
# ============================================================================

# Both views are written from the same database, because the flow may
# rewrite the level's own netlist at any time.
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEW_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl

write_verilog $::env(VIEW_NETLIST)
estimate_parasitics -placement -spef_file $::env(VIEW_SPEF)
