# First placement, for the scan stitch: where every scan flop lands and which clock domain it is in

source flow/read_views.tcl
read_db $FLOW_DIR/1_floorplan.odb
source $PLATFORM_DIR/setRC.tcl
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

global_placement -density $FIRST_PLACE_DENSITY

# A flop's domain is the clock mux that its clock pin traces back to, through buffers, inverters and gates.
proc clock_domain {iterm} {
    set net [$iterm getNet]
    for {set step 0} {$step < 100 && $net ne "NULL"} {incr step} {
        set driver NULL
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver $candidate }
        }
        if {$driver eq "NULL"} {
            foreach bterm [$net getBTerms] { return "port:[$bterm getName]" }
            return ""
        }
        set inst [$driver getInst]
        if {[string match $::CLOCK_MUX_PATTERN [$inst getName]]} {
            return [regsub {\.[^.]*$} [$inst getName] ""]
        }
        set input NULL
        foreach pin {CLK A} {
            set input [$inst findITerm $pin]
            if {$input ne "NULL"} break
        }
        if {$input eq "NULL"} { return "" }
        set net [$input getNet]
    }
    return ""
}

proc centre {inst} {
    set box [$inst getBBox]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

set table [open $FLOW_DIR/scan_cells.tsv w]
puts $table "kind\tinstance\tmaster\tx\ty\tpin\tdomain\tfirst_stage"
set unclocked {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL"} continue
    set clock [$inst findITerm CLK]
    set clock_pin CLK
    if {$clock eq "NULL"} {
        set clock [$inst findITerm CLK_N]
        set clock_pin CLK_N
    }
    set domain [clock_domain $clock]
    if {$domain eq ""} { lappend unclocked [$inst getName] }
    set first [expr {[string match $SCAN_FIRST_STAGE_PATTERN [$inst getName]] ? 1 : 0}]
    puts $table [join [list flop [$inst getName] [[$inst getMaster] getName] {*}[centre $inst] $clock_pin $domain $first] "\t"]
}

# loads of scan_en that the netlist has already, the clock gates' test enables
foreach iterm [[$block findNet scan_en] getITerms] {
    set inst [$iterm getInst]
    puts $table [join [list sink [$inst getName] [[$inst getMaster] getName] {*}[centre $inst] [[$iterm getMTerm] getName] "" 0] "\t"]
}
close $table
if {[llength $unclocked]} {
    error "first_place: [llength $unclocked] scan flops reach no clock mux, such as [lindex $unclocked 0]"
}

write_db $FLOW_DIR/2_first_place.odb
