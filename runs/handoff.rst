Hand-off views of the routed block
==================================

``make handoff`` builds the views that chip integration takes the block with,
under ``build/handoff/``, from the final database that ``make final`` leaves in
``build/pnr/``. ``make handoff-check`` reads every view back in the tools an
integrator uses. This record is of the layout with M6 and M7 straps at half
pitch (``final.odb.sum`` 9c39c042), built and checked on a copy of that layout
in a build folder of its own.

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
   * - ``ann_engine_{ss,tt,ff}.lib``
     - func mode timing model of each corner
     - ``write_timing_model``, one session a corner
   * - ``ann_engine.v``, ``ann_engine_pg.v``
     - routed netlist without and with supplies
     - ``write_verilog``
   * - ``ann_engine.spef``
     - the flow's extraction of the routed layout
     - copy of ``pnr/final.spef``
   * - ``ann_engine_{func,shift,capture,mbist}.sdc``
     - each mode's constraints resolved on the layout
     - ``write_sdc`` after reading the mode

How the views are made
----------------------

The abstract keeps every shape within 1 um of the outline as drawn, so each pin
keeps its open approach, and closes the rest of each layer. The abstract writer
alone gave ``VDD`` and ``VSS`` pins on the M9 straps only and also blocked M8
and M9 over the whole block, which leaves the chip grid nowhere to land. The
script therefore replaces both supply pins with every M8 and M9 strap of the mesh and
keeps the obstructions on M1 to M7 alone.

The timing models come from the routed netlist, ``final.spef`` and the func
constraints less their ``set_driving_cell`` lines, because the model writer
counts a port's driving cell into every arc from it. Each corner is written in
a session of its own. The platform's extraction rules hold one model only, so
the flow extracts once and its finish step reads the same SPEF for SS and FF,
as sign-off also takes one set of rules for ASAP7. Every corner's model
therefore rests on that one SPEF. The SRAM macros have a typical view only, so
their part of the timing inside the block is an estimate at every corner, and
each model's ``comment`` says so. The models carry no power data.

In func mode 65 ports have no arc, as expected: ``test_mode`` and ``scan_en``
are held by case analysis, ``scan_in`` is a false path, and the 18 unread APB
inputs and the 29 constant ``flash_req_data`` bits are the ones that the
sign-off configuration lists. The model writer also warned that it leaves out
exceptions with ``-through`` or ``-to``, so a model may be too tight. In func
mode those are the bounds on the clock crossings, and the sampled ports agree
with the flat timing, which keeps them.

Each mode's SDC is read with the flow's strict reader and written back with all
three corners loaded, so the reference pin of the port budgets is the register
nearest the mean clock arrival at every corner. Each file ends with those mean
arrivals, so the chip can place the budgets against the block's clock pins:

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
* SDC: all four files read strictly in OpenSTA on the netlist, every name found,
  each mode with its clocks (``clk`` at 10 ns in shift, 1 ns otherwise).
* Liberty: each corner's model in a wrapper that passes every port through,
  timed in OpenSTA against the flat netlist with its SPEF at the same corner.

Both timings get the block's clocks at its pins, the 5% derates, a
``BUFx4_ASAP7_75t_R`` on every data input, 4 fF on every output and a delay of 0
on each sampled port. The flat timing also reads the func constraints without
their port delays, drivers and loads. From the worst path through each port we
take the setup and hold time at an input (data arrival less capture clock
latency, plus the register's check) and the latest and earliest clock to output
delay at an output. Every figure must agree within 5 ps or 2%, whichever is
larger, and each input capacitance within 0.05 fF. The check compares 22 inputs
and 19 outputs, a few of every interface.

A selection at SS (all 104 figures of each corner are in
``build/handoff/check/compare_*.txt``):

======================  ======  ===========  ==========  ==========
Port                    Arc     Model (ps)   Flat (ps)   Diff (ps)
======================  ======  ===========  ==========  ==========
``flash_rsp_data[0]``   setup   69.1         69.0        +0.1
``flash_rsp_data[0]``   hold    36.2         36.2        0.0
``flash_req_ready``     setup   189.3        189.0       +0.4
``code_req_ready``      hold    75.4         75.7        -0.3
``query_tvalid``        setup   117.9        117.7       +0.2
``result_tready``       setup   103.2        103.1       +0.1
``apb_penable``         hold    -92.1        -92.0       -0.1
``tap_tms``             hold    -64.2        -63.7       -0.4
``flash_req_valid``     late    469.1        468.5       +0.6
``flash_req_valid``     early   388.9        389.1       -0.3
``code_req_id[31]``     late    379.8        379.5       +0.3
``query_tready``        late    493.4        493.0       +0.4
``result_tdata[63]``    late    390.5        390.0       +0.5
``apb_prdata[0]``       late    236.2        235.9       +0.3
``tap_tdo``             late    309.6        309.2       +0.5
``scan_out[0]``         early   444.1        444.5       -0.4
======================  ======  ===========  ==========  ==========

``tap_tdo`` counts from the falling edge of ``tck`` that launches it.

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

The check fails on bad input. With 20 ps added to the setup tables
of ``flash_rsp_data[0]`` in ``ann_engine_ss.lib``, it stopped::

  flash_rsp_data[0]    setup       89.1      69.0    20.1  MISMATCH
  Error: handoff_readback.tcl, 388 readback: 1 arcs of ann_engine_ss.lib disagree with the flat timing

and with one pin taken out of the LEF (on the layout before the grid change)
it stopped at ``813 signal pins for 814 netlist ports``. Both files were
restored and the check passed again.

``make handoff`` took 101 to 126 s over the runs, most of it in the four SDC
sessions, about 20 s each because the mean arrival is searched at three
corners. Each model took under 15 s. ``make handoff-check`` took 209 to 233 s:
40 s for the LEF against the DEF, then about a minute a corner, nearly all of it
OpenSTA loading the flat netlist and SPEF.

Not checked
-----------

* No chip-level router has routed to the abstract, so pin access from outside
  is untried. The 1 um band at the outline is open where the layout has no
  metal there, so a chip router may use it.
* The GDS was compared byte for byte only and not read again.
* Only 41 of the 814 ports are compared, each at the worst of rise and fall and
  at the sign-off's driver and load, not over the models' whole tables. The
  resets' arcs, which stem from the crossing bounds, are not compared.
* The models cover the func mode only. The test modes must be timed flat, with
  the netlist, the SPEF and the mode's SDC.
* The netlist with supplies was linked, not compared against the layout as in
  LVS.
* The SDC files were read, not timed again in each mode here, since sign-off
  does that.
