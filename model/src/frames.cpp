#include "d2db/frames.hpp"

#include <algorithm>
#include <fstream>

#include "d2db/geometry.hpp"

namespace d2db {

namespace {

void put16(Bytes& out, uint32_t value) {
    out.push_back(static_cast<uint8_t>(value >> 8));
    out.push_back(static_cast<uint8_t>(value));
}

void put32(Bytes& out, uint32_t value) {
    put16(out, value >> 16);
    put16(out, value & 0xFFFF);
}

uint16_t get16(const uint8_t* p) { return static_cast<uint16_t>(p[0] << 8 | p[1]); }
uint32_t get32(const uint8_t* p) { return static_cast<uint32_t>(get16(p)) << 16 | get16(p + 2); }

}  // namespace

uint32_t crc32(const uint8_t* data, size_t size, uint32_t previous) {
    static const std::array<uint32_t, 256> table = [] {
        std::array<uint32_t, 256> t{};
        for (uint32_t n = 0; n < 256; ++n) {
            uint32_t c = n;
            for (int k = 0; k < 8; ++k) c = (c & 1) ? 0xEDB88320u ^ (c >> 1) : c >> 1;
            t[n] = c;
        }
        return t;
    }();
    uint32_t crc = previous ^ 0xFFFFFFFFu;
    for (size_t k = 0; k < size; ++k) crc = table[(crc ^ data[k]) & 0xFF] ^ (crc >> 8);
    return crc ^ 0xFFFFFFFFu;
}

MacAddress MacAddress::from_value(uint64_t value) {
    MacAddress address;
    for (int k = 0; k < 6; ++k) address.bytes[k] = static_cast<uint8_t>(value >> (8 * (5 - k)));
    return address;
}

uint64_t MacAddress::value() const {
    uint64_t value = 0;
    for (uint8_t byte : bytes) value = value << 8 | byte;
    return value;
}

bool Descriptor::valid() const {
    if (width % 64 != 0 || width < kMinWidth || width > kMaxWidth) return false;
    if (length < 1 || dies < 1 || bank > 1 || (flags & ~kFlagTwoSets) != 0) return false;
    for (int k = 0; k < 5; ++k)
        if (cv[k] >= 2048 || ch[k] >= 2048) return false;
    return true;
}

Bytes Descriptor::encode() const {
    Bytes out;
    put16(out, width);
    put16(out, length);
    put16(out, dies);
    out.push_back(bank);
    out.push_back(flags);
    for (uint16_t c : cv) put16(out, c);
    for (uint16_t c : ch) put16(out, c);
    put32(out, layer_map);
    return out;
}

Descriptor Descriptor::decode(const uint8_t* bytes) {
    Descriptor d;
    d.width = get16(bytes);
    d.length = get16(bytes + 2);
    d.dies = get16(bytes + 4);
    d.bank = bytes[6];
    d.flags = bytes[7];
    for (int k = 0; k < 5; ++k) d.cv[k] = get16(bytes + 8 + 2 * k);
    for (int k = 0; k < 5; ++k) d.ch[k] = get16(bytes + 18 + 2 * k);
    d.layer_map = get32(bytes + 28);
    return d;
}

Bytes message_header(uint8_t type, uint8_t slot, uint16_t sequence, uint32_t stripe) {
    Bytes out;
    out.push_back(type);
    out.push_back(slot);
    put16(out, sequence);
    put32(out, stripe);
    return out;
}

Bytes register_write_message(uint16_t tag, const std::vector<RegisterAccess>& writes) {
    if (writes.size() > static_cast<size_t>(kMaxRegisterAccesses)) throw Error("more than 180 register writes");
    Bytes out = message_header(kRegisterWrite, 0, tag, 0);
    put16(out, static_cast<uint32_t>(writes.size()));
    for (const auto& access : writes) {
        put32(out, access.first);
        put32(out, access.second);
    }
    return out;
}

Bytes register_read_message(uint16_t tag, const std::vector<uint32_t>& addresses) {
    if (addresses.size() > static_cast<size_t>(kMaxRegisterAccesses)) throw Error("more than 180 register reads");
    Bytes out = message_header(kRegisterRead, 0, tag, 0);
    put16(out, static_cast<uint32_t>(addresses.size()));
    for (uint32_t address : addresses) put32(out, address);
    return out;
}

Bytes band_data_message(uint8_t slot, uint16_t sequence, uint32_t stripe, const uint8_t* payload, size_t size) {
    Bytes out = message_header(kBandData, slot, sequence, stripe);
    out.insert(out.end(), payload, payload + size);
    return out;
}

Bytes band_end_message(uint8_t slot, uint32_t stripe, uint32_t frames, uint32_t bytes, uint32_t crc,
                       const Descriptor& descriptor) {
    Bytes out = message_header(kBandEnd, slot, static_cast<uint16_t>(frames), stripe);
    put32(out, frames);
    put32(out, bytes);
    put32(out, crc);
    const Bytes d = descriptor.encode();
    out.insert(out.end(), d.begin(), d.end());
    return out;
}

Bytes ethernet_frame(const MacAddress& destination, const MacAddress& source, const Bytes& message,
                     uint16_t ether_type) {
    Bytes frame(destination.bytes.begin(), destination.bytes.end());
    frame.insert(frame.end(), source.bytes.begin(), source.bytes.end());
    put16(frame, ether_type);
    frame.insert(frame.end(), message.begin(), message.end());
    if (frame.size() < 60) frame.resize(60, 0);
    const uint32_t fcs = crc32(frame);
    for (int k = 0; k < 4; ++k) frame.push_back(static_cast<uint8_t>(fcs >> (8 * k)));
    return frame;
}

Bytes slot_bytes(const std::vector<uint32_t>& words) {
    Bytes out;
    out.reserve(4 * words.size());
    for (uint32_t word : words)
        for (int k = 0; k < 4; ++k) out.push_back(static_cast<uint8_t>(word >> (8 * k)));
    if (out.size() < static_cast<size_t>(kMinBandPayload)) out.resize(kMinBandPayload, 0);
    return out;
}

Download make_download(uint8_t slot, uint32_t stripe, const Bytes& payload, const Descriptor& descriptor) {
    if (payload.size() % 4 != 0 || payload.size() < static_cast<size_t>(kMinBandPayload))
        throw Error("band payload must be a multiple of 4 bytes and at least 40 bytes");
    if (payload.size() > 0xFFFFFFFFull) throw Error("band payload too long");

    // Chunk sizes, the last two balanced so that no frame is shorter than 40 bytes.
    std::vector<size_t> sizes;
    size_t left = payload.size();
    while (left > static_cast<size_t>(kMaxBandPayload)) {
        sizes.push_back(kMaxBandPayload);
        left -= kMaxBandPayload;
    }
    sizes.push_back(left);
    if (sizes.size() > 1 && sizes.back() < static_cast<size_t>(kMinBandPayload)) {
        const size_t move = kMinBandPayload - sizes.back();
        sizes[sizes.size() - 2] -= move;
        sizes.back() += move;
    }
    if (sizes.size() > 0xFFFF) throw Error("download needs more than 65,535 band data frames");

    Download download;
    size_t position = 0;
    for (size_t k = 0; k < sizes.size(); ++k) {
        download.messages.push_back(
            band_data_message(slot, static_cast<uint16_t>(k), stripe, payload.data() + position, sizes[k]));
        position += sizes[k];
    }
    download.frames = static_cast<uint32_t>(sizes.size());
    download.bytes = static_cast<uint32_t>(payload.size());
    download.crc = crc32(payload);
    download.messages.push_back(band_end_message(slot, stripe, download.frames, download.bytes, download.crc, descriptor));
    return download;
}

std::vector<Bytes> register_write_messages(uint16_t first_tag, const std::vector<RegisterAccess>& writes) {
    std::vector<Bytes> messages;
    for (size_t k = 0; k < writes.size(); k += kMaxRegisterAccesses) {
        const size_t end = std::min(writes.size(), k + kMaxRegisterAccesses);
        messages.push_back(register_write_message(static_cast<uint16_t>(first_tag + messages.size()),
                                                  std::vector<RegisterAccess>(writes.begin() + k, writes.begin() + end)));
    }
    return messages;
}

bool decode_frame(const Bytes& frame, DecodedFrame& decoded, std::string& error) {
    if (frame.size() < 64) {
        error = "frame shorter than 64 bytes";
        return false;
    }
    const size_t body_end = frame.size() - 4;
    const uint32_t fcs = crc32(frame.data(), body_end);
    uint32_t received = 0;
    for (int k = 0; k < 4; ++k) received |= static_cast<uint32_t>(frame[body_end + k]) << (8 * k);
    if (fcs != received) {
        error = "bad FCS";
        return false;
    }

    decoded = DecodedFrame();
    std::copy(frame.begin(), frame.begin() + 6, decoded.destination.bytes.begin());
    std::copy(frame.begin() + 6, frame.begin() + 12, decoded.source.bytes.begin());
    decoded.ether_type = get16(&frame[12]);
    if (decoded.ether_type != kEtherType) {
        error = "EtherType is not 0x88B5";
        return false;
    }
    const uint8_t* m = &frame[14];
    decoded.type = m[0];
    decoded.slot = m[1];
    decoded.sequence = get16(m + 2);
    decoded.stripe = get32(m + 4);
    decoded.body.assign(frame.begin() + 22, frame.begin() + body_end);
    const Bytes& body = decoded.body;

    if (decoded.type == kRegisterReply) {
        if (body.size() < 4) {
            error = "register reply too short";
            return false;
        }
        const size_t count = get16(&body[0]);
        if (body.size() < 4 + 8 * count) {
            error = "register reply shorter than its count";
            return false;
        }
        decoded.reply.tag = decoded.sequence;
        decoded.reply.status = get16(&body[2]);
        for (size_t k = 0; k < count; ++k)
            decoded.reply.accesses.emplace_back(get32(&body[4 + 8 * k]), get32(&body[8 + 8 * k]));
    } else if (decoded.type == kDownloadStatus) {
        if (body.size() < 10) {
            error = "download status too short";
            return false;
        }
        DownloadStatus& s = decoded.status;
        s.slot = decoded.slot;
        s.sequence = decoded.sequence;
        s.stripe = decoded.stripe;
        s.code = body[0];
        s.states = body[1];
        s.passes[0] = get16(&body[2]);
        s.passes[1] = get16(&body[4]);
        s.bytes = get32(&body[6]);
    }
    return true;
}

void write_frame_file(const std::string& path, const std::vector<Bytes>& frames) {
    std::ofstream out(path, std::ios::binary);
    if (!out) throw Error("cannot write " + path);
    for (const Bytes& frame : frames) {
        const uint8_t length[2] = {static_cast<uint8_t>(frame.size()), static_cast<uint8_t>(frame.size() >> 8)};
        out.write(reinterpret_cast<const char*>(length), 2);
        out.write(reinterpret_cast<const char*>(frame.data()), static_cast<std::streamsize>(frame.size()));
    }
    if (!out) throw Error("write failed on " + path);
}

std::vector<Bytes> read_frame_file(const std::string& path) {
    std::ifstream in(path, std::ios::binary);
    if (!in) throw Error("cannot read " + path);
    std::vector<Bytes> frames;
    uint8_t length[2];
    while (in.read(reinterpret_cast<char*>(length), 2)) {
        Bytes frame(static_cast<size_t>(length[0] | length[1] << 8));
        if (!in.read(reinterpret_cast<char*>(frame.data()), static_cast<std::streamsize>(frame.size())))
            throw Error("truncated frame in " + path);
        frames.push_back(std::move(frame));
    }
    if (in.gcount() != 0) throw Error("stray byte at the end of " + path);
    return frames;
}

}  // namespace d2db
