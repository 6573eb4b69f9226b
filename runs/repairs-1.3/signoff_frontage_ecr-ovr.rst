.. Written by flow/signoff_summary.py from signoff_frontage_ecr-ovr.log of commit b872935; do not edit.

::

  signoff 1.6d: frontage_ecr-ovr (block, ihp-sg13g2); logs in build/signoff/frontage_ecr-ovr
  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         2 of 2 items passed, 0 s
  PASS  design       14 of 14 items passed, 2 s
  PASS  size         2 of 2 items passed, 5 s
  PASS  structure    7 of 7 items passed, 34 s
  PASS  crossings    11 of 11 items passed, 47 s
  PASS  placement    3 of 3 items passed, 104 s
  PASS  antenna      1 of 1 items passed, 123 s
  PASS  frozen       11 of 11 items passed, 174 s
  PASS  bench        16 of 16 items passed, 594 s
  PASS  routing      6 of 6 items passed, 642 s
  PASS  parasitics   3 of 3 items passed, 678 s
  PASS  electrical   19 of 19 items passed, 678 s
  PASS  slack        39 of 39 items passed, 679 s
  PASS  corners      12 of 12 items passed, 679 s
  PASS  equiv        6 of 6 items passed, 685 s
  PASS  grid         11 of 11 items passed, 736 s
  PASS  clocks       13 of 13 items passed, 788 s
  PASS  constrained  19 of 19 items passed, 788 s
  PASS  exceptions   3 of 3 items passed, 789 s
  PASS  sdc          21 of 21 items passed, 789 s
  PASS  power        4 of 4 items passed, 811 s
  PASS  coverage     3 of 3 items passed, 819 s
  PASS  ir           2 of 2 items passed, 1355 s
  PASS  lvs          25 of 25 items passed, 1472 s
  PASS  macros       11 of 11 items passed, 1526 s
  PASS  gatesim      24 of 24 items passed, 1956 s
  PASS  rtl          6 of 6 items passed, 2060 s
  PASS  drc          3 of 3 items passed, 2200 s
  PASS  mutants      2 of 2 items passed, 2681 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        10 of 10 items passed, 0 s
  PASS  faults       5 of 5 items passed, 281 s
  N/A   record       17 figures were written to runs/signoff.csv, not compared
  figures: bench_monitor_latency=6 bench_pass_cycles=1105 bench_detect_cycles=4.88e+05 synth_cells=23051 die_area_um2=8.1232e+06 core_area_um2=4.3537e+06 cell_area_um2=5.2559e+05 wire_length_um=2.8351e+06 power_mw=27.044 period_ns=8.51 setup_slack_ns=0.31708 hold_slack_ns=0.026255 timed_endpoints=30934 exceptions=18 excepted_endpoints=8644 max_delays_ns=35.03 multicycles=10
  SIGNOFF PASS frontage_ecr-ovr: 32 passed; not applicable: rebuilt, record
