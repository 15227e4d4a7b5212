# Top power grid: M8/M9 mesh under the bump array, M6/M7 down onto the partitions' M5 supply pins,
# and M1/M2 rails with M5 straps for the top's own cells
source $::env(SCRIPTS_DIR)/util.tcl

# supply nets
add_global_connection -net {VDD} -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net {VSS} -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name {CORE} -power {VDD} -ground {VSS}

# Standard-cell grid. The partitions block M1 to M5, so the rails and M5 straps stop at their
# edges, while M6 to M9 run over them.
define_pdn_grid -name {core} -voltage_domains {CORE} -pins {M9}
add_pdn_stripe -grid {core} -layer {M1} -width {0.018} -pitch {0.54} -offset {0} -followpins
add_pdn_stripe -grid {core} -layer {M2} -width {0.018} -pitch {0.54} -offset {0} -followpins
add_pdn_stripe -grid {core} -layer {M5} -width {0.12} -spacing {0.072} -pitch {2.16} -offset {1.5}
add_pdn_stripe -grid {core} -layer {M6} -width {0.288} -spacing {0.096} -pitch {4.32} -offset {1.2}
add_pdn_stripe -grid {core} -layer {M7} -width {0.544} -spacing {0.096} -pitch {10.8} -offset {2.0}
add_pdn_stripe -grid {core} -layer {M8} -width {1.6} -spacing {4.4} -pitch {12.0} -offset {3.0}
add_pdn_stripe -grid {core} -layer {M9} -width {1.6} -spacing {4.4} -pitch {12.0} -offset {3.0}
add_pdn_connect -grid {core} -layers {M1 M2}
add_pdn_connect -grid {core} -layers {M2 M5}
add_pdn_connect -grid {core} -layers {M5 M6}

# Stacked cuts above M6 at pdngen's own pitch break the via spacing rules (V6, V7 and V8).
add_pdn_connect -grid {core} -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid {core} -layers {M7 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid {core} -layers {M8 M9} -cut_pitch {0.114 0.114}

# partitions: their M5 supply pins meet the top's M6 straps
define_pdn_grid -name {partitions} -voltage_domains {CORE} -macro -cells {fib_bank fib_engine} \
  -orient {R0 MY MX R180}
add_pdn_connect -grid {partitions} -layers {M5 M6}

# SRAMs: the horizontal M4 supply stripes meet the top's M5 straps
set sram_masters {}
foreach macro [find_macros] {
  set name [[$macro getMaster] getName]
  if { [string match fakeram* $name] && $name ni $sram_masters } {
    lappend sram_masters $name
  }
}
define_pdn_grid -name {srams} -voltage_domains {CORE} -macro -cells $sram_masters \
  -orient {R0 MY MX R180} -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid {srams} -layers {M4 M5}
