=================
Integration notes
=================

``ann_engine`` goes into the controller as a hard macro, placed and routed on its own with its power grid, clock
tree and scan chains inside. The chip connects its signal pins on the four edges, feeds its two supplies from bumps
above it and runs its three clocks. What is seen at each port and register is specified in Interface, sections
Ports to Resets, and these notes give what the chip must provide around the block.

Figures come from the routed layout of the frozen RTL (``CAND_DEPTH`` 48) with the final power grid, as the run
record of the release sign-off describes, unless another record is named. Every figure that rests on the
SRAM macros is an estimate, because the platform gives their timing at the typical corner only and their power is
a stated figure.

The notes describe the 1.0 GHz grade. The 1066 MHz grade (release 1.3) is the same block with a faster ``clk``,
and section Speed grade 1066 MHz gives what differs for the chip. Its low-power revision (release 1.4) is in
section Low-power revision.


Outline and pins
================

The block is a rectangle of 208.170 x 140.400 um (29,227 um\ :sup:`2`) with its origin at the lower left corner.
The core sits 2.16 um inside the outline on every side. The block uses M1 to M7 for its signals and M8 and M9 for a
power mesh over its whole area, so chip signals are routed around it and not across.

All 814 signal pins lie on the outline, at these positions in the routed layout:

=====  =====  =======================================  ====  ==============================================
Edge   Layer  Interfaces                               Pins  Span (um)
=====  =====  =======================================  ====  ==============================================
West   M4     Flash request and return                 328   y = 3.5 to 85.1
North  M5     DRAM code port                           164   x = 84.3 to 146.8
East   M4     Query and result streams                 198   y = 40.5 to 91.4
South  M5     APB, TAP, scan, test, clocks and resets  124   x = 2.2 to 206.0 (``clk`` at 104.1, ``pclk`` at
                                                             68.9, ``tck`` at 116.7)
=====  =====  =======================================  ====  ==============================================

Every port is registered close to its pin, and the chip's own port registers should sit close to the block edge as
well.


Clocks
======

``clk`` runs at 1.0 GHz and is the CK of the buffer DRAM's LPDDR5-8000 interface. ``pclk`` (100 MHz) and ``tck``
(25 MHz) are asynchronous to it and to each other. Every crossing between them is synchronized inside the block, so
the chip needs no phase relation between the three. In scan shift ``clk`` and ``pclk`` must come from one tester
clock at 100 MHz, because the chains pass between the two domains.

``clk`` has a tree of its own from the south-centre pin to a root near the middle of the block, so the chip sees the
``clk`` pin as one sink with the insertion delay below. The controller fabric should clock its flops at the far end
of each ``clk`` port at the block's mean register arrival. Port budgets are counted from that mean, so each side
then gets exactly its budget.

====================================================  ===============  =====================
At SS (0.63 V, 100 C), func mode                      Value            Source
====================================================  ===============  =====================
``clk`` insertion delay, latest sink (limit 350 ps)   260.7 ps         clock report
``clk`` earliest and mean sink arrival                216.0, 228.4 ps  clock report
``clk`` skew (limit 80 ps)                            44.6 ps          clock report
Mean register arrival of ``clk``, ``pclk``, ``tck``   211, 75, 87 ps   release sign-off
====================================================  ===============  =====================

The clock report (``make clock_report``) takes the late arrival with extracted parasitics over 13,950 flops and the
18 macro clock pins of ``clk``. Its latest sink is a macro clock pin, whose load comes from the typical-only macro
view, so that figure is an estimate. Sign-off takes the arrival midway between early and late, over the registers
only.


Port budgets
============

Budgets are the input and output delays left outside the block, counted from the mean register arrival of the port's
clock, with a minimum delay of 0. Every input is assumed driven by a ``BUFx4_ASAP7_75t_R`` and every output loaded
by 4 fF, which stands for the receiving register's pin and about 20 um of wire. A longer wire or a weaker driver
comes out of the chip's side of the budget. Interface, section Ports, gives the budget of each port.

========================================  ======  ========================================================
Ports                                     Budget  Modes
========================================  ======  ========================================================
``flash_*``                               550 ps  func, capture and mbist, and shift at its 10 ns clock
``code_*``                                400 ps  as above
``query_*``, ``result_*``                 500 ps  as above
``apb_*``                                 5 ns    every mode, on ``pclk``
``tap_tms``, ``tap_tdi``, ``tap_tdo``     20 ns   every mode, on ``tck``, ``tap_tdo`` from the falling edge
``scan_in``, ``scan_en``, ``scan_out``    5 ns    shift, against the 10 ns tester clock
``scan_out``                              500 ps  func, capture and mbist, where it carries a chain's last flop
``rst_n``, ``presetn``                    5 ns    shift, where the tester drives them (asynchronous otherwise)
========================================  ======  ========================================================

The valid time of ``tap_tdo`` after the falling edge of ``tck`` is given in Interface, section Integration.

The code port keeps up to 36 requests outstanding, and the block adds 3 cycles of registers to the DRAM round
trip. At one neighbor every 2 cycles the 36 credits cover 72 cycles, so the block keeps its full rate while the
round trip at the pins is at most 69 cycles, which is 69 ns at 1.0 GHz. A longer round trip of R cycles gives
(R + 3) / 36 cycles a neighbor.


Resets
======

Each clock domain has its own active-low reset, and a reset of one domain alone leaves the other two running.
Interface, section Resets, gives what each one does at the ports. The flash back end, the DRAM port, the query
source and the result sink should be reset with ``rst_n``. If one of them is not, its stale returns are dropped
and flagged.

``rst_n`` must stay low for at least 8 ``clk`` cycles with both clocks running. The ``clk`` domain resets
synchronously, and the synchronized reset first has to open the root clock gates. ``flash_req_valid``,
``code_req_valid`` and ``result_tvalid`` are 0 from the fourth rising edge of ``clk`` after ``rst_n`` falls, from
any power-up state, so a partner takes no beat after that edge (Interface, section Resets, gives the count).
Release 1.1 also asked for 2 ``pclk`` cycles, because it took the result cut in ``pclk``. Release 1.2 records the
cut in ``clk`` and sends it to the APB bank by a handshake, so any pulse that meets the ``clk`` minimum sets
``RESULT_CUT`` (specification, section Result cut). ``presetn`` must stay low for at least 4 ``pclk`` cycles with
``pclk`` running, because the APB bank also resets synchronously behind a two-flop synchronizer. ``trst_n`` resets
the TAP asynchronously, as IEEE 1149.1 gives, and ``tap_tms`` must be held high while it is released so that the
TAP stays in Test-Logic-Reset.

At power-up the three resets must be asserted together while the supplies and clocks become stable, held for the
longest of these times and released in any order. ``presetn`` low from the start keeps a start state that looks
like an open result packet from being reported as a cut.


Power
=====

The supplies are ``VDD`` and ``VSS`` at 0.7 V typical. The abstract has their pins on M8 and M9, where the mesh
carries 1.6 um straps of each rail every 8 um, upright on M9 and across on M8. Below the mesh the grid goes down
through straps on M7, M6 and M5 to the followpins on M1 and M2. The block takes one bump array at the 50 um
pitch both ways: 4 by 3 sites centred on the die, ``VDD`` and ``VSS`` in a checkerboard, six bumps of each rail,
each with a 16 um footprint on M9. The IR analysis feeds each rail at the two straps of that rail under each
footprint, at three points along each (``signoff/bump_sources.py``). The centres are:

====  =====  ==========================================================================
Rail  Bumps  Centres, x and y (um)
====  =====  ==========================================================================
VDD   6      (29.1, 20.2), (129.1, 20.2), (79.1, 70.2), (179.1, 70.2), (29.1, 120.2),
             (129.1, 120.2)
VSS   6      (79.1, 20.2), (179.1, 20.2), (29.1, 70.2), (129.1, 70.2), (79.1, 120.2),
             (179.1, 120.2)
====  =====  ==========================================================================

Power is taken at TT with extracted parasitics and each macro at its stated figure for one access a cycle. The 14
macros make 23.0 mW of it, an estimate. Idle takes them at zero, because their clocks are gated.

==================================  ==============================================  ======================
Figure                              Value                                           Source
==================================  ==============================================  ======================
Sustained search                    50.6 mW (27.6 mW of cells)                      sign-off ``power``
Sustained search, own comparison    51.2 mW (28.2 mW of cells)                      ``make check-power``
Idle (no query, APB alive)          1.12 mW, 3.95% of the cells at full load        ``make check-power``
Scan shift at 100 MHz, random fill  8.3 mW                                          ``make check-power``
Static drop at search power         see below                                       sign-off ``ir``
==================================  ==============================================  ======================

Sign-off takes the power and the drop over the sustained search window of the workload, as the run record "Static
IR drop at the sustained search power" describes, together with the difference between the two search figures.

The block's drop budget is 3% on each rail at 1.25 times its workload power, counted from the bump footprints down
to the cells, which is 2.4% at the workload's own power. Release 1.5 (section Low-power revision) takes
1.30% at its workload power on its worse rail, so 3% - 1.25 x 1.30% = 1.37% of the supply at
1.25 times the workload power is left for the chip grid and package up to the bumps. That share has to be budgeted
at chip level, since the two drops add.

Releases 1.0 to 1.4 were signed off with a denser map: rows of ``VDD`` and ``VSS`` bumps alternating 25 um apart,
12 ``VDD`` and 8 ``VSS`` bumps, so that neighbouring bumps were 25 um apart, closer than the 50 um pitch allows.
Their drop figures (1.32% on each rail for releases 1.0 to 1.2, 1.46% on ``VSS`` and 1.31% on ``VDD`` for release
1.3, 1.00% for release 1.4) rest on that map and hold only for it.


Test
====

In functional use ``test_mode`` and ``scan_en`` are tied to 0, ``scan_in`` is driven to a known level (the tester,
or 0) and ``scan_out`` may be left open.

=======  =============  ===========  ==========  =============================================================
Mode     ``test_mode``  ``scan_en``  ``trst_n``  Clocks and resets
=======  =============  ===========  ==========  =============================================================
func     0              0            1           ``clk`` 1.0 GHz, ``pclk`` 100 MHz, ``tck`` 25 MHz
shift    1              1            0           ``clk`` and ``pclk`` from one 100 MHz tester clock. The tester
                                                 drives ``rst_n`` and ``presetn`` straight to the registers.
capture  1              0            0           two ``clk`` pulses 1 ns apart, ``rst_n`` and ``presetn`` high
mbist    0              0            1           as func, with the BIST started through the TAP
=======  =============  ===========  ==========  =============================================================

All 14,244 ``clk`` and ``pclk`` flops are in 16 chains, chain i from ``scan_in[i]`` to ``scan_out[i]``. The 52 TAP
flops are left out, and ``trst_n`` holds the TAP in reset through scan test. The project's scan shift simulation
(``make check-scan``) flushes every chain on the routed netlist.

==========================  =====  ==============================================================================
Chains                      Flops  Notes
==========================  =====  ==============================================================================
0, 3, 9, 13                 891    The chain inverts the shifted data.
12, 15                      890    A lockup latch (``DLLx1``, clocked by ``clk``) where the chain passes from
                                   ``clk`` to ``pclk``
1, 2, 4 to 8, 10, 11, 14    890
==========================  =====  ==============================================================================

Production test is launch-off-capture transition test, as Specification, section Test, describes. A pattern goes as
follows, with ``test_mode`` high and ``trst_n`` low throughout.

#. Load the chains with ``scan_en`` high, 891 shift cycles at 100 MHz.
#. Lower ``scan_en`` within 5 ns after the last shift edge, and give the launch pulse no earlier than 10 ns after
   that edge. ``scan_en`` is timed only against the shift clock, never at speed.
#. Give two ``clk`` pulses 1 ns apart. The first launches the transition from the loaded state and the second
   captures it.
#. Raise ``scan_en`` and unload the chains while the next pattern is loaded.

The ``pclk`` patterns give two ``pclk`` pulses 10 ns apart in step 3, with ``clk`` held low. Paths between ``clk``
and ``pclk`` are crossings and are not tested at speed. The other inputs keep the values that the pattern sets
through load, launch and capture, and no output other than ``scan_out`` is strobed.

The pattern set is the STIL view (``ann_engine.stil``). It holds 2,897 patterns, the chain test first, and takes
25.9 ms of tester time at 100 MHz shift. Its transition test coverage is 88.45% of the ``clk`` logic and 88.21% of
the block, and its stuck-at test coverage 95.31%, as the run record "Launch-off-capture pattern set and its
coverage" gives them by fault class.

=================  ======  =====================================================================================
Waveform table     Period  Events
=================  ======  =====================================================================================
``shift``          10 ns   inputs at 0 ns, ``scan_out`` strobed at 4 ns, ``clk`` and ``pclk`` high from 5 to 9 ns
``capture_clk``    10 ns   ``scan_en`` low at 0 ns, ``clk`` high 5.0 to 5.5 ns and 6.0 to 6.5 ns
``capture_pclk``   20 ns   ``scan_en`` low at 0 ns, ``pclk`` high 5 to 9 ns and 15 to 19 ns
=================  ======  =====================================================================================

The tester switches between the 10 ns and the 20 ns vectors for the ``pclk`` patterns.


TAP and memory BIST
===================

The TAP has a 4-bit instruction register, and Capture-IR loads ``0001``. The instructions are IDCODE (``0001``,
also selected in Test-Logic-Reset), MBIST_CTRL (``1000``), MBIST_STATUS (``1001``) and BYPASS (``1111`` and every
other code). IDCODE reads ``0x10A4_E001``. Its manufacturer field is 0 and is set by the ``IDCODE_VALUE`` parameter
of ``tap_ctrl``, so another value means a rebuild of the block. MBIST_STATUS is 16 bits, ``{fail[13:0], running,
done}``, with the fail bits in the macro order of Interface, section TAP.

March C- runs on all 14 macros in parallel at 1.0 GHz in the mbist mode.

#. Hold ``test_mode`` and ``scan_en`` at 0, release all resets and run ``clk`` at 1.0 GHz. A start waits until the
   engine is idle, and no query is taken while the BIST runs.
#. Load MBIST_CTRL, shift in 1 and pass Update-DR. This starts the run.
#. Load MBIST_STATUS and shift out its 16 bits until ``done`` reads 1.
#. The macros passed if all 14 fail bits are 0.

On the routed netlist the gate-level BIST simulation (``make check-mbist``) takes 3,760 ``clk`` cycles from the
start's Update-DR to the readout that shows ``done``, with ``tck`` at 25 MHz, against a limit of 6,000. All 14
macros pass. The simulation uses the project's behavioural macro models without delays, and the cycle count does not
depend on the macro timing.


Views
=====

``make handoff`` builds the views under ``build/handoff/`` from the routed database. Their read-back is recorded in
the run record of the hand-off views.

=====================  ==========================================================================================
View                   Built from, and use
=====================  ==========================================================================================
GDS                    the routed layout merged with the platform's cell layouts, for chip assembly, DRC and LVS.
                       The SRAM macros have no layout in the platform and stay empty cells
LEF abstract           outline, signal pins, obstructions and the ``VDD`` and ``VSS`` pins on M8 and M9, for the
                       chip floorplan and routing
Liberty, 12 models     one for each mode at SS, TT and FF, from the routed netlist and its parasitics, for chip
                       timing
Netlist                the routed netlist, with supplies for LVS and without them for simulation and timing
SPEF                   parasitics of the routed layout, for flat timing with the netlist
SDC                    one file for each mode (func, shift, capture, mbist)
SDF, SS, TT, FF        delays of the routed netlist with its parasitics, one file a corner, for timed
                       gate-level simulation
STIL                   the launch-off-capture pattern set with its test procedure and timing, for the tester
=====================  ==========================================================================================

Each model is ``ann_engine_<mode>_<corner>.lib``, for the modes func, shift, capture and mbist and the corners ss, tt
and ff (``ann_engine_capture_ff.lib``, for example), and its library has the same name. The chip times each mode with
that mode's model and its own constraints. A model was written from the mode's SDC less its port drivers, so it
holds the block's own arcs and the chip adds its drivers, clock uncertainty and port budgets. Every port meets a
register, so no arc of a model passes an SRAM. The timing inside the block through the SRAMs rests on their typical
view with a 10% derate and is an estimate, and each model says so in its ``comment``.

The resets ``rst_n``, ``presetn`` and ``trst_n`` have setup arcs to the clock of each synchronizer and TAP register
that they reach and no hold arcs, because the block bounds them to 1 ns without clock latency and drops their hold
check. The chip should give them the same bound. Where a mode holds a port by case analysis (``test_mode`` and
``scan_en`` in func, the resets in capture, ``trst_n`` in shift), that port has no arc in the mode's model. In the
modes that bound the ``clk`` and ``pclk`` crossings without clock latency, the ``scan_out`` bits launched by
``pclk`` registers carry the ``pclk`` insertion delay in the model (about 70 ps at SS), which the bound leaves out.
Flat timing of the same path with its clock tree gives the same figure, and a chip that keeps the bound without
clock latency may take those arcs as pessimistic.


Speed grade 1066 MHz
====================

Release 1.3 runs ``clk`` at 937.5 ps (1066.7 MHz), the CK of an LPDDR5X-8533 buffer DRAM. It has the function,
ports, registers, outline, pin positions and layers of release 1.2 and is laid out again in the same footprint,
so it takes the same place in the controller floorplan. The port budgets are the same numbers of picoseconds,
so the chip's side of each port is unchanged. The chip sees these differences:

===============================================  =====================  ======================
Item                                             1.0 GHz (release 1.2)  1066 MHz (release 1.3)
===============================================  =====================  ======================
``clk`` in func and mbist                        1.0 ns                 937.5 ps
Launch and capture pulses of transition test     1 ns apart             937.5 ps apart
``rst_n`` low for at least 8 ``clk`` cycles      8 ns                   7.5 ns
Macro power, ``fakeram_256x64``, each            2.5 mW                 2.67 mW
Macro power, other macros, each                  1.5 mW                 1.6 mW
Macro power, all 14 (estimate)                   23.0 mW                24.5 mW
Longest DRAM round trip at full rate, 69 cycles  69 ns                  64.7 ns
===============================================  =====================  ======================

The shift clock (10 ns), ``pclk`` (10 ns) and ``tck`` (40 ns), the ``presetn`` minimum, the 1 ns bound on the
resets and every figure given in cycles stay as they are. A buffer DRAM whose round trip lies between 64.7 and
69 ns keeps the full rate in the 1.0 GHz grade but not in this one.

==================================================  =======================  =====================
Figure of the routed layout                         Value                    Source
==================================================  =======================  =====================
``clk`` insertion delay at SS (limit 350 ps)        258.5 ps                 clock report
``clk`` skew at SS (limit 80 ps)                    41.0 ps                  clock report
Sustained search power at TT                        53.9 mW                  sign-off ``power``
Static drop at search power (limit 2.4%)            1.46% on VSS, 1.31% VDD  sign-off ``ir``, earlier map
==================================================  =======================  =====================

``make grade-handoff`` builds the views of the grade under ``build/g1066/build/handoff/`` from its routed layout
and reads them back, as section Views describes for the 1.0 GHz grade. They are the GDS, the LEF abstract, whose
pins equal those of release 1.2's abstract, the timing models for each mode at SS, TT and FF, the netlists with
and without supplies, the SPEF, the SDF of each corner, and one SDC for each mode with ``clk`` at 937.5 ps in
func, capture and mbist. The driving cells of these SDC files name no corner's library, so they read at any
corner. The chip times the grade with its own models and SDC, never with those of the 1.0 GHz grade.


Low-power revision
==================

Release 1.4 is the 1066 MHz grade with the clocks of its register banks gated inside the block (specification,
section Low-power revision). It has the grade's pins, ``clk`` period and resets, and everything in section Speed
grade 1066 MHz holds for it. An integrator sees nothing different at the ports: the function, the budgets, the
reset minimums and the reset behaviour at each port are those of the grade. The goal for its power in sustained
search at TT is at most 46.0 mW, against 53.9 mW for release 1.3, with the macros unchanged at 24.5 mW. The chip
times the revision with its own timing models and SDC, never with those of the grade.

Release 1.5 is release 1.4 with six rules of the interface document repaired: stray code responses and flash
beats are judged at the edge at which they transfer at the port (sections Code port and Flash return), a flash
record longer than 13 beats sets ``FLASH_FORMAT`` whatever its n, a BIST start during a run is kept until the run
ends and ``MBIST_STATUS`` reads only the last started run's result (section TAP), and unaligned APB addresses are
unmapped (section APB registers). Its pins, ``clk`` period, resets and footprint are release 1.4's; the chip sees
the repaired behaviour at those ports and nothing else. Its views are built under ``build/lp/build/handoff/`` by
``make lp-handoff``, as for the grade. The drop figures below rest on the bump array of section Power.

==================================================  ===========================  ===============================
Figure of release 1.5's routed layout               Value                        Source
==================================================  ===========================  ===============================
``clk`` insertion delay at SS (limit 350 ps)        286.3 ps over every sink     clock report, clocks alone
``clk`` skew at SS (limit 80 ps)                    59.3 ps                      clock report, clocks alone
Sustained search power at TT (goal at most 46 mW)   39.2 mW (cells 14.6 mW)      sign-off ``power``
Static drop at search power (limit 2.4%)            1.30% on VSS, 1.27% on VDD   sign-off ``ir``, one 50 um array
==================================================  ===========================  ===============================
