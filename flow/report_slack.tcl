# Slack summary procedures shared by the placed and built reports

proc capture {args} {
  sta::redirect_string_begin
  {*}$args
  return [sta::redirect_string_end]
}

# Worst and total negative slack of one path group at one corner
proc group_slack {group delay corner} {
  set text [capture report_checks -path_group $group -path_delay $delay -corner $corner \
    -group_path_count 100000 -endpoint_path_count 1 -format end]
  set worst ""
  set total 0.0
  set count 0
  foreach line [split $text "\n"] {
    if {[regexp {\s([-\d.]+)\s+\((MET|VIOLATED)\)\s*$} $line -> slack]} {
      if {$worst eq "" || $slack < $worst} { set worst $slack }
      if {$slack < 0} {
        set total [expr {$total + $slack}]
        incr count
      }
    }
  }
  return [list $worst $total $count]
}
