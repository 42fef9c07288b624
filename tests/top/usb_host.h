// USB FIFO chip and host command layer
#pragma once

#include <cstdint>
#include <deque>
#include <map>
#include <random>
#include <string>
#include <vector>

namespace top {

enum UsbStatus : uint8_t {
    kDone = 0x00,
    kTimeout = 0x01,
    kNoRegister = 0x02,
    kBadCommand = 0x03,
    kNoResponse = 0xEE,
};

struct UsbResponse {
    uint8_t kind = 0;
    uint8_t tag = 0;
    uint8_t status = kNoResponse;
    std::vector<uint32_t> data;
    double time_ps = 0;
};

// Chip side of a synchronous 245 FIFO. The chip samples the card's strobes
// as they were before each CLKOUT rising edge and changes its own outputs
// after the edge.
class UsbChip {
public:
    std::vector<std::string> errors;

    // host bytes, each released to the chip at its own time
    void send(const std::vector<uint8_t>& bytes, double at_ps) {
        for (uint8_t byte : bytes) waiting_.push_back({byte, at_ps});
    }

    void before_edge(double now_ps, uint8_t rd_n, uint8_t wr_n, uint8_t oe_n, uint8_t d_out, uint8_t d_oe) {
        // release host bytes whose time has come
        while (!waiting_.empty() && waiting_.front().second <= now_ps) {
            to_card_.push_back(waiting_.front().first);
            waiting_.pop_front();
        }

        if (!oe_n && d_oe) report("card drives usb_d while OE# is low");
        if (!rd_n && oe_n) report("RD# low while OE# is high");
        if (!rd_n && !rxf_n_) {
            to_card_.pop_front();
            bytes_read++;
        }
        if (!wr_n) {
            if (txe_n_) report("byte written while TXE# is high");
            else if (!d_oe) report("WR# low while the card does not drive usb_d");
            else {
                from_card_.push_back(d_out);
                room_--;
                bytes_written++;
            }
        }
    }

    void after_edge(uint8_t oe_n, uint8_t* rxf_n, uint8_t* txe_n, uint8_t* d_in) {
        // host drains the chip's transmit buffer at an uneven pace
        if (room_ < capacity_ && drain_(random_) == 0) room_ = capacity_;
        rxf_n_ = to_card_.empty();
        txe_n_ = room_ <= 0;
        *rxf_n = rxf_n_;
        *txe_n = txe_n_;
        *d_in = !oe_n && !to_card_.empty() ? to_card_.front() : 0xFF;
    }

    // bytes the card sent, taken by the host
    std::deque<uint8_t>& received() { return from_card_; }
    bool idle() const { return waiting_.empty() && to_card_.empty(); }
    void drop_host_bytes() {
        waiting_.clear();
        to_card_.clear();
    }
    void set_capacity(int capacity) { capacity_ = room_ = capacity; }

    uint64_t bytes_read = 0;
    uint64_t bytes_written = 0;

private:
    void report(const std::string& text) {
        if (errors.size() < 20) errors.push_back(text);
    }

    std::deque<std::pair<uint8_t, double>> waiting_;
    std::deque<uint8_t> to_card_;
    std::deque<uint8_t> from_card_;
    uint8_t rxf_n_ = 1;
    uint8_t txe_n_ = 1;
    int capacity_ = 7;
    int room_ = 7;
    std::mt19937 random_{7};
    std::uniform_int_distribution<int> drain_{0, 8};
};

// Command encoder and response parser
class UsbHost {
public:
    std::vector<std::string> errors;

    static std::vector<uint8_t> write_command(uint8_t tag, uint16_t address, uint32_t data) {
        return {0x01,
                tag,
                uint8_t(address >> 8),
                uint8_t(address),
                uint8_t(data >> 24),
                uint8_t(data >> 16),
                uint8_t(data >> 8),
                uint8_t(data)};
    }

    static std::vector<uint8_t> read_command(uint8_t tag, uint16_t address) {
        return {0x02, tag, uint8_t(address >> 8), uint8_t(address)};
    }

    static std::vector<uint8_t> block_command(uint8_t tag, uint16_t address, unsigned count) {
        return {0x03, tag, uint8_t(address >> 8), uint8_t(address), uint8_t(count)};
    }

    uint8_t next_tag() { return tag_++; }

    // Parse whatever complete responses the chip holds.
    void parse(std::deque<uint8_t>& bytes, double now_ps) {
        while (!bytes.empty()) {
            size_t need = 0;
            uint8_t kind = bytes[0];
            if (kind == 0x81 || kind == 0xFF) need = 3;
            else if (kind == 0x82) need = 7;
            else if (kind == 0x83) {
                if (bytes.size() < 3) return;
                unsigned count = bytes[2] == 0 ? 256 : bytes[2];
                need = 3 + 4 * count + 1;
            } else {
                if (errors.size() < 20) errors.push_back("unexpected response byte " + std::to_string(kind));
                bytes.pop_front();
                continue;
            }
            if (bytes.size() < need) return;

            UsbResponse response;
            response.kind = kind;
            response.tag = bytes[1];
            response.time_ps = now_ps;
            if (kind == 0x81 || kind == 0xFF) {
                response.status = bytes[2];
            } else if (kind == 0x82) {
                response.status = bytes[2];
                response.data.push_back(word(bytes, 3));
            } else {
                unsigned count = bytes[2] == 0 ? 256 : bytes[2];
                for (unsigned i = 0; i < count; ++i) response.data.push_back(word(bytes, 3 + 4 * i));
                response.status = bytes[3 + 4 * count];
            }
            bytes.erase(bytes.begin(), bytes.begin() + long(need));
            order_.push_back(response.tag);
            responses_[response.tag] = response;
        }
    }

    bool has(uint8_t tag) const { return responses_.count(tag) != 0; }

    UsbResponse take(uint8_t tag) {
        UsbResponse response = responses_[tag];
        responses_.erase(tag);
        return response;
    }

    // tags in the order their responses came
    std::vector<uint8_t>& order() { return order_; }
    void forget() {
        responses_.clear();
        order_.clear();
    }

private:
    static uint32_t word(const std::deque<uint8_t>& bytes, size_t at) {
        return uint32_t(bytes[at]) << 24 | uint32_t(bytes[at + 1]) << 16 | uint32_t(bytes[at + 2]) << 8 | bytes[at + 3];
    }

    uint8_t tag_ = 1;
    std::map<uint8_t, UsbResponse> responses_;
    std::vector<uint8_t> order_;
};

}  // namespace top
