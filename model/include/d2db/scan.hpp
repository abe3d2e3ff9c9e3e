#pragma once

#include <cstdint>
#include <vector>

#include "d2db/dispatcher.hpp"
#include "d2db/geometry.hpp"
#include "d2db/host.hpp"

namespace d2db {

struct ScanResult {
    PassInfo pass;
    bool pass_seen = false;
    Plane<uint8_t> mask;             // rows -36 .. L + 35, window columns, stripe indices
    std::vector<BandLoad> loads;     // per band: bytes received and crossings drawn
    int band_starts = 0;
    bool band_order_error = false;   // a band start index differed from its position
};

// Scan conversion of one lane from the words it receives, with the layer map of each pass's P7.
ScanResult scan_convert(int lane, const std::vector<BusWord>& words);

// The same with the layer map given here in place of P7, as release 1 took it from LAYER_MAP.
ScanResult scan_convert(int lane, const std::vector<BusWord>& words, uint32_t layer_map);

// Even-odd mask of closed outlines drawn on whole rows, without bands or zones, for
// checking the host encoder. Covers rows -36 .. L + 35 and columns -36 .. S + 35.
Plane<uint8_t> reference_mask(const Geometry& geometry, const std::vector<Polygon>& polygons, uint32_t layer_map);

}  // namespace d2db
