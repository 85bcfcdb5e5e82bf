# The scan enable tree: the buffers and inverters that carry scan_en from its port

proc enable_tree {port} {
    set tree {}
    set nets [list [[[ord::get_db_block] findBTerm $port] getNet]]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
            if {$cell eq "" || !([get_property $cell is_buffer] || [get_property $cell is_inverter])} continue
            lappend tree $inst
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
            }
        }
    }
    return $tree
}
