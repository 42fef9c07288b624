// Book engine model
#include "engine_model.h"

#include <cstring>
#include <stdexcept>

#include "hash_matrix.h"

namespace lob {

namespace {

// build the per-bank hash of every key once
struct HashTable {
    uint16_t index[EngineModel::kBanks][1 << 16];

    HashTable() {
        for (int bank = 0; bank < EngineModel::kBanks; ++bank) {
            for (unsigned key = 0; key < (1u << 16); ++key) {
                unsigned value = 0;
                for (int bit = 0; bit < 16; ++bit)
                    if (key >> bit & 1) value ^= kH3[bank][bit];
                index[bank][key] = uint16_t(value);
            }
        }
    }
};

const HashTable& hash_table() {
    static const HashTable table;
    return table;
}

unsigned table_position(int side, int bank, unsigned index) {
    return (unsigned(side) * EngineModel::kBanks + unsigned(bank)) * EngineModel::kIndexes + index;
}

}  // namespace

bool EngineRecord::same_published(const EngineRecord& other) const {
    if (instr != other.instr || flags != other.flags) return false;
    for (int level = 0; level < kMaxLevels; ++level) {
        if (bid_price[level] != other.bid_price[level] || bid_qty[level] != other.bid_qty[level]) return false;
        if (ask_price[level] != other.ask_price[level] || ask_qty[level] != other.ask_qty[level]) return false;
    }
    return true;
}

bool EngineRecord::operator==(const EngineRecord& other) const {
    return seq == other.seq && time == other.time && same_published(other);
}

unsigned EngineModel::hash(int bank, uint16_t key) {
    return hash_table().index[bank][key];
}

EngineModel::EngineModel(int levels) : levels_(levels) {
    if (levels != 5 && levels != 6) throw std::invalid_argument("LEVELS must be 5 or 6");
    tables_.resize(size_t(kSides) * kBanks * kIndexes);
    reset();
}

EngineChange EngineModel::reset() {
    for (Entry& entry : tables_) entry = Entry();
    for (int side = 0; side < kSides; ++side) {
        for (StashEntry& entry : stash_[side]) entry = StashEntry();
        victim_[side] = 0;
        drain_pointer_[side] = 0;
        drain_victim_[side] = 0;
        pending_[side] = DrainMove();
    }
    drain_counts_ = DrainCounts();

    // Clear only the bitmap summaries, as the sweep does, and leave the words.
    for (unsigned slot = 0; slot < kSlots; ++slot) {
        slots_[slot] = Slot();
        for (int side = 0; side < kSides; ++side) {
            bitmaps_[slot][side].summary = 0;
            caches_[slot][side] = Cache();
        }
    }
    counters_ = EngineCounters();
    touched_ = Touched();

    EngineChange change;
    change.valid = true;
    change.all = true;
    return change;
}

// table access

bool EngineModel::entry_live(const Entry& entry) const {
    return entry.valid && entry.generation == slots_[entry.key >> 9].generation;
}

uint64_t EngineModel::entry(int side, int bank, unsigned index) const {
    const Entry& entry = tables_[table_position(side, bank, index)];
    return uint64_t(entry.valid) << 53 | uint64_t(entry.generation & 31) << 48 | uint64_t(entry.key) << 32 | entry.qty;
}

bool EngineModel::live(int side, int bank, unsigned index) const {
    return entry_live(tables_[table_position(side, bank, index)]);
}

uint16_t EngineModel::key(int side, int bank, unsigned index) const {
    return tables_[table_position(side, bank, index)].key;
}

uint32_t EngineModel::qty(int side, int bank, unsigned index) const {
    return tables_[table_position(side, bank, index)].qty;
}

StashEntry EngineModel::stash(int side, int entry) const {
    return stash_[side][entry];
}

int EngineModel::stash_occupancy(int side) const {
    int count = 0;
    for (const StashEntry& entry : stash_[side]) count += entry.valid;
    return count;
}

EngineModel::Location EngineModel::find(int side, uint16_t key) const {
    Location at;
    for (int bank = 0; bank < kBanks; ++bank) {
        unsigned index = hash(bank, key);
        const Entry& entry = tables_[table_position(side, bank, index)];
        if (entry.key == key && entry_live(entry)) {
            at.found = true;
            at.bank = bank;
            at.index = index;
            return at;
        }
    }
    for (int entry = 0; entry < kStashEntries; ++entry) {
        if (stash_[side][entry].valid && stash_[side][entry].key == key) {
            at.found = true;
            at.in_stash = true;
            at.entry = entry;
            return at;
        }
    }
    return at;
}

void EngineModel::write_entry(int side, int bank, unsigned index, uint16_t key, uint32_t qty) {
    Entry& entry = tables_[table_position(side, bank, index)];
    entry.valid = true;
    entry.generation = slots_[key >> 9].generation;
    entry.key = key;
    entry.qty = qty;
    if (touched_.entry_count < 4) touched_.entries[touched_.entry_count++] = table_position(side, bank, index);
}

void EngineModel::invalidate_entry(int side, int bank, unsigned index) {
    tables_[table_position(side, bank, index)].valid = false;
    if (touched_.entry_count < 4) touched_.entries[touched_.entry_count++] = table_position(side, bank, index);
}

int EngineModel::free_stash(int side) const {
    for (int entry = 0; entry < kStashEntries; ++entry)
        if (!stash_[side][entry].valid) return entry;
    return -1;
}

void EngineModel::set_stash(int side, int entry, uint16_t key, uint32_t qty, int left_bank) {
    stash_[side][entry].valid = true;
    stash_[side][entry].key = key;
    stash_[side][entry].qty = qty;
    stash_[side][entry].left_bank = left_bank;
    uint32_t occupancy = uint32_t(stash_occupancy(side));
    if (occupancy > counters_.stash_peak) counters_.stash_peak = occupancy;
}

void EngineModel::drop_stash(int side, int entry) {
    stash_[side][entry].valid = false;
    touched_.freed[side] |= 1u << entry;
}

// stash drain

void EngineModel::drain_commit() {
    for (int side = 0; side < kSides; ++side) {
        DrainMove& move = pending_[side];
        if (!move.valid) continue;
        move.valid = false;

        // cancel on a write of the target, a freed entry or a cleared slot
        unsigned target = table_position(side, move.bank, move.index);
        bool cancel = (touched_.freed[side] >> move.entry & 1) != 0;
        cancel |= touched_.cleared_slot == int(move.key >> 9);
        cancel |= move.swap && touched_.cleared_slot == int(move.displaced_key >> 9);
        for (int i = 0; i < touched_.entry_count; ++i) cancel |= touched_.entries[i] == target;
        if (cancel) {
            drain_counts_.cancelled++;
            continue;
        }

        // move the entry with its current quantity
        StashEntry& source = stash_[side][move.entry];
        Entry& entry = tables_[target];
        entry.valid = true;
        entry.generation = slots_[source.key >> 9].generation;
        entry.key = source.key;
        entry.qty = source.qty;
        if (!move.swap) {
            source.valid = false;
            drain_counts_.placements++;
            continue;
        }

        // keep the displaced level in the same stash entry
        source.key = move.displaced_key;
        source.qty = move.displaced_qty;
        source.left_bank = move.bank;
        drain_counts_.swaps++;
    }
}

void EngineModel::drain_choose() {
    for (int side = 0; side < kSides; ++side) {
        DrainMove& move = pending_[side];
        move = DrainMove();

        // pick the next valid entry from the pointer
        int picked = -1;
        for (int step = 0; step < kStashEntries; ++step) {
            int entry = (drain_pointer_[side] + step) % kStashEntries;
            if (stash_[side][entry].valid) {
                picked = entry;
                break;
            }
        }
        if (picked < 0) continue;
        drain_pointer_[side] = (picked + 1) % kStashEntries;

        // target the first empty candidate
        const StashEntry& source = stash_[side][picked];
        move.valid = true;
        move.entry = picked;
        move.key = source.key;
        int empty = -1;
        for (int bank = 0; bank < kBanks && empty < 0; ++bank)
            if (!entry_live(tables_[table_position(side, bank, hash(bank, source.key))])) empty = bank;
        if (empty >= 0) {
            move.bank = empty;
            move.index = hash(empty, source.key);
            continue;
        }

        // else swap with the counter's bank, skipping the bank last left
        int bank = drain_victim_[side];
        if (bank == source.left_bank) bank = (bank + 1) % kBanks;
        drain_victim_[side] = (drain_victim_[side] + 1) % kBanks;
        const Entry& displaced = tables_[table_position(side, bank, hash(bank, source.key))];
        move.swap = true;
        move.bank = bank;
        move.index = hash(bank, source.key);
        move.displaced_key = displaced.key;
        move.displaced_qty = displaced.qty;
    }
}

// messages

EngineChange EngineModel::apply(const EngineMessage& message) {
    counters_.messages++;

    // finish the drain of the previous message, then start this one
    drain_commit();
    touched_ = Touched();
    for (int step = 1; step < drain_steps_; ++step) {
        drain_choose();
        drain_commit();
    }
    drain_choose();

    EngineChange change;
    if (message.type == kGap) {
        for (Slot& slot : slots_) {
            slot.stale = true;
            slot.rebuild = false;
        }
        change.valid = true;
        change.all = true;
        return change;
    }

    unsigned number = message.slot & (kSlots - 1);
    Slot& slot = slots_[number];
    EngineRecord before = record(number);

    switch (message.type) {
    case kLevelSet:
        level_set(message);
        break;

    case kSnapBegin:
        slot.seq = message.seq;
        slot.time = message.time;
        if (slot.stale) {
            clear_slot(number);
            slot.rebuild = true;
        }
        break;

    case kSnapEnd:
        slot.seq = message.seq;
        slot.time = message.time;
        if (slot.rebuild) slot.stale = false;
        slot.rebuild = false;
        break;

    case kBase:
        slot.base = message.price;
        clear_slot(number);
        slot.stale = true;
        slot.rebuild = false;
        break;

    case kMap:
        slot.instr = message.instr & 0x1fff;
        clear_slot(number);
        slot.stale = true;
        slot.rebuild = false;
        break;

    default:
        break;
    }

    change.slot = number;
    change.valid = !record(number).same_published(before);
    return change;
}

void EngineModel::flag_error(Slot& slot) {
    slot.stale = true;
    slot.rebuild = false;
}

void EngineModel::level_set(const EngineMessage& message) {
    unsigned number = message.slot & (kSlots - 1);
    Slot& slot = slots_[number];
    slot.seq = message.seq;
    slot.time = message.time;
    if (message.snapshot && !slot.rebuild) return;

    // check the window
    int64_t offset = int64_t(message.price) - int64_t(slot.base);
    if (offset < 0 || offset >= kTicks) {
        counters_.out_of_window++;
        flag_error(slot);
        return;
    }
    unsigned tick = unsigned(offset);
    int side = int(message.side & 1);
    uint16_t key = make_key(number, tick);

    // update or delete a level in the book
    Location at = find(side, key);
    if (at.found) {
        if (message.qty != 0) {
            if (at.in_stash) {
                stash_[side][at.entry].qty = message.qty;
            } else {
                write_entry(side, at.bank, at.index, key, message.qty);
            }
            cache_update(number, side, tick, message.qty);
        } else {
            if (at.in_stash) {
                drop_stash(side, at.entry);
            } else {
                invalidate_entry(side, at.bank, at.index);
            }
            bitmap_clear(number, side, tick);
            cache_delete(number, side, tick);
        }
        return;
    }

    if (message.qty == 0) {
        counters_.missing_delete++;
        flag_error(slot);
        return;
    }

    // add a new level
    if (!insert(side, key, message.qty)) {
        counters_.insert_fail++;
        flag_error(slot);
        return;
    }
    bitmap_set(number, side, tick);
    cache_insert(number, side, tick, message.qty);
}

bool EngineModel::insert(int side, uint16_t key, uint32_t qty) {
    for (int bank = 0; bank < kBanks; ++bank) {
        unsigned index = hash(bank, key);
        if (!entry_live(tables_[table_position(side, bank, index)])) {
            write_entry(side, bank, index, key, qty);
            return true;
        }
    }

    int free = free_stash(side);
    if (free < 0) return false;

    // displace the victim bank's entry
    int victim_bank = victim_[side];
    victim_[side] = (victim_bank + 1) % kBanks;
    counters_.displacements++;
    unsigned victim_index = hash(victim_bank, key);
    const Entry victim = tables_[table_position(side, victim_bank, victim_index)];
    write_entry(side, victim_bank, victim_index, key, qty);

    // place the victim in its other banks, else the stash
    for (int bank = 0; bank < kBanks; ++bank) {
        if (bank == victim_bank) continue;
        unsigned index = hash(bank, victim.key);
        if (!entry_live(tables_[table_position(side, bank, index)])) {
            write_entry(side, bank, index, victim.key, victim.qty);
            return true;
        }
    }
    set_stash(side, free, victim.key, victim.qty, victim_bank);
    return true;
}

void EngineModel::clear_slot(unsigned number) {
    slots_[number].generation++;
    for (int side = 0; side < kSides; ++side) {
        bitmaps_[number][side].summary = 0;
        caches_[number][side] = Cache();
        for (int entry = 0; entry < kStashEntries; ++entry)
            if (stash_[side][entry].valid && (stash_[side][entry].key >> 9) == number) drop_stash(side, entry);
    }
    touched_.cleared_slot = int(number);
}

// occupancy bitmap

uint64_t EngineModel::read_word(const Bitmap& bitmap, int word) const {
    return (bitmap.summary >> word & 1) ? bitmap.word[word] : 0;
}

uint64_t EngineModel::bitmap_word(unsigned slot, int side, int word) const {
    return read_word(bitmaps_[slot & 127][side], word);
}

void EngineModel::bitmap_set(unsigned slot, int side, unsigned tick) {
    Bitmap& bitmap = bitmaps_[slot][side];
    int word = int(tick >> 6);
    bitmap.word[word] = read_word(bitmap, word) | uint64_t(1) << (tick & 63);
    bitmap.summary |= uint8_t(1u << word);
}

void EngineModel::bitmap_clear(unsigned slot, int side, unsigned tick) {
    Bitmap& bitmap = bitmaps_[slot][side];
    int word = int(tick >> 6);
    uint64_t value = read_word(bitmap, word) & ~(uint64_t(1) << (tick & 63));
    bitmap.word[word] = value;
    if (value == 0) bitmap.summary &= uint8_t(~(1u << word));
}

bool EngineModel::successor(unsigned slot, int side, unsigned after, unsigned* tick) const {
    const Bitmap& bitmap = bitmaps_[slot][side];

    // find the highest tick below for bids
    if (side == 0) {
        if (after == 0) return false;
        unsigned limit = after - 1;
        for (int word = int(limit >> 6); word >= 0; --word) {
            uint64_t value = read_word(bitmap, word);
            if (word == int(limit >> 6) && (limit & 63) != 63) value &= (uint64_t(1) << ((limit & 63) + 1)) - 1;
            if (value) {
                *tick = unsigned(word) * 64 + unsigned(63 - __builtin_clzll(value));
                return true;
            }
        }
        return false;
    }

    // find the lowest tick above for asks
    if (after >= kTicks - 1) return false;
    unsigned limit = after + 1;
    for (int word = int(limit >> 6); word < kWords; ++word) {
        uint64_t value = read_word(bitmap, word);
        if (word == int(limit >> 6)) value &= ~uint64_t(0) << (limit & 63);
        if (value) {
            *tick = unsigned(word) * 64 + unsigned(__builtin_ctzll(value));
            return true;
        }
    }
    return false;
}

// top-level cache

void EngineModel::cache_insert(unsigned slot, int side, unsigned tick, uint32_t qty) {
    Cache& cache = caches_[slot][side];
    if (cache.count == levels_ && !better(side, tick, cache.tick[levels_ - 1])) return;

    int position = 0;
    while (position < cache.count && better(side, cache.tick[position], tick)) ++position;
    int last = cache.count < levels_ ? cache.count : levels_ - 1;
    for (int level = last; level > position; --level) {
        cache.tick[level] = cache.tick[level - 1];
        cache.qty[level] = cache.qty[level - 1];
    }
    cache.tick[position] = tick;
    cache.qty[position] = qty;
    if (cache.count < levels_) cache.count++;
}

void EngineModel::cache_update(unsigned slot, int side, unsigned tick, uint32_t qty) {
    Cache& cache = caches_[slot][side];
    for (int level = 0; level < cache.count; ++level)
        if (cache.tick[level] == tick) cache.qty[level] = qty;
}

void EngineModel::cache_delete(unsigned slot, int side, unsigned tick) {
    Cache& cache = caches_[slot][side];
    int position = -1;
    for (int level = 0; level < cache.count; ++level)
        if (cache.tick[level] == tick) position = level;
    if (position < 0) return;

    bool full = cache.count == levels_;
    unsigned fifth = cache.tick[cache.count - 1];
    for (int level = position; level + 1 < cache.count; ++level) {
        cache.tick[level] = cache.tick[level + 1];
        cache.qty[level] = cache.qty[level + 1];
    }
    cache.count--;
    cache.tick[cache.count] = 0;
    cache.qty[cache.count] = 0;
    if (!full) return;

    // refill the last level from the bitmap
    unsigned next = 0;
    if (!successor(slot, side, fifth, &next)) return;
    Location at = find(side, make_key(slot, next));
    if (!at.found) throw std::logic_error("bitmap successor has no table entry");
    cache.tick[cache.count] = next;
    cache.qty[cache.count] = at.in_stash ? stash_[side][at.entry].qty : tables_[table_position(side, at.bank, at.index)].qty;
    cache.count++;
}

// record state

EngineRecord EngineModel::record(unsigned number) const {
    const Slot& slot = slots_[number & 127];
    EngineRecord record;
    record.instr = slot.instr;
    record.seq = slot.seq;
    record.time = slot.time;
    record.flags = slot.stale ? kFlagStale : 0;
    if (caches_[number & 127][0].count == 0) record.flags |= kFlagBidEmpty;
    if (caches_[number & 127][1].count == 0) record.flags |= kFlagAskEmpty;

    for (int side = 0; side < kSides; ++side) {
        const Cache& cache = caches_[number & 127][side];
        int32_t* price = side == 0 ? record.bid_price : record.ask_price;
        uint32_t* qty = side == 0 ? record.bid_qty : record.ask_qty;
        for (int level = 0; level < cache.count; ++level) {
            price[level] = int32_t(uint32_t(slot.base) + cache.tick[level]);
            qty[level] = cache.qty[level];
        }
    }
    return record;
}

}  // namespace lob
