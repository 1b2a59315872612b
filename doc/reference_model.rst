Reference model
===============

The reference model is a Python package, ``splitter_model`` in ``model/``,
written from the interface document and using the standard library only. It
reads a traffic description, builds the word stream of each receive link and
then predicts, from those words alone, what the MAC processor must receive
and what every counter must read at the end. The testbench drives the words
into the device and compares its output with the prediction.

The model works in four stages. The generator turns the description into
link words, with training blocks, segments and clock stops. A receiver per
link decodes the words as the interface document's receive rules say, and
yields committed segments, header, payload and sync errors, cuts and
rejoins. A staging and walk stage per link applies the drop filter, the
sequence-gap rule and the walk rules to the committed segments and yields
data records, requests, the channel counters and every error that the error
capture can take. A timeline turns the timed events into per-link schedules,
register values over time, loss windows and request deadlines.
Because the receiver sees only the words, a description that is wrong about
its own intent still yields a correct prediction of what the device must do.

Running the model
-----------------

The model runs from the repository root::

   PYTHONPATH=model python3 -m splitter_model generate tests/cases/smoke.json --out build/model/smoke
   PYTHONPATH=model python3 -m splitter_model decode build/model/smoke/link0.words --link 0
   python3 -m pytest -q tests/model

``generate`` writes the files below and prints the summary. A description
that the model cannot predict exactly is rejected with a message and exit
status 2, and nothing is written. ``decode`` prints the receive events of one
word file with the default register values and no timed events.

Output files
------------

Word ``w`` of every link is at the receive pins at ``w`` x 20/3 ns, with word
0 of every link at time 0. A ``stop W`` line takes ``W`` word times. The
testbench keeps sending training blocks on every link after the last line
until the end of the run.

.. list-table:: Files written by ``generate``
   :header-rows: 1
   :widths: 20 80

   * - File
     - Content
   * - ``link<N>.words``
     - One line per word time of link N, either a word in four hex digits or
       ``stop W``. Every file starts with the lead-in of training words, all
       four hold the same number of word times, and each ends with at least
       2,048 training words.
   * - ``expected.jsonl``
     - One JSON object per delivered data record or request, sorted by
       channel and then by the word of its last byte.
   * - ``counters.json``
     - ``link`` (4 rows of 9), ``channel`` (32 rows of 10, the eight
       channel counters followed by the two channel filter counters) and
       ``tx.training_runs``, in the index order of the interface document's
       counter tables. A counter that the events make timing-dependent is
       ``null``. A counter that depends on an open filter decision (see Drop
       filter below) is the sorted list of the values it may read, for
       example ``[0, 1]``.
   * - ``reads.json``
     - One object per register read of the description, in time order, with
       ``time_ns``, ``kind``, ``address`` and ``values``, the sorted list of
       values the read may return. The list is empty when the description
       reads nothing.
   * - ``capture.json``
     - Every value the error capture registers may hold after the traffic
       (see Error capture below)
   * - ``events.json``
     - The timed events in time order, each with ``time_ns`` and ``kind``,
       ending with one ``end_ns`` event at the end of the last word time.
   * - ``summary.json``
     - Counts for quick checks: word times per link, stopped word times,
       segments sent and committed, cuts, records, requests, lines that may
       be lost, the largest request deadline, null counters, counters given
       as lists, the number of filter outcomes per link, dropped segments
       per link, reads and ``end_ns``.

.. list-table:: Keys of an ``expected.jsonl`` line
   :header-rows: 1
   :widths: 20 80

   * - Key
     - Content
   * - ``kind``
     - ``data`` or ``request``
   * - ``channel``
     - 8 x link + channel, 0 to 31
   * - ``index``
     - Position among the channel's lines of the same kind, from 0. Data
       records of a channel must arrive in index order, and so must its
       requests.
   * - ``bytes``
     - Data only. The record in hex, tag then extended header then PDU,
       without the padding of its last transmit word.
   * - ``slot``
     - Request only. The 36-bit request slot in nine hex digits.
   * - ``link``, ``first_word``, ``last_word``
     - The receive link and the word indices of the frame's first and last
       byte. For a request, ``last_word`` holds the last byte of the HCS
       that releases it, and there is no ``first_word``.
   * - ``deadline_ns``
     - Request only. The longest allowed time from the end of
       ``last_word`` at the receive pins to the end of the request word at
       the transmit pins.
   * - ``may_lose``
     - Present and true when a timed event may discard the line, or when
       the line comes from a burst whose drop decision is open. Such a line
       may be missing, but never duplicated or out of order.

Files for the testbench
~~~~~~~~~~~~~~~~~~~~~~~

``tb/top/case_inputs.py`` turns an output folder into plain files for the
testbench and fails on any file it cannot read. Three of them carry the drop
filter.

.. list-table:: Testbench files of the drop filter
   :header-rows: 1
   :widths: 25 75

   * - File
     - Lines after the count on the first line
   * - ``tb_counters.txt``
     - ``address value skip name`` for every counter, 357 in all: nine per
       link at 0x0200 + 16n, eight per channel at 0x0400 + 8c, two per
       channel at 0x0500 + 2c and the training runs. ``skip`` is 1 for a
       ``null`` counter and for a counter given as a list.
   * - ``tb_counter_sets.txt``
     - ``address count value... name`` for each counter given as a list
   * - ``tb_reads.txt``
     - ``time_ns kind address count value...`` for each read, in the order of
       the read events of ``tb_events.txt``

``tb_events.txt`` keeps its four columns. ``register_read`` and
``first_cycle_read`` give the address and 0, ``first_cycle_write`` the
address and data, ``filter_fill`` the link mask and data, and ``runt`` the
link and 0.

Traffic descriptions
--------------------

A traffic description is a JSON object in ``tests/cases/``. Numbers may be
written as JSON integers or as strings such as ``"0xC2"``. Where a table
allows a range, ``[low, high]`` draws a value uniformly from the case's
seeded generator each time it is used, so a case gives the same words on
every run. Unknown keys are errors.

.. list-table:: Top-level keys
   :header-rows: 1
   :widths: 20 15 65

   * - Key
     - Default
     - Meaning
   * - ``description``
     -
     - What the case covers
   * - ``seed``
     - 1
     - Seed of the generator
   * - ``lead_in_words``
     - 1,664
     - Training words before any item, at least 128
   * - ``tail_words``
     - 2,048
     - Training words after the longest link, at least 2,048
   * - ``links``
     - empty
     - A list of up to four item lists, one per link
   * - ``events``
     - empty
     - Timed events

The default lead-in lasts 11.1 µs, which covers the power-up training of the
transmit link, so requests in a case that starts at once still get the
normal deadline.

Link items
~~~~~~~~~~

The items of a link are sent in order. Training words continue the block
pattern of 15 idle words and one marker, and the first word after a segment
starts a new block.

.. list-table:: Link items
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Sends
   * - ``{"idle": N}``
     - N training words (range allowed)
   * - ``{"blocks": N}``
     - Training to the end of the current block, then N whole blocks
   * - ``{"until_word": N}``
     - Training up to word N. It is an error if the link is already past N.
   * - ``{"stop": W}``
     - A forwarded clock stop of W word times
   * - ``{"garbage": N, "value": V}``
     - N unexpected words, random words other than idle, marker and sync
       unless ``value`` gives the word (range allowed for N)
   * - ``{"words": [...]}``
     - Raw words in hex, or ``"stop"`` for one stopped word time
   * - ``{"burst": B}``
     - The segments of burst B, or of one burst per channel when
       ``channel`` is a list
   * - ``{"interleave": [S, ...], "gap_words": G, "order": O}``
     - The segments of several streams, one at a time, in turn
       (``round_robin``, the default) or in random order (``random``). A
       stream is a burst, a list of bursts of one channel, or
       ``{"resume": name}``.
   * - ``{"resume": name, "gap_words": G}``
     - The segments held back by ``pause_after``
   * - ``{"repeat": K, "items": [...]}``
     - The items K times
   * - ``{"fill_to": N, "items": [...]}``
     - The items again and again until the link reaches word N

.. list-table:: Burst keys
   :header-rows: 1
   :widths: 20 15 65

   * - Key
     - Default
     - Meaning
   * - ``channel``
     -
     - Channel within the link, 0 to 7
   * - ``sid``
     - random
     - Grant SID of every segment of the burst
   * - ``frames``
     - empty
     - The frames of the burst, concatenated into its byte stream
   * - ``segment_bytes``
     - 256
     - Payload size, 6 to 256, as a number, a range or ``{"cycle": [...]}``.
       A remainder below 6 is merged into the last segment or split so that
       both pieces hold at least 6 bytes.
   * - ``truncate_bytes``
     -
     - Keep only the first N bytes of the stream, so that the burst ends
       inside a frame
   * - ``sob``, ``eob``
     - true
     - SOB on the first segment and EOB on the last
   * - ``gap_words``
     - 0
     - Training words after each segment (range allowed)
   * - ``segments``
     -
     - Modifiers by segment index (table below)
   * - ``name``, ``pause_after``
     -
     - Send only the first ``pause_after`` segments now and hold the rest,
       with any later bursts of the same stream, for ``resume``

.. list-table:: Segment modifiers
   :header-rows: 1
   :widths: 25 75

   * - Modifier
     - Effect
   * - ``"corrupt": "sync"``
     - The sync word becomes 0x47B9
   * - ``"corrupt": "header_crc"``
     - The header CRC byte is flipped in bit 0
   * - ``"corrupt": "length"``
     - Bit 7 of the length byte is flipped and the header CRC is left wrong
   * - ``"corrupt": "reserved"``
     - Reserved bit 3 of header byte 0 is set with a good header CRC
   * - ``"corrupt": "short_length"``
     - The length byte becomes 2 (L = 3) with a good header CRC
   * - ``"corrupt": "payload_crc"``
     - The payload CRC is flipped in bit 0
   * - ``"corrupt": "payload"``
     - The first payload byte is flipped after the CRC was computed
   * - ``"drop": true``
     - The segment is not sent but uses up its sequence number
   * - ``"skip_sequence": K``
     - K sequence numbers are skipped before this segment
   * - ``"sob"``, ``"eob"``
     - The flag is forced on or off
   * - ``"stop": W, "stop_at": K``
     - A clock stop of W word times before word K of the segment, or, when
       K is at least the segment's length, after the segment and K minus
       its length training words

Each channel's sequence numbers start from a random value and increase by
one per segment sent or dropped.

.. list-table:: Frames
   :header-rows: 1
   :widths: 15 85

   * - ``type``
     - Keys
   * - ``pdu``
     - ``size`` (PDU bytes including the FCS, default a range of 64 to
       1,518), ``elen``, ``request`` (true or ``{"minislots", "sid"}``, a
       first extended-header element 0x13 with ``elen`` defaulting to 4),
       ``ehdr_hex`` (the extended header given in hex), ``corrupt_hcs``,
       ``corrupt_crc``, and ``len``, ``mac_parm`` and ``fc`` to override
       header fields. An extended header without a request starts with a
       null element (0x00).
   * - ``request``
     - ``minislots``, ``sid``, ``sid_upper`` (the two SID bits that the
       splitter ignores), ``fc``, ``corrupt_hcs``
   * - ``queue_depth``
     - ``bytes``, ``sid``, ``sid_upper``, ``fc``, ``corrupt_hcs``
   * - ``concat``
     - ``frames`` inside the concatenation, ``count`` and ``len`` to override
       MAC_PARM and LEN, ``corrupt_hcs``
   * - ``mac``
     - Any other header: ``fc``, ``mac_parm``, ``len``, ``elen``, ``body``
       (bytes after the HCS), ``corrupt_hcs``
   * - ``bytes``
     - ``hex``, raw stream bytes

Every frame type takes ``repeat``. Random fields are drawn anew for each
copy. A corrupted HCS has bit 0 of its first byte flipped and a corrupted
FCS bit 7 of its last byte.

Timed events
~~~~~~~~~~~~

An event gives ``time_ns`` or ``word`` (converted at 20/3 ns a word) and a
``kind``.

.. list-table:: Event kinds
   :header-rows: 1
   :widths: 25 25 50

   * - Kind
     - Keys
     - Model
   * - ``core_reset``
     - ``duration_ns``, optional ``first_cycle``
     - Every link is cut, counters, registers, channel tables and drop tables
       return to their reset values, and the transmit link trains again.
       ``first_cycle`` lists host accesses made from the first core cycle
       after the reset ends, ``{"read": address}`` or ``{"write": address,
       "data": value}`` (FILTER_TABLE only)
   * - ``tx_reset``, ``left_pll_unlock``
     - ``duration_ns``
     - The transmit link resets and trains again. The core keeps running.
   * - ``register_write``
     - ``address``, ``data``
     - LINK_ENABLE, TX_CONTROL, CRC_ERROR_LIMIT, ERROR_CAPTURE_CONTROL,
       CHANNEL_TABLE and FILTER_TABLE change the prediction. Other addresses
       do not.
   * - ``register_read``
     - ``address``
     - A read of ID, VERSION, LINK_ENABLE, CRC_ERROR_LIMIT, CHANNEL_TABLE,
       FILTER_TABLE, link counters 1 to 5 or channel counters 2 to 7, whose
       allowed values go to ``reads.json``
   * - ``filter_fill``
     - ``links``, ``data``
     - One transaction that writes ``data`` to all 512 window words of each
       link in ``links`` (a list of link numbers, or a mask in
       ``events.json``), lowest link first
   * - ``tx_phase``
     - ``right_ps``, ``left_ps``
     - Phases of the two transmit PLLs. It must be at time 0, before the
       core leaves reset.
   * - ``runt``
     - ``link``
     - A 0.25 ns pulse on the link's stopped forwarded clock. It changes no
       prediction, because the link is cut at the stop and rejoins after
       it, and it must lie inside a ``stop`` of that link with the drift
       margin on both sides.

Events at one time are issued in the order given. In ``events.json`` the
accesses of ``first_cycle`` follow their core reset as events of their own
(``first_cycle_read`` with ``address``, ``first_cycle_write`` with
``address`` and ``data``), in the order given, each with the time at which
the reset ends at the testbench (``time_ns`` plus ``duration_ns`` of the
reset). The testbench issues them once the core reset has ended, the first
one with its chip select in the first core cycle after it and each later one
as soon as the port is free, one word per transaction.

Receive rules
-------------

A link is down at power-up, after a cut and during a core reset. It comes up
at the end of the fourth of four back-to-back complete blocks that lie wholly
after its release from reset. After a core reset the links are released no
earlier than the end of the table sweep (1,025 core cycles, 10.93 µs after
the reset ends) and no later than the recovery bound below. The release time
is known only within a window, so the model finds the earliest possible
rejoin (four blocks after the earliest release) and the latest (five blocks
after the latest release, one block more for the receiver's start-up) and
requires the link to carry nothing but training between them. Words of a link
that is down are not counted. After a rejoin each channel waits for its next
start of burst, because the cut cleared its walk context.

While a link is up the receiver looks at every word outside a segment.
Idle and marker words are skipped. The sync word starts a segment. Any other
word is a sync error, and the 160th of them with no idle, marker or sync
word in between loses alignment. The link is then cut at that word, and the
words after it are not counted. A header whose CRC-8 fails, that has a
reserved bit set or whose length is below 6 is a header error, and scanning
resumes at the word after the header, so its payload words are counted as
sync errors. A segment whose payload CRC-16 fails is a payload error and is
dropped whole. Every other segment is committed.

Header and payload errors both count towards the CRC error limit. The count
is cleared by 64 consecutive committed segments and by a cut. When an error
brings the count to the limit, the link is cut after that segment (after its
header for a header error). A limit of 0 disables the cut.

A forwarded clock stop cuts the link at the stop, so every segment that ended
before it is committed and the segment in progress is lost. The link is
released when the clock returns. LINK_ENABLE cleared cuts the link in the
same way and holds it until the bit is set again. A core reset cuts every
link without counting a cut.

Staging gives a committed segment the ``gap`` flag when its sequence number
differs from one more than that of the channel's previous committed segment.
The first committed segment of a channel after a core reset or after a cut of
its link is never a gap. Failed segments do not advance the expected number,
so a lost segment shows up as a gap at the next committed segment of its
channel.

Drop filter
-----------

Staging judges every segment whose header passed its CRC, whether its
payload then passes or not, because the header is looked up before the
payload CRC is known. A segment continues its channel's burst when the
channel has an open burst, the segment has no SOB and its sequence number is
the expected one, and no burst is continued while no number is expected.
Otherwise it takes the drop bit of its
own grant SID from its link's table. Either way the channel's burst is open
after it unless it has EOB, and the drop decision is held for the burst. A
core reset and a cut close every burst of the link.

A dropped segment that passes its payload CRC is committed. It counts in
link counter 0, updates the expected sequence number and finds a gap like
any other segment, and adds one to its channel's filter counter 0 and its
payload length to counter 1. It takes no stream positions and never reaches
the walk, so nothing of it is delivered or counted by the walk. A gap found
at it flushes the channel's open frame as a partial frame (walk rule 7), and
the channel then waits for its next start of burst. A dropped segment without
a gap leaves the walk as it was, so a frame left open by an earlier passed
burst stays open. A dropped segment that fails its payload CRC counts only the
payload error.

The table word of a header is looked up between the header's last word at the
pins and 2 µs later. A window write takes effect between its issue and 2 µs
after the port can start it (the port takes 1.4 µs a word, so accesses close
together queue), and the lookup may meet it for 1 µs more. A lookup whose
window and a write's overlap may see the word before or after the write. When
the two values give the looked-up SID the same bit the decision is exact.
Otherwise the decision is open. The lookups of one link come in order and
so do the writes to one word, so a lookup never sees fewer writes to its word
than an earlier lookup of the same word. The model runs the link once for
each pattern of open decisions that this order allows, and merges the runs:
a line missing from some run gets ``may_lose``, and a counter that differs
between runs becomes the list of its values. The lists of two counters are
not joint, so a device result must fall in each list but may combine values
that no single run gives. A read has the same kind of window, from its issue
to 2 µs after the port can start it, and gets every value the word may hold
in it. Reads return only the defined bits of a register.

The accesses of a core reset's ``first_cycle`` are made while the table is
known to be clear. A read of the window returns zero unless an earlier
first-cycle access wrote that word. Their window opens when the sweep can
have ended (10.93 µs after the reset ends) and closes 3 µs after the
recovery bound, which leaves room for one testbench transaction of up to
three words ahead of them, plus 1.4 µs for each access before it in the
list.

Walk rules
----------

Each channel keeps the bytes of its current burst and the position of its
current frame. A frame is open from its first byte until its outcome is
counted. A frame whose outcome is already counted (an unsupported frame or a
length error being stepped over) is no longer open and is never counted as a
partial frame.

.. list-table:: Header length checked by the HCS
   :header-rows: 1
   :widths: 35 65

   * - FC
     - Bytes covered, HCS included
   * - 0xC4, 0xF8
     - 6
   * - 0xC8
     - 7
   * - 0xC5, 0xF9 and 0xC9
     - none, the frame is judged when 6 (7 for 0xC9) bytes are present
   * - any other FC with EHDR_ON set
     - 6 + MAC_PARM
   * - any other FC with EHDR_ON clear
     - 6

The rules of the interface document are applied as follows.

1. The HCS of every frame is checked, over the bytes in the table, before
   any length field is used.
2. An HCS failure counts an HCS error and discards the rest of the burst.
   The channel waits for the next segment with SOB.
3. A packet PDU (FC 0x00 or 0x01) or an unsupported frame with a good HCS
   discards the rest of the burst when its LEN is above 1,762, or when
   EHDR_ON is set and MAC_PARM is above LEN. It counts a length error when
   it is a packet PDU and an unsupported frame otherwise.
4. A packet PDU with a good HCS and ELEN above 240 or LEN minus ELEN
   outside 64 to 1,522 counts a length error, and the walk steps 6 + LEN
   bytes from the frame start. Rule 3 is checked first, so a frame whose
   ELEN is above both 240 and LEN ends its burst.
5. A packet PDU whose CRC-32 over bytes 6 + ELEN to 6 + LEN - 1 fails
   counts a CRC-32 error, and the walk goes on after it.
6. At the end of a segment with EOB an open frame counts a partial frame.
7. A gap counts a partial frame if a frame is open. A gap segment with SOB
   starts a new burst at its first byte, and any other gap segment leaves
   the channel waiting.
8. A segment with SOB counts a partial frame if a frame is open and starts
   a new burst at its first byte. A gap segment with SOB counts it once.
9. A cut counts a partial frame for every open frame of the link's eight
   channels and leaves them all waiting.
10. The channel table is read at the segment in which an outcome is
    decided. On a disabled channel each data frame that passes its CRC-32
    and each request counts a disabled drop instead of a delivery. Errors
    count as usual. A dropped segment of a disabled channel counts in the
    filter counters only.

Request frames, queue-depth requests and concatenation headers are judged at
their HCS. An unsupported frame with a good HCS counts once and is stepped
over by 6 + LEN, unless rule 3 ends its burst. FC values 0xC5, 0xC9 and 0xF9
count as unsupported and end the burst without an HCS check.

A piggybacked request is taken when a packet PDU with FC 0x01 has ELEN of at
least 4 and byte 4 equal to 0x13. It is delivered as soon as the HCS passes,
before the length checks of rules 3 and 4, and whatever happens to the PDU
afterwards.

A data record is the tag, the extended header (frame bytes 4 to 3 + ELEN)
and the PDU, 6 + LEN bytes in all. The tag holds EHDR_ON, the channel, the
SID of the segment that holds the FC byte, LEN and ELEN (0 when EHDR_ON is
clear). A request slot holds the SID with its upper two bits dropped, the
amount (MAC_PARM for a request frame or a piggybacked request, bytes 1 and 2
for a queue-depth request), the kind bit (1 for a queue-depth request) and
the channel.

Counters
--------

Each link keeps its own counters, and a core reset clears them at the reset
word, so the prediction holds exactly what follows the reset. Segments held
for lack of staging space and segments passed over at a full segment FIFO are
predicted as 0, and a description in which either could happen is rejected
(see Timing assumptions). A segment passed over at a full FIFO changes the
sequence gaps, partial frames, records and captures of its channel at a time
the model cannot know, so a list for link counter 8 alone would not make the
rest of the prediction sound. The filter counters are predicted from the
drop decision of each burst, as lists where a decision is open. FIFO entries
discarded
by a reset are predicted as 0 for a link that was never cut or reset and as
``null`` otherwise, because the number of entries in the FIFO at a cut
depends on timing. ``training_runs`` is 1 for the training after the last
core reset (or power-up) plus one for every later transmit reset, left PLL
unlock and TX_CONTROL write with bit 0 set. It is ``null`` when a second
event arrives before the training of the first has ended.

A counter can also be read during the traffic when every increment of it is
an error with a deciding word, which holds for link counters 1 to 5 and
channel counters 2 to 7. The read is answered between its issue and the
read bound of the host port. It surely counts the errors whose decision
windows (see Error capture below) closed before the issue and may count
those whose windows opened before the read bound, so ``reads.json`` allows
every count between the two. Errors from before the last core reset are not
counted. A first-cycle read of a counter is not predicted.

Error capture
-------------

Each channel keeps a stream position, the count of payload bytes of every
segment that its link has committed for it since the last core reset, modulo
32,768. A segment counts whether the walk uses it or not, so a segment that
arrives while the channel waits for its next start of burst still takes
positions. A segment that fails its header or payload CRC, or is lost at a
cut, is never committed and takes none, and a segment that the drop filter
drops takes none either. A cut does not restart the count. The filter never
records an error of its own. A gap found at a dropped segment is recorded as
a link error (0x23), and the frame it flushes as a partial frame (0x16) with
that frame's SID and position, both at the last word of the dropped segment.
A segment passed over at a full FIFO would be 0x28 at its last header word,
but the model never predicts one.

Every byte the walk holds carries its stream position and the SID of its
segment. Whenever the walk counts a channel error (counter indices 2 to 7), it
records the code (0x10 + index), the channel field (8 x link + channel), and
the SID and position of the frame's FC byte. For a partial frame this is the
frame that was cut, and for a disabled drop of a piggybacked request it is
the PDU that carries it. Every link error (indices 1 to 5) is recorded with
code 0x20 + index, the channel field 8 x link, and a zero SID and position.
A cut also records a possible FIFO discard (0x27), because the segment FIFO
may hold nothing at the cut, and marks it as following that cut. A core
reset records none. Each error has its deciding word as the interface
document gives it. For a LINK_ENABLE clear the write's issue time is known
only within the register write bound, so the cut and the partial frames it
flushes are given the word of the write's start as well as the word at
which the write has surely taken effect.

The model gives each error a decision window from its earliest word, less
the drift margin, to the decision bound of the timing assumptions plus the
drift margin after its latest word. It then applies the interface
document's rules to the last arm.

.. list-table:: Allowed captures
   :header-rows: 1
   :widths: 30 70

   * - Last arm
     - Errors taken into account
   * - power-up
     - every error
   * - core reset
     - the errors after the reset word plus the drift margin, none of which
       can fall on either side of the reset, because the links are down
       until they rejoin
   * - ERROR_CAPTURE_CONTROL write with bit 0 set
     - the errors whose windows overlap the write, from its time until it
       takes effect (they may fall on either side), and the errors whose
       windows open after it. The errors whose windows close before it are
       cleared.

Among the errors that surely follow the arm, a FIFO discard whose cut also
surely follows it is dropped, because the cut comes first. If one of the rest
is certain, the allowed captures are the errors around a re-arm and every
error whose window opens before the window of the first certain error
closes. Otherwise they are all the errors left and no error (valid 0 and
every field 0). Errors with the same code, channel, SID and position are one
capture. When filter decisions are open the rules are applied to every
combination of the links' runs and the allowed captures are their union.
``capture.json`` holds ``candidates``, a list ordered by word with
``valid``, ``code``, ``channel``, ``sid``, ``position``, ``word`` (``null``
for no error) and ``error`` (a description), and ``reason``, one line naming
the arm and the first certain error.

Timing assumptions
------------------

Predictions near a timed event depend on how long the device and the
testbench take. The model uses the bounds below, and a description must keep
clear of the windows they imply, or the model rejects it.

.. list-table:: Bounds used by the model
   :header-rows: 1
   :widths: 45 15 40

   * - Bound
     - Value
     - Used for
   * - core and transmit link out of reset at power-up
     - 4 µs
     - first rejoin and power-up training
   * - register write takes effect after its time
     - within 2 µs
     - every register write
   * - host port busy per single-word access, and per further word of a
       ``filter_fill``
     - 1.4 µs, 0.512 µs
     - window writes and reads that queue
   * - header looked up after its last word, and a write seen by lookups
       after it takes effect
     - within 2 µs, 1 µs
     - open drop decisions
   * - core reset ends after the core PLL locks again (the table sweep)
     - at least 10.93 µs
     - earliest rejoin and first-cycle accesses
   * - link released after its cut, clock return or LINK_ENABLE set
     - within 4 µs
     - latest rejoin
   * - links released after a core reset ends, with the drop table sweep
     - within 21 µs
     - latest rejoin and first-cycle accesses
   * - transmit link running again after a transmit reset or unlock ends
     - within 10 µs
     - end of training
   * - transmit link running again after a core reset ends, with the drop
       table sweep
     - within 21 µs
     - end of training
   * - training, 64 blocks and 16 idle words
     - 6.93 µs
     - end of training
   * - data record out of the device after its last byte (eight
       1,524-byte frames of the other link ahead in the aligner queue,
       12,192 bytes at 675 MB/s, plus the lane and transmit path)
     - within 20 µs
     - data loss window
   * - error decided after its deciding word (the interface document's
       decision window)
     - within 12 µs
     - allowed captures
   * - request out of the device after its last byte
     - within 3.5 µs
     - request loss window
   * - drift between a link's word count and time
     - 16 words + 300 ppm
     - every conversion of a time to a word

A description is rejected when a clock stop is shorter than 160 word times;
when a segment ends, a header fails or an unexpected word arrives fewer than
32 word times before a clock stop; when anything other than training lies
between the earliest and the latest rejoin of a link, or the clock stops
again before the link has rejoined; when a link is not sending only training
from 33 words before to the end of the window of a LINK_ENABLE clear, or
the link is already down; when a header or payload error falls within the
window of a CRC_ERROR_LIMIT write, or the limit is written below the running
count; when a segment of a channel ends from 2 µs before to 3 µs after a
write to its CHANNEL_TABLE entry; when open drop decisions give more than
64 runs of a link or more than 256 combinations over the links; when a window
write or a read may be issued while a core reset or its first-cycle accesses
hold the port; when a read is of a register other than those the
``register_read`` event names, or a first-cycle write is not of FILTER_TABLE;
when, around a transmit reset, left PLL unlock or TX_CONTROL training (from
20 µs before it to the end of the training after it), a link commits more
passed payload bytes than staging can hold beside an open frame, a partly
used page per channel and a segment being written (32,768 less 512 less
16,448 bytes); when in that span more than 125 requests reach one lane, so
that the lane may stop, and the segments of one of its links beyond the 64
of the segment queue need more than the 472 free segment FIFO entries; and
when an event other than ``tx_phase`` comes before 4 µs.

A data record whose last byte falls from 20 µs before a transmit reset, left
PLL unlock or core reset up to the end of that event may be lost, and so may
a request whose last byte falls from 3.5 µs before one of them up to its
end. TX_CONTROL training loses nothing, because it starts after the record
in flight and behind the words already in the FIFOs. Each of these
events and power-up ends with a training. A request whose last byte falls
from 3.5 µs before the event until the requests held by the training have
left, at most 10.5 µs after the training ends (the interface document's
Request latency), may be later than 3 µs by the time the requests queued
ahead of it take to leave. The held requests leave from the end of the
training at 300 million a second, and a request that arrives before they
have all left joins them.

Decisions
---------

The interface document leaves the following open, and the model decides
them as stated.

* The 32-cycle window before a clock stop is taken as 32 word times, twice
  32 forwarded clock cycles, so a prediction holds under either reading.
* Header errors of every kind (CRC-8, reserved bit, length below 6) count
  towards the CRC error limit, and a cut clears the count.
* FC 0xC5, 0xC9 and 0xF9 count as unsupported, not as HCS errors, and are
  judged when their 6 or 7 fixed header bytes have arrived.
* A piggybacked request is delivered when the HCS passes even if the frame
  then fails rule 3 or rule 4. It needs ELEN of at least 4.
* With EHDR_ON clear, MAC_PARM is ignored and ELEN is 0.
* Each frame has exactly one outcome, so a frame already counted as
  unsupported or as a length error is not also a partial frame.
* On a disabled channel a frame with a piggybacked request counts two
  disabled drops when its CRC-32 passes.
* A LINK_ENABLE clear counts a link cut. A core reset does not, because it
  clears the counters.
* A committed segment takes stream positions even when the walk ignores it,
  because the interface counts every segment the channel committed.
* The order of two errors whose decision windows overlap is not predicted,
  even on one channel or in one segment, because the interface leaves it
  free. Each of them is an allowed capture.
* The power-up bound stays at 4 µs although the core reset now includes the
  table sweep, because the testbench starts the word files only after every
  link is up and the transmit link has trained.
* A header whose payload then fails its CRC still takes its burst decision,
  because staging looks the header up before the END entry. After a core
  reset or a cut no sequence number is expected yet, so the next segment is
  judged by its own grant SID.
* A read returns zero in the bits that the register map leaves undefined
  (LINK_ENABLE above bit 3, CRC_ERROR_LIMIT above bit 7, CHANNEL_TABLE above
  bit 0).
* Writes to one window word are taken in the order of their events, and two
  events at one time in the order listed.

Cases
-----

The cases in ``tests/cases/`` whose names start with ``full_rate_`` or
``filter_full_rate_`` are for the full-length runs and are not run by the
testbench in CI. Their segments
follow each other with no training in between, and each link carries at
least 58,000 words of traffic (about 390 µs).

.. list-table:: Traffic cases
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Traffic
   * - ``smoke``
     - A few good frames of every accepted type on every link
   * - ``split_frames``
     - Frames split across segments of 6 to 256 bytes on all links
   * - ``concat_requests``
     - Concatenations of request frames and queue-depth requests
   * - ``piggyback``
     - Piggybacked requests on maximum-size PDUs and other corner cases
   * - ``corrupt_hcs``
     - HCS failures on every header type, and a forged request behind a
       shrunk LEN
   * - ``corrupt_crc``
     - CRC-32 failures among good frames
   * - ``corrupt_segment``
     - Damaged length, sync word, payload CRC, payload, reserved bit and
       short length
   * - ``sequence_gap``
     - Dropped segments and skipped sequence numbers
   * - ``open_at_eob``
     - Bursts ending inside a frame
   * - ``sob_mid_frame``
     - A start of burst while a frame is open
   * - ``unsupported``
     - Frames outside the subset and bad lengths
   * - ``length_elen_over_len``
     - ELEN above LEN, which ends the burst before a request hidden at
       6 + LEN and the frames after it
   * - ``disabled_channel``
     - Channels disabled and enabled again through CHANNEL_TABLE
   * - ``link_cut_clock``
     - Clock stops on link 1 at four positions, with rejoins
   * - ``link_cut_runt``
     - Two clock stops on link 1, each with a runt, and a burst after each
       rejoin
   * - ``link_cut_alignment``
     - Garbage on link 2, alignment loss and rejoin
   * - ``link_cut_crc``
     - The CRC error limit, its clearing, and limits 2 and 0
   * - ``link_disable``
     - LINK_ENABLE cleared and set on link 3
   * - ``core_reset_mid_traffic``
     - A core reset during traffic, with registers back at reset values
   * - ``tx_reset_mid_traffic``
     - A transmit reset during traffic
   * - ``left_pll_unlock``
     - A left transmit PLL unlock during traffic
   * - ``tx_control_training``
     - Training requested through TX_CONTROL during traffic
   * - ``tx_phases``
     - Traffic with the two transmit PLLs at different phases
   * - ``request_latency``
     - Eight channels of 1,524-byte frames on links 0 and 1 with requests
       on link 2
   * - ``error_capture_hcs``
     - One HCS error at stream position 25,404 of a long channel, its header
       split across two segments
   * - ``error_capture_crc``
     - Segments lost to a payload CRC error and to a clock stop, a re-arm,
       then one CRC-32 error in a frame split across segments
   * - ``error_capture_link``
     - One payload CRC error, a link error with zero SID and position
   * - ``sync_errors_in_window``
     - Unexpected words on link 2 followed by training, by a failed header's
       payload and by a clock stop, with link counter 4 read 13 µs after
       each group (3, 7 and 9)
   * - ``filter_dropped_sid``
     - Link 1 drops two table words of SIDs that all four links carry
   * - ``filter_mid_burst_write``
     - A drop bit set in a passed burst and cleared in a dropped one
   * - ``filter_write_meets_lookup``
     - Writes to a table word while its SIDs are looked up at every segment
   * - ``filter_core_reset_first_cycle``
     - A core reset with tables set, window accesses in the first cycle
       after it and traffic at once
   * - ``filter_dropped_requests``
     - Dropped bursts full of requests beside the same bursts passed
   * - ``filter_first_segment_lost``
     - Dropped bursts whose first segment is lost in four ways
   * - ``filter_gap_in_dropped_burst``
     - Sequence gaps inside dropped bursts, one flushing an open frame
   * - ``filter_gap_at_skip_open_frame``
     - A gap found at a skip while a passed frame is open
   * - ``filter_link_cut_rejoin``
     - A clock stop and an alignment loss inside dropped bursts
   * - ``filter_full_rate_dropped_share``
     - Line rate with a quarter of the SIDs dropped on every link
   * - ``filter_full_rate_every_sid_dropped``
     - Every drop bit set by one fill, then line rate with random SIDs
   * - ``full_rate_requests``
     - Back-to-back 6-byte request frames in 256-byte segments
   * - ``full_rate_queue_depth``
     - Back-to-back 7-byte queue-depth requests
   * - ``full_rate_min_pdu``
     - 70-byte and 73-byte frames
   * - ``full_rate_piggyback``
     - 74-byte frames each with a piggybacked request
   * - ``full_rate_max_ehdr``
     - ELEN 240 with 64-byte PDUs
   * - ``full_rate_min_segments``
     - 6-byte segments on all links
   * - ``full_rate_max_frames``
     - 1,518-byte and 1,522-byte PDUs
   * - ``full_rate_occupancy``
     - The worst staging occupancy of link 0, for STAGING_PEAK

Tests
-----

The tests in ``tests/model/`` check every CRC against its check value (the
header CRC-8 of "123456789" is 0xFB) and its residue, and reject damaged
input and the wrong byte order. They check the segment and header layout,
encode and decode round trips, each receive rule and each walk rule on
hand-built streams, the tag and request slot layouts, and every case in
``tests/cases/``, whose totals are pinned so that a change in the model or in
a case shows up. They also check that the full-rate cases run at line rate.
The error capture tests check the stream position rules on hand-built
streams (other channels, committed segments the walk ignores, dropped
segments, a cut, a core reset, the 32 KB wrap, a header split across
segments of two SIDs), the fields of each error kind, the single capture of
each ``error_capture_*`` case, and the allowed captures of errors in a free
order, of errors next to a re-arm, of a cut and its discard, of a
LINK_ENABLE clear and of a core reset. The counter read tests check the
counts allowed inside and after a decision window, a channel counter, a
core reset before the read, the counters whose reads are refused, and the
three reads of ``sync_errors_in_window``. The filter tests check each decision
rule on hand-built streams, the lookup and read windows, the runs of open
decisions and their order, the core reset with its first-cycle accesses and
release window, the staging room rejection, the captures of a gap found at a
skip and of open decisions, and the flat files that the testbench reads.

The tests in ``tests/model_spec/`` are written from the interface document
alone. Their own decoder, walk and drop table predict every line, counter and
read of their cases from the word files and the case's intent, and each
check is shown to fail on a damaged copy of the model's output.
