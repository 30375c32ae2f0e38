Launch-off-capture pattern set of the 1066 MHz grade
====================================================

The 1066 MHz grade runs ``clk`` at 937.5 ps in the capture mode, so its launch-off-capture patterns launch and
capture 937 ps apart, the whole picosecond below the period. Shift, ``pclk`` and the capture procedure are
otherwise those of release 1.2. The pattern set was regenerated on the grade's development layout
(``build/g1066/dev_layout``, timing met at the router's estimates, not signed off), written as STIL, read back
and simulated with the SDF of that layout. Every figure below comes from that layout. The signed layout needs
the same run again.

The interval
------------

The grade's make has ``CLK_PERIOD_PS=937.5`` in its environment. ``tools/capture.mk`` derives
``CLK_INTERVAL_PS`` from it (937, or 1000 without it), and ``dft/dft.mk`` then writes a copy of
``dft/ann_engine.test`` with ``clock clk 0.937`` into the build folder. The generator, the STIL writer and the
zero-delay sample read the copy, the read-back expects 937 ps (``stil_read.py --clk-interval-ps``), and the margin
sweep starts there. Without ``CLK_PERIOD_PS`` every command is that of release 1.2, with the test file as it is
and 1000 ps. A dry run of the default targets before and after the change differs only by the read-back's new
option at its default value. The ``pclk`` procedure is unchanged. The coverage report printed the interval
with one decimal (0.9 ns) and now gives 0.937 ns, while 1.0 and 10.0 ns print as before.

What was run
------------

.. code-block:: text

   make grade-own-checks GRADE_FINAL=build/g1066/dev_layout GRADE_PNR=build/g1066/dev_layout \
     GRADE_OWN_CHECKS="check-atpg atpg-selftest atpg-sim check-capture capture-margin" -k \
     DFT_THREADS=5 CAPTURE_THREADS=2
   make grade-own-checks ... GRADE_OWN_CHECKS="stil-check"
   make grade-own-checks ... GRADE_OWN_CHECKS="atpg-clock-mix" DFT_THREADS=1

The SDF of the three corners was already in ``build/g1066/build/handoff/``. The generator ran at 5 threads (26
minutes), because the run was held to 6 threads in all. A later hand-off run in the same build folder generated
the set again at 8 threads, and its STIL has the same sha1 (``ef2d966d``), so the set does not depend on the
thread count here. All the own checks of the list passed.

Pattern set
-----------

==================================  ====================  ============================
Figure                              Release 1.2           1066 MHz grade (dev. layout)
==================================  ====================  ============================
``clk`` interval                    1000 ps               937 ps
Faults of each kind, uncollapsed    579,674               577,820
Shift length                        893                   891
Transition test coverage, ``clk``   88.48%                89.30% (aim 85%)
Transition test coverage, ``pclk``  74.02%                72.06%
Transition test coverage, block     88.25%                89.01%
Transition fault coverage, block    66.75%                67.03%
Stuck-at test coverage, block       95.31%                95.92%
Proven redundant (transition)       33,572                35,288
Patterns (flush, clk, pclk)         2,711 (1, 2,618, 92)  3,052 (1, 2,965, 86)
Tester time at 100 MHz shift        24.3 ms               27.3 ms
Solver targets, aborted             6,515, 1,676          6,494, 1,456
Solver tests not confirmed          1                     0
==================================  ====================  ============================

The grade's netlist is a new synthesis and layout, so the two sets share no pattern, and the 341 extra
patterns come with 391 more detected transition faults and fewer aborted targets. The local proof finds 32,770
redundant transition faults against 31,051, as the new synthesis ties more cell pins to a shared net.
``atpg-selftest`` matched the 264 faults of the hand-worked case, and ``atpg-sim`` compared 128,227 unload bits
of nine patterns without delays, with no mismatch.

STIL and timed capture
----------------------

``stil-check`` read the STIL view (91 MB) back against the netlist and the pattern file::

  stil_read: 3052 patterns (1 flush, 2965 clk, 86 pclk), 2723275 vectors, 43476849 strobed bits
  stil_read: clk capture: scan_en falls 5 ns and the launch comes 10 ns after the last shift edge, launch to capture 0.937 ns
  STIL PASS

``check-capture`` simulated the flush, ``clk`` patterns 1, 989, 1,994 and 2,982 and ``pclk`` patterns 1,080 and
3,051 on the routed netlist, with the interval of the STIL:

======  ===============  ========  ========  ==========  ==========  ========
Run     Delays           Interval  Compared  Mismatched  Violations  Time (s)
======  ===============  ========  ========  ==========  ==========  ========
zero    none             937 ps    99,726    0           checks off  14
ss      SS, max          937 ps    99,726    0           0           420
ff      FF, min          937 ps    99,726    0           0           408
======  ===============  ========  ========  ==========  ==========  ========

The simulator read both SDF files whole (67,796 cells, 222,158 wires, 602,063 timing checks).

``capture-margin`` shortened the interval at SS from 937 ps on the flush and four ``clk`` patterns (71,230
bits). Every bit matches down to 887 ps, and at 877 ps four bits of pattern 1,994 go to X, after 8 setup
violations on four flops of the observe register of the ``u_table_0`` wrapper (``observe[17]``, ``[18]``,
``[28]`` and ``[31]``). Release 1.2's first failure was at 780 ps, in the same kind of register of ``u_table_1``.
The sampled paths therefore have 50 ps left at 937 ps, against 210 ps at 1.0 ns in release 1.2, on a layout that
is not signed off and an SDF without OCV derate or clock uncertainty.

The test that fault simulation did not confirm
----------------------------------------------

Release 1.2's run reported one solver test that fault simulation did not confirm, in its last ``clk`` round.
The targets are taken in a fixed hashed order, and a fault that stays undetected is targeted when its turn
comes, so the first 1,677 undetected ``clk`` faults of that order are the targets that ended undetected (1,676
aborted and the one not confirmed). 188 faults of the ``clk`` logic have ``pclk`` as their only clock with flops on
both sides, since their fan-out reaches a ``clk`` flop but only ``pclk`` flops feed them. Three of them lie in that
part of the order and were still undetected after the random patterns (a run of the random phase alone shows
it). Two were proven redundant. The third is ``u_cut_rx.ack$_DFF_P_/QN`` slow-to-fall, the acknowledge flop of the
result-cut crossing, at place 1,600 of the 1,677, so in the last round. The solver finds a ``pclk`` test for it.

The round simulated its fills in batches of 64 that took the clock of their first pattern. That was a ``clk``
pattern, so the ``pclk`` test was graded as a ``clk`` capture, which cannot detect the fault. This is a fault of
the generator, and the fills of a round are now graded in groups of one clock, split where the clock changes.
With one clock in a round the groups are those of before. The new case ``tests/cases/loc_clocks`` holds a net of
the ``clk`` logic that only a ``pclk`` capture tests, and ``make atpg-clock-mix`` generates its patterns. The program
before the change left 6 tests unconfirmed there and stopped on its own compaction check (``COMPACTION CHECK
FAIL``). With the change all 44 tests are confirmed and ``x_gate/Y`` is detected.

The grade's set is the same with either program. Every round reported 0 tests not confirmed, and the only fault
of that kind still undetected at its turn, ``_079643_/B2`` slow-to-rise, was aborted. The acknowledge fault
was not in the grade's sample and stays not detected.

Release 1.1's set (``build/pnr``) does not change either. The one fault of that kind still undetected at its turn
(``_065753_/A`` slow-to-rise) was proven redundant, so every round there had ``clk`` tests only. Release 1.2's set
will change when it is generated again, because that round's ``pclk`` fills are then graded as ``pclk`` and the
acknowledge fault is detected, which was not run.

Not checked
-----------

* All figures come from the development layout. The signed layout needs the pattern set, the STIL, the capture
  and the margin again.
* The margin of 50 ps is that of the sampled observe paths, and the static slack of the ``u_table_0`` observe path
  in the capture mode was not compared with it.
* Release 1.2's set was not regenerated with the corrected generator. Release 1.1's was not regenerated
  either, and its sha1 should be compared once with ``cf334d8c`` by ``make atpg``.
* The TT SDF and the ``pclk`` captures below 10 ns were not simulated, as in release 1.2.

On the signed layout
--------------------

The figures above come from a development layout of the grade. ``make signoff``
regenerated the set on the signed layout (clean clone of commit ``52d2d6b``):
``clk`` transition test coverage 89.05% (block 88.80%, ``pclk`` 73.78%),
stuck-at 95.90%, 2,912 patterns (1 flush, 2,828 ``clk``, 83 ``pclk``), 26.0 ms
at 100 MHz shift, 6,511 targets, 1,468 aborted, 0 tests not confirmed. The
zero-delay run compared 128,222 bits, and the timed capture 99,720 bits each at
zero delay, SS (937 ps) and FF, with no mismatch. Every bit matches at SS down
to 817 ps; at 807 ps one bit of 71,224 fails (pattern 961, chain 12).

