// Model-side expectations of the published records
#pragma once

#include <cstdint>
#include <deque>
#include <memory>
#include <string>
#include <unordered_map>
#include <vector>

#include "arbiter_model.h"
#include "engine_model.h"
#include "formats.h"

namespace top {

using lob::PublicationRecord;

// The feed ID field of a record. A slot with no feed ID is sent as 0xFFFF.
inline uint16_t record_instr(uint16_t engine_instr) {
    return (engine_instr & 0x1000) ? uint16_t(engine_instr & 0xfff) : uint16_t(0xffff);
}

inline PublicationRecord expected_record(const lob::EngineRecord& state, unsigned channel, int levels) {
    PublicationRecord record = lob::build_record(state, channel, levels);
    record.instr = record_instr(state.instr);
    record.rxtime = 0;
    return record;
}

inline std::string record_text(const PublicationRecord& record) {
    char text[200];
    std::snprintf(text, sizeof text, "chan %u instr %u flags %u lastseq %llu rxtime %u", record.channel, record.instr,
                  record.flags, (unsigned long long)record.lastseq, record.rxtime);
    std::string out = text;
    for (int side = 0; side < 2; ++side) {
        out += side == 0 ? " bid" : " ask";
        for (int level = 0; level < record.levels; ++level) {
            int32_t price = side == 0 ? record.bid_price[level] : record.ask_price[level];
            uint32_t qty = side == 0 ? record.bid_qty[level] : record.ask_qty[level];
            std::snprintf(text, sizeof text, " %d:%u", price, qty);
            out += text;
        }
    }
    return out;
}

// Runs the arbiter and engine models on what the card was given and keeps,
// for every (channel, feed ID, lastseq), each state the slot showed while
// its lastseq had that value. Host writes and gaps leave lastseq alone, so a
// key can hold several states, and conflation may publish any of them.
class Reference {
public:
    explicit Reference(int levels) : levels_(levels) {
        for (unsigned channel = 0; channel < 2; ++channel)
            arbiters_[channel] = std::make_unique<lob::ArbiterModel>(arbiter_config(channel));
        for (auto& engine : engines_) engine = std::make_unique<lob::EngineModel>(levels);
        reset_book(0);
    }

    int levels() const { return levels_; }

    // Give a channel's model the timeouts that the case writes to the card.
    // The model is built again, so call this before power-up.
    void set_timeouts(unsigned channel, uint64_t gap_ns, uint64_t line_ns) {
        lob::ArbiterConfig config = arbiter_config(channel);
        config.gap_timeout_ns = gap_ns;
        config.line_timeout_ns = line_ns;
        arbiters_[channel] = std::make_unique<lob::ArbiterModel>(config);
    }
    lob::ArbiterModel& arbiter(unsigned channel) { return *arbiters_[channel]; }
    lob::EngineModel& engine(unsigned index) { return *engines_[index]; }
    uint64_t now() const { return arbiters_[0]->now(); }

    void reset_book(uint64_t time_ns) {
        for (auto& queue : arriving_) queue.clear();
        for (auto& arbiter : arbiters_) arbiter->reset(time_ns);
        for (unsigned index = 0; index < 4; ++index) {
            engines_[index]->reset();
            for (unsigned slot = 0; slot < 128; ++slot) remember(index, slot);
        }
    }

    // The arbiter model takes a packet when the card's arbiter would see it,
    // in the book cycle in which the first word of its frame becomes visible
    // in the receive FIFO (see arrive). Without that cycle a packet is taken
    // when it leaves the wire.
    void follow_arrivals(bool follow) { follow_arrivals_ = follow; }

    void packet(uint64_t time_ns, unsigned channel, int line, const std::vector<uint8_t>& payload, uint32_t rxtime) {
        if (!follow_arrivals_) {
            forward(time_ns, channel, line, payload, rxtime);
            return;
        }
        sync(time_ns);
        Pending pending;
        pending.delivered_ns = time_ns;
        pending.payload = payload;
        pending.rxtime = rxtime;
        arriving_[channel * 2 + unsigned(line)].push_back(std::move(pending));
    }

    // The first word of a frame on a feed port became visible to the
    // arbiter. Every packet of the port that left the wire before it is
    // passed on, so a frame that the card never committed reaches the model
    // as it did without arrival times.
    void arrive(uint64_t time_ns, unsigned port) {
        sync(time_ns);
        auto& queue = arriving_[port];
        while (!queue.empty() && queue.front().delivered_ns <= time_ns) {
            Pending pending = std::move(queue.front());
            queue.pop_front();
            forward(time_ns, port / 2, int(port % 2), pending.payload, pending.rxtime);
        }
    }

    void link(uint64_t time_ns, unsigned channel, int line, bool up) {
        sync(time_ns);
        arbiters_[channel]->link(time_ns, line, up);
        drain(channel);
    }

    void flush(uint64_t time_ns, unsigned channel, int line) {
        sync(time_ns);
        arriving_[channel * 2 + unsigned(line)].clear();
        arbiters_[channel]->flush(time_ns, line);
        drain(channel);
    }

    void write_map(uint64_t time_ns, unsigned channel, unsigned instr, bool valid, unsigned engine, unsigned slot) {
        sync(time_ns);
        arbiters_[channel]->write_map(time_ns, instr, valid, engine, slot);
        drain(channel);
    }

    void write_base(uint64_t time_ns, unsigned engine, unsigned slot, int32_t base) {
        sync(time_ns);
        arbiters_[engine / 2]->write_base(time_ns, engine & 1, slot, base);
        drain(engine / 2);
    }

    // Follow host writes of the arbiter's gap_timeout and line_timeout.
    void set_timeouts(uint64_t time_ns, unsigned channel, uint64_t gap_timeout_ns, uint64_t line_timeout_ns) {
        sync(time_ns);
        arbiters_[channel]->set_timeouts(time_ns, gap_timeout_ns, line_timeout_ns);
        drain(channel);
    }

    void sync(uint64_t time_ns) {
        release_late(time_ns);
        for (unsigned channel = 0; channel < 2; ++channel) {
            if (time_ns > arbiters_[channel]->now()) arbiters_[channel]->run_until(time_ns);
            drain(channel);
        }
    }

    // Check a received record. Returns an empty string when it matches.
    std::string check(const PublicationRecord& received) const {
        PublicationRecord copy = received;
        copy.rxtime = 0;
        auto found = accepted_.find(key(received.channel, received.instr, received.lastseq));
        if (found == accepted_.end())
            return "no model state has instrument " + std::to_string(received.instr) + " at lastseq " +
                   std::to_string(received.lastseq);
        for (const PublicationRecord& state : found->second)
            if (state == copy) return "";
        return "model at that lastseq: " + record_text(found->second.back());
    }

    PublicationRecord current(unsigned engine, unsigned slot) const {
        return expected_record(engines_[engine]->record(slot), engine / 2, levels_);
    }

    uint64_t messages(unsigned engine) const { return applied_[engine]; }

private:
    struct Pending {
        uint64_t delivered_ns = 0;
        std::vector<uint8_t> payload;
        uint32_t rxtime = 0;
    };

    // A committed frame is visible within 100 ns of leaving the wire. One
    // that has not shown up after kArrivalLimitNs (a frame the port dropped,
    // or one held by a stopped receive clock) is passed on at that time.
    static constexpr uint64_t kArrivalLimitNs = 2000;

    void forward(uint64_t time_ns, unsigned channel, int line, const std::vector<uint8_t>& payload, uint32_t rxtime) {
        sync(time_ns);
        arbiters_[channel]->packet(time_ns, line, payload, rxtime);
        drain(channel);
    }

    // pass on late packets in time order
    void release_late(uint64_t time_ns) {
        for (;;) {
            unsigned port = 4;
            uint64_t due = 0;
            for (unsigned index = 0; index < 4; ++index) {
                if (arriving_[index].empty()) continue;
                uint64_t limit = arriving_[index].front().delivered_ns + kArrivalLimitNs;
                if (limit <= time_ns && (port == 4 || limit < due)) {
                    port = index;
                    due = limit;
                }
            }
            if (port == 4) return;
            Pending pending = std::move(arriving_[port].front());
            arriving_[port].pop_front();
            for (unsigned channel = 0; channel < 2; ++channel) {
                if (due > arbiters_[channel]->now()) arbiters_[channel]->run_until(due);
                drain(channel);
            }
            arbiters_[port / 2]->packet(due, int(port % 2), pending.payload, pending.rxtime);
            drain(port / 2);
        }
    }

    // Read faster than the card, so that the model is never behind it.
    static lob::ArbiterConfig arbiter_config(unsigned channel) {
        lob::ArbiterConfig config;
        config.channel = channel;
        config.message_ns = 40;
        config.word_ns = 5;
        return config;
    }

    static uint64_t key(unsigned channel, uint16_t instr, uint64_t seq) {
        return seq << 17 | uint64_t(channel & 1) << 16 | instr;
    }

    void remember(unsigned engine, unsigned slot) {
        PublicationRecord state = current(engine, slot);
        auto& list = accepted_[key(state.channel, state.instr, state.lastseq)];
        if (list.empty() || !(list.back() == state)) list.push_back(state);
    }

    void drain(unsigned channel) {
        lob::ArbiterModel& arbiter = *arbiters_[channel];
        for (int side = 0; side < 2; ++side) {
            unsigned engine = channel * 2 + unsigned(side);
            const auto& output = arbiter.output(side);
            for (const lob::QueuedMessage& queued : output) {
                engines_[engine]->apply(queued.message);
                applied_[engine]++;
                if (queued.message.type == lob::kGap) {
                    for (unsigned slot = 0; slot < 128; ++slot) remember(engine, slot);
                } else {
                    remember(engine, queued.message.slot & 127);
                }
            }
        }
        arbiter.clear_output();
    }

    int levels_;
    std::unique_ptr<lob::ArbiterModel> arbiters_[2];
    std::unique_ptr<lob::EngineModel> engines_[4];
    uint64_t applied_[4] = {};
    std::unordered_map<uint64_t, std::vector<PublicationRecord>> accepted_;
    bool follow_arrivals_ = false;
    std::deque<Pending> arriving_[4];
};

}  // namespace top
