// Card top-level testbench

#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <functional>
#include <map>
#include <string>
#include <vector>

#include "bench.h"
#include "collisions.h"

namespace {

using top::Bench;
using top::Options;
using top::Traffic;

struct Case {
    const char* name;
    bool needs_probes;
    void (*body)(Bench& bench, const Options& options);
};

// traffic time of a case in ns
double traffic_ns(const Options& options, double short_ns, double full_ns) {
    return options.full ? full_ns : short_ns;
}

// Power up and map every instrument. The short form keeps three instruments
// per engine four levels deep, the full form eight, eight deep.
void start_card(Bench& bench, const Options& options, unsigned extra = 0) {
    unsigned per_engine = (options.full ? 8 : 3) + extra;
    unsigned depth = options.full ? 8 : 4;
    bench.add_instruments(per_engine);
    for (unsigned channel = 0; channel < 2; ++channel) bench.publisher(channel).settings().depth = depth;
    bench.note("powering up");
    bench.power_up();
    bench.configure();
}

// Traffic with the usual faults: losses, damaged and duplicated frames,
// runts, frames for other groups, line B 1.5 us behind and some stalls.
void run_traffic(Bench& bench, unsigned channel, double interval_ns, unsigned count_max) {
    Traffic& traffic = bench.traffic(channel);
    traffic.mode = Traffic::kRunning;
    traffic.interval_ns = interval_ns;
    traffic.count_min = 1;
    traffic.count_max = count_max;
    traffic.skew_ns[1] = 1500;
    traffic.stall = 0.02;
    for (int line = 0; line < 2; ++line) {
        traffic.loss[line] = 0.02;
        traffic.bad_fcs[line] = 0.02;
        traffic.rx_error[line] = 0.01;
        traffic.duplicate[line] = 0.02;
        traffic.runt[line] = 0.02;
        traffic.foreign[line] = 0.02;
    }
}

// Turn the random losses and damage of a channel off around an event that
// drops frames of one line, so that the other line still carries them all.
void quiet_faults(Bench& bench, unsigned channel) {
    Traffic& traffic = bench.traffic(channel);
    for (int line = 0; line < 2; ++line) {
        traffic.loss[line] = 0;
        traffic.bad_fcs[line] = 0;
        traffic.rx_error[line] = 0;
    }
    bench.run_ns(20000);
}

void restore_faults(Bench& bench, unsigned channel) {
    Traffic& traffic = bench.traffic(channel);
    for (int line = 0; line < 2; ++line) {
        traffic.loss[line] = 0.02;
        traffic.bad_fcs[line] = 0.02;
        traffic.rx_error[line] = 0.01;
    }
}

// Run until the channel's publisher has finished n more snapshot cycles.
bool wait_cycles(Bench& bench, unsigned channel, unsigned cycles, double timeout_ns) {
    uint64_t target = bench.publisher(channel).cycles() + cycles;
    return bench.run_until([&] { return bench.publisher(channel).cycles() >= target; }, timeout_ns);
}

// Finish the snapshot block in progress and leave only heartbeats.
void pause_traffic(Bench& bench, unsigned channel) {
    bench.traffic(channel).mode = Traffic::kHeartbeats;
    if (bench.publisher(channel).in_block()) bench.send_packet(channel, bench.publisher(channel).flush_block());
}

// Compare the arbiter counters with the model's.
void check_arbiters(Bench& bench) {
    for (unsigned channel = 0; channel < 2; ++channel) {
        std::vector<uint32_t> counters = bench.arbiter_counters(channel);
        const lob::ArbiterCounters& model = bench.reference().arbiter(channel).counters();
        bench.expect(counters[top::kGaps - 0x10] == model.gaps, "Line arbitration, Gaps",
                     "channel %u counted %u gaps, the model %llu", channel, counters[top::kGaps - 0x10],
                     (unsigned long long)model.gaps);
        bench.expect(counters[top::kRestarts - 0x10] == model.restarts, "Line arbitration, Session restart",
                     "channel %u counted %u restarts, the model %llu", channel, counters[top::kRestarts - 0x10],
                     (unsigned long long)model.restarts);
        bench.note("channel %u: taken %u + %u, duplicates %u, skipped %u, gaps %u, restarts %u, flushes %u", channel,
                   counters[0], counters[1], counters[2], counters[3], counters[top::kGaps - 0x10],
                   counters[top::kRestarts - 0x10], counters[top::kFlushes - 0x10]);
    }
}

// Stop the feed, leaving heartbeats, and check what is left.
void finish(Bench& bench) {
    for (unsigned channel = 0; channel < 2; ++channel) pause_traffic(bench, channel);
    bench.drain_outputs();
    bench.check_final_state();
    check_arbiters(bench);
    bench.check_counters();
    bench.expect(bench.chip().errors.empty(), "Host bridge, USB FIFO bus", "%s",
                 bench.chip().errors.empty() ? "" : bench.chip().errors.front().c_str());
    bench.expect(bench.host().errors.empty(), "Host bridge, Commands", "%s",
                 bench.host().errors.empty() ? "" : bench.host().errors.front().c_str());
    bench.expect(bench.records_seen() > 0, "Conflation and output", "no record was published");
    bench.expect(bench.order().observed() == bench.records_seen(), "Conflation and output",
                 "order checked on %llu of %llu records", (unsigned long long)bench.order().observed(),
                 (unsigned long long)bench.records_seen());
    bench.note("%llu + %llu packets published, lost on ports 0 to 3: %llu %llu %llu %llu",
               (unsigned long long)bench.packets_sent(0), (unsigned long long)bench.packets_sent(1),
               (unsigned long long)bench.lost(0), (unsigned long long)bench.lost(1), (unsigned long long)bench.lost(2),
               (unsigned long long)bench.lost(3));
    bench.note("%llu records and %llu + %llu frames checked, largest frame %u records, rxtime lag %lld to %lld cycles",
               (unsigned long long)bench.records_seen(), (unsigned long long)bench.frames_seen(0),
               (unsigned long long)bench.frames_seen(1), bench.largest_frame(), (long long)bench.lag_min(),
               (long long)bench.lag_max());
}

// Run traffic until every instrument of the channel has been rebuilt.
bool wait_rebuilt(Bench& bench, unsigned channel, double timeout_ns) {
    return wait_cycles(bench, channel, 2, timeout_ns);
}

// Last record of an instrument on port 0, or nullptr
const top::PublicationRecord* latest(Bench& bench, unsigned channel, uint16_t id, unsigned port = 0) {
    return bench.last_record(port, channel, id);
}

void expect_rebuilt(Bench& bench, unsigned channel, const char* rule) {
    for (const top::FeedInstrument& instrument : bench.publisher(channel).instruments()) {
        if (instrument.frozen) continue;
        const top::PublicationRecord* record = latest(bench, channel, instrument.id);
        if (!bench.expect(record != nullptr, rule, "instrument %u was never published", instrument.id)) continue;
        bench.expect(!(record->flags & 1), rule, "instrument %u still stale after the snapshot cycle", instrument.id);
    }
}

// ---- cases

void smoke(Bench& bench, const Options& options) {
    start_card(bench, options);
    bench.check_power_up_counters();
    bench.note("traffic on both channels");
    run_traffic(bench, 0, 3000, 8);
    run_traffic(bench, 1, 4000, 8);
    bench.run_ns(traffic_ns(options, 400000, 3000000));
    finish(bench);
}

// The budget lets a change commit 39 book cycles after its message is taken,
// and the engine reports it 9 cycles after the take (one cycle less at five
// levels, whose record is a word shorter).
constexpr int64_t kCommitCycles = 24 + top::kLevels;

void latency_idle(Bench& bench, const Options& options) {
    start_card(bench, options);
    run_traffic(bench, 0, 3000, 6);
    bench.run_ns(30000);
    pause_traffic(bench, 0);
    quiet_faults(bench, 0);
    bench.traffic(0).skew_ns[1] = 5000;
    bench.drain_outputs(20000);

    std::vector<top::FeedInstrument>& instruments = bench.publisher(0).instruments();
    uint16_t first = instruments[0].id;
    uint16_t second = instruments[1].id;
    bench.expect(instruments[0].engine != instruments[1].engine, "Latency", "first two messages on one engine");

    double worst[2] = {0, 0};
    int64_t most_cycles = 0;
    int trials = options.full ? 40 : 12;
    for (int trial = 0; trial < trials; ++trial) {
        lob::FeedPacket packet = bench.publisher(0).best_updates({first, second, first, second});
        uint64_t seq = packet.seq;
        double arrival[2] = {0, 0};
        unsigned count[2] = {0, 0};
        bench.on_record = [&](const top::ReceivedRecord& received) {
            if (received.record.channel == 0 && received.record.instr == first && received.record.lastseq >= seq &&
                arrival[received.port] == 0) {
                arrival[received.port] = received.address_ps;
                count[received.port] = received.header.count;
            }
        };

        // count book cycles from the engine's change report to each port's commit
        const top::FeedInstrument& updated = instruments[0];
        int64_t cycle = 0, changed_at = -1, commit_at[2] = {-1, -1};
        bench.before_edge = [&](int clock, bool high) {
            if (clock != top::kBook || !high) return;
            ++cycle;
            if (changed_at < 0 && bench.engine_changed(updated.engine, updated.slot)) changed_at = cycle;
            for (unsigned port = 0; port < 2; ++port)
                if (changed_at >= 0 && commit_at[port] < 0 && bench.output_commit(port)) commit_at[port] = cycle;
        };
        bench.send_packet(0, packet);
        bool seen = bench.run_until([&] { return arrival[0] > 0 && arrival[1] > 0; }, 20000);
        bench.on_record = nullptr;
        bench.before_edge = nullptr;
        for (unsigned port = 0; port < 2; ++port) {
            int64_t cycles = changed_at >= 0 && commit_at[port] >= 0 ? commit_at[port] - changed_at : -1;
            most_cycles = std::max(most_cycles, cycles);
            bench.expect(cycles >= 0 && cycles <= kCommitCycles, "Latency",
                         "trial %d: port %u committed %lld book cycles after the change report, budget %lld", trial,
                         port, static_cast<long long>(cycles), static_cast<long long>(kCommitCycles));
        }
        if (!bench.expect(seen, "Latency", "trial %d: no record of the frame's first update on both ports", trial))
            continue;

        // The last FCS nibble is at the pins a quarter period after the rising edge.
        const top::Delivery* delivery = bench.first_delivery(0, seq);
        if (!bench.expect(delivery && delivery->line == 0, "Latency", "trial %d: frame not delivered on line A", trial))
            continue;
        double last_bit_ps = delivery->rise_ps + bench.clock(top::kRx + 0).half_period() / 2;
        for (unsigned port = 0; port < 2; ++port) {
            double latency = (arrival[port] - last_bit_ps) / 1000;
            worst[port] = std::max(worst[port], latency);
            bench.note("trial %d: port %u latency %.1f ns", trial, port, latency);
            bench.expect(latency <= 1000.0, "Latency", "port %u took %.1f ns from the last FCS bit to TXD", port,
                         latency);
            bench.expect(count[port] == 1, "Conflation and output",
                         "port %u started a frame of %u records while idle", port, count[port]);
        }
        bench.drain_outputs(20000);
    }
    bench.note("latency, worst of %d trials: port 0 %.1f ns, port 1 %.1f ns", trials, worst[0], worst[1]);
    bench.note("change report to commit, most of %d trials: %lld book cycles, budget %lld", trials,
               static_cast<long long>(most_cycles), static_cast<long long>(kCommitCycles));
    finish(bench);
}

void one_instrument_line_rate(Bench& bench, const Options& options) {
    bench.add_instruments(2);
    bench.note("powering up");
    bench.power_up();
    bench.configure();

    // one instrument carries channel 0
    top::Publisher& publisher = bench.publisher(0);
    for (size_t i = 1; i < publisher.instruments().size(); ++i) publisher.instruments()[i].frozen = true;
    publisher.settings().depth = 40;
    publisher.settings().best_share = 0.5;
    publisher.settings().snapshot_share = 0.002;
    Traffic& traffic = bench.traffic(0);
    traffic.resplit = false;
    traffic.skew_ns[1] = 1000;
    traffic.mode = Traffic::kLineRate;

    double run = traffic_ns(options, 300000, 2000000);
    bench.note("line rate on channel 0 for %.0f us", run / 1000);
    bench.run_ns(40000);
    bench.clear_max_level();
    bench.clear_max_age();
    bench.set(top::kRegSnapshot, 1);
    double start = bench.now_ns();
    uint32_t messages_before = bench.get(top::engine_register(0, 0));
    bench.run_ns(run / 2);
    unsigned first_half[2] = {bench.max_level(0), bench.max_level(1)};
    bench.clear_max_level();
    bench.run_ns(run / 2);
    unsigned second_half[2] = {bench.max_level(0), bench.max_level(1)};
    bench.set(top::kRegSnapshot, 1);
    double rate = double(bench.get(top::engine_register(0, 0)) - messages_before) / (bench.now_ns() - start) * 1000;
    bench.note("engine 0 took %.3f M messages/s, line rate is %.3f", rate, 91 / top::kFrameNs * 1000);

    // receive FIFOs stay flat
    for (unsigned line = 0; line < 2; ++line) {
        bench.note("line %c FIFO peak %u words, then %u words", line == 0 ? 'A' : 'B', first_half[line],
                   second_half[line]);
        bench.expect(Bench::kProbes, "Line arbitration, Largest skew", "no rx_level probe in this build");
        bench.expect(second_half[line] <= 3 * 93, "Line arbitration, Largest skew",
                     "line %u FIFO reached %u words", line, second_half[line]);
        bench.expect(second_half[line] <= first_half[line] + 93, "Line arbitration, Largest skew",
                     "line %u FIFO grew from %u to %u words", line, first_half[line], second_half[line]);
    }
    bench.expect(rate > 0.99 * 91 / top::kFrameNs * 1000, "Rate", "engine 0 took only %.3f M messages/s at line rate",
                 rate);

    // engine message time
    bench.set(top::kRegSnapshot, 1);
    uint32_t cycles = bench.get(top::engine_register(0, 7)) & 0xff;
    bench.note("engine 0 max_cycles %u", cycles);
    bench.expect(cycles <= 12, "Book engine, Schedule", "a message took %u cycles", cycles);

    // records are at most two frame times old when sent
    for (unsigned port = 0; port < 2; ++port) {
        double age = double(bench.max_age(port)) * 8;
        bench.note("port %u: oldest record %.2f us when sent", port, age / 1000);
        bench.expect(age <= 2 * top::kFrameNs, "Conflation and output", "port %u sent a record %.2f us old", port,
                     age / 1000);
    }
    finish(bench);
}

// Freeze an instrument, let its traffic settle, apply a host change and thaw it.
template <typename Change>
void quiet_change(Bench& bench, unsigned channel, uint16_t id, Change change) {
    top::FeedInstrument* instrument = bench.publisher(channel).find(id);
    instrument->frozen = true;
    bench.run_ns(20000);
    change(*instrument);
    bench.run_ns(20000);
    instrument->frozen = false;
}

void window_and_map(Bench& bench, const Options& options) {
    start_card(bench, options);
    run_traffic(bench, 0, 2500, 8);
    run_traffic(bench, 1, 3000, 8);
    wait_rebuilt(bench, 0, 4000000);

    std::vector<top::FeedInstrument>& instruments = bench.publisher(0).instruments();
    uint16_t moved = instruments[0].id;
    uint16_t remapped = instruments[1].id;
    bool stale_seen[2] = {false, false};
    double change_ps[2] = {1e30, 1e30};
    bench.on_record = [&](const top::ReceivedRecord& received) {
        for (int which = 0; which < 2; ++which) {
            uint16_t id = which == 0 ? moved : remapped;
            if (received.record.channel == 0 && received.record.instr == id && received.address_ps > change_ps[which] &&
                (received.record.flags & 1))
                stale_seen[which] = true;
        }
    };

    // move the window by 32 ticks
    bench.note("moving the window of instrument %u", moved);
    quiet_change(bench, 0, moved, [&](top::FeedInstrument& instrument) {
        instrument.base += 32;
        bench.set(top::base_register(instrument.engine, instrument.slot), uint32_t(instrument.base));
        bench.reference().write_base(uint64_t(bench.now_ns()), instrument.engine, instrument.slot, instrument.base);
        change_ps[0] = bench.now_ns() * 1000;
    });

    // move the instrument to a free slot of the other engine
    bench.note("remapping instrument %u", remapped);
    quiet_change(bench, 0, remapped, [&](top::FeedInstrument& instrument) {
        unsigned engine = 1 - instrument.engine;
        unsigned slot = 100;
        for (unsigned port = 0; port < 2; ++port) bench.set_mask_bit(port, engine * 128 + slot, true);
        bench.set(top::base_register(engine, slot), uint32_t(instrument.base));
        bench.reference().write_base(uint64_t(bench.now_ns()), engine, slot, instrument.base);
        for (unsigned port = 0; port < 2; ++port) bench.mark_removed(port, instrument.engine * 128 + instrument.slot);
        bench.set(top::map_register(0, instrument.id), 1u << 8 | engine << 7 | slot);
        bench.reference().write_map(uint64_t(bench.now_ns()), 0, instrument.id, true, engine, slot);
        bench.instrument_moved(0, instrument.id);
        instrument.engine = engine;
        instrument.slot = slot;
        change_ps[1] = bench.now_ns() * 1000;
    });

    bench.expect(wait_rebuilt(bench, 0, 4000000), "Snapshot cycle", "snapshot cycles did not complete");
    bench.run_ns(traffic_ns(options, 50000, 500000));
    bench.on_record = nullptr;
    bench.expect(stale_seen[0], "Book engine, Messages", "no stale record after the window move");
    bench.expect(stale_seen[1], "Book engine, Messages", "no stale record after the map change");
    finish(bench);
    expect_rebuilt(bench, 0, "Snapshot cycle");
}

void session_restart(Bench& bench, const Options& options) {
    start_card(bench, options);
    run_traffic(bench, 0, 2500, 8);
    run_traffic(bench, 1, 3000, 8);
    wait_rebuilt(bench, 0, 4000000);
    bench.run_ns(traffic_ns(options, 50000, 500000));

    // restart the sequence on both lines, with no snapshot block close to it
    bench.publisher(0).settings().snapshot_share = 0;
    bench.run_ns(10000);
    pause_traffic(bench, 0);

    // let both lines finish what they hold, a lagging line can still carry the old session
    bench.run_until([&] { return !bench.driver(0).queued() && !bench.driver(1).queued(); }, 100000);
    bench.run_ns(2000);
    bench.publisher(0).restart(2, 1);
    double restart_ps = bench.now_ns() * 1000;
    std::map<uint16_t, double> stale_at;
    bench.on_record = [&](const top::ReceivedRecord& received) {
        if (received.record.channel == 0 && (received.record.flags & 1) && received.address_ps > restart_ps &&
            !stale_at.count(received.record.instr))
            stale_at[received.record.instr] = received.address_ps;
    };
    bench.note("restarting channel 0 at session 2, seq 1");
    run_traffic(bench, 0, 2500, 8);
    bench.run_until([&] { return bench.last_delivery_ps(0) > restart_ps; }, 50000);
    double first_frame_ps = bench.last_delivery_ps(0);
    bench.expect(bench.last_delivery_seq(0) < 1000, "Line arbitration, Session restart", "no new-session frame");
    bench.note("first frame of the new session delivered at %.2f us", first_frame_ps / 1e6);
    bench.run_ns(40000);
    bench.publisher(0).settings().snapshot_share = 0.3;
    bench.expect(wait_rebuilt(bench, 0, 4000000), "Snapshot cycle", "snapshot cycles did not complete");
    bench.on_record = nullptr;

    double limit_ns = 30000 + 2 * top::kFrameNs;
    for (const top::FeedInstrument& instrument : bench.publisher(0).instruments()) {
        auto found = stale_at.find(instrument.id);
        if (!bench.expect(found != stale_at.end(), "Line arbitration, Session restart",
                          "instrument %u never published stale after the restart", instrument.id))
            continue;
        double after = (found->second - first_frame_ps) / 1000;
        bench.expect(after <= limit_ns, "Line arbitration, Session restart",
                     "instrument %u stale %.1f us after the first frame of the new session", instrument.id,
                     after / 1000);
    }
    finish(bench);
    expect_rebuilt(bench, 0, "Snapshot cycle");
}

void gap_both_lines(Bench& bench, const Options& options) {
    start_card(bench, options);
    run_traffic(bench, 0, 2500, 8);
    run_traffic(bench, 1, 3000, 8);
    wait_rebuilt(bench, 0, 4000000);
    bench.run_ns(traffic_ns(options, 50000, 500000));

    // no snapshot block close to the gap, so that every instrument shows it
    bench.publisher(0).settings().snapshot_share = 0;
    bench.run_ns(10000);
    bench.note("dropping three packets on both lines of channel 0");
    bench.traffic(0).burst[0] = 3;
    bench.traffic(0).burst[1] = 3;
    double gap_ps = bench.now_ns() * 1000;
    std::map<uint16_t, bool> stale;
    bench.on_record = [&](const top::ReceivedRecord& received) {
        if (received.record.channel == 0 && (received.record.flags & 1) && received.address_ps > gap_ps)
            stale[received.record.instr] = true;
    };
    bench.run_ns(60000);
    bench.publisher(0).settings().snapshot_share = 0.3;
    bench.expect(wait_rebuilt(bench, 0, 4000000), "Snapshot cycle", "snapshot cycles did not complete");
    bench.on_record = nullptr;
    for (const top::FeedInstrument& instrument : bench.publisher(0).instruments())
        bench.expect(stale.count(instrument.id) == 1, "Line arbitration, Gaps",
                     "instrument %u never published stale after the gap", instrument.id);
    finish(bench);
    expect_rebuilt(bench, 0, "Snapshot cycle");
}

void line_down_up(Bench& bench, const Options& options) {
    start_card(bench, options);
    run_traffic(bench, 0, 2500, 8);
    run_traffic(bench, 1, 3000, 8);
    bench.traffic(0).skew_ns[1] = 2000;
    bench.run_ns(30000);

    double down = traffic_ns(options, 150000, 1000000);
    quiet_faults(bench, 0);
    for (unsigned port = 0; port < 2; ++port) {
        bench.set_counts_exact(port, false);
        bench.note("line %c link down", port == 0 ? 'A' : 'B');
        bench.set_link(port, false);
        bench.run_ns(down);
        bench.note("line %c link up", port == 0 ? 'A' : 'B');
        bench.set_link(port, true);
        bench.run_ns(30000);
    }
    restore_faults(bench, 0);
    bench.run_ns(30000);
    std::vector<uint32_t> counters = bench.arbiter_counters(0);
    bench.expect(counters[top::kDownA - 0x10] >= 1 && counters[top::kDownB - 0x10] >= 1, "Line arbitration, Lines",
                 "lines went down %u and %u times", counters[top::kDownA - 0x10], counters[top::kDownB - 0x10]);
    bench.expect(counters[top::kGaps - 0x10] == 1, "Line arbitration, Largest skew",
                 "%u gaps with one line down at a time", counters[top::kGaps - 0x10]);
    finish(bench);
}

void burst_one_line(Bench& bench, const Options& options) {
    start_card(bench, options);
    run_traffic(bench, 0, 2500, 8);
    run_traffic(bench, 1, 3000, 8);
    bench.traffic(0).skew_ns[1] = 3000;
    bench.traffic(0).bad_fcs[0] = 0.05;
    bench.traffic(0).runt[1] = 0.05;
    bench.traffic(0).duplicate[0] = 0.05;
    bench.run_ns(30000);

    unsigned burst = options.full ? 20 : 8;
    for (int line = 0; line < 2; ++line) {
        bench.note("line %c loses %u packets", line == 0 ? 'A' : 'B', burst);
        bench.traffic(0).burst[line] = burst;
        bench.run_ns(traffic_ns(options, 150000, 1000000));
    }
    std::vector<uint32_t> counters = bench.arbiter_counters(0);
    bench.expect(counters[top::kGaps - 0x10] == 1, "Line arbitration, Largest skew",
                 "%u gaps with bursts on one line at a time", counters[top::kGaps - 0x10]);
    finish(bench);
}

// Write the reset register and, in the same transfer, access the domain.
top::UsbResponse reset_pulse(Bench& bench, unsigned bit, uint16_t access, double hold_ns) {
    bench.set(top::kRegReset, 1u << bit);
    bench.run_ns(hold_ns);
    uint8_t clear = bench.send(top::UsbHost::write_command(bench.host().next_tag(), top::kRegReset, 0));
    uint8_t probe = bench.send(top::UsbHost::read_command(bench.host().next_tag(), access));
    top::UsbResponse cleared = bench.wait(clear);
    bench.expect(cleared.status == top::kDone, "Host bridge, Where requests meet", "reset clear status 0x%02x",
                 cleared.status);
    top::UsbResponse response = bench.wait(probe);
    bench.expect(response.status == top::kDone || response.status == top::kTimeout, "Clocks and resets",
                 "access after the reset ended with status 0x%02x", response.status);
    bench.note("access right after the reset: status 0x%02x", response.status);
    return response;
}


// Pulse a domain reset with an access queued behind the clear, and measure
// in domain cycles how soon after the reset the access arrives. The next
// command starts only when the clear's response is queued, so delay 0 is the
// earliest the host can reach.
int access_after_reset(Bench& bench, unsigned bit, int clock, uint16_t address, uint32_t expected, int attempts) {
    int domain = int(bit);
    double delay_ns = 0;
    int best = 1000;
    for (int attempt = 0; attempt < attempts; ++attempt) {
        bench.set(top::kRegReset, 1u << bit);
        bench.run_ns(500);

        // an access while the domain is held in reset times out
        if (attempt == 0) {
            uint32_t data = 0;
            double start = bench.now_ns();
            uint8_t status = bench.read(address, &data);
            double took = bench.now_ns() - start;
            bench.expect(status == top::kTimeout && data == 0 && took >= 10000, "Clocks and resets",
                         "access during the reset: status 0x%02x after %.2f us", status, took / 1000);
        }

        // count domain cycles from the end of the reset to reg_valid
        int since_release = -1;
        int arrival = -1;
        bool was_reset = true;
        bench.before_edge = [&](int edge_clock, bool level) {
            if (edge_clock != clock || !level) return;
            bool in_reset = bench.domain_reset(domain);
            if (was_reset && !in_reset) since_release = 0;
            else if (since_release >= 0) since_release++;
            was_reset = in_reset;
            if (!in_reset && arrival < 0 && since_release >= 0 && bench.domain_valid(domain)) arrival = since_release;
        };
        uint8_t clear = bench.send(top::UsbHost::write_command(bench.host().next_tag(), top::kRegReset, 0), 0, false);
        uint8_t probe = bench.send(top::UsbHost::read_command(bench.host().next_tag(), address), delay_ns, false);
        bench.wait(clear);
        top::UsbResponse response = bench.wait(probe);
        bench.before_edge = nullptr;

        uint32_t data = response.data.empty() ? 0 : response.data[0];
        if (arrival >= 0) {
            bench.expect(response.status == top::kDone && data == expected, "Clocks and resets",
                         "access %d cycles after the reset ended: status 0x%02x, data 0x%08x, expected 0x%08x", arrival,
                         response.status, data, expected);
        } else {
            bench.expect(response.status == top::kTimeout, "Host bridge, Register crossings",
                         "access during the reset: status 0x%02x", response.status);
        }
        if (arrival >= 0 && arrival < best) best = arrival;
        if (arrival == 0) break;
        if (arrival < 0) delay_ns += 16.667;
        bench.run_ns(2000);
    }
    bench.note("earliest access landed %d cycles after the reset ended", best);
    bench.expect(best < 1000, "Clocks and resets", "no access reached the domain after its reset");
    return best;
}

void reset_feed_mid_packet(Bench& bench, const Options& options) {
    start_card(bench, options);
    Traffic& traffic = bench.traffic(0);
    run_traffic(bench, 0, 9000, 91);
    traffic.count_min = 60;
    traffic.skew_ns[1] = 3000;
    run_traffic(bench, 1, 3000, 8);
    bench.run_ns(40000);

    // frames of port 0 that the reset drops never reach the model
    quiet_faults(bench, 0);
    bench.set_counts_exact(0, false);
    bench.set(top::kRegSnapshot, 1);
    uint32_t frames_before = bench.get(top::feed_register(0, 0x10));
    bench.set_model_blind(0, true);
    bool hold_released = false;
    bench.before_edge = [&](int clock, bool level) {
        if (clock == top::kRx + 0 && level && !hold_released && !bench.domain_reset(0)) {
            bench.driver(0).hold(false);
            hold_released = true;
        }
    };
    bench.run_until([&] { return bench.rx_level(0) > 0; }, 20000);
    bench.note("resetting feed port 0 with %u words in its FIFO", bench.rx_level(0));
    bench.reference().flush(uint64_t(bench.now_ns()), 0, 0);
    bench.driver(0).hold(true);
    hold_released = true;
    bench.set(top::kRegReset, 1);
    bench.run_until([&] { return bench.domain_reset(0); }, 5000);
    hold_released = false;
    bench.run_ns(1000);
    uint8_t clear = bench.send(top::UsbHost::write_command(bench.host().next_tag(), top::kRegReset, 0));
    uint8_t probe = bench.send(top::UsbHost::read_command(bench.host().next_tag(), top::feed_register(0, 0x10)));
    top::UsbResponse cleared = bench.wait(clear);
    bench.expect(cleared.status == top::kDone, "Host bridge", "reset clear status 0x%02x", cleared.status);
    top::UsbResponse response = bench.wait(probe);
    bench.expect(response.status == top::kDone || response.status == top::kTimeout, "Clocks and resets",
                 "access after the reset ended with status 0x%02x", response.status);
    bench.expect(hold_released, "Clocks and resets", "reset never ended");
    bench.note("frame started in the first rx cycle after the reset, access status 0x%02x", response.status);
    bench.before_edge = nullptr;
    bench.run_ns(5000);
    access_after_reset(bench, 0, top::kRx + 0, top::feed_register(0, 1), bench.feed_group(0), 4);
    bench.run_ns(5000);
    bench.set_model_blind(0, false);
    bench.run_ns(10000);
    restore_faults(bench, 0);

    bench.run_ns(traffic_ns(options, 200000, 1500000));
    bench.set(top::kRegSnapshot, 1);
    uint32_t frames_after = bench.get(top::feed_register(0, 0x10));
    uint32_t flushes = bench.get(top::feed_register(0, 0x17));
    bench.expect(frames_after > frames_before, "Feed port, Receive FIFO", "port 0 took no frame after its reset");
    bench.expect(flushes >= 1, "Feed port, Receive FIFO", "port 0 counted no flush");
    std::vector<uint32_t> counters = bench.arbiter_counters(0);
    bench.expect(counters[top::kFlushes - 0x10] >= 1, "Line arbitration, FIFO flush", "arbiter saw no flush");
    bench.expect(counters[top::kGaps - 0x10] == 1, "Line arbitration, FIFO flush", "%u gaps after a feed port reset",
                 counters[top::kGaps - 0x10]);
    finish(bench);
}

void reset_book_mid_frame(Bench& bench, const Options& options) {
    start_card(bench, options);
    run_traffic(bench, 1, 3000, 8);
    bench.traffic(0).mode = Traffic::kLineRate;
    bench.traffic(0).resplit = false;
    bench.run_ns(30000);

    // reset while port 0 is inside a frame
    bench.run_until([&] { return bench.driver(0).busy(); }, 20000);
    bench.set_cut_frames_allowed(true);
    for (unsigned port = 0; port < 4; ++port) {
        bench.set_model_blind(port, true);
        bench.set_counts_exact(port, false);
    }
    bench.set(top::kRegReset, 1u << 5);
    bool mid_frame = bench.driver(0).busy() || bench.driver(1).busy();
    bench.note("book domain reset, %s", mid_frame ? "feed port mid-frame" : "no feed port mid-frame");
    bench.expect(mid_frame, "Clocks and resets", "no feed port was inside a frame at the reset");
    for (unsigned channel = 0; channel < 2; ++channel) bench.traffic(channel).mode = Traffic::kSilent;
    bench.book_was_reset();
    bench.run_ns(2000);

    uint8_t clear = bench.send(top::UsbHost::write_command(bench.host().next_tag(), top::kRegReset, 0));
    uint8_t probe = bench.send(top::UsbHost::read_command(bench.host().next_tag(), top::arbiter_register(0, 3)));
    bench.wait(clear);
    top::UsbResponse response = bench.wait(probe);
    bench.expect(response.status == top::kDone || response.status == top::kTimeout, "Clocks and resets",
                 "access after the reset ended with status 0x%02x", response.status);
    bench.note("access right after the reset: status 0x%02x", response.status);
    access_after_reset(bench, 5, top::kBook, top::arbiter_register(0, 0), 2700, 4);

    // wait for the map clear, then map and subscribe again
    bool clear_done = bench.run_until_registers([&] {
        uint32_t status0 = 0, status1 = 0;
        if (bench.read(top::arbiter_register(0, 3), &status0) != top::kDone) return false;
        if (bench.read(top::arbiter_register(1, 3), &status1) != top::kDone) return false;
        return !(status0 >> 7 & 1) && !(status1 >> 7 & 1);
    });
    bench.expect(clear_done, "Line arbiter, Instrument map", "map clear did not finish");
    bench.book_was_reset();
    bench.set_cut_frames_allowed(false);
    bench.map_all();
    bench.subscribe_all();
    for (unsigned port = 0; port < 4; ++port) bench.set_model_blind(port, false);
    run_traffic(bench, 0, 2500, 8);
    run_traffic(bench, 1, 3000, 8);
    bench.expect(wait_rebuilt(bench, 0, 4000000) && wait_rebuilt(bench, 1, 4000000), "Snapshot cycle",
                 "snapshot cycles did not complete");
    bench.run_ns(traffic_ns(options, 100000, 1000000));
    finish(bench);
    expect_rebuilt(bench, 0, "Snapshot cycle");
    expect_rebuilt(bench, 1, "Snapshot cycle");
}

void reset_tx_quiet_instrument(Bench& bench, const Options& options) {
    start_card(bench, options, 2);
    run_traffic(bench, 0, 1500, 10);
    run_traffic(bench, 1, 1500, 10);
    wait_rebuilt(bench, 1, 4000000);

    // one instrument changes once and then stays quiet
    top::FeedInstrument* quiet = &bench.publisher(1).instruments()[2];
    quiet->frozen = true;
    bench.run_ns(15000);
    bench.send_packet(1, bench.publisher(1).directed({quiet->id}));
    quiet->incremental = false;
    bench.run_ns(30000);
    bench.check_pending(true);
    lob::MapEntry entry = bench.reference().arbiter(1).map(quiet->id);
    top::PublicationRecord expected = bench.reference().current(2 + entry.engine, entry.slot);
    bench.note("quiet instrument %u at lastseq %llu", quiet->id, (unsigned long long)expected.lastseq);

    // reset the transmit domain with frames queued
    bench.run_until([&] { return bench.frames_seen(0) > 0 && bench.card().out_tx_ctl != 0; }, 20000);
    bench.set_cut_frames_allowed(true);
    bench.set_pubseq_holes_allowed(true);
    double reset_ps = bench.now_ns() * 1000;
    bool republished[2] = {false, false};
    bench.on_record = [&](const top::ReceivedRecord& received) {
        top::PublicationRecord seen = received.record;
        seen.rxtime = 0;
        if (received.record.channel == 1 && received.record.instr == quiet->id && received.address_ps > reset_ps &&
            seen == expected)
            republished[received.port] = true;
    };
    bench.note("transmit domain reset");
    bench.set_builder_exact(false);
    reset_pulse(bench, 4, top::output_register(0, 0x12), 1000);
    bench.run_ns(3000);
    bench.set_cut_frames_allowed(false);
    bench.run_ns(20000);
    bench.set_pubseq_holes_allowed(false);
    bench.run_ns(traffic_ns(options, 200000, 1500000));
    bench.on_record = nullptr;
    for (unsigned port = 0; port < 2; ++port)
        bench.expect(republished[port], "Conflation and output",
                     "port %u did not publish the quiet instrument again after the transmit reset", port);
    bench.set(top::kRegSnapshot, 1);
    uint32_t flushes = bench.get(top::output_register(0, 0x12));
    bench.expect(flushes >= 1, "Output port, Flush", "output port 0 counted no flush");

    bench.set_cut_frames_allowed(true);
    bench.set_pubseq_holes_allowed(true);
    access_after_reset(bench, 4, top::kTx, top::output_register(0, 7), 32, 4);
    bench.run_ns(3000);
    bench.set_cut_frames_allowed(false);
    bench.set_pubseq_holes_allowed(false);
    bench.run_ns(20000);
    finish(bench);
}

void reset_usb(Bench& bench, const Options& options) {
    start_card(bench, options);
    run_traffic(bench, 0, 2500, 8);
    run_traffic(bench, 1, 3000, 8);
    bench.run_ns(30000);

    // Only the board reset reaches usb_clk. Leave a command half sent, then reset.
    std::vector<uint8_t> partial = top::UsbHost::write_command(bench.host().next_tag(), 0x0002, 0x12345678);
    partial.resize(5);
    bench.send(partial);
    bench.run_until([&] { return bench.chip().idle(); }, 5000);
    bench.run_ns(200);
    bench.note("board reset with a command half received");
    for (unsigned port = 0; port < 4; ++port) {
        bench.set_model_blind(port, true);
        bench.set_counts_exact(port, false);
    }
    bench.set_cut_frames_allowed(true);
    bench.board_reset(true);
    for (unsigned channel = 0; channel < 2; ++channel) bench.traffic(channel).mode = Traffic::kSilent;
    bench.run_ns(2000);

    // a command waits in the chip for the first cycle after the reset
    uint8_t tag = bench.send(top::UsbHost::read_command(bench.host().next_tag(), top::kRegId));
    uint8_t scratch = bench.send(top::UsbHost::read_command(bench.host().next_tag(), 0x0002));
    bench.board_reset(false);
    top::UsbResponse response = bench.wait(tag, 20000);
    bench.expect(response.status == top::kDone && !response.data.empty() && response.data[0] == 0x4C4F4231,
                 "Host bridge, Commands", "first command after the reset: status 0x%02x", response.status);
    top::UsbResponse second = bench.wait(scratch, 20000);
    bench.expect(second.status == top::kDone && !second.data.empty() && second.data[0] == 0, "Host bridge, Commands",
                 "scratch after the reset reads 0x%08x, so the half command was applied",
                 second.data.empty() ? 0 : second.data[0]);
    bench.expect(bench.host().order().size() >= 2, "Host bridge, Commands", "responses missing");

    bool clear_done = bench.run_until_registers([&] {
        uint32_t status0 = 0, status1 = 0;
        if (bench.read(top::arbiter_register(0, 3), &status0) != top::kDone) return false;
        if (bench.read(top::arbiter_register(1, 3), &status1) != top::kDone) return false;
        return !(status0 >> 7 & 1) && !(status1 >> 7 & 1);
    });
    bench.expect(clear_done, "Line arbiter, Instrument map", "map clear did not finish");
    bench.book_was_reset();
    bench.set_cut_frames_allowed(false);
    bench.configure();
    for (unsigned port = 0; port < 4; ++port) bench.set_model_blind(port, false);
    run_traffic(bench, 0, 2500, 8);
    run_traffic(bench, 1, 3000, 8);
    bench.expect(wait_rebuilt(bench, 0, 4000000), "Snapshot cycle", "snapshot cycles did not complete");
    bench.run_ns(traffic_ns(options, 100000, 1000000));
    finish(bench);
    expect_rebuilt(bench, 0, "Snapshot cycle");
}

void receive_time(Bench& bench, const Options& options) {
    start_card(bench, options);
    run_traffic(bench, 0, 2500, 8);
    run_traffic(bench, 1, 2500, 8);
    bench.traffic(0).skew_ns[1] = 8000;
    bench.traffic(1).skew_ns[0] = 4000;
    bench.traffic(0).loss[0] = 0.1;
    bench.traffic(1).loss[1] = 0.1;
    bench.set_first_line_margin(2000);
    bench.run_ns(traffic_ns(options, 500000, 3000000));
    finish(bench);
    bench.note("%llu rxtime fields checked, %llu against the first line", (unsigned long long)bench.rxtime_checked(),
               (unsigned long long)bench.first_line_checked());
    bench.expect(bench.first_line_checked() > 20, "Time base", "too few records checked against the first line");
}

void stopped_rx_clock(Bench& bench, const Options& options) {
    start_card(bench, options);
    run_traffic(bench, 0, 2500, 8);
    run_traffic(bench, 1, 3000, 8);
    bench.run_ns(30000);
    bench.set(top::kRegSnapshot, 1);
    uint32_t frames_before = bench.get(top::feed_register(1, 0x10));

    quiet_faults(bench, 0);
    bench.note("stopping rx_clk1");
    bench.set_counts_exact(1, false);
    bench.driver(1).cut();
    bench.driver(1).drop_queue();
    bench.clock(top::kRx + 1).stop();
    bench.run_ns(2000);
    uint32_t data = 0;
    uint8_t status = bench.read(top::feed_register(1, 0x03), &data);
    bench.expect(status == top::kTimeout, "Clocks and resets", "read of a port without clock: status 0x%02x", status);
    status = bench.read(top::feed_register(1, 0x03), &data);
    bench.expect(status == top::kTimeout, "Host bridge, Register crossings",
                 "second read of a port without clock: status 0x%02x", status);

    // every other domain still answers
    const uint16_t others[] = {top::kRegId, top::feed_register(0, 0x03), top::feed_register(2, 0x03),
                               top::output_register(0, 0x07), top::arbiter_register(0, 0x03)};
    for (uint16_t address : others) {
        status = bench.read(address, &data);
        bench.expect(status == top::kDone, "Clocks and resets", "read of 0x%04x with rx_clk1 stopped: status 0x%02x",
                     address, status);
    }
    uint32_t global = bench.get(top::kRegStatus);
    bench.expect(((global >> 16) & 0x3f) == 0x3d, "Global registers", "clock_running 0x%02x with rx_clk1 stopped",
                 (global >> 16) & 0x3f);
    bench.run_ns(traffic_ns(options, 50000, 300000));

    bench.note("restarting rx_clk1");
    bench.clock(top::kRx + 1).start(bench.now_ns() * 1000);
    bench.run_ns(3000);
    bool answered = bench.run_until_registers([&] { return bench.read(top::feed_register(1, 0x03), &data) == top::kDone; },
                                              100000);
    bench.run_ns(10000);
    restore_faults(bench, 0);
    bench.expect(answered, "Clocks and resets", "port 1 does not answer after its clock returned");
    bench.run_ns(traffic_ns(options, 200000, 1500000));
    bench.set(top::kRegSnapshot, 1);
    uint32_t frames_after = bench.get(top::feed_register(1, 0x10));
    bench.note("port 1 frames %u before, %u after", frames_before, frames_after);
    bench.expect(frames_after > frames_before, "Feed port", "port 1 took no frame after its clock returned");
    finish(bench);
}


// Run an MDIO command and wait for the master to finish it.
uint32_t mdio_frame(Bench& bench, unsigned bus, uint32_t command) {
    uint16_t address = uint16_t(0x0010 + 2 * bus);
    bench.set(address, command);
    uint32_t status = 0;
    bool done = bench.run_until_registers([&] {
        return bench.read(uint16_t(address + 1), &status) == top::kDone && !(status >> 31);
    }, 100000);
    bench.expect(done, "Host bridge, MDIO masters", "MDIO bus %u stays busy", bus);
    return status;
}

void host_registers(Bench& bench, const Options& options) {
    start_card(bench, options);
    run_traffic(bench, 0, 3000, 8);

    // identity and scratch
    std::vector<uint32_t> words;
    uint8_t status = bench.block_read(0x0000, 2, &words);
    bench.expect(status == top::kDone && words.size() == 2 && words[0] == 0x4C4F4231 && words[1] == 0x00030002,
                 "Host bridge, Global registers", "id and version read 0x%08x 0x%08x", words.empty() ? 0 : words[0],
                 words.size() < 2 ? 0 : words[1]);
    bench.set(0x0002, 0xA5C3F00D);
    bench.expect(bench.get(0x0002) == 0xA5C3F00D, "Host bridge, Global registers", "scratch does not hold its value");

    // a byte that is no command
    bench.set(top::kRegSnapshot, 1);
    uint32_t errors_before = bench.get(0x000B);
    bench.send({0x55}, 0, false);
    top::UsbResponse bad = bench.wait(0x55);
    bench.expect(bad.kind == 0xFF && bad.status == top::kBadCommand, "Host bridge, Commands",
                 "bad command answered kind 0x%02x status 0x%02x", bad.kind, bad.status);
    bench.set(top::kRegSnapshot, 1);
    uint32_t errors_after = bench.get(0x000B);
    bench.expect(errors_after == errors_before + 1, "Host bridge, Global registers",
                 "error_count went from %u to %u after one bad command", errors_before, errors_after);

    // addresses that no unit answers
    uint32_t data = 0;
    double start = bench.now_ns();
    status = bench.read(0x0F00, &data);
    bench.expect(status == top::kNoRegister && data == 0, "Host bridge, Address map",
                 "read outside every range: status 0x%02x", status);
    bench.note("no-register answer outside the ranges in %.0f ns", bench.now_ns() - start);
    status = bench.read(0x7F00, &data);
    bench.expect(status == top::kNoRegister, "Host bridge, Address map",
                 "read of an unused book-domain address: status 0x%02x", status);
    status = bench.block_read(0x0F00, 3, &words);
    bench.expect(status == top::kNoRegister && words.size() == 3 && words[1] == 0 && words[2] == 0,
                 "Host bridge, Commands", "failed block read: status 0x%02x", status);

    // crossing timeout, status and LEDs
    bench.set(0x0006, 200);
    bench.expect((bench.get(0x0006) & 0xffff) == 200, "Host bridge, Global registers", "reg_timeout reads back wrong");
    bench.set(0x0006, 600);
    uint32_t global = bench.get(top::kRegStatus);
    bench.expect((global & 3) == 3 && ((global >> 8) & 0x3f) == 0 && ((global >> 16) & 0x3f) == 0x3f,
                 "Host bridge, Global registers", "status 0x%08x with every domain running", global);
    bench.set(0x0007, 0x100 | 0x5A);
    bench.run_ns(200);
    bench.expect(bench.card().led == 0x5A, "Host bridge, Global registers", "LEDs show 0x%02x, register 0x5A",
                 bench.card().led);
    bench.set(0x0007, 0);
    bench.run_ns(200);
    bench.expect((bench.card().led & 0xF7) == 0xF7, "Host bridge, Global registers",
                 "status display 0x%02x with every domain up", bench.card().led);

    // PHY resets and interrupts
    bench.set(top::kRegPhyReset, 0x25);
    bench.run_ns(200);
    bench.expect(bench.card().feed_phy_reset_n == 0xA && bench.card().out_phy_reset_n == 0x1,
                 "Card top level", "PHY resets %x %x for phy_reset 0x25", bench.card().feed_phy_reset_n,
                 bench.card().out_phy_reset_n);
    bench.set(top::kRegPhyReset, 0);
    bench.card().feed_phy_int_n = 0xB;
    bench.card().out_phy_int_n = 0x1;
    bench.run_ns(500);
    bench.expect((bench.get(0x0009) & 0x3f) == 0x24, "Host bridge, Global registers", "phy_int reads 0x%02x",
                 bench.get(0x0009) & 0x3f);
    bench.card().feed_phy_int_n = 0xF;
    bench.card().out_phy_int_n = 0x3;

    // time base against the testbench's own count
    int64_t before = bench.time_base();
    status = bench.read(0x0102, &data);
    int64_t after = bench.time_base();
    uint32_t high = bench.get(0x0103);
    bench.expect(status == top::kDone && int64_t(data) > before && int64_t(data) < after && high == 0, "Time base",
                 "now_low %u outside %lld to %lld", data, (long long)before, (long long)after);
    before = bench.time_base();
    bench.set(top::kRegSnapshot, 1);
    after = bench.time_base();
    uint32_t held = bench.get(0x0100);
    bench.expect(int64_t(held) > before && int64_t(held) < after && bench.get(0x0101) == 0, "Time base",
                 "time_low %u outside the snapshot write, %lld to %lld", held, (long long)before, (long long)after);

    // MDIO write and read back on both buses
    for (unsigned bus = 0; bus < 2; ++bus) {
        unsigned phy = bus == 0 ? 3 : 17;
        unsigned reg = 9;
        mdio_frame(bench, bus, 1u << 26 | phy << 21 | reg << 16 | 0xBEEF);
        bench.expect(bench.mdio(int(bus)).value(phy, reg) == 0xBEEF, "Host bridge, MDIO masters",
                     "bus %u: PHY holds 0x%04x after a write of 0xBEEF", bus, bench.mdio(int(bus)).value(phy, reg));
        uint32_t read = mdio_frame(bench, bus, 2u << 26 | phy << 21 | 4u << 16);
        bench.expect((read & 0xffff) == bench.mdio(int(bus)).value(phy, 4), "Host bridge, MDIO masters",
                     "bus %u: read 0x%04x, the PHY holds 0x%04x", bus, read & 0xffff, bench.mdio(int(bus)).value(phy, 4));
        bench.expect(bench.mdio(int(bus)).frames == 2 && bench.mdio(int(bus)).errors.empty(), "Host bridge, MDIO masters",
                     "bus %u: %llu frames, %s", bus, (unsigned long long)bench.mdio(int(bus)).frames,
                     bench.mdio(int(bus)).errors.empty() ? "no error" : bench.mdio(int(bus)).errors.front().c_str());
    }
    bench.run_ns(traffic_ns(options, 20000, 200000));
    finish(bench);
}

// Check one IGMP frame on a feed port's transmit pins.
void check_igmp(Bench& bench, unsigned port, const top::OutputBurst& burst, bool leave, uint64_t station_mac,
                uint32_t station_ip) {
    const std::vector<uint8_t>& bytes = burst.bytes;
    if (!bench.expect(bytes.size() == 8 + 64, "Feed port operation, IGMP sender", "port %u: IGMP burst of %zu bytes",
                      port, bytes.size()))
        return;
    const uint8_t* frame = bytes.data() + 8;
    bench.expect(bytes[7] == 0xD5 && bytes[0] == 0x55, "Feed port operation, IGMP sender", "preamble or SFD");
    uint32_t fcs = top::crc32(frame, 60);
    uint32_t sent = uint32_t(frame[60]) | uint32_t(frame[61]) << 8 | uint32_t(frame[62]) << 16 |
                    uint32_t(frame[63]) << 24;
    bench.expect(fcs == sent, "Feed port operation, IGMP sender", "port %u: IGMP FCS", port);

    uint32_t group = bench.feed_group(port);
    uint32_t destination = leave ? 0xE0000002u : group;
    top::Mac mac = leave ? top::make_mac(0x01005E000002ull) : top::group_mac(group);
    top::Mac station = top::make_mac(station_mac);
    bool macs = true;
    for (int i = 0; i < 6; ++i) macs &= frame[i] == mac.bytes[i] && frame[6 + i] == station.bytes[i];
    bench.expect(macs && top::get16(frame + 12) == 0x0800, "Feed port operation, IGMP sender", "port %u: MAC header",
                 port);
    const uint8_t* ip = frame + 14;
    bench.expect(ip[0] == 0x46 && ip[1] == 0xC0 && top::get16(ip + 2) == 32 && ip[8] == 1 && ip[9] == 2 &&
                     top::ip_checksum(ip, 24) == 0 && top::get32(ip + 12) == station_ip &&
                     top::get32(ip + 16) == destination && top::get32(ip + 20) == 0x94040000,
                 "Feed port operation, IGMP sender", "port %u: IPv4 header", port);
    const uint8_t* igmp = frame + 38;
    bench.expect(igmp[0] == (leave ? 0x17 : 0x16) && igmp[1] == 0 && top::ip_checksum(igmp, 8) == 0 &&
                     top::get32(igmp + 4) == group,
                 "Feed port operation, IGMP sender", "port %u: IGMP message type 0x%02x", port, igmp[0]);
}

void igmp(Bench& bench, const Options& options) {
    start_card(bench, options);
    run_traffic(bench, 0, 3000, 8);
    bench.run_ns(10000);
    unsigned port = 0;
    uint64_t station_mac = 0x02AABBCC0000ull + port;
    uint32_t station_ip = 0x0A0000C8u + port;

    // reports from the enable and from the command, then a leave
    bench.expect(bench.feed_bursts(port).size() == 1, "Feed port operation, IGMP sender",
                 "port %u sent %zu frames after ENABLE was set", port, bench.feed_bursts(port).size());
    bench.set(uint16_t(0x1800 + 0x40 * port), uint32_t(station_mac >> 32));
    bench.set(uint16_t(0x1801 + 0x40 * port), uint32_t(station_mac));
    bench.set(uint16_t(0x1802 + 0x40 * port), station_ip);
    bench.feed_bursts(port).clear();
    bench.set(uint16_t(0x1804 + 0x40 * port), 1);
    bench.run_ns(3000);
    bench.set(uint16_t(0x1804 + 0x40 * port), 2);
    bench.run_ns(3000);
    std::vector<top::OutputBurst> bursts = bench.feed_bursts(port);
    if (bench.expect(bursts.size() == 2, "Feed port operation, IGMP sender",
                     "port %u sent %zu frames for a report and a leave command", port, bursts.size())) {
        check_igmp(bench, port, bursts[0], false, station_mac, station_ip);
        check_igmp(bench, port, bursts[1], true, station_mac, station_ip);
    }

    // a general query is answered 10 us later
    bench.set_counts_exact(port, false);
    bench.set(top::kRegSnapshot, 1);
    uint32_t queries = bench.get(top::feed_register(port, 0x18));
    bench.feed_bursts(port).clear();
    bench.queue_query(port);
    bench.run_until([&] { return bench.last_query_ps(port) > 0; }, 40000);
    double query_end = bench.last_query_ps(port) / 1000;
    bench.run_ns(15000);
    bursts = bench.feed_bursts(port);
    if (bench.expect(bursts.size() == 1, "Feed port operation, IGMP sender", "port %u sent %zu frames after a query",
                     port, bursts.size())) {
        double delay = bursts[0].start_ps / 1000 - query_end;
        bench.note("report %.2f us after the query", delay / 1000);
        bench.expect(delay >= 10000 && delay <= 11000, "Feed port operation, IGMP sender",
                     "report %.2f us after the query", delay / 1000);
        check_igmp(bench, port, bursts[0], false, station_mac, station_ip);
    }
    bench.set(top::kRegSnapshot, 1);
    bench.expect(bench.get(top::feed_register(port, 0x18)) == queries + 1, "Feed port, Registers",
                 "QUERIES did not count the query");
    std::vector<uint32_t> sent;
    bench.block_read(uint16_t(0x1810 + 0x40 * port), 2, &sent);
    bench.expect(sent.size() == 2 && sent[0] == 3 && sent[1] == 1, "Feed port operation, IGMP sender",
                 "REPORTS_SENT %u and LEAVES_SENT %u, three reports and a leave seen", sent.empty() ? 0 : sent[0],
                 sent.size() < 2 ? 0 : sent[1]);

    // periodic reports in the full form
    if (options.full) {
        bench.feed_bursts(port).clear();
        bench.set(uint16_t(0x1803 + 0x40 * port), 1);
        bench.run_ns(2100000);
        bench.expect(bench.feed_bursts(port).size() == 2, "Feed port operation, IGMP sender",
                     "%zu reports in 2.1 ms at one per ms", bench.feed_bursts(port).size());
    }
    finish(bench);
}

// ---- gaps, late writes, engine errors and publication order

// Turn every fault of a channel's lines off.
void no_faults(Bench& bench, unsigned channel) {
    Traffic& traffic = bench.traffic(channel);
    for (int line = 0; line < 2; ++line) {
        traffic.loss[line] = 0;
        traffic.bad_fcs[line] = 0;
        traffic.rx_error[line] = 0;
        traffic.duplicate[line] = 0;
        traffic.runt[line] = 0;
        traffic.foreign[line] = 0;
    }
}

// Every subscribed instrument of the channel shows a good record on both ports.
void expect_good_on_both(Bench& bench, unsigned channel, const char* rule) {
    for (unsigned port = 0; port < 2; ++port) {
        for (const top::FeedInstrument& instrument : bench.publisher(channel).instruments()) {
            unsigned index = (channel * 2 + instrument.engine) * 128 + instrument.slot;
            if (instrument.frozen || !bench.subscribed(port, index)) continue;
            const top::PublicationRecord* record = bench.last_record(port, channel, instrument.id);
            if (!bench.expect(record != nullptr, rule, "port %u never published instrument %u", port, instrument.id))
                continue;
            bench.expect(!(record->flags & 1), rule, "port %u: instrument %u still stale after the snapshot cycle", port,
                         instrument.id);
        }
    }
}

// Line A keeps link but its source stops, and line B loses a packet, so that
// line B's next packet waits ahead of expect while line A is up and silent.
void gap_silent_line(Bench& bench, const Options& options) {
    start_card(bench, options);
    run_traffic(bench, 0, 2500, 8);
    run_traffic(bench, 1, 3000, 8);
    bench.expect(wait_rebuilt(bench, 0, 4000000), "Snapshot cycle", "snapshot cycles did not complete");

    // send one 1-message packet every 20 us on channel 0, only heartbeats on channel 1
    pause_traffic(bench, 0);
    pause_traffic(bench, 1);
    no_faults(bench, 0);
    bench.publisher(0).settings().snapshot_share = 0;
    bench.run_ns(40000);
    bench.traffic(0).mode = Traffic::kSilent;
    const double period_ns = 20000;
    auto send_one = [&] {
        bench.publish(0, 1);
        bench.run_ns(period_ns);
    };
    for (int i = 0; i < 4; ++i) send_one();

    uint32_t timeout_cycles = bench.get(top::arbiter_register(0, 0)) & 0xffff;
    double timer_ns = timeout_cycles * 2 * bench.clock(top::kBook).half_period() / 1000;

    // The model still waits for a silent line that is up, so it is told that
    // line A went down. Its gap then comes at once instead of after the
    // timer, with the same engine messages in the same order.
    bench.note("line A falls silent with link up, line B loses the next packet");
    bench.set_line_silent(0, true);
    bench.reference().link(uint64_t(bench.now_ns()), 0, 0, false);
    bench.traffic(0).burst[1] = 1;
    send_one();

    uint64_t ahead_seq = bench.publisher(0).next_seq();
    double first_stale_ps[2] = {0, 0};
    std::map<uint16_t, bool> first_after[2];
    double watch_from_ps = 1e30;
    bench.on_record = [&](const top::ReceivedRecord& received) {
        if (received.record.channel != 0 || received.address_ps < watch_from_ps) return;
        bool stale = received.record.flags & 1;
        unsigned port = received.port;
        if (stale && first_stale_ps[port] == 0) first_stale_ps[port] = received.address_ps;
        if (!first_after[port].count(received.record.instr)) first_after[port][received.record.instr] = stale;
    };
    bench.publish(0, 1);
    bool delivered = bench.run_until([&] { return bench.first_delivery(0, ahead_seq) != nullptr; }, 10000);
    bench.expect(delivered, "Line arbitration, Gaps", "packet %llu never reached line B", (unsigned long long)ahead_seq);
    const top::Delivery* delivery = bench.first_delivery(0, ahead_seq);
    double last_bit_ps = delivered ? delivery->rise_ps + bench.clock(top::kRx + 1).half_period() / 2 : bench.now_ns() * 1000;
    watch_from_ps = last_bit_ps;
    bench.note("packet %llu ahead of expect on line B, timer %u cycles (%.2f us)", (unsigned long long)ahead_seq,
               timeout_cycles, timer_ns / 1000);

    // keep the 20 us pace until both ports show the gap, up to past the line timeout
    auto both_seen = [&] { return first_stale_ps[0] > 0 && first_stale_ps[1] > 0; };
    double next_send_ns = bench.now_ns() + period_ns;
    while (!both_seen() && bench.now_ns() * 1000 < last_bit_ps + 1200e6) {
        bench.run_until([&] { return both_seen() || bench.now_ns() >= next_send_ns; }, period_ns + 1);
        if (bench.now_ns() >= next_send_ns) {
            bench.publish(0, 1);
            next_send_ns += period_ns;
        }
    }
    bench.run_ns(30000);

    // The wait starts after the commit, which follows the last FCS bit, so the
    // timer alone takes gap_timeout from that bit. The gap then takes the path
    // of a feed message from the arbiter to TXD with the output idle, which
    // the latency limit bounds at 1 us from the last FCS bit.
    for (unsigned port = 0; port < 2; ++port) {
        if (!bench.expect(first_stale_ps[port] > 0, "Line arbitration, Gaps",
                          "port %u published no stale record of channel 0 within 1.2 ms", port))
            continue;
        double delay_ns = (first_stale_ps[port] - last_bit_ps) / 1000;
        bench.note("port %u: first stale record %.2f us after the held packet's last FCS bit", port, delay_ns / 1000);
        bench.expect(delay_ns >= timer_ns, "Line arbitration, Gaps",
                     "port %u: stale record %.2f us after the held packet, before the %.2f us timer", port,
                     delay_ns / 1000, timer_ns / 1000);
        bench.expect(delay_ns <= timer_ns + 1000, "Line arbitration, Gaps",
                     "port %u: stale record %.2f us after the held packet, limit %.2f us", port, delay_ns / 1000,
                     (timer_ns + 1000) / 1000);
        for (const top::FeedInstrument& instrument : bench.publisher(0).instruments()) {
            unsigned index = instrument.engine * 128 + instrument.slot;
            if (!bench.subscribed(port, index)) continue;
            auto found = first_after[port].find(instrument.id);
            if (bench.expect(found != first_after[port].end(), "Line arbitration, Gaps",
                             "port %u did not publish instrument %u after the gap", port, instrument.id))
                bench.expect(found->second, "Line arbitration, Gaps",
                             "port %u: first record of instrument %u after the gap is not stale", port, instrument.id);
        }
    }
    bench.on_record = nullptr;

    // line A resumes, and the snapshot cycle rebuilds the channel
    bench.note("line A sends again, snapshot cycle on");
    bench.set_line_silent(0, false);
    bench.reference().link(uint64_t(bench.now_ns()), 0, 0, true);
    bench.publisher(0).settings().snapshot_share = 0.3;
    run_traffic(bench, 0, 2500, 8);
    run_traffic(bench, 1, 3000, 8);
    bench.expect(wait_cycles(bench, 0, 2, 4000000), "Snapshot cycle", "snapshot cycles did not complete");
    bench.run_ns(40000);
    expect_good_on_both(bench, 0, "Snapshot cycle");
    finish(bench);
}

// Line B lags line A by 25 us while line A loses packets, so every lost
// packet waits for line B. No gap, no stale record and no lost update.
void skew_lost_packet(Bench& bench, const Options& options) {
    start_card(bench, options);
    run_traffic(bench, 0, 2500, 8);
    run_traffic(bench, 1, 3000, 8);
    bench.expect(wait_rebuilt(bench, 0, 4000000), "Snapshot cycle", "snapshot cycles did not complete");
    bench.run_ns(40000);
    expect_good_on_both(bench, 0, "Snapshot cycle");

    std::vector<uint32_t> before = bench.arbiter_counters(0);
    unsigned stale_records = 0;
    bench.on_record = [&](const top::ReceivedRecord& received) {
        if (received.record.channel == 0 && (received.record.flags & 1)) {
            if (stale_records++ == 0)
                bench.note("port %u stale record %s", received.port, top::record_text(received.record).c_str());
        }
    };

    // random traffic, losses on line A only
    bench.note("line B 25 us behind, line A loses packets");
    Traffic& traffic = bench.traffic(0);
    no_faults(bench, 0);
    traffic.skew_ns[1] = 25000;
    traffic.loss[0] = 0.08;
    traffic.bad_fcs[0] = 0.03;
    traffic.stall = 0;
    uint64_t lost_before = bench.lost(0);
    bench.run_ns(traffic_ns(options, 200000, 1500000));

    // line rate, with a lost frame on line A now and then
    bench.note("line rate, line A loses three frames");
    pause_traffic(bench, 0);
    traffic.mode = Traffic::kSilent;
    traffic.resplit = false;
    traffic.loss[0] = traffic.bad_fcs[0] = 0;
    bench.run_ns(30000);
    bench.clear_max_level();
    unsigned frames = options.full ? 120 : 30;
    for (unsigned frame = 0; frame < frames; ++frame) {
        if (frame % 10 == 5) traffic.burst[0] = 1;
        bench.publish(0, 91);
        bench.run_ns(12400);
    }
    bench.run_ns(60000);
    uint64_t lost = bench.lost(0) - lost_before;
    unsigned peak_a = bench.max_level(0);
    bench.note("line A lost %llu packets, line A FIFO peak %u words", (unsigned long long)lost, peak_a);
    bench.expect(Bench::kProbes, "Line arbitration, Largest skew", "no rx_level probe in this build");
    bench.expect(peak_a <= 3 * 93, "Line arbitration, Largest skew", "line A FIFO reached %u words", peak_a);
    bench.expect(lost >= 3, "Line arbitration, Largest skew", "line A lost only %llu packets", (unsigned long long)lost);

    std::vector<uint32_t> after = bench.arbiter_counters(0);
    bench.expect(after[top::kGaps - 0x10] == before[top::kGaps - 0x10], "Line arbitration, Largest skew",
                 "%u gaps with line B 25 us behind", after[top::kGaps - 0x10] - before[top::kGaps - 0x10]);
    bench.expect(stale_records == 0, "Line arbitration, Largest skew", "%u stale records of channel 0", stale_records);
    bench.on_record = nullptr;
    traffic.resplit = true;
    run_traffic(bench, 0, 2500, 8);
    no_faults(bench, 0);
    traffic.skew_ns[1] = 25000;
    finish(bench);
}

// A write to a stopped receive domain times out and is applied when RXC
// returns. The bridge counts it in late_writes and names it in late_address.
void late_write(Bench& bench, const Options& options) {
    start_card(bench, options);
    run_traffic(bench, 0, 2500, 8);
    run_traffic(bench, 1, 3000, 8);
    bench.run_ns(30000);

    uint32_t late_before = 0, address = 0;
    uint8_t status = bench.read(top::kRegLateWrites, &late_before);
    bench.expect(status == top::kDone, "Host bridge, Global registers", "late_writes read ended with status 0x%02x",
                 status);
    status = bench.read(top::kRegLateAddress, &address);
    bench.expect(status == top::kDone, "Host bridge, Global registers", "late_address read ended with status 0x%02x",
                 status);

    // stop line B, whose frames the card filters for a while, so the model does not see them
    quiet_faults(bench, 0);
    bench.set_counts_exact(1, false);
    bench.set_model_blind(1, true);
    bench.note("stopping rx_clk1");
    bench.driver(1).cut();
    bench.driver(1).drop_queue();
    bench.clock(top::kRx + 1).stop();
    bench.run_ns(2000);

    uint16_t udp_port = top::feed_register(1, 2);
    uint32_t original = bench.feed_udp_port(1);
    uint32_t first = original + 100, second = original + 200;
    double start = bench.now_ns();
    status = bench.write(udp_port, first);
    double took = bench.now_ns() - start;
    bench.expect(status == top::kTimeout && took >= 10000, "Host bridge, Register crossings",
                 "write to a stopped domain: status 0x%02x after %.2f us", status, took / 1000);
    start = bench.now_ns();
    status = bench.write(udp_port, second);
    took = bench.now_ns() - start;
    bench.expect(status == top::kTimeout && took < 5000, "Host bridge, Register crossings",
                 "second write to the busy domain: status 0x%02x after %.2f us", status, took / 1000);
    bench.run_ns(20000);

    bench.note("restarting rx_clk1");
    bench.clock(top::kRx + 1).start(bench.now_ns() * 1000);
    uint32_t value = 0;
    bool answered =
        bench.run_until_registers([&] { return bench.read(udp_port, &value) == top::kDone; }, 100000);
    bench.expect(answered, "Clocks and resets", "port 1 does not answer after its clock returned");
    bench.expect((value & 0xffff) == first, "Host bridge, Where requests meet",
                 "UDP_PORT reads %u after the clock returned, the timed-out write was %u and the refused one %u",
                 value & 0xffff, first, second);

    uint32_t late = 0;
    status = bench.read(top::kRegLateWrites, &late);
    bench.expect(status == top::kDone && late == late_before + 1, "Host bridge, Global registers",
                 "late_writes went from %u to %u (status 0x%02x) after one late write", late_before, late, status);
    status = bench.read(top::kRegLateAddress, &address);
    bench.expect(status == top::kDone && address == (0x80000000u | udp_port), "Host bridge, Global registers",
                 "late_address reads 0x%08x (status 0x%02x), expected 0x%08x", address, status, 0x80000000u | udp_port);
    status = bench.read(top::kRegLateAddress, &address);
    bench.expect(status == top::kDone && address == udp_port, "Host bridge, Global registers",
                 "second read of late_address gives 0x%08x (status 0x%02x), expected 0x%08x", address, status,
                 unsigned(udp_port));

    // a read that times out and is answered late is not counted
    bench.note("stopping rx_clk1 for a read");
    bench.driver(1).cut();
    bench.driver(1).drop_queue();
    bench.clock(top::kRx + 1).stop();
    bench.run_ns(2000);
    status = bench.read(top::feed_register(1, 0x10), &value);
    bench.expect(status == top::kTimeout, "Host bridge, Register crossings", "read of a stopped domain: status 0x%02x",
                 status);
    bench.clock(top::kRx + 1).start(bench.now_ns() * 1000);
    answered = bench.run_until_registers([&] { return bench.read(udp_port, &value) == top::kDone; }, 100000);
    bench.expect(answered, "Clocks and resets", "port 1 does not answer after its clock returned");
    status = bench.read(top::kRegLateWrites, &late);
    bench.expect(status == top::kDone && late == late_before + 1, "Host bridge, Global registers",
                 "late_writes is %u after a late read, %u before it", late, late_before + 1);
    status = bench.read(top::kRegLateAddress, &address);
    bench.expect(status == top::kDone && address == udp_port, "Host bridge, Global registers",
                 "late_address reads 0x%08x after a late read", address);

    // put the port back
    bench.set(udp_port, original);
    bench.run_ns(10000);
    bench.set_model_blind(1, false);
    restore_faults(bench, 0);
    bench.run_ns(traffic_ns(options, 100000, 1000000));
    finish(bench);
}

// Instrument records of one engine slot seen after a time
struct Watch {
    unsigned channel = 0;
    uint16_t id = 0;
    double from_ps = 1e30;
    unsigned stale[2] = {0, 0};
    unsigned good[2] = {0, 0};

    void record(const top::ReceivedRecord& received) {
        if (received.record.channel != channel || received.record.instr != id || received.address_ps < from_ps) return;
        if (received.record.flags & 1) stale[received.port]++;
        else good[received.port]++;
    }

    void start(double now_ps) {
        from_ps = now_ps;
        stale[0] = stale[1] = good[0] = good[1] = 0;
    }

    // Wait for a stale record on both ports. A port busy with other records
    // can take several frames to reach it.
    void wait_stale(Bench& bench, double timeout_ns) {
        bench.run_until([&] { return stale[0] > 0 && stale[1] > 0; }, timeout_ns);
    }
};

// Engine counters after a snapshot, or an empty list
std::vector<uint32_t> engine_counters(Bench& bench, unsigned engine) {
    bench.set(top::kRegSnapshot, 1);
    std::vector<uint32_t> words;
    uint8_t status = bench.block_read(top::engine_register(engine, 0), 8, &words);
    bench.expect(status == top::kDone && words.size() == 8, "Engine counter registers", "counter read status 0x%02x",
                 status);
    words.resize(8);
    return words;
}

// Send level sets in packets of at most 91 messages.
void send_levels(Bench& bench, unsigned channel, const std::vector<top::LevelSet>& sets) {
    for (size_t first = 0; first < sets.size(); first += lob::kFeedMaxMessages) {
        size_t last = std::min(sets.size(), first + lob::kFeedMaxMessages);
        std::vector<top::LevelSet> part(sets.begin() + long(first), sets.begin() + long(last));
        bench.send_packet(channel, bench.publisher(channel).level_sets(part));
        bench.run_ns(2000);
    }
}

// A level set outside the window marks the instrument stale until the snapshot
// cycle rebuilds it. The window's own edges are taken.
void out_of_window(Bench& bench, const Options& options) {
    start_card(bench, options);
    run_traffic(bench, 0, 2500, 8);
    run_traffic(bench, 1, 3000, 8);
    bench.expect(wait_rebuilt(bench, 1, 4000000), "Snapshot cycle", "snapshot cycles did not complete");

    // the instrument with the negative base, quiet and without snapshot blocks
    top::FeedInstrument* target = &bench.publisher(1).instruments()[3];
    unsigned engine = 2 + target->engine;
    int32_t base = target->base;
    target->incremental = false;
    bench.publisher(1).settings().snapshot_share = 0;
    if (bench.publisher(1).in_block()) bench.send_packet(1, bench.publisher(1).flush_block());
    quiet_faults(bench, 1);
    bench.run_ns(20000);
    Watch watch;
    watch.channel = 1;
    watch.id = target->id;
    bench.on_record = [&](const top::ReceivedRecord& received) { watch.record(received); };
    std::vector<uint32_t> counters = engine_counters(bench, engine);
    uint32_t model_before = bench.reference().engine(engine).counters().out_of_window;

    // the first and last tick of the window
    bench.note("instrument %u, base %d: bid at tick 511, ask at tick 0", target->id, base);
    send_levels(bench, 1, {{target->id, 0, base + 511, 4321}, {target->id, 1, base, 8765}});
    auto shows_edges = [&](unsigned port) {
        const top::PublicationRecord* record = bench.last_record(port, 1, target->id);
        return record && !(record->flags & 1) && record->bid_price[0] == base + 511 && record->bid_qty[0] == 4321 &&
               record->ask_price[0] == base && record->ask_qty[0] == 8765;
    };
    bench.run_until([&] { return shows_edges(0) && shows_edges(1); }, 100000);
    for (unsigned port = 0; port < 2; ++port) {
        const top::PublicationRecord* record = bench.last_record(port, 1, target->id);
        bench.expect(shows_edges(port), "Book engine, Messages", "port %u does not show the window's edge levels: %s",
                     port, record ? top::record_text(*record).c_str() : "no record");
    }

    // one tick beyond each edge
    bench.note("bid at tick 512, ask at tick -1");
    watch.start(bench.now_ns() * 1000);
    send_levels(bench, 1, {{target->id, 0, base + 512, 1111}, {target->id, 1, base - 1, 2222}});
    watch.wait_stale(bench, 100000);
    bench.run_ns(20000);
    std::vector<uint32_t> after = engine_counters(bench, engine);
    uint32_t model_count = bench.reference().engine(engine).counters().out_of_window - model_before;
    bench.expect(model_count == 2, "Book engine, Messages", "the model counted %u prices outside the window, 2 sent",
                 model_count);
    bench.expect(after[1] - counters[1] == 2, "Engine counter registers",
                 "out_of_window rose by %u for two prices outside the window", after[1] - counters[1]);
    for (unsigned port = 0; port < 2; ++port)
        bench.expect(watch.stale[port] > 0, "Book engine, Messages",
                     "port %u published no stale record of instrument %u", port, target->id);

    // a change inside the window is published, still stale
    unsigned stale_before[2] = {watch.stale[0], watch.stale[1]};
    send_levels(bench, 1, {{target->id, 0, base + 511, 4444}});
    bench.run_until([&] { return watch.stale[0] > stale_before[0] && watch.stale[1] > stale_before[1]; }, 100000);
    for (unsigned port = 0; port < 2; ++port)
        bench.expect(watch.stale[port] > stale_before[port], "Book engine, Messages",
                     "port %u did not publish the change of instrument %u as stale", port, target->id);

    // the publisher removes both levels, which are outside the window too
    send_levels(bench, 1, {{target->id, 0, base + 512, 0}, {target->id, 1, base - 1, 0}});
    bench.run_ns(20000);
    after = engine_counters(bench, engine);
    bench.expect(after[1] - counters[1] == 4, "Engine counter registers",
                 "out_of_window rose by %u for four level sets outside the window", after[1] - counters[1]);
    bench.expect(bench.reference().engine(engine).counters().out_of_window - model_before == 4, "Book engine, Messages",
                 "the model counted %u prices outside the window, 4 sent",
                 bench.reference().engine(engine).counters().out_of_window - model_before);
    for (unsigned port = 0; port < 2; ++port)
        bench.expect(watch.good[port] == 0, "Book engine, Messages",
                     "port %u published instrument %u as good %u times before the rebuild", port, target->id,
                     watch.good[port]);

    // the next snapshot cycle rebuilds it with the edge levels
    bench.note("snapshot cycle on");
    bench.publisher(1).settings().snapshot_share = 0.3;
    bench.expect(wait_cycles(bench, 1, 2, 4000000), "Snapshot cycle", "snapshot cycles did not complete");
    bench.run_ns(40000);
    for (unsigned port = 0; port < 2; ++port) {
        const top::PublicationRecord* record = bench.last_record(port, 1, target->id);
        bool rebuilt = record && !(record->flags & 1) && record->bid_price[0] == base + 511 &&
                       record->ask_price[0] == base;
        bench.expect(rebuilt, "Snapshot cycle", "port %u: instrument %u not rebuilt with its levels: %s", port,
                     target->id, record ? top::record_text(*record).c_str() : "no record");
        bench.expect(watch.good[port] > 0, "Snapshot cycle", "port %u published no good record after the rebuild",
                     port);
    }
    expect_good_on_both(bench, 1, "Snapshot cycle");
    bench.on_record = nullptr;
    target->incremental = true;
    restore_faults(bench, 1);
    finish(bench);
}

// Ticks chosen with the model fill every candidate of one level and the
// stash, so that its insert fails. The instrument stays stale until the
// snapshot cycle rebuilds it, once the publisher has removed the fillers.
void insert_failure(Bench& bench, const Options& options) {
    unsigned per_engine = options.full ? 8 : 3;
    bench.add_instruments(per_engine);
    for (unsigned channel = 0; channel < 2; ++channel) bench.publisher(channel).settings().depth = options.full ? 8 : 4;

    // empty filler instruments on engine 0, sent only by this case
    const std::vector<unsigned> filler_slots = {110, 111, 112, 113};
    for (size_t i = 0; i < filler_slots.size(); ++i) {
        bench.publisher(0).add(uint16_t(3000 + i), 0, filler_slots[i], int32_t(300000 + 1000 * i));
        bench.publisher(0).instruments().back().incremental = false;
    }
    bench.note("powering up");
    bench.power_up();
    bench.configure();
    run_traffic(bench, 0, 2500, 8);
    run_traffic(bench, 1, 3000, 8);
    bench.expect(wait_rebuilt(bench, 0, 4000000), "Snapshot cycle", "snapshot cycles did not complete");

    // nothing else reaches engine 0 from here on
    top::Publisher& publisher = bench.publisher(0);
    for (top::FeedInstrument& instrument : publisher.instruments())
        if (instrument.engine == 0) instrument.incremental = false;
    publisher.settings().snapshot_share = 0;
    if (publisher.in_block()) bench.send_packet(0, publisher.flush_block());
    quiet_faults(bench, 0);
    bench.run_ns(40000);
    bench.check_pending(true);

    // plan against the model as it stands
    top::FeedInstrument* target = &publisher.instruments()[0];
    const auto& bids = target->levels[0];
    unsigned tick = bids.empty() ? 300 : unsigned(bids.rbegin()->first - target->base + 1);
    lob::CollisionPlanner planner(bench.reference().engine(0), 0, filler_slots);
    std::vector<lob::PlannedLevel> plan;
    bool planned = planner.plan(target->slot, tick, &plan);
    if (!bench.expect(planned, "Book engine, Level tables", "no colliding ticks found for slot %u tick %u",
                      target->slot, tick))
        return;
    bench.note("%zu level sets on engine 0 bids end with slot %u tick %u", plan.size(), target->slot, tick);

    std::vector<top::LevelSet> sets;
    std::map<unsigned, top::FeedInstrument*> by_slot;
    for (top::FeedInstrument& instrument : publisher.instruments())
        if (instrument.engine == 0) by_slot[instrument.slot] = &instrument;
    for (size_t i = 0; i < plan.size(); ++i) {
        top::FeedInstrument* instrument = by_slot[plan[i].slot];
        sets.push_back({instrument->id, 0, instrument->base + int32_t(plan[i].tick), uint32_t(1000 + 7 * i)});
    }
    int32_t failing_price = target->base + int32_t(tick);

    Watch watch;
    watch.id = target->id;
    bench.on_record = [&](const top::ReceivedRecord& received) { watch.record(received); };
    std::vector<uint32_t> counters = engine_counters(bench, 0);
    lob::EngineCounters model_before = bench.reference().engine(0).counters();
    watch.start(bench.now_ns() * 1000);
    send_levels(bench, 0, sets);
    watch.wait_stale(bench, 100000);
    bench.run_ns(20000);
    bench.check_pending(true);

    // the model and the card both fail the last insert, once
    const lob::EngineCounters& model = bench.reference().engine(0).counters();
    bench.expect(model.insert_fail - model_before.insert_fail == 1, "Book engine, Level tables",
                 "the model counted %u insert failures for the chosen ticks", model.insert_fail - model_before.insert_fail);
    bench.expect(bench.reference().engine(0).stale(target->slot), "Book engine, Messages",
                 "the model does not hold slot %u stale", target->slot);
    std::vector<uint32_t> after = engine_counters(bench, 0);
    bench.note("engine 0: insert_fail %u -> %u, displacements %u -> %u, stash_peak %u", counters[2], after[2],
               counters[4], after[4], after[5]);
    bench.expect(after[2] - counters[2] == 1, "Engine counter registers", "insert_fail rose by %u, expected 1",
                 after[2] - counters[2]);
    bench.expect(after[4] - counters[4] == model.displacements - model_before.displacements, "Engine counter registers",
                 "displacements rose by %u, the model by %u", after[4] - counters[4],
                 model.displacements - model_before.displacements);
    bench.expect(after[5] == model.stash_peak, "Engine counter registers", "stash_peak %u, the model %u", after[5],
                 model.stash_peak);
    for (unsigned port = 0; port < 2; ++port)
        bench.expect(watch.stale[port] > 0, "Book engine, Messages", "port %u published no stale record of instrument %u",
                     port, target->id);

    // a change on the other side is published, still stale
    unsigned stale_before[2] = {watch.stale[0], watch.stale[1]};
    send_levels(bench, 0, {{target->id, 1, target->base + 450, 777}});
    bench.run_until([&] { return watch.stale[0] > stale_before[0] && watch.stale[1] > stale_before[1]; }, 100000);
    for (unsigned port = 0; port < 2; ++port) {
        bench.expect(watch.stale[port] > stale_before[port], "Book engine, Messages",
                     "port %u did not publish the change of instrument %u as stale", port, target->id);
        bench.expect(watch.good[port] == 0, "Book engine, Messages",
                     "port %u published instrument %u as good %u times without the failed level", port, target->id,
                     watch.good[port]);
    }

    // remove the fillers, then let the snapshot cycle rebuild the instrument
    bench.note("publisher removes the filler levels, snapshot cycle on");
    std::vector<top::LevelSet> removals;
    for (const top::LevelSet& set : sets)
        if (set.id != target->id) removals.push_back({set.id, 0, set.price, 0});
    send_levels(bench, 0, removals);
    bench.run_ns(20000);
    for (unsigned port = 0; port < 2; ++port)
        bench.expect(watch.good[port] == 0, "Book engine, Messages",
                     "port %u published instrument %u as good before the rebuild", port, target->id);
    publisher.settings().snapshot_share = 0.3;
    bench.expect(wait_cycles(bench, 0, 2, 4000000), "Snapshot cycle", "snapshot cycles did not complete");
    bench.run_ns(40000);
    for (unsigned port = 0; port < 2; ++port) {
        const top::PublicationRecord* record = bench.last_record(port, 0, target->id);
        bool rebuilt = record && !(record->flags & 1) && record->bid_price[0] == failing_price;
        bench.expect(rebuilt, "Snapshot cycle", "port %u: instrument %u not rebuilt with bid %d: %s", port, target->id,
                     failing_price, record ? top::record_text(*record).c_str() : "no record");
    }
    expect_good_on_both(bench, 0, "Snapshot cycle");
    bench.expect(bench.reference().engine(0).counters().insert_fail == model.insert_fail, "Snapshot cycle",
                 "the rebuild failed an insert in the model");
    bench.on_record = nullptr;
    for (top::FeedInstrument& instrument : publisher.instruments())
        if (instrument.engine == 0 && instrument.id < 3000) instrument.incremental = true;
    restore_faults(bench, 0);
    finish(bench);
}

// ---- window bases

// Window bases as the host last wrote them and the card accepted them
struct BaseImage {
    uint32_t value[4][128] = {};

    void clear() {
        for (auto& engine : value)
            for (uint32_t& word : engine) word = 0;
    }

    void add_instruments(Bench& bench) {
        for (unsigned channel = 0; channel < 2; ++channel)
            for (const top::FeedInstrument& instrument : bench.publisher(channel).instruments())
                value[channel * 2 + instrument.engine][instrument.slot] = uint32_t(instrument.base);
    }
};

// Read every window base and compare it with the image.
void compare_bases(Bench& bench, const BaseImage& image, const char* when) {
    const char* rule = "Line arbiter, Instrument map and window bases";
    unsigned wrong = 0;
    for (unsigned engine = 0; engine < 4; ++engine) {
        std::vector<uint32_t> words;
        uint8_t status = bench.block_read(top::base_register(engine, 0), 128, &words);
        if (!bench.expect(status == top::kDone && words.size() == 128, rule,
                          "%s: base read of engine %u ended with status 0x%02x", when, engine, status)) {
            wrong += 128;
            continue;
        }
        for (unsigned slot = 0; slot < 128; ++slot) {
            if (words[slot] == image.value[engine][slot]) continue;
            if (wrong++ < 4)
                bench.expect(false, rule, "%s: engine %u slot %u base reads 0x%08x, expected 0x%08x", when, engine,
                             slot, words[slot], image.value[engine][slot]);
        }
    }
    bench.expect(wrong == 0, rule, "%s: %u of 512 bases read wrong", when, wrong);
    bench.note("%s: 512 bases read, %u differ", when, wrong);
}

// Write one base that must be accepted, in the card and the model.
void write_base(Bench& bench, BaseImage& image, unsigned engine, unsigned slot, uint32_t value) {
    bench.set(top::base_register(engine, slot), value);
    bench.reference().write_base(uint64_t(bench.now_ns()), engine, slot, int32_t(value));
    image.value[engine][slot] = value;
}

// Wait until neither arbiter is clearing its map.
bool wait_map_clear(Bench& bench) {
    return bench.run_until_registers([&] {
        uint32_t status0 = 0, status1 = 0;
        if (bench.read(top::arbiter_register(0, 3), &status0) != top::kDone) return false;
        if (bench.read(top::arbiter_register(1, 3), &status1) != top::kDone) return false;
        return !(status0 & top::kMapClearing) && !(status1 & top::kMapClearing);
    });
}

uint32_t engine_counter(Bench& bench, unsigned engine, unsigned offset) {
    bench.set(top::kRegSnapshot, 1);
    return bench.get(top::engine_register(engine, offset));
}

// Send writes in one transfer and wait for every response.
void write_burst(Bench& bench, const std::vector<std::pair<uint16_t, uint32_t>>& writes) {
    std::vector<uint8_t> tags;
    for (const auto& write : writes)
        tags.push_back(bench.send(top::UsbHost::write_command(bench.host().next_tag(), write.first, write.second), 0, false));
    for (size_t i = 0; i < tags.size(); ++i) {
        top::UsbResponse response = bench.wait(tags[i]);
        bench.expect(response.status == top::kDone, "Line arbiter, Host writes",
                     "write %zu of a burst to 0x%04x ended with status 0x%02x", i, writes[i].first, response.status);
    }
}

// A read, a write, a read, a write and a read of one base in one transfer.
// The unit serves them in turn, so each read returns the write before it.
void base_meet(Bench& bench, BaseImage& image, unsigned engine, unsigned slot, uint32_t first, uint32_t second) {
    const char* rule = "Line arbiter, Where requests meet";
    uint16_t address = top::base_register(engine, slot);
    top::UsbHost& host = bench.host();
    uint8_t tags[5];
    tags[0] = bench.send(top::UsbHost::read_command(host.next_tag(), address), 0, false);
    tags[1] = bench.send(top::UsbHost::write_command(host.next_tag(), address, first), 0, false);
    tags[2] = bench.send(top::UsbHost::read_command(host.next_tag(), address), 0, false);
    tags[3] = bench.send(top::UsbHost::write_command(host.next_tag(), address, second), 0, false);
    tags[4] = bench.send(top::UsbHost::read_command(host.next_tag(), address), 0, false);
    uint32_t expected[5] = {image.value[engine][slot], 0, first, 0, second};
    for (int i = 0; i < 5; ++i) {
        top::UsbResponse response = bench.wait(tags[i]);
        bench.expect(response.status == top::kDone, rule, "engine %u slot %u: access %d ended with status 0x%02x",
                     engine, slot, i, response.status);
        if (i % 2 == 1) continue;
        uint32_t data = response.data.empty() ? 0 : response.data[0];
        bench.expect(data == expected[i], rule, "engine %u slot %u: read %d returns 0x%08x, expected 0x%08x", engine,
                     slot, i / 2, data, expected[i]);
    }
    bench.reference().write_base(uint64_t(bench.now_ns()), engine, slot, int32_t(first));
    bench.reference().write_base(uint64_t(bench.now_ns()), engine, slot, int32_t(second));
    image.value[engine][slot] = second;
}

// Move an instrument's window far away. The publisher deletes its levels
// first, because they would lie outside the new window.
void move_window(Bench& bench, BaseImage& image, unsigned channel, unsigned index, int32_t base, Watch& watch) {
    top::FeedInstrument& instrument = bench.publisher(channel).instruments()[index];
    unsigned engine = channel * 2 + instrument.engine;
    instrument.frozen = true;
    bench.run_ns(20000);
    std::vector<top::LevelSet> removals;
    for (int side = 0; side < 2; ++side)
        for (const auto& level : instrument.levels[side]) removals.push_back({instrument.id, side, level.first, 0});
    send_levels(bench, channel, removals);
    bench.run_ns(20000);

    bench.note("instrument %u: window base %d -> %d", instrument.id, instrument.base, base);
    watch.channel = channel;
    watch.id = instrument.id;
    watch.start(bench.now_ns() * 1000);
    write_base(bench, image, engine, instrument.slot, uint32_t(base));
    instrument.base = base;
    uint32_t data = bench.get(top::base_register(engine, instrument.slot));
    bench.expect(data == uint32_t(base), "Line arbiter, Instrument map and window bases",
                 "instrument %u: base reads 0x%08x right after the write of 0x%08x", instrument.id, data,
                 uint32_t(base));
    bench.run_ns(20000);
    instrument.frozen = false;
}

// After the rebuild, the instrument's records show levels of its new window.
void expect_in_window(Bench& bench, unsigned channel, const top::FeedInstrument& instrument, const Watch& watch) {
    const char* rule = "Book engine, Messages";
    for (unsigned port = 0; port < 2; ++port) {
        unsigned index = (channel * 2 + instrument.engine) * 128 + instrument.slot;
        if (!bench.subscribed(port, index)) continue;
        bench.expect(watch.stale[port] > 0, rule, "port %u published no stale record of instrument %u after the base write",
                     port, instrument.id);
        const top::PublicationRecord* record = bench.last_record(port, channel, instrument.id);
        if (!bench.expect(record && !(record->flags & 1), "Snapshot cycle", "port %u: instrument %u not rebuilt: %s", port,
                          instrument.id, record ? top::record_text(*record).c_str() : "no record"))
            continue;
        unsigned levels = 0, outside = 0;
        for (int level = 0; level < top::kLevels; ++level) {
            for (int side = 0; side < 2; ++side) {
                uint32_t qty = side == 0 ? record->bid_qty[level] : record->ask_qty[level];
                int64_t price = side == 0 ? record->bid_price[level] : record->ask_price[level];
                if (qty == 0) continue;
                levels++;
                if (price < instrument.base || price > int64_t(instrument.base) + 511) outside++;
            }
        }
        bench.expect(levels > 0 && outside == 0, rule,
                     "port %u: instrument %u shows %u levels, %u of them outside the window at %d: %s", port,
                     instrument.id, levels, outside, instrument.base, top::record_text(*record).c_str());
    }
}

// Stall engine 3 with an epoch wait, then queue more base writes than the
// arbiter holds. Returns true if the write of the second value to slot was
// dropped, which the counters show.
bool base_drop_attempt(Bench& bench, BaseImage& image, unsigned epoch_slot, unsigned slot, int attempt) {
    const char* rule = "Line arbiter, Host writes";
    const unsigned engine = 3;
    const unsigned channel = 1;
    uint32_t waits_before = engine_counter(bench, engine, 6);
    std::vector<uint32_t> counters = bench.arbiter_counters(channel);
    uint32_t accepted_before = counters[top::kBaseWrites - 0x10];
    uint32_t dropped_before = counters[top::kWritesDropped - 0x10];
    uint32_t messages_before = engine_counter(bench, engine, 0);
    unsigned sent = 0;

    // clear one slot 32 times, so that the last clear waits for an epoch
    std::vector<std::pair<uint16_t, uint32_t>> writes;
    for (unsigned i = 0; i < 32; ++i)
        writes.push_back({top::base_register(engine, epoch_slot), 0x40000000u + 0x100u * unsigned(attempt) + i});
    write_burst(bench, writes);
    sent += 32;
    image.value[engine][epoch_slot] = writes.back().second;
    uint32_t waits = engine_counter(bench, engine, 6);
    uint32_t stalled_at = engine_counter(bench, engine, 0);
    bench.note("attempt %d: 32 clears of slot %u, epoch_waits %u -> %u, engine took %u messages", attempt, epoch_slot,
               waits_before, waits, stalled_at - messages_before);
    bench.expect(waits > waits_before, "Book engine, Scrubber", "attempt %d: 32 clears of slot %u caused no epoch wait",
                 attempt, epoch_slot);

    // read a base back before the engine has taken its message
    uint32_t kept = 0x80000000u | 0x00A50000u | unsigned(attempt);
    bench.set(top::base_register(engine, slot), kept);
    sent++;
    uint32_t data = bench.get(top::base_register(engine, slot));
    uint32_t messages = engine_counter(bench, engine, 0);
    bool held = messages == stalled_at;
    bench.note("attempt %d: slot %u written 0x%08x and read 0x%08x, engine %s", attempt, slot, kept, data,
               held ? "still waiting" : "moved on");
    bench.expect(data == kept, "Line arbiter, Where requests meet",
                 "attempt %d: slot %u reads 0x%08x after the write of 0x%08x was acknowledged", attempt, slot, data, kept);

    // fill the engine queue and the host write queue, one value per filler slot
    writes.clear();
    for (unsigned i = 0; i < 48; ++i) {
        unsigned filler = 122 + i % 6;
        writes.push_back({top::base_register(engine, filler), 0xC0000000u | filler << 8});
        image.value[engine][filler] = 0xC0000000u | filler << 8;
    }
    write_burst(bench, writes);
    sent += 48;
    counters = bench.arbiter_counters(channel);
    uint32_t dropped_fill = counters[top::kWritesDropped - 0x10];
    uint32_t status = bench.get(top::arbiter_register(channel, 3));

    // write the slot once more, behind full queues
    uint32_t lost = 0x8000FFFFu - unsigned(attempt);
    bench.set(top::base_register(engine, slot), lost);
    sent++;
    counters = bench.arbiter_counters(channel);
    uint32_t dropped_after = counters[top::kWritesDropped - 0x10];
    uint32_t messages_after = engine_counter(bench, engine, 0);
    bool stalled = messages_after == stalled_at;
    bool dropped = dropped_after == dropped_fill + 1;
    bench.note("attempt %d: writes_dropped %u -> %u after the fillers, %u after the last write, host_pending %u, "
               "engine %s", attempt, dropped_before, dropped_fill, dropped_after, status & top::kHostPending ? 1 : 0,
               stalled ? "still waiting" : "moved on");
    bench.expect(dropped_after - dropped_fill <= 1, rule, "attempt %d: one write raised writes_dropped by %u", attempt,
                 dropped_after - dropped_fill);

    // While the engine still waits, 17 host writes and 16 queued messages fill
    // the arbiter, so the later writes must be dropped.
    if (stalled) {
        bench.expect(dropped_fill > dropped_before, rule,
                     "attempt %d: 48 writes behind a waiting engine dropped none (writes_dropped %u)", attempt,
                     dropped_fill);
        bench.expect(status & top::kHostPending, "Line arbiter, Registers",
                     "attempt %d: host_pending clear while writes wait for a full queue", attempt);
        bench.expect(dropped, rule, "attempt %d: the write to slot %u behind a full queue was not dropped", attempt, slot);
    }
    uint32_t expected = dropped ? kept : lost;
    data = bench.get(top::base_register(engine, slot));
    bench.expect(data == expected, "Line arbiter, Instrument map and window bases",
                 "attempt %d: slot %u reads 0x%08x after the write of 0x%08x was %s, expected 0x%08x", attempt, slot,
                 data, lost, dropped ? "dropped" : "accepted", expected);
    image.value[engine][slot] = expected;

    // let the engine finish, then account for every write
    bool drained = bench.run_until_registers([&] {
        uint32_t word = 0;
        return bench.read(top::arbiter_register(channel, 3), &word) == top::kDone && !(word & top::kHostPending);
    }, 400000);
    bench.expect(drained, "Line arbiter, Host writes", "attempt %d: host writes still pending after 400 us", attempt);
    bench.run_ns(20000);
    counters = bench.arbiter_counters(channel);
    uint32_t accepted = counters[top::kBaseWrites - 0x10] - accepted_before;
    uint32_t refused = counters[top::kWritesDropped - 0x10] - dropped_before;
    uint32_t taken = engine_counter(bench, engine, 0) - messages_before;
    bench.note("attempt %d: %u base writes sent, %u accepted, %u dropped, engine took %u messages", attempt, sent,
               accepted, refused, taken);
    bench.expect(accepted + refused == sent, rule, "attempt %d: %u accepted and %u dropped of %u writes", attempt,
                 accepted, refused, sent);
    bench.expect(taken == accepted, rule, "attempt %d: engine %u took %u messages for %u accepted base writes", attempt,
                 engine, taken, accepted);
    data = bench.get(top::base_register(engine, slot));
    bench.expect(data == expected, "Line arbiter, Instrument map and window bases",
                 "attempt %d: slot %u reads 0x%08x once the engine has caught up, expected 0x%08x", attempt, slot, data,
                 expected);

    // These slots hold no instrument, so the model is given only their final bases.
    for (unsigned touched : {epoch_slot, slot, 122u, 123u, 124u, 125u, 126u, 127u})
        bench.reference().write_base(uint64_t(bench.now_ns()), engine, touched, int32_t(image.value[engine][touched]));
    return dropped && stalled;
}

void window_base_readback(Bench& bench, const Options& options) {
    const char* rule = "Line arbiter, Instrument map and window bases";
    unsigned per_engine = options.full ? 8 : 3;
    bench.add_instruments(per_engine);
    for (unsigned channel = 0; channel < 2; ++channel) bench.publisher(channel).settings().depth = options.full ? 8 : 4;
    bench.note("powering up");
    bench.power_up();

    // check that every base reads zero after the map clear
    BaseImage image;
    compare_bases(bench, image, "after power-up");
    bench.configure();
    image.add_instruments(bench);
    compare_bases(bench, image, "after configuration");

    // write bases with high bits set on every engine
    bench.note("writing bases with high bits set on every engine");
    for (unsigned engine = 0; engine < 4; ++engine) {
        write_base(bench, image, engine, 0, 0x80000000u | engine);
        write_base(bench, image, engine, 1, 0xFFFFFFFFu - engine);
        write_base(bench, image, engine, 63, 0x7FFFFFFFu - engine);
        write_base(bench, image, engine, 64, 0xA5A5A5A5u ^ engine << 28);
        write_base(bench, image, engine, 127, 0x00000001u << (8 * engine));
    }
    compare_bases(bench, image, "after writes to slots 0, 1, 63, 64 and 127");
    write_base(bench, image, 2, 64, 0x5A5A5A5Au);
    compare_bases(bench, image, "after a second write to engine 2 slot 64");

    // meet reads and writes of one slot, with traffic on both channels
    run_traffic(bench, 0, 2500, 8);
    run_traffic(bench, 1, 3000, 8);
    bench.expect(wait_rebuilt(bench, 0, 4000000) && wait_rebuilt(bench, 1, 4000000), "Snapshot cycle",
                 "snapshot cycles did not complete");
    bench.note("reads and writes of one base in one transfer");
    base_meet(bench, image, 0, 90, 0x80000000u, 0xFFFFFFFFu);
    base_meet(bench, image, 1, 90, 0x7FFFFFFFu, 0x00000001u);
    base_meet(bench, image, 2, 90, 0xDEADBEEFu, 0x80000001u);
    base_meet(bench, image, 3, 90, 0xFFFFFE00u, 0x00012345u);

    // move two windows far away, and the books with them
    Watch low, high;
    bench.on_record = [&](const top::ReceivedRecord& received) {
        low.record(received);
        high.record(received);
    };
    move_window(bench, image, 0, 2, int32_t(0x80000400u), low);
    move_window(bench, image, 1, 4, int32_t(0x7FFFF000), high);
    bench.expect(wait_cycles(bench, 0, 2, 4000000) && wait_cycles(bench, 1, 2, 4000000), "Snapshot cycle",
                 "snapshot cycles did not complete");
    bench.run_ns(40000);
    bench.on_record = nullptr;
    expect_in_window(bench, 0, bench.publisher(0).instruments()[2], low);
    expect_in_window(bench, 1, bench.publisher(1).instruments()[4], high);
    compare_bases(bench, image, "after the window moves");

    // drop a write behind a stalled engine
    bench.note("engine 3 stalled by an epoch wait, base writes queued behind it");
    pause_traffic(bench, 1);
    quiet_faults(bench, 1);
    bench.run_ns(20000);
    bool dropped = false;
    for (int attempt = 0; attempt < 4 && !dropped; ++attempt)
        dropped = base_drop_attempt(bench, image, 120 - unsigned(attempt), 121, attempt);
    bench.expect(dropped, "Line arbiter, Host writes", "no base write was dropped behind a stalled engine in 4 attempts");
    compare_bases(bench, image, "after the dropped writes");
    restore_faults(bench, 1);
    run_traffic(bench, 1, 3000, 8);

    // reset the book domain with the feed quiet
    bench.note("book domain reset");
    for (unsigned channel = 0; channel < 2; ++channel) pause_traffic(bench, channel);
    bench.run_ns(20000);
    for (unsigned channel = 0; channel < 2; ++channel) bench.traffic(channel).mode = Traffic::kSilent;
    bench.run_until([&] {
        for (unsigned port = 0; port < 4; ++port)
            if (bench.driver(port).queued()) return false;
        return true;
    }, 200000);
    bench.drain_outputs(20000);
    bench.set(top::kRegReset, 1u << 5);
    bench.book_was_reset();
    bench.run_ns(2000);

    // read a base in the first cycles after the reset
    uint8_t clear = bench.send(top::UsbHost::write_command(bench.host().next_tag(), top::kRegReset, 0), 0, false);
    uint8_t probe = bench.send(top::UsbHost::read_command(bench.host().next_tag(), top::base_register(0, 0)), 0, false);
    bench.wait(clear);
    top::UsbResponse response = bench.wait(probe);
    uint32_t data = response.data.empty() ? 0 : response.data[0];
    bench.note("base read right after the reset: status 0x%02x, data 0x%08x", response.status, data);
    bench.expect((response.status == top::kDone && data == 0) || response.status == top::kTimeout, "Clocks and resets",
                 "base read right after the reset: status 0x%02x, data 0x%08x", response.status, data);

    // read and write bases during the clear
    const std::pair<unsigned, unsigned> during[] = {{0, 1}, {1, 63}, {2, 0}, {3, 127}};
    unsigned written[2] = {0, 0};
    for (const auto& target : during) {
        uint32_t status = bench.get(top::arbiter_register(target.first / 2, 3));
        bench.expect(status & top::kMapClearing, rule, "channel %u not clearing its map after the reset, status 0x%08x",
                     target.first / 2, status);
        data = bench.get(top::base_register(target.first, target.second));
        bench.expect(data == 0, rule, "engine %u slot %u base reads 0x%08x during the clear", target.first,
                     target.second, data);
        bench.set(top::base_register(target.first, target.second), 0x9E000000u | target.first << 8 | target.second);
        written[target.first / 2]++;
        status = bench.get(top::arbiter_register(target.first / 2, 3));
        bench.expect(status & top::kMapClearing, rule,
                     "channel %u finished its clear before the write to engine %u slot %u could be checked",
                     target.first / 2, target.first, target.second);
    }
    bench.expect(wait_map_clear(bench), rule, "map clear did not finish");
    bench.book_was_reset();
    for (unsigned channel = 0; channel < 2; ++channel) {
        std::vector<uint32_t> counters = bench.arbiter_counters(channel);
        bench.note("channel %u after the clear: base_writes %u, map_writes %u, writes_dropped %u", channel,
                   counters[top::kBaseWrites - 0x10], counters[top::kMapWrites - 0x10],
                   counters[top::kWritesDropped - 0x10]);
        bench.expect(counters[top::kWritesDropped - 0x10] == written[channel] && counters[top::kBaseWrites - 0x10] == 0,
                     "Line arbiter, Host writes", "channel %u: writes_dropped %u and base_writes %u after %u writes during the clear",
                     channel, counters[top::kWritesDropped - 0x10], counters[top::kBaseWrites - 0x10], written[channel]);
        for (const top::FeedInstrument& instrument : bench.publisher(channel).instruments()) {
            data = bench.get(top::map_register(channel, instrument.id));
            bench.expect(data == 0, rule, "channel %u map entry %u reads 0x%08x after the clear", channel, instrument.id,
                         data);
        }
    }
    image.clear();
    compare_bases(bench, image, "after the book-domain reset");

    // map again and let the snapshot cycle rebuild both channels
    bench.map_all();
    bench.subscribe_all();
    image.add_instruments(bench);
    compare_bases(bench, image, "after mapping again");
    run_traffic(bench, 0, 2500, 8);
    run_traffic(bench, 1, 3000, 8);
    bench.expect(wait_rebuilt(bench, 0, 4000000) && wait_rebuilt(bench, 1, 4000000), "Snapshot cycle",
                 "snapshot cycles did not complete");
    bench.run_ns(traffic_ns(options, 50000, 500000));
    finish(bench);
    expect_rebuilt(bench, 0, "Snapshot cycle");
    expect_rebuilt(bench, 1, "Snapshot cycle");
}

// Line B holds a packet ahead of expect and then loses link, while line A
// keeps link but its source falls silent. Line A is still up, since it took
// a packet less than the line timeout ago, yet it has nothing to offer.
void gap_silent_beside_down(Bench& bench, const Options& options) {
    const char* rule = "Line arbitration, Gaps";
    start_card(bench, options);
    run_traffic(bench, 0, 2500, 8);
    run_traffic(bench, 1, 3000, 8);
    bench.expect(wait_rebuilt(bench, 0, 4000000), "Snapshot cycle", "snapshot cycles did not complete");

    // send one 1-message packet every 20 us on channel 0, only heartbeats on channel 1
    pause_traffic(bench, 0);
    pause_traffic(bench, 1);
    no_faults(bench, 0);
    bench.publisher(0).settings().snapshot_share = 0;
    bench.run_ns(40000);
    bench.traffic(0).mode = Traffic::kSilent;
    const double period_ns = 20000;
    auto send_one = [&] {
        bench.publish(0, 1);
        bench.run_ns(period_ns);
    };
    for (int i = 0; i < 4; ++i) send_one();

    uint32_t timeout_cycles = bench.get(top::arbiter_register(0, 0)) & 0xffff;
    double timer_ns = timeout_cycles * 2 * bench.clock(top::kBook).half_period() / 1000;
    uint32_t gaps_before = bench.arbiter_counters(0)[top::kGaps - 0x10];

    // The model waits only for a line that is up and has a packet ahead, so
    // it is told that line A went down. It then declares the gap as soon as
    // line B's packet arrives, with the same engine messages in the same order.
    bench.note("line A falls silent with link up, line B loses the next packet");
    bench.set_line_silent(0, true);
    bench.reference().link(uint64_t(bench.now_ns()), 0, 0, false);
    bench.traffic(0).burst[1] = 1;
    send_one();

    uint64_t ahead_seq = bench.publisher(0).next_seq();
    double first_stale_ps[2] = {0, 0};
    std::map<uint16_t, bool> first_after[2];
    double watch_from_ps = 1e30;
    bench.on_record = [&](const top::ReceivedRecord& received) {
        if (received.record.channel != 0 || received.address_ps < watch_from_ps) return;
        bool stale = received.record.flags & 1;
        unsigned port = received.port;
        if (stale && first_stale_ps[port] == 0) first_stale_ps[port] = received.address_ps;
        if (!first_after[port].count(received.record.instr)) first_after[port][received.record.instr] = stale;
    };
    bench.publish(0, 1);
    bool delivered = bench.run_until([&] { return bench.first_delivery(0, ahead_seq) != nullptr; }, 10000);
    bench.expect(delivered, rule, "packet %llu never reached line B", (unsigned long long)ahead_seq);
    const top::Delivery* delivery = bench.first_delivery(0, ahead_seq);
    double last_bit_ps = delivered ? delivery->rise_ps + bench.clock(top::kRx + 1).half_period() / 2 : bench.now_ns() * 1000;
    watch_from_ps = last_bit_ps;
    bench.note("packet %llu ahead of expect on line B, timer %u cycles (%.2f us)", (unsigned long long)ahead_seq,
               timeout_cycles, timer_ns / 1000);

    // drop line B's link with the packet still in its FIFO
    bench.run_ns(2000);
    unsigned held_words = bench.rx_level(1);
    bench.note("line B loses link with %u words in its FIFO", held_words);
    bench.expect(Bench::kProbes, rule, "no rx_level probe in this build");
    bench.expect(held_words > 0, rule, "line B's FIFO is empty when its link drops, so no packet is held");
    bench.set_counts_exact(1, false);
    bench.set_link(1, false);
    bench.run_ns(2000);
    uint32_t status = bench.get(top::arbiter_register(0, 3));
    bench.note("arbiter status 0x%08x", status);
    bench.expect((status & top::kLineUpA) && !(status & top::kLineUpB) && !(status & top::kLinkB),
                 "Line arbitration, Lines", "status 0x%08x, expected line A up and line B down without link", status);

    // keep the 20 us pace, which reaches neither line, until both ports show the gap
    auto both_seen = [&] { return first_stale_ps[0] > 0 && first_stale_ps[1] > 0; };
    double next_send_ns = bench.now_ns() + period_ns;
    while (!both_seen() && bench.now_ns() * 1000 < last_bit_ps + 1200e6) {
        bench.run_until([&] { return both_seen() || bench.now_ns() >= next_send_ns; }, period_ns + 1);
        if (bench.now_ns() >= next_send_ns) {
            bench.publish(0, 1);
            next_send_ns += period_ns;
        }
    }
    bench.run_ns(30000);
    uint32_t gaps_after = bench.arbiter_counters(0)[top::kGaps - 0x10];
    bench.expect(gaps_after - gaps_before == 1, rule, "%u gaps for one packet held on line B", gaps_after - gaps_before);

    // From the last FCS bit, the gap takes gap_timeout and then at most the
    // 1 us latency path, as in the case of a silent line beside an up line.
    for (unsigned port = 0; port < 2; ++port) {
        if (!bench.expect(first_stale_ps[port] > 0, rule, "port %u published no stale record of channel 0 within 1.2 ms",
                          port))
            continue;
        double delay_ns = (first_stale_ps[port] - last_bit_ps) / 1000;
        bench.note("port %u: first stale record %.2f us after the held packet's last FCS bit", port, delay_ns / 1000);
        bench.expect(delay_ns >= timer_ns, rule, "port %u: stale record %.2f us after the held packet, before the %.2f us timer",
                     port, delay_ns / 1000, timer_ns / 1000);
        bench.expect(delay_ns <= timer_ns + 1000, rule,
                     "port %u: stale record %.2f us after the held packet, limit %.2f us", port, delay_ns / 1000,
                     (timer_ns + 1000) / 1000);
        for (const top::FeedInstrument& instrument : bench.publisher(0).instruments()) {
            unsigned index = instrument.engine * 128 + instrument.slot;
            if (!bench.subscribed(port, index)) continue;
            auto found = first_after[port].find(instrument.id);
            if (bench.expect(found != first_after[port].end(), rule, "port %u did not publish instrument %u after the gap",
                             port, instrument.id))
                bench.expect(found->second, rule, "port %u: first record of instrument %u after the gap is not stale",
                             port, instrument.id);
        }
    }
    bench.on_record = nullptr;

    // Line A resumes alone. What was published meanwhile is lost on both
    // lines, so its first packet is ahead and, with line B down, a gap.
    bench.note("line A sends again, line B's link returns, snapshot cycle on");
    bench.set_line_silent(0, false);
    bench.reference().link(uint64_t(bench.now_ns()), 0, 0, true);
    uint64_t resume_seq = bench.publisher(0).next_seq();
    bench.publish(0, 1);
    bench.run_until([&] { return bench.first_delivery(0, resume_seq) != nullptr; }, 10000);
    bench.run_ns(10000);
    bench.set_link(1, true);
    bench.publisher(0).settings().snapshot_share = 0.3;
    run_traffic(bench, 0, 2500, 8);
    run_traffic(bench, 1, 3000, 8);
    bench.expect(wait_cycles(bench, 0, 2, 4000000), "Snapshot cycle", "snapshot cycles did not complete");
    bench.run_ns(40000);
    expect_good_on_both(bench, 0, "Snapshot cycle");
    finish(bench);
}

// The order checker and the feed books on records made up by hand. Every
// check that the bench makes of the card relies on these rules.
void order_checker(Bench& bench, const Options&) {
    top::FeedBooks books(top::kLevels);
    top::OrderCheck order;
    lob::FeedPacket packet;
    packet.channel = 0;
    packet.session = 1;
    packet.seq = 100;
    lob::FeedMessage set;
    set.type = lob::kFeedLevelSet;
    set.instr = 7;
    for (int i = 0; i < 4; ++i) {
        set.price = 1000 + i;
        set.qty = uint32_t(10 + i);
        packet.messages.push_back(set);
    }
    books.packet(packet);

    auto record = [&](uint64_t lastseq, bool stale) {
        top::PublicationRecord made;
        made.levels = top::kLevels;
        made.instr = 7;
        made.lastseq = lastseq;
        made.flags = stale ? 1 : 0;
        if (const top::FeedBooks::State* state = books.at(0, 7, lastseq)) {
            for (int level = 0; level < top::kLevels; ++level) {
                made.bid_price[level] = state->bid_price[level];
                made.bid_qty[level] = state->bid_qty[level];
            }
            made.flags |= 4;
        }
        return made;
    };
    auto observe = [&](uint64_t lastseq, bool stale) {
        top::PublicationRecord made = record(lastseq, stale);
        return order.observe(0, made, books.ordinal(0, lastseq)).empty();
    };

    // the feed's book
    bench.expect(books.check(record(102, false)).empty(), "Book engine, Messages", "book after message 102: %s",
                 books.check(record(102, false)).c_str());
    top::PublicationRecord missing = record(103, false);
    missing.bid_price[0] = missing.bid_price[1];
    missing.bid_qty[0] = missing.bid_qty[1];
    missing.bid_price[3] = 0;
    missing.bid_qty[3] = 0;
    bench.expect(!books.check(missing).empty(), "Book engine, Messages", "a record missing the best bid passes");

    // order within a session
    bench.expect(observe(101, false), "Conflation and output", "first record refused");
    bench.expect(observe(103, false), "Conflation and output", "newer record refused");
    bench.expect(observe(103, true), "Conflation and output", "stale record at the same lastseq refused");
    bench.expect(!observe(103, false), "Conflation and output", "good record after stale at the same lastseq passes");
    bench.expect(!observe(102, true), "Conflation and output", "older lastseq passes");
    bench.expect(observe(103, true), "Conflation and output", "repeated record refused");
    top::PublicationRecord changed = record(103, false);
    order.restart(0, 7);
    bench.expect(observe(103, false), "Conflation and output", "record after a restart of the instrument refused");
    changed.bid_qty[0] += 1;
    bench.expect(!order.observe(0, changed, books.ordinal(0, 103)).empty(), "Conflation and output",
                 "two good records at one lastseq with other levels pass");

    // a new session starts lower, a book-domain reset starts from zero
    lob::FeedPacket restart = packet;
    restart.session = 2;
    restart.seq = 1;
    restart.messages.resize(1);
    books.packet(restart);
    bench.expect(books.ordinal(0, 1) == 2 && books.ordinal(0, 101) == 1, "Session restart", "session ordinals %u %u",
                 books.ordinal(0, 1), books.ordinal(0, 101));
    bench.expect(observe(1, true), "Conflation and output", "first record of a new session refused");
    bench.expect(!observe(103, false), "Conflation and output", "record of the old session after the new one passes");
    order.restart();
    bench.expect(observe(0, true), "Conflation and output", "record after a book-domain reset refused");
    bench.note("%llu records observed, %llu refused", (unsigned long long)order.observed(),
               (unsigned long long)order.violations());
    bench.expect(order.violations() == 4, "Conflation and output", "%llu records refused, 4 expected",
                 (unsigned long long)order.violations());
}

// The case headers use the helpers above, so they are included here, inside
// this unnamed namespace.
#include "case_arbiter_rules.h"
#include "case_arbiter_recovery.h"
#include "case_eye_scan.h"
#include "case_igmp_link.h"
#include "case_host_identity.h"
#include "case_eye_abort.h"
#include "case_eye_live.h"
#include "case_eye_reset.h"
#include "case_eye_channel.h"
#include "case_register_sweep.h"
#include "case_builder_latency.h"
#include "case_table_load.h"
#include "case_igmp_leave_query.h"
#include "case_link_return_reset.h"
#include "case_igmp_leave_link_return.h"

const Case kCases[] = {
    {"smoke", false, smoke},
    {"latency_idle", false, latency_idle},
    {"one_instrument_line_rate", true, one_instrument_line_rate},
    {"window_and_map", false, window_and_map},
    {"session_restart", false, session_restart},
    {"gap_both_lines", false, gap_both_lines},
    {"line_down_up", false, line_down_up},
    {"burst_one_line", false, burst_one_line},
    {"reset_feed_mid_packet", true, reset_feed_mid_packet},
    {"reset_book_mid_frame", false, reset_book_mid_frame},
    {"reset_tx_quiet_instrument", false, reset_tx_quiet_instrument},
    {"reset_usb", false, reset_usb},
    {"receive_time", false, receive_time},
    {"stopped_rx_clock", false, stopped_rx_clock},
    {"host_registers", false, host_registers},
    {"igmp", false, igmp},
    {"gap_silent_line", false, gap_silent_line},
    {"skew_lost_packet", true, skew_lost_packet},
    {"late_write", false, late_write},
    {"out_of_window", false, out_of_window},
    {"insert_failure", false, insert_failure},
    {"window_base_readback", false, window_base_readback},
    {"gap_silent_beside_down", true, gap_silent_beside_down},
    {"order_checker", false, order_checker},
    {"line_timeout_queued", true, line_timeout_queued},
    {"session_lag_two", false, session_lag_two},
    {"rx_eye_scan", false, rx_eye_scan},
    {"igmp_link_return", false, igmp_link_return},
    {"host_identity", false, host_identity},
    {"session_goes_back", false, session_goes_back},
    {"session_goes_back_traffic", false, session_goes_back_traffic},
    {"link_return_burst", false, link_return_burst},
    {"line_exclude", false, line_exclude},
    {"eye_scan_abort", false, eye_scan_abort},
    {"eye_scan_live", false, eye_scan_live},
    {"eye_scan_reset", true, eye_scan_reset},
    {"eye_scan_channel1", false, eye_scan_channel1},
    {"eye_scan_failed", false, eye_scan_failed},
    {"register_sweep", false, register_sweep},
    {"builder_latency_two_engines", true, builder_latency_two_engines},
    {"builder_latency_next_message", true, builder_latency_next_message},
    {"table_load", false, table_load},
    {"igmp_leave_query", true, igmp_leave_query},
    {"link_return_in_reset", true, link_return_in_reset},
    {"igmp_leave_link_return", true, igmp_leave_link_return},
};

void usage() {
    std::printf("tb_top [--short | --full] [--seed N] [--case NAME] [--findings FILE] [--coverage FILE] [--trace ID] [--list]\n"
                "       [--plant-reorder] [--sweep FILE]\n");
}

}  // namespace

int main(int argc, char** argv) {
    Options options;
    for (int i = 1; i < argc; ++i) {
        std::string arg = argv[i];
        auto value = [&]() -> std::string {
            if (i + 1 >= argc) {
                usage();
                std::exit(2);
            }
            return argv[++i];
        };
        if (arg == "--short") options.full = false;
        else if (arg == "--full") options.full = true;
        else if (arg == "--seed") options.seed = std::strtoull(value().c_str(), nullptr, 0);
        else if (arg == "--case") options.only = value();
        else if (arg == "--findings") options.findings = value();
        else if (arg == "--coverage") options.coverage = value();
        else if (arg == "--sweep") options.sweep = value();
        else if (arg == "--list") options.list = true;
        else if (arg == "--trace") options.trace = std::atoi(value().c_str());
        else if (arg == "--plant-reorder") options.plant_reorder = true;
        else if (arg.rfind("+verilator", 0) == 0) continue;
        else {
            usage();
            return 2;
        }
    }

    if (options.list) {
        for (const Case& test : kCases) std::printf("%s\n", test.name);
        return 0;
    }

    int passed = 0;
    int failed = 0;
    bool found = false;
    for (const Case& test : kCases) {
        if (!options.only.empty() && options.only != test.name) continue;
        found = true;
        if (test.needs_probes && !Bench::kProbes) {
            std::printf("case %s: needs the RTL probes, which this build lacks\n", test.name);
            failed++;
            continue;
        }
        std::printf("case %s (%s, seed %llu)\n", test.name, options.full ? "full" : "short",
                    (unsigned long long)options.seed);
        std::fflush(stdout);
        Options local = options;
        if (!options.coverage.empty()) local.coverage = options.coverage + "." + test.name;
        Bench bench(local, test.name);
        test.body(bench, options);
        bool good = bench.failures() == 0 && bench.checks() > 0;
        std::printf("case %s: %s, %d checks, %d failed, %.1f us simulated\n", test.name, good ? "pass" : "FAIL",
                    bench.checks(), bench.failures(), bench.now_ns() / 1000);
        std::fflush(stdout);
        if (good) passed++;
        else failed++;
    }
    if (!found) {
        std::printf("no case named %s\n", options.only.c_str());
        failed++;
    }
    std::printf("%d passed, %d failed\n", passed, failed);
    return failed == 0 ? 0 : 1;
}
