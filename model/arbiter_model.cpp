// Line arbiter and decoder model
#include "arbiter_model.h"

#include <algorithm>
#include <cmath>
#include <limits>
#include <stdexcept>

namespace lob {

ArbiterModel::ArbiterModel(const ArbiterConfig& config) : config_(config) {
    reset(0);
}

void ArbiterModel::reset(uint64_t time_ns) {
    now_ = time_ns;
    for (Line& line : lines_) {
        line.fifo.clear();
        line.level = 0;
        line.quiet_since = time_ns;
    }
    reading_ = Reading();
    synchronized_ = false;
    session_ = 0;
    has_previous_ = false;
    previous_session_ = 0;
    expect_ = 0;
    waiting_ = false;
    exclude_[0] = exclude_[1] = false;
    older_active_ = false;
    line_a_dropped_ = false;
    decided_ = false;
    older_gap_seen_ = false;
    for (MapEntry& entry : map_) entry = MapEntry();
    counters_ = ArbiterCounters();
}

void ArbiterModel::clear_output() {
    output_[0].clear();
    output_[1].clear();
}

bool ArbiterModel::holding(int line) const {
    return !lines_[line].fifo.empty() || (reading_.active && reading_.line == line);
}

// A line that holds a packet is never silent, however long the packet waits.
bool ArbiterModel::line_up(int line) const {
    const Line& state = lines_[line];
    if (!state.link) return false;
    return holding(line) || now_ - state.quiet_since < config_.line_timeout_ns;
}

// inputs

void ArbiterModel::packet(uint64_t time_ns, int line, const std::vector<uint8_t>& payload, uint32_t rxtime) {
    advance(time_ns);

    // drop what the receive FIFO cannot hold
    Packet packet;
    packet.payload = payload;
    packet.rxtime = rxtime;
    packet.arrival_ns = time_ns;
    packet.words = 1 + unsigned((payload.size() + 15) / 16);
    Line& state = lines_[line];
    if (payload.size() > kFeedMaxBytes || state.level + packet.words > config_.fifo_words) {
        counters_.overflow++;
    } else {
        state.level += packet.words;
        state.fifo.push_back(std::move(packet));
    }
    run_until(time_ns);
}

void ArbiterModel::packet(uint64_t time_ns, int line, const std::vector<uint8_t>& payload) {
    packet(time_ns, line, payload, uint32_t(time_ns / 8));
}

// A line whose link returns is up at once and starts a new silence.
void ArbiterModel::link(uint64_t time_ns, int line, bool up) {
    advance(time_ns);
    if (up && !lines_[line].link) lines_[line].quiet_since = now_;
    lines_[line].link = up;
    run_until(time_ns);
}

void ArbiterModel::flush(uint64_t time_ns, int line) {
    advance(time_ns);
    if (holding(line)) lines_[line].quiet_since = now_;
    if (reading_.active && reading_.line == line) reading_.active = false;
    lines_[line].fifo.clear();
    lines_[line].level = 0;
    run_until(time_ns);
}

void ArbiterModel::write_map(uint64_t time_ns, unsigned instr, bool valid, unsigned engine, unsigned slot) {
    advance(time_ns);
    MapEntry& entry = map_[instr & (kInstruments - 1)];
    const MapEntry old = entry;
    entry.valid = valid;
    entry.engine = engine & 1;
    entry.slot = slot & 127;

    // release the old slot first
    if (old.valid && (!valid || old.engine != entry.engine || old.slot != entry.slot)) {
        EngineMessage message;
        message.type = kMap;
        message.slot = old.slot;
        queue(old.engine, message, -1);
    }
    if (valid) {
        EngineMessage message;
        message.type = kMap;
        message.slot = entry.slot;
        message.instr = uint16_t(0x1000 | (instr & (kInstruments - 1)));
        queue(entry.engine, message, -1);
    }
    run_until(time_ns);
}

void ArbiterModel::write_base(uint64_t time_ns, unsigned engine, unsigned slot, int32_t base) {
    advance(time_ns);
    EngineMessage message;
    message.type = kBase;
    message.slot = slot & 127;
    message.price = base;
    queue(engine & 1, message, -1);
    run_until(time_ns);
}

void ArbiterModel::set_timeouts(uint64_t time_ns, uint64_t gap_timeout_ns, uint64_t line_timeout_ns) {
    advance(time_ns);
    config_.gap_timeout_ns = gap_timeout_ns;
    config_.line_timeout_ns = line_timeout_ns;
    run_until(time_ns);
}

bool ArbiterModel::set_exclude(uint64_t time_ns, int line, bool exclude) {
    advance(time_ns);
    if (!exclude || !exclude_[1 - line]) exclude_[line] = exclude;
    run_until(time_ns);
    return exclude_[line];
}

// time

void ArbiterModel::advance(uint64_t time_ns) {
    if (time_ns < now_) throw std::invalid_argument("arbiter events must come in time order");
    run_until(time_ns);
}

uint64_t ArbiterModel::next_event() const {
    uint64_t next = std::numeric_limits<uint64_t>::max();
    if (waiting_ && wait_start_ + config_.gap_timeout_ns > now_) next = wait_start_ + config_.gap_timeout_ns;
    uint64_t hold = line_b_hold();
    if (hold > now_ && hold < next) next = hold;
    uint64_t older_gap = older_gap_time();
    if (older_active_ && !older_gap_done_ && older_gap > now_ && older_gap < next) next = older_gap;
    for (int line = 0; line < kLines; ++line) {
        uint64_t timeout = lines_[line].quiet_since + config_.line_timeout_ns;
        if (lines_[line].link && !holding(line) && timeout > now_ && timeout < next) next = timeout;
    }
    return next;
}

void ArbiterModel::run_until(uint64_t time_ns) {
    if (time_ns < now_) time_ns = now_;
    for (;;) {
        if (reading_.active) {
            if (reading_.ready_ns > time_ns) break;
            finish_message();
            continue;
        }
        if (act()) continue;
        uint64_t next = next_event();
        if (next > time_ns) break;
        now_ = next;
    }
    now_ = time_ns;
}

// arbitration

void ArbiterModel::pop(int line) {
    Line& state = lines_[line];
    state.level -= state.fifo.front().words;
    state.fifo.pop_front();
    state.quiet_since = now_;
}

ArbiterModel::Head ArbiterModel::examine(int line) {
    Line& state = lines_[line];
    if (state.fifo.empty()) return Head::kEmpty;
    const Packet& packet = state.fifo.front();
    FeedHeader header;
    bool good = decode_header(packet.payload.data(), packet.payload.size(), &header) == PacketCheck::kGood &&
                header.channel == config_.channel;
    bool previous = synchronized_ && has_previous_ && header.session == previous_session_;

    // a session 1 to 256 behind is older, any other is a restart
    bool older = synchronized_ && header.session != session_ && uint16_t(header.session - session_) >= 0xff00;

    // Line A's head is dropped first, so line B's head that meets a drop on
    // line A is sorted a cycle later.
    uint64_t sorted_ns = now_;
    if (line == 1 && line_a_dropped_ && line_a_drop_ns_ == now_) sorted_ns += uint64_t(config_.book_cycle_ns);
    bool dropping = exclude_[line] || !good || previous || older ||
                    (synchronized_ && header.session == session_ && header.seq + header.count <= expect_);
    if (dropping && !((previous || older) && older_restart(sorted_ns))) {
        if (line == 0) {
            line_a_dropped_ = true;
            line_a_drop_ns_ = now_;
        }
        decided_ = true;
        decided_ns_ = sorted_ns;
    }

    if (exclude_[line]) {
        counters_.excluded++;
        pop(line);
        return Head::kExcluded;
    }
    if (!good) {
        counters_.malformed++;
        pop(line);
        return Head::kDropped;
    }
    if ((previous || older) && older_restart(sorted_ns)) return Head::kRestart;
    if (previous || older) {
        if (!older_active_) {
            older_active_ = true;
            older_start_ = sorted_ns;
            older_seen_[0] = older_seen_[1] = false;
            older_gap_done_ = false;
        }
        older_seen_[line] = true;
        if (previous)
            counters_.old_session++;
        else
            counters_.older_session++;
        pop(line);
        return Head::kOlderSession;
    }

    if (!synchronized_) return Head::kUnsynchronized;
    if (header.session != session_) return Head::kRestart;
    if (header.seq + header.count <= expect_) {
        current_taken();
        counters_.duplicates++;
        pop(line);
        return Head::kDropped;
    }
    return header.seq <= expect_ ? Head::kUsable : Head::kAhead;
}

// The card's timer starts the cycle after the first older drop, which
// comes a cycle after its head is sorted, and its compare and flag are
// registered, so a head sorted gap_timeout + 3 cycles or more after the
// first older head is a restart. The limit is set half a cycle earlier, which
// keeps the compare exact under the clock's drift and the rounding to ns.
uint64_t ArbiterModel::older_end() const {
    return older_start_ + uint64_t(std::ceil(double(config_.gap_timeout_ns) + 2.5 * config_.book_cycle_ns));
}

bool ArbiterModel::older_expired(uint64_t time_ns) const {
    return older_active_ && time_ns >= older_end();
}

// A head decided in the cycle before holds the older-only gap off by a
// cycle, as a sorted head does in the card.
uint64_t ArbiterModel::older_gap_time() const {
    uint64_t held = decided_ ? decided_ns_ + uint64_t(std::ceil(1.5 * config_.book_cycle_ns)) : 0;
    return std::max(older_end(), held);
}

// The older-only gap takes the decision of the cycle after it, so a line B
// head that reaches the arbiter in the gap's cycle is decided a cycle late,
// together with a line A head that arrives a cycle after it, and line A
// goes first on a restart. Returns the end of that hold, or zero.
uint64_t ArbiterModel::line_b_hold() const {
    if (!older_gap_seen_ || lines_[1].fifo.empty()) return 0;
    uint64_t arrival = lines_[1].fifo.front().arrival_ns;
    if (arrival <= older_gap_ns_ || double(arrival - older_gap_ns_) >= config_.book_cycle_ns) return 0;
    return arrival + uint64_t(std::ceil(1.5 * config_.book_cycle_ns));
}

// Older packets alone for gap_timeout on both lines make the next older head
// a restart.
bool ArbiterModel::older_restart(uint64_t time_ns) const {
    return older_expired(time_ns) && older_seen_[0] && older_seen_[1];
}

// Older packets from every line that is up give one gap.
bool ArbiterModel::older_alone() const {
    if (!older_expired(now_) || older_gap_done_ || now_ < older_gap_time()) return false;
    for (int line = 0; line < kLines; ++line)
        if (!older_seen_[line] && counts_up(line)) return false;
    return true;
}

bool ArbiterModel::act() {
    if (reading_.active) return false;

    // Drop heads that can never be used. A head of an older session carries
    // nothing for the current one, so its drop leaves the wait running.
    bool dropped = false;
    bool older = false;
    Head head[kLines];
    FeedHeader header[kLines];
    for (int line = 0; line < kLines; ++line) {
        for (;;) {
            head[line] = examine(line);
            if (head[line] == Head::kDropped)
                dropped = true;
            else if (head[line] == Head::kOlderSession || head[line] == Head::kExcluded)
                older = true;
            else
                break;
        }
        if (head[line] != Head::kEmpty) {
            const Packet& packet = lines_[line].fifo.front();
            decode_header(packet.payload.data(), packet.payload.size(), &header[line]);
        }
    }

    // take the lower usable head, line A on a tie
    int pick = -1;
    for (int line = 0; line < kLines; ++line)
        if (head[line] == Head::kUsable && (pick < 0 || header[line].seq < header[pick].seq)) pick = line;
    if (pick >= 0) {
        waiting_ = false;
        start(pick, header[pick]);
        return true;
    }

    // adopt the first packet after reset
    for (int line = 0; line < kLines; ++line)
        if (head[line] == Head::kUnsynchronized && (pick < 0 || header[line].seq < header[pick].seq)) pick = line;
    if (pick >= 0) {
        synchronized_ = true;
        session_ = header[pick].session;
        has_previous_ = false;
        current_taken();
        expect_ = header[pick].seq;
        waiting_ = false;
        declare_gap();
        start(pick, header[pick]);
        return true;
    }

    // adopt a new session
    for (int line = 0; line < kLines && pick < 0; ++line)
        if (head[line] == Head::kRestart && !(line == 1 && now_ < line_b_hold())) pick = line;
    if (pick >= 0) {
        counters_.restarts++;
        current_taken();
        previous_session_ = session_;
        has_previous_ = true;
        session_ = header[pick].session;
        expect_ = header[pick].seq;
        waiting_ = false;
        declare_gap();
        start(pick, header[pick]);
        return true;
    }

    // Every head left is ahead or absent, so none can be taken. A line that
    // is down is still read, so a frame it committed is never thrown away.
    int up = 0;
    int up_ahead = 0;
    uint64_t lowest = std::numeric_limits<uint64_t>::max();
    for (int line = 0; line < kLines; ++line) {
        if (head[line] == Head::kAhead && header[line].seq < lowest) lowest = header[line].seq;
        if (!counts_up(line)) continue;
        up++;
        if (head[line] == Head::kAhead) up_ahead++;
    }
    bool any_ahead = lowest != std::numeric_limits<uint64_t>::max();

    // Wait while any head is ahead, whether its line is up or down. A line
    // that is up with nothing at its head does not hold the wait off, and a
    // dropped head was taken, so the wait starts again from here.
    bool waits = synchronized_ && any_ahead;
    if (dropped || !waits) waiting_ = false;

    // declare the gap of older packets alone with no head present
    if (head[0] == Head::kEmpty && head[1] == Head::kEmpty && older_alone()) {
        older_gap_done_ = true;
        older_gap_seen_ = true;
        older_gap_ns_ = now_;
        declare_gap();
        return true;
    }
    if (!waits) return dropped || older;
    if (!waiting_) {
        waiting_ = true;
        wait_start_ = now_;
    }

    // declare a gap by timer, high water or a lone line
    bool high = lines_[0].level > config_.high_water || lines_[1].level > config_.high_water;
    bool expired = now_ - wait_start_ >= config_.gap_timeout_ns;
    bool lone = up_ahead == up && up <= 1;
    if (expired || high || lone) {
        waiting_ = false;
        expect_ = lowest;
        declare_gap();
        return true;
    }
    return dropped || older;
}

void ArbiterModel::start(int line, const FeedHeader& header) {
    current_taken();
    reading_.active = true;
    reading_.line = line;
    reading_.packet = lines_[line].fifo.front();
    reading_.header = header;
    pop(line);
    counters_.packets++;

    unsigned skip = unsigned(expect_ - header.seq);
    counters_.skipped += skip;
    reading_.index = skip;
    const uint8_t* first = reading_.packet.payload.data() + kFeedHeaderBytes + kFeedMessageBytes * skip;
    reading_.ready_ns = now_ + config_.word_ns * (1 + skip) + message_cost(decode_message(first));
}

uint64_t ArbiterModel::message_cost(const FeedMessage& message) const {
    bool engine = message.type >= kFeedLevelSet && message.type <= kFeedSnapEnd && message.instr < kInstruments &&
                  map_[message.instr].valid;
    return engine ? config_.message_ns : config_.word_ns;
}

void ArbiterModel::finish_message() {
    now_ = reading_.ready_ns;
    const uint8_t* bytes = reading_.packet.payload.data() + kFeedHeaderBytes + kFeedMessageBytes * reading_.index;
    uint64_t seq = reading_.header.seq + reading_.index;
    decode(decode_message(bytes), seq, reading_.packet.rxtime, reading_.line);
    expect_ = seq + 1;
    counters_.applied++;

    reading_.index++;
    if (reading_.index >= reading_.header.count) {
        reading_.active = false;
        lines_[reading_.line].quiet_since = now_;
        return;
    }
    reading_.ready_ns = now_ + message_cost(decode_message(bytes + kFeedMessageBytes));
}

void ArbiterModel::declare_gap() {
    counters_.gaps++;
    EngineMessage message;
    message.type = kGap;
    queue(0, message, -1);
    queue(1, message, -1);
}

// decoder

void ArbiterModel::decode(const FeedMessage& message, uint64_t seq, uint32_t rxtime, int line) {
    if (message.type == kFeedHeartbeat) {
        counters_.heartbeats++;
        return;
    }
    if (message.type < kFeedLevelSet || message.type > kFeedSnapEnd) {
        counters_.unknown_type++;
        return;
    }

    // IDs above 4095 are not folded onto the map
    if (message.instr >= kInstruments || !map_[message.instr].valid) {
        counters_.unmapped++;
        return;
    }
    const MapEntry& entry = map_[message.instr];
    EngineMessage out;
    out.type = message.type == kFeedLevelSet ? kLevelSet : message.type == kFeedSnapBegin ? kSnapBegin : kSnapEnd;
    out.slot = entry.slot;
    out.side = message.flags & kFeedAsk ? 1 : 0;
    out.snapshot = (message.flags & kFeedSnapshotLevel) != 0;
    out.price = message.price;
    out.qty = message.qty;
    out.seq = seq;
    out.time = rxtime;
    queue(entry.engine, out, line);
}

void ArbiterModel::queue(unsigned engine, const EngineMessage& message, int line) {
    QueuedMessage queued;
    queued.time_ns = now_;
    queued.line = line;
    queued.message = message;
    output_[engine].push_back(queued);
}

}  // namespace lob
