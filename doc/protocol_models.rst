Protocol models
===============

Three Murphi models check the link flush protocol before the staging and lane
RTL depend on it. The message model (``formal/murphi/link_flush.m``) follows
segments, markers, descriptors, requests and staging pages from the receive
links through staging, one lane, its aligner and the merge, and in its filter
configurations the skip entries and gap-only descriptors of the per-SID drop
filter. The pipeline
model (``formal/murphi/lane_pipeline.m``) follows one lane cycle by cycle
through the stages of the specification's lane pipeline with its context
store. The context store model (``formal/murphi/lane_stores.m``) follows
the lane's context stores as the RTL builds them. All three are built at the
smallest size at which a flush, a segment of the other link and a segment of
the same channel meet. ``make model`` runs them with rumur outside CI, each
run limited to five minutes.

Message model
-------------

Link 0 carries channels 0 and 1 and link 1 carries channel 2, and both links
feed one lane. Each channel's source sends two segments, and every segment
holds two fragments or one tail, chosen freely by the model checker from the
patterns below. A channel's first segment starts a burst, and a later one may
start a new burst whenever no frame is open at the source. A segment on link 0
may fail its payload CRC (once in a run), and link 0 may be cut once, between
segments or inside one. While link 0 is down the ASIC goes on sending, and
those segments are lost. Link 1 never fails, so it shows whether a flush of
link 0 reaches it. The filter configurations (`Drop filter`_) change the
number of segments per channel and add a segment lost whole on link 0.

.. table:: Segment patterns

   ======= ================================================
   Pattern Fragments
   ======= ================================================
   DR      a whole data frame, then a request frame
   RH      a request frame, then the head of a data frame
   DH      a whole data frame, then the head of the next
           (channel 0, filter configurations only)
   T       the tail of the open data frame
   TR      the tail of the open data frame, then a request
   ======= ================================================

.. table:: Units in the message model

   ============ ================================================================
   Unit         Modelled as
   ============ ================================================================
   receive link one step per segment, committed or failed. A cut puts the
                FLUSH behind the last committed segment, drops the segment in
                progress (whose header may already have taken a page) and
                holds the link until ``flush_done``.
   staging      committed position, expected sequence number, ``gap`` and the
                filter's open and drop bits per channel, one page per
                committed segment position, a page pool per link (4 pages for
                link 0, 2 for link 1) and a two-entry segment queue per link.
                A header waits while no page is free, unless the filter drops
                its segment.
   lane         takes the head of either link's queue while its descriptor
                queue (3 entries) is empty and its request queue (2 entries)
                has room. Each channel's walk waits for a start of burst, sits
                at a frame boundary or is inside a frame. Walk rules 7 to 9 of
                the interface document apply. A marker emits a release for
                every open frame of its link, clears the link's walks and
                gives ``flush_done``. A gap-only descriptor releases its
                channel's open frame and leaves the walk waiting for a start
                of burst.
   aligner      takes one descriptor at a time, reads a deliver descriptor's
                pages, writes the record and releases.
   merge        sends requests and records in any order between them, which
                covers the request-first rule.
   ============ ================================================================

Each frame carries an identity, and a ghost record keeps its state. A frame
becomes deliverable when its last fragment is committed, provided every
fragment was committed while its channel's walk could trust the stream, that
is, after a start of burst with no lost segment and no flush since. A frame
with any fragment lost, or open when its link is flushed, can never become
deliverable.

.. table:: Message model checks

   ====================================== =========================================
   Property                               Check
   ====================================== =========================================
   only committed, unflushed frames are   "delivered a frame that is not
   delivered, each exactly once           deliverable", at every output
   every deliverable frame is delivered,  invariant "every committed frame is
   and the other link is unaffected       delivered", when the model is quiet.
                                          Link 1 never fails, so every frame
                                          of link 1 must be delivered.
   data frames in channel order,          "overtook an earlier frame of its
   requests in their own order            kind" (a request may pass data)
   pages are freed exactly once           "page freed that is not held"
   no page is freed while needed          "page used while it is not held", at
                                          every lane read, aligner read and
                                          staging write
   walked pages are freed                 invariant "every walked page is freed",
                                          except the pages of an open frame
   no unexpected message                  "walk met an unexpected fragment",
                                          "flush_done for a link that is not
                                          cut", "queue overflow"
   no deadlock                            rumur stuck detection, with an idle
                                          rule enabled only when the model is
                                          quiet
   no frame of a dropped SID is           "delivered a frame of a dropped SID",
   delivered                              at every output
   every segment that reaches staging is  "segment decided against its own
   dropped exactly when its SID is set    SID", at every header lookup
   the expected sequence number is right  "false sequence gap", "sequence gap
   across dropped segments and flushes    missed", at every commit and skip
   a gap, a cut or a passed start of      invariant "an open frame outlived its
   burst closes every open frame before   flush", when the model is quiet
   it
   a gap-only descriptor starts where the "gap-only descriptor away from the end
   channel's walk ended                   of the walked segments"
   ====================================== =========================================

Every rule other than the idle rule moves a segment, descriptor or request
forward or uses up part of a bounded source, so the state graph has no cycle
apart from the idle rule. A state from which no rule can fire is therefore
exactly a state with pending work that can never finish.

The model leaves out the following. Segments with one whole frame, a head
alone, or a tail followed by a new head are not generated, because with
whole data frames alone added the run explores 12.7 million states in 8.3
minutes. Frames span at most two segments, each channel sends two segments,
and there is one cut and one CRC failure per run. End of burst, HCS errors,
unsupported and disabled frames, requests that span segments and staging
addresses are not modelled. A piggybacked request is a request fragment in
the segment that completes its header.

The ghost expects a sequence gap at a commit or a skip exactly when a segment
of the channel was lost (failed, passed over or sent while the link was down)
since the last segment that staging committed or skipped, and no cut came in
between. A gap, a cut or a committed start of burst sets a bound below which
no frame of the channel may still be open in the walk once the model is
quiet. Together with "every walked page is freed", which spares only the
pages of an open frame, this shows that no frame or page stays held behind a
gap. The bound is kept only while the walk holds, or may still open from a
queued segment, a frame whose tail was lost. Otherwise it reads zero, which
keeps the release 1.0 configuration within 2% of its former state count.

Drop filter
~~~~~~~~~~~

In the filter configurations a channel's source picks at every start of
burst whether the burst's SID is set in the drop table, and every segment of
the burst carries that SID. The table does not change during a run. Staging
decides each header by the rule of the specification's drop filter section,
changed as `A burst continues across a lost start of burst`_ requires. A
segment continues its channel's burst when the open bit is set, SOB is clear
and it carries the expected sequence number, and is otherwise judged by its
own SID. Every header that reaches staging sets the open and drop bits,
including a header whose payload then fails, and a FLUSH clears them. A
dropped segment that passes its checks is a skip. It takes no page, sets the
expected number and finds a gap as a commit does, and queues a gap-only
descriptor (``gap`` set, start at the committed position) only when it finds
a gap, waiting for queue room as a commit does. A dropped segment that fails
leaves the expected number as it was. Frames of a burst whose SID is set
are marked at the source and can never become deliverable.

.. table:: Filter configurations of the message model

   ================= ======================================= =================================
   Configuration     Constants                               Adds
   ================= ======================================= =================================
   filter            ``FILTERED_CHANNELS=1``,                dropped SIDs on channel 0, three
                     ``SEGMENTS_CHANNEL0=3``,                segments there, the DH pattern,
                     ``SEGMENTS_CHANNEL1=1``,                one segment of link 0 passed over
                     ``SEGMENTS_CHANNEL2=1``, ``LOSSES=1``,  whole (header CRC error or a full
                     ``WHOLE_THEN_HEAD=true``                segment FIFO)
   truncated bursts  filter and ``TRUNCATED_BURSTS=true``    channel 0 may start a burst while
                                                             its frame is open, as when a burst
                                                             ends without an EOB segment
   both links        ``FILTERED_CHANNELS=3``,                dropped SIDs on every channel, two
                     ``SEGMENTS_CHANNEL1=1``, ``LOSSES=1``   segments on channels 0 and 2
   channel 0 alone   filter with ``SEGMENTS_CHANNEL1=0``,    used by probe 12 only
                     ``SEGMENTS_CHANNEL2=0`` and without DH
   ================= ======================================= =================================

Channel 0 needs three segments, because a gap in the model takes a committed
segment, a lost one and the segment that finds the gap. The filter
configuration reaches the following cases, each shown by a probe below:

* a skip after a flush marker,
* a skip that finds a gap while the channel's frame is open (the head
  committed, the tail segment failed, then a dropped burst),
* a gap-only descriptor queued behind the channel's last passed segment,
  with that segment's deliver descriptor still waiting for the aligner when
  the gap-only descriptor's release is emitted,
* a passed segment after a skip with no gap, and passed and dropped
  segments that find a gap,
* a dropped burst whose first segment was lost.

The truncated configuration adds a frame that stays open, as the interface
document allows, behind dropped bursts with no gap.

.. table:: Filter mutants

   ====== ================================================= ==============================
   Mutant Fault                                             Verdict
   ====== ================================================= ==============================
   13     a skip leaves the expected number as it was       false sequence gap
   14     a skip that finds a gap queues nothing            an open frame outlived its
                                                            flush
   15     a failed skip sets the expected number            sequence gap missed
   16     a segment without SOB that continues no burst     segment decided against its
          passes                                            own SID
   17     the END of a skip commits the segment             delivered a frame of a dropped
                                                            SID
   18     the gap-only descriptor enters the queue ahead of gap-only descriptor away from
          the segment in front of it                        the end of the walked segments
   19     the lane takes a gap-only descriptor without a    every walked page is freed
          release
   20     staging releases the open frame at the skip       page used while it is not held
          instead of queueing a gap-only descriptor
   21     a burst continues whatever the sequence number    segment decided against its
                                                            own SID
   22     a FLUSH keeps the expected sequence numbers       false sequence gap
   23     a skip with a gap does not wait for queue room    queue overflow
   ====== ================================================= ==============================

The probes state that a case never happens, and each must fail:

5. a skip after a flush marker, before the channel has a number expected,
6. a gap-only descriptor flushes an open frame,
7. a gap-only descriptor flushes a frame while the data frame that the same
   segment completed still waits for the aligner,
8. a passed segment follows a skip and finds no gap,
9. a skip finds a gap,
10. a passed segment finds a gap,
11. a segment of a dropped burst is judged by its own SID after the burst's
    first segment was lost,
12. a frame stays open at the end behind a skip without a gap (channel 0
    alone, truncated bursts).

The release 1.0 configuration never reaches probe 10, because with two
segments per channel no committed segment can find a gap, so walk rule 7 on
a passed segment is only explored in the filter configurations.

The filter part leaves out the following. Table writes are not modelled,
because with a table that never changes every segment must take its own
SID's bit, which is the property that shows a burst decision carried too far.
The host window, the lookup cycle and the bypass for a write in the same
cycle are therefore left to the testbench. EOB is not modelled, so a burst
ends where the next one starts, and the open bit stays set after every
header. Only channel 0 has three segments, one segment of link 0 is passed
over per run, and link 1 carries dropped bursts only in the both-links
configuration. Counters are not modelled, so the drop counters are judged
through the decision at every header, and the gap and partial frame counts
through the gap flag and the release of the open frame.

Pipeline model
--------------

The model has the stages T, R1, R2, W, E1 and E2, a context store of 2 links
by 2 channels and segments of 1 to 3 beats. A descriptor or a marker can
enter the one-entry input queue between any two clock edges, so T can take
at any cycle the specification allows. A link gets a new segment only while
it has no marker in flight, that is after its ``flush_done``. The walk state
is a counter modulo 4 that the walk advances by one per beat. Ghost fields
fix, when T takes a segment, the value it must start from, which is the
value its predecessor in the same channel leaves, or the cleared value after
a marker of its link.

.. table:: Pipeline timing as modelled

   ========================== ===============================================
   Event                      Cycle
   ========================== ===============================================
   next descriptor taken      with the last beat read of the current one, or
                              later when none is waiting
   context read               the cycle the first beat is in R2
   bypass                     the beat in W is the last of a segment of the
                              same link and channel
   write-back                 end of the cycle the last beat is in W
   descriptors of a beat      when the beat is in E2
   T stall                    T issues and takes nothing while a marker is
                              in W (rules 0 and 1)
   ========================== ===============================================

.. table:: Flush rules

   ==== ============================================= ===================
   Rule Marker                                        Result
   ==== ============================================= ===================
   0    clears its link, emits its releases and       fails, finding 1
        ``flush_done`` in W (the specification's
        text)
   1    clears its link in W, emits its releases and  passes
        ``flush_done`` in E2
   2    T takes nothing while a marker is in flight,  passes
        the marker clears and emits in E2 (the lane
        RTL)
   ==== ============================================= ===================

.. table:: Pipeline model checks

   ================ ========================================================
   Property         Check
   ================ ========================================================
   data             "segment started from the wrong context"
   ownership        "context read while another segment owns it", "bypass
                    from a segment that does not own the context"
   no revival       "flush cleared a context before its write-back",
                    "context read before its link's flush cleared it"
   order            "descriptor emitted on the wrong side of its link's
                    flush"
   no deadlock      liveness "the lane drains" (from every state a state
                    with an empty pipeline and no flush pending can be
                    reached), and rumur's stuttering deadlock detection
   ================ ========================================================

Walk values are stored relative to the start value of the next segment of
their context, and epochs relative to the link's epoch at T. A context at
rest therefore always reads 0, which keeps the run to 0.6 million states.

The model leaves out the walk itself (successors, start slots, look-ahead,
parking and check sequences), descriptor contents and the room check on the
descriptor and request queues. That check only delays a take, which the free
arrival of descriptors already covers. Every channel of a flushed link is
treated as having an open frame. The lane RTL clears one channel a cycle
with T held, which rule 2 models as a clear in one cycle. The model also has
a single context store with one bypass, whereas the lane RTL keeps a
channel's state in five stores with registered writes, a read ahead and
forwarding, which the context store model follows.

Context store model
-------------------

The context store model follows the lane as the RTL builds it, from the
segment port to the release stage. It keeps the port with its ready register
and two-entry queue, the beat issue of T with its hold from a flush marker to
``flush_complete``, and the five stores that carry a channel's state from one
segment to the next, each with the read, write and forwarding of the RTL.
Link 0 carries channels 0 and 1 and link 1 carries channel 0. Staging may
offer a descriptor on a link in any cycle while the link does not wait for a
flush, and holds ``segment_valid`` until the port takes it. A segment walks 1
to 3 beats, one for each staging beat it touches, and its first beat is its
head beat. The queue room flags and the event backlog together form one free
input, ``hold``, which may be high in any cycle.

No stage behind T stalls, so every store sees the same stream of tokens,
shifted in time, and the stages between two stores carry nothing that either
store looks at. The model therefore lines the stores up on one stream of four
tokens: the beat that T issues and three registers behind it.

.. table:: Stages on the token stream

   ======== =========== ============= ================= ======
   Token    Walk store  Residue store State and release Tail
                                      stores            store
   ======== =========== ============= ================= ======
   issued               X2            K
   1        B           X3            Z1
   2        D           X4            Z2
   3        W           S             Z3                C
   ======== =========== ============= ================= ======

.. table:: Stores as modelled

   ======== ================ ======================= ===================== ====================================
   Store    Module           Read                    Write                 Forwarding
   ======== ================ ======================= ===================== ====================================
   tail     ``lane_window``  in C by the first beat  direct, at the end of none
                                                     the cycle the last
                                                     beat is in C
   walk     ``lane_walk``    the context and the     registered for both,  the read in B takes W's write of the
                             parked place            lands a cycle after   cycle (``written``,
                             (``back_store``) in B   the last beat leaves  ``written_back``), and otherwise the
                             into registers          W                     registered write (``pending_context``,
                             (``stored``,                                  ``pending_back``). A segment that
                             ``stored_back``) used                         directly follows takes W's output
                             in D                                          (``load_own``, decided in B).
   residue  ``lane_checks``  in X3 into a register,  registered            the read in X3 takes the registered
                             used in X4                                    value (``ahead_pending``), X4 takes
                                                                           a write-back of the cycle between
                                                                           (``forward``), and a segment that
                                                                           directly follows takes S's output
   state    ``lane_emit``    in Z1 at an address     registered, also for  ``read_pending``, the bypass from
                             registered in K         a cleared channel     Z2, and ``known`` with the
                                                                           write-back in Z2. A channel not
                                                                           known loads the fresh value.
   release  ``lane_emit``    in Z2                   direct                the bypass from Z3
   ======== ================ ======================= ===================== ====================================

The walk context and the parked place are read a cycle ahead so that the
walk's load starts from registers. When one idle cycle or one beat of another
segment separates two segments of a channel, that read in B meets the first
segment's write-back while its last beat is still in W, so it takes W's output
as well as the registered write. The model keeps the parked place as a value of its own,
written with the walk context, and checks it at every load from the store. A
segment that directly follows takes the parked place from W with the rest of
the walk context, so that bypass is checked once, as the walk's.

The flush starts in the cycle after the marker is in Z3. In each of the
following cycles the state store reads one channel of the link through its
read port, reports it and writes it back cleared, and the release flags of
that channel are read and cleared. The model walks the two channels of the
link, where the RTL walks eight. ``flush_complete`` follows the last channel,
and the link's staging may offer a descriptor again from then on.

A context value is a count of the beats its channel has walked, modulo 4,
kept relative to the start of the next segment of the channel that T takes,
so a context at rest reads 0. State and release values also carry an epoch,
which taking a marker moves into the old epoch for every value of the link
and the flush moves back as it clears. Ghost fields follow, for every store,
the value of each channel's last completed write, where a write completes at
the end of the cycle in which the segment's last beat leaves the stage, and
which segment owns a context between its load and its write-back. The W, S
and tail stores are never cleared, so their checks compare counts alone.

.. table:: Context store model checks

   ================== ======================================================
   Property           Check
   ================== ======================================================
   data               "*store* read missed the last completed write", at
                      every load of a context from a store, the registered
                      write or the fresh value, and at every flush read
   order              "*store*: segment started from the wrong context". A
                      segment loads, by any path, what the channel's
                      previous segment left, or the cleared state and
                      release contexts after a flush of its link.
   ownership          "*store* read while another segment owns the
                      context", "*store* bypass from a segment that does not
                      own the context"
   flush after the    "flush cleared a context before its write-back",
   write-back         "flush read the wrong context"
   segment port       "segment queue overflow", "ready for both links"
   no deadlock        rumur's stuttering deadlock detection in every run,
                      and with ``DRAIN_CHECK=1`` the liveness property "the
                      lane drains" (from every state a state with no
                      descriptor offered or queued, an empty pipeline, no
                      write pending and no flush can be reached)
   ================== ======================================================

Three configurations must pass, each with ``hold`` free. The default starts
channel 0 of link 0 unwritten, and the others as if a segment had been
written once, which keeps the run to 0.5 million states. ``UNWRITTEN=1``
starts every channel unwritten, so each channel's first segment loads the
state store's fresh value (1.5 million states). ``DRAIN_CHECK=1`` adds the
liveness proof (0.5 million states). With ``hold`` low the queue never holds
two descriptors (probe 7 passes after 0.3 million states), so its second
entry is only used behind a rising flag, as the lane document describes.

The model leaves out the following. Every segment continues its burst, so
the walk's load of its own start for a start of burst, and the restart of
the residue and state at a start of burst or a gap, are not modelled. The
walk, residue and tail stores start with the value a channel's first segment
expects, although their RTL contents are unknown after reset, because that
segment is only walked when it starts a burst. Contents of the contexts, the
walk, the check sequences, descriptors and outcomes are not modelled. The
flush walks two channels, link 1 has no segments on its channel 1, and the
link waits for ``flush_complete`` rather than ``flush_done``. The staging
read and its latency and the stages between the stores are left out as
described above.

.. table:: Context store model mutants

   ========== =================================================== ================================
   Mutant     Fault                                               Verdict
   ========== =================================================== ================================
   1          walk context read in B ignores the registered       walk read missed the last
              write                                               completed write
   2          walk write lands a cycle late                       walk read missed the last
                                                                  completed write
   3          residue load without ``forward``                    residue read missed the last
                                                                  completed write
   4          residue read ahead without ``ahead_pending``        residue read missed the last
                                                                  completed write
   5          state read without ``read_pending``                 state read missed the last
                                                                  completed write
   6          ``load_known`` without the write-back in Z2         state read missed the last
                                                                  completed write
   7          no walk bypass                                      walk read while another segment
                                                                  owns the context
   8          residue bypass ignores the link                     residue bypass from a segment
                                                                  that does not own the context
   9          release bypass takes Z3's input                     release: segment started from
                                                                  the wrong context
   10         tail write lands a cycle late                       tail read missed the last
                                                                  completed write
   11         flush starts with the marker in K                   flush cleared a context before
                                                                  its write-back
   12         T takes again while the flush runs                  state read missed the last
                                                                  completed write
   13         T stays held after ``flush_complete``               deadlock, and the lane drains
                                                                  violated
   14         ready whenever T's segment nearly ends, whatever    segment queue overflow
              the queue holds
   15         parked place read in B ignores W's write            back read missed the last
                                                                  completed write
   16         parked place read in B ignores the registered       back read missed the last
              write                                               completed write
   17         walk context read in B ignores W's write            walk read missed the last
                                                                  completed write
   ========== =================================================== ================================

Mutant 12 shows why T holds during the flush. The flush owns the state
store's read address, so the first beat of a segment of the other link that
reaches Z1 meanwhile loads the channel being flushed.

The probes state that a collision never happens, and each must fail:

1. the walk context read in B takes the registered write,
2. a residue load takes ``forward``,
3. a residue read ahead takes the registered write,
4. a state read takes the registered write,
5. a state load finds its channel known through the write-back in Z2,
6. a one-beat segment hands its walk context on,
7. the segment queue holds two descriptors,
8. a marker directly follows its link's last beat,
9. the parked place read in B takes W's write of the cycle,
10. the walk context read in B takes W's write of the cycle.

The model finds no fault in the lane RTL's context handling.

Findings
--------

Flush releases overtake the segment ahead
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Under rule 0 the marker's release descriptors leave the lane before the
descriptors of the beats ahead of it, which are still in E1 and E2. The
shortest trace has a one-beat segment S of link 0 directly followed by link
0's marker M.

.. table:: Trace under rule 0

   ===== ==== ==== ==== ==== ==== ==== ==========================================
   Cycle T    R1   R2   W    E1   E2   Event
   ===== ==== ==== ==== ==== ==== ==== ==========================================
   1     S                             S taken
   2     M    S                        read of S issued, M taken
   3          M    S                   context of S read
   4               M    S              S walked and written back
   5                    M    S         M clears link 0, emits its releases and
                                       ``flush_done``
   6                         M    S    S emits its descriptors after the release
   ===== ==== ==== ==== ==== ==== ==== ==========================================

When the last beat of S ends frame A and opens frame B of the same channel,
the release for B (to the end of S) reaches the aligner ahead of A's deliver
descriptor, and the aligner frees A's pages before it reads them. The
minimal change to the rule is that the marker clears the contexts when it
reaches W, as written, and emits its release descriptors, partial frame
events and ``flush_done`` when it leaves E2, behind every descriptor of the
beats ahead of it. Rule 1 models this change and passes. The lane RTL (rule
2) holds T from the marker until the flush is reported and clears in the
emit stage, which also passes. The testbench case is
``tests/cases/protocol/flush_behind_last_beat.txt``.

A release must wait for the reads ahead of it
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The specification has the aligner take descriptors in order and apply a
release descriptor at once. When the aligner takes the next descriptor while
a record is still being read (``ALIGNER_IN_ORDER_RELEASE=false``), the model
fails in five steps.

1. Channel 0 commits a segment with a data frame A and a request R.
2. The lane emits deliver A (release point inside A's page), the request and
   a release to the end of the segment.
3. The aligner takes deliver A and starts its record.
4. The aligner takes the release and frees A's page.
5. The aligner reads A from the freed page.

The rule needed is that a release, from either kind of descriptor, takes
effect only after the last staging read of every earlier deliver descriptor
of its link has returned. The model applies the stronger form (one
descriptor at a time) and passes. The aligner design's release queue already
meets the rule. The testbench case is
``tests/cases/protocol/release_behind_record.txt``.

Staging space for open frames
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With link 0's pool at 3 pages instead of 4 the model deadlocks. Channel 0
opens frame f in page 0 and its tail segment fails, channel 1 opens frame g
in page 0, and channel 0 sends nothing more. The pages held are f's head,
the page that the failed segment took and g's head, so g's tail waits for a
page that only g's own completion could free. A frame whose tail was lost
stays open, and keeps its pages, until its channel's next segment or a cut.
The space must therefore cover an open frame on every channel of the link
and a segment being written. At full size that is at most 8 pages for each
of 8 open frames and 2 pages for the segment, 66 of the 128 pages. The
testbench case is ``tests/cases/protocol/partial_frames_hold_pages.txt``.

A burst continues across a lost start of burst
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The specification's drop filter section lets a segment continue its
channel's burst when no sequence number is expected. With that rule
(``CONTINUE_UNEXPECTED=true``) the filter configuration fails in three
segments of channel 0, right after a reset or a rejoin of link 0.

1. Segment 0 (SOB, a passed SID) passes its header CRC and fails its payload
   CRC. Its header opens the channel's burst with the pass decision, and
   no number is expected, because nothing has been committed since the
   reset or the FLUSH.
2. Segment 1 (SOB, a dropped SID), the first of a dropped burst, fails its
   header CRC or is passed over at a full segment FIFO, so staging never
   sees it.
3. Segment 2 (no SOB, the dropped burst) finds the burst open and no number
   expected, so it continues segment 0's burst and is committed.

The model has no EOB, so its passed burst ends at segment 0. In a real
stream the passed burst's EOB segment must be lost at its header as well,
because a header with EOB closes the burst. From then on a number is
expected, and every later segment of the dropped burst continues the pass
decision. The rest of the burst therefore takes
staging pages and lane cycles, counts as committed and never as dropped,
which the interface document's SID drop filter section rules out for a
dropped burst whose first segment was lost. No frame is delivered, because
the walk waits for a start of burst. With the two SIDs swapped, the rest of
a passed burst is counted as dropped by the filter.

The rule needed is that a segment continues a burst only when a sequence
number is expected and the segment carries it, so a segment that follows
nothing but a failed header is judged by its own SID. The model passes with
that rule (the default). With it, the FLUSH's clear of the open bits no
longer changes any decision, because the FLUSH also forgets the expected
numbers (shown in a scratch run that kept the open bits). No testbench case
covers this trace yet.

Decisions
---------

The models rest on these readings of the specification and the interface
document.

* A segment directly follows another when its first beat enters W in the
  cycle after the other's last beat. After an idle cycle the context read
  already sees the write-back.
* The write-back lands at the end of the cycle in which the last beat is in
  W. If it landed one cycle later, a segment of the same channel that
  follows after one idle cycle would read the old context, which the single
  bypass does not cover (shown in a scratch run of the pipeline model).
* The T stall lasts the one cycle the marker is in W. Under rule 1 the model
  also passes with no stall at all (0.59 million states).
* A marker needs the same room in the descriptor queue as a segment.
* The flush releases an open frame to the end of the last segment of its
  channel that the lane walked.
* A failed or dropped segment keeps the page it took, to be written again by
  the channel's next segment. The staging design returns the page, which
  needs less space.
* The lane's choice between its links and the merge's priority for requests
  are free choices in the message model, which covers both.
* A gap-only descriptor's start, the channel's committed position when the
  skip completes, is always the end of the last segment of the channel that
  the lane walked, so the lane may release the open frame to either. The
  model checks that they agree and releases to the walked end.
* A frame left open by a burst that ended without an EOB segment stays open,
  with its pages, behind dropped bursts that find no gap, as the interface
  document has it. The space for one open frame per channel already covers
  it, so the truncated-bursts configuration passes.

Running
-------

``make model`` runs ``formal/murphi/run.sh`` once per line of
``formal/murphi/model.mk``. Each run copies the model to
``build/murphi/<run>/``, sets the constants named on its line, and runs::

   rumur --deadlock-detection MODE --pack-state off --threads N --colour off \
     --output model.c model.m
   cc -O2 -mcx16 -o model model.c -lpthread
   timeout 300 ./model

The filter configurations are the make variables ``MURPHI_FILTER``,
``MURPHI_FILTER_LINKS`` and ``MURPHI_FILTER_CHANNEL0`` of
``formal/murphi/model.mk``. The message model uses stuck detection and the
pipeline model stuttering detection, except for the pipeline mutant that
only the liveness check is meant to catch, which runs with deadlock
detection off. A run that must pass uses 2 threads. A run that must fail
uses 1 thread, so that the first error and its trace are the same on every
run, and passes only when the verifier stops on the expected message. A
missing tool,
a constant that is not found exactly once, a compile error, a run past 300 s
or an output with no state count or no verdict fails the target. Mutants
(``MUTANT``) plant one fault each, and probes (``PROBE``) state that a
collision the model is meant to cover never happens, so each must fail.

Results
-------

Rumur v2025.02.02 with GCC 12.4, on a shared 15-core machine. Times are wall
clock.

.. table:: Model runs

   ====================================== ================================ ==================== =========== =======
   Run                                    Fault or question                Result               States      Time
   ====================================== ================================ ==================== =========== =======
   link_flush                             none                             pass                 1,581,516   63 s
   ALIGNER_IN_ORDER_RELEASE=false         release while a record is read   page used while it   5,429       0.2 s
                                                                           is not held
   POOL_LINK0=3                           staging one page short           deadlock             1,116,005   85 s
   MUTANT=1                               failed segment committed         sequence gap missed  20          0.0 s
   MUTANT=2                               rejoin without waiting for SOB   walk met an          11,077      0.4 s
                                                                           unexpected fragment
   MUTANT=3                               aligner never releases           every walked page is 369,930     25 s
                                                                           freed
   MUTANT=4                               newest request sent first        overtook an earlier  6,652       0.3 s
                                                                           frame of its kind
   MUTANT=5                               marker clears both links         every committed      404,093     28 s
                                                                           frame is delivered
   MUTANT=6                               release frees one page too many  page freed that is   1,040       0.0 s
                                                                           not held
   MUTANT=7                               no ``flush_done``                deadlock             300,062     23 s
   MUTANT=8                               marker ahead of committed        delivered a frame    206,271     12 s
                                          segments                         that is not
                                                                           deliverable
   MUTANT=9                               request sent twice               delivered a frame    1,593       0.1 s
                                                                           that is not
                                                                           deliverable
   MUTANT=10                              lane takes a link's newest       overtook an earlier  1,418       0.0 s
                                          segment                          frame of its kind
   MUTANT=11                              CRC failure treated as a flush   flush_done for a     32          0.0 s
                                                                           link that is not cut
   MUTANT=12                              lane ignores descriptor room     queue overflow       1,316       0.0 s
   PROBE=1 to 4                           a request overtakes data, a      each probe reached   41 to       0.5 s
                                          committed segment waits ahead                         10,969
                                          of the marker, the marker
                                          flushes an open frame, a walk
                                          restarts after the rejoin
   filter                                 none                             pass                 906,357     37 s
   filter, TRUNCATED_BURSTS=true          none                             pass                 2,609,846   103 s
   both links                             none                             pass                 734,721     31 s
   filter, CONTINUE_UNEXPECTED=true       the specification's text         segment decided      615         0.0 s
                                                                           against its own SID
   filter, MUTANT=13 to 23                see Filter mutants               the expected message 100 to      0.0 to
                                                                           each                 469,478     35 s
   filter, PROBE=5 to 11                  see Drop filter                  each probe reached   100 to      0.0 to
                                                                                                42,857      2.5 s
   channel 0 alone, PROBE=12              a frame stays open behind a skip probe reached        4,177       0.2 s
                                          without a gap (truncated bursts)
   lane_pipeline                          none (rule 1)                    pass                 613,447     7.5 s
   FLUSH_RULE=2                           none (lane RTL)                  pass                 484,347     5.5 s
   FLUSH_RULE=0                           the specification's text         descriptor emitted   51,626      0.1 s
                                                                           on the wrong side of
                                                                           its link's flush
   FLUSH_RULE=2 MUTANT=3                  clear two cycles early           flush cleared a      1,812       0.0 s
                                                                           context before its
                                                                           write-back
   MUTANT=1                               no bypass                        context read while   5,151       0.0 s
                                                                           another segment owns
                                                                           it
   MUTANT=2                               bypass ignores the link          bypass from a        5,689       0.0 s
                                                                           segment that does
                                                                           not own the context
   MUTANT=3                               clear two cycles early           flush cleared a      1,945       0.0 s
                                                                           context before its
                                                                           write-back
   MUTANT=4                               T stalls while any marker waits  deadlock             27          0.0 s
   MUTANT=4, no deadlock detection        T stalls while any marker waits  the lane drains      446,115     7.2 s
                                                                           violated
   MUTANT=5                               bypass takes W's input           segment started from 5,151       0.0 s
                                                                           the wrong context
   MUTANT=6                               ``flush_done`` when the marker   context read before  18,165      0.1 s
                                          is taken                         its link's flush
                                                                           cleared it
   PROBE=1 to 4                           a bypass, a bypass from a        each probe reached   5,151 to    0.0 s
                                          one-beat segment, a T stall                           14,513
                                          inside a segment, the marker in
                                          W behind its link's last beat
   ====================================== ================================ ==================== =========== =======

.. table:: Context store model runs

   ====================================== ================================ ==================== =========== =======
   Run                                    Fault or question                Result               States      Time
   ====================================== ================================ ==================== =========== =======
   lane_stores                            none                             pass                 533,630     21.3 s
   UNWRITTEN=1                            every channel starts unwritten   pass                 1,487,336   58.9 s
   DRAIN_CHECK=1                          liveness                         pass                 533,630     78.3 s
   MUTANT=1 to 12 and 14 to 17            see Context store model mutants  the expected         2,745 to    0.0 to
                                                                           message each         90,084      1.8 s
   MUTANT=13                              T stays held after the flush     deadlock             247,351     8.1 s
   MUTANT=13 DRAIN_CHECK=1 HOLD=0         T stays held after the flush,    the lane drains      149,890     19.5 s
   MAX_BEATS=2, no deadlock detection     segments of 1 or 2 beats         violated
   PROBE=1 to 10                          see Context store model          each probe reached   60 to       0.0 to
                                                                                                12,719      0.2 s
   ====================================== ================================ ==================== =========== =======

Each context store model run also spends about 11 s compiling the generated
C. The whole target, 88 runs, took 1,252 s on the shared 15-core machine.
Times follow the machine's other load.

The ghost checks added with the filter also apply to the release 1.0
configuration. MUTANT=1 now stops at "sequence gap missed", two segments in,
because the failed segment that it commits sets the expected number past the
lost segment. Before the sequence check existed it stopped at the delivery of
that segment's frame, which MUTANT=8 and MUTANT=9 still show.
