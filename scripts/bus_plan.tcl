proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set database [setting BUS_PLAN_DB build/llobregat_rgm/final.odb]
set latency_log [setting BUS_PLAN_LATENCY build/checks/latency.final.log]
set text_out [setting BUS_PLAN_OUT build/checks/bus_plan.txt]
set table_out [file rootname $text_out].rst

# BUSES
# name, path of the latency check that times it, pins
# A bus is named by the pins it is made of: top ports, partition pins (instance and pin), and
# registers with the side of them that belongs to the bus (d, q or dq). Register groups are the
# bus's stations. The bus holds every signal net on those pins and the nets behind the buffers
# and inverters on them. {c} stands for the carrier.
set carrier_buses {
    lm{c} input {
        {ports {^lm{c}_}}
        {registers port {^u_input_dist\.g_carrier\[{c}\]\.u_port_register\.} dq}
        {registers station {^u_input_dist\.g_carrier\[{c}\]\.u_station\.} dq}
        {pins {^u_carrier{c}$} {^lm_}}
    }
    beam{c} output {
        {pins {^u_carrier{c}$} {^beam_(valid|ready|data|port|bundle|symbol_start|symbol_number)}}
        {registers station {^u_merger\.g_carrier\[{c}\]\.(ready_q|station_)} dq}
        {registers fifo {^u_merger\.g_carrier\[{c}\]\.fifo_} dq}
        {registers output {^u_merger\.g_carrier\[{c}\]\.output_} d}
    }
}

set shared_buses {
    wt {} {
        {ports {^wt_}}
        {registers port {^u_weight_dist\.beat_} dq}
        {registers decode {^u_weight_dist\.entry_} dq}
        {registers station0 {^u_weight_dist\.g_carrier\[0\]\.} dq}
        {registers station1 {^u_weight_dist\.g_carrier\[1\]\.} dq}
        {registers station2 {^u_weight_dist\.g_carrier\[2\]\.} dq}
        {registers station3 {^u_weight_dist\.g_carrier\[3\]\.} dq}
        {pins {^u_carrier\d$} {^wt_}}
    }
    bp {counted in beam0 to beam3} {
        {registers output {^u_merger\.g_carrier\[\d\]\.output_} q}
        {ports {^bp_(valid|data|port|bundle|symbol_start|symbol_number)}}
    }
    strobe strobe {
        {ports {^bp_strobe}}
        {registers enable {^u_config_core\.cfg_enable} q}
        {registers port {^u_merger\.strobe} dq}
        {registers sample {^u_merger\.sample_} dq}
        {registers station0 {^u_merger\.g_carrier\[0\]\.(strobe_|enable_q)} dq}
        {registers station1 {^u_merger\.g_carrier\[1\]\.(strobe_|enable_q)} dq}
        {registers station2 {^u_merger\.g_carrier\[2\]\.(strobe_|enable_q)} dq}
        {registers station3 {^u_merger\.g_carrier\[3\]\.(strobe_|enable_q)} dq}
        {pins {^u_carrier\d$} {^(beam_strobe|cfg_enable)}}
    }
    cfg {} {
        {registers spine {^u_config_core\.carrier_(valid|n_prb|round_shift|clear)} dq}
        {pins {^u_carrier\d$} {^cfg_(valid|n_prb|round_shift|clear)}}
    }
    sts {} {
        {pins {^u_carrier\d$} {^sts_}}
        {registers spine {^u_config_core\.(flags|drop_count|symbol_count|table_open)\[} d}
    }
    reset {} {
        {registers pipeline {^carrier_reset_n} q}
        {pins {^u_carrier\d$} {^rst_n$}}
    }
    scan {} {
        {ports {^scan_(in|out)\[}}
        {pins {^u_carrier\d$} {^scan_(in|out)\[}}
    }
    scan_control {} {
        {ports {^scan_(en|mode)$}}
        {pins {^u_carrier\d$} {^scan_(en|mode)$}}
    }
}

set buses {}
foreach c {0 1 2 3} {
    lappend buses {*}[string map [list {{c}} $c] $carrier_buses]
}
lappend buses {*}$shared_buses

# Buffers and inverters by master name, and the names that synthesis gives its own cells.
set repeater_masters {^(BUF|INV|HB)}
set synthesis_names {(^|\.)_\d+_$}
set layers {M1 M2 M3 M4 M5 M6 M7 M8 M9}
set planned_margin 10.0         ;# um of each partition's spine side that the floorplan plan gives the top

# INPUTS
file delete -force $text_out $table_out
if {![file isfile $database]} {
    error "bus plan: $database is missing"
}
if {![file isfile $latency_log]} {
    error "bus plan: $latency_log is missing (make check-latency-final writes it)"
}
set written [clock format [file mtime $database] -format {%Y-%m-%d %H:%M} -timezone :UTC]

read_db $database
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc um {value} {
    return [expr {double($value) / $::dbu}]
}

proc plain {name} {
    return [string map {\\ {}} $name]
}

# LATENCY
# The latency check times every beat. Its figures per carrier and path are taken as they stand,
# and a log without its pass line or without a figure stops the plan.
set file [open $latency_log]
set log [read $file]
close $file
set latency {}
foreach line [split $log \n] {
    if {[regexp {^latency: carrier (\d) (input|output|strobe) min (\d+) max (\d+) cycles} $line all c path low high]} {
        dict set latency $path $c [expr {$low == $high ? $low : "$low to $high"}]
    }
}
if {![regexp -line {^latency: PASS} $log] || [regexp -line {FAIL} $log]} {
    error "bus plan: $latency_log holds no passing latency run"
}
foreach path {input output strobe} {
    foreach c {0 1 2 3} {
        if {![dict exists $latency $path $c]} {
            error "bus plan: $latency_log has no $path figure for carrier $c"
        }
    }
}

proc latency_of {path bus} {
    if {$path eq {}} {
        return "not measured"
    }
    if {$path ni {input output strobe}} {
        return $path
    }
    if {[regexp {(\d)$} $bus all c] && $path ne "strobe"} {
        return [dict get $::latency $path $c]
    }
    set values [lsort -unique [dict values [dict get $::latency $path]]]
    return [join $values " to "]
}

# FLOORPLAN REGIONS
# The partitions' pins lie a little inside their outlines, so a wire counts as over a partition
# only beyond the depth of its deepest signal pin.
set partitions {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend partitions $inst
    }
}
if {[llength $partitions] != 4} {
    error "bus plan: [llength $partitions] partitions in $database, not 4"
}
set master [[lindex $partitions 0] getMaster]
set width [$master getWidth]
set height [$master getHeight]
set pin_depth 0
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
        continue
    }
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            set depth [expr {min([$box xMax], $width - [$box xMin], [$box yMax], $height - [$box yMin])}]
            set pin_depth [expr {max($pin_depth, $depth)}]
        }
    }
}

set outlines {}
set spine_side {}
set west_edge 0
set east_edge [[$block getDieArea] xMax]
set foot_top [[$block getDieArea] yMax]
set head_bottom 0
foreach inst $partitions {
    set box [$inst getBBox]
    dict set outlines [$inst getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[$box xMin] == 0} {
        set west_edge [expr {max($west_edge, [$box xMax])}]
        dict set spine_side [$inst getName] [$box xMax]
    } else {
        set east_edge [expr {min($east_edge, [$box xMin])}]
        dict set spine_side [$inst getName] [$box xMin]
    }
    set foot_top [expr {min($foot_top, [$box yMin])}]
    set head_bottom [expr {max($head_bottom, [$box yMax])}]
}

proc region_of {x y} {
    dict for {name box} $::outlines {
        lassign $box x0 y0 x1 y1
        if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
            set d $::pin_depth
            if {$x > $x0 + $d && $x < $x1 - $d && $y > $y0 + $d && $y < $y1 - $d} {
                return "over $name"
            }
            return "pin access"
        }
    }
    if {$y <= $::foot_top} {
        return foot
    }
    if {$y >= $::head_bottom} {
        return head
    }
    if {$x >= $::west_edge && $x <= $::east_edge} {
        return spine
    }
    return channel
}

set cuts_x {}
set cuts_y {}
dict for {name box} $outlines {
    lassign $box x0 y0 x1 y1
    lappend cuts_x $x0 [expr {$x0 + $pin_depth}] [expr {$x1 - $pin_depth}] $x1
    lappend cuts_y $y0 [expr {$y0 + $pin_depth}] [expr {$y1 - $pin_depth}] $y1
}
lappend cuts_y $foot_top $head_bottom
set cuts_x [lsort -integer -unique $cuts_x]
set cuts_y [lsort -integer -unique $cuts_y]

# Length of a wire segment in each region, split at every region edge along it, and for a
# piece over a partition its farthest distance from that partition's spine side and its length
# within the planned margin.
proc region_pieces {box} {
    lassign $box x0 y0 x1 y1
    set horizontal [expr {$x1 - $x0 >= $y1 - $y0}]
    if {$horizontal} {
        set half [expr {($y1 - $y0) / 2}]
        set fixed [expr {($y0 + $y1) / 2}]
        set from [expr {$x0 + $half}]
        set to [expr {$x1 - $half}]
        set cuts $::cuts_x
    } else {
        set half [expr {($x1 - $x0) / 2}]
        set fixed [expr {($x0 + $x1) / 2}]
        set from [expr {$y0 + $half}]
        set to [expr {$y1 - $half}]
        set cuts $::cuts_y
    }
    set points [list $from]
    foreach cut $cuts {
        if {$cut > $from && $cut < $to} {
            lappend points $cut
        }
    }
    lappend points $to
    set pieces {}
    for {set i 1} {$i < [llength $points]} {incr i} {
        set a [lindex $points [expr {$i - 1}]]
        set b [lindex $points $i]
        set middle [expr {($a + $b) / 2.0}]
        set region [expr {$horizontal ? [region_of $middle $fixed] : [region_of $fixed $middle]}]
        set depth 0
        set within 0
        if {[string match "over *" $region]} {
            set edge [dict get $::spine_side [string range $region 5 end]]
            set margin [expr {round($::planned_margin * $::dbu)}]
            if {$horizontal} {
                set depth [expr {max(abs($edge - $a), abs($edge - $b))}]
                set within [expr {max(0, min($b, $edge + $margin) - max($a, $edge - $margin))}]
            } else {
                set depth [expr {abs($edge - $fixed)}]
                set within [expr {$depth <= $margin ? $b - $a : 0}]
            }
        }
        lappend pieces [list $region [expr {$b - $a}] $depth $within]
    }
    return $pieces
}

# DESIGN OBJECTS
set registers {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential] && ![$master isBlock]} {
        lappend registers [list [plain [$inst getName]] $inst]
    }
}

proc is_repeater {inst} {
    set master [$inst getMaster]
    return [expr {![$master isBlock] && ![$master isSequential] &&
                  [regexp $::repeater_masters [$master getName]]}]
}

proc term_place {term} {
    if {[string match *dbBTerm $term]} {
        lassign [$term getFirstPinLocation] ok x y
    } else {
        lassign [$term getAvgXY] ok x y
    }
    return [list $x $y]
}

proc term_name {term} {
    if {[string match *dbBTerm $term]} {
        return [$term getName]
    }
    return "[plain [[$term getInst] getName]]/[[$term getMTerm] getName]"
}

proc is_driver {term} {
    if {[string match *dbBTerm $term]} {
        return [expr {[$term getIoType] eq "INPUT"}]
    }
    return [expr {[[$term getMTerm] getIoType] eq "OUTPUT"}]
}

# BUS MEMBERS
proc add_net {net} {
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND CLOCK}} {
        dict set ::members [$net getName] $net
    }
}

proc collect {bus anchors} {
    set ::members {}
    set ::partition_pins {}
    set stations {}
    foreach anchor $anchors {
        set kind [lindex $anchor 0]
        set found 0
        switch $kind {
            ports {
                set pattern [lindex $anchor 1]
                foreach bterm [$::block getBTerms] {
                    if {[regexp $pattern [$bterm getName]]} {
                        add_net [$bterm getNet]
                        incr found
                    }
                }
            }
            pins {
                lassign $anchor kind instance_pattern pin_pattern
                foreach inst $::partitions {
                    if {![regexp $instance_pattern [$inst getName]]} {
                        continue
                    }
                    foreach iterm [$inst getITerms] {
                        if {[regexp $pin_pattern [[$iterm getMTerm] getName]]} {
                            add_net [$iterm getNet]
                            dict incr ::partition_pins [$inst getName]
                            incr found
                        }
                    }
                }
            }
            registers {
                lassign $anchor kind label pattern side
                foreach entry $::registers {
                    lassign $entry name inst
                    if {![regexp $pattern $name]} {
                        continue
                    }
                    incr found
                    dict lappend stations $label $inst
                    foreach iterm [$inst getITerms] {
                        set mterm [$iterm getMTerm]
                        if {[$mterm getSigType] ne "SIGNAL" || [$mterm getName] in {SE SI}} {
                            continue
                        }
                        set output [expr {[$mterm getIoType] eq "OUTPUT"}]
                        if {($output && [string match *q* $side]) || (!$output && [string match *d* $side])} {
                            add_net [$iterm getNet]
                        }
                    }
                }
            }
            default {
                error "bus plan: bus $bus has an anchor of unknown kind $kind"
            }
        }
        if {$found == 0} {
            error "bus plan: bus $bus, $anchor matches nothing in $::database"
        }
    }

    # Through the buffers and inverters, both ways.
    set repeaters {}
    set queue [dict values $::members]
    while {$queue ne {}} {
        set queue [lassign $queue net]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[dict exists $repeaters [$inst getName]] || ![is_repeater $inst]} {
                continue
            }
            dict set repeaters [$inst getName] $inst
            foreach other [$inst getITerms] {
                set next [$other getNet]
                if {[[$other getMTerm] getSigType] ne "SIGNAL" || $next eq "NULL" ||
                    [dict exists $::members [$next getName]]} {
                    continue
                }
                add_net $next
                if {[dict exists $::members [$next getName]]} {
                    lappend queue $next
                }
            }
        }
    }
    return [list $::members $stations $repeaters]
}

# MEASURES
set shapes [odb::dbWireShapeItr]
set shape [odb::dbShape]

proc measure {bus nets} {
    global shapes shape
    set layer_length {}
    set region_length {}
    set over_layers {}
    set over_depth {}
    set over_within 0
    set vias 0
    set longest {0 {} 0 {} {}}
    set ends {}
    dict for {name net} $nets {
        set terms [concat [$net getITerms] [$net getBTerms]]
        foreach bterm [$net getBTerms] {
            lassign [term_place $bterm] x y
            dict incr ends [expr {$y < $::foot_top ? "south ports" : "north ports"}]
        }
        set wire [$net getWire]
        if {$wire eq "NULL" || [$wire isGlobalWire]} {
            if {[llength $terms] > 1} {
                error "bus plan: bus $bus, net [plain $name] has no routed wire in $::database"
            }
            continue
        }

        set length 0
        $shapes begin $wire
        while {[$shapes next $shape]} {
            if {[$shape isVia]} {
                incr vias
                continue
            }
            if {[$shapes isPatch]} {
                continue
            }
            set segment [$shape getLength]
            set layer [[$shape getTechLayer] getName]
            dict incr layer_length $layer $segment
            incr length $segment
            foreach piece [region_pieces [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]] {
                lassign $piece region part depth within
                dict incr region_length $region $part
                if {[string match "over *" $region]} {
                    incr over_within $within
                    set partition [string range $region 5 end]
                    set before [expr {[dict exists $over_layers $partition $layer] ? [dict get $over_layers $partition $layer] : 0}]
                    dict set over_layers $partition $layer [expr {$before + $part}]
                    if {![dict exists $over_depth $partition] || $depth > [dict get $over_depth $partition]} {
                        dict set over_depth $partition $depth
                    }
                }
            }
        }

        # Unbuffered run: the routed wire of one net, and the straight distance from its driver
        # to its farthest load.
        if {$length > [lindex $longest 0]} {
            set driver {}
            foreach term $terms {
                if {[is_driver $term]} {
                    set driver $term
                }
            }
            set span 0
            set far {}
            if {$driver ne {}} {
                lassign [term_place $driver] x0 y0
                foreach term $terms {
                    if {$term eq $driver} {
                        continue
                    }
                    lassign [term_place $term] x y
                    set distance [expr {abs($x - $x0) + abs($y - $y0)}]
                    if {$distance >= $span} {
                        set span $distance
                        set far [term_name $term]
                    }
                }
                set driver [term_name $driver]
            }
            set longest [list $length [plain $name] $span $driver $far]
        }
    }
    return [list $layer_length $region_length $vias $longest $ends $over_layers $over_depth $over_within]
}

# REPORT
set text {}
set rows {}
set total_nets 0
lappend text "Bus plan of $database (written $written UTC), latency from $latency_log"
lappend text [format "Partition pins reach %.3f um into the outline. Lengths in um, places in um from the die origin." [um $pin_depth]]
lappend text ""
set summary [list [format "%-13s %5s %8s  %-44s %9s %6s  %-12s %s" bus nets wire layers repeaters run latency "over partitions"]]
set details {}

foreach {bus path anchors} $buses {
    lassign [collect $bus $anchors] nets stations repeaters
    lassign [measure $bus $nets] layer_length region_length vias longest ends over_layers over_depth over_within
    incr total_nets [dict size $nets]

    set wire 0
    foreach part [dict values $layer_length] {
        incr wire $part
    }
    if {$wire == 0} {
        error "bus plan: bus $bus has no routed wire in $database"
    }

    set shares {}
    foreach layer $layers {
        if {[dict exists $layer_length $layer]} {
            set share [expr {100.0 * [dict get $layer_length $layer] / $wire}]
            if {$share >= 5.0} {
                lappend shares [format "%s %.0f%%" $layer $share]
            }
        }
    }

    set flow_kinds {}
    set synthesis_count 0
    dict for {name inst} $repeaters {
        if {[regexp $synthesis_names [plain $name]]} {
            incr synthesis_count
        } else {
            regsub {_?\d+$} $name {} kind
            dict incr flow_kinds $kind
        }
    }
    set flow_count 0
    foreach count [dict values $flow_kinds] {
        incr flow_count $count
    }

    set over {}
    set over_text {}
    set over_total 0
    dict for {region part} $region_length {
        if {[string match "over *" $region]} {
            dict set over [string range $region 5 end] $part
            incr over_total $part
        }
    }
    foreach name [lsort [dict keys $over]] {
        set parts {}
        foreach layer $layers {
            if {[dict exists $over_layers $name $layer]} {
                lappend parts [format "%s %.0f" $layer [um [dict get $over_layers $name $layer]]]
            }
        }
        lappend over_text [format "%s: %s, %.1f deep" $name [join $parts ", "] [um [dict get $over_depth $name]]]
    }
    if {$over_text eq {}} {
        set over_text none
    } else {
        lappend over_text [format "%.0f%% within %.0f" [expr {100.0 * $over_within / $over_total}] $planned_margin]
    }

    set station_text {}
    set station_cells {}
    foreach {label insts} $stations {
        set regions {}
        set xs {}
        set ys {}
        foreach inst $insts {
            set box [$inst getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            dict incr regions [region_of $x $y]
            lappend xs $x
            lappend ys $y
        }
        set region_text {}
        foreach {region count} [lsort -stride 2 -index 1 -integer -decreasing $regions] {
            lappend region_text "$region $count"
        }
        set x0 [um [tcl::mathfunc::min {*}$xs]]
        set x1 [um [tcl::mathfunc::max {*}$xs]]
        set y0 [um [tcl::mathfunc::min {*}$ys]]
        set y1 [um [tcl::mathfunc::max {*}$ys]]
        lappend station_text [format "  station %-9s %4d registers, %s, x %.1f to %.1f, y %.1f to %.1f" \
            $label [llength $insts] [join $region_text {, }] $x0 $x1 $y0 $y1]
        lappend station_cells [format "%s (%s) y %.0f to %.0f" $label [join $region_text {, }] $y0 $y1]
    }

    if {$station_cells eq {}} {
        set station_cells none
    }

    set run_text [format "%.1f" [um [lindex $longest 0]]]
    set latency_text [latency_of $path $bus]
    lappend summary [format "%-13s %5d %8.1f  %-44s %4d+%-4d %6s  %-12s %s" $bus [dict size $nets] [um $wire] \
        [join $shares ", "] $flow_count $synthesis_count $run_text $latency_text [join $over_text "; "]]

    set pins {}
    dict for {name count} $::partition_pins {
        lappend pins "$name pins $count"
    }
    set port_text {}
    dict for {edge count} $ends {
        lappend port_text "$edge $count"
    }
    lappend details "$bus"
    lappend details "  ends: [join [concat $port_text $pins] {, }]"
    lappend details {*}$station_text
    set layer_text {}
    foreach layer $layers {
        if {[dict exists $layer_length $layer]} {
            lappend layer_text [format "%s %.1f" $layer [um [dict get $layer_length $layer]]]
        }
    }
    lappend details "  wire [format %.1f [um $wire]] over [dict size $nets] nets: [join $layer_text {, }], $vias vias"
    set region_text {}
    foreach region [lsort [dict keys $region_length]] {
        lappend region_text [format "%s %.1f" $region [um [dict get $region_length $region]]]
    }
    lappend details "  by region: [join $region_text {, }]"
    set kind_text {}
    foreach kind [lsort [dict keys $flow_kinds]] {
        lappend kind_text "$kind [dict get $flow_kinds $kind]"
    }
    lappend details "  repeaters from the layout flow $flow_count ([join $kind_text {, }]), from synthesis $synthesis_count"
    lassign $longest length name span driver far
    lappend details [format "  longest unbuffered net %s, %.1f um routed, %.1f um from %s to %s" \
        $name [um $length] [um $span] $driver $far]
    lappend details "  over partitions: [join $over_text {; }]"
    lappend details "  latency: $latency_text"
    lappend details ""

    lappend rows [list $bus [join $station_cells "; "] [join $shares ", "] \
        "$flow_count; [format %.1f [um $length]]" [join $over_text "; "] $latency_text]
}

lappend text {*}$summary
lappend text ""
lappend text "nets: buses' own signal nets; repeaters: from the layout flow + from synthesis;"
lappend text "run: longest routed net without a repeater; latency: cycles, from the latency check"
lappend text ""
lappend text {*}$details

# RESTRUCTUREDTEXT TABLE
set rst {}
lappend rst ".. Generated by scripts/bus_plan.tcl (make bus-plan) from $database, written $written UTC."
lappend rst ""
lappend rst ".. list-table::"
lappend rst "   :header-rows: 1"
lappend rst ""
foreach row [concat [list {Bus {Stations (registers by region, y in um)} {Wire by layer} {Repeaters; longest unbuffered net (um)} {Over partitions (um of wire, deepest um from the spine side)} {Latency (cycles, latency check)}}] $rows] {
    set first 1
    foreach cell $row {
        lappend rst [expr {$first ? "   * - $cell" : "     - $cell"}]
        set first 0
    }
}

# OUTPUT
# Written under a temporary name, so that a failed run leaves no plan behind.
file mkdir [file dirname $text_out]
foreach {path lines} [list $text_out $text $table_out $rst] {
    set file [open $path.partial w]
    puts $file [join $lines \n]
    close $file
}
file rename -force $table_out.partial $table_out
file rename -force $text_out.partial $text_out
puts [join $summary \n]
puts "bus plan: [expr {[llength $buses] / 3}] buses, $total_nets nets, written to $text_out and $table_out"
