.. Written by flow/signoff_summary.py from signoff_frontage_ecr-eco.log of commit b872935; do not edit.

::

  signoff 1.6d: frontage_ecr-eco (block, ihp-sg13g2); logs in build/signoff/frontage_ecr-eco
  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         2 of 2 items passed, 1 s
  PASS  design       14 of 14 items passed, 2 s
  PASS  size         2 of 2 items passed, 5 s
  PASS  structure    7 of 7 items passed, 34 s
  PASS  crossings    11 of 11 items passed, 90 s
  PASS  frozen       6 of 6 items passed, 148 s
  PASS  antenna      1 of 1 items passed, 148 s
  PASS  placement    3 of 3 items passed, 156 s
  PASS  grid         11 of 11 items passed, 479 s
  PASS  parasitics   3 of 3 items passed, 560 s
  PASS  electrical   19 of 19 items passed, 561 s
  PASS  slack        39 of 39 items passed, 562 s
  PASS  corners      12 of 12 items passed, 565 s
  PASS  coverage     3 of 3 items passed, 577 s
  PASS  routing      6 of 6 items passed, 581 s
  PASS  macros       11 of 11 items passed, 968 s
  PASS  power        4 of 4 items passed, 1129 s
  PASS  lvs          25 of 25 items passed, 1320 s
  PASS  constrained  19 of 19 items passed, 1393 s
  PASS  clocks       13 of 13 items passed, 1393 s
  PASS  sdc          21 of 21 items passed, 1393 s
  PASS  exceptions   3 of 3 items passed, 1393 s
  PASS  bench        15 of 15 items passed, 1437 s
  PASS  equiv        6 of 6 items passed, 1570 s
  PASS  ir           2 of 2 items passed, 1659 s
  PASS  gatesim      22 of 22 items passed, 1886 s
  PASS  rtl          6 of 6 items passed, 1888 s
  PASS  drc          3 of 3 items passed, 1925 s
  PASS  mutants      2 of 2 items passed, 2510 s
  PASS  levels       1 of 1 items passed, 0 s
  OPEN  goals        6 of 7 items passed, 0 s
  PASS  faults       7 of 7 items passed, 462 s
  N/A   record       17 figures were written to runs/signoff.csv, not compared
  figures: bench_monitor_latency=6 bench_pass_cycles=1105 bench_detect_cycles=4.88e+05 synth_cells=23030 die_area_um2=8.1232e+06 core_area_um2=4.3537e+06 cell_area_um2=5.2559e+05 wire_length_um=2.8273e+06 power_mw=27.03 period_ns=8.51 setup_slack_ns=0.32525 hold_slack_ns=0.026329 timed_endpoints=30927 exceptions=17 excepted_endpoints=8624 max_delays_ns=18.51 multicycles=10
  SIGNOFF OPEN frontage_ecr-eco (not signed off): 31 passed; open: goals; not applicable: rebuilt, record
