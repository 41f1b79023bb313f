lassign $argv source target width pitch

set file [open $source]
set lines [split [read $file] \n]
close $file

# M6 obstruction strips in the OBS section that cover two partition tracks are drawn again as
# one strip a track, each as wide as a wire.
set in_obs 0
set layer {}
set split 0
set text {}
foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} {
        set in_obs 1
    } elseif {[regexp {^\s*END\s*$} $line]} {
        set in_obs 0
    }
    if {$in_obs} {
        regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer
    }
    if {$in_obs && $layer eq "M6" &&
        [regexp {^(\s*RECT\s+)(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x0 y0 x1 y1] &&
        abs(($y1 - $y0) - ($pitch + $width)) < 1e-6} {
        lappend text [format "%s%s %.3f %s %.3f ;" $indent $x0 $y0 $x1 [expr {$y0 + $width}]]
        lappend text [format "%s%s %.3f %s %.3f ;" $indent $x0 [expr {$y1 - $width}] $x1 $y1]
        incr split
        continue
    }
    lappend text $line
}
if {$split == 0} {
    error "no M6 strip of two tracks in $source"
}

file mkdir [file dirname $target]
set file [open $target.partial w]
puts -nonewline $file [join $text \n]
close $file
file rename -force $target.partial $target
puts "$target: $split M6 strips drawn as one strip a track"
