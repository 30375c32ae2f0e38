Repairs of the low-power revision (release 1.5)
===============================================

Release 1.5 is release 1.4 with six port, register and record rules repaired
and the IR analysis fed from a bump map that the 50 um bump pitch allows. The RTL
changes are ``repair/*.patch`` on the revision's copy, and the revision was laid
out again with its own flow, unchanged. This record holds the causes, the
checks that failed on release 1.4's RTL, the bump map, the layout and the
sign-off.

Causes and repairs
------------------

Stray code responses. The scorer counted a request as outstanding from the
cycle its ID entered the request skid buffer and decided whether a response was
stray only when it left the response skid buffer. A response offered while the
request still waited at the port, or one edge before the next request
transferred, was taken as that request's code, and every later response moved
up by one. The scorer now keeps a count of requests that transferred at the
port, marks a response as stray at the edge it transfers when none is left, and
carries the mark through the skid buffer with the code.

Stray flash beats. Fetch opened a slot when the request entered the request skid
buffer and judged beats after the return skid buffer. Beats for a slot whose
request still waited at the port became its record, and the real record was
dropped. A slot now opens at the edge after its request transfers at the port
and closes at the edge at which its last beat transfers. Each beat carries the
verdict of that edge through the return buffer.

BIST start during a run. The waiting start was released as soon as no search
ran, which also held during a BIST run, and the sequencer takes a start only
when idle, so the pulse was lost. The start is now released only when the
sequencer is idle and its done has fallen, and a start that arrives while one
waits joins it.

MBIST_STATUS. Done and the fail bits were cleared in the same edge when a run
started, a waiting start was not visible, and the TAP read the fail bits with
done two ``tck`` flops late. Done now falls when a start is queued, the fail
bits (no reset) change only when a run starts, after done has fallen, and when
it ends, in the edge at which done rises, and the queued start reads as
running. The TAP shows running with no result from its own start's Update-DR
until the handshake has returned to zero.

Records longer than 13 beats. Fetch judged a record only at its last beat, by
comparing the slot's beat count with 4 + ceil(n/8). The count stops at 15 and
nothing flagged a count above 12 by itself, so a record whose length matched a
header n above 64 (14 beats for n 65 to 72, 15 for 73 to 80), or whose count had
stopped at 15 where 4 + ceil(n/8) is 15 too (n 81 to 88), was not flagged. A
last beat whose index is above 12 now sets ``FLASH_FORMAT`` as a mismatch does;
the other format checks are unchanged.

Unaligned APB accesses. The bank decoded ``paddr[11:2]`` only. An address
with ``paddr[1:0]`` not zero now maps nothing, so the access gets
``pslverr`` and no write.

Checks on release 1.4's RTL
---------------------------

The testbench's patch adds six checks to the ``dram``, ``framing``,
``mbist`` and ``apb`` runs, each also runnable alone. On release 1.4's RTL
(``make repair-checks-unrepaired`` takes the four RTL patches out of a copy)
each fails with misses of its own kind:

==================  ======  ===============================================================
Check               Misses  First lines of its own kind
==================  ======  ===============================================================
``code_stray``      367     search 0 with 10 stray code responses: result sent with 0
                            flash and 12 code requests still expected
``flash_stray``     50      search 0 with 1 stray flash episodes: result sent with 8 flash
                            and 234 code requests still expected
``flash_long``      40      ERROR after a record of 14 beats with n 65: register 014 reads
                            00000000, expected 00000004
``bist_restart``    17      start 900 ns into a run: MBIST_STATUS reads 0001 (done 1,
                            running 0, fail 0000) 1999 cycles before the requested run can end
``bist_status``     36      start released 10 ns before a capture: MBIST_STATUS reads 0001
                            (done 1, running 0, fail 0000) 2549 cycles before the requested
                            run can end
``apb_unaligned``   65      write of 1 to 001 gave pslverr 0
==================  ======  ===============================================================

The code check's other misses follow from the first wrong code (wrong flash
and code requests, wrong results). In the ``mbist`` run with its planted fault,
a read straight after a start released from behind a search gave ``0001``,
so failing macros read as passed. On the repaired RTL all twelve runs pass in
both simulators.

Bump map
--------

The earlier map put VDD and VSS rows 25 um apart, each rail on a 50 um pitch
of its own, so neighbouring bumps were 25 um apart: 12 VDD and 8 VSS bumps. The
map now has one array at the 50 um pitch, 4 by 3 sites centred on the die, VDD
and VSS in a checkerboard, 6 bumps and 36 strap points each. On release 1.4's
layout (``79ddf12a``), ``signoff run --only power,ir`` with the new map gave:

==============  ===========  ===============
Figure          Earlier map  One 50 um array
==============  ===========  ===============
Worse rail      1.00%        1.343% (VDD, 9.4 mV)
VSS             not kept     1.189% (8.3 mV)
==============  ===========  ===============

The earlier figure is release 1.4's sign-off figure, the worse of the two
rails.

Both are within 2.4%, so the grid was kept as it is.

Layout
------

The revision's flow ran unchanged from synthesis on the repaired copy
(``make lp-layout``, 8 threads, 8 minutes once the earlier releases' layouts
were built). Synthesis gave 44,737 cells against release 1.4's 44,629, and 371
clock gates against 368. The flow's timing of the finished layout, one mode and
corner a session, is setup +11.4 ps at SS in ``func`` and ``mbist`` and +12.7 ps
in ``capture``, and hold +10.2 ps at FF. Its clock-gating checks give setup
+16.4 ps at SS, at the enable of ``clockgate$_258``, and hold +41.1 ps at FF;
release 1.4 had +45.0 ps and +35.4 ps. Global route left an overflow of 2
tracks, which detailed routing absorbed, and the router reports no DRC. The
layout is ``final.odb`` sha1 ``8d6bfc97`` (row ``repair_15`` of the runs
table).

The worst setup path in ``func`` at SS is new. It runs from ``flash_rsp_slot``
through the open-slot select to ``u_fetch.slot_open``, since a beat is now
judged at the edge at which it transfers, after the 550 ps input budget.
Release 1.4's worst was +10.6 ps, on a register path. An earlier layout of the
same flow on the sources without the record-length repair (``6a5db66d``) had
+2.9 ps on the same path by the flow's timing.

Sign-off
--------

Partial runs on the earlier layout ``6a5db66d`` passed ``lock``, ``design``,
``bench`` (17 of 17), ``coverage``, ``mutants`` (the same survivors as release
1.4), ``equiv``, ``electrical`` and ``slack`` (78 of 78). They failed
``crossings`` (17 of 22): a chain that ends on a ``pclk`` register now ended on
``u_apb_regs.apb_pslverr``, where release 1.4's ended on ``apb_prdata``, so the
listed crossing matched nothing and the new one was unlisted. The entry was
changed to name ``apb_pslverr``, and ``crossings`` then passed 22 of 22.

The development sign-off with ``--record`` ran on the layout ``8d6bfc97`` at
commit ``6297d8b``: ``signoff run signoff/ann_engine_1066_lp.toml -j 8
--record``, 52 minutes. It passed 29 checks and failed ``crossings``, 21 of 22.
In this layout chain 5 also ends on a ``pclk`` register, the configuration
mirror's ``u_config_tx.held_data[5]``. The first entry that matches takes a
crossing, so the mirror's qualified entry took the path to ``scan_out[5]`` and
failed it, because ``scan_out`` has no select from a synchronizer. The
chain-end entry now comes first and names both registers, and ``signoff run
--only crossings`` then passed 22 of 22. The record run wrote its figures to
``runs/signoff.csv``:

==========================  =======================================================
Figure                      Value
==========================  =======================================================
Setup, worst mode at SS     +13.9 ps (``capture``); ``func`` +14.4 ps, ``flash_rsp_slot[0]``
                            to ``u_fetch.slot_open[4]``
Hold at FF                  +10.0 ps
Power at TT                 39.16 mW: cells 14.55 mW, macros 24.61 mW (goal at most 46.0)
Static drop                 ``VSS`` 1.301% (9.11 mV), ``VDD`` 1.270% (8.89 mV), limit 2.4%
Cells by synthesis          44,737; cell area 9,543 um2
Wire length                 384,716 um
Coverage                    lines 99.3%, branches 96.2%
Mutants                     27 of 30, control 17 of 20, the survivors of release 1.4
==========================  =======================================================

The drop on the one 50 um array is 1.30% on the worse rail, within 2.4%, so the
grid was kept as it is and no attempt to strengthen it was needed. On release
1.4's layout the same array gave 1.34% on ``VDD`` and 1.19% on ``VSS``.

Own checks
----------

``make lp-own-checks`` on the layout ``8d6bfc97`` passed the floorplan check
as listed (``FLOORPLAN OPEN``, utilization 50.8% against 54% +- 2, the row in
``signoff/pending``; ``FLOORPLAN PASS`` routed), the clock report (insertion
286.3 ps, skew 59.3 ps over every sink), the scan flush (16 chains of 891 to 892
flops), MBIST (4,008 cycles, all pass), the SLVT share (0.88%), power (search
39.13 mW, shift 8.12 mW, idle 7.80%), the pattern set (2,781 patterns, ``clk``
transition test coverage 85.37% against the 85% aim, block 85.14%, 24.9 ms at
100 MHz shift), the capture checks (99,789 bits at zero delay, SS and FF, no
mismatch; every bit matches down to 717 ps, 2 bits mismatch at 707 ps), LEF
pins against release 1.2's, the four-state netlist check at both mirror starts
and the must-fail runs of the repaired rules on release 1.4's RTL.

The hand-off read-back failed in ``shift`` at SS, TT and FF: the models had
four arcs of ``scan_in[11]`` that the flat timing lacked. Chain 11 starts on
``u_reorder_3.u_test.observe[1]``, an observe register behind a clock gate
whose enable ``test_mode`` holds open in ``shift``, and OpenSTA passes no clock
edge through a gate whose enable the case analysis holds, so the flat timing
saw no clock at that register. The model and the chip do. The flat timing now
sets such a port constant on the port's loads through buffers and inverters
and leaves out the enables of the gates that it holds open (20 in ``shift`` and
``capture``, none in ``func`` and ``mbist``). ``shift`` at SS then agreed at
3,064 arcs, and ``func``, ``capture`` and ``mbist`` at SS agreed as before.
``make lp-handoff`` then read back all twelve models: each agrees with the flat
timing (worst 2.6 ps, ``apb_pwdata[4]`` in ``capture``), and the LEF's pins
equal release 1.2's.

Release run
-----------

``make signoff`` ran in a clean clone of commit ``9346d49`` with an empty build
folder of its own and the pinned 8 threads, one command, in 71 min 56 s. It
rebuilt the layouts of releases 1.1, 1.2 and 1.3 to their recorded sums
(``9c39c042``, ``78792c41``, ``b622d207``) and release 1.5's to ``8d6bfc97``, the
development layout, with ``final.def`` byte for byte the same. The sign-off
with the release bars ended::

  PASS  crossings    22 of 22 items passed, 321 s
  PASS  ir           2 of 2 items passed, 1428 s
  PASS  mutants      2 of 2 items passed, 1511 s
  PASS  faults       1 of 1 items passed, 143 s
  PASS  record       22 of 22 items passed, 0 s
  SIGNOFF PASS ann_engine_1066_lp: 31 passed; not applicable: antenna, rebuilt, levels

with ``drop/VDD`` 1.2699% (8.89 mV) and ``drop/VSS`` 1.3011% (9.11 mV), power
39.16 mW, setup +13.9 ps and hold +10.0 ps, as in development. The sign-offs
of the grade, release 1.1 and the ECO were not run again, since every input
hashed as at their recorded passes. The own checks beside it ended with status
0, with the figures of the development build (``FLOORPLAN OPEN`` on the listed
utilization, clock report 286.3 / 59.3 ps, scan 891 to 892, MBIST 4,008
cycles, SLVT 0.88%, idle 7.80%, 2,781 patterns at 85.37%, ``CAPTURE CHECKS
PASS``, margin 717 ps, twelve models read back with the worst at 2.6 ps, LEF
pins equal, both four-state starts passed, the six must-fail runs failed as they
must). The wrapper around that run did not keep make's exit status; its
recipe exits non-zero only on a sign-off or own check that failed, and none
did. The input hash of the pass is recorded (``6041b4ff``,
``runs/signoff_inputs.txt``). The commits after ``9346d49`` change documents,
the run records and the wording of the pending row, which no check's verdict
reads.

Release run of the tagged commit
--------------------------------

``make signoff`` ran again in a fresh clone of commit ``fa04fe3`` (tag
``v1.5``: the run record and README of the run above, the recorded input hash
and the pending row's wording), with an empty build folder of its own and the
pinned 8 threads, as one command. It ended with exit 0 after 4,322 s. The
layouts of releases 1.1, 1.2 and 1.3 matched their recorded sums, release 1.5's
was ``8d6bfc97`` again, the sign-off with the release bars ended ``SIGNOFF PASS
ann_engine_1066_lp: 31 passed`` with record 22 of 22 and the same figures
(39.16 mW, drop 1.3011%, setup +13.9 ps, hold +10.0 ps, 44,737 cells), the
three earlier sign-offs were not run again (inputs as recorded), and the own
checks ended with status 0 and the same figures. The hand-off read-back's
seen-to-fail runs (``handoff-check-bad``: a moved and a missing arc of the
``func`` model at SS) still fail as they must with the freed clock gates, in
the development build.

After the tag, one comment of the testbench's patch was reworded (the unaligned
APB check's first write); the bench's code is unchanged, and its twelve runs and
the six must-fail runs gave the same verdicts again. The recorded input hash
(``6041b4ff``) is that of the tagged commit's pass; since the bench is among the
sign-off's inputs, the hash of later commits differs from it.
