=====================================
tm_part repair on the routed database
=====================================

1 Cause
=======

The partition was rebuilt at the outline set for 50% routed utilization
(172.80 x 103.68 um). Sign-off of that layout passed every check but two:
setup at the slow corner and slew. Routed utilization came out at 49.9%.

.. code-block:: text

   FAIL  slack        setup/func/SS: -0.004228 ns, u_injector.now_valid_reg/QN to
                      edit_flip[2]_reg/D; 8 of 18379 endpoints miss, by 0.01826 ns in all
   FAIL  electrical   slew/func/SS: 40 pins over; worst _39355_/A2 0.3392 ns (at most 0.32)

2 Attempts
==========

A repair stage on the routed database (``make eco``, the script
``flow/eco.tcl``) was written for these misses. It extracts the routed
database, repairs slew, setup and hold, legalises only new and resized cells
with every other cell locked, destroys the wires of their nets and reroutes
them. Its repair matched sign-off (-4.2 ps before) and closed setup with 4
resized cells and 4 buffers (+5.2 ps), but the detailed router then stopped
in pin access.

.. code-block:: text

   [ERROR DRT-1231] Pin g_align\[0\].u_align.slot_flip\[24\]_reg/SE does not have access point

The same pin failed in three runs: with only the nets of the 8 changed cells
destroyed, with the nets of the 199 cells within 1 um of them destroyed as
well, and with one free site kept on each side of every changed cell. The
first two runs stopped at the error. The third went on past it and reported
560,731 violations at 30% of the first iteration, and was stopped there. The
cause was not found in the time available.

3 Result
========

The table below gives the sign-off figures of the layout that stands.

=========================  ==============
Figure                     Value
=========================  ==============
Setup WNS, func, SS        -4.2 ps
Setup TNS, func, SS        -18.3 ps
Hold WNS, FF               +1.5 ps
Slew misses                40 pins, one net
Routed utilization         49.9%
Static IR drop             0.40%
Router violations, DRC     0, 0
=========================  ==============

4 Not done
==========

The final stage reads the detailed-routed database directly, and both misses
stand in the pending list. A repair with a setup margin before detailed
routing was not tried for lack of time.
