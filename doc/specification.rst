=============================
Sailboat-ANN search engine
=============================

Sailboat-ANN is the graph search engine of a computational-storage SSD controller. The host sends one query at
a time, made of a 128-dimension INT8 vector, an entry node and the product-quantization (PQ) distance tables
for that vector. The engine walks a graph index whose node records live in flash. It scores every new neighbor
with PQ distances looked up in on-chip tables, keeps the best candidates in a sorted list, computes the exact
L2 distance of every node it expands and returns the best 16 of those.

The block is ``ann_engine``, one flat level in ASAP7 at 1.0 GHz with about 64,000 placed cells and 14 SRAM
macros. A second speed grade runs the same design at 1066 MHz (section Speed grades), and its low-power revision
gates the clocks of the register banks (section Low-power revision). Every port, register and data format is
given in the interface document. This document describes how the engine works and how it is
built. Figures that are not yet measured are marked as estimates, and every
figure that rests on the SRAM macros is an estimate, because the platform gives their timing and power at the
typical corner only.


Search
======

A search runs in rounds, as DiskANN-style beam search does. The order of every step is fixed by the rounds and
not by flash or DRAM latency, so the testbench can compare each result exactly with the reference model.

#. A search starts at the last beat of a good query packet while the engine is enabled (``CTRL.ENABLE``). At
   that cycle the core samples its copy of the configuration: the beam width ``W`` clamped to 1 to 8, the list
   size ``L`` clamped to 16 to ``CAND_DEPTH``, and ``max_rounds`` with 0 taken as 1. The candidate list and the
   re-rank list are cleared. The visited filter was cleared during intake, from the header beat on, and its
   256 clear cycles end long before the last beat.
#. The entry node is tested and set in the filter (it always passes), scored and inserted. Its code request
   leaves only now, after the packet has been seen to be good.
#. A round selects up to ``W`` unexpanded entries among the first ``L`` valid entries of the candidate list,
   best first, and marks each one expanded. They are issued to flash in that order, and the i-th issue of a
   round uses slot i. An issue waits until its slot is free, which means that re-rank has read the vector of
   the slot's previous record and the filter has read all its neighbors.
#. Records may return in any order but are consumed in issue order. Each vector goes to re-rank and each
   neighbor ID goes through the filter, one ID a cycle, in record order. Vectors never wait behind the
   neighbors of earlier records. IDs that pass the filter are scored and their PQ distances inserted.
#. The next round selects only after every record of the round has had all its neighbors tested and every
   scored neighbor has been inserted.
#. The search ends when a round selects nothing or after ``max_rounds`` rounds. When re-rank has finished every
   vector and every code request of the search has been answered, the 16-beat result packet is sent, best
   first. The engine is idle again once the last result beat
   has been accepted.

Ties are deterministic. An insert whose distance equals existing entries goes after them, an insert that would
land beyond entry ``CAND_DEPTH`` is dropped, and an insert into a full list pushes out the last entry. The
top-16 list of re-rank follows the same rules, so equal exact distances keep re-rank order. A Bloom false
positive skips a node, and the reference model reproduces it because it uses the same hash in the same order.

The filter is a blocked Bloom filter with two bits a key. The 32-bit node ID is hashed as follows (shifts on
32 bits, bits shifted out are lost)::

    x1 = id ^ (id >> 15)
    x2 = x1 ^ (x1 << 7)
    h  = x2 ^ (x2 >> 11)
    macro = h[0], word = h[8:1], bit_a = h[14:9], bit_b = h[20:15]

A node is new, and passes, if either of its two bits is clear. The test sets both bits. The outcome equals a
sequential test-and-set in arrival order, the entry first and then the neighbors in record order.

Example
-------

Take ``W`` = 2, ``L`` = 16 and ``max_rounds`` = 3, with entry node 100. The PQ distances and neighbor lists are
made up for the example, and an asterisk marks an expanded entry.

.. list-table::
   :header-rows: 1
   :widths: 10 40 50

   * - Round
     - Expanded (slot) and neighbors
     - Candidate list afterwards (ID, PQ distance)
   * - start
     - Entry 100 passes and scores 900
     - 100 (900)
   * - 1
     - 100 (slot 0): 7, 12, 30, all new, scoring 400, 650 and 1200
     - 7 (400), 12 (650), 100* (900), 30 (1200)
   * - 2
     - 7 (slot 0): 100, 12, 41. Only 41 is new and scores 300.
       12 (slot 1): 7, 41, 55. 41 was set by record 7, so only 55 is new and scores 700.
     - 41 (300), 7* (400), 12* (650), 55 (700), 100* (900), 30 (1200)
   * - 3
     - 41 (slot 0): 7, 12, both visited. 55 (slot 1): 30, 62. 62 is new and scores 800.
     - 41* (300), 7* (400), 12* (650), 55* (700), 62 (800), 100* (900), 30 (1200)

The search stops after round 3 because ``max_rounds`` is 3, although 62 and 30 are still unexpanded. Re-rank has
seen the vectors of 100, 7, 12, 41 and 55, in that order. If their exact distances are 15,377, 6,032, 8,900,
5,210 and 9,004, the result packet carries 41, 7, 12, 55 and 100 in beats 0 to 4, and beats 5 to 15 are all
ones. Beat 0 is ``64'h0000_145A_0000_0029`` (distance 5,210 in bits 63:32 and ID 41 in bits 31:0).

Record 12 of round 2 shows why records are consumed in issue order. If record 12 had been consumed first, 41
would have been scored from record 12 instead. The list would be the same here, but with equal distances or
a Bloom false positive the outcome could differ.


Units and rates
===============

.. list-table::
   :header-rows: 1
   :widths: 18 18 64

   * - Unit
     - Module
     - Work and rate
   * - Query intake
     - ``query_intake``
     - AXI4-Stream sink, 128 bits a beat. One header beat, 8 vector beats into the 1,024-bit query register and
       512 table beats. A table beat carries one word for each of four table SRAMs at one address, so every
       beat is one write cycle. A query takes 521 cycles at one beat a cycle.
   * - Fetch and reorder
     - ``fetch_reorder``
     - Issues ``{slot, node ID}`` requests, up to 8 in flight. Writes each 256-bit return beat to row
       ``slot*16 + beat`` of four 128x64 1R1W SRAMs used side by side. A record has 13 beats at most (header,
       4 vector beats and up to 8 neighbor beats). A slot takes beats from the edge after its request transfers
       at the port until its last beat, and other beats are dropped as they transfer. Beats past the 13th are
       not stored, and a record is judged at its last beat: one longer than 13 beats, whatever its header's n,
       or of another length than n gives, sets ``FLASH_FORMAT``. The read port serves two
       streams in issue order: vector rows to re-rank, one row every 4 cycles, and neighbor rows to the filter.
   * - Visited filter
     - ``visited_filter``
     - One test a cycle. A miss posts its write-back to a small buffer for its macro, which drains in a cycle
       when that macro is not read, and reads are forwarded from pending writes. Cleared in 256 cycles.
   * - PQ scorer
     - ``pq_scorer``
     - Requests the 16-byte code of every passed neighbor, up to 36 outstanding. A response is matched against
       the requests that have transferred at the port, as it transfers, and a stray one is dropped. Table SRAM
       m is read at ``code[2m]`` in one cycle and at ``code[2m+1]`` in the next, so eight lookups a cycle and
       one neighbor every 2 cycles. The 16 entries sum to a 20-bit distance. From code arrival to candidate insert takes at
       most 7 cycles.
   * - Candidate list
     - ``candidate_list``
     - ``CAND_DEPTH`` entries in flops, each ``{valid, expanded, distance[19:0], id[31:0]}``, sorted ascending.
       An insert completes in one cycle: the new distance is compared with every entry and the tail shifts.
       Selection uses a priority encoder over the unexpanded entries.
   * - Round control
     - ``search_ctrl``
     - Starts the search, runs the rounds and the slot numbering, and starts the result packet.
   * - Re-rank
     - ``rerank``
     - Eight INT8 lanes compute ``(q - x)^2`` over 128 dimensions in 16 cycles into a 23-bit distance, one
       vector every 16 cycles. Keeps the best 16 ``{distance, id}`` and sends them at the end.
   * - Memory BIST
     - ``mbist_ctrl``
     - One March C- sequencer for all 14 macros in parallel.
   * - TAP
     - ``tap_ctrl``
     - IEEE 1149.1 controller with a 4-bit instruction register.
   * - APB bank
     - ``apb_regs``
     - Control, configuration, status, error flags and performance counters.

Every port is registered at the block edge, and no path from an input port to an output port is
combinational. Valid/ready ports use skid buffers (``skid_buffer``), so both valid and ready come from flops.
SRAM outputs are registered before any arithmetic.

The sustained rates are one neighbor scored every 2 cycles and one vector re-ranked every 16. They follow from
these units as below.

* The scorer needs 2 cycles a neighbor, so it sets the neighbor rate. The filter tests at most one ID a cycle
  and pauses while a write-back buffer is nearly full. It keeps the scorer busy while up to about 30% of a
  record's neighbors are visited.
* The code request loop is the DRAM round trip plus 3 cycles of registers. At 2 cycles a neighbor, 36 credits
  cover 72 cycles, which is more than a 64-cycle round trip at the pins plus the 3 cycles (67 cycles). With 32
  credits the same round trip would give 67 / 32 = 2.09 cycles a neighbor.
* A vector is four 256-bit rows. Eight lanes take 4 cycles a row, so 16 cycles a vector, and the read port
  gives re-rank one row every 4 cycles.

``CAND_DEPTH`` (range 48 to 80) sets most of the area but none of the rates. It was to be set once the first
synthesis had been counted, to the value that brings the placed design nearest 50,000 cells. The first rough
count was 3,500 list flops and 12,000 cells in the list at 64 entries, about 10,500 registers in the block and
35,000 to 40,000 cells out of synthesis.

Synthesis came out larger. Each step of 16 entries costs about 3,500 cells and 880 registers, and even at 48
entries the placed design is well above 50,000 cells, so ``CAND_DEPTH`` is 48 and the planned size is the
measured one: about 58,000 cells out of synthesis and about 64,000 placed. The frozen RTL synthesizes to 58,476
cells, which are 58,462 standard cells and the 14 macros, with 14,296 registers. The placed count is that of the
standard cells after placement, without tap cells, fillers and macros (63,949). The clock tree and hold
repair then add about 4,500 cells, most of them hold buffers, so the routed layout holds 68,499.

The registers of the synthesized netlist by unit are below. The table is generated by
``scripts/register_count.py``, which counts the flops and latches by the instance at the head of their name.

.. list-table::
   :header-rows: 1
   :widths: 20 32 12 36

   * - Unit
     - Instances
     - Registers
     - Largest groups
   * - Query intake
     - ``u_intake``
     - 1,342
     - ``query_vector`` 1,024, ``beat_data`` 128
   * - Fetch and reorder
     - ``u_fetch``
     - 2,197
     - ``u_return_skid.out_data`` 260, ``u_return_skid.spare_data`` 260
   * - Visited filter
     - ``u_filter``
     - 2,101
     - ``pending_data`` 1,024, ``pass_store`` 256
   * - PQ scorer
     - ``u_scorer``
     - 2,102
     - ``queue_id`` 1,152, ``low_entry`` 128
   * - Candidate list
     - ``u_candidate_list``
     - 2,729
     - ``entry_id`` 1,536, ``entry_dist`` 960
   * - Round control
     - ``u_search_ctrl``
     - 335
     - ``picks`` 256, ``entry_id_out`` 32
   * - Re-rank
     - ``u_rerank``
     - 1,739
     - ``top_list.entry_id`` 512, ``top_list.entry_distance`` 368
   * - SRAM wrappers
     - ``u_table_*``, ``u_reorder_*``, ``u_bloom_*``
     - 892
     - ``u_test.observe`` 640, ``u_test.address`` 112
   * - Memory BIST
     - ``u_mbist``
     - 48
     - ``fail`` 14, ``bist_addr`` 8
   * - TAP
     - ``u_tap``
     - 52
     - ``dr_shift`` 32, ``ir_shift`` 4
   * - APB bank
     - ``u_apb_regs``
     - 68
     - ``apb_prdata`` 32, ``max_rounds`` 16
   * - Event counters
     - ``u_perf_counters``
     - 192
     - ``count`` 192
   * - Mirrors
     - ``u_config_tx``, ``u_config_rx``, ``u_status_tx``, ``u_status_rx``
     - 468
     - ``data_out`` 227, ``held_data`` 227
   * - Synchronizers
     - ``u_*_sync``
     - 14
     - ``stage1`` 7, ``data_out`` 4
   * - Clock control
     - ``u_clock_ctrl``
     - 8
     - ``linger`` 2, ``engine_clocked`` 1
   * - Top level
     - ``ann_engine``
     - 9
     - ``error_pending`` 4, ``core_stage_rst_n`` 1
   * - Total
     -
     - 14,296
     -

Outside the list the block has 11,567 registers against about 7,000 in the first count, and the list itself is
smaller (2,729 registers at 48 entries against 3,500 at 64). Most of the difference is in four groups of the
table: the filter's pending write data and pass queue (1,280), the scorer's 36-entry ID queue (1,152), the scan
observe registers of the 14 SRAM wrappers (640) and the two mirrors (468). The logic grows with the registers,
because the flop that synthesis uses (``DFFHQN``) has an inverted output only and the kit has no flop with an
enable, so most registers come with an inverter and a multiplexer cell (AO32).


Memories
========

.. list-table::
   :header-rows: 1
   :widths: 24 20 14 42

   * - Instances
     - Macro
     - Size (um)
     - Use
   * - ``u_table_0`` to ``u_table_7``
     - ``fakeram7_256x32``, single port
     - 8.36 x 42.0
     - PQ tables. SRAM m holds subspace 2m in bits 15:0 and subspace 2m+1 in bits 31:16.
   * - ``u_reorder_0`` to ``u_reorder_3``
     - ``fakeregfile_128x64``, 1R1W, write mask tied high
     - 8.36 x 33.6
     - Reorder buffer, 8 slots of 16 rows of 256 bits. Bits 64i+63:64i of a row are in ``u_reorder_i``.
   * - ``u_bloom_0``, ``u_bloom_1``
     - ``fakeram_256x64``, single port
     - 16.72 x 42.0
     - Visited filter, selected by hash bit 0.

All macro pins are on M4 at the west edge of the macro in R0. The platform's behavioural models for
``fakeregfile_128x64`` and ``fakeram_256x64`` are missing or have the wrong ports, so the project has its own
models of all three macros with the pins of the platform LEF. Read data is valid in the cycle after the clock
edge that samples the read.

Each macro is placed inside a wrapper (``sram_256x32``, ``sram_256x64``, ``sram_128x64_1r1w``), and the macro
inside each wrapper is ``u_macro``. A unit drives enable, write enable, address and write data from registers
in cycle t, the macro samples them at the end of t, and the read data reach the unit in cycle t+1 through the
wrapper's test multiplexer. The unit registers them at the end of t+1.

The wrapper contains three pieces of test logic.

* The BIST multiplexer selects the BIST controls instead of the unit's when ``bist_active`` is high. The BIST
  pins are registered once inside the wrapper, before the multiplexer.
* A comparator checks the read data against the expected background and sets a sticky fail bit. The wrapper
  delays ``bist_check`` and ``bist_expect`` to line up with its read data.
* A scan observe register is loaded at every access with an XOR fold, to the data width, of the macro inputs
  after the BIST multiplexer. With ``test_mode`` high it drives the read data in place of the macro output, so
  the read path has a known launch value and the macro input paths are observed in scan. In the low-power
  revision it loads only in test mode and holds in functional mode (section Low-power revision).

The BIST writes solid backgrounds, every bit equal to ``bist_data``. In the 128-word wrapper, BIST addresses
with bit 7 set are ignored.


Clocks, modes and resets
========================

.. list-table::
   :header-rows: 1
   :widths: 12 22 66

   * - Clock
     - Period
     - Domain
   * - ``clk``
     - 1.0 ns (10 ns in shift)
     - The six units, round control and the BIST. It is the CK of the buffer DRAM's LPDDR5-8000 interface.
   * - ``pclk``
     - 10 ns
     - APB bank, asynchronous to ``clk``
   * - ``tck``
     - 40 ns
     - TAP, asynchronous to ``clk``

.. list-table::
   :header-rows: 1
   :widths: 12 32 32 24

   * - Mode
     - Clocks (ns)
     - Held by case analysis
     - Purpose
   * - ``func``
     - ``clk`` 1.0, ``pclk`` 10, ``tck`` 40
     - ``test_mode`` 0, ``scan_en`` 0, BIST off
     - search
   * - ``shift``
     - ``clk`` 10, ``pclk`` 10 (one tester clock), ``tck`` 40
     - ``test_mode`` 1
     - scan shift at 100 MHz
   * - ``capture``
     - ``clk`` 1.0, ``pclk`` 10, ``tck`` 40
     - ``test_mode`` 1, ``scan_en`` 0
     - launch and capture pulses at speed
   * - ``mbist``
     - ``clk`` 1.0, ``pclk`` 10, ``tck`` 40
     - ``test_mode`` 0, ``scan_en`` 0, BIST on
     - March C- at 1.0 GHz

Every mode defines all three clocks, so no register is left unclocked in any mode. ``scan_en`` is timed only in
``shift``, at 10 ns. The periods above are those of the 1.0 GHz grade. The 1066 MHz grade runs ``clk`` at
937.5 ps in ``func``, ``capture`` and ``mbist`` (section Speed grades).

Resets
------

Each domain has its own active-low reset, ``rst_n`` for ``clk``, ``presetn`` for ``pclk`` and ``trst_n`` for
``tck``. ASAP7 has no scan flop with an asynchronous reset, so the ``clk`` and ``pclk`` domains use synchronous
resets (``if (!rst_n)`` inside ``always_ff @(posedge clk)``) taken from a reset synchronizer. Datapath registers
have no reset. With ``test_mode`` high the synchronizers are bypassed and the tester drives the resets directly.

In ``clk`` the synchronizer has three stages. ``port_rst_n`` is the AND of stages 2 and 3 and resets the
handshake flops (every valid and ready at a port). ``core_rst_n`` is stage 3 and resets everything else. The
ports therefore enter reset one cycle before the logic behind them and leave it in the same cycle, so no port
completes a transfer into logic that is already in reset. A synchronous reset needs clock edges, so the
synchronized reset also forces every root clock gate on, and ``rst_n`` must be held low long enough for the
gates to open and the units to see reset edges (the minimum is given in the interface document, section Integration).

The TAP is not scanned and resets asynchronously on ``trst_n``, as IEEE 1149.1 requires. The BIST logic in
``clk`` is reset by ``core_rst_n`` and also by ``trst_n`` through its own reset synchronizer, so that a TAP reset
aborts a BIST run. With ``test_mode`` high the BIST takes ``rst_n`` in place of ``trst_n``. Otherwise ``trst_n``,
which is held low through scan test, would keep the BIST flops in reset and their faults would never be
captured.

A reset of one domain leaves the other two running.

* ``rst_n`` alone abandons any search, query packet and BIST run. The flash back end, the DRAM port, the query
  source and the result sink share ``rst_n`` at chip level. If one of them did not, a late flash return or code
  response is dropped and flagged, and a partly received packet is dropped at its ``query_tlast`` and flagged.
  A result packet cut short by the reset is flagged in the APB bank (``ERROR.RESULT_CUT``), as the section
  Result cut describes. The APB registers
  keep their values, and the core follows ``CTRL.ENABLE`` again as soon as its synchronizer has settled.
* ``presetn`` alone returns the registers to their defaults, which clears ``CTRL.ENABLE``. A running search is
  not stopped and keeps the configuration it started with. The next good packet is accepted but starts no
  search until software enables the engine again.
* ``trst_n`` alone aborts a BIST run and returns the macros to the engine. A search is not affected, because a
  BIST never runs during a search.

The interface document lists what each reset does at each port.

Query framing
-------------

``query_tlast`` frames the query packet. A packet whose ``tlast`` comes early, or that has no ``tlast`` on its
521st beat, is dropped up to and including its ``tlast`` and flagged. A dropped packet never starts a search.
The table words it wrote are garbage, but the next good packet rewrites every one of them before its search can
start.


Speed grades
============

The block comes in two speed grades. They share one RTL and one function, that of release 1.2, and each grade
is laid out on its own in the same footprint, so the controller floorplan takes either of them.

.. list-table::
   :header-rows: 1
   :widths: 14 22 34 10 20

   * - Grade
     - ``clk`` period
     - ``clk`` source
     - Release
     - Sign-off configuration
   * - 1.0 GHz
     - 1,000 ps
     - CK of an LPDDR5-8000 buffer DRAM
     - 1.2
     - ``signoff/ann_engine_eco.toml``
   * - 1066 MHz
     - 937.5 ps (1066.7 MHz)
     - CK of an LPDDR5X-8533 buffer DRAM
     - 1.3
     - ``signoff/ann_engine_1066.toml``

The period of the 1066 MHz grade is set once, as ``clk_period_ps`` in its sign-off configuration. The layout
flow and sign-off both pass it to the constraints of every mode as ``CLK_PERIOD_PS``, and the ``func``,
``capture`` and ``mbist`` constraints take it in place of 1,000 ps. ``shift`` keeps its 10 ns tester cycle, and
``pclk`` (10 ns) and ``tck`` (40 ns) are the same in both grades.

Two things change with the grade. The first is the ``clk`` period in the at-speed modes, so March C- runs at
1066 MHz and the launch and capture pulses of transition test are 937.5 ps apart. The second is macro power.
Each macro is taken at one access a cycle, and the energy of an access does not change, so its power scales
with the frequency.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Macro power at one access a cycle (mW)
     - 1.0 GHz
     - 1066 MHz
   * - ``fakeram_256x64``
     - 2.5
     - 2.67
   * - ``fakeram7_256x32``, ``fakeregfile_128x64``
     - 1.5
     - 1.6
   * - All 14 macros, an estimate
     - 23.0
     - 24.5

Every other limit of this specification holds in both grades unchanged:

* The port budgets stay in picoseconds, since the wires and registers beyond the ports do not get faster:
  550 ps for flash, 400 ps for the code port, 500 ps for the query and result streams, 5 ns for APB and 20 ns
  for the TAP. In the 1066 MHz grade a flash port therefore leaves the block 387.5 ps of the cycle in place of
  450 ps.
* The die of 208.170 x 140.400 um, the pin positions and their order, and the layers. The grade's sign-off
  holds them to release 1.2's routed layout.
* ``clk`` insertion delay at most 350 ps and skew at most 80 ps.
* SLVT at most 35% of the cells.
* Idle power at most 12% of the standard-cell power at full load, both taken at the grade's frequency.
* Static drop at most 3% on each rail at 1.25 times the greater of sustained search and scan shift power.
* 16 scan chains with lengths within 2%, shifted at 10 ns.
* Memory BIST under 6,000 cycles, and the aim of 85% transition test coverage of the ``clk`` logic.
* The throughput figures, which are counted in cycles: ``neighbor_interval_cycles`` at most 2.0 and
  ``rerank_interval_cycles`` at most 16. The 7-cycle bound from code arrival to candidate insert is in cycles
  too.
* The ``rst_n`` minimum of 8 ``clk`` cycles (interface document, section Integration), which is 7.5 ns at
  937.5 ps.

The testbench is release 1.2's. It takes the ``clk`` period from the plusarg ``period_ns``, 1.0 when none is
given, and every run of the 1066 MHz grade passes 0.9375. That covers the sign-off runs, the workload run whose
activity sets the power, and the gate-level runs.

Timing at 937.5 ps
------------------

Derived as in section Timing, a 937.5 ps cycle leaves 770 ps for logic and wires with the ``DFFHQNx1`` figures
(937.5 - 30 - 15, divided by 1.05, less 80 ps), and about 746 ps after the scan swap. That is about 60 ps
less than at 1.0 GHz.

To see where those 60 ps fall, release 1.2's routed layout was timed at the grade's clock with its own
parasitics (``make grade-start-timing``, timing only, setup at the slow corner, every mode). ``shift`` has no
failing endpoint. ``func``, ``capture`` and ``mbist`` each have 664 failing endpoints with a worst slack of
-60.3 ps, and a total negative slack of -8,534.5 ps in ``func``, -8,533.6 ps in ``capture`` and -8,532.5 ps in
``mbist``. The failing endpoints of ``func`` are grouped below by unit and path class. Those of ``capture`` and
``mbist`` are the same.

.. list-table::
   :header-rows: 1
   :widths: 15 14 9 8 34 20

   * - Unit
     - Class
     - Endpoints
     - Worst (ps)
     - Worst path
     - Plan
   * - ``u_scorer``
     - register to register
     - 9
     - -60.3
     - ``high_entry[96]`` to ``insert_dist[17]``, the insert-distance add
     - synthesis at 937.5 ps, then sizing and threshold voltage
   * - ``u_filter``
     - register to register
     - 587
     - -46.8
     - ``compare_word[1]`` to ``pending_data[1][49]``
     - as above
   * - ``u_rerank``
     - register to register
     - 43
     - -45.8
     - ``difference[33]`` to ``square[79]``, the squaring multiplier
     - as above
   * - ``u_candidate_list``
     - register to register
     - 20
     - -42.1
     - ``u_search_ctrl.select_limit[2]`` to ``choice[47]``
     - as above
   * - ``u_fetch``
     - input to register
     - 3
     - -38.9
     - ``flash_req_ready`` to ``u_request_skid.spare_data[32]``
     - sizing, port buffer placement, clock arrival
   * - ``u_fetch``
     - register to output
     - 2
     - -29.3
     - ``u_request_skid.out_data[14]`` to ``flash_req_data[14]``
     - as above

Release 1.2's cones were mapped by synthesis for 1,000 ps. For the four register-to-register classes,
synthesis at 937.5 ps re-maps the cones first, and the synthesized netlist's own worst path and the placed
timing will show how much of the deficit that takes back. What is left is taken by sizing and by
threshold-voltage swaps in the repairs after placement and after routing.

The two flash port classes keep their 550 ps budgets, so the shorter cycle comes entirely out of the block's
side. They rely on sizing, on the port buffer being placed beside its pin, and on the clock arrival of the port
registers. An arrival can be moved only within the 80 ps skew limit, and only as far as the timing sign-off
still finds the port registers close to their mean arrival.

No RTL change is planned. One would be made only if the worst-path report of the grade's layout demands it,
and then inside the 7-cycle bound from code arrival to candidate insert.

Synthesis at 937.5 ps and the repairs of the flow took the four register-to-register classes back without an RTL
change. The paths that the grade's flow had to add repairs for were others: the BIST observe registers of the
table SRAMs, which only ``capture`` times, since ``func`` holds their ``active`` register by case analysis. The
grade's flow therefore repairs setup in every mode at placement, and repairs every mode at both corners on the
extracted wires after routing (run record of the grade). The signed layout meets setup by +17.6 ps at SS in
``func``, ``capture`` and ``mbist`` and hold by +9.5 ps at FF.

Threshold voltage and leakage
-----------------------------

Leakage is about 0.1% of the busy power at TT, and idle power is mostly sequential and clock power. A larger
SLVT share therefore hardly moves the idle ratio, and the 12% idle budget does not bound it. The 35% cap does.
To keep SLVT to the paths that need it, a leakage-recovery step after timing closure returns to a higher
threshold voltage every SLVT cell whose paths keep their slack at that threshold.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - 1066 MHz grade, routed and repaired
     - Before recovery
     - After recovery
   * - SLVT share of cells (limit 35%)
     - 2.60%
     - 0.23%
   * - Standard-cell leakage at SS
     - 286.4 uW
     - 179.7 uW

Recovery moved 1,625 of 1,778 SLVT cells to LVT and 958 of those on to RVT, each keeping 10 ps of setup slack
through it in every mode by the flow's timing, and left the clock gates alone, whose delay the tree was balanced
with. At TT the standard cells of the signed layout leak 16.5 uW, 0.03% of the search power.


Low-power revision
==================

Release 1.4 is the 1066 MHz grade with register clock gating. It runs release 1.3's function cycle for cycle with
``clk`` at 937.5 ps in the same footprint. Its sign-off configuration (``signoff/ann_engine_1066_lp.toml``) holds
every limit of the grade and adds a goal of at most 46.0 mW for the power at TT in the workload's search window.

Release 1.3 draws 53.9 mW there. The 14 macros take 24.5 mW of it at their stated figures, which no clock gate
changes, and the standard cells about 29.4 mW. The cells alone must therefore give up 7.9 mW, so the revision aims
at a saving of at least 27% of their power. Most of that power goes into registers that hold. The kit has no flop
with an enable, so a register holds through an inverter and an AO32 multiplexer while its clock pin toggles in
every cycle that its unit runs. At 1.0 GHz the cells' 28.7 mW were 17.8 mW of sequential power and 7.9 mW of clock
tree, and the large banks (the query vector, the scorer's ID queue, the candidate list, the re-rank top list) load
far less often than they hold.

What changes
------------

* Synthesis turns register enables into clock gates. Each gate is the library's integrated clock gate
  (``ICGx2_ASAP7_75t_R``) and drives 8 to 32 register bits, which take every edge that passes it and lose their
  inverter and multiplexer. The gates come from the enables of the RTL, which places no gate beyond the seven
  root gates.
* The observe register of each SRAM wrapper loads on a macro access only in test mode (``observe_load &&
  test_mode``). It serves scan alone, and it used to load at every macro access, which in search is nearly every
  cycle, so a gate on that enable would hardly ever shut. In functional mode the register now holds.
* The reset multiplexers are library cells behind a wrapper (``reset_mux``, an ``INVx1`` and an ``AO22x1``), in
  the four reset synchronizers and for ``core_rst_n``, ``port_rst_n`` and ``bist_rst_n``. Release 1.3's synthesis
  built the APB reset multiplexer as an ``OA222`` with the consensus term (``presetn`` or the synchronized reset),
  which keeps ``presetn`` on the functional reset net by structure while ``test_mode`` is 0. Sign-off's crossing
  check failed it in the grade's fourth layout run, and a layout stage of the grade rebuilt it. As cells, each
  multiplexer keeps its two terms behind their selects, so the synthesized netlist has to pass the crossing check
  as it stands, and the revision has no such layout stage.

Synthesis of the revision gives 44,643 cells with 14,300 registers, against 58,367 cells for release 1.3. It puts
361 gates in front of 10,479 register bits. The 640 observe bits keep their multiplexer behind their 20 gates,
and no other gated bit keeps one. Another 205 bits in sets smaller than 8 and 227 bits with a late or untimed
enable get no gate.

What stays
----------

* Every target of the 1066 MHz grade (section Speed grades), with ``clk`` at 937.5 ps in ``func``, ``capture``
  and ``mbist``.
* The footprint. The die of 208.170 x 140.400 um, the pins with their positions, layers and order, and the macro
  placement are those of release 1.2's routed layout, to which sign-off holds them. The cells that gating frees
  show as a lower utilization in that outline.
* The function, cycle for cycle. No register, pipeline stage or cycle of the search changes, and the locked
  testbench must pass unchanged at 0.9375 ns with the same neighbor and re-rank intervals.
* The seven root clock gates and the shared ``wake`` (section Clock gating). Units hand pulses and valids to each
  other in the cycle after a wake term rises, and the intake's table writes and the BIST runs ride on the
  scorer's, fetch's and filter's clocks, so an enable for each unit would lose them (design review, rows 25
  and 26).

Gating plan by bank
-------------------

Each register gate takes its clock from the root gate of its unit, so a gated register sits behind two gates. The
gates of the synthesized netlist by unit are these:

.. list-table::
   :header-rows: 1
   :widths: 30 25 25 20

   * - Unit
     - Bits gated
     - Gates
     - Bits a gate
   * - Query intake
     - 1,313
     - 42
     - 31.3
   * - Fetch and reorder
     - 1,401
     - 48
     - 29.2
   * - Visited filter
     - 467
     - 16
     - 29.2
   * - PQ scorer
     - 2,055
     - 65
     - 31.6
   * - Candidate list
     - 2,629
     - 101
     - 26.0
   * - Round control
     - 288
     - 9
     - 32.0
   * - Re-rank
     - 1,686
     - 60
     - 28.1
   * - SRAM wrappers
     - 640
     - 20
     - 32.0
   * - Total
     - 10,479
     - 361
     - 29.0

The gated banks follow. A bank is one register of the RTL with all its bits. A gate can serve two small banks that
load together, so the rows of a unit may count one gate twice, and banks under 128 bits are summed for each unit.

.. list-table::
   :header-rows: 1
   :widths: 24 46 15 15

   * - Unit
     - Bank
     - Bits
     - Gates
   * - Query intake
     - ``u_intake.query_vector``
     - 1,024
     - 32
   * -
     - ``u_intake.beat_data``
     - 128
     - 5
   * -
     - ``u_intake.table_wr_data``
     - 128
     - 4
   * -
     - 2 smaller banks
     - 33
     - 2
   * - Fetch and reorder
     - ``u_fetch.current_row``
     - 256
     - 8
   * -
     - ``u_fetch.next_row``
     - 256
     - 9
   * -
     - ``u_fetch.reorder_wdata``
     - 256
     - 8
   * -
     - ``u_fetch.slot_node``
     - 256
     - 8
   * -
     - ``u_fetch.vec_data``
     - 256
     - 9
   * -
     - 10 smaller banks
     - 121
     - 9
   * - Visited filter
     - ``u_filter.bloom_wdata``
     - 128
     - 4
   * -
     - 16 smaller banks
     - 339
     - 12
   * - PQ scorer
     - ``u_scorer.queue_id``
     - 1,152
     - 36
   * -
     - ``u_scorer.high_entry``
     - 128
     - 5
   * -
     - ``u_scorer.low_entry``
     - 128
     - 4
   * -
     - ``u_scorer.u_response.out_data``
     - 128
     - 4
   * -
     - ``u_scorer.u_response.spare_data``
     - 128
     - 4
   * -
     - ``u_scorer.write_data``
     - 128
     - 4
   * -
     - 8 smaller banks
     - 263
     - 9
   * - Candidate list
     - ``u_candidate_list.entry_id``
     - 1,536
     - 96
   * -
     - ``u_candidate_list.entry_dist``
     - 960
     - 48
   * -
     - 5 smaller banks
     - 133
     - 5
   * - Round control
     - ``u_search_ctrl.picks``
     - 256
     - 8
   * -
     - ``u_search_ctrl.entry_id_out``
     - 32
     - 1
   * - Re-rank
     - ``u_rerank.top_list.entry_id``
     - 512
     - 32
   * -
     - ``u_rerank.top_list.entry_distance``
     - 368
     - 16
   * -
     - ``u_rerank.row_data``
     - 256
     - 8
   * -
     - ``u_rerank.square``
     - 128
     - 4
   * -
     - 10 smaller banks
     - 422
     - 16
   * - SRAM wrappers
     - 14 smaller banks
     - 640
     - 20
   * - Total
     -
     - 10,479
     - 361

The two tables are generated by ``scripts/gate_plan.py`` from the revision's synthesized netlist, by unit with
``--by unit`` and by bank without an option. The script follows each register gate's clock output through buffers
to the registers that it drives and groups them by the source name that each register carries. With
``--by ungated`` it lists the large banks that have no register gate, with the clock that they take:

.. list-table::
   :header-rows: 1
   :widths: 24 40 12 24

   * - Unit
     - Bank
     - Bits
     - Clock
   * - Fetch and reorder
     - ``u_fetch.u_return_skid.out_data``
     - 260
     - ``u_fetch_gate``
   * -
     - ``u_fetch.u_return_skid.spare_data``
     - 260
     - ``u_fetch_gate``
   * - Visited filter
     - ``u_filter.pending_data``
     - 1,024
     - ``u_filter_gate``
   * -
     - ``u_filter.pass_store``
     - 256
     - ``u_filter_gate``
   * -
     - ``u_filter.pending_word``
     - 128
     - ``u_filter_gate``
   * -
     - ``u_filter.written_data``
     - 128
     - ``u_filter_gate``
   * - Event counters
     - ``u_perf_counters.count``
     - 192
     - ``clk``
   * - Mirrors
     - ``u_status_rx.data_out``
     - 200
     - ``pclk``
   * -
     - ``u_status_tx.held_data``
     - 200
     - ``clk``
   * - Smaller banks
     -
     - 1,173
     -
   * - Total
     -
     - 3,821
     -

The filter's pending entries and pass store (``pending_data``, ``pending_word`` and ``pass_store``, 1,408 bits)
are left out on purpose, as section Enable timing explains. The mirrors' ``clk`` side, the fetch return skid
and the event counters got no gate from this synthesis. The power by bank of the synthesized netlist shows what
each of these banks costs against its budget before any layout run.

The observe registers got their gates only once synthesis timed ``test_mode`` and each wrapper's registered BIST
select as signals. The functional constraints hold both constant, which leaves the observe enable (an access in
test mode) untimed, and an untimed enable keeps its multiplexer with no gate. Synthesis of the revision therefore
times them, with an arrival at the clock edge for ``test_mode`` and the raw resets held high, as capture holds
them. In ``func`` and ``mbist`` these 20 gates are shut by ``test_mode``, so their registers see no clock there.

Power budget by bank
--------------------

The budget follows from release 1.3's routed layout, run with the workload and timed at TT instance by instance.
There the standard cells draw 30.1 mW in the search window, 18.9 mW of it in the registers and their hold logic
and 8.0 mW in the clock tree. A bank behind a gate keeps about the share of its register power at which the gate
is open, which we take as the share of ``clk`` edges at which any bit of the bank loads. The observe registers
count as always shut, because they hold in functional mode.

.. list-table::
   :header-rows: 1
   :widths: 40 10 12 14 14

   * - Bank
     - Bits
     - Open (%)
     - Release 1.3 (mW)
     - Saving (mW)
   * - ``u_candidate_list.entry_id``
     - 1,536
     - 3.8
     - 2.00
     - 1.92
   * - ``u_intake.query_vector``
     - 1,024
     - 0.0
     - 1.38
     - 1.38
   * - ``u_candidate_list.entry_dist``
     - 960
     - 3.8
     - 1.22
     - 1.17
   * - Observe registers of the 14 wrappers
     - 640
     - 0.0
     - 0.97
     - 0.97
   * - ``u_scorer.queue_id``
     - 1,152
     - 37.8
     - 1.49
     - 0.93
   * - ``u_rerank.top_list.entry_id`` and ``entry_distance``
     - 880
     - 0.5
     - 1.11
     - 1.11
   * - Fetch rows and slots (``current_row``, ``next_row``, ``slot_node``, ``vec_data``, ``reorder_wdata``)
     - 1,280
     - 0.7 to 46.8
     - 1.76
     - 1.51
   * - Fetch return skid (``out_data``, ``spare_data``)
     - 520
     - 0.0 and 9.5
     - 0.71
     - 0.67
   * - ``u_rerank.row_data`` and ``u_search_ctrl.picks``
     - 512
     - 11.8 and 0.7
     - 0.72
     - 0.67
   * - ``u_status_tx.held_data`` (status mirror, ``clk`` side)
     - 200
     - 1.6
     - 0.26
     - 0.26
   * - Other banks of 8 bits and more
     -
     -
     -
     - 3.59
   * - Register banks
     -
     -
     -
     - 14.17

The goal of 46.0 mW leaves 21.5 mW for the cells once the macros have their 24.5 mW, so the cells must give up
7.9 mW against sign-off's 29.4 mW, or 8.6 mW against the 30.1 mW of this measurement. The register banks alone
are budgeted at 14.2 mW, which leaves a margin of 5.6 mW on the larger figure. The clock tree below the gates
saves more on top and is not counted. The banks that the revision's synthesis left without a gate, and the
saving measured bank by bank on its netlist, are in the run record of release 1.4.

Clock tree plan
---------------

The tree grows from seven gates to 368, the seven root gates at the root and the 361 register gates below them.
Each register gate is placed at the middle of its registers before the tree is built. The tree builder then
balances it as a branch point: the gate's clock pin is a sink of the tree above it, and its registers are the
sinks of a subtree of their own. At most 32 registers share a gate, about one leaf cluster of the tree, so each
gated branch is balanced as one group of sinks.

The limits are those of the grade, taken over every sink, gated or not. The insertion delay at the slow corner is
at most 350 ps and the skew at most 80 ps. The clock report must measure both over every flop and macro clock pin,
behind a register gate or not, and give the gate count and the levels of the tree.

Enable timing
-------------

A gate samples its enable at its own clock pin, which lies above its registers' leaf levels. At SS that pin sees
the edge 55 to 95 ps earlier than the registers do, and synthesis, which times with ideal clocks, does not see the
difference. Synthesis therefore gives every enable a gating setup margin of 80 ps, so an enable that does not
settle 80 ps before the ideal edge keeps its multiplexer. What the margin leaves out, up to 15 ps at the latest
leaf and the gate's own setup time, is for the clock-gating checks of the layout to show. Those checks time setup
and hold at the enable and the test enable of every gate, in every mode at both corners, after placement and after
routing.

The filter's pending entries and pass store load on the last term of the merge-and-compare cone. That cone ends in
the largest failing class found when release 1.2's layout was timed at 937.5 ps (``u_filter``, 587 of 664
endpoints, worst -46.8 ps, section Timing at 937.5 ps). A gate on those enables would meet a clock up to 95 ps
early and gain back only one AO32, so they stay ungated unless placed timing shows room, and they are not in the
budget.

Test enable and enable terms
----------------------------

Every gate's test enable is ``scan_en``, so every gate is open in shift. In capture each gate follows its
functional enable, which the pattern set loads as it loads any other register input. Synthesis ties the test
enable of the gates that it infers to 0, so the revision's floorplan stage connects each of them to ``scan_en`` and
stops if a gate is left off it.

Each gate's enable includes every term that loads its registers, reset and BIST included. Synthesis builds the
enable from the whole load condition in the RTL, and the equivalence check of the gated netlist against the RTL
has to prove it. ``u_scorer.write_data``, for example, loads on the intake's table writes, so its four gates open
for them while the scorer has no search work. In this netlist no register with a synchronous reset has a gate,
but the rule holds for any later one.


Crossings
=========

Crossings are few and slow. Levels cross through two-flop synchronizers (``sync_2ff``), and multi-bit values
cross through continuous four-phase mirrors in which the data are held while the request is high. A receiver
in reset loads its edge detector from its synchronizer output and both sides reset to no request, so a reset
on either side alone never creates a command or a false update. A toggle scheme would fail here, because a
reset of the sender alone flips the toggle.

.. list-table::
   :header-rows: 1
   :widths: 26 16 58

   * - Signal
     - From, to
     - Scheme
   * - ``rst_n``
     - port, ``clk``
     - Reset synchronizer giving ``port_rst_n`` and ``core_rst_n``
   * - ``presetn``
     - port, ``pclk``
     - Two-flop reset synchronizer
   * - ``trst_n`` (BIST reset)
     - port, ``clk``
     - Two-flop reset synchronizer, replaced by ``rst_n`` in test mode
   * - ``CTRL.ENABLE``
     - ``pclk``, ``clk``
     - Level through a two-flop synchronizer. Being a level and not a command, the enable in the core always
       follows the register within a few cycles, after a reset of either side alone.
   * - ``W``, ``L``, ``max_rounds``
     - ``pclk``, ``clk``
     - Configuration mirror. The APB side loads a held copy and raises the request, the core captures on the
       synchronized rising edge and raises the acknowledge, then both fall in turn, and the cycle repeats.
       The core samples its copy at search start.
   * - Status, error pending bits, counters
     - ``clk``, ``pclk``
     - Status mirror, run the same way from a snapshot that the core holds
   * - Result cut
     - ``clk``, ``pclk``
     - Four-phase event crossing. The request is held until the acknowledge is seen, and a second event waits
       until the handshake has returned to zero
   * - APB reset (``apb_rst_n``)
     - ``pclk``, ``clk``
     - Two-flop reset synchronizer for the sending side of the result cut, bypassed in test mode
   * - BIST start
     - ``tck``, ``clk``
     - Four-phase command from the Update-DR of ``MBIST_CTRL``
   * - BIST done, fail bits
     - ``clk``, ``tck``
     - ``done`` and running through two-flop synchronizers. The 14 fail bits change only while ``done`` is low, and
       the synchronized ``done`` qualifies them outside the TAP's own start handshake (section Memory BIST).

Every error type has a pending bit in the core, set by its event and cleared when the status mirror takes a
snapshot. The APB side sets the sticky bit of ``ERROR`` when a delivered snapshot carries it. ``RESULT_CUT`` has
a crossing of its own, described below.

One round of a mirror takes two synchronizer delays in each domain, about 80 ns, so a configuration write
reaches the core and a counter reaches the APB bank within two rounds, well under 1 us.

Result cut
----------

A result packet is open from the cycle in which the re-rank unit starts to send it (``result_active`` rises)
until its last beat is taken at the port. If ``rst_n`` arrives while a packet is open, the packet is cut, and
software learns of it through ``ERROR.RESULT_CUT``. The record of the cut has to outlive the ``clk`` reset that
caused it, so it is kept in ``clk`` by flops that ``rst_n`` does not reset, and it crosses to ``pclk`` by a
four-phase event crossing.

The cut is taken in the first cycle of the core reset, the cycle in which ``core_rst_n`` is first low, when
``result_active`` still shows the packet. At the port the window is shifted by the synchronizer. A last beat
taken up to and including the first core reset edge completes the packet, so a packet whose last beat is taken
is never cut. A packet that the re-rank unit starts in the two cycles before the core reset, while the ports are
already held in reset, can be reported although none of its beats left the port. A reset between packets takes
nothing.

The sending side in ``clk`` (``cdc_event_tx``) sets ``pending`` on the event, raises ``request`` once the
previous handshake has returned to zero, and drops it when the synchronized acknowledge is seen. An event that
comes while a handshake is in flight stays pending and is sent after it. The receiving side in ``pclk``
(``cdc_event_rx``) brings the request in through a two-flop synchronizer. Its acknowledge flop follows the
synchronizer output and is also the edge detector, so the rising edge of the request sets ``RESULT_CUT`` for
one ``pclk`` cycle. The acknowledge flop has no reset, and while the APB bank is in reset an event is lost
with the rest of the bank's state.

The sending side is reset by the APB bank's reset, brought into ``clk`` through a two-flop reset synchronizer
(``apb_rst_n`` to ``cut_rst_n``), and never by ``rst_n``. It therefore leaves reset two or three ``clk`` cycles
after the bank, and no request can reach a bank that is still in reset. The cases are as follows.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Case
     - ``RESULT_CUT``
   * - ``rst_n`` alone, packet open
     - Set within 6 ``clk`` cycles and 4 ``pclk`` cycles of ``rst_n`` falling (46 ns at 1 GHz and 100 MHz),
       which can be after the core has left a short reset. A read whose setup phase ends after that sees it.
       Any pulse that meets the ``clk`` minimum of 8 cycles is long enough.
   * - ``rst_n`` alone, no packet open
     - Not set
   * - Two cuts before software clears the bit
     - Set once, and a second cut after a clear sets it again. The second event waits in ``pending`` if the
       first handshake is still in flight.
   * - A write of 1 in the ``pclk`` cycle of an event
     - Stays set, since a new event wins over the clear
   * - ``presetn`` alone
     - Cleared with the rest of the bank. A report still in flight is dropped, because it meets the bank in
       reset or the sending side is reset too. The engine keeps running.
   * - Both resets together
     - The event is taken and its request goes out, but it reaches a bank that is in reset, and the sending
       side is reset after it. After a reset of both domains, together or overlapping in either order, the bit
       reads 0. At the pins, a cut is reported when ``rst_n`` falls at least 40 ns (4 ``pclk`` cycles) after
       ``presetn`` rises, and may be lost when it falls earlier, because ``apb_rst_n`` rises 2 or 3 ``pclk``
       edges after ``presetn`` and ``cut_rst_n`` 2 or 3 ``clk`` edges after that.
   * - Power-up
     - Both resets are low while the clocks start (interface document, section Integration). Whatever the
       start state, the sending side is held in reset until the bank leaves reset, and a start state that
       looks like an open packet meets the core reset before that, so nothing is reported.
   * - Test mode
     - The reset synchronizers are bypassed. The sending side follows ``presetn``, and the cut is taken at the
       first ``clk`` edge with ``rst_n`` low. The crossing's own synchronizers stay in place.

One round of the handshake takes two synchronizer delays in each domain, about 6 ``clk`` and 6 ``pclk``
cycles. Two cuts are always further apart than that, since a second cut needs a whole new search and result.


Clock gating
============

Each unit has a root clock gate in the top (``clock_gate``, an ``ICGx4_ASAP7_75t_R``): intake, fetch, filter,
scorer, list (``candidate_list`` and ``search_ctrl``), re-rank and BIST. The SRAM clock pins hang on the gated
clock of their unit. ``clock_ctrl`` computes the enables from registers and is not gated itself.

The enable of every unit is set while either reset is asserted, or when ``wake`` is set. ``wake`` is set when
``query_tvalid`` has been seen (registered), the intake is busy, a search runs, a result is being sent, or a
BIST is pending or running. All units share ``wake``. Finer enables per unit would have to raise each receiver's
enable before its sender's pulse (design review, row 25).

The test enable of every gate is ``scan_en``, so every gate is open during shift. The reset synchronizers,
``clock_ctrl`` and the ``clk`` halves of the synchronizers and mirrors are not gated.

Idle power, with no query in flight and the APB bus alive, must be at most 12% of the standard-cell power at
full load. In idle only the clock root, the root gates, the wake logic, the synchronizers and the APB bank
toggle.


Floorplan
=========

The outline is a rectangle 1.5 times as wide as it is tall, at 54% utilization, counting standard cells, tap
cells and macros over the core area. It was fixed at RTL freeze from the cell area that synthesis measured,
with ``CAND_DEPTH`` at 48.

.. list-table::
   :header-rows: 1
   :widths: 50 20 30

   * - Item
     - Area (um\ :sup:`2`)
     - Basis
   * - 58,462 cells, 14,296 of them registers
     - 9,469
     - synthesis at the slow corner, flops swapped for scan flops
   * - Tap cells
     - 148
     - estimated before placement (159 um\ :sup:`2` as placed)
   * - 8 x ``fakeram7_256x32``
     - 2,809
     - 8.36 x 42.0 um
   * - 4 x ``fakeregfile_128x64``
     - 1,124
     - 8.36 x 33.6 um
   * - 2 x ``fakeram_256x64``
     - 1,404
     - 16.72 x 42.0 um
   * - Total
     - 14,954
     -

At 54% the core needs 14,954 / 0.54 = 27,693 um\ :sup:`2`. A 1.5:1 rectangle of that area is
sqrt(27,693 / 1.5) = 135.9 um tall and 203.8 um wide. On the row and site grid (0.27 um rows, 0.054 um sites)
this gives 504 rows of 3,775 sites:

.. list-table::
   :header-rows: 1
   :widths: 30 25 25 20

   * - Outline
     - Width (um)
     - Height (um)
     - Area (um\ :sup:`2`)
   * - Core
     - 203.850
     - 136.080
     - 27,740
   * - Die (2.16 um margin)
     - 208.170
     - 140.400
     - 29,227

The core is 53.9% full at the floorplan, before the clock tree and repair add cells. The plan had estimated
185 x 123 um for about 10,000 registers. With the 14,296 registers counted above, the outline grew by about a
fifth. Macros take 19% of the core.

Pins are placed on M4 on the west and east edges and on M5 on the north and south edges.

.. list-table::
   :header-rows: 1
   :widths: 12 40 12 36

   * - Edge
     - Interfaces
     - Pins
     - Tracks (48 nm pitch)
   * - West
     - Flash request and return
     - 328
     - about 2,560, one pin in 8
   * - North
     - DRAM code port
     - 164
     - about 3,850
   * - East
     - Query and result streams
     - 198
     - about 2,560
   * - South
     - APB, TAP, scan, clocks and resets
     - 124
     - about 3,850

The regions follow the data flow.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Region
     - Contents
   * - North, centre and east
     - The eight table SRAMs in four mirrored pairs, pins facing the channel of each pair, in a row along the
       north edge. The lookup registers and adder tree of the scorer lie beneath them, and the code port
       registers are at the north edge.
   * - North-west
     - The two Bloom SRAMs as a mirrored pair, with the filter logic in their shared channel.
   * - West
     - The four reorder SRAMs as a 2 x 2 group, set back from the west edge so that the flash port registers
       lie between the edge and the macros.
   * - Centre
     - Candidate list and round control.
   * - South-west and south centre
     - Re-rank lanes, query vector register and top-16 list.
   * - East
     - Intake and the result stream registers.
   * - South
     - APB bank, TAP, BIST sequencer and the synchronizers. ``clk`` enters at the centre of the south edge.

Macro channels leave room for about five hold buffers on each SRAM input. The scripts find every macro, pin
group and region by query, with no instance lists typed into them.


Clock tree
==========

``clk`` enters at the south centre and runs a short trunk to a root near the die centre. The root clock gates
sit at the root, so in idle nothing below them toggles. The trunk and the large buffers use a higher layer.

The insertion delay at the slow corner must be at most 350 ps, to balance with the controller fabric, and the
skew at most 80 ps. Both are measured by the project's own script over the flops and the macro clock pins.
Port budgets count from the mean clock arrival at the port registers, so the timing sign-off also holds the
port registers close to that mean.


Power grid and IR drop
======================

VDD and VSS use followpins on M1 and M2, straps on M5, M6 and M7, and a mesh on M8 and M9 under bumps at a
50 um pitch. The bumps form one array at that pitch both ways, 4 by 3 sites centred on the 208.17 x 140.40 um
die, with VDD and VSS in a checkerboard, six bumps of each rail. Each bump's 16 um footprint covers two M9 straps
of its rail, and three points along each of them are the rail's sources for the IR analysis, 36 a rail. Signals
stay on M1 to M7.

The static drop must be at most 3% on each rail at 1.25 times the greater of two powers: sustained search and
scan shift with random fill. Drop is linear in current, so the limit at the workload's own power is
3% / 1.25 = 2.4%, which is 16.8 mV at the typical 0.7 V. The analysis runs at the workload's power against
2.4%. The project's power comparison script finds which of search and shift draws more, and that one is the
workload for the power and IR checks. The drop of the chip grid and package adds to this block's, as the
interface document, section Integration, says.

Each macro is taken at one access a cycle, 2.5 mW for ``fakeram_256x64`` and 1.5 mW for the other two. The 14
macros draw 2 x 2.5 + 12 x 1.5 = 23 mW at 1.0 GHz, an estimate, and section Speed grades gives the 1066 MHz
figures. The platform Liberty of these fake macros gives about 2.8 mW for each clock pin at 1 GHz, so reading it
as well would count every macro about three times. The flow therefore
makes a run-time copy of each macro Liberty without power tables, and each macro counts exactly its stated
figure. The row of table SRAMs (about 12 mW in 100 x 42 um) is the densest load. The M8 and M9 mesh carries
1.6 um straps of each rail every 8 um over the whole die, so the table row is covered as densely as any other
region, and each 16 um bump footprint lies on two straps of its rail.

With this array, release 1.5's sign-off gives a drop of 1.30% on VSS and 1.27% on VDD at its workload power,
against 2.4%, with the grid unchanged (development sign-off of the layout ``8d6bfc97``). Releases 1.0 to 1.4
were signed off with a denser map that put rows of VDD and VSS bumps 25 um apart, which the 50 um pitch does not
allow, and their drop figures hold only for that map.


Test
====

Scan
----

All ``clk`` and ``pclk`` flops are mux-D scan flops. Synthesis uses ``DFFHQN`` flops, and they are swapped to
``SDFH`` flops after the floorplan. After the first global placement the flops are stitched into 16 chains by
location, ``scan_in[i]`` to ``scan_out[i]``, with lengths within 2%. A chain crosses between ``clk`` and
``pclk`` at most once, through a lockup latch clocked by the launching domain's gated clock and placed beside
the last flop before the crossing. No chain ends on the first stage of a synchronizer.

The TAP flops are not scanned, and ``trst_n`` holds the TAP in reset during scan test. The BIST flops are
scanned, and ``rst_n`` controls their reset in test mode. The scan observe register in each SRAM wrapper makes
the logic on both sides of the 14 macros testable.

Production test is launch-off-capture transition test, as described in "Exploring the Basics of AC Scan"
(section Two Techniques) and in "Delay Testing". The chains are loaded with slow shift at 100 MHz with
``scan_en`` high. ``scan_en`` then falls and settles before the first at-speed pulse, so it is never timed at
speed. Two ``clk`` pulses one ``clk`` period apart (1 ns, or 937.5 ps in the 1066 MHz grade) launch the
transition from the captured state and capture its effect, and the chains are unloaded by the next shift.
``test_mode`` stays high throughout, so the reset synchronizers are bypassed and the scan observe registers drive
the SRAM read data. Paths between ``clk`` and ``pclk`` are crossings and are not tested at speed.

The project checks scan with a shift simulation through every chain on the final netlist.

Production test patterns
------------------------

The project generates the patterns itself (``make atpg``, program in ``dft/``) on the routed netlist. The fault
model is the transition fault, slow-to-rise and slow-to-fall, at every input and output pin of every standard
cell, without collapsing (579,504 faults). The macros' pins are left to the memory BIST. Stuck-at faults on the
same pins are graded on the same patterns. The ``pclk`` logic has a capture procedure of its own, two ``pclk``
pulses 10 ns apart with ``clk`` held. In both procedures the other inputs hold the values that the pattern sets
and no output is strobed, as on a tester without at-speed I/O, so only the scan flops observe. A macro output is
unknown in test, and an unknown never detects a fault.

A fault is untestable by structure when it lies on a clock path, on the scan enable or shift path, on logic that
the test straps tie or the held TAP reset holds, or only between ``clk`` and ``pclk`` (a crossing), or when it is
proven redundant. Test coverage counts the detected faults over all faults less those. The release 1.1 pattern
set gives the following, as the run record "Launch-off-capture pattern set and its coverage" details.

=================================  =====================  ===================  =====================
Figure                             Transition, ``clk``    Transition, total    Stuck-at, total
=================================  =====================  ===================  =====================
Test coverage (aim 85% for clk)    88.45%                 88.21%               95.31%
Fault coverage                     71.53%                 66.73%               73.15%
=================================  =====================  ===================  =====================

The set holds 2,897 patterns, the chain test first, then 2,807 ``clk`` and 89 ``pclk`` patterns. At 100 MHz shift
this is 25.9 ms of tester time. A sample of the set taken from its STIL view matches on the routed netlist
without delays and with the SDF of the SS and FF corners, and at SS the first bit fails when the launch-to-capture
interval is cut to 800 ps (run record "Timed simulation of the launch-off-capture patterns").

Memory BIST
-----------

``mbist_ctrl`` runs March C- on all 14 macros in parallel. March C- makes 10 operations an address, so the 256-word
macros take about 2,600 cycles, and with the TAP start and readout a full test took 3,760 cycles in the gate-level
run on the final netlist, within the limit of 6,000.

The BIST is started and read through the TAP. An Update-DR of ``MBIST_CTRL`` with bit 0 set sends a start to
``clk``. The start is held until the engine is idle and a run before it has ended, and while the BIST runs the
intake takes no query. Starts that wait together give one run. When the run ends the done bit and the 14 fail
bits are held and read through ``MBIST_STATUS``.

What the TAP reads changes in a fixed order, so a read never shows the result of another run than the one last
started. ``done`` falls as soon as a start is queued in ``clk``, the fail bits, which have no reset, change only
at a run's start, after ``done`` has fallen, and at its end, in the edge at which ``done`` rises. The TAP shows
running with no result from its own Update-DR until the start's handshake has returned to zero, which covers the
cycles in which ``done`` is still crossing. The queued start also reads as running. A gate-level simulation
of the BIST on the final netlist must pass.


Timing
======

Every mode is closed at the slow corner (SS, 0.63 V, 100 C) for setup and at the slow and fast corners for hold,
with 5% OCV, 30 ps of setup uncertainty and 8 ps of hold uncertainty. The macros have only a typical view, so
they are derated by 10%, and their figures are estimates.

The logic budget in a 1.0 ns cycle is derived from the ``DFFHQNx1`` figures at the slow corner, with the data
path derated by 5%.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Item
     - ps
   * - Period
     - 1,000
   * - Setup uncertainty
     - -30
   * - Setup time of the capturing flop
     - -15
   * - Left for the launch path
     - 955
   * - Same, before the 5% late derate (955 / 1.05)
     - 910
   * - Clock-to-Q of the launching flop
     - -80
   * - Left for logic and wires
     - 830

After the scan swap, ``SDFHx1`` has about 85 ps of clock-to-Q and 35 ps of setup, which takes the budget down to
about 805 ps. The derivation assumes the launch and capture clocks are balanced. Their uncommon branches are
derated too, which the placed timing check shows.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Path
     - Design
   * - Candidate insert
     - The new ``{distance, id}`` is registered next to the list. Fan-out to ``CAND_DEPTH`` 20-bit comparators,
       a thermometer edge and a 3:1 multiplexer a bit, about 450 ps.
   * - Filter forwarding
     - SRAM read (218 ps plus 10%, an estimate) registered, then two 64:1 bit selects and the compare against
       pending writes. Both Bloom SRAMs sit around the filter logic.
   * - Table lookup
     - Addresses from the code register through the BIST and intake multiplexers to eight SRAMs up to 60 um apart.
       The data are registered at the scorer before the adder tree.
   * - Ports
     - 400 to 550 ps of the cycle are outside the block, so each port meets a flop within a few microns of its
       pin.

Placed timing at the slow corner, with scan flops, clock gates, OCV and uncertainty in, must be within about 5% of
the period before routing starts.


Throughput
==========

.. list-table::
   :header-rows: 1
   :widths: 40 15 45

   * - Figure
     - Target
     - Measured by
   * - ``neighbor_interval_cycles``
     - at most 2.0
     - the ``workload`` run
   * - ``rerank_interval_cycles``
     - at most 16.0
     - the ``workload`` run

The ``workload`` testbench run prints both as ``FIGURE`` lines. ``neighbor_interval_cycles`` is the mean number of
cycles between accepted code responses, from the first scored neighbor of a round to its last, over the rounds
in which at most half the neighbors are visited. The run prints the visited fraction with it. The workload's
visited fraction is about 0.19. The interval stays at most 2.0 while up to about 30% of a round's neighbors
are visited, and is about 2.05 with half of them visited.
``rerank_interval_cycles`` is the mean number of cycles between re-ranked vectors while at least two completed
records wait. The DRAM model of the workload run answers with a 64-cycle round trip at the pins. The same run
gives the switching activity for the power check.

The outline and cell counts above were measured at RTL freeze. Macro power and every SRAM timing figure remain
estimates, because the platform gives typical views of the macros only.
