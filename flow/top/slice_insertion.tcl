# The slice's mean clock arrival at its registers, from the table that the slice
# writes with its views (one line a transition at its clock pin: clk, transition,
# mean arrival, in ps), at the transition given, between the table's rows.
proc slice_insertion_at {file transition} {
  if {![file readable $file]} {
    error "slice insertion: $file is missing"
  }
  set rows {}
  set stream [open $file]
  while {[gets $stream line] >= 0} {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    if {[scan $line "clk %f %f" slew arrival] != 2} {
      close $stream
      error "slice insertion: unparsed line in $file: '$line'"
    }
    lappend rows [list $slew $arrival]
  }
  close $stream
  if {[llength $rows] < 2} {
    error "slice insertion: $file holds [llength $rows] rows, fewer than two"
  }
  set rows [lsort -real -index 0 $rows]
  if {$transition < [lindex $rows 0 0] || $transition > [lindex $rows end 0]} {
    error "slice insertion: a transition of $transition ps lies outside the table of $file"
  }
  foreach low [lrange $rows 0 end-1] high [lrange $rows 1 end] {
    lassign $low x0 y0
    lassign $high x1 y1
    if {$transition <= $x1} {
      return [expr {$y0 + ($y1 - $y0) * ($transition - $x0) / ($x1 - $x0)}]
    }
  }
}
