# ============================================================================
# hold_nets.tcl : hold at the capture registers behind cap_ready
# ============================================================================

# Nets of cap_ready's cone that carry a path with less than 100 ps of setup
# slack at SS. Hold repair keeps them whole as well. Two branches of the
# cone reach each capture register's gates: a short one that bounds hold
# at FF and a long one that bounds setup at SS. A hold delay on the short branch's own net costs the
# long one nothing, but one on a net that both share (the port buffer's
# output) slowed every capture register: on the build of commit ad22008 a
# 107 ps delay cell there for a 3.7 ps hold miss left 72 of them up to
# 126 ps short of setup: the repair did not keep setup on the net that it
# delayed.
set capture_setup_guard 100.0

# Worst setup slack of the paths through a net's driver, in ps
proc net_setup_slack {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return 1e9
  }
  set pin [get_pins [string map {[ \\[ ] \\]} [[$driver getInst] getName]]/[[$driver getMTerm] getName]]
  set slack [get_property $pin slack_max]
  if {$slack eq "" || $slack eq "INF"} {
    return 1e9
  }
  return $slack
}

proc capture_stems {} {
  set seen [dict create]
  set stack [list [[$::block findBTerm cap_ready] getNet]]
  set names {}
  while {[llength $stack]} {
    set net [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    if {![llength [$net getBTerms]] && [net_setup_slack $net] < $::capture_setup_guard} {
      lappend names [$net getName]
    }
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set inst [$iterm getInst]
      if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} continue
      foreach output [$inst getITerms] {
        if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
          lappend stack [$output getNet]
        }
      }
    }
  }
  puts "capture_stems: [llength $names] of [dict size $seen] nets of cap_ready's cone have setup under $::capture_setup_guard ps"
  # None in mode shift, which times the cone at 10 ns
  if {![llength $names]} {
    return {}
  }
  set nets [get_nets [lmap name $names {string map {[ \\[ ] \\]} $name}]]
  if {[llength $nets] != [llength $names]} {
    error "capture_stems: [llength $nets] nets found for [llength $names] names"
  }
  return $nets
}

# Hold repair with cap_ready's stems kept whole. They are free again for
# the setup repairs, whose pin swaps stop on a net that is kept.
proc repair_hold {args} {
  set stems [capture_stems]
  if {[llength $stems]} {
    set_dont_touch $stems
  }
  repair_timing -hold {*}$args
  if {[llength $stems]} {
    unset_dont_touch $stems
  }
}

# Capture registers' D pins, found from cap_ready through combinational cells
proc capture_data_pins {} {
  set found [dict create]
  set seen  [dict create]
  set nets  [list [[$::block findBTerm cap_ready] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set inst [$iterm getInst]
      if {[[$inst getMaster] isSequential]} {
        dict set found [$inst getName] 1
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  set pins {}
  foreach pin [all_registers -data_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "D" && [dict exists $found [[$iterm getInst] getName]]} {
      lappend pins $pin
    }
  }
  if {[llength $pins] != [dict size $found]} {
    error "capture_data_pins: [llength $pins] D pins for [dict size $found] capture registers"
  }
  return $pins
}

# Hold at the capture registers, mended where the short branch enters:
# while a capture register misses the target at FF, a BUFx2 goes in front
# of the input pin of its worst hold path that lies nearest the register
# and keeps the setup guard at SS, so that only that branch slows. A BUFx2
# there adds about 10 ps at FF, so the chain grows in small steps. After
# global routing (routed 1) each round's new nets are routed incrementally.
# Returns the number of buffers.
set capture_hold_count 0
proc capture_hold_fix {target guard routed {rounds 8}} {
  set cell BUFx2_ASAP7_75t_L
  set inserted 0
  for {set round 1} {$round <= $rounds} {incr round} {
    set placed 0
    set short 0
    if {$routed} {
      global_route -start_incremental
    }
    foreach d [capture_data_pins] {
      set end [find_timing_paths -path_delay min -through $d -corner fast]
      if {$end eq ""} continue
      set hold [sta::time_sta_ui [$end slack]]
      if {$hold >= $target} continue
      incr short
      set choice ""
      # The walk stops at the launching register or port, so that no delay
      # goes into a clock tree
      foreach pin [[$end path] pins] {
        if {[get_property $pin is_port] || [sta::is_clock $pin]} break
        set inst [[sta::sta_to_db_pin $pin] getInst]
        if {[[$inst getMaster] isSequential] && [[[sta::sta_to_db_pin $pin] getMTerm] getName] ne "D"} break
        if {[get_property $pin direction] ne "input"} continue
        set setup [get_property $pin slack_max]
        if {$setup ne "" && $setup ne "INF" && $setup >= $guard} {
          set choice $pin
          break
        }
      }
      if {$choice eq ""} {
        puts [format "capture_hold_fix: %s at %.1f ps of hold has no pin with %.0f ps of setup" [get_full_name $d] $hold $guard]
        continue
      }
      incr inserted
      set name capture_hold_${::capture_hold_stage}_[incr ::capture_hold_count]
      insert_buffer -buffer_cell $cell -load_pins [list $choice] -buffer_name $name -net_name $name
      incr placed
    }
    puts "capture_hold_fix: round $round, $short registers under $target ps, $placed buffers"
    if {$routed} {
      global_route -end_incremental
      estimate_parasitics -global_routing
    } else {
      estimate_parasitics -placement
    }
    if {!$placed} break
  }
  return $inserted
}
