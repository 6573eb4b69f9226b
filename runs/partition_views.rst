==================================
Timing views of the partition
==================================

The top reads ecr_corr as a macro with one Liberty view a corner, written
by OpenSTA's write_timing_model from the routed partition. Release 1.0's
views were written from the one extraction at every corner, with every
input driven by sg13g2_buf_4 and with the kit's standard cell views, and
the top's sign-off through them was compared here with flat timing of both
final netlists for the first time. This record gives the causes of the
differences, the new views, and the figures before and after.

1. The check
============

``make check-boundary-timing`` (tests/flat_timing/boundary.py) times every
pin of the partition but its clock in two sessions of each corner and mode:
the top with the partition's view, as sign-off reads it, and the flat chip
with both netlists and sign-off's parasitics of both levels. For each pin it
gives the worst setup (or recovery) and hold slack through the pin on both
sides, and it fails when any pair differs by more than 20 ps, when a path
is timed on one side only, or when anything cannot be read. The view's
session must first reproduce sign-off's own worst slacks. Its bad case
(``make check-boundary-timing-bad``) lowers smp_valid's setup by 0.1 ns in
every view, and the check must fail there.

2. Release 1.0
==============

On release 1.0's recorded sign-off (fresh clone of d565d19) the check
failed with 472 differences over 20 ps. The largest are given in the
following table, in ns, view less flat (positive is optimistic).

.. list-table::
   :header-rows: 1
   :widths: 16 26 26 32

   * - Pins
     - Setup, slow / typ / fast
     - Hold, slow / typ / fast
     - Cause
   * - smp_*
     - +0.04 to +0.15 / up to +0.09 / up to +0.06
     - up to +0.08 / +0.05 / +0.03
     - inputs timed at sg13g2_buf_4's slew, without derates
   * - rst_n, func
     - +0.314 / +0.118 / +0.022
     - recovery only
     - the same, with 0.33 ns of slew at the pin
   * - rst_n, shift
     - +1.329 / +0.770 / +0.466
     - recovery only
     - a latency-free exception through a view
   * - scan_in[0]
     - +0.399 / +0.243 / +0.158
     - -0.192 / -0.111 / -0.064
     - 1.1 ns of slew at the pin
   * - res_*, scan_out
     - -0.07 to +0.03
     - -0.07 to +0.03
     - one extraction for every corner
   * - scan_en, shift
     - timed flat only
     - timed flat only
     - view written with scan_en held low

3. Causes and fixes
===================

Corner parasitics. Each corner's view now reads the partition's extraction
with the corner's capacitance unit (1.12 slow, 1.0 typical, 0.88 fast),
which is what sign-off's own extraction states, and the platform's standard
cell views that sign-off reads.

Input slew. write_timing_model gives each input one setup and one hold
figure, computed at the slew that the SDC gives the input. The routed top
drives the stream inputs at 0.13 to 0.31 ns, rst_n at 0.33 ns and
scan_in[0] at 1.1 ns at the slow corner, against about 0.03 ns from
sg13g2_buf_4. The view is now written at eight input slews from 0.02 to
1.5 ns, and flow/liberty_slew_tables.py merges the eight into one view whose
input constraints are tables over the constrained pin's transition. The
clock pin is given the slew that the top's partition branch gives it
(0.093, 0.062 and 0.043 ns on release 1.0's layout).

Derates. write_timing_model leaves out the SDC's timing derates: a view
written with and without them was identical, while the path through
smp_valid moved by 0.155 ns. The top derates the view's clock-to-output
arcs as cell delays, so outputs came out close, but it never derates a
constraint. Each input's setup and hold is now also timed in the view's
session from a zero input delay at the clock port's edge, with and without
the derates. The merge requires the figures without derates to reproduce
the written view's within 2 ps (they agree to the last digit written), and
writes the derated ones. The derates move a constraint by up to 0.196 ns at
the slow corner, 0.125 ns at typical and 0.083 ns at the fast corner.

Scan enable. The view's SDC no longer holds scan_en low, so the view
carries scan_en's setup and hold for the top's shift mode; the functional
mode holds the pin constant, which turns those arcs off.

Reset in shift mode. The shift SDC bounded rst_n with
``set_max_delay -ignore_clock_latency 10.0``. A view gives its constraint
at its clock pin with the partition's own clock latency taken out, and
with the latency ignored at the top that latency is never added back, so
the view read 1.33 ns better than the flat path. The bound is now counted
to the clock's arrival at each flop (``set_max_delay 10.0``), which is
how the flop sees the release, and both sides then time it alike.

Order of the session. A view written after the input delays, uncertainty
and recovery checks of the constraint timing had been set gave every
clock-to-output arc about 0.22 ns more than one written before them, so the
views are written first.

4. Release 1.0's top through the new views
==========================================

The new views, read with release 1.0's top database and sign-off
parasitics (``--new-view``, since sign-off itself had read the old ones),
left 8 differences over 20 ps, all at the slow corner on res_data outputs
(largest -0.023 ns setup and +0.021 ns hold on res_data[13]). Every input,
rst_n in both modes, scan_en and scan_in agree within 15 ps at every corner.

The remaining output differences come from the view being a lumped model
at the boundary. On res_data[13] the clock reached the view's clock pin
17 ps later than the flat clock reached the same point: the top's last
partition clock buffer drives the view's clock pin capacitance as one
lumped load, 10 ps slower than into the distributed wire of the flat
netlist, and the wire to the pin adds 7 ps. The arc from there to the
output was 4 ps longer than the flat path.

5. First run of release 1.1
===========================

The top's layout of release 1.1's first run was built with the new views, and its
recorded sign-off was compared with flat timing by the same check
(runs/release-1.1-first-run/paths_boundary.rst). One pin of 78 stays over the bound, in both
modes at the slow corner::

   violation: slow/func: res_data[13] setup differs by -0.021 ns (view 3.691, flat 3.711)
   violation: slow/shift: res_data[13] setup differs by -0.021 ns (view 34.237, flat 34.257)
   boundary timing: FAIL

Every other pin, check, corner and mode lies within 20 ps. The largest
hold difference is 19 ps (res_data[13], slow corner, view optimistic), and
every input lies within 10 ps. On the late change's database the check
gives the same pin and figure.

On res_data[13] the view is 21 ps pessimistic. The view's clock pin
carries 0.09 pF, most of it the partition's wire from the pin to its
first clock buffer, and the top's last partition clock buffer drives that
as one lumped load, 10 ps slower than into the distributed wire of the
flat netlist; the wire to the pin adds 7 ps and the clock-to-output arc
4 ps more. A clock pin capacitance of 0.03 pF, tried on the development build,
turned every output 31 ps optimistic, and a pin capacitance below the
pin's own load was not adopted.

6. Clock input buffer
=====================

The lumped load was removed at its cause. The partition's clock now
enters through an sg13g2_buf_16 placed 3 um inside the pin, which drives
the two first tree buffers (cts_ecr_corr.tcl), so the pin carries that
buffer's input and a few microns of wire: 0.0184 pF in the slow view,
0.0192 pF typical and 0.0203 pF fast, against 0.0899 pF before. The wire
to the tree now lies behind the buffer, inside the view's arcs, where the
partition's extraction times it. The insertion delay in the slow view
rose from 1.167 to 1.257 ns, and the top's branch placed three buffers
instead of four.

The top's branch now puts its last sg13g2_buf_8 beside the pin (10 um
away on the rebuilt top, with 0.0207 pF on the net), so the slew at the
pin is that cell's into a short wire. The first buffer's delay moves by
about 0.6 ps for each ps of input slew, so the views are written at that
slew, read from the platform's cell views at 0.02 pF and 0.1 ns of input
slew: 0.039 ns slow, 0.027 ns typical and 0.020 ns fast. The placed top
read 0.04 and 0.02 ns at the slow and fast corners.

The check ran in the fresh clone of commit 8b908d7 (make signoff, section
6 of the release record), on the top's recorded sign-off there::

   boundary timing: PASS, every difference within 20 ps

The largest differences are given in the following table, in ns, view
less flat.

======  ===========  ================  =====  ========  =========
Corner  Mode         Pin               Check  Before    After
======  ===========  ================  =====  ========  =========
slow    func         ``res_data[13]``  setup  -0.021    -0.013
slow    func, shift  ``res_data[13]``  hold   +0.019    +0.012
slow    func         ``res_data[25]``  setup  -         -0.011
typ     func         ``res_data[13]``  setup  -0.015    -0.008
fast    func         ``res_data[13]``  setup  -0.008    -0.005
======  ===========  ================  =====  ========  =========

"Before" is the first run of release 1.1 and "after" the run of 8b908d7;
res_data[25] was not among the largest differences before. Every input
lies within 4 ps (within 10 ps before). The remaining 13 ps on res_data[13] was
not analysed further.

