.. Written by flow/signoff_summary.py from release_frontage_ecr-eco.log of commit 278f38c; do not edit.

::

  signoff 1.6d: frontage_ecr-eco (block, ihp-sg13g2); logs in build/release/frontage_ecr-eco
  PASS  lock         1 of 1 items passed, 0 s
  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  design       14 of 14 items passed, 3 s
  PASS  size         2 of 2 items passed, 9 s
  PASS  placement    3 of 3 items passed, 56 s
  PASS  structure    7 of 7 items passed, 74 s
  PASS  antenna      1 of 1 items passed, 75 s
  PASS  crossings    11 of 11 items passed, 99 s
  PASS  frozen       6 of 6 items passed, 339 s
  PASS  grid         11 of 11 items passed, 618 s
  PASS  equiv        6 of 6 items passed, 661 s
  PASS  parasitics   3 of 3 items passed, 736 s
  PASS  bench        15 of 15 items passed, 826 s
  PASS  electrical   19 of 19 items passed, 835 s
  PASS  constrained  19 of 19 items passed, 890 s
  PASS  slack        42 of 42 items passed, 890 s
  PASS  sdc          21 of 21 items passed, 890 s
  PASS  clocks       13 of 13 items passed, 891 s
  PASS  exceptions   3 of 3 items passed, 891 s
  PASS  corners      12 of 12 items passed, 907 s
  PASS  coverage     3 of 3 items passed, 999 s
  PASS  routing      6 of 6 items passed, 1033 s
  PASS  power        4 of 4 items passed, 1034 s
  PASS  macros       11 of 11 items passed, 1093 s
  PASS  ir           2 of 2 items passed, 1874 s
  PASS  gatesim      22 of 22 items passed, 1910 s
  PASS  rtl          7 of 7 items passed, 2001 s
  PASS  lvs          25 of 25 items passed, 2011 s
  PASS  drc          3 of 3 items passed, 2178 s
  PASS  mutants      2 of 2 items passed, 2389 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        6 of 6 items passed, 0 s
  PASS  faults       7 of 7 items passed, 467 s
  PASS  record       19 of 19 items passed, 0 s
  figures: bench_monitor_latency=6 bench_pass_cycles=1105 bench_detect_cycles=4.88e+05 synth_cells=20807 die_area_um2=8.1232e+06 core_area_um2=4.3537e+06 cell_area_um2=5.2463e+05 wire_length_um=2.6794e+06 power_mw=80.393 period_ns=8.51 setup_slack_ns=0.052406 hold_slack_ns=0.026883 timed_endpoints=29983 exceptions=17 excepted_endpoints=8260 max_delays_ns=18.51 multicycles=10
  SIGNOFF PASS frontage_ecr-eco: 33 passed; not applicable: rebuilt
