#include "d2db/dispatcher.hpp"

#include "d2db/host.hpp"

namespace d2db {

PassInfo PassInfo::from_descriptor(const Descriptor& descriptor, int slot, int pass) {
    PassInfo info;
    info.slot = slot;
    info.pass = pass;
    info.width = descriptor.width;
    info.length = descriptor.length;
    info.bank = descriptor.bank;
    info.two_sets = descriptor.two_sets();
    info.layer_map = descriptor.layer_map;
    info.cv = descriptor.cv;
    info.ch = descriptor.ch;
    return info;
}

std::array<uint32_t, kPassStartWords> pass_start_words(const PassInfo& pass) {
    auto pair = [](uint16_t low, uint16_t high) {
        return static_cast<uint32_t>(low & 0x7FF) | static_cast<uint32_t>(high & 0x7FF) << 11;
    };
    return {{
        static_cast<uint32_t>(pass.length & 0xFFFF) | static_cast<uint32_t>((pass.width / 64) & 0x3F) << 16 |
            static_cast<uint32_t>(pass.bank & 1) << 22 | static_cast<uint32_t>(pass.two_sets ? 1 : 0) << 23,
        pair(pass.cv[0], pass.cv[1]),
        pair(pass.cv[2], pass.cv[3]),
        pair(pass.cv[4], pass.ch[0]),
        pair(pass.ch[1], pass.ch[2]),
        pair(pass.ch[3], pass.ch[4]),
        static_cast<uint32_t>(pass.pass & 0xFFFF) | static_cast<uint32_t>(pass.slot & 1) << 16,
        pass.layer_map,
    }};
}

PassInfo decode_pass_start(const std::array<uint32_t, kPassStartWords>& words) {
    auto low = [](uint32_t word) { return static_cast<uint16_t>(word & 0x7FF); };
    auto high = [](uint32_t word) { return static_cast<uint16_t>((word >> 11) & 0x7FF); };
    PassInfo info;
    info.length = static_cast<int>(words[0] & 0xFFFF);
    info.width = static_cast<int>((words[0] >> 16) & 0x3F) * 64;
    info.bank = static_cast<int>((words[0] >> 22) & 1);
    info.two_sets = (words[0] >> 23) & 1;
    info.cv = {{low(words[1]), high(words[1]), low(words[2]), high(words[2]), low(words[3])}};
    info.ch = {{high(words[3]), low(words[4]), high(words[4]), low(words[5]), high(words[5])}};
    info.pass = static_cast<int>(words[6] & 0xFFFF);
    info.slot = static_cast<int>((words[6] >> 16) & 1);
    info.layer_map = words[7];
    return info;
}

DispatchResult dispatch(const std::vector<uint32_t>& slot_words, const PassInfo& pass) {
    DispatchResult result;
    const Geometry geometry = pass.geometry();
    const int band_count = geometry.bands();
    const size_t size = slot_words.size();

    for (uint32_t word : pass_start_words(pass)) result.bus.push_back(BusWord{0xFF, kPassStart, word});

    // A format error ends the polygons of the pass, and the lanes still get every band start.
    // Band start B, one past the last band, closes the pass in every lane.
    auto fail = [&](int band, size_t position, bool band_started, const std::string& why) {
        result.format_error = true;
        result.error_band = band;
        result.error_word = position;
        result.error = why + " in band " + std::to_string(band);
        for (int b = band_started ? band + 1 : band; b <= band_count; ++b)
            result.bus.push_back(BusWord{0xFF, kBandStart, static_cast<uint32_t>(b)});
    };

    size_t position = 0;
    for (int band = 0; band < band_count; ++band) {
        if (position + 2 > size) {
            fail(band, position, false, "slot ends before the band header");
            return result;
        }
        const uint32_t marker = slot_words[position];
        const uint32_t counts = slot_words[position + 1];
        if ((marker >> 24) != kBandMarker) {
            fail(band, position, false, "bad band marker");
            return result;
        }
        if ((marker & 0xFFFF) != static_cast<uint32_t>(band)) {
            fail(band, position, false, "band index out of order");
            return result;
        }
        position += 2;
        result.bus.push_back(BusWord{0xFF, kBandStart, static_cast<uint32_t>(band)});

        const size_t polygons = counts >> 16;
        const size_t band_end = position + (counts & 0xFFFF);
        for (size_t polygon = 0; polygon < polygons; ++polygon) {
            if (position >= band_end) {
                fail(band, position, true, "record past the band's word count");
                return result;
            }
            if (position >= size) {
                fail(band, position, true, "slot ends inside the band");
                return result;
            }
            const uint32_t header = slot_words[position];
            const size_t record = 1 + ((header & 0xFF) + 3) / 4;
            if (position + record > band_end) {
                fail(band, position, true, "record past the band's word count");
                return result;
            }
            if (position + record > size) {
                fail(band, position, true, "slot ends inside the band");
                return result;
            }
            const uint8_t lanes = geometry.zone_lanes(static_cast<int>((header >> 8) & 0xF));
            result.bus.push_back(BusWord{lanes, kPolygonHeader, header});
            for (size_t k = 1; k < record; ++k)
                result.bus.push_back(BusWord{lanes, kEdgeWord, slot_words[position + k]});
            position += record;
        }
        // Words between the last record and the band's word count are skipped.
        position = band_end;
    }
    result.bus.push_back(BusWord{0xFF, kBandStart, static_cast<uint32_t>(band_count)});
    result.words_read = position;
    return result;
}

std::vector<BusWord> lane_words(const std::vector<BusWord>& bus, int lane) {
    std::vector<BusWord> out;
    for (const BusWord& word : bus)
        if ((word.lanes >> lane) & 1) out.push_back(word);
    return out;
}

}  // namespace d2db
