// Band records, edge codes, zones and bands checked bit for bit against hand-written words.
#include <algorithm>
#include <cstdio>
#include <set>
#include <string>
#include <vector>

#include "check.hpp"
#include "d2db/d2db.hpp"

using namespace d2db;

namespace {

std::string hex(uint32_t value) {
    char text[16];
    std::snprintf(text, sizeof text, "0x%08X", value);
    return text;
}

bool same_words(const std::vector<uint32_t>& got, const std::vector<uint32_t>& want, std::string& why) {
    if (got.size() != want.size()) {
        why = " (" + std::to_string(got.size()) + " words, expected " + std::to_string(want.size()) + ")";
        return false;
    }
    for (size_t k = 0; k < got.size(); ++k)
        if (got[k] != want[k]) {
            why = " (word " + std::to_string(k) + " is " + hex(got[k]) + ", expected " + hex(want[k]) + ")";
            return false;
        }
    why.clear();
    return true;
}

// Codes written by hand, direction in 7:5 and length less one in 4:0
constexpr uint8_t E(int n) { return static_cast<uint8_t>(0x00 | (n - 1)); }
constexpr uint8_t SE(int n) { return static_cast<uint8_t>(0x20 | (n - 1)); }
constexpr uint8_t S(int n) { return static_cast<uint8_t>(0x40 | (n - 1)); }
constexpr uint8_t SW(int n) { return static_cast<uint8_t>(0x60 | (n - 1)); }
constexpr uint8_t W(int n) { return static_cast<uint8_t>(0x80 | (n - 1)); }
constexpr uint8_t NW(int n) { return static_cast<uint8_t>(0xA0 | (n - 1)); }
constexpr uint8_t N(int n) { return static_cast<uint8_t>(0xC0 | (n - 1)); }
constexpr uint8_t NE(int n) { return static_cast<uint8_t>(0xE0 | (n - 1)); }

// Unit steps of a closed outline as undirected segments, so that either orientation matches.
std::set<std::pair<std::pair<int, int>, std::pair<int, int>>> unit_steps(const std::vector<Point>& outline) {
    std::set<std::pair<std::pair<int, int>, std::pair<int, int>>> steps;
    for (size_t k = 0; k < outline.size(); ++k) {
        Point a = outline[k];
        const Point b = outline[(k + 1) % outline.size()];
        const int dx = (b.x > a.x) - (b.x < a.x);
        const int dy = (b.y > a.y) - (b.y < a.y);
        while (a != b) {
            const Point next{a.x + dx, a.y + dy};
            auto key = std::make_pair(std::make_pair(a.x, a.y), std::make_pair(next.x, next.y));
            if (key.second < key.first) std::swap(key.first, key.second);
            steps.insert(key);
            a = next;
        }
    }
    return steps;
}

// Corners walked from the first vertex with the spec's direction table.
std::vector<Point> walk(Point start, const std::vector<uint8_t>& codes) {
    static const int dx[8] = {1, 1, 0, -1, -1, -1, 0, 1};
    static const int dy[8] = {0, 1, 1, 1, 0, -1, -1, -1};
    std::vector<Point> corners{start};
    for (uint8_t code : codes) {
        const int direction = code >> 5;
        const int length = (code & 31) + 1;
        corners.push_back(Point{corners.back().x + dx[direction] * length, corners.back().y + dy[direction] * length});
    }
    return corners;
}

}  // namespace

int main() {
    std::setvbuf(stdout, nullptr, _IOLBF, 0);
    std::string why;

    // EDGE CODES
    {
        const uint8_t want[8] = {0x00, 0x20, 0x40, 0x60, 0x80, 0xA0, 0xC0, 0xE0};
        const int want_dx[8] = {1, 1, 0, -1, -1, -1, 0, 1};
        const int want_dy[8] = {0, 1, 1, 1, 0, -1, -1, -1};
        bool ok = true;
        for (int direction = 0; direction < 8; ++direction) {
            ok = ok && edge_code(direction, 1) == want[direction];
            ok = ok && edge_code(direction, 32) == (want[direction] | 0x1F);
            ok = ok && kDirectionDx[direction] == want_dx[direction] && kDirectionDy[direction] == want_dy[direction];
            ok = ok && code_direction(static_cast<uint8_t>(want[direction] | 7)) == direction &&
                 code_length(static_cast<uint8_t>(want[direction] | 7)) == 8;
        }
        check(ok, "edge code byte: direction in 7:5, length less one in 4:0, E SE S SW W NW N NE");
    }

    // BAND HEADER AND RECORDS
    {
        Piece rect;
        rect.zone = 3;
        rect.layer = 5;
        rect.x0 = 17;
        rect.y0 = 9;
        rect.codes = {E(3), S(2), W(3), N(2)};

        Piece five;
        five.zone = 8;
        five.layer = 0;
        five.x0 = 0;
        five.y0 = 0;
        five.codes = {E(4), SE(2), S(3), W(6), N(5)};

        Piece empty;
        empty.zone = 0;
        empty.layer = 1;
        empty.x0 = 2;
        empty.y0 = 1;

        const std::vector<uint32_t> want = {
            0xBA000007u,
            (3u << 16) | 6u,
            (9u << 27) | (17u << 16) | (5u << 12) | (3u << 8) | 4u,
            0x02u | (0x41u << 8) | (0x82u << 16) | (0xC1u << 24),
            (0u << 27) | (0u << 16) | (0u << 12) | (8u << 8) | 5u,
            0x03u | (0x21u << 8) | (0x42u << 16) | (0x85u << 24),
            0x000000C4u,
            (1u << 27) | (2u << 16) | (1u << 12) | (0u << 8) | 0u,
        };
        check(same_words(encode_band(7, {rect, five, empty}), want, why),
              "band 7 with three records: marker, counts, headers, codes, zero padding, N = 0 record" + why);
    }

    // Every header field at its largest value
    {
        Piece full;
        full.zone = 15;
        full.layer = 15;
        full.x0 = 2047;
        full.y0 = 31;
        for (int k = 0; k < 255; ++k) full.codes.push_back(static_cast<uint8_t>(k));
        const std::vector<uint32_t> words = encode_band(65535, {full});
        bool ok = words.size() == 2 + 1 + 64 && words[0] == 0xBA00FFFFu && words[1] == ((1u << 16) | 65u) &&
                  words[2] == 0xFFFFFFFFu;
        for (int k = 0; ok && k < 255; ++k)
            ok = ((words[3 + k / 4] >> (8 * (k % 4))) & 0xFF) == static_cast<uint32_t>(k);
        ok = ok && (words.back() >> 24) == 0;
        check(ok, "255 codes, x0 2047, y0 31, tag 15, zone 15: header 0xFFFFFFFF, 65 words, last byte 0");
    }

    // A slot is its bands in order
    {
        Piece one;
        one.zone = 2;
        one.layer = 4;
        one.x0 = 5;
        one.y0 = 6;
        one.codes = {E(1), S(1), W(1), N(1)};
        BandPieces bands(3);
        bands[1].push_back(one);
        const std::vector<uint32_t> want = {
            0xBA000000u, 0u,
            0xBA000001u, (1u << 16) | 2u, (6u << 27) | (5u << 16) | (4u << 12) | (2u << 8) | 4u, 0xC0804000u,
            0xBA000002u, 0u,
        };
        check(same_words(encode_slot(bands), want, why), "three-band slot with one record in band 1" + why);
    }

    // ZONES
    for (int width : {576, 640, 1024, 1792, 2048}) {
        const Geometry geometry{width, 100};
        const int w = width / 8;
        bool ok = true;
        std::string bad;
        auto expect_zone = [&](int zone, int start, int end, uint8_t lanes) {
            if (geometry.zone_start(zone) != start || geometry.zone_end(zone) != end || geometry.zone_lanes(zone) != lanes) {
                ok = false;
                bad += " zone " + std::to_string(zone);
            }
        };
        expect_zone(0, -36, w - 36, 0x01);
        for (int i = 1; i <= 6; ++i) expect_zone(2 * i, i * w + 36, (i + 1) * w - 36, static_cast<uint8_t>(1u << i));
        expect_zone(14, 7 * w + 36, width + 36, 0x80);
        for (int i = 0; i <= 6; ++i)
            expect_zone(2 * i + 1, (i + 1) * w - 36, (i + 1) * w + 36, static_cast<uint8_t>(3u << i));
        if (geometry.zone_start(15) != -36 || geometry.zone_lanes(15) != 0xFF) {
            ok = false;
            bad += " zone 15";
        }

        // zones 0 .. 14 tile [-36, S + 36), and each lies in the window of its lanes
        for (int zone = 0; zone < 14; ++zone) ok = ok && geometry.zone_end(zone) == geometry.zone_start(zone + 1);
        for (int zone = 0; zone < 15; ++zone)
            for (int lane = 0; lane < 8; ++lane)
                if ((geometry.zone_lanes(zone) >> lane) & 1)
                    ok = ok && geometry.zone_start(zone) >= lane * w - 36 && geometry.zone_end(zone) <= (lane + 1) * w + 36;
        ok = ok && geometry.lane_width() == w && geometry.window_width() == w + 72;
        for (int lane = 0; lane < 8; ++lane) ok = ok && geometry.window_start(lane) == lane * w - 36;
        check(ok, "zone table, lanes and windows at S = " + std::to_string(width) + bad);
    }
    {
        const Geometry geometry{2048, 1};
        check(geometry.zone_start(1) == 220 && geometry.zone_end(1) == 292 && geometry.zone_start(2) == 292 &&
                  geometry.zone_end(2) == 476 && geometry.zone_start(13) == 1756 && geometry.zone_start(14) == 1828 &&
                  geometry.zone_end(14) == 2084,
              "S = 2,048 hand values: zone 1 [220, 292), zone 2 [292, 476), zone 14 [1828, 2084)");
    }

    // BANDS
    {
        struct Case { int length; int bands; };
        const Case cases[] = {{1, 3}, {24, 3}, {25, 4}, {56, 4}, {57, 5}, {65535, 2051}};
        bool ok = true;
        for (const Case& c : cases) ok = ok && Geometry{2048, c.length}.bands() == c.bands;
        const Geometry geometry{576, 10};
        ok = ok && geometry.band_top(0) == -36 && geometry.band_top(1) == -4 && geometry.band_top(2) == 28;
        check(ok, "B = ceil((L + 72)/32) for L = 1, 24, 25, 56, 57, 65,535 and band b starts at row 32b - 36");
    }
    {
        bool ok = true;
        for (int width = 0; width <= 2200; width += 32) {
            const bool want = width % 64 == 0 && width >= 576 && width <= 2048;
            ok = ok && Geometry{width, 1}.valid() == want;
        }
        ok = ok && !Geometry{2048, 0}.valid() && Geometry{2048, 65535}.valid() && !Geometry{2048, 65536}.valid();
        ok = ok && Geometry{1728, 1}.reduced_rate() && !Geometry{1792, 1}.reduced_rate();
        check(ok, "geometry limits: S a multiple of 64 in [576, 2048], 1 <= L <= 65,535, reduced rate below 1,792");
    }

    // FIRST VERTEX AND CODES OF ONE PIECE
    {
        // rectangle given from its bottom-right corner
        const std::vector<Point> outline = {{14, 8}, {10, 8}, {10, 5}, {14, 5}};
        const Piece piece = encode_piece(outline, 2, 6, 3, 1);
        const std::vector<Point> corners = walk(Point{3 + piece.x0, 1 + piece.y0}, piece.codes);
        check(piece.x0 == 7 && piece.y0 == 4 && piece.zone == 2 && piece.layer == 6 && corners.back() == corners.front() &&
                  unit_steps(corners) == unit_steps(outline),
              "rectangle listed from its lower right starts at its upper left (x0 7, y0 4) and closes");

        // topmost row holds two vertices, the left one starts
        const std::vector<Point> triangle = {{20, 0}, {12, 8}, {4, 0}};
        const Piece top = encode_piece(triangle, 0, 0, 0, 0);
        const std::vector<Point> top_corners = walk(Point{top.x0, top.y0}, top.codes);
        check(top.x0 == 4 && top.y0 == 0 && top_corners.back() == top_corners.front() &&
                  unit_steps(top_corners) == unit_steps(triangle),
              "triangle with two top vertices starts at the leftmost of them");

        // a 70-pixel edge takes more than one code, each at most 32
        const std::vector<Point> wide = {{0, 0}, {70, 0}, {70, 3}, {0, 3}};
        const Piece long_piece = encode_piece(wide, 0, 0, 0, 0);
        const std::vector<Point> long_corners = walk(Point{long_piece.x0, long_piece.y0}, long_piece.codes);
        check(long_piece.codes.size() >= 6 && long_corners.back() == long_corners.front() &&
                  unit_steps(long_corners) == unit_steps(wide),
              "70 x 3 rectangle: the long edges split into codes of at most 32 pixels");

        // diamond with all four diagonal directions
        const std::vector<Point> diamond = {{0, 5}, {5, 10}, {10, 5}, {5, 0}};
        const Piece d = encode_piece(diamond, 0, 0, 0, 0);
        const std::vector<Point> d_corners = walk(Point{d.x0, d.y0}, d.codes);
        check(d.x0 == 5 && d.y0 == 0 && d.codes.size() == 4 && d_corners.back() == d_corners.front() &&
                  unit_steps(d_corners) == unit_steps(diamond),
              "diamond starts at its top vertex with four diagonal codes");
    }

    // OUTLINES THE FORMAT CANNOT CARRY
    {
        auto refused = [](const std::vector<Point>& outline) {
            try {
                make_pieces(Geometry{576, 10}, {Polygon{0, outline}}, EncodeOptions{});
            } catch (const Error&) {
                return true;
            }
            return false;
        };
        check(refused({{0, 0}, {10, 0}, {0, 5}}) && refused({{0, 0}, {10, 0}, {10, 0}, {0, 10}}) && refused({{0, 0}, {10, 0}}),
              "host refuses a 2:1 slope, a zero-length edge and a two-vertex outline");
        check(!refused({{0, 0}, {10, 0}, {10, 10}}), "host takes a right triangle with a 45-degree side");
    }

    // SLOT OF ONE RECTANGLE THROUGH THE HOST
    {
        // Columns [300, 310) lie in zone 2 at S = 2,048, rows [0, 10) in band 1.
        const Geometry geometry{2048, 1};
        Polygon rect;
        rect.layer = 2;
        rect.vertices = {{300, 0}, {310, 0}, {310, 10}, {300, 10}};
        const std::vector<uint32_t> slot = encode_slot(make_pieces(geometry, {rect}, EncodeOptions{}));
        const uint32_t header = (4u << 27) | (8u << 16) | (2u << 12) | (2u << 8) | 4u;
        const uint32_t clockwise = E(10) | S(10) << 8 | W(10) << 16 | static_cast<uint32_t>(N(10)) << 24;
        const uint32_t counter = S(10) | E(10) << 8 | N(10) << 16 | static_cast<uint32_t>(W(10)) << 24;
        const bool ok = slot.size() == 8 && slot[0] == 0xBA000000u && slot[1] == 0 && slot[2] == 0xBA000001u &&
                        slot[3] == ((1u << 16) | 2u) && slot[4] == header && (slot[5] == clockwise || slot[5] == counter) &&
                        slot[6] == 0xBA000002u && slot[7] == 0;
        std::string words;
        for (uint32_t word : slot) words += " " + hex(word);
        check(ok, "10 x 10 rectangle at (300, 0), S = 2,048, L = 1: eight words" + (ok ? std::string() : words));
    }

    std::printf("band_format: %d checks, %d failed\n", checks, failures);
    return failures ? 1 : 0;
}
