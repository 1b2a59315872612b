Design review
=============

The plan was reviewed against the requirements by working concrete cases
through it. Each row gives the failing case, its severity, the change made
and the test or run that covers it. The state of each covering test is kept
in the known-issues list of the README.

.. table:: Findings

   == =============================== ======== ================================== ==================================
   #  Failing case                    Severity Fix                                Covered by
   == =============================== ======== ================================== ==================================
   1  Back-to-back 6-byte requests    serious  Two requests per transmit word, a  Capacity derivation in the
      need 191 M words/s with one              tag no longer than the MAC header  interface document. Full-rate
      request per word, and minimum            it replaces, descriptor queues and Verilator runs ``full_rate_
      VLAN frames 155 M words/s,               counters taking three frames per   requests`` and ``full_rate_
      against 150 M words/s.                   cycle.                             min_pdu``.
   2  A request behind a 600-word     serious  The merge decides the word stream  Testbench latency check on
      transmit FIFO waits 4 µs.                in core_clk, requests first, and   ``request_latency`` (eight
                                               holds the word FIFOs below 64      channels of 1,524-byte frames
                                               words.                             on links 0 and 1, requests on
                                                                                  link 2), worst latency reported.
   3  One 72-bit word per core cycle  serious  Two words per core cycle into the  Full-rate Verilator run with
      carries only 844 MB/s.                   word FIFOs.                        maximum-size frames.
   4  The left transmit pairs cross   serious  A left transmit domain with its    Clock-crossing list, routed
      from tx_sclk to a second PLL             own word FIFO from core_clk, both  crossing check, testbench cases
      clock with no synchronizer,              locks in the transmit reset,       ``tx_phases`` and
      and a left unlock resets                 training after every transmit      ``left_pll_unlock``.
      nothing.                                 reset.
   5  A request in the extended       serious  Request descriptor as soon as the  Testbench case ``piggyback``
      header of a 1,518-byte frame             HCS passes.                        with latency measured.
      waits for the CRC-32, 5.3 µs.
   6  A link-1 segment completing a   serious  Flush marker in the segment queue  Both Murphi models. Testbench
      frame sits behind a link-0               behind the last committed          ``link_cut_clock`` with cuts at
      segment when link 1 dies, so             segment. The lane clears contexts  several drift offsets compared
      delivery depends on drift.               when it takes it.                  with the model.
   7  A word FIFO reset on one side   serious  Both sides of every two-clock      Testbench cases
      only replays 600 stale words             structure reset together, the      ``core_reset_mid_traffic``,
      after relock.                            reader released first, discards    ``tx_reset_mid_traffic`` and
                                               counted, training after every      ``link_cut_*`` with an access in
                                               transmit reset.                    the first cycle after each reset.
   8  A bit error turns a length of   serious  Sync word on every segment, header Testbench case
      6 into 134 and the receiver              CRC-8 checked before the length is ``corrupt_segment``, in which
      swallows eight segments, then            used, header errors counted apart  only the damaged segment's
      the link is cut.                         from payload errors.               channel loses data.
   9  Fixed 4 KB rings per channel    serious  32 KB per link shared in 256-byte  Occupancy derivation in the
      overflow at 6 KB when eight              pages, aligner serves in lane      specification, full-length run
      link-1 frames finish together.           completion order.                  ``full_rate_occupancy`` with
                                                                                  STAGING_PEAK reported.
   10 A queue-depth request is 7      moderate Frame length from the FC decode,   Model unit test and testbench
      bytes, so a fixed step of 6              7 for FC 0xC8, accepted.           case ``concat_requests``.
      lands inside it.
   11 The lane and the aligner share  moderate Lane first on the read port. It    Latency check on
      one staging read port.                   needs 600 of the port's 1,500      ``request_latency``.
                                               MB/s.
   12 A request overtaking its own    moderate Data keeps channel order and       Message-level Murphi model and
      channel's data breaks a single           requests keep their own order.     the testbench order check.
      channel order.
   13 One-byte segments need a new    moderate Segment payload 6 to 256 bytes.    Full-rate run
      segment every 1.56 cycles.                                                  ``full_rate_min_segments``.
   == =============================== ======== ================================== ==================================

Second review
-------------

.. table:: Cases from a second reading of the plan

   == =============================== ======== ================================== ==================================
   #  Failing case                    Severity Fix                                Covered by
   == =============================== ======== ================================== ==================================
   14 A bit error before the link     serious  After a failed HCS the rest of the Model unit test and testbench
      shrinks LEN. The HCS fails but           burst is discarded and the walk    case ``corrupt_hcs`` with a
      the walk steps on by the bad             waits for the next start of burst. forged request inside the
      length into the payload, where           Nothing after a failed HCS in a    payload.
      a forged request with a good             burst is released.
      HCS is sent.
   15 A core reset alone resets both  serious  Every reset of either word FIFO,   Testbench case
      word FIFOs but not the transmit          including a core reset, is         ``core_reset_mid_traffic`` with
      domains, so the left pairs can           followed by training written       the two transmit clocks at
      restart a word off with no               through both FIFOs.                different phases.
      training.
   16 A request arriving just after   serious  Request words may interrupt a      Interface document (strobe codes
      a 1,518-byte record starts               data record at any word boundary,  0x4 and 0x5), testbench decoder
      waits 1.13 µs, which takes the           with their own strobe codes.       and latency check on
      budget to 3.06 µs.                                                          ``request_latency``.
   == =============================== ======== ================================== ==================================

Release 1.0 findings
--------------------

These were found on the built design at its first release, not in the plan.

.. table:: Findings on the released design

   == =============================== ======== ================================== ==================================
   #  Failing case                    Severity Fix                                Covered by
   == =============================== ======== ================================== ==================================
   17 The transmit slow clock comes   serious  The routed arrivals of both clocks ``flow/check_gearbox_phase.py``
      from CLKOS, not from CLKDIVF,            at every gearbox are written by a  in every place and route and in
      and no check measured its                post-route script and the margin   CI, run record "Clock arrivals,
      phase at the gearboxes. A                to the assumed window is checked   gearbox phase and hold with
      routed offset outside the                at every seed.                     skew", tests in
      window corrupts every pair                                                  ``tests/flow``.
      while every simulation passes.
   18 Hold was checked with no clock  moderate The hold check charges each        ``flow/check_hold.py
      skew, so a skew above the                endpoint the routed clock          --arrivals`` in every place and
      worst slack of 0.407 ns would            arrival at its capture less that   route and in CI, same run
      go unseen.                               at its launch.                     record, tests in
                                                                                  ``tests/flow``.
   19 16 of 30 top-level cases left   moderate The interface document lists the   Every top-level case, with a
      the error capture unchecked              errors that may be captured when   wrong expectation that must
      where errors come close                  their order is free; the model     fail in CI.
      together or near a reset.                gives that set and the testbench
                                               passes one member only.
   == =============================== ======== ================================== ==================================

Drop filter review
------------------

The plan's drop filter for the second release was reviewed by working cases
through it, and its message model found one more.

.. table:: Findings on the drop filter plan

   == =============================== ======== ================================== ==================================
   #  Failing case                    Severity Fix                                Covered by
   == =============================== ======== ================================== ==================================
   F1 A table sweep after the core    serious  The sweep runs inside the core     Testbench case
      reset stalls the window, so a            reset, whose unit copies stay set  ``filter_core_reset_first_cycle``
      read in the first cycle after            until every table is swept.        (table set, core reset in
      it returns a stale word and a                                               traffic, window read and write in
      reload loses drop bits.                                                     the first cycle after it).
   F2 The sweep stall fills the       serious  As F1: the links stay in reset     The same case, with full-rate
      segment FIFOs, so segments and           during the sweep.                  traffic from the first cycle and
      their requests are lost.                                                    the request latency checked.
   F3 A host write and a lookup on    moderate The lookup takes the written bit   Testbench case
      one table word in one cycle              when its word is written in that   ``filter_write_meets_lookup``.
      read undefined block RAM data.           cycle.
   F4 A dropped burst whose first     moderate A segment with no open burst is    Testbench cases
      segment is lost passes                   judged by its own grant SID.       ``filter_first_segment_lost`` and
      unfiltered.                                                                 ``filter_gap_in_dropped_burst``.
   F5 A gap found at a skip entry     moderate A skip that finds a gap queues a   Testbench case
      never reaches the lane, so an            gap-only descriptor, which         ``filter_gap_at_skip_open_frame``
      open frame keeps its pages.              flushes the open frame.            and the message model.
   20 While no sequence number is     moderate No burst is continued while no     Message model (its default rule,
      expected, a burst's decision             number is expected.                and a run of the old rule that
      carries across a lost end and                                               must fail), testbench case
      start of burst into the next                                                ``filter_lost_end_and_start``.
      burst.
   21 The lane can emit 103 requests  moderate The request queue is 192 deep, so  Overflow check at the queue's
      after the almost-full flag,              at least 167 entries are free      write in every top-level case, a
      against exactly 103 free                 when the flag rises.               queue model in the lane
      entries.                                                                    testbench, case
                                                                                  ``request_almost_full_burst``.
   22 A segment dropped at a full     minor    Link counter 8 and capture code    Receive unit testbench (the
      receive FIFO shows only as a             0x28 count it.                     count against the segments
      sequence gap.                                                               passed over, four seeds, a
                                                                                  planted double count that must
                                                                                  fail, ``make rx-test`` in CI).
                                                                                  No top-level case drives a full
                                                                                  FIFO, so counter 8 and code
                                                                                  0x28 are not checked.
   23 Two behaviour-preserving lane   minor    Both are taken with the filter,    Logic proven equal by Yosys
      edits were held back from                since the second release places    equivalence, the lane's smoke,
      release 1.0 because either               the design afresh anyway.          model cases and planted faults
      would re-place the design.                                                  (out-of-context record, run 53),
                                                                                  and the second release run.
   == =============================== ======== ================================== ==================================

Receive link counts review
--------------------------

The link counts that leave the receive domain as Gray codes, the CRC error
limit decided in the deframer and the cut counted at the deframer's stop
were reviewed by working cases through them cycle by cycle, with a model of
the code crossing over random routed delays, drift and core clock phases,
and with eleven added cases in the receive link testbench.

.. table:: Findings on the receive link counts

   == =============================== ======== ================================== ==================================
   #  Failing case                    Severity Fix                                Covered by
   == =============================== ======== ================================== ==================================
   R1 With staging stalled beyond 12  moderate None in the design: the interface  The interface's Error capture
      µs, a cut's discarded entries            orders these behind the segments   states it. No top-level case
      and the partial frames it                before the cut point, which the    cuts a link during a stall.
      flushes are counted after their          stall holds.
      decision window.
   R2 A CRC_ERROR_LIMIT written at    minor    None yet: the reference model      The receive link testbench's
      or below the running count is            refuses such a description where   case for that write (the RTL
      refused by the reference model,          the interface says the next error  cuts at the next error and
      while the interface defines it.          cuts the link.                     counts nothing after it).
   R3 The specification's crossing    minor    ``stopped`` added to the table.    ``flow/check_crossings.py`` on
      table left out the stop flag.                                               every seed.
   R4 The payload count's row gave    minor    Row corrected; the ordering        Receive link testbench payload
      its step a cycle late.                   argument is unchanged.             limit cases.
   == =============================== ======== ================================== ==================================
