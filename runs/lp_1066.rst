Low-power revision of the 1066 MHz grade (release 1.4)
======================================================

Release 1.4 gates the clocks of the register banks of the 1066 MHz grade and
lays it out again in release 1.2's footprint (specification, section Low-power
revision). This record holds the power of release 1.3 by bank, the budget, the
synthesis runs, the layout runs and the sign-off. The target is sign-off's
``power_mw`` of at most 46.0 mW in the search window at TT, with every other
target of the grade held.

Release 1.3 by bank
-------------------

``make grade-power-banks`` runs the workload on release 1.3's routed netlist
(the clean rebuild, ``final.odb`` sha1 ``b622d207``) and times every instance at
TT with the layout's parasitics (``scripts/power_banks.py``). Each register bank
gets its flops (sequential), the inverter and multiplexer that hold it (hold),
and the duty at which it loads, taken from its hold multiplexer's select at each
``clk`` edge of the search window. The groups add up to the timer's total within
0.002%.

=====================  ===========  =========  ==========================
Class                  Release 1.3  1.0 GHz    Note
                       (mW)         (mW)
=====================  ===========  =========  ==========================
Sequential             18.94        17.8       registers and hold logic
Clock                  8.05         7.9        tree and root gates
Combinational          2.56
Cells                  30.10        28.7       sign-off: about 29.4
Macros (stated)        24.54
Total                  54.64                   sign-off: 53.9
=====================  ===========  =========  ==========================

The 1.0 GHz figures scaled by 1066.7 / 1000 match within 1%. Against sign-off's
53.9 mW this check reads 0.7 mW more in the cells. The macros agree, and the
difference is the search window, whose flash latencies come from the bench's
shared random stream in each simulator (see ``ir_search_window.rst``).

Most large banks load rarely. The candidate list's IDs and distances load at
3.8% of the edges, the scorer's ID queue at 37.8% (1.0% of its bits a cycle),
the query vector not at all within the window, the re-rank top list at 0.5%.
The observe registers loaded at every macro access, at 18 to 76% of the edges.

Budget
------

A bank behind a gate keeps, roughly, the share of its sequential and hold
power at which its gate is open. The budget takes that share as the fraction
of edges at which any bit of the bank loads, so it holds for a bank behind a
single gate. The observe registers count at 0%, since they hold in functional
mode. The filter's pending entries and pass store stay ungated and count 0.

======================================  =====  ======  ========  ==========  ========
Bank                                    Bits   Open    1.3 (mW)  Budget      Saved in
                                               (%)               (mW)        synth.
======================================  =====  ======  ========  ==========  ========
``u_candidate_list.entry_id``           1536   3.8     2.00      1.92        1.85
``u_intake.query_vector``               1024   0.0     1.38      1.38        1.32
``u_candidate_list.entry_dist``         960    3.8     1.22      1.17        1.13
SRAM observe registers                  640    0.0     0.97      0.97        0.79
``u_scorer.queue_id``                   1152   37.8    1.49      0.93        1.37
``u_rerank.top_list.entry_id``          512    0.5     0.65      0.65        0.62
``u_rerank.top_list.entry_distance``    368    0.5     0.46      0.46        0.44
``u_fetch.u_return_skid.spare_data``    260    0.0     0.35      0.35        0.00
``u_rerank.row_data``                   256    11.8    0.39      0.34        0.29
``u_search_ctrl.picks``                 256    0.7     0.33      0.33        0.32
``u_fetch.slot_node``                   256    0.7     0.33      0.33        0.32
``u_fetch.reorder_wdata``               256    9.5     0.36      0.33        0.29
``u_fetch.u_return_skid.out_data``      260    9.5     0.36      0.32        0.00
``u_fetch.next_row``                    256    5.8     0.34      0.32        0.30
``u_fetch.vec_data``                    256    2.9     0.33      0.32        0.29
``u_status_tx.held_data``               200    1.6     0.26      0.26        0.00
``u_fetch.current_row``                 256    46.8    0.40      0.21        0.15
Other banks                                                      3.59        2.33
Register banks                                                   14.17       11.80
======================================  =====  ======  ========  ==========  ========

"Other banks" holds the rest of 473 banks of 8 bits and more. The budget leaves out the clock tree below the gates,
which also stops while a gate is shut. The goal needs 7.9 mW from the cells
against sign-off's 29.4 mW (8.6 mW against this check's 30.10 mW), so the
budget of the register banks alone leaves 5.6 to 6.3 mW of margin.

The budget was measured after the revision's first synthesis, not before it,
and no layout run waited for it. The order of the job asked for it first.

Synthesis
---------

The revision's synthesis (``tools/lp_synth.patch``) took four builds, each
read from its summary line:

1. Gating with 8 to 32 bits a gate, an 80 ps gating setup margin and the
   filter's late banks left out: 341 gates for 9,839 bits, 45,526 cells. The
   640 observe registers got no gate. The functional constraints hold
   ``test_mode`` and each wrapper's registered BIST select, so their enable was
   untimed, and synthesis keeps the multiplexer of an untimed enable. The
   placement of this netlist missed capture by 128.4 ps on those registers,
   whose data paths synthesis had never timed.
2. ``test_mode`` no longer held: the clock was missed by 104 ps on a path from
   ``presetn`` through the test term of the APB reset multiplexer into
   ``u_cut_tx.request``, which no mode has (func holds ``test_mode`` at 0,
   capture holds ``presetn`` at 1).
3. The raw resets held at 1 as capture holds them, and the BIST select freed
   too: clock met, still 341 gates. ``test_mode`` has no input delay, so the
   enable was still untimed.
4. ``test_mode`` given an arrival at the clock edge: 361 gates for 10,479 bits,
   44,643 cells, clock met. The 640 observe bits sit behind 20 gates whose
   enable is ``test_mode`` alone, with the access left in their multiplexers.

On the fourth netlist (``make lp-power-banks``, no wires and no tree, the
gated clock nets given release 1.3's mean clock-pin slew) the cells draw
9.37 mW against 23.65 mW for release 1.3's synthesized netlist measured the
same way, 14.3 mW less. The register banks save 11.80 mW against a budget of
14.17 mW. Five banks miss their budget:

* ``u_fetch.u_return_skid.spare_data`` (0.35 mW) keeps its multiplexer with no
  gate. Its enable was not traced to a message of synthesis.
* ``u_fetch.u_return_skid.out_data`` (0.32 mW) has no hold path at all: it
  loads in every cycle in which its skid buffer moves, so no gate applies.
* ``u_status_tx.held_data`` (0.26 mW), the status mirror's ``clk`` side, and
  ``u_config_rx.data_out`` (27 bits) make up the 227 bits that synthesis reports
  with a late or untimed enable. Their enables come from the mirrors' handshake
  behind the crossings' bounds.
* ``u_fetch.current_row`` (0.15 against 0.21 mW) is open at 46.7% of the edges,
  and its 8 gates cost clock power of their own.
* The observe registers (0.79 against 0.97 mW) keep their multiplexers, and
  their gates and those multiplexers draw 0.11 mW.

Three small gates are open at every edge of the window
(``u_rerank.result_port.out_data``, ``u_fetch.u_request_skid.out_data``,
``u_scorer.u_request.out_data``) and save nothing. The misses together are
1.3 mW against a margin of over 5 mW, so layout went ahead.

The placed netlist of the fourth build is equal to the RTL (``make lp-equiv``,
the equivalence check with the synthesis hints, exit 0).

Layout runs
-----------

Each run takes the pins of release 1.2's routed DEF, places every gate at the
middle of its registers before the tree (``flow/lp_gates.tcl``: 361 gates, 8 to
32 bits, median 29, mean move 15.3 um), repairs every mode at SS on placement
estimates, and after routing repairs every mode at SS and FF and recovers
leakage as the grade does. Utilization after placement is 51% (49.6% at the
floorplan, with scan flops), against 56% for the grade.

``lp_first``: the copy's stages from the tree on. Every mode met at placement
(+39.4 ps after the repair in every mode). After routing::

  routed: func_ss     setup     7.8 ps  hold    28.5 ps
  routed: capture_ss  setup   -92.8 ps  hold    28.5 ps

The failing paths run from a wrapper's BIST select (``u_test.active``) to its
observe registers, which only capture times. The tree stage's hold repair in
the test modes had put two buffers on the select's output ahead of its fanout,
and its last setup repair then ran under shift's 10 ns clock, which the router has
loaded after that repair, and resized 8,222 cells for area with 771 ps of slack,
mostly back to RVT. The routing stage repairs func alone, and the post-route
repair found nothing to gain on these paths. Power of this layout with the
workload (``make check-power`` on its netlist and parasitics): 39.2 mW, cells
14.7 mW.

``lp_tree_modes``: a stage after the tree (``flow/lp_tree_modes.tcl``) times
every mode at SS and FF with the built tree on placement estimates and repairs
setup with 20 ps to spare, hold at FF, and setup again. It started from
-758.8 ps in func (the resizing above) and ended at +39.7 ps in every at-speed
mode, hold +9.5 ps, with SLVT at 5.0% before leakage recovery. After routing,
the post-route repair and recovery, in the sessions that time each mode and
corner alone:

=========  ==========  ==========  ===================  ===================
Mode       Setup SS    Hold FF     Gating setup SS      Gating hold FF
=========  ==========  ==========  ===================  ===================
func       +10.6       +10.4       +45.0                +36.8
capture    +10.6       +10.4       +45.0                +35.4
mbist      +10.6       +10.4       +45.0                +36.8
shift      +786.7      +10.4       +3841.3              +35.4
=========  ==========  ==========  ===================  ===================

No endpoint fails in any mode at SS, TT or FF. SLVT 0.74% after recovery, and
the standard cells' leakage at SS 354.1 uW. The clock report over every sink,
gated or not (13,956 registers and 18 macro pins, with the clocks alone since
every mode holds ``test_mode``, which is the observe gates' enable) gives an
insertion delay of 300.8 ps and a skew of 62.3 ps (limits 350 and 80). The
release 1.3 tree had 258.5 and 41.0 ps; the gates add a level and are balanced
against the free branches.

The flow's timing and sign-off's
--------------------------------

Release 1.3's flow read its worst paths 11 to 24 ps more pessimistically than
sign-off. On release 1.3's layout, timed path by path against sign-off's own
reports of the same layout (six paths of func at SS), the offset comes from:

* the router's extraction, which reads about 10% more capacitance than
  sign-off's (78.66 against 71.40 pF over the design, median +9.4% a net, with
  resistance within 2%): 10 to 17 ps of cell delay on the worst paths;
* the router's timer taking the inputs of a gate that carry one signal as
  switching together, the setting already met in the hand-off models: up to
  5.5 ps on the worst paths, 23 ps on some others;
* the order in which the constraints and parasitics are read, which moves the
  reference register of the port budgets: 3 to 6 ps on port paths;
* on outputs, sign-off's timer takes the reference register's late arrival
  without reconvergence credit, the flow's the early one with it, so the flow
  reads outputs 28 ps more pessimistically at SS.

Derates, uncertainty, reconvergence credit and the SRAM models agree between
the two. With sign-off's extraction read before and after the constraints and
the timer's joint inputs off, a scratch session of the flow's timing came
within -1.1 to +0.2 ps of sign-off at every one of the 2,992 register endpoints
within 100 ps of failing (func at SS; +16.5 against +17.6 ps worst). The
revision's flow keeps its extraction and records the offset: its stages judge
the new gates with about 10 ps in hand, and the gating checks have over 35 ps.
The scratch session is not part of the repository.

``lp_slew_margin``: sign-off's ``slack``, ``electrical``, ``power`` and ``frozen``
on the layout of ``lp_tree_modes`` passed but for ``electrical``::

  FAIL  electrical   21 of 25 items passed
        fail slew/func/SS: 58 pins over; worst _046160_/A1 0.3456 ns (at most 0.32),
        fanout1072/A 0.3456 ns (at most 0.32)

The 58 pins sit on two nets, each an ``INVx1`` with 17 to 20 loads. The flow's
timing of that layout read 24.6 ps of slew at one of these pins in func: the
mode's constants hold those nets, so the flow propagates no edge there, while
sign-off judges slew on every net whatever the mode holds. Timed with the clocks alone
(``constraints/tree.sdc``), the flow read 334 ps, as sign-off did. A stage after
the post-route closure (``flow/lp_limits.tcl``) now times the routed layout at
SS under the clocks alone and repairs every net to 260 ps with the router's
routed repair, no hold repair and no setup goal. Its first version read both
corners' libraries without scenes, so the fast tables answered and it saw no
net over the limit; with the slow corner alone it found 140 pins over 260 ps,
resized 7 cells and added 6 buffers, and left none. Timing stayed as it was
(+10.6 ps at SS, +10.4 ps hold at FF, gating +45.0 / +35.4 ps), and
``electrical`` and ``slack`` passed on the new layout::

  PASS  electrical   25 of 25 items passed
  PASS  slack        78 of 78 items passed

The signed layout is this one (``final.odb`` sha1 ``79ddf12a``).

Placement power
---------------

The copy's power check on a placed netlist (``make lp-place-power``) read 7.8 mW
in the cells, far under the synthesized and routed figures. The timer caps a
net's toggle rate at one over its slew, and on a placement without a tree the
gated clock nets have slews of 1 to 2 ns, so the registers lost most of their
clock toggles. The placed figure was not used; the synthesized-netlist
estimate above sets the slew of those nets to a routed tree's, and the routed
layouts were measured with their parasitics (``lp_first``: 39.2 mW, cells
14.7 mW).

Sign-off
--------

The development sign-off of the layout ``79ddf12a`` (``--record``, started on
commit ``a869533``, 1 h 45 min beside the other runs) wrote the revision's rows of
``runs/signoff.csv``::

  PASS  crossings    22 of 22 items passed
  PASS  slack        78 of 78 items passed
  PASS  electrical   25 of 25 items passed
  PASS  power        5 of 5 items passed
  PASS  goals        5 of 5 items passed
  PASS  faults       1 of 1 items passed
  SIGNOFF PASS ann_engine_1066_lp: 30 passed; not applicable: antenna, rebuilt, levels, record

``crossings`` passed on the synthesized netlist as well as the layout's, since
the reset multiplexers are cells now and no layout stage rebuilds them. The
planted fault of the grade (the result cut's sender reset past its synchronizer)
was caught on the revision's floorplan stage as on the grade's.

A second clone of commit ``a869533``, whose build held the clean builds of
releases 1.1 to 1.3 from release 1.3's repeated release run, built the revision's
layout from its sources and gave the same ``final.odb`` (``79ddf12a``).

Own checks in the same build: floorplan check open on utilization (50.9%, listed
in ``signoff/pending``), clock report over every sink (300.8 ps, 62.3 ps), scan
flush (16 chains of 890 to 891), MBIST through the TAP (4,008 cycles at
0.9375 ns, all 14 pass), SLVT 0.74%, RTL four-state check, power (search
39.3 mW, shift 8.1 mW, idle 7.72%), hand-off views (12 models agree with flat
timing, LEF pins equal to release 1.2's), the pattern set after the generator's
fix (``atpg_lp.rst``: 2,863 patterns, 85.31% ``clk`` transition coverage, timed
capture at SS and FF with 0 mismatches). The four-state netlist check could not
run at first: its locked bench forces the mirrors' request flops by release 1.3's
synthesized names (``u_config_tx.request$_DFFE_PP_``), and the revision's
synthesis names them ``$_SDFFE_PP0P_``. Ten of the twelve flops that the bench
forces keep their names.

Four-state netlist check on the revision
----------------------------------------

Cause of the new names: the part of a synthesized register's name after the
``$`` tags the kind that synthesis read in the source, and the tag changed with
the reset multiplexer's patch alone. Synthesis runs of the revision in a scratch
folder, one setting left out each time: without clock gating, and without the
case analysis on ``test_mode`` and the raw resets, both registers were still
``$_SDFFE_PP0P_``; with the reset multiplexer's patch taken back they were
``$_DFFE_PP_`` again. Their reset now comes from the wrapper's cells, which
synthesis reads as a synchronous reset. The register, its cell (``DFFHQNx1``,
then the scan flop) and its logic are the same kind as in release 1.3; only the
tag moved. A list of release 1.3's names for synthesis keeps the name before the
tag but not the tag, and 887 registers of the revision carry other tags than
release 1.3's, so the names were not forced in synthesis.

The check (``make lp-check-xprop``, run by ``make lp-own-checks``) runs the locked
bench unchanged on a copy of the routed netlist in which only the instance names
that the bench uses and the netlist lacks are mapped, each to the one register
with the same name before the tag (``scripts/bench_names.py``): 12 names in the
bench, 10 found as they are, 2 mapped
(``u_config_tx.request$_SDFFE_PP0P_`` and ``u_status_tx.request$_SDFFE_PP0P_``);
the copy differs from ``final.v`` in those two lines and a comment line. The
mapping fails on a bench name that no register has (``make lp-bench-names-bad``,
in CI). On the layout ``79ddf12a``: both mirror starts pass (``XPROP PASS``);
the configuration request first rises at 46.3 and 56.3 ns, the status request at
24.9 and 48.3 ns, and the bench reports the same three reset misses at its third
cycle as release 1.3's netlist from an unknown start (``xprop_netlist.rst``). The
pending row is gone.

Release 1.3 against release 1.4
-------------------------------

Sign-off figures unless marked; the flow's figures come from its sessions of one
mode and corner each.

=================================  ================  ================
Figure                             Release 1.3       Release 1.4
=================================  ================  ================
Power, search window, TT           53.93 mW          39.34 mW
  sequential                       18.29             6.54
  clock                            7.85              5.87
  combinational                    3.14              2.31
  macros (stated)                  24.64             24.62
Cells' power                       29.29             14.72 (-50%)
Idle, share of full load (own)     3.60%             7.72%
Shift power (own)                  8.2 mW            8.1 mW
Leakage at TT (flow)               16.5 uW           44.3 uW
Register clock gates               0 (7 root)        361 (7 root)
Bits behind register gates         0                 10,479
Synthesized cells                  58,367            44,629
Cell area                          10,398 um2        9,547 um2
Placed utilization (own)           56%               50.9%
Wire length                        450,952 um        385,397 um
Clock insertion, every sink        258.5 ps          300.8 ps
Clock skew, every sink             41.0 ps           62.3 ps
Setup WNS, func/capture/mbist SS   +17.6 ps          +17.8 ps
Setup TNS, every mode              0                 0
Hold WNS, FF                       +9.5 ps           +10.2 ps
Gating checks, SS / FF (flow)      n/a               +45.0 / +35.4 ps
SLVT share                         0.23%             0.74%
Transition coverage, clk           89.05%            85.31%
Patterns, test time                2,912, 26.0 ms    2,863, 25.6 ms
Capture margin at SS               817 ps            777 ps
MBIST cycles                       4,008             4,008
IR drop                            1.46%             1.00%
=================================  ================  ================

The cells draw half their former power. The registers' share fell from 18.3 to
6.5 mW, as the budget expected of the gated banks, and the tree's from 7.9 to
5.9 mW, since most leaf branches now stop with their gates. The idle share
rose because full load fell while idle power stayed, and stays under the 12%
limit. Leakage rose with the repair in every mode after the tree, which left
more LVT and SLVT cells than the grade's flow; recovery took SLVT from 4.7% to
0.74%. The transition coverage fell by 3.7 points to just over the aim: random
patterns reach less, since a gated flop captures only where a pattern opens its
gate (``atpg_lp.rst``).

Not run: power by bank of the routed revision (by group above, by bank on the
synthesized netlists); release 1.3's pattern set regenerated with the fixed
generator. The release run is the last section.

Release bars in a second clone
------------------------------

A second clone of commit ``d303c93`` (the record rows committed) held copies of
the clean builds of releases 1.1 to 1.3 from release 1.3's repeated release run
and built the revision's layout from its sources (``79ddf12a``). Its ``make
signoff`` was stopped at once, because its copied builds were older than its
checkout and make began to rebuild release 1.1's tree stage. The revision's
sign-off with the release bars and its own checks then ran there directly::

  PASS  slack        78 of 78 items passed
  PASS  goals        5 of 5 items passed
  PASS  faults       1 of 1 items passed
  PASS  record       22 of 22 items passed
  SIGNOFF PASS ann_engine_1066_lp: 31 passed; not applicable: antenna, rebuilt, levels

Its own checks gave the same pattern set (2,863 patterns, 85.10% of the block,
85.31% ``clk``) and ``CAPTURE CHECKS PASS``; every bit matched at 837 ps and 32
of 71,230 failed at 737 ps in the coarse steps. ``make signoff`` from a clean
checkout, with its exit status, was still to run then; the next section has it.

Release run
-----------

A clean clone of commit ``c021996`` under ``/work`` with an empty build folder
(a link to a folder of its own under ``/var/cache``) and the pinned 8 threads
ran ``make release-sums grade-sum views eco-src`` first, which built the layouts
of releases 1.1, 1.2 and 1.3 in 18 minutes::

  build/pnr/final.odb.sum: 9c39c042235aac9aa63789fd2081db7f757e9c6e as recorded
  build/eco/build/pnr/final.odb.sum: 78792c41c97ca856ad1593865affd8921d9e564e as recorded
  build/g1066/build/final/final.odb.sum: b622d207361fcfe9ad1b855e5f4f0f80f07f6ddf as recorded

The clone was then fast-forwarded to commit ``fb480ad`` (the four-state netlist
check on the name-mapped copy; no input of those layouts changed), and ``make
signoff`` ran there: make found nothing to do for the three released layouts
(``Nothing to be done for 'synth'``, ``'floorplan'``, ``'grade-final-layout'``),
built the revision from its sources to the same ``final.odb`` as development
(``79ddf12a``; ``final.v``, ``final.def`` and ``final.spef`` byte for byte),
ran its sign-off with the release bars and its own checks beside it, and
ended with **exit 0** after 6,109 s (1 h 42 min)::

  PASS  frozen       4 of 4 items passed
  PASS  crossings    22 of 22 items passed
  PASS  slack        78 of 78 items passed
  PASS  power        5 of 5 items passed
  PASS  mutants      2 of 2 items passed
  PASS  goals        5 of 5 items passed
  PASS  faults       1 of 1 items passed
  PASS  record       22 of 22 items passed
  SIGNOFF PASS ann_engine_1066_lp: 31 passed; not applicable: antenna, rebuilt, levels
  ann_engine_1066: every input as at its recorded pass (8a759c344bcb869ad279a1c8de129f3076d97091), sign-off not run again
  ann_engine: every input as at its recorded pass (fc9c7f3d7a8e9db5d7b3bfa64c2fef8b3e6224b9), sign-off not run again
  ann_engine_eco: every input as at its recorded pass (4c022ded24ae3725d950cefc3473521b6aa9783a), sign-off not run again

Sign-off's figures equal the development run's: power 39.337 mW, setup
+17.8 ps, hold +10.2 ps, IR drop 1.00% (6.98 mV), 44,629 synthesized cells,
cell area 9,547 um2, wire 3.854e5 um, neighbor interval 1.998 and re-rank
interval 15.958 cycles. The revision's input hash at this pass is
``15296b5d`` (``scripts/signoff_inputs.py``, recorded in
``signoff_inputs.txt``).

Own checks in the same run, each passed: ``FLOORPLAN OPEN`` on the placed
layout (utilization, the listed item) and ``FLOORPLAN PASS`` on the routed one;
clock report over every sink (13,956 registers and 18 macro pins, insertion
300.8 ps, skew 62.3 ps); scan flush; MBIST through the TAP in 4,008 cycles;
SLVT 0.74%; power (search 39.32 mW, shift 8.13 mW, idle 7.72% of full load);
the pattern set (2,863 patterns, 85.31% ``clk``, 85.10% of the block, the same
classes as the development set, 8 threads against 4), ``CAPTURE CHECKS PASS``
and every bit down to 777 ps; hand-off read-back of 12 models, the SDC of every
mode at SS, TT and FF, LEF pins equal to release 1.2's; the four-state netlist
check with its two mapped names and ``XPROP PASS`` at both mirror starts; the
layout picture.

The mutant draw left six survivors, four of release 1.3's RTL that
``tb/README.rst`` explains and two in the revision's patches: mutant 2, the
reset patch's ``core_stage_rst_n`` stuck at 1, which the bench of the port
edges kills (``make lp-reset-edges-mutant``), and mutant 11, the macro enable
inverted in ``u_table_3``'s test-mode observe load. The locked testbench runs
in functional mode, where that load is off either way. The unit bench of the
SRAM wrapper kills it: on a copy that differs in that line alone, both
simulators fail on the wrapper's test-mode loads (590 and 566 misses, all in
``sram_256x32``; ``make lp-unit-observe-mutant``, in CI). Neither bench counts
in sign-off's mutant figure.


Release run of the tagged commit
--------------------------------

Commit ``61b8b5b`` (tag ``v1.4``) adds to ``fb480ad`` the observe mutant's
must-fail target, two CI steps and documents, none of them an input of a layout
or of a sign-off. A fresh clone of it under ``/work``, with an empty build
folder of its own, ran ``make signoff`` as one command and ended with **exit 0**
after 7,593 s (2 h 7 min): releases 1.1, 1.2 and 1.3 rebuilt to ``9c39c042``,
``78792c41`` and ``b622d207``; the revision to ``79ddf12a``; ``SIGNOFF PASS
ann_engine_1066_lp: 31 passed`` with the release bars (record 22 of 22, goals
5 of 5, faults 1 of 1); the three earlier sign-offs not run again, every input
as recorded; the revision's input hash ``15296b5d`` as at the run of
``fb480ad``. Its figures equal those of that run: power 39.337 mW, setup
+17.8 ps, hold +10.2 ps, 44,629 cells; own checks: ``FLOORPLAN OPEN`` (the
listed utilization) and ``FLOORPLAN PASS`` routed, insertion 300.8 ps and skew
62.3 ps, scan 890 to 891, MBIST 4,008 cycles, SLVT 0.74%, search 39.32 mW,
shift 8.13 mW, idle 7.72%, 2,863 patterns at 85.31% ``clk``, ``CAPTURE CHECKS
PASS``, every bit to 777 ps, LEF pins equal, 12 models read back, ``XPROP
PASS`` at both mirror starts with the two mapped names.
