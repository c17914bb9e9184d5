# Design, libraries and parasitics for every stage

set top $::env(TOP)
set out $::env(FLOW_OUT)
set variant $::env(VARIANT)

proc read_libraries {} {
  read_liberty $::env(STD_LIB)
  foreach lib $::env(SRAM_LIBS) {
    read_liberty $lib
  }
}

proc read_layout_views {} {
  read_lef $::env(TECH_LEF)
  read_lef $::env(STD_LEF)
  foreach lef $::env(SRAM_LEFS) {
    read_lef $lef
  }
}

# Parasitic estimates from the wire figures of the kit's flow set-up
proc set_wire_figures {} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -signal -layer met2
  set_wire_rc -clock -layer met3
}

# The platform's technology LEF, which the layout reads, gives the cuts no resistance. Extraction
# for sign-off's view takes the nominal figures of the kit's own technology LEF, as sign-off does.
proc set_cut_resistance {kit_lef} {
  set tech [ord::get_db_tech]
  set cut_ohms [dict create]
  set channel [open $kit_lef]
  set layer ""
  foreach line [split [read $channel] \n] {
    if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
      set layer $name
    } elseif {[regexp {^\s*END\s+(\S+)\s*$} $line -> name] && $name eq $layer} {
      set layer ""
    } elseif {$layer ne "" && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
      set found [$tech findLayer $layer]
      if {$found ne "NULL" && [$found getType] eq "CUT"} {
        dict set cut_ohms $layer $ohms
      }
    }
  }
  close $channel
  if {[dict size $cut_ohms] != 5} {
    error "setup: expected five cut layers with a resistance in $kit_lef, found [dict keys $cut_ohms]"
  }
  dict for {layer ohms} $cut_ohms {
    [$tech findLayer $layer] setResistance $ohms
  }
  return $cut_ohms
}

# Cells that the flow never adds
proc set_flow_dont_use {} {
  set_dont_use {sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_*
    sky130_fd_sc_hd__edfx* sky130_fd_sc_hd__sedfx* sky130_fd_sc_hd__dlx* sky130_fd_sc_hd__dlr*}
}

# Cells whose implant comes too close to some neighbours' (npc.2) stand one site apart.
proc pad_cells {} {
  set_placement_padding -masters {sky130_fd_sc_hd__conb_1 sky130_fd_sc_hd__and2_0} -left 1 -right 1
}

source $::env(FLOW_DIR)/keepouts.tcl

# A query of the constraints that matches nothing stops the flow.
proc strict_query {query arguments} {
  set found [::loose_$query {*}$arguments]
  if {![llength $found] && "-quiet" ni $arguments} {
    error "constraints: $query $arguments matches nothing"
  }
  return $found
}

proc read_constraints {file} {
  set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
  foreach query $queries {
    rename ::$query ::loose_$query
    proc ::$query {args} "strict_query $query \$args"
  }
  set failed [catch {read_sdc $file} message]
  foreach query $queries {
    rename ::$query {}
    rename ::loose_$query ::$query
  }
  if {$failed} {
    error $message
  }
}

proc load_netlist {} {
  read_layout_views
  read_libraries
  read_verilog $::env(NETLIST)
  link_design $::env(TOP)
  read_constraints $::env(SDC_FUNC)
  set_wire_figures
  set_flow_dont_use
}

proc load_stage {name} {
  read_libraries
  read_db $::env(FLOW_OUT)/$name.odb
  read_constraints $::env(SDC_FUNC)
  set_wire_figures
  set_flow_dont_use
}

proc save_stage {name} {
  write_db $::env(FLOW_OUT)/$name.odb
  write_def $::env(FLOW_OUT)/$name.def
  write_verilog $::env(FLOW_OUT)/$name.v
}

# Signals stay on met1 to met4; met5 carries only the grid.
set signal_layers met1-met4
set clock_layers met3-met4
