# Floorplan of a speed grade: the copy's floorplan with the pins of the
# released layout, and the reset multiplexers without their consensus term
source $::env(SETTINGS)
source [file dirname [info script]]/common.tcl
set_thread_count $::env(THREADS)

read_db $::env(STAGE_IN)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Pins of the released layout
# The pin placer follows the netlist, so a fresh synthesis moves most pins along
# their edge. The grade drops into the released block's place, so every signal
# pin takes the layer and shape that the released DEF gives it.
set stream [open $::env(PIN_DEF)]
set text [read $stream]
close $stream
if {![regexp {UNITS DISTANCE MICRONS (\d+)} $text -> def_units]} {
  error "no units in $::env(PIN_DEF)"
}
set scale [expr {double([$block getDbUnitsPerMicron]) / $def_units}]
if {![regexp {\nPINS \d+ ;(.*?)\nEND PINS} $text -> pins_text]} {
  error "no PINS section in $::env(PIN_DEF)"
}
set released [dict create]
foreach entry [regexp -all -inline {\n\s*- [^;]*;} $pins_text] {
  set entry [string trim $entry]
  if {[string match "*+ SPECIAL*" $entry]} {
    continue
  }
  if {![regexp {^-\s+(\S+)\s} $entry -> name]
      || ![regexp {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $entry -> layer x1 y1 x2 y2]
      || ![regexp {\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) N} $entry -> status x y]} {
    error "pin entry not understood in $::env(PIN_DEF): [string range $entry 0 120]"
  }
  dict set released [string map {\\ {}} $name] [list $status $layer \
    [expr {round(($x + $x1) * $scale)}] [expr {round(($y + $y1) * $scale)}] \
    [expr {round(($x + $x2) * $scale)}] [expr {round(($y + $y2) * $scale)}]]
}

set moved 0
foreach port [$block getBTerms] {
  set name [$port getName]
  if {[$port getSigType] in {POWER GROUND}} {
    continue
  }
  if {![dict exists $released $name]} {
    error "port $name has no pin in $::env(PIN_DEF)"
  }
  lassign [dict get $released $name] status layer x1 y1 x2 y2
  foreach pin [$port getBPins] {
    odb::dbBPin_destroy $pin
  }
  set pin [odb::dbBPin_create $port]
  odb::dbBox_create $pin [$tech findLayer $layer] $x1 $y1 $x2 $y2
  $pin setPlacementStatus [string map {FIXED FIRM} $status]
  incr moved
}
if {$moved != [dict size $released]} {
  error "[dict size $released] released pins, $moved ports here"
}
puts "pins: $moved signal pins placed as in $::env(PIN_DEF)"

# Reset multiplexers
# Synthesis builds test_mode ? raw reset : synchronized reset as an OA222 with
# the consensus term (raw | synchronized). With test_mode held at 0 that term
# keeps the raw reset on the functional reset net by structure alone, where the
# crossing check finds it. Its two selects come from test_mode through buffers
# and one inverter, so the term is redundant, and an OA22 of the other two
# terms takes its place.
proc source_through_buffers {net} {
  set inverted 0
  for {set depth 0} {$depth < 8} {incr depth} {
    foreach port [$net getBTerms] {
      return [list [$port getName] $inverted]
    }
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver [$pin getInst]
      }
    }
    if {$driver eq ""} {
      return {}
    }
    set master [[$driver getMaster] getName]
    if {[string match INV* $master]} {
      set inverted [expr {!$inverted}]
    } elseif {![string match BUF* $master]} {
      return {}
    }
    set net [[$driver findITerm A] getNet]
  }
  return {}
}

set replaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match OA222x* [$master getName]]} {
    continue
  }
  set nets [dict create]
  foreach pin {A1 A2 B1 B2 C1 C2 Y} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  if {[dict get $nets C1] ne [dict get $nets A2] || [dict get $nets C2] ne [dict get $nets B2]} {
    continue
  }
  set select_a [source_through_buffers [dict get $nets A1]]
  set select_b [source_through_buffers [dict get $nets B1]]
  if {[llength $select_a] != 2 || [llength $select_b] != 2 || [lindex $select_a 0] ne "test_mode"
      || [lindex $select_b 0] ne "test_mode" || [lindex $select_a 1] == [lindex $select_b 1]} {
    continue
  }
  set name [$inst getName]
  set new [odb::dbInst_create $block [[ord::get_db] findMaster [string map {OA222 OA22} [$master getName]]] \
    ${name}_oa22]
  foreach pin {A1 A2 B1 B2 Y} {
    [$new findITerm $pin] connect [dict get $nets $pin]
  }
  odb::dbInst_destroy $inst
  puts "reset multiplexer $name: consensus term dropped, now ${name}_oa22"
  incr replaced
}
puts "reset multiplexers: $replaced rebuilt without their consensus term"

write_db $::env(STAGE_OUT)
