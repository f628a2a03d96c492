# ==========================================================================
# clock_tree_check.tcl : insertion delay, skew and clock slew by corner
# ==========================================================================

# Run from the root: DATABASE=FILE MODE=func|shift CORNER=ss|ff|tt BUILD=DIR
# openroad -exit scripts/clock_tree_check.tcl. CHECK_DAMAGE may name a
# script that spoils the database first (a test case).

source flow/load.tcl

set database [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : ""}]
set mode     [expr {[info exists ::env(MODE)] ? $::env(MODE) : ""}]
set corner   [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : ""}]
set sdc      constraints/teds_demod_$mode.sdc
if {$database eq "" || ![file exists $database]} {
    fail "database: '$database' not found"
}
if {![file exists $sdc]} {
    fail "mode: no constraints for '$mode'"
}

read_corner_views $corner
read_db $database
set block [ord::get_db_block]

if {[info exists ::env(CHECK_DAMAGE)]} {
    source $::env(CHECK_DAMAGE)
}

set ::clock_tree_built 1
read_constraints $sdc
set_propagated_clock [all_clocks]

# Limit of the slew check, as the SDC states it: a number or the variable
# that the revision sets.
set slew_limit ""
set channel [open $sdc]
if {[regexp {set_max_transition\s+(\S+)\s+\[current_design\]} [read $channel] -> value]} {
    set slew_limit [subst -nocommands $value]
}
close $channel
if {![string is double -strict $slew_limit]} {
    fail "slew: no set_max_transition on the design in $sdc"
}

# ==========================================================================
# Parasitics
# ==========================================================================

# A routed database is extracted, a placed one estimated.
set clock_net [[$block findBTerm clk] getNet]
if {[$clock_net getWire] ne "NULL"} {
    # extract_parasitics keeps its result in the extractor. The timer sees
    # it only once it is written and read back as SPEF.
    # ss takes the kit's maximum RC rules and ff its minimum, as the flow
    # does. tt takes the nominal rules beside them, because the maximum
    # rules read the clock-pin slew higher than the sign-off command's
    # typical corner.
    define_process_corner -ext_model_index 0 X
    if {$corner eq "tt"} {
        set rules [string map {.max. .nom.} [dict get $extraction_rules ss]]
        if {![file exists $rules]} {
            fail "parasitics: no nominal extraction rules $rules"
        }
    } else {
        set rules [dict get $extraction_rules $corner]
    }
    extract_parasitics -ext_model_file $rules
    set spef [file join [file dirname $database] clock_tree_check_[pid].spef]
    write_spef $spef
    if {![file exists $spef]} {
        fail "parasitics: no SPEF was written for $database"
    }
    read_spef -corner $corner $spef
    file delete $spef
    set parasitics extracted

    # A SPEF net named after a cell is not read back (STA-1650), and a
    # clock net without its wires reads the tree far too fast. The drivers
    # that the SPEF left bare are kept for the tree walk below.
    tee -quiet -variable annotation "report_parasitic_annotation -report_unannotated"
    set bare_drivers {}
    set counted 0
    foreach line [split $annotation "\n"] {
        if {[regexp {^Found (\d+) (partially )?unannotated drivers} $line]} {
            incr counted
        } elseif {[regexp {^ (\S+)$} $line -> driver]} {
            dict set bare_drivers [string map {\\ {}} $driver] 1
        }
    }
    if {$counted != 2} {
        fail "parasitics: the annotation report of $database was not read"
    }
} else {
    estimate_parasitics -placement
    set parasitics "placement estimate"
}

# ==========================================================================
# Clock network
# ==========================================================================

# Every instance pin from the clock port to the sinks. Clock gates are
# followed through; registers and SRAMs end the walk.
set sinks {}
set tree_pins {}
set pending [list $clock_net]
set seen {}
while {[llength $pending]} {
    set pending [lassign $pending net]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set pin_name [$inst getName]/[[$iterm getMTerm] getName]
        lappend tree_pins $pin_name
        if {[$master isBlock] || ([$master isSequential] && ![string match *dlclkp* [$master getName]])} {
            lappend sinks $pin_name
            continue
        }
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend tree_pins [$inst getName]/[[$output getMTerm] getName]
                lappend pending [$output getNet]
            }
        }
    }
}
if {![llength $sinks]} {
    fail "sinks: no register or SRAM clock pin is reached from the clk port"
}

if {$parasitics eq "extracted"} {
    set bare {}
    foreach pin $tree_pins {
        if {[dict exists $bare_drivers [string map {\\ {}} $pin]]} {
            lappend bare $pin
        }
    }
    if {[llength $bare]} {
        fail "parasitics: [llength $bare] clock tree drivers have no extracted wire, e.g. [lrange $bare 0 2]"
    }
}

# Arrivals exist once timing has been updated.
sta::worst_slack -max

# Late arrival of the rising clock edge at a pin, in ns, for one scene;
# empty where no clock reaches it.
proc latency {pin scene} {
    set vertex [lindex [[get_pins $pin] vertices] 0]
    set latest ""
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> path_scene clock]} continue
        if {$path_scene ne $scene} continue
        set time [expr {([$path arrival] - [[sta::find_clock $clock] time rise]) * 1e9}]
        if {$latest eq "" || $time > $latest} {
            set latest $time
        }
    }
    $paths finish
    return $latest
}

# ==========================================================================
# Table
# ==========================================================================

set failures 0
proc miss {message} {
    incr ::failures
    puts "FAIL $message"
}

set worst_slew 0.0
set worst_slew_pin ""
foreach pin $tree_pins {
    set slew [get_property [get_pins $pin] slew_max]
    if {$slew > $worst_slew} {
        set worst_slew $slew
        set worst_slew_pin $pin
    }
}

set early Inf
set late -Inf
set latest_pin ""
set counted 0
set unclocked {}
foreach pin $sinks {
    set time [latency $pin $corner]
    if {$time eq ""} {
        # The single-port SRAMs have their port-1 clock tied low.
        if {![string match */clk1 $pin]} {
            lappend unclocked $pin
        }
        continue
    }
    incr counted
    set early [expr {min($early, $time)}]
    if {$time > $late} {
        set late $time
        set latest_pin $pin
    }
}
if {!$counted} {
    fail "sinks: no clock arrival at any of [llength $sinks] sinks"
}
set skew [expr {$late - $early}]

# Clock-pin slew of the registers, held at the typical corner.
set worst_sink_slew 0.0
set worst_sink_pin ""
foreach pin $sinks {
    if {[string match */clk1 $pin] || [string match *u_macro/* $pin]} continue
    set slew [get_property [get_pins $pin] slew_max]
    if {$slew > $worst_sink_slew} {
        set worst_sink_slew $slew
        set worst_sink_pin $pin
    }
}

# Registers on port paths: those that capture from an input port or launch
# to an output port, clocks and the scan and test controls aside.
set port_pins {}
set inputs [get_ports -filter "direction == input" {fe_* llr_* apri_* s_axi_* aclk_phase}]
set outputs [get_ports -filter "direction == output" {fe_* llr_* apri_* s_axi_* irq}]
foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
    set clock_pin [get_pins -quiet [get_full_name [get_cells -of_objects $pin]]/CLK]
    if {[llength $clock_pin]} {
        dict set port_pins [get_full_name $clock_pin] 1
    }
}
foreach pin [get_fanin -to $outputs -startpoints_only -flat] {
    set clock_pin [get_pins -quiet [get_full_name [get_cells -of_objects $pin]]/CLK]
    if {[llength $clock_pin]} {
        dict set port_pins [get_full_name $clock_pin] 1
    }
}
set port_times {}
foreach pin [dict keys $port_pins] {
    set time [latency $pin $corner]
    if {$time ne ""} {
        lappend port_times $time $pin
    }
}
if {[llength $port_times] < 2} {
    fail "ports: [llength $port_times] port registers found with a clock arrival"
}
set total 0.0
foreach {time pin} $port_times {
    set total [expr {$total + $time}]
}
set port_mean [expr {$total / ([llength $port_times] / 2)}]
set port_spread 0.0
set port_worst ""
foreach {time pin} $port_times {
    if {abs($time - $port_mean) > $port_spread} {
        set port_spread [expr {abs($time - $port_mean)}]
        set port_worst $pin
    }
}

puts ""
puts "Clock tree of [file tail $database], $parasitics"
puts [format "%-6s %-6s %6s %8s %8s %8s %9s %9s %6s %9s  %s" mode corner sinks "min ns" "max ns" "skew ns" "slew ns" "pin slew" ports "port dev" "latest pin"]
puts [format "%-6s %-6s %6d %8.3f %8.3f %8.3f %9.3f %9.3f %6d %9.3f  %s" $mode $corner $counted $early $late $skew $worst_slew \
    $worst_sink_slew [expr {[llength $port_times] / 2}] $port_spread $latest_pin]
puts ""

if {[llength $unclocked]} {
    miss "sinks: [llength $unclocked] clock pins without a clock, e.g. [lindex $unclocked 0]"
}
if {$late > $clock_latency_limit} {
    miss [format "latency: %.3f ns over %.2f ns at %s" $late $clock_latency_limit $latest_pin]
}
if {$skew > $clock_skew_limit} {
    miss [format "skew: %.3f ns over %.2f ns" $skew $clock_skew_limit]
}
if {$corner eq "tt" && $worst_sink_slew > $clock_pin_slew_limit} {
    miss [format "pin_slew: %.3f ns over %.3f ns at %s" $worst_sink_slew $clock_pin_slew_limit $worst_sink_pin]
}
if {$port_spread > $port_arrival_limit} {
    miss [format "port_arrival: %s %.3f ns from the port registers' mean of %.3f ns, over %.2f ns" \
        $port_worst $port_spread $port_mean $port_arrival_limit]
}
if {$worst_slew > $slew_limit} {
    miss [format "slew: %.3f ns over %.2f ns at %s" $worst_slew $slew_limit $worst_slew_pin]
}

if {$failures} {
    puts "clock tree check failed in mode $mode at $corner: $failures findings"
    exit 1
}
puts "clock tree check passed in mode $mode at $corner"
