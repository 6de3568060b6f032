# Branches of the built tree moved to the tree net that cancels their offset

# The tree builder balances the branch behind a clock gate as one sink, and
# some of its leaves by their load alone, so whole branches come out 20 to
# 60 ps off the registers' mean arrival. Each branch whose registers lie more
# than CTS_BRANCH_OFFSET_PS from the mean is taken off its net and put on the
# net of the ungated tree whose arrival, with the wire to the branch, best
# cancels the offset. A branch is a clock gate fed by the ungated tree, or a
# leaf buffer of that tree. Nets within CTS_BRANCH_REACH_UM of the branch's
# input are tried, so that the new wire stays short.
#
# The aim of a move is only foreseen: the branch's input slew and the load
# that it adds to its new net change the delays of every branch on that
# driver, and a weak clock gate that takes several leaves slows all of them.
# So each move is timed again before it stays, and taken back unless the
# branch came nearer the mean and the registers behind the tree's root
# spread no wider about it.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
# The flow sources this file inside a procedure, so what balance_tree reads
# stands in the global namespace
set ::branch_dbu $dbu
set ::branch_offset_limit $::env(CTS_BRANCH_OFFSET_PS)
set ::branch_reach [expr {$::env(CTS_BRANCH_REACH_UM) * $dbu}]
# Delay of the new wire per micron, as the estimate on the clock layer gives
# it for a short branch input
set ::branch_wire_ps_per_um 0.05
# Moves timed for one branch, best foreseen first
set ::branch_tries 3
set ::branch_late_derate 1.05
set ::branch_early_derate 0.95

proc pin_of {iterm} {
  get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

# Arrival at a pin at each corner, with the derates taken out. The flow
# loads both corners, so the late arrival is the slow corner's and the early
# one the fast corner's.
proc arrival {iterm} {
  set pin [pin_of $iterm]
  list [expr {[get_property $pin arrival_max_rise] / $::branch_late_derate}] \
    [expr {[get_property $pin arrival_min_rise] / $::branch_early_derate}]
}

proc is_register {inst} {
  regexp {^(SDF|DFF)} [[$inst getMaster] getName]
}

proc is_gate {inst} {
  string match ICG* [[$inst getMaster] getName]
}

proc is_buffer {inst} {
  regexp {^(BUF|INV)} [[$inst getMaster] getName]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc clock_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK}} {
      return $iterm
    }
  }
  return NULL
}

# Register clock pins behind a net, through buffers and gates
proc registers_behind {net} {
  set found {}
  set front [list $net]
  while {[llength $front] > 0} {
    set next {}
    foreach current $front {
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[is_register $inst] && [[$iterm getMTerm] getName] eq "CLK"} {
          lappend found $iterm
        } elseif {[is_buffer $inst] || [is_gate $inst]} {
          set out [output_net $inst]
          if {$out ne "NULL"} {
            lappend next $out
          }
        }
      }
    }
    set front $next
  }
  return $found
}

# Root-mean-square distance of registers from the mean, the worse corner
proc spread {iterms mean} {
  lassign $mean mean_slow mean_fast
  set slow 0.0
  set fast 0.0
  foreach iterm $iterms {
    lassign [arrival $iterm] late early
    set slow [expr {$slow + ($late - $mean_slow) ** 2}]
    set fast [expr {$fast + ($early - $mean_fast) ** 2}]
  }
  expr {sqrt(max($slow, $fast) / [llength $iterms])}
}

proc mean_arrival {iterms} {
  set slow 0.0
  set fast 0.0
  foreach iterm $iterms {
    lassign [arrival $iterm] late early
    set slow [expr {$slow + $late}]
    set fast [expr {$fast + $early}]
  }
  list [expr {$slow / [llength $iterms]}] [expr {$fast / [llength $iterms]}]
}

# The tree below a net up to the next clock gates: its nets and its
# branches. A net that reaches a block's clock pin stays as it is.
proc tree_from {root} {
  set nets {}
  set branches {}
  set front [list $root]
  while {[llength $front] > 0} {
    set next {}
    foreach net $front {
      set loads {}
      set drives_block 0
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} {
          set drives_block 1
        }
        lappend loads $iterm
      }
      if {$drives_block || [llength $loads] == 0} continue
      lappend nets $net
      foreach iterm $loads {
        set inst [$iterm getInst]
        if {[is_gate $inst] && [[$iterm getMTerm] getName] eq "CLK"} {
          lappend branches $inst
        } elseif {[is_buffer $inst]} {
          set out [output_net $inst]
          if {$out eq "NULL"} continue
          set drives_register 0
          foreach load [$out getITerms] {
            if {[$load isInputSignal] && [is_register [$load getInst]]} {
              set drives_register 1
            }
          }
          if {$drives_register} {
            lappend branches $inst
          } else {
            lappend next $out
          }
        }
      }
    }
    set front $next
  }
  return [list $nets $branches]
}

proc centre {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# The load pin of a net nearest to a point: its arrival and distance
proc nearest_load {net x y} {
  set best ""
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [centre [$iterm getBBox]] px py
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if {$best eq "" || $distance < [lindex $best 1]} {
      set best [list [arrival $iterm] $distance]
    }
  }
  return $best
}

# The ungated tree first, with the gates and its own leaves as branches,
# then the tree behind each gate with its leaves. Each branch moves once at
# most, so that the loads that moves add to a net start no second round.
set ::moved_branches {}

proc balance_tree {root mean} {
  set root_sinks [registers_behind $root]
  set offset_limit $::branch_offset_limit
  set reach $::branch_reach
  set wire_ps_per_um $::branch_wire_ps_per_um
  set dbu $::branch_dbu
  lassign [tree_from $root] nets branches
  set moved 0
  foreach branch $branches {
    if {[dict exists $::moved_branches [$branch getName]]} continue
    set sinks [registers_behind [output_net $branch]]
    if {[llength $sinks] == 0} continue
    lassign [mean_arrival $sinks] slow fast
    lassign $mean mean_slow mean_fast
    set offset_slow [expr {$slow - $mean_slow}]
    set offset_fast [expr {$fast - $mean_fast}]
    set offset [expr {max(abs($offset_slow), abs($offset_fast))}]
    if {$offset <= $offset_limit} continue
    set input [clock_input $branch]
    set feed [$input getNet]
    lassign [arrival $input] input_slow input_fast
    set target_slow [expr {$input_slow - $offset_slow}]
    set target_fast [expr {$input_fast - $offset_fast}]
    lassign [centre [$input getBBox]] x y
    set candidates {}
    foreach net $nets {
      if {$net eq $feed} continue
      set nearest [nearest_load $net $x $y]
      if {$nearest eq ""} continue
      lassign $nearest time distance
      if {$distance > $reach} continue
      lassign $time time_slow time_fast
      set wire [expr {$wire_ps_per_um * $distance / $dbu}]
      set error [expr {max(abs($time_slow + $wire - $target_slow), abs($time_fast + $wire - $target_fast))}]
      if {$error < $offset - 2.0} {
        lappend candidates [list $error $net]
      }
    }

    # The nets that foresee the smallest error are timed in turn
    set before [spread $root_sinks $mean]
    set kept ""
    foreach candidate [lrange [lsort -real -index 0 $candidates] 0 $::branch_tries-1] {
      lassign $candidate error net
      $input disconnect
      $input connect $net
      estimate_parasitics -placement
      lassign [mean_arrival $sinks] new_slow new_fast
      set new_offset [expr {max(abs($new_slow - $mean_slow), abs($new_fast - $mean_fast))}]
      set after [spread $root_sinks $mean]
      if {$new_offset < $offset - 2.0 && $after <= $before} {
        set kept [list $net $error $new_offset $before $after]
        break
      }
      $input disconnect
      $input connect $feed
    }
    if {$kept eq ""} {
      if {[llength $candidates] > 0} {
        estimate_parasitics -placement
        utl::info FLW 770 [format "%s: %+.1f ps (slow) and %+.1f ps (fast) from the mean, left on %s: no move of %d timed brought it nearer without a wider spread." \
          [$branch getName] $offset_slow $offset_fast [$feed getName] [llength [lrange $candidates 0 $::branch_tries-1]]]
      }
      continue
    }
    lassign $kept best error new_offset before after
    dict set ::moved_branches [$branch getName] 1
    incr moved
    utl::info FLW 768 [format "%s: %+.1f ps (slow) and %+.1f ps (fast) from the mean, moved from %s to %s (foreseen %.1f, timed %.1f ps off; spread %.1f to %.1f ps)." \
      [$branch getName] $offset_slow $offset_fast [$feed getName] [$best getName] $error $new_offset $before $after]
  }
  return $moved
}

set port_net [[$block findBTerm clk] getNet]
estimate_parasitics -placement
set mean [mean_arrival [registers_behind $port_net]]
set moved [balance_tree $port_net $mean]
estimate_parasitics -placement
foreach inst [$block getInsts] {
  if {![is_gate $inst]} continue
  set gated [output_net $inst]
  if {$gated eq "NULL" || [llength [registers_behind $gated]] == 0} continue
  incr moved [balance_tree $gated $mean]
}
estimate_parasitics -placement
utl::info FLW 769 [format "%d clock branches moved; registers' mean %.1f and %.1f ps (slow, fast) before, %.1f and %.1f ps after." \
  $moved {*}$mean {*}[mean_arrival [registers_behind $port_net]]]
