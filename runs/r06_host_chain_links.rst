R06 CK_HOST root chain links
============================

Flow before 2b7336d, with the calibrated wire estimates of R05, routed and extracted at the three
corners, 4 threads.

Setup and hold were met at every corner after extraction, and the router left 0 violations and 0
antenna violations. The run failed on the match of the two synchronous trees. At ss the CK_HOST
registers came 0.579 ns ahead of the CK_CORE registers at the crossing registers, against the
limit of 0.4 ns::

  CK_HOST root delay: 8 buffers, CK_CORE 0.262 ns later at the crossing registers
  ss_100C_1v60 crossing registers: CK_CORE mean 3.890 ns, CK_HOST mean 3.311 ns, apart 0.579 ns
  tt_025C_1v80 crossing registers: CK_CORE mean 2.139 ns, CK_HOST mean 1.845 ns, apart 0.294 ns
  ff_n40C_1v95 crossing registers: CK_CORE mean 1.426 ns, CK_HOST mean 1.254 ns, apart 0.172 ns

The root chain had been sized on the estimates, which left 0.26 ns. Extraction found the CK_CORE
tree as estimated but the chain 0.3 ns faster. Its links were 320 um long, lone and vertical, and
they carry less coupling than the averaged wire value of the estimates.

The links are now 60 um long, so the chain's delay is cell delay, which the estimates get right.
The chain took 13 clkbuf_16 in place of 8.

=======================================  ===========  ===========
CK_CORE against CK_HOST, crossing        R06          R07
=======================================  ===========  ===========
ss                                       0.579 ns     0.192 ns
tt                                       0.294 ns     0.056 ns
ff                                       0.172 ns     0.011 ns
=======================================  ===========  ===========

Not checked: sign-off was not run on this database.
