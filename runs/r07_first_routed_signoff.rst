R07 First sign-off of the routed design: shift hold, port buffers, insertion
============================================================================

Flow before 2b7336d, with the 60 um links of R06, routed and extracted, then sign-off with
``--only slack,electrical,clocks``, 4 threads, about 3 minutes for the sign-off part.

In the flow's own report setup and hold were met everywhere, and CK_HOST came within 0.19 ns (ss),
0.06 ns (tt) and 0.01 ns (ff) of CK_CORE at the crossing registers. Sign-off found three faults::

  FAIL  electrical   12 of 19 items passed, 86 s
        fail slew/func/ss_100C_1v60: 144 pins over; worst u_segbuf.u_ref0.u_macro/addr1[7] 0.2659 ns (at most 0.04), ...
        fail port_buffers: 60 ports meet logic with no buffer or pad between: RST_CORE_N, RST_HOST_N, in_bin[0], ...
  FAIL  slack        42 of 45 items passed, 86 s
        fail hold/shift/ss_100C_1v60: -0.087936 ns (at least 0), in_bin[3] to u_input.beat_bin[3]$_DFF_P_/D; 32 of 27722 endpoints miss, by 2.451 ns in all
        fail hold/shift/tt_025C_1v80: -0.10056 ns (at least 0), in_bin[3] to u_input.beat_bin[3]$_DFF_P_/D; 32 of 27722 endpoints miss, by 3.008 ns in all
  PASS  clocks       22 of 22 items passed, 164 s

- Hold in ``shift`` failed at every corner, worst -0.101 ns at tt, on 32 to 36 input registers. The
  flow had repaired ``func`` only, and the minimum input delay is 0.0 ns in ``shift`` against 0.3 ns
  in ``func``.
- 60 ports met logic with no buffer, since no port buffering ran.
- All 144 segment and table macro address pins were over 40 ps of transition, worst 0.266 ns at ss.
- The flow's clock report put the CK_CORE registers at 3.81 to 4.15 ns at ss, over the 3.5 ns
  limit. Sign-off's clock check passed (mean latency 4.06 ns, skew 0.357 ns, clock slew 124.6 ps).

The fixes:

- Placement buffers every port. ``scan_en`` and ``test_mode`` get their buffers by insertion, since
  case analysis holds them in ``func``.
- A second ECO round runs on the extracted database with the ``shift`` SDC.
- The CK_CORE tree uses clkbuf_16 only, with clusters of up to 40 registers over 120 um. On trial
  trees this gave 2.99 to 3.18 ns estimated at ss, against 3.85 to 3.97 ns with clkbuf_4, 8 and 16
  and the builder's own clusters. Clusters of 32 over 100 um gave 4.15 to 4.33 ns.

Between R07 and R08 the result port's RTL changed (5b48adb, same behaviour), so R08 runs on a new
synthesized netlist.

=========================================  ==================  ==================
Figure                                     R07                 R08, first run
=========================================  ==================  ==================
setup WNS, ss func (sign-off)              +0.559 ns           +0.540 ns
hold WNS, worst (sign-off)                 -0.101 ns (shift)   +0.086 ns
ports without a buffer                     60                  0
worst address pin transition, ss           0.266 ns            0.238 ns
CK_CORE registers, ss                      3.81 to 4.15 ns     3.39 to 3.72 ns
=========================================  ==================  ==================

Not checked: only the slack, electrical and clocks checks of sign-off ran.
