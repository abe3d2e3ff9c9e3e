#include "d2db/host.hpp"

#include <algorithm>
#include <cstdlib>

namespace d2db {

namespace {

int sign(int value) { return (value > 0) - (value < 0); }

int coordinate(const Point& p, bool on_x) { return on_x ? p.x : p.y; }

// Edges are horizontal, vertical or diagonal, so a crossing of an integer line is on the grid.
Point crossing(const Point& a, const Point& b, bool on_x, int limit) {
    if (on_x) {
        const int dx = b.x - a.x;
        return Point{limit, a.y + (b.y - a.y) * (limit - a.x) / dx};
    }
    const int dy = b.y - a.y;
    return Point{a.x + (b.x - a.x) * (limit - a.y) / dy, limit};
}

bool collinear(const Point& a, const Point& b, const Point& c) {
    const long long cross = static_cast<long long>(b.x - a.x) * (c.y - b.y) - static_cast<long long>(b.y - a.y) * (c.x - b.x);
    return cross == 0;
}

struct Box {
    int x_min, x_max, y_min, y_max;
};

Box bounds(const std::vector<Point>& outline) {
    Box box{outline[0].x, outline[0].x, outline[0].y, outline[0].y};
    for (const Point& p : outline) {
        box.x_min = std::min(box.x_min, p.x);
        box.x_max = std::max(box.x_max, p.x);
        box.y_min = std::min(box.y_min, p.y);
        box.y_max = std::max(box.y_max, p.y);
    }
    return box;
}

std::vector<Point> tidy(const std::vector<Point>& outline, bool fold_spikes) {
    return fold_spikes ? simplify_outline(outline) : dedupe_outline(outline);
}

std::vector<Point> clip_box(std::vector<Point> outline, int x_low, int x_high, int y_low, int y_high,
                            bool fold_spikes) {
    outline = clip_outline(outline, true, x_low, false);
    if (!outline.empty()) outline = clip_outline(outline, true, x_high, true);
    if (!outline.empty()) outline = clip_outline(outline, false, y_low, false);
    if (!outline.empty()) outline = clip_outline(outline, false, y_high, true);
    return tidy(outline, fold_spikes);
}

// Splits a piece with more than 255 codes on an integer line through its middle.
void emit_piece(const std::vector<Point>& outline, int zone, int layer, int zone_start, int band_top,
                bool fold_spikes, std::vector<Piece>& out) {
    if (outline.size() < 2 || (fold_spikes && doubled_area(outline) == 0)) return;
    Piece piece = encode_piece(outline, zone, layer, zone_start, band_top);
    if (static_cast<int>(piece.codes.size()) <= kMaxCodes) {
        out.push_back(std::move(piece));
        return;
    }

    const Box box = bounds(outline);
    const bool on_x = box.x_max - box.x_min >= 2;
    if (!on_x && box.y_max - box.y_min < 2) throw Error("piece cannot be split below 256 edge codes");
    const int middle = on_x ? (box.x_min + box.x_max) / 2 : (box.y_min + box.y_max) / 2;
    for (bool below : {true, false})
        emit_piece(tidy(clip_outline(outline, on_x, middle, below), fold_spikes), zone, layer, zone_start, band_top,
                   fold_spikes, out);
}

}  // namespace

std::vector<Point> clip_outline(const std::vector<Point>& outline, bool on_x, int limit, bool keep_below) {
    std::vector<Point> out;
    if (outline.empty()) return out;
    out.reserve(outline.size() + 4);
    auto kept = [&](const Point& p) {
        const int c = coordinate(p, on_x);
        return keep_below ? c <= limit : c >= limit;
    };

    for (size_t k = 0; k < outline.size(); ++k) {
        const Point& a = outline[k];
        const Point& b = outline[(k + 1) % outline.size()];
        const bool a_kept = kept(a);
        const bool b_kept = kept(b);
        if (a_kept && b_kept) {
            out.push_back(b);
        } else if (a_kept) {
            out.push_back(crossing(a, b, on_x, limit));
        } else if (b_kept) {
            out.push_back(crossing(a, b, on_x, limit));
            out.push_back(b);
        }
    }
    return out;
}

std::vector<Point> simplify_outline(const std::vector<Point>& outline) {
    std::vector<Point> points = outline;
    for (;;) {
        std::vector<Point> stack;
        stack.reserve(points.size());
        for (const Point& p : points) {
            if (!stack.empty() && stack.back() == p) continue;
            stack.push_back(p);
            while (stack.size() >= 3 && collinear(stack[stack.size() - 3], stack[stack.size() - 2], stack.back())) {
                stack.erase(stack.end() - 2);
                if (stack.size() >= 2 && stack[stack.size() - 2] == stack.back()) stack.pop_back();
            }
        }
        while (stack.size() > 1 && stack.back() == stack.front()) stack.pop_back();
        if (stack.size() < 3) return {};

        // Joins across the wrap are found by turning the list by one vertex.
        const size_t n = stack.size();
        if (!collinear(stack[n - 2], stack[n - 1], stack[0]) && !collinear(stack[n - 1], stack[0], stack[1]))
            return stack;
        std::rotate(stack.begin(), stack.begin() + 1, stack.end());
        if (stack.size() == points.size() && stack == points) return stack;
        points = std::move(stack);
    }
}

std::vector<Point> dedupe_outline(const std::vector<Point>& outline) {
    std::vector<Point> out;
    for (const Point& p : outline)
        if (out.empty() || out.back() != p) out.push_back(p);
    while (out.size() > 1 && out.back() == out.front()) out.pop_back();
    return out.size() >= 2 ? out : std::vector<Point>();
}

long long doubled_area(const std::vector<Point>& outline) {
    long long area = 0;
    for (size_t k = 0; k < outline.size(); ++k) {
        const Point& a = outline[k];
        const Point& b = outline[(k + 1) % outline.size()];
        area += static_cast<long long>(a.x) * b.y - static_cast<long long>(b.x) * a.y;
    }
    return area;
}

Piece encode_piece(const std::vector<Point>& outline, int zone, int layer, int zone_start, int band_top) {
    // Topmost vertex, leftmost among those. A zone 15 piece whose topmost vertex
    // lies beyond x0's reach starts at the topmost vertex that fits instead.
    auto fits = [&](const Point& p) { return p.x - zone_start <= 2047 && p.y - band_top <= 31; };
    size_t first = outline.size();
    for (size_t k = 0; k < outline.size(); ++k) {
        const Point& p = outline[k];
        if (zone == kUnclippedZone && !fits(p)) continue;
        if (first == outline.size()) {
            first = k;
            continue;
        }
        const Point& best = outline[first];
        if (p.y < best.y || (p.y == best.y && p.x < best.x)) first = k;
    }
    if (first == outline.size()) first = 0;

    Piece piece;
    piece.zone = zone;
    piece.layer = layer;
    piece.x0 = outline[first].x - zone_start;
    piece.y0 = outline[first].y - band_top;
    if (piece.x0 < 0 || piece.x0 > 2047)
        throw Error("first vertex column " + std::to_string(outline[first].x) + " does not fit x0 of zone " +
                    std::to_string(zone));
    if (piece.y0 < 0 || piece.y0 > 31) throw Error("first vertex row does not fit y0");

    for (size_t k = 0; k < outline.size(); ++k) {
        const Point& a = outline[(first + k) % outline.size()];
        const Point& b = outline[(first + k + 1) % outline.size()];
        const int dx = b.x - a.x;
        const int dy = b.y - a.y;
        int direction = -1;
        for (int d = 0; d < 8; ++d)
            if (kDirectionDx[d] == sign(dx) && kDirectionDy[d] == sign(dy)) direction = d;
        if (direction < 0 || (dx != 0 && dy != 0 && std::abs(dx) != std::abs(dy)))
            throw Error("edge is not horizontal, vertical or 45 degrees");
        for (int left = std::max(std::abs(dx), std::abs(dy)); left > 0; left -= kMaxCodeLength)
            piece.codes.push_back(edge_code(direction, std::min(left, kMaxCodeLength)));
    }
    return piece;
}

std::vector<Point> piece_corners(const Piece& piece, const Geometry& geometry, int band) {
    std::vector<Point> corners;
    Point p{geometry.zone_start(piece.zone) + piece.x0, geometry.band_top(band) + piece.y0};
    corners.push_back(p);
    for (uint8_t code : piece.codes) {
        const int direction = code_direction(code);
        p.x += kDirectionDx[direction] * code_length(code);
        p.y += kDirectionDy[direction] * code_length(code);
        corners.push_back(p);
    }
    return corners;
}

BandPieces make_pieces(const Geometry& geometry, const std::vector<Polygon>& polygons,
                       const EncodeOptions& options) {
    const int band_count = geometry.bands();
    // [band][zone] in polygon order
    std::vector<std::vector<std::vector<Piece>>> by_zone(band_count, std::vector<std::vector<Piece>>(kZones));

    for (const Polygon& polygon : polygons) {
        check_outline(polygon);
        const Box box = bounds(polygon.vertices);
        const int first_band = std::max(0, (box.y_min + kHalo) / kBandRows - (box.y_min + kHalo < 0 ? 1 : 0));
        const int last_band = std::min(band_count - 1, (box.y_max + kHalo + kBandRows - 1) / kBandRows);
        for (int band = first_band; band <= last_band; ++band) {
            const int top = geometry.band_top(band);
            if (box.y_max <= top || box.y_min >= top + kBandRows) continue;
            const std::vector<Point> in_band =
                clip_box(polygon.vertices, -kHalo, geometry.width + kHalo, top, top + kBandRows, options.fold_spikes);
            if (in_band.empty()) continue;
            const Box band_box = bounds(in_band);

            if (!options.clip_zones) {
                // x0 reaches column 2,011 of zone 15. A piece wholly right of it
                // concerns lane 7 alone and goes in zone 14, and a piece across it
                // is cut there so that each part has a vertex that fits.
                const int reach = geometry.zone_start(kUnclippedZone) + 2047;
                const int last_core = kUnclippedZone - 1;
                if (band_box.x_max <= reach) {
                    emit_piece(in_band, kUnclippedZone, polygon.layer, geometry.zone_start(kUnclippedZone), top,
                               options.fold_spikes, by_zone[band][kUnclippedZone]);
                } else if (band_box.x_min >= reach) {
                    emit_piece(in_band, last_core, polygon.layer, geometry.zone_start(last_core), top,
                               options.fold_spikes, by_zone[band][last_core]);
                } else {
                    emit_piece(clip_box(in_band, -kHalo, reach, top, top + kBandRows, options.fold_spikes),
                               kUnclippedZone, polygon.layer, geometry.zone_start(kUnclippedZone), top,
                               options.fold_spikes, by_zone[band][kUnclippedZone]);
                    emit_piece(clip_box(in_band, reach, geometry.width + kHalo, top, top + kBandRows,
                                        options.fold_spikes),
                               last_core, polygon.layer, geometry.zone_start(last_core), top, options.fold_spikes,
                               by_zone[band][last_core]);
                }
                continue;
            }
            for (int zone = 0; zone < kUnclippedZone; ++zone) {
                const int start = geometry.zone_start(zone);
                const int end = geometry.zone_end(zone);
                if (band_box.x_max <= start || band_box.x_min >= end) continue;
                std::vector<Point> in_zone = in_band;
                if (band_box.x_min < start || band_box.x_max > end)
                    in_zone = clip_box(in_band, start, end, top, top + kBandRows, options.fold_spikes);
                emit_piece(in_zone, zone, polygon.layer, start, top, options.fold_spikes, by_zone[band][zone]);
            }
        }
    }

    BandPieces bands(band_count);
    for (int band = 0; band < band_count; ++band) {
        auto& zones = by_zone[band];
        auto& out = bands[band];
        if (options.lane_order) {
            for (auto& list : zones)
                for (auto& piece : list) out.push_back(std::move(piece));
            continue;
        }
        size_t longest = 0;
        for (auto& list : zones) longest = std::max(longest, list.size());
        for (size_t round = 0; round < longest; ++round)
            for (auto& list : zones)
                if (round < list.size()) out.push_back(std::move(list[round]));
    }
    return bands;
}

std::vector<uint32_t> encode_band(int band, const std::vector<Piece>& pieces) {
    std::vector<uint32_t> records;
    for (const Piece& piece : pieces) {
        if (piece.codes.size() > static_cast<size_t>(kMaxCodes)) throw Error("piece has more than 255 edge codes");
        if (piece.x0 < 0 || piece.x0 > 2047 || piece.y0 < 0 || piece.y0 > 31 || piece.zone < 0 || piece.zone > 15 ||
            piece.layer < 0 || piece.layer > 15)
            throw Error("piece field out of range in band " + std::to_string(band));
        records.push_back(static_cast<uint32_t>(piece.y0) << 27 | static_cast<uint32_t>(piece.x0) << 16 |
                          static_cast<uint32_t>(piece.layer) << 12 | static_cast<uint32_t>(piece.zone) << 8 |
                          static_cast<uint32_t>(piece.codes.size()));
        for (size_t k = 0; k < piece.codes.size(); k += 4) {
            uint32_t word = 0;
            for (size_t byte = 0; byte < 4 && k + byte < piece.codes.size(); ++byte)
                word |= static_cast<uint32_t>(piece.codes[k + byte]) << (8 * byte);
            records.push_back(word);
        }
    }
    if (records.size() > 0xFFFF || pieces.size() > 0xFFFF)
        throw Error("band " + std::to_string(band) + " has more than 65,535 record words or polygons");

    std::vector<uint32_t> words;
    words.reserve(records.size() + 2);
    words.push_back(kBandMarker << 24 | static_cast<uint32_t>(band & 0xFFFF));
    words.push_back(static_cast<uint32_t>(pieces.size()) << 16 | static_cast<uint32_t>(records.size()));
    words.insert(words.end(), records.begin(), records.end());
    return words;
}

std::vector<uint32_t> encode_slot(const BandPieces& bands) {
    std::vector<uint32_t> words;
    for (size_t band = 0; band < bands.size(); ++band) {
        const std::vector<uint32_t> band_words = encode_band(static_cast<int>(band), bands[band]);
        words.insert(words.end(), band_words.begin(), band_words.end());
    }
    return words;
}

std::vector<std::array<BandLoad, kLanes>> band_loads(const Geometry& geometry, const BandPieces& bands,
                                                     uint32_t layer_map) {
    std::vector<std::array<BandLoad, kLanes>> loads(bands.size());
    for (size_t band = 0; band < bands.size(); ++band) {
        for (auto& load : loads[band]) load.bytes = 8;
        for (const Piece& piece : bands[band]) {
            int crossings = 0;
            if ((layer_map >> piece.layer) & 1) {
                int y = piece.y0;
                for (uint8_t code : piece.codes) {
                    const int dy = kDirectionDy[code_direction(code)];
                    for (int step = 0; step < code_length(code); ++step) {
                        const int row = std::min(y, y + dy);
                        if (dy != 0 && row >= 0 && row < kBandRows) ++crossings;
                        y += dy;
                    }
                }
            }
            const uint8_t lanes = geometry.zone_lanes(piece.zone);
            for (int lane = 0; lane < kLanes; ++lane) {
                if (!((lanes >> lane) & 1)) continue;
                loads[band][lane].bytes += 4 * piece.words();
                loads[band][lane].crossings += crossings;
            }
        }
    }
    return loads;
}

LoadSummary summarize_loads(const Geometry& geometry, const std::vector<std::array<BandLoad, kLanes>>& loads,
                            size_t slot_bytes) {
    LoadSummary summary;
    summary.slot_bytes = slot_bytes;
    const double window_pixels = static_cast<double>(kBandRows) * geometry.window_width();
    summary.min_bytes_per_pixel = loads.empty() ? 0 : 1e9;
    for (size_t band = 0; band < loads.size(); ++band) {
        for (int lane = 0; lane < kLanes; ++lane) {
            const double bytes = loads[band][lane].bytes / window_pixels;
            const double crossings = loads[band][lane].crossings / window_pixels;
            if (bytes > summary.max_bytes_per_pixel) {
                summary.max_bytes_per_pixel = bytes;
                summary.worst_byte_band = static_cast<int>(band);
                summary.worst_byte_lane = lane;
            }
            if (bytes < summary.min_bytes_per_pixel) {
                summary.min_bytes_per_pixel = bytes;
                summary.thinnest_byte_band = static_cast<int>(band);
                summary.thinnest_byte_lane = lane;
            }
            if (crossings > summary.max_crossings_per_pixel) {
                summary.max_crossings_per_pixel = crossings;
                summary.worst_crossing_band = static_cast<int>(band);
                summary.worst_crossing_lane = lane;
            }
        }
    }
    summary.mean_bytes_per_pixel =
        static_cast<double>(slot_bytes) / (static_cast<double>(geometry.width) * geometry.length);
    return summary;
}

}  // namespace d2db
