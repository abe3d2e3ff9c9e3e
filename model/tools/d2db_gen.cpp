#include <sys/stat.h>

#include <cstdio>
#include <cstring>
#include <fstream>
#include <functional>
#include <iostream>
#include <sstream>
#include <string>
#include <vector>

#include "d2db/d2db.hpp"

using namespace d2db;

namespace {

struct CaseText {
    std::string name;
    std::vector<std::string> lines;

    CaseText& add(const std::string& line) {
        lines.push_back(line);
        return *this;
    }
    std::string body() const {
        std::string text;
        for (const std::string& line : lines) text += line + "\n";
        return text;
    }
};

std::string join(std::initializer_list<long long> values) {
    std::string text;
    for (long long v : values) text += (text.empty() ? "" : " ") + std::to_string(v);
    return text;
}

std::string rect(int tag, int x0, int y0, int x1, int y1) { return "rect " + join({tag, x0, y0, x1, y1}); }

std::string poly(int tag, const std::vector<Point>& points) {
    std::string text = "poly " + std::to_string(tag);
    for (const Point& p : points) text += " " + std::to_string(p.x) + " " + std::to_string(p.y);
    return text;
}

CaseText start(const std::string& name, int width, int length, const std::string& tables = "ramp") {
    CaseText c;
    c.name = name;
    c.add("name " + name);
    c.add("stripe " + std::to_string(width) + " " + std::to_string(length));
    c.add("dies 2");
    c.add("latency 4096");
    c.add("kernel gauss 1.2 1.2");
    if (tables == "ramp") {
        c.add("edge 0 ramp");
    } else if (tables == "erf") {
        c.add("edge 0 erf 48 176 0.7 40 0.8");
    }
    c.add("contrast 0 0 256 0");
    c.add("contrast 0 1 240 8");
    c.add("contrast 0 2 200 -20");
    c.add("contrast 0 3 300 12");
    return c;
}

// PATTERN FAMILIES

CaseText vertical_lines(int width, int length) {
    CaseText c = start("lines_v_" + std::to_string(width), width, length);
    const int count = (width + 72) / 8 + 1;
    c.add("array " + join({count, 1, 8, 0}) + " " + rect(1, -40, -40, -36, length + 40));
    return c;
}

CaseText horizontal_lines(int width, int length) {
    CaseText c = start("lines_h_" + std::to_string(width), width, length);
    const int count = (length + 72) / 7 + 1;
    c.add("array " + join({1, count, 0, 7}) + " " + rect(1, -40, -40, width + 40, -37));
    return c;
}

CaseText contacts(int width, int length) {
    CaseText c = start("contacts_" + std::to_string(width), width, length, "erf");
    const int nx = (width + 72) / 7 + 1;
    const int ny = (length + 72) / 7 + 1;
    c.add("array " + join({nx, ny, 7, 7}) + " " + rect(1, -38, -38, -35, -35));
    return c;
}

// 45-degree strips between rows top and bottom, one orientation, so that none cross.
void strips(CaseText& c, int width, int top, int bottom, int line_width, int pitch, bool south_east) {
    const int height = bottom - top;
    for (int x = -40 - (south_east ? height : 0); x < width + 40 + (south_east ? 0 : height); x += pitch) {
        if (south_east)
            c.add(poly(1, {{x, top}, {x + line_width, top}, {x + line_width + height, bottom}, {x + height, bottom}}));
        else
            c.add(poly(1, {{x, top}, {x + line_width, top}, {x + line_width - height, bottom}, {x - height, bottom}}));
    }
}

CaseText diagonals(int width, int length) {
    CaseText c = start("diagonal_" + std::to_string(width), width, length);
    const int first = length / 3, second = 2 * length / 3;
    strips(c, width, -40, first, 6, 40, true);
    strips(c, width, first + 2, second, 3, 40, false);
    // wires with a 45-degree jog
    for (int y = second + 2; y + 17 < length + 40; y += 24) {
        c.add(poly(2, {{-40, y}, {width / 2, y}, {width / 2 + 12, y + 12}, {width + 40, y + 12}, {width + 40, y + 17},
                       {width / 2 + 10, y + 17}, {width / 2 - 2, y + 5}, {-40, y + 5}}));
    }
    return c;
}

CaseText diagonal_lines(int width, int length) {
    CaseText c = start("diagonal_lines_" + std::to_string(width), width, length);
    strips(c, width, -40, length / 2, 1, 9, true);
    strips(c, width, length / 2 + 1, length + 40, 1, 9, false);
    return c;
}

CaseText rail_fingers(int width, int length, bool clipped) {
    CaseText c = start(std::string(clipped ? "rail_fingers_" : "unclipped_rail_") + std::to_string(width), width, length,
                       "erf");
    c.add("comb " + join({1, -36, width + 36, 2, 6, 2, 4, length + 30}));
    if (!clipped) c.add("clip none");
    return c;
}

CaseText empty_and_full(int width, int length) {
    CaseText c = start("empty_full_" + std::to_string(width), width, length);
    // bands 2 and 5 full, band 3 a single contact, the rest empty
    c.add(rect(1, -36, 28, width + 36, 60));
    c.add(rect(1, width / 3, 70, width / 3 + 4, 74));
    c.add(rect(1, -36, 124, width + 36, 156));
    return c;
}

CaseText zone_edges(int width, int length) {
    CaseText c = start("zone_edges_" + std::to_string(width), width, length);
    const int w = width / 8;
    // squares across every zone boundary, and lines that end on one
    for (int lane = 1; lane < 8; ++lane) {
        for (int side : {-36, 36}) {
            const int b = lane * w + side;
            c.add(rect(1, b - 5, 10, b + 5, 20));
            c.add(rect(1, b - 9, 30, b, 38));
            c.add(rect(1, b, 44, b + 9, 52));
            c.add(poly(1, {{b - 10, 60}, {b, 60}, {b + 10, 70}, {b, 80}, {b - 10, 80}}));
        }
    }
    // stripe edges: the halo border, the first and last columns and rows, and a band border
    c.add(rect(1, -36, -36, -30, length + 36));
    c.add(rect(1, width + 30, -36, width + 36, length + 36));
    c.add(rect(1, -3, 90, 3, 100));
    c.add(rect(1, width - 3, 90, width + 3, 100));
    c.add(rect(1, 100, -36, 140, -30));
    c.add(rect(1, 100, -3, 140, 3));
    c.add(rect(1, 200, length - 3, 240, length + 3));
    c.add(rect(1, 300, length + 30, 340, length + 36));
    c.add(rect(1, 400, 24, 440, 36));   // crosses the band 1 / band 2 border at row 28
    c.add(poly(1, {{500, -50}, {520, -50}, {520 + length + 100, length + 50}, {500 + length + 100, length + 50}}));
    return c;
}

CaseText lane_order(int width, int length) {
    CaseText c = contacts(width, length);
    c.name = "lane_order_" + std::to_string(width);
    c.lines[0] = "name " + c.name;
    c.add("order lanes");
    return c;
}

CaseText unclipped_wires(int width, int length) {
    CaseText c = start("unclipped_wires_" + std::to_string(width), width, length);
    for (int y = -30; y < length + 30; y += 12) c.add(rect(1, -36, y, width + 36, y + 5));
    c.add(poly(2, {{-36, 20}, {-30, 20}, {60, 110}, {54, 110}}));
    c.add("clip none");
    return c;
}

// Combs of 1-pixel teeth stacked in each band, each a 1-row spine, its teeth and a
// 1-row gap. The pattern repeats every 32 rows from row -36, so every band is alike.
struct CombShape {
    std::vector<int> pitches;
};

// With two sets the combs alternate between tag 1 in group 0 and tag 2 in group 1.
CaseText comb_limit(int width, int length, const CombShape& shape, bool two_sets = false) {
    CaseText c = start(std::string(two_sets ? "comb_limit_two_sets_" : "comb_limit_") + std::to_string(width), width, length);
    if (two_sets) {
        c.add("two_sets on");
        c.add("edge1 0 erf 100 220 0.7 40 0.8");
        c.add("layer_map 0x0004FFFF");
    }
    const int count = (length + 72) / kBandRows + 1;
    const int combs = static_cast<int>(shape.pitches.size());
    int top = -kHalo;
    for (int k = 0; k < combs; ++k) {
        const int rows = k + 1 < combs ? kBandRows / combs : kBandRows - (kBandRows / combs) * (combs - 1);
        const int tag = two_sets && k % 2 ? 2 : 1;
        c.add("array " + join({1, count, 0, kBandRows}) + " comb " +
              join({tag, -36, width + 36, top, 1, 1, shape.pitches[k], rows - 2}));
        top += rows;
    }
    return c;
}

// Eight rows of 45-degree shapes in every band, each three pixel rows tall over one empty
// row, so the pattern repeats every 32 rows from row -36. Tags 1 and 4 are group 0, tags
// 2 and 3 group 1, and the pitches set the density.
struct DiagonalPitches {
    int bars_first = 0;    // rows 0 and 1
    int bars_second = 0;   // rows 3 and 4
    int pairs = 0;
    int crosses = 0;
};

std::string se_bar(int tag, int x, int y) { return poly(tag, {{x, y}, {x + 2, y}, {x + 5, y + 3}, {x + 3, y + 3}}); }
std::string sw_bar(int tag, int x, int y) { return poly(tag, {{x + 3, y}, {x + 5, y}, {x + 2, y + 3}, {x, y + 3}}); }

CaseText diagonal_limit(int width, int length, const DiagonalPitches& pitches) {
    CaseText c = start("diag_limit_two_sets_" + std::to_string(width), width, length, "erf");
    c.add("two_sets on");
    c.add("edge1 0 erf 100 220 0.7 40 0.8");
    c.add("layer_map 0x000CFFFF");
    const int bands = (length + 72) / kBandRows + 1;
    const int span = width + 2 * kHalo;
    auto row = [&](int pitch, int reach, const std::string& shape) {
        c.add("array " + join({(span - reach) / pitch + 1, bands, pitch, kBandRows}) + " " + shape);
    };
    const int x = -kHalo;
    int y = -kHalo;

    // single bars, both orientations and both groups
    row(pitches.bars_first, 5, se_bar(1, x, y));
    row(pitches.bars_first, 5, sw_bar(2, x, y + 4));
    row(pitches.bars_second, 5, se_bar(3, x, y + 12));
    row(pitches.bars_second, 5, sw_bar(4, x, y + 16));

    // a group-0 and a group-1 triangle on one diagonal, leaning both ways
    y = -kHalo + 8;
    row(pitches.pairs, 3, poly(4, {{x, y}, {x + 3, y + 3}, {x, y + 3}}));
    row(pitches.pairs, 3, poly(3, {{x, y}, {x + 3, y}, {x + 3, y + 3}}));
    y = -kHalo + 20;
    row(pitches.pairs, 3, poly(2, {{x, y}, {x + 3, y}, {x, y + 3}}));
    row(pitches.pairs, 3, poly(1, {{x + 3, y}, {x + 3, y + 3}, {x, y + 3}}));

    // crossed bars of the two groups, whose overlap is region 2, aligned and one column apart
    y = -kHalo + 24;
    row(pitches.crosses, 5, se_bar(1, x, y));
    row(pitches.crosses, 5, sw_bar(2, x, y));
    y = -kHalo + 28;
    row(pitches.crosses, 6, se_bar(3, x, y));
    row(pitches.crosses, 6, sw_bar(4, x + 1, y));
    return c;
}

// Pieces of group 0 (tag 1) and group 1 (tag 2) side by side, nested, overlapping and
// meeting on Manhattan and 45-degree lines, each arrangement also with the groups swapped.
// E_1 differs from E_0 at every entry, the clamp included, so that any pixel rendered
// from the wrong set shows.
CaseText two_sets(int width, int length) {
    CaseText c = start("two_sets_" + std::to_string(width), width, length, "erf");
    c.add("two_sets on");
    c.add("edge1 0 erf 100 220 0.7 40 0.8");
    c.add("layer_map 0x0004FFFF");
    const int w = width / kLanes;
    for (int swap = 0; swap < 2; ++swap) {
        const int a = swap ? 2 : 1, b = swap ? 1 : 2;
        const int x = swap * 4 * w;

        // Manhattan abutment, vertical and horizontal
        c.add(rect(a, x + 20, 4, x + 60, 40));
        c.add(rect(b, x + 60, 4, x + 100, 40));
        c.add(rect(a, x + 20, 50, x + 100, 70));
        c.add(rect(b, x + 20, 70, x + 100, 90));

        // nested, and a partial overlap (region 2)
        c.add(rect(a, x + 120, 4, x + 200, 60));
        c.add(rect(b, x + 140, 20, x + 170, 44));
        c.add(rect(a, x + 120, 72, x + 170, 110));
        c.add(rect(b, x + 150, 90, x + 210, 124));

        // squares cut along each diagonal
        c.add(poly(a, {{x + 230, 4}, {x + 270, 44}, {x + 230, 44}}));
        c.add(poly(b, {{x + 230, 4}, {x + 270, 4}, {x + 270, 44}}));
        c.add(poly(a, {{x + 330, 4}, {x + 330, 44}, {x + 290, 44}}));
        c.add(poly(b, {{x + 290, 4}, {x + 330, 4}, {x + 290, 44}}));

        // 45-degree edges of one group, both orientations, and acute vertices
        c.add(poly(a, {{x + 260, 60}, {x + 290, 90}, {x + 260, 120}, {x + 230, 90}}));
        c.add(poly(b, {{x + 310, 60}, {x + 340, 60}, {x + 370, 90}, {x + 340, 120}, {x + 310, 120}}));
        c.add(poly(a, {{x + 380, 4}, {x + 420, 44}, {x + 380, 44}}));
        c.add(poly(b, {{x + 470, 4}, {x + 470, 44}, {x + 430, 44}}));

        // pixels equidistant from both groups: a 5-pixel gap, facing diagonals 6 apart, a cross gap
        c.add(rect(a, x + 400, 60, x + 440, 100));
        c.add(rect(b, x + 445, 60, x + 485, 100));
        c.add(poly(a, {{x + 400, 104}, {x + 420, 124}, {x + 400, 124}}));
        c.add(poly(b, {{x + 426, 104}, {x + 446, 104}, {x + 446, 124}}));
        c.add(rect(a, x + 460, 104, x + 470, 114));
        c.add(rect(b, x + 475, 119, x + 485, 129));
    }

    // flat fields around isolated group-1 features, one in the open and one in a group-0 field
    c.add(rect(2, 3 * w + 60, 50, 3 * w + 66, 56));
    c.add(rect(1, 7 * w + 40, 10, 8 * w + 36, 118));
    c.add(poly(2, {{7 * w + 140, 60}, {7 * w + 146, 66}, {7 * w + 140, 72}, {7 * w + 134, 66}}));
    return c;
}

// Features of both groups in the core zone of every lane, and across every lane boundary
// in its overlap zone. Each lane has its own pair of group-0 and group-1 tags, the odd lanes
// with the two roles swapped, and a piece of disabled tag 7 that must not render.
CaseText two_sets_lanes(int width, int length) {
    CaseText c = start("two_sets_lanes_" + std::to_string(width), width, length, "erf");
    c.add("two_sets on");
    c.add("edge1 0 erf 100 220 0.7 40 0.8");
    c.add("layer_map 0x02C4FF7F");
    const int w = width / kLanes;
    const int group0[kLanes] = {1, 5, 1, 5, 1, 5, 1, 5};
    const int group1[kLanes] = {2, 6, 9, 2, 6, 9, 2, 6};
    int first_tag[kLanes], second_tag[kLanes];
    for (int lane = 0; lane < kLanes; ++lane) {
        first_tag[lane] = lane % 2 ? group1[lane] : group0[lane];
        second_tag[lane] = lane % 2 ? group0[lane] : group1[lane];
    }

    for (int lane = 0; lane < kLanes; ++lane) {
        const int a = first_tag[lane], b = second_tag[lane];

        // upper rows: triangles on one diagonal leaning both ways, an overlap, parallel bars
        // of the two groups 5 columns apart, and a short bar leaning the other way
        const int u = lane * w + 44;
        c.add(poly(a, {{u, 4}, {u + 24, 28}, {u, 28}}));
        c.add(poly(b, {{u, 4}, {u + 24, 4}, {u + 24, 28}}));
        c.add(poly(b, {{u + 30, 4}, {u + 54, 4}, {u + 30, 28}}));
        c.add(poly(a, {{u + 54, 4}, {u + 54, 28}, {u + 30, 28}}));
        c.add(rect(a, u + 62, 4, u + 92, 22));
        c.add(poly(b, {{u + 92, 8}, {u + 102, 18}, {u + 92, 28}, {u + 82, 18}}));
        c.add(poly(a, {{u + 108, 4}, {u + 114, 4}, {u + 138, 28}, {u + 132, 28}}));
        c.add(poly(b, {{u + 119, 4}, {u + 125, 4}, {u + 149, 28}, {u + 143, 28}}));
        c.add(poly(b, {{u + 160, 4}, {u + 166, 4}, {u + 154, 16}, {u + 148, 16}}));

        // lower rows: acute vertices of each group, a diamond nested in a rectangle, and a
        // disabled piece over part of a rectangle
        const int v = lane * w + 66;
        c.add(poly(b, {{v, 36}, {v + 20, 56}, {v, 56}}));
        c.add(poly(a, {{v + 26, 36}, {v + 46, 36}, {v + 26, 56}}));
        c.add(rect(a, v + 52, 36, v + 92, 60));
        c.add(poly(b, {{v + 72, 40}, {v + 80, 48}, {v + 72, 56}, {v + 64, 48}}));
        c.add(rect(a, v + 98, 40, v + 112, 60));
        c.add(rect(7, v + 104, 36, v + 124, 50));
    }

    // lane boundaries: a diamond inside the overlap zone, and a wire with 45-degree ends
    // that reaches into the core zone on either side
    for (int lane = 1; lane < kLanes; ++lane) {
        const int x = lane * w;
        c.add(poly(second_tag[lane - 1], {{x, 6}, {x + 10, 16}, {x, 26}, {x - 10, 16}}));
        c.add(poly(first_tag[lane], {{x - 46, 40}, {x + 46, 40}, {x + 56, 50}, {x + 46, 60}, {x - 46, 60}, {x - 56, 50}}));
    }
    return c;
}

CaseText layers(int width, int length) {
    CaseText c = start("layers_" + std::to_string(width), width, length);
    // tags 0 .. 5, tag 3 disabled, tags 2 and 5 in group 1, and one overlap that sets region 2
    c.add("layer_map 0x0024FFF7");
    for (int tag = 0; tag < 6; ++tag) c.add(rect(tag, 40 + tag * 300, 10, 240 + tag * 300, length - 10));
    c.add(rect(2, 1000, 20, 1100, 60));
    c.add(rect(5, 1060, 40, 1160, 90));
    return c;
}

CaseText random_arithmetic(int width, int length) {
    CaseText c = start("random_tables_" + std::to_string(width), width, length, "none");
    c.add("edge 0 random 7");
    c.add("kernel random 11");
    Random random(23);
    for (int k = 0; k < 120; ++k) {
        const int x = random.range(-36, width + 20), y = random.range(-36, length + 20);
        c.add(rect(1, x, y, x + random.range(1, 30), y + random.range(1, 30)));
    }
    c.lines.erase(c.lines.begin() + 6, c.lines.begin() + 10);   // random contrast below replaces the presets
    for (int region = 0; region < 4; ++region)
        c.add("contrast 0 " + join({region, random.range(0, 511), random.range(-512, 511)}));
    return c;
}

CaseText bank_one(int width, int length) {
    CaseText c = start("bank1_" + std::to_string(width), width, length);
    c.add("bank 1");
    c.add("slot 1");
    c.add("stripe_id 0x12345678");
    c.add("edge 1 erf 30 200 1.0 25 1.0");
    c.add("contrast 1 1 260 -4");
    c.add("kernel taps 600 180 20 2 0 500 200 50 12 0");
    c.add(poly(1, {{100, 10}, {300, 10}, {300, 40}, {260, 80}, {100, 80}}));
    c.add(rect(1, 400, 30, 700, 60));
    return c;
}

// Pieces that break the host rules: an open outline, edges outside the window,
// and a piece named in the wrong zone.
CaseText open_outlines(int width, int length) {
    CaseText c = start("open_outlines_" + std::to_string(width), width, length);
    c.add(rect(1, 100, 10, 160, 50));
    c.add("piece 1 2 1 10 4 E20 S20");                 // open, two edges
    c.add("piece 2 4 1 5 0 SE10 S6 W3");               // open with a diagonal
    c.add("piece 2 0 1 0 2 E32 E32 E32 E32 E32 S8 W32 W32 W32 W32 W32 N8");   // lane 0 piece reaching past its window
    c.add("piece 3 15 1 30 3 E32 E32 E32 E32 E32 E32 E32 E32 E32 E32 E32 E32 E32 E32 E32 E32 E32 E32 S4 W32 W32 W32 W32 W32 W32 W32 W32 W32 W32 W32 W32 W32 W32 W32 W32 W32 W32 N4");
    c.add("piece 4 6 1 2000 0 SW20 S5 E30 N25");       // zone 6, far right of every window
    return c;
}

CaseText format_error(int width, int length, int variant) {
    CaseText c = start("format_error_" + std::to_string(variant) + "_" + std::to_string(width), width, length);
    c.add("dies 1");
    c.add(rect(1, 50, -20, 400, 100));
    c.add(rect(1, 450, 10, 460, 30));
    // Slot words of bands 0 .. 2 are counted by the generator, see below.
    return c;
}

// CASE LOAD

struct Stats {
    LoadSummary load;
    size_t words = 0;
};

Stats measure(const std::string& text, const std::string& name, std::vector<uint32_t>* words_out = nullptr) {
    std::istringstream input(text);
    const CaseFile file = parse_case(input, name);
    BandPieces pieces;
    const std::vector<uint32_t> words = case_slot_words(file, &pieces);
    Stats stats;
    stats.words = words.size();
    stats.load = summarize_loads(file.geometry, band_loads(file.geometry, pieces, file.layer_map), 4 * words.size());
    if (4 * words.size() > 33554432u) throw Error(name + " does not fit a 32 MB slot");
    if (words_out) *words_out = words;
    return stats;
}

// Band b's first word in the slot.
size_t band_word(const std::vector<uint32_t>& words, int band) {
    size_t position = 0;
    for (int b = 0; b < band; ++b) position += 2 + (words[position + 1] & 0xFFFF);
    return position;
}

// The densest comb of 1-pixel lines whose worst band stays at or under 0.4 byte per pixel.
CombShape densest_comb(int width) {
    CombShape best;
    double best_density = 0;
    for (int pitch2 = 0; pitch2 <= 10; ++pitch2)
        for (int pitch3 = 0; pitch2 + pitch3 <= 10; ++pitch3)
            for (int pitch4 = 0; pitch2 + pitch3 + pitch4 <= 10; ++pitch4) {
                if (pitch2 + pitch3 + pitch4 == 0) continue;
                CombShape shape;
                shape.pitches.insert(shape.pitches.end(), pitch2, 2);
                shape.pitches.insert(shape.pitches.end(), pitch3, 3);
                shape.pitches.insert(shape.pitches.end(), pitch4, 4);
                const double density = measure(comb_limit(width, 1, shape).body(), "comb").load.max_bytes_per_pixel;
                if (density <= 0.4 && density > best_density) {
                    best = shape;
                    best_density = density;
                }
            }
    return best;
}

// The pitches whose thinnest band and lane is densest while the worst stays at or under
// 0.4 byte per pixel. Only mixes within a few percent of the limit by the bytes of whole
// shapes are measured.
DiagonalPitches densest_diagonals(int width) {
    DiagonalPitches best;
    double best_thinnest = 0;
    for (int bars_first = 3; bars_first <= 16; ++bars_first)
        for (int bars_second = bars_first; bars_second <= 16; ++bars_second)
            for (int pairs = 4; pairs <= 16; ++pairs)
                for (int crosses = 6; crosses <= 16; ++crosses) {
                    const double bytes = 16.0 / bars_first + 16.0 / bars_second + 32.0 / pairs + 32.0 / crosses;
                    const double estimate = bytes / kBandRows;
                    if (estimate < 0.37 || estimate > 0.40) continue;
                    const DiagonalPitches pitches{bars_first, bars_second, pairs, crosses};
                    const LoadSummary load = measure(diagonal_limit(width, 1, pitches).body(), "diagonal").load;
                    if (load.max_bytes_per_pixel <= 0.4 && load.min_bytes_per_pixel > best_thinnest) {
                        best = pitches;
                        best_thinnest = load.min_bytes_per_pixel;
                    }
                }
    return best;
}

void make_directory(const std::string& path) {
    std::string partial;
    for (size_t k = 0; k <= path.size(); ++k) {
        if ((k == path.size() || path[k] == '/') && !partial.empty()) mkdir(partial.c_str(), 0755);
        if (k < path.size()) partial += path[k];
    }
}

}  // namespace

int main(int argc, char** argv) {
    std::string out_dir;
    bool full = false;
    for (int k = 1; k < argc; ++k) {
        if (std::strcmp(argv[k], "--out") == 0 && k + 1 < argc) {
            out_dir = argv[++k];
        } else if (std::strcmp(argv[k], "--full") == 0) {
            full = true;
        } else {
            std::cerr << "usage: d2db_gen --out DIR [--full]\n";
            return 2;
        }
    }
    if (out_dir.empty()) {
        std::cerr << "usage: d2db_gen --out DIR [--full]\n";
        return 2;
    }

    try {
        std::vector<CaseText> cases;
        if (!full) {
            for (int width : {2048, 1024, 576}) {
                cases.push_back(vertical_lines(width, 96));
                cases.push_back(contacts(width, 64));
                cases.push_back(diagonals(width, 120));
                cases.push_back(rail_fingers(width, 100, true));
            }
            cases.push_back(horizontal_lines(2048, 96));
            cases.push_back(horizontal_lines(576, 40));
            cases.push_back(diagonal_lines(2048, 64));
            cases.push_back(empty_and_full(2048, 160));
            cases.push_back(zone_edges(2048, 128));
            cases.push_back(zone_edges(576, 128));
            cases.push_back(lane_order(2048, 64));
            cases.push_back(rail_fingers(1024, 64, false));
            cases.push_back(unclipped_wires(2048, 64));
            cases.push_back(comb_limit(2048, 96, densest_comb(2048)));
            cases.push_back(comb_limit(1024, 96, densest_comb(1024)));
            cases.push_back(comb_limit(2048, 96, densest_comb(2048), true));
            cases.push_back(two_sets(2048, 128));
            cases.push_back(diagonal_limit(2048, 96, densest_diagonals(2048)));
            cases.push_back(two_sets_lanes(2048, 64));
            cases.push_back(layers(2048, 64));
            cases.push_back(random_arithmetic(2048, 64));
            cases.push_back(bank_one(1024, 96));
            cases.push_back(open_outlines(2048, 64));
            cases.push_back(rail_fingers(576, 1, true));
            cases.back().name = "short_stripe_576";
            cases.back().lines[0] = "name short_stripe_576";

            // format errors: a bad marker in band 2, an index out of order in band 1,
            // and a word count that cuts band 1's last record
            for (int variant = 0; variant < 3; ++variant) {
                CaseText c = format_error(576, 64, variant);
                std::vector<uint32_t> words;
                measure(c.body(), c.name, &words);
                char patch[64];
                if (variant == 0) {
                    std::snprintf(patch, sizeof patch, "patch %zu 0xAB000002", band_word(words, 2));
                } else if (variant == 1) {
                    std::snprintf(patch, sizeof patch, "patch %zu 0xBA000002", band_word(words, 1));
                } else {
                    const size_t position = band_word(words, 1);
                    const uint32_t counts = words[position + 1];
                    std::snprintf(patch, sizeof patch, "patch %zu 0x%08X", position + 1, counts - 1);
                }
                c.add(patch);
                cases.push_back(c);
            }
        } else {
            CaseText comb = comb_limit(2048, 39000, densest_comb(2048));
            comb.name = "full_comb_limit_2048";
            comb.lines[0] = "name " + comb.name;
            comb.lines[2] = "dies 1";
            cases.push_back(comb);
            CaseText rail = rail_fingers(2048, 65535, true);
            rail.name = "full_rail_fingers_2048";
            rail.lines[0] = "name " + rail.name;
            rail.lines[2] = "dies 1";
            cases.push_back(rail);
            CaseText lines = vertical_lines(2048, 65535);
            lines.name = "full_lines_v_2048";
            lines.lines[0] = "name " + lines.name;
            lines.lines[2] = "dies 1";
            cases.push_back(lines);
        }

        make_directory(out_dir);
        std::printf("%-26s %6s %6s %9s %9s %10s %9s\n", "case", "S", "L", "words", "byte/px", "mean", "cross/px");
        for (const CaseText& c : cases) {
            const Stats stats = measure(c.body(), c.name);
            char figures[384];
            std::snprintf(figures, sizeof figures,
                          "# %.3f byte of band format per window pixel (worst band %d, lane %d), %.3f in the "
                          "thinnest (band %d, lane %d), %.3f over the stripe\n"
                          "# %.3f crossings per window pixel (worst band %d, lane %d)\n",
                          stats.load.max_bytes_per_pixel, stats.load.worst_byte_band, stats.load.worst_byte_lane,
                          stats.load.min_bytes_per_pixel, stats.load.thinnest_byte_band,
                          stats.load.thinnest_byte_lane, stats.load.mean_bytes_per_pixel, stats.load.max_crossings_per_pixel,
                          stats.load.worst_crossing_band, stats.load.worst_crossing_lane);
            const std::string path = out_dir + "/" + c.name + ".case";
            std::ofstream out(path);
            out << "# generated by d2db_gen (make cases)\n" << figures << c.body();
            if (!out) throw Error("write failed on " + path);

            std::istringstream check(c.body());
            const CaseFile file = parse_case(check, c.name);
            std::printf("%-26s %6d %6d %9zu %9.3f %10.3f %9.3f\n", c.name.c_str(), file.geometry.width,
                        file.geometry.length, stats.words, stats.load.max_bytes_per_pixel,
                        stats.load.mean_bytes_per_pixel, stats.load.max_crossings_per_pixel);
        }
        return 0;
    } catch (const std::exception& error) {
        std::cerr << "d2db_gen: " << error.what() << "\n";
        return 1;
    }
}
