.. Written by flow/signoff_summary.py from signoff_frontage_ecr.log of commit d565d19; do not edit.

::

  signoff 1.6d: frontage_ecr (block, ihp-sg13g2); logs in build/signoff/frontage_ecr
  PASS  lock         2 of 2 items passed, 0 s
  N/A   frozen       the configuration freezes nothing
  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  design       14 of 14 items passed, 1 s
  PASS  size         2 of 2 items passed, 6 s
  PASS  structure    7 of 7 items passed, 42 s
  PASS  equiv        6 of 6 items passed, 51 s
  PASS  placement    3 of 3 items passed, 128 s
  PASS  crossings    11 of 11 items passed, 141 s
  PASS  antenna      1 of 1 items passed, 159 s
  PASS  bench        11 of 11 items passed, 360 s
  PASS  routing      6 of 6 items passed, 440 s
  PASS  grid         11 of 11 items passed, 574 s
  PASS  parasitics   3 of 3 items passed, 593 s
  PASS  electrical   19 of 19 items passed, 725 s
  PASS  clocks       13 of 13 items passed, 729 s
  PASS  constrained  19 of 19 items passed, 729 s
  PASS  sdc          21 of 21 items passed, 730 s
  PASS  exceptions   3 of 3 items passed, 730 s
  PASS  slack        42 of 42 items passed, 732 s
  PASS  corners      12 of 12 items passed, 738 s
  PASS  power        4 of 4 items passed, 782 s
  PASS  macros       11 of 11 items passed, 799 s
  PASS  coverage     3 of 3 items passed, 799 s
  PASS  ir           2 of 2 items passed, 1447 s
  PASS  lvs          25 of 25 items passed, 1901 s
  PASS  gatesim      14 of 14 items passed, 1977 s
  PASS  rtl          6 of 6 items passed, 2421 s
  PASS  drc          3 of 3 items passed, 2783 s
  PASS  mutants      2 of 2 items passed, 2833 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        5 of 5 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       17 figures were written to runs/signoff.csv, not compared
  figures: bench_monitor_latency=6 bench_pass_cycles=1105 bench_detect_cycles=4.88e+05 synth_cells=20573 die_area_um2=8.1232e+06 core_area_um2=4.3537e+06 cell_area_um2=5.19e+05 wire_length_um=2.6085e+06 power_mw=79.072 period_ns=8.51 setup_slack_ns=0.099775 hold_slack_ns=0.016142 timed_endpoints=29730 exceptions=17 excepted_endpoints=8166 max_delays_ns=18.51 multicycles=10
  SIGNOFF PASS frontage_ecr: 30 passed; not applicable: frozen, rebuilt, faults, record
