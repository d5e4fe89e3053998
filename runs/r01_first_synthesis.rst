R01 First synthesis and the lane count
======================================

Commits 3628dd8 (16 lanes, with the result and register ports as later landed in c5eea71) and
1eeef5f (14 lanes). ``make synth`` at the slow corner, 4 threads, about 6 s a run.

The first synthesis of the whole RTL counted 37,173 cells at 16 lanes, above the planned
35,000. Each lane costs about 1,150 cells, so we synthesized the same RTL at 15 and 14 lanes
with a copy of the package and kept the count nearest 35,000.

============  ========  =========  ======  ======  ========  =======================
Lanes         Logic     Buffers    Ties    Macros  Total     Passes of 256 cycles
============  ========  =========  ======  ======  ========  =======================
16            36,998    165        2       8       37,173    4
15            36,279    115        2       8       36,404    5
14            34,657    111        2       8       34,778    5
============  ========  =========  ======  ======  ========  =======================

``LANES`` is 14. A segment then takes 1,280 cycles of lanes against 1,024 at 16 lanes, and
the limits scale with it (256 x PASSES + 64 for a segment). Cells by unit at 14 lanes::

  unit                        logic  buffers     ties   macros    total
  u_input.u_fifo                734        0        0        0      734
  u_input                       927        0        0        0      927
  u_detector                   6318       11        0        0     6329
  u_segbuf                     2228        8        0        6     2242
  u_correlator.gen_lane       16324        0        0        0    16324
  u_correlator                 2361       63        0        0     2424
  u_peak                       4539        9        0        2     4550
  u_result                      551        6        0        0      557
  u_regs                        556        1        0        0      557
  top and reset synchronizers   119       13        2        0      134
  all                         34657      111        2        8    34778

The detector (6,329 against 4,500 planned), the lanes (16,324 for 14 lanes against 17,000 for
16) and the peak unit (4,550 against 3,500) differ most from the plan's estimates. The
detector's square root is wider than estimated, and the peak unit keeps full 40-bit energies
for two pairs.

Synthesis reports its timing estimate met at the tightest clock (10 ns) with 0.05 ns to spare.
The longest path is the 40-bit accumulate of a lane.
