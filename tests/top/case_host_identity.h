// Release and level count

void host_identity(Bench& bench, const Options& options) {
    const char* rule = "Host bridge, Global registers";
    start_card(bench, options);
    run_traffic(bench, 0, 3000, 8);
    bench.run_ns(10000);

    // read version and features
    uint32_t version = 0;
    uint32_t features = 0;
    uint8_t status = bench.read(0x0001, &version);
    bench.expect(status == top::kDone && version == 0x00030002, rule, "version reads 0x%08x, status 0x%02x", version,
                 status);
    status = bench.read(0x000E, &features);
    bench.expect(status == top::kDone, rule, "read of features ended with status 0x%02x", status);
    bench.note("version 0x%08x, features 0x%08x, build of %d levels", version, features, top::kLevels);
    bench.expect((features & 0xF) == unsigned(top::kLevels), rule, "features bits 3:0 give %u levels, the build has %d",
                 features & 0xF, top::kLevels);
    bench.expect(features >> 4 == 0, rule, "features 0x%08x sets bits above the level count", features);

    // try to overwrite both
    bench.write(0x0001, 0x00010000);
    bench.write(0x000E, 0x5);
    bench.expect(bench.get(0x0001) == version && bench.get(0x000E) == features, rule,
                 "version or features changed after a write");

    // compare the level count with the published frames
    bench.run_ns(traffic_ns(options, 40000, 200000));
    finish(bench);
}
