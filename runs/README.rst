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
=====================  ==========  =========  =========  ========  ===================  =====  ===============

Records: ``place_first.rst``.
