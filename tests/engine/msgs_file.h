// Engine message file reader
#pragma once

#include <cerrno>
#include <cstdint>
#include <cstdlib>
#include <fstream>
#include <sstream>
#include <string>
#include <vector>

struct FileStep {
    char kind = 0;  // L B E W M G I
    int line = 0;
    unsigned slot = 0;
    unsigned side = 0;
    int64_t price = 0;
    uint32_t qty = 0;
    bool snapshot = false;
    int id = -1;
    unsigned cycles = 0;
};

namespace msgs_detail {

inline bool number(const std::string& text, int64_t low, int64_t high, int64_t* value) {
    if (text.empty()) return false;
    char* end = nullptr;
    errno = 0;
    long long parsed = std::strtoll(text.c_str(), &end, 0);
    if (errno != 0 || *end != '\0' || parsed < low || parsed > high) return false;
    *value = parsed;
    return true;
}

}  // namespace msgs_detail

// Read one .msgs file. Any line that does not parse is an error.
inline bool read_msgs_file(const std::string& path, std::vector<FileStep>* steps, std::string* error) {
    std::ifstream in(path);
    if (!in) {
        *error = "cannot open " + path;
        return false;
    }

    std::string text;
    int line = 0;
    while (std::getline(in, text)) {
        ++line;
        size_t hash = text.find('#');
        if (hash != std::string::npos) text.resize(hash);

        std::istringstream fields(text);
        std::vector<std::string> words;
        for (std::string word; fields >> word;) words.push_back(word);
        if (words.empty()) continue;

        FileStep step;
        step.line = line;
        step.kind = words[0].size() == 1 ? words[0][0] : 0;
        int64_t value = 0;
        bool good = true;
        auto slot = [&](size_t at) {
            good = good && msgs_detail::number(words[at], 0, 127, &value);
            step.slot = unsigned(value);
        };

        switch (step.kind) {
        case 'L':
            good = words.size() == 5 || (words.size() == 6 && words[5] == "S");
            if (!good) break;
            slot(1);
            good = good && msgs_detail::number(words[2], 0, 1, &value);
            step.side = unsigned(value);
            good = good && msgs_detail::number(words[3], INT32_MIN, INT32_MAX, &value);
            step.price = value;
            good = good && msgs_detail::number(words[4], 0, UINT32_MAX, &value);
            step.qty = uint32_t(value);
            step.snapshot = words.size() == 6;
            break;
        case 'B':
        case 'E':
            good = words.size() == 2;
            if (good) slot(1);
            break;
        case 'W':
            good = words.size() == 3;
            if (!good) break;
            slot(1);
            good = good && msgs_detail::number(words[2], INT32_MIN, INT32_MAX, &value);
            step.price = value;
            break;
        case 'M':
            good = words.size() == 3;
            if (!good) break;
            slot(1);
            if (words[2] != "-") {
                good = good && msgs_detail::number(words[2], 0, 4095, &value);
                step.id = int(value);
            }
            break;
        case 'G':
            good = words.size() == 1;
            break;
        case 'I':
            good = words.size() == 2 && msgs_detail::number(words[1], 0, 1000000, &value);
            step.cycles = unsigned(value);
            break;
        default:
            good = false;
            break;
        }

        if (!good) {
            *error = path + ":" + std::to_string(line) + ": cannot parse '" + text + "'";
            return false;
        }
        steps->push_back(step);
    }
    return true;
}
