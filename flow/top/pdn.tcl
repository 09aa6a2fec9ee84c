set input 2_floorplan.odb
source [file dirname [info script]]/load.tcl

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails in the spine, M5 straps there to lift them, then M6 to M9 over the whole die
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 2.7
# the slices draw their current through their own M5 supply straps, 0.12 um wide, so most of
# their drop lies on M5 between the M6 straps that cross them. M6 at 5.4 um and M7 to M9 at
# half the plain pitch took the slices' supply drop from 5.0% to 1.8%
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset 5.4
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 0.4 -pitch 20.0 -offset 5.0
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 0.4 -pitch 20.0 -offset 10.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# the default via arrays break the cut spacing rules above M5
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# slices: M6 straps land on their M5 supply straps
define_pdn_grid -name slice -voltage_domains CORE -macro -cells ddf_slice -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid slice -layers {M5 M6}

pdngen

# every supply pin on its net and every net reached by the grid
set floating 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach term [$inst getITerms] {
    if {[$term getSigType] ni {POWER GROUND}} {
      continue
    }
    if {[$term getNet] eq "NULL"} {
      incr floating
      utl::warn FLW 1 "[$inst getName]/[[$term getMTerm] getName] is on no supply net"
    }
  }
}
if {$floating} {
  error "$floating supply pins unconnected"
}
check_power_grid -net VDD -error_file $reports/pdn_vdd_errors.rpt
check_power_grid -net VSS -error_file $reports/pdn_vss_errors.rpt

write_db $build/3_pdn.odb
