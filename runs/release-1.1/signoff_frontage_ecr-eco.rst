.. Written by flow/signoff_summary.py from signoff_frontage_ecr-eco.log of commit 46edb8a; do not edit.

::

  signoff 1.6d: frontage_ecr-eco (block, ihp-sg13g2); logs in build/signoff/frontage_ecr-eco
  PASS  lock         1 of 1 items passed, 0 s
  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  design       14 of 14 items passed, 3 s
  PASS  size         2 of 2 items passed, 9 s
  PASS  structure    7 of 7 items passed, 67 s
  PASS  placement    3 of 3 items passed, 198 s
  PASS  frozen       6 of 6 items passed, 285 s
  PASS  crossings    11 of 11 items passed, 293 s
  PASS  antenna      1 of 1 items passed, 421 s
  PASS  grid         11 of 11 items passed, 459 s
  PASS  routing      6 of 6 items passed, 809 s
  PASS  equiv        6 of 6 items passed, 872 s
  PASS  bench        15 of 15 items passed, 879 s
  PASS  parasitics   3 of 3 items passed, 954 s
  PASS  electrical   19 of 19 items passed, 959 s
  PASS  slack        42 of 42 items passed, 960 s
  PASS  corners      12 of 12 items passed, 962 s
  PASS  power        4 of 4 items passed, 963 s
  PASS  coverage     3 of 3 items passed, 981 s
  PASS  macros       11 of 11 items passed, 987 s
  PASS  clocks       13 of 13 items passed, 1718 s
  PASS  constrained  19 of 19 items passed, 1718 s
  PASS  sdc          21 of 21 items passed, 1719 s
  PASS  exceptions   3 of 3 items passed, 1719 s
  PASS  ir           2 of 2 items passed, 1859 s
  PASS  lvs          25 of 25 items passed, 2210 s
  PASS  gatesim      22 of 22 items passed, 3030 s
  PASS  rtl          6 of 6 items passed, 3138 s
  PASS  drc          3 of 3 items passed, 3554 s
  PASS  mutants      2 of 2 items passed, 3717 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        6 of 6 items passed, 0 s
  PASS  faults       7 of 7 items passed, 692 s
  N/A   record       17 figures were written to runs/signoff.csv, not compared
  figures: bench_monitor_latency=6 bench_pass_cycles=1105 bench_detect_cycles=4.88e+05 synth_cells=20807 die_area_um2=8.1232e+06 core_area_um2=4.3537e+06 cell_area_um2=5.2452e+05 wire_length_um=2.6791e+06 power_mw=80.38 period_ns=8.51 setup_slack_ns=0.058534 hold_slack_ns=0.029289 timed_endpoints=29983 exceptions=17 excepted_endpoints=8260 max_delays_ns=18.51 multicycles=10
  SIGNOFF PASS frontage_ecr-eco: 32 passed; not applicable: rebuilt, record
