// IGMP leave around a link return

#ifndef IGMP_TICK_CYCLES
#define IGMP_TICK_CYCLES 125000
#endif

constexpr double kIgmpTickNs = IGMP_TICK_CYCLES * 8.0;
constexpr double kRepeatTicks = 1000;
constexpr double kLinkDownNs = 3000;
constexpr double kPortStaggerNs = 4000;
constexpr double kLeaveAfterReturnNs = 10000;
constexpr double kQuietWindowNs = 30000;
constexpr int kSweepSpanNs = 28;
constexpr uint32_t kLongInterval = 0xFFFFFF;

// The repeat is looked for only when 1,100 ticks fit in a short run.
constexpr bool kRepeatChecked = kIgmpTickNs * 1100 < 1e6;

// Cycles in which each sender's decision registers did something, sampled
// before every tx_clk rising edge and numbered by that edge.
struct SenderWatch {
    struct Event {
        uint64_t cycle;
        double ps;
    };
    std::vector<Event> link_rises[4];
    std::vector<Event> leave_commands[4];
    std::vector<Event> rose_with_leave[4];
    std::vector<Event> report_starts[4];
    bool link_last[4] = {};

    void attach(Bench& bench) {
        for (unsigned port = 0; port < 4; ++port) link_last[port] = bench.sender_probe(port).link_last;
        bench.before_edge = [this, &bench](int clock, bool level) {
            if (clock != top::kTx || !level) return;
            Event now{bench.clock(top::kTx).rises(), bench.now_ns() * 1000};
            for (unsigned port = 0; port < 4; ++port) {
                top::SenderProbe probe = bench.sender_probe(port);
                if (probe.link_last && !link_last[port]) link_rises[port].push_back(now);
                link_last[port] = probe.link_last;
                if (probe.command_leave) leave_commands[port].push_back(now);
                if (probe.command_leave && probe.link_rose) rose_with_leave[port].push_back(now);
                if (probe.start && !probe.sending_leave) report_starts[port].push_back(now);
            }
        };
    }

    void clear() {
        for (unsigned port = 0; port < 4; ++port) {
            link_rises[port].clear();
            leave_commands[port].clear();
            rose_with_leave[port].clear();
            report_starts[port].clear();
        }
    }
};

struct LeaveTrial {
    unsigned port = 0;
    bool calibration = false;
    int target_ns = 0;
    double down_ps = 0;
    double up_ps = 0;
    double send_ps = 0;
    uint8_t tag = 0;
};

// tallies over the sweep, by leave cycle less link_rose cycle
struct LeaveTally {
    std::map<int, unsigned> trials;
    std::map<int, unsigned> clean;
    unsigned coincident = 0;
    unsigned repeats_seen = 0;
    unsigned unplaced = 0;
};

// Judge one port's trial from TXD, the sender's probes and its counters.
// Returns false when the stimulus could not be placed.
bool judge_leave_trial(Bench& bench, const SenderWatch& watch, const LeaveTrial& trial, double end_ps,
                       std::pair<uint32_t, uint32_t> counts_before, std::pair<uint32_t, uint32_t> counts_after,
                       LeaveTally* tally, double* link_ns, double* write_ns) {
    const char* rule = "Feed port operation, IGMP sender";
    const char* meet = "Feed port operation, Where requests meet";
    unsigned port = trial.port;
    uint64_t station_mac = 0x02AABBCC0000ull + port;
    uint32_t station_ip = 0x0A0000C8u + port;

    // place the leave command against the link_rose cycle
    std::vector<SenderWatch::Event> rises, leaves;
    for (const SenderWatch::Event& event : watch.link_rises[port])
        if (event.ps > trial.down_ps) rises.push_back(event);
    for (const SenderWatch::Event& event : watch.leave_commands[port])
        if (event.ps > trial.down_ps) leaves.push_back(event);
    bool placed = bench.expect(rises.size() == 1 && leaves.size() == 1, "Testbench stimulus",
                               "port %u, target %+d ns: %zu link returns and %zu leave commands seen by the sender, "
                               "1 and 1 expected",
                               port, trial.target_ns, rises.size(), leaves.size());
    if (!placed) {
        tally->unplaced++;
        return false;
    }
    const SenderWatch::Event& rise = rises.front();
    const SenderWatch::Event& leave = leaves.front();
    int offset = int(int64_t(leave.cycle) - int64_t(rise.cycle));
    bool coincident = false;
    for (const SenderWatch::Event& event : watch.rose_with_leave[port])
        if (event.cycle == leave.cycle) coincident = true;
    unsigned started = 0;
    int first_start = 0;
    bool any_start = false;
    for (const SenderWatch::Event& event : watch.report_starts[port]) {
        if (event.ps <= trial.down_ps) continue;
        if (event.cycle <= leave.cycle) started++;
        if (!any_start) first_start = int(int64_t(event.cycle) - int64_t(leave.cycle));
        any_start = true;
    }
    *link_ns = (rise.ps - trial.up_ps) / 1000;
    *write_ns = (leave.ps - trial.send_ps) / 1000;
    char where[96];
    if (trial.calibration)
        std::snprintf(where, sizeof where, "port %u, leave %d cycles after link_rose", port, offset);
    else
        std::snprintf(where, sizeof where, "port %u, target %+d ns, leave %+d cycles from link_rose", port,
                      trial.target_ns, offset);

    // decode TXD since the round began
    unsigned leaves_sent = 0, reports_before = 0, others = 0;
    std::vector<double> reports_after_ps;
    std::string seen;
    for (const top::OutputBurst& burst : bench.feed_bursts(port)) {
        IgmpKind kind = igmp_kind(bench, port, burst);
        char text[80];
        std::snprintf(text, sizeof text, "%s%s at %+.2f us", seen.empty() ? "" : ", ", igmp_kind_name(kind),
                      (burst.start_ps - rise.ps) / 1e6);
        seen += text;
        if (kind == IgmpKind::kLeave) {
            if (leaves_sent++ == 0) check_igmp(bench, port, burst, true, station_mac, station_ip);
        } else if (kind == IgmpKind::kReport) {
            if (leaves_sent == 0) reports_before++;
            else reports_after_ps.push_back(burst.start_ps);
            check_igmp(bench, port, burst, false, station_mac, station_ip);
        } else {
            others++;
        }
    }
    if (trial.calibration) bench.note("%s: TXD from the link_rose cycle: %s", where, seen.c_str());

    bool good = true;
    good &= bench.expect(leaves_sent == 1, rule, "%s: %u leaves on TXD, 1 expected", where, leaves_sent);
    good &= bench.expect(others == 0, rule, "%s: %u IGMP frames that are neither report nor leave", where, others);

    // a report ahead of the leave must have started by the command's cycle
    if (trial.calibration)
        good &= bench.expect(reports_before == 1 && started == 1, rule,
                             "%s: %u reports before the leave, %u started, 1 expected (TXD: %s)", where,
                             reports_before, started, seen.c_str());
    else
        good &= bench.expect(reports_before <= started, meet,
                             "%s: report sent before the leave with its start at %+d cycles from the leave "
                             "command (TXD: %s)",
                             where, first_start, seen.c_str());

    // After a leave that the sender took before the link return, the return
    // still gets its report and its repeat. Otherwise nothing follows.
    double window_ps = end_ps - rise.ps;
    if (kRepeatChecked)
        bench.expect(window_ps >= ((kRepeatTicks + 50) * kIgmpTickNs) * 1000, "Testbench stimulus",
                     "%s: window of %.1f us misses the repeat", where, window_ps / 1e6);
    unsigned repeats_expected = offset <= -2 && kRepeatChecked ? 1 : 0;
    unsigned after_expected = offset <= -2 ? 1 + repeats_expected : 0;
    std::string after_text;
    for (double at_ps : reports_after_ps) {
        char text[80];
        std::snprintf(text, sizeof text, "%s%.2f us (%.2f ticks)", after_text.empty() ? "" : ", ",
                      (at_ps - rise.ps) / 1e6, (at_ps - rise.ps) / 1000 / kIgmpTickNs);
        after_text += text;
    }
    good &= bench.expect(reports_after_ps.size() == after_expected, offset <= -2 ? rule : meet,
                         "%s: %zu membership reports after the leave, %u expected, at %s after the link_rose cycle",
                         where, reports_after_ps.size(), after_expected, after_text.empty() ? "none" : after_text.c_str());
    if (after_expected > 0 && reports_after_ps.size() == after_expected) {
        double first_ns = (reports_after_ps[0] - rise.ps) / 1000;
        good &= bench.expect(first_ns < kReportBoundNs, rule, "%s: return report %.2f us after the link_rose cycle",
                             where, first_ns / 1000);
        if (repeats_expected) {
            double ticks = (reports_after_ps[1] - rise.ps) / 1000 / kIgmpTickNs;
            bool timed = ticks >= kRepeatTicks - 1 && ticks <= kRepeatTicks + 2000 / kIgmpTickNs;
            good &= bench.expect(timed, rule, "%s: repeat %.2f ticks after the link_rose cycle", where, ticks);
            if (timed) tally->repeats_seen++;
        }
    }

    // sender counters
    uint32_t reports_counted = counts_after.first - counts_before.first;
    uint32_t leaves_counted = counts_after.second - counts_before.second;
    uint32_t reports_seen = reports_before + uint32_t(reports_after_ps.size());
    good &= bench.expect(reports_counted == reports_seen && leaves_counted == 1, "Feed port, Registers",
                         "%s: REPORTS_SENT +%u and LEAVES_SENT +%u, TXD carried %u reports and 1 leave", where,
                         reports_counted, leaves_counted, reports_seen);

    if (!trial.calibration) {
        tally->trials[offset]++;
        if (good) tally->clean[offset]++;
        if (coincident) tally->coincident++;
    }
    return true;
}

// One round: each port's link drops for 3 us and returns, port after port,
// and COMMAND = 2 is timed to reach the sender target_ns after its
// link_rose cycle, or 10 us after the return in the calibration round.
void leave_link_round(Bench& bench, SenderWatch& watch, bool calibration, int target_ns, const double* link_ns,
                      const double* write_ns, std::pair<uint32_t, uint32_t>* counts, LeaveTally* tally,
                      double* measured_link_ns, double* measured_write_ns) {
    for (unsigned port = 0; port < 4; ++port) bench.feed_bursts(port).clear();
    watch.clear();

    // lay out the round
    double latest_write_ns = 0;
    for (unsigned port = 0; port < 4; ++port) latest_write_ns = std::max(latest_write_ns, write_ns[port]);
    double begin_ps = (bench.now_ns() + 1000 + latest_write_ns) * 1000;
    LeaveTrial trials[4];
    for (unsigned port = 0; port < 4; ++port) {
        LeaveTrial& trial = trials[port];
        trial.port = port;
        trial.calibration = calibration;
        trial.target_ns = target_ns;
        trial.down_ps = begin_ps + port * kPortStaggerNs * 1000;
        trial.up_ps = trial.down_ps + kLinkDownNs * 1000;
        trial.send_ps = calibration ? trial.up_ps + kLeaveAfterReturnNs * 1000
                                    : trial.up_ps + (link_ns[port] + target_ns - write_ns[port]) * 1000;
        trial.tag = send_write(bench, sender_register(port, 4), 2, trial.send_ps / 1000 - bench.now_ns());
    }

    // drop and raise each link at its time
    std::vector<std::pair<double, int>> edges;
    for (unsigned port = 0; port < 4; ++port) {
        edges.push_back({trials[port].down_ps, -1 - int(port)});
        edges.push_back({trials[port].up_ps, 1 + int(port)});
    }
    std::sort(edges.begin(), edges.end());
    for (const std::pair<double, int>& edge : edges) {
        bench.run_ns(edge.first / 1000 - bench.now_ns());
        bench.set_link(unsigned(std::abs(edge.second) - 1), edge.second > 0);
    }

    // watch past the repeat time, or tens of us with the 1 ms tick
    double last_return_ps = trials[3].up_ps + std::max(link_ns[3], 0.0) * 1000;
    double window_ns = kRepeatChecked ? (kRepeatTicks + 100) * kIgmpTickNs : kQuietWindowNs;
    if (calibration) window_ns = std::max(window_ns, kLeaveAfterReturnNs + kQuietWindowNs);
    double end_ps = last_return_ps + window_ns * 1000;
    bench.run_ns(end_ps / 1000 - bench.now_ns());
    for (const LeaveTrial& trial : trials) {
        top::UsbResponse response = bench.wait(trial.tag);
        bench.expect(response.status == top::kDone, "Host bridge, Commands", "port %u: COMMAND write status 0x%02x",
                     trial.port, response.status);
    }

    // judge each port
    for (unsigned port = 0; port < 4; ++port) {
        std::pair<uint32_t, uint32_t> after = sender_counts(bench, port);
        judge_leave_trial(bench, watch, trials[port], end_ps, counts[port], after, tally, &measured_link_ns[port],
                          &measured_write_ns[port]);
        counts[port] = after;
    }
}

void igmp_leave_link_return(Bench& bench, const Options& options) {
    const char* rule = "Feed port operation, IGMP sender";
    start_card(bench, options);
    run_traffic(bench, 0, 3000, 8);
    run_traffic(bench, 1, 4000, 8);
    for (unsigned port = 0; port < 4; ++port) set_station(bench, port);
    bench.run_ns(20000);
    quiet_faults(bench, 0);
    quiet_faults(bench, 1);
    for (unsigned port = 0; port < 4; ++port) {
        bench.set_counts_exact(port, false);
        bench.set(sender_register(port, 3), kLongInterval);
    }
    bench.note("IGMP tick of %d tx_clk cycles, repeat %s", IGMP_TICK_CYCLES,
               kRepeatChecked ? "checked" : "not checked with the 1 ms tick");

    // Leave only heartbeats, so that no frame delays a link return.
    pause_traffic(bench, 0);
    pause_traffic(bench, 1);

    // join each port with a fresh report
    std::pair<uint32_t, uint32_t> counts[4];
    for (unsigned port = 0; port < 4; ++port) {
        uint16_t control = top::feed_register(port, 0);
        bench.set(control, 0);
        bench.run_ns(3000);
        bench.feed_bursts(port).clear();
        bench.set(control, 1);
        bench.run_until([&] { return !bench.feed_bursts(port).empty(); }, 20000);
        bench.run_ns(2000);
        const std::vector<top::OutputBurst>& bursts = bench.feed_bursts(port);
        bool joined = bench.expect(bursts.size() == 1 && igmp_kind(bench, port, bursts.front()) == IgmpKind::kReport,
                                   rule, "port %u sent %zu IGMP frames after ENABLE was set, one report expected", port,
                                   bursts.size());
        if (joined) check_station_report(bench, port, bursts.front());
        counts[port] = sender_counts(bench, port);
    }

    SenderWatch watch;
    watch.attach(bench);
    LeaveTally tally;
    double link_ns[4] = {}, write_ns[4] = {};
    double seen_link_ns[4] = {}, seen_write_ns[4] = {};

    // calibrate each port's link return and write latency
    bench.note("calibration: leave 10 us after each link return");
    leave_link_round(bench, watch, true, 0, link_ns, write_ns, counts, &tally, seen_link_ns, seen_write_ns);
    for (unsigned port = 0; port < 4; ++port) {
        link_ns[port] = seen_link_ns[port];
        write_ns[port] = seen_write_ns[port];
        bench.note("port %u: link_rose %.1f ns after the link return at the pins, leave command %.1f ns after the "
                   "write was handed to the USB chip",
                   port, link_ns[port], write_ns[port]);
    }
    bool calibrated = true;
    for (unsigned port = 0; port < 4; ++port)
        calibrated &= bench.expect(link_ns[port] > 0 && write_ns[port] > 0 && write_ns[port] < 20000,
                                   "Testbench stimulus", "port %u: calibration gave %.1f ns and %.1f ns", port,
                                   link_ns[port], write_ns[port]);

    // sweep the leave across the link_rose cycle in 1 ns steps
    if (calibrated) {
        bench.note("sweep: leave command %d to %+d ns from link_rose in 1 ns steps, 4 ports each", -kSweepSpanNs,
                   kSweepSpanNs);
        double rounds = 1;
        for (int target = -kSweepSpanNs; target <= kSweepSpanNs; ++target) {
            leave_link_round(bench, watch, false, target, link_ns, write_ns, counts, &tally, seen_link_ns,
                             seen_write_ns);
            if ((target + kSweepSpanNs) % 8 == 7) bench.note("sweep at %+d ns", target);

            // aim the next round with the mean latencies so far
            rounds++;
            for (unsigned port = 0; port < 4; ++port) {
                link_ns[port] += (seen_link_ns[port] - link_ns[port]) / rounds;
                write_ns[port] += (seen_write_ns[port] - write_ns[port]) / rounds;
            }
        }
        for (unsigned port = 0; port < 4; ++port)
            bench.note("port %u: mean link_rose latency %.1f ns, mean leave command latency %.1f ns", port,
                       link_ns[port], write_ns[port]);
    }
    bench.before_edge = nullptr;

    // report where the leaves landed
    unsigned before = 0, in = 0, after = 0, trials = 0, clean = 0;
    for (const std::pair<const int, unsigned>& bin : tally.trials) {
        unsigned good = tally.clean.count(bin.first) ? tally.clean.at(bin.first) : 0;
        bench.note("leave %+d cycles from link_rose: %u trials, %u clean", bin.first, bin.second, good);
        if (bin.first < 0) before += bin.second;
        else if (bin.first == 0) in += bin.second;
        else after += bin.second;
        trials += bin.second;
        clean += good;
    }
    bench.note("%u trials: %u before the link_rose cycle, %u in it (%u with link_rose and command_leave both high), "
               "%u after it, %u unplaced; %u clean",
               trials, before, in, tally.coincident, after, tally.unplaced, clean);
    bench.expect(tally.coincident > 0, "Testbench stimulus", "no trial had command_leave high in the link_rose cycle");
    unsigned pending = tally.trials.count(1) ? tally.trials.at(1) : 0;
    bench.expect(pending > 0, "Testbench stimulus",
                 "no trial had the leave command in the cycle after link_rose, with the return report pending");
    if (kRepeatChecked) {
        bench.note("repeat seen in %u trials whose leave came before the link return", tally.repeats_seen);
        bench.expect(tally.repeats_seen > 0, "Testbench stimulus",
                     "no trial showed the repeat that the window is meant to see");
    } else {
        bench.note("repeat 999 to 1,000 ms after the link return not checked with the 1 ms tick");
    }

    run_traffic(bench, 0, 3000, 8);
    run_traffic(bench, 1, 4000, 8);
    quiet_faults(bench, 0);
    quiet_faults(bench, 1);
    bench.run_ns(20000);
    finish(bench);
}
