# Partition power grid: M1/M2 rails, M5 straps, macros' M4 stripes, supply pins on M5
source $::env(SCRIPTS_DIR)/util.tcl

# supply nets
add_global_connection -net {VDD} -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net {VSS} -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name {CORE} -power {VDD} -ground {VSS}

# Standard-cell grid. The M5 straps are the partition's supply pins, where the
# top drops onto it from above, and they run over the macros. Core M4 straps
# were left out: the rails under them lose their stacked vias to M5.
define_pdn_grid -name {core} -voltage_domains {CORE} -pins {M5}
add_pdn_stripe -grid {core} -layer {M1} -width {0.018} -pitch {0.54} -offset {0} -followpins
add_pdn_stripe -grid {core} -layer {M2} -width {0.018} -pitch {0.54} -offset {0} -followpins
add_pdn_stripe -grid {core} -layer {M5} -width {0.12} -spacing {0.072} \
  -pitch $::env(FIB_PDN_M5_PITCH) -offset $::env(FIB_PDN_M5_OFFSET)
add_pdn_connect -grid {core} -layers {M1 M2}
add_pdn_connect -grid {core} -layers {M2 M5}

# macros: their horizontal M4 supply stripes meet the M5 straps
set macro_masters {}
foreach macro [find_macros] {
  set name [[$macro getMaster] getName]
  if {$name ni $macro_masters} {
    lappend macro_masters $name
  }
}
if {[llength $macro_masters]} {
  define_pdn_grid -name {macros} -voltage_domains {CORE} -macro -cells $macro_masters \
    -orient {R0 MY MX R180} -halo {0 0 0 0}
  add_pdn_connect -grid {macros} -layers {M4 M5}
}
