#include <cstdio>

#include "d2db/d2db.hpp"

using namespace d2db;

int main() {
    Random random(91);
    long long differ = 0, pixels = 0;

    // random blobs with sparse edge pixels, and noise
    for (int k = 0; k < 12; ++k) {
        Plane<uint8_t> mask(-kClamp, -kClamp, 40 + 2 * kClamp, 40 + 2 * kClamp);
        if (k % 2) {
            for (int y = mask.first_row(); y < mask.end_row(); ++y)
                for (int x = mask.first_column(); x < mask.end_column(); ++x)
                    mask(y, x) = static_cast<uint8_t>(random.below(2) | (random.below(8) == 0 ? kEdgeBit : 0) |
                                                      random.below(2) * kLayerBit | random.below(2) * kGroupBit);
        } else {
            for (int blob = 0; blob < 6; ++blob) {
                const int x0 = random.range(-32, 60), y0 = random.range(-32, 60);
                const int x1 = std::min(72, x0 + random.range(1, 40)), y1 = std::min(72, y0 + random.range(1, 40));
                const uint8_t bits = blob % 2 ? kInsideBit | kLayerBit : kInsideBit;
                for (int y = y0; y < y1; ++y)
                    for (int x = x0; x < x1; ++x) mask(y, x) ^= bits;
            }
            for (int n = 0; n < 30; ++n)
                mask(random.range(-32, 71), random.range(-32, 71)) |= static_cast<uint8_t>(kEdgeBit | (n % 2) * kGroupBit);
        }
        const auto fast = distance_transform(mask, 0, 40, 0, 40);
        const auto brute = distance_brute_force(mask, 0, 40, 0, 40);
        for (int y = 0; y < 40; ++y)
            for (int x = 0; x < 40; ++x) {
                ++pixels;
                const DistancePixel &a = fast(y, x), &b = brute(y, x);
                if (a.found != b.found || a.d2 != b.d2 || a.winner_edge != b.winner_edge || a.s != b.s ||
                    a.winner_bit != b.winner_bit || a.group != b.group)
                    ++differ;
            }
    }

    // the jog: pattern at x <= 0, and columns 1 .. 15 from row 16 down
    Plane<uint8_t> jog(-40, -40, 140, 140);
    for (int y = -40; y < 100; ++y)
        for (int x = -40; x < 100; ++x)
            if (x <= 0 || (x <= 15 && y >= 16)) jog(y, x) = kInsideBit;
    const DistancePixel probe = distance_transform(jog, 0, 1, 32, 33)(0, 32);
    const DistancePixel brute_probe = distance_brute_force(jog, 0, 1, 32, 33)(0, 32);

    std::printf("%lld pixels, %lld differ; jog pixel (32, 0) D2 %d (brute force %d)\n", pixels, differ, probe.d2,
                brute_probe.d2);
    const bool ok = differ == 0 && probe.d2 == 545 && brute_probe.d2 == 545;
    std::printf("%s\n", ok ? "distance brute-force check passed" : "distance brute-force check FAILED");
    return ok ? 0 : 1;
}
