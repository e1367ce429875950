# A delivered SDC in the open timer: it must read on the netlist with no warning, and hold what
# sign-off held after reading the project's constraints

set handoff $::env(HANDOFF_BUILD)
set mode $::env(HANDOFF_MODE)
set sdc $::env(CHECKED_SDC)
set signoff_run $::env(SIGNOFF_RUN)
set platform $::env(PLATFORM_DIR)
set sram $::env(SRAM_DIR)/lib/RM_IHPSG13_1P_64x64_c2_bm_bist
set design thp_codec

read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty ${sram}_slow_1p08V_125C.lib
read_verilog $handoff/$design.v
link_design $design
read_spef $handoff/${design}_slow.spef

sta::redirect_string_begin
set failed [catch {read_sdc $sdc} message]
set log [sta::redirect_string_end]
if {$failed} {
  puts "sdc check failed: [file tail $sdc] does not read: $message"
  exit 1
}
set warnings [regexp -all -inline -line {^.*(?:Warning|Error).*$} $log]
if {[llength $warnings]} {
  puts "sdc check failed: [file tail $sdc] reads with [llength $warnings] warnings:\n[join [lrange $warnings 0 9] \n]"
  exit 1
}
puts "sdc: [file tail $sdc] reads with no warning"
foreach {- clock corner early late pin} [regexp -all -inline -line {^# arrival (\S+) (\S+) (\S+) (\S+) (\S+)$} [read [set listing [open $sdc]]]] {
  puts "reference: $clock at $corner, delivered register $pin, arrival [format %.4f [expr {($early + $late) / 2}]] ns"
}
close $listing

# The constraints as the timer holds them, beside sign-off's reading of each corner, in the units
# that sign-off writes. Only the reference registers may differ, since sign-off chooses them at
# each corner alone.
file mkdir $handoff/work
set written $handoff/work/${mode}_as_read.sdc
set_cmd_units -time ns -capacitance fF -resistance kohm
write_sdc -no_timestamp -digits 6 $written

proc constraint_lines {file} {
  set listing [open $file]
  set lines {}
  foreach line [split [read $listing] \n] {
    if {[regexp {^\s*(#|$)} $line]} continue
    lappend lines [regsub -all {\-reference_pin \[get_pins \{[^\}]*\}\]} $line {-reference_pin REFERENCE}]
  }
  close $listing
  lsort $lines
}

set ours [constraint_lines $written]
set faults 0
foreach folder [lsort [glob -nocomplain -type d $signoff_run/timing/$mode/*]] {
  set effective $folder/effective.sdc
  if {![file exists $effective]} continue
  set theirs [constraint_lines $effective]
  set only_ours [lmap line $ours { expr {$line in $theirs ? [continue] : $line} }]
  set only_theirs [lmap line $theirs { expr {$line in $ours ? [continue] : $line} }]
  set corner [file tail $folder]
  if {![catch {open $folder/sta.tsv} listing]} {
    foreach {- clock pin arrival} [regexp -all -inline -line {^reference\t(\S+)\t(\S+)\t(\S+)$} [read $listing]] {
      puts "reference: $clock at $corner, sign-off's register $pin, arrival $arrival ns"
    }
    close $listing
  }
  puts "sdc: against sign-off's $corner reading, [llength $ours] and [llength $theirs] constraints,\
    [llength $only_ours] only here, [llength $only_theirs] only there"
  foreach line [lrange $only_ours 0 4] { puts "  only here: $line" }
  foreach line [lrange $only_theirs 0 4] { puts "  only there: $line" }
  incr faults [expr {[llength $only_ours] + [llength $only_theirs]}]
  incr compared
}
if {![info exists compared]} {
  puts "sdc check failed: no effective.sdc of sign-off under $signoff_run/timing/$mode"
  exit 1
}
if {$faults} {
  puts "sdc check failed: [file tail $sdc] differs from sign-off's constraints"
  exit 1
}
puts "sdc check passed: $mode"
