# ==========================================================================
# scan_stitch.tcl : scan chains ordered by placement
# ==========================================================================

# Sourced by place_global.tcl on a placed database. The die is cut into one
# strip per chain by flop count. Each chain runs north through the west half
# of its strip and back south through the east half, so that both of its
# ends lie near the south edge, on the side of the scan pins.

set block [ord::get_db_block]
set band [dbu 30.0]

set flops {}
foreach inst [$block getInsts] {
    if {![string match sky130_fd_sc_hd__s*df* [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set flops [lsort -integer -index 1 $flops]
set total [llength $flops]
if {$total < $scan_chains} {
    fail "only $total scan flops"
}

# Serpentine through bands of the given height, north or south.
proc serpentine {members direction} {
    set keyed {}
    foreach member $members {
        lassign $member inst x y
        set row [expr {$y / $::band}]
        if {$direction eq "south"} {
            set row [expr {-$row}]
        }
        set key [expr {($row % 2) ? -$x : $x}]
        lappend keyed [list $row $key $member]
    }
    set ordered {}
    foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        lappend ordered [lindex $entry 2]
    }
    return $ordered
}

proc matches_any {name patterns} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

proc port_net {name} {
    set bterm [$::block findBTerm $name]
    if {$bterm eq "NULL"} {
        fail "no port $name"
    }
    return [$bterm getNet]
}

proc output_net {inst} {
    set q [$inst findITerm Q]
    set net [$q getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block "[$inst getName]_scan_q"]
        $q connect $net
    }
    return $net
}

set enable_net [port_net $scan_enable_port]
set base  [expr {$total / $scan_chains}]
set extra [expr {$total % $scan_chains}]
set start 0
set lengths {}

for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set length [expr {$base + ($chain < $extra)}]
    set strip [lrange $flops $start [expr {$start + $length - 1}]]
    incr start $length
    set half [expr {$length / 2}]
    set order [concat \
        [serpentine [lrange $strip 0 [expr {$half - 1}]] north] \
        [serpentine [lrange $strip $half end] south]]

    # A synchronizer's first stage must not drive a chain's output port.
    set last [lindex $order end 0]
    if {[matches_any [$last getName] $sync_first_stage]} {
        set order [lreplace $order end-1 end [lindex $order end] [lindex $order end-1]]
    }

    set previous [port_net "$scan_in_port\[$chain\]"]
    foreach member $order {
        set inst [lindex $member 0]
        [$inst findITerm SCE] connect $enable_net
        [$inst findITerm SCD] connect $previous
        set previous [output_net $inst]
    }

    # The RTL ties scan_out low. The tie cell goes once nothing else uses it.
    set out_bterm [$block findBTerm "$scan_out_port\[$chain\]"]
    set tie_net [$out_bterm getNet]
    $out_bterm disconnect
    $out_bterm connect $previous
    if {![llength [$tie_net getBTerms]]} {
        foreach iterm [$tie_net getITerms] {
            set tie [$iterm getInst]
            $iterm disconnect
            set used 0
            foreach term [$tie getITerms] {
                if {[$term getNet] ne "NULL" && [[$term getMTerm] getSigType] ni {POWER GROUND}} {
                    set used 1
                }
            }
            if {!$used} {
                odb::dbInst_destroy $tie
            }
        }
        odb::dbNet_destroy $tie_net
    }
    lappend lengths $length
}

puts "scan chains: [llength $lengths], lengths $lengths"
