# Scan chain order of a layout checkpoint, traced from each scan_in through the SCD pins

set design $::env(DESIGN)
set chains_file $::env(CHAINS)
set order_file $::env(CHAIN_ORDER)
set chain_count 8
set buffer_masters {sg13g2_buf_* sg13g2_dlygate*}

if {[file extension $design] eq ".def"} {
  read_lef $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef
  read_lef $::env(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
  read_lef $::env(SRAM_DIR)/lef/RM_IHPSG13_1P_64x64_c2_bm_bist.lef
  read_def $design
} else {
  read_db $design
}
set block [ord::get_db_block]

proc is_scan_flop {inst} {
  string match sg13g2_sdf* [[$inst getMaster] getName]
}

# instance name as the Verilog netlist spells it, without the database's escapes
proc name {inst} {
  string map {\\ ""} [$inst getName]
}

proc is_buffer {inst} {
  set master [[$inst getMaster] getName]
  foreach pattern $::buffer_masters {
    if {[string match $pattern $master]} { return 1 }
  }
  return 0
}

proc is_inverter {inst} {
  string match sg13g2_inv_* [[$inst getMaster] getName]
}

source [file join [file dirname [info script]] spare_cells.tcl]

# scan loads of a net through buffers and inverter pairs: SCD pins and scan outputs
proc scan_loads {net} {
  set loads {}
  set pending [list $net 0]
  while {[llength $pending]} {
    set pending [lassign $pending net inverted]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[is_scan_flop $inst] && [[$iterm getMTerm] getName] eq "SCD"} {
        if {!$inverted} { lappend loads [list flop $inst] }
      } elseif {[is_buffer $inst] || [is_inverter $inst]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend pending [$out getNet] [expr {$inverted ^ [is_inverter $inst]}]
          }
        }
      }
    }
    foreach bterm [$net getBTerms] {
      if {!$inverted && [string match scan_out* [$bterm getName]]} { lappend loads [list port [$bterm getName]] }
    }
  }
  return $loads
}

set errors 0
proc fail {text} {
  puts "ERROR: $text"
  incr ::errors
}

# trace each chain
set visited [dict create]
set lines {}
set order {}
for {set index 0} {$index < $chain_count} {incr index} {
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set net [expr {$scan_in eq "NULL" ? "NULL" : [$scan_in getNet]}]
  if {$net eq "NULL"} {
    fail "scan_in\[$index\] is missing or drives nothing"
    continue
  }
  set chain {}
  set end ""
  while 1 {
    set loads [scan_loads $net]
    if {[llength $loads] == 0} {
      fail "chain $index: broken after [llength $chain] flops, no scan load and no scan_out"
      break
    }
    if {[llength $loads] > 1} {
      set names [lmap load $loads {lassign $load kind item; expr {$kind eq "flop" ? [name $item] : $item}}]
      fail "chain $index: [llength $loads] scan loads after [llength $chain] flops ([join $names {, }])"
      break
    }
    lassign [lindex $loads 0] kind item
    if {$kind eq "port"} {
      set end $item
      break
    }
    if {[dict exists $visited [$item getName]]} {
      fail "chain $index: [name $item] is already on chain [dict get $visited [$item getName]]"
      break
    }
    dict set visited [$item getName] $index
    lappend chain $item
    set net [[$item findITerm Q] getNet]
    if {$net eq "NULL"} {
      fail "chain $index: [name $item] drives nothing"
      break
    }
  }
  if {$end ne "" && $end ne "scan_out\[$index\]"} {
    fail "chain $index ends at $end"
  }
  if {[llength $chain] == 0} continue

  set position 0
  foreach flop $chain {
    lappend order "$index [incr position] [name $flop]"
  }
  set first [name [lindex $chain 0]]
  set last [name [lindex $chain end]]
  lappend lines [format "%d %d %s %s" $index [llength $chain] $first $last]
  puts [format "chain %d: %5d flops, first %s, last %s" $index [llength $chain] $first $last]
}

# every scan flop on a chain, except the tied spares
set total 0
set missing 0
set spares 0
foreach inst [$block getInsts] {
  if {![is_scan_flop $inst]} continue
  if {![dict exists $visited [$inst getName]]} {
    if {[is_tied_spare $inst]} {
      incr spares
      continue
    }
    if {[incr missing] <= 10} { fail "[name $inst] is on no chain" }
  }
  incr total
}
if {$missing > 10} { fail "[expr {$missing - 10}] more scan flops are on no chain" }
puts "scan flops: $total, on chains: [dict size $visited]"
puts "scan: $spares spare flops left out (tied, Q open)"

# chain list and flop order
file mkdir [file dirname $chains_file]
set channel [open $chains_file w]
puts $channel "# chain length first last, from $design"
puts $channel [join $lines \n]
close $channel
set channel [open $order_file w]
puts $channel [join $order \n]
close $channel

if {$errors} {
  puts "scan chains: $errors errors"
  exit 1
}
