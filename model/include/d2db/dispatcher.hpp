#pragma once

#include <array>
#include <cstdint>
#include <string>
#include <vector>

#include "d2db/frames.hpp"
#include "d2db/geometry.hpp"

namespace d2db {

enum BusKind : uint8_t { kPolygonHeader = 0, kEdgeWord = 1, kBandStart = 2, kPassStart = 3 };

struct BusWord {
    uint8_t lanes = 0xFF;   // bus_lanes
    uint8_t kind = 0;       // bus_kind
    uint32_t data = 0;      // bus_data
};

// What slot_manager grants with a pass.
struct PassInfo {
    int slot = 0;
    int pass = 0;
    int width = 2048;
    int length = 1;
    int bank = 0;
    bool two_sets = false;
    uint32_t layer_map = kLayerMapReset;
    std::array<uint16_t, 5> cv{{1024, 0, 0, 0, 0}};
    std::array<uint16_t, 5> ch{{1024, 0, 0, 0, 0}};

    Geometry geometry() const { return Geometry{width, length}; }
    static PassInfo from_descriptor(const Descriptor& descriptor, int slot, int pass);
};

constexpr int kPassStartWords = 8;

std::array<uint32_t, kPassStartWords> pass_start_words(const PassInfo& pass);
PassInfo decode_pass_start(const std::array<uint32_t, kPassStartWords>& words);

struct DispatchResult {
    std::vector<BusWord> bus;
    bool format_error = false;
    int error_band = -1;         // band in which the error was found
    size_t error_word = 0;       // slot word index at the error
    std::string error;
    size_t words_read = 0;       // slot words consumed through band B - 1
};

// Parses one pass of the slot and gives the broadcast bus in order. A stripe
// format error sends the remaining band starts with no polygons.
DispatchResult dispatch(const std::vector<uint32_t>& slot_words, const PassInfo& pass);

// The words that one lane receives.
std::vector<BusWord> lane_words(const std::vector<BusWord>& bus, int lane);

}  // namespace d2db
