.. Written by flow/signoff_summary.py from release_frontage_ecr-ovr.log of commit 278f38c; do not edit.

::

  signoff 1.6d: frontage_ecr-ovr (block, ihp-sg13g2); logs in build/release/frontage_ecr-ovr
  PASS  lock         1 of 1 items passed, 0 s
  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  design       14 of 14 items passed, 3 s
  PASS  size         2 of 2 items passed, 10 s
  PASS  structure    7 of 7 items passed, 55 s
  PASS  crossings    11 of 11 items passed, 224 s
  PASS  parasitics   3 of 3 items passed, 482 s
  PASS  electrical   19 of 19 items passed, 489 s
  PASS  slack        42 of 42 items passed, 491 s
  PASS  corners      12 of 12 items passed, 493 s
  PASS  routing      6 of 6 items passed, 587 s
  PASS  frozen       11 of 11 items passed, 591 s
  PASS  equiv        6 of 6 items passed, 678 s
  PASS  grid         11 of 11 items passed, 838 s
  PASS  placement    3 of 3 items passed, 843 s
  PASS  antenna      1 of 1 items passed, 843 s
  PASS  clocks       13 of 13 items passed, 895 s
  PASS  constrained  19 of 19 items passed, 896 s
  PASS  exceptions   3 of 3 items passed, 896 s
  PASS  sdc          21 of 21 items passed, 896 s
  PASS  bench        16 of 16 items passed, 939 s
  PASS  macros       11 of 11 items passed, 1034 s
  PASS  power        4 of 4 items passed, 1676 s
  PASS  coverage     3 of 3 items passed, 1690 s
  PASS  ir           2 of 2 items passed, 1859 s
  PASS  gatesim      24 of 24 items passed, 1954 s
  PASS  lvs          25 of 25 items passed, 2015 s
  PASS  rtl          7 of 7 items passed, 2037 s
  PASS  drc          3 of 3 items passed, 2117 s
  PASS  mutants      2 of 2 items passed, 2453 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        9 of 9 items passed, 0 s
  PASS  faults       5 of 5 items passed, 381 s
  PASS  record       19 of 19 items passed, 0 s
  figures: bench_monitor_latency=6 bench_pass_cycles=1105 bench_detect_cycles=4.88e+05 synth_cells=20769 die_area_um2=8.1232e+06 core_area_um2=4.3537e+06 cell_area_um2=5.2463e+05 wire_length_um=2.6855e+06 power_mw=80.404 period_ns=8.51 setup_slack_ns=0.43167 hold_slack_ns=0.026887 timed_endpoints=29990 exceptions=18 excepted_endpoints=8280 max_delays_ns=35.03 multicycles=10
  SIGNOFF PASS frontage_ecr-ovr: 33 passed; not applicable: rebuilt
