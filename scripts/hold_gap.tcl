# Hold slack by endpoint of a routed checkpoint, on the flow's extraction and on a given SPEF, one
# mode and corner a session

source [file join [file dirname [info script]] .. flow common.tcl]

set checkpoint $::env(HOLD_GAP_CHECKPOINT)
set mode $::env(HOLD_GAP_MODE)
set corner $::env(HOLD_GAP_CORNER)
set sdc [dict get [dict create func $func_sdc shift $shift_sdc] $mode]
set spef [file join $::env(HOLD_GAP_SPEF_DIR) [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner].spef]
set report $build/reports/hold_gap_${mode}_$corner.txt
set slack_limit [expr {[info exists ::env(HOLD_GAP_SLACK_LIMIT)] ? $::env(HOLD_GAP_SLACK_LIMIT) : 0.5}]
set path_limit 10000000

if {![file exists $spef]} {
  error "no parasitics of the $corner corner: $spef"
}

proc read_parasitics {file} {
  utl::teeStringBegin
  read_spef $file
  set log [utl::teeStringEnd]
  if {[regexp -line {^.*(WARNING|ERROR).*$} $log line]} {
    error "$file does not fit the checkpoint: $line"
  }
}

proc escaped {name} {
  string map {[ \\[ ] \\]} $name
}

# Worst hold slack of every endpoint, in ns
proc hold_slacks {} {
  set slacks [dict create]
  foreach path [find_timing_paths -path_delay min -group_path_count $::path_limit -endpoint_path_count 1] {
    set pin [get_full_name [$path pin]]
    set slack [sta::time_sta_ui [$path slack]]
    if {![string is double -strict $slack] || !(abs($slack) < 1e6)} {
      error "no hold slack at $pin"
    }
    if {![dict exists $slacks $pin] || $slack < [dict get $slacks $pin]} {
      dict set slacks $pin $slack
    }
  }
  set worst [sta::time_sta_ui [sta::worst_slack_cmd min]]
  if {[dict size $slacks] && abs([tcl::mathfunc::min {*}[dict values $slacks]] - $worst) > 1e-6} {
    error "the paths found miss the worst hold slack, $worst ns"
  }
  return $slacks
}

# design as the flow's timing opens it
read_libraries $corner
read_db $checkpoint
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers
set ::clock_tree_built 1

# The constraints give each input the register nearest the mean clock arrival as its reference,
# and choose it with the parasitics present when they are read. The flow reads them before any
# parasitics and sign-off after its SPEF, so each side here reads them at its own point.
read_constraints $sdc

# The SPEF alone must cover every driver that has a load. It goes in before the extraction, which
# then replaces every net's values (the slacks match those of a session without the SPEF), so this
# is the one place to count it.
read_parasitics $spef
with_output_to_variable listing { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $listing -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $listing -> partial]} {
  error "cannot read the annotation report:\n$listing"
}
if {$partial > 0} {
  error "$spef leaves $partial drivers partly without parasitics"
}
set section ""
regexp {unannotated drivers\.?\n(.*?)Found \d+ partially} $listing -> section
set names [lmap line [regexp -all -inline -line {^ \S+$} $section] { string trim $line }]
if {[llength $names] != $unannotated} {
  error "the annotation report lists [llength $names] of $unannotated unannotated drivers"
}
set bare {}
foreach name $names {
  set driver [get_ports -quiet [escaped $name]]
  if {![llength $driver]} { set driver [get_pins [escaped $name]] }
  set net [get_nets -quiet -of_objects $driver]
  if {![llength $net] || $net eq "NULL"} continue
  if {[llength [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
      [get_ports -quiet -of_objects $net -filter "direction == output"]]]} {
    lappend bare $name
  }
}
if {[llength $bare]} {
  error "$spef leaves [llength $bare] drivers with loads without parasitics, such as [lrange $bare 0 2]"
}

# flow's extraction, as its timing of a routed checkpoint
restore_cut_resistances
extract_parasitics {*}[tool_options EXTRACTION_OPTIONS] -ext_model_file $platform/rcx_patterns.rules
set flow [hold_slacks]

# given SPEF, constraints read after it as sign-off reads them
read_parasitics $spef
read_constraints $sdc
set signoff [hold_slacks]

# endpoints under the limit in either
set rows {}
foreach pin [lsort -unique [concat [dict keys $flow] [dict keys $signoff]]] {
  set in_flow [dict exists $flow $pin]
  set in_signoff [dict exists $signoff $pin]
  if {!(($in_flow && [dict get $flow $pin] < $slack_limit) || ($in_signoff && [dict get $signoff $pin] < $slack_limit))} continue
  if {!$in_flow || !$in_signoff} {
    error "$pin has a hold check on [expr {$in_flow ? "the flow's extraction" : "the SPEF"}] alone"
  }
  set flow_slack [dict get $flow $pin]
  set signoff_slack [dict get $signoff $pin]
  lappend rows [list $pin $flow_slack $signoff_slack [expr {$flow_slack - $signoff_slack}]]
}
if {![llength $rows]} {
  error "no endpoint has a hold slack under $slack_limit ns"
}
set rows [lsort -real -decreasing -index 3 $rows]

set output [open $report w]
puts $output "Hold slack of $checkpoint, mode $mode, $corner corner: the flow's extraction against $spef"
puts $output "Endpoints under $slack_limit ns in either, by difference (flow less SPEF)."
puts $output ""
puts $output [format "%-64s %10s %10s %10s" endpoint "flow (ns)" "SPEF (ns)" "diff (ns)"]
foreach row $rows {
  puts $output [format "%-64s %10.4f %10.4f %10.4f" {*}$row]
}
close $output

# summary
set count [llength $rows]
set differences [lsort -real [lmap row $rows { lindex $row 3 }]]
set percentile [lindex $differences [expr {int(ceil(0.99 * $count)) - 1}]]
lassign [lindex $rows 0] largest_pin largest_flow largest_signoff largest
set flow_worst [lindex [lsort -real -index 1 $rows] 0]
set signoff_worst [lindex [lsort -real -index 2 $rows] 0]
set tag "hold gap $mode $corner:"
puts "$tag endpoints compared $count (hold slack under $slack_limit ns in either)"
puts [format "%s largest difference %+.4f ns at %s (flow %.4f ns, SPEF %.4f ns)" $tag $largest $largest_pin $largest_flow $largest_signoff]
puts [format "%s 99th percentile of the difference %+.4f ns" $tag $percentile]
puts [format "%s worst slack on the flow's extraction %.4f ns at %s" $tag [lindex $flow_worst 1] [lindex $flow_worst 0]]
puts [format "%s worst slack on the SPEF %.4f ns at %s" $tag [lindex $signoff_worst 2] [lindex $signoff_worst 0]]
puts "$tag table in $report"
