// Engine RAM port collisions
#pragma once

#include <cstdint>
#include <cstdio>
#include <random>
#include <string>

#include "Vbook_engine.h"
#include "Vbook_engine___024root.h"

// A block RAM gives undefined read data on one port when the other port writes
// the same address in that cycle, while the simulation shows the old data. The
// watch notes such cycles before the edge and spoils the read data after it, so
// a design that uses the data fails its comparisons with the model.
class RamWatch {
public:
    // sample the ports before the clock edge
    void sample(Vbook_engine* m) {
        Vbook_engine___024root* root = m->rootp;
        spoil_a_ = spoil_b_ = 0;
        double_write_.clear();
        note(0, "bid_pair0", root->book_engine__DOT__bid_pair0__DOT__addr_a,
             root->book_engine__DOT__bid_pair0__DOT__addr_b, root->book_engine__DOT__bid_pair0__DOT__we_a,
             root->book_engine__DOT__bid_pair0__DOT__we_b);
        note(1, "bid_pair1", root->book_engine__DOT__bid_pair1__DOT__addr_a,
             root->book_engine__DOT__bid_pair1__DOT__addr_b, root->book_engine__DOT__bid_pair1__DOT__we_a,
             root->book_engine__DOT__bid_pair1__DOT__we_b);
        note(2, "ask_pair0", root->book_engine__DOT__ask_pair0__DOT__addr_a,
             root->book_engine__DOT__ask_pair0__DOT__addr_b, root->book_engine__DOT__ask_pair0__DOT__we_a,
             root->book_engine__DOT__ask_pair0__DOT__we_b);
        note(3, "ask_pair1", root->book_engine__DOT__ask_pair1__DOT__addr_a,
             root->book_engine__DOT__ask_pair1__DOT__addr_b, root->book_engine__DOT__ask_pair1__DOT__we_a,
             root->book_engine__DOT__ask_pair1__DOT__we_b);
        note(4, "bitmap", root->book_engine__DOT__bitmap__DOT__addr_a, root->book_engine__DOT__bitmap__DOT__addr_b,
             root->book_engine__DOT__bitmap__DOT__we_a, root->book_engine__DOT__bitmap__DOT__we_b);
        spoil_cache_ = 0;
        if (root->book_engine__DOT__cache__DOT__ram_wide__DOT__write_enable &&
            root->book_engine__DOT__cache__DOT__ram_wide__DOT__write_addr ==
                root->book_engine__DOT__cache__DOT__ram_wide__DOT__read_addr)
            spoil_cache_ |= 1;
        if (root->book_engine__DOT__cache__DOT__ram_bid__DOT__write_enable &&
            root->book_engine__DOT__cache__DOT__ram_bid__DOT__write_addr ==
                root->book_engine__DOT__cache__DOT__ram_bid__DOT__read_addr)
            spoil_cache_ |= 2;
        if (root->book_engine__DOT__cache__DOT__ram_ask__DOT__write_enable &&
            root->book_engine__DOT__cache__DOT__ram_ask__DOT__write_addr ==
                root->book_engine__DOT__cache__DOT__ram_ask__DOT__read_addr)
            spoil_cache_ |= 4;
    }

    // Two writes to one address leave its contents undefined.
    const std::string& double_write() const { return double_write_; }

    // after the edge, replace the read data of every colliding port; true if any
    bool spoil(Vbook_engine* m, std::mt19937_64& rng) {
        Vbook_engine___024root* root = m->rootp;
        const uint64_t table = (uint64_t(1) << 54) - 1;
        spoil_port(0, root->book_engine__DOT__bid_pair0__DOT__rdata_a, root->book_engine__DOT__bid_pair0__DOT__rdata_b,
                   table, rng);
        spoil_port(1, root->book_engine__DOT__bid_pair1__DOT__rdata_a, root->book_engine__DOT__bid_pair1__DOT__rdata_b,
                   table, rng);
        spoil_port(2, root->book_engine__DOT__ask_pair0__DOT__rdata_a, root->book_engine__DOT__ask_pair0__DOT__rdata_b,
                   table, rng);
        spoil_port(3, root->book_engine__DOT__ask_pair1__DOT__rdata_a, root->book_engine__DOT__ask_pair1__DOT__rdata_b,
                   table, rng);
        spoil_port(4, root->book_engine__DOT__bitmap__DOT__rdata_a, root->book_engine__DOT__bitmap__DOT__rdata_b,
                   ~uint64_t(0), rng);
        if (spoil_cache_ & 1) {
            auto& data = root->book_engine__DOT__cache__DOT__ram_wide__DOT__read_data;
            for (int word = 0; word < 5; ++word) data[word] = uint32_t(rng());
            data[4] &= 0xffff;
        }
        if (spoil_cache_ & 2) root->book_engine__DOT__cache__DOT__ram_bid__DOT__read_data = rng() & ((uint64_t(1) << 36) - 1);
        if (spoil_cache_ & 4) root->book_engine__DOT__cache__DOT__ram_ask__DOT__read_data = rng() & ((uint64_t(1) << 35) - 1);
        bool any = spoil_a_ || spoil_b_ || spoil_cache_ != 0;
        spoiled_ += any;
        return any;
    }

    uint64_t spoiled() const { return spoiled_; }

private:
    void note(int ram, const char* name, unsigned addr_a, unsigned addr_b, bool we_a, bool we_b) {
        if (addr_a != addr_b) return;
        if (we_a && we_b) {
            char text[96];
            std::snprintf(text, sizeof text, "%s address %u written on both ports", name, addr_a);
            if (double_write_.empty()) double_write_ = text;
        }
        if (we_b) spoil_a_ |= 1u << ram;
        if (we_a) spoil_b_ |= 1u << ram;
    }

    void spoil_port(int ram, uint64_t& data_a, uint64_t& data_b, uint64_t mask, std::mt19937_64& rng) {
        if (spoil_a_ >> ram & 1) data_a = rng() & mask;
        if (spoil_b_ >> ram & 1) data_b = rng() & mask;
    }

    unsigned spoil_a_ = 0;
    unsigned spoil_b_ = 0;
    unsigned spoil_cache_ = 0;
    std::string double_write_;
    uint64_t spoiled_ = 0;
};

// The engine reads base_price and summary_pair in every free cycle at the offer's slot,
// and Yosys builds them without read-first logic, so any write in a free cycle fails the
// check, whatever its address. A write is seen by the RTL's write enables or by a change
// of contents, so a wrong enable is caught as well.
class SlotRamWatch {
public:
    // sample the read enable and the contents before the clock edge
    void before(Vbook_engine* m) {
        Vbook_engine___024root* root = m->rootp;
        reading_ = root->book_engine__DOT__free & 1;
        if (!reading_) return;
        const bool lut_step = root->book_engine__DOT__step >> 6 & 1;
        const bool sweep = root->book_engine__DOT__sweep_lut & 1;
        base_enable_ = sweep || (lut_step && (root->book_engine__DOT__is_base & 1));
        summary_enable_ = sweep || (lut_step && ((root->book_engine__DOT__clear_op | root->book_engine__DOT__op_bitmap) & 1));
        for (unsigned slot = 0; slot < 128; ++slot) {
            base_[slot] = root->book_engine__DOT__base_price[slot];
            summary_[slot] = root->book_engine__DOT__summary_pair[slot];
        }
        read_slot_ = root->book_engine__DOT__msg_slot & 127;
        write_slot_ = sweep ? root->book_engine__DOT__sweep_index & 127 : root->book_engine__DOT__m_slot & 127;
        ++reads_;
    }

    // after the edge, describe a write made in the read cycle; empty if none
    std::string after(Vbook_engine* m) {
        if (!reading_) return std::string();
        Vbook_engine___024root* root = m->rootp;
        int base_slot = base_enable_ ? int(write_slot_) : -1;
        int summary_slot = summary_enable_ ? int(write_slot_) : -1;
        for (unsigned slot = 0; slot < 128; ++slot) {
            if (base_[slot] != root->book_engine__DOT__base_price[slot]) base_slot = int(slot);
            if (summary_[slot] != root->book_engine__DOT__summary_pair[slot]) summary_slot = int(slot);
        }
        if (base_slot < 0 && summary_slot < 0) return std::string();
        char text[160];
        std::snprintf(text, sizeof text, "%s written in a cycle that reads slot %u (written slot %d)",
                      base_slot >= 0 ? (summary_slot >= 0 ? "base_price and summary_pair" : "base_price")
                                     : "summary_pair",
                      read_slot_, base_slot >= 0 ? base_slot : summary_slot);
        return text;
    }

    uint64_t reads() const { return reads_; }

private:
    bool reading_ = false;
    bool base_enable_ = false;
    bool summary_enable_ = false;
    unsigned read_slot_ = 0;
    unsigned write_slot_ = 0;
    uint32_t base_[128] = {};
    uint16_t summary_[128] = {};
    uint64_t reads_ = 0;
};
