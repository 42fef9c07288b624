// Eye scans of channel 1 and failed scans

// Count the channel's stale records from now on, noting the first.
void count_stale(Bench& bench, unsigned channel, unsigned* count) {
    *count = 0;
    bench.on_record = [&bench, channel, count](const top::ReceivedRecord& received) {
        if (received.record.channel == channel && (received.record.flags & 1) && (*count)++ == 0)
            bench.note("port %u stale record %s", received.port, top::record_text(received.record).c_str());
    };
}

// Channel 1 carries the clean feed at the higher rate, channel 0 the usual faults.
void start_channel1(Bench& bench, const Options& options) {
    start_card(bench, options);
    run_traffic(bench, 1, 2000, 8);
    no_faults(bench, 1);
    bench.traffic(1).stall = 0;
    run_traffic(bench, 0, 8000, 8);
    bench.set_counts_exact(2, false);
    bench.set_counts_exact(3, false);
    bench.expect(wait_rebuilt(bench, 1, 4000000), "Snapshot cycle", "snapshot cycles did not complete");
}

// Scan line B of channel 1 again through a 10 us book-domain reset in a
// dwell. The routine must set the bit again before the map clear ends,
// write the kept target back, configure the book domain again and readmit
// the line once the kept target measures clean, with no packet of line B
// taken in between.
void scan_line_b_through_book_reset(Bench& bench, const Options& options) {
    const char* rule = "Feed port, Scan abort";
    const unsigned port = 3;
    unsigned step = options.full ? 1 : 8;
    unsigned dwell = options.full ? 32 : 8;
    uint32_t kept = bench.get(top::rx_target_register(port)) & 0x17f;
    Run eye = expected_run(bench, port, step);
    unsigned reset_tap = unsigned(eye.first + int(eye.middle())) / 2 / step * step;
    bench.set_model_blind(port, true);

    // The bench stops channel 0 at the reset and follows it with its model.
    ResetPulse pulse;
    pulse.on_assert = [&] {
        bench.set_cut_frames_allowed(true);
        for (unsigned each = 0; each < 4; ++each) {
            bench.set_model_blind(each, true);
            bench.set_counts_exact(each, false);
        }
        bench.traffic(0).mode = Traffic::kSilent;
        bench.book_was_reset();
    };
    bool armed = false;
    auto at_setting = [&](unsigned tap, unsigned swap) {
        if (armed || tap != reset_tap || swap != eye.swap) return;
        armed = true;
        bench.note("book-domain reset to follow in the dwell of SWAP %u tap %u", swap, tap);
        pulse.arm(bench, 5, -1, kPulseDelayNs);
    };

    // The host's configuration, with the feed quiet so that the bench's
    // model restarts in step with the card
    unsigned configured = 0;
    auto configure = [&] {
        configured++;
        bench.note("configuring the book domain again");
        bench.traffic(1).mode = Traffic::kSilent;
        bench.run_until([&] { return !bench.driver(2).queued() && !bench.driver(3).queued(); }, 100000);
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
        bench.reference().arbiter(1).set_exclude(uint64_t(bench.now_ns()), 1, true);
        bench.set_cut_frames_allowed(false);
        bench.map_all();
        bench.subscribe_all();
        for (unsigned each = 0; each < 4; ++each)
            if (each != port) bench.set_model_blind(each, false);
        run_traffic(bench, 1, 2000, 8);
        no_faults(bench, 1);
        bench.traffic(1).stall = 0;
        run_traffic(bench, 0, 8000, 8);
    };

    // scan until the reset stops it
    bench.note("port %u: scan with a book-domain reset at SWAP %u tap %u, kept target 0x%03x", port, eye.swap,
               reset_tap, kept);
    ScanResult result = scan_port(bench, port, step, dwell, at_setting, configure);
    check_pulse(bench, pulse, "book-domain reset");
    const double map_clear_ns = 4096 / 0.090;
    double restore_after_ns = result.abort.restored_ns - pulse.released_ns;
    bench.note("port %u: scan %s on '%s', exclude_b set again %.2f us after the release, configured %u times, line "
               "%s with taken_b %u since the reset", port, result.done ? "done" : "stopped",
               result.abort.reason.c_str(), restore_after_ns / 1000, configured,
               result.readmitted ? "readmitted" : "still excluded", result.readmitted_at.taken);
    bench.expect(pulse.asserted_ns >= 0 && !result.done && result.abort.exclusion_lost, rule,
                 "port %u: scan %s on '%s' with a book-domain reset in a dwell", port,
                 result.done ? "passed" : "stopped", result.abort.reason.c_str());
    bench.expect(result.abort.restores == 1 && result.abort.restored_ns >= 0 && restore_after_ns < map_clear_ns, rule,
                 "exclude_b set again %u times, %.2f us after the release, the map clear ends %.2f us after it",
                 result.abort.restores, restore_after_ns / 1000, map_clear_ns / 1000);
    bench.expect(configured == 1, rule, "book domain configured %u times after one reset", configured);
    bench.expect(result.readmitted && result.readmitted_at.taken == 0, rule,
                 "port %u %s at its kept target, taken_b %u since the reset", port,
                 result.readmitted ? "readmitted" : "not readmitted", result.readmitted_at.taken);
    expect_delay(bench, port, kept, "after the scan with a book-domain reset");
    uint32_t bit = read_exclude(bench, 1, 1);
    bench.expect(bit == 0, "Line arbitration, Line exclusion", "exclude_b of channel 1 reads %u after the scan", bit);

    // both channels rebuilt and line B clean
    bench.set_model_blind(port, false);
    bench.expect(wait_rebuilt(bench, 0, 4000000) && wait_rebuilt(bench, 1, 4000000), "Snapshot cycle",
                 "snapshot cycles did not complete after the book-domain reset");
    expect_clean(bench, traffic_ns(options, 100000, 400000), "after the book-domain reset", 1);
}

void eye_scan_channel1(Bench& bench, const Options& options) {
    const char* rule = "Feed port, Receive delay scan";
    unsigned step = options.full ? 1 : 8;
    unsigned dwell = options.full ? 32 : 8;
    start_channel1(bench, options);
    expect_clean(bench, 60000, "before any scan", 1);
    uint32_t gaps_before = bench.arbiter_counters(1)[top::kGaps - 0x10];
    uint32_t excluded_before = bench.get(top::arbiter_register(0, 0x21));
    unsigned stale_records = 0;
    count_stale(bench, 1, &stale_records);

    // Channel 0's bits must stay clear while a line of channel 1 is excluded.
    unsigned channel0_set = 0;
    auto at_setting = [&](unsigned, unsigned) {
        if (read_exclude(bench, 0, 0) || read_exclude(bench, 1, 0)) channel0_set++;
    };

    // line A outside the fixed tap's window, then line B
    struct Step {
        unsigned port;
        double insertion_ps;
    };
    const Step steps[] = {{2, 2600}, {3, 100}};
    for (const Step& item : steps) {
        unsigned port = item.port;
        bench.note("port %u: RXC insertion delay %.0f ps", port, item.insertion_ps);
        bench.set_model_blind(port, true);
        bench.driver(port).set_insertion_delay_ps(item.insertion_ps);
        try_fixed_tap(bench, port, false);

        ScanResult result = scan_port(bench, port, step, dwell, at_setting);
        Run expected = expected_run(bench, port, step);
        bench.note("port %u: %u settings, the capture timing gives SWAP %u taps %d to %d", port, result.settings,
                   expected.swap, expected.first, expected.last);
        if (!bench.expect(result.done, rule, "port %u: the scan failed at insertion delay %.0f ps", port,
                          item.insertion_ps)) {
            bench.set_model_blind(port, false);
            continue;
        }
        bench.expect(result.run.swap == expected.swap && result.run.first == expected.first &&
                         result.run.last == expected.last,
                     rule, "port %u: run SWAP %u taps %d to %d, the capture timing gives SWAP %u taps %d to %d", port,
                     result.run.swap, result.run.first, result.run.last, expected.swap, expected.first, expected.last);
        expect_delay(bench, port, expected.swap << 8 | expected.middle(), "after the scan");
        uint32_t bit = read_exclude(bench, int(port & 1), 1);
        bench.expect(bit == 0, "Line arbitration, Line exclusion", "exclude_%c of channel 1 reads %u after the scan",
                     line_name(port), bit);

        // clean reception on both lines, with the model seeing both again
        bench.set_model_blind(port, false);
        bench.run_ns(20000);
        expect_clean(bench, traffic_ns(options, 100000, 400000), "after the scan", 1);
    }

    // channel 0 untouched, and the scans cost channel 1 no update
    uint32_t excluded = bench.get(top::arbiter_register(0, 0x21)) - excluded_before;
    bench.note("channel 0 through the scans: exclude bits seen set at %u settings, excluded +%u", channel0_set,
               excluded);
    bench.expect(channel0_set == 0 && excluded == 0, "Line arbitration, Line exclusion",
                 "channel 0: exclude bits set at %u settings, excluded rose by %u", channel0_set, excluded);
    uint32_t gaps = bench.arbiter_counters(1)[top::kGaps - 0x10] - gaps_before;
    bench.on_record = nullptr;
    bench.note("channel 1 through the scans: %u gaps, %u stale records", gaps, stale_records);
    bench.expect(gaps == 0 && stale_records == 0, rule, "%u gaps and %u stale records of channel 1 during the scans",
                 gaps, stale_records);

    scan_line_b_through_book_reset(bench, options);
    finish(bench);
    expect_rebuilt(bench, 0, "Snapshot cycle");
    expect_rebuilt(bench, 1, "Snapshot cycle");
}

// Scans of channel 1 that fail. Line A's eye is narrower than a run of 12
// taps but holds the kept tap 39, so the host writes it back, measures it
// clean and readmits the line. Line B has no eye, so the kept target fails
// too and the line stays excluded until its PHY is mended and the kept
// target measures clean.
void eye_scan_failed(Bench& bench, const Options& options) {
    const char* rule = "Feed port, Receive delay scan";
    unsigned step = options.full ? 1 : 8;
    unsigned dwell = options.full ? 32 : 8;
    const double normal_window_ps = 2 * top::RgmiiTiming().centred_valid_ps;
    start_channel1(bench, options);
    uint32_t gaps_before = bench.arbiter_counters(1)[top::kGaps - 0x10];
    unsigned stale_records = 0;
    count_stale(bench, 1, &stale_records);

    // narrow line A's eye around the kept tap
    const unsigned line_a = 2;
    uint32_t kept = bench.get(top::rx_target_register(line_a)) & 0x17f;
    bench.driver(line_a).set_valid_window_ps(750);
    Run narrow = expected_run(bench, line_a, 1);
    bench.note("port %u: valid window 750 ps, the capture timing gives SWAP %u taps %d to %d, kept target 0x%03x",
               line_a, narrow.swap, narrow.first, narrow.last, kept);
    bench.expect(narrow.taps() > 0 && narrow.taps() < 12 && narrow.swap == (kept >> 8 & 1) &&
                     int(kept & 0x7f) >= narrow.first && int(kept & 0x7f) <= narrow.last,
                 rule, "port %u: eye of SWAP %u taps %d to %d must be shorter than 12 taps and hold 0x%03x", line_a,
                 narrow.swap, narrow.first, narrow.last, kept);
    try_fixed_tap(bench, line_a, true);

    // the scan fails on the short run and readmits the line at the kept target
    bench.set_model_blind(line_a, true);
    ScanResult result = scan_port(bench, line_a, step, dwell);
    Run expected = expected_run(bench, line_a, step);
    bench.note("port %u: %u settings, longest run SWAP %u taps %d to %d, %s", line_a, result.settings, result.run.swap,
               result.run.first, result.run.last, result.readmitted ? "readmitted" : "still excluded");
    bench.expect(!result.done && result.settings == 2 * ((127 + step) / step) && result.run.taps() < 12, rule,
                 "port %u: scan %s after %u settings with a run of %u taps", line_a,
                 result.done ? "passed" : "failed", result.settings, result.run.taps());
    bench.expect(result.run.swap == expected.swap && result.run.first == expected.first &&
                     result.run.last == expected.last,
                 rule, "port %u: run SWAP %u taps %d to %d, the capture timing gives SWAP %u taps %d to %d", line_a,
                 result.run.swap, result.run.first, result.run.last, expected.swap, expected.first, expected.last);
    expect_delay(bench, line_a, kept, "after the failed scan");
    uint32_t bit = read_exclude(bench, 0, 1);
    bench.expect(result.readmitted && bit == 0, rule,
                 "port %u: the kept target measures clean, yet exclude_a of channel 1 reads %u", line_a, bit);
    bench.set_model_blind(line_a, false);
    bench.run_ns(20000);
    expect_clean(bench, traffic_ns(options, 100000, 400000), "after the failed scan of line A", 1);

    // take line B's eye away
    const unsigned line_b = 3;
    kept = bench.get(top::rx_target_register(line_b)) & 0x17f;
    bench.set_model_blind(line_b, true);
    bench.driver(line_b).set_valid_window_ps(400);
    bench.note("port %u: valid window 400 ps, no tap captures, kept target 0x%03x", line_b, kept);
    bench.expect(expected_run(bench, line_b, 1).taps() == 0, rule, "port %u: a 400 ps window leaves an eye", line_b);
    uint32_t taken_before = bench.arbiter_counters(1)[1];

    // the scan fails, the kept target fails too and the line stays excluded
    result = scan_port(bench, line_b, step, dwell);
    bench.note("port %u: %u settings, longest run %u taps, %s", line_b, result.settings, result.run.taps(),
               result.readmitted ? "readmitted" : "still excluded");
    bench.expect(!result.done && !result.readmitted && result.run.taps() == 0, rule,
                 "port %u without an eye: scan %s, run of %u taps, line %s", line_b, result.done ? "passed" : "failed",
                 result.run.taps(), result.readmitted ? "readmitted" : "still excluded");
    expect_delay(bench, line_b, kept, "after the failed scan");
    bit = read_exclude(bench, 1, 1);
    uint32_t taken = bench.arbiter_counters(1)[1] - taken_before;
    bench.note("port %u: exclude_b of channel 1 reads %u, taken_b +%u", line_b, bit, taken);
    bench.expect(bit == 1 && taken == 0, "Feed port, Receive delay scan", "port %u: the kept target fails, yet "
                 "exclude_b of channel 1 reads %u and taken_b rose by %u", line_b, bit, taken);

    // mend the PHY, and the kept target readmits the line
    bench.driver(line_b).set_valid_window_ps(normal_window_ps);
    ExclusionCounts after;
    bool readmitted = restore_target(bench, line_b, kept, dwell, &after);
    bit = read_exclude(bench, 1, 1);
    bench.expect(readmitted && bit == 0, rule, "port %u: with its eye back the kept target leaves exclude_b at %u",
                 line_b, bit);
    bench.set_model_blind(line_b, false);
    bench.run_ns(20000);
    expect_clean(bench, traffic_ns(options, 100000, 400000), "after line B's PHY was mended", 1);

    // the failed scans cost channel 1 no update
    uint32_t gaps = bench.arbiter_counters(1)[top::kGaps - 0x10] - gaps_before;
    bench.on_record = nullptr;
    bench.note("channel 1 through the failed scans: %u gaps, %u stale records", gaps, stale_records);
    bench.expect(gaps == 0 && stale_records == 0, rule,
                 "%u gaps and %u stale records of channel 1 during the failed scans", gaps, stale_records);
    finish(bench);
}
