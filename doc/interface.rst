================================
SecY Egress Block: Interface
================================

1. Partition Ports
==================

The partition ``secy_port`` has the ports below. Every output comes straight
from a flip-flop, ``in_ready`` through its AND with the last flip-flop of the
reset synchronizer.
``SCAN_CHAINS`` is a local parameter of the partition, 16 as built
(Specification, section 6.1).

=====================  ===  ===========  =====  ===============================================
Port                   Dir  Width        Clock  Description
=====================  ===  ===========  =====  ===============================================
clk                    in   1                   Core clock, 1.1 GHz
rst_n                  in   1            clk    Core reset, asserted low, synchronized inside
in_valid               in   1            clk    Input beat valid
in_ready               out  1            clk    Input beat accepted when high with ``in_valid``
in_data                in   512          clk    Beat data, byte i in bits 8i+7 to 8i
in_sop                 in   1            clk    First beat of a frame
in_eop                 in   1            clk    Last beat of a frame
in_bytes               in   7            clk    Valid bytes of the last beat, 1 to 64
out_valid              out  1            clk    Output beat valid
out_ready              in   1            clk    Output beat taken when high with ``out_valid``
out_data               out  512          clk    Beat data, byte i in bits 8i+7 to 8i
out_sop                out  1            clk    First beat of a frame
out_eop                out  1            clk    Last beat of a frame
out_bytes              out  7            clk    Valid bytes of the last beat, 1 to 64
out_bypass             out  1            clk    Frame leaves unprotected
out_sa                 out  10           clk    SA index of the frame
out_pn                 out  64           clk    Extended PN issued to the frame
out_offset             out  7            clk    Confidentiality offset of the SC
pn_req_valid           out  1            clk    PN request valid
pn_req_ready           in   1            clk    PN request accepted when high with valid
pn_req_sa              out  10           clk    SA index of the request
pn_rsp_valid           in   1            clk    PN response, one-cycle pulse
pn_rsp_pn              in   64           clk    PN of the response
pn_rsp_exhausted       in   1            clk    The SA has no PN left
cfg_valid              in   1            clk    Configuration request valid
cfg_ready              out  1            clk    Configuration request accepted when high
cfg_write              in   1            clk    Request is a write
cfg_addr               in   10           clk    Word address in the port's 4 KB window
cfg_wdata              in   32           clk    Write data
cfg_rvalid             out  1            clk    Answer to a request, one-cycle pulse
cfg_rdata              out  32           clk    Read data, 0 for a write
bist_hold              in   1            clk    Admit no new frame
bist_idle              out  1            clk    No lookup, PN request or table access in flight
bist_start             in   1            clk    Run March C- on both SRAMs
bist_done              out  1            clk    Both SRAMs tested
bist_fail              out  2            clk    Bit 0 SCI table, bit 1 SA table failed
scan_in                in   SCAN_CHAINS  clk    Scan chain inputs
scan_out               out  SCAN_CHAINS  clk    Scan chain outputs
scan_en                in   1                   Scan shift enable
test_mode              in   1                   Test mode, bypasses the reset synchronizer
=====================  ===  ===========  =====  ===============================================

2. Top Ports
============

The top ``secy_top`` has the ports below. The frame ports of port ``K`` (0 to
3) carry the partition's names with the prefix ``pK_`` and behave exactly as
in section 1.

=====================  ===  =====  =====  ====================================================
Port                   Dir  Width  Clock  Description
=====================  ===  =====  =====  ====================================================
clk                    in   1             Core clock, 1.1 GHz
rst_n                  in   1             Core reset, asserted low
pK_in_valid            in   1      clk    As ``in_valid``
pK_in_ready            out  1      clk    As ``in_ready``
pK_in_data             in   512    clk    As ``in_data``
pK_in_sop              in   1      clk    As ``in_sop``
pK_in_eop              in   1      clk    As ``in_eop``
pK_in_bytes            in   7      clk    As ``in_bytes``
pK_out_valid           out  1      clk    As ``out_valid``
pK_out_ready           in   1      clk    As ``out_ready``
pK_out_data            out  512    clk    As ``out_data``
pK_out_sop             out  1      clk    As ``out_sop``
pK_out_eop             out  1      clk    As ``out_eop``
pK_out_bytes           out  7      clk    As ``out_bytes``
pK_out_bypass          out  1      clk    As ``out_bypass``
pK_out_sa              out  10     clk    As ``out_sa``
pK_out_pn              out  64     clk    As ``out_pn``
pK_out_offset          out  7      clk    As ``out_offset``
pclk                   in   1             APB clock, 200 MHz
presetn                in   1             APB reset, asserted low
psel                   in   1      pclk   APB select
penable                in   1      pclk   APB access phase
pwrite                 in   1      pclk   APB write
paddr                  in   16     pclk   APB byte address
pwdata                 in   32     pclk   APB write data
prdata                 out  32     pclk   APB read data
pready                 out  1      pclk   APB transfer done
pslverr                out  1      pclk   APB transfer error
irq                    out  1      pclk   Interrupt, level, asserted high
tck                    in   1             TAP clock, 25 MHz
trst_n                 in   1             TAP reset, asserted low, asynchronous
tms                    in   1      tck    TAP mode select
tdi                    in   1      tck    TAP data in
tdo                    out  1      tck    TAP data out, changes on the falling edge
scan_in                in   64            Scan chain inputs, 16 per partition
scan_out               out  64            Scan chain outputs, 16 per partition
scan_en                in   1             Scan shift enable
test_mode              in   1             Test mode
=====================  ===  =====  =====  ====================================================

In functional operation ``test_mode`` and ``scan_en`` must be 0.

3. Frame Interfaces
===================

3.1 Input
---------

A beat is transferred at a rising edge of ``clk`` at which ``in_valid`` and
``in_ready`` are both high. While ``in_valid`` is high and the beat is not
taken, the source must hold the beat and its sideband. ``in_valid`` may be low
between the beats of one frame. ``in_ready`` does not depend on ``in_valid``
in the same cycle.

Every frame starts with a beat that has ``in_sop`` set and ends with a beat
that has ``in_eop`` set, and a one-beat frame has both. ``in_bytes`` counts the
valid bytes of the last beat, from 1 to 64 (binary 1000000 for 64), and the
valid bytes are the lowest. Every other beat is taken as 64 bytes whatever
``in_bytes`` holds. Byte 0 is the first byte on the wire. Frames arrive
without FCS and can be of any length from 18 bytes. A beat with ``in_sop``
inside an open frame is not allowed.

``in_ready`` falls while the beat FIFO (14 entries) is full and while the
core is in reset. Before a new frame it also falls when admitting the frame
would take its first-beat latency past 18 cycles (Specification, section 2.6),
while the descriptor queue (16 frames) is full, while ``bist_hold`` is high
and while a configuration access to an SC table is waiting.

3.2 Output
----------

A beat is transferred at a rising edge of ``clk`` at which ``out_valid`` and
``out_ready`` are both high. While ``out_valid`` is high and the beat is not
taken, the beat, its sideband and the descriptor stay unchanged.
``out_valid`` can be low between the beats of one frame when the input paused.
``out_sop``, ``out_eop`` and ``out_bytes`` have the meaning of their input
counterparts and describe the frame after the SecTAG is inserted. Bytes beyond
``out_bytes`` in the last beat carry no information.

The descriptor is constant over all beats of a frame and is listed below.

============  ====================================  ==================================
Port          Protected frame                       Bypass frame
============  ====================================  ==================================
out_bypass    0                                     1
out_sa        SA index of the SC's current AN       0
out_pn        64-bit PN issued by the PN store      0
out_offset    Confidentiality offset of the SC      0
============  ====================================  ==================================

A protected frame leaves with the SecTAG (and the SCI when the SC asks for it)
inserted as the Specification, section 2.4, describes. A bypass frame leaves
unchanged and does not wait for a PN. A frame whose PN response is exhausted
does not leave at all. Frames leave a port in the order in which they entered
it.

3.3 Frame bytes
---------------

The SecTAG bytes in output order are listed below. They are inserted at byte
12, or at byte 16 when the SC's clear-VLAN flag is set and the frame is VLAN
tagged (bytes 12 and 13 equal 0x8100).

=======  ==========================================================================
Byte     Content
=======  ==========================================================================
0, 1     0x88, 0xE5
2        TCI and AN: bit 7 V (0), bit 6 ES, bit 5 SC, bit 4 SCB, bit 3 E, bit 2 C,
         bits 1 and 0 the current AN
3        Short length: frame bytes after the insertion point if below 48, else 0
4 to 7   PN bits 31 to 24, 23 to 16, 15 to 8, 7 to 0
8 to 15  SCI bits 63 to 56 first, only when the SC flag is set
=======  ==========================================================================

4. PN Request and Response
==========================

The PN request is a valid and ready handshake. ``pn_req_valid`` and
``pn_req_sa`` are held until ``pn_req_ready`` is sampled high at a rising edge
of ``clk``, which accepts the request. ``pn_req_ready`` comes from a flip-flop
in the PN band, loaded with "the port's queue (two entries) holds fewer than
two requests after this edge", counting the request accepted and the request
granted at that edge. One request can therefore be accepted in every cycle
while the bank grants one in every cycle. ``pn_req_ready`` is low while the
core is in reset.

Every accepted request is answered by one pulse of ``pn_rsp_valid`` with
``pn_rsp_pn`` and ``pn_rsp_exhausted``. Responses come in request order and
cannot be stalled, so the partition must register every one. The response to
a request accepted at edge ``t`` is registered by the partition at edge
``t + 4`` at the earliest, and later when the request meets a bank conflict.
``pn_rsp_pn`` carries no information when ``pn_rsp_exhausted`` is set.

5. Configuration Bus
====================

The bridge in the top drives one partition's configuration bus at a time.
``cfg_valid``, ``cfg_write``, ``cfg_addr`` and ``cfg_wdata`` are held until
``cfg_ready`` is sampled high at a rising edge, which accepts the request, and
``cfg_valid`` is low in the cycle after that edge. The partition registers the
request before it decodes it. ``cfg_ready`` comes from a flip-flop that is
loaded high by the first edge that samples ``cfg_valid`` high and low again by
the next, so it is never high while the bus is idle. A request is therefore
accepted two edges after ``cfg_valid`` rises, one cycle later than with a
ready held high. ``cfg_ready`` is low while the core is in reset.

Exactly one pulse of ``cfg_rvalid`` answers every accepted request, read or
write, with ``cfg_rdata`` (0 for a write). For a request accepted at edge
``E``, ``cfg_rvalid`` is sampled high at edge ``E + 2`` for a register and at
edge ``E + 5`` at the earliest for an SC table access. The bridge has at most
one access outstanding. ``cfg_addr`` is the byte offset in the port's window
divided by four.

A rule register write takes effect at the edge that accepts it. Only a
``_LO`` read and a ``_HI`` write reach an SC table SRAM. Such an access is
carried out in the first cycle in which no frame loads the SRAM address
register (edge 2 of the Specification, section 2.5). From its acceptance until
that cycle the port admits no new frame, so it completes even under 64-byte
bypass traffic at full rate.

6. Partition Registers
======================

6.1 Map
-------

The registers of port ``p`` lie in a 4 KB window, at APB address
``0x8000 + 0x1000 p`` plus the offset below. Offsets that are not listed,
the rule registers of rules at or above ``RULES`` among them, read 0 and
ignore writes, and are answered on ``cfg_rvalid`` without error.

================  ===================  =============  ==============================
Offset            Register             Access         Reset
================  ===================  =============  ==============================
0x000 + 0x20 r    RULE_DA_LO[r]        RW             none
0x004 + 0x20 r    RULE_DA_HI[r]        RW             none
0x008 + 0x20 r    RULE_CTRL[r]         RW             enable 0, other fields none
0x00C + 0x20 r    RULE_VLAN[r]         RW             none
0x010 + 0x20 r    RULE_ETYPE[r]        RW             none
0x400             CNT_PROTECTED        RO             0
0x404             CNT_BYPASS           RO             0
0x408             CNT_EXHAUSTED        RO             0
0x40C             PORT_INFO            RO             constant
0x800 + 8 s       SCI_LO[s]            RW, staged     memory, none
0x804 + 8 s       SCI_HI[s]            RW, commit     memory, none
0xC00 + 8 s       SA_LO[s]             RW, staged     memory, none
0xC04 + 8 s       SA_HI[s]             RW, commit     memory, none
================  ===================  =============  ==============================

The index ``r`` runs from 0 to ``RULES`` - 1 and ``s`` (the SC index) from 0
to 127. Reserved bits read 0 and ignore writes, except in the SA table word.

6.2 Rule registers
------------------

The fields of the rule registers are listed below. DA byte 0 is the first byte
on the wire.

=============  =======  ==========  ==============================================
Register       Bits     Field       Description
=============  =======  ==========  ==============================================
RULE_DA_LO     31:24    da_byte2    DA byte 2
RULE_DA_LO     23:16    da_byte3    DA byte 3
RULE_DA_LO     15:8     da_byte4    DA byte 4
RULE_DA_LO     7:0      da_byte5    DA byte 5
RULE_DA_HI     15:8     da_byte0    DA byte 0
RULE_DA_HI     7:0      da_byte1    DA byte 1
RULE_CTRL      0        enable      Rule takes part in matching
RULE_CTRL      1        da_en       Compare the DA
RULE_CTRL      2        vid_en      Compare the VID
RULE_CTRL      3        pcp_en      Compare the PCP
RULE_CTRL      4        et_en       Compare the EtherType
RULE_CTRL      13:8     da_mask     Bit k set: DA byte k is compared
RULE_CTRL      22:16    sc          SC index given by the rule
RULE_VLAN      11:0     vid         VLAN ID
RULE_VLAN      14:12    pcp         Priority code point
RULE_ETYPE     15:0     ethertype   EtherType
=============  =======  ==========  ==============================================

Rule ``r`` matches a frame when ``enable`` is set and every field whose enable
is set is equal. A rule with ``vid_en`` or ``pcp_en`` set never matches an
untagged frame. The lowest matching rule gives the SC, and a frame that no
rule matches bypasses.

6.3 Counters and information
----------------------------

The counters are 32 bits wide, wrap, and are cleared by ``rst_n``.
``CNT_PROTECTED`` and ``CNT_BYPASS`` count a frame one cycle after its first
output beat is accepted. ``CNT_EXHAUSTED`` counts a frame one cycle after its
exhausted PN response arrives, before its beats are dropped.

=============  =======  ==============================================
Register       Bits     Description
=============  =======  ==============================================
CNT_PROTECTED  31:0     Protected frames sent
CNT_BYPASS     31:0     Bypass frames sent
CNT_EXHAUSTED  31:0     Frames dropped because their SA was exhausted
PORT_INFO      7:0      ``RULES``
=============  =======  ==============================================

6.4 SC table words
------------------

Each SC has a 64-bit SCI word and a 64-bit SA word. The SCI word holds the SCI,
whose bits 63 to 56 are the first byte on the wire. The SA word's fields are
listed below. The ``_LO`` register holds bits 31 to 0 and the ``_HI`` register
bits 63 to 32.

=======  ===========  ==============================================================
Bits     Field        Description
=======  ===========  ==============================================================
9:0      sa_an0       SA index used when the current AN is 0
19:10    sa_an1       SA index for AN 1
29:20    sa_an2       SA index for AN 2
39:30    sa_an3       SA index for AN 3
41:40    an           Current AN
42       c            TCI C (changed text)
43       e            TCI E (encryption)
44       scb          TCI SCB
45       sc           TCI SC, the SCI is included
46       es           TCI ES
53:47    offset       Confidentiality offset, sent as ``out_offset``
54       clear_vlan   Insert the SecTAG after a VLAN tag
63:55    reserved     Stored and read back as written
=======  ===========  ==============================================================

7. APB and Top Registers
========================

7.1 APB transfers
-----------------

The APB slave follows the APB protocol with ``pready`` and ``pslverr``
(no ``pstrb`` or ``pprot``). ``paddr[1:0]`` are ignored. ``prdata`` is
defined only in the cycle in which a read completes. The outcome of a transfer
depends on its target, as listed below.

===============================  ==========================================================
Target                           Outcome
===============================  ==========================================================
``pclk`` register                Completes without a wait state.
Core register, core running      Wait states until the bridge's acknowledge returns, at
                                 most 11.
Core register, core in reset     Completes at once with ``pslverr`` 1, write ignored, read 0.
Core register, MBIST running     Wait states until the run ends, then as above.
Unmapped address                 Completes without a wait state, ``pslverr`` 1, write
                                 ignored, read 0.
Write to a read-only register    Completes normally and is ignored.
===============================  ==========================================================

The core counts as in reset from the time ``pclk`` sees its synchronized reset
asserted until ``pclk`` has seen it released. The core holds a reset flag until
``pclk`` has answered it, so a reset of a single ``clk`` cycle is seen too.
After each core access, each error, the release of ``presetn`` and the end of
a core reset the bridge waits 4 ``pclk`` cycles and for the
core's busy flag to clear before it starts the next core access, so a core
access that closely follows another has more wait states. The most are taken
by the first core access after the release of ``presetn``.

7.2 Map
-------

The APB map is listed below. Addresses not listed are unmapped.

=================  =================  ======  ============  ==========================
Address            Register           Domain  Access        Reset
=================  =================  ======  ============  ==========================
0x0000             ID                 pclk    RO            0x5EC0_0100
0x0004             IRQ_STATUS         pclk    RO            0
0x0008             IRQ_ENABLE         pclk    RW            0 (``presetn``)
0x0100             THRESH_LO          core    RW, staged    0 (``rst_n``)
0x0104             THRESH_HI          core    RW, commit    0 (``rst_n``)
0x0108             EVENT_CLEAR        core    WO, reads 0
0x010C             EVENT_OVERFLOW     core    RO            0 (``rst_n``)
0x0140 + 4 b       EVENT_SA[b]        core    RO            0 (``rst_n``)
0x2000 + 8 s       PN_LO[s]           core    RW, staged    memory, none
0x2004 + 8 s       PN_HI[s]           core    RW, commit    memory, none
0x8000 + 0x1000 p  port p window      core    section 6     section 6
=================  =================  ======  ============  ==========================

The bank index ``b`` runs from 0 to 7, the SA index ``s`` from 0 to 1,023 and
the port ``p`` from 0 to 3. A threshold of 0 never raises an event, because a
fetch that finds 0 is exhausted.

7.3 Fields
----------

The fields of the top's registers are listed below. Bits not listed read 0.

===============  =======  ===========  ==================================================
Register         Bits     Field        Description
===============  =======  ===========  ==================================================
ID               31:0     id           Block identifier and version 1.0
IRQ_STATUS       7:0      pending      Pending event of each bank, copied from the core
IRQ_ENABLE       7:0      enable       Bank b may raise ``irq``
THRESH_LO        31:0     thresh_lo    Threshold bits 31 to 0
THRESH_HI        31:0     thresh_hi    Threshold bits 63 to 32
EVENT_CLEAR      7:0      clear        Writing 1 to bit b clears pending[b] and
                                       overflow[b]
EVENT_OVERFLOW   7:0      overflow     A further event hit bank b while pending
EVENT_SA[b]      9:0      sa           SA of the first event of bank b, kept after
                                       ``EVENT_CLEAR`` until the bank's next event
EVENT_SA[b]      31       pending      Event of bank b pending
PN_LO[s]         31:0     pn_lo        Next PN of SA s, bits 31 to 0
PN_HI[s]         31:0     pn_hi        Next PN of SA s, bits 63 to 32
===============  =======  ===========  ==================================================

A PN word of 0 means the SA is exhausted. Writing 0 retires an SA, and writing
any other value restarts it from that value.

8. 64-bit Values
================

Every 64-bit value is written and read through a pair of 32-bit registers so
that it changes and is seen in one step. A write of the ``_LO`` register only
loads a staging register. A write of the ``_HI`` register commits the written
high half and the staged low half together. A read of the ``_LO`` register
reads the whole value, returns the low half and captures the high half. A read
of the ``_HI`` register returns the captured half without reading the value
again. The staging and capture registers are shared within each group below.

=======================  ===========================  ==================================
Value                    Registers                    Staging and capture registers
=======================  ===========================  ==================================
SCI of SC s, port p      SCI_LO[s], SCI_HI[s]         One pair per port for the SCI
                                                      table
SA word of SC s, port p  SA_LO[s], SA_HI[s]           One pair per port for the SA
                                                      table
PN of SA s               PN_LO[s], PN_HI[s]           One pair for the PN store
Threshold                THRESH_LO, THRESH_HI         Its own pair
=======================  ===========================  ==================================

A ``_HI`` write therefore commits the low half that was last written to any
``_LO`` register of its group, and a ``_HI`` read returns the half captured by
the last ``_LO`` read of its group. Software writes the low half first and the
high half next, and reads in the same order. No staging register is reset, so
after any reset a ``_LO`` write must come before the first ``_HI`` write of
its group. The capture registers of the PN and the threshold are cleared by
``rst_n``, so a ``PN_HI`` or ``THRESH_HI`` read before any ``_LO`` read
returns 0. The capture registers of the SC tables are not reset.

9. Interrupt
============

``irq`` is the OR over the eight banks of ``IRQ_STATUS`` and ``IRQ_ENABLE``,
registered in ``pclk``. It is a level and stays high until the pending bits
that cause it are cleared or disabled. A pending bit reaches ``IRQ_STATUS``
through a two-stage synchronizer, so ``IRQ_STATUS`` and ``irq`` follow a
change of the core's pending bits within four ``pclk`` cycles. A read of
``IRQ_STATUS`` right after a write of ``EVENT_CLEAR`` can still show the
cleared bit.

10. TAP and MBIST Registers
===========================

10.1 Instruction register
-------------------------

The TAP (``secy_tap``) follows IEEE 1149.1. The block has no pads, so it has
no boundary-scan register and none of the instructions that use one. The
instruction register is 4 bits long. It captures 0101 in Capture-IR, and
``trst_n`` and the Test-Logic-Reset state select IDCODE. The instructions are
listed below. Every code not listed selects BYPASS.

======  ============  =====================  ===========
Code    Instruction   Data register          Length
======  ============  =====================  ===========
0001    IDCODE        Device identification  32 bits
1000    MBIST_CTRL    MBIST command          1 bit
1001    MBIST_STATUS  MBIST status           34 bits
1111    BYPASS        Bypass                 1 bit
======  ============  =====================  ===========

The instruction and data registers shift from ``tdi`` towards ``tdo``, least
significant bit first, and a new instruction takes effect in Update-IR.
``tdo`` changes on the falling edge of ``tck``. It carries bit 0 of the
register being shifted in Shift-IR and Shift-DR, and is driven low in every
other state and while ``trst_n`` is low. It is never high impedance, because
the block drives no pad.

10.2 IDCODE
-----------

The IDCODE register captures 0x1000_0001, the value of the parameter
``IDCODE`` of ``secy_tap``, which ``secy_top`` does not override. Its fields
are listed below. The part number and manufacturer fields hold zero, and a
chip that needs its own JEDEC code sets that parameter.

=======  =====================  ========
Bits     Field                  Value
=======  =====================  ========
31:28    Version                0x1
27:12    Part number            0x0000
11:1     Manufacturer identity  0x000
0        Fixed by the standard  1
=======  =====================  ========

10.3 Data registers
-------------------

The data registers, their fields and their reset values are listed below.
Every register is loaded in Capture-DR. Only the MBIST command register is
changed by Update-DR. The command register is loaded at the rising edge of
``tck`` that leaves Update-DR.

==============  =====  ========  ==================================================  ==================
Register        Bits   Field     Content                                             Reset
==============  =====  ========  ==================================================  ==================
BYPASS          0                Captures 0                                          none
IDCODE          31:0             Captures 0x1000_0001                                none
MBIST command   0      command   Captures the command. Update-DR with 1 sets it,     0, by ``trst_n``
                                 with 0 clears it.                                   and in
                                                                                     Test-Logic-Reset
MBIST status    0      done      The last run has finished                           0, by ``rst_n``
MBIST status    1      busy      A run is in progress                                0, by ``rst_n``
MBIST status    17:2   fail      Bit 2 + i: SRAM i failed (section 10.4). Reads 0    reads 0 after
                                 while done is 0.                                    ``rst_n``
MBIST status    33:18  pass      Bit 18 + i: done is set and SRAM i did not fail     reads 0 after
                                                                                     ``rst_n``
==============  =====  ========  ==================================================  ==================

The status is kept in the ``clk`` domain by ``secy_mbist_ctrl``. ``done`` and
``busy`` reach the TAP through two-stage synchronizers on ``tck``, and the
fail and pass fields read 0 while the synchronized ``done`` is low. The fail
bits change only from the end of a drain to the end of its run, and ``rst_n``
clears ``done`` and ``busy`` but not the fail bits. A run starts from an
Update-DR of the command, so the TAP scans another instruction, and sees
``done`` low, before it can capture the status, and a capture never sees the
fail bits change. A capture up to two ``tck`` edges after ``rst_n`` can still
return the last run's status, and a later one returns ``done`` 0 with fail
and pass 0. ``trst_n`` does not clear the status, and a status captured after
a reset of the TAP reports the last run.

The rising edge of the command, seen in ``clk`` through a two-stage
synchronizer, starts a run. It clears ``done`` and sets ``busy``. A rising
edge of the command during a run is ignored. The fail bits are cleared when
the drain ends (Specification, section 6.2). At the end of the run ``done`` is
set, ``busy`` cleared and the fail bits loaded. ``done`` is held until the
next run or ``rst_n``, and the fail bits until the next drain ends. A new run
needs the command cleared and set again, and
a command still set when ``rst_n`` is released starts no run.

10.4 SRAM numbering
-------------------

Each SRAM has one fail bit and one pass bit in the MBIST status, as listed
below. The instances are named as in the final netlists, the partition's
own instances under ``u_port0`` to ``u_port3``.

====  ========  ========  ====================  ===================================================
SRAM  Fail bit  Pass bit  Memory                Instance
====  ========  ========  ====================  ===================================================
0     2         18        PN bank 0             ``g_bank[0].u_bank.u_sram.u_macro``
1     3         19        PN bank 1             ``g_bank[1].u_bank.u_sram.u_macro``
2     4         20        PN bank 2             ``g_bank[2].u_bank.u_sram.u_macro``
3     5         21        PN bank 3             ``g_bank[3].u_bank.u_sram.u_macro``
4     6         22        PN bank 4             ``g_bank[4].u_bank.u_sram.u_macro``
5     7         23        PN bank 5             ``g_bank[5].u_bank.u_sram.u_macro``
6     8         24        PN bank 6             ``g_bank[6].u_bank.u_sram.u_macro``
7     9         25        PN bank 7             ``g_bank[7].u_bank.u_sram.u_macro``
8     10        26        SCI table, port 0     ``u_port0/u_sc_lookup/u_sci_table/u_macro``
9     11        27        SA table, port 0      ``u_port0/u_sc_lookup/u_sa_table/u_macro``
10    12        28        SCI table, port 1     ``u_port1/u_sc_lookup/u_sci_table/u_macro``
11    13        29        SA table, port 1      ``u_port1/u_sc_lookup/u_sa_table/u_macro``
12    14        30        SCI table, port 2     ``u_port2/u_sc_lookup/u_sci_table/u_macro``
13    15        31        SA table, port 2      ``u_port2/u_sc_lookup/u_sa_table/u_macro``
14    16        32        SCI table, port 3     ``u_port3/u_sc_lookup/u_sci_table/u_macro``
15    17        33        SA table, port 3      ``u_port3/u_sc_lookup/u_sa_table/u_macro``
====  ========  ========  ====================  ===================================================

SRAM 8 + 2p and 9 + 2p are the partition's ``bist_fail[0]`` and
``bist_fail[1]`` of port p. A run that passes every SRAM therefore reads
0x3_FFFC_0001 (``done`` 1, ``busy`` 0, fail 0x0000, pass 0xFFFF). With only
the SA table of port 0 failing it reads 0x3_F7FC_0801 (fail 0x0200, pass
0xFDFF).

10.5 MBIST run through the TAP
------------------------------

A tester starts MBIST and reads its result with the TCK sequence below.
Bits are listed in the order in which they are applied, one per rising edge
of ``tck``. ``tdo`` is sampled at the rising edge, and "x" marks a bit that is
not compared. The sequence starts from any state, with ``test_mode`` and
``scan_en`` low, ``rst_n`` high and ``clk`` running.

====  ===================  ===========  ===============  ==========================  =================
Step  Action               ``tms``      ``tdi``          ``tdo``                     State after
====  ===================  ===========  ===============  ==========================  =================
1     Reset the TAP        11111        xxxxx            xxxxx                       Test-Logic-Reset
2     Idle                 0            x                x                           Run-Test/Idle
3     Select the IR        1100         xxxx             xxxx                        Shift-IR
4     Shift MBIST_CTRL     0001         0001             1010 (capture 0101)         Exit1-IR
5     Update the IR        10           xx               xx                          Run-Test/Idle
6     Select the DR        100          xxx              xxx                         Shift-DR
7     Shift command 1      1            1                0 (command was clear)       Exit1-DR
8     Update the DR        10           xx               xx                          Run-Test/Idle
9     Wait for the run     64 times 0   x                x                           Run-Test/Idle
10    Select the IR        1100         xxxx             xxxx                        Shift-IR
11    Shift MBIST_STATUS   0001         1001             1010 (capture 0101)         Exit1-IR
12    Update the IR        10           xx               xx                          Run-Test/Idle
13    Select the DR        100          xxx              xxx                         Shift-DR
14    Shift the status     33 times 0,  34 times 0       bit 0 first: 1 (done),      Exit1-DR
                           then 1                        0 (busy), 16 times 0
                                                         (fail), 16 times 1 (pass)
15    Update the DR        10           xx               xx                          Run-Test/Idle
16    Select the IR        1100         xxxx             xxxx                        Shift-IR
17    Shift MBIST_CTRL     0001         0001             1010                        Exit1-IR
18    Update the IR        10           xx               xx                          Run-Test/Idle
19    Select the DR        100          xxx              xxx                         Shift-DR
20    Shift command 0      1            0                1 (command still set)       Exit1-DR
21    Update the DR        10           xx               xx                          Run-Test/Idle
====  ===================  ===========  ===============  ==========================  =================

The run starts at the Update-DR of step 8. Step 14 shows a run in which every
SRAM passes. If ``done`` reads 0 there, a tester repeats steps 13 to 15 until
it reads 1. The wait of step 9 covers a run on an idle block. The start
command takes 3 ``clk`` cycles from the rising edge of ``tck`` that leaves
Update-DR to reach the controller, the drain lasts at least 128 cycles, March
C- makes 1,280 accesses to each SRAM (128 + 4 x 256 + 128), and the end of the
run takes a few cycles more, about 1,420 ``clk`` cycles (1.29 us) in all.
``done`` then passes two ``tck`` synchronizer stages. The 64 ``tck`` cycles of
step 9 last 2.56 us at 25 MHz. Under traffic the drain lasts until every port
is idle (section 11), so the run can take longer. Steps 16 to 21 clear the
command, which a second run needs. Step 1 clears it as well.

After a run every SRAM word is zero, so the SC tables and the PN store must be
reloaded before traffic resumes (Specification, section 6.2).

11. MBIST Handshake
===================

The MBIST ports of a partition are levels driven by the top's controller, in
the order below.

====  ================================================================================
Step  Ports
====  ================================================================================
1     The controller raises ``bist_hold``. The port admits no new frame. Frames
      already accepted go on, and the band keeps granting their PN requests.
2     The port raises ``bist_idle`` once no first beat waits in the input register
      or the lookup stages, no PN request is waiting or outstanding, and no SC
      table access is pending.
3     At least 128 cycles after step 1, when every port's ``bist_idle`` is high and
      the band's queues, bank pipelines and bridge are empty, the controller stops
      granting PN requests and raises ``bist_start``. The port's BIST multiplexers
      select the March engine.
4     The port raises ``bist_done`` when both SRAMs are tested, with ``bist_fail``
      valid. Both stay until ``bist_start`` falls.
5     The controller lowers ``bist_start`` and ``bist_hold`` at the same edge, and
      the port admits frames again.
====  ================================================================================

March C- runs once for every rising edge of ``bist_start``, and leaves every
word of every SRAM zero.

12. Resets
==========

``rst_n`` and ``presetn`` are asserted and released synchronously, two edges of
their clock after the port changes. ``trst_n`` acts asynchronously. The outcome
of each reset alone is listed below. The other two domains keep running in
every case.

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Reset
     - While asserted
     - After release
   * - ``rst_n``
     - Partitions, PN store control, events, MBIST controller and the core side of the
       bridge are reset. ``in_ready``, ``pn_req_ready`` and ``cfg_ready`` are low and
       ``out_valid`` is low, so a frame whose output was under way ends without
       ``out_eop``. Frames in flight are lost. A fetch cut by the reset may have
       advanced its SA's word, so its PN can be skipped. A PN that left with a frame
       is never issued again. Rule enables, counters, threshold, pending and overflow
       bits, ``EVENT_SA``, the PN and threshold capture registers and the MBIST
       ``done`` and ``busy`` bits are cleared. A run in progress is aborted. The MBIST
       fail bits are kept and read 0 until the next run ends. SRAM contents, rule
       fields, staging registers and the SC table capture registers keep their
       values. APB accesses to core registers complete with ``pslverr``. A core
       access that the reset meets, however short the reset, completes with
       ``pslverr`` and read data 0 and is not carried out after the reset. An access
       still waiting three ``pclk`` cycles after the core entered reset always
       completes so. ``pclk`` registers answer normally.
     - ``in_ready`` rises within four ``clk`` cycles after ``rst_n`` is sampled
       high. Beats are accepted and dropped until one arrives with ``in_sop``, so a
       beat with ``in_sop`` in the first cycle of ``in_ready`` starts a frame.
       Frames bypass until software enables a rule. Core accesses complete with
       ``pslverr`` until ``pclk`` has seen the release, and normally from the first
       access after.
   * - ``presetn``
     - The APB slave, ``IRQ_ENABLE``, ``irq`` and the ``pclk`` side of the bridge
       are reset. ``pready`` is low and ``irq`` is low. The core keeps forwarding
       frames with its configuration and keeps its pending events. A core write cut
       short by the reset is carried out completely or not at all, and which of the
       two is free.
     - ``IRQ_STATUS`` shows the core's pending bits again within four ``pclk`` cycles.
       The APB side leaves reset two ``pclk`` edges after ``presetn`` rises. A
       ``pclk`` register access whose setup phase is sampled in the first cycle after
       that completes without a wait state. One whose setup phase is sampled at the
       first or second edge after ``presetn`` rises completes normally at the fourth
       edge. A first core access waits at least 4 ``pclk`` cycles and until a
       cut-short access has finished in the core, then completes normally.
   * - ``trst_n``
     - The TAP is in Test-Logic-Reset with IDCODE selected and the MBIST command
       is cleared, with ``tck`` running or stopped. A run in progress completes
       and its status is kept.
     - ``tms`` must be high at the first rising edge of ``tck``. The TAP then
       follows ``tms``, so IDCODE can be read at once and the status of the last
       run can be read through MBIST_STATUS.

No port accepts a transfer while the logic behind it is in reset. The
synchronizer delay means that a beat, a PN request or a configuration request
accepted in the two cycles after ``rst_n`` falls is lost in the reset.

13. Requests That Meet
======================

Wherever two requests can meet on one address or resource, the outcome is
listed below, or the statement that their order is free.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Fetches of one SA from several ports in one cycle
     - The bank grants one per cycle, round robin. Each fetch gets its own PN, and
       the PNs are consecutive in grant order. Which port gets which PN is free.
       After the last PN every further fetch returns ``exhausted``.
   * - Back-to-back fetches of one SA
     - Consecutive PNs, one per cycle, without a stall.
   * - Fetches of different SAs in one bank (bank conflict)
     - One grant per cycle, round robin among the four ports and the register
       path. A port that loses waits with its queue head, and its later requests
       wait behind it. Each port's responses stay in request order. The frame's
       latency grows by the wait, and the 18-cycle bound does not apply to it.
   * - Fetches in different banks
     - Served in the same cycle, independently.
   * - Register write of a PN (``PN_HI``) and a fetch of the same SA
     - Ordered by the bank arbiter. A fetch granted before the write returns a PN
       of the old sequence, a fetch granted after returns the written value or its
       successors. No fetch sees one new and one old half. Which fetches fall
       before the write is free.
   * - Register read of a PN (``PN_LO``) and a fetch of the same SA
     - Ordered by the bank arbiter. The read returns the word left by every fetch
       granted before it. The read neither increments nor raises an event.
   * - ``PN_LO`` write and a fetch
     - The staging register alone changes. Fetches are not affected.
   * - ``PN_HI`` write followed by a ``PN_LO`` write
     - The ``PN_HI`` write is acknowledged only when the bank has taken its data,
       so the ``PN_LO`` write changes only the staging of the next commit.
   * - Threshold commit (``THRESH_HI``) and a fetch
     - The fetch is compared with the whole old or the whole new threshold.
       Which is free.
   * - Event and ``EVENT_CLEAR`` of the same bank in one cycle
     - The clear acts first. The new event is then recorded, so pending is set,
       ``EVENT_SA`` holds the new SA and overflow is clear.
   * - Events in several banks in one cycle
     - All are recorded.
   * - SC table lookup and a configuration access to an SC table
     - The lookup goes first. The access waits for a cycle in which no frame loads
       the SRAM address register, and new frames wait meanwhile. A frame looked
       up before the SRAM write sees the old word, a frame looked up after it the
       new word, never a mix of halves.
   * - Rule write and a match
     - The write takes effect at the edge that accepts it. A frame compared in the
       cycle before that edge matches on the old fields, but its SC index is read
       one cycle later and is the written one. A rule rewritten while enabled can
       therefore match frames with some fields old and some new, so software
       clears ``enable`` first, leaving the SC index unchanged.
   * - Counter read and a count in the same cycle
     - The read returns the value before or after the count. Which is free.
   * - ``_LO`` and ``_HI`` halves of every 64-bit value
     - Section 8. A ``_HI`` write commits both halves in one step and a ``_LO``
       read captures both halves in one step.
   * - MBIST start during traffic
     - Frames accepted before ``bist_hold`` rose leave normally with their PNs.
       New frames wait (``in_ready`` low) until the run ends, and are then dropped
       as exhausted until software reloads the SC tables and the PN store. No PN is
       issued twice.
   * - MBIST start and an APB core access
     - An access already in the bridge completes. Later core accesses wait
       (``pready`` low) until the run ends.
   * - MBIST start and a pending SC table access
     - The access completes before the BIST multiplexers switch.
   * - ``rst_n`` during an APB core access
     - The access completes with ``pslverr`` and read data 0, however short the
       reset. A write takes effect at most once. Whether it took effect before
       the reset is free, and it is never carried out after the reset.
   * - ``rst_n`` during an MBIST run
     - The run is aborted, and ``done`` and ``busy`` are cleared. SRAM contents
       are undefined.
   * - ``trst_n`` during an MBIST run
     - The run completes and its status is kept.
