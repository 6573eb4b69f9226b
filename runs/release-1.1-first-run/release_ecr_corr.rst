.. Written by flow/signoff_summary.py from release_ecr_corr.log of commit 91cebdb; do not edit.

::

  signoff 1.6d: ecr_corr (block, ihp-sg13g2); logs in build/release/ecr_corr
  N/A   frozen       the configuration freezes nothing
  PASS  lock         2 of 2 items passed, 0 s
  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  size         2 of 2 items passed, 3 s
  PASS  design       14 of 14 items passed, 3 s
  N/A   macros       the layout holds no macro
  PASS  placement    3 of 3 items passed, 10 s
  PASS  structure    7 of 7 items passed, 11 s
  PASS  antenna      1 of 1 items passed, 16 s
  PASS  crossings    4 of 4 items passed, 23 s
  PASS  equiv        5 of 5 items passed, 25 s
  PASS  grid         7 of 7 items passed, 166 s
  PASS  routing      6 of 6 items passed, 227 s
  PASS  lvs          9 of 9 items passed, 247 s
  PASS  parasitics   3 of 3 items passed, 261 s
  PASS  corners      12 of 12 items passed, 261 s
  PASS  electrical   19 of 19 items passed, 261 s
  PASS  slack        42 of 42 items passed, 261 s
  PASS  bench        6 of 6 items passed, 289 s
  PASS  exceptions   3 of 3 items passed, 310 s
  PASS  constrained  19 of 19 items passed, 310 s
  PASS  clocks       10 of 10 items passed, 310 s
  PASS  sdc          20 of 20 items passed, 310 s
  PASS  drc          3 of 3 items passed, 455 s
  PASS  coverage     3 of 3 items passed, 540 s
  PASS  rtl          5 of 5 items passed, 575 s
  PASS  gatesim      6 of 6 items passed, 576 s
  PASS  power        3 of 3 items passed, 724 s
  PASS  ir           2 of 2 items passed, 767 s
  PASS  mutants      2 of 2 items passed, 942 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        2 of 2 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       17 of 17 items passed, 0 s
  figures: bench_monitor_latency=6 bench_pass_cycles=1105 bench_detect_cycles=4.88e+05 synth_cells=9182 die_area_um2=3.2044e+05 core_area_um2=3.0686e+05 cell_area_um2=2.0271e+05 wire_length_um=5.3823e+05 power_mw=12.243 period_ns=8.51 setup_slack_ns=1.0896 hold_slack_ns=0.060402 timed_endpoints=11857 exceptions=3 excepted_endpoints=0
  SIGNOFF PASS ecr_corr: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
