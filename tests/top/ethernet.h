// Ethernet, IPv4 and UDP framing
#pragma once

#include <cstdint>
#include <string>
#include <vector>

namespace top {

struct Mac {
    uint8_t bytes[6] = {};
};

inline Mac group_mac(uint32_t group) {
    Mac mac;
    mac.bytes[0] = 0x01;
    mac.bytes[1] = 0x00;
    mac.bytes[2] = 0x5e;
    mac.bytes[3] = uint8_t(group >> 16 & 0x7f);
    mac.bytes[4] = uint8_t(group >> 8);
    mac.bytes[5] = uint8_t(group);
    return mac;
}

inline Mac make_mac(uint64_t value) {
    Mac mac;
    for (int i = 0; i < 6; ++i) mac.bytes[i] = uint8_t(value >> (40 - 8 * i));
    return mac;
}

inline uint32_t crc32(const uint8_t* bytes, size_t length) {
    static uint32_t table[256];
    static bool ready = false;
    if (!ready) {
        for (uint32_t i = 0; i < 256; ++i) {
            uint32_t value = i;
            for (int bit = 0; bit < 8; ++bit) value = value & 1 ? 0xEDB88320u ^ (value >> 1) : value >> 1;
            table[i] = value;
        }
        ready = true;
    }
    uint32_t crc = 0xFFFFFFFFu;
    for (size_t i = 0; i < length; ++i) crc = table[(crc ^ bytes[i]) & 0xff] ^ (crc >> 8);
    return ~crc;
}

inline uint16_t ip_checksum(const uint8_t* header, size_t length) {
    uint32_t sum = 0;
    for (size_t i = 0; i + 1 < length; i += 2) sum += uint32_t(header[i] << 8 | header[i + 1]);
    while (sum >> 16) sum = (sum & 0xffff) + (sum >> 16);
    return uint16_t(~sum);
}

inline void put16(std::vector<uint8_t>& bytes, size_t at, uint16_t value) {
    bytes[at] = uint8_t(value >> 8);
    bytes[at + 1] = uint8_t(value);
}

inline void put32(std::vector<uint8_t>& bytes, size_t at, uint32_t value) {
    for (int i = 0; i < 4; ++i) bytes[at + i] = uint8_t(value >> (24 - 8 * i));
}

inline uint16_t get16(const uint8_t* bytes) { return uint16_t(bytes[0] << 8 | bytes[1]); }

inline uint32_t get32(const uint8_t* bytes) {
    return uint32_t(bytes[0]) << 24 | uint32_t(bytes[1]) << 16 | uint32_t(bytes[2]) << 8 | bytes[3];
}

struct UdpAddress {
    Mac source_mac;
    Mac dest_mac;
    uint32_t source_ip = 0;
    uint32_t dest_ip = 0;
    uint16_t source_port = 0;
    uint16_t dest_port = 0;
    uint8_t ttl = 64;
    bool dont_fragment = true;
};

// Frame from destination MAC to the end of the padding, without FCS
inline std::vector<uint8_t> udp_frame(const UdpAddress& address, const std::vector<uint8_t>& payload) {
    size_t length = 42 + payload.size();
    std::vector<uint8_t> frame(length < 60 ? 60 : length, 0);
    for (int i = 0; i < 6; ++i) {
        frame[i] = address.dest_mac.bytes[i];
        frame[6 + i] = address.source_mac.bytes[i];
    }
    put16(frame, 12, 0x0800);

    // IPv4 header
    frame[14] = 0x45;
    put16(frame, 16, uint16_t(28 + payload.size()));
    put16(frame, 20, address.dont_fragment ? 0x4000 : 0);
    frame[22] = address.ttl;
    frame[23] = 17;
    put32(frame, 26, address.source_ip);
    put32(frame, 30, address.dest_ip);
    put16(frame, 24, ip_checksum(&frame[14], 20));

    // UDP header, checksum left zero
    put16(frame, 34, address.source_port);
    put16(frame, 36, address.dest_port);
    put16(frame, 38, uint16_t(8 + payload.size()));
    for (size_t i = 0; i < payload.size(); ++i) frame[42 + i] = payload[i];
    return frame;
}

// Preamble, SFD, frame and FCS as they go on the wire
inline std::vector<uint8_t> wire_bytes(const std::vector<uint8_t>& frame) {
    std::vector<uint8_t> wire(7, 0x55);
    wire.push_back(0xD5);
    wire.insert(wire.end(), frame.begin(), frame.end());
    uint32_t fcs = crc32(frame.data(), frame.size());
    for (int i = 0; i < 4; ++i) wire.push_back(uint8_t(fcs >> (8 * i)));
    return wire;
}

// Result of checking a received publication frame
struct ParsedUdp {
    bool good = false;
    std::string error;
    std::vector<uint8_t> payload;
};

// Check preamble, SFD, FCS and every header field against the port's registers.
inline ParsedUdp parse_udp(const std::vector<uint8_t>& wire, const UdpAddress& expected) {
    ParsedUdp out;
    auto fail = [&](const std::string& text) {
        out.error = text;
        return out;
    };
    if (wire.size() < 8 + 64) return fail("frame of " + std::to_string(wire.size()) + " bytes is too short");
    for (int i = 0; i < 7; ++i)
        if (wire[i] != 0x55) return fail("preamble byte " + std::to_string(i) + " is not 0x55");
    if (wire[7] != 0xD5) return fail("no SFD after seven preamble bytes");

    const uint8_t* frame = wire.data() + 8;
    size_t length = wire.size() - 8;
    uint32_t fcs = crc32(frame, length - 4);
    uint32_t sent = uint32_t(frame[length - 4]) | uint32_t(frame[length - 3]) << 8 | uint32_t(frame[length - 2]) << 16 |
                    uint32_t(frame[length - 1]) << 24;
    if (fcs != sent) return fail("bad FCS");
    if (length > 1518) return fail("frame longer than 1,518 bytes");

    for (int i = 0; i < 6; ++i) {
        if (frame[i] != expected.dest_mac.bytes[i]) return fail("destination MAC differs from DEST_MAC");
        if (frame[6 + i] != expected.source_mac.bytes[i]) return fail("source MAC differs from SOURCE_MAC");
    }
    if (get16(frame + 12) != 0x0800) return fail("EtherType is not IPv4");

    // IPv4 header
    const uint8_t* ip = frame + 14;
    if (ip[0] != 0x45) return fail("IPv4 version and IHL are not 0x45");
    if (ip[1] != 0) return fail("TOS is not zero");
    uint16_t total = get16(ip + 2);
    if (get16(ip + 4) != 0) return fail("identification is not zero");
    if (get16(ip + 6) != 0x4000) return fail("flags and offset are not DF only");
    if (ip[8] != expected.ttl) return fail("TTL differs from the TTL register");
    if (ip[9] != 17) return fail("protocol is not UDP");
    if (ip_checksum(ip, 20) != 0) return fail("IPv4 header checksum is wrong");
    if (get32(ip + 12) != expected.source_ip) return fail("source IP differs from SOURCE_IP");
    if (get32(ip + 16) != expected.dest_ip) return fail("destination IP differs from DEST_IP");
    if (total < 28 || size_t(14 + total) > length - 4) return fail("IPv4 total length does not fit the frame");

    // UDP header
    const uint8_t* udp = ip + 20;
    if (get16(udp) != expected.source_port) return fail("UDP source port differs from UDP_PORTS");
    if (get16(udp + 2) != expected.dest_port) return fail("UDP destination port differs from UDP_PORTS");
    if (get16(udp + 4) != total - 20) return fail("UDP length disagrees with the IPv4 length");
    if (get16(udp + 6) != 0) return fail("UDP checksum is not zero");

    size_t payload = total - 28u;
    size_t padded = 42 + payload < 60 ? 60 : 42 + payload;
    if (padded + 4 != length) return fail("frame length disagrees with the IPv4 length");
    out.payload.assign(udp + 8, udp + 8 + payload);
    out.good = true;
    return out;
}

}  // namespace top
