R17 Release 1.1 from a clean checkout
=====================================

The release sequence ran in a fresh clone with an empty build folder: ``make THREADS=8 gds``
and ``make THREADS=8 eco-gds eco-views`` at commit d330539, then ``make THREADS=8 signoff`` for
1.0. While that ran, the clone was pulled twice, to c01ed8f, which brought records, documents, the ECO
rows of ``runs/signoff.csv`` and the strict model's place in ``make eco-signoff``, and no input
of either layout. ``make THREADS=8 eco-signoff``, ``make eco-handoff`` and ``signoff run
signoff/pampanga_rsc_eco.toml -j 12 --release`` followed at c01ed8f. The 1.0 and 1.1 layouts
came out byte for byte as in R15 and R16 (same DEF files).

Verdicts
--------

::

  make signoff        SIGNOFF PASS pampanga_rsc: 30 passed; not applicable: frozen, rebuilt, levels, faults
  make eco-signoff    SIGNOFF PASS pampanga_rsc_eco: 31 passed; not applicable: rebuilt, levels, faults
  make eco-handoff    every view written, exit 0
  --release (1.1)     SIGNOFF PASS pampanga_rsc_eco: 31 passed; not applicable: rebuilt, levels, faults

Both record checks found the run's figures equal to ``runs/signoff.csv``. ``signoff/pending``
is empty.

Own checks
----------

Every own check passed after each sign-off. On the 1.1 database: eight scan chains shifted
whole (8,320 flops, lengths 870, 273, 1,196 five times and 1,197), no control output unknown
after reset, CK_CORE insertion 3.28, 1.85 and 1.25 ns at ss, tt and ff (1.0: 3.27 at ss),
skew 0.50 ns at ss, crossing gap 0.10 ns at ss, no sink behind an odd number of inverters,
clock gate pins 0.136 ns at tt, hold cells 0.74% (crossing 4, macro 0, scan 350, other 228),
utilization 45.9% at the floorplan, 1,119 cycles of idle latency at 16 lanes on the patched
RTL, and both view comparisons with 132 rows passing. The 1.0 run gave the R14 figures.

Timing models against the flat block
------------------------------------

``make model-check`` on the 1.1 database, worst slack of each port group in ns (rows with no
path on either side left out). The difference is model less flat, and a row fails above
+0.020 ns::

  port group mode   corner        check       flat     model difference
  in_*       func   ss_100C_1v60  setup      3.851      3.85    -0.000 PASS
  in_*       func   ss_100C_1v60  hold       0.689      0.69    +0.000 PASS
  in_credit  func   ss_100C_1v60  setup      1.767     1.758    -0.009 PASS
  in_credit  func   ss_100C_1v60  hold       2.831     2.826    -0.005 PASS
  res_*      func   ss_100C_1v60  setup     10.206      10.2    -0.006 PASS
  res_*      func   ss_100C_1v60  hold         2.1     2.098    -0.002 PASS
  res_ready  func   ss_100C_1v60  setup      9.444     9.444    -0.001 PASS
  res_ready  func   ss_100C_1v60  hold       0.783     0.783    +0.000 PASS
  reg_* in   func   ss_100C_1v60  setup      9.924     9.924    -0.000 PASS
  reg_* in   func   ss_100C_1v60  hold       0.638     0.638    +0.000 PASS
  reg_* out  func   ss_100C_1v60  setup     10.047    10.041    -0.006 PASS
  reg_* out  func   ss_100C_1v60  hold       2.067     2.065    -0.002 PASS
  scan_in    func   ss_100C_1v60  setup      5.655     5.654    -0.000 PASS
  scan_in    func   ss_100C_1v60  hold       0.679     0.679    +0.000 PASS
  scan_out   func   ss_100C_1v60  setup      5.764     5.758    -0.006 PASS
  scan_out   func   ss_100C_1v60  hold       1.054     1.048    -0.006 PASS
  RST_*      func   ss_100C_1v60  setup      8.744     8.727    -0.017 PASS
  in_*       func   tt_025C_1v80  setup      4.806     4.806    -0.000 PASS
  in_*       func   tt_025C_1v80  hold        0.45      0.45    +0.000 PASS
  in_credit  func   tt_025C_1v80  setup      3.611     3.609    -0.002 PASS
  in_credit  func   tt_025C_1v80  hold       1.203     1.201    -0.002 PASS
  res_*      func   tt_025C_1v80  setup     11.936    11.935    -0.001 PASS
  res_*      func   tt_025C_1v80  hold       0.839     0.839    -0.000 PASS
  res_ready  func   tt_025C_1v80  setup     12.269    12.268    -0.000 PASS
  res_ready  func   tt_025C_1v80  hold       0.337     0.337    +0.000 PASS
  reg_* in   func   tt_025C_1v80  setup     12.572    12.571    -0.000 PASS
  reg_* in   func   tt_025C_1v80  hold       0.246     0.246    +0.000 PASS
  reg_* out  func   tt_025C_1v80  setup     12.006    12.005    -0.000 PASS
  reg_* out  func   tt_025C_1v80  hold       0.829     0.828    -0.000 PASS
  scan_in    func   tt_025C_1v80  setup      6.404     6.404    -0.000 PASS
  scan_in    func   tt_025C_1v80  hold       0.294     0.294    +0.000 PASS
  scan_out   func   tt_025C_1v80  setup      6.497     6.495    -0.002 PASS
  scan_out   func   tt_025C_1v80  hold       0.404     0.401    -0.002 PASS
  RST_*      func   tt_025C_1v80  setup       9.33     9.322    -0.008 PASS
  in_*       func   ff_n40C_1v95  setup      5.118     5.118    -0.000 PASS
  in_*       func   ff_n40C_1v95  hold       0.373     0.373    +0.000 PASS
  in_credit  func   ff_n40C_1v95  setup      4.356     4.354    -0.002 PASS
  in_credit  func   ff_n40C_1v95  hold        0.57     0.569    -0.001 PASS
  res_*      func   ff_n40C_1v95  setup     12.606    12.605    -0.001 PASS
  res_*      func   ff_n40C_1v95  hold       0.354     0.354    -0.000 PASS
  res_ready  func   ff_n40C_1v95  setup      13.36    13.359    -0.000 PASS
  res_ready  func   ff_n40C_1v95  hold       0.183     0.183    +0.000 PASS
  reg_* in   func   ff_n40C_1v95  setup     13.584    13.584    -0.000 PASS
  reg_* in   func   ff_n40C_1v95  hold       0.117     0.118    +0.000 PASS
  reg_* out  func   ff_n40C_1v95  setup     12.604    12.602    -0.001 PASS
  reg_* out  func   ff_n40C_1v95  hold       0.349     0.349    -0.000 PASS
  scan_in    func   ff_n40C_1v95  setup      6.703     6.703    -0.000 PASS
  scan_in    func   ff_n40C_1v95  hold       0.152     0.152    +0.000 PASS
  scan_out   func   ff_n40C_1v95  setup       6.74     6.739    -0.001 PASS
  scan_out   func   ff_n40C_1v95  hold       0.171      0.17    -0.001 PASS
  RST_*      func   ff_n40C_1v95  setup      9.559     9.556    -0.003 PASS
  in_*       shift  ss_100C_1v60  setup     26.951     26.95    -0.000 PASS
  in_*       shift  ss_100C_1v60  hold       0.389      0.39    +0.000 PASS
  in_credit  shift  ss_100C_1v60  setup     24.867    24.858    -0.009 PASS
  in_credit  shift  ss_100C_1v60  hold       3.331     3.326    -0.005 PASS
  res_*      shift  ss_100C_1v60  setup      25.14    25.134    -0.006 PASS
  res_*      shift  ss_100C_1v60  hold         2.6     2.598    -0.002 PASS
  res_ready  shift  ss_100C_1v60  setup     23.078    23.078    -0.001 PASS
  res_ready  shift  ss_100C_1v60  hold       0.783     0.783    +0.000 PASS
  reg_* in   shift  ss_100C_1v60  setup     23.558    23.558    -0.000 PASS
  reg_* in   shift  ss_100C_1v60  hold       0.638     0.638    +0.000 PASS
  reg_* out  shift  ss_100C_1v60  setup     24.981    24.975    -0.006 PASS
  reg_* out  shift  ss_100C_1v60  hold       2.567     2.565    -0.002 PASS
  scan_in    shift  ss_100C_1v60  setup      26.19     26.19    -0.000 PASS
  scan_in    shift  ss_100C_1v60  hold       0.679     0.679    +0.000 PASS
  scan_out   shift  ss_100C_1v60  setup     25.176    25.165    -0.011 PASS
  scan_out   shift  ss_100C_1v60  hold       1.054     1.048    -0.006 PASS
  scan_en    shift  ss_100C_1v60  setup     21.612    21.611    -0.001 PASS
  scan_en    shift  ss_100C_1v60  hold       0.702     0.703    +0.001 PASS
  RST_*      shift  ss_100C_1v60  setup      4.196     4.196    -0.001 PASS
  in_*       shift  tt_025C_1v80  setup     27.906    27.906    -0.000 PASS
  in_*       shift  tt_025C_1v80  hold        0.15      0.15    +0.000 PASS
  in_credit  shift  tt_025C_1v80  setup     26.711    26.709    -0.002 PASS
  in_credit  shift  tt_025C_1v80  hold       1.703     1.701    -0.002 PASS
  res_*      shift  tt_025C_1v80  setup      26.87    26.869    -0.001 PASS
  res_*      shift  tt_025C_1v80  hold       1.339     1.339    -0.000 PASS
  res_ready  shift  tt_025C_1v80  setup     25.903    25.902    -0.000 PASS
  res_ready  shift  tt_025C_1v80  hold       0.337     0.337    +0.000 PASS
  reg_* in   shift  tt_025C_1v80  setup     26.206    26.205    -0.000 PASS
  reg_* in   shift  tt_025C_1v80  hold       0.246     0.246    +0.000 PASS
  reg_* out  shift  tt_025C_1v80  setup      26.94    26.939    -0.000 PASS
  reg_* out  shift  tt_025C_1v80  hold       1.329     1.328    -0.000 PASS
  scan_in    shift  tt_025C_1v80  setup     27.368    27.368    -0.000 PASS
  scan_in    shift  tt_025C_1v80  hold       0.294     0.294    +0.000 PASS
  scan_out   shift  tt_025C_1v80  setup     26.569    26.569    -0.000 PASS
  scan_out   shift  tt_025C_1v80  hold       0.404     0.401    -0.002 PASS
  scan_en    shift  tt_025C_1v80  setup     24.873    24.873    -0.000 PASS
  scan_en    shift  tt_025C_1v80  hold        0.32      0.32    +0.000 PASS
  RST_*      shift  tt_025C_1v80  setup      6.907     6.907    -0.000 PASS
  in_*       shift  ff_n40C_1v95  setup     28.218    28.218    -0.000 PASS
  in_*       shift  ff_n40C_1v95  hold       0.073     0.073    +0.000 PASS
  in_credit  shift  ff_n40C_1v95  setup     27.456    27.454    -0.002 PASS
  in_credit  shift  ff_n40C_1v95  hold        1.07     1.069    -0.001 PASS
  res_*      shift  ff_n40C_1v95  setup      27.54    27.539    -0.001 PASS
  res_*      shift  ff_n40C_1v95  hold       0.854     0.854    -0.000 PASS
  res_ready  shift  ff_n40C_1v95  setup     26.994    26.993    -0.000 PASS
  res_ready  shift  ff_n40C_1v95  hold       0.183     0.183    +0.000 PASS
  reg_* in   shift  ff_n40C_1v95  setup     27.218    27.218    -0.000 PASS
  reg_* in   shift  ff_n40C_1v95  hold       0.117     0.118    +0.000 PASS
  reg_* out  shift  ff_n40C_1v95  setup     27.538    27.536    -0.001 PASS
  reg_* out  shift  ff_n40C_1v95  hold       0.849     0.849    -0.000 PASS
  scan_in    shift  ff_n40C_1v95  setup     27.805    27.805    -0.000 PASS
  scan_in    shift  ff_n40C_1v95  hold       0.152     0.152    +0.000 PASS
  scan_out   shift  ff_n40C_1v95  setup     27.296    27.295    -0.001 PASS
  scan_out   shift  ff_n40C_1v95  hold       0.171      0.17    -0.001 PASS
  scan_en    shift  ff_n40C_1v95  setup     26.302    26.302    -0.000 PASS
  scan_en    shift  ff_n40C_1v95  hold       0.174     0.174    +0.000 PASS
  RST_*      shift  ff_n40C_1v95  setup      7.963     7.963    -0.001 PASS
  model check: 132 rows, 0 failed, tolerance 0.020 ns PASS

``make sdc-check`` gave ``sdc check: 132 rows, 0 failed, tolerance 0.020 ns PASS`` on the same
database. The ss figures of both are in *Pampanga-RSC integration notes*, section "Hand-off
views".

Hand-off
--------

``make eco-handoff`` wrote into ``build/eco/handoff`` the GDS, the netlist, the LEF abstract,
Liberty models for ``func`` and ``shift`` at ss, tt and ff, SPEF for each corner, the netlist
SDC of each mode and corner with the common SDC, and the two model SDCs. No file names a
machine path.

What went unchecked
-------------------

- Sign-off has nothing to judge for rebuilt, levels and faults in these configurations.
- The views were compared with the flat block only with the block's own drivers and loads.
- The weaknesses of the R14 and R16 records stand.
