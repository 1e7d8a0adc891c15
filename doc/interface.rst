.. =============================================================================
.. interface.rst          Igualada-FHC ports, formats and registers
.. =============================================================================

=====================================
Igualada-FHC interface specification
=====================================

1 Overview
==========

Igualada-FHC sits between the 100GbE MAC and the beamformer of the radio unit. On the downlink it takes eCPRI
U-plane packets from the MAC receive stream and delivers one decompressed PRB a beat to the beamformer. On the
uplink it takes one PRB a beat from the beamformer, compresses it with block floating point and sends eCPRI
U-plane packets on the MAC transmit stream. Registers are reached over AXI4-Lite.

Every port is synchronous to one of the block's clocks. The block divides `core_clk` by 2 and by 4 and forwards
the divided clocks to the neighbours, so each interface receives its clock from the block.

2 Ports
=======

2.1 Clocks, resets and test
---------------------------

The clock, reset and test ports are listed below.

=================== ===== ===== =====================================================================
Port                Dir   Width Function
=================== ===== ===== =====================================================================
core_clk            in    1     1.125 GHz core clock from the chip PLL
scan_clk            in    1     scan shift clock, 200 MHz, asynchronous to core_clk
core_rst_n          in    1     core reset, active low, asynchronous assertion
half_rst_n          in    1     half_clk domain reset, active low, asynchronous assertion
quarter_rst_n       in    1     quarter_clk domain reset, active low, asynchronous assertion
scan_mode           in    1     1 selects scan_clk on every clock root
scan_en             in    1     1 shifts the scan chains
scan_in             in    16    scan chain inputs
scan_out            out   16    scan chain outputs
fh_clk              out   1     half_clk forwarded to the MAC
axi_aclk            out   1     half_clk forwarded to the AXI4-Lite master
ant_clk             out   1     quarter_clk forwarded to the beamformer
=================== ===== ===== =====================================================================

In functional operation `scan_mode` and `scan_en` are 0. The divided clocks are free running once `core_clk`
runs, through every reset. Their rising edges coincide with a rising edge of `core_clk`, and every rising edge of
`ant_clk` coincides with a rising edge of `fh_clk`. A period of a divided clock is never shorter than 2 (half) or 4
(quarter) core periods.

2.2 MAC receive and transmit
----------------------------

Both MAC streams are valid/ready streams clocked by `fh_clk`, 32 bytes a beat. The receive signals are listed below;
the transmit stream has the same signals with the prefix `fh_tx_` and the directions reversed.

=================== ===== ===== =====================================================================
Port                Dir   Width Function
=================== ===== ===== =====================================================================
fh_rx_data          in    256   frame bytes, byte i in bits 8i+7 to 8i, byte 0 first on the wire
fh_rx_keep          in    32    byte enables, all ones but in the last beat, contiguous from byte 0
fh_rx_last          in    1     last beat of a frame
fh_rx_error         in    1     frame is bad (valid with the last beat only)
fh_rx_valid         in    1     beat present
fh_rx_ready         out   1     beat accepted when valid and ready are both 1 at a rising fh_clk edge
=================== ===== ===== =====================================================================

A frame is the Ethernet frame from the destination address to the end of the eCPRI payload, without the FCS.
Only `fh_rx_keep` of the last beat may be partial, and at least one of its bits is 1. `fh_rx_data`, `fh_rx_keep`,
`fh_rx_last` and `fh_rx_error` are read only in a beat that is accepted.

On transmit, `fh_tx_error` with `fh_tx_last` tells the MAC to discard the frame that the beat ends. The block
never raises `fh_tx_valid` and then lowers it before the beat is accepted, and holds the beat's signals stable
until then.

2.3 Beamformer downlink and uplink
----------------------------------

The beamformer buses carry one PRB a beat, clocked by `ant_clk`. The downlink signals are listed below.

=================== ===== ===== =====================================================================
Port                Dir   Width Function
=================== ===== ===== =====================================================================
ant_dl_data         out   384   12 RE; RE k has I in bits 32k+15 to 32k and Q in 32k+31 to 32k+16
ant_dl_layer        out   5     eAxC index: carrier in bit 4, layer in bits 3 to 0
ant_dl_symbol       out   24    frameId (23:16), subframeId (15:12), slotId (11:6), symbolId (5:0)
ant_dl_prb          out   9     PRB number, 0 to 272
ant_dl_beam         out   15    beam ID from the section table
ant_dl_last         out   1     last PRB of the packet
ant_dl_valid        out   1     PRB present
ant_dl_ready        in    1     PRB accepted when valid and ready are both 1 at a rising ant_clk edge
=================== ===== ===== =====================================================================

The uplink bus `ant_ul_` has `data`, `layer`, `symbol`, `prb`, `last`, `valid` and `ready` with the same meaning and
the directions reversed, and no beam. Each side holds a PRB and its valid until the PRB is accepted. The beamformer
sends one packet at a time and keeps `ant_ul_valid` at 1 from a packet's first PRB to its last, with idle cycles only
between packets. `ant_ul_ready` may fall inside a packet (section 6.3), and at two lanes between PRBs too. A packet
is the PRBs of one eAxC and one symbol up to and including the one with `ant_ul_last`.

2.4 Register access
-------------------

Register access is AXI4-Lite with 16-bit addresses and 32-bit data, clocked by `axi_aclk`. The channels are
`axi_aw` (addr, valid, ready), `axi_w` (data, strb, valid, ready), `axi_b` (resp, valid, ready), `axi_ar` (addr,
valid, ready) and `axi_r` (data, resp, valid, ready). `axi_irq` is a level interrupt on `axi_aclk`. There are no
protection or cache signals. Addresses are byte addresses of 32-bit registers; bits 1 to 0 are ignored. A write
uses `axi_wstrb` per byte, except on section-table words, which are written whole.

3 Downlink frame format
=======================

3.1 Headers
-----------

A downlink frame is an eCPRI IQ data message carrying one O-RAN U-plane packet, without VLAN tag. The block reads
the fields below. Multi-byte fields are big-endian. Every field that the table gives a value must have it, or the
frame is dropped as bad.

====== ====== =============== ============================================================
Byte   Bits   Field           Value or use
====== ====== =============== ============================================================
0-11   all    MAC addresses   not checked
12-13  all    EtherType       0xAEFE
14     7-4    ecpriRevision   1
14     3-0    reserved, C     0
15     all    ecpriMessage    0 (IQ data)
16-17  all    ecpriPayload    bytes from byte 18 to the end of the frame
18-19  15-5   ecpriPcid       0
18-19  4-0    ecpriPcid       eAxC index: carrier in bit 4, layer in bits 3 to 0
20     all    ecpriSeqid      sequence ID, 0 to 255
21     7      E bit           1
21     6-0    subsequence ID  0
22     7      dataDirection   1 (downlink)
22     6-4    payloadVersion  1
22     3-0    filterIndex     0
23     all    frameId         carried to ant_dl_symbol
24-25  all    subframe, slot  subframeId (15:12), slotId (11:6), symbolId (5:0), to ant_dl_symbol
====== ====== =============== ============================================================

The frame must hold exactly 18 + ecpriPayload bytes. Sections follow from byte 26 to the end of the frame.

3.2 Sections
------------

Each section is a 4-byte header followed by its PRBs.

====== ====== =============== ============================================================
Byte   Bits   Field           Use
====== ====== =============== ============================================================
0-1    15-4   sectionId       bits 3 to 0 select the table entry; bits 11 to 4 must be 0
1      3      rb              ignored (every PRB is sent)
1      2      symInc          ignored
1-2    9-0    startPrbu       first PRB, 0 to 272
3      all    numPrbu         PRB count; 0 means 273
====== ====== =============== ============================================================

Compression method, width and beam come from the section table entry at index {layer, sectionId[3:0]} of the
packet's carrier, read when the section header is parsed (section 5.2). The packet carries no udCompHdr.

A PRB is 3W bytes of mantissas for a width W of 1 to 16 (16 is coded as 0 in the table), preceded under block
floating point by one udCompParam byte. The 24 mantissas are I0, Q0, I1, Q1, up to Q11, each W bits, packed
most significant bit first from bit 7 of the PRB's first mantissa byte.

The section is bad, and the whole frame is dropped, if its entry is not valid, its method is reserved, its PRBs lie
outside the entry's PRB range, startPrbu + numPrbu exceeds 273, or it runs past the end of the frame. A frame may
hold at most 32 sections, and the last section must end on the frame's last byte.

3.3 Decompression
-----------------

Each mantissa m is a W-bit two's complement number. The output of each method is given below, with sat16 the
saturation to -32768 and 32767.

========================= =========================================================================
Method (table code)       Output I or Q
========================= =========================================================================
uncompressed (0)          m, with W = 16; the width field is ignored; no udCompParam
block floating point (1)  sat16(m x 2^S), S = udCompParam bits 3 to 0; bits 7 to 4 are ignored
modulation (2)            sat16(floor((2m + csf) x scaler x 2^(4 - W))), scaler and csf from the table
========================= =========================================================================

udCompParam on the downlink carries the shift S, as on the uplink, not the bit count of the peak. For example a PRB
with W = 9, udCompParam 0x07 and a mantissa of 100 gives 100 x 128 = 12,800. Under modulation compression the
scaler is the unsigned 12-bit integer of the table entry. A 2-bit mantissa of -2 with csf 1 and scaler
2048 gives (2 x -2 + 1) x 2048 x 4 = -24,576.

4 Downlink packet order and loss
================================

4.1 Sequence window
-------------------

The block keeps, for each of the 32 eAxCs, the sequence ID that it expects next, and a window of four slots for
that ID and the three after it. The first good packet of an eAxC since core reset, or since the downlink was
enabled, sets its expected ID. Packets are classified when they commit at their last beat, so a bad frame never
moves a window. A frame that waited at its header commits when the block reaches its last beat, which can be later
than the receive port accepted it.

A good packet of an eAxC with expected ID X and sequence ID s, with d = (s - X) mod 256, is handled as follows.

============ ============================================================ =====================
d            Outcome                                                      Counter
============ ============================================================ =====================
0 to 3       stored in slot d; a packet already in slot d makes this one  dl_duplicate
             a duplicate, which is dropped
4 to 127     far: the missing IDs at the bottom of the window are         dl_far, dl_lost
             declared lost one at a time, each advancing X, until the
             packet fits the window; it is then stored as above
128 to 255   dropped as a duplicate if a packet of this eAxC with this ID dl_duplicate
             is still being read out, else dropped as late                dl_late
============ ============================================================ =====================

The packet in slot 0 is readable. Its readout starts when the block takes it into the readout queue, which holds
up to four packets of any eAxCs and hands their sections to the unpack funnel in order. X then advances by one and
the slots move down by one. A packet is being read out from then until the last line of its last section has been
read from the packet buffer, which is before its last PRBs reach the beamformer port. A far packet whose way is held
by a stored packet in slot 0 waits until that packet's readout starts, so a single lost packet never costs a later
one. Meanwhile the block stops the next frame at its header, and the receive port takes up to four more beats
before `fh_rx_ready` falls. Such a wait lasts only while the readout queue is full. An ID declared lost is behind
X, so a packet that arrives with it later is late. After 128 or more consecutive losses on one eAxC every new packet of it looks late until its IDs come
round again, which the block does not detect.
A packet is delivered to the beamformer only in sequence order within its eAxC. Between eAxCs, readable packets are
read out in round-robin order, whole packets at a time, so PRBs of two packets never interleave on `ant_dl_`.

4.2 Buffer space and lost packets
---------------------------------

A frame is checked for space when its headers have been received: it needs ceil(ecpriPayload / 32) + 1 buffer
lines, one of 32 packet entries and 32 section descriptors. While any of these is short, the block stops the frame
at its header, the receive port takes up to four more beats before `fh_rx_ready` falls, and readout goes on. If a
frame is waiting for space, nothing is readable and nothing is being read out, the block declares lost every
missing sequence ID before the oldest stored packet, in the eAxC that owns it, counts each in dl_lost, and so makes
that packet readable. A gap is never declared lost while no frame waits for space, because the missing packet may
still arrive. A frame that `half_rst_n` cuts while it waits for space stops waiting at once. A packet that arrives
after its ID was declared lost is late. Lines, descriptors and packet entries are freed in arrival order, once a
packet and every older packet have been read out or dropped.

Because lines are freed in arrival order, a packet stored behind a gap also holds the lines of every later packet,
read out or not, so the missing packet is reordered only if it arrives before they fill the buffer. At 273-PRB
packets of 9 bits (241 lines) at most two other packets may arrive between the missing packet and its successor.

A frame is dropped whole, as bad, when a header field is wrong, a section is bad, `fh_rx_error` is 1 on its last
beat, or its length disagrees with ecpriPayload. It is then counted in dl_bad and its lines are returned at once.
A frame is also bad when it needs more than 1,024 lines, when its ecpriPayload is below 12 or when it holds no
section. While `dl_enable` is 0 every frame is dropped and counted in dl_bad, the lost-gap rule runs without
waiting for a frame, so stored packets drain, and an eAxC with nothing stored forgets its expected ID, so its next
packet starts a new window. A frame counts as received while disabled when `dl_enable` is 0 at any time from its
header check to its last beat. A packet that committed before `dl_enable` fell is classified against its window
first, and its eAxC forgets its expected ID only after that.

5 Registers
===========

5.1 Register map
----------------

Registers are listed below. Unlisted addresses read 0 and answer SLVERR; writes to them are ignored and answer
SLVERR. Bits that a register does not list read 0, and writes to them are ignored. RO registers ignore writes and
answer OKAY. WC registers are counters of 32 bits that wrap and are cleared by any write, whatever its data and
strobes, and not by a read. An event in the cycle of a clear leaves the counter at 1, and an event in the cycle of a W1C write leaves its IRQ_STATUS
bit set. The block takes one AXI transaction at a time. A write whose address and data have both arrived goes
before a pending read, and a read waits while a write address is held without its data.

=============== ================= ==== ======== =======================================================
Address         Name              Type Reset    Fields
=============== ================= ==== ======== =======================================================
0x0000          ID                RO   46484301 block identifier
0x0004          CONTROL           RW   0        0 dl_enable, 1 ul_enable
0x0008          STATUS            RO   0        0 downlink busy: a frame with granted space is received or
                                                  the packet ring holds a packet (stored, read out or not yet
                                                  freed); 1 uplink busy: an uplink packet is compressed,
                                                  packed, staged or sent; 2 staging holds data
0x000C          IRQ_STATUS        W1C  0        event bits, as the counters from 0x0040 (bit n for 0x0040 + 4n)
0x0010          IRQ_ENABLE        RW   0        one enable for each IRQ_STATUS bit
0x0020          MAC_DST_LO        RW   0        uplink destination address bytes 2 to 5 (31:24 is byte 2)
0x0024          MAC_DST_HI        RW   0        bytes 0 to 1 in bits 15 to 0 (15:8 is byte 0)
0x0028          MAC_SRC_LO        RW   0        uplink source address bytes 2 to 5
0x002C          MAC_SRC_HI        RW   0        bytes 0 to 1
0x0040          DL_PACKETS        WC   0        downlink packets read out whole
0x0044          DL_LATE           WC   0        late packets dropped
0x0048          DL_DUPLICATE      WC   0        duplicate packets dropped
0x004C          DL_FAR            WC   0        packets that arrived beyond the window
0x0050          DL_LOST           WC   0        sequence IDs declared lost
0x0054          DL_BAD            WC   0        frames dropped as bad or disabled
0x0058          DL_RX_CUT         WC   0        frames cut by a half_clk reset
0x005C          DL_PRB_DROPPED    WC   0        PRBs dropped by a quarter_clk reset
0x0060          UL_PACKETS        WC   0        uplink packets sent whole
0x0064          UL_LAYOUT_ERROR   WC   0        uplink packets ended with an error for their PRB count or numbers
0x0068          UL_CUT            WC   0        uplink packets ended with an error by a reset
0x0200 + 8e     UL_LAYOUT0[e]     RW   0        eAxC e: 11:0 sectionId, 25:16 startPrbu
0x0204 + 8e     UL_LAYOUT1[e]     RW   0        eAxC e: 8:0 numPrbu, 15:12 width (0 means 16), 31:24 next seqId (RO)
0x1000 + 8i     SECTION_LO[i]     RW   0        section table word, low half (i = carrier x 256 + index)
0x1004 + 8i     SECTION_HI[i]     RW   0        section table word, high half; a write commits the entry
=============== ================= ==== ======== =======================================================

5.2 Section table
-----------------

Each carrier has a table of 256 entries of 64 bits, indexed by {layer[3:0], sectionId[3:0]}. The fields of an
entry are listed below.

========== ================ ================================================================
Bits       Field            Meaning
========== ================ ================================================================
14:0       beam             beam ID, to ant_dl_beam
23:15      start_prb        first PRB of the permitted range
32:24      prb_count        PRBs in the permitted range
36:33      width            mantissa width W; 0 means 16
38:37      method           0 uncompressed, 1 block floating point, 2 modulation, 3 reserved
39         csf              constellation shift flag (modulation only)
51:40      scaler           modulation scaler, unsigned integer
62:52      reserved         read as written
63         valid            entry in use
========== ================ ================================================================

A write to SECTION_LO goes to a holding register only. A write to SECTION_HI writes {SECTION_HI data, holding
register} to the entry in one memory write, so a lookup sees either the old or the new entry whole, whatever
happens between the two AXI writes. A lookup in the cycle of the commit sees the old entry. A read of either half
reads the entry from the table. Parser lookups have priority, and an AXI access waits for a free cycle. After core
reset both tables are cleared to 0 in 256 core cycles, during which AXI table accesses wait. A table access that has
reached the table completes even if a half reset abandons its AXI transaction.

5.3 Uplink layout
-----------------

The uplink header is built before the PRBs arrive, from the layout of the packet's eAxC. A packet takes the layout
that its eAxC holds when its first PRB is accepted, and a write during a packet applies from the next packet.
numPrbu is 0, 1 to 255 or 273. Other values are not allowed, because the section header carries eight bits. A
width of 1 to 5 or a numPrbu of 0 disables the eAxC: its PRBs are accepted and discarded, and each packet counts in
UL_LAYOUT_ERROR, sends no frame and does not advance next seqId. Next seqId is the sequence ID of the eAxC's next
uplink packet; it starts at 0 after core reset and advances by one for every packet that is started.

6 Uplink frame format and compression
=====================================

6.1 Compression
---------------

Each uplink PRB is compressed with block floating point at the width W of its eAxC. The exponent E is the signed
bit count of the PRB's peak. It is 1 + n, where n is the number of bits up to and including the leading one of
the OR of the 24 values, each XORed with its own sign (n = 0 when that OR is zero). A peak of 4,100 gives E = 14,
a PRB of zeros E = 1 and a peak of -32,768 E = 16. The shift is S = max(0, E - W), so W = 9 and a peak of 4,100
give S = 5 and W = 16 gives S = 0. Each value v gives the mantissa
round(v / 2^S), rounded to nearest with ties away from zero, saturated to W bits. udCompParam carries S in bits
3 to 0, with bits 7 to 4 zero.

6.2 Frame
---------

The block sends one frame for each uplink packet, with the header of section 3.1 and one section. The fields that
differ are listed below.

====== =============== =============================================================
Byte   Field           Value
====== =============== =============================================================
0-5    destination     MAC_DST
6-11   source          MAC_SRC
16-17  ecpriPayload    12 + numPrbu x (3W + 1)
18-19  ecpriPcid       eAxC index
20     ecpriSeqid      next seqId of the eAxC
22     direction, ...  0x10: uplink, payloadVersion 1, filterIndex 0
23-25  frame, symbol   from ant_ul_symbol of the first PRB
26-29  section header  sectionId, rb 0, symInc 0, startPrbu, numPrbu (273 is sent as 0)
====== =============== =============================================================

The PRBs follow in arrival order, each as its udCompParam byte and 24 mantissas packed as in section 3.2.

6.3 Latency and errors
----------------------

With `fh_tx_ready` held at 1, the beat holding the last bit of a PRB is accepted by the MAC at most 26 core cycles
after the core edge on which the PRB is accepted on `ant_ul_`. This holds while the uplink offers no more than one
beat every two core cycles on average, which every packet of 2 PRBs or more does. Back-to-back single-PRB packets
at wide widths offer more (a 1-PRB packet at W = 12 is 3 beats per `ant_clk` cycle against 2 that the MAC takes),
and then beats queue and wait.

A packet whose PRB count or numbers disagree with its layout is ended with a beat carrying `fh_tx_last` and
`fh_tx_error`, and counted in UL_LAYOUT_ERROR. A PRB number must equal startPrbu plus its position in the packet.
When `ant_ul_last` comes early, the beat with the last bits so far ends the frame. When numPrbu PRBs have arrived
without `ant_ul_last`, the last beat is held until the next PRB arrives, which is discarded with every PRB up to
`ant_ul_last`, and the held beat then ends the frame with `fh_tx_error`. A packet whose layout error has been seen
counts in UL_LAYOUT_ERROR even when a reset then cuts it, and counts in UL_CUT only when the reset ends a frame that
was still being sent.

While the MAC holds `fh_tx_ready` low, finished words go into the uplink staging memory, in order. While the staging
memory holds data, `ant_ul_ready` is 0, so it drains. While `ul_enable` is 0, `ant_ul_ready` is 0.

7 Resets
========

7.1 Reset of one domain
-----------------------

Each reset input is asserted asynchronously and released through a synchronizer in its own domain. While the
logic behind a port is in reset, its ready and valid outputs are 0, from the assertion on. What each reset does on
its own is given below.

================ ===============================================================================================
Reset            Effect
================ ===============================================================================================
core_rst_n       Resets the whole block and holds both divided domains in reset. The dividers keep running. The
                 core leaves reset on a core edge on which both divided clocks rise, so after every release the
                 divided clocks keep their phase. After release the first beat on `fh_tx_` is a single beat with
                 `fh_tx_last`, `fh_tx_error`, `fh_tx_keep` = 0x00000001 and data 0, which ends any frame that the
                 MAC still holds open; the MAC discards it when no frame is open.
half_rst_n       Resets the MAC ports and the AXI4-Lite front end. A frame being received is dropped and counted in
                 DL_RX_CUT. An uplink frame counts as open at the MAC once a beat of it has been offered, until
                 its last beat is accepted. For an open frame the block sends, after release and before any other
                 beat, one beat as above, drops the rest of that packet and counts it in UL_CUT. A packet none of
                 whose beats had been offered is sent whole after release. An AXI transaction in progress is
                 abandoned. Configuration and the section table are kept.
quarter_rst_n    Resets the beamformer ports. A downlink PRB held in the port is dropped and counted in
                 DL_PRB_DROPPED; the rest of its packet follows after release. An uplink packet in progress is
                 ended with `fh_tx_error` and counted in UL_CUT.
================ ===============================================================================================

The assertion reaches the port registers at a time that no timing check bounds, so a transfer on the edge
around it may be seen by the block and not by the neighbour. The block therefore counts a transfer that it sends
on `fh_tx_` or `ant_dl_` and records on the edge at which it first samples the reset asserted, or on the edge
before, as not taken. At `fh_rx_` and `ant_ul_` a beat or PRB taken on those edges counts as taken, so a frame or
packet whose last beat or PRB came then is received whole. A last beat on `fh_tx_` so recorded leaves its frame
open, so its packet counts in UL_PACKETS and in UL_CUT; if a beat of the next frame was offered as well, that
packet is dropped and counts in UL_CUT too, and one terminator ends both. A terminator so recorded is sent again
after release, which the MAC discards when no frame is open. A PRB on `ant_dl_` so recorded is counted in
DL_PRB_DROPPED as well, though the beamformer may have taken it.

7.2 First access after release
------------------------------

A port accepts a transfer from the first rising edge of its clock on which its ready is 1. After `half_rst_n` or
`quarter_rst_n` is released alone, the port's ready rises within eight of its own clock cycles when the core has
space. After `core_rst_n` is released, the first AXI access may be made once `axi_awready` or `axi_arready` is 1.
