set database $::env(LAYOUT_DB)
set failures 0

proc verdict {ok name text} {
    global failures
    if {$ok} {
        puts "PASS $name: $text"
    } else {
        puts "FAIL $name: $text"
        incr failures
    }
}

read_db $database
set block [ord::get_db_block]

# PLACEMENT
set unplaced 0
set macros 0
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
        incr unplaced
    }
    if {[[$inst getMaster] isBlock]} {
        incr macros
    }
}
verdict [expr {$unplaced == 0}] placed "$unplaced of [llength [$block getInsts]] instances not placed"

# check_placement stops with an error on the first kind of violation it finds.
set legal [expr {![catch {check_placement -verbose} message]}]
verdict $legal legal [expr {$legal ? "check_placement clean, $macros macros" : $message}]

# Each macro inside the core, on the placement grid.
set core [$block getCoreArea]
set outside {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend outside [$inst getName]
    }
}
verdict [expr {[llength $outside] == 0}] macros "[llength $outside] macros outside the core [lrange $outside 0 3]"

# SUPPLIES
# A supply pin left open or tied to a signal net is a fault, whatever the grid looks like.
set open_pins 0
set examples {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set kind [[$iterm getMTerm] getSigType]
        if {$kind ne "POWER" && $kind ne "GROUND"} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $kind} {
            incr open_pins
            if {[llength $examples] < 4} {
                lappend examples "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
}
verdict [expr {$open_pins == 0}] supplies "$open_pins supply pins off their supply net $examples"

foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        verdict 0 grid "no net $net_name"
        continue
    }
    verdict [expr {[llength [$net getSWires]] > 0}] grid "$net_name has [llength [$net getSWires]] special wires"
}

if {$failures > 0} {
    puts "check_layout: $failures checks failed on $database"
    exit 1
}
puts "check_layout: all checks passed on $database"
