.. Written by flow/signoff_summary.py from release_frontage_ecr-eco.log of commit 46edb8a; do not edit.

::

  signoff 1.6d: frontage_ecr-eco (block, ihp-sg13g2); logs in build/release/frontage_ecr-eco
  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         1 of 1 items passed, 0 s
  PASS  design       14 of 14 items passed, 4 s
  PASS  size         2 of 2 items passed, 16 s
  PASS  structure    7 of 7 items passed, 115 s
  PASS  antenna      1 of 1 items passed, 243 s
  PASS  frozen       6 of 6 items passed, 586 s
  PASS  equiv        6 of 6 items passed, 713 s
  PASS  parasitics   3 of 3 items passed, 714 s
  PASS  electrical   19 of 19 items passed, 716 s
  PASS  slack        42 of 42 items passed, 723 s
  PASS  corners      12 of 12 items passed, 729 s
  PASS  placement    3 of 3 items passed, 1236 s
  PASS  bench        15 of 15 items passed, 1352 s
  PASS  grid         11 of 11 items passed, 1460 s
  PASS  clocks       13 of 13 items passed, 1463 s
  PASS  exceptions   3 of 3 items passed, 1464 s
  PASS  constrained  19 of 19 items passed, 1464 s
  PASS  sdc          21 of 21 items passed, 1465 s
  PASS  crossings    11 of 11 items passed, 1544 s
  PASS  routing      6 of 6 items passed, 1591 s
  PASS  macros       11 of 11 items passed, 1663 s
  PASS  power        4 of 4 items passed, 1666 s
  PASS  coverage     3 of 3 items passed, 1669 s
  PASS  ir           2 of 2 items passed, 1848 s
  PASS  gatesim      22 of 22 items passed, 2629 s
  PASS  rtl          7 of 7 items passed, 2777 s
  PASS  drc          3 of 3 items passed, 3284 s
  PASS  mutants      2 of 2 items passed, 3562 s
  PASS  lvs          25 of 25 items passed, 3611 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        6 of 6 items passed, 0 s
  PASS  faults       7 of 7 items passed, 629 s
  PASS  record       19 of 19 items passed, 0 s
  figures: bench_monitor_latency=6 bench_pass_cycles=1105 bench_detect_cycles=4.88e+05 synth_cells=20807 die_area_um2=8.1232e+06 core_area_um2=4.3537e+06 cell_area_um2=5.2452e+05 wire_length_um=2.6791e+06 power_mw=80.38 period_ns=8.51 setup_slack_ns=0.058534 hold_slack_ns=0.029289 timed_endpoints=29983 exceptions=17 excepted_endpoints=8260 max_delays_ns=18.51 multicycles=10
  SIGNOFF PASS frontage_ecr-eco: 33 passed; not applicable: rebuilt
