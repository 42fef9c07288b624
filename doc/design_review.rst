Design review
=============

The plan was reviewed before design work by working concrete cases through
it. Each row gives the failing case, its severity, the fix that the
specification now carries, and the test or run that covers it. A row whose
test has not run yet is marked open. Results are from the engine
testbench, the top-level testbench (seed 1) and the Murphi runs recorded in
the run records. Rows 47 to 59 review two changes before their RTL: the
drain swap of the level tables (*Drain*) and the record bus narrowed to one
record word per cycle. Their trial figures come from copies of the model
that are not in the repository, so they guide the runs named in each row
and replace none of them.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 26 20 8

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - 1
     - One instrument carries the channel and both ports subscribe. Cache
       reads for 17.3 one-record frames per feed frame need 34.6 cycles
       against 15.4 spare, so the receive FIFOs overflow after about 3 ms.
     - critical
     - The builder reads only in cycles 0 and 1 of a message or while the
       engine is idle.
     - Top-level test ``one_instrument_line_rate``
     - passes in the top-level short and long forms

   * - 2
     - Ports served in turn put the second port at about 1,090 ns, and two
       dirty instruments at frame start add a record.
     - critical
     - One read is written into every assembling port. A frame started on an
       idle port carries one record.
     - Top-level test ``latency_idle``
     - passes, worst 701.1 ns on both ports (full form, release run)

   * - 3
     - A delete of a cached level needs the fifth cached tick before the
       cache row is read, so it takes 14 to 15 cycles.
     - critical
     - The fifth tick and count are also kept in LUT RAM.
     - Engine tests ``best_deletes`` and ``alternating``
     - passes, 12 cycles per message at most

   * - 4
     - A message reads a slot empty, the drain writes a stash entry there,
       and the message overwrites it. The scrubber can likewise invalidate
       a slot just written.
     - critical
     - Drain writes only in cycle 0 of the next message and is cancelled if
       the message wrote its target. Scrub writes are cancelled the same
       way.
     - Murphi model of the message path. Engine test ``bank_collisions``
     - passes

   * - 5
     - A clear zeroes only the summaries, a later insert read-modify-writes a
       word and brings old bits back, and the successor scan finds a
       phantom level.
     - critical
     - A word whose summary bit is clear reads as zero.
     - Engine test ``rebuild_shared_word``
     - passes

   * - 6
     - A window move from 10,000 to 10,200 publishes a bid at offset 100 as
       10,300 with no stale flag.
     - critical
     - Base and map writes travel in order with the feed and clear the slot
       and make it stale. A mask write sets the added instruments dirty.
     - Engine test ``window_map``. Top-level test ``window_and_map``
     - passes

   * - 7
     - Both lines restart at 1 with 5,000,000,001 expected, every packet is
       skipped as old and the book stays unflagged.
     - critical
     - The header carries a session number. A new session is a gap and is
       adopted.
     - Murphi model of arbitration. Top-level test ``session_restart``
     - passes

   * - 8
     - A reset of one side of a receive FIFO while the arbiter is at word 41
       of 92 makes it read the next header as a message.
     - critical
     - A flush is a frame abort on both sides. The arbiter abandons the
       packet and keeps its expected number.
     - Top-level tests ``reset_feed_mid_packet`` and ``reset_book_mid_frame``
     - passes

   * - 9
     - A transmit reset after the builder cleared the dirty bits of queued
       records leaves a deleted level at every customer.
     - critical
     - A transmit reset aborts the frame being built and sets the dirty set
       to the subscription mask.
     - Top-level test ``reset_tx_quiet_instrument``
     - passes

   * - 10
     - One busy instrument fills the transmit FIFO with 53 one-record
       frames, so every record leaves about 75 us old.
     - major
     - A port starts its next frame only when no committed frame waits to
       begin sending.
     - Top-level test ``one_instrument_line_rate`` (record age)
     - passes, oldest record 12.4 us against two frame times of 24.6 us

   * - 11
     - The middle third of the die holds about 72 block sites against the
       engines' 104, and 112 after the six-level change.
     - major
     - The engines take columns 31 to 95 with 14 sites per row each.
     - Site count of the floorplan regions. Full-size placement
     - passes at six levels: each engine region's 28 sites hold the engine's
       28 blocks, and in the release run of commit 96ab5b9 seeds 1, 9, 11
       and 13 met every clock, hold and crossing

   * - 12
     - A record's receive time has no source, since the feed port writes
       only the UDP payload.
     - minor
     - The frame descriptor carries the receive time, and the engine keeps
       it with the last sequence number.
     - Top-level test ``receive_time``
     - passes

   * - 13
     - A host window write in the middle of a rebuild clears the slot, the
       remaining snapshot levels are applied and the snapshot end clears
       stale, so a partial book is published as good.
     - critical
     - A host clear also clears ``rebuild``. A snapshot end clears stale only
       while ``rebuild`` is set, and snapshot levels are ignored without it.
     - Model unit test ``flags.host_write_during_rebuild_stays_stale``.
       Engine test ``window_map``
     - passes

   * - 14
     - A book-domain reset during a displacement loses the victim and the
       stash, while the tables and stale flags survive and no gap is
       declared, so books with missing levels are published as good.
     - critical
     - After a book-domain reset every engine sweeps its tables and marks
       every slot stale and changed before it accepts a message. The
       arbiter restarts unsynchronized.
     - Engine test ``reset``. Top-level test ``reset_book_mid_frame``
     - passes

   * - 15
     - The drain moves a successor from the stash to a bank between the
       message's bank read and its stash search, so the quantity is missed.
       A stash hit can also move before its update is written.
     - critical
     - The drain writes and frees the stash entry together, only in cycle 0
       of the next message, and is cancelled if the message changed the
       target or the entry.
     - Murphi model of the message path. Engine test ``bank_collisions``
     - passes

   * - 16
     - With line A down, a gap set directly on the stale flags overtakes a
       queued snapshot of an instrument, which then clears stale without the
       lost update.
     - critical
     - A gap travels to both engines as a message through their queues, in
       order with the feed.
     - Model unit tests ``decoder.host_writes`` and
       ``flags.gap_during_rebuild_stays_stale``. Top-level test
       ``gap_both_lines``
     - passes

   * - 17
     - A register read of a feed port whose receive clock has stopped waits
       for an acknowledge forever, and the host loses every register.
     - major
     - Each access has a timeout in the bridge domain and returns a timeout
       status. That domain takes no new access until its handshake is idle.
     - Top-level test ``stopped_rx_clock``
     - passes

   * - 18
     - The host writes a feed port register while that port's receive clock
       is stopped. The access ends with the timeout status, yet the write is
       applied when the clock returns, perhaps minutes later, and the host
       cannot learn that it was. With a slow clock the apply races the
       timeout, so the write cannot be withdrawn.
     - major
     - A done answer to a write whose access already ended with the timeout
       status, also one arriving in the cycle of the timeout, is counted in
       ``late_writes`` and named in ``late_address``. Late reads, abandoned
       answers and accesses refused at once are never counted.
     - Proof ``rtl/bridge/reg_master.sby``. Bridge testbench (seeds 1 to 5,
       six planted faults caught). Top-level test ``late_write``
     - passes

   * - 19
     - An insert with four live candidates and a full stash, or a price
       outside the window, drops a level, and a slot left good publishes a
       book without it.
     - critical
     - The event is counted, sets ``stale`` and clears ``rebuild``, and only
       a whole snapshot of the instrument makes it good again.
     - Top-level tests ``insert_failure`` (ticks picked by the model's
       collision planner) and ``out_of_window``. Model test
       ``collisions.plan_ends_in_one_insert_failure``
     - passes on seeds 1 to 3

   * - 20
     - A frame carries a state read before one the port has already sent,
       so a subscriber trades on an older book.
     - critical
     - Each record is read once at its grant, a later change sets the dirty
       bit again, and a port fills one frame at a time. The order rule and
       its exceptions are in the specification, section *Order of published
       states*.
     - Order check on every record of every top-level case, case
       ``order_checker``, bench option ``--plant-reorder``
     - passes on seeds 1 to 3

   * - 21
     - Line A keeps its link but its source stops, and line B loses one
       packet so that its next packet waits ahead. A's FIFO is empty, so the
       wait rule "every line that is up has a packet ahead" never holds and
       the gap timer never starts. At one packet every 20 us the channel
       waits for the 1 ms line timeout, neither updated nor marked stale.
       The same holds when B, holding the packet ahead, then loses link.
     - critical
     - The arbiter waits, with its gap timer running, whenever no head can
       be taken and either line, up or down, has a packet ahead. The
       largest-skew argument still bounds a lagging copy to 25 us against
       the 30 us timer.
     - Murphi checks ``arbiter_waits_for_up_lines`` (earlier rule fails the
       invariant) and ``arbiter_silent_line_beside_down_line``. Model tests
       ``arbiter.silent_up_line_gap_within_timeout``,
       ``arbiter.silent_up_line_beside_down_line`` and
       ``arbiter.skew_of_25us_with_a_lost_packet``. Top-level tests
       ``gap_silent_line``, ``gap_silent_beside_down`` and
       ``skew_lost_packet``
     - passes

   * - 22
     - A window base is write-only and reads zero, so a host cannot read
       back what it configured and a misconfigured window is hard to find.
     - minor
     - Each arbiter keeps every accepted base in one block RAM, cleared with
       the map after a book-domain reset. A read returns the last accepted
       base or zero, and base writes during the clear are dropped and
       counted.
     - Top-level test ``window_base_readback``
     - passes

   * - 23
     - RXC reaches the IDDRX1F through the primary clock tree T later than
       the data. With the PHY in RGMII-ID mode (data valid 1.2 ns each side)
       the hold margin is 0.853 - T ns, negative for any T above 0.853 ns.
     - major
     - A DELAYF on every RXD and RX_CTL pin loads tap 39 after
       configuration, the delay of the vendor's centred mode, with the
       PHY's clock delays on. At that tap the capture closes for T between
       0.231 and 1.827 ns with an assumed 25 ps tap. Row 29 moves the tap
       at run time.
     - ``tb_capture`` (default tap) and the DELAYF count in ``make
       netlist-smoke``, the top-level testbench's pin relation
       (``RGMII_INSERTION_PS``), ``make pack``
     - open for an unscanned port: T and the tap step have no source
       (*External interface timing*, *RGMII receive*)

   * - 24
     - A book-domain reset with both output ports idle zeroes the frame
       queue's write pointer at once, while the transmit side learns of the
       reset only through the FIFO's flush handshake a few cycles later. In
       between it sees a queued frame and puts a one-byte burst on TX_EN.
     - major
     - The FIFO raises ``rd_holding`` from the cycle its reset request
       arrives, and the port takes the write pointer one cycle later and
       starts no frame while ``rd_holding`` is up.
     - Top-level test ``window_base_readback`` (book-domain reset with the
       outputs idle)
     - passes

   * - 25
     - A flag written as "set, else clear" in a 125 MHz port becomes a
       flip-flop whose data input is the constant, steered by its clock
       enable and local reset. The placer leaves such a flip-flop far from
       its logic: one IGMP phase flag of feed port 2 sat about 40 tiles from
       its port and limited tx_clk to 120.6 MHz on two seeds of four.
     - major
     - Every flag of the feed and output ports is written as one enable with
       its set term as data. Synthesis stops on a netlist that has a
       constant-input flip-flop in those ports.
     - ``scripts/check_constant_flops.py`` in ``make synth``, its cases in
       ``make check-selftest``, the full-size release run
     - passes: no such flip-flop in the ports of the release netlist (46
       in that of commit 6659ba4); tx_clk 129.9 to 143.0 MHz on the seven
       routed seeds of the release netlist

   * - 26
     - An engine holds the arbiter back, so line B's copy waits at its head
       and line A's packet is applied for longer than ``line_timeout``. The
       RTL timed a line out from the last packet taken, so both lines went
       down while they held packets, and with ``gap_timeout`` at or above
       ``line_timeout`` the one-line gap then skipped messages that line A
       was about to deliver. After a link loss the RTL also waited for a
       packet before counting the line as up, so a hole on the other line
       took a gap at once.
     - major
     - A line is silent only while it has link and holds no packet in its
       FIFO or reader, and it times out after ``line_timeout`` of silence.
       A line whose link returns is up at once.
     - Arbiter testbench cases ``line_timeout_queued``,
       ``line_timeout_timing`` and ``link_return``. Model tests
       ``arbiter.line_timeout_with_packet_queued`` and
       ``arbiter.link_return_counts_as_up``, directed case
       ``arbiter/line_timeout_queued``. Murphi check
       ``arbiter_timeout_with_packet_queued``. Top-level test
       ``line_timeout_queued``
     - passes: ``line_timeout_queued`` in the short and full forms (seed 1, 16,485
       checks in the full form); on the arbiter before the change it fails 103
       of 8,620 checks. The arbiter testbench, model tests and Murphi checks
       pass

   * - 27
     - A book-domain reset zeroes the output port's frame queue write
       pointer and the FIFO's published commit pointer at once, several bits
       in one book_clk cycle, while the transmit side still samples them as
       Gray codes. Only the order of the reset request and the sampled
       pointer kept the transmit side from taking a value that is neither
       the old pointer nor zero, and a receive FIFO had the same jump on a
       receive-domain reset.
     - major
     - Every FIFO and length queue Gray pointer steps back to zero one bit
       per cycle, and only while the other side holds. A request or answer
       of the reset handshake ends only once the side's pointers are zero,
       and a request rises only once the last answer has fallen.
       ``time_gray`` jumps to zero only in a reset that every destination
       shares (*Clock and reset plan*, *Gray-coded crossings*).
     - ``make gray-proof`` (tasks ``feed`` and ``output``, which fail on
       the FIFO of release 1.0). Top-level tests ``reset_book_mid_frame``,
       ``reset_tx_quiet_instrument``, ``reset_feed_mid_packet`` and
       ``window_base_readback``
     - passes

   * - 28
     - Sessions S1, S2 and S3 follow each other and line B still sends S1.
       An S1 packet is neither the current nor the previous session, so it
       restarted the channel, and line A's next S3 packet restarted it
       again. A line two sessions behind made the channel stale with every
       packet and applied old messages over the new session.
     - critical
     - Sessions are ordered by serial-number arithmetic on the 16-bit
       field. A packet of an older session is dropped without a restart or
       a gap, leaves the gap timer running and is counted in
       ``old_session`` (the previous session) or ``older_session``.
     - Arbiter testbench cases ``session_lag_two``,
       ``older_drops_keep_timer`` and ``session_wrap``. Model tests
       ``arbiter.session_lag_two``, ``arbiter.session_order_wraps`` and
       ``arbiter.older_session_after_reset``, directed cases
       ``arbiter/session_lag_two`` and
       ``arbiter/older_session_after_skipped_one``. Murphi check
       ``arbiter_session_flapping``. Top-level test ``session_lag_two``
     - passes: ``session_lag_two`` in the short and full forms (seed 1, 27,513 checks
       in the full form, sessions 0xfffe, 0xffff and 0x0000); on the arbiter
       before the change it fails 905 of 10,448 checks

   * - 29
     - The receive capture of row 23 has no run-time remedy. If T is
       2.6 ns, tap 39 leaves T - D = 1.625 ns, beyond the 0.853 ns hold
       limit, so the port drops every frame, and no register can move the
       delay.
     - major
     - Each port's five DELAYF cells are stepped at run time from
       ``RX_DELAY``, with a ``SWAP`` bit for an eye near half an RXC
       period. The host scans one line of a channel at a time on live
       traffic while the other line carries the channel, and sets the middle
       of the longest clean run. With a 25 ps tap the scan leaves at least
       0.176 ns of margin for any T.
     - Top-level test ``rx_eye_scan`` (the host's scan through the bridge),
       ``tb_capture`` tap, ``SWAP`` and scan points and
       ``scripts/rx_eye_range.py`` in ``make netlist-smoke``. Top-level case
       ``eye_scan_failed`` narrows the PHY's valid window of feed port 2 to
       750 ps (an eye of 10 taps around the kept tap 39) and of port 3 to
       400 ps (no eye). Both scans must fail with the run that the capture
       timing gives, and leave the kept target in ``rx_target`` with the
       cells there. Line A must be readmitted once tap 39 measures clean,
       and ``exclude_b`` must stay set with ``taken_b`` still until the PHY
       is mended and the kept target measures clean, with no gap or stale
       record on channel 1
     - passes in simulation: ``rx_eye_scan`` in the short and full forms (seed 1) at
       insertion delays of 100, 975, 2,600 and 4,900 ps, and fails on a copy
       whose capture ignores ``SWAP``. The tap step and the DELAYF port
       behaviour are assumed (*External interface timing*, *Range of the eye
       scan*). ``eye_scan_failed`` passes in the short form at seeds 1 to 4
       and the full form at seed 1 (commits da535e9 and c49153b, runs of 9
       and 10 taps).
       It fails on a host that clears the bit without writing back the kept
       target, on one that readmits the line whatever the kept target
       measures, on one that never readmits it, with a 1,500 ps window (the
       scan passes) and with a packet lost on line B during the scan. The
       routine's wait for ``RX_DELAY`` now compares ``TAP`` and ``SWAP`` with
       the values written, and fails when the host drops ``SWAP`` from its
       write

   * - 30
     - Three claims rested on runs that were not committed: the line
       arbiter's interface cycle counts, the 36-bit layout of the DP16KD
       model under the netlist smoke test, and three planted faults listed
       as equivalent from a reading of the RTL. Fault 5 of those is not
       equivalent. Its group test reads bit 64 of a 64-bit word, which
       synthesis takes as one, while the engine testbench under Verilator
       reads it as zero and passes.
     - major
     - A directed testbench measures at the arbiter's ports the counts that
       its interface page and the latency budget give, apart from the
       restart of a wait one cycle after a take. Yosys ships DP16KD only
       as a black box, so the model is run against Yosys's own mapping of
       every block RAM shape of the card, and every DP16KD configuration of
       the card's netlist must be among those run. Faults 1 and 2 are
       proven equivalent by Yosys, which now refuses a mutant that reads an
       undefined bit, and fault 5 is caught by a four-state engine test.
     - ``make arbiter-cycles`` (CI), ``make -C tests/top ram-modes`` in
       ``make netlist-smoke``, ``make faults-equiv`` (release run),
       ``make engine-successor`` and fault 5 of ``make faults`` (CI)
     - passes: 27 of 27 arbiter counts. The interface page gave the
       728-message run as 8,733 cycles with no end points, and the test
       measured 8,732 from the first descriptor to the last take inclusive,
       which is 7 + 727 x 12 + 1; the page now states those end points and
       that figure. The block RAM check passes 8 of 8 shapes and 3 of 3
       configurations, faults 1 and 2 are proven, and fault 5 is caught

   * - 32
     - The arbiter holds session 0x4000 and the publisher comes back without
       its state on session 0x0001. By the ordered comparison 0x0001 is
       49,153 behind, so every packet on both lines is dropped as older.
       Dropped packets keep both lines up and no head is ever ahead, so no
       gap is declared and the channel's records stay good while the market
       moves. A session exactly 32,768 away is older from either side.
     - critical
     - The publisher steps its session by one (modulo 65,536) at every
       restart and keeps it across its own restarts and a failover. The
       arbiter takes only a session 1 to 256 behind the current one, or the
       previous session, as older and any other as a restart, so 0x0001
       after 0x4000 restarts at once. An older-only timer starts at an older
       drop and stops at any packet of the current session taken. After
       ``gap_timeout`` with older packets from every line that is up, the
       arbiter declares a gap, and with older packets from both lines the
       next older packet is a restart. A line that lags never restarts the
       channel.
     - Arbiter testbench cases ``session_wrap``, ``session_goes_back``,
       ``older_only_restart``, ``older_one_line`` and ``older_line_down``.
       Model tests ``arbiter.session_goes_back``,
       ``arbiter.older_only_restart``, ``arbiter.older_one_line`` and
       ``arbiter.session_order_wraps``. Murphi checks
       ``arbiter_publisher_goes_back``, ``arbiter_older_dropped_for_good``
       and ``arbiter_one_line_restart``. Top-level case
       ``session_goes_back``: from session 0x4000 the publisher returns on
       0x0001 (a restart at once), on the previous session 0x4000 and on one
       256 behind (each stale between ``gap_timeout`` and ``gap_timeout``
       plus two frames, then a restart), and on one 257 behind (a restart
       at once), each rebuilt
     - passes: ``session_goes_back`` and ``session_goes_back_traffic`` pass
       at seeds 1 to 40 in the full and the short form (run records,
       *Session return cases*). The earlier failures at seeds 4, 32 and 33
       came from the testbench. Line B's late copy of the old session's last
       heartbeat reached its head in the same cycle as line A's first packet
       of session 0x3F00, and taken a cycle later it returned the older-only
       timer to idle, as the specification requires, so the testbench now
       drains both receive FIFOs before a restart. The failure at seed 18
       came from a per-instrument bound that the builder's shared pointer
       does not meet, so the case bounds the channel's first stale record
       and the specification states that the pointer is shared.
       ``session_goes_back_traffic`` now compares every record between an
       older-only restart and the rebuild (row 61)

   * - 33
     - A PHY that stops RXC while its link is down leaves ``rx_link`` high,
       so line A goes down only by its timeout and its return is no link
       edge. It is up again only with its first frame. The feed is quiet
       with a heartbeat every 100 us and A lags B by 22 us. RXC returns at
       *t*, the publisher sends P at *t* + 30 us and Q at *t* + 35 us, and B
       loses P. Q arrives ahead on B with A still down, so B is the only
       line up and the gap comes 3 cycles after Q. A's copy of P arrives at
       *t* + 52 us, inside the 25 us skew. A rule that brings any line back
       only with a packet fails the same way for every PHY.
     - major
     - A line is up from the cycle its ``rx_link`` rises, with
       ``line_timeout`` counted afresh from there. The feed port holds
       ``rx_link`` low while its receive beat, synchronized to book_clk, has
       not changed for 15 book cycles, so a stopped RXC also gives a link
       edge. A silent line that is up then delays a gap by at most
       ``gap_timeout``, as row 21 allows.
     - Model test ``arbiter.link_return_burst`` with the figures above, with
       a link edge (no gap) and without one (the gap it replaces). Top-level
       case ``link_return_burst`` with the figures above (heartbeats every
       90 us, ``line_timeout`` shortened to 200 us and line A down for
       300 us), for a PHY that keeps RXC and one that stops it with the
       in-band link left up, expecting line A up within 3 us of the return,
       no gap and no stale record
     - passes in the short and full forms (seed 1, commit fe1cf7c). On the
       design before the change the stopped RXC leaves line A down at its
       return and the channel takes a gap. The model test passes

   * - 34
     - A switch that snoops IGMP drops a port's group when its link goes
       down. The sender reports only when ``ENABLE`` is set, every
       ``REPORT_INTERVAL`` (60 s), after a query or on command, so after a
       link drop the line carries nothing for up to 60 s. For that time the
       channel has one line and any packet lost on the other is a gap. The
       same follows a link drop in the middle of an eye scan.
     - major
     - The sender sends a report when ``rx_link`` rises while ``ENABLE`` is
       set, and a second one 1 s later in case the first is lost.
       ``rx_link`` crosses to tx_clk as a level through two stages.
     - Top-level case ``igmp_link_return``: a link drop with RXC running
       and a 20 us stop of RXC with the in-band link left up, each expecting
       one report within 20 us of the return, no report for a 200 ns stop or
       with ``ENABLE`` clear, and in the full form the repeat 999 to
       1,001 ms after the first report
     - passes in the short form (seed 1, commit fe1cf7c) and the full form
       (seed 1, commits 8b30cec and 2beb202, the second with the RTL of
       fe1cf7c), with reports 0.48 and 0.52 us after the
       returns and repeats 999.66 and 999.75 ms after them. On the sender
       before the change no report follows either return. A copy that
       ignores ``ENABLE`` and takes a 20-cycle quiet beat as a link loss
       sends the three reports that it must not, and with its repeat at
       990 ms it repeats 989.70 and 989.75 ms after the first reports

   * - 35
     - A scan of two passes of 128 taps holds the line at about 192 failing
       settings, since an eye is 64 taps wide (1.598 ns at the assumed
       25 ps). With a dwell of 32 frames of the other line that is at least
       80 ms at line rate and 0.6 s on a quiet feed with a heartbeat every
       100 us. A packet lost on the other line meanwhile is a gap, so the
       scan is not free of cost. Only a host rule keeps the two lines of a
       channel from being scanned together, and then every message at their
       common failing taps is lost. The failing settings also put about
       6,000 errored frames per scan through the FCS check, and one in 2^32
       passes it with wrong prices.
     - major
     - The host sets the scanned line's exclude bit (``exclude_a`` or
       ``exclude_b``) before the first step and clears it after a clean
       dwell at the chosen tap. Packets of an excluded line are dropped
       before any decision and counted in ``excluded``, and the line is
       neither up nor ahead for the gap rules. A write that sets the bit
       while the other line's bit is set is ignored and the bit reads back
       clear. An excluded line gives no cover, so a packet lost on the other
       line during a scan is a gap, which the specification now states.
     - Arbiter testbench case ``exclude`` and model test ``arbiter.exclude``.
       Top-level case ``line_exclude``: ``exclude_a`` set and read back,
       ``exclude_b`` refused while it is set and taken once it is clear,
       ``excluded`` against the frames of line A, ``taken_a`` still, and a
       packet lost on line B a gap within 5 us with the outputs idle.
       Top-level case ``eye_scan_abort`` scans line A with its bit set.
       Top-level case ``rx_eye_scan`` sets and reads back the bit of each
       scanned line, clears it after the chosen tap measures clean, and
       expects ``excluded`` to rise by the scanned port's ``FRAMES_GOOD``
       with ``taken`` still. Top-level case ``eye_scan_live`` scans line A
       at 2,600 ps, outside tap 39's window, and at the first setting inside
       the eye with the wrong ``SWAP`` (in-band link up, every frame failing)
       writes ``exclude_b`` and expects it to read back clear, then loses a
       packet on line B and expects one gap, every instrument stale within
       5 us of the packet ahead, records equal to the model and ``excluded``
       equal to line A's good frames. Top-level case ``eye_scan_channel1``
       scans feed ports 2 and 3 at 2,600 and 100 ps with the bits of line
       arbiter 1 and the checks of ``rx_eye_scan``, and expects channel 0's
       bits clear at every setting and its ``excluded`` still
     - passes: ``rx_eye_scan`` in the short form (seed 1, commit 2d01497)
       and the full form (seed 1, commit 2d01497, 418,392 checks), and
       ``eye_scan_live`` in the short and full forms (seed 1, commit
       264f649), where the first stale record follows the packet ahead by
       0.69 us. Planted faults in copies of the arbiter, short form (seed 1,
       testbench of commit 264f649): a
       refusal that is not enforced fails ``eye_scan_live`` (``exclude_b``
       reads 1, then no gap and wrong records), an excluded line left up for
       the gap rules fails it with the stale record 30.69 us after the packet
       ahead, and an exclude bit that does not drop line A's packets fails
       both cases (``excluded`` +0 and ``taken`` +233 for 233 good frames in
       ``rx_eye_scan``). ``line_exclude`` passes in the short and full forms
       (seed 1, commit fe1cf7c) and fails on the arbiter before the change.
       The arbiter testbench case and the model test pass.
       ``eye_scan_channel1`` passes in the short form at seeds 1 to 4 and the
       full form at seed 1 (commits da535e9 and c49153b), with ``excluded``
       equal to the good frames of each scanned port of channel 1. It fails
       with the host's writes of the bit sent to line arbiter 0, with the bit
       left set after the scan, with the tap set one step off the middle,
       with the expected eye taken from the other port, and with a packet
       lost on the other line during the scan (2 gaps, 91 stale records)

   * - 36
     - The scanned port loses link in the middle of a scan whose eye lies at
       taps 20 to 83. If its PHY keeps RXC, settings 40 to 60 fail for want
       of frames, the longest run is 61 to 83 and the scan ends at tap 72,
       11 taps (0.275 ns) inside the last passing tap instead of about 32.
       If the PHY stops RXC, the write of the next tap ends with the timeout
       status and the port takes no access until its handshake is idle, so
       the host cannot restore the old tap. When RXC returns the late write
       sets a tap outside the eye, and every frame fails its FCS until the
       host notices. DELAYF reports no tap, only CFLAG, so nothing in the
       cell shows it.
     - major
     - The tap and ``SWAP`` of each port are kept in the bridge's global
       register ``rx_target`` *n* (0x0014 + *n*, usb_clk) and cross to
       rx_clk as a held level, taken once two samples agree, so a write never
       waits for RXC and a receive-domain reset keeps the target.
       ``RX_DELAY`` is read only and shows the target taken, ``CURRENT``,
       ``MOVING`` and ``LIMIT``. A setting fails only when the scanned port
       saw at least *N* / 2 frames and counted errors. Too few frames, a
       timed-out access, a stopped or reset receive clock of either port and
       a latched link loss in the PHY's register 1 abort the scan, which
       writes back the old target and starts again after the link has been
       up for the hold-off (*Feed port*, *Scan abort*). A book-domain reset
       clears the exclude bits, so every dwell read also reads the scanned
       line's bit, and a failed read or a clear bit aborts the scan. On that
       abort the host sets the bit again as soon as the book domain is out of
       reset, before anything else, then writes back the target, configures
       the book domain again and keeps the bit set until the scan is over.
       No FIFO is read during the 46 us map clear after the reset, so a bit
       set within it lets no packet of the line be taken, and since the map
       is written only after the bit is back, a packet taken later finds an
       empty map.
     - Bridge testbench case ``rx_target`` (targets written with one rx clock
       stopped and another in reset), top-level case ``rx_eye_scan`` on the
       new registers, and top-level case ``eye_scan_abort``: the host's scan
       with the abort rules, a link drop with RXC running and a stopped RXC at
       two settings inside the eye, the kept target written back (status 0x00
       within 5 us) and read back with the cells there after the 200 us
       hold-off, the third scan ending at the middle of the eye, and
       ``late_writes`` unchanged. The bench's MDIO PHY latches register 1 bit
       2 low. Top-level case ``eye_scan_reset``: a 10 us receive-domain reset
       of the scanned port, then of the other port, each inside a dwell a
       quarter of the eye from its edge, with the kept targets away from tap
       39 and tap 39 outside the other port's eye. Each must abort the scan
       within 30 us by a rule that names the reset port, leave both targets
       and taps as they were, raise ``FLUSHES`` of the reset port by one and
       leave no domain busy, and the third scan must end at the middle of the
       eye with ``late_writes`` unchanged and no gap. A 10 us book-domain
       reset in a new scan, once inside a dwell and once at the PHY read that
       ends a setting, where the exclude bit goes unread longest, must abort
       the scan once through the exclude bit. The abort must come within 30 us
       of the reset inside a dwell (one dwell read and the 10 us timeout of
       the read of the bit) and within 100 us between settings (the rest of
       the MDIO frame, the move, the 25 us wait and one read of 1c). The bit
       must read back set once, within the 45.5 us map clear after the release
       inside a dwell and within 10 us of the abort between settings, and
       still read 1 at the end of the scan. ``taken_a``, which restarts with
       the reset, must end at 0 inside a dwell and at its value when the bit
       was back between settings, while ``excluded`` and ``taken_b`` rise. The
       targets, taps and ``late_writes`` must stay, ``FLUSHES`` of both ports
       must rise by one, and the scan after the card is configured again must
       end at the middle of the eye. Top-level case ``eye_scan_channel1``
       runs the routine of ``rx_eye_scan`` and ``eye_scan_live`` through a
       10 us book-domain reset inside a dwell of a scan of port 3. The bit
       must be back once, within the map clear, the book domain configured
       again once, and line B readmitted at its kept target with ``taken_b``
       0 since the reset and both channels rebuilt
     - passes: ``eye_scan_reset`` passes in the short form at seeds 1 to 8 and
       in the full form at seeds 1 to 3 (commit de080bc). Inside a dwell the
       book-domain reset aborted the scan 10.6 to 18.1 us after it, each time
       through a read of ``exclude_a`` that ended with 0x01, the bit was back
       2.3 to 4.1 us after the release, and line A had no packet taken.
       Between settings the scan aborted 56.0 to 63.0 us after the reset on
       ``exclude_a`` reading 0, the bit was back 47.4 to 55.9 us after the
       release, up to 10.4 us after the map clear had ended, and line A had 11
       to 32 packets taken, every one before the bit was back. The log shows
       the map written again only after that, so these packets met an empty
       map, which no check asserts. ``excluded`` rose by 503 to 557 in the
       short form and 4,286 to 4,436 in the full form. The new checks fail at
       seed 1 of the short form on a host without the read of the bit (no
       abort, ``taken_a`` 260 in a dwell and 92 between settings) and on one
       that never sets it again (three aborts, ``taken_a`` 480 and 500).
       Before the second placement was added they also failed on a host that
       sets the bit only after the hold-off (372 us after the release,
       ``taken_a`` 155) and on one that reads it once per setting (abort 95 us
       after the reset, bit back 86.6 us after the release, ``taken_a`` 42).
       ``eye_scan_abort`` and ``rx_eye_scan`` pass in the short form at seeds
       1 to 4 and in the full form at seed 1 with the new reads, the top-level
       short form passes 36 of 36, and the bridge testbench passes 2,237
       checks with its proof and its six planted faults caught. Earlier runs:
       ``eye_scan_abort`` fails on the design before the change and with the
       target write dropped while RXC is stopped, and the receive resets of
       ``eye_scan_reset`` fail with the write-back of the kept target dropped
       and on a planted fault that loads tap 39 during a receive reset (commit
       91c72cb). In a run with the reset held for 4 us and the line not held
       idle, a 4.9 us reset of the other port fell between two reads of a
       dwell, went unseen and cost a packet of the only line. Not run: a
       second book-domain reset during the hold-off, and a wrongly captured
       packet that passes its FCS while the bit is clear.
       ``eye_scan_channel1`` passes in the short form at seeds 1 to 4 and the
       full form at seed 1 (commits da535e9 and c49153b), with the bit back
       16.0 to 22.6 us after the release in the short form and 2.0 us in the
       full form. It fails on a routine that skips the configuration (the
       snapshot cycles do not complete), on one that sets the bit again only
       60 us after the abort (76.5 us after the release, ``taken_b`` 36), and
       on one that never sets it again

   * - 37
     - A write-side reset finds the published commit pointer and the read
       pointer of a receive FIFO at 300 (Gray 0x1BA). The reader blocks
       ``rd_valid`` only from the cycle after the reset request arrives, and
       the pointer arrives with the request. In an Icarus run of
       ``frame_fifo`` in this state ``rd_valid`` rose for one cycle before
       ``rd_flush``, with ``rd_level`` at 724, and the reader took a stale
       word. With a walk to zero that starts with the writer's hold and
       clears the lowest set bit first, the first step (0x1B8) decodes as
       303 and the same run gives a level of 3 and the same stale word. The
       one-bit rule alone therefore does not keep the reader off old words,
       and the arbiter and the transmit side are each protected only by the
       flush that follows one cycle later. With the walk in place the reader
       no longer takes an old word, but a side still left its hold once the
       other side's handshake bit had fallen, whether or not its copy of
       that side's pointer had taken the last step. When the handshake bit
       resolves a cycle ahead of that step, the writer leaves its hold with
       an old read pointer and ``wr_free`` offers up to 511 words more than
       the FIFO holds.
     - minor
     - The source starts its walk only after it has seen the other side's
       answer, so the destination is already held. Each side also keeps its
       request or answer up until its own synchronized copy of the other
       side's pointer reads zero, and once its handshakes have ended it
       stays held until its registered copy reads zero. The time base is
       not walked, because a reset of one receiving domain must not move
       the time that six domains share.
     - ``make fifo``: 204 of 204 checks pass. The same testbench fails 11
       on the FIFO without the zero wait and 199 on release 1.0, whose
       reader takes words 512 behind its pointer. ``make gray-proof``
       passes. ``make zero-wait-proof`` proves with late resolution in every
       synchronizer that no side out of its hold has a copy of the other
       side's pointer ahead of that pointer, for the FIFO at
       ADDR_BITS 2 in the feed and output configurations (12 of 12,
       including covers of each side leaving its hold and BMC runs that
       fail on the FIFO without the zero wait and without the hold on the
       registered copy). At the card's ADDR_BITS 9 no proof task finished
       within 40 minutes
     - passes; proof of the zero wait at ADDR_BITS 9 open

   * - 38
     - At six levels ``version`` still reads 0x00010000, and no register
       gives LEVELS. Host software cannot tell whether the image publishes
       96-byte or 112-byte records or has the delay registers, and an eye
       scan run on a release 1.0 image writes a register that gives no
       acknowledge, so every step ends after ``reg_timeout``.
     - minor
     - ``card`` sets the bridge's version from the release and LEVELS
       (0x00020000 for release 2.0), and a read-only feature word gives
       LEVELS and the presence of the delay registers. Host software checks
       both before it subscribes or scans.
     - Top-level case ``host_identity`` reading ``version`` and
       ``features`` against the LEVELS of the build and writing both
     - passes in the short and full forms (seed 1, 6 levels, commit
       fe1cf7c) and fails on the bridge before the change. The interface
       gives ``features`` only the level count, so the presence of the
       delay registers is not checked

   * - 39
     - The specification still gives ``count`` 1 to 14 and ``levels`` 5 in
       the frame header table, bids in bytes 16 to 55, at most 14 records
       under *Conflation and output* and five-level snapshots in its
       opening, with six levels only in a paragraph after the record table.
       A checker built from the tables rejects every frame of the default
       build and accepts a frame of 14 records, which at 112 bytes is 1,584
       bytes against the 1,472-byte limit of ``tx_length``.
     - minor
     - The tables give the formats for L levels (a record of 16 + 16L bytes,
       13 records at six levels because 16 + 13 x 112 = 1,472) and name the
       default.
     - ``make docs``. The top-level frame check, which takes its limit from
       the model's ``frame_records``
     - passes: the tables give both formats (``count`` 1 to 14 at five levels and 1 to
       13 at six), ``make docs`` parses them, and the frame check of the top-
       level testbench decodes full 13-record frames in 22 of the 23 publishing
       cases (full form, six levels)

   * - 40
     - A six-level cache row holds 6 x 41 + 3 = 249 bits. Six DP16KD in
       512 x 36 mode give 216, so the cache takes a seventh block, 27 per
       engine, and grows by a sixth against the requirement's tenth.
     - major
     - The count and last quantity of each row (35 bits) sit in its slot's
       state word, in a block of their side, written in the cycle after the
       row. The cache keeps six blocks at five and six levels.
     - Engine testbench, short and full forms at six levels, short form at
       five; ``scripts/level_growth.sh``
     - passes

   * - 41
     - The builder's word search at six levels ran a 32-bit carry chain from
       ``eligible_seen`` into ``pick_word`` and reached 119.25 MHz on seed 2
       out of context, below the 120 MHz target.
     - major
     - The word search runs as two 16-bit searches, the words at or after
       the pointer and all words, and picks after the encode.
     - ``make ooc`` units ``snapshot_builder``, seeds 1 and 2 at six levels
     - passes

   * - 42
     - The model's engine and frame header and both testbenches' sources
       defaulted to five levels, so a build without ``LEVELS`` compared a
       six-level card against five-level records.
     - minor
     - Every default is six. The model's cache tests run at five and six.
     - ``make model-test``, ``make engine-short``, ``make top-short``
     - passes

   * - 43
     - Each published level adds its own compare, shift, price and record
       register to the cache, so the cache's LUT4, CCU2C and flip-flops grow
       by 12 to 16% from five to six levels against the requirement's tenth.
     - minor
     - None found that keeps the 12-cycle schedule and the record port.
       Three restructurings were measured, and the block RAMs are kept.
     - ``scripts/level_growth.sh``
     - open: missed (see the six-level run record)

   * - 44
     - ``make top-short LEVELS=5`` after a six-level build ran the six-level
       binary again, because the top-level testbench built into one folder
       whatever the level count, so a five-level check could pass without
       running.
     - minor
     - The testbench builds into a folder per level count, as the engine
       testbench does.
     - ``make top-short LEVELS=5`` after ``make top-short``
     - passes: it rebuilds and passes 24 of 24 with a 14-record frame

   * - 45
     - The six-level netlist took 62,744 logic cells, 75% of the sites,
       where the static placer spreads towards 70%. Its strict
       legalisation stalled on 12 of 14 seeds, and the two seeds that
       legalised still had about 30,000 arcs to route after 100 minutes.
     - major
     - Each engine's window bases and bitmap summaries sit in two block
       RAMs, read into their output registers while the engine may take a
       message, which takes the card to 59,261 cells (70.9%) and each engine
       to all 28 sites of its region.
     - Full-size placement of seeds 1 to 14, ``make pnr`` in the release
       run, engine testbench full form
     - pass: with the held lone registers pinned (row 64) and one 128-bit
       beat bus per engine in place of the record bus, every seed of the
       release run of dd9a27d legalised within 30 to 40 s and routed with
       router1 in 2,136 to 2,895 s, against 4,345 to 8,142 s in the release
       run of 96ab5b9

   * - 46
     - Each IGMP sender's write strobes were cleared through their local
       set/reset input by the decode of the staged register request. In the
       release run of 680a912 the placer left two strobe flip-flops of a
       sender 30 to 44 columns from the port, so tx_clk's worst path on the
       committed seed 7 ends there (130.68 MHz) and seed 13 missed tx_clk
       (123.33 MHz).
     - major
     - The write enables are decoded from the registers that hold the staged
       access, with no strobe flip-flop of their own, in the same cycle as
       before.
     - Yosys equivalence of the sender before and after, top-level case
       ``igmp``, feed port out of context, full-size seeds
     - passes: equivalent by proof, ``igmp`` and the feed port out of
       context pass, and in the release run of 96ab5b9 seeds 1, 9, 11 and
       13 met every clock with tx_clk at 138.33 to 147.34 MHz and its worst
       path inside output port 0 on every seed

   * - 47
     - The drain swap is to rate each side's table at 1,434 live levels
       (70%), but *Rated load* still gives 819 (40%), says that a stashed
       level waits for a delete and that a faster drain would not raise the
       rating, and no run of the bit-exact model has the swap. A copy of the
       model with the rule (outside the repository) gave these load-study
       results. At 70%, 10^8 operations at seeds 1, 2 and 3 and 10^9 at
       seeds 2 and 3 had no insert failure, with the stash peaking at 7 of
       its 8 entries, against 6 at 40% without the swap over 2.1 x 10^9
       operations. At 72.5%, 10^9 operations had 2 failures at seed 2 and
       none at seed 3, both reaching a full stash, and at seed 1 in 10^8
       operations 75% had 3 failures and 80% 1,498. By the rating rule of
       *Rated load*, the highest load without a failure less one step, the
       swap rates 67.5% (1,382 levels), short of 1,434. With a counter per
       stash entry (row 51) the 72.5% run at seed 2 had no failure and a
       full stash in 11 samples against 12, so the two rules differ there
       by no more than the noise of two events. Without the swap the copy
       failed 186,509 of 1,093,254 inserts at 70% in 2 x 10^6 operations.
       The study also ends a stay whenever an entry's key changes, so with
       swaps its stay figures count walk steps, not how long a level waits.
     - major
     - The model takes the rule (row 50), and *Rated load* is derived again
       from ``make load-study`` with it: the uniform runs from 65 to 80%,
       runs of 10^9 operations at 70 and 72.5% on seeds 2 and 3, two sides,
       and the banded and whole-window books. The rating stays the highest
       load without a failure less one step of 2.5 points. If that stays
       below 70%, the drain needs more before its RTL is written: a counter
       per stash entry (row 51), a second drain step per message in the
       bank cycles left free (1, 5, 9 and 10) or a larger stash, each run
       through the same study. The stay figure follows a level through its
       swaps. The engine testbench's ``rated_load`` case takes the new
       load.
     - ``make load-study``, engine test ``rated_load``
     - pass: with 16 stash entries per side (*Level tables*) ``make
       load-study`` rates 77.5% (1,587 levels), 80% clean over 2.1 x 10^9
       messages on three seeds; eight entries rated 67.5%. Engine case
       ``drain_rated_load`` holds 1,434 levels bit-exact against the model

   * - 48
     - The stash search compares only the valid bit, the side and the key,
       so a stash entry has no epoch. Bid level D (slot 5, tick 100) is live
       in bank 2, and the drain of message *k* chooses to swap stash entry E
       into D's entry. Message *k* is a snapshot begin of stale slot 5, which
       clears it. If the swap is still made in cycle 0 of message *k* + 1, D
       lands in the stash as a valid level of the rebuilt slot, with its old
       quantity and no bitmap bit or cache entry. A snapshot level at tick
       100 is then applied as an update and never reaches the row, and
       without one D holds a stash entry until the next clear and turns a
       later insert of tick 100 into an update. Either way the slot is
       published good without the level after the snapshot end. The
       specification cancels this swap, but the RTL's cancel covers only a
       freed stash entry and a written target, and the model's only the
       slot of the stash entry's own key.
     - critical
     - A swap is cancelled when the message in between clears the displaced
       level's slot, on either side. The RTL compares the slot of the
       captured entry with ``m_slot`` of a clear, and the model compares it
       with ``cleared_slot``. A clear in message *k* + 1 drops D in its cycle
       6, after the swap of cycle 0, as the slot compare of the stash drop
       does today.
     - Murphi model of the message path with the swap. A trial extension of
       ``engine_path.m`` (banks last left, the drain counter and the swap,
       outside the repository) found no error in 5,103,520 states (441 s on
       one thread, past the five-minute limit of ``make model``, so the
       committed model may need its two threads or a cut). Without this
       cancel it fails "every level of the book is placed once" after ten
       messages that end in a clear of the displaced level's slot and one
       more message. At two banks the counter has no say in the choice, so
       the model checks the cancels and not the bank order. Engine test: a swap
       chosen in a message that clears the displaced level's slot, followed
       by a snapshot with and without its tick, tables and records compared
       with the model. Since the RTL and the model would agree on a missing
       cancel, the model unit test checks the record after the snapshot end
       against the snapshot's own levels, for each cancel
     - pass: the RTL and the model cancel the swap; ``bank_collisions`` crafts
       the clear of the displaced level's slot and fails on an RTL copy
       without the cancel (``tests/engine/plant_faults.sh``)

   * - 49
     - Both sides' stashes can walk at once, so cycle 0 can carry a swap on
       each side, and each writes a displaced quantity into the stash.
       ``stash_qty`` is one LUT RAM of 16 words for both sides with one
       write port, already used in cycle 6 (an update) and cycle 11 (a
       victim). The drain read also keeps only 13 bits of each candidate
       (valid, epoch, slot), while a swap needs the whole 54-bit entry of
       bank *v*.
     - major
     - Split ``stash_qty`` into a bid and an ask RAM of eight words, as
       ``stash_info`` already is, since a message writes only its own side
       in cycles 6 and 11. Keep the entry of bank *v* from the drain read,
       because *v* follows from the counter and the bank last left before
       the read. The banks need nothing new: each bank has one port, used in
       cycle 0 by the drain write, 2 by the message read, 3 by the scrub
       read, 4 by the drain read, 6 by the message write, 7 by the victim's
       alternates or the successor, 8 by the scrub write and 11 by the
       victim write, and a swap uses the same write in cycle 0 and read in
       cycle 4. It adds no block RAM and no cache or bitmap access. The
       stash search of cycles 1 and 6 keeps its eight 16-bit compares per
       side and the quantity read port its reads in cycles 7 to 9, and the
       bank last left (2 bits per entry) is not searched.
       Message *k* + 1 still sees every move: its stash search in cycle 1
       reads registers written at the end of cycle 0, its banks are read in
       cycle 2, and its own drain pick reads the stash copy written in cycle
       0 and the candidates in cycle 4.
     - Engine test with both stashes walking in the same messages, tables,
       stash entries and banks last left compared with the model after every
       message
     - pass: one write port kept, the bid quantity written in cycle 0 and the
       ask quantity in cycle 1 (*Drain*); the engine testbench compares both
       stashes after every message

   * - 50
     - The model's ``drain_choose`` sets a move only when a candidate is
       empty, ``DrainMove`` has no displaced level, ``StashEntry`` has no
       bank last left, the only counter is the displacement victim counter,
       and ``drain_commit`` always frees the entry. The engine testbench
       compares the stash without the bank last left, and its drain cases
       (``drain_round``) take every pending move for a placement into an
       empty entry, so they need swap variants of each cancel.
     - major
     - ``StashEntry`` gets the bank last left, set to the victim bank by
       ``insert`` and to *v* by a swap. Each side gets a drain victim
       counter, zero after ``reset``, with an accessor. ``drain_choose``
       picks as before, and when all four candidates are live takes *v*,
       the first bank from the counter that is not the bank last left,
       advances the counter at once, and keeps the displaced key and
       quantity in ``DrainMove`` with a swap flag. ``drain_commit`` also
       cancels a swap when ``cleared_slot`` is the displaced key's slot,
       writes the entry to *v* with its slot's generation, and writes the
       displaced key, quantity and *v* into the same stash entry without
       changing its valid bit or the stash peak. It raises a logic error if
       a swap that is not cancelled finds its target no longer live with the
       displaced key. The RTL advances its counter at the choice in cycle 9,
       cancelled or not, so placement still follows only the messages. The
       testbench compares the banks last left and both counters.
     - ``make model-test`` with cases for the counter order, the bank last
       left, each cancel and a swap on each side. Engine testbench against
       the new model
     - pass: ``make model-test`` 76 passed; the engine testbench compares the
       banks last left and both counters with the model

   * - 51
     - A group of levels with more members than candidate entries keeps one
       member in the stash for good, and its entry walks without end, with a
       bank write and a stash write in every message. The walk is
       deterministic, but the shared counter ties the bank choice to the
       stash occupancy. With four walking entries each finds the counter at
       the same value at every step, so it alternates between bank *d* and,
       when *d* is the bank it last left, *d* + 1. With two it alternates
       between the pairs {*d*, *d* + 1} and {*d* + 2, *d* + 3}. In the trial
       model of row 47 a counter per stash entry gave 1 failure instead of 3
       at 75% and 1,201 instead of 1,498 at 80% (10^8 operations, seed 1).
     - minor
     - None for correctness: the counter and the pointer move only in
       messages. The load study reports the longest walk of a level, and a
       counter per stash entry (2 bits) is the alternative if the rating
       falls short.
     - ``make load-study``
     - closed by the rating of row 47 with the shared counter; the endless
       walk is listed in the known issues

   * - 52
     - The specification reads the drain's candidates in cycle 1. The RTL
       loads their addresses in cycle 3, reads them at the RAM pins in
       cycle 4, tests them in cycles 7 (bids) and 8 (asks), chooses the
       target in 9, tests the message's writes in 10 and arms the move in
       11, and the Murphi model reads in cycle 1. A swap takes the displaced
       level from that read, so the three agree only because no bank write
       lands in cycles 1 to 4. *Drain* also keeps "in the same cycle" from
       its earlier text without saying that the stash write, the free of a
       placement or the displaced level of a swap, lands with the bank write
       in cycle 0.
     - minor
     - The schedule names the pick in cycle 1 and the read in cycle 4, and
       says that no write lands between them. *Drain* says that the bank
       write and the stash write are made together in cycle 0. The Murphi model reads in
       cycle 4, or keeps cycle 1 with that argument in *Protocol models*.
     - ``make docs``. ``make model``
     - pass: *Drain* and *Schedule* name the pick in cycle 1 and the read in
       cycle 4

   * - 53
     - A narrowed record bus must still commit a one-record frame within 30
       cycles of ``changed_valid`` (39 of the take). When the next message
       is taken in cycle 13 of the reporting one, the request reaches the
       engine in cycle 14 and is granted in cycle 11 of that message, 17
       cycles after ``changed_valid``, so the commit must follow the grant
       within 13 cycles. Today it follows in 14 (``rd_valid`` 6 cycles after
       the grant, one stage and seven word writes), and beats that start
       where ``rd_valid`` does today commit in cycle 31 again. The plan
       gives no beat cycles.
     - major
     - The specification fixes the beats at the engine: beat 0, the record
       header, 4 cycles after the grant from the state row of the read slot,
       the bid beats 5 to 7 cycles after it and the ask beats 8 to 10, each
       through one stage, with the builder writing each beat in the cycle
       after it arrives and committing with the last. The commit then comes
       12 cycles after the grant: in cycle 18 with an idle engine, 27 back to
       back, and 28 and 29 with the next message taken in cycle 12 or 13. A
       change one message after another change of the same engine, read for
       the other port, commits in cycle 27 of its own report once the next
       request is raised at the grant.
     - Latency case with the next message taken in cycles 12, 13 and 14 of
       the reporting one and with a second change of the same engine,
       failing any commit later than cycle 30. The Icarus bench behind the
       run record *Builder latency* is not in the repository, so the case
       must be added to a committed testbench
     - pass: beats start 4 cycles after the grant; ``make builder-latency``
       and ``builder_latency_next_message`` (at most 18 of 30 cycles), both
       failing on release 2.0's builder

   * - 54
     - Engines 0 and 2 take messages back to back in the same phase and
       report a change in the same cycle. Port 0 subscribes engine 0's
       instrument and port 1 engine 2's, and both ports are idle. The builder
       reads engine 0 first. With the next request raised as soon as the
       builder sees engine 0's grant (cycle 16 after ``changed_valid``, or a
       few cycles later if the picker starts its search only then), engine 2
       registers it in cycle 17 at the earliest, after its own grant slot of
       cycle 15, and grants in cycle 27, so port 1 commits in cycle 39 with
       the beats of row 53, nine cycles (100 ns) over the builder row.
       Requests raised to both engines at once still leave engine 2's beats
       behind engine 0's seven on the one word path, and port 1 commits in
       cycle 34. The builder row therefore cannot hold in every case with
       one record stream.
     - major
     - The external limit is kept and the arithmetic recorded: the
       specification's *Latency* section gives a record read second for the
       other port its own figure, nine cycles over the row at worst, 747 +
       100 = 847 ns against 1,000 ns. A second beat path, one per port, is
       the alternative if the row must hold. Requests to several engines at
       once would also need a ``rd_slot`` per engine, which is shared today.
     - Top-level case with both ports idle and changes of two engines in the
       same cycle, both engines busy back to back, bounding each port's
       commit by the figure that the specification gives
     - pass with another fix: the engine holds its last rows and reads a
       reported slot ahead (*Builder read slots*);
       ``builder_latency_two_engines`` at most 26 of 30 cycles and ``make
       builder-latency`` at most 38 of 39 cycles from the take

   * - 55
     - Port 1 starts a one-record frame with a slot of engine 2, which grants
       and holds the record. A transmit-domain reset then flushes port 1
       before the first beat, and port 0 does not take the record. If the
       builder takes beats only for a port that takes the record, engine 2
       holds it for good, grants no further read, and none of its 128
       instruments is published again, while the last records that the ports
       sent stay good.
     - critical
     - The builder takes every granted record to its last beat and drops it
       when no port takes it. The engine ends its hold only with the last
       beat. A flush takes the port out of the taking set of a record
       granted before it for good, not only in the flush cycle. *Where
       requests meet* gets the row for a flush while a record is held or
       streaming. A book-domain reset clears the engine's hold and beat
       valid, and the record stage clears within a cycle of the 16-cycle
       reset, so no beat survives it.
     - Top-level ``reset_tx_quiet_instrument`` with the transmit reset at the
       grant, before beat 0 and at each beat, then every subscribed
       instrument published again. ``reset_book_mid_frame`` with the
       book-domain reset at the same points and a request in the first cycle
       after it
     - pass: there is no hold until a take, and the builder captures every
       granted record; transmit and book-domain reset sweeps in ``make
       builder-latency`` fail on two planted faults

   * - 56
     - The plan does not say where the beats come from. The cache's read
       port serves the builder only in cycles 0 and 1 of a message or while
       the engine is idle, so beats read from the rows as they are sent
       would span two or more messages. With messages back to back the bid
       beats could show message *k* and the ask beats message *k* + 1 under
       the flags and ``lastseq`` of message *k*, a state that never existed,
       and two good records of one ``lastseq`` could differ, against *Order
       of published states*.
     - major
     - The engine loads the whole record into a holding register in the
       read slot of its grant, as ``rd_*`` is loaded today, sends every beat
       from that register and grants no other read while it holds one. A
       change of the slot after the grant sets its dirty bit again, so a
       later read publishes it.
     - Murphi check "builder read sees whole messages" (kept). Engine
       testbench: every record assembled from its beats equals the model's
       record after the message before the grant, with the slot changed in
       every message while the record is held and the builder's take delayed
       by another engine's record
     - pass: the rows are read into registers in one read slot; the engine
       testbench checks every record at its grant against the held-record rule
       of *Builder read slots*

   * - 57
     - The plan has the builder raise its next request when it sees the
       previous grant and the engine hold a record until the builder takes
       it, but gives no signal for the take. The grant and the beats each
       pass a register and ``rd_req`` is registered inside the engine, so a
       request raised in the cycle the builder sees a grant leaves the
       engine's registered request high one cycle longer. Since ``rd_slot``
       is shared by all four engines, the slot it then holds can already be
       the next request's slot for another engine. Only the grant spacing of
       four cycles masks this today.
     - minor
     - The specification names the take (a pulse to one engine, after which
       it sends 1 + LEVELS beats back to back, zero outside its beat valid so
       that the builder can OR the four engines), the cycle at which the hold
       ends, and that an engine ignores its request until the second cycle
       after its grant.
     - Top-level testbench assertions: every grant is for the engine and
       slot requested, at most one engine drives beats in a cycle, and every
       record has 1 + LEVELS beats. ``make interface-ports`` on the new port
       tables
     - pass: the read-protocol monitor of ``make builder-latency`` runs over
       every case and fails on a planted double grant

   * - 58
     - At five levels the bids take bytes 16 to 55 of a record, so its third
       level word holds bid level 4 and ask level 0. The plan's beats 1 to
       LEVELS of two levels each, bids then asks, match the record only if
       beat 3 mixes the sides, which the plan does not say.
     - minor
     - Beat *k* carries bytes 16\ *k* to 16\ *k* + 15 of the record at both
       level counts.
     - Engine and top-level short forms with ``LEVELS=5``
     - pass: engine and top-level short forms and ``make builder-latency`` at
       ``LEVELS=5``

   * - 59
     - The narrowed bus turns the record read into a protocol with more
       state than the grant it replaces: a request raised while the previous
       record is still held or streaming, a record held in the engine until
       the builder takes it, a take that must come even when no port wants
       the record, and flushes and resets that can land between grant, take
       and last beat. Rows 55 to 57 each come from one such meeting. The
       Murphi model of the message path checks only that a builder read
       sees whole messages, and no model has the hold and the take.
     - major
     - Before the RTL, a small Murphi model of two engines, one builder
       with two ports, dirty bits, one outstanding request, the hold, the
       take and the beats, with transmit flushes and book-domain resets at
       any cycle, checks that every granted record is taken (no deadlock),
       that no port publishes an older state of an instrument after a newer
       one, and that every record shows a whole number of messages. Each
       counterexample becomes a top-level case.
     - ``make model`` with the new model and a planted fault for each of
       rows 55 to 57
     - pass: ``record_read`` and ``record_read_book_reset`` of ``make
       model`` find no error, and the planted faults of rows 55, 56 and 57
       and of the read-ahead drop are each reported by their property (run
       of the models of commit cf43ce4, *Protocol models*). Two messages
       with a reset did not finish within the limit (known issues)
   * - 60
     - Release 2.0 read as a whole: the builder's budget row did not hold.
       Measured from the take, a change read after another engine's change
       committed after 44 to 62 cycles and a next message taken in cycle 13
       after 40, against the row's 39, because the builder raised its next
       request only when the record before it was almost written and a
       request that missed the engine's grant waited 12 cycles.
     - major
     - The record beat bus, the builder's early request, the engine's held
       record and read-ahead, and a grant's clear no longer counted as an
       update (rows 53 and 54, *Builder read slots*).
     - ``make builder-latency`` (every case of the run record *Builder
       latency* and the same-slot cases, both level counts) and the
       top-level cases ``builder_latency_two_engines`` and
       ``builder_latency_next_message``, each failing on release 2.0's
       builder
     - pass: 195 of 195 checks, at most 38 of 39 cycles from the take at
       six levels; top-level cases at most 26 and 18 of 30 cycles from the
       report

   * - 61
     - With older traffic every 2.5 us the card and the model could adopt
       different packets at a session restart, because the specification
       fixed the restart only against the arbiter's own timer and heads,
       and ``session_goes_back_traffic`` did not compare the stale records
       between the restart and the rebuild (35 differed at seed 18).
     - major
     - *Older sessions only* fixes the restart packet by the book cycle in
       which each packet reaches the arbiter. The model follows it from
       arrival times, and the reference passes each packet on in the cycle
       in which the card's receive FIFO first shows it.
     - ``session_goes_back_traffic`` comparing every record, full form;
       model unit test ``arbiter.older_restart_cycle``; the arbiter bench of
       the run record *Session return cases*
     - pass: seeds 1 to 200 of the traffic case and 1 to 40 of
       ``session_goes_back``; 6 of 40 seeds failed before the fix

   * - 62
     - book_clk met at 94.59 MHz on the committed seed of release 2.0, 5%
       above 90 MHz. On three seeds the worst path ran from a feed FIFO's
       block RAM output, with 6.16 to 6.29 ns of logic, into line arbiter
       0's head compare; on one it ran from engine 0's ``m_side``, placed
       in engine 1's region, to engine 0's cache block.
     - major
     - The line reader registers the descriptor and works out the word count
       in the header cycle, off the block RAM's output. Each engine's
       flip-flops that feed its block RAMs are held in its region
       (*Floorplan*).
     - The arbiter behind two feed FIFOs out of context (run record *Line
       arbiter out of context*); the worst book_clk paths of the four seeds
       of the release run
     - pass: in the release run of dd9a27d book_clk met on every seed at
       103.43 to 106.87 MHz, and no seed's worst path starts at a feed FIFO's
       block RAM; on seed 2 engine 0's m_slot still reached its cache through
       a LUT in engine 1's region (record of the release runs)

   * - 63
     - The release 2.0 netlist had 45 flip-flops with a constant data input
       outside the feed and output ports, which the netlist check did not
       cover.
     - minor
     - The check covers the whole card. None of the 45 only holds a
       constant: each is listed by group with what sets and clears it, and
       a new unlisted one fails synthesis.
     - ``make synth`` and ``make check-selftest`` (an unlisted flag and a
       constant second synchronizer stage must fail)
     - pass: the check stopped the first netlist with the engines'
       read-ahead flags until their group was listed

   * - 64
     - ``make pnr`` reported seeds chosen among those whose static
       legalisation ended, so the rule that the committed seed and one
       other meet rested on a choice made after placement. Inside stalled
       processes the legaliser retried one held lone flip-flop for ever,
       a book reset copy whose clock and set/reset no tile of its region
       could take.
     - major
     - The held lone registers are pinned to free tiles before placement,
       and the seeds (1 to 4, seed 1 committed) are named in the Makefile
       before any is placed, every seed placed by the static placer and
       reported.
     - Seeds 1 to 14 placed on the release 2.0 netlist; the four seeds of
       the release run
     - pass: seeds 1 to 4, with seed 1 committed, are named in the Makefile;
       in the release run of dd9a27d every seed left strict legalisation
       within 30 to 40 s and each was reported

   * - 65
     - A leave commanded while the answer to a general query is timed, with
       ``ENABLE`` still set or already cleared, is followed 10.5 us after the
       query by the query's membership report, so a snooping switch keeps
       forwarding the group that the host has left.
     - major
     - A leave clears the query delay and the repeat after a link return,
       and a leave in the cycle of a link edge, a repeat or a period drops
       that report (*Feed port*, *IGMP sender*).
     - Top-level test ``igmp_leave_query``, both orders on every port
     - pass in the short and full forms; on the RTL before the fix it
       failed every round with the report at 10.50 us

   * - 66
     - RXC stops, the port's receive domain is reset and RXC returns. The
       reset reaches none of the port's rx_clk logic while RXC is stopped,
       so on the first edges the beat moves while the link register holds
       its value from before the stop, and the book and transmit sides took
       the moving beat as a live link: ``rx_link`` rises for a few cycles
       inside the reset, ``down_a`` or ``down_b`` counts an extra loss and
       the IGMP sender sends two reports.
     - major
     - The port's receive-domain reset crosses to book_clk and tx_clk beside
       the link and the beat, and each side holds its link low while the
       reset is high (*Feed port*, *Link status*).
     - Top-level test ``link_return_in_reset``, 12 returns per port at
       every point of the receive beat and four board-reset returns
     - pass in the short and full forms; on the RTL before the fix 15 of
       48 returns had ``rx_link`` high in reset and an extra loss, and 26
       sent two reports

   * - 67
     - The host commands a leave in the tx_clk cycle in which the IGMP
       sender registers a link return. The leave cancels the return's
       report but the sender still times the repeat, so a membership report
       follows 1,000 ms later. A leave one cycle later, with the return's
       report pending, lets that report start ahead of the leave.
     - minor
     - A leave clears the repeat timer ahead of a link rise of its cycle,
       and no pending report starts in the cycle of a leave (*Feed port*,
       *IGMP sender*).
     - Top-level test ``igmp_leave_link_return``, leaves in 1 ns steps
       across the link return of every port, with the card's tick and with
       a 20-cycle tick (``make top-tick``)
     - pass; on the RTL before the fix every leave one cycle after the
       link rise sent the report first, and with the 20-cycle tick every
       leave in its cycle was followed by the repeat
