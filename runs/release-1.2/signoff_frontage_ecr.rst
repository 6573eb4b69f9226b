.. Written by flow/signoff_summary.py from signoff_frontage_ecr.log of commit 278f38c; do not edit.

::

  signoff 1.6d: frontage_ecr (block, ihp-sg13g2); logs in build/signoff/frontage_ecr
  PASS  lock         2 of 2 items passed, 0 s
  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   frozen       the configuration freezes nothing
  PASS  design       14 of 14 items passed, 3 s
  PASS  size         2 of 2 items passed, 11 s
  PASS  structure    7 of 7 items passed, 59 s
  PASS  placement    3 of 3 items passed, 68 s
  PASS  equiv        6 of 6 items passed, 70 s
  PASS  grid         11 of 11 items passed, 423 s
  PASS  bench        11 of 11 items passed, 571 s
  PASS  crossings    11 of 11 items passed, 686 s
  PASS  antenna      1 of 1 items passed, 767 s
  PASS  routing      6 of 6 items passed, 1105 s
  PASS  parasitics   3 of 3 items passed, 1269 s
  PASS  electrical   19 of 19 items passed, 1272 s
  PASS  slack        42 of 42 items passed, 1276 s
  PASS  coverage     3 of 3 items passed, 1310 s
  PASS  corners      12 of 12 items passed, 1317 s
  PASS  macros       11 of 11 items passed, 1467 s
  PASS  power        4 of 4 items passed, 1470 s
  PASS  constrained  19 of 19 items passed, 1472 s
  PASS  clocks       13 of 13 items passed, 1472 s
  PASS  exceptions   3 of 3 items passed, 1472 s
  PASS  sdc          21 of 21 items passed, 1473 s
  PASS  lvs          25 of 25 items passed, 3076 s
  PASS  ir           2 of 2 items passed, 3101 s
  PASS  gatesim      14 of 14 items passed, 3756 s
  PASS  rtl          6 of 6 items passed, 3996 s
  PASS  drc          3 of 3 items passed, 4089 s
  PASS  mutants      2 of 2 items passed, 4421 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        5 of 5 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       17 figures were written to runs/signoff.csv, not compared
  figures: bench_monitor_latency=6 bench_pass_cycles=1105 bench_detect_cycles=4.88e+05 synth_cells=20573 die_area_um2=8.1232e+06 core_area_um2=4.3537e+06 cell_area_um2=5.1751e+05 wire_length_um=2.6045e+06 power_mw=79.082 period_ns=8.51 setup_slack_ns=0.54906 hold_slack_ns=0.029255 timed_endpoints=29731 exceptions=17 excepted_endpoints=8166 max_delays_ns=18.51 multicycles=10
  SIGNOFF PASS frontage_ecr: 30 passed; not applicable: frozen, rebuilt, faults, record
