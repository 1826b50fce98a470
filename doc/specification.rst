=====================================
Lairg-TM specification
=====================================

1 Design
========

Lairg-TM is the tunneled-traffic monitor and error injector of a USB4 v2
exerciser. It sits inline between a host and a device on four links. Each of
its eight partitions ``tm_part`` owns one direction of one link. A partition
passes two bonded lanes of transport-layer bytes from its south edge back to
its south edge with a fixed delay of 13 cycles, delineates the tunneled packets
in them, counts them per HopID, times them in histograms, and edits them on
request. The top ``lairg_tm`` holds the APB register port, the timebase, the
cross-trigger matrix, the configuration fabric and the counter readout to the
capture port. Ports and registers are given in the interface document.

The partitions are instances ``u_part0`` to ``u_part7``, west to east. The
number of match rules of a partition is the package parameter ``NUM_RULES``
(6; 6 to 12 are accepted). Throughput does not depend on it.

1.1 Size
--------

The table below gives the size of each level at its first full synthesis. The
earlier estimate of 26,000 cells for the partition and 12,000 for the top is
replaced by these figures.

=========  ==========  ===========  =======  ==============================
Level      Cells       Flip-flops   SRAMs    Note
=========  ==========  ===========  =======  ==============================
tm_part    44,200      8,930        6        ``NUM_RULES`` = 6
lairg_tm   8,700       2,130        0        own logic, partitions aside
total      362,000     73,600       48       eight partitions and the top
=========  ==========  ===========  =======  ==============================


1.2 Clocks and modes
--------------------

The table below lists the clocks.

=========  ==========  ========  ==============================================
Clock      Port        Period    Domain
=========  ==========  ========  ==============================================
core_clk   core_clk    0.941 ns  lanes, partitions, timebase, trigger, readout
apb_clk    apb_pclk    10 ns     APB slave and the APB half of the bridge
=========  ==========  ========  ==============================================

The two clocks are asynchronous. The design has two modes. In mode ``func``
``test_mode`` and ``scan_en`` are 0. In mode ``shift`` both are 1, both clocks
run at 10 ns, and every flip-flop but the reset synchronisers forms 8 scan
chains from ``scan_in`` to ``scan_out``.

2 Lane data path
================

2.1 Delay line
--------------

Each lane passes through its own delay line of 13 registers, from the ingress
register at the pin (stage 1) to the egress register at the pin (stage 13).
A beat presented in cycle ``n`` is in stage ``s`` in cycle ``n + s`` and on
``lane_tx_*`` in cycle ``n + 13``, for every beat, edited or not.

The data and enable registers of each stage are clock-gated by the stage's
incoming valid. The valid register of each stage is clocked in every cycle
and cleared in reset, so an idle cycle never repeats a beat.

2.2 Cycle table
---------------

The monitor works on a bonded view of both lanes and returns edits. Cycles in
the table below are counted from the pin cycle ``n`` of the later lane of a
bonded beat (cycle 1 is the ingress register).

=======  ==========================  =============================================
Cycle    Unit                        Work
=======  ==========================  =============================================
1        ingress registers           lane pins captured
2        deskew and bonding          128-bit view, 16 enables, timebase stamp
3 to 4   delineator                  header positions of slots 0 and 1
5        header check                HEC, PDF, HopID and length of both slots
6 to 7   match rules                 ``NUM_RULES`` rules on both slots
8        injector decision           fire, edit masks for the beat
9 to 12  edit alignment and apply    each lane's edits applied entering stage 13
13       egress registers            lane pins driven
=======  ==========================  =============================================

The bonded beat is stamped with the value of ``tb_time`` at the partition's pin
in cycle ``n + 1``. In the rest of this document the stamp of a beat is that
value.

3 Deskew and bonding
====================

The bonded view holds 16 bytes: bytes 0 to 7 are lane 0's and bytes 8 to 15
are lane 1's. It is read as four 32-bit words, word 0 holding bytes 0 to 3 with
byte 0 in bits [7:0].

3.1 Lock
--------

The skew is measured after a common idle run, which is two consecutive cycles
in which neither lane presents a valid beat and the partition is not in reset.
After the run, let ``a`` be the first cycle with a valid beat on either lane.
If the other lane presents its first valid beat in cycle ``a`` to ``a + 2``,
the partition locks with skew ``t1 - t0`` (``t0`` and ``t1`` the two lanes'
first valid cycles), and these two beats form the first bonded beat.
Otherwise a deskew error is raised and the partition stays unlocked.

While locked with skew ``s``, a valid beat of lane 0 in cycle ``t`` pairs with
a valid beat of lane 1 in cycle ``t + s``. A valid beat whose partner is
missing at that offset is a deskew error: STATUS[0] is set, DESKEW_ERRORS
counts one, and the lock is dropped. The skew is measured again after every
common idle run, also while locked. A common gap of one cycle keeps the lock.
STATUS[3] and STATUS[6:4] keep their value through a common idle run until the
next measurement locks or fails.

After reset the partition is unlocked until the first common idle run. While
unlocked the monitor is blind: it sees no beat, finds no header, counts nothing
and edits nothing. The worst blind time after an error is therefore set by the
traffic: it lasts until two cycles after the end of the next common idle run.
Egress data is never affected by the lock.

4 Packets
=========

4.1 Header
----------

A packet starts with a 32-bit header and is followed by its payload words.
The header fields are given in the table below.

=========  =======  ===========================================================
Bits       Field    Meaning
=========  =======  ===========================================================
[3:0]      PDF      protocol defined field
[10:4]     HopID    path, 0 to 127
[15:11]    --       reserved, not checked
[23:16]    Length   payload bytes, 0 to 255
[31:24]    HEC      header error control
=========  =======  ===========================================================

The HEC is the CRC-8 with generator x^8 + x^2 + x + 1, initial value 0, over
bytes [7:0], [15:8] and [23:16] of the header in that order, each byte most
significant bit first, XORed with 0x55. For example the header with PDF 1,
HopID 5 and length 8 is 0x22080051, and PDF 2, HopID 3, length 1 is 0x65010032.

A packet occupies ``1 + max(1, ceil(Length / 4))`` words, so the shortest
packet has 8 bytes and a bonded beat holds at most two headers without an HEC
error. A header with an HEC error takes one word (section 4.2), so a beat can
hold three headers, one or two of them with an HEC error. The word orders are:
an HEC error, a header of length 0 to 4, its payload word and the next header
(with or without an HEC error); or a header of length 0 to 4, its payload word,
an HEC error and a header found by the hunt.

4.2 Delineation
---------------

The delineator reads the enabled words of each bonded beat in order. A gap (a
word with no enable) is skipped and is not a packet word. A partly enabled word
is a framing error: STATUS[1] is set, FRAMING_ERRORS counts one, the word is
neither header nor payload, and the delineator enters hunt.

In track, the delineator knows how many payload words remain before the next
header. The word at the next header position is checked. If its HEC is correct
it is a header. If not, it is a header with an HEC error: STATUS[2] is set,
HEC_ERRORS counts one, the HEC-error counter of its HopID field counts one
(section 7, which gives the one case in which it does not), and the
delineator enters hunt at the following word. In hunt, every enabled word is
checked in order, and the first with a correct HEC is taken as a header and
starts track. Each lock starts in hunt.

The first header without an HEC error in a beat is slot 0 and the second is
slot 1. A header with an HEC error takes no slot and is only counted (section
7.1). The first payload word of a header is the next enabled packet word after
it, in the same beat or in a later one.

5 Match rules
=============

Each of the ``NUM_RULES`` rules is checked on every header without an HEC
error. Rule ``r`` matches when it is enabled and every term holds:

- ``(PDF & pdf_mask) == (pdf_value & pdf_mask)``
- ``(HopID & hop_mask) == (hop_value & hop_mask)``
- ``min_length <= Length <= max_length``
- if ``pay_mask`` is not 0, ``(word & pay_mask) == (pay_value & pay_mask)``,
  where ``word`` is the header's first payload word.

A rule without a payload term is decided with the header's beat. A rule with a
payload term is decided with the beat that holds the first payload word. A
match takes the stamp of the beat that decides it. Within a beat, matches are
taken in the order: the header of an earlier beat whose payload word this beat
holds, then slot 0, then slot 1.

For the injector only, a rule with a payload term is decided with the header's
beat when the first payload word is there or in the next valid bonded beat and
that beat's later lane is presented no later than cycle ``n + 4`` (up to three
idle cycles). A match on a later word is too late for the injector: it does
not fire, and LATE_PAYLOAD counts one for each such header whose other terms
of the injector's rule match while the injector is enabled. Such a header is
counted when the next bonded beat of its lock comes later than cycle ``n + 4``
or without its first payload word, and not if the lock ends first. A disabled
rule, or one numbered ``NUM_RULES`` or above, counts nothing.

``trig_out`` is 1 for one cycle, in cycle ``m + 8``, for every beat (pin cycle
``m``) that decides a match of a rule in TRIG_MASK. TRIG_OUT_TIME records
``tb_time`` in that cycle.

6 Injector
==========

The injector edits packets that match its rule (INJ_CTRL[11:8]) while it is
enabled and armed. With INJ_CTRL[13] at 0 it is always armed. With
INJ_CTRL[13] at 1 it is armed from the cycle after the first cycle in which
the trig_in register is 1, and disarmed by every write to INJ_CTRL. The
trig_in register holds ``trig_in`` of the previous cycle. A header is decided
in cycle ``n + 7`` of its beat, and fires only if the injector is armed in that
cycle.

6.1 Fire modes
--------------

Matches are taken in header order, slot 0 before slot 1. Only matches while
the injector is enabled and armed, with no shot held (section 6.3), are counted
or step the LFSR.

- match: every match fires.
- count: a 16-bit count of matches starts at 0 and is cleared by every write
  to INJ_CTRL or INJ_COUNT. A match increments it, and fires when the count
  reaches N (INJ_COUNT, 0 read as 1), which clears the count.
- LFSR rate: a match fires when the LFSR state is below the threshold. Each
  such match then steps the LFSR, whether it fires or not. A step is a right
  shift, XORing 0xB400 in when the bit shifted out is 1. A write to INJ_LFSR
  loads the state.

6.2 Actions
-----------

The table below gives the edit made to the egress copy of a fired packet.
The monitor's own counting always uses the ingress copy.

================  ==============================================================
Action            Edit
================  ==============================================================
flip bits         the target word (header or first payload word) XOR INJ_FLIP_MASK
corrupt HEC       header bits [31:24] XOR INJ_HEC_MASK
drop packet       enables of the header and all payload words cleared
drop record       enables of the first payload word cleared
rewrite record    first payload word = (word & ~INJ_REWRITE_MASK) | (INJ_REWRITE_VALUE & INJ_REWRITE_MASK)
================  ==============================================================

A credit grant record is the first payload word of a packet chosen by the
injector's rule (usually by its PDF). An edit of a payload word applies to the
word wherever it comes, however late. Edits are applied to bytes only. Valids
are never changed. A deskew error cancels the edits of words that follow it.
INJ_FIRED counts every fired header, and the injected counter of its HopID
counts one.

6.3 One-shot
------------

Release 1.1 adds a one-shot to the injector. Releases 1.0.1 and 1.0.2 read
INJ_CTRL[15] as 0 and ignore writes to it.

With INJ_CTRL[15] (``one_shot``) at 1, the first header that fires takes the
shot and disarms the injector until the next write to INJ_CTRL. From the
cycle after the shot no header is eligible: it does not fire, it is not
counted in the count mode, it does not step the LFSR, and INJ_CTRL[14] reads
0. Where both headers of one beat would fire, only slot 0 fires, and slot 1
is not eligible. The one-shot works with every fire mode and action. INJ_FIRED
and the injected counter of the fired header's HopID each count one.

INJ_CTRL[14] reads 1 while the injector is armed and no shot is held, so with
INJ_CTRL[13] at 0 it reads 1 until the shot is taken. A fire with action none
takes the shot like any other. LATE_PAYLOAD keeps counting while the shot is
held.

Every write to INJ_CTRL clears the shot at the end of its ``cfg_req`` cycle,
whatever the value and the byte strobes. A header decided in that cycle sees
the shot as it stood before the write: if it fires, it is counted, and the
write then leaves the injector re-armed, so that a later header can fire
again. With INJ_CTRL[13] at 1 the write also disarms the trigger arming, and
the next trig_in arms the injector as in release 1.0.1. Once the shot is
taken, a later trig_in does not re-arm it.

With INJ_CTRL[15] at 0 the injector behaves exactly as in release 1.0.1.
Latency, throughput and the address map are unchanged.

7 Counters and histograms
=========================

7.1 Counter events
------------------

A header without an HEC error adds one packet, ``4 + Length`` bytes and, if it
fired, one injection to the counters of its HopID. A header with an HEC error
adds one HEC error and nothing else, as an event of its own. The two slots of
a beat with the same HopID form one event (packets +2, bytes and the other
counts summed). A beat therefore brings up to three events. Each
counter is 32 bits and wraps.

7.2 Engines
-----------

Two counter engines each hold one pair of SRAMs. SRAM A holds {bytes, packets}
and SRAM B holds {injected, HEC errors}, bits [63:32] and [31:0], at address
HopID. A counter's value is the sum of its two engines' words modulo 2^32, so
an event may go to either engine, and both engines may take the same HopID in
one cycle.

The engines take at most two events in a cycle, in this order: the slots'
events of the beat (slot 0, then slot 1), the oldest waiting HEC-error event,
then the beat's HEC-error events in header order. The first goes to engine 0
and the second to engine 1; a lone event goes to engine 0, unless the readout
takes engine 0 in that cycle, in which case it goes to engine 1. An HEC-error
event that is not taken waits in a queue of four, which gives one event per
cycle, oldest first. The queue gains one event in a beat with three events
and loses one in a cycle whose beat brings at most one event (an idle cycle
included), so it fills only after four more beats with three events, each with
an HEC error, than such cycles. An HEC-error event that finds four events waiting is not
counted; HEC_ERRORS counts it all the same. The slots' events never wait. A
core reset empties the queue, and a lost lock does not.

7.3 Read-modify-write
---------------------

Each SRAM has its own pipeline. The event of a beat at pin cycle ``n`` is in E0
in cycle ``n + 9``, in E1 in cycle ``n + 10`` and in E2 in cycle ``n + 11``; an
HEC-error event that waits (section 7.2) is in each stage one cycle later for
each cycle that it waits.

=======  =======================================================================
Stage    Work
=======  =======================================================================
E0       event registered (address, increments); read address presented
E1       base (read data or a bypass) plus increment into the sum register
E2       sum written at the same address; held one more cycle as a bypass
=======  =======================================================================

The base in E1 is the sum register if the event in E2 has the same address,
else the held write data if the event one cycle further has the same address,
else the read data if the word is valid, else 0. Every word has a valid
flip-flop, and an invalid word reads as 0. The read of an address written in
the same cycle is never used.

A clear (CMD[0]) acts in the cycle after its ``cfg_req``. In that cycle ``c``
every valid flip-flop is cleared, the write of the event in E2 does not set
its valid bit, and the event in E1 takes a base of 0. In cycle ``c + 1`` the
held write data is not a bypass source and the read data is taken as 0, while
the sum register of the event that was in E1 in cycle ``c`` is a bypass source
as usual. The first event that counts after a clear is therefore the one in E1
in cycle ``c``: an event counts if and only if its beat's stamp is at least
CLEAR_TIME - 9, except that an HEC-error event that waited counts if and only
if it is in E1 in cycle ``c`` or later. CLEAR_TIME records ``tb_time`` in cycle
``c``.

7.4 Readout
-----------

A readout request for HopID ``h`` reads both engines through their pipelines as
zero-increment events and returns two words, {bytes, packets} then {injected,
HEC errors}, each the sum of the engines. It takes an engine only in a cycle in
which the engines take at most one event (section 7.2), and the lone event then
goes to the other engine. The two engines may be taken in different cycles.
The readout waits only while the engines take two events in every cycle: while
every beat brings two events of different HopIDs, or waiting HEC-error events
fill the free engine. No event is refused or delayed for it. An event is in
every read that takes its engine after the event's E2, and in none before.

A partition answers requests in order and holds up to four that are
outstanding. The top never sends more.

7.5 Histograms
--------------

A partition has eight histograms of 64 bins with 32-bit counts. HIST_CFG gives
each a start rule, a stop rule and a bin shift. A histogram's timer is idle or
armed with a start stamp. For each match in the order of section 5, a stop
match on an armed timer completes it into bin ``min(63, (stamp - start) >>
shift)`` and makes it idle, and then a start match on an idle timer arms it
with the match's stamp. A step of ``tb_time`` other than +1 disarms every
timer, so a completion always measures elapsed cycles.

With HIST_CFG[0] at 0 the timer is idle. A HIST_CFG write that leaves [0] at 1
keeps an armed timer's start, and a completion takes the shift in force when
its stop is decided.

Bins 0 to 4 of every histogram are counted in flip-flops and take any number of
completions in a cycle. Bins 5 to 63 are kept in two 1R1W 128x64 SRAMs,
histograms 0 to 3 in SRAM 0 and 4 to 7 in SRAM 1, at address ``(h mod 4) * 32 +
bin / 2``, with the even bin in bits [31:0]. A completion into bin 5 or higher
is written into the histogram's pending register. Each SRAM runs a schedule of
five cycles: one for the pending register of each of its four histograms, and
one for the readout. Because bin 5 or higher needs at least five cycles between
start and stop, and a start never precedes the previous completion, one
histogram's completions into these bins come at least five cycles apart, so a
pending register is always drained before it is needed again and no completion
is lost. The readout of a histogram word waits at most five cycles.

A clear of the histograms (CMD[1]) sets every count to 0 and every timer idle.
It acts in the cycle ``c`` after its ``cfg_req``. Matches of beats stamped
``tb_time(c) - 7`` or later act on the cleared histograms. Earlier matches and
their completions, pending ones included, are wiped.

8 Top
=====

8.1 APB slave
-------------

The APB slave decodes the address map of the interface document. Global
registers answer at once. Core registers pass through the bridge.

8.2 APB to core bridge
----------------------

The APB half raises a request only while its synchronised copy of the core's
reset state shows the core out of reset, and otherwise answers PSLVERR at once.
It holds address, data and strobes stable while the request is high and never
lowers a request before its acknowledge. The core half synchronises the
request, and in the first cycle that shows it high with no acknowledge pending
it either performs the access or, if the core is in reset in that cycle,
refuses it. It then raises the acknowledge with a status bit (1 for a refused
access) and the read data, and holds them until the request falls. The core
half runs during core reset, so a request is answered even while the reset
lasts, and a refused request has no effect. The APB half completes the access
with PSLVERR equal to the status bit, lowers the request, and raises no new
request before the acknowledge has fallen.

An APB reset alone leaves the core running with its configuration. A request
that the core had seen completes there. After the APB reset ends, an APB access
is served normally, except that a core access waits until the acknowledge of
an earlier request has fallen. The synchronisers of the bridge have no reset.

8.3 Timebase
------------

The timebase is a 48-bit counter in the core domain that counts every cycle
from 0 after reset. TB_CMD loads it from TB_LOAD. It reaches every partition
through a pipeline of equal depth, so ``tb_time`` is equal at all eight
partitions' pins in every cycle.

8.4 Cross-trigger
-----------------

The ``trig_out`` of partition ``s`` reaches ``trig_in`` of partition ``d`` when
TRIG_EN``s``[``d``] is 1. The path holds five registers: ``trig_out`` in the
source, a quarter-point register, the matrix register at the centre, a
quarter-point register, and the trig_in register in the destination. The
trig_in register of the destination is therefore 1 four cycles after
``trig_out`` of the source, and TRIG_IN_TIME - TRIG_OUT_TIME is 4.

8.5 Configuration fabric
------------------------

A core access to a partition register is broadcast on ``cfg_req_*`` with the
``cfg_req_valid`` of that partition alone. The partition answers with
``cfg_rsp_valid`` two cycles after ``cfg_req_valid``. Responses are combined by
OR in a pipelined tree.

8.6 Readout sweep
-----------------

RDO_CMD starts a sweep over the partitions in RDO_CTRL's mask, in ascending
order, and over the indices from RDO_RANGE's first to its last. For counters
each index is a HopID and gives two words, {bytes, packets} then {injected,
HEC errors}. Counter indices 128 to 255 read HopID ``index - 128``. For
histograms each index ``i`` is word ``i mod 32`` of histogram ``i / 32`` and
gives one word {bin 2w+1, bin 2w}, with bins 0 to 4 taken from their
flip-flops. A first index above the last gives no word. The words enter a FIFO
of 16 words and leave on the capture port.

RDO_CTRL and RDO_RANGE are taken when a sweep starts, and writes to them during
a sweep act from the next one. RDO_STATUS[0] is 1 from the start and reads 0
from the third cycle after the last word is transferred, and RDO_STATUS[31:16]
then counts one. A sweep with no word ends at once and counts in
RDO_STATUS[31:16].

9 Resets
========

9.1 Core reset
--------------

``core_rst_n`` is synchronised at the top by two flip-flops with asynchronous
assertion. The synchronised reset reaches every partition's ``rst_n`` through
one register stage, so all partitions enter and leave reset in the same cycle.
A partition registers ``rst_n`` once: it is in reset in every cycle that
follows a cycle with ``rst_n`` at 0.

With ``core_rst_n`` sampled 1 at the end of cycle ``r`` after a reset, ``rst_n``
is 1 from cycle ``r + 3``, and the first lane beat accepted is the one
presented in cycle ``r + 4``. It leaves in cycle ``r + 17``.

In reset, every valid of the delay lines and of the monitor is cleared, so
beats in flight are discarded and ``lane_tx_valid`` is 0 from the second cycle
in reset until the first accepted beat leaves. Configuration, counters,
histograms and the timebase return to their reset values, the lock is dropped,
``cap_valid`` is 0, the readout FIFO is emptied, and a sweep in progress ends.
An APB access to a core register is refused (section 8.2).

9.2 APB reset
-------------

``apb_presetn`` resets the APB slave, the global registers and the APB half of
the bridge. The core keeps running with its configuration. ``apb_pready`` and
``apb_pslverr`` are 0 from the first edge of ``apb_pclk`` in reset until the
reset ends, and an access started while the reset synchroniser releases waits
for it.

9.3 First cycle after a reset
-----------------------------

The table below gives each port's behaviour in the first cycle after each
reset ends.

================  =============================================  ===========================================
Port              After the core reset                           After the APB reset
================  =============================================  ===========================================
lane_rx_*         beat accepted from cycle r + 4                 not affected
lane_tx_*         valid 0 until cycle r + 17                     not affected
cap_*             cap_valid 0, cap_ready ignored                 not affected
apb_*             core access refused until STATUS[0] reads 1    access served, core access waits for the
                                                                 acknowledge of an earlier request to fall
================  =============================================  ===========================================

10 Scan and test
================

Every flip-flop but the reset synchronisers is replaced by a scan flip-flop
after synthesis, and chains are stitched by location. Each partition has 8
chains of equal length. Top chain ``j`` runs from ``scan_in[j]`` through chain
``j`` of partitions 0 to 7 and a segment of the top's own flip-flops to
``scan_out[j]``. Clock gates take ``scan_en`` or ``test_mode`` as their test
enable, so every clock gate is open in ``test_mode``. The data and enable
registers of the delay lines then load in every cycle, and ``lane_tx_data``
and ``lane_tx_be`` in cycle ``n + 13`` equal ``lane_rx_data`` and
``lane_rx_be`` of cycle ``n`` whether the beat is valid or not, edits of valid
beats aside. In ``test_mode`` the reset synchronisers also pass ``core_rst_n``
and ``apb_presetn`` straight through, so that reset is controlled from the
pins; ``core_rst_n`` must then stay at 0 for at least two ``core_clk``
cycles.
