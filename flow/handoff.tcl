# Hand-off views of the routed block for chip integration
source [file dirname [info script]]/common.tcl
set_thread_count $::env(THREADS)

set top $::env(TOP)
set out $::env(HANDOFF_DIR)
set work $out/work
file mkdir $work

set corner_libs [dict create ss $::env(SLOW_LIBS) tt $::env(TT_LIBS) ff $::env(FAST_LIBS)]

switch $::env(HANDOFF_STEP) {
  views {
    read_db $::env(STAGE_IN)
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]

    # Abstract. Shapes within edge_detail of the outline are kept as drawn, so
    # every pin keeps its open approach, and the inside is closed.
    set edge_detail 1.0
    write_abstract_lef -edge_detail $edge_detail $work/abstract.lef

    # Supply pins: every M8 and M9 strap of the mesh, where the chip's bumps and
    # grid land. The abstract writer makes supply pins of the M9 straps alone and
    # blocks M8 and M9 as well, so its supply pins and obstructions are replaced.
    set signal_layers {M1 M2 M3 M4 M5 M6 M7}
    set supply_layers {M8 M9}
    set supply_pins ""
    foreach name {VDD VSS} {
      set net [$block findNet $name]
      append supply_pins "  PIN $name\n    DIRECTION INOUT ;\n    USE [$net getSigType] ;\n    PORT\n"
      foreach layer $supply_layers {
        append supply_pins "      LAYER $layer ;\n"
        foreach swire [$net getSWires] {
          foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq $layer} {
              append supply_pins [format "        RECT  %.3f %.3f %.3f %.3f ;\n" \
                [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
                [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
            }
          }
        }
      }
      append supply_pins "    END\n  END $name\n"
    }

    # The abstract with these supply pins, and obstructions on the signal layers only
    set source [open $work/abstract.lef]
    set lef [open $out/$top.lef w]
    set skipped_pin ""
    set in_obstructions 0
    set keep 1
    set supplies_written 0
    while {[gets $source line] >= 0} {
      if {$skipped_pin ne ""} {
        if {$line eq "  END $skipped_pin"} {
          set skipped_pin ""
        }
        continue
      }
      if {[regexp {^  PIN (VDD|VSS)$} $line -> skipped_pin]} {
        continue
      }
      if {$line eq "  OBS"} {
        puts -nonewline $lef $supply_pins
        set supplies_written 1
        set in_obstructions 1
      } elseif {$in_obstructions && $line eq "  END"} {
        set in_obstructions 0
        set keep 1
      } elseif {$in_obstructions && [regexp {^\s+LAYER (\S+) ;} $line -> layer]} {
        set keep [expr {$layer in $signal_layers}]
      }
      if {$keep} {
        puts $lef $line
      }
    }
    close $source
    close $lef
    if {!$supplies_written} {
      error "handoff: the abstract has no obstructions, so no supply pins were written"
    }

    # Netlists without fillers, as the flow writes its own
    set fillers [lsort -unique [lmap inst [$block getInsts] {
      expr {[[$inst getMaster] getType] eq "CORE_SPACER" ? [[$inst getMaster] getName] : [continue]}
    }]]
    write_verilog -remove_cells $fillers $out/$top.v
    write_verilog -include_pwr_gnd -remove_cells $fillers $out/${top}_pg.v
  }

  sdc {
    # One mode's constraints, resolved on the routed layout. All three corners
    # are loaded, so that each port delay counts from the register nearest the
    # mean clock arrival at every corner.
    set mode $::env(HANDOFF_MODE)
    define_corners {*}[dict keys $corner_libs]
    dict for {corner libs} $corner_libs {
      foreach lib [concat $libs $::env(MACRO_LIBS)] {
        read_liberty -corner $corner $lib
      }
    }
    read_db $::env(STAGE_IN)
    read_spef $::env(SPEF)
    set ::clock_tree_built 1
    read_constraints [file join [file dirname $::env(FUNC_SDC)] $mode.sdc]
    write_sdc $out/${top}_$mode.sdc

    # The writer names the slow library in every set_driving_cell, which a
    # read at TT or FF cannot find. The cell name alone resolves at any corner.
    set source [open $out/${top}_$mode.sdc]
    set text [read $source]
    close $source
    regsub -all -line {^(set_driving_cell .*)-library \S+ } $text {\1} text
    if {[regexp -line {^set_driving_cell .*-library } $text]} {
      error "handoff: a set_driving_cell in ${top}_$mode.sdc still names a library"
    }

    # Mean arrivals, so the chip can place each budget against its clock pin
    set sdc [open $out/${top}_$mode.sdc w]
    puts -nonewline $sdc $text
    puts $sdc "\n# Port delays count from the reference pin, the port register nearest the mean"
    puts $sdc "# clock arrival. Mean arrival after the clock pin (ps), with extracted parasitics:"
    foreach clock {clk pclk tck} {
      set arrivals [lmap corner [dict keys $corner_libs] {
        format "%s %.1f" [string toupper $corner] [mean_clock_arrival $clock $corner]
      }]
      puts $sdc "#   $clock: [join $arrivals {, }]"
    }
    close $sdc
  }

  model {
    # One corner and one mode a session: with several corners loaded, a fast
    # model can take the slow corner's clock-to-output delays.
    set mode $::env(HANDOFF_MODE)
    set corner $::env(HANDOFF_CORNER)
    set name ${top}_${mode}_$corner
    foreach lib [concat [dict get $corner_libs $corner] $::env(MACRO_LIBS)] {
      read_liberty $lib
    }
    read_db $::env(STAGE_IN)
    read_spef $::env(SPEF)

    # The timer's own settings for the model, from the make include
    if {[info exists ::env(MODEL_TOOL_SETUP)]} {
      eval $::env(MODEL_TOOL_SETUP)
    }

    # The mode's constraints without set_driving_cell: the model writer counts
    # a port's driving cell into every arc from it, the clock ports' too, and
    # the chip brings its own drivers.
    set source [open $out/${top}_$mode.sdc]
    set model_sdc [open $work/model_${mode}_$corner.sdc w]
    foreach line [split [read $source] \n] {
      if {![string match set_driving_cell* $line]} {
        puts $model_sdc $line
      }
    }
    close $source
    close $model_sdc
    read_sdc $work/model_${mode}_$corner.sdc
    write_timing_model -library_name $name -cell_name $top $work/$name.lib

    # The SRAM macros have a typical view only, at every corner
    set source [open $work/$name.lib]
    set text [read $source]
    close $source
    set note "$top in $mode mode at [string toupper $corner], from the routed netlist and its extracted parasitics.\
      The SRAM macros inside have a typical view only, so their part of the timing is an estimate."
    if {![regsub {comment : "";} $text "comment : \"$note\";" text]} {
      error "handoff: no comment line in the timing model"
    }
    set lib [open $out/$name.lib w]
    puts -nonewline $lib $text
    close $lib
  }

  default {
    error "handoff: unknown step $::env(HANDOFF_STEP)"
  }
}
