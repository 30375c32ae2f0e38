Hand-off views of the routed block
==================================

``make handoff`` builds the views that chip integration takes the block with,
under ``build/handoff/``, from the final database that ``make final`` leaves in
``build/pnr/``. ``HANDOFF_PNR`` names another layout folder, for example
``HANDOFF_PNR=build/eco/build/pnr`` for an ECO layout, and ``HANDOFF`` another
output folder. ``make handoff-check`` reads every view back in the tools an
integrator uses. The record is of the release 1.1 layout (``final.odb.sum``
9c39c042), with the views written to a folder of their own
(``make handoff HANDOFF=build/views_work/handoff``), up to the section on port
drivers, which also covers release 1.2 and the 1066 MHz grade.

.. list-table::
   :header-rows: 1
   :widths: 34 40 26

   * - File
     - Content
     - Made by
   * - ``ann_engine.gds``
     - the merged stream that sign-off judged
     - copy of ``pnr/final.gds``
   * - ``ann_engine.lef``
     - outline 208.17 x 140.40 um, 814 signal pins, ``VDD`` and ``VSS`` on every M8 and M9 strap (43 and 42 shapes), obstructions on M1 to M7
     - ``write_abstract_lef``, then supply pins and obstructions rewritten
   * - ``ann_engine_{func,shift,capture,mbist}_{ss,tt,ff}.lib``
     - timing model of each mode at each corner, 12 files
     - ``write_timing_model``, one session a mode and corner
   * - ``ann_engine.v``, ``ann_engine_pg.v``
     - routed netlist without and with supplies
     - ``write_verilog``
   * - ``ann_engine.spef``
     - the flow's extraction of the routed layout
     - copy of ``pnr/final.spef``
   * - ``ann_engine_{func,shift,capture,mbist}.sdc``
     - each mode's constraints resolved on the layout, port drivers named by cell alone
     - ``write_sdc`` after reading the mode, then the library taken out of each driver

How the views are made
----------------------

The abstract keeps every shape within 1 um of the outline as drawn, so each pin
keeps its open approach, and closes the rest of each layer. The abstract writer
alone gave ``VDD`` and ``VSS`` pins on the M9 straps only and also blocked M8
and M9 over the whole block, which leaves the chip grid nowhere to land. The
script therefore replaces both supply pins with every M8 and M9 strap of the mesh and
keeps the obstructions on M1 to M7 alone.

The timing models come from the routed netlist, ``final.spef`` and each
mode's SDC as written below, less its ``set_driving_cell`` lines, because the
model writer counts a port's driving cell into every arc from it. Each mode and
corner is written in a session of its own, with one corner's libraries loaded. The platform's extraction rules hold one model only, so
the flow extracts once and its finish step reads the same SPEF for SS and FF,
as sign-off also takes one set of rules for ASAP7. Every corner's model
therefore rests on that one SPEF. The SRAM macros have a typical view only, so
their part of the timing inside the block is an estimate at every corner, and
each model's ``comment`` says so. The models carry no power data.

In func mode 65 ports have no arc, as expected: ``test_mode`` and ``scan_en``
are held by case analysis, ``scan_in`` is a false path, and the 18 unread APB
inputs and the 29 constant ``flash_req_data`` bits are the ones that the
sign-off configuration lists. The model writer also warned that it leaves out
exceptions with ``-through`` or ``-to``, so a model may be too tight. In our
constraints those are the bounds on the clock crossings, and the read-back
below times both sides with them.

Each mode's SDC is read with the flow's strict reader and written back with all
three corners loaded, so the reference pin of the port budgets is the register
nearest the mean clock arrival at every corner. The writer names the SS library
in every ``set_driving_cell``, which a timer with the TT or FF libraries cannot
find. The script therefore takes ``-library`` out of those lines, and each
driver is named by its cell alone (``-lib_cell BUFx4_ASAP7_75t_R``). Each file
ends with the mean arrivals, so the chip can place the budgets against the
block's clock pins:

=========  =========  =========  =========
Clock      SS (ps)    TT (ps)    FF (ps)
=========  =========  =========  =========
``clk``    210.7      156.2      126.6
``pclk``   75.5       56.8       46.8
``tck``    86.9       62.8       49.5
=========  =========  =========  =========

Both netlists leave out the 364,656 fillers, as the flow's netlist does, and
``ann_engine.v`` is byte for byte ``pnr/final.v``.

Read-back
---------

* GDS: identical to ``pnr/final.gds``.
* LEF: read in openroad with the kit's technology and cell LEFs and the routed
  DEF. Size equals the die, the 814 signal pins equal the netlist's 814 port
  bits, each pin has exactly the layout's shape, on M4 at the west and east
  edges and M5 at the north and south edges, the supply pins are exactly the
  layout's M8 and M9 straps, and obstructions lie on M1 to M7 only.
* Netlist and SPEF in OpenSTA at each corner: 0 unannotated and 0 partially
  annotated drivers. The netlist with supplies links with the same 74,058
  instances.
* SDC: each of the four files read strictly in OpenSTA on the netlist at SS,
  TT and FF, one session a mode and corner. Every name must be found, and a
  warning of the read fails as an error does. ``clk`` must have the period of
  the mode file (10 ns in shift, 1 ns otherwise), or ``CLK_PERIOD_PS`` from the
  environment outside shift.
* LEF pins against a reference abstract, when ``HANDOFF_REFERENCE_LEF`` names
  one (``scripts/lef_pins.py``). Names, pin order, direction, use, layers and
  every shape must be equal, and so must the outline.
* Liberty: each model in a wrapper that passes every port through, timed in
  OpenSTA against the flat netlist with its SPEF, in the same mode and at the
  same corner, one session each.

Both timings get the block's clocks at its pins, the 5% derates, the mode's
case values, false paths and bounds that name only ports and clocks, a
``BUFx4_ASAP7_75t_R`` on every data input, 4 fF on every output and a delay of
0 on every port against the clock and edge of the mode's own port delay. The
flat timing also reads the rest of the mode's constraints, less the clock
uncertainty, which a Liberty arc leaves out. Every path from the inputs and to
the outputs is then searched in both timings. From each path end we take,
input by input, the setup and hold time against each capturing clock edge,
with the data rising and falling at the pin separately, and, output by output,
the latest and earliest delay from each launching clock edge, the output rising
and falling separately. Setup is the data arrival less the capturing
register's clock latency plus its setup time, hold the reverse, and the worst
path end gives the figure, as a Liberty arc states it. An arc that one side has
and the other lacks is a fault. Each input capacitance is compared as well.

Every figure must agree within 5 ps or 2%, whichever is larger, and each input
capacitance within 0.05 fF. The 5 ps is below the 8 ps hold uncertainty and a
sixth of the 30 ps setup uncertainty that the chip carries on every path, so an
error within it is covered by margin that is already there. The 2% governs
only above 250 ps, on clock to output delays of 300 to 500 ps, where it allows
6 to 10 ps against the 500 ps or more of each output budget, and on the setup
of ``scan_en`` in shift. Outside shift the
largest difference on an agreeing arc was 1.1 ps, so a fault of 20 ps stands
far outside the tolerance.

A search reads up to 16 paths to each end. Where an end has that many, every
input before it is searched again alone, each edge with the worst path to
every end, so that no port or edge is hidden behind other paths. A bound from a
reset that ends at a gate input no register clocks has no Liberty arc, so it is
listed and not compared. These were ``rst_n`` at ``_075966_/A`` and
``presetn`` at ``_075829_/B1`` in func and mbist. The partner input of each
of those gates (``net4902``, ``net4903``) comes from ``test_mode`` through a
chain of inverters, so case analysis holds the gate's output. We traced this
in the netlist by hand, not with the timer.

Each mode and corner was checked in its own pair of sessions, under
``build/views_work/handoff/check/``. Eight of the flat sessions were started by
the make rules. The other four were started by hand with the same commands,
after the strict SDC read was limited to SS. Ports counts
every port with an arc or a capacitance compared. The other 29 are the
constant ``flash_req_data`` bits, outputs with no path on either side. The
worst difference is over the arcs within tolerance, and the misses are the
arcs outside it:

========  ======  =====  ======  ============  ===============  ======
Mode      Corner  Ports  Arcs    Capacitances  Worst diff (ps)  Misses
========  ======  =====  ======  ============  ===============  ======
func      SS      785    2,978   596           0.9              4
func      TT      785    2,978   596           0.7              4
func      FF      785    2,978   596           0.6              4
shift     SS      785    3,056   596           5.3              0
shift     TT      785    3,056   596           5.6              0
shift     FF      785    3,056   596           4.8              0
capture   SS      785    2,968   596           1.1              4
capture   TT      785    2,968   596           0.9              4
capture   FF      785    2,968   596           0.9              4
mbist     SS      785    2,978   596           0.9              4
mbist     TT      785    2,978   596           0.7              4
mbist     FF      785    2,978   596           0.6              4
========  ======  =====  ======  ============  ===============  ======

Input capacitances agree within 0.004 fF everywhere. The resets' arcs agree
within 0.2 ps in func and mbist, for example at SS:

=============  ======  ==========  ===========  ==========  ==========
Port           Arc     Data edge   Clock        Model (ps)  Flat (ps)
=============  ======  ==========  ===========  ==========  ==========
``rst_n``      setup   rise        ``clk`` ^    -6.4        -6.6
``rst_n``      setup   rise        ``pclk`` ^   40.5        40.4
``presetn``    setup   rise        ``pclk`` ^   18.7        18.5
``trst_n``     setup   rise        ``tck`` ^    97.4        97.3
``trst_n``     setup   rise        ``tck`` v    63.7        63.6
``trst_n``     setup   rise        ``clk`` ^    11.6        11.5
=============  ======  ==========  ===========  ==========  ==========

They have no hold arcs, because the bound drops the hold check. In capture the
resets are held by case analysis and in shift ``trst_n`` is, so those modes
have none of these arcs. In shift the largest differences are on ``scan_en``,
whose setup times of 630 to 830 ps to every scan flop differ from the flat
timing by up to 5.6 ps, inside the 13 to 17 ps that the 2% rule gives them.

The misses were the same four arcs in func, capture and mbist: the latest delay
of ``scan_out[12]`` and ``scan_out[15]``, rising and falling, from ``pclk``.
The model was 67 to 70 ps later than the flat timing at SS, 52 to 55 ps at TT
and 44 to 46 ps at FF, which is the ``pclk`` insertion delay at each corner.
These two scan outputs are timed against ``clk``, so their paths from ``pclk``
registers fall under the ``pclk`` to ``clk`` bound, which ignores clock
latency, and the flat side read the data arrival from the register's clock
pin. A Liberty arc from the block's ``pclk`` pin always carries the tree, so
the flat side was wrong, not the model. It now takes the path's own arrival,
which counts the tree, at every end that a crossing bound covers. On the
``scan_out[15]`` path at SS the data arrival was 344.3 ps and the path's
arrival 411.4 ps, 67.0 ps apart. Func at SS then agreed at all 2,978 arcs,
with a worst difference of 0.9 ps, and no miss. The table above is from the
run before that change. The read-back of every mode and corner on the layout
of release 1.2 is in the run record "Release 1.2, the result cut as an ECO".

The first models of this layout differed from the flat timing by up to 15.3 ps. The layout
tool's timer, which writes the models, by default takes the inputs of a gate
that carry one signal as switching together, which moves late edges later and
early edges earlier. On one ``AO33x2_ASAP7_75t_R`` of the layout before the
grid change, for example, both timers read 78.4 ps from the table for B1
falling at the same slew and load, and the layout tool added 8.9 ps to it.
OpenSTA, which sign-off runs, takes the inputs one by one. Every difference
beyond the tolerance had the model more pessimistic than the flat timing. The
models are now written with that setting off (``MODEL_TOOL_SETUP`` in
``tools/backend.mk``).

======  =====================  =======  ======================  =======
Corner  Before: model - flat   Misses   After: model - flat     Misses
======  =====================  =======  ======================  =======
SS      -0.4 to +15.3 ps       4        -0.4 to +0.7 ps         0
TT      -0.3 to +9.1 ps        2        -0.4 to +0.5 ps         0
FF      -0.2 to +7.1 ps        2        -0.3 to +0.5 ps         0
======  =====================  =======  ======================  =======

The misses before were the hold of ``code_req_ready``, ``apb_penable`` and
``tap_tms`` and the setup of ``result_tready``. Input capacitances agree within
0.001 fF at every corner.

The check fails on bad input. ``make handoff-check-bad`` plants two faults in
copies of ``ann_engine_func_ss.lib`` and passes only if the read-back fails on
each, at the planted arc. With 20 ps added to every value of the setup arc of
``flash_rsp_data[0]``::

  flash_rsp_data[0] setup fall from clk rise: model 89.1 ps, flat 69.0 ps
  flash_rsp_data[0] setup rise from clk rise: model 62.2 ps, flat 42.1 ps

and with the hold arc of ``code_req_ready`` taken out::

  code_req_ready hold fall from clk rise: no arc in the model, flat 62.0 ps
  code_req_ready hold rise from clk rise: no arc in the model, flat 75.7 ps

With one pin taken out of the LEF (on the layout before the grid change) the
check stopped at ``813 signal pins for 814 netlist ports``.

``make -j 2 handoff`` (the abstract, both netlists, four SDC files and 12
models, four threads a session) took 1 min 45 s. In the check, each flat
session took 9.5 to 13 minutes and each model session about 10 s, the LEF
read-back 9 s. Nearly all of a flat session is the search. With 16 paths read
to each end, about 1,000 ends reach that limit in every mode, so some 550
inputs are searched again one by one, at two searches each. Eight sessions at
one thread each ran side by side, so the 12 flat sessions need two rounds,
about 25 minutes in all.

Port drivers at every corner
----------------------------

Until this change each mode's SDC named the SS library in its 596 driving
cells (``set_driving_cell -library asap7sc7p5t_INVBUF_RVT_SS_nldm_211120``),
because the writer names the library in which the session found the cell. The
read-back read the files at SS only, so it could not see that a timer with the
TT or FF libraries stops at the first of those lines::

  Error 115: ann_engine_func.sdc line 1903, library 'asap7sc7p5t_INVBUF_RVT_SS_nldm_211120' not found.

The hand-off script now drops ``-library`` from those lines, and the read-back
reads every mode's file at SS, TT and FF, one session each (about 12 s). It
fails on an error or a warning of the read, and on a ``clk`` period other than
the mode's, so a speed grade's copy must carry its own period.
``make handoff-sdc-check-bad`` puts the SS library back into every driver of
the func file and passes only if the read at TT fails on it::

  read stopped: Error 115: ann_engine_func_ss_library.sdc line 1903, library 'asap7sc7p5t_INVBUF_RVT_SS_nldm_211120' not found.

A layout that keeps the footprint of an earlier release can also be held to
that release's pins. With ``HANDOFF_REFERENCE_LEF`` set, ``make handoff-check``
compares the abstract's outline and pins with the reference, pin by pin in
file order. ``make handoff-lef-pins-bad`` moves ``apb_paddr[0]`` by four M5
tracks (0.864 um) in a copy of the abstract and passes only if the comparison
fails::

  lef_pins: FAULT pin apb_paddr[0]: 1 shapes, reference 1; here only M5 (3.024 0 3.048 0.084); reference only M5 (2.16 0 2.184 0.084)

Release 1.2 again, and the 1066 MHz grade
-----------------------------------------

Release 1.2's views were written again from its layout with the drivers fixed
(``make eco-handoff``, in ``build/eco/build/handoff``, working tree on commit
``85b974d``). The copy's make ran with the pattern set and the ATPG binary
marked up to date (``-o``), because their sources carry newer dates than the
release run's pattern set and the ATPG takes about an hour. The other views
were made again. All 12 SDC reads passed, ``clk`` at 1 ns outside shift and
10 ns in shift. The 12 read-back summaries are byte for byte those of the
release run, with the worst difference 5.6 ps on the setup of ``scan_en`` in
shift at TT. The GDS equals the layout's, the abstract read back with 814
signal pins, and the SDF and STIL checks passed.

The views of the 1066 MHz grade come from its development layout
(``build/g1066/dev_layout``, first run, not signed off), written by the
grade's copy with ``CLK_PERIOD_PS=937.5`` into ``build/g1066/build/handoff``,
with release 1.2's abstract as the reference LEF. Every session ran on one
thread, four at a time.

========  =========  ===========  ============  ======================================
Mode      ``clk``    Arcs         Worst (ps)    Worst arc
========  =========  ===========  ============  ======================================
func      937.5 ps   2,978        +1.1 (SS)     ``apb_paddr[10]`` setup from ``pclk``
shift     10 ns      3,056        -10.4 (SS)    ``rst_n`` setup from ``clk``
capture   937.5 ps   2,968        +1.1 (SS)     ``apb_paddr[10]`` setup from ``pclk``
mbist     937.5 ps   2,978        +1.1 (SS)     ``apb_paddr[10]`` setup from ``pclk``
========  =========  ===========  ============  ======================================

Each mode's file read at all three corners without a warning, and all 12
models agree with the flat timing at 785 ports. The one large difference is
the setup of ``rst_n`` rising in shift, 562.9 ps in the model against 573.3 ps
flat at SS (-6.2 ps at TT, -4.0 ps at FF). It is inside the 11.5 ps that the
2% rule gives, but the model is the optimistic side. The SDF check passed on
1,140,818 cell arcs, the GDS equals the layout's and the abstract read back
with 814 signal pins.

The pins do not match release 1.2. The outline, both supply pins and the pin
order are equal, but 776 of the 814 signal pins lie elsewhere on their edge,
on the same layer, 0.1 to 29.7 um away (median 2.7 um)::

  lef_pins: FAULT pin apb_paddr[0]: 1 shapes, reference 1; here only M5 (3.696 0 3.72 0.084); reference only M5 (2.16 0 2.184 0.084)

The development layout therefore does not drop into release 1.2's place in
the chip, and the grade's layout has to take its pins from release 1.2. The
grade's STIL view was not made, because it needs the grade's own pattern set.

Not checked
-----------

* No chip-level router has routed to the abstract, so pin access from outside
  is untried. The 1 um band at the outline is open where the layout has no
  metal there, so a chip router may use it.
* The GDS was compared byte for byte only and not read again.
* Every port is compared at the sign-off's driver and load only, not over the
  models' whole tables of slew and load.
* The clock ports' insertion delays, pulse widths and periods in the models
  are not compared, only the arcs that they enter.
* The netlist with supplies was linked, not compared against the layout as in
  LVS.
* The SDC files were read at every corner, not timed again in each mode here,
  since sign-off does that.
