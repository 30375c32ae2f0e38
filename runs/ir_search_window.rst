Static IR drop at the sustained search power
============================================

Until now the sign-off's ``[power]`` table had no window, so its power was the
average over the whole workload run, intake and the idle stretch included:
35.4 mW, against about 51.7 mW for sustained search in our own comparison. The
drop was therefore judged at about two thirds of the power that the IR rule
names. The window is now the sustained search, from the run's own
``busy_start_ns`` to ``busy_end_ns`` (3,788 to 9,160 ns of the sign-off's
``test=workload`` run).

Power in the window
-------------------

Sign-off's ``power`` check on the layout of flow commit ``bc342c4`` (before
the grid change below), at TT with extracted parasitics::

  PASS  power        5 of 5 items passed
        total: 50.78 mW on the run test=workload, mode func, corner TT
        note: activity is counted from 3788 to 9160 ns of the run's 17741

==========================  ===============  ==========================
Part                        Sign-off (mW)    Own comparison (mW)
==========================  ===============  ==========================
Sequential                  17.16            see below
Combinational               3.05
Clock                       7.48
Cells                       27.69            28.7 (``power_first.rst``)
Macros                      23.09            23.0
Total                       50.78            51.7
==========================  ===============  ==========================

Both take the same window, the TT corner, extracted parasitics and each macro
at its stated figure for one access a cycle. The own figure in this table is
from the layout before the bump mesh (``power_first.rst``). The comparison on
the final layout is in the whole sign-off record. The 0.09 mW on the macros
is the leakage that sign-off still reads from their timing views.

Drop and its cause
------------------

At the search power the ``VSS`` rail failed::

  fail drop/VSS: 2.612 % (at most 2.4), 18.3 mV at clkmacro_buf7290 (23.112, 91.8)
  pass drop/VDD: 1.477 % (at most 2.4), 10.3 mV at clkbuf_2_2__f__014937_ (113.13, 112.59)

The worst cells sit in the channel between the two west macro columns, below
the Bloom pair, where the filter logic and the macro clock buffers are dense.
The nearest ``VSS`` bump is only 6 um away, so the drop is not in the mesh.
Along the worst row the cells read 18.3 mV and the cells over the channel's
one ``VSS`` M5 strap (x = 27.81 um) 13.4 mV, so about 5 mV is in the M1 and M2
rails and the rest in the climb from M5 to the mesh. A channel of 10.8 um
holds one 0.12 um M5 strap of each rail, which ran up to 10.8 um to the next
M6 strap of its rail, and the M6 straps up to 21.6 um to the next M7 strap.

Two fixes were tried, each through the whole flow and the sign-off's ``power``,
``ir``, ``slack`` and ``electrical`` checks:

======================  ===========  ===========  ==============  =============  =====================
Grid                    ``VDD``      ``VSS``      Setup (ps, SS)  Hold (ps, FF)  Electrical
======================  ===========  ===========  ==============  =============  =====================
M5 5.4, M6 10.8,        1.48%        **2.61%**    +24.7           +8.8           pass
M7 21.6 um (before)
M5 at 2.7 um            1.21%        1.49%        +10.7           +7.7           **11 pins over slew**
M6 5.4, M7 10.8 um      1.32%        1.32%        +11.5           +9.5           pass
======================  ===========  ===========  ==============  =============  =====================

Halving the M5 pitch added via stacks through M3 and M4 on every row, and the
detours left 11 repair buffers 16 ps over the 320 ps slew limit at SS. Halving
the M6 and M7 pitches shortens both climbs and keeps M1 to M4 as they were,
so the flow now uses M6 at 5.4 um and M7 at 10.8 um. Its ``grid`` check
passes, and the router reports no violation. The routed layout is
bit-identical to the trial's. Setup slack fell from +24.7 to +11.5 ps, because
the extra straps take M6 and M7 tracks from the long nets.

The sign-off's ``drc``, ``routing`` and ``grid`` checks pass on the new grid
(the deck ran on 63 of the die's 315 windows, as sign-off draws them). LVS on
it is left to the whole sign-off run.

Own comparison on the final layout
----------------------------------

``make check-power`` on the routed layout with the new grid::

  window   span ns  clk MHz   seq mW  comb mW  clock mW  cells mW  macros mW  total mW
  busy      5588.0   1000.0   17.760    3.000     7.467    28.228     23.000    51.228
  idle      3600.0   1000.0    0.619    0.045     0.451     1.116      0.000     1.116
  shift     2000.0     99.8    3.170    2.073     0.766     6.008      2.294     8.302

Sign-off reads 50.6 mW over its window of this layout, 0.6 mW less. Both
count from ``busy_start_ns`` at 3,788 ns, but the search in our compiled
two-state run ends at 9,376 ns against 9,160 ns in sign-off's (and 9,190 ns
in the event-driven RTL run). The start values of the design do not move it:
within one simulator the end is the same from zeros, ones and random starts.
The testbench does. Its flash, code and result processes draw from one shared
random stream at the same clock edge, in an order that the language leaves
open, and Verilator also evaluates the untaken arm of two ``?:`` that draw
from it. Each simulator therefore gives the flash records other latencies.
The results cannot change, because records, codes and the expected order come
from the graph and the reference model, but the power window does. The
sequential power is 3% higher over our longer window, and the rest agrees
within 1%. A bench with one stream for each process and the draws moved out
of ``?:`` gave 9,311 ns in all three simulators on the RTL, but it changes
the traffic of every run and was not taken into this sign-off.
