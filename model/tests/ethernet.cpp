// Ethernet messages, descriptor, downloads and CRC-32 against known values and hand-written bytes.
#include <cstdio>
#include <cstring>
#include <string>
#include <vector>

#include "check.hpp"
#include "d2db/d2db.hpp"

using namespace d2db;

namespace {

Bytes text_bytes(const char* text) { return Bytes(text, text + std::strlen(text)); }

// Bit at a time, LSB first, so that it shares nothing with a table method
uint32_t crc_bitwise(const Bytes& data) {
    uint32_t crc = 0xFFFFFFFFu;
    for (uint8_t byte : data)
        for (int k = 0; k < 8; ++k) {
            const uint32_t in = ((byte >> k) ^ crc) & 1;
            crc >>= 1;
            if (in) crc ^= 0xEDB88320u;
        }
    return ~crc;
}

std::string dump(const Bytes& bytes, size_t limit = 64) {
    std::string text;
    char item[4];
    for (size_t k = 0; k < bytes.size() && k < limit; ++k) {
        std::snprintf(item, sizeof item, " %02X", bytes[k]);
        text += item;
    }
    return text;
}

uint32_t big32(const Bytes& bytes, size_t at) {
    return static_cast<uint32_t>(bytes[at]) << 24 | static_cast<uint32_t>(bytes[at + 1]) << 16 |
           static_cast<uint32_t>(bytes[at + 2]) << 8 | bytes[at + 3];
}

uint16_t big16(const Bytes& bytes, size_t at) { return static_cast<uint16_t>(bytes[at] << 8 | bytes[at + 1]); }

// Frame from destination through FCS with the FCS computed here
Bytes wire_frame(const Bytes& body_after_type) {
    Bytes frame = {0x02, 0x00, 0x5E, 0xD2, 0xDB, 0x01, 0x02, 0x00, 0x5E, 0xD2, 0xDB, 0x00, 0x88, 0xB5};
    frame.insert(frame.end(), body_after_type.begin(), body_after_type.end());
    while (frame.size() < 60) frame.push_back(0);
    const uint32_t fcs = crc_bitwise(frame);
    for (int k = 0; k < 4; ++k) frame.push_back(static_cast<uint8_t>(fcs >> (8 * k)));
    return frame;
}

}  // namespace

int main() {
    std::setvbuf(stdout, nullptr, _IOLBF, 0);

    // CRC-32 KNOWN VALUES
    {
        const Bytes check_string = text_bytes("123456789");
        check(crc32(check_string) == 0xCBF43926u, "CRC-32 of \"123456789\" is 0xCBF43926");
        check(crc32(Bytes{}) == 0x00000000u, "CRC-32 of no bytes is 0");
        check(crc32(text_bytes("a")) == 0xE8B7BE43u && crc32(text_bytes("abc")) == 0x352441C2u,
              "CRC-32 of \"a\" and \"abc\"");
        check(crc32(text_bytes("The quick brown fox jumps over the lazy dog")) == 0x414FA339u,
              "CRC-32 of the quick brown fox is 0x414FA339");
        const Bytes zeros(32, 0x00), ones(32, 0xFF);
        check(crc32(zeros) == 0x190A55ADu && crc32(ones) == 0xFF6CAB0Bu, "CRC-32 of 32 zero bytes and 32 0xFF bytes");

        Random random(7);
        bool same = true;
        for (int trial = 0; trial < 200; ++trial) {
            Bytes data(static_cast<size_t>(random.below(300)));
            for (uint8_t& byte : data) byte = static_cast<uint8_t>(random.next());
            same = same && crc32(data) == crc_bitwise(data);
            const size_t cut = data.empty() ? 0 : static_cast<size_t>(random.below(static_cast<int>(data.size())));
            same = same && crc32(data.data() + cut, data.size() - cut, crc32(data.data(), cut)) == crc_bitwise(data);
        }
        check(same, "table CRC equals a bitwise CRC on 200 random blocks, also continued across a cut");
    }

    // MESSAGE HEADER AND REGISTER MESSAGES
    {
        const Bytes want = {0x01, 0x01, 0xAB, 0xCD, 0x12, 0x34, 0x56, 0x78};
        check(message_header(kBandData, 1, 0xABCD, 0x12345678u) == want, "header: type, slot, big-endian seq and stripe");

        const Bytes write = register_write_message(0x1234, {{0x10000u, 0xABu}, {0x1Cu, 0xFFFFu}});
        const Bytes write_want = {0x03, 0x00, 0x12, 0x34, 0, 0, 0, 0, 0x00, 0x02, 0x00, 0x01, 0x00, 0x00,
                                  0x00, 0x00, 0x00, 0xAB, 0x00, 0x00, 0x00, 0x1C, 0x00, 0x00, 0xFF, 0xFF};
        check(write == write_want, "register write: count then address and data pairs, big-endian" +
                                       (write == write_want ? std::string() : dump(write)));

        const Bytes read = register_read_message(7, {0x0u, 0x12044u});
        const Bytes read_want = {0x04, 0x00, 0x00, 0x07, 0, 0, 0, 0, 0x00, 0x02, 0, 0, 0, 0, 0x00, 0x01, 0x20, 0x44};
        check(read == read_want, "register read: count then addresses" + (read == read_want ? std::string() : dump(read)));

        std::vector<RegisterAccess> many;
        for (uint32_t k = 0; k < 400; ++k) many.emplace_back(0x10000u + 4 * k, k);
        const std::vector<Bytes> messages = register_write_messages(9, many);
        bool ok = messages.size() == 3;
        size_t next = 0;
        for (size_t m = 0; ok && m < messages.size(); ++m) {
            const Bytes& message = messages[m];
            const size_t count = big16(message, 8);
            ok = ok && message[0] == 0x03 && count <= 180 && message.size() == 10 + 8 * count && message.size() <= 1500;
            for (size_t k = 0; ok && k < count; ++k, ++next)
                ok = big32(message, 10 + 8 * k) == many[next].first && big32(message, 14 + 8 * k) == many[next].second;
        }
        ok = ok && next == 400 && big16(messages[0], 2) == 9;
        check(ok, "400 register writes go out as 180, 180 and 40 in order, first tag 9");
    }

    // ETHERNET FRAME AND FCS
    {
        const MacAddress renderer = MacAddress::from_value(0x02005ED2DB00ull);
        const MacAddress host = MacAddress::from_value(0x02005ED2DB01ull);
        check(renderer.bytes == std::array<uint8_t, 6>{{0x02, 0x00, 0x5E, 0xD2, 0xDB, 0x00}} &&
                  renderer.value() == 0x02005ED2DB00ull,
              "MAC address bits 47:40 go first on the wire");

        const Bytes message = register_read_message(1, {0x0u});
        const Bytes frame = ethernet_frame(renderer, host, message);
        Bytes want = {0x02, 0x00, 0x5E, 0xD2, 0xDB, 0x00, 0x02, 0x00, 0x5E, 0xD2, 0xDB, 0x01, 0x88, 0xB5};
        want.insert(want.end(), message.begin(), message.end());
        want.resize(60, 0);
        const uint32_t fcs = crc_bitwise(want);
        for (int k = 0; k < 4; ++k) want.push_back(static_cast<uint8_t>(fcs >> (8 * k)));
        check(frame == want, "short frame: addresses, EtherType 0x88B5, zero padding to 60 bytes, FCS low byte first");
        check(crc_bitwise(frame) == 0x2144DF1Cu, "CRC over a frame with its FCS leaves the residue 0x2144DF1C");

        std::vector<uint8_t> payload(1492);
        for (size_t k = 0; k < payload.size(); ++k) payload[k] = static_cast<uint8_t>(k * 7);
        const Bytes full = ethernet_frame(renderer, host, band_data_message(0, 5, 1, payload.data(), payload.size()));
        check(full.size() == 1518 && full[12] == 0x88 && full[13] == 0xB5 && crc_bitwise(full) == 0x2144DF1Cu,
              "band data with 1,492 payload bytes is a 1,518-byte frame (1,500-byte message)");

        DecodedFrame decoded;
        std::string error;
        Bytes bad = frame;
        bad[20] ^= 0x10;
        check(!decode_frame(bad, decoded, error), "decoder refuses a frame with one flipped bit (bad FCS)");
        Bytes other = wire_frame({0x81, 0, 0, 1, 0, 0, 0, 0, 0, 0, 0, 0});
        other[12] = 0x08;
        other[13] = 0x00;
        const uint32_t other_fcs = crc_bitwise(Bytes(other.begin(), other.end() - 4));
        for (int k = 0; k < 4; ++k) other[other.size() - 4 + k] = static_cast<uint8_t>(other_fcs >> (8 * k));
        check(!decode_frame(other, decoded, error), "decoder refuses EtherType 0x0800");
    }

    // RENDERER MESSAGES DECODED FROM HAND-WRITTEN BYTES
    {
        const Bytes status = wire_frame({0x82, 0x01, 0x00, 0x03, 0x00, 0x00, 0x00, 0x07, 0x09, 0x09, 0x00, 0x02, 0x00,
                                         0x05, 0x00, 0x00, 0x01, 0x00});
        DecodedFrame decoded;
        std::string error;
        const bool ok = decode_frame(status, decoded, error);
        check(ok && decoded.type == 0x82 && decoded.slot == 1 && decoded.sequence == 3 && decoded.stripe == 7 &&
                  decoded.status.code == 9 && decoded.status.state(0) == 1 && decoded.status.state(1) == 2 &&
                  decoded.status.passes[0] == 2 && decoded.status.passes[1] == 5 && decoded.status.bytes == 256 &&
                  decoded.destination.value() == 0x02005ED2DB01ull && decoded.source.value() == 0x02005ED2DB00ull,
              "download status: NOSLOT, slot 0 loading, slot 1 valid, passes 2 and 5, 256 bytes " + error);

        const Bytes reply = wire_frame({0x81, 0x00, 0xBE, 0xEF, 0, 0, 0, 0, 0x00, 0x02, 0x00, 0x01, 0x00, 0x00, 0x00, 0x00,
                                        0x44, 0x32, 0x44, 0x42, 0x00, 0x00, 0x00, 0x1C, 0x00, 0x00, 0xFF, 0xFF});
        const bool reply_ok = decode_frame(reply, decoded, error);
        check(reply_ok && decoded.type == 0x81 && decoded.reply.tag == 0xBEEF && decoded.reply.status == 1 &&
                  decoded.reply.accesses.size() == 2 && decoded.reply.accesses[0] == RegisterAccess(0x0u, 0x44324442u) &&
                  decoded.reply.accesses[1] == RegisterAccess(0x1Cu, 0xFFFFu),
              "register reply: tag, status, two address and data pairs " + error);
    }

    // DESCRIPTOR
    {
        Descriptor descriptor;
        descriptor.width = 2048;
        descriptor.length = 0x1234;
        descriptor.dies = 7;
        descriptor.bank = 1;
        descriptor.flags = 1;
        descriptor.cv = {{1024, 2, 3, 4, 5}};
        descriptor.ch = {{0x7FF, 6, 0x100, 8, 9}};
        descriptor.layer_map = 0x00A5FF7Eu;
        const Bytes want = {0x08, 0x00, 0x12, 0x34, 0x00, 0x07, 0x01, 0x01, 0x04, 0x00, 0x00, 0x02, 0x00, 0x03, 0x00, 0x04,
                            0x00, 0x05, 0x07, 0xFF, 0x00, 0x06, 0x01, 0x00, 0x00, 0x08, 0x00, 0x09, 0x00, 0xA5, 0xFF, 0x7E};
        const Bytes got = descriptor.encode();
        check(got == want, "32 descriptor bytes at offsets 0, 2, 4, 6, 7, 8, 18 and 28, big-endian" +
                               (got == want ? std::string() : dump(got)));
        const Descriptor back = Descriptor::decode(want.data());
        check(back.width == 2048 && back.length == 0x1234 && back.dies == 7 && back.bank == 1 && back.flags == 1 &&
                  back.two_sets() && back.cv == descriptor.cv && back.ch == descriptor.ch && back.layer_map == 0x00A5FF7Eu,
              "descriptor decodes from its bytes");
        check(Descriptor().encode().size() == 32 && Descriptor().layer_map == 0x0000FFFFu && !Descriptor().two_sets(),
              "default descriptor: 32 bytes, layer map 0x0000FFFF, two sets off");

        auto valid_with = [](auto change) {
            Descriptor d;
            d.width = 1024;
            d.length = 100;
            change(d);
            return d.valid();
        };
        bool ok = valid_with([](Descriptor&) {});
        ok = ok && valid_with([](Descriptor& d) { d.width = 576; }) && !valid_with([](Descriptor& d) { d.width = 512; });
        ok = ok && valid_with([](Descriptor& d) { d.width = 2048; }) && !valid_with([](Descriptor& d) { d.width = 2112; });
        ok = ok && !valid_with([](Descriptor& d) { d.width = 600; }) && valid_with([](Descriptor& d) { d.width = 640; });
        ok = ok && !valid_with([](Descriptor& d) { d.length = 0; }) && valid_with([](Descriptor& d) { d.length = 65535; });
        ok = ok && !valid_with([](Descriptor& d) { d.dies = 0; }) && valid_with([](Descriptor& d) { d.dies = 65535; });
        ok = ok && valid_with([](Descriptor& d) { d.bank = 1; }) && !valid_with([](Descriptor& d) { d.bank = 2; });
        ok = ok && valid_with([](Descriptor& d) { d.flags = 1; }) && !valid_with([](Descriptor& d) { d.flags = 2; });
        ok = ok && !valid_with([](Descriptor& d) { d.flags = 0x81; });
        ok = ok && valid_with([](Descriptor& d) { d.layer_map = 0; }) && valid_with([](Descriptor& d) { d.layer_map = ~0u; });
        ok = ok && valid_with([](Descriptor& d) { d.cv[4] = 2047; }) && !valid_with([](Descriptor& d) { d.cv[4] = 2048; });
        ok = ok && valid_with([](Descriptor& d) { d.ch[0] = 2047; }) && !valid_with([](Descriptor& d) { d.ch[0] = 2048; });
        check(ok, "descriptor limits: S 576 .. 2,048 by 64, L and die count >= 1, bank <= 1, byte 7 bits 7:1 zero, any layer map, coefficients < 2,048");
    }

    // DOWNLOADS
    {
        const Bytes slot = slot_bytes({0x11223344u, 0xBA000000u});
        Bytes want = {0x44, 0x33, 0x22, 0x11, 0x00, 0x00, 0x00, 0xBA};
        want.resize(40, 0);
        check(slot == want, "slot words go little-endian, a short slot is padded with zero words to 40 bytes");

        Descriptor descriptor;
        descriptor.width = 576;
        descriptor.length = 24;
        descriptor.flags = 1;
        descriptor.layer_map = 0x12345678u;
        for (size_t size : {40u, 44u, 1492u, 1496u, 1528u, 1532u, 2984u, 2988u, 3000u, 100000u}) {
            Bytes payload(size);
            for (size_t k = 0; k < size; ++k) payload[k] = static_cast<uint8_t>((k * 131) >> 3);
            const Download download = make_download(1, 0xCAFEF00Du, payload, descriptor);
            bool ok = download.messages.size() >= 2;
            Bytes joined;
            const size_t frames = download.messages.size() - 1;
            for (size_t m = 0; ok && m < frames; ++m) {
                const Bytes& message = download.messages[m];
                const size_t body = message.size() - 8;
                ok = message[0] == 0x01 && message[1] == 1 && big16(message, 2) == m && big32(message, 4) == 0xCAFEF00Du &&
                     body >= 40 && body <= 1492 && body % 4 == 0;
                joined.insert(joined.end(), message.begin() + 8, message.end());
            }
            const Bytes& end = download.messages.back();
            ok = ok && joined == payload && end.size() == 52 && end[0] == 0x02 && end[1] == 1 && big16(end, 2) == frames &&
                 big32(end, 4) == 0xCAFEF00Du && big32(end, 8) == frames && big32(end, 12) == size &&
                 big32(end, 16) == crc_bitwise(payload) && Bytes(end.begin() + 20, end.end()) == descriptor.encode();
            ok = ok && download.frames == frames && download.bytes == size && download.crc == crc_bitwise(payload);
            ok = ok && (size > 1492 || frames == 1) && frames <= size / 1492 + 1;
            check(ok, "download of " + std::to_string(size) + " bytes: " + std::to_string(frames) +
                          " band data frames of 40 .. 1,492 bytes, band end counts, stripe CRC and descriptor");
        }
    }

    std::printf("ethernet: %d checks, %d failed\n", checks, failures);
    return failures ? 1 : 0;
}
