read_db $::env(SLICE_BUILD)/3_pins.odb

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# standard cell rails and M5 straps, which are also the block's supply pins
define_pdn_grid -name core -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
# The rows stop 2.16 um short of each memory, so the rail stub between a memory and the
# first strap that crosses it is fed from one end. At 5.4 um such a stub beside table
# way 2 read 1.12% of drop (slice-signoff-4); 2.7 um keeps every stub under 2.7 um.
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.5
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# macros, through the M5 straps that cross their M4 supply pins
define_pdn_grid -name macros -macro -cells {fakeram_256x64 fakeram7_64x256} -orient {R0 MY} -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

# every supply pin on its net, and every net a connected grid
set floating 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
      incr floating
    }
  }
}
if {$floating} {
  error "$floating supply pins are unconnected"
}
check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(SLICE_BUILD)/4_pdn.odb
