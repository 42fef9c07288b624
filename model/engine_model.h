// Book engine model
#pragma once

#include <cstdint>
#include <vector>

namespace lob {

// msg_type codes
enum EngineMessageType : unsigned {
    kLevelSet = 0,
    kSnapBegin = 1,
    kSnapEnd = 2,
    kBase = 3,
    kMap = 4,
    kGap = 5,
};

// one message as offered on msg_*
struct EngineMessage {
    unsigned type = kLevelSet;
    unsigned slot = 0;
    unsigned side = 0;
    bool snapshot = false;
    int32_t price = 0;
    uint32_t qty = 0;
    uint64_t seq = 0;
    uint32_t time = 0;
    uint16_t instr = 0;
};

// record state as read on rd_*
struct EngineRecord {
    static constexpr int kMaxLevels = 6;

    uint16_t instr = 0;
    uint8_t flags = 0;
    uint64_t seq = 0;
    uint32_t time = 0;
    int32_t bid_price[kMaxLevels] = {};
    uint32_t bid_qty[kMaxLevels] = {};
    int32_t ask_price[kMaxLevels] = {};
    uint32_t ask_qty[kMaxLevels] = {};

    // compare everything but seq and time
    bool same_published(const EngineRecord& other) const;
    bool operator==(const EngineRecord& other) const;
    bool operator!=(const EngineRecord& other) const { return !(*this == other); }
};

enum RecordFlag : uint8_t {
    kFlagStale = 1,
    kFlagBidEmpty = 2,
    kFlagAskEmpty = 4,
};

// stat_* outputs. epoch_waits stays zero, because a wait only delays a
// message and whether it happens depends on idle scrub steps. max_cycles is
// not modelled.
struct EngineCounters {
    uint32_t messages = 0;
    uint32_t out_of_window = 0;
    uint32_t insert_fail = 0;
    uint32_t missing_delete = 0;
    uint32_t displacements = 0;
    uint32_t stash_peak = 0;
    uint32_t epoch_waits = 0;
    uint32_t max_cycles = 0;
};

// changed_* pulse of one message
struct EngineChange {
    bool valid = false;
    bool all = false;
    unsigned slot = 0;
};

struct StashEntry {
    bool valid = false;
    uint16_t key = 0;
    uint32_t qty = 0;
    int left_bank = 0;
};

// Drain move chosen during the last message, made at the start of the next
// one. A swap also carries the displaced level as read from the target.
struct DrainMove {
    bool valid = false;
    bool swap = false;
    int entry = 0;
    uint16_t key = 0;
    int bank = 0;
    unsigned index = 0;
    uint16_t displaced_key = 0;
    uint32_t displaced_qty = 0;
};

// drain moves made and cancelled since reset, for the load study only
struct DrainCounts {
    uint64_t placements = 0;
    uint64_t swaps = 0;
    uint64_t cancelled = 0;
};

class EngineModel {
public:
    static constexpr int kSides = 2;
    static constexpr int kBanks = 4;
    static constexpr int kIndexes = 512;
    static constexpr int kStashEntries = 8;
    static constexpr int kSlots = 128;
    static constexpr int kTicks = 512;
    static constexpr int kWords = 8;

    explicit EngineModel(int levels = 6);

    // Reset sweep. Returns the changed_all pulse that follows it.
    EngineChange reset();

    // Apply one message taken on msg_*. The change is valid when the slot's
    // record, apart from seq and time, differs from before the message.
    EngineChange apply(const EngineMessage& message);

    // Level table entry as {valid, epoch, slot, tick, qty}. An epoch is kept
    // as current or not, which is exact while the reuse rule holds, and the
    // scrubber is left out because it never touches a live entry. The epoch
    // field is the low five bits of a clear count, so compare only live(),
    // and key and qty where the entry is live.
    uint64_t entry(int side, int bank, unsigned index) const;
    bool live(int side, int bank, unsigned index) const;
    uint16_t key(int side, int bank, unsigned index) const;
    uint32_t qty(int side, int bank, unsigned index) const;

    StashEntry stash(int side, int entry) const;
    int stash_occupancy(int side) const;

    EngineRecord record(unsigned slot) const;
    const EngineCounters& counters() const { return counters_; }

    // key and hash of the level tables
    static uint16_t make_key(unsigned slot, unsigned tick) { return uint16_t((slot & 127) << 9 | (tick & 511)); }
    static unsigned hash(int bank, uint16_t key);

    // Load study only: make extra drain moves at the start of every message,
    // each chosen and made at once. The specification has one.
    void set_drain_steps(int steps) { drain_steps_ = steps; }

    // internal state for directed tests
    int levels() const { return levels_; }
    int victim(int side) const { return victim_[side]; }
    int drain_pointer(int side) const { return drain_pointer_[side]; }
    int drain_victim(int side) const { return drain_victim_[side]; }
    const DrainCounts& drain_counts() const { return drain_counts_; }
    DrainMove pending_drain(int side) const { return pending_[side]; }
    bool stale(unsigned slot) const { return slots_[slot & 127].stale; }
    bool rebuild(unsigned slot) const { return slots_[slot & 127].rebuild; }
    int32_t base(unsigned slot) const { return slots_[slot & 127].base; }
    uint8_t summary(unsigned slot, int side) const { return bitmaps_[slot & 127][side].summary; }
    uint64_t bitmap_word(unsigned slot, int side, int word) const;
    int cache_count(unsigned slot, int side) const { return caches_[slot & 127][side].count; }
    unsigned cache_tick(unsigned slot, int side, int level) const { return caches_[slot & 127][side].tick[level]; }

private:
    struct Entry {
        bool valid = false;
        uint32_t generation = 0;
        uint16_t key = 0;
        uint32_t qty = 0;
    };

    struct Slot {
        int32_t base = 0;
        uint16_t instr = 0;
        uint32_t generation = 0;
        bool stale = true;
        bool rebuild = false;
        uint64_t seq = 0;
        uint32_t time = 0;
    };

    struct Bitmap {
        uint64_t word[kWords] = {};
        uint8_t summary = 0;
    };

    struct Cache {
        int count = 0;
        unsigned tick[EngineRecord::kMaxLevels] = {};
        uint32_t qty[EngineRecord::kMaxLevels] = {};
    };

    struct Location {
        bool found = false;
        bool in_stash = false;
        int bank = 0;
        unsigned index = 0;
        int entry = 0;
    };

    // writes of the current message, for drain cancel
    struct Touched {
        unsigned entries[4] = {};
        int entry_count = 0;
        unsigned freed[kSides] = {};
        int cleared_slot = -1;
    };

    bool entry_live(const Entry& entry) const;
    Location find(int side, uint16_t key) const;
    void write_entry(int side, int bank, unsigned index, uint16_t key, uint32_t qty);
    void invalidate_entry(int side, int bank, unsigned index);
    int free_stash(int side) const;
    void set_stash(int side, int entry, uint16_t key, uint32_t qty, int left_bank);
    void drop_stash(int side, int entry);

    void drain_commit();
    void drain_choose();

    void level_set(const EngineMessage& message);
    void flag_error(Slot& slot);
    bool insert(int side, uint16_t key, uint32_t qty);
    void clear_slot(unsigned slot);

    uint64_t read_word(const Bitmap& bitmap, int word) const;
    void bitmap_set(unsigned slot, int side, unsigned tick);
    void bitmap_clear(unsigned slot, int side, unsigned tick);
    bool successor(unsigned slot, int side, unsigned after, unsigned* tick) const;

    bool better(int side, unsigned tick, unsigned than) const { return side == 0 ? tick > than : tick < than; }
    void cache_insert(unsigned slot, int side, unsigned tick, uint32_t qty);
    void cache_update(unsigned slot, int side, unsigned tick, uint32_t qty);
    void cache_delete(unsigned slot, int side, unsigned tick);

    int levels_;
    int drain_steps_ = 1;
    std::vector<Entry> tables_;
    StashEntry stash_[kSides][kStashEntries];
    int victim_[kSides] = {};
    int drain_pointer_[kSides] = {};
    int drain_victim_[kSides] = {};
    DrainMove pending_[kSides];
    DrainCounts drain_counts_;
    Slot slots_[kSlots];
    Bitmap bitmaps_[kSlots][kSides];
    Cache caches_[kSlots][kSides];
    EngineCounters counters_;
    Touched touched_;
};

}  // namespace lob
