Runs
====

Each row is one run of the flow that decided something. Timing is func mode
at the slow corner on placement estimates with ideal clocks, 5% OCV and 30 ps
of setup uncertainty. Area is the standard cells with taps and buffers, as
the placer reports it. Overflow is the router's trial on a copy.

=====================  ==========  =========  =========  ========  ===================  =====  ===============
Run                    Stage       WNS (ps)   TNS (ns)   Hold      Overflow             DRC    Area (um2)
=====================  ==========  =========  =========  ========  ===================  =====  ===============
place_first_design     placement   -263.7     -303.4     +21.0     130% peak, 1% > 100  n/a    15849 (55%)
place_setup_repair     placement   +118.8     0.0        +20.6     130% peak, 1% > 100  n/a    15922 (55%)
route_scan_budgets     global      -4147.5    -66.3      -32.7     none                 n/a    n/a
route_first            final       +48.9      0.0        +8.5      18, absorbed         0      15632 (56%)
route_test_mode_hold   final       +23.3      0.0        +9.4      18, absorbed         164    n/a
route_no_full_adder    final       +9.8       0.0        +9.7      166, absorbed        0      15696 (57%)
route_bump_mesh        final       +10.8      0.0        +8.8      166, absorbed        0      15696 (57%)
route_search_grid      final       +2.2       0.0        +9.8      228, absorbed        0      15715 (57%)
eco_copy_whole         ECO         +2.2       0.0        +9.8      n/a                  0      n/a
eco_reuse_random       ECO         +2.2       0.0        +9.8      n/a                  0      n/a
eco_reuse_proven       ECO         +2.2       0.0        +9.8      n/a                  0      n/a
g1066_flow_as_is       final       -45.4      -0.4       +2.4      none                 0      15444 (56%)
g1066_routed_modes     final       +9.5       0.0        +10.6     none                 0      15444 (56%)
g1066_no_gate_recov    final       +9.5       0.0        +12.4     none                 0      15444 (56%)
g1066_place_modes      final       +9.8       0.0        +9.3      none                 0      15444 (56%)
g1066_released_pins    final       +6.2       0.0        +9.9      none                 0      15465 (56%)
lp_first               final       -92.9      -3.0       +10.1     none                 0      14645 (53%)
lp_tree_modes          final       +10.6      0.0        +10.4     none                 0      14645 (53%)
lp_slew_margin         final       +10.6      0.0        +10.4     none                 0      14645 (53%)
repair_15_first        final       +2.9       0.0        +10.0     not kept             n/a    not kept
repair_15              final       +11.4      0.0        +10.2     2, absorbed          0      14691 (53%)
=====================  ==========  =========  =========  ========  ===================  =====  ===============

From ``route_scan_budgets`` on, WNS is the flow's own func setup at SS after
extraction and hold is at FF; DRC is the router's count, except for
``route_test_mode_hold``, where it is the kit deck's V1.S.2 count in the
windows that sign-off ran. Overflow is that of global route on the reduced
capacity, which detailed routing absorbed.

Records: ``cand_depth.rst`` (list depth), ``place_first.rst``,
``route_first.rst`` (scan port budgets, first GDS), ``signoff_first.rst``
(first whole sign-off, test-mode hold, port buffers, the full adder, mutants),
``power_first.rst`` (idle and shift power), ``ir_mesh.rst`` (bump mesh),
``signoff_final.rst`` (whole sign-off of the frozen design, with
``signoff.csv``, written by its ``--record``), ``ir_search_window.rst``
(drop at the sustained search power, M6 and M7 at half pitch),
``xprop_netlist.rst`` (the four-state netlist unknown), ``handoff.rst``
(hand-off views and their read-back), ``signoff_release.rst`` (whole
sign-off from a clean checkout, the figures of ``signoff.csv`` from then on),
``atpg_coverage.rst`` (launch-off-capture pattern set, fault classes and
coverage), ``capture_timing.rst`` (SDF, STIL and the timed capture simulation),
``atpg_questions.rst`` (negative timing-check limits in the FF run, one cut
chain), ``eco_release12.rst`` (release 1.2 as an ECO on the routed layout: the
three ways of copying the cones, the cells and nets changed, before and after).

The ``eco_*`` rows are the ECO's own timing of its result after extraction, in
the session that only times it. The first two failed sign-off's logic checks
(``crossings`` and ``electrical``, then ``equiv``), so only the third was taken.
The ECO does not run the placer, so it has no area of that kind. Sign-off gives
10,366 um2 of standard cells for it, against 10,363 um2 for release 1.1.

The ``g1066_*`` rows give the grade's own timing of every at-speed mode at SS
(the worst of ``func``, ``capture`` and ``mbist``) and hold at FF, from the
sessions that time the finished layout one mode and corner at a time, or, for
the first three, from the post-route stage's summary. Their overflow is that of
global route, and their DRC the router's count at finish. The placer's area is
given where the grade's placement came from the copy's own stage.

The ``lp_*`` rows are release 1.4, the low-power revision (``lp_1066.rst``),
timed as the ``g1066_*`` rows: the worst at-speed mode at SS (``capture`` in
``lp_first``, where ``func`` had +7.7 ps) and hold at FF, one mode and corner a
session. Area is the placer's after the clock tree. The ``repair_15`` rows are
release 1.5, the revision with its repairs (``repair_15.rst``), timed the same
way; its overflow is that of global route, which detailed routing absorbed.
``repair_15_first`` is the layout ``6a5db66d`` of the same flow before the
record-length repair, whose partial sign-offs found the renamed chain-end
register; its build was not kept, so only its timing is given.
