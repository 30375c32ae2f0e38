First power comparison on the routed netlist
============================================

The first complete run of ``make check-power`` on ``build/pnr/final.v``, the
routed layout of 08:35 (67,938 instances without taps, among them 14,244 scan
flops and 14 macros), with the layout's extracted SPEF at the TT corner.

Why the workload never finished
-------------------------------

The earlier run was not slow in the simulator. It advanced at about 250
cycles a second, but the netlist stopped working at the first flash request::

  3703500 code_req_valid 1
  3782500 flash_req_valid x
  3785500 code_req_valid x
  3785500 result_tvalid x

At 3.7 us, 44,947 of the 68,781 nets at the top were X. The synthesized
netlist goes X at exactly the same time, so the clock tree and the lockup
latches are not the cause. We took the SRAM words and the unreset datapath
flops for the source at the time. The record of the four-state netlist run
(``xprop_netlist.rst``) later traced it to the configuration mirror's unreset
handshake flops, whose unknown start the gate models cannot merge, where the
RTL's ``if`` would have picked a branch.
The bench then waits out its 100,000-cycle result timeout and the 1 ms
watchdog, which at that pace takes more than an hour. We also tried a 10 ps
clock-to-Q in the cell models against races through the tree, which changed
nothing, and the simulator's two-state trial, which ran the search correctly
but took 400 s to reach 10 us.

What we changed
---------------

The workload now runs in the simulator's compiled two-state mode (Verilator's
options and semantics, random start values), as sign-off's gate simulation
does. Cells are the typical Liberty's functions, read by Yosys, with a latch
model for each ICG. The netlist passes the workload there (``BENCH PASS``,
same FIGURE lines as the RTL within a few hundred ns). Because the compiled
mode's own trace ignored the dump level and took 8 minutes, a generated module
records every net of the netlist to a VCD. The shift run stays event-driven
with the bench's own dump, because the random fill loads every scan flop.
``tools/README.rst`` names the simulators. The SAIF now leaves out tap cells,
which have no pins and which the SAIF reader refused.

Results
-------

Power at TT, with the extracted wires. Macros count at their stated figure
for one access a cycle, scaled by the window's clock, and at zero in idle.

======  =======  =======  ======  =======  ========  ========  =========  ========
Window  Span ns  clk MHz  Seq mW  Comb mW  Clock mW  Cells mW  Macros mW  Total mW
======  =======  =======  ======  =======  ========  ========  =========  ========
busy     5588.0   1000.0  17.782    2.951     7.931    28.664     23.000    51.664
idle     3600.0   1000.0   0.619    0.040     0.395     1.054      0.000     1.054
shift    2000.0     99.8   3.170    2.036     0.812     6.018      2.294     8.312
======  =======  =======  ======  =======  ========  ========  =========  ========

::

  FIGURE idle_power_pct 3.68
  power and IR workload: search (51.66 mW search, 8.31 mW shift)
  POWER PASS: idle 3.68% of full load (limit 12%), search power is the greater

Idle is 3.7% of full-load standard-cell power against the 12% limit, and
search draws six times the shift power, so the search workload stays the one
for sign-off's power and IR checks. The activity reached 291,051 pins in the
busy and idle reports (18 unannotated) and all 291,069 in shift.

Run time
--------

==================================  ===========  =============
Step                                Before       After
==================================  ===========  =============
Workload simulation                 over 31 min  about 5 min
Build of the compiled model         n/a          about 1 min
Shift simulation (side by side)     n/a          20 s
VCD to SAIF, three windows          n/a          about 1.5 min
Three power reports (side by side)  n/a          about 4.5 min
Whole ``make check-power``          no figure    12 min 9 s
==================================  ===========  =============

Most of the report time goes to the state-dependent leakage of the ASAP7
cells, which OpenSTA evaluates instance by instance. Leakage is 0.1% of the
busy power.

Failures seen
-------------

``make check-power NETLIST=build/synth/ann_engine.v`` stops at once, because
that netlist has no parasitics::

  check-power: no parasitics build/synth/ann_engine.spef (POWER_SPEF= for placement estimates)

A workload VCD cut at 60 MB (a run that died early) stops the conversion::

  vcd: window busy runs past the end of the dump at 6584.0 ns

Not checked
-----------

* The check takes about 12 minutes, well above the few minutes we aimed at.
  The recorder module and the leakage evaluation are the two costs left.
* Macro power is the stated figure, not activity. Idle takes the macros at
  zero, which holds only while their clocks are gated.
* One seed of the workload, and only the first search's busy window.
* Glitches are not counted, since both runs are zero-delay.
* In the shift window 4,464 nets (1.2%) spend some time at X, mostly behind
  the SRAM outputs, so the shift figure may be slightly low.
* Sign-off's own power run on this layout was not compared with these figures.
