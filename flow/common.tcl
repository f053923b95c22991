set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_masters {RM_IHPSG13_1P_512x16_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist}
set flow_sdc constraints/func.sdc

# slow corner views
read_liberty $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $platform_dir/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
foreach master $sram_masters {
  read_liberty $sram_dir/lib/${master}_slow_1p08V_125C.lib
}

# an sdc warning (a name that matches nothing) stops the stage
proc read_constraints {} {
  utl::teeStringBegin
  read_sdc $::flow_sdc
  set messages [utl::teeStringEnd]
  if {[regexp {\[(WARNING|ERROR) STA-[0-9]+\][^\n]*} $messages problem]} {
    error "constraints: $problem"
  }
}

# unconstrained endpoints, unclocked registers and loops stop the stage
proc check_constraints {} {
  utl::teeStringBegin
  check_setup -verbose
  set messages [string trim [utl::teeStringEnd]]
  if {$messages ne ""} {
    error "check_setup is not clean"
  }
}

# placed timing at the slow corner: cell count, worst and total slack, the worst paths
proc write_timing_report {report {header {}}} {
  set logic 0
  set other 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} {
      continue
    }
    if {[regexp {^sg13g2_(buf|inv|tiehi|tielo|fill|decap|antenna)} [$master getName]]} {
      incr other
    } else {
      incr logic
    }
  }
  file mkdir [file dirname $report]
  set channel [open $report w]
  foreach line $header {
    puts $channel $line
  }
  puts $channel "logic cells (buffers, inverters and ties aside): $logic"
  puts $channel "buffers, inverters and ties: $other"
  close $channel
  report_worst_slack -max >> $report
  report_tns >> $report
  report_checks -path_delay max -group_path_count 10 -format end >> $report
  report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 3 >> $report
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
}

# setup repair can string dozens of single-fanout rebuffer cells in series on a side path and then
# fail on that path (2.3 ns of buf_1 chain on the loop update's code_freq); chains of three or more
# are taken out before the next repair
proc remove_buffer_chains {} {
  set block [ord::get_db_block]
  set chained {}
  foreach inst [$block getInsts] {
    if {![string match rebuffer* [$inst getName]] || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      continue
    }
    set length 1
    set next $inst
    while {1} {
      set net [[$next findITerm X] getNet]
      set loads [lmap iterm [$net getITerms] {if {[$iterm isInputSignal]} {$iterm getInst} else continue}]
      if {[llength $loads] != 1 || ![string match rebuffer* [[lindex $loads 0] getName]]} {
        break
      }
      set next [lindex $loads 0]
      incr length
    }
    if {$length >= 3} {
      set next $inst
      for {set i 0} {$i < $length} {incr i} {
        dict set chained [$next getName] 1
        set net [[$next findITerm X] getNet]
        set next [lindex [lmap iterm [$net getITerms] {if {[$iterm isInputSignal]} {$iterm getInst} else continue}] 0]
      }
    }
  }
  set names [dict keys $chained]
  puts "buffer chains: [llength $names] rebuffer cells in chains of three or more"
  if {[llength $names]} {
    remove_buffers {*}$names
  }
  return [llength $names]
}

# congestion pictures: the whole die, and the state channel's east mouth, where both state srams' read
# buses and requests meet
proc save_congestion {} {
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set boxes {}
  foreach name {u_core.u_state_port_a.u_sram.u_macro u_core.u_state_port_b.u_sram.u_macro} {
    lappend boxes [[$block findInst $name] getBBox]
  }
  lassign $boxes upper lower
  set mouth_x [expr {max([$upper xMax], [$lower xMax]) / $dbu}]
  set area [list [expr {$mouth_x - 300}] [expr {min([$upper yMin], [$lower yMin]) / $dbu - 100}] \
    [expr {$mouth_x + 300}] [expr {max([$upper yMax], [$lower yMax]) / $dbu + 100}]]
  set picture [list -display_option [list "Heat Maps/Routing Congestion" true] -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} -display_option {Nets/Signal false} -display_option {Nets/Clock false}]
  save_image -area $area -width 1600 {*}$picture build/flow/reports/state_channel_congestion.png
  save_image -width 2000 {*}$picture build/flow/reports/global_route_congestion.png
}
