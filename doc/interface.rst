====================
ann_engine interface
====================

``ann_engine`` talks to the controller over five data interfaces on ``clk`` (flash request, flash return, DRAM
code port, query stream and result stream), an APB bank on ``pclk`` and an IEEE 1149.1 TAP on ``tck``. This
document gives every port, data format and register, and what is seen at the ports when requests meet or a
domain is reset. The specification describes how the engine works.

The top has one parameter, ``CAND_DEPTH`` (default 48, range 48 to 80), the length of the candidate list. It is
fixed at RTL freeze and can be read in ``PARAMS``.


Ports
=====

Every valid/ready pair transfers when both are high at a rising edge of ``clk``. ``flash_req_valid`` and
``code_req_valid``, once high, stay high with their data steady until taken. Every output comes from a flop,
and no input reaches an output through logic alone.

Budgets are the input and output delays outside the block, counted from the mean clock arrival at the port
registers, with a minimum of 0. The ``clk``, ``pclk`` and ``tck`` port budgets apply in the ``func``,
``capture`` and ``mbist`` modes. The scan ports, and the resets while the tester drives them, are timed in the
``shift`` mode only.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 32 10 20

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Budget
   * - ``clk``
     - in
     - 1
     - 1.0 GHz or 1066.7 MHz by speed grade, 100 MHz in shift
     - south
     -
   * - ``rst_n``
     - in
     - 1
     - asynchronous, active low
     - south
     - 5 ns in shift
   * - ``pclk``
     - in
     - 1
     - 100 MHz
     - south
     -
   * - ``presetn``
     - in
     - 1
     - asynchronous, active low
     - south
     - 5 ns in shift
   * - ``tck``
     - in
     - 1
     - 25 MHz
     - south
     -
   * - ``trst_n``
     - in
     - 1
     - asynchronous, active low
     - south
     -

Flash request and return
------------------------

.. list-table::
   :header-rows: 1
   :widths: 26 8 8 14 10 34

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Budget
   * - ``flash_req_valid``
     - out
     - 1
     - ``clk``
     - west
     - 550 ps
   * - ``flash_req_ready``
     - in
     - 1
     - ``clk``
     - west
     - 550 ps
   * - ``flash_req_data``
     - out
     - 64
     - ``clk``
     - west
     - 550 ps
   * - ``flash_rsp_valid``
     - in
     - 1
     - ``clk``
     - west
     - 550 ps
   * - ``flash_rsp_ready``
     - out
     - 1
     - ``clk``
     - west
     - 550 ps
   * - ``flash_rsp_data``
     - in
     - 256
     - ``clk``
     - west
     - 550 ps
   * - ``flash_rsp_slot``
     - in
     - 3
     - ``clk``
     - west
     - 550 ps
   * - ``flash_rsp_last``
     - in
     - 1
     - ``clk``
     - west
     - 550 ps

DRAM code port
--------------

.. list-table::
   :header-rows: 1
   :widths: 26 8 8 14 10 34

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Budget
   * - ``code_req_valid``
     - out
     - 1
     - ``clk``
     - north
     - 400 ps
   * - ``code_req_ready``
     - in
     - 1
     - ``clk``
     - north
     - 400 ps
   * - ``code_req_id``
     - out
     - 32
     - ``clk``
     - north
     - 400 ps
   * - ``code_rsp_valid``
     - in
     - 1
     - ``clk``
     - north
     - 400 ps
   * - ``code_rsp_ready``
     - out
     - 1
     - ``clk``
     - north
     - 400 ps
   * - ``code_rsp_data``
     - in
     - 128
     - ``clk``
     - north
     - 400 ps

Query and result streams
------------------------

.. list-table::
   :header-rows: 1
   :widths: 26 8 8 14 10 34

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Budget
   * - ``query_tvalid``
     - in
     - 1
     - ``clk``
     - east
     - 500 ps
   * - ``query_tready``
     - out
     - 1
     - ``clk``
     - east
     - 500 ps
   * - ``query_tdata``
     - in
     - 128
     - ``clk``
     - east
     - 500 ps
   * - ``query_tlast``
     - in
     - 1
     - ``clk``
     - east
     - 500 ps
   * - ``result_tvalid``
     - out
     - 1
     - ``clk``
     - east
     - 500 ps
   * - ``result_tready``
     - in
     - 1
     - ``clk``
     - east
     - 500 ps
   * - ``result_tdata``
     - out
     - 64
     - ``clk``
     - east
     - 500 ps
   * - ``result_tlast``
     - out
     - 1
     - ``clk``
     - east
     - 500 ps

APB
---

.. list-table::
   :header-rows: 1
   :widths: 26 8 8 14 10 34

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Budget
   * - ``apb_psel``
     - in
     - 1
     - ``pclk``
     - south
     - 5 ns
   * - ``apb_penable``
     - in
     - 1
     - ``pclk``
     - south
     - 5 ns
   * - ``apb_pwrite``
     - in
     - 1
     - ``pclk``
     - south
     - 5 ns
   * - ``apb_paddr``
     - in
     - 12
     - ``pclk``
     - south
     - 5 ns
   * - ``apb_pwdata``
     - in
     - 32
     - ``pclk``
     - south
     - 5 ns
   * - ``apb_prdata``
     - out
     - 32
     - ``pclk``
     - south
     - 5 ns
   * - ``apb_pready``
     - out
     - 1
     - ``pclk``
     - south
     - 5 ns
   * - ``apb_pslverr``
     - out
     - 1
     - ``pclk``
     - south
     - 5 ns

TAP, scan and test
------------------

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 28 10 28

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Budget
   * - ``tap_tms``
     - in
     - 1
     - ``tck`` rising edge
     - south
     - 20 ns
   * - ``tap_tdi``
     - in
     - 1
     - ``tck`` rising edge
     - south
     - 20 ns
   * - ``tap_tdo``
     - out
     - 1
     - ``tck`` falling edge
     - south
     - 20 ns from the falling edge
   * - ``test_mode``
     - in
     - 1
     - static
     - south
     -
   * - ``scan_en``
     - in
     - 1
     - ``clk`` in shift, static at speed
     - south
     - 5 ns in shift
   * - ``scan_in``
     - in
     - 16
     - ``clk`` in shift
     - south
     - 5 ns in shift
   * - ``scan_out``
     - out
     - 16
     - ``clk`` in shift
     - south
     - 5 ns in shift

``tap_tdo`` changes on the falling edge of ``tck``, as 1149.1 requires, and its budget counts from that edge.
The scan ports carry chain i from ``scan_in[i]`` to ``scan_out[i]`` once the chains are stitched. In the RTL
``scan_in`` is unread and ``scan_out`` is driven 0.


Data formats
============

Query packet
------------

A query is one packet of 521 beats of 128 bits, with ``query_tlast`` on beat 520 only (beats count from 0).

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Beats
     - Content
   * - 0
     - Header. Bits 31:0 are the entry node ID, and the other bits are ignored.
   * - 1 to 8
     - Query vector. Byte k (bits 8k+7:8k) of beat b is dimension 16(b-1)+k, a signed INT8.
   * - 9 to 520
     - PQ tables. Table beat t = b-9 has group g = t[8] and centroid c = t[7:0]. Bits 32k+31:32k
       (k = 0 to 3) are written at address c of table SRAM m = 4g+k.

Table SRAM m holds two subspaces, so word c is ``{T[2m+1][c], T[2m][c]}`` (bits 31:16 and 15:0). Every entry
T[s][c] is a 16-bit unsigned distance for subspace s (0 to 15) and centroid c (0 to 255). For example beat 9
carries ``T[0..7][0]`` and beat 265 carries ``T[8..15][0]``.

A packet whose ``query_tlast`` comes before beat 520, or is missing on beat 520, is dropped up to and including
its ``query_tlast`` and ``ERROR.QUERY_FRAMING`` is set. It starts no search. A packet without ``query_tlast`` on
beat 520 sets ``QUERY_FRAMING`` at that beat. A good packet starts a search at its
last beat if the engine is enabled, and a good packet while the engine is disabled is accepted and starts
nothing.

``query_tready`` is low while a search runs (from its start until the last result beat has been accepted),
while a BIST start is pending or a BIST runs, and while the intake is in reset.

The engine stops its unit clocks when it is idle, so ``query_tready``, ``flash_rsp_ready`` and
``code_rsp_ready`` are also low while the engine is idle. A valid offered on any of these ports wakes the
clocks, and the ready rises within 8 ``clk`` cycles. A source must therefore wait for ready, as AXI4-Stream
allows, and never for the ready before its own valid.

Flash request
-------------

One request a node, ``flash_req_data`` = ``{29'b0, slot[2:0], node_id[31:0]}``. The i-th request of a round uses
slot i, so a round of width W uses slots 0 to W-1. A slot is reused only after its previous record has been
consumed.

Flash return
------------

A return is one 256-bit beat a transfer, tagged with ``flash_rsp_slot``. The beats of one slot come in order,
and the beats of different slots may interleave freely. A record for n neighbors is a header beat, 4 vector beats
and ceil(n/8) neighbor beats, with ``flash_rsp_last`` on the final beat. A record with no neighbors is 5 beats and
the longest is 13.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Beat
     - Content
   * - 0
     - Header. Bits 31:0 are the node ID, bits 38:32 the neighbor count n (0 to 64), and the rest are 0.
   * - 1 to 4
     - Vector. Byte k (bits 8k+7:8k) of beat j is dimension 32(j-1)+k, a signed INT8.
   * - 5 to 12
     - Neighbors. Bits 32k+31:32k of beat j hold neighbor 8(j-5)+k. Words at or beyond n are ignored.

A slot's request is outstanding from the edge after the one at which it transfers at the port until the beat
with ``flash_rsp_last`` for that slot transfers. A beat for a slot that has no request outstanding, a beat in
the same edge as the slot's request included, is accepted, dropped and flagged (``FLASH_UNEXPECTED``). A
record longer than 13 beats, or whose ``flash_rsp_last`` disagrees with n, is flagged (``FLASH_FORMAT``). The
engine takes ``flash_rsp_last`` as the end of the record and uses min(n, 8 x neighbor beats received, 64)
neighbors. A record shorter than 5 beats is flagged (``FLASH_FORMAT``), and the re-rank distance of its node is
undefined.

Code port
---------

``code_req_id`` is the ID of a node to be scored, the entry node first and then every neighbor that passes the
filter. Responses come in request order. Byte s of ``code_rsp_data`` (bits 8s+7:8s) is the code of subspace s
(0 to 15). A response answers the oldest request that transferred at an earlier edge and has no response yet. A
response that transfers when there is no such request, one in the same edge as a request included, is accepted,
dropped and flagged (``CODE_UNEXPECTED``). The engine keeps at most 36 requests outstanding.

The PQ distance of a node is the sum over s of ``T[s][code[s]]``, 20 bits unsigned.

Result packet
-------------

Every search ends with a packet of 16 beats of 64 bits, with ``result_tlast`` on beat 15. Beat i carries the i-th
best re-ranked node, ``{9'b0, distance[22:0], node_id[31:0]}``. The distance is the exact squared L2 distance,
the sum over the 128 dimensions of (q - x)\ :sup:`2` with q and x signed, 23 bits unsigned. Beats are in
ascending distance, and equal distances keep re-rank order (the node re-ranked later goes after). When fewer
than 16 nodes were re-ranked, the remaining beats are all ones (``64'hFFFF_FFFF_FFFF_FFFF``).


APB registers
=============

Addresses are byte addresses of 32-bit registers. ``apb_pready`` is 1 in every access phase, so there are no wait
states. An access that is under way while the bank is still in reset, up to two ``pclk`` cycles after
``presetn`` rises, completes with wait states once the bank has left reset. An access to any other address,
unaligned ones included, completes with ``apb_pslverr`` 1 and ``apb_prdata`` 0 and changes nothing. Writes to
read-only registers are ignored without an error. Bits not listed read 0 and ignore writes.

.. list-table::
   :header-rows: 1
   :widths: 10 20 10 44 16

   * - Address
     - Name
     - Access
     - Bits
     - Reset
   * - 0x000
     - ``CTRL``
     - RW
     - 0 ENABLE
     - 0
   * - 0x004
     - ``BEAM_WIDTH``
     - RW
     - 3:0 W
     - 4
   * - 0x008
     - ``LIST_SIZE``
     - RW
     - 6:0 L
     - 32
   * - 0x00C
     - ``MAX_ROUNDS``
     - RW
     - 15:0 rounds
     - 64
   * - 0x010
     - ``STATUS``
     - RO
     - 0 BUSY, 1 ENABLED, 2 BIST_RUNNING, 3 CONFIG_SYNCED
     - 0
   * - 0x014
     - ``ERROR``
     - W1C
     - 0 QUERY_FRAMING, 1 FLASH_UNEXPECTED, 2 FLASH_FORMAT, 3 CODE_UNEXPECTED, 4 RESULT_CUT
     - 0
   * - 0x018
     - ``PARAMS``
     - RO
     - 7:0 CAND_DEPTH
     - ``CAND_DEPTH``
   * - 0x020
     - ``QUERIES``
     - RO
     - 31:0 completed searches
     - 0
   * - 0x024
     - ``ROUNDS``
     - RO
     - 31:0 rounds run. A round that selects nothing ends the search and is not counted.
     - 0
   * - 0x028
     - ``NEIGHBORS_TESTED``
     - RO
     - 31:0 IDs tested in the filter, the entry node included
     - 0
   * - 0x02C
     - ``NEIGHBORS_SCORED``
     - RO
     - 31:0 nodes scored, the entry node included
     - 0
   * - 0x030
     - ``NODES_RERANKED``
     - RO
     - 31:0 vectors re-ranked
     - 0
   * - 0x034
     - ``BUSY_CYCLES``
     - RO
     - 31:0 for each search, the ``clk`` edges after the one that takes the last query beat and before the one
       that takes the last result beat
     - 0

``BEAM_WIDTH``, ``LIST_SIZE`` and ``MAX_ROUNDS`` read back what was written. The core clamps them when it samples
them at search start: W to 1 to 8, L to 16 to ``CAND_DEPTH``, and a ``MAX_ROUNDS`` of 0 is taken as 1.

``STATUS.BUSY`` is set while a search runs. ``ENABLED`` is the enable as the core sees it after its synchronizer.
``CONFIG_SYNCED`` is set once the configuration mirror has delivered to the core since the last reset of either
domain. ``STATUS`` and the counters are copies carried from the core by the status mirror, so they lag the core
by up to about 1 us. The counters are 32-bit, wrap around and are reset by ``rst_n`` only. While ``rst_n`` is low
the bank keeps the last status and counters it received.

An ``ERROR`` bit is set when its event is seen and cleared by writing 1 to it. If an event is seen in the same
``pclk`` cycle as a write of 1 to its bit, the bit stays set. ``RESULT_CUT`` is set when ``rst_n`` is asserted
while a result packet is being sent. The core records
the cut in ``clk`` and sends it to the APB bank by a handshake, so the bit is set within 6 ``clk`` cycles and
4 ``pclk`` cycles of ``rst_n`` going low (46 ns at 1 GHz and 100 MHz), which can be after a short reset has
ended. A read in an earlier cycle can still show it clear. A packet whose last beat is taken is never cut, and
one that starts in the two cycles before the core reset can be reported though no beat left the port. A cut is
reported when ``rst_n`` falls at least 40 ns after ``presetn`` rises, and may be lost when it falls earlier,
because the bank's reset also clears the report on its way. The specification, section Result cut, gives every case.

An event that the status mirror has not yet taken when ``rst_n`` falls is lost.


TAP
===

The TAP follows IEEE 1149.1 with a 4-bit instruction register. Test-Logic-Reset selects IDCODE. Capture-IR loads ``0001``. Registers shift least significant bit first,
and ``tap_tdo`` holds its last value outside Shift-IR and Shift-DR. The boundary-scan instructions of 1149.1
belong to the chip's own TAP, since this block has no pads.

The values below are those of ``tap_ctrl``, which stays the reference for them.

.. list-table::
   :header-rows: 1
   :widths: 14 20 12 54

   * - Code
     - Instruction
     - Length
     - Data register
   * - ``0001``
     - IDCODE
     - 32
     - Captures the device identification
   * - ``1000``
     - MBIST_CTRL
     - 1
     - Captures 0. An Update-DR with bit 0 set starts a BIST run.
   * - ``1001``
     - MBIST_STATUS
     - 16
     - Captures the BIST result
   * - ``1111`` and all others
     - BYPASS
     - 1
     - Captures 0

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - Register
     - Bits
     - Value
   * - IDCODE
     - 31:28 version
     - 1
   * -
     - 27:12 part number
     - ``0x0A4E``
   * -
     - 11:1 manufacturer
     - 0, to be set at chip integration (parameter ``IDCODE_VALUE`` of ``tap_ctrl``)
   * -
     - 0
     - 1
   * - MBIST_STATUS
     - 0
     - done
   * -
     - 1
     - running: a run is under way or a start waits for one
   * -
     - 15:2
     - fail bits 13:0, read as 0 until done is set

The fail bits are, from bit 0 up, the macros of ``u_table_0`` to ``u_table_7``, ``u_reorder_0`` to
``u_reorder_3``, ``u_bloom_0`` and ``u_bloom_1``, in the order in which ``ann_engine`` connects the wrappers.
The IDCODE value reads as ``0x10A4_E001`` until the manufacturer field is set.

A BIST run goes as follows. Load MBIST_CTRL, shift in 1 and pass Update-DR. Load MBIST_STATUS and read it until
done is 1. The macros passed if the fail bits are all 0. A start arrives in ``clk`` two or three ``clk`` cycles
after the rising edge of ``tck`` that leaves Update-DR. From that Update-DR until the run that it asked for has
ended, MBIST_STATUS reads running 1, done 0 and fail bits 0, also while the start waits for the engine or for a
run before it. Then it reads running 0, done 1 and that run's fail bits until the next start, so a read never
shows the result of another run. A start while an earlier start is still crossing into
``clk`` is dropped. A run takes about 2,600 ``clk`` cycles, and the whole sequence including the TAP start and
readout took 3,760 in the gate-level run on the final netlist.


Requests that meet
==================

The table gives, for every place where two requests can meet on one address or resource, the outcome or the
reason the order is free.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Requests
     - Outcome
   * - Filter tests of IDs that hash to one Bloom word
     - The outcome equals a sequential test-and-set in arrival order: the entry first, then the neighbors in
       record order, records in issue order. Pending write-backs are forwarded to later reads, so a repeated ID
       is seen as visited even on the next cycle.
   * - Table lookups against intake writes
     - They cannot meet. A search starts only after the last table beat, the entry's code request leaves only
       then, and the intake accepts no packet while a search runs.
   * - Filter clear against tests
     - They cannot meet. The clear starts at the header beat and takes 256 cycles, before the last beat of the
       packet that starts the search.
   * - Reuse of a reorder slot against re-rank and the filter
     - A slot is issued again only after re-rank has read its vector and the filter its neighbors, so a new record
       never overwrites rows still to be read.
   * - Reorder write and read of one row
     - They cannot meet. A row is read only after the cycle that wrote it.
   * - Vector rows against neighbor rows on the reorder read port
     - The order between the two streams is free, because they feed different units. Each stream is in issue order.
   * - Candidate insert against selection
     - They cannot meet. A round selects only when the scorer is idle and every insert is done.
   * - APB access against a running search
     - The configuration is sampled at search start. A write during a search takes effect at the next search.
       ``STATUS`` and the counters lag the core by the status mirror.
   * - ``ERROR`` event against a write of 1 to its bit
     - The bit stays set.
   * - BIST start against a search or a query packet
     - A start is held until the engine is idle. From the cycle it arrives in ``clk`` the intake opens no new packet,
       so a packet already begun is received and its search and result completed first. The intake accepts no
       packet while the BIST runs.
   * - Two BIST starts
     - A start written while the previous one is still crossing is dropped. A start during a run waits for that run
       to end, and the next run follows. Starts that wait together give one run.
   * - Result packet against the next query
     - They cannot meet. ``query_tready`` stays low until the last result beat has been accepted.


Resets
======

Each domain has its own reset, and a reset of one domain leaves the other two running. ``rst_n`` and ``presetn``
pass through reset synchronizers, and in ``clk`` the port handshake flops enter reset one cycle before the rest
of the domain and leave it in the same cycle. No port completes a transfer while the logic behind it is in
reset. A reset by itself never creates a search, a BIST start or an ``ERROR`` bit, apart from ``RESULT_CUT`` after
``rst_n`` cuts a result packet.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Interface
     - ``rst_n`` alone
     - ``presetn`` alone
     - ``trst_n`` alone
   * - Flash request
     - ``flash_req_valid`` low. Requests in flight are forgotten.
     - No effect
     - No effect
   * - Flash return
     - ``flash_rsp_ready`` low. After reset a beat for a slot with no request is dropped and flagged.
     - No effect
     - No effect
   * - Code port
     - ``code_req_valid`` and ``code_rsp_ready`` low. After reset a response with no request is dropped and
       flagged.
     - No effect
     - No effect
   * - Query stream
     - ``query_tready`` low. After reset the next beat is taken as a header, so a packet cut by the reset is
       dropped at its ``query_tlast`` and flagged.
     - Engine disabled. Packets are accepted and start no search until ``CTRL.ENABLE`` is set again.
     - If a BIST was running, it is aborted and the intake takes packets again, with the wake-up of an idle
       engine.
   * - Result stream
     - ``result_tvalid`` low. A packet cut short is not resumed, and ``RESULT_CUT`` is set.
     - A running search completes and sends its result.
     - No effect
   * - APB
     - Registers kept. ``STATUS.BUSY`` clears and the counters read 0 once the status mirror has delivered,
       and the core follows ``CTRL.ENABLE`` again.
     - ``apb_pready`` and ``apb_prdata`` are 0 from the third rising edge of ``pclk`` after ``presetn`` falls.
       Registers return to their reset values.
       ``STATUS`` and the counters read 0 until the first delivery, then show the core's values.
     - ``STATUS.BIST_RUNNING`` clears.
   * - TAP
     - A BIST run is aborted and MBIST_STATUS reads 0. A start still crossing or waiting for the engine is lost,
       and the TAP must start the BIST again.
     - No effect
     - Test-Logic-Reset, IDCODE selected, ``tap_tdo`` 0, MBIST_STATUS 0. A BIST run is aborted and the macros
       return to the engine.

``flash_req_valid``, ``code_req_valid`` and ``result_tvalid`` are 0 from the fourth rising edge of ``clk`` after
``rst_n`` falls, whatever state the block powered up in. Edge 1 is the first rising edge of ``clk`` after ``rst_n``
falls. A valid that is 0 from edge n is launched as 0 by edge n, so the sink samples 0 at edge n + 1 and at every
later edge until the reset ends, and edge 4 is the last at which a beat can be taken. The reset synchronizer
samples ``rst_n`` low at edge 1, and its second stage falls at edge 2 and takes ``port_rst_n`` with it. At edge 3
the port handshake flops see ``port_rst_n`` low and the root clock gate enables are set. A unit whose clock runs
clears its valid at edge 3, and in normal operation a valid is 1 only while the units' clocks run. At power-up a
valid flop can start at 1 behind a shut gate, and its unit's clock then first passes edge 4, which clears it. The
``rst_n`` minimum of 8 cycles (section Integration) covers this, because it holds ``port_rst_n`` low at edges 3 to
11 and the root gates open from edge 4 on.

After ``rst_n`` rises, with edge 1 the first rising edge of ``clk`` after the rise, ``flash_rsp_ready`` and
``code_rsp_ready`` are 0 up to edge 3 and rise at edge 4, where the handshake flops leave reset together with the
core, so a beat can first be taken at edge 5. If nothing is offered, they fall again at edge 7, when the clocks
stop. ``query_tready`` rises at edge 5 at the earliest, because the intake
opens only after ``query_tvalid`` has been high at two edges running, and all three readies are 0 from edge 2 after
``rst_n`` falls.

The first transfer offered after a reset ends is taken normally. After ``rst_n`` the first query beat offered
while ``query_tready`` is high is a header. After ``presetn`` the first APB access sees the reset values. After
``trst_n`` the TAP follows ``tap_tms`` from the first rising edge of ``tck``.

Because the core follows ``CTRL.ENABLE`` as a level through a two-flop synchronizer, the core and the register
always agree a few cycles after either reset alone. The configuration copy in the core takes the register reset
values on ``rst_n`` and is refreshed by the next round of the mirror, well before a search can start, since a
query packet takes 521 cycles.


Integration
===========

* ``rst_n`` must be held low for at least 8 ``clk`` cycles with both clocks running, because the resets are
  synchronous and the synchronized reset first has to open the clock gates. There is no ``pclk`` term, since a
  result cut is recorded in ``clk``. ``presetn`` must be held low for at least 4 ``pclk`` cycles with ``pclk``
  running. At power-up both resets must be low while the clocks start.
* The flash back end, the DRAM port, the query source and the result sink should share ``rst_n``.
* In functional use the chip must tie ``test_mode`` and ``scan_en`` to 0. ``scan_in`` must be driven to a
  known level (the tester, or 0), and ``scan_out`` may be left open.
* ``tap_tdo`` is valid 0.31 ns after the falling edge of ``tck`` at the ``tck`` pin (slow corner, extracted
  routed layout of the release, 4 fF load), so the next device on the chain has about 19.6 ns of the half period
  for its setup at the rising edge. The chip's TDO pad
  takes its output enable from the chip's TAP, since ``tap_tdo`` is always driven.
* The IDCODE manufacturer field is 0. A chip that needs its own value sets the TAP controller's ``IDCODE_VALUE``
  parameter and rebuilds the block.
* For launch-off-capture test the chip delivers two ``clk`` pulses one ``clk`` period apart (1 ns, or 937.5 ps
  in the 1066 MHz grade) after ``scan_en`` has settled low, with ``test_mode`` high and ``trst_n`` low
  throughout.
* The ``clk`` insertion delay is at most 350 ps, for balancing with the controller fabric.
* The block's static drop is 1.32% on each rail at its sustained search power, 55% of its 2.4% budget (3% at
  1.25 times that power). The drop of the chip grid and package adds to it and must be budgeted at chip level.
