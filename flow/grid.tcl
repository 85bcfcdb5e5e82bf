# Power grid: met1 rails, met4 and met5 straps out to the die's edges, fed at their ends

foreach pattern $POWER_PINS {
    add_global_connection -net $POWER_NET -pin_pattern "^${pattern}\$" -power
}
foreach pattern $GROUND_PINS {
    add_global_connection -net $GROUND_NET -pin_pattern "^${pattern}\$" -ground
}
global_connect

set_voltage_domain -name CORE -power $POWER_NET -ground $GROUND_NET
define_pdn_grid -name core -voltage_domains CORE -starts_with GROUND
add_pdn_stripe -grid core -layer $RAIL_LAYER -width $RAIL_WIDTH -followpins
add_pdn_stripe -grid core -layer $STRAP_LAYER_VERTICAL -width $STRAP_WIDTH_VERTICAL \
    -pitch $STRAP_PITCH_VERTICAL -offset $STRAP_OFFSET_VERTICAL -extend_to_boundary
# The offset lands one ground and power pair on the lowest supply bars of the turned history macros.
add_pdn_stripe -grid core -layer $STRAP_LAYER_HORIZONTAL -width $STRAP_WIDTH_HORIZONTAL \
    -spacing $STRAP_SPACING_HORIZONTAL -pitch $STRAP_PITCH_HORIZONTAL -offset $STRAP_OFFSET_HORIZONTAL \
    -extend_to_boundary
add_pdn_connect -grid core -layers [list $RAIL_LAYER $STRAP_LAYER_VERTICAL]
add_pdn_connect -grid core -layers [list $STRAP_LAYER_VERTICAL $STRAP_LAYER_HORIZONTAL]

# macros: their met4 supply pins meet the met5 straps
define_pdn_grid -name macros -macro -default -halo $MACRO_HALO
add_pdn_connect -grid macros -layers [list $STRAP_LAYER_VERTICAL $STRAP_LAYER_HORIZONTAL]

pdngen

check_power_grid -net $POWER_NET -floorplanning
check_power_grid -net $GROUND_NET -floorplanning
