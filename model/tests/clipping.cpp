// Host clipping on bands and zones, first vertex, round order and zone routing on random layouts.
#include <algorithm>
#include <cstdio>
#include <map>
#include <string>
#include <vector>

#include "check.hpp"
#include "d2db/d2db.hpp"

using namespace d2db;

namespace {

// Failures of one property over many trials, with the first one described
struct Tally {
    long long cases = 0;
    long long bad = 0;
    std::string first;

    void add(bool ok, const std::string& what) {
        ++cases;
        if (!ok && bad++ == 0) first = what;
    }
    void report(const std::string& name) const {
        check(bad == 0 && cases > 0, name + " (" + std::to_string(cases) + " cases, " + std::to_string(bad) + " bad" +
                                         (bad ? ", first: " + first : std::string()) + ")");
    }
};

// ZONES FROM THE SPECIFICATION TABLE
int zone_first(int width, int zone) {
    const int w = width / 8;
    if (zone == 0 || zone == 15) return -36;
    if (zone % 2 == 0) return (zone / 2) * w + 36;
    return ((zone - 1) / 2 + 1) * w - 36;
}

int zone_last(int width, int zone) {
    const int w = width / 8;
    if (zone == 14 || zone == 15) return width + 36;
    if (zone % 2 == 0) return (zone / 2 + 1) * w - 36;
    return ((zone - 1) / 2 + 1) * w + 36;
}

uint8_t zone_lane_mask(int zone) {
    if (zone == 15) return 0xFF;
    if (zone % 2 == 0) return static_cast<uint8_t>(1u << (zone / 2));
    return static_cast<uint8_t>(3u << ((zone - 1) / 2));
}

std::vector<Point> piece_outline(const Piece& piece, int width, int band) {
    static const int dx[8] = {1, 1, 0, -1, -1, -1, 0, 1};
    static const int dy[8] = {0, 1, 1, 1, 0, -1, -1, -1};
    std::vector<Point> corners{Point{zone_first(width, piece.zone) + piece.x0, 32 * band - 36 + piece.y0}};
    for (uint8_t code : piece.codes) {
        const int length = (code & 31) + 1;
        corners.push_back(Point{corners.back().x + dx[code >> 5] * length, corners.back().y + dy[code >> 5] * length});
    }
    return corners;
}

// EVEN-ODD RASTER
// Crossing of a unit step at the centre line of row min(y0, y1): column x for a vertical step and the
// left end for a diagonal one. A pixel is inside when an odd number of crossings lie at or left of it.
struct Raster {
    int first_row, first_column, rows, columns;
    std::vector<uint8_t> parity, edge;

    Raster(int row0, int column0, int row_count, int column_count)
        : first_row(row0), first_column(column0), rows(row_count), columns(column_count),
          parity(static_cast<size_t>(row_count) * column_count), edge(parity.size()) {}

    void draw(const std::vector<Point>& outline, bool closed) {
        const size_t segments = closed ? outline.size() : outline.size() - 1;
        for (size_t k = 0; k < segments; ++k) {
            Point a = outline[k];
            const Point b = outline[(k + 1) % outline.size()];
            const int dx = (b.x > a.x) - (b.x < a.x);
            const int dy = (b.y > a.y) - (b.y < a.y);
            while (a != b) {
                if (dy != 0) {
                    const int row = std::min(a.y, a.y + dy) - first_row;
                    const int column = (dx == 0 ? a.x : std::min(a.x, a.x + dx)) - first_column;
                    if (row >= 0 && row < rows && column < columns) {
                        parity[static_cast<size_t>(row) * columns + std::max(column, 0)] ^= 1;
                        if (dx != 0 && column >= 0) edge[static_cast<size_t>(row) * columns + column] = 1;
                    }
                }
                a.x += dx;
                a.y += dy;
            }
        }
    }

    std::vector<uint8_t> mask() const {
        std::vector<uint8_t> out(parity.size());
        for (int r = 0; r < rows; ++r) {
            uint8_t inside = 0;
            for (int c = 0; c < columns; ++c) {
                const size_t k = static_cast<size_t>(r) * columns + c;
                inside ^= parity[k];
                out[k] = static_cast<uint8_t>(inside | (edge[k] << 1));
            }
        }
        return out;
    }
};

// RANDOM LAYOUT
std::vector<Point> comb(int x0, int x1, int y0, int spine, int tooth, int pitch, int length) {
    std::vector<Point> outline = {{x0, y0}, {x1, y0}, {x1, y0 + spine}};
    std::vector<int> teeth;
    for (int tx = x0 + 1; tx + tooth < x1; tx += pitch) teeth.push_back(tx);
    for (auto it = teeth.rbegin(); it != teeth.rend(); ++it) {
        outline.push_back({*it + tooth, y0 + spine});
        outline.push_back({*it + tooth, y0 + spine + length});
        outline.push_back({*it, y0 + spine + length});
        outline.push_back({*it, y0 + spine});
    }
    outline.push_back({x0, y0 + spine});
    return outline;
}

std::vector<Point> random_shape(Random& random, int width, int length, int right_limit, int overhang) {
    for (;;) {
        const int x = random.range(-36 - overhang, width + 20 + overhang);
        const int y = random.range(-36 - overhang, length + 20 + overhang);
        const int a = random.range(1, 120);
        const int b = random.range(1, 60);
        std::vector<Point> outline;
        switch (random.below(7)) {
        case 0:
            outline = {{x, y}, {x + a, y}, {x + a, y + b}, {x, y + b}};
            break;
        case 1: {
            const int cut = random.range(1, 8);
            const int w = a + 2 * cut + 1, h = b + 2 * cut + 1;
            outline = {{x + cut, y}, {x + w - cut, y}, {x + w, y + cut}, {x + w, y + h - cut},
                       {x + w - cut, y + h}, {x + cut, y + h}, {x, y + h - cut}, {x, y + cut}};
            break;
        }
        case 2: {
            const int r = std::min(a, 40);
            outline = {{x, y}, {x + r, y + r}, {x, y + 2 * r}, {x - r, y + r}};
            break;
        }
        case 3: {
            const int r = std::min(a, 50);
            const int turn = random.below(4);
            if (turn == 0) outline = {{x, y}, {x + r, y + r}, {x, y + r}};
            if (turn == 1) outline = {{x, y}, {x, y + r}, {x - r, y + r}};
            if (turn == 2) outline = {{x, y}, {x + r, y}, {x, y + r}};
            if (turn == 3) outline = {{x, y}, {x + r, y}, {x + r, y + r}};
            break;
        }
        case 4: {
            const int h = std::min(b, 45);
            outline = {{x, y}, {x + a, y}, {x + a + h, y + h}, {x + h, y + h}};
            break;
        }
        case 5: {
            const int h = std::min(b, 45);
            outline = {{x, y}, {x + a, y}, {x + a - h, y + h}, {x - h, y + h}};
            break;
        }
        default:
            outline = comb(x, x + a + 3, y, random.range(1, 3), random.range(1, 2), random.range(3, 4), random.range(1, 40));
            break;
        }
        bool inside = true;
        for (const Point& p : outline)
            inside = inside && p.x >= -36 - overhang && p.x <= std::min(width + 36 + overhang, right_limit) &&
                     p.y >= -36 - overhang && p.y <= length + 36 + overhang;
        if (!inside) continue;
        if (random.below(2)) std::reverse(outline.begin(), outline.end());
        std::rotate(outline.begin(), outline.begin() + random.below(static_cast<int>(outline.size())), outline.end());
        return outline;
    }
}

struct Trial {
    int width;
    int length;
    EncodeOptions options;
    int polygons;
    uint64_t seed;
    int overhang = 0;   // how far polygons may reach past the layout the host supplies
};

// Every property below on one layout
void run_trial(const Trial& trial, std::map<std::string, Tally>& tallies) {
    Random random(trial.seed);
    const Geometry geometry{trial.width, trial.length};
    std::vector<Polygon> polygons;
    // Unclipped layouts stay left of column 2,000 here, and the far right is a case of its own below.
    const int right_limit = trial.options.clip_zones ? trial.width + 36 : 2000;
    for (int k = 0; k < trial.polygons; ++k)
        polygons.push_back(Polygon{k, random_shape(random, trial.width, trial.length, right_limit, trial.overhang)});
    const std::string label = "S " + std::to_string(trial.width) + " seed " + std::to_string(trial.seed);
    auto in_layout = [&](int x, int y) { return x >= -36 && x < trial.width + 36 && y >= -36 && y < trial.length + 36; };

    BandPieces bands;
    try {
        bands = make_pieces(geometry, polygons, trial.options);
    } catch (const Error& error) {
        tallies["host accepts the layout"].add(false, label + ": " + error.what());
        return;
    }
    tallies["host accepts the layout"].add(true, label);
    tallies["one piece list per band"].add(static_cast<int>(bands.size()) == geometry.bands(), label);

    const int rows = trial.length + 72, columns = trial.width + 72;
    std::vector<Raster> by_tag(trial.polygons, Raster(-36, -36, rows, columns));
    std::map<std::pair<int, std::pair<int, int>>, int> diagonal_steps;   // (tag, left end) -> count, one row a step

    for (size_t b = 0; b < bands.size(); ++b) {
        const int band = static_cast<int>(b);
        for (const Piece& piece : bands[b]) {
            const std::string where = label + " band " + std::to_string(band) + " zone " + std::to_string(piece.zone);
            tallies["record fields in range (zone, tag, x0 < 2,048, y0 < 32, 1 <= N <= 255)"].add(
                piece.zone >= 0 && piece.zone <= 15 && piece.layer >= 0 && piece.layer < trial.polygons && piece.x0 >= 0 &&
                    piece.x0 < 2048 && piece.y0 >= 0 && piece.y0 < 32 && !piece.codes.empty() && piece.codes.size() <= 255,
                where);
            if (trial.options.clip_zones)
                tallies["clipped pieces name zones 0 to 14"].add(piece.zone < 15, where);
            else
                tallies["unclipped pieces name zone 15, or 13 and 14 right of column 2,011"].add(
                    piece.zone == 15 ||
                        ((piece.zone == 13 || piece.zone == 14) && zone_first(trial.width, piece.zone) + piece.x0 > 2011),
                    where);

            const std::vector<Point> corners = piece_outline(piece, trial.width, band);
            tallies["every piece closes on its first vertex"].add(corners.front() == corners.back(), where);

            int top = corners.front().y, left_of_top = corners.front().x;
            bool in_cell = true;
            for (const Point& p : corners) {
                if (p.y < top || (p.y == top && p.x < left_of_top)) {
                    top = p.y;
                    left_of_top = p.x;
                }
                in_cell = in_cell && p.y >= 32 * band - 36 && p.y <= 32 * band - 4;
                if (trial.options.clip_zones)
                    in_cell = in_cell && p.x >= zone_first(trial.width, piece.zone) && p.x <= zone_last(trial.width, piece.zone);
            }
            tallies["first vertex is the topmost, leftmost among those"].add(
                corners.front().y == top && corners.front().x == left_of_top, where);
            tallies["piece lies in its band rows and zone columns"].add(in_cell, where);

            if (trial.options.clip_zones) {
                bool in_windows = true;
                const int w = trial.width / 8;
                for (int lane = 0; lane < 8; ++lane)
                    if ((zone_lane_mask(piece.zone) >> lane) & 1)
                        for (const Point& p : corners) in_windows = in_windows && p.x >= lane * w - 36 && p.x <= (lane + 1) * w + 36;
                tallies["piece lies in the window of every lane of its zone"].add(in_windows, where);
            }

            if (piece.layer >= 0 && piece.layer < trial.polygons) by_tag[piece.layer].draw(corners, true);
            for (size_t k = 0; k + 1 < corners.size(); ++k) {
                Point a = corners[k];
                const Point e = corners[k + 1];
                const int dx = (e.x > a.x) - (e.x < a.x), dy = (e.y > a.y) - (e.y < a.y);
                while (a != e) {
                    const int x = std::min(a.x, a.x + dx), y = std::min(a.y, a.y + dy);
                    if (dx != 0 && dy != 0 && in_layout(x, y)) ++diagonal_steps[{piece.layer, {x, y}}];
                    a.x += dx;
                    a.y += dy;
                }
            }
        }

        // ROUND ORDER
        std::vector<int> zones;
        int count[16] = {};
        for (const Piece& piece : bands[b]) {
            zones.push_back(piece.zone);
            ++count[piece.zone & 15];
        }
        std::vector<int> want;
        if (trial.options.lane_order) {
            want = zones;
            std::stable_sort(want.begin(), want.end());
        } else {
            const int rounds = *std::max_element(count, count + 16);
            for (int r = 1; r <= rounds; ++r)
                for (int zone = 0; zone < 16; ++zone)
                    if (count[zone] >= r) want.push_back(zone);
        }
        tallies[trial.options.lane_order ? "zone-by-zone order when asked" : "pieces listed in rounds over the zones"].add(
            zones == want, label + " band " + std::to_string(band));
    }

    // TILING
    for (int tag = 0; tag < trial.polygons; ++tag) {
        Raster whole(-36, -36, rows, columns);
        whole.draw(polygons[tag].vertices, true);
        const std::vector<uint8_t> want = whole.mask();
        const std::vector<uint8_t> got = by_tag[tag].mask();
        size_t differ = 0;
        for (size_t k = 0; k < want.size(); ++k) differ += want[k] != got[k];
        tallies["pieces of a polygon tile it: inside and edge pixels over the layout equal"].add(
            differ == 0, label + " tag " + std::to_string(tag) + ", " + std::to_string(differ) + " pixels differ");

        std::map<std::pair<int, int>, int> steps;
        const auto& v = polygons[tag].vertices;
        for (size_t k = 0; k < v.size(); ++k) {
            Point a = v[k];
            const Point e = v[(k + 1) % v.size()];
            const int dx = (e.x > a.x) - (e.x < a.x), dy = (e.y > a.y) - (e.y < a.y);
            while (a != e) {
                const int x = std::min(a.x, a.x + dx), y = std::min(a.y, a.y + dy);
                if (dx != 0 && dy != 0 && in_layout(x, y)) ++steps[{x, y}];
                a.x += dx;
                a.y += dy;
            }
        }
        bool same = true;
        for (const auto& step : steps) {
            auto found = diagonal_steps.find({tag, step.first});
            same = same && found != diagonal_steps.end() && found->second == step.second;
        }
        for (const auto& step : diagonal_steps)
            if (step.first.first == tag) same = same && steps.count(step.first.second);
        tallies["every 45-degree step of a polygon inside the layout is in exactly one piece"].add(same, label + " tag " + std::to_string(tag));
    }

    // ROUTING
    PassInfo pass;
    pass.width = trial.width;
    pass.length = trial.length;
    const DispatchResult result = dispatch(encode_slot(bands), pass);
    std::vector<std::pair<uint32_t, uint8_t>> headers;
    bool words_follow = true;
    for (size_t k = 0; k < result.bus.size(); ++k) {
        if (result.bus[k].kind != kPolygonHeader) continue;
        headers.emplace_back(result.bus[k].data, result.bus[k].lanes);
        const size_t edge_words = ((result.bus[k].data & 0xFF) + 3) / 4;
        for (size_t j = 1; j <= edge_words; ++j)
            words_follow = words_follow && k + j < result.bus.size() && result.bus[k + j].kind == kEdgeWord &&
                           result.bus[k + j].lanes == result.bus[k].lanes;
    }
    bool routed = !result.format_error;
    size_t index = 0;
    for (const auto& band : bands)
        for (const Piece& piece : band) {
            routed = routed && index < headers.size() && ((headers[index].first >> 8) & 15) == static_cast<uint32_t>(piece.zone) &&
                     headers[index].second == zone_lane_mask(piece.zone);
            ++index;
        }
    routed = routed && index == headers.size();
    tallies["dispatcher sends each record to the lanes of its zone, overlap zones to two"].add(routed && words_follow, label);
}

}  // namespace

int main() {
    std::setvbuf(stdout, nullptr, _IOLBF, 0);
    std::map<std::string, Tally> tallies;
    uint64_t seed = 1;
    for (int width : {576, 1024, 2048})
        for (int trial = 0; trial < 40; ++trial)
            run_trial(Trial{width, 20 + trial % 50, EncodeOptions{}, 1 + trial % 16, seed++}, tallies);
    for (int trial = 0; trial < 20; ++trial)
        run_trial(Trial{trial % 2 ? 2048 : 576, 30, EncodeOptions{}, 10, seed++, 120}, tallies);
    for (int trial = 0; trial < 20; ++trial) {
        EncodeOptions options;
        options.lane_order = true;
        run_trial(Trial{2048, 40, options, 12, seed++}, tallies);
    }
    for (int trial = 0; trial < 20; ++trial) {
        EncodeOptions options;
        options.clip_zones = false;
        run_trial(Trial{trial % 2 ? 2048 : 576, 40, options, 10, seed++}, tallies);
    }
    for (const auto& entry : tallies) entry.second.report(entry.first);

    // A comb of 91 one-pixel teeth in one core zone needs 368 codes, so it must be split.
    {
        const Geometry geometry{2048, 10};
        const Polygon teeth{3, comb(292, 475, 0, 2, 1, 2, 20)};
        const BandPieces bands = make_pieces(geometry, {teeth}, EncodeOptions{});
        int pieces = 0;
        bool short_records = true;
        Raster drawn(-36, -36, 82, 2120), whole(-36, -36, 82, 2120);
        for (size_t b = 0; b < bands.size(); ++b)
            for (const Piece& piece : bands[b]) {
                ++pieces;
                short_records = short_records && piece.codes.size() <= 255 && piece.zone == 2;
                drawn.draw(piece_outline(piece, 2048, static_cast<int>(b)), true);
            }
        whole.draw(teeth.vertices, true);
        check(pieces >= 2 && short_records && drawn.mask() == whole.mask(),
              "a 368-code comb is split into records of at most 255 codes that still tile it (" +
                  std::to_string(pieces) + " pieces)");
    }

    // A polygon that starts right of column 2,011 cannot be a zone 15 record.
    {
        const Geometry geometry{2048, 10};
        EncodeOptions options;
        options.clip_zones = false;
        const Polygon late{0, {{2030, 0}, {2060, 0}, {2060, 10}, {2030, 10}}};
        bool ok = true;
        int pieces = 0;
        std::string error;
        try {
            const BandPieces bands = make_pieces(geometry, {late}, options);
            for (const auto& band : bands)
                for (const Piece& piece : band) {
                    ++pieces;
                    ok = ok && (piece.zone == 13 || piece.zone == 14) && piece.x0 < 2048;
                }
        } catch (const Error& caught) {
            ok = false;
            error = std::string(", host throws: ") + caught.what();
        }
        check(ok && pieces > 0, "unclipped rectangle at column 2,030 goes out in zone 13 or 14" + error);
    }

    std::printf("clipping: %d checks, %d failed\n", checks, failures);
    return failures ? 1 : 0;
}
