First pass to GDS
=================

The first runs through the clock tree and routing, on the RTL of commit
``75ba8a8`` with ``CAND_DEPTH`` 48.

Scan port budgets
-----------------

The first tree and global route missed setup by 4.2 ns in func mode, and
every failing path ended at a chain end::

  Startpoint: u_status_rx.u_request_sync.stage1$_DFF_P_ (pclk)
  Endpoint:   scan_out[9] (output port clocked by clk)
       -5000.0 -4000.0   output external delay
              -4141.7   slack (VIOLATED)

The scan ports carried the tester's 5 ns budget in every mode. At 1 GHz that
cannot be met, and repair had strung six inverters on the chain end. Two
fixes followed. ``scan_out`` still carries the last flop of its chain at
speed, so it now gets half the core cycle there (500 ps), as the streams do,
and keeps 5 ns in shift. ``scan_in`` reaches only the first flop's SI pin,
which ``scan_en`` held at 0 never selects, but the timer keeps the SI checks,
so the path from ``scan_in`` is false outside shift. The same runs showed
that the stitch joined chain i to the i-th ``scan_out`` pin by position; it
now ends chain i on ``scan_out[i]``.

Figures
-------

Func mode, SS for setup and FF for hold in the flow's own timing, 5% OCV,
30 ps setup and 8 ps hold uncertainty:

========================  =================  ======================
Stage                     SS setup WNS (ps)  FF hold WNS (ps)
========================  =================  ======================
Placement (ideal clocks)  +55.0              n/a
Clock tree                +29.2              +10.0
Global route, repaired    +23.8              +10.7
Final (extracted)         +48.9              +8.5
========================  =================  ======================

* 62,653 cells placed (without taps) out of 58,106 synthesized, 14,320
  registers, SLVT 6.3% of cells at placement.
* Core 203.7 x 136.1 um, die 208.0 x 140.4 um, 53.9% utilization at the
  floorplan, 56% after the tree.
* Global route left an overflow of 18 on the reduced capacity, which the
  detailed router absorbed: 5,841 violations in the first pass, 0 after the
  eighth. No antenna violation.
* 985 hold buffers, most at the port input registers and at SRAM inputs.
* Clock (own script, SS, func): insertion delay 253.6 ps, skew 45.6 ps over
  13,960 flops and 18 macro clock pins.

Not checked in this run: sign-off's own timing, power, IR drop, DRC and LVS
(those are separate runs), and hold in the shift mode, where the pclk tree
meets the clk tree on one tester clock.
