# Kamet-PIMC clock skew and insertion delay

# Skew is the spread (latest minus earliest) of the clock's late arrival at
# the clock pins of every flop, latch and SRAM, for each clock at each corner.
# Insertion delay is the latest such arrival. Arrivals count from the clock
# port with the functional SDC's driving cell and derates, for the rising
# edge that every flop and SRAM takes. Clock gates are part of the tree and
# are no sinks.
#
# The lockup latches open on the falling edge, which reached them 15 to 64 ps
# after the rising edge reached their neighbours on the same net (r38, global
# routes at SS). That is the tree cells' rise and fall asymmetry, not a spread
# between sinks, so a latch is measured at the rising edge like the rest and
# its opening edge is reported beside the verdict.

source [file join [file dirname [info script]] own_checks.tcl]
set skew_limit 80.0
set insertion_limit 600.0
set processes [dict create slow SS typical TT fast FF]
set script [file normalize [info script]]

# Run one corner in a session of its own, because with several corners
# loaded the figures mix.
if {[info exists ::env(SKEW_SESSION)] && $::env(SKEW_SESSION) in [dict keys $processes]} {
  set corner $::env(SKEW_SESSION)
  own_start "clock skew $corner" clock_skew_$corner.txt
  own_run {
    source $::env(PIMC_ROOT)/flow/common.tcl
    set database [own_input SKEW_DB [own_results]/6_final.odb]

    # libraries, database, parasitics, constraints
    source $::pimc(platform)/liberty_suppressions.tcl
    foreach file [pimc_lib_files [dict get $processes $corner]] {
      read_liberty $file
    }
    read_db $database
    if {$::env(SKEW_PARASITICS) eq "estimate"} {
      pimc_set_rc
      set_wire_rc -clock -layer [expr {[info exists ::pimc(clock_layer)] ? $::pimc(clock_layer) : "M5"}]
      estimate_parasitics -placement
      own_figure parasitics "placement estimate"
    } else {
      read_spef $::env(SKEW_PARASITICS)
      own_figure parasitics $::env(SKEW_PARASITICS)
    }
    pimc_read_sdc $::pimc(sdc)
    set_propagated_clock [all_clocks]
    sta::worst_slack_cmd max

    # Every flop, latch and SRAM must be a sink, or the spread would miss it.
    set block [ord::get_db_block]
    set expected 0
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock] || [regexp {^(DFF|SDF|DLL|DHL)} [[$inst getMaster] getName]]} {
        incr expected
      }
    }

    # late arrival of the rising edge at each sink, and of the opening edge
    # at each latch
    set arrivals [dict create]
    set openings [dict create]
    set sinks 0
    set unclocked {}
    foreach pin [sta::all_registers -clock_pins] {
      set cell [[[$pin instance] cell] name]
      if {[string match ICG* $cell]} continue
      incr sinks
      set vertex [lindex [$pin vertices] 0]
      set active ""
      set latch 0
      set edges [$vertex out_edge_iterator]
      while {[$edges has_next]} {
        set edge [$edges next]
        if {[$edge role] in {"Reg Clk to Q" "Latch En to Q"}} {
          set active [[lindex [$edge timing_arcs] 0] from_edge_name]
          set latch [expr {[$edge role] eq "Latch En to Q"}]
          break
        }
      }
      $edges finish
      set found 0
      if {$active ne ""} {
        set measured [expr {$latch && $active ne "rise" ? {rise opening} : {rise}}]
        foreach kind $measured {
          set paths [$vertex path_iterator [expr {$kind eq "rise" ? "rise" : $active}] max]
          while {[$paths has_next]} {
            set path [$paths next]
            if {![regexp {^\S+ \S+ [v^]max (\S+) ([v^]) \(clock prop\)} [$path tag] -> clock mark]} continue
            set source_edge [expr {$mark eq "^" ? "rise" : "fall"}]
            set latency [expr {1e12 * ([$path arrival] - [[sta::find_clock $clock] time $source_edge])}]
            if {$kind eq "rise"} {
              dict lappend arrivals $clock [list $latency [get_full_name $pin]]
              set found 1
            } else {
              dict lappend openings $clock [list $latency [get_full_name $pin]]
            }
          }
          $paths finish
        }
      }
      if {!$found} {
        lappend unclocked [get_full_name $pin]
      }
    }
    puts "clock skew: $sinks sinks of $expected flops, latches and SRAMs at the $corner corner"
    if {$unclocked ne ""} {
      error "[llength $unclocked] sinks have no propagated clock arrival, such as [lindex $unclocked 0]"
    }
    if {$sinks != $expected} {
      error "the timer finds $sinks clock sinks, the database $expected flops, latches and SRAMs"
    }

    # spread for each clock
    set passed 1
    set summary {}
    dict for {clock list} $arrivals {
      set list [lsort -real -index 0 $list]
      lassign [lindex $list 0] earliest earliest_pin
      lassign [lindex $list end] latest latest_pin
      set skew [expr {$latest - $earliest}]
      puts [format "clock skew: %s %s, %d sinks, skew %.1f ps, arrival %.1f to %.1f ps" $corner $clock [llength $list] $skew $earliest $latest]
      puts "clock skew: earliest $earliest_pin, latest $latest_pin"
      own_figure $clock.sinks [llength $list]
      own_figure $clock.skew_ps [format %.1f $skew]
      own_figure $clock.earliest_ps [format %.1f $earliest]
      own_figure $clock.insertion_ps [format %.1f $latest]
      own_figure $clock.earliest_pin $earliest_pin
      own_figure $clock.latest_pin $latest_pin
      if {$skew > $skew_limit || ($corner eq "slow" && $latest > $insertion_limit)} {
        set passed 0
      }
      lappend summary [format "%s skew %.1f ps, insertion %.1f ps" $clock $skew $latest]
      if {[dict exists $openings $clock]} {
        set opening [lindex [lsort -real -index 0 [dict get $openings $clock]] end]
        own_figure $clock.latch_opening_latest_ps [format %.1f [lindex $opening 0]]
        own_figure $clock.latch_opening_latest_pin [lindex $opening 1]
      }
    }
    if {[llength [dict keys $arrivals]] == 0} {
      error "no clock reaches a sink"
    }
    own_verdict $passed "[join $summary {; }] at $corner"
  }
}

own_start "clock skew" clock_skew.txt
own_run {
  set database [file normalize [own_input SKEW_DB [own_results]/6_final.odb]]
  set work [file normalize [expr {[info exists ::env(OWN_REPORTS)] ? $::env(OWN_REPORTS) : "build/own"}]]/clock_skew
  file mkdir $work
  set corners [expr {[info exists ::env(SKEW_CORNERS)] ? $::env(SKEW_CORNERS) : [dict keys $processes]}]
  set ::env(SKEW_DB) $database

  # Extract the routed database with the platform's rules, unless a SPEF is
  # given. An unrouted tree can be judged on placement estimates by setting
  # SKEW_PARASITICS to estimate, and the verdict then says so.
  if {[info exists ::env(SKEW_SPEF)] && $::env(SKEW_SPEF) ne ""} {
    set parasitics [file normalize [own_input SKEW_SPEF ""]]
  } elseif {[info exists ::env(SKEW_PARASITICS)] && $::env(SKEW_PARASITICS) eq "estimate"} {
    set parasitics estimate
  } else {
    set parasitics $work/pimc.spef
    puts "clock skew: extracting $database"
    read_db $database
    set routed 0
    foreach net [[ord::get_db_block] getNets] {
      if {[$net getWire] ne "NULL"} {
        incr routed
      }
    }
    if {$routed == 0} {
      error "$database is not routed (give SKEW_SPEF, or SKEW_PARASITICS=estimate for a tree before routing)"
    }
    file delete $parasitics
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $parasitics
    if {![file exists $parasitics]} {
      error "extraction wrote no SPEF"
    }
    puts "clock skew: $routed routed nets extracted to $parasitics"
  }
  set ::env(SKEW_PARASITICS) $parasitics
  own_figure parasitics $parasitics

  # one session for each corner
  set failed {}
  set worst_skew 0.0
  set worst_where ""
  set insertion ""
  foreach corner $corners {
    if {![dict exists $processes $corner]} {
      error "unknown corner $corner"
    }
    set ::env(SKEW_SESSION) $corner
    set report $work/../clock_skew_$corner.txt
    file delete $report
    puts "clock skew: $corner corner session"
    set session [open "|openroad -no_init -no_splash -threads 2 -exit $script 2>@1" r]
    while {[gets $session line] >= 0} {
      if {[string match "clock skew*" $line] || [string match "*rror*" $line]} {
        puts "  $line"
      }
    }
    catch {close $session}

    # read the session's report
    if {![file exists $report]} {
      error "the $corner session wrote no report"
    }
    set in [open $report]
    set verdict ""
    while {[gets $in line] >= 0} {
      if {[string match #* $line]} continue
      if {![regexp {^(\S+) (.*)$} $line -> key value]} {
        error "unparsed line in $report: $line"
      }
      own_figure $corner.$key $value
      if {[regexp {^(\w+)\.skew_ps$} $key -> clock] && $value > $worst_skew} {
        set worst_skew $value
        set worst_where "$clock at $corner"
      }
      if {$corner eq "slow" && [regexp {^(\w+)\.insertion_ps$} $key -> clock]} {
        lappend insertion "$clock $value ps"
      }
      if {$key eq "verdict"} {
        set verdict $value
      }
    }
    close $in
    if {[string match "FAIL cannot run*" $verdict]} {
      lappend failed "$corner ([string range $verdict 5 end])"
    } elseif {![string match "PASS *" $verdict]} {
      lappend failed $corner
    }
  }

  set figure "no skew measured"
  if {$worst_where ne ""} {
    set figure [format "worst skew %.1f ps (%s, limit %.0f)" $worst_skew $worst_where $skew_limit]
  }
  if {$insertion ne ""} {
    append figure ", insertion at SS [join $insertion {, }] (limit [format %.0f $insertion_limit])"
  }
  if {$parasitics eq "estimate"} {
    append figure ", placement estimate"
  }
  if {$failed ne ""} {
    append figure ", failed at [join $failed {, }]"
  }
  own_verdict [expr {$failed eq "" && $worst_where ne ""}] $figure
}
