# =============================================================================
# scan_shift_netlist.tcl Gate netlist of a database for scan simulation
# =============================================================================

read_db $::env(DB)

# Physical-only cells
set physical {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {$name in $physical} continue
  if {[string match CORE_WELLTAP* [$master getType]] || [string match CORE_SPACER* [$master getType]]
      || [string match ENDCAP* [$master getType]] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    lappend physical $name
  }
}

write_verilog -remove_cells $physical $::env(NETLIST)
