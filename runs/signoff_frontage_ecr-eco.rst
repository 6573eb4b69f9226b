.. Written by flow/signoff_summary.py from signoff_frontage_ecr-eco.log of commit de11686; do not edit.

::

  signoff 1.6d: frontage_ecr-eco (block, ihp-sg13g2); logs in /var/cache/frontage-ecr/fresh_build/signoff/frontage_ecr-eco
  PASS  lock         1 of 1 items passed, 0 s
  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  design       14 of 14 items passed, 2 s
  PASS  size         2 of 2 items passed, 6 s
  PASS  structure    7 of 7 items passed, 53 s
  PASS  crossings    11 of 11 items passed, 161 s
  PASS  antenna      1 of 1 items passed, 243 s
  PASS  frozen       6 of 6 items passed, 276 s
  PASS  placement    3 of 3 items passed, 303 s
  PASS  parasitics   3 of 3 items passed, 398 s
  PASS  electrical   19 of 19 items passed, 399 s
  PASS  slack        42 of 42 items passed, 403 s
  PASS  corners      12 of 12 items passed, 405 s
  PASS  routing      6 of 6 items passed, 408 s
  PASS  equiv        6 of 6 items passed, 467 s
  PASS  bench        15 of 15 items passed, 588 s
  PASS  grid         11 of 11 items passed, 590 s
  PASS  constrained  19 of 19 items passed, 727 s
  PASS  clocks       13 of 13 items passed, 733 s
  PASS  exceptions   3 of 3 items passed, 738 s
  PASS  sdc          21 of 21 items passed, 747 s
  PASS  gatesim      22 of 22 items passed, 917 s
  PASS  power        4 of 4 items passed, 962 s
  PASS  macros       11 of 11 items passed, 967 s
  PASS  coverage     3 of 3 items passed, 986 s
  PASS  ir           2 of 2 items passed, 1084 s
  PASS  rtl          7 of 7 items passed, 1776 s
  PASS  lvs          25 of 25 items passed, 2069 s
  PASS  mutants      2 of 2 items passed, 2433 s
  PASS  drc          3 of 3 items passed, 2861 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        6 of 6 items passed, 0 s
  PASS  faults       7 of 7 items passed, 303 s
  N/A   record       17 figures were written to runs/signoff.csv, not compared
  figures: bench_monitor_latency=6 bench_pass_cycles=1105 bench_detect_cycles=4.88e+05 synth_cells=20807 die_area_um2=8.1232e+06 core_area_um2=4.3537e+06 cell_area_um2=5.2631e+05 wire_length_um=2.683e+06 power_mw=80.374 period_ns=8.51 setup_slack_ns=0.081178 hold_slack_ns=0.052424 timed_endpoints=29982 exceptions=17 excepted_endpoints=8260 max_delays_ns=18.51 multicycles=10
  SIGNOFF PASS frontage_ecr-eco: 32 passed; not applicable: rebuilt, record
