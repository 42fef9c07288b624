// Register sweep after power-up

// A read must end well inside the bridge's crossing timeout of 10 us plus
// the response bytes, with every domain running.
constexpr double kSweepReadNs = 20000;

struct SweepSpan {
    uint16_t first;
    unsigned count;
};

// Each unit's decode range, read in full near its registers and sampled
// further out, and samples between and beyond the domain ranges.
std::vector<SweepSpan> sweep_plan() {
    std::vector<SweepSpan> plan;
    auto unit = [&](uint16_t base, unsigned dense, std::vector<unsigned> samples) {
        plan.push_back({base, dense});
        for (unsigned offset : samples) plan.push_back({uint16_t(base + offset), 1});
    };

    // usb_clk and tx_clk pages
    unit(0x0000, 0x40, {0x40, 0x80, 0xFF});
    unit(0x0100, 0x10, {0x80, 0xFF});

    // feed ports, both sides
    for (unsigned port = 0; port < 4; ++port) unit(top::feed_register(port, 0), 0x40, {0x80, 0xFF});
    for (unsigned port = 0; port < 4; ++port) unit(uint16_t(0x1800 + 0x40 * port), 0x40, {});

    // book domain
    for (unsigned channel = 0; channel < 2; ++channel) unit(top::arbiter_register(channel, 0), 0x40, {0x80, 0xFF});
    for (unsigned engine = 0; engine < 4; ++engine) unit(top::engine_register(engine, 0), 0x40, {});
    for (unsigned channel = 0; channel < 2; ++channel) unit(top::map_register(channel, 0), 0x1000, {});
    for (unsigned engine = 0; engine < 4; ++engine) unit(top::base_register(engine, 0), 0x80, {});
    for (unsigned port = 0; port < 2; ++port) unit(top::builder_register(port, 0), 0x40, {0x80, 0xFF});
    unit(0x7800, 0x80, {0x80, 0xC0, 0xFF});

    // output ports
    for (unsigned port = 0; port < 2; ++port) unit(top::output_register(port, 0), 0x40, {});

    // between and beyond the ranges
    for (unsigned address : {0x0200u, 0x0800u, 0x0FFFu, 0x1400u, 0x17FFu, 0x1900u, 0x1FFFu, 0x2200u, 0x2FFFu,
                             0x3100u, 0x3FFFu, 0x6200u, 0x6FFFu, 0x7200u, 0x73FFu, 0x7480u, 0x77FFu, 0x7900u,
                             0x7FFFu, 0x8000u, 0x9000u, 0xC000u, 0xFFFFu})
        plan.push_back({uint16_t(address), 1});
    return plan;
}

void register_sweep(Bench& bench, const Options& options) {
    const char* rule = "Host bridge, Commands";
    bench.note("powering up");
    bench.power_up();

    FILE* out = nullptr;
    if (!options.sweep.empty()) {
        out = std::fopen(options.sweep.c_str(), "w");
        if (!bench.expect(out != nullptr, rule, "cannot write %s", options.sweep.c_str())) return;
        std::fprintf(out, "# register sweep, seed %llu, levels %d\n", (unsigned long long)options.seed, top::kLevels);
    }

    unsigned reads = 0;
    unsigned answered[4] = {0, 0, 0, 0};
    double slowest = 0;
    auto record = [&](uint16_t address, uint8_t status, uint32_t data) {
        reads++;
        if (status < 4) answered[status]++;
        if (out) std::fprintf(out, "%04x %02x %08x\n", address, status, data);
        if (reads % 1000 == 0) bench.note("%u reads", reads);
    };

    // Read in blocks, and read a block again word by word when it fails,
    // because a block's status names no word.
    for (const SweepSpan& span : sweep_plan()) {
        unsigned chunk = span.count >= 0x100 ? 0x100 : 0x10;
        for (unsigned offset = 0; offset < span.count; offset += chunk) {
            uint16_t first = uint16_t(span.first + offset);
            unsigned count = std::min(chunk, span.count - offset);
            std::vector<uint32_t> words;
            double start = bench.now_ns();
            uint8_t status = bench.block_read(first, count, &words);
            double took = bench.now_ns() - start;
            bench.expect(status == top::kDone || status == top::kNoRegister, rule,
                         "block read of %u words at 0x%04x ended with status 0x%02x", count, first, status);
            bench.expect(took < kSweepReadNs * count, rule, "block read of %u words at 0x%04x took %.0f ns", count,
                         first, took);
            if (status == top::kDone && bench.expect(words.size() == count, rule, "block read of %u words at 0x%04x "
                                                     "returned %zu", count, first, words.size())) {
                for (unsigned i = 0; i < count; ++i) record(uint16_t(first + i), status, words[i]);
                continue;
            }
            for (unsigned i = 0; i < count; ++i) {
                uint16_t address = uint16_t(first + i);
                uint32_t data = 0;
                start = bench.now_ns();
                uint8_t single = bench.read(address, &data);
                took = bench.now_ns() - start;
                slowest = std::max(slowest, took);
                bench.expect(single == top::kDone || single == top::kNoRegister, rule,
                             "read of 0x%04x ended with status 0x%02x", address, single);
                bench.expect(took < kSweepReadNs, rule, "read of 0x%04x took %.0f ns", address, took);
                record(address, single, data);
            }
        }
    }
    if (out) std::fclose(out);

    // nothing may be left over on the bus
    bench.run_ns(2000);
    bench.expect(bench.chip().errors.empty(), "Host bridge, USB FIFO bus", "%s",
                 bench.chip().errors.empty() ? "" : bench.chip().errors.front().c_str());
    bench.expect(bench.host().errors.empty(), rule, "%s",
                 bench.host().errors.empty() ? "" : bench.host().errors.front().c_str());
    bench.expect(answered[top::kTimeout] == 0, rule, "%u reads timed out with every domain running",
                 answered[top::kTimeout]);
    bench.note("%u reads: %u done, %u no register, slowest single read %.0f ns", reads, answered[top::kDone],
               answered[top::kNoRegister], slowest);
    if (out) bench.note("written to %s", options.sweep.c_str());
}
