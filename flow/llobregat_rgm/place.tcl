source [file join [file dirname [info script]] open.tcl]
source [file join [file dirname [info script]] chains.tcl]

open_stage 4_scan
set block [ord::get_db_block]

# TIMING-DRIVEN PLACEMENT
set flops [scan_flops_by_clock]
unstitch_chains $flops
global_placement -timing_driven -density $place_density

# STATION BIT ORDER
# Within each station fence the bits are dealt out again, so that they stand in the order of the
# partition pins that they meet. A bit moves as a whole: its registers in the fence and the cells
# that drive their data inputs.
proc bit_index {inst} {
    if {[regexp {\[(\d+)\][^\[]*$} [string map {\\ {}} [$inst getName]] all bit]} {
        return $bit
    }
    return {}
}

proc data_driver {inst} {
    set pin [$inst findITerm D]
    if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
        return {}
    }
    foreach iterm [[$pin getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
            if {![[$driver getMaster] isSequential] && [$driver getRegion] eq [$inst getRegion]} {
                return $driver
            }
        }
    }
    return {}
}

set moved 0
foreach {kind pattern bus} $station_order {
    set leads {}
    foreach inst [$block getInsts] {
        if {[regexp $pattern [string map {\\ {}} [$inst getName]] all carrier bit]} {
            dict set leads $carrier $bit $inst
        }
    }
    foreach {name place orientation} $carrier_places {
        set carrier [string range $name end end]
        if {![dict exists $leads $carrier]} {
            error "no $kind station bits of $name"
        }
        set region [[lindex [dict values [dict get $leads $carrier]] 0] getRegion]

        # Cells of each bit and the height of the pin that it meets.
        set groups {}
        set pin_y {}
        foreach iterm [[$block findInst $name] getITerms] {
            if {[regexp "^${bus}\\\[(\\d+)\\\]\$" [[$iterm getMTerm] getName] all bit] && \
                [dict exists $leads $carrier $bit]} {
                lassign [$iterm getAvgXY] ok x y
                dict set pin_y $bit $y
                dict set groups $bit {}
            }
        }
        set taken {}
        foreach inst [$region getRegionInsts] {
            set bit [bit_index $inst]
            if {$bit eq {} || ![dict exists $groups $bit] || ![[$inst getMaster] isSequential]} {
                continue
            }
            foreach cell [list $inst [data_driver $inst]] {
                if {$cell ne {} && ![dict exists $taken $cell]} {
                    dict set taken $cell 1
                    dict lappend groups $bit $cell
                }
            }
        }

        set middles {}
        dict for {bit cells} $groups {
            set sum 0.0
            foreach cell $cells {
                set sum [expr {$sum + [lindex [$cell getLocation] 1]}]
            }
            dict set middles $bit [expr {$sum / [llength $cells]}]
        }
        set slots [lsort -real [dict values $middles]]
        set index 0
        foreach {bit y} [lsort -real -stride 2 -index 1 $pin_y] {
            set shift [expr {round([lindex $slots $index] - [dict get $middles $bit])}]
            foreach cell [dict get $groups $bit] {
                lassign [$cell getLocation] x y
                $cell setLocation $x [expr {$y + $shift}]
            }
            incr moved [llength [dict get $groups $bit]]
            incr index
        }
    }
}
puts "station order: $moved cells dealt out in the order of their pins"

# CHAINS BY PLACE
stitch_chains $flops $build_dir/5_1_gplace.chains

estimate_parasitics -placement
report_worst_slack -max
report_tns

save_stage 5_1_gplace
