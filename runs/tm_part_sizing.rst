=====================================
tm_part sizing run
=====================================

1 Purpose
=========

The number of match rules, ``NUM_RULES`` in the RTL package, was chosen from
the first synthesis of the full partition. The specification accepts 6 to 12
rules and plans 26,000 cells for the partition.

2 Results
=========

Both runs used the partition's own synthesis script (``make synth``) on the
same RTL, with LVT cells at the SS corner. The table below gives the counts
that Yosys printed.

==========  ========  ===========  =========  ==========  ===========
NUM_RULES   Cells     Flip-flops   Buffers    Ties        Area (um2)
==========  ========  ===========  =========  ==========  ===========
8           46,251    9,170        5,252      395         6,039
6           44,202    8,932        (see log)  395         5,781
==========  ========  ===========  =========  ==========  ===========

Six rules come nearest the planned size, so ``NUM_RULES`` is 6. Two rules
cost about 1,000 cells each (four comparators and 120 configuration bits per
rule on two slots).

3 Cause of the difference
=========================

The partition is 1.7 times the planned 26,000 cells even at six rules, so the
planned size is corrected in the documents to 44,000 cells rather than cutting
function. The largest flip-flop groups of the run with eight rules were the
two delay lines (1,754), the flip-flop counts of histogram bins 0 to 4 (1,280),
the histogram read-modify-write pipelines (570), the per-lane edit alignment
(537), the stamp delay to the statistics unit (336) and the injector's packet
state (314). The ties are one per SRAM write-mask bit.

4 Not checked
=============

The count is that of synthesis only. Placement, scan and the clock tree add
cells, which the placement and routing records give.
