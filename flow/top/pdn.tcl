add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails and straps over the cells, m7 over the whole outline, m8 and m9 mesh
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
# Half the first pitches from m7 up. With m7 at 10.8 um and m8 and m9 at
# 21.6 um, the macro rows of the leg dropped 3.88%
# on VDD at 0.63 V (run top-ir-grid, each macro at 6.75 mW and each port
# at 19.85 mW as in sign-off), against the top's 2%; with m8 and m9 at
# 10.8 um 2.26%, and with m7 at 5.4 um as well 1.30%. Neither m8 nor m9
# carries signals, and m7 is 4% used by them.
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.128 -pitch 5.4 -offset 2.0
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 0.4 -pitch 10.8 -offset 4.0
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 0.4 -pitch 10.8 -offset 4.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# pdngen's default arrays break the deck's v6 spacing and the v8 pitch, so both get a cut pitch
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# srams: m4 supply pins under the m5 straps
define_pdn_grid -name sram -macro -cells fakeregfile_128x64 -voltage_domains CORE -halo {0.54 0.54 0.54 0.54}
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

# ports: m6 supply straps under the m7 straps
define_pdn_grid -name port -macro -cells d2d_port -voltage_domains CORE
add_pdn_connect -grid port -layers {M6 M7} -cut_pitch {0.078 0.078}

# no top straps on M6 over the ports: their M6 holds their own straps, and
# the tracks between are for the top's signals
set m6 [[[ord::get_db] getTech] findLayer M6]
set keepouts {}
for {set port 0} {$port < 4} {incr port} {
  set box [[$block findInst u_port$port] getBBox]
  lappend keepouts [odb::dbObstruction_create $block $m6 [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
pdngen
foreach keepout $keepouts { odb::dbObstruction_destroy $keepout }
