Bump mesh and static IR drop
============================

The first whole sign-off that computed IR drop (on the layout of flow commit
``35d7337``, bump sources over the M9 straps) read::

  fail drop/VDD: 7.559 % (at most 2.4), 52.9 mV at clkmacro_buf7289 (38.988, 137.97)
  fail drop/VSS: 9.2774 % (at most 2.4), 64.9 mV at clkbuf_leaf_16__014940_ (9.882, 35.64)

The worst points lay at the die's edges, about 30 um from the nearest bump of
their rail. The grid then carried one 1.6 um M8 strap and one M9 strap of each
rail per 50 um bump pitch, so a bump's share of the 74 mA ran out along a
single strap of about 0.25 ohm/um. A point source in a sheet of sheet
resistance R drops about I R ln(r2/r1) / (2 pi); with the straps 50 um apart
the effective sheet of M9 was near 12 ohm a square, which accounts for the
figures above.

The fix (commit ``d65e61a``) lays M8 and M9 straps of each rail every 8 um,
still 1.6 um wide, which brings each layer's effective sheet to about 2 ohm a
square for each rail, and lists two or three strap points under each 16 um
bump footprint as sources. The bump grid itself is unchanged: 12 VDD and 8 VSS
bumps at a 50 um pitch for each rail.

=======  ================  ================
Rail     Before            After
=======  ================  ================
VDD      7.56% (52.9 mV)   1.10% (7.7 mV)
VSS      9.28% (64.9 mV)   1.41% (9.9 mV)
=======  ================  ================

Both are sign-off's static drop at the workload's power (typical corner, each
macro at its stated figure), against the 2.4% that the 3% limit at 1.25 times
the workload's power leaves. The router's checks, the kit's DRC deck and the
timing did not change with the denser M8 and M9 straps.
