// RGMII feed driver and output monitor
#pragma once

#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <deque>
#include <functional>
#include <random>
#include <vector>

namespace top {

// Taps of the receive delay cells, as the RTL model of the capture or the
// netlist's DELAYF models report them, by feed port and pin (pin 4 is RX_CTL).
struct DelayTaps {
    int tap[4][5];
    bool seen[4][5];
};

inline DelayTaps& delay_taps() {
    static DelayTaps taps = {};
    return taps;
}

// Clock and data relation at the receive capture registers, in ps. The PHY
// delays RXC (RGMII-ID), so each nibble is centred on its RXC edge at the
// pins. The clock reaches the registers insertion_ps later, and each data
// pin its delay cell's taps later. The windows are the budget's, after board
// mismatch and input buffer spread, and the tap step is the budget's
// assumed 25 ps.
struct RgmiiTiming {
    bool phy_delay = true;
    double insertion_ps = 975;
    double tap_ps = 25;
    double centred_valid_ps = 1200 - 100 - 50;
    double aligned_skew_ps = 500 + 100 + 50;
    double setup_ps = 305;
    double hold_ps = 197;

    // nibbles generated ahead of the register, which bounds the insertion delay
    static constexpr int kAhead = 4;
    static constexpr double kLargestInsertionPs = 16000;

    // Take the PHY mode and the insertion delay from the environment:
    // RGMII_PHY_DELAY=off, RGMII_INSERTION_PS=<ps for every port> or
    // <port 0>,<port 1>,<port 2>,<port 3>. The default of 975 ps puts the
    // default tap 39 in the middle of the window.
    static RgmiiTiming from_environment(unsigned port) {
        RgmiiTiming timing;
        const char* delay = std::getenv("RGMII_PHY_DELAY");
        const char* insertion = std::getenv("RGMII_INSERTION_PS");
        if (delay && std::strcmp(delay, "off") == 0) timing.phy_delay = false;
        if (insertion) {
            const char* field = insertion;
            for (unsigned n = 0; n < port && field; ++n) {
                field = std::strchr(field, ',');
                if (field) field++;
            }
            timing.insertion_ps = std::atof(field ? field : insertion);
            check_insertion(timing.insertion_ps);
        }
        if (delay || insertion)
            std::printf("  rgmii: port %u PHY receive delay %s, RXC insertion delay %.0f ps\n", port,
                        timing.phy_delay ? "on" : "off", timing.insertion_ps);
        return timing;
    }

    static void check_insertion(double ps) {
        if (ps < 0 || ps > kLargestInsertionPs) {
            std::fprintf(stderr, "rgmii: insertion delay %.0f ps outside 0 to %.0f ps\n", ps, kLargestInsertionPs);
            std::exit(2);
        }
    }

    // Which nibble a register captures, counted in edges from its own edge,
    // given the half period and the tap of its cell. False when the sample
    // falls inside a transition.
    bool capture(double half_ps, int tap, int* offset) const {
        double shift = insertion_ps - tap * tap_ps;
        double start = phy_delay ? -centred_valid_ps : aligned_skew_ps;
        double stop = phy_delay ? centred_valid_ps : half_ps - aligned_skew_ps;
        for (int edges = -1; edges <= kAhead; ++edges) {
            double at = shift - edges * half_ps;
            if (at - setup_ps > start && at + hold_ps < stop) {
                *offset = edges;
                return true;
            }
        }
        return false;
    }
};

// A burst for the wire, preamble to FCS
struct WireFrame {
    std::vector<uint8_t> bytes;
    double not_before_ps = 0;
    int error_byte = -1;
    uint64_t tag = 0;
};

// Drives RXD and RX_CTL of one feed port. The wire is generated kAhead edges
// before the registers see it, so that a clock delayed past the data can
// capture a later nibble. Each register takes the nibble that its timing
// selects, or noise inside a transition.
class RgmiiDriver {
public:
    RgmiiDriver() : noise_(1) {
        for (int n = 0; n <= RgmiiTiming::kAhead; ++n) line_.push_back({0, 0});
    }

    // Set the port, and take its timing from the environment.
    void attach(unsigned port) {
        port_ = port;
        timing_ = RgmiiTiming::from_environment(port);
    }

    // RXC insertion delay from the pin to the capture registers, in ps
    void set_insertion_delay_ps(double ps) {
        RgmiiTiming::check_insertion(ps);
        timing_.insertion_ps = ps;
    }
    double insertion_delay_ps() const { return timing_.insertion_ps; }

    // Narrow the valid window of the data around each RXC edge in RGMII-ID
    // mode, for a PHY or a trace with more skew than its data sheet gives.
    void set_valid_window_ps(double ps) { timing_.centred_valid_ps = ps / 2; }
    const RgmiiTiming& timing() const { return timing_; }

    // tap of a pin's delay cell as the card reports it, pin 4 is RX_CTL
    int cell_tap(unsigned pin) const {
        const DelayTaps& taps = delay_taps();
        if (!taps.seen[port_][pin]) {
            std::fprintf(stderr, "rgmii: no delay cell has reported for port %u pin %u\n", port_, pin);
            std::exit(2);
        }
        return taps.tap[port_][pin];
    }

    // called at the rising register edge that completes the last byte
    std::function<void(const WireFrame&, double)> on_last_byte;

    void queue(const WireFrame& frame) { frames_.push_back(frame); }
    size_t queued() const { return frames_.size() + (sending_ ? 1 : 0); }
    bool busy() const { return sending_; }
    void set_link(bool up) { link_ = up; }
    bool link() const { return link_; }
    void drop_queue() { frames_.clear(); }
    void hold(bool on) { hold_ = on; }
    bool held() const { return hold_; }

    // in-band status: link up, 1000 Mb/s, full duplex
    uint8_t status() const { return link_ ? 0xD : 0x0; }

    void rising(double now_ps, uint8_t* rxd, uint8_t* ctl) {
        if (last_rise_ps_ >= 0) half_ps_ = (now_ps - last_rise_ps_) / 2;
        last_rise_ps_ = now_ps;
        Nibble ahead;
        wire_rising(edge_ + RgmiiTiming::kAhead, &ahead.rxd, &ahead.ctl);
        line_.push_back(ahead);
        while (!last_bytes_.empty() && last_bytes_.front().first + byte_edge() <= edge_) {
            if (on_last_byte) on_last_byte(last_bytes_.front().second, now_ps);
            last_bytes_.pop_front();
        }
        at_register(rxd, ctl);
    }

    void falling(uint8_t* rxd, uint8_t* ctl) {
        Nibble ahead;
        wire_falling(&ahead.rxd, &ahead.ctl);
        line_.push_back(ahead);
        at_register(rxd, ctl);
    }

    // Cut the frame on the wire, as a PHY does when its link drops.
    void cut() {
        sending_ = false;
        idle_cycles_ = 0;
    }

private:
    struct Nibble {
        uint8_t rxd;
        uint8_t ctl;
    };

    // Edges from a byte's low nibble on the wire to the rising register edge
    // that completes it, as RX_CTL is captured. A byte is complete at the
    // edge that takes its low nibble, or with SWAP at the edge that takes its
    // high nibble.
    int byte_edge() const {
        int offset = 0;
        if (!timing_.capture(half_ps_, cell_tap(4), &offset)) return 0;
        return offset % 2 == 0 ? -offset : 1 - offset;
    }

    // Take each pin from the nibble its register captures. line_ holds the
    // nibbles of edges edge_ - 1 to edge_ + kAhead.
    void at_register(uint8_t* rxd, uint8_t* ctl) {
        uint8_t bits = 0;
        for (unsigned pin = 0; pin < 5; ++pin) {
            int offset = 0;
            uint8_t bit;
            if (timing_.capture(half_ps_, cell_tap(pin), &offset)) {
                const Nibble& nibble = line_[size_t(offset + 1)];
                bit = pin < 4 ? (nibble.rxd >> pin & 1) : nibble.ctl;
            } else {
                bit = uint8_t(noise_() & 1);
            }
            bits |= uint8_t(bit << pin);
        }
        *rxd = bits & 0xf;
        *ctl = bits >> 4;
        line_.pop_front();
        edge_++;
    }

    void wire_rising(uint64_t edge, uint8_t* rxd, uint8_t* ctl) {
        if (!sending_ && !hold_ && idle_cycles_ >= 12 && link_ && !frames_.empty() &&
            frames_.front().not_before_ps <= last_rise_ps_) {
            current_ = frames_.front();
            frames_.pop_front();
            sending_ = true;
            index_ = 0;
        }
        if (!sending_) {
            idle_cycles_++;
            *rxd = status();
            *ctl = 0;
            return;
        }
        uint8_t byte = current_.bytes[index_];
        *rxd = byte & 0xf;
        *ctl = 1;
        if (index_ + 1 == current_.bytes.size()) last_bytes_.emplace_back(edge, current_);
    }

    void wire_falling(uint8_t* rxd, uint8_t* ctl) {
        if (!sending_) {
            *rxd = status();
            *ctl = 0;
            return;
        }
        uint8_t byte = current_.bytes[index_];
        *rxd = byte >> 4;
        *ctl = int(index_) == current_.error_byte ? 0 : 1;
        if (++index_ == current_.bytes.size()) {
            sending_ = false;
            idle_cycles_ = 0;
        }
    }

    unsigned port_ = 0;
    RgmiiTiming timing_;
    std::mt19937 noise_;
    double half_ps_ = 4000;
    double last_rise_ps_ = -1;
    uint64_t edge_ = 0;
    std::deque<Nibble> line_;
    std::deque<std::pair<uint64_t, WireFrame>> last_bytes_;
    std::deque<WireFrame> frames_;
    WireFrame current_;
    bool sending_ = false;
    size_t index_ = 0;
    unsigned idle_cycles_ = 100;
    bool link_ = true;
    bool hold_ = false;
};

// One burst seen on an output port
struct OutputBurst {
    std::vector<uint8_t> bytes;
    double start_ps = 0;
    double address_ps = 0;
    uint64_t address_time = 0;
    unsigned gap_before = 0;
    bool error = false;
};

// Samples TXD and TX_CTL after each edge of the forwarded TXC.
class RgmiiMonitor {
public:
    std::function<void(const OutputBurst&)> on_burst;
    uint64_t txc_mismatches = 0;
    uint64_t short_gaps = 0;

    void rising(double now_ps, uint64_t time_base, bool clock_level, uint8_t txc, uint8_t txd, uint8_t ctl) {
        if (txc != (clock_level ? 1 : 0)) txc_mismatches++;
        enable_ = ctl != 0;
        low_ = txd & 0xf;
        if (enable_ && !active_) {
            active_ = true;
            burst_ = OutputBurst();
            burst_.start_ps = now_ps;
            burst_.gap_before = idle_;
        }
        if (enable_ && burst_.bytes.size() == 8) {
            burst_.address_ps = now_ps;
            burst_.address_time = time_base;
        }
        if (!enable_) {
            if (active_) {
                active_ = false;
                idle_ = 0;
                if (on_burst) on_burst(burst_);
            }
            idle_++;
        }
    }

    void falling(bool clock_level, uint8_t txc, uint8_t txd, uint8_t ctl) {
        if (txc != (clock_level ? 1 : 0)) txc_mismatches++;
        if (!active_) return;
        if ((ctl != 0) != enable_) burst_.error = true;
        burst_.bytes.push_back(uint8_t(low_ | (txd & 0xf) << 4));
    }

    bool active() const { return active_; }
    unsigned idle_cycles() const { return idle_; }

private:
    bool enable_ = false;
    bool active_ = false;
    uint8_t low_ = 0;
    unsigned idle_ = 1000;
    OutputBurst burst_;
};

}  // namespace top

// Called by the RTL model of the capture and by the DELAYF models whenever a
// cell's tap changes. The instance name carries the port and the pin.
extern "C" void rgmii_delay_tap(const char* instance_name, int tap) {
    const char* port = std::strstr(instance_name, "feed");
    const char* pin = std::strstr(instance_name, "gen_bit[");
    if (!port || !pin || port[4] < '0' || port[4] > '3' || pin[8] < '0' || pin[8] > '4') {
        std::fprintf(stderr, "rgmii: cannot place delay cell %s\n", instance_name);
        std::exit(2);
    }
    top::DelayTaps& taps = top::delay_taps();
    taps.tap[port[4] - '0'][pin[8] - '0'] = tap;
    taps.seen[port[4] - '0'][pin[8] - '0'] = true;
}
