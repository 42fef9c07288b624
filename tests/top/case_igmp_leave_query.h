// IGMP leave against a pending query report

// The query report would leave about 10.55 us after the query, so the window
// covers it with room to spare.
constexpr double kLeaveWindowNs = 35000;
constexpr double kWriteSlackNs = 300;

enum class IgmpKind { kReport, kLeave, kOther };

// Sort an IGMP frame on TXD by its message type and IPv4 destination.
IgmpKind igmp_kind(Bench& bench, unsigned port, const top::OutputBurst& burst) {
    if (burst.bytes.size() != 8 + 64) return IgmpKind::kOther;
    const uint8_t* frame = burst.bytes.data() + 8;
    uint8_t type = frame[38];
    uint32_t destination = top::get32(frame + 30);
    if (type == 0x16 && destination == bench.feed_group(port)) return IgmpKind::kReport;
    if (type == 0x17 && destination == 0xE0000002u) return IgmpKind::kLeave;
    return IgmpKind::kOther;
}

const char* igmp_kind_name(IgmpKind kind) {
    switch (kind) {
    case IgmpKind::kReport: return "report";
    case IgmpKind::kLeave: return "leave";
    default: return "other";
    }
}

// Times at which reg_valid rises in one feed port's receive domain and in the
// transmit domain, while the case has the register port to itself.
struct AccessTimes {
    std::vector<double> rx_ps;
    std::vector<double> tx_ps;
    bool rx_valid = false;
    bool tx_valid = false;

    void attach(Bench& bench, unsigned port) {
        rx_ps.clear();
        tx_ps.clear();
        bench.before_edge = [this, &bench, port](int clock, bool level) {
            if (!level) return;
            if (clock == top::kRx + int(port)) {
                bool valid = bench.domain_valid(int(port));
                if (valid && !rx_valid) rx_ps.push_back(bench.now_ns() * 1000);
                rx_valid = valid;
            } else if (clock == top::kTx) {
                bool valid = bench.domain_valid(top::kTx);
                if (valid && !tx_valid) tx_ps.push_back(bench.now_ns() * 1000);
                tx_valid = valid;
            }
        };
    }
};

uint8_t send_write(Bench& bench, uint16_t address, uint32_t data, double delay_ns) {
    return bench.send(top::UsbHost::write_command(bench.host().next_tag(), address, data), delay_ns, false);
}

uint16_t sender_register(unsigned port, unsigned offset) { return uint16_t(0x1800 + 0x40 * port + offset); }

// Time from handing a write to the USB chip to reg_valid in its domain.
double write_latency_ns(Bench& bench, unsigned port, uint16_t address, uint32_t data, bool transmit) {
    AccessTimes times;
    times.attach(bench, port);
    double sent_ps = bench.now_ns() * 1000;
    top::UsbResponse response = bench.wait(send_write(bench, address, data, 0));
    bench.before_edge = nullptr;
    bench.expect(response.status == top::kDone, "Host bridge, Commands", "write of 0x%04x ended with status 0x%02x",
                 address, response.status);
    const std::vector<double>& seen = transmit ? times.tx_ps : times.rx_ps;
    if (!bench.expect(!seen.empty(), "Host bridge, Register crossings", "write of 0x%04x never reached its domain",
                      address))
        return 1000;
    return (seen.front() - sent_ps) / 1000;
}

// REPORTS_SENT and LEAVES_SENT from one snapshot
std::pair<uint32_t, uint32_t> sender_counts(Bench& bench, unsigned port) {
    bench.set(top::kRegSnapshot, 1);
    std::vector<uint32_t> words;
    uint8_t status = bench.block_read(sender_register(port, 0x10), 2, &words);
    bench.expect(status == top::kDone && words.size() == 2, "Feed port, Registers", "port %u: sender counter read status 0x%02x",
                 port, status);
    words.resize(2);
    return {words[0], words[1]};
}

struct WriteLatency {
    double rx_ns = 0;
    double tx_ns = 0;
};

// One leave against the report of a general query. With clear_first the host
// clears ENABLE at leave_ns and commands the leave right behind it, as the
// sender's description recommends; otherwise it only commands the leave.
bool leave_round(Bench& bench, unsigned port, bool clear_first, double leave_ns, const WriteLatency& latency) {
    const char* rule = "Feed port operation, IGMP sender";
    const char* order = clear_first ? "ENABLE cleared, then leave" : "leave alone";
    uint16_t control = top::feed_register(port, 0);
    uint64_t station_mac = 0x02AABBCC0000ull + port;
    uint32_t station_ip = 0x0A0000C8u + port;

    // join with a fresh report
    bench.set(control, 0);
    bench.run_ns(3000);
    bench.feed_bursts(port).clear();
    double enable_ps = bench.now_ns() * 1000;
    bench.set(control, 1);
    bench.run_until([&] { return !bench.feed_bursts(port).empty(); }, 20000);
    bench.run_ns(2000);
    if (!bench.expect(bench.feed_bursts(port).size() == 1, rule, "port %u sent %zu IGMP frames after ENABLE was set",
                      port, bench.feed_bursts(port).size()))
        return false;
    const top::OutputBurst join = bench.feed_bursts(port).front();
    bench.expect(igmp_kind(bench, port, join) == IgmpKind::kReport, rule, "port %u: join frame is a %s", port,
                 igmp_kind_name(igmp_kind(bench, port, join)));
    check_igmp(bench, port, join, false, station_mac, station_ip);
    bench.note("port %u: join report %.2f us after the ENABLE write was sent", port,
               (join.start_ps - enable_ps) / 1e6);
    std::pair<uint32_t, uint32_t> before = sender_counts(bench, port);

    // general query, ending at the pins at t = 0
    bench.feed_bursts(port).clear();
    double previous = bench.last_query_ps(port);
    bench.queue_query(port);
    if (!bench.expect(bench.run_until([&] { return bench.last_query_ps(port) > previous; }, 40000), rule,
                      "port %u: query never reached the pins", port))
        return false;
    double query_ps = bench.last_query_ps(port);

    // leave, or ENABLE clear and leave, timed from the query
    AccessTimes times;
    times.attach(bench, port);
    double since_ns = bench.now_ns() - query_ps / 1000;
    std::vector<uint8_t> tags;
    if (clear_first) {
        tags.push_back(send_write(bench, control, 0, std::max(0.0, leave_ns - since_ns - latency.rx_ns)));
        tags.push_back(send_write(bench, sender_register(port, 4), 2, std::max(0.0, leave_ns - since_ns - latency.rx_ns)));
    } else {
        tags.push_back(send_write(bench, sender_register(port, 4), 2, std::max(0.0, leave_ns - since_ns - latency.tx_ns)));
    }
    bench.run_ns(query_ps / 1000 + kLeaveWindowNs - bench.now_ns());
    bench.before_edge = nullptr;
    for (uint8_t tag : tags) {
        top::UsbResponse response = bench.wait(tag);
        bench.expect(response.status == top::kDone, "Host bridge, Commands", "port %u: write ended with status 0x%02x",
                     port, response.status);
    }

    // check the stimulus landed where the round says
    double command_ns = times.tx_ps.empty() ? -1 : (times.tx_ps.front() - query_ps) / 1000;
    double clear_ns = times.rx_ps.empty() ? -1 : (times.rx_ps.front() - query_ps) / 1000;
    double target_ns = clear_first ? clear_ns : command_ns;
    bench.expect(command_ns >= 0 && (!clear_first || clear_ns >= 0) && std::fabs(target_ns - leave_ns) < kWriteSlackNs,
                 "Testbench stimulus", "port %u (%s): write reached the card at %.2f us, %.2f us intended", port,
                 order, target_ns / 1000, leave_ns / 1000);
    if (clear_first)
        bench.note("port %u (%s): CONTROL = 0 at %.2f us, COMMAND = 2 at %.2f us after the query", port, order,
                   clear_ns / 1000, command_ns / 1000);
    else
        bench.note("port %u (%s): COMMAND = 2 at %.2f us after the query", port, order, command_ns / 1000);

    // decode what TXD carried after the query
    unsigned leaves = 0, reports = 0, others = 0;
    double report_after_leave_us = -1;
    std::string seen;
    for (const top::OutputBurst& burst : bench.feed_bursts(port)) {
        if (burst.start_ps <= query_ps) continue;
        IgmpKind kind = igmp_kind(bench, port, burst);
        double at_us = (burst.start_ps - query_ps) / 1e6;
        char text[64];
        std::snprintf(text, sizeof text, "%s%s at %.2f us", seen.empty() ? "" : ", ", igmp_kind_name(kind), at_us);
        seen += text;
        if (kind == IgmpKind::kLeave) {
            if (leaves++ == 0) check_igmp(bench, port, burst, true, station_mac, station_ip);
        } else if (kind == IgmpKind::kReport) {
            reports++;
            if (leaves > 0 && report_after_leave_us < 0) report_after_leave_us = at_us;
        } else {
            others++;
        }
    }
    bench.note("port %u (%s): TXD after the query: %s", port, order, seen.empty() ? "nothing" : seen.c_str());
    bench.expect(leaves == 1, rule, "port %u (%s): %u leaves in %.0f us after the query, 1 expected", port, order,
                 leaves, kLeaveWindowNs / 1000);
    bench.expect(reports == 0, rule,
                 "port %u (%s): %u membership reports after the leave command (first at %.2f us after the query), "
                 "the leave cancels the pending report",
                 port, order, reports, report_after_leave_us);
    bench.expect(others == 0, rule, "port %u (%s): %u frames that are neither report nor leave", port, order, others);

    // sender counters
    std::pair<uint32_t, uint32_t> after = sender_counts(bench, port);
    uint32_t reports_sent = after.first - before.first;
    uint32_t leaves_sent = after.second - before.second;
    bench.note("port %u (%s): REPORTS_SENT +%u, LEAVES_SENT +%u", port, order, reports_sent, leaves_sent);
    bench.expect(reports_sent == 0 && leaves_sent == 1, "Feed port, Registers",
                 "port %u (%s): REPORTS_SENT rose by %u and LEAVES_SENT by %u, 0 and 1 expected", port, order,
                 reports_sent, leaves_sent);
    return leaves == 1 && reports == 0 && others == 0 && reports_sent == 0 && leaves_sent == 1;
}

void igmp_leave_query(Bench& bench, const Options& options) {
    start_card(bench, options);
    run_traffic(bench, 0, 3000, 8);
    run_traffic(bench, 1, 4000, 8);
    for (unsigned port = 0; port < 4; ++port) set_station(bench, port);
    bench.run_ns(20000);
    quiet_faults(bench, 0);
    quiet_faults(bench, 1);
    for (unsigned port = 0; port < 4; ++port) bench.set_counts_exact(port, false);

    // Time the writes from the latency of the bridge, so that they reach
    // the port at the round's time after the query.
    WriteLatency latency;
    latency.rx_ns = write_latency_ns(bench, 0, top::feed_register(0, 2), bench.feed_udp_port(0), false);
    latency.tx_ns = write_latency_ns(bench, 0, sender_register(0, 2), 0x0A0000C8u, true);
    bench.note("write latency to reg_valid: %.0f ns receive domain, %.0f ns transmit domain", latency.rx_ns,
               latency.tx_ns);

    // Leave only heartbeats on the lines while ENABLE changes under them.
    pause_traffic(bench, 0);
    pause_traffic(bench, 1);

    std::mt19937_64 random(options.seed * 0x9E3779B97F4A7C15ull + 17);
    std::uniform_real_distribution<double> anytime(500, 9500);
    unsigned rounds = 0, clean = 0;
    for (unsigned port = 0; port < 4; ++port) {
        bench.note("port %u: leave 2 us after a general query", port);
        clean += leave_round(bench, port, false, 2000, latency);
        bench.note("port %u: ENABLE cleared 1 us after a general query, then leave", port);
        clean += leave_round(bench, port, true, 1000, latency);
        rounds += 2;
        if (options.full) {
            double at = anytime(random);
            bench.note("port %u: leave %.2f us after a general query", port, at / 1000);
            clean += leave_round(bench, port, false, at, latency);
            at = anytime(random);
            bench.note("port %u: ENABLE cleared %.2f us after a general query, then leave", port, at / 1000);
            clean += leave_round(bench, port, true, at, latency);
            rounds += 2;
        }
        bench.set(top::feed_register(port, 0), 1);
        bench.run_ns(5000);
    }
    bench.note("%u of %u leave rounds sent exactly one leave and no report", clean, rounds);
    run_traffic(bench, 0, 3000, 8);
    run_traffic(bench, 1, 4000, 8);
    quiet_faults(bench, 0);
    quiet_faults(bench, 1);
    bench.run_ns(20000);
    finish(bench);
}
