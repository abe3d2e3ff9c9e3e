// Scan conversion of hand-built lane input against hand-drawn masks, then of random layouts.
#include <algorithm>
#include <cstdio>
#include <string>
#include <vector>

#include "check.hpp"
#include "d2db/d2db.hpp"

using namespace d2db;

namespace {

constexpr uint8_t kIn = 1, kEdge = 2, kLayer = 4, kGroup = 8;   // mask bits {group, layer, edge, inside}

// Codes written by hand
constexpr uint8_t E(int n) { return static_cast<uint8_t>(0x00 | (n - 1)); }
constexpr uint8_t SE(int n) { return static_cast<uint8_t>(0x20 | (n - 1)); }
constexpr uint8_t SW(int n) { return static_cast<uint8_t>(0x60 | (n - 1)); }
constexpr uint8_t S(int n) { return static_cast<uint8_t>(0x40 | (n - 1)); }
constexpr uint8_t W(int n) { return static_cast<uint8_t>(0x80 | (n - 1)); }
constexpr uint8_t NW(int n) { return static_cast<uint8_t>(0xA0 | (n - 1)); }
constexpr uint8_t N(int n) { return static_cast<uint8_t>(0xC0 | (n - 1)); }
constexpr uint8_t NE(int n) { return static_cast<uint8_t>(0xE0 | (n - 1)); }

// Codes of a run longer than 32 pixels
std::vector<uint8_t> run(uint8_t (*code)(int), int length) {
    std::vector<uint8_t> codes;
    for (; length > 32; length -= 32) codes.push_back(code(32));
    codes.push_back(code(length));
    return codes;
}

std::vector<uint8_t> rectangle(int width, int height) {
    std::vector<uint8_t> codes;
    for (const auto& part : {run(E, width), run(S, height), run(W, width), run(N, height)})
        codes.insert(codes.end(), part.begin(), part.end());
    return codes;
}

struct Record {
    int zone, tag, x0, y0;
    std::vector<uint8_t> codes;
};

// Lane input of one pass: pass start, each band start and its records, then band start B
std::vector<BusWord> lane_input(const PassInfo& pass, const std::vector<std::vector<Record>>& bands) {
    std::vector<BusWord> words;
    for (uint32_t word : pass_start_words(pass)) words.push_back(BusWord{0xFF, kPassStart, word});
    const int band_count = pass.geometry().bands();
    for (int band = 0; band < band_count; ++band) {
        words.push_back(BusWord{0xFF, kBandStart, static_cast<uint32_t>(band)});
        if (band >= static_cast<int>(bands.size())) continue;
        for (const Record& record : bands[band]) {
            words.push_back(BusWord{0xFF, kPolygonHeader,
                                    static_cast<uint32_t>(record.y0) << 27 | static_cast<uint32_t>(record.x0) << 16 |
                                        static_cast<uint32_t>(record.tag) << 12 | static_cast<uint32_t>(record.zone) << 8 |
                                        static_cast<uint32_t>(record.codes.size())});
            for (size_t k = 0; k < record.codes.size(); k += 4) {
                uint32_t word = 0;
                for (size_t j = 0; j < 4 && k + j < record.codes.size(); ++j) word |= static_cast<uint32_t>(record.codes[k + j]) << (8 * j);
                words.push_back(BusWord{0xFF, kEdgeWord, word});
            }
        }
    }
    words.push_back(BusWord{0xFF, kBandStart, static_cast<uint32_t>(band_count)});
    return words;
}

// Expected mask of one lane, rows -36 .. L + 35 and the lane window
struct Expected {
    int first_column, columns, length;
    std::vector<uint8_t> bits;

    Expected(const PassInfo& pass, int lane)
        : first_column(lane * pass.width / 8 - 36), columns(pass.width / 8 + 72), length(pass.length),
          bits(static_cast<size_t>(pass.length + 72) * columns, 0) {}

    bool holds(int row, int column) const {
        return row >= -36 && row < length + 36 && column >= first_column && column < first_column + columns;
    }
    uint8_t& at(int row, int column) { return bits[static_cast<size_t>(row + 36) * columns + (column - first_column)]; }
    void flip(int row, int column, uint8_t bit) {
        if (holds(row, column)) at(row, column) ^= bit;
    }
    void set(int row, int column, uint8_t bit) {
        if (holds(row, column)) at(row, column) |= bit;
    }
    void span(int row, int from, int to, uint8_t bit) {
        for (int column = from; column < to; ++column) flip(row, column, bit);
    }
};

std::string compare(const ScanResult& result, const Expected& want) {
    if (!result.pass_seen) return " (no pass start seen)";
    const Plane<uint8_t>& mask = result.mask;
    if (mask.first_row() != -36 || mask.rows() != want.length + 72 || mask.first_column() != want.first_column ||
        mask.columns() != want.columns)
        return " (mask plane rows " + std::to_string(mask.first_row()) + " +" + std::to_string(mask.rows()) + ", columns " +
               std::to_string(mask.first_column()) + " +" + std::to_string(mask.columns()) + ")";
    int differ = 0;
    std::string first;
    for (int row = -36; row < want.length + 36; ++row)
        for (int column = want.first_column; column < want.first_column + want.columns; ++column) {
            const uint8_t expected = want.bits[static_cast<size_t>(row + 36) * want.columns + (column - want.first_column)];
            if (mask(row, column) != expected && differ++ == 0)
                first = " (first at x " + std::to_string(column) + ", y " + std::to_string(row) + ": " +
                        std::to_string(mask(row, column)) + ", expected " + std::to_string(expected) + ")";
        }
    if (result.band_order_error) first += " (band order error flagged)";
    return differ || result.band_order_error ? ", " + std::to_string(differ) + " pixels differ" + first : std::string();
}

PassInfo pass_of(int width, int length, uint32_t layer_map = 0x0000FFFFu) {
    PassInfo pass;
    pass.width = width;
    pass.length = length;
    pass.layer_map = layer_map;
    return pass;
}

// EVEN-ODD RASTER OF WHOLE POLYGONS
// A unit step with dy != 0 crosses the centre line of row min(y0, y1) at column x (vertical) or at the
// centre of pixel min(x0, x1) (diagonal), and every pixel at or right of that column toggles.
Expected draw_layout(const PassInfo& pass, int lane, const std::vector<Polygon>& polygons, uint32_t layer_map) {
    Expected want(pass, lane);
    std::vector<uint8_t> parity(want.bits.size()), layer(want.bits.size()), edge(want.bits.size()),
        edge_group(want.bits.size());
    for (const Polygon& polygon : polygons) {
        if (!((layer_map >> polygon.layer) & 1)) continue;
        const bool group = (layer_map >> (16 + polygon.layer)) & 1;
        const auto& v = polygon.vertices;
        for (size_t k = 0; k < v.size(); ++k) {
            Point a = v[k];
            const Point b = v[(k + 1) % v.size()];
            const int dx = (b.x > a.x) - (b.x < a.x), dy = (b.y > a.y) - (b.y < a.y);
            while (a != b) {
                if (dy != 0) {
                    const int row = std::min(a.y, a.y + dy);
                    const int column = dx == 0 ? a.x : std::min(a.x, a.x + dx);
                    if (row >= -36 && row < pass.length + 36 && column < want.first_column + want.columns) {
                        const size_t index = static_cast<size_t>(row + 36) * want.columns + std::max(column - want.first_column, 0);
                        parity[index] ^= 1;
                        if (group) layer[index] ^= 1;
                        if (dx != 0 && column >= want.first_column) {
                            edge[index] ^= 1;
                            if (group) edge_group[index] ^= 1;
                        }
                    }
                }
                a.x += dx;
                a.y += dy;
            }
        }
    }
    for (int r = 0; r < pass.length + 72; ++r) {
        uint8_t inside = 0, in_layer = 0;
        for (int c = 0; c < want.columns; ++c) {
            const size_t index = static_cast<size_t>(r) * want.columns + c;
            inside ^= parity[index];
            in_layer ^= layer[index];
            want.bits[index] = static_cast<uint8_t>((edge[index] ? kEdge : 0) | inside | (in_layer ? kLayer : 0) |
                                                    (edge[index] && edge_group[index] ? kGroup : 0));
        }
    }
    return want;
}

std::vector<Point> random_shape(Random& random, int width, int length) {
    for (;;) {
        const int x = random.range(-36, width + 20), y = random.range(-36, length + 20);
        const int a = random.range(1, 150), b = random.range(1, 60), r = random.range(1, 40);
        std::vector<Point> outline;
        switch (random.below(5)) {
        case 0: outline = {{x, y}, {x + a, y}, {x + a, y + b}, {x, y + b}}; break;
        case 1: outline = {{x, y}, {x + r, y + r}, {x, y + 2 * r}, {x - r, y + r}}; break;
        case 2: outline = {{x, y}, {x + a, y}, {x + a + r, y + r}, {x + r, y + r}}; break;
        case 3: outline = {{x, y}, {x + a, y}, {x + a - r, y + r}, {x - r, y + r}}; break;
        default: {
            const int cut = random.range(1, 6);
            const int w = a + 2 * cut + 1, h = b + 2 * cut + 1;
            outline = {{x + cut, y}, {x + w - cut, y}, {x + w, y + cut}, {x + w, y + h - cut},
                       {x + w - cut, y + h}, {x + cut, y + h}, {x, y + h - cut}, {x, y + cut}};
        }
        }
        bool fits = true;
        for (const Point& p : outline) fits = fits && p.x >= -36 && p.x <= std::min(width + 36, 2000) && p.y >= -36 && p.y <= length + 36;
        if (fits) return outline;
    }
}

}  // namespace

int main() {
    std::setvbuf(stdout, nullptr, _IOLBF, 0);

    // S = 576, W = 72, L = 40: lane 0 window [-36, 108), lane 1 [36, 180), band 1 rows [-4, 28)
    const PassInfo pass = pass_of(576, 40);

    // HALF-OPEN SPANS AND THE 45-DEGREE CENTRE RULE
    {
        const std::vector<std::vector<Record>> bands = {
            {},
            {{0, 0, 46, 4, rectangle(10, 3)},    // columns [10, 20), rows [0, 3)
             {0, 0, 76, 4, {SE(8), W(8), N(8)}},           // (40, 0), (48, 8), (40, 8)
             {0, 0, 96, 4, {S(8), W(8), NE(8)}}},          // (60, 0), (60, 8), (52, 8)
        };
        Expected want(pass, 0);
        for (int row = 0; row < 3; ++row) want.span(row, 10, 20, kIn);
        for (int row = 0; row < 8; ++row) {
            want.span(row, 40, 40 + row, kIn);
            want.set(row, 40 + row, kEdge);
            want.span(row, 59 - row, 60, kIn);
            want.set(row, 59 - row, kEdge);
        }
        check(compare(scan_convert(0, lane_input(pass, bands), 0xFFFF), want).empty(),
              "rectangle spans [10, 20), SE and SW triangles keep centre pixels on the right, which are edge pixels" +
                  compare(scan_convert(0, lane_input(pass, bands), 0xFFFF), want));
    }

    // CROSSINGS LEFT AND RIGHT OF THE WINDOW
    {
        const std::vector<std::vector<Record>> bands = {
            {},
            {{15, 0, 36, 4, rectangle(100, 3)},    // columns [0, 100), rows [0, 3)
             {15, 0, 136, 9, rectangle(100, 2)}},  // columns [100, 200), rows [5, 7)
        };
        const std::vector<BusWord> words = lane_input(pass, bands);
        Expected lane0(pass, 0), lane1(pass, 1), lane2(pass, 2);
        for (int row = 0; row < 3; ++row) {
            lane0.span(row, 0, 100, kIn);
            lane1.span(row, 36, 100, kIn);
        }
        for (int row = 5; row < 7; ++row) {
            lane0.span(row, 100, 108, kIn);
            lane1.span(row, 100, 180, kIn);
            lane2.span(row, 108, 200, kIn);
        }
        check(compare(scan_convert(0, words, 0xFFFF), lane0).empty(), "lane 0: crossing right of the window is dropped" +
                                                                          compare(scan_convert(0, words, 0xFFFF), lane0));
        check(compare(scan_convert(1, words, 0xFFFF), lane1).empty(),
              "lane 1: crossing left of the window toggles column 0" + compare(scan_convert(1, words, 0xFFFF), lane1));
        check(compare(scan_convert(2, words, 0xFFFF), lane2).empty(),
              "lane 2: two crossings left of the window cancel" + compare(scan_convert(2, words, 0xFFFF), lane2));
    }
    {
        // (20, 0), (40, 20), (20, 20) seen from lane 1, whose window starts at column 36
        const std::vector<std::vector<Record>> bands = {{}, {{15, 0, 56, 4, {SE(20), W(20), N(20)}}}};
        Expected want(pass, 1);
        for (int row = 0; row < 20; ++row) {
            want.span(row, 36, 20 + row, kIn);
            if (20 + row >= 36) want.set(row, 20 + row, kEdge);
        }
        const ScanResult result = scan_convert(1, lane_input(pass, bands), 0xFFFF);
        check(compare(result, want).empty(), "diagonal crossings left of the window toggle column 0 and set no edge bit" +
                                                 compare(result, want));
    }

    // LAYERS
    {
        const uint32_t layer_map = (0xFFFFu & ~(1u << 3)) | (1u << (16 + 5));
        const std::vector<std::vector<Record>> bands = {
            {},
            {{0, 3, 46, 4, rectangle(50, 10)},      // tag 3 disabled
             {0, 2, 46, 4, rectangle(20, 4)},        // tag 2, columns [10, 30), rows [0, 4)
             {0, 5, 56, 6, rectangle(20, 4)},        // tag 5 in group 1, columns [20, 40), rows [2, 6)
             {15, 5, 36, 14, rectangle(50, 2)}},     // tag 5 from column 0, rows [10, 12)
        };
        const std::vector<BusWord> words = lane_input(pass_of(576, 40, layer_map), bands);
        Expected lane0(pass, 0), lane1(pass, 1);
        for (int row = 0; row < 4; ++row) lane0.span(row, 10, 30, kIn);
        for (int row = 2; row < 6; ++row) {
            lane0.span(row, 20, 40, kIn);
            lane0.span(row, 20, 40, kLayer);
        }
        for (int row = 10; row < 12; ++row) {
            lane0.span(row, 0, 50, kIn | kLayer);
            lane1.span(row, 36, 50, kIn | kLayer);
        }
        for (int row = 2; row < 6; ++row) lane1.span(row, 36, 40, kIn | kLayer);   // lane 1 is handed the zone 0 records too
        check(compare(scan_convert(0, words), lane0).empty(),
              "disabled tag draws nothing, group-1 tag sets the layer bit, all four regions occur, layer map from P7" +
                  compare(scan_convert(0, words), lane0));
        check(compare(scan_convert(1, words), lane1).empty(),
              "layer bit of a group-1 crossing left of the window toggles column 0" + compare(scan_convert(1, words), lane1));
        check(compare(scan_convert(0, lane_input(pass_of(576, 40, 0), bands)), Expected(pass, 0)).empty(),
              "layer map 0 in P7 disables every tag");
        check(compare(scan_convert(0, lane_input(pass, bands), layer_map), lane0).empty() &&
                  compare(scan_convert(0, words, 0), Expected(pass, 0)).empty(),
              "a layer map given to scan_convert replaces P7");
    }

    // EDGE GROUPS
    // Tag 1 is in group 1, tag 0 in group 0.
    const PassInfo grouped = pass_of(576, 40, 0x0002FFFFu);
    {
        const std::vector<std::vector<Record>> bands = {
            {},
            {{0, 1, 76, 4, {SE(8), W(8), N(8)}},           // (40, 0), (48, 8), (40, 8), group 1
             {0, 1, 96, 4, {S(8), W(8), NE(8)}},           // (60, 0), (60, 8), (52, 8), group 1
             {0, 0, 76, 14, {SE(8), W(8), N(8)}},          // the same at rows 10 .. 17, group 0
             {0, 0, 96, 14, {S(8), W(8), NE(8)}}},
        };
        Expected want(grouped, 0);
        for (int row = 0; row < 8; ++row) {
            want.span(row, 40, 40 + row, kIn | kLayer);
            want.set(row, 40 + row, kEdge | kGroup);
            want.span(row, 59 - row, 60, kIn | kLayer);
            want.set(row, 59 - row, kEdge | kGroup);
            want.span(10 + row, 40, 40 + row, kIn);
            want.set(10 + row, 40 + row, kEdge);
            want.span(10 + row, 59 - row, 60, kIn);
            want.set(10 + row, 59 - row, kEdge);
        }
        const ScanResult result = scan_convert(0, lane_input(grouped, bands));
        check(compare(result, want).empty(),
              "group-1 diagonals of both orientations mark their edge pixels with the group bit, group-0 ones do not; "
              "the acute vertices (40, 0) and (59, 0) keep the group bit with the layer toggled twice" +
                  compare(result, want));
    }
    {
        // a square cut along each diagonal into a group-0 and a group-1 triangle
        const std::vector<std::vector<Record>> bands = {
            {},
            {{0, 0, 76, 4, {SE(8), W(8), N(8)}},           // (40, 0), (48, 8), (40, 8), group 0
             {0, 1, 76, 4, {E(8), S(8), NW(8)}},           // (40, 0), (48, 0), (48, 8), group 1
             {0, 1, 96, 4, {S(8), W(8), NE(8)}},           // (60, 0), (60, 8), (52, 8), group 1
             {0, 0, 88, 4, {E(8), SW(8), N(8)}},           // (52, 0), (60, 0), (52, 8), group 0
             {0, 1, 76, 14, {SE(8), W(8), N(8)}},          // rows 10 .. 17, both halves group 1
             {0, 1, 76, 14, {E(8), S(8), NW(8)}}},
        };
        Expected want(grouped, 0);
        for (int row = 0; row < 8; ++row) {
            want.span(row, 40, 48, kIn);
            want.span(row, 40 + row, 48, kLayer);
            want.span(row, 52, 60, kIn);
            want.span(row, 59 - row, 60, kLayer);
            want.span(10 + row, 40, 48, kIn | kLayer);
        }
        const ScanResult result = scan_convert(0, lane_input(grouped, bands));
        check(compare(result, want).empty(),
              "two diagonals through one centre cancel the edge mark: group 0 against group 1 on both diagonals changes "
              "the layer and keeps the inside, group 1 against group 1 leaves a plain square" +
                  compare(result, want));
    }
    {
        // (20, 0), (40, 20), (20, 20) in group 1 seen from lane 1, whose window starts at column 36
        const std::vector<std::vector<Record>> bands = {{}, {{15, 1, 56, 4, {SE(20), W(20), N(20)}}}};
        Expected want(grouped, 1);
        for (int row = 0; row < 20; ++row) {
            want.span(row, 36, 20 + row, kIn | kLayer);
            if (20 + row >= 36) want.set(row, 20 + row, kEdge | kGroup);
        }
        const ScanResult result = scan_convert(1, lane_input(grouped, bands));
        check(compare(result, want).empty(),
              "group-1 diagonal crossings left of the window toggle column 0's parity and layer, no edge or group bit" +
                  compare(result, want));
    }
    {
        PassInfo two = grouped;
        two.two_sets = true;
        two.bank = 1;
        const ScanResult result = scan_convert(0, lane_input(two, {}));
        check(result.pass_seen && result.pass.two_sets && result.pass.bank == 1 && result.pass.layer_map == 0x0002FFFFu &&
                  !scan_convert(0, lane_input(grouped, {})).pass.two_sets,
              "the scan result carries the pass's two-set bit, bank and layer map from P0 and P7");
    }

    // BAND ROWS
    {
        const std::vector<std::vector<Record>> bands = {
            {{0, 0, 41, 0, rectangle(4, 2)}},       // columns [5, 9), rows [-36, -34)
            {{0, 0, 66, 30, rectangle(3, 5)},       // rows 26 .. 30, band rows 30 and 31 kept
             {0, 0, 76, 2, {N(4), E(5), S(4), W(5)}},        // rows -6 .. -3, band rows 0 and 1 kept
             {0, 0, 86, 8, {S(4)}}},                         // open outline, one edge at column 50
            {},
            {{0, 0, 91, 14, rectangle(2, 4)}},      // rows 74 .. 77, L + 35 = 75 is the last mask row
        };
        Expected want(pass, 0);
        for (int row = -36; row < -34; ++row) want.span(row, 5, 9, kIn);
        for (int row = 26; row < 28; ++row) want.span(row, 30, 33, kIn);
        for (int row = -4; row < -2; ++row) want.span(row, 40, 45, kIn);
        for (int row = 4; row < 8; ++row) want.span(row, 50, 108, kIn);
        for (int row = 74; row < 76; ++row) want.span(row, 55, 57, kIn);
        const ScanResult result = scan_convert(0, lane_input(pass, bands), 0xFFFF);
        check(compare(result, want).empty(),
              "band b draws rows 32b - 36 .. 32b - 5 only, an open outline draws its edges, rows past L + 35 dropped" +
                  compare(result, want));
        check(result.band_starts == 4, "four bands drawn at L = 40, band start 4 closes the pass (" +
                                           std::to_string(result.band_starts) + " counted)");
    }

    // BAND START B ENDS THE PASS
    {
        const std::vector<std::vector<Record>> bands = {{}, {{0, 0, 46, 4, rectangle(10, 3)}}};
        const std::vector<BusWord> words = lane_input(pass, bands);
        const ScanResult plain = scan_convert(0, words, 0xFFFF);
        for (uint32_t index : {4u, 6u}) {
            std::vector<BusWord> more = words;
            more.back().data = index;
            more.push_back(BusWord{0xFF, kPolygonHeader, (5u << 27) | (40u << 16) | 4u});
            more.push_back(BusWord{0xFF, kEdgeWord, 0xC1814101u});
            const ScanResult result = scan_convert(0, more, 0xFFFF);
            check(result.mask.rows() == plain.mask.rows() &&
                      std::equal(result.mask.row_data(-36), result.mask.row_data(-36) + 112 * 144, plain.mask.row_data(-36)),
                  "band start " + std::to_string(index) + " after band 3 ends the pass, a record after it draws nothing");
        }
    }

    // RANDOM LAYOUTS THROUGH HOST AND DISPATCHER
    {
        Random random(2024);
        int trials = 0, bad = 0;
        std::string first;
        for (int trial = 0; trial < 36; ++trial) {
            const int width = trial % 3 == 0 ? 576 : trial % 3 == 1 ? 1024 : 2048;
            const int length = 8 + random.below(60);
            std::vector<Polygon> polygons;
            for (int k = 0; k < 14; ++k)
                polygons.push_back(Polygon{random.below(16), random_shape(random, width, length)});
            const uint32_t layer_map = trial < 12 ? 0x0000FFFFu : static_cast<uint32_t>(random.next());
            const PassInfo random_pass = pass_of(width, length, layer_map);
            EncodeOptions options;
            options.clip_zones = trial % 4 != 3;
            options.lane_order = trial % 5 == 4;
            const std::vector<uint32_t> slot = encode_slot(make_pieces(random_pass.geometry(), polygons, options));
            const DispatchResult dispatched = dispatch(slot, random_pass);
            for (int lane = 0; lane < 8; ++lane) {
                ++trials;
                const std::string why = compare(scan_convert(lane, lane_words(dispatched.bus, lane)),
                                                draw_layout(random_pass, lane, polygons, layer_map));
                if (!why.empty() && bad++ == 0)
                    first = "S " + std::to_string(width) + " trial " + std::to_string(trial) + " lane " + std::to_string(lane) + why;
            }
        }
        check(bad == 0, "36 random layouts, clipped, unclipped and zone by zone, random layer maps in P7: " +
                            std::to_string(trials) + " lane masks, " + std::to_string(bad) + " differ " + first);
    }

    std::printf("scan_conversion: %d checks, %d failed\n", checks, failures);
    return failures ? 1 : 0;
}
