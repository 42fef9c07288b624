// Drain at the rated load and insert failures above it

// 70% of a side's table, the drain's former rating, kept as a second load while the rating is above it
constexpr int kSeventyLoad = (kTableEntries * 7 + 5) / 10;

// Read the RTL's stale flag of a slot.
inline bool probe_stale(Vbook_engine* m, unsigned slot) {
    return m->rootp->book_engine__DOT__stale[(slot & 127) / 32] >> (slot % 32) & 1;
}

// Return the bank in which the RTL holds a key live, or -1.
int live_bank(Vbook_engine* m, int side, uint16_t key) {
    for (int bank = 0; bank < kBanks; ++bank) {
        uint64_t raw = probe_entry(m, side, bank, int(EngineModel::hash(bank, key)));
        unsigned slot = unsigned(raw >> 41) & 127;
        bool live = (raw >> 53 & 1) && unsigned(raw >> 48 & 31) == probe_epoch(m, int(slot));
        if (live && uint16_t(raw >> 32) == key) return bank;
    }
    return -1;
}

// Counts the drain's moves of one side from the RTL's stash and banks. The
// move chosen during one message is written in cycles 0 and 1 of the next,
// and that message writes nothing before cycle 6, so the state seen at the
// take and three cycles later differs by the move alone. A stashed key that
// became live in a bank was placed when its target was empty and swapped
// when the target was live.
class DrainWatch {
public:
    explicit DrainWatch(int side) : side_(side) {}

    uint64_t placements = 0;
    uint64_t swaps = 0;

    // note the stash and the candidates of each entry
    void before(Vbook_engine* m) {
        for (int entry = 0; entry < kStashEntries; ++entry) {
            valid_[entry] = probe_stash(m, side_, entry, &key_[entry], nullptr);
            for (int bank = 0; bank < kBanks && valid_[entry]; ++bank) {
                uint64_t raw = probe_entry(m, side_, bank, int(EngineModel::hash(bank, key_[entry])));
                unsigned slot = unsigned(raw >> 41) & 127;
                target_live_[entry][bank] = (raw >> 53 & 1) && unsigned(raw >> 48 & 31) == probe_epoch(m, int(slot));
            }
        }
    }

    // count the move made since
    void after(Vbook_engine* m) {
        for (int entry = 0; entry < kStashEntries; ++entry) {
            if (!valid_[entry]) continue;
            int bank = live_bank(m, side_, key_[entry]);
            if (bank < 0) continue;
            if (target_live_[entry][bank]) swaps++;
            else placements++;
        }
    }

private:
    int side_;
    bool valid_[kStashEntries] = {};
    uint16_t key_[kStashEntries] = {};
    bool target_live_[kStashEntries][kBanks] = {};
};

// Send a message and watch the drain move at its start. The engine is busy
// for the three cycles, so the next offer still comes before it is free.
void send_watched(Bench& bench, DrainWatch& watch, const EngineMessage& message) {
    bench.send(message);
    watch.before(bench.dut());
    bench.idle(3);
    watch.after(bench.dut());
}

// Hold one side at a load with inserts, deletes and quantity updates, and the
// other side thin. Every take compares the tables, the stash and the counters
// with the model, so the drain's moves are the model's.
void drain_load(Bench& bench, int load, const char* name) {
    const int side = 0;
    bench.set_reads(0.05, true);
    DrainWatch watch(side);

    // fill one side
    int attempts = 0;
    while (bench.shadow().count[side] < load && !bench.stopped() && attempts++ < 4 * kTableEntries) {
        unsigned slot = unsigned(bench.rng()() % kSlots);
        int tick = free_tick(bench, slot, side);
        if (tick >= 0) send_watched(bench, watch, bench.level(slot, side, tick, bench.random_qty()));
        if (attempts % 8 == 0) {
            unsigned other = unsigned(bench.rng()() % kSlots);
            int thin = free_tick(bench, other, side ^ 1);
            if (thin >= 0 && bench.shadow().count[side ^ 1] < 128)
                send_watched(bench, watch, bench.level(other, side ^ 1, thin, bench.random_qty()));
        }
    }
    bench.require(bench.shadow().count[side] >= load, "setup", "side %d holds %d levels, wanted %d", side,
                  bench.shadow().count[side], load);
    EngineCounters filled = bench.model().counters();
    bench.progress("filled one side to the load");
    std::printf("  %s: %d levels on side %d, %u displacements, stash peak %u, %u insert failures, "
                "%llu placements and %llu swaps while filling\n",
                name, bench.shadow().count[side], side, filled.displacements, filled.stash_peak, filled.insert_fail,
                (unsigned long long)watch.placements, (unsigned long long)watch.swaps);

    // churn at the load
    uint64_t messages = bench.full() ? 400000 : 12000;
    for (uint64_t n = 0; n < messages && !bench.stopped(); ++n) {
        double roll = std::uniform_real_distribution<double>(0.0, 1.0)(bench.rng());
        int held = bench.shadow().count[side];
        int slot = busy_slot(bench, side);
        if (slot < 0) break;
        if (roll < 0.25) {
            int tick = held_tick(bench, unsigned(slot), side);
            send_watched(bench, watch, bench.level(unsigned(slot), side, tick, bench.random_qty()));
        } else if (held >= load) {
            int tick = held_tick(bench, unsigned(slot), side);
            send_watched(bench, watch, bench.level(unsigned(slot), side, tick, 0));
        } else {
            unsigned target = unsigned(bench.rng()() % kSlots);
            int tick = free_tick(bench, target, side);
            if (tick >= 0) send_watched(bench, watch, bench.level(target, side, tick, bench.random_qty()));
        }
    }

    const EngineCounters& counters = bench.model().counters();
    const lob::DrainCounts& model_moves = bench.model().drain_counts();
    std::printf("  %s: %llu messages at %d levels, %u displacements, stash peak %u, %u insert "
                "failures, %llu placements, %llu swaps (model %llu, %llu, %llu cancelled)\n",
                name, (unsigned long long)bench.messages(), load, counters.displacements, counters.stash_peak,
                counters.insert_fail, (unsigned long long)watch.placements, (unsigned long long)watch.swaps,
                (unsigned long long)model_moves.placements, (unsigned long long)model_moves.swaps,
                (unsigned long long)model_moves.cancelled);
    bench.require(counters.displacements > 0, "setup", "no displacement at %d levels", load);
    bench.require(watch.placements > 0, "drain", "no stash entry was placed into an empty candidate");
    bench.require(watch.swaps > 0, "drain", "no stash entry was swapped into a live candidate");
    bench.require(watch.placements == model_moves.placements && watch.swaps == model_moves.swaps, "drain",
                  "the RTL made %llu placements and %llu swaps, the model %llu and %llu",
                  (unsigned long long)watch.placements, (unsigned long long)watch.swaps,
                  (unsigned long long)model_moves.placements, (unsigned long long)model_moves.swaps);
    bench.require(counters.insert_fail == 0, "rated load", "%u inserts failed at %d levels per side",
                  counters.insert_fail, load);
}

void case_drain_rated_load(Bench& bench) { drain_load(bench, kRatedLoad, "drain_rated_load"); }

void case_drain_load_70(Bench& bench) { drain_load(bench, kSeventyLoad, "drain_load_70"); }

// A slot whose insert fails is stale until a whole snapshot rebuilds it. Every
// slot is made good first, so that the failure alone sets the flag. One round
// fills a side until an insert fails and rebuilds the slot after bringing the
// side down to the clean load. The full form runs eight rounds.
void insert_fail_round(Bench& bench, int round) {
    const int side = 1;
    const uint32_t counted = bench.dut()->stat_insert_fail;

    // fill one side until an insert fails
    const int limit = kTableEntries * 97 / 100;
    int failed_slot = -1;
    unsigned failed_tick = 0;
    uint32_t failed_qty = 0;
    while (failed_slot < 0 && bench.shadow().count[side] < limit && !bench.stopped()) {
        unsigned slot = unsigned(bench.rng()() % kSlots);
        int tick = free_tick(bench, slot, side);
        if (tick < 0) continue;
        uint32_t before = bench.model().counters().insert_fail;
        uint32_t qty = bench.random_qty();
        bench.send(bench.level(slot, side, tick, qty));
        if (bench.model().counters().insert_fail == before) continue;
        failed_slot = int(slot);
        failed_tick = unsigned(tick);
        failed_qty = qty;
    }
    bench.require(failed_slot >= 0, "setup", "no insert failed up to %d levels on side %d", bench.shadow().count[side],
                  side);
    if (failed_slot < 0 || bench.stopped()) return;
    const unsigned failed = unsigned(failed_slot);
    std::printf("  insert_fail_stale: round %d, insert of slot %u tick %u failed at %d levels on side %d, stash peak "
                "%u\n", round, failed, failed_tick, bench.shadow().count[side], side,
                bench.model().counters().stash_peak);

    // expect the failure counted and the slot stale, alone
    bench.idle(kMessageCycles + 2);
    bench.require(bench.dut()->stat_insert_fail == counted + 1, "stat_insert_fail",
                  "reads %u after a failed insert, %u before it", bench.dut()->stat_insert_fail, counted);
    bench.require(probe_stale(bench.dut(), failed), "stale", "slot %u not stale after its insert failed", failed);
    unsigned stale = 0;
    for (unsigned slot = 0; slot < kSlots; ++slot) stale += probe_stale(bench.dut(), slot);
    bench.require(stale == 1, "stale", "%u slots stale after one failed insert", stale);
    bench.queue_read(failed);

    // keep it stale through updates, a delete and a lone snapshot end
    auto expect_stale = [&](const char* after) {
        bench.idle(kMessageCycles + 2);
        bench.require(probe_stale(bench.dut(), failed), "stale", "slot %u not stale after %s", failed, after);
        bench.queue_read(failed);
    };
    int tick = held_tick(bench, failed, side);
    if (tick >= 0) {
        bench.send(bench.level(failed, side, tick, bench.random_qty()));
        expect_stale("a quantity update");
        bench.send(bench.level(failed, side, tick, 0));
        expect_stale("a delete");
    }
    bench.send(bench.snap_end(failed));
    expect_stale("a snapshot end without a begin");

    // bring the side down to the clean load, away from the stale slot
    while (bench.shadow().count[side] > kRatedLoad && !bench.stopped()) {
        int slot = busy_slot(bench, side);
        if (slot < 0 || unsigned(slot) == failed) continue;
        bench.send(bench.level(unsigned(slot), side, held_tick(bench, unsigned(slot), side), 0));
    }
    expect_stale("the side came down to the clean load");

    // rebuild the slot from the publisher's book, with the failed level
    std::map<unsigned, uint32_t> book[kSides] = {bench.shadow().book[failed][0], bench.shadow().book[failed][1]};
    book[side][failed_tick] = failed_qty;
    uint32_t failures = bench.dut()->stat_insert_fail;
    bench.send(bench.snap_begin(failed));
    expect_stale("the snapshot begin");
    for (int rebuilt = 0; rebuilt < kSides; ++rebuilt) {
        for (const auto& level : book[rebuilt]) {
            bench.send(bench.level(failed, rebuilt, level.first, level.second, true));
            expect_stale("a snapshot level");
        }
    }
    bench.send(bench.snap_end(failed));
    bench.idle(kMessageCycles + 2);
    bench.require(!probe_stale(bench.dut(), failed), "stale", "slot %u still stale after its rebuild", failed);
    bench.require(bench.shadow().has(failed, side, failed_tick), "rebuild", "level %u of slot %u not in the book",
                  failed_tick, failed);
    bench.require(bench.dut()->stat_insert_fail == failures, "stat_insert_fail", "rose from %u to %u in the rebuild",
                  failures, bench.dut()->stat_insert_fail);
    bench.queue_read(failed);
    std::printf("  insert_fail_stale: round %d, slot %u rebuilt with %zu + %zu levels, stat_insert_fail %u\n", round,
                failed, book[0].size(), book[1].size(), bench.dut()->stat_insert_fail);
}

void case_insert_fail_stale(Bench& bench) {
    bench.set_reads(0.05, true);
    for (unsigned slot = 0; slot < kSlots; ++slot) {
        bench.send(bench.snap_begin(slot));
        bench.send(bench.snap_end(slot));
    }
    bench.idle(kMessageCycles + 2);
    unsigned stale = 0;
    for (unsigned slot = 0; slot < kSlots; ++slot) stale += probe_stale(bench.dut(), slot);
    bench.require(stale == 0, "stale", "%u slots stale after every slot was rebuilt", stale);

    int rounds = bench.full() ? 8 : 1;
    for (int round = 0; round < rounds && !bench.stopped(); ++round) insert_fail_round(bench, round);
}
