// Engine model tests
#include <algorithm>
#include <map>
#include <random>
#include <vector>

#include "../engine_model.h"
#include "helpers.h"
#include "runner.h"

using namespace lob;
using namespace helpers;

namespace {

// search every key of one slot for a given index in one bank
std::vector<unsigned> ticks_at(unsigned slot, int bank, unsigned index) {
    std::vector<unsigned> ticks;
    for (unsigned tick = 0; tick < 512; ++tick)
        if (EngineModel::hash(bank, EngineModel::make_key(slot, tick)) == index) ticks.push_back(tick);
    return ticks;
}

}  // namespace

// hash

TEST(hash, known_keys) {
    // compare with rows XORed by hand from the generated matrices
    CHECK_EQ(0u, EngineModel::hash(0, 0));
    CHECK_EQ(0x08eu, EngineModel::hash(0, 0x0001));
    CHECK_EQ(0x1b0u, EngineModel::hash(1, 0x0001));
    CHECK_EQ(0x1e1u, EngineModel::hash(2, 0x0001));
    CHECK_EQ(0x083u, EngineModel::hash(3, 0x0001));
    CHECK_EQ(0x16eu, EngineModel::hash(0, 0x0003));
    CHECK_EQ(0x0d5u, EngineModel::hash(1, 0x0003));
    CHECK_EQ(0x01cu, EngineModel::hash(0, EngineModel::make_key(1, 0)));
    CHECK_EQ(0x1fbu, EngineModel::hash(3, EngineModel::make_key(1, 0)));
    CHECK_EQ(0x0f4u, EngineModel::hash(0, EngineModel::make_key(3, 5)));
    CHECK_EQ(0x188u, EngineModel::hash(1, EngineModel::make_key(3, 5)));
    CHECK_EQ(0x083u, EngineModel::hash(2, EngineModel::make_key(3, 5)));
    CHECK_EQ(0x1ffu, EngineModel::hash(3, EngineModel::make_key(3, 5)));
    CHECK_EQ(0x142u, EngineModel::hash(0, 0x8000));
    CHECK_EQ(0x09fu, EngineModel::hash(3, 0x8000));
    CHECK_EQ(0x0f7u, EngineModel::hash(0, 0xffff));
    CHECK_EQ(0x042u, EngineModel::hash(1, 0xffff));
    CHECK_EQ(0x198u, EngineModel::hash(2, 0xffff));
    CHECK_EQ(0x199u, EngineModel::hash(3, 0xffff));
}

TEST(hash, linear) {
    std::mt19937 random(5);
    for (int i = 0; i < 1000; ++i) {
        uint16_t a = uint16_t(random());
        uint16_t b = uint16_t(random());
        for (int bank = 0; bank < 4; ++bank)
            CHECK_EQ(EngineModel::hash(bank, a) ^ EngineModel::hash(bank, b), EngineModel::hash(bank, uint16_t(a ^ b)));
    }
}

TEST(engine, entry_format) {
    EngineModel model;
    model.apply(control(kBase, 9, 1000));
    model.apply(level_set(9, 1, 1000 + 300, 0xdeadbeef));
    uint16_t key = EngineModel::make_key(9, 300);
    unsigned index = EngineModel::hash(0, key);
    uint64_t entry = model.entry(1, 0, index);
    CHECK_EQ(1u, unsigned(entry >> 53 & 1));
    CHECK_EQ(9u, unsigned(entry >> 41 & 127));
    CHECK_EQ(300u, unsigned(entry >> 32 & 511));
    CHECK_EQ(0xdeadbeefu, unsigned(entry & 0xffffffff));
    CHECK(model.live(1, 0, index));
    CHECK(!model.live(0, 0, index));
}

// placement

TEST(placement, bank_order) {
    EngineModel model;

    // place two keys of slots 4 and 5 that share one bank-0 index
    uint16_t first = EngineModel::make_key(4, 17);
    std::vector<unsigned> same0 = ticks_at(5, 0, EngineModel::hash(0, first));
    CHECK(same0.size() == 1);
    uint16_t second = EngineModel::make_key(5, same0.empty() ? 0 : same0[0]);

    put(model, 0, first, 5);
    put(model, 0, second, 6);
    Where a = locate(model, 0, first);
    Where b = locate(model, 0, second);
    CHECK(a.found && !a.in_stash && a.bank == 0);
    CHECK(b.found && !b.in_stash && b.bank == 1);
    CHECK_EQ(6u, b.qty);

    // fill banks 0 to 2 of a third key so that it goes to bank 3
    Filler filler(model, 0);
    filler.reserve(first);
    filler.reserve(second);
    uint16_t third = EngineModel::make_key(20, 33);
    filler.reserve(third);
    for (int bank = 0; bank < 3; ++bank) filler.fill(bank, EngineModel::hash(bank, third));
    put(model, 0, third, 9);
    Where c = locate(model, 0, third);
    CHECK(c.found && !c.in_stash && c.bank == 3);
    CHECK_EQ(0u, model.counters().displacements);

    // free its bank-0 entry and insert it again
    uint16_t occupant = model.key(0, 0, EngineModel::hash(0, third));
    put(model, 0, occupant, 0);
    put(model, 0, third, 0);
    put(model, 0, third, 10);
    Where d = locate(model, 0, third);
    CHECK(d.found && d.bank == 0);
    CHECK_EQ(1, d.copies);
}

TEST(placement, displacement_victim_counter) {
    EngineModel model;
    Filler filler(model, 1);

    // displace from bank 0 first
    uint16_t key = EngineModel::make_key(30, 100);
    filler.surround(key);
    uint16_t victim = model.key(1, 0, EngineModel::hash(0, key));
    int expected_bank = -1;
    for (int bank = 1; bank < 4 && expected_bank < 0; ++bank)
        if (!model.live(1, bank, EngineModel::hash(bank, victim))) expected_bank = bank;
    CHECK(expected_bank > 0);
    CHECK_EQ(0, model.victim(1));
    put(model, 1, key, 55);
    Where moved = locate(model, 1, victim);
    Where placed = locate(model, 1, key);
    CHECK(placed.found && placed.bank == 0 && placed.qty == 55);
    CHECK(moved.found && !moved.in_stash && moved.bank == expected_bank);
    CHECK_EQ(1u, model.counters().displacements);
    CHECK_EQ(1, model.victim(1));
    CHECK_EQ(0, model.stash_occupancy(1));

    // displace from banks 1 and 2 next
    for (int round = 1; round <= 2; ++round) {
        uint16_t next = EngineModel::make_key(uint16_t(30 + round), uint16_t(100 + round));
        filler.surround(next);
        uint16_t next_victim = model.key(1, round, EngineModel::hash(round, next));
        put(model, 1, next, 60 + round);
        Where at = locate(model, 1, next);
        CHECK(at.found && !at.in_stash && at.bank == round);
        Where gone = locate(model, 1, next_victim);
        CHECK(gone.found && gone.bank != round);
        CHECK_EQ(1, gone.copies);
        CHECK_EQ(unsigned(round + 1), model.counters().displacements);
        CHECK_EQ((round + 1) % 4, model.victim(1));
    }

    // check that the other side keeps its own counter
    CHECK_EQ(0, model.victim(0));
}

TEST(placement, stash_lowest_free) {
    EngineModel model;
    Filler filler(model, 0);

    // prepare three keys whose victims go to the stash, victim banks 0, 1 and 2
    uint16_t keys[3] = {EngineModel::make_key(40, 1), EngineModel::make_key(41, 2), EngineModel::make_key(42, 3)};
    uint16_t victims[3] = {};
    for (int i = 0; i < 3; ++i) {
        filler.surround(keys[i]);
        victims[i] = model.key(0, i, EngineModel::hash(i, keys[i]));
        filler.reserve(victims[i]);
        for (int bank = 0; bank < 4; ++bank)
            if (bank != i) filler.fill(bank, EngineModel::hash(bank, victims[i]));
    }
    CHECK(victims[0] != victims[1] && victims[1] != victims[2] && victims[0] != victims[2]);
    CHECK_EQ(0, model.stash_occupancy(0));

    // stash the first two victims in entries 0 and 1
    put(model, 0, keys[0], 77);
    Where first = locate(model, 0, victims[0]);
    CHECK(first.found && first.in_stash && first.entry == 0);
    CHECK_EQ(1u, model.counters().stash_peak);
    put(model, 0, keys[1], 78);
    Where second = locate(model, 0, victims[1]);
    CHECK(second.found && second.in_stash && second.entry == 1);
    CHECK_EQ(2u, model.counters().stash_peak);

    // delete the level that entry 0 holds once the pending drain move is made
    EngineModel preview = model;
    preview.apply(level_set(90, 1, 3, 3));
    StashEntry held = preview.stash(0, 0);
    CHECK(held.valid);
    put(model, 0, held.key, 0);
    CHECK(!model.stash(0, 0).valid);
    CHECK(model.stash(0, 1).valid);

    // the third victim takes the lowest free entry
    put(model, 0, keys[2], 79);
    StashEntry third = model.stash(0, 0);
    CHECK(third.valid);
    CHECK_EQ(2, third.left_bank);
    CHECK_EQ(1, locate(model, 0, third.key).copies);
    CHECK_EQ(2, model.stash_occupancy(0));
    CHECK_EQ(2u, model.counters().stash_peak);

    // update a level held in the stash
    put(model, 0, third.key, 4242);
    Where updated = locate(model, 0, third.key);
    CHECK(updated.found && updated.copies == 1);
    CHECK_EQ(4242u, updated.qty);
}

TEST(placement, insert_failure_at_full_table) {
    EngineModel model;
    std::mt19937 random(11);
    int live_before = 0;
    int failed_at = -1;
    uint16_t failed_key = 0;

    // insert random keys until the first failure
    std::set<uint16_t> keys;
    for (int step = 0; step < 4000 && failed_at < 0; ++step) {
        uint16_t key = uint16_t(random());
        if (keys.count(key)) continue;
        int live = model.stash_occupancy(1);
        for (int bank = 0; bank < 4; ++bank)
            for (unsigned index = 0; index < 512; ++index) live += model.live(1, bank, index);
        live_before = live;
        uint32_t fails = model.counters().insert_fail;
        put(model, 1, key, 1);
        if (model.counters().insert_fail != fails) {
            failed_at = step;
            failed_key = key;
        } else {
            keys.insert(key);
        }
    }
    CHECK(failed_at > 0);

    // check that nothing was written and the slot is stale
    CHECK_EQ(1u, model.counters().insert_fail);
    CHECK(!locate(model, 1, failed_key).found);
    CHECK(model.stale(failed_key >> 9));
    CHECK(!model.rebuild(failed_key >> 9));
    CHECK_EQ(EngineModel::kStashEntries, model.stash_occupancy(1));
    for (int bank = 0; bank < 4; ++bank) CHECK(model.live(1, bank, EngineModel::hash(bank, failed_key)));
    int live_after = model.stash_occupancy(1);
    for (int bank = 0; bank < 4; ++bank)
        for (unsigned index = 0; index < 512; ++index) live_after += model.live(1, bank, index);
    CHECK_EQ(live_before, live_after);

    // check every key placed before the failure
    int missing = 0;
    for (uint16_t key : keys) {
        Where where = locate(model, 1, key);
        missing += !(where.found && where.copies == 1);
    }
    CHECK_EQ(0, missing);
    std::printf("(failed at %d levels) ", live_after);
}

// drain

namespace {

// A fresh model with one level in stash entry 0 of side 0. The level was
// displaced from bank 0, so its first swap goes to bank 1 and displaces the
// level there.
struct DrainSetup {
    EngineModel model;
    Filler filler{model, 0};
    uint16_t key = 0;
    uint16_t stashed = 0;
    uint16_t displaced = 0;
    unsigned target = 0;
};

enum SetupOption { kPlain, kSurroundDisplaced, kDisplacedSlotInBank3 };

void stash_one(DrainSetup& setup, SetupOption option = kPlain) {
    EngineModel& model = setup.model;
    setup.key = EngineModel::make_key(50, 5);
    setup.filler.surround(setup.key);
    setup.stashed = model.key(0, 0, EngineModel::hash(0, setup.key));
    setup.filler.reserve(setup.stashed);

    // fill bank 1 first, so that the displaced level is known
    setup.target = EngineModel::hash(1, setup.stashed);
    setup.displaced = setup.filler.fill(1, setup.target);
    if (option == kDisplacedSlotInBank3) {
        unsigned slot = setup.displaced >> 9;
        std::vector<unsigned> ticks = ticks_at(slot, 3, EngineModel::hash(3, setup.stashed));
        if (ticks.size() != 1 || model.live(0, 3, EngineModel::hash(3, setup.stashed)))
            throw std::logic_error("bank-3 candidate cannot take a level of the displaced slot");
        setup.filler.place(3, EngineModel::make_key(slot, ticks[0]));
    }
    for (int bank = 2; bank < 4; ++bank) setup.filler.fill(bank, EngineModel::hash(bank, setup.stashed));
    if (option == kSurroundDisplaced) {
        for (int bank = 0; bank < 4; ++bank)
            if (bank != 1) setup.filler.fill(bank, EngineModel::hash(bank, setup.displaced));
    }
    put(model, 0, setup.key, 77);
}

// a message that leaves the side-0 table alone
void other_side(EngineModel& model) {
    model.apply(level_set(90, 1, 3, 3));
}

bool same_stash(const StashEntry& a, const StashEntry& b) {
    return a.valid == b.valid && a.key == b.key && a.qty == b.qty && a.left_bank == b.left_bank;
}

// send message k: a swap of entry 0 into bank 1 is chosen at its start
void expect_swap_chosen(DrainSetup& setup, const EngineMessage& message) {
    uint32_t displaced_qty = setup.model.qty(0, 1, setup.target);
    setup.model.apply(message);
    DrainMove move = setup.model.pending_drain(0);
    CHECK(move.valid && move.swap);
    CHECK_EQ(0, move.entry);
    CHECK_EQ(1, move.bank);
    CHECK_EQ(setup.target, move.index);
    CHECK_EQ(setup.displaced, move.displaced_key);
    CHECK_EQ(displaced_qty, move.displaced_qty);
    CHECK_EQ(1, setup.model.drain_victim(0));
}

// Cancel the swap by deleting the displaced level in message k, so that
// message k + 1 chooses a placement of entry 0 into bank 1.
void prepare_placement(DrainSetup& setup) {
    stash_one(setup);
    expect_swap_chosen(setup, level_set(setup.displaced >> 9, 0, setup.model.base(setup.displaced >> 9) + int32_t(setup.displaced & 511), 0));
}

void expect_placement_chosen(DrainSetup& setup) {
    DrainMove move = setup.model.pending_drain(0);
    CHECK(move.valid && !move.swap);
    CHECK_EQ(0, move.entry);
    CHECK_EQ(1, move.bank);
    CHECK_EQ(setup.target, move.index);
    CHECK_EQ(1, setup.model.drain_victim(0));
}

}  // namespace

TEST(drain, displacement_records_victim_bank) {
    DrainSetup setup;
    stash_one(setup);
    StashEntry entry = setup.model.stash(0, 0);
    CHECK(entry.valid);
    CHECK_EQ(setup.stashed, entry.key);
    CHECK_EQ(0, entry.left_bank);
    CHECK_EQ(1, setup.model.victim(0));
    CHECK_EQ(0, setup.model.drain_victim(0));
    CHECK(!setup.model.pending_drain(0).valid);
}

TEST(drain, swap_into_counter_bank) {
    EngineModel model;
    Filler filler(model, 0);

    // displace once without stashing, so that the next victim leaves bank 1
    uint16_t first = EngineModel::make_key(30, 100);
    filler.surround(first);
    put(model, 0, first, 55);
    CHECK_EQ(1, model.victim(0));
    CHECK_EQ(0, model.stash_occupancy(0));

    uint16_t key = EngineModel::make_key(50, 5);
    filler.surround(key);
    uint16_t stashed = model.key(0, 1, EngineModel::hash(1, key));
    filler.reserve(stashed);
    for (int bank : {0, 2, 3}) filler.fill(bank, EngineModel::hash(bank, stashed));
    put(model, 0, key, 77);
    StashEntry entry = model.stash(0, 0);
    CHECK(entry.valid && entry.key == stashed);
    CHECK_EQ(1, entry.left_bank);

    // choose bank 0, the counter's own bank
    uint32_t stashed_qty = entry.qty;
    unsigned target = EngineModel::hash(0, stashed);
    uint16_t displaced = model.key(0, 0, target);
    uint32_t displaced_qty = model.qty(0, 0, target);
    other_side(model);
    DrainMove move = model.pending_drain(0);
    CHECK(move.valid && move.swap);
    CHECK_EQ(0, move.bank);
    CHECK_EQ(target, move.index);
    CHECK_EQ(displaced, move.displaced_key);
    CHECK_EQ(1, model.drain_victim(0));
    CHECK_EQ(1, model.drain_pointer(0));

    // make the swap
    other_side(model);
    CHECK(model.live(0, 0, target));
    CHECK_EQ(stashed, model.key(0, 0, target));
    CHECK_EQ(stashed_qty, model.qty(0, 0, target));
    StashEntry after = model.stash(0, 0);
    CHECK(after.valid);
    CHECK_EQ(displaced, after.key);
    CHECK_EQ(displaced_qty, after.qty);
    CHECK_EQ(0, after.left_bank);
    CHECK_EQ(1, locate(model, 0, stashed).copies);
    CHECK_EQ(1, locate(model, 0, displaced).copies);
    CHECK_EQ(1, model.stash_occupancy(0));
    CHECK_EQ(1u, unsigned(model.drain_counts().swaps));
    CHECK_EQ(2u, model.counters().displacements);
}

TEST(drain, swap_skips_bank_last_left) {
    DrainSetup setup;
    stash_one(setup, kSurroundDisplaced);
    EngineModel& model = setup.model;

    // counter 0 is the bank last left, so the swap takes bank 1
    expect_swap_chosen(setup, level_set(90, 1, 3, 3));

    // make it and chain to the displaced level, which left bank 1
    other_side(model);
    CHECK_EQ(setup.stashed, model.key(0, 1, setup.target));
    StashEntry entry = model.stash(0, 0);
    CHECK(entry.valid && entry.key == setup.displaced);
    CHECK_EQ(1, entry.left_bank);
    DrainMove next = model.pending_drain(0);
    CHECK(next.valid && next.swap);
    CHECK_EQ(2, next.bank);
    CHECK_EQ(2, model.drain_victim(0));
    uint16_t third = model.key(0, 2, EngineModel::hash(2, setup.displaced));
    CHECK_EQ(third, next.displaced_key);

    other_side(model);
    CHECK_EQ(setup.displaced, model.key(0, 2, EngineModel::hash(2, setup.displaced)));
    entry = model.stash(0, 0);
    CHECK(entry.valid && entry.key == third);
    CHECK_EQ(2, entry.left_bank);
    for (uint16_t key : {setup.key, setup.stashed, setup.displaced, third}) CHECK_EQ(1, locate(model, 0, key).copies);
}

TEST(drain, swap_takes_updated_quantity) {
    DrainSetup setup;
    stash_one(setup);
    expect_swap_chosen(setup, level_set(setup.stashed >> 9, 0, setup.model.base(setup.stashed >> 9) + int32_t(setup.stashed & 511), 4242));
    other_side(setup.model);
    CHECK_EQ(setup.stashed, setup.model.key(0, 1, setup.target));
    CHECK_EQ(4242u, setup.model.qty(0, 1, setup.target));
    CHECK_EQ(setup.displaced, setup.model.stash(0, 0).key);
}

TEST(drain, swap_cancel_when_target_written) {
    DrainSetup setup;
    stash_one(setup);
    StashEntry before = setup.model.stash(0, 0);

    // update the displaced level in message k
    expect_swap_chosen(setup, level_set(setup.displaced >> 9, 0, setup.model.base(setup.displaced >> 9) + int32_t(setup.displaced & 511), 999));
    other_side(setup.model);
    CHECK(same_stash(before, setup.model.stash(0, 0)));
    CHECK_EQ(setup.displaced, setup.model.key(0, 1, setup.target));
    CHECK_EQ(999u, setup.model.qty(0, 1, setup.target));
    CHECK_EQ(1u, unsigned(setup.model.drain_counts().cancelled));
    CHECK_EQ(0u, unsigned(setup.model.drain_counts().swaps));

    // the counter kept its advance, so the next swap advances it to 2
    CHECK_EQ(2, setup.model.drain_victim(0));
    CHECK(setup.model.pending_drain(0).swap);
    CHECK_EQ(1, setup.model.pending_drain(0).bank);
}

TEST(drain, swap_cancel_when_entry_freed) {
    DrainSetup setup;
    stash_one(setup);
    uint32_t displaced_qty = setup.model.qty(0, 1, setup.target);
    expect_swap_chosen(setup, level_set(setup.stashed >> 9, 0, setup.model.base(setup.stashed >> 9) + int32_t(setup.stashed & 511), 0));
    other_side(setup.model);
    CHECK(!locate(setup.model, 0, setup.stashed).found);
    CHECK(setup.model.live(0, 1, setup.target));
    CHECK_EQ(setup.displaced, setup.model.key(0, 1, setup.target));
    CHECK_EQ(displaced_qty, setup.model.qty(0, 1, setup.target));
    CHECK_EQ(0, setup.model.stash_occupancy(0));
    CHECK_EQ(1, setup.model.drain_victim(0));
}

TEST(drain, swap_cancel_when_slot_cleared) {
    DrainSetup setup;
    stash_one(setup);
    unsigned slot = setup.stashed >> 9;
    CHECK(slot != (setup.displaced >> 9u));
    expect_swap_chosen(setup, control(kBase, slot, 0));
    other_side(setup.model);
    CHECK(!locate(setup.model, 0, setup.stashed).found);
    CHECK(setup.model.live(0, 1, setup.target));
    CHECK_EQ(setup.displaced, setup.model.key(0, 1, setup.target));
    CHECK_EQ(1, locate(setup.model, 0, setup.displaced).copies);
    CHECK_EQ(0, setup.model.stash_occupancy(0));
}

TEST(drain, swap_cancel_when_displaced_slot_cleared) {
    DrainSetup setup;
    stash_one(setup);
    StashEntry before = setup.model.stash(0, 0);
    unsigned slot = setup.displaced >> 9;
    CHECK(slot != (setup.stashed >> 9u));
    expect_swap_chosen(setup, control(kBase, slot, 0));
    other_side(setup.model);
    CHECK(same_stash(before, setup.model.stash(0, 0)));
    CHECK(!setup.model.live(0, 1, setup.target));
    CHECK(!locate(setup.model, 0, setup.displaced).found);
    CHECK_EQ(1, setup.model.drain_victim(0));
    CHECK_EQ(1u, unsigned(setup.model.drain_counts().cancelled));

    // the freed entry then takes the stashed level
    DrainMove next = setup.model.pending_drain(0);
    CHECK(next.valid && !next.swap);
    CHECK_EQ(1, next.bank);
    other_side(setup.model);
    CHECK_EQ(setup.stashed, setup.model.key(0, 1, setup.target));
    CHECK_EQ(0, setup.model.stash_occupancy(0));
}

TEST(drain, placement_first_empty_in_bank_order) {
    DrainSetup setup;
    stash_one(setup, kDisplacedSlotInBank3);
    unsigned slot = setup.displaced >> 9;
    unsigned bank3 = EngineModel::hash(3, setup.stashed);
    CHECK_EQ(slot, unsigned(setup.model.key(0, 3, bank3) >> 9));
    CHECK(slot != unsigned(setup.model.key(0, 2, EngineModel::hash(2, setup.stashed)) >> 9));
    CHECK(slot != unsigned(setup.key >> 9));

    // empty banks 1 and 3 at once by clearing their slot
    expect_swap_chosen(setup, control(kBase, slot, 0));
    other_side(setup.model);
    CHECK(!setup.model.live(0, 1, setup.target));
    CHECK(!setup.model.live(0, 3, bank3));
    DrainMove move = setup.model.pending_drain(0);
    CHECK(move.valid && !move.swap);
    CHECK_EQ(1, move.bank);
    CHECK_EQ(1, setup.model.drain_victim(0));

    other_side(setup.model);
    Where where = locate(setup.model, 0, setup.stashed);
    CHECK(where.found && !where.in_stash && where.bank == 1 && where.copies == 1);
    CHECK(!setup.model.live(0, 3, bank3));
}

TEST(drain, placement_into_freed_entry) {
    DrainSetup setup;
    prepare_placement(setup);
    uint32_t stashed_qty = setup.model.stash(0, 0).qty;
    other_side(setup.model);
    CHECK_EQ(1u, unsigned(setup.model.drain_counts().cancelled));
    CHECK(locate(setup.model, 0, setup.stashed).in_stash);
    expect_placement_chosen(setup);

    // message k + 2 makes the move first
    other_side(setup.model);
    Where where = locate(setup.model, 0, setup.stashed);
    CHECK(where.found && !where.in_stash && where.bank == 1 && where.index == setup.target);
    CHECK_EQ(1, where.copies);
    CHECK_EQ(stashed_qty, where.qty);
    CHECK_EQ(0, setup.model.stash_occupancy(0));
    CHECK_EQ(1u, unsigned(setup.model.drain_counts().placements));
}

TEST(drain, placement_takes_updated_quantity) {
    DrainSetup setup;
    prepare_placement(setup);
    put(setup.model, 0, setup.stashed, 31337);
    expect_placement_chosen(setup);
    other_side(setup.model);
    Where where = locate(setup.model, 0, setup.stashed);
    CHECK(where.found && !where.in_stash && where.bank == 1);
    CHECK_EQ(31337u, where.qty);
}

TEST(drain, placement_cancel_when_target_written) {
    DrainSetup setup;
    prepare_placement(setup);
    StashEntry before = setup.model.stash(0, 0);

    // add the displaced level again, which lands on the target
    CHECK(setup.model.live(0, 0, EngineModel::hash(0, setup.displaced)));
    put(setup.model, 0, setup.displaced, 5);
    expect_placement_chosen(setup);
    other_side(setup.model);
    CHECK(same_stash(before, setup.model.stash(0, 0)));
    Where where = locate(setup.model, 0, setup.displaced);
    CHECK(where.found && where.bank == 1 && where.index == setup.target && where.qty == 5);
    CHECK_EQ(1, where.copies);
    CHECK_EQ(2u, unsigned(setup.model.drain_counts().cancelled));
}

TEST(drain, placement_cancel_when_entry_freed) {
    DrainSetup setup;
    prepare_placement(setup);
    put(setup.model, 0, setup.stashed, 0);
    expect_placement_chosen(setup);
    other_side(setup.model);
    CHECK(!locate(setup.model, 0, setup.stashed).found);
    CHECK(!setup.model.live(0, 1, setup.target));
    CHECK_EQ(0, setup.model.stash_occupancy(0));
}

TEST(drain, placement_cancel_when_slot_cleared) {
    DrainSetup setup;
    prepare_placement(setup);
    unsigned slot = setup.stashed >> 9;
    setup.model.apply(control(kBase, slot, 0));
    expect_placement_chosen(setup);
    other_side(setup.model);
    CHECK(!locate(setup.model, 0, setup.stashed).found);
    CHECK(!setup.model.live(0, 1, setup.target));
    CHECK_EQ(0, setup.model.stash_occupancy(0));
    CHECK(setup.model.stale(slot));
}

TEST(drain, pointer_walks_entries_circularly) {
    EngineModel model;
    Filler filler(model, 0);

    // stash two levels in consecutive messages
    uint16_t keys[2] = {EngineModel::make_key(60, 1), EngineModel::make_key(61, 2)};
    for (int i = 0; i < 2; ++i) {
        filler.surround(keys[i]);
        uint16_t victim = model.key(0, i, EngineModel::hash(i, keys[i]));
        filler.reserve(victim);
        for (int bank = 0; bank < 4; ++bank)
            if (bank != i) filler.fill(bank, EngineModel::hash(bank, victim));
    }
    put(model, 0, keys[0], 1);
    put(model, 0, keys[1], 2);
    CHECK_EQ(2, model.stash_occupancy(0));
    CHECK_EQ(0, model.pending_drain(0).entry);
    CHECK_EQ(1, model.drain_pointer(0));

    // take entry 1, then wrap to entry 0
    other_side(model);
    CHECK(model.pending_drain(0).valid);
    CHECK_EQ(1, model.pending_drain(0).entry);
    CHECK_EQ(2, model.drain_pointer(0));
    other_side(model);
    CHECK(model.pending_drain(0).valid);
    CHECK_EQ(0, model.pending_drain(0).entry);
    CHECK_EQ(1, model.drain_pointer(0));
}

TEST(drain, full_table_keeps_every_level_once) {
    EngineModel model;
    std::mt19937 random(23);
    std::map<uint16_t, uint32_t> book;
    std::vector<uint16_t> held;
    int bad = 0;

    // hold about 1,750 levels on side 0 while inserting and deleting
    for (int step = 0; step < 150000; ++step) {
        bool add = held.size() < 1700 || (held.size() < 1800 && random() % 2);
        if (add) {
            uint16_t key = uint16_t(random());
            if (book.count(key)) continue;
            uint32_t fails = model.counters().insert_fail;
            uint32_t qty = uint32_t(random() % 1000 + 1);
            put(model, 0, key, qty);
            if (model.counters().insert_fail == fails) {
                book[key] = qty;
                held.push_back(key);
            }
        } else {
            size_t pick = random() % held.size();
            uint16_t key = held[pick];
            held[pick] = held.back();
            held.pop_back();
            book.erase(key);
            put(model, 0, key, 0);
        }

        // count every live level and look each one up
        if (step % 500 != 0) continue;
        int live = model.stash_occupancy(0);
        for (int bank = 0; bank < 4; ++bank)
            for (unsigned index = 0; index < 512; ++index) live += model.live(0, bank, index);
        bool good = live == int(book.size());
        for (const auto& level : book) {
            Where where = locate(model, 0, level.first);
            good &= where.found && where.copies == 1 && where.qty == level.second;
        }
        if (!good && bad++ < 3) std::printf("\n    level lost or doubled by step %d", step);
    }
    CHECK_EQ(0, bad);
    CHECK(model.drain_counts().swaps > 1000);
    std::printf("(%llu swaps, %llu placements, %u failures) ", (unsigned long long)model.drain_counts().swaps,
                (unsigned long long)model.drain_counts().placements, model.counters().insert_fail);
}

// bitmap and cache

TEST(bitmap, clear_summary_hides_old_ticks) {
    for (int side = 0; side < 2; ++side) {
        EngineModel model;
        unsigned slot = 12;
        model.apply(control(kBase, slot, 5000));

        // add old ticks in word 0, then clear by snapshot
        for (unsigned tick : {1u, 2u, 3u, 60u, 61u, 62u}) model.apply(level_set(slot, side, 5000 + int(tick), 100 + tick));
        CHECK(model.stale(slot));
        model.apply(control(kSnapBegin, slot));
        CHECK(model.rebuild(slot));
        CHECK_EQ(0, int(model.summary(slot, side)));

        // rebuild five levels onto the same word
        for (unsigned tick : {20u, 21u, 22u, 23u, 24u}) model.apply(level_set(slot, side, 5000 + int(tick), tick, true));
        model.apply(control(kSnapEnd, slot));
        CHECK(!model.stale(slot));
        CHECK_EQ(uint64_t(0x1f) << 20, model.bitmap_word(slot, side, 0));

        // delete the best and check that no old tick comes back
        unsigned best = side == 0 ? 24 : 20;
        model.apply(level_set(slot, side, 5000 + int(best), 0));
        EngineRecord record = model.record(slot);
        const int32_t* price = side == 0 ? record.bid_price : record.ask_price;
        const uint32_t* qty = side == 0 ? record.bid_qty : record.ask_qty;
        CHECK_EQ(4, model.cache_count(slot, side));
        for (int level = 0; level < 4; ++level) {
            unsigned tick = side == 0 ? 23 - level : 21 + level;
            CHECK_EQ(5000 + int(tick), price[level]);
            CHECK_EQ(tick, qty[level]);
        }
        CHECK_EQ(0, price[4]);
        CHECK_EQ(0u, qty[4]);
        CHECK(!model.stale(slot));
        CHECK_EQ(0u, model.counters().missing_delete);
    }
}

TEST(cache, successor_bids_and_asks) {
    for (int levels = 5; levels <= 6; ++levels) {
        for (int side = 0; side < 2; ++side) {
            EngineModel model(levels);
            unsigned slot = 77;
            std::vector<unsigned> ticks = {0, 63, 64, 130, 200, 255, 256, 300, 400, 447, 448, 511};
            std::map<unsigned, uint32_t> book;
            for (unsigned tick : ticks) {
                model.apply(level_set(slot, side, int(tick), tick + 1));
                book[tick] = tick + 1;
            }

            // delete the best until empty, checking the row each time
            for (size_t round = 0; round <= ticks.size(); ++round) {
                EngineRecord record = model.record(slot);
                std::vector<unsigned> order;
                for (auto& level : book) order.push_back(level.first);
                if (side == 0) std::reverse(order.begin(), order.end());
                const int32_t* price = side == 0 ? record.bid_price : record.ask_price;
                const uint32_t* qty = side == 0 ? record.bid_qty : record.ask_qty;
                for (int level = 0; level < levels; ++level) {
                    bool present = size_t(level) < order.size();
                    CHECK_EQ(present ? int(order[level]) : 0, price[level]);
                    CHECK_EQ(present ? order[level] + 1 : 0u, qty[level]);
                }
                uint8_t empty = side == 0 ? kFlagBidEmpty : kFlagAskEmpty;
                CHECK_EQ(book.empty(), (record.flags & empty) != 0);
                if (book.empty()) break;
                model.apply(level_set(slot, side, int(order[0]), 0));
                book.erase(order[0]);
            }
        }
    }
}

TEST(cache, delete_inside_row_and_update) {
    for (int levels = 5; levels <= 6; ++levels) {
        EngineModel model(levels);
        unsigned slot = 3;
        for (unsigned tick = 100; tick < 110; ++tick) model.apply(level_set(slot, 0, int(tick), tick));

        // drop the third level so the next best moves up
        model.apply(level_set(slot, 0, 107, 0));
        EngineRecord record = model.record(slot);
        int32_t expected[6] = {109, 108, 106, 105, 104, 103};
        for (int level = 0; level < levels; ++level) CHECK_EQ(expected[level], record.bid_price[level]);

        // update a cached and an uncached level
        model.apply(level_set(slot, 0, 105, 999));
        model.apply(level_set(slot, 0, 101, 888));
        record = model.record(slot);
        CHECK_EQ(999u, record.bid_qty[3]);
        model.apply(level_set(slot, 0, 109, 0));
        model.apply(level_set(slot, 0, 108, 0));
        model.apply(level_set(slot, 0, 106, 0));
        model.apply(level_set(slot, 0, 104, 0));
        record = model.record(slot);
        CHECK_EQ(105, record.bid_price[0]);
        CHECK_EQ(101, record.bid_price[3]);
        CHECK_EQ(888u, record.bid_qty[3]);
        CHECK_EQ(100, record.bid_price[4]);

        // insert a worse level, which stays out of a full row and fills a short one
        model.apply(level_set(slot, 0, 50, 1));
        CHECK_EQ(100, model.record(slot).bid_price[4]);
        CHECK_EQ(levels, model.cache_count(slot, 0));
        if (levels == 6) CHECK_EQ(50, model.record(slot).bid_price[5]);
    }
}

// flags

TEST(flags, reset_state) {
    EngineModel model;
    for (unsigned slot = 0; slot < 128; ++slot) {
        EngineRecord record = model.record(slot);
        CHECK_EQ(7, int(record.flags));
        CHECK_EQ(0u, unsigned(record.instr));
        CHECK_EQ(uint64_t(0), record.seq);
        CHECK(!model.rebuild(slot));
    }
}

TEST(flags, snapshot_rebuild) {
    EngineModel model;
    unsigned slot = 5;
    model.apply(control(kMap, slot, 0, 0x1000 | 321));
    model.apply(control(kBase, slot, -200));
    CHECK(model.stale(slot));

    // send a snapshot level with no rebuild running
    model.apply(level_set(slot, 0, -150, 10, true, 40, 400));
    CHECK_EQ(0, model.cache_count(slot, 0));
    CHECK_EQ(uint64_t(40), model.record(slot).seq);
    CHECK_EQ(400u, model.record(slot).time);

    // apply an incremental level to the stale book
    model.apply(level_set(slot, 1, -100, 11, false, 41, 401));
    CHECK_EQ(1, model.cache_count(slot, 1));

    // rebuild the slot
    model.apply(control(kSnapBegin, slot, 0, 0, 42, 402));
    CHECK(model.rebuild(slot));
    CHECK_EQ(0, model.cache_count(slot, 1));
    model.apply(level_set(slot, 0, -150, 10, true, 43, 403));
    model.apply(level_set(slot, 1, -140, 12, true, 44, 404));
    model.apply(control(kSnapEnd, slot, 0, 0, 45, 405));
    CHECK(!model.stale(slot));
    CHECK(!model.rebuild(slot));
    EngineRecord record = model.record(slot);
    CHECK_EQ(0, int(record.flags));
    CHECK_EQ(0x1000u | 321u, unsigned(record.instr));
    CHECK_EQ(-150, record.bid_price[0]);
    CHECK_EQ(-140, record.ask_price[0]);
    CHECK_EQ(uint64_t(45), record.seq);
    CHECK_EQ(405u, record.time);

    // send a snapshot begin to a good slot
    EngineChange change = model.apply(control(kSnapBegin, slot, 0, 0, 46, 406));
    CHECK(!change.valid);
    CHECK(!model.rebuild(slot));
    CHECK_EQ(-150, model.record(slot).bid_price[0]);
    CHECK_EQ(uint64_t(46), model.record(slot).seq);
}

TEST(flags, host_write_during_rebuild_stays_stale) {
    for (unsigned type : {unsigned(kBase), unsigned(kMap)}) {
        EngineModel model;
        unsigned slot = 8;
        model.apply(control(kSnapBegin, slot, 0, 0, 1));
        model.apply(level_set(slot, 0, 10, 5, true, 2));
        model.apply(control(type, slot, 0, type == kMap ? 0x1000 | 9 : 0));
        CHECK(model.stale(slot));
        CHECK(!model.rebuild(slot));
        model.apply(level_set(slot, 0, 11, 5, true, 3));
        CHECK_EQ(0, model.cache_count(slot, 0));
        model.apply(control(kSnapEnd, slot, 0, 0, 4));
        CHECK(model.stale(slot));
        CHECK_EQ(1, model.record(slot).flags & kFlagStale);

        // repair it with a whole snapshot
        model.apply(control(kSnapBegin, slot, 0, 0, 5));
        model.apply(level_set(slot, 0, 11, 5, true, 6));
        model.apply(control(kSnapEnd, slot, 0, 0, 7));
        CHECK(!model.stale(slot));
        CHECK_EQ(1, model.cache_count(slot, 0));
    }
}

TEST(flags, gap_during_rebuild_stays_stale) {
    EngineModel model;
    unsigned slot = 2;
    model.apply(control(kSnapBegin, slot, 0, 0, 1));
    model.apply(level_set(slot, 1, 10, 5, true, 2));
    EngineChange change = model.apply(control(kGap, 0));
    CHECK(change.valid && change.all);
    CHECK(!model.rebuild(slot));
    model.apply(level_set(slot, 1, 12, 5, true, 3));
    model.apply(control(kSnapEnd, slot, 0, 0, 4));
    CHECK(model.stale(slot));
    CHECK_EQ(uint64_t(4), model.record(slot).seq);
    CHECK_EQ(1, model.cache_count(slot, 1));

    // send a gap before a whole snapshot
    model.apply(control(kGap, 0));
    model.apply(control(kSnapBegin, slot, 0, 0, 5));
    model.apply(level_set(slot, 1, 12, 5, true, 6));
    model.apply(control(kSnapEnd, slot, 0, 0, 7));
    CHECK(!model.stale(slot));
    CHECK(model.stale(slot + 1));
}

TEST(flags, errors_mark_stale) {
    EngineModel model;
    unsigned slot = 6;
    model.apply(control(kBase, slot, 1000));

    // make each error during a rebuild
    struct Bad {
        int32_t price;
        uint32_t qty;
    };
    for (Bad bad : {Bad{999, 5}, Bad{1512, 5}, Bad{1100, 0}}) {
        model.apply(control(kSnapBegin, slot));
        model.apply(level_set(slot, 0, 1001, 5, true));
        model.apply(level_set(slot, 0, bad.price, bad.qty, true));
        CHECK(!model.rebuild(slot));
        model.apply(control(kSnapEnd, slot));
        CHECK(model.stale(slot));
    }
    CHECK_EQ(2u, model.counters().out_of_window);
    CHECK_EQ(1u, model.counters().missing_delete);
    CHECK_EQ(1u, unsigned(model.record(slot).bid_qty[0] != 0));

    // add levels at both window edges
    model.apply(level_set(slot, 1, 1000, 1));
    model.apply(level_set(slot, 1, 1511, 1));
    CHECK_EQ(2u, model.counters().out_of_window);
    CHECK_EQ(15u, model.counters().messages);
}

TEST(flags, far_price_is_out_of_window) {
    EngineModel model;
    model.apply(control(kBase, 1, 2147483600));
    model.apply(level_set(1, 0, -2147483600, 5));
    CHECK_EQ(1u, model.counters().out_of_window);
    model.apply(level_set(1, 0, 2147483647, 5));
    CHECK_EQ(2147483647, model.record(1).bid_price[0]);
}

TEST(flags, changed_pulses) {
    for (int levels = 5; levels <= 6; ++levels) {
        EngineModel model(levels);
        unsigned slot = 9;
        model.apply(control(kBase, slot, 0));
        for (int tick = 0; tick <= levels; ++tick) model.apply(level_set(slot, 0, tick, 1));

        // change an uncached level, then rewrite a cached quantity
        CHECK(!model.apply(level_set(slot, 0, 0, 7)).valid);
        CHECK(!model.apply(level_set(slot, 0, 5, 1)).valid);
        EngineChange change = model.apply(level_set(slot, 0, 5, 2));
        CHECK(change.valid && !change.all);
        CHECK_EQ(slot, change.slot);
        CHECK(model.apply(control(kMap, slot, 0, 0x1000 | 4)).valid);
        EngineChange reset = model.reset();
        CHECK(reset.valid && reset.all);
    }
}

// book against a plain reference

namespace {

struct ReferenceSlot {
    int32_t base = 0;
    uint16_t instr = 0;
    bool stale = true;
    bool rebuild = false;
    uint64_t seq = 0;
    uint32_t time = 0;
    std::map<unsigned, uint32_t> book[2];
};

void reference_apply(ReferenceSlot* slots, const EngineMessage& message, bool* failed_insert) {
    if (message.type == kGap) {
        for (int slot = 0; slot < 128; ++slot) slots[slot].stale = true, slots[slot].rebuild = false;
        return;
    }
    ReferenceSlot& slot = slots[message.slot];
    auto clear = [&]() { slot.book[0].clear(), slot.book[1].clear(); };
    auto error = [&]() { slot.stale = true, slot.rebuild = false; };
    switch (message.type) {
    case kLevelSet: {
        slot.seq = message.seq;
        slot.time = message.time;
        if (message.snapshot && !slot.rebuild) return;
        int64_t offset = int64_t(message.price) - slot.base;
        if (offset < 0 || offset > 511) return error();
        auto& book = slot.book[message.side];
        if (message.qty == 0) {
            if (!book.erase(unsigned(offset))) error();
        } else if (book.count(unsigned(offset)) || !*failed_insert) {
            book[unsigned(offset)] = message.qty;
        } else {
            error();
        }
        return;
    }
    case kSnapBegin:
        slot.seq = message.seq;
        slot.time = message.time;
        if (slot.stale) clear(), slot.rebuild = true;
        return;
    case kSnapEnd:
        slot.seq = message.seq;
        slot.time = message.time;
        if (slot.rebuild) slot.stale = false;
        slot.rebuild = false;
        return;
    case kBase:
        slot.base = message.price;
        clear();
        error();
        return;
    case kMap:
        slot.instr = message.instr;
        clear();
        error();
        return;
    }
}

}  // namespace

TEST(engine, random_mix_against_reference) {
    for (int levels = 5; levels <= 6; ++levels) {
        EngineModel model(levels);
        ReferenceSlot slots[128];
        std::mt19937 random(unsigned(levels * 1000 + 7));
        int mismatches = 0;
        uint64_t seq = 0;

        for (int step = 0; step < 60000; ++step) {
            EngineMessage message;
            unsigned slot = random() % 24;
            unsigned pick = random() % 1000;
            int32_t base = slots[slot].base;
            if (pick < 880) {
                int32_t price = base - 6 + int32_t(random() % 82) * 6;
                uint32_t qty = random() % 3 ? random() % 50 + 1 : 0;
                message = level_set(slot, random() % 2, price, qty, random() % 8 == 0, ++seq, uint32_t(step));
            } else if (pick < 930) {
                message = control(kSnapBegin, slot, 0, 0, ++seq, uint32_t(step));
            } else if (pick < 980) {
                message = control(kSnapEnd, slot, 0, 0, ++seq, uint32_t(step));
            } else if (pick < 990) {
                message = control(kBase, slot, int32_t(random() % 2000) - 1000);
            } else if (pick < 998) {
                message = control(kMap, slot, 0, uint16_t(random() % 8192));
            } else {
                message = control(kGap, 0);
            }

            uint32_t fails = model.counters().insert_fail;
            model.apply(message);
            bool failed = model.counters().insert_fail != fails;
            reference_apply(slots, message, &failed);

            // compare the touched slot's record with the reference
            const ReferenceSlot& expected = slots[slot];
            EngineRecord record = model.record(slot);
            bool good = record.seq == expected.seq && record.time == expected.time && record.instr == expected.instr;
            good &= ((record.flags & kFlagStale) != 0) == expected.stale && model.rebuild(slot) == expected.rebuild;
            for (int side = 0; side < 2; ++side) {
                std::vector<std::pair<unsigned, uint32_t>> order(expected.book[side].begin(), expected.book[side].end());
                if (side == 0) std::reverse(order.begin(), order.end());
                const int32_t* price = side == 0 ? record.bid_price : record.ask_price;
                const uint32_t* qty = side == 0 ? record.bid_qty : record.ask_qty;
                for (int level = 0; level < levels; ++level) {
                    bool present = size_t(level) < order.size();
                    good &= price[level] == (present ? int32_t(uint32_t(expected.base) + order[level].first) : 0);
                    good &= qty[level] == (present ? order[level].second : 0u);
                }
                uint8_t empty = side == 0 ? kFlagBidEmpty : kFlagAskEmpty;
                good &= ((record.flags & empty) != 0) == order.empty();

                // check that every level of the side is held once
                for (auto& level : expected.book[side]) {
                    Where where = locate(model, side, EngineModel::make_key(slot, level.first));
                    good &= where.found && where.copies == 1 && where.qty == level.second;
                }
            }
            if (!good && mismatches++ < 3) std::printf("\n    mismatch at step %d slot %u", step, slot);
        }
        CHECK_EQ(0, mismatches);
    }
}
