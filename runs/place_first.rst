First placement of the full RTL
===============================

The first full synthesis (``CAND_DEPTH`` 64) gave 61,393 cells, 15,200 of
them registers. After the scan swap the cells and taps take 10,208 um2 and
the macros 5,337 um2, so the outline at 54% and 1.5:1 came to a core of
207.7 x 138.8 um (514 rows). That is larger than the 185 x 123 um of the
plan, because the design has about 4,700 more flops than planned.

The first placement (on the RTL of one commit earlier, 60,815 cells) ran global placement, stitching, repair of slew and
fanout, and detailed placement, with no setup repair. It missed the clock
by far, all of it in the visited filter::

  Startpoint: u_filter.compare_word[6]$_DFFE_PP_
  Endpoint:   u_filter.pending_data[0][110]$_DFFE_PP_
  ...
      23  91.1  991.4 ^ load_slew3488/Y (BUFx3_ASAP7_75t_R)
      17 122.4 1113.9 ^ load_slew3489/Y (BUFx2_ASAP7_75t_R)
  -263.7   slack (VIOLATED)

The path is 22 cells deep. Most of the miss is in slow slew buffers that the
design repair put on the wide fan-out of the compare word. We added setup
repair on the placement estimates ahead of detailed placement. The worst
path is still the filter's compare against the pending writes, now with
118.8 ps to spare::

  Startpoint: u_filter.compare_word[0]$_DFFE_PP_
  Endpoint:   u_filter.pass_count[2]$_DFFE_PP_
  118.8   slack (MET)

========================  ==============  ==============
Figure                    Before          After
========================  ==============  ==============
WNS                       -263.7 ps       +118.8 ps
TNS                       -303.4 ns       0
Hold (ideal clocks)       +21.0 ps        +20.6 ps
Placed cells (no taps)    64,945          65,436
SLVT share                2.9%            6.2%
========================  ==============  ==============

The router's trial found the die routable. Its tightest spot is at
(13.7, 70.7) um, between the flash pins and the reorder macros, at 130% of
the easy fill, and 1% of the die is over 100%.

Not checked here: timing with a clock tree, hold at the fast corner, and the
tap distance rule. The four reset synchronizer first stages are open
endpoints under the present constraints, because the raw resets have a
delay bound but no arrival, so these runs added an input delay of 0 on
``rst_n``, ``presetn`` and ``trst_n`` in a scratch file.
