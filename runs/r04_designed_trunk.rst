R04 Designed CK_CORE trunk
==========================

Flow before 2b7336d, clock tree stage only, on the placed design at 14 lanes, 4 threads.

The plan gives CK_CORE a trunk of our own along the strip. We placed a root buffer at the south
pin, two repeaters up to y = 655 um under the macro row and then a binary split four times along
the strip, all clkbuf_16 with no wire longer than 450 um. That made 41 buffers and 16 taps. Each
register was moved to the tap of its band, and the tree builder then built a tree below each tap,
below each clock gate output, at the CK_HOST root and for CK_SMP::

  CK_CORE trunk: 41 buffers, 16 taps at y 655.6
  CK_HOST root delay: 10 buffers against 10 on the CK_CORE path to a tap

The run failed. The builder builds each net that it is given on its own and balances none against
another, so the tap trees came out between 63 ps (2 registers at the east end) and 810 ps (478
registers at the centre). Two taps had no register at all, because the logic is packed in the
middle of the strip and the segment macros at the ends have few registers. Before repair the worst
hold slack was -1.306 ns over 1,332 endpoints (TNS -242.3 ns), and hold repair inserted 1,305
buffers.

The same placed design with the builder's own bounded-skew tree from the port (skew target 0.25 ns)
kept every CK_CORE register within 40 ps at ss.

================================  ======================  ===============================
Figure                            designed trunk          builder's tree from the port
================================  ======================  ===============================
tap or leaf tree latency spread   63 to 810 ps            40 ps over 7,175 registers (ss)
taps without a register           2 of 16                 none
hold buffers after the tree       1,305                   199
================================  ======================  ===============================

We kept the builder's tree for CK_CORE. The trunk would need every tap and every gated branch
balanced by hand (22 clock gates, up to 1,368 registers behind one), and the builder does not do
that for a list of nets. This departs from the clock structure of the specification and stays open.

Not checked: the trunk was neither routed nor extracted, and its insertion delay was not measured
against the 3.5 ns limit. The script of the attempt is not part of the flow.
