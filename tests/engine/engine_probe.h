// Book engine state probes
#pragma once

#include <cstddef>
#include <cstdint>

#include "Vbook_engine.h"
#include "Vbook_engine___024root.h"

// Read one raw 54-bit level table entry. Banks 2p and 2p+1 share pair p,
// with bank 2p in the lower half of its address space.
inline uint64_t probe_entry(Vbook_engine* m, int side, int bank, int index) {
    Vbook_engine___024root* root = m->rootp;
    const int address = ((bank & 1) << 9) | (index & 511);
    uint64_t entry = 0;
    switch (((side & 1) << 1) | ((bank >> 1) & 1)) {
    case 0: entry = root->book_engine__DOT__bid_pair0__DOT__mem[address]; break;
    case 1: entry = root->book_engine__DOT__bid_pair1__DOT__mem[address]; break;
    case 2: entry = root->book_engine__DOT__ask_pair0__DOT__mem[address]; break;
    default: entry = root->book_engine__DOT__ask_pair1__DOT__mem[address]; break;
    }
    return entry & ((uint64_t(1) << 54) - 1);
}

// Stash entries per side, from the depth of the RTL's quantity array
template <class Array>
struct RtlDepth;
template <class Value, std::size_t Depth>
struct RtlDepth<VlUnpacked<Value, Depth>> {
    static constexpr int value = int(Depth);
};
constexpr int kRtlStashEntries = RtlDepth<decltype(Vbook_engine___024root::book_engine__DOT__stash_qty)>::value / 2;

// Read one stash entry. Returns false when the entry is free.
inline bool probe_stash(Vbook_engine* m, int side, int entry, uint16_t* key, uint32_t* qty) {
    Vbook_engine___024root* root = m->rootp;
    const int n = (side & 1) * kRtlStashEntries + entry % kRtlStashEntries;
    const bool valid = (uint64_t(root->book_engine__DOT__stash_valid) >> n) & 1;
    const uint32_t key_word = root->book_engine__DOT__stash_key[n >> 1];
    if (key)
        *key = uint16_t(key_word >> ((n & 1) * 16));
    if (qty)
        *qty = root->book_engine__DOT__stash_qty[n];
    return valid;
}

// Read the bank that a valid stash entry last left.
inline int probe_stash_bank(Vbook_engine* m, int side, int entry) {
    Vbook_engine___024root* root = m->rootp;
    const int n = entry % kRtlStashEntries;
    const uint32_t info = side & 1 ? root->book_engine__DOT__stash_info_ask[n] : root->book_engine__DOT__stash_info_bid[n];
    return int(info >> 21 & 3);
}

// Read a side's drain pointer, drain victim counter and displacement victim counter.
inline int probe_drain_pointer(Vbook_engine* m, int side) {
    int bits = 0;
    while ((1 << bits) < kRtlStashEntries) ++bits;
    return int(uint64_t(m->rootp->book_engine__DOT__drain_pointer) >> (bits * (side & 1)) & ((1u << bits) - 1));
}

inline int probe_drain_victim(Vbook_engine* m, int side) {
    return int(m->rootp->book_engine__DOT__drain_victim >> (2 * (side & 1)) & 3);
}

inline int probe_victim(Vbook_engine* m, int side) {
    return int(m->rootp->book_engine__DOT__victim_counter >> (2 * (side & 1)) & 3);
}

// Read the current epoch of an engine slot.
inline unsigned probe_epoch(Vbook_engine* m, int slot) {
    return m->rootp->book_engine__DOT__epoch[slot & 127] & 31u;
}

// Read whether the engine is free to take a message.
inline bool probe_free(Vbook_engine* m) { return m->rootp->book_engine__DOT__free & 1; }

// Read the registered epoch verdict that msg_ready uses, true when it matches the offer.
inline bool probe_verdict(Vbook_engine* m) {
    return (m->rootp->book_engine__DOT__check_pass | m->rootp->book_engine__DOT__check_stop) & 1;
}
