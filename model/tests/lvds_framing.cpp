// LVDS words, pair bit order, die framing and the lane FIFO words, built here bit by bit.
#include <cstdio>
#include <string>
#include <vector>

#include "check.hpp"
#include "d2db/d2db.hpp"

using namespace d2db;

namespace {

constexpr uint64_t one = 1;
constexpr uint64_t kFV = one << 48, kLV = one << 49, kSOL = one << 50, kEOL = one << 51, kHDR = one << 52;
constexpr uint64_t kDENSE = one << 53, kFAULT = one << 54, kParity = one << 55;

uint64_t parity_of(uint64_t word) {
    uint64_t parity = 0;
    for (int k = 0; k < 55; ++k) parity ^= (word >> k) & 1;
    return parity;
}

uint64_t sealed(uint64_t word) { return word | (parity_of(word) << 55); }

std::string hex(uint64_t word) {
    char text[24];
    std::snprintf(text, sizeof text, "0x%014llX", static_cast<unsigned long long>(word));
    return text;
}

Image test_image(int width, int length) {
    Image image;
    image.width = width;
    image.length = length;
    image.pixels.resize(static_cast<size_t>(width) * length);
    for (int y = 0; y < length; ++y)
        for (int x = 0; x < width; ++x) image.pixels[static_cast<size_t>(y) * width + x] = static_cast<uint8_t>(x * 7 + y * 13 + 1);
    return image;
}

// Header, then rows of ceil(S/6) words with the leftmost pixel in bits 7:0
std::vector<uint64_t> expected_die(const Image& image, int pass, bool reduced) {
    std::vector<uint64_t> words;
    words.push_back(sealed(kFV | kHDR | static_cast<uint64_t>(image.width) | static_cast<uint64_t>(image.length) << 16 |
                           static_cast<uint64_t>(pass & 0xFF) << 32 | static_cast<uint64_t>(reduced) << 40));
    const int per_row = (image.width + 5) / 6;
    for (int y = 0; y < image.length; ++y)
        for (int w = 0; w < per_row; ++w) {
            uint64_t word = kFV | kLV;
            if (w == 0) word |= kSOL;
            if (w == per_row - 1) word |= kEOL;
            for (int k = 0; k < 6; ++k) {
                const int x = 6 * w + k;
                if (x < image.width) word |= static_cast<uint64_t>(image(x, y)) << (8 * k);
            }
            words.push_back(sealed(word));
        }
    return words;
}

}  // namespace

int main() {
    std::setvbuf(stdout, nullptr, _IOLBF, 0);

    // CONTROL BITS AND PARITY
    {
        check(header_word(2048, 0x1234, 0xAB, true) ==
                  sealed(kFV | kHDR | 2048ull | 0x1234ull << 16 | 0xABull << 32 | one << 40),
              "header word: S in 15:0, L in 31:16, pass in 39:32, reduced rate in 40, FV and HDR, LV clear, parity");
        check(header_word(576, 1, 0, false) == sealed(kFV | kHDR | 576ull | 1ull << 16), "header word at S = 576, L = 1, pass 0");
        check(header_word(576, 1, 300, false) == sealed(kFV | kHDR | 576ull | 1ull << 16 | 44ull << 32),
              "pass 300 keeps its low 8 bits (44) and leaves the reduced-rate bit clear");
        check(idle_word() == (kFV | kParity) && idle_word(true) == (kFV | kDENSE),
              "idle word is FV with LV clear, parity 1; with DENSE the parity is 0");

        Random random(3);
        bool ok = true;
        for (int trial = 0; trial < 1000; ++trial) {
            const uint64_t word = random.next() & ((one << 55) - 1);
            ok = ok && with_parity(word) == sealed(word) && parity_ok(sealed(word)) && !parity_ok(sealed(word) ^ (one << (trial % 56)));
        }
        check(ok, "bit 55 is the XOR of bits 54:0 on 1,000 random words, and any single flipped bit is found");
    }

    // PAIR BIT ORDER
    {
        bool ok = true;
        for (int pair = 0; pair < 8; ++pair) {
            ok = ok && pair_bits(one << (7 * pair), pair) == 0x40;        // bit 7k goes first
            ok = ok && pair_bits(one << (7 * pair + 6), pair) == 0x01;    // bit 7k + 6 goes last
            ok = ok && pair_bits(one << (7 * pair), (pair + 1) % 8) == 0;
        }
        Random random(5);
        for (int trial = 0; trial < 200; ++trial) {
            const uint64_t word = random.next() & ((one << 56) - 1);
            for (int pair = 0; pair < 8; ++pair) {
                int serial = 0;
                for (int slot = 0; slot < 7; ++slot) serial = (serial << 1) | static_cast<int>((word >> (7 * pair + slot)) & 1);
                ok = ok && pair_bits(word, pair) == serial;
            }
        }
        check(ok, "pair k carries W[7k + 6 : 7k], bit 7k first");
        check(kClockPattern == 0x63, "clock pair 1100011, first bit in bit 6");
    }

    // DIE FRAMING
    for (int width : {576, 640, 2048}) {
        const Image image = test_image(width, 3);
        const std::vector<uint64_t> got = die_words(image, 7, width < 1792);
        const std::vector<uint64_t> want = expected_die(image, 7, width < 1792);
        size_t first = 0;
        while (first < got.size() && first < want.size() && got[first] == want[first]) ++first;
        const bool same = got == want;
        check(same && want.size() == 1 + 3 * static_cast<size_t>((width + 5) / 6),
              "S = " + std::to_string(width) + ": header then 3 rows of " + std::to_string((width + 5) / 6) +
                  " words, SOL, EOL, pixels past S zero" +
                  (same ? std::string() : ", word " + std::to_string(first) + " is " + (first < got.size() ? hex(got[first]) : "missing") +
                                              " expected " + (first < want.size() ? hex(want[first]) : "none")));
    }
    check(words_per_row(2048) == 342 && words_per_row(576) == 96 && words_per_row(640) == 107,
          "ceil(S/6): 342 at 2,048, 96 at 576, 107 at 640");

    // RECEIVED DIE CHECK
    {
        const Image image = test_image(576, 4);
        const std::vector<uint64_t> die = expected_die(image, 0, true);
        std::vector<uint64_t> line{0, 0, 0};
        for (size_t k = 0; k < die.size(); ++k) {
            line.push_back(die[k]);
            if (k % 96 == 0) line.push_back(idle_word());
        }
        line.push_back(0);
        check(check_die(die, line).ok, "checker takes the die with idle words between rows and zeros around it");

        std::vector<uint64_t> missing = line;
        missing.erase(missing.begin() + 50);
        std::vector<uint64_t> flipped = line;
        flipped[60] ^= one << 17;
        std::vector<uint64_t> late_fault = line;
        late_fault[70] = sealed((late_fault[70] & ~kParity) | kFAULT);
        check(!check_die(die, missing).ok && !check_die(die, flipped).ok && !check_die(die, late_fault).ok,
              "checker refuses a missing word, a flipped pixel bit and a FAULT bit");
    }

    // LANE FIFO WORDS
    {
        PassInfo pass;
        pass.width = 1024;
        pass.length = 2;
        pass.bank = 1;
        pass.pass = 0xBEEF;
        Plane<uint8_t> output(0, 3 * 128, 2, 128);
        for (int y = 0; y < 2; ++y)
            for (int x = 384; x < 512; ++x) output(y, x) = static_cast<uint8_t>(x + 3 * y);
        const std::vector<LaneWord> words = lane_output_words(pass, output);
        bool ok = words.size() == 1 + 2 * 16 && words[0].tag == 1 &&
                  words[0].pixels == (2ull | 16ull << 16 | 1ull << 22 | 0xBEEFull << 24);
        for (int y = 0; y < 2 && ok; ++y)
            for (int w = 0; w < 16; ++w) {
                const LaneWord& word = words[1 + 16 * y + w];
                uint64_t pixels = 0;
                for (int k = 0; k < 8; ++k) pixels |= static_cast<uint64_t>(output(y, 384 + 8 * w + k)) << (8 * k);
                ok = ok && word.tag == (w == 0 ? 2 : 0) && word.pixels == pixels;
            }
        check(ok, "lane FIFO: header tag 1 with L, S/64, bank and pass in 39:24, then W/8 words a row, tag 2 on the first");
    }

    std::printf("lvds_framing: %d checks, %d failed\n", checks, failures);
    return failures ? 1 : 0;
}
