#pragma once

#include <array>
#include <cstdint>
#include <istream>
#include <string>
#include <vector>

#include "d2db/frames.hpp"
#include "d2db/host.hpp"
#include "d2db/registers.hpp"

namespace d2db {

// A piece written straight into a band, unchecked.
struct RawPiece {
    int band = 0;
    Piece piece;
};

struct CaseFile {
    std::string name;
    Geometry geometry;
    int dies = 1;
    uint32_t latency = kLatencyReset;
    int bank = 0;
    bool two_sets = false;
    int slot = 0;
    uint32_t stripe = 1;
    std::array<uint16_t, 5> cv{{1024, 0, 0, 0, 0}};
    std::array<uint16_t, 5> ch{{1024, 0, 0, 0, 0}};
    Tables tables;                                    // E_1 of a bank equals its E_0 unless the case gives it
    std::array<bool, 2> bank_loaded{{false, false}};
    uint32_t layer_map = kLayerMapReset;   // goes into the descriptor
    EncodeOptions options;
    std::vector<Polygon> polygons;
    std::vector<RawPiece> raw_pieces;
    std::vector<std::pair<size_t, uint32_t>> patches;   // slot word index, new value
    uint64_t host_mac = kHostMac;
    uint64_t renderer_mac = kRendererMac;

    bool malformed() const { return !raw_pieces.empty() || !patches.empty(); }
    Descriptor descriptor() const;
};

CaseFile parse_case(std::istream& input, const std::string& source_name);
CaseFile read_case(const std::string& path);

// TABLE PRESETS
// erf step from the outside level to the inside level with a Gaussian edge peak.
std::array<uint8_t, kEdgeEntries> edge_erf(double outside, double inside, double sigma, double peak, double width);
// 128 + s/2, a different value for nearly every s.
std::array<uint8_t, kEdgeEntries> edge_ramp();
std::array<uint8_t, kEdgeEntries> edge_random(uint64_t seed);
// Symmetric Gaussian taps summing to exactly 1,024.
std::array<uint16_t, 5> gauss_kernel(double sigma);

// Slot stream of a case, raw pieces and patches applied.
std::vector<uint32_t> case_slot_words(const CaseFile& file, BandPieces* pieces = nullptr);

// Every frame of a case in send order: table and LATENCY writes, band data, band end.
std::vector<Bytes> case_frames(const CaseFile& file, const std::vector<uint32_t>& slot_words);

// Register writes of the case, in send order.
std::vector<RegisterAccess> case_register_writes(const CaseFile& file);

LaneConfig case_lane_config(const CaseFile& file);

// splitmix64, so that generated cases do not depend on the C++ library.
class Random {
public:
    explicit Random(uint64_t seed) : state_(seed) {}
    uint64_t next();
    int below(int limit) { return static_cast<int>(next() % static_cast<uint64_t>(limit)); }
    int range(int low, int high) { return low + below(high - low + 1); }   // inclusive

private:
    uint64_t state_;
};

}  // namespace d2db
