# the register that a net reaches through buffers and inverters
proc next_register {net} {
  for {set depth 0} {$depth < 4} {incr depth} {
    set found ""
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "D"} {
        return $inst
      }
      if {[regexp {^(INV|BUF)} $master]} {
        set found [[$inst getFirstOutput] getNet]
      }
    }
    if {$found eq ""} break
    set net $found
  }
  return ""
}

# each synchronizer's first stage and its second
proc synchronizer_pairs {} {
  set pairs {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    if {![regexp {u_sync\.stage\\?\[0\\?\]} [$inst getName]]} continue
    set next [next_register [[$inst findITerm QN] getNet]]
    if {$next eq ""} {
      error "synchronizer [$inst getName] has no second stage"
    }
    dict set pairs $inst $next
  }
  return $pairs
}

# Runs of registers along a chain, from scan_out back to scan_in, each a list
# of scan registers in shift order with the pin that the run's last one feeds.
# Lockup latches, stops and buffers end a run.
proc chain_runs {index} {
  set block [ord::get_db_block]
  set net [[$block findBTerm "scan_out\[$index\]"] getNet]
  set runs {}
  set run {}
  set load ""
  for {set step 0} {$step < 100000} {incr step} {
    if {[llength [lmap bterm [$net getBTerms] {expr {[$bterm getName] eq "scan_in\[$index\]" ? 1 : [continue]}}]]} {
      break
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      error "scan chain $index breaks at net [$net getName]"
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[string match SDFH* [$master getName]]} {
      if {![llength $run]} {
        set end $load
      }
      set run [linsert $run 0 $inst]
      set load [$inst findITerm SI]
    } else {
      if {[llength $run]} {
        lappend runs [list $run $end]
        set run {}
      }
      if {[$master isBlock]} {
        regexp {scan_out\[(\d+)\]} [[$driver getMTerm] getName] -> bit
        set load [$inst findITerm "scan_in\[$bit\]"]
      } elseif {[string match DLL* [$master getName]]} {
        set load [$inst findITerm D]
      } else {
        set load [$inst findITerm A]
      }
    }
    set net [$load getNet]
  }
  if {[llength $run]} {
    lappend runs [list $run $end]
  }
  return $runs
}

# the pin after a run takes only scan data: a scan input, a lockup latch, a
# stop's scan input, or the buffer of a scan output port
proc scan_only {iterm} {
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master] || [string match DLL* $master] || [[$inst getMaster] isBlock]} {
    return 1
  }
  set output [[$inst findITerm Y] getNet]
  if {$output eq "NULL"} {
    return 0
  }
  return [llength [lmap bterm [$output getBTerms] {expr {[string match scan_out* [$bterm getName]] ? 1 : [continue]}}]]
}

# Each run is walked again by clock leaf: registers on one leaf net follow
# each other in their old order, and the leaves in the order that the run
# first reached them, so that a scan path crosses between leaves, whose skew
# needs hold buffers, once for each leaf rather than at random. A
# synchronizer's second stage stays right behind its first. Where a run ends
# in a repair buffer that its last register's output shares with logic, that
# register keeps its place, so that the logic keeps its driver.
proc reorder_chains_by_leaf {chains pairs} {
  set crossings_before 0
  set crossings_after 0
  for {set index 0} {$index < $chains} {incr index} {
    foreach entry [chain_runs $index] {
      lassign $entry run end
      if {![scan_only $end]} {
        set kept [lindex $run end]
        if {[lsearch -exact [dict values $pairs] $kept] >= 0} {
          set kept [lindex $run end-1]
        }
        set run [lrange $run 0 [expr {[lsearch -exact $run $kept] - 1}]]
        set end [$kept findITerm SI]
      }
      if {[llength $run] < 2} continue
      set followers [lmap inst $run {expr {[dict exists $pairs $inst] ? [dict get $pairs $inst] : [continue]}}]
      set leaves {}
      set previous ""
      foreach inst $run {
        set leaf [[[$inst findITerm CLK] getNet] getName]
        if {$previous ne "" && $leaf ne $previous} {
          incr crossings_before
        }
        set previous $leaf
        if {$inst in $followers} continue
        dict lappend leaves $leaf $inst
      }
      set order {}
      dict for {leaf insts} $leaves {
        foreach inst $insts {
          lappend order $inst
          if {[dict exists $pairs $inst]} {
            lappend order [dict get $pairs $inst]
          }
        }
      }
      set net [[[lindex $run 0] findITerm SI] getNet]
      set previous ""
      foreach inst $order {
        set input [$inst findITerm SI]
        $input disconnect
        $input connect $net
        set net [[$inst findITerm QN] getNet]
        set leaf [[[$inst findITerm CLK] getNet] getName]
        if {$previous ne "" && $leaf ne $previous} {
          incr crossings_after
        }
        set previous $leaf
      }
      $end disconnect
      $end connect $net
    }
  }
  puts "scan chains by clock leaf: $crossings_before crossings between leaves before, $crossings_after after"
}
