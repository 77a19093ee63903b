// Link frame formats
#pragma once

#include <cstdint>
#include <string>
#include <vector>

namespace tb {

// Frame bits F[N-1:0], F[N-1] sent first
struct Bits {
    int width = 0;
    uint64_t part[3] = {0, 0, 0};

    explicit Bits(int n = 0) : width(n) {}
    void set(int high, int low, uint64_t value);
    uint64_t get(int high, int low) const;
    bool bit(int index) const { return (part[index / 64] >> (index % 64)) & 1; }
    void flip(int index) { part[index / 64] ^= uint64_t(1) << (index % 64); }
};

// 128-bit descriptor, low holds D[63:0]
struct Descriptor {
    uint64_t low = 0;
    uint64_t high = 0;
    bool operator==(const Descriptor& other) const { return low == other.low && high == other.high; }
};

uint8_t crc8(const Bits& frame);
void seal(Bits& frame);
bool check_code_good(const Bits& frame);
std::vector<uint16_t> to_words(const Bits& frame, int word_bits);
Bits from_words(const std::vector<uint16_t>& words, int word_bits);

// Frame types as the first word gives them. A stray word is a first word that is neither a frame's nor the idle
// word.
enum FrameType { STRAY, IDLE, EVENT, COMPLETION, CONTROL, HEADER, LINK_INIT };
const char* type_name(FrameType type);

constexpr uint16_t INBOUND_IDLE = 0xCCC;
constexpr uint16_t OUTBOUND_IDLE = 0xCCCC;

// Type codes at the top of the first word: inbound three bits, outbound a prefix of its own length per type
constexpr int INBOUND_EVENT_CODE = 3, INBOUND_COMPLETION_CODE = 5, INBOUND_CONTROL_CODE = 0;
constexpr int OUTBOUND_HEADER_CODE = 0, OUTBOUND_EVENT_CODE = 15, OUTBOUND_CONTROL_CODE = 0x60,
              OUTBOUND_LINK_INIT_CODE = 0x63;

// Inbound control kinds
constexpr int IN_ACK = 0, IN_RETRY = 1, IN_INIT_REQUEST = 2;
// Outbound control kinds
constexpr int OUT_ACK = 0, OUT_RETRY = 1, OUT_REJECT = 3;

Bits inbound_event(int sequence, const Descriptor& descriptor, bool toggle = false);
Bits inbound_completion(int core, int sequence, int tag, bool toggle = false);
Bits inbound_control(int kind, int value);
Bits outbound_header(int core, int sequence, int count, int tag);
Bits outbound_event(int core, int sequence, const Descriptor& descriptor);
Bits outbound_control(int kind, int value, int freed, bool toggle = false);
Bits outbound_link_init(int next_inbound, int next_outbound, int free_slots, int epoch);

FrameType inbound_type(uint16_t first_word);
FrameType outbound_type(uint16_t first_word);
// Lengths in words from the first word, zero for an idle or stray word
int inbound_length(uint16_t first_word);
int outbound_length(uint16_t first_word);
// Bits of the type code of a frame, or of the idle word's that the type codes are compared with
int inbound_type_bits(FrameType type);
int outbound_type_bits(FrameType type);

Descriptor descriptor_of(const Bits& inbound_event);
Descriptor outbound_descriptor_of(const Bits& outbound_event);

// Test descriptor: flow, queue, unique id, index in the flow, check word
struct EventFields {
    int flow = 0;
    int queue = 0;
    uint32_t id = 0;
    uint32_t index = 0;
};
Descriptor make_descriptor(const EventFields& fields);
bool parse_descriptor(const Descriptor& descriptor, EventFields& fields);

std::string hex(const Bits& frame);

}  // namespace tb
