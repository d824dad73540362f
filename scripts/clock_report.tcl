# Clock tree and outline figures that sign-off does not measure.
# Reads $RESULTS/cts.odb (or $CHECK_DB) and the floorplan with scan flops,
# $RESULTS/scan_swap.odb (or $CHECK_START_DB). Ends with CLOCKS PASS or
# CLOCKS FAIL and exits 1 on any failure.

set failures 0
proc fail {text} {
  global failures
  puts "FAIL $text"
  incr failures
}
proc um {value} { ord::dbu_to_microns $value }

set results [expr {[info exists ::env(RESULTS)] ? $::env(RESULTS) : "build/aoa/results"}]
set start_database [expr {[info exists ::env(CHECK_START_DB)] ? $::env(CHECK_START_DB) : "$results/scan_swap.odb"}]
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$results/cts.odb"}]
foreach file [list $start_database $database] {
  if {![file exists $file]} {
    puts "CLOCKS FAIL: $file is missing"
    exit 1
  }
}

# A Tcl error anywhere below is a failure of the check too.
set status [catch {
  # Starting utilization
  # Standard cells and macros over the core, taken at the floorplan once every
  # flop is a scan flop and before placement adds buffers.
  read_db $start_database
  set block [ord::get_db_block]
  set cell_area 0.0
  set macro_area 0.0
  set scan_flops 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {![string match sg13g2_fill* [$master getName]]} {
      set cell_area [expr {$cell_area + $area}]
    }
    if {[string match sg13g2_sdf* [$master getName]]} { incr scan_flops }
  }
  set core [$block getCoreArea]
  set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
  set utilization [expr {($cell_area + $macro_area) / $core_area}]
  puts [format "starting utilization %.1f%%: cells %.3f mm2, macros %.3f mm2, core %.3f mm2, %d scan flops" \
    [expr {100 * $utilization}] [expr {$cell_area / 1e6}] [expr {$macro_area / 1e6}] [expr {$core_area / 1e6}] $scan_flops]
  if {$scan_flops == 0} { fail "$start_database holds no scan flops" }
  if {abs($utilization - 0.55) > 0.02} {
    fail [format "starting utilization %.1f%% is more than 2 points from 55%%" [expr {100 * $utilization}]]
  }
  ord::clear

  # Outline
  source flow/load.tcl
  read_db $database
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set core [$block getCoreArea]
  puts [format "die %.2f x %.2f um, core %.2f x %.2f um" [um [$die dx]] [um [$die dy]] [um [$core dx]] [um [$core dy]]]
  foreach {name box} [list die $die core $core] {
    set aspect [expr {double([$box dx]) / [$box dy]}]
    if {$aspect < 1.4 || $aspect > 1.6} { fail [format "$name aspect %.2f is not near 3:2 with its long edges north and south" $aspect] }
  }

  # Timing on the placed clock tree, with the test pins held as in functional mode
  set ::clock_tree_built 1
  source flow/timing.tcl
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set_case_analysis 0 [get_ports test_mode]
  set_case_analysis 0 [get_ports scan_en]

  # The clock arrival at a pin, midway between early and late, or "" if none.
  proc arrival {pin corner clock} {
    with_output_to_variable text { report_arrival -scene $corner -digits 4 $pin }
    if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
      return [expr {($early + $late) / 2.0}]
    }
    return ""
  }

  proc mean {values} { expr {[tcl::mathop::+ {*}$values] / double([llength $values])} }

  # Insertion delay and skew
  # Figures are taken at the register sinks; the macros' own branch is
  # reported apart from them.
  set corners {slow fast}
  set clocked 0
  puts ""
  puts "clock       corner  sinks   min ns  mean ns   max ns  skew ns"
  foreach clock {core_clk fabric_clk} {
    set registers {}
    set macros {}
    foreach pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
      if {[string match */A_CLK [get_full_name $pin]]} { lappend macros $pin } else { lappend registers $pin }
    }
    incr clocked [llength $registers]
    if {![llength $registers]} {
      fail "$clock reaches no register"
      continue
    }
    foreach corner $corners {
      set times {}
      set missing 0
      foreach pin $registers {
        set time [arrival $pin $corner $clock]
        if {$time eq ""} { incr missing } else { lappend times $time }
      }
      if {$missing} { fail "$clock has no arrival at $missing register clock pins at $corner" }
      if {![llength $times]} continue
      set low [tcl::mathfunc::min {*}$times]
      set high [tcl::mathfunc::max {*}$times]
      set register_mean($clock,$corner) [mean $times]
      puts [format "%-10s  %-6s  %5d  %7.3f  %7.3f  %7.3f  %7.3f" $clock $corner [llength $times] $low \
        $register_mean($clock,$corner) $high [expr {$high - $low}]]

      if {[llength $macros]} {
        set times [lmap pin $macros {arrival $pin $corner $clock}]
        if {"" in $times} {
          fail "$clock has no arrival at some macro clock pins at $corner"
          continue
        }
        set macro_mean($corner) [mean $times]
        puts [format "%-10s  %-6s  %5d  %7.3f  %7.3f  %7.3f  %7.3f   macro clock pins" $clock $corner [llength $times] \
          [tcl::mathfunc::min {*}$times] $macro_mean($corner) [tcl::mathfunc::max {*}$times] \
          [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]]
      }
    }
  }

  set flops 0
  foreach inst [$block getInsts] {
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} { incr flops }
  }
  if {$clocked != $flops} { fail "[expr {$flops - $clocked}] of $flops flops are clocked by neither clock" }

  # Macro clock offset
  # The 18 macro clock pins should lead the register sinks by about 1.0 ns at
  # slow; we accept 0.8 to 1.2 ns.
  puts ""
  foreach corner $corners {
    if {![info exists macro_mean($corner)] || ![info exists register_mean(core_clk,$corner)]} {
      fail "no macro clock offset at $corner"
      continue
    }
    set offset [expr {$macro_mean($corner) - $register_mean(core_clk,$corner)}]
    puts [format "macro clock offset at %s: %+.3f ns (macro mean minus register mean)" $corner $offset]
    if {$corner eq "slow" && ($offset > -0.8 || $offset < -1.2)} {
      fail [format "the macro clock pins lead by %.3f ns at slow, not 0.8 to 1.2 ns" [expr {-$offset}]]
    }
  }

  # Leaves
  # A leaf is a clock net that drives a register or macro clock pin. Its
  # fanout counts every load on the net.
  set leaves {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set pin [$inst findITerm A_CLK]
    } elseif {[string match sg13g2_sdf* [$master getName]]} {
      set pin [$inst findITerm CLK]
    } else {
      continue
    }
    set net [$pin getNet]
    if {$net eq "NULL"} {
      fail "[$inst getName] has no clock net"
      continue
    }
    dict lappend leaves [$net getName] [$inst getName]
  }

  proc loads {net} {
    set count 0
    foreach port [$net getBTerms] {
      if {[$port getIoType] eq "OUTPUT"} { incr count }
    }
    foreach pin [$net getITerms] {
      if {![$pin isOutputSignal]} { incr count }
    }
    return $count
  }

  # A leaf is gated when a clock gate lies between it and the clock port.
  proc gated {net} {
    while {1} {
      set driver ""
      foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} { set driver [$pin getInst] }
      }
      if {$driver eq ""} { return 0 }
      set master [[$driver getMaster] getName]
      if {[string match *gcp* $master]} { return 1 }
      set input [$driver findITerm A]
      if {$input eq "NULL" || [$input getNet] eq "NULL"} { return 0 }
      set net [$input getNet]
    }
  }

  set widest 0
  set widest_net ""
  set region_limit [expr {[info exists ::env(CLOCK_REGION_LIMIT)] ? $::env(CLOCK_REGION_LIMIT) : 6}]
  foreach region {sequencer screening solver registers} {
    set region_leaves($region) 0
    set region_sinks($region) 0
    set region_over($region) 0
    set region_free($region,ungated) 0
    set region_free($region,gated) 0
  }
  dict for {name sinks} $leaves {
    set net [$block findNet $name]
    set fanout [loads $net]
    if {$fanout > $widest} {
      set widest $fanout
      set widest_net $name
    }
    set votes {}
    foreach sink $sinks {
      switch -regexp -- $sink {
        {^u_pulse_sequencer\M} { dict incr votes sequencer }
        {^g_screen\M} { dict incr votes screening }
        {^u_solver\M} { dict incr votes solver }
        {^u_regs\M} { dict incr votes registers }
      }
    }
    dict for {region count} $votes {
      if {2 * $count <= [llength $sinks]} continue
      incr region_leaves($region)
      incr region_sinks($region) $fanout
      if {$fanout > $region_limit} {
        incr region_over($region)
      } else {
        incr region_free($region,[expr {[gated $net] ? "gated" : "ungated"}]) [expr {$region_limit - $fanout}]
      }
    }
  }
  puts ""
  puts "leaves: [dict size $leaves], largest fanout $widest on $widest_net"
  if {$widest > 8} { fail "leaf $widest_net has a fanout of $widest, over 8" }

  # Free sink slots
  # The tree leaves in these regions hold at most 6 sinks, so that the late
  # changes' new flops can join them: about 60 in the sequencer and screening
  # for the first, about 10 in the registers and the solver for the second.
  # A revision's layout is held to the fanout limit of 8 (CLOCK_REGION_LIMIT).
  puts ""
  puts "region      leaves  loads  over $region_limit  free slots (ungated, gated)"
  foreach region {sequencer screening solver registers} {
    puts [format "%-10s  %6d  %5d  %6d  %10d  (%d, %d)" $region $region_leaves($region) $region_sinks($region) \
      $region_over($region) [expr {$region_free($region,ungated) + $region_free($region,gated)}] \
      $region_free($region,ungated) $region_free($region,gated)]
    if {$region_over($region)} { fail "$region_over($region) leaves in the $region region hold more than $region_limit sinks" }
  }
  foreach {change regions needed} {first {sequencer screening} 60 second {solver registers} 10} {
    set free 0
    foreach region $regions {
      incr free [expr {$region_free($region,ungated) + $region_free($region,gated)}]
    }
    puts "free slots for the $change late change ([join $regions { and }]): $free, about $needed needed"
    if {$free < $needed} { fail "only $free free sink slots in the [join $regions { and }] regions, $needed needed" }
  }
} message]
if {$status} {
  puts "CLOCKS FAIL: $message"
  exit 1
}

puts ""
if {$failures} {
  puts "CLOCKS FAIL: $failures failures"
  exit 1
}
puts "CLOCKS PASS"
