.. Written by flow/signoff_summary.py from release_frontage_ecr.log of commit 46edb8a; do not edit.

::

  signoff 1.6d: frontage_ecr (block, ihp-sg13g2); logs in build/release/frontage_ecr
  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         2 of 2 items passed, 0 s
  N/A   frozen       the configuration freezes nothing
  PASS  design       14 of 14 items passed, 5 s
  PASS  size         2 of 2 items passed, 14 s
  PASS  equiv        6 of 6 items passed, 134 s
  PASS  structure    7 of 7 items passed, 134 s
  PASS  antenna      1 of 1 items passed, 458 s
  PASS  placement    3 of 3 items passed, 710 s
  PASS  routing      6 of 6 items passed, 893 s
  PASS  bench        11 of 11 items passed, 1238 s
  PASS  grid         11 of 11 items passed, 1346 s
  PASS  parasitics   3 of 3 items passed, 1350 s
  PASS  electrical   19 of 19 items passed, 1356 s
  PASS  slack        42 of 42 items passed, 1361 s
  PASS  corners      12 of 12 items passed, 1396 s
  PASS  crossings    11 of 11 items passed, 1440 s
  PASS  coverage     3 of 3 items passed, 1443 s
  PASS  exceptions   3 of 3 items passed, 1474 s
  PASS  constrained  19 of 19 items passed, 1476 s
  PASS  clocks       13 of 13 items passed, 1476 s
  PASS  sdc          21 of 21 items passed, 1477 s
  PASS  power        4 of 4 items passed, 1602 s
  PASS  macros       11 of 11 items passed, 2209 s
  PASS  gatesim      14 of 14 items passed, 2215 s
  PASS  ir           2 of 2 items passed, 2393 s
  PASS  rtl          6 of 6 items passed, 2787 s
  PASS  lvs          25 of 25 items passed, 3060 s
  PASS  drc          3 of 3 items passed, 3270 s
  PASS  mutants      2 of 2 items passed, 3336 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        5 of 5 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       19 of 19 items passed, 0 s
  figures: bench_monitor_latency=6 bench_pass_cycles=1105 bench_detect_cycles=4.88e+05 synth_cells=20573 die_area_um2=8.1232e+06 core_area_um2=4.3537e+06 cell_area_um2=5.1735e+05 wire_length_um=2.6046e+06 power_mw=79.087 period_ns=8.51 setup_slack_ns=0.13582 hold_slack_ns=0.02929 timed_endpoints=29731 exceptions=17 excepted_endpoints=8166 max_delays_ns=18.51 multicycles=10
  SIGNOFF PASS frontage_ecr: 31 passed; not applicable: frozen, rebuilt, faults
