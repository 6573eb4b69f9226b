.. Written by flow/signoff_summary.py from signoff_frontage_ecr-eco.log of commit 066393c; do not edit.

::

  signoff 1.6d: frontage_ecr-eco (block, ihp-sg13g2); logs in build/signoff/frontage_ecr-eco
  PASS  lock         1 of 1 items passed, 0 s
  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  design       14 of 14 items passed, 2 s
  PASS  size         2 of 2 items passed, 7 s
  PASS  structure    7 of 7 items passed, 58 s
  PASS  crossings    11 of 11 items passed, 70 s
  PASS  antenna      1 of 1 items passed, 218 s
  PASS  frozen       6 of 6 items passed, 234 s
  PASS  parasitics   3 of 3 items passed, 254 s
  PASS  electrical   19 of 19 items passed, 256 s
  PASS  slack        42 of 42 items passed, 258 s
  PASS  placement    3 of 3 items passed, 258 s
  PASS  corners      12 of 12 items passed, 266 s
  PASS  equiv        6 of 6 items passed, 380 s
  PASS  macros       11 of 11 items passed, 383 s
  PASS  grid         11 of 11 items passed, 384 s
  PASS  clocks       13 of 13 items passed, 386 s
  PASS  constrained  19 of 19 items passed, 387 s
  PASS  sdc          21 of 21 items passed, 387 s
  PASS  exceptions   3 of 3 items passed, 387 s
  PASS  bench        15 of 15 items passed, 461 s
  PASS  routing      6 of 6 items passed, 461 s
  PASS  coverage     3 of 3 items passed, 470 s
  PASS  power        4 of 4 items passed, 804 s
  PASS  gatesim      22 of 22 items passed, 839 s
  PASS  ir           2 of 2 items passed, 965 s
  PASS  lvs          25 of 25 items passed, 1867 s
  PASS  rtl          7 of 7 items passed, 1967 s
  PASS  mutants      2 of 2 items passed, 2260 s
  PASS  drc          3 of 3 items passed, 2592 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        6 of 6 items passed, 0 s
  PASS  faults       7 of 7 items passed, 310 s
  N/A   record       17 figures were written to runs/signoff.csv, not compared
  figures: bench_monitor_latency=6 bench_pass_cycles=1105 bench_detect_cycles=4.88e+05 synth_cells=20807 die_area_um2=8.1232e+06 core_area_um2=4.3537e+06 cell_area_um2=5.2325e+05 wire_length_um=2.6762e+06 power_mw=80.336 period_ns=8.51 setup_slack_ns=0.12291 hold_slack_ns=0.031552 timed_endpoints=29988 exceptions=17 excepted_endpoints=8270 max_delays_ns=18.51 multicycles=10
  SIGNOFF PASS frontage_ecr-eco: 32 passed; not applicable: rebuilt, record
