# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

set level $::env(LEVEL)
set macro_halo $::env(MACRO_HALO_UM)
set macro_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_masters [[$inst getMaster] getName]
  }
}
set macro_masters [lsort -unique $macro_masters]

# CORE GRID
# Each level is fed over its top straps, which become its supply pins.
if {$level eq "pavia_tex"} {
  define_pdn_grid -name core -voltage_domains CORE -pins M7
} else {
  define_pdn_grid -name core -voltage_domains CORE -pins M6
}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAM GRID
# M5 straps cross the arrays' M4 supply pins and meet the partition's M6 straps.
if {$level ne "pavia_tex" && [llength $macro_masters] > 0} {
  define_pdn_grid -macro -name sram -cells $macro_masters -voltage_domains CORE \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
  add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.300
  add_pdn_connect -grid sram -layers {M4 M5}
  add_pdn_connect -grid sram -layers {M5 M6}
}

# TOP GRID
if {$level eq "pavia_tex"} {
  source [file dirname [info script]]/pdn_top.tcl
}

pdngen
