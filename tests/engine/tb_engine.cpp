// Book engine testbench

#include <dirent.h>

#include <algorithm>
#include <cstdarg>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <deque>
#include <functional>
#include <map>
#include <memory>
#include <random>
#include <string>
#include <vector>

#include "Vbook_engine.h"
#include "verilated.h"

#include "engine_model.h"
#include "engine_probe.h"
#include "msgs_file.h"
#include "ram_watch.h"

#ifndef LEVELS
#define LEVELS 6
#endif

namespace {

using lob::EngineChange;
using lob::EngineCounters;
using lob::EngineMessage;
using lob::EngineModel;
using lob::EngineRecord;
using lob::StashEntry;

constexpr int kLevels = LEVELS;
constexpr unsigned kSlots = EngineModel::kSlots;
constexpr int kSides = EngineModel::kSides;
constexpr int kBanks = EngineModel::kBanks;
constexpr unsigned kIndexes = EngineModel::kIndexes;
constexpr int kStashEntries = EngineModel::kStashEntries;
constexpr unsigned kTicks = EngineModel::kTicks;
constexpr int kTableEntries = kBanks * kIndexes;
static_assert(kRtlStashEntries == kStashEntries, "the RTL and the model differ in stash entries per side");

// interface and specification limits
#ifndef RATED_LOAD
#error "RATED_LOAD must give the specification's rated load in levels per side"
#endif
constexpr int kRatedLoad = RATED_LOAD;
constexpr uint64_t kMessageCycles = 12;
constexpr uint64_t kReadWait = 2;
// A grant in cycles 0 to 7 of a message for its slot, or of a gap, may show the state
// before that message. Cycle 0 is the cycle after the take, so these are the 1st to 8th
// cycles after it.
constexpr uint64_t kHeldCycles = 8;
// A request raised just after a grant waits out the engine's spacing of
// LEVELS + 2 cycles, and then possibly a message taken in its last cycle.
constexpr uint64_t kGrantLimit = kMessageCycles + kLevels;
constexpr uint64_t kReadLatencyLimit = 16;
constexpr uint64_t kSweepCycles = 512;
constexpr uint64_t kSweepLimit = kSweepCycles + 16;
constexpr int kResetCycles = 16;
constexpr int kFrameMessages = 91;
constexpr uint64_t kFrameCycles = 1107;

// testbench limits
constexpr uint64_t kTakeLimit = 40000;
constexpr int kPrintLimit = 5;
constexpr int kStopLimit = 200;

std::string record_text(const EngineRecord& record) {
    char text[160];
    std::snprintf(text, sizeof text, "instr %04x flags %u seq %llu time %u", record.instr, record.flags,
                  (unsigned long long)record.seq, record.time);
    std::string out = text;
    for (int side = 0; side < kSides; ++side) {
        out += side == 0 ? " bid" : " ask";
        for (int level = 0; level < kLevels; ++level) {
            int32_t price = side == 0 ? record.bid_price[level] : record.ask_price[level];
            uint32_t qty = side == 0 ? record.bid_qty[level] : record.ask_qty[level];
            std::snprintf(text, sizeof text, " %d:%u", price, qty);
            out += text;
        }
    }
    return out;
}

bool same_record(const EngineRecord& a, const EngineRecord& b) {
    if (a.instr != b.instr || a.flags != b.flags || a.seq != b.seq || a.time != b.time) return false;
    for (int level = 0; level < kLevels; ++level) {
        if (a.bid_price[level] != b.bid_price[level] || a.bid_qty[level] != b.bid_qty[level]) return false;
        if (a.ask_price[level] != b.ask_price[level] || a.ask_qty[level] != b.ask_qty[level]) return false;
    }
    return true;
}

const char* type_name(unsigned type) {
    static const char* names[] = {"level set", "snap begin", "snap end", "base", "map", "gap"};
    return type < 6 ? names[type] : "unknown";
}

std::string message_text(const EngineMessage& message) {
    char text[160];
    switch (message.type) {
    case lob::kLevelSet:
        std::snprintf(text, sizeof text, "level set slot %u side %u price %d qty %u%s", message.slot, message.side,
                      message.price, message.qty, message.snapshot ? " snapshot" : "");
        break;
    case lob::kBase:
        std::snprintf(text, sizeof text, "base slot %u price %d", message.slot, message.price);
        break;
    case lob::kMap:
        std::snprintf(text, sizeof text, "map slot %u instr %04x", message.slot, message.instr);
        break;
    case lob::kGap:
        std::snprintf(text, sizeof text, "gap");
        break;
    default:
        std::snprintf(text, sizeof text, "%s slot %u", type_name(message.type), message.slot);
        break;
    }
    return text;
}

// Book kept from the specification's message rules alone, to check the model
struct Shadow {
    std::map<unsigned, uint32_t> book[kSlots][kSides];
    bool stale[kSlots];
    bool rebuild[kSlots];
    int32_t base[kSlots];
    uint16_t instr[kSlots];
    uint64_t seq[kSlots];
    uint32_t time[kSlots];
    int count[kSides];

    void reset() {
        for (unsigned slot = 0; slot < kSlots; ++slot) {
            book[slot][0].clear();
            book[slot][1].clear();
            stale[slot] = true;
            rebuild[slot] = false;
            base[slot] = 0;
            instr[slot] = 0;
            seq[slot] = 0;
            time[slot] = 0;
        }
        count[0] = count[1] = 0;
    }

    void clear(unsigned slot) {
        for (int side = 0; side < kSides; ++side) {
            count[side] -= int(book[slot][side].size());
            book[slot][side].clear();
        }
    }

    void error(unsigned slot) {
        stale[slot] = true;
        rebuild[slot] = false;
    }

    bool has(unsigned slot, int side, unsigned tick) const { return book[slot][side].count(tick) != 0; }

    void apply(const EngineMessage& message, bool insert_failed) {
        if (message.type == lob::kGap) {
            for (unsigned slot = 0; slot < kSlots; ++slot) error(slot);
            return;
        }

        unsigned slot = message.slot & (kSlots - 1);
        int side = int(message.side & 1);
        switch (message.type) {
        case lob::kLevelSet: {
            seq[slot] = message.seq;
            time[slot] = message.time;
            if (message.snapshot && !rebuild[slot]) return;
            int64_t offset = int64_t(message.price) - int64_t(base[slot]);
            if (offset < 0 || offset >= int64_t(kTicks)) {
                error(slot);
                return;
            }
            auto& levels = book[slot][side];
            auto found = levels.find(unsigned(offset));
            if (found != levels.end()) {
                if (message.qty) {
                    found->second = message.qty;
                } else {
                    levels.erase(found);
                    count[side]--;
                }
            } else if (message.qty == 0 || insert_failed) {
                error(slot);
            } else {
                levels[unsigned(offset)] = message.qty;
                count[side]++;
            }
            return;
        }
        case lob::kSnapBegin:
            seq[slot] = message.seq;
            time[slot] = message.time;
            if (stale[slot]) {
                clear(slot);
                rebuild[slot] = true;
            }
            return;
        case lob::kSnapEnd:
            seq[slot] = message.seq;
            time[slot] = message.time;
            if (rebuild[slot]) stale[slot] = false;
            rebuild[slot] = false;
            return;
        case lob::kBase:
            base[slot] = message.price;
            clear(slot);
            error(slot);
            return;
        case lob::kMap:
            instr[slot] = message.instr & 0x1fff;
            clear(slot);
            error(slot);
            return;
        default:
            return;
        }
    }

    EngineRecord record(unsigned slot) const {
        EngineRecord record;
        record.instr = instr[slot];
        record.seq = seq[slot];
        record.time = time[slot];
        record.flags = stale[slot] ? lob::kFlagStale : 0;
        if (book[slot][0].empty()) record.flags |= lob::kFlagBidEmpty;
        if (book[slot][1].empty()) record.flags |= lob::kFlagAskEmpty;

        int level = 0;
        for (auto it = book[slot][0].rbegin(); it != book[slot][0].rend() && level < kLevels; ++it, ++level) {
            record.bid_price[level] = int32_t(uint32_t(base[slot]) + it->first);
            record.bid_qty[level] = it->second;
        }
        level = 0;
        for (auto it = book[slot][1].begin(); it != book[slot][1].end() && level < kLevels; ++it, ++level) {
            record.ask_price[level] = int32_t(uint32_t(base[slot]) + it->first);
            record.ask_qty[level] = it->second;
        }
        return record;
    }
};

struct Options {
    bool full = false;
    bool trace = false;
    uint64_t seed = 1;
    std::string only;
    std::string cases;
    std::string coverage;
};

struct PendingRead {
    unsigned slot;
    EngineRecord expect;
    uint64_t grant;
    uint64_t after;
    bool older_allowed;
    EngineRecord older;
};

struct ChangeWindow {
    uint64_t take;
    uint64_t index;
    bool required;
    bool optional;
    bool all;
    unsigned slot;
    int pulses;
};

class Bench {
public:
    explicit Bench(const Options& options) : options_(options), model_(kLevels) {
        context_ = std::make_unique<VerilatedContext>();
        context_->randReset(2);
        context_->randSeed(int(options.seed & 0x7fffffff));
        dut_ = std::make_unique<Vbook_engine>(context_.get());
        dut_->clk = 0;
        dut_->rst = 1;
        dut_->msg_valid = 0;
        dut_->rd_req = 0;
        dut_->eval();
        shadow_.reset();
    }

    ~Bench() { dut_->final(); }

    void write_coverage(const std::string& path) {
#if VM_COVERAGE
        context_->coveragep()->write(path.c_str());
#else
        (void)path;
#endif
    }

    // case control

    void begin(const std::string& name, uint64_t salt) {
        name_ = name;
        failures_ = 0;
        failures_by_check_.clear();
        halted_ = false;
        epoch_waits_free_ = false;
        index_ = 0;
        last_text_ = "none yet";
        case_cycles_ = cycle_;
        case_max_interval_ = 0;
        case_max_read_interval_ = 0;
        reads_checked_ = 0;
        older_reads_ = 0;
        pulses_checked_ = 0;
        rng_.seed(options_.seed * 1000003u + salt);
        seq_ = 5000000000ull + (rng_() & 0xffffff);
        time_ = uint32_t(rng_());
        set_reads(0.0, false);
        std::printf("case %s: start\n", name_.c_str());
        std::fflush(stdout);
        reset_engine(nullptr);
        std::printf("  %s: ready rises %llu cycles after reset release\n", name_.c_str(),
                    (unsigned long long)(cycle_ - release_cycle_));
    }

    bool finish() {
        settle(true);
        bool passed = failures_ == 0;
        std::string counts;
        for (const auto& item : failures_by_check_)
            counts += (counts.empty() ? ", failed checks: " : ", ") + item.first + " " + std::to_string(item.second);
        std::printf("case %s: %s, %llu messages, %llu cycles, %llu reads (%llu before the message of their grant), "
                    "largest %llu cycles per message (%llu with a read grant)%s\n",
                    name_.c_str(), passed ? "PASS" : "FAIL", (unsigned long long)index_,
                    (unsigned long long)(cycle_ - case_cycles_), (unsigned long long)reads_checked_,
                    (unsigned long long)older_reads_,
                    (unsigned long long)case_max_interval_, (unsigned long long)case_max_read_interval_,
                    counts.c_str());
        std::fflush(stdout);
        return passed;
    }

    bool stopped() const { return halted_ || failures_ >= kStopLimit; }
    bool full() const { return options_.full; }
    std::mt19937_64& rng() { return rng_; }
    EngineModel& model() { return model_; }
    const Shadow& shadow() const { return shadow_; }
    Vbook_engine* dut() { return dut_.get(); }
    uint64_t cycle() const { return cycle_; }
    uint64_t last_take() const { return last_take_; }
    uint64_t messages() const { return index_; }
    uint64_t max_interval() const { return case_max_interval_; }
    uint64_t run_max_interval() const { return run_max_interval_; }
    uint64_t verdicts_checked() const { return verdicts_checked_; }
    uint64_t spoiled_cycles() const { return ram_watch_.spoiled(); }
    uint64_t slot_ram_reads() const { return slot_ram_.reads(); }
    uint64_t older_reads() const { return run_older_reads_; }

    // Print the first few failures of each check.
    void fail(const char* check, const char* format, ...) {
        ++failures_;
        int seen = ++failures_by_check_[check];
        if (seen > kPrintLimit) {
            if (seen == kPrintLimit + 1) std::printf("  %s: further %s failures not printed\n", name_.c_str(), check);
            return;
        }
        char text[1024];
        va_list args;
        va_start(args, format);
        std::vsnprintf(text, sizeof text, format, args);
        va_end(args);
        std::printf("  FAIL %s, message %llu (%s), cycle %llu, %s: %s\n", name_.c_str(), (unsigned long long)index_,
                    last_text_.c_str(), (unsigned long long)cycle_, check, text);
        std::fflush(stdout);
    }

    // Checks after a halt would only see messages that were never sent.
    void require(bool condition, const char* check, const char* format, ...) {
        if (condition || stopped()) return;
        char text[1024];
        va_list args;
        va_start(args, format);
        std::vsnprintf(text, sizeof text, format, args);
        va_end(args);
        fail(check, "%s", text);
    }

    void progress(const char* what) {
        std::printf("  %s: %s, %llu messages, %llu cycles\n", name_.c_str(), what, (unsigned long long)index_,
                    (unsigned long long)(cycle_ - case_cycles_));
        std::fflush(stdout);
    }

    // reads from the builder port

    // The model keeps no epoch waits, so a case that can cause them checks the counter itself.
    void own_epoch_waits() { epoch_waits_free_ = true; }

    void set_reads(double rate, bool touched) {
        read_rate_ = rate;
        read_touched_ = touched;
    }

    void queue_read(unsigned slot) {
        if (read_queue_.size() < 4) read_queue_.push_back(slot & (kSlots - 1));
    }

    // message builders

    EngineMessage level(unsigned slot, int side, int64_t tick, uint32_t qty, bool snapshot = false) {
        return price_level(slot, side, int64_t(shadow_.base[slot]) + tick, qty, snapshot);
    }

    EngineMessage price_level(unsigned slot, int side, int64_t price, uint32_t qty, bool snapshot = false) {
        EngineMessage message;
        message.type = lob::kLevelSet;
        message.slot = slot;
        message.side = unsigned(side);
        message.snapshot = snapshot;
        message.price = int32_t(uint32_t(uint64_t(price)));
        message.qty = qty;
        message.instr = uint16_t(rng_() & 0x1fff);
        stamp(&message);
        return message;
    }

    EngineMessage snap_begin(unsigned slot) { return feed(lob::kSnapBegin, slot); }
    EngineMessage snap_end(unsigned slot) { return feed(lob::kSnapEnd, slot); }

    EngineMessage base(unsigned slot, int32_t price) {
        EngineMessage message = host(lob::kBase, slot);
        message.price = price;
        return message;
    }

    // A removed entry is sent as zero, because the interface gives no feed ID for it.
    EngineMessage map(unsigned slot, int id) {
        EngineMessage message = host(lob::kMap, slot);
        message.instr = id < 0 ? 0 : uint16_t(0x1000 | (id & 0xfff));
        return message;
    }

    EngineMessage gap() {
        EngineMessage message = host(lob::kGap, unsigned(rng_() & 127));
        return message;
    }

    uint32_t random_qty() { return 1 + uint32_t(rng_() % 1000000); }

    // give a message built ahead of time the next seq and time
    void restamp(EngineMessage* message) { stamp(message); }

    // offer one message and run until it is taken
    void send(const EngineMessage& message, unsigned idle_cycles = 0) {
        if (stopped()) return;
        for (unsigned cycle = 0; cycle < idle_cycles; ++cycle) step();

        offer_ = message;
        drive_message(message);
        offer_cycle_ = cycle_;
        grants_since_offer_ = 0;
        epoch_waits_at_offer_ = dut_->stat_epoch_waits;
        offer_taken_ = false;
        while (!offer_taken_) {
            step();
            if (!offer_taken_ && cycle_ - offer_cycle_ > kTakeLimit) {
                fail("msg_ready", "%s on slot %u not taken within %llu cycles", type_name(message.type),
                     message.slot, (unsigned long long)kTakeLimit);
                halted_ = true;
                break;
            }
        }
        dut_->msg_valid = 0;
    }

    void idle(unsigned cycles) {
        for (unsigned cycle = 0; cycle < cycles; ++cycle) step();
    }

    // Wait for the last message and every read, then compare everything.
    void settle(bool read_all) {
        double rate = read_rate_;
        read_rate_ = 0.0;
        uint64_t started = cycle_;
        uint64_t until = have_last_ ? last_take_ + kMessageCycles + 1 : cycle_;
        while (cycle_ <= until || read_active_ || !pending_.empty() || !read_queue_.empty() || reset_window_) {
            step();
            if (cycle_ - started > 20000) {
                fail("settle", "engine did not come to rest within 20000 cycles");
                halted_ = true;
                break;
            }
        }
        for (unsigned slot = 0; read_all && !halted_ && slot < kSlots; ++slot) {
            queue_read(slot);
            while (!read_queue_.empty() || read_active_ || !pending_.empty()) {
                step();
                if (cycle_ - started > 40000) {
                    fail("settle", "reads of every slot did not finish within 40000 cycles");
                    halted_ = true;
                    break;
                }
            }
        }
        compare_tables();
        compare_counters(true);
        for (unsigned slot = 0; slot < kSlots; ++slot) check_shadow(slot);
        read_rate_ = rate;
    }

    // Assert reset for its minimum time, then wait for the sweep. A held message stays
    // offered throughout and must be taken in the first cycle that ready is high.
    void reset_engine(const EngineMessage* held) {
        dut_->rst = 1;
        read_active_ = false;
        read_queue_.clear();
        pending_.clear();
        beats_ = 0;
        beat_record_ = EngineRecord();
        windows_.clear();
        if (held) {
            offer_ = *held;
            drive_message(*held);
        } else {
            dut_->msg_valid = 0;
        }
        for (int cycle = 0; cycle < kResetCycles; ++cycle) step();

        dut_->rst = 0;
        release_cycle_ = cycle_;
        ready_seen_ = false;
        reset_window_ = true;
        reset_pulses_ = 0;
        have_last_ = false;
        older_valid_ = false;
        reset_max_interval_ = 0;
        model_.reset();
        shadow_.reset();

        if (held) {
            offer_cycle_ = cycle_;
            grants_since_offer_ = 0;
            epoch_waits_at_offer_ = dut_->stat_epoch_waits;
            offer_taken_ = false;
            while (!offer_taken_ && cycle_ - release_cycle_ <= kSweepLimit + 4) step();
            if (!offer_taken_) fail("ready", "held message not taken within %llu cycles of reset release",
                                    (unsigned long long)(kSweepLimit + 4));
            dut_->msg_valid = 0;
            return;
        }

        // stop just before the first ready cycle, so the next send offers in it
        while (!dut_->ready && cycle_ - release_cycle_ <= kSweepLimit) step();
        if (!dut_->ready) fail("ready", "ready low %llu cycles after reset release", (unsigned long long)kSweepLimit);
    }

    // comparisons with the model

    void compare_tables() {
        for (int side = 0; side < kSides; ++side) {
            for (int bank = 0; bank < kBanks; ++bank) {
                for (unsigned index = 0; index < kIndexes; ++index) {
                    uint64_t raw = probe_entry(dut_.get(), side, bank, int(index));
                    unsigned slot = unsigned(raw >> 41) & 127;
                    bool live = (raw >> 53 & 1) && unsigned(raw >> 48 & 31) == probe_epoch(dut_.get(), int(slot));
                    uint16_t key = uint16_t(raw >> 32);
                    uint32_t qty = uint32_t(raw);
                    bool expect_live = model_.live(side, bank, index);
                    if (live != expect_live) {
                        fail("placement", "side %d bank %d index %u: expected %s (key %04x qty %u), RTL %s (key %04x "
                             "qty %u, valid %d, entry epoch %u, slot epoch %u)",
                             side, bank, index, expect_live ? "live" : "empty", model_.key(side, bank, index),
                             model_.qty(side, bank, index), live ? "live" : "empty", key, qty, int(raw >> 53 & 1),
                             unsigned(raw >> 48 & 31), probe_epoch(dut_.get(), int(slot)));
                    } else if (live && (key != model_.key(side, bank, index) || qty != model_.qty(side, bank, index))) {
                        fail("placement", "side %d bank %d index %u: expected key %04x qty %u, RTL key %04x qty %u",
                             side, bank, index, model_.key(side, bank, index), model_.qty(side, bank, index), key, qty);
                    }
                }
            }
            for (int entry = 0; entry < kStashEntries; ++entry) {
                StashEntry expect = model_.stash(side, entry);
                uint16_t key = 0;
                uint32_t qty = 0;
                bool valid = probe_stash(dut_.get(), side, entry, &key, &qty);
                if (valid != expect.valid || (valid && (key != expect.key || qty != expect.qty))) {
                    fail("stash", "side %d entry %d: expected %s key %04x qty %u, RTL %s key %04x qty %u", side, entry,
                         expect.valid ? "valid" : "free", expect.key, expect.qty, valid ? "valid" : "free", key, qty);
                } else if (valid && probe_stash_bank(dut_.get(), side, entry) != expect.left_bank) {
                    fail("stash", "side %d entry %d (key %04x): expected bank %d as the bank it last left, RTL %d", side,
                         entry, key, expect.left_bank, probe_stash_bank(dut_.get(), side, entry));
                }
            }

            // compare the drain pointer and both victim counters
            const int pointer = probe_drain_pointer(dut_.get(), side);
            const int drain_victim = probe_drain_victim(dut_.get(), side);
            const int victim = probe_victim(dut_.get(), side);
            if (pointer != model_.drain_pointer(side) || drain_victim != model_.drain_victim(side) ||
                victim != model_.victim(side))
                fail("drain state", "side %d: expected drain pointer %d, drain victim %d, victim %d, RTL %d, %d, %d",
                     side, model_.drain_pointer(side), model_.drain_victim(side), model_.victim(side), pointer,
                     drain_victim, victim);
        }
    }

    void compare_counters(bool settled) {
        const EngineCounters& expect = model_.counters();
        auto check = [&](const char* name, uint32_t seen, uint32_t wanted) {
            if (seen != wanted) fail("counter", "%s expected %u, RTL %u", name, wanted, seen);
        };
        check("stat_out_of_window", dut_->stat_out_of_window, expect.out_of_window);
        check("stat_insert_fail", dut_->stat_insert_fail, expect.insert_fail);
        check("stat_missing_delete", dut_->stat_missing_delete, expect.missing_delete);
        check("stat_displacements", dut_->stat_displacements, expect.displacements);
        if (!settled) return;

        check("stat_messages", dut_->stat_messages, expect.messages);
        check("stat_stash_peak", dut_->stat_stash_peak, expect.stash_peak);
        if (!epoch_waits_free_) check("stat_epoch_waits", dut_->stat_epoch_waits, expect.epoch_waits);
        unsigned most = dut_->stat_max_cycles;
        if (most > kMessageCycles)
            fail("stat_max_cycles", "%u cycles, above the limit of %llu", most, (unsigned long long)kMessageCycles);
        if (most < reset_max_interval_)
            fail("stat_max_cycles", "%u cycles, but %llu cycles were measured from one take to the next",
                 most, (unsigned long long)reset_max_interval_);
    }

    void check_shadow(unsigned slot) {
        EngineRecord expect = shadow_.record(slot);
        EngineRecord model = model_.record(slot);
        if (!same_record(expect, model))
            fail("MODEL", "slot %u record differs from the message rules: rules %s, model %s", slot,
                 record_text(expect).c_str(), record_text(model).c_str());
        if (model_.rebuild(slot) != shadow_.rebuild[slot])
            fail("MODEL", "slot %u rebuild flag %d, rules give %d", slot, model_.rebuild(slot), shadow_.rebuild[slot]);
    }

private:
    EngineMessage feed(unsigned type, unsigned slot) {
        EngineMessage message;
        message.type = type;
        message.slot = slot;
        message.side = unsigned(rng_() & 1);
        message.price = int32_t(rng_());
        message.qty = uint32_t(rng_());
        message.instr = uint16_t(rng_() & 0x1fff);
        stamp(&message);
        return message;
    }

    // Host messages carry random seq and time, which the engine must ignore.
    EngineMessage host(unsigned type, unsigned slot) {
        EngineMessage message;
        message.type = type;
        message.slot = slot;
        message.side = unsigned(rng_() & 1);
        message.snapshot = rng_() & 1;
        message.price = int32_t(rng_());
        message.qty = uint32_t(rng_());
        message.seq = rng_();
        message.time = uint32_t(rng_());
        message.instr = uint16_t(rng_() & 0x1fff);
        return message;
    }

    void stamp(EngineMessage* message) {
        message->seq = ++seq_;
        time_ += uint32_t(rng_() % 64);
        message->time = time_;
    }

    void drive_message(const EngineMessage& message) {
        dut_->msg_valid = 1;
        dut_->msg_type = message.type;
        dut_->msg_slot = message.slot;
        dut_->msg_side = message.side;
        dut_->msg_snapshot = message.snapshot;
        dut_->msg_price = uint32_t(message.price);
        dut_->msg_qty = message.qty;
        dut_->msg_seq = message.seq;
        dut_->msg_time = message.time;
        dut_->msg_instr = message.instr;
    }

    // Drive random values while msg_valid is low, so a stray sample shows up.
    void scramble_message() {
        uint64_t bits = rng_();
        dut_->msg_type = unsigned(bits & 7);
        dut_->msg_slot = unsigned(bits >> 3 & 127);
        dut_->msg_side = unsigned(bits >> 10 & 1);
        dut_->msg_snapshot = unsigned(bits >> 11 & 1);
        dut_->msg_instr = unsigned(bits >> 12 & 0x1fff);
        dut_->msg_price = uint32_t(bits >> 32);
        dut_->msg_qty = uint32_t(rng_());
        dut_->msg_seq = rng_();
        dut_->msg_time = uint32_t(rng_());
    }

    void drive_read() {
        if (dut_->rst || !ready_seen_) {
            dut_->rd_req = 0;
            return;
        }
        if (!read_active_) {
            if (!read_queue_.empty()) {
                read_slot_ = read_queue_.front();
                read_queue_.pop_front();
                read_active_ = true;
            } else if (read_rate_ > 0.0 && std::uniform_real_distribution<double>(0.0, 1.0)(rng_) < read_rate_) {
                read_slot_ = unsigned(rng_() % kSlots);
                read_active_ = true;
            }
            if (read_active_) {
                read_since_ = cycle_;
                read_late_ = false;
            }
        }
        dut_->rd_req = read_active_;
        dut_->rd_slot = read_slot_;
    }

    // Add one beat of the read port to the record being received: the header
    // first, then two levels a beat, bids before asks.
    void take_beat(unsigned beat, EngineRecord& record) const {
        const auto& data = dut_->rd_data;
        if (beat == 0) {
            record.seq = uint64_t(data[1]) << 32 | data[0];
            record.time = data[2];
            record.instr = uint16_t(data[3] & 0x1fff);
            record.flags = uint8_t(data[3] >> 16 & 7);
            return;
        }
        const uint32_t words[4] = {data[3], data[2], data[1], data[0]};
        for (int lane = 0; lane < 2; ++lane) {
            const int index = 2 * int(beat - 1) + lane;
            const int level = index % kLevels;
            if (index < kLevels) {
                record.bid_price[level] = int32_t(words[2 * lane]);
                record.bid_qty[level] = words[2 * lane + 1];
            } else {
                record.ask_price[level] = int32_t(words[2 * lane]);
                record.ask_qty[level] = words[2 * lane + 1];
            }
        }
    }

    // one book_clk cycle
    void step() {
        drive_read();
        if (!dut_->msg_valid) scramble_message();
        dut_->clk = 0;
        dut_->eval();

        // sample before the edge
        const uint64_t now = cycle_;
        const bool in_reset = dut_->rst;
        const bool ready = dut_->ready;
        const bool taken = dut_->msg_valid && dut_->msg_ready;
        const bool granted = dut_->rd_req && dut_->rd_grant;
        const bool read_valid = dut_->rd_valid;
        bool record_done = false;
        if (read_valid && !in_reset) {
            if (beats_ == 0) beat_start_ = cycle_;
            take_beat(beats_, beat_record_);
            record_done = ++beats_ == unsigned(kLevels + 1);
        } else if (beats_ != 0) {
            fail("rd_valid", "rd_valid fell after %u of %d beats", beats_, kLevels + 1);
            beats_ = 0;
        }
        const bool pulse = dut_->changed_valid;
        const bool pulse_all = dut_->changed_all;
        const unsigned pulse_slot = dut_->changed_slot;
        if (!in_reset) {
            ram_watch_.sample(dut_.get());
            slot_ram_.before(dut_.get());
        }

        // check the handshake rules
        if (dut_->msg_ready && (in_reset || !ready))
            fail("msg_ready", "msg_ready high while %s", in_reset ? "rst is high" : "ready is low");
        if (dut_->rd_grant && !dut_->rd_req) fail("rd_grant", "rd_grant high without rd_req");
        if (!in_reset && ready_seen_ && !ready) fail("ready", "ready fell without a reset");
        if (!in_reset && !ram_watch_.double_write().empty())
            fail("ram collision", "%s", ram_watch_.double_write().c_str());
        check_verdict(in_reset);

        dut_->clk = 1;
        dut_->eval();
        ++cycle_;
        if (in_reset) return;
        const std::string slot_ram_write = slot_ram_.after(dut_.get());
        if (!slot_ram_write.empty()) fail("ram read-write", "%s", slot_ram_write.c_str());
        if (ram_watch_.spoil(dut_.get(), spoil_rng_)) dut_->eval();

        // note the end of the sweep
        if (ready && !ready_seen_) {
            ready_seen_ = true;
            ready_cycle_ = now;
            sweep_cycles_ = now - release_cycle_;
            if (sweep_cycles_ > kSweepLimit)
                fail("ready", "sweep took %llu cycles", (unsigned long long)sweep_cycles_);
        }

        if (granted) {
            PendingRead read = {read_slot_, model_.record(read_slot_), now, index_, false, EngineRecord()};
            if (older_valid_ && now > older_take_ && now <= older_take_ + kHeldCycles &&
                (older_gap_ || older_slot_ == read_slot_)) {
                read.older_allowed = true;
                read.older = older_records_[read_slot_];
            }
            pending_.push_back(read);
            read_active_ = false;
            ++grants_since_offer_;
        }
        if (record_done) {
            check_read(beat_record_, beat_start_);
            beats_ = 0;
            beat_record_ = EngineRecord();
        }
        if (pulse) on_pulse(now, pulse_all, pulse_slot);
        if (taken) on_take(now);
        expire(now);
    }

    // The engine matches its epoch verdict with the offer of the cycle before. While it is
    // free, the verdict must match the offer now exactly when the offer of three cycles ago
    // was valid and had the same type and slot.
    void check_verdict(bool in_reset) {
        const Offer now = {bool(dut_->msg_valid), unsigned(dut_->msg_type), unsigned(dut_->msg_slot)};
        if (!in_reset && now.valid && probe_free(dut_.get())) {
            const Offer& before = offers_[offer_next_];
            const bool expect = before.valid && before.type == now.type && before.slot == now.slot;
            const bool seen = probe_verdict(dut_.get());
            ++verdicts_checked_;
            if (seen != expect)
                fail("verdict", "epoch verdict %s the offer (type %u, slot %u), but three cycles earlier the offer "
                     "was %s (type %u, slot %u)", seen ? "matches" : "does not match", now.type, now.slot,
                     before.valid ? "valid" : "not valid", before.type, before.slot);
        }
        offers_[offer_next_] = now;
        offer_next_ = (offer_next_ + 1) % 3;
    }

    void check_read(const EngineRecord& seen, uint64_t now) {
        if (pending_.empty()) {
            fail("rd_valid", "rd_valid high with no read granted");
            return;
        }
        PendingRead read = pending_.front();
        pending_.pop_front();
        ++reads_checked_;

        int64_t latency = int64_t(now - read.grant);
        if (read_latency_ < 0) read_latency_ = latency;
        if (latency != read_latency_)
            fail("rd_valid", "read of slot %u valid %lld cycles after its grant, earlier reads took %lld", read.slot,
                 (long long)latency, (long long)read_latency_);
        if (same_record(seen, read.expect)) return;
        if (read.older_allowed && same_record(seen, read.older)) {
            ++older_reads_;
            ++run_older_reads_;
            return;
        }
        if (read.older_allowed)
            fail("record", "slot %u granted after message %llu: expected %s, or before that message %s, RTL %s",
                 read.slot, (unsigned long long)read.after, record_text(read.expect).c_str(),
                 record_text(read.older).c_str(), record_text(seen).c_str());
        else
            fail("record", "slot %u granted after message %llu: expected %s, RTL %s", read.slot,
                 (unsigned long long)read.after, record_text(read.expect).c_str(), record_text(seen).c_str());
    }

    void on_pulse(uint64_t now, bool all, unsigned slot) {
        ++pulses_checked_;
        if (reset_window_ && reset_pulses_ == 0 && all) {
            ++reset_pulses_;
            return;
        }

        ChangeWindow* window = nullptr;
        for (auto it = windows_.rbegin(); it != windows_.rend(); ++it) {
            if (it->take < now) {
                window = &*it;
                break;
            }
        }
        if (!window) {
            fail("changed", "changed pulse (slot %u, all %d) with no message before it", slot, all);
            return;
        }
        window->pulses++;
        if (window->pulses > 1) {
            fail("changed", "second changed pulse for message %llu", (unsigned long long)window->index);
        } else if (!window->required && !window->optional) {
            fail("changed", "changed pulse (slot %u, all %d) for message %llu, which changed no published level "
                 "or flag", slot, all, (unsigned long long)window->index);
        } else if (all != window->all || (!all && slot != window->slot)) {
            fail("changed", "message %llu pulsed slot %u all %d, expected slot %u all %d",
                 (unsigned long long)window->index, slot, all, window->slot, window->all);
        }
    }

    void on_take(uint64_t now) {
        offer_taken_ = true;
        const EngineMessage message = offer_;
        const unsigned slot = message.slot & (kSlots - 1);

        // check when the message was taken
        bool epoch_wait = dut_->stat_epoch_waits != epoch_waits_at_offer_;
        uint64_t earliest = std::max(offer_cycle_, have_last_ ? last_take_ + kMessageCycles : ready_cycle_);
        uint64_t allowed = earliest + (grants_since_offer_ ? kReadWait : 0);
        if (now > allowed && !epoch_wait)
            fail("timing", "next message (%s) taken %llu cycles after it could start (%d read grants while it waited)",
                 message_text(message).c_str(), (unsigned long long)(now - earliest), grants_since_offer_);
        if (have_last_ && offer_cycle_ <= last_take_ + 1 && !epoch_wait) {
            uint64_t interval = now - last_take_;
            if (grants_since_offer_ == 0) {
                case_max_interval_ = std::max(case_max_interval_, interval);
                run_max_interval_ = std::max(run_max_interval_, interval);
                reset_max_interval_ = std::max(reset_max_interval_, interval);
                ++measured_;
            } else {
                case_max_read_interval_ = std::max(case_max_read_interval_, interval);
            }
        }

        // compare the state after the previous message
        compare_tables();
        compare_counters(false);
        ++index_;
        last_text_ = message_text(message);
        if (options_.trace)
            std::printf("  trace %llu cycle %llu: %s (RTL epoch of slot %u before it: %u)\n",
                        (unsigned long long)index_, (unsigned long long)now, last_text_.c_str(), slot,
                        probe_epoch(dut_.get(), int(slot)));

        // keep the state before the message for grants in its first cycles
        EngineRecord before = model_.record(slot);
        older_valid_ = true;
        older_take_ = now;
        older_slot_ = slot;
        older_gap_ = message.type == lob::kGap;
        if (older_gap_) {
            for (unsigned number = 0; number < kSlots; ++number) older_records_[number] = model_.record(number);
        } else {
            older_records_[slot] = before;
        }

        // apply to the model and the rules
        uint32_t failed = model_.counters().insert_fail;
        EngineChange change = model_.apply(message);
        shadow_.apply(message, model_.counters().insert_fail != failed);
        if (message.type == lob::kGap) {
            for (unsigned number = 0; number < kSlots; ++number) check_shadow(number);
        } else {
            check_shadow(slot);
        }

        // expect a changed pulse. A feed ID change alone may pulse or not.
        ChangeWindow window = {now, index_, false, false, change.all, change.slot, 0};
        if (change.valid) {
            EngineRecord after = model_.record(slot);
            after.instr = before.instr;
            window.required = change.all || !after.same_published(before);
            window.optional = !window.required;
        }
        windows_.push_back(window);

        if (read_touched_ && message.type != lob::kGap) queue_read(slot);
        last_take_ = now;
        have_last_ = true;
        if (index_ % (options_.full ? 50000 : 2000) == 0) progress("running");
    }

    void expire(uint64_t now) {
        while (!pending_.empty() && now > pending_.front().grant + kReadLatencyLimit) {
            fail("rd_valid", "no rd_valid within %llu cycles of the grant for slot %u",
                 (unsigned long long)kReadLatencyLimit, pending_.front().slot);
            pending_.pop_front();
        }
        if (read_active_ && !read_late_ && now >= read_since_ + kGrantLimit) {
            fail("rd_grant", "read of slot %u not granted within %llu cycles", read_slot_,
                 (unsigned long long)kGrantLimit);
            read_late_ = true;
        }
        while (!windows_.empty() && windows_.front().take + kMessageCycles < now) {
            const ChangeWindow& window = windows_.front();
            if (window.required && window.pulses == 0)
                fail("changed", "no changed pulse within %llu cycles of message %llu (slot %u, all %d)",
                     (unsigned long long)kMessageCycles, (unsigned long long)window.index, window.slot, window.all);
            windows_.pop_front();
        }
        if (reset_window_ && ready_seen_ && now >= ready_cycle_ + kMessageCycles) {
            if (reset_pulses_ != 1)
                fail("changed", "%d changed_all pulses after the reset sweep, expected one", reset_pulses_);
            reset_window_ = false;
        }
    }

    Options options_;
    std::unique_ptr<VerilatedContext> context_;
    std::unique_ptr<Vbook_engine> dut_;
    EngineModel model_;
    Shadow shadow_;
    std::mt19937_64 rng_;
    std::mt19937_64 spoil_rng_;
    RamWatch ram_watch_;
    SlotRamWatch slot_ram_;

    std::string name_;
    std::string last_text_;
    int failures_ = 0;
    std::map<std::string, int> failures_by_check_;
    bool epoch_waits_free_ = false;
    bool halted_ = false;
    uint64_t cycle_ = 0;
    uint64_t case_cycles_ = 0;
    uint64_t index_ = 0;
    uint64_t seq_ = 0;
    uint32_t time_ = 0;

    // message timing
    EngineMessage offer_;
    bool offer_taken_ = false;
    uint64_t offer_cycle_ = 0;
    int grants_since_offer_ = 0;
    uint32_t epoch_waits_at_offer_ = 0;
    bool have_last_ = false;
    uint64_t last_take_ = 0;
    uint64_t measured_ = 0;
    uint64_t case_max_interval_ = 0;
    uint64_t case_max_read_interval_ = 0;
    uint64_t reset_max_interval_ = 0;
    uint64_t run_max_interval_ = 0;

    // offers of the last three cycles, oldest at offer_next_
    struct Offer {
        bool valid;
        unsigned type;
        unsigned slot;
    };
    Offer offers_[3] = {};
    unsigned offer_next_ = 0;
    uint64_t verdicts_checked_ = 0;

    // reset and sweep
    bool ready_seen_ = false;
    uint64_t release_cycle_ = 0;
    uint64_t ready_cycle_ = 0;
    uint64_t sweep_cycles_ = 0;
    bool reset_window_ = false;
    int reset_pulses_ = 0;

    // builder reads
    double read_rate_ = 0.0;
    bool read_touched_ = false;
    std::deque<unsigned> read_queue_;
    bool read_active_ = false;
    bool read_late_ = false;
    unsigned read_slot_ = 0;
    uint64_t read_since_ = 0;
    std::deque<PendingRead> pending_;
    int64_t read_latency_ = -1;
    unsigned beats_ = 0;
    uint64_t beat_start_ = 0;
    EngineRecord beat_record_;
    uint64_t reads_checked_ = 0;

    // reads that showed the state before the message of their grant
    bool older_valid_ = false;
    uint64_t older_take_ = 0;
    unsigned older_slot_ = 0;
    bool older_gap_ = false;
    EngineRecord older_records_[kSlots];
    uint64_t older_reads_ = 0;
    uint64_t run_older_reads_ = 0;

    // changed pulses
    std::deque<ChangeWindow> windows_;
    uint64_t pulses_checked_ = 0;
};

// key helpers

unsigned tick_of(uint16_t key) { return key & 511u; }
unsigned slot_of(uint16_t key) { return key >> 9; }

// keys of every slot and tick grouped by their index in one bank
struct KeysByIndex {
    std::vector<uint16_t> keys[kBanks][kIndexes];

    KeysByIndex() {
        for (int bank = 0; bank < kBanks; ++bank)
            for (unsigned key = 0; key < 65536; ++key)
                keys[bank][EngineModel::hash(bank, uint16_t(key))].push_back(uint16_t(key));
    }
};

const KeysByIndex& keys_by_index() {
    static const KeysByIndex table;
    return table;
}

// random tick not yet in the book, or -1
int free_tick(Bench& bench, unsigned slot, int side, unsigned low = 0, unsigned high = kTicks - 1) {
    const auto& book = bench.shadow().book[slot][side];
    if (book.size() >= high - low + 1) return -1;
    for (int attempt = 0; attempt < 4096; ++attempt) {
        unsigned tick = low + unsigned(bench.rng()() % (high - low + 1));
        if (!book.count(tick)) return int(tick);
    }
    return -1;
}

// random tick in the book, or -1
int held_tick(Bench& bench, unsigned slot, int side) {
    const auto& book = bench.shadow().book[slot][side];
    if (book.empty()) return -1;
    auto it = book.begin();
    std::advance(it, long(bench.rng()() % book.size()));
    return int(it->first);
}

int best_tick(const Bench& bench, unsigned slot, int side) {
    const auto& book = bench.shadow().book[slot][side];
    if (book.empty()) return -1;
    return int(side == 0 ? book.rbegin()->first : book.begin()->first);
}

// fill both sides in turn
void fill_table(Bench& bench, int target, unsigned first, unsigned last) {
    int attempts = 0;
    while ((bench.shadow().count[0] < target || bench.shadow().count[1] < target) && !bench.stopped() &&
           attempts++ < 8 * kTableEntries) {
        int side = bench.shadow().count[0] <= bench.shadow().count[1] ? 0 : 1;
        unsigned slot = first + unsigned(bench.rng()() % (last - first + 1));
        int tick = free_tick(bench, slot, side);
        if (tick < 0) continue;
        bench.send(bench.level(slot, side, tick, bench.random_qty()));
    }
    bench.require(bench.shadow().count[0] >= target && bench.shadow().count[1] >= target, "setup",
                  "table holds %d and %d levels, wanted %d", bench.shadow().count[0], bench.shadow().count[1], target);
}

// a random slot with at least one level on the side, or -1
int busy_slot(Bench& bench, int side, unsigned first = 0, unsigned last = kSlots - 1) {
    for (int attempt = 0; attempt < 512; ++attempt) {
        unsigned slot = first + unsigned(bench.rng()() % (last - first + 1));
        if (!bench.shadow().book[slot][side].empty()) return int(slot);
    }
    return -1;
}

// Random feed and host traffic over a range of slots, with snapshot cycles for
// stale slots and host writes that can land inside a rebuild.
class Traffic {
public:
    Traffic(Bench& bench, unsigned first, unsigned last, int load)
        : bench_(bench), first_(first), last_(last), load_(load) {}

    // probabilities of the rarer messages
    double host_rate = 0.015;
    double gap_rate = 0.001;
    double idle_rate = 0.3;

    void setup() {
        for (unsigned slot = first_; slot <= last_; ++slot) {
            bench_.send(bench_.map(slot, int((slot * 37 + 11) % 4096)));
            bench_.send(bench_.base(slot, random_base()));
        }
    }

    void run(uint64_t count) {
        for (uint64_t n = 0; n < count && !bench_.stopped(); ++n) {
            unsigned idle = 0;
            double roll = uniform();
            if (roll < idle_rate) idle = 1 + unsigned(bench_.rng()() % 40);
            if (roll < 0.01) idle = 100 + unsigned(bench_.rng()() % 400);
            bench_.send(next(), idle);
        }
    }

    EngineMessage next() {
        // continue a snapshot in progress
        if (!active_.empty() && uniform() < 0.35) {
            size_t pick = size_t(bench_.rng()() % active_.size());
            unsigned slot = active_[pick];
            EngineMessage message = plan_[slot].front();
            plan_[slot].pop_front();
            bench_.restamp(&message);
            if (plan_[slot].empty()) active_.erase(active_.begin() + long(pick));
            return message;
        }

        unsigned slot = first_ + unsigned(bench_.rng()() % (last_ - first_ + 1));
        bool planned = !plan_[slot].empty();
        double roll = uniform();
        if (roll < gap_rate) return bench_.gap();
        if (roll < gap_rate + host_rate) {
            return uniform() < 0.5 ? bench_.base(slot, random_base())
                                   : bench_.map(slot, uniform() < 0.2 ? -1 : int(bench_.rng()() % 4096));
        }
        if (planned) slot = first_ + (slot + 1 - first_) % (last_ - first_ + 1);
        if (!plan_[slot].empty()) return next_free_level();
        if (bench_.shadow().stale[slot] && uniform() < 0.08) return start_snapshot(slot);
        return level_for(slot);
    }

    EngineMessage level_for(unsigned slot) {
        Bench& b = bench_;
        int side = int(b.rng()() & 1);
        const auto& book = b.shadow().book[slot][side];
        double roll = uniform();
        bool crowded = b.shadow().count[side] >= load_;

        if (roll < 0.01) {
            int64_t outside = uniform() < 0.5 ? -1 - int64_t(b.rng()() % 2000) : 512 + int64_t(b.rng()() % 2000);
            return b.level(slot, side, outside, b.random_qty());
        }
        if (roll < 0.02) {
            int tick = free_tick(b, slot, side);
            if (tick >= 0) return b.level(slot, side, tick, 0);
        }
        if (roll < 0.05 && !b.shadow().rebuild[slot]) {
            return b.level(slot, side, b.rng()() % kTicks, b.random_qty(), true);
        }
        if (roll < 0.25 && !book.empty()) {
            int tick = uniform() < 0.5 ? best_tick(b, slot, side) : held_tick(b, slot, side);
            return b.level(slot, side, tick, b.random_qty());
        }
        if ((roll < 0.55 || crowded) && !book.empty()) {
            int tick = uniform() < 0.5 ? best_tick(b, slot, side) : held_tick(b, slot, side);
            return b.level(slot, side, tick, 0);
        }
        int tick = free_tick(b, slot, side);
        if (tick < 0) tick = held_tick(b, slot, side);
        return b.level(slot, side, tick, b.random_qty());
    }

private:
    double uniform() { return std::uniform_real_distribution<double>(0.0, 1.0)(bench_.rng()); }

    int32_t random_base() {
        int64_t base = int64_t(bench_.rng()() % 2000000) - 1000000;
        return int32_t(base);
    }

    EngineMessage next_free_level() {
        for (int attempt = 0; attempt < 64; ++attempt) {
            unsigned slot = first_ + unsigned(bench_.rng()() % (last_ - first_ + 1));
            if (plan_[slot].empty()) return level_for(slot);
        }
        return bench_.gap();
    }

    EngineMessage start_snapshot(unsigned slot) {
        Bench& b = bench_;
        std::deque<EngineMessage>& plan = plan_[slot];
        for (int side = 0; side < kSides; ++side) {
            int levels = int(b.rng()() % 16);
            std::vector<unsigned> ticks;
            for (int level = 0; level < levels; ++level) ticks.push_back(unsigned(b.rng()() % kTicks));
            std::sort(ticks.begin(), ticks.end());
            ticks.erase(std::unique(ticks.begin(), ticks.end()), ticks.end());
            for (unsigned tick : ticks) plan.push_back(b.level(slot, side, tick, b.random_qty(), true));
        }
        plan.push_back(b.snap_end(slot));
        active_.push_back(slot);
        return b.snap_begin(slot);
    }

    Bench& bench_;
    unsigned first_;
    unsigned last_;
    int load_;
    std::deque<EngineMessage> plan_[kSlots];
    std::vector<unsigned> active_;
};

// cases

void case_random_mix(Bench& bench) {
    bench.set_reads(0.1, true);
    Traffic traffic(bench, 0, kSlots - 1, kTableEntries * 3 / 4);
    traffic.setup();
    traffic.run(bench.full() ? 400000 : 50000);
}

// churn at a constant load: delete a random level, insert a new one
void churn(Bench& bench, uint64_t pairs) {
    for (uint64_t n = 0; n < pairs && !bench.stopped(); ++n) {
        int side = int(n & 1);
        int slot = busy_slot(bench, side);
        if (slot < 0) break;
        bench.send(bench.level(unsigned(slot), side, held_tick(bench, unsigned(slot), side), 0));
        unsigned target = unsigned(bench.rng()() % kSlots);
        int tick = free_tick(bench, target, side);
        if (tick >= 0) bench.send(bench.level(target, side, tick, bench.random_qty()));
    }
}

// Fill to the rated load and churn there, where no insert may fail, then
// overload the table so that the stash stays full and inserts fail.
void case_rated_load(Bench& bench) {
    bench.set_reads(0.05, true);
    fill_table(bench, kRatedLoad, 0, kSlots - 1);
    bench.progress("filled to the rated load");
    uint32_t filled_displacements = bench.model().counters().displacements;
    churn(bench, bench.full() ? 1000000 : 10000);

    EngineCounters rated = bench.model().counters();
    std::printf("  rated_load: %d levels per side, %u displacements while filling, %u in all, stash peak %u, "
                "%u insert failures\n",
                kRatedLoad, filled_displacements, rated.displacements, rated.stash_peak, rated.insert_fail);
    bench.require(rated.displacements > 0, "setup", "no displacement at the rated load");
    bench.require(rated.insert_fail == 0, "rated load", "%u inserts failed at the rated load of %d levels per side",
                  rated.insert_fail, kRatedLoad);

    // Overload each side in turn until eight inserts have failed on it. The swapping drain
    // keeps the stash short far above the rated load, so no fixed fill reaches a full stash.
    const int limit = kTableEntries * 99 / 100;
    const uint32_t wanted = 8;
    for (int side = 0; side < kSides && !bench.stopped(); ++side) {
        const uint32_t failed = bench.model().counters().insert_fail;
        int first = -1;
        int attempts = 0;
        while (bench.model().counters().insert_fail < failed + wanted && bench.shadow().count[side] < limit &&
               !bench.stopped() && attempts++ < 4 * kTableEntries) {
            unsigned slot = unsigned(bench.rng()() % kSlots);
            int tick = free_tick(bench, slot, side);
            if (tick >= 0) bench.send(bench.level(slot, side, tick, bench.random_qty()));
            if (first < 0 && bench.model().counters().insert_fail != failed) first = bench.shadow().count[side];
        }
        std::printf("  rated_load: side %d, first insert failure at %d levels (%.1f%%), %u failures at %d levels\n",
                    side, first, 100.0 * first / kTableEntries, bench.model().counters().insert_fail - failed,
                    bench.shadow().count[side]);
        bench.require(bench.model().counters().insert_fail >= failed + wanted, "setup",
                      "only %u inserts failed on side %d up to %d levels", bench.model().counters().insert_fail - failed,
                      side, bench.shadow().count[side]);
    }

    // churn at the overload
    const uint32_t overloaded = bench.model().counters().insert_fail;
    churn(bench, bench.full() ? 100000 : 3000);
    const EngineCounters& counters = bench.model().counters();
    std::printf("  rated_load: %d and %d levels per side, %u more displacements, stash peak %u, %u insert failures, "
                "%u of them in the churn\n",
                bench.shadow().count[0], bench.shadow().count[1], counters.displacements - rated.displacements,
                counters.stash_peak, counters.insert_fail - rated.insert_fail, counters.insert_fail - overloaded);
    bench.require(counters.stash_peak == kStashEntries && counters.insert_fail > rated.insert_fail, "setup",
                  "overload did not fill the stash (peak %u, %u insert failures)", counters.stash_peak,
                  counters.insert_fail - rated.insert_fail);
}

// deep book on one slot, the rest of the table filled to load levels per side
void deep_book(Bench& bench, unsigned slot, int levels, int load) {
    for (int side = 0; side < kSides; ++side) {
        // leave room above the best bid and below the best ask
        unsigned low = side == 0 ? 0 : 96;
        unsigned high = side == 0 ? kTicks - 97 : kTicks - 1;
        while (int(bench.shadow().book[slot][side].size()) < levels && !bench.stopped()) {
            int tick = free_tick(bench, slot, side, low, high);
            if (tick < 0) break;
            bench.send(bench.level(slot, side, tick, bench.random_qty()));
        }
    }
    unsigned first = slot == 0 ? 1 : 0;
    unsigned last = slot == 0 ? kSlots - 1 : slot - 1;
    fill_table(bench, load, first, last);
}

void case_best_deletes(Bench& bench) {
    const unsigned slot = 7;
    int rounds = bench.full() ? 10 : 2;
    for (int round = 0; round < rounds && !bench.stopped(); ++round) {
        if (round) bench.reset_engine(nullptr);
        deep_book(bench, slot, 200, kRatedLoad);
        bench.settle(false);
        bench.progress("deep book built");

        for (int side = 0; side < kSides; ++side) {
            uint64_t first = bench.messages();
            for (int n = 0; n < kFrameMessages && !bench.stopped(); ++n) {
                int tick = best_tick(bench, slot, side);
                bench.send(bench.level(slot, side, tick, 0));
                bench.require(bench.model().cache_count(slot, side) == kLevels, "setup",
                              "best delete %d left %d cached levels", n, bench.model().cache_count(slot, side));
            }
            bench.require(bench.messages() - first == kFrameMessages, "setup", "only %llu deletes sent",
                          (unsigned long long)(bench.messages() - first));
            bench.settle(false);
        }
    }
    bench.require(bench.max_interval() > 0, "timing", "no interval measured");
    std::printf("  best_deletes: largest %llu cycles per message\n", (unsigned long long)bench.max_interval());
}

// Each step follows what the book holds, in case an insert fails.
void case_alternating(Bench& bench) {
    const unsigned deep = 9, sparse = 10;
    deep_book(bench, deep, 150, kRatedLoad);
    bench.settle(false);

    int pairs = bench.full() ? 2000 : kFrameMessages;
    int done = 0, failed = 0;
    for (unsigned slot : {deep, sparse}) {
        for (int side = 0; side < kSides; ++side) {
            for (int n = 0; n < pairs && !bench.stopped(); ++n) {
                // keep three levels in the sparse book
                for (int level = 0; level < 8 && bench.shadow().book[slot][side].size() < 3; ++level)
                    bench.send(bench.level(slot, side, 200 + 10 * level, 5));
                int best = best_tick(bench, slot, side);
                if (best < 0) break;

                // delete the best and put it back
                if (n % 2) {
                    bench.send(bench.level(slot, side, best, 0));
                    bench.send(bench.level(slot, side, best, bench.random_qty()));
                    done += bench.shadow().has(slot, side, unsigned(best));
                    failed += !bench.shadow().has(slot, side, unsigned(best));
                    continue;
                }

                // insert a new best and delete it
                int tick = side == 0 ? best + 1 + int(bench.rng()() % 8) : best - 1 - int(bench.rng()() % 8);
                bench.require(tick >= 0 && tick < int(kTicks), "setup", "no room beyond the best level");
                if (tick < 0 || tick >= int(kTicks)) break;
                bench.send(bench.level(slot, side, tick, bench.random_qty()));
                if (!bench.shadow().has(slot, side, unsigned(tick))) {
                    ++failed;
                    continue;
                }
                bench.send(bench.level(slot, side, tick, 0));
                ++done;
            }
            bench.settle(false);
        }
    }
    std::printf("  alternating: %d pairs done, %d inserts failed, largest %llu cycles per message\n",
                done, failed, (unsigned long long)bench.max_interval());
    bench.require(done >= 3 * pairs, "setup", "only %d of %d pairs done", done, 4 * pairs);
}

// One slot carries the whole channel while the builder reads it about once every
// five messages, the rate of two subscribed ports at full channel load.
void case_full_rate(Bench& bench) {
    const unsigned slot = 3;
    fill_table(bench, kRatedLoad - 150, 4, kSlots - 1);
    for (int side = 0; side < kSides; ++side) {
        while (bench.shadow().book[slot][side].size() < 150 && !bench.stopped()) {
            int tick = free_tick(bench, slot, side);
            bench.send(bench.level(slot, side, tick, bench.random_qty()));
        }
    }
    bench.settle(false);

    int frames = bench.full() ? 1000 : 24;
    uint64_t worst = 0, worst_continuous = 0;
    for (int frame = 0; frame < 2 * frames && !bench.stopped(); ++frame) {
        bool continuous = frame >= frames;
        bench.set_reads(continuous ? 1.0 : 0.0, false);
        uint64_t start = 0;
        for (int n = 0; n <= kFrameMessages && !bench.stopped(); ++n) {
            int side = int(bench.rng()() & 1);
            const auto& book = bench.shadow().book[slot][side];
            double roll = std::uniform_real_distribution<double>(0.0, 1.0)(bench.rng());
            int tick;
            uint32_t qty = bench.random_qty();
            if ((roll < 0.35 && book.size() < 300) || book.size() < 100) {
                tick = free_tick(bench, slot, side);
            } else if (roll < 0.6) {
                const EngineModel& model = bench.model();
                tick = int(model.cache_tick(slot, side, int(bench.rng()() % unsigned(model.cache_count(slot, side)))));
                qty = 0;
            } else if (roll < 0.8) {
                tick = best_tick(bench, slot, side);
            } else if (roll < 0.9) {
                tick = held_tick(bench, slot, side);
                qty = 0;
            } else {
                tick = held_tick(bench, slot, side);
            }
            bench.send(bench.level(slot, side, tick, qty));
            if (n == 0) start = bench.last_take();
            if (!continuous && n % 5 == 4) bench.queue_read(slot);
        }
        uint64_t cycles = bench.last_take() - start;
        if (continuous) {
            worst_continuous = std::max(worst_continuous, cycles);
        } else {
            worst = std::max(worst, cycles);
            bench.require(cycles <= kFrameCycles, "rate", "91 messages took %llu cycles, the frame time is %llu",
                          (unsigned long long)cycles, (unsigned long long)kFrameCycles);
        }
    }
    bench.set_reads(0.0, false);
    std::printf("  full_rate: worst frame %llu cycles for 91 messages with reads every fifth message "
                "(limit %llu), %llu with a read request every cycle\n",
                (unsigned long long)worst, (unsigned long long)kFrameCycles, (unsigned long long)worst_continuous);
}

// Old ticks and rebuilt ticks share bitmap words, so a stale word read after the
// clear would bring back a phantom level in the successor scan.
void case_rebuild_shared_word(Bench& bench) {
    bench.set_reads(0.0, true);
    const unsigned slot = 20;
    const char* ways[] = {"base write", "gap", "out-of-window price"};
    for (int way = 0; way < 3 && !bench.stopped(); ++way) {
        // good slot with old levels on odd ticks
        bench.send(bench.base(slot, way == 0 ? 1000 : -2000 + 100 * way));
        bench.send(bench.snap_begin(slot));
        bench.send(bench.snap_end(slot));
        for (unsigned tick = 65; tick < 192; tick += 2) bench.send(bench.level(slot, 0, tick, 100 + tick));
        for (unsigned tick = 321; tick < 448; tick += 2) bench.send(bench.level(slot, 1, tick, 100 + tick));
        bench.require(!bench.model().stale(slot), "MODEL", "slot %u stale after an empty rebuild", slot);

        // make it stale
        if (way == 0) bench.send(bench.base(slot, 1000));
        if (way == 1) bench.send(bench.gap());
        if (way == 2) bench.send(bench.level(slot, 0, 600, 1));
        bench.require(bench.model().stale(slot), "MODEL", "slot %u not stale after the %s", slot, ways[way]);

        // Note that only a base write clears the slot. After a gap or an error
        // the old levels are still live until the snapshot begin clears them.
        std::vector<unsigned> bids = {10, 64, 70, 80, 90, 100, 110, 120, 130, 140};
        std::vector<unsigned> asks = {320, 330, 340, 350, 360, 370, 380, 390, 440, 500};
        bench.send(bench.snap_begin(slot));
        for (unsigned tick : bids) bench.send(bench.level(slot, 0, tick, 7, true));
        for (unsigned tick : asks) bench.send(bench.level(slot, 1, tick, 9, true));
        bench.send(bench.snap_end(slot));
        bench.require(!bench.model().stale(slot), "MODEL", "slot %u stale after a clean rebuild", slot);

        // delete the best until each side is empty
        for (int side = 0; side < kSides; ++side) {
            const std::vector<unsigned>& rebuilt = side == 0 ? bids : asks;
            for (size_t n = 0; n < rebuilt.size() && !bench.stopped(); ++n) {
                bench.send(bench.level(slot, side, best_tick(bench, slot, side), 0));
                for (int level = 0; level < bench.model().cache_count(slot, side); ++level) {
                    unsigned tick = bench.model().cache_tick(slot, side, level);
                    bench.require(std::find(rebuilt.begin(), rebuilt.end(), tick) != rebuilt.end(), "MODEL",
                                  "phantom tick %u cached on side %d after %s", tick, side, ways[way]);
                }
            }
        }
        bench.settle(false);
    }
}

// Drain cancel cases, crafted with copies of the model. The move chosen while
// message k runs is made at the start of message k + 1 unless k cancels it.
struct DrainPlan {
    bool found = false;
    lob::DrainMove move;
};

// A price below slot 0's window on the other side changes no table entry, so
// applying it to a copy of the model shows the drain move alone.
EngineMessage drain_probe(Bench& bench, int side) {
    EngineMessage probe;
    probe.type = lob::kLevelSet;
    probe.slot = 0;
    probe.side = unsigned(side ^ 1);
    probe.price = int32_t(bench.shadow().base[0]) - 1;
    return probe;
}

DrainPlan predict_drain(Bench& bench, int side) {
    EngineModel copy = bench.model();
    copy.apply(drain_probe(bench, side));
    DrainPlan plan;
    plan.move = copy.pending_drain(side);
    plan.found = plan.move.valid;
    return plan;
}

// make an empty candidate for a stash entry by deleting a level that blocks it
bool open_drain_target(Bench& bench, int side) {
    const EngineModel& model = bench.model();
    for (int entry = 0; entry < kStashEntries; ++entry) {
        StashEntry stashed = model.stash(side, entry);
        if (!stashed.valid) continue;
        for (int bank = 3; bank >= 1; --bank) {
            unsigned index = EngineModel::hash(bank, stashed.key);
            if (!model.live(side, bank, index)) continue;
            uint16_t blocker = model.key(side, bank, index);
            EngineMessage remove = bench.level(slot_of(blocker), side, tick_of(blocker), 0);
            EngineModel copy = model;
            copy.apply(remove);
            copy.apply(drain_probe(bench, side));
            if (copy.pending_drain(side).valid) {
                bench.send(remove);
                return true;
            }
        }
    }
    return false;
}

enum DrainVariant { kWriteTarget, kFreeEntry, kClearSlot, kClearDisplaced, kNoCancel, kDrainVariants };

const char* const kDrainVariantNames[kDrainVariants] = {"write the target", "free the entry", "clear the slot",
                                                        "clear the displaced slot", "no cancel"};

// A swap is usable when the displaced level belongs to another slot than the
// stashed one, so that each cancelling message meets one cancel rule alone.
bool usable_plan(const DrainPlan& plan, bool swap) {
    if (!plan.found || plan.move.swap != swap) return false;
    return !swap || slot_of(plan.move.displaced_key) != slot_of(plan.move.key);
}

// Walk the drain until its next move is a placement or a usable swap.
bool set_up_drain(Bench& bench, int side, bool swap) {
    const int high = kTableEntries * 92 / 100;
    for (int attempts = 0; attempts < 600 && !bench.stopped(); ++attempts) {
        if (usable_plan(predict_drain(bench, side), swap)) return true;
        if (!swap && bench.model().stash_occupancy(side) > 0 && open_drain_target(bench, side)) continue;

        // insert on the side to stash more levels, or delete when the side is full enough
        unsigned slot = 64 + unsigned(bench.rng()() % 64);
        if (bench.shadow().count[side] < high || bench.model().stash_occupancy(side) == 0) {
            int tick = free_tick(bench, slot, side);
            if (tick >= 0) bench.send(bench.level(slot, side, tick, bench.random_qty()));
        } else {
            int busy = busy_slot(bench, side, 64, kSlots - 1);
            if (busy >= 0) bench.send(bench.level(unsigned(busy), side, held_tick(bench, unsigned(busy), side), 0));
        }
    }
    return usable_plan(predict_drain(bench, side), swap);
}

// Set up a drain move, send message k that cancels it or not, then a message
// that leaves the tables alone. Every take compares the tables, the stash, the
// drain pointer and both victim counters with the model.
void drain_round(Bench& bench, int side, bool swap, int variant, int round, unsigned idle, int made[2]) {
    const char* kind = swap ? "swap" : "placement";
    if (!set_up_drain(bench, side, swap)) {
        bench.fail("setup", "no %s could be set up on side %d", kind, side);
        return;
    }
    const lob::DrainMove move = predict_drain(bench, side).move;
    const unsigned moved_slot = slot_of(move.key);
    const unsigned displaced_slot = slot_of(move.displaced_key);

    // craft message k
    EngineMessage message;
    bool crafted = false;
    if (variant == kWriteTarget && swap) {
        // update or delete the displaced level, which writes the target
        uint32_t qty = round % 2 ? 0 : bench.random_qty();
        message = bench.level(displaced_slot, side, tick_of(move.displaced_key), qty);
        crafted = true;
    } else if (variant == kWriteTarget) {
        for (uint16_t key : keys_by_index().keys[move.bank][move.index]) {
            if (bench.shadow().has(slot_of(key), side, tick_of(key)) || key == move.key) continue;
            if (slot_of(key) == moved_slot) continue;
            EngineMessage candidate = bench.level(slot_of(key), side, tick_of(key), bench.random_qty());
            EngineModel copy = bench.model();
            copy.apply(candidate);
            if (copy.live(side, move.bank, move.index) && copy.key(side, move.bank, move.index) == key) {
                message = candidate;
                crafted = true;
                break;
            }
        }
    } else if (variant == kFreeEntry) {
        message = bench.level(moved_slot, side, tick_of(move.key), 0);
        crafted = true;
    } else if (variant == kClearSlot) {
        message = bench.base(moved_slot, bench.shadow().base[moved_slot]);
        crafted = true;
    } else if (variant == kClearDisplaced && swap) {
        message = bench.base(displaced_slot, bench.shadow().base[displaced_slot]);
        crafted = true;
    } else if (variant == kNoCancel && round % 2) {
        // a new quantity for the stashed level, which the move must carry
        message = bench.level(moved_slot, side, tick_of(move.key), bench.random_qty());
        crafted = true;
    } else if (variant == kNoCancel) {
        int other = busy_slot(bench, side ^ 1);
        if (other >= 0) {
            int tick = held_tick(bench, unsigned(other), side ^ 1);
            message = bench.level(unsigned(other), side ^ 1, tick, bench.random_qty());
            crafted = true;
        }
    }
    if (!crafted) {
        bench.fail("setup", "could not craft '%s' for a %s on side %d bank %d index %u", kDrainVariantNames[variant],
                   kind, side, move.bank, move.index);
        return;
    }

    // check on the model that the round does what it is meant to
    EngineModel copy = bench.model();
    copy.apply(message);
    lob::DrainMove chosen = copy.pending_drain(side);
    bench.require(chosen.valid && chosen.swap == swap && chosen.entry == move.entry && chosen.bank == move.bank &&
                      chosen.index == move.index,
                  "setup", "drain %s not chosen as predicted", kind);
    copy.apply(drain_probe(bench, side));
    bool moved = copy.live(side, move.bank, move.index) && copy.key(side, move.bank, move.index) == move.key;
    bench.require(moved == (variant == kNoCancel), "setup", "model %s the %s in '%s'", moved ? "made" : "cancelled",
                  kind, kDrainVariantNames[variant]);
    if (moved && swap)
        bench.require(copy.stash(side, move.entry).valid && copy.stash(side, move.entry).key == move.displaced_key &&
                          copy.stash(side, move.entry).left_bank == move.bank,
                      "setup", "model did not stash the displaced level %04x", move.displaced_key);
    made[moved]++;

    // message k, then a message that leaves the table alone
    bench.send(message);
    bench.send(bench.snap_end(kSlots - 1), idle);
}

// Learn the scrubber's position from the stale entries that it invalidates, then
// write new levels onto the index that it is about to scrub.
class ScrubWatch {
public:
    explicit ScrubWatch(Bench& bench) : bench_(bench) { look(); }

    // indexes scrubbed since the last look
    std::vector<unsigned> look() {
        std::vector<unsigned> scrubbed;
        Vbook_engine* dut = bench_.dut();
        for (unsigned index = 0; index < kIndexes; ++index) {
            bool cleaned = false;
            for (int side = 0; side < kSides; ++side) {
                for (int bank = 0; bank < kBanks; ++bank) {
                    uint64_t raw = probe_entry(dut, side, bank, int(index));
                    bool valid = raw >> 53 & 1;
                    bool stale = valid && unsigned(raw >> 48 & 31) != probe_epoch(dut, int(raw >> 41 & 127));
                    if (stale_[side][bank][index] && !valid) cleaned = true;
                    stale_[side][bank][index] = stale;
                }
            }
            if (cleaned) scrubbed.push_back(index);
        }
        if (!scrubbed.empty()) last_ = int(scrubbed.back());
        stale_count_ = 0;
        for (auto& side : stale_)
            for (auto& bank : side)
                for (bool stale : bank) stale_count_ += stale;
        return scrubbed;
    }

    int last() const { return last_; }
    int stale_count() const { return stale_count_; }
    bool stale(int side, int bank, unsigned index) const { return stale_[side][bank][index]; }

private:
    Bench& bench_;
    bool stale_[kSides][kBanks][kIndexes] = {};
    int last_ = -1;
    int stale_count_ = 0;
};

void scrub_races(Bench& bench, int messages) {
    // stale entries across the table
    auto make_stale = [&](unsigned first, unsigned last) {
        fill_table(bench, kTableEntries * 7 / 10, first, last);
        for (unsigned slot = first; slot <= last; ++slot) bench.send(bench.base(slot, bench.shadow().base[slot]));
    };
    make_stale(0, 47);

    ScrubWatch watch(bench);
    int hits = 0, aimed = 0;
    int target = -1;
    for (int n = 0; n < messages && !bench.stopped(); ++n) {
        if (watch.stale_count() < 600) {
            for (unsigned slot = 48; slot < kSlots; ++slot) bench.send(bench.base(slot, bench.shadow().base[slot]));
            make_stale(0, 47);
            watch.look();
            target = -1;
            continue;
        }

        // aim one to four indexes past the last scrubbed one
        int offset = 1 + n % 4;
        int index = watch.last() < 0 ? int(bench.rng()() % kIndexes) : (watch.last() + offset) % int(kIndexes);
        int side = n & 1;
        EngineMessage message;
        bool found = false;
        if (!bench.model().live(side, 0, unsigned(index))) {
            for (uint16_t key : keys_by_index().keys[0][index]) {
                if (slot_of(key) < 48 || bench.shadow().has(slot_of(key), side, tick_of(key))) continue;
                message = bench.level(slot_of(key), side, tick_of(key), bench.random_qty());
                found = true;
                break;
            }
        }
        if (!found) {
            int slot = busy_slot(bench, side, 48, kSlots - 1);
            if (slot < 0) slot = 48;
            message = bench.level(unsigned(slot), side, free_tick(bench, unsigned(slot), side), bench.random_qty());
        }
        unsigned idle = n % 5 == 0 ? unsigned(bench.rng()() % 30) : 0;
        bench.send(message, idle);

        // did the previous aimed write meet the scrubber in its own message?
        std::vector<unsigned> scrubbed = watch.look();
        if (target >= 0 && std::find(scrubbed.begin(), scrubbed.end(), unsigned(target)) != scrubbed.end()) ++hits;
        target = found ? index : -1;
        aimed += found;
    }
    bench.settle(false);
    std::printf("  bank_collisions: %d writes aimed at the scrubber, %d met it in the same message\n", aimed, hits);
    bench.require(hits >= messages / 100, "setup", "only %d writes met the scrubber", hits);
}

void case_bank_collisions(Bench& bench) {
    bench.set_reads(0.05, true);
    fill_table(bench, kTableEntries * 9 / 10, 0, 63);
    bench.progress("table at 90%");

    // drain cancel rounds, placements then swaps
    int rounds = bench.full() ? 40 : 6;
    unsigned idles[] = {0, 1, 13, 40};
    int outcome[2][kDrainVariants][2] = {};
    for (int round = 0; round < rounds && !bench.stopped(); ++round)
        for (int side = 0; side < kSides; ++side)
            for (int swap = 0; swap < 2; ++swap)
                for (int variant = 0; variant < kDrainVariants; ++variant) {
                    if (!swap && variant == kClearDisplaced) continue;
                    drain_round(bench, side, swap, variant, round, idles[(round + variant) % 4],
                                outcome[swap][variant]);
                }
    for (int swap = 0; swap < 2; ++swap)
        for (int variant = 0; variant < kDrainVariants; ++variant)
            if (swap || variant != kClearDisplaced)
                std::printf("  bank_collisions: %s, '%s': %d made, %d cancelled\n", swap ? "swap" : "placement",
                            kDrainVariantNames[variant], outcome[swap][variant][1], outcome[swap][variant][0]);
    bench.progress("drain cancel rounds done");

    bench.settle(false);
    bench.reset_engine(nullptr);
    scrub_races(bench, bench.full() ? 20000 : 3000);
}

void case_window_map(Bench& bench) {
    bench.set_reads(0.1, true);
    const unsigned first = 0, last = 15;
    Traffic traffic(bench, first, last, 400);
    traffic.host_rate = 0.03;
    traffic.gap_rate = 0.0;
    traffic.setup();

    // rebuild every slot so that host writes are seen to make them stale
    for (unsigned slot = first; slot <= last; ++slot) {
        bench.send(bench.snap_begin(slot));
        for (int level = 0; level < 8; ++level) bench.send(bench.level(slot, level & 1, 100 + 7 * level, 10, true));
        bench.send(bench.snap_end(slot));
    }

    int rounds = bench.full() ? 400 : 30;
    for (int round = 0; round < rounds && !bench.stopped(); ++round) {
        traffic.run(100);
        unsigned slot = first + unsigned(bench.rng()() % (last - first + 1));

        // host write mid-traffic
        if (round % 2 == 0) {
            bench.send(bench.base(slot, int32_t(bench.rng()() % 100000) - 50000));
        } else {
            bench.send(bench.map(slot, int(bench.rng()() % 4096)));
        }
        EngineRecord record = bench.model().record(slot);
        bench.require((record.flags & 7) == 7, "MODEL", "slot %u flags %u after a host write, expected stale and empty",
                      slot, record.flags);

        // host write during a rebuild
        bench.send(bench.snap_begin(slot));
        for (int level = 0; level < 6; ++level) bench.send(bench.level(slot, level & 1, 40 + 3 * level, 5, true));
        if (round % 2 == 0) {
            bench.send(bench.map(slot, int(bench.rng()() % 4096)));
        } else {
            bench.send(bench.base(slot, int32_t(bench.rng()() % 100000) - 50000));
        }
        for (int level = 0; level < 6; ++level) bench.send(bench.level(slot, level & 1, 60 + 3 * level, 5, true));
        bench.send(bench.snap_end(slot));
        bench.require(bench.model().stale(slot), "MODEL", "slot %u good after a host write inside its rebuild", slot);
        bench.queue_read(slot);

        // a whole snapshot repairs it
        bench.send(bench.snap_begin(slot));
        for (int level = 0; level < 6; ++level) bench.send(bench.level(slot, level & 1, 80 + 3 * level, 5, true));
        bench.send(bench.snap_end(slot));
        bench.require(!bench.model().stale(slot), "MODEL", "slot %u stale after a whole snapshot", slot);
    }
}

// Clears of one slot faster than the scrubber retires epochs. The 32nd clear
// within a pass must wait, and levels left under a reused epoch value must
// never come back.
void case_epoch_reuse(Bench& bench) {
    bench.set_reads(0.05, true);
    bench.own_epoch_waits();
    const unsigned slot = 60;
    int clears = bench.full() ? 600 : 120;
    for (int clear = 1; clear <= clears && !bench.stopped(); ++clear) {
        uint32_t waits = bench.dut()->stat_epoch_waits;
        bench.send(bench.base(slot, int32_t(clear % 7) * 100));
        bool waited = bench.dut()->stat_epoch_waits != waits;
        if (clear <= 31) bench.require(!waited, "epoch", "clear %d of slot %u waited for an epoch", clear, slot);
        if (clear == 32) bench.require(waited, "epoch", "clear 32 of slot %u within one scrub pass did not wait", slot);

        // leave levels behind under this epoch
        for (int level = 0; level < 3; ++level) {
            int side = level & 1;
            bench.send(bench.level(slot, side, free_tick(bench, slot, side), bench.random_qty()));
        }
    }
    std::printf("  epoch_reuse: %d clears of slot %u, %u epoch waits\n", clears, slot, bench.dut()->stat_epoch_waits);
}

void case_errors(Bench& bench) {
    bench.set_reads(0.0, true);

    // window edges
    const unsigned slot = 30, negative = 31;
    bench.send(bench.base(slot, 1000));
    bench.send(bench.base(negative, -600));
    int64_t prices[] = {999, 1000, 1511, 1512, INT32_MIN, INT32_MAX, 1200};
    for (int64_t price : prices) bench.send(bench.price_level(slot, 0, price, 3));
    int64_t below[] = {-601, -600, -89, -88, 0};
    for (int64_t price : below) bench.send(bench.price_level(negative, 1, price, 4));
    bench.settle(false);
    bench.require(bench.dut()->stat_out_of_window == 7, "counter",
                  "stat_out_of_window %u after 7 prices outside the window", bench.dut()->stat_out_of_window);
    bench.require(bench.model().counters().out_of_window == 7, "MODEL", "model counts %u prices outside the window",
                  bench.model().counters().out_of_window);

    // delete of a missing level
    bench.send(bench.snap_begin(slot));
    bench.send(bench.snap_end(slot));
    bench.send(bench.level(slot, 1, 77, 0));
    bench.settle(false);
    bench.require(bench.dut()->stat_missing_delete == 1, "counter", "stat_missing_delete %u after one missing delete",
                  bench.dut()->stat_missing_delete);
    bench.require(bench.model().stale(slot), "MODEL", "slot %u good after a missing delete", slot);

    // fill one side past its table and stash
    const int side = 1;
    int sent = 0;
    while (bench.model().counters().insert_fail < 4 && sent < kTableEntries + 400 && !bench.stopped()) {
        unsigned target = 40 + unsigned(bench.rng()() % 88);
        int tick = free_tick(bench, target, side);
        if (tick < 0) continue;
        int before = bench.model().stash_occupancy(side);
        uint32_t fails = bench.model().counters().insert_fail;
        bench.send(bench.level(target, side, tick, bench.random_qty()));
        ++sent;
        if (bench.model().counters().insert_fail != fails) {
            bench.require(before == kStashEntries, "MODEL", "insert failed with %d stash entries in use", before);
            bench.require(bench.model().stale(target), "MODEL", "slot %u good after an insert failure", target);
            bench.queue_read(target);
        }
    }
    bench.settle(false);
    bench.require(bench.dut()->stat_insert_fail >= 4, "counter", "stat_insert_fail %u after %d inserts on one side",
                  bench.dut()->stat_insert_fail, sent);
    std::printf("  errors: %d inserts on side %d, %u failed, %d levels held\n", sent, side,
                bench.model().counters().insert_fail, bench.shadow().count[side]);

    // levels in a full stash: update, delete, then insert again
    for (int entry = 0; entry < kStashEntries && !bench.stopped(); ++entry) {
        StashEntry stashed = bench.model().stash(side, entry);
        if (!stashed.valid) continue;
        bench.send(bench.level(slot_of(stashed.key), side, tick_of(stashed.key), entry % 2 ? 0 : 99));
    }
    for (int n = 0; n < 200 && !bench.stopped(); ++n) {
        int busy = busy_slot(bench, side, 40, kSlots - 1);
        if (busy < 0) break;
        bench.send(bench.level(unsigned(busy), side, held_tick(bench, unsigned(busy), side), 0));
        unsigned target = 40 + unsigned(bench.rng()() % 88);
        int tick = free_tick(bench, target, side);
        if (tick >= 0) bench.send(bench.level(target, side, tick, bench.random_qty()));
    }
}

// Resets in mid-message, right after a take and from idle. A message is either
// held through the reset and sweep or offered in the first ready cycle.
void case_reset(Bench& bench) {
    bench.set_reads(0.1, true);
    Traffic traffic(bench, 0, kSlots - 1, kTableEntries * 3 / 4);
    int rounds = bench.full() ? 30 : 6;
    for (int round = 0; round < rounds && !bench.stopped(); ++round) {
        traffic.setup();
        traffic.run(bench.full() ? 20000 : 1500);

        // pick the point of the reset
        int way = round % 3;
        if (way == 0) bench.idle(1 + unsigned(bench.rng()() % (kMessageCycles - 1)));
        if (way == 2) bench.settle(false);
        bench.progress(way == 0 ? "reset in mid-message" : way == 1 ? "reset after a take" : "reset while idle");

        if (round % 2 == 0) {
            EngineMessage held = bench.price_level(5, 0, 17, 23);
            bench.reset_engine(&held);
        } else {
            bench.reset_engine(nullptr);
            bench.send(bench.price_level(5, 1, 300, 29));
        }
        bench.settle(true);
    }
}

void case_file(Bench& bench, const std::string& path) {
    bench.set_reads(0.1, true);
    bench.own_epoch_waits();
    std::vector<FileStep> steps;
    std::string error;
    if (!read_msgs_file(path, &steps, &error)) {
        bench.fail("file", "%s", error.c_str());
        return;
    }

    unsigned idle = 0;
    size_t messages = 0;
    for (const FileStep& step : steps) {
        EngineMessage message;
        switch (step.kind) {
        case 'I':
            idle += step.cycles;
            continue;
        case 'L':
            message = bench.price_level(step.slot, int(step.side), step.price, step.qty, step.snapshot);
            break;
        case 'B':
            message = bench.snap_begin(step.slot);
            break;
        case 'E':
            message = bench.snap_end(step.slot);
            break;
        case 'W':
            message = bench.base(step.slot, int32_t(step.price));
            break;
        case 'M':
            message = bench.map(step.slot, step.id);
            break;
        case 'G':
            message = bench.gap();
            break;
        }
        bench.send(message, idle);
        idle = 0;
        ++messages;
    }
    bench.idle(idle);
    bench.require(messages > 0, "file", "%s holds no message", path.c_str());
    std::printf("  %s: %zu messages, stat_epoch_waits %u\n", path.c_str(), messages, bench.dut()->stat_epoch_waits);
}

#include "case_drain_load.h"

std::vector<std::string> list_files(const std::string& folder) {
    std::vector<std::string> files;
    DIR* dir = opendir(folder.c_str());
    if (!dir) return files;
    while (dirent* item = readdir(dir)) {
        std::string name = item->d_name;
        if (name.size() > 5 && name.compare(name.size() - 5, 5, ".msgs") == 0) files.push_back(folder + "/" + name);
    }
    closedir(dir);
    std::sort(files.begin(), files.end());
    return files;
}

}  // namespace

int main(int argc, char** argv) {
    Options options;
    options.cases = "tests/cases/engine";
    for (int arg = 1; arg < argc; ++arg) {
        std::string word = argv[arg];
        if (word == "--short") {
            options.full = false;
        } else if (word == "--full") {
            options.full = true;
        } else if (word == "--trace") {
            options.trace = true;
        } else if (word == "--seed" && arg + 1 < argc) {
            options.seed = std::strtoull(argv[++arg], nullptr, 0);
        } else if (word == "--case" && arg + 1 < argc) {
            options.only = argv[++arg];
        } else if (word == "--cases" && arg + 1 < argc) {
            options.cases = argv[++arg];
        } else if (word == "--coverage" && arg + 1 < argc) {
            options.coverage = argv[++arg];
        } else {
            std::fprintf(stderr,
                         "usage: %s [--short|--full] [--trace] [--seed N] [--case NAME] [--cases FOLDER] "
                         "[--coverage FILE]\n", argv[0]);
            return 2;
        }
    }
    std::printf("engine testbench: %s form, seed %llu, LEVELS %d, rated load %d levels per side\n",
                options.full ? "full" : "short", (unsigned long long)options.seed, kLevels, kRatedLoad);

    std::vector<std::pair<std::string, std::function<void(Bench&)>>> cases = {
        {"random_mix", case_random_mix},
        {"rated_load", case_rated_load},
        {"best_deletes", case_best_deletes},
        {"alternating", case_alternating},
        {"full_rate", case_full_rate},
        {"rebuild_shared_word", case_rebuild_shared_word},
        {"bank_collisions", case_bank_collisions},
        {"window_map", case_window_map},
        {"epoch_reuse", case_epoch_reuse},
        {"errors", case_errors},
        {"reset", case_reset},
        {"drain_rated_load", case_drain_rated_load},
        {"insert_fail_stale", case_insert_fail_stale},
    };
    if (kRatedLoad >= kSeventyLoad) {
        cases.push_back({"drain_load_70", case_drain_load_70});
    } else {
        std::printf("case drain_load_70 left out, the rated load of %d levels is below %d\n", kRatedLoad, kSeventyLoad);
    }

    // one case per message file
    std::vector<std::string> files = list_files(options.cases);
    for (const std::string& path : files) {
        std::string name = path.substr(path.find_last_of('/') + 1);
        cases.push_back({"file_" + name.substr(0, name.size() - 5), [path](Bench& bench) { case_file(bench, path); }});
    }

    int passed = 0, failed = 0;
    if (files.empty() && (options.only.empty() || options.only == "files")) {
        std::printf("case files: FAIL, no .msgs file in %s\n", options.cases.c_str());
        ++failed;
    }

    Bench bench(options);
    uint64_t salt = 0;
    for (auto& item : cases) {
        ++salt;
        if (!options.only.empty() && item.first != options.only) continue;
        bench.begin(item.first, salt);
        item.second(bench);
        if (bench.finish()) {
            ++passed;
        } else {
            ++failed;
        }
    }
    if (passed + failed == 0) {
        std::printf("no case named %s\n", options.only.c_str());
        ++failed;
    }

    std::printf("largest %llu cycles from one message taken to the next, back to back without a read grant "
                "(limit %llu)\n", (unsigned long long)bench.run_max_interval(), (unsigned long long)kMessageCycles);
    std::printf("%llu epoch verdicts checked against the offer three cycles earlier\n",
                (unsigned long long)bench.verdicts_checked());
    if (bench.verdicts_checked() == 0) {
        std::printf("no epoch verdict was checked\n");
        ++failed;
    }
    std::printf("%llu cycles with a read on one RAM port and a write to its address on the other, read data "
                "replaced by random values\n", (unsigned long long)bench.spoiled_cycles());
    std::printf("%llu cycles reading base_price and summary_pair checked for a write in the same cycle\n",
                (unsigned long long)bench.slot_ram_reads());
    if (bench.slot_ram_reads() == 0) {
        std::printf("no read of base_price and summary_pair was checked\n");
        ++failed;
    }
    std::printf("%llu reads showed the state before the message of their grant\n",
                (unsigned long long)bench.older_reads());
    if (!options.coverage.empty()) bench.write_coverage(options.coverage);
    std::printf("%d passed, %d failed\n", passed, failed);
    return failed ? 1 : 0;
}
