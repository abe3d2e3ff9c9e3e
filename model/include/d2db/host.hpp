#pragma once

#include <array>
#include <cstdint>
#include <vector>

#include "d2db/geometry.hpp"

namespace d2db {

// EDGE CODES
enum Direction { kEast, kSouthEast, kSouth, kSouthWest, kWest, kNorthWest, kNorth, kNorthEast };
constexpr int kDirectionDx[8] = {1, 1, 0, -1, -1, -1, 0, 1};
constexpr int kDirectionDy[8] = {0, 1, 1, 1, 0, -1, -1, -1};
constexpr uint32_t kBandMarker = 0xBA;
constexpr int kMaxCodes = 255;
constexpr int kMaxCodeLength = 32;

inline uint8_t edge_code(int direction, int length) {
    return static_cast<uint8_t>((direction << 5) | (length - 1));
}
inline int code_direction(uint8_t code) { return code >> 5; }
inline int code_length(uint8_t code) { return (code & 31) + 1; }

// One polygon record as it stands in a band.
struct Piece {
    int zone = 0;
    int layer = 0;
    int x0 = 0;                   // first vertex column from the zone start
    int y0 = 0;                   // first vertex row within the band
    std::vector<uint8_t> codes;

    int words() const { return 1 + (static_cast<int>(codes.size()) + 3) / 4; }
};

struct EncodeOptions {
    bool clip_zones = true;       // false puts every piece in zone 15
    bool lane_order = false;      // all pieces of zone 0, then zone 1, and so on
    bool fold_spikes = true;      // false keeps the degenerate edges that clipping leaves on a clip line
};

// Pieces of each band, already in send order.
using BandPieces = std::vector<std::vector<Piece>>;

// Clips the polygons on integer lines to bands and zones and orders the pieces.
BandPieces make_pieces(const Geometry& geometry, const std::vector<Polygon>& polygons,
                       const EncodeOptions& options);

// Edge codes of a closed outline that starts at its topmost, leftmost vertex.
// Throws Error when the outline cannot be written as codes.
Piece encode_piece(const std::vector<Point>& outline, int zone, int layer, int zone_start, int band_top);

// Corners visited by a piece, first vertex included, in stripe coordinates.
std::vector<Point> piece_corners(const Piece& piece, const Geometry& geometry, int band);

// Sutherland-Hodgman clip on one integer line. Keeps x <= limit (keep_below) or
// x >= limit, or the same on y when on_x is false.
std::vector<Point> clip_outline(const std::vector<Point>& outline, bool on_x, int limit, bool keep_below);

// Drops repeated vertices, joins collinear edges and folds back-and-forth spikes.
std::vector<Point> simplify_outline(const std::vector<Point>& outline);

// Drops repeated vertices only.
std::vector<Point> dedupe_outline(const std::vector<Point>& outline);

// Twice the signed area.
long long doubled_area(const std::vector<Point>& outline);

// SLOT STREAM
std::vector<uint32_t> encode_band(int band, const std::vector<Piece>& pieces);
std::vector<uint32_t> encode_slot(const BandPieces& bands);

// LOAD PER LANE WINDOW
struct BandLoad {
    int bytes = 0;        // band header plus the records that reach the lane
    int crossings = 0;    // row crossings of enabled pieces inside the band rows
};

// Load of every band on every lane, [band][lane].
std::vector<std::array<BandLoad, kLanes>> band_loads(const Geometry& geometry, const BandPieces& bands,
                                                     uint32_t layer_map);

struct LoadSummary {
    // Bytes per window pixel, 32 x (W + 72), as the specification measures density
    double max_bytes_per_pixel = 0;       // worst band and lane
    double min_bytes_per_pixel = 0;       // thinnest band and lane
    double mean_bytes_per_pixel = 0;      // whole slot over S x L
    double max_crossings_per_pixel = 0;   // per window pixel, worst band and lane
    int worst_byte_band = 0;
    int worst_byte_lane = 0;
    int thinnest_byte_band = 0;
    int thinnest_byte_lane = 0;
    int worst_crossing_band = 0;
    int worst_crossing_lane = 0;
    size_t slot_bytes = 0;
};

LoadSummary summarize_loads(const Geometry& geometry, const std::vector<std::array<BandLoad, kLanes>>& loads,
                            size_t slot_bytes);

}  // namespace d2db
