// Collision planner tests
#include <cstdio>
#include <vector>

#include "../collisions.h"
#include "../engine_model.h"
#include "helpers.h"
#include "runner.h"

using namespace lob;
using namespace helpers;

namespace {

// Replay a plan on a fresh copy and count the failures at each step.
struct Replay {
    int failures_before_last = 0;
    int failures_at_last = 0;
    EngineModel model;
};

Replay replay(const EngineModel& start, int side, const std::vector<PlannedLevel>& plan) {
    Replay result{0, 0, start};
    for (size_t i = 0; i < plan.size(); ++i) {
        uint32_t before = result.model.counters().insert_fail;
        unsigned slot = plan[i].slot;
        result.model.apply(level_set(slot, unsigned(side), result.model.base(slot) + int32_t(plan[i].tick), 500 + i));
        int failed = int(result.model.counters().insert_fail - before);
        if (i + 1 == plan.size()) result.failures_at_last = failed;
        else result.failures_before_last += failed;
    }
    return result;
}

}  // namespace

TEST(collisions, plan_ends_in_one_insert_failure) {
    EngineModel start;
    for (unsigned slot : {5u, 30u, 31u, 32u, 33u}) start.apply(control(kBase, slot, 20000 + 1000 * int(slot)));

    // a few levels already in the book
    for (unsigned tick : {100u, 101u, 140u}) start.apply(level_set(5, 0, 20000 + 5000 + int32_t(tick), 7));

    CollisionPlanner planner(start, 0, {30, 31, 32, 33});
    std::vector<PlannedLevel> plan;
    CHECK(planner.plan(5, 200, &plan));
    if (plan.empty()) return;
    std::printf("(%zu levels) ", plan.size());

    CHECK_EQ(5u, plan.back().slot);
    CHECK_EQ(200u, plan.back().tick);
    for (size_t i = 0; i + 1 < plan.size(); ++i) CHECK(plan[i].slot != 5);

    // the plan holds on its own replay, with other quantities
    Replay result = replay(start, 0, plan);
    CHECK_EQ(0, result.failures_before_last);
    CHECK_EQ(1, result.failures_at_last);
    CHECK_EQ(8, result.model.stash_occupancy(0));
    CHECK(result.model.stale(5));
    for (unsigned slot : {30u, 31u, 32u, 33u}) CHECK(!result.model.stale(slot) || start.stale(slot));
    CHECK(!locate(result.model, 0, EngineModel::make_key(5, 200)).found);
}

TEST(collisions, target_already_present) {
    EngineModel start;
    start.apply(control(kBase, 5, 1000));
    start.apply(level_set(5, 1, 1000 + 77, 3));
    CollisionPlanner planner(start, 1, {30, 31});
    std::vector<PlannedLevel> plan;
    CHECK(!planner.plan(5, 77, &plan));
    CHECK(plan.empty());
}

TEST(collisions, rebuild_with_fillers_kept) {
    EngineModel start;
    for (unsigned slot : {5u, 30u, 31u, 32u, 33u}) start.apply(control(kBase, slot, 20000 + 1000 * int(slot)));
    for (unsigned tick : {100u, 101u, 140u}) start.apply(level_set(5, 0, 20000 + 5000 + int32_t(tick), 7));
    CollisionPlanner planner(start, 0, {30, 31, 32, 33});
    std::vector<PlannedLevel> plan;
    CHECK(planner.plan(5, 200, &plan));
    if (plan.empty()) return;
    Replay failed = replay(start, 0, plan);
    CHECK_EQ(1, failed.failures_at_last);
    CHECK(failed.model.stale(5));

    // rebuild at once, with every filler still in the book
    EngineModel model = failed.model;
    model.apply(control(kSnapBegin, 5));
    for (unsigned tick : {100u, 101u, 140u, 200u}) model.apply(level_set(5, 0, 25000 + int32_t(tick), 9, true));
    model.apply(control(kSnapEnd, 5));
    CHECK_EQ(1u, model.counters().insert_fail);
    CHECK(!model.stale(5));
    Where target = locate(model, 0, EngineModel::make_key(5, 200));
    CHECK(target.found && target.copies == 1);

    // count the messages that empty the stash on their own
    EngineModel idle = failed.model;
    int messages = 0;
    while (idle.stash_occupancy(0) > 0 && messages < 100) {
        idle.apply(level_set(90, 1, 3, 3));
        messages++;
    }
    CHECK_EQ(0, idle.stash_occupancy(0));
    std::printf("(stash empty %d messages after the failure) ", messages);
}
