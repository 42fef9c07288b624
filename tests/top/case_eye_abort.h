// Eye scan abort case

constexpr double kHoldOffNs = 200000;

enum ScanStep { kPasses, kFails, kAborts };

// A fault put on the scanned port once its cells reach one setting. The
// PHY of feed port n answers at address n on the left MDIO bus.
struct ScanFault {
    bool armed = false;
    bool stop_clock = false;
    bool at_link_read = false;
    unsigned swap = 0;
    unsigned tap = 0;
    double down_ns = 60000;
    double return_at_ns = 0;
    double returned_ns = 0;
    bool down = false;
    std::function<void(Bench&, unsigned)> action;

    // Run the action instead of a link fault when one is given.
    void inject(Bench& bench, unsigned port) {
        armed = false;
        if (action) {
            action(bench, port);
            return;
        }
        down = true;
        return_at_ns = bench.now_ns() + down_ns;
        bench.note("port %u: %s at SWAP %u tap %u", port, stop_clock ? "RXC stopped" : "link down, RXC running", swap,
                   tap);
        bench.mdio(0).set_link(port, false);
        if (stop_clock) stop_receive_clock(bench, port);
        else bench.set_link(port, false);
    }

    // Bring the link back once its time has come.
    void service(Bench& bench, unsigned port) {
        if (!down || bench.now_ns() < return_at_ns) return;
        down = false;
        returned_ns = bench.now_ns();
        bench.note("port %u: %s", port, stop_clock ? "RXC restarted" : "link up");
        if (stop_clock) start_receive_clock(bench, port);
        else bench.set_link(port, true);
        bench.mdio(0).set_link(port, true);
    }
};

// Read PHY register 1 and return its link bit.
bool phy_link_bit(Bench& bench, unsigned port) {
    uint32_t status = mdio_frame(bench, 0, 2u << 26 | port << 21 | 1u << 16);
    return status >> 2 & 1;
}

// The host's view of both ports' clocks in the bridge's status
bool channel_clocks_good(Bench& bench, unsigned port, std::string* reason) {
    uint32_t status = 0;
    uint8_t answer = bench.read(top::kRegStatus, &status);
    if (answer != top::kDone) {
        *reason = "status read ended with " + std::to_string(answer);
        return false;
    }
    for (unsigned each = port & ~1u; each < (port & ~1u) + 2; ++each) {
        if (!(status >> (16 + each) & 1)) *reason = "port " + std::to_string(each) + " receive clock not running";
        else if (status >> (8 + each) & 1) *reason = "port " + std::to_string(each) + " in reset";
        else continue;
        return false;
    }
    return true;
}

// Counters of both ports of a channel after a snapshot, indexed by line. An
// access that does not end with status 0x00 aborts the scan.
bool counts_or_abort(Bench& bench, unsigned channel, PortCounts counts[2], std::string* reason) {
    if (bench.write(top::kRegSnapshot, 1) != top::kDone) {
        *reason = "snapshot write failed";
        return false;
    }
    for (unsigned line = 0; line < 2; ++line) {
        unsigned port = 2 * channel + line;
        std::vector<uint32_t> words;
        uint8_t status = bench.block_read(top::feed_register(port, 0x10), 3, &words);
        if (status != top::kDone || words.size() != 3) {
            char text[80];
            std::snprintf(text, sizeof text, "port %u counter read ended with status 0x%02x", port, status);
            *reason = text;
            return false;
        }
        counts[line].good = words[0];
        counts[line].fcs = words[1];
        counts[line].length = words[2];
    }
    return true;
}

// Write the port's target, which must end at once whatever its clock does.
void write_target(Bench& bench, unsigned port, uint32_t value) {
    double start = bench.now_ns();
    uint8_t status = bench.write(top::rx_target_register(port), value);
    bench.expect(status == top::kDone, "Host bridge, Global registers",
                 "write of rx_target%u ended with status 0x%02x", port, status);
    bench.expect(bench.now_ns() - start < 5000, "Host bridge, Global registers",
                 "write of rx_target%u took %.2f us", port, (bench.now_ns() - start) / 1000);
}

// Measure one setting by the host's rules, with the fault put on the port
// once its cells have reached the setting.
ScanStep measure_or_abort(Bench& bench, unsigned port, unsigned tap, unsigned swap, unsigned dwell, ScanFault& fault,
                          Abort* abort) {
    std::string* reason = &abort->reason;
    const char* rule = "Feed port, Receive delay scan";
    unsigned line = port & 1;
    unsigned other = port ^ 1;
    write_target(bench, port, swap << 8 | tap);

    // wait for the cells
    uint32_t value = 0;
    bool settled = false;
    double limit_ns = bench.now_ns() + 100000;
    while (!settled && bench.now_ns() < limit_ns) {
        uint8_t status = bench.read(top::feed_register(port, kRxDelay), &value);
        if (status != top::kDone) {
            *reason = "RX_DELAY read ended with status " + std::to_string(status);
            return kAborts;
        }
        settled = (value & 0x17f) == (swap << 8 | tap) && !(value >> 24 & 1) && (value >> 16 & 0x7f) == tap;
        if (!settled) bench.run_ns(2000);
    }
    bench.expect(settled, rule, "port %u: RX_DELAY reads 0x%08x after a move to tap %u SWAP %u", port, value, tap, swap);
    bool here = fault.tap == tap && fault.swap == swap;
    if (fault.armed && !fault.at_link_read && here) fault.inject(bench, port);
    bench.run_ns(25000);

    // count until the other port has taken the dwell
    auto readable = [&](PortCounts counts[2]) {
        if (!counts_or_abort(bench, port / 2, counts, reason) || !channel_clocks_good(bench, port, reason))
            return false;
        abort->exclusion_lost = !exclusion_held(bench, port, reason);
        return !abort->exclusion_lost;
    };
    PortCounts start[2], now[2];
    if (!readable(start)) return kAborts;
    limit_ns = bench.now_ns() + 100e6;
    do {
        bench.run_ns(2000);
        if (!readable(now)) return kAborts;
        bool other_clean = now[line ^ 1].fcs == start[line ^ 1].fcs && now[line ^ 1].length == start[line ^ 1].length;
        bench.expect(other_clean, rule, "port %u counted errors while it covered the scan of port %u", other, port);
        bench.expect(bench.now_ns() < limit_ns, rule, "port %u took fewer than %u frames in 100 ms", other, dwell);
        if (!other_clean || bench.now_ns() >= limit_ns) return kFails;
    } while (now[line ^ 1].good - start[line ^ 1].good < dwell);

    // link latch, then judge
    if (fault.armed && fault.at_link_read && here) fault.inject(bench, port);
    if (!phy_link_bit(bench, port)) {
        *reason = "PHY register 1 shows a link loss";
        return kAborts;
    }
    uint32_t good = now[line].good - start[line].good;
    uint32_t errors = now[line].fcs - start[line].fcs + now[line].length - start[line].length;
    if (good + errors < (dwell + 1) / 2) {
        *reason = "port took " + std::to_string(good + errors) + " frames";
        return kAborts;
    }
    return errors == 0 ? kPasses : kFails;
}

// One attempt at the scan. Returns the outcome and, when done, the run.
ScanStep scan_with_abort(Bench& bench, unsigned port, unsigned step, unsigned dwell, ScanFault& fault, Run* run,
                         Abort* abort) {
    *abort = Abort();
    std::vector<unsigned> taps;
    for (unsigned tap = 0; tap < 128; tap += step) taps.push_back(tap);
    std::vector<bool> pass[2];
    for (unsigned swap = 0; swap < 2; ++swap) {
        for (unsigned tap : taps) {
            ScanStep result = measure_or_abort(bench, port, tap, swap, dwell, fault, abort);
            if (result == kAborts) {
                bench.note("port %u: scan aborted at SWAP %u tap %u, %s", port, swap, tap, abort->reason.c_str());
                return kAborts;
            }
            pass[swap].push_back(result == kPasses);
        }
    }
    *run = longest_run(taps, pass, step);
    if (run->taps() < 12) return kFails;
    unsigned middle = run->middle();
    bench.note("port %u: run of SWAP %u from tap %d to %d, setting tap %u", port, run->swap, run->first, run->last,
               middle);
    ScanStep result = measure_or_abort(bench, port, middle, run->swap, dwell, fault, abort);
    if (result == kAborts) bench.note("port %u: final measurement aborted, %s", port, abort->reason.c_str());
    return result;
}

// After an abort, write the kept target back and wait until the link has
// been up for the hold-off, reading the PHY, the bridge's status and the
// exclude bit. A lost exclusion is restored first, and the book domain is
// configured again after it.
bool recover(Bench& bench, unsigned port, uint32_t kept, ScanFault& fault, Abort* abort,
             const std::function<void()>& configure = nullptr) {
    const char* rule = "Feed port, Scan abort";
    if (abort->exclusion_lost && !restore_exclusion(bench, port, abort)) return false;
    write_target(bench, port, kept);
    if (abort->exclusion_lost && configure) configure();
    phy_link_bit(bench, port);
    double up_since = -1;
    double limit_ns = bench.now_ns() + fault.down_ns + 20 * kHoldOffNs;
    while (bench.now_ns() < limit_ns) {
        fault.service(bench, port);
        std::string reason;
        if (!exclusion_held(bench, port, &reason)) {
            bench.note("port %u: %s in the hold-off", port, reason.c_str());
            if (!restore_exclusion(bench, port, abort)) return false;
            if (configure) configure();
        }
        bool up = phy_link_bit(bench, port) && channel_clocks_good(bench, port, &reason);
        if (!up) up_since = -1;
        else if (up_since < 0) up_since = bench.now_ns();
        if (up_since >= 0 && bench.now_ns() - up_since >= kHoldOffNs) break;
        bench.run_ns(20000);
    }
    if (!bench.expect(up_since >= 0 && bench.now_ns() - up_since >= kHoldOffNs, rule,
                      "port %u: link not up for the hold-off after the abort", port))
        return false;

    // the port holds the kept target with its cells there
    uint32_t value = 0;
    uint8_t status = bench.read(top::feed_register(port, kRxDelay), &value);
    bench.note("port %u: RX_DELAY 0x%08x after the hold-off, %.0f us after the link returned", port, value,
               (bench.now_ns() - fault.returned_ns) / 1000);
    return bench.expect(status == top::kDone && (value & 0x17f) == kept && (value >> 16 & 0x7f) == (kept & 0x7f) &&
                            !(value >> 24 & 1),
                        "Feed port, Receive delay", "port %u: RX_DELAY 0x%08x (status 0x%02x), kept target 0x%03x",
                        port, value, status, kept);
}

void eye_scan_abort(Bench& bench, const Options& options) {
    const char* rule = "Feed port, Scan abort";
    const unsigned port = 0;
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
    Run expected = expected_run(bench, port, step);
    bench.note("port %u: the capture timing gives SWAP %u taps %d to %d", port, expected.swap, expected.first,
               expected.last);

    // keep the target, exclude the line and clear the PHY's latch
    uint32_t kept = bench.get(top::rx_target_register(port)) & 0x17f;
    uint32_t late_before = bench.get(top::kRegLateWrites);
    bench.set_model_blind(port, true);
    set_exclude(bench, int(port), true);
    bench.expect(read_exclude(bench, int(port)) == 1, "Line arbitration, Line exclusion", "exclude_a reads 0");
    phy_link_bit(bench, port);

    // a link drop with RXC running, then a stopped RXC, each inside the eye
    ScanFault faults[2];
    faults[0].swap = faults[1].swap = expected.swap;
    faults[0].tap = unsigned(expected.first) + step;
    faults[1].tap = unsigned(expected.last) - step;
    faults[1].stop_clock = true;
    Run run;
    Abort abort;
    unsigned aborts = 0;
    ScanStep outcome = kAborts;
    for (unsigned attempt = 0; attempt < 3 && outcome == kAborts; ++attempt) {
        ScanFault& fault = faults[attempt < 2 ? attempt : 1];
        fault.armed = attempt < 2;
        bench.note("scan %u of port %u, target kept 0x%03x", attempt + 1, port, kept);
        outcome = scan_with_abort(bench, port, step, dwell, fault, &run, &abort);
        if (outcome != kAborts) break;
        aborts++;
        bench.expect(attempt < 2 && !fault.armed && !abort.exclusion_lost, rule, "scan %u aborted without a fault: %s",
                     attempt + 1, abort.reason.c_str());
        if (!recover(bench, port, kept, fault, &abort)) break;
    }

    // two aborts, then the middle of the eye
    bench.expect(aborts == 2, rule, "%u aborts for two faults", aborts);
    bench.expect(outcome == kPasses, "Feed port, Receive delay scan", "scan ended %s",
                 outcome == kPasses ? "passing" : outcome == kFails ? "failing" : "aborted");
    uint32_t value = bench.get(top::feed_register(port, kRxDelay));
    unsigned want = expected.swap << 8 | expected.middle();
    bench.note("port %u: RX_DELAY 0x%08x, the middle of the eye is 0x%03x", port, value, want);
    bench.expect(run.swap == expected.swap && run.first == expected.first && run.last == expected.last,
                 "Feed port, Receive delay scan", "run SWAP %u taps %d to %d, the capture timing gives %d to %d",
                 run.swap, run.first, run.last, expected.first, expected.last);
    bench.expect((value & 0x17f) == want && (value >> 16 & 0x7f) == expected.middle() && !(value >> 24 & 1),
                 "Feed port, Receive delay scan", "RX_DELAY 0x%08x, the middle of the eye is 0x%03x", value, want);
    uint32_t late_after = bench.get(top::kRegLateWrites);
    bench.expect(late_after == late_before, "Host bridge, Register crossings", "late_writes rose by %u",
                 late_after - late_before);

    // readmit the line
    set_exclude(bench, int(port), false);
    bench.set_model_blind(port, false);
    bench.run_ns(20000);
    expect_clean(bench, traffic_ns(options, 100000, 400000), "after the scan");
    finish(bench);
}
