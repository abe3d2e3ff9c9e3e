// Dispatcher bus words, routing and format errors on hand-built slots.
#include <cstdio>
#include <string>
#include <vector>

#include "check.hpp"
#include "d2db/d2db.hpp"

using namespace d2db;

namespace {

std::string show(const std::vector<BusWord>& bus) {
    std::string text;
    char item[40];
    for (const BusWord& word : bus) {
        std::snprintf(item, sizeof item, " %02X/%u/%08X", word.lanes, word.kind, word.data);
        text += item;
    }
    return text;
}

bool same_bus(const std::vector<BusWord>& got, const std::vector<BusWord>& want, std::string& why) {
    bool same = got.size() == want.size();
    for (size_t k = 0; same && k < got.size(); ++k)
        same = got[k].lanes == want[k].lanes && got[k].kind == want[k].kind && got[k].data == want[k].data;
    why = same ? std::string() : "\n  got " + show(got) + "\n  want" + show(want);
    return same;
}

uint32_t header(int y0, int x0, int tag, int zone, int codes) {
    return static_cast<uint32_t>(y0) << 27 | static_cast<uint32_t>(x0) << 16 | static_cast<uint32_t>(tag) << 12 |
           static_cast<uint32_t>(zone) << 8 | static_cast<uint32_t>(codes);
}

// Hand-built slot at S = 576, L = 1, so B = 3
struct Slot {
    std::vector<uint32_t> words;
    std::vector<BusWord> bus;   // expected after the pass start
};

PassInfo small_pass() {
    PassInfo pass;
    pass.width = 576;
    pass.length = 1;
    pass.slot = 1;
    pass.pass = 3;
    return pass;
}

std::vector<BusWord> pass_start(const PassInfo& pass) {
    std::vector<BusWord> bus;
    for (uint32_t word : pass_start_words(pass)) bus.push_back(BusWord{0xFF, 3, word});
    return bus;
}

}  // namespace

int main() {
    std::setvbuf(stdout, nullptr, _IOLBF, 0);
    std::string why;

    // PASS START WORDS
    {
        PassInfo pass;
        pass.slot = 1;
        pass.pass = 0x1234;
        pass.width = 2048;
        pass.length = 0xBEEF;
        pass.bank = 1;
        pass.two_sets = true;
        pass.layer_map = 0x80C3FF7Fu;
        pass.cv = {{1, 2, 3, 4, 5}};
        pass.ch = {{0x7FF, 6, 7, 8, 9}};
        const std::array<uint32_t, 8> want = {{
            0xBEEFu | 32u << 16 | 1u << 22 | 1u << 23,
            1u | 2u << 11,
            3u | 4u << 11,
            5u | 0x7FFu << 11,
            6u | 7u << 11,
            8u | 9u << 11,
            0x1234u | 1u << 16,
            0x80C3FF7Fu,
        }};
        check(pass_start_words(pass) == want, "pass start P0 .. P7 fields at their bits");
        const PassInfo back = decode_pass_start(want);
        check(back.slot == 1 && back.pass == 0x1234 && back.width == 2048 && back.length == 0xBEEF && back.bank == 1 &&
                  back.two_sets && back.layer_map == 0x80C3FF7Fu && back.cv == pass.cv && back.ch == pass.ch,
              "pass start words decode to the same pass");
        pass.width = 576;
        pass.bank = 0;
        pass.slot = 0;
        pass.two_sets = false;
        pass.layer_map = 0x0000FFFFu;
        check(pass_start_words(pass)[0] == (0xBEEFu | 9u << 16) && pass_start_words(pass)[6] == 0x1234u &&
                  pass_start_words(pass)[7] == 0x0000FFFFu,
              "S = 576 gives S/64 = 9, bank, two sets and slot 0, P7 the layer map");
    }

    // NORMAL SLOT
    const PassInfo pass = small_pass();
    {
        Slot slot;
        // band 0: zone 0 and zone 3 records, then one spare word that is skipped
        const uint32_t a = header(4, 10, 1, 0, 4), b = header(0, 3, 2, 3, 5);
        slot.words = {0xBA000000u, (2u << 16) | 6u, a, 0xC1824102u, b, 0x85422103u, 0x000000C4u, 0xDEADBEEFu};
        slot.bus = {{0xFF, 2, 0}, {0x01, 0, a}, {0x01, 1, 0xC1824102u}, {0x06, 0, b}, {0x06, 1, 0x85422103u}, {0x06, 1, 0xC4u}};
        // band 1: zone 15, a zero-code record in zone 14 and a core zone at S = 576 (zone 8)
        const uint32_t c = header(1, 40, 15, 15, 2), d = header(2, 0, 0, 14, 0), e = header(0, 0, 3, 8, 1);
        slot.words.insert(slot.words.end(), {0xBA000001u, (3u << 16) | 5u, c, 0x00004100u, d, e, 0x00000000u});
        slot.bus.insert(slot.bus.end(), {{0xFF, 2, 1}, {0xFF, 0, c}, {0xFF, 1, 0x4100u}, {0x80, 0, d}, {0x10, 0, e}, {0x10, 1, 0}});
        // band 2: empty, then words past the last band that must not be read
        slot.words.insert(slot.words.end(), {0xBA000002u, 0u, 0u, 0u, 0xBA000003u, 0u});
        slot.bus.push_back({0xFF, 2, 2});
        slot.bus.push_back({0xFF, 2, 3});

        std::vector<BusWord> want = pass_start(pass);
        want.insert(want.end(), slot.bus.begin(), slot.bus.end());
        const DispatchResult result = dispatch(slot.words, pass);
        check(same_bus(result.bus, want, why) && !result.format_error,
              "three bands: routing by zone, spare words skipped, N = 0 record, band start B = 3 last" + why);

        for (int lane = 0; lane < 8; ++lane) {
            const std::vector<BusWord> words = lane_words(result.bus, lane);
            int band_starts = 0;
            for (const BusWord& word : words) band_starts += word.kind == 2;
            if (lane == 0 || lane == 7) {
                size_t headers = 0;   // lane 0 gets a and c, lane 7 gets c and d
                for (const BusWord& word : words) headers += word.kind == 0;
                check(headers == 2 && band_starts == 4,
                      "lane " + std::to_string(lane) + " gets its two records and four band starts");
            }
        }
    }

    // Bits 23:16 of the marker word are not checked.
    {
        const std::vector<uint32_t> words = {0xBA000000u, 0u, 0xBA5A0001u, 0u, 0xBA000002u, 0u};
        std::vector<BusWord> want = pass_start(pass);
        for (uint32_t band = 0; band <= 3; ++band) want.push_back({0xFF, 2, band});
        check(same_bus(dispatch(words, pass).bus, want, why) && !dispatch(words, pass).format_error,
              "marker 0xBA5A0001 is band 1, only bits 31:24 are the marker" + why);
    }

    // FORMAT ERRORS
    // Band 0 carries one record in every case below, band 1 breaks the format.
    const uint32_t good = header(4, 10, 1, 0, 4);
    const std::vector<uint32_t> band0 = {0xBA000000u, (1u << 16) | 2u, good, 0xC1824102u};
    std::vector<BusWord> before = pass_start(pass);
    before.insert(before.end(), {{0xFF, 2, 0}, {0x01, 0, good}, {0x01, 1, 0xC1824102u}});

    struct ErrorCase {
        const char* name;
        std::vector<uint32_t> rest;
        std::vector<BusWord> bus;
    };
    const uint32_t bad_record = header(0, 0, 1, 2, 8);
    const std::vector<ErrorCase> cases = {
        {"bad marker 0xBB in band 1", {0xBB000001u, 0u, 0xBA000002u, 0u}, {{0xFF, 2, 1}, {0xFF, 2, 2}, {0xFF, 2, 3}}},
        {"band 1 carries index 2", {0xBA000002u, 0u, 0xBA000002u, 0u}, {{0xFF, 2, 1}, {0xFF, 2, 2}, {0xFF, 2, 3}}},
        {"record of 3 words in a word count of 2",
         {0xBA000001u, (1u << 16) | 2u, bad_record, 0u, 0u, 0xBA000002u, 0u},
         {{0xFF, 2, 1}, {0xFF, 2, 2}, {0xFF, 2, 3}}},
        {"polygon count 2 with words for one record",
         {0xBA000001u, (2u << 16) | 2u, header(0, 0, 1, 4, 3), 0x00C0C0C0u, 0xBA000002u, 0u},
         {{0xFF, 2, 1}, {0x04, 0, header(0, 0, 1, 4, 3)}, {0x04, 1, 0x00C0C0C0u}, {0xFF, 2, 2}, {0xFF, 2, 3}}},
        {"slot ends after band 1", {0xBA000001u, 0u}, {{0xFF, 2, 1}, {0xFF, 2, 2}, {0xFF, 2, 3}}},
        {"slot ends inside the band 1 header", {0xBA000001u}, {{0xFF, 2, 1}, {0xFF, 2, 2}, {0xFF, 2, 3}}},
    };
    for (const ErrorCase& c : cases) {
        std::vector<uint32_t> words = band0;
        words.insert(words.end(), c.rest.begin(), c.rest.end());
        std::vector<BusWord> want = before;
        want.insert(want.end(), c.bus.begin(), c.bus.end());
        const DispatchResult result = dispatch(words, pass);
        check(same_bus(result.bus, want, why) && result.format_error,
              std::string("format error, ") + c.name + ": remaining band starts sent empty, error record not sent" + why);
    }

    // An error in band 0 still sends every band start.
    {
        const std::vector<uint32_t> words = {0x00000000u, 0u};
        std::vector<BusWord> want = pass_start(pass);
        for (uint32_t band = 0; band <= 3; ++band) want.push_back({0xFF, 2, band});
        const DispatchResult result = dispatch(words, pass);
        check(same_bus(result.bus, want, why) && result.format_error, "format error in band 0: band starts 0 to 3" + why);
    }

    // A long stripe gets B + 1 band starts in order.
    {
        PassInfo tall = pass;
        tall.length = 1000;   // B = ceil(1,072/32) = 34
        std::vector<uint32_t> words;
        for (uint32_t band = 0; band < 34; ++band) words.insert(words.end(), {0xBA000000u | band, 0u});
        const DispatchResult result = dispatch(words, tall);
        bool ok = !result.format_error;
        uint32_t next = 0;
        for (const BusWord& word : result.bus)
            if (word.kind == 2) ok = ok && word.lanes == 0xFF && word.data == next++;
        check(ok && next == 35, "L = 1,000: band starts 0 .. 34 to every lane, the last one B = 34");
    }

    std::printf("dispatcher_bus: %d checks, %d failed\n", checks, failures);
    return failures ? 1 : 0;
}
