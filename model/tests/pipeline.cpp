// Whole passes against a renderer written here from the specification alone: mask, distance, profile, blur.
#include <algorithm>
#include <array>
#include <cstdio>
#include <string>
#include <vector>

#include "check.hpp"
#include "d2db/d2db.hpp"

using namespace d2db;

namespace {

// Stripe-wide array over rows [row0, row0 + rows) and columns [column0, column0 + columns)
template <typename T>
struct Grid {
    int row0 = 0, column0 = 0, rows = 0, columns = 0;
    std::vector<T> data;

    Grid(int first_row, int first_column, int row_count, int column_count)
        : row0(first_row), column0(first_column), rows(row_count), columns(column_count),
          data(static_cast<size_t>(row_count) * column_count) {}
    T& at(int y, int x) { return data[static_cast<size_t>(y - row0) * columns + (x - column0)]; }
    const T& at(int y, int x) const { return data[static_cast<size_t>(y - row0) * columns + (x - column0)]; }
};

constexpr uint8_t kIn = 1, kEdge = 2, kLayer = 4, kGroup = 8;

// REFERENCE RENDERER
struct Reference {
    Grid<uint8_t> mask;      // rows -36 .. L + 35, columns -36 .. S + 35
    Grid<int> s;             // rows -4 .. L + 3, columns -4 .. S + 3
    Grid<uint8_t> group;     // g, same region
    Grid<uint8_t> v;
    Grid<int> u;             // rows 0 .. L - 1, columns -4 .. S + 3
    Grid<uint8_t> out;       // rows 0 .. L - 1, columns 0 .. S - 1

    Reference(int width, int length)
        : mask(-36, -36, length + 72, width + 72), s(-4, -4, length + 8, width + 8), group(-4, -4, length + 8, width + 8),
          v(-4, -4, length + 8, width + 8),
          u(0, -4, length, width + 8), out(0, 0, length, width) {}
};

int root(int n) {
    int k = 0;
    while ((2LL * k + 1) * (2LL * k + 1) <= 256LL * n) ++k;
    return k;
}

void draw_mask(Reference& ref, const std::vector<Polygon>& polygons, uint32_t layer_map, int empty_from_row) {
    Grid<uint8_t>& mask = ref.mask;
    Grid<uint8_t> parity = mask, layer = mask, edge = mask, edge_group = mask;
    for (const Polygon& polygon : polygons) {
        if (!((layer_map >> polygon.layer) & 1)) continue;
        const bool group = (layer_map >> (16 + polygon.layer)) & 1;
        const auto& vertices = polygon.vertices;
        for (size_t k = 0; k < vertices.size(); ++k) {
            Point a = vertices[k];
            const Point b = vertices[(k + 1) % vertices.size()];
            const int dx = (b.x > a.x) - (b.x < a.x), dy = (b.y > a.y) - (b.y < a.y);
            while (a != b) {
                const int column = dx == 0 ? a.x : std::min(a.x, a.x + dx);
                if (dy != 0 && column < mask.column0 + mask.columns) {
                    const int row = std::min(a.y, a.y + dy);
                    parity.at(row, column) ^= 1;
                    if (group) layer.at(row, column) ^= 1;
                    if (dx != 0) {
                        edge.at(row, column) ^= 1;
                        if (group) edge_group.at(row, column) ^= 1;
                    }
                }
                a.x += dx;
                a.y += dy;
            }
        }
    }
    for (int y = mask.row0; y < mask.row0 + mask.rows; ++y) {
        uint8_t inside = 0, in_layer = 0;
        for (int x = mask.column0; x < mask.column0 + mask.columns; ++x) {
            inside ^= parity.at(y, x);
            in_layer ^= layer.at(y, x);
            const uint8_t bits = static_cast<uint8_t>((edge.at(y, x) ? kEdge : 0) | inside | (in_layer ? kLayer : 0) |
                                                      (edge.at(y, x) && edge_group.at(y, x) ? kGroup : 0));
            mask.at(y, x) = y >= empty_from_row ? 0 : bits;
        }
    }
}

void compute_distance(Reference& ref) {
    const Grid<uint8_t>& mask = ref.mask;
    for (int y = ref.s.row0; y < ref.s.row0 + ref.s.rows; ++y)
        for (int x = ref.s.column0; x < ref.s.column0 + ref.s.columns; ++x) {
            const uint8_t p = mask.at(y, x);
            if (p & kEdge) {
                ref.s.at(y, x) = 0;
                ref.group.at(y, x) = (p & kGroup) ? 1 : 0;
                continue;
            }
            // smallest key 2 D^2 + e, then smallest b
            int best = -1, best_b = 0;
            uint8_t winner = 0;
            for (int dy = -32; dy <= 32; ++dy)
                for (int dx = -32; dx <= 32; ++dx) {
                    if (dx == 0 && dy == 0) continue;
                    const uint8_t q = mask.at(y + dy, x + dx);
                    const int edge = (q & kEdge) ? 1 : 0;
                    if (!edge && (q & kIn) == (p & kIn)) continue;
                    const int key = 2 * (dx * dx + dy * dy) + edge;
                    const int b = edge ? ((q & kGroup) ? 1 : 0) : ((q & kLayer) ? 1 : 0);
                    if (best < 0 || key < best || (key == best && b < best_b)) {
                        best = key;
                        best_b = b;
                        winner = q;
                    }
                }
            int magnitude = 256;
            if (best >= 0 && (best >> 1) <= 1024) magnitude = std::min(256, root(best >> 1) - 4 * (1 - (best & 1)));
            ref.s.at(y, x) = (p & kIn) ? magnitude : -magnitude;
            ref.group.at(y, x) = magnitude == 256 ? 0 : (winner & kEdge) ? best_b : ((p ^ winner) & kLayer) ? 1 : 0;
        }
}

void compute_image(Reference& ref, const Tables& tables, int bank, bool two_sets, const std::array<uint16_t, 5>& cv,
                   const std::array<uint16_t, 5>& ch) {
    for (int y = ref.v.row0; y < ref.v.row0 + ref.v.rows; ++y)
        for (int x = ref.v.column0; x < ref.v.column0 + ref.v.columns; ++x) {
            const uint8_t p = ref.mask.at(y, x);
            const int region = ((p & kLayer) ? 2 : 0) + (p & kIn);
            const int s = ref.s.at(y, x);
            const int pattern = tables.offset[bank][region];
            const int offset = pattern >= 512 ? pattern - 1024 : pattern;
            const auto& edge = two_sets && ref.group.at(y, x) ? tables.edge1 : tables.edge;
            const int value = ((edge[bank][(s + 1024) % 1024] * tables.gain[bank][region] + 128) >> 8) + offset;
            ref.v.at(y, x) = static_cast<uint8_t>(std::max(0, std::min(255, value)));
        }
    for (int y = 0; y < ref.u.rows; ++y)
        for (int x = ref.u.column0; x < ref.u.column0 + ref.u.columns; ++x) {
            long long a = 0;
            for (int k = -4; k <= 4; ++k) a += static_cast<long long>(cv[std::abs(k)]) * ref.v.at(y + k, x);
            ref.u.at(y, x) = static_cast<int>(std::min(4095LL, (a + 32) >> 6));
        }
    for (int y = 0; y < ref.out.rows; ++y)
        for (int x = 0; x < ref.out.columns; ++x) {
            long long h = 0;
            for (int k = -4; k <= 4; ++k) h += static_cast<long long>(ch[std::abs(k)]) * ref.u.at(y, x + k);
            ref.out.at(y, x) = static_cast<uint8_t>(std::min(255LL, (h + 8192) >> 14));
        }
}

// RANDOM LAYOUT AND SETTINGS
std::vector<Point> random_shape(Random& random, int width, int length) {
    for (;;) {
        const int x = random.range(-36, width + 20), y = random.range(-36, length + 20);
        const int a = random.range(1, 90), b = random.range(1, 40), r = random.range(1, 30);
        std::vector<Point> outline;
        switch (random.below(5)) {
        case 0: outline = {{x, y}, {x + a, y}, {x + a, y + b}, {x, y + b}}; break;
        case 1: outline = {{x, y}, {x + r, y + r}, {x, y + 2 * r}, {x - r, y + r}}; break;
        case 2: outline = {{x, y}, {x + a, y}, {x + a + r, y + r}, {x + r, y + r}}; break;
        case 3: outline = {{x, y}, {x + r, y + r}, {x - r, y + r}}; break;
        default: {
            const int cut = random.range(1, 5);
            const int w = a + 2 * cut + 1, h = b + 2 * cut + 1;
            outline = {{x + cut, y}, {x + w - cut, y}, {x + w, y + cut}, {x + w, y + h - cut},
                       {x + w - cut, y + h}, {x + cut, y + h}, {x, y + h - cut}, {x, y + cut}};
        }
        }
        bool fits = true;
        for (const Point& p : outline) fits = fits && p.x >= -36 && p.x <= width + 36 && p.y >= -36 && p.y <= length + 36;
        if (fits) return outline;
    }
}

struct Setting {
    int width, length, bank;
    bool two_sets;
    uint32_t layer_map;
    bool clip_zones;
    uint64_t seed;
    int broken_band;   // band whose marker is overwritten, -1 for none
    bool hot_kernel;
};

struct Tally {
    long long pixels = 0, differ = 0;
    std::string first;
    void add(bool same, const std::string& where) {
        ++pixels;
        if (!same && differ++ == 0) first = where;
    }
    std::string text() const {
        return std::to_string(pixels) + " values, " + std::to_string(differ) + " differ" + (differ ? ", first " + first : "");
    }
};

std::string at_text(int lane, int x, int y, long long got, long long want) {
    return "lane " + std::to_string(lane) + " (" + std::to_string(x) + ", " + std::to_string(y) + ") got " +
           std::to_string(got) + " expected " + std::to_string(want);
}

void run(const Setting& setting) {
    Random random(setting.seed);
    const Geometry geometry{setting.width, setting.length};
    std::vector<Polygon> polygons;
    const int count = 6 + random.below(10);
    for (int k = 0; k < count; ++k) polygons.push_back(Polygon{random.below(16), random_shape(random, setting.width, setting.length)});

    Tables tables;
    for (int bank = 0; bank < 2; ++bank) {
        for (int k = 0; k < 1024; ++k) tables.edge[bank][k] = static_cast<uint8_t>(random.next());
        for (int k = 0; k < 1024; ++k) tables.edge1[bank][k] = static_cast<uint8_t>(random.next());
        for (int region = 0; region < 4; ++region) {
            tables.gain[bank][region] = static_cast<uint16_t>(random.range(100, 511));
            tables.offset[bank][region] = static_cast<uint16_t>(random.below(1024));
        }
    }
    PassInfo pass;
    pass.width = setting.width;
    pass.length = setting.length;
    pass.bank = setting.bank;
    pass.layer_map = setting.layer_map;
    pass.two_sets = setting.two_sets;
    pass.pass = 5;
    // Kernels near unit sum keep most pixels off the clamps, and the last setting saturates.
    for (auto* taps : {&pass.cv, &pass.ch}) {
        (*taps)[0] = static_cast<uint16_t>(setting.hot_kernel ? random.range(1024, 2047) : random.range(256, 640));
        const int spare = setting.hot_kernel ? 2047 : (1088 - (*taps)[0]) / 8;
        for (int k = 1; k < 5; ++k) (*taps)[k] = static_cast<uint16_t>(random.below(spare + 1));
    }

    EncodeOptions options;
    options.clip_zones = setting.clip_zones;
    std::vector<uint32_t> slot = encode_slot(make_pieces(geometry, polygons, options));
    int empty_from_row = setting.length + 36;
    if (setting.broken_band >= 0) {
        size_t position = 0;
        for (int band = 0; band < setting.broken_band; ++band) position += 2 + (slot[position + 1] & 0xFFFF);
        slot[position] = 0xBB000000u | static_cast<uint32_t>(setting.broken_band);
        empty_from_row = 32 * setting.broken_band - 36;
    }

    Reference ref(setting.width, setting.length);
    draw_mask(ref, polygons, setting.layer_map, empty_from_row);
    compute_distance(ref);
    compute_image(ref, tables, setting.bank, setting.two_sets, pass.cv, pass.ch);

    LaneConfig config;
    config.tables = tables;
    const DispatchResult dispatched = dispatch(slot, pass);
    const std::string name = "S " + std::to_string(setting.width) + ", L " + std::to_string(setting.length) + ", bank " +
                             std::to_string(setting.bank) + (setting.two_sets ? ", two sets" : "") + (setting.clip_zones ? "" : ", unclipped") +
                             (setting.broken_band >= 0 ? ", bad marker in band " + std::to_string(setting.broken_band) : "") +
                             ", seed " + std::to_string(setting.seed);
    check(dispatched.format_error == (setting.broken_band >= 0), name + ": format error flag");

    Tally mask, distance, group, value, vertical, output, words;
    const int w = setting.width / 8;
    for (int lane = 0; lane < 8; ++lane) {
        const LaneResult result = render_lane(lane, lane_words(dispatched.bus, lane), config);
        for (int y = -36; y < setting.length + 36; ++y)
            for (int x = lane * w - 36; x < (lane + 1) * w + 36; ++x)
                mask.add(result.scan.mask(y, x) == ref.mask.at(y, x), at_text(lane, x, y, result.scan.mask(y, x), ref.mask.at(y, x)));
        for (int y = -4; y < setting.length + 4; ++y)
            for (int x = lane * w - 4; x < (lane + 1) * w + 4; ++x) {
                distance.add(result.distance(y, x).s == ref.s.at(y, x), at_text(lane, x, y, result.distance(y, x).s, ref.s.at(y, x)));
                group.add(result.distance(y, x).group == ref.group.at(y, x),
                          at_text(lane, x, y, result.distance(y, x).group, ref.group.at(y, x)));
                value.add(result.value(y, x) == ref.v.at(y, x), at_text(lane, x, y, result.value(y, x), ref.v.at(y, x)));
            }
        for (int y = 0; y < setting.length; ++y) {
            for (int x = lane * w - 4; x < (lane + 1) * w + 4; ++x)
                vertical.add(result.vertical(y, x) == ref.u.at(y, x), at_text(lane, x, y, result.vertical(y, x), ref.u.at(y, x)));
            for (int x = lane * w; x < (lane + 1) * w; ++x)
                output.add(result.output(y, x) == ref.out.at(y, x), at_text(lane, x, y, result.output(y, x), ref.out.at(y, x)));
        }
        bool words_ok = result.words.size() == 1 + static_cast<size_t>(setting.length) * (w / 8) && result.words[0].tag == 1 &&
                        result.words[0].pixels == (static_cast<uint64_t>(setting.length) | static_cast<uint64_t>(setting.width / 64) << 16 |
                                                   static_cast<uint64_t>(setting.bank) << 22 | 5ull << 24);
        for (int y = 0; words_ok && y < setting.length; ++y)
            for (int k = 0; k < w / 8; ++k) {
                uint64_t pixels = 0;
                for (int j = 0; j < 8; ++j) pixels |= static_cast<uint64_t>(ref.out.at(y, lane * w + 8 * k + j)) << (8 * j);
                const LaneWord& word = result.words[1 + static_cast<size_t>(y) * (w / 8) + k];
                words_ok = words_ok && word.pixels == pixels && word.tag == (k == 0 ? 2 : 0);
            }
        words.add(words_ok, "lane " + std::to_string(lane));
    }
    check(mask.differ == 0, name + ": lane masks against the whole-stripe raster, " + mask.text());
    check(distance.differ == 0, name + ": s against the search over the window, " + distance.text());
    long long group_one = 0;
    for (uint8_t g : ref.group.data) group_one += g;
    check(group.differ == 0, name + ": g against the same search, " + group.text() + ", g = 1 on " +
                                 std::to_string(group_one) + " of the stripe's pixels");
    check(value.differ == 0, name + ": v, " + value.text());
    check(vertical.differ == 0, name + ": u, " + vertical.text());
    check(output.differ == 0, name + ": output pixels, " + output.text());
    check(words.differ == 0, name + ": lane FIFO words, " + words.text());

    const Image image = render_pass(slot, pass, config);
    Tally whole;
    for (int y = 0; y < setting.length; ++y)
        for (int x = 0; x < setting.width; ++x) whole.add(image(x, y) == ref.out.at(y, x), at_text(-1, x, y, image(x, y), ref.out.at(y, x)));
    std::array<bool, 256> seen{};
    for (uint8_t pixel : image.pixels) seen[pixel] = true;
    const int distinct = static_cast<int>(std::count(seen.begin(), seen.end(), true));
    check(whole.differ == 0 && image.width == setting.width && image.length == setting.length,
          name + ": render_pass image, " + whole.text() + ", " + std::to_string(distinct) + " distinct pixel values");
}

}  // namespace

int main() {
    std::setvbuf(stdout, nullptr, _IOLBF, 0);
    const std::vector<Setting> settings = {
        {576, 24, 0, false, 0x0000FFFFu, true, 101, -1, false},
        {576, 40, 1, false, 0xF0F0FFFFu, true, 102, -1, false},
        {576, 33, 0, false, 0x00FF5FFFu, false, 103, -1, false},
        {1024, 20, 1, false, 0x0F0F3FFFu, true, 104, -1, false},
        {576, 70, 0, false, 0x0000FFFFu, true, 105, 2, false},
        {576, 30, 1, false, 0x00000000u, true, 106, -1, false},
        {576, 36, 0, false, 0x0000FFFFu, true, 107, -1, true},
        {576, 40, 0, true, 0xA5A5FFFFu, true, 108, -1, false},
        {1024, 24, 1, true, 0x3C3CFFFFu, false, 109, -1, false},
        {576, 30, 1, true, 0x00FFFFFFu, true, 111, -1, false},
    };
    for (const Setting& setting : settings) run(setting);
    std::printf("pipeline: %d checks, %d failed\n", checks, failures);
    return failures ? 1 : 0;
}
