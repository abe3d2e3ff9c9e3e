#pragma once

#include <cstdint>

#include "d2db/geometry.hpp"

namespace d2db {

struct DistancePixel {
    int16_t s = 0;           // eighths of a pixel, -256 .. 256
    uint16_t d2 = 0;         // D squared of the winner, 0 when there is none
    uint8_t inside = 0;
    uint8_t layer = 0;
    uint8_t edge = 0;        // the pixel itself is an edge pixel
    uint8_t own_group = 0;   // the pixel's own edge-group bit, 0 unless edge
    uint8_t winner_edge = 0; // e, the winner is an edge pixel
    uint8_t winner_bit = 0;  // b, the winner's edge group, or its layer when it is no edge pixel
    uint8_t found = 0;       // a candidate lies in the window
    uint8_t group = 0;       // g, before the pass's two-set bit

    uint16_t s_bits() const { return static_cast<uint16_t>(s) & 0x3FF; }
};

// R(n) = floor(8 sqrt(n) + 0.5)
int root_eighths(int n);

// |s| from the winner's key.
int distance_magnitude(bool found, int d2, int winner_edge);

// g from the winner's e and b. Zero with no candidate and at |s| = 256, and an edge pixel keeps its own group.
int edge_group(const DistancePixel& pixel);

// Two-pass transform over rows [first_row, end_row) and columns [first_column,
// end_column). The mask must reach 32 pixels past the region on every side.
Plane<DistancePixel> distance_transform(const Plane<uint8_t>& mask, int first_row, int end_row,
                                        int first_column, int end_column);

// The same region by search of the whole 65 x 65 window around every pixel.
Plane<DistancePixel> distance_brute_force(const Plane<uint8_t>& mask, int first_row, int end_row,
                                          int first_column, int end_column);

// The lane's own region, rows -4 .. L + 3 and columns iW - 4 .. (i+1)W + 3.
Plane<DistancePixel> lane_distance(const Plane<uint8_t>& mask, int lane, int width, int length);

}  // namespace d2db
