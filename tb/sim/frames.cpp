// Link frame formats
#include "frames.h"

#include <cstdio>

namespace tb {

void Bits::set(int high, int low, uint64_t value) {
    for (int i = low; i <= high; i++) {
        uint64_t mask = uint64_t(1) << (i % 64);
        if ((value >> (i - low)) & 1) part[i / 64] |= mask;
        else part[i / 64] &= ~mask;
    }
}

uint64_t Bits::get(int high, int low) const {
    uint64_t value = 0;
    for (int i = high; i >= low; i--) value = (value << 1) | (bit(i) ? 1 : 0);
    return value;
}

// CRC-8, polynomial 0x2F, initial 0xFF, over F[N-1:8] most significant first
uint8_t crc8(const Bits& frame) {
    uint8_t crc = 0xFF;
    for (int i = frame.width - 1; i >= 8; i--) {
        int feedback = ((crc >> 7) & 1) ^ (frame.bit(i) ? 1 : 0);
        crc = uint8_t(crc << 1);
        if (feedback) crc ^= 0x2F;
    }
    return crc;
}

void seal(Bits& frame) { frame.set(7, 0, crc8(frame)); }

bool check_code_good(const Bits& frame) { return frame.get(7, 0) == crc8(frame); }

std::vector<uint16_t> to_words(const Bits& frame, int word_bits) {
    std::vector<uint16_t> words;
    for (int top = frame.width - 1; top >= 0; top -= word_bits)
        words.push_back(uint16_t(frame.get(top, top - word_bits + 1)));
    return words;
}

Bits from_words(const std::vector<uint16_t>& words, int word_bits) {
    Bits frame(int(words.size()) * word_bits);
    int top = frame.width - 1;
    for (uint16_t word : words) {
        frame.set(top, top - word_bits + 1, word);
        top -= word_bits;
    }
    return frame;
}

static void set_descriptor(Bits& frame, const Descriptor& descriptor) {
    frame.set(71, 8, descriptor.low);
    frame.set(135, 72, descriptor.high);
}

Descriptor descriptor_of(const Bits& frame) {
    Descriptor descriptor;
    descriptor.low = frame.get(71, 8);
    descriptor.high = frame.get(135, 72);
    return descriptor;
}

// An outbound event frame leaves out D[15:14], which must be zero, and carries D[127:16] and D[13:0]
Descriptor outbound_descriptor_of(const Bits& frame) {
    Descriptor descriptor;
    descriptor.low = frame.get(21, 8) | frame.get(69, 22) << 16;
    descriptor.high = frame.get(133, 70);
    return descriptor;
}

Bits inbound_event(int sequence, const Descriptor& descriptor, bool toggle) {
    Bits frame(144);
    frame.set(143, 141, INBOUND_EVENT_CODE);
    frame.set(140, 140, toggle);
    frame.set(139, 136, sequence & 15);
    set_descriptor(frame, descriptor);
    seal(frame);
    return frame;
}

Bits inbound_completion(int core, int sequence, int tag, bool toggle) {
    Bits frame(36);
    frame.set(35, 33, INBOUND_COMPLETION_CODE);
    frame.set(32, 31, core & 3);
    frame.set(30, 27, sequence & 15);
    frame.set(26, 14, tag & 0x1FFF);
    frame.set(13, 13, toggle);
    seal(frame);
    return frame;
}

Bits inbound_control(int kind, int value) {
    Bits frame(36);
    frame.set(35, 33, INBOUND_CONTROL_CODE);
    frame.set(32, 30, kind & 7);
    frame.set(29, 26, value & 15);
    seal(frame);
    return frame;
}

Bits outbound_header(int core, int sequence, int count, int tag) {
    Bits frame(32);
    frame.set(31, 30, OUTBOUND_HEADER_CODE);
    frame.set(29, 28, core & 3);
    frame.set(27, 24, sequence & 15);
    frame.set(23, 21, (count - 1) & 7);
    frame.set(20, 8, tag & 0x1FFF);
    seal(frame);
    return frame;
}

Bits outbound_event(int core, int sequence, const Descriptor& descriptor) {
    Bits frame(144);
    frame.set(143, 140, OUTBOUND_EVENT_CODE);
    frame.set(139, 138, core & 3);
    frame.set(137, 134, sequence & 15);
    frame.set(133, 70, descriptor.high);
    frame.set(69, 22, descriptor.low >> 16);
    frame.set(21, 8, descriptor.low & 0x3FFF);
    seal(frame);
    return frame;
}

Bits outbound_control(int kind, int value, int freed, bool toggle) {
    Bits frame(32);
    frame.set(31, 25, OUTBOUND_CONTROL_CODE);
    frame.set(24, 23, kind & 3);
    frame.set(22, 19, value & 15);
    frame.set(18, 10, kind == OUT_ACK ? (freed & 511) : 0);
    frame.set(9, 9, kind == OUT_REJECT && toggle);
    seal(frame);
    return frame;
}

Bits outbound_link_init(int next_inbound, int next_outbound, int free_slots, int epoch) {
    Bits frame(64);
    frame.set(63, 57, OUTBOUND_LINK_INIT_CODE);
    frame.set(56, 53, next_inbound & 15);
    frame.set(52, 49, next_outbound & 15);
    frame.set(48, 40, free_slots & 511);
    frame.set(39, 34, epoch & 63);
    seal(frame);
    return frame;
}

const char* type_name(FrameType type) {
    static const char* names[] = {"stray word", "idle word", "event", "completion", "control", "burst header",
                                  "link init"};
    return names[type];
}

FrameType inbound_type(uint16_t first_word) {
    if (first_word == INBOUND_IDLE) return IDLE;
    switch (first_word >> 9) {
        case INBOUND_EVENT_CODE: return EVENT;
        case INBOUND_COMPLETION_CODE: return COMPLETION;
        case INBOUND_CONTROL_CODE: return CONTROL;
        default: return STRAY;
    }
}

FrameType outbound_type(uint16_t first_word) {
    if (first_word == OUTBOUND_IDLE) return IDLE;
    if (first_word >> 14 == OUTBOUND_HEADER_CODE) return HEADER;
    if (first_word >> 12 == OUTBOUND_EVENT_CODE) return EVENT;
    if (first_word >> 9 == OUTBOUND_CONTROL_CODE) return CONTROL;
    if (first_word >> 9 == OUTBOUND_LINK_INIT_CODE) return LINK_INIT;
    return STRAY;
}

int inbound_length(uint16_t first_word) {
    switch (inbound_type(first_word)) {
        case EVENT: return 12;
        case COMPLETION: case CONTROL: return 3;
        default: return 0;
    }
}

int outbound_length(uint16_t first_word) {
    switch (outbound_type(first_word)) {
        case HEADER: case CONTROL: return 2;
        case EVENT: return 9;
        case LINK_INIT: return 4;
        default: return 0;
    }
}

int inbound_type_bits(FrameType type) { return type == STRAY ? 0 : 3; }

int outbound_type_bits(FrameType type) {
    switch (type) {
        case HEADER: return 2;
        case EVENT: return 4;
        case CONTROL: case LINK_INIT: case IDLE: return 7;
        default: return 0;
    }
}

// Payload layout: D[63:32] id, D[95:64] index in flow, D[127:96] check word
static uint32_t check_word(const EventFields& fields) {
    uint64_t mix = (uint64_t(fields.id) * 0x9E3779B97F4A7C15ull) ^ (uint64_t(fields.index) << 21)
                 ^ (uint64_t(fields.flow) << 7) ^ uint64_t(fields.queue);
    mix ^= mix >> 29;
    mix *= 0xBF58476D1CE4E5B9ull;
    mix ^= mix >> 32;
    return uint32_t(mix);
}

Descriptor make_descriptor(const EventFields& fields) {
    Descriptor descriptor;
    descriptor.low = uint64_t(fields.flow & 0x1FFF) | (uint64_t(fields.queue & 63) << 16)
                   | (uint64_t(fields.id) << 32);
    descriptor.high = uint64_t(fields.index) | (uint64_t(check_word(fields)) << 32);
    return descriptor;
}

bool parse_descriptor(const Descriptor& descriptor, EventFields& fields) {
    fields.flow = int(descriptor.low & 0x1FFF);
    fields.queue = int((descriptor.low >> 16) & 63);
    fields.id = uint32_t(descriptor.low >> 32);
    fields.index = uint32_t(descriptor.high & 0xFFFFFFFFull);
    bool reserved_clear = ((descriptor.low >> 13) & 7) == 0 && ((descriptor.low >> 22) & 0x3FF) == 0;
    return reserved_clear && uint32_t(descriptor.high >> 32) == check_word(fields);
}

std::string hex(const Bits& frame) {
    std::string text;
    char buffer[8];
    for (int top = frame.width - 1; top >= 0; top -= 4) {
        int low = top - 3 < 0 ? 0 : top - 3;
        snprintf(buffer, sizeof buffer, "%x", unsigned(frame.get(top, low)));
        text += buffer;
    }
    return text;
}

}  // namespace tb
