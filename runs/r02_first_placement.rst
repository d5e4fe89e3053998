R02 First placement at 75 MHz
=============================

Commit c497f74, clean checkout as CI builds it. Floorplan, grid, scan swap, timing-driven
global placement, scan stitch, design repair and detailed placement, 4 threads, about 10 s.

The strip is 5,182.8 x 1,169.6 um (core 5,162.6 x 1,147.8 um). Utilization as the
specification counts it (standard cells and macros over the core) is 45.8% at the floorplan and
45.9% placed. Eight chains hold 8,318 scan flops: 870 on CK_SMP, 273 on CK_HOST and six bands of
1,195 or 1,196 on CK_CORE.

Setup at ss_100C_1v60 with ideal clocks and placement wire estimates::

  Design area 2782810 um^2 47% utilization.
  worst slack max 0.39
  tns max 0.00

The placed design meets 13.333 ns with ideal clocks, inside the 5% band that the first layout
was held to. Runs of the same inputs moved this figure between +0.39 and +0.71 ns, since timing
driven placement is not exactly repeatable here.

Not checked at this stage: clock trees, extracted wires, hold, routing. The wire estimates of
this run took the kit LEF's capacitance, which the later runs found to be half of the extracted
figure (R04).
