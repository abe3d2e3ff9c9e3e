// Edge group g of the distance stage, E_0 and E_1 in the profile, and the two-set case statements.
#include <algorithm>
#include <cstdio>
#include <sstream>
#include <string>
#include <vector>

#include "check.hpp"
#include "d2db/d2db.hpp"

using namespace d2db;

namespace {

constexpr uint8_t kIn = 1, kEdge = 2, kLayer = 4, kGroup = 8;   // mask bits {group, layer, edge, inside}

int root_reference(int n) {
    int k = 0;
    while ((2LL * (k + 1) - 1) * (2LL * (k + 1) - 1) <= 256LL * n) ++k;
    return k;
}

// SEARCH BY (KEY, B)
struct Expected {
    bool found = false;
    int d2 = 0, e = 0, b = 0, s = 0, g = 0;
    bool tie = false;   // a candidate of the same key and the other b lost
};

Expected expected_at(const Plane<uint8_t>& mask, int y, int x) {
    const uint8_t p = mask(y, x);
    Expected want;
    int best_key = 0, best_b = 0;
    uint8_t winner = 0;
    for (int dy = -32; dy <= 32; ++dy)
        for (int dx = -32; dx <= 32; ++dx) {
            if (dx == 0 && dy == 0) continue;
            const uint8_t q = mask(y + dy, x + dx);
            const int e = (q & kEdge) ? 1 : 0;
            if (!e && (q & kIn) == (p & kIn)) continue;
            const int key = 2 * (dx * dx + dy * dy) + e;
            const int b = e ? ((q & kGroup) ? 1 : 0) : ((q & kLayer) ? 1 : 0);
            if (want.found && key == best_key && b != best_b) want.tie = true;
            else if (!want.found || key < best_key) want.tie = false;
            if (!want.found || key < best_key || (key == best_key && b < best_b)) {
                want.found = true;
                best_key = key;
                best_b = b;
                winner = q;
            }
        }
    int magnitude = 256;
    if (want.found) {
        want.d2 = best_key >> 1;
        want.e = best_key & 1;
        want.b = best_b;
        if (want.d2 <= 1024) magnitude = std::min(256, root_reference(want.d2) - 4 * (1 - want.e));
    }
    if (p & kEdge) {
        want.s = 0;
        want.g = (p & kGroup) ? 1 : 0;
    } else {
        want.s = (p & kIn) ? magnitude : -magnitude;
        if (magnitude == 256) want.g = 0;
        else if (winner & kEdge) want.g = (winner & kGroup) ? 1 : 0;
        else want.g = ((p ^ winner) & kLayer) ? 1 : 0;
    }
    return want;
}

bool same(const DistancePixel& pixel, const Expected& want) {
    return pixel.found == want.found && pixel.s == want.s && pixel.group == want.g &&
           (!want.found || (pixel.d2 == want.d2 && pixel.winner_edge == want.e && pixel.winner_bit == want.b));
}

std::string text(const DistancePixel& pixel) {
    char line[96];
    std::snprintf(line, sizeof line, " (s %d, D2 %d, e %d, b %d, g %d, found %d)", pixel.s, pixel.d2, pixel.winner_edge,
                  pixel.winner_bit, pixel.group, pixel.found);
    return line;
}

struct Near {
    int dx, dy;
    uint8_t bits;
};

Plane<uint8_t> probe_mask(uint8_t centre, uint8_t background, const std::vector<Near>& others) {
    Plane<uint8_t> mask(-40, -40, 81, 81, background);
    mask(0, 0) = centre;
    for (const Near& n : others) mask(n.dy, n.dx) = n.bits;
    return mask;
}

// Every pixel of [0, size) x [0, size) from the two-pass transform and the brute force against the search
struct Comparison {
    long long pixels = 0, fast_differ = 0, brute_differ = 0, group_one = 0, ties = 0;
    std::string first;

    void run(const Plane<uint8_t>& mask, int size, const std::string& name) {
        const Plane<DistancePixel> fast = distance_transform(mask, 0, size, 0, size);
        const Plane<DistancePixel> brute = distance_brute_force(mask, 0, size, 0, size);
        for (int y = 0; y < size; ++y)
            for (int x = 0; x < size; ++x) {
                const Expected want = expected_at(mask, y, x);
                ++pixels;
                group_one += want.g;
                ties += want.tie && !(mask(y, x) & kEdge);
                const bool fast_same = same(fast(y, x), want), brute_same = same(brute(y, x), want);
                fast_differ += !fast_same;
                brute_differ += !brute_same;
                if ((!fast_same || !brute_same) && first.empty())
                    first = ", first " + name + " (" + std::to_string(x) + ", " + std::to_string(y) + ") g " +
                            std::to_string(want.g) + " b " + std::to_string(want.b) + ", transform" + text(fast(y, x)) +
                            ", brute force" + text(brute(y, x));
            }
    }
    std::string summary() const {
        return std::to_string(pixels) + " pixels (" + std::to_string(group_one) + " with g = 1, " + std::to_string(ties) +
               " decided by b), " +
               std::to_string(fast_differ) + " differ in the transform, " + std::to_string(brute_differ) +
               " in the brute force" + first;
    }
};

Plane<uint8_t> random_mask(Random& random, int size, int kind) {
    Plane<uint8_t> mask(-32, -32, size + 64, size + 64);
    const int end = size + 32;
    auto fill = [&](int x0, int y0, int x1, int y1, uint8_t bits) {
        for (int y = std::max(y0, -32); y < std::min(y1, end); ++y)
            for (int x = std::max(x0, -32); x < std::min(x1, end); ++x) mask(y, x) ^= bits;
    };
    switch (kind) {
    case 0:   // every bit random
        for (int y = -32; y < end; ++y)
            for (int x = -32; x < end; ++x) mask(y, x) = static_cast<uint8_t>(random.below(16));
        break;
    case 1:   // inside and layer blobs, sparse edge pixels of either group
        for (int blob = 0; blob < 8; ++blob) {
            const int x0 = random.range(-32, end - 2), y0 = random.range(-32, end - 2);
            fill(x0, y0, x0 + random.range(1, 40), y0 + random.range(1, 40), random.below(2) ? kIn | kLayer : kIn);
        }
        for (int n = 0; n < 40; ++n)
            mask(random.range(-32, end - 1), random.range(-32, end - 1)) |= static_cast<uint8_t>(kEdge | random.below(2) * kGroup);
        break;
    case 2:   // a few far pixels of the other class, to reach the clamp and tie across columns
        for (int y = -32; y < end; ++y)
            for (int x = -32; x < end; ++x) {
                mask(y, x) = static_cast<uint8_t>(random.below(4) == 0 ? kLayer : 0);
                if (random.below(150) == 0) mask(y, x) = static_cast<uint8_t>(random.below(16) | kIn);
            }
        break;
    default:   // symmetric layout, so that many keys tie with different b
        for (int y = -32; y < end; ++y)
            for (int x = -32; x < end; ++x) {
                const int cx = x - size / 2, cy = y - size / 2;
                const bool dot = (std::abs(cx) % 7 == 3 && std::abs(cy) % 5 == 0) || (std::abs(cx) % 5 == 0 && std::abs(cy) % 7 == 4);
                if (dot) mask(y, x) = static_cast<uint8_t>(kIn | ((cx > 0) != (cy > 0) ? kLayer : 0) |
                                                           (random.below(3) == 0 ? kEdge | ((cx + cy) & 1) * kGroup : 0));
            }
        break;
    }
    return mask;
}

Polygon poly(int tag, std::vector<Point> points) { return Polygon{tag, std::move(points)}; }
Polygon rect(int tag, int x0, int y0, int x1, int y1) { return Polygon{tag, {{x0, y0}, {x1, y0}, {x1, y1}, {x0, y1}}}; }

}  // namespace

int main() {
    std::setvbuf(stdout, nullptr, _IOLBF, 0);

    // HAND-MADE MASKS
    {
        struct Case {
            const char* name;
            uint8_t centre, background;
            std::vector<Near> others;
            int g, b;
        };
        const std::vector<Case> cases = {
            {"outside, nearest inside pixel of group 1 at 2, group 0 at 3: g = 0 xor 1", 0, 0,
             {{2, 0, kIn | kLayer}, {-3, 0, kIn}}, 1, 1},
            {"outside, nearest inside pixel of group 0 at 2, group 1 at 3: g = 0", 0, 0, {{-2, 0, kIn}, {3, 0, kIn | kLayer}}, 0, 0},
            {"inside a group-1 piece, outside pixel of layer 0: g = 1 xor 0", kIn | kLayer, kIn | kLayer, {{0, 4, 0}}, 1, 0},
            {"overlap (region 2), nearest inside pixel of group 0: the group-1 outline, g = 1", kLayer, kLayer,
             {{3, 0, kIn}, {0, 5, kIn | kLayer}}, 1, 0},
            {"overlap (region 2), nearest inside pixel of group 1: the group-0 outline, g = 0", kLayer, kLayer,
             {{0, 3, kIn | kLayer}, {-5, 0, kIn}}, 0, 1},
            {"tie left and right at D2 4, b 0 on the left wins, g = 0", 0, 0, {{-2, 0, kIn}, {2, 0, kIn | kLayer}}, 0, 0},
            {"tie left and right at D2 4, b 0 on the right wins, g = 0", 0, 0, {{-2, 0, kIn | kLayer}, {2, 0, kIn}}, 0, 0},
            {"tie above and below at D2 9, b 0 below wins, g = 0", 0, 0, {{0, -3, kIn | kLayer}, {0, 3, kIn}}, 0, 0},
            {"tie above and below at D2 9, b 0 above wins, g = 0", 0, 0, {{0, -3, kIn}, {0, 3, kIn | kLayer}}, 0, 0},
            {"tie at D2 25 across columns, (5, 0) b 0 against (3, 4) b 1, layer-1 pixel: g = 1 xor 0", kLayer, kLayer,
             {{5, 0, kIn}, {3, 4, kIn | kLayer}}, 1, 0},
            {"tie at D2 25 across columns, (5, 0) b 1 against (3, 4) b 0, layer-1 pixel: g = 1 xor 0", kLayer, kLayer,
             {{5, 0, kIn | kLayer}, {3, 4, kIn}}, 1, 0},
            {"tie of edge pixels at D2 25, (3, -4) group 1 against (-4, 3) group 0: g = 0", kIn, kIn,
             {{3, -4, kIn | kEdge | kGroup}, {-4, 3, kIn | kEdge}}, 0, 0},
            {"tie of edge pixels at D2 25, (0, 5) group 0 against (-5, 0) group 1: g = 0", kIn, kIn,
             {{0, 5, kIn | kEdge}, {-5, 0, kIn | kEdge | kGroup}}, 0, 0},
            {"edge winner of group 1 at (2, 1): g = 1", 0, 0, {{2, 1, kEdge | kGroup}, {0, 3, kIn}}, 1, 1},
            {"edge winner of group 1 on a layer-1 pixel: g = 1, not 1 xor 1", kLayer, kLayer, {{1, 1, kEdge | kGroup}}, 1, 1},
            {"opposite pixel of b 1 beats an edge pixel of b 0 at equal D2: the key comes first", 0, 0,
             {{0, 3, kEdge}, {3, 0, kIn | kLayer}}, 1, 1},
            {"group bit of a non-edge pixel is ignored, b is its layer", 0, 0, {{2, 2, kIn | kGroup}}, 0, 0},
            {"edge pixel of group 1 takes its own group", kEdge | kGroup, 0, {{1, 0, kIn}}, 1, 0},
            {"edge pixel of group 0 takes its own group beside a group-1 edge", kEdge | kLayer, 0,
             {{1, 0, kEdge | kGroup}}, 0, 1},
            {"winner of group 1 at D2 1,025: s clamps, g = 0", 0, 0, {{32, 1, kIn | kLayer}}, 0, 1},
            {"edge winner of group 1 at D2 1,024: |s| = 256, g = 0", 0, 0, {{0, -32, kEdge | kGroup}}, 0, 1},
            {"edge winner of group 1 at D2 1,021 = 30^2 + 11^2: R = 256, g = 0", 0, 0, {{30, 11, kEdge | kGroup}}, 0, 1},
            {"opposite winner of group 1 at D2 1,024: |s| = 252, g = 1", 0, 0, {{-32, 0, kIn | kLayer}}, 1, 1},
            {"no candidate in the window: g = 0", kLayer, kLayer, {{33, 0, kIn}}, 0, 0},
        };
        for (const Case& c : cases) {
            const Plane<uint8_t> mask = probe_mask(c.centre, c.background, c.others);
            const DistancePixel fast = distance_transform(mask, 0, 1, 0, 1)(0, 0);
            const DistancePixel brute = distance_brute_force(mask, 0, 1, 0, 1)(0, 0);
            const bool ok = fast.group == c.g && fast.winner_bit == c.b && brute.group == c.g && brute.winner_bit == c.b &&
                            edge_group(fast) == c.g;
            check(ok, std::string(c.name) + (ok ? "" : text(fast) + text(brute)));
        }
    }

    // RANDOM AND CONSTRUCTED MASKS
    {
        Random random(4242);
        Comparison comparison;
        for (int trial = 0; trial < 32; ++trial)
            comparison.run(random_mask(random, 40, trial % 4), 40, "random mask " + std::to_string(trial));
        check(comparison.fast_differ == 0 && comparison.brute_differ == 0 && comparison.ties > 1000,
              "32 random masks with random layer and group bits, s, D2, e, b and g against the search: " + comparison.summary());
    }
    {
        // two pieces of each group, adjacent, nested, overlapping and abutting on both diagonals
        const std::vector<Polygon> polygons = {
            rect(0, 4, 4, 30, 30),   rect(1, 30, 4, 56, 30),                        // Manhattan abutment
            rect(1, 10, 10, 20, 20), rect(0, 40, 12, 46, 18),                       // nested in the other group
            rect(1, 20, 36, 40, 60), rect(0, 30, 44, 52, 70),                       // overlap, region 2
            poly(0, {{60, 4}, {84, 28}, {60, 28}}), poly(1, {{60, 4}, {84, 4}, {84, 28}}),       // shared SE diagonal
            poly(1, {{120, 4}, {120, 28}, {96, 28}}), poly(0, {{96, 4}, {120, 4}, {96, 28}}),    // shared SW diagonal
            poly(1, {{70, 40}, {90, 60}, {70, 80}, {50, 60}}),                      // group-1 diamond
            poly(0, {{100, 40}, {112, 52}, {100, 64}, {88, 52}}),                   // group-0 diamond, facing edges
            poly(1, {{20, 80}, {36, 96}, {20, 96}}), poly(0, {{40, 80}, {40, 96}, {24, 96}}),    // acute vertices
        };
        const Geometry geometry{576, 100};
        Comparison comparison;
        for (uint32_t layer_map : {0x0002FFFFu, 0x0001FFFFu}) {
            const Plane<uint8_t> whole = reference_mask(geometry, polygons, layer_map);
            Plane<uint8_t> mask(-32, -32, 120 + 64, 120 + 64);
            for (int y = -32; y < 120 + 32; ++y)
                for (int x = -32; x < 120 + 32; ++x) mask(y, x) = whole.contains(y, x) ? whole(y, x) : 0;
            comparison.run(mask, 120, "layout, layer map " + std::to_string(layer_map >> 16));
        }
        check(comparison.fast_differ == 0 && comparison.brute_differ == 0 && comparison.group_one > 1000 && comparison.ties > 0,
              "two-group layout drawn with each tag in group 1 in turn, every pixel against the search: " +
                  comparison.summary());
    }

    // E_0 AND E_1
    {
        Tables tables;
        for (int bank = 0; bank < 2; ++bank)
            for (int k = 0; k < kEdgeEntries; ++k) {
                tables.edge[bank][k] = static_cast<uint8_t>(10 + bank);
                tables.edge1[bank][k] = static_cast<uint8_t>(k == 0x100 || k == 0x300 ? 99 : 20 + bank);
            }
        for (int bank = 0; bank < 2; ++bank)
            for (int region = 0; region < kRegions; ++region) tables.gain[bank][region] = 256;
        check(profile_value(tables, 0, 8, 0, 0, 0) == 10 && profile_value(tables, 0, 8, 0, 0, 1) == 20 &&
                  profile_value(tables, 1, -8, 1, 1, 1) == 21 && profile_value(tables, 1, -8, 1, 1, 0) == 11,
              "profile_value reads E_0 for group 0 and E_1 for group 1 of the named bank");

        // outside pixels next to a group-1 piece, 18 pixels from it, and at D2 1,025 from it
        Plane<uint8_t> wide(-40, -40, 81, 81, 0);
        for (int y = -40; y <= 40; ++y) {
            for (int x = 10; x <= 40; ++x) wide(y, x) = kIn | kLayer;
            wide(y, -40) = kIn;
        }
        Plane<DistancePixel> pixels(0, 0, 1, 3);
        pixels(0, 0) = distance_transform(probe_mask(0, 0, {{1, 0, kIn | kLayer}}), 0, 1, 0, 1)(0, 0);
        pixels(0, 1) = distance_transform(wide, -8, 9, -8, -7)(0, -8);
        pixels(0, 2) = distance_transform(probe_mask(0, 0, {{32, 1, kIn | kLayer}}), 0, 1, 0, 1)(0, 0);
        const Plane<uint8_t> two = profile(pixels, tables, 0, true);
        const Plane<uint8_t> one = profile(pixels, tables, 0, false);
        check(pixels(0, 0).group == 1 && pixels(0, 1).group == 1 && pixels(0, 2).s == -256 && pixels(0, 2).group == 0 &&
                  pixels(0, 2).found,
              "g 1 next to and 18 pixels from a group-1 piece (32 from a group-0 one), g 0 at the clamp, D2 1,025");
        check(two(0, 0) == 20 && two(0, 1) == 20 && two(0, 2) == 10 && one(0, 0) == 10 && one(0, 1) == 10 && one(0, 2) == 10,
              "two sets on: E_1 where g = 1 and E_0 at the clamp, not E_1's entry 0x300; two sets off: E_0 everywhere");
    }

    // CASE FILE STATEMENTS
    {
        std::istringstream text(
            "stripe 576 8\n"
            "bank 1\n"
            "two_sets on\n"
            "edge 0 ramp\n"
            "edge1 1 random 7\n"
            "edge 1 erf 40 200 0.7 0 0\n"
            "layer_map 0x0002FFFE\n"
            "rect 1 10 0 60 8\n");
        const CaseFile file = parse_case(text, "inline");
        const Descriptor descriptor = file.descriptor();
        const Bytes bytes = descriptor.encode();
        check(file.two_sets && descriptor.flags == 1 && bytes.size() == 32 && bytes[7] == 1 && bytes[28] == 0x00 &&
                  bytes[29] == 0x02 && bytes[30] == 0xFF && bytes[31] == 0xFE,
              "two_sets on sets descriptor byte 7 bit 0, layer_map goes into bytes 28 .. 31");
        check(file.tables.edge1[0] == file.tables.edge[0] && file.tables.edge1[0] == edge_ramp() &&
                  file.tables.edge1[1] == edge_random(7) && file.tables.edge[1] != file.tables.edge1[1],
              "E_1 of bank 0 defaults to its E_0, E_1 of bank 1 is the one given");

        const std::vector<RegisterAccess> writes = case_register_writes(file);
        int edge0 = 0, edge1 = 0, layer_map_writes = 0;
        bool values = true;
        for (const RegisterAccess& access : writes) {
            const uint32_t address = access.first;
            if (address >= 0x10000 && address < 0x12000) ++edge0;
            if (address >= 0x14000 && address < 0x16000) {
                ++edge1;
                const int bank = (address >> 12) & 1, k = (address >> 2) & 0x3FF;
                values = values && access.second == file.tables.edge1[bank][k];
            }
            if (address == 0x001C) ++layer_map_writes;
        }
        check(edge0 == 2048 && edge1 == 2048 && values && layer_map_writes == 0,
              "register writes: E_0 and E_1 of both loaded banks at 0x10000 .. 0x11FFF and 0x14000 .. 0x15FFF, "
              "no write to 0x1C");

        const std::vector<Bytes> frames = case_frames(file, case_slot_words(file));
        const Bytes& end = frames.back();
        check(end.size() == 14 + 8 + 44 + 4 && end[14] == 0x02 && Bytes(end.begin() + 34, end.begin() + 66) == bytes,
              "band end frame: body of 44 bytes, the descriptor from byte 12 of the body");

        std::istringstream off("stripe 576 8\nrect 0 0 0 8 8\n");
        const CaseFile plain = parse_case(off, "inline");
        check(!plain.two_sets && plain.descriptor().flags == 0 && plain.descriptor().layer_map == 0x0000FFFFu &&
                  plain.tables.edge1[0] == plain.tables.edge[0],
              "default: two sets off, layer map 0x0000FFFF, E_1 equal to E_0");

        int refused = 0;
        for (const char* bad : {"stripe 576 8\ntwo_sets yes\n", "stripe 576 8\nedge1 2 ramp\n", "stripe 576 8\nedge1 0 step\n"}) {
            std::istringstream input(bad);
            try {
                parse_case(input, "inline");
            } catch (const Error&) {
                ++refused;
            }
        }
        check(refused == 3, "two_sets yes, edge1 of bank 2 and an unknown edge1 preset are refused");
    }

    std::printf("two_sets: %d checks, %d failed\n", checks, failures);
    return failures ? 1 : 0;
}
