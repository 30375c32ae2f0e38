# Scan chain ends of a speed grade: no chain may end on the first stage of a
# synchronizer. The stitching looks for a register of another clock on that
# stage's D net, but a scan flop has only QN, so the register usually reaches it
# through an inverter and the first stage can end up last.
source $::env(SETTINGS)
source [file dirname [info script]]/common.tcl
set_thread_count $::env(THREADS)

read_db $::env(STAGE_IN)
set block [ord::get_db_block]

# The cell that drives a net, or the port that does
proc driver_of {net} {
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      return [$pin getInst]
    }
  }
  return ""
}

# Register or port behind a net, through buffers and inverters
proc source_of {net} {
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    foreach port [$net getBTerms] {
      return [list port [$port getName]]
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return {}
    }
    set master [$driver getMaster]
    if {[$master isSequential]} {
      return [list register $driver]
    }
    if {![regexp {^(INV|BUF)} [$master getName]]} {
      return {}
    }
    set net [[$driver findITerm A] getNet]
  }
  return {}
}

proc first_stage {inst} {
  set found [source_of [[$inst findITerm D] getNet]]
  if {[lindex $found 0] eq "port"} {
    return [expr {[lindex $found 1] in {rst_n presetn trst_n}}]
  }
  if {[lindex $found 0] eq "register"} {
    set clock [[lindex $found 1] findITerm CLK]
    return [expr {$clock ne "NULL" && [clock_root $clock] ne [clock_root [$inst findITerm CLK]]}]
  }
  return 0
}

# A scan net followed back through buffers and inverters to the cell that
# drives it: the cell, and the input pin of the last buffer on the way (or the
# pin or port where the walk began)
proc walk_back {net entry} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq "" || ![regexp {^(INV|BUF)} [[$driver getMaster] getName]]} {
      return [list $driver $entry $net]
    }
    set entry [$driver findITerm A]
    set net [$entry getNet]
  }
  error "no scan cell within 32 buffers of [$net getName]"
}

# Buffers left without a load once a scan net has moved
proc remove_dead_buffers {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set loads [lmap pin [$net getITerms] {expr {[$pin isInputSignal] ? $pin : [continue]}}]
    set driver [driver_of $net]
    if {[llength $loads] || $driver eq "" || ![regexp {^(INV|BUF)} [[$driver getMaster] getName]]} {
      return
    }
    set input [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $input
  }
}

# The last flop of each chain, behind the port's buffers
set swapped 0
foreach port [$block getBTerms] {
  if {![string match {scan_out*} [$port getName]]} {
    continue
  }
  lassign [walk_back [$port getNet] $port] last tail_entry last_net
  if {$last eq "" || ![string match SDFH* [[$last getMaster] getName]] || ![first_stage $last]} {
    continue
  }

  # Swap it with the flop before it, which must be of the same clock
  set last_si [[$last findITerm SI] getNet]
  lassign [walk_back $last_si [$last findITerm SI]] previous
  if {$previous eq "" || ![string match SDFH* [[$previous getMaster] getName]]
      || [clock_root [$previous findITerm CLK]] ne [clock_root [$last findITerm CLK]] || [first_stage $previous]} {
    error "chain [$port getName] ends on the first stage [$last getName] and cannot take the flop before it"
  }
  set previous_net [[$previous findITerm QN] getNet]
  set before_net [[$previous findITerm SI] getNet]
  [$last findITerm SI] disconnect
  [$last findITerm SI] connect $before_net
  [$previous findITerm SI] disconnect
  [$previous findITerm SI] connect $last_net
  $tail_entry disconnect
  $tail_entry connect $previous_net
  remove_dead_buffers $last_si
  puts "chain [$port getName]: first stage [$last getName] moved before [$previous getName]"
  incr swapped
}
puts "chain ends: $swapped first stages moved off a chain end"

write_db $::env(STAGE_OUT)
