# the front stages read the slow views alone; from the clock tree on every stage times setup at the
# slow corner and hold at both, so read_liberty is held off while settings.tcl and common.tcl are read
rename read_liberty read_liberty_now
proc read_liberty {args} {}
source flow/settings.tcl
source flow/common.tcl
rename read_liberty {}
rename read_liberty_now read_liberty

define_corners slow fast
set corner_views {
  slow slow_1p08V_125C slow_1p08V_3p0V_125C slow_1p08V_125C
  fast fast_1p32V_m40C fast_1p32V_3p6V_m40C fast_1p32V_m55C
}
foreach {corner cells pads srams} $corner_views {
  read_liberty -corner $corner $platform_dir/lib/sg13g2_stdcell_$cells.lib
  read_liberty -corner $corner $platform_dir/lib/sg13g2_io_$pads.lib
  foreach master $sram_masters {
    read_liberty -corner $corner $sram_dir/lib/${master}_$srams.lib
  }
}

set dont_use_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_IOPad*}

# a stage's database and constraints; once the tree is built (::clock_tree_built set), the
# constraints take the port budgets from its mean arrival
proc read_stage {database} {
  read_db $database
  read_constraints
  # sign-off times every mode on the built tree; the shift constraints name no mean arrival, so
  # without this their clocks stayed ideal in the flow, which then read scan_in hold 3 ns too kindly
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
  source $::platform_dir/setRC.tcl
  set_routing_layers -signal $::min_routing_layer-$::max_routing_layer
  set_dont_use $::dont_use_cells
}

# extracted parasitics as sign-off takes them: the kit's rules with its via resistances (ohm a cut),
# and wire capacitance 12% up at the slow corner and 12% down at the fast one. Extraction drops the
# router's patches, so a stage that writes its database extracts in a session of its own or after
# the write
proc extract_corners {prefix} {
  foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  write_spef $prefix.spef
  foreach {corner scale} {slow 1.12 fast 0.88} {
    set input [open $prefix.spef r]
    set output [open ${prefix}_$corner.spef w]
    set scaled 0
    while {[gets $input line] >= 0} {
      if {!$scaled && [regexp {^\*C_UNIT 1 PF} $line]} {
        set line "*C_UNIT $scale PF"
        set scaled 1
      }
      puts $output $line
    }
    close $input
    close $output
    if {!$scaled} {
      error "extract_corners: no *C_UNIT 1 PF line in $prefix.spef"
    }
  }
}

proc read_corners {prefix} {
  foreach corner {slow fast} {
    read_spef -corner $corner ${prefix}_$corner.spef
  }
}

# extraction for this session's timing alone; the typical spef is left for the caller
proc read_extracted {tag} {
  set prefix /tmp/doris_$tag
  extract_corners $prefix
  read_corners $prefix
  file delete ${prefix}_slow.spef ${prefix}_fast.spef
  return $prefix.spef
}
