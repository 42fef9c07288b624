// Feed and publication formats
#include "formats.h"

namespace lob {

namespace {

void put16(uint8_t* out, uint16_t value) {
    out[0] = uint8_t(value >> 8);
    out[1] = uint8_t(value);
}

void put32(uint8_t* out, uint32_t value) {
    for (int i = 0; i < 4; ++i) out[i] = uint8_t(value >> (24 - 8 * i));
}

void put64(uint8_t* out, uint64_t value) {
    for (int i = 0; i < 8; ++i) out[i] = uint8_t(value >> (56 - 8 * i));
}

uint16_t get16(const uint8_t* bytes) {
    return uint16_t(bytes[0] << 8 | bytes[1]);
}

uint32_t get32(const uint8_t* bytes) {
    uint32_t value = 0;
    for (int i = 0; i < 4; ++i) value = value << 8 | bytes[i];
    return value;
}

uint64_t get64(const uint8_t* bytes) {
    uint64_t value = 0;
    for (int i = 0; i < 8; ++i) value = value << 8 | bytes[i];
    return value;
}

}  // namespace

// feed messages

void encode_message(const FeedMessage& message, uint8_t* out) {
    out[0] = message.type;
    out[1] = message.flags;
    put16(out + 2, message.instr);
    put32(out + 4, uint32_t(message.price));
    put32(out + 8, message.qty);
    put32(out + 12, 0);
}

FeedMessage decode_message(const uint8_t* bytes) {
    FeedMessage message;
    message.type = bytes[0];
    message.flags = bytes[1];
    message.instr = get16(bytes + 2);
    message.price = int32_t(get32(bytes + 4));
    message.qty = get32(bytes + 8);
    return message;
}

std::vector<uint8_t> encode_packet(const FeedPacket& packet) {
    std::vector<uint8_t> bytes(kFeedHeaderBytes + kFeedMessageBytes * packet.messages.size(), 0);
    bytes[0] = packet.channel;
    bytes[1] = uint8_t(packet.messages.size());
    put16(&bytes[2], packet.session);
    put64(&bytes[8], packet.seq);
    for (size_t i = 0; i < packet.messages.size(); ++i)
        encode_message(packet.messages[i], &bytes[kFeedHeaderBytes + kFeedMessageBytes * i]);
    return bytes;
}

PacketCheck decode_header(const uint8_t* bytes, size_t length, FeedHeader* header) {
    if (length < kFeedHeaderBytes) return PacketCheck::kShort;
    header->channel = bytes[0];
    header->count = bytes[1];
    header->session = get16(bytes + 2);
    header->seq = get64(bytes + 8);
    if (header->count > kFeedMaxMessages) return PacketCheck::kCount;
    if (length != kFeedHeaderBytes + kFeedMessageBytes * header->count) return PacketCheck::kLength;
    return PacketCheck::kGood;
}

PacketCheck decode_packet(const uint8_t* bytes, size_t length, FeedPacket* packet) {
    FeedHeader header;
    PacketCheck check = decode_header(bytes, length, &header);
    if (check != PacketCheck::kGood) return check;
    packet->channel = header.channel;
    packet->session = header.session;
    packet->seq = header.seq;
    packet->messages.clear();
    for (unsigned i = 0; i < header.count; ++i)
        packet->messages.push_back(decode_message(bytes + kFeedHeaderBytes + kFeedMessageBytes * i));
    return PacketCheck::kGood;
}

// publication frames

bool PublicationRecord::operator==(const PublicationRecord& other) const {
    if (channel != other.channel || flags != other.flags || instr != other.instr) return false;
    if (rxtime != other.rxtime || lastseq != other.lastseq || levels != other.levels) return false;
    for (int level = 0; level < levels; ++level) {
        if (bid_price[level] != other.bid_price[level] || bid_qty[level] != other.bid_qty[level]) return false;
        if (ask_price[level] != other.ask_price[level] || ask_qty[level] != other.ask_qty[level]) return false;
    }
    return true;
}

void encode_frame_header(const FrameHeader& header, uint8_t* out) {
    out[0] = header.port;
    out[1] = header.count;
    out[2] = header.levels;
    out[3] = 0;
    put32(out + 4, header.sent);
    put64(out + 8, header.pubseq);
}

FrameHeader decode_frame_header(const uint8_t* bytes) {
    FrameHeader header;
    header.port = bytes[0];
    header.count = bytes[1];
    header.levels = bytes[2];
    header.sent = get32(bytes + 4);
    header.pubseq = get64(bytes + 8);
    return header;
}

void encode_record(const PublicationRecord& record, uint8_t* out) {
    out[0] = record.channel;
    out[1] = record.flags;
    put16(out + 2, record.instr);
    put32(out + 4, record.rxtime);
    put64(out + 8, record.lastseq);

    uint8_t* bids = out + 16;
    uint8_t* asks = out + 16 + 8 * record.levels;
    for (int level = 0; level < record.levels; ++level) {
        put32(bids + 8 * level, uint32_t(record.bid_price[level]));
        put32(bids + 8 * level + 4, record.bid_qty[level]);
        put32(asks + 8 * level, uint32_t(record.ask_price[level]));
        put32(asks + 8 * level + 4, record.ask_qty[level]);
    }
}

PublicationRecord decode_record(const uint8_t* bytes, int levels) {
    PublicationRecord record;
    record.levels = levels;
    record.channel = bytes[0];
    record.flags = bytes[1];
    record.instr = get16(bytes + 2);
    record.rxtime = get32(bytes + 4);
    record.lastseq = get64(bytes + 8);

    const uint8_t* bids = bytes + 16;
    const uint8_t* asks = bytes + 16 + 8 * levels;
    for (int level = 0; level < levels; ++level) {
        record.bid_price[level] = int32_t(get32(bids + 8 * level));
        record.bid_qty[level] = get32(bids + 8 * level + 4);
        record.ask_price[level] = int32_t(get32(asks + 8 * level));
        record.ask_qty[level] = get32(asks + 8 * level + 4);
    }
    return record;
}

// Only bits 11:0 of rd_instr are sent, so a slot with no feed ID shows instrument 0.
PublicationRecord build_record(const EngineRecord& state, unsigned channel, int levels) {
    PublicationRecord record;
    record.levels = levels;
    record.channel = uint8_t(channel);
    record.flags = state.flags & 7;
    record.instr = state.instr & 0xfff;
    record.rxtime = state.time;
    record.lastseq = state.seq;
    for (int level = 0; level < levels; ++level) {
        record.bid_price[level] = state.bid_price[level];
        record.bid_qty[level] = state.bid_qty[level];
        record.ask_price[level] = state.ask_price[level];
        record.ask_qty[level] = state.ask_qty[level];
    }
    return record;
}

std::vector<uint8_t> record_to_bytes(const EngineRecord& state, unsigned channel, int levels) {
    std::vector<uint8_t> bytes(record_bytes(levels));
    encode_record(build_record(state, channel, levels), bytes.data());
    return bytes;
}

std::vector<uint8_t> encode_frame(const FrameHeader& header, const std::vector<PublicationRecord>& records) {
    size_t size = record_bytes(header.levels);
    std::vector<uint8_t> bytes(kFrameHeaderBytes + size * records.size(), 0);
    encode_frame_header(header, bytes.data());
    for (size_t i = 0; i < records.size(); ++i) encode_record(records[i], &bytes[kFrameHeaderBytes + size * i]);
    return bytes;
}

bool decode_frame(const uint8_t* bytes, size_t length, FrameHeader* header, std::vector<PublicationRecord>* records) {
    if (length < kFrameHeaderBytes) return false;
    *header = decode_frame_header(bytes);
    if (header->levels != 5 && header->levels != 6) return false;
    if (header->count < 1 || header->count > frame_records(header->levels)) return false;
    size_t size = record_bytes(header->levels);
    if (length != kFrameHeaderBytes + size * header->count) return false;

    records->clear();
    for (unsigned i = 0; i < header->count; ++i)
        records->push_back(decode_record(bytes + kFrameHeaderBytes + size * i, header->levels));
    return true;
}

// 16-byte words

std::vector<Word128> to_words(const std::vector<uint8_t>& bytes) {
    std::vector<Word128> words((bytes.size() + 15) / 16);
    for (size_t i = 0; i < bytes.size(); ++i) {
        Word128& word = words[i / 16];
        unsigned position = unsigned(i % 16);
        if (position < 8) {
            word.high |= uint64_t(bytes[i]) << (56 - 8 * position);
        } else {
            word.low |= uint64_t(bytes[i]) << (56 - 8 * (position - 8));
        }
    }
    return words;
}

std::vector<uint8_t> from_words(const std::vector<Word128>& words, size_t length) {
    std::vector<uint8_t> bytes(length, 0);
    for (size_t i = 0; i < length && i / 16 < words.size(); ++i) {
        const Word128& word = words[i / 16];
        unsigned position = unsigned(i % 16);
        bytes[i] = position < 8 ? uint8_t(word.high >> (56 - 8 * position)) : uint8_t(word.low >> (56 - 8 * (position - 8)));
    }
    return bytes;
}

}  // namespace lob
