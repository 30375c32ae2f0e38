Candidate list depth
====================

The candidate list is the one sizing knob of the engine. We synthesized the
full RTL at the slow corner with the 1.0 ns clock at three depths, on the
same script and settings, and counted the cells that synthesis reports:

==========  ===========  =========  ================
CAND_DEPTH  Cells        Registers  Cell area (um2)
==========  ===========  =========  ================
48          57,079       14,320     13,588
64          61,407       15,200     14,170
80          64,495       16,080     14,750
==========  ===========  =========  ================

Each step of 16 entries costs about 3,500 cells and 880 registers. The first
placement at depth 64 held 65,436 cells, about 4,000 more than synthesis
(scan flops, taps, repair buffers). Every depth in the accepted range of 48
to 80 therefore places above the planned 50,000 cells, and 48 comes nearest
(about 61,000 placed). We set ``CAND_DEPTH`` to 48.

The count is over the plan because the design has about 14,300 registers
against the 10,500 planned: the filter's write buffers and pass queue, the
scorer's 36-entry ID queue and the scan observe registers in the SRAM
wrappers are all larger than the plan's rough count. Throughput does not
depend on the depth.
