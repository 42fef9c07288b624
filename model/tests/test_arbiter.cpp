// Arbiter and decoder tests
#include <algorithm>
#include <cstdlib>
#include <filesystem>
#include <fstream>
#include <memory>
#include <sstream>
#include <string>
#include <random>
#include <vector>

#include "../arbiter_model.h"
#include "runner.h"

using namespace lob;

namespace {

constexpr long long kGapMark = -1;
constexpr long long kMapMark = -2;
constexpr long long kBaseMark = -3;
constexpr unsigned kInstr = 7;

std::vector<uint8_t> feed(uint64_t seq, unsigned count, uint16_t session = 1, unsigned channel = 0,
                          unsigned instr = kInstr) {
    FeedPacket packet;
    packet.channel = uint8_t(channel);
    packet.session = session;
    packet.seq = seq;
    for (unsigned i = 0; i < count; ++i) {
        FeedMessage message;
        message.type = kFeedLevelSet;
        message.flags = uint8_t(i & 1);
        message.instr = uint16_t(instr);
        message.price = int32_t(100 + i);
        message.qty = uint32_t(seq + i);
        packet.messages.push_back(message);
    }
    return encode_packet(packet);
}

// make a model with instrument 7 on engine 0 slot 3
ArbiterModel make(uint64_t message_ns = 0, uint64_t word_ns = 0) {
    ArbiterConfig config;
    config.message_ns = message_ns;
    config.word_ns = word_ns;
    ArbiterModel model(config);
    model.write_map(0, kInstr, true, 0, 3);
    model.clear_output();
    return model;
}

// list the seq of every queued message, with marks for gap, map and base
std::vector<long long> trace(const ArbiterModel& model, int engine) {
    std::vector<long long> list;
    for (const QueuedMessage& queued : model.output(engine)) {
        switch (queued.message.type) {
        case kGap:
            list.push_back(kGapMark);
            break;
        case kMap:
            list.push_back(kMapMark);
            break;
        case kBase:
            list.push_back(kBaseMark);
            break;
        default:
            list.push_back((long long)queued.message.seq);
        }
    }
    return list;
}

std::vector<long long> expected(std::initializer_list<long long> list) {
    return std::vector<long long>(list);
}

std::vector<long long> with_range(std::vector<long long> list, long long first, long long last) {
    for (long long seq = first; seq <= last; ++seq) list.push_back(seq);
    return list;
}

// print the traces from a little before their first difference
bool same(const std::vector<long long>& expect, const std::vector<long long>& seen) {
    if (expect == seen) return true;
    size_t first = 0;
    while (first < expect.size() && first < seen.size() && expect[first] == seen[first]) ++first;
    size_t from = first > 4 ? first - 4 : 0;
    std::printf("\n    at %zu expected:", first);
    for (size_t i = from; i < expect.size() && i < from + 12; ++i) std::printf(" %lld", expect[i]);
    std::printf("\n    at %zu seen:    ", first);
    for (size_t i = from; i < seen.size() && i < from + 12; ++i) std::printf(" %lld", seen[i]);
    return false;
}

}  // namespace

TEST(arbiter, duplicate_dropped) {
    ArbiterModel model = make();
    model.packet(1000, 0, feed(1, 3));
    model.packet(2000, 1, feed(1, 3));
    CHECK(same(expected({kGapMark, 1, 2, 3}), trace(model, 0)));
    CHECK(same(expected({kGapMark}), trace(model, 1)));
    CHECK_EQ(uint64_t(1), model.counters().duplicates);
    CHECK_EQ(uint64_t(4), model.expect());
    CHECK_EQ(uint64_t(1), model.counters().gaps);

    // check the decoded fields of the second message
    const EngineMessage& message = model.output(0)[2].message;
    CHECK_EQ(unsigned(kLevelSet), message.type);
    CHECK_EQ(3u, message.slot);
    CHECK_EQ(1u, message.side);
    CHECK_EQ(101, message.price);
    CHECK_EQ(2u, message.qty);
    CHECK_EQ(125u, message.time);
}

TEST(arbiter, skip_applied_messages) {
    ArbiterModel model = make();
    model.packet(1000, 0, feed(1, 4));
    model.packet(1100, 1, feed(3, 4));
    CHECK(same(expected({kGapMark, 1, 2, 3, 4, 5, 6}), trace(model, 0)));
    CHECK_EQ(uint64_t(2), model.counters().skipped);
    CHECK_EQ(1, model.output(0)[5].line);
    CHECK_EQ(0, model.output(0)[4].line);
}

TEST(arbiter, ahead_packet_waits) {
    ArbiterModel model = make();
    model.packet(1000, 0, feed(1, 2));
    model.packet(2000, 1, feed(5, 2));
    model.run_until(25000);
    CHECK(same(expected({kGapMark, 1, 2}), trace(model, 0)));
    CHECK_EQ(size_t(1), model.fifo_packets(1));

    // fill the hole from the lagging line 23 us later
    model.packet(25000, 0, feed(3, 2));
    CHECK(same(expected({kGapMark, 1, 2, 3, 4, 5, 6}), trace(model, 0)));
    CHECK_EQ(uint64_t(1), model.counters().gaps);
}

TEST(arbiter, lower_head_first_and_a_on_tie) {
    // make both heads usable while the first packet is read
    ArbiterModel tie = make(100, 10);
    tie.packet(0, 0, feed(1, 1));
    tie.packet(20, 1, feed(2, 2));
    tie.packet(30, 0, feed(2, 2));
    tie.run_until(10000);
    CHECK(same(expected({kGapMark, 1, 2, 3}), trace(tie, 0)));
    CHECK_EQ(0, tie.output(0)[2].line);
    CHECK_EQ(0, tie.output(0)[3].line);
    CHECK_EQ(uint64_t(1), tie.counters().duplicates);

    // give line B the lower seq
    ArbiterModel lower = make(100, 10);
    lower.packet(0, 0, feed(1, 1));
    lower.packet(20, 0, feed(2, 3));
    lower.packet(30, 1, feed(1, 3));
    lower.run_until(10000);
    CHECK(same(expected({kGapMark, 1, 2, 3, 4}), trace(lower, 0)));
    CHECK_EQ(1, lower.output(0)[2].line);
    CHECK_EQ(1, lower.output(0)[3].line);
    CHECK_EQ(0, lower.output(0)[4].line);
}

TEST(arbiter, gap_by_timer) {
    ArbiterModel model = make();
    model.packet(1000, 0, feed(1, 2));
    model.packet(2000, 0, feed(6, 1));
    model.packet(2000, 1, feed(6, 1));
    model.run_until(2000 + 29999);
    CHECK(same(expected({kGapMark, 1, 2}), trace(model, 0)));
    model.run_until(40000);
    CHECK(same(expected({kGapMark, 1, 2, kGapMark, 6}), trace(model, 0)));
    CHECK_EQ(uint64_t(32000), model.output(0)[3].time_ns);
    CHECK(same(expected({kGapMark, kGapMark}), trace(model, 1)));
    CHECK_EQ(uint64_t(7), model.expect());
    CHECK_EQ(uint64_t(1), model.counters().duplicates);
}

TEST(arbiter, gap_by_high_water) {
    ArbiterModel model = make();
    model.packet(1000, 0, feed(1, 1));
    model.packet(2000, 1, feed(10, 1));

    // queue five full frames, of which the fifth passes 372 words
    for (unsigned frame = 0; frame < 5; ++frame) {
        model.packet(2001 + frame, 0, feed(10 + 91 * frame, 91));
        CHECK_EQ(uint64_t(frame == 4 ? 2 : 1), model.counters().gaps);
    }
    std::vector<long long> list = trace(model, 0);
    CHECK(list.size() > 4 && list[2] == kGapMark && list[3] == 10);
    CHECK_EQ(uint64_t(2005), model.output(0)[2].time_ns);
    CHECK(same(with_range(expected({kGapMark, 1, kGapMark}), 10, 10 + 91 * 5 - 1), list));
}

TEST(arbiter, one_line_down) {
    ArbiterModel model = make();
    model.link(500, 1, false);
    model.packet(1000, 0, feed(1, 2));

    // apply a frame that the down line committed
    model.packet(1500, 1, feed(3, 2));
    CHECK(same(expected({kGapMark, 1, 2, 3, 4}), trace(model, 0)));
    CHECK_EQ(1, model.output(0).back().line);

    // leave a hole on the line that is up
    model.packet(2000, 0, feed(7, 2));
    CHECK(same(expected({kGapMark, 1, 2, 3, 4, kGapMark, 7, 8}), trace(model, 0)));
    CHECK_EQ(uint64_t(2000), model.output(0)[5].time_ns);

    // drop old packets from the down line and hold the one ahead
    model.packet(3000, 1, feed(1, 2));
    model.packet(3001, 1, feed(11, 1));
    CHECK_EQ(uint64_t(1), model.counters().duplicates);
    CHECK_EQ(size_t(1), model.fifo_packets(1));

    // bring it back up and fill the hole from the other line
    model.link(4000, 1, true);
    CHECK_EQ(uint64_t(2), model.counters().gaps);
    model.packet(5000, 0, feed(9, 2));
    CHECK(same(expected({kGapMark, 1, 2, 3, 4, kGapMark, 7, 8, 9, 10, 11}), trace(model, 0)));
    CHECK_EQ(1, model.output(0).back().line);
}

TEST(arbiter, gap_to_lowest_head_of_either_line) {
    ArbiterModel model = make();
    model.packet(1000, 0, feed(1, 1));
    model.link(1500, 1, false);
    model.packet(2000, 1, feed(5, 1));
    CHECK_EQ(uint64_t(1), model.counters().gaps);

    // leave a hole on both lines, with the lower head on the down line
    model.packet(3000, 0, feed(8, 1));
    CHECK(same(expected({kGapMark, 1, kGapMark, 5, kGapMark, 8}), trace(model, 0)));
    CHECK_EQ(1, model.output(0)[3].line);
}

TEST(arbiter, line_timeout) {
    ArbiterModel model = make();
    model.packet(1000, 0, feed(1, 1));
    model.run_until(999999);
    CHECK(model.line_up(1));
    model.run_until(1200000);
    CHECK(!model.line_up(1));

    // leave a hole with line B down, which needs no wait
    model.packet(1300000, 0, feed(5, 1));
    CHECK(same(expected({kGapMark, 1, kGapMark, 5}), trace(model, 0)));
    CHECK_EQ(uint64_t(1300000), model.output(0)[2].time_ns);

    // bring the line back with a packet
    model.packet(1400000, 1, feed(6, 1));
    CHECK(model.line_up(1));
    CHECK(same(expected({kGapMark, 1, kGapMark, 5, 6}), trace(model, 0)));
}

// Line A keeps its link but falls silent, and line B leaves a hole. The gap
// comes 30 us after B's packet reaches its head, long before A times out.
TEST(arbiter, silent_up_line_gap_within_timeout) {
    ArbiterModel model = make();
    for (uint64_t seq = 1; seq <= 3; ++seq) {
        model.packet(20000 * seq, 0, feed(seq, 1));
        model.packet(20000 * seq + 1000, 1, feed(seq, 1));
    }
    model.packet(100000, 1, feed(5, 1));
    model.packet(120000, 1, feed(6, 1));
    model.run_until(129999);
    CHECK(same(expected({kGapMark, 1, 2, 3}), trace(model, 0)));
    CHECK(model.line_up(0));

    model.run_until(200000);
    CHECK(same(expected({kGapMark, 1, 2, 3, kGapMark, 5, 6}), trace(model, 0)));
    CHECK_EQ(uint64_t(130000), model.output(0)[4].time_ns);
    CHECK(model.line_up(0));
    CHECK_EQ(uint64_t(2), model.counters().gaps);
}

// Line B loses message 2, holds message 3 ahead and then loses its link,
// while line A stays up and sends nothing. The wait goes on across the link
// loss, so the gap comes 30 us after message 3 reached its head.
TEST(arbiter, silent_up_line_beside_down_line) {
    ArbiterModel model = make();
    model.packet(1000, 0, feed(1, 1));
    model.packet(1100, 1, feed(1, 1));
    model.packet(20000, 1, feed(3, 1));
    model.link(20500, 1, false);
    model.run_until(49999);
    CHECK(same(expected({kGapMark, 1}), trace(model, 0)));
    CHECK(model.line_up(0));
    CHECK(!model.line_up(1));

    model.run_until(60000);
    bool gap_seen = same(expected({kGapMark, 1, kGapMark, 3}), trace(model, 0));
    CHECK(gap_seen);
    if (!gap_seen) return;
    CHECK_EQ(uint64_t(50000), model.output(0)[2].time_ns);
    CHECK_EQ(1, model.output(0)[3].line);
    CHECK(model.line_up(0));
    CHECK_EQ(uint64_t(2), model.counters().gaps);
}

// Line A applies a 91-message packet for 12 us with a 5 us line timeout,
// while line B holds a packet ahead the whole time. Neither line is silent,
// so both stay up, and A's copy of the missing messages, 2 us after A's
// packet ends, fills the hole without a gap.
TEST(arbiter, line_timeout_with_packet_queued) {
    ArbiterConfig config;
    config.message_ns = 133;
    config.word_ns = 11;
    config.line_timeout_ns = 5000;
    config.gap_timeout_ns = 30000;
    ArbiterModel model(config);
    model.write_map(0, kInstr, true, 0, 3);
    model.clear_output();

    model.packet(1000, 0, feed(1, 91));
    model.packet(1100, 1, feed(183, 91));
    model.run_until(10000);
    CHECK(model.reading());
    CHECK(model.line_up(0));
    CHECK(model.line_up(1));

    // let A's packet end and its copy of 92 to 182 come 2 us later
    model.run_until(13200);
    CHECK(!model.reading());
    CHECK(model.line_up(0));
    CHECK(model.line_up(1));
    CHECK_EQ(uint64_t(1), model.counters().gaps);
    model.packet(15000, 0, feed(92, 91));
    model.run_until(60000);
    CHECK(same(with_range(expected({kGapMark}), 1, 273), trace(model, 0)));
    CHECK_EQ(uint64_t(1), model.counters().gaps);

    // a line that is silent for the timeout still goes down
    model.run_until(100000);
    CHECK(!model.line_up(0));
    CHECK(!model.line_up(1));
}

// A host write of the timeouts applies from the time of the write.
TEST(arbiter, timeouts_written_by_host) {
    ArbiterModel model = make();
    model.packet(1000, 0, feed(1, 1));
    model.packet(1100, 1, feed(1, 1));
    model.set_timeouts(2000, 10000, 5000);
    model.run_until(5999);
    CHECK(model.line_up(0));
    model.run_until(6101);
    CHECK(!model.line_up(0));
    CHECK(!model.line_up(1));

    // both lines are down, so a packet ahead takes a gap at once
    model.packet(7000, 0, feed(3, 1));
    CHECK(same(expected({kGapMark, 1, kGapMark, 3}), trace(model, 0)));
    // B brings 4 and falls silent, so the gap before 6 waits for B's timeout
    model.packet(7100, 1, feed(4, 1));
    model.packet(7200, 0, feed(6, 1));
    model.run_until(12099);
    CHECK(same(expected({kGapMark, 1, kGapMark, 3, 4}), trace(model, 0)));
    model.run_until(12101);
    CHECK(same(expected({kGapMark, 1, kGapMark, 3, 4, kGapMark, 6}), trace(model, 0)));
    CHECK_EQ(uint64_t(12100), model.output(0)[5].time_ns);
}

// Line B loses link for longer than the line timeout. It counts as up from
// the moment its link returns, so a hole on line A then waits for B through
// the gap timer instead of taking a gap at once.
TEST(arbiter, link_return_counts_as_up) {
    ArbiterConfig config;
    config.message_ns = 0;
    config.word_ns = 0;
    config.line_timeout_ns = 5000;
    ArbiterModel model(config);
    model.write_map(0, kInstr, true, 0, 3);
    model.clear_output();

    model.packet(1000, 0, feed(1, 1));
    model.packet(1100, 1, feed(1, 1));
    model.link(2000, 1, false);
    model.run_until(20000);
    CHECK(!model.line_up(1));

    model.link(20000, 1, true);
    CHECK(model.line_up(1));
    model.packet(21000, 0, feed(3, 1));
    model.run_until(24000);
    CHECK(same(expected({kGapMark, 1}), trace(model, 0)));
    model.packet(24000, 1, feed(2, 1));
    CHECK(same(expected({kGapMark, 1, 2, 3}), trace(model, 0)));
    CHECK_EQ(uint64_t(1), model.counters().gaps);

    // the returned line times out after the timeout of silence
    model.run_until(24000 + 4999);
    CHECK(model.line_up(1));
    model.run_until(24000 + 5001);
    CHECK(!model.line_up(1));
}

// Sessions 1, 2 and 3 follow each other on line A while line B still sends
// session 1. Each late S1 packet is dropped and counted, no restart follows
// the third session, and every message of line A is applied.
TEST(arbiter, session_lag_two) {
    ArbiterModel model = make();
    model.packet(1000, 0, feed(1, 2, 1));
    model.packet(1100, 1, feed(1, 2, 1));
    model.packet(2000, 0, feed(1, 2, 2));
    model.packet(3000, 0, feed(1, 2, 3));
    model.packet(3100, 1, feed(3, 2, 1));
    model.packet(3200, 1, feed(5, 2, 1));
    model.packet(4000, 0, feed(3, 2, 3));
    model.packet(4100, 1, feed(7, 2, 1));
    model.packet(5000, 0, feed(5, 2, 3));
    CHECK(same(expected({kGapMark, 1, 2, kGapMark, 1, 2, kGapMark, 1, 2, 3, 4, 5, 6}), trace(model, 0)));
    CHECK_EQ(uint64_t(2), model.counters().restarts);
    CHECK_EQ(uint64_t(3), model.counters().older_session);
    CHECK_EQ(uint64_t(0), model.counters().old_session);
    CHECK_EQ(3u, unsigned(model.session()));
    CHECK_EQ(uint64_t(7), model.expect());

    // A loses 7 and 8 while B keeps sending S1 every 10 us. The drops leave
    // the wait running, so the gap comes 30 us after 9 reached its head.
    model.packet(6000, 0, feed(9, 1, 3));
    for (uint64_t step = 1; step <= 5; ++step) model.packet(6000 + 10000 * step, 1, feed(7 + 2 * step, 2, 1));
    model.run_until(70000);
    CHECK(same(expected({kGapMark, 1, 2, kGapMark, 1, 2, kGapMark, 1, 2, 3, 4, 5, 6, kGapMark, 9}), trace(model, 0)));
    CHECK_EQ(uint64_t(36000), model.output(0)[13].time_ns);
    CHECK_EQ(uint64_t(8), model.counters().older_session);
    CHECK_EQ(uint64_t(2), model.counters().restarts);
}

// Serial-number order of sessions across the wrap from 65,535 to 0.
TEST(arbiter, session_order_wraps) {
    ArbiterModel model = make();
    model.packet(1000, 0, feed(1, 1, 65535));
    model.packet(2000, 0, feed(1, 1, 0));
    model.packet(3000, 0, feed(1, 1, 1));
    CHECK_EQ(uint64_t(2), model.counters().restarts);
    CHECK_EQ(1u, unsigned(model.session()));

    // 65,535 is two behind, 0 is the previous session, 65,281 is 256 behind
    model.packet(4000, 1, feed(2, 1, 65535));
    model.packet(4100, 1, feed(2, 1, 0));
    model.packet(4200, 1, feed(2, 1, 65281));
    CHECK_EQ(uint64_t(2), model.counters().restarts);
    CHECK_EQ(uint64_t(2), model.counters().older_session);
    CHECK_EQ(uint64_t(1), model.counters().old_session);
    CHECK_EQ(1u, unsigned(model.session()));

    // 65,280 is 257 behind, so it is a restart
    model.packet(5000, 1, feed(7, 1, 65280));
    CHECK_EQ(uint64_t(3), model.counters().restarts);
    CHECK_EQ(65280u, unsigned(model.session()));
    CHECK(same(expected({kGapMark, 1, kGapMark, 1, kGapMark, 1, kGapMark, 7}), trace(model, 0)));
}

// The first session after reset has no previous session, and an older
// packet is dropped all the same.
TEST(arbiter, older_session_after_reset) {
    ArbiterModel model = make();
    model.packet(1000, 0, feed(10, 1, 5));
    model.packet(2000, 1, feed(1, 1, 4));
    model.packet(3000, 0, feed(11, 1, 5));
    CHECK(same(expected({kGapMark, 10, 11}), trace(model, 0)));
    CHECK_EQ(uint64_t(0), model.counters().restarts);
    CHECK_EQ(uint64_t(1), model.counters().older_session);
    CHECK_EQ(5u, unsigned(model.session()));
}

// The channel holds session 0x4000 and the publisher comes back on 0x0001,
// 49,153 behind, which is a restart at once. Line B still sends 0x4000
// afterwards, now the previous session.
TEST(arbiter, session_goes_back) {
    ArbiterModel model = make();
    model.packet(1000, 0, feed(500, 2, 0x4000));
    model.packet(1100, 1, feed(500, 2, 0x4000));
    model.packet(2000, 0, feed(1, 2, 0x0001));
    model.packet(2100, 1, feed(1, 2, 0x0001));
    model.packet(3000, 1, feed(502, 1, 0x4000));
    model.packet(3100, 0, feed(3, 1, 0x0001));
    CHECK(same(expected({kGapMark, 500, 501, kGapMark, 1, 2, 3}), trace(model, 0)));
    CHECK_EQ(uint64_t(1), model.counters().restarts);
    CHECK_EQ(uint64_t(1), model.counters().old_session);
    CHECK_EQ(1u, unsigned(model.session()));
}

// The publisher comes back three sessions behind on both lines, a packet
// every 10 us, line B 2 us behind. The first older drop starts the timer, its
// end gives a gap, and the first older packet after it restarts the channel.
TEST(arbiter, older_only_restart) {
    ArbiterModel model = make();
    model.packet(1000, 0, feed(50, 1, 10));
    model.packet(1100, 1, feed(50, 1, 10));
    for (unsigned step = 0; step < 6; ++step) {
        uint64_t time = 100000 + 10000 * step + (step >= 3 ? 5000 : 0);
        model.packet(time, 0, feed(1 + step, 1, 7));
        model.packet(time + 2000, 1, feed(1 + step, 1, 7));
    }
    model.run_until(300000);
    CHECK(same(expected({kGapMark, 50, kGapMark, kGapMark, 4, 5, 6}), trace(model, 0)));
    CHECK_EQ(uint64_t(1), model.counters().restarts);
    CHECK_EQ(uint64_t(6), model.counters().older_session);
    CHECK_EQ(7u, unsigned(model.session()));
}

// Packets are passed in at the book cycle of their arrival at the arbiter,
// and each run starts with an older packet on line A at 100 us and another
// on line B 10 us later. The timer has run out 2,703 cycles after the first.
//   * Line B 2,702 cycles after the first is dropped and holds the older-only
//     gap off, and line A a cycle later is the restart, with one gap.
//   * Both lines 2,702 cycles after it: line A's is dropped and line B's,
//     sorted again a cycle later, is the restart, with one gap.
//   * Line B 2,703 cycles after it meets the gap, which delays its decision
//     a cycle, and line A a cycle later goes first. Line B's packet is then
//     a duplicate.
//   * Line B 2,704 cycles after it is the restart, after the gap.
// The RTL arbiter gives the same outcomes at gap_timeout 300 in the bench
// runs/session_goes_back/restart_cycle_tb.v.
TEST(arbiter, older_restart_cycle) {
    const double cycle = 1000.0 / 90;
    auto after = [&](uint64_t start, unsigned cycles) { return start + uint64_t(cycles * cycle); };
    ArbiterModel model = make();
    model.packet(1000, 0, feed(50, 1, 10));

    struct Run {
        uint16_t session;
        unsigned delay;
        bool both;
        std::vector<long long> messages;
        uint64_t older;
    };
    const Run runs[] = {
        {7, 2702, false, {kGapMark, 3}, 3},
        {4, 2702, true, {kGapMark, 2}, 3},
        {1, 2703, false, {kGapMark, kGapMark, 3}, 2},
        {65534, 2704, false, {kGapMark, kGapMark, 2, 3}, 2},
    };
    uint64_t start = 100000;
    for (const Run& run : runs) {
        model.clear_output();
        uint64_t older_before = model.counters().older_session + model.counters().old_session;
        model.packet(start, 0, feed(1, 1, run.session));
        model.packet(start + 10000, 1, feed(1, 1, run.session));
        if (run.both) {
            model.packet(after(start, run.delay), 0, feed(2, 1, run.session));
            model.packet(after(start, run.delay), 1, feed(2, 1, run.session));
        } else {
            model.packet(after(start, run.delay), 1, feed(2, 1, run.session));
            model.packet(after(start, run.delay + 1), 0, feed(3, 1, run.session));
        }
        model.run_until(start + 60000);
        CHECK(same(run.messages, trace(model, 0)));
        CHECK_EQ(run.older, model.counters().older_session + model.counters().old_session - older_before);
        CHECK_EQ(unsigned(run.session), unsigned(model.session()));
        start += 100000;
    }
    CHECK_EQ(uint64_t(4), model.counters().restarts);
}

// Line B lags one session behind with a packet every 10 us while line A
// sends the current session every 40 us. Line A never delivers an older
// packet, so the channel never restarts. With line A down, line B's older
// packets give one gap after gap_timeout and still no restart, and once
// line A returns with an older packet the next one restarts.
TEST(arbiter, older_one_line) {
    ArbiterModel model = make();
    model.packet(1000, 0, feed(1, 1, 8));
    for (unsigned step = 0; step < 20; ++step) {
        uint64_t time = 10000 + 10000 * step;
        model.packet(time, 1, feed(100 + step, 1, 7));
        if (step % 4 == 3) model.packet(time + 1000, 0, feed(2 + step / 4, 1, 8));
    }
    model.run_until(300000);
    CHECK(same(expected({kGapMark, 1, 2, 3, 4, 5, 6}), trace(model, 0)));
    CHECK_EQ(uint64_t(0), model.counters().restarts);
    CHECK_EQ(uint64_t(20), model.counters().older_session);

    model.packet(300000, 0, feed(7, 1, 8));
    model.link(301000, 0, false);
    for (unsigned step = 0; step < 5; ++step)
        model.packet(310000 + 10000 * step + (step >= 3 ? 5000 : 0), 1, feed(300 + step, 1, 7));
    model.run_until(400000);
    CHECK(same(expected({kGapMark, 1, 2, 3, 4, 5, 6, 7, kGapMark}), trace(model, 0)));
    CHECK_EQ(uint64_t(0), model.counters().restarts);
    CHECK_EQ(uint64_t(2), model.counters().gaps);

    model.link(400000, 0, true);
    model.packet(401000, 0, feed(305, 1, 7));
    model.packet(402000, 1, feed(306, 1, 7));
    CHECK(same(expected({kGapMark, 1, 2, 3, 4, 5, 6, 7, kGapMark, kGapMark, 306}), trace(model, 0)));
    CHECK_EQ(uint64_t(1), model.counters().restarts);
}

// Line A is excluded: its packets are dropped and counted, a packet ahead on
// line B is a gap at once, and line B cannot be excluded beside it.
TEST(arbiter, exclude) {
    ArbiterModel model = make();
    model.packet(1000, 0, feed(1, 2, 3));
    model.packet(1100, 1, feed(1, 2, 3));
    CHECK(model.set_exclude(2000, 0, true));
    CHECK(!model.set_exclude(2100, 1, true));
    model.packet(3000, 0, feed(3, 2, 3));
    model.packet(3100, 0, feed(1, 1, 9));
    CHECK(same(expected({kGapMark, 1, 2}), trace(model, 0)));
    model.packet(4000, 1, feed(6, 1, 3));
    CHECK(same(expected({kGapMark, 1, 2, kGapMark, 6}), trace(model, 0)));
    CHECK_EQ(uint64_t(2), model.counters().excluded);
    CHECK_EQ(uint64_t(0), model.counters().restarts);
    CHECK_EQ(uint64_t(0), model.counters().malformed);
    CHECK(model.line_up(0));

    CHECK(!model.set_exclude(5000, 0, false));
    CHECK(model.set_exclude(5100, 1, true));
    CHECK(!model.set_exclude(5200, 1, false));
    model.packet(6000, 0, feed(7, 1, 3));
    CHECK(same(expected({kGapMark, 1, 2, kGapMark, 6, 7}), trace(model, 0)));
}

// A quiet feed with a packet every 100 us, line A 22 us behind line B. Line A
// loses link for 5 ms. Its link returns at t, the publisher sends P at
// t + 30 us and Q at t + 35 us, and line B loses P. With the link edge at t
// line A is up, so Q waits on B for A's copy of P at t + 52 us. A line that
// comes back only with its first frame (RXC stopped, no link edge) leaves B
// alone and takes a gap at Q.
TEST(arbiter, link_return_burst) {
    for (bool edge : {true, false}) {
        ArbiterModel model = make();
        const uint64_t us = 1000;
        for (uint64_t seq = 1; seq <= 50; ++seq) {
            uint64_t time = 100 * us * (seq - 1);
            if (edge && seq == 3) model.link(150 * us, 0, false);
            model.packet(time, 1, feed(seq, 1));
            if (seq <= 2) model.packet(time + 22 * us, 0, feed(seq, 1));
        }
        const uint64_t t = 5000 * us;
        model.run_until(t);
        CHECK(!model.line_up(0));
        if (edge) model.link(t, 0, true);
        model.packet(t + 35 * us, 1, feed(52, 1));
        model.packet(t + 52 * us, 0, feed(51, 1));
        model.packet(t + 57 * us, 0, feed(52, 1));
        model.run_until(t + 200 * us);

        std::vector<long long> want = {kGapMark};
        for (long long seq = 1; seq <= 50; ++seq) want.push_back(seq);
        if (edge) {
            want.push_back(51);
            want.push_back(52);
        } else {
            want.push_back(kGapMark);
            want.push_back(52);
        }
        CHECK(same(want, trace(model, 0)));
        CHECK_EQ(uint64_t(edge ? 1 : 2), model.counters().gaps);
    }
}

namespace {

// Send messages first to last on both lines in packets of `count`, one
// packet every interval, line B `lag` behind line A, and lose the packets
// whose index is listed for each line.
void play(ArbiterModel& model, uint64_t first, uint64_t last, unsigned count, uint64_t interval, uint64_t lag,
          const std::vector<unsigned>& lost_a, const std::vector<unsigned>& lost_b) {
    struct Event {
        uint64_t time;
        int line;
        uint64_t seq;
        unsigned count;
    };
    std::vector<Event> events;
    unsigned index = 0;
    for (uint64_t seq = first; seq <= last; seq += count, ++index) {
        unsigned size = unsigned(std::min<uint64_t>(count, last + 1 - seq));
        uint64_t time = 10000 + interval * index;
        if (std::find(lost_a.begin(), lost_a.end(), index) == lost_a.end()) events.push_back({time, 0, seq, size});
        if (std::find(lost_b.begin(), lost_b.end(), index) == lost_b.end())
            events.push_back({time + lag, 1, seq, size});
    }
    std::stable_sort(events.begin(), events.end(), [](const Event& a, const Event& b) { return a.time < b.time; });
    for (const Event& event : events) model.packet(event.time, event.line, feed(event.seq, event.count));
    model.run_until(events.back().time + 200000);
}

}  // namespace

// Line B lags by 25 us and line A loses one packet, at line rate and at a
// low rate. B's copy arrives before the gap timer expires.
TEST(arbiter, skew_of_25us_with_a_lost_packet) {
    ArbiterModel full = make(133, 11);
    play(full, 1, 91 * 12, 91, 12304, 25000, {4}, {});
    CHECK(same(with_range(expected({kGapMark}), 1, 91 * 12), trace(full, 0)));
    CHECK_EQ(uint64_t(1), full.counters().gaps);
    CHECK_EQ(uint64_t(0), full.counters().overflow);

    ArbiterModel slow = make(133, 11);
    play(slow, 1, 12, 1, 20000, 25000, {4}, {});
    CHECK(same(with_range(expected({kGapMark}), 1, 12), trace(slow, 0)));
    CHECK_EQ(uint64_t(1), slow.counters().gaps);

    // Let A's next packet follow the lost one at once, so that the wait
    // lasts almost the whole skew.
    ArbiterModel close = make(133, 11);
    const uint64_t sent[] = {10000, 30000, 50000, 50200, 70000};
    std::vector<std::pair<uint64_t, int>> arrivals;
    for (int seq = 1; seq <= 5; ++seq) {
        if (seq != 3) arrivals.push_back({sent[seq - 1], seq});
        arrivals.push_back({sent[seq - 1] + 25000, -seq});
    }
    std::sort(arrivals.begin(), arrivals.end());
    for (const auto& arrival : arrivals)
        close.packet(arrival.first, arrival.second < 0 ? 1 : 0, feed(uint64_t(std::abs(arrival.second)), 1));
    close.run_until(200000);
    CHECK(same(expected({kGapMark, 1, 2, 3, 4, 5}), trace(close, 0)));
    CHECK_EQ(uint64_t(1), close.counters().gaps);
}

// A burst of lost packets on one line while the other lags by 25 us, first
// on the leading line and then on the lagging one.
TEST(arbiter, burst_on_one_line_with_the_other_lagging) {
    ArbiterModel leading = make(133, 11);
    play(leading, 1, 91 * 12, 91, 12304, 25000, {3, 4, 5}, {});
    CHECK(same(with_range(expected({kGapMark}), 1, 91 * 12), trace(leading, 0)));
    CHECK_EQ(uint64_t(1), leading.counters().gaps);
    CHECK_EQ(uint64_t(0), leading.counters().overflow);

    ArbiterModel lagging = make(133, 11);
    play(lagging, 1, 91 * 12, 91, 12304, 25000, {}, {3, 4, 5});
    CHECK(same(with_range(expected({kGapMark}), 1, 91 * 12), trace(lagging, 0)));
    CHECK_EQ(uint64_t(1), lagging.counters().gaps);

    ArbiterModel slow = make(133, 11);
    play(slow, 1, 20, 1, 20000, 25000, {5, 6, 7, 8, 9}, {});
    CHECK(same(with_range(expected({kGapMark}), 1, 20), trace(slow, 0)));
    CHECK_EQ(uint64_t(1), slow.counters().gaps);
}

TEST(arbiter, session_restart) {
    ArbiterModel model = make();
    model.packet(1000, 0, feed(5000000001ull, 2, 1));
    model.packet(1500, 1, feed(5000000001ull, 2, 1));

    // restart both lines at 1, with old packets lagging on line B
    model.packet(2000, 0, feed(1, 2, 2));
    model.packet(2500, 1, feed(5000000003ull, 2, 1));
    model.packet(2600, 1, feed(5000000100ull, 1, 1));
    model.packet(2700, 1, feed(1, 2, 2));
    model.packet(2800, 0, feed(3, 1, 2));
    CHECK(same(expected({kGapMark, 5000000001ll, 5000000002ll, kGapMark, 1, 2, 3}), trace(model, 0)));
    CHECK_EQ(uint64_t(1), model.counters().restarts);
    CHECK_EQ(uint64_t(2), model.counters().gaps);
    CHECK_EQ(uint64_t(2), model.counters().old_session);
    CHECK_EQ(uint64_t(2), model.counters().duplicates);
    CHECK_EQ(2u, unsigned(model.session()));

    // start a third session
    model.packet(3000, 1, feed(40, 1, 3));
    CHECK_EQ(uint64_t(2), model.counters().restarts);
    model.packet(3100, 0, feed(4, 1, 2));
    CHECK_EQ(uint64_t(3), model.counters().old_session);
    CHECK(same(expected({kGapMark, 5000000001ll, 5000000002ll, kGapMark, 1, 2, 3, kGapMark, 40}), trace(model, 0)));
}

TEST(arbiter, flush_mid_packet) {
    ArbiterModel model = make(100, 10);
    model.packet(0, 0, feed(1, 10));
    model.packet(50, 1, feed(1, 10));

    // flush at 455 ns, when four messages of 100 ns each are done
    model.flush(455, 0);
    CHECK_EQ(uint64_t(5), model.expect());
    CHECK_EQ(size_t(5), model.output(0).size());
    model.run_until(10000);
    CHECK(same(with_range(expected({kGapMark}), 1, 10), trace(model, 0)));
    for (size_t i = 1; i <= 10; ++i) CHECK_EQ(i <= 4 ? 0 : 1, model.output(0)[i].line);
    CHECK_EQ(uint64_t(4), model.counters().skipped);
    CHECK_EQ(size_t(0), model.fifo_packets(0));
}

TEST(arbiter, flush_of_waiting_line) {
    ArbiterModel model = make();
    model.packet(1000, 0, feed(1, 1));
    model.packet(2000, 1, feed(3, 1));
    model.packet(2000, 1, feed(4, 1));
    model.flush(3000, 1);
    CHECK_EQ(size_t(0), model.fifo_packets(1));
    CHECK_EQ(0u, model.fifo_level(1));
    model.packet(4000, 0, feed(2, 3));
    CHECK(same(expected({kGapMark, 1, 2, 3, 4}), trace(model, 0)));
}

TEST(arbiter, malformed_packets) {
    ArbiterModel model = make();
    std::vector<uint8_t> wrong_channel = feed(1, 2, 1, 1);
    std::vector<uint8_t> long_count = feed(1, 2);
    long_count[1] = 92;
    std::vector<uint8_t> short_length = feed(1, 2);
    short_length.pop_back();
    model.packet(1000, 0, wrong_channel);
    model.packet(1001, 0, long_count);
    model.packet(1002, 1, short_length);
    CHECK_EQ(uint64_t(3), model.counters().malformed);
    CHECK(!model.synchronized());
    CHECK(model.output(0).empty());
    model.packet(1003, 1, feed(1, 2));
    CHECK(same(expected({kGapMark, 1, 2}), trace(model, 0)));
}

TEST(decoder, message_types) {
    ArbiterModel model = make();
    model.write_map(0, 9, true, 1, 5);
    model.clear_output();

    FeedPacket packet;
    packet.seq = 1;
    packet.session = 1;
    auto add = [&](uint8_t type, uint8_t flags, uint16_t instr) {
        FeedMessage message;
        message.type = type;
        message.flags = flags;
        message.instr = instr;
        message.price = 10;
        message.qty = 20;
        packet.messages.push_back(message);
    };
    add(kFeedSnapBegin, 0, 9);
    add(kFeedLevelSet, kFeedAsk | kFeedSnapshotLevel, 9);
    add(kFeedSnapEnd, 0, 9);
    add(kFeedHeartbeat, 0, 0);
    add(9, 0, 9);
    add(kFeedLevelSet, 0, 8);
    add(kFeedLevelSet, 0, 4096 + kInstr);
    add(kFeedLevelSet, 0, kInstr);
    model.packet(1000, 0, encode_packet(packet));

    CHECK(same(expected({kGapMark, 1, 2, 3}), trace(model, 1)));
    CHECK(same(expected({kGapMark, 8}), trace(model, 0)));
    CHECK_EQ(unsigned(kSnapBegin), model.output(1)[1].message.type);
    CHECK_EQ(unsigned(kLevelSet), model.output(1)[2].message.type);
    CHECK(model.output(1)[2].message.snapshot);
    CHECK_EQ(1u, model.output(1)[2].message.side);
    CHECK_EQ(5u, model.output(1)[2].message.slot);
    CHECK_EQ(unsigned(kSnapEnd), model.output(1)[3].message.type);
    CHECK_EQ(uint64_t(1), model.counters().heartbeats);
    CHECK_EQ(uint64_t(1), model.counters().unknown_type);
    CHECK_EQ(uint64_t(2), model.counters().unmapped);
    CHECK_EQ(uint64_t(9), model.expect());
}

TEST(decoder, host_writes) {
    ArbiterModel model = make();
    model.packet(1000, 0, feed(1, 1));

    // remap, which releases the old slot first
    model.write_map(2000, kInstr, true, 1, 5);
    CHECK(same(expected({kGapMark, 1, kMapMark}), trace(model, 0)));
    CHECK(same(expected({kGapMark, kMapMark}), trace(model, 1)));
    CHECK_EQ(3u, model.output(0)[2].message.slot);
    CHECK_EQ(0u, unsigned(model.output(0)[2].message.instr));
    CHECK_EQ(5u, model.output(1)[1].message.slot);
    CHECK_EQ(0x1000u | kInstr, unsigned(model.output(1)[1].message.instr));

    // send a feed message to the new entry
    model.packet(3000, 0, feed(2, 1));
    CHECK(same(expected({kGapMark, kMapMark, 2}), trace(model, 1)));

    // write a window, then remove the entry
    model.write_base(4000, 1, 5, -300);
    model.write_map(5000, kInstr, false, 0, 0);
    CHECK(same(expected({kGapMark, kMapMark, 2, kBaseMark, kMapMark}), trace(model, 1)));
    CHECK_EQ(-300, model.output(1)[3].message.price);
    CHECK_EQ(0u, unsigned(model.output(1)[4].message.instr));
    model.packet(6000, 0, feed(3, 1));
    CHECK_EQ(uint64_t(1), model.counters().unmapped);
}

TEST(arbiter, reset_starts_unsynchronized) {
    ArbiterModel model = make();
    model.packet(1000, 0, feed(1, 2));
    model.packet(1500, 1, feed(9, 1));
    model.reset(2000);
    CHECK(!model.synchronized());
    CHECK_EQ(size_t(0), model.fifo_packets(1));
    CHECK(!model.map(kInstr).valid);
    model.write_map(2100, kInstr, true, 0, 3);
    model.clear_output();
    model.packet(3000, 1, feed(20, 1, 4));
    CHECK(same(expected({kGapMark, 20}), trace(model, 0)));
    CHECK_EQ(4u, unsigned(model.session()));
}

TEST(arbiter, random_feeds_lose_nothing) {
    std::mt19937 random(21);
    for (int round = 0; round < 20; ++round) {
        ArbiterModel model = make();
        const uint64_t messages = 3000;
        const uint64_t interval = 500;
        const uint64_t skew = random() % 20000;
        bool delivered[messages + 1] = {};

        // cut each line into its own packets and lose a few
        struct Event {
            uint64_t time;
            int line;
            uint64_t seq;
            unsigned count;
        };
        std::vector<Event> events;
        for (int line = 0; line < 2; ++line) {
            uint64_t seq = 1;
            while (seq <= messages) {
                unsigned count = unsigned(std::min<uint64_t>(1 + random() % 8, messages + 1 - seq));
                uint64_t time = 1000 + interval * (seq + count - 1) + (line == 1 ? skew : 0);
                if (random() % 20 != 0) {
                    events.push_back({time, line, seq, count});
                    for (unsigned i = 0; i < count; ++i) delivered[seq + i] = true;
                }
                seq += count;
            }
        }
        std::stable_sort(events.begin(), events.end(), [](const Event& a, const Event& b) { return a.time < b.time; });
        for (const Event& event : events) model.packet(event.time, event.line, feed(event.seq, event.count));
        model.run_until(1000 + interval * messages + skew + 100000);

        // expect every message from the first packet taken, in order, and a gap per hole
        std::vector<long long> seen = trace(model, 0);
        std::vector<long long> expect;
        uint64_t first = events.front().seq;
        expect.push_back(kGapMark);
        for (uint64_t seq = first; seq <= messages; ++seq) {
            if (!delivered[seq]) continue;
            if (seq > first && !delivered[seq - 1]) expect.push_back(kGapMark);
            expect.push_back((long long)seq);
        }
        if (!same(expect, seen)) {
            std::printf("\n    round %d, skew %llu ns", round, (unsigned long long)skew);
            CHECK(false);
            return;
        }
        CHECK_EQ(uint64_t(0), model.counters().overflow);
    }
}

namespace {

// find the directed arbiter cases from the model folder or the checkout
std::string case_folder() {
    if (const char* folder = std::getenv("ARBITER_CASES")) return folder;
    for (const char* folder : {"../tests/cases/arbiter", "tests/cases/arbiter"})
        if (std::filesystem::is_directory(folder)) return folder;
    return "";
}

// read a counter of the model by its register name
bool counter(const ArbiterModel& model, const std::string& name, uint64_t* value) {
    const ArbiterCounters& counters = model.counters();
    if (name == "gaps") *value = counters.gaps;
    else if (name == "restarts") *value = counters.restarts;
    else if (name == "duplicates") *value = counters.duplicates;
    else if (name == "old_session") *value = counters.old_session;
    else if (name == "older_session") *value = counters.older_session;
    else return false;
    return true;
}

// Play one case file and compare engine 0's messages with its EXPECT line
// and the counters with its COUNT lines.
bool play_case(const std::string& path) {
    std::ifstream file(path);
    ArbiterConfig config;
    config.message_ns = 0;
    config.word_ns = 0;
    std::unique_ptr<ArbiterModel> holder;
    uint64_t now = 0;
    std::vector<long long> expect;
    std::vector<std::pair<std::string, uint64_t>> counts;
    bool have_expect = false;
    std::string text;
    int number = 0;
    while (std::getline(file, text)) {
        ++number;
        text = text.substr(0, text.find('#'));
        std::istringstream fields(text);
        std::string word;
        if (!(fields >> word)) continue;

        // set the model up before the first event
        if (word == "CONFIG") {
            std::string name;
            uint64_t value = 0;
            if (holder || !(fields >> name >> value)) break;
            if (name == "line_timeout_us") config.line_timeout_ns = value * 1000;
            else if (name == "gap_timeout_us") config.gap_timeout_ns = value * 1000;
            else if (name == "message_ns") config.message_ns = value;
            else break;
            continue;
        }
        if (!holder) {
            holder = std::make_unique<ArbiterModel>(config);
            holder->write_map(0, kInstr, true, 0, 3);
            holder->clear_output();
        }
        ArbiterModel& model = *holder;

        // space the events 100 ns apart to keep their order
        now += 100;
        std::string line_name;
        if (word == "A" || word == "B") {
            uint64_t seq = 0;
            unsigned count = 0;
            unsigned session = 1;
            if (!(fields >> seq >> count)) break;
            fields >> session;
            model.packet(now, word == "B", feed(seq, count, uint16_t(session)));
        } else if ((word == "DOWN" || word == "UP") && fields >> line_name) {
            model.link(now, line_name == "B", word == "UP");
        } else if (word == "FLUSH" && fields >> line_name) {
            model.flush(now, line_name == "B");
        } else if (word == "WAIT") {
            double us = 0;
            if (!(fields >> us)) break;
            now += uint64_t(us * 1000);
            model.run_until(now);
        } else if (word == "EXPECT") {
            have_expect = true;
            while (fields >> word) expect.push_back(word == "G" ? kGapMark : std::stoll(word));
        } else if (word == "COUNT") {
            std::string name;
            uint64_t value = 0;
            if (!(fields >> name >> value)) break;
            counts.push_back({name, value});
        } else {
            std::printf("\n    %s:%d: unknown event '%s'", path.c_str(), number, word.c_str());
            return false;
        }
    }
    if (!file.eof()) {
        std::printf("\n    %s:%d: cannot read the event", path.c_str(), number);
        return false;
    }
    if (!have_expect || !holder) {
        std::printf("\n    %s: no EXPECT line", path.c_str());
        return false;
    }
    ArbiterModel& model = *holder;
    model.run_until(now);
    bool good = same(expect, trace(model, 0));
    for (const auto& count : counts) {
        uint64_t value = 0;
        if (!counter(model, count.first, &value)) {
            std::printf("\n    unknown counter '%s'", count.first.c_str());
            good = false;
        } else if (value != count.second) {
            std::printf("\n    %s is %llu, expected %llu", count.first.c_str(), (unsigned long long)value,
                        (unsigned long long)count.second);
            good = false;
        }
    }
    if (!good) std::printf("\n    in %s", path.c_str());
    return good;
}

}  // namespace

TEST(arbiter, directed_cases) {
    std::string folder = case_folder();
    CHECK(!folder.empty());
    if (folder.empty()) return;

    std::vector<std::string> paths;
    for (const auto& entry : std::filesystem::directory_iterator(folder))
        if (entry.path().extension() == ".txt") paths.push_back(entry.path().string());
    std::sort(paths.begin(), paths.end());
    CHECK(!paths.empty());
    for (const std::string& path : paths) CHECK(play_case(path));
}
