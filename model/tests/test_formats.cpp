// Format tests
#include <vector>

#include "../engine_model.h"
#include "../formats.h"
#include "runner.h"

using namespace lob;

namespace {

std::vector<uint8_t> bytes_of(std::initializer_list<int> list) {
    std::vector<uint8_t> bytes;
    for (int value : list) bytes.push_back(uint8_t(value));
    return bytes;
}

bool range_equal(const std::vector<uint8_t>& bytes, size_t offset, const std::vector<uint8_t>& expected) {
    if (offset + expected.size() > bytes.size()) return false;
    for (size_t i = 0; i < expected.size(); ++i)
        if (bytes[offset + i] != expected[i]) return false;
    return true;
}

bool all_zero(const std::vector<uint8_t>& bytes, size_t from, size_t to) {
    for (size_t i = from; i < to; ++i)
        if (bytes[i] != 0) return false;
    return true;
}

EngineRecord sample_record() {
    EngineRecord state;
    state.instr = 0x1000 | 0x123;
    state.flags = kFlagStale | kFlagAskEmpty;
    state.seq = 0x1122334455667788ull;
    state.time = 0xa0b0c0d0u;
    state.bid_price[0] = 100;
    state.bid_qty[0] = 7;
    state.bid_price[1] = 99;
    state.bid_qty[1] = 0x01020304;
    state.ask_price[0] = -100;
    state.ask_qty[0] = 9;
    return state;
}

}  // namespace

TEST(formats, feed_packet_bytes) {
    FeedPacket packet;
    packet.channel = 1;
    packet.session = 0x1234;
    packet.seq = 0x0102030405060708ull;
    FeedMessage level;
    level.type = kFeedLevelSet;
    level.flags = kFeedAsk | kFeedSnapshotLevel;
    level.instr = 0x0abc;
    level.price = -2;
    level.qty = 0x00010203;
    FeedMessage heartbeat;
    packet.messages = {level, heartbeat};

    std::vector<uint8_t> bytes = encode_packet(packet);
    CHECK_EQ(size_t(48), bytes.size());
    CHECK(range_equal(bytes, 0, bytes_of({1, 2, 0x12, 0x34, 0, 0, 0, 0, 1, 2, 3, 4, 5, 6, 7, 8})));
    CHECK(range_equal(bytes, 16, bytes_of({1, 3, 0x0a, 0xbc, 0xff, 0xff, 0xff, 0xfe, 0, 1, 2, 3, 0, 0, 0, 0})));
    CHECK(range_equal(bytes, 32, bytes_of({4, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0})));

    FeedPacket back;
    CHECK(decode_packet(bytes.data(), bytes.size(), &back) == PacketCheck::kGood);
    CHECK_EQ(0x1234u, unsigned(back.session));
    CHECK_EQ(size_t(2), back.messages.size());
    CHECK_EQ(-2, back.messages[0].price);
    CHECK_EQ(0x0abcu, unsigned(back.messages[0].instr));
    CHECK_EQ(3u, unsigned(back.messages[0].flags));
}

TEST(formats, feed_header_checks) {
    FeedPacket packet;
    packet.messages.resize(91);
    std::vector<uint8_t> full = encode_packet(packet);
    CHECK_EQ(kFeedMaxBytes, full.size());
    CHECK_EQ(size_t(1472), full.size());
    FeedHeader header;
    CHECK(decode_header(full.data(), full.size(), &header) == PacketCheck::kGood);

    std::vector<uint8_t> bad = full;
    bad[1] = 92;
    CHECK(decode_header(bad.data(), bad.size(), &header) == PacketCheck::kCount);
    CHECK(decode_header(full.data(), full.size() - 1, &header) == PacketCheck::kLength);
    CHECK(decode_header(full.data(), 15, &header) == PacketCheck::kShort);
}

TEST(formats, record_bytes_five_levels) {
    std::vector<uint8_t> bytes = record_to_bytes(sample_record(), 1, 5);
    CHECK_EQ(size_t(96), bytes.size());
    CHECK(range_equal(bytes, 0, bytes_of({1, 5, 0x01, 0x23, 0xa0, 0xb0, 0xc0, 0xd0})));
    CHECK(range_equal(bytes, 8, bytes_of({0x11, 0x22, 0x33, 0x44, 0x55, 0x66, 0x77, 0x88})));
    CHECK(range_equal(bytes, 16, bytes_of({0, 0, 0, 100, 0, 0, 0, 7, 0, 0, 0, 99, 1, 2, 3, 4})));
    CHECK(all_zero(bytes, 32, 56));
    CHECK(range_equal(bytes, 56, bytes_of({0xff, 0xff, 0xff, 0x9c, 0, 0, 0, 9})));
    CHECK(all_zero(bytes, 64, 96));

    PublicationRecord back = decode_record(bytes.data(), 5);
    CHECK(back == build_record(sample_record(), 1, 5));
}

TEST(formats, record_bytes_six_levels) {
    EngineRecord state = sample_record();
    state.bid_price[5] = 50;
    state.bid_qty[5] = 5;
    state.ask_price[5] = 60;
    state.ask_qty[5] = 6;
    std::vector<uint8_t> bytes = record_to_bytes(state, 0, 6);
    CHECK_EQ(size_t(112), bytes.size());
    CHECK_EQ(0, int(bytes[0]));
    CHECK(range_equal(bytes, 56, bytes_of({0, 0, 0, 50, 0, 0, 0, 5})));
    CHECK(range_equal(bytes, 64, bytes_of({0xff, 0xff, 0xff, 0x9c, 0, 0, 0, 9})));
    CHECK(range_equal(bytes, 104, bytes_of({0, 0, 0, 60, 0, 0, 0, 6})));
}

TEST(formats, frame_header_and_frame) {
    FrameHeader header;
    header.port = 1;
    header.count = 2;
    header.levels = 5;
    header.sent = 0x01020304;
    header.pubseq = 0x0a0b0c0d0e0f1011ull;
    std::vector<PublicationRecord> records = {build_record(sample_record(), 0, 5), build_record(EngineRecord(), 1, 5)};
    std::vector<uint8_t> bytes = encode_frame(header, records);
    CHECK_EQ(size_t(16 + 2 * 96), bytes.size());
    CHECK(range_equal(bytes, 0, bytes_of({1, 2, 5, 0, 1, 2, 3, 4, 0x0a, 0x0b, 0x0c, 0x0d, 0x0e, 0x0f, 0x10, 0x11})));

    FrameHeader back;
    std::vector<PublicationRecord> back_records;
    CHECK(decode_frame(bytes.data(), bytes.size(), &back, &back_records));
    CHECK_EQ(size_t(2), back_records.size());
    CHECK(back_records[0] == records[0]);
    CHECK(back_records[1] == records[1]);
    CHECK(!decode_frame(bytes.data(), bytes.size() - 1, &back, &back_records));

    // check the record and frame sizes at five and six levels
    CHECK_EQ(14u, frame_records(5));
    CHECK_EQ(13u, frame_records(6));
    CHECK_EQ(size_t(96), record_bytes(5));
    CHECK_EQ(size_t(112), record_bytes(6));
    bytes[1] = 15;
    CHECK(!decode_frame(bytes.data(), 16 + 15 * 96, &back, &back_records));
}

TEST(formats, word_order) {
    std::vector<uint8_t> bytes;
    for (int i = 0; i < 20; ++i) bytes.push_back(uint8_t(i + 1));
    std::vector<Word128> words = to_words(bytes);
    CHECK_EQ(size_t(2), words.size());
    CHECK_EQ(0x0102030405060708ull, words[0].high);
    CHECK_EQ(0x090a0b0c0d0e0f10ull, words[0].low);
    CHECK_EQ(0x1112131400000000ull, words[1].high);
    CHECK(from_words(words, 20) == bytes);
}
