source flow/setup.tcl
if {$::env(VIEW) eq "spef"} {
  read_def $build/6_eco.def
} elseif {$::env(VIEW) eq "upf"} {
  # the power intent names the RTL's hierarchy, which the synthesized netlist keeps
  read_verilog $::env(VIEW_NETLIST)
  link_design bugloss_vd -hier
} else {
  load_stage 6_eco
}
set_thread_count $::env(PNR_THREADS)
set view_file $::env(VIEW_FILE)

switch $::env(VIEW) {
  lef {
    write_abstract_lef $view_file

    # every port, the three supplies and the obstructions
    set lef [open $view_file]
    set text [read $lef]
    close $lef
    set pins [lsort [lmap {line name} [regexp -all -inline -line {^  PIN (\S+)$} $text] { set name }]]
    set ports [lsort [lmap bterm [[ord::get_db_block] getBTerms] { $bterm getName }]]
    if {$pins ne $ports} {
      error "views: the abstract has [llength $pins] pins, the block [llength $ports] ports"
    }
    foreach supply {VDD VDD_SW VSS} {
      if {$supply ni $pins} {
        error "views: the abstract has no $supply pin"
      }
    }
    if {![regexp -line {^  OBS$} $text]} {
      error "views: the abstract has no obstructions"
    }
    puts "views: [llength $pins] pins in $view_file"
  }

  netlist {
    # taps, fill and decaps stay out
    set physical_cells {}
    foreach lib [[ord::get_db] getLibs] {
      foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
          lappend physical_cells [$master getName]
        }
      }
    }
    write_verilog -remove_cells $physical_cells $view_file
  }

  spef {
    # the kit has one extraction rule set, so this one file serves every corner. This session
    # runs in OpenROAD, whose extraction sign-off uses: the router's own gave clock latencies
    # about 13 ps short of sign-off's at SS, which every arc of the timing models carried.
    # The rules file has no via resistance, so the cuts take the platform's RC settings, which
    # give V1 to V8 in kilohms. They give none for V0, under the cells' own M1, nor for V9,
    # which joins the M8 and M9 supply straps: V0 is taken as no resistance and V9 as V8.
    set via_ohms {V0 0.0}
    set rc_file [open $::platform/setRC.tcl]
    foreach {line cut kilohms} [regexp -all -inline -line {^set_layer_rc -via (V\d) -resistance (\S+)$} [read $rc_file]] {
      dict set via_ohms $cut [expr {round($kilohms * 1.0e4) / 10.0}]
    }
    close $rc_file
    foreach cut {V1 V2 V3 V4 V5 V6 V7 V8} {
      if {![dict exists $via_ohms $cut]} {
        error "views: the platform's RC settings give no resistance for $cut"
      }
    }
    dict set via_ohms V9 [dict get $via_ohms V8]
    dict for {cut ohms} $via_ohms {
      [[ord::get_db_tech] findLayer $cut] setResistance $ohms
    }
    puts "views: via resistances (ohms) $via_ohms"
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
    write_spef $view_file
    # the flat block's instance names hold the hierarchy's slashes, so the file declares another
    # divider: with the slash, a reader splits those names, and OpenROAD left the nets of 68,306
    # of the block's drivers without parasitics
    set spef [open $view_file]
    set text [read $spef]
    close $spef
    if {![regsub -line {^\*DIVIDER /$} $text {*DIVIDER |} text]} {
      error "views: the parasitics file declares no slash divider"
    }
    set spef [open $view_file w]
    puts -nonewline $spef $text
    close $spef
  }

  lib {
    # PNR_CORNERS names one corner, since with several loaded the fast model takes the slow
    # clock-to-output and hides hold misses at the next level
    read_spef $::env(VIEW_SPEF)
    set ::clock_tree_built 1
    read_sdc constraints/func.sdc
    # the model writer leaves out exceptions with -through or -to, so the isolation register's
    # two-cycle paths to sym_ready, dec_valid and dec_data would come out as one-cycle arcs.
    # Isolation switches only after the handshake clamps have held sym_ready and dec_valid low
    # for a whole cycle, which the clamp banks assert in simulation, so its late arcs are left
    # out, with those to scan_out, which carries shift data only. Its early arcs stay, as hold
    # is checked at the launching edge.
    set_false_path -setup -from [get_cells u_aon/u_power_ctrl.isolation_open*]
    write_timing_model -corner $::env(PNR_CORNERS) -library_name [file rootname [file tail $view_file]] $view_file
  }

  sdc {
    read_spef $::env(VIEW_SPEF)
    set ::clock_tree_built 1
    read_sdc constraints/$::env(VIEW_MODE).sdc
    write_sdc $view_file
  }

  upf {
    # the reader takes names on trust, so each strategy is traced: every element's net reaches
    # an existing clamp whose enable pin is on the isolation signal's net
    rename set_isolation ::views_set_isolation
    proc set_isolation {name args} {
      lappend ::isolation_strategies $name $args
      ::views_set_isolation $name {*}$args
    }
    set isolation_strategies {}
    read_upf -file constraints/bugloss_vd.upf

    set clamps 0
    foreach {name options} $isolation_strategies {
      set signal [get_pins -quiet [dict get $options -isolation_signal]]
      if {[llength $signal] != 1} {
        error "views: $name names the isolation signal [dict get $options -isolation_signal], which the netlist lacks"
      }
      foreach element [dict get $options -elements] {
        set pins [get_pins -quiet $element]
        if {![llength $pins]} {
          set pins [get_pins -quiet $element\[*\]]
        }
        if {![llength $pins]} {
          error "views: $name names $element, which the netlist lacks"
        }
        foreach pin $pins {
          set loads [get_fanout -from $pin -pin_levels 1]
          set clamp [lsearch -all -inline -glob [lmap load $loads { get_full_name $load }] u_clamp_*/u_and/A]
          if {[llength $clamp] != 1} {
            error "views: [get_full_name $pin] of $name reaches [llength $clamp] clamps"
          }
          set clamp_cell [get_cells -of_objects [get_pins [lindex $clamp 0]]]
          if {[get_name [get_lib_cells -of_objects $clamp_cell]] ne "AND2x2_ASAP7_75t_R"} {
            error "views: [get_full_name $clamp_cell] is no AND2x2_ASAP7_75t_R"
          }
          set enable [get_pins -of_objects $clamp_cell -filter "lib_pin_name == B"]
          if {$enable ni [get_fanout -from $signal -pin_levels 1]} {
            error "views: [get_full_name $clamp_cell] of $name takes its enable from elsewhere than [get_full_name $signal]"
          }
          incr clamps
        }
      }
    }
    puts "views: [expr {[llength $isolation_strategies] / 2}] isolation strategies, $clamps clamps traced"
    file copy -force constraints/bugloss_vd.upf $view_file
  }

  default {
    error "views: no view named $::env(VIEW)"
  }
}
