R12 Larger leaf clusters and the full sign-off
==============================================

``make THREADS=12 signoff`` with ``--record`` on the flow of commit fea1d29 (settings comments of
the next commit only), from synthesis to GDS in about 10 minutes, the sign-off in 29 minutes.

The CK_CORE leaf clusters grew from 40 sinks over 120 um to 64 sinks over 300 um, taps hang on the
trunk cell on their root side, and the trunk wires keep double spacing at the default width. Own
clock check on the final database with the sign-off extraction:

=============================================  ==========================  ==========================
Figure at ss                                   Clusters 40 / 120 um        Clusters 64 / 300 um
=============================================  ==========================  ==========================
CK_CORE insertion, latest sink                 4.13 ns, fails              3.33 ns
CK_HOST insertion                              3.97 ns, fails              3.14 ns
CK_CORE against CK_HOST at the crossing        not read                    0.05 ns (tt 0.03, ff 0.01)
CK_CORE skew                                   not read                    0.38 ns
=============================================  ==========================  ==========================

Sign-off verdict: SIGNOFF FAIL with 28 checks passed (bench, coverage, mutants, crossings,
antenna, drc, lvs, rtl, equiv, gatesim, slack, electrical, power, ir, goals and the rest). One
check failed::

  FAIL  clocks       20 of 22 items passed
        fail slew/func/tt_025C_1v80: 241.48 ps (at most 150), u_peak.clear_address[1]$_DFFE_PP0P_/CLK; 5216 of 8320 pins over

The larger clusters load each leaf buffer with up to 64 clock pins and their wire, which the
insertion gained from and the clock pin slew at tt lost. The run before, with 40 sinks over 120 um,
passed the slew item. The item stands in ``signoff/pending``; the next tree must meet both the
slew and the insertion.

Figures of this run: setup slack +0.323 ns and hold slack +0.088 ns (sign-off's worst over modes
and corners), 113.5 mW, static IR drop 15.4 mV (0.86%), 0 router violations, standard cells
462,601 um2, 34,786 logic cells. Own checks: eight scan chains whole (8,320 flops), no unknown
control output after reset, utilization 45.9% at the floorplan, hold cells 0.53% of cell area
(crossing 37, macro 0, scan 72, other 252 cells).
