.. Written by flow/signoff_summary.py from signoff_ecr_corr.log of commit 0f2bbfc; do not edit.

::

  signoff 1.6d: ecr_corr (block, ihp-sg13g2); logs in build/signoff/ecr_corr
  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   frozen       the configuration freezes nothing
  PASS  lock         3 of 3 items passed, 0 s
  PASS  size         2 of 2 items passed, 2 s
  N/A   macros       the layout holds no macro
  PASS  structure    7 of 7 items passed, 4 s
  PASS  equiv        5 of 5 items passed, 9 s
  PASS  design       14 of 14 items passed, 13 s
  PASS  placement    3 of 3 items passed, 21 s
  PASS  rtl          5 of 5 items passed, 66 s
  PASS  crossings    4 of 4 items passed, 101 s
  PASS  grid         7 of 7 items passed, 208 s
  PASS  routing      6 of 6 items passed, 226 s
  PASS  bench        6 of 6 items passed, 267 s
  PASS  parasitics   3 of 3 items passed, 280 s
  PASS  corners      12 of 12 items passed, 280 s
  PASS  slack        42 of 42 items passed, 280 s
  PASS  electrical   19 of 19 items passed, 280 s
  PASS  antenna      1 of 1 items passed, 298 s
  PASS  lvs          9 of 9 items passed, 355 s
  PASS  clocks       10 of 10 items passed, 398 s
  PASS  constrained  19 of 19 items passed, 398 s
  PASS  exceptions   3 of 3 items passed, 398 s
  PASS  sdc          20 of 20 items passed, 398 s
  PASS  coverage     3 of 3 items passed, 404 s
  PASS  drc          3 of 3 items passed, 472 s
  PASS  power        3 of 3 items passed, 479 s
  PASS  ir           2 of 2 items passed, 512 s
  PASS  gatesim      6 of 6 items passed, 555 s
  PASS  mutants      2 of 2 items passed, 1109 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        2 of 2 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       15 figures were written to runs/signoff.csv, not compared
  figures: bench_monitor_latency=6 bench_pass_cycles=1105 bench_detect_cycles=4.88e+05 synth_cells=9224 die_area_um2=3.2044e+05 core_area_um2=3.0686e+05 cell_area_um2=1.9645e+05 wire_length_um=5.5524e+05 power_mw=9.3687 period_ns=8.51 setup_slack_ns=0.31032 hold_slack_ns=0.039581 timed_endpoints=11988 exceptions=3 excepted_endpoints=0
  SIGNOFF PASS ecr_corr: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
