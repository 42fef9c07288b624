// Unit test runner
#pragma once

#include <cstdio>
#include <exception>
#include <sstream>
#include <string>
#include <vector>

namespace runner {

struct Case {
    const char* group;
    const char* name;
    void (*body)();
};

inline std::vector<Case>& cases() {
    static std::vector<Case> list;
    return list;
}

inline int& failures() {
    static int count = 0;
    return count;
}

struct Register {
    Register(const char* group, const char* name, void (*body)()) { cases().push_back({group, name, body}); }
};

inline void fail(const char* file, int line, const std::string& text) {
    if (failures()++ == 0) std::printf("\n");
    std::printf("    FAIL %s:%d: %s\n", file, line, text.c_str());
}

template <typename Expected, typename Seen>
void check_equal(const char* file, int line, const char* expression, const Expected& expected, const Seen& seen) {
    if (expected == seen) return;
    std::ostringstream text;
    text << expression << ": expected " << expected << ", seen " << seen;
    fail(file, line, text.str());
}

// Run every case whose group or name contains the filter.
inline int run(const char* filter) {
    int passed = 0;
    int failed = 0;
    for (const Case& test : cases()) {
        std::string label = std::string(test.group) + "." + test.name;
        if (filter && label.find(filter) == std::string::npos) continue;
        std::printf("  %-48s ", label.c_str());
        std::fflush(stdout);
        failures() = 0;
        try {
            test.body();
        } catch (const std::exception& error) {
            fail(__FILE__, __LINE__, std::string("exception: ") + error.what());
        }
        if (failures() == 0) {
            std::printf("pass\n");
            passed++;
        } else {
            std::printf("  %s: %d checks failed\n", label.c_str(), failures());
            failed++;
        }
    }
    std::printf("%d passed, %d failed\n", passed, failed);
    return failed == 0 && passed > 0 ? 0 : 1;
}

}  // namespace runner

#define TEST(group, name)                                                          \
    static void test_##group##_##name();                                           \
    static runner::Register register_##group##_##name(#group, #name, test_##group##_##name); \
    static void test_##group##_##name()

#define CHECK(condition) \
    ((condition) ? (void)0 : runner::fail(__FILE__, __LINE__, "CHECK(" #condition ")"))

#define CHECK_EQ(expected, seen) runner::check_equal(__FILE__, __LINE__, #seen, (expected), (seen))
