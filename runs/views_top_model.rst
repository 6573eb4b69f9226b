=====================================
The top's timing model and host_clk
=====================================

The top's Liberty model (frontage_ecr_CORNER.lib, one a corner) is written
by OpenSTA's write_timing_model from the closed top database with the
functional SDC less set_driving_cell. Release 1.0's model gave the forwarded
clock output host_clk two arcs from host_clk itself, one of them a
falling-edge arc of -8.40 to -7.25 ns at the fast corner, and the views of
the two fresh clones held these two arcs in opposite orders although their
databases were bit-identical (MD5 21ac7363 for 12_eco.odb). This record
gives the cause of both, the fix, and the readback of the new models.

Every run below read copies of release 1.0's closed top database
(build/frontage_ecr/12_eco.odb) and the partition's views of the recorded
fresh clone, with the flow of commit e1fa981 and this change, and the kit's
standard cell Liberty that flow/pnr_libs.tcl of that commit reads for the
top. The corner SPEF files are those that ``make views-top`` writes from the
database.

1. Cause of the negative arc
============================

host_clk is a generated clock (divide by 2 of core_clk) defined on the
output port host_clk. At that port the timer holds only the clock's own
arrivals, a rise under its rising edge and a fall under its falling edge.
``report_arrival`` in a session with the model's SDC gave, at the fast
corner with 10 pF::

  (host_clk ^) r 2.90:3.25 f ---:---
  (host_clk v) r ---:--- f 11.05:11.35

write_timing_model groups the arrivals at each output by clock edge and
relates each edge to the clock's source pins. For host_clk that pin is the
port itself, so both arcs came out with ``related_pin : "host_clk"``, an
output, which OpenSTA drops when it reads the model (Warning 1212, timing
group from output port). The writer then fills both transitions of each
edge. The two that have no path were taken from no timing figure:

* The rising-edge arc's cell_fall equals the cell_fall of adc_clk, the
  output written just before host_clk, to 0.1 ps at all three corners. In
  two trial sessions one buffer on adc_clk's path was given a fixed delay
  with ``set_assigned_delay``. adc_clk's cell_fall rose by 0.90 and 1.90 ns,
  and host_clk's by the same amounts, so it is a value left over from that
  pin.
* The falling-edge arc's cell_rise (-8.40 to -7.25 ns fast, -8.29 to
  -5.79 ns slow) matches no arrival of the timer. Its source was not traced.

The writer also leaves the SDC's derates out: its fast rise of 3.096 ns at
10 pF is the late arrival of 3.251 ns divided by 1.05, and a session
without the four set_timing_derate lines wrote the same model. Every arc of
the model is therefore a nominal delay, at the late (max) figure.

2. Cause of the changing order
==============================

The writer keeps each pin's arcs in the order of the addresses of their
clock edge objects in memory. Three probe sessions printed the addresses of
host_clk's two edge objects (reached through path ends, with one extra
output delay on the falling edge) before writing the model. Each wrote its
arcs in ascending address order: two had the rising edge at the lower
address and wrote rising_edge first, the third had the falling edge lower
and wrote falling_edge first. The addresses follow the session's history
of allocations, not the design. The two setup arcs of rst_n (from clk and
from spi_sck) change order in the same way; two raw models written from
one database in two sessions in this work differ in that order only.

3. Fix
======

flow/views.tcl now deletes every generated clock defined on an output port
after reading the model's SDC. host_clk is then a register output launched
by core_clk, and the writer gives it one arc from clk (rising_edge) whose
cell_rise is host_clk's rise and whose cell_fall is its fall, both counted
from the clk edge that causes them. Every other pin of the model is the
same as in release 1.0 at all three corners, apart from the order of its
arcs. The host bus outputs keep their arcs from clk, and a reader times
them against host_clk through the SDC view, which still defines host_clk on
the port; OpenSTA finds its source latency through the new arc.

flow/views_model.py copies the written model with each pin's timing groups
sorted by related pin and timing type, and stops on any line that it cannot
parse, on a clock-to-output arc from a pin that is no clock input, and on a
negative clock-to-output delay. It refuses release 1.0's models with the
two faults above. The fix was made in the writer's input rather than by
replacing the arcs afterwards, so every figure in the model is the timer's
own.

One run of ``make -j2 views-top`` during this work failed with STA-1670
(syntax error) in frontage_ecr_slow.spef, because the corner sessions wrote
their extraction under one file name in one folder. Each corner now writes
its own.

4. Arcs before and after
========================

The host_clk figures at the SDC's 10 pF load are given in the following
table in ns, read from the models' tables and from ``report_arrival`` and
``report_checks`` on the database. Rise is host_clk's rising output, fall
its falling output, each after the rising clk edge that launches it.

======  =====================  =====================  =================  =================  =================
Corner  Release 1.0, rising    Release 1.0, falling   Release 1.1, clk   Database, nominal  Database, derated
        edge, rise / fall      edge, rise / fall      rising, rise/fall  rise / fall        rise / fall
======  =====================  =====================  =================  =================  =================
slow    7.121 / 6.955          -6.624 / 6.785         7.121 / 6.785      7.121 / 6.785      7.477 / 7.124
typ     4.435 / 4.119          -7.271 / 4.024         4.435 / 4.024      4.435 / 4.024      4.657 / 4.226
fast    3.096 / 2.765          -7.627 / 2.707         3.096 / 2.707      3.096 / 2.707      3.251 / 2.842
======  =====================  =====================  =================  =================  =================

The database's rise figure is the capture clock of the host bus hold check
in ``report_checks`` (``host_clk (out)`` at 7.1206, 4.4351 and 3.0959 ns
without derates). No check is captured on host_clk's falling edge, so the
fall figures are ``report_arrival`` less the edge at 8.51 ns.

5. Readback
===========

``make check-views-model`` (tests/views/model_check.py) reads each corner's
model into OpenSTA in a wrapper netlist, one instance with every pin on a
port, and the database with the same SPEF into OpenROAD. Both read the
functional SDC without set_driving_cell and without derates. At 3 and 10 pF
on every output it compares the late arrival of each clock edge and
transition, 34 arcs a load, and fails above 20 ps or on any arrival that one
side lacks. Its host_clk rows and largest differences are given in the
following table.

======  ====  ===========  ===========  ===========  ===========  ===============
Corner  Load  Database,    Model,       Database,    Model,       Largest of 34
        pF    rise (ns)    rise (ns)    fall (ns)    fall (ns)    arcs (ps)
======  ====  ===========  ===========  ===========  ===========  ===============
slow    3     5.89924      5.89924      5.67094      5.67094      0.0
slow    10    7.12062      7.12062      6.78469      6.78468      0.0
typ     3     3.63696      3.63696      3.30526      3.30526      0.0
typ     10    4.43506      4.43505      4.02444      4.02444      0.0
fast    3     2.53248      2.53248      2.19465      2.19465      0.0
fast    10    3.09592      3.09592      2.70701      2.70701      0.0
======  ====  ===========  ===========  ===========  ===========  ===============

The check ended ``model check: PASS, every output arc within 20 ps of the
database``. ``make check-views-model-bad`` ran the model's unit tests (the
generator refuses tests/cases/views_model_forwarded_clock.lib, which holds
release 1.0's host_clk arcs, and sorts both orders of
tests/cases/views_model_arc_order.lib to one file), then the check on
models with host_clk's cell_rise raised by 0.1 ns
(tests/cases/views_model_host_clk_late.py). It failed on host_clk at every
corner and load (+100.0 ps) and nowhere else, as expected. The same check
on release 1.0's models failed: OpenSTA dropped both host_clk arcs, found no
path from core_clk to host_clk (Warning 1062), and gave host_clk no
latency (-3,096 ps at fast, 10 pF).

The late change's database (build/eco/frontage_ecr/eco.odb of release 1.0)
gave the same result with ``make check-views-model
VIEWS_NAME=frontage_ecr-eco VIEWS_DB=...``: every arc within 0.0 ps,
host_clk 3.1316 ns rise and 2.7427 ns fall at fast and 10 pF.

6. Host bus through the model
=============================

The worst setup and hold slack of the eleven host bus outputs, with the
model in the wrapper and with the database, is given in the following table
in ns. Both sides read the same SDC, once without and once with the SDC's
derates.

======  ===============  ===============  ===============  ===============
Corner  Setup, nominal   Hold, nominal    Setup, derated   Hold, derated
        database/model   database/model   database/model   database/model
======  ===============  ===============  ===============  ===============
slow    4.766 / 4.799    2.404 / 2.450    3.928 / 3.876    1.698 / 1.613
typ     6.391 / 6.417    1.239 / 1.275    5.870 / 5.844    0.815 / 0.766
fast    7.312 / 7.337    0.681 / 0.714    6.951 / 6.943    0.392 / 0.366
======  ===============  ===============  ===============  ===============

Without derates the model is up to 46 ps optimistic, because it holds only
the late delays while the database's early ones are a little shorter. With
the SDC's derates, which the SDC view carries, it is 8 to 85 ps pessimistic,
because the database removes 0.04 to 0.15 ns of clock reconvergence
pessimism that a model cannot know.

7. Determinism
==============

Two runs of ``make -j2 views-top`` on the same database wrote byte-identical
models, checked with ``cmp`` and ``md5sum`` as given in the following table,
and equal to a third run made before the SPEF fix.

======  ================================  ================================
Corner  Run 1                             Run 2
======  ================================  ================================
slow    5e23300c6a39b516bae50ba8694d3261  5e23300c6a39b516bae50ba8694d3261
typ     8cc0befc8d3f66769ef8a5fc110c19fe  8cc0befc8d3f66769ef8a5fc110c19fe
fast    beea95dfac9b2cfa58a6fa03f656880c  beea95dfac9b2cfa58a6fa03f656880c
======  ================================  ================================

The two raw fast models of section 2, whose rst_n arcs are in opposite
orders, both came out of flow/views_model.py with MD5 beea95df. The SPEF
views of the two runs differ in their ``*DATE`` line only.

8. Not run or not checked
=========================

* The model's setup and hold arcs on inputs and its clock tree arcs on clk
  and spi_sck are not compared with the database. They are as in
  release 1.0.
* The model has one late figure per arc and no derates. A reader gets the
  chip's own early figures, and so its hold margins, only from the
  database.
* The views read the flow's extraction with the corner capacitance units,
  not sign-off's parasitics, and the kit's standard cell Liberty.
* ``make views`` as a whole and ``make views-eco`` were not run. The
  partition's views were rewritten once with the new script, and their
  SPEF files equal release 1.0's apart from the date.

9. Release 1.1
==============

The figures above were made on release 1.0's database with the kit's
standard cell views. In the fresh clone of release 1.1 (commit 066393c
for the views; the layouts of 91cebdb), ``make views`` wrote the views of
the partition, the closed top and the late change's database from the
rebuilt layouts, with the platform's standard cell views that every top
stage now reads. ``make check-views-model`` passed on the closed top and on
the late change's database, every output arc within 0.1 ps of the
database at 3 and 10 pF at all three corners, and
``make check-views-model-bad`` failed on host_clk 100 ps late, as it must.
host_clk's arcs at 10 pF are given in the following table.

======  =========  =========
Corner  Rise (ns)  Fall (ns)
======  =========  =========
slow    7.047      6.722
typ     4.390      3.987
fast    3.066      2.686
======  =========  =========

A second ``make -j2 views-top`` on the same database, into another
folder, wrote byte-identical models, as given in the following table.

======  ================================  ================================
Corner  Run 1                             Run 2
======  ================================  ================================
slow    e32abf91338067236d8812d3aa04c22a  e32abf91338067236d8812d3aa04c22a
typ     2aacfbd724541ec37c49034462ce26aa  2aacfbd724541ec37c49034462ce26aa
fast    fb840dc755f95be1e1c59b8bbd6596ef  fb840dc755f95be1e1c59b8bbd6596ef
======  ================================  ================================
