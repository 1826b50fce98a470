=====================================
tm_part clock tree run
=====================================

1 Cause
=======

The first clock tree run hung each SRAM's two clock pins straight on the net
above its nearest leaf buffer, to clock the SRAMs one buffer early. Each
SRAM clock pin loads 25 fF, so the six nets that took them rose to about
75 fF and the leaf buffers below them switched 150 ps late. The skew across
the flip-flops reached 372 ps at the slow corner, and hold repair then
faced 3,868 endpoints at -178 ps.

.. code-block:: text

   10   75.01   16.14   27.16 1203.28 ^ clkbuf_5_26__f_core_clk_regs/Y (BUFx24_ASAP7_75t_L)
   20   14.35   41.33  198.54 1401.82 ^ clkbuf_leaf_135_core_clk_regs/Y (BUFx12_ASAP7_75t_L)
   164.7   536.4 latency
           371.7 skew

The same run timed ``scan_en`` to every SE pin at the functional period,
because the repair constraints leave it free for the shift-path hold
repair. The tree that ``repair_design`` built for its 8,934 pins is sized
for slew only and missed by 785 ps, and setup repair spent its time there.

2 Fix
=====

Each SRAM now gets a BUFx12 of its own beside its clock pins, driven from
the net above the nearest leaf buffer, so it is clocked at the level of its
neighbouring flip-flops and loads no leaf net. The repair constraints take
setup from ``scan_en`` and ``test_mode`` out with a false path, since
sign-off holds both constant in every mode. Their hold, and the hold of every
path into SI, is still repaired.

3 Results
=========

The table below gives the figures of the second run at the placement
estimate, before and after timing repair. The hold endpoints before repair
were 404 SRAM inputs, 529 SI pins, 216 D pins and 11 SE pins.

=========================  ==============  ==============
Figure                     Before repair   After repair
=========================  ==============  ==============
Setup WNS (SS)             -29.0 ps        +3.2 ps
Setup TNS (SS)             -500 ps         0
Hold WNS (FF)              -52.1 ps        +8.1 ps
Hold TNS                   -16,618 ps      0
Hold buffers                               5,543 (+4.8% area)
Area, SRAMs in             8,110 um2       8,865 um2 (47%)
=========================  ==============  ==============

The tree has 807 clock buffers and a depth of seven from the pin. The run
took 1 min 54 s. The gated branches arrive about 40 ps (FF) earlier than
the free ones, which accounts for most of the SI and D hold buffers.

Global routing after the tree, with M2 reduced by half and the other
layers by a quarter, ended with no overflow (M2 45.7%, all layers 23.1%).
Repair on the routed estimate added 23 setup and 258 hold buffers and left
the slow corner at -5.6 ps (TNS -71 ps, the injector's counter into the
edit masks) and the fast corner's hold at +2.2 ps.

4 Not checked
=============

The useful skew that the plan allows for the SRAMs was not tried again. The
balance between gated and free branches was left as the tree builder made
it.
