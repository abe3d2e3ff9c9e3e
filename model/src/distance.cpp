#include "d2db/distance.hpp"

#include <algorithm>
#include <cmath>
#include <cstdlib>

namespace d2db {

namespace {

// Candidates are ranked by 4 D^2 + 2e + b, which orders them by key 2 D^2 + e, then by b.
constexpr int kNoRank = 0xFFFF;

bool is_candidate(uint8_t q, int inside) { return (q & kEdgeBit) || (q & kInsideBit) != inside; }

int edge_bit(uint8_t q) { return (q & kEdgeBit) ? 1 : 0; }

int winner_bit(uint8_t q) { return (q & kEdgeBit) ? ((q & kGroupBit) ? 1 : 0) : ((q & kLayerBit) ? 1 : 0); }

DistancePixel finish(uint8_t p, int key, int bit) {
    DistancePixel out;
    out.inside = p & kInsideBit;
    out.edge = edge_bit(p);
    out.layer = (p & kLayerBit) ? 1 : 0;
    out.own_group = out.edge && (p & kGroupBit) ? 1 : 0;
    out.found = key != kNoRank;
    out.d2 = out.found ? static_cast<uint16_t>(key >> 1) : 0;
    out.winner_edge = out.found ? static_cast<uint8_t>(key & 1) : 0;
    out.winner_bit = out.found ? static_cast<uint8_t>(bit) : 0;
    const int magnitude = distance_magnitude(out.found, out.d2, out.winner_edge);
    out.s = out.edge ? 0 : static_cast<int16_t>(out.inside ? magnitude : -magnitude);
    return out;
}

void check_margin(const Plane<uint8_t>& mask, int first_row, int end_row, int first_column, int end_column) {
    if (!mask.contains(first_row - kClamp, first_column - kClamp) || !mask.contains(end_row - 1 + kClamp, end_column - 1 + kClamp))
        throw Error("distance region needs 32 mask pixels on every side");
}

}  // namespace

int root_eighths(int n) {
    if (n <= 0) return 0;
    int m = static_cast<int>(std::floor(8.0 * std::sqrt(static_cast<double>(n)) + 0.5));
    // exact: (2m - 1)^2 <= 256 n < (2m + 1)^2
    const long long scaled = 256LL * n;
    while (static_cast<long long>(2 * m - 1) * (2 * m - 1) > scaled) --m;
    while (static_cast<long long>(2 * m + 1) * (2 * m + 1) <= scaled) ++m;
    return m;
}

int distance_magnitude(bool found, int d2, int winner_edge) {
    if (!found || d2 > kClamp * kClamp) return 256;
    return std::min(256, root_eighths(d2) - 4 * (1 - winner_edge));
}

int edge_group(const DistancePixel& pixel) {
    if (pixel.edge) return pixel.own_group;
    if (!pixel.found || distance_magnitude(true, pixel.d2, pixel.winner_edge) == 256) return 0;
    return pixel.winner_edge ? pixel.winner_bit : pixel.layer ^ pixel.winner_bit;
}

Plane<DistancePixel> distance_transform(const Plane<uint8_t>& mask, int first_row, int end_row, int first_column,
                                        int end_column) {
    check_margin(mask, first_row, end_row, first_column, end_column);
    Plane<DistancePixel> out(first_row, first_column, end_row - first_row, end_column - first_column);
    const int span_start = first_column - kClamp;
    const int span = end_column - first_column + 2 * kClamp;

    // Column ranks for each class of the centre pixel, with and without the centre row
    std::vector<int> with_centre[2], without_centre[2];
    for (int t = 0; t < 2; ++t) {
        with_centre[t].assign(span, kNoRank);
        without_centre[t].assign(span, kNoRank);
    }
    std::vector<const uint8_t*> rows(2 * kClamp + 1);

    for (int y = first_row; y < end_row; ++y) {
        for (int d = -kClamp; d <= kClamp; ++d) rows[d + kClamp] = mask.row_data(y + d) + (span_start - mask.first_column());

        // VERTICAL PASS
        for (int c = 0; c < span; ++c) {
            const uint8_t centre = rows[kClamp][c];
            for (int t = 0; t < 2; ++t) {
                int rank = kNoRank;
                for (int g = 1; g <= kClamp && rank == kNoRank; ++g) {
                    for (const uint8_t q : {rows[kClamp - g][c], rows[kClamp + g][c]})
                        if (is_candidate(q, t)) rank = std::min(rank, 4 * g * g + 2 * edge_bit(q) + winner_bit(q));
                }
                without_centre[t][c] = rank;
                with_centre[t][c] = is_candidate(centre, t) ? 2 * edge_bit(centre) + winner_bit(centre) : rank;
            }
        }

        // HORIZONTAL PASS
        for (int x = first_column; x < end_column; ++x) {
            const int c = x - span_start;
            const uint8_t p = rows[kClamp][c];
            const int t = p & kInsideBit;
            int best = without_centre[t][c];
            for (int j = 1; j <= kClamp && 4 * j * j < best; ++j)
                best = std::min({best, 4 * j * j + with_centre[t][c - j], 4 * j * j + with_centre[t][c + j]});
            DistancePixel& pixel = out(y, x);
            pixel = finish(p, best == kNoRank ? kNoRank : best >> 1, best & 1);
            pixel.group = static_cast<uint8_t>(edge_group(pixel));
        }
    }
    return out;
}

Plane<DistancePixel> distance_brute_force(const Plane<uint8_t>& mask, int first_row, int end_row, int first_column,
                                          int end_column) {
    check_margin(mask, first_row, end_row, first_column, end_column);
    Plane<DistancePixel> out(first_row, first_column, end_row - first_row, end_column - first_column);
    for (int y = first_row; y < end_row; ++y) {
        for (int x = first_column; x < end_column; ++x) {
            const uint8_t p = mask(y, x);
            const bool p_edge = p & kEdgeBit;
            int best_key = kNoRank, best_bit = 0;
            uint8_t winner = 0;
            for (int dy = -kClamp; dy <= kClamp; ++dy) {
                for (int dx = -kClamp; dx <= kClamp; ++dx) {
                    if (dx == 0 && dy == 0) continue;
                    const uint8_t q = mask(y + dy, x + dx);
                    const bool q_edge = q & kEdgeBit;
                    if (!q_edge && (q & kInsideBit) == (p & kInsideBit)) continue;
                    const int key = 2 * (dx * dx + dy * dy) + (q_edge ? 1 : 0);
                    const int bit = q_edge ? (q & kGroupBit ? 1 : 0) : (q & kLayerBit ? 1 : 0);
                    if (key < best_key || (key == best_key && bit < best_bit)) {
                        best_key = key;
                        best_bit = bit;
                        winner = q;
                    }
                }
            }
            DistancePixel& pixel = out(y, x);
            pixel = finish(p, best_key, best_bit);

            // group from the winning pixel itself
            if (p_edge)
                pixel.group = (p & kGroupBit) ? 1 : 0;
            else if (best_key == kNoRank || std::abs(pixel.s) == 256)
                pixel.group = 0;
            else if (winner & kEdgeBit)
                pixel.group = (winner & kGroupBit) ? 1 : 0;
            else
                pixel.group = ((p ^ winner) & kLayerBit) ? 1 : 0;
        }
    }
    return out;
}

Plane<DistancePixel> lane_distance(const Plane<uint8_t>& mask, int lane, int width, int length) {
    const int w = width / kLanes;
    return distance_transform(mask, -kBlurRadius, length + kBlurRadius, lane * w - kBlurRadius,
                              (lane + 1) * w + kBlurRadius);
}

}  // namespace d2db
