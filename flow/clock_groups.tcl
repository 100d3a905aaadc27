# Splits a list of {x y item} into groups of at most size items whose bounding box has a half
# perimeter of at most span (in database units; 0 sets no bound), by halving along the longer side
# of the box, so that each group stays compact. Halves are cut at whole groups.
proc bisect_groups {sinks size {span 0}} {
    if {[llength $sinks] <= 1} {
        return [list $sinks]
    }
    set xs {}
    set ys {}
    foreach sink $sinks {
        lappend xs [lindex $sink 0]
        lappend ys [lindex $sink 1]
    }
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $sinks] <= $size && ($span == 0 || $width + $height <= $span)} {
        return [list $sinks]
    }
    set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $sinks]
    set groups [expr {max(2, ([llength $sinks] + $size - 1) / $size)}]
    set cut [expr {($groups / 2) * [llength $sinks] / $groups}]
    return [concat [bisect_groups [lrange $sorted 0 [expr {$cut - 1}]] $size $span] \
        [bisect_groups [lrange $sorted $cut end] $size $span]]
}

proc centroid {iterms} {
    set sum_x 0
    set sum_y 0
    foreach iterm $iterms {
        lassign [$iterm getAvgXY] found x y
        incr sum_x $x
        incr sum_y $y
    }
    set count [llength $iterms]
    return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}
