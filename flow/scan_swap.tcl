# Scan flops in place of plain ones, by master name: sky130_fd_sc_hd__dfrtp_1 becomes sky130_fd_sc_hd__sdfrtp_1
# The scan pins stay open until the chains are stitched after the first placement.

set db [ord::get_db]
set swapped [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^(sky130_fd_sc_hd__)(e?df[a-z]+)_([0-9]+)$} [$master getName] -> prefix kind drive]} continue
    set scan_master NULL
    foreach strength [list $drive 1 2 4] {
        set scan_master [$db findMaster ${prefix}s${kind}_${strength}]
        if {$scan_master ne "NULL"} break
    }
    if {$scan_master eq "NULL"} {
        error "scan_swap: [$inst getName] ([$master getName]) has no scan flop of its kind"
    }

    # The masters differ in their pins, so the flop is made anew under its own name.
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} { lappend connections [[$iterm getMTerm] getName] [$iterm getNet] }
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $connections {
        [$scan_inst findITerm $pin] connect $net
    }
    dict incr swapped "[$master getName] -> [$scan_master getName]"
}

dict for {pair count} $swapped { puts "scan_swap: $count $pair" }
puts "scan_swap: [tcl::mathop::+ 0 {*}[dict values $swapped]] flops"
