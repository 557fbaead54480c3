# ASAP7 Liberty of one corner (SS, TT or FF), with the macros' own views

proc read_corner_liberty {corner {views ""}} {
  set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
  set directory [file join $flow_home platforms asap7 lib NLDM]
  if {$corner ni {SS TT FF}} {
    error "corner $corner is not one of SS, TT, FF"
  }

  set files {}
  foreach vt {LVT RVT SLVT} {
    foreach {group stamp} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz
                           SIMPLE 211120.lib.gz SEQ 220123.lib} {
      lappend files [file join $directory asap7sc7p5t_${group}_${vt}_${corner}_nldm_$stamp]
    }
  }

  # The SRAMs and register files have only a typical view.
  foreach macro {fakeregfile_128x64 fakeram_256x128 fakeram7_2048x39 fakeram7_64x256} {
    lappend files [file join $directory $macro.lib]
  }

  # The hardened partition, by the view written for this corner
  if {$views ne ""} {
    set name [dict get {SS slow TT typical FF fast} $corner]
    lappend files [file join $views cagg_port_$name.lib]
  }

  # The kit's timing groups on output pins are ignored, and would fill the log.
  if {[info commands suppress_message] ne ""} {
    suppress_message STA 1212
  } else {
    suppress_msg 1212
  }

  foreach path $files {
    if {![file readable $path]} {
      error "Liberty file $path is missing"
    }
    read_liberty $path
  }
  return $files
}
