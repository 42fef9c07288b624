// Eye scan across domain resets

// Hold a reset longer than the longest stretch of the host's dwell loop
// without a status read or a counter read of the port (about 8 us when two
// commands arrive in split transfers), so that the scan must see it. A
// shorter reset can fall between the reads and go unseen.
constexpr double kResetHoldNs = 10000;

// Start the reset 30 us after the cells reach the setting, inside the dwell.
constexpr double kPulseDelayNs = 30000;

// A reset register pulse sent by a second host thread. Its commands join the
// USB stream at their own times, between the scan's commands, so the reset
// meets whichever access the scan has open. A guarded port is held idle
// around the reset, so that the reset cuts none of its frames.
struct ResetPulse {
    enum Phase { kOff, kArmed, kHeld, kClearing, kDone };
    Phase phase = kOff;
    unsigned bit = 0;
    int guard = -1;
    double start_ns = 0;
    uint16_t read_address = 0;
    std::function<void()> on_assert;

    uint8_t set_tag = 0;
    uint8_t clear_tag = 0;
    uint8_t read_tag = 0;
    bool reading = false;
    top::UsbResponse set_response;
    top::UsbResponse clear_response;
    top::UsbResponse read_response;
    double set_sent_ns = -1;
    double clear_sent_ns = -1;
    double asserted_ns = -1;
    double released_ns = -1;
    double idle_since_ns = -1;

    void arm(Bench& bench, unsigned reset_bit, int guard_port, double delay_ns) {
        ResetPulse fresh;
        fresh.read_address = read_address;
        fresh.on_assert = on_assert;
        *this = fresh;
        bit = reset_bit;
        guard = guard_port;
        start_ns = bench.now_ns() + delay_ns;
        phase = kArmed;
        bench.before_edge = [this, &bench](int clock, bool level) {
            if (clock == top::kUsb && level) edge(bench);
        };
    }

    void detach(Bench& bench) { bench.before_edge = nullptr; }

    bool wait(Bench& bench, double timeout_ns) {
        return bench.run_until([&] { return phase == kDone; }, timeout_ns);
    }

    double set_answer_ns() const { return set_response.time_ps / 1000 - set_sent_ns; }
    double clear_answer_ns() const { return clear_response.time_ps / 1000 - clear_sent_ns; }

private:
    void take(Bench& bench, uint8_t tag, double sent_ns, top::UsbResponse* response) {
        if (sent_ns >= 0 && response->status == top::kNoResponse && bench.host().has(tag))
            *response = bench.host().take(tag);
    }

    // Hold the guarded line and wait until its FIFO has been empty for 1 us.
    bool guard_idle(Bench& bench, double now) {
        if (guard < 0) return true;
        bench.driver(unsigned(guard)).hold(true);
        if (bench.driver(unsigned(guard)).busy() || bench.rx_level(unsigned(guard)) != 0) {
            idle_since_ns = -1;
            return false;
        }
        if (idle_since_ns < 0) idle_since_ns = now;
        return now - idle_since_ns >= 1000;
    }

    void edge(Bench& bench) {
        double now = bench.now_ns();
        take(bench, set_tag, set_sent_ns, &set_response);
        take(bench, clear_tag, clear_sent_ns, &clear_response);
        if (reading) take(bench, read_tag, clear_sent_ns, &read_response);
        bool in_reset = bench.domain_reset(int(bit));
        switch (phase) {
        case kArmed:
            if (now < start_ns || !guard_idle(bench, now)) return;
            set_tag = bench.send(top::UsbHost::write_command(bench.host().next_tag(), top::kRegReset, 1u << bit), 0,
                                 false);
            set_sent_ns = now;
            phase = kHeld;
            return;
        case kHeld:
            if (asserted_ns < 0 && in_reset) {
                asserted_ns = now;
                if (on_assert) on_assert();
            }
            if (asserted_ns < 0 || now < asserted_ns + kResetHoldNs) return;
            clear_tag = bench.send(top::UsbHost::write_command(bench.host().next_tag(), top::kRegReset, 0), 0, false);
            clear_sent_ns = now;
            if (read_address) {
                read_tag = bench.send(top::UsbHost::read_command(bench.host().next_tag(), read_address), 0, false);
                reading = true;
            }
            phase = kClearing;
            return;
        case kClearing:
            if (released_ns < 0 && !in_reset) released_ns = now;
            if (released_ns < 0 || now < released_ns + 2000) return;
            if (guard >= 0) bench.driver(unsigned(guard)).hold(false);
            if (set_response.status != top::kNoResponse && clear_response.status != top::kNoResponse &&
                (!reading || read_response.status != top::kNoResponse))
                phase = kDone;
            return;
        default:
            return;
        }
    }
};

// The pulse ended, and both writes of the reset register ended at once with
// status 0x00, or behind one timed-out access at most.
void check_pulse(Bench& bench, ResetPulse& pulse, const char* what) {
    const char* rule = "Host bridge, Where requests meet";
    bool ended = pulse.wait(bench, 200000);
    pulse.detach(bench);
    bench.expect(pulse.set_response.status == top::kDone && pulse.clear_response.status == top::kDone, rule,
                 "%s: reset writes ended with status 0x%02x and 0x%02x", what, pulse.set_response.status,
                 pulse.clear_response.status);
    if (!bench.expect(ended, "Clocks and resets", "%s: reset pulse did not end", what)) return;
    bench.note("%s: set at %.2f us for %.2f us, writes answered in %.2f and %.2f us", what, pulse.asserted_ns / 1000,
               (pulse.released_ns - pulse.asserted_ns) / 1000, pulse.set_answer_ns() / 1000,
               pulse.clear_answer_ns() / 1000);
    bench.expect(pulse.set_answer_ns() < 15000 && pulse.clear_answer_ns() < 15000, rule,
                 "%s: reset writes answered after %.2f and %.2f us", what, pulse.set_answer_ns() / 1000,
                 pulse.clear_answer_ns() / 1000);
}

// No domain of the card in reset and no handshake left open
bool card_settled(Bench& bench, const char* what) {
    uint32_t status = 0;
    bool settled = bench.run_until_registers([&] {
        return bench.read(top::kRegStatus, &status) == top::kDone && !(status >> 8 & 0x3f) && !(status >> 24 & 0x3f);
    }, 40000);
    return bench.expect(settled && (status >> 16 & 0x3f) == 0x3f, "Host bridge, Global registers",
                        "%s: status 0x%08x, a domain stays in reset, busy or without a clock", what, status);
}

// RX_DELAY shows the target and the cells at its tap, at rest.
void expect_delay(Bench& bench, unsigned port, uint32_t target, const char* what) {
    uint32_t value = 0;
    uint8_t status = bench.read(top::feed_register(port, kRxDelay), &value);
    uint32_t held = bench.get(top::rx_target_register(port)) & 0x17f;
    bench.note("%s: rx_target%u 0x%03x, RX_DELAY of port %u 0x%08x", what, port, held, port, value);
    bench.expect(held == target, "Feed port, Receive delay", "%s: rx_target%u reads 0x%03x, 0x%03x expected", what, port,
                 held, target);
    bench.expect(status == top::kDone && (value & 0x17f) == target && (value >> 16 & 0x7f) == (target & 0x7f) &&
                     !(value >> 24 & 1),
                 "Feed port, Receive delay", "%s: RX_DELAY of port %u reads 0x%08x (status 0x%02x), target 0x%03x",
                 what, port, value, status, target);
}

// FLUSHES of ports 0 and 1 after one snapshot
void read_flushes(Bench& bench, uint32_t flushes[2]) {
    bench.set(top::kRegSnapshot, 1);
    for (unsigned port = 0; port < 2; ++port) flushes[port] = bench.get(top::feed_register(port, 0x17));
}

// Move a port's cells to a target and wait until they are there.
void move_cells(Bench& bench, unsigned port, uint32_t target) {
    bench.set(top::rx_target_register(port), target);
    uint32_t value = 0;
    bool settled = bench.run_until_registers([&] {
        value = bench.get(top::feed_register(port, kRxDelay));
        return (value & 0x17f) == target && !(value >> 24 & 1);
    }, 100000);
    bench.expect(settled, "Feed port, Receive delay", "port %u: RX_DELAY reads 0x%08x after a move to 0x%03x", port,
                 value, target);
    bench.run_ns(25000);
}

// A scan of port 0 through a 10 us book-domain reset, put inside a dwell or
// at the PHY read that ends a setting, where the bit goes unread longest.
void scan_through_book_reset(Bench& bench, const Options& options, const Run& expected, unsigned reset_tap,
                             uint32_t other_target, bool between_settings) {
    const char* rule = "Feed port, Scan abort";
    const char* where = between_settings ? "between settings" : "in a dwell";
    const unsigned port = 0;
    const unsigned other = 1;
    unsigned step = options.full ? 1 : 8;
    unsigned dwell = options.full ? 32 : 8;
    uint32_t middle = expected.swap << 8 | expected.middle();
    uint32_t kept = bench.get(top::rx_target_register(port)) & 0x17f;
    uint32_t late_before = bench.get(top::kRegLateWrites);
    uint32_t flushes_before[2] = {};
    read_flushes(bench, flushes_before);
    bench.set_model_blind(port, true);
    set_exclude(bench, int(port), true);
    bench.expect(read_exclude(bench, int(port)) == 1, "Line arbitration, Line exclusion", "exclude_a reads 0");
    phy_link_bit(bench, port);

    ResetPulse pulse;
    ScanFault fault;
    fault.swap = expected.swap;
    fault.tap = reset_tap;
    fault.at_link_read = between_settings;
    pulse.read_address = top::rx_target_register(port);
    pulse.on_assert = [&] {
        bench.set_cut_frames_allowed(true);
        for (unsigned each = 0; each < 4; ++each) {
            bench.set_model_blind(each, true);
            bench.set_counts_exact(each, false);
        }
        bench.traffic(1).mode = Traffic::kSilent;
        bench.book_was_reset();
    };
    fault.action = [&](Bench& bench, unsigned) {
        bench.note("book-domain reset to follow %s at SWAP %u tap %u", where, fault.swap, fault.tap);
        pulse.arm(bench, 5, -1, between_settings ? 1000 : kPulseDelayNs);
    };

    // The host configures the book domain again once the bit is back. The
    // bench does it on a quiet feed, so that its model restarts in step.
    uint32_t taken_at_restore = 0;
    unsigned configured = 0;
    auto configure = [&] {
        if (configured++ == 0) taken_at_restore = bench.arbiter_counters(0)[0];
        bench.note("configuring the book domain again");
        fault.returned_ns = pulse.released_ns;
        bench.traffic(0).mode = Traffic::kSilent;
        bench.run_until([&] { return !bench.driver(0).queued() && !bench.driver(1).queued(); }, 100000);
        bench.run_ns(5000);
        bool clear_done = bench.run_until_registers([&] {
            uint32_t status0 = 0, status1 = 0;
            if (bench.read(top::arbiter_register(0, 3), &status0) != top::kDone) return false;
            if (bench.read(top::arbiter_register(1, 3), &status1) != top::kDone) return false;
            return !(status0 & top::kMapClearing) && !(status1 & top::kMapClearing);
        });
        bench.expect(clear_done, "Line arbiter, Instrument map", "map clear did not finish");
        bench.book_was_reset();
        bench.reference().sync(uint64_t(bench.now_ns()));
        bench.reference().arbiter(0).set_exclude(uint64_t(bench.now_ns()), int(port), true);
        bench.set_cut_frames_allowed(false);
        bench.map_all();
        bench.subscribe_all();
        for (unsigned each = 0; each < 4; ++each)
            if (each != port) bench.set_model_blind(each, false);
        run_traffic(bench, 0, 2000, 8);
        no_faults(bench, 0);
        bench.traffic(0).stall = 0;
        run_traffic(bench, 1, 8000, 8);
    };

    // one abort through the exclude bit, then the scan again
    unsigned aborts = 0;
    ScanStep outcome = kAborts;
    Run run;
    Abort abort, first;
    double first_abort_ns = -1;
    for (unsigned attempt = 0; attempt < 3 && outcome == kAborts; ++attempt) {
        fault.armed = attempt == 0;
        bench.note("scan %u of port %u with a book-domain reset %s, target kept 0x%03x", attempt + 1, port, where,
                   kept);
        outcome = scan_with_abort(bench, port, step, dwell, fault, &run, &abort);
        if (outcome != kAborts) break;
        if (aborts++ == 0) first_abort_ns = bench.now_ns();
        fault.returned_ns = bench.now_ns();
        bool recovered = recover(bench, port, kept, fault, &abort, configure);
        if (aborts == 1) first = abort;
        if (!recovered) break;
    }
    check_pulse(bench, pulse, "book-domain reset");
    bench.note("book-domain reset %s: %u aborts, scan ended %s", where, aborts,
               outcome == kPasses ? "passing" : outcome == kFails ? "failing" : "aborted");
    bench.expect(pulse.asserted_ns >= 0, "Clocks and resets", "the book-domain reset never came");

    // In a dwell the abort follows the reset within one dwell read and the
    // 10 us timeout of the read of the bit, and the bit is back before the
    // arbiters end their map clear, which reads no FIFO. Between settings
    // the next read of the bit comes with the first read of 1c of the next
    // setting, after the rest of the MDIO frame, the move and the 25 us
    // wait, and the bit is set again within a few accesses of that read.
    const double map_clear_ns = 4096 / 0.090;
    double abort_after_ns = first_abort_ns - pulse.asserted_ns;
    double restore_after_ns = first.restored_ns - pulse.released_ns;
    bench.note("book-domain reset %s: scan 1 aborted %.2f us after it on '%s', exclude_a set again %.2f us after "
               "the release", where, abort_after_ns / 1000, first.reason.c_str(), restore_after_ns / 1000);
    bench.expect(aborts == 1 && first.exclusion_lost, rule,
                 "%u aborts for one book-domain reset %s, the first on '%s', not the exclude bit", aborts, where,
                 first.reason.c_str());
    double abort_bound_ns = between_settings ? 100000 : 30000;
    bench.expect(first_abort_ns >= 0 && abort_after_ns > 0 && abort_after_ns < abort_bound_ns, rule,
                 "scan aborted %.2f us after the book-domain reset %s, %.0f us allowed", abort_after_ns / 1000, where,
                 abort_bound_ns / 1000);
    if (between_settings)
        bench.expect(first.restores == 1 && first.restored_ns >= 0 && first.restored_ns - first_abort_ns < 10000,
                     rule, "exclude_a set again %u times, %.2f us after the abort", first.restores,
                     (first.restored_ns - first_abort_ns) / 1000);
    else
        bench.expect(first.restores == 1 && first.restored_ns >= 0 && restore_after_ns < map_clear_ns, rule,
                     "exclude_a set again %u times, %.2f us after the release, the map clear ends %.2f us after it",
                     first.restores, restore_after_ns / 1000, map_clear_ns / 1000);

    // the targets and taps stay, and the scan again ends at the middle of the eye
    uint32_t held = pulse.read_response.data.empty() ? 0 : pulse.read_response.data[0] & 0x17f;
    bench.expect(pulse.read_response.status == top::kDone && held == (fault.swap << 8 | fault.tap),
                 "Host bridge, Global registers", "rx_target%u reads 0x%03x (status 0x%02x) after the book-domain "
                 "reset, 0x%03x expected", port, held, pulse.read_response.status, fault.swap << 8 | fault.tap);
    bench.expect(outcome == kPasses, "Feed port, Receive delay scan", "scan with a book-domain reset ended %s",
                 outcome == kFails ? "failing" : "aborted");
    bench.expect(run.swap == expected.swap && run.first == expected.first && run.last == expected.last,
                 "Feed port, Receive delay scan", "run SWAP %u taps %d to %d, the capture timing gives %d to %d",
                 run.swap, run.first, run.last, expected.first, expected.last);
    expect_delay(bench, port, middle, "after the scan with a book-domain reset");
    expect_delay(bench, other, other_target, "after the scan with a book-domain reset");
    uint32_t late_after = bench.get(top::kRegLateWrites);
    bench.expect(late_after == late_before, "Host bridge, Register crossings", "late_writes rose by %u",
                 late_after - late_before);
    card_settled(bench, "after the book-domain reset");
    uint32_t flushes_after[2] = {};
    read_flushes(bench, flushes_after);
    for (unsigned each = 0; each < 2; ++each)
        bench.expect(flushes_after[each] - flushes_before[each] == 1, "Feed port, Registers",
                     "FLUSHES of port %u rose by %u for one book-domain reset", each,
                     flushes_after[each] - flushes_before[each]);

    // The counters restarted with the reset, so taken_a counts every packet
    // of line A taken since. In a dwell none may be. Between settings some
    // may be before the bit is back, while the map is empty, and none after.
    uint32_t bit = read_exclude(bench, int(port));
    std::vector<uint32_t> counters = bench.arbiter_counters(0);
    uint32_t excluded = bench.get(top::arbiter_register(0, 0x21));
    bench.note("after the scan: exclude_a reads %u, since the reset taken_a %u (%u when the bit was back), taken_b "
               "%u, excluded %u", bit, counters[0], taken_at_restore, counters[1], excluded);
    bench.expect(bit == 1, rule, "exclude_a reads %u at the end of the scan with a book-domain reset", bit);
    uint32_t allowed = between_settings ? taken_at_restore : 0;
    bench.expect(configured > 0 && counters[0] == allowed && counters[1] > 0 && excluded > 0, rule,
                 "since the book-domain reset %s taken_a %u, %u when the bit was back, taken_b %u, excluded %u; "
                 "taken_a %u allowed", where, counters[0], taken_at_restore, counters[1], excluded, allowed);

    // readmit the line
    set_exclude(bench, int(port), false);
    bench.set_model_blind(port, false);
    bench.expect(wait_rebuilt(bench, 0, 4000000) && wait_rebuilt(bench, 1, 4000000), "Snapshot cycle",
                 "snapshot cycles did not complete after the book-domain reset");
    expect_clean(bench, traffic_ns(options, 100000, 400000), "after the book-domain reset");
}

void eye_scan_reset(Bench& bench, const Options& options) {
    const char* rule = "Feed port, Scan abort";
    const unsigned port = 0;
    const unsigned other = 1;
    unsigned step = options.full ? 1 : 8;
    unsigned dwell = options.full ? 32 : 8;
    start_card(bench, options);
    run_traffic(bench, 0, 2000, 8);
    no_faults(bench, 0);
    bench.traffic(0).stall = 0;
    run_traffic(bench, 1, 8000, 8);
    bench.set_counts_exact(0, false);
    bench.set_counts_exact(1, false);
    bench.expect(wait_rebuilt(bench, 0, 4000000), "Snapshot cycle", "snapshot cycles did not complete");
    bench.driver(port).set_insertion_delay_ps(975);
    bench.driver(other).set_insertion_delay_ps(2600);
    Run expected = expected_run(bench, port, step);
    Run other_eye = expected_run(bench, other, 1);
    bench.note("port %u: the capture timing gives SWAP %u taps %d to %d, port %u SWAP %u taps %d to %d", port,
               expected.swap, expected.first, expected.last, other, other_eye.swap, other_eye.first, other_eye.last);

    // Give both ports targets from an earlier scan, away from tap 39 and from
    // this scan's result. Tap 39 lies outside the other port's eye, so a
    // reset that reloads the default tap there even for a moment costs
    // packets of the line that carries the channel.
    uint32_t kept = expected.swap << 8 | unsigned(expected.first + int(expected.middle())) / 2;
    uint32_t other_target = other_eye.swap << 8 | unsigned(other_eye.first + int(other_eye.middle())) / 2;
    if ((other_target & 0x7f) == kFixedTap || other_target == kept) other_target += 2;
    bench.expect(other_eye.taps() >= 12 && (other_eye.swap != 0 || other_eye.first > int(kFixedTap) ||
                                             other_eye.last < int(kFixedTap)),
                 "Feed port, Receive delay scan", "port %u: SWAP %u taps %d to %d, tap 39 must lie outside", other,
                 other_eye.swap, other_eye.first, other_eye.last);
    bench.set_model_blind(other, true);
    move_cells(bench, other, other_target);
    bench.set_model_blind(other, false);
    bench.set_model_blind(port, true);
    move_cells(bench, port, kept);
    bench.note("targets: port %u 0x%03x, port %u 0x%03x", port, kept, other, other_target);

    // exclude the line and clear the PHY's latch
    uint32_t late_before = bench.get(top::kRegLateWrites);
    uint32_t gaps_before = bench.arbiter_counters(0)[top::kGaps - 0x10];
    unsigned stale_records = 0;
    bench.on_record = [&](const top::ReceivedRecord& received) {
        if (received.record.channel == 0 && (received.record.flags & 1) && stale_records++ == 0)
            bench.note("port %u stale record %s", received.port, top::record_text(received.record).c_str());
    };
    set_exclude(bench, int(port), true);
    bench.expect(read_exclude(bench, int(port)) == 1, "Line arbitration, Line exclusion", "exclude_a reads 0");
    phy_link_bit(bench, port);

    // a reset of the scanned port, then of the other port, each inside the eye
    struct Planned {
        unsigned bit;
        int guard;
        unsigned tap;
    };
    unsigned quarter = unsigned(expected.last - expected.first) / 4 / step * step;
    const Planned plan[2] = {{port, -1, unsigned(expected.first) + quarter},
                             {other, int(other), unsigned(expected.last) - quarter}};
    ResetPulse pulse;
    ScanFault fault;
    fault.swap = expected.swap;
    Run run;
    Abort abort;
    unsigned aborts = 0;
    ScanStep outcome = kAborts;
    for (unsigned attempt = 0; attempt < 3 && outcome == kAborts; ++attempt) {
        const Planned* planned = attempt < 2 ? &plan[attempt] : nullptr;
        fault.armed = planned != nullptr;
        uint32_t flushes_before[2] = {};
        if (planned) {
            read_flushes(bench, flushes_before);
            fault.tap = planned->tap;
            fault.action = [&](Bench& bench, unsigned) {
                bench.note("port %u reset to follow at SWAP %u tap %u", planned->bit, fault.swap, fault.tap);
                pulse.arm(bench, planned->bit, planned->guard, kPulseDelayNs);
            };
        }
        bench.note("scan %u of port %u, target kept 0x%03x", attempt + 1, port, kept);
        outcome = scan_with_abort(bench, port, step, dwell, fault, &run, &abort);
        if (outcome != kAborts) break;
        aborts++;
        double abort_ns = bench.now_ns();
        if (!bench.expect(planned && !fault.armed && pulse.asserted_ns >= 0, rule,
                          "scan %u aborted without a reset: %s", attempt + 1, abort.reason.c_str()))
            break;

        // the abort names the reset port and follows the reset at once
        std::string named = "port " + std::to_string(planned->bit);
        double after_ns = abort_ns - pulse.asserted_ns;
        bench.note("scan %u aborted %.2f us after the reset of port %u", attempt + 1, after_ns / 1000, planned->bit);
        bench.expect(abort.reason.find(named) != std::string::npos, rule,
                     "scan %u aborted on '%s' for a reset of port %u", attempt + 1, abort.reason.c_str(), planned->bit);
        bench.expect(after_ns > 0 && after_ns < 30000, rule, "scan %u aborted %.2f us after the reset of port %u",
                     attempt + 1, after_ns / 1000, planned->bit);

        // the reset keeps both ports' targets and cells
        check_pulse(bench, pulse, planned->bit == port ? "scanned port reset" : "other port reset");
        card_settled(bench, "after the receive reset");
        uint32_t flushes_after[2] = {};
        read_flushes(bench, flushes_after);
        for (unsigned each = 0; each < 2; ++each) {
            uint32_t rise = flushes_after[each] - flushes_before[each];
            bench.expect(rise == (each == planned->bit ? 1u : 0u), "Feed port, Registers",
                         "FLUSHES of port %u rose by %u for a reset of port %u", each, rise, planned->bit);
        }
        expect_delay(bench, port, fault.swap << 8 | fault.tap, "after the receive reset");
        expect_delay(bench, other, other_target, "after the receive reset");

        // write back the kept target and wait out the hold-off
        fault.returned_ns = pulse.released_ns;
        if (!recover(bench, port, kept, fault, &abort)) break;
    }

    // two aborts, then the middle of the eye with no update lost
    bench.expect(aborts == 2, rule, "%u aborts for two receive resets", aborts);
    bench.expect(outcome == kPasses, "Feed port, Receive delay scan", "scan ended %s",
                 outcome == kPasses ? "passing" : outcome == kFails ? "failing" : "aborted");
    bench.expect(run.swap == expected.swap && run.first == expected.first && run.last == expected.last,
                 "Feed port, Receive delay scan", "run SWAP %u taps %d to %d, the capture timing gives %d to %d",
                 run.swap, run.first, run.last, expected.first, expected.last);
    uint32_t middle = expected.swap << 8 | expected.middle();
    expect_delay(bench, port, middle, "after the scan");
    expect_delay(bench, other, other_target, "after the scan");
    uint32_t late_after = bench.get(top::kRegLateWrites);
    bench.expect(late_after == late_before, "Host bridge, Register crossings", "late_writes rose by %u",
                 late_after - late_before);
    set_exclude(bench, int(port), false);
    uint32_t gaps = bench.arbiter_counters(0)[top::kGaps - 0x10] - gaps_before;
    bench.on_record = nullptr;
    bench.note("channel 0 through the receive resets: %u gaps, %u stale records", gaps, stale_records);
    bench.expect(gaps == 0 && stale_records == 0, "Feed port, Receive delay scan",
                 "%u gaps and %u stale records of channel 0 through the receive resets", gaps, stale_records);
    bench.set_model_blind(port, false);
    bench.run_ns(20000);
    expect_clean(bench, traffic_ns(options, 100000, 400000), "after the receive resets");

    // a book-domain reset inside a dwell, then one between two settings
    scan_through_book_reset(bench, options, expected, unsigned(expected.first) + 2 * quarter, other_target, false);
    scan_through_book_reset(bench, options, expected, unsigned(expected.last) - quarter, other_target, true);
    finish(bench);
    expect_rebuilt(bench, 0, "Snapshot cycle");
    expect_rebuilt(bench, 1, "Snapshot cycle");
}
