// Engine test helpers
#pragma once

#include <cstdint>
#include <map>
#include <set>
#include <stdexcept>

#include "../engine_model.h"

namespace helpers {

using lob::EngineMessage;
using lob::EngineModel;

inline EngineMessage level_set(unsigned slot, unsigned side, int32_t price, uint32_t qty, bool snapshot = false,
                               uint64_t seq = 0, uint32_t time = 0) {
    EngineMessage message;
    message.type = lob::kLevelSet;
    message.slot = slot;
    message.side = side;
    message.price = price;
    message.qty = qty;
    message.snapshot = snapshot;
    message.seq = seq;
    message.time = time;
    return message;
}

inline EngineMessage control(unsigned type, unsigned slot, int32_t price = 0, uint16_t instr = 0, uint64_t seq = 0,
                             uint32_t time = 0) {
    EngineMessage message;
    message.type = type;
    message.slot = slot;
    message.price = price;
    message.instr = instr;
    message.seq = seq;
    message.time = time;
    return message;
}

// find where a key sits through the public queries only
struct Where {
    bool found = false;
    bool in_stash = false;
    int bank = 0;
    unsigned index = 0;
    int entry = 0;
    uint32_t qty = 0;
    int copies = 0;
};

inline Where locate(const EngineModel& model, int side, uint16_t key) {
    Where where;
    for (int bank = 0; bank < EngineModel::kBanks; ++bank) {
        unsigned index = EngineModel::hash(bank, key);
        if (model.live(side, bank, index) && model.key(side, bank, index) == key) {
            where.found = true;
            where.bank = bank;
            where.index = index;
            where.qty = model.qty(side, bank, index);
            where.copies++;
        }
    }
    for (int entry = 0; entry < EngineModel::kStashEntries; ++entry) {
        lob::StashEntry stash = model.stash(side, entry);
        if (stash.valid && stash.key == key) {
            where.found = true;
            where.in_stash = true;
            where.entry = entry;
            where.qty = stash.qty;
            where.copies++;
        }
    }
    return where;
}

// add or change a level by key at the slot's current base
inline lob::EngineChange put(EngineModel& model, int side, uint16_t key, uint32_t qty) {
    return model.apply(level_set(key >> 9, unsigned(side), int32_t(model.base(key >> 9)) + int32_t(key & 511), qty));
}

// fill chosen table entries with fresh keys, each placed without displacement
class Filler {
public:
    Filler(EngineModel& model, int side) : model_(model), side_(side) {}

    void reserve(uint16_t key) { used_.insert(key); }

    uint16_t fill(int bank, unsigned index) {
        if (model_.live(side_, bank, index)) return model_.key(side_, bank, index);
        for (unsigned step = 0; step < 65536; ++step) {
            uint16_t key = uint16_t(start_ + step * 40503u);
            if (used_.count(key) || EngineModel::hash(bank, key) != index) continue;
            if (locate(model_, side_, key).found) continue;
            used_.insert(key);
            for (int lower = 0; lower < bank; ++lower) fill(lower, EngineModel::hash(lower, key));
            if (model_.live(side_, bank, index)) continue;
            put(model_, side_, key, 1000 + key);
            Where where = locate(model_, side_, key);
            if (!where.found || where.in_stash || where.bank != bank || where.index != index)
                throw std::logic_error("filler key did not land where planned");
            return key;
        }
        throw std::logic_error("no filler key");
    }

    // put a chosen key in a chosen bank by filling its lower candidates first
    void place(int bank, uint16_t key) {
        reserve(key);
        for (int lower = 0; lower < bank; ++lower) fill(lower, EngineModel::hash(lower, key));
        put(model_, side_, key, 1000 + key);
        Where where = locate(model_, side_, key);
        if (!where.found || where.in_stash || where.bank != bank) throw std::logic_error("placed key did not land where planned");
    }

    // make every candidate of a key live
    void surround(uint16_t key) {
        reserve(key);
        for (int bank = 0; bank < EngineModel::kBanks; ++bank) fill(bank, EngineModel::hash(bank, key));
    }

private:
    EngineModel& model_;
    int side_;
    std::set<uint16_t> used_;
    unsigned start_ = 0x1357;
};

}  // namespace helpers
