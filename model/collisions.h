// Colliding ticks for an insert failure
#pragma once

#include <cstdint>
#include <set>
#include <vector>

#include "engine_model.h"

namespace lob {

struct PlannedLevel {
    unsigned slot = 0;
    unsigned tick = 0;
};

// Picks level inserts on one side of an engine that end in an insert failure
// of a chosen target key. Filler keys come only from the given slots, and
// each one is placed without a displacement in a bank entry that the target,
// a pushing key or its victim needs. One pushing key per stash entry is then
// sent back to back, each over full candidates with full alternates for its
// victim, which fills the stash, and the target comes last. The drain walks
// the stash one move per message, so the fillers all go in while the stash is
// empty, and in the last kStashEntries + 1 messages it only swaps the newest
// entry, whose candidates are all live. Every step is applied to a copy of the model that the caller
// passes in, so the plan holds only if the engine sees exactly these level
// sets, in this order, with no other message of that engine between them.
class CollisionPlanner {
public:
    CollisionPlanner(const EngineModel& start, int side, const std::vector<unsigned>& filler_slots)
        : model_(start), side_(side), slots_(filler_slots) {}

    // Plan the inserts that end with (target_slot, target_tick) failing. The
    // last entry of the plan is the target.
    bool plan(unsigned target_slot, unsigned target_tick, std::vector<PlannedLevel>* levels) {
        levels_.clear();
        uint16_t target = EngineModel::make_key(target_slot, target_tick);
        used_.insert(target);
        if (present(target)) return false;
        if (model_.stash_occupancy(side_) != 0) return false;

        // surround the pushing keys and their victims
        std::vector<uint16_t> pushers;
        for (int i = 0; i < EngineModel::kStashEntries; ++i) {
            uint16_t key = 0;
            if (!prepare_push((model_.victim(side_) + i) % EngineModel::kBanks, &key)) return false;
            pushers.push_back(key);
        }

        // full candidates for the target
        for (int bank = 0; bank < EngineModel::kBanks; ++bank)
            if (!fill(bank, EngineModel::hash(bank, target))) return false;
        if (model_.stash_occupancy(side_) != 0) return false;

        // fill the stash, then fail the target
        for (uint16_t key : pushers) {
            int before = model_.stash_occupancy(side_);
            put(key);
            if (model_.stash_occupancy(side_) != before + 1) return false;
        }
        uint32_t failures = model_.counters().insert_fail;
        put(target);
        if (model_.counters().insert_fail != failures + 1) return false;
        *levels = levels_;
        return true;
    }

    const EngineModel& model() const { return model_; }

private:
    bool present(uint16_t key) const {
        for (int bank = 0; bank < EngineModel::kBanks; ++bank) {
            unsigned index = EngineModel::hash(bank, key);
            if (model_.live(side_, bank, index) && model_.key(side_, bank, index) == key) return true;
        }
        for (int entry = 0; entry < EngineModel::kStashEntries; ++entry) {
            StashEntry stash = model_.stash(side_, entry);
            if (stash.valid && stash.key == key) return true;
        }
        return false;
    }

    void put(uint16_t key) {
        unsigned slot = key >> 9;
        EngineMessage message;
        message.type = kLevelSet;
        message.slot = slot;
        message.side = unsigned(side_);
        message.price = model_.base(slot) + int32_t(key & 511);
        message.qty = 1;
        model_.apply(message);
        levels_.push_back({slot, unsigned(key & 511)});
    }

    // the key of a filler slot that hashes to this entry, one per slot
    std::vector<uint16_t> keys_at(int bank, unsigned index) const {
        std::vector<uint16_t> keys;
        for (unsigned slot : slots_) {
            for (unsigned tick = 0; tick < EngineModel::kTicks; ++tick) {
                uint16_t key = EngineModel::make_key(slot, tick);
                if (EngineModel::hash(bank, key) != index) continue;
                if (!used_.count(key) && !present(key)) keys.push_back(key);
            }
        }
        return keys;
    }

    // Make the entry live with a filler that lands there without displacement.
    bool fill(int bank, unsigned index, int depth = 0) {
        if (model_.live(side_, bank, index)) return true;
        if (depth > 8) return false;
        std::vector<uint16_t> keys = keys_at(bank, index);
        if (keys.empty()) return false;

        // prefer the key whose lower candidates are already live
        uint16_t best = keys.front();
        int best_missing = 5;
        for (uint16_t key : keys) {
            int missing = 0;
            for (int lower = 0; lower < bank; ++lower)
                missing += !model_.live(side_, lower, EngineModel::hash(lower, key));
            if (missing < best_missing) {
                best_missing = missing;
                best = key;
            }
        }
        used_.insert(best);
        for (int lower = 0; lower < bank; ++lower)
            if (!fill(lower, EngineModel::hash(lower, best), depth + 1)) return false;
        if (model_.live(side_, bank, index)) return true;

        uint32_t displacements = model_.counters().displacements;
        put(best);
        return model_.counters().displacements == displacements && model_.live(side_, bank, index) &&
               model_.key(side_, bank, index) == best;
    }

    // Pick a key whose candidates and whose victim's alternates can all be
    // made live, and fill them.
    bool prepare_push(int victim_bank, uint16_t* pusher) {
        for (unsigned slot : slots_) {
            for (unsigned tick = 0; tick < EngineModel::kTicks; ++tick) {
                uint16_t key = EngineModel::make_key(slot, tick);
                if (used_.count(key) || present(key)) continue;
                used_.insert(key);
                for (int bank = 0; bank < EngineModel::kBanks; ++bank)
                    if (!fill(bank, EngineModel::hash(bank, key))) return false;

                uint16_t victim = model_.key(side_, victim_bank, EngineModel::hash(victim_bank, key));
                for (int bank = 0; bank < EngineModel::kBanks; ++bank)
                    if (bank != victim_bank && !fill(bank, EngineModel::hash(bank, victim))) return false;
                *pusher = key;
                return true;
            }
        }
        return false;
    }

    EngineModel model_;
    int side_;
    std::vector<unsigned> slots_;
    std::set<uint16_t> used_;
    std::vector<PlannedLevel> levels_;
};

}  // namespace lob
