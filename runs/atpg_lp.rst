Launch-off-capture pattern set of the low-power revision
=======================================================

Release 1.4 adds 361 register clock gates to the seven root gates of release 1.3. Synthesis named them
``clockgate$_N`` at the top level, and each drives 8 to 32 flops, mostly through clock buffers. Every gate's test
enable is ``scan_en``, and the 20 gates of the SRAM wrappers' observe registers take ``test_mode`` as their enable.
The pattern set was generated with the copy's rules on the revision's routed netlist
(``build/lp/build/final/final.v``, layout sha1 ``79ddf12a``).

The failure
-----------

The first run stopped at the solver check, before the first solver round:

.. code-block:: text

   353.7 s  solver check: 200 detected faults: 178 tests, 17 aborted, 5 called redundant _046650_/Y/stf
            _046666_/C/str _046683_/C/stf _046768_/C/str _048487_/C/stf
   make[1]: *** [dft/dft.mk:47: /work/main/build/lp/build/dft/patterns.txt] Error 1

Each of the five sites is an ``AND3`` whose output is the ``ENA`` of one register clock gate and nothing else
(``clockgate$_6``, ``$_18``, ``$_32``, ``$_99`` and ``$_285``). The first fault sits on the enable net itself, the
other four on an input of the ``AND3``.

Cause
-----

Simulation and the solver model the gate alike. ``GCLK`` is ``CLK & (ENA | SE)``, the enable ``ENA | SE`` is a
net of its own, and a flop behind the gate takes its next state only when every enable on its clock path is 1 in
the frame before the edge. Both read that enable as an input of the flop's capture, so a fault on it makes the
flops hold where they should load, or the reverse.

The fault list did not. Its fan-out of a net followed combinational gates and stopped at the data inputs of a
capture, so an enable input of a capture added no clock. A net that reaches only a gate's ``ENA`` therefore had
no clock in its fan-out: it counted as io (``ND-io`` when not detected), and its set of capture clocks with flops
on both sides was empty. The solver tries only the clocks of that set, and with none it returned "redundant"
without building a problem. The solver check picks detected faults of the ``clk`` logic, and an enable fault
with only ``clk`` flops in its fan-in counts there, so the check called five of them redundant. Release 1.3 had
the same gap, but its root gates' enables come from a handful of nets, and no such fault fell in the check's
sample.

The same gap kept undetected enable faults from the solver, which targets no io fault. Graded with the new
pattern set, 182 undetected transition faults of the revision move from ``ND-io`` to ``ND`` with the fix.

Fix
---

In ``dft/src/faults.cpp`` an enable input of a capture now counts in the fan-out as a data input does, with the
flop's clock. The faults on enable logic get their capture clock and their group from the gated flops, are no
longer io, and are solver targets. Simulation and both encodings are unchanged.

The case ``tests/cases/loc_clock_gate`` has one ``ICGx1`` in front of two scan flops, with its enable an ``AND2``
of two ``clk`` flops. Its README works the tests of the eight enable transition faults by hand: seven are
testable and ``enable_gate/A stf`` is redundant, since f is loaded as the inverse of e. ``make atpg-clock-gate``
runs the generator on it with the solver check after the random patterns, and again with the solver alone.

==============================================  ===========================================  ==========================
Run of ``make atpg-clock-gate``                 Program before the fix                       With the fix
==============================================  ===========================================  ==========================
Random patterns and solver check                ``1 called redundant enable_gate/Y/str``,    0 called redundant, exit 0
                                                exit 1
Solver alone, enable transition faults          7 DT (by fills), ``enable_gate/A stf``       7 DT,
                                                ``ND-io``                                    ``enable_gate/A stf``
                                                                                             ``UT-redundant``
==============================================  ===========================================  ==========================

The program before the fix was run through the same target with ``DFT_BIN`` pointing at a build of the old
sources, and it stopped on the first run.

Pattern set
-----------

``make`` of the copy's ``build/lp/build/dft/patterns.txt`` at 4 threads took 37 minutes (release 1.3's at 8 threads
took 24). The solver check passed with 183 tests, 17 aborted and none called redundant. Every solver round
reported 0 tests not confirmed.

====================================  ==========================  ==========================
Figure                                Release 1.3                 Release 1.4
====================================  ==========================  ==========================
Transition faults, uncollapsed        578,846                     458,410
Transition test coverage, ``clk``     89.05%                      85.31% (aim 85%)
Transition test coverage, ``pclk``    73.78%                      75.49%
Transition test coverage, block       88.80%                      85.10%
Stuck-at test coverage, block         95.90%                      94.68%
Patterns (flush, clk, pclk)           2,912 (1, 2,828, 83)        2,863 (1, 2,769, 93)
Tester time at 100 MHz shift          26.04 ms                    25.60 ms
Solver targets, aborted               6,511, 1,468                6,499, 1,623
Random phase, transition TC           73.08%                      68.57%
====================================  ==========================  ==========================

Transition faults by class in release 1.4:

=================  ========  ======  ======  ========
Class              clk       pclk    other   total
=================  ========  ======  ======  ========
``DT``             264,356   4,907   0       269,263
``ND``             32,584    683     0       33,267
``ND-io``          12,924    910     56      13,890
``UT-clock``       30,418    0       1,824   32,242
``UT-scan``        45,534    642     31,324  77,500
``UT-tied``        4,806     66      738     5,610
``UT-tap``         106       0       1,330   1,436
``UT-crossing``    316       628     72      1,016
``UT-redundant``   23,540    646     0       24,186
=================  ========  ======  ======  ========

The ``clk`` aim is met by 0.31 points. The random patterns reach 4.5 points less than in release 1.3, most likely
because a register behind a gate captures only when a random load opens its gate, and the solver rounds make up
most of it. This was not traced further.

Faults on the gates' ``ENA`` pins:

=======================  ===========  ===========  ======  =============  ===========  ==========
Gates                    Transition   Transition   ND      UT-redundant   UT-tied      Stuck-at
                         faults       DT                                               DT
=======================  ===========  ===========  ======  =============  ===========  ==========
361 register gates       722          643          33      6              40           702 of 722
7 root gates             14           8            6       0              0            14 of 14
=======================  ===========  ===========  ======  =============  ===========  ==========

The 40 tied transition faults and the 20 tied stuck-at-1 faults are those of the 20 observe register gates,
whose ``ENA`` is ``test_mode`` and held at 1. Before the fix the 39 undetected ``ENA`` transition faults (33 and 6)
and the six of the root gates were ``ND-io``.

Checks on the set
-----------------

``atpg-sim`` compared 128,232 unload bits of nine patterns on the routed netlist without delays, with no
mismatch (``PATTERN SIM PASS``). ``stil-check`` read the STIL view (sha1 ``ad6a63db``) back with 2,863 patterns,
2,554,687 vectors and 40,784,553 strobed bits, with the ``clk`` launch to capture at 0.937 ns (``STIL PASS``).

``check-capture`` simulated the flush, ``clk`` patterns 1, 941, 1,863 and 2,786 and ``pclk`` patterns 790 and
2,862 on the routed netlist, with the interval of the STIL. The simulator read both SDF files whole (56,715 cells,
173,526 wires, 609,637 timing checks).

======  ===============  ========  ========  ==========  ==========  ========
Run     Delays           Interval  Compared  Mismatched  Violations  Time (s)
======  ===============  ========  ========  ==========  ==========  ========
zero    none             937 ps    99,726    0           checks off  7
ss      SS, max          937 ps    99,726    0           0           341
ff      FF, min          937 ps    99,726    0           0           337
======  ===============  ========  ========  ==========  ==========  ========

``capture-margin`` shortened the interval at SS from 937 ps on the flush and four ``clk`` patterns (71,230 bits).
Every bit matches down to 777 ps, and at 767 ps four bits mismatch, the first in pattern 1, chain 0, unload bit
457. Release 1.3's signed layout matched down to 817 ps, so the sampled paths keep 160 ps at 937 ps against
120 ps. Which flops fail at 767 ps was not traced.

Release 1.3
-----------

The self-tests passed with the fixed program: ``atpg-selftest`` matched the 264 faults of ``loc_small``,
``atpg-selftest-bad`` failed on both bad inputs as it must, and ``atpg-clock-mix`` gave the same ``faults.txt`` and
``patterns.txt`` as the program before the fix. Graded with release 1.3's pattern set, the fixed program changes
the class of ten transition faults, all from ``ND-io`` to ``ND``: the ``ENA stf`` of the seven root gates,
``u_clock_ctrl.bist_enable$_DFF_P_/QN str`` and two faults of ``_073425_``. Every ``DT`` and the coverage stay the same.

Release 1.3's set can still change when it is generated again, because these faults become solver targets. The
targets are taken in a fixed hashed order, and ``_073425_/A str`` lies at place 6,334 of the 107,356 faults left
after the random patterns, inside the part of the order that the sample of 6,144 reaches. Its round then gets one
more target, and the rounds after it differ. Release 1.3's set was not regenerated, so the size of the change is
not known. It should be small, since one target of 6,511 is added.

Not checked
-----------

* Release 1.3's set was not regenerated with the fixed program.
* The solver still calls a fault redundant when no clock has flops on both of its sides. A net that reaches flops
  only through an asynchronous clear or preset would meet the same gap. No such fault was seen in either check.
* 17 of the 200 faults of the solver check were aborted at its limit, against 1 in release 1.3. They were not
  traced.
