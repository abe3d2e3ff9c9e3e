#include "d2db/scan.hpp"

#include <algorithm>

namespace d2db {

namespace {

// Parity, layer, edge and edge-group planes of one band, window wide.
struct BandBuffer {
    int columns = 0;
    std::vector<uint8_t> parity;
    std::vector<uint8_t> layer;
    std::vector<uint8_t> edge;
    std::vector<uint8_t> group;

    void reset(int width) {
        columns = width;
        parity.assign(static_cast<size_t>(kBandRows) * width, 0);
        layer.assign(parity.size(), 0);
        edge.assign(parity.size(), 0);
        group.assign(parity.size(), 0);
    }
};

uint8_t mask_pixel(uint8_t inside, uint8_t layer, uint8_t edge, uint8_t group) {
    return static_cast<uint8_t>((inside ? kInsideBit : 0) | (edge ? kEdgeBit : 0) | (layer ? kLayerBit : 0) |
                                (edge && group ? kGroupBit : 0));
}

ScanResult scan_pass(int lane, const std::vector<BusWord>& words, const uint32_t* given_layer_map) {
    ScanResult result;
    std::array<uint32_t, kPassStartWords> pass_words{};
    uint32_t layer_map = kLayerMapReset;
    int pass_count = 0;
    Geometry geometry;
    int window_start = 0;
    int window_width = 0;
    BandBuffer buffer;
    int band = -1;

    // piece being drawn
    int x = 0, y = 0, codes_left = 0;
    bool enabled = false, group = false;

    auto read_out = [&]() {
        if (band < 0) return;
        const int top = geometry.band_top(band);
        for (int r = 0; r < kBandRows; ++r) {
            const int row = top + r;
            if (row > geometry.length + kHalo - 1) break;
            uint8_t inside = 0, layer = 0;
            uint8_t* out = result.mask.row_data(row);
            for (int c = 0; c < window_width; ++c) {
                const size_t k = static_cast<size_t>(r) * window_width + c;
                inside ^= buffer.parity[k];
                layer ^= buffer.layer[k];
                out[c] = mask_pixel(inside, layer, buffer.edge[k], buffer.group[k]);
            }
        }
    };

    auto step = [&](int dx, int dy) {
        if (dy != 0) {
            const int r = std::min(y, y + dy);
            if (r >= 0 && r < kBandRows) {
                ++result.loads[band].crossings;
                const int t = dx == 0 ? x : std::min(x, x + dx);
                const int c = t - window_start;
                if (c < window_width) {
                    const size_t k = static_cast<size_t>(r) * window_width + std::max(c, 0);
                    buffer.parity[k] ^= 1;
                    if (group) buffer.layer[k] ^= 1;
                    if (dx != 0 && c >= 0) {
                        buffer.edge[k] ^= 1;
                        if (group) buffer.group[k] ^= 1;
                    }
                }
            }
        }
        x += dx;
        y += dy;
    };

    for (const BusWord& word : words) {
        if (!((word.lanes >> lane) & 1)) continue;
        switch (word.kind) {
        case kPassStart:
            if (pass_count < kPassStartWords) pass_words[pass_count] = word.data;
            if (++pass_count == kPassStartWords) {
                result.pass = decode_pass_start(pass_words);
                result.pass_seen = true;
                layer_map = given_layer_map ? *given_layer_map : result.pass.layer_map;
                geometry = result.pass.geometry();
                window_start = geometry.window_start(lane);
                window_width = geometry.window_width();
                result.mask = Plane<uint8_t>(-kHalo, window_start, geometry.length + 2 * kHalo, window_width);
                result.loads.assign(geometry.bands(), BandLoad{});
            }
            break;
        case kBandStart:
            if (!result.pass_seen) break;
            read_out();
            if (static_cast<int>(word.data & 0xFFFF) >= geometry.bands() && band == geometry.bands() - 1) {
                band = -1;
                break;
            }
            ++band;
            if (band >= geometry.bands()) {
                band = geometry.bands() - 1;
                result.band_order_error = true;
                break;
            }
            if (static_cast<int>(word.data & 0xFFFF) != band) result.band_order_error = true;
            ++result.band_starts;
            result.loads[band].bytes += 8;
            buffer.reset(window_width);
            codes_left = 0;
            break;
        case kPolygonHeader: {
            if (band < 0) break;
            result.loads[band].bytes += 4;
            const uint32_t h = word.data;
            const int zone = static_cast<int>((h >> 8) & 0xF);
            const int tag = static_cast<int>((h >> 12) & 0xF);
            x = geometry.zone_start(zone) + static_cast<int>((h >> 16) & 0x7FF);
            y = static_cast<int>(h >> 27);
            codes_left = static_cast<int>(h & 0xFF);
            enabled = (layer_map >> tag) & 1;
            group = (layer_map >> (16 + tag)) & 1;
            break;
        }
        case kEdgeWord:
            if (band < 0) break;
            result.loads[band].bytes += 4;
            for (int byte = 0; byte < 4 && codes_left > 0; ++byte, --codes_left) {
                if (!enabled) continue;
                const uint8_t code = static_cast<uint8_t>(word.data >> (8 * byte));
                const int direction = code_direction(code);
                for (int n = 0; n < code_length(code); ++n) step(kDirectionDx[direction], kDirectionDy[direction]);
            }
            break;
        default:
            break;
        }
    }
    read_out();
    return result;
}

}  // namespace

ScanResult scan_convert(int lane, const std::vector<BusWord>& words) { return scan_pass(lane, words, nullptr); }

ScanResult scan_convert(int lane, const std::vector<BusWord>& words, uint32_t layer_map) {
    return scan_pass(lane, words, &layer_map);
}

Plane<uint8_t> reference_mask(const Geometry& geometry, const std::vector<Polygon>& polygons, uint32_t layer_map) {
    const int first_column = -kHalo;
    const int columns = geometry.width + 2 * kHalo;
    Plane<uint8_t> parity(-kHalo, first_column, geometry.length + 2 * kHalo, columns);
    Plane<uint8_t> layer(-kHalo, first_column, geometry.length + 2 * kHalo, columns);
    Plane<uint8_t> edge(-kHalo, first_column, geometry.length + 2 * kHalo, columns);
    Plane<uint8_t> edge_group(-kHalo, first_column, geometry.length + 2 * kHalo, columns);
    Plane<uint8_t> mask(-kHalo, first_column, geometry.length + 2 * kHalo, columns);

    for (const Polygon& polygon : polygons) {
        if (!((layer_map >> polygon.layer) & 1)) continue;
        const bool group = (layer_map >> (16 + polygon.layer)) & 1;
        const auto& v = polygon.vertices;
        for (size_t k = 0; k < v.size(); ++k) {
            const Point a = v[k];
            const Point b = v[(k + 1) % v.size()];
            const int dx = (b.x > a.x) - (b.x < a.x);
            const int dy = (b.y > a.y) - (b.y < a.y);
            if (dy == 0) continue;
            int x = a.x, y = a.y;
            while (y != b.y) {
                const int row = std::min(y, y + dy);
                const int t = dx == 0 ? x : std::min(x, x + dx);
                if (row >= parity.first_row() && row < parity.end_row() && t < parity.end_column()) {
                    const int c = std::max(t, first_column);
                    parity(row, c) ^= 1;
                    if (group) layer(row, c) ^= 1;
                    if (dx != 0 && t >= first_column) {
                        edge(row, c) ^= 1;
                        if (group) edge_group(row, c) ^= 1;
                    }
                }
                x += dx;
                y += dy;
            }
        }
    }

    for (int row = mask.first_row(); row < mask.end_row(); ++row) {
        uint8_t inside = 0, in_layer = 0;
        for (int c = first_column; c < mask.end_column(); ++c) {
            inside ^= parity(row, c);
            in_layer ^= layer(row, c);
            mask(row, c) = mask_pixel(inside, in_layer, edge(row, c), edge_group(row, c));
        }
    }
    return mask;
}

}  // namespace d2db
