#pragma once

#include <array>
#include <cstdint>
#include <string>
#include <utility>
#include <vector>

namespace d2db {

using Bytes = std::vector<uint8_t>;

constexpr uint16_t kEtherType = 0x88B5;
constexpr int kMaxBandPayload = 1492;
constexpr int kMinBandPayload = 40;       // keeps a band data frame at the Ethernet minimum without padding
constexpr int kMaxRegisterAccesses = 180;
constexpr int kDescriptorBytes = 32;

// MESSAGE TYPES
enum MessageType : uint8_t {
    kBandData = 0x01,
    kBandEnd = 0x02,
    kRegisterWrite = 0x03,
    kRegisterRead = 0x04,
    kRegisterReply = 0x81,
    kDownloadStatus = 0x82,
};

// Ethernet CRC-32 (reflected 0xEDB88320, preset and final XOR all ones).
uint32_t crc32(const uint8_t* data, size_t size, uint32_t previous = 0);
inline uint32_t crc32(const Bytes& data) { return crc32(data.data(), data.size()); }

struct MacAddress {
    std::array<uint8_t, 6> bytes{};   // first byte on the wire first

    static MacAddress from_value(uint64_t value);   // bits 47:40 go first
    uint64_t value() const;
    bool operator==(const MacAddress& other) const { return bytes == other.bytes; }
};

constexpr uint64_t kRendererMac = 0x02005ED2DB00ull;   // MAC_HI:MAC_LO after reset
constexpr uint64_t kHostMac = 0x02005ED2DB01ull;

// Release 1's LAYER_MAP reset value, every tag enabled and in group 0
constexpr uint32_t kLayerMapReset = 0x0000FFFF;
constexpr uint8_t kFlagTwoSets = 1;    // descriptor byte 7 bit 0

struct Descriptor {
    uint16_t width = 2048;
    uint16_t length = 1;
    uint16_t dies = 1;
    uint8_t bank = 0;
    uint8_t flags = 0;
    std::array<uint16_t, 5> cv{{1024, 0, 0, 0, 0}};
    std::array<uint16_t, 5> ch{{1024, 0, 0, 0, 0}};
    uint32_t layer_map = kLayerMapReset;   // enable per tag in 15:0, group per tag in 31:16

    bool two_sets() const { return flags & kFlagTwoSets; }
    bool valid() const;
    Bytes encode() const;
    static Descriptor decode(const uint8_t* bytes);
};

// Header of every message, big-endian fields.
Bytes message_header(uint8_t type, uint8_t slot, uint16_t sequence, uint32_t stripe);

using RegisterAccess = std::pair<uint32_t, uint32_t>;   // address, data

Bytes register_write_message(uint16_t tag, const std::vector<RegisterAccess>& writes);
Bytes register_read_message(uint16_t tag, const std::vector<uint32_t>& addresses);
Bytes band_data_message(uint8_t slot, uint16_t sequence, uint32_t stripe, const uint8_t* payload, size_t size);
Bytes band_end_message(uint8_t slot, uint32_t stripe, uint32_t frames, uint32_t bytes, uint32_t crc,
                       const Descriptor& descriptor);

// Destination, source, EtherType, message, zero padding up to 60 bytes, FCS.
Bytes ethernet_frame(const MacAddress& destination, const MacAddress& source, const Bytes& message,
                     uint16_t ether_type = kEtherType);

// Slot stream as little-endian bytes. Zero words are appended when the stream is
// shorter than one minimum band data payload, which the dispatcher reads past.
Bytes slot_bytes(const std::vector<uint32_t>& words);

// Band data messages then the band end message of one download.
struct Download {
    std::vector<Bytes> messages;
    uint32_t frames = 0;
    uint32_t bytes = 0;
    uint32_t crc = 0;
};

// Splits the slot into payloads of at most 1,492 bytes, none shorter than 40.
Download make_download(uint8_t slot, uint32_t stripe, const Bytes& payload, const Descriptor& descriptor);

// Register writes split into frames of at most 180 accesses.
std::vector<Bytes> register_write_messages(uint16_t first_tag, const std::vector<RegisterAccess>& writes);

// DECODER
struct RegisterReply {
    uint16_t tag = 0;
    uint16_t status = 0;
    std::vector<RegisterAccess> accesses;
};

struct DownloadStatus {
    uint8_t slot = 0;
    uint16_t sequence = 0;
    uint32_t stripe = 0;
    uint8_t code = 0;
    uint8_t states = 0;             // slot 0 in 1:0, slot 1 in 3:2
    std::array<uint16_t, 2> passes{};
    uint32_t bytes = 0;

    int state(int slot_index) const { return (states >> (2 * slot_index)) & 3; }
};

struct DecodedFrame {
    MacAddress destination;
    MacAddress source;
    uint16_t ether_type = 0;
    uint8_t type = 0;
    uint8_t slot = 0;
    uint16_t sequence = 0;
    uint32_t stripe = 0;
    Bytes body;                      // message bytes after the 8-byte header, padding included
    RegisterReply reply;             // filled for type 0x81
    DownloadStatus status;           // filled for type 0x82
};

// Decodes any renderer message frame from destination through FCS. Returns false
// and sets error on a short frame, a bad FCS, another EtherType or a short body.
bool decode_frame(const Bytes& frame, DecodedFrame& decoded, std::string& error);

// frames.bin: u16 little-endian length then the frame, for each frame in order.
void write_frame_file(const std::string& path, const std::vector<Bytes>& frames);
std::vector<Bytes> read_frame_file(const std::string& path);

}  // namespace d2db
