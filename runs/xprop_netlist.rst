Unknowns in the four-state netlist run of the workload
=======================================================

The workload (``+test=workload``) on the synthesized netlist and on the routed
``final.v``, run event-driven in four states with the kit's cell models without
timing and the macro models of ``models/``, drives ``flash_req_valid`` unknown
at 3782.5 ns, the first flash request, and then waits out its timeouts. The same
netlists pass the workload in the simulator's compiled two-state mode. The
question was whether an unreset register or an unwritten SRAM word really
reaches the search control, or whether the gate models only lose a value that
the logic determines.

It is the gate models. The unknown starts in the handshake flops of the
configuration mirror (``cdc_mirror_tx`` and ``cdc_mirror_rx``), not in an SRAM
word or a datapath flop, and in every start state the mirror delivers the same
configuration, one ``pclk`` cycle earlier or later. No RTL change follows.

How it was traced
-----------------

``tb/xprop_gate_tb.sv`` wraps the bench. It watches the nine control outputs
from the release of the netlist's resets and ends with ``XPROP PASS`` or
``XPROP FAIL``. It prints the start state of the mirror flops and the time of
each mirror's first request, and it can set the mirror flops' start value
(``+mirror_start=0`` or ``1``) or hold the netlist's resets longer
(``+presetn_low_ns``, ``+rst_n_low_ns``). ``scripts/xprop_trace.py`` reads the
flat netlist, the cell models and a VCD of the run. It follows an unknown net
back to the input that went unknown last, gate by gate and register by
register, and lists the registers of a unit that lose a known value. From
``flash_req_valid`` it gives, of the register steps::

  3782.500 ns  register    _014075_           DFFHQNx1_ASAP7_75t_L     u_fetch.u_request_skid.out_valid$_DFFE_PP_  CLK=0 D=x
  3781.500 ns  register    _013802_           DFFHQNx1_ASAP7_75t_R     u_search_ctrl.state[1]$_DFFE_PP_  CLK=0 D=x
  3780.500 ns  register    _013970_           DFFHQNx1_ASAP7_75t_R     u_candidate_list.select_found$_DFF_P_  CLK=0 D=x
     0.000 ns  never known _014196_           DFFHQNx1_ASAP7_75t_R     u_candidate_list.choice_found$_DFFE_PP_

``choice_found`` loads ``|eligible`` at the first select, and entry 0, the only
valid one, is eligible when ``0 < select_limit``. The first search-control
registers to lose a known value are ``u_search_ctrl.beam_width``,
``select_limit`` and ``rounds_left``, all at 3698.5 ns, when the search starts
and samples ``config_core`` (``u_config_rx.data_out``). That has been unknown
since 25.5 ns.

=========  =====================================  ===================================
Time (ns)  Register                               Why it is unknown
=========  =====================================  ===================================
25.5       ``u_config_rx.data_out[26:0]``         capture with both handshake inputs
                                                  unknown (cell 1 below)
46.3       ``u_config_tx.request``                its load sees the receiver's
                                                  unknown start value through the
                                                  ``ack`` synchronizer
56.3       ``u_config_tx.held_data[26:0]``        still unknown, its enable was
                                                  unknown at both edges (cell 2)
3698.5     ``u_search_ctrl.select_limit``,        search start samples the
           ``beam_width``, ``rounds_left``        configuration
3779.5     ``u_candidate_list.choice_found``      first select, ``0 < select_limit``
3780.5     ``u_candidate_list.select_found``      
3781.5     ``u_search_ctrl.state``                
3782.5     ``u_fetch.u_request_skid.out_valid``   ``flash_req_valid``
=========  =====================================  ===================================

Why the value is known in every start
-------------------------------------

The mirror's synchronizer flops and the receiver's ``ack`` have no reset, and
at power-up the ``clk`` domain leaves reset at 24.5 ns, before the APB reset
clears the request at 26.3 ns. Two cells then lose a value that the logic
determines (instance names as in both netlists, bit 2 of the 27):

1. ``_090254_`` (AND3x1) forms ``capture = request_seen && !ack``. The ``ack``
   flop is ``request_seen`` one cycle later, and the request has held one value
   since 16.3 ns, so both inputs carry the same unknown and ``capture`` is 0 in
   every start. The cell gives X, and the enable mux of ``data_out``
   (``_090282_``, AO221x1) loads X at the 25.5 ns edge.
2. In the sender, ``load = !request && !ack_seen``. At 46.3 ns ``ack_seen``
   holds the receiver's ``ack`` as sampled at 26.3 ns, which is the unknown start
   value of the request. If it was 0, the request rises and ``held_data`` loads
   at 46.3 ns, and if it was 1, both happen at 56.3 ns. The enable mux of
   ``held_data`` (``_076241_``, AO32x1, select from ``_076237_``, AND2x2) sees an
   unknown select at both edges with ``held_data`` unknown against a known
   ``data_in``, so ``held_data`` is never loaded. The unknown phase then goes
   round the four-phase loop, one ``pclk`` cycle wide (the request reads 0, x, 1,
   x, 0 at 26.3, 46.3, 56.3, 76.3 and 86.3 ns), so no later load or capture has a
   known enable either.

The status mirror (core to APB) has the same pattern in the other direction. It
does not touch the search, but it leaves the counters and ``STATUS.BUSY``
unknown at the APB reads after the workload. A probe of ``u_config_tx.request``
in the RTL runs shows both histories there too. In four states the RTL's ``if``
takes the late branch (first configuration request at 56.3 ns), and from
two-state starts of 0, 1 and random it takes the early one (46.3 ns). The
bench's lines are the same in every case.

Runs
----

Every run below is the workload, on both netlists with the same outcome. The
netlist rows are four-state unless they say otherwise, and the SRAM words start
unknown in all of them. The two reset rows hold the netlist's own resets low
to the times given, so their search starts and ends later. "Searches as RTL"
means the same search, figure and interval lines as the four-state RTL run.

========================================  =============  ==============  ===================================
Run                                       First config   Control         Bench
                                          request (ns)   outputs
========================================  =============  ==============  ===================================
RTL, four states                          56.3           known           pass
RTL, two states from 0, 1, random (3)     46.3           known           pass, same lines
Netlist, all unknown                      x, then 56.3   x at 3782.5 ns  stopped at the first x
Netlist, mirror flops start at 0          46.3           known           searches as RTL, 3 misses at 3.5 ns
Netlist, mirror flops start at 1          56.3           known           searches as RTL, 3 misses at 3.5 ns
Netlist, every flop 0, 1 or random (3)    46.3           known           pass, searches as RTL
Netlist, presetn to 30, rst_n to 45 ns    56.3           known           same searches, 3 misses at 3.5 ns
Netlist, presetn to 20, rst_n to 30 ns    x, then 56.3   x at 3782.5 ns  stopped at the first x
Netlist, two states, 10 starts            46.3 (6 of     known           pass
                                          10), 56.3 (4)
========================================  =============  ==============  ===================================

The two-state runs took both phases of both mirrors (the status request first
rose at 25.5 ns in five starts and at 28.5 ns in five), and every one passed
with 0 misses on each netlist, so sign-off's gate simulation from random starts
covers the paths that the four-state run cannot merge. Once the mirror flops
start at a known value, the four-state run keeps every control output known to
the end (``XPROP PASS``) with the same searches as the RTL, whether the other
flops and every SRAM word are unknown or not::

  XPROP mirrors start at 1
  MISS cycle 3 (3500): result_tvalid not 0 in reset
  MISS cycle 3 (3500): flash_req_valid not 0 in reset
  MISS cycle 3 (3500): code_req_valid not 0 in reset
  XPROP status request first rises at 48.5 ns
  XPROP configuration request first rises at 56.3 ns
  search entry 01000007 W 8 L 48 max_rounds 6: 6 rounds, 2624 tested, 2126 scored, 41 re-ranked
  FIGURE busy_end_ns 9190.0
  ...
  XPROP PASS

This corrects the first power comparison's record (Why the workload never
finished), which blamed the SRAM words and the unreset datapath flops. The
workload's activity still comes from the compiled two-state run.

The power-up port checks
------------------------

The three misses at 3.5 ns (``result_tvalid``, ``flash_req_valid`` and
``code_req_valid`` not 0 in reset) have a cause of their own. The root clock
gates' enable latches start unknown, so the gated clocks carry unknown pulses at
0.5, 1.5 and 2.5 ns, and the valid flops of the fetch, scorer and re-rank ports
take their reset at the first clean gated edge, 3.5 ns, the same edge at which
the bench first checks them. They vanish in every run that starts the flops at
known values. A start with the engine enable at 0, no wake term set and a valid
flop at 1 would show the same miss in two states. None of the starts above was
one, and the partners share ``rst_n`` at chip level.

Not checked
-----------

Only ``+test=workload`` was run, without timing. Power-up orders other than the
bench's were not examined, in particular whether a receiver already out of
reset can capture a request that the sender has not yet cleared. The three
misses at 3.5 ns were not reproduced in two states. The two-state runs end the
first search at 9376 ns against 9190 ns in the four-state runs, on the RTL as
well. That comes from the testbench's shared random stream, whose draws each
simulator orders differently, as the record of the search-power IR drop
explains.
