// Clamped signed distance on hand-made masks and against a search written from the key definition.
#include <algorithm>
#include <cstdio>
#include <string>
#include <vector>

#include "check.hpp"
#include "d2db/d2db.hpp"

using namespace d2db;

namespace {

constexpr uint8_t kIn = 1, kEdge = 2;

// R(n) = floor(8 sqrt(n) + 0.5) is the largest k with (2k - 1)^2 <= 256 n.
int root_reference(int n) {
    int k = 0;
    while ((2LL * (k + 1) - 1) * (2LL * (k + 1) - 1) <= 256LL * n) ++k;
    return k;
}

struct Near {
    int dx, dy;
    uint8_t bits;
};

// s of pixel (0, 0) with the given neighbours in an otherwise uniform mask of value background
DistancePixel probe(uint8_t centre, uint8_t background, const std::vector<Near>& others) {
    Plane<uint8_t> mask(-40, -40, 81, 81, background);
    mask(0, 0) = centre;
    for (const Near& n : others) mask(n.dy, n.dx) = n.bits;
    return distance_transform(mask, 0, 1, 0, 1)(0, 0);
}

struct Search {
    bool found = false;
    int key = 0;
};

// Smallest 2 D^2 + edge(q) over q != p within 32 pixels in x and y, edge or of the other inside value
Search search(const Plane<uint8_t>& mask, int y, int x) {
    Search best;
    const int inside = mask(y, x) & kIn;
    for (int dy = -32; dy <= 32; ++dy)
        for (int dx = -32; dx <= 32; ++dx) {
            if ((dx == 0 && dy == 0) || !mask.contains(y + dy, x + dx)) continue;
            const uint8_t q = mask(y + dy, x + dx);
            const int edge = (q & kEdge) ? 1 : 0;
            if (!edge && (q & kIn) == inside) continue;
            const int key = 2 * (dx * dx + dy * dy) + edge;
            if (!best.found || key < best.key) best = Search{true, key};
        }
    return best;
}

int expected_s(const Plane<uint8_t>& mask, int y, int x, const Search& found) {
    if (mask(y, x) & kEdge) return 0;
    int magnitude = 256;
    const int d2 = found.key >> 1, e = found.key & 1;
    if (found.found && d2 <= 1024) magnitude = std::min(256, root_reference(d2) - 4 * (1 - e));
    return (mask(y, x) & kIn) ? magnitude : -magnitude;
}

}  // namespace

int main() {
    std::setvbuf(stdout, nullptr, _IOLBF, 0);

    // SQUARE-ROOT TABLE
    {
        bool ok = true;
        int first_bad = -1;
        for (int n = 0; n <= 1100; ++n)
            if (root_eighths(n) != root_reference(n) && ok) {
                ok = false;
                first_bad = n;
            }
        check(ok, "R(n) = floor(8 sqrt(n) + 0.5) for n = 0 .. 1,100" + (ok ? std::string() : " (first bad n " + std::to_string(first_bad) + ")"));
        check(root_eighths(0) == 0 && root_eighths(1) == 8 && root_eighths(2) == 11 && root_eighths(25) == 40 &&
                  root_eighths(1023) == 256 && root_eighths(1024) == 256,
              "R(0) 0, R(1) 8, R(2) 11, R(25) 40, R(1,023) 256, R(1,024) 256");
        bool no_ties = true;
        for (long long n = 0; n <= 1024; ++n)
            for (long long k = 0; k <= 600; k += 1) no_ties = no_ties && (2 * k + 1) * (2 * k + 1) != 256 * n;
        check(no_ties, "8 sqrt(n) is never an odd multiple of 1/2, so R has no ties");
        check(distance_magnitude(false, 0, 0) == 256 && distance_magnitude(true, 1, 0) == 4 &&
                  distance_magnitude(true, 25, 1) == 40 && distance_magnitude(true, 1024, 0) == 252 &&
                  distance_magnitude(true, 1024, 1) == 256 && distance_magnitude(true, 1025, 1) == 256,
              "|s| from the key: none 256, D2 1 opposite 4, D2 25 edge 40, D2 1,024 opposite 252 and edge 256, D2 1,025 256");
    }

    // HAND-MADE MASKS
    {
        struct Case {
            const char* name;
            uint8_t centre, background;
            std::vector<Near> others;
            int s, d2, e;
        };
        const std::vector<Case> cases = {
            {"outside pixel, inside neighbour at (1, 0): s = -(8 - 4)", 0, 0, {{1, 0, kIn}}, -4, 1, 0},
            {"lone inside pixel: s = +4", kIn, 0, {}, 4, 1, 0},
            {"inside pixel at (3, 4): s = -(40 - 4)", 0, 0, {{3, 4, kIn}}, -36, 25, 0},
            {"edge pixel at (3, 4): s = -R(25) = -40", 0, 0, {{3, 4, kEdge}}, -40, 25, 1},
            {"inside pixel, edge pixel at (-3, -4): s = +40", kIn, kIn, {{-3, -4, kIn | kEdge}}, 40, 25, 1},
            {"opposite at (0, 5) beats edge at (3, 4), both D2 25", 0, 0, {{3, 4, kEdge}, {0, 5, kIn}}, -36, 25, 0},
            {"edge at (0, 2) beats opposite at (1, 2)", 0, 0, {{0, 2, kEdge}, {1, 2, kIn}}, -16, 4, 1},
            {"opposite at (2, 0) beats edge at (0, 2)", 0, 0, {{0, 2, kEdge}, {2, 0, kIn}}, -12, 4, 0},
            {"diagonal neighbour: D2 2, R 11, s = -7", 0, 0, {{-1, 1, kIn}}, -7, 2, 0},
            {"opposite at (32, 0): D2 1,024, s = -252", 0, 0, {{32, 0, kIn}}, -252, 1024, 0},
            {"opposite at (0, -32): D2 1,024, s = -252", 0, 0, {{0, -32, kIn}}, -252, 1024, 0},
            {"edge at (-32, 0): D2 1,024, s = -256", 0, 0, {{-32, 0, kEdge}}, -256, 1024, 1},
            {"opposite at (32, 1): D2 1,025 clamps to -256", 0, 0, {{32, 1, kIn}}, -256, 1025, 0},
            {"opposite at (31, 31): D2 1,922 clamps to +256", kIn, kIn, {{31, 31, 0}}, 256, 1922, 0},
            {"opposite at (33, 0) is outside the window", 0, 0, {{33, 0, kIn}}, -256, -1, 0},
            {"opposite at (0, -33) is outside the window", kIn, kIn, {{0, -33, 0}}, 256, -1, 0},
            {"uniform inside: +256", kIn, kIn, {}, 256, -1, 0},
            {"uniform outside: -256", 0, 0, {}, -256, -1, 0},
            {"edge pixel itself: s = 0", kIn | kEdge, kIn, {{5, 0, 0}}, 0, 25, 0},
            {"outside edge pixel next to inside: s = 0", kEdge, 0, {{1, 0, kIn}}, 0, 1, 0},
            {"nearer of two opposites wins", kIn, kIn, {{6, 0, 0}, {-4, 3, 0}, {0, 7, 0}}, 36, 25, 0},
            {"layer bits play no part", kIn | 4, kIn, {{2, 0, kIn}, {0, 3, 0}}, 20, 9, 0},
        };
        for (const Case& c : cases) {
            const DistancePixel pixel = probe(c.centre, c.background, c.others);
            bool ok = pixel.s == c.s;
            if (c.d2 < 0) ok = ok && !pixel.found;
            else ok = ok && pixel.found && pixel.d2 == c.d2 && pixel.winner_edge == c.e;
            char got[80];
            std::snprintf(got, sizeof got, " (s %d, D2 %d, e %d, found %d)", pixel.s, pixel.d2, pixel.winner_edge, pixel.found);
            check(ok, std::string(c.name) + (ok ? "" : got));
        }
        const DistancePixel negative = probe(0, 0, {{1, 0, kIn}});
        const DistancePixel far_in = probe(kIn, kIn, {});
        check(negative.s_bits() == 0x3FC && far_in.s_bits() == 0x100 && probe(0, 0, {}).s_bits() == 0x300,
              "s as 10-bit two's complement: -4 0x3FC, +256 0x100, -256 0x300");
    }

    // RANDOM MASKS AGAINST THE SEARCH
    {
        Random random(555);
        long long pixels = 0, s_differ = 0, key_differ = 0;
        std::string first;
        for (int trial = 0; trial < 24; ++trial) {
            Plane<uint8_t> mask(-32, -32, 48 + 64, 48 + 64);
            const int kind = trial % 4;
            for (int blob = 0; blob < 4 + trial % 5; ++blob) {
                const int x0 = random.range(-32, 70), y0 = random.range(-32, 70);
                const int x1 = std::min(80, x0 + random.range(1, 50)), y1 = std::min(80, y0 + random.range(1, 50));
                for (int y = y0; y < y1; ++y)
                    for (int x = x0; x < x1; ++x) mask(y, x) ^= kIn;
            }
            if (kind == 1)
                for (int n = 0; n < 40; ++n) mask(random.range(-32, 79), random.range(-32, 79)) |= kEdge;
            if (kind == 2)
                for (int y = -32; y < 80; ++y)
                    for (int x = -32; x < 80; ++x)
                        if ((x + y) % 37 == 0 || (x - y) % 41 == 0) mask(y, x) |= kEdge;
            if (kind == 3)
                for (int y = -32; y < 80; ++y)
                    for (int x = -32; x < 80; ++x)
                        if (random.below(60) == 0) mask(y, x) = static_cast<uint8_t>(random.below(4));
            const Plane<DistancePixel> got = distance_transform(mask, 0, 48, 0, 48);
            for (int y = 0; y < 48; ++y)
                for (int x = 0; x < 48; ++x) {
                    ++pixels;
                    const Search found = search(mask, y, x);
                    const DistancePixel& pixel = got(y, x);
                    const int want_s = expected_s(mask, y, x, found);
                    const bool key_same = pixel.found == found.found &&
                                          (!found.found || (pixel.d2 == (found.key >> 1) && pixel.winner_edge == (found.key & 1)));
                    s_differ += pixel.s != want_s;
                    key_differ += !key_same;
                    if ((pixel.s != want_s || !key_same) && first.empty())
                        first = ", first at trial " + std::to_string(trial) + " (" + std::to_string(x) + ", " +
                                std::to_string(y) + "): s " + std::to_string(pixel.s) + " expected " + std::to_string(want_s);
                    if (pixel.inside != (mask(y, x) & kIn) || pixel.edge != ((mask(y, x) & kEdge) ? 1 : 0)) ++s_differ;
                }
        }
        check(s_differ == 0, "24 random masks, s of " + std::to_string(pixels) + " pixels against the search: " +
                                 std::to_string(s_differ) + " differ" + first);
        check(key_differ == 0, "the same pixels, D2, e and found against the search: " + std::to_string(key_differ) + " differ");
    }

    // THE JOG OF THE ONE-CANDIDATE ROW LOOP
    {
        // Pattern at x <= 0 and at columns 1 .. 15 from row 16 down. Pixel (32, 0) is 23.35 pixels from
        // the nearest pattern pixel (15, 16), D2 = 17^2 + 16^2 = 545.
        Plane<uint8_t> mask(-40, -40, 140, 140);
        for (int y = -40; y < 100; ++y)
            for (int x = -40; x < 100; ++x)
                if (x <= 0 || (x <= 15 && y >= 16)) mask(y, x) = kIn;
        const DistancePixel pixel = distance_transform(mask, 0, 1, 32, 33)(0, 32);
        check(pixel.found && pixel.d2 == 545 && pixel.winner_edge == 0 && pixel.s == -(root_reference(545) - 4),
              "jog pixel (32, 0): D2 545, s = -(187 - 4) = -183 (got " + std::to_string(pixel.s) + ")");
    }

    // LANE REGION
    {
        Plane<uint8_t> mask(-36, 3 * 72 - 36, 10 + 72, 72 + 72);
        const Plane<DistancePixel> region = lane_distance(mask, 3, 576, 10);
        check(region.first_row() == -4 && region.rows() == 18 && region.first_column() == 3 * 72 - 4 && region.columns() == 80,
              "lane 3 at S = 576, L = 10: rows -4 .. 13, columns 212 .. 291");
    }

    std::printf("distance_small: %d checks, %d failed\n", checks, failures);
    return failures ? 1 : 0;
}
