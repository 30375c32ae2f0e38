Release 1.3, the 1066 MHz speed grade
=====================================

The grade runs ``clk`` at 937.5 ps in ``func``, ``capture`` and ``mbist``
(specification, section Speed grades). It is laid out afresh from release 1.2's
sources: make copies the ECO's patched copy to ``build/g1066/src``, applies
``grade/clk_period.patch``, which makes ``constraints/clocks.sdc`` take the
period from ``CLK_PERIOD_PS``, and builds the grade in ``build/g1066/build``.
The period is set once, as ``clk_period_ps`` in ``signoff/ann_engine_1066.toml``,
whose modes pass it to the constraints and from which the flow reads it. The
release 1.1 and 1.2 layouts, constraints and scripts are untouched.

Release 1.2 at 937.5 ps
-----------------------

Before the first layout run, the routed layout of release 1.2 was timed at the
grade's clock, one mode a session at the slow corner (``make
grade-start-timing``, ``scripts/grade_budget.py``). Shift has no failing
endpoint. ``func``, ``capture`` and ``mbist`` each fail at the same 664
endpoints, worst -60.3 ps, total -8,534.5 ps in ``func``::

  unit               class                     ends  worst ps  worst path
  u_scorer           register to register         9     -60.3  high_entry[96] -> insert_dist[17]
  u_filter           register to register       587     -46.8  compare_word[1] -> pending_data[1][49]
  u_rerank           register to register        43     -45.8  difference[33] -> square[79]
  u_candidate_list   register to register        20     -42.1  u_search_ctrl.select_limit[2] -> choice[47]
  u_fetch            input to register            3     -38.9  flash_req_ready -> u_request_skid.spare_data[32]
  u_fetch            register to output           2     -29.3  u_request_skid.out_data[14] -> flash_req_data[14]

Every class misses by less than 7% of the period, and release 1.2 had only
2.6% SLVT cells, so the plan in the specification's budget table gives the
register-to-register classes to synthesis at the new period, sizing and
threshold voltage, and the two flash port classes to sizing and the port
registers' clock arrival. No RTL change was planned, and none was needed.

Layout runs
-----------

Each run below was judged by its own timing and by sign-off's ``slack`` and
``electrical`` checks on the finished layout. Synthesis at 937.5 ps gave 58,381
cells (release 1.2: 58,151) with its own estimate of -162.7 ps before any
repair, as at 1.0 GHz, where it read -125.7 ps.

``g1066_flow_as_is``: the release 1.1 flow unchanged at the new period. The
placement met ``func`` by 55.4 ps on estimates with 4.3% SLVT, and the routed
layout by 6.2 ps in the flow's own timing. Sign-off then passed ``electrical``
and failed ``slack`` in ``capture`` alone::

  fail setup/capture/SS: -0.02089 ns (at least 0), u_table_0.u_test.active$_DFF_P_/QN
       to u_table_0.u_test.observe[16]$_DFFE_PP_/D; 11 of 29338 endpoints miss, by 0.1611 ns in all
  figures: period_ns=0.9375 setup_slack_ns=-0.02089 hold_slack_ns=0.004271

The path runs from the BIST ``active`` register of one 256x32 wrapper through a
fanout of 22 and five buffers into its observe registers, all RVT. In ``func``
that register is held by case analysis, and the cts and route stages repair
setup in ``func`` alone. After their hold repair in the test modes, the later
commands of those stages time a mode that has no scene (the timer's warning
``mode func_final has no scene and is not timed``), so the setup repair that
follows does nothing. In release 1.2's layout these paths met even the grade's
clock (none is among its 664 failing endpoints), so the gap did not show until
the grade's own synthesis and placement made them long.

``g1066_routed_modes``: a post-route stage (``flow/close_routed.tcl``) that
takes every mode as a scene at SS and FF, repairs on extracted wires with the
router's routed repair, and then returns SLVT cells to a higher threshold where
10 ps of setup slack stay on every path through them. Sign-off: ``slack`` and
``electrical`` passed, setup +18.0 ps, hold +9.4 ps. Recovery had also changed
the clock gates' threshold, which moved their branches of the tree: hold at FF
fell from 12.5 to 10.6 ps in the flow's timing.

``g1066_no_gate_recov``: clock gates left out of the recovery. Hold at FF
stayed at 12.4 ps after recovery, and recovery took SLVT from 2.35% to 0.31%
and the standard cells' leakage at SS from 278.1 to 185.2 uW.

``g1066_place_modes``: the placement repaired in every mode at SS on estimated
wires before the clock tree (``flow/repair_modes.tcl``), so that detailed
routing starts with every mode within 3% of the period. The copy's placement
read::

  placed: func_ss     setup    55.4 ps  hold    26.7 ps
  placed: capture_ss  setup   -39.5 ps  hold    26.7 ps
  placed: mbist_ss    setup    55.4 ps  hold    26.7 ps
  placed: shift_ss    setup   797.6 ps  hold    26.7 ps

and after the repair all three at-speed modes had 53.2 ps. The tree and routing
then gave 9.9 ps in every at-speed mode before the post-route stage, which had
nothing left to repair. Its whole sign-off (stopped once the next run had
started, with 24 checks judged) failed two checks that no timing run shows::

  FAIL  frozen       fail pins: 776 changes: apb_paddr[0] (was M5 2.16 0.0 2.184 0.084,
                     is M5 3.696 0.0 3.72 0.084) ...; fail pin_order: 741 changes
  FAIL  crossings    fail reset/rst_n: presetn to u_apb_regs.apb_prdata[0]: stage 1 of 2
                     (u_apb_regs.apb_prdata[0]) must feed one flip-flop of its own clock ... and 293 more
                     fail synchroniser/u_cut_tx.request*: ... stage 1 of 2 (u_cut_rx.u_request_sync.stage1)
                     ... feeds scan_out[6], u_cut_rx.u_request_sync.data_out

The pin placer of the floorplan stage follows the netlist, so a fresh synthesis
moved 776 of the 814 signal pins along their edges, by up to 29.7 um. Synthesis
of the patched sources builds the APB reset multiplexer (``test_mode ? presetn :
synchronized``) as an ``OA222`` with the consensus term ``presetn | synchronized``,
which keeps ``presetn`` on the functional reset net by structure even with
``test_mode`` at 0; release 1.1's synthesis had built it as an ``AO32``, and the
ECO of release 1.2 reused that net. The third failure is a chain that ends on the
first stage of the result cut's request synchronizer: the stitching looks for a
register of another clock on that stage's D net, but every scan flop has only
``QN``, so the register reaches it through an inverter. Every other check passed,
``drc``, ``lvs``, ``power``, ``ir``, ``gatesim``, ``rtl``, ``mutants`` and
``slack`` among them.

``g1066_released_pins``: a grade stage after the copy's floorplan
(``flow/grade_floorplan.tcl``) gives every signal pin the layer, shape and
status of release 1.2's routed DEF and rebuilds the ``OA222`` as an ``OA22`` of
its two select terms, where both selects trace back to ``test_mode`` through
buffers and one inverter; the grid, scan and placement stages follow on that
database. A stage after placement (``flow/chain_ends.tcl``) follows each chain's
end back through its buffers and, where it finds a synchronizer first stage,
swaps it with the flop before it. On the placement of ``g1066_place_modes`` it
moved ``u_cut_rx.u_request_sync.stage1`` before ``u_apb_reset_sync.stage2`` in
chain 6. With the released pins the chains came out differently, and in this
run no chain ended on a first stage.

The placement of this run met every mode before the tree (+56.0 ps ``func``,
+33.9 ps ``capture``, +57.9 ps in all three after the repair in every mode). The
copy's clock tree stage then left ``capture`` at -21.9 ps after routing, by the
flow's timing, since its hold repair in the test modes padded the same BIST
paths and its setup repair times ``func`` alone; the post-route stage took that
back (+10.4 ps) and leakage recovery left +6.2 ps in the flow's timing, which
reads 11 to 24 ps more pessimistically than sign-off on these paths. Recovery
took SLVT from 2.60% to 0.23% and the leakage at SS from 286.4 to 179.7 uW.
Its whole sign-off (``--record``, 67 minutes, with the own checks beside it)
passed 29 checks and wrote the grade's rows of ``runs/signoff.csv``; it failed
only ``faults``, whose build wrote the DEF from a floorplan that the grade's
stages had moved to another folder (the build was mended, see the next
section)::

  PASS  frozen       4 of 4 items passed
  PASS  crossings    22 of 22 items passed
  PASS  slack        78 of 78 items passed
  PASS  power        5 of 5 items passed
  PASS  ir           2 of 2 items passed
  PASS  drc          3 of 3 items passed
  PASS  exceptions   3 of 3 items passed, 3781 s
  figures: ... synth_cells=58367 ... cell_area_um2=10398 wire_length_um=4.5095e+05 power_mw=53.927
           period_ns=0.9375 setup_slack_ns=0.017571 hold_slack_ns=0.009483 ... excepted_endpoints=1836
  SIGNOFF FAIL ann_engine_1066 (not signed off): 29 passed; failed: faults; not applicable: antenna,
           rebuilt, levels, record

This layout is the release. A clean checkout rebuilt it bit for bit
(``final.odb`` sha1 ``b622d207``).

Sign-off and release
--------------------

The fault of the grade's configuration plants the result cut's surviving mutant
(the sending side reset by ``apb_rst_n`` directly) as a patch to the grade's
sources; its build synthesizes the copy and writes the DEF of the grade's own
floorplan stage. A ``faults`` run on its own caught it in 285 s, and the
crossing check of the planted copy reported::

  fail unlisted/func: 2 crossings with no [[crossing]] entry: u_apb_reset_sync.stage2 (pclk)
       to u_cut_tx.request (clk)
  fail reset/u_apb_reset_sync.stage2*: u_apb_reset_sync.stage2*, u_cut_reset_sync.*: matches no
       crossing that an earlier entry has not taken

It also failed the entry for the chain that ends on ``u_apb_regs.apb_prdata``,
since a floorplan has no chains yet, so the fault is judged on the item
``crossings:unlisted/func``, which only the mutant fails.

``make signoff`` then ran in a clean clone of commit ``52d2d6b`` under
``/work`` with an empty build folder (the layouts were built by ``make
release-sums views grade-layout eco-src``, its first prerequisites, and the
clone was fast-forwarded to ``52d2d6b`` before ``make signoff``; the commits
between change the fault's build and item, the floorplan check's trace of the
lockup latch, documents and records, no layout input). A first ``make signoff`` on that build was stopped after four minutes,
before its sign-off had judged a check, and started again on the same build.
The release 1.1 and ECO layouts matched their recorded sums, the grade's
``final.odb`` equalled the development build's (sha1 ``b622d207``), and the
grade's sign-off with the release bars passed with nothing open::

  build/pnr/final.odb.sum: 9c39c042235aac9aa63789fd2081db7f757e9c6e as recorded
  build/eco/build/pnr/final.odb.sum: 78792c41c97ca856ad1593865affd8921d9e564e as recorded
  PASS  frozen       4 of 4 items passed
  PASS  crossings    22 of 22 items passed
  PASS  slack        78 of 78 items passed
  PASS  exceptions   3 of 3 items passed, 4497 s
  PASS  faults       1 of 1 items passed, 202 s
  PASS  record       22 of 22 items passed, 0 s
  SIGNOFF PASS ann_engine_1066: 31 passed; not applicable: antenna, rebuilt, levels
  ann_engine: every input as at its recorded pass (fc9c7f3d7a8e9db5d7b3bfa64c2fef8b3e6224b9), sign-off not run again
  ann_engine_eco: every input as at its recorded pass (4c022ded24ae3725d950cefc3473521b6aa9783a), sign-off not run again

The sign-offs of release 1.1 and of the ECO did not run again: every file that
they judge hashed as at their recorded passes (``runs/signoff_inputs.txt``),
with the GDS header dates left out, since each stream-out stamps them.

The own checks ran beside it on the grade's layout. All but two passed: scan
flush (16 chains, 890 to 891 flops), MBIST through the TAP (4,008 cycles at
0.9375 ns, all 14 pass), SLVT (0.23%), power at clk 937.5 ps (search 54.6 mW,
shift 8.2 mW, idle 3.60%), the four-state checks, the clock report (insertion
258.5 ps, skew 41.0 ps), the pattern set (``clk`` transition test coverage
89.05% against the 85% aim, block 88.80%, ``pclk`` 73.78%, stuck-at 95.90%,
2,912 patterns, 26.0 ms, no solver test left unconfirmed), the hand-worked and
two-clock generator cases, the zero-delay pattern run (128,222 bits), the timed
capture (99,720 bits each at zero delay, SS with 937 ps from launch to capture,
and FF, no mismatch) and its margin sweep (every bit matches down to 817 ps, 1
bit of 71,224 at 807 ps), the LEF's pins against release 1.2's and every
model's read-back. The floorplan check's chain trace and the STIL read-back
both stopped on chain 6, at a ``CKINVDCx16`` that routed repair had put on its
scan net, while the scan flush, the generator and the pattern run shifted
through it; so ``make signoff`` ended with exit 2. Both traces now pass clock
inverters (commits ``c7ba904``, ``4fcb492``), and in the same clean build
``make grade-check-floorplan`` passed (16 chains of 890 to 891 flops) and
``make grade-own-checks GRADE_OWN_CHECKS=handoff-check`` passed, STIL
included, with every model within its bound (worst -7.3 ps, ``rst_n`` setup in
``shift`` at SS).

Release 1.2 against the grade
-----------------------------

Figures of release 1.2 are those of its release run (``runs/signoff.csv``, rows
``ann_engine_eco``, and ``runs/eco_release12.rst``); those of the grade come
from the release run (``make signoff`` in a clean clone of commit ``52d2d6b``) and its own checks.

=====================================  ======================  ======================
Figure                                 Release 1.2, 1.0 GHz    Grade, 937.5 ps
=====================================  ======================  ======================
Setup WNS, ``func`` / ``capture``      +11.5 / +11.5 ps        +17.6 / +17.6 ps
Setup WNS, ``mbist`` / ``shift``       +11.5 / +819.7 ps       +17.6 / +805.2 ps
Setup TNS, every mode                  0                       0
Hold WNS at FF, every mode             +9.5 ps                 +9.5 ps
SLVT share                             2.61%                   0.23%
Standard-cell leakage at TT            34.2 uW                 16.5 uW
Power at sustained search, TT          50.6 mW                 53.9 mW
Search / shift power (own check)       51.2 / 8.3 mW           54.6 / 8.2 mW
Idle power, of full load               3.99%                   3.60%
Static drop, worst rail                1.32%                   1.46%
``clk`` insertion / skew               261.2 / 45.1 ps         258.5 / 41.0 ps
Cells, synthesized                     58,151                  58,367
Standard-cell area (sign-off)          10,366 um2              10,398 um2
Core utilization at placement          55.6%                   55.8%
Wire length                            453,826 um              450,952 um
Transition test coverage, ``clk``      88.48%                  89.05%
Patterns, test time                    2,711, 24.3 ms          2,912, 26.0 ms
=====================================  ======================  ======================

Release 1.2's leakage comes from the same timing session at TT on its own
layout; its placement utilization is that of release 1.1's placement, which the
ECO kept. The grade's search power is 6.5% above release 1.2's, close to the
6.7% of the higher clock, since the workload does the same work in fewer
nanoseconds.

Release run repeated
--------------------

Release 1.3's ``make signoff`` had ended with exit 2 on the two chain traces
mended after it, and was not run whole again then. It ran again from a clean
clone of commit ``da125e2``, release 1.3's last, with an empty build folder and
the pinned 8 threads. Release 1.1's layout and the ECO matched their sums
(``9c39c042``, ``78792c41``) and the grade's ``final.odb`` was ``b622d207``
again, but its sign-off failed at once::

  FAIL  lock         2 of 3 items passed, 0 s
        fail files: 1 of 13 locked files are missing or changed:
        signoff/ann_engine_1066_lp.limits.toml

The locked limits had gained the low-power revision's file after the tag, and
``lock`` compares every locked file. The run was stopped there, the clone was
fast-forwarded to commit ``115312e``, which adds only that copy, and ``make
signoff`` ran again on the same build (10:51 to 13:28, beside the revision's
own runs). It ended with exit 0::

  SIGNOFF PASS ann_engine_1066: 31 passed; not applicable: antenna, rebuilt, levels
  ann_engine: every input as at its recorded pass (fc9c7f3d...), sign-off not run again
  ann_engine_eco: every input as at its recorded pass (4c022ded...), sign-off not run again

Every figure of the README's table for the grade came out the same: setup
+17.6 ps at SS, hold +9.5 ps at FF, 53.93 mW, drop 1.46%, 58,367 synthesized
cells, 450,952 um of wire, insertion 258.5 ps and skew 41.0 ps, SLVT 0.23%,
MBIST 4,008 cycles, idle 3.60%, search 54.64 mW, chains of 890 to 891 flops,
2,912 patterns at 89.05% ``clk`` transition coverage (88.80% for the block),
capture margin 817 ps with one bit failing at 807 ps, and every model read back
within bound (worst -7.3 ps). The floorplan check and the STIL read-back, which
had stopped at the clock inverter on chain 6, passed.
