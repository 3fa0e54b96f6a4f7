add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid; M7 carries the block's supply pins on its own tracks. Fed only where the
# controller's M8 straps (21.6 um apart for each net) cross them, these straps keep the static
# drop under 1% with every macro at 3 mW; at twice that feed pitch VSS reaches 3.1%.
set strap_m5 {0.12 5.4}
set strap_m6 {0.288 5.4}
set strap_m7 {0.544 10.8}
define_pdn_grid -name core -voltage_domains CORE -pins M7 -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
foreach {layer strap offset} [list M5 $strap_m5 1.0 M6 $strap_m6 1.2] {
  lassign $strap width pitch
  add_pdn_stripe -grid core -layer $layer -width $width -pitch $pitch \
    -spacing [expr {$pitch / 2.0 - $width}] -offset $offset -snap_to_grid
}
# the M7 pins run to the die's edges, so that a controller strap lands on them wherever it crosses
lassign $strap_m7 width pitch
add_pdn_stripe -grid core -layer M7 -width $width -pitch $pitch \
  -spacing [expr {$pitch / 2.0 - $width}] -offset 2.0 -snap_to_grid -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# default V6 arrays stand 34 nm apart where the rules want 45
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078

# macros take the core's M5 straps on their M4 supply pins
define_pdn_grid -name macros -macro -default -voltage_domains CORE -halo $macro_halo
add_pdn_connect -grid macros -layers {M4 M5}

pdngen
