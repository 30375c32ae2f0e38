First whole sign-off
====================

The first whole sign-off run read the routed layout of flow commit
``ee5298e`` (RTL of ``94479de``), with the configuration of commit
``e108d29``. It ran for about 50 minutes up to the mutants, when it was
stopped for the next layout, so the ``clocks``, ``sdc``, ``constrained``,
``exceptions``, ``goals`` and ``record`` checks gave no verdict in this run.
Every other check ran::

  PASS  slack        78 of 78 items passed
  PASS  electrical   25 of 25 items passed
  PASS  equiv        6 of 6 items passed
  PASS  rtl          7 of 7 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  lvs          7 of 7 items passed
  PASS  routing      6 of 6 items passed
  PASS  power        5 of 5 items passed
  OPEN  structure    3 of 6 items passed
  OPEN  crossings    16 of 20 items passed
  OPEN  ir           0 of 2 items passed
  FAIL  drc          3 of 4 items passed
  FAIL  mutants      1 of 2 items passed

The timing-only run before it, on the layout of ``75ba8a8``, had failed 25
slew items on the scan enable pins of upsized root clock gates, 386 ports
without a buffer, and hold in shift (-61 ps, pclk against clk into a status
synchronizer) and in capture and mbist (-10 ps at FF into a table SRAM's write
enable). Those three were mended in the flow (``ee5298e``) and all passed
here.

Causes and fixes
----------------

``drc``: the kit's deck found 164 V1.S.2 markers (V1 corner to corner under
23 nm, both with M2 end-caps) in the 63 windows it ran. All 82 pairs lie inside
``FAx1`` cells, whose output pins put two V1 cuts diagonally close. The
router's rules do not hold this spacing, so the full adder is now barred in
synthesis (``4d8f3c5`` and before). The layout without it has no ``FAx1``
left, and 58,476 cells against 58,106.

``ir``: no drop was computed, because the bump centres lay between the M9
straps. The source generator now puts each rail's bumps over its own straps.

``structure`` and ``crossings``: the two lockup latches, the 29 request bits
that the format fixes at zero, the 18 APB address and write-data bits that
whole-word registers never decode, and one chain that ends on an APB
read-data register are now listed with their reasons.

``mutants``: 23 of 30 caught over all modules (85% needed), 16 of 20 in
control. Two survivors showed real gaps. A 2-bit error count could wrap on
four events between two status snapshots and hide them, so error events are
now pending bits that a snapshot clears; the bench now sends four errors in a
row. And no run made a comparator or fail bit of the BIST see a fault, so the
macro models take a stuck bit at a given time and the mbist run checks that
all 14 macros are flagged. A long search with list size 20 answers a mutant of
the selection limit. Rerun alone on the new RTL and bench (run ``mut1``):

===================  ======  =====
Draw                 Before  After
===================  ======  =====
All modules (of 30)  23      26
Control (of 20)      16      16
===================  ======  =====

The survivors left are a constant in the BIST's clear state, a status bit at
the top of the re-rank counter, the BIST reset term of its clock gate enable
and an unneeded reset term in the fetch unit.
