# Kamet-PIMC scan chain stitching

# Trace a clock net back through buffers, inverters and clock gates to its
# port. Returns the port and the clock gate nearest it, each empty where
# there is none.
proc pimc_clock_source {net} {
  set gate ""
  for {set depth 0} {$depth < 16} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [$bterm getName] $gate]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return [list "" $gate]
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set gate [$inst getName]
      set net [[$inst findITerm CLK] getNet]
    } else {
      set inputs {}
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          lappend inputs $iterm
        }
      }
      if {[llength $inputs] != 1} {
        return [list "" $gate]
      }
      set net [[lindex $inputs 0] getNet]
    }
  }
  return [list "" $gate]
}

# instance name as the netlist spells it, without the database's escapes
proc pimc_plain_name {inst} {
  return [string map {\\ ""} [$inst getName]]
}

proc pimc_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Order flops along a stripe: west along its lower half, east along its upper
# half, so the chain starts and ends on the east side, where the scan pins are.
proc pimc_snake {flops} {
  if {[llength $flops] == 0} {
    return {}
  }
  set rows [lsort -integer -index 2 $flops]
  set half [expr {[llength $rows] / 2}]
  set lower [lsort -integer -decreasing -index 1 [lrange $rows 0 [expr {$half - 1}]]]
  set upper [lsort -integer -index 1 [lrange $rows $half end]]
  return [concat $lower $upper]
}

proc pimc_output_net {block inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

proc pimc_port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan port $name is missing"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "${name}_port"]
    $bterm connect $net
  }
  return $net
}

proc pimc_stitch_chains {chain_file} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set count $::pimc(chains)

  # sort the scan flops by clock domain
  set domains [dict create clk {} hclk {}]
  set roots [dict create]
  set branches [dict create]
  foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    set clock_net [[$inst findITerm CLK] getNet]
    if {![dict exists $roots $clock_net]} {
      lassign [pimc_clock_source $clock_net] port gate
      dict set roots $clock_net $port

      # The root branch is the gate nearest the port, or the port itself.
      # Take hclk as one branch: its gates all hang on the port buffer's
      # net, and its tree spreads by under 10 ps at the fast corner.
      if {$gate eq "" || $port eq "hclk"} {
        dict set branches $clock_net $port
      } else {
        dict set branches $clock_net $gate
      }
    }
    set port [dict get $roots $clock_net]
    if {![dict exists $domains $port]} {
      error "scan flop [$inst getName] is clocked from '$port', not clk or hclk"
    }
    lassign [pimc_centre $inst] x y
    dict lappend domains $port [list $inst $x $y [dict get $branches $clock_net]]
  }
  set core_flops [dict get $domains clk]
  set fabric_flops [dict get $domains hclk]
  set total [expr {[llength $core_flops] + [llength $fabric_flops]}]

  # chain lengths within one flop of each other; the last chain takes the hclk flops first
  set sizes {}
  for {set chain 0} {$chain < $count} {incr chain} {
    lappend sizes [expr {$total / $count + ($chain >= $count - $total % $count ? 1 : 0)}]
  }
  set last [expr {$count - 1}]
  if {[llength $fabric_flops] > [lindex $sizes $last]} {
    error "[llength $fabric_flops] hclk flops do not fit in one chain of [lindex $sizes $last]"
  }

  # cut the clk flops into stripes from south to north
  set core_flops [lsort -integer -index 2 [lsort -integer -index 1 $core_flops]]
  set chains {}
  set next 0
  for {set chain 0} {$chain < $count} {incr chain} {
    set take [lindex $sizes $chain]
    set head {}
    if {$chain == $last} {
      set head [lsort -integer -decreasing -index 1 [lsort -integer -index 2 $fabric_flops]]
      set take [expr {$take - [llength $fabric_flops]}]
    }
    set stripe [lrange $core_flops $next [expr {$next + $take - 1}]]
    incr next $take

    # Snake each root branch of the stripe in turn, because the branches
    # drift apart at the fast corner and every change of branch costs a
    # lockup latch.
    set groups [dict create]
    foreach item $stripe {
      dict lappend groups [lindex $item 3] $item
    }
    set members [lmap item $head {lindex $item 0}]
    foreach branch [lsort [dict keys $groups]] {
      lappend members {*}[lmap item [pimc_snake [dict get $groups $branch]] {lindex $item 0}]
    }
    lappend chains $members
  }

  # Move a synchronizer's first stage away from a chain's end, because the
  # scan output would then be a second load on the metastable node.
  set ordered {}
  foreach members $chains {
    set end [expr {[llength $members] - 1}]
    for {set position $end} {$position >= 0} {incr position -1} {
      if {![string match *meta* [[lindex $members $position] getName]]} break
    }
    if {$position < 0} {
      error "a chain holds only synchronizer first stages"
    }
    if {$position != $end} {
      set keep [lindex $members $position]
      set members [lreplace $members $position $position]
      lappend members $keep
    }
    lappend ordered $members
  }

  # stitch: scan_in, SI from the previous QN, a lockup latch at each change of clock or root branch, scan_out
  set lockup [$db findMaster $::pimc(lockup_cell)]
  set buffer [$db findMaster $::pimc(scan_out_buffer)]
  set out [open $chain_file w]
  puts $out "# Scan chains of Kamet-PIMC, scan_in\[i\] to scan_out\[i\], in shift order."
  puts $out "# Every SDFH stage inverts (it has QN only); the lockup latch does not."
  puts $out "# chain position instance master clock"
  for {set chain 0} {$chain < $count} {incr chain} {
    set members [lindex $ordered $chain]
    set source [pimc_port_net $block "scan_in\[$chain\]"]
    set position 0
    set previous_domain ""
    set previous_branch ""
    set inverting 0
    set latches 0
    foreach inst $members {
      set clock_net [[$inst findITerm CLK] getNet]
      set domain [dict get $roots $clock_net]
      set branch [dict get $branches $clock_net]
      if {$previous_domain ne "" && ($domain ne $previous_domain || $branch ne $previous_branch)} {
        set latch [odb::dbInst_create $block $lockup "scan_lockup_${chain}_$latches"]
        [$latch findITerm D] connect $source
        [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
        set latch_out [odb::dbNet_create $block "scan_lockup_${chain}_${latches}_q"]
        [$latch findITerm Q] connect $latch_out
        lassign [$previous getLocation] x y
        $latch setLocation $x $y
        $latch setPlacementStatus PLACED
        puts $out "$chain $position [pimc_plain_name $latch] [$lockup getName] $previous_domain"
        incr position
        incr latches
        set source $latch_out
      }
      [$inst findITerm SI] connect $source
      puts $out "$chain $position [pimc_plain_name $inst] [[$inst getMaster] getName] $domain"
      incr position
      incr inverting
      set source [pimc_output_net $block $inst QN]
      set previous $inst
      set previous_domain $domain
      set previous_branch $branch
    }

    # drive scan_out from the last stage, reusing the port's buffer if it has one
    set port_net [pimc_port_net $block "scan_out\[$chain\]"]
    set driver ""
    foreach iterm [$port_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    set reused 0
    if {$driver ne ""} {
      set inst [$driver getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        [$inst findITerm A] connect $source
        set reused 1
      } else {
        $driver disconnect
      }
    }
    if {!$reused} {
      set drive [odb::dbInst_create $block $buffer "scan_out_buffer_$chain"]
      [$drive findITerm A] connect $source
      [$drive findITerm Y] connect $port_net
      lassign [$previous getLocation] x y
      $drive setLocation $x $y
      $drive setPlacementStatus PLACED
    }
    puts "scan chain $chain: [llength $members] flops, $inverting inverting stages, $latches lockup latches, tail [$previous getName]"
  }
  close $out

  # remove tie cells that no longer drive anything
  foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} continue
    set loads 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isOutputSignal] && $net ne "NULL"} {
        incr loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
      }
    }
    if {$loads == 0} {
      puts "removing idle tie cell [$inst getName]"
      set nets {}
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          lappend nets [$iterm getNet]
        }
      }
      odb::dbInst_destroy $inst
      foreach net $nets {
        odb::dbNet_destroy $net
      }
    }
  }
  puts "scan: $total flops in $count chains, chain file $chain_file"
}
