// Receive delay scan case

constexpr unsigned kRxDelay = 0x04;
constexpr unsigned kFixedTap = 39;

struct PortCounts {
    uint32_t good = 0;
    uint32_t fcs = 0;
    uint32_t length = 0;
};

// FRAMES_GOOD, FCS_ERRORS and LENGTH_ERRORS of both ports of a channel
// after one snapshot, indexed by line
bool read_port_counts(Bench& bench, unsigned channel, PortCounts counts[2]) {
    bench.set(top::kRegSnapshot, 1);
    for (unsigned line = 0; line < 2; ++line) {
        unsigned port = 2 * channel + line;
        std::vector<uint32_t> words;
        uint8_t status = bench.block_read(top::feed_register(port, 0x10), 3, &words);
        if (!bench.expect(status == top::kDone && words.size() == 3, "Feed port, Registers",
                          "port %u counter read ended with status 0x%02x", port, status))
            return false;
        counts[line].good = words[0];
        counts[line].fcs = words[1];
        counts[line].length = words[2];
    }
    return true;
}

uint16_t exclude_register(unsigned port) { return top::arbiter_register(port / 2, 6 + (port & 1)); }
char line_name(unsigned port) { return port & 1 ? 'b' : 'a'; }

// The scanned line's exclude bit, read in every dwell. A book-domain reset
// clears it, and so does nothing else but the host.
bool exclusion_held(Bench& bench, unsigned port, std::string* reason) {
    uint32_t bit = 0;
    uint8_t status = bench.read(exclude_register(port), &bit);
    char text[80];
    if (status != top::kDone) std::snprintf(text, sizeof text, "exclude_%c read ended with status 0x%02x",
                                            line_name(port), status);
    else if (!(bit & 1)) std::snprintf(text, sizeof text, "exclude_%c reads 0", line_name(port));
    else return true;
    *reason = text;
    return false;
}

// Why a scan attempt aborted. A lost exclusion means a book-domain reset,
// which the recovery must answer before anything else.
struct Abort {
    std::string reason;
    bool exclusion_lost = false;
    double restored_ns = -1;
    unsigned restores = 0;
};

// Set the scanned line's exclude bit again once the book domain is out of
// reset with its handshake idle, until it reads back set.
bool restore_exclusion(Bench& bench, unsigned port, Abort* abort) {
    double limit_ns = bench.now_ns() + 2e6;
    while (bench.now_ns() < limit_ns) {
        uint32_t status = 0;
        if (bench.read(top::kRegStatus, &status) != top::kDone || (status >> 13 & 1) || (status >> 29 & 1)) {
            bench.run_ns(1000);
            continue;
        }
        bench.write(exclude_register(port), 1);
        std::string reason;
        if (!exclusion_held(bench, port, &reason)) continue;
        abort->restored_ns = bench.now_ns();
        abort->restores++;
        bench.reference().sync(uint64_t(bench.now_ns()));
        bench.reference().arbiter(port / 2).set_exclude(uint64_t(bench.now_ns()), int(port & 1), true);
        bench.note("port %u: exclude_%c set again", port, line_name(port));
        return true;
    }
    return bench.expect(false, "Feed port, Scan abort", "port %u: exclude bit not set again within 2 ms", port);
}

// Settings that the bench's capture timing passes, for a port's RXC
// insertion delay. A register edge that takes the nibble of an even number
// of edges later forms bytes with SWAP clear, an odd number with SWAP set.
bool model_passes(Bench& bench, unsigned port, unsigned tap, unsigned swap) {
    const top::RgmiiTiming& timing = bench.driver(port).timing();
    int offset = 0;
    if (!timing.capture(bench.clock(top::kRx + port).half_period(), int(tap), &offset)) return false;
    return unsigned(offset & 1) == swap;
}

struct Run {
    unsigned swap = 0;
    int first = -1;
    int last = -1;
    unsigned taps() const { return first < 0 ? 0 : unsigned(last - first + 1); }
    unsigned middle() const { return unsigned(first + last) / 2; }
};

// Longest run of passing settings, SWAP clear first, then lower taps
Run longest_run(const std::vector<unsigned>& taps, const std::vector<bool> pass[2], unsigned step) {
    Run best;
    for (unsigned swap = 0; swap < 2; ++swap) {
        Run run;
        run.swap = swap;
        for (size_t i = 0; i <= taps.size(); ++i) {
            if (i < taps.size() && pass[swap][i]) {
                if (run.first < 0 || unsigned(run.last) + step != taps[i]) {
                    run.first = int(taps[i]);
                }
                run.last = int(taps[i]);
                if (run.taps() > best.taps()) best = run;
                continue;
            }
            run.first = run.last = -1;
        }
    }
    return best;
}

struct ExclusionCounts {
    PortCounts ports[2];
    uint32_t excluded = 0;
    uint32_t taken = 0;
};

struct ScanResult {
    bool done = false;
    bool readmitted = false;
    Run run;
    unsigned settings = 0;
    Abort abort;
    ExclusionCounts readmitted_at;
};

// Measure one setting as the host does: move the cells, let a frame
// captured while they moved end, and count frames of both ports until the
// other port has taken dwell good frames. Returns false if the scan must stop.
bool measure_setting(Bench& bench, unsigned port, unsigned tap, unsigned swap, unsigned dwell, bool* pass,
                     Abort* abort, const std::function<void(unsigned, unsigned)>& at_setting = nullptr) {
    const char* rule = "Feed port, Receive delay scan";
    unsigned channel = port / 2;
    unsigned line = port & 1;
    unsigned other = port ^ 1;
    uint16_t address = top::feed_register(port, kRxDelay);
    bench.set(top::rx_target_register(port), swap << 8 | tap);
    uint32_t value = 0;
    bool settled = bench.run_until_registers([&] {
        value = bench.get(address);
        return (value & 0x17f) == (swap << 8 | tap) && !(value >> 24 & 1) && (value >> 16 & 0x7f) == tap;
    }, 100000);
    if (!bench.expect(settled, rule, "port %u: RX_DELAY reads 0x%08x after a move to tap %u SWAP %u", port, value, tap,
                      swap))
        return false;
    bench.run_ns(25000);
    if (at_setting) at_setting(tap, swap);

    // Stop on a lost exclusion, and set the bit again before the caller
    // restores the target.
    auto excluded = [&] {
        if (exclusion_held(bench, port, &abort->reason)) return true;
        bench.note("port %u: %s in a dwell", port, abort->reason.c_str());
        abort->exclusion_lost = true;
        restore_exclusion(bench, port, abort);
        return false;
    };

    PortCounts start[2], now[2];
    if (!read_port_counts(bench, channel, start) || !excluded()) return false;
    double limit_ns = bench.now_ns() + 100e6;
    do {
        bench.run_ns(2000);
        if (!read_port_counts(bench, channel, now) || !excluded()) return false;
        bool other_clean = now[line ^ 1].fcs == start[line ^ 1].fcs && now[line ^ 1].length == start[line ^ 1].length;
        if (!bench.expect(other_clean, rule, "port %u counted errors while it covered the scan of port %u", other,
                          port))
            return false;
        if (!bench.expect(bench.now_ns() < limit_ns, rule, "port %u took fewer than %u frames in 100 ms", other,
                          dwell))
            return false;
    } while (now[line ^ 1].good - start[line ^ 1].good < dwell);
    *pass = now[line].fcs == start[line].fcs && now[line].length == start[line].length &&
            now[line].good - start[line].good >= dwell / 2;
    return true;
}

// Set or clear the scanned line's exclude bit with its channel quiet, so
// that the port counters and the arbiter counters of one snapshot bracket
// the exclusion exactly. Returns the bit as read back.
uint32_t exclude_quiet(Bench& bench, unsigned port, bool exclude, ExclusionCounts* counts) {
    unsigned channel = port / 2;
    unsigned line = port & 1;
    Traffic::Mode mode = bench.traffic(channel).mode;
    bench.traffic(channel).mode = Traffic::kSilent;
    bench.run_until([&] { return !bench.driver(2 * channel).queued() && !bench.driver(2 * channel + 1).queued(); },
                    100000);
    bench.run_ns(3000);
    read_port_counts(bench, channel, counts->ports);
    counts->taken = bench.arbiter_counters(channel)[line];
    counts->excluded = bench.get(top::arbiter_register(channel, 0x21));
    set_exclude(bench, int(line), exclude, channel);
    uint32_t readback = read_exclude(bench, int(line), channel);
    bench.traffic(channel).mode = mode;
    return readback;
}

// After the bit is set again on a lost exclusion, write the kept target
// back and configure the book domain again before anything else.
void answer_book_reset(Bench& bench, unsigned port, uint32_t kept, const std::function<void()>& configure) {
    bench.set(top::rx_target_register(port), kept);
    if (bench.expect(bool(configure), "Feed port, Scan abort",
                     "port %u: the book domain was reset and the scan has no way to configure it again", port))
        configure();
}

// Put the kept target back and readmit the line only once it measures clean.
// Returns whether the line was readmitted, with the counts at that moment.
bool restore_target(Bench& bench, unsigned port, uint32_t kept, unsigned dwell, ExclusionCounts* counts,
                    const std::function<void()>& configure = nullptr) {
    bench.set(top::rx_target_register(port), kept);
    bool good = false;
    Abort abort;
    bool measured = measure_setting(bench, port, kept & 0x7f, kept >> 8 & 1, dwell, &good, &abort);
    if (abort.exclusion_lost) answer_book_reset(bench, port, kept, configure);
    if (!measured || !good) {
        bench.note("port %u: kept target 0x%03x does not measure clean, line stays excluded", port, kept);
        return false;
    }
    uint32_t bit = exclude_quiet(bench, port, false, counts);
    bench.note("port %u: kept target 0x%03x restored, line readmitted, exclude_%c reads %u", port, kept,
               line_name(port), bit);
    return bit == 0;
}

// The eye scan of one feed port, with its line excluded while the other line
// of the channel carries the channel
ScanResult scan_port(Bench& bench, unsigned port, unsigned step, unsigned dwell,
                     const std::function<void(unsigned, unsigned)>& at_setting = nullptr,
                     const std::function<void()>& configure = nullptr) {
    const char* rule = "Feed port, Receive delay scan";
    ScanResult result;
    uint16_t address = top::feed_register(port, kRxDelay);
    uint32_t kept = bench.get(address) & 0x17f;
    bench.note("scanning port %u in steps of %u taps, dwell %u frames, RX_DELAY was 0x%03x", port, step, dwell, kept);

    // exclude the scanned line
    ExclusionCounts before;
    uint32_t bit = exclude_quiet(bench, port, true, &before);
    bench.note("port %u: exclude_%c reads %u", port, line_name(port), bit);
    if (!bench.expect(bit == 1, "Line arbitration, Line exclusion", "exclude_%c reads back %u, the scan must not run",
                      line_name(port), bit)) {
        set_exclude(bench, int(port & 1), false, port / 2);
        return result;
    }

    // Every good frame of the line while it was excluded must be counted as
    // excluded and none taken.
    auto account = [&](const ExclusionCounts& after) {
        uint32_t good_frames = after.ports[port & 1].good - before.ports[port & 1].good;
        uint32_t excluded = after.excluded - before.excluded;
        bench.note("port %u excluded: %u good frames, excluded +%u, taken +%u", port, good_frames, excluded,
                   after.taken - before.taken);
        bench.expect(excluded == good_frames, "Line arbiter, Counters",
                     "excluded rose by %u for %u good frames of port %u", excluded, good_frames, port);
        bench.expect(after.taken == before.taken, "Line arbiter, Counters", "taken rose by %u on the excluded line",
                     after.taken - before.taken);
    };

    // Account for the line only if no book-domain reset cleared its counters.
    auto give_up = [&] {
        if (result.abort.exclusion_lost) answer_book_reset(bench, port, kept, configure);
        result.readmitted = restore_target(bench, port, kept, dwell, &result.readmitted_at, configure);
        if (result.readmitted && !result.abort.exclusion_lost) account(result.readmitted_at);
        return result;
    };

    // measure every setting
    std::vector<unsigned> taps;
    for (unsigned tap = 0; tap < 128; tap += step) taps.push_back(tap);
    std::vector<bool> pass[2];
    unsigned disagree = 0;
    for (unsigned swap = 0; swap < 2; ++swap) {
        for (unsigned tap : taps) {
            bool good = false;
            if (!measure_setting(bench, port, tap, swap, dwell, &good, &result.abort, at_setting)) return give_up();
            result.settings++;
            pass[swap].push_back(good);
            if (good != model_passes(bench, port, tap, swap) && disagree++ < 4)
                bench.note("port %u SWAP %u tap %u %s, the capture timing says %s", port, swap, tap,
                           good ? "passes" : "fails", good ? "fail" : "pass");
        }
        std::string passing;
        for (size_t i = 0; i < taps.size(); ++i)
            if (pass[swap][i]) passing += " " + std::to_string(taps[i]);
        bench.note("port %u SWAP %u passes at taps:%s", port, swap, passing.empty() ? " none" : passing.c_str());
    }

    // take the middle of the longest run
    result.run = longest_run(taps, pass, step);
    if (result.run.taps() < 12) {
        bench.note("port %u: longest run holds %u taps, the scan fails", port, result.run.taps());
        return give_up();
    }
    unsigned middle = result.run.middle();
    bench.note("port %u: run of SWAP %u from tap %d to %d, setting tap %u", port, result.run.swap, result.run.first,
               result.run.last, middle);
    bool good = false;
    bench.expect(disagree == 0, rule, "port %u: %u settings differ from the capture timing", port, disagree);
    if (!measure_setting(bench, port, middle, result.run.swap, dwell, &good, &result.abort)) return give_up();
    if (!good) {
        bench.note("port %u fails at the middle of its run, tap %u SWAP %u, the scan fails", port, middle,
                   result.run.swap);
        return give_up();
    }

    // readmit the line and account for its packets
    bit = exclude_quiet(bench, port, false, &result.readmitted_at);
    bench.note("port %u: exclude_%c now reads %u", port, line_name(port), bit);
    bench.expect(bit == 0, "Line arbitration, Line exclusion", "exclude bit of port %u does not clear", port);
    account(result.readmitted_at);
    result.done = true;
    result.readmitted = bit == 0;
    return result;
}

// The run that the capture timing gives for the step, as the host would pick it
Run expected_run(Bench& bench, unsigned port, unsigned step) {
    std::vector<unsigned> taps;
    for (unsigned tap = 0; tap < 128; tap += step) taps.push_back(tap);
    std::vector<bool> pass[2];
    for (unsigned swap = 0; swap < 2; ++swap)
        for (unsigned tap : taps) pass[swap].push_back(model_passes(bench, port, tap, swap));
    return longest_run(taps, pass, step);
}

// The channel goes quiet, so that the counters and the frames sent can be
// compared with no frame on the wire.
bool quiet_counts(Bench& bench, unsigned channel, PortCounts counts[2]) {
    Traffic::Mode mode = bench.traffic(channel).mode;
    bench.traffic(channel).mode = Traffic::kSilent;
    bench.run_until([&] { return !bench.driver(2 * channel).queued() && !bench.driver(2 * channel + 1).queued(); },
                    100000);
    bench.run_ns(3000);
    bool read = read_port_counts(bench, channel, counts);
    bench.traffic(channel).mode = mode;
    return read;
}

// Both ports of the channel take every frame sent, with no error, for a while.
void expect_clean(Bench& bench, double traffic_time_ns, const char* when, unsigned channel = 0) {
    const char* rule = "Feed port, Receive delay scan";
    PortCounts before[2], after[2];
    if (!quiet_counts(bench, channel, before)) return;
    uint64_t sent[2] = {bench.good_frames_delivered(2 * channel), bench.good_frames_delivered(2 * channel + 1)};
    bench.run_ns(traffic_time_ns);
    if (!quiet_counts(bench, channel, after)) return;
    for (unsigned line = 0; line < 2; ++line) {
        unsigned port = 2 * channel + line;
        uint64_t frames = bench.good_frames_delivered(port) - sent[line];
        uint32_t good = after[line].good - before[line].good;
        uint32_t fcs = after[line].fcs - before[line].fcs;
        uint32_t length = after[line].length - before[line].length;
        bench.note("%s: port %u took %u of %llu frames, FCS_ERRORS +%u, LENGTH_ERRORS +%u", when, port, good,
                   (unsigned long long)frames, fcs, length);
        bench.expect(fcs == 0 && length == 0, rule, "%s: port %u counted %u FCS and %u length errors", when, port, fcs,
                     length);
        bench.expect(good == frames && frames > 0, rule, "%s: port %u took %u of %llu frames", when, port, good,
                     (unsigned long long)frames);
    }
}

// Set the fixed tap and show whether the port captures with it.
void try_fixed_tap(Bench& bench, unsigned port, bool inside) {
    const char* rule = "External interface timing, RGMII receive";
    bench.set(top::rx_target_register(port), kFixedTap);
    bench.run_ns(25000);
    unsigned line = port & 1;
    PortCounts before[2], after[2];
    if (!quiet_counts(bench, port / 2, before)) return;
    uint64_t sent = bench.good_frames_delivered(port);
    bench.run_ns(100000);
    if (!quiet_counts(bench, port / 2, after)) return;
    uint32_t errors = after[line].fcs - before[line].fcs + after[line].length - before[line].length;
    uint32_t good = after[line].good - before[line].good;
    uint64_t frames = bench.good_frames_delivered(port) - sent;
    bench.note("port %u at fixed tap %u, insertion delay %.0f ps: %u of %llu frames good, %u FCS and %u length errors",
               port, kFixedTap, bench.driver(port).insertion_delay_ps(), good, (unsigned long long)frames,
               after[line].fcs - before[line].fcs, after[line].length - before[line].length);
    if (inside) {
        bench.expect(errors == 0 && good == frames, rule, "port %u at tap %u: %u errors, %u of %llu frames inside the "
                     "window", port, kFixedTap, errors, good, (unsigned long long)frames);
    } else {
        bench.expect(errors > 0 && good == 0, rule, "port %u at tap %u outside the window: %u errors, %u frames good",
                     port, kFixedTap, errors, good);
    }
}

void rx_eye_scan(Bench& bench, const Options& options) {
    const char* rule = "Feed port, Receive delay scan";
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
    expect_clean(bench, 60000, "before any scan");
    uint32_t gaps_before = bench.arbiter_counters(0)[top::kGaps - 0x10];
    unsigned stale_records = 0;
    bench.on_record = [&](const top::ReceivedRecord& received) {
        if (received.record.channel == 0 && (received.record.flags & 1) && stale_records++ == 0)
            bench.note("port %u stale record %s", received.port, top::record_text(received.record).c_str());
    };

    // insertion delays inside the fixed tap's window, below it and above it
    struct Step {
        unsigned port;
        double insertion_ps;
        bool inside;
    };
    const Step steps[] = {{0, 975, true}, {1, 4900, false}, {0, 2600, false}, {1, 100, false}};
    for (const Step& item : steps) {
        unsigned port = item.port;
        bench.note("port %u: RXC insertion delay %.0f ps", port, item.insertion_ps);
        bench.set_model_blind(port, true);
        bench.driver(port).set_insertion_delay_ps(item.insertion_ps);
        try_fixed_tap(bench, port, item.inside);

        ScanResult result = scan_port(bench, port, step, dwell);
        Run expected = expected_run(bench, port, step);
        uint32_t value = bench.get(top::feed_register(port, kRxDelay));
        bench.note("port %u: %u settings, RX_DELAY 0x%08x, the capture timing gives SWAP %u taps %d to %d", port,
                   result.settings, value, expected.swap, expected.first, expected.last);
        if (!bench.expect(result.done, rule, "port %u: the scan failed at insertion delay %.0f ps", port,
                          item.insertion_ps)) {
            bench.set_model_blind(port, false);
            continue;
        }
        bench.expect(result.run.swap == expected.swap && result.run.first == expected.first &&
                         result.run.last == expected.last,
                     rule, "port %u: run SWAP %u taps %d to %d, the capture timing gives SWAP %u taps %d to %d", port,
                     result.run.swap, result.run.first, result.run.last, expected.swap, expected.first, expected.last);
        unsigned want = result.run.swap << 8 | result.run.middle();
        bench.expect((value & 0x17f) == want && (value >> 16 & 0x7f) == result.run.middle() && !(value >> 24 & 1),
                     "Feed port, Registers", "port %u: RX_DELAY reads 0x%08x, setting 0x%03x", port, value, want);

        // clean reception on both lines, with the model seeing both again
        bench.set_model_blind(port, false);
        bench.run_ns(20000);
        expect_clean(bench, traffic_ns(options, 100000, 400000), "after the scan");
    }

    // the scans cost no update
    uint32_t gaps = bench.arbiter_counters(0)[top::kGaps - 0x10] - gaps_before;
    bench.on_record = nullptr;
    bench.note("channel 0 through the scans: %u gaps, %u stale records", gaps, stale_records);
    bench.expect(gaps == 0 && stale_records == 0, rule, "%u gaps and %u stale records of channel 0 during the scans",
                 gaps, stale_records);
    finish(bench);
}
