// Card testbench harness
#pragma once

#include <algorithm>
#include <cmath>
#include <cstdarg>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <deque>
#include <functional>
#include <map>
#include <memory>
#include <random>
#include <string>
#include <unordered_map>
#include <vector>

#include "Vcard.h"
#include "verilated.h"
#ifdef RTL_PROBES
#include "Vcard___024root.h"
#endif
#if VM_COVERAGE
#include "verilated_cov.h"
#endif

#include "checkers.h"
#include "clocks.h"
#include "ethernet.h"
#include "feed.h"
#include "mdio.h"
#include "reference.h"
#include "rgmii.h"
#include "usb_host.h"

#ifndef LEVELS
#define LEVELS 6
#endif

namespace top {

constexpr int kLevels = LEVELS;
constexpr int kRx = 0;
constexpr int kTx = 4;
constexpr int kBook = 5;
constexpr int kUsb = 6;
constexpr int kClocks = 7;

// frame time of a full feed frame on the wire, in ns
constexpr double kFrameNs = 1538 * 8.0;
// A receive time is the time base as it stood two to three rx_clk cycles
// before the edge that took the last FCS byte. The window gets 100 ps at
// each end, because the two clocks drift through each other's edges.
constexpr double kLagEdgePs = 100;

// global registers
constexpr uint16_t kRegId = 0x0000;
constexpr uint16_t kRegReset = 0x0003;
constexpr uint16_t kRegStatus = 0x0004;
constexpr uint16_t kRegSnapshot = 0x0005;
constexpr uint16_t kRegPhyReset = 0x0008;
constexpr uint16_t kRegLateWrites = 0x000C;
constexpr uint16_t kRegLateAddress = 0x000D;

inline uint16_t feed_register(unsigned port, unsigned offset) { return uint16_t(0x1000 + 0x100 * port + offset); }
inline uint16_t rx_target_register(unsigned port) { return uint16_t(0x0014 + port); }
inline uint16_t arbiter_register(unsigned channel, unsigned offset) { return uint16_t(0x2000 + 0x100 * channel + offset); }
inline uint16_t engine_register(unsigned engine, unsigned offset) { return uint16_t(0x3000 + 0x40 * engine + offset); }
inline uint16_t map_register(unsigned channel, unsigned instr) { return uint16_t(0x4000 + 0x1000 * channel + instr); }
inline uint16_t base_register(unsigned engine, unsigned slot) { return uint16_t(0x6000 + 0x80 * engine + slot); }
inline uint16_t mask_register(unsigned port, unsigned word) { return uint16_t(0x7000 + 0x100 * port + word); }
inline uint16_t builder_register(unsigned port, unsigned offset) { return uint16_t(0x7000 + 0x100 * port + offset); }
inline uint16_t output_register(unsigned port, unsigned offset) { return uint16_t(0x7400 + 0x40 * port + offset); }

const char* const kFeedCounters[7] = {"FRAMES_GOOD",  "FCS_ERRORS",   "LENGTH_ERRORS", "MAC_FILTERED",
                                      "IP_FILTERED", "UDP_FILTERED", "OVERFLOWS"};

enum ArbiterCounter : unsigned {
    kTakenA = 0x10,
    kTakenB = 0x11,
    kDuplicates = 0x12,
    kSkipped = 0x13,
    kMalformed = 0x14,
    kGaps = 0x15,
    kRestarts = 0x16,
    kOldSession = 0x17,
    kDownA = 0x18,
    kDownB = 0x19,
    kFlushes = 0x1A,
    kUnknownTypes = 0x1B,
    kUnmapped = 0x1C,
    kMapWrites = 0x1D,
    kBaseWrites = 0x1E,
    kWritesDropped = 0x1F,
    kOlderSession = 0x20,
};

// arbiter status bits
constexpr unsigned kLineUpA = 1u << 0;
constexpr unsigned kLineUpB = 1u << 1;
constexpr unsigned kLinkA = 1u << 3;
constexpr unsigned kLinkB = 1u << 4;
constexpr unsigned kHostPending = 1u << 6;
constexpr unsigned kMapClearing = 1u << 7;

// decision registers of one feed port's IGMP sender in one tx_clk cycle
struct SenderProbe {
    bool link_last = false;
    bool link_rose = false;
    bool command_leave = false;
    bool start = false;
    bool sending_leave = false;
};

struct Options {
    bool full = false;
    uint64_t seed = 1;
    std::string only;
    std::string findings;
    std::string coverage;
    std::string sweep;
    bool list = false;
    int trace = -1;
    bool plant_reorder = false;
};

// Traffic of one channel
struct Traffic {
    enum Mode { kSilent, kHeartbeats, kRunning, kLineRate };
    Mode mode = kSilent;
    unsigned count_min = 1;
    unsigned count_max = 12;
    double interval_ns = 3000;
    double skew_ns[2] = {0, 0};
    double loss[2] = {0, 0};
    double bad_fcs[2] = {0, 0};
    double rx_error[2] = {0, 0};
    double duplicate[2] = {0, 0};
    double runt[2] = {0, 0};
    double foreign[2] = {0, 0};
    unsigned burst[2] = {0, 0};
    double stall = 0;
    bool resplit = true;
};

// what a frame on the wire carried
enum FrameKind { kGoodFrame, kDamagedFrame, kRuntFrame, kForeignFrame, kQueryFrame };

struct FrameMeta {
    unsigned channel = 0;
    int line = 0;
    bool good = false;
    FrameKind kind = kGoodFrame;
    std::vector<uint8_t> payload;
    uint64_t first_seq = 0;
    unsigned count = 0;
};

struct ReceivedRecord {
    unsigned port = 0;
    PublicationRecord record;
    lob::FrameHeader header;
    double address_ps = 0;
    double check_after_ns = 0;
};

struct Delivery {
    int line = 0;
    double rise_ps = 0;
    int64_t time_base = 0;
    int64_t earliest = 0;
    int64_t latest = 0;
};

class Bench {
public:
    Bench(const Options& options, const std::string& name)
        : options_(options), name_(name), reference_(kLevels), books_(kLevels), random_(options.seed * 7919 + std::hash<std::string>()(name)) {
        context_ = std::make_unique<VerilatedContext>();
        context_->randReset(2);
        context_->randSeed(int(options.seed));
        card_ = std::make_unique<Vcard>(context_.get(), "card");

        // each receive clock within 100 ppm of tx_clk, the others within 50 ppm
        for (int n = 0; n < 4; ++n) clocks_[kRx + n] = Clock("rx_clk" + std::to_string(n), 125.0, 100.0, random_());
        clocks_[kTx] = Clock("tx_clk", 125.0, 20.0, random_());
        clocks_[kBook] = Clock("book_clk", 90.0, 50.0, random_());
        clocks_[kUsb] = Clock("usb_clk", 60.0, 50.0, random_());

        for (int n = 0; n < 4; ++n) {
            drivers_[n].attach(unsigned(n));
            drivers_[n].on_last_byte = [this, n](const WireFrame& frame, double now) { delivered(n, frame, now); };
        }
        for (int q = 0; q < 2; ++q) {
            monitors_[q].on_burst = [this, q](const OutputBurst& burst) { received(q, burst); };
        }
        for (int n = 0; n < 4; ++n) {
            feed_monitors_[n].on_burst = [this, n](const OutputBurst& burst) { feed_bursts_[n].push_back(burst); };
        }
        for (unsigned c = 0; c < 2; ++c) publishers_.emplace_back(c, random_());

        card_->board_reset = 1;
        card_->tx_pll_lock = 1;
        card_->book_pll_lock = 1;
        card_->feed_rx_ctl = 0;
        card_->feed_rxd = 0;
        card_->feed_phy_int_n = 0xF;
        card_->out_phy_int_n = 0x3;
        card_->feed_mdio_in = 1;
        card_->out_mdio_in = 1;
        card_->usb_d_in = 0xFF;
        card_->usb_rxf_n = 1;
        card_->usb_txe_n = 1;
        set_clocks();
        card_->eval();
        reference_.follow_arrivals(kProbes);
    }

    ~Bench() {
#if VM_COVERAGE
        if (!options_.coverage.empty()) context_->coveragep()->write(options_.coverage.c_str());
#endif
        card_->final();
    }

    // ---- results

    int failures() const { return failures_; }
    int checks() const { return checks_; }

    void note(const char* format, ...) {
        char text[1000];
        va_list args;
        va_start(args, format);
        std::vsnprintf(text, sizeof text, format, args);
        va_end(args);
        std::printf("  [%9.2f us] %s\n", now_ns() / 1000, text);
        std::fflush(stdout);
    }

    // Count a check, and report it with the rule it tests when it fails.
    bool expect(bool good, const char* rule, const char* format, ...) {
        checks_++;
        if (good) return true;
        char text[1200];
        va_list args;
        va_start(args, format);
        std::vsnprintf(text, sizeof text, format, args);
        va_end(args);
        failures_++;
        if (failures_ <= 12) {
            std::printf("  [%9.2f us] FAIL %s (%s)\n", now_ns() / 1000, text, rule);
            std::fflush(stdout);
        }
        if (failures_ <= 5 && !options_.findings.empty()) {
            if (FILE* file = std::fopen(options_.findings.c_str(), "a")) {
                std::fprintf(file, "- case `%s`, seed %llu, at %.2f us: %s. Rule: %s.\n", name_.c_str(),
                             (unsigned long long)options_.seed, now_ns() / 1000, text, rule);
                std::fclose(file);
            }
        }
        return false;
    }

    // ---- time

    double now_ns() const { return now_ps_ / 1000; }
    Clock& clock(int index) { return clocks_[index]; }

    // time base value at a recent time, from the tx_clk edges after it
    int64_t time_base_at(double at_ps) const {
        uint64_t rises = clocks_[kTx].rises();
        uint64_t later = 0;
        while (later < kRiseHistory - 1 && later < rises && tx_rises_[(rises - later) % kRiseHistory] > at_ps) later++;
        int64_t count = time_base() - int64_t(later);
        return count < 0 ? 0 : count;
    }

    // time base value now, from the tx_clk edges since it left reset
    int64_t time_base() const {
        if (!counting_) return 0;
        int64_t count = int64_t(clocks_[kTx].rises()) - int64_t(release_rises_) - 16;
        return count < 0 ? 0 : count;
    }

    void step() {
        double next = kNever;
        for (const Clock& clock : clocks_) next = std::min(next, clock.next());
        now_ps_ = next;

        bool edge[kClocks] = {};
        for (int index = 0; index < kClocks; ++index) {
            if (clocks_[index].next() != next) continue;
            clocks_[index].toggle();
            edge[index] = true;
        }

        // set up the inputs for this edge
        if (before_edge)
            for (int index = 0; index < kClocks; ++index)
                if (edge[index]) before_edge(index, clocks_[index].level());
        for (int n = 0; n < 4; ++n) {
            if (!edge[kRx + n]) continue;
            uint8_t nibble = 0;
            uint8_t control = 0;
            if (clocks_[kRx + n].level()) drivers_[n].rising(now_ps_, &nibble, &control);
            else drivers_[n].falling(&nibble, &control);
            card_->feed_rxd = (card_->feed_rxd & ~(0xFu << (4 * n))) | uint32_t(nibble) << (4 * n);
            card_->feed_rx_ctl = uint8_t((card_->feed_rx_ctl & ~(1u << n)) | unsigned(control) << n);
        }
        bool usb_rise = edge[kUsb] && clocks_[kUsb].level();
        if (usb_rise && usb_ready_)
            chip_.before_edge(now_ps_, card_->usb_rd_n, card_->usb_wr_n, card_->usb_oe_n, card_->usb_d_out,
                              card_->usb_d_oe);

        set_clocks();
        card_->eval();

        // sample the outputs
        if (edge[kTx] && monitoring_) {
            for (int q = 0; q < 2; ++q) {
                uint8_t txc = card_->out_txc >> q & 1;
                uint8_t txd = card_->out_txd >> (4 * q) & 0xf;
                uint8_t control = card_->out_tx_ctl >> q & 1;
                if (clocks_[kTx].level()) monitors_[q].rising(now_ps_, uint64_t(time_base()), true, txc, txd, control);
                else monitors_[q].falling(false, txc, txd, control);
            }
            for (int n = 0; n < 4; ++n) {
                uint8_t txc = card_->feed_txc >> n & 1;
                uint8_t txd = card_->feed_txd >> (4 * n) & 0xf;
                uint8_t control = card_->feed_tx_ctl >> n & 1;
                if (clocks_[kTx].level())
                    feed_monitors_[n].rising(now_ps_, uint64_t(time_base()), true, txc, txd, control);
                else
                    feed_monitors_[n].falling(false, txc, txd, control);
            }
        }
        if (usb_rise && usb_ready_) {
            uint8_t rxf_n = 1, txe_n = 1, data = 0xFF;
            chip_.after_edge(card_->usb_oe_n, &rxf_n, &txe_n, &data);
            card_->usb_rxf_n = rxf_n;
            card_->usb_txe_n = txe_n;
            card_->usb_d_in = card_->usb_d_oe ? card_->usb_d_out : data;
            host_.parse(chip_.received(), now_ps_);

            // MDIO buses with a PHY on each
            mdio_[0].edge(card_->feed_mdc, card_->feed_mdio_out, card_->feed_mdio_oe);
            card_->feed_mdio_in = mdio_[0].bus(card_->feed_mdio_out, card_->feed_mdio_oe);
            mdio_[1].edge(card_->out_mdc, card_->out_mdio_out, card_->out_mdio_oe);
            card_->out_mdio_in = mdio_[1].bus(card_->out_mdio_out, card_->out_mdio_oe);
        }
        if (edge[kBook] && clocks_[kBook].level()) book_edge();
        if (edge[kTx] && clocks_[kTx].level()) tx_rises_[clocks_[kTx].rises() % kRiseHistory] = now_ps_;
        if (edge[kTx] && clocks_[kTx].level() && ++tx_edges_ % 125 == 0) every_microsecond();
    }

    void run_ns(double ns) {
        double end = now_ps_ + ns * 1000;
        while (now_ps_ < end) step();
    }

    bool run_until(const std::function<bool()>& done, double timeout_ns) {
        double end = now_ps_ + timeout_ns * 1000;
        while (!done()) {
            if (now_ps_ >= end) return false;
            step();
        }
        return true;
    }

    // ---- host access

    // Send a command, some of them in two USB transfers with a pause between.
    uint8_t send(const std::vector<uint8_t>& bytes, double delay_ns = 0, bool may_split = true) {
        double at = now_ps_ + delay_ns * 1000;
        std::uniform_real_distribution<double> unit(0.0, 1.0);
        if (may_split && bytes.size() > 1 && unit(random_) < 0.15) {
            size_t cut = 1 + size_t(unit(random_) * double(bytes.size() - 1));
            chip_.send(std::vector<uint8_t>(bytes.begin(), bytes.begin() + long(cut)), at);
            chip_.send(std::vector<uint8_t>(bytes.begin() + long(cut), bytes.end()), at + 200e3 + 2e6 * unit(random_));
        } else {
            chip_.send(bytes, at);
        }
        return bytes[1];
    }

    UsbResponse wait(uint8_t tag, double timeout_ns = 300000) {
        if (!run_until([&] { return host_.has(tag); }, timeout_ns)) {
            expect(false, "Host bridge, Commands", "no response to command tag %u", tag);
            UsbResponse none;
            return none;
        }
        return host_.take(tag);
    }

    uint8_t write(uint16_t address, uint32_t data) {
        uint8_t tag = send(UsbHost::write_command(host_.next_tag(), address, data));
        UsbResponse response = wait(tag);
        expect(response.kind == 0x81 || response.status == kNoResponse, "Host bridge, Commands",
               "write response kind 0x%02x", response.kind);
        return response.status;
    }

    uint8_t read(uint16_t address, uint32_t* data) {
        uint8_t tag = send(UsbHost::read_command(host_.next_tag(), address));
        UsbResponse response = wait(tag);
        *data = response.data.empty() ? 0 : response.data[0];
        return response.status;
    }

    uint8_t block_read(uint16_t address, unsigned count, std::vector<uint32_t>* data) {
        uint8_t tag = send(UsbHost::block_command(host_.next_tag(), address, count));
        UsbResponse response = wait(tag);
        *data = response.data;
        return response.status;
    }

    // write that must succeed
    void set(uint16_t address, uint32_t data) {
        uint8_t status = write(address, data);
        expect(status == kDone, "Host bridge, Commands", "write of 0x%04x ended with status 0x%02x", address, status);
    }

    uint32_t get(uint16_t address) {
        uint32_t data = 0;
        uint8_t status = read(address, &data);
        expect(status == kDone, "Host bridge, Commands", "read of 0x%04x ended with status 0x%02x", address, status);
        return data;
    }

    UsbHost& host() { return host_; }
    MdioPhy& mdio(int bus) { return mdio_[bus]; }
    std::vector<OutputBurst>& feed_bursts(unsigned port) { return feed_bursts_[port]; }
    UsbChip& chip() { return chip_; }
    Vcard& card() { return *card_; }

    // ---- bring-up

    void power_up() {
        run_ns(2000);
        card_->board_reset = 0;
        release_rises_ = clocks_[kTx].rises();
        counting_ = true;
        monitoring_ = true;
        run_ns(500);
        usb_ready_ = true;
        chip_.set_capacity(7);

        // wait for the map clear and the engine sweeps
        bool ready = run_until_registers([&] {
            uint32_t status0 = 0, status1 = 0;
            if (read(arbiter_register(0, 3), &status0) != kDone || read(arbiter_register(1, 3), &status1) != kDone)
                return false;
            return !(status0 >> 7 & 1) && !(status1 >> 7 & 1);
        });
        expect(ready, "Line arbiter, Instrument map", "map clear did not finish");
        for (unsigned engine = 0; engine < 4; ++engine)
            expect((get(engine_register(engine, 8)) & 1) == 1, "Book engine, Reset", "engine %u not ready", engine);
        reference_.reset_book(uint64_t(now_ns()));
        expect(get(kRegId) == 0x4C4F4231, "Global registers", "id register");
        read_baseline();
    }

    // Feed port counters after power-up, before any frame was sent
    void read_baseline() {
        set(kRegSnapshot, 1);
        for (unsigned port = 0; port < 4; ++port) {
            std::vector<uint32_t> words;
            uint8_t status = block_read(feed_register(port, 0x10), 7, &words);
            expect(status == kDone && words.size() == 7, "Feed port, Registers", "counter read status 0x%02x", status);
            words.resize(7);
            for (int i = 0; i < 7; ++i) baseline_[port][i] = words[i];
        }
    }

    // Every counter starts from zero at configuration.
    void check_power_up_counters() {
        for (unsigned port = 0; port < 4; ++port)
            for (int i = 0; i < 7; ++i)
                expect(baseline_[port][i] == 0, "Feed port, Registers",
                       "port %u %s reads %u after power-up, before any frame", port, kFeedCounters[i],
                       baseline_[port][i]);
    }

    bool run_until_registers(const std::function<bool()>& done, double timeout_ns = 400000) {
        double end = now_ps_ + timeout_ns * 1000;
        while (now_ps_ < end) {
            if (done()) return true;
            run_ns(2000);
        }
        return false;
    }

    UdpAddress output_address(unsigned port) const {
        UdpAddress address;
        address.dest_mac = make_mac(0x01005E7F0001ull + port);
        address.source_mac = make_mac(0x020000000010ull + port);
        address.source_ip = 0x0A00000Au + port;
        address.dest_ip = 0xEF7F0001u + port;
        address.source_port = uint16_t(40000 + port);
        address.dest_port = uint16_t(41000 + port);
        address.ttl = uint8_t(32 + port);
        return address;
    }

    uint32_t feed_group(unsigned port) const { return 0xEF000001u | (port % 2 + 1) << 16 | (port / 2) << 8; }
    uint16_t feed_udp_port(unsigned port) const { return uint16_t(31000 + port); }

    // Instruments of each channel: per engine, count instruments at spread
    // slots and IDs, one of them with negative prices.
    void add_instruments(unsigned per_engine) {
        for (unsigned channel = 0; channel < 2; ++channel) {
            for (unsigned i = 0; i < per_engine * 2; ++i) {
                unsigned engine = i % 2;
                unsigned slot = 5 + 9 * (i / 2) + channel;
                uint16_t id = uint16_t(100 + 37 * i + 1000 * channel);
                int32_t base = i == 3 ? -700 : int32_t(20000 + 1500 * i + 100000 * channel);
                publishers_[channel].add(id, engine, slot, base);
            }
        }
    }

    void configure(bool subscribe = true) {
        note("configuring ports, maps, windows and masks");
        set(kRegPhyReset, 0);

        // feed ports
        for (unsigned port = 0; port < 4; ++port) {
            set(feed_register(port, 1), feed_group(port));
            set(feed_register(port, 2), feed_udp_port(port));
            set(feed_register(port, 0), 1);
        }

        // output headers
        for (unsigned port = 0; port < 2; ++port) {
            UdpAddress address = output_address(port);
            uint64_t dest = 0, source = 0;
            for (int i = 0; i < 6; ++i) {
                dest = dest << 8 | address.dest_mac.bytes[i];
                source = source << 8 | address.source_mac.bytes[i];
            }
            set(output_register(port, 0), uint32_t(dest >> 32));
            set(output_register(port, 1), uint32_t(dest));
            set(output_register(port, 2), uint32_t(source >> 32));
            set(output_register(port, 3), uint32_t(source));
            set(output_register(port, 4), address.source_ip);
            set(output_register(port, 5), address.dest_ip);
            set(output_register(port, 6), uint32_t(address.source_port) << 16 | address.dest_port);
            set(output_register(port, 7), address.ttl);
        }

        map_all();
        if (subscribe) subscribe_all();
        for (Traffic& traffic : traffic_)
            if (traffic.mode == Traffic::kSilent) traffic.mode = Traffic::kHeartbeats;
    }

    void map_instrument(unsigned channel, const FeedInstrument& instrument) {
        unsigned engine = channel * 2 + instrument.engine;
        set(base_register(engine, instrument.slot), uint32_t(instrument.base));
        reference_.write_base(uint64_t(now_ns()), engine, instrument.slot, instrument.base);
        set(map_register(channel, instrument.id), 1u << 8 | instrument.engine << 7 | instrument.slot);
        reference_.write_map(uint64_t(now_ns()), channel, instrument.id, true, instrument.engine, instrument.slot);
    }

    void map_all() {
        for (unsigned channel = 0; channel < 2; ++channel)
            for (const FeedInstrument& instrument : publishers_[channel].instruments()) map_instrument(channel, instrument);
    }

    // Port 0 takes every instrument, port 1 every one but the last of each channel.
    void subscribe_all() {
        for (unsigned port = 0; port < 2; ++port) {
            uint32_t words[16] = {};
            for (unsigned channel = 0; channel < 2; ++channel) {
                auto& list = publishers_[channel].instruments();
                for (size_t i = 0; i < list.size(); ++i) {
                    if (port == 1 && i + 1 == list.size()) continue;
                    unsigned index = (channel * 2 + list[i].engine) * 128 + list[i].slot;
                    words[index / 32] |= 1u << (index % 32);
                }
            }
            for (unsigned word = 0; word < 16; ++word) {
                if (words[word] == masks_[port][word]) continue;
                set(mask_register(port, word), words[word]);
                masks_[port][word] = words[word];
            }
        }
    }

    void set_mask_bit(unsigned port, unsigned index, bool on) {
        uint32_t& word = masks_[port][index / 32];
        word = on ? word | 1u << (index % 32) : word & ~(1u << (index % 32));
        set(mask_register(port, index / 32), word);
    }

    bool subscribed(unsigned port, unsigned index) const { return masks_[port][index / 32] >> (index % 32) & 1; }

    // ---- feed

    Publisher& publisher(unsigned channel) { return publishers_[channel]; }
    Traffic& traffic(unsigned channel) { return traffic_[channel]; }
    RgmiiDriver& driver(unsigned port) { return drivers_[port]; }
    Reference& reference() { return reference_; }

    // Send one packet of the channel on both lines, with the line's faults.
    void publish(unsigned channel, unsigned count) {
        lob::FeedPacket packet = publishers_[channel].packet(count);
        send_packet(channel, packet);
    }

    void send_packet(unsigned channel, const lob::FeedPacket& packet) {
        Traffic& traffic = traffic_[channel];
        std::uniform_real_distribution<double> unit(0.0, 1.0);
        packets_sent_[channel]++;
        books_.packet(packet);
        // At most one line of a packet is lost or damaged, so that no message is
        // missing from both. Bursts are the exception.
        int damaged = -1;
        int fault = 0;
        bool both_usable = true;
        for (int line = 0; line < 2; ++line) {
            unsigned port = channel * 2 + unsigned(line);
            if (!drivers_[port].link() || !clocks_[kRx + port].running() || traffic.burst[line] || blind_[port] ||
                drivers_[port].held() || silent_[port])
                both_usable = false;
        }
        for (int line = 0; line < 2 && damaged < 0 && both_usable; ++line) {
            double roll = unit(random_);
            if (roll < traffic.loss[line]) fault = 1;
            else if (roll < traffic.loss[line] + traffic.bad_fcs[line]) fault = 2;
            else if (roll < traffic.loss[line] + traffic.bad_fcs[line] + traffic.rx_error[line]) fault = 3;
            if (fault) damaged = line;
        }

        for (int line = 0; line < 2; ++line) {
            unsigned port = channel * 2 + unsigned(line);
            double at = now_ps_ + traffic.skew_ns[line] * 1000;
            if (!drivers_[port].link() || !clocks_[kRx + port].running() || silent_[port]) continue;
            if (traffic.burst[line] > 0) {
                traffic.burst[line]--;
                lost_[port]++;
                continue;
            }
            if (damaged == line && fault == 1) {
                lost_[port]++;
                continue;
            }

            // each line cuts some packets in two, differently
            std::vector<lob::FeedPacket> pieces;
            if (traffic.resplit && packet.messages.size() > 1 && unit(random_) < 0.35) {
                std::uniform_int_distribution<size_t> cut(1, packet.messages.size() - 1);
                size_t at_message = cut(random_);
                lob::FeedPacket first = packet, second = packet;
                first.messages.assign(packet.messages.begin(), packet.messages.begin() + long(at_message));
                second.messages.assign(packet.messages.begin() + long(at_message), packet.messages.end());
                second.seq = packet.seq + at_message;
                pieces.push_back(first);
                pieces.push_back(second);
            } else {
                pieces.push_back(packet);
            }

            for (size_t i = 0; i < pieces.size(); ++i) {
                const lob::FeedPacket& piece = pieces[i];
                bool hit = damaged == line && i + 1 == pieces.size();
                queue_frame(port, piece, at, hit && fault == 2, hit && fault == 3);
                if (unit(random_) < traffic.duplicate[line]) queue_frame(port, piece, at, false, false);
            }
            if (unit(random_) < traffic.runt[line]) queue_junk(port, at, true);
            if (unit(random_) < traffic.foreign[line]) queue_junk(port, at, false);
        }
    }

    void queue_frame(unsigned port, const lob::FeedPacket& packet, double at_ps, bool bad_fcs, bool rx_error) {
        FrameMeta meta;
        meta.channel = port / 2;
        meta.line = int(port % 2);
        meta.payload = lob::encode_packet(packet);
        meta.first_seq = packet.seq;
        meta.count = unsigned(packet.messages.size());
        meta.good = !bad_fcs && !rx_error;
        meta.kind = meta.good ? kGoodFrame : kDamagedFrame;

        UdpAddress address;
        address.dest_mac = group_mac(feed_group(port));
        address.source_mac = make_mac(0x020000000100ull + port);
        address.source_ip = 0x0A010001u + port;
        address.dest_ip = feed_group(port);
        address.source_port = 5000;
        address.dest_port = feed_udp_port(port);
        address.ttl = 8;

        WireFrame frame;
        frame.bytes = wire_bytes(udp_frame(address, meta.payload));
        if (bad_fcs) frame.bytes.back() ^= 0x40;
        if (rx_error) frame.error_byte = int(8 + 42 + random_() % meta.payload.size());
        frame.not_before_ps = at_ps;
        frame.tag = next_tag_++;
        frames_[frame.tag] = meta;
        drivers_[port].queue(frame);
    }

    // IGMPv2 general query to 224.0.0.1, with the Router Alert option
    void queue_query(unsigned port) {
        std::vector<uint8_t> body(60, 0);
        Mac all = make_mac(0x01005E000001ull);
        Mac source = make_mac(0x020000000200ull);
        for (int i = 0; i < 6; ++i) {
            body[i] = all.bytes[i];
            body[6 + i] = source.bytes[i];
        }
        put16(body, 12, 0x0800);
        body[14] = 0x46;
        body[15] = 0xC0;
        put16(body, 16, 32);
        body[22] = 1;
        body[23] = 2;
        put32(body, 26, 0x0A000001);
        put32(body, 30, 0xE0000001);
        put32(body, 34, 0x94040000);
        put16(body, 24, ip_checksum(&body[14], 24));
        body[38] = 0x11;
        body[39] = 100;
        put16(body, 40, ip_checksum(&body[38], 8));

        WireFrame frame;
        frame.bytes = wire_bytes(body);
        frame.not_before_ps = now_ps_;
        frame.tag = next_tag_++;
        FrameMeta meta;
        meta.kind = kQueryFrame;
        frames_[frame.tag] = meta;
        drivers_[port].queue(frame);
    }

    double last_query_ps(unsigned port) const { return last_query_ps_[port]; }

    // a runt, or a good frame for another group
    void queue_junk(unsigned port, double at_ps, bool runt) {
        WireFrame frame;
        UdpAddress address;
        address.dest_mac = group_mac(runt ? feed_group(port) : 0xEF0A0A0Au);
        address.dest_ip = runt ? feed_group(port) : 0xEF0A0A0Au;
        address.dest_port = feed_udp_port(port);
        std::vector<uint8_t> payload(runt ? 0 : 64, 0x5A);
        std::vector<uint8_t> body = udp_frame(address, payload);
        if (runt) body.resize(40);
        frame.bytes = wire_bytes(body);
        frame.not_before_ps = at_ps;
        frame.tag = next_tag_++;
        FrameMeta meta;
        meta.good = false;
        meta.kind = runt ? kRuntFrame : kForeignFrame;
        frames_[frame.tag] = meta;
        drivers_[port].queue(frame);
    }

    // Counters of the card against what the testbench sent and saw. A port
    // whose frames were cut or dropped by a reset is left out.
    void set_counts_exact(unsigned port, bool exact) { feed_exact_[port] = exact; }
    void set_builder_exact(bool exact) { builder_exact_ = exact; }

    void check_counters() {
        for (Traffic& traffic : traffic_) traffic.mode = Traffic::kSilent;
        run_until([&] {
            for (const RgmiiDriver& driver : drivers_)
                if (driver.queued()) return false;
            return true;
        }, 200000);
        run_ns(3000);
        set(kRegSnapshot, 1);
        for (unsigned port = 0; port < 4; ++port) {
            if (!feed_exact_[port]) {
                note("feed port %u counters not compared, its frames were cut", port);
                continue;
            }
            std::vector<uint32_t> words;
            uint8_t status = block_read(feed_register(port, 0x10), 7, &words);
            if (!expect(status == kDone && words.size() == 7, "Feed port, Registers", "counter read status 0x%02x",
                        status))
                continue;
            uint64_t sent[7] = {sent_kind_[port][kGoodFrame], sent_kind_[port][kDamagedFrame],
                                sent_kind_[port][kRuntFrame], sent_kind_[port][kForeignFrame], 0, 0, 0};
            for (int i = 0; i < 7; ++i) {
                uint32_t counted = words[i] - baseline_[port][i];
                expect(counted == uint32_t(sent[i]), "Feed port operation",
                       "port %u %s rose by %u, %llu such frames sent", port, kFeedCounters[i], counted,
                       (unsigned long long)sent[i]);
            }
        }
        for (unsigned port = 0; port < 2; ++port) {
            std::vector<uint32_t> words;
            uint8_t status = block_read(output_register(port, 0x10), 2, &words);
            if (expect(status == kDone && words.size() == 2, "Output port, Registers", "counter read status 0x%02x",
                       status)) {
                expect(words[0] == uint32_t(frames_seen_[port]), "Output port, Registers",
                       "port %u FRAMES is %u, %llu frames received", port, words[0],
                       (unsigned long long)frames_seen_[port]);
                expect(words[1] == uint32_t(bytes_seen_[port]), "Output port, Registers",
                       "port %u BYTES is %u, %llu bytes received", port, words[1], (unsigned long long)bytes_seen_[port]);
            }
            if (!builder_exact_) continue;
            status = block_read(builder_register(port, 0x10), 2, &words);
            if (expect(status == kDone && words.size() == 2, "Snapshot builder, Registers", "counter read status 0x%02x",
                       status)) {
                expect(words[0] == uint32_t(frames_since_reset_[port]), "Snapshot builder, Registers",
                       "port %u FRAMES is %u, %llu frames received", port, words[0],
                       (unsigned long long)frames_since_reset_[port]);
                expect(words[1] == uint32_t(records_taken_[port]), "Snapshot builder, Registers",
                       "port %u RECORDS is %u, %llu records received", port, words[1],
                       (unsigned long long)records_taken_[port]);
            }
            status = block_read(uint16_t(0x7800 + 0x40 * port), 64, &words);
            if (!expect(status == kDone && words.size() == 64, "Snapshot builder, Latency histograms",
                        "histogram read status 0x%02x", status))
                continue;
            int wrong = 0;
            for (unsigned bin = 0; bin < 64; ++bin) {
                if (words[bin] == uint32_t(histogram_[port][bin])) continue;
                if (wrong++ < 3)
                    expect(false, "Snapshot builder, Latency histograms", "port %u bin %u is %u, %llu records that old",
                           port, bin, words[bin], (unsigned long long)histogram_[port][bin]);
            }
            if (wrong == 0) checks_++;
        }
    }

    // Hold a port's frames away from the model, for frames that a reset drops.
    void set_model_blind(unsigned port, bool blind) { blind_[port] = blind; }

    void set_link(unsigned port, bool up) {
        drivers_[port].set_link(up);
        if (!up) drivers_[port].drop_queue();
        reference_.link(uint64_t(now_ns()), port / 2, int(port % 2), up && clocks_[kRx + port].running());
    }

    uint64_t lost(unsigned port) const { return lost_[port]; }
    uint64_t good_frames_delivered(unsigned port) const { return sent_kind_[port][kGoodFrame]; }
    uint64_t packets_sent(unsigned channel) const { return packets_sent_[channel]; }
    double last_delivery_ps(unsigned port) const { return last_delivery_ps_[port]; }
    uint64_t last_delivery_seq(unsigned port) const { return last_delivery_seq_[port]; }

    // earliest delivery of a message, or nullptr
    const Delivery* first_delivery(unsigned channel, uint64_t seq) const {
        auto found = deliveries_.find(delivery_key(channel, seq));
        if (found == deliveries_.end() || found->second.empty()) return nullptr;
        const Delivery* first = &found->second.front();
        for (const Delivery& delivery : found->second)
            if (delivery.rise_ps < first->rise_ps) first = &delivery;
        return first;
    }

    // Require each record's rxtime to come from the first line that carried
    // lastseq, when the other line carried it at least this much later.
    void set_first_line_margin(double ns) { first_line_margin_ps_ = ns * 1000; }
    uint64_t first_line_checked() const { return first_line_checked_; }

    // A book-domain reset clears the masks and restarts the publication numbers.
    void book_was_reset() {
        for (auto& port : masks_)
            for (uint32_t& word : port) word = 0;
        for (unsigned port = 0; port < 2; ++port) {
            frames_since_reset_[port] = 0;
            records_taken_[port] = 0;
            for (uint64_t& bin : histogram_[port]) bin = 0;
        }
        reset_pubseq(0);
        reset_pubseq(1);
        reference_.reset_book(uint64_t(now_ns()));
        order_.restart();
    }

    // The time base restarts with the board reset.
    void board_reset(bool on) {
        card_->board_reset = on;
        if (!on) release_rises_ = clocks_[kTx].rises();
    }

    // ---- output

    void set_cut_frames_allowed(bool allowed) { cut_allowed_ = allowed; }

    std::function<void(const ReceivedRecord&)> on_record;
    std::function<void(int, bool)> before_edge;

    // Check every record still pending against the model.
    void check_pending(bool all) {
        reference_.sync(uint64_t(now_ns()));
        while (!pending_.empty() && (all || pending_.front().check_after_ns <= now_ns())) {
            check_record(pending_.front());
            pending_.pop_front();
        }
    }

    // Wait until both outputs have gone quiet, then check every record.
    void drain_outputs(double quiet_ns = 40000) {
        double last = now_ps_;
        uint64_t seen = records_seen_;
        run_until([&] {
            if (records_seen_ != seen || monitors_[0].active() || monitors_[1].active()) {
                seen = records_seen_;
                last = now_ps_;
            }
            return now_ps_ - last > quiet_ns * 1000;
        }, 4000000);
        check_pending(true);
    }

    // Every subscribed instrument's last record must show the model's final state.
    void check_final_state() {
        int compared = 0;
        for (unsigned port = 0; port < 2; ++port) {
            for (unsigned channel = 0; channel < 2; ++channel) {
                for (const FeedInstrument& instrument : publishers_[channel].instruments()) {
                    lob::MapEntry entry = reference_.arbiter(channel).map(instrument.id);
                    if (!entry.valid) continue;
                    unsigned engine = channel * 2 + entry.engine;
                    if (!subscribed(port, engine * 128 + entry.slot)) continue;
                    PublicationRecord expected = reference_.current(engine, entry.slot);
                    auto found = last_record_[port].find(channel << 16 | instrument.id);
                    compared++;
                    if (!expect(found != last_record_[port].end(), "Conflation and output",
                                "port %u never published instrument %u", port, instrument.id))
                        continue;
                    // A snapshot level that changes nothing moves lastseq without a report.
                    PublicationRecord seen = found->second;
                    seen.rxtime = 0;
                    seen.lastseq = expected.lastseq;
                    expect(seen == expected, "Conflation and output",
                           "port %u last record of instrument %u is not the final state: seen %s, model %s", port,
                           instrument.id, record_text(seen).c_str(), record_text(expected).c_str());
                }
            }
        }
        note("final state compared for %d instrument records", compared);
    }

    const PublicationRecord* last_record(unsigned port, unsigned channel, uint16_t id) const {
        auto found = last_record_[port].find(channel << 16 | id);
        return found == last_record_[port].end() ? nullptr : &found->second;
    }

    uint64_t records_seen() const { return records_seen_; }
    uint64_t frames_seen(unsigned port) const { return frames_seen_[port]; }
    unsigned largest_frame() const { return largest_frame_; }
    uint64_t max_age(unsigned port) const { return max_age_[port]; }
    void clear_max_age() { max_age_[0] = max_age_[1] = 0; }
    int64_t lag_min() const { return lag_seen_min_; }
    int64_t lag_max() const { return lag_seen_max_; }
    uint64_t rxtime_checked() const { return rxtime_checked_; }

    void reset_pubseq(unsigned port) { last_pubseq_[port] = 0; }
    void set_pubseq_holes_allowed(bool allowed) { holes_allowed_ = allowed; }

    // Read the arbiter counters after one snapshot.
    std::vector<uint32_t> arbiter_counters(unsigned channel) {
        set(kRegSnapshot, 1);
        std::vector<uint32_t> words;
        uint8_t status = block_read(arbiter_register(channel, 0x10), 16, &words);
        expect(status == kDone && words.size() == 16, "Line arbiter, Counters", "counter block read status 0x%02x",
               status);
        words.resize(16);
        return words;
    }

    // older_session lies outside the block of sixteen, in the same snapshot
    uint32_t arbiter_older_session(unsigned channel) {
        set(kRegSnapshot, 1);
        return get(arbiter_register(channel, kOlderSession));
    }

    // ---- probes

#ifdef RTL_PROBES
    unsigned rx_level(unsigned port) const {
        return unsigned(card_->rootp->card__DOT__line_level >> (10 * port)) & 0x3ff;
    }
    bool rx_pop(unsigned port) const { return card_->rootp->card__DOT__line_pop >> port & 1; }
    bool rx_link(unsigned port) const { return card_->rootp->card__DOT__line_link >> port & 1; }
    bool domain_reset(int domain) const {
        switch (domain) {
        case 4: return card_->rootp->card__DOT__tx_reset;
        case 5: return card_->rootp->card__DOT__book_reset;
        case 6: return card_->rootp->card__DOT__usb_reset;
        default: return card_->rootp->card__DOT__rx_reset >> domain & 1;
        }
    }
    bool domain_valid(int domain) const {
        switch (domain) {
        case 4: return card_->rootp->card__DOT__tx_reg_valid;
        case 5: return card_->rootp->card__DOT__book_reg_valid;
        default: return card_->rootp->card__DOT__rx_reg_valid >> domain & 1;
        }
    }
    bool engine_changed(unsigned engine, unsigned slot) const {
        return (card_->rootp->card__DOT__engine_changed_valid >> engine & 1) &&
               (card_->rootp->card__DOT__engine_changed_slot >> (7 * engine) & 0x7f) == slot;
    }
    bool output_commit(unsigned port) const { return card_->rootp->card__DOT__out_commit >> port & 1; }
    SenderProbe sender_probe(unsigned port) const {
#define SENDER_PROBE(n)                                                                                      \
    SenderProbe{card_->rootp->card__DOT__feed##n##__DOT__igmp__DOT__link_last != 0,                        \
                card_->rootp->card__DOT__feed##n##__DOT__igmp__DOT__link_rose != 0,                        \
                card_->rootp->card__DOT__feed##n##__DOT__igmp__DOT__command_leave != 0,                    \
                card_->rootp->card__DOT__feed##n##__DOT__igmp__DOT__start != 0,                            \
                card_->rootp->card__DOT__feed##n##__DOT__igmp__DOT__sending_leave != 0}
        switch (port) {
        case 0: return SENDER_PROBE(0);
        case 1: return SENDER_PROBE(1);
        case 2: return SENDER_PROBE(2);
        default: return SENDER_PROBE(3);
        }
#undef SENDER_PROBE
    }
    static constexpr bool kProbes = true;
#else
    bool engine_changed(unsigned, unsigned) const { return false; }
    bool output_commit(unsigned) const { return false; }
    bool domain_valid(int) const { return false; }
    unsigned rx_level(unsigned) const { return 0; }
    bool rx_pop(unsigned) const { return false; }
    bool rx_link(unsigned) const { return false; }
    bool domain_reset(int) const { return false; }
    SenderProbe sender_probe(unsigned) const { return SenderProbe{}; }
    static constexpr bool kProbes = false;
#endif

    unsigned max_level(unsigned port) const { return max_level_[port]; }
    void clear_max_level() {
        for (unsigned& level : max_level_) level = 0;
    }

private:
    void set_clocks() {
        uint8_t rx = 0;
        for (int n = 0; n < 4; ++n) rx |= uint8_t(clocks_[kRx + n].level()) << n;
        card_->rx_clk = rx;
        card_->tx_clk = clocks_[kTx].level();
        card_->book_clk = clocks_[kBook].level();
        card_->usb_clk = clocks_[kUsb].level();
    }

    void book_edge() {
        for (unsigned port = 0; port < 4; ++port) {
            unsigned level = rx_level(port);
            if (level > max_level_[port]) max_level_[port] = level;
            note_arrival(port, level);
        }
    }

    // A frame's words become visible to the book domain one after another
    // at the receive clock's rate, and frames on one line are further apart
    // than that, so a cycle that publishes words after one that published
    // none shows the first word of a new frame.
    void note_arrival(unsigned port, unsigned level) {
        int published = int(level) - int(arrival_level_[port]) + (arrival_pop_[port] ? 1 : 0);
        bool rising = published > 0;
        if (rising && !arrival_rising_[port]) reference_.arrive(uint64_t(now_ns()), port);
        arrival_rising_[port] = rising;
        arrival_level_[port] = level;
        arrival_pop_[port] = rx_pop(port);
    }

    // publishing schedule and lazy checks
    void every_microsecond() {
        // The port holds rx_link low while its receive clock is stopped.
        for (unsigned port = 0; port < 4; ++port) {
            bool running = clocks_[kRx + port].running();
            if (running == rx_running_[port]) continue;
            rx_running_[port] = running;
            reference_.link(uint64_t(now_ns()), port / 2, int(port % 2), running && drivers_[port].link());
        }

        for (unsigned channel = 0; channel < 2; ++channel) {
            Traffic& traffic = traffic_[channel];
            unsigned a = channel * 2, b = a + 1;
            if (traffic.mode != last_mode_[channel]) {
                last_mode_[channel] = traffic.mode;
                next_publish_[channel] = now_ps_;
            }
            switch (traffic.mode) {
            case Traffic::kSilent:
                break;
            case Traffic::kHeartbeats:
                if (now_ps_ >= next_publish_[channel]) {
                    send_packet(channel, publishers_[channel].heartbeat_packet());
                    next_publish_[channel] = now_ps_ + 90e6;
                }
                break;
            case Traffic::kRunning:
                if (now_ps_ >= next_publish_[channel]) {
                    std::uniform_int_distribution<unsigned> count(traffic.count_min, traffic.count_max);
                    publish(channel, count(random_));
                    std::uniform_real_distribution<double> jitter(0.5, 1.5);
                    next_publish_[channel] = now_ps_ + traffic.interval_ns * 1000 * jitter(random_);
                    std::uniform_real_distribution<double> unit(0.0, 1.0);
                    if (unit(random_) < traffic.stall) next_publish_[channel] += (10e6 + 70e6 * unit(random_));
                }
                break;
            case Traffic::kLineRate:
                if (drivers_[a].queued() <= 1 && drivers_[b].queued() <= 1) publish(channel, 91);
                break;
            }
        }
        if (!pending_.empty() && pending_.front().check_after_ns <= now_ns()) check_pending(false);
    }

    void delivered(unsigned port, const WireFrame& frame, double now_ps) {
        auto found = frames_.find(frame.tag);
        if (found == frames_.end()) return;
        FrameMeta meta = found->second;
        frames_.erase(found);
        sent_kind_[port][meta.kind == kQueryFrame ? kForeignFrame : meta.kind]++;
        if (meta.kind == kQueryFrame) last_query_ps_[port] = now_ps;
        if (!meta.good) return;

        int64_t time_base_now = time_base();
        double period_ps = 2 * clocks_[kRx + port].half_period();
        int64_t earliest = time_base_at(now_ps - 3 * period_ps - kLagEdgePs);
        int64_t latest = time_base_at(now_ps - 2 * period_ps + kLagEdgePs);
        for (unsigned i = 0; i < meta.count; ++i) {
            Delivery delivery;
            delivery.line = meta.line;
            delivery.rise_ps = now_ps;
            delivery.time_base = time_base_now;
            delivery.earliest = earliest;
            delivery.latest = latest;
            deliveries_[delivery_key(meta.channel, meta.first_seq + i)].push_back(delivery);
        }
        last_delivery_ps_[port] = now_ps;
        if (meta.count > 0) last_delivery_seq_[port] = meta.first_seq;
        if (blind_[port]) return;
        reference_.packet(uint64_t(now_ps / 1000), meta.channel, meta.line, meta.payload, uint32_t(time_base_now - 2));
    }

    static uint64_t delivery_key(unsigned channel, uint64_t seq) { return seq << 1 | (channel & 1); }

    void received(unsigned port, const OutputBurst& burst) {
        if (burst.gap_before < 12 && frames_seen_[port] > 0) {
            expect(false, "Output port, Frame format", "port %u: %u idle bytes before a frame", port, burst.gap_before);
        }
        expect(!burst.error, "Output port", "port %u: TX_ER asserted in a frame", port);
        ParsedUdp parsed = parse_udp(burst.bytes, output_address(port));
        if (!parsed.good) {
            if (cut_allowed_) {
                note("port %u: frame cut by the transmit reset (%s)", port, parsed.error.c_str());
                return;
            }
            expect(false, "Output port, Frame format", "port %u: %s", port, parsed.error.c_str());
            return;
        }
        frames_seen_[port]++;
        frames_since_reset_[port]++;
        bytes_seen_[port] += burst.bytes.size() - 8;

        lob::FrameHeader header;
        std::vector<PublicationRecord> records;
        if (!expect(lob::decode_frame(parsed.payload.data(), parsed.payload.size(), &header, &records),
                    "Publication format", "port %u: payload of %zu bytes does not decode", port, parsed.payload.size()))
            return;
        expect(header.port == port, "Publication format, Frame header", "port field %u on port %u", header.port, port);
        expect(header.levels == kLevels, "Publication format, Frame header", "levels field %u", header.levels);
        if (header.count > largest_frame_) largest_frame_ = header.count;
        expect(parsed.payload[3] == 0, "Publication format, Frame header", "reserved byte not zero");

        // publication numbers count up by one
        bool hole = holes_allowed_;
        if (last_pubseq_[port] == 0) {
            expect(header.pubseq == 1 || hole, "Publication format, Frame header",
                   "port %u: first pubseq %llu after reset", port, (unsigned long long)header.pubseq);
        } else {
            expect(header.pubseq == last_pubseq_[port] + 1 || (hole && header.pubseq > last_pubseq_[port]),
                   "Publication format, Frame header", "port %u: pubseq %llu after %llu", port,
                   (unsigned long long)header.pubseq, (unsigned long long)last_pubseq_[port]);
        }
        last_pubseq_[port] = header.pubseq;

        // send time is the time base at frame start
        int64_t since_start = int64_t(burst.address_time) - int64_t(header.sent);
        expect(since_start >= 0 && since_start < int64_t(3 * kFrameNs / 8), "Publication format, Frame header",
               "port %u: sent %u is %lld cycles before the frame reached the wire", port, header.sent,
               (long long)since_start);

        for (const PublicationRecord& record : records) {
            records_seen_++;
            ReceivedRecord received;
            received.port = port;
            received.record = record;
            received.header = header;
            received.address_ps = burst.address_ps;
            received.check_after_ns = now_ns() + 20000;
            pending_.push_back(received);
            last_record_[port][unsigned(record.channel) << 16 | record.instr] = record;
            if (options_.trace == int(record.instr))
                note("port %u pubseq %llu: %s", port, (unsigned long long)header.pubseq, record_text(record).c_str());
            check_order(port, record);
            if (!(record.flags & 1) && record.instr != 0xffff) {
                std::string problem = books_.check(record);
                expect(problem.empty(), "Book engine, Messages", "port %u good record %s: %s", port,
                       record_text(record).c_str(), problem.c_str());
            }

            uint32_t age = header.sent - record.rxtime;
            if (record.lastseq != 0 && age < 0x80000000u && age > max_age_[port]) max_age_[port] = age;
            records_taken_[port]++;
            if (record.lastseq != 0 || record.rxtime != 0) {
                unsigned bin = age >= 0x80000000u ? 0 : std::min(age / 2, 63u);
                histogram_[port][bin]++;
            }
            if (on_record) on_record(received);
        }
    }

    void check_record(const ReceivedRecord& received) {
        const PublicationRecord& record = received.record;
        std::string problem = reference_.check(record);
        expect(problem.empty(), "Publication format, Record", "port %u record %s: %s", received.port,
               record_text(record).c_str(), problem.c_str());

        // subscription
        if (record.instr != 0xffff && record.channel < 2) {
            lob::MapEntry entry = reference_.arbiter(record.channel).map(record.instr);
            if (entry.valid) {
                unsigned index = (record.channel * 2 + entry.engine) * 128 + entry.slot;
                expect(subscribed(received.port, index) || removed_[received.port].count(index),
                       "Conflation and output", "port %u published slot %u, which it does not subscribe",
                       received.port, index);
            }
        }

        // receive time of the frame that carried lastseq
        if (record.lastseq == 0) {
            expect(record.rxtime == 0, "Publication format, Record", "rxtime %u with lastseq 0", record.rxtime);
            return;
        }
        auto found = deliveries_.find(delivery_key(record.channel, record.lastseq));
        if (!expect(found != deliveries_.end(), "Publication format, Record",
                    "lastseq %llu of channel %u was never delivered", (unsigned long long)record.lastseq,
                    record.channel))
            return;
        bool matched = false;
        int64_t nearest = INT64_MAX;
        for (const Delivery& delivery : found->second) {
            int64_t lag = delivery.time_base - int64_t(record.rxtime);
            if (std::llabs(lag) < std::llabs(nearest)) nearest = lag;
            if (int64_t(record.rxtime) >= delivery.earliest && int64_t(record.rxtime) <= delivery.latest && !matched) {
                matched = true;
                lag_seen_min_ = std::min(lag_seen_min_, lag);
                lag_seen_max_ = std::max(lag_seen_max_, lag);
            }
        }
        rxtime_checked_++;
        const Delivery* first = first_delivery(record.channel, record.lastseq);
        if (first_line_margin_ps_ > 0 && first) {
            bool alone = true;
            for (const Delivery& delivery : found->second)
                if (delivery.line != first->line && delivery.rise_ps - first->rise_ps < first_line_margin_ps_) alone = false;
            if (alone) {
                first_line_checked_++;
                expect(int64_t(record.rxtime) >= first->earliest && int64_t(record.rxtime) <= first->latest, "Data flow",
                       "rxtime %u of lastseq %llu is not that of line %c, which carried it first", record.rxtime,
                       (unsigned long long)record.lastseq, first->line == 0 ? 'A' : 'B');
            }
        }
        expect(matched, "Time base", "rxtime %u of lastseq %llu is %lld cycles from its frame's last FCS byte",
               record.rxtime, (unsigned long long)record.lastseq, (long long)nearest);
    }

    // Feed the order checker. With the planted fault, one record is held back
    // and given to the checker after the next record of its instrument.
    void check_order(unsigned port, const PublicationRecord& record) {
        if (options_.plant_reorder && !planted_done_) {
            if (!planted_held_ && port == 0 && record.lastseq != 0 && records_seen_ > 200) {
                planted_held_ = true;
                planted_record_ = record;
                note("planted fault: holding back port 0 record %s", record_text(record).c_str());
                return;
            }
            if (planted_held_ && port == 0 && record.channel == planted_record_.channel &&
                record.instr == planted_record_.instr && record.lastseq > planted_record_.lastseq) {
                planted_done_ = true;
                order_record(port, record);
                order_record(port, planted_record_);
                return;
            }
        }
        order_record(port, record);
    }

    void order_record(unsigned port, const PublicationRecord& record) {
        std::string problem = order_.observe(port, record, books_.ordinal(record.channel, record.lastseq));
        expect(problem.empty(), "Conflation and output", "port %u: %s", port, problem.c_str());
    }

public:
    void mark_removed(unsigned port, unsigned index) { removed_[port][index] = true; }

    FeedBooks& books() { return books_; }
    OrderCheck& order() { return order_; }

    // A map write that moves an instrument to another slot starts its order again.
    void instrument_moved(unsigned channel, uint16_t id) { order_.restart(channel, id); }

    // The line's source stops sending, while its PHY keeps link.
    void set_line_silent(unsigned port, bool silent) { silent_[port] = silent; }

private:
    Options options_;
    std::string name_;
    std::unique_ptr<VerilatedContext> context_;
    std::unique_ptr<Vcard> card_;
    Reference reference_;
    FeedBooks books_;
    OrderCheck order_;
    bool planted_held_ = false;
    bool planted_done_ = false;
    PublicationRecord planted_record_;
    std::mt19937_64 random_;

    Clock clocks_[kClocks];
    double now_ps_ = 0;
    uint64_t tx_edges_ = 0;
    static constexpr uint64_t kRiseHistory = 64;
    double tx_rises_[kRiseHistory] = {};
    uint64_t release_rises_ = 0;
    bool counting_ = false;
    bool monitoring_ = false;

    RgmiiDriver drivers_[4];
    RgmiiMonitor monitors_[2];
    RgmiiMonitor feed_monitors_[4];
    std::vector<OutputBurst> feed_bursts_[4];
    MdioPhy mdio_[2];
    UsbChip chip_;
    UsbHost host_;
    bool usb_ready_ = false;

    std::vector<Publisher> publishers_;
    Traffic traffic_[2];
    double next_publish_[2] = {0, 0};
    Traffic::Mode last_mode_[2] = {Traffic::kHeartbeats, Traffic::kHeartbeats};
    uint64_t packets_sent_[2] = {};
    uint64_t next_tag_ = 1;
    std::unordered_map<uint64_t, FrameMeta> frames_;
    std::unordered_map<uint64_t, std::vector<Delivery>> deliveries_;
    bool blind_[4] = {};
    bool rx_running_[4] = {true, true, true, true};
    bool silent_[4] = {};
    uint64_t lost_[4] = {};
    double last_delivery_ps_[4] = {};
    double last_query_ps_[4] = {};
    uint64_t last_delivery_seq_[4] = {};

    uint32_t masks_[2][16] = {};
    std::map<unsigned, bool> removed_[2];
    std::deque<ReceivedRecord> pending_;
    std::unordered_map<uint32_t, PublicationRecord> last_record_[2];
    uint64_t last_pubseq_[2] = {};
    bool cut_allowed_ = false;
    bool holes_allowed_ = false;
    uint64_t records_seen_ = 0;
    unsigned largest_frame_ = 0;
    uint64_t frames_seen_[2] = {};
    uint64_t max_age_[2] = {};
    int64_t lag_seen_min_ = INT64_MAX;
    int64_t lag_seen_max_ = INT64_MIN;
    uint64_t rxtime_checked_ = 0;
    unsigned max_level_[4] = {};
    uint64_t sent_kind_[4][4] = {};
    uint32_t baseline_[4][7] = {};
    bool feed_exact_[4] = {true, true, true, true};
    bool builder_exact_ = true;
    unsigned arrival_level_[4] = {};
    bool arrival_pop_[4] = {};
    bool arrival_rising_[4] = {};
    uint64_t frames_since_reset_[2] = {};
    uint64_t records_taken_[2] = {};
    uint64_t bytes_seen_[2] = {};
    uint64_t histogram_[2][64] = {};
    double first_line_margin_ps_ = 0;
    uint64_t first_line_checked_ = 0;

    int failures_ = 0;
    int checks_ = 0;
};

}  // namespace top
