Interface
=========

The splitter has three external interfaces: four receive links from the
burst-receiver ASICs, one transmit link to the MAC processor and a QSPI host
port onto the register bus. This document defines what is seen at each of
them. The reference model and the RTL are both written from it, and a
testbench can be written from it alone.

Byte and bit conventions
------------------------

Every link carries a byte stream. A link word holds consecutive stream bytes,
the lowest-numbered byte in the least significant bits, and every pair
carries one nibble of each word. Each nibble is sent least significant bit
first. Multi-byte fields of the link formats are big-endian unless a field
says otherwise.

Receive link
------------

Each receive link has four data pairs and a forwarded clock. The ASIC
forwards its 300 MHz clock centred in the data eye, and the data toggles at
600 Mb/s a pair. One link word is 16 bits, four from each pair, and the
receiver delivers one word per 150 MHz cycle.

.. table:: Receive word layout

   ========== ============ ===============================
   Pair       Word bits    Stream byte
   ========== ============ ===============================
   0          3:0          byte 0, low nibble
   1          7:4          byte 0, high nibble
   2          11:8         byte 1, low nibble
   3          15:12        byte 1, high nibble
   ========== ============ ===============================

Link n uses ``rx_clk[n]`` and ``rx_data[4n+3:4n]``.

Idle and training words
~~~~~~~~~~~~~~~~~~~~~~~

Between segments the ASIC sends training blocks. A block is fifteen idle
words (0xEEEE) followed by one marker word (0x1111). Blocks are sent back to
back whenever there is no segment to send. A segment may start after any word
of a block. The first word after a segment starts a new block.

The receiver finds bit alignment on each pair from the idle nibble, because
0xE sent least significant bit first has a different value at each of the
four bit offsets. It then finds word alignment and deskews the pairs by
lining up the marker nibbles. Each pair can be delayed by 0 to 3 words
relative to the others, so the deskew range is 3 words (12 bit times, 20 ns).
The receiver declares the link aligned after four consecutive complete
blocks in which every pair agrees, which is a clean training interval of 64
words.

Segments
~~~~~~~~

A segment carries bytes of one channel from one burst. It starts on a word
boundary and is a whole number of words.

.. table:: Segment layout

   ============= ======= ====================================================
   Field         Bytes   Content
   ============= ======= ====================================================
   sync          2       0xB8, 0x47 (word 0x47B8)
   header        6       see the header table
   payload       L       6 to 256 bytes of the channel's byte stream
   pad           0 or 1  one 0x00 byte when L is odd
   payload CRC   2       CRC-16 of the payload bytes, high byte first
   ============= ======= ====================================================

.. table:: Segment header

   ====== ====== ==========================================================
   Byte   Bits   Field
   ====== ====== ==========================================================
   0      7      start of burst (SOB)
   0      6      end of burst (EOB)
   0      5:3    reserved, zero
   0      2:0    channel within the link
   1      7:6    reserved, zero
   1-2    13:0   grant SID (byte 1 bits 5:0 are SID bits 13:8)
   3      7:0    sequence number, per channel, incremented by one per segment
   4      7:0    payload length L minus one (5 to 255)
   5      7:0    header CRC-8 over bytes 0 to 4
   ====== ====== ==========================================================

The header CRC is CRC-8 with polynomial x^8 + x^2 + x + 1 (0x07), initial
value 0xFF, no reflection and no final inversion. The payload CRC is CRC-16
with polynomial x^16 + x^12 + x^5 + 1 (0x1021), initial value 0xFFFF, no
reflection and no final inversion, over the L payload bytes only. A minimum
segment is eight words (16 bytes) and a maximum one is 133 words.

The channel number of the image is ``8 * link + channel``, 0 to 31.

Segments of one channel follow each other in the channel's stream. A burst
starts on a frame boundary in its first segment (SOB set) and ends in a
segment with EOB set. A segment with both flags carries a whole burst.

Receiver behaviour
~~~~~~~~~~~~~~~~~~

The receiver looks for the sync word at every word boundary outside a
segment. Idle and marker words are skipped there. Any other word is an
unexpected word and is counted as a sync error.

.. table:: Receive errors

   ========================= ================================================
   Condition                 Action
   ========================= ================================================
   unexpected word           sync error counted, scanning continues
   header CRC fails, a       header error counted, the segment is dropped and
   reserved bit set or L<6   scanning resumes at the word after the header
   payload CRC fails         payload error counted, the segment is dropped
   sequence gap in a channel gap counted, the channel's partial frame is
                             flushed (see `Walk rules`_)
   160 words without idle,   alignment lost: the link is cut
   marker or sync outside
   a segment
   header and payload CRC    the link is cut after the segment that reaches
   errors reach the limit    the limit (CRC_ERROR_LIMIT, default 8). The
                             count is cleared by 64 consecutive good
                             segments. A limit written at or below the
                             running count cuts the link at the next header
                             or payload error.
   forwarded clock stops     the link is cut when the core has seen no
   toggling                  receive clock activity for 64 core cycles
   ========================= ================================================

The 160-word window is longer than the largest segment, so the payload of a
segment whose header was damaged never cuts the link by itself.

When staging has no free pages, the segment FIFO absorbs the wait. A segment
that arrives while the FIFO has fewer than 40 free entries is dropped whole
and counted (link counter 8), and its channel sees a sequence gap at its next
committed segment.

A segment is committed when its last word has passed the payload CRC check
and has crossed into the core clock domain. When a link is cut, every segment
before the cut point is committed and processed as usual, and nothing after
it is used. The cut point is fixed by the stream at the pins:

* for alignment loss, after the last segment that ended before the 160th
  unexpected word;
* for the CRC limit, after the segment whose error reached the limit;
* for a stopped clock, after the last segment whose final word was followed
  by at least 32 more words (64 forwarded clock cycles). A segment that ends
  less than 32 words before the clock stops may or may not be committed, and
  the reference model does not predict that window.

A cut link's partial frames are flushed and counted. The link rejoins without
any reset outside its own clock domain once its clock has returned and it has
seen a clean training interval. Each of its channels then resumes at its next
start of burst.

SID drop filter
---------------

The host can drop every burst of chosen grant SIDs before the splitter
stores or walks it. Each link has a table of 16,384 drop bits, one for each
grant SID, which applies to all eight channels of the link. The host writes
and reads it through the link's window in the register map
(FILTER_TABLE). A set bit drops the SID. A core reset clears every table,
so after a reset every SID passes. A link cut and a LINK_ENABLE clear leave
the table as it is.

The decision is taken once per burst, from the segment headers that reach
staging. These are the headers that passed their CRC, of segments that found
room in the segment FIFO and came before any cut point, whether or not
their payload passes. A segment with SOB set takes the drop bit of its own
grant SID, and every later segment of its channel follows that decision up
to and including the segment with EOB set, whatever grant SID it carries. A
segment that finds no open burst on its channel is judged by its own grant
SID. A channel has no open burst after a segment with EOB set, after a core
reset and after a link cut, and a segment whose sequence number shows a gap
never continues a burst. A gap is a sequence number other than the one after
the channel's last committed segment. No number is expected after a core
reset or a cut, and while none is expected no burst is continued, so a
burst whose end and the next burst's start were both lost is not carried
into the next burst. The rest of a dropped burst is therefore dropped even when
its first segment was lost, and a burst is never split between dropped and
passed segments unless a gap splits it.

A dropped segment is checked like any other segment (header CRC, payload
CRC and length) and is committed when it passes, but none of its bytes is
stored or walked. It takes no stream positions, and no frame, request or
frame outcome comes from it. Its sequence number still updates the channel's expected number, so a
dropped burst leaves no gap, and a real gap inside or after a dropped burst
is still counted. A gap found at a dropped segment flushes and counts the
channel's open frame at once, as walk rule 7 does, and the channel then
waits for its next start of burst. A dropped segment that fails its payload
CRC is counted as a payload error only, leaves the expected number as it
was, and the next committed segment of its channel sees the gap.

Frames and requests inside a dropped burst are dropped with it and appear in
no frame counter, including the disabled drops of walk rule 10. A dropped
burst takes no staging space, lane cycles or transmit words, so the request
latency of other SIDs is unchanged. A frame left open by a passed burst that
ended without an EOB segment and without a gap is not flushed by a dropped
burst that follows. It stays open until the channel's next passed start of
burst (walk rule 8), its next gap or a cut.

A window write changes the drop bits of SIDs 32w to 32w+15 at one core
clock edge and those of SIDs 32w+16 to 32w+31 at the next. The header of a
segment looks up its SID at one edge and sees every write made at that edge
or earlier, including a write to the same SIDs at the same edge. Because the
decision is taken at the start of a burst, a write takes effect for each
channel at its next start of burst, or at its next segment that finds no
open burst. A write replaces all 32 bits of its word. A read returns the 32
bits as they stand in the table, which is the last value written to the
word, or zero if none was written since the last core reset. Window reads
and writes never wait for segment traffic and never delay it.

Filter drops are not errors. A dropped segment is counted in its channel's
filter counters and never causes an error capture, and no capture carries
the SID or stream position of a dropped segment. A gap found at a dropped
segment is a link error (code 0x23) like any other gap, and a frame that it
flushes is a partial frame (code 0x16) with the SID and stream position of
that frame. A segment dropped at a full segment FIFO is a link error with
code 0x28.

Accepted MAC framing
--------------------

Each channel's byte stream contains DOCSIS MAC frames. Every MAC header
begins with FC, MAC_PARM and a two-byte LEN (or SID) field. FC holds FC_TYPE
(bits 7:6), FC_PARM (bits 5:1) and EHDR_ON (bit 0). When EHDR_ON is set,
MAC_PARM is the extended header length ELEN, the extended header follows the
LEN field and the HCS follows the extended header.

.. table:: Accepted frame types

   ==================== ======= ============= =============================
   Type                 FC      Frame length  Handling
   ==================== ======= ============= =============================
   packet PDU           0x00,   6 + LEN       delivered as a data record
                        0x01
   request frame        0xC4    6             delivered as a request
   queue-depth request  0xC8    7             delivered as a request
   concatenation header 0xF8    6             stepped into, not delivered
   ==================== ======= ============= =============================

Every other FC value is outside the subset. Such a frame is stepped over by
6 + LEN when its HCS passes (unless walk rule 3 ends the burst), and is
dropped and counted as unsupported. This
covers ATM cells, reserved PDU types, the timing, management, fragmentation
and every other MAC-specific header. A request frame, a queue-depth request
or a concatenation header with EHDR_ON set is unsupported and its length
cannot be trusted, so it is handled like an HCS failure.

MAC management messages are left out of the subset because a management
message can be shorter than 64 bytes. Records start on a transmit word
boundary, and frames that short would not fit the transmit link at the full
input rate (see `Transmit link capacity`_).

.. table:: Header fields used

   ==================== ===================================================
   Type                 Fields
   ==================== ===================================================
   packet PDU           MAC_PARM is ELEN, LEN is ELEN plus the PDU length,
                        HCS at bytes 4 + ELEN and 5 + ELEN. With EHDR_ON
                        clear, MAC_PARM is ignored and ELEN is 0.
   request frame        MAC_PARM is the number of mini-slots requested,
                        bytes 2-3 are the SID, HCS at bytes 4-5
   queue-depth request  bytes 1-2 are the bytes requested, bytes 3-4 the
                        SID, HCS at bytes 5-6
   concatenation header MAC_PARM is the frame count and LEN the length of
                        the concatenated frames, HCS at bytes 4-5. Neither
                        is checked.
   ==================== ===================================================

SIDs are 14 bits. The upper two bits of a two-byte SID field are ignored.

Check sequences
~~~~~~~~~~~~~~~

The HCS is CRC-CCITT as used by X.25. It is computed with the reflected
polynomial 0x8408, initial value 0xFFFF and final inversion over every header
byte before it, and is sent low byte first. A header passes when the
uninverted register, run over the header including its HCS, equals 0xF0B8.

The PDU of a packet PDU frame is an Ethernet frame with its FCS. The FCS is
the IEEE 802.3 CRC-32 (reflected polynomial 0xEDB88320, initial value
0xFFFFFFFF, final inversion) sent low byte first. A PDU passes when the
uninverted register, run over the PDU including its FCS, equals 0xDEBB20E3.

Walk rules
~~~~~~~~~~

A channel's walk starts at the first payload byte of a segment with SOB set.
The first frame begins there and every later frame begins where the previous
one ends.

1. The header of every frame is checked before its length is used.
2. When an HCS fails, the frame is dropped and counted, and the rest of the
   burst is discarded. The walk resumes at the next start of burst. No frame
   or request after a failed HCS in the same burst is ever delivered, because
   its position came from an untrusted length.
3. A frame whose LEN exceeds 1,762 (ELEN 240 plus a 1,522-byte PDU), or
   whose extended header runs past its own end (EHDR_ON set and MAC_PARM
   above LEN), is handled like an HCS failure once its HCS has passed,
   because the walk cannot step over it. It is counted as a length error
   when it is a packet PDU and as unsupported otherwise. A piggybacked
   request in its extended header is still delivered.
4. A packet PDU with a good HCS is dropped and counted as a length error when
   ELEN exceeds 240, or when its PDU length (LEN minus ELEN) is outside 64
   to 1,522 bytes. The walk steps over it.
5. A packet PDU whose CRC-32 fails is dropped and counted. Its header was
   good, so the walk continues after it.
6. A segment with EOB set ends the burst. A frame still open at its end is
   flushed and counted as a partial frame.
7. A sequence gap flushes the channel's partial frame and counts it. When the
   segment after the gap has SOB set, the walk restarts at its first byte,
   and otherwise the channel waits for the next start of burst.
8. A segment with SOB set that arrives while a frame is open flushes that
   frame and counts it, and the walk restarts at the segment's first byte.
9. A cut link flushes and counts every open frame of its eight channels.
10. A channel disabled in the channel table has its frames walked and checked
    as usual, but nothing of it is delivered. Its data frames and requests
    are counted as disabled drops.

A piggybacked request is the first element of a packet PDU's extended header
when that element has EH_TYPE 1 and EH_LEN 3 (byte 4 of the frame is 0x13).
Byte 5 is the number of mini-slots and bytes 6-7 the SID. A request element
in any later position is not extracted. The request is delivered as soon as
the frame's HCS passes, whatever happens to the PDU afterwards.

Transmit link
-------------

The transmit link has eighteen data pairs, a frame strobe pair and a
forwarded clock pair. It carries one 72-bit word and one 4-bit strobe code
per 150 MHz cycle (1.35 GB/s).

.. table:: Transmit word layout

   ================ ============ ==========================================
   Pair             Word bits    Side
   ================ ============ ==========================================
   tx_data[p], p<15 4p+3:4p      right (banks 2 and 3)
   tx_data[p], p≥15 4p+3:4p      left, own PLL and FIFO
   tx_strobe        strobe 3:0   right
   tx_clk           clock        right, pattern 1010 through the same
                                 output gearing as the data
   ================ ============ ==========================================

Word byte k is word bits 8k+7:8k, and byte 0 comes first in a record. The
forwarded clock is edge-aligned with the data, so the MAC processor places
its own sampling point.

.. table:: Strobe codes

   ====== ===============================================================
   Code   Word
   ====== ===============================================================
   0x0    idle, all data bits zero
   0x1    first word of a data record
   0x2    middle word of a data record
   0x3    last word of a data record, zero-padded after the record's end
   0x4    request word with two requests
   0x5    request word with one request in slot 0, slot 1 zero
   0xE    training word (all pairs and the strobe show nibble 0xE)
   0x1    training marker (all pairs and the strobe show nibble 0x1)
   ====== ===============================================================

Training
~~~~~~~~

The transmit link sends training after every reset of a transmit clock
domain, after every reset of either word FIFO (which includes a core reset)
and when TX_CONTROL requests it. Training is 64 blocks of sixteen words, 15
training words then one marker, on every pair including the strobe. The
training words are written through both word FIFOs like any other word, so
the MAC processor measures the actual word offset between the right and the
left pairs. At least 16 idle words follow the last block before the first
record. A record that was in flight when a transmit reset or a word FIFO
reset occurred is discarded and counted. The MAC processor discards any
record not completed before training starts, and the last four words
before the forwarded clock stops, because the left and right pairs stop on
different words. These are the last four complete words after deskew, of
any kind, and training always follows such a stop. A training run requested through TX_CONTROL starts after
the record in flight, so it loses nothing. Requests wait during training
(6.9 µs), so the latency limit cannot hold across a transmit reset.

Outside training the MAC processor sees only codes 0x0 to 0x5, so code 0xE
tells it that training has restarted.

Data records
~~~~~~~~~~~~

A data record carries one delivered packet PDU frame. It starts on a word
boundary with a six-byte tag that replaces the frame's MAC header, followed
by the extended header and the PDU. The record is therefore exactly as long
as the frame (6 + LEN bytes). The last word is padded with zero bytes.

.. table:: Tag

   ====== ====== ============================================================
   Byte   Bits   Field
   ====== ====== ============================================================
   0      7:6    zero
   0      5      EHDR_ON
   0      4:0    channel (8 * link + channel)
   1-2    13:0   grant SID of the segment holding the frame's FC byte
   3-4    10:0   LEN from the MAC header
   5      7:0    ELEN (zero when EHDR_ON is clear)
   ====== ====== ============================================================

Request records
~~~~~~~~~~~~~~~

A request word holds two 36-bit request slots, slot 0 in word bits 35:0 and
slot 1 in bits 71:36.

.. table:: Request slot

   ====== ============================================================
   Bits   Field
   ====== ============================================================
   13:0   SID
   29:14  amount: mini-slots (request frame, piggybacked request) or
          bytes requested (queue-depth request)
   30     kind: 0 mini-slots, 1 bytes
   35:31  channel (8 * link + channel)
   ====== ============================================================

Request words may appear between any two words, including inside a data
record. The MAC processor sets the request aside and continues the
interrupted record with the next data word. Idle words can also appear
inside a record, when its aligner's FIFO runs low while the word FIFOs are
nearly empty, and are skipped the same way. A request waits at most 16 core
cycles for a second one to share its word, unless the word FIFOs are low.

Ordering
~~~~~~~~

* Data records of one channel leave in the order their frames arrived.
* Requests of one channel leave in the order they arrived.
* A request may overtake any data record, including one of its own channel.
* The order between channels is free.

Transmit link capacity
~~~~~~~~~~~~~~~~~~~~~~

The input carries at most 1.2 GB/s of link bytes. Each segment has 10 bytes
of sync, header and CRC and at most one pad byte, so frame bytes are at most
256/266 of that, 1,155 MB/s, at the largest segment. The tag replaces the MAC
header byte for byte, so a data record of a frame of F bytes takes
ceil(F/9) words. A request takes half a word.

.. table:: Worst accepted mixes

   ======================================= ========= ============ ===========
   Mix                                     Frame     Words per    Link load
                                           bytes F   frame
   ======================================= ========= ============ ===========
   back-to-back request frames             6         0.5          96 Mword/s
   back-to-back queue-depth requests       7         0.5          83 Mword/s
   minimum PDU, no extended header         70        8            132 Mword/s
   minimum PDU with the worst round-up     73        9            142 Mword/s
   piggybacked request, minimum PDU        74        9 + 0.5      148 Mword/s
   maximum extended header, minimum PDU    310       35           130 Mword/s
   minimum segments (6-byte payload)       any       as above     at most
                                                                  58 Mword/s
   ======================================= ========= ============ ===========

Link load is (1,155 MB/s / F) x words per frame, against 150 Mword/s. The
worst case, 74-byte frames each carrying a piggybacked request, needs 148.3
Mword/s (1,334 MB/s), which fits with 1.1% to spare. With minimum segments
the frame bytes are at most 6/16 of the link bytes, 450 MB/s. The training
and idle words are sent only when no record is waiting, so they take no
capacity at the full rate.

Each aligner's records need at most half of the link (667 MB/s per lane in
the worst mix), so the merge's round-robin between the two aligners never
starves either of them for long.

Request latency
~~~~~~~~~~~~~~~

A request must reach the MAC processor within 3 µs of its last byte at the
receive pins.

.. table:: Request latency budget

   ====================================================== ============
   Term                                                   Worst
   ====================================================== ============
   rest of the segment after the request, with CRC        0.89 µs
   (133 words at 150 MHz)
   receive gearing, deskew, deframer input and FIFO       0.10 µs
   crossing
   staging write and commit, with the filter lookup       0.06 µs
   lane queue: the other link's segment and this one      0.37 µs
   (two 17-beat segments at 93.75 MHz, plus arbitration)
   lane walk pipeline to the request descriptor           0.22 µs
   (20 cycles measured by the lane testbench)
   merge request queue and word packing (a lone           0.20 µs
   request waits up to 16 cycles for a partner)
   word FIFO below its watermark (64 words)               0.43 µs
   word FIFO crossing and transmit gearing                0.05 µs
   total                                                  2.32 µs
   margin                                                 0.68 µs
   ====================================================== ============

A request word may interrupt a data record, so no record in flight adds to
this budget. The figures other than the FIFO and segment terms are design
estimates until the testbench measures them. The drop filter holds each
segment header in staging for one more core cycle while its SID is looked
up, and the staging term includes that cycle.

Requests wait while the transmit link trains, and the backlog of that pause
delays the requests that come after it. The worst backlog comes from
back-to-back request frames at the full rate, 192.5 million requests a
second (1,155 MB/s of 6-byte frames). The 6.93 µs pause leaves up to 1,334
requests queued. They leave two to a word at 300 million a second while new
ones keep arriving, so the backlog shrinks by 107.5 million a second. The
3 µs limit holds again once the backlog fits in the budget's 0.68 µs margin
(204 requests), which is 10.5 µs after training ends. Before then a
request can exceed 3 µs by the time the rest of the backlog takes to leave.

The budget holds for every request the walk can deliver, because a header
is judged by its own HCS and nothing walked after it waits for a later check.
That is the reason for the second half of walk rule 3. When ELEN exceeds LEN
the HCS lies beyond 6 + LEN, up to 255 bytes on and possibly in a later
segment of the channel, which can arrive any time later. A request that LEN
placed inside the extended header could then be trusted only after that
HCS, with no bound on its latency, so the burst ends there instead.

Host port
---------

The QSPI port is a slave in SPI mode 0 with four data lines (``qspi_io``).
SCK must not exceed 15.6 MHz (core clock divided by six), because the pins
are sampled in the core clock domain. Every phase carries four bits per SCK
cycle, most significant nibble first.

.. table:: QSPI transaction

   ============ ============= ==============================================
   Phase        SCK cycles    Content
   ============ ============= ==============================================
   command      2             0x02 write, 0x0B read
   address      4             16-bit word address
   write data   8 per word    32-bit data, address incremented per word
   read dummy   4             host releases qspi_io
   read data    8 per word    32-bit data, address incremented per word
   ============ ============= ==============================================

A transaction ends when ``qspi_cs_n`` is deasserted. The host drives
``qspi_io`` during command, address and write data. The port drives it only
during read data, changing each nibble within 60 ns of the SCK rising edge
that ends the previous nibble, and the host samples on the next rising edge.
The port releases ``qspi_io`` within 11 ns of ``qspi_cs_n`` rising at the
pins and does not drive it again before the read data of the next
transaction, so the lines are free before the next transaction can begin.
An unknown command is ignored until ``qspi_cs_n`` rises. A write that ends
before its eighth data nibble is discarded.

Each word is one Wishbone cycle on a 32-bit bus. A write is issued after its
last nibble and a read after the address (or the previous word) is complete.
A transaction that starts while the core clock domain is in reset is ignored
to its end, and ``qspi_io`` is not driven. A transaction whose ``qspi_cs_n``
falls in the first core cycle after reset is released is accepted in full.
The core reset includes the sweep that clears the filter tables, so it ends
about 11 µs after the board reset and the core PLL lock have released it
(the specification's reset table gives its length).

Register map
~~~~~~~~~~~~

Addresses are word addresses. Reserved addresses read as zero and ignore
writes. TX_CONTROL and ERROR_CAPTURE_CONTROL read as zero. VERSION holds the release, 0x00020000 (2.0) for the release with the
drop filter and 0x00010000 for release 1.0. The major number changed
because the core reset became longer, so a host that starts a transaction
as early as it could under release 1.0 can find it ignored.

.. table:: Control and status registers

   ============== ===================== ====== =========== ==========================
   Address        Name                  Access Reset       Content
   ============== ===================== ====== =========== ==========================
   0x0000         ID                    RO     0x53504C54  identification
   0x0001         VERSION               RO     0x00020000  release, major in bits
                                                           31:16, minor in 15:0
   0x0002         LINK_ENABLE           RW     0x0000000F  bit n enables link n
   0x0003         LINK_STATUS           RO     0           bits 3:0 link up, 7:4
                                                           aligned, 11:8 clock
                                                           present
   0x0004         TX_CONTROL            W      0           write 1 to bit 0 to start
                                                           training
   0x0005         TX_STATUS             RO     0           bit 0 trained, bit 1
                                                           training, bit 2 right PLL
                                                           locked, bit 3 left PLL
                                                           locked
   0x0006         CRC_ERROR_LIMIT       RW     0x00000008  bits 7:0, zero disables
                                                           the CRC cut
   0x0007         ERROR_CAPTURE_CONTROL W      0           write 1 to bit 0 to re-arm
   0x0008         ERROR_CAPTURE_0       RO     0           bit 31 valid, bits 7:0
                                                           error code
   0x0009         ERROR_CAPTURE_1       RO     0           bits 4:0 channel, bits
                                                           29:16 SID
   0x000A         ERROR_CAPTURE_2       RO     0           bits 14:0 stream position
   0x0010+n       STAGING_PEAK[n]       RO     0           peak staging occupancy of
                                                           link n in bytes, cleared
                                                           by a write
   0x0100+c       CHANNEL_TABLE[c]      RW     0x00000001  bit 0 enables channel c
   0x1000+512n+w  FILTER_TABLE[n][w]    RW     0           drop bits of SIDs 32w to
                                                           32w+31 of link n, SID
                                                           32w+b in bit b
   ============== ===================== ====== =========== ==========================

The four status pins show the same state without a host access.

.. table:: Status pins

   ========= ==========================================================
   Pin       High while
   ========= ==========================================================
   status[0] the core is out of reset
   status[1] the transmit link is trained
   status[2] all four receive links are up
   status[3] the error capture holds a valid error
   ========= ==========================================================

Counters
~~~~~~~~

Every counter is 32 bits, read-only, cleared by a core reset and wraps at
2^32. Reading never clears a counter. A read that meets an increment returns
the value from before or after it, never a mixture.

.. table:: Link counters, at 0x0200 + 16n + index for link n

   ===== =====================================================================
   Index Counter
   ===== =====================================================================
   0     segments committed, including segments dropped by the filter
   1     header errors
   2     payload CRC errors
   3     sequence gaps, including gaps found at dropped segments
   4     sync errors (unexpected words)
   5     link cuts
   6     segments whose header waited at staging for free pages, each
         counted once however long it waits
   7     FIFO entries discarded by a reset
   8     segments dropped at a full segment FIFO
   ===== =====================================================================

.. table:: Channel counters, at 0x0400 + 8c + index for channel c

   ===== =====================================================================
   Index Counter
   ===== =====================================================================
   0     data frames delivered
   1     requests delivered (request, queue-depth and piggybacked)
   2     HCS errors
   3     CRC-32 errors
   4     unsupported frames
   5     length errors
   6     partial frames flushed
   7     disabled drops
   ===== =====================================================================

.. table:: Channel filter counters, at 0x0500 + 2c + index for channel c

   ===== =====================================================================
   Index Counter
   ===== =====================================================================
   0     segments dropped by the filter
   1     payload bytes of segments dropped by the filter
   ===== =====================================================================

.. table:: Transmit counters, at 0x0300 + index

   ===== =====================================================================
   Index Counter
   ===== =====================================================================
   0     training runs
   1     words discarded by a transmit or FIFO reset
   2     data records sent
   3     request words sent
   ===== =====================================================================

Every index of the channel counter block is in use, so the two filter
counters of each channel have a block of their own. A segment dropped by
the filter adds one to its channel's filter counter 0
and its payload length L (6 to 256, no pad) to counter 1 when its END has
passed the payload CRC and length checks, at the same time as it adds one
to link counter 0. A dropped segment that fails a check, or that is lost at
a cut, adds nothing to either. Link counter 8 adds one for each segment
whose header passed its CRC and which the receiver passed over whole
because the segment FIFO had fewer than 40 free entries. Link counters 1,
2, 4, 5 and 8 never wait for room in the segment FIFO, so each count is
made within its decision window however full the FIFO is, and a later cut
of the link loses none of them.

Error capture
~~~~~~~~~~~~~

The error capture holds the first error that the device decides after the
capture was armed, and keeps it until the next arm. An error is an increment
of a channel counter with index 2 to 7 or of a link counter with index 1 to
8. Its code is the channel counter index plus 0x10 or the link counter index
plus 0x20, and its channel field is 8 x link + channel for a channel error
and 8 x link for a link error. Transmit counters are not captured.

For a channel error the SID is the one the frame's record would carry, the
grant SID of the segment holding its FC byte, and the stream position is
that of its FC byte. For a partial frame they belong to the frame that was
cut, and for a disabled drop of a piggybacked request to the PDU that carries
it. The stream position counts the payload bytes of every segment the
channel has committed since the last core reset, modulo 32 KB, so a dropped
segment takes no positions and a link flush does not restart the count. For
a link error both fields are zero. A capture that is not valid reads zero in
every field.

A core reset arms the capture, and so does a write of 1 to bit 0 of
ERROR_CAPTURE_CONTROL (a re-arm). A re-arm takes effect in the core cycle in
which its write is issued on the register bus. It clears the valid bit and
every field, and an error decided in that cycle or later is captured.

Every error has a deciding word at the receive pins. The device decides the
error, counts it and offers it to the capture after the end of that word and
within 12 µs of it. This span is the error's decision window. An error
that staging or a lane decides, which is every error but those of link
counters 1, 2, 4, 5 and 8, is decided behind the segments ahead of it, so
while they wait in the segment FIFO for staging it can come later than 12 µs
after its deciding word; none is lost. Two errors whose windows overlap can
be decided in either order, even when they belong to one link or one
channel.

.. list-table:: Deciding word of each error
   :header-rows: 1
   :widths: 40 60

   * - Error
     - Deciding word
   * - HCS error, CRC-32 error, unsupported frame, length error, disabled
       drop
     - the last word of the segment whose bytes decide it
   * - partial frame at an end of burst, a gap or a start of burst
     - the last word of that segment
   * - link cut, partial frame flushed by a cut, FIFO entries discarded by a
       cut
     - the word at which the link is cut: the first stopped clock cycle, the
       160th unexpected word, the end of the header or segment that reaches
       the CRC error limit, or the word at the pins when a LINK_ENABLE write
       that clears the link is issued
   * - header error
     - the last header word
   * - payload CRC error, sequence gap, segment held for lack of staging
       space
     - the last word of the segment
   * - sync error
     - the unexpected word
   * - segment passed over at a full segment FIFO
     - the last header word

After an arm the capture holds one of the following values, and which of
them is not defined.

* An error whose window opens no later than the window of the first error
  that is certain to be decided after the arm closes. That first error is
  one of them.
* After a re-arm, an error whose window contains the cycle in which the
  re-arm takes effect, because it can be decided on either side of it.
* No error, when no error is certain to be decided after the arm.

Errors with the same code, channel, SID and position give one value. Cuts
and core resets narrow the set as follows.

* A link cut is counted before the FIFO entries that it discards, so a
  discard never comes ahead of its own cut. The entries are counted once the
  segments committed before the cut have been passed on, within the cut's
  window. The segment FIFO may hold no entry at the cut, in which case
  nothing is counted, so a discard is never certain.
* A core reset loses everything the device holds. It counts no cut and no
  discard, because it clears the counters, and no error whose deciding word
  arrived before the reset began is captured after it. A link counts nothing
  until it has rejoined after the reset, so no error falls on either side of
  a core reset.

Where requests meet
~~~~~~~~~~~~~~~~~~~

.. table:: Outcomes of concurrent events

   ============================================ ==============================
   Event                                        Outcome
   ============================================ ==============================
   a counter read while it increments           value before or after
   a channel-table write while the channel      applies from the channel's
   carries traffic                              next segment taken by its lane
   a request and a data word at the merge       a request queued when the
                                                merge decides goes first; one
                                                that arrives in that cycle can
                                                follow one record entry (two
                                                words)
   requests of two lanes in the same cycle      lane 0 first, then lane 1
   records of two aligners                      round robin per record
   a link cut while its frames are in flight    frames completed before the
                                                cut point are delivered, open
                                                frames are flushed and counted
   a LINK_ENABLE clear                          the link is cut as for a lost
                                                clock at that cycle
   a clock stop or LINK_ENABLE clear on a link  no cut is counted
   that is already down
   a register access in the first cycle after   accepted, registers hold
   a core reset                                 their reset values, except
                                                LINK_STATUS and TX_STATUS,
                                                which show the live link and
                                                transmit state
   errors whose decision windows overlap        either can be captured
                                                (`Error capture`_)
   an error in the cycle a re-arm takes effect  captured
   TX_CONTROL written during training           training restarts
   a TX_STATUS read while training starts or    the state before or after,
   ends, or while a transmit reset begins       and bits 0 and 1 are never
                                                set together
   ============================================ ==============================

.. table:: Outcomes of concurrent events at the drop filter

   ========================================== ==========================================
   Event                                      Outcome
   ========================================== ==========================================
   a window write while a burst of one of     the open burst keeps its decision, and
   its SIDs is open                           each channel takes the new bit at its next
                                              start of burst or its next segment that
                                              finds no open burst
   a window write and a header lookup on the  the lookup takes the written bit
   same SIDs at the same clock edge
   a header lookup between the two edges of   SIDs 32w to 32w+15 read the new bits and
   one window write                           SIDs 32w+16 to 32w+31 the old ones
   a window read or write in the first cycle  accepted. The sweep has ended, so a read
   after a core reset                         returns zero and a write is kept
   a window access while segments arrive      neither waits
   a link cut inside a dropped burst          dropped segments before the cut point are
                                              counted as dropped, the rest are lost with
                                              the link, and the link's channels have no
                                              open burst
   the rejoin after that cut                  the rest of the burst is judged by its own
                                              grant SID, so it is dropped and counted,
                                              and its first segment finds no gap
   a gap inside a dropped burst               the segment after the gap is judged by its
                                              own grant SID. The gap is counted and
                                              flushes an open frame of the channel, if
                                              there is one
   a dropped burst whose first segment fails  header error and gap counted, and the rest
   its header CRC                             of the burst is judged by its own grant
                                              SID, dropped and counted
   a dropped segment after a flush marker     no gap, because the marker cleared the
                                              expected number, and nothing reaches the
                                              lane
   a gap found at a dropped segment while the frames that the last segment completes are
   lane walks the channel's last passed       delivered, and a frame still open after
   segment                                    its last beat is flushed and counted
                                              behind them
   a dropped segment without a gap while a    the frame stays open until the channel's
   frame of its channel is open               next passed start of burst, its next gap
                                              or a cut
   a dropped segment of a channel disabled in dropped and counted by the filter, not
   the channel table                          counted as a disabled drop
   a core reset in mid-traffic with drop bits every table is cleared to pass-all inside
   set                                        the reset, the filter counters are cleared
                                              and the first bursts after the links
                                              realign pass
   ========================================== ==========================================
