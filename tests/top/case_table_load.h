// Engine side at the rated load through the feed

// rated live levels of one side of one engine
constexpr int kTableLoad = 1587;

// Levels of the chosen slots that the model holds on one side of an engine,
// in banks and stash
int model_levels(const lob::EngineModel& model, int side, const std::vector<bool>& slots) {
    int count = 0;
    for (int bank = 0; bank < lob::EngineModel::kBanks; ++bank)
        for (unsigned index = 0; index < unsigned(lob::EngineModel::kIndexes); ++index)
            count += model.live(side, bank, index) && slots[model.key(side, bank, index) >> 9];
    for (int entry = 0; entry < lob::EngineModel::kStashEntries; ++entry) {
        lob::StashEntry stashed = model.stash(side, entry);
        count += stashed.valid && slots[stashed.key >> 9];
    }
    return count;
}

// Every free slot of engine 0 takes an instrument that only this case's
// packets change. They fill the bid side of engine 0 to the rated load, and
// then inserts, deletes and quantity updates hold it there at line rate, while
// channel 1 runs the usual traffic. Every record is checked against the model
// as it arrives, and the engine's counters are read over the host bus.
void table_load(Bench& bench, const Options& options) {
    const int side = 0;
    bench.add_instruments(options.full ? 8 : 3);
    for (unsigned channel = 0; channel < 2; ++channel) bench.publisher(channel).settings().depth = options.full ? 8 : 4;
    top::Publisher& publisher = bench.publisher(0);

    // add the load instruments on the free slots
    std::vector<bool> used(128, false);
    for (const top::FeedInstrument& instrument : publisher.instruments())
        if (instrument.engine == 0) used[instrument.slot] = true;
    std::vector<uint16_t> load_ids;
    std::vector<bool> load_slots(128, false);
    for (unsigned slot = 0; slot < 128; ++slot) {
        if (used[slot]) continue;
        load_slots[slot] = true;
        uint16_t id = uint16_t(2000 + slot);
        publisher.add(id, 0, slot, int32_t(400000 + 1000 * slot));
        publisher.instruments().back().incremental = false;
        load_ids.push_back(id);
    }
    bench.note("powering up with %zu load instruments on engine 0", load_ids.size());
    bench.power_up();
    bench.configure();

    // rebuild every instrument through the snapshot cycle
    run_traffic(bench, 0, 3000, 8);
    run_traffic(bench, 1, 3000, 8);
    bench.expect(wait_rebuilt(bench, 0, 8000000), "Snapshot cycle", "snapshot cycles did not complete");
    pause_traffic(bench, 0);
    bench.run_ns(20000);
    std::vector<uint32_t> counters_before = engine_counters(bench, 0);
    lob::EngineCounters model_before = bench.reference().engine(0).counters();

    std::uniform_int_distribution<size_t> pick(0, load_ids.size() - 1);
    std::uniform_int_distribution<int32_t> tick(0, 511);
    std::uniform_int_distribution<uint32_t> quantity(1, 999999);
    std::mt19937_64 random(options.seed * 31 + 7);
    int held = 0;
    auto load_book = [&](uint16_t id) -> std::map<int32_t, uint32_t>& { return publisher.find(id)->levels[side]; };

    // send a packet when both lines of channel 0 are close to idle
    auto send_at_line_rate = [&](const std::vector<top::LevelSet>& sets) {
        bench.run_until([&] { return bench.driver(0).queued() <= 1 && bench.driver(1).queued() <= 1; }, 200000);
        bench.send_packet(0, publisher.level_sets(sets));
    };

    // let both lines send everything queued
    auto wait_sent = [&]() {
        bench.run_until([&] { return !bench.driver(0).queued() && !bench.driver(1).queued(); }, 200000);
        bench.run_ns(20000);
    };

    // choose an insert at a free tick
    auto insert = [&]() {
        for (;;) {
            top::FeedInstrument* instrument = publisher.find(load_ids[pick(random)]);
            int32_t price = instrument->base + tick(random);
            if (!instrument->levels[side].count(price)) return top::LevelSet{instrument->id, side, price, quantity(random)};
        }
    };

    // choose an update or delete of a held level
    auto existing = [&](bool remove) {
        for (;;) {
            uint16_t id = load_ids[pick(random)];
            std::map<int32_t, uint32_t>& book = load_book(id);
            if (book.empty()) continue;
            auto level = book.begin();
            std::advance(level, long(random() % book.size()));
            return top::LevelSet{id, side, level->first, remove ? 0 : quantity(random)};
        }
    };

    // fill the side
    while (held < kTableLoad) {
        std::vector<top::LevelSet> sets;
        while (held < kTableLoad && sets.size() < lob::kFeedMaxMessages) {
            top::LevelSet set = insert();
            load_book(set.id)[set.price] = set.qty;
            sets.push_back(set);
            held++;
        }
        for (const top::LevelSet& set : sets) load_book(set.id).erase(set.price);
        send_at_line_rate(sets);
    }
    wait_sent();
    int filled = model_levels(bench.reference().engine(0), side, load_slots);
    int fill_failures = int(bench.reference().engine(0).counters().insert_fail - model_before.insert_fail);
    bench.note("engine 0 bids: %d levels sent, %d held by the model, %d insert failures", held, filled, fill_failures);
    bench.expect(filled + fill_failures == held, "Book engine, Level tables",
                 "the model holds %d levels of %d sent, with %d insert failures", filled, held, fill_failures);

    // churn at the load
    int packets = options.full ? 2000 : 150;
    uint64_t inserts = 0, deletes = 0, updates = 0;
    for (int packet = 0; packet < packets; ++packet) {
        std::vector<top::LevelSet> sets;
        std::map<std::pair<uint16_t, int32_t>, bool> touched;
        while (sets.size() < lob::kFeedMaxMessages) {
            double roll = std::uniform_real_distribution<double>(0.0, 1.0)(random);
            top::LevelSet set = roll < 0.3 ? existing(false) : held > kTableLoad ? existing(true) : insert();
            if (touched.count({set.id, set.price})) continue;
            touched[{set.id, set.price}] = true;
            bool present = load_book(set.id).count(set.price) != 0;
            if (set.qty == 0) {
                held--;
                deletes++;
            } else if (!present) {
                held++;
                inserts++;
            } else {
                updates++;
            }
            sets.push_back(set);
        }
        send_at_line_rate(sets);
        if (packet % 50 == 49) bench.note("%d of %d packets at the load, %d levels sent", packet + 1, packets, held);
    }
    wait_sent();
    // wait for the card to take every message that the model has taken
    const lob::EngineModel& model = bench.reference().engine(0);
    const lob::EngineCounters& now = model.counters();
    std::vector<uint32_t> counters = engine_counters(bench, 0);
    double waited = bench.now_ns();
    for (int attempt = 0; attempt < 50 && counters[0] - counters_before[0] != now.messages - model_before.messages;
         ++attempt) {
        bench.run_ns(10000);
        counters = engine_counters(bench, 0);
    }
    bench.note("engine 0 took its last message within %.1f us", (bench.now_ns() - waited) / 1000);
    bench.expect(counters[0] - counters_before[0] == now.messages - model_before.messages, "Engine counter registers",
                 "engine 0 took %u messages, the model %u", counters[0] - counters_before[0],
                 now.messages - model_before.messages);
    bench.check_pending(true);
    int levels = model_levels(model, side, load_slots);
    uint32_t failures = now.insert_fail - model_before.insert_fail;
    bench.note("engine 0 bids: %llu inserts, %llu deletes, %llu updates; %d levels sent, %d held by the model",
               (unsigned long long)inserts, (unsigned long long)deletes, (unsigned long long)updates, held, levels);
    bench.note("engine 0: insert_fail %u, displacements %u, missing_delete %u, stash_peak %u (card), model %u, %u, %u, %u",
               counters[2] - counters_before[2], counters[4] - counters_before[4], counters[3] - counters_before[3],
               counters[5], failures, now.displacements - model_before.displacements,
               now.missing_delete - model_before.missing_delete, now.stash_peak);
    bench.expect(levels >= kTableLoad - int(failures) && levels <= held, "Book engine, Rated load",
                 "the model holds %d levels of %d sent, with %u insert failures", levels, held, failures);
    bench.expect(counters[2] - counters_before[2] == failures, "Engine counter registers",
                 "insert_fail rose by %u, the model by %u", counters[2] - counters_before[2], failures);
    bench.expect(counters[4] - counters_before[4] == now.displacements - model_before.displacements,
                 "Engine counter registers", "displacements rose by %u, the model by %u",
                 counters[4] - counters_before[4], now.displacements - model_before.displacements);
    bench.expect(counters[3] - counters_before[3] == now.missing_delete - model_before.missing_delete,
                 "Engine counter registers", "missing_delete rose by %u, the model by %u",
                 counters[3] - counters_before[3], now.missing_delete - model_before.missing_delete);
    bench.expect(counters[5] == now.stash_peak, "Engine counter registers", "stash_peak %u, the model %u", counters[5],
                 now.stash_peak);
    bench.expect(now.displacements > model_before.displacements, "Book engine, Level tables",
                 "no displacement at the rated load");
    finish(bench);
}
