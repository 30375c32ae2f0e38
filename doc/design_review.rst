=============
Design review
=============

The architecture was reviewed against the requirements before design work began, and a second review found four
more faults. The change of release 1.2 had a review of its own, and so had the plans of the 1066 MHz speed grade
(release 1.3) and of its low-power revision (release 1.4). Each row below is a fault shown with a worked case, the
fix now in the specification, and the testbench run, sign-off check or project script that covers it. Testbench
runs are named as in the testbench.

The first review also recomputed these budgets and found them sound: the outline of about 185 x 123 um, the pins
on each edge, the 20-bit and 23-bit distance widths, the intake beat layout, the 6 to 7 cycles from code arrival
to insert, the insert path within the cycle, and a BIST of about 4,300 cycles including the TAP start and
readout.

First review
============

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 32 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Each filter test read both Bloom macros and each new neighbor wrote both. A record of 64 neighbors with 16
       visited took 112 cycles for 48 new ones, 2.33 cycles each (3.0 at half visited).
     - high
     - Blocked filter. One hash picks macro, word and two bits, tests go one a cycle, and write-backs are posted
       with forwarding.
     - ``workload`` (``neighbor_interval_cycles`` with its visited fraction), ``bloom``
   * - 2
     - With all neighbors visited, a round's eight records are consumed in about 80 cycles while re-rank needs
       128. The next round reissued slot 7 and, with fast flash, overwrote a vector re-rank had not read.
     - high
     - A slot is free only after re-rank has read its vector and the filter its neighbors.
     - ``short``
   * - 3
     - The Bloom clear ends at cycle 256 and the entry's code returned about cycle 290, while table beats are
       written until cycle 520. The entry's lookups met intake writes on single-port SRAMs.
     - high
     - The entry's lookups come after the last table beat. The code request now also waits for it (row 15).
     - ``dram``
   * - 4
     - A record's vector was sent only after the previous record's 64 neighbors had been tested, so re-rank
       started one vector every 64 to 128 cycles.
     - medium
     - Vector rows and neighbor rows are separate read streams in issue order, and vectors never wait behind
       neighbors.
     - ``workload`` (``rerank_interval_cycles``)
   * - 5
     - 32 outstanding code requests with a 64-cycle round trip plus 3 register cycles gave 2.09 cycles a
       neighbor.
     - medium
     - 36 credits and a 36-entry ID queue.
     - ``workload`` (DRAM round trip of 64 cycles)
   * - 6
     - Commands crossed as toggles. ``presetn`` alone flipped the start toggle and the core saw a start nobody
       wrote, ``rst_n`` alone replayed the last start, and ``trst_n`` restarted March C- in mid-search.
     - high
     - Four-phase handshakes that reset to no request on both sides, receivers loading their edge detector in
       reset, and ``trst_n`` brought into ``clk`` through its own synchronizer to abort a BIST.
     - ``rst``, ``preset``, ``trst``, ``crossings``
   * - 7
     - At power-up the ungated wake logic reset first and turned every root gate off, so the gated units saw no
       edge during reset and ``query_tready`` stayed unknown.
     - high
     - The synchronized reset forces every root gate on, and ``rst_n`` is held low for at least 8 cycles.
     - ``xcheck``, ``rst``
   * - 8
     - Two edges after ``rst_n`` fell the intake was cleared while the registered ``query_tready`` was still 1,
       so a beat was taken and lost.
     - high
     - Valid and ready flops enter reset one cycle before the rest of the domain and leave it with the rest.
     - Port assertions in every run, ``rst``, ``preset``, ``trst`` (transfer in the first cycle
       after reset)
   * - 9
     - ``mbist`` had no ``pclk`` and left ``test_mode`` and ``scan_en`` free, so the APB bank was unclocked and
       ``scan_en`` was timed at 1 GHz. ``capture`` had no ``tck``.
     - medium
     - Every mode defines all three clocks, and ``mbist`` holds ``test_mode`` and ``scan_en`` at 0.
     - ``sdc``, ``slack`` in every mode
   * - 10
     - With a beat count alone, a query packet ending early or late left every later query out of step without
       an error.
     - medium
     - ``query_tlast`` frames the packet, and a bad packet is dropped up to its ``tlast`` and flagged. A result
       cut by a reset is flagged too.
     - ``framing``, ``rst``
   * - 11
     - Sign-off adds the stated macro power to the macro Liberty, which already gives about 2.8 mW a clock pin.
       The 23 mW of macros became about 73 mW against the 2.4% drop limit.
     - medium
     - Power analysis reads a run-time copy of each macro Liberty without power tables, so each macro counts its
       stated figure. Straps are widest over the table row.
     - ``power``, ``ir``, power comparison of search and scan shift
   * - 12
     - ``tap_tdo`` launches on the falling edge and the next device samples on the rising edge 20 ns later, so
       a 20 ns budget counted to that edge leaves the block nothing.
     - low
     - The budget counts from the launching falling edge, and the interface document gives the valid time of
       ``tap_tdo`` after it.
     - ``slack``, the figure in the interface document

Second review
=============

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 32 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 13
     - After a reset of one domain alone the APB enable and the core's enable disagreed, and a query could hang.
     - high
     - The enable crosses as a level through a two-flop synchronizer, so the core follows the register after
       either reset alone.
     - ``rst``, ``preset``, ``apb``
   * - 14
     - Transition test could not cover the logic next to the 14 SRAMs. The wrappers had no scan bypass, SRAM
       outputs were unknown in capture and the SRAM input paths were unobserved.
     - medium
     - A scan observe register in each wrapper is loaded with an XOR fold of the SRAM inputs after the BIST
       multiplexer and drives the read data when ``test_mode`` is high.
     - scan shift simulation, ``slack`` in ``capture``
   * - 15
     - If the entry's code request left early, the entry node of a dropped query packet could enter the next
       search.
     - high
     - The entry's code request is sent only after the last beat has shown the packet good and the search has
       started.
     - ``framing``, ``dram``
   * - 16
     - ``trst_n`` held the BIST logic in reset throughout scan test, so its faults escaped capture.
     - medium
     - With ``test_mode`` high the BIST takes its ``clk`` reset from ``rst_n``.
     - scan shift simulation, ``mbist``

Rows 14 and 16 were at first covered only as far as the scan shift simulation and the ``capture`` timing show
that the added flops are in the chains and timed at speed. Release 1.1 added the project's own launch-off-capture
pattern generator, whose coverage is recorded in the run record "Launch-off-capture pattern set and its coverage".

Release 1.2 review
==================

Release 1.2 records a result cut in ``clk`` and reports it to the APB bank by a four-phase event crossing. The
review worked the cases below through the patched RTL and the specification, section Result cut. In the rows,
E1 is the first ``clk`` edge at which the reset synchronizer samples ``rst_n`` low, so ``port_rst_n`` falls at E2,
``core_rst_n`` falls at E3, ``pending`` is set at E4 and ``request`` rises at E5.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 32 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 17
     - ``rst_n`` low for the minimum of 8 cycles. ``core_rst_n`` rises again at E11, about 11 ns after ``rst_n``
       fell, but ``RESULT_CUT`` is set 2 to 4 ``pclk`` edges after ``request`` rises at E5, between about 25 and
       46 ns. The specification (set during the reset) and the interface document (set while the core is still
       in reset) are both wrong for any pulse shorter than about 46 ns, and a read just after the core leaves
       reset sees the bit clear.
     - low
     - Drop both phrases. The 46 ns bound from ``rst_n`` falling is the only rule.
     - ``rst``, 8-cycle pulses in mid-packet at 12 ``pclk`` phases, ``ERROR`` read at the first setup phase that
       ends 46 ns after ``rst_n`` falls
   * - 18
     - The interface document sets the bit when ``rst_n`` is asserted between the start of a packet and its last
       beat. At the port the window is shifted. ``result_tvalid`` is reset only at E3, so a last beat taken at E2
       or E3 completes the packet after ``rst_n`` has fallen and the bit stays clear. A ``result_send`` at E2 or
       E3 raises ``result_active`` while the port is already held in reset, so the bit is set for a packet of
       which no beat ever appeared.
     - low
     - State the rule at the port. A packet whose last beat is taken is never cut, and a packet started in the
       last two cycles before the core reset may be reported though no beat left the port. The testbench takes
       both as allowed outcomes.
     - ``rst`` covers pulses from 0.35 to 19 ns after a last beat, which set nothing. A last beat placed at the
       exact edge against the internal reset is not tested, since the bench does not reach inside the block.
   * - 19
     - The window in which a cut is lost after ``presetn`` is given against the bank's internal reset, which a
       port-level testbench can't see. At the pins, a cut is lost if ``rst_n`` falls up to about 30 ns after
       ``presetn`` rises (``apb_rst_n`` rises 2 or 3 ``pclk`` edges later, and ``cut_rst_n`` 2 or 3 ``clk``
       edges after that). The Both resets row also gives the wrong reason. With both asserted together the event
       is taken at E4, long before ``cut_rst_n`` falls, so the request does go out. It is lost because it meets
       the bank in reset.
     - low
     - Give the window at the pins. A cut is reported when ``rst_n`` falls at least 40 ns (4 ``pclk`` cycles)
       after ``presetn`` rises, and may be lost when it falls earlier. Correct the reason in the Both resets row.
     - ``rst``, a cut 4 ``pclk`` cycles after ``presetn`` is reported, and a ``presetn`` 4 ns after ``rst_n``
       leaves the bit clear
   * - 20
     - The change carries no testbench change. ``rst_min`` still pulses ``rst_n`` for 20 ns, the release 1.1
       minimum of 2 ``pclk`` cycles, and its comments describe the release 1.1 detection. No run shows that an
       8-cycle pulse sets the bit, which is the purpose of the release.
     - medium
     - A testbench patch in the ECO. ``rst_min`` uses 8-cycle pulses, and ``rst`` and ``preset`` add rows 18 and
       19 and both resets overlapping in either order.
     - ``rst`` (the testbench patch of the ECO), and the mutants of the changed logic

These cases were worked and hold:

* An 8-cycle ``rst_n`` at any ``pclk`` phase sets the bit, because ``pending`` and ``request`` are not reset by
  ``rst_n``.
* The latency of 6 ``clk`` and 4 ``pclk`` cycles holds with one missed synchronizer edge on each side.
* One handshake round is about 6 ``clk`` and 6 ``pclk`` cycles. A second cut needs a new query packet of at least
  521 cycles, and ``pending`` would hold it anyway.
* A longer ``rst_n`` gives one event only, because the re-rank gate is forced open and ``result_active`` clears at
  E4.
* Two cuts before a clear set the bit once, and a write of 1 in the ``pclk`` cycle of an event leaves it set.
* ``presetn`` at each handshake phase drops the report, and no false event follows. The sending side stays in
  reset until after the bank leaves reset, and the acknowledge has returned to 0 before that.
* After both resets, together or overlapping in either order, the bit reads 0.
* At power-up with both resets low while the clocks start, no start state reports a cut. If ``clk`` starts only
  after ``presetn`` has been released, a start state with ``result_active`` high does set the bit, so the rule in
  the interface document, section Integration, is needed. Release 1.1 had the same hazard.
* In test mode ``cut_rst_n`` follows ``presetn`` and the cut is taken at the first ``clk`` edge with ``rst_n`` low.
  Capture holds both resets high, so this path is not exercised at speed.
* The crossing matches the crossing list. ``request`` and ``ack`` are flops that feed two-flop synchronizers with
  no logic between, and ``apb_rst_n`` enters ``clk`` through a two-flop reset synchronizer whose test-mode
  multiplexer has a static select.


Release 1.3 review
==================

Release 1.3 lays out release 1.2's RTL again with ``clk`` at 937.5 ps (specification, section Speed grades).
The review worked cases through the grade's plan, its sign-off configuration and the testbench that it runs.
Rows 21 to 23 are its findings. Row 24 takes up the one mutant of release 1.2 that survives every test, since
the grade's sign-off is where it is covered.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 32 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 21
     - The testbench runs ``clk`` at 1.0 ns unless told otherwise. The workload run then gives the activity of a
       1.0 GHz block, so the grade's power, its idle ratio and the IR workload are taken at 1.0 GHz instead of
       1066.7 MHz, while sign-off's power check expects the workload at the period of the SDC. The gate-level
       BIST and capture runs pass at 1.0 ns and show nothing of the grade.
     - medium
     - Every run of the grade passes its period as the plusarg ``period_ns`` (0.9375). The top-level bench
       already reads it, and the gate-level benches' shared clock generator reads it too, with 1.0 ns as its
       default, so the runs of the 1.0 GHz grade are unchanged.
     - The grade's sign-off ``power`` and ``ir``, the record of ``make check-power``, which names the ``clk``
       period it ran at, and the gate-level BIST log of ``make check-mbist`` at 0.9375 ns
   * - 22
     - The plan took the 12% idle budget as the bound on the SLVT share. Leakage is about 0.1% of the busy
       power at TT, and idle power is mostly sequential and clock power, so the SLVT share hardly moves the idle
       ratio and the idle budget does not bound it.
     - low
     - The 35% cap is the bound. A leakage-recovery step after closure returns to a higher threshold voltage
       every SLVT cell whose paths keep their slack.
     - ``make check-slvt``, with the SLVT share and the leakage before and after recovery (specification,
       section Speed grades)
   * - 23
     - The 36 credits keep full rate up to a DRAM round trip of 69 cycles at the pins. A DRAM answers in
       nanoseconds, and 69 cycles are 69 ns at 1.0 GHz but 64.7 ns at 937.5 ps. A round trip of 67.5 ns is 68
       cycles at 1.0 GHz, at full rate, and 72 cycles at 1066 MHz, which gives (72 + 3) / 36 = 2.08 cycles a
       neighbor.
     - low
     - None in the RTL, which the grade keeps. The integration notes give the limit in nanoseconds for each
       grade.
     - The figure in the integration notes, section Speed grade 1066 MHz
   * - 24
     - The mutant of the result cut that bypasses the sending side's reset synchronizer survives every test.
       It moves the release of that side by 2 to 3 ``clk`` cycles, in a window that the specification leaves
       open, so no port shows it. It does change a reset structure, and that is what sign-off's crossings check
       judges.
     - low
     - The mutant is planted as a fault of the grade's sign-off configuration, which must fail ``crossings``.
     - The grade's sign-off ``faults`` item: on the mutant, ``crossings`` reports an unlisted crossing from
       ``u_apb_reset_sync.stage2`` (``pclk``) into ``u_cut_tx.request`` (``clk``), and its reset entry for the
       cut's synchronizer matches nothing


Release 1.4 review
==================

Release 1.4 gates the clocks of the register banks of the 1066 MHz grade (specification, section Low-power
revision). The review worked cases through the plan, its limits, the RTL of the clock gates, clock control, intake
and SRAM wrappers, the power and grade records and the clock-gating settings of synthesis. Rows 25 to 29 are its
findings. Rows 30 and 31 come from an earlier plan for the release, which added spare cells to release 1.3's
routed layout and masked the three valid outputs with the synchronized reset in metal only. That plan was
dropped. Row 30 stands as a rule for any later change at a port, and row 31 is fixed in the interface document.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 32 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 25
     - With each unit's root gate enabled by the unit's own work and a hold-off of 3 cycles, re-rank finishes
       its vectors and its clock stops before ``search_ctrl`` pulses ``result_send`` after its 4 quiet cycles.
       Re-rank never sees the pulse, ``result_done`` never comes and the search hangs until ``rst_n``. The search
       start into an idle list and the neighbor and ID hand-offs at each round start fail the same way. The
       shared ``wake`` hides all of it.
     - high
     - The units keep their shared ``wake``, and only register banks get gates of their own. Enables for each
       unit would need each receiver's enable to rise before its sender's pulse.
     - The locked testbench at 0.9375 ns on the revision's RTL and on its gate-level netlist
   * - 26
     - The table SRAMs hang on ``scorer_clk``, and their write controls are scorer registers. While the intake
       loads the tables the scorer has no work, so an enable of the scorer's own would drop every table write. A
       BIST run starts only when the engine is idle, so the scorer's, fetch's and filter's clocks would stay off
       for the whole March C- and the fail bits would never load.
     - high
     - As row 25, no enables for each unit. Each bank gate's enable includes every term that loads its
       registers, reset and BIST included (``u_scorer.write_data`` opens on the intake's table writes).
     - The locked testbench, and the gate-level MBIST run through the TAP at 0.9375 ns on the revision's final
       netlist
   * - 27
     - ``observe_load`` is the macro access, high nearly every cycle in search, so a gate on that enable would
       save almost nothing of the 640 observe registers' power. Synthesis gates only the enables that the RTL
       has, and adding ``test_mode`` in the netlist alone fails sign-off's ``rtl`` check on all 640 registers.
     - medium
     - The revision's RTL patch loads the observe register only in test mode (``observe_load && test_mode``).
     - Equivalence of the synthesized netlist with the patched RTL, the unit bench of the wrapper's test logic
       (holds in functional mode, loads in test mode, fails on the unpatched logic), the pattern set's coverage
       of the SRAM outputs, and the power record by bank
   * - 28
     - A fifth less cell power misses the goal. 29.4 x 0.8 = 23.5 mW of cells and 24.5 mW of macros make
       48.0 mW against 46.0 mW. The goal needs 7.9 mW, 27% of the cells' power, because the macros count their
       stated figures whatever their clocks do.
     - medium
     - The aim is a saving of at least 27%, with a budget for each bank measured on release 1.3's routed layout
       with the workload's activity, and the saving measured on the synthesized netlist before any layout run.
     - The power record by bank before layout, and sign-off's ``power`` and ``goals`` items on the revision
   * - 29
     - The filter's ``pending_*`` and ``pass_store`` (1,408 flops) load on the last term of the
       merge-and-compare cone, the largest failing class at 937.5 ps. Gated, the enable meets a gate clock 55 to
       95 ps earlier than the registers' and gains back only one AO32, so it fails after the clock tree, while
       synthesis, which times with ideal clocks, would gate it.
     - medium
     - A gating setup margin of 80 ps in synthesis, and those banks stay ungated unless placed timing shows room.
     - The clock-gating checks in every mode at both corners, at placement and after routing
   * - 30
     - ``rst_n`` falls while the last beat of a result packet is offered with ``result_tready`` high. With the
       valid masked at the pin by stage 2 of the reset synchronizer, the pin shows ``result_tvalid`` 0 from the
       second edge, but re-rank's ``port_take`` reads its own valid flop, counts the beat as taken and clears
       ``result_active`` before ``core_rst_n`` falls. No cut is flagged, and the sink holds 15 beats without
       ``result_tlast``.
     - high
     - A port output may be masked only with a term that the unit's own take logic sees too, or with stage 3,
       which falls at the edge that resets the valid flops. Stage 3 would shorten the power-up window from four
       edges to three, which did not justify the change.
     - None now. A later change at a port gets a reset test in mid-traffic with the last beat offered in the
       cycle of the reset edge.
   * - 31
     - From a power-up state with the reset synchronizer's flops at 1, a valid flop at 1 and the root gate
       enables at 0, ``flash_req_valid``, ``code_req_valid`` and ``result_tvalid`` clear at the fourth ``clk``
       edge after ``rst_n`` falls (stage 2 at the second, the gate enable at the third, the gated edge at the
       fourth). The reset table of the interface document said only that they are low.
     - medium
     - The interface document, section Resets, gives the edge and how it is counted, and the ``rst_n`` minimum of
       8 cycles covers it. Partners share ``rst_n`` at chip level.
     - The figure in the interface document, worked through the revision's RTL, and the bench of the port
       edges around ``rst_n`` (``make lp-reset-edges``), which checks the bound from random power-up states on
       release 1.3's and the revision's RTL. The forced worst start (valid at 1 behind a shut gate) was reached
       only in a scratch run, not by the bench's random starts.
