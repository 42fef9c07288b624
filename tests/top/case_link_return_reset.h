// Link return of a port reset while its RXC was stopped

constexpr double kStopToResetNs = 2000;
constexpr double kPortResetNs = 1000;
constexpr double kResetToReturnNs = 2000;
constexpr double kReturnWindowNs = 5000;
constexpr double kLinkFallNs = 250;
// The port leaves reset 16 RXC cycles after the return and then needs the
// 0.1 us of an ordinary return, so 1 us leaves a wide margin.
constexpr double kLinkRiseNs = 1000;

// rx_link of one port and its receive-domain reset, sampled at each book_clk edge
struct LinkWatch {
    unsigned port = 0;
    bool link = false;
    bool reset = false;
    std::vector<double> rises_ps;
    std::vector<double> falls_ps;
    double reset_on_ps = -1;
    double reset_off_ps = -1;
    unsigned high_in_reset = 0;
    double first_high_in_reset_ps = -1;

    void attach(Bench& bench, unsigned watched) {
        *this = LinkWatch();
        port = watched;
        link = bench.rx_link(port);
        reset = bench.domain_reset(int(port));
        bench.before_edge = [this, &bench](int clock, bool level) {
            if (clock != top::kBook || !level) return;
            double now_ps = bench.now_ns() * 1000;
            bool in_reset = bench.domain_reset(int(port));
            bool up = bench.rx_link(port);
            if (in_reset && !reset && reset_on_ps < 0) reset_on_ps = now_ps;
            if (!in_reset && reset) reset_off_ps = now_ps;
            if (up && !link) rises_ps.push_back(now_ps);
            if (!up && link) falls_ps.push_back(now_ps);
            if (up && in_reset) {
                if (high_in_reset++ == 0) first_high_in_reset_ps = now_ps;
            }
            reset = in_reset;
            link = up;
        };
    }
};

uint32_t down_count(Bench& bench, unsigned port) {
    std::vector<uint32_t> counters = bench.arbiter_counters(port / 2);
    return counters[(port % 2 ? top::kDownB : top::kDownA) - 0x10];
}

uint32_t reports_sent(Bench& bench, unsigned port) {
    bench.set(top::kRegSnapshot, 1);
    return bench.get(uint16_t(0x1810 + 0x40 * port));
}

// Run to a point of the port's own cycle count: extra rising edges, then
// possibly on to the falling edge after the last one.
void run_rx_cycles(Bench& bench, unsigned port, unsigned cycles, bool to_falling) {
    top::Clock& clock = bench.clock(top::kRx + int(port));
    uint64_t target = clock.rises() + cycles;
    bench.run_until([&] { return clock.rises() >= target; }, 1000);
    if (to_falling) bench.run_until([&] { return !clock.level(); }, 100);
}

struct ReturnResult {
    double stop_ps = 0;
    double return_ps = 0;
    LinkWatch watch;
};

// Stop RXC, let the port lose link, then either pulse its reset bit or the
// board reset while RXC is stopped, and bring RXC back.
ReturnResult stop_reset_return(Bench& bench, unsigned port, unsigned extra, bool to_falling, bool board) {
    const char* link_rule = "Feed port operation, Link status";
    ReturnResult result;
    LinkWatch& watch = result.watch;
    watch.attach(bench, port);

    // Keep the line idle until the window after the return has passed, so
    // that the first in-band status after the reset is not held back behind
    // a frame.
    bench.set_line_silent(port, true);

    // stop RXC at the chosen point of the port's cycle count
    bench.driver(port).cut();
    bench.driver(port).drop_queue();
    run_rx_cycles(bench, port, extra, to_falling);
    bench.clock(top::kRx + int(port)).stop();
    result.stop_ps = bench.now_ns() * 1000;
    bench.run_ns(kStopToResetNs);
    bool fell = watch.falls_ps.size() == 1 && !bench.rx_link(port);
    double fall_ns = watch.falls_ps.empty() ? -1 : (watch.falls_ps.front() - result.stop_ps) / 1000;
    bench.expect(fell && fall_ns <= kLinkFallNs, link_rule,
                 "port %u: rx_link fell %zu times, first %.0f ns after RXC stopped, and reads %d 2 us later", port,
                 watch.falls_ps.size(), fall_ns, int(bench.rx_link(port)));

    // hold the port in reset with RXC still stopped
    double reset_ps = bench.now_ns() * 1000;
    if (board) {
        for (unsigned other = 0; other < 4; ++other) {
            bench.set_model_blind(other, true);
            bench.set_counts_exact(other, false);
        }
        bench.set_cut_frames_allowed(true);
        for (unsigned channel = 0; channel < 2; ++channel) bench.traffic(channel).mode = Traffic::kSilent;
        bench.board_reset(true);
        bench.run_ns(2000);
        bench.board_reset(false);
    } else {
        bench.set(top::kRegReset, 1u << port);
        bench.run_ns(reset_ps / 1000 + kPortResetNs - bench.now_ns());
        bench.set(top::kRegReset, 0);
    }
    double released_ps = bench.now_ns() * 1000;
    bench.expect(bench.domain_reset(int(port)), "Clocks and resets",
                 "port %u out of reset at %.2f us with RXC stopped", port, watch.reset_off_ps / 1e6);
    bench.run_ns(released_ps / 1000 + kResetToReturnNs - bench.now_ns());

    // bring RXC back and watch the window after it
    result.return_ps = bench.now_ns() * 1000;
    bench.clock(top::kRx + int(port)).start(result.return_ps);
    bench.run_ns(kReturnWindowNs);
    bench.before_edge = nullptr;
    bench.set_line_silent(port, false);
    return result;
}

// What the window after the return must show, whichever reset was used
void check_return(Bench& bench, unsigned port, const ReturnResult& result, const char* how) {
    const char* link_rule = "Feed port operation, Link status";
    const char* igmp_rule = "Feed port operation, IGMP sender";
    const LinkWatch& watch = result.watch;
    double left_ns = watch.reset_off_ps < 0 ? -1 : (watch.reset_off_ps - result.return_ps) / 1000;
    bench.expect(watch.reset_on_ps >= 0 && watch.reset_off_ps > result.return_ps, "Clocks and resets",
                 "port %u (%s): reset seen from %.2f us to %.2f us, RXC returned at %.2f us", port, how,
                 watch.reset_on_ps / 1e6, watch.reset_off_ps / 1e6, result.return_ps / 1e6);

    // rx_link rises once, after the port has left reset
    std::string rises;
    for (double at : watch.rises_ps) {
        char text[48];
        std::snprintf(text, sizeof text, "%s%.0f ns", rises.empty() ? "" : ", ", (at - result.return_ps) / 1000);
        rises += text;
    }
    bench.note("port %u (%s): left reset %.0f ns after RXC returned, rx_link rose at %s", port, how, left_ns,
               rises.empty() ? "never" : rises.c_str());
    bench.expect(watch.high_in_reset == 0, link_rule,
                 "port %u (%s): rx_link high for %u book_clk cycles while the port was in reset, first %.0f ns after "
                 "RXC returned",
                 port, how, watch.high_in_reset, (watch.first_high_in_reset_ps - result.return_ps) / 1000);
    bench.expect(watch.rises_ps.size() == 1, link_rule, "port %u (%s): rx_link rose %zu times after RXC returned (%s)",
                 port, how, watch.rises_ps.size(), rises.c_str());
    if (!watch.rises_ps.empty()) {
        double rise_ps = watch.rises_ps.front();
        bench.expect(watch.reset_off_ps > 0 && rise_ps > watch.reset_off_ps, link_rule,
                     "port %u (%s): rx_link rose %.0f ns after RXC returned, before the port left reset at %.0f ns", port,
                     how, (rise_ps - result.return_ps) / 1000, left_ns);
        bench.expect(rise_ps - result.return_ps <= kLinkRiseNs * 1000, link_rule,
                     "port %u (%s): rx_link rose %.0f ns after RXC returned", port, how,
                     (rise_ps - result.return_ps) / 1000);
    }
    bench.expect(bench.rx_link(port), link_rule, "port %u (%s): rx_link low %.0f us after RXC returned", port, how,
                 kReturnWindowNs / 1000);

    // one report for the return, none while RXC was stopped
    unsigned before = 0, after = 0;
    std::string reports;
    for (const top::OutputBurst& burst : bench.feed_bursts(port)) {
        if (burst.start_ps < result.stop_ps) continue;
        if (burst.start_ps < result.return_ps) {
            before++;
            continue;
        }
        char text[48];
        std::snprintf(text, sizeof text, "%s%.2f us", reports.empty() ? "" : ", ", (burst.start_ps - result.return_ps) / 1e6);
        reports += text;
        if (after++ == 0) check_station_report(bench, port, burst);
    }
    bench.note("port %u (%s): IGMP frames after RXC returned at %s", port, how, reports.empty() ? "none" : reports.c_str());
    bench.expect(after == 1, igmp_rule, "port %u (%s): %u IGMP frames within %.0f us of the link return (%s), 1 expected",
                 port, how, after, kReturnWindowNs / 1000, reports.c_str());
}

void link_return_in_reset(Bench& bench, const Options& options) {
    const char* arbiter_rule = "Line arbiter, Lines";
    start_card(bench, options);
    run_traffic(bench, 0, 3000, 8);
    run_traffic(bench, 1, 4000, 8);
    for (unsigned port = 0; port < 4; ++port) set_station(bench, port);
    bench.run_ns(20000);
    quiet_faults(bench, 0);
    quiet_faults(bench, 1);
    for (unsigned port = 0; port < 4; ++port) bench.set_counts_exact(port, false);

    std::mt19937_64 random(options.seed * 0x2545F4914F6CDD1Dull + 29);
    std::uniform_real_distribution<double> settle(3000, 8000);
    std::bernoulli_distribution falling(0.5);
    unsigned returns = options.full ? 24 : 12;
    unsigned extra_losses = 0, rises_in_reset = 0, double_reports = 0, total = 0;
    for (unsigned port = 0; port < 4; ++port) {
        bench.expect(bench.rx_link(port), "Feed port operation, Link status", "port %u: rx_link low before the stops",
                     port);
        uint32_t status = bench.get(top::feed_register(port, 3));
        bench.expect((status & 0x1F) == 0x1D, "Feed port, Registers",
                     "port %u: STATUS 0x%02x, in-band link up at 1000 Mb/s full duplex expected", port, status & 0x1F);
        for (unsigned extra = 0; extra < returns; ++extra) {
            bench.run_ns(settle(random));
            bool to_falling = falling(random);
            uint32_t downs = down_count(bench, port);
            uint32_t reports = reports_sent(bench, port);
            bench.note("port %u return %u: RXC stops after %u more cycles%s", port, extra, extra,
                       to_falling ? " and a high phase" : "");
            bench.feed_bursts(port).clear();
            ReturnResult result = stop_reset_return(bench, port, extra, to_falling, false);
            check_return(bench, port, result, "reset bit");

            // one loss per stop, none for the return
            uint32_t line_status = bench.get(top::arbiter_register(port / 2, 3));
            uint32_t counted = down_count(bench, port) - downs;
            uint32_t sent = reports_sent(bench, port) - reports;
            bench.note("port %u return %u: %s +%u, REPORTS_SENT +%u, status 0x%04x", port, extra,
                       port % 2 ? "down_b" : "down_a", counted, sent, line_status & 0xFFFF);
            bench.expect(counted == 1, arbiter_rule, "port %u return %u: %s rose by %u for one stop", port, extra,
                         port % 2 ? "down_b" : "down_a", counted);
            bench.expect(line_status >> (port % 2) & 1, arbiter_rule, "port %u return %u: line not up after the return",
                         port, extra);
            bench.expect(sent == 1, "Feed port, Registers", "port %u return %u: REPORTS_SENT rose by %u", port, extra,
                         sent);
            total++;
            if (counted > 1) extra_losses++;
            if (result.watch.high_in_reset > 0) rises_in_reset++;
            unsigned after = 0;
            for (const top::OutputBurst& burst : bench.feed_bursts(port))
                if (burst.start_ps >= result.return_ps) after++;
            if (after > 1) double_reports++;
        }
    }
    bench.note("%u returns: %u with rx_link high in reset, %u with an extra loss, %u with more than one report", total,
               rises_in_reset, extra_losses, double_reports);

    // Replace the reset bit by a board reset, which clears every counter, so
    // only the link and the report are checked.
    for (unsigned round = 0; round < 4; ++round) {
        unsigned port = unsigned(random() % 4);
        unsigned extra = unsigned(random() % 8);
        bench.run_ns(settle(random));
        bench.note("port %u: RXC stops after %u more cycles, board reset for 2 us, RXC returns", port, extra);
        bench.feed_bursts(port).clear();
        ReturnResult result = stop_reset_return(bench, port, extra, falling(random), true);
        check_return(bench, port, result, "board reset");
    }

    // configure the card again, as after power-up
    bool clear_done = bench.run_until_registers([&] {
        uint32_t status0 = 0, status1 = 0;
        if (bench.read(top::arbiter_register(0, 3), &status0) != top::kDone) return false;
        if (bench.read(top::arbiter_register(1, 3), &status1) != top::kDone) return false;
        return !(status0 >> 7 & 1) && !(status1 >> 7 & 1);
    });
    bench.expect(clear_done, "Line arbiter, Instrument map", "map clear did not finish after the board reset");
    bench.book_was_reset();
    bench.set_cut_frames_allowed(false);
    bench.configure();
    for (unsigned other = 0; other < 4; ++other) {
        bench.set_model_blind(other, false);
        set_station(bench, other);
    }
    run_traffic(bench, 0, 3000, 8);
    run_traffic(bench, 1, 4000, 8);
    bench.expect(wait_rebuilt(bench, 0, 4000000) && wait_rebuilt(bench, 1, 4000000), "Snapshot cycle",
                 "snapshot cycles did not complete after the board reset");
    finish(bench);
}
