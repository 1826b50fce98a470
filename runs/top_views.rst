======================================================
Top timing views with derated checks and early outputs
======================================================

1 Cause
=======

The tops' Liberty views are written one corner a session by
``write_timing_model`` (``flow/top/views.tcl``). Two faults made them
disagree with the top's own timing at its ports.

The setup and hold arcs of the inputs leave the on-chip variation derates
out and are taken at the views' 10 ps input transition without the port
constraints' driving cell, while the top's timer derates only delay arcs.
A view therefore read an input port faster than the top's own session did.

Each output gets one clock-to-output table per clock, taken on the latest
path and without the derates. A reader derates that one table late for
setup and early for hold, so output hold is timed on the late path and
reads high wherever the early path of a port differs from the late one
(``cap_valid`` by 34.5 ps at SS). At the ports' loads the tables also lie
above the late arrival without its derate, as the views session measures
it, by 5.2 to 5.9 ps at the 2 fF of the lane outputs and by 9.9 to 12.2 ps
at the 4 fF of the capture and APB outputs (SS). The cause of that offset
was not traced.

2 Fix
=====

The views session of the top now measures every setup and hold value again
with the derates loaded (``flow/view_arcs.tcl``), as the partition's views
already were. Each input is measured on the clock that its arcs name, so
the APB inputs count from ``apb_clk`` and its 10 ns period. Setup is
measured behind the port constraints' BUFx2 on every input, less that
cell's own delay, because BUFx2 gives ``cap_ready`` 40 ps of transition
where it gives a lane input 12 ps (SS), and a setup arc holds one value for
any transition. Hold stays at zero transition.

Each output's latest and earliest arrival on both edges is then measured in
the same session, with the derates loaded, at the port's own load, from the
rising edge of the clock that its table names, and against an output delay
of zero on that clock without a reference pin. The model's table is
shifted so that, scaled by the late cell derate of the port constraints
(1.05), it gives the late arrival at that load. A copy shifted to the early
arrival, for the early derate (0.95), follows as a second timing group on
the same pin and clock. OpenSTA keeps only the first of two groups that
agree in pin, related pin, type and conditions, so a plain copy is dropped
and never read. The copy therefore carries ``sdf_cond : "early"``, which
keeps the two groups apart and changes no timing. With both kept, OpenSTA
times a max path on the later group and a min path on the earlier one, in
either order of the groups. On a test cell of two registers written by
``write_timing_model``, a wrapper around the patched view read the flat
design's derated arrivals to 0.001 ps, late and early on both edges.

The reset inputs are bounded by ``set_max_delay`` and keep the model's setup
values. The scan outputs have no setup path in mode ``func`` and keep the
model's single table. Every views session says so in its log:

.. code-block:: text

   view_arcs: 8 clock-to-output groups keep the model's table alone: scan_out[7] core_clk (no max/rise, max/fall path), ...
   view_arcs: 2 arcs whose worst path is no plain check keep the model's values: core_rst_n setup_rising, apb_presetn setup_rising
   view_arcs: 4912 constraint values replaced, 2 kept, largest increase 56.7 ps
   view_arcs: 1267 clock-to-output groups re-anchored late with an early copy, 8 kept, largest shift -12.2 ps late and -37.2 ps early

3 Comparison
============

The comparison (``flow/view_check.mk``, with ``scripts/view_check_top.tcl``
and ``scripts/view_check_view.tcl``) times the capture, lane and APB ports
in the top's own session and again through the view, placed as a cell in a
wrapper with ``ports.sdc`` and the clocks of ``func.sdc``. The port budgets
count from a top register that the view hides, so the wrapper's ideal
clocks carry that register's arrival from the top's session, less what the
clock port's driving cell adds at the first buffer of the tree, which the
views leave out. That share is read in a first session of the top with the
constraints read as the views read them. A check passes within 5 ps of the
top's own slack.

The A top of the investigation build of commit e0af19a was not routed, so
the views and the comparison ran on that build's global-route database
(``9_groute.odb``) with the partition's final views of the same build,
through copies of ``flow/top/views.tcl`` and ``scripts/view_check_top.tcl``
whose SPEF read was replaced by ``estimate_parasitics -placement``. In the
copy of the top's session the estimate must follow the constraints, as it
does in the views session. Estimated before them, the port nets had no
wires in the top's session, which put 8 ps of false residue on the 4 fF
outputs at SS and shifted the earlier estimate figures of the inputs. A
SPEF keeps its wires in either order, as a session on the partition's final
database showed (the same arrivals at its lane outputs to 0.001 ps). The
views before and after the output step were kept from the same sessions,
and the model's view is the one that the model wrote in them. Every figure
below comes from that run and is an estimate.

4 Results
=========

The table below gives the largest difference of each port group, view
slack less the top's own slack in ps, for the model's view and for the view
with both corrections. The outputs of the view with only the input
correction equal the model's.

==============  ======  ===============  ===============  ===============  ===============
Ports           Count   Setup SS         Hold SS          Setup FF         Hold FF
                        model / final    model / final    model / final    model / final
==============  ======  ===============  ===============  ===============  ===============
cap_ready       1       +59.8 / +3.1     +46.2 / -2.3     +33.4 / +0.9     +29.4 / -1.1
lane_rx_data    1,024   +35.8 / +3.3     +34.5 / +1.1     +19.4 / +1.2     +21.7 / +0.3
lane_rx_be      128     +35.8 / +3.3     +34.3 / +1.1     +19.4 / +1.2     +21.7 / +0.3
lane_rx_valid   16      +35.6 / +3.3     +34.1 / +1.1     +19.3 / +1.2     +21.6 / +0.3
apb_paddr       16      +32.6 / +2.8     +15.7 / +1.3     +16.2 / +1.1     +9.2 / -0.4
apb_pwdata      32      +19.3 / +2.8     +13.9 / -1.6     +8.2 / +1.1      +8.6 / -0.6
cap_valid       1       -12.5 / +0.1     +34.5 / -0.1     -5.7 / +0.0      +18.4 / -0.0
cap_data        64      -12.7 / +0.1     +33.4 / -0.1     -5.8 / +0.0      +18.3 / -0.0
lane_tx_data    1,024   -6.1 / +0.1      +12.4 / -0.1     -2.9 / +0.0      +7.2 / -0.0
lane_tx_be      128     -6.0 / +0.1      +12.4 / -0.1     -2.8 / +0.0      +7.2 / -0.0
lane_tx_valid   16      -6.0 / +0.1      +12.4 / -0.1     -2.8 / +0.0      +7.2 / -0.0
apb_prdata      32      -11.7 / +0.4     +21.3 / -0.4     -5.6 / +0.1      +11.0 / -0.1
apb_pready      1       -11.7 / +0.4     +23.8 / -0.4     -5.4 / +0.1      +12.3 / -0.1
apb_pslverr     1       -11.5 / +0.4     +19.5 / -0.4     -5.3 / +0.1      +10.0 / -0.1
==============  ======  ===============  ===============  ===============  ===============

The table below gives the slack of the single outputs in ps, in the top's
own session and through the final view.

===========  ======  ======  ======  ======  ======  ======  ======  ======
Port         Setup SS        Hold SS         Setup FF        Hold FF
-----------  --------------  --------------  --------------  --------------
\            top     view    top     view    top     view    top     view
===========  ======  ======  ======  ======  ======  ======  ======  ======
cap_valid    170.2   170.3   221.0   220.9   315.1   315.1   100.8   100.8
apb_pready   4817.7  4818.2  115.9   115.5   4891.1  4891.2  58.1    58.0
apb_pslverr  4839.1  4839.6  101.2   100.8   4901.7  4901.7  50.8    50.7
===========  ======  ======  ======  ======  ======  ======  ======  ======

Every port now agrees within 3.3 ps at both corners, and every output
within 0.4 ps. The SS residue of +3.3 ps on the inputs is the late and early
derate of the clock port's driving cell, which the top's own session
applies to the reference register and to the capture register alike and
which the view, whose clock starts at its pin, cannot carry. An output's
launch and reference share that cell on the same side of the derate, so
the outputs keep no such residue:

.. code-block:: text

   reference core_clk max: 738.43 ps, of which 19.55 ps at input_core_clk2511/Y from the port's driving cell
   reference core_clk min: 654.39 ps, of which 16.21 ps at input_core_clk2511/Y from the port's driving cell
   PASS inputs: 1217 ports, every check within 5 ps of the top's own slack
   PASS output setup: 1267 ports, every check within 5 ps of the top's own slack
   PASS output hold: 1267 ports, every check within 5 ps of the top's own slack
   view check SS: PASS (0 failures)

With every setup, hold and clock-to-output value of the final SS view
lowered by 10 ps (``tests/cases/view_arcs_lowered.tcl``), every class fails
as it must:

.. code-block:: text

   FAIL inputs: 1217 ports, 2434 checks more than 5 ps from the top's own slack: cap_ready setup +13.1 ps (top 15.8, view 28.9); ...
   FAIL output setup: 1267 ports, 1267 checks more than 5 ps from the top's own slack: cap_valid setup +10.6 ps (top 170.2, view 180.8); ...
   FAIL output hold: 1267 ports, 1267 checks more than 5 ps from the top's own slack: cap_valid hold -9.6 ps (top 221.0, view 211.4); ...
   view check SS: FAIL (3 failures)

The views session of the top took about 2.5 minutes a corner on this
database, and the two sessions of the comparison and the wrapper about
45 s.

5 Partition views
=================

The partitions' views must not change. ``flow/views.tcl`` and
``eco/views.tcl`` were run with the new ``flow/view_arcs.tcl`` on the final
databases of A and B of the same build, one session a corner. The table
below gives the checksums. At every corner the run wrote the same file,
byte for byte, as the build's own flow did.

=======  ================================  ================================
Corner   A, ``tm_part_CORNER.lib``         B, ``tm_part_CORNER.lib``
=======  ================================  ================================
SS       d08104623d71f012be9c270a4cf4f422  337a1edbae1f81faf73591b34c96456c
FF       21119ed905f74f77283ab29daef4ed82  bcf3e82c0c2c90a916480e2971a7263f
TT       377fa364437ab1a66f0c837ade54189d  c275bbc92f02a3499c90806316d48062
=======  ================================  ================================

The partition's views keep the model's clock-to-output tables. A version
that measured hold before setup also on the partition changed three values
of A's SS view in the fifth decimal (87.15949 to 87.15936 ps), since the
timer's incremental update rounds differently, so setup is measured first
wherever no driving cell is named.

6 Routed tops
=============

``scripts/signoff_all.sh``'s view-check steps ran on the routed tops of the
release build of commit a950c81 (``runs/release_a950c81.rst``), after
``make handoff``: ``make view-check`` for A, and for B with
``VIEW_CHECK_RESULTS=build/lairg_tm_b TOP_PART_VIEWS=build/tm_part_b/views``.
Both passed at SS and FF:

.. code-block:: text

   PASS inputs: 1217 ports, every check within 5 ps of the top's own slack
   PASS output setup: 1267 ports, every check within 5 ps of the top's own slack
   PASS output hold: 1267 ports, every check within 5 ps of the top's own slack

The largest difference between timing through the view and the top's own
timing was 3.1 ps in each top: A at ``apb_prdata[9]`` (output setup at SS,
top 4813.1 ps, view 4816.2 ps), B at ``apb_paddr[11]`` (input setup, top
4434.4 ps, view 4437.5 ps). At the capture and lane ports every difference
was under 3.1 ps as well.

7 Not checked
=============

``make view-check-bad`` was not run on a routed top; its bad case ran on
the placement estimate (section 4).

Run on the global-route database with a SPEF written by
``estimate_parasitics -spef_file``, both targets stopped in the top's
session as they must, because that file left 81 drivers partly without
wires.

The early group keeps the model's output transition,
which is the late path's. No check covers the reset inputs or the scan
ports. Only OpenSTA has read the views, and a timer that drops the labelled
group or reads it for setup and hold alike will time output hold on the
late path again.
