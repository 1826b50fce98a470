=====================================
Lairg-TM interface
=====================================

Lairg-TM is seen through four groups of ports: the lanes at the south edge,
the APB register port and the capture port at the north edge, and the test
ports. This document gives every port of the top ``lairg_tm`` and of the
partition ``tm_part``, every register, and the outcome wherever two requests
can meet on one address or resource. Times are in cycles of ``core_clk``
unless a port is on ``apb_pclk``.

A cycle is the clock period that ends at a rising edge. A value presented in
cycle ``n`` is sampled at the rising edge that ends cycle ``n``.

1 Top ports
===========

The top ports are listed in the table below. Lane buses are packed, with
partition ``p`` on bits ``[p*128 +: 128]`` of the data buses, ``[p*16 +: 16]``
of the enables and ``[p*2 +: 2]`` of the valids. Within a partition, lane 0 is
the low half. Partition ``p`` is instance ``u_part<p>``, numbered west to east.

=================  =====  ======  ==========  ==============================================
Port               Dir    Width   Clock       Function
=================  =====  ======  ==========  ==============================================
core_clk           in     1       --          core clock, 1.0625 GHz
core_rst_n         in     1       async       core reset, active low
apb_pclk           in     1       --          APB clock, 100 MHz, asynchronous to core_clk
apb_presetn        in     1       async       APB reset, active low
apb_psel           in     1       apb_pclk    APB select
apb_penable        in     1       apb_pclk    APB enable
apb_pwrite         in     1       apb_pclk    APB write
apb_paddr          in     16      apb_pclk    APB byte address
apb_pwdata         in     32      apb_pclk    APB write data
apb_pstrb          in     4       apb_pclk    APB write byte strobes
apb_prdata         out    32      apb_pclk    APB read data
apb_pready         out    1       apb_pclk    APB ready
apb_pslverr        out    1       apb_pclk    APB error
cap_valid          out    1       core_clk    capture word valid
cap_ready          in     1       core_clk    capture word accepted
cap_data           out    64      core_clk    capture word
lane_rx_data       in     1024    core_clk    ingress bytes, 8 per lane
lane_rx_be         in     128     core_clk    ingress byte enables
lane_rx_valid      in     16      core_clk    ingress beat valid, one per lane
lane_tx_data       out    1024    core_clk    egress bytes
lane_tx_be         out    128     core_clk    egress byte enables
lane_tx_valid      out    16      core_clk    egress beat valid
test_mode          in     1       static      test mode
scan_en            in     1       core_clk    scan shift enable
scan_in            in     8       core_clk    scan chain inputs
scan_out           out    8       core_clk    scan chain outputs
=================  =====  ======  ==========  ==============================================

2 Partition ports
=================

The partition ``tm_part`` has the ports below. The lane ports are those of one
partition's slice of the top buses. ``rst_n`` is synchronous.

=================  =====  ======  ==============================================
Port               Dir    Width   Function
=================  =====  ======  ==============================================
core_clk           in     1       core clock
rst_n              in     1       synchronous reset, active low
lane_rx_data       in     128     ingress bytes, lane 0 in [63:0]
lane_rx_be         in     16      ingress byte enables, lane 0 in [7:0]
lane_rx_valid      in     2       ingress beat valid per lane
lane_tx_data       out    128     egress bytes
lane_tx_be         out    16      egress byte enables
lane_tx_valid      out    2       egress beat valid per lane
tb_time            in     48      timebase
trig_in            in     1       cross-trigger input
trig_out           out    1       cross-trigger output
cfg_req_valid      in     1       register request, one cycle
cfg_req_write      in     1       register write
cfg_req_addr       in     8       register word address
cfg_req_wdata      in     32      register write data
cfg_req_strb       in     4       register write byte strobes
cfg_rsp_valid      out    1       register response, one cycle
cfg_rsp_rdata      out    32      register read data, zero when cfg_rsp_valid is 0
rdo_req_valid      in     1       readout request, one cycle
rdo_req_hist       in     1       readout of a histogram word (1) or a counter entry (0)
rdo_req_index      in     8       HopID, or histogram word (histogram * 32 + word)
rdo_rsp_valid      out    1       readout response word
rdo_rsp_data       out    64      readout response data, zero when rdo_rsp_valid is 0
test_mode          in     1       test mode
scan_en            in     1       scan shift enable
scan_in            in     8       scan chain inputs
scan_out           out    8       scan chain outputs
=================  =====  ======  ==============================================

3 Lane ports
============

A lane beat is 64 bits with one enable per byte. A beat with ``lane_rx_valid``
at 1 is always accepted. Byte ``k`` of lane ``l`` is bits ``[l*64+8*k +: 8]``
of the partition's data bus and enable bit ``l*8+k``. Enables come in whole
32-bit words (bytes 0 to 3 and bytes 4 to 7 of a lane). A word with all four
enables at 0 is a gap. A word with some but not all enables set is a framing
error.

Every data bit, enable and valid presented on ``lane_rx_*`` in cycle ``n`` is
presented on ``lane_tx_*`` in cycle ``n + 13``, changed only by the injector's
edits (section 6 of the specification). The injector never changes a valid.
Data and enables of a beat with valid 0 are not defined at the egress.

4 Capture port
==============

``cap_data`` is transferred in every cycle in which ``cap_valid`` and
``cap_ready`` are both 1. ``cap_valid`` never falls, and ``cap_data`` never
changes, while a word waits for ``cap_ready``. The word order of a readout
sweep is given in section 9 of the specification.

5 APB port
==========

The APB port follows APB3 with ``PSTRB``. Registers in the APB domain answer
with no wait state. Registers in the core domain answer after the bridge's
handshake, with three to six wait states while the core runs. An access to any
word address of 0x0100-0x01FF or 0x1000-0x2FFF while the core is in reset,
mapped or not, completes with ``PSLVERR`` and has no effect (section 8 of the
specification). Otherwise an unmapped address, a byte address off a word
boundary included, reads 0, ignores writes and answers without error. Byte strobes apply to every writable field.

6 Register map
==============

The address map is given in the table below.

===============  ===========  =================================
Address          Domain       Contents
===============  ===========  =================================
0x0000-0x00FF    apb_pclk     global registers (table 7)
0x0100-0x01FF    core_clk     timebase, cross-trigger, readout (table 8)
0x1000-0x2FFF    core_clk     partition p at 0x1000 + p * 0x400 (table 9)
===============  ===========  =================================

7 Global registers
==================

These registers are in the APB domain and are reset by ``apb_presetn``.

=======  ============  ======  ===========  =========================================
Offset   Name          Access  Reset        Fields
=======  ============  ======  ===========  =========================================
0x000    ID            RO      0x4C544D01   identification
0x004    STATUS        RO      0            [0] core out of reset, as seen by the APB domain
0x008    SCRATCH       RW      0            [31:0] free for software
=======  ============  ======  ===========  =========================================

8 Core registers of the top
===========================

These registers are in the core domain and are reset by ``core_rst_n``.
TB_CMD and RDO_CMD read 0.

=======  ============  ======  ======  =========================================================
Offset   Name          Access  Reset   Fields
=======  ============  ======  ======  =========================================================
0x100    TB_LOAD_LO    RW      0       [31:0] timebase load value, low bits
0x104    TB_LOAD_HI    RW      0       [15:0] timebase load value, high bits
0x108    TB_CMD        WO      --      [0] load the timebase from TB_LOAD
0x10C    TB_NOW_LO     RO      --      [31:0] timebase, captured when this register is read
0x110    TB_NOW_HI     RO      --      [15:0] timebase high bits, captured with the last TB_NOW_LO read
0x120    TRIG_EN0..7   RW      0       at 0x120 + 4 * s: [7:0] destinations enabled for source partition s
0x180    RDO_CTRL      RW      0       [7:0] partition mask, [8] kind (0 counters, 1 histograms)
0x184    RDO_RANGE     RW      0       [7:0] first index, [15:8] last index
0x188    RDO_CMD       WO      --      [0] start a sweep
0x18C    RDO_STATUS    RO      0       [0] sweep running, [31:16] sweeps completed
=======  ============  ======  ======  =========================================================

9 Partition registers
=====================

These registers are in the core domain and are reset by ``core_rst_n``. The
offset is from the partition's base. CMD reads 0. A clear of the per-HopID
counters (CMD[0]) leaves the error counters, LATE_PAYLOAD and INJ_FIRED
counting. The registers of rules ``r`` of ``NUM_RULES`` and up read 0 and
ignore writes, and so do TRIG_MASK bits from ``NUM_RULES`` up. Rule numbers of
``NUM_RULES`` and above in HIST_CFG and INJ_CTRL read back as written and never
match.

=======  ==================  ======  ==========  ==========================================================
Offset   Name                Access  Reset       Fields
=======  ==================  ======  ==========  ==========================================================
0x000    STATUS              RW1C    0           [0] deskew error, [1] framing error, [2] HEC error (sticky);
                                                 [3] locked (RO), [6:4] locked skew, signed (RO)
0x004    DESKEW_ERRORS       RO      0           [31:0] deskew errors
0x008    FRAMING_ERRORS      RO      0           [31:0] framing errors
0x00C    HEC_ERRORS          RO      0           [31:0] headers with an HEC error
0x010    LATE_PAYLOAD        RO      0           [31:0] injector rule matches decided too late
0x014    INJ_FIRED           RO      0           [31:0] packets edited by the injector
0x018    CMD                 WO      --          [0] clear the per-HopID counters, [1] clear histograms
0x01C    CLEAR_TIME_LO       RO      0           [31:0] timebase in the cycle of the last counter clear
0x020    CLEAR_TIME_HI       RO      0           [15:0]
0x024    TRIG_MASK           RW      0           [11:0] rules whose match asserts trig_out
0x028    TRIG_OUT_TIME_LO    RO      0           [31:0] timebase in the last cycle with trig_out at 1
0x02C    TRIG_OUT_TIME_HI    RO      0           [15:0]
0x030    TRIG_IN_TIME_LO     RO      0           [31:0] timebase in the last cycle with the trig_in register at 1
0x034    TRIG_IN_TIME_HI     RO      0           [15:0]
0x040    INJ_CTRL            RW      0x00004000  [0] enable, [3:1] action, [5:4] fire mode, [11:8] rule,
                                                 [12] flip target (0 header, 1 first payload word),
                                                 [13] arm on trigger, [14] armed (RO),
                                                 [15] one-shot (release 1.1; reads 0 and ignores writes in releases 1.0.1 and 1.0.2)
0x044    INJ_COUNT           RW      0           [15:0] N of the count mode
0x048    INJ_LFSR            RW      0           [15:0] LFSR state (a write loads it), [31:16] threshold
0x04C    INJ_FLIP_MASK       RW      0           [31:0] bits flipped in the target word
0x050    INJ_HEC_MASK        RW      0           [7:0] bits flipped in the HEC byte
0x054    INJ_REWRITE_VALUE   RW      0           [31:0] new bits of a rewritten record
0x058    INJ_REWRITE_MASK    RW      0           [31:0] record bits that are rewritten
0x080    HIST_CFG0..7        RW      0           at 0x080 + 4 * h: [0] enable, [7:4] start rule,
                                                 [11:8] stop rule, [15:12] bin shift
0x100    RULE_CTRL           RW      0           at 0x100 + 16 * r: [0] enable, [7:4] PDF value,
                                                 [11:8] PDF mask, [18:12] HopID value, [25:19] HopID mask
0x104    RULE_LEN            RW      0           at 0x104 + 16 * r: [7:0] minimum length, [15:8] maximum
0x108    RULE_PAY_VALUE      RW      0           at 0x108 + 16 * r: [31:0] payload word value
0x10C    RULE_PAY_MASK       RW      0           at 0x10C + 16 * r: [31:0] payload word mask (0: no payload term)
=======  ==================  ======  ==========  ==========================================================

The partition's word address on ``cfg_req_addr`` is the offset divided by 4.
The injector actions (INJ_CTRL[3:1]) and fire modes (INJ_CTRL[5:4]) are coded
as in the table below.

=====  ===================  =====  ============
Code   Action               Code   Fire mode
=====  ===================  =====  ============
0      none                 0      match
1      flip bits            1      count
2      corrupt HEC          2      LFSR rate
3      drop packet          3      match
4      drop record
5      rewrite record
6, 7   none
=====  ===================  =====  ============

10 Requests that meet
=====================

The table below gives the outcome wherever two requests can meet on one
address or resource.

=========================================  ==============================================================
Case                                       Outcome
=========================================  ==============================================================
Two headers of one beat on one HopID       one event, packets +2, bytes and other counts summed
Counter event and readout on one engine    the event is never refused; the readout waits (specification 7.4)
Clear and events on one counter            events in E1 in the clear's cycle and later count, earlier ones
                                           do not (specification 7.3); CLEAR_TIME tells the cycle
Clear and a readout in flight              the readout returns a value from before or after the clear
                                           (order free), never a mix of fields
Successive reads of one counter            each engine's part holds every event whose E2 precedes the
                                           cycle that takes that engine, and none after (specification
                                           7.4); a read during traffic need not equal the counter at one
                                           moment; successive reads never go back
Completions of four histograms in one      all counted; bins 0 to 4 in flip-flops, higher bins through
cycle on one SRAM                          pending registers (specification 7.5)
Histogram clear and a readout in flight    the histogram word comes whole from before or whole from after
                                           the clear (order free)
Register write during traffic              headers decided in the third cycle after the write's cfg_req
                                           and later use the new value; the two cycles in between are free
TRIG_EN write and a trigger in the matrix  the pulse takes the enables from before or after the write
                                           (order free), the same for all its destinations
RDO_CMD while a sweep runs                 RDO_CMD acts in the cycle after the core performs the write,
                                           and is ignored if a sweep runs in that cycle
APB write and core reset                   decided in the core domain (specification 8.2)
TB_CMD load while histograms are armed     every armed timer is disarmed unless the load steps tb_time by
                                           exactly +1 (specification 7.5)
HIST_CFG write while its timer is armed    the timer keeps its start while HIST_CFG[0] stays 1
                                           (specification 7.5)
INJ_CTRL write and trig_in with [13] at 1  a trig_in register at 1 in the write's cfg_req cycle does not
                                           arm the injector; one in a later cycle does
One-shot: both headers of a beat would     slot 0 fires, slot 1 is neither fired nor counted nor steps
fire                                       the LFSR (release 1.1, specification 6.3)
One-shot: write to INJ_CTRL in the cycle   the header fires and is counted, then the write re-arms the
of its cfg_req as a header fires           injector (release 1.1, specification 6.3)
One-shot: trig_in after the shot           the shot stays taken until a write to INJ_CTRL (release 1.1)
=========================================  ==============================================================
