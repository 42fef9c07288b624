// Builder latency at its hard cases

// book cycles and nanoseconds measured for one port in one trial
struct PortLatency {
    int64_t changed_at = -1;
    int64_t commit_at = -1;
    double arrival_ps = 0;
    unsigned count = 0;
};

unsigned slot_index(unsigned channel, const top::FeedInstrument& instrument) {
    return (channel * 2 + instrument.engine) * 128 + instrument.slot;
}

// Leave a port subscribed to the given instruments alone.
void subscribe_only(Bench& bench, unsigned port, const std::vector<unsigned>& indexes) {
    for (unsigned channel = 0; channel < 2; ++channel) {
        for (const top::FeedInstrument& instrument : bench.publisher(channel).instruments()) {
            unsigned index = slot_index(channel, instrument);
            bool wanted = std::find(indexes.begin(), indexes.end(), index) != indexes.end();
            if (bench.subscribed(port, index) == wanted) continue;
            if (!wanted) bench.mark_removed(port, index);
            bench.set_mask_bit(port, index, wanted);
        }
    }
}

// Bring the card up with populated books and quiet, faultless channels.
void start_quiet(Bench& bench, const Options& options) {
    start_card(bench, options);
    for (unsigned channel = 0; channel < 2; ++channel) run_traffic(bench, channel, 3000, 6);
    bench.run_ns(30000);
    for (unsigned channel = 0; channel < 2; ++channel) {
        pause_traffic(bench, channel);
        quiet_faults(bench, channel);
        Traffic& traffic = bench.traffic(channel);
        traffic.resplit = false;
        for (int line = 0; line < 2; ++line) {
            traffic.duplicate[line] = 0;
            traffic.runt[line] = 0;
            traffic.foreign[line] = 0;
        }
    }
}

// Check one port of a trial against the cycle budget and the 1 us limit.
// The frame that carried the update must have reached the card on line A.
void check_port(Bench& bench, int trial, unsigned port, unsigned channel, uint64_t seq, const PortLatency& measured,
                int64_t* most_cycles, double* worst_ns) {
    int64_t cycles = measured.changed_at >= 0 && measured.commit_at >= 0 ? measured.commit_at - measured.changed_at : -1;
    *most_cycles = std::max(*most_cycles, cycles);
    bench.expect(cycles >= 0 && cycles <= kCommitCycles, "Latency",
                 "trial %d: port %u committed %lld book cycles after the change report, budget %lld", trial, port,
                 static_cast<long long>(cycles), static_cast<long long>(kCommitCycles));

    const top::Delivery* delivery = bench.first_delivery(channel, seq);
    if (!bench.expect(measured.arrival_ps > 0, "Latency", "trial %d: port %u published no record of the update",
                      trial, port))
        return;
    if (!bench.expect(delivery && delivery->line == 0, "Latency", "trial %d: channel %u frame not first on line A",
                      trial, channel))
        return;

    // The last FCS nibble is at the pins a quarter period after the rising edge.
    double last_bit_ps = delivery->rise_ps + bench.clock(top::kRx + channel * 2).half_period() / 2;
    double latency = (measured.arrival_ps - last_bit_ps) / 1000;
    *worst_ns = std::max(*worst_ns, latency);
    bench.note("trial %d: port %u %lld cycles, %.1f ns", trial, port, static_cast<long long>(cycles), latency);
    bench.expect(latency <= 1000.0, "Latency", "trial %d: port %u took %.1f ns from the last FCS bit to TXD", trial,
                 port, latency);
    bench.expect(measured.count == 1, "Conflation and output", "trial %d: port %u started a frame of %u records while idle",
                 trial, port, measured.count);
}

// Port 0 takes the first two instruments of channel 0 (engines 0 and 1) and
// port 1 those of channel 1 (engines 2 and 3). Each trial sends one update of
// one of them on each channel, timed so that the two engines
// report the changes in the same book cycle. The offset between the two
// sends moves by half the report difference of the trial before, because the
// receive clocks drift against book_clk. A difference of more than three
// cycles comes from a heartbeat frame ahead on one line and is not followed.
void builder_latency_two_engines(Bench& bench, const Options& options) {
    start_quiet(bench, options);
    std::vector<top::FeedInstrument>& first = bench.publisher(0).instruments();
    std::vector<top::FeedInstrument>& second = bench.publisher(1).instruments();
    const top::FeedInstrument* pick[2][2] = {{&first[0], &first[1]}, {&second[0], &second[1]}};
    bench.expect(first[0].engine != first[1].engine && second[0].engine != second[1].engine, "Latency",
                 "the first two instruments of a channel share an engine");

    // subscribe each port to one channel's two instruments
    subscribe_only(bench, 0, {slot_index(0, first[0]), slot_index(0, first[1])});
    subscribe_only(bench, 1, {slot_index(1, second[0]), slot_index(1, second[1])});
    bench.drain_outputs(20000);

    double book_ns = 2 * bench.clock(top::kBook).half_period() / 1000;
    double offset_ns = 0;
    int trials = options.full ? 40 : 12;
    int same_cycle = 0;
    int64_t most_cycles = 0;
    double worst[2] = {0, 0};
    for (int trial = 0; trial < trials; ++trial) {
        // pick one engine of each channel
        const top::FeedInstrument* updated[2] = {pick[0][trial % 2], pick[1][trial / 2 % 2]};
        lob::FeedPacket packets[2];
        for (unsigned channel = 0; channel < 2; ++channel)
            packets[channel] = bench.publisher(channel).best_updates({updated[channel]->id});

        // watch each port's own instrument
        PortLatency measured[2];
        bench.on_record = [&](const top::ReceivedRecord& received) {
            unsigned port = received.port;
            if (received.record.channel == port && received.record.instr == updated[port]->id &&
                received.record.lastseq >= packets[port].seq && measured[port].arrival_ps == 0) {
                measured[port].arrival_ps = received.address_ps;
                measured[port].count = received.header.count;
            }
        };
        int64_t cycle = 0;
        bench.before_edge = [&](int clock, bool high) {
            if (clock != top::kBook || !high) return;
            ++cycle;
            for (unsigned port = 0; port < 2; ++port) {
                PortLatency& seen = measured[port];
                if (seen.changed_at < 0 && bench.engine_changed(port * 2 + updated[port]->engine, updated[port]->slot))
                    seen.changed_at = cycle;
                if (seen.changed_at >= 0 && seen.commit_at < 0 && bench.output_commit(port)) seen.commit_at = cycle;
            }
        };

        // send both, the later channel delayed by the offset
        for (unsigned channel = 0; channel < 2; ++channel) {
            double delay = channel == 0 ? std::max(0.0, -offset_ns) : std::max(0.0, offset_ns);
            bench.traffic(channel).skew_ns[0] = delay;
            bench.traffic(channel).skew_ns[1] = delay + 5000;
            bench.send_packet(channel, packets[channel]);
        }
        bench.run_until([&] { return measured[0].arrival_ps > 0 && measured[1].arrival_ps > 0; }, 20000);
        bench.on_record = nullptr;
        bench.before_edge = nullptr;

        // compare the report cycles
        bool reported = measured[0].changed_at >= 0 && measured[1].changed_at >= 0;
        int64_t apart = reported ? measured[1].changed_at - measured[0].changed_at : 0;
        bench.expect(reported, "Conflation and output", "trial %d: an engine did not report its change", trial);
        bench.note("trial %d: engines %u and %u reported %lld cycles apart, offset %.1f ns", trial,
                   updated[0]->engine, 2 + updated[1]->engine, static_cast<long long>(apart), offset_ns);
        if (reported && apart == 0) same_cycle++;
        if (std::llabs(apart) <= 3) offset_ns -= 0.5 * double(apart) * book_ns;

        for (unsigned port = 0; port < 2; ++port)
            check_port(bench, trial, port, port, packets[port].seq, measured[port], &most_cycles, &worst[port]);
        bench.drain_outputs(20000);
    }

    // A send lands on the next edge of its own receive clock, 8 ns steps
    // against an 11.1 ns book cycle, so about a third of the trials can miss
    // the same cycle by one. Those are checked against the budget as well.
    bench.note("%d of %d trials reported both changes in one cycle", same_cycle, trials);
    bench.expect(3 * same_cycle >= trials, "Latency", "only %d of %d trials reported both changes in one cycle",
                 same_cycle, trials);
    bench.note("latency, worst of %d trials: port 0 %.1f ns, port 1 %.1f ns", trials, worst[0], worst[1]);
    bench.note("change report to commit, most of %d trials: %lld book cycles, budget %lld", trials,
               static_cast<long long>(most_cycles), static_cast<long long>(kCommitCycles));
    for (unsigned channel = 0; channel < 2; ++channel) {
        bench.traffic(channel).skew_ns[0] = 0;
        bench.traffic(channel).skew_ns[1] = 1500;
    }
    finish(bench);
}

// Both ports take one instrument, and each trial updates it in the first
// message of a packet. Heartbeats then hold back a run of updates to another
// instrument of the same engine, so that the engine takes the first of them
// in a chosen cycle of the reporting message and the rest back to back. The
// engine takes a message the cycle before its cycle 0 and reports in cycle
// 8, so the next take in cycle c comes c + 1 cycles after the take of the
// reporting message, and its report as many cycles after the first report.
// The heartbeat count follows from the spacing seen in a trial with a gap
// before the next take, and grows by one while the takes are back to back.
void builder_latency_next_message(Bench& bench, const Options& options) {
    start_quiet(bench, options);
    std::vector<top::FeedInstrument>& instruments = bench.publisher(0).instruments();
    const top::FeedInstrument& reported = instruments[0];
    const top::FeedInstrument* other = nullptr;
    for (const top::FeedInstrument& instrument : instruments)
        if (&instrument != &reported && instrument.engine == reported.engine) other = &instrument;
    if (!bench.expect(other != nullptr, "Latency", "no second instrument on engine %u", reported.engine)) return;

    // subscribe both ports to the reported instrument alone
    for (unsigned port = 0; port < 2; ++port) subscribe_only(bench, port, {slot_index(0, reported)});
    bench.drain_outputs(20000);

    // The short form keeps to cycle 13. The full form also runs cycles 11 to 15.
    std::vector<int> targets(options.full ? 20 : 10, 13);
    if (options.full)
        for (int round = 0; round < 4; ++round)
            for (int cycle = 11; cycle <= 15; ++cycle) targets.push_back(cycle);

    int heartbeats = 12;
    int lead = -1;
    int on_target = 0;
    int on_thirteen = 0;
    int64_t most_cycles = 0;
    double worst[2] = {0, 0};
    for (size_t trial = 0; trial < targets.size(); ++trial) {
        int target = targets[trial];
        if (lead >= 0) heartbeats = std::max(0, target + 1 - lead);
        else if (trial > 0) heartbeats += 1;

        // build the update, the heartbeats and the run behind them
        top::Publisher& publisher = bench.publisher(0);
        lob::FeedPacket packet = publisher.best_updates({reported.id});
        publisher.restart(publisher.session(), publisher.next_seq() + unsigned(heartbeats));
        lob::FeedPacket run = publisher.best_updates({other->id, other->id, other->id, other->id});
        for (int i = 0; i < heartbeats; ++i) packet.messages.push_back(lob::FeedMessage());
        packet.messages.insert(packet.messages.end(), run.messages.begin(), run.messages.end());

        PortLatency measured[2];
        bench.on_record = [&](const top::ReceivedRecord& received) {
            PortLatency& seen = measured[received.port];
            if (received.record.channel == 0 && received.record.instr == reported.id &&
                received.record.lastseq >= packet.seq && seen.arrival_ps == 0) {
                seen.arrival_ps = received.address_ps;
                seen.count = received.header.count;
            }
        };
        int64_t cycle = 0;
        int64_t changed_at = -1;
        int64_t next_at = -1;
        bench.before_edge = [&](int clock, bool high) {
            if (clock != top::kBook || !high) return;
            ++cycle;
            if (changed_at < 0 && bench.engine_changed(reported.engine, reported.slot)) changed_at = cycle;
            if (changed_at >= 0 && next_at < 0 && bench.engine_changed(other->engine, other->slot)) next_at = cycle;
            for (unsigned port = 0; port < 2; ++port) {
                measured[port].changed_at = changed_at;
                if (changed_at >= 0 && measured[port].commit_at < 0 && bench.output_commit(port))
                    measured[port].commit_at = cycle;
            }
        };
        bench.send_packet(0, packet);
        bench.run_until([&] { return measured[0].arrival_ps > 0 && measured[1].arrival_ps > 0; }, 20000);
        bench.run_ns(1000);
        bench.on_record = nullptr;
        bench.before_edge = nullptr;

        // find the cycle of the next take
        int spacing = changed_at >= 0 && next_at >= 0 ? int(next_at - changed_at) : -1;
        bench.expect(spacing > 0, "Conflation and output", "trial %zu: a change report is missing", trial);
        if (spacing > 12) lead = spacing - heartbeats;
        bench.note("trial %zu: %d heartbeats, next message taken in cycle %d (aiming at %d)", trial, heartbeats,
                   spacing - 1, target);
        if (spacing - 1 == target) on_target++;
        if (spacing - 1 == 13) on_thirteen++;

        for (unsigned port = 0; port < 2; ++port)
            check_port(bench, int(trial), port, 0, packet.seq, measured[port], &most_cycles, &worst[port]);
        bench.drain_outputs(20000);
    }

    // most trials must have met the case's timing
    int trials = int(targets.size());
    bench.note("%d of %d trials took the next message in the cycle aimed at, %d in cycle 13", on_target, trials,
               on_thirteen);
    bench.expect(2 * on_target >= trials && on_thirteen >= 5, "Latency",
                 "%d of %d trials took the next message in the cycle aimed at, %d in cycle 13", on_target, trials,
                 on_thirteen);
    bench.note("latency, worst of %d trials: port 0 %.1f ns, port 1 %.1f ns", trials, worst[0], worst[1]);
    bench.note("change report to commit, most of %d trials: %lld book cycles, budget %lld", trials,
               static_cast<long long>(most_cycles), static_cast<long long>(kCommitCycles));
    finish(bench);
}
