// Line arbiter and decoder model
#pragma once

#include <cstdint>
#include <deque>
#include <vector>

#include "engine_model.h"
#include "formats.h"

namespace lob {

// Times are in ns. The arbiter reads at a fixed pace (message_ns for each
// message passed to an engine, word_ns for a header or any other message),
// which stands in for engine backpressure. The RTL paces differently, so
// these outcomes depend on timing and must not be compared exactly:
//   * which line supplies a message, and so msg_time, when both lines have it
//   * whether and when a gap fires by timer or high water, and where it falls
//   * the point at which a flush cuts the packet being read
//   * FIFO levels and overflow drops
//   * where a host write falls among feed messages close to it in time
// When every gap is forced (both lines miss the same messages, or one line
// is down) the order of engine messages and their seq fields are exact.
//
// A packet passed in at the book cycle in which its frame becomes visible in
// the receive FIFO is sorted in that cycle, which is what the restart on
// older sessions needs to pick the card's packet. book_cycle_ns converts the
// older-only timer's cycles.
struct ArbiterConfig {
    unsigned channel = 0;
    uint64_t gap_timeout_ns = 30000;
    double book_cycle_ns = 1000.0 / 90;
    uint64_t line_timeout_ns = 1000000;
    unsigned high_water = 372;
    unsigned fifo_words = 512;
    uint64_t message_ns = 133;
    uint64_t word_ns = 11;
};

struct ArbiterCounters {
    uint64_t packets = 0;
    uint64_t malformed = 0;
    uint64_t duplicates = 0;
    uint64_t old_session = 0;
    uint64_t older_session = 0;
    uint64_t excluded = 0;
    uint64_t overflow = 0;
    uint64_t gaps = 0;
    uint64_t restarts = 0;
    uint64_t applied = 0;
    uint64_t skipped = 0;
    uint64_t heartbeats = 0;
    uint64_t unknown_type = 0;
    uint64_t unmapped = 0;
};

// one message queued to an engine of the channel
struct QueuedMessage {
    uint64_t time_ns = 0;
    int line = -1;
    EngineMessage message;
};

struct MapEntry {
    bool valid = false;
    unsigned engine = 0;
    unsigned slot = 0;
};

class ArbiterModel {
public:
    static constexpr int kLines = 2;
    static constexpr unsigned kInstruments = 4096;

    explicit ArbiterModel(const ArbiterConfig& config = ArbiterConfig());

    // Book-domain reset. FIFOs flush, the arbiter is unsynchronized and the map is cleared.
    void reset(uint64_t time_ns);

    // A frame committed to a line's FIFO, with its descriptor time in 8 ns units.
    void packet(uint64_t time_ns, int line, const std::vector<uint8_t>& payload, uint32_t rxtime);
    void packet(uint64_t time_ns, int line, const std::vector<uint8_t>& payload);

    void link(uint64_t time_ns, int line, bool up);
    void flush(uint64_t time_ns, int line);
    void write_map(uint64_t time_ns, unsigned instr, bool valid, unsigned engine, unsigned slot);
    void write_base(uint64_t time_ns, unsigned engine, unsigned slot, int32_t base);

    // Host writes of gap_timeout and line_timeout, converted to ns.
    void set_timeouts(uint64_t time_ns, uint64_t gap_timeout_ns, uint64_t line_timeout_ns);

    // Host write of exclude_a or exclude_b. Returns the bit as it reads back,
    // which stays clear when the other line is excluded.
    bool set_exclude(uint64_t time_ns, int line, bool exclude);
    bool excluded(int line) const { return exclude_[line]; }

    // Let the arbiter run with no new input.
    void run_until(uint64_t time_ns);

    const std::vector<QueuedMessage>& output(int engine) const { return output_[engine]; }
    void clear_output();

    const ArbiterCounters& counters() const { return counters_; }
    bool synchronized() const { return synchronized_; }
    uint16_t session() const { return session_; }
    uint64_t expect() const { return expect_; }
    bool line_up(int line) const;
    unsigned fifo_level(int line) const { return lines_[line].level; }
    size_t fifo_packets(int line) const { return lines_[line].fifo.size(); }
    bool reading() const { return reading_.active; }
    MapEntry map(unsigned instr) const { return map_[instr & (kInstruments - 1)]; }
    uint64_t now() const { return now_; }

private:
    struct Packet {
        std::vector<uint8_t> payload;
        uint32_t rxtime = 0;
        unsigned words = 0;
        uint64_t arrival_ns = 0;
    };

    // A line is silent while it has link and holds no packet, in its FIFO or
    // being read. quiet_since is the start of the current silence.
    struct Line {
        std::deque<Packet> fifo;
        unsigned level = 0;
        bool link = true;
        uint64_t quiet_since = 0;
    };

    struct Reading {
        bool active = false;
        int line = 0;
        Packet packet;
        FeedHeader header;
        unsigned index = 0;
        uint64_t ready_ns = 0;
    };

    enum class Head { kEmpty, kUsable, kAhead, kRestart, kUnsynchronized, kDropped, kOlderSession, kExcluded };

    bool holding(int line) const;
    bool counts_up(int line) const { return !exclude_[line] && line_up(line); }
    bool older_expired(uint64_t time_ns) const;
    uint64_t older_end() const;
    uint64_t older_gap_time() const;
    uint64_t line_b_hold() const;
    bool older_restart(uint64_t time_ns) const;
    bool older_alone() const;
    void current_taken() { older_active_ = false; }
    Head examine(int line);
    void pop(int line);
    bool act();
    void start(int line, const FeedHeader& header);
    void finish_message();
    uint64_t message_cost(const FeedMessage& message) const;
    void declare_gap();
    void decode(const FeedMessage& message, uint64_t seq, uint32_t rxtime, int line);
    void queue(unsigned engine, const EngineMessage& message, int line);
    uint64_t next_event() const;
    void advance(uint64_t time_ns);

    ArbiterConfig config_;
    uint64_t now_ = 0;
    Line lines_[kLines];
    Reading reading_;
    bool synchronized_ = false;
    uint16_t session_ = 0;
    bool has_previous_ = false;
    uint16_t previous_session_ = 0;
    uint64_t expect_ = 0;
    bool waiting_ = false;
    uint64_t wait_start_ = 0;
    bool exclude_[kLines] = {false, false};
    bool older_active_ = false;
    uint64_t older_start_ = 0;
    bool older_seen_[kLines] = {false, false};
    bool older_gap_done_ = false;
    bool line_a_dropped_ = false;
    uint64_t line_a_drop_ns_ = 0;
    bool decided_ = false;
    uint64_t decided_ns_ = 0;
    bool older_gap_seen_ = false;
    uint64_t older_gap_ns_ = 0;
    MapEntry map_[kInstruments];
    std::vector<QueuedMessage> output_[2];
    ArbiterCounters counters_;
};

}  // namespace lob
