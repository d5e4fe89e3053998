R15 Release 1.0 from a clean checkout
=====================================

The release sequence ran in a fresh clone of commit f4e7cc1 with an empty build folder, one
step after the other: ``make THREADS=8 signoff`` with ``--record``, ``make THREADS=8 handoff``,
and ``signoff run signoff/pampanga_rsc.toml -j 8 --release``. The flow's inputs are those of
R14, and the layout came out the same.

Verdicts
--------

::

  make signoff    SIGNOFF PASS pampanga_rsc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  make handoff    every view written, exit 0
  --release       SIGNOFF PASS pampanga_rsc: 30 passed; not applicable: frozen, rebuilt, levels, faults

The release run found nothing open: ``signoff/pending`` is empty, and the record check found the
run's figures equal to ``runs/signoff.csv``. Before it, the same release run on the R14 build
folder gave ``SIGNOFF PASS pampanga_rsc: 30 passed; not applicable: frozen, rebuilt, levels,
faults``.

Own checks
----------

Every own check passed after the sign-off, with the figures of R14: eight scan chains shifted whole
(8,320 flops), no control output unknown after reset, CK_CORE insertion 3.27, 1.85 and 1.25 ns at
ss, tt and ff, skew 0.49 ns at ss, crossing gap 0.09 ns at ss, no sink behind an odd number of
inverters, hold cells 0.74%, utilization 45.9% at the floorplan, and 1,119 cycles of idle latency
at 16 lanes. The recorded figures left ``runs/signoff.csv`` unchanged.

Hand-off
--------

``make handoff`` wrote the GDS, the netlist, the LEF abstract, Liberty models for ``func`` and
``shift`` at ss, tt and ff, SPEF for each corner, and for each mode an SDC for each corner and
one for the models, with the common SDC. The views' read-back and the model's comparison with the
flat block are in *Pampanga-RSC integration notes*, section "Hand-off views".

What went unchecked
-------------------

- Sign-off has nothing to judge for frozen, rebuilt, levels and faults in this configuration.
- The shift-mode models were loaded but not compared with the flat block.
- The weaknesses of the R14 record stand.
