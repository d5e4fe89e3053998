R05 Wire estimates against extraction
=====================================

Flow before 2b7336d, with the builder's CK_CORE tree of R04, routed and extracted with the
sign-off rules at the three corners, 4 threads.

Global routing had no overflow, and detailed routing ended with 0 violations after 6 iterations
and 0 antenna violations. The extracted timing failed at ss::

  ss_100C_1v60 CK_CORE: 7175 registers 3.419 to 3.726 ns, spread 0.308 ns
  ss_100C_1v60 setup WNS -0.938 TNS -28.587, hold WNS 0.241 TNS 0.000
  ff_n40C_1v95 setup WNS 4.469 TNS 0.000, hold WNS 0.087 TNS 0.000

The failing paths are the correlator's measurement broadcast, where a chain of inv_2 cells drives
0.15 pF with 1.1 ns edges. The CK_CORE registers sat at 3.42 to 3.73 ns after extraction against
2.75 to 2.83 ns in the estimates.

The estimates had taken the capacitance of the kit LEF for met2 and met3 (0.078 and 0.086 fF/um).
The same nets extracted with the sign-off rules carry 1.85 times that wire capacitance (signal
nets, 763 sampled) and 1.95 times (clock nets). Repair had therefore worked against half of the
real load.

The estimates now take the extracted figures (0.145 fF/um for signal nets, 0.165 fF/um for clock
nets) with the LEF's met2 and met3 resistance. Clock nets that reach no register stay on met3 and
met4.

=========================================  ====================  ==================
ss, extracted                              R05                   R06
=========================================  ====================  ==================
setup WNS, TNS                             -0.938 ns, -28.6 ns   +0.104 ns, 0
hold WNS at ff                             +0.087 ns             +0.105 ns
CK_CORE against CK_HOST, crossing (ss)     0.173 ns              0.579 ns
=========================================  ====================  ==================

Not checked: sign-off was not run on this database, and hold was read from the flow's own report.
