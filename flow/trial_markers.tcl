# ============================================================================
# trial_markers.tcl : the router checker's markers by class
# ============================================================================
# Sourced by trial_check.tcl and signal_mend.tcl, and run alone on a report
# with a marker that has no layer (make trial_markers_fault), which must stop
# it.

# The markers of a checker report, each as {type nets layer x0 y0 x1 y1}
# with the net names without their escapes and the box in um. Every marker
# must be read whole.
proc read_markers {text} {
  set found {}
  set markers 0
  set nets {}
  foreach line [split $text "\n"] {
    if {[regexp {^violation type: (.*)$} $line -> type]} {
      incr markers
      set nets {}
    } elseif {[regexp {^\s*srcs: (.*)$} $line -> srcs]} {
      set nets {}
      foreach src [regexp -all -inline {\S+} $srcs] {
        if {[string match net:* $src]} { lappend nets [string map {\\ {}} [string range $src 4 end]] }
      }
    } elseif {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $line \
                 -> x0 y0 x1 y1 layer]} {
      lappend found [list $type $nets $layer $x0 $y0 $x1 $y1]
    }
  }
  if {[llength $found] != $markers} {
    error "read [llength $found] of $markers markers whole"
  }
  return $found
}

# Counts the markers of a checker report by the nets that they join (trunk
# to trunk, trunk to another net, neither) and by type and layer. trunk is a
# dict of trunk net names without escapes. Returns {markers classes}, classes
# a dict of "pair|type|layer" to count.
proc marker_classes {text trunk} {
  set classes [dict create]
  set markers [read_markers $text]
  foreach marker $markers {
    lassign $marker type nets layer
    set in 0
    foreach net $nets { if {[dict exists $trunk $net]} { incr in } }
    set pair [expr {$in == 0 ? "other" : ($in == [llength $nets] ? "trunk-trunk" : "trunk-other")}]
    dict incr classes "$pair|$type|$layer"
  }
  return [list [llength $markers] $classes]
}

if {[info exists ::env(TRIAL_MARKERS_FAULT)]} {
  # Two markers, the second without its box and layer
  set text "violation type: Short\n\tsrcs: net:a net:b\n\tbbox = (1.0, 1.0) - (2.0, 2.0) on Layer M2\nviolation type: Short\n\tsrcs: net:a net:c\n"
  if {[catch {marker_classes $text [dict create a 1]} message]} {
    puts "trial_markers_fault: refused: $message"
    exit 0
  }
  puts "trial_markers_fault: the report with a marker read in part was not refused"
  exit 1
}
