R03 Early sign-off on the placed design
=======================================

Commit 5417c91, ``make early`` on ``build/flow/3_place.def`` (about 100 s).

The first run failed the constraint check on the scan ports in the functional mode::

  FAIL  sdc          22 of 24 items passed, 38 s
        fail input_delay/func: scan_in[0]: no [[timing.port]] gives input_ns (the SDC has
        [0, 2.5] ns as written at ss_100C_1v60) ...

The specification budgets the scan ports only for scan shift. Without a budget in func the
stitched scan outputs would be unconstrained, so the SDC gives each scan port a quarter of its
chain's period in func. The sign-off configuration now states that budget for ``scan_*`` in
func. The design's ``flow.sdc`` also named the shift SDC, which the main mode does not read, and
now names only the functional one.

After the change::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  constrained  19 of 19 items passed, 48 s
        note: timed by set_max_delay alone, with no port budget: RST_CORE_N, RST_HOST_N, RST_SMP_N
  PASS  exceptions   3 of 3 items passed, 48 s
  PASS  sdc          24 of 24 items passed, 48 s
  PASS  placement    2 of 2 items passed, 106 s
  SIGNOFF PARTIAL

The reset pins are bounded by ``set_max_delay`` alone, as asynchronous inputs.
