.. Written by flow/signoff_summary.py from signoff_frontage_ecr.log of commit b872935; do not edit.

::

  signoff 1.6d: frontage_ecr (block, ihp-sg13g2); logs in build/signoff/frontage_ecr
  N/A   frozen       the configuration freezes nothing
  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         3 of 3 items passed, 0 s
  PASS  design       14 of 14 items passed, 1 s
  PASS  size         2 of 2 items passed, 5 s
  PASS  structure    7 of 7 items passed, 35 s
  PASS  crossings    11 of 11 items passed, 44 s
  PASS  equiv        6 of 6 items passed, 85 s
  PASS  antenna      1 of 1 items passed, 103 s
  PASS  parasitics   3 of 3 items passed, 229 s
  PASS  electrical   19 of 19 items passed, 233 s
  PASS  slack        39 of 39 items passed, 233 s
  PASS  corners      12 of 12 items passed, 233 s
  PASS  routing      6 of 6 items passed, 279 s
  PASS  placement    3 of 3 items passed, 283 s
  PASS  grid         11 of 11 items passed, 349 s
  PASS  constrained  19 of 19 items passed, 488 s
  PASS  clocks       13 of 13 items passed, 488 s
  PASS  sdc          21 of 21 items passed, 488 s
  PASS  exceptions   3 of 3 items passed, 490 s
  PASS  macros       11 of 11 items passed, 538 s
  PASS  bench        11 of 11 items passed, 548 s
  PASS  power        4 of 4 items passed, 552 s
  PASS  coverage     3 of 3 items passed, 564 s
  PASS  ir           2 of 2 items passed, 1087 s
  PASS  gatesim      14 of 14 items passed, 1108 s
  PASS  lvs          25 of 25 items passed, 1390 s
  PASS  rtl          6 of 6 items passed, 1758 s
  PASS  drc          3 of 3 items passed, 2013 s
  PASS  mutants      2 of 2 items passed, 2222 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        6 of 6 items passed, 0 s
  PASS  faults       2 of 2 items passed, 128 s
  N/A   record       17 figures were written to runs/signoff.csv, not compared
  figures: bench_monitor_latency=6 bench_pass_cycles=1105 bench_detect_cycles=4.88e+05 synth_cells=22762 die_area_um2=8.1232e+06 core_area_um2=4.3537e+06 cell_area_um2=5.166e+05 wire_length_um=2.6839e+06 power_mw=26.915 period_ns=8.51 setup_slack_ns=0.49086 hold_slack_ns=0.026319 timed_endpoints=30651 exceptions=17 excepted_endpoints=8520 max_delays_ns=18.51 multicycles=10
  SIGNOFF PASS frontage_ecr: 31 passed; not applicable: frozen, rebuilt, record
