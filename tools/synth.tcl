# Synthesis of pcmp, or of one unit, at the slow corner
# Words: top=NAME out=DIR sram_lib=FILE sram_lef=FILE [netlist=FILE] [sdc=FILE] [threads=N] [unit=1] [design=FILE]

array set option {top "" sdc "" threads 8 unit 0 effort medium design design.json}
foreach word $argv {
    if {![regexp {^([a-z_]+)=(.*)$} $word -> key value]} { error "synth.tcl: expected key=value, got '$word'" }
    set option($key) $value
}
foreach key {out sram_lib sram_lef} {
    if {![info exists option($key)]} { error "synth.tcl: $key= is missing" }
}

# design.json, or another description whose file paths are also relative to the project root
# A small reader for the project's own description, since the interpreter has no JSON package.
proc json_skip {text at} {
    while {$at < [string length $text] && [string is space [string index $text $at]]} { incr at }
    return $at
}
proc json_read {text at} {
    set at [json_skip $text $at]
    set char [string index $text $at]
    switch -- $char {
        "\{" {
            set result [dict create]
            set at [json_skip $text [expr {$at + 1}]]
            if {[string index $text $at] eq "\}"} { return [list $result [expr {$at + 1}]] }
            while 1 {
                lassign [json_read $text $at] key at
                set at [json_skip $text $at]
                if {[string index $text $at] ne ":"} { error "design.json: ':' expected at $at" }
                lassign [json_read $text [expr {$at + 1}]] value at
                dict set result $key $value
                set at [json_skip $text $at]
                set char [string index $text $at]
                incr at
                if {$char eq "\}"} { return [list $result $at] }
                if {$char ne ","} { error "design.json: ',' or '\}' expected at $at" }
            }
        }
        "\[" {
            set result {}
            set at [json_skip $text [expr {$at + 1}]]
            if {[string index $text $at] eq "\]"} { return [list $result [expr {$at + 1}]] }
            while 1 {
                lassign [json_read $text $at] value at
                lappend result $value
                set at [json_skip $text $at]
                set char [string index $text $at]
                incr at
                if {$char eq "\]"} { return [list $result $at] }
                if {$char ne ","} { error "design.json: ',' or '\]' expected at $at" }
            }
        }
        "\"" {
            if {![regexp {^"((?:[^"\\]|\\.)*)"} [string range $text $at end] whole body]} {
                error "design.json: unterminated string at $at"
            }
            return [list [subst -nocommands -novariables $body] [expr {$at + [string length $whole]}]]
        }
        default {
            if {![regexp {^(true|false|null|-?[0-9.eE+-]+)} [string range $text $at end] word]} {
                error "design.json: unexpected '$char' at $at"
            }
            return [list $word [expr {$at + [string length $word]}]]
        }
    }
}

if {[file exists $option(design)]} {
    set handle [open $option(design)]
    set design [lindex [json_read [read $handle] 0] 0]
    close $handle
} elseif {$option(unit)} {
    # Units can be built before the design's description lists them.
    set design [dict create files [lsort [glob rtl/*.sv]]]
} else {
    error "synth.tcl: $option(design) is missing"
}
if {$option(top) eq ""} { set option(top) [dict get $design top] }
set top $option(top)
set out $option(out)
file mkdir $out

# Libraries
# The macro's Liberty comes last, since the first library sets the units.
set cells $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
read_liberty $cells/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty $option(sram_lib)
read_lef $cells/techlef/sky130_fd_sc_hd__nom.tlef
read_lef $cells/lef/sky130_fd_sc_hd.lef
read_lef $option(sram_lef)

# Cells that the logic must not use
# Scan flops and clock gates come only from the layout's scan step and the wrappers. Enable flops are barred
# because their scan twin is twice as slow as a mux and a plain scan flop.
set_dont_use {
    sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_*
    sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sedf* sky130_fd_sc_hd__edf*
    sky130_fd_sc_hd__dlclkp_* sky130_fd_sc_hd__sdlclkp_*
    sky130_fd_sc_hd__dlygate* sky130_fd_sc_hd__dlymetal*
    sky130_fd_sc_hd__dl?t?_* sky130_fd_sc_hd__dl?b?_*
}

# Registers as written
# Every register of the RTL keeps its name and polarity, so that the equivalence check pairs them and the
# scan step finds every flop.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_cells -keep_macros
set_thread_count $option(threads)

# Sources
# A unit reads its own file and the packages, and takes the modules that it instantiates from rtl/.
set files [dict get $design files]
set reading {}
if {[dict exists $design inc]} {
    foreach dir [dict get $design inc] { lappend reading -include $dir }
}
if {[dict exists $design defines] && [dict get $design defines] ne "null"} {
    foreach define [dict get $design defines] { lappend reading -define $define }
}
if {$option(unit)} {
    set unit_files [lsearch -all -inline -glob $files *_pkg.sv]
    set own [lsearch -inline -glob $files */$top.sv]
    if {$own eq ""} { set own rtl/$top.sv }
    lappend unit_files $own
    read_rtl -top $top -library_dir rtl {*}$reading $unit_files
} else {
    read_rtl -top $top {*}$reading $files
}
link_design

# Wrapper cells
# The clock muxes, clock gates and macros are placed by hand in their wrappers and must stay as they stand,
# an always-enabled clock gate included.
set placed {}
foreach cell [get_cells *] {
    if {[string match sky130_* [get_property $cell ref_name]]} { lappend placed $cell }
}
if {[llength $placed]} { set_dont_touch $placed }
puts "synth.tcl: [llength $placed] instantiated cells held"

# Constraints
if {$option(sdc) ne ""} {
    read_sdc -read_dir /opt/signoff $option(sdc)
} else {
    # A unit alone: every clock input at the core period, with the core's margins, and its ports at 0 ns.
    set clocks {}
    foreach port [get_ports -quiet *clk*] {
        if {[get_property $port direction] ne "input"} continue
        set name [get_name $port]
        create_clock -name $name -period 12.121 $port
        lappend clocks $name
    }
    if {[llength $clocks]} {
        set_clock_uncertainty -setup 0.364 [all_clocks]
        set data_inputs [lsearch -all -inline -not -glob [all_inputs] *clk*]
        foreach name $clocks {
            if {[llength $data_inputs]} { set_input_delay 0.0 -clock $name $data_inputs }
            set_output_delay 0.0 -clock $name [all_outputs]
        }
        foreach from $clocks {
            foreach to $clocks {
                if {$from ne $to} { set_max_delay 12.0 -ignore_clock_latency -from [get_clocks $from] -to [get_clocks $to] }
            }
        }
    }
    set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
    set_load 0.020 [all_outputs]
    set_max_transition 0.5 [current_design]
}

# Room for layout
# gatesyn spends all spare time on area, so the cells are derated 5% beyond the layout's own derate. The
# macro keeps its own derate, which is set on its library cell.
set_timing_derate -late 1.10 -cell_delay

# Build
synthesize -effort $option(effort) -stages $out/stages

# Reports
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt
report_check_types -violators > $out/electrical.txt
report_self_check > $out/self_check.txt
write_register_record $out/registers.tsv

if {![info exists option(netlist)]} { set option(netlist) $out/$top.v }
write_netlist $option(netlist)
