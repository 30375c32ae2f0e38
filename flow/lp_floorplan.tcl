# Floorplan of the low-power revision: the copy's floorplan with the pins of the
# released layout, and every clock gate's test enable on scan_en
source $::env(SETTINGS)
source [file dirname [info script]]/common.tcl
set_thread_count $::env(THREADS)

read_db $::env(STAGE_IN)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Pins of the released layout
# The pin placer follows the netlist, so a fresh synthesis moves most pins along
# their edge. The revision drops into the released block's place, so every signal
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

# Clock gates' test enables
# Synthesis ties the test enable of the gates that it infers low. In shift every
# gate must pass the clock, so each one takes scan_en, as the root gates do.
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "no net scan_en"
}
set ties [dict create]
set joined 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set pin [$inst findITerm SE]
  set net [$pin getNet]
  if {$net ne "NULL" && [$net getName] eq "scan_en"} {
    continue
  }
  if {$net ne "NULL"} {
    dict set ties [$net getName] $net
  }
  $pin disconnect
  $pin connect $scan_enable
  incr joined
}

# Tie cells left without a load go
set removed 0
dict for {name net} $ties {
  set loads 0
  set drivers {}
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      lappend drivers [$pin getInst]
    } else {
      incr loads
    }
  }
  if {$loads == 0} {
    foreach driver $drivers {
      odb::dbInst_destroy $driver
      incr removed
    }
    odb::dbNet_destroy $net
  }
}
set gates 0
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    if {[[[$inst findITerm SE] getNet] getName] ne "scan_en"} {
      error "clock gate [$inst getName] has its test enable off scan_en"
    }
    incr gates
  }
}
puts "clock gates: $gates on scan_en, $joined joined here, $removed tie cells removed"

write_db $::env(STAGE_OUT)
