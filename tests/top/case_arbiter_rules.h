// Line timeout and session cases

constexpr unsigned kStatusLinkA = 1u << 3;

// Line state of the channel's model, sampled on book_clk, and the card's
// receive FIFOs as the arbiter sees them.
struct LineWatch {
    unsigned channel = 0;
    bool model_up[2] = {true, true};
    unsigned model_downs[2] = {};
    unsigned level[2] = {};
    double last_pop_ps[2] = {};
    unsigned edges = 0;

    void attach(Bench& bench, unsigned which) {
        channel = which;
        for (int line = 0; line < 2; ++line) {
            model_up[line] = bench.reference().arbiter(channel).line_up(line);
            last_pop_ps[line] = bench.now_ns() * 1000;
        }
        bench.before_edge = [this, &bench](int index, bool level_high) {
            if (index == top::kBook && level_high) sample(bench);
        };
    }

    void detach(Bench& bench) { bench.before_edge = nullptr; }

    void sample(Bench& bench) {
        double now_ps = bench.now_ns() * 1000;
        for (int line = 0; line < 2; ++line) {
            unsigned port = channel * 2 + unsigned(line);
            level[line] = bench.rx_level(port);
            if (level[line] == 0 || bench.rx_pop(port)) last_pop_ps[line] = now_ps;
        }
        if (++edges % 45) return;
        bench.reference().sync(uint64_t(bench.now_ns()));
        for (int line = 0; line < 2; ++line) {
            bool up = bench.reference().arbiter(channel).line_up(line);
            if (model_up[line] && !up) model_downs[line]++;
            model_up[line] = up;
        }
    }

    // time for which the line's FIFO has held words and given none up
    double held_ns(int line, const Bench& bench) const { return bench.now_ns() - last_pop_ps[line] / 1000; }
};

struct LinePoll {
    uint32_t status = 0;
    bool up[2] = {};
    bool link[2] = {};
};

LinePoll poll_lines(Bench& bench, unsigned channel) {
    LinePoll poll;
    poll.status = bench.get(top::arbiter_register(channel, 3));
    poll.up[0] = poll.status & top::kLineUpA;
    poll.up[1] = poll.status & top::kLineUpB;
    poll.link[0] = poll.status & kStatusLinkA;
    poll.link[1] = poll.status & top::kLinkB;
    return poll;
}

void line_timeout_queued(Bench& bench, const Options& options) {
    const char* rule = "Line arbitration, Lines";
    const unsigned line_cycles = 900;
    const unsigned gap_cycles = 4500;
    const double book_ns = 1000.0 / 90;
    const double line_ns = line_cycles * book_ns;
    bench.reference().set_timeouts(0, uint64_t(gap_cycles * book_ns), uint64_t(line_ns));
    start_card(bench, options);

    // shorten both timeouts of channel 0, gap timer above the line timeout
    bench.note("channel 0: line_timeout %u cycles (%.1f us), gap_timeout %u cycles", line_cycles, line_ns / 1000,
               gap_cycles);
    bench.set(top::arbiter_register(0, 2), line_cycles);
    bench.set(top::arbiter_register(0, 0), gap_cycles);
    bench.expect(bench.get(top::arbiter_register(0, 2)) == line_cycles, "Line arbiter, Registers",
                 "line_timeout does not read back");

    // steady traffic, line B 36 us behind, so that no line falls silent for a line timeout
    run_traffic(bench, 0, 2500, 8);
    run_traffic(bench, 1, 3000, 8);
    no_faults(bench, 0);
    bench.traffic(0).stall = 0;
    bench.traffic(0).skew_ns[1] = 36000;
    bench.expect(wait_rebuilt(bench, 0, 4000000), "Snapshot cycle", "snapshot cycles did not complete");
    bench.run_ns(40000);

    LineWatch watch;
    watch.attach(bench, 0);
    std::vector<uint32_t> before = bench.arbiter_counters(0);
    bench.run_ns(traffic_ns(options, 60000, 400000));
    std::vector<uint32_t> steady = bench.arbiter_counters(0);
    for (int line = 0; line < 2; ++line) {
        unsigned down = steady[top::kDownA - 0x10 + unsigned(line)] - before[top::kDownA - 0x10 + unsigned(line)];
        bench.expect(down == 0 && watch.model_downs[line] == 0, rule,
                     "line %c went down %u times in steady traffic, the model %u times", 'A' + line, down,
                     watch.model_downs[line]);
    }
    watch.model_downs[0] = watch.model_downs[1] = 0;

    // Hold engine 1 in an epoch wait with 32 clears of an empty slot. Engine
    // 0's instruments are left alone meanwhile, so that engine 1's queue
    // fills within a few packets and the arbiter stops reading both FIFOs.
    for (top::FeedInstrument& instrument : bench.publisher(0).instruments())
        if (instrument.engine == 0) instrument.frozen = true;
    bench.traffic(0).interval_ns = 4000;
    bench.traffic(0).count_min = 6;
    bench.traffic(0).count_max = 8;
    bench.run_ns(20000);
    double longest_ns[2] = {};
    unsigned held_polls = 0;
    for (unsigned attempt = 0; attempt < 3 && held_polls == 0; ++attempt) {
        unsigned slot = 120 + attempt;
        bench.note("holding engine 1 with 32 clears of slot %u", slot);
        uint32_t waits_before = engine_counter(bench, 1, 6);
        std::vector<std::pair<uint16_t, uint32_t>> clears;
        for (unsigned i = 0; i < 32; ++i) clears.push_back({top::base_register(1, slot), 0x50000000u + i});
        write_burst(bench, clears);
        bench.reference().write_base(uint64_t(bench.now_ns()), 1, slot, int32_t(clears.back().second));

        double limit_ns = bench.now_ns() + 300000;
        double attempt_longest = 0;
        while (bench.now_ns() < limit_ns) {
            LinePoll poll = poll_lines(bench, 0);
            bool held = false;
            for (int line = 0; line < 2; ++line) {
                double held_for = watch.held_ns(line, bench);
                attempt_longest = std::max(attempt_longest, held_for);
                longest_ns[line] = std::max(longest_ns[line], held_for);
                if (held_for < line_ns + 2000) continue;
                held = true;
                bench.expect(poll.up[line], rule,
                             "line %c down while its FIFO has held %u words without a pop for %.1f us (status 0x%08x)",
                             'A' + line, watch.level[line], held_for / 1000, poll.status);
                bench.expect(poll.up[line] == watch.model_up[line], rule, "line %c: card %s, model %s", 'A' + line,
                             poll.up[line] ? "up" : "down", watch.model_up[line] ? "up" : "down");
            }
            if (held) held_polls++;
            bool moving = watch.held_ns(0, bench) < 2000 && watch.held_ns(1, bench) < 2000;
            if (moving && attempt_longest > line_ns + 2000) break;
            bench.run_ns(2000);
        }
        uint32_t waits = engine_counter(bench, 1, 6);
        bench.note("epoch waits %u -> %u, FIFOs held %.1f and %.1f us without a pop, %u polls past the line timeout",
                   waits_before, waits, longest_ns[0] / 1000, longest_ns[1] / 1000, held_polls);
        bench.expect(waits > waits_before, "Book engine, Scrubber", "32 clears of slot %u caused no epoch wait", slot);
    }
    bench.expect(held_polls > 0, rule, "no FIFO held a packet past the line timeout in three holds, longest %.1f us",
                 std::max(longest_ns[0], longest_ns[1]) / 1000);
    for (top::FeedInstrument& instrument : bench.publisher(0).instruments()) instrument.frozen = false;
    bench.run_ns(40000);
    std::vector<uint32_t> stalled = bench.arbiter_counters(0);
    unsigned downs[2] = {stalled[top::kDownA - 0x10] - steady[top::kDownA - 0x10],
                         stalled[top::kDownB - 0x10] - steady[top::kDownB - 0x10]};
    bench.note("engine hold: lines went down %u and %u times, the model %u and %u", downs[0], downs[1],
               watch.model_downs[0], watch.model_downs[1]);
    for (int line = 0; line < 2; ++line)
        bench.expect(downs[line] == 0 && watch.model_downs[line] == 0, rule,
                     "line %c went down %u times while its FIFO held packets, the model %u times", 'A' + line,
                     downs[line], watch.model_downs[line]);

    // A packet ahead on line A waits for line B's copy of a lost one, past
    // the line timeout but inside the gap timer. Packets of four messages
    // come every 1 to 3 us, so a single loss leaves no line silent for long.
    bench.note("line A loses single packets, line B 36 us behind");
    Traffic& traffic = bench.traffic(0);
    traffic.interval_ns = 2000;
    traffic.count_min = traffic.count_max = 4;
    traffic.resplit = false;
    bench.run_ns(60000);
    watch.model_downs[0] = watch.model_downs[1] = 0;
    std::vector<uint32_t> start_ahead = bench.arbiter_counters(0);
    unsigned losses = options.full ? 8 : 3;
    for (unsigned loss = 0; loss < losses; ++loss) {
        uint64_t sent = bench.packets_sent(0);
        traffic.burst[0] = 1;
        bool lost = bench.run_until([&] { return bench.packets_sent(0) > sent; }, 20000);
        bench.expect(lost, rule, "no packet published for loss %u", loss);
        uint64_t ahead_seq = bench.publisher(0).next_seq();
        bool seen = bench.run_until([&] { return bench.first_delivery(0, ahead_seq) != nullptr; }, 20000);
        bench.expect(seen, rule, "packet %llu never reached line A", (unsigned long long)ahead_seq);

        // poll once the packet has waited a line timeout and more
        bench.run_ns(line_ns + 3000);
        double waited_ns = watch.held_ns(0, bench);
        LinePoll poll = poll_lines(bench, 0);
        bench.note("packet %llu ahead on line A for %.1f us: status 0x%08x, model %s", (unsigned long long)ahead_seq,
                   waited_ns / 1000, poll.status, watch.model_up[0] ? "up" : "down");
        bench.expect(waited_ns > line_ns, rule, "line A held its packet only %.1f us", waited_ns / 1000);
        bench.expect(poll.up[0] && poll.up[1], rule,
                     "a line is down while line A holds a packet ahead (status 0x%08x)", poll.status);
        bench.expect(poll.up[0] == watch.model_up[0] && poll.up[1] == watch.model_up[1], rule,
                     "card lines up %d %d, model %d %d", poll.up[0], poll.up[1], watch.model_up[0], watch.model_up[1]);
        bench.run_ns(50000);
    }
    std::vector<uint32_t> after_ahead = bench.arbiter_counters(0);
    for (int line = 0; line < 2; ++line) {
        unsigned down = after_ahead[top::kDownA - 0x10 + unsigned(line)] - start_ahead[top::kDownA - 0x10 + unsigned(line)];
        bench.expect(down == 0 && watch.model_downs[line] == 0, rule,
                     "line %c went down %u times while packets waited ahead, the model %u times", 'A' + line, down,
                     watch.model_downs[line]);
    }
    unsigned gaps = after_ahead[top::kGaps - 0x10] - start_ahead[top::kGaps - 0x10];
    bench.expect(gaps == 0, "Line arbitration, Gaps", "%u gaps while each lost packet came on line B within the timer",
                 gaps);

    // Line B loses link for longer than the line timeout while its source is
    // silent. It is up again from the cycle after its link returns, before
    // any packet, and times out only after a further line timeout of silence.
    bench.note("line B loses link for 15 us, its source silent");
    traffic.skew_ns[1] = 1500;
    bench.run_ns(60000);
    watch.model_downs[0] = watch.model_downs[1] = 0;
    std::vector<uint32_t> start_link = bench.arbiter_counters(0);
    bench.set_line_silent(1, true);
    bench.run_ns(500);
    bench.set_link(1, false);
    bench.run_ns(15000);
    LinePoll poll = poll_lines(bench, 0);
    bench.expect(!poll.link[1] && !poll.up[1], rule, "line B without link: status 0x%08x", poll.status);
    bench.set_link(1, true);
    double link_ns = bench.now_ns();
    bench.run_ns(500);
    poll = poll_lines(bench, 0);
    bool model_up = watch.model_up[1];
    bench.note("%.1f us after line B's link returned: status 0x%08x, model %s", (bench.now_ns() - link_ns) / 1000,
               poll.status, model_up ? "up" : "down");
    bench.expect(poll.link[1] && poll.up[1], rule, "line B down after its link returned (status 0x%08x)", poll.status);
    bench.expect(poll.up[1] == model_up, rule, "line B after its link returned: card %s, model %s",
                 poll.up[1] ? "up" : "down", model_up ? "up" : "down");

    // a further line timeout of silence
    bench.run_ns(link_ns + line_ns + 3000 - bench.now_ns());
    poll = poll_lines(bench, 0);
    model_up = watch.model_up[1];
    bench.note("%.1f us after line B's link returned: status 0x%08x, model %s", (bench.now_ns() - link_ns) / 1000,
               poll.status, model_up ? "up" : "down");
    bench.expect(poll.link[1] && !poll.up[1], rule, "line B up after a line timeout of silence (status 0x%08x)",
                 poll.status);
    bench.expect(poll.up[1] == model_up, rule, "line B silent after its link returned: card %s, model %s",
                 poll.up[1] ? "up" : "down", model_up ? "up" : "down");

    // the next frame on line B brings it back up
    double resumed = bench.last_delivery_ps(1);
    bench.set_line_silent(1, false);
    bench.run_until([&] { return bench.last_delivery_ps(1) > resumed; }, 20000);
    bench.run_ns(500);
    poll = poll_lines(bench, 0);
    bench.expect(poll.up[1], rule, "line B still down after a frame was committed (status 0x%08x)", poll.status);
    bench.run_ns(30000);
    std::vector<uint32_t> after_link = bench.arbiter_counters(0);
    unsigned down_b = after_link[top::kDownB - 0x10] - start_link[top::kDownB - 0x10];
    unsigned down_a = after_link[top::kDownA - 0x10] - start_link[top::kDownA - 0x10];
    bench.note("link loss and silence: lines went down %u and %u times, the model %u and %u", down_a, down_b,
               watch.model_downs[0], watch.model_downs[1]);
    bench.expect(down_a == 0 && down_b == 2, rule, "line B's link loss and silence counted as %u and %u downs, "
                 "0 and 2 expected", down_a, down_b);
    bench.expect(down_b == watch.model_downs[1] && down_a == watch.model_downs[0], rule,
                 "downs %u and %u, the model %u and %u", down_a, down_b, watch.model_downs[0], watch.model_downs[1]);
    watch.detach(bench);

    traffic.resplit = true;
    run_traffic(bench, 0, 2500, 8);
    no_faults(bench, 0);
    bench.run_ns(traffic_ns(options, 100000, 600000));
    finish(bench);
}

// A line whose publisher never left the first session. It sends packets of
// that session on line B alone, in sequence after the last one it shared
// with line A.
struct LaggingLine {
    top::Publisher publisher;
    bool sending = false;
    double period_ns = 3000;
    double next_ns = 0;
    uint64_t sent = 0;

    explicit LaggingLine(uint64_t seed) : publisher(0, seed) {}

    void attach(Bench& bench) {
        for (const top::FeedInstrument& instrument : bench.publisher(0).instruments())
            publisher.add(instrument.id, instrument.engine, instrument.slot, instrument.base);
        publisher.settings().snapshot_share = 0;
        bench.before_edge = [this, &bench](int index, bool high) {
            if (index != top::kTx || !high || !sending || bench.now_ns() < next_ns) return;
            lob::FeedPacket packet = publisher.packet(1 + unsigned(sent % 4));
            bench.queue_frame(1, packet, bench.now_ns() * 1000, false, false);
            sent++;
            next_ns = bench.now_ns() + period_ns;
        };
    }

    void detach(Bench& bench) { bench.before_edge = nullptr; }

    // Stop and wait until line B has sent what it holds.
    void stop(Bench& bench) {
        sending = false;
        bench.run_until([&] { return !bench.driver(1).queued(); }, 100000);
        bench.run_ns(5000);
    }
};

// Both lines of channel 0 are drained when the drivers hold nothing and the
// card's receive FIFOs are empty. A packet at a reader's head keeps its
// message words in the FIFO until it is taken, so an empty FIFO also means
// that the arbiter has taken every packet.
bool channel_drained(Bench& bench) {
    return !bench.driver(0).queued() && !bench.driver(1).queued() && bench.rx_level(0) == 0 &&
           bench.rx_level(1) == 0;
}

// Finish the channel's block in progress, let both lines drain through the
// arbiter and start the next session on line A.
//
// The heartbeat that the pause starts can leave after the drivers first run
// empty, and line B's copy, 1.5 us behind, can then reach its head in the
// cycle in which line A's first packet of the next session does. If that
// session is older, line A's packet is dropped first and line B's heartbeat,
// dropped as a duplicate a cycle later, returns the older-only timer to idle
// with no older packet from line A. Wait until the drivers and the card's
// FIFOs are still empty 2 us after they first were.
void restart_session(Bench& bench, uint16_t session, uint64_t seq) {
    bench.publisher(0).settings().snapshot_share = 0;
    bench.run_ns(10000);
    pause_traffic(bench, 0);
    bool drained = false;
    for (int attempt = 0; attempt < 4 && !drained; ++attempt) {
        bench.run_until([&] { return channel_drained(bench); }, 100000);
        bench.run_ns(2000);
        drained = channel_drained(bench);
    }
    bench.expect(drained, "Line arbitration, Session restart",
                 "channel 0 not drained before session 0x%04x: %u and %u words in the FIFOs", session,
                 bench.rx_level(0), bench.rx_level(1));
    bench.note("channel 0 restarts at session 0x%04x, seq %llu", session, (unsigned long long)seq);
    bench.publisher(0).restart(session, seq);
    run_traffic(bench, 0, 2500, 8);
    no_faults(bench, 0);
    bench.traffic(0).stall = 0;
}

bool wait_restarts(Bench& bench, uint32_t restarts) {
    return bench.run_until_registers(
        [&] { return bench.arbiter_counters(0)[top::kRestarts - 0x10] >= restarts; }, 200000);
}

void session_lag_two(Bench& bench, const Options& options) {
    const char* rule = "Line arbitration, Session restart";
    const uint16_t first = 0xFFFE, second = 0xFFFF, third = 0x0000;
    bench.publisher(0).restart(first, 5000000001ull);
    start_card(bench, options);
    run_traffic(bench, 0, 2500, 8);
    run_traffic(bench, 1, 3000, 8);
    no_faults(bench, 0);
    bench.traffic(0).stall = 0;
    bench.expect(wait_rebuilt(bench, 0, 4000000), "Snapshot cycle", "snapshot cycles did not complete");
    bench.run_ns(traffic_ns(options, 40000, 400000));
    std::vector<uint32_t> start = bench.arbiter_counters(0);

    // second session on line A, line B keeps the first
    LaggingLine lagging(options.seed * 31 + 7);
    lagging.attach(bench);
    bench.set_line_silent(1, true);
    uint64_t first_next = bench.publisher(0).next_seq();
    restart_session(bench, second, 1);
    lagging.publisher.restart(first, first_next);
    bench.expect(wait_restarts(bench, start[top::kRestarts - 0x10] + 1), rule, "session 0x%04x never adopted", second);
    bench.note("line B sends session 0x%04x from seq %llu", first, (unsigned long long)first_next);
    lagging.sending = true;
    bench.publisher(0).settings().snapshot_share = 0.3;
    bench.expect(wait_rebuilt(bench, 0, 4000000), "Snapshot cycle", "snapshot cycles did not complete");
    lagging.stop(bench);
    uint64_t during_second = lagging.sent;
    std::vector<uint32_t> second_counts = bench.arbiter_counters(0);
    unsigned old_second = second_counts[top::kOldSession - 0x10] - start[top::kOldSession - 0x10];
    uint32_t older_start = bench.get(top::arbiter_register(0, 0x20));
    bench.note("session 0x%04x: %llu packets of session 0x%04x on line B, old_session %u, older_session %u", second,
               (unsigned long long)during_second, first, old_second, older_start);
    bench.expect(old_second == during_second, rule, "old_session rose by %u for %llu packets of the previous session",
                 old_second, (unsigned long long)during_second);

    // third session, across the wrap of the session number
    restart_session(bench, third, 7000000001ull);
    bench.expect(wait_restarts(bench, start[top::kRestarts - 0x10] + 2), rule, "session 0x%04x never adopted", third);
    std::vector<uint32_t> third_start = bench.arbiter_counters(0);
    lagging.sending = true;
    bench.publisher(0).settings().snapshot_share = 0.3;
    bench.expect(wait_rebuilt(bench, 0, 4000000), "Snapshot cycle", "snapshot cycles did not complete");

    // no stale record of channel 0 from here while line B sends the first session
    unsigned stale_records = 0;
    bench.on_record = [&](const top::ReceivedRecord& received) {
        if (received.record.channel == 0 && (received.record.flags & 1) && stale_records++ == 0)
            bench.note("port %u stale record %s", received.port, top::record_text(received.record).c_str());
    };
    bench.run_ns(traffic_ns(options, 150000, 1000000));
    uint32_t status = bench.get(top::arbiter_register(0, 3));
    bench.expect((status >> 16) == third, rule, "current session 0x%04x, expected 0x%04x", status >> 16, third);
    bench.expect(status & top::kLineUpB, "Line arbitration, Lines",
                 "line B down while it delivers packets of an older session (status 0x%08x)", status);
    bench.expect(stale_records == 0, rule, "%u stale records of channel 0 while line B sent session 0x%04x",
                 stale_records, first);
    bench.on_record = nullptr;

    // A hole on line A is a hole on both. Line B counts as up, and its
    // drops do not restart the gap timer, so the gap comes after the timer.
    // Channel 1 pauses, so that the outputs are idle when the gap is published.
    bench.note("line A loses a packet while line B sends session 0x%04x", first);
    bench.publisher(0).settings().snapshot_share = 0;
    pause_traffic(bench, 1);
    bench.run_ns(30000);
    uint32_t timer_cycles = bench.get(top::arbiter_register(0, 0)) & 0xffff;
    double timer_ns = timer_cycles * 2 * bench.clock(top::kBook).half_period() / 1000;
    std::vector<uint32_t> before_hole = bench.arbiter_counters(0);
    double first_stale_ps[2] = {0, 0};
    double watch_from_ps = 1e30;
    bench.on_record = [&](const top::ReceivedRecord& received) {
        if (received.record.channel == 0 && (received.record.flags & 1) && received.address_ps > watch_from_ps &&
            first_stale_ps[received.port] == 0)
            first_stale_ps[received.port] = received.address_ps;
    };
    uint64_t sent = bench.packets_sent(0);
    bench.traffic(0).burst[0] = 1;
    bool lost = bench.run_until([&] { return bench.packets_sent(0) > sent; }, 20000);
    bench.expect(lost, "Line arbitration, Gaps", "no packet published for the hole");
    uint64_t ahead_seq = bench.publisher(0).next_seq();
    bool delivered = bench.run_until([&] { return bench.first_delivery(0, ahead_seq) != nullptr; }, 20000);
    bench.expect(delivered, "Line arbitration, Gaps", "packet %llu never reached line A", (unsigned long long)ahead_seq);
    const top::Delivery* delivery = bench.first_delivery(0, ahead_seq);
    double last_bit_ps = delivery ? delivery->rise_ps + bench.clock(top::kRx).half_period() / 2 : bench.now_ns() * 1000;
    watch_from_ps = last_bit_ps;
    uint64_t lagging_before = lagging.sent;
    bench.run_until([&] { return first_stale_ps[0] > 0 && first_stale_ps[1] > 0; }, timer_ns + 200000);
    bench.note("line B sent %llu packets of session 0x%04x during the wait", (unsigned long long)(lagging.sent - lagging_before),
               first);
    for (unsigned port = 0; port < 2; ++port) {
        if (!bench.expect(first_stale_ps[port] > 0, "Line arbitration, Gaps",
                          "port %u published no stale record of channel 0 after the hole", port))
            continue;
        double delay_ns = (first_stale_ps[port] - last_bit_ps) / 1000;
        bench.note("port %u: first stale record %.2f us after the packet ahead", port, delay_ns / 1000);
        bench.expect(delay_ns >= timer_ns && delay_ns <= timer_ns + 1000, "Line arbitration, Gaps",
                     "port %u: stale record %.2f us after the packet ahead, the timer is %.2f us", port,
                     delay_ns / 1000, timer_ns / 1000);
    }
    bench.on_record = nullptr;
    bench.publisher(0).settings().snapshot_share = 0.3;
    run_traffic(bench, 1, 3000, 8);
    bench.expect(wait_rebuilt(bench, 0, 4000000), "Snapshot cycle", "snapshot cycles did not complete");

    // line B joins the third session
    lagging.stop(bench);
    uint64_t during_third = lagging.sent - during_second;
    std::vector<uint32_t> third_counts = bench.arbiter_counters(0);
    uint32_t older = bench.get(top::arbiter_register(0, 0x20)) - older_start;
    unsigned restarts = third_counts[top::kRestarts - 0x10] - start[top::kRestarts - 0x10];
    unsigned gaps = third_counts[top::kGaps - 0x10] - before_hole[top::kGaps - 0x10];
    unsigned old_third = third_counts[top::kOldSession - 0x10] - third_start[top::kOldSession - 0x10];
    bench.note("session 0x%04x: %llu packets of session 0x%04x on line B, older_session %u, old_session %u, "
               "restarts %u, gaps %u", third, (unsigned long long)during_third, first, older, old_third, restarts, gaps);
    bench.expect(older == during_third, rule, "older_session rose by %u for %llu packets two sessions back", older,
                 (unsigned long long)during_third);
    bench.expect(old_third == 0, rule, "old_session rose by %u with no packet of the previous session", old_third);
    bench.expect(restarts == 2, rule, "%u restarts for two new sessions", restarts);
    bench.expect(gaps == 1, "Line arbitration, Gaps", "%u gaps for one hole", gaps);
    bench.reference().sync(uint64_t(bench.now_ns()));
    const lob::ArbiterCounters& model = bench.reference().arbiter(0).counters();
    uint32_t card_old = third_counts[top::kOldSession - 0x10];
    uint32_t card_older = bench.get(top::arbiter_register(0, 0x20));
    bench.note("card: old_session %u, older_session %u; model: old_session %llu, older_session %llu", card_old,
               card_older, (unsigned long long)model.old_session, (unsigned long long)model.older_session);
    bench.expect(card_old == model.old_session && card_older == model.older_session, rule,
                 "old_session %u and older_session %u, the model %llu and %llu", card_old, card_older,
                 (unsigned long long)model.old_session, (unsigned long long)model.older_session);

    bench.set_line_silent(1, false);
    lagging.detach(bench);
    bench.run_ns(traffic_ns(options, 100000, 600000));
    finish(bench);
    expect_rebuilt(bench, 0, "Snapshot cycle");
}
