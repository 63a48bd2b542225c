proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Next chain elements on a net: a scan flop's SI, a lock-up latch's D, a
# hardened block's scan input or a scan_out port. Buffers, inverters and the
# scan_en gate in between are followed.
proc chain_successors {net depth} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
      lappend found [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set cell [$master getName]
    set pin [[$iterm getMTerm] getName]
    if {[$master isBlock]} {
      if {[string match scan_in* $pin]} {
        lappend found [list block [$inst getName] $pin]
      }
    } elseif {[string match SDF* $cell]} {
      if {$pin eq "SI"} {
        lappend found [list flop [$inst getName]]
      }
    } elseif {[string match DLL* $cell]} {
      if {$pin eq "D"} {
        lappend found [list latch [$inst getName]]
      }
    } elseif {$depth < 8 && [regexp {^(BUF|HB|INV|AND2)} $cell]} {
      set next [output_net $inst]
      if {$next ne "NULL"} {
        lappend found {*}[chain_successors $next [expr {$depth + 1}]]
      }
    }
  }
  return [lsort -unique $found]
}

# Walks one chain from its scan_in net. Returns a dict with the elements in
# order, or with an error text where the chain breaks or branches.
proc trace_chain {block start_net} {
  set elements {}
  set net $start_net
  set seen [dict create]
  while {1} {
    set next [chain_successors $net 0]
    if {[llength $next] == 0} {
      return [dict create elements $elements error "ends at net [$net getName]"]
    }
    if {[llength $next] > 1} {
      return [dict create elements $elements error "branches at net [$net getName]: $next"]
    }
    set element [lindex $next 0]
    lassign $element kind name pin
    if {[dict exists $seen $element]} {
      return [dict create elements $elements error "loops back to $name"]
    }
    dict set seen $element 1
    lappend elements $element

    switch $kind {
      port {
        return [dict create elements $elements error ""]
      }
      block {
        regexp {\[([0-9]+)\]} $pin -> index
        set exit [[$block findInst $name] findITerm "scan_out\[$index\]"]
        set net [expr {$exit eq "NULL" ? "NULL" : [$exit getNet]}]
      }
      default {
        set net [output_net [$block findInst $name]]
      }
    }
    if {$net eq "NULL"} {
      return [dict create elements $elements error "output of $name is not connected"]
    }
  }
}

# Traces chains 0 to count-1 and returns a dict of chain index to a summary
# dict: flops, latches, blocks (in order), end port, error.
proc trace_chains {block count} {
  set chains [dict create]
  for {set index 0} {$index < $count} {incr index} {
    set bterm [$block findBTerm "scan_in\[$index\]"]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      dict set chains $index [dict create flops 0 latches 0 blocks {} end "" \
        error "no net on scan_in\[$index\]"]
      continue
    }
    set trace [trace_chain $block [$bterm getNet]]
    set flops 0
    set latches 0
    set blocks {}
    set end ""
    set order {}
    foreach element [dict get $trace elements] {
      lassign $element kind name
      switch $kind {
        flop { incr flops }
        latch { incr latches }
        block { lappend blocks $name }
        port { set end $name }
      }
      lappend order $kind
    }
    dict set chains $index [dict create flops $flops latches $latches blocks $blocks \
      end $end order $order error [dict get $trace error]]
  }
  return $chains
}

proc count_scan_flops {block} {
  set count 0
  foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
      incr count
    }
  }
  return $count
}
