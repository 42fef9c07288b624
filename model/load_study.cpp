// Level table load study
#include <cinttypes>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <random>
#include <string>
#include <vector>

#include "engine_model.h"

using lob::EngineMessage;
using lob::EngineModel;

namespace {

struct Options {
    double load = 0.8;
    uint64_t operations = 100000000;
    unsigned seed = 1;
    int sides = 1;
    bool window = false;
    unsigned band = 0;
    int drain_steps = 1;
};

struct Level {
    unsigned slot;
    unsigned tick;
};

// live levels of one side, with removal by swap
struct Book {
    std::vector<Level> levels;
    std::vector<int> position;

    Book() : position(EngineModel::kSlots * EngineModel::kTicks, -1) {}

    bool has(unsigned slot, unsigned tick) const { return position[slot * 512 + tick] >= 0; }

    void add(unsigned slot, unsigned tick) {
        position[slot * 512 + tick] = int(levels.size());
        levels.push_back({slot, tick});
    }

    void remove(size_t index) {
        Level gone = levels[index];
        levels[index] = levels.back();
        position[levels[index].slot * 512 + levels[index].tick] = int(index);
        levels.pop_back();
        position[gone.slot * 512 + gone.tick] = -1;
    }
};

struct Stats {
    uint64_t operations = 0;
    uint64_t inserts = 0;
    uint64_t failures = 0;
    uint64_t fill_failures = 0;
    uint64_t displacements = 0;
    uint64_t histogram[EngineModel::kStashEntries + 1] = {};
    uint64_t samples = 0;
    uint64_t placements = 0;
    uint64_t swaps = 0;
    uint64_t cancelled = 0;
    uint64_t stays = 0;
    uint64_t stay_total = 0;
    uint64_t stay_max = 0;
    uint64_t window_failures = 0;
};

Options parse(int argc, char** argv) {
    Options options;
    for (int i = 1; i < argc; ++i) {
        std::string name = argv[i];
        auto value = [&]() -> const char* {
            if (i + 1 >= argc) {
                std::fprintf(stderr, "load_study: %s needs a value\n", name.c_str());
                std::exit(2);
            }
            return argv[++i];
        };
        if (name == "--load") {
            options.load = std::atof(value()) / 100.0;
        } else if (name == "--operations") {
            options.operations = std::strtoull(value(), nullptr, 10);
        } else if (name == "--seed") {
            options.seed = unsigned(std::strtoul(value(), nullptr, 10));
        } else if (name == "--sides") {
            options.sides = std::atoi(value());
        } else if (name == "--window") {
            options.window = true;
        } else if (name == "--band") {
            options.band = unsigned(std::atoi(value()));
        } else if (name == "--drain-steps") {
            options.drain_steps = std::atoi(value());
        } else {
            std::fprintf(stderr, "usage: load_study --load PERCENT [--operations N] [--seed S] [--sides 1|2] [--window] [--band TICKS] [--drain-steps 1|2]\n");
            std::exit(2);
        }
    }
    bool band_fits = options.band == 0 || (options.band >= 32 && options.band <= 512);
    if (options.load <= 0 || options.load > 1 || options.operations == 0 || options.sides < 1 || options.sides > 2 ||
        !band_fits || options.drain_steps < 1 || options.drain_steps > 2) {
        std::fprintf(stderr, "load_study: bad option value\n");
        std::exit(2);
    }
    return options;
}

}  // namespace

int main(int argc, char** argv) {
    Options options = parse(argc, argv);
    EngineModel model;
    model.set_drain_steps(options.drain_steps);
    Book books[2];
    Stats stats;
    std::mt19937_64 random(options.seed);
    size_t target = size_t(options.load * EngineModel::kBanks * EngineModel::kIndexes + 0.5);

    // stash entry ages, for time spent in the stash
    uint64_t entered[2][EngineModel::kStashEntries] = {};
    lob::StashEntry previous[2][EngineModel::kStashEntries] = {};
    bool refill_window = false;

    auto apply = [&](int side, unsigned slot, unsigned tick, uint32_t qty) {
        EngineMessage message;
        message.type = lob::kLevelSet;
        message.slot = slot;
        message.side = unsigned(side);
        message.price = int32_t(tick);
        message.qty = qty;
        uint32_t fails = model.counters().insert_fail;
        model.apply(message);
        return model.counters().insert_fail == fails;
    };

    // fill the whole window of slot 0 on side 0
    if (options.window) {
        for (unsigned tick = 0; tick < 512; ++tick) {
            if (apply(0, 0, tick, 1)) {
                books[0].add(0, tick);
            } else {
                stats.window_failures++;
            }
        }
        std::fprintf(stderr, "window: %zu of 512 ticks placed, stash %d\n", books[0].levels.size(), model.stash_occupancy(0));
    }

    // A banded book keeps each instrument's levels within a fixed run of ticks.
    std::vector<unsigned> band_start(EngineModel::kSlots, 0);
    for (unsigned& start : band_start) start = options.band ? unsigned(random() % (EngineModel::kTicks - options.band + 1)) : 0;

    // pick a free tick of a random instrument
    auto pick_new = [&](int side, unsigned* slot, unsigned* tick) {
        for (;;) {
            *slot = options.window && side == 0 && refill_window ? 0 : unsigned(random() % EngineModel::kSlots);
            if (options.band && !(options.window && side == 0 && *slot == 0)) {
                *tick = band_start[*slot] + unsigned(random() % options.band);
            } else {
                *tick = unsigned(random() % EngineModel::kTicks);
            }
            if (options.window && side == 0 && *slot == 0 && !refill_window) continue;
            if (!books[side].has(*slot, *tick)) return;
        }
    };

    // fill to the target load
    for (int side = 0; side < options.sides; ++side) {
        uint64_t attempts = 0;
        while (books[side].levels.size() < target && attempts < 20 * target) {
            unsigned slot, tick;
            pick_new(side, &slot, &tick);
            attempts++;
            if (apply(side, slot, tick, 1)) {
                books[side].add(slot, tick);
            } else {
                stats.fill_failures++;
            }
        }
        if (books[side].levels.size() < target) {
            std::printf("load=%.1f fill_failed levels=%zu\n", options.load * 100, books[side].levels.size());
            return 1;
        }
    }
    uint32_t start_displacements = model.counters().displacements;
    const lob::DrainCounts start_moves = model.drain_counts();
    for (int side = 0; side < 2; ++side)
        for (int entry = 0; entry < EngineModel::kStashEntries; ++entry) previous[side][entry] = model.stash(side, entry);

    // churn by deleting at the target and inserting below it
    uint64_t report = options.operations / 10;
    uint64_t displacements = 0;
    uint32_t last_displacements = start_displacements;
    for (uint64_t operation = 0; operation < options.operations; ++operation) {
        int side = options.sides == 1 ? 0 : int(random() & 1);
        Book& book = books[side];
        if (book.levels.size() >= target) {
            size_t index = size_t(random() % book.levels.size());
            Level level = book.levels[index];
            apply(side, level.slot, level.tick, 0);
            book.remove(index);
            if (options.window && side == 0 && level.slot == 0) refill_window = true;
        } else {
            unsigned slot, tick;
            pick_new(side, &slot, &tick);
            stats.inserts++;
            if (apply(side, slot, tick, 1 + unsigned(operation & 0xffff))) {
                book.add(slot, tick);
                if (slot == 0 && side == 0) refill_window = false;
            } else {
                stats.failures++;
                if (options.window && side == 0 && slot == 0) stats.window_failures++;
            }
        }
        stats.operations++;

        // sample the stash and drain of every active side
        uint32_t now_displacements = model.counters().displacements;
        displacements += uint32_t(now_displacements - last_displacements);
        last_displacements = now_displacements;
        for (int active = 0; active < options.sides; ++active) {
            int occupancy = model.stash_occupancy(active);
            stats.histogram[occupancy]++;
            stats.samples++;
            for (int entry = 0; entry < EngineModel::kStashEntries; ++entry) {
                lob::StashEntry now = model.stash(active, entry);
                lob::StashEntry& was = previous[active][entry];
                bool left = was.valid && (!now.valid || now.key != was.key);
                bool came = now.valid && (!was.valid || now.key != was.key);
                if (left) {
                    uint64_t stay = operation - entered[active][entry];
                    stats.stays++;
                    stats.stay_total += stay;
                    if (stay > stats.stay_max) stats.stay_max = stay;
                }
                if (came) entered[active][entry] = operation;
                was = now;
            }
        }
        if (report && (operation + 1) % report == 0)
            std::fprintf(stderr, "load %.1f%%: %" PRIu64 " of %" PRIu64 " operations, %" PRIu64 " failures\n",
                         options.load * 100, operation + 1, options.operations, stats.failures);
    }
    stats.displacements = displacements;
    stats.placements = model.drain_counts().placements - start_moves.placements;
    stats.swaps = model.drain_counts().swaps - start_moves.swaps;
    stats.cancelled = model.drain_counts().cancelled - start_moves.cancelled;

    // check that the model holds exactly the levels of the book
    bool held = true;
    for (int side = 0; side < options.sides; ++side) {
        size_t live = size_t(model.stash_occupancy(side));
        for (int bank = 0; bank < EngineModel::kBanks; ++bank)
            for (unsigned index = 0; index < EngineModel::kIndexes; ++index) live += model.live(side, bank, index);
        held &= live == books[side].levels.size();
        for (const Level& level : books[side].levels) {
            uint16_t key = EngineModel::make_key(level.slot, level.tick);
            int copies = 0;
            for (int bank = 0; bank < EngineModel::kBanks; ++bank) {
                unsigned index = EngineModel::hash(bank, key);
                copies += model.live(side, bank, index) && model.key(side, bank, index) == key;
            }
            for (int entry = 0; entry < EngineModel::kStashEntries; ++entry) {
                lob::StashEntry stash = model.stash(side, entry);
                copies += stash.valid && stash.key == key;
            }
            held &= copies == 1;
        }
    }

    // print one result line
    std::printf("load=%.1f sides=%d window=%d band=%u drain_steps=%d seed=%u levels=%zu operations=%" PRIu64 " inserts=%" PRIu64
                " failures=%" PRIu64 " fill_failures=%" PRIu64 " window_failures=%" PRIu64
                " displacements=%" PRIu64 " placements=%" PRIu64 " swaps=%" PRIu64 " cancelled=%" PRIu64 " stays=%" PRIu64
                " stay_total=%" PRIu64 " stay_max=%" PRIu64 " stash_peak=%u check=%s histogram=",
                options.load * 100, options.sides, int(options.window), options.band, options.drain_steps, options.seed, target, stats.operations,
                stats.inserts, stats.failures, stats.fill_failures, stats.window_failures, stats.displacements,
                stats.placements, stats.swaps, stats.cancelled, stats.stays, stats.stay_total, stats.stay_max, model.counters().stash_peak,
                held ? "ok" : "bad");
    for (int bin = 0; bin <= EngineModel::kStashEntries; ++bin)
        std::printf("%s%" PRIu64, bin ? "," : "", stats.histogram[bin]);
    std::printf("\n");
    return held ? 0 : 3;
}
