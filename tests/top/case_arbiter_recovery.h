// Session return, link return and line exclusion cases

// First stale record of each channel 0 instrument after a given time
struct StaleWatch {
    double from_ps = 1e30;
    std::map<uint16_t, double> first;
    unsigned records = 0;

    void attach(Bench& bench) {
        bench.on_record = [this](const top::ReceivedRecord& received) {
            if (received.record.channel != 0 || !(received.record.flags & 1) || received.address_ps <= from_ps) return;
            records++;
            if (!first.count(received.record.instr)) first[received.record.instr] = received.address_ps;
        };
    }

    void detach(Bench& bench) { bench.on_record = nullptr; }

    void start(double ps) {
        from_ps = ps;
        first.clear();
        records = 0;
    }

    bool all_stale(Bench& bench) const {
        for (const top::FeedInstrument& instrument : bench.publisher(0).instruments())
            if (!first.count(instrument.id)) return false;
        return true;
    }

    double earliest() const {
        double found = 1e30;
        for (const auto& entry : first) found = std::min(found, entry.second);
        return found;
    }
};

// one pass of a port over 512 dirty instruments, 512 / 13 full frames
constexpr double kPassNs = 512.0 / 13 * top::kFrameNs;

double gap_timer_ns(Bench& bench) {
    uint32_t cycles = bench.get(top::arbiter_register(0, 0)) & 0xffff;
    return cycles * 2 * bench.clock(top::kBook).half_period() / 1000;
}

// earliest delivery on either line of channel 0 after a time, or zero
double first_delivery_after(Bench& bench, double since_ps, double timeout_ns) {
    auto delivered = [&] { return bench.last_delivery_ps(0) > since_ps || bench.last_delivery_ps(1) > since_ps; };
    if (!bench.run_until(delivered, timeout_ns)) return 0;
    double found = 1e30;
    for (unsigned port = 0; port < 2; ++port)
        if (bench.last_delivery_ps(port) > since_ps) found = std::min(found, bench.last_delivery_ps(port));
    return found;
}

// The publisher comes back on another session. The first stale record of
// channel 0 must come between the two bounds after the first packet of that
// session, no instrument may be published stale before the lower bound, every
// instrument must be published stale, and the arbiter must follow it.
//
// The builder's one rotating pointer serves both output ports, so a port's
// frame starts wherever the last read for either port left it. While more
// than 13 instruments are dirty for a port, one of them can miss two or more
// of its frames, so the upper bound is applied to the first stale record
// alone. The others are waited for during one pass of a port over 512 dirty
// instruments, the specification's figure.
//
// With quiet_older clear, older packets keep arriving every 2.5 us while the
// older-only timer runs, so one can reach a head within a few cycles of its
// expiry. The model takes each packet in the book cycle in which it reaches
// the card's arbiter, so every record and the older drops are compared.
void expect_return(Bench& bench, StaleWatch& watch, uint16_t session, uint64_t seq, double low_ns, double high_ns,
                   const char* rule, bool quiet_older) {
    std::vector<uint32_t> before = bench.arbiter_counters(0);
    uint32_t older_before = bench.arbiter_older_session(0);
    bench.reference().sync(uint64_t(bench.now_ns()));
    lob::ArbiterCounters model_before = bench.reference().arbiter(0).counters();
    restart_session(bench, session, seq);

    // Send one heartbeat of an older session and then nothing until the
    // flags go stale. Which packet the restart adopts then does not hang on
    // the few cycles by which the card and the model time the older-only timer.
    bool older = quiet_older && low_ns > 0;
    if (older) {
        bench.traffic(0).mode = Traffic::kSilent;
        bench.send_packet(0, bench.publisher(0).heartbeat_packet());
    }
    double since_ps = bench.now_ns() * 1000;
    watch.start(since_ps);
    double first_ps = first_delivery_after(bench, since_ps, 50000);
    if (!bench.expect(first_ps > 0, rule, "no frame of session 0x%04x delivered", session)) return;
    bench.run_until([&] { return watch.all_stale(bench); }, high_ns + kPassNs);
    if (older) {
        run_traffic(bench, 0, 2500, 8);
        no_faults(bench, 0);
        bench.traffic(0).stall = 0;
    }

    // stale flags, none before the lower bound
    double latest_ps = 0;
    for (const top::FeedInstrument& instrument : bench.publisher(0).instruments()) {
        auto found = watch.first.find(instrument.id);
        if (!bench.expect(found != watch.first.end(), rule, "instrument %u never published stale after session 0x%04x",
                          instrument.id, session))
            continue;
        latest_ps = std::max(latest_ps, found->second);
        double after_ns = (found->second - first_ps) / 1000;
        bench.expect(after_ns >= low_ns, rule,
                     "instrument %u stale %.2f us after the first frame of session 0x%04x, lower bound %.2f us",
                     instrument.id, after_ns / 1000, session, low_ns / 1000);
    }

    // first stale record within the bounds
    if (!watch.first.empty()) {
        double earliest_ns = (watch.earliest() - first_ps) / 1000;
        bench.note("session 0x%04x: stale records %.2f to %.2f us after its first frame", session, earliest_ns / 1000,
                   (latest_ps - first_ps) / 1e6);
        bench.expect(earliest_ns >= low_ns && earliest_ns <= high_ns, rule,
                     "first stale record %.2f us after the first frame of session 0x%04x, bounds %.2f to %.2f us",
                     earliest_ns / 1000, session, low_ns / 1000, high_ns / 1000);
    }

    // arbiter on the new session
    bench.run_ns(10000);
    std::vector<uint32_t> after = bench.arbiter_counters(0);
    uint32_t older_after = bench.arbiter_older_session(0);
    uint32_t status = bench.get(top::arbiter_register(0, 3));
    bench.note("session 0x%04x: restarts +%u, gaps +%u, old_session +%u, older_session +%u", session,
               after[top::kRestarts - 0x10] - before[top::kRestarts - 0x10],
               after[top::kGaps - 0x10] - before[top::kGaps - 0x10],
               after[top::kOldSession - 0x10] - before[top::kOldSession - 0x10], older_after - older_before);
    bench.expect(status >> 16 == session, rule, "current session 0x%04x, publisher on 0x%04x", status >> 16, session);

    // compare older drops with the model
    bench.reference().sync(uint64_t(bench.now_ns()));
    const lob::ArbiterCounters& model_after = bench.reference().arbiter(0).counters();
    uint64_t card_drops = (after[top::kOldSession - 0x10] - before[top::kOldSession - 0x10]) + (older_after - older_before);
    uint64_t model_drops = (model_after.old_session - model_before.old_session) +
                           (model_after.older_session - model_before.older_session);
    bench.note("session 0x%04x: older drops before the restart, card %llu, model %llu", session,
               (unsigned long long)card_drops, (unsigned long long)model_drops);
    bench.expect(card_drops == model_drops, rule,
                 "card dropped %llu older packets of session 0x%04x before adopting one, the model %llu",
                 (unsigned long long)card_drops, session, (unsigned long long)model_drops);
    bench.expect(after[top::kRestarts - 0x10] == before[top::kRestarts - 0x10] + 1, rule,
                 "%u restarts for one return of the publisher",
                 after[top::kRestarts - 0x10] - before[top::kRestarts - 0x10]);

    // rebuild
    bench.publisher(0).settings().snapshot_share = 0.3;
    bench.expect(wait_rebuilt(bench, 0, 4000000), "Snapshot cycle", "snapshot cycles did not complete");
    bench.run_ns(20000);
    expect_good_on_both(bench, 0, "Snapshot cycle");
}

void session_returns(Bench& bench, const Options& options, bool quiet_older) {
    const char* rule = "Line arbitration, Session restart";
    const char* older_rule = "Line arbitration, Older sessions only";
    bench.publisher(0).restart(0x4000, 5000000001ull);
    start_card(bench, options);
    run_traffic(bench, 0, 2500, 8);
    run_traffic(bench, 1, 3000, 8);
    no_faults(bench, 0);
    bench.traffic(0).stall = 0;
    bench.expect(wait_rebuilt(bench, 0, 4000000), "Snapshot cycle", "snapshot cycles did not complete");
    bench.run_ns(traffic_ns(options, 40000, 400000));
    double timer_ns = gap_timer_ns(bench);
    double publish_ns = 2 * top::kFrameNs + 5000;
    StaleWatch watch;
    watch.attach(bench);

    // an unrelated session 0x3fff behind is a restart at once
    bench.note("publisher returns on session 0x0001 from 0x4000");
    expect_return(bench, watch, 0x0001, 1, 0, publish_ns, rule, quiet_older);

    // the previous session is older, so only the older-only timer restarts on it
    bench.note("publisher returns on the previous session 0x4000");
    expect_return(bench, watch, 0x4000, 9000000001ull, timer_ns, timer_ns + publish_ns, older_rule, quiet_older);

    // 256 behind is still older
    bench.note("publisher returns on session 0x3f00, 256 behind");
    expect_return(bench, watch, 0x3F00, 1, timer_ns, timer_ns + publish_ns, older_rule, quiet_older);

    // 257 behind is newer
    bench.note("publisher returns on session 0x3dff, 257 behind");
    expect_return(bench, watch, 0x3DFF, 1, 0, publish_ns, rule, quiet_older);

    watch.detach(bench);
    finish(bench);
    expect_rebuilt(bench, 0, "Snapshot cycle");
}

void session_goes_back(Bench& bench, const Options& options) {
    session_returns(bench, options, true);
}

// The older sessions return under traffic every 2.5 us, so a packet of the
// older session can reach a head in the cycles around the older-only timer's
// expiry.
void session_goes_back_traffic(Bench& bench, const Options& options) {
    session_returns(bench, options, false);
}

// Stop and restart a feed port's receive clock as a PHY does around a link
// loss, with the in-band status left at link up.
void stop_receive_clock(Bench& bench, unsigned port) {
    bench.set_counts_exact(port, false);
    bench.driver(port).cut();
    bench.driver(port).drop_queue();
    bench.clock(top::kRx + port).stop();
}

void start_receive_clock(Bench& bench, unsigned port) {
    bench.clock(top::kRx + port).start(bench.now_ns() * 1000);
}

// Line A returns after a link loss on a quiet feed 22 us behind line B. B
// loses P, sent 30 us after the return, and Q follows 5 us later. A's copy
// of P arrives 52 us after the return, within the largest skew, so the
// channel must see no gap.
void link_return_burst(Bench& bench, const Options& options) {
    const char* rule = "Line arbitration, Lines";
    const unsigned line_cycles = 18000;
    const double book_ns = 1000.0 / 90;
    bench.reference().set_timeouts(0, uint64_t(2700 * book_ns), uint64_t(line_cycles * book_ns));
    start_card(bench, options);
    bench.set(top::arbiter_register(0, 2), line_cycles);
    run_traffic(bench, 0, 2500, 8);
    run_traffic(bench, 1, 3000, 8);
    no_faults(bench, 0);
    bench.traffic(0).stall = 0;
    bench.expect(wait_rebuilt(bench, 0, 4000000), "Snapshot cycle", "snapshot cycles did not complete");
    bench.run_ns(20000);

    // quiet feed, line A 22 us behind line B
    pause_traffic(bench, 0);
    bench.traffic(0).skew_ns[0] = 22000;
    bench.traffic(0).skew_ns[1] = 0;
    bench.run_ns(100000);
    StaleWatch watch;
    watch.attach(bench);

    for (int stopped = 0; stopped < 2; ++stopped) {
        const char* how = stopped ? "RXC stopped" : "RXC running";
        double down_ns = line_cycles * book_ns + 100000;
        bench.note("line A down for %.0f us, %s", down_ns / 1000, how);
        if (stopped) stop_receive_clock(bench, 0);
        else bench.set_link(0, false);
        bench.run_ns(down_ns);
        uint32_t status = bench.get(top::arbiter_register(0, 3));
        bench.expect(!(status & top::kLineUpA), rule, "line A still up after %.0f us without link (%s)", down_ns / 1000,
                     how);

        // return, with no heartbeat until P
        bench.traffic(0).mode = Traffic::kSilent;
        std::vector<uint32_t> before = bench.arbiter_counters(0);
        bench.note("line A returns (%s)", how);
        double return_ns = bench.now_ns();
        if (stopped) start_receive_clock(bench, 0);
        else bench.set_link(0, true);
        watch.start(return_ns * 1000);
        bench.run_ns(3000);
        status = bench.get(top::arbiter_register(0, 3));
        bench.expect(status & top::kLineUpA, rule, "line A not up %.2f us after its link returned (%s)",
                     (bench.now_ns() - return_ns) / 1000, how);

        // P lost on line B, Q 5 us later
        bench.run_ns(return_ns + 30000 - bench.now_ns());
        bench.traffic(0).burst[1] = 1;
        uint64_t p_seq = bench.publisher(0).next_seq();
        bench.send_packet(0, bench.publisher(0).packet(4));
        bench.run_ns(5000);
        bench.send_packet(0, bench.publisher(0).packet(4));
        bool carried = bench.run_until([&] { return bench.first_delivery(0, p_seq) != nullptr; }, 40000);
        const top::Delivery* delivery = bench.first_delivery(0, p_seq);
        if (bench.expect(carried && delivery, rule, "line A never delivered P (%s)", how))
            bench.note("P on line A %.2f us after the return", (delivery->rise_ps / 1000 - return_ns) / 1000);
        bench.run_ns(60000);

        std::vector<uint32_t> after = bench.arbiter_counters(0);
        bench.expect(after[top::kGaps - 0x10] == before[top::kGaps - 0x10], "Line arbitration, Largest skew",
                     "%u gaps after line A returned (%s)", after[top::kGaps - 0x10] - before[top::kGaps - 0x10], how);
        bench.expect(watch.records == 0, "Line arbitration, Largest skew",
                     "%u stale records of channel 0 after line A returned (%s)", watch.records, how);
        bench.traffic(0).mode = Traffic::kHeartbeats;
        bench.run_ns(100000);
    }
    watch.detach(bench);
    run_traffic(bench, 0, 2500, 8);
    no_faults(bench, 0);
    bench.run_ns(traffic_ns(options, 50000, 300000));
    finish(bench);
}

// Exclude a line of a channel in the model at the same time as in the card.
void set_exclude(Bench& bench, int line, bool exclude, unsigned channel = 0) {
    bench.set(top::arbiter_register(channel, 6 + unsigned(line)), exclude);
    bench.reference().sync(uint64_t(bench.now_ns()));
    bench.reference().arbiter(channel).set_exclude(uint64_t(bench.now_ns()), line, exclude);
}

uint32_t read_exclude(Bench& bench, int line, unsigned channel = 0) {
    return bench.get(top::arbiter_register(channel, 6 + unsigned(line)));
}

void line_exclude(Bench& bench, const Options& options) {
    const char* rule = "Line arbitration, Line exclusion";
    start_card(bench, options);
    run_traffic(bench, 0, 2500, 8);
    run_traffic(bench, 1, 3000, 8);
    no_faults(bench, 0);
    bench.traffic(0).stall = 0;
    bench.expect(wait_rebuilt(bench, 0, 4000000), "Snapshot cycle", "snapshot cycles did not complete");
    bench.run_ns(20000);
    bench.expect(read_exclude(bench, 0) == 0 && read_exclude(bench, 1) == 0, rule, "exclude bits set after reset");

    // exclude line A between packets
    pause_traffic(bench, 0);
    bench.run_until([&] { return !bench.driver(0).queued() && !bench.driver(1).queued(); }, 100000);
    bench.run_ns(3000);
    std::vector<uint32_t> before = bench.arbiter_counters(0);
    uint32_t excluded_before = bench.get(top::arbiter_register(0, 0x21));
    uint64_t frames_before = bench.good_frames_delivered(0);
    bench.note("excluding line A");
    set_exclude(bench, 0, true);
    bench.expect(read_exclude(bench, 0) == 1, rule, "exclude_a does not read back 1");

    // the other line's bit is refused
    bench.write(top::arbiter_register(0, 7), 1);
    bench.expect(read_exclude(bench, 1) == 0, rule, "exclude_b reads 1 while exclude_a is set");
    bench.expect(read_exclude(bench, 0) == 1, rule, "exclude_a cleared by a refused write of exclude_b");

    // traffic on line B alone
    run_traffic(bench, 0, 2500, 8);
    no_faults(bench, 0);
    bench.traffic(0).stall = 0;
    bench.run_ns(traffic_ns(options, 60000, 400000));
    uint32_t status = bench.get(top::arbiter_register(0, 3));
    bench.expect(status & top::kLineUpA, rule, "line_up_a clear while line A is excluded (status 0x%08x)", status);

    // A packet lost on line B is a gap at once. Both channels pause, so that
    // the gap reaches idle outputs and its time can be held well below the timer.
    bench.publisher(0).settings().snapshot_share = 0;
    pause_traffic(bench, 0);
    pause_traffic(bench, 1);
    bench.traffic(0).skew_ns[0] = 3000;
    bench.traffic(0).skew_ns[1] = 0;
    bench.run_until([&] { return !bench.driver(0).queued() && !bench.driver(1).queued(); }, 100000);
    bench.traffic(0).mode = Traffic::kSilent;
    bench.drain_outputs(20000);
    StaleWatch watch;
    watch.attach(bench);
    bench.traffic(0).burst[1] = 1;
    bench.send_packet(0, bench.publisher(0).packet(4));
    bench.run_ns(3000);
    uint64_t ahead_seq = bench.publisher(0).next_seq();
    bench.send_packet(0, bench.publisher(0).packet(4));
    bool carried = bench.run_until([&] {
        const top::Delivery* delivery = bench.first_delivery(0, ahead_seq);
        return delivery && delivery->line == 1;
    }, 40000);
    double ahead_ps = carried ? bench.first_delivery(0, ahead_seq)->rise_ps : bench.now_ns() * 1000;
    bench.expect(carried, rule, "line B never delivered the packet after the loss");
    watch.start(ahead_ps);
    double timer_ns = gap_timer_ns(bench);
    bench.run_until([&] { return watch.all_stale(bench); }, 2 * timer_ns);
    double stale_ns = watch.first.empty() ? -1 : (watch.earliest() - ahead_ps) / 1000;
    bench.note("first stale record %.2f us after the packet ahead on line B", stale_ns / 1000);
    bench.expect(stale_ns >= 0 && stale_ns < 5000, rule,
                 "stale record %.2f us after the packet ahead with line A excluded, the gap timer is %.2f us",
                 stale_ns / 1000, timer_ns / 1000);
    watch.detach(bench);
    bench.publisher(0).settings().snapshot_share = 0.3;
    run_traffic(bench, 1, 3000, 8);
    bench.traffic(0).skew_ns[0] = 0;
    bench.traffic(0).skew_ns[1] = 1500;
    bench.traffic(0).mode = Traffic::kHeartbeats;

    // readmit line A between packets
    pause_traffic(bench, 0);
    bench.run_until([&] { return !bench.driver(0).queued() && !bench.driver(1).queued(); }, 100000);
    bench.run_ns(3000);
    uint64_t frames_excluded = bench.good_frames_delivered(0) - frames_before;
    std::vector<uint32_t> during = bench.arbiter_counters(0);
    uint32_t excluded_after = bench.get(top::arbiter_register(0, 0x21));
    bench.note("line A excluded: %llu good frames, excluded +%u, taken_a +%u", (unsigned long long)frames_excluded,
               excluded_after - excluded_before, during[0] - before[0]);
    bench.expect(excluded_after - excluded_before == frames_excluded, "Line arbiter, Counters",
                 "excluded rose by %u for %llu frames of the excluded line", excluded_after - excluded_before,
                 (unsigned long long)frames_excluded);
    bench.expect(during[0] == before[0], "Line arbiter, Counters", "taken_a rose by %u while line A was excluded",
                 during[0] - before[0]);
    bench.note("readmitting line A");
    set_exclude(bench, 0, false);
    bench.expect(read_exclude(bench, 0) == 0, rule, "exclude_a does not clear");

    // now line B's bit is taken, and line A's refused
    set_exclude(bench, 1, true);
    bench.expect(read_exclude(bench, 1) == 1, rule, "exclude_b refused with exclude_a clear");
    bench.write(top::arbiter_register(0, 6), 1);
    bench.expect(read_exclude(bench, 0) == 0, rule, "exclude_a reads 1 while exclude_b is set");
    set_exclude(bench, 1, false);
    bench.expect(read_exclude(bench, 1) == 0, rule, "exclude_b does not clear");

    // both lines take part again
    run_traffic(bench, 0, 2500, 8);
    bench.expect(wait_rebuilt(bench, 0, 4000000), "Snapshot cycle", "snapshot cycles did not complete");
    std::vector<uint32_t> end = bench.arbiter_counters(0);
    bench.expect(end[0] > during[0] && end[1] > during[1], rule, "taken_a +%u and taken_b +%u after readmission",
                 end[0] - during[0], end[1] - during[1]);
    finish(bench);
}
